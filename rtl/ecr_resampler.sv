// ============================================================================
// ecr_resampler.sv : window replay with four-tap Catmull-Rom interpolation
// ============================================================================

module ecr_resampler #(
  parameter int LANES = ecr_pkg::ECR_LANES
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            start,
  input  logic [2:0]                      hyp,
  input  logic [10:0]                     l0,
  input  logic [12:0]                     win_len,
  output logic                            busy,
  output logic                            read_first,
  output logic [2:0]                      win_en,
  output logic [26:0]                     win_addr,
  input  logic [191:0]                    win_rdata,
  output logic                            smp_valid,
  output logic                            smp_first,
  output logic [ecr_pkg::SAMPLE_BITS-1:0] smp_data
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int SAMPLE_BITS = ecr_pkg::SAMPLE_BITS;
  localparam int STREAM      = ecr_pkg::REF_SAMPLES + 4 * (LANES - 1);
  localparam int COUNT_BITS  = $clog2(STREAM);
  localparam int WEIGHT_BITS  = 9;
  localparam int PART_BITS    = SAMPLE_BITS / 2 + WEIGHT_BITS;
  localparam int PRODUCT_BITS = SAMPLE_BITS + WEIGHT_BITS;
  localparam int SUM_BITS     = PRODUCT_BITS + 2;

  // Time scale steps in 2^-16 sample
  localparam int STEP [8] = '{64618, 64881, 65143, 65405, 65667, 65929, 66191, 66454};

  // Position of the first tap (q - 1) of sample 0 at L0 = 0, in 2^-16 sample.
  // The pass start is offset by half the lag drift across the lanes.
  function automatic int origin(input int h);
    return -2 * (LANES - 1) * (STEP[h] - 65536) - 65536;
  endfunction

  localparam int ORIGIN [8] = '{origin(0), origin(1), origin(2), origin(3),
                                origin(4), origin(5), origin(6), origin(7)};

  // Control that travels with each sample from the address registers to the
  // read registers
  typedef struct packed {
    logic       first;
    logic       last;
    logic [1:0] lane;
    logic [3:0] phase;
    logic [1:0] macro;
    logic [1:0] prior_macro;
    logic       word_valid;
    logic       prior_valid;
  } control_t;

  // ==========================================================================
  // Pass setup
  // ==========================================================================

  logic        setup;
  logic [31:0] origin_now;
  logic [10:0] word_start;
  logic [10:0] word_quotient;
  logic [10:0] word_remainder;
  logic [21:0] word_scaled;

  assign origin_now = 32'(ORIGIN[hyp]);

  // Word index of the second read word, and its macro and address.
  // The multiply by 683 / 2048 is an exact division by 3 below 2048.
  always_comb begin
    word_start = l0 + 11'(origin_now[31:18]) + 11'd1;
    word_scaled = 22'(word_start) * 22'd683;
    word_quotient = 11'(word_scaled >> 11);
    word_remainder = word_start - 11'(word_quotient * 11'd3);
  end

  // The position registers take hyp and l0 in the cycle after start, so that
  // their clock gate opens on a flop of this unit. The sequencer holds both
  // until the pass is done.
  setup_stable: assert property (@(posedge clk) disable iff (!rst_n) setup |-> $stable(hyp) && $stable(l0))
    else $error("hyp or l0 changed in the cycle after start");

  // ==========================================================================
  // Valid bits and read strobes
  // ==========================================================================

  logic       p_valid;
  logic       p_last;
  logic       a_valid;
  logic       w_valid;
  logic       r_valid;
  logic       d_valid;
  logic       t_valid;
  logic       h_valid;
  logic       m_valid;
  logic       s_valid;
  logic       smp_last;
  logic [2:0] read;
  logic [2:0] w_read;
  logic [2:0] r_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      setup <= 1'b0;
      p_valid <= 1'b0;
      a_valid <= 1'b0;
      w_valid <= 1'b0;
      r_valid <= 1'b0;
      d_valid <= 1'b0;
      t_valid <= 1'b0;
      h_valid <= 1'b0;
      m_valid <= 1'b0;
      s_valid <= 1'b0;
      smp_valid <= 1'b0;
      win_en <= '0;
      w_read <= '0;
      r_read <= '0;
    end else begin
      setup <= start;
      if (start) begin
        busy <= 1'b1;
      end else if (smp_valid && smp_last) begin
        busy <= 1'b0;
      end

      if (setup) begin
        p_valid <= 1'b1;
      end else if (p_valid && p_last) begin
        p_valid <= 1'b0;
      end

      a_valid <= p_valid;
      w_valid <= a_valid;
      r_valid <= w_valid;
      d_valid <= r_valid;
      t_valid <= d_valid;
      h_valid <= t_valid;
      m_valid <= h_valid;
      s_valid <= m_valid;
      smp_valid <= s_valid;

      win_en <= read;
      w_read <= win_en;
      r_read <= w_read;
    end
  end

  // ==========================================================================
  // Position and read addresses
  // ==========================================================================

  logic                  position_open;
  logic                  position_clk;
  logic                  p_first;
  logic [COUNT_BITS-1:0] remaining;
  logic [16:0]           step;
  logic [17:0]           frac;
  logic [18:0]           frac_sum;
  logic [10:0]           word;
  logic [8:0]            word_addr;
  logic [1:0]            word_macro;
  logic [2:0]            held;
  control_t              a_control;
  logic                  p_first_next;
  logic                  p_last_next;
  logic [COUNT_BITS-1:0] remaining_next;
  logic [16:0]           step_next;
  logic [17:0]           frac_next;
  logic [10:0]           word_next;
  logic [8:0]            word_addr_next;
  logic [1:0]            word_macro_next;
  logic [2:0]            held_next;
  logic [26:0]           win_addr_next;
  control_t              a_control_next;

  assign frac_sum = {1'b0, frac} + {2'b00, step};

  // The four taps span the word before (word - 1) and the word itself, held
  // in two different macros. A word outside the window is not read and its
  // taps are zero.
  logic [10:0]     words;
  logic            word_valid;
  logic            prior_valid;
  logic [1:0]      prior_macro;
  logic [8:0]      prior_addr;
  logic [2:0][8:0] need_addr;
  logic [2:0]      need;

  // win_addr keeps the address of each macro's last read, and held marks the
  // macros read since the pass began. A macro is read only for a word that
  // its read register does not hold or is not already fetching.
  always_comb begin
    words = win_len[12:2];
    word_valid = (word < words);
    prior_valid = (word != 11'd0) && (word <= words);
    if (word_macro == 2'd0) begin
      prior_macro = 2'd2;
      prior_addr = word_addr - 1'b1;
    end else begin
      prior_macro = word_macro - 1'b1;
      prior_addr = word_addr;
    end
    for (int m = 0; m < 3; m++) begin
      need[m] = ((word_macro == 2'(m)) && word_valid) || ((prior_macro == 2'(m)) && prior_valid);
      need_addr[m] = (word_macro == 2'(m)) ? word_addr : prior_addr;
      read[m] = p_valid && need[m] && !(held[m] && (win_addr[9*m +: 9] == need_addr[m]));
    end
  end

  // Next position
  always_comb begin
    p_first_next = p_first;
    p_last_next = p_last;
    remaining_next = remaining;
    step_next = step;
    frac_next = frac;
    word_next = word;
    word_addr_next = word_addr;
    word_macro_next = word_macro;
    if (setup) begin
      p_first_next = 1'b1;
      p_last_next = 1'b0;
      remaining_next = COUNT_BITS'(STREAM - 1);
      step_next = 17'(STEP[hyp]);
      frac_next = origin_now[17:0];
      word_next = word_start;
      word_addr_next = word_quotient[8:0];
      word_macro_next = word_remainder[1:0];
    end else if (p_valid) begin
      p_first_next = 1'b0;
      p_last_next = (remaining == COUNT_BITS'(1));
      remaining_next = remaining - 1'b1;
      frac_next = frac_sum[17:0];
      if (frac_sum[18]) begin
        word_next = word + 1'b1;
        if (word_macro == 2'd2) begin
          word_macro_next = 2'd0;
          word_addr_next = word_addr + 1'b1;
        end else begin
          word_macro_next = word_macro + 1'b1;
        end
      end
    end
  end

  // Next read addresses and sample control
  always_comb begin
    held_next = setup ? 3'b000 : (held | read);
    win_addr_next = win_addr;
    for (int m = 0; m < 3; m++) begin
      if (read[m]) begin
        win_addr_next[9*m +: 9] = need_addr[m];
      end
    end
    a_control_next = a_control;
    if (p_valid) begin
      a_control_next.first = p_first;
      a_control_next.last = p_last;
      a_control_next.lane = frac[17:16];
      a_control_next.phase = frac[15:12];
      a_control_next.macro = word_macro;
      a_control_next.prior_macro = prior_macro;
      a_control_next.word_valid = word_valid;
      a_control_next.prior_valid = prior_valid;
    end
  end

  assign position_open = setup || p_valid;

  // Every gate here also opens while rst_n is low. In simulation a flop
  // behind a closed gate is reset only by a falling edge of rst_n, and the
  // core reset can start low at power-on with no such edge.
  ecr_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (position_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      p_first <= 1'b0;
      p_last <= 1'b0;
      remaining <= '0;
      step <= '0;
      frac <= '0;
      word <= '0;
      word_addr <= '0;
      word_macro <= '0;
      held <= '0;
      win_addr <= '0;
      a_control <= '0;
    end else begin
      p_first <= p_first_next;
      p_last <= p_last_next;
      remaining <= remaining_next;
      step <= step_next;
      frac <= frac_next;
      word <= word_next;
      word_addr <= word_addr_next;
      word_macro <= word_macro_next;
      held <= held_next;
      win_addr <= win_addr_next;
      a_control <= a_control_next;
    end
  end

  position_hold: assert property (@(posedge clk) disable iff (!rst_n)
    !position_open |-> {p_first_next, p_last_next, remaining_next, step_next, frac_next, word_next,
                        word_addr_next, word_macro_next, held_next, win_addr_next, a_control_next}
                    == {p_first, p_last, remaining, step, frac, word,
                        word_addr, word_macro, held, win_addr, a_control})
    else $error("position registers would change while their gate is closed");

  // ==========================================================================
  // Window port
  // ==========================================================================

  // win_en and win_addr are registered once more beside each macro, so a
  // read reaches the pins one cycle after the address registers.
  logic     port_open;
  logic     port_clk;
  control_t w_control;

  assign port_open = a_valid;

  ecr_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      w_control <= '0;
    end else begin
      w_control <= a_control;
    end
  end

  port_hold: assert property (@(posedge clk) disable iff (!rst_n) !port_open |-> a_control == w_control)
    else $error("window port control would change while its gate is closed");

  assign read_first = w_control.first;

  // ==========================================================================
  // Read registers
  // ==========================================================================

  logic         arrival_open;
  logic         arrival_clk;
  control_t     r_control;
  logic [191:0] read_data;

  assign arrival_open = w_valid;

  ecr_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      (arrival_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk or negedge rst_n) begin
    if (!rst_n) begin
      r_control <= '0;
    end else begin
      r_control <= w_control;
    end
  end

  arrival_hold: assert property (@(posedge clk) disable iff (!rst_n) !arrival_open |-> w_control == r_control)
    else $error("read stage control would change while its gate is closed");

  // Each macro's read register loads only in the cycle after that macro
  // reads. DOUT goes straight into the register, and the clock gate alone
  // picks the cycle, so that no logic sits between the two.
  for (genvar m = 0; m < 3; m++) begin : gen_read
    logic        read_open;
    logic        read_clk;
    logic [63:0] word_held;

    assign read_open = r_read[m];

    ecr_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_open | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_held <= '0;
      end else begin
        word_held <= win_rdata[64*m +: 64];
      end
    end

    // DOUT is undefined until the macro first reads, so the check is that it
    // moves only in a cycle when the register loads.
    read_hold: assert property (@(posedge clk) disable iff (!rst_n) !read_open |-> $stable(win_rdata[64*m +: 64]))
      else $error("read data arrived while the read register's gate was closed");

    assign read_data[64*m +: 64] = word_held;
  end

  // Tap selects, decoded one cycle ahead. Each flop drives the 16 bits of
  // one lane or one tap, so the selects need no fanout tree.
  logic            select_open;
  logic            select_clk;
  logic            d_first;
  logic            d_last;
  logic            d_span;
  logic [3:0]      d_phase;
  logic [3:0][2:0] word_pick;
  logic [3:0][2:0] prior_pick;
  logic [3:0][3:0] lane_pick;
  logic [2:0]      word_pick_next;
  logic [2:0]      prior_pick_next;
  logic [3:0]      lane_pick_next;
  logic            span_next;

  // With neither word in the window every tap is zero, so the lane selects
  // and the weights are cleared as well. Each bank below then loads zero
  // from zero, which keeps its hold check true where simulation starts a
  // flop at zero behind a closed gate and no reset edge reaches it.
  always_comb begin
    span_next = r_control.word_valid || r_control.prior_valid;
    for (int m = 0; m < 3; m++) begin
      word_pick_next[m] = r_control.word_valid && (r_control.macro == 2'(m));
      prior_pick_next[m] = r_control.prior_valid && (r_control.prior_macro == 2'(m));
    end
    for (int j = 0; j < 4; j++) begin
      lane_pick_next[j] = span_next && (r_control.lane == 2'(j));
    end
  end

  assign select_open = r_valid;

  ecr_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      d_first <= 1'b0;
      d_last <= 1'b0;
      d_span <= 1'b0;
      d_phase <= '0;
    end else begin
      d_first <= r_control.first;
      d_last <= r_control.last;
      d_span <= span_next;
      d_phase <= r_control.phase;
    end
  end

  for (genvar q = 0; q < 4; q++) begin : gen_pick
    (* keep *)
    always_ff @(posedge select_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_pick[q] <= '0;
        prior_pick[q] <= '0;
        lane_pick[q] <= '0;
      end else begin
        word_pick[q] <= word_pick_next;
        prior_pick[q] <= prior_pick_next;
        lane_pick[q] <= lane_pick_next;
      end
    end
  end

  select_hold: assert property (@(posedge clk) disable iff (!rst_n)
    !select_open |-> {r_control.first, r_control.last, span_next, r_control.phase} == {d_first, d_last, d_span, d_phase}
                 && {4{word_pick_next}} == word_pick && {4{prior_pick_next}} == prior_pick
                 && {4{lane_pick_next}} == lane_pick)
    else $error("tap selects would change while their gate is closed");

  // ==========================================================================
  // Tap selection and weights
  // ==========================================================================

  logic [7:0][SAMPLE_BITS-1:0] span;
  logic [3:0][SAMPLE_BITS-1:0] tap_next;
  logic [3:0][WEIGHT_BITS-1:0] weight_next;

  // span[0..3] are the lanes of the word before, span[4..7] those of the
  // word itself; tap t of lane offset j is span[j + t].
  always_comb begin
    span = '0;
    for (int q = 0; q < 4; q++) begin
      for (int m = 0; m < 3; m++) begin
        span[q] = span[q] | (read_data[64*m + 16*q +: 16] & {16{prior_pick[q][m]}});
        span[4+q] = span[4+q] | (read_data[64*m + 16*q +: 16] & {16{word_pick[q][m]}});
      end
    end
    tap_next = '0;
    for (int t = 0; t < 4; t++) begin
      for (int j = 0; j < 4; j++) begin
        tap_next[t] = tap_next[t] | (span[j+t] & {16{lane_pick[t][j]}});
      end
    end
  end

  // Catmull-Rom weights at t = phase / 16 (1.0 = 256), listed from the x[q+2]
  // weight down to the x[q-1] weight. The outer taps' weights are never
  // positive and the inner taps' never negative, so the table holds their
  // magnitudes and the outer products are subtracted from the sum.
  always_comb begin
    case (d_phase)
      4'd0:    weight_next = {9'd0,  9'd0,   9'd256, 9'd0};
      4'd1:    weight_next = {9'd0,  9'd10,  9'd253, 9'd7};
      4'd2:    weight_next = {9'd2,  9'd23,  9'd247, 9'd12};
      4'd3:    weight_next = {9'd4,  9'd39,  9'd237, 9'd16};
      4'd4:    weight_next = {9'd6,  9'd58,  9'd222, 9'd18};
      4'd5:    weight_next = {9'd9,  9'd78,  9'd206, 9'd19};
      4'd6:    weight_next = {9'd11, 9'd100, 9'd186, 9'd19};
      4'd7:    weight_next = {9'd14, 9'd122, 9'd166, 9'd18};
      4'd8:    weight_next = {9'd16, 9'd144, 9'd144, 9'd16};
      4'd9:    weight_next = {9'd18, 9'd166, 9'd122, 9'd14};
      4'd10:   weight_next = {9'd19, 9'd186, 9'd100, 9'd11};
      4'd11:   weight_next = {9'd19, 9'd205, 9'd79,  9'd9};
      4'd12:   weight_next = {9'd18, 9'd222, 9'd58,  9'd6};
      4'd13:   weight_next = {9'd16, 9'd236, 9'd40,  9'd4};
      4'd14:   weight_next = {9'd12, 9'd247, 9'd23,  9'd2};
      default: weight_next = {9'd7,  9'd254, 9'd9,   9'd0};
    endcase
    if (!d_span) begin
      weight_next = '0;
    end
  end

  logic                             tap_open;
  logic                             tap_clk;
  logic                             t_first;
  logic                             t_last;
  logic [3:0][SAMPLE_BITS-1:0]      tap;
  logic [1:0][3:0][WEIGHT_BITS-1:0] weight;

  assign tap_open = d_valid;

  ecr_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (tap_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      t_first <= 1'b0;
      t_last <= 1'b0;
      tap <= '0;
    end else begin
      t_first <= d_first;
      t_last <= d_last;
      tap <= tap_next;
    end
  end

  // One weight register for each byte of the tap, so that no weight bit
  // drives more than eight partial product bits
  for (genvar b = 0; b < 2; b++) begin : gen_weight
    (* keep *)
    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        weight[b] <= '0;
      end else begin
        weight[b] <= weight_next;
      end
    end
  end

  tap_hold: assert property (@(posedge clk) disable iff (!rst_n)
    !tap_open |-> {d_first, d_last, tap_next, weight_next, weight_next} == {t_first, t_last, tap, weight})
    else $error("tap and weight registers would change while their gate is closed");

  // ==========================================================================
  // Multiply, sum, round and saturate
  // ==========================================================================

  logic                         part_open;
  logic                         part_clk;
  logic                         h_first;
  logic                         h_last;
  logic [3:0][PART_BITS-1:0]    part_low;
  logic [3:0][PART_BITS-1:0]    part_high;
  logic [3:0][PART_BITS-1:0]    part_low_next;
  logic [3:0][PART_BITS-1:0]    part_high_next;

  // Products of the low tap byte (unsigned) and the high tap byte (signed),
  // added in the next stage
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      part_low_next[t] = PART_BITS'(tap[t][7:0] * weight[0][t]);
      part_high_next[t] = PART_BITS'($signed(tap[t][15:8]) * $signed({1'b0, weight[1][t]}));
    end
  end

  assign part_open = t_valid;

  ecr_clock_gate u_part_gate (
    .clk         (clk),
    .enable      (part_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  always_ff @(posedge part_clk or negedge rst_n) begin
    if (!rst_n) begin
      h_first <= 1'b0;
      h_last <= 1'b0;
      part_low <= '0;
      part_high <= '0;
    end else begin
      h_first <= t_first;
      h_last <= t_last;
      part_low <= part_low_next;
      part_high <= part_high_next;
    end
  end

  part_hold: assert property (@(posedge clk) disable iff (!rst_n)
    !part_open |-> {t_first, t_last, part_low_next, part_high_next} == {h_first, h_last, part_low, part_high})
    else $error("partial products would change while their gate is closed");

  // Products
  logic                         product_open;
  logic                         product_clk;
  logic                         m_first;
  logic                         m_last;
  logic [3:0][PRODUCT_BITS-1:0] product;
  logic [3:0][PRODUCT_BITS-1:0] product_next;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      product_next[t] = PRODUCT_BITS'({part_high[t], 8'd0}) + PRODUCT_BITS'(part_low[t]);
    end
  end

  assign product_open = h_valid;

  ecr_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_first <= 1'b0;
      m_last <= 1'b0;
      product <= '0;
    end else begin
      m_first <= h_first;
      m_last <= h_last;
      product <= product_next;
    end
  end

  product_hold: assert property (@(posedge clk) disable iff (!rst_n)
    !product_open |-> {h_first, h_last, product_next} == {m_first, m_last, product})
    else $error("products would change while their gate is closed");

  // Sum, rounded in the next stage
  logic                         sum_open;
  logic                         sum_clk;
  logic                         s_first;
  logic                         s_last;
  logic signed [SUM_BITS-1:0]   sum;
  logic signed [SUM_BITS-1:0]   sum_next;

  always_comb begin
    sum_next = SUM_BITS'($signed(product[1])) + SUM_BITS'($signed(product[2]))
             - SUM_BITS'($signed(product[0])) - SUM_BITS'($signed(product[3]));
  end

  assign sum_open = m_valid;

  ecr_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_first <= 1'b0;
      s_last <= 1'b0;
      sum <= '0;
    end else begin
      s_first <= m_first;
      s_last <= m_last;
      sum <= sum_next;
    end
  end

  sum_hold: assert property (@(posedge clk) disable iff (!rst_n)
    !sum_open |-> {m_first, m_last, sum_next} == {s_first, s_last, sum})
    else $error("sum would change while its gate is closed");

  // Round, saturate and send. Adding bit 7 after the shift rounds as adding
  // 128 before it would, and leaves the sum at zero for zero products.
  logic                         output_open;
  logic                         output_clk;
  logic signed [SUM_BITS-9:0]   scaled;
  logic [SAMPLE_BITS-1:0]       clipped;

  always_comb begin
    scaled = sum[SUM_BITS-1:8] + (SUM_BITS-8)'(sum[7]);
    if (scaled > $signed((SUM_BITS-8)'(32767))) begin
      clipped = 16'h7FFF;
    end else if (scaled < -$signed((SUM_BITS-8)'(32768))) begin
      clipped = 16'h8000;
    end else begin
      clipped = scaled[SAMPLE_BITS-1:0];
    end
  end

  assign output_open = s_valid;

  ecr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_first <= 1'b0;
      smp_last <= 1'b0;
      smp_data <= '0;
    end else begin
      smp_first <= s_first;
      smp_last <= s_last;
      smp_data <= clipped;
    end
  end

  output_hold: assert property (@(posedge clk) disable iff (!rst_n)
    !output_open |-> {s_first, s_last, clipped} == {smp_first, smp_last, smp_data})
    else $error("output registers would change while their gate is closed");

endmodule
