// ============================================================================
// ecr_corr_tb.sv : self-checking testbench of the correlator partition
// ============================================================================

`timescale 1ns / 1ps

module ecr_corr_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LANES       = ecr_pkg::ECR_LANES;
  localparam int SAMPLE_BITS = ecr_pkg::SAMPLE_BITS;
  localparam int ACC_BITS    = ecr_pkg::ACC_BITS;
  localparam int RESULT_BITS = ecr_pkg::RESULT_BITS;

  localparam int CHIPS       = 127;
  localparam int REF_SAMPLES = 1016;
  localparam int STREAM      = REF_SAMPLES + 4 * (LANES - 1);

  // A run's first result sets the latency that every later one must keep,
  // and it must come within this many cycles of its lane's last sample
  localparam int FIRST_RESULT_WAIT = 64;

  localparam int MAX_ERRORS      = 5;
  localparam int WATCHDOG_CYCLES = 200000;

  // Sample patterns of a pass
  localparam int PATTERN_UNIFORM  = 0;
  localparam int PATTERN_SMALL    = 1;
  localparam int PATTERN_EXTREMES = 2;
  localparam int PATTERN_RUNS     = 3;
  localparam int PATTERN_MATCHED  = 4;
  localparam int PATTERN_CONSTANT = 5;
  localparam int PATTERN_IMPULSES = 6;
  localparam int PATTERNS         = 7;

  localparam logic [SAMPLE_BITS-1:0] MOST_POSITIVE = 16'h7FFF;
  localparam logic [SAMPLE_BITS-1:0] MOST_NEGATIVE = 16'h8000;

  // ==========================================================================
  // Clock, pins and the partition
  // ==========================================================================

  real                    period_ns  = 8.51;
  logic                   clk        = 1'b0;
  bit                     clock_held = 1'b0;
  logic                   rst_n      = 1'b1;
  logic                   scan_en    = 1'b0;
  logic                   test_mode  = 1'b0;
  logic [1:0]             scan_in    = 2'b00;
  logic                   smp_valid  = 1'b0;
  logic                   smp_first  = 1'b0;
  logic [SAMPLE_BITS-1:0] smp_data   = '0;
  wire  [1:0]             scan_out;
  wire                    res_valid;
  wire  [RESULT_BITS-1:0] res_data;

  ecr_corr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .smp_valid (smp_valid),
    .smp_first (smp_first),
    .smp_data  (smp_data),
    .res_valid (res_valid),
    .res_data  (res_data)
  );

  // clk stops low while clock_held is set
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (!clock_held || clk) begin
        clk = !clk;
      end
    end
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %0.2f ns, cycle %0d: %s", $realtime, cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  initial begin
    #(0.5);
    #(real'(WATCHDOG_CYCLES) * period_ns);
    $display("BENCH FAIL watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that a run's stimulus follows only its +seed
  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    int unsigned span = high - low + 1;

    return low + int'(next_random() % span);
  endfunction

  function automatic bit coin();
    return next_random() % 2 == 1;
  endfunction

  function automatic logic [SAMPLE_BITS-1:0] extreme();
    return coin() ? MOST_POSITIVE : MOST_NEGATIVE;
  endfunction

  function automatic logic [SAMPLE_BITS-1:0] special_value();
    case (pick(0, 7))
      0, 1, 2: return MOST_POSITIVE;
      3, 4, 5: return MOST_NEGATIVE;
      6:       return SAMPLE_BITS'(pick(-1, 1));
      default: return SAMPLE_BITS'(next_random());
    endcase
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================

  int                     chip_sign [CHIPS];
  logic [SAMPLE_BITS-1:0] stream    [STREAM];

  // m-sequence, 1 for chip +1
  task automatic build_code();
    logic [6:0]  state = 7'h7F;
    logic [15:0] head  = '0;
    int          ones  = 0;

    for (int m = 0; m < CHIPS; m++) begin
      chip_sign[m] = state[6] ? 1 : -1;
      if (m < 16) begin
        head[15-m] = state[6];
      end
      ones += int'(state[6]);
      state = {state[5:0], state[6] ^ state[5]};
    end

    if (head != 16'b1111111000000100 || ones != 64) begin
      fail($sformatf("code model: first chips %b, %0d ones", head, ones));
    end
  endtask

  // Carrier of reference index j: +1, +1, -1, -1 on I, Q, I, Q
  function automatic int carrier(int j);
    return (j % 4 < 2) ? 1 : -1;
  endfunction

  function automatic logic [RESULT_BITS-1:0] lane_sums(int lane);
    int in_phase   = 0;
    int quadrature = 0;
    int term;

    for (int j = 0; j < REF_SAMPLES; j++) begin
      term = chip_sign[j / 8] * int'($signed(stream[4 * lane + j]));
      case (j % 4)
        0: in_phase   += term;
        1: quadrature += term;
        2: in_phase   -= term;
        default: quadrature -= term;
      endcase
    end

    return {ACC_BITS'(in_phase), ACC_BITS'(quadrature)};
  endfunction

  // ==========================================================================
  // Stream patterns
  // ==========================================================================

  // Largest sums of one lane, with the given signs of I and Q
  task automatic fill_matched(int lane, int sign_i, int sign_q);
    int weight;

    for (int i = 0; i < STREAM; i++) begin
      stream[i] = SAMPLE_BITS'(next_random());
    end

    for (int j = 0; j < REF_SAMPLES; j++) begin
      weight = chip_sign[j / 8] * carrier(j) * ((j % 2 == 0) ? sign_i : sign_q);
      stream[4 * lane + j] = (weight > 0) ? MOST_POSITIVE : MOST_NEGATIVE;
    end
  endtask

  task automatic fill_stream(int pattern);
    logic [SAMPLE_BITS-1:0] value;
    int                     length;
    int                     i;

    case (pattern)
      PATTERN_UNIFORM: begin
        for (i = 0; i < STREAM; i++) begin
          stream[i] = SAMPLE_BITS'(next_random());
        end
      end

      PATTERN_SMALL: begin
        for (i = 0; i < STREAM; i++) begin
          stream[i] = SAMPLE_BITS'(pick(-16, 16));
        end
      end

      PATTERN_EXTREMES: begin
        for (i = 0; i < STREAM; i++) begin
          stream[i] = extreme();
        end
      end

      PATTERN_RUNS: begin
        i = 0;
        while (i < STREAM) begin
          value = special_value();
          length = coin() ? pick(1, 12) : pick(50, 600);
          for (int n = 0; n < length && i < STREAM; n++) begin
            stream[i] = value;
            i++;
          end
        end
      end

      PATTERN_MATCHED: begin
        fill_matched(pick(0, LANES - 1), coin() ? 1 : -1, coin() ? 1 : -1);
      end

      PATTERN_CONSTANT: begin
        value = special_value();
        for (i = 0; i < STREAM; i++) begin
          stream[i] = value;
        end
      end

      PATTERN_IMPULSES: begin
        for (i = 0; i < STREAM; i++) begin
          stream[i] = '0;
        end
        for (int n = pick(1, 12); n > 0; n--) begin
          stream[pick(0, STREAM - 1)] = special_value();
        end
      end
    endcase
  endtask

  // ==========================================================================
  // Result checker
  // ==========================================================================

  // A result is due a fixed number of cycles after the edge that takes its
  // lane's last sample.
  typedef struct packed {
    longint                 last_sample;
    int                     pass;
    int                     lane;
    logic [RESULT_BITS-1:0] sums;
  } expected_t;

  expected_t expected [$];
  int        latency = -1;
  int        results = 0;

  function automatic string sums_text(logic [RESULT_BITS-1:0] sums);
    return $sformatf("I %0d, Q %0d", $signed(sums[RESULT_BITS-1:ACC_BITS]), $signed(sums[ACC_BITS-1:0]));
  endfunction

  // Outputs are judged at the falling edge, after the rising edge that set them
  always @(negedge clk) begin
    expected_t entry;
    longint    delay;

    if (res_valid) begin
      if (!rst_n) begin
        fail("res_valid during reset");
      end else if (expected.size() == 0) begin
        fail($sformatf("result with none due: %s", sums_text(res_data)));
      end else begin
        entry = expected.pop_front();
        delay = cycle - entry.last_sample;
        results++;
        if (latency < 0 && delay >= 1) begin
          latency = int'(delay);
          $display("result latency %0d cycles after the lane's last sample", latency);
        end
        if (delay != longint'(latency)) begin
          fail($sformatf("pass %0d lane %0d came %0d cycles after its last sample, not %0d",
                         entry.pass, entry.lane, delay, latency));
        end
        if (res_data !== entry.sums) begin
          fail($sformatf("pass %0d lane %0d: %s, expected %s", entry.pass, entry.lane,
                         sums_text(res_data), sums_text(entry.sums)));
        end
      end
    end else if (expected.size() > 0) begin
      delay = cycle - expected[0].last_sample;
      if ((latency >= 0 && delay >= longint'(latency)) || delay > FIRST_RESULT_WAIT) begin
        entry = expected.pop_front();
        fail($sformatf("pass %0d lane %0d: no result %0d cycles after its last sample",
                       entry.pass, entry.lane, delay));
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int passes      = 0;
  int resets      = 0;
  int held_resets = 0;

  // One cycle of the sample port, set up at the falling edge for the next
  // rising edge. Between samples the data pins carry noise.
  task automatic send(bit valid, bit first, logic [SAMPLE_BITS-1:0] data);
    @(negedge clk);
    smp_valid = valid;
    smp_first = valid && first;
    smp_data  = valid ? data : SAMPLE_BITS'(next_random());
    scan_in   = 2'(next_random());
  endtask

  task automatic idle(int cycles);
    for (int n = 0; n < cycles; n++) begin
      send(1'b0, 1'b0, '0);
    end
  endtask

  // The first cut samples of the stream, all of them for a whole pass
  task automatic drive_pass(int cut = STREAM);
    longint first_edge;

    for (int i = 0; i < cut; i++) begin
      send(1'b1, i == 0, stream[i]);
      if (i == 0) begin
        first_edge = cycle + 1;
        for (int k = 0; k < LANES; k++) begin
          expected.push_back('{last_sample: first_edge + 4 * k + REF_SAMPLES - 1,
                               pass: passes, lane: k, sums: lane_sums(k)});
        end
      end
    end
    passes++;
  endtask

  task automatic random_pass(int cut = STREAM);
    fill_stream(pick(0, PATTERNS - 1));
    drive_pass(cut);
  endtask

  // Reset between two rising edges. A reset drops every result still due.
  // With hold_clock the clock stops for the whole pulse, which leaves every
  // register to the asynchronous clear alone.
  task automatic reset_pulse(bit hold_clock, int low_cycles);
    #(period_ns * (0.05 + 0.01 * pick(0, 35)));
    rst_n     = 1'b0;
    smp_valid = 1'b0;
    smp_first = 1'b0;
    expected.delete();
    resets++;

    if (hold_clock) begin
      clock_held = 1'b1;
      held_resets++;
      #(real'(low_cycles) * period_ns);
      rst_n = 1'b1;
      #(real'(pick(1, 4)) * period_ns);
      clock_held = 1'b0;
    end else begin
      repeat (low_cycles) @(negedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b1;
    end
  endtask

  task automatic power_on();
    #(1.0);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    idle(pick(5, 40));
  endtask

  task automatic drain_results();
    for (int n = 0; n < STREAM + FIRST_RESULT_WAIT && expected.size() > 0; n++) begin
      idle(1);
    end
    idle(4 * LANES + 200);
    if (expected.size() > 0) begin
      fail($sformatf("%0d results never came", expected.size()));
    end
  endtask

  // Idle gap after a pass: none, short, around the reference line's run-on,
  // or long enough for every gate to close
  function automatic int random_gap();
    case (pick(0, 9))
      0, 1:    return 0;
      2, 3:    return pick(1, 8);
      4, 5:    return pick(4 * LANES - 6, 4 * LANES + 6);
      6, 7:    return pick(100, 1000);
      default: return pick(2000, 6000);
    endcase
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_random();
    for (int p = 0; p < 24; p++) begin
      random_pass();
      idle(random_gap());
    end
  endtask

  task automatic test_extremes();
    for (int p = 0; p < 16; p++) begin
      case (p)
        0:  fill_stream(PATTERN_EXTREMES);
        1:  for (int i = 0; i < STREAM; i++) stream[i] = MOST_POSITIVE;
        2:  for (int i = 0; i < STREAM; i++) stream[i] = MOST_NEGATIVE;
        3:  fill_matched(0, 1, 1);
        4:  fill_matched(0, -1, -1);
        5:  fill_matched(LANES - 1, 1, -1);
        6:  fill_matched(LANES - 1, -1, 1);
        7:  fill_matched(8, -1, 1);
        8:  fill_matched(LANES / 2, 1, -1);
        9:  for (int i = 0; i < STREAM; i++) stream[i] = (i % 2 == 0) ? MOST_POSITIVE : MOST_NEGATIVE;
        10: for (int i = 0; i < STREAM; i++) stream[i] = (i % 4 < 2) ? MOST_NEGATIVE : MOST_POSITIVE;
        11: for (int i = 0; i < STREAM; i++) stream[i] = '1;
        default: fill_stream(coin() ? PATTERN_RUNS : PATTERN_MATCHED);
      endcase
      drive_pass();
      idle(pick(0, 20));
    end
  endtask

  task automatic test_gaps();
    int gaps [] = '{0, 0, 0, 1, 2, 3, 4, 5, 7,
                    4 * LANES - 3, 4 * LANES - 2, 4 * LANES - 1, 4 * LANES, 4 * LANES + 1, 4 * LANES + 2,
                    0, 80, 300, 1500, 5000, 12000, 0, 1, 3000, 0};

    foreach (gaps[n]) begin
      fill_stream(coin() ? PATTERN_UNIFORM : PATTERN_RUNS);
      drive_pass();
      idle(gaps[n]);
    end
  endtask

  // Every reset cuts into a pass or its results and is followed by a clean pass
  task automatic test_resets();
    for (int r = 0; r < 12; r++) begin
      case (r % 6)
        0: random_pass(pick(1, REF_SAMPLES - 1));
        1: random_pass(pick(REF_SAMPLES, STREAM - 1));
        2: begin
          random_pass();
          idle(pick(0, 4 * LANES + 8));
        end
        3: begin
          random_pass();
          random_pass(pick(1, STREAM - 1));
        end
        4: begin
          random_pass();
          idle(pick(2000, 4000));
        end
        default: random_pass(r == 5 ? 1 : STREAM - 1);
      endcase

      reset_pulse(r % 2 == 1, pick(16, 40));
      idle(pick(1, 30));
      random_pass();
      idle(random_gap());
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string       test = "random";
    int unsigned seed = 1;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    foreach (test[n]) begin
      random_state = (random_state ^ test[n]) * 32'h01000193;
    end
    if (random_state == 0) begin
      random_state = 1;
    end

    build_code();
    power_on();

    // A clean first pass sets the result latency
    random_pass();
    idle(random_gap());

    case (test)
      "random":   test_random();
      "extremes": test_extremes();
      "gaps":     test_gaps();
      "resets":   test_resets();
      default:    fail($sformatf("unknown test %s", test));
    endcase

    drain_results();

    $display("test=%s seed %0d: %0d passes, %0d results checked, %0d resets (%0d with the clock held), %0d cycles",
             test, seed, passes, results, resets, held_resets, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
