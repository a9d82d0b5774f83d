// Walker with fetch and sizing units
module cowes_walker #(
  parameter int NUM_LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    port_open,
  input  logic                    scan_en,

  input  logic                    obj_valid,
  output logic                    obj_ready,
  input  logic [57:0]             obj_root,
  input  logic [7:0]              obj_row,
  input  logic [2:0]              obj_queue,
  input  logic [31:0]             obj_threshold,
  output logic                    walk_idle,

  output logic                    sch_rd_en,
  output logic [7:0]              sch_rd_row,
  input  logic [127:0]            sch_rd_data,

  output logic                    m_axi_arvalid,
  input  logic                    m_axi_arready,
  output logic [63:0]             m_axi_araddr,
  output logic [7:0]              m_axi_arlen,
  input  logic                    m_axi_rvalid,
  output logic                    m_axi_rready,
  input  logic [511:0]            m_axi_rdata,
  input  logic [1:0]              m_axi_rresp,
  input  logic                    m_axi_rlast,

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
  output logic [1:0]              grp_status,

  output logic                    dat_valid,
  input  logic                    dat_ready,
  output logic [511:0]            dat_data,
  output logic [5:0]              dat_offset,
  output logic [6:0]              dat_count,
  output logic                    dat_error,
  input  logic [7:0]              stage_free,
  input  logic                    desc_spare,
  output logic                    field_active,
  input  logic                    data_due
);

  // Rows from fetch to sizing
  logic         row_valid;
  logic         row_ready;
  logic [1:0]   row_synthetic;
  logic [1:0]   row_status;
  logic [4:0]   row_index;
  logic [4:0]   row_depth;
  logic         row_size_mode;
  logic [3:0]   row_seq;
  logic [2:0]   row_queue;
  logic         row_last;
  logic         row_object_first;
  logic [7:0]   row_last_bits;
  logic [23:0]  row_kind;
  logic [511:0] row_value;
  logic [255:0] row_aux;
  logic [7:0]   row_ref;

  // Walk events and object state
  logic         event_valid;
  logic         event_descend;
  logic [63:6]  event_address;
  logic [7:0]   event_row;
  logic [4:0]   event_row_index;
  logic [2:0]   event_entry;
  logic         event_entry_last;
  logic [15:0]  dead;
  logic         object_accept;
  logic [3:0]   object_accept_seq;

  // Inline fields
  logic         field_start;
  logic [63:0]  field_addr;
  logic [31:0]  field_bytes;
  logic [3:0]   field_seq;
  logic         field_busy;
  logic         field_fail;
  logic [3:0]   field_fail_seq;

  // Length stack and store
  logic         sum_valid;
  logic [6:0]   sum_small;
  logic [255:0] sum_lengths;
  logic         stack_clear;
  logic         stack_push;
  logic [7:0]   stack_push_index;
  logic         stack_pop;
  logic         stack_pop_long_tag;
  logic [32:0]  stack_top_length;
  logic [7:0]   stack_top_index;
  logic [4:0]   stack_level;
  logic         store_enable;
  logic         store_write;
  logic [7:0]   store_address;
  logic [31:0]  store_write_data;
  logic [1:0]   store_slot;
  logic [31:0]  store_read_data;

  cowes_fetch u_fetch (
    .clk                (clk),
    .rst                (rst),
    .port_open          (port_open),
    .scan_en            (scan_en),
    .obj_valid          (obj_valid),
    .obj_ready          (obj_ready),
    .obj_root           (obj_root),
    .obj_row            (obj_row),
    .obj_queue          (obj_queue),
    .obj_threshold      (obj_threshold),
    .walk_idle          (walk_idle),
    .sch_rd_en          (sch_rd_en),
    .sch_rd_row         (sch_rd_row),
    .sch_rd_data        (sch_rd_data),
    .m_axi_arvalid      (m_axi_arvalid),
    .m_axi_arready      (m_axi_arready),
    .m_axi_araddr       (m_axi_araddr),
    .m_axi_arlen        (m_axi_arlen),
    .m_axi_rvalid       (m_axi_rvalid),
    .m_axi_rready       (m_axi_rready),
    .m_axi_rdata        (m_axi_rdata),
    .m_axi_rresp        (m_axi_rresp),
    .m_axi_rlast        (m_axi_rlast),
    .dat_valid          (dat_valid),
    .dat_ready          (dat_ready),
    .dat_data           (dat_data),
    .dat_offset         (dat_offset),
    .dat_count          (dat_count),
    .dat_error          (dat_error),
    .stage_free         (stage_free),
    .desc_spare         (desc_spare),
    .field_active       (field_active),
    .data_due           (data_due),
    .row_valid          (row_valid),
    .row_ready          (row_ready),
    .row_synthetic      (row_synthetic),
    .row_status         (row_status),
    .row_index          (row_index),
    .row_depth          (row_depth),
    .row_size_mode      (row_size_mode),
    .row_seq            (row_seq),
    .row_queue          (row_queue),
    .row_last           (row_last),
    .row_object_first   (row_object_first),
    .row_last_bits      (row_last_bits),
    .row_kind           (row_kind),
    .row_value          (row_value),
    .row_aux            (row_aux),
    .row_ref            (row_ref),
    .event_valid        (event_valid),
    .event_descend      (event_descend),
    .event_address      (event_address),
    .event_row          (event_row),
    .event_row_index    (event_row_index),
    .event_entry        (event_entry),
    .event_entry_last   (event_entry_last),
    .dead               (dead),
    .sum_pending        (sum_valid),
    .object_accept      (object_accept),
    .object_accept_seq  (object_accept_seq),
    .field_start        (field_start),
    .field_addr         (field_addr),
    .field_bytes        (field_bytes),
    .field_seq          (field_seq),
    .field_busy         (field_busy),
    .field_fail         (field_fail),
    .field_fail_seq     (field_fail_seq),
    .stack_clear        (stack_clear),
    .stack_push         (stack_push),
    .stack_push_index   (stack_push_index),
    .stack_pop          (stack_pop),
    .stack_pop_long_tag (stack_pop_long_tag),
    .stack_top_length   (stack_top_length),
    .stack_top_index    (stack_top_index),
    .store_enable       (store_enable),
    .store_write        (store_write),
    .store_address      (store_address),
    .store_write_data   (store_write_data),
    .store_slot         (store_slot),
    .store_read_data    (store_read_data)
  );

  cowes_sizer #(
    .NUM_LANES (NUM_LANES)
  ) u_sizer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .row_valid        (row_valid),
    .row_ready        (row_ready),
    .row_synthetic    (row_synthetic),
    .row_status       (row_status),
    .row_index        (row_index),
    .row_depth        (row_depth),
    .row_size_mode    (row_size_mode),
    .row_seq          (row_seq),
    .row_queue        (row_queue),
    .row_last         (row_last),
    .row_object_first (row_object_first),
    .row_last_bits    (row_last_bits),
    .row_kind         (row_kind),
    .row_value        (row_value),
    .row_aux          (row_aux),
    .row_ref          (row_ref),
    .event_valid      (event_valid),
    .event_descend    (event_descend),
    .event_address    (event_address),
    .event_row        (event_row),
    .event_row_index  (event_row_index),
    .event_entry      (event_entry),
    .event_entry_last (event_entry_last),
    .dead             (dead),
    .object_accept    (object_accept),
    .object_accept_seq(object_accept_seq),
    .sum_valid        (sum_valid),
    .sum_small        (sum_small),
    .sum_lengths      (sum_lengths),
    .field_start      (field_start),
    .field_addr       (field_addr),
    .field_bytes      (field_bytes),
    .field_seq        (field_seq),
    .field_busy       (field_busy),
    .field_fail       (field_fail),
    .field_fail_seq   (field_fail_seq),
    .grp_valid        (grp_valid),
    .grp_ready        (grp_ready),
    .grp_slot_valid   (grp_slot_valid),
    .grp_slot_kind    (grp_slot_kind),
    .grp_slot_field   (grp_slot_field),
    .grp_slot_value   (grp_slot_value),
    .grp_queue        (grp_queue),
    .grp_close        (grp_close),
    .grp_ref          (grp_ref),
    .grp_ref_addr     (grp_ref_addr),
    .grp_ref_bytes    (grp_ref_bytes),
    .grp_data_bytes   (grp_data_bytes),
    .grp_last         (grp_last),
    .grp_status       (grp_status)
  );

  cowes_length_stack u_stack (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .clear        (stack_clear),
    .push         (stack_push),
    .push_index   (stack_push_index),
    .add          (sum_valid),
    .add_small    (sum_small),
    .add_lengths  (sum_lengths),
    .pop          (stack_pop),
    .pop_long_tag (stack_pop_long_tag),
    .top_length   (stack_top_length),
    .top_index    (stack_top_index),
    .level        (stack_level)
  );

  // Length store, one macro per object slot (sequence number mod 4)
  logic [31:0] store_data [4];
  logic [1:0]  store_slot_q;

  for (genvar i = 0; i < 4; i++) begin : g_store
    cowes_sram_256x32 u_lengths (
      .clk        (clk),
      .enable     (store_enable & (store_slot == 2'(i))),
      .write      (store_write),
      .address    (store_address),
      .write_data (store_write_data),
      .read_data  (store_data[i])
    );
  end

  always_ff @(posedge clk) begin
    if (store_enable) begin
      store_slot_q <= store_slot;
    end
  end

  assign store_read_data = store_data[store_slot_q];

  // The stack level is checked by the walk control's own depth count
  logic unused_level;

  assign unused_level = ^stack_level;

endmodule
