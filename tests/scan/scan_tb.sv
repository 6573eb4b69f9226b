// ============================================================================
// scan_tb.sv : scan shift through every chain of one netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 4;
`else
  localparam int CHAINS = 2;
`endif

  localparam int  MAX_CYCLES = 65536;
  localparam real PERIOD_NS  = 40.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] chain_in = '0;
  wire  [CHAINS-1:0] chain_out;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];

  // ==========================================================================
  // Netlist under test, held in shift mode
  // ==========================================================================

`ifdef SCAN_TOP
  wire [7:0] host_data;

  frontage_ecr dut (
    .adc_data   ({8'h00, chain_in}),
    .adc_ovr    (1'b0),
    .adc_clk    (),
    .tx_p       (),
    .tx_n       (),
    .tx_en      (),
    .host_data  (host_data),
    .host_valid (),
    .host_frame (),
    .host_irq   (),
    .host_clk   (),
    .spi_sck    (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (),
    .rst_n      (1'b1),
    .clk        (clk),
    .test_mode  (1'b1),
    .scan_en    (1'b1)
  );

  assign chain_out = host_data[3:0];
`else
  ecr_corr dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (chain_in),
    .scan_out  (chain_out),
    .smp_valid (1'b0),
    .smp_first (1'b0),
    .smp_data  (16'h0000),
    .res_valid (),
    .res_data  ()
  );
`endif

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Cycle k drives pattern k ahead of rising edge k and records the chain
  // outputs before that edge, so a chain of L flops returns pattern k - L.
  initial begin
    int    cycles;
    string pattern_file;
    string trace_file;
    int    trace;

    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $fatal(1, "scan_tb: +cycles=N (N <= %0d) is required", MAX_CYCLES);
    end
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "scan_tb: +pattern=FILE and +trace=FILE are required");
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");

    for (int k = 0; k < cycles; k++) begin
      chain_in = pattern[k];
      #(PERIOD_NS / 4);
      $fwrite(trace, "%b %b\n", chain_in, chain_out);
      #(PERIOD_NS / 4);
      clk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;
    end

    $fclose(trace);
    $display("scan_tb: %0d shift cycles on %0d chains", cycles, CHAINS);
    $finish;
  end

endmodule
