// Descriptor output
module cowes_desc_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_open,
  input  logic         scan_en,

  // Banks
  input  logic [7:0]   avail,
  input  logic [7:0]   from_ram,
  input  logic [127:0] head_data [8],
  input  logic [127:0] read_data [8],
  output logic [7:0]   take,

  // Descriptor stream
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [127:0] desc_data
);

  logic [2:0]   last_q;
  logic         sent_valid_q;
  logic [2:0]   sent_bank_q;
  logic         sent_ram_q;
  logic [127:0] bypass_q;
  logic [2:0]   queue_valid_q;
  logic [127:0] queue_data_q [3];

  // Pick the next bank after the last one served. The grant is the first
  // available bank above it, or else the first available bank from 0.
  logic         can_pick;
  logic         picked;
  logic [2:0]   pick;
  logic [1:0]   queue_count;
  logic [7:0]   upper;
  logic [7:0]   upper_first;
  logic [7:0]   avail_first;
  logic [7:0]   grant;

  assign queue_count = {1'b0, queue_valid_q[0]} + {1'b0, queue_valid_q[1]} + {1'b0, queue_valid_q[2]};
  assign can_pick    = ({1'b0, queue_count} + {2'd0, sent_valid_q}) <= 3'd2;
  assign upper       = avail & ~((8'd2 << last_q) - 8'd1);

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      upper_first[bank] = upper[bank] && (upper & ((8'd1 << bank) - 8'd1)) == 8'd0;
      avail_first[bank] = avail[bank] && (avail & ((8'd1 << bank) - 8'd1)) == 8'd0;
    end
  end

  assign grant  = (upper != 8'd0) ? upper_first : avail_first;
  assign picked = avail != 8'd0;

  always_comb begin
    pick = last_q;
    for (int bank = 0; bank < 8; bank++) begin
      if (grant[bank]) begin
        pick = 3'(bank);
      end
    end
  end

  assign take = can_pick ? grant : 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_q       <= 3'd7;
      sent_valid_q <= 1'b0;
    end else begin
      sent_valid_q <= can_pick && picked;
      if (can_pick && picked) begin
        last_q <= pick;
      end
    end
    sent_bank_q <= pick;
    sent_ram_q  <= from_ram[pick];
  end

  logic bypass_clk;

  cowes_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (can_pick && picked && !from_ram[pick]),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_q <= head_data[pick];
  end

  // Queue in the output register and two skid entries
  logic         arrive_valid;
  logic [127:0] arrive_data;
  logic         pop;
  logic [2:0]   valid_after;
  logic [2:0]   load;
  logic [127:0] load_data [3];

  assign arrive_valid = sent_valid_q;
  assign arrive_data  = sent_ram_q ? read_data[sent_bank_q] : bypass_q;
  assign desc_valid   = queue_valid_q[0] && port_open;
  assign desc_data    = queue_data_q[0];
  assign pop          = desc_valid && desc_ready;
  assign valid_after  = pop ? {1'b0, queue_valid_q[2:1]} : queue_valid_q;

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      logic shift_in;
      logic push_here;

      shift_in     = pop && e < 2 && queue_valid_q[(e < 2) ? e + 1 : e];
      push_here    = arrive_valid && !valid_after[e] && (e == 0 || valid_after[(e > 0) ? e - 1 : e]);
      load[e]      = shift_in || push_here;
      load_data[e] = shift_in ? queue_data_q[(e < 2) ? e + 1 : e] : arrive_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid_q <= 3'b000;
    end else begin
      queue_valid_q <= valid_after | load;
    end
  end

  for (genvar e = 0; e < 3; e++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data_q;

    cowes_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= load_data[e];
    end

    assign queue_data_q[e] = data_q;
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!rst && arrive_valid) begin
      output_has_room: assert (valid_after != 3'b111);
    end
  end

endmodule
