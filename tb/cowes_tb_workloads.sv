// Workload builders
module cowes_tb_workloads
  import cowes_model_pkg::*;
();

  class builder;
    host_memory      image;
    schema_row_t     rows[256];
    bit              defined[256];
    longint unsigned next_address;
    int unsigned     types[$];

    // Byte field lengths of random objects
    int unsigned threshold = RESET_THRESHOLD;
    int unsigned zero_percent = 10;
    int unsigned reference_percent = 15;
    int unsigned long_percent = 0;
    int unsigned short_max = 40;
    int unsigned reference_extra = 200;
    int unsigned long_min = 1500;
    int unsigned long_max = 5000;

    // Nesting of random objects
    int unsigned child_percent = 50;
    int unsigned max_depth = 4;

    function void start(host_memory memory, longint unsigned base);
      image = memory;
      next_address = base;
      foreach (rows[i]) begin
        rows[i] = '0;
        defined[i] = 0;
      end
    endfunction

    function bit [15:0] entry(int unsigned row, int unsigned index);
      schema_row_t value = rows[(row + index / 8) % 256];
      return value[16 * (index % 8) +: 16];
    endfunction

    function void set_entry(int unsigned row, int unsigned index, bit [15:0] value);
      int unsigned r = (row + index / 8) % 256;
      rows[r][16 * (index % 8) +: 16] = value;
      defined[r] = 1;
    endfunction

    // Host memory from a bump pointer; now and then just below a 4 KB line
    function longint unsigned alloc(longint unsigned bytes, int unsigned alignment = 64);
      longint unsigned address;
      longint unsigned line_end = (((next_address >> 12) + 1) << 12) - 64 * $urandom_range(1, 3);
      if ($urandom_range(5) == 0 && line_end > next_address) next_address = line_end;
      address = (next_address + alignment - 1) / alignment * alignment;
      if (alignment == 1) address += $urandom_range(63);
      next_address = address + bytes + 64 * $urandom_range(1, 3);
      image.claim(address, bytes);
      return address;
    endfunction

    function longint unsigned new_struct(int unsigned row);
      int unsigned beats = entry(row, 0)[1:0] + 1;
      longint unsigned address = alloc(beats * BEAT_BYTES);
      for (int unsigned i = 0; i < beats * BEAT_BYTES; i += 4) image.write_le(address + i, $urandom(), 4);
      return address;
    endfunction

    function void put_bytes(longint unsigned field_at, longint unsigned length);
      longint unsigned data = alloc(length, 1);
      image.write_le(field_at, data, 8);
      image.write_le(field_at + 8, length, 4);
    endfunction

    function longint unsigned pick_length();
      int unsigned roll = $urandom_range(99);
      if (roll < zero_percent) return 0;
      roll -= zero_percent;
      if (roll < reference_percent) return threshold + $urandom_range(1, reference_extra);
      roll -= reference_percent;
      if (roll < long_percent) return $urandom_range(long_min, long_max);
      return $urandom_range(1, short_max < threshold ? short_max : threshold);
    endfunction

    // Define a message type of random fields; byte and message fields take
    // their own 16-byte slots so that their addresses stay apart
    function void define_type(int unsigned first_row, int unsigned entries, int unsigned beats,
                                        int unsigned bytes_percent, int unsigned message_percent,
                                        int unsigned none_percent = 5);
      bit slot_used[16];
      int unsigned beat = 0;
      foreach (slot_used[i]) slot_used[i] = 0;
      for (int unsigned k = 0; k < entries; k++) begin
        int unsigned roll = $urandom_range(99);
        int unsigned kind;
        int unsigned offset;
        if (k % 8 == 0) beat = $urandom_range(beats - 1);
        if (roll < none_percent) kind = TYPE_NONE;
        else if (roll < none_percent + bytes_percent) kind = TYPE_BYTES;
        else if (roll < none_percent + bytes_percent + message_percent) kind = TYPE_MESSAGE;
        else kind = $urandom_range(TYPE_UINT64, TYPE_FIXED32);
        if (kind == TYPE_BYTES || kind == TYPE_MESSAGE) begin
          int slot = -1;
          for (int unsigned s = 0; s < 4; s++)
            if (!slot_used[4 * beat + s] && slot < 0) slot = s;
          if (slot < 0) kind = TYPE_FIXED64;
          else begin
            slot_used[4 * beat + slot] = 1;
            offset = beat * BEAT_BYTES + 16 * slot;
          end
        end
        case (kind)
          TYPE_NONE:                 offset = 0;
          TYPE_BOOL:                 offset = beat * BEAT_BYTES + $urandom_range(63);
          TYPE_UINT32, TYPE_FIXED32: offset = beat * BEAT_BYTES + 4 * $urandom_range(15);
          TYPE_BYTES, TYPE_MESSAGE:  ;
          default:                   offset = beat * BEAT_BYTES + 8 * $urandom_range(7);
        endcase
        set_entry(first_row, k, make_entry(kind, offset, k + 1 == entries, k == 0 ? beats - 1 : 0));
      end
      types.push_back(first_row);
    endfunction

    function int unsigned rows_of(int unsigned entries);
      return (entries + 7) / 8;
    endfunction

    // Define several random types in consecutive rows; return the next free row
    function int unsigned define_types(int unsigned first_row, int unsigned count,
                                                 int unsigned max_entries, int unsigned max_beats,
                                                 int unsigned bytes_percent, int unsigned message_percent);
      int unsigned row = first_row;
      for (int unsigned i = 0; i < count; i++) begin
        int unsigned entries = $urandom_range(2, max_entries);
        define_type(row, entries, $urandom_range(1, max_beats), bytes_percent, message_percent,
                    $urandom_range(30));
        row += rows_of(entries);
      end
      return row;
    endfunction

    // Fill a struct of a type, and its children
    function longint unsigned build(int unsigned row, int unsigned depth, ref int unsigned budget);
      longint unsigned base = new_struct(row);
      for (int unsigned k = 0; k < MAX_ENTRIES; k++) begin
        bit [15:0] value = entry(row, k);
        longint unsigned field_at = base + value[11:4];
        if (value[15:12] == TYPE_BYTES) put_bytes(field_at, pick_length());
        if (value[15:12] == TYPE_MESSAGE) begin
          if (depth < max_depth && budget != 0 && $urandom_range(99) < child_percent) begin
            int unsigned child_row = types[$urandom_range(types.size() - 1)];
            longint unsigned child;
            budget--;
            child = build(child_row, depth + 1, budget);
            image.write_le(field_at, child | $urandom_range(63), 8);
            image.write_byte(field_at + 8, child_row);
          end else begin
            image.write_le(field_at, 0, 8);
          end
        end
        if (value[3]) break;
      end
      return base;
    endfunction

    function longint unsigned random_object(int unsigned row, int unsigned messages);
      int unsigned budget = messages;
      return build(row, 0, budget);
    endfunction

    // One link per level: a scalar and a message field at the next level
    function void define_link(int unsigned row);
      set_entry(row, 0, make_entry(TYPE_UINT32, 4, 0));
      set_entry(row, 1, make_entry(TYPE_MESSAGE, 16, 1));
    endfunction

    // A chain of links nested a given number of levels below the root
    function longint unsigned chain(int unsigned row, int unsigned levels);
      longint unsigned below = 0;
      for (int unsigned level = 0; level <= levels; level++) begin
        longint unsigned here = new_struct(row);
        image.write_le(here + 16, below, 8);
        image.write_byte(here + 24, row);
        below = here;
      end
      return below;
    endfunction

    // Messages whose only field left in a row lies past beat 0. Child k
    // (row + k) has it at entry k. Parent k holds child k and returns from it
    // to such a field at entry k; for parent 0 (rows row + 8 and row + 9) that
    // is entry 0 of its second row, and parent k > 0 is at row + 9 + k.
    function void define_lone_fields(int unsigned row);
      int unsigned kinds[8] = '{TYPE_UINT64, TYPE_UINT32, TYPE_SINT64, TYPE_BOOL, TYPE_FIXED64, TYPE_FIXED32,
                                TYPE_BYTES, TYPE_UINT64};

      // Children
      for (int unsigned k = 0; k < 8; k++) begin
        for (int unsigned j = 0; j < k; j++) set_entry(row + k, j, make_entry(TYPE_NONE, 0, 0, j == 0 ? 3 : 0));
        set_entry(row + k, k, make_entry(kinds[k], 64 * (1 + k % 3) + 16, 1, k == 0 ? 3 : 0));
      end

      // Parents
      for (int unsigned j = 0; j < 7; j++) set_entry(row + 8, j, make_entry(TYPE_NONE, 0, 0, j == 0 ? 3 : 0));
      set_entry(row + 8, 7, make_entry(TYPE_MESSAGE, 64, 0));
      set_entry(row + 8, 8, make_entry(TYPE_FIXED32, 3 * 64 + 36, 1));
      for (int unsigned k = 1; k < 8; k++) begin
        set_entry(row + 9 + k, 0, make_entry(TYPE_MESSAGE, 64 * (1 + k % 3), 0, 3));
        for (int unsigned j = 1; j < k; j++) set_entry(row + 9 + k, j, make_entry(TYPE_NONE, 0, 0));
        set_entry(row + 9 + k, k, make_entry(TYPE_FIXED32, 64 * (1 + k % 3) + 36, 1));
      end
    endfunction

    function int unsigned lone_parent_row(int unsigned row, int unsigned k);
      return k == 0 ? row + 8 : row + 9 + k;
    endfunction

    // Parent k of define_lone_fields holding child k
    function longint unsigned lone_field_object(int unsigned row, int unsigned k);
      longint unsigned child = new_struct(row + k);
      longint unsigned parent = new_struct(lone_parent_row(row, k));
      longint unsigned field_at = parent + (k == 0 ? 64 : 64 * (1 + k % 3));
      bit [15:0] value = entry(row + k, k);
      if (value[15:12] == TYPE_BYTES) put_bytes(child + value[11:4], pick_length());
      image.write_le(field_at, child | $urandom_range(63), 8);
      image.write_byte(field_at + 8, row + k);
      return parent;
    endfunction

    // Four-beat struct of 32 fixed64 fields in four rows
    function void define_fixed64(int unsigned row);
      for (int unsigned k = 0; k < 32; k++)
        set_entry(row, k, make_entry(TYPE_FIXED64, 8 * k, k == 31, k == 0 ? 3 : 0));
    endfunction

    // One-beat struct of eight fixed64 fields in one row
    function void define_fixed64_row(int unsigned row);
      for (int unsigned k = 0; k < 8; k++) set_entry(row, k, make_entry(TYPE_FIXED64, 8 * k, k == 7));
    endfunction

    // One-beat struct of 64 bool fields in eight rows
    function void define_bools(int unsigned row);
      for (int unsigned k = 0; k < 64; k++) set_entry(row, k, make_entry(TYPE_BOOL, k, k == 63));
    endfunction

    // One-beat struct of five byte fields; each length is the low word of the
    // next field's address
    function void define_references(int unsigned row);
      for (int unsigned k = 0; k < 5; k++) set_entry(row, k, make_entry(TYPE_BYTES, 8 * k, k == 4));
    endfunction

    function longint unsigned reference_object(int unsigned row);
      longint unsigned base = alloc(BEAT_BYTES);
      longint unsigned length = threshold + $urandom_range(1, 64);
      image.write_le(base, {$urandom(), $urandom()}, 8);
      for (int unsigned k = 1; k < 5; k++) begin
        longint unsigned next_length = threshold + $urandom_range(1, 64);
        image.write_le(base + 8 * k, {$urandom_range(1, 32'hFFFF), length[31:0]}, 8);
        length = next_length;
      end
      image.write_le(base + 40, length, 4);
      for (int unsigned i = 44; i < BEAT_BYTES; i += 4) image.write_le(base + i, $urandom(), 4);
      return base;
    endfunction

    // One-beat unnested type of mixed fields; the first row holds a short
    // inline byte field when there are enough fields
    function void define_flat(int unsigned row, int unsigned entries);
      int unsigned slot = 0;
      for (int unsigned k = 0; k < entries; k++) begin
        int unsigned kind = $urandom_range(TYPE_UINT64, TYPE_BYTES);
        int unsigned offset;
        if (k == 2 && entries > 3) kind = TYPE_BYTES;
        if (kind == TYPE_BYTES && slot == 4) kind = TYPE_FIXED64;
        case (kind)
          TYPE_BYTES:                begin offset = 16 * slot; slot++; end
          TYPE_BOOL:                 offset = $urandom_range(63);
          TYPE_UINT32, TYPE_FIXED32: offset = 4 * $urandom_range(15);
          default:                   offset = 8 * $urandom_range(7);
        endcase
        set_entry(row, k, make_entry(kind, offset, k + 1 == entries));
      end
      types.push_back(row);
    endfunction

    function longint unsigned flat_object(int unsigned row);
      int unsigned budget = 0;
      return build(row, 0, budget);
    endfunction
  endclass

  builder b = new();

endmodule
