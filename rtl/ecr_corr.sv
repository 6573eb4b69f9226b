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
  logic                                  clk_broadcast;
  logic [1:0]                            phase;
  logic                                  finish;
  logic                                  line_open;
  logic                                  control_open;
  logic [LANES-1:0]                      lane_chip;
  logic [LANES-1:0]                      lane_active;
  logic [LANES-1:0]                      lane_begin;
  logic [GROUPS-1:0][ACC_BITS-1:0]       group_sample;
  logic [LANES-1:0][RESULT_BITS-1:0]     lane_result;

  // Ends of scan chains 0 and 1, connected by scan insertion
  assign scan_out = '0;

  // Input register
  // It stays on the free clock, since no register of the partition can see a
  // first sample a cycle ahead. It loads valid samples only, so that the
  // broadcast registers behind it can hold between passes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= smp_valid;
      in_first <= smp_valid && smp_first;
      if (smp_valid) begin
        in_data <= smp_data;
      end
    end
  end

  // Broadcast, first level
  // Its gate follows the reference line's, which covers every valid sample and
  // is also open during reset.
  // Every gate here also opens while rst_n is low. In simulation a flop
  // behind a closed gate is reset only by a falling edge of rst_n, and the
  // partition's reset can start low at power-on with no such edge.
  ecr_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (line_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_broadcast)
  );

  always_ff @(posedge clk_broadcast or negedge rst_n) begin
    if (!rst_n) begin
      broadcast <= '0;
    end else begin
      broadcast <= in_data;
    end
  end

  broadcast_hold: assert property (@(posedge clk) disable iff (!rst_n) !line_open |-> in_data == broadcast)
    else $error("broadcast register would change while its gate is closed");

  // Reference code and lane delay line
  ecr_corr_reference #(
    .LANES (LANES)
  ) u_reference (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sample_valid (in_valid),
    .sample_first (in_first),
    .phase        (phase),
    .finish       (finish),
    .line_open    (line_open),
    .control_open (control_open),
    .lane_chip    (lane_chip),
    .lane_active  (lane_active),
    .lane_begin   (lane_begin)
  );

  // Broadcast, second level, one register set per group of eight lanes
  // Every bit, the sign copies included, is a flop of its own, kept apart so
  // that no net drives more than the 16 accumulators of one group.
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    logic                clk_group;
    logic [ACC_BITS-1:0] extended;
    logic [ACC_BITS-1:0] copy;

    assign extended = ACC_BITS'($signed(broadcast));

    ecr_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (control_open | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (clk_group)
    );

    for (genvar b = 0; b < ACC_BITS; b++) begin : gen_bit
      (* keep *)
      always_ff @(posedge clk_group or negedge rst_n) begin
        if (!rst_n) begin
          copy[b] <= 1'b0;
        end else begin
          copy[b] <= extended[b];
        end
      end
    end

    assign group_sample[g] = copy;

    group_hold: assert property (@(posedge clk) disable iff (!rst_n) !control_open |-> extended == copy)
      else $error("group %0d sample register would change while its gate is closed", g);
  end

  // Lanes
  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    ecr_corr_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .control_open (control_open),
      .chip         (lane_chip[k]),
      .active       (lane_active[k]),
      .first        (lane_begin[k]),
      .phase        (phase),
      .sample       (group_sample[k/8]),
      .in_phase     (lane_result[k][RESULT_BITS-1:ACC_BITS]),
      .quadrature   (lane_result[k][ACC_BITS-1:0])
    );

    // No accumulator gate opens once the reference line has stopped, 4 L - 1
    // cycles after the last sample of a stream
    lane_drained: assert property (@(posedge clk) disable iff (!rst_n)
        (u_lane.enable_i || u_lane.enable_q) |-> line_open)
      else $error("lane %0d accumulator gate open after the reference line stopped", k);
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
