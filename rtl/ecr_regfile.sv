// ============================================================================
// ecr_regfile.sv : control and status registers
// ============================================================================

module ecr_regfile
  import ecr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Access from the SPI crossing
  input  logic        wr,
  input  logic [6:0]  wr_addr,
  input  logic [15:0] wr_data,
  input  logic [6:0]  rd_addr,
  output logic [15:0] rd_data,

  // Control
  output logic        start,
  output logic        ctrl_continuous,
  output logic        ctrl_tx_en,
  output logic        ctrl_mon_en,
  output logic        ctrl_map_en,
  output logic        ctrl_tpl_update_en,
  output logic        ctrl_irq_en,
  output logic [12:0] win_len,
  output logic [2:0]  tpl_shift,
  output logic [31:0] nco_freq,
  output logic [3:0]  mag_shift,
  output logic [7:0]  cfar_alpha,
  output logic [15:0] cfar_min,

  // Status
  input  logic        busy,
  input  logic        init_busy,
  input  logic        done_set,
  input  logic        ovr_set,
  input  logic        det_ovf,
  input  logic [10:0] n_bins,
  input  logic [4:0]  det_kept,
  input  logic [7:0]  det_total,
  input  logic [15:0] pass_cycles,
  input  logic [31:0] detect_cycles,
  input  logic [DET_ENTRIES*29-1:0] det_list,
  output logic        status_done
);

  // --------------------------------------------------------------------------
  // Address map
  // --------------------------------------------------------------------------

  localparam logic [6:0] ADDR_ID            = 7'h00;
  localparam logic [6:0] ADDR_CTRL          = 7'h01;
  localparam logic [6:0] ADDR_STATUS        = 7'h02;
  localparam logic [6:0] ADDR_WIN_LEN       = 7'h03;
  localparam logic [6:0] ADDR_TPL_SHIFT     = 7'h04;
  localparam logic [6:0] ADDR_NCO_FREQ_LO   = 7'h05;
  localparam logic [6:0] ADDR_NCO_FREQ_HI   = 7'h06;
  localparam logic [6:0] ADDR_MAG_SHIFT     = 7'h07;
  localparam logic [6:0] ADDR_CFAR_ALPHA    = 7'h08;
  localparam logic [6:0] ADDR_CFAR_MIN      = 7'h09;
  localparam logic [6:0] ADDR_N_BINS        = 7'h10;
  localparam logic [6:0] ADDR_DET_COUNT     = 7'h11;
  localparam logic [6:0] ADDR_PING_COUNT    = 7'h12;
  localparam logic [6:0] ADDR_PASS_CYCLES   = 7'h13;
  localparam logic [6:0] ADDR_DETECT_LO     = 7'h14;
  localparam logic [6:0] ADDR_DETECT_HI     = 7'h15;

  localparam logic [15:0] CHIP_ID = 16'hec01;

  // --------------------------------------------------------------------------
  // Writable registers
  // --------------------------------------------------------------------------

  logic        status_ovr;
  logic [15:0] ping_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= wr & (wr_addr == ADDR_CTRL) & wr_data[0];
    end
  end

  // Configuration registers, clocked only in the cycle of a write
  logic        continuous_next;
  logic        tx_en_next;
  logic        mon_en_next;
  logic        map_en_next;
  logic        tpl_update_en_next;
  logic        irq_en_next;
  logic [12:0] win_len_next;
  logic [2:0]  tpl_shift_next;
  logic [31:0] nco_freq_next;
  logic [3:0]  mag_shift_next;
  logic [7:0]  cfar_alpha_next;
  logic [15:0] cfar_min_next;
  logic        config_clk;

  always_comb begin
    continuous_next    = ctrl_continuous;
    tx_en_next         = ctrl_tx_en;
    mon_en_next        = ctrl_mon_en;
    map_en_next        = ctrl_map_en;
    tpl_update_en_next = ctrl_tpl_update_en;
    irq_en_next        = ctrl_irq_en;
    win_len_next       = win_len;
    tpl_shift_next     = tpl_shift;
    nco_freq_next      = nco_freq;
    mag_shift_next     = mag_shift;
    cfar_alpha_next    = cfar_alpha;
    cfar_min_next      = cfar_min;
    if (wr) begin
      case (wr_addr)
        ADDR_CTRL: begin
          continuous_next    = wr_data[1];
          tx_en_next         = wr_data[2];
          mon_en_next        = wr_data[3];
          map_en_next        = wr_data[4];
          tpl_update_en_next = wr_data[5];
          irq_en_next        = wr_data[6];
        end
        ADDR_WIN_LEN:     win_len_next         = wr_data[12:0];
        ADDR_TPL_SHIFT:   tpl_shift_next       = wr_data[2:0];
        ADDR_NCO_FREQ_LO: nco_freq_next[15:0]  = wr_data;
        ADDR_NCO_FREQ_HI: nco_freq_next[31:16] = wr_data;
        ADDR_MAG_SHIFT:   mag_shift_next       = wr_data[3:0];
        ADDR_CFAR_ALPHA:  cfar_alpha_next      = wr_data[7:0];
        ADDR_CFAR_MIN:    cfar_min_next        = wr_data;
        default: ;
      endcase
    end
  end

  // Every gate here also opens while rst_n is low. In simulation a flop
  // behind a closed gate is reset only by a falling edge of rst_n, and the
  // core reset can start low at power-on with no such edge.
  ecr_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (wr | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_continuous    <= 1'b0;
      ctrl_tx_en         <= 1'b1;
      ctrl_mon_en        <= 1'b0;
      ctrl_map_en        <= 1'b0;
      ctrl_tpl_update_en <= 1'b1;
      ctrl_irq_en        <= 1'b0;
      win_len            <= 13'd6144;
      tpl_shift          <= 3'd7;
      nco_freq           <= 32'h022d_c0d1;
      mag_shift          <= 4'd8;
      cfar_alpha         <= 8'h40;
      cfar_min           <= 16'h0100;
    end else begin
      ctrl_continuous    <= continuous_next;
      ctrl_tx_en         <= tx_en_next;
      ctrl_mon_en        <= mon_en_next;
      ctrl_map_en        <= map_en_next;
      ctrl_tpl_update_en <= tpl_update_en_next;
      ctrl_irq_en        <= irq_en_next;
      win_len            <= win_len_next;
      tpl_shift          <= tpl_shift_next;
      nco_freq           <= nco_freq_next;
      mag_shift          <= mag_shift_next;
      cfar_alpha         <= cfar_alpha_next;
      cfar_min           <= cfar_min_next;
    end
  end

  config_hold: assert property (@(posedge clk) disable iff (!rst_n) !wr |->
      {continuous_next, tx_en_next, mon_en_next, map_en_next, tpl_update_en_next, irq_en_next, win_len_next,
       tpl_shift_next, nco_freq_next, mag_shift_next, cfar_alpha_next, cfar_min_next}
      == {ctrl_continuous, ctrl_tx_en, ctrl_mon_en, ctrl_map_en, ctrl_tpl_update_en, ctrl_irq_en, win_len,
          tpl_shift, nco_freq, mag_shift, cfar_alpha, cfar_min})
    else $error("configuration registers would change while their gate is closed");

  // --------------------------------------------------------------------------
  // Sticky status and ping count
  // --------------------------------------------------------------------------

  logic clear_done;
  logic clear_ovr;

  assign clear_done = wr & (wr_addr == ADDR_STATUS) & wr_data[1];
  assign clear_ovr  = wr & (wr_addr == ADDR_STATUS) & wr_data[3];

  // A core event in the same cycle wins over the write-one-to-clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_done <= 1'b0;
      status_ovr  <= 1'b0;
    end else begin
      if (done_set) begin
        status_done <= 1'b1;
      end else if (clear_done) begin
        status_done <= 1'b0;
      end
      if (ovr_set) begin
        status_ovr <= 1'b1;
      end else if (clear_ovr) begin
        status_ovr <= 1'b0;
      end
    end
  end

  // Ping count
  logic [15:0] ping_count_next;
  logic        count_clk;

  assign ping_count_next = done_set ? ping_count + 16'd1 : ping_count;

  ecr_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (done_set | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      ping_count <= 16'd0;
    end else begin
      ping_count <= ping_count_next;
    end
  end

  count_hold: assert property (@(posedge clk) disable iff (!rst_n) !done_set |-> ping_count_next == ping_count)
    else $error("ping count would change while its gate is closed");

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------

  logic [3:0]  det_index;
  logic [28:0] det_entry;
  logic        det_present;

  assign det_index   = rd_addr[4:1];
  assign det_entry   = det_list[29*det_index +: 29];
  assign det_present = ({1'b0, det_index} < det_kept);

  always_comb begin
    rd_data = 16'd0;
    if (rd_addr[6:5] == 2'b01) begin
      if (det_present && rd_addr[0]) begin
        rd_data = det_entry[15:0];
      end else if (det_present) begin
        rd_data = {1'b0, det_entry[28:26], 2'b00, det_entry[25:16]};
      end
    end else begin
      case (rd_addr)
        ADDR_ID:          rd_data = CHIP_ID;
        ADDR_CTRL:        rd_data = {9'd0, ctrl_irq_en, ctrl_tpl_update_en, ctrl_map_en, ctrl_mon_en, ctrl_tx_en, ctrl_continuous, 1'b0};
        ADDR_STATUS:      rd_data = {11'd0, det_ovf, status_ovr, init_busy, status_done, busy};
        ADDR_WIN_LEN:     rd_data = {3'd0, win_len};
        ADDR_TPL_SHIFT:   rd_data = {13'd0, tpl_shift};
        ADDR_NCO_FREQ_LO: rd_data = nco_freq[15:0];
        ADDR_NCO_FREQ_HI: rd_data = nco_freq[31:16];
        ADDR_MAG_SHIFT:   rd_data = {12'd0, mag_shift};
        ADDR_CFAR_ALPHA:  rd_data = {8'd0, cfar_alpha};
        ADDR_CFAR_MIN:    rd_data = cfar_min;
        ADDR_N_BINS:      rd_data = {5'd0, n_bins};
        ADDR_DET_COUNT:   rd_data = {det_total, 3'd0, det_kept};
        ADDR_PING_COUNT:  rd_data = ping_count;
        ADDR_PASS_CYCLES: rd_data = pass_cycles;
        ADDR_DETECT_LO:   rd_data = detect_cycles[15:0];
        ADDR_DETECT_HI:   rd_data = detect_cycles[31:16];
        default:          rd_data = 16'd0;
      endcase
    end
  end

endmodule
