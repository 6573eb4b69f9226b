# ============================================================================
# frontage_ecr.shared.toml : corners, macros and crossings of the top
# ============================================================================

# Read by the closed top's configuration, the late change's and the
# metal-only change's, each of which names its own modes

# ----------------------------------------------------------------------------
# Corners, with the pad cells' views
# ----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "ecr_corr"
lef  = "build/ecr_corr/ecr_corr.lef"
gds  = "build/ecr_corr/final.gds"
lib.slow    = "$partition_views/ecr_corr_slow.lib"
lib.typical = "$partition_views/ecr_corr_typ.lib"
lib.fast    = "$partition_views/ecr_corr_fast.lib"

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name = ["u_pad_adc_clk/pad", "u_pad_tx_p/pad", "u_pad_tx_n/pad", "u_pad_tx_en/pad",
        "u_pad_host_clk/pad", "u_pad_host_data_0/pad", "u_pad_host_data_1/pad",
        "u_pad_host_data_2/pad", "u_pad_host_data_3/pad", "u_pad_host_data_4/pad",
        "u_pad_host_data_5/pad", "u_pad_host_data_6/pad", "u_pad_host_data_7/pad",
        "u_pad_host_valid/pad", "u_pad_host_frame/pad", "u_pad_host_irq/pad",
        "u_pad_spi_miso/pad"]
reason = "each output pad drives the board's 10 pF, which its Liberty limits (0.7 to 2.6 pF, 1.2 ns) leave out although its delay tables reach 10 to 30 pF; the pins are held to the tables' range"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["adc_data[0]", "adc_data[1]", "adc_data[2]", "adc_data[3]"]
stage  = "layout"
reason = "four chains are stitched after placement from adc_data[3:0] to the scan inputs of the host_data[3:0] pad muxes, which read low in the RTL; with scan_en low the pins behave as in the RTL"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1, reset tied high) where chains 0 and 3 pass from one clock root to another (the SPI flops behind their clock mux and the core tree); transparent while the launching clock is low, they keep shift hold independent of the skew between the two trees"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi.write_toggle*", "u_core.u_spi.read_toggle*"]
reason = "SPI write and read requests toggle once per frame into ecr_sync in the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi.read_ack*"]
reason = "the core's read acknowledge toggles once per read into ecr_sync in the SPI domain"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.write_addr*", "u_core.u_spi.write_data*", "u_core.u_spi.read_addr*"]
reason = "held in the SPI domain from before their request toggles until the next frame; the core takes them only on a synchronised toggle edge"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.read_hold*"]
reason = "held in the core until the next read; the SPI side loads it only when the synchronised acknowledge matches its read toggle"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core.u_reset_sync.*"]
modes  = ["func"]
reason = "the core reset asserts asynchronously and is released through ecr_reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi.bit_count*", "u_core.u_spi.mosi_shift*", "u_core.u_spi.miso_shift*",
          "u_core.u_spi.miso_q*", "u_core.u_spi.frame_rw*", "u_core.u_spi.frame_addr*",
          "u_core.u_spi.read_addr*", "u_core.u_spi.read_toggle*", "u_core.u_spi.write_addr*",
          "u_core.u_spi.write_data*", "u_core.u_spi.write_toggle*", "u_core.u_spi.u_ack_sync.*"]
modes  = ["func"]
reason = "the SPI registers are reset directly by rst_n, whose release may fall on an spi_sck rising edge in the middle of a frame. At that edge the bit counter is 0, so only bit_count[0] and mosi_shift[0] have D unlike Q: frame_rw, frame_addr, read_addr, read_toggle, write_addr, write_data and write_toggle load only at bit counts 7 and 31, miso_q and miso_shift hold at count 0, and u_ack_sync samples read_ack, which the core reset still holds at 0. At worst one edge is counted or lost, and the frame still ends short of 32 edges"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode passes rst_n around ecr_reset_sync to every flop, and the tester changes it only while clk is stopped"
