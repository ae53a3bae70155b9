module rdv_tb;
  import rdv_model_pkg::*;

  // TIMING LIMITS
  localparam int LATENCY = 11;            // uncontended, header transfer to verdict transfer
  localparam int LATENCY_LIMIT = 12;
  localparam int RESET_REACH = 5;         // edges from rst_n seen low to quiet ports
  localparam int PORTS_SHUT = 4;          // first edge of a reset on which no port may transfer
  localparam int RELEASE_CYCLES = 4;
  localparam int STRETCH_CYCLES = 8;
  localparam int SWEEP_CYCLES = 256;
  localparam int READY_TIMEOUT = 1000;    // after the earliest allowed rise of hdr_ready
  localparam int BIST_TIMEOUT = 20000;
  localparam int BIST_IDLE_CYCLES = 2569; // bist_mode raised in operation to bist_done
  localparam int INFLIGHT_LIMIT = 40;     // ring of at most 24 plus both skid buffers
  localparam int VBUF_DEPTH = 12;         // verdict ring of rdv_top at its default depth
  localparam int ERROR_LIMIT = 12;
  localparam int SCAN_RATIO = 10;         // scan_clk period in clk periods

  // DUT PORTS
  logic         clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hdr_valid = 1'b0;
  logic         hdr_ready;
  logic [127:0] hdr_data = '0;
  logic         verdict_valid;
  logic         verdict_ready = 1'b1;
  logic [63:0]  verdict_data;
  logic         slowpath_valid;
  logic         slowpath_ready = 1'b1;
  logic [127:0] slowpath_data;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;
  logic         bist_mode = 1'b0;
  logic         bist_done;
  logic         bist_fail;

  rdv_top dut (
    .clk            (clk),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_data       (hdr_data),
    .verdict_valid  (verdict_valid),
    .verdict_ready  (verdict_ready),
    .verdict_data   (verdict_data),
    .slowpath_valid (slowpath_valid),
    .slowpath_ready (slowpath_ready),
    .slowpath_data  (slowpath_data),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bist_mode      (bist_mode),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // CLOCKS
  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns * 0.5) clk = ~clk;
  end

  // Scan clock
  initial begin
    #(period_ns * 0.25);
    forever #(period_ns * SCAN_RATIO * 0.5) scan_clk = ~scan_clk;
  end

  // RANDOM NUMBERS
  // Own generators keep every run repeatable whatever the simulator's seed.
  int unsigned test_state = 32'h1234_5678;
  int unsigned drive_state = 32'h8765_4321;

  function automatic int unsigned random_word();
    test_state = test_state ^ (test_state << 13);
    test_state = test_state ^ (test_state >> 17);
    test_state = test_state ^ (test_state << 5);
    return test_state;
  endfunction

  function automatic int unsigned drive_word();
    drive_state = drive_state ^ (drive_state << 13);
    drive_state = drive_state ^ (drive_state >> 17);
    drive_state = drive_state ^ (drive_state << 5);
    return drive_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % unsigned'(limit));
  endfunction

  // BENCH STATE
  RdvModel model = new();
  string test_name = "workload";
  longint cycle = 0;
  longint cycle_limit = 200000;
  longint trace_first = 0;                // +trace_first and +trace_last print the ports
  longint trace_last = -1;
  int errors = 0;

  typedef struct {
    logic [127:0] data;
    bit isolated;
    int case_code;
    int case_credit;
    string case_text;
    int idle_before;                      // empty cycles forced ahead of the offer
  } send_t;

  send_t send_queue[$];
  send_t offer;
  int offered = 0;
  int taken = 0;
  int gap_percent = 0;

  int verdict_ready_percent = 100;
  int slowpath_ready_percent = 100;
  bit verdict_hold = 0;
  bit slowpath_hold = 0;
  int ready_run = 0;                      // cycles left in the current ready run
  bit random_runs = 0;

  // Monitor results that the tests read
  bit checks_on = 0;
  bit quiet = 0;                          // reset, BIST or sweep: no port may be active
  bit waiting_kept = 0;                   // quiet for BIST, where verdicts and requests already waiting may leave
  longint bist_edge_cycle = -1;           // first edge of the last bist_mode high that sampled it at 1
  bit reset_armed = 0;
  longint reset_seen_cycle = 0;
  longint reset_last_low = -1000;
  longint ready_allowed = 0;
  longint ready_rise_cycle = 0;
  longint first_accept_after_reset = -1;
  int verdicts_seen = 0;
  int slowpaths_seen = 0;
  int in_flight = 0;
  int max_in_flight = 0;
  int max_hit_latency = 0;
  longint accept_cycles[$];
  longint verdict_cycles[$];
  logic [127:0] slowpath_log[$];
  longint bist_done_cycle = -1;
  int bist_low_run = 0;
  int bist_high_run = 0;

  // Port activity of the last reset, as edges from edge 0: hdr_ready, verdict_valid, slowpath_valid
  bit reset_window = 0;
  int port_last_high[3];
  int port_last_transfer[3];

  // ERRORS
  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR cycle %0d (%0.1f ns): %s", cycle, $realtime, text);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors in test %s, stopped", errors, test_name);
      $finish;
    end
  endfunction

  // HEADER DRIVER
  always @(negedge clk) begin
    if (hdr_valid && taken == offered)
      hdr_valid = 1'b0;
    if (!hdr_valid && send_queue.size() != 0 && send_queue[0].idle_before > 0) begin
      send_t head;
      head = send_queue.pop_front();
      head.idle_before--;
      send_queue.push_front(head);
    end else if (!hdr_valid && send_queue.size() != 0 && !(gap_percent != 0 && drive_word() % 100 < gap_percent)) begin
      offer = send_queue.pop_front();
      hdr_data = offer.data;
      hdr_valid = 1'b1;
      offered++;
    end

    // Random ready runs
    if (random_runs) begin
      if (ready_run == 0) begin
        ready_run = 1 + int'(drive_word() % 200);
        verdict_ready_percent = drive_word() % 4 == 0 ? 0 : 100;
        slowpath_ready_percent = drive_word() % 4 == 0 ? 0 : 100;
      end
      ready_run--;
    end
    verdict_ready = !verdict_hold && drive_word() % 100 < verdict_ready_percent;
    slowpath_ready = !slowpath_hold && drive_word() % 100 < slowpath_ready_percent;
  end

  // MONITOR
  logic         previous_verdict_stall = 1'b0;
  logic [63:0]  previous_verdict_data;
  logic         previous_slowpath_stall = 1'b0;
  logic [127:0] previous_slowpath_data;
  logic         previous_bist_done = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      $display("BENCH FAIL: watchdog");
      $finish;
    end

    // Reset tracking
    if (!rst_n) begin
      reset_last_low = cycle;
      if (!reset_armed && (!quiet || waiting_kept)) begin
        reset_armed = 1;
        reset_seen_cycle = cycle;
        ready_allowed = cycle + STRETCH_CYCLES + SWEEP_CYCLES;
        reset_window = !scan_mode;
        port_last_high = '{-1, -1, -1};
        port_last_transfer = '{-1, -1, -1};
      end
      if (cycle + 1 + RELEASE_CYCLES + SWEEP_CYCLES > ready_allowed)
        ready_allowed = cycle + 1 + RELEASE_CYCLES + SWEEP_CYCLES;
    end
    if (bist_mode && cycle + 1 + SWEEP_CYCLES > ready_allowed)
      ready_allowed = cycle + 1 + SWEEP_CYCLES;
    if (reset_armed && cycle >= reset_seen_cycle + (scan_mode ? SCAN_RATIO * (RESET_REACH + 1) : RESET_REACH)) begin
      reset_armed = 0;
      checks_on = 1;
      enter_quiet();
    end

    // bist_mode raised in operation. One edge is allowed for the input
    // register and one for hdr_ready before the ports must be quiet. The
    // tables are cleared in the model on the first edge, so a header taken
    // on that edge is classified as the sweep after BIST will leave them.
    bist_high_run = bist_mode ? bist_high_run + 1 : 0;
    if (bist_high_run == 1) begin
      bist_edge_cycle = cycle;
      model.clear_tables();
    end
    if (checks_on && !quiet && !reset_armed && bist_high_run >= 3)
      enter_quiet(1);

    if (quiet && hdr_ready) begin
      if (!rst_n || bist_mode || cycle < ready_allowed)
        fail($sformatf("hdr_ready is 1 with rst_n %0d and bist_mode %0d, the sweep allows it from cycle %0d", rst_n,
                       bist_mode, ready_allowed));
      quiet = 0;
      waiting_kept = 0;
      ready_rise_cycle = cycle;
    end

    if (reset_window && !reset_armed && !quiet)
      reset_window = 0;
    if (reset_window)
      watch_reset_ports();

    if (quiet) begin
      if (hdr_ready || !waiting_kept && (verdict_valid || slowpath_valid))
        fail($sformatf("port active in reset or sweep: hdr_ready %0d verdict_valid %0d slowpath_valid %0d",
                       hdr_ready, verdict_valid, slowpath_valid));
      if (waiting_kept)
        monitor_streams();
      if (rst_n && !bist_mode && cycle > ready_allowed + (scan_mode ? SCAN_RATIO * (SWEEP_CYCLES + READY_TIMEOUT) : READY_TIMEOUT)) begin
        fail("hdr_ready never rose after reset");
        ready_allowed = cycle;
      end
    end else if (checks_on) begin
      monitor_streams();
    end

    monitor_bist();

    if (cycle >= trace_first && cycle <= trace_last)
      $display("trace %0d rst_n %0d bist %0d/%0d/%0d hdr %0d/%0d %032h verdict %0d/%0d %016h slow %0d/%0d %032h",
               cycle, rst_n, bist_mode, bist_done, bist_fail, hdr_valid, hdr_ready, hdr_data, verdict_valid,
               verdict_ready, verdict_data, slowpath_valid, slowpath_ready, slowpath_data);

    previous_verdict_stall = verdict_valid && !verdict_ready;
    previous_verdict_data = verdict_data;
    previous_slowpath_stall = slowpath_valid && !slowpath_ready;
    previous_slowpath_data = slowpath_data;
    previous_bist_done = bist_done;
  end

  // Edges are counted from edge 0, the first that samples rst_n low, until
  // hdr_ready rises after the sweep. The core runs on scan_clk in scan mode,
  // so those resets are left to the quiet check.
  function automatic void watch_reset_ports();
    int edge_number = int'(cycle - reset_seen_cycle);
    logic [2:0] high = {slowpath_valid, verdict_valid, hdr_ready};
    logic [2:0] moved = {slowpath_valid && slowpath_ready, verdict_valid && verdict_ready, hdr_valid && hdr_ready};
    string names[3] = '{"header", "verdict", "slow-path request"};

    for (int port = 0; port < 3; port++) begin
      if (high[port])
        port_last_high[port] = edge_number;
      if (moved[port])
        port_last_transfer[port] = edge_number;
      if (moved[port] && edge_number >= PORTS_SHUT)
        fail($sformatf("%s transferred on edge %0d of a reset, the ports are shut from edge %0d", names[port],
                       edge_number, PORTS_SHUT));
    end
  endfunction

  // A reset drops everything in flight. BIST keeps what waits at the ports.
  function automatic void enter_quiet(bit keep_waiting = 0);
    quiet = 1;
    waiting_kept = keep_waiting;
    first_accept_after_reset = -1;
    if (keep_waiting)
      return;
    model.clear();
    slowpath_log.delete();
    in_flight = 0;
  endfunction

  function automatic void monitor_streams();
    string problem;
    Expected item;

    // Valid and data hold until the transfer, unless a reset is on its way.
    if (!reset_armed && cycle > reset_last_low + 1) begin
      if (previous_verdict_stall && (!verdict_valid || verdict_data != previous_verdict_data))
        fail($sformatf("verdict changed while stalled: valid %0d data %016h, was %016h", verdict_valid, verdict_data,
                       previous_verdict_data));
      if (previous_slowpath_stall && (!slowpath_valid || slowpath_data != previous_slowpath_data))
        fail($sformatf("slow-path request changed while stalled: valid %0d data %032h, was %032h", slowpath_valid,
                       slowpath_data, previous_slowpath_data));
    end

    if (verdict_valid && verdict_ready) begin
      problem = model.check_verdict(verdict_data, item);
      if (problem != "" && item != null && item.case_text != "")
        fail($sformatf("%s (%s)", problem, item.case_text));
      else if (problem != "")
        fail(problem);
      else if (item.case_credit != CREDIT_ANY && credit_value(verdict_data[7:0]) != item.case_credit)
        fail($sformatf("packet %0d (%s): verdict credit %0d, the directed case gives %0d", item.index, item.case_text,
                       credit_value(verdict_data[7:0]), item.case_credit));
      if (problem == "" && item.accept_cycle == bist_edge_cycle && cycle < ready_allowed)
        fail($sformatf("packet %0d (%s) was taken on the edge on which bist_mode rose and answered at cycle %0d, before the sweep after BIST could end (cycle %0d)",
                       item.index, item.case_text, cycle, ready_allowed));
      verdicts_seen++;
      verdict_cycles.push_back(cycle);
      in_flight--;
      if (item != null && problem == "" && item.code <= CODE_OUTSIDE) begin
        int latency = int'(cycle - item.accept_cycle);
        if (latency > max_hit_latency)
          max_hit_latency = latency;
        if (item.isolated && latency != LATENCY)
          fail($sformatf("packet %0d alone in the block took %0d cycles, the specification gives %0d", item.index,
                         latency, LATENCY));
      end
    end

    if (slowpath_valid && slowpath_ready) begin
      problem = model.check_slowpath(slowpath_data, item);
      if (problem != "")
        fail(problem);
      slowpaths_seen++;
      slowpath_log.push_back(slowpath_data);
    end

    if (hdr_valid && hdr_ready) begin
      taken++;
      item = model.accept(hdr_data, cycle);
      item.isolated = offer.isolated;
      item.case_code = offer.case_code;
      item.case_credit = offer.case_credit;
      item.case_text = offer.case_text;
      accept_cycles.push_back(cycle);
      if (first_accept_after_reset < 0)
        first_accept_after_reset = cycle;
      if (offer.case_code != CODE_ANY && item.code != offer.case_code)
        fail($sformatf("the model gives %s where the directed case (%s) gives %s", code_name(item.code),
                       offer.case_text, code_name(offer.case_code)));
      if (offer.case_credit != CREDIT_ANY && credit_value(item.credit) != offer.case_credit)
        fail($sformatf("the model gives credit %0d where the directed case (%s) gives %0d", credit_value(item.credit),
                       offer.case_text, offer.case_credit));
      in_flight++;
      if (in_flight > max_in_flight)
        max_in_flight = in_flight;
      if (in_flight > INFLIGHT_LIMIT)
        fail($sformatf("%0d packets in flight, hdr_ready did not fall when the ring filled", in_flight));
    end
  endfunction

  // BIST outputs: bist_fail never rises with good memories, and bist_done
  // stays until bist_mode falls and is 0 in functional operation.
  function automatic void monitor_bist();
    bist_low_run = bist_mode ? 0 : bist_low_run + 1;
    if (!checks_on)
      return;
    if (bist_fail)
      fail("bist_fail is 1");
    if (!bist_mode && bist_low_run > 8 && bist_done && cycle > reset_last_low + RESET_REACH + 8)
      fail("bist_done is 1 with bist_mode at 0");
    if (bist_mode && previous_bist_done && !bist_done && rst_n && cycle > reset_last_low + RESET_REACH + 8)
      fail("bist_done fell while bist_mode is 1");
    if (bist_mode && bist_done && !previous_bist_done)
      bist_done_cycle = cycle;
  endfunction

  // TEST HELPERS
  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic send(logic [127:0] data, int case_code = CODE_ANY, string case_text = "", bit isolated = 0);
    send_t item;
    item.data = data;
    item.isolated = isolated;
    item.case_code = case_code;
    item.case_credit = CREDIT_ANY;
    item.case_text = case_text;
    item.idle_before = 0;
    send_queue.push_back(item);
  endtask

  // Queue hit or queue operation whose verdict must show this credit
  task automatic send_credit(logic [127:0] data, int case_code, int credit, string case_text);
    send_t item;
    item.data = data;
    item.isolated = 0;
    item.case_code = case_code;
    item.case_credit = credit;
    item.case_text = case_text;
    item.idle_before = 0;
    send_queue.push_back(item);
  endtask

  // The header is offered after exactly this many cycles with hdr_valid at 0.
  task automatic send_after(int idle, logic [127:0] data, int case_code, string case_text);
    send_t item;
    item.data = data;
    item.isolated = 0;
    item.case_code = case_code;
    item.case_credit = CREDIT_ANY;
    item.case_text = case_text;
    item.idle_before = idle;
    send_queue.push_back(item);
  endtask

  task automatic wait_ready();
    while (!checks_on || quiet || reset_armed)
      step();
  endtask

  task automatic start_up(bit with_bist = 0);
    rst_n = 1'b0;
    bist_mode = with_bist;
    step(10);
    rst_n = 1'b1;
    if (!with_bist)
      wait_ready();
  endtask

  task automatic pulse_reset(int length);
    rst_n = 1'b0;
    step(length);
    rst_n = 1'b1;
  endtask

  function automatic bit sent_all();
    return send_queue.size() == 0 && taken == offered;
  endfunction

  task automatic drain(int limit = 6000);
    int waited = 0;
    while (!(sent_all() && model.drained() && !reset_armed && !quiet)) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("drain timed out: %0d to send, %0d verdicts and %0d slow-path requests outstanding",
                       send_queue.size() + offered - taken, model.pending.size(),
                       model.slow[0].size() + model.slow[1].size() + model.slow[2].size() + model.slow[3].size()));
        return;
      end
    end
  endtask

  task automatic wait_taken(int count);
    while (taken < count)
      step();
  endtask

  task automatic send_isolated(logic [127:0] data, int case_code = CODE_ANY, string case_text = "");
    drain();
    step(20);
    send(data, case_code, case_text, 1);
    drain();
  endtask

  function automatic void open_readies();
    random_runs = 0;
    verdict_hold = 0;
    slowpath_hold = 0;
    verdict_ready_percent = 100;
    slowpath_ready_percent = 100;
  endfunction

  // Peer with a given tag and set bits [7:2] in a given partition.
  function automatic logic [27:0] make_peer(int partition, logic [19:0] tag, logic [5:0] set_high);
    logic [27:0] peer = {tag, set_high, 2'b00};
    peer[1:0] = 2'(partition) ^ partition_of(peer);
    return peer;
  endfunction

  // Peer in a given partition and set, the tag adjusted in bits [9:8].
  function automatic logic [27:0] make_set_peer(int partition, logic [19:0] tag, logic [7:0] set);
    logic [27:0] peer = {tag, set};
    peer[9:8] = peer[9:8] ^ 2'(partition) ^ partition_of(peer);
    return peer;
  endfunction

  int handle_count = 0;

  function automatic logic [31:0] next_handle();
    handle_count++;
    return 32'h4000_0000 + 32'(handle_count);
  endfunction

  function automatic logic [127:0] data_to(logic [27:0] peer, logic [9:0] queue, logic [23:0] psn);
    return data_header(peer, queue, psn, 8'(random_word()), next_handle(), 24'(random_word()));
  endfunction

  // Reserved bits of configuration packets are filled at random.
  function automatic logic [127:0] scatter(logic [127:0] header);
    header[59:58] = 2'(random_word());
    header[23:19] = 5'(random_word());
    return header;
  endfunction

  function automatic logic [127:0] install(logic [27:0] peer, int way, logic [9:0] queue, logic [23:0] psn);
    return scatter(config_header(OP_INSTALL, peer, 2'(way), queue, psn, 11'(random_word()), 8'(random_word()),
                                 next_handle()));
  endfunction

  function automatic logic [127:0] invalidate(logic [27:0] peer, int way);
    return scatter(config_header(OP_INVALIDATE, peer, 2'(way), 10'(random_word()), 24'(random_word()),
                                 11'(random_word()), 8'(random_word()), next_handle()));
  endfunction

  function automatic logic [127:0] queue_write(logic [9:0] queue, logic [10:0] msn, logic [7:0] credit);
    return scatter(config_header(OP_QUEUE_WRITE, 28'(random_word()), 2'(random_word()), queue, 24'(random_word()),
                                 msn, credit, next_handle()));
  endfunction

  function automatic logic [127:0] credit_add(logic [9:0] queue, logic [7:0] amount);
    return scatter(config_header(OP_CREDIT_ADD, 28'(random_word()), 2'(random_word()), queue, 24'(random_word()),
                                 11'(random_word()), amount, next_handle()));
  endfunction

  // Expected PSN of an installed peer, from the model.
  function automatic logic [23:0] expected_of(logic [27:0] peer);
    int way = model.lookup(peer);
    return way < 0 ? 24'd0 : model.entry_of(peer, way).expected;
  endfunction

  function automatic real rate(longint first_cycle, longint last_cycle, int count);
    return last_cycle == first_cycle ? 0.0 : real'(count) / real'(last_cycle - first_cycle);
  endfunction

  // PEER POOLS
  // Peer k is in partition k mod 4; sets differ within a partition.
  logic [27:0] pool_peer[64];
  logic [9:0]  pool_queue[64];
  logic [23:0] pool_psn[64];

  task automatic make_pool(int count, logic [19:0] tag, logic [9:0] first_queue, int queue_count);
    for (int k = 0; k < count; k++) begin
      pool_peer[k] = make_peer(k % 4, tag ^ 20'(k / 4), 6'(k / 4 + 7));
      pool_queue[k] = first_queue + 10'(k % queue_count);
      pool_psn[k] = 24'(random_word());
    end
  endtask

  task automatic install_pool(int count);
    for (int k = 0; k < count; k++)
      send(install(pool_peer[k], k / 16 % 4, pool_queue[k], pool_psn[k]), CODE_CONFIG, "pool install");
    drain();
  endtask

  // WORKLOAD
  // Distinct peers, header i to partition i mod 4 and to bank i mod 4, with
  // data that alternates between 0101 and 1010 patterns.
  task automatic test_workload();
    localparam int PEERS = 256;
    localparam int HEADERS = 4000;
    localparam int SETTLE = 500;
    logic [27:0] peer[PEERS];
    logic [9:0]  queue[PEERS];
    logic [23:0] psn[PEERS];
    longint start_cycle;
    longint end_cycle;
    real start_ns;
    real end_ns;

    start_up();
    for (int k = 0; k < PEERS; k++) begin
      bit odd = k[0];
      peer[k] = make_peer(k % 4, odd ? 20'hAAAAA : 20'h55555, 6'(k / 4) ^ (odd ? 6'h2A : 6'h15));
      queue[k] = {8'(k / 4) ^ (odd ? 8'hAA : 8'h55), 2'(k % 4)};
      psn[k] = odd ? 24'hAAAAAA : 24'h555555;
      send(install(peer[k], k / 4 % 4, queue[k], psn[k]), CODE_CONFIG, "workload install");
    end
    for (int k = 0; k < PEERS; k++)
      send(queue_write(queue[k], k[0] ? 11'h2AA : 11'h555, k[0] ? 8'hAA : 8'h55), CODE_CONFIG, "workload queue");
    drain();
    step(20);

    max_hit_latency = 0;
    accept_cycles.delete();
    for (int i = 0; i < HEADERS; i++) begin
      int k = i % PEERS;
      bit odd = i[0];
      send(data_header(peer[k], queue[k], psn[k], odd ? 8'hAA : 8'h55, {odd ? 16'hAAAA : 16'h5555, 16'(i)},
                       odd ? 24'hAAAAAA : 24'h555555), CODE_NEW, "workload");
      psn[k] = psn[k] + 24'd1;
    end
    drain(HEADERS * 4);

    start_cycle = accept_cycles[SETTLE];
    end_cycle = accept_cycles[HEADERS - SETTLE];
    start_ns = (real'(start_cycle) - 0.5) * period_ns;
    end_ns = (real'(end_cycle) - 0.5) * period_ns;
    $display("FIGURE headers_per_cycle %0.4f", rate(start_cycle, end_cycle, HEADERS - 2 * SETTLE));
    $display("FIGURE latency_cycles %0d", max_hit_latency);
    $display("FIGURE virus_start_ns %0.1f", start_ns);
    $display("FIGURE virus_end_ns %0.1f", end_ns);
    if (end_cycle - start_cycle > HEADERS - 2 * SETTLE)
      fail($sformatf("workload took %0d cycles for %0d headers, the specification gives one a cycle",
                     end_cycle - start_cycle, HEADERS - 2 * SETTLE));
    if (max_hit_latency > LATENCY_LIMIT)
      fail($sformatf("workload latency %0d cycles exceeds the limit of %0d", max_hit_latency, LATENCY_LIMIT));
    else if (max_hit_latency != LATENCY)
      fail($sformatf("workload latency %0d cycles, the specification gives %0d", max_hit_latency, LATENCY));

    // Idle tail
    step(50);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    step(2000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
  endtask

  // WINDOW EDGES
  // Directed runs come from tests/cases/window.hex. Each 64-bit word is one
  // run of headers of one peer:
  //   [63:60] peer slot 0 to 7
  //   [59:56] verdict code of every header of the run, F for no expectation
  //   [55:48] number of headers
  //   [47:40] PSN step between them, two's complement
  //   [23:0]  PSN of the first header, as an offset from the slot's installed PSN
  // The list ends at the first word with a count of zero.
  localparam logic [23:0] SLOT_PSN[8] = '{24'h000100, 24'hFFFFC0, 24'h7FFFF0, 24'h123456,
                                         24'h000000, 24'hFFFFFF, 24'h800000, 24'h3FFFFF};

  logic [63:0] case_lines[512];

  // Every bitmap bit of every way of every partition is set, read back as a
  // duplicate and shifted out, with tags, PSNs and queues of one pattern.
  task automatic bitmap_walk(logic [19:0] tag, logic [23:0] psn, logic [9:0] queue);
    logic [27:0] peer[16];
    logic [9:0] queue_of[16];
    for (int index = 0; index < 16; index++) begin
      int way = index / 4;
      peer[index] = make_set_peer(index % 4, tag ^ 20'(way << 4), 8'hE7);
      queue_of[index] = queue ^ 10'(index << 6);
      send(install(peer[index], way, queue_of[index], psn), CODE_CONFIG, "walk install");
    end
    for (int pass = 0; pass < 2; pass++)
      for (int distance = 1; distance < 64; distance++)
        for (int index = 0; index < 16; index++)
          send(data_to(peer[index], queue_of[index], psn + 24'(distance)), pass == 0 ? CODE_NEW : CODE_DUPLICATE,
               "bitmap walk");
    for (int index = 0; index < 16; index++)
      send(data_to(peer[index], queue_of[index], psn), CODE_NEW, "walk advance of 64");
    for (int index = 0; index < 16; index++)
      send(data_to(peer[index], queue_of[index], psn + 24'd64), CODE_NEW, "walk after the advance");
    drain(10000);
  endtask

  task automatic test_window();
    logic [27:0] peer[8];
    logic [9:0] queue[8];

    start_up();
    for (int slot = 0; slot < 8; slot++) begin
      peer[slot] = make_peer(slot % 4, 20'h0C0DE + 20'(slot), 6'(slot * 5));
      queue[slot] = 10'h040 + 10'(slot * 9);
      send(install(peer[slot], slot / 4 + 1, queue[slot], SLOT_PSN[slot]), CODE_CONFIG, "window install");
    end
    drain();

    foreach (case_lines[index])
      case_lines[index] = '0;
    $readmemh("tests/cases/window.hex", case_lines);
    if (case_lines[0][55:48] == 8'd0)
      fail("tests/cases/window.hex is missing or empty");
    for (int index = 0; index < 512 && case_lines[index][55:48] != 8'd0; index++) begin
      int slot = int'(case_lines[index][63:60]);
      int code = int'(case_lines[index][59:56]);
      int count = int'(case_lines[index][55:48]);
      logic [23:0] stride = 24'(signed'(case_lines[index][47:40]));
      logic [23:0] psn = SLOT_PSN[slot % 8] + case_lines[index][23:0];
      for (int number = 0; number < count; number++) begin
        send(data_to(peer[slot % 8], queue[slot % 8], psn), code, $sformatf("window.hex word %0d", index));
        psn = psn + stride;
      end
      if (index % 8 == 7)
        step(1 + random_below(4));
    end
    drain();

    bitmap_walk(20'h55555, 24'h555555, 10'h155);
    bitmap_walk(20'hAAAAA, 24'hAAAAAA, 10'h2AA);

    // Multipath reorder: blocks of PSNs shuffled, with repeats and strays,
    // interleaved over four peers.
    for (int round = 0; round < 8; round++) begin
      logic [23:0] block[4][$];
      foreach (block[slot])
        block[slot].delete();
      for (int slot = 4; slot < 8; slot++) begin
        logic [23:0] base = expected_of(peer[slot]);
        int length = 16 + random_below(40);
        for (int offset = 0; offset < length; offset++)
          block[slot - 4].push_back(base + 24'(offset));
        for (int index = length - 1; index > 0; index--) begin
          int other = random_below(index + 1);
          logic [23:0] swap = block[slot - 4][index];
          block[slot - 4][index] = block[slot - 4][other];
          block[slot - 4][other] = swap;
        end
        for (int repeat_count = random_below(8); repeat_count > 0; repeat_count--)
          block[slot - 4].insert(random_below(block[slot - 4].size()), base + 24'(random_below(length)));
        block[slot - 4].insert(random_below(block[slot - 4].size()), base + 24'd64 + 24'(random_below(8)));
      end
      while (block[0].size() + block[1].size() + block[2].size() + block[3].size() != 0) begin
        int slot = random_below(4);
        if (block[slot].size() != 0)
          send(data_to(peer[slot + 4], queue[slot + 4], block[slot].pop_front()));
      end
      drain();
    end

    for (int idle = 0; idle < 4; idle++) begin
      case_run_advance(idle);
      case_behind(idle);
    end
    case_behind_edge(24'h123456);
    case_behind_edge(24'h900000);
    case_behind_edge(24'hFFFFF0);

    send_isolated(data_to(peer[0], queue[0], expected_of(peer[0])), CODE_NEW, "window isolated");
  endtask

  // SAME PEER AND SAME SET
  task automatic test_same_peer();
    logic [27:0] single[4];                // forwarding chain, one per partition
    logic [27:0] member[5];                // one set of partition 2, member 4 never installed
    logic [27:0] other[3];
    logic [9:0] queue_of[logic [27:0]];
    logic [23:0] next[logic [27:0]];
    logic [27:0] mix[$];

    start_up();
    for (int partition = 0; partition < 4; partition++) begin
      single[partition] = make_peer(partition, 20'h51000 + 20'(partition), 6'h11);
      queue_of[single[partition]] = 10'h100 + 10'(partition * 5);
    end
    for (int index = 0; index < 5; index++) begin
      member[index] = make_set_peer(2, 20'h5E700 + 20'(index * 16), 8'hB3);
      queue_of[member[index]] = 10'h200 + 10'(index);
    end
    for (int index = 0; index < 3; index++) begin
      other[index] = make_peer(index == 2 ? 3 : index, 20'h0E000 + 20'(index), 6'h2C);
      queue_of[other[index]] = 10'h300 + 10'(index * 4);
    end
    foreach (single[index]) begin
      next[single[index]] = 24'(random_word());
      send(install(single[index], index, queue_of[single[index]], next[single[index]]), CODE_CONFIG, "install");
    end
    for (int index = 0; index < 4; index++) begin
      next[member[index]] = 24'(random_word());
      send(install(member[index], index, queue_of[member[index]], next[member[index]]), CODE_CONFIG, "install");
    end
    next[member[4]] = 24'd0;
    foreach (other[index]) begin
      next[other[index]] = 24'(random_word());
      send(install(other[index], 3, queue_of[other[index]], next[other[index]]), CODE_CONFIG, "install");
    end
    drain();

    // One peer back to back: in order, swapped pairs, then descending
    for (int number = 0; number < 64; number++) begin
      send(data_to(single[0], queue_of[single[0]], next[single[0]]), CODE_NEW, "burst in order");
      next[single[0]]++;
    end
    for (int number = 0; number < 16; number++) begin
      send(data_to(single[0], queue_of[single[0]], next[single[0]] + 24'd1), CODE_NEW, "burst swapped");
      send(data_to(single[0], queue_of[single[0]], next[single[0]]), CODE_NEW, "burst swapped");
      send(data_to(single[0], queue_of[single[0]], next[single[0]]), CODE_DUPLICATE, "burst repeat");
      next[single[0]] += 24'd2;
    end
    for (int number = 39; number >= 0; number--)
      send(data_to(single[0], queue_of[single[0]], next[single[0]] + 24'(number)), CODE_NEW, "burst descending");
    next[single[0]] += 24'd40;
    drain();

    // Distance two and three between headers of one peer
    for (int number = 0; number < 48; number++) begin
      logic [27:0] peer = single[number % 2];
      send(data_to(peer, queue_of[peer], next[peer]), CODE_NEW, "distance two");
      next[peer]++;
    end
    for (int number = 0; number < 48; number++) begin
      logic [27:0] peer = single[number % 3 + 1];
      send(data_to(peer, queue_of[peer], next[peer]), CODE_NEW, "distance three");
      next[peer]++;
    end
    drain();

    // Same set, different peers, with a missing member and other partitions
    for (int pattern = 0; pattern < 5; pattern++) begin
      mix.delete();
      for (int number = 0; number < 40; number++)
        case (pattern)
          0: mix.push_back(member[number % 2]);
          1: mix.push_back(member[number % 4]);
          2: mix.push_back(member[number / 2 % 4]);
          3: mix.push_back(member[number % 2 == 0 ? number / 2 % 4 : 4]);
          default: mix.push_back(number % 2 == 0 ? member[number / 2 % 4] : other[number / 2 % 3]);
        endcase
      foreach (mix[index]) begin
        logic [27:0] peer = mix[index];
        send(data_to(peer, queue_of[peer], next[peer]), peer == member[4] ? CODE_MISS : CODE_NEW, "same set");
        next[peer]++;
      end
      drain();
    end

    // Random mix of all of them
    for (int number = 0; number < 800; number++) begin
      int pick = random_below(12);
      logic [27:0] peer = pick < 4 ? single[pick] : pick < 9 ? member[pick - 4] : other[pick - 9];
      int kind = random_below(100);
      if (kind < 65) begin
        send(data_to(peer, queue_of[peer], next[peer]));
        next[peer]++;
      end else if (kind < 85) begin
        send(data_to(peer, queue_of[peer], next[peer] + 24'(1 + random_below(5))));
      end else begin
        send(data_to(peer, queue_of[peer], next[peer] - 24'(1 + random_below(3))));
      end
    end
    drain();
    case_install_then_hit();
    case_peer_spacing();
    case_install_pressure();
    case_idle_write();
    send_isolated(data_to(member[1], queue_of[member[1]], 24'h0), CODE_ANY, "same set isolated");
  endtask

  // ONE HOT QUEUE, THEN ONE BANK
  task automatic test_hot_queue();
    localparam int PEERS = 64;
    localparam int HOT_HEADERS = 1200;
    localparam int BANK_HEADERS = 800;
    localparam int SETTLE = 200;
    localparam int BANK_ORDER[4] = '{2, 0, 1, 3};
    longint first_cycle;
    longint last_cycle;

    start_up();
    make_pool(PEERS, 20'h0B0B0, 10'h155, 1);
    install_pool(PEERS);
    send(queue_write(10'h155, 11'd100, 8'd0), CODE_CONFIG, "hot queue write");
    drain();

    accept_cycles.delete();
    verdict_cycles.delete();
    for (int i = 0; i < HOT_HEADERS; i++) begin
      int k = i % PEERS;
      send(data_to(pool_peer[k], pool_queue[k], pool_psn[k]), CODE_NEW, "hot queue");
      pool_psn[k]++;
    end
    drain(HOT_HEADERS * 4);
    first_cycle = accept_cycles[SETTLE];
    last_cycle = accept_cycles[HOT_HEADERS - SETTLE];
    $display("FIGURE hot_queue_headers_per_cycle %0.4f", rate(first_cycle, last_cycle, HOT_HEADERS - 2 * SETTLE));
    if (last_cycle - first_cycle != HOT_HEADERS - 2 * SETTLE)
      fail($sformatf("one hot queue: %0d headers took %0d cycles, expected one a cycle", HOT_HEADERS - 2 * SETTLE,
                     last_cycle - first_cycle));
    first_cycle = verdict_cycles[SETTLE];
    last_cycle = verdict_cycles[HOT_HEADERS - SETTLE];
    if (last_cycle - first_cycle != HOT_HEADERS - 2 * SETTLE)
      fail($sformatf("one hot queue: %0d verdicts took %0d cycles, expected one a cycle", HOT_HEADERS - 2 * SETTLE,
                     last_cycle - first_cycle));

    // Distinct queues, all in one bank, bank 2 first for the figure
    foreach (BANK_ORDER[order]) begin
      int bank = BANK_ORDER[order];
      for (int k = 0; k < PEERS; k++) begin
        pool_queue[k] = {8'(k * 3 + 1), 2'(bank)};
        send(install(pool_peer[k], k / 16 % 4, pool_queue[k], pool_psn[k]), CODE_CONFIG, "bank install");
      end
      drain();
      accept_cycles.delete();
      for (int i = 0; i < BANK_HEADERS; i++) begin
        int k = i % PEERS;
        send(data_to(pool_peer[k], pool_queue[k], pool_psn[k]), CODE_NEW, "one bank");
        pool_psn[k]++;
      end
      drain(BANK_HEADERS * 6);
      first_cycle = accept_cycles[SETTLE];
      last_cycle = accept_cycles[BANK_HEADERS - SETTLE];
      if (order == 0)
        $display("FIGURE one_bank_headers_per_cycle %0.4f", rate(first_cycle, last_cycle, BANK_HEADERS - 2 * SETTLE));
      if (2 * (BANK_HEADERS - 2 * SETTLE) < last_cycle - first_cycle - 2)
        fail($sformatf("bank %0d: %0d headers took %0d cycles, the specification gives at least one hit in two cycles",
                       bank, BANK_HEADERS - 2 * SETTLE, last_cycle - first_cycle));
    end
    send_isolated(data_to(pool_peer[5], pool_queue[5], expected_of(pool_peer[5])), CODE_NEW, "bank isolated");
  endtask

  // CONFIGURATION RACES
  task automatic test_config_race();
    logic [9:0] shared_queue = 10'h0E5;    // bank 1
    logic [9:0] near_queue = 10'h0F1;      // bank 1 as well
    logic [27:0] peer;
    logic [27:0] member[4];
    logic [9:0] member_queue[4];
    logic [23:0] next[4];

    start_up();

    // Barriers between hits of one queue from every partition
    make_pool(16, 20'h0C0A0, shared_queue, 1);
    for (int k = 12; k < 16; k++)
      pool_queue[k] = near_queue;
    install_pool(16);
    for (int round = 0; round < 40; round++) begin
      for (int count = 3 + random_below(10); count > 0; count--) begin
        int k = random_below(16);
        send(data_to(pool_peer[k], pool_queue[k], pool_psn[k] + 24'(random_below(3) == 0 ? 1 : 0)));
        pool_psn[k]++;
      end
      case (random_below(5))
        0: send(queue_write(shared_queue, 11'(random_word()), 8'(random_word())), CODE_CONFIG, "queue write race");
        1: send(queue_write(near_queue, 11'(random_word()), 8'(random_word())), CODE_CONFIG, "queue write race");
        2: begin
          send(credit_add(shared_queue, 8'(random_below(40))), CODE_CONFIG, "credit add race");
          send(credit_add(shared_queue, 8'(random_below(40))), CODE_CONFIG, "credit add race");
        end
        default: send(credit_add(shared_queue, 8'(random_word())), CODE_CONFIG, "credit add race");
      endcase
      if (random_below(4) == 0)
        drain();
    end
    drain();

    // Credit below -128 and above 127, shown clamped in the verdict
    peer = make_peer(3, 20'hC8ED1, 6'h01);
    send(install(peer, 2, 10'h3C0, 24'd5000), CODE_CONFIG, "credit install");
    send(queue_write(10'h3C0, 11'd0, 8'd0), CODE_CONFIG, "credit queue write");
    for (int number = 0; number < 140; number++)
      send(data_to(peer, 10'h3C0, 24'd5000 + 24'(number)), CODE_NEW, "credit run");
    send(credit_add(10'h3C0, 8'd100), CODE_CONFIG, "credit add from -140");
    send(credit_add(10'h3C0, 8'd200), CODE_CONFIG, "credit add above 127");
    send(data_to(peer, 10'h3C0, 24'd5140), CODE_NEW, "new above 127");
    send(credit_add(10'h3C0, 8'd0), CODE_CONFIG, "credit add zero");
    send(queue_write(10'h3C0, 11'd7, 8'h81), CODE_CONFIG, "credit write -127");
    send(data_to(peer, 10'h3C0, 24'd5141), CODE_NEW, "new at -127");
    send(data_to(peer, 10'h3C0, 24'd5142), CODE_NEW, "new at -128");
    send(queue_write(10'h3C0, 11'd9, 8'd120), CODE_CONFIG, "credit write 120");
    send(credit_add(10'h3C0, 8'd100), CODE_CONFIG, "credit add to 220");
    drain();

    // Message sequence wraps at 2048
    send(queue_write(10'h3C0, 11'd2045, 8'd3), CODE_CONFIG, "msn near wrap");
    for (int number = 0; number < 6; number++)
      send(data_to(peer, 10'h3C0, 24'd5143 + 24'(number)), CODE_NEW, "msn wrap");
    send(data_to(peer, 10'h3C0, 24'd5143), CODE_DUPLICATE, "msn after wrap");
    drain();

    // Queue mismatch changes nothing
    send(data_to(peer, 10'h3C1, 24'd5149), CODE_MALFORMED, "queue mismatch");
    send(data_to(peer, 10'h3C1, 24'd5150), CODE_MALFORMED, "queue mismatch");
    send(data_to(peer, 10'h3C0, 24'd5150), CODE_NEW, "bit left clear by mismatch");
    send(data_to(peer, 10'h3C0, 24'd5149), CODE_NEW, "window left by mismatch");
    drain();

    // Malformed types and opcodes
    for (int kind = 2; kind < 4; kind++) begin
      logic [127:0] header = data_to(peer, 10'h3C0, 24'd5151);
      header[127:126] = 2'(kind);
      send(header, CODE_MALFORMED, "type 2 or 3");
    end
    for (int opcode = 4; opcode < 16; opcode++)
      send(config_header(opcode, peer, 2'(opcode), 10'h3C0, 24'd5151, 11'd1, 8'd1, next_handle()), CODE_MALFORMED,
           "unknown opcode");
    send(data_to(peer, 10'h3C0, 24'd5151), CODE_NEW, "after malformed");
    drain();

    // Installs and invalidates in flight with data of the same set and peer
    for (int index = 0; index < 4; index++) begin
      member[index] = make_set_peer(1, 20'h1E500 + 20'(index * 16), 8'h33);
      member_queue[index] = 10'h010 + 10'(index * 4);
      next[index] = 24'(1000 * (index + 1));
    end
    send(install(member[0], 0, member_queue[0], next[0]), CODE_CONFIG, "set install");
    send(install(member[1], 1, member_queue[1], next[1]), CODE_CONFIG, "set install");
    send(data_to(member[0], member_queue[0], next[0]), CODE_NEW, "before invalidate");
    send(data_to(member[1], member_queue[1], next[1]), CODE_NEW, "other way");
    send(invalidate(member[0], 0), CODE_CONFIG, "invalidate in flight");
    send(data_to(member[0], member_queue[0], next[0] + 24'd1), CODE_MISS, "after invalidate");
    send(data_to(member[1], member_queue[1], next[1] + 24'd1), CODE_NEW, "other way");
    send(install(member[0], 2, member_queue[0], 24'd500), CODE_CONFIG, "install in flight");
    send(data_to(member[0], member_queue[0], 24'd500), CODE_NEW, "after install");
    send(data_to(member[0], member_queue[0], 24'd499), CODE_DUPLICATE, "behind new window");
    send(install(member[2], 1, member_queue[2], next[2]), CODE_CONFIG, "install over a peer");
    send(data_to(member[1], member_queue[1], next[1] + 24'd2), CODE_MISS, "overwritten peer");
    send(data_to(member[2], member_queue[2], next[2]), CODE_NEW, "new owner");
    send(install(member[0], 0, member_queue[3], 24'd7), CODE_CONFIG, "install with a new queue");
    send(data_to(member[0], member_queue[0], 24'd501), CODE_MALFORMED, "way 0 before way 2");
    send(data_to(member[0], member_queue[3], 24'd7), CODE_NEW, "way 0 before way 2");
    drain();

    // A tag installed twice: the lower way is used
    send(invalidate(member[0], 0), CODE_CONFIG, "clear way 0");
    send(install(member[3], 3, member_queue[3], 24'd300), CODE_CONFIG, "tag in way 3");
    send(install(member[3], 0, member_queue[3], 24'd100), CODE_CONFIG, "tag in way 0");
    send(data_to(member[3], member_queue[3], 24'd100), CODE_NEW, "lower way");
    send(data_to(member[3], member_queue[3], 24'd300), CODE_OUTSIDE, "lower way");
    send(invalidate(member[3], 0), CODE_CONFIG, "drop lower way");
    send(data_to(member[3], member_queue[3], 24'd300), CODE_NEW, "upper way");
    drain();

    // Random configuration traffic on one set
    for (int number = 0; number < 600; number++) begin
      int index = random_below(4);
      int kind = random_below(100);
      if (kind < 8) begin
        int way = random_below(4);
        send(install(member[index], way, member_queue[index], next[index]), CODE_CONFIG, "set install");
      end else if (kind < 14) begin
        send(invalidate(member[index], random_below(4)), CODE_CONFIG, "set invalidate");
      end else if (kind < 18) begin
        send(credit_add(member_queue[index], 8'(random_below(60))), CODE_CONFIG, "set credit add");
      end else begin
        logic [27:0] target = random_below(5) == 0 ? pool_peer[random_below(16)] : member[index];
        logic [23:0] psn = target == member[index] ? next[index] : 24'(random_word());
        send(data_to(target, target == member[index] ? member_queue[index] : pool_queue[0], psn));
        if (target == member[index])
          next[index] = next[index] + 24'(random_below(3));
      end
    end
    drain();
    case_queue_spacing();
    case_barrier_early();
    case_barrier_dispatch();
    send_isolated(data_to(peer, 10'h3C0, 24'd5152), CODE_NEW, "config isolated");
    test_credit_count();
  endtask

  // BACK-PRESSURE
  task automatic test_backpressure();
    start_up();
    make_pool(32, 20'h0BAC0, 10'h080, 6);
    install_pool(16);

    // Verdicts held for thousands of cycles
    verdict_hold = 1;
    for (int number = 0; number < 300; number++) begin
      int k = random_below(32);
      send(data_to(pool_peer[k], pool_queue[k], pool_psn[k]));
      pool_psn[k]++;
    end
    step(3000);
    if (hdr_ready)
      fail("hdr_ready is still 1 after 3000 cycles without verdict_ready");
    verdict_hold = 0;
    drain(4000);

    // Slow path held, verdicts open
    slowpath_hold = 1;
    for (int number = 0; number < 300; number++) begin
      int k = random_below(32);
      send(data_to(pool_peer[k], pool_queue[k], pool_psn[k]));
      pool_psn[k]++;
    end
    step(3000);
    if (hdr_ready)
      fail("hdr_ready is still 1 after 3000 cycles without slowpath_ready");
    slowpath_hold = 0;
    drain(4000);

    // Both held
    verdict_hold = 1;
    slowpath_hold = 1;
    for (int number = 0; number < 200; number++) begin
      int k = random_below(32);
      send(data_to(pool_peer[k], pool_queue[k], pool_psn[k]));
      pool_psn[k]++;
    end
    step(2000);
    verdict_hold = 0;
    slowpath_hold = 0;
    drain(4000);

    // Long random runs of each level
    random_runs = 1;
    for (int number = 0; number < 1500; number++) begin
      int k = random_below(32);
      send(data_to(pool_peer[k], pool_queue[k], pool_psn[k] + 24'(random_below(4) == 0 ? 2 : 0)));
      pool_psn[k]++;
    end
    wait_taken(taken + send_queue.size());
    open_readies();
    drain(4000);
    $display("FIGURE max_in_flight %0d", max_in_flight);
    case_slowpath_room();
    case_miss_queue_full();
    case_held_misses();
    send_isolated(data_to(pool_peer[2], pool_queue[2], expected_of(pool_peer[2])), CODE_NEW, "backpressure isolated");
  endtask

  // RESET IN MID-TRAFFIC
  task automatic send_mixed(int count, int peers);
    for (int number = 0; number < count; number++) begin
      int k = random_below(peers);
      send(data_to(pool_peer[k], pool_queue[k], pool_psn[k]));
      pool_psn[k]++;
    end
  endtask

  task automatic check_first_accept();
    step(2);
    if (first_accept_after_reset != ready_rise_cycle)
      fail($sformatf("header held through reset was taken at cycle %0d, hdr_ready rose at cycle %0d",
                     first_accept_after_reset, ready_rise_cycle));
  endtask

  task automatic test_reset_mid();
    start_up();
    make_pool(24, 20'h0E5E7, 10'h0C0, 8);
    install_pool(16);

    // One-cycle pulse while headers stream in
    send_mixed(400, 24);
    wait_taken(taken + 150);
    pulse_reset(1);
    wait_ready();
    check_first_accept();
    drain();

    // Verdicts and slow-path requests pile up, then a long reset
    install_pool(16);
    verdict_hold = 1;
    slowpath_hold = 1;
    send_mixed(60, 24);
    step(200);
    pulse_reset(40);
    step(10);
    verdict_hold = 0;
    slowpath_hold = 0;
    wait_ready();
    check_first_accept();
    drain();

    // Old peers are gone and queues start at zero
    for (int k = 0; k < 16; k++)
      send(data_to(pool_peer[k], pool_queue[k], pool_psn[k]), CODE_MISS, "old peer after reset");
    install_pool(16);
    send_mixed(100, 16);
    drain();

    // Reset during the sweep, and a reset with the slow path full
    pulse_reset(3);
    step(100);
    pulse_reset(1);
    wait_ready();
    install_pool(16);
    slowpath_hold = 1;
    send_mixed(200, 24);
    step(600);
    pulse_reset(1);
    slowpath_hold = 0;
    wait_ready();
    drain();
    install_pool(8);
    send_mixed(200, 8);
    drain();
    send_isolated(data_to(pool_peer[3], pool_queue[3], expected_of(pool_peer[3])), CODE_NEW, "reset isolated");
    test_reset_ports();
  endtask

  // RESET WHILE IDLE
  task automatic test_reset_idle();
    longint start;
    start_up();
    make_pool(16, 20'h01D1E, 10'h220, 4);
    install_pool(16);
    send_mixed(200, 16);
    drain();
    step(3000);

    pulse_reset(20);
    wait_ready();
    step(300);
    send_isolated(data_to(pool_peer[0], pool_queue[0], pool_psn[0]), CODE_MISS, "old peer after idle reset");
    install_pool(16);
    send_isolated(data_to(pool_peer[1], pool_queue[1], pool_psn[1]), CODE_NEW, "first hit after idle reset");
    pool_psn[1]++;
    send_mixed(300, 16);
    drain();
    step(2000);

    pulse_reset(1);
    wait_ready();
    step(1000);
    send_isolated(data_to(pool_peer[1], pool_queue[1], pool_psn[1]), CODE_MISS, "old peer after short reset");
    install_pool(16);
    send_mixed(300, 16);
    drain();

    // Core on scan_clk: the sweep takes 256 of its cycles. The clock is
    // switched only while rst_n is low.
    rst_n = 1'b0;
    step(20);
    scan_mode = 1'b1;
    step(50);
    rst_n = 1'b1;
    start = cycle;
    wait_ready();
    if (cycle - start < 10 * SWEEP_CYCLES)
      fail($sformatf("with scan_mode at 1, hdr_ready rose %0d cycles of clk after reset", cycle - start));
    rst_n = 1'b0;
    step(100);
    scan_mode = 1'b0;
    step(20);
    rst_n = 1'b1;
    wait_ready();
    install_pool(16);
    send_mixed(100, 16);
    drain();
  endtask

  // MEMORY BIST
  task automatic bist_probes(int count, string text);
    logic [19:0] tags[4] = '{20'hFFFFF, 20'h00000, 20'h55555, 20'hAAAAA};
    for (int number = 0; number < count; number++) begin
      logic [27:0] peer = {tags[number % 4], 8'(number * 37)};
      send(data_to(peer, 10'(number * 11), 24'(random_word())), CODE_MISS, text);
    end
  endtask

  task automatic bist_early(int cycles);
    rst_n = 1'b0;
    bist_mode = 1'b1;
    step(10);
    rst_n = 1'b1;
    bist_probes(1, "probe held through an early BIST stop");
    step(cycles);
    bist_mode = 1'b0;
    wait_ready();
    bist_probes(256, "probe after an early BIST stop");
    drain();
    make_pool(8, 20'h0B157, 10'h3F8, 8);
    install_pool(8);
    for (int k = 0; k < 8; k++)
      send(data_to(pool_peer[k], pool_queue[k], pool_psn[k]), CODE_NEW, "queue state after early stop");
    drain();
  endtask

  task automatic wait_bist_done(output longint waited);
    waited = 0;
    bist_done_cycle = -1;
    while (bist_done_cycle < 0 && waited < BIST_TIMEOUT) begin
      step();
      waited++;
    end
    if (bist_done_cycle < 0)
      fail($sformatf("bist_done did not rise within %0d cycles", BIST_TIMEOUT));
  endtask

  // bist_mode is high for exactly one cycle, on the edge that takes a header.
  // The partitions see the pulse as one cycle of BIST and sweep again, while
  // the header reaches the partition's issue register just ahead of it. A
  // second pulse, 256 cycles after the first, reaches the partitions on the
  // last address of that sweep and starts it once more. The header must wait
  // for both sweeps and then miss in the cleared table, so its slow-path
  // request reports no valid way.
  task automatic bist_pulse(int partition, int number);
    logic [27:0] peer = make_set_peer(partition, 20'hB1500 + 20'(number), 8'h90 + 8'(number * 5));

    drain();
    step(20);
    if (!hdr_ready)
      fail("hdr_ready is 0 before a bist_mode pulse");

    // The header is offered here rather than through the driver, so that it
    // is taken on the pulse's edge.
    offer.data = data_to(peer, 10'h1D0 + 10'(number), 24'(number * 3));
    offer.isolated = 0;
    offer.case_code = CODE_MISS;
    offer.case_credit = CREDIT_ANY;
    offer.case_text = "header on a one-cycle bist_mode pulse";
    offer.idle_before = 0;
    hdr_data = offer.data;
    hdr_valid = 1'b1;
    offered++;
    bist_mode = 1'b1;
    step();
    bist_mode = 1'b0;
    if (taken != offered)
      fail("the header on a bist_mode pulse was not taken on the pulse's edge");

    // Nothing else is offered until the sweeps end. test_bist_offer offers a
    // header straight after a pulse.
    step(SWEEP_CYCLES - 1);
    bist_mode = 1'b1;
    step();
    bist_mode = 1'b0;
    drain();
  endtask

  // A one-cycle bist_mode pulse in operation starts a sweep, and hdr_ready
  // must stay 0 until that sweep has ended. A header is then offered at
  // once, and it must get its verdict.
  task automatic test_bist_offer();
    logic [27:0] peer = make_set_peer(0, 20'hC1500, 8'h40);
    int early_ready = 0;

    start_up();
    drain();
    step(20);
    bist_mode = 1'b1;
    step();
    bist_mode = 1'b0;
    send(data_to(peer, 10'h2D0, 24'h000001), CODE_MISS, "header right after a one-cycle bist_mode pulse");
    for (int k = 0; k < SWEEP_CYCLES; k++) begin
      if (hdr_ready)
        early_ready++;
      step();
    end
    if (early_ready != 0)
      fail($sformatf("hdr_ready was 1 in %0d of the %0d cycles after a one-cycle bist_mode pulse", early_ready,
                     SWEEP_CYCLES));
    drain();
  endtask

  // The header is driven here rather than through the driver, so that it is
  // offered in the cycle in which bist_mode rises and taken on the first edge
  // that samples bist_mode at 1.
  task automatic offer_on_bist_edge(logic [127:0] data, int case_code, int case_credit, string case_text);
    if (!hdr_ready || hdr_valid || send_queue.size() != 0)
      fail($sformatf("%s: the header port is not free before bist_mode rises", case_text));
    offer.data = data;
    offer.isolated = 0;
    offer.case_code = case_code;
    offer.case_credit = case_credit;
    offer.case_text = case_text;
    offer.idle_before = 0;
    hdr_data = data;
    hdr_valid = 1'b1;
    offered++;
    bist_mode = 1'b1;
    step();
    if (taken != offered)
      fail($sformatf("%s: the header was not taken on the edge on which bist_mode rose", case_text));
  endtask

  // Once a verdict is lost every later one differs from the model, so the
  // case stops at its first error. The readies are dropped at once and the
  // block is reset, which discards the rest of the case's traffic.
  task automatic drain_case(string text, int limit = 6000);
    int waited = 0;
    int errors_before = errors;

    while (!(sent_all() && model.drained() && !reset_armed && !quiet) && errors == errors_before) begin
      step();
      waited++;
      if (waited > limit)
        fail($sformatf("%s: not answered within %0d cycles, %0d to send, %0d verdicts and %0d slow-path requests outstanding",
                       text, limit, send_queue.size() + offered - taken, model.pending.size(),
                       model.slow[0].size() + model.slow[1].size() + model.slow[2].size() + model.slow[3].size()));
    end
    if (errors == errors_before)
      return;

    verdict_hold = 1;
    slowpath_hold = 1;
    verdict_ready = 1'b0;
    slowpath_ready = 1'b0;
    send_queue.delete();
    if (taken != offered) begin
      hdr_valid = 1'b0;
      offered = taken;
    end
    start_up();
    open_readies();
  endtask

  // A queue operation taken on the edge on which bist_mode rises is applied
  // after the sweep that follows BIST, to the cleared queue. A peer installed
  // afterwards counts on from the values in its verdict.
  task automatic bist_queue_op(bit write, bit verdict_waiting, int hold);
    logic [27:0] peer = make_set_peer(3, 20'hB1A00 + 20'(hold), 8'h5C);
    logic [9:0] queue = 10'h2E6;
    logic [23:0] psn = 24'h000300;
    logic [10:0] msn = write ? 11'd1500 : 11'd0;
    int credit = write ? -20 : 9;
    string text;

    if (write)
      text = "queue write";
    else
      text = "credit add of 9";
    text = {text, $sformatf(" taken as bist_mode rises, bist_mode high for %0d cycles", hold)};
    if (verdict_waiting)
      text = {text, ", an earlier verdict waiting"};

    start_up();
    if (verdict_waiting) begin
      send(install(peer, 1, queue, psn), CODE_CONFIG, "install before a held verdict");
      drain();
      verdict_hold = 1;
      send_credit(data_to(peer, queue, psn), CODE_NEW, -1, "verdict held over BIST");
      psn++;
      wait_ports(0, 1, 0, text);
    end
    step(20);

    // The held verdict is released 20 cycles after bist_mode rises, so in BIST
    // or in the sweep depending on the hold.
    fork
      begin
        offer_on_bist_edge(write ? queue_write(queue, msn, 8'(credit)) : credit_add(queue, 8'd9), CODE_CONFIG, credit,
                           text);
        step(hold - 1);
        bist_mode = 1'b0;
      end
      begin
        step(20);
        verdict_hold = 0;
      end
    join

    wait_ready();
    send(install(peer, 1, queue, psn), CODE_CONFIG, "install after BIST");
    send_credit(data_to(peer, queue, psn), CODE_NEW, credit - 1, "first hit after the queue operation");
    drain_case(text);
  endtask

  task automatic test_bist_queue_op();
    int holds[2] = '{3, 40};

    foreach (holds[index]) begin
      bist_queue_op(0, 0, holds[index]);
      bist_queue_op(1, 0, holds[index]);
      bist_queue_op(1, 1, holds[index]);
    end
  endtask

  // Held verdicts fill the ring and the verdict port while the ingress stays
  // empty. The header taken on the edge on which bist_mode rises waits in the
  // ingress through BIST and the sweep, then misses in the cleared table.
  // Later headers follow it straight away.
  task automatic bist_ring_full(int hold, int release_delay);
    logic [27:0] peer = make_set_peer(1, 20'hB1B00 + 20'(hold), 8'h6D);
    logic [9:0] queue = 10'h2F1;
    logic [23:0] psn = 24'h00A000;
    int waited = 0;
    string text = $sformatf("header taken as bist_mode rises behind a full verdict ring, bist_mode high for %0d cycles, verdict_ready %0d cycles after it falls",
                            hold, release_delay);

    start_up();
    send(install(peer, 0, queue, psn), CODE_CONFIG, "install before the ring fills");
    drain();

    verdict_hold = 1;
    for (int number = 1; number <= VBUF_DEPTH + 2; number++) begin
      send_credit(data_to(peer, queue, psn), CODE_NEW, -number, "verdict held in a full ring");
      psn++;
    end
    while (!sent_all() && waited < 200) begin
      step();
      waited++;
    end
    step(40);
    if (!sent_all() || !hdr_ready || !verdict_valid)
      fail($sformatf("%s: %0d of %0d headers taken, hdr_ready %0d, verdict_valid %0d before bist_mode rises", text,
                     taken, offered, hdr_ready, verdict_valid));

    offer_on_bist_edge(data_to(peer, queue, psn), CODE_MISS, CREDIT_ANY, text);
    step(hold - 1);
    bist_mode = 1'b0;
    send(install(peer, 0, queue, psn), CODE_CONFIG, "install after BIST");
    send_credit(data_to(peer, queue, psn), CODE_NEW, -1, "first hit after BIST");
    send(data_to(make_set_peer(1, 20'hB1C00, 8'h6D), queue, psn), CODE_MISS, "miss after BIST");
    step(release_delay);
    verdict_hold = 0;
    drain_case(text);
  endtask

  task automatic test_bist_ring_full();
    int holds[2] = '{3, 40};
    int delays[2] = '{50, 400};

    foreach (holds[index])
      foreach (delays[order])
        bist_ring_full(holds[index], delays[order]);
  endtask

  task automatic test_bist();
    logic [27:0] peer = make_peer(1, 20'h0B15D, 6'h05);
    logic [27:0] last_peer[4];
    longint full_test;
    longint again;
    longint idle_test;

    // Full test with an install held on hdr_valid
    rst_n = 1'b0;
    bist_mode = 1'b1;
    send(install(peer, 1, 10'h1B0, 24'h000777), CODE_CONFIG, "install held through BIST");
    step(10);
    rst_n = 1'b1;
    wait_bist_done(full_test);
    $display("FIGURE bist_cycles %0d", full_test);
    step(100);

    // A reset returns the engines to idle, and the test starts again
    pulse_reset(3);
    step(RESET_REACH + 8);
    if (bist_done)
      fail("bist_done still 1 after a reset");
    wait_bist_done(again);
    again += RESET_REACH + 8;
    if (again < full_test - 8)
      fail($sformatf("BIST after a reset took %0d cycles, a full test takes %0d", again, full_test));
    step(50);
    if (taken != 0)
      fail("the install was taken during BIST");
    bist_mode = 1'b0;
    wait_ready();
    drain();
    send(data_to(peer, 10'h1B0, 24'h000777), CODE_NEW, "peer installed after BIST");
    send(data_to(peer, 10'h1B0, 24'h000779), CODE_NEW, "peer installed after BIST");
    send(data_to(peer, 10'h1B0, 24'h000778), CODE_NEW, "peer installed after BIST");
    drain();
    send_isolated(data_to(peer, 10'h1B0, 24'h00077A), CODE_NEW, "BIST isolated");

    // Stopped at several points of the test
    bist_early(700);
    bist_early(1600);
    bist_early(40);

    // Raised while idle, with no reset: the sweep that follows clears the tables.
    // An install is the last request of every partition, so its write-back is
    // the only work left in the partition when the traffic stops.
    send(data_to(pool_peer[0], pool_queue[0], pool_psn[0] + 24'd1), CODE_NEW, "before an idle BIST");
    for (int partition = 0; partition < 4; partition++) begin
      last_peer[partition] = make_set_peer(partition, 20'h0B1D0 + 20'(partition), 8'h6A);
      send(install(last_peer[partition], partition, 10'h1C0 + 10'(partition), 24'h000100), CODE_CONFIG,
           "install before an idle BIST");
    end
    drain();
    // An install is acknowledged at dispatch, so the partitions get time to write it first.
    step(20);
    bist_mode = 1'b1;
    step(4);
    send(data_to(pool_peer[0], pool_queue[0], pool_psn[0] + 24'd2), CODE_MISS, "held through an idle BIST");
    step(800);
    bist_mode = 1'b0;
    wait_ready();
    drain();
    for (int partition = 0; partition < 4; partition++)
      send(data_to(last_peer[partition], 10'h1C0 + 10'(partition), 24'h000100), CODE_MISS,
           "peer installed just before an idle BIST");
    drain();
    install_pool(8);
    for (int k = 0; k < 8; k++)
      send(data_to(pool_peer[k], pool_queue[k], pool_psn[k]), CODE_NEW, "queue state after an idle BIST");
    drain();

    // Raised while idle and held to the end. The partitions register bist_mode once more than
    // the east strip, so their engines end last and set the length. An engine that skips
    // addresses ends early and shows here only as a shorter test.
    step(20);
    bist_mode = 1'b1;
    wait_bist_done(idle_test);
    $display("FIGURE bist_idle_cycles %0d", idle_test);
    if (idle_test != BIST_IDLE_CYCLES)
      fail($sformatf("BIST raised in operation took %0d cycles, March C- over every memory takes %0d", idle_test,
                     BIST_IDLE_CYCLES));
    step(50);
    bist_mode = 1'b0;
    wait_ready();
    for (int k = 0; k < 4; k++)
      send(data_to(pool_peer[k], pool_queue[k], pool_psn[k]), CODE_MISS, "peer after a full idle BIST");
    drain();

    // One-cycle pulses, each with a header to one partition
    for (int number = 0; number < 8; number++)
      bist_pulse(number % 4, number);
    test_bist_offer();
    test_bist_queue_op();
    test_bist_ring_full();
  endtask

  // RANDOM MIX
  // A small pool of peers over few sets and queues, so that hits, set
  // conflicts, forwarding and barriers meet often.
  task automatic random_packet(int peers);
    int kind = random_below(100);
    int k = random_below(peers);
    logic [27:0] peer = pool_peer[k];
    logic [9:0] queue = pool_queue[k];
    int way = model.lookup(peer);

    if (kind < 64) begin
      logic [23:0] base = way < 0 ? pool_psn[k] : model.entry_of(peer, way).expected;
      int spread = random_below(100);
      logic [23:0] distance = spread < 45 ? 24'd0 : spread < 75 ? 24'(random_below(6)) :
                              spread < 85 ? 24'(-1 - random_below(4)) : spread < 90 ? 24'(60 + random_below(8)) :
                              spread < 95 ? 24'h800000 - 24'(random_below(2)) : 24'(random_word());
      send(data_to(peer, queue, base + distance));
    end else if (kind < 72) begin
      int target = way >= 0 && random_below(2) == 0 ? way : random_below(4);
      logic [23:0] psn = random_below(2) == 0 ? pool_psn[k] : 24'(random_word());
      send(install(peer, target, queue, psn));
    end else if (kind < 77) begin
      send(invalidate(peer, way >= 0 && random_below(2) == 0 ? way : random_below(4)));
    end else if (kind < 80) begin
      send(queue_write(pool_queue[random_below(peers)], 11'(random_word()), 8'(random_word())));
    end else if (kind < 86) begin
      send(credit_add(pool_queue[random_below(peers)], 8'(random_below(3) == 0 ? random_word() : random_below(20))));
    end else if (kind < 91) begin
      send(data_to(peer, pool_queue[random_below(peers)], pool_psn[k]));
    end else if (kind < 94) begin
      logic [127:0] header = data_to(peer, queue, pool_psn[k]);
      header[127:126] = 2'(2 + random_below(2));
      send(header);
    end else if (kind < 96) begin
      send(config_header(4 + random_below(12), peer, 2'(random_word()), queue, 24'(random_word()), 11'(random_word()),
                         8'(random_word()), next_handle()));
    end else begin
      send(data_to(28'(random_word()), queue, 24'(random_word())));
    end
  endtask

  task automatic test_random();
    int seed = 1;
    localparam int PACKETS = 7000;

    void'($value$plusargs("seed=%d", seed));
    test_state = 32'h9E37_79B9 ^ unsigned'(seed * 7919 + 1);
    drive_state = 32'h7F4A_7C15 ^ unsigned'(seed * 104729 + 3);
    void'(random_word());
    start_up();

    // Pool: peers in a few shared sets of every partition, queues in few banks
    for (int k = 0; k < 40; k++) begin
      pool_peer[k] = make_peer(k % 4, 20'h3A000 + 20'(k * 11), 6'(k / 4 % 3));
      pool_queue[k] = 10'h2A0 + 10'(k % 9) * 10'd5;
      pool_psn[k] = 24'(random_word());
    end
    install_pool(24);

    for (int number = 0; number < PACKETS; number++) begin
      if (number % 700 == 0) begin
        gap_percent = random_below(3) * 15;
        random_runs = random_below(3) == 0;
        verdict_ready_percent = random_below(2) == 0 ? 100 : 40 + random_below(60);
        slowpath_ready_percent = random_below(2) == 0 ? 100 : 30 + random_below(70);
      end
      while (send_queue.size() > 2)
        step();
      random_packet(40);
    end
    wait_taken(taken + send_queue.size());
    open_readies();
    gap_percent = 0;
    drain();
    $display("verdicts new %0d duplicate %0d outside %0d miss %0d config %0d malformed %0d",
             model.code_count[CODE_NEW], model.code_count[CODE_DUPLICATE], model.code_count[CODE_OUTSIDE],
             model.code_count[CODE_MISS], model.code_count[CODE_CONFIG], model.code_count[CODE_MALFORMED]);
  endtask

  // MISSES AND THE FIRMWARE FLOW
  // Firmware installs a missed peer at the PSN of its first miss, in a free
  // way, and sends every missed header again.
  task automatic test_miss();
    localparam int PEERS = 24;
    localparam int PER_PEER = 40;
    logic [23:0] first_psn[PEERS];
    int sent[PEERS];
    bit installed[logic [27:0]];
    logic [3:0] used[logic [9:0]];
    int resubmitted = 0;
    int total = 0;

    start_up();
    for (int k = 0; k < PEERS; k++) begin
      pool_peer[k] = make_peer(k % 4, 20'h0F1F0 + 20'(k), 6'(k / 8));
      pool_queue[k] = 10'h150 + 10'(k % 7);
      first_psn[k] = 24'(random_word());
      sent[k] = 0;
    end
    slowpath_ready_percent = 70;

    while (total < PEERS * PER_PEER || !sent_all() || slowpath_log.size() != 0 || !model.drained()) begin
      // Firmware
      while (slowpath_log.size() != 0) begin
        logic [127:0] request = slowpath_log.pop_front();
        logic [27:0] peer = request[125:98];
        logic [9:0] set_key = {request[19:18], peer[7:0]};
        if (!installed.exists(peer)) begin
          logic [3:0] busy = request[23:20] | (used.exists(set_key) ? used[set_key] : 4'b0000);
          int way = busy[0] == 0 ? 0 : busy[1] == 0 ? 1 : busy[2] == 0 ? 2 : 3;
          if (busy == 4'b1111)
            fail($sformatf("firmware found no free way for peer %07h", peer));
          used[set_key] = busy | 4'(1 << way);
          installed[peer] = 1;
          send(install(peer, way, request[97:88], request[87:64]), CODE_CONFIG, "firmware install");
        end
        send({request[127:24], 24'd0}, CODE_NEW, "resubmitted header");
        resubmitted++;
      end

      // Traffic, a few headers ahead of the port
      if (total < PEERS * PER_PEER && send_queue.size() < 3) begin
        int k = random_below(PEERS);
        if (sent[k] < PER_PEER) begin
          send(data_to(pool_peer[k], pool_queue[k], first_psn[k] + 24'(sent[k])));
          sent[k]++;
          total++;
        end
      end
      step();
    end

    // No gap: every peer's window stands just past its last PSN
    for (int k = 0; k < PEERS; k++) begin
      int way = model.lookup(pool_peer[k]);
      if (way < 0)
        fail($sformatf("peer %07h was never installed", pool_peer[k]));
      else if (model.entry_of(pool_peer[k], way).expected != first_psn[k] + 24'(PER_PEER) ||
               model.entry_of(pool_peer[k], way).bitmap != 64'd0)
        fail($sformatf("peer %07h window at %06h bitmap %016h, expected %06h with no gap", pool_peer[k],
                       model.entry_of(pool_peer[k], way).expected, model.entry_of(pool_peer[k], way).bitmap,
                       first_psn[k] + 24'(PER_PEER)));
    end
    $display("FIGURE resubmitted %0d", resubmitted);
    if (resubmitted < PEERS)
      fail($sformatf("only %0d misses resubmitted for %0d peers", resubmitted, PEERS));
    open_readies();
    case_reinstall(1, 8'hC1, 1);
    case_reinstall(3, 8'hC1, 0);
    case_taken_by_firmware();
    send_isolated(data_to(pool_peer[0], pool_queue[0], first_psn[0] + 24'(PER_PEER)), CODE_NEW, "miss isolated");
  endtask

  // IDLE
  task automatic test_idle();
    logic [27:0] peer = make_peer(2, 20'h1D1E0, 6'h09);

    start_up();
    step(50);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    step(5000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    send(install(peer, 3, 10'h2D0, 24'h00ABCD), CODE_CONFIG, "install after idle");
    send_isolated(data_to(peer, 10'h2D0, 24'h00ABCD), CODE_NEW, "first hit after idle");
  endtask

  // RESET AT THE PORTS
  function automatic logic [127:0] stray_miss(int number);
    return data_to(make_peer(number % 4, 20'hE5E00 + 20'(number), 6'(number / 4)), 10'(number), 24'(number));
  endfunction

  task automatic wait_ports(bit header, bit verdict, bit slowpath, string text);
    int waited = 0;
    while (!((!header || hdr_valid && hdr_ready) && (!verdict || verdict_valid) && (!slowpath || slowpath_valid))) begin
      step();
      waited++;
      if (waited > 500) begin
        fail($sformatf("%s: the ports never reached the state before the reset", text));
        return;
      end
    end
  endtask

  // Every port that was live when rst_n fell must still be live on edge 3,
  // so that the case shows the exact edge on which the port shuts.
  task automatic check_reset_ports(string text);
    string names[3] = '{"hdr_ready", "verdict_valid", "slowpath_valid"};

    $display("%s: hdr_ready, verdict_valid, slowpath_valid last 1 on edges %0d, %0d, %0d, last transfers on edges %0d, %0d, %0d",
             text, port_last_high[0], port_last_high[1], port_last_high[2], port_last_transfer[0],
             port_last_transfer[1], port_last_transfer[2]);
    for (int port = 0; port < 3; port++) begin
      if (port_last_high[port] >= PORTS_SHUT)
        fail($sformatf("%s: %s is 1 on edge %0d of the reset, it must be 0 after edge %0d", text, names[port],
                       port_last_high[port], PORTS_SHUT - 1));
      else if (port_last_high[port] != PORTS_SHUT - 1)
        fail($sformatf("%s: %s was last 1 on edge %0d, the case needs it live up to edge %0d", text, names[port],
                       port_last_high[port], PORTS_SHUT - 1));
    end
  endtask

  // The reset_mid run ends with this test.
  task automatic test_reset_ports();
    start_up();

    // Misses at one a cycle with both readies open
    for (int number = 0; number < 300; number++)
      send(stray_miss(number), CODE_MISS, "miss stream");
    wait_taken(taken + 40);
    wait_ports(1, 1, 1, "misses in flow");
    rst_n = 1'b0;
    step(20);
    rst_n = 1'b1;
    wait_ready();
    check_reset_ports("reset with misses in flow");
    drain();

    // A verdict and a slow-path request waiting, headers still offered
    verdict_hold = 1;
    slowpath_hold = 1;
    for (int number = 300; number < 304; number++)
      send(stray_miss(number), CODE_MISS, "miss held at the ports");
    wait_ports(0, 1, 1, "verdict and request waiting");
    for (int number = 304; number < 312; number++)
      send(stray_miss(number), CODE_MISS, "miss offered into a reset");
    wait_ports(1, 1, 1, "verdict and request waiting");
    rst_n = 1'b0;
    step(20);
    rst_n = 1'b1;
    verdict_hold = 0;
    slowpath_hold = 0;
    wait_ready();
    check_reset_ports("reset with both readies at 0");
    drain();

    // As before, but both readies rise in the cycle after edge 3
    verdict_hold = 1;
    slowpath_hold = 1;
    for (int number = 312; number < 316; number++)
      send(stray_miss(number), CODE_MISS, "miss held at the ports");
    wait_ports(0, 1, 1, "verdict and request waiting");
    for (int number = 316; number < 324; number++)
      send(stray_miss(number), CODE_MISS, "miss offered into a reset");
    wait_ports(1, 1, 1, "verdict and request waiting");
    rst_n = 1'b0;
    step(PORTS_SHUT);
    // The header driver may already have run at this falling edge, so the
    // readies are also set here.
    verdict_hold = 0;
    slowpath_hold = 0;
    verdict_ready = 1'b1;
    slowpath_ready = 1'b1;
    step(20);
    rst_n = 1'b1;
    wait_ready();
    check_reset_ports("reset with the readies rising on edge 4");
    drain();

    // The block runs again from a clean state
    make_pool(8, 20'h0E5F0, 10'h0D0, 8);
    install_pool(8);
    for (int k = 0; k < 8; k++) begin
      send_credit(data_to(pool_peer[k], pool_queue[k], pool_psn[k]), CODE_NEW, -1, "first hit after the resets");
      pool_psn[k]++;
    end
    for (int k = 0; k < 8; k++)
      send_credit(data_to(pool_peer[k], pool_queue[k], pool_psn[k] - 24'd1), CODE_DUPLICATE, -1, "repeat after the resets");
    drain();
    send_isolated(data_to(pool_peer[0], pool_queue[0], pool_psn[0]), CODE_NEW, "reset ports isolated");
  endtask

  // QUEUE CREDIT COUNT
  // The count runs on in 16 bits beyond the verdict's field, which shows it
  // clamped to -128 and 127. Each verdict is checked against the count as
  // well as against the model. The config_race run ends with this test.
  function automatic int shown(int credit);
    return credit < -128 ? -128 : credit > 127 ? 127 : credit;
  endfunction

  task automatic test_credit_count();
    logic [27:0] peer[3];
    logic [9:0] queue[3] = '{10'd100, 10'd101, 10'd102};
    int credit = 0;

    start_up();
    for (int index = 0; index < 3; index++) begin
      peer[index] = make_peer(index, 20'hC4ED0 + 20'(index), 6'h30 + 6'(index));
      send(install(peer[index], 0, queue[index], 24'd0), CODE_CONFIG, "credit install");
    end
    drain();

    // Below -128 and back by credit adds
    for (int number = 0; number < 200; number++)
      send_credit(data_to(peer[0], queue[0], 24'(number)), CODE_NEW, shown(-(number + 1)), "new below -128");
    send_credit(credit_add(queue[0], 8'd127), CODE_CONFIG, -73, "credit add of 127 at -200");
    send_credit(credit_add(queue[0], 8'd73), CODE_CONFIG, 0, "credit add of 73 at -73");
    for (int number = 200; number < 205; number++)
      send_credit(data_to(peer[0], queue[0], 24'(number)), CODE_NEW, 199 - number, "new after the credit adds");
    drain();

    // Above 127 and down by new packets
    send_credit(credit_add(queue[1], 8'd127), CODE_CONFIG, 127, "credit add of 127 at 0");
    send_credit(credit_add(queue[1], 8'd73), CODE_CONFIG, 127, "credit add of 73 at 127");
    for (int number = 1; number <= 200; number++)
      send_credit(data_to(peer[1], queue[1], 24'(number - 1)), CODE_NEW, shown(200 - number), "new above 127");

    // A queue write takes its value as two's complement
    send_credit(queue_write(queue[1], 11'd5, 8'h80), CODE_CONFIG, -128, "queue write of -128");
    send_credit(data_to(peer[1], queue[1], 24'd200), CODE_NEW, -128, "new at -128");
    send_credit(credit_add(queue[1], 8'd2), CODE_CONFIG, -127, "credit add of 2 at -129");
    send_credit(queue_write(queue[1], 11'd6, 8'h7f), CODE_CONFIG, 127, "queue write of 127");
    send_credit(data_to(peer[1], queue[1], 24'd201), CODE_NEW, 126, "new at 127");
    drain();

    // Up to 32,767 by credit adds, down past -32,768 by new packets (65,535
    // to the bound and three more) and back by credit adds. Only a return
    // into the field's range shows that each bound held.
    for (int number = 0; number < 130; number++) begin
      credit = credit + 255 > 32767 ? 32767 : credit + 255;
      send_credit(credit_add(queue[2], 8'd255), CODE_CONFIG, shown(credit), "credit add of 255 toward 32,767");
    end
    drain();
    for (int number = 0; number < 65538; number++) begin
      while (send_queue.size() > 8)
        step();
      credit = credit > -32768 ? credit - 1 : credit;
      send_credit(data_to(peer[2], queue[2], 24'(number)), CODE_NEW, shown(credit), "new from 32,767 toward -32,768");
    end
    for (int number = 0; number < 128; number++) begin
      credit += 255;
      send_credit(credit_add(queue[2], 8'd255), CODE_CONFIG, shown(credit), "credit add of 255 from -32,768");
    end
    send_credit(credit_add(queue[2], 8'd1), CODE_CONFIG, -127, "credit add of 1 at -128");
    send_credit(data_to(peer[2], queue[2], 24'd65538), CODE_NEW, -128, "new at -127");
    send_credit(credit_add(queue[2], 8'd255), CODE_CONFIG, 127, "credit add of 255 at -128");
    send_credit(data_to(peer[2], queue[2], 24'd65539), CODE_NEW, 126, "new at 127");
    drain(100000);
  endtask

  // DIRECTED CASES
  // Firmware installs after every miss, and an install of the same way
  // clears the window again.
  task automatic case_reinstall(int partition, logic [7:0] set, bit wait_for_misses);
    logic [27:0] peer = make_set_peer(partition, 20'hDA001 + 20'(partition), set);
    logic [9:0] queue = 10'h3A0 + 10'(partition);

    send(data_to(peer, queue, 24'd0), CODE_MISS, "first miss of a new peer");
    send(data_to(peer, queue, 24'd0), CODE_MISS, "second miss of a new peer");
    if (wait_for_misses)
      drain();
    send(install(peer, 2, queue, 24'd0), CODE_CONFIG, "install after the misses");
    send(data_to(peer, queue, 24'd1), CODE_NEW, "first hit after the install");
    send(install(peer, 2, queue, 24'd0), CODE_CONFIG, "second install of the same way");
    send(data_to(peer, queue, 24'd1), CODE_NEW, "retry after the second install");
    send(data_to(peer, queue, 24'd0), CODE_NEW, "missed PSN sent again");
    send(data_to(peer, queue, 24'd1), CODE_DUPLICATE, "retry behind the window");
    send(data_to(peer, queue, 24'd2), CODE_NEW, "next after the run");
    drain();
  endtask

  // PSN 0 was taken by firmware, so PSN 1 is the hole that stops the window.
  task automatic case_taken_by_firmware();
    logic [27:0] peer = make_set_peer(2, 20'hDE001, 8'hC2);
    logic [9:0] queue = 10'h3A6;

    send(data_to(peer, queue, 24'd0), CODE_MISS, "miss taken by firmware");
    drain();
    send(install(peer, 0, queue, 24'd1), CODE_CONFIG, "install past the taken PSN");
    for (int psn = 2; psn <= 64; psn++)
      send(data_to(peer, queue, 24'(psn)), CODE_NEW, "ahead of the hole");
    send(data_to(peer, queue, 24'd65), CODE_OUTSIDE, "window held by the hole");
    send(data_to(peer, queue, 24'd0), CODE_DUPLICATE, "taken PSN behind the window");
    send(data_to(peer, queue, 24'd65), CODE_OUTSIDE, "still held by the hole");
    send(install(peer, 0, queue, 24'd65), CODE_CONFIG, "fresh install");
    send(data_to(peer, queue, 24'd65), CODE_NEW, "after the fresh install");
    send(data_to(peer, queue, 24'd64), CODE_DUPLICATE, "behind the fresh install");
    drain();
  endtask

  // The advance follows the run from bit 1, not the number of set bits.
  task automatic case_run_advance(int idle);
    logic [27:0] peer = make_set_peer(idle % 4, 20'hDB001 + 20'(idle), 8'hC0 + 8'(idle));
    logic [9:0] queue = 10'h3B0 + 10'(idle);

    send(install(peer, 1, queue, 24'd0), CODE_CONFIG, "run install");
    send_after(idle, data_to(peer, queue, 24'd2), CODE_NEW, "run, PSN 2 first");
    send_after(idle, data_to(peer, queue, 24'd0), CODE_NEW, "run, E to 1");
    send_after(idle, data_to(peer, queue, 24'd1), CODE_NEW, "run, E to 3");
    send_after(idle, data_to(peer, queue, 24'd2), CODE_DUPLICATE, "run, PSN 2 behind");
    send_after(idle, data_to(peer, queue, 24'd3), CODE_NEW, "run, E to 4");

    send(install(peer, 1, queue, 24'd100), CODE_CONFIG, "run install");
    send_after(idle, data_to(peer, queue, 24'd102), CODE_NEW, "two bits, PSN 102");
    send_after(idle, data_to(peer, queue, 24'd104), CODE_NEW, "two bits, PSN 104");
    send_after(idle, data_to(peer, queue, 24'd100), CODE_NEW, "two bits, E to 101");
    send_after(idle, data_to(peer, queue, 24'd101), CODE_NEW, "two bits, E to 103");
    send_after(idle, data_to(peer, queue, 24'd102), CODE_DUPLICATE, "two bits, 102 behind");
    send_after(idle, data_to(peer, queue, 24'd104), CODE_DUPLICATE, "two bits, 104 still set");
    send_after(idle, data_to(peer, queue, 24'd103), CODE_NEW, "two bits, E to 105");
    send_after(idle, data_to(peer, queue, 24'd104), CODE_DUPLICATE, "two bits, 104 behind");
    send_after(idle, data_to(peer, queue, 24'd105), CODE_NEW, "two bits, E to 106");
    drain();
  endtask

  // Behind the window by one, also across the PSN wrap
  task automatic case_behind(int idle);
    logic [27:0] peer = make_set_peer(1, 20'hDC001 + 20'(idle), 8'hC4 + 8'(idle));
    logic [9:0] queue = 10'h3B4 + 10'(idle);

    send(install(peer, 3, queue, 24'd0), CODE_CONFIG, "behind install");
    send_after(idle, data_to(peer, queue, 24'd0), CODE_NEW, "PSN 0");
    send_after(idle, data_to(peer, queue, 24'd0), CODE_DUPLICATE, "PSN 0 again");
    send(install(peer, 3, queue, 24'hFFFFFF), CODE_CONFIG, "behind install at the wrap");
    send_after(idle, data_to(peer, queue, 24'hFFFFFF), CODE_NEW, "last PSN");
    send_after(idle, data_to(peer, queue, 24'hFFFFFF), CODE_DUPLICATE, "last PSN again");
    send_after(idle, data_to(peer, queue, 24'h000000), CODE_NEW, "PSN 0 after the wrap");
    send_after(idle, data_to(peer, queue, 24'h000000), CODE_DUPLICATE, "PSN 0 again after the wrap");
    send_after(idle, data_to(peer, queue, 24'hFFFFFF), CODE_DUPLICATE, "last PSN behind the wrap");
    drain();
  endtask

  // Edge of the behind range: d = 2^23 is a duplicate, d = 2^23 - 1 is outside.
  task automatic case_behind_edge(logic [23:0] expected);
    logic [27:0] peer = make_set_peer(3, 20'hDD001 ^ expected[19:0], 8'hC8 + 8'(expected[23:22]));
    logic [9:0] queue = 10'h3B8 + 10'(expected[23:22]);

    send(install(peer, 0, queue, expected), CODE_CONFIG, "edge install");
    send(data_to(peer, queue, expected + 24'h800000), CODE_DUPLICATE, "d = 2^23");
    send(data_to(peer, queue, expected + 24'h7FFFFF), CODE_OUTSIDE, "d = 2^23 - 1");
    send(data_to(peer, queue, expected + 24'h800001), CODE_DUPLICATE, "d = 2^23 + 1");
    send(data_to(peer, queue, expected), CODE_NEW, "edge advance");
    send_after(2, data_to(peer, queue, expected + 24'h800001), CODE_DUPLICATE, "d = 2^23 after the advance");
    send_after(2, data_to(peer, queue, expected + 24'h800000), CODE_OUTSIDE, "d = 2^23 - 1 after the advance");
    send(data_to(peer, queue, expected + 24'd1), CODE_NEW, "edge advance");
    drain();
  endtask

  // Misses forwarded behind each other while the slow path is full
  task automatic case_slowpath_room();
    logic [27:0] peer = make_set_peer(2, 20'hDF001, 8'hCC);

    slowpath_hold = 1;
    for (int psn = 0; psn < 5; psn++)
      send(data_to(peer, 10'h3C4, 24'(psn)), CODE_MISS, "forwarded miss, slow path full");
    for (int index = 0; index < 20; index++) begin
      logic [27:0] other = make_set_peer(index % 4, 20'hDF100 + 20'(index), 8'hD0 + 8'(index / 4));
      send(data_to(other, 10'h3C5, 24'(index)), CODE_MISS, "miss, slow path full");
      if (index % 5 == 0)
        send(data_to(peer, 10'h3C4, 24'(index + 5)), CODE_MISS, "forwarded miss, slow path full");
    end
    step(1000);
    slowpath_hold = 0;
    drain();
  endtask

  // Misses of one partition pile up behind a held slow path until its miss
  // queue is full and one more lookup waits at its issue stage.
  task automatic case_miss_queue_full();
    for (int partition = 0; partition < 4; partition++) begin
      slowpath_hold = 1;
      for (int index = 0; index < 16; index++)
        send(data_to(make_set_peer(partition, 20'hDE100 + 20'(partition * 16 + index), 8'h40 + 8'(index)), 10'h3C6,
                     24'(index)), CODE_MISS, "miss behind a full miss queue");
      step(300);
      slowpath_hold = 0;
      drain();
    end
  endtask

  // Hits queued behind misses of their own partition while the slow path is
  // held. A lookup waits only for room in the partition's result queues, so
  // the hits are classified during the hold, and once the slow path opens
  // the held verdicts leave one a cycle.
  task automatic case_held_misses();
    logic [27:0] peer[4];
    logic [23:0] psn[4];

    for (int partition = 0; partition < 4; partition++) begin
      peer[partition] = make_set_peer(partition, 20'hDE201 + 20'(partition), 8'h60 + 8'(partition));
      psn[partition] = 24'h000400;
      send(install(peer[partition], 1, 10'h3C8 + 10'(partition), psn[partition]), CODE_CONFIG, "held misses install");
    end
    drain();

    for (int count = 7; count <= 16; count++) begin
      int partition = count % 4;
      slowpath_hold = 1;
      for (int index = 0; index < count; index++)
        send(data_to(make_set_peer(partition, 20'hDE300 + 20'(count * 16 + index), 8'h70 + 8'(index)), 10'h3CC,
                     24'(index)), CODE_MISS, "miss behind a held slow path");
      step(50);
      for (int index = 0; index < 3; index++) begin
        send(data_to(peer[partition], 10'h3C8 + 10'(partition), psn[partition]), CODE_NEW, "hit behind held misses");
        psn[partition]++;
      end
      step(100);
      verdict_cycles.delete();
      slowpath_hold = 0;
      drain();
      for (int index = 1; index < verdict_cycles.size(); index++)
        if (verdict_cycles[index] != verdict_cycles[index - 1] + 1)
          fail($sformatf("%0d misses held in partition %0d: verdict %0d of the hold left %0d cycles after the one before",
                         count, partition, index, verdict_cycles[index] - verdict_cycles[index - 1]));
    end
  endtask

  // Install, then the same peer after 0 to 3 idle cycles
  task automatic case_install_then_hit();
    for (int idle = 0; idle < 4; idle++) begin
      logic [27:0] peer = make_set_peer(idle, 20'hD6001 + 20'(idle), 8'hC0 + 8'(idle));
      logic [9:0] queue = 10'h380 + 10'(idle);
      send(install(peer, 1, queue, 24'h00F000), CODE_CONFIG, "install before a near hit");
      send_after(idle, data_to(peer, queue, 24'h00F000), CODE_NEW, $sformatf("hit %0d idle cycles after the install",
                                                                            idle));
      send_after(idle, data_to(peer, queue, 24'h00F000), CODE_DUPLICATE, "repeat after the install");
      drain();
    end
  endtask

  // One peer again after 1 to 3 idle cycles or other partitions' headers
  task automatic case_peer_spacing();
    logic [27:0] peer = make_set_peer(0, 20'hD7001, 8'hC8);
    logic [27:0] other[3];
    logic [23:0] other_psn[3];
    logic [23:0] psn = 24'h0FFFF0;

    send(install(peer, 2, 10'h388, psn), CODE_CONFIG, "spacing install");
    for (int index = 0; index < 3; index++) begin
      other[index] = make_set_peer(index + 1, 20'hD7101 + 20'(index), 8'hC8);
      other_psn[index] = 24'h000400 * 24'(index + 1);
      send(install(other[index], 2, 10'h389 + 10'(index), other_psn[index]), CODE_CONFIG, "spacing install");
    end
    drain();

    for (int idle = 1; idle < 4; idle++) begin
      send(data_to(peer, 10'h388, psn), CODE_NEW, "spacing first");
      send_after(idle, data_to(peer, 10'h388, psn + 24'd1), CODE_NEW, $sformatf("next PSN after %0d idle", idle));
      send_after(idle, data_to(peer, 10'h388, psn), CODE_DUPLICATE, "first again");
      psn += 24'd2;
      drain();
    end

    for (int count = 1; count < 4; count++) begin
      send(data_to(peer, 10'h388, psn), CODE_NEW, "spacing first");
      for (int index = 0; index < count; index++) begin
        send(data_to(other[index], 10'h389 + 10'(index), other_psn[index]), CODE_NEW, "other partition between");
        other_psn[index]++;
      end
      send(data_to(peer, 10'h388, psn + 24'd1), CODE_NEW, $sformatf("next PSN after %0d others", count));
      for (int index = 0; index < count; index++) begin
        send(data_to(other[index], 10'h389 + 10'(index), other_psn[index]), CODE_NEW, "other partition between");
        other_psn[index]++;
      end
      send(data_to(peer, 10'h388, psn), CODE_DUPLICATE, "first again");
      psn += 24'd2;
      drain();
    end
  endtask

  // Two peers of one set installed three times each, back to back
  task automatic case_install_pressure();
    logic [27:0] first = make_set_peer(2, 20'hDA101, 8'hD4);
    logic [27:0] second = make_set_peer(2, 20'hDA201, 8'hD4);

    for (int round = 0; round < 3; round++) begin
      send(install(first, 0, 10'h390, 24'd10 + 24'(round * 20)), CODE_CONFIG, "pressure install");
      send(install(second, 1, 10'h391, 24'd20 + 24'(round * 20)), CODE_CONFIG, "pressure install");
    end
    send_after(1, data_to(first, 10'h390, 24'd50), CODE_NEW, "after pressure");
    send_after(1, data_to(first, 10'h390, 24'd51), CODE_NEW, "after pressure");
    send_after(1, data_to(first, 10'h390, 24'd30), CODE_DUPLICATE, "older install's PSN");
    send_after(1, data_to(first, 10'h390, 24'd52), CODE_NEW, "after pressure");
    send_after(1, data_to(second, 10'h391, 24'd60), CODE_NEW, "second after pressure");
    send_after(1, data_to(second, 10'h391, 24'd40), CODE_DUPLICATE, "older install's PSN");
    send(data_to(second, 10'h391, 24'd61), CODE_NEW, "second after pressure");
    send(data_to(first, 10'h390, 24'd53), CODE_NEW, "after pressure");
    drain();
  endtask

  // An update left behind when traffic stops must still reach the table.
  task automatic case_idle_write();
    logic [27:0] first = make_set_peer(3, 20'hDB101, 8'hD8);
    logic [27:0] second = make_set_peer(3, 20'hDB201, 8'hD8);
    logic [27:0] third = make_set_peer(3, 20'hDB301, 8'hD8);

    send(install(first, 0, 10'h392, 24'd700), CODE_CONFIG, "idle write install");
    send(install(second, 1, 10'h393, 24'd900), CODE_CONFIG, "idle write install");
    drain();
    send(data_to(first, 10'h392, 24'd700), CODE_NEW, "last packet before idle");
    drain();
    step(200);
    send(data_to(second, 10'h393, 24'd900), CODE_NEW, "other peer of the set");
    send(data_to(first, 10'h392, 24'd701), CODE_NEW, "next PSN after idle");
    send(data_to(first, 10'h392, 24'd700), CODE_DUPLICATE, "last PSN after idle");
    drain();

    send(install(third, 2, 10'h394, 24'd300), CODE_CONFIG, "install before idle");
    drain();
    step(200);
    send(data_to(second, 10'h393, 24'd901), CODE_NEW, "other peer of the set");
    send(data_to(third, 10'h394, 24'd300), CODE_NEW, "installed peer after idle");
    drain();
  endtask

  // New hits to one queue a few cycles apart, then a credit add right behind a hit
  task automatic case_queue_spacing();
    logic [9:0] queue = 10'h3A5;
    logic [27:0] peer[2];
    logic [23:0] psn[2];

    for (int index = 0; index < 2; index++) begin
      peer[index] = make_set_peer(index, 20'hD1001 + 20'(index), 8'hDC);
      psn[index] = 24'h050000 + 24'(index * 16);
      send(install(peer[index], 1, queue, psn[index]), CODE_CONFIG, "spacing install");
    end
    send(queue_write(queue, 11'd100, 8'd10), CODE_CONFIG, "spacing queue write");
    drain();

    for (int idle = 0; idle < 4; idle++) begin
      for (int number = 0; number < 6; number++) begin
        int index = number % 3 == 2 ? 1 : 0;
        send_after(idle, data_to(peer[index], queue, psn[index]), CODE_NEW, $sformatf("hits %0d idle apart", idle));
        psn[index]++;
      end
      drain();
    end

    for (int idle = 0; idle < 3; idle++) begin
      send(data_to(peer[idle % 2], queue, psn[idle % 2]), CODE_NEW, "hit before a credit add");
      psn[idle % 2]++;
      send_after(idle, credit_add(queue, 8'd3), CODE_CONFIG, "credit add behind a hit");
      send(data_to(peer[1 - idle % 2], queue, psn[1 - idle % 2]), CODE_NEW, "hit after a credit add");
      psn[1 - idle % 2]++;
      send(credit_add(queue, 8'd1), CODE_CONFIG, "credit add behind a hit");
    end
    drain();
  endtask

  // Install, a hit and a credit add on its queue, back to back
  task automatic case_barrier_early();
    logic [27:0] peer = make_set_peer(2, 20'hD2001, 8'hDD);
    logic [9:0] queue = 10'h3A9;

    send(queue_write(queue, 11'd2040, 8'hFE), CODE_CONFIG, "barrier queue write");
    drain();
    send(install(peer, 3, queue, 24'd77), CODE_CONFIG, "barrier install");
    send(data_to(peer, queue, 24'd77), CODE_NEW, "hit right after the install");
    send(credit_add(queue, 8'd4), CODE_CONFIG, "credit add right after the hit");
    send(data_to(peer, queue, 24'd77), CODE_DUPLICATE, "duplicate before a credit add");
    send(credit_add(queue, 8'd1), CODE_CONFIG, "credit add after a duplicate");
    send(data_to(peer, queue, 24'd79), CODE_NEW, "bit hit before a credit add");
    send(credit_add(queue, 8'd2), CODE_CONFIG, "credit add after a bit hit");
    send(data_to(peer, queue, 24'd78), CODE_NEW, "advance before a credit add");
    send(credit_add(queue, 8'd0), CODE_CONFIG, "credit add after an advance");
    drain();
  endtask

  // A queue write and the hit behind it, after another peer's header
  task automatic case_barrier_dispatch();
    logic [27:0] peer = make_set_peer(1, 20'hD3001, 8'hDE);
    logic [9:0] queue = 10'h3AD;
    logic [23:0] psn = 24'h0A0000;
    logic [27:0] other[3];
    logic [23:0] other_psn[3];

    other[0] = make_set_peer(1, 20'hD3101, 8'hDF);
    other[1] = make_set_peer(3, 20'hD3201, 8'hDF);
    other[2] = make_set_peer(0, 20'hD3301, 8'hDF);
    send(install(peer, 0, queue, psn), CODE_CONFIG, "dispatch install");
    for (int index = 0; index < 3; index++) begin
      other_psn[index] = 24'h000200;
      send(install(other[index], 0, 10'h3B1 + 10'(index * 4), other_psn[index]), CODE_CONFIG, "dispatch install");
    end
    drain();

    for (int round = 0; round < 4; round++) begin
      if (round < 3) begin
        send(data_to(other[round], 10'h3B1 + 10'(round * 4), other_psn[round]), CODE_NEW, "header before a queue write");
        other_psn[round]++;
      end else begin
        send(data_to(make_set_peer(1, 20'hD3401, 8'hDE), 10'h3AE, 24'd0), CODE_MISS, "miss before a queue write");
      end
      send(queue_write(queue, 11'(300 * round + 5), 8'(20 * round - 30)), CODE_CONFIG, "queue write on an idle queue");
      send(data_to(peer, queue, psn), CODE_NEW, "hit right after the queue write");
      psn++;
      send(data_to(peer, queue, psn), CODE_NEW, "second hit after the queue write");
      psn++;
      drain();
    end
  endtask

  // RUN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("trace_first=%d", trace_first));
    void'($value$plusargs("trace_last=%d", trace_last));
    $display("test %s", test_name);
    case (test_name)
      "workload": test_workload();
      "window": test_window();
      "same_peer": test_same_peer();
      "hot_queue": test_hot_queue();
      "config_race": test_config_race();
      "backpressure": test_backpressure();
      "reset_mid": test_reset_mid();
      "reset_idle": test_reset_idle();
      "bist": test_bist();
      "bist_offer": test_bist_offer();
      "random": test_random();
      "miss": test_miss();
      "idle": test_idle();
      "reset_ports": test_reset_ports();
      "credit_count": test_credit_count();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (!model.drained())
      fail($sformatf("%0d verdicts still expected at the end", model.pending.size()));
    $display("verdicts %0d, slow-path requests %0d, cycles %0d", verdicts_seen, slowpaths_seen, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  end

endmodule
