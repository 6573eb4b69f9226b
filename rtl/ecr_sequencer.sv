// ============================================================================
// ecr_sequencer.sv : ping, pass and report sequencing
// ============================================================================

module ecr_sequencer
  import ecr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Control registers
  input  logic        start,
  input  logic        init_busy,
  input  logic        ctrl_continuous,
  input  logic        ctrl_tx_en,
  input  logic        ctrl_mon_en,
  input  logic        ctrl_map_en,
  input  logic        ctrl_tpl_update_en,
  input  logic [12:0] win_len,
  input  logic [2:0]  tpl_shift,
  input  logic [3:0]  mag_shift,
  input  logic [7:0]  cfar_alpha,
  input  logic [15:0] cfar_min,

  // Configuration of the running ping
  output logic        cfg_tx_en,
  output logic        cfg_mon_en,
  output logic        cfg_tpl_update_en,
  output logic [12:0] cfg_win_len,
  output logic [2:0]  cfg_tpl_shift,
  output logic [3:0]  cfg_mag_shift,
  output logic [7:0]  cfg_cfar_alpha,
  output logic [15:0] cfg_cfar_min,
  output logic [10:0] n_bins,

  // Capture and transmit
  input  logic        tick_next,
  output logic        ping_start,
  input  logic        window_done,
  input  logic        tx_busy,

  // Passes
  output logic        pass_start,
  output logic [2:0]  pass_hyp,
  output logic [10:0] pass_l0,
  input  logic        read_first,
  input  logic        pass_done,

  // CFAR
  output logic        cfar_start,
  input  logic        cfar_done,

  // Host frames
  output logic        det_start,
  input  logic        det_done,
  output logic        map_start,
  output logic        map_start_next,
  input  logic        map_busy,

  // Status
  output logic        busy,
  output logic        done_set,
  output logic [15:0] pass_cycles,
  output logic [31:0] detect_cycles
);

  typedef enum logic [3:0] {
    IDLE,
    ARMED,
    CAPTURE,
    WAIT_MAP,
    PASS_START,
    PASS_WAIT,
    CFAR_START,
    CFAR_WAIT,
    DET_START,
    DET_WAIT,
    FINISH
  } state_t;

  state_t state;

  // --------------------------------------------------------------------------
  // Configuration latch
  // --------------------------------------------------------------------------

  logic        cfg_map_en;
  logic        arm;
  logic [12:0] win_len_clamped;

  assign arm = ((state == IDLE) & start & ~init_busy) | ((state == FINISH) & ctrl_continuous);

  always_comb begin
    if (win_len < 13'd16) begin
      win_len_clamped = 13'd16;
    end else if (win_len > 13'd6144) begin
      win_len_clamped = 13'd6144;
    end else begin
      win_len_clamped = {win_len[12:2], 2'b00};
    end
  end

  // Opened in every cycle where arm can be high. FINISH lasts one cycle,
  // and start is a one-cycle pulse of the register file.
  logic        config_open;
  logic        config_clk;
  logic        tx_en_next;
  logic        mon_en_next;
  logic        map_en_next;
  logic        tpl_update_en_next;
  logic [12:0] win_len_next;
  logic [2:0]  tpl_shift_next;
  logic [3:0]  mag_shift_next;
  logic [7:0]  cfar_alpha_next;
  logic [15:0] cfar_min_next;

  assign config_open = ((state == IDLE) & start) | (state == FINISH);

  assign tx_en_next         = arm ? ctrl_tx_en : cfg_tx_en;
  assign mon_en_next        = arm ? ctrl_mon_en : cfg_mon_en;
  assign map_en_next        = arm ? ctrl_map_en : cfg_map_en;
  assign tpl_update_en_next = arm ? ctrl_tpl_update_en : cfg_tpl_update_en;
  assign win_len_next       = arm ? win_len_clamped : cfg_win_len;
  assign tpl_shift_next     = arm ? tpl_shift : cfg_tpl_shift;
  assign mag_shift_next     = arm ? mag_shift : cfg_mag_shift;
  assign cfar_alpha_next    = arm ? cfar_alpha : cfg_cfar_alpha;
  assign cfar_min_next      = arm ? cfar_min : cfg_cfar_min;

  // Every gate here also opens while rst_n is low. In simulation a flop
  // behind a closed gate is reset only by a falling edge of rst_n, and the
  // core reset can start low at power-on with no such edge.
  ecr_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_tx_en         <= 1'b0;
      cfg_mon_en        <= 1'b0;
      cfg_map_en        <= 1'b0;
      cfg_tpl_update_en <= 1'b0;
      cfg_win_len       <= 13'd16;
      cfg_tpl_shift     <= 3'd0;
      cfg_mag_shift     <= 4'd0;
      cfg_cfar_alpha    <= 8'd0;
      cfg_cfar_min      <= 16'd0;
    end else begin
      cfg_tx_en         <= tx_en_next;
      cfg_mon_en        <= mon_en_next;
      cfg_map_en        <= map_en_next;
      cfg_tpl_update_en <= tpl_update_en_next;
      cfg_win_len       <= win_len_next;
      cfg_tpl_shift     <= tpl_shift_next;
      cfg_mag_shift     <= mag_shift_next;
      cfg_cfar_alpha    <= cfar_alpha_next;
      cfg_cfar_min      <= cfar_min_next;
    end
  end

  config_hold: assert property (@(posedge clk) disable iff (!rst_n) !config_open |->
      {tx_en_next, mon_en_next, map_en_next, tpl_update_en_next, win_len_next, tpl_shift_next, mag_shift_next,
       cfar_alpha_next, cfar_min_next}
      == {cfg_tx_en, cfg_mon_en, cfg_map_en, cfg_tpl_update_en, cfg_win_len, cfg_tpl_shift, cfg_mag_shift,
          cfg_cfar_alpha, cfg_cfar_min})
    else $error("ping configuration would change while its gate is closed");

  // Bins whose stretched echo fits the window
  // The count follows the latched window length one cycle later. That
  // length changes only on arm, which is always followed by ARMED, so the
  // count is clocked in ARMED alone.
  logic [12:0] bins_span;
  logic [10:0] n_bins_next;
  logic        bins_open;
  logic        bins_clk;

  assign bins_span = cfg_win_len - 13'd1032;
  assign bins_open = (state == ARMED);

  always_comb begin
    if (cfg_win_len < 13'd1032) begin
      n_bins_next = 11'd0;
    end else if (bins_span >= 13'd4092) begin
      n_bins_next = 11'd1024;
    end else begin
      n_bins_next = {1'b0, bins_span[11:2]} + 11'd1;
    end
  end

  ecr_clock_gate u_bins_gate (
    .clk         (clk),
    .enable      (bins_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bins_clk)
  );

  always_ff @(posedge bins_clk or negedge rst_n) begin
    if (!rst_n) begin
      n_bins <= 11'd0;
    end else begin
      n_bins <= n_bins_next;
    end
  end

  bins_hold: assert property (@(posedge clk) disable iff (!rst_n) !bins_open |-> n_bins_next == n_bins)
    else $error("bin count would change while its gate is closed");

  // --------------------------------------------------------------------------
  // Ping state machine
  // --------------------------------------------------------------------------

  logic        window_captured;
  logic [10:0] next_l0;
  logic        last_pass_of_hyp;

  assign ping_start       = (state == ARMED) & tick_next;
  assign next_l0          = pass_l0 + 11'(ECR_LANES);
  assign last_pass_of_hyp = (next_l0 >= n_bins);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      window_captured <= 1'b0;
    end else begin
      if (ping_start) begin
        window_captured <= 1'b0;
      end else if (window_done) begin
        window_captured <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (arm) begin
            state <= ARMED;
          end
        end
        ARMED: begin
          if (tick_next) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          if (window_captured && !tx_busy) begin
            state <= WAIT_MAP;
          end
        end
        WAIT_MAP: begin
          if (!map_busy) begin
            state <= (n_bins == 11'd0) ? CFAR_START : PASS_START;
          end
        end
        PASS_START: begin
          state <= PASS_WAIT;
        end
        PASS_WAIT: begin
          if (pass_done) begin
            if (!last_pass_of_hyp || pass_hyp != 3'd7) begin
              state <= PASS_START;
            end else begin
              state <= CFAR_START;
            end
          end
        end
        CFAR_START: begin
          state <= CFAR_WAIT;
        end
        CFAR_WAIT: begin
          if (cfar_done) begin
            state <= DET_START;
          end
        end
        DET_START: begin
          state <= DET_WAIT;
        end
        DET_WAIT: begin
          if (det_done) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= arm ? ARMED : IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Pass position and longest pass
  // --------------------------------------------------------------------------

  // Cleared when the passes begin and moved on at the end of each pass
  logic [15:0] pass_count;
  logic [2:0]  pass_hyp_next;
  logic [10:0] pass_l0_next;
  logic [15:0] pass_cycles_next;
  logic        pass_open;
  logic        pass_clk;

  assign pass_open = (state == WAIT_MAP) | pass_done;

  always_comb begin
    pass_hyp_next = pass_hyp;
    pass_l0_next  = pass_l0;
    if ((state == WAIT_MAP) && !map_busy) begin
      pass_hyp_next = 3'd0;
      pass_l0_next  = 11'd0;
    end else if ((state == PASS_WAIT) && pass_done) begin
      if (!last_pass_of_hyp) begin
        pass_l0_next = next_l0;
      end else if (pass_hyp != 3'd7) begin
        pass_l0_next  = 11'd0;
        pass_hyp_next = pass_hyp + 3'd1;
      end
    end
  end

  always_comb begin
    if ((state == WAIT_MAP) && !map_busy) begin
      pass_cycles_next = 16'd0;
    end else if (pass_done && (pass_count + 16'd1 > pass_cycles)) begin
      pass_cycles_next = pass_count + 16'd1;
    end else begin
      pass_cycles_next = pass_cycles;
    end
  end

  ecr_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_hyp    <= 3'd0;
      pass_l0     <= 11'd0;
      pass_cycles <= 16'd0;
    end else begin
      pass_hyp    <= pass_hyp_next;
      pass_l0     <= pass_l0_next;
      pass_cycles <= pass_cycles_next;
    end
  end

  pass_hold: assert property (@(posedge clk) disable iff (!rst_n)
      !pass_open |-> {pass_hyp_next, pass_l0_next, pass_cycles_next} == {pass_hyp, pass_l0, pass_cycles})
    else $error("pass registers would change while their gate is closed");

  assign busy        = (state != IDLE);
  assign pass_start  = (state == PASS_START);
  assign cfar_start  = (state == CFAR_START);
  assign det_start   = (state == DET_START);
  assign done_set    = (state == FINISH);
  assign map_start   = (state == FINISH) & cfg_map_en;

  // FINISH is entered only from DET_WAIT, where the configuration holds
  assign map_start_next = (state == DET_WAIT) & det_done & cfg_map_en;

  // --------------------------------------------------------------------------
  // Pass and detection time counters
  // --------------------------------------------------------------------------

  // The pass counter stops at its maximum, where its gate closes
  logic [15:0] pass_count_next;
  logic        count_open;
  logic        count_clk;

  assign count_open = read_first | (pass_count != 16'hffff);

  always_comb begin
    if (read_first) begin
      pass_count_next = 16'd0;
    end else if (pass_count != 16'hffff) begin
      pass_count_next = pass_count + 16'd1;
    end else begin
      pass_count_next = pass_count;
    end
  end

  ecr_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_count <= 16'd0;
    end else begin
      pass_count <= pass_count_next;
    end
  end

  count_hold: assert property (@(posedge clk) disable iff (!rst_n) !count_open |-> pass_count_next == pass_count)
    else $error("pass counter would change while its gate is closed");

  // Detection time, from the end of the window to the end of the detection frame
  logic [31:0] detect_count;
  logic [31:0] detect_count_next;
  logic        detect_running;
  logic        detect_open;
  logic        detect_clk;

  assign detect_open = window_done | detect_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_running <= 1'b0;
    end else if (window_done) begin
      detect_running <= 1'b1;
    end else if (det_done) begin
      detect_running <= 1'b0;
    end
  end

  always_comb begin
    if (window_done) begin
      detect_count_next = 32'd1;
    end else if (detect_running && !det_done) begin
      detect_count_next = detect_count + 32'd1;
    end else begin
      detect_count_next = detect_count;
    end
  end

  ecr_clock_gate u_detect_gate (
    .clk         (clk),
    .enable      (detect_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (detect_clk)
  );

  always_ff @(posedge detect_clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_count <= 32'd0;
    end else begin
      detect_count <= detect_count_next;
    end
  end

  detect_hold: assert property (@(posedge clk) disable iff (!rst_n) !detect_open |-> detect_count_next == detect_count)
    else $error("detection time would change while its gate is closed");

  // DETECT_CYCLES holds the last finished ping's count: it is loaded when the
  // detection frame ends, so the next ping's running count never shows and
  // the two halves read by two frames agree until that ping's frame ends.
  logic [31:0] detect_result;
  logic        result_clk;

  ecr_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (det_done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_result <= 32'd0;
    end else begin
      detect_result <= detect_count;
    end
  end

  result_hold: assert property (@(posedge clk) disable iff (!rst_n) !det_done |=> $stable(detect_result))
    else $error("DETECT_CYCLES changed before the detection frame ended");

  assign detect_cycles = detect_result;

endmodule
