// Sizing length stack
module cowes_length_stack #(
  parameter int DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         clear,

  input  logic         push,
  input  logic [7:0]   push_index,

  input  logic         add,
  input  logic [6:0]   add_small,
  input  logic [255:0] add_lengths,

  input  logic         pop,
  input  logic         pop_long_tag,

  output logic [32:0]  top_length,
  output logic [7:0]   top_index,
  output logic [4:0]   level
);

  localparam int LEVEL_BITS = 41;

  // Top and parent levels in registers, the rest below them
  logic [4:0]            level_q;
  logic [32:0]           top_length_q;
  logic [7:0]            top_index_q;
  logic [LEVEL_BITS-1:0] parent_q;
  logic [LEVEL_BITS-1:0] below_q [DEPTH-2];
  logic [LEVEL_BITS-1:0] grandparent;

  always_comb begin
    grandparent = '0;
    for (int i = 0; i < DEPTH - 2; i++) begin
      if (level_q == 5'(i + 3)) begin
        grandparent = below_q[i];
      end
    end
  end

  // Row sizes into the top level
  logic [35:0] row_sum;
  logic [35:0] added;

  always_comb begin
    row_sum = {29'd0, add_small};
    for (int i = 0; i < 8; i++) begin
      row_sum = row_sum + {4'd0, add_lengths[32*i +: 32]};
    end
  end

  assign added = {3'd0, top_length_q} + row_sum;

  // Child total: length, varint of the length, and the tag
  logic [2:0]  length_varint;
  logic [33:0] child_total;
  logic [33:0] parent_sum;

  always_comb begin
    length_varint = 3'd1;
    if (top_length_q[31:7] != '0) begin
      length_varint = 3'd2;
    end
    if (top_length_q[31:14] != '0) begin
      length_varint = 3'd3;
    end
    if (top_length_q[31:21] != '0) begin
      length_varint = 3'd4;
    end
    if (top_length_q[31:28] != '0) begin
      length_varint = 3'd5;
    end
  end

  assign child_total = {2'd0, top_length_q[31:0]} + {31'd0, length_varint} + (pop_long_tag ? 34'd2 : 34'd1);
  assign parent_sum = {1'b0, parent_q[40:8]} + child_total;

  // Top of stack
  logic        top_load;
  logic        top_clk;
  logic [32:0] top_length_next;
  logic [7:0]  top_index_next;

  always_comb begin
    top_length_next = top_length_q;
    top_index_next = top_index_q;
    if (push) begin
      top_length_next = '0;
      top_index_next = push_index;
    end else if (add) begin
      top_length_next = {top_length_q[32] | (added[35:32] != '0), added[31:0]};
    end else if (pop) begin
      top_length_next = {top_length_q[32] | (parent_sum[33:32] != '0), parent_sum[31:0]};
      top_index_next = parent_q[7:0];
    end
  end

  assign top_load = push | add | pop;

  cowes_clock_gate u_top_gate (
    .clk         (clk),
    .enable      (top_load),
    .test_enable (scan_en),
    .gated_clk   (top_clk)
  );

  always_ff @(posedge top_clk) begin
    top_length_q <= top_length_next;
    top_index_q <= top_index_next;
  end

  // Parent level
  logic parent_load;
  logic parent_clk;

  assign parent_load = push | pop;

  cowes_clock_gate u_parent_gate (
    .clk         (clk),
    .enable      (parent_load),
    .test_enable (scan_en),
    .gated_clk   (parent_clk)
  );

  always_ff @(posedge parent_clk) begin
    if (push) begin
      parent_q <= {top_length_q, top_index_q};
    end else begin
      parent_q <= grandparent;
    end
  end

  // Levels below the parent, saved on a push
  for (genvar i = 0; i < DEPTH - 2; i++) begin : g_below
    logic                  below_load;
    logic                  below_clk;
    logic [LEVEL_BITS-1:0] saved_q;

    assign below_load = push & (level_q == 5'(i + 2));

    cowes_clock_gate u_below_gate (
      .clk         (clk),
      .enable      (below_load),
      .test_enable (scan_en),
      .gated_clk   (below_clk)
    );

    always_ff @(posedge below_clk) begin
      saved_q <= parent_q;
    end

    assign below_q[i] = saved_q;
  end

  // Level count
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      level_q <= '0;
    end else if (push) begin
      level_q <= level_q + 5'd1;
    end else if (pop) begin
      level_q <= level_q - 5'd1;
    end
  end

  assign top_length = top_length_q;
  assign top_index = top_index_q;
  assign level = level_q;

  // One operation a cycle, within the depth
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (32'(push) + 32'(add) + 32'(pop) <= 1);
      assert (!push || level_q < 5'(DEPTH));
      assert (!pop || level_q != '0);
    end
  end

endmodule
