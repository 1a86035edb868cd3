`timescale 1ns/1ps

// Reference model of the separator for the top-level testbench
package mts_ref_pkg;

  localparam int PARTS    = 4;
  localparam int CHANNELS = 8;
  localparam int RANGES   = 256;
  localparam int FIRINGS  = 4;
  localparam int BEATS    = RANGES * FIRINGS * PARTS;

  // codes
  int chip_table [4][4][16];

  function automatic int hadamard(int a, int b);
    return ($countones(a & b) % 2 == 1) ? -1 : 1;
  endfunction

  function automatic int chip(int t, int f, int l);
    int k = l / 4;
    int j = l % 4;
    return hadamard(f, k) * hadamard(k, j) * hadamard(t, j);
  endfunction

  function automatic string code_text(int t, int f);
    case (t * 4 + f)
      0:  return "+++++-+-++--+--+";
      1:  return "++++-+-+++---++-";
      2:  return "+++++-+---++-++-";
      3:  return "++++-+-+--+++--+";
      4:  return "+-+-+++++--+++--";
      5:  return "+-+-----+--+--++";
      6:  return "+-+-++++-++---++";
      7:  return "+-+------++-++--";
      8:  return "++--+--++++++-+-";
      9:  return "++---++-++++-+-+";
      10: return "++--+--+-----+-+";
      11: return "++---++-----+-+-";
      12: return "+--+++--+-+-++++";
      13: return "+--+--+++-+-----";
      14: return "+--+++---+-+----";
      default: return "+--+--++-+-+++++";
    endcase
  endfunction

  function automatic void build_codes();
    for (int t = 0; t < 4; t++)
      for (int f = 0; f < 4; f++)
        for (int l = 0; l < 16; l++)
          chip_table[t][f][l] = chip(t, f, l);
  endfunction

  // arithmetic
  function automatic int sat16(longint v);
    if (v > 32767) return 32767;
    if (v < -32768) return -32768;
    return int'(v);
  endfunction

  function automatic longint round_shift(longint v, int s);
    if (s == 0) return v;
    return (v + (longint'(1) << (s - 1))) >>> s;
  endfunction

  function automatic int sample_i(logic [23:0] x);
    return int'(signed'(x[23:12]));
  endfunction

  function automatic int sample_q(logic [23:0] x);
    return int'(signed'(x[11:0]));
  endfunction

  function automatic logic [23:0] pack_sample(int i, int q);
    logic [11:0] vi = i[11:0];
    logic [11:0] vq = q[11:0];
    return {vi, vq};
  endfunction

  // xorshift generator, identical in every simulator
  class mts_rng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next32();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int uniform(int lo, int hi);
      return lo + int'(next32() % (hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return (next32() % 100) < percent;
    endfunction
  endclass

  // Echo of transmit t whose code starts at range r0; amplitude a for chips
  // of +1 and b for chips of -1 (a = 2047, b = -2048 is the full-scale echo).
  function automatic int echo(int t, int f, int r0, int r, int a, int b);
    int l = r - r0;
    if (l < 0 || l > 15) return 0;
    return chip_table[t][f][l] > 0 ? a : b;
  endfunction

  function automatic int clip12(int v);
    if (v > 2047) return 2047;
    if (v < -2048) return -2048;
    return v;
  endfunction

  typedef struct {
    logic [2:0]  chan;
    logic [23:0] data;
    int          gap;
    real         release_ns;   // after the strobe in a frame, absolute once queued
    int          fseq;
  } smp_item_t;

  // One frame: its samples, the configuration it runs with, and the beats
  // that the link must carry.
  class mts_frame;
    string        name;
    logic [23:0]  x [PARTS][CHANNELS][FIRINGS][RANGES];
    logic [31:0]  chan_en = 32'hFFFF_FFFF;
    int           corr_scale = 3;
    int           readout_shift = 0;
    bit           check_data = 1;
    logic [31:0]  word [PARTS][CHANNELS][FIRINGS][RANGES];
    int           acc_i [PARTS][CHANNELS][FIRINGS][RANGES];
    int           acc_q [PARTS][CHANNELS][FIRINGS][RANGES];
    smp_item_t    items [FIRINGS][PARTS][$];
    int           fseq0;
    real          strobe_ns [FIRINGS];
    real          last_sample_ns [FIRINGS];
    real          end_ns;
    int           saturated;
    int           bound_misses;
    int           exact_zero_terms;

    function new(string name);
      this.name = name;
    endfunction

    // Loop bounds are members so that Verilator keeps the loops rolled.
    int n_parts = PARTS;
    int n_channels = CHANNELS;
    int n_firings = FIRINGS;
    int n_ranges = RANGES;
    int n_taps = 16;

    function void compute();
      saturated = 0;
      bound_misses = 0;
      exact_zero_terms = 0;
      for (int p = 0; p < n_parts; p++)
        for (int c = 0; c < n_channels; c++)
          compute_channel(p, c);
    endfunction

    function void compute_channel(int p, int c);
      bit en = chan_en[8 * p + c];
      int xs [FIRINGS][RANGES];
      for (int comp = 0; comp < 2; comp++) begin
        for (int f = 0; f < n_firings; f++)
          for (int r = 0; r < n_ranges; r++)
            xs[f][r] = !en ? 0 : (comp == 0) ? sample_i(x[p][c][f][r]) : sample_q(x[p][c][f][r]);
        for (int t = 0; t < n_firings; t++)
          for (int r = 0; r < n_ranges; r++) begin
            int acc = 0;
            longint exact = 0;
            bit clipped = 0;
            for (int f = 0; f < n_firings; f++) begin
              int y = 0;
              longint scaled;
              int pv;
              for (int l = 0; l < n_taps; l++)
                if (r - 15 + l >= 0) y += chip_table[t][f][l] * xs[f][r - 15 + l];
              scaled = round_shift(y, corr_scale);
              pv = sat16(scaled);
              if (pv != scaled) clipped = 1;
              if (f == 0) acc = pv;
              else begin
                longint sum = longint'(acc) + pv;
                acc = sat16(sum);
                if (acc != sum) clipped = 1;
              end
              exact += y;
            end
            if (clipped) saturated++;
            else begin
              // rounding leaves at most 2 LSB against full precision
              longint err = (longint'(acc) << corr_scale) - exact;
              if (err < 0) err = -err;
              if (err > (longint'(2) << corr_scale) || (corr_scale == 0 && err != 0)) bound_misses++;
              if (exact == 0) exact_zero_terms++;
            end
            if (comp == 0) acc_i[p][c][t][r] = acc;
            else acc_q[p][c][t][r] = acc;
          end
      end
      for (int t = 0; t < n_firings; t++)
        for (int r = 0; r < n_ranges; r++) begin
          int oi = sat16(round_shift(acc_i[p][c][t][r], readout_shift));
          int oq = sat16(round_shift(acc_q[p][c][t][r], readout_shift));
          word[p][c][t][r] = {oi[15:0], oq[15:0]};
        end
    endfunction

    // beat k of the frame: range, then transmit, then partition
    function logic [255:0] beat(int k);
      int r = k / 16;
      int t = (k / 4) % 4;
      int p = k % 4;
      logic [255:0] b = '0;
      for (int c = 0; c < n_channels; c++) b[32 * c +: 32] = word[p][c][t][r];
      return b;
    endfunction

    // ordinary stream: range-major, channels in order or shuffled, with
    // optional idle gaps and a per-range release time
    function void make_items(mts_rng rng, bit shuffle, int gap_kind, real rate_ns, real first_ns);
      for (int f = 0; f < n_firings; f++)
        for (int p = 0; p < n_parts; p++) begin
          items[f][p].delete();
          for (int r = 0; r < n_ranges; r++) begin
            int order [CHANNELS];
            for (int c = 0; c < n_channels; c++) order[c] = c;
            if (shuffle)
              for (int i = n_channels - 1; i > 0; i--) begin
                int j = rng.uniform(0, i);
                int tmp = order[i];
                order[i] = order[j];
                order[j] = tmp;
              end
            for (int i = 0; i < n_channels; i++) begin
              smp_item_t it;
              it.chan = order[i][2:0];
              it.data = x[p][order[i]][f][r];
              it.gap = random_gap(rng, gap_kind);
              it.release_ns = (rate_ns > 0.0) ? first_ns + r * rate_ns : 0.0;
              it.fseq = f;
              items[f][p].push_back(it);
            end
          end
        end
    endfunction

    static function int random_gap(mts_rng rng, int kind);
      int u;
      if (kind == 0) return 0;
      u = rng.uniform(0, 99);
      if (u < 50) return 0;
      if (u < 65) return 1;
      if (u < 82) return 2;
      if (u < 95) return rng.uniform(3, 8);
      return rng.uniform(9, 60);
    endfunction

    // Self-test of the code construction: the formula against the printed
    // table, the summed correlation properties, and the adder-sharing form.
    function int code_selftest();
      int bad = 0;
      for (int t = 0; t < n_firings; t++)
        for (int f = 0; f < n_firings; f++) begin
          string s = code_text(t, f);
          for (int l = 0; l < n_taps; l++)
            if ((s[l] == "+" ? 1 : -1) != chip_table[t][f][l]) bad++;
        end

      for (int a = 0; a < n_firings; a++)
        for (int b = 0; b < n_firings; b++)
          for (int lag = -15; lag < n_taps; lag++) begin
            int sum = 0;
            for (int f = 0; f < n_firings; f++)
              for (int l = 0; l < n_taps; l++)
                if (l + lag >= 0 && l + lag < n_taps)
                  sum += chip_table[a][f][l] * chip_table[b][f][l + lag];
            if (sum != ((a == b && lag == 0) ? 64 : 0)) bad++;
          end

      for (int n = 0; n < 4 * n_taps; n++) begin
        int x [16];
        for (int l = 0; l < n_taps; l++) x[l] = ((n * 977 + l * 131 + l * l * 17) % 4096) - 2048;
        for (int f = 0; f < n_firings; f++)
          for (int t = 0; t < n_firings; t++) begin
            int direct = 0;
            int shared = 0;
            for (int l = 0; l < n_taps; l++) direct += chip_table[t][f][l] * x[l];
            for (int k = 0; k < n_firings; k++) begin
              int xk = 0;
              for (int j = 0; j < n_firings; j++) xk += hadamard(k ^ t, j) * x[4 * k + j];
              shared += hadamard(f, k) * xk;
            end
            if (direct != shared) bad++;
          end
      end
      return bad;
    endfunction

    // sample data
    function void fill_random(mts_rng rng);
      for (int p = 0; p < n_parts; p++)
        for (int c = 0; c < n_channels; c++) begin
          int kind = rng.uniform(0, 5);
          for (int f = 0; f < n_firings; f++)
            for (int r = 0; r < n_ranges; r++) begin
              int vi;
              int vq;
              case (kind)
                0, 1: begin vi = rng.uniform(-2048, 2047); vq = rng.uniform(-2048, 2047); end
                2: begin vi = rng.chance(50) ? 2047 : -2048; vq = rng.chance(50) ? 2047 : -2048; end
                3: begin vi = rng.uniform(-6, 6); vq = rng.uniform(-3, 3); end
                4: begin
                  vi = rng.chance(20) ? rng.uniform(-2048, 2047) : 0;
                  vq = rng.chance(20) ? rng.uniform(-2048, 2047) : 0;
                end
                default: begin vi = rng.uniform(-300, 300); vq = rng.uniform(-2048, 2047); end
              endcase
              // large samples at both ends of the window, to expose history leaks
              if (r < 3 || r > 252) begin
                vi = rng.chance(50) ? 2047 : -2048;
                vq = rng.uniform(-2048, 2047);
              end
              x[p][c][f][r] = pack_sample(vi, vq);
            end
        end
    endfunction

    // matched echoes, saturating patterns and rounding-sensitive noise
    function void fill_patterns(mts_rng rng, int variant);
      for (int p = 0; p < n_parts; p++)
        for (int c = 0; c < n_channels; c++) begin
          int t = (p + c + variant) % 4;
          int u = (t + 1 + variant) % 4;
          for (int f = 0; f < n_firings; f++)
            for (int r = 0; r < n_ranges; r++) begin
              int vi = 0;
              int vq = 0;
              case (c)
                0: begin
                  vi = echo(t, f, 0, r, 2047, -2047);
                  vq = echo(t, f, 0, r, -2048, 2047);
                end
                1: begin
                  vi = echo(t, f, 240, r, 2047, -2048);
                  vq = echo(u, f, 240, r, -2048, 2047);
                end
                2: begin
                  vi = echo(t, f, 250, r, 2047, -2048) + echo(u, f, 60, r, 2047, -2047);
                  vq = echo(u, f, 7, r, 1000, -1000) + echo(t, f, 9, r, -1001, 1001);
                end
                3: begin
                  for (int s = 0; s < n_firings; s++) vi += echo(s, f, 100, r, 511, -511);
                  vq = echo(t, f, 30, r, -2048, 2047);
                end
                4: begin
                  vi = -2048;
                  vq = 2047;
                end
                5: begin
                  vi = rng.chance(50) ? 2047 : -2048;
                  vq = rng.chance(50) ? 2047 : -2048;
                end
                6: begin
                  vi = rng.uniform(-2048, 2047);
                  vq = echo(t, f, 128, r, 2047, -2048) + rng.uniform(-40, 40);
                end
                default: begin
                  vi = rng.uniform(-3, 3);
                  vq = echo(u, f, 200, r, 3, -3) + rng.uniform(-1, 1);
                end
              endcase
              x[p][c][f][r] = pack_sample(clip12(vi), clip12(vq));
            end
        end
    endfunction
  endclass

endpackage
