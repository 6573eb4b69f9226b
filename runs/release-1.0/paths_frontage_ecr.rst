.. Written by flow/path_excerpt.py from build/signoff/frontage_ecr; do not edit.

func, setup, fast_1p32V_m40C

- +3.983 ns: u_core.map_rd_q[191]$_DFF_PN0_ to scan_lockup_3_0
  largest delays: u_core.map_rd_q[191]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2) 0.278
- +4.109 ns: u_core.u_resampler.smp_data[2]$_DFF_PN0_ to scan_lockup_0_0
  largest delays: u_core.u_resampler.smp_data[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.159
- +5.304 ns: u_core.u_reset_sync.sync_stage2$_DFF_PN0_ to u_core.u_corr
  largest delays: fanout699/X (sg13g2_buf_2) 0.200, fanout546/X (sg13g2_buf_1) 0.188, fanout545/X (sg13g2_buf_1) 0.180

func, setup, slow_1p08V_125C

- +0.100 ns: u_core.u_spi.read_addr[2]$_DFFE_PN0P_ to u_core.u_spi.read_hold[0]$_DFFE_PN0P_
  largest delays: fanout1437/X (sg13g2_buf_1) 0.579, _23722_/Y (sg13g2_nand2_1) 0.510, fanout1439/X (sg13g2_buf_2) 0.502
- +0.101 ns: u_core.u_spi.read_addr[2]$_DFFE_PN0P_ to u_core.u_spi.read_hold[2]$_DFFE_PN0P_
  largest delays: fanout1437/X (sg13g2_buf_1) 0.579, _23722_/Y (sg13g2_nand2_1) 0.510, fanout1439/X (sg13g2_buf_2) 0.502
- +0.176 ns: u_core.u_spi.read_addr[2]$_DFFE_PN0P_ to u_core.u_spi.read_hold[3]$_DFFE_PN0P_
  largest delays: fanout1437/X (sg13g2_buf_1) 0.579, _23722_/Y (sg13g2_nand2_1) 0.510, fanout1439/X (sg13g2_buf_2) 0.502

func, setup, typ_1p20V_25C

- +3.550 ns: u_core.u_reset_sync.sync_stage2$_DFF_PN0_ to u_core.u_corr
  largest delays: fanout699/X (sg13g2_buf_2) 0.364, fanout698/X (sg13g2_buf_2) 0.321, fanout546/X (sg13g2_buf_1) 0.304
- +3.559 ns: u_core.u_spi.read_addr[2]$_DFFE_PN0P_ to u_core.u_spi.read_hold[0]$_DFFE_PN0P_
  largest delays: fanout1437/X (sg13g2_buf_1) 0.341, _23722_/Y (sg13g2_nand2_1) 0.295, fanout1439/X (sg13g2_buf_2) 0.294
- +3.561 ns: u_core.u_spi.read_addr[2]$_DFFE_PN0P_ to u_core.u_spi.read_hold[2]$_DFFE_PN0P_
  largest delays: fanout1437/X (sg13g2_buf_1) 0.341, _23722_/Y (sg13g2_nand2_1) 0.295, fanout1439/X (sg13g2_buf_2) 0.294

func, hold, fast_1p32V_m40C

- +0.057 ns: u_core.map_data[15]$_DFFE_PN0P_ to u_core.u_map0.u_macro
  largest delays: u_core.map_data[15]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.296, load_slew3086/X (sg13g2_buf_1) 0.111
- +0.069 ns: u_core.map_data[37]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_data[37]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.293, load_slew3023/X (sg13g2_buf_1) 0.112
- +0.076 ns: u_core.map_lanes[10]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_lanes[10]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.223, fanout2932/X (sg13g2_buf_1) 0.121

func, hold, slow_1p08V_125C

- +0.167 ns: u_core.win_data[0]$_DFFE_PN0P_ to u_core.u_win0.u_macro
  largest delays: u_core.win_data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.518, wire2007/X (sg13g2_buf_4) 0.297
- +0.170 ns: u_core.win_data[0]$_DFFE_PN0P_ to u_core.u_win0.u_macro
  largest delays: u_core.win_data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.518, wire2007/X (sg13g2_buf_4) 0.297
- +0.199 ns: u_core.map_addr[19]$_DFF_PN0_ to u_core.u_map2.u_macro
  largest delays: hold4036/X (sg13g2_dlygate4sd3_1) 0.592, u_core.map_addr[19]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.308

func, hold, typ_1p20V_25C

- +0.117 ns: u_core.win_data[0]$_DFFE_PN0P_ to u_core.u_win0.u_macro
  largest delays: u_core.win_data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.317, wire2007/X (sg13g2_buf_4) 0.175
- +0.117 ns: u_core.map_data[37]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_data[37]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.433, load_slew3023/X (sg13g2_buf_1) 0.163
- +0.119 ns: u_core.win_data[0]$_DFFE_PN0P_ to u_core.u_win0.u_macro
  largest delays: u_core.win_data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.317, wire2007/X (sg13g2_buf_4) 0.175

shift, setup, fast_1p32V_m40C

- +7.050 ns: rst_n (input port) to u_core.u_corr
  largest delays: fanout3807/X (sg13g2_buf_1) 0.223, fanout699/X (sg13g2_buf_2) 0.200, fanout546/X (sg13g2_buf_1) 0.188
- +7.320 ns: rst_n (input port) to u_core.u_resampler.part_high[39]$_DFF_PN0_
  largest delays: fanout485/X (sg13g2_buf_1) 0.341, fanout486/X (sg13g2_buf_1) 0.285, fanout460/X (sg13g2_buf_1) 0.223
- +7.321 ns: rst_n (input port) to u_core.u_resampler.part_low[45]$_DFF_PN0_
  largest delays: fanout485/X (sg13g2_buf_1) 0.341, fanout486/X (sg13g2_buf_1) 0.285, fanout460/X (sg13g2_buf_1) 0.223

shift, setup, slow_1p08V_125C

- +1.898 ns: rst_n (input port) to u_core.u_corr
  largest delays: fanout699/X (sg13g2_buf_2) 0.652, fanout3807/X (sg13g2_buf_1) 0.596, fanout698/X (sg13g2_buf_2) 0.570
- +2.420 ns: rst_n (input port) to u_core.u_resampler.part_high[39]$_DFF_PN0_
  largest delays: fanout485/X (sg13g2_buf_1) 1.054, fanout486/X (sg13g2_buf_1) 0.828, fanout699/X (sg13g2_buf_2) 0.652
- +2.420 ns: rst_n (input port) to u_core.u_resampler.part_low[45]$_DFF_PN0_
  largest delays: fanout485/X (sg13g2_buf_1) 1.054, fanout486/X (sg13g2_buf_1) 0.828, fanout699/X (sg13g2_buf_2) 0.652

shift, setup, typ_1p20V_25C

- +5.160 ns: rst_n (input port) to u_core.u_corr
  largest delays: fanout699/X (sg13g2_buf_2) 0.364, fanout3807/X (sg13g2_buf_1) 0.359, pad_buffer_rst_n3819/X (sg13g2_buf_1) 0.324
- +5.536 ns: rst_n (input port) to u_core.u_resampler.part_high[39]$_DFF_PN0_
  largest delays: fanout485/X (sg13g2_buf_1) 0.600, fanout486/X (sg13g2_buf_1) 0.482, fanout460/X (sg13g2_buf_1) 0.372
- +5.536 ns: rst_n (input port) to u_core.u_resampler.part_low[45]$_DFF_PN0_
  largest delays: fanout485/X (sg13g2_buf_1) 0.600, fanout486/X (sg13g2_buf_1) 0.482, fanout460/X (sg13g2_buf_1) 0.372

shift, hold, fast_1p32V_m40C

- +0.016 ns: scan_en (input port clocked by scan_clk) to u_core.map_rd_q[155]$_DFF_PN0_
  largest delays: fanout3800/X (sg13g2_buf_2) 0.293, hold5268/X (sg13g2_dlygate4sd3_1) 0.236, fanout3799/X (sg13g2_buf_1) 0.193
- +0.035 ns: scan_en (input port clocked by scan_clk) to u_core.map_rd_q[178]$_DFF_PN0_
  largest delays: fanout3800/X (sg13g2_buf_2) 0.293, hold5268/X (sg13g2_dlygate4sd3_1) 0.236, fanout3799/X (sg13g2_buf_1) 0.193
- +0.036 ns: scan_en (input port clocked by scan_clk) to u_core.map_rd_q[177]$_DFF_PN0_
  largest delays: fanout3800/X (sg13g2_buf_2) 0.293, hold5268/X (sg13g2_dlygate4sd3_1) 0.236, fanout3799/X (sg13g2_buf_1) 0.193

shift, hold, slow_1p08V_125C

- +0.167 ns: u_core.win_data[0]$_DFFE_PN0P_ to u_core.u_win0.u_macro
  largest delays: u_core.win_data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.518, wire2007/X (sg13g2_buf_4) 0.297
- +0.170 ns: u_core.win_data[0]$_DFFE_PN0P_ to u_core.u_win0.u_macro
  largest delays: u_core.win_data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.518, wire2007/X (sg13g2_buf_4) 0.297
- +0.199 ns: u_core.map_addr[19]$_DFF_PN0_ to u_core.u_map2.u_macro
  largest delays: hold4036/X (sg13g2_dlygate4sd3_1) 0.592, u_core.map_addr[19]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1) 0.308

shift, hold, typ_1p20V_25C

- +0.117 ns: u_core.win_data[0]$_DFFE_PN0P_ to u_core.u_win0.u_macro
  largest delays: u_core.win_data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.317, wire2007/X (sg13g2_buf_4) 0.175
- +0.117 ns: u_core.map_data[37]$_DFFE_PN0P_ to u_core.u_map2.u_macro
  largest delays: u_core.map_data[37]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.433, load_slew3023/X (sg13g2_buf_1) 0.163
- +0.119 ns: u_core.win_data[0]$_DFFE_PN0P_ to u_core.u_win0.u_macro
  largest delays: u_core.win_data[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) 0.317, wire2007/X (sg13g2_buf_4) 0.175
