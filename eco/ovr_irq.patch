Metal-only change: overrange interrupt.

CTRL bit 7 is the new field OVR_IRQ_EN (read and write, 0 after reset, so
that CTRL still reads 0x0024). Its flop stays on the core clock with a
hold multiplexer, outside the register file's gated configuration bank,
because the layout builds it from a spare flop on an ungated clock leaf.
host_irq is the registered level of
(STATUS.DONE and CTRL.IRQ_EN) or (STATUS.OVR and CTRL.OVR_IRQ_EN); the
register file brings STATUS.OVR out beside STATUS.DONE. ecr_spi asserts
that read_addr is steady for the two core edges before each read_hold
load, which the change's read bound of two core cycles counts on. The reference
model gains the level and the CTRL fields, with a self-check shown failing
when the OVR term ignores its enable.

Applied by make ovr-src after the late change's patches, to a copy of the
design under build/ovr/src. The layout builds the change from spare cells
by metal alone (flow/eco_ovr_irq.tcl).

diff -ruN -x __pycache__ -x '*.pyc' a/rtl/ecr_core.sv b/rtl/ecr_core.sv
--- a/rtl/ecr_core.sv
+++ b/rtl/ecr_core.sv
@@ -66,6 +66,7 @@
   logic        ctrl_map_en;
   logic        ctrl_tpl_update_en;
   logic        ctrl_irq_en;
+  logic        ctrl_ovr_irq_en;
   logic [12:0] win_len;
   logic [2:0]  tpl_shift;
   logic [31:0] nco_freq;
@@ -76,6 +77,7 @@
   logic        skip_learn;
   logic        skip_write;
   logic        status_done;
+  logic        status_ovr;
 
   logic        cfg_tx_en;
   logic        cfg_mon_en;
@@ -151,6 +153,7 @@
     .ctrl_map_en        (ctrl_map_en),
     .ctrl_tpl_update_en (ctrl_tpl_update_en),
     .ctrl_irq_en        (ctrl_irq_en),
+    .ctrl_ovr_irq_en    (ctrl_ovr_irq_en),
     .win_len            (win_len),
     .tpl_shift          (tpl_shift),
     .nco_freq           (nco_freq),
@@ -171,7 +174,8 @@
     .pass_cycles        (pass_cycles),
     .detect_cycles      (detect_cycles),
     .det_list           (det_list),
-    .status_done        (status_done)
+    .status_done        (status_done),
+    .status_ovr         (status_ovr)
   );
 
   ecr_sequencer u_sequencer (
@@ -784,7 +788,7 @@
     .map_rd_en      (host_rd_en),
     .map_rd_addr    (host_rd_addr),
     .map_rd_q       (map_rd_q),
-    .irq_level      (status_done & ctrl_irq_en),
+    .irq_level      ((status_done & ctrl_irq_en) | (status_ovr & ctrl_ovr_irq_en)),
     .host_clk       (host_clk),
     .host_data      (host_data),
     .host_valid     (host_valid),
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/ecr_regfile.sv b/rtl/ecr_regfile.sv
--- a/rtl/ecr_regfile.sv
+++ b/rtl/ecr_regfile.sv
@@ -24,6 +24,7 @@
   output logic        ctrl_map_en,
   output logic        ctrl_tpl_update_en,
   output logic        ctrl_irq_en,
+  output logic        ctrl_ovr_irq_en,
   output logic [12:0] win_len,
   output logic [2:0]  tpl_shift,
   output logic [31:0] nco_freq,
@@ -46,7 +47,8 @@
   input  logic [15:0] pass_cycles,
   input  logic [31:0] detect_cycles,
   input  logic [DET_ENTRIES*29-1:0] det_list,
-  output logic        status_done
+  output logic        status_done,
+  output logic        status_ovr
 );
 
   // --------------------------------------------------------------------------
@@ -77,7 +79,6 @@
   // Writable registers
   // --------------------------------------------------------------------------
 
-  logic        status_ovr;
   logic [15:0] ping_count;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -200,6 +201,16 @@
           tpl_shift, nco_freq, mag_shift, cfar_alpha, cfar_min, skip_guard, skip_learn})
     else $error("configuration registers would change while their gate is closed");
 
+  // CTRL.OVR_IRQ_EN stays on the core clock with a hold multiplexer, as the
+  // metal-only change builds it from a spare flop outside the gated bank.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ctrl_ovr_irq_en <= 1'b0;
+    end else if (wr && (wr_addr == ADDR_CTRL)) begin
+      ctrl_ovr_irq_en <= wr_data[7];
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Sticky status and ping count
   // --------------------------------------------------------------------------
@@ -276,7 +287,7 @@
     end else begin
       case (rd_addr)
         ADDR_ID:          rd_data = CHIP_ID;
