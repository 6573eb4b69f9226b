.. Written by flow/path_excerpt.py from build/signoff/frontage_ecr; do not edit.

func, setup, fast_1p32V_m40C

- +3.887 ns: u_core.gen_map_read[2].word[63]$_DFF_PN0_ to scan_lockup_3_0
  largest delays: u_core.gen_map_read[2].word[63]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2) 0.302
- +5.449 ns: u_core.u_resampler.step[1]$_DFFE_PN0P_ to u_core.u_resampler.word_addr[0]$_DFFE_PN0P_
  largest delays: _31828_/Y (sg13g2_inv_1) 0.263, _31827_/Y (sg13g2_nand2_1) 0.233, u_core.u_resampler.step[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.185
- +5.450 ns: u_core.u_sequencer.cfg_win_len[2]$_DFFE_PN0P_ to u_core.u_capture.win_word[8]$_DFFE_PN0P_
  largest delays: _29066_/Y (sg13g2_nor3_1) 0.176, fanout73/X (sg13g2_buf_1) 0.149, fanout2373/X (sg13g2_buf_1) 0.148

func, setup, slow_1p08V_125C

- +0.491 ns: u_core.u_spi.read_addr[2]$_DFFE_PN0P_ to u_core.u_spi.read_hold[2]$_DFFE_PN0P_
  largest delays: _25344_/Y (sg13g2_nand4_1) 0.834, fanout562/X (sg13g2_buf_2) 0.474, fanout1738/X (sg13g2_buf_2) 0.454
- +0.611 ns: u_core.u_spi.read_addr[2]$_DFFE_PN0P_ to u_core.u_spi.read_hold[0]$_DFFE_PN0P_
  largest delays: _25479_/Y (sg13g2_nor4_2) 0.732, fanout562/X (sg13g2_buf_2) 0.474, fanout1738/X (sg13g2_buf_2) 0.454
- +0.624 ns: u_core.u_spi.read_addr[4]$_DFFE_PN0P_ to u_core.u_spi.read_hold[8]$_DFFE_PN0P_
  largest delays: _24599_/Y (sg13g2_nor2_1) 1.137, fanout1731/X (sg13g2_buf_1) 0.964, _24718_/Y (sg13g2_nor2_1) 0.950

func, setup, typ_1p20V_25C

- +3.750 ns: u_core.gen_map_read[2].word[63]$_DFF_PN0_ to scan_lockup_3_0
  largest delays: u_core.gen_map_read[2].word[63]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2) 0.521
- +3.829 ns: u_core.u_sequencer.cfg_win_len[2]$_DFFE_PN0P_ to u_core.u_capture.win_word[8]$_DFFE_PN0P_
  largest delays: _29066_/Y (sg13g2_nor3_1) 0.287, fanout73/X (sg13g2_buf_1) 0.241, fanout2373/X (sg13g2_buf_1) 0.235
