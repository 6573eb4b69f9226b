// ============================================================================
// ecr_corr_lane.sv : one lag, I and Q accumulators with clock gates
// ============================================================================

module ecr_corr_lane (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         control_open,
  input  logic                         chip,
  input  logic                         active,
  input  logic                         first,
  input  logic [1:0]                   phase,
  input  logic [ecr_pkg::ACC_BITS-1:0] sample,
  output logic [ecr_pkg::ACC_BITS-1:0] in_phase,
  output logic [ecr_pkg::ACC_BITS-1:0] quadrature
);

  localparam int ACC_BITS = ecr_pkg::ACC_BITS;
  localparam int LOW_BITS = ACC_BITS / 2;

  logic [1:0]          negate;
  logic                enable_i;
  logic                enable_q;
  logic [1:0]          take_i;
  logic [1:0]          take_q;
  logic                negate_next;
  logic                enable_i_next;
  logic                enable_q_next;
  logic                take_i_next;
  logic                take_q_next;
  logic                clk_control;
  logic [ACC_BITS-1:0] negate_bits;
  logic [ACC_BITS-1:0] take_i_bits;
  logic [ACC_BITS-1:0] take_q_bits;
  logic                clk_i;
  logic                clk_q;
  logic [ACC_BITS-1:0] operand;
  logic [ACC_BITS-1:0] base;
  logic [ACC_BITS:0]   sum;

  // Accumulator gate enables and adder controls, one cycle ahead of the add
  // Samples 2 and 3 of every four carry the negated carrier, a chip of -1
  // negates again, and the first sample of each accumulator adds to zero.
  always_comb begin
    enable_i_next = active && !phase[0];
    enable_q_next = active && phase[0];
    negate_next = !chip ^ phase[1];
    take_i_next = !first && !phase[0];
    take_q_next = !first && phase[0];
  end

  // Every gate here also opens while rst_n is low. In simulation a flop
  // behind a closed gate is reset only by a falling edge of rst_n, and the
  // partition's reset can start low at power-on with no such edge.
  ecr_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (control_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      enable_i <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      enable_i <= enable_i_next;
      enable_q <= enable_q_next;
    end
  end

  // Each adder control is kept as two flops, one for each half word, to
  // halve its fanout.
  for (genvar h = 0; h < 2; h++) begin : gen_half
    (* keep *)
    always_ff @(posedge clk_control or negedge rst_n) begin
      if (!rst_n) begin
        negate[h] <= 1'b0;
        take_i[h] <= 1'b0;
        take_q[h] <= 1'b0;
      end else begin
        negate[h] <= negate_next;
        take_i[h] <= take_i_next;
        take_q[h] <= take_q_next;
      end
    end
  end

  control_hold: assert property (@(posedge clk) disable iff (!rst_n)
      !control_open |-> {enable_i_next, enable_q_next} == {enable_i, enable_q}
                        && {2{negate_next}} == negate
                        && {2{take_i_next}} == take_i
                        && {2{take_q_next}} == take_q)
    else $error("lane controls would change while their gate is closed");

  always_comb begin
    negate_bits = {{(ACC_BITS-LOW_BITS){negate[1]}}, {LOW_BITS{negate[0]}}};
    take_i_bits = {{(ACC_BITS-LOW_BITS){take_i[1]}}, {LOW_BITS{take_i[0]}}};
    take_q_bits = {{(ACC_BITS-LOW_BITS){take_q[1]}}, {LOW_BITS{take_q[0]}}};
  end

  // Accumulator clock gates
  ecr_clock_gate u_gate_i (
    .clk         (clk),
    .enable      (enable_i),
    .test_enable (scan_en),
    .gated_clk   (clk_i)
  );

  ecr_clock_gate u_gate_q (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (clk_q)
  );

  // Add or subtract
  // I takes even samples and Q odd ones, so the two accumulators share one
  // adder, and only the one whose clock gate is open loads the sum. The
  // subtract is the inverted operand with a carry in, taken from the extra
  // low bit of the sum.
  always_comb begin
    operand = sample ^ negate_bits;
    base = (in_phase & take_i_bits) | (quadrature & take_q_bits);
    sum = {base, 1'b1} + {operand, negate[0]};
  end

  // Accumulators
  always_ff @(posedge clk_i or negedge rst_n) begin
    if (!rst_n) begin
      in_phase <= '0;
    end else begin
      in_phase <= sum[ACC_BITS:1];
    end
  end

  always_ff @(posedge clk_q or negedge rst_n) begin
    if (!rst_n) begin
      quadrature <= '0;
    end else begin
      quadrature <= sum[ACC_BITS:1];
    end
  end

endmodule
