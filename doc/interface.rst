Cowes-SER interface
===================

Cowes-SER takes work requests from the RPC scheduler, reads each request's object tree from host memory over an AXI4 read master, and turns it into protocol-buffer wire format. Inline bytes go into a staging buffer that the transmit DMA reads over an AXI4 read slave. For each object a gather list of descriptors goes out on the descriptor stream, in the bank of the request's queue. Byte fields longer than a programmable threshold stay in host memory and travel as references in those descriptors. A register ring on its own clock sets the threshold and loads the schema table.

This document gives what you see at the ports and registers, fully enough to build a model or a testbench. All multi-byte values in host memory, in the staging buffer and in the port words are little-endian, with byte ``k`` of a word in bits ``8k+7:8k``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.0 GHz. Every port except the ring is synchronous to it.
   * - ``ring_clk``
     - in
     - Ring clock, 100 MHz, asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous. Also the ARESETn of both AXI4 ports and the descriptor stream.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asynchronous.

Each reset is synchronized, on both edges, into its own domain by two flops, and into the other domain by two more. Its minimum low time is 100 ns, which covers both synchronizers, the port closing and the reset pipeline in both clocks.

A reset asserts in this order in its own domain:

#. The synchronized reset closes the domain's handshake outputs. As a peer samples them, ``req_ready``, ``m_axi_arvalid``, ``m_axi_rready``, ``s_axi_arready``, ``s_axi_rvalid`` and ``desc_valid`` (core), or ``ring_out_valid`` (ring), are low from the fourth rising edge of the domain's clock after the reset falls, so that a transfer at edges 1 to 3 can still complete. They change only at clock edges, so a peer's flops never see an edge between two of its clock edges.
#. The logic behind the ports resets at that fourth edge.

On release, the logic leaves reset at the third edge of the domain's clock and the ports open one edge later. The table gives the edges, counted from the release, so that edge 1 is the first rising edge of the domain's clock after the reset rises. A peer may hold a transfer valid from edge 1, and it is then taken at the edge given.

.. list-table:: First transfers after a reset
   :header-rows: 1

   * - Port
     - Closed up to and including
     - First transfer
   * - ``req_valid``, ``req_ready``
     - ``core_clk`` edge 4
     - ``core_clk`` edge 5, where ``req_ready`` is high
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - ``core_clk`` edge 4
     - ``core_clk`` edge 5, where ``s_axi_arready`` is high. The read returns SLVERR, because the reset cleared every held bit.
   * - ``m_axi_rready``
     - ``core_clk`` edge 4
     - ``core_clk`` edge 5, where ``m_axi_rready`` is high
   * - ``desc_valid``, ``m_axi_arvalid``
     - ``core_clk`` edge 4
     - Either may be high from ``core_clk`` edge 5. The first to rise is ``m_axi_arvalid``, for the root struct of the first request taken, three edges after that request (edge 8 for a request held from edge 1).
   * - ``ring_in_valid``
     - ``ring_clk`` edge 3
     - ``ring_clk`` edge 4. A flit that arrives at edges 1 to 3 is dropped. From edge 4 every flit is passed on, and ``ring_out_valid`` is low up to and including edge 4.

A write to this node that arrives at ``ring_clk`` edge 4 after a ring reset alone is taken. After ``core_rst_n`` rises, the ring node goes on refusing writes to this node up to and including the second ``ring_clk`` edge after ``core_clk`` edge 3, and takes them from the third. Counted from the release, that is ``ring_clk`` edge 3 when ``core_clk`` edge 3 comes before ``ring_clk`` edge 1, and edge 4 otherwise. When both resets rise together, a write at ``ring_clk`` edge 4 is taken.

These edges are exact in simulation, where a reset rises between two clock edges. In silicon a synchronizer can take one cycle more to pass the release, so each edge can be one later there.

A core reset alone:

* clears the request queue and every object in flight, the staging buffer's held bits, all descriptor banks and the open schema update;
* sets the threshold back to 64;
* keeps the schema table's contents;
* empties the crossing FIFO, so ring writes that were taken but not yet applied are lost;
* makes the ring node refuse every write to this node until the core is out of reset.

The fabric router port and the DMA engine reset with ``core_rst_n`` and drop their outstanding transfers.

