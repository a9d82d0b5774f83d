// Cowes-SER bank drain and staging parity testbench
module cowes_drain_tb;
  import cowes_model_pkg::*;

  localparam bit [15:0] ADDRESS_THRESHOLD = 16'h0000;
  localparam bit [15:0] ADDRESS_ROW       = 16'h1000;

  // Schema rows
  localparam int unsigned ROW_BACKLOG = 0;
  localparam int unsigned ROW_SPLIT   = 2;
  localparam int unsigned ROW_INLINE  = 4;

  localparam int unsigned THRESHOLD       = 2048;
  localparam int unsigned FIELD_BYTES     = 1024;
  localparam int unsigned FIELD_BEATS     = FIELD_BYTES / BEAT_BYTES;
  localparam int unsigned BACKLOG_OBJECTS = 77;
  localparam int unsigned BANK_BACKLOG    = 150;
  localparam int unsigned STAGING_OBJECTS = 4;
  localparam int unsigned EVEN_BACKLOG    = FIELD_BEATS;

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
  longint       open_cycle = 0;
  string        test_name = "bank_drain";
  string        current_phase = "start";
  string        reasons[$];
  host_memory   image;
  bit [127:0]   request_queue[$];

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

  // Internal probes
  wire [8:0] bank_total   = dut.u_emitter.g_bank[0].u_bank.total_q;
  wire [8:0] bank_in_ram  = dut.u_emitter.g_bank[0].u_bank.ram_count_q;
  wire [1:0] bank_waiting = dut.u_emitter.g_bank[0].u_bank.buffer_count_q;
  wire       bank_read    = dut.u_emitter.bank_take[0];
  wire       builder_full = !dut.u_emitter.queue_free;
  wire       data_due     = dut.u_emitter.data_due;
  wire       beat_written = dut.u_emitter.beat_valid;
  wire [6:0] beat_index   = dut.u_emitter.beat_index;
  wire [2:0] slots_in_use = dut.u_emitter.u_staging.slot_valid_q;

  // Core clock at 1 GHz, ring clock at 100 MHz with an odd offset
  initial forever #0.5ns core_clk = ~core_clk;

  initial begin
    #3.77ns;
    forever #5ns ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    reasons.push_back(message);
    $display("BENCH FAIL %s: %s (cycle %0d)", current_phase, message, cycle);
  endfunction

  function automatic void phase(string name);
    current_phase = name;
    $display("[%0d] %s: %s", cycle, test_name, name);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  // Request intake, driven 100 ps after the edge, clear of the block's gated clocks
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_valid <= #100ps 1'b0;
      req_data <= #100ps '0;
    end else begin
      if (req_valid && req_ready) void'(request_queue.pop_front());
      req_valid <= #100ps request_queue.size() != 0;
      if (request_queue.size() != 0) req_data <= #100ps request_queue[0];
    end
  end

  function automatic void enqueue(longint unsigned root, int unsigned row);
    request_t request;
    request.root = root;
    request.row = row;
    request.queue = 0;
    request_queue.push_back(request_word(request, {$urandom(), $urandom()}));
  endfunction

  // DMA model. Besides the span reads that follow each descriptor, its even
  // stream reads every even beat in the order the aligner wrote it, one
  // single-beat burst a cycle, ahead of the beat's descriptor.
  class assembly;
    object_result result;
    bit [511:0]   data[$];
    int unsigned  keep[$];
    bit           got[$];
    int unsigned  missing;
    bit           closed;
  endclass

  class span_beat;
    assembly     target;
    int unsigned index;
    int unsigned beat;
  endclass

  class staging_read;
    int unsigned beat;
    int unsigned length;
    bit [3:0]    id;
    bit          even;
  endclass

  bit           desc_open = 0;
  bit           hold_reads = 0;
  bit           capture_even = 0;
  bit           even_stream = 0;
  assembly      objects[$];
  span_beat     owners[int unsigned];
  bit [511:0]   early[int unsigned];
  span_beat     unread[$];
  staging_read  read_queue[$];
  staging_read  in_flight[$];
  staging_read  presented;
  int unsigned  even_beats[$];
  int unsigned  beat_in_burst = 0;
  bit [3:0]     next_id = 0;
  longint       descriptors = 0;
  longint       references = 0;
  longint       staging_beats_read = 0;
  longint       even_reads = 0;
  longint       objects_done = 0;
  longint       objects_closed = 0;
  bit           desc_waiting = 0;
  bit [127:0]   desc_seen;
  bit           r_waiting = 0;
  bit [518:0]   r_seen;

  function automatic void deliver(span_beat piece, bit [511:0] data);
    piece.target.data[piece.index] = data;
    piece.target.got[piece.index] = 1;
    piece.target.missing--;
  endfunction

  // Ask for the described beats still unread, in bursts of up to 16 consecutive beats
  function automatic void plan_reads();
    while (unread.size() != 0) begin
      staging_read burst;
      span_beat piece = unread.pop_front();
      if (piece.target.got[piece.index]) continue;
      burst = new();
      burst.beat = piece.beat;
      burst.length = 0;
      burst.id = next_id++;
      burst.even = 0;
      while (unread.size() != 0 && burst.length < 15 && !unread[0].target.got[unread[0].index] &&
             unread[0].beat == burst.beat + burst.length + 1) begin
        void'(unread.pop_front());
        burst.length++;
      end
      read_queue.push_back(burst);
    end
  endfunction

  function automatic void take_descriptor(bit [127:0] word);
    descriptor_t d = decode_descriptor(word);
    int unsigned beats = (d.span_bytes + BEAT_BYTES - 1) / BEAT_BYTES;
    assembly target;
    if (d.reserved != 0) fail($sformatf("descriptor bits 127:120 are %h", d.reserved));
    if (d.queue != 0) fail($sformatf("descriptor of queue %0d", d.queue));
    if (d.span_bytes > SPAN_LIMIT) fail($sformatf("span of %0d bytes", d.span_bytes));
    if (d.span_bytes != 0 && d.span_beat + beats > STAGING_BEATS)
      fail($sformatf("span at beat %0d of %0d bytes runs past beat 127", d.span_beat, d.span_bytes));
    if (!d.last && d.status != 0) fail($sformatf("status %0d on a descriptor that is not last", d.status));

    // Open an object on its first descriptor
    if (objects.size() == 0 || objects[$].closed) begin
      target = new();
      target.result = new();
      target.result.queue = d.queue;
      target.result.first_desc_cycle = cycle;
      target.missing = 0;
      target.closed = 0;
      objects.push_back(target);
    end
    target = objects[$];
    target.result.descs.push_back(d);

    // Take beats read early, and list the others
    for (int unsigned i = 0; i < beats; i++) begin
      span_beat piece = new();
      piece.target = target;
      piece.index = target.data.size();
      piece.beat = d.span_beat + i;
      target.data.push_back('0);
      target.keep.push_back(i + 1 == beats ? d.span_bytes - i * BEAT_BYTES : BEAT_BYTES);
      target.got.push_back(0);
      target.missing++;
      if (early.exists(piece.beat)) begin
        deliver(piece, early[piece.beat]);
        early.delete(piece.beat);
      end else begin
        if (owners.exists(piece.beat)) fail($sformatf("staging beat %0d described twice", piece.beat));
        owners[piece.beat] = piece;
        unread.push_back(piece);
      end
    end
    if (d.last) begin
      target.closed = 1;
      objects_closed++;
    end
    descriptors++;
    if (d.ref_bytes != 0) references++;
    if (!hold_reads) plan_reads();
  endfunction

  // Rebuild finished objects in order and hand them to the scoreboard
  function automatic void retire_objects();
    while (objects.size() != 0 && objects[0].closed && objects[0].missing == 0) begin
      assembly done = objects.pop_front();
      object_result result = done.result;
      int unsigned offset = 0;
      foreach (done.data[i])
        for (int unsigned j = 0; j < done.keep[i]; j++) result.spans.push_back(done.data[i][8 * j +: 8]);
      foreach (result.descs[i]) begin
        descriptor_t d = result.descs[i];
        for (int unsigned j = 0; j < d.span_bytes; j++) result.stream.push_back(result.spans[offset + j]);
        offset += d.span_bytes;
        if (d.ref_bytes <= REBUILT_REFERENCE_LIMIT)
          for (longint unsigned j = 0; j < d.ref_bytes; j++)
            result.stream.push_back(image.read_byte(d.ref_address + j));
      end
      u_scoreboard.b.check_object(result);
      objects_done++;
    end
  endfunction

  function automatic void take_beat();
    staging_read burst;
    int unsigned beat;
    if (in_flight.size() == 0) begin
      fail("staging read data with no read outstanding");
      return;
    end
    burst = in_flight[0];
    beat = (burst.beat + beat_in_burst) % STAGING_BEATS;
    if (s_axi_rid != burst.id) fail($sformatf("rid %0d for a read with id %0d", s_axi_rid, burst.id));
    if (s_axi_rlast != (beat_in_burst == burst.length))
      fail($sformatf("rlast %0d on beat %0d of a %0d-beat read", s_axi_rlast, beat_in_burst, burst.length + 1));
    if (s_axi_rresp != 2'd0) fail($sformatf("staging beat %0d returned response %0d", beat, s_axi_rresp));
    if (owners.exists(beat)) begin
      deliver(owners[beat], s_axi_rdata);
      owners.delete(beat);
    end else if (early.exists(beat)) begin
      fail($sformatf("staging beat %0d read twice before its descriptor", beat));
    end else begin
      early[beat] = s_axi_rdata;
    end
    staging_beats_read++;
    beat_in_burst++;
    if (beat_in_burst == burst.length + 1) begin
      void'(in_flight.pop_front());
      beat_in_burst = 0;
    end
  endfunction

  // Descriptor intake, driven 100 ps after the edge
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      desc_ready <= #100ps 1'b0;
      desc_waiting = 0;
    end else begin
      if (desc_waiting && (!desc_valid || desc_data != desc_seen))
        fail("desc_valid or desc_data changed before desc_ready");
      if (desc_valid && desc_ready) take_descriptor(desc_data);
      desc_waiting = desc_valid && !desc_ready;
      desc_seen = desc_data;
      retire_objects();
      desc_ready <= #100ps desc_open;
    end
  end

  // Note every even beat as the aligner writes it
  always @(posedge core_clk)
    if (core_rst_n && capture_even && beat_written && !beat_index[0]) even_beats.push_back(beat_index);

  // Staging read addresses: the even stream first, then the planned bursts
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s_axi_arvalid <= #100ps 1'b0;
      presented = null;
    end else begin
      if (s_axi_arvalid && s_axi_arready) begin
        in_flight.push_back(presented);
        if (presented.even) even_reads++;
        presented = null;
      end
      if (presented == null) begin
        if (even_stream && even_beats.size() != 0) begin
          presented = new();
          presented.beat = even_beats.pop_front();
          presented.length = 0;
          presented.id = next_id++;
          presented.even = 1;
        end else if (!hold_reads && read_queue.size() != 0) begin
          presented = read_queue.pop_front();
        end
      end
      if (presented != null) begin
        s_axi_arvalid <= #100ps 1'b1;
        s_axi_araddr <= #100ps 13'(presented.beat * BEAT_BYTES);
        s_axi_arlen <= #100ps 8'(presented.length);
        s_axi_arid <= #100ps presented.id;
      end else begin
        s_axi_arvalid <= #100ps 1'b0;
      end
    end
  end

  // Staging read data, always taken
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      s_axi_rready <= #100ps 1'b0;
      r_waiting = 0;
    end else begin
      if (r_waiting && (!s_axi_rvalid || {s_axi_rdata, s_axi_rresp, s_axi_rlast, s_axi_rid} != r_seen))
        fail("s_axi_rvalid or read data changed before s_axi_rready");
      if (s_axi_rvalid && s_axi_rready) take_beat();
      r_waiting = s_axi_rvalid && !s_axi_rready;
      r_seen = {s_axi_rdata, s_axi_rresp, s_axi_rlast, s_axi_rid};
      retire_objects();
      s_axi_rready <= #100ps 1'b1;
    end
  end

  function automatic bit dma_idle();
    return objects.size() == 0 && read_queue.size() == 0 && in_flight.size() == 0 && presented == null &&
           owners.size() == 0 && early.size() == 0;
  endfunction

  // Fabric reads, and the beats of the inline field's read
  typedef struct {
    longint unsigned address;
    int unsigned     beats;
    int unsigned     taken;
  } fabric_read_t;

  fabric_read_t    fabric_reads[$];
  longint unsigned field_address = 0;
  longint          field_ar_cycle = -1;
  longint          field_beat_cycles[$];
  longint          wait_start = -1;
  longint          wait_cycles_total = 0;
  longint          longest_wait = 0;
  longint          longest_start = 0;
  longint unsigned wait_address = 0;
  longint unsigned longest_address = 0;

  function automatic void end_wait();
    longint length = cycle - wait_start;
    $display("BENCH FAIL %s: m_axi_rready low for %0d cycles with an R beat of the read at %h offered (cycles %0d to %0d)",
             current_phase, length, wait_address, wait_start, cycle - 1);
    if (length > longest_wait) begin
      longest_wait = length;
      longest_start = wait_start;
      longest_address = wait_address;
    end
    wait_start = -1;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      // Time each stretch in which an offered R beat waits
      if (m_axi_rvalid && !m_axi_rready) begin
        if (wait_start < 0) begin
          wait_start = cycle;
          wait_address = fabric_reads.size() != 0 ? fabric_reads[0].address : 0;
        end
        wait_cycles_total++;
      end else if (wait_start >= 0) begin
        end_wait();
      end

      if (m_axi_rvalid && m_axi_rready && fabric_reads.size() != 0) begin
        if (fabric_reads[0].address >= field_address && fabric_reads[0].address < field_address + FIELD_BYTES)
          field_beat_cycles.push_back(cycle);
        fabric_reads[0].taken++;
        if (fabric_reads[0].taken == fabric_reads[0].beats) void'(fabric_reads.pop_front());
      end
      if (m_axi_arvalid && m_axi_arready) begin
        fabric_read_t read;
        read.address = m_axi_araddr;
        read.beats = m_axi_arlen + 1;
        read.taken = 0;
        fabric_reads.push_back(read);
        if (m_axi_araddr == field_address && field_ar_cycle < 0) begin
          field_ar_cycle = cycle;
          note($sformatf("inline field read of %0d beats at %h issued", m_axi_arlen + 1, m_axi_araddr));
        end
      end
    end
  end

  // Ring operations through the ring master, followed in the scoreboard
  task automatic ring_wait(int unsigned id, output realtime taken);
    while (!u_ring.op_done[id]) @(posedge ring_clk);
    taken = u_ring.op_taken[id];
  endtask

  task automatic set_threshold(int unsigned value);
    realtime taken;
    ring_wait(u_ring.retry_op(ADDRESS_THRESHOLD, value), taken);
    u_scoreboard.b.config_taken(ADDRESS_THRESHOLD, value, taken);
    u_work.b.threshold = value;
  endtask

  task automatic load_rows();
    int unsigned count = 0;
    for (int unsigned r = 0; r < 256; r++)
      if (u_work.b.defined[r]) begin
        realtime taken;
        ring_wait(u_ring.row_op(r, u_work.b.rows[r]), taken);
        u_scoreboard.b.config_taken(ADDRESS_ROW + 16'(2 * r), u_work.b.rows[r][63:0], taken);
        u_scoreboard.b.config_taken(ADDRESS_ROW + 16'(2 * r + 1), u_work.b.rows[r][127:64], taken);
        count++;
      end
    note($sformatf("%0d schema rows written", count));
  endtask

  task automatic wait_cycles(int unsigned count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic drain();
    while (request_queue.size() != 0 || u_scoreboard.b.outstanding() != 0 || !dma_idle() || !u_fabric.idle())
      @(posedge core_clk);
    wait_cycles(4);
  endtask

  task automatic settle();
    drain();
    #300ns;
    u_scoreboard.b.set_floor();
  endtask

  task automatic reset_all();
    $assertoff(0, dut);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #100ns;
    $asserton(0, dut);
    #20.3ns;
    core_rst_n = 1'b1;
    #7.1ns;
    ring_rst_n = 1'b1;
    #100ns;
    open_cycle = cycle;
  endtask

  // Schema and host memory
  function automatic void define_rows();
    // One reference in the first row, and a none entry in the second, so
    // the object end writes an empty descriptor of its own
    u_work.b.set_entry(ROW_BACKLOG, 0, make_entry(TYPE_BYTES, 0, 0));
    for (int unsigned k = 1; k < 8; k++) u_work.b.set_entry(ROW_BACKLOG, k, make_entry(TYPE_NONE, 0, 0));
    u_work.b.set_entry(ROW_BACKLOG, 8, make_entry(TYPE_NONE, 0, 1));

    // Four references in beat 0, then a fifth and the inline field in beat 1
    for (int unsigned k = 0; k < 4; k++)
      u_work.b.set_entry(ROW_SPLIT, k, make_entry(TYPE_BYTES, 16 * k, 0, k == 0 ? 1 : 0));
    for (int unsigned k = 4; k < 8; k++) u_work.b.set_entry(ROW_SPLIT, k, make_entry(TYPE_NONE, 0, 0));
    u_work.b.set_entry(ROW_SPLIT, 8, make_entry(TYPE_BYTES, 64, 0));
    u_work.b.set_entry(ROW_SPLIT, 9, make_entry(TYPE_BYTES, 80, 1));

    // A scalar and the inline field
    u_work.b.set_entry(ROW_INLINE, 0, make_entry(TYPE_UINT64, 0, 0));
    u_work.b.set_entry(ROW_INLINE, 1, make_entry(TYPE_BYTES, 16, 1));
  endfunction

  function automatic void put_reference(longint unsigned field_at);
    u_work.b.put_bytes(field_at, THRESHOLD + $urandom_range(1, 200));
  endfunction

  // Place the field on a 1 KB boundary, so that one 16-beat burst reads it
  function automatic longint unsigned put_field(longint unsigned field_at);
    longint unsigned data = u_work.b.alloc(FIELD_BYTES, FIELD_BYTES);
    for (int unsigned i = 0; i < FIELD_BYTES; i += 4) image.write_le(data + i, $urandom(), 4);
    image.write_le(field_at, data, 8);
    image.write_le(field_at + 8, FIELD_BYTES, 4);
    return data;
  endfunction

  function automatic longint unsigned backlog_object();
    longint unsigned base = u_work.b.new_struct(ROW_BACKLOG);
    put_reference(base);
    return base;
  endfunction

  function automatic longint unsigned split_object();
    longint unsigned base = u_work.b.new_struct(ROW_SPLIT);
    for (int unsigned k = 0; k < 5; k++) put_reference(base + 16 * k);
    field_address = put_field(base + 80);
    return base;
  endfunction

  function automatic longint unsigned inline_object(bit measured);
    longint unsigned base = u_work.b.new_struct(ROW_INLINE);
    longint unsigned data = put_field(base + 16);
    if (measured) field_address = data;
    return base;
  endfunction

  // Bank 0 state for each cycle after desc_ready rises
  bit     drain_logging = 0;
  longint rise_cycle = -1;
  bit     read_log[$];
  bit     due_log[$];
  int     ram_log[$];
  int     waiting_log[$];
  bit     full_log[$];

  always @(posedge core_clk) begin
    if (drain_logging && rise_cycle < 0 && desc_ready) rise_cycle = cycle;
    if (drain_logging && rise_cycle >= 0) begin
      read_log.push_back(bank_read);
      due_log.push_back(data_due);
      ram_log.push_back(bank_in_ram);
      waiting_log.push_back(bank_waiting);
      full_log.push_back(builder_full);
    end
  end

  // Queue 0 drained every cycle from a bank of about 150 descriptors while
  // references wait behind it and an inline field's data arrives
  task automatic test_bank_drain();
    longint fill_cycle;
    int unsigned at_rise;
    int unsigned stable = 0;
    int unsigned last_total = 0;
    int first_read = -1;
    int due_at = -1;
    int reads_before_due = 0;
    bit builder_filled = 0;
    int beats_in_run = 0;
    int run_start;
    int run_end;

    phase("load schema");
    define_rows();
    load_rows();
    set_threshold(THRESHOLD);
    settle();

    phase("fill bank 0 with desc_ready low");
    fill_cycle = cycle;
    desc_open = 0;
    for (int unsigned i = 0; i < BACKLOG_OBJECTS; i++) enqueue(backlog_object(), ROW_BACKLOG);
    while (request_queue.size() != 0 || stable < 50) begin
      @(posedge core_clk);
      stable = bank_total == last_total ? stable + 1 : 0;
      last_total = bank_total;
    end
    at_rise = bank_total;
    note($sformatf("bank 0 holds %0d descriptors after %0d cycles with desc_ready low", at_rise,
                   cycle - fill_cycle));
    if (at_rise < BANK_BACKLOG) fail($sformatf("bank 0 holds %0d descriptors, not %0d", at_rise, BANK_BACKLOG));

    phase("drain bank 0 with references and inline data behind it");
    enqueue(split_object(), ROW_SPLIT);
    desc_open = 1;
    drain_logging = 1;
    drain();
    drain_logging = 0;
    note($sformatf("desc_ready high from cycle %0d, low for %0d cycles before, %0d of them since the first request",
                   rise_cycle, rise_cycle - open_cycle, rise_cycle - fill_cycle));

    // Bank 0 read every cycle up to the cycle that data fell due
    foreach (read_log[i]) begin
      if (first_read < 0 && read_log[i]) first_read = i;
      if (due_at < 0 && due_log[i]) due_at = i;
    end
    if (first_read < 0 || due_at < 0) begin
      fail("bank 0 was never read, or no inline data fell due");
      return;
    end
    for (int i = first_read; i < due_at; i++) reads_before_due += read_log[i];
    if ($test$plusargs("trace"))
      for (int i = 0; i < read_log.size() && i < due_at + 40; i++)
        $display("  cycle %0d: read %0d due %0d in macro %0d waiting %0d builder full %0d", rise_cycle + i,
                 read_log[i], due_log[i], ram_log[i], waiting_log[i], full_log[i]);
    for (int i = due_at; i < due_at + 4 && i < full_log.size(); i++) builder_filled |= full_log[i];
    note($sformatf("bank 0 read in %0d of %0d cycles before inline data fell due, with %0d descriptors in its macro",
                   reads_before_due, due_at - first_read, ram_log[due_at]));
    note($sformatf("%0d writes waiting in bank 0's buffer when data fell due, builder entries %s within 4 cycles",
                   waiting_log[due_at], builder_filled ? "full" : "not full"));
    if (reads_before_due != due_at - first_read || due_at - first_read < 10)
      fail($sformatf("bank 0 was read in %0d of the %0d cycles before inline data fell due", reads_before_due,
                     due_at - first_read));
    if (waiting_log[due_at] != 2 || !builder_filled)
      fail("references did not fill bank 0's write buffer and the builder's entries as inline data fell due");

    // The field's beats arrive in one run of reads while the bank still drains
    if (field_beat_cycles.size() != FIELD_BEATS) begin
      fail($sformatf("%0d beats of the inline field's read arrived, not %0d", field_beat_cycles.size(), FIELD_BEATS));
      return;
    end
    run_start = int'(field_beat_cycles[0] - rise_cycle);
    run_end = int'(field_beat_cycles[$] - rise_cycle);
    while (run_start > 0 && read_log[run_start - 1]) run_start--;
    while (run_end + 1 < read_log.size() && read_log[run_end + 1]) run_end++;
    foreach (field_beat_cycles[i]) begin
      int at = int'(field_beat_cycles[i] - rise_cycle);
      if (read_log[at] && ram_log[at] != 0 && at >= run_start && at <= run_end) beats_in_run++;
    end
    note($sformatf("inline field read issued at cycle %0d, beats arrived in cycles %0d to %0d", field_ar_cycle,
                   field_beat_cycles[0], field_beat_cycles[$]));
    note($sformatf("bank 0 read every cycle from cycle %0d to %0d, %0d cycles, with %0d of %0d data beats arriving",
                   rise_cycle + run_start, rise_cycle + run_end, run_end - run_start + 1, beats_in_run, FIELD_BEATS));
    if (beats_in_run != FIELD_BEATS)
      fail($sformatf("%0d of %0d data beats arrived while bank 0 was read every cycle with descriptors in its macro",
                     beats_in_run, FIELD_BEATS));
  endtask

  // Single-beat reads of even beats, one a cycle, while the aligner writes
  // the beats of an issued inline field
  task automatic test_staging_parity();
    longint window_start;
    longint window_end;
    longint reads_at_start;
    int unsigned offered = 0;
    int unsigned stray = 0;
    int unsigned most_slots = 0;

    phase("load schema");
    define_rows();
    load_rows();
    set_threshold(THRESHOLD);
    settle();

    phase("fill the staging buffer behind held reads");
    desc_open = 1;
    hold_reads = 1;
    capture_even = 1;
    for (int unsigned i = 0; i < STAGING_OBJECTS; i++) enqueue(inline_object(0), ROW_INLINE);
    while (descriptors < 2 * STAGING_OBJECTS) @(posedge core_clk);
    note($sformatf("%0d descriptors taken, %0d even beats written and unread", descriptors, even_beats.size()));
    if (even_beats.size() < EVEN_BACKLOG)
      fail($sformatf("%0d even beats wait, fewer than the field's %0d beats", even_beats.size(), EVEN_BACKLOG));

    phase("read even beats while the inline field arrives");
    enqueue(inline_object(1), ROW_INLINE);
    while (field_beat_cycles.size() == 0) @(posedge core_clk);
    even_stream = 1;
    window_start = cycle;
    reads_at_start = even_reads;
    while (field_beat_cycles.size() < FIELD_BEATS) begin
      @(posedge core_clk);
      if (s_axi_arvalid && s_axi_arlen == 0 && !s_axi_araddr[6]) offered++;
      else stray++;
      if ($countones(slots_in_use) > most_slots) most_slots = $countones(slots_in_use);
      if ($test$plusargs("trace"))
        $display("  cycle %0d: read of beat %0d offered %0d taken %0d, beat %0d written %0d, slots %b, rready %0d",
                 cycle, s_axi_araddr[12:6], s_axi_arvalid, s_axi_arvalid && s_axi_arready, beat_index, beat_written,
                 slots_in_use, m_axi_rready);
    end
    window_end = cycle;
    note($sformatf("inline field read issued at cycle %0d, beats arrived in cycles %0d to %0d", field_ar_cycle,
                   field_beat_cycles[0], field_beat_cycles[$]));
    note($sformatf("even single-beat read offered in %0d of %0d cycles, %0d taken, up to %0d write slots in use",
                   offered, window_end - window_start, even_reads - reads_at_start, most_slots));
    if (stray != 0)
      fail($sformatf("no even single-beat read offered in %0d of %0d cycles while the field's beats arrived", stray,
                     window_end - window_start));

    // Finish the even stream, then read the odd beats
    while (objects_closed < STAGING_OBJECTS + 1 || even_beats.size() != 0 || in_flight.size() != 0 ||
           presented != null)
      @(posedge core_clk);
    phase("read the odd beats");
    even_stream = 0;
    capture_even = 0;
    hold_reads = 0;
    plan_reads();
    note($sformatf("%0d single-beat even reads in all, %0d beats left to read", even_reads, owners.size()));
  endtask

  task automatic start_watchdog(longint limit);
    fork
      begin
        wait_cycles(limit);
        fail($sformatf("watchdog expired after %0d cycles with %0d objects outstanding", limit,
                       u_scoreboard.b.outstanding()));
        finish_run();
      end
    join_none
  endtask

  task automatic finish_run();
    int unsigned model_failures;
    if (wait_start >= 0) end_wait();
    u_scoreboard.b.final_check();
    model_failures = u_fabric.failures + u_ring.failures + u_scoreboard.b.failures;
    note($sformatf("%0d objects checked, %0d descriptors, %0d references, %0d staging beats read",
                   u_scoreboard.b.objects_checked, descriptors, references, staging_beats_read));
    note($sformatf("%0d cycles with an offered R beat waiting, longest stretch %0d", wait_cycles_total, longest_wait));
    if (wait_cycles_total != 0)
      reasons.push_front($sformatf({"m_axi_rready low in %0d cycles with an R beat offered, at most %0d cycles in a row ",
                                    "(cycles %0d to %0d, read at %h)"}, wait_cycles_total, longest_wait, longest_start,
                                   longest_start + longest_wait - 1, longest_address));
    if (model_failures != 0 && reasons.size() == 0)
      reasons.push_back($sformatf("%0d failed checks in the fabric, ring and scoreboard models", model_failures));
    if (u_scoreboard.b.objects_checked == 0 && reasons.size() == 0) reasons.push_back("no objects checked");
    if (reasons.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d failed checks", reasons.size() + model_failures);
      $display("BENCH FAIL: %s", reasons[0]);
    end
    $finish;
  endtask

  initial begin
    static int unsigned seed = 1;
    image = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    u_fabric.image = image;
    u_scoreboard.b.start(image);
    u_work.b.start(image, 64'h0000_5D10_0000_0000 + (longint'($urandom_range(255)) << 24));
    $display("[%0d] %s: seed %0d", cycle, test_name, seed);
    phase("reset");
    reset_all();
    start_watchdog(20000);
    case (test_name)
      "bank_drain":     test_bank_drain();
      "staging_parity": test_staging_parity();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    phase("drain");
    drain();
    finish_run();
  end

endmodule
