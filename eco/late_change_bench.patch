Late change: testbench runs of the template skip.

The reference applies the skip rule of the late change to the template
update, and SKIP_GUARD (0x0A) joins the register checks. Four runs are
added: eco_scene (the empty scene learned with LEARN set, then a stationary
target held for 3 x 2^k pings and absorbed once the skip is suspended),
eco_bounds (guards 0, 5 and 1,023, bin 0, reset, a ping without bins and a
full list), eco_far (a detection at bin 1,023 with the largest guard) and
eco_guard (SKIP_GUARD against rst_n and the SPI frame reset, then when a
write acts). Their pings are listed in tests/cases/eco_scene, eco_bounds
and eco_far.

The pings at the end of eco_guard show when a SKIP_GUARD write acts. Four
writes after DONE, with STATUS.BUSY 0, move bin 0 of the next ping into or
out of the window of a detection at bin 3 (guard 0 to 9, LEARN set, LEARN
cleared, guard 9 to 0), and that whole ping must use the new value. Twenty
writes during one capture set and clear LEARN in turn, with edge 32 from 20
core cycles after to 110 core cycles before the take of a bin's skip bit.
Every bin taken 46 or more core cycles after edge 32 must use the new value,
and only a bin taken between may use either. The skip bits of each ping are
read from the template words that the next ping's monitor frames show. The
reference accepts either word for that one bin, and where a bit is wrong it
follows the design, so that each wrong bit is reported once.

Applied by make eco-src after the late change's own patch.

diff -ruN a/tb/ecr_tb_ref_pkg.sv b/tb/ecr_tb_ref_pkg.sv
--- a/tb/ecr_tb_ref_pkg.sv
+++ b/tb/ecr_tb_ref_pkg.sv
@@ -101,6 +101,41 @@
     int                 det_bin       [DET_KEPT];
     int                 det_mag       [DET_KEPT];
 
+    // Skip of the template update: SKIP_GUARD as written, and the detection
+    // bins of the previous ping taken at sample 0 of each ping
+    logic        [15:0] skip_register;
+    logic        [15:0] skip_start;
+    int                 skip_bins     [$];
+    bit                 skipped       [WINDOW_MAX];
+    int                 skipped_count;
+
+    // SKIP_GUARD writes during the capture in progress: bins from
+    // change_bin on use change_value, and bin change_either may use it or
+    // the value before it
+    int                 change_bin    [$];
+    int                 change_either [$];
+    logic        [15:0] change_value  [$];
+
+    // Template word that the other skip bit leaves, where it differs, and
+    // whether the write rule allows that bit (either). In the next ping D and
+    // the words that follow from the other word are kept open until the
+    // monitor frame shows which word the design holds, so that one wrong
+    // skip bit is reported once and the reference then follows the design.
+    bit                 has_other     [WINDOW_MAX];
+    logic        [15:0] other_word    [WINDOW_MAX];
+    bit                 either        [WINDOW_MAX];
+    bit                 open          [WINDOW_MAX];
+    bit                 open_either   [WINDOW_MAX];
+    logic signed [15:0] open_value    [WINDOW_MAX];
+    logic        [15:0] open_word     [WINDOW_MAX];
+    logic        [15:0] open_other    [WINDOW_MAX];
+    logic        [15:0] open_kept     [WINDOW_MAX];
+    logic        [15:0] open_moved    [WINDOW_MAX];
+
+    // Template word before the last sample, and the word an update leaves
+    logic        [15:0] last_kept;
+    logic        [15:0] last_moved;
+
     function new();
       for (int m = 0; m < CHIPS; m++)
         chip_value[m] = chip(m);
@@ -130,30 +165,120 @@
         det_bin[i] = 0;
         det_mag[i] = 0;
       end
+      skip_register = 16'h0000;
+      change_bin.delete();
+      change_either.delete();
+      change_value.delete();
+      foreach (either[n]) begin
+        has_other[n] = 1'b0;
+        either[n]    = 1'b0;
+        open[n]      = 1'b0;
+      end
+    endfunction
+
+    // A sample in bin s is skipped when b - g <= s <= b + 257 + g for a
+    // detection bin b of the previous ping, unless LEARN is set
+    function bit skip_of(int n, logic [15:0] value);
+      int s;
+      int guard;
+      s     = n / 4;
+      guard = int'(value[9:0]);
+      if (value[15])
+        return 1'b0;
+      foreach (skip_bins[i])
+        if (skip_bins[i] - guard <= s && s <= skip_bins[i] + 257 + guard)
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
+    function void skip_change(int first_bin, int either_bin, logic [15:0] value);
+      change_bin.push_back(first_bin);
+      change_either.push_back(either_bin);
+      change_value.push_back(value);
+    endfunction
+
+    // Template word after a sample with the current dither
+    function logic [15:0] next_word(logic [15:0] word, longint x, int k, bit write);
+      longint updated;
+      if (!write)
+        return word;
+      updated = longint'(word) + floor_shift(x - longint'(word) + longint'(dither & ((16'h1 << k) - 1)), k);
+      if (updated < 0)
+        updated = 0;
+      if (updated > 65535)
+        updated = 65535;
+      return 16'(updated);
+    endfunction
+
+    // The monitor frame of an open sample showed the other word
+    function void take_other(int n);
+      template_word[n] = open_word[n];
+      other_word[n]    = open_other[n];
+      has_other[n]     = (other_word[n] != template_word[n]);
+      window_word[n]   = open_value[n];
+      open[n]          = 1'b0;
     endfunction
 
     // One captured sample: returns D, writes the window, updates the template
     function logic signed [15:0] capture(int n, logic [11:0] code, logic overrange, int tpl_shift, bit update);
       longint x;
-      longint t;
-      longint difference;
-      longint updated;
+      logic [15:0] t;
+      logic [15:0] value;
+      logic [15:0] other;
+      bit     other_skip;
+      bit     write;
       int     k;
+      int     s;
       logic signed [15:0] d;
+      if (n == 0) begin
+        skip_bins.delete();
+        for (int i = 0; i < det_kept; i++)
+          skip_bins.push_back(det_bin[i]);
+        skip_start    = skip_register;
+        skipped_count = 0;
+        change_bin.delete();
+        change_either.delete();
+        change_value.delete();
+      end
+
+      // SKIP_GUARD of this bin
+      s     = n / 4;
+      value = skip_start;
+      other = skip_start;
+      foreach (change_bin[i])
+        if (s >= change_bin[i]) begin
+          value = change_value[i];
+          other = change_value[i];
+        end else if (s == change_either[i])
+          other = change_value[i];
+      skipped[n] = skip_of(n, value);
+      other_skip = skip_of(n, other);
+      if (skipped[n])
+        skipped_count++;
+
       x          = longint'(code) * 16;
