.. Written by flow/path_excerpt.py from build/signoff/frontage_ecr; do not edit.

func, setup, fast_1p32V_m40C

- +3.965 ns: u_core.map_rd_q[191]$_DFF_PN0_ to scan_lockup_3_0
  largest delays: u_core.map_rd_q[191]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2) 0.295
- +4.107 ns: u_core.u_resampler.smp_data[2]$_DFF_PN0_ to scan_lockup_0_0
  largest delays: u_core.u_resampler.smp_data[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.162
- +5.404 ns: u_core.u_tpl0.u_macro to u_core.u_capture.tpl_read[190]$_DFF_PN0_
  largest delays: u_core.u_tpl0.u_macro/A_DOUT[62] (RM_IHPSG13_1P_512x64_c2_bm_bist) 2.484

func, setup, slow_1p08V_125C

- +0.318 ns: u_core.u_spi.read_addr[2]$_DFFE_PN0P_ to u_core.u_spi.read_hold[0]$_DFFE_PN0P_
  largest delays: _24740_/Y (sg13g2_nand4_1) 0.713, u_core.u_spi.read_addr[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.461, fanout1171/X (sg13g2_buf_2) 0.435
- +0.352 ns: u_core.u_spi.read_addr[3]$_DFFE_PN0P_ to u_core.u_spi.read_hold[3]$_DFFE_PN0P_
  largest delays: fanout1429/X (sg13g2_buf_1) 0.780, fanout1170/X (sg13g2_buf_1) 0.726, _23613_/Y (sg13g2_inv_1) 0.683
- +0.357 ns: u_core.u_spi.read_addr[2]$_DFFE_PN0P_ to u_core.u_spi.read_hold[2]$_DFFE_PN0P_
  largest delays: _23722_/Y (sg13g2_nand2_1) 0.527, u_core.u_spi.read_addr[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.468, fanout1439/X (sg13g2_buf_2) 0.467

func, setup, typ_1p20V_25C

- +3.707 ns: u_core.u_tpl0.u_macro to u_core.u_capture.tpl_read[190]$_DFF_PN0_
  largest delays: u_core.u_tpl0.u_macro/A_DOUT[62] (RM_IHPSG13_1P_512x64_c2_bm_bist) 4.041
- +3.708 ns: u_core.u_tpl0.u_macro to u_core.u_capture.tpl_read[191]$_DFF_PN0_
  largest delays: u_core.u_tpl0.u_macro/A_DOUT[63] (RM_IHPSG13_1P_512x64_c2_bm_bist) 4.040
- +3.709 ns: u_core.u_spi.read_addr[2]$_DFFE_PN0P_ to u_core.u_spi.read_hold[0]$_DFFE_PN0P_
  largest delays: _24740_/Y (sg13g2_nand4_1) 0.397, u_core.u_spi.read_addr[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.281, fanout1171/X (sg13g2_buf_2) 0.256

func, hold, fast_1p32V_m40C

- +0.029 ns: u_core.map_lanes[9]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_lanes[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.208, fanout2877/X (sg13g2_buf_1) 0.076, fanout2878/X (sg13g2_buf_1) 0.074
- +0.029 ns: u_core.map_lanes[9]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_lanes[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.208, fanout2877/X (sg13g2_buf_1) 0.076, fanout2878/X (sg13g2_buf_1) 0.074
- +0.029 ns: u_core.map_lanes[9]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_lanes[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.208, fanout2877/X (sg13g2_buf_1) 0.076, fanout2878/X (sg13g2_buf_1) 0.074

func, hold, slow_1p08V_125C

- +0.193 ns: u_core.map_lanes[9]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_lanes[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.553, fanout2878/X (sg13g2_buf_1) 0.214, fanout2877/X (sg13g2_buf_1) 0.197
- +0.193 ns: u_core.map_lanes[9]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_lanes[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.553, fanout2878/X (sg13g2_buf_1) 0.214, fanout2877/X (sg13g2_buf_1) 0.197
- +0.193 ns: u_core.map_lanes[9]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_lanes[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.553, fanout2878/X (sg13g2_buf_1) 0.214, fanout2877/X (sg13g2_buf_1) 0.197

func, hold, typ_1p20V_25C

- +0.089 ns: u_core.map_lanes[9]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_lanes[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.332, fanout2878/X (sg13g2_buf_1) 0.123, fanout2877/X (sg13g2_buf_1) 0.120
- +0.089 ns: u_core.map_lanes[9]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_lanes[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.332, fanout2878/X (sg13g2_buf_1) 0.123, fanout2877/X (sg13g2_buf_1) 0.120
- +0.089 ns: u_core.map_lanes[9]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_lanes[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.332, fanout2878/X (sg13g2_buf_1) 0.123, fanout2877/X (sg13g2_buf_1) 0.120

shift, setup, fast_1p32V_m40C

- +6.515 ns: rst_n (input port) to u_core.u_corr
  largest delays: fanout698/X (sg13g2_buf_2) 0.322, fanout3803/X (sg13g2_buf_1) 0.235, pad_buffer_rst_n3815/X (sg13g2_buf_1) 0.201
- +7.172 ns: rst_n (input port) to u_core.u_cfar.slot_data[117]$_DFFE_PN0P_
  largest delays: fanout1020/X (sg13g2_buf_1) 0.278, fanout1015/X (sg13g2_buf_1) 0.249, fanout1014/X (sg13g2_buf_1) 0.246
- +7.254 ns: rst_n (input port) to u_core.u_cfar.slot_data[153]$_DFFE_PN0P_
  largest delays: fanout698/X (sg13g2_buf_2) 0.322, fanout697/X (sg13g2_buf_1) 0.299, fanout3803/X (sg13g2_buf_1) 0.235

shift, setup, slow_1p08V_125C

- +2.369 ns: rst_n (input port) to u_core.u_corr
  largest delays: fanout698/X (sg13g2_buf_2) 0.804, fanout3803/X (sg13g2_buf_1) 0.626, pad_buffer_rst_n3815/X (sg13g2_buf_1) 0.624
- +2.389 ns: scan_en (input port clocked by scan_clk) to host_data[2]
  largest delays: u_pad_host_data_2/pad (sg13g2_IOPadOut16mA) 5.000, hold5032/X (sg13g2_dlygate4sd3_1) 1.135, fanout3687/X (sg13g2_buf_1) 0.931
- +2.495 ns: scan_en (input port clocked by scan_clk) to host_data[1]
  largest delays: u_pad_host_data_1/pad (sg13g2_IOPadOut16mA) 5.034, hold5032/X (sg13g2_dlygate4sd3_1) 1.135, fanout3687/X (sg13g2_buf_1) 0.931

shift, setup, typ_1p20V_25C

- +4.995 ns: rst_n (input port) to u_core.u_corr
  largest delays: fanout698/X (sg13g2_buf_2) 0.504, fanout3803/X (sg13g2_buf_1) 0.378, pad_buffer_rst_n3815/X (sg13g2_buf_1) 0.356
- +5.951 ns: rst_n (input port) to u_core.u_cfar.slot_data[117]$_DFFE_PN0P_
  largest delays: fanout1020/X (sg13g2_buf_1) 0.466, fanout1015/X (sg13g2_buf_1) 0.419, fanout1014/X (sg13g2_buf_1) 0.414
- +6.060 ns: rst_n (input port) to u_core.u_cfar.slot_data[179]$_DFFE_PN0P_
  largest delays: fanout1020/X (sg13g2_buf_1) 0.466, fanout1015/X (sg13g2_buf_1) 0.419, fanout1014/X (sg13g2_buf_1) 0.414

shift, hold, fast_1p32V_m40C

- +0.029 ns: u_core.map_lanes[9]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_lanes[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.208, fanout2877/X (sg13g2_buf_1) 0.076, fanout2878/X (sg13g2_buf_1) 0.074
- +0.029 ns: u_core.map_lanes[9]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_lanes[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.208, fanout2877/X (sg13g2_buf_1) 0.076, fanout2878/X (sg13g2_buf_1) 0.074
- +0.029 ns: u_core.map_lanes[9]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_lanes[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.208, fanout2877/X (sg13g2_buf_1) 0.076, fanout2878/X (sg13g2_buf_1) 0.074

shift, hold, slow_1p08V_125C

- +0.193 ns: u_core.map_lanes[9]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_lanes[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.553, fanout2878/X (sg13g2_buf_1) 0.214, fanout2877/X (sg13g2_buf_1) 0.197
- +0.193 ns: u_core.map_lanes[9]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_lanes[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.553, fanout2878/X (sg13g2_buf_1) 0.214, fanout2877/X (sg13g2_buf_1) 0.197
- +0.193 ns: u_core.map_lanes[9]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_lanes[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.553, fanout2878/X (sg13g2_buf_1) 0.214, fanout2877/X (sg13g2_buf_1) 0.197

shift, hold, typ_1p20V_25C

- +0.089 ns: u_core.map_lanes[9]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_lanes[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.332, fanout2878/X (sg13g2_buf_1) 0.123, fanout2877/X (sg13g2_buf_1) 0.120
- +0.089 ns: u_core.map_lanes[9]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_lanes[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.332, fanout2878/X (sg13g2_buf_1) 0.123, fanout2877/X (sg13g2_buf_1) 0.120
- +0.089 ns: u_core.map_lanes[9]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_lanes[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.332, fanout2878/X (sg13g2_buf_1) 0.123, fanout2877/X (sg13g2_buf_1) 0.120
