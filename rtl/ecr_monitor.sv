// ============================================================================
// ecr_monitor.sv : echo monitor repeater registers along the corridor
// ============================================================================

module ecr_monitor (
  input  logic        clk,
  input  logic        rst_n,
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

  // Two stages, placed west and east of the corridor midpoint
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      west_index <= 5'd0;
      west_data  <= 16'd0;
      out_valid  <= 1'b0;
      out_index  <= 5'd0;
      out_data   <= 16'd0;
    end else begin
      west_valid <= in_valid;
      west_index <= in_index;
      west_data  <= in_data;
      out_valid  <= west_valid;
      out_index  <= west_index;
      out_data   <= west_data;
    end
  end

endmodule
