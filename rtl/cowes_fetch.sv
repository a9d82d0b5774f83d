// Walker fetch unit
module cowes_fetch (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_open,
  input  logic         scan_en,

  input  logic         obj_valid,
  output logic         obj_ready,
  input  logic [57:0]  obj_root,
  input  logic [7:0]   obj_row,
  input  logic [2:0]   obj_queue,
  input  logic [31:0]  obj_threshold,
  output logic         walk_idle,

  output logic         sch_rd_en,
  output logic [7:0]   sch_rd_row,
  input  logic [127:0] sch_rd_data,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [63:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [511:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  output logic         dat_valid,
  input  logic         dat_ready,
  output logic [511:0] dat_data,
  output logic [5:0]   dat_offset,
  output logic [6:0]   dat_count,
  output logic         dat_error,
  input  logic [7:0]   stage_free,
  input  logic         desc_spare,
  output logic         field_active,
  input  logic         data_due,

  output logic         row_valid,
  input  logic         row_ready,
  output logic [1:0]   row_synthetic,
  output logic [1:0]   row_status,
  output logic [4:0]   row_index,
  output logic [4:0]   row_depth,
  output logic         row_size_mode,
  output logic [3:0]   row_seq,
  output logic [2:0]   row_queue,
  output logic         row_last,
  output logic         row_object_first,
  output logic [7:0]   row_last_bits,
  output logic [23:0]  row_kind,
  output logic [511:0] row_value,
  output logic [255:0] row_aux,
  output logic [7:0]   row_ref,

  input  logic         event_valid,
  input  logic         event_descend,
  input  logic [63:6]  event_address,
  input  logic [7:0]   event_row,
  input  logic [4:0]   event_row_index,
  input  logic [2:0]   event_entry,
  input  logic         event_entry_last,
  input  logic [15:0]  dead,
  input  logic         sum_pending,
  output logic         object_accept,
  output logic [3:0]   object_accept_seq,

  input  logic         field_start,
  input  logic [63:0]  field_addr,
  input  logic [31:0]  field_bytes,
  input  logic [3:0]   field_seq,
  output logic         field_busy,
  output logic         field_fail,
  output logic [3:0]   field_fail_seq,

  output logic         stack_clear,
  output logic         stack_push,
  output logic [7:0]   stack_push_index,
  output logic         stack_pop,
  output logic         stack_pop_long_tag,
  input  logic [32:0]  stack_top_length,
  input  logic [7:0]   stack_top_index,

  output logic         store_enable,
  output logic         store_write,
  output logic [7:0]   store_address,
  output logic [31:0]  store_write_data,
  output logic [1:0]   store_slot,
  input  logic [31:0]  store_read_data
);

  localparam int OBJECTS = 8;
  localparam int SLOTS = 16;
  localparam int HEAD_RESERVE = 4;

  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_VARINT = 3'd1;
  localparam logic [2:0] KIND_FIXED64 = 3'd2;
  localparam logic [2:0] KIND_FIXED32 = 3'd3;
  localparam logic [2:0] KIND_BYTES = 3'd4;
  localparam logic [2:0] KIND_MESSAGE = 3'd5;

  localparam logic [1:0] GROUP_PREFIX = 2'd1;
  localparam logic [1:0] GROUP_END = 2'd2;
  localparam logic [1:0] GROUP_ERROR = 2'd3;

  localparam logic [3:0] CTL_RUN = 4'd0;
  localparam logic [3:0] CTL_RETIRE = 4'd1;
  localparam logic [3:0] CTL_AFTER = 4'd2;
  localparam logic [3:0] CTL_LENGTH = 4'd3;
  localparam logic [3:0] CTL_STORE = 4'd4;
  localparam logic [3:0] CTL_STORE_WAIT = 4'd5;
  localparam logic [3:0] CTL_INJECT = 4'd6;
  localparam logic [3:0] CTL_VISIT = 4'd7;
  localparam logic [3:0] CTL_DONE = 4'd8;

  // Object queue
  logic [3:0] obj_head_q;
  logic [3:0] obj_tail_q;
  logic [3:0] obj_rowp_q;
  logic [3:0] obj_arp_q;
  logic [3:0] seq_q;
  logic       accept;
  logic       object_pop;
  logic [2:0] head;

  assign head = obj_head_q[2:0];
  assign obj_ready = (obj_tail_q - obj_head_q) != 4'(OBJECTS);
  assign accept = obj_valid & obj_ready;
  assign object_accept = accept;
  assign object_accept_seq = seq_q;

  logic [57:0]  object_root_q [OBJECTS];
  logic [7:0]   object_row_q [OBJECTS];
  logic [7:0]   object_second_q [OBJECTS];
  logic [2:0]   object_queue_q [OBJECTS];
  logic [31:0]  object_threshold_q [OBJECTS];
  logic [3:0]   object_seq_q [OBJECTS];
  logic [127:0] object_first_q [OBJECTS];
  logic [10:0]  object_first_decoded_q [OBJECTS];
  logic         object_first_ok_q [OBJECTS];
  logic [2:0]   object_issued_q [OBJECTS];
  logic [15:0]  object_map_q [OBJECTS];
  logic [2:0]   object_alloc_q [OBJECTS];

  // Schema port users
  logic       reader_read;
  logic [7:0] reader_row;
  logic       nested_row_req_q;
  logic [7:0] nested_row_addr;
  logic       nested_grant;
  logic       first_pending;
  logic       first_grant;
  logic [7:0] first_row;
  logic       first_back_q;
  logic [2:0] first_back_entry_q;
  logic       nested_back_q;

  assign first_pending = obj_rowp_q != obj_tail_q;
  assign first_row = first_pending ? object_row_q[obj_rowp_q[2:0]] : obj_row;
  assign nested_grant = ~reader_read & nested_row_req_q;
  assign first_grant = ~reader_read & ~nested_row_req_q & (first_pending | accept);

  assign sch_rd_en = reader_read | nested_row_req_q | first_grant;

  always_comb begin
    sch_rd_row = first_row;
    if (reader_read) begin
      sch_rd_row = reader_row;
    end else if (nested_row_req_q) begin
      sch_rd_row = nested_row_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_back_q <= 1'b0;
      nested_back_q <= 1'b0;
      first_back_entry_q <= '0;
    end else begin
      first_back_q <= first_grant;
      nested_back_q <= nested_grant;
      first_back_entry_q <= obj_rowp_q[2:0];
    end
  end

  // Queue pointers and sequence numbers
  always_ff @(posedge clk) begin
    if (rst) begin
      obj_head_q <= '0;
      obj_tail_q <= '0;
      obj_rowp_q <= '0;
      seq_q <= '0;
    end else begin
      if (accept) begin
        obj_tail_q <= obj_tail_q + 4'd1;
        seq_q <= seq_q + 4'd1;
      end
      if (first_grant) begin
        obj_rowp_q <= obj_rowp_q + 4'd1;
      end
      if (object_pop) begin
        obj_head_q <= obj_head_q + 4'd1;
      end
    end
  end

  logic walk_idle_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_idle_q <= 1'b1;
    end else begin
      walk_idle_q <= (obj_tail_q + 4'(accept)) == (obj_head_q + 4'(object_pop));
    end
  end

  assign walk_idle = walk_idle_q;

  // First row of a visit, decoded for the row reader: the row's last flag,
  // the beat of its first field and its active entries
  function automatic logic [10:0] first_decode(input logic [127:0] row, input logic [2:0] start,
                                               input logic [4:0] index);
    logic       ended;
    logic       found;
    logic [1:0] beat;
    logic [7:0] active;
    ended = 1'b0;
    found = 1'b0;
    beat = '0;
    for (int i = 0; i < 8; i++) begin
      active[i] = (3'(i) >= start) & ~ended;
      ended = ended | row[16*i+3];
      if (active[i] && row[16*i+12 +: 4] != '0 && !found) begin
        beat = row[16*i+10 +: 2];
        found = 1'b1;
      end
    end
    first_decode = {ended | (index == 5'd31), beat, active};
  endfunction

  // Object entries
  for (genvar q = 0; q < OBJECTS; q++) begin : g_object
    logic take;
    logic take_clk;
    logic first_load;
    logic first_clk;

    assign take = accept & (obj_tail_q[2:0] == 3'(q));
    assign first_load = first_back_q & (first_back_entry_q == 3'(q));

    cowes_clock_gate u_take_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (take_clk)
    );

    logic [57:0]  root_q;
    logic [7:0]   row_q;
    logic [7:0]   second_q;
    logic [2:0]   queue_q;
    logic [31:0]  threshold_q;
    logic [3:0]   seq_entry_q;
    logic [127:0] first_q;

    always_ff @(posedge take_clk) begin
      root_q <= obj_root;
      row_q <= obj_row;
      second_q <= obj_row + 8'd1;
      queue_q <= obj_queue;
      threshold_q <= obj_threshold;
      seq_entry_q <= seq_q;
    end

    assign object_root_q[q] = root_q;
    assign object_row_q[q] = row_q;
    assign object_second_q[q] = second_q;
    assign object_queue_q[q] = queue_q;
    assign object_threshold_q[q] = threshold_q;
    assign object_seq_q[q] = seq_entry_q;
    assign object_first_q[q] = first_q;

    cowes_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (first_load),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    logic [10:0] first_decoded_q;

    always_ff @(posedge first_clk) begin
      first_q <= sch_rd_data;
      first_decoded_q <= first_decode(sch_rd_data, 3'd0, 5'd0);
    end

    assign object_first_decoded_q[q] = first_decoded_q;

    always_ff @(posedge clk) begin
      if (rst | take) begin
        object_first_ok_q[q] <= 1'b0;
      end else if (first_load) begin
        object_first_ok_q[q] <= 1'b1;
      end
    end
  end

  // Struct slot pool

  logic [SLOTS-1:0] free_q;
  logic [SLOTS-1:0] filled_q;
  logic [SLOTS-1:0] bad_q;
  logic [15:0]      first_free_q;
  logic [4:0]       free_count_q;
  logic [4:0]       nonhead_q;
  logic [SLOTS-1:0] alloc_mask;
  logic [SLOTS-1:0] release_mask;

  logic         slot_write;
  logic [3:0]   slot_index;
  logic [511:0] slot_data;
  logic         slot_bad;
  logic [31:0]  slot_threshold;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_q <= '1;
      filled_q <= '0;
      bad_q <= '0;
    end else begin
      free_q <= (free_q & ~alloc_mask) | release_mask;
      for (int s = 0; s < SLOTS; s++) begin
        if (release_mask[s]) begin
          filled_q[s] <= 1'b0;
          bad_q[s] <= 1'b0;
        end else if (slot_write && slot_index == 4'(s)) begin
          filled_q[s] <= 1'b1;
          bad_q[s] <= slot_bad;
        end
      end
    end
  end

  // Free slots a cycle late; the address register loads at most every other cycle
  logic [15:0] first_free;
  logic [4:0]  free_count;
  logic [4:0]  nonhead;

  always_comb begin
    logic [SLOTS-1:0] left;
    left = free_q;
    first_free = '0;
    for (int n = 0; n < 4; n++) begin
      logic found;
      found = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        if (left[s] && !found) begin
          first_free[4*n +: 4] = 4'(s);
          left[s] = 1'b0;
          found = 1'b1;
        end
      end
    end
    free_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      free_count = free_count + 5'(free_q[s]);
    end
    nonhead = '0;
    for (int q = 0; q < OBJECTS; q++) begin
      if (3'(q) != head) begin
        nonhead = nonhead + {2'd0, object_alloc_q[q]};
      end
    end
  end

  always_ff @(posedge clk) begin
    first_free_q <= first_free;
    free_count_q <= free_count;
    nonhead_q <= nonhead;
  end

  function automatic logic [SLOTS-1:0] slot_mask(input logic [15:0] map, input logic [2:0] count);
    slot_mask = '0;
    for (int b = 0; b < 4; b++) begin
      if (3'(b) < count) begin
        slot_mask[map[4*b +: 4]] = 1'b1;
      end
    end
  endfunction

  // Slot storage, with each word's low half already compared against the threshold
  logic [511:0] slot_q [SLOTS];
  logic [8:0]   slot_long_q [SLOTS];
  logic [8:0]   write_long;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      write_long[w] = slot_data[64*w +: 32] > slot_threshold;
    end
    write_long[8] = 1'b0;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_load;
    logic slot_clk;

    assign slot_load = slot_write & (slot_index == 4'(s));

    cowes_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [511:0] beat_q;
    logic [8:0]   long_q;

    always_ff @(posedge slot_clk) begin
      beat_q <= slot_data;
      long_q <= write_long;
    end

    assign slot_q[s] = beat_q;
    assign slot_long_q[s] = long_q;
  end

  // Nested visit (child, or a parent read again)

  logic         nested_valid_q;
  logic [57:0]  nested_addr_q;
  logic [7:0]   nested_message_row_q;
  logic [7:0]   nested_first_row_q;
  logic [7:0]   nested_second_q;
  logic [4:0]   nested_row_index_q;
  logic [2:0]   nested_entry_q;
  logic [1:0]   nested_beats_q;
  logic         nested_beats_ok_q;
  logic         nested_size_q;
  logic [4:0]   nested_depth_q;
  logic [127:0] nested_first_q;
  logic [10:0]  nested_first_decoded_q;
  logic         nested_first_ok_q;
  logic [2:0]   nested_issued_q;
  logic [15:0]  nested_map_q;

  assign nested_row_addr = nested_first_row_q;

  // Struct reads

  logic        struct_valid;
  logic        struct_ready;
  logic [57:0] struct_beat;
  logic [1:0]  struct_len;
  logic [15:0] struct_slots;

  logic [2:0]  nested_beats;
  logic        nested_want;
  logic [2:0]  ar_entry;
  logic        root_exists;
  logic        root_first_ok;
  logic [1:0]  root_beats_field;
  logic        root_is_head;
  logic        root_room;
  logic        root_want;
  logic [2:0]  issued;
  logic [2:0]  beats;
  logic [57:0] object_beat [OBJECTS];
  logic [57:0] nested_beat;
  logic [15:0] map;
  logic [57:0] burst_beat;
  logic [6:0]  to_boundary;
  logic [2:0]  burst_len;
  logic        burst_last;

  // The root's beat count can come straight from the schema macro, late in
  // the cycle. Everything it decides is worked out for each of its four
  // values, and the count itself only picks one at the end.
  logic [2:0]       case_beats [4];
  logic             case_room [4];
  logic [2:0]       case_len [4];
  logic             case_last [4];
  logic [SLOTS-1:0] case_mask [4];

  assign nested_beats = {1'b0, nested_beats_q} + 3'd1;
  assign nested_want = nested_valid_q & nested_beats_ok_q & (nested_issued_q < nested_beats) &
                   ((nested_issued_q != '0) | ({2'd0, nested_beats} <= free_count_q));

  assign ar_entry = obj_arp_q[2:0];
  assign root_exists = obj_arp_q != obj_tail_q;
  assign root_first_ok = object_first_ok_q[ar_entry] | (first_back_q & (first_back_entry_q == ar_entry));
  assign root_beats_field = object_first_ok_q[ar_entry] ? object_first_q[ar_entry][1:0] : sch_rd_data[1:0];
  assign root_is_head = obj_arp_q == obj_head_q;

  assign issued = nested_want ? nested_issued_q : object_issued_q[ar_entry];
  assign map = (issued != '0) ? (nested_want ? nested_map_q : object_map_q[ar_entry]) : first_free_q;

  // Next beat of every visit, added before the choice so the carry does not
  // wait on the object select
  for (genvar q = 0; q < OBJECTS; q++) begin : g_object_beat
    assign object_beat[q] = object_root_q[q] + {55'd0, object_issued_q[q]};
  end

  assign nested_beat = nested_addr_q + {55'd0, nested_issued_q};
  assign burst_beat = nested_want ? nested_beat : object_beat[ar_entry];
  assign to_boundary = 7'd64 - {1'b0, burst_beat[5:0]};

  for (genvar v = 0; v < 4; v++) begin : g_beats_case
    logic [2:0] root_beats;
    logic [2:0] remaining;

    assign root_beats = 3'(v + 1);

    // Later objects leave four slots free, so the head object can always read a
    // child or its parent again; its reads would otherwise queue behind theirs.
    assign case_room[v] = (object_issued_q[ar_entry] != '0) |
                          (({2'd0, root_beats} <= free_count_q) &
                           (root_is_head | (({2'd0, root_beats} + nonhead_q) <= 5'(SLOTS - HEAD_RESERVE))));

    assign case_beats[v] = nested_want ? nested_beats : root_beats;
    assign remaining = case_beats[v] - issued;
    assign case_len[v] = ({4'd0, remaining} > to_boundary) ? to_boundary[2:0] : remaining;
    assign case_last[v] = issued + case_len[v] == case_beats[v];
    assign case_mask[v] = slot_mask(first_free_q, case_beats[v]);
  end

  assign root_room = case_room[root_beats_field];
  assign root_want = ~nested_want & root_exists & root_first_ok & root_room;

  assign beats = case_beats[root_beats_field];
  assign burst_len = case_len[root_beats_field];
  assign burst_last = case_last[root_beats_field];

  assign struct_valid = nested_want | root_want;
  assign struct_beat = burst_beat;
  assign struct_len = 2'(burst_len - 3'd1);
  assign struct_slots = map >> (4 * issued);

  assign alloc_mask = (struct_ready && issued == '0) ? case_mask[root_beats_field] : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      obj_arp_q <= '0;
    end else if (struct_ready & ~nested_want & burst_last) begin
      obj_arp_q <= obj_arp_q + 4'd1;
    end
  end

  // Read master
  logic [1:0][3:0] watch_slot;
  logic [1:0]      watch_hit;

  cowes_fetch_read u_read (
    .clk            (clk),
    .rst            (rst),
    .port_open      (port_open),
    .scan_en        (scan_en),
    .struct_valid   (struct_valid),
    .struct_ready   (struct_ready),
    .struct_beat    (struct_beat),
    .struct_len     (struct_len),
    .struct_slots   (struct_slots),
    .struct_threshold (object_threshold_q[nested_want ? head : ar_entry]),
    .field_start    (field_start),
    .field_addr     (field_addr),
    .field_bytes    (field_bytes),
    .field_seq      (field_seq),
    .field_busy     (field_busy),
    .field_fail     (field_fail),
    .field_fail_seq (field_fail_seq),
    .slot_write     (slot_write),
    .slot_index     (slot_index),
    .slot_data      (slot_data),
    .slot_bad       (slot_bad),
    .slot_threshold (slot_threshold),
    .watch_slot     (watch_slot),
    .watch_hit      (watch_hit),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .dat_valid      (dat_valid),
    .dat_ready      (dat_ready),
    .dat_data       (dat_data),
    .dat_offset     (dat_offset),
    .dat_count      (dat_count),
    .dat_error      (dat_error),
    .stage_free     (stage_free),
    .desc_spare     (desc_spare),
    .field_active   (field_active),
    .data_due       (data_due)
  );

  // Schema row reader

  logic         reader_restart;
  logic         reader_restart_nested;
  logic         reader_restart_stop;
  logic         reader_nested;
  logic [3:0]   reader_object;
  logic         reader_exists;
  logic         reader_first_ok;
  logic [127:0] reader_first;
  logic [10:0]  reader_first_decoded;
  logic [7:0]   reader_second;
  logic [4:0]   reader_row_index;
  logic         head_pop;
  logic         head_valid;
  logic [127:0] head_row;
  logic         head_nested;
  logic [2:0]   head_object;
  logic [4:0]   head_row_index;
  logic [7:0]   head_active;
  logic [1:0]   head_beat;
  logic         head_row_last;

  always_comb begin
    if (reader_nested) begin
      reader_exists = nested_valid_q;
      reader_first_ok = nested_first_ok_q;
      reader_first = nested_first_q;
      reader_first_decoded = nested_first_decoded_q;
      reader_second = nested_second_q;
      reader_row_index = nested_row_index_q;
    end else begin
      reader_exists = reader_object != obj_tail_q;
      reader_first_ok = object_first_ok_q[reader_object[2:0]];
      reader_first = object_first_q[reader_object[2:0]];
      reader_first_decoded = object_first_decoded_q[reader_object[2:0]];
      reader_second = object_second_q[reader_object[2:0]];
      reader_row_index = '0;
    end
  end

  cowes_fetch_rows u_rows (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .restart            (reader_restart),
    .restart_nested     (reader_restart_nested),
    .restart_stop       (reader_restart_stop),
    .restart_object     (obj_head_q + 4'(object_pop)),
    .visit_nested       (reader_nested),
    .visit_object       (reader_object),
    .visit_exists       (reader_exists),
    .visit_first_ok     (reader_first_ok),
    .visit_first        (reader_first),
    .visit_first_active (reader_first_decoded[7:0]),
    .visit_first_beat   (reader_first_decoded[9:8]),
    .visit_first_last   (reader_first_decoded[10]),
    .visit_second_row   (reader_second),
    .visit_row_index    (reader_row_index),
    .read_en            (reader_read),
    .read_row           (reader_row),
    .read_data          (sch_rd_data),
    .pop                (head_pop),
    .head_valid         (head_valid),
    .head_row           (head_row),
    .head_nested        (head_nested),
    .head_object        (head_object),
    .head_row_index     (head_row_index),
    .head_active        (head_active),
    .head_beat          (head_beat),
    .head_row_last      (head_row_last)
  );

  // Row stage; the visit's slots are looked up again every cycle, since its read may issue after the row arrives
  logic         stage_valid_q;
  logic         stage_load;
  logic         stage_pop;
  logic         stage_clk;
  logic [127:0] stage_row_q;
  logic         stage_nested_q;
  logic [2:0]   stage_object_q;
  logic [4:0]   stage_row_index_q;
  logic [7:0]   stage_active_q;
  logic [1:0]   stage_beat_q;
  logic         stage_last_q;
  logic         stage_format_error_q;
  logic         stage_typed_q;
  logic         stage_limit_q;

  assign stage_load = head_valid & (~stage_valid_q | stage_pop);
  assign head_pop = stage_load;

  cowes_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // Schema checks that need only the row, made as it enters the stage. Every
  // entry in play must also name this beat, so a row past the struct is
  // caught later by comparing the stage's beat alone.
  logic head_format_error;
  logic head_typed;
  logic head_limit;

  always_comb begin
    head_format_error = 1'b0;
    head_typed = 1'b0;
    head_limit = head_row_index == 5'd31;
    for (int j = 0; j < 8; j++) begin
      logic [3:0] field_type;
      logic [7:0] offset;
      logic       aligned;

      field_type = head_row[16*j+12 +: 4];
      offset = head_row[16*j+4 +: 8];
      if (j < 7 && head_row[16*j+3]) begin
        head_limit = 1'b0;
      end

      case (field_type)
        4'd2, 4'd6: aligned = offset[1:0] == '0;
        4'd4: aligned = 1'b1;
        default: aligned = offset[2:0] == '0;
      endcase
      if (head_active[j] && field_type != '0) begin
        head_typed = 1'b1;
        if (field_type >= 4'd9 || !aligned) begin
          head_format_error = 1'b1;
        end
        if ((field_type == 4'd7 || field_type == 4'd8) && offset[5:3] == 3'd7) begin
          head_format_error = 1'b1;
        end
        if (offset[7:6] != head_beat) begin
          head_format_error = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_format_error_q <= head_format_error;
    stage_typed_q <= head_typed;
    stage_limit_q <= head_limit;
    stage_row_q <= head_row;
    stage_nested_q <= head_nested;
    stage_object_q <= head_object;
    stage_row_index_q <= head_row_index;
    stage_active_q <= head_active;
    stage_beat_q <= head_beat;
    stage_last_q <= head_row_last;
  end

  always_ff @(posedge clk) begin
    if (rst | reader_restart) begin
      stage_valid_q <= 1'b0;
    end else if (stage_load) begin
      stage_valid_q <= 1'b1;
    end else if (stage_pop) begin
      stage_valid_q <= 1'b0;
    end
  end

  // Visit of the row in the stage next cycle. It is looked up for the kept
  // row (0) and for a newly loaded one (1), and the late stage load picks one.
  logic         option_nested [2];
  logic [2:0]   option_object [2];
  logic [1:0]   option_beat [2];
  logic [15:0]  option_map [2];
  logic [1:0]   option_beats [2];
  logic [2:0]   option_issued [2];
  logic [3:0]   option_slot [2];
  logic [15:0]  visit_map;
  logic [1:0]   visit_beats;
  logic [2:0]   visit_issued;
  logic         visit_size;
  logic [4:0]   visit_depth;
  logic [2:0]   visit_entry;
  logic [3:0]   row_slot;
  logic         row_bypass_q;
  logic [16:0]  word_select_q [8];

  assign option_nested[0] = stage_nested_q;
  assign option_object[0] = stage_object_q;
  assign option_beat[0] = stage_beat_q;
  assign option_nested[1] = head_nested;
  assign option_object[1] = head_object;
  assign option_beat[1] = head_beat;

  for (genvar o = 0; o < 2; o++) begin : g_option
    assign option_map[o] = option_nested[o] ? nested_map_q : object_map_q[option_object[o]];
    assign option_beats[o] = option_nested[o] ? nested_beats_q : object_first_q[option_object[o]][1:0];
    assign option_issued[o] = option_nested[o] ? nested_issued_q : object_issued_q[option_object[o]];
    assign option_slot[o] = option_map[o][4*option_beat[o] +: 4];
  end

  always_ff @(posedge clk) begin
    visit_map <= option_map[stage_load];
    visit_beats <= option_beats[stage_load];
    visit_issued <= option_issued[stage_load];
    visit_size <= option_nested[stage_load] & nested_size_q;
    visit_depth <= option_nested[stage_load] ? nested_depth_q : 5'd0;
    visit_entry <= option_nested[stage_load] ? head : option_object[stage_load];
    row_slot <= option_slot[stage_load];
  end

  // The R buffer's head writes the row's slot next cycle, registered with the
  // same late choice as the slot itself
  assign watch_slot = {option_slot[1], option_slot[0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      row_bypass_q <= 1'b0;
    end else begin
      row_bypass_q <= watch_hit[stage_load];
    end
  end

  // One-hot select of the beat's source (a slot, or bit 16 for the R buffer
  // head), decoded a cycle early. Each word of the beat has its own copy.
  logic [15:0] option_decoded [2];

  assign option_decoded[0] = 16'd1 << option_slot[0];
  assign option_decoded[1] = 16'd1 << option_slot[1];

  always_ff @(posedge clk) begin
    for (int w = 0; w < 8; w++) begin
      word_select_q[w] <= watch_hit[stage_load] ? 17'h10000 : {1'b0, option_decoded[stage_load]};
    end
  end

  // Beat of the row, straight from the R buffer when it lands this cycle
  logic         row_bypass;
  logic         beat_ok;
  logic         all_ok;
  logic         row_bad;
  logic         visit_bad;
  logic [511:0] beat;

  assign row_bypass = row_bypass_q;
  // A row beyond the struct fails its schema check and waits for no beat
  assign beat_ok = (stage_beat_q > visit_beats) | ((visit_issued > {1'b0, stage_beat_q}) & (filled_q[row_slot] | row_bypass));
  assign row_bad = row_bypass ? slot_bad : bad_q[row_slot];

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      beat[64*w +: 64] = slot_data[64*w +: 64] & {64{word_select_q[w][16]}};
      for (int s = 0; s < SLOTS; s++) begin
        beat[64*w +: 64] = beat[64*w +: 64] | (slot_q[s][64*w +: 64] & {64{word_select_q[w][s]}});
      end
    end
  end

  always_comb begin
    all_ok = 1'b1;
    visit_bad = 1'b0;
    for (int b = 0; b < 4; b++) begin
      logic [3:0] s;
      logic       here;
      s = visit_map[4*b +: 4];
      here = slot_write & (slot_index == s);
      if (2'(b) <= visit_beats) begin
        all_ok = all_ok & (visit_issued > 3'(b)) & (filled_q[s] | here);
        visit_bad = visit_bad | (here ? slot_bad : bad_q[s]);
      end
    end
  end

  // Words of the beat, with a zero word past the end for a length at offset 56.
  // Message and bool entries test their word or byte for zero through flags
  // shared by all entries, made before the entry's own select.
  logic [63:0] beat_words [9];
  logic [7:0]  word_set;
  logic [63:0] byte_set;

  for (genvar w = 0; w < 8; w++) begin : g_words
    assign beat_words[w] = beat[64*w +: 64];
    assign word_set[w] = beat[64*w +: 64] != '0;
  end

  for (genvar b = 0; b < 64; b++) begin : g_bytes
    assign byte_set[b] = beat[8*b +: 8] != '0;
  end

  assign beat_words[8] = '0;

  // Lengths above the threshold, compared when the beat was written
  logic [8:0] word_long;

  assign word_long = row_bypass ? write_long : slot_long_q[row_slot];

  // Entries
  logic [23:0]  entry_kind;
  logic [511:0] entry_value;
  logic [255:0] entry_aux;
  logic [7:0]   entry_ref;
  logic [7:0]   entry_last_bits;
  logic         schema_error;
  logic         limit_error;

  assign schema_error = stage_format_error_q | (stage_typed_q & (stage_beat_q > visit_beats));
  assign limit_error = stage_limit_q;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [3:0]  field_type;
      logic [5:0]  offset;
      logic [63:0] word0;
      logic [31:0] word1;
      logic [31:0] half;

      field_type = stage_row_q[16*j+12 +: 4];
      offset = stage_row_q[16*j+4 +: 6];
      entry_last_bits[j] = stage_row_q[16*j+3];

      word0 = beat_words[{1'b0, offset[5:3]}];
      word1 = beat_words[4'(offset[5:3]) + 4'd1][31:0];
      half = offset[2] ? word0[63:32] : word0[31:0];

      entry_kind[3*j +: 3] = KIND_NONE;
      entry_value[64*j +: 64] = word0;
      entry_aux[32*j +: 32] = word1;
      entry_ref[j] = word_long[4'(offset[5:3]) + 4'd1];

      case (field_type)
        4'd1: begin
          entry_kind[3*j +: 3] = KIND_VARINT;
        end
        4'd2: begin
          entry_kind[3*j +: 3] = KIND_VARINT;
          entry_value[64*j +: 64] = {32'd0, half};
        end
        4'd3: begin
          entry_kind[3*j +: 3] = KIND_VARINT;
          entry_value[64*j +: 64] = {word0[62:0], 1'b0} ^ {64{word0[63]}};
        end
        4'd4: begin
          entry_kind[3*j +: 3] = KIND_VARINT;
          entry_value[64*j +: 64] = {63'd0, byte_set[offset]};
        end
        4'd5: begin
          entry_kind[3*j +: 3] = KIND_FIXED64;
        end
        4'd6: begin
          entry_kind[3*j +: 3] = KIND_FIXED32;
          entry_value[64*j +: 64] = {32'd0, half};
        end
        4'd7: begin
          entry_kind[3*j +: 3] = KIND_BYTES;
        end
        4'd8: begin
          entry_kind[3*j +: 3] = word_set[offset[5:3]] ? KIND_MESSAGE : KIND_NONE;
        end
        default: begin
          entry_kind[3*j +: 3] = KIND_NONE;
        end
      endcase
      if (!stage_active_q[j]) begin
        entry_kind[3*j +: 3] = KIND_NONE;
      end
    end
  end

  // Rows or synthetic groups to the sizer
  logic        inject_valid_q;
  logic [1:0]  inject_kind_q;
  logic [1:0]  inject_status_q;
  logic [7:0]  inject_field_q;
  logic [31:0] inject_length_q;
  logic        row_go;

  assign row_go = stage_valid_q & beat_ok & (~stage_last_q | all_ok) & ~inject_valid_q;
  assign row_valid = row_go | inject_valid_q;
  assign stage_pop = row_go & row_ready;

  always_comb begin
    row_synthetic = inject_valid_q ? inject_kind_q : 2'd0;
    row_status = '0;
    if (inject_valid_q) begin
      row_status = inject_status_q;
    end else if (schema_error) begin
      row_status = 2'd3;
    end else if (limit_error) begin
      row_status = 2'd2;
    end else if (row_bad || (stage_last_q && visit_bad)) begin
      row_status = 2'd1;
    end
    row_index = stage_row_index_q;
    row_depth = visit_depth;
    row_size_mode = visit_size;
    row_seq = object_seq_q[visit_entry];
    row_queue = object_queue_q[visit_entry];
    row_last = stage_last_q;
    row_object_first = ~stage_nested_q & (stage_row_index_q == '0);
    row_last_bits = entry_last_bits;
    row_kind = entry_kind;
    row_value = entry_value;
    row_aux = entry_aux;
    row_ref = entry_ref;
    if (inject_valid_q) begin
      row_seq = object_seq_q[head];
      row_queue = object_queue_q[head];
      row_depth = '0;
      row_size_mode = 1'b0;
      row_object_first = 1'b0;
      row_value[63:0] = {32'd0, inject_length_q};
      row_aux[31:0] = {24'd0, inject_field_q};
    end
  end

  // Walk control

  logic [3:0]  ctl_q;
  logic        current_nested_q;
  logic        event_descend_q;
  logic [57:0] event_addr_q;
  logic [7:0]  event_row_q;
  logic [4:0]  event_row_index_q;
  logic [2:0]  event_entry_q;
  logic        event_last_q;
  logic [4:0]  handled_depth_q;
  logic        handled_size_q;
  logic [8:0]  alloc_count_q;
  logic [7:0]  read_index_q;
  logic        inject_then_visit_q;

  // Walk stack, one level per suspended visit
  logic [57:0] frame_addr_q [16];
  logic [7:0]  frame_row_q [16];
  logic [1:0]  frame_beats_q [16];
  logic [4:0]  frame_row_index_q [16];
  logic [2:0]  frame_entry_q [16];
  logic        frame_last_q [16];
  logic        frame_long_q [16];

  // Child being sized from the root
  logic [57:0] sized_addr_q;
  logic [7:0]  sized_row_q;
  logic [7:0]  sized_field_q;

  // Next visit
  logic [57:0] new_addr_q;
  logic [7:0]  new_row_q;
  logic [4:0]  new_row_index_q;
  logic [2:0]  new_entry_q;
  logic [1:0]  new_beats_q;
  logic        new_child_q;
  logic        new_size_q;
  logic [4:0]  new_depth_q;

  // Current visit
  logic [4:0]  current_depth;
  logic        current_size;
  logic [57:0] current_addr;
  logic [7:0]  current_message_row;
  logic [1:0]  current_beats;
  logic [15:0] current_map;
  logic [2:0]  current_issued;
  logic        current_landed;

  assign current_depth = current_nested_q ? nested_depth_q : 5'd0;
  assign current_size = current_nested_q & nested_size_q;
  assign current_addr = current_nested_q ? nested_addr_q : object_root_q[head];
  assign current_message_row = current_nested_q ? nested_message_row_q : object_row_q[head];
  assign current_beats = current_nested_q ? nested_beats_q : object_first_q[head][1:0];
  assign current_map = current_nested_q ? nested_map_q : object_map_q[head];
  assign current_issued = current_nested_q ? nested_issued_q : object_issued_q[head];

  always_comb begin
    current_landed = current_issued == {1'b0, current_beats} + 3'd1;
    for (int b = 0; b < 4; b++) begin
      if (2'(b) <= current_beats && !filled_q[current_map[4*b +: 4]]) begin
        current_landed = 1'b0;
      end
    end
  end

  // Parent level of the ending visit
  logic [3:0] parent_level;
  logic       parent_long_tag;
  logic       head_dead;
  logic       root_end;
  logic       retire_now;

  assign parent_level = 4'(handled_depth_q - 5'd1);
  assign parent_long_tag = frame_long_q[parent_level];
  assign head_dead = dead[object_seq_q[head]];
  assign root_end = (ctl_q == CTL_RUN) & event_valid & ~event_descend & ~current_nested_q;
  assign retire_now = (ctl_q == CTL_RETIRE) & ((current_nested_q & (nested_issued_q == '0)) | current_landed);

  always_comb begin
    release_mask = '0;
    if (root_end) begin
      release_mask = slot_mask(object_map_q[head], {1'b0, object_first_q[head][1:0]} + 3'd1);
    end else if (retire_now && current_issued != '0) begin
      release_mask = slot_mask(current_map, {1'b0, current_beats} + 3'd1);
    end
  end

  assign object_pop = root_end | (ctl_q == CTL_DONE);

  // Control outputs
  always_comb begin
    reader_restart = 1'b0;
    reader_restart_nested = 1'b0;
    reader_restart_stop = 1'b0;
    stack_clear = object_pop;
    stack_push = 1'b0;
    stack_push_index = alloc_count_q[7:0];
    stack_pop = 1'b0;
    stack_pop_long_tag = parent_long_tag;
    store_enable = 1'b0;
    store_write = 1'b0;
    store_address = read_index_q;
    store_write_data = stack_top_length[31:0];
    store_slot = object_seq_q[head][1:0];

    if (ctl_q == CTL_RUN && event_valid && event_descend) begin
      reader_restart = 1'b1;
      reader_restart_stop = 1'b1;
    end
    if (ctl_q == CTL_AFTER && !head_dead && event_descend_q && handled_depth_q != 5'd16 &&
        (alloc_count_q != 9'd256 || (!handled_size_q && handled_depth_q != '0)) &&
        (handled_size_q || handled_depth_q == '0)) begin
      stack_push = 1'b1;
    end
    if (ctl_q == CTL_LENGTH && !sum_pending && !stack_top_length[32]) begin
      stack_pop = 1'b1;
      store_enable = 1'b1;
      store_write = 1'b1;
      store_address = stack_top_index;
    end
    if (ctl_q == CTL_STORE) begin
      store_enable = 1'b1;
    end
    if (ctl_q == CTL_VISIT) begin
      reader_restart = 1'b1;
      reader_restart_nested = 1'b1;
    end
    if (ctl_q == CTL_DONE) begin
      reader_restart = 1'b1;
    end
  end

  // Next visit: a child, the child sized from the root, or the parent read again
  logic        new_load;
  logic        new_clk;
  logic        new_child_load;

  assign new_load = (ctl_q == CTL_AFTER) | (ctl_q == CTL_LENGTH);
  assign new_child_load = (ctl_q == CTL_AFTER) & event_descend_q;

  cowes_clock_gate u_new_gate (
    .clk         (clk),
    .enable      (new_load),
    .test_enable (scan_en),
    .gated_clk   (new_clk)
  );

  always_ff @(posedge new_clk) begin
    if (new_child_load) begin
      new_addr_q <= event_addr_q;
      new_row_q <= event_row_q;
      new_row_index_q <= '0;
      new_entry_q <= '0;
      new_child_q <= 1'b1;
      new_size_q <= handled_size_q | (handled_depth_q == '0);
      new_depth_q <= handled_depth_q + 5'd1;
    end else if (ctl_q == CTL_LENGTH && handled_depth_q == 5'd1) begin
      new_addr_q <= sized_addr_q;
      new_row_q <= sized_row_q;
      new_row_index_q <= '0;
      new_entry_q <= '0;
      new_child_q <= 1'b1;
      new_size_q <= 1'b0;
      new_depth_q <= 5'd1;
    end else begin
      new_addr_q <= frame_addr_q[parent_level];
      new_row_q <= frame_row_q[parent_level];
      new_beats_q <= frame_beats_q[parent_level];
      new_row_index_q <= frame_row_index_q[parent_level] + 5'(frame_entry_q[parent_level] == 3'd7);
      new_entry_q <= frame_entry_q[parent_level] + 3'd1;
      new_child_q <= 1'b0;
      new_size_q <= ctl_q == CTL_LENGTH;
      new_depth_q <= handled_depth_q - 5'd1;
    end
  end

  // Nested visit, set up from the next visit
  logic nested_clk;

  cowes_clock_gate u_nested_gate (
    .clk         (clk),
    .enable      (ctl_q == CTL_VISIT),
    .test_enable (scan_en),
    .gated_clk   (nested_clk)
  );

  always_ff @(posedge nested_clk) begin
    nested_addr_q <= new_addr_q;
    nested_message_row_q <= new_row_q;
    nested_first_row_q <= new_row_q + {3'd0, new_row_index_q};
    nested_second_q <= new_row_q + {3'd0, new_row_index_q} + 8'd1;
    nested_row_index_q <= new_row_index_q;
    nested_entry_q <= new_entry_q;
    nested_size_q <= new_size_q;
    nested_depth_q <= new_depth_q;
  end

  // Prefix length from the length store
  logic inject_length_clk;

  cowes_clock_gate u_inject_length_gate (
    .clk         (clk),
    .enable      (ctl_q == CTL_STORE_WAIT),
    .test_enable (scan_en),
    .gated_clk   (inject_length_clk)
  );

  always_ff @(posedge inject_length_clk) begin
    inject_length_q <= store_read_data;
  end

  // Control sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_q <= CTL_RUN;
      current_nested_q <= 1'b0;
      alloc_count_q <= '0;
      read_index_q <= '0;
      inject_valid_q <= 1'b0;
      nested_valid_q <= 1'b0;
      nested_row_req_q <= 1'b0;
    end else begin
      if (nested_grant) begin
        nested_row_req_q <= 1'b0;
      end
      if (inject_valid_q && row_ready) begin
        inject_valid_q <= 1'b0;
      end

      case (ctl_q)
        CTL_RUN: begin
          handled_depth_q <= current_depth;
          handled_size_q <= current_size;
          if (event_valid && (event_descend || current_nested_q)) begin
            ctl_q <= CTL_RETIRE;
          end
        end

        CTL_RETIRE: begin
          if (retire_now) begin
            ctl_q <= CTL_AFTER;
            if (current_nested_q) begin
              nested_valid_q <= 1'b0;
            end
          end
        end

        CTL_AFTER: begin
          if (head_dead) begin
            ctl_q <= CTL_DONE;
          end else if (event_descend_q) begin
            if (handled_depth_q == 5'd16 || (alloc_count_q == 9'd256 && (handled_size_q || handled_depth_q == '0))) begin
              inject_valid_q <= 1'b1;
              inject_kind_q <= GROUP_ERROR;
              inject_status_q <= 2'd2;
              inject_then_visit_q <= 1'b0;
              ctl_q <= CTL_INJECT;
            end else begin
              if (handled_size_q || handled_depth_q == '0) begin
                alloc_count_q <= alloc_count_q + 9'd1;
                ctl_q <= CTL_VISIT;
              end else begin
                inject_field_q <= {event_row_index_q, event_entry_q} + 8'd1;
                ctl_q <= CTL_STORE;
              end
            end
          end else if (handled_depth_q == '0) begin
            ctl_q <= CTL_DONE;
          end else if (handled_size_q) begin
            ctl_q <= CTL_LENGTH;
          end else if (frame_last_q[parent_level]) begin
            handled_depth_q <= handled_depth_q - 5'd1;
            if (handled_depth_q == 5'd1) begin
              inject_valid_q <= 1'b1;
              inject_kind_q <= GROUP_END;
              inject_status_q <= '0;
              inject_then_visit_q <= 1'b0;
              ctl_q <= CTL_INJECT;
            end
          end else begin
            ctl_q <= CTL_VISIT;
          end
        end

        CTL_LENGTH: begin
          if (!sum_pending) begin
            if (stack_top_length[32]) begin
              inject_valid_q <= 1'b1;
              inject_kind_q <= GROUP_ERROR;
              inject_status_q <= 2'd2;
              inject_then_visit_q <= 1'b0;
              ctl_q <= CTL_INJECT;
            end else if (handled_depth_q == 5'd1) begin
              inject_field_q <= sized_field_q;
              ctl_q <= CTL_STORE;
            end else if (frame_last_q[parent_level]) begin
              handled_depth_q <= handled_depth_q - 5'd1;
            end else begin
              ctl_q <= CTL_VISIT;
            end
          end
        end

        CTL_STORE: begin
          read_index_q <= read_index_q + 8'd1;
          ctl_q <= CTL_STORE_WAIT;
        end

        CTL_STORE_WAIT: begin
          inject_valid_q <= 1'b1;
          inject_kind_q <= GROUP_PREFIX;
          inject_status_q <= '0;
          inject_then_visit_q <= 1'b1;
          ctl_q <= CTL_INJECT;
        end

        CTL_INJECT: begin
          if (inject_valid_q && row_ready) begin
            ctl_q <= inject_then_visit_q ? CTL_VISIT : CTL_DONE;
          end
        end

        CTL_VISIT: begin
          nested_valid_q <= 1'b1;
          nested_beats_q <= new_beats_q;
          nested_beats_ok_q <= ~new_child_q;
          nested_first_ok_q <= 1'b0;
          nested_issued_q <= '0;
          nested_row_req_q <= 1'b1;
          current_nested_q <= 1'b1;
          ctl_q <= CTL_RUN;
        end

        CTL_DONE: begin
          current_nested_q <= 1'b0;
          alloc_count_q <= '0;
          read_index_q <= '0;
          nested_valid_q <= 1'b0;
          ctl_q <= CTL_RUN;
        end

        default: begin
          ctl_q <= CTL_RUN;
        end
      endcase

      // The root's end in an unnested walk pops at once
      if (root_end) begin
        alloc_count_q <= '0;
        read_index_q <= '0;
      end

      // Nested visit's first row and its beat count
      if (nested_back_q) begin
        nested_first_ok_q <= 1'b1;
        if (!nested_beats_ok_q) begin
          nested_beats_q <= sch_rd_data[1:0];
          nested_beats_ok_q <= 1'b1;
        end
      end
      if (struct_ready && nested_want) begin
        nested_issued_q <= nested_issued_q + burst_len;
        if (nested_issued_q == '0) begin
          nested_map_q <= first_free_q;
        end
      end
    end
  end

  // Event details
  logic event_load;
  logic event_clk;

  assign event_load = (ctl_q == CTL_RUN) & event_valid;

  cowes_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_load),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    event_descend_q <= event_descend;
    event_addr_q <= event_address;
    event_row_q <= event_row;
    event_row_index_q <= event_row_index;
    event_entry_q <= event_entry;
    event_last_q <= event_entry_last;
  end

  // Save the suspended visit
  for (genvar l = 0; l < 16; l++) begin : g_walk_stack
    logic level_load;
    logic level_clk;

    assign level_load = (ctl_q == CTL_AFTER) & ~head_dead & event_descend_q & (handled_depth_q == 5'(l)) &
                        ((alloc_count_q != 9'd256) | (~handled_size_q & (handled_depth_q != '0)));

    cowes_clock_gate u_level_gate (
      .clk         (clk),
      .enable      (level_load),
      .test_enable (scan_en),
      .gated_clk   (level_clk)
    );

    logic [57:0] addr_q;
    logic [7:0]  row_q;
    logic [1:0]  beats_q;
    logic [4:0]  row_index_q;
    logic [2:0]  entry_q;
    logic        last_q;
    logic        long_q;

    always_ff @(posedge level_clk) begin
      long_q <= ~((event_row_index_q == '0) | ((event_row_index_q == 5'd1) & (event_entry_q != 3'd7)));
      addr_q <= current_addr;
      row_q <= current_message_row;
      beats_q <= current_beats;
      row_index_q <= event_row_index_q;
      entry_q <= event_entry_q;
      last_q <= event_last_q;
    end

    assign frame_addr_q[l] = addr_q;
    assign frame_row_q[l] = row_q;
    assign frame_beats_q[l] = beats_q;
    assign frame_row_index_q[l] = row_index_q;
    assign frame_entry_q[l] = entry_q;
    assign frame_last_q[l] = last_q;
    assign frame_long_q[l] = long_q;
  end

  logic sized_clk;

  cowes_clock_gate u_sized_gate (
    .clk         (clk),
    .enable      ((ctl_q == CTL_AFTER) & event_descend_q & (handled_depth_q == '0)),
    .test_enable (scan_en),
    .gated_clk   (sized_clk)
  );

  always_ff @(posedge sized_clk) begin
    sized_addr_q <= event_addr_q;
    sized_row_q <= event_row_q;
    sized_field_q <= {event_row_index_q, event_entry_q} + 8'd1;
  end

  // Nested visit's first row
  logic nested_first_clk;

  cowes_clock_gate u_nested_first_gate (
    .clk         (clk),
    .enable      (nested_back_q),
    .test_enable (scan_en),
    .gated_clk   (nested_first_clk)
  );

  always_ff @(posedge nested_first_clk) begin
    nested_first_q <= sch_rd_data;
    nested_first_decoded_q <= first_decode(sch_rd_data, nested_entry_q, nested_row_index_q);
  end

  // Root visit read state
  for (genvar q = 0; q < OBJECTS; q++) begin : g_root_reads
    always_ff @(posedge clk) begin
      if (rst) begin
        object_issued_q[q] <= '0;
        object_alloc_q[q] <= '0;
      end else if (accept && obj_tail_q[2:0] == 3'(q)) begin
        object_issued_q[q] <= '0;
        object_alloc_q[q] <= '0;
      end else begin
        if (struct_ready && !nested_want && ar_entry == 3'(q)) begin
          object_issued_q[q] <= object_issued_q[q] + burst_len;
          if (object_issued_q[q] == '0) begin
            object_map_q[q] <= first_free_q;
            object_alloc_q[q] <= beats;
          end
        end
        if ((root_end || (retire_now && !current_nested_q)) && head == 3'(q)) begin
          object_alloc_q[q] <= '0;
        end
      end
    end
  end

  // Invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!event_valid || ctl_q == CTL_RUN);
      assert (!(inject_valid_q && stage_pop));
      assert ((alloc_mask & ~free_q) == '0);
    end
  end

endmodule
