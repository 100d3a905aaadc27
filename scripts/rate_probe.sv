// Entry-life probe: records each operation's steps and waits against the budget of E.
module rate_probe #(
  parameter int ENTRIES = 64
) (
  input logic        clk,
  input logic        reset,

  // TRANSPORT AND AXI PINS
  input logic        req_valid,
  input logic        req_ready,
  input logic        arvalid,
  input logic        arready,
  input logic [5:0]  arid,
  input logic        rvalid,
  input logic        rready,
  input logic [5:0]  rid,
  input logic        awvalid,
  input logic        awready,
  input logic [5:0]  awid,
  input logic        wvalid,
  input logic        wready,
  input logic        bvalid,
  input logic        bready,
  input logic [5:0]  bid,

  // INGRESS AND LINE TABLE
  input logic        header_take,
  input logic        allocate_valid,
  input logic [5:0]  allocate_entry,
  input logic        insert_valid,
  input logic [5:0]  insert_entry,
  input logic        released_valid,
  input logic [5:0]  released_entry,
  input logic        release_ready,

  // READ ISSUE
  input logic        ar_load,
  input logic        ar_fetch,
  input logic [5:0]  ar_fetch_entry,
  input logic        ar_early,
  input logic [5:0]  early_entry,
  input logic [5:0]  queue_entry,

  // COMPARE
  input logic        start,
  input logic        head_valid,
  input logic [5:0]  head_id,
  input logic        head_rows_ready,
  input logic [2:0]  read_pending,
  input logic        read_advance,
  input logic [5:0]  read_entry,
  input logic        merge_advance,
  input logic        merge_write,
  input logic [5:0]  merge_entry,
  input logic        decide_valid,
  input logic        decide_write,
  input logic        decide_advance,
  input logic        compare_release_valid,

  // WRITE ISSUE
  input logic        write_load,
  input logic [5:0]  write_entry,

  // ENTRY CONTROL
  input logic        write_complete_valid,
  input logic [5:0]  write_complete_entry,
  input logic        compare_complete_valid,
  input logic [5:0]  compare_complete_entry,
  input logic        release_start,
  input logic        release_read,
  input logic [5:0]  release_pick,
  input logic        release_grant,
  input logic [63:0] freed,
  input logic        entry_freeing,

  // RESPONSE
  input logic        completion_valid,
  input logic [5:0]  completion_entry,
  input logic        address_read,
  input logic [1:0]  response_occupied,
  input logic        old_forced,
  input logic        row_read_valid,
  input logic [5:0]  row_read_entry
);

  localparam int OPERATIONS = 8192;
  localparam int ROUND_TRIP = 4 * ENTRIES - 8;
  localparam int LIFE_LIMIT = 4 * ENTRIES;
  localparam int SKIP = 2 * ENTRIES;

  // EVENTS
  localparam int HEADER = 0;
  localparam int ALLOCATE = 1;
  localparam int INSERT = 2;
  localparam int AR_LOAD = 3;
  localparam int AR = 4;
  localparam int R_ARRIVE = 5;
  localparam int R = 6;
  localparam int START = 7;
  localparam int MERGE = 8;
  localparam int DECIDE = 9;
  localparam int WRITE_LOAD = 10;
  localparam int AW = 11;
  localparam int W = 12;
  localparam int B = 13;
  localparam int COMPLETE = 14;
  localparam int SET_READ = 15;
  localparam int RELEASED = 16;
  localparam int ROW_READ = 17;
  localparam int FREED = 18;
  localparam int REUSE = 19;
  localparam int EVENTS = 20;

  function automatic string event_name(int kind);
    string names [EVENTS] = '{"header", "allocate", "insert", "ar_load", "ar", "r_arrive", "r", "start", "merge",
                              "decide", "write_load", "aw", "w", "b", "complete", "set_read", "released", "row_read",
                              "freed", "reuse"};
    return names[kind];
  endfunction

  // CAUSES
  localparam int AR_WAIT = 0;
  localparam int R_REFUSED = 1;
  localparam int R_BEHIND = 2;
  localparam int ROWS_NOT_WRITTEN = 3;
  localparam int HELD_WRITE = 4;
  localparam int DECIDE_EMPTYING = 5;
  localparam int DECIDE_MATCH = 6;
  localparam int DECIDE_RELEASE = 7;
  localparam int WRITE_PORT = 8;
  localparam int LINE_TABLE = 9;
  localparam int RELEASE_BEHIND = 10;
  localparam int METADATA_PORT = 11;
  localparam int RESPONSE_QUEUE = 12;
  localparam int RESPONSE_PORT = 13;
  localparam int RESPONSE_FULL = 14;
  localparam int OLD_FORCED = 15;
  localparam int CAUSES = 16;

  function automatic string cause_name(int cause);
    case (cause)
      AR_WAIT:          return "ar_wait";
      R_REFUSED:        return "rready_low";
      R_BEHIND:         return "behind_r_beat";
      ROWS_NOT_WRITTEN: return "rows_not_written";
      HELD_WRITE:       return "held_array_write";
      DECIDE_EMPTYING:  return "decide_stage_emptying";
      DECIDE_MATCH:     return "decide_stage_match";
      DECIDE_RELEASE:   return "decide_stage_release";
      WRITE_PORT:       return "write_port_busy";
      LINE_TABLE:       return "line_table_not_ready";
      RELEASE_BEHIND:   return "behind_release";
      METADATA_PORT:    return "metadata_port_refused";
      RESPONSE_QUEUE:   return "behind_completion";
      RESPONSE_PORT:    return "line_tag_port_to_ar";
      RESPONSE_FULL:    return "response_buffer_full";
      default:          return "old_image_forced";
    endcase
  endfunction

  // STEPS
  // Each chain of events runs from the header to the cycle in which the freed
  // entry can be offered, so the steps of an operation add up to its life.
  localparam int STEPS = 8;

  function automatic int step_event(bit writes, int step);
    int nowrite [STEPS] = '{HEADER, AR_LOAD, AR, R, START, MERGE, DECIDE, FREED};
    int write [STEPS] = '{HEADER, AR_LOAD, AR, B, COMPLETE, SET_READ, RELEASED, FREED};
    return writes ? write[step] : nowrite[step];
  endfunction

  function automatic int step_budget(bit writes, int step);
    int nowrite [STEPS] = '{1, 1, ROUND_TRIP, 1, 1, 1, 0, 1};
    int write [STEPS] = '{1, 1, ROUND_TRIP, 1, 0, 1, 0, 1};
    return writes ? write[step] : nowrite[step];
  endfunction

  function automatic string step_name(bit writes, int step);
    string nowrite [STEPS] = '{"ar_load", "ar", "round_trip", "start", "merge", "decide", "free", "open"};
    string write [STEPS] = '{"ar_load", "ar", "round_trip", "complete", "set_read", "release", "free", "open"};
    return writes ? write[step] : nowrite[step];
  endfunction

  // STATE

  int event_cycle [OPERATIONS][EVENTS];
  int cause_cycles [OPERATIONS][CAUSES];
  bit writes [OPERATIONS];
  int entry_of [OPERATIONS];
  int stalls_before [OPERATIONS];              // header stall cycles before this header
  int rready_low_before [OPERATIONS];
  int arrive_gap [OPERATIONS];                 // cycles since the previous R beat arrived
  int stall_wait [OPERATIONS];                 // stall cycles just before this header
  int stall_culprit [OPERATIONS];
  int stall_opener [OPERATIONS];
  bit caused_stall [OPERATIONS];
  int current [64];                            // operation holding the entry, or -1
  int previous [64];
  int cycle = 0;
  int headers = 0;
  int stall_cycles = 0;
  int rready_low_cycles = 0;
  int rready_run = 0;
  int rready_run_longest = 0;
  int last_arrive = -100;
  int stall_run = 0;
  bit stall_q = 0;
  bit freed_any_q = 0;
  int freed_op_q = -1;
  int stall_oldest = -1;                       // oldest operation alive when the stall began
  bit rvalid_waiting_q = 0;
  int problems = 0;

  initial begin
    for (int n = 0; n < OPERATIONS; n++) begin
      for (int k = 0; k < EVENTS; k++)
        event_cycle[n][k] = -1;
      for (int k = 0; k < CAUSES; k++)
        cause_cycles[n][k] = 0;
    end
    for (int e = 0; e < 64; e++) begin
      current[e] = -1;
      previous[e] = -1;
    end
  end

  task automatic problem(string text);
    problems++;
    if (problems <= 20)
      $display("PROBE CHECK FAIL %s", text);
  endtask

  function automatic int owner(logic [5:0] entry);
    if (allocate_valid && allocate_entry == entry)
      return headers - 1;
    return current[entry];
  endfunction

  task automatic note(logic [5:0] entry, int kind);
    int n = owner(entry);
    if (n < 0)
      problem($sformatf("event %0d for idle entry %0d at cycle %0d", kind, entry, cycle));
    else if (event_cycle[n][kind] >= 0)
      problem($sformatf("event %0d twice for operation %0d at cycle %0d", kind, n, cycle));
    else
      event_cycle[n][kind] = cycle;
  endtask

  task automatic blame(int n, int cause);
    if (n >= 0)
      cause_cycles[n][cause]++;
  endtask

  function automatic string signed_text(int value);
    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  function automatic string kind_name(int writing);
    string name = "nowrite";
    if (writing != 0)
      name = "write";
    return name;
  endfunction

  function automatic string left(string text, int width);
    string padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  function automatic string right(int value, int width);
    string padded = $sformatf("%0d", value);
    while (padded.len() < width)
      padded = {" ", padded};
    return padded;
  endfunction

  // A writing operation's B comes a fixed time after its AR, so waits between
  // its R and its write cost nothing unless the write is late.
  function automatic bit hidden(int n, int cause);
    return writes[n] && event_cycle[n][B] - event_cycle[n][AR] <= ROUND_TRIP
           && cause >= R_REFUSED && cause <= WRITE_PORT;
  endfunction

  function automatic bit seen(int n, int kind);
    return event_cycle[n][kind] >= 0;
  endfunction

  function automatic int life_of(int n);
    return event_cycle[n][FREED] + 1 - event_cycle[n][HEADER];
  endfunction

  function automatic int step_length(int n, int step);
    int to = step + 1 < STEPS ? event_cycle[n][step_event(writes[n], step + 1)] : event_cycle[n][FREED] + 1;
    return to - event_cycle[n][step_event(writes[n], step)];
  endfunction

  function automatic bit earlier(int n, int kind);
    return event_cycle[n][kind] >= 0 && event_cycle[n][kind] < cycle;
  endfunction

  // An entry held ahead of the decide stage waits for whatever holds that stage.
  function automatic int decide_cause();
    if (decide_valid && decide_advance)
      return DECIDE_EMPTYING;
    if (decide_valid && decide_write)
      return DECIDE_MATCH;
    return DECIDE_RELEASE;
  endfunction

  // RECORD

  always_ff @(posedge clk) begin
    logic [5:0] loaded;
    logic [5:0] e;
    int n;

    cycle++;
    if (reset) begin
      if (headers > 0 && problems == 0)
        problem($sformatf("core reset at cycle %0d after %0d operations", cycle, headers));
    end
    else begin

      // HEADER AND ALLOCATION
      if (header_take) begin
        if (headers >= OPERATIONS)
          problem("more operations than the probe holds");
        else begin
          event_cycle[headers][HEADER] = cycle;
          stalls_before[headers] = stall_cycles;
          rready_low_before[headers] = rready_low_cycles;
          // A life here ends one cycle after the entry's free. A stalled header
          // taken at any other time means the port does not open as measured.
          if (stall_q && headers >= SKIP && !freed_any_q)
            problem($sformatf("stalled header %0d taken at cycle %0d without an entry freed the cycle before", headers, cycle));
          stall_wait[headers] = stall_q ? stall_run : 0;
          stall_culprit[headers] = stall_oldest;
          stall_opener[headers] = freed_op_q;
          headers++;
        end
      end
      if (allocate_valid) begin
        n = headers - 1;
        if (n < 0 || event_cycle[n][HEADER] != cycle - 1)
          problem($sformatf("allocation of entry %0d at cycle %0d is not one cycle after a header", allocate_entry, cycle));
        else if (current[allocate_entry] >= 0)
          problem($sformatf("entry %0d allocated at cycle %0d while held", allocate_entry, cycle));
        else begin
          event_cycle[n][ALLOCATE] = cycle;
          entry_of[n] = allocate_entry;
          if (previous[allocate_entry] >= 0)
            event_cycle[previous[allocate_entry]][REUSE] = event_cycle[n][HEADER];
        end
      end
      if (req_valid && !req_ready) begin
        if (stall_run == 0) begin
          stall_oldest = -1;
          for (int entry = 0; entry < 64; entry++)
            if (current[entry] >= 0 && (stall_oldest < 0 || current[entry] < stall_oldest))
              stall_oldest = current[entry];
        end
        stall_cycles++;
        stall_run++;
      end
      else if (req_valid)
        stall_run = 0;
      if (!rready) begin
        rready_low_cycles++;
        rready_run++;
        if (rready_run > rready_run_longest && headers > SKIP)
          rready_run_longest = rready_run;
      end
      else
        rready_run = 0;

      // READ
      if (insert_valid)
        note(insert_entry, INSERT);
      if (ar_load) begin
        loaded = ar_fetch ? ar_fetch_entry : (ar_early ? early_entry : queue_entry);
        note(loaded, AR_LOAD);
      end
      if (arvalid && arready)
        note(arid, AR);
      if (rvalid && !rvalid_waiting_q) begin
        note(rid, R_ARRIVE);
        if (current[rid] >= 0)
          arrive_gap[current[rid]] = cycle - last_arrive;
        last_arrive = cycle;
      end
      if (rvalid && rready)
        note(rid, R);

      // COMPARE
      if (start)
        note(head_id, START);
      if (read_advance)
        note(read_entry, MERGE);
      if (merge_advance) begin
        note(merge_entry, DECIDE);
        if (current[merge_entry] >= 0)
          writes[current[merge_entry]] = merge_write;
      end

      // WRITE
      if (write_load)
        note(write_entry, WRITE_LOAD);
      if (awvalid && awready)
        note(awid, AW);
      if (wvalid && wready)
        note(awid, W);
      if (bvalid && bready)
        note(bid, B);

      // COMPLETION AND RELEASE
      if (write_complete_valid)
        note(write_complete_entry, COMPLETE);
      if (compare_complete_valid)
        note(compare_complete_entry, COMPLETE);
      if (release_start)
        note(release_pick, SET_READ);
      if (released_valid)
        note(released_entry, RELEASED);
      if (row_read_valid)
        note(row_read_entry, ROW_READ);
      if ((freed != 64'd0) != entry_freeing)
        problem($sformatf("freed entries and entry_freeing disagree at cycle %0d", cycle));

      // CAUSES
      // Events of this cycle are already recorded, so a step that ends in this
      // cycle is not blamed.
      for (int entry = 0; entry < 64; entry++) begin
        n = current[entry];
        e = 6'(entry);
        if (n >= 0) begin
          if (earlier(n, ALLOCATE) && !seen(n, AR))
            blame(n, AR_WAIT);
          if (earlier(n, AR) && !seen(n, R) && rvalid && rid == e && !rready)
            blame(n, R_REFUSED);
          if (earlier(n, R) && !seen(n, START)) begin
            if (!(head_valid && head_id == e))
              blame(n, R_BEHIND);
            else if (!head_rows_ready)
              blame(n, ROWS_NOT_WRITTEN);
            else if (read_pending != 3'd0)
              blame(n, HELD_WRITE);
            else
              blame(n, decide_cause());
          end
          if (earlier(n, START) && !seen(n, MERGE))
            blame(n, read_pending != 3'd0 ? HELD_WRITE : decide_cause());
          if (earlier(n, MERGE) && !seen(n, DECIDE))
            blame(n, decide_cause());
          if (seen(n, DECIDE) && !writes[n] && !seen(n, RELEASED))
            blame(n, release_ready ? RELEASE_BEHIND : LINE_TABLE);
          if (earlier(n, DECIDE) && writes[n] && !seen(n, WRITE_LOAD))
            blame(n, WRITE_PORT);
          if (seen(n, B) && seen(n, COMPLETE) && !seen(n, SET_READ))
            blame(n, (release_read && release_pick == e && !release_grant) ? METADATA_PORT : RELEASE_BEHIND);
          if (earlier(n, SET_READ) && !seen(n, RELEASED))
            blame(n, release_ready ? RELEASE_BEHIND : LINE_TABLE);
          if (seen(n, COMPLETE) && !seen(n, ROW_READ)) begin
            if (!completion_valid || completion_entry != e)
              blame(n, RESPONSE_QUEUE);
            else if (address_read)
              blame(n, RESPONSE_PORT);
            else if (response_occupied > 2'd1)
              blame(n, RESPONSE_FULL);
            else
              blame(n, OLD_FORCED);
          end
        end
      end

      // FREE
      freed_op_q = -1;
      for (int entry = 63; entry >= 0; entry--)
        if (freed[entry]) begin
          freed_op_q = current[entry];
          note(6'(entry), FREED);
          previous[entry] = current[entry];
          current[entry] = -1;
        end
      if (allocate_valid && headers > 0 && event_cycle[headers - 1][ALLOCATE] == cycle)
        current[allocate_entry] = headers - 1;

      stall_q = req_valid && !req_ready;
      freed_any_q = freed != 64'd0;
      rvalid_waiting_q = rvalid && !rready;
    end
  end

  // SUMMARY

  final begin
    int first;
    int last;
    int life;
    int total;
    int excess;
    int over [2];
    int near [2];
    int count [2];
    int life_min [2];
    int life_max [2];
    int histogram [2][13];
    int step_ops [2][STEPS];
    int step_excess [2][STEPS];
    int step_all_ops [2][STEPS];
    int step_all_excess [2][STEPS];
    int cause_ops [CAUSES];
    int cause_total [CAUSES];
    int cause_all_ops [CAUSES];
    int cause_all_total [CAUSES];
    int arrive_one;
    int arrive_two;
    int refused;
    int round_trips_over;
    int round_trip_longest;
    int stalled;
    int over_stalling;
    int over_after_stream;
    bit w;
    string line;

    first = SKIP;
    last = headers - 1;
    if (last <= first)
      problem($sformatf("only %0d operations, none in the window", headers));
    for (int k = 0; k < 2; k++) begin
      over[k] = 0;
      near[k] = 0;
      count[k] = 0;
      life_min[k] = 1 << 30;
      life_max[k] = 0;
      for (int b = 0; b < 13; b++)
        histogram[k][b] = 0;
      for (int s = 0; s < STEPS; s++) begin
        step_ops[k][s] = 0;
        step_excess[k][s] = 0;
        step_all_ops[k][s] = 0;
        step_all_excess[k][s] = 0;
      end
    end
    for (int k = 0; k < CAUSES; k++) begin
      cause_ops[k] = 0;
      cause_total[k] = 0;
      cause_all_ops[k] = 0;
      cause_all_total[k] = 0;
    end
    over_stalling = 0;
    over_after_stream = 0;
    round_trips_over = 0;
    round_trip_longest = 0;
    arrive_one = 0;
    arrive_two = 0;
    refused = 0;

    // CONSISTENCY
    for (int n = 0; n < headers; n++) begin
      w = writes[n];
      if (!seen(n, FREED))
        problem($sformatf("operation %0d on entry %0d never freed", n, entry_of[n]));
      else begin
        for (int s = 0; s < STEPS; s++)
          if (!seen(n, step_event(w, s)))
            problem($sformatf("operation %0d has no event for step %s", n, step_name(w, s)));
        for (int k = 0; k < REUSE; k++)
          if (seen(n, k) && event_cycle[n][k] > event_cycle[n][FREED])
            problem($sformatf("operation %0d event %0d after its free", n, k));
        if (w && !(seen(n, WRITE_LOAD) && seen(n, AW) && seen(n, W)))
          problem($sformatf("writing operation %0d without its write", n));
        if (!w && seen(n, B))
          problem($sformatf("operation %0d without a match has a B response", n));
        if (event_cycle[n][FREED] != (event_cycle[n][RELEASED] > event_cycle[n][ROW_READ]
                                      ? event_cycle[n][RELEASED] : event_cycle[n][ROW_READ]))
          problem($sformatf("operation %0d freed at %0d, not at the later of its release and row read", n,
                            event_cycle[n][FREED]));
        total = 0;
        for (int s = 0; s < STEPS; s++) begin
          if (step_length(n, s) < 0)
            problem($sformatf("operation %0d step %s runs backwards", n, step_name(w, s)));
          total += step_length(n, s);
        end
        if (total != life_of(n))
          problem($sformatf("operation %0d steps add up to %0d, life %0d", n, total, life_of(n)));
      end
    end

    // ROUND TRIPS OF EVERY OPERATION, AS THE BENCH COUNTS THEM
    for (int n = 0; n < headers; n++) begin
      w = writes[n];
      total = event_cycle[n][w ? B : R] - event_cycle[n][AR];
      if (total > ROUND_TRIP)
        round_trips_over++;
      if (total > round_trip_longest)
        round_trip_longest = total;
    end

    // STALLED HEADERS
    // The oldest operation alive when a stall began held the last entry the
    // header needed. The port opens on whichever entry is freed first.
    stalled = 0;
    for (int n = first + 1; n <= last; n++)
      if (stall_wait[n] > 0 && (stall_culprit[n] < 0 || stall_opener[n] < 0))
        problem($sformatf("stalled header %0d with no operation alive", n));
      else if (stall_wait[n] > 0) begin
        stalled++;
        caused_stall[stall_culprit[n]] = 1;
        $display("PROBE STALL header %0d cycle %0d waited %0d oldest op %0d entry %0d life %0d opened by op %0d life %0d",
                 n, event_cycle[n][HEADER], stall_wait[n], stall_culprit[n], entry_of[stall_culprit[n]],
                 life_of(stall_culprit[n]), stall_opener[n], life_of(stall_opener[n]));
      end

    // WINDOW
    for (int n = first; n <= last; n++) begin
      w = writes[n];
      life = life_of(n);
      count[w]++;
      if (life < life_min[w])
        life_min[w] = life;
      if (life > life_max[w])
        life_max[w] = life;
      histogram[w][life < 250 ? 0 : life > 260 ? 12 : life - 249]++;
      if (life == LIFE_LIMIT - 1 || life == LIFE_LIMIT)
        near[w]++;
      if (arrive_gap[n] == 1)
        arrive_one++;
      if (arrive_gap[n] == 2)
        arrive_two++;
      refused += event_cycle[n][R] - event_cycle[n][R_ARRIVE];
      for (int s = 0; s < STEPS; s++) begin
        excess = step_length(n, s) - step_budget(w, s);
        if (excess > 0) begin
          step_all_ops[w][s]++;
          step_all_excess[w][s] += excess;
          if (life > LIFE_LIMIT) begin
            step_ops[w][s]++;
            step_excess[w][s] += excess;
          end
        end
      end
      for (int k = 0; k < CAUSES; k++)
        if (cause_cycles[n][k] > 0 && !hidden(n, k)) begin
          cause_all_ops[k]++;
          cause_all_total[k] += cause_cycles[n][k];
          if (life > LIFE_LIMIT) begin
            cause_ops[k]++;
            cause_total[k] += cause_cycles[n][k];
          end
        end
      if (life > LIFE_LIMIT) begin
        over[w]++;
        if (caused_stall[n])
          over_stalling++;
        else if (n + ENTRIES > last)
          over_after_stream++;
      end
    end

    // OPERATIONS OVER THE LIMIT
    // The operations just ahead of the window are listed too, because their
    // entries serve the first headers of the window.
    for (int n = first < ENTRIES ? 0 : first - ENTRIES; n <= last; n++)
      if (life_of(n) > LIFE_LIMIT) begin
        w = writes[n];
        line = $sformatf("PROBE OVER op %0d entry %0d %s life %0d header %0d reuse %0d", n, entry_of[n],
                         kind_name(w), life_of(n), event_cycle[n][HEADER], event_cycle[n][REUSE]);
        if (n < first)
          line = {line, " lead_in"};
        line = {line, " excess"};
        for (int s = 0; s < STEPS; s++)
          if (step_length(n, s) != step_budget(w, s))
            line = {line, " ", step_name(w, s), signed_text(step_length(n, s) - step_budget(w, s))};
        line = {line, " | r_arrive", signed_text(event_cycle[n][R_ARRIVE] - event_cycle[n][AR] - ROUND_TRIP),
                $sformatf(" r_wait %0d", event_cycle[n][R] - event_cycle[n][R_ARRIVE])};
        if (!w)
          line = {line, " release", signed_text(event_cycle[n][RELEASED] - event_cycle[n][DECIDE]),
                  " row_read", signed_text(event_cycle[n][ROW_READ] - event_cycle[n][DECIDE])};
        else
          line = {line, $sformatf(" w_at %0d", event_cycle[n][W] - event_cycle[n][AR]),
                  " row_read", signed_text(event_cycle[n][ROW_READ] - event_cycle[n][COMPLETE])};
        line = {line, " | causes"};
        for (int k = 0; k < CAUSES; k++)
          if (cause_cycles[n][k] > 0 && !hidden(n, k))
            line = {line, $sformatf(" %s %0d", cause_name(k), cause_cycles[n][k])};
        $display("%s", line);
      end

    // TABLES
    if (last <= first) begin
      first = 0;
      last = 0;
    end
    $display("PROBE WINDOW operations %0d to %0d, headers at cycles %0d to %0d", first, last,
             event_cycle[first][HEADER], event_cycle[last][HEADER]);
    $display("PROBE cycles_per_op %0.3f", real'(event_cycle[last][HEADER] - event_cycle[first][HEADER])
                                           / real'(last - first));
    $display("PROBE header_stall_cycles %0d", stalls_before[last] - stalls_before[first]);
    $display("PROBE stalled_headers %0d over_256_ops %0d stalling %0d after_last_header %0d covered %0d", stalled,
             over[0] + over[1], over_stalling, over_after_stream, over[0] + over[1] - over_stalling - over_after_stream);
    $display("PROBE round_trips_beyond_bound %0d longest %0d", round_trips_over, round_trip_longest);
    $display("PROBE rready_low_cycles %0d longest %0d refused_beat_cycles %0d",
             rready_low_before[last] - rready_low_before[first], rready_run_longest, refused);
    $display("PROBE r_arrivals_within_2 %0d gap_1 %0d gap_2 %0d", arrive_one + arrive_two, arrive_one, arrive_two);
    $display("PROBE LIFE kind    ops  min  max 255-256 >256");
    for (int k = 0; k < 2; k++)
      $display("PROBE LIFE %s%s%s%s%s%s", left(kind_name(k), 7), right(count[k], 4), right(life_min[k], 5),
               right(life_max[k], 5), right(near[k], 8), right(over[k], 5));
    $display("PROBE LIVES kind   <250  250  251  252  253  254  255  256  257  258  259  260 >260");
    for (int k = 0; k < 2; k++) begin
      line = {"PROBE LIVES ", left(kind_name(k), 7)};
      for (int b = 0; b < 13; b++)
        line = {line, right(histogram[k][b], 5)};
      $display("%s", line);
    end
    // Over-256 operations first, then every operation of the window.
    $display("PROBE STEP kind    step       budget over_ops cycles all_ops cycles");
    for (int k = 0; k < 2; k++)
      for (int s = 0; s < STEPS; s++)
        if (step_all_ops[k][s] > 0)
          $display("PROBE STEP %s%s%s%s%s%s%s", left(kind_name(k), 8), left(step_name(k, s), 10),
                   right(step_budget(k, s), 7), right(step_ops[k][s], 9), right(step_excess[k][s], 7),
                   right(step_all_ops[k][s], 8), right(step_all_excess[k][s], 7));
    $display("PROBE CAUSE name                  over_ops cycles all_ops cycles");
    for (int k = 0; k < CAUSES; k++)
      if (cause_all_ops[k] > 0)
        $display("PROBE CAUSE %s%s%s%s%s", left(cause_name(k), 22), right(cause_ops[k], 8), right(cause_total[k], 7),
                 right(cause_all_ops[k], 8), right(cause_all_total[k], 7));
    // One operation in full, on request
    if ($value$plusargs("probe_operation=%d", first)) begin
      line = $sformatf("PROBE TRACE op %0d entry %0d %s", first, entry_of[first], kind_name(writes[first]));
      for (int k = 0; k < EVENTS; k++)
        line = {line, $sformatf(" %s %0d", event_name(k), event_cycle[first][k])};
      $display("%s", line);
    end

    $display("PROBE RESULT %s operations %0d problems %0d", problems == 0 ? "PASS" : "FAIL", headers, problems);
  end

endmodule

bind teasel_cwe rate_probe #(
  .ENTRIES (ENTRIES)
) u_rate_probe (
  .clk                    (clk),
  .reset                  (core_reset),
  .req_valid              (req_valid),
  .req_ready              (req_ready),
  .arvalid                (m_axi_arvalid),
  .arready                (m_axi_arready),
  .arid                   (m_axi_arid),
  .rvalid                 (m_axi_rvalid),
  .rready                 (m_axi_rready),
  .rid                    (m_axi_rid),
  .awvalid                (m_axi_awvalid),
  .awready                (m_axi_awready),
  .awid                   (m_axi_awid),
  .wvalid                 (m_axi_wvalid),
  .wready                 (m_axi_wready),
  .bvalid                 (m_axi_bvalid),
  .bready                 (m_axi_bready),
  .bid                    (m_axi_bid),
  .header_take            (u_ingress.header_take),
  .allocate_valid         (allocate_valid),
  .allocate_entry         (allocate_entry),
  .insert_valid           (insert_valid),
  .insert_entry           (insert_entry),
  .released_valid         (released_valid),
  .released_entry         (released_entry),
  .release_ready          (release_ready),
  .ar_load                (u_read_issue.load),
  .ar_fetch               (u_read_issue.fetch_q),
  .ar_fetch_entry         (u_read_issue.fetch_entry_q),
  .ar_early               (u_read_issue.early_take),
  .early_entry            (early_entry),
  .queue_entry            (read_queue_entry),
  .start                  (u_compare.start),
  .head_valid             (u_compare.head_valid),
  .head_id                (u_compare.head_id),
  .head_rows_ready        (u_compare.head_rows_ready),
  .read_pending           (u_compare.read_pending_q),
  .read_advance           (u_compare.read_advance),
  .read_entry             (u_compare.read_entry_q),
  .merge_advance          (u_compare.merge_advance),
  .merge_write            (u_compare.merge_write),
  .merge_entry            (u_compare.merge_entry_q),
  .decide_valid           (u_compare.decide_valid_q),
  .decide_write           (u_compare.decide_write_q),
  .decide_advance         (u_compare.decide_advance),
  .compare_release_valid  (compare_release_valid),
  .write_load             (u_write_issue.load),
  .write_entry            (write_entry),
  .write_complete_valid   (write_complete_valid),
  .write_complete_entry   (write_complete_entry),
  .compare_complete_valid (compare_complete_valid),
  .compare_complete_entry (compare_complete_entry),
  .release_start          (u_entry_ctrl.release_start),
  .release_read           (release_read),
  .release_pick           (u_entry_ctrl.release_pick),
  .release_grant          (release_grant),
  .freed                  (u_entry_ctrl.freed),
  .entry_freeing          (entry_freeing),
  .completion_valid       (completion_valid),
  .completion_entry       (completion_entry),
  .address_read           (address_read),
  .response_occupied      (u_response.occupied),
  .old_forced             (u_response.old_forced),
  .row_read_valid         (row_read_valid),
  .row_read_entry         (row_read_entry)
);
