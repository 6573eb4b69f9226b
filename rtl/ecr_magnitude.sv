// ============================================================================
// ecr_magnitude.sv : lane result magnitude and map write
// ============================================================================

module ecr_magnitude #(
  parameter int LANES = ecr_pkg::ECR_LANES
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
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

  logic [ACC_BITS-1:0] in_phase;
  logic [ACC_BITS-1:0] quadrature;

  assign in_phase = res_data[2*ACC_BITS-1:ACC_BITS];
  assign quadrature = res_data[ACC_BITS-1:0];

  // Pass flags
  // The context loads on pass_begin, a cycle after pass_start, so that its
  // gate opens from a flop of this unit. The sequencer holds hyp, l0, n_bins
  // and mag_shift through that cycle, and the first result comes long after.
  logic pass_begin;
  logic pass_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_begin <= 1'b0;
      pass_active <= 1'b0;
    end else begin
      pass_begin <= pass_start;
      if (pass_start) begin
        pass_active <= 1'b1;
      end else if (pass_done) begin
        pass_active <= 1'b0;
      end
    end
  end

  // Pass context
  logic        context_clk;
  logic [2:0]  row;
  logic [10:0] bin_limit;
  logic [3:0]  shift;
  logic [2:0]  row_next;
  logic [10:0] bin_limit_next;
  logic [3:0]  shift_next;

  assign row_next = pass_begin ? hyp : row;
  assign bin_limit_next = pass_begin ? n_bins : bin_limit;
  assign shift_next = pass_begin ? mag_shift : shift;

  // Every gate here also opens while rst_n is low. In simulation a flop
  // behind a closed gate is reset only by a falling edge of rst_n, and the
  // core reset can start low at power-on with no such edge.
  ecr_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (pass_begin | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
      bin_limit <= '0;
      shift <= '0;
    end else begin
      row <= row_next;
      bin_limit <= bin_limit_next;
      shift <= shift_next;
    end
  end

  context_hold: assert property (@(posedge clk) disable iff (!rst_n)
    !pass_begin |-> {row_next, bin_limit_next, shift_next} == {row, bin_limit, shift})
    else $error("pass context would change while its gate is closed");

  // Bin count and absolute values
  // No flop of this unit announces res_valid, so this gate stays open from
  // pass_begin to pass_done, which spans every result of the pass.
  logic                 a_valid;
  logic                 a_last;
  logic                 result_clk;
  logic [10:0]          bin;
  logic [LANE_BITS-1:0] lane;
  logic [10:0]          a_bin;
  logic [ACC_BITS-1:0]  a_abs_i;
  logic [ACC_BITS-1:0]  a_abs_q;
  logic [10:0]          bin_next;
  logic [LANE_BITS-1:0] lane_next;
  logic [10:0]          a_bin_next;
  logic [ACC_BITS-1:0]  a_abs_i_next;
  logic [ACC_BITS-1:0]  a_abs_q_next;

  always_comb begin
    bin_next = bin;
    lane_next = lane;
    a_bin_next = a_bin;
    a_abs_i_next = a_abs_i;
    a_abs_q_next = a_abs_q;
    if (pass_begin) begin
      bin_next = l0;
      lane_next = '0;
    end else if (res_valid) begin
      bin_next = bin + 1'b1;
      lane_next = lane + 1'b1;
    end
    if (res_valid) begin
      a_bin_next = bin;
      a_abs_i_next = in_phase[ACC_BITS-1] ? -in_phase : in_phase;
      a_abs_q_next = quadrature[ACC_BITS-1] ? -quadrature : quadrature;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_last <= 1'b0;
    end else begin
      a_valid <= res_valid;
      a_last <= res_valid && (lane == LANE_BITS'(LANES - 1));
    end
  end

  ecr_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (pass_active | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin <= '0;
      lane <= '0;
      a_bin <= '0;
      a_abs_i <= '0;
      a_abs_q <= '0;
    end else begin
      bin <= bin_next;
      lane <= lane_next;
      a_bin <= a_bin_next;
      a_abs_i <= a_abs_i_next;
      a_abs_q <= a_abs_q_next;
    end
  end

  result_hold: assert property (@(posedge clk) disable iff (!rst_n)
    !pass_active |-> {bin_next, lane_next, a_bin_next, a_abs_i_next, a_abs_q_next}
                     == {bin, lane, a_bin, a_abs_i, a_abs_q})
    else $error("bin count or absolute values would change outside a pass");

  // Larger and smaller
  logic                b_valid;
  logic                b_last;
  logic                larger_clk;
  logic [10:0]         b_bin;
  logic [ACC_BITS-1:0] b_max;
  logic [ACC_BITS-1:0] b_min;
  logic [10:0]         b_bin_next;
  logic [ACC_BITS-1:0] b_max_next;
  logic [ACC_BITS-1:0] b_min_next;

  always_comb begin
    b_bin_next = b_bin;
    b_max_next = b_max;
    b_min_next = b_min;
    if (a_valid) begin
      b_bin_next = a_bin;
      if (a_abs_i > a_abs_q) begin
        b_max_next = a_abs_i;
        b_min_next = a_abs_q;
      end else begin
        b_max_next = a_abs_q;
        b_min_next = a_abs_i;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_last <= 1'b0;
    end else begin
      b_valid <= a_valid;
      b_last <= a_last;
    end
  end

  ecr_clock_gate u_larger_gate (
    .clk         (clk),
    .enable      (a_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (larger_clk)
  );

  always_ff @(posedge larger_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_bin <= '0;
      b_max <= '0;
      b_min <= '0;
    end else begin
      b_bin <= b_bin_next;
      b_max <= b_max_next;
      b_min <= b_min_next;
    end
  end

  larger_hold: assert property (@(posedge clk) disable iff (!rst_n)
    !a_valid |-> {b_bin_next, b_max_next, b_min_next} == {b_bin, b_max, b_min})
    else $error("larger and smaller would change while their gate is closed");

  // max + 3/8 min
  logic                c_valid;
  logic                c_last;
  logic                sum_clk;
  logic [10:0]         c_bin;
  logic [SUM_BITS-1:0] c_sum;
  logic [10:0]         c_bin_next;
  logic [SUM_BITS-1:0] c_sum_next;

  assign c_bin_next = b_valid ? b_bin : c_bin;
  assign c_sum_next = b_valid ? SUM_BITS'(b_max) + SUM_BITS'(b_min >> 2) + SUM_BITS'(b_min >> 3) : c_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_last <= 1'b0;
    end else begin
      c_valid <= b_valid;
      c_last <= b_last;
    end
  end

  ecr_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (b_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      c_bin <= '0;
      c_sum <= '0;
    end else begin
      c_bin <= c_bin_next;
      c_sum <= c_sum_next;
    end
  end

  sum_hold: assert property (@(posedge clk) disable iff (!rst_n)
    !b_valid |-> {c_bin_next, c_sum_next} == {c_bin, c_sum})
    else $error("magnitude sum would change while its gate is closed");

  // Scale, clamp and map write. The map port registers beside the macros
  // present each write one cycle after map_en, so pass_done follows a cycle
  // later too.
  logic [SUM_BITS-1:0] scaled;
  logic [MAG_BITS-1:0] magnitude;
  logic                write_clk;
  logic [MAG_BITS-1:0] value;
  logic [1:0]          column;
  logic                last_write;
  logic [8:0]          map_addr_next;
  logic [MAG_BITS-1:0] value_next;
  logic [1:0]          column_next;

  always_comb begin
    scaled = c_sum >> shift;
    if (scaled > SUM_BITS'(16'hFFFF)) begin
      magnitude = 16'hFFFF;
    end else begin
      magnitude = scaled[MAG_BITS-1:0];
    end
  end

  assign map_addr_next = c_valid ? {row[0], c_bin[9:2]} : map_addr;
  assign value_next = c_valid ? magnitude : value;
  assign column_next = c_valid ? c_bin[1:0] : column;

  // Write enables load on every edge, so that each falls after its write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_en <= '0;
      last_write <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      map_en <= '0;
      if (c_valid && (c_bin < bin_limit)) begin
        map_en[row[2:1]] <= 1'b1;
      end
      last_write <= c_valid && c_last;
      pass_done <= last_write;
    end
  end

  ecr_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (c_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_addr <= '0;
      value <= '0;
      column <= '0;
    end else begin
      map_addr <= map_addr_next;
      value <= value_next;
      column <= column_next;
    end
  end

  write_hold: assert property (@(posedge clk) disable iff (!rst_n)
    !c_valid |-> {map_addr_next, value_next, column_next} == {map_addr, value, column})
    else $error("map write address or data would change while its gate is closed");

  // Write data and lane mask
  always_comb begin
    map_wdata = {4{value}};
    // A shift, because Yosys writes a variable part-select back with a
    // negative index that Verilator misreads
    map_wmask = 64'hffff << {column, 4'b0000};
  end

endmodule
