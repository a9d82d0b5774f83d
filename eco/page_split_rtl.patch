--- a/rtl/cowes_builder.sv
+++ b/rtl/cowes_builder.sv
@@ -36,12 +36,34 @@
   logic        entry_last_q [3];
   logic [1:0]  entry_status_q [3];
   logic [2:0]  entry_queue_q [3];
+  logic        entry_cross_q [3];
+  logic        entry_bytes_bit_q [3];
+  logic [12:0] entry_end_bytes_q [3];
+  logic [1:0]  entry_target_q [3];
   logic [2:0]  write_ptr_q;
   logic [2:0]  read_ptr_q;
   logic        release_head;
+  logic        pop_head;
 
   assign queue_free = !(&entry_valid_q);
 
+  // Test the incoming reference for a 4 KB boundary. A crossing reference
+  // is stored with the length of its first piece in place of L[12:0], and
+  // with its last piece's length and count target beside it, so that the
+  // head select reads only flops. The aligner's side has the slack for this.
+  logic [13:0] event_end;
+  logic        event_cross;
+  logic [12:0] event_first_bytes;
+  logic        event_end_carry;
+  logic        event_end_on_page;
+
+  assign event_end         = {2'd0, event_ref_addr[11:0]} + {1'b0, event_ref_bytes[12:0]};
+  assign event_cross       = span_event && event_ref &&
+                             (event_ref_bytes[31:13] != 19'd0 || event_end > 14'd4096);
+  assign event_first_bytes = 13'd4096 - {1'b0, event_ref_addr[11:0]};
+  assign event_end_carry   = event_end[12] ^ event_ref_bytes[12];
+  assign event_end_on_page = event_end[11:0] == 12'd0;
+
   // Entry fields load every cycle while the entry is free, so the
   // reference path into them carries no enable from the aligner.
   for (genvar e = 0; e < 3; e++) begin : g_entry
@@ -55,6 +77,10 @@
     logic        last_q;
     logic [1:0]  status_q;
     logic [2:0]  queue_q;
