// Request intake
module cowes_request (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_open,
  input  logic         scan_en,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,

  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic [1:0]   cfg_kind,
  input  logic [7:0]   cfg_row,
  input  logic [127:0] cfg_data,

  output logic         sch_wr_en,
  output logic [7:0]   sch_wr_row,
  output logic [127:0] sch_wr_data,
  input  logic         walk_idle,

  output logic         obj_valid,
  input  logic         obj_ready,
  output logic [57:0]  obj_root,
  output logic [7:0]   obj_row,
  output logic [2:0]   obj_queue,
  output logic [31:0]  obj_threshold
);

  localparam int DEPTH = 4;
  localparam int ENTRY_BITS = 101;

  localparam logic [1:0] KIND_THRESHOLD = 2'd0;
  localparam logic [1:0] KIND_BEGIN = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [1:0] KIND_ROW = 2'd3;

  localparam logic [31:0] THRESHOLD_RESET = 32'd64;

  // Decode the config entry
  logic cfg_threshold;
  logic cfg_begin;
  logic cfg_end;
  logic cfg_row_write;
  logic row_write_q;

  assign cfg_threshold = cfg_valid & (cfg_kind == KIND_THRESHOLD);
  assign cfg_begin = cfg_valid & (cfg_kind == KIND_BEGIN);
  assign cfg_end = cfg_valid & (cfg_kind == KIND_END);
  assign cfg_row_write = cfg_valid & (cfg_kind == KIND_ROW);
  assign cfg_ready = cfg_valid & (~cfg_row_write | row_write_q);

  // Load the threshold
  logic        threshold_load;
  logic        threshold_clk;
  logic [31:0] threshold_q;

  assign threshold_load = rst | cfg_threshold;

  cowes_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (threshold_load),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (rst) begin
      threshold_q <= THRESHOLD_RESET;
    end else begin
      threshold_q <= cfg_data[31:0];
    end
  end

  // Track the schema update and hold the intake
  logic update_open_q;
  logic update_open_next;
  logic hold_q;
  logic hold_next;

  always_comb begin
    update_open_next = update_open_q;
    if (cfg_begin) begin
      update_open_next = 1'b1;
    end
    if (cfg_end) begin
      update_open_next = 1'b0;
    end
  end

  assign hold_next = update_open_next | (cfg_row_write & ~row_write_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      update_open_q <= 1'b0;
      hold_q <= 1'b0;
    end else begin
      update_open_q <= update_open_next;
      hold_q <= hold_next;
    end
  end

  // Write a row once the intake is held and the walker has drained. Test
  // hold_q rather than hold_next, so that a request taken in the cycle the
  // hold starts is already in the queue. The row stays at the FIFO head
  // until the write pops it.
  logic [DEPTH-1:0] slot_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_write_q <= 1'b0;
    end else begin
      row_write_q <= cfg_row_write & hold_q & ~slot_valid_q[0] & walk_idle & ~row_write_q;
    end
  end

  assign sch_wr_en = row_write_q;
  assign sch_wr_row = cfg_row;
  assign sch_wr_data = cfg_data;

  // Count the queued requests, filling from slot 0 up
  logic             req_ready_q;
  logic             push;
  logic             pop;
  logic [DEPTH-1:0] shifted;
  logic [DEPTH-1:0] push_slot;
  logic [DEPTH-1:0] slot_valid_next;

  assign req_ready = req_ready_q & port_open;
  assign push = req_valid & req_ready;
  assign pop = slot_valid_q[0] & obj_ready;
  assign shifted = pop ? {1'b0, slot_valid_q[DEPTH-1:1]} : slot_valid_q;
  assign push_slot = push ? ~shifted & {shifted[DEPTH-2:0], 1'b1} : '0;
  assign slot_valid_next = shifted | push_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid_q <= '0;
      req_ready_q <= 1'b0;
    end else begin
      slot_valid_q <= slot_valid_next;
      req_ready_q <= ~slot_valid_next[DEPTH-1] & ~hold_next;
    end
  end

  // Store the requests, shifting towards slot 0
  logic [ENTRY_BITS-1:0] req_entry;
  logic [ENTRY_BITS-1:0] slot [DEPTH];

  assign req_entry = {threshold_q, req_data[74:72], req_data[71:64], req_data[63:6]};

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic                  shift_in;
    logic                  slot_load;
    logic                  slot_clk;
    logic [ENTRY_BITS-1:0] slot_next;
    logic [ENTRY_BITS-1:0] slot_q;

    // Select the next slot by its valid bit alone. While it is valid this
    // slot loads only by shifting, which keeps obj_ready off the data mux.
    if (i < DEPTH - 1) begin : g_inner
      assign shift_in = pop & slot_valid_q[i+1];
      assign slot_next = slot_valid_q[i+1] ? slot[i+1] : req_entry;
    end else begin : g_last
      assign shift_in = 1'b0;
      assign slot_next = req_entry;
    end

    assign slot_load = shift_in | push_slot[i];

    cowes_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= slot_next;
    end

    assign slot[i] = slot_q;
  end

  assign obj_valid = slot_valid_q[0];
  assign obj_root = slot[0][57:0];
  assign obj_row = slot[0][65:58];
  assign obj_queue = slot[0][68:66];
  assign obj_threshold = slot[0][100:69];

  // Mark the ignored request bits as unused
  logic unused_req_bits;

  assign unused_req_bits = ^{req_data[127:75], req_data[5:0]};

  // Check the queue bound and the walker's side of the row write
  a_no_push_when_full: assert property (@(posedge clk) disable iff (rst) push |-> !slot_valid_q[DEPTH-1]);
  a_write_drained: assert property (@(posedge clk) disable iff (rst) sch_wr_en |-> !obj_valid && walk_idle);

endmodule
