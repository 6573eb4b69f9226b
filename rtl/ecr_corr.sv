// ============================================================================
// ecr_corr.sv : correlator partition, lag lanes and result bus
// ============================================================================

module ecr_corr #(
  parameter int LANES = ecr_pkg::ECR_LANES
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            test_mode,
  input  logic [1:0]                      scan_in,
  output logic [1:0]                      scan_out,
  input  logic                            smp_valid,
  input  logic                            smp_first,
  input  logic [ecr_pkg::SAMPLE_BITS-1:0] smp_data,
  output logic                            res_valid,
  output logic [ecr_pkg::RESULT_BITS-1:0] res_data
);

  localparam int SAMPLE_BITS = ecr_pkg::SAMPLE_BITS;
  localparam int ACC_BITS    = ecr_pkg::ACC_BITS;
  localparam int RESULT_BITS = ecr_pkg::RESULT_BITS;
  localparam int GROUPS      = (LANES + 7) / 8;

  logic                                  in_valid;
  logic                                  in_first;
  logic [SAMPLE_BITS-1:0]                in_data;
  logic [SAMPLE_BITS-1:0]                broadcast;
  logic [1:0]                            phase;
  logic                                  finish;
  logic [LANES-1:0]                      lane_chip;
  logic [LANES-1:0]                      lane_active;
  logic [LANES-1:0]                      lane_begin;
  logic [GROUPS-1:0][ACC_BITS-1:0]       group_sample;
  logic [LANES-1:0][RESULT_BITS-1:0]     lane_result;

  // Ends of scan chains 0 and 1, connected by scan insertion
  assign scan_out = '0;

  // Input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= smp_valid;
      in_first <= smp_valid && smp_first;
      in_data <= smp_data;
    end
  end

  // Broadcast, first level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast <= '0;
    end else begin
      broadcast <= in_data;
    end
  end

  // Reference code and lane delay line
  ecr_corr_reference #(
    .LANES (LANES)
  ) u_reference (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_valid (in_valid),
    .sample_first (in_first),
    .phase        (phase),
    .finish       (finish),
    .lane_chip    (lane_chip),
    .lane_active  (lane_active),
    .lane_begin   (lane_begin)
  );

  // Broadcast, second level, one register set per group of eight lanes
  // Every bit, the sign copies included, is a flop of its own, kept apart so
  // that no net drives more than the 16 accumulators of one group.
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    for (genvar b = 0; b < ACC_BITS; b++) begin : gen_bit
      localparam int SOURCE = (b < SAMPLE_BITS) ? b : SAMPLE_BITS - 1;

      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          group_sample[g][b] <= 1'b0;
        end else begin
          group_sample[g][b] <= broadcast[SOURCE];
        end
      end
    end
  end

  // Lanes
  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    ecr_corr_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .chip       (lane_chip[k]),
      .active     (lane_active[k]),
      .first      (lane_begin[k]),
      .phase      (phase),
      .sample     (group_sample[k/8]),
      .in_phase   (lane_result[k][RESULT_BITS-1:ACC_BITS]),
      .quadrature (lane_result[k][ACC_BITS-1:0])
    );
  end

  // Result bus
  ecr_corr_result #(
    .LANES (LANES)
  ) u_result (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (finish),
    .lane_result (lane_result),
    .res_valid   (res_valid),
    .res_data    (res_data)
  );

endmodule
