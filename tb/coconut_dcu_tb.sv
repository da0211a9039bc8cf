// Self-checking top-level testbench of Coconut-DCU.
`timescale 1ns / 1ps

module coconut_dcu_tb;
  import dcu_tb_pkg::*;

  parameter int MULTIPLIERS = 9;

  localparam int CYCLES_PER_SHOT = (MULTIPLIERS == 6) ? 3 : 2;
  localparam int FULL_RATE = 1000 / CYCLES_PER_SHOT;
  localparam int QUEUE_DEPTH = 256;
  localparam int LIST_DEPTH = 4;
  localparam int MAX_LATENCY = 14;          // queue read to dac_data
  localparam int PIPELINE_SHOTS = 8;        // shots read from the queue and not yet delivered
  localparam int RESET_CYCLES = 4;          // minimum reset length, cycles of the reset's own clock
  localparam int WINDOW_TAIL = 24;
  localparam int EMPTY_QUEUE_LATENCY = 13;  // transfer into an empty queue to dac_data
  localparam int READ_TO_OUTPUT = 10;       // queue read to dac_data
  localparam int READY_RISE_EDGE = 5;       // first rise of shot_ready after rst_n rises
  localparam int READY_RISE_EDGE_TEST = 1;  // the same in test mode
  localparam int ONE_SHOT_FIELD_RATE = (MULTIPLIERS == 6) ? 200 : 250;
  localparam int TRANSFER_CYCLES = 44;      // reg_req rising to reg_ack falling, in clk cycles
  localparam int TRANSFER_CFG_CYCLES = 15;
  localparam int TRANSFER_DONE = 0;
  localparam int TRANSFER_CUT = 1;
  localparam int STALL_LIMIT = 3000;

  // REGISTER PORT TIMING
  // cfg_clk edges are counted from the one that first samples reg_req high,
  // clk edges from the first after the front end starts.
  localparam int START_EDGE = 1;                  // front end starts
  localparam int START_AFTER_CFG_RESET = 4;       // earliest start, from the first edge after cfg_rst_n rises
  localparam int START_AFTER_CFG_RESET_TEST = 2;
  localparam int ACK_EDGE_DIRECT = 5;             // compute side acknowledges, no macro access
  localparam int ACK_EDGE_COEFFICIENT = 10;       // set loader idle
  localparam int ACK_EDGE_COEFFICIENT_BOUND = 13; // set loader busy, with the access bound
  localparam int ACK_EDGE_TABLE = 13;             // up to CYCLES_PER_SHOT - 1 later
  localparam int SLOT_EDGE_TABLE = 6;             // queue read edge that a table access takes, same spread
  localparam int ACK_RETURN = 2;                  // ack synchronizer to reg_ack
  localparam int ACK_FALL_EDGE = 3;               // compute acknowledge falls, from reg_ack rising
  localparam int COMPUTE_RESET_GUARD = 8;         // clk cycles after rst_n rises
  localparam int LOADER_QUIET = 20;               // clk cycles after a link transfer
  localparam real CFG_PERIOD = 20.0;
  localparam real CFG_PHASE = 8.2842712;    // 20 (sqrt 2 - 1), so the clocks never line up

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b1;
  logic shot_valid = 1'b0;
  logic shot_ready;
  logic shot_marker = 1'b0;
  logic [79:0] shot_data = '0;
  logic dac_valid;
  logic [107:0] dac_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  coconut_dcu dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .shot_valid(shot_valid),
    .shot_ready(shot_ready),
    .shot_marker(shot_marker),
    .shot_data(shot_data),
    .dac_valid(dac_valid),
    .dac_data(dac_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  typedef struct {
    bit marker;
    logic [79:0] data;
    int gap;
    bit random_data;
    bit has_expect;
    logic [107:0] expect_word;
  } stimulus_t;

  typedef struct {
    logic [79:0] data;
    int set;
    bit field_start;
    set_words_t words;
    longint accept_cycle;
    bit has_expect;
    logic [107:0] expect_word;
  } expected_t;

  string test_name = "workload";
  string second_test = "";
  bit trace = 1'b0;
  int seed = 1;
  real clock_period = 7.30;
  realtime clk_rise_time = 0;
  realtime cfg_rise_time = 0;
  realtime cfg_fall_time = 0;
  longint cycle = 0;
  longint cycle_limit = 400000;
  int error_count = 0;
  bit compute_checks = 1'b0;
  bit cfg_checks = 1'b0;
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  stimulus_t stimulus_queue[$];
  stimulus_t offer;
  bit offer_loaded = 1'b0;
  bit offer_pending = 1'b0;
  expected_t expected_queue[$];

  int current_set = 0;
  set_words_t field_words = '0;
  bit marker_since_shot = 1'b1;             // a list entry waits for its first shot
  int last_field_set = 0;
  bit last_field_known = 1'b0;
  longint previous_x = 0;
  longint previous_y = 0;
  longint transfers_total = 0;
  longint shots_accepted = 0;
  longint delivered_total = 0;
  longint delivered_since_reset = 0;
  longint progress_cycle = 0;
  int edges_since_release = 10;
  longint last_latency = 0;
  logic [107:0] last_dac_data = '0;
  longint output_cycle_log[$];
  longint accept_cycle_log[$];
  bit ready_log[$];                         // shot_ready as sampled at each edge
  longint marker_cycle_log[$];
  longint transfer_cycle_log[$];

  // MODEL OF THE TABLES AND SETS
  logic [31:0] shaping_model [256];
  logic [15:0] settle_model [256];
  set_words_t coefficient_model [64];
  bit coefficient_loaded [64];
  bit settle_value_used [65536];

  // COEFFICIENT WRITES MET BY FIELDS
  // With writes to sets that are in use, a field's words are those at the
  // queue read of its first shot: a write acknowledged before that read is
  // in them, one whose reg_req rose after it is not, and the one in flight
  // at the read may be either.
  typedef struct {
    int set;
    int row;
    int slot;
    logic [17:0] old_word;
    realtime request_time;
    realtime ack_time;
  } coefficient_write_t;

  localparam realtime NEVER = 1.0e15;

  bit coefficient_history_on = 1'b0;
  bit coefficient_write_open = 1'b0;
  coefficient_write_t coefficient_writes[$];
  set_words_t field_candidates[$];
  int fields_with_choice = 0;                   // a write in flight at the first shot's read
  int fields_reached_in_queue = 0;              // a write acknowledged after the first shot's transfer

  // A table write in flight may meet shots, and each of them sees the old or the new word.
  bit window_active = 1'b0;
  bit window_settle = 1'b0;
  int window_index = 0;
  logic [31:0] window_old = '0;
  bit window_seen_new = 1'b0;

  // TRAFFIC GENERATOR
  bit traffic_on = 1'b0;
  logic [63:0] traffic_sets = 64'h2;
  int traffic_field_min = 3;
  int traffic_field_max = 20;
  int traffic_gap_percent = 0;
  int traffic_gap_max = 4;
  int traffic_width_entry = -1;
  int traffic_field_left = 0;
  longint generator_x = 0;
  longint generator_y = 0;

  // REGISTER PORT
  int request_count = 0;
  int requests_before = 0;
  bit compute_reset_in_transfer = 1'b0;
  bit previous_ack = 1'b0;
  int compute_reset_cfg_cycles = 0;
  longint cfg_sample = 0;
  bit previous_req = 1'b0;
  logic [31:0] previous_rdata = '0;
  bit register_activity_on = 1'b0;
  bit register_activity_done = 1'b1;
  bit previous_cfg_rst_n = 1'b0;
  longint cfg_release_sample = 0;
  bit cfg_release_test_mode = 1'b0;
  realtime compute_release_time = 0;
  longint last_accept_cycle = 0;

  // TRANSFER TIMING
  longint request_sample = 0;
  longint start_sample = 0;
  longint start_cycle = 0;
  register_kind_t timing_kind = REGISTER_ID;
  bit timing_clean = 1'b0;                  // no reset near the transfer
  bit timing_after_cut = 1'b0;              // the compute side may still finish a transfer that cfg_rst_n cut
  bit timing_bounded = 1'b0;
  bit timing_loader_idle = 1'b0;
  longint ack_rise_edge = 0;
  bit fall_clean = 1'b0;
  bit fall_request_low = 1'b0;
  longint fall_request_edge = 0;
  bit fall_late_reported = 1'b0;
  longint table_start_log[$];
  int timed_transfers = 0;
  realtime start_time = 0;
  realtime first_clk_time = 0;

  // COEFFICIENT ACCESS BOUND
  // Release 1.0 leaves a coefficient access behind a busy set loader without
  // an upper bound. The define holds every run to the bound, and the
  // coef_stream test holds its own run to it in any case.
`ifdef COEF_BOUND
  bit coefficient_bound_on = 1'b1;