- +3.832 ns: u_core.u_resampler.step[1]$_DFFE_PN0P_ to u_core.u_resampler.word_addr[0]$_DFFE_PN0P_
  largest delays: _31828_/Y (sg13g2_inv_1) 0.435, _31827_/Y (sg13g2_nand2_1) 0.363, u_core.u_resampler.step[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.281

func, hold, fast_1p32V_m40C

- +0.026 ns: u_core.gen_map_port[3].data[0]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.gen_map_port[3].data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.194, wire2991/X (sg13g2_buf_4) 0.113
- +0.028 ns: u_core.gen_map_port[3].data[0]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.gen_map_port[3].data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.194, wire2991/X (sg13g2_buf_4) 0.113
- +0.041 ns: u_core.win_data[9]$_DFFE_PN0P_ to u_core.u_win0.u_macro
  largest delays: u_core.win_data[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.202, wire2137/X (sg13g2_buf_4) 0.111

func, hold, slow_1p08V_125C

- +0.152 ns: u_core.gen_map_port[3].data[0]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.gen_map_port[3].data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.501, wire2991/X (sg13g2_buf_4) 0.309
- +0.154 ns: u_core.gen_map_port[3].data[0]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.gen_map_port[3].data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.501, wire2991/X (sg13g2_buf_4) 0.309
- +0.211 ns: u_core.gen_map_port[3].data[5]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.gen_map_port[3].data[5]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.496, wire2968/X (sg13g2_buf_4) 0.331

func, hold, typ_1p20V_25C

- +0.078 ns: u_core.gen_map_port[3].data[0]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.gen_map_port[3].data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.304, wire2991/X (sg13g2_buf_4) 0.183
- +0.080 ns: u_core.gen_map_port[3].data[0]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.gen_map_port[3].data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.304, wire2991/X (sg13g2_buf_4) 0.183
- +0.107 ns: u_core.win_data[9]$_DFFE_PN0P_ to u_core.u_win0.u_macro
  largest delays: u_core.win_data[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.319, wire2137/X (sg13g2_buf_4) 0.183

shift, setup, fast_1p32V_m40C

- +6.476 ns: rst_n (input port) to u_core.u_resampler.gen_read[2].u_read_gate.u_cell
  largest delays: _36180_/Y (sg13g2_nand2b_1) 0.494, fanout1143/X (sg13g2_buf_1) 0.260, fanout4262/X (sg13g2_buf_1) 0.194
- +6.492 ns: rst_n (input port) to u_core.u_corr
  largest delays: fanout1143/X (sg13g2_buf_1) 0.260, fanout994/X (sg13g2_buf_1) 0.206, fanout4262/X (sg13g2_buf_1) 0.194
- +6.592 ns: rst_n (input port) to u_core.gen_map_read[1].u_read_gate.u_cell
  largest delays: _36669_/Y (sg13g2_nand2b_1) 0.411, fanout1143/X (sg13g2_buf_1) 0.260, fanout955/X (sg13g2_buf_1) 0.227

shift, setup, slow_1p08V_125C

- +0.896 ns: scan_en (input port clocked by scan_clk) to host_data[2]
  largest delays: u_pad_host_data_2/pad (sg13g2_IOPadOut16mA) 5.179, fanout4215/X (sg13g2_buf_1) 1.123, hold4408/X (sg13g2_dlygate4sd3_1) 0.808
- +1.081 ns: scan_en (input port clocked by scan_clk) to host_data[3]
  largest delays: u_pad_host_data_3/pad (sg13g2_IOPadOut16mA) 5.176, fanout3851/X (sg13g2_buf_1) 0.978, fanout3852/X (sg13g2_buf_1) 0.903
- +1.733 ns: scan_en (input port clocked by scan_clk) to host_data[1]
  largest delays: u_pad_host_data_1/pad (sg13g2_IOPadOut16mA) 5.110, fanout4215/X (sg13g2_buf_1) 1.123, hold4408/X (sg13g2_dlygate4sd3_1) 0.808

shift, setup, typ_1p20V_25C

- +4.810 ns: rst_n (input port) to u_core.u_corr
  largest delays: fanout1143/X (sg13g2_buf_1) 0.430, fanout994/X (sg13g2_buf_1) 0.346, fanout1142/X (sg13g2_buf_2) 0.329
- +4.894 ns: rst_n (input port) to u_core.u_resampler.gen_read[2].u_read_gate.u_cell
  largest delays: _36180_/Y (sg13g2_nand2b_1) 0.831, fanout1143/X (sg13g2_buf_1) 0.430, fanout1142/X (sg13g2_buf_2) 0.329
- +5.081 ns: rst_n (input port) to u_core.u_host.u_value_gate.u_cell
  largest delays: fanout1141/X (sg13g2_buf_1) 0.532, fanout1125/X (sg13g2_buf_1) 0.448, fanout1143/X (sg13g2_buf_1) 0.430

shift, hold, fast_1p32V_m40C

- +0.026 ns: u_core.gen_map_port[3].data[0]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.gen_map_port[3].data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.194, wire2991/X (sg13g2_buf_4) 0.113
- +0.028 ns: u_core.gen_map_port[3].data[0]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.gen_map_port[3].data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.194, wire2991/X (sg13g2_buf_4) 0.113
- +0.041 ns: u_core.win_data[9]$_DFFE_PN0P_ to u_core.u_win0.u_macro
  largest delays: u_core.win_data[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.202, wire2137/X (sg13g2_buf_4) 0.111

shift, hold, slow_1p08V_125C

- +0.152 ns: u_core.gen_map_port[3].data[0]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.gen_map_port[3].data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.501, wire2991/X (sg13g2_buf_4) 0.309
- +0.154 ns: u_core.gen_map_port[3].data[0]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.gen_map_port[3].data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.501, wire2991/X (sg13g2_buf_4) 0.309
- +0.211 ns: u_core.gen_map_port[3].data[5]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.gen_map_port[3].data[5]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.496, wire2968/X (sg13g2_buf_4) 0.331

shift, hold, typ_1p20V_25C

- +0.078 ns: u_core.gen_map_port[3].data[0]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.gen_map_port[3].data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.304, wire2991/X (sg13g2_buf_4) 0.183
- +0.080 ns: u_core.gen_map_port[3].data[0]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.gen_map_port[3].data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.304, wire2991/X (sg13g2_buf_4) 0.183
- +0.107 ns: u_core.win_data[9]$_DFFE_PN0P_ to u_core.u_win0.u_macro
  largest delays: u_core.win_data[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.319, wire2137/X (sg13g2_buf_4) 0.183
