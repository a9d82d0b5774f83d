// Lane packer
module cowes_aligner_pack #(
  parameter int NUM_LANES = 8,
  parameter int OUT_BYTES = 96
) (
  input  logic [96*NUM_LANES-1:0] lane_bytes,
  input  logic [4*NUM_LANES-1:0]  lane_count,
  output logic [8*OUT_BYTES-1:0]  packed_bytes,
  output logic [6:0]              packed_count
);

  logic [95:0]  lane   [8];
  logic [3:0]   count  [8];
  logic [191:0] pair   [4];
  logic [4:0]   pair_count [4];
  logic [383:0] quad   [2];
  logic [5:0]   quad_count [2];

  // Pad to eight lanes
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (i < NUM_LANES) begin
        lane[i]  = lane_bytes[96*i +: 96];
        count[i] = lane_count[4*i +: 4];
      end else begin
        lane[i]  = 96'd0;
        count[i] = 4'd0;
      end
    end
  end

  // Join neighbours. Bytes past a lane's count are zero, so an OR merges them.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pair[i]       = {96'd0, lane[2*i]} | ({96'd0, lane[2*i+1]} << {count[2*i], 3'd0});
      pair_count[i] = {1'b0, count[2*i]} + {1'b0, count[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      quad[i]       = {192'd0, pair[2*i]} | ({192'd0, pair[2*i+1]} << {pair_count[2*i], 3'd0});
      quad_count[i] = {1'b0, pair_count[2*i]} + {1'b0, pair_count[2*i+1]};
    end
    packed_bytes = (8*OUT_BYTES)'({384'd0, quad[0]} | ({384'd0, quad[1]} << {quad_count[0], 3'd0}));
    packed_count = {1'b0, quad_count[0]} + {1'b0, quad_count[1]};
  end

endmodule
