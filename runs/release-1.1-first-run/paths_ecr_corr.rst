.. Written by flow/path_excerpt.py from build/signoff/ecr_corr; do not edit.

func, setup, fast_1p32V_m40C

- +3.004 ns: rst_n (input port clocked by core_clk) to u_result.group_result[26]$_DFF_PN0_
  largest delays: fanout745/X (sg13g2_buf_1) 0.371, place1930/X (sg13g2_buf_16) 0.238, place1919/X (sg13g2_buf_1) 0.164
- +3.004 ns: rst_n (input port clocked by core_clk) to u_result.group_result[2]$_DFF_PN0_
  largest delays: fanout745/X (sg13g2_buf_1) 0.371, place1930/X (sg13g2_buf_16) 0.238, place1919/X (sg13g2_buf_1) 0.164
- +3.004 ns: rst_n (input port clocked by core_clk) to u_result.group_result[28]$_DFF_PN0_
  largest delays: fanout745/X (sg13g2_buf_1) 0.371, place1930/X (sg13g2_buf_16) 0.238, place1919/X (sg13g2_buf_1) 0.164

func, setup, slow_1p08V_125C

- +1.090 ns: rst_n (input port clocked by core_clk) to u_result.group_result[26]$_DFF_PN0_
  largest delays: fanout745/X (sg13g2_buf_1) 1.071, place1930/X (sg13g2_buf_16) 0.554, place1919/X (sg13g2_buf_1) 0.408
- +1.090 ns: rst_n (input port clocked by core_clk) to u_result.group_result[2]$_DFF_PN0_
  largest delays: fanout745/X (sg13g2_buf_1) 1.071, place1930/X (sg13g2_buf_16) 0.554, place1919/X (sg13g2_buf_1) 0.408
- +1.090 ns: rst_n (input port clocked by core_clk) to u_result.group_result[28]$_DFF_PN0_
  largest delays: fanout745/X (sg13g2_buf_1) 1.071, place1930/X (sg13g2_buf_16) 0.554, place1919/X (sg13g2_buf_1) 0.408

func, setup, typ_1p20V_25C

- +2.302 ns: rst_n (input port clocked by core_clk) to u_result.group_result[26]$_DFF_PN0_
  largest delays: fanout745/X (sg13g2_buf_1) 0.634, place1930/X (sg13g2_buf_16) 0.350, place1919/X (sg13g2_buf_1) 0.257
- +2.302 ns: rst_n (input port clocked by core_clk) to u_result.group_result[2]$_DFF_PN0_
  largest delays: fanout745/X (sg13g2_buf_1) 0.634, place1930/X (sg13g2_buf_16) 0.350, place1919/X (sg13g2_buf_1) 0.257
- +2.302 ns: rst_n (input port clocked by core_clk) to u_result.group_result[28]$_DFF_PN0_
  largest delays: fanout745/X (sg13g2_buf_1) 0.634, place1930/X (sg13g2_buf_16) 0.350, place1919/X (sg13g2_buf_1) 0.257

func, hold, fast_1p32V_m40C

- +0.104 ns: u_reference.active_line[65]$_DFF_PN0_ to gen_lane[0].u_lane.quadrature[18]$_DFF_PN0_
  largest delays: u_reference.active_line[65]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.134
