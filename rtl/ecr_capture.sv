// ============================================================================
// ecr_capture.sv : ADC capture, background subtraction and template update
// ============================================================================

module ecr_capture (
  input  logic         clk,
  input  logic         rst_n,

  // Sample timing
  input  logic         tick,
  input  logic         ping_start,

  // Ping configuration
  input  logic [12:0]  win_len,
  input  logic [2:0]   tpl_shift,
  input  logic         tpl_update_en,
  input  logic         mon_en,

  // West pads
  input  logic [11:0]  adc_data,
  input  logic         adc_ovr,

  // Template macros
  output logic [2:0]   tpl_en,
  output logic         tpl_write,
  output logic [8:0]   tpl_addr,
  output logic [63:0]  tpl_wdata,
  output logic [63:0]  tpl_wmask,
  input  logic [191:0] tpl_rdata,

  // Window macros, write side
  output logic [2:0]   win_en,
  output logic [8:0]   win_addr,
  output logic [15:0]  win_data,
  output logic [3:0]   win_lanes,

  // Echo monitor
  output logic         mon_valid,
  output logic [4:0]   mon_index,
  output logic [15:0]  mon_data,

  // Status
  output logic         init_busy,
  output logic         ovr_event,
  output logic         window_done
);

  // --------------------------------------------------------------------------
  // Template initialisation after reset
  // --------------------------------------------------------------------------

  logic [8:0] init_addr;
  logic       init_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_addr   <= 9'd0;
    end else if (init_active) begin
      init_addr <= init_addr + 9'd1;
      if (init_addr == 9'd511) begin
        init_active <= 1'b0;
      end
    end
  end

  assign init_busy = init_active;

  // --------------------------------------------------------------------------
  // Sample pipeline control
  // --------------------------------------------------------------------------

  // stage[k] is high in the cycle that follows the k-th edge after a ping tick edge
  logic        active;
  logic [7:1]  stage;
  logic [12:0] sample;
  logic [1:0]  win_macro;
  logic [8:0]  win_word;
  logic        last_sample;
  logic [2:0]  tick_delay;

  assign last_sample = (sample == win_len - 13'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      stage      <= 7'd0;
      tick_delay <= 3'd0;
    end else begin
      stage      <= {stage[6:1], tick & active};
      tick_delay <= {tick_delay[1:0], tick};
      if (ping_start) begin
        active <= 1'b1;
      end else if (stage[7] && last_sample) begin
        active <= 1'b0;
      end
    end
  end

  // Sample index and window position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample    <= 13'd0;
      win_macro <= 2'd0;
      win_word  <= 9'd0;
    end else if (ping_start) begin
      sample    <= 13'd0;
      win_macro <= 2'd0;
      win_word  <= 9'd0;
    end else if (stage[7]) begin
      sample <= sample + 13'd1;
      if (sample[1:0] == 2'd3) begin
        if (win_macro == 2'd2) begin
          win_macro <= 2'd0;
          win_word  <= win_word + 9'd1;
        end else begin
          win_macro <= win_macro + 2'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Template read
  // --------------------------------------------------------------------------

  logic [63:0] tpl_read [3];
  logic [15:0] tpl_value;
  logic [63:0] tpl_word;

  // Read registers take DOUT directly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl_read[0] <= 64'd0;
      tpl_read[1] <= 64'd0;
      tpl_read[2] <= 64'd0;
    end else begin
      tpl_read[0] <= tpl_rdata[63:0];
      tpl_read[1] <= tpl_rdata[127:64];
      tpl_read[2] <= tpl_rdata[191:128];
    end
  end

  always_comb begin
    case (sample[12:11])
      2'd1:    tpl_word = tpl_read[1];
      2'd2:    tpl_word = tpl_read[2];
      default: tpl_word = tpl_read[0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl_value <= 16'd0;
    end else if (stage[3]) begin
      tpl_value <= tpl_word[16*sample[1:0] +: 16];
    end
  end

  // --------------------------------------------------------------------------
  // West capture register
  // --------------------------------------------------------------------------

  // Loaded on the fourth core edge after every tick edge, whether or not a ping runs
  logic [11:0] adc_code;
  logic        adc_over;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_code <= 12'd0;
      adc_over <= 1'b0;
    end else if (tick_delay[2]) begin
      adc_code <= adc_data;
      adc_over <= adc_ovr;
    end
  end

  // --------------------------------------------------------------------------
  // Subtraction and template update
  // --------------------------------------------------------------------------

  logic [15:0]        dither;
  logic signed [16:0] difference;
  logic signed [17:0] update_sum;
  logic signed [17:0] update_step;
  logic signed [17:0] template_sum;
  logic [15:0]        window_value;
  logic signed [17:0] update_q;
  logic               update_en_q;
  logic [15:0]        template_new;

  // Local copy of the update shift. The sequencer's setting changes only
  // when a ping is armed, so a copy taken every cycle is exact during the
  // capture, and the shift and dither mask start from a register here.
  logic [2:0] tpl_shift_local;
  logic [7:0] dither_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl_shift_local <= 3'd0;
      dither_mask     <= 8'h01;
    end else begin
      tpl_shift_local <= tpl_shift;
      dither_mask     <= ~(8'hfe << tpl_shift);
    end
  end

  assign difference = $signed({1'b0, adc_code, 4'b0000}) - $signed({1'b0, tpl_value});
  assign update_sum = 18'(difference) + $signed({10'd0, dither[7:0] & dither_mask});

  // Saturate to 16 bits
  always_comb begin
    if (difference > 17'sd32767) begin
      window_value = 16'h7fff;
    end else if (difference < -17'sd32768) begin
      window_value = 16'h8000;
    end else begin
      window_value = difference[15:0];
    end
  end

  // Dither LFSR, x^16 + x^14 + x^13 + x^11 + 1, one step per captured sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dither <= 16'hace1;
    end else if (stage[4]) begin
      dither <= {dither[14:0], dither[15] ^ dither[13] ^ dither[12] ^ dither[10]};
    end
  end

  logic [15:0] diff_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_q      <= 16'd0;
      update_q    <= 18'sd0;
      update_en_q <= 1'b0;
    end else if (stage[4]) begin
      diff_q      <= window_value;
      update_q    <= update_sum;
      update_en_q <= tpl_update_en & ~adc_over;
    end
  end

  // New template value, clamped to 0..65535
  logic signed [17:0] update_step_q;

  // Shift by k = tpl_shift_local + 1, as a fixed step of one and a step of 0 to 7
  assign update_step = (update_q >>> 1) >>> tpl_shift_local;
  assign template_sum = $signed({2'b00, tpl_value}) + update_step_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_step_q <= 18'sd0;
    end else if (stage[5]) begin
      update_step_q <= update_step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      template_new <= 16'd0;
    end else if (stage[6]) begin
      if (template_sum < 18'sd0) begin
        template_new <= 16'h0000;
      end else if (template_sum > 18'sd65535) begin
        template_new <= 16'hffff;
      end else begin
        template_new <= template_sum[15:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Template port
  // --------------------------------------------------------------------------

  logic [2:0]  sample_macro;
  logic [63:0] lane_mask;

  always_comb begin
    sample_macro = 3'b000;
    sample_macro[sample[12:11]] = 1'b1;
    // A shift, because Yosys writes a variable part-select back with a
    // negative index that Verilator misreads
    lane_mask = 64'hffff << {sample[1:0], 4'b0000};
  end

  always_comb begin
    if (init_active) begin
      tpl_en    = 3'b111;
      tpl_write = 1'b1;
      tpl_addr  = init_addr;
      tpl_wdata = {4{16'h8000}};
      tpl_wmask = {64{1'b1}};
    end else if (stage[7] && update_en_q) begin
      tpl_en    = sample_macro;
      tpl_write = 1'b1;
      tpl_addr  = sample[10:2];
      tpl_wdata = {4{template_new}};
      tpl_wmask = lane_mask;
    end else begin
      tpl_en    = stage[1] ? sample_macro : 3'b000;
      tpl_write = 1'b0;
      tpl_addr  = sample[10:2];
      tpl_wdata = {4{template_new}};
      tpl_wmask = lane_mask;
    end
  end

  // --------------------------------------------------------------------------
  // Window write
  // --------------------------------------------------------------------------

  // The write request is registered, high in stage 5. The window port
  // registers beside the macros present it in the next cycle, so
  // window_done follows stage 6.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_en <= 3'b000;
    end else begin
      win_en <= 3'b000;
      win_en[win_macro] <= stage[4];
    end
  end

  assign win_addr = win_word;
  assign win_data = diff_q;

  always_comb begin
    win_lanes = 4'd0;
    win_lanes[sample[1:0]] = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Monitor and status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mon_valid   <= 1'b0;
      mon_index   <= 5'd0;
      ovr_event   <= 1'b0;
      window_done <= 1'b0;
    end else begin
      mon_valid   <= stage[4] & mon_en;
      mon_index   <= sample[4:0];
      ovr_event   <= stage[4] & adc_over;
      window_done <= stage[6] & last_sample;
    end
  end

  assign mon_data = diff_q;

endmodule
