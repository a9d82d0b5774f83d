// DMA model
module cowes_tb_dma
  import cowes_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,

  input  logic         desc_valid,
  output logic         desc_ready = 1'b0,
  input  logic [127:0] desc_data,

  output logic         s_axi_arvalid = 1'b0,
  input  logic         s_axi_arready,
  output logic [12:0]  s_axi_araddr,
  output logic [7:0]   s_axi_arlen,
  output logic [2:0]   s_axi_arsize,
  output logic [1:0]   s_axi_arburst,
  output logic [3:0]   s_axi_arid,
  input  logic         s_axi_rvalid,
  output logic         s_axi_rready = 1'b0,
  input  logic [511:0] s_axi_rdata,
  input  logic [1:0]   s_axi_rresp,
  input  logic         s_axi_rlast,
  input  logic [3:0]   s_axi_rid
);

  class assembly;
    object_result result;
    int unsigned  beats_pending;
    bit           closed;
  endclass

  class read_burst;
    bit [12:0]    address;
    bit [7:0]     length;
    bit [2:0]     size;
    bit [1:0]     burst;
    bit [3:0]     id;
    bit           expect_error;
    assembly      target;
    int unsigned  keep[$];
    longint       ar_cycle;
  endclass

  host_memory image;

  // Run settings
  int unsigned desc_stall_percent = 0;
  int unsigned read_stall_percent = 0;
  int unsigned address_stall_percent = 0;
  bit hold_reads = 0;
  bit logging = 0;

  // Counters
  longint descriptors = 0;
  longint references = 0;
  longint beats_read = 0;
  longint objects_done = 0;
  longint ready_cycles = 0;
  int unsigned last_span_beat = 0;
  longint full_spans = 0;
  longint spans_to_end = 0;
  longint wraps = 0;
  int unsigned previous_start = 0;
  int unsigned queue_log[$];

  assembly      queues[8][$];
  read_burst    queued_reads[$];
  read_burst    probes[$];
  read_burst    presented;
  read_burst    in_flight[$];
  read_burst    finished_probes[$];
  object_result done[$];
  int unsigned  beat_in_burst = 0;
  bit [3:0]     next_id = 0;
  int unsigned  failures = 0;

  // Previous samples for the handshake rules
  bit           desc_waiting = 0;
  bit [127:0]   desc_seen;
  bit           r_waiting = 0;
  bit [518:0]   r_seen;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL dma: %s (cycle %0d)", message, cycle);
    $error("dma: %s", message);
  endfunction

  // Split a span into reads of at most 16 beats
  function automatic void plan_reads(assembly target, descriptor_t d);
    int unsigned beats = (d.span_bytes + BEAT_BYTES - 1) / BEAT_BYTES;
    int unsigned beat = d.span_beat;
    int unsigned left = beats;
    while (left != 0) begin
      read_burst b = new();
      int unsigned count = left > 16 ? 16 : left;
      b.address = beat * BEAT_BYTES;
      b.length = count - 1;
      b.size = 3'd6;
      b.burst = 2'd1;
      b.id = next_id++;
      b.expect_error = 0;
      b.target = target;
      for (int unsigned i = 0; i < count; i++) begin
        int unsigned index = beats - left + i;
        b.keep.push_back(index + 1 == beats ? d.span_bytes - index * BEAT_BYTES : BEAT_BYTES);
      end
      queued_reads.push_back(b);
      target.beats_pending += count;
      beat += count;
      left -= count;
    end
  endfunction

  // Check a descriptor and add it to its queue's open object
  function automatic void take_descriptor(bit [127:0] word);
    descriptor_t d = decode_descriptor(word);
    assembly current;
    if (d.reserved != 0) fail($sformatf("descriptor bits 127:120 are %h", d.reserved));
    if (d.span_bytes > SPAN_LIMIT) fail($sformatf("span of %0d bytes", d.span_bytes));
    if (d.span_bytes != 0 && d.span_beat + (d.span_bytes + BEAT_BYTES - 1) / BEAT_BYTES > STAGING_BEATS)
      fail($sformatf("span at beat %0d of %0d bytes wraps past beat 127", d.span_beat, d.span_bytes));
    if (!d.last && d.status != 0) fail($sformatf("status %0d on a descriptor that is not last", d.status));
    if (queues[d.queue].size() == 0 || queues[d.queue][$].closed) begin
      current = new();
      current.result = new();
      current.result.queue = d.queue;
      current.result.first_desc_cycle = cycle;
      current.beats_pending = 0;
      current.closed = 0;
      queues[d.queue].push_back(current);
    end
    current = queues[d.queue][$];
    current.result.descs.push_back(d);
    plan_reads(current, d);
    if (d.last) current.closed = 1;
    descriptors++;
    if (d.ref_bytes != 0) references++;
    if (d.span_bytes == SPAN_LIMIT) full_spans++;
    if (d.span_bytes != 0) begin
      if (d.span_beat + (d.span_bytes + BEAT_BYTES - 1) / BEAT_BYTES == STAGING_BEATS) spans_to_end++;
      if (d.span_beat < previous_start) wraps++;
      previous_start = d.span_beat;
    end
    if (logging) queue_log.push_back(d.queue);
  endfunction

  // Rebuild the wire bytes of a finished object
  function automatic void finish(object_result result);
    int unsigned offset = 0;
    foreach (result.descs[i]) begin
      descriptor_t d = result.descs[i];
      for (int unsigned j = 0; j < d.span_bytes; j++) result.stream.push_back(result.spans[offset + j]);
      offset += d.span_bytes;
      if (d.ref_bytes <= REBUILT_REFERENCE_LIMIT)
        for (longint unsigned j = 0; j < d.ref_bytes; j++)
          result.stream.push_back(image.read_byte(d.ref_address + j));
    end
    objects_done++;
    done.push_back(result);
  endfunction

  // Hand over objects whose descriptors and beats are all in
  function automatic void retire_objects();
    for (int q = 0; q < 8; q++)
      while (queues[q].size() != 0 && queues[q][0].closed && queues[q][0].beats_pending == 0)
        finish(queues[q].pop_front().result);
  endfunction

  // Check a returned beat and keep its span bytes
  function automatic void take_beat();
    read_burst b;
    if (in_flight.size() == 0) begin
      fail("read data with no read outstanding");
      return;
    end
    b = in_flight[0];
    if (s_axi_rid != b.id) fail($sformatf("rid %0d for a read with id %0d", s_axi_rid, b.id));
    if (s_axi_rlast != (beat_in_burst == b.length))
      fail($sformatf("rlast %0d on beat %0d of a %0d-beat read", s_axi_rlast, beat_in_burst, b.length + 1));
    if (b.expect_error) begin
      if (s_axi_rresp != 2'd2 || s_axi_rdata != '0)
        fail($sformatf("read at %h: response %0d, expected SLVERR with zero data", b.address, s_axi_rresp));
    end else if (b.target != null) begin
      if (s_axi_rresp != 2'd0)
        fail($sformatf("span beat %0d returned response %0d", (b.address >> 6) + beat_in_burst, s_axi_rresp));
      for (int unsigned i = 0; i < b.keep[beat_in_burst]; i++)
        b.target.result.spans.push_back(s_axi_rdata[8 * i +: 8]);
      b.target.beats_pending--;
      beats_read++;
      last_span_beat = ((b.address >> 6) + beat_in_burst) % STAGING_BEATS;
    end
    beat_in_burst++;
    if (beat_in_burst == b.length + 1) begin
      void'(in_flight.pop_front());
      if (b.target == null) finished_probes.push_back(b);
      beat_in_burst = 0;
    end
  endfunction

  // Descriptor intake, driven 100 ps after the edge, clear of the block's gated clocks
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_ready <= #100ps 1'b0;
      desc_waiting = 0;
    end else begin
      if (desc_waiting && (!desc_valid || desc_data != desc_seen))
        fail("desc_valid or desc_data changed before desc_ready");
      if (desc_ready) ready_cycles++;
      if (desc_valid && desc_ready) take_descriptor(desc_data);
      desc_waiting = desc_valid && !desc_ready;
      desc_seen = desc_data;
      desc_ready <= #100ps $urandom_range(99) >= desc_stall_percent;
    end
  end

  // Read addresses
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_arvalid <= #100ps 1'b0;
      s_axi_araddr <= #100ps '0;
      s_axi_arlen <= #100ps '0;
      s_axi_arsize <= #100ps 3'd6;
      s_axi_arburst <= #100ps 2'd1;
      s_axi_arid <= #100ps '0;
      presented = null;
    end else begin
      if (s_axi_arvalid && s_axi_arready) begin
        presented.ar_cycle = cycle;
        in_flight.push_back(presented);
        presented = null;
      end
      if (presented == null) begin
        if (probes.size() != 0) presented = probes.pop_front();
        else if (queued_reads.size() != 0 && !hold_reads && $urandom_range(99) >= address_stall_percent)
          presented = queued_reads.pop_front();
      end
      if (presented != null) begin
        s_axi_arvalid <= #100ps 1'b1;
        s_axi_araddr <= #100ps presented.address;
        s_axi_arlen <= #100ps presented.length;
        s_axi_arsize <= #100ps presented.size;
        s_axi_arburst <= #100ps presented.burst;
        s_axi_arid <= #100ps presented.id;
      end else begin
        s_axi_arvalid <= #100ps 1'b0;
      end
    end
  end

  // Read data
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_rready <= #100ps 1'b0;
      r_waiting = 0;
    end else begin
      if (r_waiting && (!s_axi_rvalid || {s_axi_rdata, s_axi_rresp, s_axi_rlast, s_axi_rid} != r_seen))
        fail("s_axi_rvalid or read data changed before s_axi_rready");
      if (s_axi_rvalid && s_axi_rready) take_beat();
      r_waiting = s_axi_rvalid && !s_axi_rready;
      r_seen = {s_axi_rdata, s_axi_rresp, s_axi_rlast, s_axi_rid};
      retire_objects();
      s_axi_rready <= #100ps $urandom_range(99) >= read_stall_percent;
    end
  end

  // Drop all state with the core reset
  always @(negedge rst_n) begin
    foreach (queues[q]) queues[q].delete();
    queued_reads.delete();
    probes.delete();
    in_flight.delete();
    beat_in_burst = 0;
  end

  // Queue a read outside the spans, for the slave's error rules
  function automatic read_burst probe(int unsigned beat, int unsigned length, bit [2:0] size = 3'd6,
                                      bit [1:0] burst = 2'd1, int unsigned byte_offset = 0,
                                      bit expect_error = 1);
    read_burst b = new();
    b.address = beat * BEAT_BYTES + byte_offset;
    b.length = length;
    b.size = size;
    b.burst = burst;
    b.id = next_id++;
    b.expect_error = expect_error;
    b.target = null;
    b.ar_cycle = -1;
    probes.push_back(b);
    return b;
  endfunction

  function automatic bit idle();
    if (queued_reads.size() != 0 || probes.size() != 0 || in_flight.size() != 0 || presented != null) return 0;
    foreach (queues[q]) if (queues[q].size() != 0) return 0;
    return 1;
  endfunction

  function automatic int unsigned pending_reads();
    return queued_reads.size();
  endfunction

endmodule
