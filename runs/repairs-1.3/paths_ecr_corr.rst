.. Written by flow/path_excerpt.py from build/signoff/ecr_corr; do not edit.

func, setup, fast_1p32V_m40C

- +2.807 ns: rst_n (input port clocked by core_clk) to gen_lane[11].u_lane.in_phase[10]$_DFF_PN0_
  largest delays: fanout560/X (sg13g2_buf_2) 0.171, fanout516/X (sg13g2_buf_1) 0.168, fanout526/X (sg13g2_buf_1) 0.161
- +2.807 ns: rst_n (input port clocked by core_clk) to gen_lane[11].u_lane.in_phase[4]$_DFF_PN0_
  largest delays: fanout560/X (sg13g2_buf_2) 0.171, fanout516/X (sg13g2_buf_1) 0.168, fanout526/X (sg13g2_buf_1) 0.161
- +2.812 ns: rst_n (input port clocked by core_clk) to gen_lane[11].u_lane.quadrature[10]$_DFF_PN0_
  largest delays: fanout560/X (sg13g2_buf_2) 0.171, fanout516/X (sg13g2_buf_1) 0.168, fanout526/X (sg13g2_buf_1) 0.161

func, setup, slow_1p08V_125C

- +0.310 ns: rst_n (input port clocked by core_clk) to gen_lane[11].u_lane.in_phase[4]$_DFF_PN0_
  largest delays: fanout560/X (sg13g2_buf_2) 0.491, fanout526/X (sg13g2_buf_1) 0.460, fanout671/X (sg13g2_buf_1) 0.457
- +0.312 ns: rst_n (input port clocked by core_clk) to gen_lane[11].u_lane.in_phase[10]$_DFF_PN0_
  largest delays: fanout560/X (sg13g2_buf_2) 0.491, fanout526/X (sg13g2_buf_1) 0.460, fanout671/X (sg13g2_buf_1) 0.457
- +0.316 ns: rst_n (input port clocked by core_clk) to gen_lane[11].u_lane.quadrature[10]$_DFF_PN0_
  largest delays: fanout560/X (sg13g2_buf_2) 0.491, fanout526/X (sg13g2_buf_1) 0.460, fanout671/X (sg13g2_buf_1) 0.457

func, setup, typ_1p20V_25C

- +1.897 ns: rst_n (input port clocked by core_clk) to gen_lane[11].u_lane.in_phase[4]$_DFF_PN0_
  largest delays: fanout560/X (sg13g2_buf_2) 0.286, fanout526/X (sg13g2_buf_1) 0.269, fanout671/X (sg13g2_buf_1) 0.266
- +1.898 ns: rst_n (input port clocked by core_clk) to gen_lane[11].u_lane.in_phase[10]$_DFF_PN0_
  largest delays: fanout560/X (sg13g2_buf_2) 0.286, fanout526/X (sg13g2_buf_1) 0.269, fanout671/X (sg13g2_buf_1) 0.266
- +1.903 ns: rst_n (input port clocked by core_clk) to gen_lane[11].u_lane.quadrature[10]$_DFF_PN0_
  largest delays: fanout560/X (sg13g2_buf_2) 0.286, fanout526/X (sg13g2_buf_1) 0.269, fanout671/X (sg13g2_buf_1) 0.266

func, hold, fast_1p32V_m40C

- +0.040 ns: u_result.group_result[31]$_DFF_PN0_ to u_result.advance[2]$_DFF_PN0_
  largest delays: u_result.group_result[31]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.148
- +0.040 ns: u_result.group_result[111]$_DFF_PN0_ to u_result.group_select[2]$_DFF_PN0_
  largest delays: u_result.group_result[111]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.140
- +0.045 ns: u_reference.index[9]$_DFFE_PN1P_ to in_data[4]$_DFFE_PN0P_
  largest delays: u_reference.index[9]$_DFFE_PN1P_/Q (sg13g2_sdfrbpq_1) 0.129

func, hold, slow_1p08V_125C

- +0.209 ns: u_result.group_result[111]$_DFF_PN0_ to u_result.group_select[2]$_DFF_PN0_
  largest delays: u_result.group_result[111]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.345
- +0.217 ns: u_reference.index[9]$_DFFE_PN1P_ to in_data[4]$_DFFE_PN0P_
  largest delays: u_reference.index[9]$_DFFE_PN1P_/Q (sg13g2_sdfrbpq_1) 0.309
- +0.217 ns: u_result.group_result[31]$_DFF_PN0_ to u_result.advance[2]$_DFF_PN0_
  largest delays: u_result.group_result[31]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.368

func, hold, typ_1p20V_25C

- +0.116 ns: u_result.group_result[111]$_DFF_PN0_ to u_result.group_select[2]$_DFF_PN0_
  largest delays: u_result.group_result[111]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.214
- +0.118 ns: u_result.group_result[31]$_DFF_PN0_ to u_result.advance[2]$_DFF_PN0_
  largest delays: u_result.group_result[31]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.227
- +0.120 ns: u_reference.index[9]$_DFFE_PN1P_ to in_data[4]$_DFFE_PN0P_
  largest delays: u_reference.index[9]$_DFFE_PN1P_/Q (sg13g2_sdfrbpq_1) 0.188

