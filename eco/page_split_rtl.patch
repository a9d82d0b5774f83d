diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -13,6 +13,7 @@
   "rtl/cowes_fetch_rows.sv",
   "rtl/cowes_lane.sv",
   "rtl/cowes_length_stack.sv",
+  "rtl/cowes_page_split.sv",
   "rtl/cowes_request.sv",
   "rtl/cowes_reset_ctrl.sv",
   "rtl/cowes_ring.sv",
diff -ruN a/rtl/cowes_builder.sv b/rtl/cowes_builder.sv
--- a/rtl/cowes_builder.sv
+++ b/rtl/cowes_builder.sv
@@ -23,7 +23,9 @@
   // Bank write
   input  logic [7:0]   bank_room,
   output logic [7:0]   bank_push,
-  output logic [127:0] bank_data
+  output logic [127:0] bank_data,
+  input  logic         group_splits,
+  output logic         split_owed
 );
 
   logic [2:0]  entry_valid_q;
@@ -39,6 +41,11 @@
   logic [2:0]  write_ptr_q;
   logic [2:0]  read_ptr_q;
   logic        release_head;
+  logic        more_pieces;
+  logic        split_end;
+  logic        pop_head;
+  logic [119:0] head_data;
+  logic [119:0] piece_data;
 
   assign queue_free = !(&entry_valid_q);
 
@@ -122,13 +129,12 @@
     end
   end
 
-  // Release the head when its bank has room. Its beats are already in the
-  // staging buffer, in a write slot or in the macros.
+  // Release the head once per piece, each time its bank has room. Its beats
+  // are already in the staging buffer, in a write slot or in the macros.
   assign release_head = head_valid && bank_room[head_queue];
+  assign pop_head     = release_head && !more_pieces;
 
