// ============================================================================
// ecr_tx.sv : m-sequence BPSK transmit drive
// ============================================================================

module ecr_tx
  import ecr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic tick_next,
  input  logic ping_start,
  input  logic tx_enable,
  output logic tx_busy,
  output logic tx_p,
  output logic tx_n,
  output logic tx_en
);

  localparam logic [6:0] CODE_SEED = 7'h7f;

  logic       running;
  logic [9:0] sample;
  logic [6:0] code;
  logic       chip;
  logic       carrier_on;
  logic       carrier_neg;
  logic       drive_p;
  logic       drive_n;
  logic       last_sample;

  // Sample j of the burst: cos carrier at fs/4 times chip c[j / 8]
  assign chip        = ping_start ? CODE_SEED[6] : code[6];
  assign carrier_on  = ping_start | ~sample[0];
  assign carrier_neg = ~ping_start & sample[1];
  assign drive_p     = carrier_on & (chip ^ carrier_neg);
  assign drive_n     = carrier_on & ~(chip ^ carrier_neg);
  assign last_sample = (sample == 10'(REF_SAMPLES));

  // Output registers load on the tick edge and stay on the core clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      tx_p    <= 1'b0;
      tx_n    <= 1'b0;
      tx_en   <= 1'b0;
    end else if (tick_next) begin
      if (ping_start && tx_enable) begin
        running <= 1'b1;
        tx_p    <= drive_p;
        tx_n    <= drive_n;
        tx_en   <= 1'b1;
      end else if (running && last_sample) begin
        running <= 1'b0;
        tx_p    <= 1'b0;
        tx_n    <= 1'b0;
        tx_en   <= 1'b0;
      end else if (running) begin
        tx_p    <= drive_p;
        tx_n    <= drive_n;
      end
    end
  end

  // Sample and code position, clocked on tick edges only
  logic [9:0] sample_next;
  logic [6:0] code_next;
  logic       position_clk;

  always_comb begin
    sample_next = sample;
    code_next   = code;
    if (tick_next) begin
      if (ping_start && tx_enable) begin
        sample_next = 10'd1;
        code_next   = CODE_SEED;
      end else if (running && !last_sample) begin
        sample_next = sample + 10'd1;
        if (sample[2:0] == 3'd7) begin
          code_next = {code[5:0], code[6] ^ code[5]};
        end
      end
    end
  end

  // Every gate here also opens while rst_n is low. In simulation a flop
  // behind a closed gate is reset only by a falling edge of rst_n, and the
  // core reset can start low at power-on with no such edge.
  ecr_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (tick_next | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= 10'd0;
      code   <= CODE_SEED;
    end else begin
      sample <= sample_next;
      code   <= code_next;
    end
  end

  position_hold: assert property (@(posedge clk) disable iff (!rst_n) !tick_next |-> {sample_next, code_next} == {sample, code})
    else $error("transmit position would change while its gate is closed");

  assign tx_busy = running;

endmodule
