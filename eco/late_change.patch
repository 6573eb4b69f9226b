Late change: template skip around the previous ping's detections.

The capture leaves the template word of a sample in bin s unwritten when
b - g <= s <= b + 257 + g for a kept detection bin b of the previous ping,
with the guard g and the LEARN bit in the new register SKIP_GUARD (0x0A),
which joins the register file's gated configuration bank. ecr_skip
compares one list entry a cycle beside the detection list, reading the
entries through the host's entry register, and its skip bit travels west
to the capture through two repeater registers, as the capture's step
requests travel east. A decision of the bin taken next is requested by
each step, by the end of the CFAR run and by each SKIP_GUARD write, which
the register file signals to the compare. A write that finds a pass
running lets it finish and requests the next pass when it has, except
that a write waiting for the pass of the CFAR's end decides bin 0 at once
from the least kept bin, so that a write during the detection frame still
reaches bin 0 when CONTINUOUS starts the next ping at once. Each entry
is compared with the guard and LEARN of its own cycle, so a pass that a
write overtakes decides as with the old or the new value. The scan runs
only while a decision is pending, until the decision is published. The
host's list gate opens for it, the host's index returns to 0 with the
decision, and an empty list decides without a scan. The reference model
skips alike, and its self-check and case writer gain the cases of the late
change.

Applied by make eco-src to a copy of the design under build/eco/src.

diff -ruN -x __pycache__ -x '*.pyc' a/rtl/ecr_capture.sv b/rtl/ecr_capture.sv
--- a/rtl/ecr_capture.sv
+++ b/rtl/ecr_capture.sv
@@ -17,6 +17,10 @@
   input  logic         tpl_update_en,
   input  logic         mon_en,
 
+  // Template skip link
+  input  logic         skip_in,
+  output logic         skip_step,
+
   // West pads
   input  logic [11:0]  adc_data,
   input  logic         adc_ovr,
@@ -248,6 +252,31 @@
   end
 
   // --------------------------------------------------------------------------
