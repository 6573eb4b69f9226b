// ============================================================================
// ecr_cfar.sv : cell-averaging CFAR and detection list
// ============================================================================

module ecr_cfar
  import ecr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [10:0] n_bins,
  input  logic [7:0]  alpha,
  input  logic [15:0] min_level,

  // Map reads, registered beside the macros
  output logic [3:0]   map_rd_en,
  output logic [8:0]   map_rd_addr,
  input  logic [255:0] map_rd_q,

  // Detection list
  output logic        done,
  output logic [4:0]  det_kept,
  output logic [7:0]  det_total,
  output logic        det_ovf,
  output logic [DET_ENTRIES*29-1:0] det_list
);

  // --------------------------------------------------------------------------
  // Row walkers
  // --------------------------------------------------------------------------

  // One bin enters per cycle. Each row is streamed from position -10 to at
  // least n_bins + 10, with the positions outside the row clamped to its
  // first and last bin, and padded to a multiple of 4 so that the read slots
  // keep a fixed phase and never meet on one cycle. Walker 0 reads the centre
  // row ahead of the training window, walkers 1 and 2 read the next and the
  // previous row for the bin at the centre, walker 3 tags the centre.
  localparam int WALKERS = 4;
  localparam int DELAY_NEXT   = 9;
  localparam int DELAY_PREV   = 11;
  localparam int DELAY_CENTER = 17;

  logic [10:0] row_length;
  logic                  start_seen;
  logic [DELAY_CENTER:2] start_delay;
  logic [WALKERS-1:0]    walk_start;
  logic [WALKERS-1:0]    walk_active;
  logic [2:0]            walk_row [WALKERS];
  logic [10:0]           walk_step [WALKERS];
  logic signed [11:0]    walk_pos [WALKERS];
  logic [WALKERS-1:0]    walk_in_row;
  logic                  run;

  assign row_length = (n_bins + 11'd24) & 11'h7fc;
  assign run = |walk_active;

  // Start delay
  // The first stage takes start on every edge. The rest shift while walker 0
  // runs, which it does from the edge after start for far more than 17 cycles.
  logic                  delay_clk;
  logic [DELAY_CENTER:2] start_delay_next;

  assign start_delay_next = {start_delay[DELAY_CENTER-1:2], start_seen};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
    end else begin
      start_seen <= start;
    end
  end

  // Every gate here also opens while rst_n is low. In simulation a flop
  // behind a closed gate is reset only by a falling edge of rst_n, and the
  // core reset can start low at power-on with no such edge.
  ecr_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (walk_active[0] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= start_delay_next;
    end
  end

  delay_hold: assert property (@(posedge clk) disable iff (!rst_n)
    !walk_active[0] |-> start_delay_next == start_delay)
    else $error("start delay would shift while its gate is closed");

  assign walk_start[0] = start;
  assign walk_start[1] = start_delay[DELAY_NEXT];
  assign walk_start[2] = start_delay[DELAY_PREV];
  assign walk_start[3] = start_delay[DELAY_CENTER];

  // A walk ends with its row wrapping from 7 to 0 and its step at 0, so the
  // reload at walk_start changes nothing and the row and step gate follows
  // walk_active alone.
  for (genvar w = 0; w < WALKERS; w++) begin : g_walker
    logic        walk_clk;
    logic [2:0]  row;
    logic [10:0] step;
    logic        row_end;
    logic [2:0]  row_next;
    logic [10:0] step_next;

    assign row_end = walk_step[w] == row_length - 11'd1;

    always_comb begin
      row_next  = walk_row[w];
      step_next = walk_step[w];
      if (walk_start[w]) begin
        row_next  = 3'd0;
        step_next = 11'd0;
      end else if (walk_active[w]) begin
        if (row_end) begin
          step_next = 11'd0;
          row_next  = walk_row[w] + 3'd1;
        end else begin
          step_next = walk_step[w] + 11'd1;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        walk_active[w] <= 1'b0;
      end else if (walk_start[w]) begin
        walk_active[w] <= 1'b1;
      end else if (walk_active[w] && row_end && (walk_row[w] == 3'd7)) begin
        walk_active[w] <= 1'b0;
      end
    end

    ecr_clock_gate u_walk_gate (
      .clk         (clk),
      .enable      (walk_active[w] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (walk_clk)
    );

    always_ff @(posedge walk_clk or negedge rst_n) begin
      if (!rst_n) begin
        row  <= 3'd0;
        step <= 11'd0;
      end else begin
        row  <= row_next;
        step <= step_next;
      end
    end

    assign walk_row[w]  = row;
    assign walk_step[w] = step;

    walk_hold: assert property (@(posedge clk) disable iff (!rst_n)
      !walk_active[w] |-> {row_next, step_next} == {walk_row[w], walk_step[w]})
      else $error("walker %0d row or step would change while its gate is closed", w);

    assign walk_pos[w]    = $signed({1'b0, walk_step[w]}) - 12'sd10;
    assign walk_in_row[w] = walk_active[w] & (walk_pos[w] >= 12'sd0) & (walk_pos[w] < $signed({1'b0, n_bins}));
  end

  // --------------------------------------------------------------------------
  // Read slots
  // --------------------------------------------------------------------------

  // Slot 0: centre row, training stream. Slot 1: next row. Slot 2: previous row.
  logic [2:0] slot_issue;
  logic [2:0] slot_row [3];
  logic [7:0] slot_word [3];
  logic [1:0] slot_lane [3];
  logic [10:0] center_clamped;

  always_comb begin
    if (walk_pos[0] < 12'sd0) begin
      center_clamped = 11'd0;
    end else if (!walk_in_row[0]) begin
      center_clamped = n_bins - 11'd1;
    end else begin
      center_clamped = walk_pos[0][10:0];
    end
  end

  assign slot_issue[0] = walk_active[0] & ((walk_step[0] == 11'd0) | (walk_in_row[0] & (walk_pos[0][1:0] == 2'd0)));
  assign slot_row[0]   = walk_row[0];
  assign slot_word[0]  = center_clamped[9:2];
  assign slot_lane[0]  = center_clamped[1:0];

  assign slot_issue[1] = walk_in_row[1] & (walk_row[1] != 3'd7) & (walk_pos[1][1:0] == 2'd0);
  assign slot_row[1]   = walk_row[1] + 3'd1;
  assign slot_word[1]  = walk_pos[1][9:2];
  assign slot_lane[1]  = walk_pos[1][1:0];

  assign slot_issue[2] = walk_in_row[2] & (walk_row[2] != 3'd0) & (walk_pos[2][1:0] == 2'd0);
  assign slot_row[2]   = walk_row[2] - 3'd1;
  assign slot_word[2]  = walk_pos[2][9:2];
  assign slot_lane[2]  = walk_pos[2][1:0];

  // The phases of the three slots never coincide, so the request is an OR.
  // It is registered here and again in the map port registers beside the
  // macros, so a read reaches the pins two cycles after its slot issues.
  logic [3:0] request_en;
  logic [8:0] request_addr;
  logic [8:0] map_rd_addr_next;

  always_comb begin
    request_en   = 4'd0;
    request_addr = 9'd0;
    for (int s = 0; s < 3; s++) begin
      if (slot_issue[s]) begin
        request_en[slot_row[s][2:1]] = 1'b1;
        request_addr = request_addr | {slot_row[s][0], slot_word[s]};
      end
    end
  end

  assign map_rd_addr_next = (request_en != 4'd0) ? request_addr : map_rd_addr;

  // Read enables load on every edge, so that each falls after its read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_rd_en <= 4'd0;
    end else begin
      map_rd_en <= request_en;
    end
  end

  // --------------------------------------------------------------------------
  // Slot word registers and bin extraction
  // --------------------------------------------------------------------------

  // The request address, the slot pipes, the neighbour registers, the
  // training window and its sum advance only while a walker runs. Walker 3
  // ends 6 cycles after walker 2, by which time every read has reached its
  // slot register.
  logic                   stream_clk;
  logic [3:0][2:0]        load_pipe;
  logic [2:0][3:0][1:0]   macro_pipe;
  logic [2:0][4:0][1:0]   lane_pipe;
  logic [3:0][2:0]        load_pipe_next;
  logic [2:0][3:0][1:0]   macro_pipe_next;
  logic [2:0][4:0][1:0]   lane_pipe_next;
  logic [63:0]            slot_data [3];
  logic [15:0]            slot_pick [3];
  logic [15:0]            next_early;
  logic [15:0]            next_delay;
  logic [15:0]            next_value;
  logic [15:0]            prev_value;

  ecr_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (run | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_comb begin
    load_pipe_next  = load_pipe;
    macro_pipe_next = macro_pipe;
    lane_pipe_next  = lane_pipe;
    if (run) begin
      load_pipe_next = {load_pipe[2:0], slot_issue};
      for (int s = 0; s < 3; s++) begin
        macro_pipe_next[s] = {macro_pipe[s][2:0], slot_row[s][2:1]};
        lane_pipe_next[s]  = {lane_pipe[s][3:0], slot_lane[s]};
      end
    end
  end

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_rd_addr <= 9'd0;
      load_pipe   <= '0;
      macro_pipe  <= '0;
      lane_pipe   <= '0;
    end else begin
      map_rd_addr <= map_rd_addr_next;
      load_pipe   <= load_pipe_next;
      macro_pipe  <= macro_pipe_next;
      lane_pipe   <= lane_pipe_next;
    end
  end

  slot_pipe_hold: assert property (@(posedge clk) disable iff (!rst_n)
    !run |-> {map_rd_addr_next, load_pipe_next, macro_pipe_next, lane_pipe_next}
             == {map_rd_addr, load_pipe, macro_pipe, lane_pipe})
    else $error("read request or slot pipes would change while no walker runs");

  // Slot word registers, each loaded in the cycle after its read reaches
  // the map read registers
  for (genvar s = 0; s < 3; s++) begin : g_slot
    logic        slot_clk;
    logic [63:0] word;
    logic [63:0] word_next;

    assign word_next = load_pipe[3][s] ? map_rd_q[64*macro_pipe[s][3] +: 64] : word;

    ecr_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (load_pipe[3][s] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= 64'd0;
      end else begin
        word <= word_next;
      end
    end

    assign slot_data[s] = word;

    slot_hold: assert property (@(posedge clk) disable iff (!rst_n)
      !load_pipe[3][s] |-> word_next == word)
      else $error("slot %0d word would change while its gate is closed", s);
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      slot_pick[s] = slot_data[s][16*lane_pipe[s][4] +: 16];
    end
  end

  // The next row is read two cycles ahead of the centre to keep its slot phase
  logic [63:0] neighbour_next;

  assign neighbour_next = run ? {slot_pick[1], next_early, next_delay, slot_pick[2]}
                              : {next_early, next_delay, next_value, prev_value};

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_early <= 16'd0;
      next_delay <= 16'd0;
      next_value <= 16'd0;
      prev_value <= 16'd0;
    end else begin
      {next_early, next_delay, next_value, prev_value} <= neighbour_next;
    end
  end

  neighbour_hold: assert property (@(posedge clk) disable iff (!rst_n)
    !run |-> neighbour_next == {next_early, next_delay, next_value, prev_value})
    else $error("neighbour registers would change while no walker runs");

  // --------------------------------------------------------------------------
  // Training window
  // --------------------------------------------------------------------------

  // window[k] holds the bin k positions behind the newest; the centre is
  // window[11], the training cells window[1..8] and window[14..21]. The sum
  // is kept equal to its taps by adding what enters and removing what leaves.
  // Window and sum hold together outside the run, so the sum still equals
  // its taps when the next run starts.
  logic [21:0][15:0] window;
  logic [19:0]       training_sum;
  logic [21:0][15:0] window_next;
  logic [19:0]       training_sum_next;

  assign window_next = run ? {window[20:0], slot_pick[0]} : window;
  assign training_sum_next = run ? training_sum + 20'(window[0]) - 20'(window[8]) + 20'(window[13]) - 20'(window[21])
                                 : training_sum;

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      window       <= '0;
      training_sum <= 20'd0;
    end else begin
      window       <= window_next;
      training_sum <= training_sum_next;
    end
  end

  window_hold: assert property (@(posedge clk) disable iff (!rst_n)
    !run |-> {window_next, training_sum_next} == {window, training_sum})
    else $error("training window would change while no walker runs");

  // --------------------------------------------------------------------------
  // Detection test
  // --------------------------------------------------------------------------

  logic        center_valid;
  logic [2:0]  center_row;
  logic [9:0]  center_bin;
  logic [15:0] center_value;

  assign center_valid = walk_in_row[3];
  assign center_row   = walk_row[3];
  assign center_bin   = walk_pos[3][9:0];
  assign center_value = window[11];

  // Stage 1: partial products and neighbour compares
  logic        test1_valid;
  logic        test1_clk;
  logic [2:0]  test1_row;
  logic [9:0]  test1_bin;
  logic [15:0] test1_value;
  logic [23:0] test1_low;
  logic [23:0] test1_high;
  logic        test1_local;
  logic [77:0] test1_next;

  assign test1_next = center_valid ? {center_row, center_bin, center_value,
                                      24'(training_sum) * 24'(alpha[3:0]), 24'(training_sum) * 24'(alpha[7:4]),
                                      (center_value > min_level)
                                      & ((center_row == 3'd0) | (center_value > prev_value))
                                      & ((center_row == 3'd7) | (center_value >= next_value))}
                                   : {test1_row, test1_bin, test1_value, test1_low, test1_high, test1_local};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test1_valid <= 1'b0;
    end else begin
      test1_valid <= center_valid;
    end
  end

  ecr_clock_gate u_test1_gate (
    .clk         (clk),
    .enable      (walk_active[3] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (test1_clk)
  );

  always_ff @(posedge test1_clk or negedge rst_n) begin
    if (!rst_n) begin
      test1_row   <= 3'd0;
      test1_bin   <= 10'd0;
      test1_value <= 16'd0;
      test1_low   <= 24'd0;
      test1_high  <= 24'd0;
      test1_local <= 1'b0;
    end else begin
      {test1_row, test1_bin, test1_value, test1_low, test1_high, test1_local} <= test1_next;
    end
  end

  test1_hold: assert property (@(posedge clk) disable iff (!rst_n)
    !walk_active[3] |-> test1_next == {test1_row, test1_bin, test1_value, test1_low, test1_high, test1_local})
    else $error("stage 1 of the test would change while walker 3 is idle");

  // Stage 2: threshold
  logic        test2_valid;
  logic        test2_open;
  logic        test2_clk;
  logic [2:0]  test2_row;
  logic [9:0]  test2_bin;
  logic [15:0] test2_value;
  logic [27:0] test2_threshold;
  logic [56:0] test2_next;

  assign test2_open = test1_valid & test1_local;
  assign test2_next = test2_open ? {test1_row, test1_bin, test1_value, {test1_high, 4'b0000} + 28'(test1_low)}
                                 : {test2_row, test2_bin, test2_value, test2_threshold};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test2_valid <= 1'b0;
    end else begin
      test2_valid <= test2_open;
    end
  end

  ecr_clock_gate u_test2_gate (
    .clk         (clk),
    .enable      (test2_open | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (test2_clk)
  );

  always_ff @(posedge test2_clk or negedge rst_n) begin
    if (!rst_n) begin
      test2_row       <= 3'd0;
      test2_bin       <= 10'd0;
      test2_value     <= 16'd0;
      test2_threshold <= 28'd0;
    end else begin
      {test2_row, test2_bin, test2_value, test2_threshold} <= test2_next;
    end
  end

  test2_hold: assert property (@(posedge clk) disable iff (!rst_n)
    !test2_open |-> test2_next == {test2_row, test2_bin, test2_value, test2_threshold})
    else $error("stage 2 of the test would change while its gate is closed");

  // Stage 3: decision
  logic        detect;
  logic        entry_clk;
  logic [28:0] detect_entry;
  logic [28:0] detect_entry_next;

  assign detect_entry_next = test2_valid ? {test2_row, test2_bin, test2_value} : detect_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect <= 1'b0;
    end else begin
      detect <= test2_valid & ({4'd0, test2_value, 8'd0} > test2_threshold);
    end
  end

  ecr_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (test2_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_entry <= 29'd0;
    end else begin
      detect_entry <= detect_entry_next;
    end
  end

  entry_hold: assert property (@(posedge clk) disable iff (!rst_n)
    !test2_valid |-> detect_entry_next == detect_entry)
    else $error("detection entry would change while its gate is closed");

  // --------------------------------------------------------------------------
  // Detection list
  // --------------------------------------------------------------------------

  // The counts stay on clk, because start clears them and no flop of this
  // unit announces start.
  logic                         list_clk;
  logic [DET_ENTRIES-1:0][28:0] entry;
  logic [DET_ENTRIES-1:0][28:0] entry_next;

  always_comb begin
    entry_next = entry;
    for (int e = 0; e < DET_ENTRIES; e++) begin
      if (!start && detect && (det_kept == 5'(e))) begin
        entry_next[e] = detect_entry;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_kept  <= 5'd0;
      det_total <= 8'd0;
      det_ovf   <= 1'b0;
    end else if (start) begin
      det_kept  <= 5'd0;
      det_total <= 8'd0;
      det_ovf   <= 1'b0;
    end else if (detect) begin
      if (det_total != 8'hff) begin
        det_total <= det_total + 8'd1;
      end
      if (det_total >= 8'(DET_ENTRIES)) begin
        det_ovf <= 1'b1;
      end
      if (det_kept != 5'(DET_ENTRIES)) begin
        det_kept <= det_kept + 5'd1;
      end
    end
  end

  ecr_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (detect | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
    end else begin
      entry <= entry_next;
    end
  end

  list_hold: assert property (@(posedge clk) disable iff (!rst_n)
    !detect |-> entry_next == entry)
    else $error("detection list would change while its gate is closed");

  assign det_list = entry;

  // --------------------------------------------------------------------------
  // Run and completion
  // --------------------------------------------------------------------------

  logic       center_active_q;
  logic [3:0] drain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      center_active_q <= 1'b0;
      drain           <= 4'd0;
    end else begin
      center_active_q <= walk_active[3];
      drain           <= {drain[2:0], center_active_q & ~walk_active[3]};
    end
  end

  assign done = drain[3];

endmodule
