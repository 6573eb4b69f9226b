// ============================================================================
// ecr_capture.sv : ADC capture, background subtraction and template update
// ============================================================================

module ecr_capture (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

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
  logic [8:0] init_addr_next;
  logic       init_active;
  logic       init_clk;

  assign init_addr_next = init_active ? init_addr + 9'd1 : init_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b1;
    end else if (init_active && init_addr == 9'd511) begin
      init_active <= 1'b0;
    end
  end

  // Every gate here also opens while rst_n is low. In simulation a flop
  // behind a closed gate is reset only by a falling edge of rst_n, and the
  // core reset can start low at power-on with no such edge.
  ecr_clock_gate u_init_gate (
    .clk         (clk),
    .enable      (init_active | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (init_clk)
  );

  always_ff @(posedge init_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_addr <= 9'd0;
    end else begin
      init_addr <= init_addr_next;
    end
  end

  init_hold: assert property (@(posedge clk) disable iff (!rst_n) !init_active |-> init_addr_next == init_addr)
    else $error("template initialisation address would change while its gate is closed");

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
  // The index returns to 0 after the last sample of the window rather than
  // at the ping start, so that its gate opens on stage 7 alone and needs no
  // input from the sequencer. Only rst_n ends a ping early.
  logic [12:0] sample_next;
  logic [1:0]  win_macro_next;
  logic [8:0]  win_word_next;
  logic        sample_clk;

  always_comb begin
    sample_next    = sample;
    win_macro_next = win_macro;
    win_word_next  = win_word;
    if (stage[7] && last_sample) begin
      sample_next    = 13'd0;
      win_macro_next = 2'd0;
      win_word_next  = 9'd0;
    end else if (stage[7]) begin
      sample_next = sample + 13'd1;
      if (sample[1:0] == 2'd3) begin
        if (win_macro == 2'd2) begin
          win_macro_next = 2'd0;
          win_word_next  = win_word + 9'd1;
        end else begin
          win_macro_next = win_macro + 2'd1;
        end
      end
    end
  end

  ecr_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (stage[7] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample    <= 13'd0;
      win_macro <= 2'd0;
      win_word  <= 9'd0;
    end else begin
      sample    <= sample_next;
      win_macro <= win_macro_next;
      win_word  <= win_word_next;
    end
  end

  sample_hold: assert property (@(posedge clk) disable iff (!rst_n)
      !stage[7] |-> {sample_next, win_macro_next, win_word_next} == {sample, win_macro, win_word})
    else $error("sample index would change while its gate is closed");

  sample_start: assert property (@(posedge clk) disable iff (!rst_n)
      ping_start |-> {sample, win_macro, win_word} == '0)
    else $error("a ping starts with the sample index away from 0");

  // --------------------------------------------------------------------------
  // Template read
  // --------------------------------------------------------------------------

  logic [63:0] tpl_read [3];
  logic [15:0] tpl_value;
  logic [63:0] tpl_word;
  logic [2:0]  sample_macro;

  always_comb begin
    sample_macro = 3'b000;
    sample_macro[sample[12:11]] = 1'b1;
  end

  // Read registers take DOUT directly, one gate beside each macro. DOUT
  // moves only after a read, which is issued in stage 1, so each register
  // loads in stage 2 of the samples of its macro and holds otherwise.
  for (genvar m = 0; m < 3; m++) begin : gen_tpl_read
    logic [63:0] read_q;
    logic        load;
    logic        read_clk;

    assign load = stage[2] & sample_macro[m];

    ecr_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_q <= 64'd0;
      end else begin
        read_q <= tpl_rdata[64*m +: 64];
      end
    end

    assign tpl_read[m] = read_q;

    read_hold: assert property (@(posedge clk) disable iff (!rst_n) tpl_en[m] && !tpl_write |=> load)
      else $error("template read register %0d would miss a read while its gate is closed", m);
  end

  always_comb begin
    case (sample[12:11])
      2'd1:    tpl_word = tpl_read[1];
      2'd2:    tpl_word = tpl_read[2];
      default: tpl_word = tpl_read[0];
    endcase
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
  logic [15:0]        diff_q;
  logic signed [17:0] update_q;
  logic               update_en_q;
  logic signed [17:0] update_step_q;
  logic [15:0]        template_new;

  // Local copy of the update shift, taken with the template value. The
  // sequencer's setting changes only when a ping is armed, so the copy is
  // exact during the capture, and the shift and dither mask start from a
  // register here.
  logic [2:0] tpl_shift_local;
  logic [7:0] dither_mask;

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

  // Shift by k = tpl_shift_local + 1, as a fixed step of one and a step of 0 to 7
  assign update_step  = (update_q >>> 1) >>> tpl_shift_local;
  assign template_sum = $signed({2'b00, tpl_value}) + update_step_q;

  // Stage 3: template value and update shift
  logic [15:0] tpl_value_next;
  logic [2:0]  tpl_shift_next;
  logic [7:0]  dither_mask_next;
  logic        stage3_clk;

  assign tpl_value_next   = stage[3] ? tpl_word[16*sample[1:0] +: 16] : tpl_value;
  assign tpl_shift_next   = stage[3] ? tpl_shift : tpl_shift_local;
  assign dither_mask_next = stage[3] ? ~(8'hfe << tpl_shift) : dither_mask;

  ecr_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage[3] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      tpl_value       <= 16'd0;
      tpl_shift_local <= 3'd0;
      dither_mask     <= 8'h01;
    end else begin
      tpl_value       <= tpl_value_next;
      tpl_shift_local <= tpl_shift_next;
      dither_mask     <= dither_mask_next;
    end
  end

  stage3_hold: assert property (@(posedge clk) disable iff (!rst_n)
      !stage[3] |-> {tpl_value_next, tpl_shift_next, dither_mask_next} == {tpl_value, tpl_shift_local, dither_mask})
    else $error("stage 3 registers would change while their gate is closed");

  // Stage 4: difference, update sum, dither step and monitor index
  // The dither LFSR is x^16 + x^14 + x^13 + x^11 + 1, one step per captured sample
  logic [15:0]        dither_next;
  logic [15:0]        diff_next;
  logic signed [17:0] update_next;
  logic               update_en_next;
  logic [4:0]         mon_index_next;
  logic               stage4_clk;

  assign dither_next    = stage[4] ? {dither[14:0], dither[15] ^ dither[13] ^ dither[12] ^ dither[10]} : dither;
  assign diff_next      = stage[4] ? window_value : diff_q;
  assign update_next    = stage[4] ? update_sum : update_q;
  assign update_en_next = stage[4] ? tpl_update_en & ~adc_over : update_en_q;
  assign mon_index_next = stage[4] ? sample[4:0] : mon_index;

  ecr_clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (stage[4] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk or negedge rst_n) begin
    if (!rst_n) begin
      dither      <= 16'hace1;
      diff_q      <= 16'd0;
      update_q    <= 18'sd0;
      update_en_q <= 1'b0;
      mon_index   <= 5'd0;
    end else begin
      dither      <= dither_next;
      diff_q      <= diff_next;
      update_q    <= update_next;
      update_en_q <= update_en_next;
      mon_index   <= mon_index_next;
    end
  end

  stage4_hold: assert property (@(posedge clk) disable iff (!rst_n)
      !stage[4] |-> {dither_next, diff_next, update_next, update_en_next, mon_index_next}
                    == {dither, diff_q, update_q, update_en_q, mon_index})
    else $error("stage 4 registers would change while their gate is closed");

  // Stage 5: update step
  logic signed [17:0] update_step_next;
  logic               stage5_clk;

  assign update_step_next = stage[5] ? update_step : update_step_q;

  ecr_clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (stage[5] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_step_q <= 18'sd0;
    end else begin
      update_step_q <= update_step_next;
    end
  end

  stage5_hold: assert property (@(posedge clk) disable iff (!rst_n) !stage[5] |-> update_step_next == update_step_q)
    else $error("update step would change while its gate is closed");

  // Stage 6: new template value, clamped to 0..65535
  logic [15:0] template_next;
  logic        stage6_clk;

  always_comb begin
    template_next = template_new;
    if (stage[6]) begin
      if (template_sum < 18'sd0) begin
        template_next = 16'h0000;
      end else if (template_sum > 18'sd65535) begin
        template_next = 16'hffff;
      end else begin
        template_next = template_sum[15:0];
      end
    end
  end

  ecr_clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (stage[6] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  always_ff @(posedge stage6_clk or negedge rst_n) begin
    if (!rst_n) begin
      template_new <= 16'd0;
    end else begin
      template_new <= template_next;
    end
  end

  stage6_hold: assert property (@(posedge clk) disable iff (!rst_n) !stage[6] |-> template_next == template_new)
    else $error("new template value would change while its gate is closed");

  // --------------------------------------------------------------------------
  // Template port
  // --------------------------------------------------------------------------

  logic [63:0] lane_mask;

  always_comb begin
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
      ovr_event   <= 1'b0;
      window_done <= 1'b0;
    end else begin
      mon_valid   <= stage[4] & mon_en;
      ovr_event   <= stage[4] & adc_over;
      window_done <= stage[6] & last_sample;
    end
  end

  assign mon_data = diff_q;

endmodule
