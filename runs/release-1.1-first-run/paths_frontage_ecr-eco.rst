.. Written by flow/path_excerpt.py from build/signoff/frontage_ecr-eco; do not edit.

func, setup, fast_1p32V_m40C

- +3.965 ns: u_core.map_rd_q[191]$_DFF_PN0_ to scan_lockup_3_0
  largest delays: u_core.map_rd_q[191]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2) 0.295
- +4.107 ns: u_core.u_resampler.smp_data[2]$_DFF_PN0_ to scan_lockup_0_0
  largest delays: u_core.u_resampler.smp_data[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.162
- +5.402 ns: u_core.u_tpl0.u_macro to u_core.u_capture.tpl_read[190]$_DFF_PN0_
  largest delays: u_core.u_tpl0.u_macro/A_DOUT[62] (RM_IHPSG13_1P_512x64_c2_bm_bist) 2.484

func, setup, slow_1p08V_125C

- +0.123 ns: u_core.u_spi.read_addr[2]$_DFFE_PN0P_ to u_core.u_spi.read_hold[8]$_DFFE_PN0P_
  largest delays: eco_25191/Y (sg13g2_nor2_1) 0.757, _24102_/Y (sg13g2_o21ai_1) 0.700, fanout357/X (sg13g2_buf_1) 0.639
- +0.185 ns: u_core.u_spi.read_addr[2]$_DFFE_PN0P_ to u_core.u_spi.read_hold[0]$_DFFE_PN0P_
  largest delays: eco_25745/Y (sg13g2_nor4_1) 0.775, u_core.u_spi.read_addr[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.588, fanout325/X (sg13g2_buf_2) 0.467
- +0.237 ns: u_core.u_spi.read_addr[4]$_DFFE_PN0P_ to u_core.u_spi.read_hold[13]$_DFFE_PN0P_
  largest delays: _23628_/Y (sg13g2_nor2_1) 1.132, fanout1165/X (sg13g2_buf_1) 1.067, _23629_/Y (sg13g2_inv_2) 0.931

func, setup, typ_1p20V_25C

- +3.592 ns: u_core.u_spi.read_addr[2]$_DFFE_PN0P_ to u_core.u_spi.read_hold[8]$_DFFE_PN0P_
  largest delays: eco_25191/Y (sg13g2_nor2_1) 0.437, _24102_/Y (sg13g2_o21ai_1) 0.415, fanout357/X (sg13g2_buf_1) 0.377
- +3.658 ns: u_core.u_spi.read_addr[2]$_DFFE_PN0P_ to u_core.u_spi.read_hold[0]$_DFFE_PN0P_
  largest delays: eco_25745/Y (sg13g2_nor4_1) 0.447, u_core.u_spi.read_addr[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.352, fanout325/X (sg13g2_buf_2) 0.275
- +3.704 ns: u_core.u_tpl0.u_macro to u_core.u_capture.tpl_read[190]$_DFF_PN0_
  largest delays: u_core.u_tpl0.u_macro/A_DOUT[62] (RM_IHPSG13_1P_512x64_c2_bm_bist) 4.041

func, hold, fast_1p32V_m40C

- +0.032 ns: u_core.map_lanes[9]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_lanes[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.208, fanout2877/X (sg13g2_buf_1) 0.076, fanout2878/X (sg13g2_buf_1) 0.074
- +0.032 ns: u_core.map_lanes[9]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_lanes[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.208, fanout2877/X (sg13g2_buf_1) 0.076, fanout2878/X (sg13g2_buf_1) 0.074
- +0.032 ns: u_core.map_lanes[9]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_lanes[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.208, fanout2877/X (sg13g2_buf_1) 0.076, fanout2878/X (sg13g2_buf_1) 0.074

func, hold, slow_1p08V_125C

- +0.196 ns: u_core.map_lanes[14]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.map_lanes[14]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.534, fanout2911/X (sg13g2_buf_1) 0.245, fanout2913/X (sg13g2_buf_1) 0.209
- +0.196 ns: u_core.map_lanes[14]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.map_lanes[14]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.534, fanout2911/X (sg13g2_buf_1) 0.245, fanout2913/X (sg13g2_buf_1) 0.209
- +0.196 ns: u_core.map_lanes[14]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.map_lanes[14]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.534, fanout2911/X (sg13g2_buf_1) 0.245, fanout2913/X (sg13g2_buf_1) 0.209

func, hold, typ_1p20V_25C

- +0.093 ns: u_core.map_lanes[9]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_lanes[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.332, fanout2878/X (sg13g2_buf_1) 0.123, fanout2877/X (sg13g2_buf_1) 0.120
- +0.093 ns: u_core.map_lanes[9]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_lanes[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.332, fanout2878/X (sg13g2_buf_1) 0.123, fanout2877/X (sg13g2_buf_1) 0.120
- +0.094 ns: u_core.map_lanes[9]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_lanes[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.332, fanout2878/X (sg13g2_buf_1) 0.123, fanout2877/X (sg13g2_buf_1) 0.120

shift, setup, fast_1p32V_m40C

- +6.510 ns: rst_n (input port) to u_core.u_corr
  largest delays: fanout698/X (sg13g2_buf_2) 0.322, fanout3803/X (sg13g2_buf_1) 0.239, pad_buffer_rst_n3815/X (sg13g2_buf_1) 0.198
- +7.194 ns: rst_n (input port) to u_core.u_cfar.slot_data[117]$_DFFE_PN0P_
  largest delays: fanout1020/X (sg13g2_buf_1) 0.279, fanout1015/X (sg13g2_buf_1) 0.249, fanout1014/X (sg13g2_buf_1) 0.246
- +7.249 ns: rst_n (input port) to u_core.u_cfar.slot_data[153]$_DFFE_PN0P_
  largest delays: fanout698/X (sg13g2_buf_2) 0.322, fanout697/X (sg13g2_buf_1) 0.299, fanout3803/X (sg13g2_buf_1) 0.239

shift, setup, slow_1p08V_125C

- +2.310 ns: scan_en (input port clocked by scan_clk) to host_data[2]
  largest delays: u_pad_host_data_2/pad (sg13g2_IOPadOut16mA) 5.000, hold5032/X (sg13g2_dlygate4sd3_1) 1.135, fanout3687/X (sg13g2_buf_1) 0.988
- +2.352 ns: rst_n (input port) to u_core.u_corr
  largest delays: fanout698/X (sg13g2_buf_2) 0.806, fanout3803/X (sg13g2_buf_1) 0.640, pad_buffer_rst_n3815/X (sg13g2_buf_1) 0.612
- +2.390 ns: scan_en (input port clocked by scan_clk) to host_data[1]
  largest delays: u_pad_host_data_1/pad (sg13g2_IOPadOut16mA) 5.035, hold5032/X (sg13g2_dlygate4sd3_1) 1.135, fanout3687/X (sg13g2_buf_1) 0.988

shift, setup, typ_1p20V_25C

- +4.987 ns: rst_n (input port) to u_core.u_corr
  largest delays: fanout698/X (sg13g2_buf_2) 0.505, fanout3803/X (sg13g2_buf_1) 0.386, pad_buffer_rst_n3815/X (sg13g2_buf_1) 0.349
- +5.968 ns: rst_n (input port) to u_core.u_cfar.slot_data[117]$_DFFE_PN0P_
  largest delays: fanout1020/X (sg13g2_buf_1) 0.468, fanout1015/X (sg13g2_buf_1) 0.419, fanout1014/X (sg13g2_buf_1) 0.414
- +6.078 ns: rst_n (input port) to u_core.u_cfar.slot_data[179]$_DFFE_PN0P_
  largest delays: fanout1020/X (sg13g2_buf_1) 0.468, fanout1015/X (sg13g2_buf_1) 0.419, fanout1014/X (sg13g2_buf_1) 0.414

shift, hold, fast_1p32V_m40C

- +0.032 ns: u_core.map_lanes[9]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_lanes[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.208, fanout2877/X (sg13g2_buf_1) 0.076, fanout2878/X (sg13g2_buf_1) 0.074
- +0.032 ns: u_core.map_lanes[9]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_lanes[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.208, fanout2877/X (sg13g2_buf_1) 0.076, fanout2878/X (sg13g2_buf_1) 0.074
- +0.032 ns: u_core.map_lanes[9]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_lanes[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.208, fanout2877/X (sg13g2_buf_1) 0.076, fanout2878/X (sg13g2_buf_1) 0.074

shift, hold, slow_1p08V_125C

- +0.196 ns: u_core.map_lanes[14]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.map_lanes[14]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.534, fanout2911/X (sg13g2_buf_1) 0.245, fanout2913/X (sg13g2_buf_1) 0.209
- +0.196 ns: u_core.map_lanes[14]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.map_lanes[14]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.534, fanout2911/X (sg13g2_buf_1) 0.245, fanout2913/X (sg13g2_buf_1) 0.209
- +0.196 ns: u_core.map_lanes[14]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.map_lanes[14]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.534, fanout2911/X (sg13g2_buf_1) 0.245, fanout2913/X (sg13g2_buf_1) 0.209

shift, hold, typ_1p20V_25C

- +0.093 ns: u_core.map_lanes[9]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_lanes[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.332, fanout2878/X (sg13g2_buf_1) 0.123, fanout2877/X (sg13g2_buf_1) 0.120
- +0.093 ns: u_core.map_lanes[9]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_lanes[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.332, fanout2878/X (sg13g2_buf_1) 0.123, fanout2877/X (sg13g2_buf_1) 0.120
- +0.094 ns: u_core.map_lanes[9]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_lanes[9]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.332, fanout2878/X (sg13g2_buf_1) 0.123, fanout2877/X (sg13g2_buf_1) 0.120
