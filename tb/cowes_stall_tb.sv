// Cowes-SER descriptor stall testbench
module cowes_stall_tb #(
  parameter int NUM_LANES = 8
);
  import cowes_model_pkg::*;

  localparam bit [15:0] ADDRESS_ROW = 16'h1000;

  // Case
  localparam int unsigned ROW           = 40;
  localparam int unsigned FIELDS        = 5;
  localparam int unsigned SLOTS         = 4;
  localparam int unsigned REQUESTS      = 600;
  localparam int unsigned DESCRIPTORS   = REQUESTS * FIELDS;
  localparam int unsigned LENGTH_MIN    = 65;
  localparam int unsigned LENGTH_MAX    = 124;
  localparam int unsigned SPAN_BYTES    = 2;
  localparam int unsigned STALL_DELAY   = 1000;
  localparam int unsigned STALL_MIN     = 50;
  localparam int unsigned STALL_MAX     = 200;
  localparam int unsigned DRAWN_STALLS  = 11;
  localparam int unsigned RUN_LIMIT     = 20000;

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
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [12:0]  s_axi_araddr = '0;
  logic [7:0]   s_axi_arlen = '0;
  logic [2:0]   s_axi_arsize = 3'd6;
  logic [1:0]   s_axi_arburst = 2'd1;
  logic [3:0]   s_axi_arid = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [511:0] s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rlast;
  logic [3:0]   s_axi_rid;
  logic         desc_valid;
  logic         desc_ready = 1'b0;
  logic [127:0] desc_data;
  logic         ring_in_valid;
  logic [95:0]  ring_in_flit;
  logic         ring_out_valid;
  logic [95:0]  ring_out_flit;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  longint       cycle = 0;
  string        current_phase = "start";
  string        reasons[$];
  int unsigned  failures = 0;
  host_memory   image;
  bit [127:0]   request_queue[$];

  cowes_ser #(
    .NUM_LANES (NUM_LANES)
  ) dut (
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

  // Core clock at 1 GHz, ring clock at 100 MHz with an odd offset
  initial forever #0.5ns core_clk = ~core_clk;

  initial begin
    #3.77ns;
    forever #5ns ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    failures++;
    reasons.push_back(message);
    $display("BENCH FAIL %s: %s (cycle %0d)", current_phase, message, cycle);
  endfunction

  function automatic void note(string message);
    $display("[%0d] stall: %s", cycle, message);
  endfunction

  function automatic void phase(string name);
    current_phase = name;
    note(name);
  endfunction

  // Stall window and run counts
  int unsigned stall_cycles = 0;
  bit          measuring = 0;
  longint      first_request = -1;
  longint      stall_start = -1;
  longint      requests_taken = 0;
  longint      descriptors = 0;
  longint      last_descriptor = -1;
  longint      low_first = -1;
  longint      low_edges = 0;
  longint      low_offered = 0;
  longint      beats_read = 0;
  longint      take_cycles[$];

  // Request intake, driven 100 ps after the edge, clear of the block's gated clocks
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_valid <= #100ps 1'b0;
      req_data <= #100ps '0;
    end else begin
      if (req_valid && req_ready) begin
        void'(request_queue.pop_front());
        if (first_request < 0) begin
          first_request = cycle;
          stall_start = cycle + STALL_DELAY;
        end
        requests_taken++;
      end
      req_valid <= #100ps request_queue.size() != 0;
      if (request_queue.size() != 0) req_data <= #100ps request_queue[0];
    end
  end

  function automatic bit stalled(longint at);
    return stall_cycles != 0 && stall_start >= 0 && at >= stall_start && at < stall_start + stall_cycles;
  endfunction

  // Note every edge at which desc_ready is low during a run
  always @(posedge core_clk)
    if (measuring && core_rst_n && !desc_ready) begin
      if (low_first < 0) low_first = cycle;
      low_edges++;
      if (desc_valid) low_offered++;
    end

  // DMA model, with one staging read for each span as its descriptor is taken
  class assembly;
    object_result result;
    int unsigned  beats_pending;
    bit           closed;
  endclass

  class span_read;
    assembly     target;
    int unsigned beat;
    int unsigned length;
    bit [3:0]    id;
    int unsigned keep[$];
  endclass

  assembly     objects[8][$];
  span_read    read_queue[$];
  span_read    in_flight[$];
  span_read    presented;
  int unsigned beat_in_burst = 0;
  bit [3:0]    next_id = 0;
  bit          desc_waiting = 0;
  bit [127:0]  desc_seen;
  bit          r_waiting = 0;
  bit [518:0]  r_seen;

  function automatic void take_descriptor(bit [127:0] word);
    descriptor_t d = decode_descriptor(word);
    int unsigned beats = (d.span_bytes + BEAT_BYTES - 1) / BEAT_BYTES;
    assembly target;

    // Check the fields that the scoreboard leaves to the DMA
    if (d.reserved != 0) fail($sformatf("descriptor bits 127:120 are %h", d.reserved));
    if (d.span_bytes > SPAN_LIMIT) fail($sformatf("span of %0d bytes", d.span_bytes));
    if (d.span_bytes != 0 && d.span_beat + beats > STAGING_BEATS)
      fail($sformatf("span at beat %0d of %0d bytes runs past beat 127", d.span_beat, d.span_bytes));
    if (!d.last && d.status != 0) fail($sformatf("status %0d on a descriptor that is not last", d.status));
    if (d.span_bytes != SPAN_BYTES || d.ref_bytes < LENGTH_MIN || d.ref_bytes > LENGTH_MAX)
      fail($sformatf("descriptor {%s} is not a tag and length followed by a reference", describe(d)));

    // Open an object on its queue's first descriptor
    if (objects[d.queue].size() == 0 || objects[d.queue][$].closed) begin
      target = new();
      target.result = new();
      target.result.queue = d.queue;
      target.result.first_desc_cycle = cycle;
      target.beats_pending = 0;
      target.closed = 0;
      objects[d.queue].push_back(target);
    end
    target = objects[d.queue][$];
    target.result.descs.push_back(d);
    if (d.last) target.closed = 1;

    // Read the span in one burst
    if (beats != 0) begin
      span_read read = new();
      read.target = target;
      read.beat = d.span_beat;
      read.length = beats - 1;
      read.id = next_id++;
      for (int unsigned i = 0; i < beats; i++)
        read.keep.push_back(i + 1 == beats ? d.span_bytes - i * BEAT_BYTES : BEAT_BYTES);
      target.beats_pending += beats;
      read_queue.push_back(read);
    end

    descriptors++;
    take_cycles.push_back(cycle - first_request);
    if (descriptors == DESCRIPTORS) last_descriptor = cycle;
    if (descriptors == DESCRIPTORS + 1) fail($sformatf("more than %0d descriptors", DESCRIPTORS));
  endfunction

  function automatic void take_beat();
    span_read read;
    int unsigned beat;
    if (in_flight.size() == 0) begin
      fail("staging read data with no read outstanding");
      return;
    end
    read = in_flight[0];
    beat = (read.beat + beat_in_burst) % STAGING_BEATS;
    if (s_axi_rid != read.id) fail($sformatf("rid %0d for a read with id %0d", s_axi_rid, read.id));
    if (s_axi_rlast != (beat_in_burst == read.length))
      fail($sformatf("rlast %0d on beat %0d of a %0d-beat read", s_axi_rlast, beat_in_burst, read.length + 1));
    if (s_axi_rresp != 2'd0) fail($sformatf("staging beat %0d returned response %0d", beat, s_axi_rresp));
    for (int unsigned i = 0; i < read.keep[beat_in_burst]; i++)
      read.target.result.spans.push_back(s_axi_rdata[8 * i +: 8]);
    read.target.beats_pending--;
    beats_read++;
    beat_in_burst++;
    if (beat_in_burst == read.length + 1) begin
      void'(in_flight.pop_front());
      beat_in_burst = 0;
    end
  endfunction

  // Rebuild finished objects and hand them to the scoreboard
  function automatic void retire_objects();
    for (int q = 0; q < 8; q++)
      while (objects[q].size() != 0 && objects[q][0].closed && objects[q][0].beats_pending == 0) begin
        object_result result = objects[q].pop_front().result;
        int unsigned offset = 0;
        foreach (result.descs[i]) begin
          descriptor_t d = result.descs[i];
          for (int unsigned j = 0; j < d.span_bytes; j++) result.stream.push_back(result.spans[offset + j]);
          offset += d.span_bytes;
          for (longint unsigned j = 0; j < d.ref_bytes; j++)
            result.stream.push_back(image.read_byte(d.ref_address + j));
        end
        u_scoreboard.b.check_object(result);
      end
  endfunction

  // Descriptors, staging reads and read data, driven 100 ps after the edge
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      desc_ready <= #100ps 1'b0;
      s_axi_arvalid <= #100ps 1'b0;
      s_axi_rready <= #100ps 1'b0;
      desc_waiting = 0;
      r_waiting = 0;
      presented = null;
    end else begin
      if (desc_waiting && (!desc_valid || desc_data != desc_seen))
        fail("desc_valid or desc_data changed before desc_ready");
      if (desc_valid && desc_ready) take_descriptor(desc_data);
      desc_waiting = desc_valid && !desc_ready;
      desc_seen = desc_data;
      desc_ready <= #100ps !stalled(cycle + 1);

      if (s_axi_arvalid && s_axi_arready) begin
        in_flight.push_back(presented);
        presented = null;
      end
      if (presented == null && read_queue.size() != 0) presented = read_queue.pop_front();
      if (presented != null) begin
        s_axi_arvalid <= #100ps 1'b1;
        s_axi_araddr <= #100ps 13'(presented.beat * BEAT_BYTES);
        s_axi_arlen <= #100ps 8'(presented.length);
        s_axi_arid <= #100ps presented.id;
      end else begin
        s_axi_arvalid <= #100ps 1'b0;
      end

      if (r_waiting && (!s_axi_rvalid || {s_axi_rdata, s_axi_rresp, s_axi_rlast, s_axi_rid} != r_seen))
        fail("s_axi_rvalid or read data changed before s_axi_rready");
      if (s_axi_rvalid && s_axi_rready) take_beat();
      r_waiting = s_axi_rvalid && !s_axi_rready;
      r_seen = {s_axi_rdata, s_axi_rresp, s_axi_rlast, s_axi_rid};
      s_axi_rready <= #100ps 1'b1;

      retire_objects();
    end
  end

  function automatic bit dma_idle();
    foreach (objects[q]) if (objects[q].size() != 0) return 0;
    return read_queue.size() == 0 && in_flight.size() == 0 && presented == null;
  endfunction

  // Ring writes through the ring master, followed in the scoreboard
  task automatic ring_wait(int unsigned id, output realtime taken);
    while (!u_ring.op_done[id]) @(posedge ring_clk);
    taken = u_ring.op_taken[id];
  endtask

  task automatic load_row();
    realtime taken;
    ring_wait(u_ring.row_op(ROW, u_work.b.rows[ROW]), taken);
    u_scoreboard.b.config_taken(ADDRESS_ROW + 16'(2 * ROW), u_work.b.rows[ROW][63:0], taken);
    u_scoreboard.b.config_taken(ADDRESS_ROW + 16'(2 * ROW + 1), u_work.b.rows[ROW][127:64], taken);
  endtask

  task automatic wait_cycles(int unsigned count);
    repeat (count) @(posedge core_clk);
  endtask

  // Reset both domains
  task automatic reset_all();
    $assertoff(0, dut);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #100ns;
    $asserton(0, dut);
    #20.3ns;
    core_rst_n = 1'b1;
    u_scoreboard.b.core_reset($realtime);
    #7.1ns;
    ring_rst_n = 1'b1;
    #100ns;
  endtask

  // Five byte fields in one beat, the fifth on the first field's slot again
  function automatic void define_row();
    for (int unsigned k = 0; k < FIELDS; k++)
      u_work.b.set_entry(ROW, k, make_entry(TYPE_BYTES, 16 * (k % SLOTS), k + 1 == FIELDS));
  endfunction

  // Each field's data lies at a random byte address inside a 256-byte block,
  // so that it never crosses a 4 KB page
  function automatic longint unsigned new_object();
    longint unsigned base = u_work.b.new_struct(ROW);
    for (int unsigned slot = 0; slot < SLOTS; slot++) begin
      longint unsigned length = $urandom_range(LENGTH_MIN, LENGTH_MAX);
      longint unsigned data = u_work.b.alloc(256, 256) + $urandom_range(256 - length);
      if (data >> 12 != (data + length - 1) >> 12)
        fail($sformatf("field at %h of %0d bytes crosses a page", data, length));
      image.write_le(base + 16 * slot, data, 8);
      image.write_le(base + 16 * slot + 8, length, 4);
    end
    return base;
  endfunction

  // One run of the case: reset, the row, then the requests
  task automatic run_case(bit [127:0] words[$], int unsigned stall, output longint last);
    longint checked_before = u_scoreboard.b.objects_checked;
    int unsigned scoreboard_before = u_scoreboard.b.failures;
    bit finished = 0;

    reset_all();
    load_row();
    #300ns;
    u_scoreboard.b.set_floor();
    @(posedge core_clk);

    // Start the requests at an edge
    stall_cycles = stall;
    first_request = -1;
    stall_start = -1;
    requests_taken = 0;
    descriptors = 0;
    last_descriptor = -1;
    low_first = -1;
    low_edges = 0;
    low_offered = 0;
    beats_read = 0;
    take_cycles.delete();
    measuring = 1;
    foreach (words[i]) request_queue.push_back(words[i]);

    fork
      begin
        while (request_queue.size() != 0 || descriptors < DESCRIPTORS || u_scoreboard.b.outstanding() != 0 ||
               !dma_idle() || !u_fabric.idle())
          @(posedge core_clk);
        wait_cycles(50);
        finished = 1;
      end
      wait_cycles(RUN_LIMIT);
    join_any
    disable fork;
    measuring = 0;
    last = last_descriptor - first_request;

    // The case happened as intended
    if (!finished)
      fail($sformatf("run did not end within %0d cycles: %0d requests taken, %0d descriptors", RUN_LIMIT,
                     requests_taken, descriptors));
    if (requests_taken != REQUESTS) fail($sformatf("%0d requests taken, not %0d", requests_taken, REQUESTS));
    if (descriptors != DESCRIPTORS) fail($sformatf("%0d descriptors taken, not %0d", descriptors, DESCRIPTORS));
    if (beats_read != DESCRIPTORS) fail($sformatf("%0d staging beats read, not %0d", beats_read, DESCRIPTORS));
    if (u_scoreboard.b.objects_checked - checked_before != REQUESTS)
      fail($sformatf("%0d objects matched the model, not %0d", u_scoreboard.b.objects_checked - checked_before,
                     REQUESTS));
    if (u_scoreboard.b.failures != scoreboard_before)
      fail($sformatf("%0d objects differ from the model", u_scoreboard.b.failures - scoreboard_before));
    if (stall == 0 && low_edges != 0)
      fail($sformatf("desc_ready low at %0d edges from cycle %0d of the run without a stall", low_edges,
                     low_first - first_request));
    if (stall != 0 && (low_first != stall_start || low_edges != stall || low_offered != stall))
      fail($sformatf({"desc_ready low at %0d edges from cycle %0d of the run, with a descriptor offered at %0d ",
                      "of them, not %0d from cycle %0d"}, low_edges, low_first - first_request, low_offered, stall,
                     STALL_DELAY));
  endtask

  int unsigned costly_stalls = 0;
  longint      worst_excess = 0;
  longint      worst_stall = 0;

  // Runs A and B of one stall length on a fresh draw of requests
  task automatic measure(int unsigned stall, output longint cost);
    bit [127:0] words[$];
    longint without_stall;
    longint with_stall;
    longint reference_cycles[$];

    // Draw the requests of both runs
    for (int unsigned r = 0; r < REQUESTS; r++) begin
      request_t request;
      request.root = new_object();
      request.row = ROW;
      request.queue = $urandom_range(7);
      words.push_back(request_word(request, {$urandom(), $urandom()}));
    end

    phase($sformatf("k %0d: run A, desc_ready high", stall));
    run_case(words, 0, without_stall);
    reference_cycles = take_cycles;

    phase($sformatf("k %0d: run B, desc_ready low for %0d cycles from cycle %0d", stall, stall, STALL_DELAY));
    run_case(words, stall, with_stall);

    // Check that both runs take the same descriptors at the same cycles up to the stall
    for (int unsigned d = 0; d < take_cycles.size() && d < reference_cycles.size(); d++)
      if (reference_cycles[d] < STALL_DELAY && take_cycles[d] != reference_cycles[d]) begin
        fail($sformatf("descriptor %0d taken at cycle %0d in run B and %0d in run A, before the stall", d,
                       take_cycles[d], reference_cycles[d]));
        break;
      end

    cost = with_stall - without_stall;
    note($sformatf("k %0d: last descriptor at cycle %0d in A and %0d in B, cost %0d", stall, without_stall,
                   with_stall, cost));
    if (cost > stall) begin
      $display("BENCH FAIL %s: a stall of %0d cycles cost %0d cycles (cycle %0d)", current_phase, stall, cost,
               cycle);
      costly_stalls++;
      if (cost - stall > worst_excess) begin
        worst_excess = cost - stall;
        worst_stall = stall;
      end
    end
  endtask

  function automatic string list(longint values[$]);
    string text = "";
    foreach (values[i]) text = {text, i == 0 ? "" : " ", $sformatf("%0d", values[i])};
    return text;
  endfunction

  initial begin
    static int unsigned seed = 1;
    static longint stalls[$] = '{52, 65, 67, 74, 134};
    static longint costs[$];

    image = new();
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (DRAWN_STALLS) stalls.push_back($urandom_range(STALL_MIN, STALL_MAX));
    u_fabric.image = image;
    u_scoreboard.b.start(image);
    u_work.b.start(image, 64'h0000_5D20_0000_0000 + (longint'($urandom_range(255)) << 24));
    define_row();
    note($sformatf("seed %0d, NUM_LANES %0d, stalls of %s cycles", seed, dut.NUM_LANES, list(stalls)));

    foreach (stalls[i]) begin
      longint cost;
      measure(stalls[i], cost);
      costs.push_back(cost);
    end

    // Verdict
    failures += u_fabric.failures + u_ring.failures;
    note($sformatf("%0d stalls cost %s cycles, %0d objects checked", stalls.size(), list(costs),
                   u_scoreboard.b.objects_checked));
    if (u_fabric.failures + u_ring.failures != 0 && reasons.size() == 0)
      reasons.push_back($sformatf("%0d failed checks in the fabric and ring models",
                                  u_fabric.failures + u_ring.failures));
    if (costly_stalls != 0 && reasons.size() == 0)
      reasons.push_back($sformatf("%0d of %0d stalls cost more than their length, by up to %0d cycles (k %0d cost %0d)",
                                  costly_stalls, stalls.size(), worst_excess, worst_stall, worst_stall + worst_excess));
    if (reasons.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d failed checks", failures + costly_stalls);
      $display("BENCH FAIL: %s", reasons[0]);
    end
    $finish;
  end

endmodule
