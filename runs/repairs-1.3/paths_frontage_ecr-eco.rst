.. Written by flow/path_excerpt.py from build/signoff/frontage_ecr-eco; do not edit.

func, setup, fast_1p32V_m40C

- +3.887 ns: u_core.gen_map_read[2].word[63]$_DFF_PN0_ to scan_lockup_3_0
  largest delays: u_core.gen_map_read[2].word[63]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2) 0.302
- +5.328 ns: u_core.u_skip.origin[1]$_DFFE_PN1P_ to u_core.u_skip.skip$_DFFE_PN0P_
  largest delays: eco_36326/Y (sg13g2_nand3_1) 0.210, eco_36363/Y (sg13g2_xnor2_1) 0.210, u_core.u_skip.origin[1]$_DFFE_PN1P_/Q (sg13g2_sdfrbpq_1) 0.205
- +5.420 ns: u_core.u_sequencer.cfg_win_len[2]$_DFFE_PN0P_ to u_core.u_capture.win_word[8]$_DFFE_PN0P_
  largest delays: _29066_/Y (sg13g2_nor3_1) 0.176, fanout2373/X (sg13g2_buf_1) 0.149, fanout73/X (sg13g2_buf_1) 0.149

func, setup, slow_1p08V_125C

- +0.325 ns: u_core.u_skip.origin[1]$_DFFE_PN1P_ to u_core.u_skip.skip$_DFFE_PN0P_
  largest delays: eco_36326/Y (sg13g2_nand3_1) 0.570, u_core.u_skip.origin[1]$_DFFE_PN1P_/Q (sg13g2_sdfrbpq_1) 0.517, eco_36296/Y (sg13g2_o21ai_1) 0.423
- +0.421 ns: u_core.u_spi.read_addr[2]$_DFFE_PN0P_ to u_core.u_spi.read_hold[11]$_DFFE_PN0P_
  largest delays: fanout400/X (sg13g2_buf_1) 0.836, _24850_/Y (sg13g2_o21ai_1) 0.775, fanout2301/X (sg13g2_buf_1) 0.773
- +0.428 ns: u_core.u_spi.read_addr[2]$_DFFE_PN0P_ to u_core.u_spi.read_hold[2]$_DFFE_PN0P_
  largest delays: eco_24991/Y (sg13g2_nor3_1) 0.946, fanout400/X (sg13g2_buf_1) 0.836, fanout2301/X (sg13g2_buf_1) 0.773

func, setup, typ_1p20V_25C

- +3.560 ns: u_core.u_skip.origin[1]$_DFFE_PN1P_ to u_core.u_skip.skip$_DFFE_PN0P_
  largest delays: eco_36296/Y (sg13g2_o21ai_1) 0.356, eco_36363/Y (sg13g2_xnor2_1) 0.325, u_core.u_skip.origin[1]$_DFFE_PN1P_/Q (sg13g2_sdfrbpq_1) 0.312
- +3.748 ns: u_core.gen_map_read[2].word[63]$_DFF_PN0_ to scan_lockup_3_0
  largest delays: u_core.gen_map_read[2].word[63]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2) 0.521
- +3.760 ns: u_core.u_host.det_index[0]$_DFFE_PN0P_ to u_core.u_host.det_entry[3]$_DFFE_PN0P_
  largest delays: eco_24042/Y (sg13g2_a221oi_1) 0.856, eco_24043/Y (sg13g2_a21oi_1) 0.468, fanout5722/X (sg13g2_buf_1) 0.332

func, hold, fast_1p32V_m40C

- +0.026 ns: u_core.gen_map_port[3].data[0]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.gen_map_port[3].data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.194, wire2991/X (sg13g2_buf_4) 0.113
- +0.028 ns: u_core.gen_map_port[3].data[0]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.gen_map_port[3].data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.194, wire2991/X (sg13g2_buf_4) 0.113
- +0.042 ns: u_core.gen_map_port[3].data[5]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.gen_map_port[3].data[5]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.193, wire2968/X (sg13g2_buf_4) 0.118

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
- +0.109 ns: u_core.gen_map_port[3].data[5]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.gen_map_port[3].data[5]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.301, wire2968/X (sg13g2_buf_4) 0.194