+  // Template skip
+  // --------------------------------------------------------------------------
+
+  // Each skip bit is taken a bin ahead of its use: that of bin 0 at the
+  // ping start, that of bin s + 1 with the last sample of bin s. Every take
+  // but the last of the ping sends a step to the compare, which then has
+  // three sample periods to prepare the next bit.
+  logic bin_end;
+  logic skip_bin;
+
+  assign bin_end = stage[7] & (sample[1:0] == 2'd3);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      skip_bin  <= 1'b0;
+      skip_step <= 1'b0;
+    end else begin
+      skip_step <= ping_start | (bin_end & ~last_sample);
+      if (ping_start | bin_end) begin
+        skip_bin <= skip_in;
+      end
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Subtraction and template update
   // --------------------------------------------------------------------------
 
@@ -333,7 +362,7 @@
   assign dither_next    = stage[4] ? {dither[14:0], dither[15] ^ dither[13] ^ dither[12] ^ dither[10]} : dither;
   assign diff_next      = stage[4] ? window_value : diff_q;
   assign update_next    = stage[4] ? update_sum : update_q;
-  assign update_en_next = stage[4] ? tpl_update_en & ~adc_over : update_en_q;
+  assign update_en_next = stage[4] ? tpl_update_en & ~adc_over & ~skip_bin : update_en_q;
   assign mon_index_next = stage[4] ? sample[4:0] : mon_index;
 
   ecr_clock_gate u_stage4_gate (
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/ecr_core.sv b/rtl/ecr_core.sv
--- a/rtl/ecr_core.sv
+++ b/rtl/ecr_core.sv
@@ -72,6 +72,9 @@
   logic [3:0]  mag_shift;
   logic [7:0]  cfar_alpha;
   logic [15:0] cfar_min;
+  logic [9:0]  skip_guard;
+  logic        skip_learn;
+  logic        skip_write;
   logic        status_done;
 
   logic        cfg_tx_en;
@@ -154,6 +157,9 @@
     .mag_shift          (mag_shift),
     .cfar_alpha         (cfar_alpha),
     .cfar_min           (cfar_min),
+    .skip_guard         (skip_guard),
+    .skip_learn         (skip_learn),
+    .skip_write         (skip_write),
     .busy               (busy),
     .init_busy          (init_busy),
     .done_set           (done_set),
@@ -258,6 +264,13 @@
   logic [4:0]   cap_mon_index;
   logic [15:0]  cap_mon_data;
 
+  logic         skip_step;
+  logic         skip_east;
+  logic         step_west_stage;
+  logic         step_east_stage;
+  logic         skip_east_stage;
+  logic         skip_west_stage;
+
   ecr_capture u_capture (
     .clk           (clk),
     .rst_n         (core_rst_n),
@@ -268,6 +281,8 @@
     .tpl_shift     (cfg_tpl_shift),
     .tpl_update_en (cfg_tpl_update_en),
     .mon_en        (cfg_mon_en),
+    .skip_in       (skip_west_stage),
+    .skip_step     (skip_step),
     .adc_data      (adc_data),
     .adc_ovr       (adc_ovr),
     .tpl_en        (tpl_en),
@@ -709,6 +724,28 @@
     .det_list    (det_list)
   );
 
+  logic [3:0] scan_index;
+  logic [9:0] scan_bin;
+  logic       scan_open;
+  logic       scan_end;
+
+  ecr_skip u_skip (
+    .clk        (clk),
+    .rst_n      (core_rst_n),
+    .scan_en    (scan_en),
+    .guard      (skip_guard),
+    .learn      (skip_learn),
+    .guard_wr   (skip_write),
+    .cfar_done  (cfar_done),
+    .det_kept   (det_kept),
+    .scan_index (scan_index),
+    .scan_bin   (scan_bin),
+    .scan_open  (scan_open),
+    .scan_end   (scan_end),
+    .step       (step_east_stage),
+    .skip       (skip_east)
+  );
+
   logic        mon_valid;
   logic [4:0]  mon_index;
   logic [15:0] mon_data;
@@ -736,6 +773,10 @@
     .det_kept       (det_kept),
     .det_list       (det_list),
     .det_done       (det_done),
+    .scan_open      (scan_open),
+    .scan_end       (scan_end),
+    .scan_index     (scan_index),
+    .scan_bin       (scan_bin),
     .map_start      (map_start),
     .map_start_next (map_start_next),
     .n_bins         (n_bins),
@@ -751,4 +792,24 @@
     .host_irq       (host_irq)
   );
 
+  // ==========================================================================
+  // Template skip link along the corridor
+  // ==========================================================================
+
+  // Two repeater registers in each direction, placed a third and two thirds
+  // of the way along the corridor as the monitor's are
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      step_west_stage <= 1'b0;
+      step_east_stage <= 1'b0;
+      skip_east_stage <= 1'b0;
+      skip_west_stage <= 1'b0;
+    end else begin
+      step_west_stage <= skip_step;
+      step_east_stage <= step_west_stage;
+      skip_east_stage <= skip_east;
+      skip_west_stage <= skip_east_stage;
+    end
+  end
+
 endmodule
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/ecr_host.sv b/rtl/ecr_host.sv
--- a/rtl/ecr_host.sv
+++ b/rtl/ecr_host.sv
@@ -20,6 +20,12 @@
   input  logic [DET_ENTRIES*29-1:0] det_list,
   output logic         det_done,
 
+  // Detection list scan for the template skip
+  input  logic         scan_open,
+  input  logic         scan_end,
+  output logic [3:0]   scan_index,
+  output logic [9:0]   scan_bin,
+
   // Map readout
   input  logic         map_start,
   input  logic         map_start_next,
@@ -180,8 +186,10 @@
   logic [9:0]  map_bin_next;
   logic [7:0]  map_low_next;
 
-  // The index returns to 0 with the last byte of each frame, so det_start
-  // finds it there while the list gate is closed.
+  // The index returns to 0 with the last byte of each frame and with each
+  // skip decision, so det_start finds it there while the list gate is
+  // closed. Between frames the skip compare steps it, one entry a cycle,
+  // while its decision is pending.
   always_comb begin
     source_next    = source;
     det_byte_next  = det_byte;
@@ -192,6 +200,9 @@
     map_row_next   = map_row;
     map_bin_next   = map_bin;
     map_low_next   = map_low;
+    if (scan_open && (source != DET_HEADER) && (source != DET_BYTE)) begin
+      det_index_next = scan_end ? 4'd0 : det_index + 4'd1;
+    end
     case (source)
       SRC_IDLE: begin
         if (det_start) begin
@@ -288,12 +299,13 @@
   // Detection list index and entry
   // The entry is registered so that the list multiplexer stays off the
   // output path. det_list_open is the one enable of this bank, both its
-  // gate and the entry load.
+  // gate and the entry load. It opens for a frame and for a pending skip
+  // decision.
   logic        det_list_open;
   logic        det_list_clk;
   logic [28:0] det_entry_next;
 
-  assign det_list_open  = (source == DET_HEADER) | (source == DET_BYTE);
+  assign det_list_open  = (source == DET_HEADER) | (source == DET_BYTE) | scan_open;
   assign det_entry_next = det_list_open ? det_list[29*det_index +: 29] : det_entry;
 
   // Every gate here also opens while rst_n is low. In simulation a flop
@@ -320,6 +332,9 @@
     !det_list_open |-> {det_index_next, det_entry_next} == {det_index, det_entry})
     else $error("detection list index or entry would change while its gate is closed");
 
