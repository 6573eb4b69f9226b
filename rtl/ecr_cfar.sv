// ============================================================================
// ecr_cfar.sv : cell-averaging CFAR and detection list
// ============================================================================

module ecr_cfar
  import ecr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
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
  logic [DELAY_CENTER:1] start_delay;
  logic [WALKERS-1:0]    walk_start;
  logic [WALKERS-1:0]    walk_active;
  logic [2:0]            walk_row [WALKERS];
  logic [10:0]           walk_step [WALKERS];
  logic signed [11:0]    walk_pos [WALKERS];
  logic [WALKERS-1:0]    walk_in_row;

  assign row_length = (n_bins + 11'd24) & 11'h7fc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[DELAY_CENTER-1:1], start};
    end
  end

  assign walk_start[0] = start;
  assign walk_start[1] = start_delay[DELAY_NEXT];
  assign walk_start[2] = start_delay[DELAY_PREV];
  assign walk_start[3] = start_delay[DELAY_CENTER];

  for (genvar w = 0; w < WALKERS; w++) begin : g_walker
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        walk_active[w] <= 1'b0;
        walk_row[w]    <= 3'd0;
        walk_step[w]   <= 11'd0;
      end else if (walk_start[w]) begin
        walk_active[w] <= 1'b1;
        walk_row[w]    <= 3'd0;
        walk_step[w]   <= 11'd0;
      end else if (walk_active[w]) begin
        if (walk_step[w] == row_length - 11'd1) begin
          walk_step[w] <= 11'd0;
          walk_row[w]  <= walk_row[w] + 3'd1;
          if (walk_row[w] == 3'd7) begin
            walk_active[w] <= 1'b0;
          end
        end else begin
          walk_step[w] <= walk_step[w] + 11'd1;
        end
      end
    end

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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_rd_en   <= 4'd0;
      map_rd_addr <= 9'd0;
    end else begin
      map_rd_en   <= request_en;
      map_rd_addr <= request_addr;
    end
  end

  // --------------------------------------------------------------------------
  // Slot word registers and bin extraction
  // --------------------------------------------------------------------------

  logic [2:0]  load_pipe [4];
  logic [1:0]  macro_pipe [3][4];
  logic [1:0]  lane_pipe [3][5];
  logic [63:0] slot_data [3];
  logic [15:0] slot_pick [3];
  logic [15:0] next_early;
  logic [15:0] next_delay;
  logic [15:0] next_value;
  logic [15:0] prev_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        load_pipe[k] <= 3'd0;
      end
      for (int s = 0; s < 3; s++) begin
        for (int k = 0; k < 4; k++) begin
          macro_pipe[s][k] <= 2'd0;
        end
        for (int k = 0; k < 5; k++) begin
          lane_pipe[s][k] <= 2'd0;
        end
        slot_data[s] <= 64'd0;
      end
    end else begin
      load_pipe[0] <= slot_issue;
      for (int k = 1; k < 4; k++) begin
        load_pipe[k] <= load_pipe[k-1];
      end
      for (int s = 0; s < 3; s++) begin
        macro_pipe[s][0] <= slot_row[s][2:1];
        lane_pipe[s][0]  <= slot_lane[s];
        for (int k = 1; k < 4; k++) begin
          macro_pipe[s][k] <= macro_pipe[s][k-1];
        end
        for (int k = 1; k < 5; k++) begin
          lane_pipe[s][k] <= lane_pipe[s][k-1];
        end
        if (load_pipe[3][s]) begin
          slot_data[s] <= map_rd_q[64*macro_pipe[s][3] +: 64];
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      slot_pick[s] = slot_data[s][16*lane_pipe[s][4] +: 16];
    end
  end

  // The next row is read two cycles ahead of the centre to keep its slot phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_early <= 16'd0;
      next_delay <= 16'd0;
      next_value <= 16'd0;
      prev_value <= 16'd0;
    end else begin
      next_early <= slot_pick[1];
      next_delay <= next_early;
      next_value <= next_delay;
      prev_value <= slot_pick[2];
    end
  end

  // --------------------------------------------------------------------------
  // Training window
  // --------------------------------------------------------------------------

  // window[k] holds the bin k positions behind the newest; the centre is
  // window[11], the training cells window[1..8] and window[14..21]. The sum
  // is kept equal to its taps by adding what enters and removing what leaves.
  logic [15:0] window [22];
  logic [19:0] training_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 22; k++) begin
        window[k] <= 16'd0;
      end
      training_sum <= 20'd0;
    end else begin
      window[0] <= slot_pick[0];
      for (int k = 1; k < 22; k++) begin
        window[k] <= window[k-1];
      end
      training_sum <= training_sum + 20'(window[0]) - 20'(window[8]) + 20'(window[13]) - 20'(window[21]);
    end
  end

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
  logic [2:0]  test1_row;
  logic [9:0]  test1_bin;
  logic [15:0] test1_value;
  logic [23:0] test1_low;
  logic [23:0] test1_high;
  logic        test1_local;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test1_valid <= 1'b0;
      test1_row   <= 3'd0;
      test1_bin   <= 10'd0;
      test1_value <= 16'd0;
      test1_low   <= 24'd0;
      test1_high  <= 24'd0;
      test1_local <= 1'b0;
    end else begin
      test1_valid <= center_valid;
      test1_row   <= center_row;
      test1_bin   <= center_bin;
      test1_value <= center_value;
      test1_low   <= training_sum * alpha[3:0];
      test1_high  <= training_sum * alpha[7:4];
      test1_local <= (center_value > min_level)
                   & ((center_row == 3'd0) | (center_value > prev_value))
                   & ((center_row == 3'd7) | (center_value >= next_value));
    end
  end

  // Stage 2: threshold
  logic        test2_valid;
  logic [2:0]  test2_row;
  logic [9:0]  test2_bin;
  logic [15:0] test2_value;
  logic [27:0] test2_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test2_valid     <= 1'b0;
      test2_row       <= 3'd0;
      test2_bin       <= 10'd0;
      test2_value     <= 16'd0;
      test2_threshold <= 28'd0;
    end else begin
      test2_valid     <= test1_valid & test1_local;
      test2_row       <= test1_row;
      test2_bin       <= test1_bin;
      test2_value     <= test1_value;
      test2_threshold <= {test1_high, 4'b0000} + 28'(test1_low);
    end
  end

  // Stage 3: decision
  logic        detect;
  logic [28:0] detect_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect       <= 1'b0;
      detect_entry <= 29'd0;
    end else begin
      detect       <= test2_valid & ({4'd0, test2_value, 8'd0} > test2_threshold);
      detect_entry <= {test2_row, test2_bin, test2_value};
    end
  end

  // --------------------------------------------------------------------------
  // Detection list
  // --------------------------------------------------------------------------

  logic [28:0] entry [DET_ENTRIES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_kept  <= 5'd0;
      det_total <= 8'd0;
      det_ovf   <= 1'b0;
      for (int e = 0; e < DET_ENTRIES; e++) begin
        entry[e] <= 29'd0;
      end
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
        entry[det_kept[3:0]] <= detect_entry;
        det_kept <= det_kept + 5'd1;
      end
    end
  end

  for (genvar e = 0; e < DET_ENTRIES; e++) begin : g_list
    assign det_list[29*e +: 29] = entry[e];
  end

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
