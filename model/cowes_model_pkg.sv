// Cowes-SER reference model
package cowes_model_pkg;

  // Object status
  localparam int unsigned STATUS_OK     = 0;
  localparam int unsigned STATUS_READ   = 1;
  localparam int unsigned STATUS_LIMIT  = 2;
  localparam int unsigned STATUS_SCHEMA = 3;

  // Field types
  localparam int unsigned TYPE_NONE    = 0;
  localparam int unsigned TYPE_UINT64  = 1;
  localparam int unsigned TYPE_UINT32  = 2;
  localparam int unsigned TYPE_SINT64  = 3;
  localparam int unsigned TYPE_BOOL    = 4;
  localparam int unsigned TYPE_FIXED64 = 5;
  localparam int unsigned TYPE_FIXED32 = 6;
  localparam int unsigned TYPE_BYTES   = 7;
  localparam int unsigned TYPE_MESSAGE = 8;

  // Sizes and limits
  localparam int unsigned BEAT_BYTES       = 64;
  localparam int unsigned STAGING_BEATS    = 128;
  localparam int unsigned SPAN_LIMIT       = 1024;
  localparam int unsigned FIRST_SPAN_LIMIT = 64;
  localparam int unsigned MAX_DEPTH        = 16;
  localparam int unsigned MAX_MESSAGES     = 256;
  localparam int unsigned MAX_ENTRIES      = 255;
  localparam int unsigned RESET_THRESHOLD  = 64;
  localparam longint unsigned MAX_LENGTH   = 64'hFFFF_FFFF;

  // Wire bytes of longer references are left out of the rebuilt stream; their
  // descriptors still carry the address and length that are compared.
  localparam longint unsigned REBUILT_REFERENCE_LIMIT = 1 << 20;

  // Readings where the specification leaves a choice

  // A zero-length byte field counts as the first inline byte field for the
  // first span.
  localparam bit ZERO_LENGTH_CLOSES_FIRST_SPAN = 1'b1;
  // A message field with a zero address has no tag, so it does not close
  // the first span.
  localparam bit ABSENT_MESSAGE_CLOSES_FIRST_SPAN = 1'b0;
  // The tag of a root message field may be written before its size walk
  // fails, so an error there may leave the tag in the staging buffer.
  localparam bit ERROR_MAY_FOLLOW_TAG = 1'b1;

  // A message field is left out when its whole address is zero.
  function automatic bit message_present(longint unsigned address);
    return address != 0;
  endfunction

  // The object end shares the descriptor of a closing point at the same
  // place only when the root's last field with bytes is not a message field
  // and sits in the row of the root's last entry.
  function automatic bit end_merges(bit any_field, int unsigned last_kind, int unsigned last_row,
                                    int unsigned end_row);
    return any_field && last_kind != TYPE_MESSAGE && last_row == end_row;
  endfunction

  typedef bit [127:0] schema_row_t;

  typedef struct {
    int unsigned     span_beat;
    int unsigned     span_bytes;
    longint unsigned ref_address;
    longint unsigned ref_bytes;
    int unsigned     queue;
    bit              last;
    int unsigned     status;
    int unsigned     reserved;
  } descriptor_t;

  typedef struct {
    longint unsigned root;
    int unsigned     row;
    int unsigned     queue;
  } request_t;

  function automatic descriptor_t decode_descriptor(bit [127:0] word);
    descriptor_t d;
    d.span_beat   = word[6:0];
    d.span_bytes  = word[17:7];
    d.ref_address = word[81:18];
    d.ref_bytes   = word[113:82];
    d.queue       = word[116:114];
    d.last        = word[117];
    d.status      = word[119:118];
    d.reserved    = word[127:120];
    return d;
  endfunction

  function automatic bit [127:0] request_word(request_t request, bit [52:0] filler);
    return {filler, request.queue[2:0], request.row[7:0], request.root};
  endfunction

  function automatic string describe(descriptor_t d);
    return $sformatf("beat %0d bytes %0d ref %h+%0d queue %0d last %0d status %0d",
                     d.span_beat, d.span_bytes, d.ref_address, d.ref_bytes, d.queue, d.last, d.status);
  endfunction

  function automatic bit [15:0] make_entry(int unsigned kind, int unsigned offset, bit last,
                                           int unsigned beats = 0);
    return {kind[3:0], offset[7:0], last, 1'b0, beats[1:0]};
  endfunction

  function automatic int unsigned varint_size(longint unsigned value);
    int unsigned size = 1;
    while (value >= 128) begin
      value = value >> 7;
      size++;
    end
    return size;
  endfunction

  function automatic int unsigned tag_size(int unsigned field);
    return varint_size(longint'(field) << 3);
  endfunction

  function automatic longint unsigned zigzag(longint unsigned value);
    return (value << 1) ^ (value[63] ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0);
  endfunction

  // Host memory, sparse by 64-byte beat
  class host_memory;
    bit [511:0] beats[longint unsigned];
    bit [1:0]   responses[longint unsigned];

    // Give bytes that nobody wrote a value from their address, so reference
    // data needs no storage and a read of it is still repeatable.
    function byte unsigned pattern(longint unsigned address);
      longint unsigned mixed = (address + 64'h1234_5678) * 64'h9E37_79B9_7F4A_7C15;
      return mixed[63:56] ^ mixed[29:22];
    endfunction

    function bit written(longint unsigned beat);
      return beats.exists(beat);
    endfunction

    function bit [511:0] beat_data(longint unsigned beat);
      bit [511:0] data;
      if (beats.exists(beat)) return beats[beat];
      for (int i = 0; i < BEAT_BYTES; i++) data[8 * i +: 8] = pattern(beat * BEAT_BYTES + i);
      return data;
    endfunction

    function byte unsigned read_byte(longint unsigned address);
      if (!beats.exists(address >> 6)) return pattern(address);
      return beats[address >> 6][8 * address[5:0] +: 8];
    endfunction

    function void write_byte(longint unsigned address, byte unsigned value);
      longint unsigned beat = address >> 6;
      if (!beats.exists(beat)) beats[beat] = beat_data(beat);
      beats[beat][8 * address[5:0] +: 8] = value;
    endfunction

    function longint unsigned read_le(longint unsigned address, int unsigned count);
      longint unsigned value = 0;
      for (int i = count - 1; i >= 0; i--) value = (value << 8) | read_byte(address + i);
      return value;
    endfunction

    function void write_le(longint unsigned address, longint unsigned value, int unsigned count);
      for (int i = 0; i < count; i++) write_byte(address + i, value[8 * i +: 8]);
    endfunction

    // Mark a range as written without changing what it reads
    function void claim(longint unsigned address, longint unsigned count);
      if (count == 0) return;
      for (longint unsigned beat = address >> 6; beat <= (address + count - 1) >> 6; beat++)
        if (!beats.exists(beat)) beats[beat] = beat_data(beat);
    endfunction

    function void set_response(longint unsigned address, bit [1:0] response);
      responses[address >> 6] = response;
    endfunction

    function bit [1:0] response(longint unsigned beat);
      return responses.exists(beat) ? responses[beat] : 2'b00;
    endfunction

    function bit beat_fails(longint unsigned beat);
      return response(beat) >= 2;
    endfunction
  endclass

  // Inline bytes, references and closing marks of one object
  class wire_object;
    byte unsigned    inline_bytes[$];
    int unsigned     ref_position[$];
    longint unsigned ref_address[$];
    longint unsigned ref_bytes[$];
    int              first_row_end;
    int              first_open;
    bit              end_merges;
    int unsigned     status;
    int unsigned     error_bound;
    int unsigned     scalar_fields;
    int unsigned     messages;
    int unsigned     depth;

    function new();
      first_row_end = -1;
      first_open = -1;
      end_merges = 0;
      status = STATUS_OK;
      error_bound = 0;
      scalar_fields = 0;
      messages = 0;
      depth = 0;
    endfunction

    // Bytes that the spans of this object may hold
    function int unsigned inline_limit();
      return status == STATUS_OK ? inline_bytes.size() : error_bound;
    endfunction
  endclass

  // Descriptors and rebuilt bytes of one object, seen or expected
  class object_result;
    descriptor_t  descs[$];
    byte unsigned spans[$];
    byte unsigned stream[$];
    int unsigned  queue;
    longint       first_desc_cycle;
  endclass

  class encoder;
    host_memory  memory;
    schema_row_t schema[256];
    int unsigned threshold;

    protected wire_object result;
    protected int unsigned message_count;
    protected bit failed;

    function new(host_memory memory);
      this.memory = memory;
      threshold = RESET_THRESHOLD;
      foreach (schema[i]) schema[i] = '0;
    endfunction

    function bit [15:0] entry(int unsigned row, int unsigned index);
      schema_row_t value = schema[(row + index / 8) % 256];
      return value[16 * (index % 8) +: 16];
    endfunction

    function wire_object encode(longint unsigned root, int unsigned row);
      result = new();
      message_count = 0;
      failed = 0;
      emit_message(root, row, 0);
      result.messages = message_count;
      return result;
    endfunction

    protected function void fail(int unsigned status, int unsigned bound);
      if (failed) return;
      failed = 1;
      result.status = status;
      result.error_bound = bound;
    endfunction

    protected function bit struct_fails(longint unsigned base, int unsigned beats);
      return first_failing_beat(base, beats) < beats;
    endfunction

    protected function int unsigned first_failing_beat(longint unsigned base, int unsigned beats);
      for (int unsigned b = 0; b < beats; b++)
        if (memory.beat_fails((base >> 6) + b)) return b;
      return beats;
    endfunction

    // Check one entry against the struct and the beat of its row
    protected function bit entry_bad(bit [15:0] value, int unsigned struct_bytes, ref int row_beat);
      int unsigned kind = value[15:12];
      int unsigned offset = value[11:4];
      int unsigned extent;
      int unsigned alignment;
      if (kind > TYPE_MESSAGE) return 1;
      if (kind == TYPE_NONE) return 0;
      case (kind)
        TYPE_UINT32, TYPE_FIXED32: begin extent = 4; alignment = 4; end
        TYPE_BOOL:                 begin extent = 1; alignment = 1; end
        TYPE_BYTES:                begin extent = 12; alignment = 8; end
        TYPE_MESSAGE:              begin extent = 9; alignment = 8; end
        default:                   begin extent = 8; alignment = 8; end
      endcase
      if (offset % alignment != 0) return 1;
      if (offset + extent > struct_bytes) return 1;
      if (offset / BEAT_BYTES != (offset + extent - 1) / BEAT_BYTES) return 1;
      if (row_beat < 0) row_beat = offset / BEAT_BYTES;
      else if (row_beat != offset / BEAT_BYTES) return 1;
      return 0;
    endfunction

    protected function void put(byte unsigned value);
      result.inline_bytes.push_back(value);
    endfunction

    protected function void put_varint(longint unsigned value);
      while (value >= 128) begin
        put(byte'(value[6:0]) | 8'h80);
        value = value >> 7;
      end
      put(byte'(value));
    endfunction

    protected function void put_le(longint unsigned value, int unsigned count);
      for (int i = 0; i < count; i++) put(value[8 * i +: 8]);
    endfunction

    protected function void put_tag(int unsigned field, int unsigned wire_type);
      put_varint((longint'(field) << 3) | wire_type);
    endfunction

    protected function int unsigned position();
      return result.inline_bytes.size();
    endfunction

    // Size walk: the encoded length of a message and all below it
    protected function longint unsigned size_message(longint unsigned address, int unsigned row,
                                                     int unsigned depth, int unsigned bound,
                                                     bit checking);
      longint unsigned base = address & ~64'h3F;
      int unsigned beats = entry(row, 0)[1:0] + 1;
      longint unsigned total = 0;
      int row_beat = -1;
      if (checking && struct_fails(base, beats)) begin
        fail(STATUS_READ, bound);
        return 0;
      end
      for (int unsigned k = 0; ; k++) begin
        bit [15:0] value;
        int unsigned kind;
        longint unsigned field_at;
        if (k == MAX_ENTRIES) begin
          fail(STATUS_LIMIT, bound);
          return 0;
        end
        if (k % 8 == 0) row_beat = -1;
        value = entry(row, k);
        if (entry_bad(value, beats * BEAT_BYTES, row_beat)) begin
          fail(STATUS_SCHEMA, bound);
          return 0;
        end
        kind = value[15:12];
        field_at = base + value[11:4];
        case (kind)
          TYPE_UINT64:  total += tag_size(k + 1) + varint_size(memory.read_le(field_at, 8));
          TYPE_UINT32:  total += tag_size(k + 1) + varint_size(memory.read_le(field_at, 4));
          TYPE_SINT64:  total += tag_size(k + 1) + varint_size(zigzag(memory.read_le(field_at, 8)));
          TYPE_BOOL:    total += tag_size(k + 1) + 1;
          TYPE_FIXED64: total += tag_size(k + 1) + 8;
          TYPE_FIXED32: total += tag_size(k + 1) + 4;
          TYPE_BYTES: begin
            longint unsigned length = memory.read_le(field_at + 8, 4);
            total += tag_size(k + 1) + varint_size(length) + length;
          end
          TYPE_MESSAGE: begin
            longint unsigned child = memory.read_le(field_at, 8);
            int unsigned child_row = memory.read_byte(field_at + 8);
            longint unsigned length;
            if (message_present(child)) begin
              if (checking) begin
                if (depth + 1 > MAX_DEPTH || message_count + 1 > MAX_MESSAGES) begin
                  fail(STATUS_LIMIT, bound);
                  return 0;
                end
                message_count++;
              end
              length = size_message(child, child_row, depth + 1, bound, checking);
              if (failed) return 0;
              if (checking && length > MAX_LENGTH) begin
                fail(STATUS_LIMIT, bound);
                return 0;
              end
              total += tag_size(k + 1) + varint_size(length) + length;
            end
          end
          default: ;
        endcase
        if (value[3]) break;
      end
      return total;
    endfunction

    // Encode walk
    protected function void emit_message(longint unsigned address, int unsigned row, int unsigned depth);
      longint unsigned base = address & ~64'h3F;
      int unsigned beats = entry(row, 0)[1:0] + 1;
      int row_beat = -1;
      bit any_field = 0;
      int unsigned last_kind = 0;
      int unsigned last_row = 0;
      int row0_end = -1;
      int unsigned bad_beat = first_failing_beat(base, beats);
      if (depth > result.depth) result.depth = depth;
      for (int unsigned k = 0; ; k++) begin
        bit [15:0] value;
        int unsigned start;
        if (depth == 0 && k == 8) result.first_row_end = row0_end;
        if (k == MAX_ENTRIES) begin
          fail(STATUS_LIMIT, position());
          return;
        end
        if (k % 8 == 0) row_beat = -1;
        value = entry(row, k);
        if (entry_bad(value, beats * BEAT_BYTES, row_beat)) begin
          fail(STATUS_SCHEMA, position());
          return;
        end
        // Fields in the beats before a failing one may already be written
        if (value[15:12] != TYPE_NONE && value[11:4] / BEAT_BYTES >= bad_beat) begin
          fail(STATUS_READ, position());
          return;
        end
        start = position();
        emit_field(base, value, k + 1, depth);
        if (failed) return;
        if (depth == 0 && position() > start) begin
          any_field = 1;
          last_kind = value[15:12];
          last_row = k / 8;
          if (k < 8) row0_end = position();
        end
        if (value[3]) begin
          if (bad_beat < beats) begin
            fail(STATUS_READ, position());
            return;
          end
          if (depth == 0) begin
            if (k < 8) result.first_row_end = row0_end;
            result.end_merges = end_merges(any_field, last_kind, last_row, k / 8);
          end
          break;
        end
      end
    endfunction

    protected function void emit_data(longint unsigned address, longint unsigned length);
      longint unsigned first_beat = address >> 6;
      longint unsigned last_beat = (address + length - 1) >> 6;
      longint unsigned good = length;
      for (longint unsigned b = first_beat; b <= last_beat; b++)
        if (memory.beat_fails(b)) begin
          good = b * BEAT_BYTES > address ? b * BEAT_BYTES - address : 0;
          break;
        end
      for (longint unsigned i = 0; i < good; i++) put(memory.read_byte(address + i));
      if (good < length) fail(STATUS_READ, position());
    endfunction

    protected function void emit_field(longint unsigned base, bit [15:0] value, int unsigned field,
                                       int unsigned depth);
      int unsigned kind = value[15:12];
      longint unsigned field_at = base + value[11:4];
      case (kind)
        TYPE_UINT64: begin
          put_tag(field, 0);
          put_varint(memory.read_le(field_at, 8));
        end
        TYPE_UINT32: begin
          put_tag(field, 0);
          put_varint(memory.read_le(field_at, 4));
        end
        TYPE_SINT64: begin
          put_tag(field, 0);
          put_varint(zigzag(memory.read_le(field_at, 8)));
        end
        TYPE_BOOL: begin
          put_tag(field, 0);
          put(memory.read_byte(field_at) != 0);
        end
        TYPE_FIXED64: begin
          put_tag(field, 1);
          put_le(memory.read_le(field_at, 8), 8);
        end
        TYPE_FIXED32: begin
          put_tag(field, 5);
          put_le(memory.read_le(field_at, 4), 4);
        end
        TYPE_BYTES: begin
          longint unsigned data = memory.read_le(field_at, 8);
          longint unsigned length = memory.read_le(field_at + 8, 4);
          put_tag(field, 2);
          put_varint(length);
          if (length > threshold) begin
            result.ref_position.push_back(position());
            result.ref_address.push_back(data);
            result.ref_bytes.push_back(length);
          end else begin
            if (result.first_open < 0 && (length != 0 || ZERO_LENGTH_CLOSES_FIRST_SPAN))
              result.first_open = position();
            if (length != 0) emit_data(data, length);
          end
        end
        TYPE_MESSAGE: begin
          longint unsigned child = memory.read_le(field_at, 8);
          int unsigned child_row = memory.read_byte(field_at + 8);
          longint unsigned length;
          if (!message_present(child)) begin
            if (ABSENT_MESSAGE_CLOSES_FIRST_SPAN && result.first_open < 0)
              result.first_open = position();
            return;
          end
          put_tag(field, 2);
          if (depth == 0) begin
            int unsigned bound = position() - (ERROR_MAY_FOLLOW_TAG ? 0 : tag_size(field));
            if (message_count + 1 > MAX_MESSAGES) begin
              fail(STATUS_LIMIT, bound);
              return;
            end
            message_count++;
            length = size_message(child, child_row, 1, bound, 1);
            if (failed) return;
            // Only child messages carry a length, so the root is not held to 2^32 - 1.
            if (length > MAX_LENGTH) begin
              fail(STATUS_LIMIT, bound);
              return;
            end
          end else begin
            length = size_message(child, child_row, depth + 1, 0, 0);
          end
          put_varint(length);
          if (result.first_open < 0) result.first_open = position();
          emit_message(child, child_row, depth + 1);
        end
        default: ;
      endcase
      if (kind >= TYPE_UINT64 && kind <= TYPE_FIXED32) result.scalar_fields++;
    endfunction
  endclass

  // Cut the inline bytes into spans. Span i is placed at span_beats[i], the
  // beat that the design chose, which decides where beat 127 closes it.
  function automatic void cut_spans(wire_object object, int unsigned queue, int unsigned span_beats[$],
                                    ref descriptor_t descs[$]);
    int unsigned total = object.inline_limit();
    bit complete = object.status == STATUS_OK;
    int unsigned start = 0;
    int unsigned index = 0;
    int unsigned next_ref = 0;
    descs.delete();
    forever begin
      descriptor_t d;
      int unsigned beat = index < span_beats.size() ? span_beats[index] % STAGING_BEATS : 0;
      int unsigned stop = total;
      bit closing = 0;
      int unsigned marks[$];

      // Collect the closing points after the span start
      if (next_ref < object.ref_position.size()) marks.push_back(object.ref_position[next_ref]);
      if (index == 0) begin
        if (object.first_row_end >= 0) marks.push_back(object.first_row_end);
        if (object.first_open >= 0) marks.push_back(object.first_open);
      end
      foreach (marks[i])
        if (marks[i] > start && marks[i] <= stop) begin
          closing = 1;
          stop = marks[i];
        end

      // Apply the size limits while more bytes follow
      marks.delete();
      marks.push_back(start + SPAN_LIMIT);
      marks.push_back(start + (STAGING_BEATS - beat) * BEAT_BYTES);
      if (index == 0) marks.push_back(start + FIRST_SPAN_LIMIT);
      foreach (marks[i])
        if (marks[i] <= stop && (marks[i] < total || !complete)) begin
          closing = 1;
          stop = marks[i];
        end

      d.span_beat = beat;
      d.span_bytes = stop - start;
      d.ref_address = 0;
      d.ref_bytes = 0;
      d.queue = queue;
      d.last = 0;
      d.status = STATUS_OK;
      d.reserved = 0;
      if (next_ref < object.ref_position.size() && object.ref_position[next_ref] == stop) begin
        d.ref_address = object.ref_address[next_ref];
        d.ref_bytes = object.ref_bytes[next_ref];
        next_ref++;
      end

      if (stop == total && (!closing || (complete && object.end_merges))) begin
        d.last = 1;
        d.status = object.status;
        if (!complete) begin
          d.ref_address = 0;
          d.ref_bytes = 0;
        end
        descs.push_back(d);
        break;
      end
      descs.push_back(d);
      if (stop == total) begin
        d.span_beat = 0;
        d.span_bytes = 0;
        d.ref_address = 0;
        d.ref_bytes = 0;
        d.last = 1;
        d.status = object.status;
        descs.push_back(d);
        break;
      end
      start = stop;
      index++;
    end
  endfunction

  // Wire bytes up to the inline limit, references in place
  function automatic void wire_bytes(wire_object object, host_memory memory, ref byte unsigned stream[$]);
    int unsigned total = object.inline_limit();
    int unsigned next_ref = 0;
    stream.delete();
    for (int unsigned i = 0; i <= total; i++) begin
      while (next_ref < object.ref_position.size() && object.ref_position[next_ref] == i) begin
        if (object.ref_bytes[next_ref] <= REBUILT_REFERENCE_LIMIT)
          for (longint unsigned j = 0; j < object.ref_bytes[next_ref]; j++)
            stream.push_back(memory.read_byte(object.ref_address[next_ref] + j));
        next_ref++;
      end
      if (i < total) stream.push_back(object.inline_bytes[i]);
    end
  endfunction

endpackage
