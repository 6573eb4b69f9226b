.. Written by flow/path_excerpt.py from build/signoff/ecr_corr; do not edit.

func, setup, fast_1p32V_m40C

- +3.048 ns: rst_n (input port clocked by core_clk) to u_result.group_result[26]$_DFF_PN0_
  largest delays: fanout745/X (sg13g2_buf_1) 0.346, place1930/X (sg13g2_buf_16) 0.224, place1919/X (sg13g2_buf_1) 0.164
- +3.048 ns: rst_n (input port clocked by core_clk) to u_result.group_result[2]$_DFF_PN0_
  largest delays: fanout745/X (sg13g2_buf_1) 0.346, place1930/X (sg13g2_buf_16) 0.224, place1919/X (sg13g2_buf_1) 0.164
- +3.048 ns: rst_n (input port clocked by core_clk) to u_result.group_result[28]$_DFF_PN0_
  largest delays: fanout745/X (sg13g2_buf_1) 0.346, place1930/X (sg13g2_buf_16) 0.224, place1919/X (sg13g2_buf_1) 0.164

func, setup, slow_1p08V_125C

- +1.196 ns: rst_n (input port clocked by core_clk) to gen_lane[18].u_lane.take_i[1]$_DFF_PN0_
  largest delays: fanout745/X (sg13g2_buf_1) 0.984, place1879/X (sg13g2_buf_16) 0.498, fanout2058/X (sg13g2_buf_1) 0.358
- +1.211 ns: rst_n (input port clocked by core_clk) to u_result.group_result[26]$_DFF_PN0_
  largest delays: fanout745/X (sg13g2_buf_1) 0.984, place1930/X (sg13g2_buf_16) 0.527, place1919/X (sg13g2_buf_1) 0.407
- +1.211 ns: rst_n (input port clocked by core_clk) to u_result.group_result[2]$_DFF_PN0_
  largest delays: fanout745/X (sg13g2_buf_1) 0.984, place1930/X (sg13g2_buf_16) 0.527, place1919/X (sg13g2_buf_1) 0.407

func, setup, typ_1p20V_25C

- +2.374 ns: rst_n (input port clocked by core_clk) to u_result.group_result[26]$_DFF_PN0_
  largest delays: fanout745/X (sg13g2_buf_1) 0.586, place1930/X (sg13g2_buf_16) 0.331, place1919/X (sg13g2_buf_1) 0.256
- +2.374 ns: rst_n (input port clocked by core_clk) to u_result.group_result[2]$_DFF_PN0_
  largest delays: fanout745/X (sg13g2_buf_1) 0.586, place1930/X (sg13g2_buf_16) 0.331, place1919/X (sg13g2_buf_1) 0.256
- +2.374 ns: rst_n (input port clocked by core_clk) to u_result.group_result[28]$_DFF_PN0_
  largest delays: fanout745/X (sg13g2_buf_1) 0.586, place1930/X (sg13g2_buf_16) 0.331, place1919/X (sg13g2_buf_1) 0.256

func, hold, fast_1p32V_m40C

