// ============================================================================
// ecr_nco.sv : phase accumulator for the ADC convert clock
// ============================================================================

module ecr_nco #(
  parameter logic [31:0] FREQ_RESET = 32'h022d_c0d1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] freq,
  input  logic        phase_load,
  output logic        tick_next,
  output logic        tick,
  output logic        adc_clk
);

  // The accumulator holds the next phase, one addition ahead of adc_clk, so
  // the tick decision comes from registers and the adder drives no other logic
  logic [31:0] phase_ahead;
  logic        adc_clk_q;

  assign tick_next = ~adc_clk_q & phase_ahead[31];

  // The ping start reloads a fixed phase, so every ping repeats the same
  // sample timing. Adding 0x80000000 only inverts the top bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_ahead <= FREQ_RESET;
      adc_clk_q   <= 1'b0;
      tick        <= 1'b0;
    end else if (phase_load) begin
      phase_ahead <= {~freq[31], freq[30:0]};
      adc_clk_q   <= 1'b1;
      tick        <= tick_next;
    end else begin
      phase_ahead <= phase_ahead + freq;
      adc_clk_q   <= phase_ahead[31];
      tick        <= tick_next;
    end
  end

  assign adc_clk = adc_clk_q;

endmodule
