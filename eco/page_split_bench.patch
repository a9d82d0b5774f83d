diff -ruN a/tb/cowes_ser_tb.sv b/tb/cowes_ser_tb.sv
--- a/tb/cowes_ser_tb.sv	2026-12-23 07:05:26.547090336 +0000
+++ b/tb/cowes_ser_tb.sv	2026-12-23 07:36:00.753932192 +0000
@@ -373,7 +373,15 @@
   task automatic start_watchdog(longint limit);
     fork
       begin
+        longint granted = 0;
         wait_cycles(limit);
+        // Every piece of a split reference takes a builder cycle of its own,
+        // so the limit grows by one cycle for each
+        while (granted < u_dma.split_pieces) begin
+          longint more = u_dma.split_pieces - granted;
+          granted += more;
+          wait_cycles(more);
+        end
         fail($sformatf("watchdog expired after %0d cycles with %0d objects outstanding", limit,
                        u_scoreboard.b.outstanding()));
         $display("BENCH FAIL watchdog in phase %s", current_phase);
@@ -1462,6 +1470,8 @@
     drain();
   endtask
 
+  `include "tb/cowes_tb_page_split.svh"
+
   initial begin
     image = new();
     void'($value$plusargs("test=%s", test_name));
@@ -1488,6 +1498,8 @@
       "reset_ring": test_reset_ring();
       "reset_both": test_reset_both();
       "stalls":     test_stalls();
+      "page_split": test_page_split();
+      "page_rate":  test_page_rate();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff -ruN a/tb/cowes_tb_dma.sv b/tb/cowes_tb_dma.sv
--- a/tb/cowes_tb_dma.sv	2026-12-23 06:42:03.128549260 +0000
+++ b/tb/cowes_tb_dma.sv	2026-12-23 07:36:00.754289071 +0000
@@ -55,6 +55,8 @@
   // Counters
   longint descriptors = 0;
   longint references = 0;
+  longint gathers = 0;
+  longint split_pieces = 0;
   longint beats_read = 0;
   longint objects_done = 0;
   longint ready_cycles = 0;
@@ -138,6 +140,8 @@
     if (d.last) current.closed = 1;
     descriptors++;
     if (d.ref_bytes != 0) references++;
+    if (continues_split(d)) split_pieces++;
+    else if (d.ref_bytes != 0) gathers++;
     if (d.span_bytes == SPAN_LIMIT) full_spans++;
     if (d.span_bytes != 0) begin
       if (d.span_beat + (d.span_bytes + BEAT_BYTES - 1) / BEAT_BYTES == STAGING_BEATS) spans_to_end++;
@@ -147,14 +151,31 @@
     if (logging) queue_log.push_back(d.queue);
   endfunction
 
+  // Length of the reference that starts at descriptor i, with its pieces
+  function automatic longint unsigned gather_bytes(object_result result, int unsigned i);
+    longint unsigned total = result.descs[i].ref_bytes;
+    if (continues_split(result.descs[i])) return 0;
+    for (int unsigned j = i + 1; j < result.descs.size() && continues_split(result.descs[j]); j++)
+      total += result.descs[j].ref_bytes;
+    return total;
+  endfunction
+
   // Rebuild the wire bytes of a finished object
   function automatic void finish(object_result result);
     int unsigned offset = 0;
+    bit rebuilt = 1;
     foreach (result.descs[i]) begin
       descriptor_t d = result.descs[i];
       for (int unsigned j = 0; j < d.span_bytes; j++) result.stream.push_back(result.spans[offset + j]);
       offset += d.span_bytes;
-      if (d.ref_bytes <= REBUILT_REFERENCE_LIMIT)
+      // Pieces of a split reference are rebuilt when the whole reference is
+      // within the limit
+      if (PAGE_SPLIT) begin
+        if (!continues_split(d)) rebuilt = gather_bytes(result, i) <= REBUILT_REFERENCE_LIMIT;
+        if (rebuilt)
+          for (longint unsigned j = 0; j < d.ref_bytes; j++)
+            result.stream.push_back(image.read_byte(d.ref_address + j));
+      end else if (d.ref_bytes <= REBUILT_REFERENCE_LIMIT)
         for (longint unsigned j = 0; j < d.ref_bytes; j++)
           result.stream.push_back(image.read_byte(d.ref_address + j));
     end
diff -ruN a/tb/cowes_tb_page_split.svh b/tb/cowes_tb_page_split.svh
--- a/tb/cowes_tb_page_split.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/cowes_tb_page_split.svh	2026-12-23 07:36:00.757035251 +0000
@@ -0,0 +1,502 @@
+// Page-boundary runs
+
+  localparam int unsigned ROW_SINGLE     = 140;
+  localparam int unsigned ROW_MIXED      = 141;
+  localparam int unsigned ROW_REF_STRING = 142;
+  localparam int unsigned ROW_REF_CHILD  = 143;
+  localparam int unsigned ROW_LEAF       = 144;
+  localparam int unsigned ROW_TWO_BEATS  = 145;
+  localparam int unsigned ROW_FOUR_REFS  = 150;
+
+  localparam longint unsigned REFERENCE_REGION = 64'h0000_61A0_0000_0000;
+
+  // Descriptors of one queue that can lie past the builder when a full bank
+  // stops it: the bank, its two-entry write buffer and the output stage
+  localparam int unsigned BANK_HOLD = 256 + 2 + 4;
+  localparam int unsigned FULL_BANK_PIECES = 701;
+  localparam int unsigned FULL_BANK_WAIT = 2500;
+
+  // The window holds about 2,000 references, so one object at either edge
+  // moves the rate by about 2 per kcycle
+  localparam longint SPLIT_RATE_SLACK = 2;
+
+  longint unsigned next_reference_page = 0;
+
+  // Place reference data on pages of its own. It is never written, because
+  // the DMA reads it from the image's address pattern.
+  function automatic longint unsigned reference_at(int unsigned offset, longint unsigned length);
+    longint unsigned address = REFERENCE_REGION + (next_reference_page << 12) + offset;
+    next_reference_page += (offset + length) / PAGE_BYTES + 2;
+    return address;
+  endfunction
+
+  function automatic longint unsigned spec_pieces(longint unsigned address, longint unsigned length);
+    longint unsigned sum = address[11:0] + length;
+    if (!PAGE_SPLIT || sum <= PAGE_BYTES) return 1;
+    return ((sum - 1) >> 12) + 1;
+  endfunction
+
+  function automatic void put_reference(longint unsigned field_at, longint unsigned address,
+                                        longint unsigned length);
+    image.write_le(field_at, address, 8);
+    image.write_le(field_at + 8, length, 4);
+  endfunction
+
+  function automatic longint unsigned single_reference(longint unsigned address, longint unsigned length);
+    longint unsigned root = u_work.b.new_struct(ROW_SINGLE);
+    put_reference(root + 16, address, length);
+    return root;
+  endfunction
+
+  function automatic longint unsigned random_reference_length();
+    return $urandom_range(0, 3) * PAGE_BYTES + $urandom_range(RESET_THRESHOLD + 1, PAGE_BYTES);
+  endfunction
+
+  // An inline field, two references and a scalar
+  function automatic longint unsigned mixed_references();
+    longint unsigned root = u_work.b.new_struct(ROW_MIXED);
+    longint unsigned first = random_reference_length();
+    longint unsigned second = random_reference_length();
+    u_work.b.put_bytes(root, $urandom_range(1, 40));
+    put_reference(root + 16, reference_at($urandom_range(PAGE_BYTES - 1), first), first);
+    put_reference(root + 32, reference_at($urandom_range(PAGE_BYTES - 1), second), second);
+    return root;
+  endfunction
+
+  // Descriptors that the model writes for an object
+  function automatic int unsigned model_descriptors(longint unsigned root, int unsigned row);
+    request_t request;
+    wire_object expected;
+    descriptor_t descs[$];
+    int unsigned beats[$];
+    request.root = root;
+    request.row = row;
+    request.queue = 0;
+    expected = u_scoreboard.b.expect_with(u_scoreboard.b.versions[$], request);
+    cut_spans(expected, 0, beats, descs);
+    return descs.size();
+  endfunction
+
+  // Send one reference, after checking the model's pieces against the
+  // count that follows from the address and length
+  task automatic send_reference(string name, longint unsigned address, longint unsigned length);
+    longint unsigned root = single_reference(address, length);
+    longint unsigned pieces = spec_pieces(address, length);
+    int unsigned modelled = model_descriptors(root, ROW_SINGLE);
+    $display("[%0d] %s: %s, %h + %0d bytes, %0d pieces", cycle, test_name, name, address, length, pieces);
+    if (modelled != pieces) fail($sformatf("the model gives %0d descriptors for %s, not %0d", modelled, name, pieces));
+    enqueue(root, ROW_SINGLE, $urandom_range(7));
+  endtask
+
+  function automatic void define_split_rows();
+    u_work.b.set_entry(ROW_SINGLE, 0, make_entry(TYPE_UINT32, 0, 0));
+    u_work.b.set_entry(ROW_SINGLE, 1, make_entry(TYPE_BYTES, 16, 1));
+    u_work.b.set_entry(ROW_MIXED, 0, make_entry(TYPE_BYTES, 0, 0));
+    u_work.b.set_entry(ROW_MIXED, 1, make_entry(TYPE_BYTES, 16, 0));
+    u_work.b.set_entry(ROW_MIXED, 2, make_entry(TYPE_BYTES, 32, 0));
+    u_work.b.set_entry(ROW_MIXED, 3, make_entry(TYPE_FIXED64, 48, 1));
+    u_work.b.set_entry(ROW_REF_STRING, 0, make_entry(TYPE_BYTES, 0, 0));
+    u_work.b.set_entry(ROW_REF_STRING, 1, make_entry(TYPE_BYTES, 16, 1));
+    u_work.b.set_entry(ROW_REF_CHILD, 0, make_entry(TYPE_BYTES, 0, 0));
+    u_work.b.set_entry(ROW_REF_CHILD, 1, make_entry(TYPE_MESSAGE, 16, 0));
+    u_work.b.set_entry(ROW_REF_CHILD, 2, make_entry(TYPE_FIXED32, 32, 1));
+    u_work.b.set_entry(ROW_LEAF, 0, make_entry(TYPE_UINT32, 0, 1));
+    u_work.b.set_entry(ROW_TWO_BEATS, 0, make_entry(TYPE_BYTES, 0, 0, 1));
+    for (int unsigned k = 1; k < 8; k++) u_work.b.set_entry(ROW_TWO_BEATS, k, make_entry(TYPE_NONE, 0, 0));
+    u_work.b.set_entry(ROW_TWO_BEATS, 8, make_entry(TYPE_UINT64, 64 + 8, 1));
+  endfunction
+
+  // Check that a full bank held queue 2's split and every object behind it
+  task automatic full_bank_split();
+    longint unsigned length = FULL_BANK_PIECES * PAGE_BYTES - 'h333;
+    longint unsigned address = reference_at('h210, length);
+    longint unsigned pieces = spec_pieces(address, length);
+    longint first_ready;
+    longint first_count;
+    int unsigned lead = 0;
+
+    u_dma.desc_stall_percent = 100;
+    wait_cycles(4);
+    enqueue(single_reference(address, length), ROW_SINGLE, 2);
+    for (int unsigned q = 0; q < 8; q++)
+      if (q != 2) enqueue(single_reference(reference_at('hF00, 600), 600), ROW_SINGLE, q);
+    wait_cycles(FULL_BANK_WAIT);
+
+    // Release the output and log the queue of every descriptor
+    u_dma.queue_log.delete();
+    u_dma.logging = 1;
+    u_dma.desc_stall_percent = 0;
+    @(posedge core_clk);
+    first_ready = u_dma.ready_cycles;
+    first_count = u_dma.descriptors;
+    wait_cycles(BANK_HOLD + 40);
+    if (pieces > BANK_HOLD + 40 && u_dma.descriptors - first_count != u_dma.ready_cycles - first_ready)
+      fail($sformatf("%0d descriptors left in %0d cycles with desc_ready high while the split refilled the bank",
+                     u_dma.descriptors - first_count, u_dma.ready_cycles - first_ready));
+    drain();
+    u_dma.logging = 0;
+    while (lead < u_dma.queue_log.size() && u_dma.queue_log[lead] == 2) lead++;
+    $display("[%0d] %s: %0d pieces on queue 2, %0d left before another queue's first descriptor", cycle,
+             test_name, pieces, lead);
+    if (pieces > BANK_HOLD && lead < pieces - BANK_HOLD)
+      fail($sformatf("another queue's descriptor left after %0d of the %0d pieces, though the full bank held the split",
+                     lead, pieces));
+  endtask
+
+  // Read errors later in objects whose first field goes by reference
+  task automatic errors_in_split();
+    longint unsigned root;
+    longint unsigned child;
+    longint unsigned length;
+
+    length = 300 * PAGE_BYTES + 'h55;
+    root = u_work.b.new_struct(ROW_REF_STRING);
+    put_reference(root, reference_at('h321, length), length);
+    u_work.b.put_bytes(root + 16, 30);
+    image.set_response(data_address(root + 16), 2);
+    expect_status(root, ROW_REF_STRING, STATUS_READ, "SLVERR on the string after a reference of 301 pieces");
+
+    length = 120 * PAGE_BYTES;
+    root = u_work.b.new_struct(ROW_REF_CHILD);
+    child = u_work.b.new_struct(ROW_LEAF);
+    put_reference(root, reference_at('h800, length), length);
+    image.write_le(root + 16, child, 8);
+    image.write_byte(root + 24, ROW_LEAF);
+    image.set_response(child, 3);
+    expect_status(root, ROW_REF_CHILD, STATUS_READ, "DECERR on the child after a reference of 121 pieces");
+
+    length = 40 * PAGE_BYTES + 9;
+    root = u_work.b.new_struct(ROW_TWO_BEATS);
+    put_reference(root, reference_at('hFF8, length), length);
+    image.set_response(root + 64, 2);
+    expect_status(root, ROW_TWO_BEATS, STATUS_READ, "SLVERR on beat 1 after a reference of 42 pieces in beat 0");
+    good_objects(1);
+
+    // Back to back, on random queues
+    for (int i = 0; i < 24; i++) begin
+      length = random_reference_length() + $urandom_range(0, 40) * PAGE_BYTES;
+      if (i % 2) begin
+        root = u_work.b.new_struct(ROW_REF_STRING);
+        put_reference(root, reference_at($urandom_range(PAGE_BYTES - 1), length), length);
+        u_work.b.put_bytes(root + 16, $urandom_range(1, 60));
+        image.set_response(data_address(root + 16), $urandom_range(2, 3));
+        expect_status(root, ROW_REF_STRING, STATUS_READ, "string", 0);
+      end else begin
+        enqueue(single_reference(reference_at($urandom_range(PAGE_BYTES - 1), length), length), ROW_SINGLE,
+                $urandom_range(7));
+      end
+    end
+  endtask
+
+  // Run 13: references split at page boundaries
+  task automatic test_page_split();
+    int unsigned offsets[$] = '{'h100, 'h001, 'h800, 'h800, 'h000, 'h000, 'h000, 'h000,
+                                'hF80, 'hFFF, 'h001, 'h123, 'hABC, 'h000, 'h7C0};
+    longint unsigned lengths[$] = '{200, 4095, 'h800, 'h800 + 3 * 4096, 100, 4096, 2 * 4096 + 5, 5 * 4096,
+                                    300, 65, 4096, 7 * 4096 + 77, 'h12_3457, 1 << 20, 65};
+    string names[$] = '{"inside one page", "ending on a boundary", "ending on the next boundary",
+                        "ending on a boundary three pages on", "starting on a boundary",
+                        "one whole page", "starting on a boundary, two more pages",
+                        "five whole pages", "crossing one boundary", "one byte before a boundary",
+                        "one byte after it", "crossing seven boundaries", "longer than 1 MB",
+                        "exactly 1 MB from a boundary", "just above the threshold, inside one page"};
+    start_watchdog(150000);
+    phase("load schema");
+    define_split_rows();
+    u_work.b.define_fixed64(100);
+    load_rows();
+    settle();
+
+    phase("single references");
+    foreach (offsets[i]) send_reference(names[i], reference_at(offsets[i], lengths[i]), lengths[i]);
+    drain();
+
+    phase("page numbers that carry");
+    send_reference("carry out of page bit 20", 64'h0000_3A51_FFFF_FF40, 3 * 4096);
+    send_reference("carry out of page bit 20 inside a split", 64'h0000_000F_FFFF_E800, 3 * 4096);
+    send_reference("carry through every page bit", 64'h7FFF_FFFF_FFFF_FF80, 200);
+    drain();
+
+    phase("inline span ahead of split references");
+    for (int i = 0; i < 8; i++) enqueue(mixed_references(), ROW_MIXED, $urandom_range(7));
+    drain();
+
+    phase("back to back into one queue");
+    for (int i = 0; i < 40; i++) enqueue(mixed_references(), ROW_MIXED, 5);
+    drain();
+
+    phase("back to back into all eight queues");
+    for (int i = 0; i < 64; i++) enqueue(mixed_references(), ROW_MIXED, i % 8);
+    drain();
+
+    phase("full bank during a split");
+    full_bank_split();
+
+    phase("read errors in mid-split");
+    errors_in_split();
+    drain();
+
+    phase("random objects with stalls");
+    void'(u_work.b.define_types(32, 8, 16, 2, 40, 15));
+    load_rows();
+    settle();
+    u_fabric.latency = 20;
+    u_fabric.stall_percent = 15;
+    u_dma.desc_stall_percent = 20;
+    u_dma.read_stall_percent = 15;
+    u_dma.address_stall_percent = 10;
+    u_work.b.reference_percent = 35;
+    u_work.b.reference_extra = 12000;
+    u_work.b.max_depth = 3;
+    u_work.b.child_percent = 40;
+    random_traffic(60, 4);
+    phase("drain");
+    drain();
+    $display("[%0d] %s: %0d references written as %0d descriptors, %0d of them pieces after a first", cycle,
+             test_name, u_dma.gathers, u_dma.references, u_dma.split_pieces);
+  endtask
+
+  // A reference of 65 to 200 bytes past its last boundary that crosses the
+  // given number of boundaries, on a random page
+  function automatic void crossing_reference(int unsigned crossings, output longint unsigned address,
+                                             output longint unsigned length);
+    longint unsigned page = {$urandom(), $urandom()} & 64'h7FFF_FFFF_FFFF_F000;
+    longint unsigned tail = $urandom_range(RESET_THRESHOLD + 1, 200);
+    if (crossings == 0) begin
+      length = tail;
+      address = page | $urandom_range(PAGE_BYTES - tail);
+    end else begin
+      length = (crossings - 1) * PAGE_BYTES + tail;
+      address = page | (PAGE_BYTES - $urandom_range(1, tail - 1));
+    end
+  endfunction
+
+  // One-beat object of four referenced byte fields, field k crossing
+  // crossings[k] page boundaries
+  function automatic longint unsigned page_rate_object(int unsigned crossings[4]);
+    longint unsigned root = u_work.b.new_struct(ROW_FOUR_REFS);
+    foreach (crossings[k]) begin
+      longint unsigned address;
+      longint unsigned length;
+      crossing_reference(crossings[k], address, length);
+      if (page_crossings(address, length) != crossings[k])
+        fail($sformatf("reference %h + %0d crosses %0d boundaries, not %0d", address, length,
+                       page_crossings(address, length), crossings[k]));
+      put_reference(root + 16 * k, address, length);
+    end
+    return root;
+  endfunction
+
+  // Measure references per kcycle and hold them to 1,000 / (1 + mean n)
+  task automatic measure_split_rate(string name, int unsigned crossings[4]);
+    longint unsigned pool[$];
+    longint first_cycle;
+    longint first_gathers;
+    longint first_descriptors;
+    longint rate;
+    longint descriptor_rate;
+    real mean = 0.0;
+    real expected;
+    int unsigned objects;
+    phase(name);
+    foreach (crossings[k]) mean += crossings[k] / 4.0;
+    expected = PAGE_SPLIT ? 1000.0 / (1.0 + mean) : 1000.0;
+
+    // Send enough objects to keep the block busy past the window, and no
+    // more, because the DMA rebuilds every reference byte
+    objects = int'(expected * (WINDOW + 1000) / 4000.0) + 100;
+    for (int i = 0; i < 64; i++) pool.push_back(page_rate_object(crossings));
+    first_gathers = u_dma.gathers;
+    for (int i = 0; i < objects; i++) enqueue(pool[i % 64], ROW_FOUR_REFS, i % 8);
+    while (u_dma.gathers < first_gathers + 300) @(posedge core_clk);
+    first_cycle = cycle;
+    first_gathers = u_dma.gathers;
+    first_descriptors = u_dma.descriptors;
+    wait_cycles(WINDOW);
+    if (request_queue.size() == 0) fail("requests ran out inside the window");
+    rate = per_kcycle(u_dma.gathers - first_gathers, cycle - first_cycle);
+    descriptor_rate = per_kcycle(u_dma.descriptors - first_descriptors, cycle - first_cycle);
+    $display("[%0d] %s: mean n %0.2f, %0d references and %0d descriptors per kcycle, expected %0.1f references",
+             cycle, test_name, mean, rate, descriptor_rate, expected);
+    print_figure($sformatf("split_references_per_kcycle_n%0d", longint'(mean * 100.0)), rate);
+    if (rate < expected - SPLIT_RATE_SLACK || rate > expected + SPLIT_RATE_SLACK)
+      fail($sformatf("%0d references per kcycle at mean n %0.2f, expected %0.1f", rate, mean, expected));
+    drain();
+  endtask
+
+  // Mixed objects: four-beat structs of 32 entries in four rows, entry i at
+  // offset 8 i, so that row r lies in beat r. In a row with a reference,
+  // entry 6 is a byte field by reference (address at offset 48 of the beat,
+  // length at 56) and entry 7 is a none entry. Every other entry is a fixed64
+  // field.
+  localparam int unsigned ROW_REF_EVERY_ROW = 160;
+  localparam int unsigned ROW_REF_LAST_ROW  = 164;
+  localparam int unsigned MIXED_ROWS        = 4;
+  localparam int unsigned MIXED_POOL        = 60;
+
+  // The mixed rates hold within 1% of the derived figure. The window's two
+  // edges can cut one object each, at most 0.4% of either figure.
+  localparam real MIXED_RATE_TOLERANCE = 0.01;
+
+  function automatic void define_mixed_rows(int unsigned row, bit every_row);
+    for (int unsigned i = 0; i < 8 * MIXED_ROWS; i++) begin
+      bit with_reference = every_row || i / 8 == MIXED_ROWS - 1;
+      int unsigned kind = !with_reference || i % 8 < 6 ? TYPE_FIXED64 : i % 8 == 6 ? TYPE_BYTES : TYPE_NONE;
+      u_work.b.set_entry(row, i, make_entry(kind, 8 * i, i == 8 * MIXED_ROWS - 1, i == 0 ? MIXED_ROWS - 1 : 0));
+    end
+  endfunction
+
+  // Staging beats and descriptors that the model writes for an object
+  function automatic void model_cut(longint unsigned root, int unsigned row, output int unsigned beats,
+                                    output int unsigned descriptors);
+    request_t request;
+    wire_object expected;
+    descriptor_t descs[$];
+    int unsigned span_beats[$];
+    request.root = root;
+    request.row = row;
+    request.queue = 0;
+    expected = u_scoreboard.b.expect_with(u_scoreboard.b.versions[$], request);
+    cut_spans(expected, 0, span_beats, descs);
+    beats = 0;
+    foreach (descs[i]) beats += (descs[i].span_bytes + BEAT_BYTES - 1) / BEAT_BYTES;
+    descriptors = descs.size();
+  endfunction
+
+  // Mixed object whose references, in its last rows, cross the given
+  // boundaries
+  function automatic longint unsigned mixed_rate_object(int unsigned row, int unsigned crossings[$]);
+    longint unsigned root = u_work.b.new_struct(row);
+    foreach (crossings[k]) begin
+      longint unsigned address;
+      longint unsigned length;
+      crossing_reference(crossings[k], address, length);
+      if (page_crossings(address, length) != crossings[k])
+        fail($sformatf("reference %h + %0d crosses %0d boundaries, not %0d", address, length,
+                       page_crossings(address, length), crossings[k]));
+      put_reference(root + BEAT_BYTES * (MIXED_ROWS - crossings.size() + k) + 48, address, length);
+    end
+    return root;
+  endfunction
+
+  // Measure inline beats and scalar fields per kcycle on mixed objects, and
+  // hold them to the figures derived from the rates of the resources that
+  // each object uses. Object j has references_per_object references, which
+  // cross crossings[(j * references_per_object + k) % size] boundaries.
+  task automatic measure_mixed_rate(string name, string tag, int unsigned row, int unsigned references_per_object,
+                                    int unsigned crossings[$], int unsigned beats, int unsigned spans,
+                                    int unsigned fields);
+    longint unsigned pool[$];
+    longint first_cycle;
+    longint first_beats;
+    longint first_done;
+    longint first_descriptors;
+    longint first_gathers;
+    longint beat_rate;
+    longint field_rate;
+    real crossed = 0.0;
+    real descriptors;
+    real cycles;
+    real expected_beats;
+    real expected_fields;
+    string limit;
+    int unsigned objects;
+    phase(name);
+
+    // Cycles that an object takes of each resource: staging beats at one a
+    // cycle, descriptor writes at one a cycle with a piece taking a cycle of
+    // its own, the lanes at NUM_LANES scalar fields a cycle, the fabric's
+    // struct beats at one a cycle and the schema rows at one a cycle. The
+    // resources work at once, so the busiest one sets the object rate.
+    foreach (crossings[k]) crossed += real'(crossings[k]) * references_per_object / crossings.size();
+    descriptors = spans + (PAGE_SPLIT ? crossed : 0.0);
+    cycles = beats;
+    limit = "staging beats";
+    if (descriptors > cycles) begin
+      cycles = descriptors;
+      limit = "descriptor writes";
+    end
+    if (real'(fields) / NUM_LANES > cycles) begin
+      cycles = real'(fields) / NUM_LANES;
+      limit = "lanes";
+    end
+    if (MIXED_ROWS > cycles) begin
+      cycles = MIXED_ROWS;
+      limit = "struct beats and schema rows";
+    end
+    expected_beats = 1000.0 * beats / cycles;
+    expected_fields = 1000.0 * fields / cycles;
+    $display("[%0d] %s: %0d beats, %0.2f descriptors and %0d scalar fields per object, %0.2f cycles set by %s",
+             cycle, test_name, beats, descriptors, fields, cycles, limit);
+
+    // Check the beats and descriptors of every object against the model
+    for (int unsigned j = 0; j < MIXED_POOL; j++) begin
+      int unsigned object_crossings[$];
+      int unsigned modelled_beats;
+      int unsigned modelled_descriptors;
+      int unsigned pieces = spans;
+      for (int unsigned k = 0; k < references_per_object; k++) begin
+        object_crossings.push_back(crossings[(j * references_per_object + k) % crossings.size()]);
+        if (PAGE_SPLIT) pieces += object_crossings[k];
+      end
+      pool.push_back(mixed_rate_object(row, object_crossings));
+      model_cut(pool[j], row, modelled_beats, modelled_descriptors);
+      if (modelled_beats != beats || modelled_descriptors != pieces)
+        fail($sformatf("the model writes %0d beats and %0d descriptors for object %0d, not %0d and %0d",
+                       modelled_beats, modelled_descriptors, j, beats, pieces));
+    end
+
+    objects = int'((WINDOW + 1000) / cycles) + 100;
+    for (int unsigned i = 0; i < objects; i++) enqueue(pool[i % MIXED_POOL], row, i % 8);
+    first_done = u_dma.objects_done;
+    while (u_dma.objects_done < first_done + 50) @(posedge core_clk);
+    first_cycle = cycle;
+    first_beats = u_dma.beats_read;
+    first_done = u_dma.objects_done;
+    first_descriptors = u_dma.descriptors;
+    first_gathers = u_dma.gathers;
+    wait_cycles(WINDOW);
+    if (request_queue.size() == 0) fail("requests ran out inside the window");
+    beat_rate = per_kcycle(u_dma.beats_read - first_beats, cycle - first_cycle);
+    field_rate = per_kcycle(fields * (u_dma.objects_done - first_done), cycle - first_cycle);
+    $display("[%0d] %s: %0d inline beats, %0d scalar fields, %0d descriptors and %0d references per kcycle, expected %0.1f beats and %0.1f fields",
+             cycle, test_name, beat_rate, field_rate,
+             per_kcycle(u_dma.descriptors - first_descriptors, cycle - first_cycle),
+             per_kcycle(u_dma.gathers - first_gathers, cycle - first_cycle), expected_beats, expected_fields);
+    print_figure({"split_inline_beats_per_kcycle_", tag}, beat_rate);
+    print_figure({"split_scalar_fields_per_kcycle_", tag}, field_rate);
+    if (beat_rate < expected_beats * (1.0 - MIXED_RATE_TOLERANCE) ||
+        beat_rate > expected_beats * (1.0 + MIXED_RATE_TOLERANCE))
+      fail($sformatf("%0d inline beats per kcycle on %s, expected %0.1f within 1%%", beat_rate, name,
+                     expected_beats));
+    if (field_rate < expected_fields * (1.0 - MIXED_RATE_TOLERANCE) ||
+        field_rate > expected_fields * (1.0 + MIXED_RATE_TOLERANCE))
+      fail($sformatf("%0d scalar fields per kcycle on %s, expected %0.1f within 1%%", field_rate, name,
+                     expected_fields));
+    drain();
+  endtask
+
+  // Run 14: reference rate when references cross page boundaries, and the
+  // inline beat and scalar field rates of objects that mix fixed64 fields
+  // with such references
+  task automatic test_page_rate();
+    start_watchdog(60000);
+    phase("load schema");
+    for (int unsigned k = 0; k < 4; k++) u_work.b.set_entry(ROW_FOUR_REFS, k, make_entry(TYPE_BYTES, 16 * k, k == 3));
+    define_mixed_rows(ROW_REF_EVERY_ROW, 1);
+    define_mixed_rows(ROW_REF_LAST_ROW, 0);
+    load_rows();
+    settle();
+    measure_split_rate("no boundary in any reference", '{0, 0, 0, 0});
+    measure_split_rate("one boundary in every reference", '{1, 1, 1, 1});
+    measure_split_rate("0, 2, 0 and 1 boundaries", '{0, 2, 0, 1});
+    // Six fixed64 fields and a reference in each row; the references cross
+    // 0, 1, 0 and 3 boundaries. Four spans of one beat each.
+    measure_mixed_rate("24 fixed64 fields and four references crossing 0, 1, 0 and 3 boundaries", "refs4",
+                       ROW_REF_EVERY_ROW, 4, '{0, 1, 0, 3}, 4, 4, 24);
+    // 30 fixed64 fields and one reference in the last row, crossing 0, 1
+    // and 3 boundaries in turn. A first span of 64 bytes, then one of four
+    // beats.
+    measure_mixed_rate("30 fixed64 fields and a reference crossing 0, 1 or 3 boundaries", "refs1",
+                       ROW_REF_LAST_ROW, 1, '{0, 1, 3}, 5, 2, 30);
+  endtask
diff -ruN a/tb/cowes_tb_scoreboard.sv b/tb/cowes_tb_scoreboard.sv
--- a/tb/cowes_tb_scoreboard.sv	2026-12-23 06:19:43.425174331 +0000
+++ b/tb/cowes_tb_scoreboard.sv	2026-12-23 07:36:00.754500848 +0000
@@ -188,6 +188,9 @@
           if (!same(seen.descs[i], model_descs[i]))
             return $sformatf("descriptor %0d is {%s}, expected {%s}", i, describe(seen.descs[i]),
                              describe(model_descs[i]));
+        if (continues_split(model_descs[n - 1]))
+          return $sformatf("error descriptor %0d {%s} stands in for piece {%s} of a split reference", n - 1,
+                           describe(final_desc), describe(model_descs[n - 1]));
         if (!final_desc.last || final_desc.status != expected.status || final_desc.ref_bytes != 0 ||
             final_desc.span_bytes > model_descs[n - 1].span_bytes)
           return $sformatf("error descriptor %0d is {%s}, expected status %0d and at most %0d bytes", n - 1,
diff -ruN a/model/cowes_model_pkg.sv b/model/cowes_model_pkg.sv
--- a/model/cowes_model_pkg.sv	2026-12-23 06:19:43.413616378 +0000
+++ b/model/cowes_model_pkg.sv	2026-12-23 07:36:00.753525930 +0000
@@ -1,6 +1,16 @@
 // Cowes-SER reference model
+
+// Build with -DCOWES_PAGE_SPLIT=0 for the base revision
+`ifndef COWES_PAGE_SPLIT
+`define COWES_PAGE_SPLIT 1
+`endif
+
 package cowes_model_pkg;
 
