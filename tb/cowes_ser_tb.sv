// Cowes-SER testbench
module cowes_ser_tb;
  import cowes_model_pkg::*;

  localparam bit [15:0] ADDRESS_THRESHOLD    = 16'h0000;
  localparam bit [15:0] ADDRESS_SCHEMA_BEGIN = 16'h0001;
  localparam bit [15:0] ADDRESS_SCHEMA_END   = 16'h0002;
  localparam bit [15:0] ADDRESS_STATUS       = 16'h0003;
  localparam bit [15:0] ADDRESS_ROW          = 16'h1000;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Ports of the block
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [127:0] req_data;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [63:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [511:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [12:0]  s_axi_araddr;
  logic [7:0]   s_axi_arlen;
  logic [2:0]   s_axi_arsize;
  logic [1:0]   s_axi_arburst;
  logic [3:0]   s_axi_arid;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [511:0] s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rlast;
  logic [3:0]   s_axi_rid;
  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic         ring_in_valid;
  logic [95:0]  ring_in_flit;
  logic         ring_out_valid;
  logic [95:0]  ring_out_flit;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  longint       cycle = 0;
  real          period_ns = 1.0;
  int unsigned  seed = 1;
  string        test_name = "workload";
  string        current_phase = "start";
  int unsigned  failures = 0;
  bit           outputs_checked = 0;
  realtime      core_fall_time = 0.0;
  realtime      core_rise_time = 0.0;

  host_memory   image;
  bit [127:0]   request_queue[$];
  schema_row_t  loaded[256];
  bit           row_loaded[256];

  cowes_ser dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arlen   (s_axi_arlen),
    .s_axi_arsize  (s_axi_arsize),
    .s_axi_arburst (s_axi_arburst),
    .s_axi_arid    (s_axi_arid),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rlast   (s_axi_rlast),
    .s_axi_rid     (s_axi_rid),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_flit  (ring_in_flit),
    .ring_out_valid(ring_out_valid),
    .ring_out_flit (ring_out_flit),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  cowes_tb_fabric u_fabric (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .cycle        (cycle),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_araddr (m_axi_araddr),
    .m_axi_arlen  (m_axi_arlen),
    .m_axi_rvalid (m_axi_rvalid),
    .m_axi_rready (m_axi_rready),
    .m_axi_rdata  (m_axi_rdata),
    .m_axi_rresp  (m_axi_rresp),
    .m_axi_rlast  (m_axi_rlast)
  );

  cowes_tb_dma u_dma (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .cycle        (cycle),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arlen  (s_axi_arlen),
    .s_axi_arsize (s_axi_arsize),
    .s_axi_arburst(s_axi_arburst),
    .s_axi_arid   (s_axi_arid),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rlast  (s_axi_rlast),
    .s_axi_rid    (s_axi_rid)
  );

  cowes_tb_ring u_ring (
    .clk           (ring_clk),
    .rst_n         (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_flit  (ring_in_flit),
    .ring_out_valid(ring_out_valid),
    .ring_out_flit (ring_out_flit)
  );

  cowes_tb_scoreboard u_scoreboard (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .cycle    (cycle),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data (req_data)
  );

  cowes_tb_workloads u_work ();

  // Core clock from +period_ns, ring clock at 100 MHz with an odd offset
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns * 0.5ns) core_clk = ~core_clk;
  end

  initial begin
    #3.77ns;
    forever #5ns ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  always @(negedge core_rst_n) core_fall_time = $realtime;
  always @(posedge core_rst_n) core_rise_time = $realtime;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s: %s (cycle %0d)", current_phase, message, cycle);
    $error("%s", message);
  endfunction

  function automatic void phase(string name);
    current_phase = name;
    $display("[%0d] %s: %s", cycle, test_name, name);
  endfunction

  // Request intake, driven 100 ps after the edge, clear of the block's gated clocks
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_queue.delete();
      req_valid <= #100ps 1'b0;
      req_data <= #100ps '0;
    end else begin
      if (req_valid && req_ready) void'(request_queue.pop_front());
      req_valid <= #100ps request_queue.size() != 0;
      if (request_queue.size() != 0) req_data <= #100ps request_queue[0];
    end
  end

  function automatic void enqueue(longint unsigned root, int unsigned row, int unsigned queue);
    request_t request;
    request.root = root;
    request.row = row;
    request.queue = queue;
    request_queue.push_back(request_word(request, {$urandom(), $urandom()}));
  endfunction

  // Finished objects go to the scoreboard
  always @(posedge core_clk)
    while (u_dma.done.size() != 0) u_scoreboard.b.check_object(u_dma.done.pop_front());

  // Handshake outputs close from the third edge of a core reset
  int unsigned core_edges_in_reset = 0;
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (core_edges_in_reset >= 3 &&
          (req_ready || m_axi_arvalid || m_axi_rready || s_axi_arready || s_axi_rvalid || desc_valid))
        fail($sformatf("handshake output high %0d edges into a core reset", core_edges_in_reset));
      core_edges_in_reset++;
    end else begin
      core_edges_in_reset = 0;
    end
  end

  // After a core reset the handshake outputs stay low through edge 4 and the
  // ready outputs rise at edge 5
  localparam int unsigned CORE_OPEN_EDGE = 5;

  int unsigned core_edges_open = 0;
  int unsigned first_ar_edge = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_edges_open = 0;
      first_ar_edge = 0;
    end else begin
      if (core_edges_open < 1000) core_edges_open++;
      if (core_edges_open < CORE_OPEN_EDGE &&
          (req_ready || m_axi_arvalid || m_axi_rready || s_axi_arready || s_axi_rvalid || desc_valid))
        fail($sformatf("handshake output high %0d edges after the core reset ended", core_edges_open));
      if (core_edges_open == CORE_OPEN_EDGE && !(req_ready && s_axi_arready && m_axi_rready))
        fail($sformatf("req_ready, s_axi_arready or m_axi_rready low %0d edges after the core reset ended",
                       CORE_OPEN_EDGE));
      if (m_axi_arvalid && first_ar_edge == 0) first_ar_edge = core_edges_open;
    end
  end

  // Control outputs are known once reset has acted
  always @(posedge core_clk)
    if (outputs_checked && core_rst_n &&
        $isunknown({req_ready, m_axi_arvalid, m_axi_rready, s_axi_arready, s_axi_rvalid, desc_valid,
                    ring_out_valid}))
      fail("a valid or ready output is unknown");

  task automatic wait_cycles(int unsigned count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ns(real ns);
    #(ns * 1ns);
  endtask

  // Wait until every request is accepted and its object checked
  task automatic drain();
    while (request_queue.size() != 0 || u_scoreboard.b.outstanding() != 0 || !u_dma.idle() ||
           !u_fabric.idle())
      @(posedge core_clk);
    wait_cycles(4);
  endtask

  // Drain, give the ring writes time to land, and expect the newest version
  task automatic settle();
    drain();
    wait_ns(300);
    u_scoreboard.b.set_floor();
  endtask

  // Ring operations, carried out in order by the ring master
  task automatic ring_wait(int unsigned id, output int unsigned state, output bit [95:0] answer,
                           output realtime taken);
    while (!u_ring.op_done[id]) @(posedge ring_clk);
    state = u_ring.op_state[id];
    answer = u_ring.op_answer[id];
    taken = u_ring.op_taken[id];
  endtask

  task automatic ring_send(bit [95:0] flit, output int unsigned state, output bit [95:0] answer,
                           output realtime taken);
    ring_wait(u_ring.send_op(flit), state, answer, taken);
  endtask

  task automatic ring_write_once(bit [15:0] address, bit [63:0] data, output int unsigned state,
                                 output realtime taken);
    bit [95:0] answer;
    ring_wait(u_ring.write_op(address, data), state, answer, taken);
  endtask

  task automatic ring_read(bit [15:0] address, output bit [63:0] data);
    int unsigned state;
    bit [95:0] answer;
    realtime taken;
    ring_wait(u_ring.read_op(address), state, answer, taken);
    data = answer[63:0];
  endtask

  task automatic ring_retry(bit [15:0] address, bit [63:0] data, output realtime taken);
    int unsigned state;
    bit [95:0] answer;
    ring_wait(u_ring.retry_op(address, data), state, answer, taken);
  endtask

  // Write until taken, and follow it in the scoreboard
  task automatic ring_write(bit [15:0] address, bit [63:0] data);
    int unsigned state;
    bit [95:0] answer;
    realtime taken;
    ring_wait(u_ring.retry_op(address, data), state, answer, taken);
    u_scoreboard.b.config_taken(address, data, taken);
  endtask

  task automatic set_threshold(int unsigned value);
    ring_write(ADDRESS_THRESHOLD, value);
    u_work.b.threshold = value;
  endtask

  task automatic write_row(int unsigned row, schema_row_t value);
    int unsigned state;
    bit [95:0] answer;
    realtime taken;
    ring_wait(u_ring.row_op(row, value), state, answer, taken);
    u_scoreboard.b.config_taken(ADDRESS_ROW + 2 * row, value[63:0], taken);
    u_scoreboard.b.config_taken(ADDRESS_ROW + 2 * row + 1, value[127:64], taken);
    loaded[row] = value;
    row_loaded[row] = 1;
  endtask

  // Write every defined row that differs from what the block holds
  task automatic load_rows();
    int unsigned count = 0;
    for (int unsigned r = 0; r < 256; r++)
      if (u_work.b.defined[r] && (!row_loaded[r] || loaded[r] != u_work.b.rows[r])) begin
        write_row(r, u_work.b.rows[r]);
        count++;
      end
    $display("[%0d] %s: %0d schema rows written", cycle, test_name, count);
  endtask

  // Power-up reset of both domains. The block's assertions are held off until
  // the reset has acted, because the reset that guards them starts random too.
  task automatic reset_all();
    $assertoff(0, dut);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ns(100);
    $asserton(0, dut);
    wait_ns(20.3);
    core_rst_n = 1'b1;
    wait_ns(7.1);
    ring_rst_n = 1'b1;
    wait_ns(100);
    outputs_checked = 1;
    if ($isunknown(scan_out)) fail("scan_out is unknown after reset");
  endtask

  task automatic start_watchdog(longint limit);
    fork
      begin
        wait_cycles(limit);
        fail($sformatf("watchdog expired after %0d cycles with %0d objects outstanding", limit,
                       u_scoreboard.b.outstanding()));
        $display("BENCH FAIL watchdog in phase %s", current_phase);
        $finish;
      end
    join_none
  endtask

  task automatic finish_run();
    int unsigned total;
    drain();
    u_scoreboard.b.final_check();
    total = failures + u_fabric.failures + u_dma.failures + u_ring.failures + u_scoreboard.b.failures;
    $display("[%0d] %s: %0d objects checked, %0d ended in error, %0d message fields, nesting %0d deep",
             cycle, test_name, u_scoreboard.b.objects_checked, u_scoreboard.b.error_objects,
             u_scoreboard.b.message_fields, u_scoreboard.b.deepest);
    $display("[%0d] %s: %0d descriptors, %0d references, %0d spans of 1,024 bytes, %0d ending at beat 127, %0d wraps, %0d ring flits",
             cycle, test_name, u_dma.descriptors, u_dma.references, u_dma.full_spans, u_dma.spans_to_end,
             u_dma.wraps, u_ring.passed);
    if (total == 0 && u_scoreboard.b.objects_checked != 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failed checks, %0d objects checked", test_name, total,
               u_scoreboard.b.objects_checked);
      if (total == 0) $error("no objects checked");
    end
    $finish;
  endtask

  // Count an event over a window of cycles and give the rate per 1,000 cycles
  function automatic longint per_kcycle(longint count, longint cycles);
    return (count * 1000 + cycles / 2) / cycles;
  endfunction

  task automatic print_figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endtask

  // Print a rate and hold it to its target
  task automatic check_rate(string name, longint value, longint target);
    print_figure(name, value);
    if (value < target) fail($sformatf("%s is %0d, below the target of %0d", name, value, target));
  endtask

  localparam longint WINDOW = 4000;
  localparam int unsigned NUM_LANES = 8;
  localparam longint FIRST_DESCRIPTOR_LIMIT = 13;
  localparam longint ROOT_READ_LIMIT = 6;
  localparam int unsigned STREAM_ROW = 4;
  localparam int unsigned STREAM_OBJECTS = 60;
  localparam int unsigned STREAM_GAP_MIN = 5;
  localparam int unsigned STREAM_GAP_MAX = 12;
  localparam int unsigned READ_AHEAD = 3;
  localparam int unsigned READ_AHEAD_ROUNDS = 8;
  localparam int unsigned READ_AHEAD_HOLD = 60;

  // Edges of the port opening after a release
  localparam int unsigned ROOT_READ_EDGES = 3;
  localparam int unsigned CORE_LOGIC_EDGE = 3;
  localparam int unsigned CROSS_EDGES = 3;
  localparam int unsigned RING_OPEN_EDGE = 4;

  localparam int unsigned STATE_TAKEN = 1;
  localparam int unsigned STATE_REFUSED = 2;
  localparam int unsigned STATE_LOST = 4;

  bit ring_traffic_on = 0;
  bit status_saw_core_reset = 0;

  // Random objects of the defined types on random queues
  task automatic random_traffic(int unsigned count, int unsigned messages, int unsigned gap_max = 0);
    for (int unsigned i = 0; i < count; i++) begin
      int unsigned row = u_work.b.types[$urandom_range(u_work.b.types.size() - 1)];
      enqueue(u_work.b.random_object(row, messages) | $urandom_range(63), row, $urandom_range(7));
      if (gap_max != 0) wait_cycles($urandom_range(gap_max));
    end
  endtask

  // Send an object that the model must end with the given status
  task automatic expect_status(longint unsigned root, int unsigned row, int unsigned status, string name,
                               bit announce = 1);
    request_t request;
    wire_object expected;
    request.root = root;
    request.row = row;
    request.queue = $urandom_range(7);
    expected = u_scoreboard.b.expect_with(u_scoreboard.b.versions[$], request);
    if (expected.status != status)
      fail($sformatf("case '%s' gives status %0d in the model, not %0d", name, expected.status, status));
    if (announce) $display("[%0d] %s: %s", cycle, test_name, name);
    enqueue(root, row, request.queue);
  endtask

  // A scalar-only row in beat 0; kinds from one of two sets, so that halves
  // of rows from different sets never match
  function automatic schema_row_t scalar_row(bit second_set, int last_slot = 7);
    schema_row_t value = '0;
    for (int unsigned k = 0; k < 8 && k <= last_slot; k++) begin
      int unsigned kind = second_set ? $urandom_range(TYPE_BOOL, TYPE_FIXED32) : $urandom_range(TYPE_UINT64, TYPE_SINT64);
      int unsigned offset = kind == TYPE_BOOL ? $urandom_range(63) :
                            (kind == TYPE_UINT32 || kind == TYPE_FIXED32) ? 4 * $urandom_range(15) : 8 * $urandom_range(7);
      value[16 * k +: 16] = make_entry(kind, offset, k == last_slot);
    end
    return value;
  endfunction

  function automatic bit in_core_reset_at(realtime moment);
    return core_fall_time <= moment && (core_rise_time < core_fall_time || core_rise_time > moment);
  endfunction

  // STATUS reads and threshold writes in the background
  task automatic ring_traffic();
    bit [63:0] status;
    int unsigned state;
    realtime taken;
    while (ring_traffic_on) begin
      ring_read(ADDRESS_STATUS, status);
      if (status[0]) status_saw_core_reset = 1;
      ring_write_once(ADDRESS_THRESHOLD, RESET_THRESHOLD, state, taken);
      if (state == 1) begin
        if (in_core_reset_at(taken) && taken - core_fall_time > 40ns) fail("a write was taken in core reset");
        u_scoreboard.b.config_taken(ADDRESS_THRESHOLD, RESET_THRESHOLD, taken);
      end
    end
  endtask

  task automatic wait_accepted(int unsigned count);
    while (u_scoreboard.b.accepted.size() < count) @(posedge core_clk);
  endtask

  function automatic string flit_fate(int unsigned state);
    return state == STATE_TAKEN ? "taken" : state == STATE_REFUSED ? "refused" : "not passed on";
  endfunction

  // Hold a request and a DMA read from the first edge after a core reset, and
  // check the edges at which they and the first struct read are taken. Call
  // it in the time step of the release.
  task automatic hold_core(longint unsigned root, int unsigned row);
    longint      release_cycle = cycle;
    int unsigned accepted_before = u_scoreboard.b.accepted.size();
    int unsigned probes_before = u_dma.finished_probes.size();
    longint      request_edge;
    longint      read_edge;

    enqueue(root, row, $urandom_range(7));
    void'(u_dma.probe($urandom_range(STAGING_BEATS - 1), 0));

    wait_accepted(accepted_before + 1);
    request_edge = u_scoreboard.b.accepted[accepted_before].accept_cycle - release_cycle + 1;
    while (u_dma.finished_probes.size() == probes_before) @(posedge core_clk);
    read_edge = u_dma.finished_probes[probes_before].ar_cycle - release_cycle + 1;
    while (first_ar_edge == 0) @(posedge core_clk);
    $display("[%0d] %s: request taken at core edge %0d after the reset ended, DMA read at %0d, struct read at %0d",
             cycle, test_name, request_edge, read_edge, first_ar_edge);
    if (request_edge != CORE_OPEN_EDGE)
      fail($sformatf("request taken at core edge %0d after the reset ended, not %0d", request_edge, CORE_OPEN_EDGE));
    if (read_edge != CORE_OPEN_EDGE)
      fail($sformatf("DMA read taken at core edge %0d after the reset ended, not %0d", read_edge, CORE_OPEN_EDGE));
    if (first_ar_edge != CORE_OPEN_EDGE + ROOT_READ_EDGES)
      fail($sformatf("first struct read offered at core edge %0d after the reset ended, not %0d", first_ar_edge,
                     CORE_OPEN_EDGE + ROOT_READ_EDGES));
  endtask

  // Hold a write to this node on ring_in from the first ring edge after a
  // release, and check the edge at which it is taken. Call it in the time
  // step of the release, with the ring master idle.
  task automatic hold_ring_write(bit core, bit ring, int unsigned threshold, output realtime taken);
    realtime     first_ring_edge = 0.0;
    int unsigned write_id;
    int unsigned state;
    int unsigned taken_edge = 0;
    bit [95:0]   answer;

    u_ring.hold_edge = 0;
    u_ring.hold_last = ring ? RING_OPEN_EDGE : CROSS_EDGES;
    write_id = u_ring.hold_op(u_ring.make_flit(ADDRESS_THRESHOLD, threshold, 1'b1));

    // Move the edge once the core logic leaves reset, since the node takes
    // writes from the third ring edge after that
    fork
      begin
        @(posedge ring_clk);
        first_ring_edge = $realtime;
      end
      if (core) begin
        repeat (CORE_LOGIC_EDGE) @(posedge core_clk);
        if (u_ring.hold_edge + CROSS_EDGES > u_ring.hold_last) u_ring.hold_last = u_ring.hold_edge + CROSS_EDGES;
      end
    join

    // Check what left the node for the write at every edge it was held
    ring_wait(write_id, state, answer, taken);
    if (u_ring.hold_start != first_ring_edge) fail("the held ring write was not raised at the first ring edge");
    foreach (u_ring.hold_states[i]) begin
      int unsigned at = i + 2;
      int unsigned expected = at == u_ring.hold_last ? STATE_TAKEN :
                              ring && at < RING_OPEN_EDGE ? STATE_LOST : STATE_REFUSED;
      if (u_ring.hold_states[i] == STATE_TAKEN && taken_edge == 0) taken_edge = at;
      if (u_ring.hold_states[i] != expected)
        fail($sformatf("held ring write %s at ring edge %0d after the reset ended, expected %s",
                       flit_fate(u_ring.hold_states[i]), at, flit_fate(expected)));
    end
    if (taken_edge != 0) u_scoreboard.b.config_taken(ADDRESS_THRESHOLD, threshold, taken);
    $display("[%0d] %s: ring write taken at ring edge %0d after the reset ended, expected %0d", cycle, test_name,
             taken_edge, u_ring.hold_last);
  endtask

  // Run 1: four-beat objects of 32 fixed64 fields on all queues
  task automatic test_workload();
    longint unsigned pool[$];
    longint first_cycle;
    longint first_beats;
    start_watchdog(40000);
    phase("load schema");
    u_work.b.define_fixed64(0);
    load_rows();
    settle();
    phase("sustained traffic");
    for (int i = 0; i < 64; i++) pool.push_back(u_work.b.new_struct(0));
    for (int i = 0; i < 1300; i++) enqueue(pool[i % 64] | $urandom_range(63), 0, i % 8);
    while (u_dma.beats_read < 500) @(posedge core_clk);
    phase("measure");
    first_cycle = cycle;
    first_beats = u_dma.beats_read;
    wait_cycles(WINDOW);
    if (request_queue.size() == 0) fail("requests ran out inside the window");
    check_rate("inline_beats_per_kcycle", per_kcycle(u_dma.beats_read - first_beats, cycle - first_cycle), 1000);
    phase("drain");
    drain();
  endtask

  // Run 2: one-beat objects of five referenced byte fields
  task automatic test_references();
    longint unsigned pool[$];
    longint first_cycle;
    longint first_count;
    start_watchdog(40000);
    phase("load schema");
    u_work.b.define_references(8);
    load_rows();
    settle();
    phase("sustained traffic");
    for (int i = 0; i < 64; i++) pool.push_back(u_work.b.reference_object(8));
    for (int i = 0; i < 1100; i++) enqueue(pool[i % 64], 8, i % 8);
    while (u_dma.references < 300) @(posedge core_clk);
    phase("measure");
    first_cycle = cycle;
    first_count = u_dma.references;
    wait_cycles(WINDOW);
    if (request_queue.size() == 0) fail("requests ran out inside the window");
    check_rate("references_per_kcycle", per_kcycle(u_dma.references - first_count, cycle - first_cycle), 1000);
    phase("drain");
    drain();
  endtask

  // Run 3: one-beat objects of 64 bool fields in eight rows
  task automatic test_scalars();
    longint unsigned pool[$];
    longint first_cycle;
    longint first_count;
    start_watchdog(40000);
    phase("load schema");
    u_work.b.define_bools(16);
    load_rows();
    settle();
    phase("sustained traffic");
    for (int i = 0; i < 64; i++) pool.push_back(u_work.b.new_struct(16));
    for (int i = 0; i < 800; i++) enqueue(pool[i % 64] | $urandom_range(63), 16, i % 8);
    while (u_dma.objects_done < 40) @(posedge core_clk);
    phase("measure");
    first_cycle = cycle;
    first_count = u_dma.objects_done;
    wait_cycles(WINDOW);
    if (request_queue.size() == 0) fail("requests ran out inside the window");
    check_rate("scalar_fields_per_kcycle", per_kcycle(64 * (u_dma.objects_done - first_count), cycle - first_cycle),
               1000 * NUM_LANES);
    phase("drain");
    drain();
  endtask

  // Run 4: single unnested objects of 1 to 64 fields on an idle block
  task automatic test_latency();
    int unsigned counts[$] = '{1, 2, 3, 4, 5, 7, 8, 9, 12, 16, 17, 23, 24, 31, 32, 33, 40, 47, 48, 56, 63, 64};
    int unsigned type_rows[$];
    int unsigned row = 24;
    int unsigned first_index;
    longint worst = 0;
    longint first_total = 0;
    start_watchdog(60000);
    phase("load schema");
    u_work.b.zero_percent = 5;
    u_work.b.reference_percent = 10;
    u_work.b.short_max = 24;
    foreach (counts[i]) begin
      u_work.b.define_flat(row, counts[i]);
      type_rows.push_back(row);
      row += u_work.b.rows_of(counts[i]);
    end
    u_work.b.define_fixed64(STREAM_ROW);
    load_rows();
    settle();
    phase("single objects");
    u_fabric.logging = 1;
    foreach (type_rows[i])
      for (int n = 0; n < 2; n++) begin
        longint unsigned root = u_work.b.flat_object(type_rows[i]);
        longint fabric_latency;
        longint cycles;
        u_fabric.log.delete();
        enqueue(root, type_rows[i], $urandom_range(7));
        drain();
        fabric_latency = u_fabric.first_latency(root & ~64'h3F);
        if (fabric_latency < 0) fail($sformatf("no read of root struct %h was logged", root));
        cycles = u_scoreboard.b.accepted[$].first_desc_cycle - u_scoreboard.b.accepted[$].accept_cycle - fabric_latency;
        if (cycles > worst) worst = cycles;
        wait_cycles(10);
      end
    $display("[%0d] %s: %0d objects, worst first descriptor %0d cycles past the fabric latency", cycle,
             test_name, 2 * type_rows.size(), worst);
    print_figure("first_descriptor_cycles", worst);
    if (worst > FIRST_DESCRIPTOR_LIMIT)
      fail($sformatf("first descriptor %0d cycles after the request, more than %0d", worst, FIRST_DESCRIPTOR_LIMIT));

    // Requests far enough apart that none waits for the intake or the struct
    // pool, so each root read can wait only for the schema port
    phase("four-beat objects 5 to 12 cycles apart");
    u_fabric.log.delete();
    first_index = u_scoreboard.b.accepted.size();
    for (int i = 0; i < STREAM_OBJECTS; i++) begin
      enqueue(u_work.b.new_struct(STREAM_ROW), STREAM_ROW, $urandom_range(7));
      wait_cycles($urandom_range(STREAM_GAP_MIN, STREAM_GAP_MAX));
    end
    drain();
    worst = 0;
    for (int i = first_index; i < u_scoreboard.b.accepted.size(); i++) begin
      longint read_cycle = u_fabric.first_read(u_scoreboard.b.accepted[i].request.root & ~64'h3F);
      longint cycles = read_cycle - u_scoreboard.b.accepted[i].accept_cycle;
      if (read_cycle < 0)
        fail($sformatf("no read of root struct %h was logged", u_scoreboard.b.accepted[i].request.root));
      if (cycles > worst) worst = cycles;
      first_total += u_scoreboard.b.accepted[i].first_desc_cycle - u_scoreboard.b.accepted[i].accept_cycle;
    end
    $display("[%0d] %s: %0d objects, worst root struct read %0d cycles after the request, mean first descriptor %0d",
             cycle, test_name, STREAM_OBJECTS, worst, first_total / STREAM_OBJECTS);

    // Hold back the first root struct of each round, so that the next three
    // are read ahead behind it and a fourth waits. Five objects a round move
    // the first through every entry of the fetch unit's object table.
    phase("four-beat objects read ahead of a held one");
    for (int round = 0; round < READ_AHEAD_ROUNDS; round++) begin
      longint unsigned held = u_work.b.new_struct(STREAM_ROW);
      longint round_worst = 0;
      u_fabric.log.delete();
      u_fabric.hold_address = held;
      u_fabric.holding = 1;
      first_index = u_scoreboard.b.accepted.size();
      enqueue(held, STREAM_ROW, $urandom_range(7));
      for (int i = 0; i <= READ_AHEAD; i++) begin
        wait_cycles(STREAM_GAP_MIN);
        enqueue(u_work.b.new_struct(STREAM_ROW), STREAM_ROW, $urandom_range(7));
      end
      wait_cycles(READ_AHEAD_HOLD);
      u_fabric.holding = 0;
      drain();
      for (int i = first_index + 1; i <= first_index + READ_AHEAD; i++) begin
        longint read_cycle = u_fabric.first_read(u_scoreboard.b.accepted[i].request.root & ~64'h3F);
        longint cycles = read_cycle - u_scoreboard.b.accepted[i].accept_cycle;
        if (read_cycle < 0)
          fail($sformatf("no read of root struct %h was logged", u_scoreboard.b.accepted[i].request.root));
        if (cycles > round_worst) round_worst = cycles;
      end
      $display("[%0d] %s: round %0d, worst root struct read %0d cycles after the request behind a held one", cycle,
               test_name, round, round_worst);
      if (round_worst > worst) worst = round_worst;
    end
    print_figure("root_read_cycles", worst);
    if (worst > ROOT_READ_LIMIT)
      fail($sformatf("root struct read %0d cycles after the request, more than %0d", worst, ROOT_READ_LIMIT));
  endtask

  // Run 5: nested messages at long fabric latency with stalls on every port
  task automatic test_nested();
    int unsigned lone_row;
    start_watchdog(150000);
    phase("load schema");
    lone_row = u_work.b.define_types(32, 10, 20, 4, 15, 25);
    u_work.b.define_link(30);
    u_work.b.define_lone_fields(lone_row);
    load_rows();
    settle();
    phase("nested objects");
    u_fabric.latency = 60;
    u_fabric.stall_percent = 20;
    u_dma.desc_stall_percent = 20;
    u_dma.read_stall_percent = 20;
    u_dma.address_stall_percent = 10;
    u_work.b.max_depth = 16;
    u_work.b.child_percent = 70;
    random_traffic(20, 10);
    enqueue(u_work.b.chain(30, 16), 30, $urandom_range(7));
    random_traffic(4, 40);
    enqueue(u_work.b.chain(30, 16), 30, $urandom_range(7));
    phase("lone fields past beat 0 at the start of a child and after it");
    for (int unsigned k = 0; k < 8; k++)
      expect_status(u_work.b.lone_field_object(lone_row, k), u_work.b.lone_parent_row(lone_row, k), STATUS_OK,
                    $sformatf("lone field at entry %0d", k), 0);
    phase("drain");
    drain();
  endtask

  // Run 6: short, empty, referenced and long byte fields
  task automatic test_strings();
    start_watchdog(150000);
    phase("load schema");
    void'(u_work.b.define_types(64, 6, 12, 2, 50, 10));
    u_work.b.set_entry(90, 0, make_entry(TYPE_BYTES, 0, 0));
    u_work.b.set_entry(90, 1, make_entry(TYPE_UINT32, 12, 0));
    u_work.b.set_entry(90, 2, make_entry(TYPE_BYTES, 16, 0));
    u_work.b.set_entry(90, 3, make_entry(TYPE_BYTES, 32, 0));
    u_work.b.set_entry(90, 4, make_entry(TYPE_FIXED64, 56, 1));
    load_rows();
    settle();
    phase("short, empty and referenced fields");
    u_fabric.latency = 40;
    u_fabric.stall_percent = 15;
    u_dma.desc_stall_percent = 15;
    u_dma.read_stall_percent = 15;
    u_work.b.zero_percent = 15;
    u_work.b.reference_percent = 20;
    u_work.b.reference_extra = 500;
    u_work.b.short_max = 64;
    u_work.b.max_depth = 2;
    u_work.b.child_percent = 40;
    random_traffic(30, 3);
    settle();
    phase("long inline fields");
    set_threshold(8192);
    settle();
    u_work.b.long_percent = 60;
    u_work.b.zero_percent = 10;
    u_work.b.reference_percent = 10;
    u_work.b.reference_extra = 300;
    random_traffic(6, 2);
    for (int i = 0; i < 20; i++) enqueue(u_work.b.flat_object(90), 90, $urandom_range(7));
    phase("drain");
    drain();
  endtask

  // Instances for the error cases
  function automatic longint unsigned holder(longint unsigned child, int unsigned child_row,
                                             longint unsigned length);
    longint unsigned base = u_work.b.new_struct(104);
    image.write_le(base + 16, child, 8);
    image.write_byte(base + 24, child_row);
    u_work.b.put_bytes(base + 32, length);
    return base;
  endfunction

  function automatic longint unsigned leaf(longint unsigned length);
    longint unsigned base = u_work.b.new_struct(105);
    u_work.b.put_bytes(base + 16, length);
    return base;
  endfunction

  function automatic longint unsigned wide(longint unsigned child, int unsigned child_row);
    longint unsigned base = u_work.b.new_struct(117);
    for (int unsigned j = 0; j < 4; j++)
      for (int unsigned s = 0; s < 4; s++) begin
        image.write_le(base + 64 * j + 16 * s, child, 8);
        image.write_byte(base + 64 * j + 16 * s + 8, child_row);
      end
    return base;
  endfunction

  task automatic good_objects(int unsigned count);
    for (int unsigned i = 0; i < count; i++) enqueue(u_work.b.new_struct(100), 100, $urandom_range(7));
  endtask

  function automatic longint unsigned data_address(longint unsigned field_at);
    return image.read_le(field_at, 8);
  endfunction

  // Run 7: read errors, limits, schema errors and the staging slave's rules
  task automatic test_errors();
    longint unsigned root;
    longint unsigned child;
    longint unsigned data;
    longint unsigned full;
    longint unsigned empty;
    int unsigned beat;
    int unsigned probes_before;
    start_watchdog(250000);
    phase("load schema");
    u_work.b.define_fixed64(100);
    u_work.b.set_entry(104, 0, make_entry(TYPE_UINT32, 0, 0));
    u_work.b.set_entry(104, 1, make_entry(TYPE_MESSAGE, 16, 0));
    u_work.b.set_entry(104, 2, make_entry(TYPE_BYTES, 32, 1));
    u_work.b.set_entry(105, 0, make_entry(TYPE_FIXED32, 0, 0));
    u_work.b.set_entry(105, 1, make_entry(TYPE_BYTES, 16, 1));
    u_work.b.define_link(106);
    u_work.b.set_entry(107, 0, make_entry(TYPE_UINT32, 0, 0));
    u_work.b.set_entry(107, 1, make_entry(9, 8, 1));
    for (int unsigned k = 0; k < 8; k++) u_work.b.set_entry(108, k, make_entry(TYPE_BOOL, k, 0));
    u_work.b.set_entry(108, 8, make_entry(15, 0, 1));
    u_work.b.set_entry(110, 0, make_entry(TYPE_UINT64, 4, 1));
    u_work.b.set_entry(111, 0, make_entry(TYPE_UINT32, 0, 0));
    u_work.b.set_entry(111, 1, make_entry(TYPE_FIXED32, 2, 1));
    u_work.b.set_entry(112, 0, make_entry(TYPE_BOOL, 0, 0));
    u_work.b.set_entry(112, 1, make_entry(TYPE_BYTES, 56, 1));
    u_work.b.set_entry(113, 0, make_entry(TYPE_MESSAGE, 56, 1));
    u_work.b.set_entry(114, 0, make_entry(TYPE_UINT64, 64, 1));
    u_work.b.set_entry(115, 0, make_entry(TYPE_UINT64, 0, 0, 1));
    u_work.b.set_entry(115, 1, make_entry(TYPE_UINT64, 64, 1));
    for (int unsigned j = 0; j < 4; j++)
      for (int unsigned s = 0; s < 8; s++)
        u_work.b.set_entry(117, 8 * j + s, s < 4 ? make_entry(TYPE_MESSAGE, 64 * j + 16 * s, 0, j + s == 0 ? 3 : 0)
                                               : make_entry(TYPE_NONE, 0, 8 * j + s == 31));
    u_work.b.set_entry(121, 0, make_entry(TYPE_UINT32, 0, 1));
    u_work.b.set_entry(122, 0, make_entry(TYPE_UINT32, 0, 0));
    u_work.b.set_entry(122, 1, make_entry(TYPE_BYTES, 16, 1));
    for (int unsigned k = 0; k < 255; k++)
      u_work.b.set_entry(200, k, make_entry(k % 9 == 0 ? TYPE_NONE : TYPE_UINT32, 0, k == 254));
    for (int unsigned k = 0; k < 256; k++)
      u_work.b.set_entry(240, k, make_entry(k % 9 == 0 ? TYPE_NONE : TYPE_UINT32, 0, k == 255));
    load_rows();
    settle();

    phase("read errors");
    u_work.b.short_max = 40;
    root = u_work.b.new_struct(100);
    image.set_response(root, 2);
    expect_status(root, 100, STATUS_READ, "SLVERR on the root struct");
    good_objects(2);
    root = u_work.b.new_struct(100);
    image.set_response(root + 128, 3);
    expect_status(root, 100, STATUS_READ, "DECERR on beat 2 of the root struct");
    root = u_work.b.new_struct(100);
    image.set_response(root + 64, 1);
    expect_status(root, 100, STATUS_OK, "EXOKAY on a root struct beat");
    child = leaf(12);
    image.set_response(child, 2);
    expect_status(holder(child, 105, 7), 104, STATUS_READ, "SLVERR on a child struct");
    child = leaf(12);
    image.set_response(child, 3);
    expect_status(holder(holder(child, 105, 5), 104, 9), 104, STATUS_READ, "DECERR on a grandchild struct");
    good_objects(2);
    root = holder(0, 0, 30);
    image.set_response(data_address(root + 32), 2);
    expect_status(root, 104, STATUS_READ, "SLVERR on an inline string");
    child = leaf(40);
    image.set_response(data_address(child + 16), 3);
    expect_status(holder(child, 105, 3), 104, STATUS_READ, "DECERR on a string in a child");
    child = leaf(40);
    image.set_response(data_address(child + 16), 1);
    expect_status(holder(child, 105, 3), 104, STATUS_OK, "EXOKAY on a string in a child");
    good_objects(2);
    drain();

    phase("error inside a long inline field");
    set_threshold(8192);
    settle();
    root = u_work.b.new_struct(122);
    u_work.b.put_bytes(root + 16, 4000);
    data = data_address(root + 16);
    image.set_response(((data >> 6) + 30) << 6, 2);
    expect_status(root, 122, STATUS_READ, "SLVERR on beat 30 of a 4,000-byte inline field");
    for (int i = 0; i < 6; i++) begin
      root = u_work.b.new_struct(122);
      u_work.b.put_bytes(root + 16, 2000);
      enqueue(root, 122, $urandom_range(7));
    end
    drain();
    set_threshold(RESET_THRESHOLD);
    settle();

    phase("limits");
    expect_status(u_work.b.chain(106, 16), 106, STATUS_OK, "messages nested 16 levels");
    expect_status(u_work.b.chain(106, 17), 106, STATUS_LIMIT, "messages nested 17 levels");
    good_objects(1);
    child = leaf(10);
    image.write_le(child + 24, 64'hFFFF_FFFF, 4);
    expect_status(holder(child, 105, 4), 104, STATUS_LIMIT, "child longer than 2^32 - 1 bytes");
    child = leaf(10);
    image.write_le(child + 24, 32'hFFFF_FFF4, 4);
    expect_status(holder(child, 105, 4), 104, STATUS_OK, "child of exactly 2^32 - 1 bytes");
    child = leaf(10);
    image.write_le(child + 24, 32'hFFFF_FFF5, 4);
    expect_status(holder(child, 105, 4), 104, STATUS_LIMIT, "child of 2^32 bytes");
    child = leaf(10);
    image.write_le(child + 24, 32'h0300_0000, 4);
    root = holder(child, 105, 4);
    image.write_le(root + 40, 32'hC000_0000, 4);
    expect_status(root, 104, STATUS_OK, "48 MB reference in a child and 3 GB in the root");
    expect_status(u_work.b.new_struct(240), 240, STATUS_LIMIT, "message of 256 entries");
    expect_status(u_work.b.new_struct(200), 200, STATUS_OK, "message of 255 entries");
    good_objects(1);
    drain();
    u_fabric.latency = 2;
    full = wide(u_work.b.new_struct(121), 121);
    empty = wide(0, 0);
    expect_status(wide(full, 117), 117, STATUS_LIMIT, "272 message fields");
    root = wide(full, 117);
    image.write_le(root + 3 * 64 + 48, empty, 8);
    expect_status(root, 117, STATUS_OK, "256 message fields");
    good_objects(1);
    drain();
    u_fabric.latency = 8;

    phase("schema errors");
    expect_status(u_work.b.new_struct(107), 107, STATUS_SCHEMA, "reserved type 9 in the first row");
    expect_status(u_work.b.new_struct(108), 108, STATUS_SCHEMA, "reserved type 15 in the second row");
    expect_status(holder(u_work.b.new_struct(107), 107, 6), 104, STATUS_SCHEMA, "reserved type in a child");
    expect_status(u_work.b.new_struct(110), 110, STATUS_SCHEMA, "uint64 at offset 4");
    expect_status(u_work.b.new_struct(111), 111, STATUS_SCHEMA, "fixed32 at offset 2");
    expect_status(u_work.b.new_struct(112), 112, STATUS_SCHEMA, "byte field across a beat");
    expect_status(u_work.b.new_struct(113), 113, STATUS_SCHEMA, "message field across a beat");
    expect_status(u_work.b.new_struct(114), 114, STATUS_SCHEMA, "field past the struct");
    expect_status(u_work.b.new_struct(115), 115, STATUS_SCHEMA, "row in two beats");
    good_objects(2);
    drain();

    phase("errors among traffic");
    for (int i = 0; i < 80; i++) begin
      int unsigned pick = $urandom_range(11);
      bit [1:0] response = $urandom_range(2, 3);
      case (pick)
        0: begin
          root = u_work.b.new_struct(100);
          image.set_response(root + 64 * $urandom_range(3), response);
          expect_status(root, 100, STATUS_READ, "root struct", 0);
        end
        1: begin
          child = leaf($urandom_range(1, 60));
          image.set_response(child, response);
          expect_status(holder(child, 105, $urandom_range(0, 60)), 104, STATUS_READ, "child struct", 0);
        end
        2: begin
          root = holder(0, 0, $urandom_range(1, 60));
          image.set_response(data_address(root + 32), response);
          expect_status(root, 104, STATUS_READ, "string", 0);
        end
        3: begin
          child = leaf($urandom_range(1, 60));
          image.set_response(data_address(child + 16), response);
          expect_status(holder(child, 105, $urandom_range(0, 60)), 104, STATUS_READ, "string in a child", 0);
        end
        4: begin
          int unsigned row = $urandom_range(110, 115);
          expect_status(u_work.b.new_struct(row), row, STATUS_SCHEMA, "schema", 0);
        end
        5: expect_status(holder(u_work.b.new_struct(107), 107, 3), 104, STATUS_SCHEMA, "schema in a child", 0);
        6: expect_status(u_work.b.chain(106, 17), 106, STATUS_LIMIT, "depth", 0);
        7: expect_status(holder(leaf($urandom_range(0, 60)), 105, $urandom_range(0, 60)), 104, STATUS_OK, "good", 0);
        default: good_objects(1);
      endcase
    end
    drain();

    phase("staging slave rules");
    probes_before = u_dma.finished_probes.size();
    void'(u_dma.probe(u_dma.last_span_beat, 0));
    while (u_dma.finished_probes.size() == probes_before) @(posedge core_clk);
    $display("[%0d] %s: second read of beat %0d returned SLVERR", cycle, test_name, u_dma.last_span_beat);
    u_dma.hold_reads = 1;
    good_objects(1);
    while (u_dma.pending_reads() == 0) @(posedge core_clk);
    wait_cycles(40);
    beat = u_dma.queued_reads[0].address >> 6;
    probes_before = u_dma.finished_probes.size();
    void'(u_dma.probe(beat, 16));
    void'(u_dma.probe(beat, 0, 3'd5));
    void'(u_dma.probe(beat, 0, 3'd6, 2'd0));
    void'(u_dma.probe(beat, 1, 3'd6, 2'd2));
    void'(u_dma.probe(beat, 0, 3'd6, 2'd1, 8));
    while (u_dma.finished_probes.size() < probes_before + 5) @(posedge core_clk);
    $display("[%0d] %s: five malformed reads of held beat %0d returned SLVERR", cycle, test_name, beat);
    u_dma.hold_reads = 0;
    good_objects(3);
    phase("drain");
    drain();
  endtask

  // Run 8: register writes against traffic, the row rule, schema updates and hops
  task automatic test_ring();
    bit [63:0] status;
    int unsigned state;
    realtime taken;
    bit [95:0] answer;
    int unsigned taken_writes;
    int unsigned lengths[$] = '{0, 10, 40, 63, 64, 65, 100, 150, 250, 400};
    schema_row_t first_low;
    int unsigned accepted_before;
    realtime quiet_from;
    start_watchdog(150000);

    phase("hops, reads and other addresses");
    for (int i = 0; i < 8; i++)
      ring_send(u_ring.make_flit($urandom(), {$urandom(), $urandom()}, $urandom_range(1), $urandom_range(1, 255),
                                   0, $urandom()), state, answer, taken);
    for (int s = 1; s < 4; s++)
      ring_send(u_ring.make_flit($urandom(), {$urandom(), $urandom()}, $urandom_range(1), 0, s, $urandom()),
                  state, answer, taken);
    ring_read(ADDRESS_STATUS, status);
    if (status != 0) fail($sformatf("STATUS is %h on an idle block", status));
    foreach (lengths[i]) begin
      bit [63:0] value;
      ring_read(i % 2 ? 16'h0004 + i : 16'h1200 + 64 * i, value);
    end
    ring_write_once(16'h0010, 64'h1234, state, taken);
    if (state != 1) fail("a write to an unused address was refused");

    phase("load schema");
    for (int unsigned k = 0; k < 4; k++) u_work.b.set_entry(40, k, make_entry(TYPE_BYTES, 16 * k, 0));
    u_work.b.set_entry(40, 4, make_entry(TYPE_FIXED32, 12, 1));
    u_work.b.rows[42] = scalar_row(0);
    u_work.b.rows[43] = scalar_row(1, 3);
    u_work.b.defined[42] = 1;
    u_work.b.defined[43] = 1;
    u_work.b.rows[50] = scalar_row(0);
    u_work.b.rows[51] = scalar_row(1, 3);
    u_work.b.defined[50] = 1;
    u_work.b.defined[51] = 1;
    u_work.b.define_fixed64(8);
    load_rows();
    settle();

    phase("threshold writes against traffic");
    fork
      for (int i = 0; i < 50; i++) begin
        longint unsigned root = u_work.b.new_struct(40);
        for (int unsigned k = 0; k < 4; k++) u_work.b.put_bytes(root + 16 * k, lengths[$urandom_range(lengths.size() - 1)]);
        enqueue(root, 40, $urandom_range(7));
        wait_cycles($urandom_range(60));
      end
      for (int i = 0; i < 10; i++) begin
        int unsigned values[$] = '{0, 32, 64, 100, 128, 255, 500};
        wait_ns($urandom_range(50, 300));
        ring_write(ADDRESS_THRESHOLD, values[$urandom_range(values.size() - 1)]);
      end
    join
    settle();

    phase("row writes against traffic");
    fork
      for (int i = 0; i < 40; i++) begin
        enqueue(u_work.b.new_struct(42), 42, $urandom_range(7));
        wait_cycles($urandom_range(60));
      end
      for (int i = 0; i < 6; i++) begin
        wait_ns($urandom_range(50, 400));
        if (i % 2) write_row(43, scalar_row(i % 4 == 1, 3));
        else write_row(42, scalar_row(i % 4 == 2));
      end
    join
    settle();

    phase("row halves refused while the crossing FIFO is full");
    u_fabric.hold_address = u_work.b.new_struct(8);
    u_fabric.holding = 1;
    accepted_before = u_scoreboard.b.accepted.size();
    enqueue(u_fabric.hold_address, 8, 0);
    wait_accepted(accepted_before + 1);
    wait_cycles(50);
    write_row(42, scalar_row(1));
    taken_writes = 0;
    for (int i = 0; i < 16; i++) begin
      ring_write_once(ADDRESS_THRESHOLD, 64 + i, state, taken);
      if (state != 1) break;
      u_scoreboard.b.config_taken(ADDRESS_THRESHOLD, 64 + i, taken);
      taken_writes++;
    end
    ring_read(ADDRESS_STATUS, status);
    $display("[%0d] %s: %0d writes taken behind the waiting row, STATUS %h", cycle, test_name, taken_writes, status);
    if (!status[1]) fail("STATUS does not show the crossing FIFO full");
    first_low = scalar_row(0);
    ring_write_once(ADDRESS_ROW + 2 * 4, first_low[63:0], state, taken);
    if (state != 2) fail("a low half was taken into a full crossing FIFO");
    ring_read(ADDRESS_STATUS, status);
    if (status[2]) fail("STATUS shows a low half waiting after it was refused");
    ring_write_once(ADDRESS_ROW + 2 * 4 + 1, first_low[127:64], state, taken);
    if (state != 2) fail("a high half with no low half waiting was taken");
    u_fabric.holding = 0;
    ring_retry(ADDRESS_ROW + 2 * 4, first_low[63:0], taken);
    u_scoreboard.b.config_taken(ADDRESS_ROW + 2 * 4, first_low[63:0], taken);
    ring_read(ADDRESS_STATUS, status);
    if (!status[2]) fail("STATUS does not show the low half waiting");
    ring_write_once(ADDRESS_THRESHOLD, 77, state, taken);
    if (state != 2) fail("a threshold write was taken while a low half waits");
    ring_write_once(ADDRESS_ROW + 2 * 5, 64'h0, state, taken);
    if (state != 2) fail("the low half of another row was taken while a low half waits");
    ring_retry(ADDRESS_ROW + 2 * 4 + 1, first_low[127:64], taken);
    u_scoreboard.b.config_taken(ADDRESS_ROW + 2 * 4 + 1, first_low[127:64], taken);
    loaded[4] = first_low;
    row_loaded[4] = 1;
    write_row(5, scalar_row(1));
    settle();
    enqueue(u_work.b.new_struct(4), 4, 1);
    enqueue(u_work.b.new_struct(5), 5, 2);
    enqueue(u_work.b.new_struct(42), 42, 3);
    settle();

    phase("schema update around a message in two rows");
    for (int i = 0; i < 4; i++) enqueue(u_work.b.new_struct(50), 50, $urandom_range(7));
    ring_write(ADDRESS_SCHEMA_BEGIN, 0);
    wait_ns(100);
    quiet_from = $realtime;
    accepted_before = u_scoreboard.b.accepted.size();
    enqueue(u_work.b.new_struct(50), 50, $urandom_range(7));
    write_row(50, scalar_row(1));
    enqueue(u_work.b.new_struct(50), 50, $urandom_range(7));
    wait_ns(200);
    enqueue(u_work.b.new_struct(50), 50, $urandom_range(7));
    write_row(51, scalar_row(0, 3));
    wait_ns(100);
    if (u_scoreboard.b.accepted.size() != accepted_before) fail("a request was accepted inside a schema update");
    ring_write(ADDRESS_SCHEMA_END, 0);
    settle();
    phase("unmatched SCHEMA_END and a second SCHEMA_BEGIN");
    ring_write(ADDRESS_SCHEMA_END, 0);
    wait_ns(100);
    accepted_before = u_scoreboard.b.accepted.size();
    enqueue(u_work.b.new_struct(50), 50, 6);
    wait_cycles(40);
    if (u_scoreboard.b.accepted.size() == accepted_before) fail("SCHEMA_END without an update stopped the intake");
    ring_write(ADDRESS_SCHEMA_BEGIN, 0);
    ring_write(ADDRESS_SCHEMA_BEGIN, 0);
    write_row(50, scalar_row(0));
    write_row(51, scalar_row(1, 3));
    ring_write(ADDRESS_SCHEMA_END, 0);
    wait_ns(100);
    accepted_before = u_scoreboard.b.accepted.size();
    enqueue(u_work.b.new_struct(50), 50, 5);
    wait_cycles(60);
    if (u_scoreboard.b.accepted.size() == accepted_before) fail("the intake stayed shut after SCHEMA_END");
    settle();

    phase("threshold zero");
    set_threshold(0);
    settle();
    for (int i = 0; i < 6; i++) begin
      longint unsigned root = u_work.b.new_struct(40);
      for (int unsigned k = 0; k < 4; k++) u_work.b.put_bytes(root + 16 * k, lengths[$urandom_range(lengths.size() - 1)]);
      enqueue(root, 40, $urandom_range(7));
    end
    phase("drain");
    drain();
  endtask

  // Run 9: core reset alone in mid-traffic, with the ring still busy
  task automatic test_reset_core();
    longint unsigned root;
    start_watchdog(120000);
    phase("load schema");
    void'(u_work.b.define_types(32, 8, 16, 2, 15, 20));
    load_rows();
    settle();
    phase("traffic before the reset");
    u_fabric.latency = 20;
    u_dma.desc_stall_percent = 10;
    u_dma.read_stall_percent = 10;
    u_work.b.max_depth = 3;
    random_traffic(30, 4);
    ring_traffic_on = 1;
    fork
      ring_traffic();
    join_none
    wait_cycles(1500 + $urandom_range(500));
    phase("core reset");
    wait_ns(0.37);
    core_rst_n = 1'b0;
    wait_ns(100 + $urandom_range(30));
    core_rst_n = 1'b1;
    u_scoreboard.b.core_reset($realtime);
    root = u_work.b.random_object(u_work.b.types[0], 2);
    hold_core(root, u_work.b.types[0]);
    drain();
    if (!status_saw_core_reset) fail("STATUS never showed the core in reset");
    phase("traffic after the reset");
    random_traffic(20, 4);
    drain();
    ring_traffic_on = 0;
    wait_ns(100);
    settle();
  endtask

  // Run 10: ring reset alone in mid-traffic, then ring writes at once
  task automatic test_reset_ring();
    bit [63:0] status;
    int unsigned state;
    realtime taken;
    realtime released;
    start_watchdog(120000);
    phase("load schema");
    void'(u_work.b.define_types(32, 8, 16, 2, 15, 20));
    load_rows();
    settle();
    phase("traffic with ring writes");
    u_fabric.latency = 20;
    u_work.b.max_depth = 3;
    fork
      random_traffic(40, 4, 40);
      begin
        set_threshold(100);
        wait_ns(500);
        set_threshold(RESET_THRESHOLD);
        ring_write_once(ADDRESS_ROW + 2 * 200, 64'h0, state, taken);
        if (state != 1) fail("low half refused on an idle ring");
        ring_read(ADDRESS_STATUS, status);
        if (!status[2]) fail("STATUS does not show the low half waiting");
        phase("ring reset");
        wait_ns(3.3);
        ring_rst_n = 1'b0;
        u_scoreboard.b.ring_reset();
        wait_ns(50);
        repeat (2) begin
          ring_write_once(ADDRESS_ROW + 2 * 201, 64'h0, state, taken);
          ring_write_once(ADDRESS_THRESHOLD, 1, state, taken);
        end
        wait_ns($urandom_range(20));
        ring_rst_n = 1'b1;
        released = $realtime;
        phase("ring writes after the reset");
        hold_ring_write(0, 1, 200, taken);
        u_work.b.threshold = 200;
        $display("[%0d] %s: first write taken %0.1f ns after the ring reset ended", cycle, test_name,
                 (taken - released) / 1ns);
        if (taken - released > 80ns) fail("the ring node opened late after its reset");
        ring_read(ADDRESS_STATUS, status);
        if (status != 0) fail($sformatf("STATUS is %h after the ring reset", status));
      end
    join
    settle();
    phase("traffic after the reset");
    random_traffic(10, 4);
    drain();
  endtask

  // Run 11: resets at each ring cycle of a row write crossing into the core
  task automatic test_reset_both();
    int unsigned row = 60;
    schema_row_t current;
    schema_row_t other;
    bit [63:0] status;
    start_watchdog(150000);
    phase("load schema");
    current = scalar_row(0);
    u_work.b.rows[row] = current;
    u_work.b.defined[row] = 1;
    void'(u_work.b.define_types(32, 6, 16, 2, 15, 20));
    load_rows();
    settle();
    for (int unsigned kind = 0; kind < 3; kind++)
      for (int unsigned offset = 0; offset < 6; offset++) begin
        int unsigned state;
        realtime taken;
        bit [95:0] answer;
        real delay = 10.0 * offset + 2.4 * (offset % 4) + 0.6;
        other = scalar_row(1);
        phase($sformatf("%s reset %0d ring cycles into a row write",
                        kind == 0 ? "core" : kind == 1 ? "ring" : "core and ring", offset));
        ring_retry(ADDRESS_ROW + 2 * row, other[63:0], taken);
        @(posedge ring_clk);
        fork
          ring_send(u_ring.make_flit(ADDRESS_ROW + 2 * row + 1, other[127:64], 1'b1), state, answer, taken);
          begin
            wait_ns(delay);
            if (kind != 1) core_rst_n = 1'b0;
            if (kind != 0) ring_rst_n = 1'b0;
            wait_ns(100);
            core_rst_n = 1'b1;
            ring_rst_n = 1'b1;
          end
        join
        if (kind != 1) u_scoreboard.b.core_reset($realtime);
        if (kind != 0) u_scoreboard.b.ring_reset();
        fork
          if (kind != 1) hold_core(u_work.b.random_object(u_work.b.types[0], 2), u_work.b.types[0]);
          hold_ring_write(kind != 1, kind != 0, RESET_THRESHOLD, taken);
        join
        wait_ns(100);
        ring_read(ADDRESS_STATUS, status);
        if (status != 0) fail($sformatf("STATUS is %h after the reset", status));
        u_scoreboard.b.row_alternatives(row, current, other, $realtime);
        for (int i = 0; i < 3; i++) enqueue(u_work.b.new_struct(row), row, $urandom_range(7));
        drain();
        current = scalar_row(0);
        write_row(row, current);
        settle();
      end
    phase("traffic after the resets");
    u_work.b.max_depth = 3;
    random_traffic(20, 4);
    drain();
  endtask

  // Run 12: descriptor stalls on one queue, round robin, then stalls everywhere
  task automatic test_stalls();
    longint unsigned pool[$];
    longint first_cycle;
    longint first_ready;
    longint first_count;
    longint transfers;
    longint ready;
    int unsigned held_beats;
    start_watchdog(80000);
    phase("load schema");
    u_work.b.define_references(8);
    u_work.b.define_fixed64(0);
    u_work.b.define_fixed64_row(16);
    u_work.b.set_entry(24, 0, make_entry(TYPE_UINT64, 0, 0));
    u_work.b.set_entry(24, 1, make_entry(TYPE_BYTES, 16, 1));
    load_rows();
    settle();
    for (int i = 0; i < 64; i++) pool.push_back(u_work.b.reference_object(8));

    phase("one queue with desc_ready stalls");
    u_dma.desc_stall_percent = 25;
    for (int i = 0; i < 800; i++) enqueue(pool[i % 64], 8, 3);
    while (u_dma.descriptors < 800) @(posedge core_clk);
    first_cycle = cycle;
    first_ready = u_dma.ready_cycles;
    first_count = u_dma.descriptors;
    wait_cycles(3000);
    if (request_queue.size() == 0) fail("requests ran out inside the window");
    transfers = u_dma.descriptors - first_count;
    ready = u_dma.ready_cycles - first_ready;
    $display("[%0d] %s: %0d descriptors in %0d cycles with desc_ready high in %0d", cycle, test_name,
             transfers, cycle - first_cycle, ready);
    if (transfers != ready)
      fail($sformatf("queue 3 lost %0d cycles beyond its %0d stalled ones", ready - transfers,
                     (cycle - first_cycle) - ready));
    drain();

    phase("all queues in turn");
    u_dma.desc_stall_percent = 100;
    wait_cycles(4);
    for (int i = 0; i < 16; i++) enqueue(pool[i], 8, i % 8);
    wait_cycles(1500);
    u_dma.queue_log.delete();
    u_dma.logging = 1;
    u_dma.desc_stall_percent = 0;
    while (u_dma.queue_log.size() < 40) @(posedge core_clk);
    u_dma.logging = 0;
    begin
      string order = "";
      foreach (u_dma.queue_log[i]) order = {order, $sformatf(" %0d", u_dma.queue_log[i])};
      $display("[%0d] %s: queues in turn:%s", cycle, test_name, order);
    end
    // The output stage may hold a few descriptors taken before the other banks filled
    for (int i = 4; i < 12; i++)
      for (int j = i + 1; j < 12; j++)
        if (u_dma.queue_log[i] == u_dma.queue_log[j]) fail("eight descriptors in a row repeat a queue");
    for (int i = 4; i + 8 < 40; i++)
      if (u_dma.queue_log[i + 8] != u_dma.queue_log[i])
        fail($sformatf("descriptor %0d came from queue %0d, not queue %0d in turn", i + 8, u_dma.queue_log[i + 8],
                       u_dma.queue_log[i]));
    drain();

    // Send one-row objects apart, so that the aligner reaches the first held
    // beat with nothing queued behind its chunk
    phase("staging buffer filled behind held reads");
    u_dma.hold_reads = 1;
    for (int i = 0; i < 72; i++) begin
      enqueue(u_work.b.new_struct(16), 16, $urandom_range(7));
      wait_cycles($urandom_range(10, 30));
    end
    wait_cycles(200);

    // Count the span beats described so far
    held_beats = 0;
    foreach (u_dma.queued_reads[i]) held_beats += u_dma.queued_reads[i].length + 1;
    $display("[%0d] %s: %0d span beats described while the DMA holds its reads", cycle, test_name, held_beats);
    if (held_beats > STAGING_BEATS) fail($sformatf("%0d span beats described, more than the staging buffer holds",
                                                   held_beats));
    u_dma.hold_reads = 0;
    drain();

    // Inline data reads are issued while the DMA holds its R channel in
    // mid-burst with staging beats free, then while the staging buffer fills,
    // and the fabric model fails any R beat that the block leaves waiting
    phase("inline data reads behind a held R channel");
    set_threshold(2000);
    settle();
    u_dma.read_stall_percent = 100;
    for (int i = 0; i < 3; i++) begin
      longint unsigned base = u_work.b.new_struct(24);
      u_work.b.put_bytes(base + 16, 1000);
      enqueue(base, 24, i % 8);
    end
    wait_cycles(2000);
    u_dma.read_stall_percent = 0;
    drain();

    phase("inline data reads behind held staging reads");
    u_dma.hold_reads = 1;
    for (int i = 0; i < 12; i++) begin
      longint unsigned base = u_work.b.new_struct(24);
      u_work.b.put_bytes(base + 16, 1000);
      enqueue(base, 24, i % 8);
    end
    wait_cycles(2000);
    $display("[%0d] %s: %0d offered R beats left waiting while the DMA holds its reads", cycle, test_name,
             u_fabric.held_beats);
    u_dma.hold_reads = 0;
    drain();
    set_threshold(RESET_THRESHOLD);
    settle();

    phase("stalls on every port");
    u_fabric.latency = 30;
    u_fabric.stall_percent = 20;
    u_dma.desc_stall_percent = 30;
    u_dma.read_stall_percent = 30;
    u_dma.address_stall_percent = 20;
    for (int i = 0; i < 60; i++)
      if (i % 2) enqueue(pool[i], 8, $urandom_range(7));
      else enqueue(u_work.b.new_struct(0), 0, $urandom_range(7));
    phase("drain");
    drain();
  endtask

  initial begin
    image = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    u_fabric.image = image;
    u_dma.image = image;
    u_scoreboard.b.start(image);
    u_work.b.start(image, 64'h0000_7F3C_0000_0000 + (longint'($urandom_range(255)) << 24));
    foreach (loaded[i]) row_loaded[i] = 0;
    $display("[%0d] %s: seed %0d, core clock %0.3f ns", cycle, test_name, seed, period_ns);
    phase("reset");
    reset_all();
    case (test_name)
      "workload":   test_workload();
      "references": test_references();
      "scalars":    test_scalars();
      "latency":    test_latency();
      "nested":     test_nested();
      "strings":    test_strings();
      "errors":     test_errors();
      "ring":       test_ring();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "stalls":     test_stalls();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