`else
  bit coefficient_bound_on = 1'b0;
`endif
  int coefficient_timed = 0;
  int coefficient_busy_timed = 0;               // with shots in flight
  longint coefficient_worst_edges = 0;          // reg_req to reg_ack from a start at edge 1
  int coefficient_worst_low = 0;                // clk edge of the acknowledge, earliest and
  int coefficient_worst_high = 0;               // latest that the reg_ack edge allows

  // RANDOM NUMBERS
  function automatic logic [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    logic [63:0] span;
    span = 64'(high - low + 1);
    return low + int'(random64() % span);
  endfunction

  function automatic bit random_percent(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  // VERDICT
  function automatic void report_error(input string message);
    error_count++;
    if (error_count <= 30)
      $display("BENCH FAIL: %s (test %s, cycle %0d, %0t)", message, test_name, cycle, $realtime);
  endfunction

  task automatic finish_bench();
    $display("%0d shots checked, %0d register transfers, %0d of them timed, the longest %0d clk cycles",
             delivered_total, request_count, timed_transfers, longest_transfer);
    if (coefficient_bound_on) begin
      $display("%0d coefficient accesses timed, %0d of them with shots in flight: reg_req to reg_ack at most %0d cfg_clk edges, acknowledge at clk edge %0d to %0d at the latest",
               coefficient_timed, coefficient_busy_timed, coefficient_worst_edges, coefficient_worst_low,
               coefficient_worst_high);
      if (coefficient_timed > 0) $display("FIGURE coefficient_ack_cfg_edges %0d", coefficient_worst_edges);
    end
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  // CLOCKS
  task automatic run_compute_clock();
    forever begin
      #(clock_period / 2.0);
      clk_rise_time = $realtime;
      clk = 1'b1;
      #(clock_period / 2.0);
      clk = 1'b0;
    end
  endtask

  task automatic run_cfg_clock();
    #(CFG_PHASE);
    forever begin
      cfg_rise_time = $realtime;
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2.0);
      cfg_fall_time = $realtime;
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  endtask

  // COMPUTE DOMAIN STATE AT A RESET
  function automatic void clear_compute_state();
    expected_queue.delete();
    current_set = 0;
    marker_since_shot = 1'b1;
    last_field_set = 0;
    last_field_known = 1'b1;
    previous_x = 0;
    previous_y = 0;
    delivered_since_reset = 0;
    progress_cycle = cycle;
    compute_reset_in_transfer = 1'b1;
  endfunction

  always @(negedge rst_n) begin
    clear_compute_state();
    timing_clean = 1'b0;
    fall_clean = 1'b0;
    if (trace) $display("trace %0t cycle %0d: rst_n falls", $realtime, cycle);
  end

  always @(posedge rst_n) if (trace) $display("trace %0t cycle %0d: rst_n rises", $realtime, cycle);
  always @(cfg_rst_n) if (trace) $display("trace %0t cycle %0d: cfg_rst_n %0d", $realtime, cycle, cfg_rst_n);

  // The requester shares the configuration reset.
  bit reset_drives_zero = 1'b0;

  always @(negedge cfg_rst_n) begin
    if (reg_req) timing_after_cut = 1'b1;
    timing_clean = 1'b0;
    fall_clean = 1'b0;
    reg_req = 1'b0;
    if (reset_drives_zero) begin
      reg_write = 1'b0;
      reg_addr = '0;
      reg_wdata = '0;
    end else begin
      scramble_request();
    end
  end

  // Outside a request, and once reg_ack has risen, the block must not look at these.
  function automatic void scramble_request();
    reg_write = random64() >= 64'h8000_0000_0000_0000;
    reg_addr = random_percent(50) ? 12'h100 + 12'(random_range(0, 511)) : 12'(random64());
    reg_wdata = 32'(random64());
  endfunction

  // EXPECTED RESULT
  function automatic logic [107:0] predict(input expected_t item, input bit use_old);
    logic [31:0] width_word;
    logic [31:0] height_word;
    logic [15:0] settle_word;
    int bin;
    width_word = shaping_model[width_entry(item.data)];
    height_word = shaping_model[height_entry(item.data)];
    bin = settle_bin(settle_step(item.data, previous_x, previous_y));
    settle_word = settle_model[bin];
    if (use_old && window_active) begin
      if (window_settle && window_index == bin) settle_word = window_old[15:0];
      if (!window_settle && window_index == width_entry(item.data)) width_word = window_old;
      if (!window_settle && window_index == height_entry(item.data)) height_word = window_old;
    end
    return shot_result(item.data, item.words, width_word, height_word, settle_word);
  endfunction

  // Words of a field whose first shot was read at read_time, newest write undone first.
  function automatic void field_words_at(input int set, input realtime accept_time, input realtime read_time);
    set_words_t words;
    set_words_t earlier;
    bit open_write;
    words = coefficient_model[set];
    open_write = 1'b0;
    for (int index = coefficient_writes.size() - 1; index >= 0 && !open_write; index--) begin
      if (coefficient_writes[index].set != set) continue;
      if (coefficient_writes[index].ack_time < read_time) begin
        if (coefficient_writes[index].ack_time > accept_time) fields_reached_in_queue++;
        break;
      end
      earlier = words;
      earlier[coefficient_writes[index].row][coefficient_writes[index].slot] = coefficient_writes[index].old_word;
      if (coefficient_writes[index].request_time > read_time) begin
        words = earlier;
      end else begin
        field_candidates.push_back(earlier);
        open_write = 1'b1;
      end
    end
    field_candidates.push_back(words);
    if (open_write) fields_with_choice++;
  endfunction

  function automatic void check_field_words(inout expected_t item, input logic [107:0] observed);
    realtime read_time;
    set_words_t kept[$];
    expected_t trial;
    if (item.field_start) begin
      read_time = (real'(cycle - 1 - READ_TO_OUTPUT) - 0.5) * clock_period;
      field_candidates.delete();
      field_words_at(item.set, (real'(item.accept_cycle) - 0.5) * clock_period, read_time);
    end
    trial = item;
    foreach (field_candidates[i]) begin
      trial.words = field_candidates[i];
      if (predict(trial, 1'b0) === observed) kept.push_back(field_candidates[i]);
    end
    if (kept.size() > 0) field_candidates = kept;
    item.words = field_candidates[field_candidates.size() - 1];
  endfunction

  function automatic void forget_coefficient_writes();
    realtime oldest;
    oldest = $realtime;
    if (expected_queue.size() > 0) oldest = (real'(expected_queue[0].accept_cycle) - 0.5) * clock_period;
    while (coefficient_writes.size() > 0 && coefficient_writes[0].ack_time < oldest - 100.0)
      void'(coefficient_writes.pop_front());
  endfunction

  function automatic void check_output(input logic [107:0] observed);
    expected_t item;
    logic [107:0] predicted;
    logic [107:0] alternative;
    if (expected_queue.size() == 0) begin
      report_error("dac_valid with no shot outstanding");
      return;
    end
    item = expected_queue.pop_front();
    if (coefficient_history_on) begin
      check_field_words(item, observed);
      forget_coefficient_writes();
    end
    predicted = predict(item, 1'b0);
    alternative = window_active ? predict(item, 1'b1) : predicted;

    if (item.has_expect && item.expect_word !== predicted && item.expect_word !== alternative)
      report_error($sformatf("bench reference and vector file disagree on shot %0d (%s): file %s, bench %s",
                             delivered_total, describe_shot(item.data),
                             describe_result(item.expect_word), describe_result(predicted)));

    if (observed === predicted) begin
      if (alternative !== predicted) window_seen_new = 1'b1;
    end else if (observed === alternative) begin
      if (window_seen_new) report_error("a shot saw the old table word after an earlier shot saw the new one");
      if (item.accept_cycle > window_ack_cycle)
        report_error($sformatf("shot %0d transferred after reg_ack of its table write saw the old word",
                               delivered_total));
    end else begin
      report_error($sformatf("shot %0d set %0d (%s): dac_data %s, expected %s",
                             delivered_total, item.set, describe_shot(item.data),
                             describe_result(observed), describe_result(predicted)));
    end

    previous_x = main_x(item.data);
    previous_y = main_y(item.data);
    last_latency = cycle - 1 - item.accept_cycle;
    delivered_total++;
    delivered_since_reset++;
    output_cycle_log.push_back(cycle);
    accept_cycle_log.push_back(item.accept_cycle);
    progress_cycle = cycle;
  endfunction

  // LINK ACCEPTANCE
  function automatic void accept_offer();
    expected_t item;
    offer_pending = 1'b0;
    transfers_total++;
    last_accept_cycle = cycle;
    transfer_cycle_log.push_back(cycle);
    if (trace) $display("trace %0t cycle %0d: %s %0d", $realtime, cycle, offer.marker ? "marker" : "shot",
                        offer.marker ? int'(offer.data[5:0]) : int'(shots_accepted));
    if (offer.marker) begin
      current_set = int'(offer.data[5:0]);
      marker_since_shot = 1'b1;
      marker_cycle_log.push_back(cycle);
    end else begin
      // A field takes its set as written when its first shot is transferred.
      if (marker_since_shot) field_words = coefficient_model[current_set];
      item.data = offer.data;
      item.set = current_set;
      item.field_start = marker_since_shot;
      item.words = field_words;
      item.accept_cycle = cycle;
      item.has_expect = offer.has_expect;
      item.expect_word = offer.expect_word;
      if (marker_since_shot) begin
        last_field_set = current_set;
        last_field_known = 1'b1;
      end
      marker_since_shot = 1'b0;
      if (!coefficient_loaded[current_set])
        report_error($sformatf("bench: shot accepted with set %0d that was never written", current_set));
      expected_queue.push_back(item);
      shots_accepted++;
    end
  endfunction

  // Test mode takes the reset synchronizers out of the path.
  function automatic int ready_rise_edge();
    return test_mode ? READY_RISE_EDGE_TEST : READY_RISE_EDGE;
  endfunction

  // COMPUTE DOMAIN MONITOR
  always @(posedge clk) begin
    cycle++;
    ready_log.push_back(shot_ready === 1'b1);
    if (compute_checks) begin
      if (!rst_n) begin
        if (dac_valid) report_error("dac_valid high during rst_n");
        if (shot_ready) report_error("shot_ready high during rst_n");
        if (dac_data !== '0) report_error("dac_data not zero during rst_n");
        last_dac_data = dac_data;
      end else if (dac_valid === 1'b1) begin
        if (delivered_since_reset > 0 && cycle - output_cycle_log[$] < CYCLES_PER_SHOT)
          report_error($sformatf("two shots %0d cycles apart, at least %0d expected",
                                 cycle - output_cycle_log[$], CYCLES_PER_SHOT));
        check_output(dac_data);
        last_dac_data = dac_data;
      end else begin
        if (dac_valid !== 1'b0) report_error("dac_valid unknown");
        if (dac_data !== last_dac_data) report_error("dac_data changed without dac_valid");
      end

      // shot_ready first rises at a fixed edge after rst_n rises
      if (!rst_n) begin
        edges_since_release = 0;
      end else if (edges_since_release <= ready_rise_edge()) begin
        edges_since_release++;
        if (edges_since_release <= ready_rise_edge() && shot_ready)
          report_error($sformatf("shot_ready high after edge %0d of rst_n released, first expected at edge %0d",
                                 edges_since_release - 1, ready_rise_edge()));
        if (edges_since_release == ready_rise_edge() + 1 && !shot_ready)
          report_error($sformatf("shot_ready not high after edge %0d of rst_n released", ready_rise_edge()));
      end

      if (shot_valid && shot_ready === 1'b1) accept_offer();

      if (expected_queue.size() > QUEUE_DEPTH + PIPELINE_SHOTS)
        report_error($sformatf("%0d shots outstanding, more than the queue and pipeline hold",
                               expected_queue.size()));
      if (expected_queue.size() == 0 || !rst_n) begin
        progress_cycle = cycle;
      end else if (cycle - progress_cycle > STALL_LIMIT) begin
        report_error($sformatf("dac_valid stalled for %0d cycles with %0d shots outstanding",
                               STALL_LIMIT, expected_queue.size()));
        progress_cycle = cycle;
      end
    end
    if (cycle > cycle_limit) begin
      report_error("watchdog: the run took too many cycles");
      finish_bench();
    end
    if (error_count > 60) finish_bench();
  end

  // LINK DRIVER
  always @(negedge clk) begin
    if (traffic_on) begin
      while (stimulus_queue.size() < 8) push_traffic_item();
    end
    if (!offer_pending) begin
      if (!offer_loaded && stimulus_queue.size() > 0) begin
        offer = stimulus_queue.pop_front();
        if (offer.random_data) offer.data = random_shot();
        offer_loaded = 1'b1;
      end
      if (offer_loaded) begin
        if (offer.gap > 0) begin
          offer.gap--;
        end else begin
          offer_loaded = 1'b0;
          offer_pending = 1'b1;
        end
      end
    end
    shot_valid = offer_pending;
    if (offer_pending) begin
      shot_marker = offer.marker;
      shot_data = offer.data;
    end else begin
      shot_marker = random64() >= 64'h8000_0000_0000_0000;
      shot_data = {random64(), random64()};
    end
  end

  // SCAN INPUTS
  // Functional operation holds test_mode, scan_en and scan_in at 0 throughout.
  // Only the test_mode run raises test_mode, and only while both resets are low.
  bit test_mode_allowed = 1'b0;

  always @(posedge clk or posedge cfg_clk) begin
    if ((test_mode !== 1'b0 && !test_mode_allowed) || scan_en !== 1'b0 || scan_in !== '0)
      report_error($sformatf("test_mode %b, scan_en %b, scan_in %b: not held at 0", test_mode, scan_en, scan_in));
  end

  // REGISTERED OUTPUTS
  always @(shot_ready or dac_valid or dac_data) begin
    if (compute_checks && rst_n && $realtime != clk_rise_time)
      report_error("shot_ready or dac_* changed away from a rising edge of clk");
  end

  always @(reg_ack or reg_rdata) begin
    if (cfg_checks && cfg_rst_n && $realtime != cfg_rise_time)
      report_error("reg_ack or reg_rdata changed away from a rising edge of cfg_clk");
  end

  // REGISTER PORT MONITOR
  always @(posedge cfg_clk) begin
    if (cfg_rst_n && !previous_cfg_rst_n) begin
      cfg_release_sample = cfg_sample;
      cfg_release_test_mode = test_mode;
    end
    if (cfg_checks) begin
      if (!cfg_rst_n) begin
        if (reg_ack) report_error("reg_ack high during cfg_rst_n");
      end else begin
        if (reg_ack && !previous_ack && !previous_req) report_error("reg_ack rose with reg_req low");
        if (reg_ack && !previous_ack && compute_reset_cfg_cycles > 3) report_error("reg_ack rose during rst_n");
        if (!reg_ack && previous_ack && previous_req && !compute_reset_in_transfer)
          report_error("reg_ack fell with reg_req high");
        if (reg_ack && previous_ack && reg_rdata !== previous_rdata)
          report_error("reg_rdata changed while reg_ack was high");
        transfer_timing();
      end
    end
    compute_reset_cfg_cycles = rst_n ? 0 : compute_reset_cfg_cycles + 1;
    cfg_sample++;
    previous_ack = reg_ack;
    previous_req = reg_req;
    previous_rdata = reg_rdata;
    previous_cfg_rst_n = cfg_rst_n;
  end

  always @(posedge rst_n) compute_release_time = $realtime;

  // TRANSFER TIMING
  // The monitor samples before the edge's updates, so an output seen at edge N
  // was driven at edge N - 1.
  function automatic longint cfg_edges_after(input int clk_edge);
    return longint'(ACK_RETURN + 1) + longint'($floor(real'(clk_edge) * clock_period / CFG_PERIOD));
  endfunction

  function automatic longint latest(input longint a, input longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic void check_ack_rise(input longint rise_edge);
    longint low;
    longint high;
    longint taken;
    case (timing_kind)
      REGISTER_SHAPING, REGISTER_SETTLE: begin
        low = cfg_edges_after(ACK_EDGE_TABLE - 1);
        high = cfg_edges_after(ACK_EDGE_TABLE + CYCLES_PER_SHOT - 1);
      end
      REGISTER_COEFFICIENT: begin
        low = cfg_edges_after(ACK_EDGE_COEFFICIENT - 1);
        if (timing_loader_idle) high = cfg_edges_after(ACK_EDGE_COEFFICIENT);
        else if (coefficient_bound_on) high = cfg_edges_after(ACK_EDGE_COEFFICIENT_BOUND);
        else high = -1;
      end
      default: begin
        low = cfg_edges_after(ACK_EDGE_DIRECT - 1);
        high = cfg_edges_after(ACK_EDGE_DIRECT);
      end
    endcase
    if (!timing_bounded) high = -1;
    taken = rise_edge - start_sample;
    timed_transfers++;
    if (taken < low || (high >= 0 && taken > high))
      report_error($sformatf("reg_ack rose %0d cfg_clk edges after reg_req was sampled (start at edge %0d), %0d to %s expected for %s",
                             rise_edge - request_sample, start_sample - request_sample,
                             low + start_sample - request_sample,
                             (high >= 0) ? $sformatf("%0d", high + start_sample - request_sample) : "any",
                             timing_kind.name()));
    if (trace) $display("trace %0t: %s reg_req to reg_ack %0d cfg_clk edges", $realtime, timing_kind.name(),
                        rise_edge - request_sample);
    if (coefficient_bound_on && timing_bounded && timing_kind == REGISTER_COEFFICIENT)
      check_coefficient_edge(rise_edge);
    if (timing_bounded && (timing_kind == REGISTER_SHAPING || timing_kind == REGISTER_SETTLE))
      table_start_log.push_back(start_cycle);
  endfunction

  // The compute side's acknowledge was taken by the cfg_clk edge ACK_RETURN
  // before the reg_ack edge, so it rose at a clk edge between that cfg_clk
  // edge and the one before it. Two or three clk edges fit in that window.
  function automatic void check_coefficient_edge(input longint rise_edge);
    realtime taken_time;
    int edge_low;
    int edge_high;
    taken_time = $realtime - real'(cfg_sample - rise_edge + ACK_RETURN) * CFG_PERIOD;
    edge_high = int'($ceil((taken_time - first_clk_time) / clock_period));
    edge_low = int'($floor((taken_time - CFG_PERIOD - first_clk_time) / clock_period)) + 2;
    coefficient_timed++;
    if (!timing_loader_idle) coefficient_busy_timed++;
    if (rise_edge - start_sample + START_EDGE > coefficient_worst_edges)
      coefficient_worst_edges = rise_edge - start_sample + START_EDGE;
    if (edge_low > coefficient_worst_low) coefficient_worst_low = edge_low;
    if (edge_high > coefficient_worst_high) coefficient_worst_high = edge_high;
    if (edge_low > ACK_EDGE_COEFFICIENT_BOUND || edge_high < ACK_EDGE_COEFFICIENT)
      report_error($sformatf("coefficient access acknowledged at clk edge %0d to %0d after the start, %0d to %0d expected",
                             edge_low, edge_high, ACK_EDGE_COEFFICIENT, ACK_EDGE_COEFFICIENT_BOUND));
  endfunction

  task automatic transfer_timing();
    longint fall_low;
    longint fall_high;

    // reg_req to reg_ack
    if (reg_req && !previous_req) begin
      request_sample = cfg_sample;
      start_sample = latest(cfg_sample + START_EDGE, cfg_release_sample +
                            (cfg_release_test_mode ? START_AFTER_CFG_RESET_TEST : START_AFTER_CFG_RESET));
      timing_kind = register_kind(reg_addr);
      timing_clean = rst_n && ($realtime - compute_release_time > COMPUTE_RESET_GUARD * clock_period);
      timing_bounded = !timing_after_cut;
      timing_after_cut = 1'b0;
      timing_loader_idle = !traffic_present() && cycle > last_accept_cycle + LOADER_QUIET;
    end
    if (cfg_sample == start_sample) begin
      start_cycle = cycle;
      start_time = $realtime;
      first_clk_time = clk_rise_time + clock_period;
    end
    if (reg_ack && !previous_ack) begin
      ack_rise_edge = cfg_sample - 1;
      fall_clean = timing_clean;
      fall_request_low = 1'b0;
      fall_late_reported = 1'b0;
      if (timing_clean) check_ack_rise(cfg_sample - 1);
    end

    // reg_ack high to low
    if (!reg_req && previous_req && reg_ack) begin
      fall_request_low = 1'b1;
      fall_request_edge = cfg_sample;
    end
    if (fall_clean && fall_request_low && rst_n) begin
      fall_low = latest(ack_rise_edge + cfg_edges_after(ACK_FALL_EDGE - 1), fall_request_edge + 1);
      fall_high = latest(ack_rise_edge + cfg_edges_after(ACK_FALL_EDGE), fall_request_edge + 1);
      if (!reg_ack && previous_ack && cfg_sample - 1 < fall_low)
        report_error($sformatf("reg_ack fell %0d cfg_clk edges after it rose, at least %0d expected",
                               cfg_sample - 1 - ack_rise_edge, fall_low - ack_rise_edge));
      if (reg_ack && cfg_sample - 1 > fall_high && !fall_late_reported) begin
        report_error($sformatf("reg_ack still high %0d cfg_clk edges after it rose, low by %0d expected",
                               cfg_sample - 1 - ack_rise_edge, fall_high - ack_rise_edge));
        fall_late_reported = 1'b1;
      end
    end
  endtask

  // STIMULUS
  function automatic void push_item(input bit marker, input logic [79:0] data, input int gap);
    stimulus_t item;
    item.marker = marker;
    item.data = data;
    item.gap = gap;
    item.random_data = 1'b0;
    item.has_expect = 1'b0;
    item.expect_word = '0;
    stimulus_queue.push_back(item);
  endfunction

  function automatic void push_marker(input int set, input int gap);
    logic [79:0] data;
    data = {random64(), random64()};
    data[5:0] = 6'(set);
    push_item(1'b1, data, gap);
  endfunction

  function automatic void push_shot(input logic [79:0] data, input int gap);
    push_item(1'b0, data, gap);
  endfunction

  // The data of a random shot is drawn when the link takes it up.
  function automatic void push_random_shot(input int gap);
    push_item(1'b0, '0, gap);
    stimulus_queue[stimulus_queue.size() - 1].random_data = 1'b1;
  endfunction

  function automatic logic [79:0] make_shot(input longint x, input longint y, input longint sub_x,
                                            input longint sub_y, input int width, input int height);
    return {x[17:0], y[17:0], sub_x[11:0], sub_y[11:0], 10'(width), 10'(height)};
  endfunction

  function automatic longint clamp_position(input longint value);
    if (value > 131071) return 131071;
    if (value < -131072) return -131072;
    return value;
  endfunction

  function automatic longint random_position(input longint previous);
    int choice;
    longint step;
    choice = random_range(0, 99);
    if (choice < 40) return longint'(random_range(-131072, 131071));
    if (choice < 70) begin
      step = longint'(random64() & ((64'h1 << random_range(0, 17)) - 1));
      return clamp_position(random_percent(50) ? previous + step : previous - step);
    end
    if (choice < 80) begin
      case (random_range(0, 3))
        0: return -131072;
        1: return -131071;
        2: return 131070;
        default: return 131071;
      endcase
    end
    return longint'(random_range(-4096, 4096));
  endfunction

  function automatic logic [79:0] random_shot();
    longint sub_x;
    longint sub_y;
    int width;
    int height;
    generator_x = random_position(generator_x);
    generator_y = random_position(generator_y);
    sub_x = longint'(random_range(-2048, 2047));
    sub_y = longint'(random_range(-2048, 2047));
    width = random_range(0, 1023);
    height = random_range(0, 1023);
    if (traffic_width_entry >= 0 && random_percent(50)) begin
      if (traffic_width_entry < 128) width = 8 * traffic_width_entry + random_range(0, 7);
      else height = 8 * (traffic_width_entry - 128) + random_range(0, 7);
    end
    return make_shot(generator_x, generator_y, sub_x, sub_y, width, height);
  endfunction

  function automatic int pick_traffic_set();
    int set;
    if (traffic_sets == '0) return 0;
    do set = random_range(0, 63); while (!traffic_sets[set]);
    return set;
  endfunction

  function automatic void push_traffic_item();
    int gap;
    if (traffic_field_left <= 0) begin
      if (random_percent(10)) push_marker(pick_traffic_set(), 0);
      push_marker(pick_traffic_set(), 0);
      traffic_field_left = random_range(traffic_field_min, traffic_field_max);
    end
    gap = random_percent(traffic_gap_percent) ? random_range(1, traffic_gap_max) : 0;
    push_random_shot(gap);
    traffic_field_left--;
  endfunction

  function automatic bit set_in_use(input int set);
    if (current_set == set) return 1'b1;
    if ((offer_pending || offer_loaded) && offer.marker && int'(offer.data[5:0]) == set) return 1'b1;
    foreach (stimulus_queue[i])
      if (stimulus_queue[i].marker && int'(stimulus_queue[i].data[5:0]) == set) return 1'b1;
    foreach (expected_queue[i])
      if (expected_queue[i].set == set) return 1'b1;
    return 1'b0;
  endfunction

  // A coefficient write has one outcome when no field of the set can start
  // while it is in flight. A field in progress keeps the words it started with.
  function automatic bit set_write_safe(input int set);
    if (current_set == set && marker_since_shot && (offer_pending || offer_loaded || stimulus_queue.size() > 0))
      return 1'b0;
    if ((offer_pending || offer_loaded) && offer.marker && int'(offer.data[5:0]) == set) return 1'b0;
    foreach (stimulus_queue[i])
      if (stimulus_queue[i].marker && int'(stimulus_queue[i].data[5:0]) == set) return 1'b0;
    foreach (expected_queue[i])
      if (expected_queue[i].field_start && expected_queue[i].set == set) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit traffic_present();
    return traffic_on || offer_pending || offer_loaded || stimulus_queue.size() > 0 ||
           expected_queue.size() > 0;
  endfunction

  task automatic wait_idle();
    while (traffic_on || offer_pending || offer_loaded || stimulus_queue.size() > 0 ||
           expected_queue.size() > 0)
      @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  // REGISTER MODEL
  function automatic logic [31:0] sign_extend(input logic [17:0] word);
    return {{14{word[17]}}, word};
  endfunction

  function automatic logic [31:0] model_read(input logic [11:0] address);
    int set;
    case (register_kind(address))
      REGISTER_ID: return IDENTIFICATION;
      REGISTER_SHAPING: return shaping_model[address[7:0]];
      REGISTER_SETTLE: return {16'h0, settle_model[address[7:0]]};
      REGISTER_COEFFICIENT: begin
        set = int'(address[10:5]);
        return sign_extend(coefficient_model[set][address[4:3]][address[2:0]]);
      end
      default: return '0;
    endcase
  endfunction

  function automatic void model_store(input logic [11:0] address, input logic [31:0] data);
    case (register_kind(address))
      REGISTER_SHAPING: shaping_model[address[7:0]] = data;
      REGISTER_SETTLE: settle_model[address[7:0]] = data[15:0];
      REGISTER_COEFFICIENT: coefficient_model[address[10:5]][address[4:3]][address[2:0]] = data[17:0];
      default: ;
    endcase
  endfunction

  function automatic bit model_known(input logic [11:0] address);
    if (register_kind(address) == REGISTER_COEFFICIENT) return coefficient_loaded[address[10:5]];
    return 1'b1;
  endfunction

  // REGISTER REQUESTER
  // One process owns the port and the register model. Callers hand it an operation and wait,
  // so that the handshake and the checks are built once.
  localparam int OPERATION_FULL = 0;
  localparam int OPERATION_REQUEST = 1;
  localparam int OPERATION_RELEASE = 2;
  localparam int OPERATION_WRITE = 3;
  localparam int OPERATION_CHECK = 4;
  localparam int OPERATION_IDLE_STATUS = 5;
  localparam int OPERATION_LOAD_SET = 6;

  bit operation_pending = 1'b0;
  int operation_kind = 0;
  bit operation_write = 1'b0;
  logic [11:0] operation_address = '0;
  logic [31:0] operation_data = '0;
  logic [31:0] operation_read_data = '0;
  int operation_outcome = 0;
  longint request_delivered = 0;
  longint request_cycle = 0;
  longint longest_transfer = 0;
  longint ack_cycle = 0;
  longint window_ack_cycle = 0;
  set_words_t operation_words = '0;
  int operation_style = 0;
  int operation_distinct_first = -1;

  task automatic port_transfer(input int kind, input bit write, input logic [11:0] address,
                               input logic [31:0] data, output logic [31:0] read_data,
                               output int outcome);
    int waited;
    bit cut;
    cut = 1'b0;
    read_data = '0;

    // request
    if (kind != OPERATION_RELEASE) begin
      if (!cfg_rst_n) wait (cfg_rst_n === 1'b1);
      else if ($realtime != cfg_fall_time) @(negedge cfg_clk);
      if (!cfg_rst_n) wait (cfg_rst_n === 1'b1);
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
      reg_req = 1'b1;
      if (coefficient_write_open) coefficient_writes[coefficient_writes.size() - 1].request_time = $realtime;
      compute_reset_in_transfer = !rst_n;
      request_delivered = delivered_since_reset;
      request_cycle = cycle;
      request_count++;
      waited = 0;
      forever begin
        @(posedge cfg_clk);
        if (!cfg_rst_n) begin
          cut = 1'b1;
          break;
        end
        if (reg_ack) begin
          read_data = reg_rdata;
          ack_cycle = cycle;
          if (coefficient_write_open)
            coefficient_writes[coefficient_writes.size() - 1].ack_time = $realtime - CFG_PERIOD;
          break;
        end
        if (rst_n) waited++;
        if (waited > 1000) begin
          report_error($sformatf("no reg_ack for the %s of 0x%03x", write ? "write" : "read", address));
          finish_bench();
        end
      end
    end

    // release
    if (!cut && kind == OPERATION_REQUEST) begin
      @(negedge cfg_clk);
      if (cfg_rst_n) scramble_request();
    end
    if (!cut && kind != OPERATION_REQUEST) begin
      @(negedge cfg_clk);
      if (cfg_rst_n) begin
        reg_req = 1'b0;
        if (kind != OPERATION_RELEASE) scramble_request();
        waited = 0;
        forever begin
          @(posedge cfg_clk);
          if (!cfg_rst_n || !reg_ack) break;
          if (rst_n) waited++;
          if (waited > 1000) begin
            report_error($sformatf("reg_ack stayed high after reg_req fell (0x%03x)", reg_addr));
            finish_bench();
          end
        end
      end
    end

    // A transfer cut before reg_ack leaves its outcome open. One cut after reg_ack is complete.
    outcome = cut ? TRANSFER_CUT : TRANSFER_DONE;
    if (kind == OPERATION_FULL && !cut && !compute_reset_in_transfer && cycle - request_cycle > longest_transfer)
      longest_transfer = cycle - request_cycle;
  endtask

  task automatic port_read_complete(input logic [11:0] address, output logic [31:0] data);
    int outcome;
    do port_transfer(OPERATION_FULL, 1'b0, address, '0, data, outcome); while (outcome != TRANSFER_DONE);
  endtask

  task automatic port_write(input logic [11:0] address, input logic [31:0] data);
    register_kind_t kind;
    logic [31:0] old_image;
    bit          known_before;
    logic [31:0] new_image;
    logic [31:0] first;
    logic [31:0] second;
    int outcome;
    bit windowed;
    kind = register_kind(address);
    old_image = model_read(address);
    windowed = 1'b0;
    if (kind == REGISTER_SHAPING || kind == REGISTER_SETTLE) begin
      windowed = traffic_present();
      if (windowed) begin
        window_active = 1'b1;
        window_settle = (kind == REGISTER_SETTLE);
        window_index = int'(address[7:0]);
        window_old = old_image;
        window_seen_new = 1'b0;
      end
    end
    if (kind == REGISTER_COEFFICIENT && !coefficient_history_on && !set_write_safe(int'(address[10:5])))
      report_error($sformatf("bench: write to set %0d while a field of it may start", address[10:5]));
    if (kind == REGISTER_COEFFICIENT && coefficient_history_on) begin
      coefficient_writes.push_back('{int'(address[10:5]), int'(address[4:3]), int'(address[2:0]),
                                     coefficient_model[address[10:5]][address[4:3]][address[2:0]], NEVER, NEVER});
      coefficient_write_open = 1'b1;
    end
    // A coefficient set that was never loaded holds the memory's power-up content.
    known_before = model_known(address);
    model_store(address, data);
    new_image = model_read(address);

    window_ack_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    port_transfer(OPERATION_FULL, 1'b1, address, data, first, outcome);
    coefficient_write_open = 1'b0;
    if (outcome == TRANSFER_DONE) window_ack_cycle = ack_cycle;

    // a write cut by cfg_rst_n leaves the old or the new word
    if (outcome == TRANSFER_CUT) begin
      port_read_complete(address, first);
      repeat (40) @(posedge clk);
      port_read_complete(address, second);
      if (known_before && first !== old_image && first !== new_image)
        report_error($sformatf("0x%03x reads 0x%08x after a cut write, neither old 0x%08x nor new 0x%08x",
                               address, first, old_image, new_image));
      if (first === new_image && second !== new_image)
        report_error($sformatf("0x%03x went back from the new word to 0x%08x", address, second));
      if (!known_before && second !== new_image) model_store(address, second);
      else if (second === old_image) model_store(address, old_image);
      else model_store(address, new_image);
    end

    if (windowed) begin
      repeat (WINDOW_TAIL) @(posedge clk);
      window_active = 1'b0;
    end
  endtask

  task automatic port_check(input logic [11:0] address);
    logic [31:0] data;
    logic [31:0] expected;
    int outcome;
    port_transfer(OPERATION_FULL, 1'b0, address, '0, data, outcome);
    if (outcome != TRANSFER_DONE) return;
    case (register_kind(address))
      REGISTER_STATUS: begin
        if (data[8:0] > QUEUE_DEPTH) report_error($sformatf("status queue occupancy %0d", data[8:0]));
        if (data[11:9] > LIST_DEPTH) report_error($sformatf("status list occupancy %0d", data[11:9]));
        if (data[15:12] !== '0 || data[31:22] !== '0)
          report_error($sformatf("status 0x%08x has reserved bits set", data));
      end
      REGISTER_COUNT: begin
        if (!compute_reset_in_transfer &&
            (longint'(data) < request_delivered || longint'(data) > delivered_since_reset + 1))
          report_error($sformatf("delivered count reads %0d, between %0d and %0d expected",
                                 data, request_delivered, delivered_since_reset + 1));
      end
      default: begin
        if (model_known(address)) begin
          expected = model_read(address);
          if (data !== expected)
            report_error($sformatf("0x%03x reads 0x%08x, expected 0x%08x", address, data, expected));
        end
      end
    endcase
  endtask

  task automatic port_load_set(input int set);
    set_words_t words;
    bit clash;
    words = (operation_style >= 0) ? random_set(operation_style) : operation_words;
    if (operation_distinct_first >= 0) begin
      for (int row = 0; row < 4; row++) begin
        for (int slot = 0; slot < 7; slot++) begin
          if (reserved_slot(row, slot)) continue;
          do begin
            clash = 1'b0;
            for (int other = operation_distinct_first; other < set; other++)
              if (coefficient_model[other][row][slot] == words[row][slot]) clash = 1'b1;
            if (clash) words[row][slot] = 18'(random64());
          end while (clash);
        end
      end
    end
    for (int slot = 0; slot < 32; slot++) begin
      if (reserved_slot(slot / 8, slot % 8)) continue;
      port_write(coefficient_address(set, slot / 8, slot % 8), {14'(random64()), words[slot / 8][slot % 8]});
    end
    coefficient_loaded[set] = 1'b1;
  endtask

  task automatic port_idle_status();
    logic [31:0] data;
    port_read_complete(12'h001, data);
    if (data[8:0] != 0) report_error($sformatf("idle status queue occupancy %0d", data[8:0]));
    if (data[11:9] != (marker_since_shot ? 3'd1 : 3'd0))
      report_error($sformatf("idle status list occupancy %0d, expected %0d", data[11:9], marker_since_shot));
    if (last_field_known && data[21:16] != 6'(last_field_set))
      report_error($sformatf("status field set %0d, expected %0d", data[21:16], last_field_set));
    if (data[15:12] !== '0 || data[31:22] !== '0)
      report_error($sformatf("status 0x%08x has reserved bits set", data));
    port_read_complete(12'h002, data);
    if (data !== delivered_since_reset[31:0])
      report_error($sformatf("delivered count %0d, expected %0d", data, delivered_since_reset));
  endtask

  initial begin : requester
    forever begin
      wait (operation_pending);
      case (operation_kind)
        OPERATION_WRITE: port_write(operation_address, operation_data);
        OPERATION_CHECK: port_check(operation_address);
        OPERATION_IDLE_STATUS: port_idle_status();
        OPERATION_LOAD_SET: port_load_set(int'(operation_address));
        default: port_transfer(operation_kind, operation_write, operation_address, operation_data,
                               operation_read_data, operation_outcome);
      endcase
      operation_pending = 1'b0;
    end
  end

  // REGISTER ACCESS
  task automatic register_operation(input int kind, input bit write, input logic [11:0] address,
                                    input logic [31:0] data, output logic [31:0] read_data,
                                    output int outcome);
    wait (!operation_pending);
    operation_kind = kind;
    operation_write = write;
    operation_address = address;
    operation_data = data;
    operation_pending = 1'b1;
    wait (!operation_pending);
    read_data = operation_read_data;
    outcome = operation_outcome;
  endtask

  task automatic register_request(input bit write, input logic [11:0] address,
                                  input logic [31:0] data, output logic [31:0] read_data,
                                  output bit cut);
    int outcome;
    register_operation(OPERATION_REQUEST, write, address, data, read_data, outcome);
    cut = (outcome == TRANSFER_CUT);
  endtask

  task automatic register_release();
    logic [31:0] read_data;
    int outcome;
    register_operation(OPERATION_RELEASE, 1'b0, '0, '0, read_data, outcome);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data, output bit done);
    int outcome;
    register_operation(OPERATION_FULL, 1'b0, address, '0, data, outcome);
    done = (outcome == TRANSFER_DONE);
  endtask

  task automatic register_read_complete(input logic [11:0] address, output logic [31:0] data);
    bit done;
    do register_read(address, data, done); while (!done);
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    int outcome;
    register_operation(OPERATION_WRITE, 1'b1, address, data, read_data, outcome);
  endtask

  task automatic register_check(input logic [11:0] address);
    logic [31:0] read_data;
    int outcome;
    register_operation(OPERATION_CHECK, 1'b0, address, '0, read_data, outcome);
  endtask

  task automatic check_status_idle();
    logic [31:0] read_data;
    int outcome;
    register_operation(OPERATION_IDLE_STATUS, 1'b0, '0, '0, read_data, outcome);
  endtask

  // TABLES AND SETS
  function automatic logic [31:0] random_shaping_word(input int segment);
    int base;
    int slope;
    if (random_percent(20)) return 32'(random64());
    base = 512 * segment + random_range(-300, 300);
    if (base < 0) base = 0;
    if (base > 65535) base = 65535;
    slope = 512 + random_range(-100, 100);
    return {16'(slope), 16'(base)};
  endfunction

  task automatic initialize_tables();
    for (int index = 0; index < 256; index++)
      register_write(12'h100 + 12'(index), random_shaping_word(index % 128));
    initialize_settle_unique();
  endtask

  function automatic logic [17:0] random_signed(input int magnitude);
    return 18'(random_range(-magnitude, magnitude));
  endfunction

  // Style 0 is a realistic correction, 1 the full range, 2 a mix of the extremes.
  function automatic set_words_t random_set(input int style);
    set_words_t words;
    logic [17:0] extremes [6];
    extremes = '{18'h20000, 18'h20001, 18'h1FFFF, 18'h00000, 18'h00001, 18'h3FFFF};
    words = '0;
    for (int row = 0; row < 4; row++) begin
      for (int slot = 0; slot < 7; slot++) begin
        if (reserved_slot(row, slot)) continue;
        case (style)
          1: words[row][slot] = 18'(random64());
          2: words[row][slot] = extremes[random_range(0, 5)];
          default: words[row][slot] = random_signed(1 << random_range(3, 12));
        endcase
      end
    end
    if (style == 0) begin
      words[2][0] = 18'(65536 + random_range(-1500, 1500));
      words[2][1] = random_signed(1500);
      words[2][2] = random_signed(1500);
      words[2][3] = 18'(65536 + random_range(-1500, 1500));
      words[2][4] = random_signed(300);
      words[2][5] = random_signed(300);
    end
    return words;
  endfunction

  task automatic load_set(input int set, input set_words_t words);
    logic [31:0] read_data;
    int outcome;
    operation_words = words;
    operation_style = -1;
    operation_distinct_first = -1;
    register_operation(OPERATION_LOAD_SET, 1'b1, 12'(set), '0, read_data, outcome);
  endtask

  task automatic load_random_set(input int set, input int style, input int distinct_first);
    logic [31:0] read_data;
    int outcome;
    operation_style = style;
    operation_distinct_first = distinct_first;
    register_operation(OPERATION_LOAD_SET, 1'b1, 12'(set), '0, read_data, outcome);
  endtask

  // Every coefficient of a set differs from the same coefficient of every other set.
  task automatic load_distinct_sets(input int first, input int count);
    for (int set = first; set < first + count; set++) load_random_set(set, set % 3 == 1 ? 1 : 0, first);
  endtask

  task automatic load_random_sets(input int first, input int count);
    for (int set = first; set < first + count; set++) load_random_set(set, random_range(0, 3) == 0 ? 1 : 0, -1);
  endtask

  // RESETS
  task automatic pulse_compute_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_cfg_reset(input int cycles);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (cycles) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  // Asserted at once, between edges of clk, and released on it.
  task automatic pulse_compute_reset_now(input int cycles);
    rst_n = 1'b0;
    #(cycles * clock_period);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Asserted at once, between edges of cfg_clk, and released on it.
  task automatic pulse_cfg_reset_now(input int cycles);
    cfg_rst_n = 1'b0;
    #(cycles * CFG_PERIOD);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  // Both asserted at one falling edge of clk, each released on its own clock after its length.
  task automatic pulse_both_resets(input int compute_cycles, input int cfg_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fork
      begin
        repeat (compute_cycles) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        #(cfg_cycles * CFG_PERIOD);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
  endtask

  task automatic bring_up();
    clear_compute_state();
    #1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (3) @(posedge clk);
    compute_checks = 1'b1;
    repeat (3) @(posedge cfg_clk);
    cfg_checks = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // QUEUE OCCUPANCY
  // From the transfer and dac_valid edges of shots that found the queue empty
  // before the first and left it empty after the last. A shot counts from the
  // edge after its transfer to its queue read, 10 cycles before its dac_valid edge.
  function automatic int check_queue_occupancy(input int first, input int last);
    int change [longint];
    longint start;
    longint read_edge;
    int occupancy;
    int highest;
    int bad;
    highest = 0;
    bad = 0;
    start = accept_cycle_log[first];
    for (int index = first; index <= last; index++) begin
      read_edge = output_cycle_log[index] - 1 - READ_TO_OUTPUT;
      if (read_edge < accept_cycle_log[index] + 2)
        report_error($sformatf("shot %0d read at edge %0d, transferred at %0d", index, read_edge,
                               accept_cycle_log[index]));
      change[accept_cycle_log[index] + 1] = change.exists(accept_cycle_log[index] + 1) ?
                                            change[accept_cycle_log[index] + 1] + 1 : 1;
      change[read_edge] = change.exists(read_edge) ? change[read_edge] - 1 : -1;
    end
    occupancy = 0;
    for (longint edge_index = start; edge_index <= output_cycle_log[last]; edge_index++) begin
      if (change.exists(edge_index)) occupancy += change[edge_index];
      if (occupancy > highest) highest = occupancy;
      if (occupancy > QUEUE_DEPTH && bad < 3) begin
        report_error($sformatf("%0d shots in the queue after edge %0d", occupancy, edge_index));
        bad++;
      end
      if (occupancy == QUEUE_DEPTH && ready_log[edge_index + 1] && bad < 3) begin
        report_error($sformatf("shot_ready high after edge %0d with the queue full", edge_index));
        bad++;
      end
    end
    return highest;
  endfunction

  // FIGURES
  function automatic int rate_over(input int first, input int last);
    longint cycles;
    if (last <= first || last >= output_cycle_log.size()) return 0;
    cycles = output_cycle_log[last] - output_cycle_log[first];
    return int'((longint'(last - first) * 1000) / cycles);
  endfunction

  function automatic void check_spacing(input int first, input int last, input string what);
    int bad;
    bad = 0;
    for (int index = first + 1; index <= last; index++) begin
      if (output_cycle_log[index] - output_cycle_log[index - 1] != CYCLES_PER_SHOT) begin
        if (bad < 3)
          report_error($sformatf("%s: shots %0d and %0d delivered %0d cycles apart, expected %0d",
                                 what, index - 1, index,
                                 output_cycle_log[index] - output_cycle_log[index - 1], CYCLES_PER_SHOT));
        bad++;
      end
    end
  endfunction

  // A table access takes the issue slot of a shot, which leaves a gap of one
  // slot in dac_valid, READ_TO_OUTPUT cycles after the slot.
  function automatic void check_table_slots(input int log_first, input int output_first);
    longint low;
    longint high;
    longint missing;
    bit found;
    for (int entry = log_first; entry < table_start_log.size(); entry++) begin
      low = table_start_log[entry] + SLOT_EDGE_TABLE + READ_TO_OUTPUT + 1;
      high = low + CYCLES_PER_SHOT - 1;
      found = 1'b0;
      for (int index = output_first; index + 1 < output_cycle_log.size(); index++) begin
        missing = output_cycle_log[index] + CYCLES_PER_SHOT;
        if (output_cycle_log[index + 1] - output_cycle_log[index] == 2 * CYCLES_PER_SHOT &&
            missing >= low && missing <= high)
          found = 1'b1;
      end
      if (!found)
        report_error($sformatf("no issue slot of the table access that started at cycle %0d between clk edges %0d and %0d after it",
                               table_start_log[entry], SLOT_EDGE_TABLE, SLOT_EDGE_TABLE + CYCLES_PER_SHOT - 1));
    end
  endfunction

  // WORKLOAD
  task automatic test_workload();
    int first;
    int last;
    int rate;
    int length;
    int set;
    int shots;
    longint latency;
    cycle_limit = 120000;
    initialize_tables();
    load_random_sets(0, 8);

    // latency with the queue empty
    for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
      push_random_shot(0);
      wait_idle();
      if (repeat_index == 0) latency = last_latency;
      else if (last_latency != latency)
        report_error($sformatf("latency %0d, earlier %0d: the pipeline latency is not fixed",
                               last_latency, latency));
      repeat (20) @(posedge clk);
    end
    $display("FIGURE input_to_output_cycles %0d", latency);
    if (latency != EMPTY_QUEUE_LATENCY)
      report_error($sformatf("a shot into the empty queue took %0d cycles, %0d expected", latency,
                             EMPTY_QUEUE_LATENCY));

    // a field's first shot right behind its marker, into an empty marker list
    for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
      push_marker(repeat_index, 0);
      push_random_shot(0);
      wait_idle();
      if (last_latency != EMPTY_QUEUE_LATENCY + 1)
        report_error($sformatf("a shot behind its marker took %0d cycles, %0d expected", last_latency,
                               EMPTY_QUEUE_LATENCY + 1));
      repeat (20) @(posedge clk);
    end

    // The last of two or three markers back to back replaces the list head,
    // and its load starts again in the cycle in which a new entry's would.
    for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
      push_marker(repeat_index, 0);
      if (repeat_index >= 2) push_marker(7 - repeat_index, 0);
      push_marker(4 + repeat_index, 0);
      push_random_shot(0);
      wait_idle();
      if (last_latency != EMPTY_QUEUE_LATENCY + 1)
        report_error($sformatf("a shot behind %0d markers took %0d cycles, %0d expected",
                               2 + int'(repeat_index >= 2), last_latency, EMPTY_QUEUE_LATENCY + 1));
      repeat (20) @(posedge clk);
    end

    // sustained shots in long fields
    first = int'(delivered_total);
    shots = 0;
    set = 0;
    while (shots < 4000) begin
      set = (set + random_range(1, 7)) % 8;
      push_marker(set, 0);
      length = random_range(100, 400);
      for (int index = 0; index < length; index++) push_random_shot(0);
      shots += length;
    end
    wait_idle();
    last = int'(delivered_total) - 100;
    first = first + 200;
    rate = rate_over(first, last);
    $display("FIGURE shots_per_kcycle %0d", rate);
    $display("FIGURE workload_start_ns %0d", longint'((real'(output_cycle_log[first]) - 0.5) * clock_period));
    $display("FIGURE workload_end_ns %0d", longint'((real'(output_cycle_log[last]) - 0.5) * clock_period));
    if (rate < FULL_RATE)
      report_error($sformatf("sustained rate %0d shots per kcycle, %0d expected", rate, FULL_RATE));
    check_spacing(first, last, "workload");
    check_status_idle();
  endtask

  // FIELDS
  task automatic marker_group(input int count, input int a, input int b, input int c,
                              input int gap_between, input int shots, input int gap);
    push_marker(a, gap);
    if (count > 1) push_marker(b, gap_between);
    if (count > 2) push_marker(c, gap_between);
    for (int index = 0; index < shots; index++) push_random_shot(0);
  endtask

  task automatic field_cases(input int gap);
    int a;
    int b;
    int c;
    for (int spacing = 0; spacing < 6; spacing++) begin
      a = random_range(0, 11);
      b = (a + random_range(1, 11)) % 12;
      c = (b + random_range(1, 10)) % 12;
      if (c == a) c = (c + 1) % 12;
      marker_group(1, a, 0, 0, 0, 3, gap);
      marker_group(2, a, b, 0, spacing, 3, gap);
      marker_group(2, b, b, 0, spacing, 2, gap);
      marker_group(3, a, b, c, spacing, 2, gap);
      marker_group(3, c, c, c, spacing, 1, gap);
      marker_group(3, a, b, a, spacing, 2, gap);
    end
  endtask

  task automatic trailing_cases(input int idle);
    int a;
    int b;
    a = random_range(0, 11);
    b = (a + random_range(1, 11)) % 12;

    // trailing marker, idle, shots
    push_random_shot(0);
    push_marker(a, 0);
    push_random_shot(idle);
    push_random_shot(0);

    // trailing marker, idle, new marker
    push_marker(b, 0);
    push_marker(a, idle);
    push_random_shot(0);
    push_random_shot(0);
    push_marker(a, 0);
    push_marker(a, idle);
    push_random_shot(0);

    // three markers with idle gaps
    push_marker(b, 0);
    push_marker(a, idle);
    push_marker(b, idle);
    push_random_shot(0);
    push_random_shot(0);
  endtask

  task automatic test_fields();
    int rate;
    int first;
    int set;
    int idle;
    cycle_limit = 150000;
    initialize_tables();
    load_distinct_sets(0, 12);
    idle = (QUEUE_DEPTH + 20) * CYCLES_PER_SHOT + 40;

    // fields of 1 to 5 shots, queue non-empty
    set = 0;
    for (int field = 0; field < 120; field++) begin
      set = (set + random_range(1, 11)) % 12;
      push_marker(set, 0);
      repeat (random_range(1, 5)) push_random_shot(0);
    end
    wait_idle();

    // one-shot fields at the full input rate
    first = int'(delivered_total);
    for (int field = 0; field < 80; field++) begin
      set = (set + random_range(1, 11)) % 12;
      push_marker(set, 0);
      push_random_shot(0);
    end
    wait_idle();
    rate = rate_over(first + 10, int'(delivered_total) - 10);
    $display("FIGURE field1_shots_per_kcycle %0d", rate);
    if (rate < ONE_SHOT_FIELD_RATE)
      report_error($sformatf("one-shot fields run at %0d shots per kcycle, %0d expected", rate,
                             ONE_SHOT_FIELD_RATE));

    // consecutive and trailing markers with the queue empty
    for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
      field_cases(MAX_LATENCY + 30);
      wait_idle();
      trailing_cases(80);
      wait_idle();
    end

    // the same with the queue full
    push_marker(1, 0);
    repeat (300) push_random_shot(0);
    field_cases(0);
    repeat (300) push_random_shot(0);
    trailing_cases(idle);
    wait_idle();
    push_marker(2, 0);
    repeat (300) push_random_shot(0);
    push_marker(3, 0);
    push_marker(4, 0);
    push_random_shot(idle);
    push_random_shot(0);
    wait_idle();
    check_status_idle();

    // trailing marker left pending at the end
    push_random_shot(0);
    push_marker(5, 0);
    wait_idle();
    repeat (100) @(posedge clk);
    check_status_idle();
  endtask

  // FIELD RATE
  task automatic test_fieldrate();
    int first [3];
    int last [3];
    int set;
    int rate;
    cycle_limit = 80000;
    initialize_tables();
    load_random_sets(0, 8);
    set = 0;
    for (int phase = 0; phase < 3; phase++) begin
      first[phase] = int'(shots_accepted) + stimulus_shots();
      for (int field = 0; field < 360 / (phase + 2); field++) begin
        set = (set + random_range(1, 7)) % 8;
        push_marker(set, 0);
        repeat (phase + 2) push_random_shot(0);
      end
      last[phase] = int'(shots_accepted) + stimulus_shots() - 1;
    end
    wait_idle();
    for (int phase = 0; phase < 3; phase++) begin
      rate = rate_over(first[phase] + 30, last[phase] - 30);
      $display("FIGURE field%0d_shots_per_kcycle %0d", phase + 2, rate);
      if (rate < FULL_RATE)
        report_error($sformatf("fields of %0d shots run at %0d shots per kcycle, %0d expected",
                               phase + 2, rate, FULL_RATE));
      check_spacing(first[phase] + 30, last[phase] - 30, $sformatf("fields of %0d", phase + 2));
    end
    check_status_idle();
  endtask

  function automatic int stimulus_shots();
    int count;
    count = 0;
    foreach (stimulus_queue[i]) if (!stimulus_queue[i].marker) count++;
    if ((offer_pending || offer_loaded) && !offer.marker) count++;
    return count;
  endfunction

  // REGISTERS
  task automatic random_table_write();
    logic [11:0] address;
    case (random_range(0, 2))
      0: address = 12'h100 + 12'(random_range(0, 127));
      1: address = 12'h180 + 12'(random_range(0, 127));
      default: address = 12'h200 + 12'(random_range(0, 255));
    endcase
    traffic_width_entry = (address < 12'h200) ? int'(address[7:0]) : -1;
    register_write(address, 32'(random64()));
    register_check(address);
    traffic_width_entry = -1;
  endtask

  task automatic random_table_read();
    register_check(12'h100 + 12'(random_range(0, 511)));
  endtask

  task automatic rewrite_set(input int set);
    set_words_t words;
    traffic_sets[set] = 1'b0;
    while (!set_write_safe(set)) @(posedge clk);
    load_random_set(set, random_range(0, 1), -1);
    for (int row = 0; row < 4; row++) begin
      register_write(coefficient_address(set, row, 7), 32'(random64()));
      if (row >= 2) register_write(coefficient_address(set, row, 6), 32'(random64()));
    end
    for (int slot = 0; slot < 32; slot++) register_check(coefficient_address(set, slot / 8, slot % 8));
  endtask

  task automatic test_regs();
    int first;
    int last;
    int slots_first;
    logic [11:0] unmapped [$];
    logic [11:0] address;
    logic [31:0] data;
    cycle_limit = 200000;
    unmapped = '{12'h003, 12'h004, 12'h07F, 12'h0A5, 12'h0C9, 12'h0FF, 12'h300, 12'h301, 12'h3FF,
                 12'h400, 12'h5A5, 12'h600, 12'h7FF};

    // identification and idle state after reset
    register_check(12'h000);
    register_write(12'h000, 32'hFFFF_FFFF);
    register_write(12'h001, 32'hFFFF_FFFF);
    register_write(12'h002, 32'h1234_5678);
    register_check(12'h000);
    check_status_idle();
    initialize_tables();
    load_random_sets(0, 8);

    // accesses while shots flow
    traffic_sets = 64'h0F;
    traffic_field_min = 3;
    traffic_field_max = 20;
    traffic_gap_percent = 30;
    traffic_gap_max = 6;
    traffic_on = 1'b1;
    for (int operation = 0; operation < 120; operation++) begin
      case (random_range(0, 9))
        0, 1, 2: random_table_write();
        3, 4: random_table_read();
        5: register_check(coefficient_address(random_range(0, 7), random_range(0, 3), random_range(0, 7)));
        6: register_check(12'h001);
        7: register_check(12'h002);
        8: begin
          address = unmapped[random_range(0, unmapped.size() - 1)];
          register_write(address, 32'(random64()));
          register_check(address);
        end
        default: begin
          register_write(12'h000, 32'(random64()));
          register_check(12'h000);
        end
      endcase
    end

    // sets rewritten while no field of them can start, then used
    for (int set = 8; set < 12; set++) rewrite_set(set);
    traffic_sets = 64'hF00;
    for (int set = 1; set < 4; set++) rewrite_set(set);
    traffic_sets = 64'hF0E;
    repeat (2000) @(posedge clk);

    // issue slots: only shaping and settling accesses take one
    traffic_field_min = 200;
    traffic_field_max = 400;
    traffic_gap_percent = 0;
    repeat (800) @(posedge clk);
    first = int'(delivered_total);
    for (int operation = 0; operation < 6; operation++) begin
      register_check(12'h000);
      register_check(12'h001);
      register_check(12'h002);
      register_check(coefficient_address(random_range(0, 11), random_range(0, 3), random_range(0, 7)));
      register_write(coefficient_address(12, random_range(0, 3), random_range(0, 5)), 32'(random64()));
    end
    repeat (40) @(posedge clk);
    last = int'(delivered_total) - 1;
    check_spacing(first, last, "register accesses that take no issue slot");
    first = int'(delivered_total);
    slots_first = table_start_log.size();
    for (int operation = 0; operation < 8; operation++) register_check(12'h100 + 12'(random_range(0, 511)));
    repeat (40) @(posedge clk);
    last = int'(delivered_total) - 1;
    if (table_start_log.size() - slots_first != 8)
      report_error($sformatf("%0d of 8 table reads had their timing checked", table_start_log.size() - slots_first));
    check_table_slots(slots_first, first);
    if (output_cycle_log[last] - output_cycle_log[first] != (last - first + 8) * CYCLES_PER_SHOT)
      report_error($sformatf("8 table reads cost %0d cycles, 8 issue slots of %0d cycles expected",
                             output_cycle_log[last] - output_cycle_log[first] - (last - first) * CYCLES_PER_SHOT,
                             CYCLES_PER_SHOT));
    traffic_field_min = 3;
    traffic_field_max = 20;
    traffic_gap_percent = 30;

    // a write to the set of the list head reaches its field
    traffic_on = 1'b0;
    wait_idle();
    load_random_set(13, 0, -1);
    push_marker(13, 0);
    wait_idle();
    repeat (20) @(posedge clk);
    load_random_set(13, 1, -1);
    repeat (5) push_random_shot(0);
    wait_idle();
    push_marker(1, 0);
    repeat (300) push_random_shot(0);
    push_marker(13, 0);
    while (stimulus_queue.size() > 0 || offer_pending || offer_loaded) @(posedge clk);
    load_random_set(13, 0, -1);
    repeat (5) push_random_shot(0);
    wait_idle();

    // a field in progress keeps its words, later fields of the set take the new ones
    load_random_set(14, 0, -1);
    push_marker(14, 0);
    first = int'(shots_accepted) + stimulus_shots();
    repeat (400) push_random_shot(0);
    while (delivered_total <= first) @(posedge clk);
    load_random_set(14, 1, -1);
    push_marker(14, 0);
    repeat (20) push_random_shot(0);
    wait_idle();
    traffic_on = 1'b1;

    // unmapped and reserved writes leave everything else alone
    foreach (unmapped[i]) register_write(unmapped[i], 32'(random64()));
    for (int set = 8; set < 12; set++) begin
      traffic_sets[set] = 1'b0;
      while (set_in_use(set)) @(posedge clk);
      for (int row = 0; row < 4; row++) register_write(coefficient_address(set, row, 7), 32'hFFFF_FFFF);
      register_write(coefficient_address(set, 2, 6), 32'hFFFF_FFFF);
      register_write(coefficient_address(set, 3, 6), 32'hFFFF_FFFF);
      traffic_sets[set] = 1'b1;
    end
    traffic_on = 1'b0;
    wait_idle();
    check_status_idle();
    foreach (unmapped[i]) register_check(unmapped[i]);
    for (int index = 0; index < 512; index++) register_check(12'h100 + 12'(index));
    for (int set = 0; set < 12; set++)
      for (int slot = 0; slot < 32; slot++) register_check(coefficient_address(set, slot / 8, slot % 8));
    register_read_complete(12'h002, data);
    if (data !== delivered_since_reset[31:0])
      report_error($sformatf("delivered count %0d after ignored writes, expected %0d", data, delivered_since_reset));
  endtask

  // QUEUE
  task automatic test_queue();
    logic [31:0] status;
    int highest;
    int first_shot;
    int marker_base;
    longint stall_start;
    longint released_cycle;
    int transfer_index;
    cycle_limit = 80000;
    released_cycle = 0;
    initialize_tables();
    load_random_sets(0, 6);

    // fill to full, with table reads taking issue slots so that reads pause
    first_shot = int'(delivered_total);
    push_marker(1, 0);
    repeat (1200) push_random_shot(0);
    repeat (700) @(posedge clk);
    for (int read_index = 0; read_index < 16; read_index++) begin
      register_read_complete(12'h001, status);
      if (status[8:0] > QUEUE_DEPTH) report_error($sformatf("queue occupancy %0d", status[8:0]));
      register_check(12'h100 + 12'(random_range(0, 511)));
    end
    wait_idle();
    highest = check_queue_occupancy(first_shot, int'(delivered_total) - 1);
    $display("FIGURE queue_highest_occupancy %0d", highest);
    if (highest != QUEUE_DEPTH)
      report_error($sformatf("the queue filled to %0d shots under a full input rate, %0d expected",
                             highest, QUEUE_DEPTH));
    check_status_idle();

    // single shots into the empty queue
    for (int index = 0; index < 12; index++) push_random_shot(MAX_LATENCY + 10 + index);
    push_random_shot(40);
    push_random_shot(0);
    wait_idle();
    check_status_idle();

    // marker list full while the queue has room
    push_marker(2, 0);
    repeat (300) push_random_shot(0);
    marker_base = marker_cycle_log.size();
    first_shot = int'(shots_accepted) + stimulus_shots();
    for (int field = 0; field < 6; field++) begin
      push_marker(3 + field % 3, 0);
      push_random_shot(0);
    end
    repeat (40) push_random_shot(0);
    while (marker_cycle_log.size() < marker_base + 5) @(posedge clk);
    stall_start = marker_cycle_log[marker_base + 4];
    register_read_complete(12'h001, status);
    if (status[11:9] != LIST_DEPTH)
      report_error($sformatf("marker list occupancy %0d with %0d markers pending", status[11:9], LIST_DEPTH));
    repeat (200) @(posedge clk);
    register_read_complete(12'h001, status);
    if (status[11:9] != LIST_DEPTH || status[8:0] >= QUEUE_DEPTH)
      report_error($sformatf("status 0x%08x while the marker list holds shot_ready low", status));
    while (delivered_total <= first_shot) @(posedge clk);
    transfer_index = 0;
    while (transfer_cycle_log[transfer_index] <= stall_start) transfer_index++;
    released_cycle = transfer_cycle_log[transfer_index];
    if (released_cycle < output_cycle_log[first_shot] - MAX_LATENCY - 2)
      report_error($sformatf("a transfer at cycle %0d with %0d markers pending since cycle %0d",
                             released_cycle, LIST_DEPTH, stall_start));
    if (output_cycle_log[first_shot] - stall_start < 200)
      report_error("the marker list never filled behind a deep queue");
    wait_idle();
    check_status_idle();
  endtask

  // COEFFICIENT ACCESSES IN A FULL-RATE STREAM
  localparam int STREAM_REPEATS = 30;
  localparam int LONG_FIELD = 32;               // lets the marker list drain before a marker pair

  localparam int PAIR_LEAD = 16;                // shots of the long field after the reference
  int long_shot_index[$];
  int pair_set[$];
  int pair_accesses = 0;

  function automatic logic [11:0] random_coefficient_address(input int set);
    int row;
    int slot;
    row = random_range(0, 3);
    slot = random_range(0, (row < 2) ? 6 : 5);
    return coefficient_address(set, row, slot);
  endfunction

  task automatic coefficient_change(input logic [11:0] address);
    set_words_t words;
    logic [17:0] word;
    do begin
      words = random_set(0);
      word = words[address[4:3]][address[2:0]];
    end while (word == coefficient_model[address[10:5]][address[4:3]][address[2:0]]);
    register_write(address, {14'(random64()), word});
  endtask

  task automatic stream_fields();
    int transfer_count;
    int first;
    int second;
    transfer_count = transfer_cycle_log.size();
    for (int repeat_index = 0; repeat_index < STREAM_REPEATS; repeat_index++) begin
      while (stimulus_queue.size() > 24) @(posedge clk);
      for (int field = 0; field < random_range(16, 24); field++) begin
        push_marker(8 + field % 2, 0);
        repeat (2) push_random_shot(0);
        transfer_count += 3;
      end
      push_marker(10, 0);
      repeat (LONG_FIELD) push_random_shot(0);
      long_shot_index.push_back(transfer_count + LONG_FIELD - PAIR_LEAD);
      transfer_count += LONG_FIELD + 1;

      // The second marker replaces the head one to three cycles into its
      // load, mostly with the same set, where only the restart reloads rows.
      first = (repeat_index % 5 == 4) ? 11 : 8 + repeat_index % 2;
      second = (repeat_index % 4 != 3) ? first : ((first == 11) ? 8 : 11);
      pair_set.push_back(second);
      push_marker(first, 0);
      push_marker(second, repeat_index % 3);
      repeat (2) push_random_shot(0);
      transfer_count += 4;
    end
  endtask

  function automatic int stimulus_markers();
    int count;
    count = 0;
    foreach (stimulus_queue[i]) if (stimulus_queue[i].marker) count++;
    if ((offer_pending || offer_loaded) && offer.marker) count++;
    return count;
  endfunction

  // An access at the marker pair is swept in clk cycles across the load that
  // the pair restarts, so that it meets the restart in some repeats. It is
  // timed from a late shot of the long field, which is taken in every cycle
  // once the marker list has drained.
  task automatic stream_accesses();
    int offset;
    longint accepted;
    logic [11:0] address;
    for (int repeat_index = 0; repeat_index < STREAM_REPEATS; repeat_index++) begin
      wait (long_shot_index.size() > repeat_index);
      while (transfer_cycle_log.size() <= long_shot_index[repeat_index]) @(posedge clk);
      accepted = transfer_cycle_log[long_shot_index[repeat_index]];
      offset = 8 + (repeat_index / 3) % 5;
      if (cycle < accepted + offset) begin
        while (cycle < accepted + offset) @(posedge clk);
        address = random_coefficient_address(pair_set[repeat_index]);
        if (repeat_index % 4 < 2) register_check(address);
        else coefficient_change(address);
        pair_accesses++;
      end

      // head set, set being loaded, another set
      coefficient_change(random_coefficient_address(random_range(8, 11)));
      register_check(random_coefficient_address(random_range(8, 11)));
    end
  endtask

  // ISSUE SLOTS LOST TO COEFFICIENT ACCESSES
  // Fields of two shots keep the set loader busy in every cycle at nine
  // multipliers, so each access can cost the next field's first shot one
  // issue slot and no more. Reads and writes to a set outside the stream
  // restart no load.
  localparam int COST_FIELDS = 240;
  localparam int COST_ACCESSES = 8;
  localparam int COST_MARGIN = 30;              // shots left out at either end of the stretch
  localparam int COST_SET = 12;

  task automatic coefficient_slot_cost();
    int first;
    int last;
    longint extra;
    first = int'(shots_accepted) + stimulus_shots() + COST_MARGIN;
    last = first + 2 * COST_FIELDS - 2 * COST_MARGIN - 1;
    for (int field = 0; field < COST_FIELDS; field++) begin
      push_marker(8 + field % 2, 0);
      repeat (2) push_random_shot(0);
    end
    while (output_cycle_log.size() <= first) @(posedge clk);

    for (int access = 0; access < COST_ACCESSES; access++) begin
      if (access % 2 == 0) register_check(random_coefficient_address(random_range(8, 11)));
      else coefficient_change(random_coefficient_address(COST_SET));
    end

    // The last access must be done while shots of the stretch are still read.
    if (output_cycle_log.size() + 2 * PIPELINE_SHOTS > last)
      report_error($sformatf("slot cost: the accesses ended after shot %0d of the stretch, before shot %0d expected",
                             output_cycle_log.size() - first, last - first - 2 * PIPELINE_SHOTS));
    wait_idle();
    extra = output_cycle_log[last] - output_cycle_log[first] - longint'(last - first) * CYCLES_PER_SHOT;
    $display("coef_stream: %0d coefficient accesses in %0d fields of two shots cost %0d cycles",
             COST_ACCESSES, COST_FIELDS, extra);
    if (extra > COST_ACCESSES * CYCLES_PER_SHOT)
      report_error($sformatf("%0d coefficient accesses cost %0d cycles of the shot stream, at most %0d issue slots of %0d cycles expected",
                             COST_ACCESSES, extra, COST_ACCESSES, CYCLES_PER_SHOT));
  endtask

  // ISSUE SLOT LOST TO AN ACCESS AT A RESTART
  // Two markers of one set go into the empty queue, the second replacing the
  // head one or two cycles into its load, and a shot follows, so that the
  // load decides the shot's latency. A read of a set outside the stream is
  // swept in clk cycles across that load. An access that meets the restart
  // may cost the shot one issue slot against the same pair without it.
  // The pair is pushed before reg_req rises, so that the access is timed
  // against the bound for a busy set loader.
  localparam int RESTART_SWEEP = 16;
  localparam int RESTART_ROUNDS = 2;
  localparam int RESTART_SET = 8;

  task automatic marker_pair_shot(input int delay, input int gap);
    push_marker(RESTART_SET, delay);
    push_marker(RESTART_SET, gap);
    push_random_shot(0);
  endtask

  task automatic restart_slot_cost();
    longint alone;
    int slower;
    int worst;
    slower = 0;
    worst = 0;
    for (int gap = 0; gap < 2; gap++) begin
      wait_idle();
      repeat (20) @(posedge clk);
      marker_pair_shot(0, gap);
      wait_idle();
      alone = last_latency;
      for (int step = 0; step < RESTART_ROUNDS * RESTART_SWEEP; step++) begin
        repeat (20 + step / RESTART_SWEEP) @(posedge clk);
        @(posedge cfg_clk);
        fork
          register_check(random_coefficient_address(COST_SET));
          marker_pair_shot(step % RESTART_SWEEP, gap);
        join
        wait_idle();
        if (last_latency > alone) slower++;
        if (last_latency - alone > worst) worst = int'(last_latency - alone);
        if (last_latency > alone + CYCLES_PER_SHOT)
          report_error($sformatf("a read at a restarted load cost the shot behind the marker pair %0d cycles (%0d against %0d), at most one issue slot of %0d expected",
                                 last_latency - alone, last_latency, alone, CYCLES_PER_SHOT));
      end
    end
    $display("coef_stream: reads at a restarted load delayed %0d of %0d shots behind a marker pair, by %0d cycles at most",
             slower, 2 * RESTART_ROUNDS * RESTART_SWEEP, worst);
    if (slower == 0) report_error("no read met the load of a marker pair");
  endtask

  task automatic test_coef_stream();
    cycle_limit = cycle + 120000;
    coefficient_bound_on = 1'b1;
    initialize_tables();
    load_distinct_sets(8, 4);
    coefficient_history_on = 1'b1;
    fork
      stream_fields();
      stream_accesses();
    join
    wait_idle();
    coefficient_history_on = 1'b0;
    load_random_set(COST_SET, 0, -1);
    coefficient_slot_cost();
    restart_slot_cost();
    for (int set = 8; set < 12; set++)
      for (int slot = 0; slot < 32; slot++) register_check(coefficient_address(set, slot / 8, slot % 8));
    $display("coef_stream: %0d accesses at a marker pair, %0d fields met a write in flight, %0d took a write acknowledged after their first shot's transfer",
             pair_accesses, fields_with_choice, fields_reached_in_queue);
    if (pair_accesses < STREAM_REPEATS / 2)
      report_error($sformatf("only %0d of %0d accesses met their marker pair", pair_accesses, STREAM_REPEATS));
    check_status_idle();
  endtask

  // RESET OF CLK
  task automatic cut_write_by_compute_reset(input logic [11:0] address, input int offset);
    logic [11:0] neighbours [$];
    logic [11:0] base;
    requests_before = request_count;
    fork
      register_write(address, 32'(random64()));
      begin
        wait (request_count > requests_before);
        repeat (offset) @(negedge clk);
        pulse_compute_reset(RESET_CYCLES);
      end
    join
    if (register_kind(address) == REGISTER_COEFFICIENT) base = {address[11:5], 5'h0};
    else base = (address < 12'h200) ? 12'h100 : 12'h200;
    neighbours = '{address, address - 12'd1, address + 12'd1, base, base + 12'h0FF};
    if (register_kind(address) == REGISTER_COEFFICIENT) neighbours = '{address, address - 12'd1, address + 12'd1, base};
    foreach (neighbours[i]) register_check(neighbours[i]);
  endtask

  task automatic test_reset_clk();
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] value_a;
    logic [31:0] value_b;
    logic [11:0] address_a;
    logic [11:0] address_b;
    bit cut;
    cycle_limit = 250000;
    initialize_tables();
    load_random_sets(0, 10);
    traffic_sets = 64'h3E;
    traffic_field_min = 2;
    traffic_field_max = 12;
    traffic_gap_percent = 0;
    traffic_on = 1'b1;

    // long reset in mid-traffic, with a register read waiting on it
    repeat (700) @(posedge clk);
    fork
      pulse_compute_reset(40);
      begin
        repeat (6) @(negedge clk);
        register_check(12'h100 + 12'(random_range(0, 511)));
      end
    join
    repeat (400) @(posedge clk);

    // minimum reset, shots offered and a register read in the first cycle after it
    for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
      pulse_compute_reset(RESET_CYCLES);
      register_check(12'h000);
      register_check(12'h200 + 12'(random_range(0, 255)));
      repeat (random_range(50, 300)) @(posedge clk);
    end

    // minimum reset among short fields, with the set loader busy
    traffic_field_min = 1;
    traffic_field_max = 2;
    for (int repeat_index = 0; repeat_index < 40; repeat_index++) begin
      repeat (random_range(30, 120)) @(negedge clk);
      pulse_compute_reset(RESET_CYCLES);
    end
    traffic_field_min = 2;
    traffic_field_max = 12;
    traffic_on = 1'b0;
    wait_idle();
    check_status_idle();

    // one shot waiting through the reset
    fork
      pulse_compute_reset(12);
      begin
        repeat (4) @(negedge clk);
        push_random_shot(0);
      end
    join
    wait_idle();
    if (last_latency != EMPTY_QUEUE_LATENCY)
      report_error($sformatf("the first shot after rst_n took %0d cycles, %0d expected", last_latency,
                             EMPTY_QUEUE_LATENCY));
    check_status_idle();

    // reset swept across table and coefficient writes
    traffic_sets = 64'h3E;
    traffic_gap_percent = 40;
    traffic_on = 1'b1;
    for (int offset = 0; offset < TRANSFER_CYCLES; offset++) begin
      case (offset % 4)
        0: address = 12'h100 + 12'(random_range(1, 126));
        1: address = 12'h180 + 12'(random_range(1, 126));
        2: address = 12'h200 + 12'(random_range(1, 254));
        default: address = coefficient_address(6 + offset % 3, random_range(0, 1), random_range(1, 5));
      endcase
      cut_write_by_compute_reset(address, offset);
    end

    // reset swept across reads
    for (int offset = 0; offset < TRANSFER_CYCLES; offset++) begin
      address = (offset % 3 == 2) ? coefficient_address(random_range(0, 9), random_range(0, 3), random_range(0, 6))
                                  : 12'h100 + 12'(random_range(0, 511));
      requests_before = request_count;
      fork
        register_check(address);
        begin
          wait (request_count > requests_before);
          repeat (offset) @(negedge clk);
          pulse_compute_reset(RESET_CYCLES);
        end
      join
    end

    // Status and count differ before and after the reset, so a read that is
    // performed again after rst_n must not change reg_rdata under reg_ack.
    for (int step = 0; step < 64; step++) begin
      address = step[0] ? 12'h002 : 12'h001;
      requests_before = request_count;
      fork
        register_check(address);
        begin
          wait (request_count > requests_before);
          #(2.0 * step);
          pulse_compute_reset_now(RESET_CYCLES);
        end
      join
    end
    traffic_on = 1'b0;
    wait_idle();

    // write A acknowledged, rst_n with reg_req still high, then write B
    for (int offset = 0; offset < 12; offset++) begin
      address_a = 12'h100 + 12'(random_range(0, 255));
      address_b = (offset % 2 == 0) ? address_a : 12'h200 + 12'(random_range(0, 255));
      value_a = 32'(random64());
      value_b = 32'(random64());
      model_store(address_a, value_a);
      register_request(1'b1, address_a, value_a, data, cut);
      repeat (offset / 2) @(negedge cfg_clk);
      pulse_compute_reset(RESET_CYCLES);
      repeat (random_range(0, 12)) @(negedge clk);
      register_release();
      register_write(address_b, value_b);
      register_check(address_a);
      register_check(address_b);
    end

    // read A acknowledged, rst_n with reg_req still high, then read B
    for (int offset = 0; offset < 6; offset++) begin
      address_a = 12'h100 + 12'(random_range(0, 255));
      address_b = 12'h200 + 12'(random_range(0, 255));
      register_request(1'b0, address_a, '0, data, cut);
      if (data !== model_read(address_a)) report_error($sformatf("0x%03x reads 0x%08x", address_a, data));
      repeat (offset) @(negedge cfg_clk);
      pulse_compute_reset(RESET_CYCLES);
      register_release();
      register_check(address_b);
    end

    // a repeated transfer must use the words held at its start
    for (int index = 0; index < 512; index++) register_check(12'h100 + 12'(index));
    check_status_idle();
  endtask

  // RESET OF CFG_CLK
  task automatic cut_write_by_cfg_reset(input logic [11:0] address, input int offset);
    requests_before = request_count;
    fork
      register_write(address, 32'(random64()));
      begin
        wait (request_count > requests_before);
        repeat (offset) @(negedge clk);
        pulse_cfg_reset_now(RESET_CYCLES);
      end
    join
    register_check(address - 12'd1);
    register_check(address + 12'd1);
    register_check(12'h000);
    register_check(12'h100);
    register_check(12'h200);
    register_check(coefficient_address(6, 0, 0));
  endtask

  task automatic cut_write_at_phase(input logic [11:0] address, input real delay_ns);
    requests_before = request_count;
    fork
      register_write(address, 32'(random64()));
      begin
        wait (request_count > requests_before);
        #(delay_ns);
        pulse_cfg_reset_now(RESET_CYCLES);
      end
    join
    register_check(12'h000);
    register_check(address + 12'd1);
  endtask

  task automatic test_reset_cfg();
    logic [11:0] address;
    logic [31:0] data;
    int first;
    int last;
    longint reset_start;
    longint reset_end;
    bit done;
    cycle_limit = 200000;
    initialize_tables();
    load_random_sets(0, 6);
    traffic_sets = 64'h3E;
    traffic_field_min = 2;
    traffic_field_max = 10;
    traffic_gap_percent = 0;
    traffic_on = 1'b1;

    // long reset in mid-traffic, cutting a read, shots flowing at full rate
    repeat (800) @(posedge clk);
    reset_start = cycle;
    fork
      register_read(12'h000, data, done);
      begin
        repeat (2) @(negedge cfg_clk);
        pulse_cfg_reset(40);
      end
    join
    register_check(12'h000);
    reset_end = cycle;
    repeat (60) @(posedge clk);
    first = 0;
    while (first + 1 < output_cycle_log.size() && output_cycle_log[first] < reset_start) first++;
    last = first;
    while (last + 1 < output_cycle_log.size() && output_cycle_log[last + 1] < reset_end) last++;
    check_spacing(first, last, "shots across cfg_rst_n");

    // minimum reset, and an access in the first cycle after it
    for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
      pulse_cfg_reset(RESET_CYCLES);
      register_check(12'h100 + 12'(random_range(0, 511)));
      register_check(12'h000);
      repeat (random_range(30, 200)) @(posedge clk);
    end

    // reset swept across writes, shots using the entry under write
    for (int offset = 0; offset < TRANSFER_CYCLES; offset++) begin
      case (offset % 3)
        0: address = 12'h100 + 12'(random_range(1, 126));
        1: address = 12'h180 + 12'(random_range(1, 126));
        default: address = 12'h200 + 12'(random_range(1, 254));
      endcase
      traffic_width_entry = (address < 12'h200) ? int'(address[7:0]) : -1;
      cut_write_by_cfg_reset(address, offset);
      traffic_width_entry = -1;
    end
    for (int offset = 0; offset < TRANSFER_CYCLES; offset++)
      cut_write_by_cfg_reset(coefficient_address(6 + offset % 3, random_range(0, 3), random_range(1, 4)), offset);

    // cfg_rst_n at each phase of a write's crossing, with the requester
    // driving zero or junk address and data from the reset edge on
    for (int step = 0; step < 96; step++) begin
      case (step % 3)
        0: address = 12'h100 + 12'(random_range(1, 254));
        1: address = 12'h200 + 12'(random_range(1, 254));
        default: address = coefficient_address(6 + step % 3, random_range(0, 3), random_range(1, 4));
      endcase
      reset_drives_zero = step[1];
      cut_write_at_phase(address, 1.25 * step);
    end
    reset_drives_zero = 1'b0;

    // a transfer cut by cfg_rst_n must not reach any other word
    for (int index = 0; index < 512; index++) register_check(12'h100 + 12'(index));
    for (int slot = 0; slot < 96; slot++) register_check(coefficient_address(6 + slot / 32, (slot / 8) % 4, slot % 8));

    // reset swept across reads
    for (int offset = 0; offset < TRANSFER_CFG_CYCLES; offset++) begin
      address = 12'h100 + 12'(random_range(0, 511));
      requests_before = request_count;
      fork
        register_check(address);
        begin
          wait (request_count > requests_before);
          repeat (offset) @(negedge cfg_clk);
          pulse_cfg_reset(RESET_CYCLES);
        end
      join
      register_check(address);
    end

    // Fields of two shots keep the set loader reading in every cycle, so a
    // coefficient read waits. cfg_rst_n cuts it, and the next read reaches
    // the compute side while the cut access still waits. Longer fields then
    // let the access through, and the read must get its own data.
    for (int step = 0; step < 8; step++) begin
      traffic_field_min = 2;
      traffic_field_max = 2;
      repeat (200) @(posedge clk);
      address = coefficient_address(random_range(1, 5), random_range(0, 3), random_range(0, 5));
      requests_before = request_count;
      fork
        register_read(address, data, done);
        begin
          wait (request_count > requests_before);
          repeat (3 + step % 4) @(negedge cfg_clk);
          pulse_cfg_reset_now(RESET_CYCLES);
        end
      join
      fork
        register_check(12'h000);
        begin
          repeat (60) @(posedge clk);
          traffic_field_min = 3;
          traffic_field_max = 10;
        end
      join
      address = 12'h100 + 12'(random_range(0, 511));
      register_write(address, 32'(random64()));
      register_check(address);
    end

    // A table read waits up to 14 clk edges for its issue slot. cfg_rst_n
    // at its minimum length, asserted just after the compute side first
    // samples the request, lets the next request reach it before the cut
    // access finishes when clk runs at 16 ns. The sweep steps the request
    // over the phase of the two clocks and of the issue slots, and the next
    // read must not be answered with the cut access's acknowledge and data.
    for (int step = 0; step < 16; step++) begin
      do @(posedge clk); while (cycle % 10 != 0);
      repeat (step % 8) @(negedge cfg_clk);
      address = 12'h100 + 12'(random_range(0, 255));
      requests_before = request_count;
      fork
        register_read(address, data, done);
        begin
          wait (request_count > requests_before);
          repeat (2) @(posedge cfg_clk);
          @(posedge clk);
          #(0.5 + 1.0 * real'(step / 8));
          pulse_cfg_reset_now(RESET_CYCLES);
        end
      join
      register_check(12'h000);
      register_check(address);
    end
    traffic_on = 1'b0;
    wait_idle();
    check_status_idle();
  endtask

  // BOTH RESETS
  task automatic random_register_operation();
    logic [11:0] address;
    int set;
    case (random_range(0, 9))
      0, 1, 2: register_check(12'h100 + 12'(random_range(0, 511)));
      3, 4: begin
        address = 12'h100 + 12'(random_range(0, 511));
        register_write(address, 32'(random64()));
      end
      5: begin
        set = random_range(6, 9);
        address = coefficient_address(set, random_range(0, 3), random_range(0, 5));
        register_write(address, 32'(random64()));
        register_check(address);
      end
      6: register_check(12'h001);
      7: register_check(12'h002);
      default: register_check(12'h000);
    endcase
  endtask

  task automatic test_reset_both();
    logic [11:0] address;
    int choice;
    cycle_limit = 250000;
    initialize_tables();
    load_random_sets(0, 10);
    traffic_sets = 64'h3E;

    // random traffic and register accesses cut at random points
    register_activity_on = 1'b1;
    register_activity_done = 1'b0;
    fork
      begin
        while (register_activity_on) random_register_operation();
        register_activity_done = 1'b1;
      end
    join_none
    for (int iteration = 0; iteration < 30; iteration++) begin
      traffic_field_min = random_range(1, 4);
      traffic_field_max = traffic_field_min + random_range(0, 30);
      traffic_gap_percent = random_range(0, 60);
      traffic_on = 1'b1;
      repeat (random_range(20, 500)) @(negedge clk);
      choice = iteration % 4;
      case (choice)
        0: pulse_compute_reset(RESET_CYCLES);
        1: pulse_cfg_reset(RESET_CYCLES);
        2: pulse_both_resets(RESET_CYCLES, RESET_CYCLES);
        default: fork
          pulse_compute_reset(RESET_CYCLES);
          begin
            repeat (random_range(0, 6)) @(negedge clk);
            pulse_cfg_reset(RESET_CYCLES);
          end
        join
      endcase
      if (random_percent(25)) begin
        traffic_on = 1'b0;
        wait_idle();
      end
    end
    register_activity_on = 1'b0;
    wait (register_activity_done);
    traffic_on = 1'b0;
    wait_idle();
    check_status_idle();

    // both resets in each cycle of a register transfer
    traffic_field_min = 2;
    traffic_field_max = 10;
    traffic_gap_percent = 20;
    traffic_on = 1'b1;
    for (int offset = 0; offset < TRANSFER_CYCLES; offset++) begin
      address = (offset % 2 == 0) ? 12'h100 + 12'(random_range(1, 254)) : 12'h200 + 12'(random_range(1, 254));
      requests_before = request_count;
      fork
        register_write(address, 32'(random64()));
        begin
          wait (request_count > requests_before);
          repeat (offset) @(negedge clk);
          pulse_both_resets(RESET_CYCLES, RESET_CYCLES);
        end
      join
      register_check(address - 12'd1);
      register_check(address);
      register_check(address + 12'd1);
    end
    for (int offset = 0; offset < TRANSFER_CYCLES; offset++) begin
      address = 12'h100 + 12'(random_range(0, 511));
      requests_before = request_count;
      fork
        register_check(address);
        begin
          wait (request_count > requests_before);
          repeat (offset) @(negedge clk);
          pulse_both_resets(RESET_CYCLES, RESET_CYCLES);
        end
      join
      register_check(address);
    end
    traffic_on = 1'b0;
    wait_idle();
    check_status_idle();
    for (int index = 0; index < 512; index++) register_check(12'h100 + 12'(index));
    for (int slot = 0; slot < 128; slot++) register_check(coefficient_address(6 + slot / 32, (slot / 8) % 4, slot % 8));
  endtask

  // TEST MODE
  // A tester changes test_mode with both resets asserted. The configuration
  // reset is released last, and a read follows at once, so that the front
  // end's start after its reset is timed in the new mode.
  task automatic switch_test_mode(input bit value);
    @(negedge clk);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge cfg_clk);
    test_mode = value;
    repeat (RESET_CYCLES) @(negedge cfg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (COMPUTE_RESET_GUARD + 4) @(negedge clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    register_check(12'h000);
    check_status_idle();
  endtask

  // Asserted between clk edges, for exactly one rising edge, which is all that
  // the pin needs when it drives both resets.
  task automatic pulse_test_reset();
    @(negedge clk);
    #(clock_period * real'(random_range(5, 40)) / 100.0);
    rst_n = 1'b0;
    #(clock_period / 100.0);
    if (shot_ready !== 1'b0 || dac_valid !== 1'b0 || dac_data !== '0)
      report_error($sformatf("rst_n in test mode: shot_ready %b, dac_valid %b, dac_data %s, all zero expected at once",
                             shot_ready, dac_valid, (dac_data === '0) ? "zero" : "not zero"));
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic test_test_mode();
    logic [31:0] data;
    cycle_limit = 150000;
    test_mode_allowed = 1'b1;
    initialize_tables();
    load_random_sets(0, 6);
    traffic_sets = 64'h3E;
    traffic_field_min = 2;
    traffic_field_max = 12;
    traffic_gap_percent = 20;

    // functional traffic, then into test mode
    traffic_on = 1'b1;
    repeat (600) @(posedge clk);
    traffic_on = 1'b0;
    wait_idle();
    switch_test_mode(1'b1);

    // rst_n with the queue holding shots, then the state it leaves
    for (int repeat_index = 0; repeat_index < 6; repeat_index++) begin
      traffic_on = 1'b1;
      repeat (random_range(300, 600)) @(posedge clk);
      traffic_on = 1'b0;
      while (stimulus_queue.size() > 0 || offer_pending || offer_loaded) @(posedge clk);
      pulse_test_reset();
      check_status_idle();
      push_random_shot(0);
      wait_idle();
      if (last_latency != EMPTY_QUEUE_LATENCY)
        report_error($sformatf("the first shot after rst_n in test mode took %0d cycles, %0d expected", last_latency,
                               EMPTY_QUEUE_LATENCY));
    end

    // a read waits through rst_n and is performed after it
    traffic_on = 1'b1;
    fork
      pulse_compute_reset(20);
      begin
        repeat (3) @(negedge clk);
        register_check(12'h200 + 12'(random_range(0, 255)));
      end
    join

    // cfg_rst_n, and an access in the first cycle after it
    for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
      repeat (random_range(30, 200)) @(posedge clk);
      pulse_cfg_reset(RESET_CYCLES);
      register_check(12'h100 + 12'(random_range(0, 511)));
      register_check(12'h001);
    end
    traffic_on = 1'b0;
    wait_idle();

    // back to functional operation, where the synchronizers take the release again
    switch_test_mode(1'b0);
    traffic_on = 1'b1;
    repeat (400) @(posedge clk);
    pulse_compute_reset(RESET_CYCLES);
    repeat (400) @(posedge clk);
    traffic_on = 1'b0;
    wait_idle();
    register_read_complete(12'h002, data);
    check_status_idle();
  endtask

  // EXTREMES
  task automatic walk_steps(input bit on_x, input bit on_y);
    int steps [$];
    longint x;
    longint y;
    steps = '{0, 1, 2, 62, 63, 64, 65, 126, 127};
    for (int power = 7; power <= 17; power++) begin
      steps.push_back((1 << power) - 1);
      steps.push_back(1 << power);
      steps.push_back((1 << power) + (1 << (power - 4)) - 1);
      steps.push_back((1 << power) + (1 << (power - 4)));
    end
    steps.push_back((1 << 18) - 2);
    steps.push_back((1 << 18) - 1);
    x = 0;
    y = 0;
    push_shot(make_shot(x, y, 0, 0, 0, 0), 0);
    foreach (steps[i]) begin
      if (steps[i] > 131071) begin
        x = -131072;
        y = -131072;
        push_shot(make_shot(x, y, 0, 0, 0, 0), 0);
      end
      if (on_x) x = (x + steps[i] <= 131071) ? x + steps[i] : x - steps[i];
      if (on_y) y = (y + steps[i] <= 131071) ? y + steps[i] : y - steps[i];
      push_shot(make_shot(x, y, random_range(-2048, 2047), random_range(-2048, 2047),
                          random_range(0, 1023), random_range(0, 1023)), 0);
    end
  endtask

  // With Y = 1, c30 = 1 and c21 = 2^16 - X, level 1's c lands exactly on its
  // rounding tie, or one below it. c11 and c01 put b2 and p on ties that c
  // decides, so a c one off its rounded value changes dac_data.
  function automatic set_words_t rounding_chain_set(input longint x, input bit below);
    set_words_t words;
    longint carried;
    carried = below ? 0 : x;
    words = '0;
    for (int axis = 0; axis < 2; axis++) begin
      words[axis][2] = 18'(65536 - longint'(below) - carried);
      words[axis][5] = 18'(65536 - longint'(below) - x);
      words[axis][6] = 18'd1;
      words[3][3 * axis] = 18'(131072 - longint'(below) - carried);
      words[3][3 * axis + 2] = 18'd1;
    end
    words[2][0] = 18'd65536;
    words[2][3] = 18'd65536;
    return words;
  endfunction

  // With Y at 1, level 1 c is the constant c and b2 sits on or just below its
  // rounding tie, on the side from which a small error in X times c, of the
  // sign that digit 1 of X (+2 or -2) gives it, moves b2 by one. p sits on
  // the side of its own tie from which that step of X moves p by one. A bit
  // of the digit's partial product lost at c bit 1 changes both axes.
  function automatic set_words_t digit_tie_set(input longint x, input longint c, input longint b2);
    set_words_t words;
    bit positive_digit;
    longint b2_sum;
    longint b;
    longint c10;
    longint p_sum;
    longint a2;
    longint c00;
    positive_digit = (x[3:1] == 3'b011);
    b2_sum = (positive_digit ? b2 - 1 : b2) * 131072 + (positive_digit ? 65536 : 65535);
    b = b2_sum - x * c;
    b = (b & 131071) - ((b & 65536) << 1);
    c10 = (b2_sum - x * c - b) >>> 17;
    p_sum = (positive_digit == (x > 0)) ? 262144 : 262143;
    a2 = p_sum - x * b2;
    a2 = (a2 & 131071) - ((a2 & 65536) << 1);
    c00 = (p_sum - x * b2 - a2) >>> 17;
    words = '0;
    for (int axis = 0; axis < 2; axis++) begin
      words[axis][2] = 18'(b);
      words[axis][4] = 18'(c);
      words[3][3 * axis] = 18'(a2);
      words[3][3 * axis + 1] = 18'(c10);
      words[3][3 * axis + 2] = 18'(c00);
    end
    words[2][0] = 18'd65536;
    words[2][3] = 18'd65536;
    return words;
  endfunction

  task automatic test_extremes();
    set_words_t words;
    logic [31:0] patterns [11];
    longint corners [5];
    longint sub_values [7];
    int width;
    int height;
    longint x;
    longint y;
    longint chain_x [8];
    logic [107:0] result;
    cycle_limit = 120000;
    patterns = '{32'h7FFF_FFFF, 32'h8000_0000, 32'h0000_FFFF, 32'h8000_FFFF, 32'h7FFF_0000,
                 32'h0000_FFF0, 32'h0001_FFF0, 32'h0000_FFF8, 32'hFFF7_0000, 32'hFFF6_0000,
                 32'h0000_0008};
    corners = '{-131072, 131071, 0, 1, -1};
    sub_values = '{-2048, 2047, 0, 1, -1, 3, -3};
    for (int index = 0; index < 256; index++)
      register_write(12'h100 + 12'(index), random_percent(80) ? patterns[random_range(0, 10)] : 32'(random64()));
    initialize_settle_unique();

    // all extremes, then mixes of them
    words = '0;
    for (int row = 0; row < 4; row++)
      for (int slot = 0; slot < 7; slot++)
        if (!reserved_slot(row, slot)) words[row][slot] = 18'h1FFFF;
    load_set(0, words);
    for (int row = 0; row < 4; row++)
      for (int slot = 0; slot < 7; slot++)
        if (!reserved_slot(row, slot)) words[row][slot] = 18'h20000;
    load_set(1, words);
    for (int row = 0; row < 4; row++)
      for (int slot = 0; slot < 7; slot++)
        if (!reserved_slot(row, slot)) words[row][slot] = 18'h20001;
    load_set(2, words);
    for (int set = 3; set < 10; set++) load_random_set(set, 2, -1);

    // ties: rnd_19 of c00, rnd_17 of level 1, rnd_14 of the subfield
    words = '0;
    words[3][2] = 18'd2;
    words[3][5] = 18'h3FFFE;
    words[0][1] = 18'd1;
    words[1][3] = 18'h3FFFF;
    words[2][0] = 18'd8192;
    words[2][3] = 18'h3E000;
    words[2][4] = 18'd1;
    load_set(10, words);
    words = '0;
    words[3][0] = 18'd1;
    words[3][1] = 18'h3FFFF;
    words[0][6] = 18'd3;
    words[1][4] = 18'h3FFFD;
    words[2][1] = 18'd8192;
    words[2][2] = 18'h3E000;
    load_set(11, words);
    for (int index = 0; index < 8; index++) begin
      chain_x[index] = 4 * longint'(random_range(1, 32767)) + index % 4;
      load_set(12 + index, rounding_chain_set(chain_x[index], index >= 4));
    end

    // corners with v alternating in sign at the full rate
    push_marker(0, 0);
    for (int index = 0; index < 400; index++) begin
      if (index % 3 == 0) push_marker(random_range(0, 9), 0);
      y = random_percent(70) ? 131071 : longint'(random_range(1, 131071));
      if (index % 2 == 1) y = (y == 131071) ? -131072 : -y;
      width = 8 * (random_percent(50) ? random_range(0, 1) * 127 : random_range(0, 127)) + random_range(0, 1) * 7;
      height = 8 * random_range(0, 127) + random_range(0, 7);
      push_shot(make_shot(corners[random_range(0, 4)], y, sub_values[random_range(0, 6)],
                          sub_values[random_range(0, 6)], width, height), 0);
    end

    // ties
    for (int set = 10; set < 12; set++) begin
      push_marker(set, 0);
      for (int index = 0; index < 60; index++) begin
        push_shot(make_shot(clamp_position(corners[random_range(0, 4)] * ((index % 4) + 1) / 4 +
                                           ((index % 2) ? 65536 : -65536)),
                            (index % 2) ? 65536 : -65536, sub_values[random_range(0, 6)],
                            sub_values[random_range(0, 6)], random_range(0, 1023), random_range(0, 1023)), 0);
      end
    end

    // level 1 c on its tie, carried through levels 2 and 3
    for (int index = 0; index < 8; index++) begin
      result = shot_result(make_shot(chain_x[index], 1, 0, 0, 0, 0), coefficient_model[12 + index], '0, '0, '0);
      if ($signed(result[107:88]) != 4 * chain_x[index] + (index < 4) || $signed(result[87:68]) != 4 + (index < 4))
        report_error($sformatf("bench: rounding chain for X %0d is off its ties", chain_x[index]));
      push_marker(12 + index, 0);
      repeat (4) push_shot(make_shot(chain_x[index], 1, random_range(-2048, 2047), random_range(-2048, 2047),
                                     random_range(0, 1023), random_range(0, 1023)), 0);
    end

    // settling steps at the bin edges, back to back
    push_marker(3, 0);
    repeat (100) push_random_shot(0);
    walk_steps(1'b1, 1'b0);
    walk_steps(1'b0, 1'b1);
    walk_steps(1'b1, 1'b1);
    wait_idle();

    // Booth digit 1 of X at +2 and -2 in level 2, b2 and p on their ties
    for (int index = 0; index < 8; index++) begin
      x = longint'(random_range(1000, 131071));
      if (index % 4 >= 2) x = -x;
      x = (x & ~longint'(14)) | ((index % 2) ? 6 : 8);
      load_set(20 + index, digit_tie_set(x, (longint'(random_range(-16383, 16383)) & ~longint'(2)) | 2,
                                         longint'(random_range(-4096, 4096))));
      push_marker(20 + index, 0);
      repeat (4) push_shot(make_shot(x, 1, random_range(-2048, 2047), random_range(-2048, 2047),
                                     random_range(0, 1023), random_range(0, 1023)), 0);
    end
    wait_idle();
    check_status_idle();
  endtask

  // Distinct settling words, so that a wrong bin shows.
  task automatic initialize_settle_unique();
    logic [15:0] value;
    foreach (settle_value_used[i]) settle_value_used[i] = 1'b0;
    for (int index = 0; index < 256; index++) begin
      do value = 16'(random64()); while (settle_value_used[value]);
      settle_value_used[value] = 1'b1;
      register_write(12'h200 + 12'(index), {16'(random64()), value});
    end
  endtask

  // VECTORS
  logic [43:0] config_words [0:8191];
  logic [80:0] stream_words [0:16383];
  logic [107:0] expect_words [0:16383];
  logic [31:0] count_words [0:2];

  task automatic run_vector_case(input string name);
    string prefix;
    int file;
    int expect_index;
    int results;
    bit written [4096];
    bit set_used [64];
    string vector_files [3];
    vector_files = '{"_config.hex", "_stream.hex", "_expect.hex"};
    prefix = {"tests/cases/", name};
    file = $fopen({prefix, "_count.hex"}, "r");
    if (file == 0) begin
      report_error($sformatf("vector case %s is missing (%s_count.hex)", name, prefix));
      return;
    end
    $fclose(file);
    foreach (count_words[i]) count_words[i] = '1;
    $readmemh({prefix, "_count.hex"}, count_words);
    if (count_words[2] == '1 || count_words[0] > 8192 || count_words[1] > 16384 || count_words[2] > 16384) begin
      report_error($sformatf("vector case %s has unreadable counts", name));
      return;
    end
    foreach (config_words[i]) config_words[i] = '1;
    foreach (stream_words[i]) stream_words[i] = '1;
    foreach (expect_words[i]) expect_words[i] = '1;
    foreach (vector_files[i]) begin
      file = $fopen({prefix, vector_files[i]}, "r");
      if (file == 0) begin
        report_error($sformatf("vector file %s%s is missing", prefix, vector_files[i]));
        return;
      end
      $fclose(file);
    end
    $readmemh({prefix, "_config.hex"}, config_words);
    $readmemh({prefix, "_stream.hex"}, stream_words);
    $readmemh({prefix, "_expect.hex"}, expect_words);
    if (count_words[0] > 0 && config_words[count_words[0] - 1] == '1 ||
        count_words[1] > 0 && stream_words[count_words[1] - 1] == '1 ||
        count_words[2] > 0 && expect_words[count_words[2] - 1] == '1) begin
      report_error($sformatf("vector case %s holds fewer words than its count file says", name));
      return;
    end

    // fresh state of both domains
    pulse_both_resets(8, RESET_CYCLES);
    repeat (8) @(negedge clk);

    // words the stream needs and the configuration leaves unwritten start at zero
    for (int i = 0; i < count_words[0]; i++) written[config_words[i][43:32]] = 1'b1;
    set_used[0] = 1'b1;
    for (int i = 0; i < count_words[1]; i++) if (stream_words[i][80]) set_used[stream_words[i][5:0]] = 1'b1;
    for (int address = 12'h100; address < 12'h300; address++)
      if (!written[address]) register_write(12'(address), '0);
    for (int set = 0; set < 64; set++) begin
      if (!set_used[set]) continue;
      for (int slot = 0; slot < 32; slot++)
        if (register_kind(coefficient_address(set, slot / 8, slot % 8)) == REGISTER_COEFFICIENT &&
            !written[coefficient_address(set, slot / 8, slot % 8)])
          register_write(coefficient_address(set, slot / 8, slot % 8), '0);
      coefficient_loaded[set] = 1'b1;
    end

    for (int i = 0; i < count_words[0]; i++) register_write(config_words[i][43:32], config_words[i][31:0]);

    expect_index = 0;
    results = int'(delivered_total);
    for (int i = 0; i < count_words[1]; i++) begin
      push_item(stream_words[i][80], stream_words[i][79:0], 0);
      if (!stream_words[i][80]) begin
        stimulus_queue[stimulus_queue.size() - 1].has_expect = 1'b1;
        stimulus_queue[stimulus_queue.size() - 1].expect_word = expect_words[expect_index];
        expect_index++;
      end
    end
    if (expect_index != count_words[2])
      report_error($sformatf("vector case %s: %0d shots in the stream, %0d results in the file",
                             name, expect_index, count_words[2]));
    wait_idle();
    $display("vector case %s: %0d writes, %0d results compared", name, count_words[0],
             int'(delivered_total) - results);
  endtask

  task automatic test_vectors();
    cycle_limit = 300000;
    run_vector_case("vectors_random");
    run_vector_case("vectors_extremes");
    check_status_idle();
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clock_period));
    // A slower compute clock is legal, and it widens the window in which the
    // register port's held data must stay put while the compute side copies it.
    void'($value$plusargs("slow_clk_ns=%f", clock_period));
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    ready_log.push_back(1'b0);
    foreach (coefficient_loaded[i]) coefficient_loaded[i] = 1'b0;
    foreach (shaping_model[i]) shaping_model[i] = '0;
    foreach (settle_model[i]) settle_model[i] = '0;
    foreach (coefficient_model[i]) coefficient_model[i] = '0;
    $display("test %s, seed %0d, clk period %0.3f ns, %0d multipliers", test_name, seed, clock_period,
             MULTIPLIERS);
    if (test_name == "test_mode") $display("scan_en and scan_in held at 0, checked at every edge of clk and cfg_clk");
    else $display("test_mode, scan_en and scan_in held at 0, checked at every edge of clk and cfg_clk");
    fork
      run_compute_clock();
      run_cfg_clock();
    join_none
    bring_up();
    run_test(test_name);

    // A second test in the same run starts from the state that the first left.
    if ($value$plusargs("then=%s", second_test)) begin
      test_name = second_test;
      $display("test %s follows", test_name);
      run_test(test_name);
    end
    finish_bench();
  end

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "fields": test_fields();
      "fieldrate": test_fieldrate();
      "regs": test_regs();
      "queue": test_queue();
      "reset_clk": test_reset_clk();
      "reset_cfg": test_reset_cfg();
      "reset_both": test_reset_both();
      "extremes": test_extremes();
      "vectors": test_vectors();
      "test_mode": test_test_mode();
      "coef_stream": test_coef_stream();
      default: report_error($sformatf("unknown test %s", name));
    endcase
  endtask

endmodule
