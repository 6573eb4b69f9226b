// ============================================================================
// xprop_tb.sv : unknown values on the chip outputs around reset
// ============================================================================

`timescale 1ns / 1ps

module xprop_tb;

  localparam real PERIOD_NS    = 8.51;
  localparam real RESET_AT_NS  = 1.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  RUN_CYCLES   = 640;

  logic        clk      = 1'b0;
  logic        rst_n    = 1'b1;
  logic [11:0] adc_data = 12'h800;

  wire         adc_clk;
  wire         tx_p;
  wire         tx_n;
  wire         tx_en;
  wire  [7:0]  host_data;
  wire         host_valid;
  wire         host_frame;
  wire         host_irq;
  wire         host_clk;
  wire         spi_miso;

  frontage_ecr dut (
    .adc_data   (adc_data),
    .adc_ovr    (1'b0),
    .adc_clk    (adc_clk),
    .tx_p       (tx_p),
    .tx_n       (tx_n),
    .tx_en      (tx_en),
    .host_data  (host_data),
    .host_valid (host_valid),
    .host_frame (host_frame),
    .host_irq   (host_irq),
    .host_clk   (host_clk),
    .spi_sck    (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .rst_n      (rst_n),
    .clk        (clk),
    .test_mode  (1'b0),
    .scan_en    (1'b0)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // Every control output comes from a register with an asynchronous reset,
  // so reset has acted at the first clock edge after rst_n falls. From that
  // edge on, both edges of every cycle are checked, through the reset pulse,
  // the synchroniser's release and template initialisation.
  localparam int OUTPUTS = 10;

  logic        checking = 1'b0;
  int          cycle    = 0;
  int          failures = 0;
  int          checks   = 0;
  logic [OUTPUTS-1:0] reported = '0;

  // Template initialisation is tracked to show that the run covers it
  logic        init_seen = 1'b0;
  int          init_done = -1;

  function automatic string output_name(input int index);
    case (index)
      0: return "adc_clk";
      1: return "tx_p";
      2: return "tx_n";
      3: return "tx_en";
      4: return "host_clk";
      5: return "host_valid";
      6: return "host_frame";
      7: return "host_irq";
      8: return "host_data";
      default: return "spi_miso";
    endcase
  endfunction

  task automatic check_outputs(input string edge_name);
    logic [OUTPUTS-1:0] unknown;
    unknown = {$isunknown(spi_miso), $isunknown(host_data), $isunknown(host_irq),
               $isunknown(host_frame), $isunknown(host_valid), $isunknown(host_clk),
               $isunknown(tx_en), $isunknown(tx_n), $isunknown(tx_p), $isunknown(adc_clk)};
    checks++;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i]) begin
        failures++;
        if (!reported[i]) begin
          reported[i] = 1'b1;
          $display("xprop: %s unknown at the %s edge of cycle %0d (%0.3f ns, rst_n %b)",
                   output_name(i), edge_name, cycle, $realtime, rst_n);
        end
      end
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (checking) check_outputs("rising");
    if (dut.u_core.init_busy === 1'b1) init_seen = 1'b1;
    if (dut.u_core.init_busy === 1'b0 && init_seen && init_done < 0) init_done = cycle;
  end

  always @(negedge clk) begin
    if (checking) check_outputs("falling");
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int release_cycle;
  int unknown_map_bits;

  initial begin
    #(RESET_AT_NS);
    rst_n = 1'b0;
    @(posedge clk);
    checking = 1'b1;

    repeat (RESET_CYCLES - 1) @(posedge clk);
    #(PERIOD_NS / 4);
    rst_n = 1'b1;
    release_cycle = cycle;

    repeat (RUN_CYCLES) @(posedge clk);
    #(PERIOD_NS / 4);
    check_outputs("final");

    // The map read registers load only in the cycle after a read of their
    // macro, so no read in this run leaves them at their reset value.
    unknown_map_bits = 0;
    for (int i = 0; i < 256; i++) begin
      if ($isunknown(dut.u_core.map_rd_q[i])) unknown_map_bits++;
    end

    $display("xprop: reset from %0.1f ns for %0d cycles, released after cycle %0d, run to cycle %0d",
             RESET_AT_NS, RESET_CYCLES, release_cycle, cycle);
    $display("xprop: template initialisation done at cycle %0d", init_done);
    $display("xprop: %0d of 256 map read register bits unknown at the end", unknown_map_bits);
    $display("xprop: %0d edges checked, %0d unknown output values", checks, failures);
    if (init_done < 0) begin
      $display("xprop: FAIL, template initialisation did not finish in the run");
    end else if (failures > 0) begin
      $display("xprop: FAIL");
    end else begin
      $display("xprop: PASS");
    end
    $finish;
  end

endmodule