-      t          = longint'(template_word[n]);
-      difference = x - t;
-      d          = saturate16(difference);
-      window_word[n] = d;
-      if (update && !overrange) begin
-        k       = (tpl_shift & 7) + 1;
-        updated = t + floor_shift(difference + longint'(dither & ((16'h1 << k) - 1)), k);
-        if (updated < 0)
-          updated = 0;
-        if (updated > 65535)
-          updated = 65535;
-        template_word[n] = 16'(updated);
+      t          = template_word[n];
+      d          = saturate16(x - longint'(t));
+      k          = (tpl_shift & 7) + 1;
+      write      = update && !overrange;
+      last_kept  = t;
+      last_moved = next_word(t, x, k, write);
+      window_word[n]   = d;
+
+      // Words from the previous ping's other word, then this ping's
+      open[n]        = has_other[n];
+      open_either[n] = either[n];
+      if (open[n]) begin
+        open_value[n] = saturate16(x - longint'(other_word[n]));
+        open_word[n]  = next_word(other_word[n], x, k, write && !skipped[n]);
+        open_other[n] = next_word(other_word[n], x, k, write && skipped[n]);
+        open_kept[n]  = other_word[n];
+        open_moved[n] = next_word(other_word[n], x, k, write);
       end
+      template_word[n] = next_word(t, x, k, write && !skipped[n]);
+      other_word[n]    = next_word(t, x, k, write && skipped[n]);
+      has_other[n]     = (other_word[n] != template_word[n]);
+      either[n]        = has_other[n] && (other_skip != skipped[n]);
       dither = {dither[14:0], dither[15] ^ dither[13] ^ dither[12] ^ dither[10]};
       return d;
     endfunction
diff -ruN a/tb/frontage_ecr_tb.sv b/tb/frontage_ecr_tb.sv
--- a/tb/frontage_ecr_tb.sv
+++ b/tb/frontage_ecr_tb.sv
@@ -22,6 +22,7 @@
   localparam logic [6:0] REG_MAG_SHIFT   = 7'h07;
   localparam logic [6:0] REG_CFAR_ALPHA  = 7'h08;
   localparam logic [6:0] REG_CFAR_MIN    = 7'h09;
+  localparam logic [6:0] REG_SKIP_GUARD  = 7'h0A;
   localparam logic [6:0] REG_N_BINS      = 7'h10;
   localparam logic [6:0] REG_DET_COUNT   = 7'h11;
   localparam logic [6:0] REG_PING_COUNT  = 7'h12;
@@ -50,6 +51,7 @@
   localparam int SOURCE_CASE     = 0;
   localparam int SOURCE_CONSTANT = 1;
   localparam int SOURCE_ECHOES   = 2;
+  localparam int SOURCE_SCENE    = 3;
 
   localparam int LANES          = ecr_pkg::ECR_LANES;
   localparam int STREAM_SAMPLES = REF_SAMPLES + 4 * (LANES - 1);
@@ -188,6 +190,9 @@
     return !missing;
   endfunction
 
+  // Case folder, which the late change's runs point at its patched copy
+  string case_root = "tests/cases/";
+
   // Loads tests/cases/NAME; a reflect-type case has one input and the last
   // ping's monitor only
   function automatic bit load_case(string name, bit single_input);
@@ -195,7 +200,7 @@
     string path;
     int    files;
     bit    good;
-    directory      = {"tests/cases/", name, "/"};
+    directory      = {case_root, name, "/"};
     path           = {directory, "params.hex"};
     case_params[0] = MISSING;
     $readmemh(path, case_params);
@@ -263,6 +268,12 @@
     int overrange_period;
     int overrange_sample;
     int seed;
+    int offset;
+    int ringdown;
+    int target_bin;
+    int target_level;
+    int reflection_bin;
+    int reflection_level;
   } plan_t;
 
   plan_t plans [$];
@@ -284,6 +295,12 @@
     plan.overrange_period = 0;
     plan.overrange_sample = -1;
     plan.seed             = 1;
+    plan.offset           = 0;
+    plan.ringdown         = 0;
+    plan.target_bin       = 0;
+    plan.target_level     = 0;
+    plan.reflection_bin   = 0;
+    plan.reflection_level = 0;
     return plan;
   endfunction
 
@@ -343,11 +360,29 @@
     return {1'b0, 12'(value)};
   endfunction
 
+  // Stationary scene: offset, ringdown at the carrier halving every 64
+  // samples, a target and a fixed reflection, no noise
+  function automatic logic [12:0] stationary_code(plan_t plan, int n);
+    int value;
+    int ring;
+    ring  = plan.ringdown >>> ((n / 64 < 30) ? n / 64 : 30);
+    value = 2048 + plan.offset;
+    value += (n % 4 == 0) ? ring : ((n % 4 == 2) ? -ring : 0);
+    value += plan.target_level * transmit_value(n - 4 * plan.target_bin);
+    value += plan.reflection_level * transmit_value(n - 4 * plan.reflection_bin);
+    if (value < 0)
+      value = 0;
+    if (value > 4095)
+      value = 4095;
+    return {1'b0, 12'(value)};
+  endfunction
+
   function automatic logic [12:0] sample_code(plan_t plan, int ping, int n);
     logic [12:0] code;
     case (plan.source)
       SOURCE_CASE:     code = case_adc[plan.case_ping * WINDOW_MAX + n][12:0];
       SOURCE_CONSTANT: code = 13'(plan.level);
+      SOURCE_SCENE:    code = stationary_code(plan, n);
       default:         code = scene_code(plan.seed, ping, n);
     endcase
     if (plan.overrange_period > 0 && (n % plan.overrange_period) == plan.overrange_period - 1)
@@ -368,6 +403,9 @@
     int          index;
     longint      capture;
     logic [15:0] value;
+    logic [15:0] other;
+    logic        open;
+    logic        either;
   } monitor_t;
 
   monitor_t monitor_queue [$];
@@ -400,6 +438,24 @@
   bit          overrange_seen   = 1'b0;
   int          pings_done       = 0;
 
+  // Late change: settings, monitor values and detection bins of the last
+  // four pings, by ping number modulo 4
+  plan_t       seen_plan  [4];
+  logic [15:0] seen_guard [4];
+  int          seen_kept  [4];
+  int          seen_bins  [4][DET_KEPT];
+  logic [15:0] seen_value [4][WINDOW_MAX];
+  bit          seen       [4][WINDOW_MAX];
+  real         seen_start [4];
+  int          other_bits [4];
+
+  // Template word before each sample of the last four pings, and the word
+  // that an update leaves
+  logic [15:0] kept_word  [4][WINDOW_MAX];
+  logic [15:0] moved_word [4][WINDOW_MAX];
+  bit          ping_after_reset       = 1'b1;
+  int          first_ping_after_reset = 0;
+
   function automatic void compare_reference_to_case(int slot, int case_ping);
     int mismatches;
     int bin_count;