A ring reset alone clears the ring node, including a half-written schema row, empties the crossing FIFO with the same loss of taken writes, and holds ``ring_out_valid`` low. The core goes on serving requests with its threshold and schema table as they were. An open schema update stays open, and the intake stays closed until ``SCHEMA_END`` is applied. Software that resets either domain must write again every register write that it cannot show was applied, and every half row that it sent since the last complete row.

Work requests
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``req_valid``
     - in
     - A request is offered.
   * - ``req_ready``
     - out
     - The intake can take it; a transfer is ``req_valid`` and ``req_ready`` high at a rising edge.
   * - ``req_data[127:0]``
     - in
     - Request word.

.. list-table:: Request word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:0
     - ``root``
     - Address of the root struct. Bits 5:0 are ignored: structs start on 64-byte boundaries.
   * - 71:64
     - ``row``
     - Schema row of the root message.
   * - 74:72
     - ``queue``
     - Queue, 0 to 7. Selects the descriptor bank.
   * - 127:75
     -
     - Ignored.

The intake holds up to four accepted requests. The walker takes up to eight objects from it, so up to twelve accepted requests can be unfinished. ``req_ready`` is low while that queue is full, while a schema update holds the intake, and while the core is in reset. Objects are walked, and their bytes written to the staging buffer, in the order in which their requests were accepted. The threshold in force when a request is accepted applies to the whole object.

Schema table
------------

The schema table has 256 rows of 128 bits. Entry ``i`` (0 to 7) of a row is bits ``16i+15:16i``. A message starts at entry 0 of a row and takes consecutive entries, going on from entry 7 of one row to entry 0 of the next (row 255 is followed by row 0), up to and including the first entry whose ``last`` bit is set.

.. list-table:: Schema entry
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:12
     - ``type``
     - See the table of types.
   * - 11:4
     - ``offset``
     - Byte offset of the field in its struct, 0 to 255.
   * - 3
     - ``last``
     - The message ends with this entry.
   * - 2
     -
     - Ignored.
   * - 1:0
     - ``beats``
     - In the first entry of a message only: the number of 64-byte beats of its struct, minus one. Ignored elsewhere.

.. list-table:: Types
   :header-rows: 1

   * - Type
     - Name
     - Struct contents at ``offset``
     - Wire type and value
   * - 0
     - none
     - none
     - No field; the field number is skipped.
   * - 1
     - uint64
     - 8 bytes
     - 0, varint of the value
   * - 2
     - uint32
     - 4 bytes
     - 0, varint of the value
   * - 3
     - sint64
     - 8 bytes
     - 0, varint of the zigzag value ``(v << 1) ^ (v >> 63)``, where ``>>`` is an arithmetic shift
   * - 4
     - bool
     - 1 byte
     - 0, varint 1 if the byte is non-zero, else 0
   * - 5
     - fixed64
     - 8 bytes
     - 1, the 8 bytes
   * - 6
     - fixed32
     - 4 bytes
     - 5, the 4 bytes
   * - 7
     - bytes
     - 8-byte address, then a 4-byte length at ``offset + 8``
     - 2, varint of the length, then the bytes
   * - 8
     - message
     - 8-byte address of the child struct, then its schema row in the byte at ``offset + 8``
     - 2, varint of the child's encoded length, then the child
   * - 9 to 15
     - reserved
     -
     - The object ends in a schema error.

Entry ``k`` of a message (counting from 0 across its rows) is field ``k + 1``. Every field is emitted, zero values included, except a message field whose address is zero, which is left out. The tag is the varint of ``(field << 3) | wire_type``, so it is one byte up to field 15 and two bytes above. A message of more than 255 entries ends the object in a limit error.

Struct addresses (root and child) are 64-byte aligned, and bits 5:0 of a child address are ignored. A field's offset is a multiple of its size (8 for uint64, sint64, fixed64, bytes and message, 4 for uint32 and fixed32). Every field of one row lies in one beat of its struct, a byte field's length and a message field's row byte included, and within the struct's beats. A row that breaks these rules ends the object in a schema error. A byte field's data may start at any byte address.

Rows are written whole by the ring (see Register ring). A row write never takes effect while an accepted object still reads the schema table, so no object sees two versions of a row.

Encoding
--------