shift, setup, fast_1p32V_m40C

- +27.309 ns: scan_en (input port clocked by scan_clk) to gen_lane[13].u_lane.u_gate_i.u_cell
  largest delays: fanout1729/X (sg13g2_buf_1) 0.282, fanout1730/X (sg13g2_buf_1) 0.193, fanout1731/X (sg13g2_buf_1) 0.180
- +27.311 ns: scan_en (input port clocked by scan_clk) to gen_lane[8].u_lane.u_gate_q.u_cell
  largest delays: fanout1661/X (sg13g2_buf_1) 0.244, fanout1662/X (sg13g2_buf_1) 0.185, fanout1663/X (sg13g2_buf_1) 0.182
- +27.346 ns: scan_en (input port clocked by scan_clk) to gen_group[0].u_group_gate.u_cell
  largest delays: fanout1661/X (sg13g2_buf_1) 0.244, fanout1662/X (sg13g2_buf_1) 0.185, fanout1663/X (sg13g2_buf_1) 0.182

shift, setup, slow_1p08V_125C

- +24.804 ns: scan_en (input port clocked by scan_clk) to gen_lane[8].u_lane.u_gate_q.u_cell
  largest delays: fanout1661/X (sg13g2_buf_1) 0.661, fanout1662/X (sg13g2_buf_1) 0.478, fanout1663/X (sg13g2_buf_1) 0.460
- +24.856 ns: rst_n (input port clocked by scan_clk) to gen_lane[11].u_lane.in_phase[4]$_DFF_PN0_
  largest delays: fanout560/X (sg13g2_buf_2) 0.491, fanout526/X (sg13g2_buf_1) 0.460, fanout671/X (sg13g2_buf_1) 0.457
- +24.858 ns: rst_n (input port clocked by scan_clk) to gen_lane[11].u_lane.in_phase[10]$_DFF_PN0_
  largest delays: fanout560/X (sg13g2_buf_2) 0.491, fanout526/X (sg13g2_buf_1) 0.460, fanout671/X (sg13g2_buf_1) 0.457

shift, setup, typ_1p20V_25C

- +26.387 ns: scan_en (input port clocked by scan_clk) to gen_lane[8].u_lane.u_gate_q.u_cell
  largest delays: fanout1661/X (sg13g2_buf_1) 0.400, fanout1662/X (sg13g2_buf_1) 0.295, fanout1663/X (sg13g2_buf_1) 0.288
- +26.393 ns: scan_en (input port clocked by scan_clk) to gen_lane[13].u_lane.u_gate_i.u_cell
  largest delays: fanout1729/X (sg13g2_buf_1) 0.472, fanout1730/X (sg13g2_buf_1) 0.300, fanout1731/X (sg13g2_buf_1) 0.285
- +26.432 ns: scan_en (input port clocked by scan_clk) to gen_lane[11].u_lane.u_gate_q.u_cell
  largest delays: fanout1753/X (sg13g2_buf_1) 0.449, fanout1754/X (sg13g2_buf_1) 0.390, fanout1785/X (sg13g2_buf_1) 0.216

shift, hold, fast_1p32V_m40C

- +0.040 ns: u_result.group_result[31]$_DFF_PN0_ to u_result.advance[2]$_DFF_PN0_
  largest delays: u_result.group_result[31]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.148
- +0.040 ns: u_result.group_result[111]$_DFF_PN0_ to u_result.group_select[2]$_DFF_PN0_
  largest delays: u_result.group_result[111]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.140
- +0.043 ns: smp_data[10] (input port clocked by scan_clk) to in_data[10]$_DFFE_PN0P_
  largest delays: _13727_/X (sg13g2_mux2_1) 0.059, input1829/X (sg13g2_buf_1) 0.046, smp_data[10] (in) 0.002

shift, hold, slow_1p08V_125C

- +0.209 ns: u_result.group_result[111]$_DFF_PN0_ to u_result.group_select[2]$_DFF_PN0_
  largest delays: u_result.group_result[111]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.345
- +0.217 ns: u_reference.index[9]$_DFFE_PN1P_ to in_data[4]$_DFFE_PN0P_
  largest delays: u_reference.index[9]$_DFFE_PN1P_/Q (sg13g2_sdfrbpq_1) 0.309
- +0.217 ns: u_result.group_result[31]$_DFF_PN0_ to u_result.advance[2]$_DFF_PN0_
  largest delays: u_result.group_result[31]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.368

shift, hold, typ_1p20V_25C

- +0.112 ns: smp_data[10] (input port clocked by scan_clk) to in_data[10]$_DFFE_PN0P_
  largest delays: _13727_/X (sg13g2_mux2_1) 0.090, input1829/X (sg13g2_buf_1) 0.071, smp_data[10] (in) 0.003
- +0.116 ns: smp_data[8] (input port clocked by scan_clk) to in_data[8]$_DFFE_PN0P_
  largest delays: _13729_/X (sg13g2_mux2_1) 0.093, input1842/X (sg13g2_buf_1) 0.072, smp_data[8] (in) 0.003
- +0.116 ns: u_result.group_result[111]$_DFF_PN0_ to u_result.group_select[2]$_DFF_PN0_
  largest delays: u_result.group_result[111]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.214