shift, setup, fast_1p32V_m40C

- +6.256 ns: rst_n (input port) to u_core.u_resampler.gen_read[2].u_read_gate.u_cell
  largest delays: _36180_/Y (sg13g2_nand2b_1) 0.494, fanout1143/X (sg13g2_buf_1) 0.283, fanout4262/X (sg13g2_buf_1) 0.259
- +6.271 ns: rst_n (input port) to u_core.u_corr
  largest delays: fanout1143/X (sg13g2_buf_1) 0.283, fanout4262/X (sg13g2_buf_1) 0.259, pad_buffer_rst_n4339/X (sg13g2_buf_1) 0.237
- +6.372 ns: rst_n (input port) to u_core.gen_map_read[1].u_read_gate.u_cell
  largest delays: _36669_/Y (sg13g2_nand2b_1) 0.411, fanout1143/X (sg13g2_buf_1) 0.283, fanout4262/X (sg13g2_buf_1) 0.259

shift, setup, slow_1p08V_125C

- +0.852 ns: scan_en (input port clocked by scan_clk) to host_data[2]
  largest delays: u_pad_host_data_2/pad (sg13g2_IOPadOut16mA) 5.180, fanout4215/X (sg13g2_buf_1) 1.140, hold4408/X (sg13g2_dlygate4sd3_1) 0.808
- +1.020 ns: scan_en (input port clocked by scan_clk) to host_data[3]
  largest delays: u_pad_host_data_3/pad (sg13g2_IOPadOut16mA) 5.176, fanout3851/X (sg13g2_buf_1) 0.979, fanout3852/X (sg13g2_buf_1) 0.904
- +1.261 ns: rst_n (input port) to u_core.u_corr
  largest delays: pad_buffer_rst_n4339/X (sg13g2_buf_1) 0.769, fanout1143/X (sg13g2_buf_1) 0.751, fanout4262/X (sg13g2_buf_1) 0.681

shift, setup, typ_1p20V_25C

- +4.442 ns: rst_n (input port) to u_core.u_corr
  largest delays: fanout1143/X (sg13g2_buf_1) 0.454, pad_buffer_rst_n4339/X (sg13g2_buf_1) 0.431, fanout4262/X (sg13g2_buf_1) 0.414
- +4.526 ns: rst_n (input port) to u_core.u_resampler.gen_read[2].u_read_gate.u_cell
  largest delays: _36180_/Y (sg13g2_nand2b_1) 0.831, fanout1143/X (sg13g2_buf_1) 0.454, pad_buffer_rst_n4339/X (sg13g2_buf_1) 0.431
- +4.716 ns: rst_n (input port) to u_core.u_host.u_value_gate.u_cell
  largest delays: fanout1141/X (sg13g2_buf_1) 0.532, fanout1143/X (sg13g2_buf_1) 0.454, fanout1125/X (sg13g2_buf_1) 0.449

shift, hold, fast_1p32V_m40C

- +0.026 ns: u_core.gen_map_port[3].data[0]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.gen_map_port[3].data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.194, wire2991/X (sg13g2_buf_4) 0.113
- +0.028 ns: u_core.gen_map_port[3].data[0]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.gen_map_port[3].data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.194, wire2991/X (sg13g2_buf_4) 0.113
- +0.042 ns: u_core.gen_map_port[3].data[5]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.gen_map_port[3].data[5]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.193, wire2968/X (sg13g2_buf_4) 0.118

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
- +0.109 ns: u_core.gen_map_port[3].data[5]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.gen_map_port[3].data[5]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.301, wire2968/X (sg13g2_buf_4) 0.194