An object's wire bytes are the encoding of its root message: each field in schema order, as the table of types gives. A byte field whose length is greater than the threshold goes by reference. Its tag and length stay in the inline bytes, and its data is left in host memory. A byte field of length up to the threshold goes inline, and its data is read from host memory, except that a zero-length field needs no read.

An object ends in error, and writes no further descriptor after its error descriptor, when:

.. list-table::
   :header-rows: 1

   * - Status
     - Cause
   * - 1, read error
     - Any read of the object returns SLVERR or DECERR.
   * - 2, limit
     - A message is nested deeper than 16 levels below the root, the object has more than 256 message fields with a non-zero address, a message has more than 255 entries, or a message's encoded length exceeds 2^32 - 1 bytes.
   * - 3, schema error
     - A reserved type, a misaligned field, or a row whose fields leave one beat of the struct.

Spans and descriptors
---------------------

The inline bytes of an object are cut into spans. Each span starts at byte 0 of a staging beat and fills consecutive beats. A descriptor carries one span, which may be empty, followed by one reference, which may be empty. The DMA rebuilds an object's wire bytes by concatenating, for each descriptor of the object in order, the span's bytes and then the reference's bytes.

A span ends at the first closing point after it starts:

#. after the tag and length of a byte field that goes by reference; its descriptor carries that reference;
#. when the span holds 1,024 bytes and more inline bytes of the object follow;
#. when the span's last byte is the last byte of staging beat 127 and more inline bytes of the object follow;
#. for the object's first span only, at the first of: the end of the last field of the root's first row; just after the tag and length of the first inline byte field or of the first message field; 64 bytes, when more inline bytes of the object follow;
#. at the object end.

Two closing points at the same place write one descriptor. The object end falls at the same place as the closing point of the root's last field that produced bytes when that field is not a message field and the entry that ends the root is in the same row. Otherwise (the root ends with a message field, or with none entries in a later row) the object end writes a descriptor of its own, whose span holds the bytes since the previous closing point and may be empty. An object without fields writes one empty descriptor. An error writes the error descriptor, whose span holds the bytes already written since the previous closing point, so that the DMA reads and drops their beats.

A descriptor is written to its bank only after the last beat of its span is in the staging buffer.

.. list-table:: Descriptor, ``desc_data[127:0]``
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 6:0
     - ``span_beat``
     - First staging beat of the span. Meaningless when ``span_bytes`` is 0.
   * - 17:7
     - ``span_bytes``
     - Span length in bytes, 0 to 1,024. The span covers ``ceil(span_bytes / 64)`` beats. Bytes after the span's end in its last beat are undefined.
   * - 81:18
     - ``ref_addr``
     - Host address of the reference.
   * - 113:82
     - ``ref_bytes``
     - Reference length in bytes; 0 for no reference.
   * - 116:114
     - ``queue``
     - The request's queue.
   * - 117
     - ``last``
     - Last descriptor of the object.
   * - 119:118
     - ``status``
     - 0 for success, otherwise the error status; set only on the last descriptor.
   * - 127:120
     -
     - Zero.

Descriptor stream
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``desc_valid``
     - out
     - A descriptor is offered.
   * - ``desc_ready``
     - in
     - The DMA takes it.
   * - ``desc_data[127:0]``
     - out
     - Descriptor.

Each queue has a bank of 256 descriptors. Descriptors of one queue leave in the order in which they were written, so objects of one queue complete in request order. Between queues the output takes the non-empty banks in turn (round robin), and the order is free. When an object's bank is full, the whole builder waits until the bank has room.

A write to a bank and a read from it can meet in one cycle. The read goes first, and the write waits in a two-entry buffer per bank; when the bank is empty, the oldest waiting descriptor goes straight to the output. A queue whose DMA stalls for k cycles therefore loses k cycles and no more. While an inline byte field is in flight, from the cycle after the sizing unit hands over its group to the field's last data byte, a waiting write goes first instead, and the bank offers no descriptor in that cycle, so that the builder never holds back the field's R beats. A stall then costs the queue one more cycle for each such write.

Staging buffer and AXI4 read slave
----------------------------------

