// Emitter
module cowes_emitter #(
  parameter int NUM_LANES = 8
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     port_open,
  input  logic                     scan_en,

  // Group stream from the walker
  input  logic                     grp_valid,
  output logic                     grp_ready,
  input  logic [NUM_LANES-1:0]     grp_slot_valid,
  input  logic [NUM_LANES*2-1:0]   grp_slot_kind,
  input  logic [NUM_LANES*8-1:0]   grp_slot_field,
  input  logic [NUM_LANES*64-1:0]  grp_slot_value,
  input  logic [2:0]               grp_queue,
  input  logic                     grp_close,
  input  logic                     grp_ref,
  input  logic [63:0]              grp_ref_addr,
  input  logic [31:0]              grp_ref_bytes,
  input  logic [31:0]              grp_data_bytes,
  input  logic                     grp_last,
  input  logic [1:0]               grp_status,

  // Data stream from the walker
  input  logic                     dat_valid,
  output logic                     dat_ready,
  input  logic [511:0]             dat_data,
  input  logic [5:0]               dat_offset,
  input  logic [6:0]               dat_count,
  input  logic                     dat_error,

  // AXI4 read slave to the DMA
  input  logic                     s_axi_arvalid,
  output logic                     s_axi_arready,
  input  logic [12:0]              s_axi_araddr,
  input  logic [7:0]               s_axi_arlen,
  input  logic [2:0]               s_axi_arsize,
  input  logic [1:0]               s_axi_arburst,
  input  logic [3:0]               s_axi_arid,
  output logic                     s_axi_rvalid,
  input  logic                     s_axi_rready,
  output logic [511:0]             s_axi_rdata,
  output logic [1:0]               s_axi_rresp,
  output logic                     s_axi_rlast,
  output logic [3:0]               s_axi_rid,

  // Descriptor stream
  output logic                     desc_valid,
  input  logic                     desc_ready,
  output logic [127:0]             desc_data,

  // Room for inline data reads
  output logic [7:0]               stage_free,
  output logic                     desc_spare,
  input  logic                     field_active,
  output logic                     data_due
);

  // Encoder lanes
  logic [96*NUM_LANES-1:0] lane_bytes;
  logic [4*NUM_LANES-1:0]  lane_count;

  for (genvar i = 0; i < NUM_LANES; i++) begin : g_lane
    cowes_lane u_lane (
      .slot_valid (grp_slot_valid[i]),
      .slot_kind  (grp_slot_kind[2*i +: 2]),
      .slot_field (grp_slot_field[8*i +: 8]),
      .slot_value (grp_slot_value[64*i +: 64]),
      .lane_bytes (lane_bytes[96*i +: 96]),
      .lane_count (lane_count[4*i +: 4])
    );
  end

  // Aligner
  logic [127:0] held;
  logic         slot_free;
  logic [1:0]   slots_after;
  logic         queue_free;
  logic [1:0]   queue_after;
  logic         beat_valid;
  logic [6:0]   beat_index;
  logic [511:0] beat_data;
  logic         span_valid;
  logic [6:0]   span_beat;
  logic [10:0]  span_bytes;
  logic         span_event;
  logic         event_ref;
  logic [63:0]  event_ref_addr;
  logic [31:0]  event_ref_bytes;
  logic         event_last;
  logic [1:0]   event_status;
  logic [2:0]   span_queue;

  cowes_aligner #(
    .NUM_LANES (NUM_LANES)
  ) u_aligner (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .grp_valid       (grp_valid),
    .grp_ready       (grp_ready),
    .lane_bytes      (lane_bytes),
    .lane_count      (lane_count),
    .grp_queue       (grp_queue),
    .grp_close       (grp_close),
    .grp_ref         (grp_ref),
    .grp_ref_addr    (grp_ref_addr),
    .grp_ref_bytes   (grp_ref_bytes),
    .grp_data_bytes  (grp_data_bytes),
    .grp_last        (grp_last),
    .grp_status      (grp_status),
    .dat_valid       (dat_valid),
    .dat_ready       (dat_ready),
    .dat_data        (dat_data),
    .dat_offset      (dat_offset),
    .dat_count       (dat_count),
    .dat_error       (dat_error),
    .held            (held),
    .slot_free       (slot_free),
    .slots_after     (slots_after),
    .queue_free      (queue_free),
    .queue_after     (queue_after),
    .beat_valid      (beat_valid),
    .beat_index      (beat_index),
    .beat_data       (beat_data),
    .stage_free      (stage_free),
    .field_active    (field_active),
    .data_due        (data_due),
    .span_valid      (span_valid),
    .span_beat       (span_beat),
    .span_bytes      (span_bytes),
    .span_event      (span_event),
    .event_ref       (event_ref),
    .event_ref_addr  (event_ref_addr),
    .event_ref_bytes (event_ref_bytes),
    .event_last      (event_last),
    .event_status    (event_status),
    .span_queue      (span_queue)
  );

  // Staging buffer and read slave
  cowes_staging u_staging (
    .clk           (clk),
    .rst           (rst),
    .port_open     (port_open),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_index    (beat_index),
    .beat_data     (beat_data),
    .held          (held),
    .slot_free     (slot_free),
    .slots_after   (slots_after),
    .data_due      (data_due),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arlen   (s_axi_arlen),
    .s_axi_arsize  (s_axi_arsize),
    .s_axi_arburst (s_axi_arburst),
    .s_axi_arid    (s_axi_arid),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rlast   (s_axi_rlast),
    .s_axi_rid     (s_axi_rid)
  );

  // Builder
  logic [7:0]   bank_room;
  logic [7:0]   bank_push;
  logic [127:0] bank_data;

  cowes_builder u_builder (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .span_valid      (span_valid),
    .span_beat       (span_beat),
    .span_bytes      (span_bytes),
    .span_event      (span_event),
    .event_ref       (event_ref),
    .event_ref_addr  (event_ref_addr),
    .event_ref_bytes (event_ref_bytes),
    .event_last      (event_last),
    .event_status    (event_status),
    .span_queue      (span_queue),
    .queue_free      (queue_free),
    .queue_after     (queue_after),
    .bank_room       (bank_room),
    .bank_push       (bank_push),
    .bank_data       (bank_data)
  );

  // Descriptor banks, one per queue
  logic [7:0]   bank_spare;
  logic [7:0]   bank_take;
  logic [7:0]   bank_avail;
  logic [7:0]   bank_from_ram;
  logic [127:0] bank_head [8];
  logic [127:0] bank_read [8];

  for (genvar q = 0; q < 8; q++) begin : g_bank
    cowes_desc_bank u_bank (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .push      (bank_push[q]),
      .push_data (bank_data),
      .room      (bank_room[q]),
      .spare     (bank_spare[q]),
      .data_due  (data_due),
      .take      (bank_take[q]),
      .avail     (bank_avail[q]),
      .from_ram  (bank_from_ram[q]),
      .head_data (bank_head[q]),
      .read_data (bank_read[q])
    );
  end

  // Every bank keeps room for the descriptors of the inline data in flight
  logic desc_spare_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_spare_q <= 1'b0;
    end else begin
      desc_spare_q <= &bank_spare;
    end
  end

  assign desc_spare = desc_spare_q;

  // Descriptor output
  cowes_desc_out u_out (
    .clk        (clk),
    .rst        (rst),
    .port_open  (port_open),
    .scan_en    (scan_en),
    .avail      (bank_avail),
    .from_ram   (bank_from_ram),
    .head_data  (bank_head),
    .read_data  (bank_read),
    .take       (bank_take),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data)
  );

endmodule
