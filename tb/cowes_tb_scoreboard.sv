// Scoreboard
module cowes_tb_scoreboard
  import cowes_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,

  input  logic         req_valid,
  input  logic         req_ready,
  input  logic [127:0] req_data
);

  class config_version;
    schema_row_t schema[256];
    int unsigned threshold;
    realtime     taken;
  endclass

  class request_record;
    request_t     request;
    longint       accept_cycle;
    realtime      accept_time;
    int unsigned  floor_index;
    int unsigned  matched[$];
    bit           checked;
    bit           dropped;
    longint       first_desc_cycle;
  endclass

  class board;
    host_memory    image;
    encoder        model;
    config_version versions[$];
    int unsigned   floor_index = 0;

    // Taken ring writes that are not yet a version
    schema_row_t   staged[256];
    int unsigned   staged_threshold = RESET_THRESHOLD;
    bit            bracket_open = 0;
    bit            staged_changes = 0;
    bit            low_waiting = 0;
    int unsigned   low_row = 0;
    bit [63:0]     low_half = '0;

    request_record by_queue[8][$];
    request_record accepted[$];
    longint        objects_checked = 0;
    longint        error_objects = 0;
    longint        scalar_fields = 0;
    longint        message_fields = 0;
    int unsigned   deepest = 0;
    int unsigned   failures = 0;

    longint        cycle = 0;

    function void fail(string message);
      failures++;
      $display("BENCH FAIL scoreboard: %s (cycle %0d)", message, cycle);
      $error("scoreboard: %s", message);
    endfunction

    function void start(host_memory memory);
      image = memory;
      model = new(memory);
      foreach (staged[i]) staged[i] = '0;
      push_version(0.0);
    endfunction

    function void push_version(realtime taken);
      config_version v = new();
      v.schema = staged;
      v.threshold = staged_threshold;
      v.taken = taken;
      versions.push_back(v);
      staged_changes = 0;
    endfunction

    // Requests accepted from now on see no version older than the newest
    function void set_floor();
      floor_index = versions.size() - 1;
    endfunction

    // Follow a ring write that the node took
    function void config_taken(bit [15:0] address, bit [63:0] data, realtime taken);
      if (address == 16'h0000) begin
        staged_threshold = data[31:0];
        staged_changes = 1;
      end else if (address == 16'h0001) begin
        bracket_open = 1;
      end else if (address == 16'h0002) begin
        bracket_open = 0;
      end else if (address >= 16'h1000 && address < 16'h1200) begin
        int unsigned row = (address - 16'h1000) / 2;
        if (!address[0]) begin
          low_waiting = 1;
          low_row = row;
          low_half = data;
        end else if (!low_waiting || low_row != row) begin
          fail($sformatf("high half of row %0d taken with no low half waiting", row));
        end else begin
          staged[row] = {data, low_half};
          low_waiting = 0;
          staged_changes = 1;
        end
      end
      if (staged_changes && !bracket_open) push_version(taken);
    endfunction

    // A core reset drops every object in flight and the threshold
    function void core_reset(realtime released);
      foreach (by_queue[q]) begin
        foreach (by_queue[q][i]) by_queue[q][i].dropped = 1;
        by_queue[q].delete();
      end
      bracket_open = 0;
      low_waiting = 0;
      staged_threshold = RESET_THRESHOLD;
      push_version(released);
      set_floor();
    endfunction

    // A write cut by a reset may or may not have landed: accept either row
    function void row_alternatives(int unsigned row, schema_row_t old_value, schema_row_t new_value,
                                             realtime now);
      staged[row] = old_value;
      push_version(now);
      set_floor();
      staged[row] = new_value;
      push_version(now);
    endfunction

    function void ring_reset();
      low_waiting = 0;
    endfunction

    function void accept(bit [127:0] word, realtime now);
      request_record r = new();
      r.request.root = word[63:0];
      r.request.row = word[71:64];
      r.request.queue = word[74:72];
      r.accept_cycle = cycle;
      r.accept_time = now;
      r.floor_index = floor_index;
      r.checked = 0;
      r.dropped = 0;
      by_queue[r.request.queue].push_back(r);
      accepted.push_back(r);
    endfunction

    function bit same(descriptor_t a, descriptor_t b);
      return a.span_bytes == b.span_bytes && a.ref_bytes == b.ref_bytes &&
             (a.ref_bytes == 0 || a.ref_address == b.ref_address) &&
             a.queue == b.queue && a.last == b.last && a.status == b.status;
    endfunction

    function string hex_bytes(byte unsigned data[$], int unsigned first);
      string text = "";
      for (int unsigned i = first; i < first + 16 && i < data.size(); i++) text = {text, $sformatf("%02h", data[i])};
      return text;
    endfunction

    // Describe how a seen object departs from the model, or return ""
    function string difference(object_result seen, wire_object expected, int unsigned queue);
      descriptor_t model_descs[$];
      int unsigned beats[$];
      byte unsigned stream[$];
      int unsigned n = seen.descs.size();
      foreach (seen.descs[i]) beats.push_back(seen.descs[i].span_beat);
      cut_spans(expected, queue, beats, model_descs);
      wire_bytes(expected, image, stream);

      if (expected.status == STATUS_OK) begin
        for (int unsigned i = 0; i < n && i < model_descs.size(); i++)
          if (!same(seen.descs[i], model_descs[i]))
            return $sformatf("descriptor %0d is {%s}, expected {%s}", i, describe(seen.descs[i]),
                             describe(model_descs[i]));
        if (n != model_descs.size())
          return $sformatf("%0d descriptors, expected %0d", n, model_descs.size());
        if (seen.stream.size() != stream.size())
          return $sformatf("%0d wire bytes, expected %0d", seen.stream.size(), stream.size());
      end else begin
        descriptor_t final_desc = seen.descs[n - 1];
        if (n > model_descs.size())
          return $sformatf("%0d descriptors, expected at most %0d for status %0d", n, model_descs.size(),
                           expected.status);
        for (int unsigned i = 0; i + 1 < n; i++)
          if (!same(seen.descs[i], model_descs[i]))
            return $sformatf("descriptor %0d is {%s}, expected {%s}", i, describe(seen.descs[i]),
                             describe(model_descs[i]));
        if (!final_desc.last || final_desc.status != expected.status || final_desc.ref_bytes != 0 ||
            final_desc.span_bytes > model_descs[n - 1].span_bytes)
          return $sformatf("error descriptor %0d is {%s}, expected status %0d and at most %0d bytes", n - 1,
                           describe(final_desc), expected.status, model_descs[n - 1].span_bytes);
        if (seen.stream.size() > stream.size())
          return $sformatf("%0d wire bytes, expected at most %0d", seen.stream.size(), stream.size());
      end
      foreach (seen.spans[i])
        if (seen.spans[i] != expected.inline_bytes[i])
          return $sformatf("inline byte %0d is %h, expected %h (bytes from %0d: %s, expected %s)", i, seen.spans[i],
                           expected.inline_bytes[i], i - i % 16, hex_bytes(seen.spans, i - i % 16),
                           hex_bytes(expected.inline_bytes, i - i % 16));
      foreach (seen.stream[i])
        if (seen.stream[i] != stream[i])
          return $sformatf("wire byte %0d is %h, expected %h", i, seen.stream[i], stream[i]);
      return "";
    endfunction

    function wire_object expect_with(config_version v, request_t request);
      model.schema = v.schema;
      model.threshold = v.threshold;
      return model.encode(request.root, request.row);
    endfunction

    // Compare a finished object with the oldest request of its queue
    function void check_object(object_result seen);
      request_record r;
      int unsigned high = 0;
      string first_difference = "";
      wire_object expected;
      if (by_queue[seen.queue].size() == 0) begin
        fail($sformatf("queue %0d: an object arrived with no request outstanding", seen.queue));
        return;
      end
      r = by_queue[seen.queue].pop_front();
      r.checked = 1;
      r.first_desc_cycle = seen.first_desc_cycle;
      foreach (versions[v]) if (versions[v].taken <= r.accept_time) high = v;
      if (r.floor_index > high) high = r.floor_index;
      for (int v = high; v >= int'(r.floor_index); v--) begin
        string text;
        expected = expect_with(versions[v], r.request);
        text = difference(seen, expected, seen.queue);
        if (text == "") r.matched.push_front(v);
        else if (v == high) first_difference = text;
      end
      if (r.matched.size() == 0) begin
        descriptor_t model_descs[$];
        int unsigned beats[$];
        foreach (seen.descs[i]) $display("  seen     %s", describe(seen.descs[i]));
        foreach (seen.descs[i]) beats.push_back(seen.descs[i].span_beat);
        expected = expect_with(versions[high], r.request);
        cut_spans(expected, seen.queue, beats, model_descs);
        foreach (model_descs[i]) $display("  expected %s", describe(model_descs[i]));
        fail($sformatf("queue %0d, root %h, row %0d, accepted at cycle %0d, first descriptor at cycle %0d: %s",
                       seen.queue, r.request.root, r.request.row, r.accept_cycle, seen.first_desc_cycle,
                       first_difference));
        return;
      end
      expected = expect_with(versions[r.matched[0]], r.request);
      objects_checked++;
      scalar_fields += expected.scalar_fields;
      message_fields += expected.messages;
      if (expected.depth > deepest) deepest = expected.depth;
      if (expected.status != STATUS_OK) error_objects++;
    endfunction

    function int unsigned outstanding();
      int unsigned count = 0;
      foreach (by_queue[q]) count += by_queue[q].size();
      return count;
    endfunction

    // Every object is done, and objects see versions in the order accepted
    function void final_check();
      int unsigned current = 0;
      if (outstanding() != 0) fail($sformatf("%0d objects never finished", outstanding()));
      foreach (accepted[i]) begin
        bit found = 0;
        if (accepted[i].dropped || !accepted[i].checked) continue;
        foreach (accepted[i].matched[j])
          if (accepted[i].matched[j] >= current) begin
            current = accepted[i].matched[j];
            found = 1;
            break;
          end
        if (!found) begin
          fail($sformatf("object accepted at cycle %0d saw an older schema or threshold than one before it",
                         accepted[i].accept_cycle));
          return;
        end
      end
    endfunction
  endclass

  board b = new();

  always @(posedge clk) begin
    b.cycle = cycle;
    if (req_valid && req_ready) begin
      if (!rst_n) b.fail("request taken in core reset");
      b.accept(req_data, $realtime);
    end
  end

endmodule