The staging buffer holds 128 beats of 64 bytes, used as a ring from beat 0 to 127. The first span after a core reset starts at beat 0. Beat ``b`` is at byte address ``64 b`` of the read slave, whose window is 8 KB.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - Read address handshake.
   * - ``s_axi_araddr[12:0]``
     - in
     - Byte address of the first beat; bits 5:0 must be zero.
   * - ``s_axi_arlen[7:0]``
     - in
     - Beats minus one, 0 to 15.
   * - ``s_axi_arsize[2:0]``
     - in
     - Must be 6 (64 bytes).
   * - ``s_axi_arburst[1:0]``
     - in
     - Must be 1 (INCR).
   * - ``s_axi_arid[3:0]``
     - in
     - Returned on ``s_axi_rid``.
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - Read data handshake.
   * - ``s_axi_rdata[511:0]``
     - out
     - Beat data.
   * - ``s_axi_rresp[1:0]``
     - out
     - OKAY (0) or SLVERR (2).
   * - ``s_axi_rlast``
     - out
     - Last beat of the burst.
   * - ``s_axi_rid[3:0]``
     - out
     - The burst's ``s_axi_arid``.

Bursts are answered in order, beat ``b`` to ``b + arlen``, with the beat index taken modulo 128. Every beat has a held bit. It is set when the aligner writes the beat and cleared by the R handshake that returns it. A beat that is held is returned with OKAY. A beat that is not held is returned with SLVERR and zero data, and nothing changes. A burst with ``arlen`` above 15, ``arsize`` other than 6, ``arburst`` other than INCR or ``araddr[5:0]`` not zero returns SLVERR and zero data on all its beats, and changes nothing.

The DMA must read every beat of every span that it receives, including the spans of an object that ends in error, exactly once. The aligner waits while the next beat that it would write is still held, so a DMA that leaves beats unread eventually stops the block. A second read of a beat returns SLVERR while the beat has not been written again; once the aligner has written it again, the second read takes the new data and the DMA's own fault is not seen.

A DMA read of a beat and the aligner's write of another beat may meet in one staging bank. The read goes first and the write waits in a buffer, so the order of such a pair is free to the DMA. While an inline byte field is in flight, the read waits a cycle once two writes wait, and the writes go first. A read that waits on ``s_axi_rready`` closes the bank to no write.

AXI4 read master
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - Read address handshake.
   * - ``m_axi_araddr[63:0]``
     - out
     - Byte address of the first beat, always 64-byte aligned.
   * - ``m_axi_arlen[7:0]``
     - out
     - Beats minus one, 0 to 15.
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - Read data handshake.
   * - ``m_axi_rdata[511:0]``
     - in
     - Beat data.
   * - ``m_axi_rresp[1:0]``
     - in
     - OKAY or EXOKAY (0, 1) pass; SLVERR (2) and DECERR (3) end the object in a read error.
   * - ``m_axi_rlast``
     - in
     - Last beat of the burst.

Every burst is INCR of 64-byte beats (the AXI4 defaults of ARBURST and ARSIZE for a 512-bit port, which therefore has no such signals) with one ID, and responses come back in order. No burst crosses a 4 KB boundary. The master reads each struct whole, and each inline byte field from the beat holding its first byte to the beat holding its last. It issues a read only when every beat of it has a place reserved downstream, so ``m_axi_rready`` never waits on data that a later read must deliver first, and the fabric need not hold R beats for it. ``m_axi_rready`` is high for every beat of an issued read. When the DMA leaves staging beats unread or descriptors untaken, the master stops issuing inline data reads, and struct reads go on while the struct pool has room. After a read error, the rest of that object's outstanding beats are taken and dropped.

A child message is walked twice, once to size it and every message below it, and once to encode them, so every struct below the root is read at least twice. A parent's struct may be read again when the walk returns to it from a child. Each byte field read inline, and each child struct, costs a fabric round trip, because its address is in a struct beat that must arrive first.

Register ring
-------------

The ring node passes 96-bit flits from ``ring_in_*`` to ``ring_out_*`` with one ``ring_clk`` cycle of delay. A flit is taken by the node where its hop count is zero.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ring_in_valid``
     - in
     - A flit arrives.
   * - ``ring_in_flit[95:0]``
     - in
     - Flit.
   * - ``ring_out_valid``
     - out
     - A flit leaves, one cycle after it arrived.
   * - ``ring_out_flit[95:0]``
     - out
     - Flit.

