// Schema row reader
module cowes_fetch_rows #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         restart,
  input  logic         restart_nested,
  input  logic         restart_stop,
  input  logic [3:0]   restart_object,

  output logic         visit_nested,
  output logic [3:0]   visit_object,
  input  logic         visit_exists,
  input  logic         visit_first_ok,
  input  logic [127:0] visit_first,
  input  logic [7:0]   visit_first_active,
  input  logic [1:0]   visit_first_beat,
  input  logic         visit_first_last,
  input  logic [7:0]   visit_second_row,
  input  logic [4:0]   visit_row_index,

  output logic         read_en,
  output logic [7:0]   read_row,
  input  logic [127:0] read_data,

  input  logic         pop,
  output logic         head_valid,
  output logic [127:0] head_row,
  output logic         head_nested,
  output logic [2:0]   head_object,
  output logic [4:0]   head_row_index,
  output logic [7:0]   head_active,
  output logic [1:0]   head_beat,
  output logic         head_row_last
);

  localparam int PTR_BITS = $clog2(DEPTH);

  localparam logic [1:0] STATE_WAIT = 2'd0;
  localparam logic [1:0] STATE_READ = 2'd1;
  localparam logic [1:0] STATE_STOP = 2'd2;

  logic [1:0] state_q;
  logic       nested_q;
  logic [3:0] object_q;
  logic [4:0] next_index_q;
  logic [7:0] next_row_q;
  logic       inflight_q;
  logic [4:0] inflight_index_q;

  // FIFO occupancy
  logic [PTR_BITS:0] fifo_write_q;
  logic [PTR_BITS:0] fifo_read_q;
  logic [PTR_BITS:0] count;

  assign count = fifo_write_q - fifo_read_q;

  // Row returning from the table, or the visit's stored first row
  logic returned_last;
  logic first_last;
  logic first_push;
  logic push;
  logic visit_done;

  always_comb begin
    returned_last = inflight_index_q == 5'd31;
    for (int i = 0; i < 8; i++) begin
      returned_last = returned_last | read_data[16*i+3];
    end
  end

  // The visit's first row was decoded as it was read
  assign first_last = visit_first_last;

  assign first_push = (state_q == STATE_WAIT) & visit_exists & visit_first_ok & (count < (PTR_BITS + 1)'(DEPTH));
  assign push = inflight_q | first_push;
  assign visit_done = (inflight_q & returned_last) | (first_push & first_last);

  // Read the next row ahead while the FIFO has room for it; a restart drops the row in flight
  logic       room;
  logic [4:0] read_index;

  assign room = (count + (PTR_BITS + 1)'(push)) < (PTR_BITS + 1)'(DEPTH);
  assign read_index = first_push ? visit_row_index + 5'd1 : next_index_q;
  assign read_en = room & ((first_push & ~first_last) | ((state_q == STATE_READ) & ~(inflight_q & returned_last)));
  assign read_row = first_push ? visit_second_row : next_row_q;

  // Reader state
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= STATE_WAIT;
      nested_q <= 1'b0;
      object_q <= '0;
      inflight_q <= 1'b0;
    end else if (restart) begin
      state_q <= restart_stop ? STATE_STOP : STATE_WAIT;
      nested_q <= restart_nested;
      object_q <= restart_object;
      inflight_q <= 1'b0;
    end else begin
      inflight_q <= read_en;
      if (visit_done) begin
        if (nested_q) begin
          state_q <= STATE_STOP;
        end else begin
          state_q <= STATE_WAIT;
          object_q <= object_q + 4'd1;
        end
      end else if (first_push) begin
        state_q <= STATE_READ;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_en) begin
      next_index_q <= read_index + 5'd1;
      next_row_q <= read_row + 8'd1;
      inflight_index_q <= read_index;
    end else if (first_push) begin
      next_index_q <= visit_row_index + 5'd1;
      next_row_q <= visit_second_row;
    end
  end

  assign visit_nested = nested_q;
  assign visit_object = object_q;

  // Decode the returned row; the visit's first row comes decoded
  logic [127:0] push_row;
  logic [4:0]   push_index;
  logic [7:0]   read_active;
  logic [1:0]   read_beat;
  logic [7:0]   push_active;
  logic [1:0]   push_beat;
  logic         push_last;

  always_comb begin
    logic ended;
    logic found;
    ended = 1'b0;
    found = 1'b0;
    read_beat = '0;
    for (int i = 0; i < 8; i++) begin
      read_active[i] = ~ended;
      ended = ended | read_data[16*i+3];
      if (read_active[i] && read_data[16*i+12 +: 4] != '0 && !found) begin
        read_beat = read_data[16*i+10 +: 2];
        found = 1'b1;
      end
    end
  end

  assign push_row = inflight_q ? read_data : visit_first;
  assign push_index = inflight_q ? inflight_index_q : visit_row_index;
  assign push_active = inflight_q ? read_active : visit_first_active;
  assign push_beat = inflight_q ? read_beat : visit_first_beat;
  assign push_last = inflight_q ? returned_last : first_last;

  // Row FIFO
  logic [127:0] fifo_row_q [DEPTH];
  logic         fifo_nested_q [DEPTH];
  logic [2:0]   fifo_object_q [DEPTH];
  logic [4:0]   fifo_index_q [DEPTH];
  logic [7:0]   fifo_active_q [DEPTH];
  logic [1:0]   fifo_beat_q [DEPTH];
  logic         fifo_last_q [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_fifo
    logic entry_load;
    logic entry_clk;

    assign entry_load = push & (fifo_write_q[PTR_BITS-1:0] == PTR_BITS'(i));

    cowes_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [127:0] row_q;
    logic         nested_entry_q;
    logic [2:0]   object_entry_q;
    logic [4:0]   index_q;
    logic [7:0]   active_q;
    logic [1:0]   beat_q;
    logic         last_q;

    always_ff @(posedge entry_clk) begin
      row_q <= push_row;
      nested_entry_q <= nested_q;
      object_entry_q <= object_q[2:0];
      index_q <= push_index;
      active_q <= push_active;
      beat_q <= push_beat;
      last_q <= push_last;
    end

    assign fifo_row_q[i] = row_q;
    assign fifo_nested_q[i] = nested_entry_q;
    assign fifo_object_q[i] = object_entry_q;
    assign fifo_index_q[i] = index_q;
    assign fifo_active_q[i] = active_q;
    assign fifo_beat_q[i] = beat_q;
    assign fifo_last_q[i] = last_q;
  end

  always_ff @(posedge clk) begin
    if (rst | restart) begin
      fifo_write_q <= '0;
      fifo_read_q <= '0;
    end else begin
      if (push) begin
        fifo_write_q <= fifo_write_q + 1'b1;
      end
      if (pop) begin
        fifo_read_q <= fifo_read_q + 1'b1;
      end
    end
  end

  assign head_valid = count != '0;
  assign head_row = fifo_row_q[fifo_read_q[PTR_BITS-1:0]];
  assign head_nested = fifo_nested_q[fifo_read_q[PTR_BITS-1:0]];
  assign head_object = fifo_object_q[fifo_read_q[PTR_BITS-1:0]];
  assign head_row_index = fifo_index_q[fifo_read_q[PTR_BITS-1:0]];
  assign head_active = fifo_active_q[fifo_read_q[PTR_BITS-1:0]];
  assign head_beat = fifo_beat_q[fifo_read_q[PTR_BITS-1:0]];
  assign head_row_last = fifo_last_q[fifo_read_q[PTR_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!push || count < (PTR_BITS + 1)'(DEPTH) || pop);
      assert (!pop || head_valid);
    end
  end

endmodule
