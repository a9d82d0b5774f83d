// Reset sequencer
module cowes_reset_ctrl (
  input  logic clk,
  input  logic rst_n_in,
  output logic port_open,
  output logic logic_rst
);

  logic rst_n_sync;
  logic port_open_q;
  logic logic_rst_q;

  cowes_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .async_in (rst_n_in),
    .sync_out (rst_n_sync)
  );

  // Close the ports, then reset the logic behind them. On release the
  // logic leaves reset one cycle before the ports open.
  always_ff @(posedge clk) begin
    port_open_q <= rst_n_sync & (port_open_q | ~logic_rst_q);
    logic_rst_q <= ~rst_n_sync & ~port_open_q;
  end

  assign port_open = port_open_q;
  assign logic_rst = logic_rst_q;

endmodule
