`timescale 1ns / 1ps

module slice_tb;
  import rde_model_pkg::*;

  localparam int CREDITS = 4;                // input FIFO entries, and result buffer entries in the spine
  localparam int RESET_CYCLES = 20;
  localparam int RESET_SETTLE_EDGES = 4;     // outputs are judged from this edge of a reset on
  localparam int CLEAR_CYCLES = 256;
  localparam int CLEAR_LIMIT_CYCLES = 300;
  localparam int RESULT_EDGE = 10;           // slice edge that registers res_valid
  localparam int STALL_LIMIT_CYCLES = 2000;
  localparam int DRAIN_LIMIT_CYCLES = 4000;
  localparam int MAX_OPEN_ROUNDS = 4;
  localparam int MAX_ERRORS = 5;

  // PORTS

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        blk_valid = 1'b0;
  logic [63:0] blk_data = '0;
  logic        blk_mode = 1'b0;
  logic [3:0]  blk_expected = '0;
  logic [7:0]  blk_exponent = '0;
  logic        blk_flush = 1'b0;
  logic        blk_credit;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_credit = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  rde_slice dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .blk_valid    (blk_valid),
    .blk_data     (blk_data),
    .blk_mode     (blk_mode),
    .blk_expected (blk_expected),
    .blk_exponent (blk_exponent),
    .blk_flush    (blk_flush),
    .blk_credit   (blk_credit),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_credit   (res_credit),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCK

  real period_ns = 0.909;
  int  period_ps = 909;
  int  low_ps = 454;
  int  high_ps = 455;

  initial begin : clock_generator
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    low_ps = period_ps / 2;
    high_ps = period_ps - low_ps;
    forever begin
      #(real'(low_ps) / 1000.0) core_clk = 1'b1;
      #(real'(high_ps) / 1000.0) core_clk = 1'b0;
    end
  end

  // RANDOM NUMBERS

  // Own generators, so that a simulator reseeding $urandom does not move the stimulus
  bit [31:0] stimulus_state = 32'h6A09_E667;
  bit [31:0] port_state = 32'hBB67_AE85;

  function automatic bit [31:0] random_word();
    stimulus_state ^= stimulus_state << 13;
    stimulus_state ^= stimulus_state >> 17;
    stimulus_state ^= stimulus_state << 5;
    return stimulus_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic bit random_bit();
    bit [31:0] word;
    word = random_word();
    return word[0];
  endfunction

  function automatic bit [31:0] port_random();
    port_state ^= port_state << 13;
    port_state ^= port_state >> 17;
    port_state ^= port_state << 5;
    return port_state;
  endfunction

  function automatic int port_range(int low, int high);
    return low + int'(port_random() % 32'(high - low + 1));
  endfunction

  // RUN STATE

  string  test_name = "credits";
  int     seed = 1;
  int     max_cycles = 60000;
  int     error_count = 0;
  bit     run_ended = 1'b0;
  longint cycle = 0;
  int     slice_index = 0;
  int     blocks_total = 0;
  int     markers_total = 0;
  int     pulses_total = 0;
  int     results_total = 0;
  int     early_blocks = 0;
  int     longest_hold = 0;
  int     clear_seen_min = 0;
  int     clear_seen_max = 0;

  rde_model model = new();

  function automatic void end_run();
    if (run_ended) return;
    run_ended = 1'b1;
    $display("RUN %s: slice %0d blocks %0d markers %0d block credits %0d results %0d errors %0d", test_name,
             slice_index, blocks_total, markers_total, pulses_total, results_total, error_count);
    $display("MODEL %s", model.summary());
    $display("INFO first block credit %0d to %0d cycles after reset release; blocks sent while the first credits came back %0d; longest result hold %0d cycles",
             clear_seen_min, clear_seen_max, early_blocks, longest_hold);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void report_error(string message);
    if (run_ended) return;
    error_count++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    if (error_count >= MAX_ERRORS) end_run();
  endfunction

  function automatic void fatal(string message);
    report_error(message);
    end_run();
  endfunction

  function automatic string describe(bit [63:0] word);
    return $sformatf("%016h (slot %0d job %0d scale %04h sign %08h)", word, word[57:48], word[62:59],
                     word[47:32], word[31:0]);
  endfunction

  // JOBS AND SLOTS

  job_entry_t jobs[JOBS];
  int         slot_pool[$];
  bit         slot_busy[SLOTS] = '{default: 1'b0};   // open round or result not yet seen

  // Jobs 0 to 11 complete a slot with every block, 12 to 15 take two or three
  function automatic void choose_jobs();
    for (int j = 0; j < JOBS; j++) begin
      jobs[j].mode = j[0];
      jobs[j].expected = (j < 12) ? 4'd1 : 4'(2 + j % 2);
      jobs[j].exponent = 8'(random_range(112, 140));
    end
  endfunction

  function automatic int random_job(bit several);
    return several ? random_range(12, 15) : random_range(0, 11);
  endfunction

  // Pairs of slots share a row address in the two banks
  function automatic void choose_slots();
    int row;
    slot_pool.delete();
    for (int k = 0; k < 16; k++) begin
      row = random_range(0, 127);
      slot_pool.push_back(8 * row + slice_index);
      slot_pool.push_back(8 * row + 4 + slice_index);
    end
  endfunction

  function automatic int bank_of(int slot);
    return (slot >> 2) & 1;
  endfunction

  // Scales mostly near the job exponent, so that decode shifts both ways, truncates and saturates
  function automatic bit [15:0] random_scale(bit [7:0] exponent);
    int biased;
    case (random_range(0, 19))
      0: biased = 0;
      1: biased = 255;
      2: biased = random_range(1, 254);
      default: biased = int'(exponent) + 7 + random_range(-9, 12);
    endcase
    if (biased < 0) biased = 0;
    if (biased > 255) biased = 255;
    return {random_bit(), 8'(biased), 7'(random_word())};
  endfunction

  function automatic bit [31:0] random_sign();
    case (random_range(0, 7))
      0: return 32'h0000_0000;
      1: return 32'hFFFF_FFFF;
      2: return random_bit() ? 32'h0000_FFFF : 32'hFFFF_0000;
      default: return random_word();
    endcase
  endfunction

  // WORDS TOWARD THE SLICE

  typedef struct {
    bit [63:0] data;
    bit        mode;
    bit [3:0]  expected;
    bit [7:0]  exponent;
    bit        flush;
    int        gap;          // idle cycles ahead of the word
    bit        timed;        // its result latency is checked
  } word_t;

  typedef struct {
    bit [63:0] result;
    longint    capture_cycle;
    bit        timed;
  } result_t;

  word_t   pending[$];
  result_t expected_results[$];

  function automatic word_t block_word(int job, int slot, int gap = 0, bit timed = 1'b0);
    word_t word;
    word.data = make_block(4'(job), random_bit(), 10'(slot), random_scale(jobs[job].exponent), random_sign());
    word.mode = jobs[job].mode;
    word.expected = jobs[job].expected;
    word.exponent = jobs[job].exponent;
    word.flush = 1'b0;
    word.gap = gap;
    word.timed = timed;
    slot_busy[slot] = 1'b1;
    return word;
  endfunction

  // A flush marker carries its configuration word and the job's entry
  function automatic word_t marker_word(int job, int gap = 0);
    word_t word;
    word.data = make_config(4'(job), jobs[job].mode, jobs[job].expected, jobs[job].exponent, 1'b1,
                            {random_word(), random_word()});
    word.mode = jobs[job].mode;
    word.expected = jobs[job].expected;
    word.exponent = jobs[job].exponent;
    word.flush = 1'b1;
    word.gap = gap;
    word.timed = 1'b0;
    return word;
  endfunction

  // ROUND GENERATOR

  // Follows the sender rules: a slot takes a new round only once the result of its last one is
  // back, and a flush goes out only when every round that is still meant to complete has.
  typedef struct {
    int slot;
    int job;
    int sent;
    bit abandoned;           // stands for a round that lost a block, sent again after the flush
  } round_t;

  round_t open_rounds[$];
  bit     generating = 1'b0;
  int     rounds_left = 0;
  int     several_percent = 25;
  int     gap_percent = 0;
  int     gap_max = 0;
  bit     flush_wanted = 1'b0;
  bit     abandon_wanted = 1'b0;
  int     last_round_slot = -1;
  int     abandoned_total = 0;

  function automatic int random_gap();
    return (random_range(0, 99) < gap_percent) ? random_range(1, gap_max) : 0;
  endfunction

  function automatic int find_round(int slot);
    foreach (open_rounds[r])
      if (open_rounds[r].slot == slot) return r;
    return -1;
  endfunction

  function automatic bit start_round(bit several);
    int slot;
    for (int attempt = 0; attempt < 8; attempt++) begin
      slot = slot_pool[random_range(0, slot_pool.size() - 1)];
      if (slot_busy[slot]) continue;
      slot_busy[slot] = 1'b1;
      open_rounds.push_back('{slot: slot, job: random_job(several), sent: 0, abandoned: 1'b0});
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Next block of an open round; the slot stays busy until its result is seen
  function automatic word_t round_block(int index);
    word_t word;
    word = block_word(open_rounds[index].job, open_rounds[index].slot, random_gap());
    open_rounds[index].sent++;
    last_round_slot = open_rounds[index].slot;
    if (open_rounds[index].sent == int'(jobs[open_rounds[index].job].expected)) open_rounds.delete(index);
    return word;
  endfunction

  function automatic int pick_live_round();
    int live[$];
    int index;
    index = find_round(last_round_slot);
    if (index >= 0 && !open_rounds[index].abandoned && random_range(0, 2) == 0) return index;
    foreach (open_rounds[r])
      if (!open_rounds[r].abandoned) live.push_back(r);
    if (live.size() == 0) return -1;
    return live[random_range(0, live.size() - 1)];
  endfunction

  function automatic void request_flush(bit abandon);
    foreach (open_rounds[r])
      if (abandon && open_rounds[r].sent > 0 && random_bit()) open_rounds[r].abandoned = 1'b1;
    flush_wanted = 1'b1;
    abandon_wanted = abandon;
  endfunction

  function automatic bit generate_word(output word_t word);
    int index;
    int job;

    // Flush
    if (flush_wanted) begin
      if (abandon_wanted) begin
        abandon_wanted = 1'b0;
        index = -1;
        foreach (open_rounds[r])
          if (open_rounds[r].abandoned) index = r;
        if (index < 0 && start_round(1'b1)) begin
          index = open_rounds.size() - 1;
          word = round_block(index);
          open_rounds[index].abandoned = 1'b1;
          return 1'b1;
        end
      end
      index = pick_live_round();
      if (index >= 0) begin
        word = round_block(index);
        return 1'b1;
      end
      job = random_range(0, JOBS - 1);
      word = marker_word(job, random_gap());
      flush_wanted = 1'b0;
      foreach (open_rounds[r])
        if (open_rounds[r].abandoned) begin
          abandoned_total++;
          open_rounds[r].abandoned = 1'b0;
          open_rounds[r].sent = 0;
        end
      return 1'b1;
    end

    // New round or the next block of an open one
    if (rounds_left > 0 && open_rounds.size() < MAX_OPEN_ROUNDS && (open_rounds.size() == 0 || random_bit()))
      if (start_round(random_range(0, 99) < several_percent)) begin
        rounds_left--;
        word = round_block(open_rounds.size() - 1);
        return 1'b1;
      end
    index = pick_live_round();
    if (index < 0) return 1'b0;
    word = round_block(index);
    return 1'b1;
  endfunction

  function automatic bit generator_idle();
    return rounds_left == 0 && open_rounds.size() == 0 && !flush_wanted && pending.size() == 0;
  endfunction

  // SPINE STATE

  typedef enum int {RETURN_PROMPT, RETURN_RANDOM, RETURN_STALLS} return_pattern_t;

  return_pattern_t return_pattern = RETURN_RANDOM;
  bit     registered_spine = 1'b0;    // a credit is used from the cycle after it is seen
  bit     hold_blocks = 1'b0;
  bit     check_spacing = 1'b0;

  int     block_credits = 0;          // held by the spine
  bit     fresh_credit = 1'b0;        // one of them was seen at the last edge
  int     credit_pulses = 0;          // since the last reset
  int     blocks_sent = 0;
  int     markers_sent = 0;
  int     results_held = 0;           // results in the spine's buffer, each holding a slice credit
  longint release_cycles[$];          // when each held result leaves the buffer
  longint last_release = 0;

  bit     powered = 1'b0;
  int     reset_edges = 0;
  bit     clearing = 1'b1;
  longint reset_release_cycle = 0;
  longint first_credit_cycle = -1;
  longint last_credit_cycle = -1;
  longint last_result_cycle = -1;
  int     last_result_bank = 0;
  longint result_cycles[$];
  longint last_activity = 0;


  // Everything the spine holds is lost at a reset, and every slot of the slice is empty after it
  function automatic void restart_spine();
    block_credits = 0;
    fresh_credit = 1'b0;
    credit_pulses = 0;
    blocks_sent = 0;
    markers_sent = 0;
    results_held = 0;
    release_cycles.delete();
    last_release = 0;
    expected_results.delete();
    pending.delete();
    model.reset();
    open_rounds.delete();
    foreach (slot_busy[s]) slot_busy[s] = 1'b0;
    rounds_left = 0;
    flush_wanted = 1'b0;
    abandon_wanted = 1'b0;
    clearing = 1'b1;
    first_credit_cycle = -1;
    last_credit_cycle = -1;
    last_result_cycle = -1;
  endfunction

  function automatic int usable_credits();
    return block_credits - ((registered_spine && fresh_credit) ? 1 : 0);
  endfunction

  function automatic void send_word(word_t word);
    bit [63:0] result;
    blk_valid = 1'b1;
    blk_data = word.data;
    blk_mode = word.mode;
    blk_expected = word.expected;
    blk_exponent = word.exponent;
    blk_flush = word.flush;
    block_credits--;
    if (block_credits < 0) report_error("spine sent a block without a block credit");
    if (credit_pulses < CREDITS) early_blocks++;
    if (word.flush) begin
      markers_sent++;
      markers_total++;
    end else begin
      blocks_sent++;
      blocks_total++;
      model.jobs[job_of(word.data)] = '{mode: word.mode, expected: word.expected, exponent: word.exponent};
    end
    if (model.apply(word.data, result))
      expected_results.push_back('{result: result, capture_cycle: cycle + 1, timed: word.timed});
  endfunction

  function automatic int hold_cycles();
    case (return_pattern)
      RETURN_PROMPT: return 0;
      RETURN_STALLS: return (port_range(0, 9) == 0) ? port_range(100, 600) : port_range(0, 4);
      default: begin
        case (port_range(0, 19))
          0: return port_range(50, 300);
          1, 2, 3, 4, 5: return port_range(4, 30);
          default: return port_range(0, 3);
        endcase
      end
    endcase
  endfunction

  // PORT DRIVERS

  // Fields carry junk while blk_valid is low
  initial begin : block_driver
    word_t word;
    forever begin
      @(negedge core_clk);
      blk_valid = 1'b0;
      blk_data = {port_random(), port_random()};
      {blk_mode, blk_expected, blk_exponent, blk_flush} = 14'(port_random());
      scan_in = 8'(port_random());
      if (!rst_n || hold_blocks || run_ended) continue;
      if (pending.size() == 0 && generating && generate_word(word)) pending.push_back(word);
      if (pending.size() == 0) continue;
      if (pending[0].gap > 0) pending[0].gap--;
      else if (usable_credits() > 0) send_word(pending.pop_front());
    end
  end

  initial begin : result_credit_driver
    forever begin
      @(negedge core_clk);
      res_credit = 1'b0;
      if (rst_n && release_cycles.size() > 0 && release_cycles[0] <= cycle) begin
        res_credit = 1'b1;
        void'(release_cycles.pop_front());
      end
    end
  end

  // MONITOR

  function automatic void watch_clear();
    int waited;
    if (!clearing) return;
    waited = int'(cycle - reset_release_cycle);
    if (res_valid) report_error("res_valid before the slice returned its block credits");
    if (blk_credit) begin
      clearing = 1'b0;
      if (clear_seen_min == 0 || waited < clear_seen_min) clear_seen_min = waited;
      if (waited > clear_seen_max) clear_seen_max = waited;
      if (waited <= CLEAR_CYCLES)
        report_error($sformatf("first block credit %0d cycles after reset release, before the metadata clear can end",
                               waited));
    end else if (waited > CLEAR_LIMIT_CYCLES) begin
      fatal($sformatf("no block credit within %0d cycles of reset release", CLEAR_LIMIT_CYCLES));
    end
  endfunction

  function automatic void watch_block_credits();
    if (!blk_credit) return;
    credit_pulses++;
    pulses_total++;
    block_credits++;
    fresh_credit = 1'b1;
    if (first_credit_cycle < 0) first_credit_cycle = cycle;
    last_credit_cycle = cycle;
    if (block_credits > CREDITS)
      report_error($sformatf("spine holds %0d block credits after %0d pulses for %0d blocks and %0d markers",
                             block_credits, credit_pulses, blocks_sent, markers_sent));
  endfunction

  function automatic void check_result_spacing(int bank);
    int spacing;
    if (!check_spacing || last_result_cycle < 0) return;
    spacing = int'(cycle - last_result_cycle);
    if (spacing < 2 || spacing == 3)
      report_error($sformatf("results %0d cycles apart, but block starts are 2 or at least 4 edges apart", spacing));
    else if (spacing == 2 && bank == last_result_bank)
      report_error($sformatf("results of two blocks for bank %0d only 2 cycles apart", bank));
  endfunction

  function automatic void watch_results();
    result_t want;
    int      hold;
    int      latency;

    if (res_valid) begin
      results_total++;
      results_held++;
      if (results_held > CREDITS)
        report_error($sformatf("res_valid with no result credit left (%0d results held in the spine)", results_held));

      if (expected_results.size() == 0) begin
        report_error($sformatf("result with none expected: %s", describe(res_data)));
      end else begin
        want = expected_results.pop_front();
        if (res_data != want.result)
          report_error($sformatf("result expected %s seen %s", describe(want.result), describe(res_data)));
        latency = int'(cycle - 1 - want.capture_cycle);
        if (want.timed && latency != RESULT_EDGE)
          report_error($sformatf("res_valid registered %0d edges after the block was captured, not %0d",
                                 latency, RESULT_EDGE));
      end
      slot_busy[slot_of(res_data)] = 1'b0;

      check_result_spacing(bank_of(int'(slot_of(res_data))));
      last_result_cycle = cycle;
      last_result_bank = bank_of(int'(slot_of(res_data)));
      result_cycles.push_back(cycle);

      hold = hold_cycles();
      if (hold > longest_hold) longest_hold = hold;
      last_release = (cycle + hold > last_release) ? cycle + hold : last_release + 1;
      release_cycles.push_back(last_release);
    end

    if (res_credit) results_held--;
  endfunction

  function automatic bit results_outstanding();
    return pending.size() > 0 || !generator_idle() || expected_results.size() > 0 || results_held > 0;
  endfunction

  always @(posedge core_clk) begin : monitor
    cycle++;
    if (cycle > longint'(max_cycles)) fatal("watchdog: cycle limit of the run reached");
    fresh_credit = 1'b0;

    if (!rst_n) begin
      reset_edges++;
      if (reset_edges == 1) restart_spine();
      if (reset_edges == RESET_SETTLE_EDGES) powered = 1'b1;
      if (powered && reset_edges >= RESET_SETTLE_EDGES) begin
        if (blk_credit) report_error("blk_credit high while rst_n is low");
        if (res_valid) report_error("res_valid high while rst_n is low");
        if (scan_out != '0) report_error($sformatf("scan_out %02h in function", scan_out));
      end
      last_activity = cycle;
    end else if (powered) begin
      if (reset_edges > 0) reset_release_cycle = cycle;
      reset_edges = 0;
      if (scan_out != '0) report_error($sformatf("scan_out %02h in function", scan_out));
      watch_clear();
      watch_block_credits();
      watch_results();

      // Progress
      if (clearing || blk_valid || blk_credit || res_valid || res_credit || !results_outstanding())
        last_activity = cycle;
      if (cycle - last_activity > STALL_LIMIT_CYCLES)
        fatal($sformatf("watchdog: nothing crossed the boundary for %0d cycles (block credits %0d, results expected %0d, held %0d)",
                        STALL_LIMIT_CYCLES, block_credits, expected_results.size(), results_held));
    end
  end

  // TEST STEPS

  task automatic pulse_reset(int cycles);
    @(negedge core_clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_credits();
    int waited;
    waited = 0;
    while ((clearing || block_credits != CREDITS) && waited < CLEAR_LIMIT_CYCLES + 100) begin
      @(negedge core_clk);
      waited++;
    end
    if (clearing || block_credits != CREDITS)
      fatal($sformatf("spine holds %0d of %0d block credits %0d cycles after reset release", block_credits,
                      CREDITS, waited));
  endtask

  // Wait for every expected result, then give the block credits time to come home
  task automatic drain();
    int waited;
    waited = 0;
    while (results_outstanding() && waited < DRAIN_LIMIT_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    if (results_outstanding()) begin
      foreach (expected_results[i])
        if (i < 3) report_error($sformatf("missing result %s", describe(expected_results[i].result)));
      fatal($sformatf("no drain within %0d cycles: %0d results expected, %0d held, %0d words pending",
                      DRAIN_LIMIT_CYCLES, expected_results.size(), results_held, pending.size()));
    end
    repeat (40) @(negedge core_clk);
    if (credit_pulses != CREDITS + blocks_sent + markers_sent)
      report_error($sformatf("%0d block credit pulses since reset, expected %0d + %0d blocks + %0d markers",
                             credit_pulses, CREDITS, blocks_sent, markers_sent));
  endtask

  task automatic traffic(int rounds, int flushes);
    int step;
    step = rounds / (flushes + 1);
    rounds_left = rounds;
    generating = 1'b1;
    for (int flush = 1; flush <= flushes; flush++) begin
      while (rounds_left > rounds - flush * step && rst_n) @(negedge core_clk);
      if (!rst_n) break;
      request_flush(1'b1);
    end
    while (!generator_idle() && rst_n) @(negedge core_clk);
    generating = 1'b0;
  endtask

  function automatic void check_reached();
    if (model.vote_results == 0 || model.sum_results == 0)
      report_error($sformatf("stimulus did not reach both modes: vote %0d sum %0d", model.vote_results,
                             model.sum_results));
    if (model.completed_by_count[1] == 0 || model.completed_by_count[2] + model.completed_by_count[3] == 0)
      report_error("stimulus did not complete slots of one and of several blocks");
  endfunction

  // TESTS

  // An eager spine under random result credit delays, with a flush in mid-traffic
  task automatic test_credits();
    return_pattern = RETURN_RANDOM;
    traffic(500, 1);
    drain();
    check_reached();
    if (early_blocks == 0) report_error("no block was sent before the slice had returned its first credits");
    if (abandoned_total == 0) report_error("no round was left open at the flush");
  endtask

  // A spine that registers its credits, with gaps, and result credits held back for long stretches
  task automatic test_stalls();
    return_pattern = RETURN_STALLS;
    registered_spine = 1'b1;
    gap_percent = 20;
    gap_max = 3;
    traffic(400, 1);
    drain();
    check_reached();
  endtask

  task automatic test_flush();
    return_pattern = RETURN_RANDOM;
    several_percent = 50;

    // Markers first after the clear, back to back
    pending.push_back(marker_word(random_range(0, JOBS - 1)));
    pending.push_back(marker_word(random_range(0, JOBS - 1)));
    traffic(300, 4);
    drain();

    // A marker right behind completing blocks whose results are still inside
    for (int k = 0; k < 6; k++) pending.push_back(block_word(random_job(1'b0), slot_pool[k]));
    pending.push_back(marker_word(random_range(0, JOBS - 1)));
    traffic(100, 0);
    drain();
    check_reached();
    if (model.flushed_open == 0) report_error("no flush emptied an open slot");
  endtask

  // Latency on a quiet slice, then start spacing while results flow freely
  task automatic test_pipeline();
    int slot;

    return_pattern = RETURN_PROMPT;
    check_spacing = 1'b1;
    wait_credits();

    for (int k = 0; k < 8; k++) begin
      pending.push_back(block_word(k % 2, slot_pool[k], 0, 1'b1));
      drain();
    end

    // Bursts to alternating banks, then to one bank
    for (int bank_step = 1; bank_step <= 2; bank_step++) begin
      result_cycles.delete();
      for (int k = 0; k < 24; k++) begin
        slot = 8 * ((5 * k + 17 * bank_step) % 128) + 4 * ((bank_step == 1) ? k % 2 : 1) + slice_index;
        pending.push_back(block_word(random_job(1'b0), slot));
      end
      drain();
      for (int k = 1; k < result_cycles.size(); k++)
        if (result_cycles[k] - result_cycles[k - 1] != longint'(2 * bank_step))
          report_error($sformatf("%s burst: results %0d and %0d are %0d cycles apart, not %0d",
                                 (bank_step == 1) ? "alternating bank" : "same bank", k - 1, k,
                                 result_cycles[k] - result_cycles[k - 1], 2 * bank_step));
    end

    // Sparse blocks, so that some reach an empty FIFO three edges after a start
    gap_percent = 100;
    gap_max = 5;
    traffic(300, 0);
    drain();
    check_reached();
  endtask

  task automatic test_reset();
    // Reset in mid-traffic with results backed up, and again during the clear that follows
    return_pattern = RETURN_STALLS;
    fork
      traffic(2000, 0);
      begin
        repeat (random_range(300, 700)) @(negedge core_clk);
        pulse_reset(RESET_CYCLES + random_range(-4, 10));
      end
    join
    return_pattern = RETURN_RANDOM;
    repeat (random_range(20, 200)) @(negedge core_clk);
    pulse_reset(16);

    // An idle spine sees its four credits one a cycle
    hold_blocks = 1'b1;
    while (clearing) @(negedge core_clk);
    repeat (20) @(negedge core_clk);
    if (credit_pulses != CREDITS || last_credit_cycle - first_credit_cycle != CREDITS - 1)
      report_error($sformatf("after reset %0d block credits over %0d cycles, expected %0d one a cycle",
                             credit_pulses, last_credit_cycle - first_credit_cycle + 1, CREDITS));
    hold_blocks = 1'b0;
    traffic(200, 1);
    drain();

    // Eager again after a reset on a quiet slice
    pulse_reset(RESET_CYCLES);
    traffic(200, 1);
    drain();
    check_reached();
  endtask

  // MAIN

  initial begin : run
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stimulus_state ^= 32'(seed) * 32'h0001_0DCD;
    port_state ^= 32'(seed) * 32'h0019_660D;
    slice_index = seed % 4;
    choose_jobs();
    choose_slots();

    repeat (RESET_CYCLES) @(negedge core_clk);
    rst_n = 1'b1;

    case (test_name)
      "credits":  test_credits();
      "stalls":   test_stalls();
      "flush":    test_flush();
      "pipeline": test_pipeline();
      "reset":    test_reset();
      default:    fatal($sformatf("unknown test %s", test_name));
    endcase

    end_run();
  end

endmodule