@@ -570,6 +626,7 @@
       ping_tick        = 0;
       ping_start_cycle = tick_cycle;
       ping_start_time  = tick_time;
+      ping_opened(ping_number, ping_plan);
       -> ping_began;
     end
 
@@ -612,8 +669,15 @@
         if (expected !== modelled)
           fail($sformatf("reference: last ping sample %0d D %04h, case file %04h", sample_index, modelled, expected));
       end
+      kept_word[ping_number % 4][sample_index]  = reference.last_kept;
+      moved_word[ping_number % 4][sample_index] = reference.last_moved;
+      if (reference.open_either[sample_index] && ping_plan.monitor == 0)
+        fail($sformatf("bench: sample %0d of ping %0d follows a skip bit that may take either value, but no monitor frame shows which",
+                       sample_index, ping_number));
       if (ping_plan.monitor != 0)
-        monitor_queue.push_back('{ping_number, sample_index, tick_cycle + 4, expected});
+        monitor_queue.push_back('{ping_number, sample_index, tick_cycle + 4, expected,
+                                  reference.open_value[sample_index], reference.open[sample_index],
+                                  reference.open_either[sample_index]});
       sample_index++;
       if (sample_index == ping_plan.samples) begin
         capturing = 1'b0;
@@ -758,6 +822,9 @@
       last_result_slot   = slot;
       rows_next[slot]    = 0;
       pings_done++;
+      seen_kept[slot_ping[slot] % 4] = long_length / 4;
+      for (int i = 0; i < long_length / 4; i++)
+        seen_bins[slot_ping[slot] % 4][i] = int'({long_bytes[4 * i][1:0], long_bytes[4 * i + 1]});
       if (slot_plan[slot].map == 0 || slot_bins[slot] == 0) begin
         optional_rows   = (slot_plan[slot].map != 0);
         slot_busy[slot] = 1'b0;