-        ADDR_CTRL:        rd_data = {9'd0, ctrl_irq_en, ctrl_tpl_update_en, ctrl_map_en, ctrl_mon_en, ctrl_tx_en, ctrl_continuous, 1'b0};
+        ADDR_CTRL:        rd_data = {8'd0, ctrl_ovr_irq_en, ctrl_irq_en, ctrl_tpl_update_en, ctrl_map_en, ctrl_mon_en, ctrl_tx_en, ctrl_continuous, 1'b0};
         ADDR_STATUS:      rd_data = {11'd0, det_ovf, status_ovr, init_busy, status_done, busy};
         ADDR_WIN_LEN:     rd_data = {3'd0, win_len};
         ADDR_TPL_SHIFT:   rd_data = {13'd0, tpl_shift};
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/ecr_spi.sv b/rtl/ecr_spi.sv
--- a/rtl/ecr_spi.sv
+++ b/rtl/ecr_spi.sv
@@ -172,6 +172,12 @@
   assign reg_wr_data = write_data;
   assign reg_rd_addr = read_addr;
 
+  // The read bound of two core cycles holds only while read_addr is steady
+  // for the two core edges before each read_hold load
+  read_addr_steady: assert property (@(posedge clk) disable iff (!rst_n)
+    read_event |-> read_addr == $past(read_addr) && read_addr == $past(read_addr, 2))
+    else $error("read_hold loads read_addr %02h, which changed within the two core edges before", read_addr);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       write_seen <= 1'b0;
diff -ruN -x __pycache__ -x '*.pyc' a/model/host.py b/model/host.py
--- a/model/host.py
+++ b/model/host.py
@@ -6,6 +6,12 @@
 DETECTION_HEADER = 0x40
 MAP_HEADER       = 0x60
 
+# CTRL fields that act on host_irq, CTRL after reset, and its writable bits
+CTRL_IRQ_EN      = 0x0040
+CTRL_OVR_IRQ_EN  = 0x0080
+CTRL_RESET       = 0x0024
+CTRL_WRITABLE    = 0x00FE
+
 
 def monitor_frame(sample, value):
     word = int(value) & 0xFFFF
@@ -34,3 +40,10 @@
         words.append((magnitude << 16) | (row << 12) | bin_index)
     words += [0] * (17 - len(words))
     return words
+
+
+def irq_level(status_done, status_ovr, ctrl):
+    """host_irq's level ahead of its register: STATUS.DONE with CTRL.IRQ_EN,
+    or STATUS.OVR with CTRL.OVR_IRQ_EN."""
+    return bool((status_done and ctrl & CTRL_IRQ_EN) or
+                (status_ovr and ctrl & CTRL_OVR_IRQ_EN))
diff -ruN -x __pycache__ -x '*.pyc' a/model/selfcheck.py b/model/selfcheck.py
--- a/model/selfcheck.py
+++ b/model/selfcheck.py
@@ -15,6 +15,7 @@
                         NCO_FREQ, NCO_LOAD, REF_SAMPLES, SKIP_SPAN, STEPS,
                         WINDOW_MAX, scale_offset, step_from_offset)
 from .correlator import lane_error, magnitude, run_passes
+from .host import CTRL_IRQ_EN, CTRL_OVR_IRQ_EN, CTRL_RESET, CTRL_WRITABLE, irq_level
 from .memory import MapMemory, map_index, template_location, window_location
 from .resampler import coefficient_rows, interpolate_one
 # Apart from the constants above, whose lines the late change's patch edits
@@ -269,6 +270,20 @@
 # ----------------------------------------------------------------------------
 
 
+# Overrange interrupt: each cause raises host_irq only with its own enable,
+# and nothing raises it with CTRL as reset leaves it
+def check_irq(level=irq_level):
+    rows = []
+    for ctrl in (CTRL_RESET, CTRL_RESET | CTRL_IRQ_EN, CTRL_RESET | CTRL_OVR_IRQ_EN,
+                 CTRL_RESET | CTRL_IRQ_EN | CTRL_OVR_IRQ_EN):
+        for done in (0, 1):
+            for ovr in (0, 1):
+                want = bool(done and ctrl & CTRL_IRQ_EN) or bool(ovr and ctrl & CTRL_OVR_IRQ_EN)
+                rows.append(level(done, ovr, ctrl) == want)
+    ok = all(rows) and CTRL_WRITABLE & CTRL_OVR_IRQ_EN and not CTRL_RESET & CTRL_OVR_IRQ_EN
+    return ok, f"{sum(rows)} of {len(rows)} rows of (DONE, OVR, CTRL) as specified"
+
+
 def main():
     bad_steps = tuple(reversed(STEPS))
     runs = [
@@ -316,6 +331,9 @@
         ("R4 stationary target without the skip", check_r4, {"skip": False}, False),
         ("C1 fixed echo learned under LEARN", check_c1, {}, True),
         ("C1 fixed echo without LEARN", check_c1, {"learn_pings": 0}, False),
+        ("overrange interrupt", check_irq, {}, True),
+        ("overrange interrupt without its enable", check_irq,
+         {"level": lambda done, ovr, ctrl: irq_level(done, ovr, ctrl | CTRL_OVR_IRQ_EN)}, False),
         ("workload targets", check_targets, {}, True),
         ("workload targets with the step table reversed", check_targets,
          {"steps": bad_steps}, False),
