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

  // ==========================================================================
  // Pass setup
  // ==========================================================================

  logic              setup;
  logic              smp_last;
  logic [16:0]       step;
  logic [31:0]       origin_now;
  logic [10:0]       word_start;
  logic [10:0]       word_quotient;
  logic [10:0]       word_remainder;
  logic [21:0]       word_scaled;

  assign origin_now = 32'(ORIGIN[hyp]);

  // Word index of the second read word, and its macro and address.
  // The multiply by 683 / 2048 is an exact division by 3 below 2048.
  always_comb begin
    word_scaled = 22'(word_start) * 22'd683;
    word_quotient = 11'(word_scaled >> 11);
    word_remainder = word_start - 11'(word_quotient * 11'd3);
  end

  // ==========================================================================
  // Position and read addresses
  // ==========================================================================

  logic                  p_valid;
  logic                  p_first;
  logic                  p_last;
  logic [COUNT_BITS-1:0] remaining;
  logic [17:0]           frac;
  logic [18:0]           frac_sum;
  logic [10:0]           word;
  logic [8:0]            word_addr;
  logic [1:0]            word_macro;

  assign frac_sum = {1'b0, frac} + {2'b00, step};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      setup <= 1'b0;
      step <= '0;
      word_start <= '0;
      frac <= '0;
      p_valid <= 1'b0;
      p_first <= 1'b0;
      p_last <= 1'b0;
      remaining <= '0;
      word <= '0;
      word_addr <= '0;
      word_macro <= '0;
    end else begin
      setup <= start;
      if (start) begin
        busy <= 1'b1;
      end else if (smp_valid && smp_last) begin
        busy <= 1'b0;
      end

      if (start) begin
        step <= 17'(STEP[hyp]);
        frac <= origin_now[17:0];
        word_start <= l0 + 11'(origin_now[31:18]) + 11'd1;
      end else if (p_valid) begin
        frac <= frac_sum[17:0];
      end

      if (setup) begin
        p_valid <= 1'b1;
        p_first <= 1'b1;
        p_last <= 1'b0;
        remaining <= COUNT_BITS'(STREAM - 1);
        word <= word_start;
        word_addr <= word_quotient[8:0];
        word_macro <= word_remainder[1:0];
      end else if (p_valid) begin
        p_first <= 1'b0;
        p_last <= (remaining == COUNT_BITS'(1));
        remaining <= remaining - 1'b1;
        if (p_last) begin
          p_valid <= 1'b0;
        end
        if (frac_sum[18]) begin
          word <= word + 1'b1;
          if (word_macro == 2'd2) begin
            word_macro <= 2'd0;
            word_addr <= word_addr + 1'b1;
          end else begin
            word_macro <= word_macro + 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Window read
  // ==========================================================================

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
  logic [2:0]      read;
  logic [2:0]      held;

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

  logic       a_valid;
  logic       a_first;
  logic       a_last;
  logic [1:0] a_lane;
  logic [3:0] a_phase;
  logic [1:0] a_macro;
  logic [1:0] a_prior_macro;
  logic       a_word_valid;
  logic       a_prior_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_en <= '0;
      win_addr <= '0;
      held <= '0;
      a_valid <= 1'b0;
      a_first <= 1'b0;
      a_last <= 1'b0;
      a_lane <= '0;
      a_phase <= '0;
      a_macro <= '0;
      a_prior_macro <= '0;
      a_word_valid <= 1'b0;
      a_prior_valid <= 1'b0;
    end else begin
      win_en <= read;
      held <= setup ? 3'b000 : (held | read);
      for (int m = 0; m < 3; m++) begin
        if (read[m]) begin
          win_addr[9*m +: 9] <= need_addr[m];
        end
      end
      a_valid <= p_valid;
      a_first <= p_valid && p_first;
      a_last <= p_valid && p_last;
      a_lane <= frac[17:16];
      a_phase <= frac[15:12];
      a_macro <= word_macro;
      a_prior_macro <= prior_macro;
      a_word_valid <= word_valid;
      a_prior_valid <= prior_valid;
    end
  end

  // ==========================================================================
  // Window port
  // ==========================================================================

  // win_en and win_addr are registered once more beside each macro, so a
  // read reaches the pins one cycle after the address registers.
  logic       w_valid;
  logic       w_first;
  logic       w_last;
  logic [1:0] w_lane;
  logic [3:0] w_phase;
  logic [1:0] w_macro;
  logic [1:0] w_prior_macro;
  logic       w_word_valid;
  logic       w_prior_valid;
  logic [2:0] w_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_first <= 1'b0;
      w_last <= 1'b0;
      w_lane <= '0;
      w_phase <= '0;
      w_macro <= '0;
      w_prior_macro <= '0;
      w_word_valid <= 1'b0;
      w_prior_valid <= 1'b0;
      w_read <= '0;
    end else begin
      w_valid <= a_valid;
      w_first <= a_first;
      w_last <= a_last;
      w_lane <= a_lane;
      w_phase <= a_phase;
      w_macro <= a_macro;
      w_prior_macro <= a_prior_macro;
      w_word_valid <= a_word_valid;
      w_prior_valid <= a_prior_valid;
      w_read <= win_en;
    end
  end

  assign read_first = w_first;

  // ==========================================================================
  // Read registers
  // ==========================================================================

  logic         r_valid;
  logic         r_first;
  logic         r_last;
  logic [1:0]   r_lane;
  logic [3:0]   r_phase;
  logic [1:0]   r_macro;
  logic [1:0]   r_prior_macro;
  logic         r_word_valid;
  logic         r_prior_valid;
  logic [2:0]   r_read;
  logic [191:0] read_data;
  logic         d_valid;
  logic         d_first;
  logic         d_last;
  logic [3:0]   d_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_first <= 1'b0;
      r_last <= 1'b0;
      r_lane <= '0;
      r_phase <= '0;
      r_macro <= '0;
      r_prior_macro <= '0;
      r_word_valid <= 1'b0;
      r_prior_valid <= 1'b0;
      r_read <= '0;
      d_valid <= 1'b0;
      d_first <= 1'b0;
      d_last <= 1'b0;
      d_phase <= '0;
    end else begin
      r_valid <= w_valid;
      r_first <= w_first;
      r_last <= w_last;
      r_lane <= w_lane;
      r_phase <= w_phase;
      r_macro <= w_macro;
      r_prior_macro <= w_prior_macro;
      r_word_valid <= w_word_valid;
      r_prior_valid <= w_prior_valid;
      r_read <= w_read;
      d_valid <= r_valid;
      d_first <= r_first;
      d_last <= r_last;
      d_phase <= r_phase;
    end
  end

  // Each macro's read register loads only in the cycle after that macro
  // reads. DOUT goes straight into the register, and the clock gate alone
  // picks the cycle, so that no logic sits between the two.
  for (genvar m = 0; m < 3; m++) begin : gen_read
    logic        read_clk;
    logic [63:0] word_held;
    logic [63:0] word_held_next;

    assign word_held_next = r_read[m] ? win_rdata[64*m +: 64] : word_held;

    ecr_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (r_read[m]),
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

    read_hold: assert property (@(posedge clk) disable iff (!rst_n) !r_read[m] |-> word_held_next == word_held)
      else $error("read register would change while its gate is closed");

    assign read_data[64*m +: 64] = word_held;
  end

  // Tap selects, decoded one cycle ahead. Each flop drives the 16 bits of
  // one lane or one tap, so the selects need no fanout tree.
  logic [3:0][2:0] word_pick;
  logic [3:0][2:0] prior_pick;
  logic [3:0][3:0] lane_pick;

  for (genvar q = 0; q < 4; q++) begin : gen_pick
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int m = 0; m < 3; m++) begin
          word_pick[q][m] <= 1'b0;
          prior_pick[q][m] <= 1'b0;
        end
        for (int j = 0; j < 4; j++) begin
          lane_pick[q][j] <= 1'b0;
        end
      end else begin
        for (int m = 0; m < 3; m++) begin
          word_pick[q][m] <= r_word_valid && (r_macro == 2'(m));
          prior_pick[q][m] <= r_prior_valid && (r_prior_macro == 2'(m));
        end
        for (int j = 0; j < 4; j++) begin
          lane_pick[q][j] <= (r_lane == 2'(j));
        end
      end
    end
  end

  // ==========================================================================
  // Tap selection and weights
  // ==========================================================================

  logic [7:0][SAMPLE_BITS-1:0]         span;
  logic [3:0][SAMPLE_BITS-1:0]         tap_next;
  logic [3:0][WEIGHT_BITS-1:0]         weight_next;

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
  end

  logic                                t_valid;
  logic                                t_first;
  logic                                t_last;
  logic [3:0][SAMPLE_BITS-1:0]         tap;
  logic [1:0][3:0][WEIGHT_BITS-1:0]    weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
      t_first <= 1'b0;
      t_last <= 1'b0;
      tap <= '0;
    end else begin
      t_valid <= d_valid;
      t_first <= d_first;
      t_last <= d_last;
      tap <= tap_next;
    end
  end

  // One weight register for each byte of the tap, so that no weight bit
  // drives more than eight partial product bits
  for (genvar b = 0; b < 2; b++) begin : gen_weight
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        weight[b] <= '0;
      end else begin
        weight[b] <= weight_next;
      end
    end
  end

  // ==========================================================================
  // Multiply, sum, round and saturate
  // ==========================================================================

  logic                                h_valid;
  logic                                h_first;
  logic                                h_last;
  logic [3:0][PART_BITS-1:0]           part_low;
  logic [3:0][PART_BITS-1:0]           part_high;
  logic                                m_valid;
  logic                                m_first;
  logic                                m_last;
  logic [3:0][PRODUCT_BITS-1:0]        product;
  logic                                s_valid;
  logic                                s_first;
  logic                                s_last;
  logic signed [SUM_BITS-1:0]          sum;
  logic signed [SUM_BITS-1:0]          sum_next;
  logic signed [SUM_BITS-9:0]          scaled;
  logic [SAMPLE_BITS-1:0]              clipped;

  // Products of the low tap byte (unsigned) and the high tap byte (signed),
  // added in the next stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
      h_first <= 1'b0;
      h_last <= 1'b0;
      part_low <= '0;
      part_high <= '0;
    end else begin
      h_valid <= t_valid;
      h_first <= t_first;
      h_last <= t_last;
      for (int t = 0; t < 4; t++) begin
        part_low[t] <= PART_BITS'(tap[t][7:0] * weight[0][t]);
        part_high[t] <= PART_BITS'($signed(tap[t][15:8]) * $signed({1'b0, weight[1][t]}));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_first <= 1'b0;
      m_last <= 1'b0;
      product <= '0;
    end else begin
      m_valid <= h_valid;
      m_first <= h_first;
      m_last <= h_last;
      for (int t = 0; t < 4; t++) begin
        product[t] <= PRODUCT_BITS'({part_high[t], 8'd0}) + PRODUCT_BITS'(part_low[t]);
      end
    end
  end

  always_comb begin
    sum_next = SUM_BITS'(128) + SUM_BITS'($signed(product[1])) + SUM_BITS'($signed(product[2]))
             - SUM_BITS'($signed(product[0])) - SUM_BITS'($signed(product[3]));
  end

  always_comb begin
    scaled = sum[SUM_BITS-1:8];
    if (scaled > $signed((SUM_BITS-8)'(32767))) begin
      clipped = 16'h7FFF;
    end else if (scaled < -$signed((SUM_BITS-8)'(32768))) begin
      clipped = 16'h8000;
    end else begin
      clipped = scaled[SAMPLE_BITS-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      s_first <= 1'b0;
      s_last <= 1'b0;
      sum <= '0;
      smp_valid <= 1'b0;
      smp_first <= 1'b0;
      smp_last <= 1'b0;
      smp_data <= '0;
    end else begin
      s_valid <= m_valid;
      s_first <= m_first;
      s_last <= m_last;
      sum <= sum_next;
      smp_valid <= s_valid;
      smp_first <= s_first;
      smp_last <= s_last;
      smp_data <= clipped;
    end
  end

endmodule
