// ============================================================================
// read_hold_monitor.sv : read_addr steady before each read_hold load
// ============================================================================

`timescale 1ns / 1ps

module read_hold_monitor #(
  parameter int   HOLD_BITS     = 16,
  parameter int   ADDR_BITS     = 7,
  parameter logic ENABLE_ACTIVE = 1'b1
) (
  input logic [HOLD_BITS-1:0] clock_pins,
  input logic [HOLD_BITS-1:0] reset_pins,
  input logic [HOLD_BITS-1:0] hold_q,
  input logic                 load_enable,
  input logic [ADDR_BITS-1:0] read_addr
);

  localparam int EXAMPLES = 80;

  int examples = 0;

  // --------------------------------------------------------------------------
  // One checker a read_hold clock pin
  // --------------------------------------------------------------------------

  // Every value is taken as the edge's processes see it, before the
  // nonblocking updates of that time step, as a flop on the pin samples.

  for (genvar bit_index = 0; bit_index < HOLD_BITS; bit_index++) begin : g_bit
    logic [ADDR_BITS-1:0] previous;
    logic [ADDR_BITS-1:0] before_previous;
    logic                 last_q;
    logic                 last_reset;
    logic                 last_enable;
    int                   edges       = 0;
    int                   loads       = 0;
    int                   unchecked   = 0;
    int                   violations  = 0;
    int                   unexplained = 0;

    always @(posedge clock_pins[bit_index]) begin
      if (reset_pins[bit_index] && load_enable == ENABLE_ACTIVE) begin
        if (edges < 2) begin
          unchecked++;
        end else begin
          loads++;
          if (read_addr != previous || read_addr != before_previous) begin
            violations++;
            if (examples < EXAMPLES) begin
              examples++;
              $display("read_hold_monitor: violation at %0.3f ns, read_hold[%0d] loads, read_addr %02h, %02h and %02h at this and the two earlier core edges",
                       $realtime, bit_index, read_addr, previous, before_previous);
            end
          end
        end
      end

      // A bank that changes without a load means the enable is not the one
      if (edges > 0 && last_reset && reset_pins[bit_index] && last_enable != ENABLE_ACTIVE
          && hold_q[bit_index] != last_q)
        unexplained++;

      before_previous = previous;
      previous        = read_addr;
      last_q          = hold_q[bit_index];
      last_reset      = reset_pins[bit_index];
      last_enable     = load_enable;
      edges++;
    end

    final
      $display("read_hold_monitor: bit %0d loads %0d unchecked %0d violations %0d unexplained %0d",
               bit_index, loads, unchecked, violations, unexplained);
  end

endmodule