.. list-table:: Flit
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:0
     - ``data``
     - Write data, or read data on the way back.
   * - 79:64
     - ``address``
     - Register address.
   * - 87:80
     - ``hops``
     - Nodes still to pass.
   * - 92:88
     -
     - Passed on unchanged.
   * - 93
     - ``write``
     - 1 for a write, 0 for a read.
   * - 95:94
     - ``state``
     - 0 on the way out, 1 taken, 2 refused; 3 is reserved.

A flit whose state is not 0 is passed on unchanged. A flit in state 0 with ``hops`` not zero is passed on with ``hops`` less one. A flit in state 0 with ``hops`` zero is for this node: a read is answered with state 1 and the register's value in ``data``; a write is taken (state 1) or refused (state 2), and everything else passes unchanged. The ring master sends a refused write again.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x0000
     - ``THRESHOLD``
     - W
     - Bits 31:0: a byte field longer than this goes by reference. 64 after a core reset.
   * - 0x0001
     - ``SCHEMA_BEGIN``
     - W
     - Opens a schema update. Data ignored.
   * - 0x0002
     - ``SCHEMA_END``
     - W
     - Closes the schema update. Data ignored.
   * - 0x0003
     - ``STATUS``
     - R
     - Bit 0: the core is in reset; bit 1: the crossing FIFO is full; bit 2: a row's low half is waiting for its high half. Other bits zero.
   * - 0x1000 + 2 r + h
     - ``ROW``
     - W
     - Half ``h`` of schema row ``r``: h = 0 writes row bits 63:0, h = 1 bits 127:64.

Reads of a W register or of any other address return zero. A write to ``STATUS`` or to any other address is taken and does nothing.

A write is refused while the core is in reset, while the crossing FIFO is full, and under the row rule below. Taken writes reach the core through a four-entry crossing FIFO and are applied there in the order taken. A row write keeps its entry while it waits for the objects in flight, so three more writes are taken behind it.

A schema row is written in two halves, low first. Once a low half is taken, the node takes only the high half of the same row and refuses every other write to this node; the row then goes to the core as one write. A high half with no low half waiting is refused. Either reset drops a waiting low half.

In the core, a threshold write applies to requests accepted after it. ``SCHEMA_BEGIN`` stops the intake: no request is accepted until ``SCHEMA_END`` is applied. Each row write then waits until every accepted object has finished its walks, and is written in one cycle. A row write outside a schema update stops the intake by itself, waits in the same way, and opens the intake again when it is written. Software that changes a message spread over several rows, or a parent and its child, brackets the rows with ``SCHEMA_BEGIN`` and ``SCHEMA_END``, so that no object sees some rows old and others new. A second ``SCHEMA_BEGIN`` and an ``SCHEMA_END`` without an update open do nothing.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - 1 in scan shift; 0 in functional mode.
   * - ``scan_in[15:0]``
     - in
     - Chain inputs. Chain 15 is on ``ring_clk``, chains 0 to 14 on ``core_clk``.
   * - ``scan_out[15:0]``
     - out
     - Chain outputs. Each chain inverts, since the scan flops have only an inverted output.

In functional mode ``scan_en`` must be 0. In scan shift both clock ports carry the 100 MHz tester clock.

Rates and latency
-----------------

Rates are counted per 1,000 ``core_clk`` cycles over a steady-state window of at least 4,000 cycles, with ``desc_ready`` and ``s_axi`` always ready and the fabric returning the first R beat 8 cycles after the AR transfer and one beat a cycle after that. At longer latencies the rates fall, because the root structs that the master reads ahead no longer cover a round trip.