-  assign bank_push = release_head ? (8'd1 << head_queue) : 8'd0;
-  assign bank_data = {8'd0,
-                      head_status,
+  assign head_data = {head_status,
                       head_last,
                       head_queue,
                       head_ref ? head_ref_bytes : 32'd0,
@@ -136,12 +142,30 @@
                       head_bytes,
                       head_beat};
 
+  cowes_page_split u_page_split (
+    .clk             (clk),
+    .rst             (rst),
+    .release_head    (release_head),
+    .read_ptr        (read_ptr_q),
+    .entry_event     ({entry_event_q[2], entry_event_q[1], entry_event_q[0]}),
+    .entry_reference ({entry_ref_q[2], entry_ref_q[1], entry_ref_q[0]}),
+    .entry_offset    ({entry_ref_addr_q[2][11:0], entry_ref_addr_q[1][11:0], entry_ref_addr_q[0][11:0]}),
+    .entry_length    ({entry_ref_bytes_q[2], entry_ref_bytes_q[1], entry_ref_bytes_q[0]}),
+    .head_data       (head_data),
+    .more_pieces     (more_pieces),
+    .split_end       (split_end),
+    .piece_data      (piece_data)
+  );
+
+  assign bank_push = release_head ? (8'd1 << head_queue) : 8'd0;
+  assign bank_data = {8'd0, piece_data};
+
   always_comb begin
     queue_after = 2'd0;
     for (int e = 0; e < 3; e++) begin
       queue_after = queue_after + {1'b0, entry_valid_q[e]};
     end
-    queue_after = queue_after - {1'b0, release_head};
+    queue_after = queue_after - {1'b0, pop_head};
   end
 
   always_ff @(posedge clk) begin
@@ -153,7 +177,7 @@
       logic [2:0] valid_next;
 
       valid_next = entry_valid_q;
-      if (release_head) begin
+      if (pop_head) begin
         valid_next = valid_next & ~read_ptr_q;
         read_ptr_q <= {read_ptr_q[1:0], read_ptr_q[2]};
       end
@@ -165,8 +189,26 @@
     end
   end
 
+  // Count the references that cross a page, from the aligner's intake to
+  // their last piece. A split holds the builder for a cycle a piece, so an
+  // inline data read waits until none is owed.
+  logic [2:0] splits_owed_q;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      splits_owed_q <= 3'd0;
+    end else begin
+      splits_owed_q <= splits_owed_q + {2'd0, group_splits} - {2'd0, split_end};
+    end
+  end
+
+  assign split_owed = splits_owed_q != 3'd0;
+
   // Checks
   always_ff @(posedge clk) begin
+    if (!rst && split_end) begin
+      split_was_owed: assert (splits_owed_q != 3'd0);
+    end
     if (!rst && span_valid) begin
       span_has_entry: assert ((entry_valid_q & write_ptr_q) == 3'd0);
     end
diff -ruN a/rtl/cowes_emitter.sv b/rtl/cowes_emitter.sv
--- a/rtl/cowes_emitter.sv
+++ b/rtl/cowes_emitter.sv
@@ -169,6 +169,7 @@
   logic [7:0]   bank_room;
   logic [7:0]   bank_push;
   logic [127:0] bank_data;
+  logic         split_owed;
 
   cowes_builder u_builder (
     .clk             (clk),
@@ -188,7 +189,9 @@
     .queue_after     (queue_after),
     .bank_room       (bank_room),
     .bank_push       (bank_push),
-    .bank_data       (bank_data)
+    .bank_data       (bank_data),
+    .group_splits    (group_splits),
+    .split_owed      (split_owed)
   );
 
   // Descriptor banks, one per queue
@@ -217,6 +220,12 @@
     );
   end
 
+  // A reference that crosses a page enters the aligner
+  logic group_splits;
+
+  assign group_splits = grp_valid && grp_ready && grp_ref &&
+                        ({21'd0, grp_ref_addr[11:0]} + {1'b0, grp_ref_bytes} > 33'd4096);
+
   // Every bank keeps room for the descriptors of the inline data in flight
   logic desc_spare_q;
 
@@ -224,7 +233,7 @@
     if (rst) begin
       desc_spare_q <= 1'b0;
     end else begin
-      desc_spare_q <= &bank_spare;
+      desc_spare_q <= &bank_spare && !split_owed && !group_splits;
     end
   end
 
diff -ruN a/rtl/cowes_page_split.sv b/rtl/cowes_page_split.sv
--- a/rtl/cowes_page_split.sv
+++ b/rtl/cowes_page_split.sv
@@ -0,0 +1,115 @@
+// Page split of the head reference
+module cowes_page_split (
+  input  logic         clk,
+  input  logic         rst,
+  input  logic         release_head,
+  input  logic [2:0]   read_ptr,
+  input  logic [2:0]   entry_event,
+  input  logic [2:0]   entry_reference,
+  input  logic [35:0]  entry_offset,
+  input  logic [95:0]  entry_length,
+  input  logic [119:0] head_data,
+  output logic         more_pieces,
+  output logic         split_end,
+  output logic [119:0] piece_data
+);
+
+  // Read the head's offset and length straight from the entries. The head
+  // select's wide buffer tree leaves the bank write too little time for the
+  // boundary test behind it.
+  logic        early_reference;
+  logic [11:0] early_offset;
+  logic [12:0] early_length;
+  logic        early_long;
+
+  always_comb begin
+    early_reference = 1'b0;
+    early_offset    = 12'd0;
+    early_length    = 13'd0;
+    early_long      = 1'b0;
+    for (int e = 0; e < 3; e++) begin
+      if (read_ptr[e]) begin
+        early_reference = entry_event[e] && entry_reference[e];
+        early_offset    = entry_offset[12*e +: 12];
+        early_length    = entry_length[32*e +: 13];
+        early_long      = entry_length[32*e + 13 +: 19] != 19'd0;
+      end
+    end
+  end
+
+  // End of the reference in its first page
+  logic [11:0] end_offset;
+  logic        end_carry;
+  logic        end_inside;
+  logic        crosses;
+  logic [12:0] first_length;
+
+  assign {end_carry, end_offset} = {1'b0, early_offset} + {1'b0, early_length[11:0]};
+  assign end_inside   = end_offset != 12'd0;
+  assign crosses      = early_reference &&
+                        (early_long || (early_length[12] ? end_carry || end_inside : end_carry && end_inside));
+  assign first_length = 13'd4096 - {1'b0, early_offset};
+
+  // Pieces after the first
+  logic        split_q;
+  logic [20:0] page_q;
+  logic        page_carry_q;
+  logic [4:0]  page_ones_q;
+  logic [19:0] count_q;
+  logic [1:0]  last_target;
+  logic        split_last;
+  logic [20:0] piece_page;
+  logic [4:0]  head_page_ones;
+  logic [30:0] page_flip;
+
+  // The count is loaded with L[31:12] and stops at 0, 1 or 2, for the
+  // carry into bit 12 and an end on a boundary.
+  assign last_target = {!end_carry && !end_inside, end_carry ^ end_inside};
+  assign split_last  = count_q == {18'd0, last_target};
+  assign more_pieces = split_q ? !split_last : crosses;
+  assign split_end   = release_head && split_q && split_last;
+  assign piece_page  = split_q ? page_q : head_data[50:30];
+
+  // Count the trailing ones of page bits 51:21
+  always_comb begin
+    head_page_ones = 5'd31;
+    for (int b = 30; b >= 0; b--) begin
+      if (!head_data[51 + b]) head_page_ones = 5'(b);
+    end
+  end
+
+  // Flip the bits that the carry reaches once page bits 20:0 have wrapped
+  always_comb begin
+    for (int b = 0; b < 31; b++) begin
+      page_flip[b] = split_q && page_carry_q && page_ones_q >= 5'(b);
+    end
+  end
+
+  // Fields of the piece
+  assign piece_data[29:0]    = split_q ? 30'd0 : head_data[29:0];
+  assign piece_data[50:30]   = piece_page;
+  assign piece_data[81:51]   = head_data[81:51] ^ page_flip;
+  assign piece_data[94:82]   = split_q ? (split_last ? {!end_inside, end_offset} : 13'd4096) :
+                               crosses ? first_length : head_data[94:82];
+  assign piece_data[113:95]  = split_q || crosses ? 19'd0 : head_data[113:95];
+  assign piece_data[116:114] = head_data[116:114];
+  assign piece_data[117]     = head_data[117] && !more_pieces;
+  assign piece_data[119:118] = head_data[119:118];
+
+  // Step the split with each piece
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      split_q <= 1'b0;
+    end else if (release_head) begin
+      split_q <= more_pieces;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    page_q       <= piece_page + {20'd0, release_head};
+    page_carry_q <= (split_q && page_carry_q) || (release_head && &piece_page);
+    page_ones_q  <= head_page_ones;
+    count_q      <= split_q ? count_q - {19'd0, release_head} : head_data[113:94];
+  end
+
+endmodule
