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

  logic                               start_delayed;
  logic                               reading;
  logic [LANES-1:0]                   lane_select;
  logic [LANES-1:0]                   token_in;
  logic [LANES-1:0]                   token_load;
  logic [LANES-1:0]                   token_next;
  logic                               token_open;
  logic                               clk_token;
  logic [GROUPS-1:0]                  advance;
  logic [1:0]                         read_step;
  logic                               capture;
  logic                               capture_delayed;
  logic [GROUPS-1:0]                  group_select;
  logic                               clk_group;
  logic                               clk_output;
  logic [GROUPS-1:0][RESULT_BITS-1:0] group_result;
  logic [RESULT_BITS-1:0]             output_next;

  // Read sequence
  // Lane 0 holds its final sums two cycles after start, and every later lane
  // finishes exactly four cycles after the one before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delayed <= 1'b0;
      reading <= 1'b0;
      read_step <= 2'd0;
      capture_delayed <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      start_delayed <= start;
      if (start_delayed) begin
        reading <= 1'b1;
        read_step <= 2'd0;
      end else if (reading) begin
        read_step <= read_step + 1'b1;
        if ((read_step == 2'd3) && lane_select[LANES-1]) begin
          reading <= 1'b0;
        end
      end
      capture_delayed <= capture;
      res_valid <= capture_delayed;
    end
  end

  // Lane token
  // A one-hot token walks the lanes so that each select bit drives only its
  // own lane's result bits. It leaves the last lane at the end of a readout,
  // so the line is empty between passes. The shift enable is kept as one flop
  // for each group of eight lanes to bound its fanout.
  for (genvar g = 0; g < GROUPS; g++) begin : gen_advance
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        advance[g] <= 1'b0;
      end else begin
        advance[g] <= reading && (read_step == 2'd2);
      end
    end
  end

  // The start of a readout also clears the lanes behind the token. A
  // simulated reset with no falling edge clears only registers that see a
  // clock edge, and the gated token line sees none until its first readout.
  assign token_in = {lane_select[LANES-2:0] & {(LANES-1){!start_delayed}}, start_delayed};

  for (genvar k = 0; k < LANES; k++) begin : gen_token
    assign token_load[k] = advance[k/8] || start_delayed;
    assign token_next[k] = token_load[k] ? token_in[k] : lane_select[k];
  end

  // Token clock gate
  assign token_open = start_delayed || advance[0];

  // Every gate here also opens while rst_n is low. In simulation a flop
  // behind a closed gate is reset only by a falling edge of rst_n, and the
  // partition's reset can start low at power-on with no such edge.
  ecr_clock_gate u_gate_token (
    .clk         (clk),
    .enable      (token_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_token)
  );

  always_ff @(posedge clk_token or negedge rst_n) begin
    if (!rst_n) begin
      lane_select <= '0;
    end else begin
      lane_select <= token_next;
    end
  end

  token_hold: assert property (@(posedge clk) disable iff (!rst_n) !token_open |-> token_next == lane_select)
    else $error("lane token would change while its gate is closed");

  assign capture = reading && (read_step == 2'd0);

  // Result register clock gates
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
    localparam int FIRST = 8 * g;
    localparam int SIZE  = (LANES - FIRST < 8) ? (LANES - FIRST) : 8;

    logic [RESULT_BITS-1:0] member_any;

    always_comb begin
      member_any = '0;
      for (int m = 0; m < SIZE; m++) begin
        member_any = member_any | (lane_result[FIRST+m] & {RESULT_BITS{lane_select[FIRST+m]}});
      end
    end

    always_ff @(posedge clk_group or negedge rst_n) begin
      if (!rst_n) begin
        group_result[g] <= '0;
      end else begin
        group_result[g] <= member_any;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_select[g] <= 1'b0;
      end else begin
        group_select[g] <= |lane_select[FIRST +: SIZE];
      end
    end
  end

  // Group select
  always_comb begin
    output_next = '0;
    for (int g = 0; g < GROUPS; g++) begin
      output_next = output_next | (group_result[g] & {RESULT_BITS{group_select[g]}});
    end
  end

  always_ff @(posedge clk_output or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= '0;
    end else begin
      res_data <= output_next;
    end
  end

endmodule
