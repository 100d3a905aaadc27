`timescale 1ns/1ps

module teasel_cwe_tb;
  import cwe_ref_model::*;
  import cwe_subordinate_memory::*;

  // REGISTER MAP
  localparam bit [11:0] ID_ADDRESS = 12'h000;
  localparam bit [11:0] CTRL_ADDRESS = 12'h004;
  localparam bit [11:0] AXI_ATTR_ADDRESS = 12'h008;
  localparam bit [11:0] STATUS_ADDRESS = 12'h00c;
  localparam bit [11:0] OPS_ACCEPTED_ADDRESS = 12'h010;
  localparam bit [11:0] OPS_MATCHED_ADDRESS = 12'h014;
  localparam bit [11:0] OPS_MISMATCHED_ADDRESS = 12'h018;
  localparam bit [11:0] READ_ERRORS_ADDRESS = 12'h01c;
  localparam bit [11:0] WRITE_ERRORS_ADDRESS = 12'h020;
  localparam bit [11:0] LINE_WAITS_ADDRESS = 12'h024;
  localparam bit [11:0] SET_CONFLICTS_ADDRESS = 12'h028;
  localparam bit [31:0] AXI_ATTR_MASK = 32'h0f7f0f7f;

  // SPECIFICATION BOUNDS
  real fabric_period_ns = 2.5;
  real period_ns = 0.941;
  int ahb_first_wait_limit = 4;       // first transfer after a fabric reset
  int response_buffer = 2;             // responses counted ahead of their handshake
  int response_depth = 2;              // accepted beyond ENTRIES without a response
  int turnaround_limit = 8;
  int core_reset_minimum = 8;          // clk cycles of rst_n low
  int fabric_reset_minimum = 1;        // hclk cycles of hreset_n low

  function automatic real header_bound_ns();
    return 4.0 * fabric_period_ns + 10.0 * period_ns;
  endfunction

  function automatic real transit_ns();
    return 4.0 * fabric_period_ns + 4.0 * period_ns;
  endfunction

  function automatic real snapshot_bound_ns();
    return 18.0 * fabric_period_ns + 16.0 * period_ns;
  endfunction

  // first snapshot taken after a fabric reset, from hreset_n rising
  function automatic real snapshot_reload_ns();
    return 15.0 * fabric_period_ns + 8.0 * period_ns;
  endfunction

  // LINE SELECTION
  localparam int DISTINCT_SETS = 0;
  localparam int LINE_POOL = 1;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hreset_n = 1'b0;

  // PORTS
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic req_valid = 1'b0;
  wire req_ready;
  logic [511:0] req_data = '0;
  wire rsp_valid;
  logic rsp_ready = 1'b0;
  wire [511:0] rsp_data;
  wire [15:0] rsp_tag;
  wire [1:0] rsp_status;

  wire m_axi_arvalid;
  logic m_axi_arready = 1'b0;
  wire [5:0] m_axi_arid;
  wire [47:0] m_axi_araddr;
  wire [7:0] m_axi_arlen;
  wire [2:0] m_axi_arsize;
  wire [1:0] m_axi_arburst;
  wire m_axi_arlock;
  wire [3:0] m_axi_arcache;
  wire [2:0] m_axi_arprot;
  wire [3:0] m_axi_arqos;
  logic m_axi_rvalid = 1'b0;
  wire m_axi_rready;
  logic [5:0] m_axi_rid = '0;
  logic [511:0] m_axi_rdata = '0;
  logic [1:0] m_axi_rresp = '0;
  logic m_axi_rlast = 1'b0;
  wire m_axi_awvalid;
  logic m_axi_awready = 1'b0;
  wire [5:0] m_axi_awid;
  wire [47:0] m_axi_awaddr;
  wire [7:0] m_axi_awlen;
  wire [2:0] m_axi_awsize;
  wire [1:0] m_axi_awburst;
  wire m_axi_awlock;
  wire [3:0] m_axi_awcache;
  wire [2:0] m_axi_awprot;
  wire [3:0] m_axi_awqos;
  wire m_axi_wvalid;
  logic m_axi_wready = 1'b0;
  wire [511:0] m_axi_wdata;
  wire [63:0] m_axi_wstrb;
  wire m_axi_wlast;
  logic m_axi_bvalid = 1'b0;
  wire m_axi_bready;
  logic [5:0] m_axi_bid = '0;
  logic [1:0] m_axi_bresp = '0;

  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = '0;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = '0;
  logic [2:0] ahb_burst = '0;
  logic [3:0] ahb_prot = '0;
  logic ahb_mastlock = 1'b0;
  wire ahb_ready;
  logic [31:0] ahb_wdata = '0;
  wire [31:0] ahb_rdata;
  wire ahb_readyout;
  wire ahb_resp;

  teasel_cwe dut (.*);

  // BENCH STATE
  cwe_reference reference;
  cwe_random random;
  cwe_axi_memory memory;
  string test = "workload";
  string tests[$];
  int unsigned seed = 1;
  int entries = 64;
  longint cycle = 0;
  longint fabric_cycle = 0;
  longint last_progress = 0;
  int watchdog_cycles = 40000;

  // TRANSPORT
  bit transport_on = 0;
  int operations_left = 0;
  int valid_gap = 0;
  bit pause_after_header = 0;
  cwe_operation presented;
  bit [511:0] presented_beats[4];
  int beat = 0;
  bit beat_taken = 0;
  bit [15:0] next_tag = 16'h0100;
  longint accept_cycles[$];
  cwe_operation accepted_operations[$];
  int response_ready_low = 0;
  bit response_hold = 0;
  int outstanding_max = 0;
  real headers_blocked_from = -1.0;
  bit headers_must_flow = 0;           // ENABLE applied, attributes settled, entries free
  real header_deadline = -1.0;
  string header_deadline_reason;

  // OPERATION MIX
  int line_mode = DISTINCT_SETS;
  bit [41:0] distinct_lines[256][2];
  bit [41:0] line_pool[$];
  bit [41:0] line_sequence[$];

  typedef struct {
    bit [41:0] line;
    int outcome;                               // 1 match, 0 mismatch
    int read_latency;
    int write_latency;
  } operation_plan;

  operation_plan plans[$];
  int set_cursor = 0;
  int match_percent = 50;
  int read_error_percent = 0;
  int write_error_percent = 0;

  // RESPONSE MONITOR
  bit response_waiting = 0;
  logic [511:0] response_data_held;
  logic [15:0] response_tag_held;
  logic [1:0] response_status_held;

  // RESETS
  bit core_release_request = 0;
  bit core_in_reset = 1;
  real core_release_time = 0.0;
  real core_release_extra = 0.0;
  bit first_after_core_reset = 0;
  int core_quiet_edges = 0;
  bit fabric_assert_request = 0;
  real fabric_assert_time = -1000.0;
  bit fabric_release_request = 0;
  longint fabric_release_cycle = -100;
  real fabric_release_time = -1000.0;
  real last_control_write = -1000.0;

  // AXI ATTRIBUTES BETWEEN TRANSFERS
  bit read_attributes_seen = 0;
  bit [10:0] read_attributes_last;
  bit write_attributes_seen = 0;
  bit [10:0] write_attributes_last;

  // EVENT HISTORY FOR LIVE COUNTER READS
  real accept_times[$];
  real response_times[4][$];
  bit [31:0] counter_seen[bit [11:0]];

  // TURNAROUND MONITOR
  typedef struct {
    cwe_operation waiter;
    cwe_operation previous;
    longint completion;
  } turnaround_sample;

  bit header_handshake = 0;
  longint history_base = 0;                 // cycle of the first history entry
  longint handshake_sum[$];                 // R and B handshakes up to each cycle
  longint header_sum[$];                    // header handshakes up to each cycle
  longint span_start[$];                    // handshakes and headers up to each cycle, less its cycle
  longint span_start_min[$];                // running minimum of span_start
  turnaround_sample turnaround_due[$];
  longint last_read_address = -1;
  longint last_arready_low = 0;
  int turnaround_samples = 0;
  longint turnaround_over_backlog_max = -1000;

  // WRITE RESPONSE BACKPRESSURE
  int bready_low_limit = 6;                 // longest bready low stretch, cycles
  int bready_window = 11;                   // cycles before a low cycle that hold its B handshakes
  int bready_window_handshakes = 3;         // B handshakes needed in that window
  bit bready_seen_high = 0;                 // since the core reset
  bit b_waiting = 0;
  logic [5:0] b_id_held;
  logic [1:0] b_response_held;
  longint b_handshakes[$];                  // cycles of recent B handshakes
  int bready_low_run = 0;
  int bready_low_run_max = 0;
  longint bready_low_total = 0;
  int bready_falls = 0;
  longint bready_after_b_max = 0;
  int bready_fall_handshakes_min = 1000;
  bit bready_late_reported = 0;

  function automatic string fixed(real value);
    return $sformatf("%0.3f", value);
  endfunction

  // CLOCKS

  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    high = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(period_ns - high);
    end
  end

  initial begin
    #0.3;
    forever begin
      hclk = 1'b1;
      #(fabric_period_ns / 2.0);
      hclk = 1'b0;
      #(fabric_period_ns / 2.0);
    end
  end

  // OPERATION GENERATOR

  function automatic bit [41:0] line_in_set(bit [7:0] set);
    bit [41:0] line = random.next();
    line[7:0] = 8'h00;
    line[7:0] = set ^ set_index(line);
    return line;
  endfunction

  function automatic void build_lines(int sets, int lines_per_set);
    line_pool.delete();
    for (int s = 0; s < sets; s++) begin
      bit [7:0] set = random.next();
      for (int l = 0; l < lines_per_set; l++)
        line_pool.push_back(line_in_set(set));
    end
  endfunction

  function automatic bit [41:0] choose_line();
    if (line_sequence.size() > 0)
      return line_sequence.pop_front();
    if (line_mode == DISTINCT_SETS) begin
      bit [7:0] set = set_cursor;
      set_cursor = (set_cursor + 1) % 256;
      return distinct_lines[set][random.below(2)];
    end
    return line_pool[random.below(line_pool.size())];
  endfunction

  // The compare value is made from the image that the line will hold when
  // the operation reads it, so that matches and mismatches come as planned.
  function automatic cwe_operation make_operation(bit [41:0] line, int outcome = -1);
    cwe_operation operation = new;
    bit [511:0] old_image;
    bit mismatch;
    int choice;
    operation.address = {line, 6'(random.next())};
    operation.tag = next_tag;
    next_tag++;
    choice = random.below(100);
    operation.enables = choice < 10 ? '1 : choice < 15 ? '0 : random.next();
    choice = random.below(100);
    operation.mask = choice < 10 ? '0 : choice < 30 ? '1 : choice < 60 ? random.wide()
                     : random.wide() & random.wide() & random.wide();
    if (outcome == 0 && operation.mask == '0)
      operation.mask[random.below(512)] = 1'b1;
    old_image = reference.predicted_image(line);
    operation.compare_value = old_image ^ (random.wide() & ~operation.mask);
    mismatch = outcome < 0 ? !random.chance(match_percent) : outcome == 0;
    if (mismatch && operation.mask != '0) begin
      int position = random.below(512);
      while (!operation.mask[position])
        position = (position + 1) % 512;
      operation.compare_value[position] = ~operation.compare_value[position];
    end
    operation.payload = random.wide();
    operation.read_error = random.chance(read_error_percent);
    operation.read_response = random.chance(50) ? 2'b10 : 2'b11;
    operation.write_error = random.chance(write_error_percent);
    operation.write_response = random.chance(50) ? 2'b10 : 2'b11;
    reference.predict(operation);
    presented_beats[0] = operation.header();
    presented_beats[0][511:144] = random.wide();
    presented_beats[0][63:48] = random.next();
    presented_beats[1] = operation.compare_value;
    presented_beats[2] = operation.mask;
    presented_beats[3] = operation.payload;
    return operation;
  endfunction

  // CORE DOMAIN SAMPLING

  function automatic void check_core_quiet(string where);
    if (req_ready !== 1'b0 || rsp_valid !== 1'b0 || m_axi_arvalid !== 1'b0 || m_axi_awvalid !== 1'b0
        || m_axi_wvalid !== 1'b0 || m_axi_rready !== 1'b0 || m_axi_bready !== 1'b0)
      reference.fail($sformatf("handshake output active %s (req_ready %b rsp_valid %b arvalid %b awvalid %b wvalid %b rready %b bready %b)",
                               where, req_ready, rsp_valid, m_axi_arvalid, m_axi_awvalid, m_axi_wvalid,
                               m_axi_rready, m_axi_bready));
  endfunction

  always @(negedge rst_n) begin
    #0.001;
    if (cycle > 2)
      check_core_quiet("at the falling edge of rst_n");
  end

  always @(posedge clk) begin
    manager_signals now;
    cycle++;
    if (!rst_n) begin
      if (cycle > 2)
        check_core_quiet("while rst_n is low");
      if (!core_in_reset) begin
        core_in_reset = 1;
        memory.reset();
        reference.core_reset();
        presented = null;
        beat = 0;
        beat_taken = 0;
        response_waiting = 0;
        counter_seen.delete();
        read_attributes_seen = 0;
        write_attributes_seen = 0;
        foreach (response_times[i])
          response_times[i].delete();
        accept_times.delete();
      end
      clear_turnaround_history();
      b_waiting = 0;
      bready_seen_high = 0;
      bready_low_run = 0;
      b_handshakes.delete();
      last_progress = cycle;
    end
    else begin
      if (core_quiet_edges > 0) begin
        check_core_quiet("in the first cycles after rst_n rises");
        core_quiet_edges--;
      end
      sample_transport();
      now.arvalid = m_axi_arvalid;
      now.arid = m_axi_arid;
      now.araddr = m_axi_araddr;
      now.arlen = m_axi_arlen;
      now.arsize = m_axi_arsize;
      now.arburst = m_axi_arburst;
      now.arlock = m_axi_arlock;
      now.arcache = m_axi_arcache;
      now.arprot = m_axi_arprot;
      now.arqos = m_axi_arqos;
      now.rready = m_axi_rready;
      now.awvalid = m_axi_awvalid;
      now.awid = m_axi_awid;
      now.awaddr = m_axi_awaddr;
      now.awlen = m_axi_awlen;
      now.awsize = m_axi_awsize;
      now.awburst = m_axi_awburst;
      now.awlock = m_axi_awlock;
      now.awcache = m_axi_awcache;
      now.awprot = m_axi_awprot;
      now.awqos = m_axi_awqos;
      now.wvalid = m_axi_wvalid;
      now.wdata = m_axi_wdata;
      now.wstrb = m_axi_wstrb;
      now.wlast = m_axi_wlast;
      now.bready = m_axi_bready;
      memory.sample(cycle, now);
      if (memory.handshake_cycle == cycle)
        last_progress = cycle;
      check_attributes_held();
      sample_response();
      monitor_turnaround();
      monitor_write_response();
      reference.classify(cycle);
      if (presented == null)
        if (reference.outstanding() == 0)
          last_progress = cycle;
      if (header_deadline >= 0.0 && $realtime > header_deadline) begin
        reference.fail($sformatf("no header accepted within the bound (%s)", header_deadline_reason));
        header_deadline = -1.0;
      end
    end
    if (cycle - last_progress > watchdog_cycles) begin
      reference.fail($sformatf("no progress for %0d cycles with %0d operations outstanding", watchdog_cycles,
                               reference.outstanding()));
      $display("  req_valid %b req_ready %b rsp_valid %b arvalid %b rvalid %b rid %0d rready %b awvalid %b wvalid %b bvalid %b bready %b",
               req_valid, req_ready, rsp_valid, m_axi_arvalid, m_axi_rvalid, m_axi_rid, m_axi_rready, m_axi_awvalid,
               m_axi_wvalid, m_axi_bvalid, m_axi_bready);
      $display("  memory: %0d reads waiting, %0d write responses waiting, %0d AW and %0d W unpaired",
               memory.reads.size(), memory.write_responses.size(), memory.address_writes.size(), memory.data_writes.size());
      foreach (reference.by_tag[tag])
        $display("  outstanding %s entry %0d accept %0d AR %0d R %0d AW %0d W %0d B %0d beats %0d",
                 reference.describe(reference.by_tag[tag]), reference.by_tag[tag].entry, reference.by_tag[tag].accept_cycle,
                 reference.by_tag[tag].ar_cycle, reference.by_tag[tag].r_cycle, reference.by_tag[tag].aw_cycle,
                 reference.by_tag[tag].w_cycle, reference.by_tag[tag].b_cycle, reference.by_tag[tag].beats_cycle);
      finish_test();
    end
  end

  // The cache, prot and qos outputs of AR and AW carry the attributes of the
  // operation last offered on the channel, and keep them while the valid is low.
  function automatic void check_attributes_held();
    bit [10:0] read_now = {m_axi_arqos, m_axi_arprot, m_axi_arcache};
    bit [10:0] write_now = {m_axi_awqos, m_axi_awprot, m_axi_awcache};
    if (m_axi_arvalid === 1'b1) begin
      read_attributes_seen = 1;
      read_attributes_last = read_now;
    end
    else if (read_attributes_seen && read_now !== read_attributes_last)
      reference.fail($sformatf("AR attributes changed from %03h to %03h with no read offered", read_attributes_last, read_now));
    if (m_axi_awvalid === 1'b1) begin
      write_attributes_seen = 1;
      write_attributes_last = write_now;
    end
    else if (write_attributes_seen && write_now !== write_attributes_last)
      reference.fail($sformatf("AW attributes changed from %03h to %03h with no write offered", write_attributes_last,
                               write_now));
  endfunction

  function automatic void sample_transport();
    beat_taken = 0;
    header_handshake = 0;
    if (!(req_valid && req_ready)) begin
      if (req_valid && beat != 0 && req_ready !== 1'b1)
        reference.fail($sformatf("beat %0d of %s refused after its header was accepted (%0d operations outstanding)",
                                 beat, reference.describe(presented), reference.outstanding()));
      if (req_valid && beat == 0 && req_ready !== 1'b1 && headers_must_flow && reference.outstanding() < entries / 2)
        reference.fail($sformatf("header of %s held with ENABLE applied and %0d operations outstanding",
                                 reference.describe(presented), reference.outstanding()));
      return;
    end
    beat_taken = 1;
    last_progress = cycle;
    if (beat == 0) begin
      header_handshake = 1;
      if (headers_blocked_from >= 0.0 && $realtime > headers_blocked_from)
        reference.fail($sformatf("header of %s accepted %0.1f ns after it had to be held", reference.describe(presented),
                                 $realtime - headers_blocked_from));
      reference.accept(presented, cycle);
      accept_cycles.push_back(cycle);
      accepted_operations.push_back(presented);
      accept_times.push_back($realtime);
      if (reference.outstanding() > outstanding_max)
        outstanding_max = reference.outstanding();
      if (reference.outstanding() > entries + response_depth)
        reference.fail($sformatf("%0d operations outstanding with %0d entries", reference.outstanding(), entries));
      if (first_after_core_reset) begin
        first_after_core_reset = 0;
        if ($realtime - core_release_time > header_bound_ns() + core_release_extra)
          reference.fail($sformatf("first header after the core reset accepted %0.1f ns after rst_n rose",
                                   $realtime - core_release_time));
      end
      header_deadline = -1.0;
    end
    beat++;
    if (beat == 4) begin
      presented.beats_cycle = cycle;
      beat = 0;
      presented = null;
    end
  endfunction

  function automatic void sample_response();
    if (response_waiting)
      if (rsp_valid !== 1'b1 || rsp_tag !== response_tag_held || rsp_status !== response_status_held
          || rsp_data !== response_data_held)
        reference.fail("response changed or withdrawn before its handshake");
    response_waiting = rsp_valid && !rsp_ready;
    response_tag_held = rsp_tag;
    response_status_held = rsp_status;
    response_data_held = rsp_data;
    if (rsp_valid && rsp_ready) begin
      if ($isunknown({rsp_tag, rsp_status, rsp_data}))
        reference.fail("response with unknown bits");
      reference.response(rsp_tag, rsp_status, rsp_data, cycle);
      response_times[rsp_status].push_back($realtime);
      last_progress = cycle;
    end
  endfunction

  // TURNAROUND BOUND

  function automatic void clear_turnaround_history();
    handshake_sum.delete();
    header_sum.delete();
    span_start.delete();
    span_start_min.delete();
    turnaround_due.delete();
    last_read_address = -1;
  endfunction

  // Span sums for a cycle u at or after history_base - 1, where every sum is 0.
  function automatic longint span_value(longint u);
    return u < history_base ? -history_base : span_start[u - history_base];
  endfunction

  function automatic longint span_minimum(longint u);
    return u < history_base ? -history_base : span_start_min[u - history_base];
  endfunction

  function automatic longint handshakes_to(longint u);
    return u < history_base ? 0 : handshake_sum[u - history_base];
  endfunction

  function automatic longint headers_to(longint u);
    return u < history_base ? 0 : header_sum[u - history_base];
  endfunction

  // Records this cycle's handshakes, takes each AR of an operation that waited
  // behind another one on its set, and judges the samples whose window has closed.
  function automatic void monitor_turnaround();
    longint handshakes = (m_axi_rvalid === 1'b1 && m_axi_rready === 1'b1) + (m_axi_bvalid === 1'b1 && m_axi_bready === 1'b1);
    longint previous_read = last_read_address;
    longint value;

    // history
    if (span_start.size() == 0)
      history_base = cycle;
    handshake_sum.push_back(handshakes_to(cycle - 1) + handshakes);
    header_sum.push_back(headers_to(cycle - 1) + header_handshake);
    value = handshake_sum[$] + header_sum[$] - (cycle + 1);
    span_start.push_back(value);
    span_start_min.push_back(value < span_minimum(cycle - 1) ? value : span_minimum(cycle - 1));
    if (m_axi_arready !== 1'b1)
      last_arready_low = cycle;

    // read address of a waiting operation
    if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1) begin
      cwe_operation waiter = m_axi_arid < 64 ? reference.by_id[m_axi_arid] : null;
      bit known = waiter != null;
      last_read_address = cycle;
      if (known && waiter.ar_cycle == cycle) begin
        cwe_operation previous = waiter.waited_behind;
        bit waited = previous != null;
        if (waited) begin
          longint completion = previous.writes ? previous.b_cycle : previous.r_cycle;
          if (completion >= waiter.accept_cycle && completion < cycle && completion >= history_base
              && previous_read <= completion && last_arready_low <= completion)
            turnaround_due.push_back('{waiter, previous, completion});
        end
      end
    end

    while (turnaround_due.size() > 0 && turnaround_due[0].completion + 2 <= cycle)
      judge_turnaround(turnaround_due.pop_front());
  endfunction

  // The span from t to h + 2 counts the R and B handshakes of other operations
  // and the headers from t to h. With D(u) the handshakes and headers up to u
  // less u + 1, its count less k - 7 is K - D(t - 1), where K depends on h only.
  function automatic void judge_turnaround(turnaround_sample sample);
    cwe_operation waiter = sample.waiter;
    cwe_operation previous = sample.previous;
    longint h = sample.completion;
    longint own = 1;
    longint total;
    longint backlog;
    longint turnaround = waiter.ar_cycle - h;
    longint last_start = h - 8;
    if (waiter.r_cycle >= 0 && waiter.r_cycle <= h + 2)
      own++;
    if (waiter.b_cycle >= 0 && waiter.b_cycle <= h + 2)
      own++;
    total = handshakes_to(h + 2) + headers_to(h) - h + 7 - own;
    if (previous.writes) begin
      // spans that hold the previous operation's own R handshake
      longint split = previous.r_cycle - 1 < last_start ? previous.r_cycle - 1 : last_start;
      backlog = total - 1 - span_minimum(split);
      for (longint u = split + 1; u <= last_start; u++)
        if (total - span_value(u) > backlog)
          backlog = total - span_value(u);
    end
    else
      backlog = total - span_minimum(last_start);
    if (backlog < 0)
      backlog = 0;
    turnaround_samples++;
    if (turnaround - backlog > turnaround_over_backlog_max)
      turnaround_over_backlog_max = turnaround - backlog;
    if (turnaround > turnaround_limit + backlog)
      reference.fail($sformatf("turnaround: AR of %s at cycle %0d, %0d cycles after the %s handshake of %s at cycle %0d, bound %0d + backlog %0d",
                               reference.describe(waiter), waiter.ar_cycle, turnaround, previous.writes ? "B" : "R",
                               reference.describe(previous), h, turnaround_limit, backlog));
  endfunction

  // WRITE RESPONSE BACKPRESSURE MONITOR

  // bready may fall only while written lines wait for their RELEASE, which
  // at the ports means shortly after B handshakes. The low stretch that a core
  // reset leaves is bounded on its own and not counted.
  function automatic void monitor_write_response();
    bit low = m_axi_bready !== 1'b1;
    longint since;
    int recent;

    // B held by the subordinate
    if (b_waiting && (m_axi_bvalid !== 1'b1 || m_axi_bid !== b_id_held || m_axi_bresp !== b_response_held))
      reference.fail($sformatf("B changed or withdrawn while bready was low (bid %0d to %0d)", b_id_held, m_axi_bid));
    b_waiting = m_axi_bvalid === 1'b1 && low;
    b_id_held = m_axi_bid;
    b_response_held = m_axi_bresp;
    if (m_axi_bvalid === 1'b1 && !low)
      b_handshakes.push_back(cycle);
    while (b_handshakes.size() > 0 && b_handshakes[0] < cycle - 64)
      void'(b_handshakes.pop_front());

    // low stretches
    if (!bready_seen_high) begin
      bready_seen_high = !low;
      bready_low_run = low ? bready_low_run + 1 : 0;
      if (bready_low_run == bready_low_limit + 1)
        reference.fail($sformatf("bready still low at cycle %0d, %0d cycles after the core reset", cycle, bready_low_run));
      return;
    end
    if (!low) begin
      bready_low_run = 0;
      bready_late_reported = 0;
      return;
    end
    recent = 0;
    foreach (b_handshakes[i])
      if (b_handshakes[i] >= cycle - bready_window && b_handshakes[i] < cycle)
        recent++;
    if (bready_low_run == 0) begin
      bready_falls++;
      if (recent < bready_fall_handshakes_min)
        bready_fall_handshakes_min = recent;
      reference.note($sformatf("bready falls at cycle %0d after %0d B handshakes", cycle, recent));
    end
    bready_low_run++;
    bready_low_total++;
    if (bready_low_run > bready_low_run_max)
      bready_low_run_max = bready_low_run;
    if (bready_low_run == bready_low_limit + 1)
      reference.fail($sformatf("bready low for more than %0d cycles at cycle %0d", bready_low_limit, cycle));
    since = b_handshakes.size() > 0 ? cycle - b_handshakes[$] : 1 << 30;
    if (since > bready_after_b_max && since < (1 << 30))
      bready_after_b_max = since;
    if (recent < bready_window_handshakes && !bready_late_reported) begin
      reference.fail($sformatf("bready low at cycle %0d after %0d B handshakes in the %0d cycles before, fewer than %0d",
                               cycle, recent, bready_window, bready_window_handshakes));
      bready_late_reported = 1;
    end
  endfunction

  // CORE DOMAIN DRIVE

  function automatic void note_core_release();
    reference.note("rst_n rises");
    core_in_reset = 0;
    core_release_time = $realtime;
    core_quiet_edges = 2;
    first_after_core_reset = transport_on && operations_left > 0;
  endfunction

  always @(negedge clk) begin
    if (core_release_request) begin
      core_release_request = 0;
      rst_n = 1'b1;
      note_core_release();
    end
    if (!rst_n) begin
      req_valid = 1'b0;
      rsp_ready = random.chance(50);
      {m_axi_arready, m_axi_rvalid, m_axi_awready, m_axi_wready, m_axi_bvalid} = '0;
    end
    else begin
      drive_transport();
      rsp_ready = !random.chance(response_ready_low);
      if (response_hold)
        rsp_ready = 1'b0;
      memory.drive(cycle);
      m_axi_arready = memory.drive_now.arready;
      m_axi_rvalid = memory.drive_now.rvalid;
      m_axi_rid = memory.drive_now.rid;
      m_axi_rdata = memory.drive_now.rdata;
      m_axi_rresp = memory.drive_now.rresp;
      m_axi_rlast = memory.drive_now.rlast;
      m_axi_awready = memory.drive_now.awready;
      m_axi_wready = memory.drive_now.wready;
      m_axi_bvalid = memory.drive_now.bvalid;
      m_axi_bid = memory.drive_now.bid;
      m_axi_bresp = memory.drive_now.bresp;
    end
  end

  // A beat on the stream is held until it is taken. Null tests go through a
  // local bit because Verilator 5.046 miscompiles a handle compared with null
  // inside an && chain.
  function automatic void drive_transport();
    bit gap;
    bit offer;
    if (!req_valid || beat_taken) begin
      beat_taken = 0;
      gap = first_after_core_reset ? 1'b0 : random.chance(valid_gap);
      if (presented == null) begin
        if (transport_on && operations_left > 0 && !gap) begin
          if (plans.size() > 0) begin
            operation_plan plan = plans.pop_front();
            presented = make_operation(plan.line, plan.outcome);
            presented.read_latency = plan.read_latency;
            presented.write_latency = plan.write_latency;
          end
          else
            presented = make_operation(choose_line());
          operations_left--;
          beat = 0;
        end
      end
      offer = presented != null;
      if (offer && !(beat > 0 && pause_after_header) && !gap) begin
        req_valid = 1'b1;
        req_data = presented_beats[beat];
      end
      else begin
        req_valid = 1'b0;
        req_data = random.wide();
      end
    end
  endfunction

  // AHB MANAGER AND INTERCONNECT

  typedef struct {
    int number;
    bit ours;
    bit write;
    bit [11:0] address;
    bit [2:0] size;
    bit [1:0] kind;
    bit [31:0] data;
  } ahb_request;

  ahb_request ahb_queue[$];
  int ahb_number = 0;
  bit [31:0] ahb_results[int];
  real ahb_end_time[int];
  bit ahb_aborted[int];
  ahb_request address_phase;
  bit address_valid = 0;
  bit address_taken = 0;
  ahb_request data_phase;
  bit data_valid = 0;
  int data_waits = 0;
  longint data_start = 0;
  bit data_phase_ours = 0;
  bit other_ready = 1;
  int other_traffic = 0;
  int other_wait = 30;
  int ahb_seq_percent = 20;

  assign ahb_ready = data_phase_ours ? ahb_readyout : other_ready;

  bit trace_ahb = 0;

  always @(posedge hclk) begin
    fabric_cycle++;
    if (trace_ahb)
      $display("%0.3f ns AHB sel %b trans %0d addr %03h write %b ready %b readyout %b wdata %08h rdata %08h", $realtime,
               ahb_sel, ahb_trans, ahb_addr, ahb_write, ahb_ready, ahb_readyout, ahb_wdata, ahb_rdata);
    if (!hreset_n) begin
      if (fabric_cycle > 2 && (ahb_readyout !== 1'b0 || ahb_resp !== 1'b0))
        reference.fail($sformatf("ahb_readyout %b ahb_resp %b while hreset_n is low", ahb_readyout, ahb_resp));
      if (data_valid && data_phase.ours)
        ahb_aborted[data_phase.number] = 1;
      if (address_valid && address_phase.ours)
        ahb_aborted[address_phase.number] = 1;
      data_valid = 0;
      address_valid = 0;
      address_taken = 0;
    end
    else begin
      if (ahb_resp !== 1'b0)
        reference.fail("ahb_resp set");
      if (!(data_valid && data_phase.ours) && fabric_cycle > fabric_release_cycle + 3 && ahb_readyout !== 1'b1)
        reference.fail("ahb_readyout low outside a data phase of the block");
      if (data_valid && data_phase.ours && data_waits > 8) begin
        reference.fail($sformatf("AHB transfer to %03h not completed", data_phase.address));
        finish_test();
      end
      if (ahb_ready === 1'b1) begin
        if (data_valid && data_phase.ours) begin
          ahb_results[data_phase.number] = data_phase.write ? 32'h0 : ahb_rdata;
          ahb_end_time[data_phase.number] = $realtime;
          if (!data_phase.write && $isunknown(ahb_rdata))
            reference.fail($sformatf("AHB read of %03h returned unknown bits", data_phase.address));
          if (data_start == fabric_release_cycle + 1) begin
            if (data_waits < 1 || data_waits > ahb_first_wait_limit)
              reference.fail($sformatf("first AHB transfer after the fabric reset took %0d wait states", data_waits));
          end
          else if (data_waits != (data_phase.write ? 0 : 1))
            reference.fail($sformatf("AHB %s of %03h took %0d wait states", data_phase.write ? "write" : "read",
                                     data_phase.address, data_waits));
        end
        data_phase = address_phase;
        data_valid = address_valid;
        data_waits = 0;
        data_start = fabric_cycle;
        address_taken = 1;
      end
      else if (data_valid)
        data_waits++;
    end
  end

  always @(negedge hclk) begin
    if (fabric_assert_request) begin
      fabric_assert_request = 0;
      hreset_n = 1'b0;
      fabric_assert_time = $realtime;
      reference.note("hreset_n falls");
    end
    if (fabric_release_request) begin
      fabric_release_request = 0;
      hreset_n = 1'b1;
      reference.note("hreset_n rises");
      fabric_release_cycle = fabric_cycle;
      fabric_release_time = $realtime;
    end
    if (!hreset_n) begin
      drive_idle_address();
      data_phase_ours = 0;
      other_ready = 1;
    end
    else begin
      if (address_taken || !address_valid) begin
        address_taken = 0;
        address_valid = 0;
        if (ahb_queue.size() > 0) begin
          address_phase = ahb_queue.pop_front();
          address_valid = 1;
        end
        else if (random.chance(other_traffic)) begin
          address_phase = '{-1, 0, random.chance(50), 12'(random.next()), 3'd2, 2'b10, 32'(random.next())};
          address_valid = 1;
        end
      end
      if (address_valid) begin
        ahb_sel = address_phase.ours;
        ahb_addr = address_phase.address;
        ahb_trans = address_phase.kind;
        ahb_write = address_phase.write;
        ahb_size = address_phase.size;
        ahb_burst = 3'b000;
        ahb_prot = 4'b0011;
        ahb_mastlock = 1'b0;
      end
      else
        drive_idle_address();
      ahb_wdata = data_valid && data_phase.write ? data_phase.data : 32'(random.next());
      data_phase_ours = data_valid && data_phase.ours;
      other_ready = data_valid && !data_phase.ours ? !random.chance(other_wait) : 1'b1;
    end
  end

  // An idle or busy bus may still select the block, which must ignore it.
  function automatic void drive_idle_address();
    ahb_sel = random.chance(50);
    ahb_addr = random.chance(50) ? CTRL_ADDRESS : 12'(random.next());
    ahb_trans = random.chance(25) ? 2'b01 : 2'b00;
    ahb_write = random.chance(50);
    ahb_size = 3'd2;
    ahb_burst = 3'b000;
    ahb_prot = 4'b0011;
    ahb_mastlock = 1'b0;
  endfunction

  task automatic ahb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] result, input bit [2:0] size = 3'd2);
    int number = ahb_number++;
    bit [1:0] kind = random.chance(ahb_seq_percent) ? 2'b11 : 2'b10;
    ahb_queue.push_back('{number, 1'b1, write, address, size, kind, data});
    while (!ahb_results.exists(number) && !ahb_aborted.exists(number))
      @(posedge hclk);
    result = ahb_results.exists(number) ? ahb_results[number] : 32'hdead_0000;
    if (write && (address == CTRL_ADDRESS || address == AXI_ATTR_ADDRESS) && ahb_end_time.exists(number))
      last_control_write = ahb_end_time[number];
  endtask

  task automatic ahb_write_register(bit [11:0] address, bit [31:0] data, bit [2:0] size = 3'd2);
    bit [31:0] result;
    ahb_access(1, address, data, result, size);
  endtask

  task automatic ahb_read_register(input bit [11:0] address, output bit [31:0] data, input bit [2:0] size = 3'd2);
    ahb_access(0, address, 0, data, size);
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, string name, bit [2:0] size = 3'd2);
    bit [31:0] value;
    ahb_read_register(address, value, size);
    if (value !== expected)
      reference.fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
  endtask

  // SEQUENCE HELPERS

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  task automatic program_attributes(bit [31:0] value);
    reference.note($sformatf("AXI_ATTR write %08h", value));
    reference.note_attributes(value);
    ahb_write_register(AXI_ATTR_ADDRESS, value);
  endtask

  // Sets ENABLE with a header already offered. The header must be taken
  // within the bound counted from the end of the write's data phase.
  task automatic enable_with_deadline(string reason);
    real extra = $realtime - last_control_write < transit_ns() + 3.0 * fabric_period_ns
                 || $realtime - fabric_release_time < transit_ns() + 3.0 * fabric_period_ns ? transit_ns() : 0.0;
    header_deadline = $realtime + 1.0e6;
    header_deadline_reason = reason;
    ahb_write_register(CTRL_ADDRESS, 1);
    if (header_deadline >= 0.0)
      header_deadline = last_control_write + header_bound_ns() + extra;
  endtask

  task automatic disable_engine();
    ahb_write_register(CTRL_ADDRESS, 0);
    headers_blocked_from = last_control_write + header_bound_ns();
  endtask

  task automatic bring_up(bit [31:0] attributes);
    bit [31:0] value;
    rst_n = 1'b0;
    hreset_n = 1'b0;
    repeat (6) @(posedge hclk);
    fabric_release_request = 1;
    core_cycles(3);
    core_release_request = 1;
    while (core_release_request || fabric_release_request)
      @(posedge clk);
    repeat (8) @(posedge hclk);
    ahb_read_register(ID_ADDRESS, value);
    if (value[31:8] !== 24'h435701)
      reference.fail($sformatf("ID reads %08h", value));
    entries = value[7:0];
    if (entries < 48 || entries > 64) begin
      reference.fail($sformatf("ID gives %0d entries", entries));
      entries = 64;
    end
    reference.entries = entries;
    expect_register(CTRL_ADDRESS, 0, "CTRL at reset");
    expect_register(AXI_ATTR_ADDRESS, 0, "AXI_ATTR at reset");
    check_counters("at reset");
    attributes &= AXI_ATTR_MASK;
    program_attributes(attributes);
    reference.known_attributes = attributes;
    reference.attributes_known = 1;
    ahb_write_register(CTRL_ADDRESS, 1);
    wait_ns(header_bound_ns());
  endtask

  task automatic send(int count);
    operations_left += count;
    transport_on = 1;
  endtask

  function automatic bit quiet();
    bit empty = presented == null;
    return empty && operations_left == 0 && reference.outstanding() == 0 && memory.pending() == 0;
  endfunction

  task automatic drain(string where);
    longint start = cycle;
    while (!quiet()) begin
      @(posedge clk);
      if (cycle - start > 200000) begin
        reference.fail($sformatf("%s: traffic did not drain (%0d outstanding)", where, reference.outstanding()));
        finish_test();
      end
    end
    core_cycles(8);
  endtask

  task automatic wait_outstanding_zero();
    while (reference.outstanding() > 0 || memory.pending() > 0)
      @(posedge clk);
    core_cycles(8);
  endtask

  // Events before a time: statuses 0 to 3, or 4 for accepted headers.
  function automatic int count_before(int kind, real limit);
    int count = 0;
    if (kind == 4) begin
      foreach (accept_times[i])
        if (accept_times[i] <= limit)
          count++;
    end
    else
      foreach (response_times[kind][i])
        if (response_times[kind][i] <= limit)
          count++;
    return count;
  endfunction

  // Counters are read at rest and must match the model exactly. The two
  // INSERT outcomes allow for the cases that the model leaves open.
  task automatic check_counters(string where);
    bit [31:0] value;
    wait_ns(snapshot_bound_ns());
    expect_register(OPS_ACCEPTED_ADDRESS, reference.count_accepted, {where, " OPS_ACCEPTED"});
    expect_register(OPS_MATCHED_ADDRESS, reference.count_matched, {where, " OPS_MATCHED"});
    expect_register(OPS_MISMATCHED_ADDRESS, reference.count_mismatched, {where, " OPS_MISMATCHED"});
    expect_register(READ_ERRORS_ADDRESS, reference.count_read_errors, {where, " READ_ERRORS"});
    expect_register(WRITE_ERRORS_ADDRESS, reference.count_write_errors, {where, " WRITE_ERRORS"});
    ahb_read_register(LINE_WAITS_ADDRESS, value);
    if (value < reference.line_wait_certain || value > reference.line_wait_certain + reference.line_wait_uncertain)
      reference.fail($sformatf("%s LINE_WAITS reads %0d, model %0d to %0d", where, value, reference.line_wait_certain,
                               reference.line_wait_certain + reference.line_wait_uncertain));
    ahb_read_register(SET_CONFLICTS_ADDRESS, value);
    if (value < reference.set_conflict_certain || value > reference.set_conflict_certain + reference.set_conflict_uncertain)
      reference.fail($sformatf("%s SET_CONFLICTS reads %0d, model %0d to %0d", where, value, reference.set_conflict_certain,
                               reference.set_conflict_certain + reference.set_conflict_uncertain));
  endtask

  task automatic check_status_idle(bit enabled, string where);
    wait_ns(snapshot_bound_ns());
    expect_register(STATUS_ADDRESS, {31'b0, enabled}, {where, " STATUS"});
  endtask

  // Every line that an operation touched must hold the image of the
  // operations applied in arrival order.
  function automatic void check_memory();
    foreach (reference.image[line])
      if (reference.read_memory(line) != reference.image[line])
        reference.fail($sformatf("final image of line %011h differs from the model", line));
    foreach (reference.memory[line])
      if (!reference.image.exists(line))
        reference.fail($sformatf("line %011h written without a modelled write", line));
  endfunction

  // rst_n rises at the next falling edge of clk, together with the first
  // header when traffic is on.
  task automatic release_core();
    core_release_request = 1;
    while (core_release_request)
      @(posedge clk);
  endtask

  task automatic assert_core_reset_at_random_phase();
    real phase;
    @(posedge clk);
    phase = period_ns * (0.02 + 0.96 * real'(random.below(1000)) / 1000.0);
    if (phase > period_ns * 0.48 && phase < period_ns * 0.52)
      phase = period_ns * 0.3;
    #(phase);
    rst_n = 1'b0;
    reference.note("rst_n falls");
  endtask

  task automatic assert_fabric_reset_at_random_phase();
    real phase;
    @(posedge hclk);
    phase = fabric_period_ns * (0.02 + 0.96 * real'(random.below(1000)) / 1000.0);
    if (phase > fabric_period_ns * 0.48 && phase < fabric_period_ns * 0.52)
      phase = fabric_period_ns * 0.3;
    #(phase);
    hreset_n = 1'b0;
    reference.note("hreset_n falls");
  endtask

  // The transfer's address phase is driven in the first cycle after hreset_n
  // rises, while the interconnect holds ahb_ready high.
  task automatic release_fabric_with(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] result,
                                     input int edges_before = 1);
    int number = ahb_number++;
    ahb_queue.push_back('{number, 1'b1, write, address, 3'd2, 2'b10, data});
    repeat (edges_before)
      @(posedge hclk);
    fabric_release_request = 1;
    while (!ahb_results.exists(number) && !ahb_aborted.exists(number))
      @(posedge hclk);
    if (ahb_aborted.exists(number))
      reference.fail("first AHB transfer after the fabric reset was aborted");
    result = ahb_results.exists(number) ? ahb_results[number] : 32'hdead_0000;
    if (write && ahb_end_time.exists(number))
      last_control_write = ahb_end_time[number];
  endtask

  // TESTS

  task automatic run_throughput(bit at_bound);
    int count = at_bound ? 900 : 1600;
    int skip = 2 * entries;
    longint header_to_read = 0;
    real cycles_per_operation;
    memory.round_trip = at_bound ? 4 * entries : 4 * entries - 8;
    memory.read_latency_min = 8;
    memory.read_latency_max = memory.round_trip - 40;
    memory.shorten_percent = at_bound ? 0 : 40;
    line_mode = DISTINCT_SETS;
    match_percent = 50;
    send(count);
    drain("throughput");
    cycles_per_operation = real'(accept_cycles[count - 1] - accept_cycles[skip]) / real'(count - 1 - skip);
    for (int i = skip; i < count; i++)
      if (accepted_operations[i].ar_cycle - accepted_operations[i].accept_cycle > header_to_read)
        header_to_read = accepted_operations[i].ar_cycle - accepted_operations[i].accept_cycle;
    if (at_bound)
      $display("FIGURE cycles_per_op_at_bound %s", fixed(cycles_per_operation));
    else begin
      $display("FIGURE cycles_per_op %s", fixed(cycles_per_operation));
      $display("FIGURE cycles %0d", cycle);
    end
    $display("FIGURE header_to_read_cycles %0d", header_to_read);
    // A round trip beyond the bound comes from rready or bready held low by the engine.
    $display("FIGURE round_trip_max_cycles %0d", memory.round_trip_max);
    $display("FIGURE round_trips_beyond_bound %0d", memory.round_trip_over);
    check_counters("throughput");
  endtask

  task automatic run_latency();
    bit [3:0] phases = 0;
    int first;
    memory.write_latency_min = 1;
    memory.write_latency_max = 3;
    line_mode = DISTINCT_SETS;
    match_percent = 100;

    // one operation on an idle stream
    memory.read_latency_min = 20;
    memory.read_latency_max = 20;
    send(1);
    drain("latency idle");
    $display("FIGURE read_to_write_idle_cycles %0d", memory.read_to_write_max);

    // Full stream with R beats spaced like the headers. The latency grows by
    // one cycle per segment, so the R beat meets every phase of the stream
    // and two R beats never arrive together.
    memory.read_to_write_max = 0;
    first = accepted_operations.size();
    for (int segment = 0; segment < 4; segment++) begin
      memory.read_latency_min = 20 + segment;
      memory.read_latency_max = 20 + segment;
      send(100);
      while (operations_left > 0)
        @(posedge clk);
    end
    drain("latency");
    for (int i = first; i < accepted_operations.size() - 1; i++) begin
      cwe_operation operation = accepted_operations[i];
      longint latest = -100;
      for (int j = first; j < accept_cycles.size() && accept_cycles[j] <= operation.r_cycle; j++)
        latest = accept_cycles[j];
      if (operation.r_cycle - latest < 4)
        phases[operation.r_cycle - latest] = 1;
    end
    if (phases != 4'hf)
      reference.fail($sformatf("R beats covered stream phases %04b only", phases));
    $display("FIGURE read_to_write_cycles %0d", memory.read_to_write_max);

    // random latencies, so that R beats also come back to back
    memory.read_to_write_max = 0;
    memory.read_latency_min = 12;
    memory.read_latency_max = 43;
    send(300);
    drain("latency with bunched reads");
    $display("FIGURE read_to_write_bunched_cycles %0d", memory.read_to_write_max);
    check_counters("latency");
  endtask

  task automatic run_same_line();
    int first;
    longint interval_max = 0;
    longint turnaround_max = 0;
    longint round_trip = 0;
    line_mode = LINE_POOL;
    line_pool.delete();
    line_pool.push_back(line_in_set(8'h5a));

    // a run of matches: each completes at its B handshake
    memory.read_latency_min = 30;
    memory.read_latency_max = 30;
    memory.write_latency_min = 10;
    memory.write_latency_max = 10;
    match_percent = 100;
    first = accepted_operations.size();
    send(24);
    drain("same line matches");
    for (int i = first + 1; i < accepted_operations.size(); i++) begin
      cwe_operation operation = accepted_operations[i];
      cwe_operation previous = accepted_operations[i - 1];
      longint turnaround = operation.ar_cycle - previous.b_cycle;
      longint interval = operation.b_cycle - previous.b_cycle;
      if (turnaround > turnaround_limit || turnaround <= 0)
        reference.fail($sformatf("%s read %0d cycles after the B of %s", reference.describe(operation), turnaround,
                                 reference.describe(previous)));
      if (turnaround > turnaround_max)
        turnaround_max = turnaround;
      if (interval > interval_max) begin
        interval_max = interval;
        round_trip = operation.b_cycle - operation.ar_cycle;
      end
    end
    $display("FIGURE same_line_interval %0d", interval_max);
    $display("FIGURE same_line_round_trip_cycles %0d", round_trip);
    $display("FIGURE same_line_turnaround_cycles %0d", turnaround_max);

    // a run of mismatches: each completes at its compare decision
    match_percent = 0;
    first = accepted_operations.size();
    send(16);
    drain("same line mismatches");
    for (int i = first + 1; i < accepted_operations.size(); i++) begin
      cwe_operation operation = accepted_operations[i];
      cwe_operation previous = accepted_operations[i - 1];
      if (operation.ar_cycle - previous.r_cycle > turnaround_limit + reference.decision_max)
        reference.fail($sformatf("%s read %0d cycles after the R of %s", reference.describe(operation),
                                 operation.ar_cycle - previous.r_cycle, reference.describe(previous)));
    end

    // two lines of one set and a third line, interleaved
    line_pool.push_back(line_in_set(8'h5a));
    line_pool.push_back(line_in_set(8'h33));
    memory.read_latency_min = 1;
    memory.read_latency_max = 40;
    memory.write_latency_min = 1;
    memory.write_latency_max = 20;
    memory.reorder = 1;
    match_percent = 60;
    send(150);
    drain("same line mix");
    check_counters("same line");
  endtask

  task automatic run_set_conflict();
    bit [7:0] set = 8'hc3;

    // back-to-back INSERTs on one set
    line_mode = LINE_POOL;
    line_pool.delete();
    for (int i = 0; i < 4; i++)
      line_pool.push_back(line_in_set(set));
    memory.read_latency_min = 1;
    memory.read_latency_max = 40;
    memory.reorder = 1;
    match_percent = 60;
    send(200);
    drain("one set");

    // a RELEASE landing at every distance from an INSERT that links behind it
    memory.reorder = 0;
    for (int latency = 1; latency <= 28; latency++)
      for (int pattern = 0; pattern < 3; pattern++) begin
        memory.read_latency_min = latency;
        memory.read_latency_max = latency;
        memory.write_latency_min = 1 + pattern;
        memory.write_latency_max = 1 + pattern;
        match_percent = pattern == 0 ? 0 : pattern == 1 ? 100 : 50;
        line_pool.delete();
        line_pool.push_back(line_in_set(set));
        line_pool.push_back(line_in_set(set));
        send(3);
        drain("release next to insert");
      end

    // the set's last line decides the outcome: A, B, A gives two set conflicts
    memory.read_latency_min = 150;
    memory.read_latency_max = 150;
    for (int round = 0; round < 2; round++) begin
      bit [41:0] first = line_in_set(set);
      bit [41:0] second = line_in_set(set);
      int waits = reference.line_wait_certain;
      int conflicts = reference.set_conflict_certain;
      line_sequence = round == 0 ? '{first, second, first} : '{first, first};
      send(line_sequence.size());
      drain("last line of the set");
      reference.classify(cycle + 100);
      if (reference.line_wait_certain - waits != (round == 0 ? 0 : 1)
          || reference.set_conflict_certain - conflicts != (round == 0 ? 2 : 0))
        reference.fail("model outcome of the A, B, A sequence");
      check_counters(round == 0 ? "A, B, A on one set" : "A, A on one set");
    end

    // two sets, several lines each
    line_pool.delete();
    for (int i = 0; i < 6; i++)
      line_pool.push_back(line_in_set(i % 2 ? set : ~set));
    memory.read_latency_min = 1;
    memory.read_latency_max = 30;
    memory.write_latency_min = 1;
    memory.write_latency_max = 8;
    memory.reorder = 1;
    match_percent = 50;
    send(200);
    drain("two sets");
    check_counters("set conflict");
  endtask

  task automatic run_throttle();
    line_mode = LINE_POOL;
    build_lines(12, 3);
    for (int i = 0; i < 24; i++)
      line_pool.push_back(line_in_set(random.next()));
    memory.read_latency_min = 1;
    memory.read_latency_max = 60;
    memory.write_latency_min = 1;
    memory.write_latency_max = 30;
    memory.reorder = 1;
    memory.arready_low = 30;
    memory.awready_low = 30;
    memory.wready_low = 30;
    memory.rvalid_gap = 30;
    memory.bvalid_gap = 30;
    response_ready_low = 40;
    valid_gap = 20;
    read_error_percent = 4;
    write_error_percent = 4;
    other_traffic = 30;
    send(700);
    repeat (3) begin
      core_cycles(300 + random.below(300));
      response_hold = 1;
      core_cycles(100 + random.below(400));
      response_hold = 0;
    end
    drain("throttle");
    check_counters("throttle");
  endtask

  task automatic run_axi_errors();
    line_mode = LINE_POOL;
    build_lines(16, 2);
    memory.read_latency_min = 1;
    memory.read_latency_max = 50;
    memory.write_latency_min = 1;
    memory.write_latency_max = 20;
    memory.reorder = 1;
    memory.rvalid_gap = 10;
    match_percent = 70;
    read_error_percent = 25;
    write_error_percent = 30;
    send(500);
    drain("errors");
    check_counters("errors");
  endtask

  task automatic run_entries_full();
    bit [31:0] value;
    bit held;
    line_mode = DISTINCT_SETS;
    memory.reorder = 1;
    match_percent = 50;
    for (int round = 0; round < 2; round++) begin
      outstanding_max = 0;
      valid_gap = round == 0 ? 0 : 30;
      memory.read_latency_min = 1200;
      memory.read_latency_max = 1300;
      send(3 * entries);
      core_cycles(6 * entries + 200);
      if (outstanding_max < entries)
        reference.fail($sformatf("only %0d operations in flight with %0d entries", outstanding_max, entries));
      held = presented != null;
      if (!held || beat != 0)
        reference.fail("no header held with every entry taken");
      ahb_read_register(STATUS_ADDRESS, value);
      if (value[14:8] != 7'(entries) || value[1:0] != 2'b11 || value[2] != 1'b0)
        reference.fail($sformatf("STATUS reads %08h with every entry taken", value));
      memory.read_latency_min = 1;
      memory.read_latency_max = 40;
      drain("entries full");
    end
    valid_gap = 0;
    for (int round = 0; round < 2; round++)
      run_entry_reuse(round);
    for (int round = 0; round < 2; round++)
      run_completion_burst(round);
    check_counters("entries full");
    check_status_idle(1, "entries full");
  endtask

  // Every entry is taken by a read that returns in one burst. Half of them
  // match, and their B responses come back beside the mismatches, so two
  // operations complete in most cycles of the burst. Headers on the same
  // lines wait at the pin and take each entry as soon as it is free.
  task automatic run_completion_burst(int round);
    bit [41:0] lines[$];
    for (int i = 0; i < entries; i++) begin
      bit [41:0] line = line_in_set(8'(3 * i + 1 + round));
      lines.push_back(line);
      plans.push_back('{line, i % 2, round == 0 ? 600 - 4 * i : 700 - 5 * i, 1});
    end
    for (int i = 0; i < entries; i++)
      plans.push_back('{lines[random.below(entries)], -1, -1, -1});
    memory.read_latency_min = 1;
    memory.read_latency_max = 30;
    memory.write_latency_min = 1;
    memory.write_latency_max = 12;
    memory.reorder = round == 0;
    match_percent = 50;
    send(2 * entries);
    drain("completion burst");
  endtask

  // Long reads hold all but a few entries, and short operations on two sets
  // cycle through the rest. Every header then waits at the pin for the entry
  // of the operation that has just completed, often while later operations
  // of that operation's set still wait behind it.
  task automatic run_entry_reuse(int round);
    int spare = 4;
    int holders = entries - spare;
    int stream = 80;
    int first = accepted_operations.size();
    int reuses = 0;
    bit [7:0] busy_sets[2] = '{8'h21, 8'h84};
    bit [41:0] lines[4];
    bit holder_entry[int];
    longint holders_done = -1;
    int set = 0;
    foreach (lines[i])
      lines[i] = line_in_set(busy_sets[i / 2]);
    for (int i = 0; i < holders; i++) begin
      while (set == busy_sets[0] || set == busy_sets[1])
        set++;
      plans.push_back('{line_in_set(8'(set)), 0, 3000, -1});
      set++;
    end
    for (int i = 0; i < stream; i++)
      plans.push_back('{lines[random.below(4)], -1, -1, -1});
    memory.read_latency_min = 1;
    memory.read_latency_max = 30;
    memory.write_latency_min = 1;
    memory.write_latency_max = 12;
    memory.reorder = 1;
    response_ready_low = round == 0 ? 0 : 30;
    match_percent = 50;
    send(holders + stream);
    drain("entry reuse");
    response_ready_low = 0;

    // the short operations ran while every long read was outstanding
    for (int i = first; i < first + holders; i++) begin
      cwe_operation holder = accepted_operations[i];
      holder_entry[holder.entry] = 1;
      if (holders_done < 0 || holder.final_cycle < holders_done)
        holders_done = holder.final_cycle;
    end
    if (accepted_operations[accepted_operations.size() - 1].accept_cycle > holders_done)
      reference.fail("entry reuse: the long reads finished before the last short operation was accepted");

    // each short operation took a spare entry, most of them the entry that the
    // previous user had just left while its set still had a waiter
    for (int i = first + holders; i < accepted_operations.size(); i++) begin
      cwe_operation operation = accepted_operations[i];
      int previous = -1;
      bit waiter = 0;
      if (holder_entry.exists(operation.entry))
        reference.fail($sformatf("%s took entry %0d of an outstanding read", reference.describe(operation), operation.entry));
      for (int j = i - 1; j >= first + holders && previous < 0; j--)
        if (accepted_operations[j].entry == operation.entry)
          previous = j;
      if (previous >= 0)
        for (int k = previous + 1; k < i; k++)
          if (accepted_operations[k].set == accepted_operations[previous].set
              && accepted_operations[k].final_cycle > operation.accept_cycle)
            waiter = 1;
      if (waiter)
        reuses++;
    end
    reference.note($sformatf("entry reuse round %0d: %0d of %0d headers took an entry whose set had a waiter", round,
                             reuses, stream));
    if (reuses < stream / 4)
      reference.fail($sformatf("entry reuse: only %0d headers took an entry whose set still had a waiter", reuses));
  endtask

  task automatic run_enable_between_beats();
    bit [31:0] value;
    bit held;
    bit [31:0] first_attributes = reference.known_attributes;
    bit [31:0] second_attributes = (first_attributes ^ 32'h0536_0c63) & AXI_ATTR_MASK;
    line_mode = DISTINCT_SETS;
    memory.read_latency_min = 2;
    memory.read_latency_max = 20;
    memory.reorder = 1;
    match_percent = 60;

    // ENABLE cleared after a header, remaining beats offered later
    for (int round = 0; round < 3; round++) begin
      pause_after_header = 1;
      send(1);
      do begin
        @(posedge clk);
        held = presented != null;
      end while (!(held && beat == 1));
      disable_engine();
      wait_ns(header_bound_ns() + random.below(20));
      pause_after_header = 0;
      send(2);
      core_cycles(300);
      ahb_read_register(STATUS_ADDRESS, value);
      if (value[0] !== 1'b0)
        reference.fail($sformatf("STATUS reads %08h with ENABLE cleared", value));
      if (accepted_operations[accepted_operations.size() - 1].beats_cycle < 0)
        reference.fail("operation taken before ENABLE was cleared did not receive its beats");
      headers_blocked_from = -1.0;
      enable_with_deadline("ENABLE set again");
      drain("enable cleared between beats");
    end

    // ENABLE cleared and set at random points of a running stream
    memory.read_latency_min = 100;
    memory.read_latency_max = 400;
    valid_gap = 10;
    for (int round = 0; round < 8; round++) begin
      send(30);
      core_cycles(10 + random.below(150));
      disable_engine();
      core_cycles(30 + random.below(100));
      headers_blocked_from = -1.0;
      ahb_write_register(CTRL_ADDRESS, 1);
    end
    drain("enable toggled");

    // AXI_ATTR written while operations are in flight
    valid_gap = 0;
    memory.read_latency_min = 150;
    memory.read_latency_max = 300;
    for (int round = 0; round < 3; round++) begin
      bit [31:0] next_attributes = (round % 2) == 0 ? second_attributes : first_attributes;
      send(120);
      core_cycles(100 + random.below(150));
      reference.attributes_known = 0;
      program_attributes(next_attributes);
      wait_ns(header_bound_ns() + transit_ns());
      reference.known_attributes = next_attributes;
      reference.attributes_known = 1;
      drain("attribute change");
      if (accepted_operations[accepted_operations.size() - 1].read_attributes != next_attributes[11:0])
        reference.fail("the last operation did not carry the new attributes");
    end
    check_counters("enable between beats");
  endtask

  task automatic run_core_reset();
    bit [31:0] attributes = reference.known_attributes;
    bit [31:0] value;
    int accepted_low;
    int accepted_high;
    line_mode = LINE_POOL;
    build_lines(10, 3);
    memory.read_latency_min = 1;
    memory.read_latency_max = 80;
    memory.write_latency_min = 1;
    memory.write_latency_max = 20;
    memory.reorder = 1;
    memory.arready_low = 10;
    memory.wready_low = 10;
    response_ready_low = 10;
    match_percent = 60;
    read_error_percent = 3;
    other_traffic = 20;
    for (int round = 0; round < 6; round++) begin
      if (round == 5) begin
        // one operation reading and three waiting on one set, reset, then the set must be free
        bit [7:0] set = random.next();
        memory.read_latency_min = 300;
        memory.read_latency_max = 300;
        memory.arready_low = 0;
        line_sequence = '{line_in_set(set), line_in_set(set), line_in_set(set), line_in_set(set)};
        send(4);
        core_cycles(60);
        assert_core_reset_at_random_phase();
        core_cycles(10);
        memory.read_latency_min = 1;
        memory.read_latency_max = 80;
        line_sequence = '{line_in_set(set), line_in_set(set)};
        send(2);
        release_core();
        while (accepted_operations[accepted_operations.size() - 1].tag != next_tag - 1)
          @(posedge clk);
        core_cycles(20);
        begin
          cwe_operation first = accepted_operations[accepted_operations.size() - 2];
          if (first.ar_cycle < 0 || first.ar_cycle - first.accept_cycle > 8)
            reference.fail($sformatf("%s waited on a set emptied by the core reset", reference.describe(first)));
        end
        drain("set emptied by reset");
        check_counters("set emptied by reset");
        continue;
      end
      send(100000);
      core_cycles(150 + random.below(400));
      assert_core_reset_at_random_phase();
      accepted_low = count_before(4, $realtime - snapshot_bound_ns());
      accepted_high = count_before(4, $realtime);
      core_release_extra = 0.0;
      if (round == 1) begin
        // A long reset. STATUS shows it and the counters keep the last snapshot,
        // and a write made meanwhile reaches the core afterwards.
        wait_ns(snapshot_bound_ns() + 4.0 * fabric_period_ns);
        ahb_read_register(STATUS_ADDRESS, value);
        if (value[2:0] !== 3'b101 && value[2:0] !== 3'b111)
          reference.fail($sformatf("STATUS reads %08h during a core reset", value));
        ahb_read_register(OPS_ACCEPTED_ADDRESS, value);
        if (value < accepted_low || value > accepted_high)
          reference.fail($sformatf("OPS_ACCEPTED reads %0d during a core reset, the last snapshot holds %0d to %0d", value,
                                   accepted_low, accepted_high));
        attributes = (attributes ^ 32'h0a0b_0c0d) & AXI_ATTR_MASK;
        program_attributes(attributes);
        reference.known_attributes = attributes;
        core_release_extra = transit_ns();
        wait_ns(5.0 * fabric_period_ns);
      end
      else if (round == 3) begin
        // scan test holds test_mode high, and the pin alone keeps the core in reset
        @(negedge clk);
        test_mode = 1'b1;
        core_cycles(core_reset_minimum + random.below(8));
        @(negedge clk);
        test_mode = 1'b0;
        core_cycles(2);
      end
      else
        core_cycles(core_reset_minimum + random.below(20));
      release_core();
      core_cycles(100 + random.below(200));
      operations_left = 0;
      drain("after core reset");
      check_counters($sformatf("core reset %0d", round));
      expect_register(CTRL_ADDRESS, 1, "CTRL after core reset");
      expect_register(AXI_ATTR_ADDRESS, attributes, "AXI_ATTR after core reset");
      check_status_idle(1, "after core reset");
    end
  endtask

  task automatic run_fabric_reset();
    bit [31:0] value;
    line_mode = LINE_POOL;
    build_lines(8, 3);
    memory.read_latency_min = 40;
    memory.read_latency_max = 200;
    memory.write_latency_min = 1;
    memory.write_latency_max = 40;
    memory.reorder = 1;
    match_percent = 60;
    other_traffic = 40;
    for (int round = 0; round < 3; round++) begin
      bit [31:0] next_attributes = (random.next() & AXI_ATTR_MASK) | 32'h0000_0001;

      // In the second round the sets are free and reads are short, so entries
      // are free and headers are still being taken when the reset falls.
      line_mode = round == 1 ? DISTINCT_SETS : LINE_POOL;
      memory.read_latency_min = round == 1 ? 8 : 40;
      memory.read_latency_max = round == 1 ? 60 : 200;
      send(100000);
      core_cycles(300 + random.below(300));
      assert_fabric_reset_at_random_phase();
      headers_blocked_from = $realtime + 4.0 * period_ns;
      if (round == 2) begin
        // scan test holds test_mode high, and the pin alone keeps the fabric in reset
        @(negedge hclk);
        test_mode = 1'b1;
        repeat (2 + random.below(4)) @(posedge hclk);
        @(negedge hclk);
        test_mode = 1'b0;
      end
      repeat (3 + random.below(6)) @(posedge hclk);
      operations_left = 0;
      case (round)
        0: begin
          reference.note_attributes(next_attributes);
          release_fabric_with(1, AXI_ATTR_ADDRESS, next_attributes, value);
          expect_register(AXI_ATTR_ADDRESS, next_attributes, "AXI_ATTR written in the first cycle");
          expect_register(CTRL_ADDRESS, 0, "CTRL after fabric reset");
        end
        1: begin
          // the copy of the counters is in its reset state when this read is served
          release_fabric_with(0, OPS_ACCEPTED_ADDRESS, 0, value);
          if (value !== 32'd0)
            reference.fail($sformatf("OPS_ACCEPTED read in the first cycle after the fabric reset gives %0d", value));
          expect_register(AXI_ATTR_ADDRESS, 0, "AXI_ATTR after fabric reset");
          expect_register(CTRL_ADDRESS, 0, "CTRL after fabric reset");
          wait_ns(snapshot_bound_ns());
          ahb_read_register(STATUS_ADDRESS, value);
          if (value[0] !== 1'b0)
            reference.fail($sformatf("STATUS reads %08h after a fabric reset, before any control write", value));
          program_attributes(next_attributes);
        end
        default: begin
          // ENABLE set in the first cycle with the attributes at their reset value
          next_attributes = 0;
          reference.known_attributes = 0;
          headers_blocked_from = -1.0;
          send(20);
          release_fabric_with(1, CTRL_ADDRESS, 1, value);
          expect_register(CTRL_ADDRESS, 1, "CTRL written in the first cycle");
        end
      endcase

      // operations in flight finish under the attributes they were accepted with
      wait_outstanding_zero();
      reference.known_attributes = next_attributes;
      if (round != 2) begin
        ahb_read_register(STATUS_ADDRESS, value);
        if (value[0] !== 1'b0)
          reference.fail($sformatf("STATUS reads %08h after a fabric reset", value));
        headers_blocked_from = -1.0;
        send(1);
        enable_with_deadline("ENABLE set after the fabric reset");
      end
      send(60);
      drain("after fabric reset");
      check_counters($sformatf("fabric reset %0d", round));
    end
  endtask

  // Each reset is held for exactly its minimum length in mid-traffic, at a
  // random point of the snapshot and control handshakes, and the engine must
  // then run on as if the reset had been long.
  task automatic pulse_core_reset(int cycles);
    assert_core_reset_at_random_phase();
    #(cycles * period_ns);
    rst_n = 1'b1;
    note_core_release();
  endtask

  // hreset_n falls and rises at a falling edge of hclk, so it is low at
  // exactly this many rising edges.
  task automatic pulse_fabric_reset(int cycles, bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] result);
    @(posedge hclk);
    fabric_assert_request = 1;
    @(posedge hclk);
    headers_blocked_from = fabric_assert_time + 4.0 * period_ns;
    release_fabric_with(write, address, data, result, cycles - 1);
  endtask

  task automatic run_reset_minimum();
    int core_cycles_low = core_reset_minimum;
    int fabric_cycles_low = fabric_reset_minimum;
    bit [31:0] attributes = reference.known_attributes;
    bit [31:0] value;

    // shorter lengths can be given to try the design below its minimum
    void'($value$plusargs("core_reset_cycles=%d", core_cycles_low));
    void'($value$plusargs("fabric_reset_cycles=%d", fabric_cycles_low));
    line_mode = LINE_POOL;
    build_lines(12, 3);
    memory.read_latency_min = 1;
    memory.read_latency_max = 80;
    memory.write_latency_min = 1;
    memory.write_latency_max = 20;
    memory.reorder = 1;
    memory.arready_low = 10;
    response_ready_low = 10;
    match_percent = 60;
    other_traffic = 20;

    // CORE RESET
    for (int round = 0; round < 8; round++) begin
      send(100000);
      core_cycles(60 + random.below(300));
      pulse_core_reset(core_cycles_low);
      core_cycles(40 + random.below(100));
      operations_left = 0;
      drain("after the shortest core reset");
      check_counters($sformatf("shortest core reset %0d", round));
      expect_register(CTRL_ADDRESS, 1, "CTRL after the shortest core reset");
      expect_register(AXI_ATTR_ADDRESS, attributes, "AXI_ATTR after the shortest core reset");
      check_status_idle(1, "after the shortest core reset");
    end

    // FABRIC RESET
    for (int round = 0; round < 6; round++) begin
      bit [31:0] next_attributes = (random.next() & AXI_ATTR_MASK) | 32'h0000_0001;
      send(100000);
      core_cycles(100 + random.below(300));
      reference.note_attributes(next_attributes);
      pulse_fabric_reset(fabric_cycles_low, 1, AXI_ATTR_ADDRESS, next_attributes, value);
      operations_left = 0;
      expect_register(AXI_ATTR_ADDRESS, next_attributes, "AXI_ATTR written in the first cycle after the shortest fabric reset");
      expect_register(CTRL_ADDRESS, 0, "CTRL after the shortest fabric reset");
      wait_outstanding_zero();
      reference.known_attributes = next_attributes;
      attributes = next_attributes;
      ahb_read_register(STATUS_ADDRESS, value);
      if (value[0] !== 1'b0)
        reference.fail($sformatf("STATUS reads %08h after the shortest fabric reset", value));
      headers_blocked_from = -1.0;
      send(1);
      enable_with_deadline("ENABLE set after the shortest fabric reset");
      send(60);
      drain("after the shortest fabric reset");
      check_counters($sformatf("shortest fabric reset %0d", round));
    end
  endtask

  task automatic check_live_counter(bit [11:0] address, int kind, int slack, string name);
    bit [31:0] value;
    int number = ahb_number;
    int low;
    int high;
    ahb_read_register(address, value);
    low = count_before(kind, ahb_end_time[number] - snapshot_bound_ns());
    high = count_before(kind, ahb_end_time[number]) + slack;
    reference.note($sformatf("%s read %0d, end %0.3f, range %0d to %0d", name, value, ahb_end_time[number], low, high));
    if (value < low || value > high)
      reference.fail($sformatf("%s reads %0d during traffic, expected %0d to %0d", name, value, low, high));
    if (counter_seen.exists(address) && value < counter_seen[address])
      reference.fail($sformatf("%s stepped back from %0d to %0d", name, counter_seen[address], value));
    counter_seen[address] = value;
  endtask

  task automatic run_registers();
    bit [31:0] value;
    bit [31:0] attributes;
    bit [11:0] unmapped[6] = '{12'h02c, 12'h030, 12'h100, 12'h7fc, 12'hffc, 12'h006};
    expect_register(ID_ADDRESS, {24'h435701, 8'(entries)}, "ID");
    expect_register(CTRL_ADDRESS, 1, "CTRL");
    ahb_write_register(ID_ADDRESS, 32'hffff_ffff);
    expect_register(ID_ADDRESS, {24'h435701, 8'(entries)}, "ID after a write");

    // fields
    program_attributes(32'hffff_ffff);
    expect_register(AXI_ATTR_ADDRESS, AXI_ATTR_MASK, "AXI_ATTR all ones");
    attributes = 32'h0a5a_05a5 & AXI_ATTR_MASK;
    program_attributes(32'h0a5a_05a5);
    expect_register(AXI_ATTR_ADDRESS, attributes, "AXI_ATTR pattern");
    ahb_write_register(CTRL_ADDRESS, 32'hffff_fffe);
    expect_register(CTRL_ADDRESS, 0, "CTRL cleared");
    ahb_write_register(CTRL_ADDRESS, 32'hffff_ffff);
    expect_register(CTRL_ADDRESS, 1, "CTRL set");
    wait_ns(header_bound_ns() + transit_ns());
    reference.known_attributes = attributes;

    // accesses that are not decoded
    ahb_write_register(CTRL_ADDRESS, 0, 3'd0);
    ahb_write_register(CTRL_ADDRESS, 0, 3'd1);
    ahb_write_register(CTRL_ADDRESS + 12'd2, 0, 3'd1);
    expect_register(CTRL_ADDRESS, 1, "CTRL after byte and halfword writes");
    expect_register(CTRL_ADDRESS, 0, "CTRL byte read", 3'd0);
    expect_register(AXI_ATTR_ADDRESS, 0, "AXI_ATTR halfword read", 3'd1);
    ahb_write_register(AXI_ATTR_ADDRESS, 0, 3'd0);
    expect_register(AXI_ATTR_ADDRESS, attributes, "AXI_ATTR after a byte write");
    ahb_write_register(AXI_ATTR_ADDRESS + 12'd1, 0, 3'd2);
    expect_register(AXI_ATTR_ADDRESS, attributes, "AXI_ATTR after a misaligned word write");
    expect_register(AXI_ATTR_ADDRESS + 12'd1, 0, "misaligned AXI_ATTR read");
    foreach (unmapped[i]) begin
      ahb_write_register(unmapped[i], 32'hffff_ffff);
      expect_register(unmapped[i], 0, $sformatf("unmapped %03h", unmapped[i]));
    end
    for (bit [11:0] address = STATUS_ADDRESS; address <= SET_CONFLICTS_ADDRESS; address += 4)
      ahb_write_register(address, 32'h5555_5555);
    check_status_idle(1, "idle");
    check_counters("before traffic");

    // counters and STATUS during traffic
    line_mode = LINE_POOL;
    build_lines(6, 3);
    memory.read_latency_min = 20;
    memory.read_latency_max = 120;
    memory.write_latency_min = 1;
    memory.write_latency_max = 20;
    memory.reorder = 1;
    match_percent = 60;
    read_error_percent = 10;
    write_error_percent = 10;
    other_traffic = 30;
    send(400);
    for (int i = 0; i < 14; i++) begin
      core_cycles(30 + random.below(100));
      check_live_counter(OPS_ACCEPTED_ADDRESS, 4, 0, "OPS_ACCEPTED");
      check_live_counter(OPS_MATCHED_ADDRESS, 1, response_buffer, "OPS_MATCHED");
      check_live_counter(OPS_MISMATCHED_ADDRESS, 0, response_buffer, "OPS_MISMATCHED");
      check_live_counter(READ_ERRORS_ADDRESS, 2, response_buffer, "READ_ERRORS");
      check_live_counter(WRITE_ERRORS_ADDRESS, 3, response_buffer, "WRITE_ERRORS");
      ahb_read_register(STATUS_ADDRESS, value);
      if (value[0] !== 1'b1 || value[2] !== 1'b0 || value[14:8] > entries || value[1] != (value[14:8] != 0)
          || value[31:15] != 0 || value[7:3] != 0)
        reference.fail($sformatf("STATUS reads %08h during traffic", value));
    end
    drain("register traffic");
    check_counters("after traffic");

    // writes to read-only registers during a full-rate stream change nothing
    line_mode = DISTINCT_SETS;
    memory.read_latency_min = 8;
    memory.read_latency_max = 40;
    read_error_percent = 0;
    write_error_percent = 0;
    other_traffic = 0;
    send(400);
    core_cycles(60);
    headers_must_flow = 1;
    for (int i = 0; i < 32; i++) begin
      bit [11:0] address = i % 9 == 0 ? ID_ADDRESS : STATUS_ADDRESS + 12'(4 * random.below(8));
      ahb_write_register(address, 32'(random.next()) & 32'hffff_fffe);
      core_cycles(random.below(12));
    end
    headers_must_flow = 0;
    drain("read-only writes");
    expect_register(CTRL_ADDRESS, 1, "CTRL after writes to read-only registers");
    expect_register(AXI_ATTR_ADDRESS, attributes, "AXI_ATTR after writes to read-only registers");
    check_counters("read-only writes");
    check_status_idle(1, "after traffic");
    ahb_write_register(CTRL_ADDRESS, 0);
    check_status_idle(0, "disabled");
    ahb_write_register(CTRL_ADDRESS, 1);
    check_status_idle(1, "enabled");
  endtask

  // Settings as a run starts with them, for a case that follows another one
  // in the same run.
  function automatic void plain_traffic();
    memory.read_latency_min = 4;
    memory.read_latency_max = 24;
    memory.write_latency_min = 1;
    memory.write_latency_max = 12;
    memory.round_trip = 0;
    memory.shorten_percent = 0;
    memory.reorder = 0;
    memory.arready_low = 0;
    memory.awready_low = 0;
    memory.wready_low = 0;
    memory.rvalid_gap = 0;
    memory.bvalid_gap = 0;
    memory.hold_reads = 0;
    memory.hold_writes = 0;
    memory.reads_in_order = 0;
    response_ready_low = 0;
    response_hold = 0;
    valid_gap = 0;
    pause_after_header = 0;
    other_traffic = 0;
    line_mode = DISTINCT_SETS;
    match_percent = 50;
    read_error_percent = 0;
    write_error_percent = 0;
    headers_blocked_from = -1.0;
    headers_must_flow = 0;
  endfunction

  // Waits to a quarter period after the next rising edge of clk, where the
  // bench has sampled that edge.
  task automatic next_cycle();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // A matched line completes inside a burst of R beats that arrive in AR
  // order, mismatches among them both before and after its own. Its RELEASE
  // must not wait for the burst, so a header for another line of its set,
  // taken 6 cycles after its B handshake, reads within the turnaround limit.
  task automatic run_release_order();
    bit [7:0] written_set = 8'h96;
    int first = accepted_operations.size();
    int hold_count = 45;
    cwe_operation written;
    cwe_operation waiter;
    longint written_b;
    longint start = cycle;
    plain_traffic();
    memory.write_latency_min = 1;
    memory.write_latency_max = 1;
    memory.hold_reads = 1;
    memory.reads_in_order = 1;

    // 40 on free sets alternating match and mismatch, the written line, 10 mismatches
    for (int i = 0; i < 40; i++)
      plans.push_back('{line_in_set(8'(i)), i % 2 == 0 ? 1 : 0, 1, 1});
    plans.push_back('{line_in_set(written_set), 1, 1, 1});
    for (int i = 40; i < 50; i++)
      plans.push_back('{line_in_set(8'(i)), 0, 1, 1});
    send(51);

    // R beats held until the written line's read and 44 others wait
    while (accepted_operations.size() <= first + 40)
      next_cycle();
    written = accepted_operations[first + 40];
    while (written.ar_cycle < 0 || memory.reads.size() < hold_count) begin
      next_cycle();
      if (cycle - start > 2000) begin
        reference.fail($sformatf("release_order: only %0d reads waiting", memory.reads.size()));
        finish_test();
      end
    end
    memory.hold_reads = 0;

    // header for another line of the set offered 5 cycles after the B handshake
    while (written.b_cycle < 0 && cycle - start < 4000)
      next_cycle();
    if (written.b_cycle < 0) begin
      reference.fail($sformatf("release_order: no B handshake for %s", reference.describe(written)));
      finish_test();
    end
    written_b = written.b_cycle;
    while (cycle < written_b + 5)
      next_cycle();
    plans.push_back('{line_in_set(written_set), -1, 8, 1});
    send(1);
    while (accepted_operations.size() <= first + 51 && cycle - written_b < 200)
      next_cycle();
    if (accepted_operations.size() <= first + 51) begin
      reference.fail("release_order: header for the written line's set not accepted");
      finish_test();
    end
    waiter = accepted_operations[first + 51];
    while (waiter.ar_cycle < 0 && cycle - written_b < 200)
      next_cycle();
    $display("FIGURE release_turnaround_cycles %0d", waiter.ar_cycle - written_b);
    if (waiter.ar_cycle < 0 || waiter.ar_cycle - written_b > turnaround_limit)
      reference.fail($sformatf("release_order: AR of %s (header at B + %0d) %0d cycles after the B handshake of %s at cycle %0d, limit %0d",
                               reference.describe(waiter), waiter.accept_cycle - written_b, waiter.ar_cycle - written_b,
                               reference.describe(written), written_b, turnaround_limit));
    drain("release order");
    memory.reads_in_order = 0;
    check_counters("release order");
  endtask

  // Mismatches on free sets return in consecutive cycles from about the B
  // handshake of a written line, with a header for its set waiting behind it.
  // Their RELEASEs completed later, so the written line's goes first and the
  // waiter's turnaround is judged by the general turnaround bound. The burst
  // is moved over a few cycles around the B handshake from round to round.
  task automatic run_release_backlog();
    int burst = 20;
    int samples = turnaround_samples;
    bit [7:0] written_set = 8'h69;
    plain_traffic();
    memory.write_latency_min = 1;
    memory.write_latency_max = 1;
    for (int offset = -6; offset <= 6; offset += 2) begin
      for (int i = 1; i <= burst; i++)
        plans.push_back('{line_in_set(8'(i + 16)), 0, 111 + offset - 3 * i, 1});
      plans.push_back('{line_in_set(written_set), 1, 20, 1});
      plans.push_back('{line_in_set(written_set), -1, 20, 1});
      send(burst + 2);
      drain("release backlog");
    end
    if (turnaround_samples - samples < 7)
      reference.fail($sformatf("release_backlog: %0d turnaround samples", turnaround_samples - samples));
    check_counters("release backlog");
  endtask

  // Written lines on free sets have their B responses held until all of them
  // wait, and mismatches on other free sets have their R beats held. The B
  // responses are then let go back to back while the R beats go one every
  // 4 cycles, and new headers arrive at full rate. The line table falls
  // behind with the RELEASEs, and bready must fall and rise again without
  // losing a completion. R beats 2 or 3 cycles apart among the B burst are
  // avoided, because the compare decision of a mismatch can then come more
  // than decision_max cycles after its R beat.
  task automatic run_b_backpressure();
    int writes = 24;
    int mismatches = 12;
    int read_gap = 4;
    int stream = 40;
    int offsets[4] = '{0, 3, -3, 1};
    int falls = bready_falls;
    longint low_total = bready_low_total;
    int samples = turnaround_samples;
    plain_traffic();
    bready_low_run_max = 0;
    memory.write_latency_min = 1;
    memory.write_latency_max = 1;
    foreach (offsets[round]) begin
      int first = accepted_operations.size();
      int total = writes + mismatches + stream;
      int set = 8'h40;
      int written = 0;
      longint start = cycle;

      // written lines, B held
      memory.hold_writes = 1;
      for (int i = 0; i < writes; i++)
        plans.push_back('{line_in_set(8'(set++)), 1, 1, 1});
      send(writes);
      while (memory.write_responses.size() < writes) begin
        next_cycle();
        if (cycle - start > 3000) begin
          reference.fail($sformatf("b_backpressure: only %0d B responses waiting", memory.write_responses.size()));
          finish_test();
        end
      end

      // mismatches, R held
      memory.hold_reads = 1;
      for (int i = 0; i < mismatches; i++)
        plans.push_back('{line_in_set(8'(set++)), 0, 1, 1});
      send(mismatches);
      while (memory.reads.size() < mismatches) begin
        next_cycle();
        if (cycle - start > 3000) begin
          reference.fail($sformatf("b_backpressure: only %0d reads waiting", memory.reads.size()));
          finish_test();
        end
      end

      // release with the stream at full rate
      for (int i = 0; i < stream; i++)
        plans.push_back('{line_in_set(8'(set++)), -1, -1, -1});
      send(stream);
      fork
        begin
          repeat (offsets[round] < 0 ? -offsets[round] : 0)
            next_cycle();
          memory.hold_writes = 0;
        end
        begin
          repeat (offsets[round] > 0 ? offsets[round] : 0)
            next_cycle();
          for (int i = 0; i < mismatches; i++) begin
            memory.hold_reads = 0;
            next_cycle();
            memory.hold_reads = 1;
            repeat (read_gap - 1)
              next_cycle();
          end
          memory.hold_reads = 0;
        end
      join
      drain("b_backpressure");

      // every write completed once, with its response
      if (accepted_operations.size() != first + total)
        reference.fail($sformatf("b_backpressure: %0d headers accepted, %0d sent", accepted_operations.size() - first, total));
      for (int i = first; i < accepted_operations.size(); i++) begin
        cwe_operation operation = accepted_operations[i];
        if (operation.response_cycle < 0)
          reference.fail($sformatf("b_backpressure: no response for %s", reference.describe(operation)));
        if (operation.writes)
          written++;
        if (operation.writes && (operation.b_cycle < 0 || operation.response_cycle <= operation.b_cycle))
          reference.fail($sformatf("b_backpressure: %s responded at cycle %0d, B handshake at cycle %0d",
                                   reference.describe(operation), operation.response_cycle, operation.b_cycle));
      end
      if (written < writes)
        reference.fail($sformatf("b_backpressure: only %0d written lines", written));
    end
    $display("FIGURE bready_low_max_cycles %0d", bready_low_run_max);
    $display("FIGURE bready_low_cycles %0d", bready_low_total - low_total);
    $display("FIGURE bready_falls %0d", bready_falls - falls);
    $display("FIGURE bready_low_after_b_max %0d", bready_after_b_max);
    $display("FIGURE bready_fall_handshakes_min %0d", bready_fall_handshakes_min);
    if (bready_falls == falls)
      reference.fail("b_backpressure: m_axi_bready never fell");
    check_counters("b_backpressure");
  endtask

  // Rewriting CTRL with the ENABLE already applied must leave a full-rate
  // stream untouched.
  task automatic run_control_reload();
    int first;
    int writes = 30;
    longint window_end;
    longint gap_max = 0;
    plain_traffic();
    memory.read_latency_min = 8;
    memory.read_latency_max = 40;
    memory.write_latency_min = 1;
    memory.write_latency_max = 8;
    send(100000);
    core_cycles(80);
    first = accept_cycles.size();

    // writes 30 to 70 hclk cycles apart, counted between the ends of their data phases
    for (int i = 0; i < writes; i++) begin
      ahb_write_register(CTRL_ADDRESS, 1);
      repeat (27 + random.below(41))
        @(posedge hclk);
    end
    window_end = cycle;
    operations_left = 0;
    drain("control reload");

    for (int i = first + 1; i < accept_cycles.size() && accept_cycles[i] <= window_end; i++) begin
      longint gap = accept_cycles[i] - accept_cycles[i - 1];
      if (gap > gap_max)
        gap_max = gap;
      if (gap > 4)
        reference.fail($sformatf("control_reload: headers accepted at cycles %0d and %0d, %0d cycles apart, while CTRL was rewritten with 1",
                                 accept_cycles[i - 1], accept_cycles[i], gap));
    end
    $display("FIGURE control_reload_header_gap_max %0d", gap_max);
    check_counters("control reload");
  endtask

  // A fabric reset far longer than the snapshot loop, with the core running.
  // The read that follows it may return 0 or a fresh snapshot, never the one
  // that was in transit when the reset began.
  task automatic run_snapshot_after_fabric_reset();
    bit [31:0] attributes = reference.known_attributes;
    int first = accept_cycles.size();
    int reads = 24;
    int numbers[$];
    bit [11:0] addresses[3] = '{OPS_ACCEPTED_ADDRESS, OPS_MISMATCHED_ADDRESS, OPS_MATCHED_ADDRESS};
    int kinds[3] = '{4, 0, 1};
    string names[3] = '{"OPS_ACCEPTED", "OPS_MISMATCHED", "OPS_MATCHED"};
    real released;
    plain_traffic();
    memory.read_latency_min = 40;
    memory.read_latency_max = 120;
    memory.write_latency_min = 1;
    memory.write_latency_max = 8;
    send(100000);

    // hreset_n falls one cycle after the 39th header handshake, for 60 hclk cycles
    while (accept_cycles.size() < first + 39)
      next_cycle();
    if (cycle != accept_cycles[first + 38])
      reference.fail("snapshot_after_fabric_reset: the reset missed its cycle");
    @(posedge clk);
    #0.05;
    hreset_n = 1'b0;
    fabric_assert_time = $realtime;
    headers_blocked_from = fabric_assert_time + 4.0 * period_ns;
    reference.note("hreset_n falls");
    operations_left = 0;
    repeat (60)
      @(posedge hclk);
    fabric_release_request = 1;
    @(negedge hclk);
    released = $realtime;

    // Reads back to back from the first edge after the fabric synchronizer
    // releases, over one snapshot bound, because the old snapshot can land a
    // few cycles after the first read. The response counters go on counting
    // through the reset, so an old snapshot shows in them even where the last
    // header was counted before it was captured.
    repeat (2)
      @(posedge hclk);
    for (int i = 0; i < reads; i++) begin
      numbers.push_back(ahb_number);
      ahb_queue.push_back('{ahb_number, 1'b1, 1'b0, addresses[i % 3], 3'd2, 2'b10, 32'h0});
      ahb_number++;
    end
    while (!ahb_results.exists(numbers[reads - 1]))
      @(posedge hclk);
    foreach (numbers[i]) begin
      real end_time = ahb_end_time[numbers[i]];
      int kind = kinds[i % 3];
      int slack = kind == 4 ? 0 : response_buffer;
      int low = count_before(kind, end_time - snapshot_bound_ns());
      int high = count_before(kind, end_time) + slack;
      bit [31:0] value = ahb_results[numbers[i]];
      reference.note($sformatf("%s read %0d, end %0.3f, range %0d to %0d", names[i % 3], value, end_time, low, high));
      if (value != 0 && (value < low || value > high))
        reference.fail($sformatf("snapshot_after_fabric_reset: %s reads %0d %0.1f ns after hreset_n rose, expected 0 or %0d to %0d",
                                 names[i % 3], value, end_time - released, low, high));
      // a snapshot taken after the reset holds every event before the rise
      if (end_time - released >= snapshot_reload_ns() && value < count_before(kind, released))
        reference.fail($sformatf("snapshot_after_fabric_reset: %s reads %0d %0.1f ns after hreset_n rose, expected a snapshot taken after the reset, at least %0d",
                                 names[i % 3], value, end_time - released, count_before(kind, released)));
    end

    // back to the programmed state
    program_attributes(attributes);
    wait_outstanding_zero();
    reference.known_attributes = attributes;
    headers_blocked_from = -1.0;
    send(1);
    enable_with_deadline("ENABLE set after the long fabric reset");
    send(40);
    drain("snapshot after fabric reset");
    check_counters("snapshot after fabric reset");
  endtask

  // Non-zero attributes are applied and reads are long when the fabric reset
  // falls. The set resent after the reset carries AXI_ATTR's reset value, so
  // once software sets ENABLE again the next header waits for every operation
  // from before the reset and is issued with the reset-value attributes.
  task automatic run_attributes_after_fabric_reset();
    bit [31:0] value;
    plain_traffic();
    memory.read_latency_min = 150;
    memory.read_latency_max = 300;
    memory.write_latency_min = 1;
    memory.write_latency_max = 20;
    memory.reorder = 1;
    for (int round = 0; round < 2; round++) begin
      bit [31:0] attributes = (32'(random.next()) & AXI_ATTR_MASK) | 32'h0010_0001;
      int first;
      int after;
      int waiting = 0;
      longint last_completion = -1;

      // attributes applied with the engine idle
      program_attributes(attributes);
      wait_ns(header_bound_ns() + transit_ns());
      reference.known_attributes = attributes;
      reference.attributes_known = 1;
      first = accepted_operations.size();
      send(100000);
      core_cycles(200 + random.below(100));

      // reset in mid-traffic, the header at the pin still offered
      assert_fabric_reset_at_random_phase();
      headers_blocked_from = $realtime + 4.0 * period_ns;
      operations_left = 0;
      repeat (3 + random.below(4))
        @(posedge hclk);
      reference.known_attributes = 0;
      after = accepted_operations.size();
      send(40);
      if (round == 0)
        release_fabric_with(1, CTRL_ADDRESS, 1, value);
      else begin
        fabric_release_request = 1;
        repeat (4 + random.below(8))
          @(posedge hclk);
        ahb_write_register(CTRL_ADDRESS, 1);
      end
      headers_blocked_from = -1.0;
      for (int i = first; i < after; i++)
        if (accepted_operations[i].final_cycle < 0)
          waiting++;
      if (waiting == 0)
        reference.fail("attributes_after_fabric_reset: no operation from before the reset in flight when ENABLE was set");
      drain("attributes after fabric reset");

      // headers only after the last operation from before the reset completed
      for (int i = first; i < after; i++)
        if (accepted_operations[i].final_cycle > last_completion)
          last_completion = accepted_operations[i].final_cycle;
      if (accepted_operations.size() <= after)
        reference.fail("attributes_after_fabric_reset: no header accepted after ENABLE was set");
      else if (accepted_operations[after].accept_cycle <= last_completion)
        reference.fail($sformatf("attributes_after_fabric_reset: header of %s accepted at cycle %0d while operations from before the reset were in flight (last completion at cycle %0d)",
                                 reference.describe(accepted_operations[after]), accepted_operations[after].accept_cycle,
                                 last_completion));
      for (int i = after; i < accepted_operations.size(); i++) begin
        cwe_operation operation = accepted_operations[i];
        if (operation.read_attributes != 0 || (operation.aw_cycle >= 0 && operation.write_attributes != 0))
          reference.fail($sformatf("attributes_after_fabric_reset: %s issued with AR %03h AW %03h after the reset, expected 0",
                                   reference.describe(operation), operation.read_attributes, operation.write_attributes));
      end
      expect_register(AXI_ATTR_ADDRESS, 0, "AXI_ATTR after fabric reset");
    end
    check_counters("attributes after fabric reset");
  endtask

  // A CTRL write that clears ENABLE and an AXI_ATTR write both land while an
  // equal control set is in transit, so one set brings both. Headers stop at
  // the edge at which it arrives, so every header taken before was taken at or
  // before that edge and must be issued with the old attributes. The headers
  // start at a full-rate stream from an idle engine, at every clk offset from
  // the writes, and the hclk phase drifts from trial to trial.
  task automatic run_attribute_arrival();
    int taken = 0;
    int held = 0;
    plain_traffic();
    memory.read_latency_min = 2;
    memory.read_latency_max = 10;
    memory.write_latency_min = 1;
    memory.write_latency_max = 4;
    match_percent = 60;
    for (int trial = 0; trial < 160; trial++) begin
      bit [31:0] old_attributes = reference.known_attributes;
      bit [31:0] new_attributes = (old_attributes ^ (trial % 2 ? 32'h0a5b_0c3d : 32'h0524_0a42)) & AXI_ATTR_MASK;
      int offset = trial % 40;
      int first;
      int numbers[3];
      real disabled_at;

      // writes queued together, headers offered from the chosen clk edge
      wait_outstanding_zero();
      core_cycles(trial % 3);
      #(0.1 * (trial % 7));
      first = accepted_operations.size();
      foreach (numbers[i])
        numbers[i] = ahb_number + i;
      ahb_queue.push_back('{numbers[0], 1'b1, 1'b1, CTRL_ADDRESS, 3'd2, 2'b10, 32'd1});
      ahb_queue.push_back('{numbers[1], 1'b1, 1'b1, CTRL_ADDRESS, 3'd2, 2'b10, 32'd0});
      ahb_queue.push_back('{numbers[2], 1'b1, 1'b1, AXI_ATTR_ADDRESS, 3'd2, 2'b10, new_attributes});
      ahb_number += 3;
      reference.note_attributes(new_attributes);
      core_cycles(offset);
      send(8);
      while (!ahb_results.exists(numbers[2]))
        @(posedge hclk);
      disabled_at = ahb_end_time[numbers[1]];
      headers_blocked_from = disabled_at + header_bound_ns() + transit_ns();
      wait_ns(headers_blocked_from - $realtime + period_ns);
      operations_left = 0;
      wait_outstanding_zero();

      // taken before the stop, so under the old value
      if (accepted_operations.size() > first)
        taken++;
      else
        held++;
      for (int i = first; i < accepted_operations.size(); i++) begin
        cwe_operation operation = accepted_operations[i];
        if (operation.read_attributes != old_attributes[11:0]
            || (operation.aw_cycle >= 0 && operation.write_attributes != old_attributes[27:16]))
          reference.fail($sformatf("attribute_arrival: %s accepted at cycle %0d before ENABLE was cleared, issued with AR %03h AW %03h, expected %03h %03h",
                                   reference.describe(operation), operation.accept_cycle, operation.read_attributes,
                                   operation.write_attributes, old_attributes[11:0], old_attributes[27:16]));
      end

      // the new value once nothing is in flight
      reference.known_attributes = new_attributes;
      headers_blocked_from = -1.0;
      first = accepted_operations.size();
      if (presented == null)
        send(1);
      enable_with_deadline("ENABLE set after an attribute change");
      wait_outstanding_zero();
      if (accepted_operations.size() <= first)
        reference.fail("attribute_arrival: no header accepted after ENABLE was set again");
      else if (accepted_operations[first].read_attributes != new_attributes[11:0])
        reference.fail($sformatf("attribute_arrival: %s issued with AR %03h after the change, expected %03h",
                                 reference.describe(accepted_operations[first]), accepted_operations[first].read_attributes,
                                 new_attributes[11:0]));
    end
    $display("FIGURE attribute_arrival_trials_taken %0d", taken);
    $display("FIGURE attribute_arrival_trials_held %0d", held);
    if (taken == 0 || held == 0)
      reference.fail("attribute_arrival: the offsets did not reach both sides of the stop");
    check_counters("attribute arrival");
  endtask

  // MAIN

  function automatic void finish_test();
    $display("FIGURE operations %0d", reference.total_responses);
    if (turnaround_samples > 0) begin
      $display("FIGURE turnaround_samples %0d", turnaround_samples);
      $display("FIGURE turnaround_over_backlog_max %0d", turnaround_over_backlog_max);
    end
    if (reference.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", reference.errors);
    $finish;
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": run_throughput(0);
      "workload_at_bound", "at_bound": run_throughput(1);
      "latency": run_latency();
      "same_line": run_same_line();
      "set_conflict": run_set_conflict();
      // The error traffic rides on the throttle run, because sign-off takes at most twelve runs.
      "throttle": begin
        run_throttle();
        run_axi_errors();
      end
      "axi_errors", "errors": run_axi_errors();
      "entries_full": run_entries_full();
      "enable_between_beats": run_enable_between_beats();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "reset_minimum": run_reset_minimum();
      "registers": run_registers();
      "release_order": run_release_order();
      "release_backlog": run_release_backlog();
      "b_backpressure": run_b_backpressure();
      "control_reload": run_control_reload();
      "snapshot_after_fabric_reset": run_snapshot_after_fabric_reset();
      "attributes_after_fabric_reset": run_attributes_after_fabric_reset();
      "attribute_arrival": run_attribute_arrival();
      default: reference.fail({"unknown test ", name});
    endcase
  endtask

  // A run can chain tests (+test=same_line,release_order). The first name
  // alone seeds the random numbers, so that it runs as it does on its own.
  function automatic void split_tests(string list);
    int start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list.getc(i) == ",") begin
        if (i > start)
          tests.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    if (tests.size() == 0)
      tests.push_back("workload");
  endfunction

  initial begin
    string name;
    void'($value$plusargs("test=%s", test));
    split_tests(test);
    name = tests[0];
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new({32'(seed), 8'(name.len()), 8'(name.getc(0)), 8'(name.getc(name.len() - 1))});
    reference = new;
    reference.verbose = $test$plusargs("trace");
    void'($value$plusargs("ahb_seq=%d", ahb_seq_percent));
    trace_ahb = $test$plusargs("trace_ahb");
    void'($value$plusargs("error_limit=%d", reference.error_limit));
    memory = new(reference, random);
    for (int s = 0; s < 256; s++)
      for (int l = 0; l < 2; l++)
        distinct_lines[s][l] = line_in_set(s);
    bring_up(random.next());
    foreach (tests[i])
      run_test(tests[i]);
    drain("end");
    check_memory();
    finish_test();
  end

  // WATCHDOG
  initial begin
    #1_000_000;
    reference.fail("watchdog: the run did not finish in 1 ms");
    finish_test();
  end

endmodule
