// Cowes-SER top level
module cowes_ser #(
  parameter int NUM_LANES = 8
) (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [63:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [511:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [12:0]  s_axi_araddr,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,
  input  logic [3:0]   s_axi_arid,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [511:0] s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rlast,
  output logic [3:0]   s_axi_rid,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [127:0] desc_data,

  input  logic         ring_in_valid,
  input  logic [95:0]  ring_in_flit,
  output logic         ring_out_valid,
  output logic [95:0]  ring_out_flit,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets
  logic core_rst;
  logic core_port_open;
  logic ring_rst;
  logic ring_port_open;

  cowes_reset_ctrl u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .port_open (core_port_open),
    .logic_rst (core_rst)
  );

  cowes_reset_ctrl u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .port_open (ring_port_open),
    .logic_rst (ring_rst)
  );

  // Ring node and crossing
  logic         cfg_valid;
  logic         cfg_ready;
  logic [1:0]   cfg_kind;
  logic [7:0]   cfg_row;
  logic [127:0] cfg_data;

  cowes_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_port_open (ring_port_open),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_flit   (ring_in_flit),
    .ring_out_valid (ring_out_valid),
    .ring_out_flit  (ring_out_flit),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .cfg_kind       (cfg_kind),
    .cfg_row        (cfg_row),
    .cfg_data       (cfg_data)
  );

  // Request intake
  logic         sch_wr_en;
  logic [7:0]   sch_wr_row;
  logic [127:0] sch_wr_data;
  logic         sch_rd_en;
  logic [7:0]   sch_rd_row;
  logic [127:0] sch_rd_data;
  logic         walk_idle;
  logic         obj_valid;
  logic         obj_ready;
  logic [57:0]  obj_root;
  logic [7:0]   obj_row;
  logic [2:0]   obj_queue;
  logic [31:0]  obj_threshold;

  cowes_request u_request (
    .clk           (core_clk),
    .rst           (core_rst),
    .port_open     (core_port_open),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .cfg_valid     (cfg_valid),
    .cfg_ready     (cfg_ready),
    .cfg_kind      (cfg_kind),
    .cfg_row       (cfg_row),
    .cfg_data      (cfg_data),
    .sch_wr_en     (sch_wr_en),
    .sch_wr_row    (sch_wr_row),
    .sch_wr_data   (sch_wr_data),
    .walk_idle     (walk_idle),
    .obj_valid     (obj_valid),
    .obj_ready     (obj_ready),
    .obj_root      (obj_root),
    .obj_row       (obj_row),
    .obj_queue     (obj_queue),
    .obj_threshold (obj_threshold)
  );

  // Schema table
  cowes_schema u_schema (
    .clk     (core_clk),
    .rd_en   (sch_rd_en),
    .rd_row  (sch_rd_row),
    .rd_data (sch_rd_data),
    .wr_en   (sch_wr_en),
    .wr_row  (sch_wr_row),
    .wr_data (sch_wr_data)
  );

  // Walker: fetch unit and sizing unit
  logic                     grp_valid;
  logic                     grp_ready;
  logic [NUM_LANES-1:0]     grp_slot_valid;
  logic [NUM_LANES*2-1:0]   grp_slot_kind;
  logic [NUM_LANES*8-1:0]   grp_slot_field;
  logic [NUM_LANES*64-1:0]  grp_slot_value;
  logic [2:0]               grp_queue;
  logic                     grp_close;
  logic                     grp_ref;
  logic [63:0]              grp_ref_addr;
  logic [31:0]              grp_ref_bytes;
  logic [31:0]              grp_data_bytes;
  logic                     grp_last;
  logic [1:0]               grp_status;
  logic                     dat_valid;
  logic                     dat_ready;
  logic [511:0]             dat_data;
  logic [5:0]               dat_offset;
  logic [6:0]               dat_count;
  logic                     dat_error;
  logic [7:0]               stage_free;
  logic                     desc_spare;
  logic                     field_active;
  logic                     data_due;

  cowes_walker #(
    .NUM_LANES (NUM_LANES)
  ) u_walker (
    .clk            (core_clk),
    .rst            (core_rst),
    .port_open      (core_port_open),
    .scan_en        (scan_en),
    .obj_valid      (obj_valid),
    .obj_ready      (obj_ready),
    .obj_root       (obj_root),
    .obj_row        (obj_row),
    .obj_queue      (obj_queue),
    .obj_threshold  (obj_threshold),
    .walk_idle      (walk_idle),
    .sch_rd_en      (sch_rd_en),
    .sch_rd_row     (sch_rd_row),
    .sch_rd_data    (sch_rd_data),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .grp_valid      (grp_valid),
    .grp_ready      (grp_ready),
    .grp_slot_valid (grp_slot_valid),
    .grp_slot_kind  (grp_slot_kind),
    .grp_slot_field (grp_slot_field),
    .grp_slot_value (grp_slot_value),
    .grp_queue      (grp_queue),
    .grp_close      (grp_close),
    .grp_ref        (grp_ref),
    .grp_ref_addr   (grp_ref_addr),
    .grp_ref_bytes  (grp_ref_bytes),
    .grp_data_bytes (grp_data_bytes),
    .grp_last       (grp_last),
    .grp_status     (grp_status),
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

  // Encoder lanes, aligner, staging buffer, builder and banks
  cowes_emitter #(
    .NUM_LANES (NUM_LANES)
  ) u_emitter (
    .clk            (core_clk),
    .rst            (core_rst),
    .port_open      (core_port_open),
    .scan_en        (scan_en),
    .grp_valid      (grp_valid),
    .grp_ready      (grp_ready),
    .grp_slot_valid (grp_slot_valid),
    .grp_slot_kind  (grp_slot_kind),
    .grp_slot_field (grp_slot_field),
    .grp_slot_value (grp_slot_value),
    .grp_queue      (grp_queue),
    .grp_close      (grp_close),
    .grp_ref        (grp_ref),
    .grp_ref_addr   (grp_ref_addr),
    .grp_ref_bytes  (grp_ref_bytes),
    .grp_data_bytes (grp_data_bytes),
    .grp_last       (grp_last),
    .grp_status     (grp_status),
    .dat_valid      (dat_valid),
    .dat_ready      (dat_ready),
    .dat_data       (dat_data),
    .dat_offset     (dat_offset),
    .dat_count      (dat_count),
    .dat_error      (dat_error),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arlen    (s_axi_arlen),
    .s_axi_arsize   (s_axi_arsize),
    .s_axi_arburst  (s_axi_arburst),
    .s_axi_arid     (s_axi_arid),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rlast    (s_axi_rlast),
    .s_axi_rid      (s_axi_rid),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .stage_free     (stage_free),
    .desc_spare     (desc_spare),
    .field_active   (field_active),
    .data_due       (data_due)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
