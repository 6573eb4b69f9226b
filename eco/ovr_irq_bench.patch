Metal-only change: testbench run of the overrange interrupt.

CTRL's writable bits become 0x00FE with OVR_IRQ_EN in bit 7. One run is
added, ovr_irq: host_irq from OVR with OVR_IRQ_EN alone, from DONE with
IRQ_EN alone and from both, each cause and each enable cleared (host_irq
low within 8 core cycles of edge 32, and steady while another cause
holds it), START written together with OVR_IRQ_EN, CTRL read back with
bit 7 set and clear, a write of 1 to STATUS.OVR swept over the core edge
that sets OVR (the core wins and host_irq stays high), rst_n alone for
the minimum 16 core cycles while host_irq is high and in the data phase
of a read, and accesses in the first core cycle after rst_n. Reads at 18
phases of SCK to the core clock exercise the assertion of ecr_spi that
read_addr holds for the two core edges before every load of read_hold;
the bench itself never reaches inside the design.

Applied by make ovr-src after the change's own patch.

diff -ruN -x __pycache__ -x '*.pyc' a/tb/frontage_ecr_tb.sv b/tb/frontage_ecr_tb.sv
--- a/tb/frontage_ecr_tb.sv
+++ b/tb/frontage_ecr_tb.sv
@@ -38,6 +38,7 @@
   localparam logic [15:0] CTRL_MAP_EN     = 16'h0010;
   localparam logic [15:0] CTRL_TPL_UPDATE = 16'h0020;
   localparam logic [15:0] CTRL_IRQ_EN     = 16'h0040;
+  localparam logic [15:0] CTRL_OVR_IRQ_EN = 16'h0080;
 
   localparam logic [15:0] STATUS_BUSY      = 16'h0001;
   localparam logic [15:0] STATUS_DONE      = 16'h0002;
@@ -963,6 +964,10 @@
   localparam real EDGE8_TIME  = 760.0;     // frame start to edge 8
 
   logic [15:0] shadow [0:127];
+
+  // Overrange interrupt: STATUS.DONE and STATUS.OVR as the bench expects
+  // them, the causes of host_irq beside the enables in shadow[REG_CTRL]
+  logic [15:0] irq_status = 16'h0000;
   logic [15:0] last_data;
   real         last_edge_time;
   real         edge8_time;
@@ -970,7 +975,7 @@
 
   function automatic logic [15:0] writable(logic [6:0] address);
     case (address)
-      REG_CTRL:       return 16'h007e;
+      REG_CTRL:       return 16'h00fe;
       REG_WIN_LEN:    return 16'h1fff;
       REG_TPL_SHIFT:  return 16'h0007;
       REG_NCO_LO:     return 16'hffff;
@@ -1099,6 +1104,7 @@
     nco_word         = NCO_DEFAULT;
     west_spacing     = 58;
     ping_after_reset = 1'b1;
+    irq_status       = 16'h0000;
     reference.reset();
     shadow_reset();
   endfunction
@@ -2296,6 +2302,393 @@
   endtask
 
   // ==========================================================================
