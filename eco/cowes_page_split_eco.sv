// Page split on the base builder
module cowes_page_split_eco (
  input  logic         clk,
  input  logic         rst,
  input  logic         release_head,
  input  logic [119:0] bank_data_base,
  output logic [119:0] bank_data,
  input  logic [2:0]   read_ptr_q,
  input  logic [2:0]   entry_valid_q,
  input  logic [2:0]   entry_event,
  input  logic [2:0]   entry_reference,
  input  logic [35:0]  entry_offset,
  input  logic [95:0]  entry_length,
  input  logic [2:0]   read_ptr_d_base,
  input  logic [2:0]   entry_valid_d_base,
  output logic [2:0]   read_ptr_d,
  output logic [2:0]   entry_valid_d,
  input  logic         span_valid,
  input  logic         queue_ok_base,
  output logic         queue_ok,
  input  logic         group_reference,
  input  logic [11:0]  group_offset,
  input  logic [31:0]  group_length,
  input  logic         spare_d_base,
  output logic         spare_d
);

  logic more_pieces;
  logic split_end;
  logic hold_head;
  logic hold_state;

  cowes_page_split u_page_split (
    .clk             (clk),
    .rst             (rst),
    .release_head    (release_head),
    .read_ptr        (read_ptr_q),
    .entry_event     (entry_event),
    .entry_reference (entry_reference),
    .entry_offset    (entry_offset),
    .entry_length    (entry_length),
    .head_data       (bank_data_base),
    .more_pieces     (more_pieces),
    .split_end       (split_end),
    .piece_data      (bank_data)
  );

  // The base pops the head on every release. Keep it, and its entry, while
  // pieces remain.
  assign hold_head     = release_head && more_pieces;
  assign hold_state    = hold_head && !rst;
  assign read_ptr_d    = hold_state ? read_ptr_q : read_ptr_d_base;
  assign entry_valid_d = entry_valid_d_base | ({3{hold_state}} & entry_valid_q & read_ptr_q);

  // The aligner then sees one entry more in use. A release means at least
  // one valid entry, so the held head only takes away the room that the
  // base counts for two or three valid entries. The base's queue test comes
  // late, so it meets the correction in a single gate.
  logic two_valid;
  logic all_valid;
  logic queue_full;

  assign two_valid  = (entry_valid_q[0] && entry_valid_q[1] && !entry_valid_q[2]) ||
                      (entry_valid_q[0] && !entry_valid_q[1] && entry_valid_q[2]) ||
                      (!entry_valid_q[0] && entry_valid_q[1] && entry_valid_q[2]);
  assign all_valid  = &entry_valid_q;
  assign queue_full = hold_head && (span_valid ? two_valid : all_valid);
  assign queue_ok   = queue_ok_base && !queue_full;

  // Count the references that cross a page, from the aligner's intake to
  // their last piece, and hold inline data reads while one is owed
  logic       group_splits;
  logic [2:0] splits_owed_q;

  assign group_splits = group_reference &&
                        ({21'd0, group_offset} + {1'b0, group_length} > 33'd4096);

  always_ff @(posedge clk) begin
    if (rst) begin
      splits_owed_q <= 3'd0;
    end else begin
      splits_owed_q <= splits_owed_q + {2'd0, group_splits} - {2'd0, split_end};
    end
  end

  assign spare_d = spare_d_base && splits_owed_q == 3'd0 && !group_splits;

endmodule
