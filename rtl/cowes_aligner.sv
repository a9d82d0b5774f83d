// Byte aligner
module cowes_aligner #(
  parameter int NUM_LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // Group stream after the lanes
  input  logic                    grp_valid,
  output logic                    grp_ready,
  input  logic [96*NUM_LANES-1:0] lane_bytes,
  input  logic [4*NUM_LANES-1:0]  lane_count,
  input  logic [2:0]              grp_queue,
  input  logic                    grp_close,
  input  logic                    grp_ref,
  input  logic [63:0]             grp_ref_addr,
  input  logic [31:0]             grp_ref_bytes,
  input  logic [31:0]             grp_data_bytes,
  input  logic                    grp_last,
  input  logic [1:0]              grp_status,

  // Data stream
  input  logic                    dat_valid,
  output logic                    dat_ready,
  input  logic [511:0]            dat_data,
  input  logic [5:0]              dat_offset,
  input  logic [6:0]              dat_count,
  input  logic                    dat_error,

  // Staging buffer and builder state
  input  logic [127:0]            held,
  input  logic                    slot_free,
  input  logic [1:0]              slots_after,
  input  logic                    queue_free,
  input  logic [1:0]              queue_after,

  // Beat to the staging buffer
  output logic                    beat_valid,
  output logic [6:0]              beat_index,
  output logic [511:0]            beat_data,
  output logic [7:0]              stage_free,
  input  logic                    field_active,
  output logic                    data_due,

  // Closed span to the builder
  output logic                    span_valid,
  output logic [6:0]              span_beat,
  output logic [10:0]             span_bytes,
  output logic                    span_event,
  output logic                    event_ref,
  output logic [63:0]             event_ref_addr,
  output logic [31:0]             event_ref_bytes,
  output logic                    event_last,
  output logic [1:0]              event_status,
  output logic [2:0]              span_queue
);

  localparam int LANE_BITS   = 96 * NUM_LANES;
  localparam int CHUNK_BYTES = (12 * NUM_LANES > 64) ? 12 * NUM_LANES : 64;
  localparam int CHUNK_BITS  = 8 * CHUNK_BYTES;
  localparam int INTAKE_BITS = (LANE_BITS > 512) ? LANE_BITS : 512;
  localparam int TAIL_BYTES  = (CHUNK_BYTES > 64) ? CHUNK_BYTES - 64 : 1;
  localparam int TAIL_BITS   = 8 * TAIL_BYTES;
  localparam int SHIFT_BITS  = 8 * (128 + TAIL_BYTES);

  // The hold of the whole front is a flop, decided a cycle ahead, so it
  // reaches the wide enables early in the cycle.
  logic hold_q;
  logic hold_d;
  logic advance;

  assign advance = !hold_q;

  // Take a group or a data beat

  logic        grp_ready_q;
  logic        dat_ready_q;
  logic        grp_fire;
  logic        dat_fire;
  logic [31:0] remain_q;
  logic [31:0] remain_d;
  logic        last_after_q;
  logic [2:0]  object_queue_q;
  logic        data_final;

  assign grp_ready  = grp_ready_q;
  assign dat_ready  = dat_ready_q;
  assign grp_fire   = grp_valid && grp_ready_q;
  assign dat_fire   = dat_valid && dat_ready_q;
  assign data_final = remain_q == {25'd0, dat_count};

  // Track the inline bytes still due on the data stream
  always_comb begin
    remain_d = remain_q;
    if (grp_fire) begin
      remain_d = grp_data_bytes;
    end else if (dat_fire) begin
      remain_d = dat_error ? 32'd0 : remain_q - {25'd0, dat_count};
    end
  end

  logic remain_clk;

  cowes_clock_gate u_remain_gate (
    .clk         (clk),
    .enable      (grp_fire || dat_fire || rst),
    .test_enable (scan_en),
    .gated_clk   (remain_clk)
  );

  always_ff @(posedge remain_clk) begin
    if (rst) begin
      remain_q <= 32'd0;
    end else begin
      remain_q <= remain_d;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_after_q <= 1'b0;
    end else if (grp_fire) begin
      last_after_q <= grp_last && grp_data_bytes != 32'd0;
    end else if (dat_fire && (dat_error || data_final)) begin
      last_after_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (grp_fire) begin
      object_queue_q <= grp_queue;
    end
  end

  // Rotate the data beat so that its first field byte lands at byte 0
  logic [511:0] dat_aligned;

  always_comb begin
    dat_aligned = dat_data;
    for (int k = 0; k < 6; k++) begin
      if (dat_offset[k]) begin
        dat_aligned = (dat_aligned >> (8 << k)) | (dat_aligned << (512 - (8 << k)));
      end
    end
  end

  logic                   intake_valid_q;
  logic                   intake_is_data_q;
  logic [INTAKE_BITS-1:0] intake_bytes_q;
  logic [4*NUM_LANES-1:0] intake_count_q;
  logic [6:0]             intake_data_count_q;
  logic                   intake_close_q;
  logic                   intake_ref_q;
  logic [63:0]            intake_ref_addr_q;
  logic [31:0]            intake_ref_bytes_q;
  logic                   intake_last_q;
  logic [1:0]             intake_status_q;
  logic [2:0]             intake_queue_q;
  logic                   intake_clk;

  cowes_clock_gate u_intake_gate (
    .clk         (clk),
    .enable      (advance && (grp_fire || dat_fire)),
    .test_enable (scan_en),
    .gated_clk   (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    intake_is_data_q    <= !grp_fire;
    intake_bytes_q      <= grp_fire ? INTAKE_BITS'(lane_bytes) : INTAKE_BITS'(dat_aligned);
    intake_count_q      <= lane_count;
    intake_data_count_q <= dat_count;
    intake_close_q      <= grp_fire && grp_close;
    intake_ref_q        <= grp_fire && grp_ref;
    intake_ref_addr_q   <= grp_ref_addr;
    intake_ref_bytes_q  <= grp_ref_bytes;
    intake_last_q       <= grp_fire ? (grp_last && grp_data_bytes == 32'd0) : (last_after_q && data_final);
    intake_status_q     <= grp_fire ? grp_status : 2'd0;
    intake_queue_q      <= grp_fire ? grp_queue : object_queue_q;
  end

  // Drop an error beat, which carries no bytes
  always_ff @(posedge clk) begin
    if (rst) begin
      intake_valid_q <= 1'b0;
    end else if (advance) begin
      intake_valid_q <= grp_fire || (dat_fire && !dat_error);
    end
  end

  // Pack the lanes into one chunk
  logic [CHUNK_BITS-1:0] packed_bytes;
  logic [6:0]            packed_count;
  logic [CHUNK_BITS-1:0] chunk_bytes_d;
  logic [6:0]            chunk_count_d;

  cowes_aligner_pack #(
    .NUM_LANES (NUM_LANES),
    .OUT_BYTES (CHUNK_BYTES)
  ) u_pack (
    .lane_bytes   (intake_bytes_q[LANE_BITS-1:0]),
    .lane_count   (intake_count_q),
    .packed_bytes (packed_bytes),
    .packed_count (packed_count)
  );

  assign chunk_bytes_d = intake_is_data_q ? CHUNK_BITS'(intake_bytes_q[511:0]) : packed_bytes;
  assign chunk_count_d = intake_is_data_q ? intake_data_count_q : packed_count;

  logic                  chunk_valid_q;
  logic [CHUNK_BITS-1:0] chunk_bytes_q;
  logic [6:0]            chunk_count_q;
  logic                  chunk_close_q;
  logic                  chunk_ref_q;
  logic [63:0]           chunk_ref_addr_q;
  logic [31:0]           chunk_ref_bytes_q;
  logic                  chunk_last_q;
  logic [1:0]            chunk_status_q;
  logic [2:0]            chunk_queue_q;
  logic                  chunk_clk;

  cowes_clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (advance && intake_valid_q),
    .test_enable (scan_en),
    .gated_clk   (chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    chunk_bytes_q     <= chunk_bytes_d;
    chunk_count_q     <= chunk_count_d;
    chunk_close_q     <= intake_close_q;
    chunk_ref_q       <= intake_ref_q;
    chunk_ref_addr_q  <= intake_ref_addr_q;
    chunk_ref_bytes_q <= intake_ref_bytes_q;
    chunk_last_q      <= intake_last_q;
    chunk_status_q    <= intake_status_q;
    chunk_queue_q     <= intake_queue_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_valid_q <= 1'b0;
    end else if (advance) begin
      chunk_valid_q <= intake_valid_q;
    end
  end

  // Place the chunk after the partial beat
  logic [511:0]         window_q;
  logic [TAIL_BITS-1:0] tail_q;
  logic [5:0]           fill_q;
  logic [1:0]           pending_q;
  logic                 lazy_q;
  logic                 first_q;
  logic [6:0]           span_beat_q;
  logic [4:0]           span_full_q;
  logic [6:0]           write_beat_q;

  // Spans of the waiting beats
  logic                 wait0_valid_q;
  logic                 wait0_event_q;
  logic [6:0]           wait0_beat_q;
  logic [10:0]          wait0_bytes_q;
  logic                 wait1_valid_q;
  logic                 wait1_event_q;
  logic [6:0]           wait1_beat_q;
  logic [10:0]          wait1_bytes_q;

  // Closing event of the last chunk
  logic                 closing_ref_q;
  logic [63:0]          closing_ref_addr_q;
  logic [31:0]          closing_ref_bytes_q;
  logic                 closing_last_q;
  logic [1:0]           closing_status_q;
  logic [2:0]           closing_queue_q;

  logic merge;
  logic emit_ok_now;

  assign merge       = chunk_valid_q && advance;
  assign emit_ok_now = slot_free && queue_free && !held[write_beat_q];

  // Shift the chunk to the fill level
  logic [SHIFT_BITS-1:0] shifted;
  logic [511:0]          merged0;
  logic [511:0]          merged1;
  logic [TAIL_BITS-1:0]  merged2;

  assign shifted = SHIFT_BITS'(chunk_bytes_q) << {fill_q, 3'd0};

  always_comb begin
    for (int p = 0; p < 64; p++) begin
      merged0[8*p +: 8] = (p < int'(fill_q)) ? window_q[8*p +: 8] : shifted[8*p +: 8];
    end
  end

  assign merged1 = shifted[1023:512];
  assign merged2 = shifted[SHIFT_BITS-1:1024];

  // Find the chunk end and beat ends
  logic [7:0] chunk_end;
  logic       has_bytes;
  logic       resolve;
  logic [4:0] base_full;
  logic [6:0] base_beat;
  logic       base_first;
  logic       done0;
  logic       done1;
  logic       past0;
  logic       past1;
  logic       bound0;
  logic       bound1;
  logic       split0;
  logic       split1;
  logic       close_live;
  logic       closes;
  logic       prev_span;
  logic       in_beats;
  logic       beat0_out;
  logic       beat1_out;
  logic       beat2_out;
  logic [4:0] full1;
  logic [4:0] full2;
  logic [6:0] start1;
  logic [6:0] start2;
  logic       lazy_new;

  assign chunk_end = {2'd0, fill_q} + {1'b0, chunk_count_q};
  assign has_bytes = chunk_count_q != 7'd0;

  // A span that reached a limit at a beat end closes once more bytes come
  assign resolve    = lazy_q && has_bytes;
  assign base_full  = resolve ? 5'd0 : span_full_q;
  assign base_beat  = resolve ? write_beat_q : span_beat_q;
  assign base_first = first_q && !resolve;

  assign done0 = chunk_end >= 8'd64;
  assign done1 = chunk_end >= 8'd128;
  assign past0 = chunk_end > 8'd64;
  assign past1 = chunk_end > 8'd128;

  // Check the limits: first span, 16 beats, beat 127
  assign bound0 = done0 && (base_first || base_full == 5'd15 || write_beat_q == 7'd127);
  assign split0 = bound0 && past0;
  assign full1  = split0 ? 5'd0 : base_full + 5'd1;
  assign start1 = split0 ? write_beat_q + 7'd1 : base_beat;
  assign bound1 = done1 && (full1 == 5'd15 || write_beat_q == 7'd126);
  assign split1 = bound1 && past1;
  assign full2  = split1 ? 5'd0 : full1 + 5'd1;
  assign start2 = split1 ? write_beat_q + 7'd2 : start1;

  // Ignore a group close once the object's first span has closed
  assign close_live = chunk_close_q && base_first && !past0;
  assign closes     = chunk_ref_q || chunk_last_q || close_live;

  // Close the open span before the chunk's bytes
  assign prev_span = lazy_q ? (has_bytes || closes)
                            : (fill_q == 6'd0 && !has_bytes && closes &&
                               (span_full_q != 5'd0 || chunk_last_q || chunk_ref_q));
  assign in_beats  = has_bytes || (fill_q != 6'd0 && closes);

  assign beat0_out = in_beats && (done0 || (closes && !past0));
  assign beat1_out = in_beats && (done1 || (closes && past0 && !past1));
  assign beat2_out = in_beats && closes && past1;

  assign lazy_new = !closes && ((chunk_end == 8'd64 && bound0) || (chunk_end == 8'd128 && bound1));

  // Close spans inside the chunk, one per beat
  logic        desc0_valid;
  logic        desc0_event;
  logic [10:0] desc0_bytes;
  logic        desc1_valid;
  logic        desc1_event;
  logic [10:0] desc1_bytes;
  logic        desc2_valid;
  logic [10:0] desc2_bytes;

  assign desc0_event = closes && !past0;
  assign desc0_valid = in_beats && (desc0_event || split0);
  assign desc0_bytes = done0 ? {base_full + 5'd1, 6'd0} : {base_full, chunk_end[5:0]};
  assign desc1_event = closes && past0 && !past1;
  assign desc1_valid = in_beats && (desc1_event || split1);
  assign desc1_bytes = done1 ? {full1 + 5'd1, 6'd0} : {full1, chunk_end[5:0]};
  assign desc2_valid = beat2_out;
  assign desc2_bytes = {full2, chunk_end[5:0]};

  // Update the window and send this cycle's beat and span
  logic [511:0]         window_d;
  logic [TAIL_BITS-1:0] tail_d;
  logic                 window_load;
  logic [5:0]           fill_d;
  logic [1:0]           pending_d;
  logic                 lazy_d;
  logic                 first_d;
  logic [6:0]           span_beat_d;
  logic [4:0]           span_full_d;
  logic [6:0]           write_beat_d;
  logic                 wait0_valid_d;
  logic                 wait0_event_d;
  logic [6:0]           wait0_beat_d;
  logic [10:0]          wait0_bytes_d;
  logic                 wait1_valid_d;
  logic                 wait1_event_d;
  logic [6:0]           wait1_beat_d;
  logic [10:0]          wait1_bytes_d;

  always_comb begin
    window_d      = merged0;
    tail_d        = merged1[TAIL_BITS-1:0];
    window_load   = 1'b0;
    fill_d        = fill_q;
    pending_d     = pending_q;
    lazy_d        = lazy_q;
    first_d       = first_q;
    span_beat_d   = span_beat_q;
    span_full_d   = span_full_q;
    write_beat_d  = write_beat_q;
    wait0_valid_d = wait0_valid_q;
    wait0_event_d = wait0_event_q;
    wait0_beat_d  = wait0_beat_q;
    wait0_bytes_d = wait0_bytes_q;
    wait1_valid_d = wait1_valid_q;
    wait1_event_d = wait1_event_q;
    wait1_beat_d  = wait1_beat_q;
    wait1_bytes_d = wait1_bytes_q;
    beat_valid    = 1'b0;
    span_valid    = 1'b0;
    span_beat     = wait0_beat_q;
    span_bytes    = wait0_bytes_q;
    span_event    = wait0_event_q;

    if (pending_q != 2'd0) begin
      // Send the oldest complete beat. The window's data is the tail whether
      // or not the beat can go, since the window loads only when it does.
      // The late emit check then reaches only the window's clock gate.
      window_d = {{(512 - TAIL_BITS){1'b0}}, tail_q};
      if (emit_ok_now) begin
        beat_valid    = 1'b1;
        span_valid    = wait0_valid_q;
        window_load   = 1'b1;
        wait0_valid_d = wait1_valid_q;
        wait0_event_d = wait1_event_q;
        wait0_beat_d  = wait1_beat_q;
        wait0_bytes_d = wait1_bytes_q;
        wait1_valid_d = 1'b0;
        pending_d     = pending_q - 2'd1;
        write_beat_d  = write_beat_q + 7'd1;
      end
    end else if (merge) begin
      window_load = 1'b1;

      if (prev_span && !(beat0_out && !desc0_valid)) begin
        // Send the earlier span alone and keep this chunk's beats
        span_valid    = 1'b1;
        span_beat     = span_beat_q;
        span_bytes    = {span_full_q, 6'd0};
        span_event    = !has_bytes;
        window_d      = merged0;
        tail_d        = merged1[TAIL_BITS-1:0];
        wait0_valid_d = desc0_valid;
        wait0_event_d = desc0_event;
        wait0_beat_d  = base_beat;
        wait0_bytes_d = desc0_bytes;
        wait1_valid_d = desc1_valid;
        wait1_event_d = desc1_event;
        wait1_beat_d  = start1;
        wait1_bytes_d = desc1_bytes;
        pending_d     = {1'b0, beat0_out} + {1'b0, beat1_out};
      end else if (beat0_out) begin
        // Send beat 0 with its span, or with the earlier span when beat 0
        // closes none. Holding the beat back would stop the data stream for
        // a cycle at every span limit.
        beat_valid    = 1'b1;
        span_valid    = prev_span || desc0_valid;
        span_beat     = prev_span ? span_beat_q : base_beat;
        span_bytes    = prev_span ? {span_full_q, 6'd0} : desc0_bytes;
        span_event    = !prev_span && desc0_event;
        window_d      = merged1;
        tail_d        = merged2;
        wait0_valid_d = desc1_valid;
        wait0_event_d = desc1_event;
        wait0_beat_d  = start1;
        wait0_bytes_d = desc1_bytes;
        wait1_valid_d = desc2_valid;
        wait1_event_d = 1'b1;
        wait1_beat_d  = start2;
        wait1_bytes_d = desc2_bytes;
        pending_d     = {1'b0, beat1_out} + {1'b0, beat2_out};
        write_beat_d  = write_beat_q + 7'd1;
      end else begin
        window_d = merged0;
        pending_d = 2'd0;
      end

      // Set the open span after the chunk
      if (in_beats || prev_span) begin
        if (closes) begin
          fill_d      = 6'd0;
          lazy_d      = 1'b0;
          first_d     = chunk_last_q;
          span_full_d = 5'd0;
          span_beat_d = write_beat_q + {6'd0, beat0_out} + {6'd0, beat1_out} + {6'd0, beat2_out};
        end else begin
          fill_d  = chunk_end[5:0];
          lazy_d  = lazy_new;
          first_d = base_first && !split0;
          if (!done0) begin
            span_beat_d = base_beat;
            span_full_d = base_full;
          end else if (!done1) begin
            span_beat_d = start1;
            span_full_d = full1;
          end else begin
            span_beat_d = start2;
            span_full_d = full2;
          end
        end
      end
    end
  end

  logic window_clk;

  cowes_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_q <= window_d;
    tail_q <= tail_d;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_q        <= 6'd0;
      pending_q     <= 2'd0;
      lazy_q        <= 1'b0;
      first_q       <= 1'b1;
      span_beat_q   <= 7'd0;
      span_full_q   <= 5'd0;
      write_beat_q  <= 7'd0;
      wait0_valid_q <= 1'b0;
      wait1_valid_q <= 1'b0;
    end else begin
      fill_q        <= fill_d;
      pending_q     <= pending_d;
      lazy_q        <= lazy_d;
      first_q       <= first_d;
      span_beat_q   <= span_beat_d;
      span_full_q   <= span_full_d;
      write_beat_q  <= write_beat_d;
      wait0_valid_q <= wait0_valid_d;
      wait1_valid_q <= wait1_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    wait0_event_q <= wait0_event_d;
    wait0_beat_q  <= wait0_beat_d;
    wait0_bytes_q <= wait0_bytes_d;
    wait1_event_q <= wait1_event_d;
    wait1_beat_q  <= wait1_beat_d;
    wait1_bytes_q <= wait1_bytes_d;
  end

  logic closing_clk;

  cowes_clock_gate u_closing_gate (
    .clk         (clk),
    .enable      (merge),
    .test_enable (scan_en),
    .gated_clk   (closing_clk)
  );

  always_ff @(posedge closing_clk) begin
    closing_ref_q       <= chunk_ref_q;
    closing_ref_addr_q  <= chunk_ref_addr_q;
    closing_ref_bytes_q <= chunk_ref_bytes_q;
    closing_last_q      <= chunk_last_q;
    closing_status_q    <= chunk_status_q;
    closing_queue_q     <= chunk_queue_q;
  end

  // Flag an inline field from its start at the read master to its last byte
  logic data_due_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_due_q <= 1'b0;
    end else begin
      data_due_q <= remain_d != 32'd0 || field_active;
    end
  end

  // Count the free beats ahead of the write beat. Only the aligner sets a held
  // bit, so a beat found free stays free until it is written.
  logic [7:0] free_count_q;
  logic [6:0] scan_beat_q;
  logic       scan_one;
  logic       scan_two;

  assign scan_one   = !held[scan_beat_q] && free_count_q != 8'd128;
  assign scan_two   = scan_one && !held[scan_beat_q + 7'd1] && free_count_q < 8'd127;
  assign stage_free = free_count_q;
  assign data_due   = data_due_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count_q <= 8'd0;
      scan_beat_q  <= 7'd0;
    end else begin
      free_count_q <= free_count_q + {7'd0, scan_one} + {7'd0, scan_two} - {7'd0, beat_valid};
      scan_beat_q  <= scan_beat_q + {6'd0, scan_one} + {6'd0, scan_two};
    end
  end

  // Drive the item. The event fields are picked by a flop alone, so that the
  // path into the builder's reference registers stays short.
  assign beat_index      = write_beat_q;
  assign beat_data       = (pending_q != 2'd0) ? window_q : merged0;
  assign event_ref       = (pending_q != 2'd0) ? closing_ref_q : chunk_ref_q;
  assign event_ref_addr  = (pending_q != 2'd0) ? closing_ref_addr_q : chunk_ref_addr_q;
  assign event_ref_bytes = (pending_q != 2'd0) ? closing_ref_bytes_q : chunk_ref_bytes_q;
  assign event_last      = (pending_q != 2'd0) ? closing_last_q : chunk_last_q;
  assign event_status    = (pending_q != 2'd0) ? closing_status_q : chunk_status_q;
  assign span_queue      = (pending_q != 2'd0) ? closing_queue_q : chunk_queue_q;

  // Decide the hold for the next cycle. A chunk merges only into an empty
  // window with a free slot, queue entry and next beat, so that the merge
  // itself never has to wait.
  logic       chunk_next;
  logic       slots_ok;
  logic       queue_ok;
  logic       held_ok;
  logic       expect_data;

  assign chunk_next  = advance ? intake_valid_q : chunk_valid_q;
  assign slots_ok    = beat_valid ? !slots_after[1] : !(&slots_after);
  assign queue_ok    = span_valid ? !queue_after[1] : !(&queue_after);
  assign held_ok     = beat_valid ? !held[write_beat_q + 7'd1] : !held[write_beat_q];
  assign hold_d      = chunk_next && !(pending_d == 2'd0 && slots_ok && queue_ok && held_ok);
  // Whether inline bytes are still due after this cycle, with each case
  // tested for zero before the late fire picks one
  assign expect_data = grp_fire ? grp_data_bytes != 32'd0 :
                       dat_fire ? !dat_error && !data_final : remain_q != 32'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_q      <= 1'b0;
      grp_ready_q <= 1'b0;
      dat_ready_q <= 1'b0;
    end else begin
      hold_q      <= hold_d;
      grp_ready_q <= !hold_d && !expect_data;
      dat_ready_q <= !hold_d && expect_data;
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (!rst && merge) begin
      merge_into_free_window: assert (pending_q == 2'd0 && emit_ok_now);
    end
    if (!rst && beat_valid) begin
      beat_counted_free: assert (free_count_q != 8'd0 || scan_one);
    end
    if (!rst && dat_fire && !dat_error) begin
      data_beat_in_range: assert (dat_count != 7'd0 &&
                                  {1'b0, dat_count} <= 8'd64 - {2'd0, dat_offset} &&
                                  {25'd0, dat_count} <= remain_q);
    end
  end

endmodule
