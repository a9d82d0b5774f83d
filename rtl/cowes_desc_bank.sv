// Descriptor bank
module cowes_desc_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Write from the builder
  input  logic         push,
  input  logic [127:0] push_data,
  output logic         room,
  output logic         spare,
  input  logic         data_due,

  // Read for the output
  input  logic         take,
  output logic         avail,
  output logic         from_ram,
  output logic [127:0] head_data,
  output logic [127:0] read_data
);

  logic [127:0] entry_q [2];
  logic         buffer_write_q;
  logic [15:0]  head_read_q;
  logic         avail_q;
  logic [1:0]   buffer_count_q;
  logic [8:0]   ram_count_q;
  logic [8:0]   total_q;
  logic [7:0]   write_ptr_q;
  logic [7:0]   read_ptr_q;
  logic         ram_read;
  logic         ram_write;
  logic         bypass;
  logic         buffer_pop;

  assign room      = buffer_count_q != 2'd2 && total_q != 9'd256;
  assign spare     = total_q <= 9'd176;
  // While inline data is due, offer no read from the macro while a write
  // waits in the buffer. A bank read every cycle would otherwise hold its
  // writes back, and with them the builder, the aligner and the data beats.
  assign avail     = avail_q && !(data_due && buffer_count_q != 2'd0 && ram_count_q != 9'd0);
  assign from_ram  = ram_count_q != 9'd0;

  // Each byte of the head has its own copy of the read pointer, so the
  // output's bypass register sees the head early.
  for (genvar p = 0; p < 16; p++) begin : g_head
    assign head_data[8*p +: 8] = head_read_q[p] ? entry_q[1][8*p +: 8] : entry_q[0][8*p +: 8];
  end

  // Read first, and bypass the macro from the buffer head when it is empty
  assign ram_read   = take && from_ram;
  assign bypass     = take && !from_ram;
  assign ram_write  = !take && buffer_count_q != 2'd0;
  assign buffer_pop = bypass || ram_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count_q <= 2'd0;
      ram_count_q    <= 9'd0;
      total_q        <= 9'd0;
      avail_q        <= 1'b0;
      write_ptr_q    <= 8'd0;
      read_ptr_q     <= 8'd0;
    end else begin
      // Step each count by one either way, chosen late by the push and take
      if (push && !buffer_pop) begin
        buffer_count_q <= buffer_count_q + 2'd1;
      end else if (!push && buffer_pop) begin
        buffer_count_q <= buffer_count_q - 2'd1;
      end
      if (push && !take) begin
        total_q <= total_q + 9'd1;
      end else if (!push && take) begin
        total_q <= total_q - 9'd1;
      end
      if (ram_write) begin
        ram_count_q <= ram_count_q + 9'd1;
      end else if (ram_read) begin
        ram_count_q <= ram_count_q - 9'd1;
      end
      write_ptr_q <= write_ptr_q + {7'd0, ram_write};
      read_ptr_q  <= read_ptr_q + {7'd0, ram_read};

      // Available next cycle unless the bank stays empty or its last entry is taken
      avail_q <= !((push == take && total_q == 9'd0) || (!push && take && total_q == 9'd1));
    end
  end

  // Load only the buffer entry at the write index, so the bank write select
  // does not wait on the output's round robin.
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write_q <= 1'b0;
      head_read_q    <= 16'd0;
    end else begin
      buffer_write_q <= buffer_write_q ^ push;
      head_read_q    <= head_read_q ^ {16{buffer_pop}};
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data_q;

    cowes_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && buffer_write_q == e[0]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= push_data;
    end

    assign entry_q[e] = data_q;
  end

  cowes_sram_256x128 u_ram (
    .clk        (clk),
    .enable     (ram_read || ram_write),
    .write      (ram_write),
    .address    (ram_write ? write_ptr_q : read_ptr_q),
    .write_data (head_data),
    .read_data  (read_data)
  );

  // Checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      push_into_room: assert (!push || room);
      take_from_entry: assert (!take || avail);
    end
  end

endmodule
