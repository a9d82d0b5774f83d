// Ring to core crossing FIFO
module cowes_ring_fifo (
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         wr_en,
  input  logic [1:0]   wr_kind,
  input  logic [7:0]   wr_row,
  input  logic [127:0] wr_data,
  output logic         wr_full,
  output logic         wr_core_rst,

  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [1:0]   rd_kind,
  output logic [7:0]   rd_row,
  output logic [127:0] rd_data
);

  localparam int DEPTH = 4;
  localparam int ENTRY_BITS = 138;

  logic [ENTRY_BITS-1:0] entry [DEPTH];
  logic [ENTRY_BITS-1:0] head;
  logic [2:0]            wr_bin_q;
  logic [2:0]            wr_gray_q;
  logic [2:0]            rd_bin_q;
  logic [2:0]            rd_gray_q;

  // Synchronize each reset into the other domain
  logic core_rst_ring;
  logic ring_rst_core;
  logic wr_rst;
  logic rd_rst;

  cowes_sync #(
    .WIDTH (1)
  ) u_core_rst_sync (
    .clk      (ring_clk),
    .async_in (core_rst),
    .sync_out (core_rst_ring)
  );

  cowes_sync #(
    .WIDTH (1)
  ) u_ring_rst_sync (
    .clk      (core_clk),
    .async_in (ring_rst),
    .sync_out (ring_rst_core)
  );

  // Hold each side empty until both domains are out of reset. On a ring
  // reset the reader resets a ring cycle before the write pointer moves.
  // On a core reset the writer may see the read pointer return to zero
  // just before the reset itself, and take one write that is then lost.
  assign wr_rst = ring_rst | core_rst_ring;
  assign rd_rst = core_rst | ring_rst_core;

  assign wr_core_rst = core_rst_ring;

  // Advance the write pointer
  logic [2:0] wr_bin_next;
  logic [2:0] rd_gray_ring;
  logic       full;
  logic       push;

  cowes_sync #(
    .WIDTH (3)
  ) u_rd_gray_sync (
    .clk      (ring_clk),
    .async_in (rd_gray_q),
    .sync_out (rd_gray_ring)
  );

  assign full = (wr_gray_q[2:1] == ~rd_gray_ring[2:1]) & (wr_gray_q[0] == rd_gray_ring[0]);
  assign push = wr_en & ~full & ~wr_rst;
  assign wr_bin_next = wr_bin_q + 3'd1;

  always_ff @(posedge ring_clk) begin
    if (wr_rst) begin
      wr_bin_q <= '0;
      wr_gray_q <= '0;
    end else if (push) begin
      wr_bin_q <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  assign wr_full = full & ~wr_rst;

  // Store the entries in the ring domain
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_load;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_q;

    assign entry_load = push & (wr_bin_q[1:0] == 2'(i));

    cowes_clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {wr_kind, wr_row, wr_data};
    end

    assign entry[i] = entry_q;
  end

  // Advance the read pointer
  logic [2:0] rd_bin_next;
  logic [2:0] wr_gray_core;
  logic       pop;

  cowes_sync #(
    .WIDTH (3)
  ) u_wr_gray_sync (
    .clk      (core_clk),
    .async_in (wr_gray_q),
    .sync_out (wr_gray_core)
  );

  assign rd_valid = (rd_gray_q != wr_gray_core) & ~rd_rst;
  assign pop = rd_valid & rd_ready;
  assign rd_bin_next = rd_bin_q + 3'd1;

  always_ff @(posedge core_clk) begin
    if (rd_rst) begin
      rd_bin_q <= '0;
      rd_gray_q <= '0;
    end else if (pop) begin
      rd_bin_q <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // Read the head entry straight from the ring-domain registers. It was
  // written before its write pointer crossed, and stays until popped.
  assign head = entry[rd_bin_q[1:0]];
  assign rd_kind = head[137:136];
  assign rd_row = head[135:128];
  assign rd_data = head[127:0];

endmodule
