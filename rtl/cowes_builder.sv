// Descriptor builder
module cowes_builder (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Closed span from the aligner
  input  logic         span_valid,
  input  logic [6:0]   span_beat,
  input  logic [10:0]  span_bytes,
  input  logic         span_event,
  input  logic         event_ref,
  input  logic [63:0]  event_ref_addr,
  input  logic [31:0]  event_ref_bytes,
  input  logic         event_last,
  input  logic [1:0]   event_status,
  input  logic [2:0]   span_queue,

  // Queue state for the aligner
  output logic         queue_free,
  output logic [1:0]   queue_after,

  // Bank write
  input  logic [7:0]   bank_room,
  output logic [7:0]   bank_push,
  output logic [127:0] bank_data
);

  logic [2:0]  entry_valid_q;
  logic [6:0]  entry_beat_q [3];
  logic [10:0] entry_bytes_q [3];
  logic        entry_event_q [3];
  logic        entry_ref_q [3];
  logic [63:0] entry_ref_addr_q [3];
  logic [31:0] entry_ref_bytes_q [3];
  logic        entry_last_q [3];
  logic [1:0]  entry_status_q [3];
  logic [2:0]  entry_queue_q [3];
  logic [2:0]  write_ptr_q;
  logic [2:0]  read_ptr_q;
  logic        release_head;

  assign queue_free = !(&entry_valid_q);

  // Entry fields load every cycle while the entry is free, so the
  // reference path into them carries no enable from the aligner.
  for (genvar e = 0; e < 3; e++) begin : g_entry
    logic        entry_clk;
    logic [6:0]  beat_q;
    logic [10:0] bytes_q;
    logic        event_q;
    logic        ref_q;
    logic [63:0] ref_addr_q;
    logic [31:0] ref_bytes_q;
    logic        last_q;
    logic [1:0]  status_q;
    logic [2:0]  queue_q;

    cowes_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (!entry_valid_q[e] && write_ptr_q[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat_q      <= span_beat;
      bytes_q     <= span_bytes;
      event_q     <= span_event;
      ref_q       <= event_ref;
      ref_addr_q  <= event_ref_addr;
      ref_bytes_q <= event_ref_bytes;
      last_q      <= event_last;
      status_q    <= event_status;
      queue_q     <= span_queue;
    end

    assign entry_beat_q[e]      = beat_q;
    assign entry_bytes_q[e]     = bytes_q;
    assign entry_event_q[e]     = event_q;
    assign entry_ref_q[e]       = ref_q;
    assign entry_ref_addr_q[e]  = ref_addr_q;
    assign entry_ref_bytes_q[e] = ref_bytes_q;
    assign entry_last_q[e]      = last_q;
    assign entry_status_q[e]    = status_q;
    assign entry_queue_q[e]     = queue_q;
  end

  // Read the head entry
  logic        head_valid;
  logic [6:0]  head_beat;
  logic [10:0] head_bytes;
  logic        head_ref;
  logic [63:0] head_ref_addr;
  logic [31:0] head_ref_bytes;
  logic        head_last;
  logic [1:0]  head_status;
  logic [2:0]  head_queue;

  always_comb begin
    head_valid     = 1'b0;
    head_beat      = 7'd0;
    head_bytes     = 11'd0;
    head_ref       = 1'b0;
    head_ref_addr  = 64'd0;
    head_ref_bytes = 32'd0;
    head_last      = 1'b0;
    head_status    = 2'd0;
    head_queue     = 3'd0;
    for (int e = 0; e < 3; e++) begin
      if (read_ptr_q[e]) begin
        head_valid     = entry_valid_q[e];
        head_beat      = entry_beat_q[e];
        head_bytes     = entry_bytes_q[e];
        head_ref       = entry_event_q[e] && entry_ref_q[e];
        head_ref_addr  = entry_ref_addr_q[e];
        head_ref_bytes = entry_ref_bytes_q[e];
        head_last      = entry_event_q[e] && entry_last_q[e];
        head_status    = entry_event_q[e] ? entry_status_q[e] : 2'd0;
        head_queue     = entry_queue_q[e];
      end
    end
  end

  // Release the head when its bank has room. Its beats are already in the
  // staging buffer, in a write slot or in the macros.
  assign release_head = head_valid && bank_room[head_queue];

  assign bank_push = release_head ? (8'd1 << head_queue) : 8'd0;
  assign bank_data = {8'd0,
                      head_status,
                      head_last,
                      head_queue,
                      head_ref ? head_ref_bytes : 32'd0,
                      head_ref ? head_ref_addr : 64'd0,
                      head_bytes,
                      head_beat};

  always_comb begin
    queue_after = 2'd0;
    for (int e = 0; e < 3; e++) begin
      queue_after = queue_after + {1'b0, entry_valid_q[e]};
    end
    queue_after = queue_after - {1'b0, release_head};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid_q <= 3'b000;
      write_ptr_q   <= 3'b001;
      read_ptr_q    <= 3'b001;
    end else begin
      logic [2:0] valid_next;

      valid_next = entry_valid_q;
      if (release_head) begin
        valid_next = valid_next & ~read_ptr_q;
        read_ptr_q <= {read_ptr_q[1:0], read_ptr_q[2]};
      end
      if (span_valid) begin
        valid_next = valid_next | write_ptr_q;
        write_ptr_q <= {write_ptr_q[1:0], write_ptr_q[2]};
      end
      entry_valid_q <= valid_next;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!rst && span_valid) begin
      span_has_entry: assert ((entry_valid_q & write_ptr_q) == 3'd0);
    end
  end

endmodule
