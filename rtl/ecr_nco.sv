// ============================================================================
// ecr_nco.sv : phase accumulator for the ADC convert clock
// ============================================================================

module ecr_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] freq,
  input  logic        phase_load,
  output logic        tick_next,
  output logic        tick,
  output logic        adc_clk
);

  logic [31:0] phase;
  logic [31:0] phase_sum;
  logic [31:0] phase_next;
  logic        adc_clk_q;

  // Next phase
  assign phase_sum = phase + freq;
  assign tick_next = ~adc_clk_q & phase_sum[31];

  // The ping start reloads a fixed phase, so every ping repeats the same sample timing
  assign phase_next = phase_load ? 32'h8000_0000 : phase_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= 32'd0;
      adc_clk_q <= 1'b0;
      tick      <= 1'b0;
    end else begin
      phase     <= phase_next;
      adc_clk_q <= phase_next[31];
      tick      <= tick_next;
    end
  end

  assign adc_clk = adc_clk_q;

endmodule
