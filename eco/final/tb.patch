diff -ruN a/tb/mts_ref_pkg.sv b/tb/mts_ref_pkg.sv
--- a/tb/mts_ref_pkg.sv	2026-12-24 02:42:58.402853035 +0000
+++ b/tb/mts_ref_pkg.sv	2026-12-24 02:42:58.407888481 +0000
@@ -115,6 +115,48 @@
     return v;
   endfunction
 
+  // gain and phase correction of the final revision
+  localparam logic [31:0] COEF_UNITY  = 32'h0000_0100;
+  localparam logic [31:0] COEF_FIELDS = 32'h03FF_03FF;
+
+  typedef logic [31:0] coef_set_t [PARTS * CHANNELS];
+
+  function automatic logic [31:0] coef_word(int re, int im);
+    logic [9:0] a = re[9:0];
+    logic [9:0] b = im[9:0];
+    return {6'h0, b, 6'h0, a};
+  endfunction
+
+  function automatic int coef_re(logic [31:0] w);
+    return int'(signed'(w[9:0]));
+  endfunction
+
+  function automatic int coef_im(logic [31:0] w);
+    return int'(signed'(w[25:16]));
+  endfunction
+
+  // v / 256 rounded to the nearest integer, ties to even
+  function automatic longint round_even_256(longint v);
+    longint q = v >>> 8;
+    longint rest = v - (q << 8);
+    if (rest > 128 || (rest == 128 && q[0])) q++;
+    return q;
+  endfunction
+
+  function automatic int sat12(longint v);
+    if (v > 2047) return 2047;
+    if (v < -2048) return -2048;
+    return int'(v);
+  endfunction
+
+  function automatic logic [23:0] correct(logic [23:0] x, logic [31:0] w);
+    longint i = sample_i(x);
+    longint q = sample_q(x);
+    longint a = coef_re(w);
+    longint b = coef_im(w);
+    return pack_sample(sat12(round_even_256(a * i - b * q)), sat12(round_even_256(b * i + a * q)));
+  endfunction
+
   typedef struct {
     logic [2:0]  chan;
     logic [23:0] data;
@@ -144,8 +186,74 @@
     int           bound_misses;
     int           exact_zero_terms;
 
+    // Coefficient words as COEF holds them. With corrected = 0 the samples
+    // go to the correlator unchanged, as in the base revision.
+    logic [31:0]  coef [PARTS][CHANNELS];
+    bit           corrected = 1;
+    int           clipped_high;
+    int           clipped_low;
+    int           ties_even;
+    int           ties_odd;
+
+    // A frame whose set may be either of two takes alt's words once the
+    // link has shown which.
+    mts_frame     alt;
+
     function new(string name);
       this.name = name;
+      set_coefs_unity();
+    endfunction
+
+    function void set_coefs(coef_set_t words);
+      for (int p = 0; p < n_parts; p++)
+        for (int c = 0; c < n_channels; c++) coef[p][c] = words[8 * p + c] & COEF_FIELDS;
+    endfunction
+
+    function void set_coefs_unity();
+      for (int p = 0; p < n_parts; p++)
+        for (int c = 0; c < n_channels; c++) coef[p][c] = COEF_UNITY;
+    endfunction
+
+    // same samples and configuration, another coefficient set
+    function mts_frame twin(string suffix, coef_set_t words);
+      mts_frame fr = new({name, suffix});
+      fr.n_channels = n_channels;
+      for (int p = 0; p < n_parts; p++)
+        for (int c = 0; c < n_channels; c++)
+          for (int f = 0; f < n_firings; f++)
+            for (int r = 0; r < n_ranges; r++) fr.x[p][c][f][r] = x[p][c][f][r];
+      fr.chan_en = chan_en;
+      fr.corr_scale = corr_scale;
+      fr.readout_shift = readout_shift;
+      fr.check_data = check_data;
+      fr.set_coefs(words);
+      return fr;
+    endfunction
+
+    function void take_words(mts_frame other);
+      for (int p = 0; p < n_parts; p++)
+        for (int c = 0; c < n_channels; c++)
+          for (int t = 0; t < n_firings; t++)
+            for (int r = 0; r < n_ranges; r++) word[p][c][t][r] = other.word[p][c][t][r];
+    endfunction
+
+    // the corrected sample, counting saturation and rounding ties
+    function logic [23:0] corrected_sample(logic [23:0] xin, logic [31:0] w);
+      longint i = sample_i(xin);
+      longint q = sample_q(xin);
+      longint sum [2];
+      sum[0] = coef_re(w) * i - coef_im(w) * q;
+      sum[1] = coef_im(w) * i + coef_re(w) * q;
+      for (int k = 0; k < 2; k++) begin
+        longint rounded = round_even_256(sum[k]);
+        if (rounded > 2047) clipped_high++;
+        if (rounded < -2048) clipped_low++;
+        if ((sum[k] & 255) == 128) begin
+          if (((sum[k] >>> 8) & 1) == 0) ties_even++;
+          else ties_odd++;
+        end
+      end
+      return correct(xin, w);
     endfunction
 
     // Loop bounds are members so that Verilator keeps the loops rolled.
@@ -159,6 +267,10 @@
       saturated = 0;
       bound_misses = 0;
       exact_zero_terms = 0;
+      clipped_high = 0;
+      clipped_low = 0;
+      ties_even = 0;
+      ties_odd = 0;
       for (int p = 0; p < n_parts; p++)
         for (int c = 0; c < n_channels; c++)
           compute_channel(p, c);
@@ -167,10 +279,14 @@
     function void compute_channel(int p, int c);
       bit en = chan_en[8 * p + c];
       int xs [FIRINGS][RANGES];
+      logic [23:0] xc [FIRINGS][RANGES];
+      for (int f = 0; f < n_firings; f++)
+        for (int r = 0; r < n_ranges; r++)
+          xc[f][r] = (corrected && en) ? corrected_sample(x[p][c][f][r], coef[p][c]) : x[p][c][f][r];
       for (int comp = 0; comp < 2; comp++) begin
         for (int f = 0; f < n_firings; f++)
           for (int r = 0; r < n_ranges; r++)
-            xs[f][r] = !en ? 0 : (comp == 0) ? sample_i(x[p][c][f][r]) : sample_q(x[p][c][f][r]);
+            xs[f][r] = !en ? 0 : (comp == 0) ? sample_i(xc[f][r]) : sample_q(xc[f][r]);
         for (int t = 0; t < n_firings; t++)
           for (int r = 0; r < n_ranges; r++) begin
             int acc = 0;
diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh	2026-12-24 02:42:58.402759871 +0000
+++ b/tb/run.sh	2026-12-24 02:42:58.408330528 +0000
@@ -12,7 +12,7 @@
 else
   build=${TB_BUILD:-$root/build/tb_$channels}
 fi
-tests=(workload random_order link_hold core_reset apb_reset strobes enables scales order config_idle cfg_race apb_reset_xing short_reset cmd_reset cmd_clear_reset double_reset)
+tests=(workload random_order link_hold core_reset apb_reset,apb_reset_xing strobes enables,cfg_race scales order config_idle coef coef_commit short_reset cmd_reset cmd_clear_reset double_reset)
 bench_files=("$root/tb/mts_ref_pkg.sv" "$root/tb/troilite_mts_tb.sv")
 
 # design sources: TB_DUT_FILES overrides, packages go first
diff -ruN a/tb/troilite_mts_tb.sv b/tb/troilite_mts_tb.sv
--- a/tb/troilite_mts_tb.sv	2026-12-24 02:52:38.260812143 +0000
+++ b/tb/troilite_mts_tb.sv	2026-12-24 02:52:38.266439606 +0000
@@ -9,6 +9,8 @@
   localparam real DRIVE       = 0.1;
   localparam real APB_DRIVE   = 1.0;
   localparam real WATCHDOG_NS = 300000.0;
+  // The coef run holds four parts.
+  localparam real COEF_WATCHDOG_NS = 600000.0;
   localparam real RACE_WATCHDOG_NS = 500000.0;
   localparam real XING_WATCHDOG_NS = 2500000.0;
   localparam int  XING_MAX_OFFSET = 30;
@@ -30,7 +32,7 @@
   localparam logic [11:0] A_ERR_ORDER  = 12'h018;
   localparam logic [11:0] A_COEF       = 12'h400;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D54_5301;
+  localparam logic [31:0] ID_VALUE = 32'h4D54_5303;
 
   // ports
   logic             clk = 1'b0;
@@ -154,7 +156,7 @@
     function real watchdog_ns();
       real limit = 0.0;
       foreach (tests[i])
-        limit += (tests[i] == "apb_reset_xing") ? XING_WATCHDOG_NS
+        limit += (tests[i] == "apb_reset_xing") ? XING_WATCHDOG_NS : (tests[i] == "coef") ? COEF_WATCHDOG_NS
                : (tests[i] == "cfg_race") ? RACE_WATCHDOG_NS : WATCHDOG_NS;
       return limit;
     endfunction
@@ -417,6 +419,7 @@
         return;
       end
       fr = exp_frames[0];
+      resolve_alternative(fr);
       fr = race_follow(fr);
       want = expected_beat(fr);
       if (bf_data !== want) begin
@@ -612,6 +615,9 @@
     endtask
 
     // STATUS, ERR_STROBE and ERR_ORDER may be 1 us old; -1 skips a field
+    // Frames completed before the part of a run that counts from zero
+    int frames_before = 0;
+
     task status_expect(int aligned, int open, int pending, int frames, string what, int firing = -1, int busy = -1);
       logic [31:0] st;
       apb_rd(A_STATUS, st);
@@ -621,7 +627,8 @@
       if (firing >= 0 && st[3:2] !== firing[1:0]) fail($sformatf("%s: STATUS.FIRING = %0d, want %0d", what, st[3:2], firing));
       if (pending >= 0 && st[4] !== pending[0]) fail($sformatf("%s: STATUS.PENDING = %b", what, st[4]));
       if (busy >= 0 && st[5] !== busy[0]) fail($sformatf("%s: STATUS.CONFIG_BUSY = %b", what, st[5]));
-      if (frames >= 0 && st[15:8] !== frames[7:0]) fail($sformatf("%s: STATUS.FRAMES = %0d, want %0d", what, st[15:8], frames));
+      if (frames >= 0 && st[15:8] !== 8'(frames + frames_before))
+        fail($sformatf("%s: STATUS.FRAMES = %0d, want %0d", what, st[15:8], 8'(frames + frames_before)));
     endtask
 
     function bit bytes_between(logic [31:0] low, logic [31:0] value, logic [31:0] high);
@@ -769,7 +776,7 @@
       real t0 = $realtime;
       do begin
         apb_rd(A_CMD, v);
-        if (v[31:2] !== 30'h0 || (v[1:0] & ~requested) !== 2'b00)
+        if (v[31:3] !== 29'h0 || (v[1:0] & ~requested) !== 2'b00)
           fail($sformatf("%s: CMD reads %h with %b requested", what, v, requested));
         if ($realtime - t0 > 2000.0) begin
           fail($sformatf("%s: CMD still reads %h after 2 us", what, v));
@@ -789,6 +796,7 @@
       fr.corr_scale = corr_scale;
       fr.readout_shift = readout_shift;
       fr.chan_en = enables;
+      fr.set_coefs(coef_words);
       return fr;
     endfunction
 
@@ -880,6 +888,7 @@
       @(posedge preset_n);
       apb_release_ns = $realtime;
       apb_released = 1;
+      coef_words = '{default: COEF_UNITY};
     endtask
 
     function void forget_core_state();
@@ -918,6 +927,7 @@
       real idle_start;
       logic [31:0] v;
 
+      load_random_set("workload set");
       fr1 = random_frame("capacity frame", 3, 0, 32'hFFFF_FFFF, 0, 0);
       fr2 = new_frame("40 MS/s frame", 3, 0, 32'hFFFF_FFFF);
       fr2.fill_random(rng);
@@ -988,6 +998,7 @@
       mts_frame fr;
       int fs3;
 
+      load_random_set("link hold set");
       set_config(3, 1, 32'hFFFF_FFFF);
       fr = random_frame("held frame", 3, 1, 32'hFFFF_FFFF, 0, 0);
       wait_until_ns(apb_last_write_ns + 2000.0);
@@ -1034,6 +1045,7 @@
       logic [31:0] en = 32'hFFFE_7FDF;
       logic [31:0] st;
 
+      load_random_set("core reset set");
       set_config(2, 3, en);
       fr1 = random_frame("frame before reset", 2, 3, en, 0, 0);
       fr1.check_data = 0;
@@ -1043,6 +1055,11 @@
       fr3.check_data = 0;
       make_order_items(fr3, 0, 1, "lead", 60, 0, 3);
       fr4 = random_frame("frame after the second reset", 2, 3, en, 0, 0);
+      // COEF word 4 is written in the first reset, less than 2 us ahead of the
+      // strobe that opens frame 2, so that frame may still run on the old word.
+      allow_word(fr2, 4, 32'h0234_0278, " with COEF word 4 from the reset");
+      fr3.coef[0][4] = 32'h0234_0278;
+      fr4.coef[0][4] = 32'h0234_0278;
       wait_until_ns(apb_last_write_ns + 2000.0);
 
       // frame 1 with one early strobe, then a core reset in its read-out
@@ -1086,9 +1103,9 @@
           apb_expect(A_CHAN_EN, en, "CHAN_EN during core reset");
           apb_expect(A_ERR_STROBE, 32'h0000_0001, "ERR_STROBE keeps its value during core reset");
           apb_expect(A_ERR_ORDER, 32'h0001_0000, "ERR_ORDER keeps its value during core reset");
-          apb_wr(A_COEF + 12'h010, 32'h1234_5678);
+          coef_write(4, 32'h1234_5678);
           apb_wr(A_CTRL, 32'h0000_0032);
-          apb_expect(A_COEF + 12'h010, 32'h0, "COEF during core reset");
+          coef_expect_all("COEF during core reset");
           apb_rd(A_STATUS, st);
           if (st !== 32'h0000_002F) fail($sformatf("STATUS reads %h during core reset, want 0000002f", st));
         end
@@ -1178,9 +1195,11 @@
       mts_frame fr2;
       logic [31:0] en = 32'hF7FF_EFBF;
 
+      load_random_set("APB reset set");
       set_config(1, 1, en);
       fr1 = random_frame("frame across the APB reset", 1, 1, en, 0, 0);
       fr2 = random_frame("frame with reset values", 3, 0, 32'hFFFF_FFFF, 0, 0);
+      fr2.set_coefs_unity();
       wait_until_ns(apb_last_write_ns + 2000.0);
 
       begin_frame(fr1);
@@ -1226,13 +1245,14 @@
           apb_expect(A_CHAN_EN, 32'hFFFF_FFFF, "CHAN_EN after the APB reset");
           apb_expect(A_CMD, 32'h0, "CMD after the APB reset");
           apb_expect(A_ID, ID_VALUE, "ID after the APB reset");
-          apb_expect(A_COEF, 32'h0, "COEF after the APB reset");
+          coef_expect_all("after the APB reset");
         end
       join
       wait_until_ns(apb_release_ns + 2000.0);
       play_frame(fr2, 300.0, 1);
       wait_ns(1100.0);
       status_expect(1, 0, 0, 2, "two frames across the APB reset", 0, 0);
+      apb_reset_before_firing0();
     endtask
 
     task test_strobes();
@@ -1327,6 +1347,7 @@
       cmd_wait_done("CLEAR_ERR", 2'b10);
       copy_follow(A_ERR_STROBE, 32'hFFFF_FFFF, 32'h0000_0001, 32'h0, 1100.0, "ERR_STROBE after CLEAR_ERR");
       status_expect(1, 0, 0, 2, "FRAMES kept by CLEAR_ERR", 0, 0);
+      strobes_meeting_writes();
     endtask
 
     task test_enables();
@@ -1538,17 +1559,18 @@
       apb_expect(A_CTRL, 32'h0000_0003, "CTRL after writes elsewhere");
       apb_expect(A_CHAN_EN, 32'hFFFF_FFFF, "CHAN_EN after writes elsewhere");
       apb_expect(A_ERR_STROBE, 32'h0, "ERR_STROBE after a write");
-      apb_wr(A_COEF, 32'h0123_4567);
+      coef_write(0, 32'h0123_4567);
       apb_wr(A_COEF + 12'h0FC, 32'hFFFF_FFFF);
       apb_wr(A_COEF + 12'h081, 32'hA5A5_A5A5);
-      apb_expect(A_COEF, 32'h0, "COEF first word");
-      apb_expect(A_COEF + 12'h0FC, 32'h0, "COEF last word");
-      apb_expect(A_COEF + 12'h080, 32'h0, "COEF middle word");
+      apb_expect(A_COEF, 32'h0123_0167, "COEF first word");
+      apb_expect(A_COEF + 12'h0FC, 32'h0, "COEF last address");
+      apb_expect(A_COEF + 12'h080, 32'h0, "COEF unused word");
+      apb_expect(A_COEF + 12'h07C, COEF_UNITY, "COEF last word");
       apb_wr(A_CTRL, 32'hFFFF_FFFF);
       apb_expect(A_CTRL, 32'h0000_0033, "CTRL reserved bits");
       apb_wr(A_CTRL, 32'h0000_00CE);
       apb_expect(A_CTRL, 32'h0000_0002, "CTRL reserved bits");
-      apb_wr(A_CMD, 32'hFFFF_FFFC);
+      apb_wr(A_CMD, 32'hFFFF_FFF8);
       apb_expect(A_CMD, 32'h0, "CMD reserved bits");
       apb_wr(A_CTRL, 32'h0000_0003);
       busy_follow("CTRL write while idle");
@@ -1610,11 +1632,11 @@
     real      race_strobe_ns = 0.0;
     int       race_count = 0;
     real      race_phase = -1.0;
-    int       race_first = 34;
+    int       race_first = 46;
     int       race_span = 32;
     int       race_tail = 1;
-    int       race_min_delayed = 4;
-    int       race_ready_limit = 12;
+    int       race_min_delayed = 12;
+    int       race_ready_limit = 22;
 
     function mts_frame race_follow(mts_frame fr);
       if (race_carrier == null || fr != race_carrier) return fr;
@@ -1987,40 +2009,52 @@
       end while (st[5] !== 1'b0);
     endtask
 
-    // configurations of the interrupted exchanges
+    // sets of the interrupted exchanges
 
-    int          xing_scale [2] = '{1, 2};
-    int          xing_shift [2] = '{2, 1};
-    logic [31:0] xing_enables [2] = '{32'hDF7B_EFD6, 32'h7BEF_B5FD};
+    coef_set_t xing_sets [2];
 
+    // Set k has a distinct word on every channel, never unity and never the
+    // other set's word on the same channel.
     function mts_frame xing_config_model(int k);
-      return race_model_of(xing_carrier, $sformatf("configuration %s", (k == 0) ? "a" : "b"), xing_scale[k],
-                           xing_shift[k], xing_enables[k]);
+      mts_frame fr;
+      for (int i = 0; i < n_coefs; i++) begin
+        logic [31:0] w;
+        bit          taken;
+        do begin
+          w = coef_word(rng.uniform(-512, 511), rng.uniform(-512, 511));
+          taken = w == COEF_UNITY || (k == 1 && w == xing_sets[0][i]);
+          for (int j = 0; j < i; j++) if (w == xing_sets[k][j]) taken = 1;
+        end while (taken);
+        xing_sets[k][i] = w;
+      end
+      fr = xing_carrier.twin("", xing_sets[k]);
+      fr.name = $sformatf("set %s", (k == 0) ? "a" : "b");
+      fr.compute();
+      return fr;
     endfunction
 
     function mts_frame xing_reset_model();
-      return race_model_of(xing_carrier, "the reset values", 3, 0, 32'hFFFF_FFFF);
+      coef_set_t unity = '{default: COEF_UNITY};
+      mts_frame  fr = xing_carrier.twin("", unity);
+      fr.name = "the unity set";
+      fr.compute();
+      return fr;
     endfunction
 
-    // Configuration k goes to the partitions' shadow first. The interrupted
-    // exchange then carries the same values, so a frame that starts before
-    // it arrives runs on them too.
+    // COEF writes start no exchange, so the shadow keeps unity from the last reset.
     task xing_prepare(int k);
-      real took;
-      set_config(xing_scale[k], xing_shift[k], xing_enables[k]);
-      xing_wait_idle(apb_last_write_ns, $sformatf("configuration %s", (k == 0) ? "a" : "b"), took);
+      coef_load(xing_sets[k]);
     endtask
 
-    // a CTRL write for one configuration, a CHAN_EN write for the other
     task xing_start(int k, int offset);
-      if (k == 0) xing_write_reset(A_CTRL, {26'h0, 2'(xing_shift[k]), 2'b00, 2'(xing_scale[k])}, offset);
-      else xing_write_reset(A_CHAN_EN, xing_enables[k], offset);
+      xing_write_reset(A_CMD, 32'h0000_0004, offset);
     endtask
 
     task xing_expect_reset_values(string what);
       apb_expect(A_CTRL, 32'h0000_0003, $sformatf("%s: CTRL", what));
       apb_expect(A_CHAN_EN, 32'hFFFF_FFFF, $sformatf("%s: CHAN_EN", what));
       apb_expect(A_CMD, 32'h0, $sformatf("%s: CMD", what));
+      coef_expect_all(what);
     endtask
 
     // ---------------------------------------------------------------------
@@ -2248,6 +2282,7 @@
       bit          opened;
 
       width = '{0.3, 0.3, period_ns + 0.3};
+      load_random_set("short reset set");
       set_config(1, 2, en);
       for (int i = 0; i < 7; i++) fr[i] = random_frame($sformatf("short reset frame %0d", i), 1, 2, en, 0, 0);
       wait_until_ns(apb_last_write_ns + 2000.0);
@@ -2333,7 +2368,7 @@
       end
     endtask
 
-    real cmd_reset_delays [$] = '{0.0, 6.0, 13.0, 20.0, 27.0};
+    real cmd_reset_delays [$] = '{0.0, 4.0, 7.0};
 
     task test_cmd_reset();
       logic [31:0] en = 32'hBFFD_FF7F;
@@ -2342,6 +2377,7 @@
       mts_frame    after;
       logic [31:0] v;
 
+      load_random_set("REALIGN reset set");
       set_config(2, 1, en);
       fr = random_frame("frame after REALIGN and a core reset", 2, 1, en, 0, 0);
       whole = random_frame("whole frame after REALIGN and a core reset", 2, 1, en, 0, 0);
@@ -2589,6 +2625,7 @@
       mts_frame    after;
       string       what;
 
+      load_random_set("double reset set");
       set_config(1, 3, en);
       fr = random_frame("frame after two core resets", 1, 3, en, 0, 0);
       whole = random_frame("whole frame after two core resets", 1, 3, en, 0, 0);
@@ -2644,6 +2681,602 @@
     endtask
 
     // ---------------------------------------------------------------------
+    // final revision: coefficients
+
+    coef_set_t coef_words = '{default: COEF_UNITY};   // what COEF holds
+    int        n_coefs = PARTS * CHANNELS;               // loop bounds kept rolled, as in mts_frame
+    int        n_frames = 4;
+    int        n_cases = 10;
+    int        ready_limit = 22;
+
+
+    // Which of a frame's two allowed sets the link carries shows at the first
+    // beat where they differ. The frame is then held to that set.
+    function void resolve_alternative(mts_frame fr);
+      logic [255:0] first;
+      logic [255:0] second;
+      if (fr.alt == null) return;
+      first = fr.beat(beat_index);
+      second = fr.alt.beat(beat_index);
+      if (first === second) return;
+      if (bf_data === second) begin
+        fr.take_words(fr.alt);
+        note($sformatf("%s: the link carries %s from beat %0d", fr.name, fr.alt.name, beat_index));
+      end else if (bf_data === first) begin
+        note($sformatf("%s: the link carries the earlier set from beat %0d", fr.name, beat_index));
+      end else begin
+        return;
+      end
+      fr.alt = null;
+    endfunction
+
+    // register access
+
+    task coef_write(int k, logic [31:0] value);
+      apb_wr(A_COEF + 12'(4 * k), value);
+      coef_words[k] = value & COEF_FIELDS;
+    endtask
+
+    task coef_load(coef_set_t words, bit noise = 0);
+      for (int k = 0; k < n_coefs; k++)
+        coef_write(k, noise ? (words[k] | (rng.next32() & ~COEF_FIELDS)) : words[k]);
+    endtask
+
+    task coef_expect_all(string what);
+      for (int k = 0; k < n_coefs; k++)
+        apb_expect(A_COEF + 12'(4 * k), coef_words[k], $sformatf("%s, COEF word %0d", what, k));
+    endtask
+
+    // CONFIG_BUSY, and CMD bit 2 with it, clear within 2 us of the write
+    task wait_config_idle(real write_ns, string what);
+      logic [31:0] v;
+      do begin
+        apb_rd(A_STATUS, v);
+        if (v[5] === 1'b1 && $realtime - write_ns > 2000.0) begin
+          fail($sformatf("%s: STATUS.CONFIG_BUSY still set 2 us after the write", what));
+          return;
+        end
+      end while (v[5] !== 1'b0);
+      apb_expect(A_CMD, 32'h0, $sformatf("%s: CMD once CONFIG_BUSY is clear", what));
+    endtask
+
+    longint commit_cyc = 0;
+
+    task commit_write();
+      apb_wr(A_CMD, 32'h0000_0004);
+      commit_cyc = cyc;
+    endtask
+
+    task coef_commit(string what);
+      real write_ns;
+      commit_write();
+      write_ns = apb_last_write_ns;
+      apb_expect(A_CMD, 32'h0000_0004, $sformatf("%s: CMD right after the commit", what));
+      wait_config_idle(write_ns, what);
+    endtask
+
+    task load_random_set(string what);
+      coef_set_t words;
+      random_coefs(words);
+      coef_load(words);
+      coef_commit(what);
+    endtask
+
+    // any value but unity in every field
+    function void random_coefs(output coef_set_t words);
+      for (int k = 0; k < n_coefs; k++) begin
+        int a = rng.uniform(-512, 511);
+        int b = rng.uniform(-512, 511);
+        if (a == 256 && b == 0) b = 1;
+        words[k] = coef_word(a, b);
+      end
+    endfunction
+
+    // count words changed to new random values, two partitions at least
+    function void change_coefs(ref coef_set_t words, input int count);
+      for (int i = 0; i < count; i++) begin
+        int k = (i % 4) * 8 + rng.uniform(0, 7);
+        logic [31:0] w;
+        do w = coef_word(rng.uniform(-512, 511), rng.uniform(-512, 511));
+        while (w == words[k]);
+        words[k] = w;
+      end
+    endfunction
+
+    // fr may run with word k at value instead of its own, but on one set
+    function void allow_word(mts_frame fr, int k, logic [31:0] value, string what);
+      coef_set_t words;
+      for (int i = 0; i < n_coefs; i++) words[i] = fr.coef[i / 8][i % 8];
+      words[k] = value;
+      fr.alt = fr.twin(what, words);
+      fr.alt.compute();
+    endfunction
+
+    // strobes against configuration writes
+
+    int ready_fastest = 0;
+    int ready_slowest = 0;
+
+    // Strobes firing f of fr delay cycles after a commit. The strobe may meet
+    // the configuration write, so smpN_ready must rise within 22 cycles.
+    task commit_and_strobe(mts_frame fr, int f, int delay, string what);
+      bit [3:0] seen = '0;
+      int       slowest = 0;
+      commit_write();
+      while (cyc < commit_cyc + delay) tick();
+      fire_firing(fr, f, 1, 0);
+      for (int k = 1; k <= ready_limit + 1 && seen != 4'hF; k++) begin
+        @(posedge clk);
+        for (int p = 0; p < 4; p++)
+          if (smp_ready[p] === 1'b1 && !seen[p]) begin
+            if (k <= 3) fail($sformatf("%s: stream %0d ready %0d cycles after the strobe", what, p, k));
+            seen[p] = 1'b1;
+            slowest = k;
+          end
+      end
+      #(SETTLE);
+      if (seen != 4'hF) fail($sformatf("%s: smp_ready (%b) did not rise within %0d cycles of the strobe", what, seen, ready_limit));
+      if (ready_fastest == 0 || slowest < ready_fastest) ready_fastest = slowest;
+      if (slowest > ready_slowest) ready_slowest = slowest;
+      note($sformatf("%s: strobe %0d cycles after the commit, ready after %0d", what, delay, slowest));
+    endtask
+
+    // A frame whose firing-0 strobe meets the commit of next may run on
+    // either set, but whole.
+    function mts_frame frame_either(string name, int corr_scale, int readout_shift, coef_set_t earlier,
+                                    coef_set_t next);
+      mts_frame fr = random_frame(name, corr_scale, readout_shift, 32'hFFFF_FFFF, 0, 0);
+      fr.set_coefs(earlier);
+      fr.alt = fr.twin(" with the set of the commit at its strobe", next);
+      fr.alt.compute();
+      return fr;
+    endfunction
+
+    // Each strobe of four frames follows the commit of a changed set by 0 to
+    // 30 cycles, so that some of them meet the configuration write. A strobe
+    // that meets it waits, which shows as a spread of the ready delays.
+    task strobes_meeting_writes();
+      coef_set_t earlier;
+      coef_set_t words;
+      mts_frame  fr;
+      logic [31:0] st;
+      int delay = 0;
+
+      load_random_set("set before the strobes that meet writes");
+      earlier = coef_words;
+      wait_ns(500.0);
+      for (int n = 0; n < n_frames; n++) begin
+        words = coef_words;
+        change_coefs(words, 8);
+        coef_load(words);
+        fr = frame_either($sformatf("frame %0d of strobes meeting writes", n), 2, 2, earlier, words);
+        begin_frame(fr);
+        for (int f = 0; f < fr.n_firings; f++) begin
+          if (f > 0) begin
+            wait_firing_taken(fr.fseq0 + f - 1, 20000.0);
+            wait_ns(300.0);
+            words = coef_words;
+            change_coefs(words, 8);
+            coef_load(words);
+          end
+          commit_and_strobe(fr, f, delay, $sformatf("%s firing %0d", fr.name, f));
+          delay += 2;
+        end
+        earlier = coef_words;
+        wait_firing_taken(fr.fseq0 + 3, 20000.0);
+        wait_frame_done(fr, 20000.0);
+        wait_ns(300.0);
+      end
+      note($sformatf("strobes after commits: ready after %0d to %0d cycles", ready_fastest, ready_slowest));
+      if (ready_slowest < ready_fastest + 4) fail("no strobe was held by a configuration write");
+      wait_ns(1100.0);
+      apb_expect(A_ERR_STROBE, 32'h0, "strobes that meet writes are not overruns");
+      apb_rd(A_STATUS, st);
+      if (st[15:8] !== 8'd6) fail($sformatf("STATUS.FRAMES = %0d after the strobes that meet writes, want 6", st[15:8]));
+    endtask
+
+    // APB reset while idle, with firing 0 strobed while preset_n is low: that
+    // frame keeps the loaded set and configuration, the next one has unity.
+    task apb_reset_before_firing0();
+      logic [31:0] en = 32'hBFFF_FFFD;
+      mts_frame fr1;
+      mts_frame fr2;
+
+      load_random_set("set before the second APB reset");
+      set_config(2, 3, en);
+      fr1 = random_frame("frame strobed in the APB reset", 2, 3, en, 0, 0);
+      fr2 = random_frame("frame after the second APB reset", 3, 0, 32'hFFFF_FFFF, 0, 0);
+      fr2.set_coefs_unity();
+      wait_until_ns(apb_last_write_ns + 2000.0);
+
+      begin_frame(fr1);
+      while (apb_busy) @(posedge pclk);
+      apb_busy = 1;
+      apb_reset_assert();
+      ticks(2);
+      fire_firing(fr1, 0, 1, 1);
+      ticks(14);
+      apb_reset_release();
+      apb_busy = 0;
+      apb_expect(A_CTRL, 32'h0000_0003, "CTRL after the second APB reset");
+      coef_expect_all("after the second APB reset");
+      run_frame(fr1, 300.0, 1, 1);
+      play_frame(fr2, 300.0, 1);
+      wait_ns(1100.0);
+      status_expect(1, 0, 0, 4, "after the second APB reset", 0, 0);
+    endtask
+
+    // reference self-test against worked values: sample, coefficient, result
+    function void correction_selftest();
+      int cases [10][6] = '{'{2047, -2048, 181, 181, 2047, -1}, '{1, 0, 128, 0, 0, 0}, '{3, 0, 128, 0, 2, 0},
+                            '{-1, 0, 128, 0, 0, 0}, '{-3, 0, 128, 0, -2, 0}, '{2047, 2047, 511, 511, 0, 2047},
+                            '{-2048, -2048, -512, 0, 2047, 2047}, '{2047, 5, -512, 0, -2048, -10},
+                            '{100, -37, 256, 0, 100, -37}, '{-2048, 2047, -512, -512, 2047, 2}};
+      for (int i = 0; i < n_cases; i++) begin
+        logic [23:0] x = pack_sample(cases[i][0], cases[i][1]);
+        logic [31:0] w = coef_word(cases[i][2], cases[i][3]);
+        logic [23:0] want = pack_sample(cases[i][4], cases[i][5]);
+        if (correct(x, w) !== want)
+          fail($sformatf("reference: sample %h with COEF %h gives %h, want %h", x, w, correct(x, w), want));
+      end
+      if (coef_re(32'h0258_0258) != -424 || coef_im(32'h0258_0258) != -424)
+        fail("reference: a field written as 600 is not -424");
+    endfunction
+
+    // ---------------------------------------------------------------------
+    // final revision's runs
+
+    task test_coef_random();
+      coef_set_t words;
+      mts_frame fr1;
+      mts_frame fr2;
+      logic [31:0] en = 32'hEFFF_7FFB;
+
+      // any value in every field, with the bits around the fields set at random
+      random_coefs(words);
+      words[1] = 32'h0258_0258;
+      coef_load(words, 1);
+      coef_expect_all("first random set");
+      set_config(0, 0, 32'hFFFF_FFFF);
+      wait_config_idle(apb_last_write_ns, "scale 0");
+      coef_commit("first random set");
+
+      // scale 0 without saturation, so that every rounding of a sample shows
+      fr1 = new_frame("random coefficients at scale 0", 0, 0, 32'hFFFF_FFFF);
+      for (int p = 0; p < fr1.n_parts; p++)
+        for (int c = 0; c < fr1.n_channels; c++)
+          for (int f = 0; f < fr1.n_firings; f++)
+            for (int r = 0; r < fr1.n_ranges; r++)
+              fr1.x[p][c][f][r] = pack_sample(rng.uniform(-700, 700), rng.uniform(-700, 700));
+      fr1.make_items(rng, 1, 1, 0.0, 0.0);
+      play_frame(fr1, 300.0, 1);
+      note($sformatf("%s: %0d and %0d ties to an even and an odd quotient, %0d saturated terms", fr1.name,
+                     fr1.ties_even, fr1.ties_odd, fr1.saturated));
+      if (fr1.ties_even == 0 || fr1.ties_odd == 0)
+        fail($sformatf("%s: ties to an even and to an odd quotient are not both covered", fr1.name));
+
+      random_coefs(words);
+      coef_load(words);
+      set_config(2, 1, en);
+      wait_config_idle(apb_last_write_ns, "second random set");
+      fr2 = random_frame("random coefficients and samples", 2, 1, en, 0, 1);
+      play_frame(fr2, 300.0, 1);
+      note($sformatf("%s: %0d high and %0d low saturated samples", fr2.name, fr2.clipped_high, fr2.clipped_low));
+      wait_ns(1100.0);
+      status_expect(1, 0, 0, 2, "after two frames", 0, 0);
+    endtask
+
+    task test_coef_extremes();
+      int extremes [32][2] = '{'{-512, 0}, '{511, 0}, '{0, -512}, '{0, 511}, '{-512, -512}, '{511, 511},
+                               '{-512, 511}, '{511, -512}, '{181, 181}, '{181, -181}, '{-181, 181}, '{-1, 0},
+                               '{0, -1}, '{1, 1}, '{-1, -1}, '{-256, 0}, '{0, 256}, '{0, -256}, '{128, 0},
+                               '{128, 128}, '{-512, 1}, '{1, -512}, '{511, 1}, '{255, 255}, '{-257, 3},
+                               '{384, -384}, '{100, -300}, '{-300, 100}, '{3, 509}, '{510, -2}, '{256, 0},
+                               '{-128, 0}};
+      int impulses [16][2] = '{'{2047, -2048}, '{-2048, -2048}, '{2047, 2047}, '{-2048, 2047}, '{2047, 0},
+                               '{0, -2048}, '{-2048, 0}, '{0, 2047}, '{1, 3}, '{-1, -3}, '{5, -5}, '{7, 9},
+                               '{1000, -1000}, '{-1447, 1447}, '{1447, 1447}, '{-2048, -1}};
+      coef_set_t words;
+      mts_frame fr1;
+      mts_frame fr2;
+      int r45 = -1;
+
+      correction_selftest();
+      set_config(0, 0, 32'hFFFF_FFFF);
+      for (int k = 0; k < n_coefs; k++) words[k] = coef_word(extremes[k][0], extremes[k][1]);
+      coef_load(words);
+      coef_commit("extreme coefficients");
+
+      // Impulses 16 ranges apart, at 64m + 16f in firing f, so that every
+      // corrected sample shows on the link unmixed: at scale 0 the word of
+      // transmit t at range r0 + 15 - l is chip l of its code times the sample.
+      fr1 = new_frame("impulses through extreme coefficients", 0, 0, 32'hFFFF_FFFF);
+      for (int p = 0; p < fr1.n_parts; p++)
+        for (int c = 0; c < fr1.n_channels; c++)
+          for (int f = 0; f < fr1.n_firings; f++)
+            for (int r = 0; r < fr1.n_ranges; r++) begin
+              int i = (r / 64) * 4 + f;
+              int pick = (i + 8 * p + c) % 16;
+              bit hit = r % 64 == 16 * f;
+              fr1.x[p][c][f][r] = hit ? pack_sample(impulses[pick][0], impulses[pick][1]) : 24'h0;
+              if (hit && 8 * p + c == 8 && pick == 0) r45 = r;
+            end
+      fr1.make_items(rng, 0, 0, 0.0, 0.0);
+      begin_frame(fr1);
+      // the documented 45 degree turn: (2047, -2048) becomes (2047, -1)
+      if (r45 < 0 || fr1.word[1][0][0][r45 + 15] !== 32'h07FF_FFFF)
+        fail($sformatf("reference: 45 degree turn of (2047, -2048) at range %0d gives %h", r45 + 15,
+                       (r45 < 0) ? 32'h0 : fr1.word[1][0][0][r45 + 15]));
+      run_frame(fr1, 300.0, 1);
+      note($sformatf("%s: %0d high and %0d low saturated samples, %0d and %0d ties to an even and an odd quotient",
+                     fr1.name, fr1.clipped_high, fr1.clipped_low, fr1.ties_even, fr1.ties_odd));
+      if (fr1.clipped_high == 0 || fr1.clipped_low == 0)
+        fail($sformatf("%s: corrected samples do not saturate both ways", fr1.name));
+      if (fr1.ties_even == 0 || fr1.ties_odd == 0)
+        fail($sformatf("%s: ties to an even and to an odd quotient are not both covered", fr1.name));
+
+      // The documented case of non-linear saturation: a = 511, b = 0 and an
+      // echo of 500 (c1 + c2 + c3) leave -15,146 on transmit 0 at scale 0.
+      // Other channels carry full-scale echoes and full-scale noise.
+      for (int k = 0; k < n_coefs; k += 4) words[k] = coef_word(511, 0);
+      coef_load(words);
+      coef_commit("extreme coefficients, second set");
+      fr2 = new_frame("full scale through extreme coefficients", 0, 0, 32'hFFFF_FFFF);
+      for (int p = 0; p < fr2.n_parts; p++)
+        for (int c = 0; c < fr2.n_channels; c++)
+          for (int f = 0; f < fr2.n_firings; f++)
+            for (int r = 0; r < fr2.n_ranges; r++) begin
+              int vi;
+              int vq;
+              case (c % 4)
+                0: begin
+                  vi = 0;
+                  for (int t = 1; t < 4; t++) vi += echo(t, f, 40, r, 500, -500);
+                  vq = vi;
+                end
+                1: begin
+                  vi = echo((p + c) % 4, f, 90, r, 2047, -2048);
+                  vq = echo((p + c + 1) % 4, f, 90, r, -2048, 2047);
+                end
+                2: begin
+                  vi = rng.chance(50) ? 2047 : -2048;
+                  vq = rng.chance(50) ? 2047 : -2048;
+                end
+                default: begin
+                  vi = 2047;
+                  vq = -2048;
+                end
+              endcase
+              fr2.x[p][c][f][r] = pack_sample(vi, vq);
+            end
+      fr2.make_items(rng, 1, 0, 0.0, 0.0);
+      begin_frame(fr2);
+      for (int p = 0; p < fr2.n_parts; p++)
+        if (fr2.acc_i[p][0][0][55] != -15146 || fr2.acc_q[p][0][0][55] != -15146)
+          fail($sformatf("reference: clipped echoes leave %0d, %0d on transmit 0 of partition %0d, want -15146",
+                         fr2.acc_i[p][0][0][55], fr2.acc_q[p][0][0][55], p));
+      run_frame(fr2, 300.0, 1);
+      note($sformatf("%s: %0d high and %0d low saturated samples, %0d saturated terms", fr2.name,
+                     fr2.clipped_high, fr2.clipped_low, fr2.saturated));
+      wait_ns(1100.0);
+      status_expect(1, 0, 0, 2, "after two frames", 0, 0);
+    endtask
+
+    task test_coef_commit();
+      coef_set_t set0;
+      coef_set_t set1;
+      coef_set_t words;
+      coef_set_t earlier;
+      mts_frame fr [7];
+      real write_ns;
+      logic [31:0] late;
+      logic [31:0] st;
+
+      random_coefs(set0);
+      random_coefs(set1);
+      coef_load(set0);
+      coef_commit("first set");
+
+      // COEF writes alone change nothing; a commit in firing 1 applies from the next frame
+      coef_load(set1);
+      apb_rd(A_STATUS, st);
+      if (st[5] !== 1'b0) fail("STATUS.CONFIG_BUSY set by COEF writes");
+      fr[0] = random_frame("frame after COEF writes without a commit", 3, 0, 32'hFFFF_FFFF, 0, 0);
+      fr[0].set_coefs(set0);
+      fr[1] = random_frame("frame after the commit", 3, 0, 32'hFFFF_FFFF, 0, 0);
+      begin_frame(fr[0]);
+      fork
+        run_frame(fr[0], 300.0, 1);
+        begin
+          wait_taken(fr[0].fseq0 + 1, 0, 600, 20000.0);
+          coef_commit("commit in firing 1");
+          status_firing_expect(1, "the commit ended inside firing 1");
+        end
+      join
+      coef_expect_all("COEF after the commit");
+      play_frame(fr[1], 300.0, 1);
+
+      // two commits before the first exchange ends: the second carries the later words
+      random_coefs(words);
+      coef_load(words);
+      commit_write();
+      write_ns = apb_last_write_ns;
+      coef_write(9, coef_word(-77, 300));
+      coef_write(30, coef_word(511, -512));
+      commit_write();
+      apb_rd(A_STATUS, st);
+      if (st[5] !== 1'b1) fail("STATUS.CONFIG_BUSY clear right after the second commit");
+      wait_config_idle(apb_last_write_ns, "two commits");
+      fr[2] = random_frame("frame after two commits", 3, 0, 32'hFFFF_FFFF, 1, 1);
+      play_frame(fr[2], 300.0, 1);
+
+      // a COEF write during an exchange goes with the next one, here a CTRL write
+      wait_ns(300.0);
+      random_coefs(words);
+      coef_load(words);
+      commit_write();
+      write_ns = apb_last_write_ns;
+      apb_rd(A_STATUS, st);
+      if (st[5] !== 1'b1) fail("STATUS.CONFIG_BUSY clear right after the commit");
+      late = coef_word(-300, -200);
+      apb_wr(A_COEF + 12'h05C, late);
+      wait_config_idle(write_ns, "commit with a write behind it");
+      fr[3] = random_frame("frame without the word written during the exchange", 3, 0, 32'hFFFF_FFFF, 0, 0);
+      coef_words[23] = late;
+      fr[4] = random_frame("frame after a CTRL write", 2, 3, 32'hFFFF_FFFF, 0, 0);
+      apb_expect(A_COEF + 12'h05C, late, "COEF word written during the exchange");
+      play_frame(fr[3], 300.0, 1);
+      set_config(2, 3, 32'hFFFF_FFFF);
+      wait_config_idle(apb_last_write_ns, "CTRL write after a COEF write");
+      play_frame(fr[4], 300.0, 1);
+
+      // a commit that meets the firing-0 strobe, then one 2 us ahead of it
+      wait_ns(300.0);
+      earlier = coef_words;
+      words = coef_words;
+      change_coefs(words, 12);
+      coef_load(words);
+      fr[5] = frame_either("frame strobed against a commit", 2, 3, earlier, words);
+      begin_frame(fr[5]);
+      commit_and_strobe(fr[5], 0, 14, "firing-0 strobe against a commit");
+      for (int f = 1; f < fr[5].n_firings; f++) begin
+        wait_firing_taken(fr[5].fseq0 + f - 1, 20000.0);
+        wait_ns(300.0);
+        commit_and_strobe(fr[5], f, 8 + 4 * f, $sformatf("firing-%0d strobe against a commit", f));
+      end
+      wait_firing_taken(fr[5].fseq0 + 3, 20000.0);
+      wait_frame_done(fr[5], 20000.0);
+      wait_ns(300.0);
+      random_coefs(words);
+      coef_load(words);
+      fr[6] = random_frame("frame strobed 2 us after a commit", 2, 3, 32'hFFFF_FFFF, 0, 0);
+      begin_frame(fr[6]);
+      commit_write();
+      wait_until_ns(apb_last_write_ns + 2000.0);
+      fire_firing(fr[6], 0, 1, 1);
+      run_frame(fr[6], 300.0, 1, 1);
+      wait_ns(1100.0);
+      apb_expect(A_ERR_STROBE, 32'h0, "no strobe errors");
+      status_expect(1, 0, 0, 7, "after seven frames", 0, 0);
+    endtask
+
+    task test_coef_readback();
+      logic [31:0] pattern [32];
+      logic [31:0] v;
+      mts_frame fr;
+
+      apb_expect(A_ID, ID_VALUE, "ID");
+      wait_config_idle(core_release_ns, "exchange after the power-on resets");
+      coef_expect_all("reset value");
+
+      // fields kept as written, everything else reads zero
+      for (int k = 0; k < n_coefs; k++) pattern[k] = rng.next32();
+      pattern[0] = 32'hFFFF_FFFF;
+      pattern[1] = 32'h0258_0258;
+      pattern[2] = 32'hFC00_FC00;
+      pattern[3] = 32'h0200_0200;
+      pattern[4] = 32'h01FF_01FF;
+      pattern[5] = 32'h0000_0100;
+      for (int k = 0; k < n_coefs; k++) coef_write(k, pattern[k]);
+      apb_rd(A_STATUS, v);
+      if (v[5] !== 1'b0) fail("STATUS.CONFIG_BUSY set by COEF writes");
+      coef_expect_all("read-back");
+      if (coef_words[1] !== 32'h0258_0258 || coef_re(coef_words[1]) != -424) fail("600 is not stored as -424");
+
+      // 0x480 to 0x4FC read zero and take no write, without an error
+      for (int k = n_coefs; k < 2 * n_coefs; k++) begin
+        apb_wr(A_COEF + 12'(4 * k), 32'hFFFF_FFFF);
+        apb_expect(A_COEF + 12'(4 * k), 32'h0, "unused COEF word");
+      end
+      coef_expect_all("after writes to the unused words");
+      apb_expect(A_COEF + 12'h04B, coef_words[18], "COEF word 18 through address bits [1:0]");
+      apb_expect(12'h47D, coef_words[31], "COEF word 31 through address bits [1:0]");
+
+      // CMD bit 2 is CONFIG_BUSY, from a commit and from a CTRL write
+      commit_write();
+      apb_expect(A_CMD, 32'h0000_0004, "CMD after COMMIT");
+      wait_config_idle(apb_last_write_ns, "COMMIT");
+      apb_wr(A_CTRL, 32'h0000_0003);
+      apb_expect(A_CMD, 32'h0000_0004, "CMD after a CTRL write");
+      wait_config_idle(apb_last_write_ns, "CTRL write");
+      apb_wr(A_CMD, 32'h0000_0007);
+      apb_rd(A_CMD, v);
+      if (v[2] !== 1'b1 || v[31:3] !== 29'h0) fail($sformatf("CMD reads %h after REALIGN, CLEAR_ERR and COMMIT", v));
+      cmd_wait_done("REALIGN, CLEAR_ERR and COMMIT", 2'b11);
+      wait_config_idle(apb_last_write_ns, "REALIGN, CLEAR_ERR and COMMIT");
+      apb_expect(A_ID, ID_VALUE, "ID at the end");
+
+      // the datapath takes the stored fields
+      fr = random_frame("frame with the read-back words", 3, 0, 32'hFFFF_FFFF, 0, 0);
+      wait_ns(1100.0);
+      play_frame(fr, 300.0, 1);
+      wait_ns(1100.0);
+      status_expect(1, 0, 0, 1, "after the frame", 0, 0);
+    endtask
+
+    // the corrected reference at unity against the base revision's model
+    function void unity_model_check(mts_frame fr);
+      coef_set_t unity = '{default: COEF_UNITY};
+      mts_frame twin = fr.twin(" corrected at unity", unity);
+      int differ = 0;
+      twin.compute();
+      for (int p = 0; p < fr.n_parts; p++)
+        for (int c = 0; c < fr.n_channels; c++)
+          for (int t = 0; t < fr.n_firings; t++)
+            for (int r = 0; r < fr.n_ranges; r++)
+              if (twin.word[p][c][t][r] !== fr.word[p][c][t][r]) differ++;
+      if (differ != 0) fail($sformatf("%s: reference at unity differs from the base model in %0d words", fr.name, differ));
+    endfunction
+
+    task test_unity();
+      coef_set_t words;
+      mts_frame fr [3];
+
+      coef_expect_all("reset value");
+      set_config(0, 0, 32'hFFFF_FFFF);
+      wait_config_idle(apb_last_write_ns, "scale 0");
+      fr[0] = new_frame("patterns at reset coefficients", 0, 0, 32'hFFFF_FFFF);
+      fr[0].fill_patterns(rng, 1);
+      fr[0].make_items(rng, 1, 0, 0.0, 0.0);
+      fr[0].corrected = 0;
+      begin_frame(fr[0]);
+      unity_model_check(fr[0]);
+      run_frame(fr[0], 300.0, 1);
+
+      load_random_set("a set between the unity frames");
+      fr[1] = random_frame("frame between the unity frames", 0, 0, 32'hFFFF_FFFF, 0, 0);
+      play_frame(fr[1], 300.0, 1);
+
+      for (int k = 0; k < n_coefs; k++) words[k] = coef_word(256, 0);
+      coef_load(words);
+      set_config(3, 2, 32'hFFFF_FFFF);
+      coef_commit("unity written back");
+      fr[2] = random_frame("random samples at unity written back", 3, 2, 32'hFFFF_FFFF, 1, 1);
+      fr[2].corrected = 0;
+      begin_frame(fr[2]);
+      unity_model_check(fr[2]);
+      run_frame(fr[2], 300.0, 1);
+      wait_ns(1100.0);
+      status_expect(1, 0, 0, 3, "after three frames", 0, 0);
+    endtask
+
+    // ---------------------------------------------------------------------
+
+    // Reset coefficients, read-back, the extremes and random sets in one run, because the
+    // sign-off takes twelve runs at most. Each part counts its frames from where it starts.
+    task test_coef();
+      logic [31:0] st;
+      test_unity();
+      apb_rd(A_STATUS, st);
+      frames_before = st[15:8];
+      test_coef_readback();
+      apb_rd(A_STATUS, st);
+      frames_before = st[15:8];
+      test_coef_extremes();
+      apb_rd(A_STATUS, st);
+      frames_before = st[15:8];
+      test_coef_random();
+    endtask
 
     task run();
       build_codes();
@@ -2660,6 +3293,8 @@
           "scales":       test_scales();
           "order":        test_order();
           "config_idle":  test_config_idle();
+          "coef":         test_coef();
+          "coef_commit":  test_coef_commit();
           "cfg_race":     test_cfg_race();
           "apb_reset_xing": test_apb_reset_xing();
           "short_reset":  test_short_reset();
