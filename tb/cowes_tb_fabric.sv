// Fabric memory model
module cowes_tb_fabric
  import cowes_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,

  input  logic         m_axi_arvalid,
  output logic         m_axi_arready = 1'b0,
  input  logic [63:0]  m_axi_araddr,
  input  logic [7:0]   m_axi_arlen,
  output logic         m_axi_rvalid = 1'b0,
  input  logic         m_axi_rready,
  output logic [511:0] m_axi_rdata,
  output logic [1:0]   m_axi_rresp,
  output logic         m_axi_rlast
);

  typedef struct {
    longint unsigned address;
    int unsigned     beats;
    longint          ar_cycle;
    longint          first_r_cycle;
  } burst_t;

  host_memory image;

  // Run settings
  int unsigned latency = 8;
  int unsigned stall_percent = 0;
  bit logging = 0;
  bit holding = 0;
  longint unsigned hold_address = 0;

  burst_t outstanding[$];
  burst_t log[$];
  int unsigned beat_index = 0;
  int unsigned failures = 0;
  longint unsigned held_beats = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL fabric: %s (cycle %0d)", message, cycle);
    $error("fabric: %s", message);
  endfunction

  // Check the master's rules on an accepted read
  function automatic void check_read(longint unsigned address, int unsigned length);
    if (address[5:0] != 0) fail($sformatf("read address %h is not 64-byte aligned", address));
    if (length > 15) fail($sformatf("read at %h has arlen %0d", address, length));
    if (address[11:0] + (length + 1) * BEAT_BYTES > 4096)
      fail($sformatf("read at %h of %0d beats crosses a 4 KB boundary", address, length + 1));
    for (int unsigned b = 0; b <= length; b++)
      if (!image.written((address >> 6) + b))
        fail($sformatf("read of beat %h, which holds no struct or inline field", address + 64 * b));
  endfunction

  // Offer a burst's beats once its latency has passed, unless it is held
  function automatic bit beat_due(burst_t burst);
    if (holding && burst.address == hold_address) return 0;
    return cycle + 1 >= burst.ar_cycle + latency;
  endfunction

  // Drive outputs 100 ps after the edge, so that flops behind the block's
  // clock gates, which switch a delta later, never take them early.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding.delete();
      beat_index = 0;
      m_axi_arready <= #100ps 1'b0;
      m_axi_rvalid <= #100ps 1'b0;
      m_axi_rdata <= #100ps '0;
      m_axi_rresp <= #100ps 2'b00;
      m_axi_rlast <= #100ps 1'b0;
    end else begin
      // Every beat of an issued read is taken when offered, so the fabric
      // never holds R beats for the block
      if (m_axi_rvalid && !m_axi_rready) begin
        if (held_beats == 0) fail($sformatf("m_axi_rready low with the R beat of the read at %h offered",
                                            outstanding[0].address));
        held_beats++;
      end

      // Retire a returned beat
      if (m_axi_rvalid && m_axi_rready) begin
        if (logging && beat_index == 0) begin
          foreach (log[i])
            if (log[i].ar_cycle == outstanding[0].ar_cycle && log[i].first_r_cycle < 0)
              log[i].first_r_cycle = cycle;
        end
        beat_index++;
        if (beat_index == outstanding[0].beats) begin
          void'(outstanding.pop_front());
          beat_index = 0;
        end
      end

      // Take a read
      if (m_axi_arvalid && m_axi_arready) begin
        burst_t burst;
        burst.address = m_axi_araddr;
        burst.beats = m_axi_arlen + 1;
        burst.ar_cycle = cycle;
        burst.first_r_cycle = -1;
        check_read(m_axi_araddr, m_axi_arlen);
        outstanding.push_back(burst);
        if (logging) log.push_back(burst);
      end
      m_axi_arready <= #100ps 1'b1;

      // Offer the next beat unless one is waiting
      if (!(m_axi_rvalid && !m_axi_rready)) begin
        if (outstanding.size() != 0 && beat_due(outstanding[0]) &&
            $urandom_range(99) >= stall_percent) begin
          longint unsigned beat;
          beat = (outstanding[0].address >> 6) + beat_index;
          m_axi_rvalid <= #100ps 1'b1;
          m_axi_rdata <= #100ps image.beat_data(beat);
          m_axi_rresp <= #100ps image.response(beat);
          m_axi_rlast <= #100ps beat_index + 1 == outstanding[0].beats;
        end else begin
          m_axi_rvalid <= #100ps 1'b0;
        end
      end
    end
  end

  function automatic bit idle();
    return outstanding.size() == 0;
  endfunction

  // Cycle of the AR transfer of the first logged read at an address
  function automatic longint first_read(longint unsigned address);
    foreach (log[i])
      if (log[i].address == address) return log[i].ar_cycle;
    return -1;
  endfunction

  // Latency from AR to first R of the first logged read at an address
  function automatic longint first_latency(longint unsigned address);
    foreach (log[i])
      if (log[i].address == address && log[i].first_r_cycle >= 0)
        return log[i].first_r_cycle - log[i].ar_cycle;
    return -1;
  endfunction

endmodule
