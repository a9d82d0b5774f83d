Cowes-SER verification
======================

The testbench ``cowes_ser_tb`` drives one ``cowes_ser`` block through models of its four peers and checks every output against a reference model. Sections named below are those of *Cowes-SER interface*, which is the authority for every check.

Bench
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/cowes_model_pkg.sv``
     - Reference model: host memory image, encoder with the size and encode walks, error bounds, span cutting and wire bytes.
   * - ``tb/cowes_ser_tb.sv``
     - Top level: clocks, resets, request intake, reset and port checks, and the twelve runs.
   * - ``tb/cowes_tb_fabric.sv``
     - Fabric memory model on ``m_axi_*``.
   * - ``tb/cowes_tb_dma.sv``
     - DMA model: descriptor intake and staging reads on ``s_axi_*``.
   * - ``tb/cowes_tb_ring.sv``
     - Ring master and ring monitor.
   * - ``tb/cowes_tb_scoreboard.sv``
     - Request monitor, register versions and the comparison with the model.
   * - ``tb/cowes_tb_workloads.sv``
     - Schema rows, structs and byte fields for each workload.

The model takes the schema table, the threshold, the memory image and a request, and gives the object's wire bytes and its descriptors. It cuts spans with the staging beats that the block chose, because the beat-127 closing point depends on them. For an object that ends in error, the model gives the furthest point that the block can have written before it saw the error. The block may stop anywhere before that point, so its descriptors before the error descriptor must match the model's, and the error descriptor may hold fewer bytes.

Every register write that the ring takes starts a new version of the threshold and schema table. Writes between ``SCHEMA_BEGIN`` and ``SCHEMA_END`` make one version. An object may match any version from the last one known to be applied up to the newest one taken before its request was accepted. Objects must match versions in the order in which they were accepted.

Running
-------

