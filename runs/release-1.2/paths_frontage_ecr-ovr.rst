.. Written by flow/path_excerpt.py from build/signoff/frontage_ecr-ovr; do not edit.

func, setup, fast_1p32V_m40C

- +3.978 ns: u_core.map_rd_q[191]$_DFF_PN0_ to scan_lockup_3_0
  largest delays: u_core.map_rd_q[191]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2) 0.282
- +4.104 ns: u_core.u_resampler.smp_data[2]$_DFF_PN0_ to scan_lockup_0_0
  largest delays: u_core.u_resampler.smp_data[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.164
- +5.263 ns: u_core.u_capture.init_active$_DFF_PN1_ to u_core.u_tpl1.u_macro
  largest delays: hold4916/X (sg13g2_dlygate4sd3_1) 0.415, fanout2844/X (sg13g2_buf_1) 0.311, hold4917/X (sg13g2_dlygate4sd3_1) 0.292

func, setup, slow_1p08V_125C

- +0.432 ns: u_core.u_reset_sync.sync_stage2$_DFF_PN0_ to u_core.u_corr
  largest delays: fanout699/X (sg13g2_buf_2) 0.606, fanout698/X (sg13g2_buf_2) 0.540, fanout546/X (sg13g2_buf_1) 0.490
- +0.589 ns: u_core.u_capture.init_active$_DFF_PN1_ to u_core.u_tpl1.u_macro
  largest delays: hold4916/X (sg13g2_dlygate4sd3_1) 1.088, fanout2844/X (sg13g2_buf_1) 0.903, hold4917/X (sg13g2_dlygate4sd3_1) 0.690
- +0.596 ns: u_core.u_capture.init_active$_DFF_PN1_ to u_core.u_tpl1.u_macro
  largest delays: hold4916/X (sg13g2_dlygate4sd3_1) 1.088, fanout2844/X (sg13g2_buf_1) 0.903, hold4917/X (sg13g2_dlygate4sd3_1) 0.690

func, setup, typ_1p20V_25C

- +3.548 ns: u_core.u_reset_sync.sync_stage2$_DFF_PN0_ to u_core.u_corr
  largest delays: fanout699/X (sg13g2_buf_2) 0.343, fanout698/X (sg13g2_buf_2) 0.304, fanout546/X (sg13g2_buf_1) 0.296
- +3.597 ns: u_core.u_capture.init_active$_DFF_PN1_ to u_core.u_tpl1.u_macro
  largest delays: hold4916/X (sg13g2_dlygate4sd3_1) 0.654, fanout2844/X (sg13g2_buf_1) 0.528, hold4917/X (sg13g2_dlygate4sd3_1) 0.435
- +3.604 ns: u_core.u_capture.init_active$_DFF_PN1_ to u_core.u_tpl1.u_macro
  largest delays: hold4916/X (sg13g2_dlygate4sd3_1) 0.654, fanout2844/X (sg13g2_buf_1) 0.528, hold4917/X (sg13g2_dlygate4sd3_1) 0.435

func, hold, fast_1p32V_m40C

- +0.027 ns: u_core.u_regfile.skip_guard[0]$_DFFE_PN0P_ to u_core.u_regfile.skip_learn$_DFFE_PN0P_
  largest delays: u_core.u_regfile.skip_guard[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.176
- +0.029 ns: u_core.map_lanes[15]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.map_lanes[15]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.213, fanout2909/X (sg13g2_buf_1) 0.083, fanout2910/X (sg13g2_buf_1) 0.077
- +0.029 ns: u_core.map_lanes[15]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.map_lanes[15]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.213, fanout2909/X (sg13g2_buf_1) 0.083, fanout2910/X (sg13g2_buf_1) 0.077

func, hold, slow_1p08V_125C

- +0.163 ns: u_core.win_data[0]$_DFFE_PN0P_ to u_core.u_win0.u_macro
  largest delays: u_core.win_data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.508, wire2007/X (sg13g2_buf_4) 0.296
- +0.165 ns: u_core.win_data[0]$_DFFE_PN0P_ to u_core.u_win0.u_macro
  largest delays: u_core.win_data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.508, wire2007/X (sg13g2_buf_4) 0.296
- +0.173 ns: u_core.win_data[0]$_DFFE_PN0P_ to u_core.u_win0.u_macro
  largest delays: u_core.win_data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.508, wire2006/X (sg13g2_buf_4) 0.299

func, hold, typ_1p20V_25C

- +0.082 ns: u_core.map_lanes[15]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.map_lanes[15]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.321, fanout2909/X (sg13g2_buf_1) 0.120, fanout2910/X (sg13g2_buf_1) 0.117
- +0.082 ns: u_core.map_lanes[15]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.map_lanes[15]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.321, fanout2909/X (sg13g2_buf_1) 0.120, fanout2910/X (sg13g2_buf_1) 0.117
- +0.082 ns: u_core.map_lanes[15]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.map_lanes[15]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.321, fanout2909/X (sg13g2_buf_1) 0.120, fanout2910/X (sg13g2_buf_1) 0.117

shift, setup, fast_1p32V_m40C

- +6.404 ns: rst_n (input port) to u_core.u_corr
  largest delays: fanout3803/X (sg13g2_buf_1) 0.241, pad_buffer_rst_n3814/X (sg13g2_buf_1) 0.206, fanout699/X (sg13g2_buf_2) 0.193
- +7.110 ns: rst_n (input port) to u_core.u_cfar.lane_pipe[13]$_DFF_PN0_
  largest delays: fanout697/X (sg13g2_buf_1) 0.288, fanout3803/X (sg13g2_buf_1) 0.241, pad_buffer_rst_n3814/X (sg13g2_buf_1) 0.206
- +7.112 ns: rst_n (input port) to u_core.u_cfar.macro_pipe[12]$_DFF_PN0_
  largest delays: fanout697/X (sg13g2_buf_1) 0.288, fanout3803/X (sg13g2_buf_1) 0.241, pad_buffer_rst_n3814/X (sg13g2_buf_1) 0.206

shift, setup, slow_1p08V_125C

- +1.813 ns: rst_n (input port) to u_core.u_corr
  largest delays: fanout3803/X (sg13g2_buf_1) 0.643, pad_buffer_rst_n3814/X (sg13g2_buf_1) 0.641, fanout699/X (sg13g2_buf_2) 0.606
- +1.989 ns: scan_en (input port clocked by scan_clk) to host_data[2]
  largest delays: u_pad_host_data_2/pad (sg13g2_IOPadOut16mA) 5.100, hold5131/X (sg13g2_dlygate4sd3_1) 1.148, fanout3796/X (sg13g2_buf_2) 1.011
- +2.150 ns: scan_en (input port clocked by scan_clk) to host_data[1]
  largest delays: u_pad_host_data_1/pad (sg13g2_IOPadOut16mA) 5.067, hold5131/X (sg13g2_dlygate4sd3_1) 1.148, fanout3796/X (sg13g2_buf_2) 1.011

shift, setup, typ_1p20V_25C

- +4.728 ns: rst_n (input port) to u_core.u_corr
  largest delays: fanout3803/X (sg13g2_buf_1) 0.388, pad_buffer_rst_n3814/X (sg13g2_buf_1) 0.365, fanout699/X (sg13g2_buf_2) 0.343
- +5.806 ns: rst_n (input port) to u_core.u_cfar.lane_pipe[13]$_DFF_PN0_
  largest delays: fanout697/X (sg13g2_buf_1) 0.488, fanout3803/X (sg13g2_buf_1) 0.388, pad_buffer_rst_n3814/X (sg13g2_buf_1) 0.365
- +5.807 ns: rst_n (input port) to u_core.u_cfar.lane_pipe[29]$_DFF_PN0_
  largest delays: fanout697/X (sg13g2_buf_1) 0.488, fanout3803/X (sg13g2_buf_1) 0.388, pad_buffer_rst_n3814/X (sg13g2_buf_1) 0.365

shift, hold, fast_1p32V_m40C

- +0.027 ns: u_core.u_regfile.skip_guard[0]$_DFFE_PN0P_ to u_core.u_regfile.skip_learn$_DFFE_PN0P_
  largest delays: u_core.u_regfile.skip_guard[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.176
- +0.029 ns: u_core.map_lanes[15]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.map_lanes[15]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.213, fanout2909/X (sg13g2_buf_1) 0.083, fanout2910/X (sg13g2_buf_1) 0.077
- +0.029 ns: u_core.map_lanes[15]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.map_lanes[15]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.213, fanout2909/X (sg13g2_buf_1) 0.083, fanout2910/X (sg13g2_buf_1) 0.077

shift, hold, slow_1p08V_125C

- +0.163 ns: u_core.win_data[0]$_DFFE_PN0P_ to u_core.u_win0.u_macro
  largest delays: u_core.win_data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.507, wire2007/X (sg13g2_buf_4) 0.296
- +0.165 ns: u_core.win_data[0]$_DFFE_PN0P_ to u_core.u_win0.u_macro
  largest delays: u_core.win_data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.507, wire2007/X (sg13g2_buf_4) 0.296
- +0.173 ns: u_core.win_data[0]$_DFFE_PN0P_ to u_core.u_win0.u_macro
  largest delays: u_core.win_data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.507, wire2006/X (sg13g2_buf_4) 0.299

shift, hold, typ_1p20V_25C

- +0.082 ns: u_core.map_lanes[15]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.map_lanes[15]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.321, fanout2909/X (sg13g2_buf_1) 0.120, fanout2910/X (sg13g2_buf_1) 0.117
- +0.082 ns: u_core.map_lanes[15]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.map_lanes[15]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.321, fanout2909/X (sg13g2_buf_1) 0.120, fanout2910/X (sg13g2_buf_1) 0.117
- +0.082 ns: u_core.map_lanes[15]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.map_lanes[15]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.321, fanout2909/X (sg13g2_buf_1) 0.120, fanout2910/X (sg13g2_buf_1) 0.117
