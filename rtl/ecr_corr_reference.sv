// ============================================================================
// ecr_corr_reference.sv : transmit code reference and lane delay line
// ============================================================================

module ecr_corr_reference #(
  parameter int LANES = ecr_pkg::ECR_LANES
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             sample_valid,
  input  logic             sample_first,
  output logic [1:0]       phase,
  output logic             finish,
  output logic             line_open,
  output logic             control_open,
  output logic [LANES-1:0] lane_chip,
  output logic [LANES-1:0] lane_active,
  output logic [LANES-1:0] lane_begin
);

  localparam int REF_SAMPLES = ecr_pkg::REF_SAMPLES;
  localparam int INDEX_BITS  = $clog2(REF_SAMPLES + 1);

  // Lane k reads the entry 4k samples old. Two more entries of the active bit
  // mark the first two samples of the last lane (I and Q start).
  localparam int DEPTH      = 4 * (LANES - 1) + 3;
  localparam int DRAIN_BITS = $clog2(DEPTH + 1);

  logic [INDEX_BITS-1:0] index;
  logic [INDEX_BITS-1:0] index_now;
  logic [INDEX_BITS-1:0] index_next;
  logic [1:0]            quarter;
  logic [1:0]            quarter_now;
  logic [1:0]            quarter_next;
  logic [1:0]            phase_next;
  logic [6:0]            code;
  logic [6:0]            code_now;
  logic [6:0]            code_next;
  logic                  chip_now;
  logic                  active_now;
  logic [DRAIN_BITS-1:0] drain;
  logic                  clk_line;
  logic [DEPTH-1:0]      chip_line;
  logic [DEPTH-1:0]      chip_line_next;
  logic [DEPTH-1:0]      active_line;
  logic [DEPTH-1:0]      active_line_next;

  // Sample index and code state of the incoming sample
  always_comb begin
    index_now = sample_first ? '0 : index;
    quarter_now = sample_first ? 2'd0 : quarter;
    code_now = sample_first ? 7'h7F : code;
    chip_now = code_now[6];
    active_now = sample_valid && (index_now < INDEX_BITS'(REF_SAMPLES));
  end

  // Line drain count
  // The line runs on for DEPTH cycles after the last sample, so that it holds
  // idle entries alone when its clock stops, whatever the stream length.
  // Stopped with the stream, it would leave the last lane active on a frozen
  // sample. The count starts full at reset, because the cleared chip line
  // differs from the generator's first chip.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= DRAIN_BITS'(DEPTH);
    end else if (sample_valid) begin
      drain <= DRAIN_BITS'(DEPTH);
    end else if (drain != '0) begin
      drain <= drain - 1'b1;
    end
  end

  assign line_open = sample_valid || (drain != '0);

  // Registers fed by the line load one cycle behind it. The flag is set at
  // reset, because the lane controls' reset values differ from those that
  // the cleared line asks for.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_open <= 1'b1;
    end else begin
      control_open <= line_open;
    end
  end

  // Every gate here also opens while rst_n is low. In simulation a flop
  // behind a closed gate is reset only by a falling edge of rst_n, and the
  // partition's reset can start low at power-on with no such edge.
  ecr_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_line)
  );

  // Sample counters and m-sequence generator
  always_comb begin
    index_next = index;
    quarter_next = quarter;
    code_next = code;
    phase_next = phase;
    if (sample_valid) begin
      index_next = active_now ? index_now + 1'b1 : index_now;
      quarter_next = quarter_now + 1'b1;
      code_next = code_now;
      if (index_now[2:0] == 3'd7) begin
        code_next = {code_now[5:0], code_now[6] ^ code_now[5]};
      end
      phase_next = quarter_now;
    end
  end

  always_ff @(posedge clk_line or negedge rst_n) begin
    if (!rst_n) begin
      index <= INDEX_BITS'(REF_SAMPLES);
      quarter <= 2'd0;
      code <= 7'h7F;
      phase <= 2'd0;
    end else begin
      index <= index_next;
      quarter <= quarter_next;
      code <= code_next;
      phase <= phase_next;
    end
  end

  count_hold: assert property (@(posedge clk) disable iff (!rst_n)
      !line_open |-> {index_next, quarter_next, code_next, phase_next} == {index, quarter, code, phase})
    else $error("reference counters would change while their gate is closed");

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish <= 1'b0;
    end else begin
      finish <= sample_valid && (index_now == INDEX_BITS'(REF_SAMPLES - 1));
    end
  end

  // Delay line
  // The stream of a pass has no gaps, so one shift per cycle is one shift per
  // sample.
  always_comb begin
    chip_line_next = {chip_line[DEPTH-2:0], chip_now};
    active_line_next = {active_line[DEPTH-2:0], active_now};
  end

  always_ff @(posedge clk_line or negedge rst_n) begin
    if (!rst_n) begin
      chip_line <= '0;
      active_line <= '0;
    end else begin
      chip_line <= chip_line_next;
      active_line <= active_line_next;
    end
  end

  line_hold: assert property (@(posedge clk) disable iff (!rst_n)
      !line_open |-> chip_line_next == chip_line && active_line_next == active_line)
    else $error("reference line would change while its gate is closed");

  // Lane taps
  for (genvar k = 0; k < LANES; k++) begin : gen_tap
    assign lane_chip[k] = chip_line[4*k];
    assign lane_active[k] = active_line[4*k];
    assign lane_begin[k] = active_line[4*k] && !active_line[4*k+2];
  end

endmodule