.. list-table::
   :header-rows: 1

   * - Figure
     - Workload
     - Target
   * - ``inline_beats_per_kcycle``
     - Staging beats written and read, on four-beat objects of 32 fixed64 fields (four rows)
     - 1,000 at ``NUM_LANES`` = 8, 625 at 4
   * - ``references_per_kcycle``
     - References written, on one-beat objects of five byte fields above the threshold
     - 1,000
   * - ``scalar_fields_per_kcycle``
     - Scalar fields encoded, on one-beat objects of 64 bool fields in eight rows
     - 1,000 times ``NUM_LANES`` at 4 or 8 lanes, 4,000 at 5 to 7
   * - ``first_descriptor_cycles``
     - Cycles from a request's transfer to its first descriptor's transfer, less the fabric's latency from AR to the first R beat, for unnested one-beat objects of 1 to 64 fields with the block idle
     - at most 13
   * - ``root_read_cycles``
     - Cycles from a request's transfer to the AR transfer of its root struct, on four-beat objects of 32 fixed64 fields (four rows) at a fabric latency of 8 cycles from AR to the first R beat. The requests are sent 5 to 12 cycles apart at ``NUM_LANES`` = 8 (8 to 12 below, where each object takes 8 lane cycles), or are the three that follow a request whose root struct the fabric holds back.
     - at most 6

On an idle block the root struct is read three cycles after the request's transfer (request register, schema read, address register). While older objects are walked or wait for their structs, the master reads the root structs of later objects ahead, up to 12 beats of them in all. The other four beats of its 16-beat struct buffer are kept for the oldest object's child structs and the reread of its parent. Three four-beat roots are therefore read ahead, and a fourth waits until the oldest object ends. The first row of a new object is read on the schema port that the object ahead uses while it is encoded, one row a cycle after its first row, so a four-row object ahead can hold the struct read back by three cycles more.

Objects with inline byte fields or nested messages are limited by fabric round trips. An unnested object with ``k`` inline byte fields needs ``1 + k`` round trips in sequence at most. A nested object needs at most one round trip for each inline byte field, plus four for each struct below the root (reading it in each walk, and reading its parent again on the return in each walk).

Page-boundary revision
----------------------

The revision ``cowes_ser_eco`` is for a platform whose IOMMU accepts only segments that stay within one 4 KB page. A reference that crosses a page boundary is split at each boundary it crosses into page-bounded reference descriptors. Everything else in this document holds for both revisions, so you choose the revision by the IOMMU that your platform has.

Pieces of a reference
~~~~~~~~~~~~~~~~~~~~~

For a reference at address ``A`` of ``L`` bytes (``L`` > 0), let ``o = A mod 4096`` be its offset in its page. The reference crosses ``n = floor((o + L - 1) / 4096)`` boundaries and is written as ``n + 1`` descriptors, the pieces ``k = 0`` to ``n``:

.. list-table::
   :header-rows: 1

   * - Piece
     - ``ref_addr``
     - ``ref_bytes``
     - Span
     - ``last``
   * - ``k = 0``
     - ``A``
     - ``L`` when ``n = 0``, otherwise ``4096 - o``
     - The span that precedes the reference
     - The object's last flag when ``n = 0``, otherwise 0
   * - ``0 < k < n``
     - ``A - o + 4096 k``
     - 4096
     - Empty (``span_beat`` and ``span_bytes`` are 0)
     - 0
   * - ``k = n > 0``
     - ``A - o + 4096 n``
     - ``o + L - 4096 n``
     - Empty
     - The object's last flag

A reference within one page (``n = 0``) is written as one descriptor. A reference that starts on a boundary (``o = 0``) or ends on one (``o + L`` a multiple of 4096) gets no empty descriptor, because its first or last piece is then a whole page. The longest reference, of 2^32 - 1 bytes, is written as at most 2^20 + 1 descriptors.

The pieces follow one another in the queue's bank in address order, with no descriptor of the same object between them. Each piece keeps the queue and the status of the descriptor it was cut from. That status is always 0, because an error descriptor carries no reference. The DMA gathers the same bytes from the pieces as from the one descriptor of the base revision.

An object that ends in error after one of its references has every piece of that reference ahead of its error descriptor. The error never cuts a split short, and the error descriptor is still the object's last.

Reference rate
~~~~~~~~~~~~~~

The builder writes one descriptor a cycle into the banks, and that rate is shared by all queues. A reference that crosses ``n`` boundaries takes ``n + 1`` of those cycles. On a workload in which every descriptor carries a reference, the block therefore writes ``1,000 / (1 + mean n)`` references per kcycle, with the mean taken over the references, while the descriptor rate stays at 1,000 per kcycle.

