// ============================================================================
// ecr_sequencer.sv : ping, pass and report sequencing
// ============================================================================

module ecr_sequencer
  import ecr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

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

  always_ff @(posedge clk or negedge rst_n) begin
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
    end else if (arm) begin
      cfg_tx_en         <= ctrl_tx_en;
      cfg_mon_en        <= ctrl_mon_en;
      cfg_map_en        <= ctrl_map_en;
      cfg_tpl_update_en <= ctrl_tpl_update_en;
      cfg_win_len       <= win_len_clamped;
      cfg_tpl_shift     <= tpl_shift;
      cfg_mag_shift     <= mag_shift;
      cfg_cfar_alpha    <= cfar_alpha;
      cfg_cfar_min      <= cfar_min;
    end
  end

  // Bins whose stretched echo fits the window
  logic [12:0] bins_span;

  assign bins_span = cfg_win_len - 13'd1032;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n_bins <= 11'd0;
    end else if (cfg_win_len < 13'd1032) begin
      n_bins <= 11'd0;
    end else if (bins_span >= 13'd4092) begin
      n_bins <= 11'd1024;
    end else begin
      n_bins <= {1'b0, bins_span[11:2]} + 11'd1;
    end
  end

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
      pass_hyp        <= 3'd0;
      pass_l0         <= 11'd0;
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
            pass_hyp <= 3'd0;
            pass_l0  <= 11'd0;
            state    <= (n_bins == 11'd0) ? CFAR_START : PASS_START;
          end
        end
        PASS_START: begin
          state <= PASS_WAIT;
        end
        PASS_WAIT: begin
          if (pass_done) begin
            if (!last_pass_of_hyp) begin
              pass_l0 <= next_l0;
              state   <= PASS_START;
            end else if (pass_hyp != 3'd7) begin
              pass_l0  <= 11'd0;
              pass_hyp <= pass_hyp + 3'd1;
              state    <= PASS_START;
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

  logic [15:0] pass_count;
  logic [31:0] detect_count;
  logic        detect_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_count  <= 16'd0;
      pass_cycles <= 16'd0;
    end else begin
      if (read_first) begin
        pass_count <= 16'd0;
      end else if (pass_count != 16'hffff) begin
        pass_count <= pass_count + 16'd1;
      end
      if ((state == WAIT_MAP) && !map_busy) begin
        pass_cycles <= 16'd0;
      end else if (pass_done && (pass_count + 16'd1 > pass_cycles)) begin
        pass_cycles <= pass_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_count   <= 32'd0;
      detect_running <= 1'b0;
    end else if (window_done) begin
      detect_count   <= 32'd1;
      detect_running <= 1'b1;
    end else if (det_done) begin
      detect_running <= 1'b0;
    end else if (detect_running) begin
      detect_count <= detect_count + 32'd1;
    end
  end

  assign detect_cycles = detect_count;

endmodule
