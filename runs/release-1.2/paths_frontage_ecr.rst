.. Written by flow/path_excerpt.py from build/signoff/frontage_ecr; do not edit.

func, setup, fast_1p32V_m40C

- +3.979 ns: u_core.map_rd_q[191]$_DFF_PN0_ to scan_lockup_3_0
  largest delays: u_core.map_rd_q[191]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2) 0.282
- +4.104 ns: u_core.u_resampler.smp_data[2]$_DFF_PN0_ to scan_lockup_0_0
  largest delays: u_core.u_resampler.smp_data[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.164
- +5.277 ns: u_core.u_capture.init_active$_DFF_PN1_ to u_core.u_tpl1.u_macro
  largest delays: hold4916/X (sg13g2_dlygate4sd3_1) 0.415, fanout2844/X (sg13g2_buf_1) 0.309, hold4917/X (sg13g2_dlygate4sd3_1) 0.292

func, setup, slow_1p08V_125C

- +0.549 ns: u_core.u_reset_sync.sync_stage2$_DFF_PN0_ to u_core.u_corr
  largest delays: fanout699/X (sg13g2_buf_2) 0.582, fanout698/X (sg13g2_buf_2) 0.539, fanout546/X (sg13g2_buf_1) 0.490
- +0.591 ns: u_core.u_spi.read_addr[2]$_DFFE_PN0P_ to u_core.u_spi.read_hold[2]$_DFFE_PN0P_
  largest delays: fanout351/X (sg13g2_buf_1) 0.717, _24586_/Y (sg13g2_nand4_1) 0.706, fanout1113/X (sg13g2_buf_1) 0.655
- +0.637 ns: u_core.u_capture.init_active$_DFF_PN1_ to u_core.u_tpl1.u_macro
  largest delays: hold4916/X (sg13g2_dlygate4sd3_1) 1.088, fanout2844/X (sg13g2_buf_1) 0.895, hold4917/X (sg13g2_dlygate4sd3_1) 0.690

func, setup, typ_1p20V_25C

- +3.623 ns: u_core.u_capture.init_active$_DFF_PN1_ to u_core.u_tpl1.u_macro
  largest delays: hold4916/X (sg13g2_dlygate4sd3_1) 0.654, fanout2844/X (sg13g2_buf_1) 0.525, hold4917/X (sg13g2_dlygate4sd3_1) 0.435
- +3.626 ns: u_core.u_reset_sync.sync_stage2$_DFF_PN0_ to u_core.u_corr
  largest delays: fanout699/X (sg13g2_buf_2) 0.329, fanout698/X (sg13g2_buf_2) 0.304, fanout546/X (sg13g2_buf_1) 0.296
- +3.630 ns: u_core.u_capture.init_active$_DFF_PN1_ to u_core.u_tpl1.u_macro
  largest delays: hold4916/X (sg13g2_dlygate4sd3_1) 0.654, fanout2844/X (sg13g2_buf_1) 0.525, hold4917/X (sg13g2_dlygate4sd3_1) 0.435

func, hold, fast_1p32V_m40C

- +0.029 ns: u_core.map_lanes[15]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.map_lanes[15]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.213, fanout2909/X (sg13g2_buf_1) 0.083, fanout2910/X (sg13g2_buf_1) 0.077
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

- +6.444 ns: rst_n (input port) to u_core.u_corr
  largest delays: fanout3803/X (sg13g2_buf_1) 0.233, pad_buffer_rst_n3814/X (sg13g2_buf_1) 0.198, fanout699/X (sg13g2_buf_2) 0.184
- +7.141 ns: rst_n (input port) to u_core.u_cfar.lane_pipe[13]$_DFF_PN0_
  largest delays: fanout697/X (sg13g2_buf_1) 0.288, fanout3803/X (sg13g2_buf_1) 0.233, pad_buffer_rst_n3814/X (sg13g2_buf_1) 0.198
- +7.143 ns: rst_n (input port) to u_core.u_cfar.macro_pipe[12]$_DFF_PN0_
  largest delays: fanout697/X (sg13g2_buf_1) 0.288, fanout3803/X (sg13g2_buf_1) 0.233, pad_buffer_rst_n3814/X (sg13g2_buf_1) 0.198

shift, setup, slow_1p08V_125C

- +1.939 ns: rst_n (input port) to u_core.u_corr
  largest delays: fanout3803/X (sg13g2_buf_1) 0.621, pad_buffer_rst_n3814/X (sg13g2_buf_1) 0.612, fanout699/X (sg13g2_buf_2) 0.582
- +2.112 ns: scan_en (input port clocked by scan_clk) to host_data[2]
  largest delays: u_pad_host_data_2/pad (sg13g2_IOPadOut16mA) 5.100, hold5131/X (sg13g2_dlygate4sd3_1) 1.148, fanout3796/X (sg13g2_buf_2) 0.986
- +2.327 ns: scan_en (input port clocked by scan_clk) to host_data[1]
  largest delays: u_pad_host_data_1/pad (sg13g2_IOPadOut16mA) 5.066, hold5131/X (sg13g2_dlygate4sd3_1) 1.148, fanout3796/X (sg13g2_buf_2) 0.986

shift, setup, typ_1p20V_25C

- +4.798 ns: rst_n (input port) to u_core.u_corr
  largest delays: fanout3803/X (sg13g2_buf_1) 0.374, pad_buffer_rst_n3814/X (sg13g2_buf_1) 0.349, fanout699/X (sg13g2_buf_2) 0.329
- +5.859 ns: rst_n (input port) to u_core.u_cfar.lane_pipe[13]$_DFF_PN0_
  largest delays: fanout697/X (sg13g2_buf_1) 0.488, fanout3803/X (sg13g2_buf_1) 0.374, pad_buffer_rst_n3814/X (sg13g2_buf_1) 0.349
- +5.861 ns: rst_n (input port) to u_core.u_cfar.lane_pipe[29]$_DFF_PN0_
  largest delays: fanout697/X (sg13g2_buf_1) 0.488, fanout3803/X (sg13g2_buf_1) 0.374, pad_buffer_rst_n3814/X (sg13g2_buf_1) 0.349

shift, hold, fast_1p32V_m40C

- +0.029 ns: u_core.map_lanes[15]$_DFFE_PN0P_ to u_core.u_map3.u_macro
  largest delays: u_core.map_lanes[15]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.213, fanout2909/X (sg13g2_buf_1) 0.083, fanout2910/X (sg13g2_buf_1) 0.077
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
