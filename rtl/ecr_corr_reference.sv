// ============================================================================
// ecr_corr_reference.sv : transmit code reference and lane delay line
// ============================================================================

module ecr_corr_reference #(
  parameter int LANES = ecr_pkg::ECR_LANES
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sample_valid,
  input  logic             sample_first,
  output logic [1:0]       phase,
  output logic             finish,
  output logic [LANES-1:0] lane_chip,
  output logic [LANES-1:0] lane_active,
  output logic [LANES-1:0] lane_begin
);

  localparam int REF_SAMPLES = ecr_pkg::REF_SAMPLES;
  localparam int INDEX_BITS  = $clog2(REF_SAMPLES + 1);

  // Lane k reads the entry 4k samples old. Two more entries of the active bit
  // mark the first two samples of the last lane (I and Q start).
  localparam int DEPTH = 4 * (LANES - 1) + 3;

  logic [INDEX_BITS-1:0] index;
  logic [INDEX_BITS-1:0] index_now;
  logic [1:0]            quarter;
  logic [1:0]            quarter_now;
  logic [6:0]            code;
  logic [6:0]            code_now;
  logic [6:0]            code_next;
  logic                  chip_now;
  logic                  active_now;
  logic [DEPTH-1:0]      chip_line;
  logic [DEPTH-1:0]      active_line;

  // Sample index and code state of the incoming sample
  always_comb begin
    index_now = sample_first ? '0 : index;
    quarter_now = sample_first ? 2'd0 : quarter;
    code_now = sample_first ? 7'h7F : code;
    chip_now = code_now[6];
    active_now = sample_valid && (index_now < INDEX_BITS'(REF_SAMPLES));
    code_next = code_now;
    if (index_now[2:0] == 3'd7) begin
      code_next = {code_now[5:0], code_now[6] ^ code_now[5]};
    end
  end

  // Sample counters and m-sequence generator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= INDEX_BITS'(REF_SAMPLES);
      quarter <= 2'd0;
      code <= 7'h7F;
      phase <= 2'd0;
      finish <= 1'b0;
    end else begin
      if (sample_valid) begin
        quarter <= quarter_now + 1'b1;
        code <= code_next;
        phase <= quarter_now;
        if (active_now) begin
          index <= index_now + 1'b1;
        end else begin
          index <= index_now;
        end
      end
      finish <= sample_valid && (index_now == INDEX_BITS'(REF_SAMPLES - 1));
    end
  end

  // Delay line, shifted every cycle
  // The stream of a pass has no gaps, so one shift per cycle is one shift per
  // sample, and idle cycles between passes fill the line with inactive entries.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_line <= '0;
      active_line <= '0;
    end else begin
      chip_line <= {chip_line[DEPTH-2:0], chip_now};
      active_line <= {active_line[DEPTH-2:0], active_now};
    end
  end

  // Lane taps
  for (genvar k = 0; k < LANES; k++) begin : gen_tap
    assign lane_chip[k] = chip_line[4*k];
    assign lane_active[k] = active_line[4*k];
    assign lane_begin[k] = active_line[4*k] && !active_line[4*k+2];
  end

endmodule