+    logic        cross_q;
+    logic        bytes_bit_q;
+    logic [12:0] end_bytes_q;
+    logic [1:0]  target_q;
 
     cowes_clock_gate u_entry_gate (
       .clk         (clk),
@@ -69,12 +95,19 @@
       event_q     <= span_event;
       ref_q       <= event_ref;
       ref_addr_q  <= event_ref_addr;
-      ref_bytes_q <= event_ref_bytes;
+      ref_bytes_q <= {event_ref_bytes[31:13], event_cross ? event_first_bytes : event_ref_bytes[12:0]};
       last_q      <= event_last;
       status_q    <= event_status;
       queue_q     <= span_queue;
     end
 
+    always_ff @(posedge entry_clk) begin
+      cross_q     <= event_cross;
+      bytes_bit_q <= event_ref_bytes[12];
+      end_bytes_q <= {event_end_on_page, event_end[11:0]};
+      target_q    <= 2'd1 - {1'b0, event_end_carry} + {1'b0, event_end_on_page};
+    end
+
     assign entry_beat_q[e]      = beat_q;
     assign entry_bytes_q[e]     = bytes_q;
     assign entry_event_q[e]     = event_q;
@@ -84,6 +117,10 @@
     assign entry_last_q[e]      = last_q;
     assign entry_status_q[e]    = status_q;
     assign entry_queue_q[e]     = queue_q;
+    assign entry_cross_q[e]     = cross_q;
+    assign entry_bytes_bit_q[e] = bytes_bit_q;
+    assign entry_end_bytes_q[e] = end_bytes_q;
+    assign entry_target_q[e]    = target_q;
   end
 
   // Read the head entry
@@ -96,6 +133,10 @@
   logic        head_last;
   logic [1:0]  head_status;
   logic [2:0]  head_queue;
+  logic        head_cross;
+  logic        head_bytes_bit;
+  logic [12:0] head_end_bytes;
+  logic [1:0]  head_target;
 
   always_comb begin
     head_valid     = 1'b0;
@@ -107,6 +148,10 @@
     head_last      = 1'b0;
     head_status    = 2'd0;
     head_queue     = 3'd0;
+    head_cross     = 1'b0;
+    head_bytes_bit = 1'b0;
+    head_end_bytes = 13'd0;
+    head_target    = 2'd0;
     for (int e = 0; e < 3; e++) begin
       if (read_ptr_q[e]) begin
         head_valid     = entry_valid_q[e];
@@ -118,30 +163,86 @@
         head_last      = entry_event_q[e] && entry_last_q[e];
         head_status    = entry_event_q[e] ? entry_status_q[e] : 2'd0;
         head_queue     = entry_queue_q[e];
+        head_cross     = entry_cross_q[e];
+        head_bytes_bit = entry_bytes_bit_q[e];
+        head_end_bytes = entry_end_bytes_q[e];
+        head_target    = entry_target_q[e];
       end
     end
   end
 
-  // Release the head when its bank has room. Its beats are already in the
-  // staging buffer, in a write slot or in the macros.
+  // Split state. After the first piece of a crossing reference, split_q
+  // holds the head and the later pieces come from flops. Page bits 20:0
+  // count up in page_q. Bits 51:21 are the head's, and once bits 20:0 have
+  // wrapped they are flipped up to their lowest zero, which adds the carry.
+  logic        split_q;
+  logic [20:0] page_q;
+  logic        page_carry_q;
+  logic [4:0]  page_ones_q;
+  logic [19:0] count_q;
+  logic [1:0]  target_q;
+  logic        split_last;
+  logic        more_pieces;
+  logic [20:0] piece_page;
+  logic [30:0] page_flip;
+  logic [4:0]  head_page_ones;
+
+  // Count the trailing ones of page bits 51:21
+  always_comb begin
+    head_page_ones = 5'd31;
+    for (int b = 30; b >= 0; b--) begin
+      if (!head_ref_addr[33 + b]) head_page_ones = 5'(b);
+    end
+  end
+
+  // Flip the bits that the carry reaches
+  always_comb begin
+    for (int b = 0; b < 31; b++) begin
+      page_flip[b] = split_q && page_carry_q && page_ones_q >= 5'(b);
+    end
+  end
+
+  // Piece k > 0 sees count_q = L[31:12] - k + 1, and the last piece is
+  // n = L[31:12] + carry - (end offset == 0), so it stops at the target.
+  assign split_last  = count_q == {18'd0, target_q};
+  assign more_pieces = split_q ? !split_last : head_cross;
+  assign piece_page  = split_q ? page_q : (head_ref ? head_ref_addr[32:12] : 21'd0);
+
+  // Release the head, a piece at a time, when its bank has room. Its beats
+  // are already in the staging buffer, in a write slot or in the macros.
   assign release_head = head_valid && bank_room[head_queue];
+  assign pop_head     = release_head && !more_pieces;
 
   assign bank_push = release_head ? (8'd1 << head_queue) : 8'd0;
   assign bank_data = {8'd0,
                       head_status,
-                      head_last,
+                      head_last && !more_pieces,
                       head_queue,
-                      head_ref ? head_ref_bytes : 32'd0,
-                      head_ref ? head_ref_addr : 64'd0,
-                      head_bytes,
-                      head_beat};
+                      head_ref && !head_cross && !split_q ? head_ref_bytes[31:13] : 19'd0,
+                      split_q ? (split_last ? head_end_bytes : 13'd4096) :
+                                (head_ref ? head_ref_bytes[12:0] : 13'd0),
+                      (head_ref ? head_ref_addr[63:33] : 31'd0) ^ page_flip,
+                      piece_page,
+                      head_ref && !split_q ? head_ref_addr[11:0] : 12'd0,
+                      split_q ? 11'd0 : head_bytes,
+                      split_q ? 7'd0 : head_beat};
 
   always_comb begin
     queue_after = 2'd0;
     for (int e = 0; e < 3; e++) begin
       queue_after = queue_after + {1'b0, entry_valid_q[e]};
     end
-    queue_after = queue_after - {1'b0, release_head};
+    queue_after = queue_after - {1'b0, pop_head};
+  end
+
+  // Step the page and count with each piece. The other split flops follow
+  // the head, which stays the same during a split.
+  always_ff @(posedge clk) begin
+    page_q       <= piece_page + {20'd0, release_head};
+    page_carry_q <= (split_q && page_carry_q) || (release_head && &piece_page);
+    page_ones_q  <= head_page_ones;
+    count_q      <= split_q ? count_q - {19'd0, release_head} : {head_ref_bytes[31:13], head_bytes_bit};
+    target_q     <= head_target;
   end
 
   always_ff @(posedge clk) begin
@@ -149,11 +250,15 @@
       entry_valid_q <= 3'b000;
       write_ptr_q   <= 3'b001;
       read_ptr_q    <= 3'b001;
+      split_q       <= 1'b0;
     end else begin
       logic [2:0] valid_next;
 
       valid_next = entry_valid_q;
       if (release_head) begin
+        split_q <= more_pieces;
+      end
+      if (pop_head) begin
         valid_next = valid_next & ~read_ptr_q;
         read_ptr_q <= {read_ptr_q[1:0], read_ptr_q[2]};
       end
@@ -170,6 +275,9 @@
     if (!rst && span_valid) begin
       span_has_entry: assert ((entry_valid_q & write_ptr_q) == 3'd0);
     end
+    if (!rst && split_q) begin
+      split_holds_head: assert (head_valid && head_ref && head_cross);
+    end
   end
 
 endmodule
