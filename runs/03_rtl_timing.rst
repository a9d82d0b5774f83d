Run 03: placed timing closed in the RTL
=======================================

Run 02 missed 1.0 GHz at placement by 68.7 ps. The worst paths were read endpoint by endpoint, and each fix went into the RTL without moving any cycle at the ports. The result (commit ``783b708``) is one placement of the flow as it then stood, with SLVT cells allowed in layout repair and the back end's settings for the macro channels.

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - Cause
     - Fix
     - Before (ps)
     - After (ps)
   * - ``u_fetch.row_slot``
     - The R buffer's read pointer selected the head's slot through a 16-way mux ahead of the slot compare, with a fanout of 31 on one select
     - Head control fields in their own registers, loaded from the next head; the row's slot looked up for both the kept and the loaded row
     - -68.7
     - +287.2
   * - ``u_sizer.sum_small_q``
     - A chain of conditional adds over the row's entries
     - One sum of masked per-entry sizes
     - -63.2
     - +60.6
   * - ``u_fetch.obj_arp_q``
     - The root's beat count arrives late from the schema SRAM and fed the burst arithmetic
     - Burst length, room and slot mask computed for each of the four counts, selected at the end
     - -45.6
     - +109.9
   * - ``u_sizer.in_value_q``, ``in_kind_q``
     - The beat's slot select fanned out to every word mux
     - Slot select decoded a cycle early into one-hot copies, one per 64-bit word
     - -43.2
     - +78.5
   * - ``u_out.bypass_q``
     - A priority chain over the eight banks after the bank's read pointer mux
     - Parallel one-hot grants; byte-wide copies of the bank's read pointer
     - -41.5
     - +80.9
   * - ``u_aligner.grp_ready_q``, ``dat_ready_q``
     - The late group fire selected the case before its test for zero
     - Each case tested for zero before the fire picks one
     - -39.6
     - +102.9

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - WNS (ps)
     - -68.7
     - +4.9
   * - TNS (ps)
     - -1,924
     - 0
   * - Registers
     - 27,135
     - 27,566
   * - Reference stage slack (ps, at least 300)
     - 383.8
     - 411.8
   * - Bank write select slack (ps, at least 150)
     - 284.7
     - 257.1

Every unit regression of the walker (25 runs at 4 to 8 lanes) and of the emitter (85 runs) passed, with a per-cycle signature of the ports identical to the unchanged RTL's, and the twelve runs of the testbench passed in both simulators.

Placement moves single wire-dominated paths by 50 to 100 ps between runs of nearly the same netlist; intermediate runs of this RTL ranged from -24.8 to -55.8 ps. The CI placement of the same commit, without the repair and channel settings of the back end, gave -59.6 ps on ``u_aligner.dat_ready_q`` (from the staging buffer's burst register, with 90 ps in its last gate) and -14.6 ps on four ``window_q`` bits, all other endpoints met. The equivalence of the rewritten units rests on those simulations, because a proof of the read master and the banks did not finish within its budget.