Build the bench with the design and the macro models, in this order, with Verilator 5 or a simulator that takes the same sources::

   verilator --binary --timing --top-module cowes_ser_tb \
     rtl/*.sv tb/models/*.v model/cowes_model_pkg.sv tb/*.sv

Run it from the project root with one run's plusargs::

   obj_dir/Vcowes_ser_tb +test=errors +seed=3 +period_ns=1

``+seed`` (default 1) seeds ``$urandom``, so a run repeats exactly. ``+period_ns`` sets the ``core_clk`` period (default 1 ns). The bench gives every delay as a time literal and needs a time precision of 1 ps, so give a simulator without such a default the timescale ``1ns/1ps``. Each run prints a line per phase and ends with ``BENCH PASS``. A failed check prints ``BENCH FAIL``, the phase, the reason and the cycle, and raises ``$error``.

Built with ``--x-initial unique``, as the sign-off command builds it, the bench starts every register without a reset at zero. Add ``+verilator+rand+reset+2`` to start each at a random value drawn from ``+verilator+seed``, as the three reset runs of the sign-off configuration do::

   obj_dir/Vcowes_ser_tb +test=reset_both +seed=4 +verilator+rand+reset+2 +verilator+seed+4

The reset runs also pass in the simulator from a two-state random start of ``cowes_ser``. The block's assertions are held off for the first 100 ns of the power-up reset, because the logic reset that guards them starts random too.

Models of the peers
-------------------

The fabric answers each read after a set latency from the AR transfer (8 cycles unless the run changes it), in order and one beat a cycle, and can stall R at random. It returns the response held for each beat of the memory image, so SLVERR, DECERR and EXOKAY can be placed on any beat. It holds a chosen burst back on request, which the ring run uses to keep an object in flight and the latency run to have later root structs read ahead.

The DMA takes descriptors with ``desc_ready`` high or stalled at random. It reads the beats of each span once, in bursts of at most 16 beats, and rebuilds each object's wire bytes from its spans and, for references, from the memory image. References longer than 1 MB are compared by address and length alone. The DMA can also issue reads that break the slave's rules.

The ring master sends one flit at a time and sends a refused write again. A row is written low half first, and the low half is sent again when a reset has dropped it. The reset runs also have it hold one write on ``ring_in`` over several edges and record what left the node for it at each edge.

Bench outputs change 100 ps after the clock edge, so that flops behind the block's clock gates never take a new value early.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Section
   * - Wire bytes, span lengths, references, ``queue``, ``last`` and ``status`` of every descriptor equal the model's, per queue and in request order
     - Encoding, Spans and descriptors
   * - Descriptor bits 127:120 are zero, status is set only on the last descriptor
     - Spans and descriptors
   * - A span holds at most 1,024 bytes and does not run past beat 127
     - Spans and descriptors, Staging buffer and AXI4 read slave
   * - Every span beat is returned once with OKAY, with the burst's ID and ``s_axi_rlast`` on its last beat
     - Staging buffer and AXI4 read slave
   * - ``desc_valid``, ``desc_data`` and the R channel hold until their transfer
     - Descriptor stream, Staging buffer and AXI4 read slave
   * - Fabric reads are 64-byte aligned, of at most 16 beats, inside one 4 KB page, and only of struct or inline field beats
     - AXI4 read master
   * - ``m_axi_rready`` is high in every cycle in which the fabric model offers an R beat, so the block never leaves a beat of an issued read waiting. The fabric model fails the run at the first such beat and counts the rest
     - AXI4 read master
   * - Every flit leaves one ring cycle after it arrives. It is passed unchanged when its state is not 0, passed with ``hops`` less one when ``hops`` is not 0, and answered when it is for this node. Reads of unused addresses return zero, and STATUS uses bits 2:0 only
     - Register ring
   * - From the fourth edge after a reset falls, as a peer samples them, the domain's handshake outputs are low
     - Clocks and resets
   * - After ``core_rst_n`` rises, the core's handshake outputs are low up to and including ``core_clk`` edge 4, and ``req_ready``, ``s_axi_arready`` and ``m_axi_rready`` are high at edge 5
     - Clocks and resets
   * - After ``ring_rst_n`` rises, ``ring_out_valid`` is low up to and including ``ring_clk`` edge 4, and every flit that arrives from edge 4 on is passed on
     - Clocks and resets, Register ring
   * - The valid, ready and ``scan_out`` outputs are known once reset has acted
     - Clocks and resets
   * - Every accepted request finishes, and objects see register versions in the order accepted
     - Work requests, Register ring

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks beyond every run's
   * - ``+test=workload``
     - 1,300 four-beat objects of 32 fixed64 fields in four rows, all queues, fabric latency 8, no stalls
     - Prints ``inline_beats_per_kcycle`` over 4,000 cycles once 500 beats have been read, and fails below 1,000. The run's activity is used for power.
   * - ``+test=references``
     - 1,100 one-beat objects of five byte fields above the threshold
     - Prints ``references_per_kcycle`` over 4,000 cycles, and fails below 1,000
   * - ``+test=scalars``
     - 800 one-beat objects of 64 bool fields in eight rows
     - Prints ``scalar_fields_per_kcycle`` over 4,000 cycles, and fails below 8,000
   * - ``+test=latency``
     - Two objects each of 22 unnested one-beat types of 1 to 64 mixed fields, with a short inline byte field in the first row from four fields on, each sent to an idle block. Then 60 four-beat objects of 32 fixed64 fields in four rows, sent 5 to 12 cycles apart. Then eight rounds of five such objects 5 cycles apart, in which the fabric holds back the first root struct for 60 cycles, so that each round starts at another entry of the fetch unit's object table.
     - Prints ``first_descriptor_cycles``, the worst time from request to first descriptor less the root struct's AR-to-R latency, and fails above 13. Prints ``root_read_cycles``, the worst time from request to root struct AR over the 60 objects and the three behind each held one, and fails above 6.
   * - ``+test=nested``
     - Random trees up to 16 levels deep, 40 message fields in some objects, two chains of 16 levels, fabric latency 60 with 20% R stalls, 20% ``desc_ready``, ``s_axi_rready`` and AR stalls. Then eight parents and children in which the only field left in a row lies past beat 0, at each entry from 0 to 7, both at the start of the child and where the parent resumes after it.
     - Runs to completion under the watchdog
   * - ``+test=strings``
     - Short, empty and referenced byte fields at latency 40 with stalls, then 20 objects of three byte fields, most of 1,500 to 5,000 bytes, inline at a threshold of 8,192
     - Spans cut at 1,024 bytes and at beat 127, and the staging ring wraps
   * - ``+test=errors``
     - SLVERR and DECERR on root, child and grandchild structs and on strings, and SLVERR in beat 30 of a 4,000-byte inline field followed by 192 beats of objects. Limits at 16 and 17 levels, 256 and 272 message fields, 255 and 256 entries across row 255, and children of 2^32 - 1 and 2^32 bytes. A 48 MB reference in a child and a 3 GB one in the root. Reserved types 9 and 15, misaligned, beat-crossing and out-of-struct fields, and EXOKAY. Then 80 objects back to back, a third of them ending in random errors.
     - The status and error descriptor of each object (Encoding). A second read of a beat, and reads with ``arlen`` 16, ``arsize`` 5, FIXED or WRAP bursts or an unaligned address, return SLVERR with zero data and leave the held beats readable (Staging buffer and AXI4 read slave).
   * - ``+test=ring``
     - Passing and answered flits, threshold and row writes at random times against traffic, a row write held behind an object in flight until the crossing FIFO is full, ``SCHEMA_BEGIN`` and ``SCHEMA_END`` around a message in two rows, threshold 0
     - STATUS bits, and refusal of a low half into a full FIFO, of a high half with no low half and of other writes while a low half waits. No request is accepted inside an update, and a stray ``SCHEMA_END`` or a second ``SCHEMA_BEGIN`` does nothing (Register ring, Schema table).
   * - ``+test=reset_core``
     - A core reset in mid-traffic while the ring reads STATUS and writes the threshold
     - Writes are refused during the reset and STATUS shows it. A request and a DMA read held from the first edge after the release are taken at ``core_clk`` edge 5, the request's struct read is offered at edge 8, and the threshold is 64 again (Clocks and resets).
   * - ``+test=reset_ring``
     - A ring reset in mid-traffic with a low half waiting and flits arriving during the reset, then a threshold write held from the first ring cycle after it
     - Core traffic completes untouched, and the low half and the flits sent during the reset have no effect. The held write is dropped at ``ring_clk`` edges 2 and 3 and taken at edge 4 (Clocks and resets).
   * - ``+test=reset_both``
     - Core, ring and both resets of 100 ns at each of six ring cycles of a row write crossing into the core. After each, a threshold write and, after a core reset, a request and a DMA read are held from the first edge after the release. Then traffic.
     - Each row ends either old or new, never mixed, and STATUS is clear after the reset. Each held transfer is taken at the edge that Clocks and resets gives and at no edge before, so the write is taken at ``ring_clk`` edge 3 or 4 after a core reset alone and at edge 4 otherwise (Clocks and resets, Register ring).
   * - ``+test=stalls``
     - One queue with 25% ``desc_ready`` stalls, then all banks filled while ``desc_ready`` is low, then 72 one-row objects sent 10 to 30 cycles apart while the DMA holds its reads. Then inline byte fields of 1,000 bytes at unaligned addresses, read at a threshold of 2,000: three objects while the DMA issues its staging reads but holds ``s_axi_rready`` low for 2,000 cycles, and twelve objects while the DMA takes every descriptor and issues no staging read, so that the staging buffer fills with inline data reads still to come. Then stalls on every port
     - Descriptors leave in every cycle that ``desc_ready`` is high, and banks leave in turn once all hold descriptors (Descriptor stream). While reads are held, the descriptors describe at most 128 span beats, because the aligner must wait on a held beat (Staging buffer and AXI4 read slave).

Coverage and mutants
--------------------

CI runs the sign-off command's bench, mutant and coverage checks on every landing. On the base's RTL the bench covers 99.9% of lines and 99.0% of branches (bar 90%), and catches 30 of 30 drawn mutants and 20 of 20 in control logic (run 21). The fetch unit's slot count that is never cleared when an object retires is caught by ``root_read_cycles`` in ``+test=latency``.

Inline data read cases
----------------------

``tb/cowes_drain_tb.sv`` is a directed bench for two cases of the design review (Design review, Inline data reads, D1 and D2) that no run of the main bench makes. It uses the main bench's fabric model, ring master, scoreboard, workloads and reference model, and a DMA model of its own, because the second case needs staging reads issued before the beats' descriptors arrive. Both runs fail on any R beat left waiting, check every object against the model, and end with the longest stretch in which an offered beat waited.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks beyond the R beats and the objects
   * - ``+test=bank_drain``
     - Queue 0 alone. With ``desc_ready`` low, 77 objects of one reference each give 154 descriptors with their end-of-object descriptors, and bank 0 holds 151 of them. ``desc_ready`` then rises and stays high, and an object of five references and a 1,024-byte inline field on a 1 KB boundary (one 16-beat read) is sent at the same time.
     - Bank 0 held at least 150 descriptors when ``desc_ready`` rose, and was read in every cycle until the field's data fell due, with two writes waiting in its buffer and the builder's entries full. All 16 data beats arrived within one stretch of reads in every cycle, while the bank still held descriptors in its macro.
   * - ``+test=staging_parity``
     - Four objects of a scalar and a 1,024-byte inline field fill 68 staging beats while the DMA takes their descriptors and holds its reads. A fifth such object follows. From the first R beat of its field's read, the DMA offers one single-beat read a cycle of every even beat, in the order of writing, and then reads the odd beats.
     - An even single-beat read was offered in every cycle while the field's beats arrived.

``make drain-bench`` runs both on the RTL with the simulator and then each on a copy of ``rtl/`` from which its mend is taken out again (``tests/cases/drain_bench``). Each copy must fail, and does with ``m_axi_rready`` low for 124 and 29 cycles in a row with a beat offered. The bench reads a few of the descriptor bank's, the builder's and the staging buffer's internal signals to see that each case happened, so it must follow if they are renamed. It runs on the base RTL only.

Descriptor stall run
--------------------

``tb/cowes_stall_tb.sv`` measures what a descriptor stall costs (Interface, Descriptor stream). Ring writes load schema row 40 with five byte fields at offsets 0, 16, 32, 48 and 0 in a one-beat struct, and the threshold stays at 64. 600 requests follow to random queues, and every field holds 65 to 124 bytes inside one 4 KB page, so each object gives five spans and five reference descriptors. The fabric answers 8 cycles after each AR transfer, and the DMA issues one staging read for each span as it takes the span's descriptor, with ``s_axi_rready`` high. For each stall length k, run A keeps ``desc_ready`` high, and run B repeats the same requests with ``desc_ready`` low for k cycles from 1,000 cycles after the first request. The cost of the stall is the difference between the cycles at which A and B take their 3,000th descriptor, and the run fails when it exceeds k.

The k values are 52, 65, 67, 74 and 134, and 11 more drawn from 50 to 200. Every object is checked against the model. The run also fails when the case did not happen: a count other than 600 requests, 3,000 descriptors and 3,000 staging beats, a field that went inline, ``desc_ready`` low at other edges than the k intended ones, or A and B apart before the stall.

``make stall-bench`` runs it on the base and the page-boundary revision, each with ``NUM_LANES`` 8 and 4, and then on a copy of the base in which the staging buffer's write-first rule holds whether or not inline data is due (``tests/cases/stall_bench``), which must fail. On the current RTL every stall of all four designs costs exactly k, with 3,019 cycles for run A. The copy fails with 8 of 16 stalls costing more than k, by up to 25 cycles (k 134 cost 159). The four designs and the copy take about 15 seconds together.

Scan shift
----------

``tb/cowes_scan_tb.sv`` shifts the routed netlist in the ``shift`` mode: both clock ports take one 100 MHz tester clock, ``scan_en`` is 1 and both resets are held. Each of the 16 chains gets a random bit a cycle at ``scan_in``, and ``scan_out`` must give the bit that went in exactly the chain's length earlier, inverted when the length is odd, because every ``SDFHx1`` inverts. The lengths come from the chain report that the stitching step writes. Any unknown at an output once its chain is full is a failure. ``make scan-shift`` runs it on the kit's cell models and then on a copy of the netlist in which one flop's scan input is tied low (``tests/cases/scan_shift``), which must fail.

Rates at the chosen lane count
------------------------------

The sign-off command judges the inline beat rate, the reference rate and the first-descriptor time. ``make rates`` also reads the scalar field rate from the same run's figures and holds it to 1,000 times ``NUM_LANES``, as read from the top-level RTL. A report with the scalar rate of four lanes must fail it.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the model takes the reading below. Each is kept in one place at the top of the model package.

* A zero-length byte field is an inline byte field, so it closes the first span after its tag and length.
* A message field with a zero address has no tag, so it does not close the first span. Its whole 64-bit address must be zero.
* Only child messages are held to 2^32 - 1 bytes, because the root's length is never encoded.
* The object end shares the descriptor of a closing point at the same place only when the root's last field with bytes is not a message field and sits in the row of the root's last entry.
* An error in a root-level message field's size walk may leave that field's tag in the staging buffer.
* Fields in the beats of a struct before a beat that fails may be written before the error.
* The first span's closing point at the end of the root's first row exists only when that row wrote bytes.

Page-boundary revision
----------------------

The revision's bench is the base bench with the patch ``eco/page_split_bench.patch``, which ``make eco-source`` applies to a copy of the sources together with the revision's RTL patch. In the patched model package ``COWES_PAGE_SPLIT`` is 1, so the model splits every reference at each 4 KB boundary as Interface, Page-boundary revision gives, and the twelve base runs are checked against the split. Building with ``-DCOWES_PAGE_SPLIT=0`` gives the base model back. The DMA model counts whole references and their later pieces apart, and the scoreboard fails an error descriptor that stands where the model has a piece.

Two runs are added, listed as extra benches in ``signoff/cowes_ser_eco.toml`` because the design file holds twelve runs. The sign-off command runs them in its coverage and mutant checks, so ``make eco-bench`` runs the design, bench and coverage checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Checks
   * - ``+test=page_split``
     - Single references within one page, ending on a boundary, starting on one, crossing one and seven boundaries, of 1.14 MB and of exactly 1 MB from a boundary, and with carries through every page bit. An inline field ahead of two split references. 40 objects back to back into one queue and 64 into all eight. A bank held full by ``desc_ready`` while 701 pieces wait. Read errors after references of 301, 121 and 42 pieces, and 24 such objects back to back. Random objects with references up to 12 KB and stalls on every port.
     - Each reference gives ``n + 1`` pieces with the addresses, lengths, spans and last flags of the table, in order, with no other descriptor of the object between them. The pieces leave every cycle that ``desc_ready`` is high once the bank is released. Every piece of a reference leaves before the object's error descriptor.
   * - ``+test=page_rate``
     - One-beat objects of four byte fields by reference crossing 0, 0, 0, 0, then 1, 1, 1, 1, then 0, 2, 0, 1 boundaries. Then the two mixed workloads of Interface, Page-boundary revision: four-beat objects of fixed64 fields with a reference in every row, crossing 0, 1, 0 and 3 boundaries, and with one reference in the last row, crossing 0, 1 or 3.
     - References per kcycle over 4,000 cycles within 2 of ``1,000 / (1 + mean n)``. On the mixed workloads, each object's beats and descriptors in the model equal those of the derivation, and ``split_inline_beats_per_kcycle`` and ``split_scalar_fields_per_kcycle`` over 4,000 cycles are within 1% of the table's figures, which the run derives from the busiest resource.

A split that carries out of page bit 20 in mid-split is among the ``page_split`` cases, because the revision takes the high page bits from the head and flips them once the 21-bit page counter wraps. With that flip broken in the RTL, the run fails. On the revision's RTL of runs 10 to 12 the mutant check catches 30 of 30 drawn mutants and 20 of 20 in control logic, with one more control mutant found equivalent. The design's own bench alone catches 96.7% and 100% of them, and the page-boundary runs the rest. A mutant that holds the enable of one descriptor bank's SRAM at 1 survived in an earlier draw, and the command now sets it aside by its rule for a RAM's idle pins. The output stage reads a bank's data only in the cycle after a read is taken, so the extra reads change nothing at the ports, and it is listed below.

Known weaknesses
----------------

* The root struct read bound is checked on four-beat objects at a fabric latency of 8 only. Other object sizes and latencies are held only to the rates and to the first-descriptor time on an idle block.
* Only the three reset runs start from a random state. The other runs start every register without a reset at zero.
* The block's assertions are off for the first 100 ns of the power-up reset.
* After a core reset alone, a held ring write is checked in ``+test=reset_both`` only. In ``+test=reset_core`` the ring traffic keeps the ring master busy across the release.
* An object may match any register version from the last one known to be applied up to the newest taken before its request was accepted. A version counts as applied once the block has drained and 300 ns have passed.
* The round-robin check skips the first four descriptors after the banks are released, because the output stage has already taken up to three from one bank.
* References longer than 1 MB are compared by address and length only.
* No run answers inline data reads sooner than 8 cycles while a DMA reading one staging bank every cycle holds the aligner (Design review, Inline data reads, D8). The flag that lets the staging writes go first is in force from the cycle before the field's first AR transfer, and a fabric that answers within a few cycles, with several beats still to write ahead of the field, may find the aligner stopped.
* The mixed-object rates of ``+test=page_rate`` are derived for the revision. Built with ``-DCOWES_PAGE_SPLIT=0`` on the base RTL, the first mixed workload ties the staging buffer, the descriptor writes, the fabric and the schema table at four cycles an object and runs at 988 beats and 5,922 fields per kcycle, 1.2% below the 1,000 and 6,000 that the busiest resource gives, so the run fails there.
* A descriptor bank's SRAM enable held at 1 survived as a mutant on the page-boundary revision's RTL, and is now set aside by the mutant check's rule. The extra reads are not visible at the ports, so no port check can catch it.