@@ -844,9 +911,21 @@
           entry = monitor_queue.pop_front();
           if (monitor_header[4:0] != 5'(entry.index))
             fail($sformatf("monitor header %02h for sample %0d of ping %0d", monitor_header, entry.index, entry.ping));
-          if (monitor_value !== entry.value)
+          if (entry.open && monitor_value !== entry.value && monitor_value === entry.other) begin
+            reference.take_other(entry.index);
+            kept_word[entry.ping % 4][entry.index]  = reference.open_kept[entry.index];
+            moved_word[entry.ping % 4][entry.index] = reference.open_moved[entry.index];
+            if (!entry.either) begin
+              other_bits[entry.ping % 4]++;
+              if (other_bits[entry.ping % 4] <= 3)
+                fail($sformatf("monitor ping %0d sample %0d: D %04h, expected %04h, as if ping %0d had taken the other skip bit",
+                               entry.ping, entry.index, monitor_value, entry.value, entry.ping - 1));
+            end
+          end else if (monitor_value !== entry.value)
             fail($sformatf("monitor ping %0d sample %0d: D %04h, expected %04h", entry.ping, entry.index,
                            monitor_value, entry.value));
+          seen_value[entry.ping % 4][entry.index] = monitor_value;
+          seen[entry.ping % 4][entry.index]       = 1'b1;
           if (monitor_launch - entry.capture > longint'(monitor_latency_max))
             monitor_latency_max = int'(monitor_launch - entry.capture);
         end
@@ -926,6 +1005,7 @@
       REG_MAG_SHIFT:  return 16'h000f;
       REG_CFAR_ALPHA: return 16'h00ff;
       REG_CFAR_MIN:   return 16'hffff;
+      REG_SKIP_GUARD: return 16'h83ff;
       default:        return 16'h0000;
     endcase
   endfunction
@@ -1000,6 +1080,8 @@
     #($urandom_range(0, 8500) * 0.001);
     spi_frame({1'b0, address}, data, unused);
     shadow[address] = (shadow[address] & ~writable(address)) | (data & writable(address));
+    if (address == REG_SKIP_GUARD)
+      reference.skip_register = shadow[address];
   endtask
 
   task automatic spi_read(logic [6:0] address, output logic [15:0] data);
@@ -1015,7 +1097,7 @@
   endtask
 
   task automatic expect_configuration();
-    for (int a = REG_CTRL; a <= REG_CFAR_MIN; a++)
+    for (int a = REG_CTRL; a <= REG_SKIP_GUARD; a++)
       if (a != REG_STATUS)
         expect_register(7'(a), shadow[a]);
   endtask
@@ -1043,6 +1125,7 @@
     pings_done       = 0;
     nco_word         = NCO_DEFAULT;
     west_spacing     = 58;
+    ping_after_reset = 1'b1;
     reference.reset();
     shadow_reset();
   endfunction
@@ -1483,15 +1566,19 @@
     expect_register(REG_NCO_LO, 16'hffff);
     spi_write(REG_NCO_HI, 16'h0000);
     expect_register(REG_NCO_HI, 16'h0000);
+    spi_write(REG_SKIP_GUARD, 16'hffff);
+    expect_register(REG_SKIP_GUARD, 16'h83ff, " (all ones written)");
+    spi_write(REG_SKIP_GUARD, 16'h0000);
+    expect_register(REG_SKIP_GUARD, 16'h0000, " (zero written)");
     shadow_reset();
-    for (int a = REG_CTRL; a <= REG_CFAR_MIN; a++)
+    for (int a = REG_CTRL; a <= REG_SKIP_GUARD; a++)
       if (a != REG_STATUS)
         spi_write(7'(a), shadow[a]);
     repeat (2)
       @(posedge adc_clk);
 
     // Read-only registers and unmapped addresses ignore writes
-    fixed = '{7'h00, 7'h02, 7'h0a, 7'h0b, 7'h10, 7'h11, 7'h12, 7'h13, 7'h14, 7'h15, 7'h16, 7'h1f, 7'h20, 7'h3f,
+    fixed = '{7'h00, 7'h02, 7'h0c, 7'h0b, 7'h10, 7'h11, 7'h12, 7'h13, 7'h14, 7'h15, 7'h16, 7'h1f, 7'h20, 7'h3f,
               7'h40, 7'h7f};
     foreach (fixed[i]) begin
       spi_write(fixed[i], 16'hffff);
@@ -2006,6 +2093,542 @@
   endtask
 
   // ==========================================================================
+  // Late change: template skip
+  // ==========================================================================
+
+  function automatic void ping_opened(int ping, plan_t plan);
+    seen_plan[ping % 4]  = plan;
+    seen_guard[ping % 4] = shadow[REG_SKIP_GUARD];
+    seen_kept[ping % 4]  = 0;
+    seen_start[ping % 4] = ping_start_time;
+    other_bits[ping % 4] = 0;
+    for (int n = 0; n < WINDOW_MAX; n++)
+      seen[ping % 4][n] = 1'b0;
+    if (ping_after_reset)
+      first_ping_after_reset = ping;
+    ping_after_reset = 1'b0;
+  endfunction
+
+  // Detection bin of the previous ping whose span holds sample n, or -1
+  function automatic int skipping_bin(int ping, int n);
+    logic [15:0] guard;
+    int          bin;
+    guard = seen_guard[ping % 4];
+    if (ping <= first_ping_after_reset || guard[15])
+      return -1;
+    for (int i = 0; i < seen_kept[(ping - 1) % 4]; i++) begin
+      bin = seen_bins[(ping - 1) % 4][i];
+      if (bin - int'(guard[9:0]) <= n / 4 && n / 4 <= bin + 257 + int'(guard[9:0]))
+        return bin;
+    end
+    return -1;
+  endfunction
+
+  // The update of ping q is seen in the monitor of ping q + 1 wherever both
+  // pings have the same input: a skipped template word leaves D unchanged,
+  // and an updated one moves D whenever |D| is at least 2^k
+  function automatic void check_template_skip(int ping);
+    plan_t              plan;
+    plan_t              next_plan;
+    logic [12:0]        code;
+    logic signed [15:0] old_value;
+    logic signed [15:0] new_value;
+    int                 bin;
+    int                 step;
+    int                 samples;
+    int                 kept_count;
+    int                 moved_count;
+    int                 wrong;
+    plan        = seen_plan[ping % 4];
+    next_plan   = seen_plan[(ping + 1) % 4];
+    step        = 1 << ((plan.tpl_shift & 7) + 1);
+    samples     = (plan.samples < next_plan.samples) ? plan.samples : next_plan.samples;
+    kept_count  = 0;
+    moved_count = 0;
+    wrong       = 0;
+    for (int n = 0; n < samples; n++) begin
+      code = sample_code(plan, ping, n);
+      if (!seen[ping % 4][n] || !seen[(ping + 1) % 4][n] || code[12] || plan.update == 0 ||
+          code !== sample_code(next_plan, ping + 1, n))
+        continue;
+      old_value = seen_value[ping % 4][n];
+      new_value = seen_value[(ping + 1) % 4][n];
+      bin       = skipping_bin(ping, n);
+      if (bin >= 0) begin
+        kept_count++;
+        if (new_value != old_value) begin
+          wrong++;
+          if (wrong <= 3)
+            fail($sformatf("ping %0d sample %0d (bin %0d): template word updated, but the detection at bin %0d of the previous ping and SKIP_GUARD %04h skip it",
+                           ping, n, n / 4, bin, seen_guard[ping % 4]));
+        end
+      end else if (old_value >= step || old_value <= -step) begin
+        moved_count++;
+        if (new_value == old_value) begin
+          wrong++;
+          if (wrong <= 3)
+            fail($sformatf("ping %0d sample %0d (bin %0d): template word kept, but no detection of the previous ping skips it (SKIP_GUARD %04h)",
+                           ping, n, n / 4, seen_guard[ping % 4]));
+        end
+      end
+    end
+    $display("INFO ping %0d: SKIP_GUARD %04h, template kept at %0d samples and moved at %0d, %0d against the skip rule",
+             ping, seen_guard[ping % 4], kept_count, moved_count, wrong);
+    if (wrong > 3)
+      fail($sformatf("ping %0d: %0d samples against the skip rule", ping, wrong));
+  endfunction
+
+  // Detections of a ping against its row of the case: a bin range that must
+  // hold a kept detection, a range that must hold none, and a full list
+  function automatic void check_eco_detections(int ping, logic [15:0] row [16]);
+    string text;
+    int    kept;
+    int    bin;
+    bit    wanted;
+    bit    unwanted;
+    int    lowest;
+    int    highest;
+    kept     = seen_kept[ping % 4];
+    text     = "";
+    wanted   = 1'b0;
+    unwanted = 1'b0;
+    lowest   = BINS;
+    highest  = -1;
+    for (int i = 0; i < kept; i++) begin
+      bin  = seen_bins[ping % 4][i];
+      text = {text, $sformatf(" %0d", bin)};
+      if (bin >= int'(row[12]) && bin <= int'(row[13]))
+        wanted = 1'b1;
+      if (bin >= int'(row[14]) && bin <= int'(row[15]))
+        unwanted = 1'b1;
+      if (i < kept - 1 && bin < lowest)
+        lowest = bin;
+      if (i < kept - 1 && bin > highest)
+        highest = bin;
+    end
+    $display("INFO ping %0d: %0d detections kept, at bins%s", ping, kept, text);
+    if (row[12] != 16'hffff && !wanted)
+      fail($sformatf("ping %0d: no detection at bins %0d to %0d", ping, row[12], row[13]));
+    if (row[14] != 16'hffff && unwanted)
+      fail($sformatf("ping %0d: a detection at bins %0d to %0d", ping, row[14], row[15]));
+    if (row[0][1]) begin
+      if (kept != DET_KEPT || slot_total[last_result_slot] <= DET_KEPT)
+        fail($sformatf("ping %0d: %0d detections kept of %0d; the case needs a full list", ping, kept,
+                       slot_total[last_result_slot]));
+      else if (seen_bins[ping % 4][DET_KEPT - 1] >= lowest && seen_bins[ping % 4][DET_KEPT - 1] <= highest)
+        fail($sformatf("ping %0d: the last kept detection (bin %0d) lies within bins %0d to %0d of the others, so no sample depends on it alone",
+                       ping, seen_bins[ping % 4][DET_KEPT - 1], lowest, highest));
+    end
+  endfunction
+
+  // Listen-only pings of tests/cases/NAME, one row of 16 words a ping:
+  //   0 control: bit 0 rst_n after the SKIP_GUARD write, bit 1 full list
+  //   1 WIN_LEN, 2 SKIP_GUARD (ffff: not written), 3 MAG_SHIFT,
+  //   4 CFAR_ALPHA, 5 CFAR_MIN, 6 offset, 7 ringdown, 8 and 9 target bin
+  //   and level, 10 and 11 reflection bin and level, 12 and 13 bins that
+  //   must hold a detection, 14 and 15 bins that must hold none (ffff: any)
+  task automatic run_stationary(string name);
+    logic [15:0] settings [0:15];
+    logic [15:0] rows     [0:16 * 32 - 1];
+    logic [15:0] row      [16];
+    plan_t       plan;
+    string       path;
+    int          count;
+    int          ping;
+    path        = {case_root, name, "/params.hex"};
+    settings[0] = 16'hffff;
+    $readmemh(path, settings);
+    if (!present(settings[0] === 16'hffff, path))
+      return;
+    if (settings[0] > 32) begin
+      fail($sformatf("%s holds %0d pings, more than 32", path, settings[0]));
+      return;
+    end
+    path    = {case_root, name, "/pings.hex"};
+    rows[0] = 16'hffff;
+    $readmemh(path, rows);
+    if (!present(rows[0] === 16'hffff, path))
+      return;
+    chip_reset();
+    wait_init();
+    set_nco(4 * NCO_DEFAULT);
+    for (int p = 0; p < int'(settings[0]); p++) begin
+      for (int w = 0; w < 16; w++)
+        row[w] = rows[16 * p + w];
+      plan                  = default_plan();
+      plan.samples          = effective_length(int'(row[1]));
+      plan.tx               = 0;
+      plan.monitor          = 1;
+      plan.tpl_shift        = int'(settings[1]);
+      plan.mag_shift        = int'(row[3]);
+      plan.alpha            = int'(row[4]);
+      plan.minimum          = int'(row[5]);
+      plan.source           = SOURCE_SCENE;
+      plan.offset           = int'(row[6]);
+      plan.ringdown         = int'(row[7]);
+      plan.target_bin       = int'(row[8]);
+      plan.target_level     = int'(row[9]);
+      plan.reflection_bin   = int'(row[10]);
+      plan.reflection_level = int'(row[11]);
+      if (row[2] != 16'hffff)
+        spi_write(REG_SKIP_GUARD, row[2]);
+      if (row[0][0]) begin
+        chip_reset();
+        wait_init();
+        set_nco(4 * NCO_DEFAULT);
+      end
+      spi_write(REG_WIN_LEN, row[1]);
+      configure(plan);
+      count = results_done + 1;
+      start_ping(plan, plan_ctrl(plan, 1'b0, 1'b0));
+      wait_results(count, ping_limit(plan));
+      ping = slot_ping[last_result_slot];
+      check_eco_detections(ping, row);
+      if (ping > first_ping_after_reset)
+        check_template_skip(ping - 1);
+    end
+    expect_configuration();
+    set_nco(NCO_DEFAULT);
+  endtask
+
+  // SKIP_GUARD against rst_n and the SPI frame reset, then the pings that
+  // show when a write acts
+  task automatic run_skip_register();
+    logic [15:0] value;
+    logic [15:0] unused;
+    plan_t       plan;
+    int          count;
+    real         start_time;
+    chip_reset();
+    wait_init();
+    expect_register(REG_SKIP_GUARD, 16'h0000, " (reset value)");
+    spi_write(REG_SKIP_GUARD, 16'hffff);
+    expect_register(REG_SKIP_GUARD, 16'h83ff, " (all ones written)");
+    spi_write(REG_SKIP_GUARD, 16'h8155);
+    expect_register(REG_SKIP_GUARD, 16'h8155);
+
+    // Frame resets: short frames to SKIP_GUARD and other addresses change nothing
+    for (int k = 1; k < 32; k += 3) begin
+      spi_frame({1'b0, REG_SKIP_GUARD}, 16'h02aa, unused, k, 1.0 + (k % 8) * period_ns);
+      spi_frame({1'b1, REG_SKIP_GUARD}, 16'h0000, unused, k);
+    end
+    spi_frame({1'b0, REG_SKIP_GUARD}, 16'h02aa, unused, 31);
+    spi_write(REG_CFAR_MIN, 16'h0123);
+    expect_register(REG_SKIP_GUARD, 16'h8155, " (after frames cut short)");
+
+    // rst_n alone, then a read in the first core cycle after it
+    chip_reset();
+    spi_frame({1'b1, REG_SKIP_GUARD}, 16'h0000, value);
+    if (value !== 16'h0000)
+      fail($sformatf("first SKIP_GUARD read after rst_n: %04h, expected 0000", value));
+    expect_reset_registers(" (after rst_n alone)");
+
+    // A write in the first core cycle after rst_n
+    spi_write(REG_SKIP_GUARD, 16'h8203);
+    chip_reset();
+    spi_frame({1'b0, REG_SKIP_GUARD}, 16'h0311, unused);
+    shadow[REG_SKIP_GUARD]  = 16'h0311;
+    reference.skip_register = 16'h0311;
+    expect_register(REG_SKIP_GUARD, 16'h0311, " (written in the first cycle after rst_n)");
+    wait_init_end();
+
+    // rst_n in the middle of a SKIP_GUARD write, and in each core cycle
+    // after its edge 32, alone and with spi_cs_n rising
+    count      = resets_completed + 1;
+    start_time = $realtime;
+    reset_at(start_time + 10.0 + SCK_HALF + 27.5 * 2.0 * SCK_HALF);
+    spi_frame({1'b0, REG_SKIP_GUARD}, 16'h8001, unused);
+    wait_reset_end(count);
+    expect_register(REG_SKIP_GUARD, 16'h0000, " (write frame cut by rst_n)");
+    for (int together = 0; together < 2; together++)
+      for (int d = 0; d <= 8; d += 2) begin
+        spi_write(REG_SKIP_GUARD, 16'(16'h8100 + d));
+        count      = resets_completed + 1;
+        start_time = $realtime;
+        reset_at(start_time + EDGE32_TIME + 1.0 + d * period_ns);
+        spi_frame({1'b0, REG_SKIP_GUARD}, 16'(16'h0200 + d), unused, 32, together ? 1.0 + d * period_ns : SCK_HALF);
+        wait_reset_end(count);
+        expect_first_status();
+        expect_register(REG_SKIP_GUARD, 16'h0000, $sformatf(" (rst_n %0d cycles after edge 32 of its write)", d));
+      end
+    wait_init_end();
+
+    // rst_n during a ping with the skip suspended
+    set_nco(4 * NCO_DEFAULT);
+    spi_write(REG_SKIP_GUARD, 16'h83ff);
+    plan         = listen_plan(1100);
+    plan.monitor = 1;
+    write_plan_registers(plan);
+    count = ping_number + 1;
+    start_ping(plan, plan_ctrl(plan, 1'b0, 1'b0));
+    wait (ping_number >= count);
+    #($urandom_range(20, 400) * sample_time());
+    chip_reset();
+    expect_first_status();
+    expect_reset_registers(" (after rst_n during a ping)");
+    wait_init_end();
+    expect_configuration();
+    run_skip_timing();
+  endtask
+
+  // ==========================================================================
+  // Late change: when a SKIP_GUARD write acts
+  // ==========================================================================
+
+  // SKIP_GUARD writes of run_skip_timing: edge 32 and value, and the value
+  // before the first of them
+  real         guard_edge  [$];
+  logic [15:0] guard_value [$];
+  logic [15:0] guard_first;
+
+  // Time of the core edge at which a ping takes the skip bit of bin s: its
+  // first tick for bin 0, else the tick of the last sample of bin s - 1
+  function automatic real take_time(int ping, int s);
+    return seen_start[ping % 4] + real'(tick_edge((s == 0) ? 0 : 4 * s - 1)) * period_ns;
+  endfunction
+
+  // SKIP_GUARD that bin s must use, and the one it may use instead when its
+  // bit is taken less than 46 core cycles after edge 32 of a write (6 for
+  // the write to reach the register, 40 for the compare); write is the last
+  // write before the take, or -1
+  function automatic void guard_of_bin(int ping, int s, output logic [15:0] required, output logic [15:0] allowed,
+                                       output int write);
+    real take;
+    take     = take_time(ping, s);
+    required = guard_first;
+    allowed  = guard_first;
+    write    = -1;
+    foreach (guard_edge[i])
+      if (take - guard_edge[i] >= 46.0 * period_ns) begin
+        required = guard_value[i];
+        allowed  = guard_value[i];
+        write    = i;
+      end else if (take >= guard_edge[i]) begin
+        allowed = guard_value[i];
+        write   = i;
+      end
+  endfunction
+
+  // Skip bit of bin s under a SKIP_GUARD value, with the detections that the
+  // previous ping sent
+  function automatic bit skip_rule(int ping, int s, logic [15:0] value);
+    int bin;
+    if (ping <= first_ping_after_reset || value[15])
+      return 1'b0;
+    for (int i = 0; i < seen_kept[(ping - 1) % 4]; i++) begin
+      bin = seen_bins[(ping - 1) % 4][i];
+      if (bin - int'(value[9:0]) <= s && s <= bin + 257 + int'(value[9:0]))
+        return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // Skip bits that a ping took, read from the template words that the next
+  // ping's monitor frames show, against the writes. Samples whose update
+  // would leave the word as it was tell nothing and are passed over.
+  function automatic void check_skip_bits(int ping);
+    plan_t              plan;
+    plan_t              next_plan;
+    logic [12:0]        code;
+    logic signed [15:0] value;
+    logic [15:0]        word;
+    logic [15:0]        required;
+    logic [15:0]        allowed;
+    logic [15:0]        previous;
+    int                 choice [WINDOW_MAX / 4];
+    int                 write;
+    int                 s;
+    int                 checked;
+    int                 wrong;
+    int                 open_bins;
+    int                 open_new;
+    bit                 skipped_now;
+    bit                 want;
+    bit                 may;
+    string              where;
+    string              seen_as;
+    string              rule_as;
+    string              bins_text;
+    int                 last_bin;
+    plan      = seen_plan[ping % 4];
+    next_plan = seen_plan[(ping + 1) % 4];
+    checked   = 0;
+    wrong     = 0;
+    open_bins = 0;
+    open_new  = 0;
+    bins_text = "";
+    last_bin  = -1;
+    foreach (choice[b])
+      choice[b] = -1;
+    for (int n = 0; n < plan.samples && n < next_plan.samples; n++) begin
+      if (!seen[(ping + 1) % 4][n] || kept_word[ping % 4][n] == moved_word[ping % 4][n])
+        continue;
+      code  = sample_code(next_plan, ping + 1, n);
+      value = seen_value[(ping + 1) % 4][n];
+      word  = 16'(longint'(code[11:0]) * 16 - longint'(value));
+      if (value == 16'sh7fff || value == -16'sh8000 ||
+          (word != kept_word[ping % 4][n] && word != moved_word[ping % 4][n]))
+        continue;
+      skipped_now = (word == kept_word[ping % 4][n]);
+      s           = n / 4;
+      guard_of_bin(ping, s, required, allowed, write);
+      want = skip_rule(ping, s, required);
+      may  = skip_rule(ping, s, allowed);
+      checked++;
+      if (choice[s] < 0 && want != may) begin
+        open_bins++;
+        if (skipped_now == may)
+          open_new++;
+      end
+      if (choice[s] >= 0 && choice[s] != int'(skipped_now))
+        fail($sformatf("ping %0d bin %0d: one sample skipped and another updated", ping, s));
+      choice[s] = int'(skipped_now);
+      if (skipped_now != want && skipped_now != may) begin
+        wrong++;
+        if (last_bin < 0)
+          bins_text = $sformatf(", in bins %0d", s);
+        else if (s != last_bin)
+          bins_text = {bins_text, $sformatf(" %0d", s)};
+        last_bin = s;
+        previous = (write > 0) ? guard_value[write - 1] : guard_first;
+        seen_as  = "updated";
+        rule_as  = "updates";
+        if (skipped_now)
+          seen_as = "kept";
+        if (want)
+          rule_as = "skips";
+        if (write < 0)
+          where = "no write came before";
+        else
+          where = $sformatf("its bit was taken %0.2f core cycles after edge 32 of the write of %04h over %04h",
+                            (take_time(ping, s) - guard_edge[write]) / period_ns, guard_value[write], previous);
+        if (wrong <= 4)
+          fail($sformatf("ping %0d bin %0d (sample %0d): template word %s, but SKIP_GUARD %04h %s it; %s", ping, s, n,
+                         seen_as, required, rule_as, where));
+      end
+    end
+    $display("INFO ping %0d: skip bits of %0d samples checked, %0d against the writes%s; %0d bins might take either value, %0d took the new one",
+             ping, checked, wrong, bins_text, open_bins, open_new);
+    if (wrong > 4)
+      fail($sformatf("ping %0d: %0d samples against the SKIP_GUARD writes", ping, wrong));
+  endfunction
+
+  // A write after DONE, with STATUS.BUSY 0, 2,000 core cycles ahead of the
+  // next START
+  task automatic write_after_done(logic [15:0] value);
+    logic [15:0] status;
+    spi_read(REG_STATUS, status);
+    if ((status & (STATUS_BUSY | STATUS_DONE)) !== STATUS_DONE)
+      fail($sformatf("STATUS reads %04h before a SKIP_GUARD write after DONE, expected DONE set and BUSY clear", status));
+    spi_write(REG_SKIP_GUARD, value);
+    guard_edge.push_back(last_edge_time);
+    guard_value.push_back(value);
+    while (cycle - last_edge_cycle < 2000)
+      @(negedge clk);
+  endtask
+
+  // Listen-only pings of 1,100 samples at the largest NCO word with a
+  // stationary target; k = 8, so that every updated word moves and the
+  // target stays detected. Each ping's skip bits are read from the next.
+  task automatic run_skip_timing();
+    plan_t       plan;
+    logic [15:0] unused;
+    logic [15:0] value;
+    logic [15:0] after_done [4];
+    real         delays     [10];
+    real         edge_time;
+    real         take;
+    int          target_bin;
+    int          first_bin;
+    int          either_bin;
+    int          count;
+    int          ping;
+    chip_reset();
+    wait_init();
+    set_nco(4 * NCO_DEFAULT);
+    plan              = default_plan();
+    plan.samples      = 1100;
+    plan.tx           = 0;
+    plan.monitor      = 1;
+    plan.alpha        = 16'h40;
+    plan.source       = SOURCE_SCENE;
+    plan.offset       = 40;
+    plan.target_bin   = 3;
+    plan.target_level = 40;
+    write_plan_registers(plan);
+    guard_edge.delete();
+    guard_value.delete();
+    guard_first = shadow[REG_SKIP_GUARD];
+    run_ping(plan);
+
+    // After DONE: guard 0 to 9, LEARN set, LEARN cleared, guard 9 to 0, each
+    // of which moves bin 0 into or out of the window of the detection at bin 3
+    after_done = '{16'h0009, 16'h8009, 16'h0009, 16'h0000};
+    foreach (after_done[i]) begin
+      ping = ping_number + 1;
+      if (skip_rule(ping, 0, shadow[REG_SKIP_GUARD]) == skip_rule(ping, 0, after_done[i]))
+        fail($sformatf("bench: SKIP_GUARD %04h after %04h leaves bin 0 of ping %0d as it was", after_done[i],
+                       shadow[REG_SKIP_GUARD], ping));
+      write_after_done(after_done[i]);
+      run_ping(plan);
+      check_skip_bits(ping - 1);
+    end
+
+    // Detection moved to bin 12 and guard 1 written after DONE. During the
+    // next capture LEARN is set and cleared in turn, edge 32 of write j
+    // falling D core cycles before the take of bin 100 + 8 j, with each D of
+    // the list once in either direction.
+    plan.target_bin = 12;
+    run_ping(plan);
+    check_skip_bits(ping_number - 1);
+    write_after_done(16'h0001);
+    delays = '{-20.25, 10.25, 30.25, 46.25, 50.25, 52.75, 80.25, 82.75, 87.75, 110.25};
+    ping   = ping_number + 1;
+    for (int j = 0; j < 2 * $size(delays); j++)
+      for (int s = 100 + 8 * j; s <= 101 + 8 * j; s++)
+        if (skip_rule(ping, s, 16'h0001) == skip_rule(ping, s, 16'h8001))
+          fail($sformatf("bench: LEARN leaves bin %0d of ping %0d as it was", s, ping));
+    count = results_done + 1;
+    start_ping(plan, plan_ctrl(plan, 1'b0, 1'b0));
+    wait (ping_number == ping);
+    for (int j = 0; j < 2 * $size(delays); j++) begin
+      target_bin = 100 + 8 * j;
+      value      = (j % 2 == 0) ? 16'h8001 : 16'h0001;
+      edge_time  = take_time(ping, target_bin) - delays[j / 2] * period_ns;
+      first_bin  = WINDOW_MAX;
+      either_bin = -1;
+      for (int s = 0; s < plan.samples / 4 && first_bin == WINDOW_MAX; s++) begin
+        take = take_time(ping, s);
+        if (take - edge_time >= 46.0 * period_ns)
+          first_bin = s;
+        else if (take >= edge_time)
+          either_bin = s;
+      end
+      if (edge_time - EDGE32_TIME < $realtime) begin
+        fail($sformatf("bench: the SKIP_GUARD write for bin %0d would start %0.1f ns ago", target_bin,
+                       $realtime - edge_time + EDGE32_TIME));
+        break;
+      end
+      #(edge_time - EDGE32_TIME - $realtime);
+      reference.skip_change(first_bin, either_bin, value);
+      spi_frame({1'b0, REG_SKIP_GUARD}, value, unused);
+      shadow[REG_SKIP_GUARD]  = value;
+      reference.skip_register = value;
+      guard_edge.push_back(last_edge_time);
+      guard_value.push_back(value);
+      $display("INFO ping %0d: SKIP_GUARD %04h, edge 32 %0.2f core cycles before the take of bin %0d; bins from %0d must use it%s",
+               ping, value, (take_time(ping, target_bin) - last_edge_time) / period_ns, target_bin, first_bin,
+               (either_bin >= 0) ? $sformatf(", bin %0d may", either_bin) : "");
+    end
+    wait_results(count, ping_limit(plan));
+    run_ping(plan);
+    check_skip_bits(ping - 1);
+    check_skip_bits(ping);
+    expect_configuration();
+    set_nco(NCO_DEFAULT);
+  endtask
+
+  // ==========================================================================
   // Test selection
   // ==========================================================================
 
@@ -2014,14 +2637,18 @@
 
   task automatic run_selected();
     case (test_name)
-      "workload": run_case("workload", NCO_DEFAULT, 4 * NCO_DEFAULT);
-      "short":    run_case("short", 4 * NCO_DEFAULT, 4 * NCO_DEFAULT);
-      "reflect":  run_reflect();
-      "spi":      run_spi();
-      "resets":   run_resets();
-      "bins":     run_bins();
-      "status":   run_status();
-      default:    fail($sformatf("unknown test %s", test_name));
+      "workload":   run_case("workload", NCO_DEFAULT, 4 * NCO_DEFAULT);
+      "short":      run_case("short", 4 * NCO_DEFAULT, 4 * NCO_DEFAULT);
+      "reflect":    run_reflect();
+      "spi":        run_spi();
+      "resets":     run_resets();
+      "bins":       run_bins();
+      "status":     run_status();
+      "eco_scene":  run_stationary("eco_scene");
+      "eco_bounds": run_stationary("eco_bounds");
+      "eco_far":    run_stationary("eco_far");
+      "eco_guard":  run_skip_register();
+      default:      fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
 
@@ -2048,6 +2675,7 @@
 
   initial begin
     shadow_reset();
+    void'($value$plusargs("cases=%s", case_root));
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     case (test_name)
diff -ruN a/tests/cases/eco_bounds/params.hex b/tests/cases/eco_bounds/params.hex
--- a/tests/cases/eco_bounds/params.hex
+++ b/tests/cases/eco_bounds/params.hex
@@ -0,0 +1,3 @@
+// Skip bounds: guards 0, 5 and 1,023, bin 0, rst_n, no bins, a full list
+// pings, TPL_SHIFT (k = 1)
+000c 0000
diff -ruN a/tests/cases/eco_bounds/pings.hex b/tests/cases/eco_bounds/pings.hex
--- a/tests/cases/eco_bounds/pings.hex
+++ b/tests/cases/eco_bounds/pings.hex
@@ -0,0 +1,27 @@
+// Columns as in eco_scene. Every ping has an offset of 40 LSB, so that each
+// template word still moves where it is updated.
+
+// Detections at bins 9 to 11, then rst_n after LEARN and the largest guard
+// are set: the first ping after reset skips nothing, the second skips with
+// g = 0, and the third with g = 5 on both sides
+0000 044c ffff 0008 0010 0100 0028 0000 000a 0028 0000 0000 0009 000b ffff ffff
+0001 044c 83ff 0008 0010 0100 0028 0000 000a 0028 0000 0000 0009 000b ffff ffff
+0000 044c ffff 0008 0010 0100 0028 0000 000a 0028 0000 0000 0009 000b ffff ffff
+0000 044c 0005 0008 0010 0100 0028 0000 000a 0028 0000 0000 0009 000b ffff ffff
+
+// Target moved to bin 0: b - g below bin 0
+0000 044c ffff 0008 0010 0100 0028 0000 0000 0028 0000 0000 0000 0001 ffff ffff
+0000 044c ffff 0008 0010 0100 0028 0000 0000 0028 0000 0000 0000 0001 ffff ffff
+
+// Largest guard in a longer window: every sample skipped, also those beyond
+// the previous window
+0000 04b0 03ff 0008 0010 0100 0028 0000 0000 0028 0000 0000 0000 0001 ffff ffff
+
+// A ping with no bins clears the list, so the next ping skips nothing
+0000 0010 ffff 0008 0010 0100 0028 0000 0000 0028 0000 0000 ffff ffff 0000 03ff
+0000 04b0 ffff 0008 0010 0100 0028 0000 0000 0028 0000 0000 0000 0001 ffff ffff
+
+// Full list with overflow, whose last entry alone covers bins 0 and 1
+0002 044c 0000 0007 0000 0078 0028 0000 0003 0028 0000 0000 0000 0000 ffff ffff
+0000 044c ffff 0008 0010 0100 0028 0000 0003 0028 0000 0000 0002 0004 ffff ffff
+0000 044c ffff 0008 0010 0100 0028 0000 0003 0028 0000 0000 0002 0004 ffff ffff
diff -ruN a/tests/cases/eco_far/params.hex b/tests/cases/eco_far/params.hex
--- a/tests/cases/eco_far/params.hex
+++ b/tests/cases/eco_far/params.hex
@@ -0,0 +1,3 @@
+// Detection at bin 1,023 with the largest guard, then shorter windows
+// pings, TPL_SHIFT (k = 1)
+0003 0000
diff -ruN a/tests/cases/eco_far/pings.hex b/tests/cases/eco_far/pings.hex
--- a/tests/cases/eco_far/pings.hex
+++ b/tests/cases/eco_far/pings.hex
@@ -0,0 +1,5 @@
+// Columns as in eco_scene. b + 257 + g reaches 2,303 for the detection at
+// bin 1,023, far above the window of the next ping.
+0000 1404 03ff 0008 0010 0100 0028 0000 03ff 0028 0000 0000 03ff 03ff ffff ffff
+0000 044c ffff 0008 0010 0100 0028 0000 03ff 0028 0000 0000 ffff ffff 0000 03ff
+0000 044c ffff 0008 0010 0100 0028 0000 03ff 0028 0000 0000 ffff ffff 0000 03ff
diff -ruN a/tests/cases/eco_scene/params.hex b/tests/cases/eco_scene/params.hex
--- a/tests/cases/eco_scene/params.hex
+++ b/tests/cases/eco_scene/params.hex
@@ -0,0 +1,3 @@
+// Stationary target held with the skip, after the empty scene is learned
+// pings, TPL_SHIFT (k = 1)
+000c 0000
diff -ruN a/tests/cases/eco_scene/pings.hex b/tests/cases/eco_scene/pings.hex
--- a/tests/cases/eco_scene/pings.hex
+++ b/tests/cases/eco_scene/pings.hex
@@ -0,0 +1,24 @@
+// Columns: control, WIN_LEN, SKIP_GUARD (ffff: not written), MAG_SHIFT,
+// CFAR_ALPHA, CFAR_MIN, offset, ringdown, target bin and level, reflection
+// bin and level, bins that must hold a detection, bins that must hold none
+// (ffff: no requirement). Levels and offset are in ADC LSB.
+
+// Empty scene learned with LEARN set: ringdown near bin 0, reflection at bin 40
+0000 04b0 8000 0008 0010 0100 0000 012c 0000 0000 0028 0028 0000 0003 ffff ffff
+0000 04b0 ffff 0008 0010 0100 0000 012c 0000 0000 0028 0028 0026 002a ffff ffff
+0000 04b0 ffff 0008 0010 0100 0000 012c 0000 0000 0028 0028 ffff ffff 0000 03ff
+
+// LEARN cleared: the learned scene stays out of the detections
+0000 04b0 0000 0008 0010 0100 0000 012c 0000 0000 0028 0028 ffff ffff 0000 03ff
+
+// Stationary target at bin 9 for 3 x 2^k pings, guard 4
+0000 044c 0004 0008 0010 0100 0000 012c 0009 0028 0028 0028 0008 000a 0000 0003
+0000 044c ffff 0008 0010 0100 0000 012c 0009 0028 0028 0028 0008 000a 0000 0003
+0000 044c ffff 0008 0010 0100 0000 012c 0009 0028 0028 0028 0008 000a 0000 0003
+0000 044c ffff 0008 0010 0100 0000 012c 0009 0028 0028 0028 0008 000a 0000 0003
+0000 044c ffff 0008 0010 0100 0000 012c 0009 0028 0028 0028 0008 000a 0000 0003
+0000 044c ffff 0008 0010 0100 0000 012c 0009 0028 0028 0028 0008 000a 0000 0003
+
+// Skip suspended: the target is absorbed into the template
+0000 044c 8004 0008 0010 0100 0000 012c 0009 0028 0028 0028 0008 000a ffff ffff
+0000 044c ffff 0008 0010 0100 0000 012c 0009 0028 0028 0028 ffff ffff 0008 000a