+  // Set for the page-boundary revision (cowes_ser_eco), which splits
+  // references at 4 KB page boundaries
+  localparam bit PAGE_SPLIT = `COWES_PAGE_SPLIT;
+
   // Object status
   localparam int unsigned STATUS_OK     = 0;
   localparam int unsigned STATUS_READ   = 1;
@@ -28,6 +38,7 @@
   localparam int unsigned MAX_ENTRIES      = 255;
   localparam int unsigned RESET_THRESHOLD  = 64;
   localparam longint unsigned MAX_LENGTH   = 64'hFFFF_FFFF;
+  localparam longint unsigned PAGE_BYTES   = 4096;
 
   // Wire bytes of longer references are left out of the rebuilt stream; their
   // descriptors still carry the address and length that are compared.
@@ -90,6 +101,42 @@
     return d;
   endfunction
 
+  // A piece after the first of a split reference. Any other descriptor with
+  // a reference holds at least that field's tag and length in its span.
+  function automatic bit continues_split(descriptor_t d);
+    return PAGE_SPLIT && d.span_bytes == 0 && d.ref_bytes != 0;
+  endfunction
+
+  // Page boundaries that a reference crosses
+  function automatic longint unsigned page_crossings(longint unsigned address, longint unsigned length);
+    if (length == 0) return 0;
+    return (address % PAGE_BYTES + length - 1) / PAGE_BYTES;
+  endfunction
+
+  // Write a descriptor, split at every page boundary that its reference
+  // crosses. Pieces after the first carry an empty span, and only the final
+  // piece keeps the last flag.
+  function automatic void push_pieces(descriptor_t d, ref descriptor_t descs[$]);
+    descriptor_t piece = d;
+    longint unsigned address = d.ref_address;
+    longint unsigned left = d.ref_bytes;
+    if (!PAGE_SPLIT || d.ref_bytes == 0) begin
+      descs.push_back(d);
+      return;
+    end
+    while (left != 0) begin
+      longint unsigned room = PAGE_BYTES - address % PAGE_BYTES;
+      piece.ref_address = address;
+      piece.ref_bytes = left < room ? left : room;
+      left -= piece.ref_bytes;
+      address += piece.ref_bytes;
+      piece.last = d.last && left == 0;
+      descs.push_back(piece);
+      piece.span_beat = 0;
+      piece.span_bytes = 0;
+    end
+  endfunction
+
   function automatic bit [127:0] request_word(request_t request, bit [52:0] filler);
     return {filler, request.queue[2:0], request.row[7:0], request.root};
   endfunction
@@ -533,8 +580,9 @@
     endfunction
   endclass
 
-  // Cut the inline bytes into spans. Span i is placed at span_beats[i], the
-  // beat that the design chose, which decides where beat 127 closes it.
+  // Cut the inline bytes into spans. The span of descriptor i is placed at
+  // span_beats[i], the beat that the design chose, which decides where beat
+  // 127 closes it.
   function automatic void cut_spans(wire_object object, int unsigned queue, int unsigned span_beats[$],
                                     ref descriptor_t descs[$]);
     int unsigned total = object.inline_limit();
@@ -545,7 +593,7 @@
     descs.delete();
     forever begin
       descriptor_t d;
-      int unsigned beat = index < span_beats.size() ? span_beats[index] % STAGING_BEATS : 0;
+      int unsigned beat = descs.size() < span_beats.size() ? span_beats[descs.size()] % STAGING_BEATS : 0;
       int unsigned stop = total;
       bit closing = 0;
       int unsigned marks[$];
@@ -594,10 +642,10 @@
           d.ref_address = 0;
           d.ref_bytes = 0;
         end
-        descs.push_back(d);
+        push_pieces(d, descs);
         break;
       end
-      descs.push_back(d);
+      push_pieces(d, descs);
       if (stop == total) begin
         d.span_beat = 0;
         d.span_bytes = 0;
