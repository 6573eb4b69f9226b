// ============================================================================
// ecr_tb_pin_checks.sv : port timing assertions of the multicycle paths
// ============================================================================

module ecr_tb_pin_checks (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       adc_clk,
  input  logic       tx_p,
  input  logic       tx_n,
  input  logic       tx_en,
  input  logic [7:0] host_data,
  input  logic       host_valid,
  input  logic       host_frame,
  input  logic       host_irq,
  input  logic       host_clk,
  input  logic       spi_miso,
  input  logic       test_mode,
  input  int         west_spacing,
  output int         errors
);

  // Every check samples at the falling core edge, half a cycle clear of the
  // rising edge that launches the outputs, so no check races the design.

  int   cycles_since [4];
  logic west_last    [4];
  logic west_now     [4];
  logic adc_clk_last;
  logic host_clk_last;
  logic [11:0] east_last;
  logic [11:0] east_now;
  int   release_edges;
  bit   host_started;

  initial begin
    errors = 0;
    foreach (cycles_since[i])
      cycles_since[i] = 1 << 30;
    release_edges = 0;
    host_started  = 1'b0;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 50)
      $display("BENCH FAIL %0.2f ns: %s", $realtime, text);
  endfunction

  // ==========================================================================
  // West and south outputs
  // ==========================================================================

  string west_name [4] = '{"adc_clk", "tx_p", "tx_n", "tx_en"};

  always @(negedge clk) begin
    west_now[0] = adc_clk;
    west_now[1] = tx_p;
    west_now[2] = tx_n;
    west_now[3] = tx_en;
    if (!rst_n) begin
      foreach (cycles_since[i])
        cycles_since[i] = 1 << 30;
      assert (!tx_p && !tx_n && !tx_en && !adc_clk)
      else fail("adc_clk or a transmit pin high while rst_n is low");
      assert (spi_miso === 1'b0)
      else fail("spi_miso high while rst_n is low");
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (cycles_since[i] < (1 << 30))
          cycles_since[i]++;
        if (west_now[i] !== west_last[i]) begin
          assert (cycles_since[i] >= west_spacing)
          else fail($sformatf("%s changed %0d core cycles after its previous change (at least %0d)",
                              west_name[i], cycles_since[i], west_spacing));
          cycles_since[i] = 0;
        end
      end

      // Transmit pins move only on the edge that raises adc_clk
      if ({tx_p, tx_n, tx_en} !== {west_last[1], west_last[2], west_last[3]} && release_edges > 3)
        assert (adc_clk && !adc_clk_last)
        else fail("tx_p, tx_n or tx_en changed on an edge where adc_clk did not rise");

      assert (!(tx_p && tx_n))
      else fail("tx_p and tx_n both high");
      assert (tx_en || (!tx_p && !tx_n))
      else fail("tx_p or tx_n high while tx_en is low");
    end
    foreach (west_now[i])
      west_last[i] = west_now[i];
    adc_clk_last = adc_clk;
  end

  // ==========================================================================
  // Outputs when rst_n falls
  // ==========================================================================

  // Every output register clears at once, before any core edge, and the
  // clock may stand still for the whole pulse, so the per-edge state starts
  // over here. The power-on reset is left out: from a random start the core's
  // reset can already be low, and then it acts only at the first core edge.
  int resets_seen = 0;

  always @(negedge rst_n) begin
    resets_seen++;
    #(0.5);
    if (!rst_n && resets_seen > 1) begin
      assert (!adc_clk && !tx_p && !tx_n && !tx_en)
      else fail("adc_clk or a transmit pin still high 0.5 ns after rst_n fell");
      assert (host_valid === 1'b0 && host_frame === 1'b0 && host_data === 8'h00 && host_irq === 1'b0 &&
              host_clk === 1'b0)
      else fail($sformatf("host bus not idle 0.5 ns after rst_n fell (valid %b frame %b data %02h irq %b clk %b)",
                          host_valid, host_frame, host_data, host_irq, host_clk));
      assert (spi_miso === 1'b0)
      else fail("spi_miso still high 0.5 ns after rst_n fell");
    end
    if (!rst_n) begin
      foreach (cycles_since[i])
        cycles_since[i] = 1 << 30;
      west_last[0]  = adc_clk;
      west_last[1]  = tx_p;
      west_last[2]  = tx_n;
      west_last[3]  = tx_en;
      adc_clk_last  = adc_clk;
      east_last     = {host_data, host_valid, host_frame, host_irq, host_clk};
      host_clk_last = host_clk;
      host_started  = 1'b0;
      release_edges = 0;
    end
  end

  // ==========================================================================
  // East outputs
  // ==========================================================================

  // Core edges since rst_n rose; the bench moves rst_n away from clock edges
  always @(posedge clk) begin
    if (!rst_n)
      release_edges = 0;
    else if (release_edges < 1000)
      release_edges++;
  end

  always @(negedge clk) begin
    east_now = {host_data, host_valid, host_frame, host_irq, host_clk};
    if (!rst_n) begin
      host_started  = 1'b0;
      assert (host_valid === 1'b0 && host_frame === 1'b0 && host_data === 8'h00 && host_irq === 1'b0)
      else fail($sformatf("host bus not idle while rst_n is low (valid %b frame %b data %02h irq %b)",
                          host_valid, host_frame, host_data, host_irq));
      assert (host_clk === 1'b0)
      else fail("host_clk not low while rst_n is low");
    end else begin

      // Forwarded clock: first rise on the third core edge after rst_n rises
      // (two synchronizer stages, then the divider), or on the first in
      // test_mode, where rst_n bypasses the synchronizer; then every second edge
      if (!host_started) begin
        if (release_edges < (test_mode ? 1 : 3)) begin
          assert (host_clk === 1'b0)
          else fail($sformatf("host_clk rose on core edge %0d after rst_n rose (expected edge %0d)", release_edges,
                              test_mode ? 1 : 3));
          assert (host_valid === 1'b0)
          else fail("host byte sent while the core is still in reset");
        end else begin
          assert (host_clk === 1'b1)
          else fail($sformatf("host_clk not running on core edge %0d after rst_n rose", release_edges));
          host_started = 1'b1;
        end
      end else begin
        assert (host_clk !== host_clk_last)
        else fail("host_clk is not core_clk / 2");
        assert (east_now[11:1] === east_last[11:1] || (host_clk && !host_clk_last))
        else fail($sformatf("east outputs changed on a core edge where host_clk did not rise (%03h -> %03h)",
                            east_last[11:1], east_now[11:1]));
      end
      assert (!host_frame || host_valid)
      else fail("host_frame high without host_valid");
      assert (host_valid || (!host_frame && host_data === 8'h00))
      else fail($sformatf("idle host bus carries data %02h", host_data));
      assert (!$isunknown(east_now))
      else fail("unknown value on an east output");
    end
    east_last     = east_now;
    host_clk_last = host_clk;
  end

endmodule