.. list-table:: References per kcycle on one-beat objects of four byte fields above the threshold
   :header-rows: 1

   * - Boundaries crossed by the four references
     - Mean ``n``
     - References per kcycle
   * - 0, 0, 0, 0
     - 0
     - 1,000
   * - 1, 1, 1, 1
     - 1
     - 500
   * - 0, 2, 0, 1
     - 0.75
     - 571.4

These rates are counted over a window of 4,000 cycles under the conditions of Rates and latency, and hold within 2 per kcycle. The figure ``references_per_kcycle`` of Rates and latency counts descriptors that carry a reference, pieces included, so its target of 1,000 holds in both revisions.

On objects that mix inline fields with references, the staging buffer, the descriptor writes, the lanes, the fabric and the schema table work at the same time, so the busiest of them sets the rate. Per object, the staging buffer takes a cycle for each beat of its spans (each span starts on a new beat), the descriptor writes a cycle for each descriptor, pieces included, the lanes ``ceil(k / NUM_LANES)`` cycles for each row of ``k`` fields (a lane group holds fields of one row, and a byte field's length prefix counts as a field), and the fabric and the schema table a cycle for each struct beat and each row. The block then encodes 1,000 objects per kcycle divided by the largest of these counts. The table gives the figures for two workloads of four-beat objects in four rows, with entry ``i`` at offset ``8 i``, so that row ``r`` lies in beat ``r``. Each byte field goes by reference and is followed by a none entry.

.. list-table:: Inline beats and scalar fields per kcycle on mixed objects, ``NUM_LANES`` = 8
   :header-rows: 1

   * - Workload
     - Cycles per object
     - Inline beats per kcycle
     - Scalar fields per kcycle
     - Limited by
   * - In each row, six fixed64 fields and a reference; the four references cross 0, 1, 0 and 3 boundaries
     - Staging buffer 4 (one span of one beat a row), descriptor writes 8, lanes 4 (one a row), fabric and schema table 4
     - 500
     - 3,000
     - Descriptor writes
   * - 30 fixed64 fields, then one reference in the last row, which crosses 0, 1 and 3 boundaries in turn
     - Staging buffer 5 (a first span of 64 bytes, then one of four beats), descriptor writes 2, 3 or 5, lanes 4 (one a row), fabric and schema table 4
     - 1,000
     - 6,000
     - Staging beats

In the base revision the first workload takes 4 cycles an object of the staging buffer, the descriptor writes, the fabric and the schema table alike, so the split about halves its inline beat and scalar field rates, and its reference rate of 500 per kcycle is ``1,000 / (1 + mean n)`` with a mean ``n`` of 1. The second keeps the base's rates, because even a reference that crosses three boundaries takes no more descriptor cycles than the object's five beats. The lanes limit neither workload at ``NUM_LANES`` = 8. With fewer lanes a row of eight fields takes two cycles, and the second workload runs at 625 beats per kcycle at 4 or 6 lanes. These rates are counted over a window of 4,000 cycles under the conditions of Rates and latency, and hold within 1%. While a split of three or more pieces is written, a span that closes behind it can stop the staging buffer for a cycle, so the second workload runs about 0.2% below its figure, at 998 beats and 5,985 fields per kcycle.

Bank back-pressure
~~~~~~~~~~~~~~~~~~

When the bank of the object's queue is full, the builder waits between two pieces until the bank has room, just as it waits before any descriptor (see Descriptor stream). A split holds the builder's head, so descriptors of every other queue wait behind it, even when their own banks have room. No piece is dropped or reordered.

A bank is a single-port macro behind a two-entry write buffer, and the output read goes first (Descriptor stream), so while its queue is being read the bank takes a piece only in cycles without a read, and a split of ``n`` boundaries can take up to ``2(n + 1)`` cycles. With ``desc_ready`` held low, the bank fills, and the rest of the reference waits in the builder with every object behind it. Once ``desc_ready`` rises, the bank gives one descriptor a cycle while the builder refills it, and the other queues' descriptors reach their banks only after the last piece. A reference of many pages therefore delays every queue by about one cycle per piece.

Base revision
~~~~~~~~~~~~~

The base revision writes every reference, of any length up to 2^32 - 1 bytes, as one descriptor, whatever page boundaries it crosses. Its reference rate is 1,000 per kcycle for any reference lengths, and a full bank stops the builder only between descriptors.
