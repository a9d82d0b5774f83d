// Walker sizing unit
module cowes_sizer #(
  parameter int NUM_LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    row_valid,
  output logic                    row_ready,
  input  logic [1:0]              row_synthetic,
  input  logic [1:0]              row_status,
  input  logic [4:0]              row_index,
  input  logic [4:0]              row_depth,
  input  logic                    row_size_mode,
  input  logic [3:0]              row_seq,
  input  logic [2:0]              row_queue,
  input  logic                    row_last,
  input  logic                    row_object_first,
  input  logic [7:0]              row_last_bits,
  input  logic [23:0]             row_kind,
  input  logic [511:0]            row_value,
  input  logic [255:0]            row_aux,
  input  logic [7:0]              row_ref,

  output logic                    event_valid,
  output logic                    event_descend,
  output logic [63:6]             event_address,
  output logic [7:0]              event_row,
  output logic [4:0]              event_row_index,
  output logic [2:0]              event_entry,
  output logic                    event_entry_last,
  output logic [15:0]             dead,
  input  logic                    object_accept,
  input  logic [3:0]              object_accept_seq,

  output logic                    sum_valid,
  output logic [6:0]              sum_small,
  output logic [255:0]            sum_lengths,

  output logic                    field_start,
  output logic [63:0]             field_addr,
  output logic [31:0]             field_bytes,
  output logic [3:0]              field_seq,
  input  logic                    field_busy,
  input  logic                    field_fail,
  input  logic [3:0]              field_fail_seq,

  output logic                    grp_valid,
  input  logic                    grp_ready,
  output logic [NUM_LANES-1:0]    grp_slot_valid,
  output logic [NUM_LANES*2-1:0]  grp_slot_kind,
  output logic [NUM_LANES*8-1:0]  grp_slot_field,
  output logic [NUM_LANES*64-1:0] grp_slot_value,
  output logic [2:0]              grp_queue,
  output logic                    grp_close,
  output logic                    grp_ref,
  output logic [63:0]             grp_ref_addr,
  output logic [31:0]             grp_ref_bytes,
  output logic [31:0]             grp_data_bytes,
  output logic                    grp_last,
  output logic [1:0]              grp_status
);

  localparam logic [2:0] KIND_VARINT = 3'd1;
  localparam logic [2:0] KIND_FIXED64 = 3'd2;
  localparam logic [2:0] KIND_FIXED32 = 3'd3;
  localparam logic [2:0] KIND_BYTES = 3'd4;
  localparam logic [2:0] KIND_MESSAGE = 3'd5;

  localparam logic [1:0] GROUP_PREFIX = 2'd1;
  localparam logic [1:0] GROUP_END = 2'd2;
  localparam logic [1:0] GROUP_ERROR = 2'd3;

  // Input row register
  logic         in_valid_q;
  logic [1:0]   in_synthetic_q;
  logic [1:0]   in_status_q;
  logic [4:0]   in_index_q;
  logic [4:0]   in_depth_q;
  logic         in_size_q;
  logic [3:0]   in_seq_q;
  logic [2:0]   in_queue_q;
  logic         in_last_q;
  logic [7:0]   in_last_bits_q;
  logic [23:0]  in_kind_q;
  logic [511:0] in_value_q;
  logic [255:0] in_aux_q;
  logic [7:0]   in_ref_q;
  logic [7:0]   in_producing_q;
  logic [7:0]   in_descent_q;
  logic [7:0]   in_bytes_q;
  logic [7:0]   in_aux_set_q;
  logic [7:0]   remaining_q;
  logic         in_load;
  logic         in_clk;

  assign in_load = row_valid & row_ready;

  cowes_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (in_load),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  // Entry classes, decoded on the way in because the group logic starts from them
  logic [7:0] row_producing;
  logic [7:0] row_descent;
  logic [7:0] row_bytes;
  logic [7:0] row_aux_set;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [2:0] kind;
      kind = row_kind[3*j +: 3];
      row_producing[j] = (kind == KIND_VARINT) | (kind == KIND_FIXED64) | (kind == KIND_FIXED32) | (kind == KIND_BYTES);
      row_descent[j] = kind == KIND_MESSAGE;
      row_bytes[j] = kind == KIND_BYTES;
      row_aux_set[j] = row_aux[32*j +: 32] != '0;
    end
  end

  always_ff @(posedge in_clk) begin
    in_producing_q <= row_producing;
    in_descent_q <= row_descent;
    in_bytes_q <= row_bytes;
    in_aux_set_q <= row_aux_set;
    in_synthetic_q <= row_synthetic;
    in_status_q <= row_status;
    in_index_q <= row_index;
    in_depth_q <= row_depth;
    in_size_q <= row_size_mode;
    in_seq_q <= row_seq;
    in_queue_q <= row_queue;
    in_last_q <= row_last;
    in_last_bits_q <= row_last_bits;
    in_kind_q <= row_kind;
    in_value_q <= row_value;
    in_aux_q <= row_aux;
    in_ref_q <= row_ref;
  end

  // Dead objects: their remaining rows pass without output
  logic [15:0] dead_q;
  logic        live;

  assign live = ~dead_q[in_seq_q];
  assign dead = dead_q;

  // Entry classes
  logic [7:0] producing;
  logic [7:0] descent;
  logic [7:0] breaker;
  logic [7:0] act;
  logic       first_span_q;

  assign producing = in_producing_q;
  assign descent = in_descent_q;
  assign breaker = in_bytes_q & (in_ref_q | in_aux_set_q | {8{first_span_q}});

  assign act = remaining_q & (producing | descent);

  // Entries of this group: up to the first breaker, before the first descent
  logic [7:0] descents;
  logic [7:0] first_descent;
  logic [7:0] before_descent;
  logic [7:0] candidates;
  logic [7:0] breakers;
  logic [7:0] first_breaker;
  logic [7:0] up_to_breaker;
  logic [7:0] picked;
  logic [7:0] take;
  logic [7:0] act_after;
  logic       has_breaker;
  logic       descend_now;

  assign descents = act & descent;
  assign first_descent = descents & (~descents + 8'd1);
  assign before_descent = (descents != '0) ? first_descent - 8'd1 : 8'hff;
  assign candidates = act & producing & before_descent;
  assign breakers = candidates & breaker;
  assign first_breaker = breakers & (~breakers + 8'd1);
  assign up_to_breaker = (breakers != '0) ? (first_breaker | (first_breaker - 8'd1)) : 8'hff;
  assign picked = candidates & up_to_breaker;

  always_comb begin
    logic [3:0] count;
    count = '0;
    for (int j = 0; j < 8; j++) begin
      take[j] = picked[j] & (count < 4'(NUM_LANES));
      count = count + 4'(picked[j]);
    end
  end

  assign act_after = act & ~take;
  assign has_breaker = (take & first_breaker) != '0;
  assign descend_now = ((act_after & producing & before_descent) == '0) & (descents != '0);

  // Breaker and descent entries
  logic [2:0]  breaker_index;
  logic [2:0]  descent_index;

  always_comb begin
    breaker_index = '0;
    descent_index = '0;
    for (int j = 7; j >= 0; j--) begin
      if (first_breaker[j]) begin
        breaker_index = 3'(j);
      end
      if (first_descent[j]) begin
        descent_index = 3'(j);
      end
    end
  end

  logic        breaker_ref;
  logic [63:0] breaker_addr;
  logic [31:0] breaker_bytes;

  assign breaker_ref = in_ref_q[breaker_index];
  assign breaker_addr = in_value_q[64*breaker_index +: 64];
  assign breaker_bytes = in_aux_q[32*breaker_index +: 32];

  // Slots, packed from the taken entries in order
  logic [NUM_LANES-1:0]    pack_valid;
  logic [NUM_LANES*2-1:0]  pack_kind;
  logic [NUM_LANES*8-1:0]  pack_field;
  logic [NUM_LANES*64-1:0] pack_value;

  always_comb begin
    logic [3:0] position;
    pack_valid = '0;
    pack_kind = '0;
    pack_field = '0;
    pack_value = '0;
    position = '0;
    for (int j = 0; j < 8; j++) begin
      logic [2:0]  kind;
      logic [1:0]  slot_kind;
      logic [63:0] slot_value;
      kind = in_kind_q[3*j +: 3];
      slot_kind = 2'd0;
      slot_value = in_value_q[64*j +: 64];
      if (kind == KIND_FIXED64) begin
        slot_kind = 2'd1;
      end
      if (kind == KIND_FIXED32) begin
        slot_kind = 2'd2;
      end
      if (kind == KIND_BYTES) begin
        slot_kind = 2'd3;
        slot_value = {32'd0, in_aux_q[32*j +: 32]};
      end
      for (int i = 0; i < NUM_LANES; i++) begin
        if (take[j] && position == 4'(i)) begin
          pack_valid[i] = 1'b1;
          pack_kind[2*i +: 2] = slot_kind;
          pack_field[8*i +: 8] = {in_index_q, 3'(j)} + 8'd1;
          pack_value[64*i +: 64] = slot_value;
        end
      end
      position = position + 4'(take[j]);
    end
  end

  // Sizes for a sizing walk
  logic [6:0]   size_small;
  logic [255:0] size_lengths;

  function automatic logic [3:0] varint_bytes(input logic [63:0] value);
    varint_bytes = 4'd1;
    for (int k = 1; k < 10; k++) begin
      if ((value >> (7 * k)) != '0) begin
        varint_bytes = 4'(k + 1);
      end
    end
  endfunction

  // Each entry's size is masked before one sum over all eight, which keeps
  // the adder a single tree rather than a chain of conditional adds.
  logic [6:0] entry_small [8];

  always_comb begin
    size_lengths = '0;
    for (int j = 0; j < 8; j++) begin
      logic [2:0] kind;
      logic [3:0] payload;
      logic       short_tag;
      kind = in_kind_q[3*j +: 3];
      short_tag = (in_index_q == '0) | ((in_index_q == 5'd1) & (j != 7));
      payload = varint_bytes(in_value_q[64*j +: 64]);
      if (kind == KIND_FIXED64) begin
        payload = 4'd8;
      end
      if (kind == KIND_FIXED32) begin
        payload = 4'd4;
      end
      if (kind == KIND_BYTES) begin
        payload = varint_bytes({32'd0, in_aux_q[32*j +: 32]});
        size_lengths[32*j +: 32] = candidates[j] ? in_aux_q[32*j +: 32] : 32'd0;
      end
      entry_small[j] = candidates[j] ? {3'd0, payload} + (short_tag ? 7'd1 : 7'd2) : 7'd0;
    end
    size_small = '0;
    for (int j = 0; j < 8; j++) begin
      size_small = size_small + entry_small[j];
    end
  end

  // Group output register state
  logic                    grp_valid_q;
  logic                    out_taken;
  logic                    out_discard;
  logic                    out_free;
  logic                    error_insert_q;
  logic [2:0]              error_queue_q;
  logic [2:0]              field_queue_q;
  logic [3:0]              grp_seq_q;
  logic [1:0]              grp_status_q;
  logic [31:0]             grp_data_bytes_q;
  logic [63:0]             grp_ref_addr_q;

  // A failed inline read replaces any group of its object still held here
  logic       fail_recent_q;
  logic [3:0] fail_seq_q;

  assign out_discard = grp_valid_q & ((dead_q[grp_seq_q] & (grp_status_q == '0)) | (fail_recent_q & (grp_seq_q == fail_seq_q)));
  // Hold every group while an inline field is in flight: a failed read must be
  // followed by its object's error group and nothing else.
  assign grp_valid = error_insert_q | (grp_valid_q & ~field_busy & ~out_discard);
  assign out_taken = grp_valid & grp_ready & ~error_insert_q;
  assign out_free = ~grp_valid_q | out_taken | out_discard;

  // What this cycle does with the row
  logic        root_row;
  logic        encode;
  logic        emit;
  logic        advance;
  logic        row_done;
  logic        group_close;
  logic        group_ref;
  logic        group_last;
  logic [1:0]  group_status;
  logic [31:0] group_data;
  logic        group_slots;
  logic        error_group;

  assign root_row = in_depth_q == '0;
  assign encode = in_valid_q & live & (in_synthetic_q == '0) & (in_status_q == '0) & ~in_size_q;
  assign error_group = in_valid_q & live & (((in_synthetic_q == '0) & (in_status_q != '0)) | (in_synthetic_q == GROUP_ERROR));

  always_comb begin
    emit = 1'b0;
    group_slots = 1'b0;
    group_close = 1'b0;
    group_ref = 1'b0;
    group_last = 1'b0;
    group_status = '0;
    group_data = '0;
    if (encode) begin
      emit = (take != '0) | (root_row & in_last_q & (act == '0));
      group_slots = 1'b1;
      group_ref = has_breaker & breaker_ref;
      group_data = (has_breaker & ~breaker_ref) ? breaker_bytes : 32'd0;
      group_close = first_span_q & (take != '0) & ~group_ref & (has_breaker | (root_row & (in_index_q == '0) & (act_after == '0)));
      group_last = root_row & in_last_q & (act_after == '0);
    end else if (error_group) begin
      emit = 1'b1;
      group_last = 1'b1;
      group_status = in_status_q;
    end else if (in_valid_q && live && in_synthetic_q == GROUP_PREFIX) begin
      emit = 1'b1;
      group_close = first_span_q;
    end else if (in_valid_q && live && in_synthetic_q == GROUP_END) begin
      emit = 1'b1;
      group_last = 1'b1;
    end
  end

  assign advance = ~emit | out_free;

  always_comb begin
    row_done = 1'b0;
    if (in_valid_q && advance) begin
      row_done = 1'b1;
      if (encode && act_after != '0 && !descend_now) begin
        row_done = 1'b0;
      end
    end
  end

  // Events for the walk control
  logic descend_event;

  assign descend_event = in_valid_q & live & (in_synthetic_q == '0) & (in_status_q == '0) & (descents != '0) &
                         (in_size_q | descend_now);
  assign event_valid = row_done & (in_synthetic_q == '0) & (descend_event | in_last_q);
  assign event_descend = descend_event;
  assign event_address = in_value_q[64*descent_index+6 +: 58];
  assign event_row = in_aux_q[32*descent_index +: 8];
  assign event_row_index = in_index_q;
  assign event_entry = descent_index;
  assign event_entry_last = in_last_bits_q[descent_index];

  assign row_ready = ~in_valid_q | (row_done & ~(event_valid & event_descend));

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else if (row_ready) begin
      in_valid_q <= row_valid;
    end else if (row_done) begin
      in_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_load) begin
      remaining_q <= 8'hff;
    end else if (in_valid_q && advance && encode) begin
      remaining_q <= remaining_q & ~take;
    end
  end

  // First span of the object still open. An open span ends with a group that
  // has a breaker, with the group that ends the root's first row, or with a
  // prefix. This matches group_close or group_ref while the span is open,
  // without waiting for the late reference lookup.
  logic span_end;

  assign span_end = out_free & ((encode & (has_breaker | ((take != '0) & root_row & (in_index_q == '0) & (act_after == '0)))) |
                                (in_valid_q & live & (in_synthetic_q == GROUP_PREFIX)));

  always_ff @(posedge clk) begin
    if (rst) begin
      first_span_q <= 1'b0;
    end else if (in_load && row_object_first) begin
      first_span_q <= 1'b1;
    end else if (span_end) begin
      first_span_q <= 1'b0;
    end
  end

  // Dead marks, cleared when the sequence number is reused
  always_ff @(posedge clk) begin
    if (rst) begin
      dead_q <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (object_accept && object_accept_seq == 4'(s)) begin
          dead_q[s] <= 1'b0;
        end else if ((error_group && advance && in_seq_q == 4'(s)) || (field_fail && field_fail_seq == 4'(s))) begin
          dead_q[s] <= 1'b1;
        end
      end
    end
  end

  // Size sums, added to the length stack in the next cycle
  logic sum_valid_q;
  logic sum_load;
  logic sum_clk;
  logic [6:0]   sum_small_q;
  logic [255:0] sum_lengths_q;

  assign sum_load = row_done & in_valid_q & live & (in_synthetic_q == '0) & (in_status_q == '0) & in_size_q;

  cowes_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_small_q <= size_small;
    sum_lengths_q <= size_lengths;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= sum_load;
    end
  end

  assign sum_valid = sum_valid_q;
  assign sum_small = sum_small_q;
  assign sum_lengths = sum_lengths_q;

  // Group register
  logic                    out_load;
  logic                    out_clk;
  logic [NUM_LANES-1:0]    grp_slot_valid_q;
  logic [NUM_LANES*2-1:0]  grp_slot_kind_q;
  logic [NUM_LANES*8-1:0]  grp_slot_field_q;
  logic [NUM_LANES*64-1:0] grp_slot_value_q;
  logic [2:0]              grp_queue_q;
  logic                    grp_close_q;
  logic                    grp_ref_q;
  logic [31:0]             grp_ref_bytes_q;
  logic                    grp_last_q;

  assign out_load = emit & advance;

  cowes_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    grp_slot_valid_q <= group_slots ? pack_valid : '0;
    grp_slot_kind_q <= pack_kind;
    grp_slot_field_q <= pack_field;
    grp_slot_value_q <= pack_value;
    grp_queue_q <= in_queue_q;
    grp_close_q <= group_close;
    grp_ref_q <= group_ref;
    grp_ref_addr_q <= breaker_addr;
    grp_ref_bytes_q <= breaker_bytes;
    grp_data_bytes_q <= group_data;
    grp_last_q <= group_last;
    grp_status_q <= group_status;
    grp_seq_q <= in_seq_q;
    if (in_synthetic_q == GROUP_PREFIX) begin
      grp_slot_valid_q <= {{(NUM_LANES-1){1'b0}}, 1'b1};
      grp_slot_kind_q[1:0] <= 2'd3;
      grp_slot_field_q[7:0] <= in_aux_q[7:0];
      grp_slot_value_q[63:0] <= {32'd0, in_value_q[31:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grp_valid_q <= 1'b0;
    end else if (out_load) begin
      grp_valid_q <= 1'b1;
    end else if (out_taken | out_discard) begin
      grp_valid_q <= 1'b0;
    end
  end

  // Error group after a failed inline read
  always_ff @(posedge clk) begin
    if (rst) begin
      error_insert_q <= 1'b0;
    end else if (field_fail) begin
      error_insert_q <= 1'b1;
    end else if (grp_valid & grp_ready) begin
      error_insert_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fail_recent_q <= 1'b0;
    end else begin
      fail_recent_q <= field_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (field_fail) begin
      error_queue_q <= field_queue_q;
      fail_seq_q <= field_fail_seq;
    end
    if (field_start) begin
      field_queue_q <= grp_queue_q;
    end
  end

  // Read an inline field only once its group has gone, so the emitter can always take its beats
  assign field_start = out_taken & (grp_data_bytes_q != '0);
  assign field_addr = grp_ref_addr_q;
  assign field_bytes = grp_data_bytes_q;
  assign field_seq = grp_seq_q;

  assign grp_slot_valid = error_insert_q ? '0 : grp_slot_valid_q;
  assign grp_slot_kind = grp_slot_kind_q;
  assign grp_slot_field = grp_slot_field_q;
  assign grp_slot_value = grp_slot_value_q;
  assign grp_queue = error_insert_q ? error_queue_q : grp_queue_q;
  assign grp_close = ~error_insert_q & grp_close_q;
  assign grp_ref = ~error_insert_q & grp_ref_q;
  assign grp_ref_addr = grp_ref_addr_q;
  assign grp_ref_bytes = grp_ref_bytes_q;
  assign grp_data_bytes = error_insert_q ? 32'd0 : grp_data_bytes_q;
  assign grp_last = error_insert_q | grp_last_q;
  assign grp_status = error_insert_q ? 2'd1 : grp_status_q;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(field_fail && error_insert_q));
      if (grp_valid && !error_insert_q) begin
        assert (!(grp_ref && grp_data_bytes != '0));
        assert (!(grp_ref && grp_close));
        assert (grp_status == '0 || (grp_last && grp_slot_valid == '0));
      end
    end
  end

endmodule
