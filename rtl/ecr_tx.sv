// ============================================================================
// ecr_tx.sv : m-sequence BPSK transmit drive
// ============================================================================

module ecr_tx
  import ecr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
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

  // Output registers load on the tick edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      sample  <= 10'd0;
      code    <= CODE_SEED;
      tx_p    <= 1'b0;
      tx_n    <= 1'b0;
      tx_en   <= 1'b0;
    end else if (tick_next) begin
      if (ping_start && tx_enable) begin
        running <= 1'b1;
        sample  <= 10'd1;
        code    <= CODE_SEED;
        tx_p    <= drive_p;
        tx_n    <= drive_n;
        tx_en   <= 1'b1;
      end else if (running && last_sample) begin
        running <= 1'b0;
        tx_p    <= 1'b0;
        tx_n    <= 1'b0;
        tx_en   <= 1'b0;
      end else if (running) begin
        sample  <= sample + 10'd1;
        tx_p    <= drive_p;
        tx_n    <= drive_n;
        if (sample[2:0] == 3'd7) begin
          code <= {code[5:0], code[6] ^ code[5]};
        end
      end
    end
  end

  assign tx_busy = running;

endmodule