- +0.108 ns: u_result.lane_select[9]$_DFFE_PN0P_ to gen_lane[10].u_lane.in_phase[23]$_DFF_PN0_
  largest delays: u_result.lane_select[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.188
- +0.111 ns: gen_lane[15].u_lane.negate[0]$_DFF_PN0_ to gen_lane[15].u_lane.in_phase[6]$_DFF_PN0_
  largest delays: gen_lane[15].u_lane.negate[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.140
- +0.111 ns: u_reference.chip_line[11]$_DFF_PN0_ to gen_lane[6].u_lane.in_phase[1]$_DFF_PN0_
  largest delays: u_reference.chip_line[11]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.136

func, hold, slow_1p08V_125C

- +0.350 ns: u_reference.active_line[65]$_DFF_PN0_ to gen_lane[0].u_lane.quadrature[18]$_DFF_PN0_
  largest delays: u_reference.active_line[65]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.324
- +0.354 ns: u_reference.active_line[9]$_DFF_PN0_ to gen_lane[5].u_lane.in_phase[2]$_DFF_PN0_
  largest delays: u_reference.active_line[9]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.321
- +0.354 ns: u_reference.chip_line[11]$_DFF_PN0_ to gen_lane[6].u_lane.in_phase[1]$_DFF_PN0_
  largest delays: u_reference.chip_line[11]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.329

func, hold, typ_1p20V_25C

- +0.194 ns: u_reference.active_line[65]$_DFF_PN0_ to gen_lane[0].u_lane.quadrature[18]$_DFF_PN0_
  largest delays: u_reference.active_line[65]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.198
- +0.196 ns: u_reference.chip_line[11]$_DFF_PN0_ to gen_lane[6].u_lane.in_phase[1]$_DFF_PN0_
  largest delays: u_reference.chip_line[11]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.201
- +0.199 ns: u_reference.active_line[9]$_DFF_PN0_ to gen_lane[5].u_lane.in_phase[2]$_DFF_PN0_
  largest delays: u_reference.active_line[9]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.196

shift, setup, fast_1p32V_m40C

- +27.378 ns: scan_en (input port clocked by scan_clk) to gen_lane[8].u_lane.u_gate_q.u_cell
  largest delays: fanout2150/X (sg13g2_buf_1) 0.192, fanout2151/X (sg13g2_buf_1) 0.183, fanout2163/X (sg13g2_buf_1) 0.173
- +27.378 ns: scan_en (input port clocked by scan_clk) to gen_lane[8].u_lane.u_gate_i.u_cell
  largest delays: fanout2150/X (sg13g2_buf_1) 0.192, fanout2151/X (sg13g2_buf_1) 0.183, fanout2163/X (sg13g2_buf_1) 0.173
- +27.379 ns: scan_en (input port clocked by scan_clk) to gen_lane[9].u_lane.u_gate_i.u_cell
  largest delays: fanout2150/X (sg13g2_buf_1) 0.192, fanout2151/X (sg13g2_buf_1) 0.183, fanout2163/X (sg13g2_buf_1) 0.173

shift, setup, slow_1p08V_125C

- +25.036 ns: scan_en (input port clocked by scan_clk) to gen_lane[8].u_lane.u_gate_i.u_cell
  largest delays: fanout2150/X (sg13g2_buf_1) 0.494, fanout2163/X (sg13g2_buf_1) 0.487, fanout2180/X (sg13g2_buf_1) 0.475
- +25.036 ns: scan_en (input port clocked by scan_clk) to gen_lane[8].u_lane.u_gate_q.u_cell
  largest delays: fanout2150/X (sg13g2_buf_1) 0.494, fanout2163/X (sg13g2_buf_1) 0.487, fanout2180/X (sg13g2_buf_1) 0.475
- +25.037 ns: scan_en (input port clocked by scan_clk) to gen_lane[9].u_lane.u_gate_i.u_cell
  largest delays: fanout2150/X (sg13g2_buf_1) 0.494, fanout2163/X (sg13g2_buf_1) 0.487, fanout2180/X (sg13g2_buf_1) 0.475

shift, setup, typ_1p20V_25C

- +26.520 ns: scan_en (input port clocked by scan_clk) to gen_lane[8].u_lane.u_gate_i.u_cell
  largest delays: fanout2150/X (sg13g2_buf_1) 0.305, fanout2151/X (sg13g2_buf_1) 0.288, fanout2163/X (sg13g2_buf_1) 0.287
- +26.520 ns: scan_en (input port clocked by scan_clk) to gen_lane[8].u_lane.u_gate_q.u_cell
  largest delays: fanout2150/X (sg13g2_buf_1) 0.305, fanout2151/X (sg13g2_buf_1) 0.288, fanout2163/X (sg13g2_buf_1) 0.287
- +26.522 ns: scan_en (input port clocked by scan_clk) to gen_lane[9].u_lane.u_gate_i.u_cell
  largest delays: fanout2150/X (sg13g2_buf_1) 0.305, fanout2151/X (sg13g2_buf_1) 0.288, fanout2163/X (sg13g2_buf_1) 0.287

shift, hold, fast_1p32V_m40C

- +0.068 ns: scan_in[1] (input port clocked by scan_clk) to group_sample[64]$_DFF_PN0_
  largest delays: input2401/X (sg13g2_buf_1) 0.061, scan_in[1] (in) 0.002
- +0.108 ns: u_result.lane_select[9]$_DFFE_PN0P_ to gen_lane[10].u_lane.in_phase[23]$_DFF_PN0_
  largest delays: u_result.lane_select[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.188
- +0.111 ns: gen_lane[15].u_lane.negate[0]$_DFF_PN0_ to gen_lane[15].u_lane.in_phase[6]$_DFF_PN0_
  largest delays: gen_lane[15].u_lane.negate[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.140

shift, hold, slow_1p08V_125C

- +0.284 ns: scan_in[1] (input port clocked by scan_clk) to group_sample[64]$_DFF_PN0_
  largest delays: input2401/X (sg13g2_buf_1) 0.164, scan_in[1] (in) 0.003
- +0.350 ns: u_reference.active_line[65]$_DFF_PN0_ to gen_lane[0].u_lane.quadrature[18]$_DFF_PN0_
  largest delays: u_reference.active_line[65]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.324
- +0.354 ns: u_reference.active_line[9]$_DFF_PN0_ to gen_lane[5].u_lane.in_phase[2]$_DFF_PN0_
  largest delays: u_reference.active_line[9]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.321

shift, hold, typ_1p20V_25C

- +0.152 ns: scan_in[1] (input port clocked by scan_clk) to group_sample[64]$_DFF_PN0_
  largest delays: input2401/X (sg13g2_buf_1) 0.096, scan_in[1] (in) 0.002
- +0.194 ns: u_reference.active_line[65]$_DFF_PN0_ to gen_lane[0].u_lane.quadrature[18]$_DFF_PN0_
  largest delays: u_reference.active_line[65]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.198
- +0.195 ns: u_reference.chip_line[11]$_DFF_PN0_ to gen_lane[6].u_lane.in_phase[1]$_DFF_PN0_
  largest delays: u_reference.chip_line[11]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.201
