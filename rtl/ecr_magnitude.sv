// ============================================================================
// ecr_magnitude.sv : lane result magnitude and map write
// ============================================================================

module ecr_magnitude #(
  parameter int LANES = ecr_pkg::ECR_LANES
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            pass_start,
  input  logic [2:0]                      hyp,
  input  logic [10:0]                     l0,
  input  logic [10:0]                     n_bins,
  input  logic [3:0]                      mag_shift,
  input  logic                            res_valid,
  input  logic [ecr_pkg::RESULT_BITS-1:0] res_data,
  output logic [3:0]                      map_en,
  output logic [8:0]                      map_addr,
  output logic [63:0]                     map_wdata,
  output logic [63:0]                     map_wmask,
  output logic                            pass_done
);

  localparam int ACC_BITS  = ecr_pkg::ACC_BITS;
  localparam int MAG_BITS  = ecr_pkg::MAG_BITS;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int SUM_BITS  = ACC_BITS + 2;

  logic [2:0]           row;
  logic [10:0]          bin;
  logic [10:0]          bin_limit;
  logic [3:0]           shift;
  logic [LANE_BITS-1:0] lane;
  logic [ACC_BITS-1:0]  in_phase;
  logic [ACC_BITS-1:0]  quadrature;

  assign in_phase = res_data[2*ACC_BITS-1:ACC_BITS];
  assign quadrature = res_data[ACC_BITS-1:0];

  // Pass context and bin count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
      bin <= '0;
      bin_limit <= '0;
      shift <= '0;
      lane <= '0;
    end else begin
      if (pass_start) begin
        row <= hyp;
        bin <= l0;
        bin_limit <= n_bins;
        shift <= mag_shift;
        lane <= '0;
      end else if (res_valid) begin
        bin <= bin + 1'b1;
        lane <= lane + 1'b1;
      end
    end
  end

  // Absolute values
  logic                a_valid;
  logic                a_last;
  logic [10:0]         a_bin;
  logic [ACC_BITS-1:0] a_abs_i;
  logic [ACC_BITS-1:0] a_abs_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_last <= 1'b0;
      a_bin <= '0;
      a_abs_i <= '0;
      a_abs_q <= '0;
    end else begin
      a_valid <= res_valid;
      a_last <= res_valid && (lane == LANE_BITS'(LANES - 1));
      a_bin <= bin;
      a_abs_i <= in_phase[ACC_BITS-1] ? -in_phase : in_phase;
      a_abs_q <= quadrature[ACC_BITS-1] ? -quadrature : quadrature;
    end
  end

  // Larger and smaller
  logic                b_valid;
  logic                b_last;
  logic [10:0]         b_bin;
  logic [ACC_BITS-1:0] b_max;
  logic [ACC_BITS-1:0] b_min;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_last <= 1'b0;
      b_bin <= '0;
      b_max <= '0;
      b_min <= '0;
    end else begin
      b_valid <= a_valid;
      b_last <= a_last;
      b_bin <= a_bin;
      if (a_abs_i > a_abs_q) begin
        b_max <= a_abs_i;
        b_min <= a_abs_q;
      end else begin
        b_max <= a_abs_q;
        b_min <= a_abs_i;
      end
    end
  end

  // max + 3/8 min
  logic                c_valid;
  logic                c_last;
  logic [10:0]         c_bin;
  logic [SUM_BITS-1:0] c_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_last <= 1'b0;
      c_bin <= '0;
      c_sum <= '0;
    end else begin
      c_valid <= b_valid;
      c_last <= b_last;
      c_bin <= b_bin;
      c_sum <= SUM_BITS'(b_max) + SUM_BITS'(b_min >> 2) + SUM_BITS'(b_min >> 3);
    end
  end

  // Scale, clamp and map write. The map port registers beside the macros
  // present each write one cycle after map_en, so pass_done follows a cycle
  // later too.
  logic [SUM_BITS-1:0] scaled;
  logic [MAG_BITS-1:0] magnitude;
  logic [MAG_BITS-1:0] value;
  logic [1:0]          column;
  logic                last_write;

  always_comb begin
    scaled = c_sum >> shift;
    if (scaled > SUM_BITS'(16'hFFFF)) begin
      magnitude = 16'hFFFF;
    end else begin
      magnitude = scaled[MAG_BITS-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_en <= '0;
      map_addr <= '0;
      value <= '0;
      column <= '0;
      last_write <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      map_en <= '0;
      if (c_valid && (c_bin < bin_limit)) begin
        map_en[row[2:1]] <= 1'b1;
      end
      map_addr <= {row[0], c_bin[9:2]};
      value <= magnitude;
      column <= c_bin[1:0];
      last_write <= c_valid && c_last;
      pass_done <= last_write;
    end
  end

  // Write data and lane mask
  always_comb begin
    map_wdata = {4{value}};
    // A shift, because Yosys writes a variable part-select back with a
    // negative index that Verilator misreads
    map_wmask = 64'hffff << {column, 4'b0000};
  end

endmodule
