// Staging buffer
module cowes_staging (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_open,
  input  logic         scan_en,

  // Beat from the aligner
  input  logic         beat_valid,
  input  logic [6:0]   beat_index,
  input  logic [511:0] beat_data,

  // Write state for the aligner and builder
  output logic [127:0] held,
  output logic         slot_free,
  output logic [1:0]   slots_after,
  input  logic         data_due,

  // AXI4 read slave
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [12:0]  s_axi_araddr,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,
  input  logic [3:0]   s_axi_arid,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [511:0] s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rlast,
  output logic [3:0]   s_axi_rid
);

  // Keep beats in three write slots
  logic [2:0]   slot_valid_q;
  logic [6:0]   slot_beat_q [3];
  logic [511:0] slot_data_q [3];
  logic [2:0]   slot_alloc;
  logic [2:0]   slot_written;
  logic [2:0]   slot_valid_d;
  logic         slots_calm;

  // Read bursts, head in entry 0
  logic        ar_ready_q;
  logic        ar_fire;
  logic        ar_malformed;
  logic [1:0]  burst_valid_q;
  logic [6:0]  burst_beat_q [2];
  logic [7:0]  burst_left_q [2];
  logic [3:0]  burst_id_q [2];
  logic [1:0]  burst_bad_q;

  assign slot_free  = !(&slot_valid_q);
  assign slot_alloc = !slot_valid_q[0] ? 3'b001 :
                      !slot_valid_q[1] ? 3'b010 :
                      !slot_valid_q[2] ? 3'b100 : 3'b000;

  for (genvar s = 0; s < 3; s++) begin : g_slot
    logic         slot_clk;
    logic [6:0]   beat_q;
    logic [511:0] data_q;

    cowes_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (beat_valid && slot_alloc[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      beat_q <= beat_index;
      data_q <= beat_data;
    end

    assign slot_beat_q[s] = beat_q;
    assign slot_data_q[s] = data_q;
  end

  // Let reads go first. A slot writes when no read can use its bank, and a
  // read of a beat that still waits in a slot holds back a cycle so that the
  // slot writes first.
  logic [1:0]   read_block;
  logic [1:0]   read_issue;
  logic [1:0]   bank_write;
  logic [2:0]   bank_pick [2];
  logic [6:0]   write_beat [2];
  logic [511:0] write_data [2];
  logic [2:0]   hit_slot;
  logic         read_hit;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      hit_slot[s] = burst_valid_q[0] && !burst_bad_q[0] &&
                    slot_valid_q[s] && slot_beat_q[s] == burst_beat_q[0];
    end
  end

  assign read_hit = hit_slot != 3'b000;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [2:0] ready_slot;
      logic [2:0] hit_here;
      for (int s = 0; s < 3; s++) begin
        ready_slot[s] = slot_valid_q[s] && slot_beat_q[s][0] == b[0];
      end
      hit_here     = ready_slot & hit_slot;
      bank_pick[b] = hit_here[0] || (!hit_here[1] && !hit_here[2] && ready_slot[0]) ? 3'b001 :
                      hit_here[1] || (!hit_here[2] && ready_slot[1]) ? 3'b010 :
                      ready_slot[2] ? 3'b100 : 3'b000;
      bank_write[b] = (ready_slot != 3'b000) && (!read_block[b] || read_hit);
      write_beat[b] = bank_pick[b][1] ? slot_beat_q[1] :
                      bank_pick[b][2] ? slot_beat_q[2] : slot_beat_q[0];
      write_data[b] = bank_pick[b][1] ? slot_data_q[1] :
                      bank_pick[b][2] ? slot_data_q[2] : slot_data_q[0];
    end
  end

  assign slot_written = (bank_write[0] ? bank_pick[0] : 3'b000) |
                        (bank_write[1] ? bank_pick[1] : 3'b000);

  always_comb begin
    slots_after = 2'd0;
    for (int s = 0; s < 3; s++) begin
      slots_after = slots_after + {1'b0, slot_valid_q[s] && !slot_written[s]};
    end
  end

  // While inline data is due, let the writes go first once two slots wait,
  // so that a DMA reading one bank every cycle cannot fill the third slot and
  // stop the aligner with R beats arriving. Without inline data the read goes
  // first and the slots drain in the other bank's cycles.
  assign slot_valid_d = (slot_valid_q & ~slot_written) | (beat_valid ? slot_alloc : 3'b000);
  assign slots_calm   = !data_due || slot_valid_d == 3'b000 || slot_valid_d == 3'b001 ||
                        slot_valid_d == 3'b010 || slot_valid_d == 3'b100;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid_q <= 3'b000;
    end else begin
      slot_valid_q <= slot_valid_d;
    end
  end

  // A beat is held from the slot onwards. A read clears its beat one cycle
  // after issue, and held hides it meanwhile.
  logic [127:0] held_q;
  logic         clear_valid_q;
  logic [6:0]   clear_beat_q;
  logic [127:0] clear_mask;
  logic [127:0] set_mask;

  assign clear_mask = clear_valid_q ? (128'd1 << clear_beat_q) : 128'd0;
  assign set_mask   = beat_valid ? (128'd1 << beat_index) : 128'd0;
  assign held       = held_q & ~clear_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_q <= 128'd0;
    end else begin
      held_q <= held | set_mask;
    end
  end

  // Queue the read bursts
  logic        read_room;
  logic        issue;
  logic        head_ok;
  logic        pop;

  assign s_axi_arready = ar_ready_q && port_open;
  assign ar_fire       = s_axi_arvalid && s_axi_arready;
  assign ar_malformed  = s_axi_arlen > 8'd15 || s_axi_arsize != 3'd6 ||
                         s_axi_arburst != 2'd1 || s_axi_araddr[5:0] != 6'd0;

  assign head_ok = !burst_bad_q[0] && held[burst_beat_q[0]];
  assign issue   = burst_valid_q[0] && read_room && !read_hit && (block_q != 2'b00 || burst_bad_q[0]);
  assign pop     = issue && burst_left_q[0] == 8'd0;

  for (genvar b = 0; b < 2; b++) begin : g_issue
    assign read_issue[b] = issue && head_ok && burst_beat_q[0][0] == b[0];
  end

  // Step the head burst, drop it after its last beat, append a new one
  logic [1:0] burst_valid_d;
  logic       head_bank_d;
  logic       head_bad_d;
  logic [1:0] block_q;

  always_comb begin
    burst_valid_d = pop ? {1'b0, burst_valid_q[1]} : burst_valid_q;
    head_bank_d   = pop ? burst_beat_q[1][0] : burst_beat_q[0][0] ^ issue;
    head_bad_d    = pop ? burst_bad_q[1] : burst_bad_q[0];
    if (ar_fire && !burst_valid_d[0]) begin
      head_bank_d = s_axi_araddr[6];
      head_bad_d  = ar_malformed;
    end
    if (ar_fire) begin
      burst_valid_d = burst_valid_d[0] ? 2'b11 : 2'b01;
    end
  end

  // Flag the head burst's bank a cycle ahead, whether or not its beat is
  // held, so the write side never waits on the held lookup. The flag is set
  // only while the read can expect room in the return registers, because a
  // bank closed to writes behind a DMA that holds rready low would stop the
  // aligner, and with it the fabric's R channel. A read issues only under
  // its flag.
  logic [1:0] out_count_d;
  logic       room_expected;

  assign read_block = block_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_valid_q <= 2'b00;
      ar_ready_q    <= 1'b0;
      block_q       <= 2'b00;
    end else begin
      burst_valid_q <= burst_valid_d;
      ar_ready_q    <= !(&burst_valid_d);
      block_q       <= (burst_valid_d[0] && !head_bad_d && room_expected && slots_calm) ?
                       (head_bank_d ? 2'b10 : 2'b01) : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      burst_beat_q[0] <= burst_beat_q[1];
      burst_left_q[0] <= burst_left_q[1];
      burst_id_q[0]   <= burst_id_q[1];
      burst_bad_q[0]  <= burst_bad_q[1];
    end else if (issue) begin
      burst_beat_q[0] <= burst_beat_q[0] + 7'd1;
      burst_left_q[0] <= burst_left_q[0] - 8'd1;
    end

    if (ar_fire) begin
      if (!burst_valid_q[0] || (pop && !burst_valid_q[1])) begin
        burst_beat_q[0] <= s_axi_araddr[12:6];
        burst_left_q[0] <= s_axi_arlen;
        burst_id_q[0]   <= s_axi_arid;
        burst_bad_q[0]  <= ar_malformed;
      end else begin
        burst_beat_q[1] <= s_axi_araddr[12:6];
        burst_left_q[1] <= s_axi_arlen;
        burst_id_q[1]   <= s_axi_arid;
        burst_bad_q[1]  <= ar_malformed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_valid_q <= 1'b0;
    end else begin
      clear_valid_q <= issue && head_ok;
    end
    clear_beat_q <= burst_beat_q[0];
  end

  // Store even and odd beats in two banks of two macros each
  logic [511:0] bank_read [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       bank_enable;
    logic [5:0] bank_address;

    assign bank_enable  = bank_write[b] || read_issue[b];
    assign bank_address = bank_write[b] ? write_beat[b][6:1] : burst_beat_q[0][6:1];

    cowes_sram_64x256 u_low (
      .clk        (clk),
      .enable     (bank_enable),
      .write      (bank_write[b]),
      .address    (bank_address),
      .write_data (write_data[b][255:0]),
      .read_data  (bank_read[b][255:0])
    );

    cowes_sram_64x256 u_high (
      .clk        (clk),
      .enable     (bank_enable),
      .write      (bank_write[b]),
      .address    (bank_address),
      .write_data (write_data[b][511:256]),
      .read_data  (bank_read[b][511:256])
    );
  end

  // Return read data through an output register and a skid register
  logic         arrive_valid_q;
  logic         arrive_ok_q;
  logic         arrive_bank_q;
  logic         arrive_last_q;
  logic [3:0]   arrive_id_q;
  logic [511:0] arrive_data;
  logic [1:0]   arrive_resp;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_valid_q <= 1'b0;
    end else begin
      arrive_valid_q <= issue;
    end
    arrive_ok_q   <= head_ok;
    arrive_bank_q <= burst_beat_q[0][0];
    arrive_last_q <= burst_left_q[0] == 8'd0;
    arrive_id_q   <= burst_id_q[0];
  end

  assign arrive_data = !arrive_ok_q ? 512'd0 : arrive_bank_q ? bank_read[1] : bank_read[0];
  assign arrive_resp = arrive_ok_q ? 2'd0 : 2'd2;

  logic         out_valid_q;
  logic [511:0] out_data_q;
  logic [1:0]   out_resp_q;
  logic         out_last_q;
  logic [3:0]   out_id_q;
  logic         skid_valid_q;
  logic [511:0] skid_data_q;
  logic [1:0]   skid_resp_q;
  logic         skid_last_q;
  logic [3:0]   skid_id_q;
  logic         r_fire;
  logic         out_take;
  logic         out_load;
  logic         skid_load;

  assign s_axi_rvalid = out_valid_q && port_open;
  assign s_axi_rdata  = out_data_q;
  assign s_axi_rresp  = out_resp_q;
  assign s_axi_rlast  = out_last_q;
  assign s_axi_rid    = out_id_q;

  assign r_fire    = s_axi_rvalid && s_axi_rready;
  assign out_take  = !out_valid_q || r_fire;
  assign out_load  = out_take && (skid_valid_q || arrive_valid_q);
  assign skid_load = arrive_valid_q && (skid_valid_q || !out_take);

  // Return registers after this cycle, and whether a read can issue next
  assign out_count_d   = {1'b0, out_take ? (skid_valid_q || arrive_valid_q) : out_valid_q} +
                         {1'b0, skid_load || (skid_valid_q && !out_take)} + {1'b0, issue};
  assign room_expected = out_count_d <= 2'd1 || (out_count_d == 2'd2 && s_axi_rready);

  // Issue a read only when its beat is sure of a place two edges on. The
  // counts come from flops, so rready is two gates from the macro enable.
  logic room_now;
  logic room_on_take;

  assign room_now     = ({1'b0, out_valid_q} + {1'b0, skid_valid_q} + {1'b0, arrive_valid_q}) <= 2'd1;
  assign room_on_take = ({1'b0, out_valid_q} + {1'b0, skid_valid_q} + {1'b0, arrive_valid_q}) <= 2'd2;
  assign read_room    = room_now || (room_on_take && r_fire);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (out_take) begin
        out_valid_q <= skid_valid_q || arrive_valid_q;
      end
      skid_valid_q <= skid_load || (skid_valid_q && !out_take);
    end
  end

  logic out_clk;
  logic skid_clk;

  cowes_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  cowes_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= skid_valid_q ? skid_data_q : arrive_data;
    out_resp_q <= skid_valid_q ? skid_resp_q : arrive_resp;
    out_last_q <= skid_valid_q ? skid_last_q : arrive_last_q;
    out_id_q   <= skid_valid_q ? skid_id_q : arrive_id_q;
  end

  always_ff @(posedge skid_clk) begin
    skid_data_q <= arrive_data;
    skid_resp_q <= arrive_resp;
    skid_last_q <= arrive_last_q;
    skid_id_q   <= arrive_id_q;
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!rst && beat_valid) begin
      beat_has_slot: assert (slot_free);
      beat_not_held: assert (!held[beat_index]);
    end
    if (!rst && arrive_valid_q && !out_take) begin
      skid_has_room: assert (!skid_valid_q);
    end
    if (!rst) begin
      written_once: assert ((slot_written & ~slot_valid_q) == 3'b000);
      read_blocks_write: assert ((read_issue & bank_write) == 2'b00);
      head_flags_match: assert (!burst_valid_q[0] || burst_bad_q[0] || read_block == 2'b00 ||
                                read_block == (burst_beat_q[0][0] ? 2'b10 : 2'b01));
    end
  end

endmodule
