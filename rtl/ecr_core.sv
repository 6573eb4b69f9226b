// ============================================================================
// ecr_core.sv : receiver core, units and memories
// ============================================================================

module ecr_core
  import ecr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // West
  input  logic [11:0] adc_data,
  input  logic        adc_ovr,
  output logic        adc_clk,

  // South
  output logic        tx_p,
  output logic        tx_n,
  output logic        tx_en,

  // East
  output logic [7:0]  host_data,
  output logic        host_valid,
  output logic        host_frame,
  output logic        host_irq,
  output logic        host_clk,

  // North
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso
);

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic core_rst_n;

  ecr_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  logic        reg_wr;
  logic [6:0]  reg_wr_addr;
  logic [15:0] reg_wr_data;
  logic [6:0]  reg_rd_addr;
  logic [15:0] reg_rd_data;

  logic        start;
  logic        ctrl_continuous;
  logic        ctrl_tx_en;
  logic        ctrl_mon_en;
  logic        ctrl_map_en;
  logic        ctrl_tpl_update_en;
  logic        ctrl_irq_en;
  logic [12:0] win_len;
  logic [2:0]  tpl_shift;
  logic [31:0] nco_freq;
  logic [3:0]  mag_shift;
  logic [7:0]  cfar_alpha;
  logic [15:0] cfar_min;
  logic        status_done;

  logic        cfg_tx_en;
  logic        cfg_mon_en;
  logic        cfg_tpl_update_en;
  logic [12:0] cfg_win_len;
  logic [2:0]  cfg_tpl_shift;
  logic [3:0]  cfg_mag_shift;
  logic [7:0]  cfg_cfar_alpha;
  logic [15:0] cfg_cfar_min;
  logic [10:0] n_bins;

  logic        busy;
  logic        done_set;
  logic        init_busy;
  logic        ovr_event;
  logic [15:0] pass_cycles;
  logic [31:0] detect_cycles;

  logic        tick_next;
  logic        tick;
  logic        ping_start;
  logic        window_done;
  logic        tx_busy;

  logic        pass_start;
  logic [2:0]  pass_hyp;
  logic [10:0] pass_l0;
  logic        read_first;
  logic        pass_done;

  logic        cfar_start;
  logic        cfar_done;
  logic [4:0]  det_kept;
  logic [7:0]  det_total;
  logic        det_ovf;
  logic [DET_ENTRIES*29-1:0] det_list;

  logic        det_start;
  logic        det_done;
  logic        map_start;
  logic        map_start_next;
  logic        map_busy;

  ecr_spi u_spi (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .reg_wr      (reg_wr),
    .reg_wr_addr (reg_wr_addr),
    .reg_wr_data (reg_wr_data),
    .reg_rd_addr (reg_rd_addr),
    .reg_rd_data (reg_rd_data),
    .pad_rst_n   (rst_n),
    .test_mode   (test_mode),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso)
  );

  ecr_regfile u_regfile (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .wr                 (reg_wr),
    .wr_addr            (reg_wr_addr),
    .wr_data            (reg_wr_data),
    .rd_addr            (reg_rd_addr),
    .rd_data            (reg_rd_data),
    .start              (start),
    .ctrl_continuous    (ctrl_continuous),
    .ctrl_tx_en         (ctrl_tx_en),
    .ctrl_mon_en        (ctrl_mon_en),
    .ctrl_map_en        (ctrl_map_en),
    .ctrl_tpl_update_en (ctrl_tpl_update_en),
    .ctrl_irq_en        (ctrl_irq_en),
    .win_len            (win_len),
    .tpl_shift          (tpl_shift),
    .nco_freq           (nco_freq),
    .mag_shift          (mag_shift),
    .cfar_alpha         (cfar_alpha),
    .cfar_min           (cfar_min),
    .busy               (busy),
    .init_busy          (init_busy),
    .done_set           (done_set),
    .ovr_set            (ovr_event),
    .det_ovf            (det_ovf),
    .n_bins             (n_bins),
    .det_kept           (det_kept),
    .det_total          (det_total),
    .pass_cycles        (pass_cycles),
    .detect_cycles      (detect_cycles),
    .det_list           (det_list),
    .status_done        (status_done)
  );

  ecr_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .start              (start),
    .init_busy          (init_busy),
    .ctrl_continuous    (ctrl_continuous),
    .ctrl_tx_en         (ctrl_tx_en),
    .ctrl_mon_en        (ctrl_mon_en),
    .ctrl_map_en        (ctrl_map_en),
    .ctrl_tpl_update_en (ctrl_tpl_update_en),
    .win_len            (win_len),
    .tpl_shift          (tpl_shift),
    .mag_shift          (mag_shift),
    .cfar_alpha         (cfar_alpha),
    .cfar_min           (cfar_min),
    .cfg_tx_en          (cfg_tx_en),
    .cfg_mon_en         (cfg_mon_en),
    .cfg_tpl_update_en  (cfg_tpl_update_en),
    .cfg_win_len        (cfg_win_len),
    .cfg_tpl_shift      (cfg_tpl_shift),
    .cfg_mag_shift      (cfg_mag_shift),
    .cfg_cfar_alpha     (cfg_cfar_alpha),
    .cfg_cfar_min       (cfg_cfar_min),
    .n_bins             (n_bins),
    .tick_next          (tick_next),
    .ping_start         (ping_start),
    .window_done        (window_done),
    .tx_busy            (tx_busy),
    .pass_start         (pass_start),
    .pass_hyp           (pass_hyp),
    .pass_l0            (pass_l0),
    .read_first         (read_first),
    .pass_done          (pass_done),
    .cfar_start         (cfar_start),
    .cfar_done          (cfar_done),
    .det_start          (det_start),
    .det_done           (det_done),
    .map_start          (map_start),
    .map_start_next     (map_start_next),
    .map_busy           (map_busy),
    .busy               (busy),
    .done_set           (done_set),
    .pass_cycles        (pass_cycles),
    .detect_cycles      (detect_cycles)
  );

  // ==========================================================================
  // West strip: NCO, transmit and capture
  // ==========================================================================

  ecr_nco u_nco (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .freq       (nco_freq),
    .phase_load (ping_start),
    .tick_next  (tick_next),
    .tick       (tick),
    .adc_clk    (adc_clk)
  );

  ecr_tx u_tx (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .tick_next  (tick_next),
    .ping_start (ping_start),
    .tx_enable  (cfg_tx_en),
    .tx_busy    (tx_busy),
    .tx_p       (tx_p),
    .tx_n       (tx_n),
    .tx_en      (tx_en)
  );

  logic [2:0]   tpl_en;
  logic         tpl_write;
  logic [8:0]   tpl_addr;
  logic [63:0]  tpl_wdata;
  logic [63:0]  tpl_wmask;
  logic [191:0] tpl_rdata;

  logic [2:0]   cap_win_en;
  logic [8:0]   cap_win_addr;
  logic [15:0]  cap_win_data;
  logic [3:0]   cap_win_lanes;

  logic         cap_mon_valid;
  logic [4:0]   cap_mon_index;
  logic [15:0]  cap_mon_data;

  ecr_capture u_capture (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .tick          (tick),
    .ping_start    (ping_start),
    .win_len       (cfg_win_len),
    .tpl_shift     (cfg_tpl_shift),
    .tpl_update_en (cfg_tpl_update_en),
    .mon_en        (cfg_mon_en),
    .adc_data      (adc_data),
    .adc_ovr       (adc_ovr),
    .tpl_en        (tpl_en),
    .tpl_write     (tpl_write),
    .tpl_addr      (tpl_addr),
    .tpl_wdata     (tpl_wdata),
    .tpl_wmask     (tpl_wmask),
    .tpl_rdata     (tpl_rdata),
    .win_en        (cap_win_en),
    .win_addr      (cap_win_addr),
    .win_data      (cap_win_data),
    .win_lanes     (cap_win_lanes),
    .mon_valid     (cap_mon_valid),
    .mon_index     (cap_mon_index),
    .mon_data      (cap_mon_data),
    .init_busy     (init_busy),
    .ovr_event     (ovr_event),
    .window_done   (window_done)
  );

  // ==========================================================================
  // Template memories
  // ==========================================================================

  ecr_sram u_tpl0 (
    .clk    (clk),
    .enable (tpl_en[0]),
    .write  (tpl_write),
    .addr   (tpl_addr),
    .wdata  (tpl_wdata),
    .wmask  (tpl_wmask),
    .rdata  (tpl_rdata[63:0])
  );

  ecr_sram u_tpl1 (
    .clk    (clk),
    .enable (tpl_en[1]),
    .write  (tpl_write),
    .addr   (tpl_addr),
    .wdata  (tpl_wdata),
    .wmask  (tpl_wmask),
    .rdata  (tpl_rdata[127:64])
  );

  ecr_sram u_tpl2 (
    .clk    (clk),
    .enable (tpl_en[2]),
    .write  (tpl_write),
    .addr   (tpl_addr),
    .wdata  (tpl_wdata),
    .wmask  (tpl_wmask),
    .rdata  (tpl_rdata[191:128])
  );

  // ==========================================================================
  // Window memories
  // ==========================================================================

  logic [2:0]       rs_win_en;
  logic [26:0]      rs_win_addr;
  logic [191:0]     win_rdata;
  logic [2:0]       win_en;
  logic [2:0]       win_write;
  logic [2:0][8:0]  win_addr;
  logic [2:0][15:0] win_data;
  logic [2:0][3:0]  win_lanes;

  // Port registers, one set for each macro, so that the pins are driven
  // straight from flops beside the macro. The capture writes while the ping
  // records and the resampler reads during passes, never in the same cycle,
  // so each macro takes whichever unit requests it; both reach the pins one
  // cycle after they present their request. Write data and lane enables
  // load only with a write to their macro, which also keeps synthesis from
  // merging them with the monitor's copy of the difference, and are widened
  // to the 64-bit word at the pins. The address loads only with a request,
  // since the macro ignores it while not enabled. The gates also open while
  // the core reset is low, so that simulation resets their flops at power-on.
  for (genvar m = 0; m < 3; m++) begin : gen_win_port
    logic        request;
    logic [8:0]  addr_next;
    logic [15:0] data_next;
    logic [3:0]  lanes_next;
    logic        addr_clk;
    logic        data_clk;

    assign request = cap_win_en[m] | rs_win_en[m];

    always_comb begin
      if (cap_win_en[m]) begin
        addr_next = cap_win_addr;
      end else if (rs_win_en[m]) begin
        addr_next = rs_win_addr[9*m +: 9];
      end else begin
        addr_next = win_addr[m];
      end
    end

    assign data_next  = cap_win_en[m] ? cap_win_data : win_data[m];
    assign lanes_next = cap_win_en[m] ? cap_win_lanes : win_lanes[m];

    (* keep *)
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        win_en[m]    <= 1'b0;
        win_write[m] <= 1'b0;
      end else begin
        win_en[m]    <= request;
        win_write[m] <= cap_win_en[m];
      end
    end

    ecr_clock_gate u_addr_gate (
      .clk         (clk),
      .enable      (request | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (addr_clk)
    );

    (* keep *)
    always_ff @(posedge addr_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        win_addr[m] <= 9'd0;
      end else begin
        win_addr[m] <= addr_next;
      end
    end

    addr_hold: assert property (@(posedge clk) disable iff (!core_rst_n) !request |-> addr_next == win_addr[m])
      else $error("window %0d address would change while its gate is closed", m);

    ecr_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (cap_win_en[m] | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    (* keep *)
    always_ff @(posedge data_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        win_data[m]  <= 16'd0;
        win_lanes[m] <= 4'd0;
      end else begin
        win_data[m]  <= data_next;
        win_lanes[m] <= lanes_next;
      end
    end

    data_hold: assert property (@(posedge clk) disable iff (!core_rst_n)
        !cap_win_en[m] |-> {data_next, lanes_next} == {win_data[m], win_lanes[m]})
      else $error("window %0d write data would change while its gate is closed", m);
  end

  ecr_sram u_win0 (
    .clk    (clk),
    .enable (win_en[0]),
    .write  (win_write[0]),
    .addr   (win_addr[0]),
    .wdata  ({4{win_data[0]}}),
    .wmask  ({{16{win_lanes[0][3]}}, {16{win_lanes[0][2]}}, {16{win_lanes[0][1]}}, {16{win_lanes[0][0]}}}),
    .rdata  (win_rdata[63:0])
  );

  ecr_sram u_win1 (
    .clk    (clk),
    .enable (win_en[1]),
    .write  (win_write[1]),
    .addr   (win_addr[1]),
    .wdata  ({4{win_data[1]}}),
    .wmask  ({{16{win_lanes[1][3]}}, {16{win_lanes[1][2]}}, {16{win_lanes[1][1]}}, {16{win_lanes[1][0]}}}),
    .rdata  (win_rdata[127:64])
  );

  ecr_sram u_win2 (
    .clk    (clk),
    .enable (win_en[2]),
    .write  (win_write[2]),
    .addr   (win_addr[2]),
    .wdata  ({4{win_data[2]}}),
    .wmask  ({{16{win_lanes[2][3]}}, {16{win_lanes[2][2]}}, {16{win_lanes[2][1]}}, {16{win_lanes[2][0]}}}),
    .rdata  (win_rdata[191:128])
  );

  // ==========================================================================
  // Channel and centre: resampler, correlator, magnitude
  // ==========================================================================

  logic        smp_valid;
  logic        smp_first;
  logic [15:0] smp_data;
  logic        res_valid;
  logic [51:0] res_data;

  ecr_resampler u_resampler (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .start      (pass_start),
    .hyp        (pass_hyp),
    .l0         (pass_l0),
    .win_len    (cfg_win_len),
    .busy       (),
    .read_first (read_first),
    .win_en     (rs_win_en),
    .win_addr   (rs_win_addr),
    .win_rdata  (win_rdata),
    .smp_valid  (smp_valid),
    .smp_first  (smp_first),
    .smp_data   (smp_data)
  );

  ecr_corr u_corr (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0]),
    .smp_valid (smp_valid),
    .smp_first (smp_first),
    .smp_data  (smp_data),
    .res_valid (res_valid),
    .res_data  (res_data)
  );

  // Chains 0 and 1 pass through the partition, chains 2 and 3 are stitched
  // by scan insertion at this level
  assign scan_out[3:2] = 2'b00;

  logic [3:0]  mag_en;
  logic [8:0]  mag_addr;
  logic [63:0] mag_wdata;
  logic [63:0] mag_wmask;

  ecr_magnitude u_magnitude (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .pass_start (pass_start),
    .hyp        (pass_hyp),
    .l0         (pass_l0),
    .n_bins     (n_bins),
    .mag_shift  (cfg_mag_shift),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .map_en     (mag_en),
    .map_addr   (mag_addr),
    .map_wdata  (mag_wdata),
    .map_wmask  (mag_wmask),
    .pass_done  (pass_done)
  );

  // ==========================================================================
  // Map memories
  // ==========================================================================

  logic [3:0]       cfar_rd_en;
  logic [8:0]       cfar_rd_addr;
  logic [3:0]       host_rd_en;
  logic [8:0]       host_rd_addr;
  logic [3:0]       map_en;
  logic [3:0]       map_write;
  logic [3:0][8:0]  map_addr;
  logic [3:0][15:0] map_data;
  logic [3:0][3:0]  map_lanes;
  logic [255:0]     map_dout;
  logic [255:0]     map_rd_q;

  logic [3:0]       map_request;
  logic [3:0]       map_read_done;

  // Port registers, one set for each macro. The magnitude writes during
  // passes, the CFAR reads after them and the host reads during map
  // readout, never two in the same cycle, so each macro takes whichever unit
  // requests it. Every request reaches the pins one cycle after the unit
  // presents it. The magnitude's value and lane mask are replicated over the
  // word, so their 16 and 4 distinct bits are kept and widened at the pins.
  // Each unit's request is a flop of that unit, and their OR opens the gate
  // of the address and write data. Enable and write load on every edge, so
  // that they fall after each request.
  for (genvar m = 0; m < 4; m++) begin : gen_map_port
    logic        port_clk;
    logic [8:0]  addr;
    logic [15:0] data;
    logic [3:0]  lanes;
    logic [8:0]  addr_next;
    logic [15:0] data_next;
    logic [3:0]  lanes_next;

    assign map_request[m] = mag_en[m] | cfar_rd_en[m] | host_rd_en[m];

    always_comb begin
      addr_next  = addr;
      data_next  = data;
      lanes_next = lanes;
      if (mag_en[m]) begin
        addr_next  = mag_addr;
        data_next  = mag_wdata[15:0];
        lanes_next = {mag_wmask[48], mag_wmask[32], mag_wmask[16], mag_wmask[0]};
      end else if (cfar_rd_en[m]) begin
        addr_next = cfar_rd_addr;
      end else if (host_rd_en[m]) begin
        addr_next = host_rd_addr;
      end
    end

    (* keep *)
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        map_en[m]        <= 1'b0;
        map_write[m]     <= 1'b0;
        map_read_done[m] <= 1'b0;
      end else begin
        map_en[m]        <= map_request[m];
        map_write[m]     <= mag_en[m];
        map_read_done[m] <= map_en[m] & ~map_write[m];
      end
    end

    // The gates also open while core_rst_n is low, so that simulation
    // resets their flops at power-on
    ecr_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (map_request[m] | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    (* keep *)
    always_ff @(posedge port_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        addr  <= 9'd0;
        data  <= 16'd0;
        lanes <= 4'd0;
      end else begin
        addr  <= addr_next;
        data  <= data_next;
        lanes <= lanes_next;
      end
    end

    assign map_addr[m]  = addr;
    assign map_data[m]  = data;
    assign map_lanes[m] = lanes;

    port_hold: assert property (@(posedge clk) disable iff (!core_rst_n)
      !map_request[m] |-> {addr_next, data_next, lanes_next} == {addr, data, lanes})
      else $error("map port %0d address or data would change while its gate is closed", m);
  end

  ecr_sram u_map0 (
    .clk    (clk),
    .enable (map_en[0]),
    .write  (map_write[0]),
    .addr   (map_addr[0]),
    .wdata  ({4{map_data[0]}}),
    .wmask  ({{16{map_lanes[0][3]}}, {16{map_lanes[0][2]}}, {16{map_lanes[0][1]}}, {16{map_lanes[0][0]}}}),
    .rdata  (map_dout[63:0])
  );

  ecr_sram u_map1 (
    .clk    (clk),
    .enable (map_en[1]),
    .write  (map_write[1]),
    .addr   (map_addr[1]),
    .wdata  ({4{map_data[1]}}),
    .wmask  ({{16{map_lanes[1][3]}}, {16{map_lanes[1][2]}}, {16{map_lanes[1][1]}}, {16{map_lanes[1][0]}}}),
    .rdata  (map_dout[127:64])
  );

  ecr_sram u_map2 (
    .clk    (clk),
    .enable (map_en[2]),
    .write  (map_write[2]),
    .addr   (map_addr[2]),
    .wdata  ({4{map_data[2]}}),
    .wmask  ({{16{map_lanes[2][3]}}, {16{map_lanes[2][2]}}, {16{map_lanes[2][1]}}, {16{map_lanes[2][0]}}}),
    .rdata  (map_dout[191:128])
  );

  ecr_sram u_map3 (
    .clk    (clk),
    .enable (map_en[3]),
    .write  (map_write[3]),
    .addr   (map_addr[3]),
    .wdata  ({4{map_data[3]}}),
    .wmask  ({{16{map_lanes[3][3]}}, {16{map_lanes[3][2]}}, {16{map_lanes[3][1]}}, {16{map_lanes[3][0]}}}),
    .rdata  (map_dout[255:192])
  );

  // Read registers take DOUT directly, one per macro, shared by CFAR and host.
  // Each loads only in the cycle after a read of its macro, through its gate
  // and with no logic on DOUT.
  for (genvar m = 0; m < 4; m++) begin : gen_map_read
    logic        read_clk;
    logic [63:0] word;

    ecr_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (map_read_done[m] | ~core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        word <= '0;
      end else begin
        word <= map_dout[64*m +: 64];
      end
    end

    assign map_rd_q[64*m +: 64] = word;

    read_taken: assert property (@(posedge clk) disable iff (!core_rst_n)
      map_en[m] && !map_write[m] |=> map_read_done[m])
      else $error("map read register %0d would miss the read of its macro", m);
  end

  // ==========================================================================
  // East strip: CFAR, monitor and host bus
  // ==========================================================================

  ecr_cfar u_cfar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .start       (cfar_start),
    .n_bins      (n_bins),
    .alpha       (cfg_cfar_alpha),
    .min_level   (cfg_cfar_min),
    .map_rd_en   (cfar_rd_en),
    .map_rd_addr (cfar_rd_addr),
    .map_rd_q    (map_rd_q),
    .done        (cfar_done),
    .det_kept    (det_kept),
    .det_total   (det_total),
    .det_ovf     (det_ovf),
    .det_list    (det_list)
  );

  logic        mon_valid;
  logic [4:0]  mon_index;
  logic [15:0] mon_data;

  ecr_monitor u_monitor (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (cap_mon_valid),
    .in_index  (cap_mon_index),
    .in_data   (cap_mon_data),
    .out_valid (mon_valid),
    .out_index (mon_index),
    .out_data  (mon_data)
  );

  ecr_host u_host (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .mon_valid      (mon_valid),
    .mon_index      (mon_index),
    .mon_data       (mon_data),
    .det_start      (det_start),
    .det_kept       (det_kept),
    .det_list       (det_list),
    .det_done       (det_done),
    .map_start      (map_start),
    .map_start_next (map_start_next),
    .n_bins         (n_bins),
    .map_busy       (map_busy),
    .map_rd_en      (host_rd_en),
    .map_rd_addr    (host_rd_addr),
    .map_rd_q       (map_rd_q),
    .irq_level      (status_done & ctrl_irq_en),
    .host_clk       (host_clk),
    .host_data      (host_data),
    .host_valid     (host_valid),
    .host_frame     (host_frame),
    .host_irq       (host_irq)
  );

endmodule
