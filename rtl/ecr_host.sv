// ============================================================================
// ecr_host.sv : host bus framing, forwarded clock and interrupt
// ============================================================================

module ecr_host
  import ecr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Echo monitor
  input  logic         mon_valid,
  input  logic [4:0]   mon_index,
  input  logic [15:0]  mon_data,

  // Detection frame
  input  logic         det_start,
  input  logic [4:0]   det_kept,
  input  logic [DET_ENTRIES*29-1:0] det_list,
  output logic         det_done,

  // Map readout
  input  logic         map_start,
  input  logic         map_start_next,
  input  logic [10:0]  n_bins,
  output logic         map_busy,
  output logic [3:0]   map_rd_en,
  output logic [8:0]   map_rd_addr,
  input  logic [255:0] map_rd_q,

  // East pads
  input  logic         irq_level,
  output logic         host_clk,
  output logic [7:0]   host_data,
  output logic         host_valid,
  output logic         host_frame,
  output logic         host_irq
);

  // --------------------------------------------------------------------------
  // Forwarded clock
  // --------------------------------------------------------------------------

  logic host_clk_q;
  logic slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_clk_q <= 1'b0;
    end else begin
      host_clk_q <= ~host_clk_q;
    end
  end

  // East outputs change only on the edge where host_clk rises
  assign slot     = ~host_clk_q;
  assign host_clk = host_clk_q;

  // --------------------------------------------------------------------------
  // Monitor frame buffer
  // --------------------------------------------------------------------------

  logic        mon_pending;
  logic [1:0]  mon_phase;
  logic [7:0]  mon_header;
  logic [15:0] mon_value;
  logic        mon_send;
  logic        mon_header_send;

  assign mon_send        = slot & (mon_phase != 2'd0);
  assign mon_header_send = slot & (mon_phase == 2'd0) & mon_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mon_pending <= 1'b0;
      mon_phase   <= 2'd0;
      mon_header  <= 8'd0;
      mon_value   <= 16'd0;
    end else begin
      if (mon_valid) begin
        mon_pending <= 1'b1;
        mon_header  <= {3'b001, mon_index};
        mon_value   <= mon_data;
      end else if (mon_header_send) begin
        mon_pending <= 1'b0;
      end
      if (mon_header_send) begin
        mon_phase <= 2'd1;
      end else if (mon_send) begin
        mon_phase <= (mon_phase == 2'd1) ? 2'd2 : 2'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Detection and map frame source
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    SRC_IDLE,
    DET_HEADER,
    DET_BYTE,
    MAP_FETCH,
    MAP_HEADER,
    MAP_HIGH,
    MAP_LOW
  } source_t;

  source_t     source;
  logic        src_valid;
  logic        src_first;
  logic [7:0]  src_byte;
  logic        src_take;
  logic [3:0]  det_index;
  logic [1:0]  det_byte;
  logic [28:0] det_entry;
  logic        det_last;
  logic [10:0] map_bins;
  logic [10:0] map_final;
  logic [2:0]  map_row;
  logic [9:0]  map_bin;
  logic        map_last_bin;
  logic [15:0] map_value;
  logic [7:0]  map_low;
  logic        value_ready;
  logic        fetch_req;
  logic [2:0]  fetch_row;
  logic [9:0]  fetch_bin;
  logic [1:0]  fetch_pipe;

  assign det_last     = (det_byte == 2'd3) & ({1'b0, det_index} == det_kept - 5'd1);
  assign map_last_bin = ({1'b0, map_bin} == map_final);
  assign src_take     = slot & (mon_phase == 2'd0) & ~mon_pending & src_valid;

  always_comb begin
    src_valid = 1'b0;
    src_first = 1'b0;
    src_byte  = 8'd0;
    case (source)
      DET_HEADER: begin
        src_valid = 1'b1;
        src_first = 1'b1;
        src_byte  = {3'b010, det_kept};
      end
      DET_BYTE: begin
        src_valid = 1'b1;
        case (det_byte)
          2'd0:    src_byte = {det_entry[28:26], 3'b000, det_entry[25:24]};
          2'd1:    src_byte = det_entry[23:16];
          2'd2:    src_byte = det_entry[15:8];
          default: src_byte = det_entry[7:0];
        endcase
      end
      MAP_HEADER: begin
        src_valid = 1'b1;
        src_first = 1'b1;
        src_byte  = {5'b01100, map_row};
      end
      MAP_HIGH: begin
        src_valid = value_ready;
        src_byte  = map_value[15:8];
      end
      MAP_LOW: begin
        src_valid = 1'b1;
        src_byte  = map_low;
      end
      default: ;
    endcase
  end

  // Frame state, with the next state of every register it steps
  source_t     source_next;
  logic [1:0]  det_byte_next;
  logic        det_done_next;
  logic [3:0]  det_index_next;
  logic [10:0] map_bins_next;
  logic [10:0] map_final_next;
  logic [2:0]  map_row_next;
  logic [9:0]  map_bin_next;
  logic [7:0]  map_low_next;

  // The index returns to 0 with the last byte of each frame, so det_start
  // finds it there while the list gate is closed.
  always_comb begin
    source_next    = source;
    det_byte_next  = det_byte;
    det_done_next  = 1'b0;
    det_index_next = det_index;
    map_bins_next  = map_bins;
    map_final_next = map_final;
    map_row_next   = map_row;
    map_bin_next   = map_bin;
    map_low_next   = map_low;
    case (source)
      SRC_IDLE: begin
        if (det_start) begin
          det_index_next = 4'd0;
          det_byte_next  = 2'd0;
          source_next    = DET_HEADER;
        end else if (map_start) begin
          map_bins_next  = n_bins;
          map_final_next = n_bins - 11'd1;
          map_row_next   = 3'd0;
          map_bin_next   = 10'd0;
          source_next    = MAP_FETCH;
        end
      end
      DET_HEADER: begin
        if (src_take) begin
          if (det_kept == 5'd0) begin
            det_done_next = 1'b1;
            source_next   = SRC_IDLE;
          end else begin
            source_next = DET_BYTE;
          end
        end
      end
      DET_BYTE: begin
        if (src_take) begin
          det_byte_next = det_byte + 2'd1;
          if (det_last) begin
            det_done_next  = 1'b1;
            det_index_next = 4'd0;
            source_next    = SRC_IDLE;
          end else if (det_byte == 2'd3) begin
            det_index_next = det_index + 4'd1;
          end
        end
      end
      MAP_FETCH: begin
        if (value_ready || map_bins == 11'd0) begin
          source_next = MAP_HEADER;
        end
      end
      MAP_HEADER: begin
        if (src_take) begin
          if (map_bins != 11'd0) begin
            source_next = MAP_HIGH;
          end else if (map_row == 3'd7) begin
            source_next = SRC_IDLE;
          end else begin
            map_row_next = map_row + 3'd1;
            source_next  = MAP_FETCH;
          end
        end
      end
      MAP_HIGH: begin
        if (src_take) begin
          map_low_next = map_value[7:0];
          source_next  = MAP_LOW;
        end
      end
      MAP_LOW: begin
        if (src_take) begin
          if (!map_last_bin) begin
            map_bin_next = map_bin + 10'd1;
            source_next  = MAP_HIGH;
          end else if (map_row == 3'd7) begin
            source_next = SRC_IDLE;
          end else begin
            map_row_next = map_row + 3'd1;
            map_bin_next = 10'd0;
            source_next  = MAP_FETCH;
          end
        end
      end
      default: begin
        source_next = SRC_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source   <= SRC_IDLE;
      det_byte <= 2'd0;
      det_done <= 1'b0;
    end else begin
      source   <= source_next;
      det_byte <= det_byte_next;
      det_done <= det_done_next;
    end
  end

  assign map_busy = (source == MAP_FETCH) | (source == MAP_HEADER) | (source == MAP_HIGH) | (source == MAP_LOW);

  // Detection list index and entry
  // The entry is registered so that the list multiplexer stays off the
  // output path. det_list_open is the one enable of this bank, both its
  // gate and the entry load.
  logic        det_list_open;
  logic        det_list_clk;
  logic [28:0] det_entry_next;

  assign det_list_open  = (source == DET_HEADER) | (source == DET_BYTE);
  assign det_entry_next = det_list_open ? det_list[29*det_index +: 29] : det_entry;

  // Every gate here also opens while rst_n is low. In simulation a flop
  // behind a closed gate is reset only by a falling edge of rst_n, and the
  // core reset can start low at power-on with no such edge.
  ecr_clock_gate u_det_list_gate (
    .clk         (clk),
    .enable      (det_list_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (det_list_clk)
  );

  always_ff @(posedge det_list_clk or negedge rst_n) begin
    if (!rst_n) begin
      det_index <= 4'd0;
      det_entry <= 29'd0;
    end else begin
      det_index <= det_index_next;
      det_entry <= det_entry_next;
    end
  end

  det_list_hold: assert property (@(posedge clk) disable iff (!rst_n)
    !det_list_open |-> {det_index_next, det_entry_next} == {det_index, det_entry})
    else $error("detection list index or entry would change while its gate is closed");

  // Map readout position
  // map_start follows map_start_next by exactly one cycle, so its flop here
  // opens the gate for the readout's first load.
  logic map_start_seen;
  logic readout_open;
  logic readout_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_start_seen <= 1'b0;
    end else begin
      map_start_seen <= map_start_next;
    end
  end

  assign readout_open = map_start_seen | map_busy;

  ecr_clock_gate u_readout_gate (
    .clk         (clk),
    .enable      (readout_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (readout_clk)
  );

  always_ff @(posedge readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_bins  <= 11'd0;
      map_final <= 11'h7ff;
      map_row   <= 3'd0;
      map_bin   <= 10'd0;
      map_low   <= 8'd0;
    end else begin
      map_bins  <= map_bins_next;
      map_final <= map_final_next;
      map_row   <= map_row_next;
      map_bin   <= map_bin_next;
      map_low   <= map_low_next;
    end
  end

  readout_hold: assert property (@(posedge clk) disable iff (!rst_n)
    !readout_open |-> {map_bins_next, map_final_next, map_row_next, map_bin_next, map_low_next}
                      == {map_bins, map_final, map_row, map_bin, map_low})
    else $error("map readout position would change while its gate is closed");

  // --------------------------------------------------------------------------
  // Map fetch
  // --------------------------------------------------------------------------

  // The next fetch: the first bin of a readout, the next bin after each high
  // byte, and the first bin of the next row after a row's last low byte.
  // It is decided a cycle ahead into the early registers, so that the map
  // port registers load it from flops. Bytes are taken only in slots, and in
  // the cycle before a slot the source, the row, the bin and the monitor's
  // phase hold, so the take is known then. The first fetch follows the
  // sequencer's map_start_next, while n_bins holds.
  logic       take_ahead;
  logic       high_ahead;
  logic       low_ahead;
  logic       fetch_req_early;
  logic [2:0] fetch_row_early;
  logic [9:0] fetch_bin_early;
  logic       fetch_req_ahead;
  logic [2:0] fetch_row_ahead;
  logic [9:0] fetch_bin_ahead;

  assign take_ahead  = ~slot & (mon_phase == 2'd0) & ~mon_pending & ~mon_valid
                     & ((source == MAP_LOW) | value_ready | fetch_pipe[1]);
  assign high_ahead  = take_ahead & (source == MAP_HIGH) & ~map_last_bin;
  assign low_ahead   = take_ahead & (source == MAP_LOW) & map_last_bin & (map_row != 3'd7);

  always_comb begin
    fetch_req_ahead = 1'b0;
    fetch_row_ahead = fetch_row_early;
    fetch_bin_ahead = fetch_bin_early;
    if (map_start_next) begin
      fetch_req_ahead = (n_bins != 11'd0);
      fetch_row_ahead = 3'd0;
      fetch_bin_ahead = 10'd0;
    end else if (high_ahead) begin
      fetch_req_ahead = 1'b1;
      fetch_row_ahead = map_row;
      fetch_bin_ahead = map_bin + 10'd1;
    end else if (low_ahead) begin
      fetch_req_ahead = 1'b1;
      fetch_row_ahead = map_row + 3'd1;
      fetch_bin_ahead = 10'd0;
    end
  end

  // The request leaves from the early registers, a cycle ahead of the fetch
  // registers, because the map port registers present it a cycle later. The
  // word is read two cycles before the lane is taken from the read register.
  // The early registers move only on map_start_next, which comes with
  // det_done, and during the readout.
  logic        fetch_early_open;
  logic        fetch_early_clk;
  logic        fetch_clk;
  logic        value_clk;
  logic [2:0]  fetch_row_next;
  logic [9:0]  fetch_bin_next;
  logic [15:0] map_value_next;

  assign fetch_early_open = det_done | map_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_req_early <= 1'b0;
      map_rd_en       <= 4'd0;
      fetch_req       <= 1'b0;
    end else begin
      fetch_req_early <= fetch_req_ahead;
      map_rd_en       <= 4'd0;
      map_rd_en[fetch_row_ahead[2:1]] <= fetch_req_ahead;
      fetch_req       <= fetch_req_early;
    end
  end

  ecr_clock_gate u_fetch_early_gate (
    .clk         (clk),
    .enable      (fetch_early_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (fetch_early_clk)
  );

  always_ff @(posedge fetch_early_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_row_early <= 3'd0;
      fetch_bin_early <= 10'd0;
    end else begin
      fetch_row_early <= fetch_row_ahead;
      fetch_bin_early <= fetch_bin_ahead;
    end
  end

  fetch_early_hold: assert property (@(posedge clk) disable iff (!rst_n)
    !fetch_early_open |-> {fetch_row_ahead, fetch_bin_ahead} == {fetch_row_early, fetch_bin_early})
    else $error("early fetch registers would change while their gate is closed");

  assign map_rd_addr = {fetch_row_early[0], fetch_bin_early[9:2]};

  assign fetch_row_next = fetch_req_early ? fetch_row_early : fetch_row;
  assign fetch_bin_next = fetch_req_early ? fetch_bin_early : fetch_bin;

  ecr_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_req_early | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_row <= 3'd0;
      fetch_bin <= 10'd0;
    end else begin
      fetch_row <= fetch_row_next;
      fetch_bin <= fetch_bin_next;
    end
  end

  fetch_hold: assert property (@(posedge clk) disable iff (!rst_n)
    !fetch_req_early |-> {fetch_row_next, fetch_bin_next} == {fetch_row, fetch_bin})
    else $error("fetch registers would change while their gate is closed");

  // Fetched value
  assign map_value_next = fetch_pipe[1] ? map_rd_q[64*fetch_row[2:1] + 16*fetch_bin[1:0] +: 16] : map_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pipe  <= 2'd0;
      value_ready <= 1'b0;
    end else begin
      fetch_pipe <= {fetch_pipe[0], fetch_req};
      if (fetch_pipe[1]) begin
        value_ready <= 1'b1;
      end else if (source == MAP_HIGH && src_take) begin
        value_ready <= 1'b0;
      end
    end
  end

  ecr_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (fetch_pipe[1] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_value <= 16'd0;
    end else begin
      map_value <= map_value_next;
    end
  end

  value_hold: assert property (@(posedge clk) disable iff (!rst_n)
    !fetch_pipe[1] |-> map_value_next == map_value)
    else $error("fetched map value would change while its gate is closed");

  // --------------------------------------------------------------------------
  // East output registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_data  <= 8'd0;
      host_valid <= 1'b0;
      host_frame <= 1'b0;
      host_irq   <= 1'b0;
    end else if (slot) begin
      host_irq <= irq_level;
      if (mon_phase == 2'd1) begin
        host_data  <= mon_value[15:8];
        host_valid <= 1'b1;
        host_frame <= 1'b0;
      end else if (mon_phase == 2'd2) begin
        host_data  <= mon_value[7:0];
        host_valid <= 1'b1;
        host_frame <= 1'b0;
      end else if (mon_pending) begin
        host_data  <= mon_header;
        host_valid <= 1'b1;
        host_frame <= 1'b1;
      end else if (src_valid) begin
        host_data  <= src_byte;
        host_valid <= 1'b1;
        host_frame <= src_first;
      end else begin
        host_data  <= 8'd0;
        host_valid <= 1'b0;
        host_frame <= 1'b0;
      end
    end
  end

endmodule
