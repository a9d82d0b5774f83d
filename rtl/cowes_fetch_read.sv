// Fabric read master
module cowes_fetch_read #(
  parameter int TRACKS = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_open,
  input  logic         scan_en,

  input  logic         struct_valid,
  output logic         struct_ready,
  input  logic [57:0]  struct_beat,
  input  logic [1:0]   struct_len,
  input  logic [15:0]  struct_slots,
  input  logic [31:0]  struct_threshold,

  input  logic         field_start,
  input  logic [63:0]  field_addr,
  input  logic [31:0]  field_bytes,
  input  logic [3:0]   field_seq,
  output logic         field_busy,
  output logic         field_fail,
  output logic [3:0]   field_fail_seq,

  output logic         slot_write,
  output logic [3:0]   slot_index,
  output logic [511:0] slot_data,
  output logic         slot_bad,
  output logic [31:0]  slot_threshold,
  input  logic [1:0][3:0] watch_slot,
  output logic [1:0]   watch_hit,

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
  input  logic         data_due
);

  localparam int TRACK_BITS = $clog2(TRACKS);

  // Inline field bursts
  logic        burst_clk;
  logic        burst_load;
  logic [57:0] burst_beat_q;
  logic [26:0] burst_left_q;
  logic        field_fail_q;
  logic        data_go;
  logic [6:0]  to_boundary;
  logic [6:0]  data_len;
  logic [32:6] field_end;

  assign to_boundary = 7'd64 - {1'b0, burst_beat_q[5:0]};
  assign data_go = (burst_left_q != '0) & ~field_fail_q;

  always_comb begin
    data_len = 7'd16;
    if (burst_left_q < 27'd16) begin
      data_len = burst_left_q[6:0];
    end
    if (to_boundary < data_len) begin
      data_len = to_boundary;
    end
  end

  assign field_end = 27'(({1'b0, field_bytes} + {27'd0, field_addr[5:0]} + 33'd63) >> 6);

  // Tracking queue of issued bursts
  logic                  track_data_q [TRACKS];
  logic [3:0]            track_last_q [TRACKS];
  logic [15:0]           track_slots_q [TRACKS];
  logic [31:0]           track_threshold_q [TRACKS];
  logic [TRACK_BITS:0]   track_write_q;
  logic [TRACK_BITS:0]   track_read_q;
  logic                  track_room;
  logic                  track_pop;

  assign track_room = (track_write_q - track_read_q) != (TRACK_BITS + 1)'(TRACKS);

  // Address register, loaded only while empty
  logic        ar_valid_q;
  logic        ar_clk;
  logic        ar_load;
  logic [57:0] ar_beat_q;
  logic [3:0]  ar_len_q;
  logic        ar_is_data;

  logic        data_room_q;

  assign ar_is_data = data_go & data_room_q;
  assign ar_load = ~ar_valid_q & track_room & (ar_is_data | struct_valid);
  assign struct_ready = ar_load & ~ar_is_data;
  assign burst_load = field_start | (ar_load & ar_is_data);

  cowes_clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (ar_load),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    if (ar_is_data) begin
      ar_beat_q <= burst_beat_q;
      ar_len_q <= 4'(data_len - 7'd1);
    end else begin
      ar_beat_q <= struct_beat;
      ar_len_q <= {2'd0, struct_len};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_valid_q <= 1'b0;
    end else if (ar_load) begin
      ar_valid_q <= 1'b1;
    end else if (m_axi_arready & port_open) begin
      ar_valid_q <= 1'b0;
    end
  end

  assign m_axi_arvalid = ar_valid_q & port_open;
  assign m_axi_araddr = {ar_beat_q, 6'd0};
  assign m_axi_arlen = {4'd0, ar_len_q};

  // Record each burst as it is loaded
  for (genvar i = 0; i < TRACKS; i++) begin : g_track
    logic        entry_load;
    logic        entry_clk;
    logic        data_q;
    logic [3:0]  last_q;
    logic [15:0] slots_q;
    logic [31:0] threshold_q;

    assign entry_load = ar_load & (track_write_q[TRACK_BITS-1:0] == TRACK_BITS'(i));

    cowes_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= ar_is_data;
      last_q <= ar_is_data ? 4'(data_len - 7'd1) : {2'd0, struct_len};
      slots_q <= struct_slots;
      threshold_q <= struct_threshold;
    end

    assign track_data_q[i] = data_q;
    assign track_last_q[i] = last_q;
    assign track_slots_q[i] = slots_q;
    assign track_threshold_q[i] = threshold_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      track_write_q <= '0;
      track_read_q <= '0;
    end else begin
      if (ar_load) begin
        track_write_q <= track_write_q + 1'b1;
      end
      if (track_pop) begin
        track_read_q <= track_read_q + 1'b1;
      end
    end
  end

  // Burst generator for the open inline field
  cowes_clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (burst_load),
    .test_enable (scan_en),
    .gated_clk   (burst_clk)
  );

  always_ff @(posedge burst_clk) begin
    if (field_start) begin
      burst_beat_q <= field_addr[63:6];
    end else begin
      burst_beat_q <= burst_beat_q + {51'd0, data_len};
    end
  end

  // Burst and beat of the next beat to arrive
  logic [3:0]            arrive_beat_q;
  logic [TRACK_BITS-1:0] track_arrive;
  logic                  arrive_is_data;
  logic [3:0]            arrive_slot;
  logic [31:0]           arrive_threshold;

  assign track_arrive = track_read_q[TRACK_BITS-1:0];
  assign arrive_is_data = track_data_q[track_arrive];
  assign arrive_slot = track_slots_q[track_arrive][4*arrive_beat_q[1:0] +: 4];
  assign arrive_threshold = track_threshold_q[track_arrive];

  // R buffer, two entries, written whenever ready is high
  logic         rready_q;
  logic [511:0] buffer_data_q [2];
  logic [1:0]   buffer_resp_q [2];
  logic         buffer_is_data_q [2];
  logic [3:0]   buffer_slot_q [2];
  logic [31:0]  buffer_threshold_q [2];
  logic         buffer_write_q;
  logic         buffer_read_q;
  logic [1:0]   buffer_count_q;
  logic [1:0]   buffer_count_next;
  logic         buffer_push;
  logic         buffer_pop;

  assign buffer_push = rready_q & port_open & m_axi_rvalid;

  for (genvar i = 0; i < 2; i++) begin : g_buffer
    logic entry_load;
    logic entry_clk;

    assign entry_load = rready_q & (buffer_write_q == 1'(i));

    cowes_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [511:0] data_q;
    logic [1:0]   resp_q;
    logic         is_data_q;
    logic [3:0]   slot_q;
    logic [31:0]  threshold_q;

    always_ff @(posedge entry_clk) begin
      data_q <= m_axi_rdata;
      resp_q <= m_axi_rresp;
      is_data_q <= arrive_is_data;
      slot_q <= arrive_slot;
      threshold_q <= arrive_threshold;
    end

    assign buffer_data_q[i] = data_q;
    assign buffer_resp_q[i] = resp_q;
    assign buffer_is_data_q[i] = is_data_q;
    assign buffer_slot_q[i] = slot_q;
    assign buffer_threshold_q[i] = threshold_q;
  end

  assign buffer_count_next = buffer_count_q + 2'(buffer_push) - 2'(buffer_pop);

  // Each 64-bit lane of the head data has its own copy of the read pointer
  logic [7:0] data_read_q;
  logic       read_next;

  assign read_next = buffer_read_q ^ buffer_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write_q <= 1'b0;
      buffer_read_q <= 1'b0;
      data_read_q <= '0;
      buffer_count_q <= '0;
      rready_q <= 1'b0;
    end else begin
      buffer_write_q <= buffer_write_q ^ buffer_push;
      buffer_read_q <= read_next;
      data_read_q <= data_read_q ^ {8{buffer_pop}};
      buffer_count_q <= buffer_count_next;
      rready_q <= buffer_count_next < 2'd2;
    end
  end

  assign m_axi_rready = rready_q & port_open;

  // Head fields in their own registers, loaded as the head entry will be
  // after this cycle, so the struct slot compare starts from flops.
  logic        head_valid_q;
  logic        head_is_data_q;
  logic        head_write_q;
  logic [3:0]  head_slot_q;
  logic [1:0]  head_resp_q;
  logic [31:0] head_threshold_q;
  logic        head_refill;
  logic        head_write_next;

  assign head_refill = rready_q & (buffer_write_q == read_next);
  assign head_write_next = (buffer_count_next != '0) & ~(head_refill ? arrive_is_data : buffer_is_data_q[read_next]);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      head_write_q <= 1'b0;
    end else begin
      head_valid_q <= buffer_count_next != '0;
      head_write_q <= head_write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_refill) begin
      head_is_data_q <= arrive_is_data;
      head_slot_q <= arrive_slot;
      head_resp_q <= m_axi_rresp;
      head_threshold_q <= arrive_threshold;
    end else begin
      head_is_data_q <= buffer_is_data_q[read_next];
      head_slot_q <= buffer_slot_q[read_next];
      head_resp_q <= buffer_resp_q[read_next];
      head_threshold_q <= buffer_threshold_q[read_next];
    end
  end

  // Whether the next head writes either watched slot, with each slot compared
  // against all three heads it can be before the late pop picks one
  for (genvar x = 0; x < 2; x++) begin : g_watch
    logic hit_arrive;
    logic hit_entry [2];

    assign hit_arrive = arrive_slot == watch_slot[x];
    assign hit_entry[0] = buffer_slot_q[0] == watch_slot[x];
    assign hit_entry[1] = buffer_slot_q[1] == watch_slot[x];
    assign watch_hit[x] = head_write_next & (head_refill ? hit_arrive : hit_entry[read_next]);
  end

  // Route the buffer head
  logic         head_valid;
  logic [511:0] head_data;
  logic [1:0]   head_resp;
  logic         unused_exokay;
  logic         head_is_data;

  for (genvar w = 0; w < 8; w++) begin : g_head_data
    assign head_data[64*w +: 64] = data_read_q[w] ? buffer_data_q[1][64*w +: 64] : buffer_data_q[0][64*w +: 64];
  end

  assign head_valid = head_valid_q;
  assign head_resp = head_resp_q;
  assign unused_exokay = head_resp[0];
  assign head_is_data = head_is_data_q;

  assign slot_write = head_write_q;
  assign slot_index = head_slot_q;
  assign slot_threshold = head_threshold_q;
  assign slot_data = head_data;
  assign slot_bad = head_resp[1];

  // Inline data beats
  logic        data_active_q;
  logic        data_first_q;
  logic [5:0]  data_offset_q;
  logic [31:0] data_left_q;
  logic [3:0]  data_seq_q;
  logic [27:0] data_pending_q;
  logic [6:0]  beat_room;
  logic        dat_fire;
  logic        data_drop;
  logic        data_clk;
  logic        data_load;
  logic        data_beat_done;

  assign dat_valid = head_valid & head_is_data & ~field_fail_q;
  assign dat_data = head_data;
  assign dat_offset = data_first_q ? data_offset_q : 6'd0;
  assign dat_error = head_resp[1];
  assign beat_room = 7'd64 - {1'b0, dat_offset};
  assign dat_fire = dat_valid & dat_ready;
  assign data_drop = head_valid & head_is_data & field_fail_q;
  assign data_beat_done = dat_fire | data_drop;

  always_comb begin
    dat_count = beat_room;
    if (data_left_q < {25'd0, beat_room}) begin
      dat_count = data_left_q[6:0];
    end
    if (dat_error) begin
      dat_count = '0;
    end
  end

  assign buffer_pop = slot_write | data_beat_done;
  assign track_pop = buffer_push & (arrive_beat_q == track_last_q[track_arrive]);

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_beat_q <= '0;
    end else if (track_pop) begin
      arrive_beat_q <= '0;
    end else if (buffer_push) begin
      arrive_beat_q <= arrive_beat_q + 4'd1;
    end
  end

  assign data_load = field_start | dat_fire;

  cowes_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (field_start) begin
      data_left_q <= field_bytes;
      data_offset_q <= field_addr[5:0];
      data_seq_q <= field_seq;
      data_first_q <= 1'b1;
    end else begin
      data_left_q <= data_left_q - {25'd0, dat_count};
      data_first_q <= 1'b0;
    end
  end

  // Field state: beats still to issue, beats still to arrive
  logic [27:0] pending_next;

  assign pending_next = data_pending_q + ((ar_load & ar_is_data) ? {21'd0, data_len} : 28'd0) - 28'(data_beat_done);

  // Issue an inline data read only when the staging buffer and every
  // descriptor bank keep a place for each of its beats, whatever the DMA
  // does meanwhile. The aligner's own contents take up to 9 staging beats
  // and the count arrives a cycle late, hence the 12 beyond a whole burst.
  // The aligner's data_due must also be back, so that the staging buffer
  // and the banks let their writes go first before the first AR transfer.
  logic [8:0] stage_need;

  assign stage_need = pending_next[8:0] + 9'd28;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_room_q <= 1'b0;
    end else begin
      data_room_q <= (pending_next <= 28'd32) && ({1'b0, stage_free} >= stage_need) && desc_spare && data_due;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_left_q <= '0;
      field_fail_q <= 1'b0;
      data_active_q <= 1'b0;
      data_pending_q <= '0;
    end else begin
      data_pending_q <= pending_next;
      if (field_start) begin
        burst_left_q <= field_end;
        field_fail_q <= 1'b0;
        data_active_q <= 1'b1;
      end else begin
        if (dat_fire & dat_error) begin
          burst_left_q <= '0;
          field_fail_q <= 1'b1;
        end else if (ar_load & ar_is_data) begin
          burst_left_q <= burst_left_q - {20'd0, data_len};
        end
        if (dat_fire & ~dat_error & (data_left_q == {25'd0, dat_count})) begin
          data_active_q <= 1'b0;
        end
        if (field_fail_q & (pending_next == '0) & (burst_left_q == '0)) begin
          data_active_q <= 1'b0;
        end
      end
    end
  end

  assign field_busy = data_active_q;
  assign field_active = data_active_q;
  assign field_fail = dat_fire & dat_error;
  assign field_fail_seq = data_seq_q;

  // Protocol checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!buffer_push || track_read_q != track_write_q);
      assert (!field_start || !data_active_q);
      assert (!(buffer_push && !arrive_is_data && arrive_beat_q > 4'd3));
      if (buffer_pop) begin
        assert (head_valid);
      end
    end
  end

  // The beat count already marks each burst's end
  logic unused_rlast;

  assign unused_rlast = m_axi_rlast;

endmodule
