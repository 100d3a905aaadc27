`timescale 1ns/1ps

package cwe_ref_model;

  // LINE ARITHMETIC

  function automatic bit [7:0] set_index(bit [41:0] line);
    return line[7:0] ^ line[15:8] ^ line[23:16] ^ line[31:24] ^ line[39:32] ^ {6'b0, line[41:40]};
  endfunction

  function automatic bit line_matches(bit [511:0] old_image, bit [511:0] compare_value, bit [511:0] mask);
    return ((old_image ^ compare_value) & mask) == '0;
  endfunction

  function automatic bit [511:0] merge(bit [511:0] old_image, bit [511:0] payload, bit [63:0] enables);
    bit [511:0] merged;
    for (int b = 0; b < 64; b++)
      merged[8*b +: 8] = enables[b] ? payload[8*b +: 8] : old_image[8*b +: 8];
    return merged;
  endfunction

  function automatic bit [63:0] mix(bit [63:0] value);
    bit [63:0] z = value + 64'h9e3779b97f4a7c15;
    z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
    z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
    return z ^ (z >> 31);
  endfunction

  // Host memory starts with a pattern derived from the line address, so that
  // every line has a known image before anything writes it.
  function automatic bit [511:0] initial_image(bit [41:0] line);
    bit [511:0] image;
    for (int w = 0; w < 8; w++)
      image[64*w +: 64] = mix({19'b0, line, w[2:0]});
    return image;
  endfunction

  function automatic bit [511:0] byte_mask(bit [63:0] enables);
    bit [511:0] mask;
    for (int b = 0; b < 64; b++)
      mask[8*b +: 8] = {8{enables[b]}};
    return mask;
  endfunction

  // RANDOM NUMBERS

  class cwe_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = mix(seed);
    endfunction

    function bit [63:0] next();
      state = state + 64'h9e3779b97f4a7c15;
      return mix(state);
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [511:0] wide();
      bit [511:0] value;
      for (int w = 0; w < 8; w++)
        value[64*w +: 64] = next();
      return value;
    endfunction
  endclass

  // OPERATION

  class cwe_operation;
    int unsigned serial;
    bit [47:0] address;
    bit [41:0] line;
    bit [7:0] set;
    bit [63:0] enables;
    bit [15:0] tag;
    bit [511:0] compare_value;
    bit [511:0] mask;
    bit [511:0] payload;

    // planned memory behaviour
    bit read_error;
    bit [1:0] read_response;
    bit write_error;
    bit [1:0] write_response;
    int read_latency = -1;                   // fixed host latencies, or -1 for the memory's range
    int write_latency = -1;

    // prediction
    bit [511:0] old_image;
    bit match;
    bit writes;
    bit [1:0] status;
    bit [511:0] merged;
    bit [31:0] expected_attributes;
    bit attributes_known;

    // progress, in core clock cycles
    longint accept_cycle = -1;
    longint ar_cycle = -1;
    longint r_cycle = -1;
    longint aw_cycle = -1;
    longint w_cycle = -1;
    longint b_cycle = -1;
    longint final_cycle = -1;
    longint response_cycle = -1;
    longint beats_cycle = -1;
    int entry = -1;
    int busy_at_accept;
    bit [11:0] read_attributes;
    bit [11:0] write_attributes;
    cwe_operation previous;
    cwe_operation next;
    cwe_operation waited_behind;             // last operation on the set when accepted

    function new();
    endfunction

    function bit [511:0] header();
      bit [511:0] beat = '0;
      beat[47:0] = address;
      beat[127:64] = enables;
      beat[143:128] = tag;
      return beat;
    endfunction

    function bit finished();
      return final_cycle >= 0;
    endfunction
  endclass

  // INSERT CLASSIFICATION

  typedef struct {
    cwe_operation operation;
    longint cycle;
  } insert_record;

  // REFERENCE

  class cwe_reference;
    int entries = 64;
    int verbose = 0;
    int errors = 0;
    int error_limit = 20;

    // Bounds of the compare decision after the R handshake, or after beat 3
    // when that comes later, in cycles.
    int decision_min = 2;
    int decision_max = 12;
    // An INSERT decided within this window of a release is not classified.
    int insert_window = 4;
    int release_window = 24;

    bit [511:0] memory[bit [41:0]];
    bit [511:0] image[bit [41:0]];

    cwe_operation set_order[256][$];
    cwe_operation set_history[256][$];
    cwe_operation by_tag[bit [15:0]];
    cwe_operation by_id[64];
    cwe_operation finished_list[$];
    cwe_operation write_order[$];
    cwe_operation last_accepted;
    insert_record inserts[$];
    int unfinished;

    // attributes
    bit [31:0] known_attributes;
    bit attributes_known;
    bit [31:0] attribute_history[$];

    // counters since the last core reset
    int unsigned count_accepted;
    int unsigned count_matched;
    int unsigned count_mismatched;
    int unsigned count_read_errors;
    int unsigned count_write_errors;
    int unsigned line_wait_certain;
    int unsigned line_wait_uncertain;
    int unsigned set_conflict_certain;
    int unsigned set_conflict_uncertain;

    // totals over the run
    int unsigned total_responses;
    int unsigned total_status[4];
    int unsigned total_dropped;

    function new();
      attribute_history.push_back(32'h0);
    endfunction

    // REPORTING

    function void fail(string message);
      errors++;
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
      if (errors >= error_limit) begin
        $display("BENCH FAIL too many errors");
        $finish;
      end
    endfunction

    function void note(string message);
      if (verbose)
        $display("%0.3f ns: %s", $realtime, message);
    endfunction

    function string describe(cwe_operation operation);
      return $sformatf("tag %04h line %011h set %02h", operation.tag, operation.line, operation.set);
    endfunction

    // MEMORY

    function bit [511:0] read_memory(bit [41:0] line);
      if (memory.exists(line))
        return memory[line];
      return initial_image(line);
    endfunction

    function bit [511:0] predicted_image(bit [41:0] line);
      if (image.exists(line))
        return image[line];
      return initial_image(line);
    endfunction

    function void write_memory(bit [41:0] line, bit [511:0] data, bit [63:0] strobe);
      bit [511:0] keep = byte_mask(strobe);
      memory[line] = (read_memory(line) & ~keep) | (data & keep);
    endfunction

    // PREDICTION

    // Called when a header is presented. Every earlier operation has been
    // accepted by then, so the image already holds their effect.
    function void predict(cwe_operation operation);
      operation.line = operation.address[47:6];
      operation.set = set_index(operation.line);
      operation.old_image = predicted_image(operation.line);
      operation.match = line_matches(operation.old_image, operation.compare_value, operation.mask);
      operation.merged = merge(operation.old_image, operation.payload, operation.enables);
      operation.writes = operation.match && !operation.read_error;
      if (operation.read_error)
        operation.status = 2'd2;
      else if (!operation.match)
        operation.status = 2'd0;
      else if (operation.write_error)
        operation.status = 2'd3;
      else
        operation.status = 2'd1;
    endfunction

    function void accept(cwe_operation operation, longint cycle);
      if (by_tag.exists(operation.tag))
        fail($sformatf("bench reused tag %04h", operation.tag));
      predict(operation);
      operation.accept_cycle = cycle;
      operation.busy_at_accept = unfinished;
      operation.attributes_known = attributes_known;
      operation.expected_attributes = known_attributes;
      operation.previous = last_accepted;
      if (last_accepted != null)
        last_accepted.next = operation;
      last_accepted = operation;
      if (operation.writes && !operation.write_error)
        image[operation.line] = operation.merged;
      if (set_order[operation.set].size() > 0)
        operation.waited_behind = set_order[operation.set][$];
      set_order[operation.set].push_back(operation);
      set_history[operation.set].push_back(operation);
      if (set_history[operation.set].size() > 80)
        void'(set_history[operation.set].pop_front());
      by_tag[operation.tag] = operation;
      inserts.push_back('{operation, cycle});
      unfinished++;
      note($sformatf("accept %s status %0d cycle %0d", describe(operation), operation.status, cycle));
      count_accepted++;
    endfunction

    // AXI READ

    function cwe_operation read_issued(bit [41:0] line, int id, bit [11:0] attributes, longint cycle);
      bit [7:0] set = set_index(line);
      cwe_operation operation;
      if (id >= entries)
        fail($sformatf("AR ID %0d outside the %0d entries", id, entries));
      if (by_id[id] != null)
        fail($sformatf("AR ID %0d reused while %s is outstanding", id, describe(by_id[id])));
      if (set_order[set].size() == 0) begin
        fail($sformatf("AR for line %011h with no operation waiting on its set", line));
        return null;
      end
      operation = set_order[set][0];
      if (operation.ar_cycle >= 0) begin
        fail($sformatf("AR for line %011h while %s on its set has not completed", line, describe(operation)));
        return null;
      end
      if (operation.line != line) begin
        fail($sformatf("AR for line %011h but the oldest operation on set %02h is %s", line, set, describe(operation)));
        return null;
      end
      if (read_memory(line) != operation.old_image)
        fail($sformatf("line %011h changed since the image expected by %s (order or data)", line, describe(operation)));
      note($sformatf("AR id %0d %s cycle %0d", id, describe(operation), cycle));
      operation.ar_cycle = cycle;
      operation.entry = id;
      operation.read_attributes = attributes;
      by_id[id] = operation;
      check_attributes(operation);
      return operation;
    endfunction

    function void read_returned(cwe_operation operation, longint cycle);
      note($sformatf("R %s cycle %0d", describe(operation), cycle));
      operation.r_cycle = cycle;
      if (operation.writes)
        write_order.push_back(operation);
      else
        finish(operation, cycle);
    endfunction

    // AXI WRITE

    function cwe_operation write_issued(int id, bit [41:0] line, bit [11:0] attributes, longint cycle);
      cwe_operation operation;
      if (id >= 64 || by_id[id] == null) begin
        fail($sformatf("AW ID %0d line %011h has no outstanding read", id, line));
        return null;
      end
      operation = by_id[id];
      if (operation.r_cycle < 0) begin
        fail($sformatf("AW for %s before its R beat", describe(operation)));
        return null;
      end
      if (!operation.writes) begin
        fail($sformatf("AW for %s, which must not write (status %0d)", describe(operation), operation.status));
        return null;
      end
      if (operation.aw_cycle >= 0) begin
        fail($sformatf("second AW for %s", describe(operation)));
        return null;
      end
      // matches are decided in R order, and writes leave in that order
      if (write_order.size() > 0 && write_order[0] != operation)
        fail($sformatf("AW for %s ahead of %s, whose R came first", describe(operation), describe(write_order[0])));
      foreach (write_order[i])
        if (write_order[i] == operation) begin
          write_order.delete(i);
          break;
        end
      if (operation.line != line)
        fail($sformatf("AW address %011h for %s", line, describe(operation)));
      note($sformatf("AW id %0d %s cycle %0d", id, describe(operation), cycle));
      operation.aw_cycle = cycle;
      operation.write_attributes = attributes;
      check_attributes(operation);
      return operation;
    endfunction

    function void write_received(cwe_operation operation, bit [511:0] data, bit [63:0] strobe, longint cycle);
      bit [511:0] keep = byte_mask(operation.enables);
      note($sformatf("W %s cycle %0d, %0d cycles after R", describe(operation), cycle, cycle - operation.r_cycle));
      if (strobe != operation.enables)
        fail($sformatf("WSTRB %016h for %s, byte enables %016h", strobe, describe(operation), operation.enables));
      if ((data & keep) != (operation.merged & keep))
        fail($sformatf("W data differs from the merged line for %s", describe(operation)));
      if (!operation.write_error)
        write_memory(operation.line, data, strobe);
    endfunction

    function void write_completed(cwe_operation operation, longint cycle);
      note($sformatf("B %s cycle %0d", describe(operation), cycle));
      operation.b_cycle = cycle;
      finish(operation, cycle);
    endfunction

    function void finish(cwe_operation operation, longint cycle);
      bit [7:0] set = operation.set;
      operation.final_cycle = cycle;
      if (set_order[set].size() == 0 || set_order[set][0] != operation)
        fail($sformatf("%s finished out of order on its set", describe(operation)));
      foreach (set_order[set][i])
        if (set_order[set][i] == operation) begin
          set_order[set].delete(i);
          break;
        end
      if (operation.entry >= 0 && by_id[operation.entry] == operation)
        by_id[operation.entry] = null;
      finished_list.push_back(operation);
      unfinished--;
    endfunction

    // ATTRIBUTES

    function bit [11:0] read_half(bit [31:0] value);
      return value[11:0];
    endfunction

    function bit [11:0] write_half(bit [31:0] value);
      return value[27:16];
    endfunction

    function void note_attributes(bit [31:0] value);
      attribute_history.push_back(value & 32'h0f7f0f7f);
    endfunction

    // An operation carries the attributes under which it was accepted, and
    // they change between two operations only if the engine was idle.
    function void check_attributes(cwe_operation operation);
      bit found = 0;
      if (operation.attributes_known) begin
        if (operation.ar_cycle >= 0 && operation.read_attributes != read_half(operation.expected_attributes))
          fail($sformatf("AR cache/prot/qos %03h for %s, expected %03h", operation.read_attributes,
                         describe(operation), read_half(operation.expected_attributes)));
        if (operation.aw_cycle >= 0 && operation.write_attributes != write_half(operation.expected_attributes))
          fail($sformatf("AW cache/prot/qos %03h for %s, expected %03h", operation.write_attributes,
                         describe(operation), write_half(operation.expected_attributes)));
      end
      foreach (attribute_history[i])
        if (read_half(attribute_history[i]) == operation.read_attributes
            && (operation.aw_cycle < 0 || write_half(attribute_history[i]) == operation.write_attributes))
          found = 1;
      if (!found)
        fail($sformatf("attributes %03h/%03h of %s were never programmed", operation.read_attributes,
                       operation.write_attributes, describe(operation)));
      if (operation.previous != null)
        compare_neighbours(operation.previous, operation);
      if (operation.next != null)
        compare_neighbours(operation, operation.next);
    endfunction

    function void compare_neighbours(cwe_operation earlier, cwe_operation later);
      bit differ = 0;
      if (earlier.ar_cycle >= 0 && later.ar_cycle >= 0 && earlier.read_attributes != later.read_attributes)
        differ = 1;
      if (earlier.aw_cycle >= 0 && later.aw_cycle >= 0 && earlier.write_attributes != later.write_attributes)
        differ = 1;
      if (differ && later.busy_at_accept != 0)
        fail($sformatf("attributes changed between %s and %s while %0d operations were in flight",
                       describe(earlier), describe(later), later.busy_at_accept));
    endfunction

    // RESPONSES

    function longint earliest_completion(cwe_operation operation);
      return operation.writes ? operation.b_cycle : operation.r_cycle + decision_min;
    endfunction

    function longint latest_completion(cwe_operation operation);
      longint start = operation.r_cycle > operation.beats_cycle ? operation.r_cycle : operation.beats_cycle;
      return operation.writes ? operation.b_cycle : start + decision_max;
    endfunction

    // True when the rules force the completion of first ahead of second.
    function bit completes_before(cwe_operation first, cwe_operation second);
      if (!first.writes && !second.writes)
        return first.r_cycle < second.r_cycle;
      if (first.writes && second.writes)
        return first.b_cycle < second.b_cycle;
      if (first.writes)
        return first.b_cycle <= earliest_completion(second);
      return latest_completion(first) < second.b_cycle;
    endfunction

    function void response(bit [15:0] tag, bit [1:0] status, bit [511:0] data, longint cycle);
      cwe_operation operation;
      int position = -1;
      if (!by_tag.exists(tag)) begin
        fail($sformatf("response with unknown tag %04h", tag));
        return;
      end
      operation = by_tag[tag];
      note($sformatf("response %s status %0d cycle %0d", describe(operation), status, cycle));
      if (!operation.finished()) begin
        fail($sformatf("response for %s before its AXI exchange finished", describe(operation)));
        return;
      end
      if (status != operation.status)
        fail($sformatf("status %0d for %s, expected %0d", status, describe(operation), operation.status));
      else if (status == 2'd2 && data != '0)
        fail($sformatf("read error response for %s with nonzero data", describe(operation)));
      else if (status != 2'd2 && data != operation.old_image)
        fail($sformatf("response data for %s is not the old image", describe(operation)));
      foreach (finished_list[i]) begin
        if (finished_list[i] == operation)
          position = i;
        else if (completes_before(finished_list[i], operation))
          fail($sformatf("response for %s ahead of %s, which completed first", describe(operation),
                         describe(finished_list[i])));
      end
      if (position >= 0)
        finished_list.delete(position);
      operation.response_cycle = cycle;
      by_tag.delete(tag);
      total_responses++;
      total_status[operation.status]++;
      case (operation.status)
        2'd0: count_mismatched++;
        2'd1: count_matched++;
        2'd2: count_read_errors++;
        2'd3: count_write_errors++;
      endcase
    endfunction

    // INSERT OUTCOMES

    // An INSERT compares its line with that of the set's last entry. It is
    // classified a few cycles after acceptance, once it is known which earlier
    // operations on its set were surely still pending. Cases near a release
    // can go either way and widen the allowed range.
    function void classify(longint cycle);
      while (inserts.size() > 0 && inserts[0].cycle + insert_window <= cycle) begin
        insert_record record = inserts.pop_front();
        cwe_operation operation = record.operation;
        cwe_operation candidates[$];
        bit possible_none = 0;
        bit possible_wait = 0;
        bit possible_conflict = 0;
        bit stop = 0;
        foreach (set_history[operation.set][i]) begin
          cwe_operation other = set_history[operation.set][i];
          if (other == operation)
            break;
          if (other.accept_cycle < 0 || other.final_cycle == -2)
            continue;
          if (other.finished() && other.final_cycle + release_window < record.cycle)
            continue;
          candidates.push_back(other);
        end
        for (int k = candidates.size() - 1; k >= 0 && !stop; k--) begin
          cwe_operation other = candidates[k];
          bit sure = !other.finished() || other.final_cycle >= record.cycle + insert_window;
          if (other.line == operation.line)
            possible_wait = 1;
          else
            possible_conflict = 1;
          if (sure)
            stop = 1;
        end
        if (!stop)
          possible_none = 1;
        if (possible_wait && !possible_conflict && !possible_none)
          line_wait_certain++;
        else if (possible_wait)
          line_wait_uncertain++;
        if (possible_conflict && !possible_wait && !possible_none)
          set_conflict_certain++;
        else if (possible_conflict)
          set_conflict_uncertain++;
      end
    endfunction

    // RESET

    function void core_reset();
      foreach (by_tag[tag]) begin
        by_tag[tag].final_cycle = -2;
        total_dropped++;
      end
      for (int s = 0; s < 256; s++) begin
        foreach (set_order[s][i])
          set_order[s][i].final_cycle = -2;
        set_order[s].delete();
      end
      by_tag.delete();
      for (int i = 0; i < 64; i++)
        by_id[i] = null;
      finished_list.delete();
      write_order.delete();
      inserts.delete();
      last_accepted = null;
      unfinished = 0;
      image = memory;
      count_accepted = 0;
      count_matched = 0;
      count_mismatched = 0;
      count_read_errors = 0;
      count_write_errors = 0;
      line_wait_certain = 0;
      line_wait_uncertain = 0;
      set_conflict_certain = 0;
      set_conflict_uncertain = 0;
    endfunction

    function int outstanding();
      return by_tag.size();
    endfunction
  endclass

endpackage
