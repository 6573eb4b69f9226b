Late change: testbench runs of the template skip.

The reference applies the skip rule of the late change to the template
update, and SKIP_GUARD (0x0A) joins the register checks. Four runs are
added: eco_scene (the empty scene learned with LEARN set, then a stationary
target held for 3 x 2^k pings and absorbed once the skip is suspended),
eco_bounds (guards 0, 5 and 1,023, bin 0, reset, a ping without bins and a
full list), eco_far (a detection at bin 1,023 with the largest guard) and
eco_guard (SKIP_GUARD against rst_n and the SPI frame reset). Their pings
are listed in tests/cases/eco_scene, eco_bounds and eco_far.

Applied by make eco-src after the late change's own patch.

diff -ruN a/tb/ecr_tb_ref_pkg.sv b/tb/ecr_tb_ref_pkg.sv
--- a/tb/ecr_tb_ref_pkg.sv
+++ b/tb/ecr_tb_ref_pkg.sv
@@ -101,6 +101,15 @@
     int                 det_bin       [DET_KEPT];
     int                 det_mag       [DET_KEPT];
 
+    // Skip of the template update: SKIP_GUARD as written, and the detection
+    // bins of the previous ping taken at sample 0 of each ping
+    logic        [15:0] skip_register;
+    int                 skip_bins     [$];
+    int                 skip_guard;
+    bit                 skip_learn;
+    bit                 skipped       [WINDOW_MAX];
+    int                 skipped_count;
+
     function new();
       for (int m = 0; m < CHIPS; m++)
         chip_value[m] = chip(m);
@@ -130,6 +139,20 @@
         det_bin[i] = 0;
         det_mag[i] = 0;
       end
+      skip_register = 16'h0000;
+    endfunction
+
+    // A sample in bin s is skipped when b - g <= s <= b + 257 + g for a
+    // detection bin b of the previous ping, unless LEARN is set
+    function bit skip_of(int n);
+      int s;
+      s = n / 4;
+      if (skip_learn)
+        return 1'b0;
+      foreach (skip_bins[i])
+        if (skip_bins[i] - skip_guard <= s && s <= skip_bins[i] + 257 + skip_guard)
+          return 1'b1;
+      return 1'b0;
     endfunction
 
     // One captured sample: returns D, writes the window, updates the template
@@ -140,12 +163,23 @@
       longint updated;
       int     k;
       logic signed [15:0] d;
+      if (n == 0) begin
+        skip_bins.delete();
+        for (int i = 0; i < det_kept; i++)
+          skip_bins.push_back(det_bin[i]);
+        skip_guard    = int'(skip_register[9:0]);
+        skip_learn    = skip_register[15];
+        skipped_count = 0;
+      end
+      skipped[n] = skip_of(n);
+      if (skipped[n])
+        skipped_count++;
       x          = longint'(code) * 16;
       t          = longint'(template_word[n]);
       difference = x - t;
       d          = saturate16(difference);
       window_word[n] = d;
-      if (update && !overrange) begin
+      if (update && !overrange && !skipped[n]) begin
         k       = (tpl_shift & 7) + 1;
         updated = t + floor_shift(difference + longint'(dither & ((16'h1 << k) - 1)), k);
         if (updated < 0)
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
@@ -400,6 +435,17 @@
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
+  bit          ping_after_reset       = 1'b1;
+  int          first_ping_after_reset = 0;
+
   function automatic void compare_reference_to_case(int slot, int case_ping);
     int mismatches;
     int bin_count;
@@ -570,6 +616,7 @@
       ping_tick        = 0;
       ping_start_cycle = tick_cycle;
       ping_start_time  = tick_time;
+      ping_opened(ping_number, ping_plan);
       -> ping_began;
     end
 
@@ -758,6 +805,9 @@
       last_result_slot   = slot;
       rows_next[slot]    = 0;
       pings_done++;
+      seen_kept[slot_ping[slot] % 4] = long_length / 4;
+      for (int i = 0; i < long_length / 4; i++)
+        seen_bins[slot_ping[slot] % 4][i] = int'({long_bytes[4 * i][1:0], long_bytes[4 * i + 1]});
       if (slot_plan[slot].map == 0 || slot_bins[slot] == 0) begin
         optional_rows   = (slot_plan[slot].map != 0);
         slot_busy[slot] = 1'b0;
@@ -847,6 +897,8 @@
           if (monitor_value !== entry.value)
             fail($sformatf("monitor ping %0d sample %0d: D %04h, expected %04h", entry.ping, entry.index,
                            monitor_value, entry.value));
+          seen_value[entry.ping % 4][entry.index] = monitor_value;
+          seen[entry.ping % 4][entry.index]       = 1'b1;
           if (monitor_launch - entry.capture > longint'(monitor_latency_max))
             monitor_latency_max = int'(monitor_launch - entry.capture);
         end
@@ -926,6 +978,7 @@
       REG_MAG_SHIFT:  return 16'h000f;
       REG_CFAR_ALPHA: return 16'h00ff;
       REG_CFAR_MIN:   return 16'hffff;
+      REG_SKIP_GUARD: return 16'h83ff;
       default:        return 16'h0000;
     endcase
   endfunction
@@ -1000,6 +1053,8 @@
     #($urandom_range(0, 8500) * 0.001);
     spi_frame({1'b0, address}, data, unused);
     shadow[address] = (shadow[address] & ~writable(address)) | (data & writable(address));
+    if (address == REG_SKIP_GUARD)
+      reference.skip_register = shadow[address];
   endtask
 
   task automatic spi_read(logic [6:0] address, output logic [15:0] data);
@@ -1015,7 +1070,7 @@
   endtask
 
   task automatic expect_configuration();
-    for (int a = REG_CTRL; a <= REG_CFAR_MIN; a++)
+    for (int a = REG_CTRL; a <= REG_SKIP_GUARD; a++)
       if (a != REG_STATUS)
         expect_register(7'(a), shadow[a]);
   endtask
@@ -1043,6 +1098,7 @@
     pings_done       = 0;
     nco_word         = NCO_DEFAULT;
     west_spacing     = 58;
+    ping_after_reset = 1'b1;
     reference.reset();
     shadow_reset();
   endfunction
@@ -1483,15 +1539,19 @@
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
@@ -1961,6 +2021,281 @@
   endtask
 
   // ==========================================================================
+  // Late change: template skip
+  // ==========================================================================
+
+  function automatic void ping_opened(int ping, plan_t plan);
+    seen_plan[ping % 4]  = plan;
+    seen_guard[ping % 4] = shadow[REG_SKIP_GUARD];
+    seen_kept[ping % 4]  = 0;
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
+  // SKIP_GUARD against rst_n and the SPI frame reset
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
+  endtask
+
+  // ==========================================================================
   // Test selection
   // ==========================================================================
 
@@ -1969,14 +2304,18 @@
 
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
 
@@ -2003,6 +2342,7 @@
 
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