- +0.105 ns: gen_lane[15].u_lane.negate[0]$_DFF_PN0_ to gen_lane[15].u_lane.in_phase[6]$_DFF_PN0_
  largest delays: gen_lane[15].u_lane.negate[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.139
- +0.106 ns: u_reference.chip_line[11]$_DFF_PN0_ to gen_lane[6].u_lane.in_phase[1]$_DFF_PN0_
  largest delays: u_reference.chip_line[11]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.136

func, hold, slow_1p08V_125C

- +0.332 ns: u_reference.active_line[65]$_DFF_PN0_ to gen_lane[0].u_lane.quadrature[18]$_DFF_PN0_
  largest delays: u_reference.active_line[65]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.324
- +0.337 ns: smp_data[8] (input port clocked by core_clk) to in_data[8]$_DFF_PN0_
  largest delays: input2415/X (sg13g2_buf_1) 0.118, smp_data[8] (in) 0.007
- +0.340 ns: u_reference.chip_line[11]$_DFF_PN0_ to gen_lane[6].u_lane.in_phase[1]$_DFF_PN0_
  largest delays: u_reference.chip_line[11]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.329

func, hold, typ_1p20V_25C

- +0.183 ns: u_reference.active_line[65]$_DFF_PN0_ to gen_lane[0].u_lane.quadrature[18]$_DFF_PN0_
  largest delays: u_reference.active_line[65]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.198
- +0.188 ns: u_reference.chip_line[11]$_DFF_PN0_ to gen_lane[6].u_lane.in_phase[1]$_DFF_PN0_
  largest delays: u_reference.chip_line[11]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.201
- +0.190 ns: gen_lane[15].u_lane.negate[0]$_DFF_PN0_ to gen_lane[15].u_lane.in_phase[6]$_DFF_PN0_
  largest delays: gen_lane[15].u_lane.negate[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.210

shift, setup, fast_1p32V_m40C

- +27.375 ns: scan_en (input port clocked by scan_clk) to gen_lane[8].u_lane.u_gate_i.u_cell
  largest delays: fanout2150/X (sg13g2_buf_1) 0.192, fanout2151/X (sg13g2_buf_1) 0.182, fanout2163/X (sg13g2_buf_1) 0.167
- +27.375 ns: scan_en (input port clocked by scan_clk) to gen_lane[8].u_lane.u_gate_q.u_cell
  largest delays: fanout2150/X (sg13g2_buf_1) 0.192, fanout2151/X (sg13g2_buf_1) 0.182, fanout2163/X (sg13g2_buf_1) 0.167
- +27.377 ns: scan_en (input port clocked by scan_clk) to gen_lane[9].u_lane.u_gate_i.u_cell
  largest delays: fanout2150/X (sg13g2_buf_1) 0.192, fanout2151/X (sg13g2_buf_1) 0.182, fanout2163/X (sg13g2_buf_1) 0.167

shift, setup, slow_1p08V_125C

- +25.026 ns: scan_en (input port clocked by scan_clk) to gen_lane[8].u_lane.u_gate_i.u_cell
  largest delays: fanout2150/X (sg13g2_buf_1) 0.494, fanout2180/X (sg13g2_buf_1) 0.485, fanout2163/X (sg13g2_buf_1) 0.468
- +25.026 ns: scan_en (input port clocked by scan_clk) to gen_lane[8].u_lane.u_gate_q.u_cell
  largest delays: fanout2150/X (sg13g2_buf_1) 0.494, fanout2180/X (sg13g2_buf_1) 0.485, fanout2163/X (sg13g2_buf_1) 0.468
- +25.028 ns: scan_en (input port clocked by scan_clk) to gen_lane[9].u_lane.u_gate_i.u_cell
  largest delays: fanout2150/X (sg13g2_buf_1) 0.494, fanout2180/X (sg13g2_buf_1) 0.485, fanout2163/X (sg13g2_buf_1) 0.468

shift, setup, typ_1p20V_25C

- +26.515 ns: scan_en (input port clocked by scan_clk) to gen_lane[8].u_lane.u_gate_q.u_cell
  largest delays: fanout2150/X (sg13g2_buf_1) 0.305, fanout2151/X (sg13g2_buf_1) 0.287, fanout2180/X (sg13g2_buf_1) 0.282
- +26.515 ns: scan_en (input port clocked by scan_clk) to gen_lane[8].u_lane.u_gate_i.u_cell
  largest delays: fanout2150/X (sg13g2_buf_1) 0.305, fanout2151/X (sg13g2_buf_1) 0.287, fanout2180/X (sg13g2_buf_1) 0.282
- +26.516 ns: scan_en (input port clocked by scan_clk) to gen_lane[9].u_lane.u_gate_i.u_cell
  largest delays: fanout2150/X (sg13g2_buf_1) 0.305, fanout2151/X (sg13g2_buf_1) 0.287, fanout2180/X (sg13g2_buf_1) 0.282

shift, hold, fast_1p32V_m40C

- +0.060 ns: smp_data[8] (input port clocked by scan_clk) to in_data[8]$_DFF_PN0_
  largest delays: input2415/X (sg13g2_buf_1) 0.047, smp_data[8] (in) 0.003
- +0.067 ns: scan_in[1] (input port clocked by scan_clk) to group_sample[64]$_DFF_PN0_
  largest delays: input2400/X (sg13g2_buf_1) 0.059, scan_in[1] (in) 0.002
- +0.104 ns: u_reference.active_line[65]$_DFF_PN0_ to gen_lane[0].u_lane.quadrature[18]$_DFF_PN0_
  largest delays: u_reference.active_line[65]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.134

shift, hold, slow_1p08V_125C

- +0.237 ns: smp_data[8] (input port clocked by scan_clk) to in_data[8]$_DFF_PN0_
  largest delays: input2415/X (sg13g2_buf_1) 0.118, smp_data[8] (in) 0.007
- +0.278 ns: scan_in[1] (input port clocked by scan_clk) to group_sample[64]$_DFF_PN0_
  largest delays: input2400/X (sg13g2_buf_1) 0.159, scan_in[1] (in) 0.003
- +0.332 ns: u_reference.active_line[65]$_DFF_PN0_ to gen_lane[0].u_lane.quadrature[18]$_DFF_PN0_
  largest delays: u_reference.active_line[65]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.324

shift, hold, typ_1p20V_25C

- +0.132 ns: smp_data[8] (input port clocked by scan_clk) to in_data[8]$_DFF_PN0_
  largest delays: input2415/X (sg13g2_buf_1) 0.072, smp_data[8] (in) 0.004
- +0.149 ns: scan_in[1] (input port clocked by scan_clk) to group_sample[64]$_DFF_PN0_
  largest delays: input2400/X (sg13g2_buf_1) 0.094, scan_in[1] (in) 0.002
- +0.182 ns: u_reference.active_line[65]$_DFF_PN0_ to gen_lane[0].u_lane.quadrature[18]$_DFF_PN0_
  largest delays: u_reference.active_line[65]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.198
