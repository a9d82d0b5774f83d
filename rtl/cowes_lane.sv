// Encoder lane
module cowes_lane (
  input  logic        slot_valid,
  input  logic [1:0]  slot_kind,
  input  logic [7:0]  slot_field,
  input  logic [63:0] slot_value,
  output logic [95:0] lane_bytes,
  output logic [3:0]  lane_count
);

  logic [2:0]  wire_type;
  logic        long_tag;
  logic [15:0] tag_bytes;
  logic [63:0] varint_source;
  logic [8:0]  more;
  logic [79:0] varint_bytes;
  logic [3:0]  varint_count;
  logic [79:0] body_bytes;
  logic [3:0]  body_count;
  logic [95:0] encoded;

  // Pick the wire type
  always_comb begin
    case (slot_kind)
      2'd0:    wire_type = 3'd0;
      2'd1:    wire_type = 3'd1;
      2'd2:    wire_type = 3'd5;
      default: wire_type = 3'd2;
    endcase
  end

  // Build the tag
  assign long_tag  = slot_field[7:4] != 4'd0;
  assign tag_bytes = {4'd0, slot_field[7:4], long_tag, slot_field[3:0], wire_type};

  // Split the varint into groups
  assign varint_source = (slot_kind == 2'd3) ? {32'd0, slot_value[31:0]} : slot_value;

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      more[k] = (varint_source >> (7 * (k + 1))) != 64'd0;
      varint_bytes[8*k +: 8] = {more[k], varint_source[7*k +: 7]};
    end
    varint_bytes[79:72] = {7'd0, varint_source[63]};
  end

  // Count the varint bytes
  always_comb begin
    varint_count = 4'd1;
    for (int k = 0; k < 9; k++) begin
      varint_count = varint_count + {3'd0, more[k]};
    end
  end

  // Select the value bytes
  always_comb begin
    case (slot_kind)
      2'd1: begin
        body_bytes = {16'd0, slot_value};
        body_count = 4'd8;
      end
      2'd2: begin
        body_bytes = {48'd0, slot_value[31:0]};
        body_count = 4'd4;
      end
      default: begin
        body_bytes = varint_bytes;
        body_count = varint_count;
      end
    endcase
  end

  // Place the value after the tag
  assign encoded = long_tag ? {body_bytes, tag_bytes} : {8'd0, body_bytes, tag_bytes[7:0]};

  assign lane_bytes = slot_valid ? encoded : 96'd0;
  assign lane_count = slot_valid ? body_count + 4'd1 + {3'd0, long_tag} : 4'd0;

endmodule
