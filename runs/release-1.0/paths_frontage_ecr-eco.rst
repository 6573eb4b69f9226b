.. Written by flow/path_excerpt.py from build/signoff/frontage_ecr-eco; do not edit.

func, setup, fast_1p32V_m40C

- +3.983 ns: u_core.map_rd_q[191]$_DFF_PN0_ to scan_lockup_3_0
  largest delays: u_core.map_rd_q[191]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2) 0.278
- +4.109 ns: u_core.u_resampler.smp_data[2]$_DFF_PN0_ to scan_lockup_0_0
  largest delays: u_core.u_resampler.smp_data[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.159
- +5.278 ns: u_core.u_reset_sync.sync_stage2$_DFF_PN0_ to u_core.u_corr
  largest delays: fanout699/X (sg13g2_buf_2) 0.195, fanout546/X (sg13g2_buf_1) 0.188, fanout545/X (sg13g2_buf_1) 0.180

func, setup, slow_1p08V_125C

- +0.081 ns: u_core.u_spi.read_addr[2]$_DFFE_PN0P_ to u_core.u_spi.read_hold[3]$_DFFE_PN0P_
  largest delays: u_core.u_spi.read_addr[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.621, fanout1437/X (sg13g2_buf_1) 0.591, fanout1440/X (sg13g2_buf_2) 0.513
- +0.183 ns: u_core.u_spi.read_addr[2]$_DFFE_PN0P_ to u_core.u_spi.read_hold[6]$_DFFE_PN0P_
  largest delays: u_core.u_spi.read_addr[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.590, fanout1437/X (sg13g2_buf_1) 0.517, fanout1440/X (sg13g2_buf_2) 0.463
- +0.193 ns: u_core.u_spi.read_addr[2]$_DFFE_PN0P_ to u_core.u_spi.read_hold[8]$_DFFE_PN0P_
  largest delays: _24102_/Y (sg13g2_o21ai_1) 0.674, fanout357/X (sg13g2_buf_1) 0.654, u_core.u_spi.read_addr[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.621

func, setup, typ_1p20V_25C

- +3.528 ns: u_core.u_reset_sync.sync_stage2$_DFF_PN0_ to u_core.u_corr
  largest delays: fanout699/X (sg13g2_buf_2) 0.351, fanout698/X (sg13g2_buf_2) 0.322, fanout546/X (sg13g2_buf_1) 0.304
- +3.553 ns: u_core.u_spi.read_addr[2]$_DFFE_PN0P_ to u_core.u_spi.read_hold[3]$_DFFE_PN0P_
  largest delays: u_core.u_spi.read_addr[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.376, fanout1437/X (sg13g2_buf_1) 0.349, fanout1440/X (sg13g2_buf_2) 0.299
- +3.627 ns: u_core.u_spi.read_addr[2]$_DFFE_PN0P_ to u_core.u_spi.read_hold[6]$_DFFE_PN0P_
  largest delays: u_core.u_spi.read_addr[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.354, fanout1437/X (sg13g2_buf_1) 0.296, eco_25339/X (sg13g2_and4_2) 0.270

func, hold, fast_1p32V_m40C

- +0.052 ns: u_core.skip_east_stage$_DFF_PN0_ to u_core.u_capture.skip_step$_DFF_PN0_
  largest delays: u_core.skip_east_stage$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.150
- +0.053 ns: u_core.u_regfile.skip_guard[0]$_DFFE_PN0P_ to u_core.u_regfile.skip_guard[6]$_DFFE_PN0P_
  largest delays: u_core.u_regfile.skip_guard[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.178
- +0.056 ns: u_core.skip_east_stage$_DFF_PN0_ to u_core.skip_west_stage$_DFF_PN0_
  largest delays: u_core.skip_east_stage$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.150

func, hold, slow_1p08V_125C

- +0.167 ns: u_core.win_data[0]$_DFFE_PN0P_ to u_core.u_win0.u_macro
  largest delays: u_core.win_data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.518, wire2007/X (sg13g2_buf_4) 0.297
- +0.170 ns: u_core.win_data[0]$_DFFE_PN0P_ to u_core.u_win0.u_macro
  largest delays: u_core.win_data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.518, wire2007/X (sg13g2_buf_4) 0.297
- +0.201 ns: u_core.map_addr[19]$_DFF_PN0_ to u_core.u_map2.u_macro
  largest delays: hold4036/X (sg13g2_dlygate4sd3_1) 0.592, u_core.map_addr[19]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.308

func, hold, typ_1p20V_25C

- +0.117 ns: u_core.win_data[0]$_DFFE_PN0P_ to u_core.u_win0.u_macro
  largest delays: u_core.win_data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.317, wire2007/X (sg13g2_buf_4) 0.175
- +0.118 ns: u_core.map_data[37]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_data[37]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.433, load_slew3023/X (sg13g2_buf_1) 0.163
- +0.119 ns: u_core.win_data[0]$_DFFE_PN0P_ to u_core.u_win0.u_macro
  largest delays: u_core.win_data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.317, wire2007/X (sg13g2_buf_4) 0.175

shift, setup, fast_1p32V_m40C

- +7.021 ns: rst_n (input port) to u_core.u_corr
  largest delays: fanout3807/X (sg13g2_buf_1) 0.241, pad_buffer_rst_n3819/X (sg13g2_buf_1) 0.198, fanout699/X (sg13g2_buf_2) 0.195
- +7.289 ns: rst_n (input port) to u_core.u_resampler.part_high[39]$_DFF_PN0_
  largest delays: fanout485/X (sg13g2_buf_1) 0.341, fanout486/X (sg13g2_buf_1) 0.279, fanout3807/X (sg13g2_buf_1) 0.241
- +7.289 ns: rst_n (input port) to u_core.u_resampler.part_low[45]$_DFF_PN0_
  largest delays: fanout485/X (sg13g2_buf_1) 0.341, fanout486/X (sg13g2_buf_1) 0.279, fanout3807/X (sg13g2_buf_1) 0.241

shift, setup, slow_1p08V_125C

- +1.821 ns: rst_n (input port) to u_core.u_corr
  largest delays: fanout3807/X (sg13g2_buf_1) 0.648, fanout699/X (sg13g2_buf_2) 0.625, pad_buffer_rst_n3819/X (sg13g2_buf_1) 0.612
- +2.330 ns: rst_n (input port) to u_core.u_resampler.part_high[39]$_DFF_PN0_
  largest delays: fanout485/X (sg13g2_buf_1) 1.055, fanout486/X (sg13g2_buf_1) 0.814, fanout3807/X (sg13g2_buf_1) 0.648
- +2.330 ns: rst_n (input port) to u_core.u_resampler.part_low[45]$_DFF_PN0_
  largest delays: fanout485/X (sg13g2_buf_1) 1.055, fanout486/X (sg13g2_buf_1) 0.814, fanout3807/X (sg13g2_buf_1) 0.648

shift, setup, typ_1p20V_25C

- +5.113 ns: rst_n (input port) to u_core.u_corr
  largest delays: fanout3807/X (sg13g2_buf_1) 0.390, fanout699/X (sg13g2_buf_2) 0.351, pad_buffer_rst_n3819/X (sg13g2_buf_1) 0.349
- +5.483 ns: rst_n (input port) to u_core.u_resampler.part_high[39]$_DFF_PN0_
  largest delays: fanout485/X (sg13g2_buf_1) 0.601, fanout486/X (sg13g2_buf_1) 0.473, fanout3807/X (sg13g2_buf_1) 0.390
- +5.483 ns: rst_n (input port) to u_core.u_resampler.part_low[45]$_DFF_PN0_
  largest delays: fanout485/X (sg13g2_buf_1) 0.601, fanout486/X (sg13g2_buf_1) 0.473, fanout3807/X (sg13g2_buf_1) 0.390

shift, hold, fast_1p32V_m40C

- +0.052 ns: u_core.skip_east_stage$_DFF_PN0_ to u_core.u_capture.skip_step$_DFF_PN0_
  largest delays: u_core.skip_east_stage$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.150
- +0.053 ns: u_core.u_regfile.skip_guard[0]$_DFFE_PN0P_ to u_core.u_regfile.skip_guard[6]$_DFFE_PN0P_
  largest delays: u_core.u_regfile.skip_guard[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.178
- +0.056 ns: u_core.skip_east_stage$_DFF_PN0_ to u_core.skip_west_stage$_DFF_PN0_
  largest delays: u_core.skip_east_stage$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.150

shift, hold, slow_1p08V_125C

- +0.167 ns: u_core.win_data[0]$_DFFE_PN0P_ to u_core.u_win0.u_macro
  largest delays: u_core.win_data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.518, wire2007/X (sg13g2_buf_4) 0.297
- +0.170 ns: u_core.win_data[0]$_DFFE_PN0P_ to u_core.u_win0.u_macro
  largest delays: u_core.win_data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.518, wire2007/X (sg13g2_buf_4) 0.297
- +0.201 ns: u_core.map_addr[19]$_DFF_PN0_ to u_core.u_map2.u_macro
  largest delays: hold4036/X (sg13g2_dlygate4sd3_1) 0.592, u_core.map_addr[19]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.308

shift, hold, typ_1p20V_25C

- +0.117 ns: u_core.win_data[0]$_DFFE_PN0P_ to u_core.u_win0.u_macro
  largest delays: u_core.win_data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.317, wire2007/X (sg13g2_buf_4) 0.175
- +0.118 ns: u_core.map_data[37]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_data[37]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.433, load_slew3023/X (sg13g2_buf_1) 0.163
- +0.119 ns: u_core.win_data[0]$_DFFE_PN0P_ to u_core.u_win0.u_macro
  largest delays: u_core.win_data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.317, wire2007/X (sg13g2_buf_4) 0.175