+  assign scan_index = det_index;
+  assign scan_bin   = det_entry[25:16];
+
   // Map readout position
   // map_start follows map_start_next by exactly one cycle, so its flop here
   // opens the gate for the readout's first load.
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/ecr_regfile.sv b/rtl/ecr_regfile.sv
--- a/rtl/ecr_regfile.sv
+++ b/rtl/ecr_regfile.sv
@@ -30,6 +30,9 @@
   output logic [3:0]  mag_shift,
   output logic [7:0]  cfar_alpha,
   output logic [15:0] cfar_min,
+  output logic [9:0]  skip_guard,
+  output logic        skip_learn,
+  output logic        skip_write,
 
   // Status
   input  logic        busy,
@@ -60,6 +63,7 @@
   localparam logic [6:0] ADDR_MAG_SHIFT     = 7'h07;
   localparam logic [6:0] ADDR_CFAR_ALPHA    = 7'h08;
   localparam logic [6:0] ADDR_CFAR_MIN      = 7'h09;
+  localparam logic [6:0] ADDR_SKIP_GUARD    = 7'h0a;
   localparam logic [6:0] ADDR_N_BINS        = 7'h10;
   localparam logic [6:0] ADDR_DET_COUNT     = 7'h11;
   localparam logic [6:0] ADDR_PING_COUNT    = 7'h12;
@@ -97,6 +101,8 @@
   logic [3:0]  mag_shift_next;
   logic [7:0]  cfar_alpha_next;
   logic [15:0] cfar_min_next;
+  logic [9:0]  skip_guard_next;
+  logic        skip_learn_next;
   logic        config_clk;
 
   always_comb begin
@@ -112,6 +118,8 @@
     mag_shift_next     = mag_shift;
     cfar_alpha_next    = cfar_alpha;
     cfar_min_next      = cfar_min;
+    skip_guard_next    = skip_guard;
+    skip_learn_next    = skip_learn;
     if (wr) begin
       case (wr_addr)
         ADDR_CTRL: begin
@@ -129,11 +137,17 @@
         ADDR_MAG_SHIFT:   mag_shift_next       = wr_data[3:0];
         ADDR_CFAR_ALPHA:  cfar_alpha_next      = wr_data[7:0];
         ADDR_CFAR_MIN:    cfar_min_next        = wr_data;
+        ADDR_SKIP_GUARD: begin
+          skip_guard_next = wr_data[9:0];
+          skip_learn_next = wr_data[15];
+        end
         default: ;
       endcase
     end
   end
 
+  assign skip_write = wr & (wr_addr == ADDR_SKIP_GUARD);
+
   // Every gate here also opens while rst_n is low. In simulation a flop
   // behind a closed gate is reset only by a falling edge of rst_n, and the
   // core reset can start low at power-on with no such edge.
@@ -158,6 +172,8 @@
       mag_shift          <= 4'd8;
       cfar_alpha         <= 8'h40;
       cfar_min           <= 16'h0100;
+      skip_guard         <= 10'd0;
+      skip_learn         <= 1'b0;
     end else begin
       ctrl_continuous    <= continuous_next;
       ctrl_tx_en         <= tx_en_next;
@@ -171,14 +187,17 @@
       mag_shift          <= mag_shift_next;
       cfar_alpha         <= cfar_alpha_next;
       cfar_min           <= cfar_min_next;
+      skip_guard         <= skip_guard_next;
+      skip_learn         <= skip_learn_next;
     end
   end
 
   config_hold: assert property (@(posedge clk) disable iff (!rst_n) !wr |->
       {continuous_next, tx_en_next, mon_en_next, map_en_next, tpl_update_en_next, irq_en_next, win_len_next,
-       tpl_shift_next, nco_freq_next, mag_shift_next, cfar_alpha_next, cfar_min_next}
+       tpl_shift_next, nco_freq_next, mag_shift_next, cfar_alpha_next, cfar_min_next, skip_guard_next,
+       skip_learn_next}
       == {ctrl_continuous, ctrl_tx_en, ctrl_mon_en, ctrl_map_en, ctrl_tpl_update_en, ctrl_irq_en, win_len,
-          tpl_shift, nco_freq, mag_shift, cfar_alpha, cfar_min})
+          tpl_shift, nco_freq, mag_shift, cfar_alpha, cfar_min, skip_guard, skip_learn})
     else $error("configuration registers would change while their gate is closed");
 
   // --------------------------------------------------------------------------
