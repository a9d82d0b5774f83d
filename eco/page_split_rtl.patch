--- a/rtl/cowes_builder.sv
+++ b/rtl/cowes_builder.sv
@@ -38,7 +38,11 @@
   logic [2:0]  entry_queue_q [3];
   logic [2:0]  write_ptr_q;
   logic [2:0]  read_ptr_q;
+  logic [20:0] piece_q;
+  logic        split_q;
+  logic        split_last_q;
   logic        release_head;
+  logic        pop_head;
 
   assign queue_free = !(&entry_valid_q);
 
@@ -122,26 +126,74 @@
     end
   end
 
-  // Release the head when its bank has room. Its beats are already in the
-  // staging buffer, in a write slot or in the macros.
+  // Split the reference at 4 KB pages. Piece k starts on page A[63:12] + k.
+  // Piece 0 is the last unless the reference crosses a boundary, and a later
+  // piece is the last when split_last_q is set. The release of each piece
+  // sets that flag for the next one from the held head entry, so the pop of
+  // a later piece waits on no add.
+  logic [12:0] first_bytes;
+  logic        ref_crosses;
+  logic [12:0] end_offset;
+  logic        end_on_page;
+  logic [20:0] pages_left;
+  logic        next_last;
+  logic [20:0] piece_next;
+  logic        ref_more;
+  logic [51:0] piece_page;
+  logic [12:0] piece_bytes;
+
+  assign first_bytes = 13'd4096 - {1'b0, head_ref_addr[11:0]};
+  assign ref_crosses = head_ref && (head_ref_bytes[31:13] != 19'd0 ||
+                                    head_ref_bytes[12:0] > first_bytes);
+  assign ref_more    = split_q ? !split_last_q : ref_crosses;
+  assign piece_next  = piece_q + 21'd1;
+  assign piece_page  = head_ref_addr[63:12] + {31'd0, piece_q};
+
+  // Find whether piece k + 1 is the last, that is whether at most 4096 bytes
+  // are left past its page start, (L[31:12] - k - 1) * 4096 + A[11:0] + L[11:0]
+  assign end_offset  = {1'b0, head_ref_addr[11:0]} + {1'b0, head_ref_bytes[11:0]};
+  assign end_on_page = end_offset[11:0] == 12'd0;
+  assign pages_left  = {1'b0, head_ref_bytes[31:12]} - piece_q;
+  assign next_last   = pages_left == 21'd0 ||
+                       (pages_left == 21'd1 && !(end_offset[12] && !end_on_page)) ||
+                       (pages_left == 21'd2 && end_offset == 13'd0);
+
+  // Select the piece length. No piece is longer than a page.
+  always_comb begin
+    if (!split_q && !ref_more) begin
+      piece_bytes = head_ref_bytes[12:0];
+    end else if (!split_q) begin
+      piece_bytes = first_bytes;
+    end else if (ref_more) begin
+      piece_bytes = 13'd4096;
+    end else begin
+      piece_bytes = {end_on_page, end_offset[11:0]};
+    end
+  end
+
+  // Release the head, a piece at a time, when its bank has room. Its beats
+  // are already in the staging buffer, in a write slot or in the macros.
   assign release_head = head_valid && bank_room[head_queue];
+  assign pop_head     = release_head && !ref_more;
 
   assign bank_push = release_head ? (8'd1 << head_queue) : 8'd0;
   assign bank_data = {8'd0,
                       head_status,
-                      head_last,
+                      head_last && !ref_more,
                       head_queue,
-                      head_ref ? head_ref_bytes : 32'd0,
-                      head_ref ? head_ref_addr : 64'd0,
-                      head_bytes,
-                      head_beat};
+                      19'd0,
+                      head_ref ? piece_bytes : 13'd0,
+                      head_ref ? piece_page : 52'd0,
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
   end
 
   always_ff @(posedge clk) begin
@@ -149,11 +201,19 @@
       entry_valid_q <= 3'b000;
       write_ptr_q   <= 3'b001;
       read_ptr_q    <= 3'b001;
+      piece_q       <= 21'd0;
+      split_q       <= 1'b0;
+      split_last_q  <= 1'b0;
     end else begin
       logic [2:0] valid_next;
 
       valid_next = entry_valid_q;
       if (release_head) begin
+        piece_q      <= ref_more ? piece_next : 21'd0;
+        split_q      <= ref_more;
+        split_last_q <= ref_more && next_last;
+      end
+      if (pop_head) begin
         valid_next = valid_next & ~read_ptr_q;
         read_ptr_q <= {read_ptr_q[1:0], read_ptr_q[2]};
       end
@@ -170,6 +230,9 @@
     if (!rst && span_valid) begin
       span_has_entry: assert ((entry_valid_q & write_ptr_q) == 3'd0);
     end
+    if (!rst && split_q) begin
+      split_holds_head: assert (head_valid && head_ref);
+    end
   end
 
 endmodule
