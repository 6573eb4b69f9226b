// ============================================================================
// ecr_clock_mux.sv : test clock select
// ============================================================================

module ecr_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  // Kit cell instantiated by hand so that synthesis keeps one known mux on the clock
  sg13g2_mux2_1 u_cell (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (select),
    .X  (clk_out)
  );

endmodule
