// ============================================================================
// ecr_monitor.sv : echo monitor repeater registers along the corridor
// ============================================================================

module ecr_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [4:0]  in_index,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [4:0]  out_index,
  output logic [15:0] out_data
);

  logic        west_valid;
  logic [4:0]  west_index;
  logic [15:0] west_data;

  // Two stages, placed west and east of the corridor midpoint. The index
  // and data of each stage load only with its valid, which the host also
  // requires before it takes them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      west_valid <= in_valid;
      out_valid  <= west_valid;
    end
  end

  // West stage
  logic [20:0] west_next;
  logic        west_clk;

  assign west_next = in_valid ? {in_index, in_data} : {west_index, west_data};

  // Every gate here also opens while rst_n is low. In simulation a flop
  // behind a closed gate is reset only by a falling edge of rst_n, and the
  // core reset can start low at power-on with no such edge.
  ecr_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (in_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  always_ff @(posedge west_clk or negedge rst_n) begin
    if (!rst_n) begin
      west_index <= 5'd0;
      west_data  <= 16'd0;
    end else begin
      {west_index, west_data} <= west_next;
    end
  end

  west_hold: assert property (@(posedge clk) disable iff (!rst_n) !in_valid |-> west_next == {west_index, west_data})
    else $error("west monitor stage would change while its gate is closed");

  // East stage
  logic [20:0] east_next;
  logic        east_clk;

  assign east_next = west_valid ? {west_index, west_data} : {out_index, out_data};

  ecr_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (west_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge east_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_index <= 5'd0;
      out_data  <= 16'd0;
    end else begin
      {out_index, out_data} <= east_next;
    end
  end

  east_hold: assert property (@(posedge clk) disable iff (!rst_n) !west_valid |-> east_next == {out_index, out_data})
    else $error("east monitor stage would change while its gate is closed");

endmodule
