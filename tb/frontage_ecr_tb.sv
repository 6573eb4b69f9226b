// ============================================================================
// frontage_ecr_tb.sv : self-checking top-level testbench of frontage-ecr
// ============================================================================

`timescale 1ns / 1ps

module frontage_ecr_tb;

  import ecr_tb_ref_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [6:0] REG_ID          = 7'h00;
  localparam logic [6:0] REG_CTRL        = 7'h01;
  localparam logic [6:0] REG_STATUS      = 7'h02;
  localparam logic [6:0] REG_WIN_LEN     = 7'h03;
  localparam logic [6:0] REG_TPL_SHIFT   = 7'h04;
  localparam logic [6:0] REG_NCO_LO      = 7'h05;
  localparam logic [6:0] REG_NCO_HI      = 7'h06;
  localparam logic [6:0] REG_MAG_SHIFT   = 7'h07;
  localparam logic [6:0] REG_CFAR_ALPHA  = 7'h08;
  localparam logic [6:0] REG_CFAR_MIN    = 7'h09;
  localparam logic [6:0] REG_N_BINS      = 7'h10;
  localparam logic [6:0] REG_DET_COUNT   = 7'h11;
  localparam logic [6:0] REG_PING_COUNT  = 7'h12;
  localparam logic [6:0] REG_PASS_CYCLES = 7'h13;
  localparam logic [6:0] REG_DETECT_LO   = 7'h14;
  localparam logic [6:0] REG_DETECT_HI   = 7'h15;
  localparam logic [6:0] REG_DET_POS     = 7'h20;

  localparam logic [15:0] CTRL_START      = 16'h0001;
  localparam logic [15:0] CTRL_CONTINUOUS = 16'h0002;
  localparam logic [15:0] CTRL_TX_EN      = 16'h0004;
  localparam logic [15:0] CTRL_MON_EN     = 16'h0008;
  localparam logic [15:0] CTRL_MAP_EN     = 16'h0010;
  localparam logic [15:0] CTRL_TPL_UPDATE = 16'h0020;
  localparam logic [15:0] CTRL_IRQ_EN     = 16'h0040;

  localparam logic [15:0] STATUS_BUSY      = 16'h0001;
  localparam logic [15:0] STATUS_DONE      = 16'h0002;
  localparam logic [15:0] STATUS_INIT_BUSY = 16'h0004;
  localparam logic [15:0] STATUS_OVR       = 16'h0008;
  localparam logic [15:0] STATUS_DET_OVF   = 16'h0010;

  localparam longint NCO_DEFAULT = 64'h022dc0d1;

  // Sample sources of a ping
  localparam int SOURCE_CASE     = 0;
  localparam int SOURCE_CONSTANT = 1;
  localparam int SOURCE_ECHOES   = 2;

  localparam int LANES          = ecr_pkg::ECR_LANES;
  localparam int STREAM_SAMPLES = REF_SAMPLES + 4 * (LANES - 1);

  // ==========================================================================
  // Clock, pins and the design
  // ==========================================================================

  real         period_ns = 8.51;
  logic        clk       = 1'b0;
  logic        rst_n     = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic        spi_sck   = 1'b0;
  logic        spi_cs_n  = 1'b0;
  logic        spi_mosi  = 1'b0;
  logic [11:0] adc_data  = 12'h000;
  logic        adc_ovr   = 1'b0;
  wire         spi_miso;
  wire         adc_clk;
  wire         tx_p;
  wire         tx_n;
  wire         tx_en;
  wire  [7:0]  host_data;
  wire         host_valid;
  wire         host_frame;
  wire         host_irq;
  wire         host_clk;

  frontage_ecr dut (
    .adc_data   (adc_data),
    .adc_ovr    (adc_ovr),
    .adc_clk    (adc_clk),
    .tx_p       (tx_p),
    .tx_n       (tx_n),
    .tx_en      (tx_en),
    .host_data  (host_data),
    .host_valid (host_valid),
    .host_frame (host_frame),
    .host_irq   (host_irq),
    .host_clk   (host_clk),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .rst_n      (rst_n),
    .clk        (clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  int west_spacing = 58;
  int pin_errors;

  ecr_tb_pin_checks u_pin_checks (
    .clk          (clk),
    .rst_n        (rst_n),
    .adc_clk      (adc_clk),
    .tx_p         (tx_p),
    .tx_n         (tx_n),
    .tx_en        (tx_en),
    .host_data    (host_data),
    .host_valid   (host_valid),
    .host_frame   (host_frame),
    .host_irq     (host_irq),
    .host_clk     (host_clk),
    .spi_miso     (spi_miso),
    .test_mode    (test_mode),
    .west_spacing (west_spacing),
    .errors       (pin_errors)
  );

  // Power-on reset. A flop whose clock is stopped is reset in simulation only
  // by a falling edge of its reset, and the SPI frame reset also follows
  // spi_cs_n, so rst_n falls after time 0 while spi_cs_n is still low.
  initial begin
    #(1.0);
    rst_n    = 1'b0;
    spi_cs_n = 1'b1;
  end

  // clk stops low while clock_held is set
  bit clock_held = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (!clock_held || clk)
        clk = ~clk;
    end
  end

  // Core edge count, updated before the design's registers change
  longint cycle = 0;

  always @(posedge clk)
    cycle = cycle + 1;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 60)
      $display("BENCH FAIL %0.2f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE %0.2f ns: %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Case vectors
  // ==========================================================================

  // One bit wider than the data, so a missing file leaves an impossible value
  logic [16:0] case_adc      [0:2 * WINDOW_MAX - 1];
  logic [16:0] case_mon      [0:2 * WINDOW_MAX - 1];
  logic [16:0] case_mon_last [0:WINDOW_MAX - 1];
  logic [16:0] case_map      [0:2 * ROWS * BINS - 1];
  logic [32:0] case_det      [0:2 * 17 - 1];
  logic [16:0] case_bins     [0:1];
  logic [16:0] case_params   [0:15];
  int          case_pings;
  int          case_last_ping = -1;

  localparam logic [16:0] MISSING = 17'h1ffff;

  function automatic bit present(bit missing, string path);
    if (missing)
      fail($sformatf("case file %s is missing or empty", path));
    return !missing;
  endfunction

  // Loads tests/cases/NAME; a reflect-type case has one input and the last
  // ping's monitor only
  function automatic bit load_case(string name, bit single_input);
    string directory;
    string path;
    int    files;
    bit    good;
    directory      = {"tests/cases/", name, "/"};
    path           = {directory, "params.hex"};
    case_params[0] = MISSING;
    $readmemh(path, case_params);
    if (!present(case_params[0] === MISSING, path))
      return 1'b0;
    case_pings  = int'(case_params[0]);
    path        = {directory, "adc_0.hex"};
    case_adc[0] = MISSING;
    $readmemh(path, case_adc, 0);
    if (!present(case_adc[0] === MISSING, path))
      return 1'b0;
    if (single_input) begin
      path             = {directory, "mon_last.hex"};
      case_mon_last[0] = MISSING;
      $readmemh(path, case_mon_last, 0);
      case_last_ping   = case_pings - 1;
      return present(case_mon_last[0] === MISSING, path);
    end
    files = (case_pings > 2) ? 2 : case_pings;
    good  = 1'b1;
    for (int p = 0; p < files; p++) begin
      if (p > 0) begin
        path                       = $sformatf("%sadc_%0d.hex", directory, p);
        case_adc[p * WINDOW_MAX]   = MISSING;
        $readmemh(path, case_adc, p * WINDOW_MAX);
        good &= present(case_adc[p * WINDOW_MAX] === MISSING, path);
      end
      path                         = $sformatf("%smon_%0d.hex", directory, p);
      case_mon[p * WINDOW_MAX]     = MISSING;
      $readmemh(path, case_mon, p * WINDOW_MAX);
      good &= present(case_mon[p * WINDOW_MAX] === MISSING, path);
      path                         = $sformatf("%smap_%0d.hex", directory, p);
      case_map[p * ROWS * BINS]    = MISSING;
      $readmemh(path, case_map, p * ROWS * BINS, (p + 1) * ROWS * BINS - 1);
      good &= present(case_map[p * ROWS * BINS] === MISSING, path);
      path                         = $sformatf("%sdet_%0d.hex", directory, p);
      case_det[p * 17]             = {1'b1, 32'h0};
      $readmemh(path, case_det, p * 17, p * 17 + 16);
      good &= present(case_det[p * 17] === {1'b1, 32'h0}, path);
      path                         = $sformatf("%snbins_%0d.hex", directory, p);
      case_bins[p]                 = MISSING;
      $readmemh(path, case_bins, p, p);
      good &= present(case_bins[p] === MISSING, path);
    end
    return good;
  endfunction

  // ==========================================================================
  // Ping plans
  // ==========================================================================

  typedef struct packed {
    int samples;
    int tx;
    int monitor;
    int map;
    int update;
    int tpl_shift;
    int mag_shift;
    int alpha;
    int minimum;
    int source;
    int case_ping;
    int level;
    int overrange_period;
    int overrange_sample;
    int seed;
  } plan_t;

  plan_t plans [$];

  function automatic plan_t default_plan();
    plan_t plan;
    plan.samples          = WINDOW_MAX;
    plan.tx               = 1;
    plan.monitor          = 0;
    plan.map              = 0;
    plan.update           = 1;
    plan.tpl_shift        = 7;
    plan.mag_shift        = 8;
    plan.alpha            = 16'h40;
    plan.minimum          = 16'h100;
    plan.source           = SOURCE_ECHOES;
    plan.case_ping        = -1;
    plan.level            = 2048;
    plan.overrange_period = 0;
    plan.overrange_sample = -1;
    plan.seed             = 1;
    return plan;
  endfunction

  // Register image that a plan needs, START excluded
  function automatic logic [15:0] plan_ctrl(plan_t plan, bit irq, bit continuous);
    logic [15:0] value;
    value = '0;
    if (plan.tx != 0)
      value |= CTRL_TX_EN;
    if (plan.monitor != 0)
      value |= CTRL_MON_EN;
    if (plan.map != 0)
      value |= CTRL_MAP_EN;
    if (plan.update != 0)
      value |= CTRL_TPL_UPDATE;
    if (irq)
      value |= CTRL_IRQ_EN;
    if (continuous)
      value |= CTRL_CONTINUOUS;
    return value;
  endfunction

  // ==========================================================================
  // Synthetic echo scene
  // ==========================================================================

  function automatic int scene_noise(int seed, int ping, int n);
    logic [31:0] hash;
    hash = 32'(n) * 32'h9e3779b1 ^ 32'(ping) * 32'h85ebca6b ^ 32'(seed) * 32'hc2b2ae35;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b3c6d;
    hash = hash ^ (hash >> 12);
    return int'(hash[5:0]) - 32;
  endfunction

  function automatic int transmit_value(int j);
    logic [1:0] pins;
    pins = tx_pins(j);
    return pins[1] ? 1 : (pins[0] ? -1 : 0);
  endfunction

  // Ringdown, a fixed reflection, targets that move between pings, noise
  function automatic logic [12:0] scene_code(int seed, int ping, int n);
    int value;
    value = 2048 + scene_noise(seed, ping, n) / 4;
    if (n < 1100)
      value += (n < 600) ? (600 - n) / 4 : 0;
    value += 12 * transmit_value(n - 700);
    value += 30 * transmit_value(n - 1500 - 3 * ping);
    value += 18 * transmit_value(n - 3300 + 2 * ping);
    if (seed == 2)
      value += 25 * transmit_value(n - 4072);
    if (value < 0)
      value = 0;
    if (value > 4095)
      value = 4095;
    return {1'b0, 12'(value)};
  endfunction

  function automatic logic [12:0] sample_code(plan_t plan, int ping, int n);
    logic [12:0] code;
    case (plan.source)
      SOURCE_CASE:     code = case_adc[plan.case_ping * WINDOW_MAX + n][12:0];
      SOURCE_CONSTANT: code = 13'(plan.level);
      default:         code = scene_code(plan.seed, ping, n);
    endcase
    if (plan.overrange_period > 0 && (n % plan.overrange_period) == plan.overrange_period - 1)
      code[12] = 1'b1;
    if (n == plan.overrange_sample)
      code[12] = 1'b1;
    return code;
  endfunction

  // ==========================================================================
  // Reference state and expectations
  // ==========================================================================

  ecr_tb_reference reference = new();

  typedef struct packed {
    int          ping;
    int          index;
    longint      capture;
    logic [15:0] value;
  } monitor_t;

  monitor_t monitor_queue [$];

  // Results of a finished capture: two slots by ping parity
  int          result_queue [$];
  int          slot_ping      [2];
  plan_t       slot_plan      [2];
  int          slot_bins      [2];
  int          slot_total     [2];
  int          slot_kept      [2];
  logic [31:0] slot_entry     [2][DET_KEPT];
  logic [15:0] slot_map       [2][ROWS * BINS];
  longint      slot_capture   [2];
  longint      slot_det_end   [2];
  bit          slot_busy      [2];
  int          results_done   = 0;

  // Figures
  int          monitor_latency_max = 0;
  int          pass_cycles_max     = 0;
  longint      last_detect_cycles  = 0;
  longint      detect_cycles_max   = 0;
  int          monitor_frames      = 0;
  int          map_rows            = 0;
  int          det_frames          = 0;

  // Bookkeeping of the last finished ping, for register checks
  int          last_result_slot = -1;
  bit          overrange_seen   = 1'b0;
  int          pings_done       = 0;

  function automatic void compare_reference_to_case(int slot, int case_ping);
    int mismatches;
    int bin_count;
    bin_count = slot_bins[slot];
    if (int'(case_bins[case_ping]) != bin_count)
      fail($sformatf("reference: ping %0d has %0d bins, case file %0d", case_ping, bin_count, case_bins[case_ping]));
    mismatches = 0;
    for (int r = 0; r < ROWS; r++)
      for (int b = 0; b < bin_count; b++)
        if (reference.magnitude[r][b] !== case_map[case_ping * ROWS * BINS + r * BINS + b]) begin
          mismatches++;
          if (mismatches <= 3)
            fail($sformatf("reference: case ping %0d map row %0d bin %0d: reference %04h, case file %04h",
                           case_ping, r, b, reference.magnitude[r][b],
                           case_map[case_ping * ROWS * BINS + r * BINS + b]));
        end
    if (mismatches > 0)
      fail($sformatf("reference: case ping %0d map differs from the case file in %0d cells", case_ping, mismatches));
    if (case_det[case_ping * 17] !== 32'({8'(reference.det_total), 3'b000, 5'(reference.det_kept)}))
      fail($sformatf("reference: case ping %0d detection count %08h, case file %08h", case_ping,
                     {8'(reference.det_total), 3'b000, 5'(reference.det_kept)}, case_det[case_ping * 17]));
    for (int i = 0; i < DET_KEPT; i++)
      if (i < reference.det_kept &&
          case_det[case_ping * 17 + 1 + i] !== {16'(reference.det_mag[i]), 1'b0, 3'(reference.det_row[i]),
                                                2'b00, 10'(reference.det_bin[i])})
        fail($sformatf("reference: case ping %0d detection %0d differs from the case file", case_ping, i));
  endfunction

  // End of a ping's capture: expected map and detections
  function automatic void capture_finished(int ping, plan_t plan, longint capture);
    int slot;
    slot = ping % 2;
    if (slot_busy[slot])
      fail($sformatf("results of ping %0d still outstanding when ping %0d finished its capture",
                     slot_ping[slot], ping));
    slot_busy[slot]    = 1'b1;
    slot_ping[slot]    = ping;
    slot_plan[slot]    = plan;
    slot_bins[slot]    = bins_of(plan.samples);
    slot_capture[slot] = capture;
    reference.passes(plan.samples, LANES, plan.mag_shift);
    reference.cfar(slot_bins[slot], plan.alpha, plan.minimum);
    if (plan.source == SOURCE_CASE && case_last_ping < 0) begin
      compare_reference_to_case(slot, plan.case_ping);
      slot_total[slot] = int'(case_det[plan.case_ping * 17][15:8]);
      slot_kept[slot]  = int'(case_det[plan.case_ping * 17][4:0]);
      for (int i = 0; i < DET_KEPT; i++)
        slot_entry[slot][i] = case_det[plan.case_ping * 17 + 1 + i];
      for (int c = 0; c < ROWS * BINS; c++)
        slot_map[slot][c] = case_map[plan.case_ping * ROWS * BINS + c];
    end else begin
      slot_total[slot] = reference.det_total;
      slot_kept[slot]  = reference.det_kept;
      for (int i = 0; i < DET_KEPT; i++)
        slot_entry[slot][i] = {16'(reference.det_mag[i]), 1'b0, 3'(reference.det_row[i]),
                               2'b00, 10'(reference.det_bin[i])};
      for (int r = 0; r < ROWS; r++)
        for (int b = 0; b < BINS; b++)
          slot_map[slot][r * BINS + b] = reference.magnitude[r][b];
    end
    result_queue.push_back(slot);
  endfunction

  // ==========================================================================
  // ADC and transmit observer
  // ==========================================================================

  // The converter starts on the rising edge of adc_clk and presents the code
  // 14 ns later, the latest the specification allows. The code is replaced by
  // its bitwise inverse half a core cycle after the capture edge (edge 4), so
  // any capture outside edges 2 to 4 reaches the monitor as a wrong value.

  longint nco_word          = NCO_DEFAULT;
  bit     capturing         = 1'b0;
  bit     in_ping           = 1'b0;
  plan_t  ping_plan;
  int     ping_number       = -1;
  int     sample_index      = 0;
  int     ping_tick         = 0;
  longint ping_start_cycle  = 0;
  real    ping_start_time   = 0.0;
  event   ping_began;
  bit     tx_en_before      = 1'b0;
  bit     start_pending     = 1'b0;
  real    start_edge_time   = 0.0;
  bit     continuous_armed  = 1'b0;
  bit     free_running      = 1'b0;
  plan_t  free_plan;
  int     free_frames       = 0;
  longint pings_started     = 0;

  always @(negedge clk)
    tx_en_before <= tx_en;

  // From a random start state the NCO can raise adc_clk at time 0, before
  // the power-on reset has acted, so no tick is judged until rst_n has
  // fallen once.
  bit reset_applied = 1'b0;

  always @(negedge rst_n)
    reset_applied = 1'b1;

  always @(posedge adc_clk)
    if (rst_n && reset_applied)
      convert();

  task automatic convert();
    longint      tick_cycle;
    real         tick_time;
    logic [12:0] code;
    bit          start;
    logic [15:0] expected;
    logic [15:0] modelled;
    longint      due;
    tick_cycle = cycle;
    tick_time  = $realtime;
    #0.05;
    if (!rst_n)
      return;

    // Pings of constant input, followed through their monitor frames alone
    if (free_running) begin
      if (tx_en !== 1'b0 || tx_p !== 1'b0 || tx_n !== 1'b0)
        fail("transmit pins active in a listen-only ping");
      code = sample_code(free_plan, 0, 0);
      #(14.0 - 0.05);
      adc_data = code[11:0];
      adc_ovr  = code[12];
      #(4.5 * period_ns - 14.0);
      adc_data = ~code[11:0];
      adc_ovr  = ~code[12];
      return;
    end

    // Ping start: transmit enable rising, or the first tick after a
    // listen-only START took effect (at most 6 core cycles after its last SCK edge)
    start = 1'b0;
    if (tx_en && !tx_en_before) begin
      if (plans.size() == 0)
        fail("transmit started without a requested ping");
      else if (plans[0].tx == 0)
        fail("transmit started for a listen-only ping");
      start = 1'b1;
    end else if (start_pending && plans.size() > 0 && plans[0].tx == 0) begin
      if (tick_time > start_edge_time && tick_time <= start_edge_time + 6.0 * period_ns)
        fail("bench timing: a tick fell inside the START write window of a listen-only ping");
      else if (tick_time > start_edge_time)
        start = 1'b1;
    end
    if (start_pending && !start && tick_time > start_edge_time + 6.0 * period_ns) begin
      fail("no ping started at the first tick after START took effect");
      start_pending = 1'b0;
    end
    if (start) begin
      if (start_pending && tick_time < start_edge_time)
        fail("ping started before its START write completed");
      if (capturing)
        fail($sformatf("ping began while ping %0d was still capturing", ping_number));
      if (!start_pending && !continuous_armed)
        fail("ping began without START");
      start_pending    = 1'b0;
      ping_plan        = plans.pop_front();
      ping_number++;
      pings_started++;
      capturing        = 1'b1;
      in_ping          = 1'b1;
      sample_index     = 0;
      ping_tick        = 0;
      ping_start_cycle = tick_cycle;
      ping_start_time  = tick_time;
      -> ping_began;
    end

    // NCO restarted from 0x80000000 on the ping's first tick
    if (in_ping) begin
      due = ping_start_cycle + (longint'(ping_tick) * 64'h1_0000_0000 + nco_word - 1) / nco_word;
      if (tick_cycle != due)
        fail($sformatf("tick %0d of ping %0d on core edge %0d after the first (expected %0d)",
                       ping_tick, ping_number, tick_cycle - ping_start_cycle, due - ping_start_cycle));

      // Transmit pattern
      if (ping_plan.tx != 0) begin
        if ({tx_p, tx_n} !== tx_pins(ping_tick) || tx_en !== (ping_tick < REF_SAMPLES))
          fail($sformatf("transmit sample %0d of ping %0d: tx_en %b tx_p %b tx_n %b, expected %b %b %b",
                         ping_tick, ping_number, tx_en, tx_p, tx_n, ping_tick < REF_SAMPLES,
                         tx_pins(ping_tick) >> 1, tx_pins(ping_tick) & 1));
      end else if (tx_en || tx_p || tx_n)
        fail("transmit pins active in a listen-only ping");
      ping_tick++;
      if (!capturing && ping_tick > REF_SAMPLES)
        in_ping = 1'b0;
    end else if (tx_en !== 1'b0 || tx_p !== 1'b0 || tx_n !== 1'b0)
      fail("transmit pins active outside a ping");

    // Sample of this conversion
    if (capturing) begin
      code     = sample_code(ping_plan, ping_number, sample_index);
      modelled = reference.capture(sample_index, code[11:0], code[12], ping_plan.tpl_shift, ping_plan.update != 0);
      expected = modelled;
      if (code[12])
        overrange_seen = 1'b1;
      if (ping_plan.source == SOURCE_CASE && case_last_ping < 0) begin
        expected = case_mon[ping_plan.case_ping * WINDOW_MAX + sample_index];
        if (expected !== modelled)
          fail($sformatf("reference: case ping %0d sample %0d D %04h, case file %04h",
                         ping_plan.case_ping, sample_index, modelled, expected));
      end
      if (case_last_ping >= 0 && ping_number == case_last_ping) begin
        expected = case_mon_last[sample_index];
        if (expected !== modelled)
          fail($sformatf("reference: last ping sample %0d D %04h, case file %04h", sample_index, modelled, expected));
      end
      if (ping_plan.monitor != 0)
        monitor_queue.push_back('{ping_number, sample_index, tick_cycle + 4, expected});
      sample_index++;
      if (sample_index == ping_plan.samples) begin
        capturing = 1'b0;
        if (ping_tick > REF_SAMPLES || ping_plan.tx == 0)
          in_ping = 1'b0;
        capture_finished(ping_number, ping_plan, tick_cycle + 4);
      end
    end else
      code = {1'b1, 12'($urandom)};

    // Monitor frames overdue
    if (monitor_queue.size() > 0 && cycle - monitor_queue[0].capture > 100) begin
      fail($sformatf("no monitor frame for sample %0d of ping %0d", monitor_queue[0].index, monitor_queue[0].ping));
      void'(monitor_queue.pop_front());
    end

    #(14.0 - 0.05);
    adc_data = code[11:0];
    adc_ovr  = code[12];
    #(4.5 * period_ns - 14.0);
    adc_data = ~code[11:0];
    adc_ovr  = ~code[12];
  endtask

  // ==========================================================================
  // Host bus receiver
  // ==========================================================================

  // Bytes are taken at the falling core edge after host_clk rose, which is
  // the edge that launched them; the host would take the same value on the
  // next rising edge of host_clk.

  logic   host_clk_before = 1'b0;
  int     monitor_left    = 0;
  logic [7:0] monitor_header;
  logic [15:0] monitor_value;
  longint monitor_launch;

  // Detection and map frames
  int     long_kind       = 0;     // 0 none, 1 detection, 2 map row
  int     long_slot;
  int     long_length;
  int     long_index;
  int     long_row;
  logic [7:0] long_bytes [64];
  int     rows_next       [2];
  int     map_bad         = 0;
  bit     optional_rows   = 1'b0;

  // End of the last complete map readout, and how often a capture ended
  // while a readout was still running
  bit     readout_ended   = 1'b0;
  longint readout_end;
  int     readout_waits   = 0;

  always @(negedge clk) begin
    if (rst_n && host_clk && !host_clk_before && host_valid)
      receive(host_data, host_frame, cycle);
    host_clk_before = host_clk;
  end

  function automatic void start_long(int kind, logic [7:0] header, longint launch);
    long_kind  = kind;
    long_index = 0;
    if (kind == 1) begin
      optional_rows = 1'b0;
      if (result_queue.size() == 0) begin
        fail($sformatf("detection frame %02h without a finished capture", header));
        long_kind = 0;
        return;
      end
      long_slot   = result_queue.pop_front();
      long_length = 4 * int'(header[4:0]);
      if (header[4:0] > 16)
        fail($sformatf("detection header %02h holds more than 16 entries", header));
      if (int'(header[4:0]) != slot_kept[long_slot])
        fail($sformatf("ping %0d detection frame holds %0d detections, expected %0d",
                       slot_ping[long_slot], header[4:0], slot_kept[long_slot]));
      if (long_length > 64)
        long_length = 64;
    end else begin
      long_row = int'(header[2:0]);
      if (header[4:3] != 2'b00)
        fail($sformatf("map header %02h has bits 4:3 set", header));
      if (optional_rows && long_row == rows_next[last_result_slot] && slot_bins[last_result_slot] == 0) begin
        long_slot   = last_result_slot;
        long_length = 0;
      end else if (last_result_slot < 0 || rows_next[last_result_slot] >= ROWS ||
                   slot_plan[last_result_slot].map == 0) begin
        fail($sformatf("map row frame %02h not expected", header));
        long_kind = 0;
        return;
      end else begin
        long_slot   = last_result_slot;
        long_length = 2 * slot_bins[long_slot];
        if (long_row != rows_next[long_slot])
          fail($sformatf("ping %0d map row %0d sent where row %0d was due", slot_ping[long_slot], long_row,
                         rows_next[long_slot]));
      end
      map_bad = 0;
    end
    if (long_length == 0)
      finish_long(launch);
  endfunction

  // The passes of a ping start only after the previous map readout has
  // ended, and each pass streams STREAM_SAMPLES samples, one pass at a time
  function automatic void check_readout_wait(int slot, longint launch);
    longint least;
    least = longint'(ROWS * ((slot_bins[slot] + LANES - 1) / LANES)) * STREAM_SAMPLES;
    if (slot_capture[slot] < readout_end) begin
      readout_waits++;
      $display("INFO ping %0d: capture ended %0d core cycles before the map readout, detections %0d cycles after it",
               slot_ping[slot], readout_end - slot_capture[slot], launch - readout_end);
    end
    if (launch - readout_end < least)
      fail($sformatf("ping %0d's detection frame ended %0d core cycles after the previous map readout; its passes take at least %0d, so they began during the readout",
                     slot_ping[slot], launch - readout_end, least));
    readout_ended = 1'b0;
  endfunction

  function automatic void finish_long(longint launch);
    logic [31:0] entry;
    int          slot;
    slot = long_slot;
    if (long_kind == 1) begin
      det_frames++;
      for (int i = 0; i < long_length / 4; i++) begin
        entry = slot_entry[slot][i];
        if ({long_bytes[4 * i], long_bytes[4 * i + 1], long_bytes[4 * i + 2], long_bytes[4 * i + 3]} !==
            {entry[14:12], 3'b000, entry[9:8], entry[7:0], entry[31:24], entry[23:16]})
          fail($sformatf("ping %0d detection %0d: row %0d bin %0d magnitude %04h, expected row %0d bin %0d magnitude %04h",
                         slot_ping[slot], i, long_bytes[4 * i][7:5], {long_bytes[4 * i][1:0], long_bytes[4 * i + 1]},
                         {long_bytes[4 * i + 2], long_bytes[4 * i + 3]}, entry[14:12], entry[9:0], entry[31:16]));
        if (int'({long_bytes[4 * i][1:0], long_bytes[4 * i + 1]}) >= slot_bins[slot])
          fail($sformatf("ping %0d reports bin %0d, above its last bin %0d", slot_ping[slot],
                         {long_bytes[4 * i][1:0], long_bytes[4 * i + 1]}, slot_bins[slot] - 1));
      end
      if (readout_ended)
        check_readout_wait(slot, launch);
      slot_det_end[slot] = launch;
      last_result_slot   = slot;
      rows_next[slot]    = 0;
      pings_done++;
      if (slot_plan[slot].map == 0 || slot_bins[slot] == 0) begin
        optional_rows   = (slot_plan[slot].map != 0);
        slot_busy[slot] = 1'b0;
        results_done++;
      end
    end else begin
      map_rows++;
      if (map_bad > 0)
        fail($sformatf("ping %0d map row %0d: %0d bins differ", slot_ping[slot], long_row, map_bad));
      rows_next[slot]++;
      if (rows_next[slot] == ROWS) begin
        readout_ended = 1'b1;
        readout_end   = launch;
      end
      if (rows_next[slot] == ROWS && slot_busy[slot]) begin
        slot_busy[slot] = 1'b0;
        if (!optional_rows)
          results_done++;
      end
    end
    long_kind = 0;
  endfunction

  function automatic void unfinished(logic [7:0] header);
    if (long_kind == 1)
      fail($sformatf("header %02h after %0d of the %0d bytes of ping %0d's detection frame", header, long_index,
                     long_length, slot_ping[long_slot]));
    else
      fail($sformatf("header %02h after %0d of the %0d bytes of ping %0d's map row %0d", header, long_index,
                     long_length, slot_ping[long_slot], long_row));
    if (long_kind == 2 && slot_busy[long_slot]) begin
      rows_next[long_slot]++;
      if (rows_next[long_slot] == ROWS) begin
        slot_busy[long_slot] = 1'b0;
        results_done++;
      end
    end
    long_kind = 0;
  endfunction

  // Constant-input pings: the k-th monitor frame is sample k % N of ping k / N
  function automatic void free_monitor(logic [7:0] header, logic [15:0] value);
    int          ping;
    int          index;
    logic [12:0] code;
    logic [15:0] expected;
    ping  = free_frames / free_plan.samples;
    index = free_frames % free_plan.samples;
    free_frames++;
    code     = sample_code(free_plan, ping, index);
    expected = reference.capture(index, code[11:0], code[12], free_plan.tpl_shift, free_plan.update != 0);
    if (case_last_ping >= 0 && ping == case_last_ping && case_mon_last[index] !== expected)
      fail($sformatf("reference: last ping sample %0d D %04h, case file %04h", index, expected, case_mon_last[index]));
    if (header[4:0] != 5'(index))
      fail($sformatf("monitor header %02h for sample %0d of ping %0d", header, index, ping));
    if (value !== expected)
      fail($sformatf("monitor ping %0d sample %0d: D %04h, expected %04h", ping, index, value, expected));
    if (index == 0) begin
      ping_number = ping;
      capture_finished(ping, free_plan, 0);
    end
  endfunction

  function automatic void receive(logic [7:0] data, logic frame, longint launch);
    logic [15:0] expected;
    logic [15:0] value;
    monitor_t    entry;
    int          bin;

    // Monitor frame in progress: never interrupted
    if (monitor_left > 0) begin
      if (frame)
        fail($sformatf("monitor frame interrupted by header %02h", data));
      monitor_value = {monitor_value[7:0], data};
      monitor_left--;
      if (monitor_left == 0 && free_running) begin
        monitor_frames++;
        free_monitor(monitor_header, monitor_value);
      end else if (monitor_left == 0) begin
        monitor_frames++;
        if (monitor_queue.size() == 0)
          fail($sformatf("monitor frame %02h with no captured sample pending", monitor_header));
        else begin
          entry = monitor_queue.pop_front();
          if (monitor_header[4:0] != 5'(entry.index))
            fail($sformatf("monitor header %02h for sample %0d of ping %0d", monitor_header, entry.index, entry.ping));
          if (monitor_value !== entry.value)
            fail($sformatf("monitor ping %0d sample %0d: D %04h, expected %04h", entry.ping, entry.index,
                           monitor_value, entry.value));
          if (monitor_launch - entry.capture > longint'(monitor_latency_max))
            monitor_latency_max = int'(monitor_launch - entry.capture);
        end
      end
      return;
    end

    if (frame) begin
      case (data[7:5])
        3'b001: begin
          monitor_header = data;
          monitor_launch = launch;
          monitor_left   = 2;
        end
        3'b010: begin
          if (long_kind != 0)
            unfinished(data);
          start_long(1, data, launch);
        end
        3'b011: begin
          if (long_kind != 0)
            unfinished(data);
          start_long(2, data, launch);
        end
        default:
          fail($sformatf("unknown frame header %02h", data));
      endcase
      return;
    end

    // Continuation of a detection or map frame
    if (long_kind == 0) begin
      fail($sformatf("byte %02h outside any frame", data));
      return;
    end
    if (long_kind == 1)
      long_bytes[long_index] = data;
    else if (long_index % 2 == 0)
      long_bytes[0] = data;
    else begin
      bin      = long_index / 2;
      value    = {long_bytes[0], data};
      expected = slot_map[long_slot][long_row * BINS + bin];
      if (value !== expected) begin
        map_bad++;
        if (map_bad <= 3)
          fail($sformatf("ping %0d map row %0d bin %0d: %04h, expected %04h", slot_ping[long_slot], long_row,
                         bin, value, expected));
      end
    end
    long_index++;
    if (long_index == long_length)
      finish_long(launch);
  endfunction

  // ==========================================================================
  // SPI master
  // ==========================================================================

  localparam real SCK_HALF    = 50.0;
  localparam real EDGE32_TIME = 3160.0;    // frame start to edge 32
  localparam real EDGE8_TIME  = 760.0;     // frame start to edge 8

  logic [15:0] shadow [0:127];
  logic [15:0] last_data;
  real         last_edge_time;
  real         edge8_time;
  longint      last_edge_cycle;

  function automatic logic [15:0] writable(logic [6:0] address);
    case (address)
      REG_CTRL:       return 16'h007e;
      REG_WIN_LEN:    return 16'h1fff;
      REG_TPL_SHIFT:  return 16'h0007;
      REG_NCO_LO:     return 16'hffff;
      REG_NCO_HI:     return 16'hffff;
      REG_MAG_SHIFT:  return 16'h000f;
      REG_CFAR_ALPHA: return 16'h00ff;
      REG_CFAR_MIN:   return 16'hffff;
      default:        return 16'h0000;
    endcase
  endfunction

  function automatic void shadow_reset();
    foreach (shadow[a])
      shadow[a] = 16'h0000;
    shadow[REG_ID]         = 16'hec01;
    shadow[REG_CTRL]       = 16'h0024;
    shadow[REG_WIN_LEN]    = 16'd6144;
    shadow[REG_TPL_SHIFT]  = 16'd7;
    shadow[REG_NCO_LO]     = 16'hc0d1;
    shadow[REG_NCO_HI]     = 16'h022d;
    shadow[REG_MAG_SHIFT]  = 16'd8;
    shadow[REG_CFAR_ALPHA] = 16'h0040;
    shadow[REG_CFAR_MIN]   = 16'h0100;
  endfunction

  // One frame of 32 SCK cycles at 10 MHz. spi_mosi changes 20 ns after each
  // rising edge, inside the 40 ns input delay. stop_after cuts the frame short.
  // spi_cs_n rises cs_rise ns after the last rising edge; a time shorter
  // than the half period shortens the last high phase of spi_sck, so that
  // spi_sck is low whenever spi_cs_n moves.
  task automatic spi_frame(input logic [7:0] command, input logic [15:0] data_out, output logic [15:0] data_in,
                           input int stop_after = 32, input real cs_rise = SCK_HALF);
    logic [31:0] bits;
    logic [15:0] received;
    real         high_time;
    bits     = {command, 8'($urandom), data_out};
    received = '0;
    if (spi_miso !== 1'b0)
      fail("spi_miso not 0 between frames");
    spi_mosi = bits[31];
    #(10.0);
    spi_cs_n = 1'b0;
    #(SCK_HALF);
    for (int edge_number = 1; edge_number <= stop_after; edge_number++) begin
      if (edge_number >= 17)
        received = {received[14:0], spi_miso};
      if ((edge_number >= 2 && edge_number <= 16) || (edge_number >= 17 && !command[7]))
        if (spi_miso !== 1'b0)
          fail($sformatf("spi_miso high before SCK edge %0d outside a read data phase", edge_number));
      spi_sck = 1'b1;
      if (edge_number == 8)
        edge8_time = $realtime;
      if (edge_number == 32) begin
        last_edge_time  = $realtime;
        last_edge_cycle = cycle;
      end
      high_time = (edge_number == stop_after && cs_rise < SCK_HALF) ? cs_rise : SCK_HALF;
      if (high_time > 20.0) begin
        #(20.0);
        if (edge_number < 32)
          spi_mosi = bits[31 - edge_number];
        #(high_time - 20.0);
      end else
        #(high_time);
      spi_sck = 1'b0;
      if (edge_number < stop_after)
        #(SCK_HALF);
    end
    if (cs_rise > SCK_HALF)
      #(cs_rise - SCK_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(200.0);
    data_in = received;
  endtask

  task automatic spi_write(logic [6:0] address, logic [15:0] data);
    logic [15:0] unused;
    #($urandom_range(0, 8500) * 0.001);
    spi_frame({1'b0, address}, data, unused);
    shadow[address] = (shadow[address] & ~writable(address)) | (data & writable(address));
  endtask

  task automatic spi_read(logic [6:0] address, output logic [15:0] data);
    #($urandom_range(0, 8500) * 0.001);
    spi_frame({1'b1, address}, 16'($urandom), data);
  endtask

  task automatic expect_register(logic [6:0] address, logic [15:0] expected, string what = "");
    logic [15:0] value;
    spi_read(address, value);
    if (value !== expected)
      fail($sformatf("register %02h%s reads %04h, expected %04h", address, what, value, expected));
  endtask

  task automatic expect_configuration();
    for (int a = REG_CTRL; a <= REG_CFAR_MIN; a++)
      if (a != REG_STATUS)
        expect_register(7'(a), shadow[a]);
  endtask

  // ==========================================================================
  // Reset and ping control
  // ==========================================================================

  function automatic void forget_traffic();
    plans.delete();
    monitor_queue.delete();
    result_queue.delete();
    slot_busy[0]     = 1'b0;
    slot_busy[1]     = 1'b0;
    capturing        = 1'b0;
    in_ping          = 1'b0;
    start_pending    = 1'b0;
    continuous_armed = 1'b0;
    monitor_left     = 0;
    long_kind        = 0;
    last_result_slot = -1;
    optional_rows    = 1'b0;
    readout_ended    = 1'b0;
    overrange_seen   = 1'b0;
    pings_done       = 0;
    nco_word         = NCO_DEFAULT;
    west_spacing     = 58;
    reference.reset();
    shadow_reset();
  endfunction

  // rst_n low for the given number of core cycles, moved a quarter cycle off
  // the clock edges; test_mode takes its new level while rst_n is low. With
  // stop, clk stays low from the edge before the pulse until rst_n rises.
  task automatic chip_reset(int cycles = 16, bit test = 1'b0, bit stop = 1'b0);
    @(negedge clk);
    clock_held = stop;
    #(period_ns / 4.0);
    rst_n     = 1'b0;
    test_mode = test;
    forget_traffic();
    if (stop)
      #(real'(cycles) * period_ns);
    else begin
      repeat (cycles)
        @(negedge clk);
      #(period_ns / 4.0);
    end
    rst_n      = 1'b1;
    clock_held = 1'b0;
  endtask

  // Template initialisation after reset: INIT_BUSY at the first read, clear later
  task automatic wait_init();
    logic [15:0] status;
    spi_read(REG_STATUS, status);
    if (status !== STATUS_INIT_BUSY)
      fail($sformatf("STATUS after reset reads %04h, expected %04h", status, STATUS_INIT_BUSY));
    repeat (20) begin
      spi_read(REG_STATUS, status);
      if ((status & STATUS_INIT_BUSY) == 0)
        break;
    end
    if (status !== 16'h0000)
      fail($sformatf("STATUS after template initialisation reads %04h, expected 0000", status));
  endtask

  // START timed so that its last SCK edge falls half a sample after a tick
  task automatic start_ping(plan_t plan, logic [15:0] ctrl_value);
    real sample_ns;
    real offset;
    plans.push_back(plan);
    sample_ns = 4294967296.0 / real'(nco_word) * period_ns;
    offset    = EDGE32_TIME - sample_ns * $floor(EDGE32_TIME / sample_ns);
    offset    = sample_ns / 2.0 - offset;
    if (offset < 0.0)
      offset += sample_ns;
    @(posedge adc_clk);
    #(offset);
    start_pending   = 1'b1;
    start_edge_time = $realtime + EDGE32_TIME;
    spi_frame({1'b0, REG_CTRL}, ctrl_value | CTRL_START, last_data);
    shadow[REG_CTRL] = ctrl_value & writable(REG_CTRL);
  endtask

  task automatic configure(plan_t plan);
    spi_write(REG_TPL_SHIFT, 16'(plan.tpl_shift));
    spi_write(REG_MAG_SHIFT, 16'(plan.mag_shift));
    spi_write(REG_CFAR_ALPHA, 16'(plan.alpha));
    spi_write(REG_CFAR_MIN, 16'(plan.minimum));
  endtask

  task automatic wait_results(int count, real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while (results_done < count && $realtime < deadline)
      #(1000.0);
    if (results_done < count)
      fail($sformatf("results of %0d pings received, %0d expected", results_done, count));
  endtask

  task automatic wait_irq(real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while (host_irq !== 1'b1 && $realtime < deadline)
      @(negedge clk);
    if (host_irq !== 1'b1)
      fail("host_irq did not rise");
  endtask

  // Registers of the ping whose results were received last, before the next START
  task automatic check_ping_registers(bit check_status);
    logic [15:0] value;
    logic [15:0] low;
    logic [15:0] high;
    longint      detect;
    longint      measured;
    int          slot;
    slot = last_result_slot;
    if (slot < 0) begin
      fail("no finished ping to check");
      return;
    end
    if (check_status)
      expect_register(REG_STATUS, STATUS_DONE | (overrange_seen ? STATUS_OVR : 16'h0) |
                                  (slot_total[slot] > 16 ? STATUS_DET_OVF : 16'h0), " (STATUS after DONE)");
    expect_register(REG_N_BINS, 16'(slot_bins[slot]), " (N_BINS)");
    expect_register(REG_DET_COUNT, {8'(slot_total[slot]), 3'b000, 5'(slot_kept[slot])}, " (DET_COUNT)");
    expect_register(REG_PING_COUNT, 16'(pings_done), " (PING_COUNT)");
    spi_read(REG_PASS_CYCLES, value);
    spi_read(REG_DETECT_LO, low);
    spi_read(REG_DETECT_HI, high);
    detect   = longint'({high, low});
    measured = slot_det_end[slot] - slot_capture[slot];
    $display("INFO ping %0d: %0d bins, %0d detections, PASS_CYCLES %0d, DETECT_CYCLES %0d, measured at the ports %0d",
             slot_ping[slot], slot_bins[slot], slot_total[slot], value, detect, measured);
    if (slot_bins[slot] > 0) begin
      if (int'(value) > pass_cycles_max)
        pass_cycles_max = int'(value);
      if (int'(value) < STREAM_SAMPLES)
        fail($sformatf("PASS_CYCLES %0d is shorter than the %0d-sample stream of a pass", value, STREAM_SAMPLES));
      if (longint'(value) * 8 * ((slot_bins[slot] + LANES - 1) / LANES) > measured)
        fail($sformatf("PASS_CYCLES %0d times the passes exceeds the measured detection time %0d", value, measured));
    end
    if (detect > detect_cycles_max)
      detect_cycles_max = detect;
    last_detect_cycles = detect;
    if (measured - detect < -1 || measured - detect > 10)
      fail($sformatf("DETECT_CYCLES %0d disagrees with the port measure %0d (capture edge to last detection byte)",
                     detect, measured));
  endtask

  task automatic check_detection_registers();
    int slot;
    logic [31:0] entry;
    slot = last_result_slot;
    for (int i = 0; i < slot_kept[slot]; i++) begin
      entry = slot_entry[slot][i];
      expect_register(7'(REG_DET_POS + 2 * i), entry[15:0], $sformatf(" (DET_POS[%0d])", i));
      expect_register(7'(REG_DET_POS + 2 * i + 1), entry[31:16], $sformatf(" (DET_MAG[%0d])", i));
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Pings of a case from tests/cases; each START follows the previous DONE at
  // once, so the map readout overlaps the next capture. Pings after the first
  // run with the NCO word later_nco, written between the pings.
  task automatic run_case(string name, longint nco, longint later_nco);
    plan_t       plan;
    logic [15:0] ctrl_value;
    longint      first_detect_cycles;
    if (!load_case(name, 1'b0))
      return;
    chip_reset();
    wait_init();
    if (nco != NCO_DEFAULT)
      set_nco(nco);
    for (int p = 0; p < case_pings; p++) begin
      plan           = default_plan();
      plan.samples   = effective_length(int'(case_params[p == 0 ? 1 : 2]));
      plan.tpl_shift = int'(case_params[3]);
      plan.tx        = int'(case_params[4]);
      plan.monitor   = int'(case_params[5]);
      plan.map       = int'(case_params[6]);
      plan.mag_shift = int'(case_params[7]);
      plan.alpha     = int'(case_params[8]);
      plan.minimum   = int'(case_params[9]);
      plan.update    = int'(case_params[10]);
      plan.source    = SOURCE_CASE;
      plan.case_ping = (p < 2) ? p : 1;
      if (p == 0) begin
        configure(plan);
        spi_write(REG_WIN_LEN, case_params[1]);
      end else if (case_params[2] != case_params[1] || p == 1)
        spi_write(REG_WIN_LEN, case_params[p == 0 ? 1 : 2]);
      if (p > 0 && later_nco != nco_word)
        set_nco(later_nco);
      ctrl_value = plan_ctrl(plan, 1'b1, 1'b0);
      start_ping(plan, ctrl_value);
      wait_irq(ping_limit(plan));
      check_ping_registers(1'b1);
      if (p > 0 && slot_bins[last_result_slot] < bins_of(effective_length(int'(case_params[1]))) &&
          last_detect_cycles >= first_detect_cycles)
        fail($sformatf("the shorter ping took %0d cycles to its detections, the first %0d", last_detect_cycles,
                       first_detect_cycles));
      if (p == 0)
        first_detect_cycles = last_detect_cycles;
      spi_write(REG_STATUS, STATUS_DONE);
      repeat (12)
        @(negedge clk);
      if (host_irq !== 1'b0)
        fail("host_irq still high 12 core cycles after DONE was cleared");
      if (p == case_pings - 1)
        wait_results(p + 1, 2.0e6);
      check_detection_registers();
    end
    expect_configuration();
  endtask

  // Fixed reflection removed by the dithered template. The listen-only pings
  // run back to back in continuous mode at four times the default sample
  // rate; a constant input needs no alignment, so every monitor frame is
  // checked in order. The last few pings are started one by one so that the
  // count ends exactly at the case's.
  task automatic run_reflect();
    plan_t       plan;
    logic [15:0] value;
    logic [15:0] unused;
    int          worst;
    real         deadline;
    if (!load_case("reflect", 1'b1))
      return;
    chip_reset();
    wait_init();
    set_nco(4 * NCO_DEFAULT);
    plan           = default_plan();
    plan.samples   = effective_length(int'(case_params[1]));
    plan.tpl_shift = int'(case_params[3]);
    plan.tx        = int'(case_params[4]);
    plan.monitor   = int'(case_params[5]);
    plan.map       = int'(case_params[6]);
    plan.mag_shift = int'(case_params[7]);
    plan.alpha     = int'(case_params[8]);
    plan.minimum   = int'(case_params[9]);
    plan.update    = int'(case_params[10]);
    plan.source    = SOURCE_CASE;
    plan.case_ping = 0;
    if (plan.tx != 0 || plan.monitor == 0)
      fail("the reflect case needs listen-only pings with the monitor on");
    configure(plan);
    spi_write(REG_WIN_LEN, case_params[1]);
    free_plan    = plan;
    free_frames  = 0;
    free_running = 1'b1;

    spi_write(REG_CTRL, plan_ctrl(plan, 1'b0, 1'b1) | CTRL_START);
    deadline = $realtime + real'(case_pings) * real'(plan.samples + 40) * sample_time();
    while (results_done < case_pings - 10 && $realtime < deadline)
      #(1000.0);
    spi_write(REG_CTRL, plan_ctrl(plan, 1'b0, 1'b0));
    repeat (20) begin
      spi_read(REG_STATUS, value);
      if ((value & STATUS_BUSY) == 0)
        break;
    end
    repeat (40)
      @(negedge clk);
    $display("INFO %0d continuous pings, then single pings", results_done);
    while (results_done < case_pings && $realtime < deadline) begin
      spi_write(REG_CTRL, plan_ctrl(plan, 1'b0, 1'b0) | CTRL_START);
      wait_results(results_done + 1, 1.0e5);
    end
    repeat (40)
      @(negedge clk);
    if (free_frames != case_pings * plan.samples)
      fail($sformatf("%0d monitor frames for %0d pings of %0d samples", free_frames, case_pings, plan.samples));
    expect_register(REG_PING_COUNT, 16'(case_pings), " (PING_COUNT)");
    worst = 0;
    for (int n = 0; n < plan.samples; n++) begin
      value = case_mon_last[n];
      if ($signed(value) > worst)
        worst = $signed(value);
      if (-$signed(value) > worst)
        worst = -$signed(value);
    end
    $display("INFO last ping: largest |D| %0d in 12.4 (limit 16)", worst);
    if (worst > 16)
      fail($sformatf("last ping keeps |D| = %0d, above 1 LSB", worst));
    free_running = 1'b0;
    set_nco(NCO_DEFAULT);
  endtask

  // ==========================================================================
  // Timed resets, NCO and ping helpers
  // ==========================================================================

  int   resets_completed = 0;
  real  reset_time   = 0.0;
  int   reset_cycles = 16;
  event reset_request;

  always @(reset_request) begin
    if (reset_time > $realtime)
      #(reset_time - $realtime);
    rst_n = 1'b0;
    forget_traffic();
    repeat (reset_cycles)
      @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    resets_completed++;
  end

  task automatic reset_at(real at_time, int cycles = 16);
    reset_time   = at_time;
    reset_cycles = cycles;
    -> reset_request;
  endtask

  task automatic wait_reset_end(int count);
    wait (resets_completed >= count);
  endtask

  function automatic int spacing_of(longint word);
    return int'(64'h8000_0000 / word);
  endfunction

  // Both halves are written while no ping is armed or running
  task automatic set_nco(longint word);
    west_spacing = spacing_of((word > nco_word) ? word : nco_word);
    spi_write(REG_NCO_HI, 16'(word >> 16));
    spi_write(REG_NCO_LO, 16'(word));
    nco_word = word;
    repeat (3)
      @(posedge adc_clk);
    west_spacing = spacing_of(word);
  endtask

  function automatic real sample_time();
    return 4294967296.0 / real'(nco_word) * period_ns;
  endfunction

  // Core edge of tick n of a ping, counted from its first tick
  function automatic longint tick_edge(int n);
    return (longint'(n) * 64'h1_0000_0000 + nco_word - 1) / nco_word;
  endfunction

  function automatic real ping_limit(plan_t plan);
    int passes;
    passes = 8 * ((1024 + LANES - 1) / LANES);
    return real'(plan.samples + REF_SAMPLES + 50) * sample_time()
         + real'(passes * (STREAM_SAMPLES + 40) + 60000) * period_ns;
  endfunction

  // One ping from START to its last frame
  task automatic run_ping(plan_t plan, logic [15:0] extra_ctrl = 16'h0000);
    int target;
    target = results_done + 1;
    start_ping(plan, plan_ctrl(plan, 1'b0, 1'b0) | extra_ctrl);
    wait_results(target, ping_limit(plan));
  endtask

  function automatic plan_t listen_plan(int samples);
    plan_t plan;
    plan          = default_plan();
    plan.samples  = samples;
    plan.tx       = 0;
    plan.monitor  = 1;
    plan.source   = SOURCE_CONSTANT;
    plan.level    = 2048;
    return plan;
  endfunction

  task automatic write_plan_registers(plan_t plan);
    spi_write(REG_WIN_LEN, 16'(plan.samples));
    configure(plan);
  endtask

  // Core edge that launched the last change of host_irq
  logic   irq_before       = 1'b0;
  real    irq_change_time  = 0.0;
  longint irq_change_cycle = 0;

  always @(negedge clk) begin
    if (host_irq !== irq_before) begin
      irq_change_time  = $realtime - period_ns / 2.0;
      irq_change_cycle = cycle;
    end
    irq_before = host_irq;
  end

  // host_irq must follow edge 32 of the last frame within 8 core cycles, but
  // no sooner than 3 core periods: the write crosses a two-stage synchronizer
  // before the register loads, and host_irq is registered after that
  task automatic expect_irq_after_write(logic level, string what);
    int  cycles;
    real delay;
    while (host_irq !== level && cycle - last_edge_cycle < 40)
      @(negedge clk);
    cycles = int'(irq_change_cycle - last_edge_cycle);
    delay  = irq_change_time - last_edge_time;
    if (host_irq !== level)
      fail($sformatf("host_irq not %b 40 core cycles after %s", level, what));
    else if (delay < 0.0)
      fail($sformatf("host_irq was %b before edge 32 of %s", level, what));
    else if (cycles > 8)
      fail($sformatf("host_irq reached %b %0d core cycles after edge 32 of %s (at most 8)", level, cycles, what));
    else if (delay < 3.0 * period_ns - 0.001)
      fail($sformatf("host_irq reached %b %0.2f ns after edge 32 of %s, sooner than a synchronised write allows",
                     level, delay, what));
  endtask

  task automatic expect_reset_registers(string when);
    for (int a = 0; a <= REG_DETECT_HI; a++)
      if (a != REG_STATUS)
        expect_register(7'(a), shadow[a], when);
    expect_register(REG_DET_POS, 16'h0000, when);
    expect_register(7'(REG_DET_POS + 1), 16'h0000, when);
    expect_register(7'(REG_DET_POS + 31), 16'h0000, when);
  endtask

  // First access after a reset: a read that starts in the first core cycle
  task automatic expect_first_status();
    logic [15:0] value;
    spi_frame({1'b1, REG_STATUS}, 16'h0000, value);
    if (value !== STATUS_INIT_BUSY)
      fail($sformatf("first STATUS read after reset: %04h, expected %04h", value, STATUS_INIT_BUSY));
  endtask

  // ==========================================================================
  // Run spi: register file and SPI handshakes
  // ==========================================================================

  task automatic run_spi();
    logic [15:0] value;
    logic [15:0] unused;
    logic [6:0]  address;
    logic [6:0]  targets [6];
    logic [6:0]  fixed   [16];
    int          outcome [17];
    int          done_offset;
    int          transitions;
    int          earlier;
    real         target;
    plan_t       plan;
    chip_reset();
    wait_init();

    // Reset value of every address
    for (int a = 0; a < 128; a++)
      expect_register(7'(a), shadow[a], " (reset value)");

    // Field masks
    targets = '{REG_CTRL, REG_WIN_LEN, REG_TPL_SHIFT, REG_MAG_SHIFT, REG_CFAR_ALPHA, REG_CFAR_MIN};
    foreach (targets[i]) begin
      spi_write(targets[i], (targets[i] == REG_CTRL) ? 16'hfffe : 16'hffff);
      expect_register(targets[i], shadow[targets[i]], " (all ones written)");
      spi_write(targets[i], 16'h0000);
      expect_register(targets[i], 16'h0000, " (zero written)");
    end
    spi_write(REG_NCO_LO, 16'hffff);
    expect_register(REG_NCO_LO, 16'hffff);
    spi_write(REG_NCO_HI, 16'h0000);
    expect_register(REG_NCO_HI, 16'h0000);
    shadow_reset();
    for (int a = REG_CTRL; a <= REG_CFAR_MIN; a++)
      if (a != REG_STATUS)
        spi_write(7'(a), shadow[a]);
    repeat (2)
      @(posedge adc_clk);

    // Read-only registers and unmapped addresses ignore writes
    fixed = '{7'h00, 7'h02, 7'h0a, 7'h0b, 7'h10, 7'h11, 7'h12, 7'h13, 7'h14, 7'h15, 7'h16, 7'h1f, 7'h20, 7'h3f,
              7'h40, 7'h7f};
    foreach (fixed[i]) begin
      spi_write(fixed[i], 16'hffff);
      expect_register(fixed[i], shadow[fixed[i]], " (after a write of ffff)");
    end

    // Back-to-back writes, spi_cs_n rising in each of the 11 core cycles after edge 32
    targets = '{REG_WIN_LEN, REG_TPL_SHIFT, REG_MAG_SHIFT, REG_CFAR_ALPHA, REG_CFAR_MIN, REG_CTRL};
    for (int d = 0; d <= 10; d++) begin
      address = targets[d % 6];
      value   = 16'($urandom) & writable(address);
      spi_frame({1'b0, address}, value, unused, 32, 1.0 + d * period_ns + $urandom_range(0, 999) * 0.001);
      shadow[address] = value;
    end
    expect_configuration();

    // Back-to-back reads with the same cs_rise times
    for (int d = 0; d <= 10; d++) begin
      spi_frame({1'b1, REG_CFAR_ALPHA}, 16'($urandom), value, 32, 1.0 + d * period_ns);
      if (value !== shadow[REG_CFAR_ALPHA])
        fail($sformatf("CFAR_ALPHA read %04h, expected %04h (cs_rise %0d cycles late)", value, shadow[REG_CFAR_ALPHA], d));
      spi_frame({1'b1, REG_CFAR_MIN}, 16'($urandom), value, 32, 1.0 + (10 - d) * period_ns);
      if (value !== shadow[REG_CFAR_MIN])
        fail($sformatf("CFAR_MIN read %04h after a read of CFAR_ALPHA, expected %04h", value, shadow[REG_CFAR_MIN]));
    end

    // A read after a write and a read after a read return the new value
    for (int i = 0; i < 4; i++) begin
      value = 16'($urandom);
      spi_frame({1'b0, REG_CFAR_MIN}, value, unused);
      shadow[REG_CFAR_MIN] = value;
      for (int j = 0; j < 2; j++) begin
        spi_frame({1'b1, REG_CFAR_MIN}, 16'h0000, unused);
        if (unused !== value)
          fail($sformatf("CFAR_MIN read %04h directly after the write of %04h", unused, value));
      end
      spi_frame({1'b1, REG_CFAR_ALPHA}, 16'h0000, unused);
      if (unused !== shadow[REG_CFAR_ALPHA])
        fail($sformatf("CFAR_ALPHA read %04h after two reads of CFAR_MIN, expected %04h", unused, shadow[REG_CFAR_ALPHA]));
    end

    // Short frames write nothing, and the read after an aborted read is served
    for (int k = 1; k < 32; k++) begin
      spi_frame({1'b0, REG_CFAR_MIN}, ~shadow[REG_CFAR_MIN], unused, k);
      spi_frame({1'b1, REG_CFAR_ALPHA}, 16'h0000, unused, k, 1.0 + (k % 8) * period_ns);
      spi_frame({1'b1, REG_CFAR_MIN}, 16'h0000, value);
      if (value !== shadow[REG_CFAR_MIN])
        fail($sformatf("CFAR_MIN read %04h after frames cut after %0d edges, expected %04h", value, k,
                       shadow[REG_CFAR_MIN]));
    end

    // Interrupt timing, at four times the default sample rate
    set_nco(4 * NCO_DEFAULT);
    plan = listen_plan(32);
    write_plan_registers(plan);
    run_ping(plan);
    if (host_irq !== 1'b0)
      fail("host_irq high with IRQ_EN clear");
    expect_register(REG_STATUS, STATUS_DONE, " (after a listen-only ping)");
    spi_frame({1'b0, REG_CTRL}, plan_ctrl(plan, 1'b1, 1'b0), unused);
    shadow[REG_CTRL] = plan_ctrl(plan, 1'b1, 1'b0);
    expect_irq_after_write(1'b1, "the write that sets IRQ_EN");
    spi_frame({1'b0, REG_STATUS}, STATUS_DONE, unused);
    expect_irq_after_write(1'b0, "the write that clears DONE");
    spi_frame({1'b0, REG_STATUS}, STATUS_DONE, unused);
    run_ping(plan, CTRL_IRQ_EN);
    repeat (4)
      @(negedge clk);
    if (host_irq !== 1'b1)
      fail("host_irq low after DONE with IRQ_EN set");
    spi_frame({1'b0, REG_CTRL}, plan_ctrl(plan, 1'b0, 1'b0), unused);
    shadow[REG_CTRL] = plan_ctrl(plan, 1'b0, 1'b0);
    expect_irq_after_write(1'b0, "the write that clears IRQ_EN");
    done_offset = int'(slot_det_end[last_result_slot] - ping_start_cycle);
    spi_write(REG_STATUS, STATUS_DONE);

    // A write of 1 to OVR or DONE swept over the core edge that sets the bit:
    // the bit must read 1 while the clear lands first, 0 once it lands after
    for (int trial = 0; trial < 2; trial++) begin
      transitions = 0;
      for (int d = -8; d <= 8; d++) begin
        plan.overrange_sample = (trial == 0) ? 24 : -1;
        earlier = results_done;
        start_ping(plan, plan_ctrl(plan, 1'b0, 1'b0));
        wait (ping_number >= 0 && ping_start_time > last_edge_time);
        if (trial == 0)
          target = ping_start_time + real'(tick_edge(24) + 4 + d) * period_ns + period_ns / 4.0;
        else
          target = ping_start_time + real'(done_offset + d) * period_ns + period_ns / 4.0;
        #(target - EDGE32_TIME - $realtime);
        spi_frame({1'b0, REG_STATUS}, (trial == 0) ? STATUS_OVR : STATUS_DONE, unused);
        wait_results(earlier + 1, ping_limit(plan));
        spi_read(REG_STATUS, value);
        outcome[d + 8] = (trial == 0) ? int'(value[3]) : int'(value[1]);
        spi_write(REG_STATUS, STATUS_DONE | STATUS_OVR);
        overrange_seen = 1'b0;
        if (d > -8 && outcome[d + 8] != outcome[d + 7])
          transitions++;
      end
      $display("INFO %s set by the core against a write of 1, edge 32 at offsets -8 to 8: %0d%0d%0d%0d%0d%0d%0d%0d%0d%0d%0d%0d%0d%0d%0d%0d%0d",
               (trial == 0) ? "OVR" : "DONE", outcome[0], outcome[1], outcome[2], outcome[3], outcome[4], outcome[5],
               outcome[6], outcome[7], outcome[8], outcome[9], outcome[10], outcome[11], outcome[12], outcome[13],
               outcome[14], outcome[15], outcome[16]);
      if (outcome[0] != 1 || outcome[16] != 0 || transitions != 1)
        fail($sformatf("%s against a write of 1: the bit must stay set while the clear lands first and clear once it lands after",
                       (trial == 0) ? "OVR" : "DONE"));
    end
    set_nco(NCO_DEFAULT);
    expect_configuration();
  endtask

  // ==========================================================================
  // Run resets: rst_n and the SPI frame reset against traffic and transfers
  // ==========================================================================

  task automatic wait_init_end();
    logic [15:0] value;
    repeat (20) begin
      spi_read(REG_STATUS, value);
      if ((value & STATUS_INIT_BUSY) == 0)
        break;
    end
  endtask

  function automatic plan_t random_plan();
    plan_t plan;
    plan           = default_plan();
    plan.samples   = 4 * $urandom_range(4, 300);
    plan.tx        = $urandom_range(0, 1);
    plan.monitor   = 1;
    plan.map       = $urandom_range(0, 1);
    plan.update    = $urandom_range(0, 1);
    plan.tpl_shift = $urandom_range(0, 7);
    plan.mag_shift = $urandom_range(0, 12);
    plan.alpha     = $urandom_range(0, 255);
    plan.minimum   = $urandom_range(0, 1023);
    plan.seed      = $urandom_range(1, 9);
    return plan;
  endfunction

  task automatic run_resets();
    logic [15:0] value;
    logic [15:0] unused;
    plan_t       plan;
    real         start_time;
    int          earlier;
    int          count;

    // In test_mode rst_n bypasses the reset synchronizer, so host_clk rises on
    // the first core edge after rst_n rises (checked by the pin checks)
    chip_reset(16, 1'b1);
    repeat (12)
      @(negedge clk);
    if (host_valid !== 1'b0)
      fail("host bus not idle after a reset in test_mode");

    // START written in the first core cycle after reset falls in the template
    // initialisation: it is ignored and the other CTRL bits are stored
    chip_reset();
    spi_frame({1'b0, REG_CTRL}, CTRL_START | CTRL_TX_EN | CTRL_MON_EN, unused);
    shadow[REG_CTRL] = CTRL_TX_EN | CTRL_MON_EN;
    repeat (3)
      @(posedge adc_clk);
    expect_register(REG_STATUS, 16'h0000, " (START during template initialisation)");
    expect_register(REG_CTRL, shadow[REG_CTRL]);

    // rst_n during template initialisation starts it again
    chip_reset();
    repeat (300)
      @(negedge clk);
    chip_reset();
    repeat (200)
      @(negedge clk);
    expect_register(REG_STATUS, STATUS_INIT_BUSY, " (about 290 cycles after a reset that cut the initialisation)");
    wait_init_end();

    // rst_n in mid-traffic during a ping, then the first access at once
    set_nco(4 * NCO_DEFAULT);
    plan         = default_plan();
    plan.samples = 1100;
    plan.monitor = 1;
    plan.map     = 1;
    write_plan_registers(plan);
    count = ping_number + 1;
    start_ping(plan, plan_ctrl(plan, 1'b1, 1'b0));
    wait (ping_number >= count);
    #($urandom_range(20, 1000) * sample_time());
    chip_reset();
    expect_first_status();
    expect_reset_registers(" (after rst_n during a ping)");
    wait_init_end();

    // The template starts over from 0x8000 and the dither from its seed
    set_nco(4 * NCO_DEFAULT);
    plan.samples = 64;
    plan.tx      = 0;
    write_plan_registers(plan);
    run_ping(plan, CTRL_IRQ_EN);

    // rst_n during the map readout (8 rows of 37 bytes)
    plan.samples = 1100;
    plan.tx      = 1;
    write_plan_registers(plan);
    earlier = det_frames;
    start_ping(plan, plan_ctrl(plan, 1'b1, 1'b0));
    wait (det_frames > earlier);
    repeat ($urandom_range(20, 560))
      @(negedge clk);
    chip_reset();
    expect_first_status();
    expect_reset_registers(" (after rst_n during the map readout)");

    // rst_n alone in the middle of an SPI write frame: the frame is cut
    spi_write(REG_CFAR_MIN, 16'h2222);
    count      = resets_completed + 1;
    start_time = $realtime;
    reset_at(start_time + 10.0 + SCK_HALF + 11.5 * 2.0 * SCK_HALF);
    spi_frame({1'b0, REG_CFAR_MIN}, 16'h1234, unused);
    wait_reset_end(count);
    expect_register(REG_CFAR_MIN, 16'h0100, " (write frame cut by rst_n)");

    // rst_n together with a frame reset in the middle of a frame
    spi_write(REG_CFAR_MIN, 16'h3333);
    count      = resets_completed + 1;
    start_time = $realtime;
    reset_at(start_time + 10.0 + SCK_HALF + 19.0 * 2.0 * SCK_HALF + SCK_HALF);
    spi_frame({1'b0, REG_CFAR_ALPHA}, 16'h0077, unused, 20);
    wait_reset_end(count);
    expect_first_status();
    expect_register(REG_CFAR_MIN, 16'h0100, " (rst_n with spi_cs_n)");
    expect_register(REG_CFAR_ALPHA, 16'h0040, " (rst_n with spi_cs_n)");

    // rst_n in each core cycle of a write transfer, alone and with spi_cs_n rising
    for (int together = 0; together < 2; together++)
      for (int d = 0; d <= 8; d++) begin
        spi_write(REG_CFAR_ALPHA, 16'(8'h11 + d));
        count      = resets_completed + 1;
        start_time = $realtime;
        reset_at(start_time + EDGE32_TIME + 1.0 + d * period_ns);
        spi_frame({1'b0, REG_CFAR_MIN}, 16'(16'h4000 + d), unused, 32, together ? 1.0 + d * period_ns : SCK_HALF);
        wait_reset_end(count);
        expect_first_status();
        expect_register(REG_CFAR_MIN, 16'h0100, $sformatf(" (rst_n %0d cycles after edge 32 of a write)", d));
        expect_register(REG_CFAR_ALPHA, 16'h0040, " (reset value)");
        value = 16'($urandom);
        spi_write(REG_CFAR_MIN, value);
        expect_register(REG_CFAR_MIN, value, " (write after the reset)");
      end

    // rst_n in each core cycle of a read transfer
    for (int d = 0; d <= 10; d++) begin
      spi_write(REG_CFAR_ALPHA, 16'(8'h21 + d));
      count      = resets_completed + 1;
      start_time = $realtime;
      reset_at(start_time + EDGE8_TIME + d * period_ns);
      spi_frame({1'b1, REG_CFAR_ALPHA}, 16'h0000, value);
      wait_reset_end(count);
      expect_first_status();
      expect_register(REG_CFAR_ALPHA, 16'h0040, $sformatf(" (read after rst_n %0d cycles after edge 8)", d));
    end
    wait_init_end();

    // Random start states: random settings, a running ping, rst_n at a random time
    for (int i = 0; i < 2; i++) begin
      set_nco(4 * NCO_DEFAULT);
      plan = random_plan();
      write_plan_registers(plan);
      count = ping_number + 1;
      start_ping(plan, plan_ctrl(plan, $urandom_range(0, 1), 1'b0));
      #($urandom_range(1, 1000) * 0.001 * real'(plan.samples + (plan.tx != 0 ? REF_SAMPLES : 0)) * sample_time());
      chip_reset();
      expect_first_status();
      expect_reset_registers($sformatf(" (after random start state %0d)", i));
      wait_init_end();
    end

    // rst_n in the middle of the lane readout of a ping's first pass, with clk
    // stopped while rst_n is low. The pass starts about 10 cycles after the
    // last tick, lasts S + 17 cycles and ends with one lane every 4 cycles.
    set_nco(4 * NCO_DEFAULT);
    plan         = default_plan();
    plan.samples = 1100;
    write_plan_registers(plan);
    count = ping_number + 1;
    start_ping(plan, plan_ctrl(plan, 1'b0, 1'b0));
    wait (ping_number >= count);
    wait (!capturing);
    repeat (10 + STREAM_SAMPLES + 17 - 2 * LANES)
      @(negedge clk);
    chip_reset(16, 1'b0, 1'b1);
    expect_first_status();
    expect_reset_registers(" (after rst_n during the passes)");
    wait_init_end();

    // A checked ping after the last reset
    set_nco(4 * NCO_DEFAULT);
    plan         = default_plan();
    plan.samples = 1100;
    plan.monitor = 1;
    plan.map     = 1;
    write_plan_registers(plan);
    run_ping(plan, CTRL_IRQ_EN);
    check_ping_registers(1'b1);
    check_detection_registers();
    set_nco(NCO_DEFAULT);
  endtask

  // ==========================================================================
  // Run bins: 1,020 bins (or +bins=N), then a continuous short ping
  // ==========================================================================

  // The second ping captures 1,100 samples in less time than the first one's
  // map readout takes, so its passes must wait for the readout to end. With
  // no magnitude shift and zero CFAR thresholds the strong echoes clip at
  // 0xFFFF and the detection total saturates at 255.
  task automatic run_bins();
    plan_t       first_plan;
    plan_t       second_plan;
    logic [15:0] unused;
    int          count;
    int          earlier;
    int          bin_target;
    chip_reset();
    wait_init();
    set_nco(4 * NCO_DEFAULT);
    bin_target = 1020;
    void'($value$plusargs("bins=%d", bin_target));
    first_plan           = default_plan();
    first_plan.samples   = 1028 + 4 * bin_target;
    first_plan.monitor   = 1;
    first_plan.map       = 1;
    first_plan.seed      = 2;
    first_plan.mag_shift = 0;
    first_plan.alpha     = 0;
    first_plan.minimum   = 0;
    second_plan          = first_plan;
    second_plan.samples  = 1100;
    write_plan_registers(first_plan);
    count            = ping_number + 1;
    earlier          = results_done;
    continuous_armed = 1'b1;
    start_ping(first_plan, plan_ctrl(first_plan, 1'b1, 1'b1));
    plans.push_back(second_plan);
    wait (ping_number >= count);
    spi_write(REG_WIN_LEN, 16'(second_plan.samples));

    // DONE arms the second ping; CONTINUOUS is cleared while it runs
    wait_irq(ping_limit(first_plan));
    spi_frame({1'b0, REG_CTRL}, plan_ctrl(second_plan, 1'b1, 1'b0), unused);
    shadow[REG_CTRL] = plan_ctrl(second_plan, 1'b1, 1'b0);
    expect_register(REG_STATUS, STATUS_BUSY | STATUS_DONE |
                    (slot_total[last_result_slot] > 16 ? STATUS_DET_OVF : 16'h0000), " (second ping armed by DONE)");
    expect_register(REG_N_BINS, 16'd18, " (N_BINS of the armed ping)");
    expect_register(REG_DET_COUNT, {8'(slot_total[last_result_slot]), 3'b000, 5'(slot_kept[last_result_slot])},
                    " (DET_COUNT of the first ping)");
    $display("INFO ping %0d: %0d bins, detection total %0d", slot_ping[last_result_slot], slot_bins[last_result_slot],
             slot_total[last_result_slot]);
    check_detection_registers();
    spi_frame({1'b0, REG_STATUS}, STATUS_DONE, unused);
    expect_irq_after_write(1'b0, "the write that clears DONE");

    wait_results(earlier + 2, ping_limit(second_plan) + 100000.0 * period_ns);
    wait_irq(100000.0 * period_ns);
    check_ping_registers(1'b1);
    check_detection_registers();
    repeat (3)
      @(posedge adc_clk);
    if (plans.size() != 0)
      fail("second ping of the continuous pair never started");
    if (readout_waits == 0)
      fail("the second ping's capture ended after the map readout, so its passes never waited for the readout");
    set_nco(NCO_DEFAULT);
  endtask

  // ==========================================================================
  // Run status: window limits, overrange, detection overflow, START while
  // busy, DETECT_CYCLES through the next ping
  // ==========================================================================

  task automatic run_status();
    plan_t       plan;
    logic [15:0] unused;
    logic [15:0] low;
    logic [15:0] high;
    int          lengths [5];
    int          offsets [3];
    int          count;
    int          earlier;
    longint      held;
    longint      capture;
    longint      least;
    chip_reset();
    wait_init();
    set_nco(4 * NCO_DEFAULT);

    // WIN_LEN limited to 16..6144 and rounded down to a multiple of 4 at START
    lengths = '{0, 10, 17, 1031, 1035};
    foreach (lengths[i]) begin
      plan        = listen_plan(effective_length(lengths[i]));
      plan.map    = 1;
      plan.source = SOURCE_ECHOES;
      configure(plan);
      spi_write(REG_WIN_LEN, 16'(lengths[i]));
      run_ping(plan, CTRL_IRQ_EN);
      check_ping_registers(1'b1);
      expect_register(REG_WIN_LEN, 16'(lengths[i]), " (WIN_LEN reads back as written)");
      spi_write(REG_STATUS, STATUS_DONE);
    end

    // Overrange: sticky until cleared, and no template update on those samples
    plan                  = listen_plan(64);
    plan.source           = SOURCE_ECHOES;
    plan.overrange_period = 7;
    write_plan_registers(plan);
    run_ping(plan);
    check_ping_registers(1'b1);
    plan.overrange_period = 0;
    run_ping(plan);
    check_ping_registers(1'b1);
    spi_write(REG_STATUS, STATUS_OVR);
    overrange_seen = 1'b0;
    expect_register(REG_STATUS, STATUS_DONE, " (OVR cleared)");
    spi_write(REG_STATUS, STATUS_DONE);

    // More than 16 detections: 16 kept, DET_OVF set; k = 1 and no magnitude shift
    plan           = listen_plan(1100);
    plan.source    = SOURCE_ECHOES;
    plan.alpha     = 0;
    plan.minimum   = 0;
    plan.mag_shift = 0;
    plan.tpl_shift = 0;
    plan.map       = 1;
    write_plan_registers(plan);
    run_ping(plan);
    check_ping_registers(1'b1);
    check_detection_registers();
    if (slot_total[last_result_slot] <= 16)
      fail("the detection overflow ping found 16 detections or fewer; the case does not test DET_OVF");

    // The next CFAR clears DET_OVF and the list
    plan.alpha     = 16'h40;
    plan.minimum   = 16'h100;
    plan.mag_shift = 8;
    write_plan_registers(plan);
    run_ping(plan);
    check_ping_registers(1'b1);
    check_detection_registers();
    for (int i = slot_kept[last_result_slot]; i < DET_KEPT; i++) begin
      expect_register(7'(REG_DET_POS + 2 * i), 16'h0000, " (unused entry)");
      expect_register(7'(REG_DET_POS + 2 * i + 1), 16'h0000, " (unused entry)");
    end
    spi_write(REG_STATUS, STATUS_DONE);

    // START while BUSY is ignored and the other CTRL bits are stored; the
    // ping in progress keeps its own settings. A 16-sample ping with transmit
    // runs its passes only after tick 1016.
    plan         = default_plan();
    plan.samples = 16;
    plan.monitor = 1;
    plan.map     = 1;
    write_plan_registers(plan);
    count = results_done + 1;
    start_ping(plan, plan_ctrl(plan, 1'b0, 1'b0));
    repeat (100)
      @(posedge adc_clk);
    spi_frame({1'b0, REG_CTRL}, CTRL_START | CTRL_TX_EN, unused);
    shadow[REG_CTRL] = CTRL_TX_EN;
    expect_register(REG_STATUS, STATUS_BUSY, " (START while BUSY)");
    wait_results(count, ping_limit(plan));
    check_ping_registers(1'b1);
    expect_register(REG_CTRL, CTRL_TX_EN, " (bits of the ignored START)");
    repeat (3)
      @(posedge adc_clk);

    // DETECT_CYCLES keeps the last ping's count until the next ping ends its
    // detection frame. Its halves are read by two frames during the passes of
    // a 2,048-sample ping, once at the time when that ping's own count passes
    // 65,536, and both must give the previous ping's value.
    plan         = listen_plan(1300);
    plan.monitor = 0;
    plan.source  = SOURCE_ECHOES;
    write_plan_registers(plan);
    spi_write(REG_STATUS, STATUS_DONE);
    run_ping(plan, CTRL_IRQ_EN);
    check_ping_registers(1'b1);
    held = last_detect_cycles;
    plan.samples = 2048;
    spi_write(REG_WIN_LEN, 16'(plan.samples));
    spi_write(REG_STATUS, STATUS_DONE);
    count   = ping_number + 1;
    earlier = results_done;
    start_ping(plan, plan_ctrl(plan, 1'b1, 1'b0));
    wait (ping_number >= count);
    wait (!capturing);
    capture = slot_capture[ping_number % 2];
    least   = longint'(ROWS * ((bins_of(plan.samples) + LANES - 1) / LANES)) * STREAM_SAMPLES;
    offsets = '{2000, 65286, int'(least) - 1000};
    foreach (offsets[i]) begin
      while (cycle < capture + offsets[i])
        @(negedge clk);
      spi_read(REG_DETECT_LO, low);
      spi_read(REG_DETECT_HI, high);
      $display("INFO DETECT_CYCLES read as %04h_%04h from %0d core cycles after the last capture edge of ping %0d",
               high, low, offsets[i], ping_number);
      if ({high, low} !== 32'(held))
        fail($sformatf("DETECT_CYCLES read as %04h_%04h by two frames from %0d core cycles after ping %0d's last capture edge, during its passes; the previous ping's %08h must hold until its detection frame ends",
                       high, low, offsets[i], ping_number, 32'(held)));
    end
    wait_results(earlier + 1, ping_limit(plan));
    check_ping_registers(1'b1);
    set_nco(NCO_DEFAULT);
  endtask

  // ==========================================================================
  // Test selection
  // ==========================================================================

  string test_name;
  real   watchdog_ns;

  task automatic run_selected();
    case (test_name)
      "workload": run_case("workload", NCO_DEFAULT, 4 * NCO_DEFAULT);
      "short":    run_case("short", 4 * NCO_DEFAULT, 4 * NCO_DEFAULT);
      "reflect":  run_reflect();
      "spi":      run_spi();
      "resets":   run_resets();
      "bins":     run_bins();
      "status":   run_status();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  task automatic finish_run();
    if (monitor_queue.size() > 0)
      fail($sformatf("%0d monitor frames never arrived", monitor_queue.size()));
    if (result_queue.size() > 0 || slot_busy[0] || slot_busy[1])
      fail("detection or map frames never arrived");
    if (monitor_latency_max > 0)
      $display("FIGURE monitor_latency %0d", monitor_latency_max);
    if (pass_cycles_max > 0)
      $display("FIGURE pass_cycles %0d", pass_cycles_max);
    if (detect_cycles_max > 0)
      $display("FIGURE detect_cycles %0d", detect_cycles_max);
    $display("INFO %0d monitor frames, %0d detection frames, %0d map rows, %0d core cycles",
             monitor_frames, det_frames, map_rows, cycle);
    errors += pin_errors;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin
    shadow_reset();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "workload": watchdog_ns = 30.0e6;
      "reflect":  watchdog_ns = 30.0e6;
      "short":    watchdog_ns = 30.0e6;
      default:    watchdog_ns = 20.0e6;
    endcase
    $display("INFO test %s, core clock %0.3f ns, %0d lanes", test_name, period_ns, LANES);
    run_selected();
    #(100.0);
    finish_run();
  end

  // Watchdog
  initial begin
    #(1.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

endmodule
