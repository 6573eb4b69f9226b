// ============================================================================
// ecr_corr_result.sv : lane result readout, one lane every four cycles
// ============================================================================

module ecr_corr_result #(
  parameter int LANES = ecr_pkg::ECR_LANES
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      start,
  input  logic [LANES-1:0][ecr_pkg::RESULT_BITS-1:0] lane_result,
  output logic                                      res_valid,
  output logic [ecr_pkg::RESULT_BITS-1:0]           res_data
);

  localparam int RESULT_BITS = ecr_pkg::RESULT_BITS;
  localparam int GROUPS      = (LANES + 7) / 8;
  localparam int LANE_BITS   = $clog2(LANES);
  localparam int GROUP_BITS  = (GROUPS > 1) ? $clog2(GROUPS) : 1;

  logic                                   start_delayed;
  logic                                   reading;
  logic [LANE_BITS-1:0]                   read_lane;
  logic [1:0]                             read_step;
  logic                                   capture;
  logic                                   capture_delayed;
  logic [GROUP_BITS-1:0]                  read_group;
  logic                                   clk_group;
  logic                                   clk_output;
  logic [GROUPS-1:0][RESULT_BITS-1:0]     group_result;

  // Lane sequence
  // Lane 0 holds its final sums two cycles after start. Every later lane
  // finishes exactly four cycles after the one before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delayed <= 1'b0;
      reading <= 1'b0;
      read_lane <= '0;
      read_step <= 2'd0;
      capture_delayed <= 1'b0;
      read_group <= '0;
      res_valid <= 1'b0;
    end else begin
      start_delayed <= start;
      if (start_delayed) begin
        reading <= 1'b1;
        read_lane <= '0;
        read_step <= 2'd0;
      end else if (reading) begin
        read_step <= read_step + 1'b1;
        if (read_step == 2'd3) begin
          read_lane <= read_lane + 1'b1;
          if (read_lane == LANE_BITS'(LANES - 1)) begin
            reading <= 1'b0;
          end
        end
      end
      capture_delayed <= capture;
      read_group <= GROUP_BITS'(read_lane >> 3);
      res_valid <= capture_delayed;
    end
  end

  assign capture = reading && (read_step == 2'd0);

  // Clock gates
  ecr_clock_gate u_gate_group (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (clk_group)
  );

  ecr_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (capture_delayed),
    .test_enable (scan_en),
    .gated_clk   (clk_output)
  );

  // Lane select within each group of eight
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    localparam int SIZE = (LANES - 8 * g < 8) ? (LANES - 8 * g) : 8;

    logic [7:0][RESULT_BITS-1:0] member;

    for (genvar m = 0; m < 8; m++) begin : gen_member
      if (m < SIZE) begin : gen_used
        assign member[m] = lane_result[8*g+m];
      end else begin : gen_unused
        assign member[m] = '0;
      end
    end

    always_ff @(posedge clk_group or negedge rst_n) begin
      if (!rst_n) begin
        group_result[g] <= '0;
      end else begin
        group_result[g] <= member[read_lane[2:0]];
      end
    end
  end

  // Group select
  always_ff @(posedge clk_output or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= '0;
    end else begin
      res_data <= group_result[read_group];
    end
  end

endmodule