@@ -266,6 +285,7 @@
         ADDR_MAG_SHIFT:   rd_data = {12'd0, mag_shift};
         ADDR_CFAR_ALPHA:  rd_data = {8'd0, cfar_alpha};
         ADDR_CFAR_MIN:    rd_data = cfar_min;
+        ADDR_SKIP_GUARD:  rd_data = {skip_learn, 5'd0, skip_guard};
         ADDR_N_BINS:      rd_data = {5'd0, n_bins};
         ADDR_DET_COUNT:   rd_data = {det_total, 3'd0, det_kept};
         ADDR_PING_COUNT:  rd_data = ping_count;
diff -ruN -x __pycache__ -x '*.pyc' a/rtl/ecr_skip.sv b/rtl/ecr_skip.sv
--- a/rtl/ecr_skip.sv
+++ b/rtl/ecr_skip.sv
@@ -0,0 +1,246 @@
+// ============================================================================
+// ecr_skip.sv : template skip compare beside the detection list
+// ============================================================================
+
+module ecr_skip (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
+
+  // Guard register
+  input  logic [9:0]  guard,
+  input  logic        learn,
+  input  logic        guard_wr,
+
+  // Detection list of the previous ping, one entry a cycle from the host
+  input  logic        cfar_done,
+  input  logic [4:0]  det_kept,
+  input  logic [3:0]  scan_index,
+  input  logic [9:0]  scan_bin,
+  output logic        scan_open,
+  output logic        scan_end,
+
+  // Link to the capture
+  input  logic        step,
+  output logic        skip
+);
+
+  // --------------------------------------------------------------------------
+  // Decision requests
+  // --------------------------------------------------------------------------
+
+  // A decision is requested by each step of the capture, by the end of the
+  // CFAR run, whose list is final only then, and by each SKIP_GUARD write.
+  // No step comes between the CFAR's end and the first step of the next
+  // ping. A write never restarts a running pass, and its own request waits
+  // until that pass is published. A restart could leave bin 0 with no
+  // decision from its own list, because the detection frame holds the index
+  // until just before the next ping can start. For the same reason a write
+  // that waits for the pass of the CFAR's end decides bin 0 at once, from
+  // the least kept bin, since bin 0 is in a window exactly when its bin is
+  // at most the guard.
+  logic renew;
+  logic step_seen;
+  logic stale;
+  logic pending;
+  logic request;
+  logic empty;
+  logic start_bin;
+  logic direct;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      renew     <= 1'b0;
+      step_seen <= 1'b0;
+      stale     <= 1'b0;
+    end else begin
+      renew     <= cfar_done;
+      step_seen <= step;
+      stale     <= guard_wr | (stale & ~request & ~direct);
+    end
+  end
+
+  assign direct  = stale & ~pending & ~renew & ~step_seen & start_bin & ~empty;
+  assign request = renew | step_seen | (stale & ~pending & ~direct);
+  assign empty   = (det_kept == 5'd0);
+
+  // --------------------------------------------------------------------------
+  // Bin ahead of the capture
+  // --------------------------------------------------------------------------
+
+  // The capture sends a step each time it takes a skip bit, so this is
+  // always the bin that it takes next. The counter holds the bin less 129,
+  // so that the window below is symmetric.
+  logic signed [11:0] origin;
+  logic signed [11:0] origin_next;
+
+  always_comb begin
+    origin_next = origin;
+    if (renew) begin
+      origin_next = -12'sd129;
+    end else if (step_seen) begin
+      origin_next = origin + 12'sd1;
+    end
+  end
+
+  assign start_bin = (origin == -12'sd129);
+
+  // --------------------------------------------------------------------------
+  // Window test
+  // --------------------------------------------------------------------------
+
+  // b - g <= s <= b + 257 + g holds when e = s - 129 - b lies in
+  // -(g + 129) .. g + 128, that is when e, or ~e for negative e, is at
+  // most g + 128.
+  logic signed [11:0] offset;
+  logic [10:0]        distance;
+  logic [10:0]        reach;
+  logic               near;
+
+  assign offset   = origin - $signed({2'b00, scan_bin});
+  assign distance = offset[11] ? ~offset[10:0] : offset[10:0];
+  assign reach    = {1'b0, guard} + 11'd128;
+  assign near     = (distance <= reach);
+
+  // --------------------------------------------------------------------------
+  // Scan of the kept entries
+  // --------------------------------------------------------------------------
+
+  // The scan runs only while a decision is pending, and an empty list
+  // decides at once. The host steps its index from entry 0, one entry a
+  // cycle, and its entry register holds the entry of scan_index one cycle
+  // late, when fresh is set. A pass runs from entry 0 to the last kept
+  // entry and is published once, and the host then returns its index to 0.
+  // The request at the CFAR's end meets the detection frame, which takes
+  // the index a cycle later and presents the same entries in order, each
+  // for several cycles, so the pass follows the frame. LEARN is applied to
+  // each entry together with the guard of the same cycle, so a pass that a
+  // write overtakes still gives the old or the new decision, because a
+  // larger guard only widens the window.
+  logic       fresh;
+  logic [3:0] index;
+  logic       hit_any;
+  logic       whole;
+  logic       first;
+  logic       last;
+  logic       valid;
+  logic       hit;
+  logic       pass_hit;
+  logic       decide;
+  logic [9:0] least;
+  logic [9:0] least_next;
+
+  assign first    = (index == 4'd0);
+  assign last     = ({1'b0, index} + 5'd1 >= det_kept);
+  assign valid    = ({1'b0, index} < det_kept);
+  assign hit      = valid & near & ~learn;
+  assign pass_hit = (~first & hit_any) | hit;
+  assign decide   = fresh & last & (first | whole);
+
+  assign scan_open = pending;
+  assign scan_end  = decide;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pending <= 1'b0;
+      fresh   <= 1'b0;
+      skip    <= 1'b0;
+    end else begin
+      if (request) begin
+        pending <= ~empty;
+      end else if (decide) begin
+        pending <= 1'b0;
+      end
+      fresh <= pending & ~request & ~decide;
+      if (request && empty) begin
+        skip <= 1'b0;
+      end else if (decide) begin
+        skip <= pass_hit;
+      end else if (direct) begin
+        skip <= ~learn & (least <= guard);
+      end
+    end
+  end
+
+  // Bin and pass registers
+  logic [3:0] index_next;
+  logic       hit_any_next;
+  logic       whole_next;
+  logic       scan_run;
+  logic       scan_clk;
+
+  assign scan_run   = request | pending;
+  assign index_next = pending ? scan_index : index;
+
+  always_comb begin
+    hit_any_next = hit_any;
+    whole_next   = whole;
+    least_next   = least;
+    if (request) begin
+      hit_any_next = 1'b0;
+      whole_next   = 1'b0;
+      least_next   = 10'h3FF;
+    end else if (fresh) begin
+      hit_any_next = pass_hit;
+      whole_next   = first | (whole & ~last);
+      if (valid && (scan_bin < least)) begin
+        least_next = scan_bin;
+      end
+    end
+  end
+
+  // The gate also opens while rst_n is low, so that simulation resets the
+  // bank at power-on without a falling edge of rst_n.
+  ecr_clock_gate u_scan_gate (
+    .clk         (clk),
+    .enable      (scan_run | ~rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (scan_clk)
+  );
+
+  always_ff @(posedge scan_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      origin  <= -12'sd129;
+      index   <= 4'd0;
+      hit_any <= 1'b0;
+      whole   <= 1'b0;
+      least   <= 10'h3FF;
+    end else begin
+      origin  <= origin_next;
+      index   <= index_next;
+      hit_any <= hit_any_next;
+      whole   <= whole_next;
+      least   <= least_next;
+    end
+  end
+
+  scan_hold: assert property (@(posedge clk) disable iff (!rst_n)
+    !scan_run |-> {origin_next, index_next, hit_any_next, whole_next, least_next} ==
+                  {origin, index, hit_any, whole, least})
+    else $error("skip scan registers would change while their gate is closed");
+
+  // A step arrives three cycles after the capture's take that sent it, and
+  // the take needs the decision three cycles ahead for the repeaters, so no
+  // decision requested by a step or the CFAR's end may be pending in the
+  // three cycles up to the take. One requested by a write may be, and the
+  // take then gets the bin's previous decision, with the old or new value.
+  logic owed;
+  logic busy;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      owed <= 1'b0;
+    end else if (renew || step_seen) begin
+      owed <= ~empty;
+    end else if (decide) begin
+      owed <= 1'b0;
+    end
+  end
+
+  assign busy = renew | step_seen | owed;
+
+  decision_ready: assert property (@(posedge clk) disable iff (!rst_n)
+    step |-> !$past(busy, 3) && !$past(busy, 4) && !$past(busy, 5))
+    else $error("skip decision published too late for the capture's take");
+
+endmodule
diff -ruN -x __pycache__ -x '*.pyc' a/model/capture.py b/model/capture.py
--- a/model/capture.py
+++ b/model/capture.py
@@ -4,7 +4,7 @@
 
 import numpy as np
 
-from .constants import TPL_INIT, WINDOW_MAX
+from .constants import SKIP_SPAN, TPL_INIT, WINDOW_MAX
 
 
 def saturate(values, bits):
@@ -29,6 +29,15 @@
     return np.clip(template + ((x - template + d) >> shift_k), 0, 0xFFFF)
 
 
+def skip_mask(count, bins, guard, span=SKIP_SPAN):
+    """Samples in bin s with b - g <= s <= b + 257 + g for a listed bin b."""
+    s = np.arange(count) // 4
+    mask = np.zeros(count, dtype=bool)
+    for b in bins:
+        mask |= (s >= b - guard) & (s <= b + span + guard)
+    return mask
+
+
 class Capture:
     """Template memory, window memory and the dither LFSR of one device."""
 
@@ -37,8 +46,12 @@
         self.template = np.full(WINDOW_MAX, TPL_INIT, dtype=np.int64)
         self.window = np.zeros(WINDOW_MAX, dtype=np.int64)
 
-    def ping(self, codes, overrange, update_enable, shift_k, dither_bits=None):
-        """Capture samples 0..N-1 of one ping and return D."""
+    def ping(self, codes, overrange, update_enable, shift_k, dither_bits=None,
+             skip=None):
+        """Capture samples 0..N-1 of one ping and return D.
+
+        skip marks the samples whose template word the late change keeps.
+        """
         codes = np.asarray(codes, dtype=np.int64)
         overrange = np.asarray(overrange, dtype=np.int64)
         count = len(codes)
@@ -51,5 +64,7 @@
         if update_enable:
             updated = template_update(codes, template, dither, shift_k, dither_bits)
             keep = overrange != 0
+            if skip is not None:
+                keep = keep | skip
             self.template[:count] = np.where(keep, template, updated)
         return window.copy()
diff -ruN -x __pycache__ -x '*.pyc' a/model/cases.py b/model/cases.py
--- a/model/cases.py
+++ b/model/cases.py
@@ -82,11 +82,36 @@
     return Case(name="reflect", configs=[config] * 700, offset=10.0, repeat=True)
 
 
+def _eco_hold():
+    config = PingConfig(win_len=1100, tpl_shift=1, tx_en=True, mon_en=True,
+                        map_en=False, cfar_min=0x0040, skip_guard=0x0008)
+    return Case(
+        name="eco_hold",
+        configs=[config] * 12,
+        targets=[Target(5, 3, 40.0, 0), Target(14, 6, 35.0, 0)],
+        ringdown=600.0, decay=60.0, noise=1.0, seed=41)
+
+
+def _eco_learn(learn_pings=12):
+    learn = PingConfig(win_len=1100, tpl_shift=1, tx_en=True, mon_en=True,
+                       map_en=False, cfar_min=0x0040, skip_guard=0x8004)
+    guard = PingConfig(win_len=1100, tpl_shift=1, tx_en=True, mon_en=True,
+                       map_en=False, cfar_min=0x0040, skip_guard=0x0004)
+    return Case(
+        name="eco_learn",
+        configs=[learn] * learn_pings + [guard] * (16 - learn_pings),
+        targets=[Target(5, 3, 40.0, 0)],
+        ringdown=600.0, decay=60.0, noise=1.0, seed=43)
+
+
 CASES = {"workload": _workload, "short": _short, "reflect": _reflect}
 
+# Cases of the late change, written only into a patched copy
+ECO_CASES = {"eco_hold": _eco_hold, "eco_learn": _eco_learn}
+
 
 def make(name):
-    return CASES[name]()
+    return {**CASES, **ECO_CASES}[name]()
 
 
 def run(case, lanes, steps=None, keep=None, faults=None):
diff -ruN -x __pycache__ -x '*.pyc' a/model/constants.py b/model/constants.py
--- a/model/constants.py
+++ b/model/constants.py
@@ -21,6 +21,7 @@
 GUARD_CELLS   = 2
 TRAIN_CELLS   = 8
 DET_ENTRIES   = 16
+SKIP_SPAN     = 257
 
 SAMPLE_BITS   = 16
 ACC_BITS      = 26
@@ -66,6 +67,7 @@
 RESET_MAG_SHIFT  = 8
 RESET_CFAR_ALPHA = 0x40
 RESET_CFAR_MIN   = 0x0100
+RESET_SKIP_GUARD = 0x0000
 
 
 def package_lanes(root=None):
diff -ruN -x __pycache__ -x '*.pyc' a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -26,7 +26,7 @@
     return [case.pings, first.win_len, second.win_len, first.tpl_shift,
             int(first.tx_en), int(first.mon_en), int(first.map_en),
             first.mag_shift, first.cfar_alpha, first.cfar_min,
-            int(first.tpl_update_en), 0, 0, 0, 0, 0]
+            int(first.tpl_update_en), first.skip_guard, second.skip_guard, 0, 0, 0]
 
 
 def write_case(case, lanes, out):
@@ -35,6 +35,8 @@
     for old in folder.glob("*.hex"):
         old.unlink()
     write_hex(folder / "params.hex", params_words(case), 4)
+    if any(config.skip_guard for config in case.configs):
+        write_hex(folder / "skip.hex", [config.skip_guard for config in case.configs], 4)
 
     last = case.pings - 1
     keep = (lambda ping: ping in (0, last)) if case.repeat else None
@@ -76,11 +78,14 @@
     parser = argparse.ArgumentParser(description="Write tests/cases vectors.")
     parser.add_argument("--lanes", type=int, default=package_lanes(ROOT))
     parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
-    parser.add_argument("cases", nargs="*", default=list(cases.CASES))
+    parser.add_argument("--eco", action="store_true",
+                        help="write every case of the late change")
+    parser.add_argument("cases", nargs="*")
     args = parser.parse_args(argv)
+    names = args.cases or list(cases.ECO_CASES if args.eco else cases.CASES)
 
     print(f"ECR_LANES {args.lanes}")
-    for name in args.cases:
+    for name in names:
         start = time.time()
         case = cases.make(name)
         results = write_case(case, args.lanes, args.out)
diff -ruN -x __pycache__ -x '*.pyc' a/model/receiver.py b/model/receiver.py
--- a/model/receiver.py
+++ b/model/receiver.py
@@ -7,11 +7,11 @@
 import numpy as np
 
 from . import cfar, host
-from .capture import Capture
+from .capture import Capture, skip_mask
 from .codes import DitherLfsr
 from .constants import (LANES_DEFAULT, RESET_CFAR_ALPHA, RESET_CFAR_MIN,
-                        RESET_MAG_SHIFT, RESET_TPL_SHIFT, RESET_WIN_LEN, STEPS,
-                        WINDOW_MAX, WINDOW_MIN)
+                        RESET_MAG_SHIFT, RESET_SKIP_GUARD, RESET_TPL_SHIFT,
+                        RESET_WIN_LEN, STEPS, WINDOW_MAX, WINDOW_MIN)
 from .correlator import n_bins_of, run_passes
 from .memory import MapMemory
 
@@ -33,6 +33,7 @@
     mag_shift:     int  = RESET_MAG_SHIFT
     cfar_alpha:    int  = RESET_CFAR_ALPHA
     cfar_min:      int  = RESET_CFAR_MIN
+    skip_guard:    int  = RESET_SKIP_GUARD
 
     @property
     def length(self):
@@ -42,6 +43,14 @@
     def shift_k(self):
         return (self.tpl_shift & 7) + 1
 
+    @property
+    def guard(self):
+        return self.skip_guard & 0x3FF
+
+    @property
+    def learn(self):
+        return bool(self.skip_guard & 0x8000)
+
 
 @dataclass
 class PingResult:
@@ -68,12 +77,13 @@
         self.capture = Capture(DitherLfsr())
         self.map = MapMemory()
         self.pings = 0
+        self.previous_bins = []
 
     def ping(self, config, codes, overrange=None, faults=None):
         """Run one ping on ADC samples 0..N-1 (codes and overrange bits).
 
         faults is a dict of run_passes keyword overrides plus optional
-        n_bins, dither_bits, used only by the self-check.
+        n_bins, dither_bits and no_skip, used only by the self-check.
         """
         faults = dict(faults or {})
         length = config.length
@@ -83,8 +93,13 @@
         if len(codes) != length:
             raise ValueError(f"ping needs {length} samples, got {len(codes)}")
 
+        # The list of the previous ping guards its echoes from the update
+        skip = None
+        if not config.learn and not faults.pop("no_skip", False):
+            skip = skip_mask(length, self.previous_bins, config.guard)
         window = self.capture.ping(codes, overrange, config.tpl_update_en,
-                                   config.shift_k, faults.pop("dither_bits", None))
+                                   config.shift_k, faults.pop("dither_bits", None),
+                                   skip)
 
         n_bins = faults.pop("n_bins", n_bins_of(length))
         self.map.clear_log()
@@ -92,6 +107,7 @@
                    config.mag_shift, self.map, self.steps, **faults)
         rows = self.map.rows().copy()
         detections = cfar.detect(rows, n_bins, config.cfar_alpha, config.cfar_min)
+        self.previous_bins = [b for _, b, _ in detections.entries]
         self.pings += 1
 
         result = PingResult(window, n_bins, rows, detections,
diff -ruN -x __pycache__ -x '*.pyc' a/model/selfcheck.py b/model/selfcheck.py
--- a/model/selfcheck.py
+++ b/model/selfcheck.py
@@ -9,11 +9,11 @@
 import numpy as np
 
 from . import cases, nco
-from .capture import Capture
+from .capture import Capture, skip_mask
 from .codes import DitherLfsr, dither_step, mseq_chips, references
 from .constants import (BINS, DITHER_PERIOD, DITHER_SEED, HYPOTHESES, MSEQ_SEED,
-                        NCO_FREQ, NCO_LOAD, REF_SAMPLES, STEPS, WINDOW_MAX,
-                        scale_offset, step_from_offset)
+                        NCO_FREQ, NCO_LOAD, REF_SAMPLES, SKIP_SPAN, STEPS,
+                        WINDOW_MAX, scale_offset, step_from_offset)
 from .correlator import lane_error, magnitude, run_passes
 from .memory import MapMemory, map_index, template_location, window_location
 from .resampler import coefficient_rows, interpolate_one
@@ -196,6 +196,52 @@
                 f"{short_ping.n_bins}, detections above it {above or 'none'}")
 
 # ----------------------------------------------------------------------------
+# R4 and C1: template skip of the late change
+# ----------------------------------------------------------------------------
+
+
+def check_skip_window(span=SKIP_SPAN):
+    wrong = []
+    for b in (0, 3, 300, 1023):
+        for guard in (0, 4, 1023):
+            mask = skip_mask(WINDOW_MAX, [b], guard, span)
+            first = max(4 * (b - guard), 0)
+            last = min(4 * (b + SKIP_SPAN + guard) + 3, WINDOW_MAX - 1)
+            echo_last = min(4 * b + math.ceil(1015 * 1.014) + 1, WINDOW_MAX - 1)
+            expected = np.zeros(WINDOW_MAX, dtype=bool)
+            expected[first:last + 1] = True
+            if not np.array_equal(mask, expected) or not mask[4 * b:echo_last + 1].all():
+                wrong.append((b, guard))
+    return not wrong, f"span {span} bins, wrong for (bin, guard) {wrong or 'none'}"
+
+
+def targets_seen(case, lanes, faults=None):
+    """Targets of the case detected at their own row and bin, for each ping."""
+    results = cases.run(case, lanes, faults=faults)
+    places = {(t.hyp, t.bin) for t in case.targets}
+    return [len(places & {(r, b) for r, b, _ in results[p].detections.entries})
+            for p in sorted(results)]
+
+
+def check_r4(lanes=32, skip=True):
+    case = cases.make("eco_hold")
+    faults = None if skip else {p: {"no_skip": True} for p in range(case.pings)}
+    seen = targets_seen(case, lanes, faults)
+    held = sum(count == len(case.targets) for count in seen)
+    k = case.configs[0].shift_k
+    bins = [t.bin for t in case.targets]
+    return held == case.pings, (f"targets at bins {bins} over {case.pings} pings "
+                                f"(3 x 2^{k}), all detected in {held}")
+
+
+def check_c1(lanes=32, learn_pings=12):
+    case = cases.ECO_CASES["eco_learn"](learn_pings)
+    seen = targets_seen(case, lanes)
+    return seen[-1] == 0, (f"{learn_pings} pings with LEARN, then {case.pings - learn_pings} "
+                           f"with the skip; fixed echo detected in pings "
+                           f"{[p for p, count in enumerate(seen) if count]}")
+
+# ----------------------------------------------------------------------------
 # Targets of the workload
 # ----------------------------------------------------------------------------
 
@@ -264,6 +310,12 @@
         ("R2 short ping after a far echo", check_r2, {}, True),
         ("R2 with all bins and no read guard", check_r2,
          {"faults": {1: {"n_bins": BINS, "read_limit": WINDOW_MAX}}}, False),
+        ("R4 skip window", check_skip_window, {}, True),
+        ("R4 skip window centred on the bin", check_skip_window, {"span": 0}, False),
+        ("R4 stationary target with the skip", check_r4, {}, True),
+        ("R4 stationary target without the skip", check_r4, {"skip": False}, False),
+        ("C1 fixed echo learned under LEARN", check_c1, {}, True),
+        ("C1 fixed echo without LEARN", check_c1, {"learn_pings": 0}, False),
         ("workload targets", check_targets, {}, True),
         ("workload targets with the step table reversed", check_targets,
          {"steps": bad_steps}, False),
