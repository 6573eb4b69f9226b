// ============================================================================
// ecr_tb_ref_pkg.sv : testbench reference of capture, passes and CFAR
// ============================================================================

`timescale 1ns / 1ps

package ecr_tb_ref_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int WINDOW_MAX  = 6144;
  localparam int BINS        = 1024;
  localparam int ROWS        = 8;
  localparam int CHIPS       = 127;
  localparam int REF_SAMPLES = 1016;
  localparam int DET_KEPT    = 16;

  localparam int unsigned STEP [ROWS] = '{64618, 64881, 65143, 65405, 65667, 65929, 66191, 66454};

  // ==========================================================================
  // Helpers of the register interface
  // ==========================================================================

  // Window length as latched at START
  function automatic int effective_length(int win_len_field);
    int length;
    length = win_len_field & 16'h1fff;
    if (length < 16)
      length = 16;
    if (length > WINDOW_MAX)
      length = WINDOW_MAX;
    return length & ~3;
  endfunction

  function automatic int bins_of(int samples);
    int bin_count;
    if (samples < 1032)
      return 0;
    bin_count = (samples - 1032) / 4 + 1;
    return (bin_count > BINS) ? BINS : bin_count;
  endfunction

  // Transmit and reference chip m, +1 or -1
  function automatic int chip(int m);
    logic [6:0] state;
    logic       out;
    state = 7'h7f;
    out   = 1'b0;
    for (int i = 0; i <= m; i++) begin
      out   = state[6];
      state = {state[5:0], state[6] ^ state[5]};
    end
    return out ? 1 : -1;
  endfunction

  // Transmit pins of sample j: {tx_p, tx_n}
  function automatic logic [1:0] tx_pins(int j);
    int value;
    if (j < 0 || j >= REF_SAMPLES)
      return 2'b00;
    case (j % 4)
      0:       value = chip(j / 8);
      2:       value = -chip(j / 8);
      default: value = 0;
    endcase
    return {value > 0, value < 0};
  endfunction

  function automatic logic signed [15:0] saturate16(longint value);
    if (value > 32767)
      return 16'sh7fff;
    if (value < -32768)
      return -16'sh8000;
    return 16'(value);
  endfunction

  // Floor division by a power of two on a signed value
  function automatic longint floor_shift(longint value, int shift);
    return value >>> shift;
  endfunction

  // ==========================================================================
  // Reference state of one chip
  // ==========================================================================

  class ecr_tb_reference;

    logic        [15:0] template_word [WINDOW_MAX];
    logic signed [15:0] window_word   [WINDOW_MAX];
    logic        [15:0] magnitude     [ROWS][BINS];
    logic        [15:0] dither;
    int                 coefficient   [16][4];
    int                 chip_value    [CHIPS];

    // Detection list of the last CFAR
    int                 det_total;
    int                 det_kept;
    int                 det_row       [DET_KEPT];
    int                 det_bin       [DET_KEPT];
    int                 det_mag       [DET_KEPT];

    function new();
      for (int m = 0; m < CHIPS; m++)
        chip_value[m] = chip(m);
      for (int mu = 0; mu < 16; mu++) begin
        // Catmull-Rom at t = mu / 16, scaled by 256, round half up
        coefficient[mu][0] = int'($floor(real'(-mu * mu * mu + 32 * mu * mu - 256 * mu + 16) / 32.0));
        coefficient[mu][2] = int'($floor(real'(-3 * mu * mu * mu + 64 * mu * mu + 256 * mu + 16) / 32.0));
        coefficient[mu][3] = int'($floor(real'(mu * mu * mu - 16 * mu * mu + 16) / 32.0));
        coefficient[mu][1] = 256 - coefficient[mu][0] - coefficient[mu][2] - coefficient[mu][3];
      end
      reset();
      foreach (magnitude[r, b])
        magnitude[r][b] = '0;
      foreach (window_word[n])
        window_word[n] = '0;
    endfunction

    // State after rst_n: template initialised, dither restarted
    function void reset();
      foreach (template_word[n])
        template_word[n] = 16'h8000;
      dither    = 16'hace1;
      det_total = 0;
      det_kept  = 0;
      foreach (det_row[i]) begin
        det_row[i] = 0;
        det_bin[i] = 0;
        det_mag[i] = 0;
      end
    endfunction

    // One captured sample: returns D, writes the window, updates the template
    function logic signed [15:0] capture(int n, logic [11:0] code, logic overrange, int tpl_shift, bit update);
      longint x;
      longint t;
      longint difference;
      longint updated;
      int     k;
      logic signed [15:0] d;
      x          = longint'(code) * 16;
      t          = longint'(template_word[n]);
      difference = x - t;
      d          = saturate16(difference);
      window_word[n] = d;
      if (update && !overrange) begin
        k       = (tpl_shift & 7) + 1;
        updated = t + floor_shift(difference + longint'(dither & ((16'h1 << k) - 1)), k);
        if (updated < 0)
          updated = 0;
        if (updated > 65535)
          updated = 65535;
        template_word[n] = 16'(updated);
      end
      dither = {dither[14:0], dither[15] ^ dither[13] ^ dither[12] ^ dither[10]};
      return d;
    endfunction

    function int tap(int index, int samples);
      if (index < 0 || index >= samples)
        return 0;
      return int'(window_word[index]);
    endfunction

    // Resampler, correlator and magnitude over every pass of a ping
    function void passes(int samples, int lanes, int mag_shift);
      int     bin_count;
      int     pass_count;
      int     stream_length;
      int     y [];
      longint position;
      longint q;
      int     mu;
      longint sum;
      longint acc_i;
      longint acc_q;
      longint a;
      longint b;
      longint larger;
      longint smaller;
      longint m;
      int     bin;
      int     c;

      bin_count = bins_of(samples);
      if (bin_count == 0)
        return;
      pass_count    = (bin_count + lanes - 1) / lanes;
      stream_length = REF_SAMPLES + 4 * (lanes - 1);
      y = new[stream_length];

      for (int h = 0; h < ROWS; h++) begin
        for (int p = 0; p < pass_count; p++) begin

          // Resampled stream of the pass
          for (int i = 0; i < stream_length; i++) begin
            position = longint'(4 * p * lanes) * 65536
                     - longint'(2 * (lanes - 1)) * (longint'(STEP[h]) - 65536)
                     + longint'(i) * longint'(STEP[h]);
            q   = position >>> 16;
            mu  = int'((position >>> 12) & 15);
            sum = longint'(coefficient[mu][0]) * tap(int'(q) - 1, samples)
                + longint'(coefficient[mu][1]) * tap(int'(q), samples)
                + longint'(coefficient[mu][2]) * tap(int'(q) + 1, samples)
                + longint'(coefficient[mu][3]) * tap(int'(q) + 2, samples);
            y[i] = int'(saturate16((sum + 128) >>> 8));
          end

          // Lanes
          for (int k = 0; k < lanes; k++) begin
            bin = p * lanes + k;
            if (bin >= bin_count)
              break;
            acc_i = 0;
            acc_q = 0;
            for (int j = 0; j < REF_SAMPLES; j++) begin
              c = chip_value[j / 8];
              case (j % 4)
                0: acc_i += c * y[4 * k + j];
                1: acc_q += c * y[4 * k + j];
                2: acc_i -= c * y[4 * k + j];
                3: acc_q -= c * y[4 * k + j];
              endcase
            end
            a       = (acc_i < 0) ? -acc_i : acc_i;
            b       = (acc_q < 0) ? -acc_q : acc_q;
            larger  = (a > b) ? a : b;
            smaller = (a > b) ? b : a;
            m       = (larger + (smaller >> 2) + (smaller >> 3)) >> mag_shift;
            magnitude[h][bin] = (m > 65535) ? 16'hffff : 16'(m);
          end
        end
      end
    endfunction

    function int map_cell(int row, int bin, int bin_count);
      if (bin < 0)
        bin = 0;
      if (bin > bin_count - 1)
        bin = bin_count - 1;
      return int'(magnitude[row][bin]);
    endfunction

    // Cell-averaging CFAR along range, local maximum across Doppler
    function void cfar(int bin_count, int alpha, int minimum);
      longint training;
      int     value;
      bit     hit;
      det_total = 0;
      det_kept  = 0;
      foreach (det_row[i]) begin
        det_row[i] = 0;
        det_bin[i] = 0;
        det_mag[i] = 0;
      end
      for (int r = 0; r < ROWS; r++) begin
        for (int b = 0; b < bin_count; b++) begin
          training = 0;
          for (int d = 3; d <= 10; d++)
            training += map_cell(r, b - d, bin_count) + map_cell(r, b + d, bin_count);
          value = int'(magnitude[r][b]);
          hit = (longint'(value) * 256 > longint'(alpha) * training)
             && (value > minimum)
             && (r == 0 || value > int'(magnitude[r - 1][b]))
             && (r == ROWS - 1 || value >= int'(magnitude[r + 1][b]));
          if (hit) begin
            if (det_kept < DET_KEPT) begin
              det_row[det_kept] = r;
              det_bin[det_kept] = b;
              det_mag[det_kept] = value;
              det_kept++;
            end
            if (det_total < 255)
              det_total++;
          end
        end
      end
    endfunction

  endclass

endpackage
