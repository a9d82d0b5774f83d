// Register ring master
module cowes_tb_ring
  import cowes_model_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  output logic        ring_in_valid = 1'b0,
  output logic [95:0] ring_in_flit,
  input  logic        ring_out_valid,
  input  logic [95:0] ring_out_flit
);

  localparam bit [15:0] ADDRESS_STATUS = 16'h0003;
  localparam bit [15:0] ADDRESS_ROW    = 16'h1000;

  localparam int unsigned STATE_TAKEN = 1;
  localparam int unsigned STATE_LOST  = 4;

  // First edge after a ring reset at which the node takes a flit
  localparam int unsigned OPEN_EDGE = 4;

  bit          previous_valid = 0;
  bit [95:0]   previous_flit = '0;
  int unsigned edges_in_reset = 0;
  int unsigned edges_since_release = 2 * OPEN_EDGE;
  int unsigned passed = 0;
  int unsigned failures = 0;
  realtime     last_edge = -1.0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL ring: %s (time %0t)", message, $realtime);
    $error("ring: %s", message);
  endfunction

  function automatic bit [95:0] make_flit(bit [15:0] address, bit [63:0] data, bit write,
                                          bit [7:0] hops = 0, bit [1:0] state = 0, bit [4:0] spare = 0);
    return {state, write, spare, hops, address, data};
  endfunction

  // Check a leaving flit against the one that arrived a cycle before
  function automatic void check_flit(bit [95:0] in_flit, bit [95:0] out_flit);
    bit [1:0] state = in_flit[95:94];
    bit [7:0] hops = in_flit[87:80];
    if (state != 0) begin
      if (out_flit != in_flit) fail($sformatf("flit %h in state %0d left as %h", in_flit, state, out_flit));
    end else if (hops != 0) begin
      bit [95:0] expected = in_flit;
      expected[87:80] = hops - 1;
      if (out_flit != expected) fail($sformatf("passing flit %h left as %h", in_flit, out_flit));
    end else if (!in_flit[93]) begin
      if (out_flit[95:94] != 2'd1 || out_flit[93:64] != in_flit[93:64])
        fail($sformatf("read %h answered as %h", in_flit, out_flit));
      else if (in_flit[79:64] == ADDRESS_STATUS && out_flit[63:3] != 0)
        fail($sformatf("STATUS read %h has bits above 2", out_flit[63:0]));
      else if (in_flit[79:64] > ADDRESS_STATUS && !(in_flit[79:64] >= ADDRESS_ROW && in_flit[79:64] < ADDRESS_ROW + 512)
               && out_flit[63:0] != 0)
        fail($sformatf("read of address %h returned %h", in_flit[79:64], out_flit[63:0]));
    end else begin
      if ((out_flit[95:94] != 2'd1 && out_flit[95:94] != 2'd2) || out_flit[93:0] != in_flit[93:0])
        fail($sformatf("write %h answered as %h", in_flit, out_flit));
    end
  endfunction

  // Watch every flit that leaves, and the port in reset
  always @(posedge clk) begin
    last_edge = $realtime;
    if (!rst_n) begin
      if (edges_in_reset >= 3 && ring_out_valid) fail("ring_out_valid high in ring reset");
      edges_in_reset++;
      edges_since_release = 0;
    end else begin
      edges_in_reset = 0;
      if (edges_since_release < 2 * OPEN_EDGE) edges_since_release++;
      if (ring_out_valid && edges_since_release <= OPEN_EDGE)
        fail($sformatf("flit %h left %0d edges after the ring reset ended", ring_out_flit, edges_since_release));
      else if (ring_out_valid && !previous_valid)
        fail($sformatf("flit %h left with none arriving", ring_out_flit));
      if (ring_out_valid && previous_valid) begin
        check_flit(previous_flit, ring_out_flit);
        passed++;
      end
      if (!ring_out_valid && previous_valid && edges_since_release > OPEN_EDGE)
        fail($sformatf("flit %h was dropped", previous_flit));
    end
    previous_valid = ring_in_valid;
    previous_flit = ring_in_flit;
  end

  // Tests queue operations here rather than call the tasks below, because a
  // task is inlined at every call site by Verilator, and the bench would
  // then take a long time to compile.
  localparam int unsigned OP_SEND  = 0;
  localparam int unsigned OP_WRITE = 1;
  localparam int unsigned OP_RETRY = 2;
  localparam int unsigned OP_READ  = 3;
  localparam int unsigned OP_ROW   = 4;
  localparam int unsigned OP_HOLD  = 5;

  int unsigned op_kind[$];
  bit [95:0]   op_flit[$];
  schema_row_t op_row[$];
  int unsigned op_state[$];
  bit [95:0]   op_answer[$];
  realtime     op_taken[$];
  bit          op_done[$];
  int unsigned next_op = 0;

  function automatic int unsigned submit(int unsigned kind, bit [95:0] flit, schema_row_t row = '0);
    op_kind.push_back(kind);
    op_flit.push_back(flit);
    op_row.push_back(row);
    op_state.push_back(0);
    op_answer.push_back('0);
    op_taken.push_back(0.0);
    op_done.push_back(0);
    return op_kind.size() - 1;
  endfunction

  function automatic int unsigned send_op(bit [95:0] flit);
    return submit(OP_SEND, flit);
  endfunction

  function automatic int unsigned write_op(bit [15:0] address, bit [63:0] data);
    return submit(OP_WRITE, make_flit(address, data, 1'b1));
  endfunction

  function automatic int unsigned retry_op(bit [15:0] address, bit [63:0] data);
    return submit(OP_RETRY, make_flit(address, data, 1'b1));
  endfunction

  function automatic int unsigned read_op(bit [15:0] address);
    return submit(OP_READ, make_flit(address, 64'h0, 1'b0));
  endfunction

  function automatic int unsigned row_op(int unsigned row, schema_row_t value);
    return submit(OP_ROW, make_flit(row, 64'h0, 1'b1), value);
  endfunction

  function automatic int unsigned hold_op(bit [95:0] flit);
    return submit(OP_HOLD, flit);
  endfunction

  // Send one flit and collect it a cycle after the node takes it. The flit
  // changes 100 ps after the edge, clear of the block's gated clocks.
  task automatic send(input bit [95:0] flit, output int unsigned state, output bit [95:0] answer,
                      output realtime taken_at);
    if (last_edge != $realtime) @(posedge clk);
    ring_in_valid <= #100ps 1'b1;
    ring_in_flit <= #100ps flit;
    @(posedge clk);
    taken_at = $realtime;
    ring_in_valid <= #100ps 1'b0;
    @(posedge clk);
    answer = ring_out_flit;
    state = ring_out_valid ? ring_out_flit[95:94] : STATE_LOST;
  endtask

  // Hold a flit on ring_in from the edge at which the op starts, counted as
  // edge 1, up to and including edge hold_last. The bench may move hold_last
  // while the flit waits, so it is read again at every edge.
  int unsigned hold_edge = 0;
  int unsigned hold_last = 0;
  realtime     hold_start = 0.0;
  int unsigned hold_states[$];

  function automatic int unsigned leaving_state();
    return ring_out_valid ? ring_out_flit[95:94] : STATE_LOST;
  endfunction

  task automatic hold(input bit [95:0] flit, output int unsigned state, output bit [95:0] answer,
                      output realtime taken_at);
    hold_states.delete();
    hold_start = $realtime;
    hold_edge = 1;
    ring_in_valid <= #100ps 1'b1;
    ring_in_flit <= #100ps flit;
    forever begin
      @(posedge clk);
      hold_edge++;
      if (hold_edge > 2) hold_states.push_back(leaving_state());
      if (hold_edge >= hold_last) break;
    end
    taken_at = $realtime;
    ring_in_valid <= #100ps 1'b0;
    @(posedge clk);
    hold_states.push_back(leaving_state());
    answer = ring_out_flit;
    state = hold_states[$];
  endtask

  task automatic write(input bit [15:0] address, input bit [63:0] data, output int unsigned state,
                       output realtime taken_at);
    bit [95:0] answer;
    send(make_flit(address, data, 1'b1), state, answer, taken_at);
  endtask

  task automatic read(input bit [15:0] address, output bit [63:0] data);
    bit [95:0] answer;
    int unsigned state;
    realtime taken_at;
    for (int tries = 0; tries < 20; tries++) begin
      send(make_flit(address, 64'h0, 1'b0), state, answer, taken_at);
      if (state == STATE_TAKEN) begin
        data = answer[63:0];
        return;
      end
    end
    fail($sformatf("read of %h never answered", address));
    data = '0;
  endtask

  // Write until taken
  task automatic write_retry(input bit [15:0] address, input bit [63:0] data, output realtime taken_at,
                             input int unsigned tries = 2000);
    int unsigned state;
    for (int unsigned i = 0; i < tries; i++) begin
      write(address, data, state, taken_at);
      if (state == STATE_TAKEN) return;
    end
    fail($sformatf("write of %h to %h refused %0d times", data, address, tries));
  endtask

  // Write a row in two halves; start again from the low half if it was dropped
  task automatic write_row(input int unsigned row, input schema_row_t value, output realtime taken_at,
                           input int unsigned tries = 2000);
    int unsigned state;
    bit [63:0] status;
    for (int unsigned i = 0; i < tries; i++) begin
      write_retry(ADDRESS_ROW + 2 * row, value[63:0], taken_at, tries);
      for (int unsigned j = 0; j < tries; j++) begin
        write(ADDRESS_ROW + 2 * row + 1, value[127:64], state, taken_at);
        if (state == STATE_TAKEN) return;
        read(ADDRESS_STATUS, status);
        if (!status[2]) break;
      end
    end
    fail($sformatf("row %0d was never taken", row));
  endtask

  // Carry out the queued operations in order
  initial begin
    ring_in_valid = 1'b0;
    ring_in_flit = '0;
    forever begin
      int unsigned state;
      bit [95:0] answer;
      realtime taken_at;
      bit [63:0] data;
      while (next_op == op_kind.size()) @(posedge clk);
      state = 0;
      answer = op_flit[next_op];
      case (op_kind[next_op])
        OP_SEND:  send(op_flit[next_op], state, answer, taken_at);
        OP_WRITE: write(op_flit[next_op][79:64], op_flit[next_op][63:0], state, taken_at);
        OP_RETRY: write_retry(op_flit[next_op][79:64], op_flit[next_op][63:0], taken_at);
        OP_READ: begin
          read(op_flit[next_op][79:64], data);
          answer[63:0] = data;
        end
        OP_HOLD:  hold(op_flit[next_op], state, answer, taken_at);
        default:  write_row(op_flit[next_op][79:64], op_row[next_op], taken_at);
      endcase
      op_state[next_op] = state;
      op_answer[next_op] = answer;
      op_taken[next_op] = taken_at;
      op_done[next_op] = 1;
      next_op++;
    end
  end

endmodule
