library (block_slow) {
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00100,  0.02340");
  }
  cell ("block") {
    pin("data_in") {
      direction : input;
      capacitance : 0.0023;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("0.12000");
        }
      }
    }
  }
}
