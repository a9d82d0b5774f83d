// Register ring node
module cowes_ring (
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         ring_port_open,
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         ring_in_valid,
  input  logic [95:0]  ring_in_flit,
  output logic         ring_out_valid,
  output logic [95:0]  ring_out_flit,

  output logic         cfg_valid,
  input  logic         cfg_ready,
  output logic [1:0]   cfg_kind,
  output logic [7:0]   cfg_row,
  output logic [127:0] cfg_data
);

  localparam logic [1:0] STATE_OUT = 2'd0;
  localparam logic [1:0] STATE_TAKEN = 2'd1;
  localparam logic [1:0] STATE_REFUSED = 2'd2;

  localparam logic [15:0] ADDR_THRESHOLD = 16'h0000;
  localparam logic [15:0] ADDR_BEGIN = 16'h0001;
  localparam logic [15:0] ADDR_END = 16'h0002;
  localparam logic [15:0] ADDR_STATUS = 16'h0003;
  localparam logic [6:0]  ADDR_ROW_PAGE = 7'h08;

  localparam logic [1:0] KIND_THRESHOLD = 2'd0;
  localparam logic [1:0] KIND_BEGIN = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [1:0] KIND_ROW = 2'd3;

  // Split the incoming flit
  logic [1:0]  in_state;
  logic        in_write;
  logic [7:0]  in_hops;
  logic [15:0] in_address;
  logic [63:0] in_data;

  assign in_state = ring_in_flit[95:94];
  assign in_write = ring_in_flit[93];
  assign in_hops = ring_in_flit[87:80];
  assign in_address = ring_in_flit[79:64];
  assign in_data = ring_in_flit[63:0];

  // Pick out flits for this node
  logic outbound;
  logic for_node;
  logic node_read;
  logic node_write;

  assign outbound = ring_in_valid & (in_state == STATE_OUT);
  assign for_node = outbound & (in_hops == 8'd0);
  assign node_read = for_node & ~in_write;
  assign node_write = for_node & in_write;

  // Decode the register address
  logic       hit_threshold;
  logic       hit_begin;
  logic       hit_end;
  logic       hit_status;
  logic       hit_row;
  logic       hit_row_low;
  logic       hit_row_high;
  logic [7:0] row_index;

  assign hit_threshold = in_address == ADDR_THRESHOLD;
  assign hit_begin = in_address == ADDR_BEGIN;
  assign hit_end = in_address == ADDR_END;
  assign hit_status = in_address == ADDR_STATUS;
  assign hit_row = in_address[15:9] == ADDR_ROW_PAGE;
  assign hit_row_low = hit_row & ~in_address[0];
  assign hit_row_high = hit_row & in_address[0];
  assign row_index = in_address[8:1];

  // Take or refuse a write
  logic        low_waiting_q;
  logic [7:0]  low_row_q;
  logic [63:0] low_data_q;
  logic        core_in_reset;
  logic        fifo_full;
  logic        pair_allowed;
  logic        take;

  assign pair_allowed = low_waiting_q ? hit_row_high & (row_index == low_row_q) : ~hit_row_high;
  assign take = node_write & ~core_in_reset & ~fifo_full & pair_allowed;

  // Queue entries for the core
  logic         push;
  logic [1:0]   push_kind;
  logic [127:0] push_data;

  assign push = take & (hit_threshold | hit_begin | hit_end | hit_row_high);

  always_comb begin
    push_kind = KIND_THRESHOLD;
    if (hit_begin) begin
      push_kind = KIND_BEGIN;
    end
    if (hit_end) begin
      push_kind = KIND_END;
    end
    if (hit_row_high) begin
      push_kind = KIND_ROW;
    end
  end

  assign push_data = hit_row_high ? {in_data, low_data_q} : {64'd0, in_data};

  // Hold the low half of a row
  logic low_load;
  logic low_clk;

  assign low_load = take & hit_row_low;

  always_ff @(posedge ring_clk) begin
    if (ring_rst | core_in_reset) begin
      low_waiting_q <= 1'b0;
    end else if (take) begin
      low_waiting_q <= hit_row_low;
    end
  end

  cowes_clock_gate u_low_gate (
    .clk         (ring_clk),
    .enable      (low_load),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_row_q <= row_index;
    low_data_q <= in_data;
  end

  // Build the outgoing flit
  logic [63:0] status_value;
  logic [1:0]  out_state;
  logic [7:0]  out_hops;
  logic [63:0] out_data;
  logic        out_valid_q;
  logic [95:0] out_flit_q;
  logic        flit_clk;

  assign status_value = {61'd0, low_waiting_q, fifo_full, core_in_reset};

  always_comb begin
    out_state = in_state;
    out_hops = in_hops;
    out_data = in_data;
    if (outbound & ~for_node) begin
      out_hops = in_hops - 8'd1;
    end
    if (node_read) begin
      out_state = STATE_TAKEN;
      out_data = hit_status ? status_value : 64'd0;
    end
    if (node_write) begin
      out_state = take ? STATE_TAKEN : STATE_REFUSED;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= ring_in_valid;
    end
  end

  cowes_clock_gate u_flit_gate (
    .clk         (ring_clk),
    .enable      (ring_in_valid),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    out_flit_q <= {out_state, ring_in_flit[93:88], out_hops, in_address, out_data};
  end

  assign ring_out_valid = out_valid_q & ring_port_open;
  assign ring_out_flit = out_flit_q;

  // Cross into the core domain
  cowes_ring_fifo u_fifo (
    .ring_clk    (ring_clk),
    .ring_rst    (ring_rst),
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .wr_en       (push),
    .wr_kind     (push_kind),
    .wr_row      (row_index),
    .wr_data     (push_data),
    .wr_full     (fifo_full),
    .wr_core_rst (core_in_reset),
    .rd_valid    (cfg_valid),
    .rd_ready    (cfg_ready),
    .rd_kind     (cfg_kind),
    .rd_row      (cfg_row),
    .rd_data     (cfg_data)
  );

endmodule