+  // Metal-only change: overrange interrupt
+  // ==========================================================================
+
+  // host_irq is the registered level (STATUS.DONE and CTRL.IRQ_EN) or
+  // (STATUS.OVR and CTRL.OVR_IRQ_EN), from the bench's own image of both
+  // registers (irq_status and shadow[REG_CTRL])
+  function automatic logic irq_level();
+    return (irq_status[1] & shadow[REG_CTRL][6]) | (irq_status[3] & shadow[REG_CTRL][7]);
+  endfunction
+
+  // Every change of host_irq while rst_n is high, with the core edge that
+  // launched the last rise and the last fall
+  int     irq_changes    = 0;
+  longint irq_rise_cycle = 0;
+  longint irq_fall_cycle = 0;
+  logic   irq_seen       = 1'b0;
+
+  always @(negedge clk) begin
+    if (rst_n && host_irq !== irq_seen) begin
+      irq_changes++;
+      if (host_irq === 1'b1)
+        irq_rise_cycle = cycle;
+      else
+        irq_fall_cycle = cycle;
+    end
+    irq_seen = host_irq;
+  end
+
+  // An SPI write and its effect on host_irq. When it changes the modelled
+  // level, host_irq must move once, within 8 core cycles of edge 32
+  // (expect_irq_after_write); when it leaves the level, host_irq must not
+  // move at all, not even for one host_clk cycle.
+  task automatic irq_write(logic [6:0] address, logic [15:0] data, string what);
+    logic [15:0] unused;
+    logic        level_was;
+    logic        level_now;
+    int          changes;
+    level_was = irq_level();
+    if (host_irq !== level_was)
+      fail($sformatf("host_irq %b before %s, expected %b", host_irq, what, level_was));
+    changes = irq_changes;
+    #($urandom_range(0, 8500) * 0.001);
+    spi_frame({1'b0, address}, data, unused);
+    shadow[address] = (shadow[address] & ~writable(address)) | (data & writable(address));
+    if (address == REG_STATUS)
+      irq_status &= ~(data & (STATUS_DONE | STATUS_OVR));
+    level_now = irq_level();
+    if (level_now !== level_was) begin
+      expect_irq_after_write(level_now, what);
+      if (host_irq === level_now && irq_changes != changes + 1)
+        fail($sformatf("host_irq moved %0d times after %s, expected once", irq_changes - changes, what));
+    end else begin
+      while (cycle - last_edge_cycle < 12)
+        @(negedge clk);
+      if (irq_changes != changes || host_irq !== level_now)
+        fail($sformatf("host_irq moved after %s (%0d changes, now %b), but its level stays %b",
+                       what, irq_changes - changes, host_irq, level_now));
+    end
+  endtask
+
+  // After a cause is set at core edge `cause`: host_irq must have made the
+  // modelled change once, within 16 core cycles after that edge (the first
+  // host_clk rise after the status bit is set), or no change at all
+  int irq_latency_max = 0;
+
+  function automatic int check_irq_step(logic level_was, longint cause, int changes, string what);
+    logic level_now;
+    level_now = irq_level();
+    if (level_now === level_was) begin
+      if (irq_changes != changes || host_irq !== level_now)
+        fail($sformatf("host_irq moved at %s (%0d changes, now %b), but its level stays %b", what,
+                       irq_changes - changes, host_irq, level_now));
+      return irq_changes;
+    end
+    if (irq_changes != changes + 1 || host_irq !== level_now)
+      fail($sformatf("host_irq did not rise once within 16 core cycles after %s (%0d changes, now %b)", what,
+                     irq_changes - changes, host_irq));
+    else if (irq_rise_cycle <= cause)
+      fail($sformatf("host_irq rose %0d core cycles before %s", cause - irq_rise_cycle, what));
+    else begin
+      $display("INFO host_irq rose %0d core cycles after %s", irq_rise_cycle - cause, what);
+      if (int'(irq_rise_cycle - cause) > irq_latency_max)
+        irq_latency_max = int'(irq_rise_cycle - cause);
+    end
+    return irq_changes;
+  endfunction
+
+  // A listen-only ping of the WIN_LEN samples in the register (32 here) at
+  // four times the default sample rate, armed by a CTRL write of ctrl_value
+  // with START, with adc_ovr set on sample ovr_sample (-1 for none). OVR is
+  // set by the capture of that sample (edge 4 after its tick) and DONE after
+  // the detection frame; host_irq follows the modelled level of each.
+  task automatic irq_ping(int ovr_sample, logic [15:0] ctrl_value, string what);
+    plan_t  plan;
+    int     count;
+    int     target;
+    int     changes;
+    longint cause;
+    logic   level;
+    plan                  = listen_plan(32);
+    plan.overrange_sample = ovr_sample;
+    if (irq_status[1])
+      fail($sformatf("bench: %s armed with DONE still set", what));
+    level = irq_level();
+    if (host_irq !== level)
+      fail($sformatf("host_irq %b before %s, expected %b", host_irq, what, level));
+    changes = irq_changes;
+    count   = ping_number + 1;
+    target  = results_done + 1;
+    start_ping(plan, ctrl_value);
+    if (irq_level() !== level)
+      fail($sformatf("bench: the START write of %s changes the level of host_irq", what));
+    wait (ping_number >= count);
+    if (ovr_sample >= 0) begin
+      cause = ping_start_cycle + tick_edge(ovr_sample) + 4;
+      while (cycle <= cause + 16)
+        @(negedge clk);
+      irq_status |= STATUS_OVR;
+      changes = check_irq_step(level, cause, changes, $sformatf("the capture of the overrange sample of %s", what));
+      level   = irq_level();
+    end
+    wait_results(target, ping_limit(plan));
+    cause = slot_det_end[last_result_slot];
+    while (cycle <= cause + 16)
+      @(negedge clk);
+    irq_status |= STATUS_DONE;
+    changes = check_irq_step(level, cause, changes, $sformatf("the detection frame of %s", what));
+    expect_register(REG_STATUS, irq_status, $sformatf(" (STATUS after %s)", what));
+    overrange_seen = 1'b0;
+  endtask
+
+  // rst_n alone for exactly 16 core cycles, the specification's minimum. It
+  // falls a quarter cycle after the first falling core edge from
+  // exact_reset_time on, and so rises a quarter cycle after a falling edge.
+  real  exact_reset_time = 0.0;
+  int   exact_resets     = 0;
+  event exact_reset_request;
+
+  always @(exact_reset_request) begin
+    if (exact_reset_time > $realtime)
+      #(exact_reset_time - $realtime);
+    @(negedge clk);
+    #(period_ns / 4.0);
+    rst_n = 1'b0;
+    forget_traffic();
+    #(0.5);
+    if (host_irq !== 1'b0)
+      fail("host_irq still high 0.5 ns after rst_n fell");
+    #(16.0 * period_ns - 0.5);
+    rst_n = 1'b1;
+    exact_resets++;
+  end
+
+  // Reads whose SCK edge 8 falls at 18 phases of the core clock (sixteen
+  // steps of 1/16 cycle, and 1 ps either side of a rising edge), alternating
+  // between CTRL and CFAR_MIN, so that read_addr changes before every load
+  // of read_hold. ecr_spi's own assertion checks the crossing, and the
+  // data read is checked here.
+  task automatic read_phases();
+    real         phase;
+    int          lead;
+    logic [6:0]  address;
+    logic [15:0] value;
+    lead = int'($ceil(EDGE8_TIME / period_ns)) + 1;
+    for (int p = 0; p < 18; p++) begin
+      phase = (p < 16) ? real'(p) * period_ns / 16.0 : ((p == 16) ? 0.001 : period_ns - 0.001);
+      for (int r = 0; r < 2; r++) begin
+        address = r ? REG_CFAR_MIN : REG_CTRL;
+        @(posedge clk);
+        #(real'(lead) * period_ns + phase - EDGE8_TIME);
+        spi_frame({1'b1, address}, 16'($urandom), value);
+        if (value !== shadow[address])
+          fail($sformatf("register %02h reads %04h with SCK edge 8 %0.3f ns after a core edge, expected %04h",
+                         address, value, phase, shadow[address]));
+      end
+    end
+  endtask
+
+  task automatic run_ovr_irq();
+    plan_t       plan;
+    logic [15:0] base;
+    logic [15:0] both;
+    logic [15:0] value;
+    logic [15:0] unused;
+    int          outcome [17];
+    int          dipped  [17];
+    int          transitions;
+    int          last_set;
+    int          count;
+    int          earlier;
+    int          changes;
+    longint      capture;
+    longint      edge_cycle;
+    real         target;
+    real         start_time;
+    string       text;
+
+    chip_reset();
+    wait_init();
+    set_nco(4 * NCO_DEFAULT);
+    plan = listen_plan(32);
+    write_plan_registers(plan);
+    base = plan_ctrl(plan, 1'b0, 1'b0);
+    both = base | CTRL_IRQ_EN | CTRL_OVR_IRQ_EN;
+
+    // CTRL: reset value 0x0024, writable bits 0x00fe, bit 7 read back set and clear
+    expect_register(REG_CTRL, 16'h0024, " (reset value)");
+    spi_write(REG_CTRL, 16'hfffe);
+    expect_register(REG_CTRL, 16'h00fe, " (all ones written)");
+    spi_write(REG_CTRL, 16'hff80);
+    expect_register(REG_CTRL, 16'h0080, " (OVR_IRQ_EN alone)");
+    spi_write(REG_CTRL, 16'h007e);
+    expect_register(REG_CTRL, 16'h007e, " (all but OVR_IRQ_EN)");
+    irq_write(REG_CTRL, base, "the write of the ping bits");
+    if (host_irq !== 1'b0 || irq_changes != 0)
+      fail("host_irq moved with no cause set");
+
+    // OVR with OVR_IRQ_EN alone, written in the same frame as START
+    irq_ping(8, base | CTRL_OVR_IRQ_EN, "a ping armed by a write of START and OVR_IRQ_EN");
+    expect_register(REG_CTRL, base | CTRL_OVR_IRQ_EN, " (OVR_IRQ_EN written with START)");
+    irq_write(REG_CTRL, base, "the write that clears OVR_IRQ_EN while OVR is set");
+    expect_register(REG_STATUS, STATUS_DONE | STATUS_OVR, " (OVR stays set when OVR_IRQ_EN is cleared)");
+    irq_write(REG_CTRL, base | CTRL_OVR_IRQ_EN, "the write that sets OVR_IRQ_EN while OVR is set");
+    irq_write(REG_STATUS, STATUS_OVR, "the write of 1 to STATUS.OVR (DONE set, IRQ_EN clear)");
+    irq_write(REG_STATUS, STATUS_DONE, "the write of 1 to STATUS.DONE with IRQ_EN clear");
+
+    // OVR with neither enable, then DONE with IRQ_EN while OVR stays set
+    irq_ping(8, base, "an overrange ping with neither enable");
+    irq_write(REG_CTRL, base | CTRL_IRQ_EN, "the write that sets IRQ_EN while DONE and OVR are set");
+    irq_write(REG_STATUS, STATUS_DONE, "the write of 1 to STATUS.DONE with OVR set and OVR_IRQ_EN clear");
+    irq_write(REG_STATUS, STATUS_OVR, "the write of 1 to STATUS.OVR with OVR_IRQ_EN clear");
+
+    // DONE with IRQ_EN alone: an overrange sample does not raise host_irq
+    irq_ping(8, base | CTRL_IRQ_EN, "an overrange ping with IRQ_EN alone");
+    irq_write(REG_CTRL, base, "the write that clears IRQ_EN");
+    irq_write(REG_CTRL, base | CTRL_IRQ_EN, "the write that sets IRQ_EN again");
+    irq_write(REG_STATUS, STATUS_DONE, "the write of 1 to STATUS.DONE (IRQ_EN alone)");
+    irq_write(REG_STATUS, STATUS_OVR, "the write of 1 to STATUS.OVR (IRQ_EN alone)");
+
+    // Both causes and both enables, cleared in either order
+    irq_ping(8, both, "an overrange ping with both enables");
+    irq_write(REG_STATUS, STATUS_DONE, "the write of 1 to STATUS.DONE while OVR holds host_irq");
+    irq_write(REG_STATUS, STATUS_OVR, "the write of 1 to STATUS.OVR that removes the last cause");
+    irq_ping(8, both, "a second overrange ping with both enables");
+    irq_write(REG_STATUS, STATUS_OVR, "the write of 1 to STATUS.OVR while DONE holds host_irq");
+    irq_write(REG_STATUS, STATUS_DONE, "the write of 1 to STATUS.DONE that removes the last cause");
+
+    // Both causes, the enables cleared one at a time, then both status bits in one write
+    irq_ping(8, both, "a third overrange ping with both enables");
+    irq_write(REG_CTRL, base | CTRL_IRQ_EN, "the write that clears OVR_IRQ_EN while DONE and IRQ_EN hold");
+    irq_write(REG_CTRL, base | CTRL_OVR_IRQ_EN, "the write that swaps IRQ_EN for OVR_IRQ_EN");
+    irq_write(REG_CTRL, base, "the write that clears both enables");
+    expect_register(REG_STATUS, STATUS_DONE | STATUS_OVR, " (causes kept with both enables clear)");
+    irq_write(REG_CTRL, both, "the write that sets both enables");
+    expect_register(REG_CTRL, both, " (both enables)");
+    irq_write(REG_STATUS, STATUS_DONE | STATUS_OVR, "the write of 1 to STATUS.DONE and STATUS.OVR");
+
+    // DONE alone does not raise host_irq through OVR_IRQ_EN
+    irq_ping(-1, base | CTRL_OVR_IRQ_EN, "a ping without overrange and OVR_IRQ_EN alone");
+    irq_write(REG_STATUS, STATUS_DONE, "the write of 1 to STATUS.DONE (OVR_IRQ_EN alone)");
+
+    // A write of 1 to STATUS.OVR with edge 32 swept over the core edge at
+    // which sample 31 sets OVR again; sample 15 has set it already, so
+    // host_irq is high when the frame starts. While the clear lands first
+    // OVR is set again, and once it lands after, OVR and host_irq clear.
+    // In the cycle in which both meet the core wins: OVR stays set and
+    // host_irq stays high, so at the last offset that leaves OVR set
+    // host_irq must not have fallen at all.
+    plan                  = listen_plan(40);
+    plan.overrange_period = 16;
+    write_plan_registers(plan);
+    irq_write(REG_CTRL, base | CTRL_OVR_IRQ_EN, "the write of OVR_IRQ_EN before the sweep");
+    transitions = 0;
+    for (int d = -8; d <= 8; d++) begin
+      count   = ping_number + 1;
+      earlier = results_done;
+      start_ping(plan, base | CTRL_OVR_IRQ_EN);
+      wait (ping_number >= count && ping_start_time > last_edge_time);
+      capture = tick_edge(31) + 4;
+      target  = ping_start_time + real'(capture + d) * period_ns + period_ns / 4.0;
+      #(target - EDGE32_TIME - $realtime);
+      if (host_irq !== 1'b1)
+        fail($sformatf("host_irq low after the first overrange sample (offset %0d)", d));
+      changes = irq_changes;
+      spi_frame({1'b0, REG_STATUS}, STATUS_OVR, unused);
+      edge_cycle = last_edge_cycle;
+      wait_results(earlier + 1, ping_limit(plan));
+      while (cycle <= ping_start_cycle + capture + 16 || cycle - edge_cycle < 12)
+        @(negedge clk);
+      spi_read(REG_STATUS, value);
+      outcome[d + 8] = int'(value[3]);
+      dipped[d + 8]  = (value[3] && irq_changes != changes) ? 1 : 0;
+      if (value[3] && host_irq !== 1'b1)
+        fail($sformatf("OVR set but host_irq low (offset %0d)", d));
+      if (!value[3]) begin
+        if (host_irq !== 1'b0 || irq_changes != changes + 1)
+          fail($sformatf("OVR cleared, host_irq %b after %0d changes (offset %0d)", host_irq, irq_changes - changes,
+                         d));
+        else if (irq_fall_cycle - edge_cycle > 8 || irq_fall_cycle - edge_cycle < 3)
+          fail($sformatf("host_irq fell %0d core cycles after edge 32 of the write of 1 to STATUS.OVR (3 to 8)",
+                         irq_fall_cycle - edge_cycle));
+      end
+      if (d > -8 && outcome[d + 8] != outcome[d + 7])
+        transitions++;
+      irq_status = value & (STATUS_DONE | STATUS_OVR);
+      irq_write(REG_STATUS, STATUS_DONE | STATUS_OVR, $sformatf("the clear after offset %0d", d));
+      overrange_seen = 1'b0;
+    end
+    text     = "";
+    last_set = -1;
+    for (int i = 0; i < 17; i++) begin
+      text = {text, $sformatf("%0d%s ", outcome[i], dipped[i] ? "v" : "")};
+      if (outcome[i] != 0)
+        last_set = i;
+    end
+    $display("INFO OVR set by the core against a write of 1 with OVR_IRQ_EN set, offsets -8 to 8 (v: host_irq fell): %s",
+             text);
+    if (outcome[0] != 1 || outcome[16] != 0 || transitions != 1)
+      fail("OVR against a write of 1: the bit must stay set while the clear lands first and clear once it lands after");
+    else if (dipped[last_set] != 0)
+      fail($sformatf("the write of 1 to STATUS.OVR in the core cycle that sets OVR (offset %0d) made host_irq fall",
+                     last_set - 8));
+
+    // rst_n alone for 16 core cycles while host_irq is high, then a read of
+    // CTRL in the first core cycle after it
+    plan = listen_plan(32);
+    write_plan_registers(plan);
+    irq_ping(8, both, "the ping before rst_n");
+    chip_reset(16);
+    spi_frame({1'b1, REG_CTRL}, 16'h0000, value);
+    if (value !== 16'h0024)
+      fail($sformatf("CTRL read in the first core cycle after rst_n: %04h, expected 0024", value));
+    spi_read(REG_STATUS, value);
+    if ((value & ~STATUS_INIT_BUSY) !== 16'h0000)
+      fail($sformatf("STATUS after rst_n reads %04h, expected 0004 or 0000", value));
+    if (host_irq !== 1'b0 || irq_seen !== 1'b0)
+      fail("host_irq high after rst_n");
+    wait_init_end();
+
+    // rst_n alone for 16 core cycles in the read data phase of a CTRL read
+    // while host_irq is high: the bits launched before rst_n are CTRL's, and
+    // spi_miso is 0 from rst_n on (bit 7 comes on edge 25, rst_n falls after edge 27)
+    set_nco(4 * NCO_DEFAULT);
+    write_plan_registers(plan);
+    irq_ping(8, both, "the ping before rst_n in a read");
+    irq_write(REG_STATUS, STATUS_DONE, "the write of 1 to STATUS.DONE before the read");
+    value              = shadow[REG_CTRL];
+    count              = exact_resets + 1;
+    start_time         = $realtime + 5.0;
+    exact_reset_time   = start_time + 10.0 + SCK_HALF + 26.0 * 2.0 * SCK_HALF + 20.0;
+    -> exact_reset_request;
+    #(start_time - $realtime);
+    spi_frame({1'b1, REG_CTRL}, 16'h0000, unused);
+    wait (exact_resets >= count);
+    if (unused !== {value[15:5], 5'b00000})
+      fail($sformatf("CTRL read cut by rst_n after edge 27: %04h, expected %04h", unused, {value[15:5], 5'b00000}));
+    expect_register(REG_CTRL, 16'h0024, " (after rst_n in a read)");
+    spi_read(REG_STATUS, value);
+    if ((value & ~STATUS_INIT_BUSY) !== 16'h0000)
+      fail($sformatf("STATUS after rst_n in a read reads %04h, expected 0004 or 0000", value));
+    if (host_irq !== 1'b0 || irq_seen !== 1'b0)
+      fail("host_irq high after rst_n in a read");
+    wait_init_end();
+
+    // rst_n alone, then a write of OVR_IRQ_EN in the first core cycle after
+    // it: served normally, so the next overrange ping raises host_irq
+    chip_reset(16);
+    spi_frame({1'b0, REG_CTRL}, base | CTRL_OVR_IRQ_EN, unused);
+    shadow[REG_CTRL] = base | CTRL_OVR_IRQ_EN;
+    expect_register(REG_CTRL, base | CTRL_OVR_IRQ_EN, " (written in the first core cycle after rst_n)");
+    if (host_irq !== 1'b0)
+      fail("host_irq high after rst_n with OVR_IRQ_EN written");
+    wait_init_end();
+    set_nco(4 * NCO_DEFAULT);
+    write_plan_registers(plan);
+    irq_ping(8, base | CTRL_OVR_IRQ_EN, "the overrange ping after the write in the first cycle");
+    irq_write(REG_STATUS, STATUS_DONE | STATUS_OVR, "the last write of 1 to STATUS.DONE and STATUS.OVR");
+
+    // read_addr against the load of read_hold, at 18 phases
+    spi_write(REG_CFAR_MIN, 16'h5a3c);
+    read_phases();
+    $display("INFO host_irq rose at most %0d core cycles after its cause", irq_latency_max);
+    set_nco(NCO_DEFAULT);
+    expect_configuration();
+  endtask
+
+  // ==========================================================================
   // Test selection
   // ==========================================================================
 
@@ -2315,6 +2708,7 @@
       "eco_bounds": run_stationary("eco_bounds");
       "eco_far":    run_stationary("eco_far");
       "eco_guard":  run_skip_register();
+      "ovr_irq":    run_ovr_irq();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
@@ -2349,6 +2743,7 @@
       "workload": watchdog_ns = 30.0e6;
       "reflect":  watchdog_ns = 30.0e6;
       "short":    watchdog_ns = 30.0e6;
+      "ovr_irq":  watchdog_ns = 5.0e6;
       default:    watchdog_ns = 20.0e6;
     endcase
     $display("INFO test %s, core clock %0.3f ns, %0d lanes", test_name, period_ns, LANES);
