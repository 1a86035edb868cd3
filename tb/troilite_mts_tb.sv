`timescale 1ns/1ps

module troilite_mts_tb;
  import mts_ref_pkg::*;

  localparam real PCLK_HALF   = 5.0;
  localparam real PCLK_PHASE  = 3.217;
  localparam real SETTLE      = 0.05;
  localparam real DRIVE       = 0.1;
  localparam real APB_DRIVE   = 1.0;
  localparam real WATCHDOG_NS = 300000.0;
  localparam real RACE_WATCHDOG_NS = 500000.0;
  localparam real XING_WATCHDOG_NS = 2500000.0;
  localparam int  XING_MAX_OFFSET = 30;

  // Slow core period of apb_reset_xing, 4.5 times the nominal one. The
  // final revision's set stays whole after an APB reset by a margin of
  // about 5 ns only. At this period its writer's ten writes take 40 ns,
  // while the APB side may load the next snapshot 20 ns after the reset
  // drops its request, so resets at several successive pclk edges land
  // inside the writes and not at one clock phase only.
  localparam real XING_SLOW_PERIOD_NS = 4.0;

  localparam logic [11:0] A_ID         = 12'h000;
  localparam logic [11:0] A_CTRL       = 12'h004;
  localparam logic [11:0] A_CHAN_EN    = 12'h008;
  localparam logic [11:0] A_CMD        = 12'h00C;
  localparam logic [11:0] A_STATUS     = 12'h010;
  localparam logic [11:0] A_ERR_STROBE = 12'h014;
  localparam logic [11:0] A_ERR_ORDER  = 12'h018;
  localparam logic [11:0] A_COEF       = 12'h400;

  localparam logic [31:0] ID_VALUE = 32'h4D54_5301;

  // ports
  logic             clk = 1'b0;
  logic             pclk = 1'b0;
  logic             rst_n = 1'b1;
  logic             preset_n = 1'b1;
  longint           cyc = 0;

  logic [3:0]       smp_valid = '0;
  wire  [3:0]       smp_ready;
  logic [3:0][2:0]  smp_chan = '0;
  logic [3:0][23:0] smp_data = '0;
  logic             fire = 1'b0;
  wire              bf_valid;
  logic             bf_ready = 1'b1;
  wire              bf_last;
  wire  [255:0]     bf_data;
  logic             apb_sel = 1'b0;
  logic             apb_enable = 1'b0;
  logic             apb_write = 1'b0;
  logic [11:0]      apb_addr = '0;
  logic [31:0]      apb_wdata = '0;
  wire  [31:0]      apb_rdata;
  wire              apb_ready;
  wire              apb_slverr;
  logic             scan_en = 1'b0;
  logic [19:0]      scan_in = '0;
  wire  [19:0]      scan_out;

  troilite_mts dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .preset_n   (preset_n),
    .smp0_valid (smp_valid[0]),
    .smp0_ready (smp_ready[0]),
    .smp0_chan  (smp_chan[0]),
    .smp0_data  (smp_data[0]),
    .smp1_valid (smp_valid[1]),
    .smp1_ready (smp_ready[1]),
    .smp1_chan  (smp_chan[1]),
    .smp1_data  (smp_data[1]),
    .smp2_valid (smp_valid[2]),
    .smp2_ready (smp_ready[2]),
    .smp2_chan  (smp_chan[2]),
    .smp2_data  (smp_data[2]),
    .smp3_valid (smp_valid[3]),
    .smp3_ready (smp_ready[3]),
    .smp3_chan  (smp_chan[3]),
    .smp3_data  (smp_data[3]),
    .fire       (fire),
    .bf_valid   (bf_valid),
    .bf_ready   (bf_ready),
    .bf_last    (bf_last),
    .bf_data    (bf_data),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // =======================================================================
  // The bench: stimulus, reference bookkeeping and checks. It lives in a
  // class so that every task is compiled on its own.

  class mts_bench;
    string  test_name = "workload";
    string  tests [$];
    int     seed = 1;
    real    period_ns = 0.8888;
    int     channels = CHANNELS;   // as the design was built, 6 or 8
    mts_rng rng;
    int     errors = 0;

    // Values for the design's inputs. Only module processes write the
    // ports: Verilator does not re-evaluate the design's combinational
    // logic reliably after a port is written from a class method.
    logic [3:0]       o_smp_valid = '0;
    logic [3:0][2:0]  o_smp_chan = '0;
    logic [3:0][23:0] o_smp_data = '0;
    logic             o_fire = 1'b0;
    logic             o_bf_ready = 1'b1;
    logic             o_apb_sel = 1'b0;
    logic             o_apb_enable = 1'b0;
    logic             o_apb_write = 1'b0;
    logic [11:0]      o_apb_addr = '0;
    logic [31:0]      o_apb_wdata = '0;
    logic             o_rst_n = 1'b0;
    logic             o_preset_n = 1'b0;
    real              last_edge_ns = 0.0;

    // ---------------------------------------------------------------------
    // verdict

    function void fail(string msg);
      errors++;
      if (errors <= 60) $display("BENCH FAIL: %0.3f ns [%s] %s", $realtime, test_name, msg);
    endfunction

    function void note(string msg);
      $display("INFO %0.3f ns [%s] %s", $realtime, test_name, msg);
    endfunction

    // +test= names one test, or several separated by commas to run in turn
    function void parse_tests();
      int from = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          tests.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
    endfunction

    function real watchdog_ns();
      real limit = 0.0;
      foreach (tests[i])
        limit += (tests[i] == "apb_reset_xing") ? XING_WATCHDOG_NS
               : (tests[i] == "cfg_race") ? RACE_WATCHDOG_NS : WATCHDOG_NS;
      return limit;
    endfunction

    task finish_run();
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish(0);
    endtask

    task fatal(string msg);
      fail(msg);
      finish_run();
    endtask

    // ---------------------------------------------------------------------
    // time

    // test code resumes just after an edge, once the monitors have run
    task tick();
      @(posedge clk);
      #(SETTLE);
    endtask

    task ticks(int n);
      repeat (n) tick();
    endtask

    task wait_ns(real t);
      #(t);
      tick();
    endtask

    task wait_until_ns(real t);
      if ($realtime < t) #(t - $realtime);
      tick();
    endtask

    // ---------------------------------------------------------------------
    // reset bookkeeping

    bit     core_released = 0;
    bit     apb_released = 0;
    longint core_edge = 0;   // edge n after the last rst_n release (1 = first)
    longint apb_edge = 0;
    real    core_release_ns = 0.0;
    real    core_assert_ns = 0.0;
    real    apb_release_ns = 0.0;

    // ---------------------------------------------------------------------
    // sample streams

    smp_item_t sq [4][$];
    smp_item_t s_cur [4];
    bit        s_busy [4] = '{default: 0};
    bit        s_taken [4] = '{default: 0};
    int        s_gap [4] = '{default: 0};
    int        fires_issued = 0;       // strobes that open (or will open) a firing
    int        taken_cnt [int];        // by fseq * 4 + stream
    int        queued_cnt [int];
    real       last_take_ns [int];
    longint    stream_last_take_cyc [4] = '{default: 0};
    int        chan_taken [int];       // by (fseq * 4 + stream) * 8 + channel
    int        full_fseq [4] = '{default: -1};
    longint    full_cyc [4] = '{default: 0};
    longint    opening_strobe_cyc [int];
    bit        rate_check = 0;
    real       rate_limit_ns = 25.0;

    function void drive_streams();
      for (int p = 0; p < 4; p++) begin
        if (s_taken[p]) begin
          s_taken[p] = 0;
          s_busy[p] = 0;
        end
        if (!s_busy[p] && sq[p].size() > 0 && $realtime >= sq[p][0].release_ns) begin
          s_cur[p] = sq[p].pop_front();
          s_busy[p] = 1;
          s_gap[p] = s_cur[p].gap;
        end
        if (s_busy[p] && s_gap[p] == 0) begin
          o_smp_valid[p] = 1'b1;
          o_smp_chan[p] = s_cur[p].chan;
          o_smp_data[p] = s_cur[p].data;
        end else begin
          if (s_busy[p]) s_gap[p]--;
          o_smp_valid[p] = 1'b0;
          o_smp_chan[p] = 3'(rng.uniform(0, 7));
          o_smp_data[p] = 24'(rng.next32());
        end
      end
    endfunction

    function void sample_taken(int p);
      int key;
      int chan_key;
      if (rst_n !== 1'b1) begin
        fail($sformatf("stream %0d took a sample while rst_n was low", p));
        return;
      end
      if (reset_watch && cyc <= stray_until_cyc) begin
        fail($sformatf("stream %0d took a sample at edge %0d after the core reset, with no firing open", p,
                       core_edge + 1));
        return;
      end
      if (!s_busy[p] || s_gap[p] != 0) begin
        fail($sformatf("stream %0d transfer without an offered sample", p));
        return;
      end
      if (s_cur[p].fseq >= fires_issued)
        fail($sformatf("stream %0d took a sample of firing %0d before its strobe (strobes %0d)",
                       p, s_cur[p].fseq, fires_issued));
      if (s_cur[p].fseq % 4 == 0 && exp_frames.size() > 0 && exp_frames[0].fseq0 < s_cur[p].fseq)
        fail($sformatf("stream %0d took a firing 0 sample before the last beat of the previous frame", p));
      key = s_cur[p].fseq * 4 + p;
      if (!taken_cnt.exists(key)) taken_cnt[key] = 0;
      taken_cnt[key]++;
      chan_key = key * 8 + int'(s_cur[p].chan);
      chan_taken[chan_key] = (chan_taken.exists(chan_key) ? chan_taken[chan_key] : 0) + 1;
      if (s_cur[p].fseq > full_fseq[p]) begin
        full_fseq[p] = stream_full(s_cur[p].fseq, p) ? s_cur[p].fseq : -1;
        full_cyc[p] = cyc;
      end
      last_take_ns[key] = $realtime;
      stream_last_take_cyc[p] = cyc;
      if (rate_check && $realtime - s_cur[p].release_ns > rate_limit_ns)
        fail($sformatf("stream %0d: a sample waited %0.1f ns at 40 MS/s", p, $realtime - s_cur[p].release_ns));
      s_taken[p] = 1;
    endfunction

    function void flush_streams();
      for (int p = 0; p < 4; p++) begin
        sq[p].delete();
        s_busy[p] = 0;
        s_taken[p] = 0;
        s_gap[p] = 0;
      end
      taken_cnt.delete();
      queued_cnt.delete();
      last_take_ns.delete();
      chan_taken.delete();
      full_fseq = '{default: -1};
      opening_strobe_cyc.delete();
    endfunction

    // every channel of the stream, enabled or not, has its 256 samples
    function bit stream_full(int fseq, int p);
      for (int c = 0; c < channels; c++) begin
        int chan_key = (fseq * 4 + p) * 8 + c;
        if (!chan_taken.exists(chan_key) || chan_taken[chan_key] < RANGES) return 0;
      end
      return 1;
    endfunction

    // Once every channel of a stream has its 256 samples, the stream's ready
    // must be low from the third cycle after the last of them until the next
    // firing can open. That is 4 cycles after the next strobe, and unknown if
    // the strobe came earlier and was held as pending.
    function void check_full_streams();
      for (int p = 0; p < 4; p++) begin
        int upcoming = full_fseq[p] + 1;
        if (full_fseq[p] < 0 || cyc < full_cyc[p] + 3) continue;
        if (opening_strobe_cyc.exists(upcoming) && (opening_strobe_cyc[upcoming] <= full_cyc[p]
            || cyc >= opening_strobe_cyc[upcoming] + 4))
          continue;
        if (smp_ready[p] === 1'b1) begin
          fail($sformatf("stream %0d: smp_ready high %0d cycles after every channel had 256 samples of firing %0d",
                         p, cyc - full_cyc[p], full_fseq[p]));
          full_fseq[p] = -1;
        end
      end
    endfunction

    function int taken(int fseq, int p);
      int key = fseq * 4 + p;
      return taken_cnt.exists(key) ? taken_cnt[key] : 0;
    endfunction

    function int queued(int fseq, int p);
      int key = fseq * 4 + p;
      return queued_cnt.exists(key) ? queued_cnt[key] : 0;
    endfunction

    function bit firing_taken(int fseq);
      for (int p = 0; p < 4; p++)
        if (taken(fseq, p) < queued(fseq, p)) return 0;
      return 1;
    endfunction

    function real firing_last_ns(int fseq);
      real t = 0.0;
      for (int p = 0; p < 4; p++)
        if (last_take_ns.exists(fseq * 4 + p) && last_take_ns[fseq * 4 + p] > t) t = last_take_ns[fseq * 4 + p];
      return t;
    endfunction

    function void queue_firing(mts_frame fr, int f, real base_ns);
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < fr.items[f][p].size(); i++) begin
          smp_item_t it = fr.items[f][p][i];
          it.fseq = fr.fseq0 + f;
          it.release_ns = base_ns + fr.items[f][p][i].release_ns;
          sq[p].push_back(it);
          queued_cnt[it.fseq * 4 + p] = queued(it.fseq, p) + 1;
        end
    endfunction

    task wait_firing_taken(int fseq, real timeout_ns);
      real t0 = $realtime;
      while (!firing_taken(fseq)) begin
        tick();
        if ($realtime - t0 > timeout_ns)
          fatal($sformatf("firing %0d: samples not taken after %0.0f ns (taken %0d %0d %0d %0d of %0d %0d %0d %0d, beat %0d)",
                          fseq, timeout_ns, taken(fseq, 0), taken(fseq, 1), taken(fseq, 2), taken(fseq, 3),
                          queued(fseq, 0), queued(fseq, 1), queued(fseq, 2), queued(fseq, 3), beat_index));
      end
    endtask

    task wait_taken(int fseq, int p, int n, real timeout_ns);
      real t0 = $realtime;
      while (taken(fseq, p) < n) begin
        tick();
        if ($realtime - t0 > timeout_ns)
          fatal($sformatf("firing %0d stream %0d: %0d samples not taken after %0.0f ns", fseq, p, n, timeout_ns));
      end
    endtask

    // ---------------------------------------------------------------------
    // link

    mts_frame exp_frames [$];
    int       beat_index = 0;
    int       beat_mismatches = 0;
    longint   last_beat_cyc = 0;
    int       link_mode = 0;        // 0 ready, 1 random, 2 held low
    int       link_percent = 100;

    function void drive_link();
      case (link_mode)
        0: o_bf_ready = 1'b1;
        1: o_bf_ready = rng.chance(link_percent);
        default: o_bf_ready = 1'b0;
      endcase
    endfunction

    function void beat_taken();
      mts_frame fr;
      logic [255:0] want;
      if (rst_n !== 1'b1) begin
        fail("beat taken while rst_n was low");
        return;
      end
      if (reset_watch && fires_issued < 4) begin
        fail($sformatf("beat taken at edge %0d after the core reset, before a new firing 3 (data %h)", core_edge + 1,
                       bf_data[63:0]));
        return;
      end
      if (exp_frames.size() == 0) begin
        fail($sformatf("unexpected beat, data %h", bf_data[63:0]));
        return;
      end
      fr = exp_frames[0];
      fr = race_follow(fr);
      want = expected_beat(fr);
      if (bf_data !== want) begin
        beat_mismatches++;
        if (fr.check_data && beat_mismatches <= 8) begin
          int r = beat_index / 16;
          int t = (beat_index / 4) % 4;
          int p = beat_index % 4;
          for (int c = 0; c < CHANNELS; c++)
            if (bf_data[32 * c +: 32] !== want[32 * c +: 32])
              fail($sformatf("%s beat %0d (range %0d, transmit %0d, partition %0d) channel %0d: got %h, want %h",
                             fr.name, beat_index, r, t, p, c, bf_data[32 * c +: 32], want[32 * c +: 32]));
        end
      end
      if (fr.check_data && bf_last !== (beat_index == BEATS - 1))
        fail($sformatf("%s beat %0d: bf_last = %b", fr.name, beat_index, bf_last));
      beat_index++;
      if ((fr.check_data && beat_index == BEATS) || (!fr.check_data && bf_last === 1'b1)) begin
        if (fr.check_data && beat_mismatches > 0)
          fail($sformatf("%s: %0d of %0d beats differ from the model", fr.name, beat_mismatches, BEATS));
        if (!fr.check_data)
          note($sformatf("%s ended after %0d beats, %0d differ from the model (content not defined)",
                         fr.name, beat_index, beat_mismatches));
        fr.end_ns = $realtime;
        exp_frames.pop_front();
        beat_index = 0;
        beat_mismatches = 0;
        last_beat_cyc = cyc;
      end else if (!fr.check_data && beat_index > 2 * BEATS) begin
        fail($sformatf("%s: no bf_last after %0d beats", fr.name, beat_index));
        exp_frames.pop_front();
        beat_index = 0;
      end
    endfunction

    task wait_beats(int n, real timeout_ns);
      real t0 = $realtime;
      while (beat_index < n) begin
        tick();
        if ($realtime - t0 > timeout_ns) fatal($sformatf("link: beat %0d not reached after %0.0f ns", n, timeout_ns));
      end
    endtask

    function bit frame_pending(mts_frame fr);
      foreach (exp_frames[i]) if (exp_frames[i] == fr) return 1;
      return 0;
    endfunction

    task wait_frame_done(mts_frame fr, real timeout_ns);
      real t0 = $realtime;
      while (frame_pending(fr)) begin
        tick();
        if ($realtime - t0 > timeout_ns)
          fatal($sformatf("%s: frame not complete after %0.0f ns (beat %0d)", fr.name, timeout_ns, beat_index));
      end
    endtask

    // ---------------------------------------------------------------------
    // edge monitors, called by the module at each rising edge

    function void on_clk_edge();
      last_edge_ns = $realtime;
      if (rst_n === 1'b1 && core_released) check_full_streams();
      for (int p = 0; p < 4; p++)
        if (smp_valid[p] === 1'b1 && smp_ready[p] === 1'b1) sample_taken(p);
      if (bf_valid === 1'b1 && bf_ready === 1'b1) beat_taken();

      if (rst_n !== 1'b1 && core_released) begin
        if (smp_ready !== 4'b0000) fail($sformatf("smp_ready = %b while rst_n is low", smp_ready));
        if (bf_valid !== 1'b0) fail("bf_valid high while rst_n is low");
      end
      if (rst_n === 1'b1 && core_released) begin
        if ($isunknown(smp_ready) || $isunknown(bf_valid)) fail("smp_ready or bf_valid unknown");
        else if (bf_valid && $isunknown({bf_last, bf_data})) fail("beat with unknown bits");
      end
      core_edge = (rst_n === 1'b1) ? core_edge + 1 : 0;
    endfunction

    function void on_pclk_edge();
      if (preset_n !== 1'b1 && apb_released && apb_ready !== 1'b0) fail("apb_ready high while preset_n is low");
      if (preset_n === 1'b1 && apb_released && apb_edge < 2 && apb_ready !== 1'b0)
        fail($sformatf("apb_ready high at edge %0d after the APB reset", apb_edge + 1));
      if (preset_n === 1'b1 && apb_released && $isunknown(apb_ready)) fail("apb_ready unknown");
      apb_edge = (preset_n === 1'b1) ? apb_edge + 1 : 0;
    endfunction

    // ---------------------------------------------------------------------
    // firing strobe

    longint strobe_cyc = 0;

    // fire is raised for the next rising edge
    task strobe(bit opens, bit prompt, string what);
      if ($realtime - last_edge_ns >= DRIVE) tick();
      o_fire = 1'b1;
      tick();
      o_fire = 1'b0;
      strobe_cyc = cyc;
      if (opens) begin
        opening_strobe_cyc[fires_issued] = cyc;
        fires_issued++;
      end
      if (prompt) check_prompt(cyc, what);
    endtask

    // smpN_ready may rise from 4 cycles after the strobe and must by 12
    task check_prompt(longint e0, string what);
      fork
        begin
          bit [3:0] seen = '0;
          for (int k = 1; k <= 13; k++) begin
            @(posedge clk);
            for (int p = 0; p < 4; p++)
              if (smp_ready[p] === 1'b1) begin
                if (k <= 3) fail($sformatf("%s: stream %0d ready %0d cycles after the strobe", what, p, k));
                seen[p] = 1'b1;
              end
          end
          if (seen != 4'hF) fail($sformatf("%s: smp_ready (%b) did not rise within 12 cycles of the strobe", what, seen));
        end
      join_none
    endtask

    // ---------------------------------------------------------------------
    // APB

    bit  apb_busy = 0;
    real apb_last_write_ns = 0.0;

    task apb_xfer(bit wr, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata, output logic err);
      int waits = 0;
      while (apb_busy) @(posedge pclk);
      apb_busy = 1;
      @(posedge pclk);
      o_apb_sel = 1'b1;
      o_apb_enable = 1'b0;
      o_apb_write = wr;
      o_apb_addr = addr;
      o_apb_wdata = wr ? wdata : rng.next32();
      @(posedge pclk);
      o_apb_enable = 1'b1;
      forever begin
        @(posedge pclk);
        if (apb_ready === 1'b1) break;
        waits++;
        if (waits > 100) begin
          fail($sformatf("APB access to %h got no apb_ready", addr));
          break;
        end
      end
      rdata = apb_rdata;
      err = apb_slverr;
      if (waits > 0) fail($sformatf("APB access to %h took %0d wait states", addr, waits));
      if ($isunknown(err) || (!wr && $isunknown(rdata))) fail($sformatf("APB access to %h: unknown response", addr));
      o_apb_sel = 1'b0;
      o_apb_enable = 1'b0;
      o_apb_write = 1'b0;
      o_apb_addr = 12'(rng.next32());
      o_apb_wdata = rng.next32();
      if (wr) apb_last_write_ns = $realtime;
      apb_busy = 0;
    endtask

    task apb_wr(logic [11:0] addr, logic [31:0] data, bit want_err = 0);
      logic [31:0] rd;
      logic err;
      apb_xfer(1'b1, addr, data, rd, err);
      if (err !== want_err) fail($sformatf("APB write %h to %h: slverr = %b", data, addr, err));
    endtask

    task apb_rd(logic [11:0] addr, output logic [31:0] data, input bit want_err = 0);
      logic err;
      apb_xfer(1'b0, addr, 32'h0, data, err);
      if (err !== want_err) fail($sformatf("APB read of %h: slverr = %b", addr, err));
      if (err === 1'b1 && data !== 32'h0) fail($sformatf("APB read of %h with slverr returned %h", addr, data));
    endtask

    task apb_expect(logic [11:0] addr, logic [31:0] want, string what);
      logic [31:0] got;
      apb_rd(addr, got);
      if (got !== want) fail($sformatf("%s: %h reads %h, want %h", what, addr, got, want));
    endtask

    task set_config(int corr_scale, int readout_shift, logic [31:0] enables);
      logic [31:0] ctrl = {26'h0, 2'(readout_shift), 2'b00, 2'(corr_scale)};
      logic [31:0] st;
      apb_wr(A_CTRL, ctrl);
      apb_wr(A_CHAN_EN, enables);
      apb_rd(A_STATUS, st);
      if (st[5] !== 1'b1) fail($sformatf("STATUS.CONFIG_BUSY not set after a CHAN_EN write (STATUS %h)", st));
      apb_expect(A_CTRL, ctrl, "CTRL read-back");
      apb_expect(A_CHAN_EN, enables, "CHAN_EN read-back");
    endtask

    // STATUS, ERR_STROBE and ERR_ORDER may be 1 us old; -1 skips a field
    task status_expect(int aligned, int open, int pending, int frames, string what, int firing = -1, int busy = -1);
      logic [31:0] st;
      apb_rd(A_STATUS, st);
      if (st[31:16] !== 16'h0 || st[7:6] !== 2'b00) fail($sformatf("%s: STATUS %h has reserved bits set", what, st));
      if (aligned >= 0 && st[0] !== aligned[0]) fail($sformatf("%s: STATUS.ALIGNED = %b", what, st[0]));
      if (open >= 0 && st[1] !== open[0]) fail($sformatf("%s: STATUS.FIRING_OPEN = %b", what, st[1]));
      if (firing >= 0 && st[3:2] !== firing[1:0]) fail($sformatf("%s: STATUS.FIRING = %0d, want %0d", what, st[3:2], firing));
      if (pending >= 0 && st[4] !== pending[0]) fail($sformatf("%s: STATUS.PENDING = %b", what, st[4]));
      if (busy >= 0 && st[5] !== busy[0]) fail($sformatf("%s: STATUS.CONFIG_BUSY = %b", what, st[5]));
      if (frames >= 0 && st[15:8] !== frames[7:0]) fail($sformatf("%s: STATUS.FRAMES = %0d, want %0d", what, st[15:8], frames));
    endtask

    function bit bytes_between(logic [31:0] low, logic [31:0] value, logic [31:0] high);
      for (int b = 0; b < 4; b++)
        if (value[8 * b +: 8] < low[8 * b +: 8] || value[8 * b +: 8] > high[8 * b +: 8]) return 0;
      return 1;
    endfunction

    // Polls a copied register after a change until it reads want (under mask),
    // which must happen within limit_ns. Reads until then must show old_value or,
    // with bytewise set, lie between old_value and want in every byte.
    task copy_follow(logic [11:0] addr, logic [31:0] mask, logic [31:0] old_value, logic [31:0] want,
                     real limit_ns, string what, bit bytewise = 0);
      logic [31:0] v;
      real t0 = $realtime;
      forever begin
        apb_rd(addr, v);
        v = v & mask;
        if (v === (want & mask)) return;
        if (bytewise ? !bytes_between(old_value & mask, v, want & mask) : v !== (old_value & mask)) begin
          fail($sformatf("%s: %h reads %h on its way from %h to %h", what, addr, v, old_value & mask, want & mask));
          return;
        end
        if ($realtime - t0 > limit_ns) begin
          fail($sformatf("%s: %h still reads %h after %0.0f ns, want %h", what, addr, v, $realtime - t0, want & mask));
          return;
        end
      end
    endtask

    // CONFIG_BUSY after a write of CTRL or CHAN_EN: set at the next read, then
    // clear within 2 us while no firing is open, and clear from then on
    task busy_follow(string what);
      logic [31:0] st;
      real t0 = $realtime;
      apb_rd(A_STATUS, st);
      if (st[5] !== 1'b1) fail($sformatf("%s: STATUS.CONFIG_BUSY not set at the next read (STATUS %h)", what, st));
      while (st[5] === 1'b1) begin
        apb_rd(A_STATUS, st);
        if ($realtime - t0 > 2000.0) begin
          fail($sformatf("%s: STATUS.CONFIG_BUSY still set after 2 us", what));
          return;
        end
      end
      repeat (3) begin
        apb_rd(A_STATUS, st);
        if (st[5] !== 1'b0) fail($sformatf("%s: STATUS.CONFIG_BUSY set again without a write", what));
      end
    endtask

    // STATUS after both resets at power-on: zero from the APB reset or the
    // core side's reset value, with CONFIG_BUSY until the exchange has ended.
    // ALIGNED must show within 1 us and the exchange end within 2 us.
    task status_after_power_on(string what);
      logic [31:0] st;
      bit busy_fell = 0;
      forever begin
        apb_rd(A_STATUS, st);
        if ((st & ~32'h0000_0021) !== 32'h0) begin
          fail($sformatf("%s: STATUS %h after the resets", what, st));
          return;
        end
        if (st[5] === 1'b0) busy_fell = 1;
        else if (busy_fell) fail($sformatf("%s: STATUS.CONFIG_BUSY set again without a write", what));
        if (st[0] !== 1'b1 && $realtime - core_release_ns > 1000.0) begin
          fail($sformatf("%s: STATUS.ALIGNED still 0 more than 1 us after the core reset", what));
          return;
        end
        if (st === 32'h0000_0001) return;
        if ($realtime - core_release_ns > 2000.0) begin
          fail($sformatf("%s: STATUS reads %h more than 2 us after the core reset", what, st));
          return;
        end
      end
    endtask

    // While rst_n is low the copies keep the values from before the reset,
    // which must have been steady for 1 us, and CONFIG_BUSY is set.
    task copies_during_core_reset(logic [31:0] old_status, logic [31:0] old_strobe, logic [31:0] old_order,
                                  real until_ns, string what);
      logic [11:0] addr [3] = '{A_STATUS, A_ERR_STROBE, A_ERR_ORDER};
      logic [31:0] old_value [3];
      logic [31:0] v;
      old_value = '{old_status, old_strobe, old_order};
      for (int i = 0; $realtime < until_ns; i = (i + 1) % 3) begin
        real t0 = $realtime;
        apb_rd(addr[i], v);
        if (rst_n !== 1'b0) begin
          fail($sformatf("%s: rst_n rose during the read", what));
          return;
        end
        if (i == 0 && t0 - core_assert_ns > 40.0 && v[5] !== 1'b1)
          fail($sformatf("%s: STATUS.CONFIG_BUSY clear during the core reset (STATUS %h)", what, v));
        if (i == 0) v[5] = old_status[5];
        if (v !== old_value[i])
          fail($sformatf("%s: %h reads %h during the core reset, want %h", what, addr[i], v, old_value[i]));
      end
    endtask

    // From the release of a core reset: each copy shows its value from before
    // the reset until it shows its reset value, within 1 us and for good.
    // STATUS is compared under status_mask, its reset value being ALIGNED
    // alone; CONFIG_BUSY stays set until the exchange ends, within 2 us.
    task copies_after_core_reset(logic [31:0] old_status, logic [31:0] old_strobe, logic [31:0] old_order,
                                 logic [31:0] status_mask, real span_ns, string what);
      logic [11:0] addr [3] = '{A_STATUS, A_ERR_STROBE, A_ERR_ORDER};
      logic [31:0] mask [3];
      logic [31:0] old_value [3];
      logic [31:0] reset_value [3] = '{32'h0000_0001, 32'h0, 32'h0};
      bit          switched [3] = '{default: 0};
      bit          busy_fell = 0;
      logic [31:0] v;
      mask = '{status_mask & ~32'h0000_0020, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
      old_value = '{old_status, old_strobe, old_order};
      for (int i = 0; $realtime - core_release_ns < span_ns; i = (i + 1) % 3) begin
        apb_rd(addr[i], v);
        if (i == 0) begin
          if (v[5] === 1'b0) busy_fell = 1;
          else if (busy_fell) fail($sformatf("%s: STATUS.CONFIG_BUSY set again without a write", what));
          else if ($realtime - core_release_ns > 2000.0)
            fail($sformatf("%s: STATUS.CONFIG_BUSY still set 2 us after the core reset", what));
        end
        if ((v & mask[i]) === (reset_value[i] & mask[i])) switched[i] = 1;
        else if (switched[i] || (v & mask[i]) !== (old_value[i] & mask[i])) begin
          fail($sformatf("%s: %h reads %h after the core reset (before %h, reset value %h)", what, addr[i], v,
                         old_value[i], reset_value[i]));
          return;
        end else if ($realtime - core_release_ns > 1000.0) begin
          fail($sformatf("%s: %h still reads %h more than 1 us after the core reset", what, addr[i], v));
          return;
        end
      end
      if (!busy_fell) fail($sformatf("%s: STATUS.CONFIG_BUSY never cleared", what));
    endtask

    task status_firing_expect(int firing, string what);
      logic [31:0] st;
      apb_rd(A_STATUS, st);
      if (st[1] !== 1'b1 || st[3:2] !== firing[1:0])
        fail($sformatf("%s: STATUS %h, want firing %0d open", what, st, firing));
    endtask

    task cmd_wait_done(string what, logic [1:0] requested);
      logic [31:0] v;
      real t0 = $realtime;
      do begin
        apb_rd(A_CMD, v);
        if (v[31:2] !== 30'h0 || (v[1:0] & ~requested) !== 2'b00)
          fail($sformatf("%s: CMD reads %h with %b requested", what, v, requested));
        if ($realtime - t0 > 2000.0) begin
          fail($sformatf("%s: CMD still reads %h after 2 us", what, v));
          break;
        end
      end while (v[1:0] !== 2'b00);
    endtask

    // ---------------------------------------------------------------------
    // frames

    int next_fseq = 0;

    function mts_frame new_frame(string name, int corr_scale, int readout_shift, logic [31:0] enables);
      mts_frame fr = new(name);
      fr.n_channels = channels;
      fr.corr_scale = corr_scale;
      fr.readout_shift = readout_shift;
      fr.chan_en = enables;
      return fr;
    endfunction

    function mts_frame random_frame(string name, int corr_scale, int readout_shift, logic [31:0] enables,
                                    bit shuffle, int gap_kind);
      mts_frame fr = new_frame(name, corr_scale, readout_shift, enables);
      fr.fill_random(rng);
      fr.make_items(rng, shuffle, gap_kind, 0.0, 0.0);
      return fr;
    endfunction

    function void begin_frame(mts_frame fr);
      fr.compute();
      fr.fseq0 = next_fseq;
      next_fseq += 4;
      exp_frames.push_back(fr);
    endfunction

    // strobe firing f of a frame and queue its samples
    task fire_firing(mts_frame fr, int f, bit opens, bit prompt);
      strobe(opens, prompt, $sformatf("%s firing %0d", fr.name, f));
      fr.strobe_ns[f] = $realtime;
      queue_firing(fr, f, $realtime);
    endtask

    // Runs a frame that begin_frame has queued. Each strobe waits for the
    // previous firing's samples (or the previous frame's last beat) and gap_ns.
    task run_frame(mts_frame fr, real gap_ns, bit prompt, int first = 0);
      real t0 = $realtime;
      while (exp_frames[0] != fr) begin
        tick();
        if ($realtime - t0 > 60000.0) fatal($sformatf("%s: previous frame did not end", fr.name));
      end
      for (int f = first; f < 4; f++) begin
        if (f > 0) wait_firing_taken(fr.fseq0 + f - 1, 40000.0);
        if (gap_ns > 0.0) wait_ns(gap_ns);
        fire_firing(fr, f, 1, prompt);
      end
      wait_firing_taken(fr.fseq0 + 3, 60000.0);
      for (int f = 0; f < 4; f++) fr.last_sample_ns[f] = firing_last_ns(fr.fseq0 + f);
      wait_frame_done(fr, 40000.0);
    endtask

    task play_frame(mts_frame fr, real gap_ns, bit prompt);
      begin_frame(fr);
      run_frame(fr, gap_ns, prompt);
    endtask

    // ---------------------------------------------------------------------
    // resets

    // The module applies o_rst_n and o_preset_n between clock edges; these
    // tasks return once the port has changed.
    task power_on_reset();
      fork
        begin
          repeat (3) @(posedge pclk);
          apb_reset_release();
        end
        begin
          repeat (40) @(posedge clk);
          core_reset_release();
        end
      join
      core_released = 1;
      repeat (2) @(posedge pclk);
      tick();
    endtask

    task core_reset_assert();
      o_rst_n = 1'b0;
      @(negedge rst_n);
      core_assert_ns = $realtime;
    endtask

    task core_reset_release();
      o_rst_n = 1'b1;
      @(posedge rst_n);
      core_release_ns = $realtime;
    endtask

    task apb_reset_assert();
      o_preset_n = 1'b0;
      @(negedge preset_n);
    endtask

    task apb_reset_release();
      o_preset_n = 1'b1;
      @(posedge preset_n);
      apb_release_ns = $realtime;
      apb_released = 1;
    endtask

    function void forget_core_state();
      flush_streams();
      exp_frames.delete();
      beat_index = 0;
      beat_mismatches = 0;
      fires_issued = 0;
      next_fseq = 0;
    endfunction

    function void check_stalled(string what, int quiet);
      for (int p = 0; p < 4; p++)
        if (cyc - stream_last_take_cyc[p] < quiet)
          fail($sformatf("%s: stream %0d still took a sample %0d cycles ago", what, p, cyc - stream_last_take_cyc[p]));
    endfunction

    // every stream takes a sample again within span cycles
    task wait_resumed(string what, int span);
      longint c0 = cyc;
      bit [3:0] moved = '0;
      while (moved != 4'hF && cyc - c0 < span) begin
        tick();
        for (int p = 0; p < 4; p++) if (stream_last_take_cyc[p] > c0) moved[p] = 1'b1;
      end
      if (moved != 4'hF) fail($sformatf("%s: streams %b took nothing for %0d cycles", what, ~moved, span));
    endtask

    // ---------------------------------------------------------------------
    // tests

    task test_workload();
      mts_frame fr1;
      mts_frame fr2;
      real busy_ns = 0.0;
      real idle_start;
      logic [31:0] v;

      fr1 = random_frame("capacity frame", 3, 0, 32'hFFFF_FFFF, 0, 0);
      fr2 = new_frame("40 MS/s frame", 3, 0, 32'hFFFF_FFFF);
      fr2.fill_random(rng);
      fr2.make_items(rng, 0, 0, 25.0, 20.0);

      wait_until_ns(core_release_ns + 2000.0);
      play_frame(fr1, 100.0, 0);
      for (int f = 0; f < 4; f++) busy_ns += fr1.last_sample_ns[f] - fr1.strobe_ns[f];
      $display("FIGURE channel_msps %0.2f", 1024.0 / (busy_ns / 1000.0));
      note($sformatf("capacity frame: firings busy for %0.0f ns", busy_ns));

      rate_check = 1;
      begin_frame(fr2);
      wait_ns(200.0);
      $display("FIGURE sustained_start_ns %0.1f", $realtime);
      for (int f = 0; f < 4; f++) begin
        if (f > 0) begin
          wait_firing_taken(fr2.fseq0 + f - 1, 20000.0);
          wait_ns(150.0);
        end
        fire_firing(fr2, f, 1, 1);
      end
      wait_firing_taken(fr2.fseq0 + 3, 20000.0);
      wait_frame_done(fr2, 20000.0);
      rate_check = 0;
      $display("FIGURE sustained_end_ns %0.1f", $realtime);

      ticks(20);
      idle_start = $realtime;
      $display("FIGURE idle_start_ns %0.1f", idle_start);
      wait_until_ns(idle_start + 2200.0);
      $display("FIGURE idle_end_ns %0.1f", $realtime);

      apb_expect(A_ERR_ORDER, 32'h0, "no order errors");
      status_expect(1, 0, 0, 2, "after two frames", 0, 0);
      apb_rd(A_ERR_STROBE, v);
      note($sformatf("ERR_STROBE = %h", v));
    endtask

    task test_random_order();
      mts_frame fr1;
      mts_frame fr2;

      set_config(1, 2, 32'hFFFF_FFFF);
      fr1 = random_frame("shuffled frame 1", 1, 2, 32'hFFFF_FFFF, 1, 1);
      fr2 = random_frame("shuffled frame 2", 0, 3, 32'hFFFF_FFFF, 1, 1);
      link_mode = 1;
      link_percent = 85;
      wait_until_ns(apb_last_write_ns + 2000.0);

      begin_frame(fr1);
      fork
        run_frame(fr1, 300.0, 1);
        begin
          wait_taken(fr1.fseq0 + 1, 0, 300, 20000.0);
          set_config(0, 3, 32'hFFFF_FFFF);
        end
      join
      play_frame(fr2, 300.0, 1);
      link_mode = 0;
      wait_ns(1100.0);
      apb_expect(A_ERR_ORDER, 32'h0, "no order errors");
      apb_expect(A_ERR_STROBE, 32'h0, "no strobe errors");
      status_expect(1, 0, 0, 2, "after two frames", 0, 0);
    endtask

    task test_link_hold();
      mts_frame fr;
      int fs3;

      set_config(3, 1, 32'hFFFF_FFFF);
      fr = random_frame("held frame", 3, 1, 32'hFFFF_FFFF, 0, 0);
      wait_until_ns(apb_last_write_ns + 2000.0);

      begin_frame(fr);
      fs3 = fr.fseq0 + 3;
      fork
        run_frame(fr, 150.0, 1);
        begin
          while (fires_issued <= fs3) begin
            tick();
            if ($realtime > 100000.0) fatal("link hold: firing 3 never started");
          end
          // long stall from the start of the read-out
          link_mode = 2;
          wait_taken(fs3, 0, 40, 5000.0);
          ticks(3000);
          check_stalled("first hold", 1500);
          if (bf_valid !== 1'b1) fail("first hold: bf_valid low with results waiting");
          link_mode = 1;
          link_percent = 50;
          wait_resumed("after the first hold", 3000);
          ticks(2500);
          link_mode = 2;
          ticks(2000);
          check_stalled("second hold", 1000);
          link_mode = 1;
          link_percent = 70;
          wait_resumed("after the second hold", 3000);
          ticks(1000);
          link_percent = 30;
        end
      join
      link_mode = 0;
      wait_ns(1100.0);
      status_expect(1, 0, 0, 1, "after the held frame", 0, 0);
    endtask

    task test_core_reset();
      mts_frame fr1;
      mts_frame fr2;
      mts_frame fr3;
      mts_frame fr4;
      logic [31:0] en = 32'hFFFE_7FDF;
      logic [31:0] st;

      set_config(2, 3, en);
      fr1 = random_frame("frame before reset", 2, 3, en, 0, 0);
      fr1.check_data = 0;
      make_order_items(fr1, 0, 2, "ahead", 100, 2, 5);
      fr2 = random_frame("frame after reset", 2, 3, en, 0, 0);
      fr3 = random_frame("frame cut by the second reset", 2, 3, en, 0, 0);
      fr3.check_data = 0;
      make_order_items(fr3, 0, 1, "lead", 60, 0, 3);
      fr4 = random_frame("frame after the second reset", 2, 3, en, 0, 0);
      wait_until_ns(apb_last_write_ns + 2000.0);

      // frame 1 with one early strobe, then a core reset in its read-out
      begin_frame(fr1);
      fire_firing(fr1, 0, 1, 1);
      wait_taken(fr1.fseq0, 0, 500, 10000.0);
      fire_firing(fr1, 1, 1, 0);
      for (int f = 2; f < 4; f++) begin
        wait_firing_taken(fr1.fseq0 + f - 1, 20000.0);
        wait_ns(300.0);
        fire_firing(fr1, f, 1, 1);
      end
      apb_expect(A_ERR_STROBE, 32'h0000_0001, "one overrun before the reset");
      apb_expect(A_ERR_ORDER, 32'h0001_0000, "one order error before the reset");
      wait_taken(fr1.fseq0 + 3, 0, 900, 20000.0);
      wait_beats(200, 20000.0);

      // Stop the link once a beat is offered with bf_ready low, so that the
      // reset meets a held beat. bf_valid may drop between halves of the
      // read-out, but never while a beat waits.
      link_mode = 2;
      for (int i = 0; !(bf_valid === 1'b1 && bf_ready === 1'b0); i++) begin
        tick();
        if (i > 2000) fatal("no beat offered during the read-out before the reset");
      end
      ticks(3);
      if (bf_valid !== 1'b1) fail("beat withdrawn while bf_ready was low");

      core_reset_assert();
      forget_core_state();
      begin_frame(fr2);
      queue_firing(fr2, 0, $realtime);
      link_mode = 0;
      fork
        begin
          // firing 3 open, FRAMES 0
          copies_during_core_reset(32'h0000_000F, 32'h0000_0001, 32'h0001_0000, core_assert_ns + 130.0,
                                   "first core reset");
          apb_expect(A_ID, ID_VALUE, "ID during core reset");
          apb_expect(A_CTRL, 32'h0000_0032, "CTRL during core reset");
          apb_expect(A_CHAN_EN, en, "CHAN_EN during core reset");
          apb_expect(A_ERR_STROBE, 32'h0000_0001, "ERR_STROBE keeps its value during core reset");
          apb_expect(A_ERR_ORDER, 32'h0001_0000, "ERR_ORDER keeps its value during core reset");
          apb_wr(A_COEF + 12'h010, 32'h1234_5678);
          apb_wr(A_CTRL, 32'h0000_0032);
          apb_expect(A_COEF + 12'h010, 32'h0, "COEF during core reset");
          apb_rd(A_STATUS, st);
          if (st !== 32'h0000_002F) fail($sformatf("STATUS reads %h during core reset, want 0000002f", st));
        end
        ticks(300);
      join
      if (smp_valid !== 4'hF) fail("samples not offered during the core reset");

      // samples offered from edge 1, strobe at exactly edge 5
      core_reset_release();
      fork
        // the strobe at edge 5 makes STATUS move on, so only ALIGNED and FRAMES are compared
        copies_after_core_reset(32'h0000_000F, 32'h0000_0001, 32'h0001_0000, 32'h0000_FF01, 2100.0,
                                "first core reset");
      join_none
      ticks(4);
      if (core_edge != 4 || smp_valid !== 4'hF) fail("samples not offered at edges 1 to 4 after the core reset");
      strobe(1, 0, "strobe at edge 5");
      if (core_edge != 5) fail($sformatf("strobe placed at edge %0d instead of 5", core_edge));
      fr2.strobe_ns[0] = $realtime;
      wait_taken(fr2.fseq0, 0, 1, 2000.0 + 20.0);
      for (int f = 1; f < 4; f++) begin
        wait_firing_taken(fr2.fseq0 + f - 1, 20000.0);
        wait_ns(300.0);
        fire_firing(fr2, f, 1, 1);
      end
      wait_firing_taken(fr2.fseq0 + 3, 20000.0);
      wait_frame_done(fr2, 20000.0);
      wait_until_ns(core_release_ns + 1100.0);
      apb_expect(A_ERR_STROBE, 32'h0, "strobe counters after the core reset");
      apb_expect(A_ERR_ORDER, 32'h0, "order counters after the core reset");
      copy_follow(A_STATUS, 32'hFFFF_FFFF, 32'h0000_000F, 32'h0000_0101, 1100.0, "FRAMES after the frame");

      // Frame 3 with an early strobe and order errors, cut by a second reset
      // in firing 1 once every copy has been steady for more than 1 us
      begin_frame(fr3);
      fire_firing(fr3, 0, 1, 1);
      wait_taken(fr3.fseq0, 0, 300, 10000.0);
      fire_firing(fr3, 1, 1, 0);
      copy_follow(A_ERR_STROBE, 32'hFFFF_FFFF, 32'h0, 32'h0000_0001, 1100.0, "overrun in frame 3");
      wait_firing_taken(fr3.fseq0, 20000.0);
      copy_follow(A_ERR_ORDER, 32'hFFFF_FFFF, 32'h0, 32'(channels - 1) << 8, 1100.0, "order errors in frame 3", 1);
      wait_until_ns(firing_last_ns(fr3.fseq0) + 1100.0);
      if (firing_taken(fr3.fseq0 + 1)) fatal("firing 1 of frame 3 ended before the second reset");
      core_reset_assert();
      forget_core_state();
      begin_frame(fr4);
      queue_firing(fr4, 0, $realtime);
      // firing 1 open, FRAMES 1
      copies_during_core_reset(32'h0000_0107, 32'h0000_0001, 32'(channels - 1) << 8, core_assert_ns + 200.0,
                               "second core reset");
      wait_until_ns(core_assert_ns + 220.0);
      // fire is high across edge 1, rst_n rises just before it
      o_fire = 1'b1;
      core_reset_release();
      tick();
      o_fire = 1'b0;
      if (core_edge != 1) fail($sformatf("first ignored strobe at edge %0d", core_edge));
      fork
        copies_after_core_reset(32'h0000_0107, 32'h0000_0001, 32'(channels - 1) << 8, 32'hFFFF_FFFF, 2200.0,
                                "second core reset");
      join_none
      ticks(2);
      strobe(0, 0, "strobe at edge 4");
      if (core_edge != 4) fail($sformatf("second ignored strobe at edge %0d", core_edge));
      wait_until_ns(core_release_ns + 2300.0);
      status_expect(1, 0, 0, 0, "after strobes at edges 1 and 4", 0, 0);
      apb_expect(A_ERR_STROBE, 32'h0, "ignored strobes are not counted");
      wait_ns(700.0);
      if (taken(fr4.fseq0, 0) != 0) fail("a strobe at edges 1 to 4 opened a firing");
      // firing 0 samples are already offered
      strobe(1, 1, "first strobe after the second reset");
      fr4.strobe_ns[0] = $realtime;
      for (int f = 1; f < 4; f++) begin
        wait_firing_taken(fr4.fseq0 + f - 1, 20000.0);
        wait_ns(300.0);
        fire_firing(fr4, f, 1, 1);
      end
      wait_firing_taken(fr4.fseq0 + 3, 20000.0);
      wait_frame_done(fr4, 20000.0);
      copy_follow(A_STATUS, 32'hFFFF_FFFF, 32'h0000_000F, 32'h0000_0101, 1100.0, "FRAMES after the second reset");
      apb_expect(A_ERR_STROBE, 32'h0, "no strobe errors after the second reset");
      apb_expect(A_ERR_ORDER, 32'h0, "no order errors after the second reset");
    endtask

    task test_apb_reset();
      mts_frame fr1;
      mts_frame fr2;
      logic [31:0] en = 32'hF7FF_EFBF;

      set_config(1, 1, en);
      fr1 = random_frame("frame across the APB reset", 1, 1, en, 0, 0);
      fr2 = random_frame("frame with reset values", 3, 0, 32'hFFFF_FFFF, 0, 0);
      wait_until_ns(apb_last_write_ns + 2000.0);

      begin_frame(fr1);
      fork
        run_frame(fr1, 300.0, 1);
        begin
          wait_taken(fr1.fseq0 + 1, 0, 1000, 20000.0);
          // APB reset in the access phase of a read
          while (apb_busy) @(posedge pclk);
          apb_busy = 1;
          @(posedge pclk);
          o_apb_sel = 1'b1;
          o_apb_enable = 1'b0;
          o_apb_write = 1'b0;
          o_apb_addr = A_CTRL;
          @(posedge pclk);
          o_apb_enable = 1'b1;
          apb_reset_assert();
          o_apb_sel = 1'b0;
          o_apb_enable = 1'b0;
          repeat (4) @(posedge pclk);
          apb_reset_release();

          // Setup phase at edge 3, access phase at edge 4. The reset's
          // configuration exchange cannot have been acknowledged yet.
          @(posedge pclk);
          @(posedge pclk);
          o_apb_sel = 1'b1;
          o_apb_write = 1'b0;
          o_apb_addr = A_STATUS;
          @(posedge pclk);
          #(SETTLE);
          if (apb_edge != 3) fail($sformatf("setup phase at APB edge %0d instead of 3", apb_edge));
          o_apb_enable = 1'b1;
          @(posedge pclk);
          if (apb_ready !== 1'b1) fail("access with its setup phase at edge 3 did not end at edge 4");
          else if (apb_rdata[5] !== 1'b1 || apb_slverr !== 1'b0)
            fail($sformatf("STATUS reads %h at edge 4 after the APB reset, without CONFIG_BUSY", apb_rdata));
          o_apb_sel = 1'b0;
          o_apb_enable = 1'b0;
          apb_busy = 0;
          apb_expect(A_CTRL, 32'h0000_0003, "CTRL after the APB reset");
          apb_expect(A_CHAN_EN, 32'hFFFF_FFFF, "CHAN_EN after the APB reset");
          apb_expect(A_CMD, 32'h0, "CMD after the APB reset");
          apb_expect(A_ID, ID_VALUE, "ID after the APB reset");
          apb_expect(A_COEF, 32'h0, "COEF after the APB reset");
        end
      join
      wait_until_ns(apb_release_ns + 2000.0);
      play_frame(fr2, 300.0, 1);
      wait_ns(1100.0);
      status_expect(1, 0, 0, 2, "two frames across the APB reset", 0, 0);
    endtask

    task test_strobes();
      mts_frame fra;
      mts_frame frb;
      mts_frame frc;

      set_config(2, 2, 32'hFFFF_FFFF);
      fra = random_frame("strobe frame A", 2, 2, 32'hFFFF_FFFF, 0, 0);
      frb = random_frame("strobe frame B", 2, 2, 32'hFFFF_FFFF, 0, 0);
      frc = random_frame("strobe frame C", 2, 2, 32'hFFFF_FFFF, 1, 1);
      wait_until_ns(apb_last_write_ns + 2000.0);
      status_expect(1, 0, 0, 0, "idle before frame A", 0, 0);

      // frame A: early strobe, strobe right after the last sample, idle gap
      begin_frame(fra);
      fire_firing(fra, 0, 1, 1);
      wait_taken(fra.fseq0, 0, 600, 10000.0);
      fire_firing(fra, 1, 1, 0);
      copy_follow(A_ERR_STROBE, 32'hFFFF_FFFF, 32'h0, 32'h0000_0001, 1100.0, "first overrun");
      wait_until_ns(fra.strobe_ns[1] + 1500.0);
      status_expect(1, 1, 1, 0, "pending strobe in firing 0", 0);
      wait_firing_taken(fra.fseq0 + 1, 20000.0);
      fire_firing(fra, 2, 1, 0);
      copy_follow(A_ERR_STROBE, 32'hFFFF_FFFF, 32'h0000_0001, 32'h0000_0002, 1100.0, "second overrun");
      wait_until_ns(fra.strobe_ns[2] + 1500.0);
      status_firing_expect(2, "inside firing 2");
      wait_firing_taken(fra.fseq0 + 2, 20000.0);
      wait_ns(1200.0);
      // no firing open: FIRING is the one the next strobe starts
      status_expect(1, 0, 0, 0, "idle gap before firing 3", 3);
      apb_expect(A_ERR_STROBE, 32'h0000_0002, "two overruns");
      wait_ns(800.0);
      fire_firing(fra, 3, 1, 1);
      wait_firing_taken(fra.fseq0 + 3, 20000.0);
      wait_frame_done(fra, 20000.0);

      // frame B: firing 0 in the first cycle after the last beat, then a double strobe
      begin_frame(frb);
      fire_firing(frb, 0, 1, 1);
      if (strobe_cyc != last_beat_cyc + 1) fail("strobe not in the cycle after the last beat");
      wait_taken(frb.fseq0, 1, 500, 10000.0);
      fire_firing(frb, 1, 1, 0);
      ticks(30);
      strobe(0, 0, "dropped strobe");
      fires_issued--;
      wait_firing_taken(frb.fseq0, 20000.0);
      wait_ns(500.0);
      strobe(0, 0, "strobe while unaligned");
      wait_ns(1200.0);
      status_expect(0, 0, 0, 1, "unaligned");
      apb_expect(A_ERR_STROBE, 32'h0001_0003, "three overruns and one drop");

      // CLEAR_ERR alone clears the counters and leaves the sequencer unaligned
      apb_wr(A_CMD, 32'h0000_0002);
      cmd_wait_done("CLEAR_ERR while unaligned", 2'b10);
      copy_follow(A_ERR_STROBE, 32'hFFFF_FFFF, 32'h0001_0003, 32'h0, 1100.0, "ERR_STROBE after CLEAR_ERR");
      strobe(0, 0, "strobe while unaligned after CLEAR_ERR");
      wait_ns(1500.0);
      status_expect(0, 0, 0, 1, "still unaligned after CLEAR_ERR");
      apb_expect(A_ERR_STROBE, 32'h0, "strobes while unaligned are not counted");
      if (taken(frb.fseq0 + 1, 0) + taken(frb.fseq0 + 1, 1) + taken(frb.fseq0 + 1, 2) + taken(frb.fseq0 + 1, 3) != 0)
        fail("samples taken while unaligned");

      // realign; the next strobe is firing 0
      flush_streams();
      exp_frames.delete();
      fires_issued = 0;
      next_fseq = 0;
      apb_wr(A_CMD, 32'h0000_0001);
      cmd_wait_done("REALIGN", 2'b01);
      wait_ns(1100.0);
      status_expect(1, 0, 0, 1, "realigned", 0, 0);

      // frame C with an early strobe in firing 1
      begin_frame(frc);
      fire_firing(frc, 0, 1, 1);
      wait_firing_taken(frc.fseq0, 20000.0);
      wait_ns(1200.0);
      status_expect(1, 0, 0, 1, "between firings 0 and 1", 1, 0);
      fire_firing(frc, 1, 1, 1);
      wait_taken(frc.fseq0 + 1, 2, 300, 10000.0);
      fire_firing(frc, 2, 1, 0);
      copy_follow(A_ERR_STROBE, 32'hFFFF_FFFF, 32'h0, 32'h0000_0001, 1100.0, "overrun in frame C");
      wait_firing_taken(frc.fseq0 + 2, 20000.0);
      wait_ns(300.0);
      fire_firing(frc, 3, 1, 1);
      wait_firing_taken(frc.fseq0 + 3, 20000.0);
      wait_frame_done(frc, 20000.0);
      copy_follow(A_STATUS, 32'hFFFF_FFFF, 32'h0000_010F, 32'h0000_0201, 1100.0, "FRAMES after frame C");
      apb_wr(A_CMD, 32'h0000_0002);
      cmd_wait_done("CLEAR_ERR", 2'b10);
      copy_follow(A_ERR_STROBE, 32'hFFFF_FFFF, 32'h0000_0001, 32'h0, 1100.0, "ERR_STROBE after CLEAR_ERR");
      status_expect(1, 0, 0, 2, "FRAMES kept by CLEAR_ERR", 0, 0);
    endtask

    task test_enables();
      mts_frame fr1;
      mts_frame fr2;
      logic [31:0] en1 = 32'h00F3_7EDB;
      logic [31:0] en2 = 32'hFFBC_FF7E;

      set_config(1, 0, en1);
      fr1 = random_frame("enables frame 1", 1, 0, en1, 1, 0);
      fr2 = random_frame("enables frame 2", 3, 2, en2, 0, 0);
      wait_until_ns(apb_last_write_ns + 2000.0);

      begin_frame(fr1);
      fork
        run_frame(fr1, 300.0, 1);
        begin
          wait_taken(fr1.fseq0 + 1, 3, 900, 20000.0);
          set_config(3, 2, en2);
          // firing 0 of frame 2 during the read-out: pending until the last beat
          wait_beats(3000, 40000.0);
          begin_frame(fr2);
          fire_firing(fr2, 0, 1, 0);
        end
      join
      run_frame(fr2, 300.0, 1, 1);
      wait_ns(1100.0);
      status_expect(1, 0, 0, 2, "after two frames", 0, 0);
      apb_expect(A_ERR_STROBE, 32'h0000_0001, "strobe during the read-out");
    endtask

    task test_scales();
      int sc [4] = '{0, 1, 2, 3};
      int sr [4] = '{2, 0, 3, 1};
      mts_frame fr [4];
      int errs;

      for (int i = 0; i < 4; i++) begin
        fr[i] = new_frame($sformatf("scale frame %0d (corr %0d, readout %0d)", i, sc[i], sr[i]),
                          sc[i], sr[i], 32'hFFFF_FFFF);
        fr[i].fill_patterns(rng, i);
        fr[i].make_items(rng, i % 2, 0, 0.0, 0.0);
      end
      errs = fr[0].code_selftest();
      if (errs != 0) fail($sformatf("code construction self-test: %0d mismatches", errs));
      set_config(sc[0], sr[0], 32'hFFFF_FFFF);
      wait_until_ns(apb_last_write_ns + 2000.0);

      for (int i = 0; i < 4; i++) begin
        begin_frame(fr[i]);
        fork
          run_frame(fr[i], 150.0, 1);
          if (i < 3) begin
            wait_taken(fr[i].fseq0 + 1, 0, 100, 20000.0);
            set_config(sc[i + 1], sr[i + 1], 32'hFFFF_FFFF);
          end
        join
        note($sformatf("%s: %0d saturated terms, %0d exactly cancelled terms", fr[i].name, fr[i].saturated,
                       fr[i].exact_zero_terms));
        if (fr[i].bound_misses != 0)
          fail($sformatf("%s: %0d terms beyond the 2 LSB rounding bound", fr[i].name, fr[i].bound_misses));
        if (sc[i] == 0 && fr[i].saturated == 0) fail("no saturation at correlator scale 0");
      end
      // full-scale echo: 32752 in one firing, 4094 at scale 3, 16376 after four
      if (fr[3].acc_i[0][0][3][15] != 16376) fail("scale 3 full-scale echo does not peak at 16376");
      wait_ns(1100.0);
      status_expect(1, 0, 0, 4, "after four frames", 0, 0);
    endtask

    task test_order();
      mts_frame fr [4];
      logic [31:0] counts [4];

      set_config(2, 1, 32'hFFFF_FFFF);
      fr[0] = random_frame("frame with order errors", 2, 1, 32'hFFFF_FFFF, 0, 0);
      fr[0].check_data = 0;
      fr[1] = random_frame("frame after order errors", 2, 1, 32'hFFFF_FFFF, 1, 0);
      fr[2] = random_frame("frame with runaway channels", 2, 1, 32'hFFFF_FFFF, 0, 0);
      fr[2].check_data = 0;
      fr[3] = random_frame("frame after runaway channels", 2, 1, 32'hFFFF_FFFF, 0, 0);

      // Both kinds of violation on every stream, in every firing, and at the
      // end of firing 3 on every stream, where the last range of a stream is
      // left incomplete. Counts per stream: 9, 16, 10 and 23.
      make_order_items(fr[0], 0, 0, "none", 0, 0, 0, 1);
      make_order_items(fr[0], 1, 0, "ahead", 200, 6, 0);
      make_order_items(fr[0], 3, 0, "lead", 254, 0, 0);
      make_order_items(fr[0], 0, 1, "lead", 7, 0, 2);
      make_order_items(fr[0], 1, 1, "none", 0, 0, 0, 5);
      make_order_items(fr[0], 2, 1, "ahead", 253, 3, 4);
      make_order_items(fr[0], 3, 1, "lead", 254, 0, 5);
      make_order_items(fr[0], 0, 2, "ahead", 0, 7, 0);
      make_order_items(fr[0], 1, 2, "ahead", 100, 2, 5);
      make_order_items(fr[0], 2, 2, "none", 0, 0, 0, 6);
      make_order_items(fr[0], 3, 2, "lead", 254, 0, 7);
      make_order_items(fr[0], 0, 3, "ahead", 5, 0, 7);
      make_order_items(fr[0], 1, 3, "lead", 50, 0, 4);
      make_order_items(fr[0], 2, 3, "lead", 254, 0, 1);
      make_order_items(fr[0], 3, 3, "lead", 254, 0, 6, 2);
      counts = '{32'h0101_0701, 32'h0802_0802, 32'h0F03_0902, 32'h170A_1009};
      // stream p runs away in firing p: 810 violations each, far beyond 255
      for (int p = 0; p < 4; p++) make_order_items(fr[2], p, p, "runaway");
      wait_until_ns(apb_last_write_ns + 2000.0);

      // the counter follows each firing's violations within 1 us
      begin_frame(fr[0]);
      link_mode = 1;
      link_percent = 60;
      for (int f = 0; f < 4; f++) begin
        if (f > 0) wait_ns(300.0);
        fire_firing(fr[0], f, 1, 1);
        wait_firing_taken(fr[0].fseq0 + f, 40000.0);
        copy_follow(A_ERR_ORDER, 32'hFFFF_FFFF, (f == 0) ? 32'h0 : counts[f - 1], counts[f], 1100.0,
                    $sformatf("order violations up to firing %0d", f), 1);
      end
      wait_frame_done(fr[0], 40000.0);
      link_mode = 0;
      play_frame(fr[1], 300.0, 1);
      wait_ns(1100.0);
      apb_expect(A_ERR_ORDER, counts[3], "order violations after a clean frame");
      status_expect(1, 0, 0, 2, "after two frames", 0, 0);

      // saturation on every stream
      play_frame(fr[2], 300.0, 0);
      wait_ns(1100.0);
      apb_expect(A_ERR_ORDER, 32'hFFFF_FFFF, "saturated order counters");
      apb_wr(A_CMD, 32'h0000_0002);
      cmd_wait_done("CLEAR_ERR", 2'b10);
      copy_follow(A_ERR_ORDER, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0, 1100.0, "ERR_ORDER after CLEAR_ERR");
      status_expect(1, 0, 0, 3, "FRAMES kept by CLEAR_ERR", 0, 0);
      play_frame(fr[3], 300.0, 1);
      wait_ns(1100.0);
      apb_expect(A_ERR_ORDER, 32'h0, "no order errors in a clean frame");
      status_expect(1, 0, 0, 4, "after four frames", 0, 0);
    endtask

    // Order violations on one stream in one firing. runaway: channels 0 and 1
    // send all their samples first, then channel 0 sends 300 more (810
    // violations); ahead: fast sends range r + 1 before slow sends r (1);
    // lead: every channel but slow sends r and r + 1 before slow sends r (7);
    // none: range-major. A channel named by extra (not 7) also sends a 257th
    // sample after its last one (1 more).
    function void make_order_items(mts_frame fr, int f, int p, string kind, int r = 0, int fast = 0,
                                   int slow = 0, int extra = -1);
      int cnt [CHANNELS] = '{default: 0};
      int surplus = 300;
      fr.items[f][p].delete();
      if (kind == "runaway") begin
        for (int c = 0; c < 2; c++)
          for (int rr = 0; rr < fr.n_ranges; rr++) push_order_item(fr, f, p, c, cnt);
        // More than another 256 surplus samples, so that a range count which
        // kept them would come round to the slowest channel's count again.
        for (int i = 0; i < surplus; i++) push_order_item(fr, f, p, 0, cnt);
        for (int rr = 0; rr < fr.n_ranges; rr++)
          for (int c = 2; c < fr.n_channels; c++) push_order_item(fr, f, p, c, cnt);
        return;
      end
      for (int rr = 0; rr < fr.n_ranges; rr++) begin
        for (int c = 0; c < fr.n_channels; c++) begin
          if (kind == "ahead" && ((rr == r && c == slow) || (rr == r + 1 && c == fast))) continue;
          if (kind == "lead" && (rr == r || rr == r + 1) && c == slow) continue;
          push_order_item(fr, f, p, c, cnt);
          if (kind == "ahead" && rr == r && c == fast) push_order_item(fr, f, p, c, cnt);
          if (c == extra && cnt[c] == fr.n_ranges) push_order_item(fr, f, p, c, cnt);
        end
        if (kind == "ahead" && rr == r) push_order_item(fr, f, p, slow, cnt);
        if (kind == "lead" && rr == r + 1) begin
          push_order_item(fr, f, p, slow, cnt);
          push_order_item(fr, f, p, slow, cnt);
        end
      end
    endfunction

    function void push_order_item(mts_frame fr, int f, int p, int c, ref int cnt [CHANNELS]);
      smp_item_t it;
      it.chan = c[2:0];
      it.data = (cnt[c] < RANGES) ? fr.x[p][c][f][cnt[c]] : pack_sample(1234, -1234);
      it.gap = 0;
      it.release_ns = 0.0;
      it.fseq = f;
      cnt[c]++;
      fr.items[f][p].push_back(it);
    endfunction

    task test_config_idle();
      mts_frame fr1;
      mts_frame fr2;
      logic [31:0] v;
      logic [11:0] unmapped [7] = '{12'h01C, 12'h020, 12'h100, 12'h3FC, 12'h500, 12'h800, 12'hFFC};

      // map and reset values
      apb_expect(A_ID, ID_VALUE, "ID");
      apb_expect(A_CTRL, 32'h0000_0003, "CTRL reset value");
      apb_expect(A_CHAN_EN, 32'hFFFF_FFFF, "CHAN_EN reset value");
      apb_expect(A_CMD, 32'h0, "CMD reset value");
      apb_expect(A_ERR_STROBE, 32'h0, "ERR_STROBE reset value");
      apb_expect(A_ERR_ORDER, 32'h0, "ERR_ORDER reset value");
      status_after_power_on("STATUS after the power-on resets");
      apb_expect(12'h007, 32'h0000_0003, "CTRL through address bits [1:0]");
      foreach (unmapped[i]) begin
        apb_rd(unmapped[i], v, 1);
        apb_wr(unmapped[i], 32'hFFFF_FFFF, 1);
      end
      apb_wr(A_ID, 32'h0, 1);
      apb_wr(A_STATUS, 32'hFFFF_FFFF, 1);
      apb_wr(A_ERR_STROBE, 32'hFFFF_FFFF, 1);
      apb_wr(A_ERR_ORDER, 32'hFFFF_FFFF, 1);
      apb_expect(A_ID, ID_VALUE, "ID after a write");
      apb_expect(A_CTRL, 32'h0000_0003, "CTRL after writes elsewhere");
      apb_expect(A_CHAN_EN, 32'hFFFF_FFFF, "CHAN_EN after writes elsewhere");
      apb_expect(A_ERR_STROBE, 32'h0, "ERR_STROBE after a write");
      apb_wr(A_COEF, 32'h0123_4567);
      apb_wr(A_COEF + 12'h0FC, 32'hFFFF_FFFF);
      apb_wr(A_COEF + 12'h081, 32'hA5A5_A5A5);
      apb_expect(A_COEF, 32'h0, "COEF first word");
      apb_expect(A_COEF + 12'h0FC, 32'h0, "COEF last word");
      apb_expect(A_COEF + 12'h080, 32'h0, "COEF middle word");
      apb_wr(A_CTRL, 32'hFFFF_FFFF);
      apb_expect(A_CTRL, 32'h0000_0033, "CTRL reserved bits");
      apb_wr(A_CTRL, 32'h0000_00CE);
      apb_expect(A_CTRL, 32'h0000_0002, "CTRL reserved bits");
      apb_wr(A_CMD, 32'hFFFF_FFFC);
      apb_expect(A_CMD, 32'h0, "CMD reserved bits");
      apb_wr(A_CTRL, 32'h0000_0003);
      busy_follow("CTRL write while idle");
      apb_wr(A_CHAN_EN, 32'hFFFF_FFFF);
      busy_follow("CHAN_EN write while idle");

      // configuration written while idle, the second write of a pair wins
      fr1 = random_frame("idle-configured frame 1", 0, 3, 32'h7FFF_FFFE, 1, 1);
      fr2 = random_frame("idle-configured frame 2", 2, 1, 32'hFFFF_BDFF, 0, 0);
      apb_wr(A_CTRL, 32'h0000_0011);
      apb_wr(A_CTRL, 32'h0000_0030);
      apb_wr(A_CHAN_EN, 32'h0000_FFFF);
      apb_wr(A_CHAN_EN, 32'h7FFF_FFFE);
      apb_expect(A_CTRL, 32'h0000_0030, "CTRL after two writes");
      apb_expect(A_CHAN_EN, 32'h7FFF_FFFE, "CHAN_EN after two writes");
      wait_until_ns(apb_last_write_ns + 2000.0);

      // frame 1 with one early strobe for the error counter
      begin_frame(fr1);
      fire_firing(fr1, 0, 1, 1);
      wait_firing_taken(fr1.fseq0, 20000.0);
      wait_ns(1200.0);
      status_expect(1, 0, 0, 0, "between firings 0 and 1", 1, 0);
      fire_firing(fr1, 1, 1, 1);
      wait_taken(fr1.fseq0 + 1, 0, 200, 10000.0);
      fire_firing(fr1, 2, 1, 0);
      wait_firing_taken(fr1.fseq0 + 2, 20000.0);
      wait_ns(300.0);
      fire_firing(fr1, 3, 1, 1);
      wait_firing_taken(fr1.fseq0 + 3, 20000.0);
      wait_frame_done(fr1, 20000.0);

      wait_ns(1000.0);
      set_config(2, 1, 32'hFFFF_BDFF);
      wait_ns(1100.0);
      apb_expect(A_ERR_STROBE, 32'h0000_0001, "one overrun");
      status_expect(1, 0, 0, 1, "idle after frame 1");
      apb_wr(A_CMD, 32'h0000_0002);
      cmd_wait_done("CLEAR_ERR", 2'b10);
      wait_ns(1100.0);
      apb_expect(A_ERR_STROBE, 32'h0, "ERR_STROBE after CLEAR_ERR");
      status_expect(1, 0, 0, 1, "FRAMES survives CLEAR_ERR", 0, 0);
      wait_until_ns(apb_last_write_ns + 2000.0);
      play_frame(fr2, 300.0, 1);
      wait_ns(1100.0);
      status_expect(1, 0, 0, 2, "after frame 2", 0, 0);
    endtask

    // ---------------------------------------------------------------------
    // configuration writes against the firing-0 strobe

    // Every race frame carries the same samples, and its link output must
    // follow the model of the old configuration or of the new one throughout.
    mts_frame race_carrier;
    mts_frame race_model [2];
    bit       race_match [2];
    bit       race_torn = 0;
    longint   race_strobe_cyc = 0;
    real      race_strobe_ns = 0.0;
    int       race_count = 0;
    real      race_phase = -1.0;
    int       race_first = 34;
    int       race_span = 32;
    int       race_tail = 1;
    int       race_min_delayed = 4;
    int       race_ready_limit = 12;

    function mts_frame race_follow(mts_frame fr);
      if (race_carrier == null || fr != race_carrier) return fr;
      for (int i = 0; i < 2; i++)
        if (race_match[i] && bf_data !== race_model[i].beat(beat_index)) race_match[i] = 1'b0;
      if (race_match[1]) return race_model[1];
      if (race_match[0]) return race_model[0];
      if (!race_torn) begin
        race_torn = 1;
        fail($sformatf("%s (cycle %0d, %0.3f ns): beat %0d (range %0d, transmit %0d, partition %0d) at cycle %0d matches neither the old nor the new configuration",
                       race_carrier.name, race_strobe_cyc, race_strobe_ns, beat_index, beat_index / 16,
                       (beat_index / 4) % 4, beat_index % 4, cyc));
      end
      return race_model[0];
    endfunction

    function mts_frame race_model_of(mts_frame source, string name, int corr_scale, int readout_shift,
                                     logic [31:0] enables);
      mts_frame fr = new_frame(name, corr_scale, readout_shift, enables);
      for (int p = 0; p < fr.n_parts; p++)
        for (int c = 0; c < fr.n_channels; c++)
          for (int f = 0; f < fr.n_firings; f++)
            for (int r = 0; r < fr.n_ranges; r++) fr.x[p][c][f][r] = source.x[p][c][f][r];
      fr.compute();
      return fr;
    endfunction

    // Each write of CTRL or CHAN_EN starts its own exchange, so we write
    // back to back, 20 ns apart. The first write puts back the old CTRL and
    // starts an exchange that changes nothing. The other two land while it
    // is in flight, and the next exchange carries both new values at once.
    task race_writes(logic [31:0] old_ctrl, logic [31:0] ctrl, logic [31:0] enables);
      logic [11:0] addr [3] = '{A_CTRL, A_CTRL, A_CHAN_EN};
      logic [31:0] data [3];
      data = '{old_ctrl, ctrl, enables};
      for (int i = 0; i < 3; i++) begin
        o_apb_sel = 1'b1;
        o_apb_enable = 1'b0;
        o_apb_write = 1'b1;
        o_apb_addr = addr[i];
        o_apb_wdata = data[i];
        @(posedge pclk);
        o_apb_enable = 1'b1;
        @(posedge pclk);
        if (apb_ready !== 1'b1 || apb_slverr !== 1'b0)
          fail($sformatf("back-to-back write %h to %h: apb_ready = %b, slverr = %b", data[i], addr[i], apb_ready,
                         apb_slverr));
      end
      o_apb_sel = 1'b0;
      o_apb_enable = 1'b0;
      o_apb_write = 1'b0;
      apb_last_write_ns = $realtime;
    endtask

    // The writes start on a pclk edge at one fixed phase of clk, so that the
    // exchange crosses on the same clk edges in every frame and the write
    // window keeps its place against the end of the writes.
    task race_align();
      while (apb_busy) @(posedge pclk);
      apb_busy = 1;
      for (int i = 0; ; i++) begin
        real phase;
        @(posedge pclk);
        phase = $realtime - last_edge_ns;
        if (race_phase < 0.0 && phase > ((i < 256) ? 0.344 : 0.25) && phase < ((i < 256) ? 0.356 : 0.5))
          race_phase = phase;
        if (race_phase >= 0.0 && phase > race_phase - 0.002 && phase < race_phase + 0.002) break;
      end
    endtask

    // One frame against one change of configuration. Firing 0 is strobed
    // offset cycles after the edge that ends the writes, or 2 us after it.
    // Gives the cycles until every smpN_ready has risen and the model that
    // the link followed (0 old, 1 new, -1 neither).
    task race_frame(mts_frame old_model, mts_frame new_model, int offset, bit settle, output int delay,
                    output int took);
      logic [31:0] old_ctrl = {26'h0, 2'(old_model.readout_shift), 2'b00, 2'(old_model.corr_scale)};
      logic [31:0] ctrl = {26'h0, 2'(new_model.readout_shift), 2'b00, 2'(new_model.corr_scale)};
      longint      write_cyc;
      bit [3:0]    seen = '0;

      race_carrier.name = settle ? "cfg_race frame strobed 2 us after the write"
                                 : $sformatf("cfg_race frame %0d, strobe %0d cycles after the write", race_count, offset);
      old_model.name = {race_carrier.name, ", old configuration"};
      new_model.name = {race_carrier.name, ", new configuration"};
      race_model = '{old_model, new_model};
      race_match = '{1'b1, 1'b1};
      race_torn = 0;
      race_carrier.fseq0 = next_fseq;
      next_fseq += 4;
      exp_frames.push_back(race_carrier);

      race_align();
      race_writes(old_ctrl, ctrl, new_model.chan_en);
      write_cyc = cyc + 1;
      apb_busy = 0;
      if (settle) wait_until_ns(apb_last_write_ns + 2000.0);
      else while (cyc < write_cyc + offset - 1) tick();
      fire_firing(race_carrier, 0, 1, 0);
      race_strobe_cyc = strobe_cyc;
      race_strobe_ns = last_edge_ns;
      if (!settle && strobe_cyc != write_cyc + offset)
        fail($sformatf("%s: strobe at cycle %0d, %0d cycles after the write", race_carrier.name, strobe_cyc,
                       strobe_cyc - write_cyc));

      // smpN_ready
      delay = 0;
      for (int k = 1; k <= race_ready_limit + 8 && seen != 4'hF; k++) begin
        tick();
        for (int p = 0; p < 4; p++)
          if (smp_ready[p] === 1'b1 && !seen[p]) begin
            if (k <= 3) fail($sformatf("%s: stream %0d ready %0d cycles after the strobe", race_carrier.name, p, k));
            seen[p] = 1'b1;
            delay = k;
          end
      end
      if (seen != 4'hF) delay = race_ready_limit + 9;
      if (delay > race_ready_limit)
        fail($sformatf("%s: smp_ready (%b) took %0d cycles after the strobe at cycle %0d, more than %0d",
                       race_carrier.name, seen, delay, strobe_cyc, race_ready_limit));

      run_frame(race_carrier, 150.0, 1, 1);
      took = race_match[1] ? 1 : race_match[0] ? 0 : -1;
    endtask

    task test_cfg_race();
      int          corr_scale [3] = '{1, 3, 2};
      int          readout_shift [3] = '{0, 2, 1};
      logic [31:0] enables [3] = '{32'hF7EF_DFBF, 32'h6DB6_DB6D, 32'hBEEF_7FF3};
      mts_frame    model [3];
      logic [31:0] st;
      logic [31:0] strobe_errors;
      int          frames;
      int          now = 1;
      int          baseline;
      int          delay;
      int          took;
      int          offset;
      int          first_delayed = -1;
      int          last_delayed = -1;
      int          delayed = 0;
      int          slowest = 0;
      string       outcome;

      race_carrier = random_frame("cfg_race samples", 0, 0, 32'hFFFF_FFFF, 0, 0);
      for (int i = 0; i < 3; i++)
        model[i] = race_model_of(race_carrier, $sformatf("configuration %0d", i), corr_scale[i], readout_shift[i],
                                 enables[i]);
      set_config(corr_scale[0], readout_shift[0], enables[0]);
      wait_until_ns(apb_last_write_ns + 2000.0);
      apb_rd(A_STATUS, st);
      frames = st[15:8];
      apb_rd(A_ERR_STROBE, strobe_errors);

      // a write that ended 2 us before the strobe applies to that frame
      race_frame(model[0], model[1], 0, 1, baseline, took);
      if (took != 1) fail("the frame strobed 2 us after the write did not run on the new configuration");
      note($sformatf("strobe 2 us after the write: smp_ready after %0d cycles", baseline));

      // Three configurations in turn, so that a frame that runs on the one
      // before the old one fails too. A start that waits for the write
      // shows as a longer smpN_ready delay.
      for (offset = race_first; offset < race_first + race_span; offset++) begin
        int next = (now + 1) % 3;
        if (last_delayed >= 0 && offset > last_delayed + race_tail) break;
        race_count++;
        race_frame(model[now], model[next], offset, 0, delay, took);
        outcome = (took == 1) ? "new configuration" : (took == 0) ? "old configuration" : "neither configuration";
        note($sformatf("strobe %0d cycles after the write: smp_ready after %0d cycles, %s", offset, delay, outcome));
        if (delay > slowest) slowest = delay;
        if (delay > baseline) begin
          if (first_delayed < 0) first_delayed = offset;
          last_delayed = offset;
          delayed++;
          if (took == 0)
            fail($sformatf("cfg_race frame %0d: the start waited for the write but the frame ran on the old configuration",
                           race_count));
        end else if (first_delayed < 0 && took == 1) begin
          fail($sformatf("cfg_race frame %0d: the start came ahead of the write window but the frame ran on the new configuration",
                         race_count));
        end
        now = next;
      end

      // the sweep must reach past both ends of the window
      note($sformatf("strobes %0d to %0d cycles after the write: %0d waited (%0d to %0d), smp_ready after %0d cycles at most",
                     race_first, offset - 1, delayed, first_delayed, last_delayed, slowest));
      if (delayed < race_min_delayed)
        fail($sformatf("%0d strobes waited for the write, fewer than %0d: the sweep missed the write window", delayed,
                       race_min_delayed));
      else if (first_delayed == race_first)
        fail($sformatf("the first strobe, %0d cycles after the write, waited: the sweep began inside the write window",
                       race_first));
      else if (last_delayed + race_tail >= race_first + race_span)
        fail($sformatf("strobes %0d cycles after the write still waited: the sweep ended inside the write window",
                       last_delayed));

      wait_ns(1100.0);
      apb_expect(A_ERR_STROBE, strobe_errors, "strobes against writes are not overruns");
      apb_rd(A_STATUS, st);
      if (st[15:8] !== 8'(frames + race_count + 1))
        fail($sformatf("STATUS.FRAMES = %0d after %0d race frames, want %0d", st[15:8], race_count + 1,
                       8'(frames + race_count + 1)));
    endtask

    // ---------------------------------------------------------------------
    // APB reset across a configuration exchange

    // Every frame of the run carries the same samples. Each channel's words
    // are followed against two models, so that a frame that runs partly on
    // each shows which channels took which.
    mts_frame  xing_carrier;
    mts_frame  xing_model [2];
    bit [31:0] xing_match [2];   // by channel 8p + c, as in CHAN_EN
    real       xing_nominal_ns = 0.8888;

    function logic [255:0] expected_beat(mts_frame fr);
      int r = beat_index / 16;
      int t = (beat_index / 4) % 4;
      int p = beat_index % 4;
      if (xing_carrier == null || fr != xing_carrier) return fr.beat(beat_index);
      for (int i = 0; i < 2; i++)
        for (int c = 0; c < CHANNELS; c++)
          if (bf_data[32 * c +: 32] !== xing_model[i].word[p][c][t][r]) xing_match[i][8 * p + c] = 1'b0;
      return bf_data;
    endfunction

    function void xing_queue(string name, mts_frame first, mts_frame second);
      xing_carrier.name = name;
      xing_model = '{first, second};
      xing_match = '{32'hFFFF_FFFF, 32'hFFFF_FFFF};
      xing_carrier.fseq0 = next_fseq;
      next_fseq += 4;
      exp_frames.push_back(xing_carrier);
    endfunction

    static function string index_list(bit [31:0] m);
      string s = "";
      for (int i = 0; i < 32; i++) begin
        int j = i;
        if (!m[i]) continue;
        while (j < 31 && m[j + 1]) j++;
        s = {s, (s == "") ? "" : ", ", (j == i) ? $sformatf("%0d", i) : $sformatf("%0d-%0d", i, j)};
        i = j;
      end
      return (s == "") ? "none" : s;
    endfunction

    // channels whose words differ somewhere between two models
    function bit [31:0] differing_channels(mts_frame first, mts_frame second);
      bit [31:0] m = '0;
      for (int p = 0; p < first.n_parts; p++)
        for (int c = 0; c < first.n_channels; c++)
          for (int t = 0; t < first.n_firings; t++)
            for (int r = 0; r < first.n_ranges; r++)
              if (first.word[p][c][t][r] !== second.word[p][c][t][r]) m[8 * p + c] = 1'b1;
      return m;
    endfunction

    // the model that every channel followed, or -1 and the channels by model
    function int xing_verdict(output string detail);
      for (int i = 0; i < 2; i++)
        if (xing_match[i] == 32'hFFFF_FFFF) begin
          detail = xing_model[i].name;
          return i;
        end
      detail = $sformatf("channels %s on %s, %s on %s, %s on neither", index_list(xing_match[0]), xing_model[0].name,
                         index_list(xing_match[1]), xing_model[1].name, index_list(~(xing_match[0] | xing_match[1])));
      return -1;
    endfunction

    task set_period(real ns);
      tick();
      period_ns = ns;
      ticks(4);
    endtask

    // one APB access, returning at the edge that ends it
    task xing_access(bit write, logic [11:0] addr, logic [31:0] data, output logic [31:0] rdata);
      o_apb_sel = 1'b1;
      o_apb_enable = 1'b0;
      o_apb_write = write;
      o_apb_addr = addr;
      o_apb_wdata = data;
      @(posedge pclk);
      o_apb_enable = 1'b1;
      @(posedge pclk);
      if (apb_ready !== 1'b1 || apb_slverr !== 1'b0)
        fail($sformatf("access to %h: apb_ready = %b, slverr = %b", addr, apb_ready, apb_slverr));
      rdata = apb_rdata;
      o_apb_sel = 1'b0;
      o_apb_enable = 1'b0;
      o_apb_write = 1'b0;
    endtask

    // Pclk edges from the end of a write to the first STATUS read with
    // CONFIG_BUSY clear. Reads end on every second edge, so a second
    // exchange is read one edge later. CTRL is written with the value it
    // holds, which leaves the partitions' configuration as it is.
    task xing_exchange_length(output int edges);
      logic [31:0] ctrl;
      logic [31:0] st;
      apb_rd(A_CTRL, ctrl);
      edges = XING_MAX_OFFSET + 1;
      for (int shift = 0; shift < 2; shift++) begin
        while (apb_busy) @(posedge pclk);
        apb_busy = 1;
        @(posedge pclk);
        xing_access(1'b1, A_CTRL, ctrl, st);
        if (shift == 1) @(posedge pclk);
        for (int e = shift + 2; e <= XING_MAX_OFFSET + 1; e += 2) begin
          xing_access(1'b0, A_STATUS, 32'h0, st);
          if (st[5] === 1'b0) begin
            if (e < edges) edges = e;
            break;
          end
        end
        apb_busy = 0;
      end
    endtask

    // preset_n falls 3 ns after the edge offset edges past the end of the
    // write and rises after the next edge. A reset that spans one edge is
    // the shortest that the APB side's flops see.
    task xing_write_reset(logic [11:0] addr, logic [31:0] data, int offset);
      logic [31:0] rdata;
      while (apb_busy) @(posedge pclk);
      apb_busy = 1;
      @(posedge pclk);
      xing_access(1'b1, addr, data, rdata);
      apb_last_write_ns = $realtime;
      repeat (offset) @(posedge pclk);
      apb_reset_assert();
      @(posedge pclk);
      apb_reset_release();
      repeat (2) @(posedge pclk);
      apb_busy = 0;
    endtask

    // cycles from the strobe until every smpN_ready has risen
    task ready_delay(int limit, string what, output int delay);
      bit [3:0] seen = '0;
      delay = 0;
      for (int k = 1; k <= limit + 8 && seen != 4'hF; k++) begin
        tick();
        for (int p = 0; p < 4; p++)
          if (smp_ready[p] === 1'b1 && !seen[p]) begin
            if (k <= 3) fail($sformatf("%s: stream %0d ready %0d cycles after the strobe", what, p, k));
            seen[p] = 1'b1;
            delay = k;
          end
      end
      if (seen != 4'hF) delay = limit + 9;
      if (delay > limit)
        fail($sformatf("%s: smp_ready (%b) took %0d cycles after the strobe, more than %0d", what, seen, delay, limit));
    endtask

    // CONFIG_BUSY clears within 2 us at the nominal period, and within as
    // many core cycles at a slower one.
    task xing_wait_idle(real from_ns, string what, output real took_ns);
      logic [31:0] st;
      real limit = 2000.0 * ((period_ns > xing_nominal_ns) ? period_ns / xing_nominal_ns : 1.0);
      do begin
        apb_rd(A_STATUS, st);
        took_ns = $realtime - from_ns;
        if (took_ns > limit) begin
          fail($sformatf("%s: STATUS.CONFIG_BUSY still set after %0.0f ns", what, took_ns));
          return;
        end
      end while (st[5] !== 1'b0);
    endtask

    // configurations of the interrupted exchanges

    int          xing_scale [2] = '{1, 2};
    int          xing_shift [2] = '{2, 1};
    logic [31:0] xing_enables [2] = '{32'hDF7B_EFD6, 32'h7BEF_B5FD};

    function mts_frame xing_config_model(int k);
      return race_model_of(xing_carrier, $sformatf("configuration %s", (k == 0) ? "a" : "b"), xing_scale[k],
                           xing_shift[k], xing_enables[k]);
    endfunction

    function mts_frame xing_reset_model();
      return race_model_of(xing_carrier, "the reset values", 3, 0, 32'hFFFF_FFFF);
    endfunction

    // Configuration k goes to the partitions' shadow first. The interrupted
    // exchange then carries the same values, so a frame that starts before
    // it arrives runs on them too.
    task xing_prepare(int k);
      real took;
      set_config(xing_scale[k], xing_shift[k], xing_enables[k]);
      xing_wait_idle(apb_last_write_ns, $sformatf("configuration %s", (k == 0) ? "a" : "b"), took);
    endtask

    // a CTRL write for one configuration, a CHAN_EN write for the other
    task xing_start(int k, int offset);
      if (k == 0) xing_write_reset(A_CTRL, {26'h0, 2'(xing_shift[k]), 2'b00, 2'(xing_scale[k])}, offset);
      else xing_write_reset(A_CHAN_EN, xing_enables[k], offset);
    endtask

    task xing_expect_reset_values(string what);
      apb_expect(A_CTRL, 32'h0000_0003, $sformatf("%s: CTRL", what));
      apb_expect(A_CHAN_EN, 32'hFFFF_FFFF, $sformatf("%s: CHAN_EN", what));
      apb_expect(A_CMD, 32'h0, $sformatf("%s: CMD", what));
    endtask

    // ---------------------------------------------------------------------

    // One reset point. The exchange runs at period, the frames at the
    // nominal period. The first strobe goes out at the first core edge after
    // the pclk edge in the reset. A write then in progress holds it, so the
    // frame starts between the interrupted write and the next one.
    task xing_step(real period, mts_frame config_model, mts_frame reset_model, int k, int offset, bit prepare);
      string where = $sformatf("%0.4f ns, reset at edge %0d", period, offset);
      string detail;
      string ran;
      int    delay;
      int    took;
      real   idle_ns;

      set_period(period);
      xing_queue($sformatf("apb_reset_xing frame at %s", where), config_model, reset_model);
      fork
        xing_start(k, offset);
        begin
          @(negedge preset_n);
          @(posedge pclk);
          fire_firing(xing_carrier, 0, 1, 0);
          ready_delay(race_ready_limit, xing_carrier.name, delay);
        end
      join
      fork
        run_frame(xing_carrier, 150.0, 1, 1);
        begin
          xing_wait_idle(apb_release_ns, where, idle_ns);
          set_period(xing_nominal_ns);
          xing_expect_reset_values(where);
        end
      join
      took = xing_verdict(detail);
      ran = (took >= 0) ? detail : "a mix";
      if (took < 0) fail($sformatf("frame strobed in the reset at %s ran on a mix: %s", where, detail));

      // the first firing-0 start after CONFIG_BUSY falls
      xing_queue($sformatf("apb_reset_xing frame after the reset at %s", where), reset_model, config_model);
      fire_firing(xing_carrier, 0, 1, 1);
      fork
        run_frame(xing_carrier, 150.0, 1, 1);
        if (prepare) xing_prepare(1 - k);
      join
      if (xing_verdict(detail) != 0)
        fail($sformatf("frame after the reset at %s did not run on %s: %s", where, reset_model.name, detail));
      note($sformatf("reset at edge %0d: smp_ready %0d cycles after the strobe, frame on %s, CONFIG_BUSY clear %0.0f ns after the release, next frame on %s",
                     offset, delay, ran, idle_ns, detail));
    endtask

    task test_apb_reset_xing();
      real         periods [2];
      int          length [2];
      mts_frame    config_model [2];
      mts_frame    reset_model;
      logic [31:0] strobe_errors;
      real         took;
      int          k = 0;

      xing_nominal_ns = period_ns;
      periods = '{period_ns, XING_SLOW_PERIOD_NS};
      xing_carrier = random_frame("apb_reset_xing samples", 3, 0, 32'hFFFF_FFFF, 0, 0);
      for (int i = 0; i < 2; i++) config_model[i] = xing_config_model(i);
      reset_model = xing_reset_model();
      for (int i = 0; i < 2; i++)
        if (differing_channels(config_model[i], reset_model) != 32'hFFFF_FFFF)
          fail($sformatf("reference: %s and %s give the same words on channels %s", config_model[i].name,
                         reset_model.name, index_list(~differing_channels(config_model[i], reset_model))));
      apb_rd(A_ERR_STROBE, strobe_errors);

      // reset values in the registers and the shadow
      while (apb_busy) @(posedge pclk);
      apb_busy = 1;
      apb_reset_assert();
      @(posedge pclk);
      apb_reset_release();
      repeat (2) @(posedge pclk);
      apb_busy = 0;
      xing_wait_idle(apb_release_ns, "APB reset before the sweep", took);

      // length of an exchange at each period
      foreach (periods[i]) begin
        set_period(periods[i]);
        xing_exchange_length(length[i]);
        note($sformatf("%0.4f ns: CONFIG_BUSY reads clear %0d pclk edges after the write", periods[i], length[i]));
        if (length[i] > XING_MAX_OFFSET)
          fail($sformatf("%0.4f ns: CONFIG_BUSY still set %0d edges after the write", periods[i], XING_MAX_OFFSET));
      end
      set_period(xing_nominal_ns);

      // a reset at every edge from the end of the write until CONFIG_BUSY clears
      xing_prepare(k);
      foreach (periods[i])
        for (int offset = 0; offset < length[i] && offset <= XING_MAX_OFFSET; offset++) begin
          xing_step(periods[i], config_model[k], reset_model, k, offset, i == 0 || offset < length[i] - 1);
          k = 1 - k;
        end
      wait_ns(1100.0);
      apb_expect(A_ERR_STROBE, strobe_errors, "strobes in the resets are not overruns");
    endtask

    // ---------------------------------------------------------------------
    // core resets against open firings, the link and commands

    // The module places these resets: a pulse offset_ns after a clk edge,
    // a fall delay_ns after the pclk edge that ends an APB write, or a pulse
    // pclk_fall_ns after a pclk edge.
    bit     pulse_armed = 0;
    bit     pulse_on_beat = 0;
    real    pulse_offset_ns = 0.0;
    real    pulse_width_ns = 0.0;
    bit     fall_armed = 0;
    real    fall_delay_ns = 0.0;
    bit     pclk_pulse_armed = 0;
    real    pclk_fall_ns = 0.0;
    real    pclk_width_ns = 0.0;

    // From a fall of rst_n no sample may be taken until a new strobe can
    // have opened a firing, and no beat until a new firing 3.
    bit     reset_watch = 0;
    longint stray_until_cyc = 0;

    // At the fall the frame in progress is given up, and the streams
    // present the next frame's firing 0 from then on.
    function void restart_streams(mts_frame next);
      core_assert_ns = $realtime;
      forget_core_state();
      begin_frame(next);
      queue_firing(next, 0, $realtime);
      reset_watch = 1;
      stray_until_cyc = 64'h7FFF_FFFF_FFFF_FFFF;
    endfunction

    // rst_n low for width_ns from offset_ns after the next clk edge, and
    // with on_beat only after an edge that leaves bf_valid high
    task core_pulse(real offset_ns, real width_ns, bit on_beat, mts_frame next);
      pulse_offset_ns = offset_ns;
      pulse_width_ns = width_ns;
      pulse_on_beat = on_beat;
      pulse_armed = 1;
      @(negedge rst_n);
      restart_streams(next);
      @(posedge rst_n);
      core_release_ns = $realtime;
      core_edge = 0;
    endtask

    // rst_n low for width_ns from fall_ns after the next pclk edge, to be
    // called between pclk edges. A command, if given, is written while rst_n
    // is low from the first pclk edge after the fall, and must read back as
    // in flight.
    task pclk_pulse(real fall_ns, real width_ns, mts_frame next, logic [1:0] command = 2'b00);
      logic [31:0] rdata;

      pclk_fall_ns = fall_ns;
      pclk_width_ns = width_ns;
      pclk_pulse_armed = 1;
      @(negedge rst_n);
      restart_streams(next);
      if (command != 2'b00) begin
        @(posedge pclk);
        xing_access(1'b1, A_CMD, {30'h0, command}, rdata);
        xing_access(1'b0, A_CMD, 32'h0, rdata);
        if ((rdata[1:0] & command) !== command)
          fail($sformatf("CMD reads %h after a write of %b in the core reset", rdata, command));
        if (rst_n !== 1'b0) fatal("rst_n rose before the CMD accesses in the core reset ended");
      end
      @(posedge rst_n);
      core_release_ns = $realtime;
      core_edge = 0;
    endtask

    // CMD write, then rst_n low for four clk cycles from delay_ns after the
    // pclk edge that ends the write
    task cmd_then_reset(logic [31:0] command, real delay_ns, mts_frame next);
      fall_delay_ns = delay_ns;
      fall_armed = 1;
      apb_wr(A_CMD, command);
      while (rst_n !== 1'b0) @(rst_n);
      restart_streams(next);
      ticks(3);
      core_reset_release();
    endtask

    // strobe at edge n after the release of rst_n
    task strobe_at_edge(int n, bit opens, string what);
      while (core_edge < n - 1) tick();
      if (core_edge != n - 1) fail($sformatf("%s: strobe placed at edge %0d", what, core_edge + 1));
      strobe(opens, 0, what);
      if (opens) stray_until_cyc = strobe_cyc + 3;
    endtask

    // every stream has taken a sample of firing fseq by limit_ns
    task wait_opened(int fseq, real limit_ns, output bit opened);
      opened = 0;
      while (!opened && $realtime < limit_ns) begin
        tick();
        opened = taken(fseq, 0) > 0 && taken(fseq, 1) > 0 && taken(fseq, 2) > 0 && taken(fseq, 3) > 0;
      end
    endtask

    // strobe firings 1 to last of a frame, each once the one before is taken
    task run_firings(mts_frame fr, int last);
      for (int f = 1; f <= last; f++) begin
        wait_firing_taken(fr.fseq0 + f - 1, 20000.0);
        wait_ns(300.0);
        fire_firing(fr, f, 1, 1);
      end
    endtask

    // ---------------------------------------------------------------------

    // Pulses of 300 ps with no clk edge inside, 300 ps across one edge, and
    // one cycle and 300 ps across two. Each shape meets an open firing (a)
    // and a read-out with bf_ready high (b). Every frame after a pulse
    // starts with a strobe at edge 5 and has its whole firing 0.
    task test_short_reset();
      logic [31:0] en = 32'hFF7F_FEFF;
      string       shape [3] = '{"no clk edge", "one clk edge", "two clk edges"};
      real         offset [3] = '{0.3, 0.7, 0.7};
      real         width [3];
      mts_frame    fr [7];
      bit          opened;

      width = '{0.3, 0.3, period_ns + 0.3};
      set_config(1, 2, en);
      for (int i = 0; i < 7; i++) fr[i] = random_frame($sformatf("short reset frame %0d", i), 1, 2, en, 0, 0);
      wait_until_ns(apb_last_write_ns + 2000.0);

      begin_frame(fr[0]);
      fire_firing(fr[0], 0, 1, 1);
      for (int s = 0; s < 3; s++) begin
        mts_frame cut = fr[2 * s];
        mts_frame read = fr[2 * s + 1];
        string    what;

        // a) firing s of the frame open, every stream offering samples
        run_firings(cut, s);
        wait_taken(cut.fseq0 + s, 0, 300, 10000.0);
        apb_expect(A_ERR_ORDER, 32'h0, $sformatf("%s before the pulse", cut.name));
        core_pulse(offset[s], width[s], 0, read);
        what = $sformatf("pulse with %s in firing %0d", shape[s], s);
        note($sformatf("%s: rst_n low from %0.3f to %0.3f ns", what, core_assert_ns, core_release_ns));
        strobe_at_edge(5, 1, $sformatf("strobe at edge 5 after the %s", what));
        read.strobe_ns[0] = $realtime;
        wait_opened(read.fseq0, core_release_ns + 2050.0, opened);
        if (!opened) fatal($sformatf("no firing opened within 2 us of the %s", what));

        // b) the next frame in its read-out, bf_valid high
        run_firings(read, 3);
        wait_beats(200, 20000.0);
        apb_expect(A_ERR_ORDER, 32'h0, $sformatf("%s before the pulse", read.name));
        core_pulse(offset[s], width[s], 1, fr[2 * s + 2]);
        what = $sformatf("pulse with %s in the read-out", shape[s]);
        note($sformatf("%s: rst_n low from %0.3f to %0.3f ns", what, core_assert_ns, core_release_ns));
        strobe_at_edge(5, 1, $sformatf("strobe at edge 5 after the %s", what));
        fr[2 * s + 2].strobe_ns[0] = $realtime;
        wait_opened(fr[2 * s + 2].fseq0, core_release_ns + 2050.0, opened);
        if (!opened) fatal($sformatf("no firing opened within 2 us of the %s", what));
      end

      run_frame(fr[6], 300.0, 1, 1);
      wait_ns(1100.0);
      apb_expect(A_ERR_ORDER, 32'h0, "no order errors after the pulses");
      apb_expect(A_ERR_STROBE, 32'h0, "no strobe errors after the pulses");
      status_expect(1, 0, 0, 1, "one frame after the last pulse", 0, 0);
      reset_watch = 0;
    endtask

    // One REALIGN written delay_ns before rst_n falls, and a strobe at edge
    // n after the release
    task cmd_reset_case(real delay_ns, int n, mts_frame fr, bit whole);
      string what = $sformatf("REALIGN %0.1f ns before the core reset, strobe at edge %0d", delay_ns, n);

      cmd_then_reset(32'h0000_0001, delay_ns, fr);
      strobe_at_edge(n, 1, what);
      held_firing0(what, fr, whole);
    endtask

    // The strobe just given is held until the exchange after the core reset
    // ends, and then opens firing 0 of fr. With whole the frame runs to its
    // last beat, otherwise until firing 0 has closed.
    task held_firing0(string what, mts_frame fr, bit whole);
      bit    opened;
      logic [31:0] st;

      fr.strobe_ns[0] = $realtime;
      wait_opened(fr.fseq0, core_release_ns + 2050.0, opened);
      if (!opened) begin
        apb_rd(A_STATUS, st);
        fail($sformatf("%s: no stream took a sample within 2 us of the release (STATUS %h)", what, st));
        return;
      end
      wait_ns(1100.0);
      status_expect(1, 1, 0, 0, $sformatf("%s, in the firing", what), 0);

      if (whole) begin
        run_frame(fr, 300.0, 1, 1);
        wait_ns(1100.0);
        apb_expect(A_ERR_ORDER, 32'h0, $sformatf("%s: no order errors", what));
        apb_expect(A_ERR_STROBE, 32'h0, $sformatf("%s: no strobe errors", what));
        status_expect(1, 0, 0, 1, $sformatf("%s, after the frame", what), 0, 0);
      end else begin
        wait_firing_taken(fr.fseq0, 20000.0);
        wait_ns(1100.0);
        apb_expect(A_ERR_STROBE, 32'h0, $sformatf("%s: the held strobe is not counted", what));
        status_expect(1, 0, 0, 0, $sformatf("%s, after firing 0", what), 1, 0);
      end
    endtask

    real cmd_reset_delays [$] = '{0.0, 6.0, 13.0, 20.0, 27.0};

    task test_cmd_reset();
      logic [31:0] en = 32'hBFFD_FF7F;
      mts_frame    fr;
      mts_frame    whole;
      mts_frame    after;
      logic [31:0] v;

      set_config(2, 1, en);
      fr = random_frame("frame after REALIGN and a core reset", 2, 1, en, 0, 0);
      whole = random_frame("whole frame after REALIGN and a core reset", 2, 1, en, 0, 0);
      after = random_frame("frame after REALIGN in a core reset", 2, 1, en, 0, 0);
      wait_until_ns(apb_last_write_ns + 2000.0);

      // a command in flight as rst_n falls is dropped
      cmd_reset_case(1.0, 6, whole, 1);
      cmd_reset_case(1.0, 5, fr, 0);
      cmd_reset_case(1.0, 10, fr, 0);
      foreach (cmd_reset_delays[i]) cmd_reset_case(cmd_reset_delays[i], 6, fr, 0);

      // a REALIGN written while rst_n is low is carried out after the reset
      core_reset_assert();
      restart_streams(after);
      apb_wr(A_CMD, 32'h0000_0001);
      apb_rd(A_CMD, v);
      if (v[0] !== 1'b1) fail($sformatf("CMD reads %h after a REALIGN written in the core reset", v));
      core_reset_release();
      realign_in_reset("REALIGN in the core reset", after, fr);
      reset_watch = 0;
    endtask

    // After a REALIGN written while rst_n was low, a strobe at edge 5 after
    // the release. The REALIGN clears the strobe held for the exchange, or
    // meets firing 0 of after, which runs on and leaves firing 0 as the next.
    // Either way one whole frame follows, fr if firing 0 was met.
    task realign_in_reset(string what, mts_frame after, mts_frame fr);
      bit opened;

      strobe_at_edge(5, 1, $sformatf("strobe at edge 5 after %s", what));
      after.strobe_ns[0] = $realtime;
      wait_opened(after.fseq0, core_release_ns + 2050.0, opened);
      if (opened) begin
        wait_firing_taken(after.fseq0, 20000.0);
        wait_ns(1100.0);
        status_expect(1, 0, 0, 0, $sformatf("%s met firing 0", what), 0, 0);
        note($sformatf("%s met firing 0", what));
        forget_core_state();
        play_frame(fr, 300.0, 1);
      end else begin
        status_expect(1, 0, 0, 0, $sformatf("%s cleared the held strobe", what), 0, 0);
        note($sformatf("%s cleared the held strobe", what));
        fires_issued = 0;
        opening_strobe_cyc.delete();
        strobe(1, 1, $sformatf("strobe after %s", what));
        stray_until_cyc = strobe_cyc + 3;
        after.strobe_ns[0] = $realtime;
        run_frame(after, 300.0, 1, 1);
      end

      cmd_wait_done(what, 2'b01);
      wait_ns(1100.0);
      apb_expect(A_ERR_ORDER, 32'h0, $sformatf("no order errors after %s", what));
      apb_expect(A_ERR_STROBE, 32'h0, $sformatf("no strobe errors after %s", what));
      status_expect(1, 0, 0, 1, $sformatf("one frame after %s", what), 0, 0);
    endtask

    // Opens firing 0 of fr, then strobes twice while it is open: OVERRUN and
    // DROPPED count one each and the sequencer is unaligned once firing 0 closes.
    task strobe_errors(mts_frame fr, string what);
      begin_frame(fr);
      fire_firing(fr, 0, 1, 1);
      wait_taken(fr.fseq0, 0, 300, 10000.0);
      strobe(0, 0, $sformatf("%s: overrun", what));
      ticks(4);
      strobe(0, 0, $sformatf("%s: dropped strobe", what));
      wait_firing_taken(fr.fseq0, 20000.0);
      wait_ns(1100.0);
      apb_expect(A_ERR_STROBE, 32'h0001_0001, $sformatf("%s: one overrun and one drop", what));
      status_expect(0, 0, 0, -1, $sformatf("%s: unaligned", what));
      forget_core_state();
    endtask

    // Two commands in consecutive APB writes, the second while the first one's
    // exchange is still in flight. Both must be carried out.
    task cmd_pair(logic [1:0] first, logic [1:0] second, string what);
      logic [31:0] v;
      apb_wr(A_CMD, {30'h0, first});
      apb_wr(A_CMD, {30'h0, second});
      apb_rd(A_CMD, v);
      if ((v[1:0] & second) !== second)
        fail($sformatf("%s: CMD reads %h right after the second write, want bit %0d set", what, v, second[1]));
      cmd_wait_done(what, first | second);
      copy_follow(A_ERR_STROBE, 32'hFFFF_FFFF, 32'h0001_0001, 32'h0, 1100.0, $sformatf("%s: ERR_STROBE", what));
      wait_ns(1100.0);
      status_expect(1, 0, 0, -1, what, 0, 0);
      apb_expect(A_ERR_STROBE, 32'h0, what);
      apb_expect(A_CMD, 32'h0, what);
    endtask

    // CLEAR_ERR written 1 ns before the core reset, then strobes at edges 5
    // and 7. The first is held for the exchange, the second meets it and is
    // dropped with it, which counts in DROPPED and unaligns the sequencer.
    // The dropped CLEAR_ERR must leave that count.
    task test_cmd_clear_reset();
      mts_frame    fr;
      logic [31:0] v;
      logic [31:0] st;

      // an earlier run in the same simulation may have left another configuration
      set_config(3, 0, 32'hFFFF_FFFF);
      fr = random_frame("frame after CLEAR_ERR and a core reset", 3, 0, 32'hFFFF_FFFF, 0, 0);
      wait_until_ns(apb_last_write_ns + 2000.0);
      wait_until_ns(core_release_ns + 2000.0);

      cmd_then_reset(32'h0000_0002, 1.0, fr);
      strobe_at_edge(5, 0, "strobe at edge 5 after CLEAR_ERR and a core reset");
      strobe_at_edge(7, 0, "strobe at edge 7 after CLEAR_ERR and a core reset");

      // copies until 1 us after the latest end of the exchange
      wait_until_ns(core_release_ns + 1100.0);
      while ($realtime < core_release_ns + 3200.0) begin
        apb_rd(A_ERR_STROBE, v);
        apb_rd(A_STATUS, st);
        if (v !== 32'h0001_0000 || {st[4], st[1:0]} !== 3'b000 || st[15:8] !== 8'h00) begin
          fail($sformatf("ERR_STROBE reads %h and STATUS %h after the strobes at edges 5 and 7, want DROPPED 1, ALIGNED 0",
                         v, st));
          break;
        end
      end
      apb_rd(A_CMD, v);
      if (v[1:0] !== 2'b00) fail($sformatf("CMD reads %h after the core reset", v));

      // realign, clear and run the frame that the streams offer
      apb_wr(A_CMD, 32'h0000_0001);
      cmd_wait_done("REALIGN after the dropped strobe", 2'b01);
      wait_ns(1100.0);
      status_expect(1, 0, 0, 0, "realigned after the dropped strobe", 0, 0);
      apb_expect(A_ERR_STROBE, 32'h0001_0000, "REALIGN keeps DROPPED");
      apb_wr(A_CMD, 32'h0000_0002);
      cmd_wait_done("CLEAR_ERR after the dropped strobe", 2'b10);
      copy_follow(A_ERR_STROBE, 32'hFFFF_FFFF, 32'h0001_0000, 32'h0, 1100.0, "ERR_STROBE after CLEAR_ERR");
      strobe(1, 1, "strobe after REALIGN");
      stray_until_cyc = strobe_cyc + 3;
      fr.strobe_ns[0] = $realtime;
      run_frame(fr, 300.0, 1, 1);
      wait_ns(1100.0);
      apb_expect(A_ERR_STROBE, 32'h0, "no strobe errors in the frame");
      status_expect(1, 0, 0, 1, "one frame after the core reset", 0, 0);
      reset_watch = 0;

      // REALIGN and CLEAR_ERR back to back, in both orders, with no core reset
      strobe_errors(random_frame("frame before REALIGN then CLEAR_ERR", 3, 0, 32'hFFFF_FFFF, 0, 0),
                    "before REALIGN then CLEAR_ERR");
      cmd_pair(2'b01, 2'b10, "REALIGN then CLEAR_ERR");
      strobe_errors(random_frame("frame before CLEAR_ERR then REALIGN", 3, 0, 32'hFFFF_FFFF, 0, 0),
                    "before CLEAR_ERR then REALIGN");
      cmd_pair(2'b10, 2'b01, "CLEAR_ERR then REALIGN");
      apb_expect(A_ERR_ORDER, 32'h0, "no order errors after the commands");
      status_expect(1, 0, 0, 1, "FRAMES kept by the commands", 0, 0);
    endtask

    // ---------------------------------------------------------------------
    // two core resets close together

    // second falls, in ns after a pclk edge
    real double_phases [$] = '{0.5, 3.0, 5.5, 8.0};

    // Two core resets placed on pclk. The first rises 0.3 ns after pclk edge
    // e0, after 1 ns low, or after 51 ns low with a write of first_command in
    // it. A command given as between is written to end at edge
    // e0 + write_edge, on a first pulse of 1 ns only. The second falls
    // phase_ns after the first pclk edge, from the end of that write on, that
    // leaves rst_n high for 20 ns or more, and it holds a write of
    // second_command or lasts 1 ns. For commands a high that misses two
    // successive pclk edges joins both lows into one reset, hence the 20 ns.
    // The streams present firing 0 of next from each fall.
    task double_reset(logic [1:0] first_command, logic [1:0] between, int write_edge, real phase_ns,
                      logic [1:0] second_command, mts_frame next, string what);
      int          first_periods = (first_command != 2'b00) ? 5 : 0;
      int          fall_edge = (write_edge > 1) ? write_edge : 1;
      real         first_fall_ns = 0.0;
      real         first_rise_ns = 0.0;
      real         write_end_ns = 0.0;
      logic [31:0] rdata;

      while (10.0 * fall_edge + phase_ns - 0.3 < 20.0) fall_edge++;
      while (apb_busy) @(posedge pclk);
      apb_busy = 1;
      @(posedge pclk);
      #(SETTLE);
      fork
        begin
          pclk_pulse(9.3, 1.0 + 10.0 * first_periods, next, first_command);
          first_fall_ns = core_assert_ns;
          first_rise_ns = core_release_ns;
          repeat (fall_edge - 1) @(posedge pclk);
          #(SETTLE);
          pclk_pulse(phase_ns, (second_command != 2'b00) ? 61.0 : 1.0, next, second_command);
        end
        begin
          if (between != 2'b00) begin
            repeat (write_edge) @(posedge pclk);
            xing_access(1'b1, A_CMD, {30'h0, between}, rdata);
            write_end_ns = $realtime;
          end
        end
      join
      apb_busy = 0;

      note($sformatf("%s: rst_n low from %0.3f to %0.3f ns and from %0.3f to %0.3f ns%s", what, first_fall_ns,
                     first_rise_ns, core_assert_ns, core_release_ns,
                     (between != 2'b00) ? $sformatf(", CMD write ended at %0.3f ns", write_end_ns) : ""));
      if (core_assert_ns - first_rise_ns < 20.0)
        fail($sformatf("%s: rst_n high for %0.3f ns only between the resets", what, core_assert_ns - first_rise_ns));
      if (between != 2'b00 && (write_end_ns < first_rise_ns || write_end_ns >= core_assert_ns))
        fail($sformatf("%s: the CMD write did not end between the resets", what));
    endtask

    // Strobes at edges 5 and 7 after the second reset: the first is held for
    // the exchange and the second dropped with it. From 1.1 us after the
    // release DROPPED reads 1 with the sequencer unaligned and nothing else
    // counted, and once the exchange has ended no command is left.
    task drop_after_resets(string what);
      logic [31:0] v;
      logic [31:0] st;

      strobe_at_edge(5, 0, $sformatf("%s, strobe at edge 5", what));
      strobe_at_edge(7, 0, $sformatf("%s, strobe at edge 7", what));
      wait_until_ns(core_release_ns + 1100.0);
      while ($realtime < core_release_ns + 2200.0) begin
        apb_rd(A_ERR_STROBE, v);
        apb_rd(A_STATUS, st);
        // STATUS but CONFIG_BUSY and FIRING
        if (v !== 32'h0001_0000 || (st & 32'hFFFF_FFD3) !== 32'h0) begin
          fail($sformatf("%s: ERR_STROBE reads %h and STATUS %h after the strobes at edges 5 and 7, want DROPPED 1, ALIGNED 0",
                         what, v, st));
          break;
        end
      end
      status_expect(0, 0, 0, 0, $sformatf("%s, after the exchange", what), -1, 0);
      apb_expect(A_ERR_ORDER, 32'h0, $sformatf("%s: no order errors", what));
      apb_rd(A_CMD, v);
      if (v[1:0] !== 2'b00) fail($sformatf("%s: CMD reads %h after the core resets", what, v));
    endtask

    // Every fall of rst_n drops every command written before it, however
    // soon after another reset. A command written while rst_n is low is
    // carried out after that reset.
    task test_double_reset();
      logic [31:0] en = 32'hEFFB_FFDF;
      mts_frame    fr;
      mts_frame    whole;
      mts_frame    after;
      string       what;

      set_config(1, 3, en);
      fr = random_frame("frame after two core resets", 1, 3, en, 0, 0);
      whole = random_frame("whole frame after two core resets", 1, 3, en, 0, 0);
      after = random_frame("frame after REALIGN in the second core reset", 1, 3, en, 0, 0);
      wait_until_ns(apb_last_write_ns + 2000.0);
      wait_until_ns(core_release_ns + 2000.0);

      // REALIGN between the resets: the strobe at edge 6 opens firing 0
      for (int write_edge = 1; write_edge <= 3; write_edge++)
        foreach (double_phases[i]) begin
          what = $sformatf("REALIGN ending at edge %0d after the first reset, second fall %0.1f ns after an edge",
                           write_edge, double_phases[i]);
          double_reset(2'b00, 2'b01, write_edge, double_phases[i], 2'b00, fr, what);
          strobe_at_edge(6, 1, what);
          held_firing0(what, fr, 0);
        end

      // CLEAR_ERR between the resets: the drop at edge 7 stays counted
      for (int write_edge = 1; write_edge <= 3; write_edge++)
        foreach (double_phases[i]) begin
          what = $sformatf("CLEAR_ERR ending at edge %0d after the first reset, second fall %0.1f ns after an edge",
                           write_edge, double_phases[i]);
          double_reset(2'b00, 2'b10, write_edge, double_phases[i], 2'b00, fr, what);
          drop_after_resets(what);
        end

      // written in the first reset, still in flight at the second
      foreach (double_phases[i]) begin
        what = $sformatf("REALIGN in the first reset, second fall %0.1f ns after an edge", double_phases[i]);
        double_reset(2'b01, 2'b00, 0, double_phases[i], 2'b00, fr, what);
        strobe_at_edge(6, 1, what);
        held_firing0(what, fr, 0);
        what = $sformatf("CLEAR_ERR in the first reset, second fall %0.1f ns after an edge", double_phases[i]);
        double_reset(2'b10, 2'b00, 0, double_phases[i], 2'b00, fr, what);
        drop_after_resets(what);
      end

      // written in the second reset, with and without one between
      what = "REALIGN in the second reset";
      double_reset(2'b00, 2'b00, 0, double_phases[1], 2'b01, after, what);
      realign_in_reset(what, after, fr);
      what = "REALIGN between the resets and in the second";
      double_reset(2'b00, 2'b01, 2, double_phases[3], 2'b01, after, what);
      realign_in_reset(what, after, fr);

      // A frame after a REALIGN between the resets, checked on the link. It
      // goes last: a frame that never completes stops the run.
      what = "REALIGN between the resets, whole frame";
      double_reset(2'b00, 2'b01, 2, double_phases[1], 2'b00, whole, what);
      strobe_at_edge(6, 1, what);
      held_firing0(what, whole, 1);
      reset_watch = 0;
    endtask

    // ---------------------------------------------------------------------

    task run();
      build_codes();
      power_on_reset();
      foreach (tests[i])
        case (tests[i])
          "workload":     test_workload();
          "random_order": test_random_order();
          "link_hold":    test_link_hold();
          "core_reset":   test_core_reset();
          "apb_reset":    test_apb_reset();
          "strobes":      test_strobes();
          "enables":      test_enables();
          "scales":       test_scales();
          "order":        test_order();
          "config_idle":  test_config_idle();
          "cfg_race":     test_cfg_race();
          "apb_reset_xing": test_apb_reset_xing();
          "short_reset":  test_short_reset();
          "cmd_reset":    test_cmd_reset();
          "cmd_clear_reset": test_cmd_clear_reset();
          "double_reset": test_double_reset();
          default:        fail($sformatf("unknown test %s", tests[i]));
        endcase
      ticks(10);
      if (exp_frames.size() != 0) fail($sformatf("%0d frames still expected at the end", exp_frames.size()));
      for (int p = 0; p < 4; p++)
        if (sq[p].size() != 0 || s_busy[p]) fail($sformatf("stream %0d still has samples at the end", p));
      finish_run();
    endtask
  endclass

  // =======================================================================

  mts_bench bench;

  initial begin
    bench = new();
    void'($value$plusargs("test=%s", bench.test_name));
    void'($value$plusargs("seed=%d", bench.seed));
    void'($value$plusargs("period_ns=%f", bench.period_ns));
    void'($value$plusargs("channels=%d", bench.channels));
    bench.rng = new(bench.seed);
    bench.parse_tests();
    fork
      bench.run();
      // a run may change period_ns between edges
      forever begin
        #(bench.period_ns / 2.0);
        cyc = cyc + 1;
        clk = 1'b1;
        #(bench.period_ns / 2.0);
        clk = 1'b0;
      end
      begin
        #(PCLK_PHASE);
        forever begin
          pclk = 1'b1;
          #(PCLK_HALF);
          pclk = 1'b0;
          #(PCLK_HALF);
        end
      end
      begin
        #(bench.watchdog_ns());
        bench.fatal("watchdog: the run did not finish");
      end
    join
  end

  // monitors see the values from before the edge
  always @(posedge clk) if (bench != null) bench.on_clk_edge();
  always @(posedge pclk) if (bench != null) bench.on_pclk_edge();

  // stimulus changes just after the edge
  always @(posedge clk) begin
    #(DRIVE);
    if (bench != null) begin
      bench.drive_streams();
      bench.drive_link();
      smp_valid = bench.o_smp_valid;
      smp_chan = bench.o_smp_chan;
      smp_data = bench.o_smp_data;
      bf_ready = bench.o_bf_ready;
      fire = bench.o_fire;
    end
  end

  always @(posedge pclk) begin
    #(APB_DRIVE);
    if (bench != null) begin
      apb_sel = bench.o_apb_sel;
      apb_enable = bench.o_apb_enable;
      apb_write = bench.o_apb_write;
      apb_addr = bench.o_apb_addr;
      apb_wdata = bench.o_apb_wdata;
    end
  end

  // resets change between edges: rst_n falls at 0.37 and rises at 0.61 of
  // a cycle, preset_n falls 3 ns and rises 4.4 ns after a pclk edge
  initial begin
    #0.1;
    rst_n = 1'b0;
    preset_n = 1'b0;
  end

  always @(posedge clk) begin
    if (bench != null) begin
      #(0.37 * bench.period_ns);
      if (bench.o_rst_n === 1'b0 && rst_n !== 1'b0) rst_n = 1'b0;
      #(0.24 * bench.period_ns);
      if (bench.o_rst_n === 1'b1 && rst_n !== 1'b1) rst_n = 1'b1;
    end
  end

  always @(posedge pclk) begin
    if (bench != null) begin
      #(3.0);
      if (bench.o_preset_n === 1'b0 && preset_n !== 1'b0) preset_n = 1'b0;
      #(1.4);
      if (bench.o_preset_n === 1'b1 && preset_n !== 1'b1) preset_n = 1'b1;
    end
  end

  // Finer core resets: a pulse offset after a clk edge (with pulse_on_beat,
  // only while bf_valid is high), a fall a set time after the pclk edge
  // that ends an APB write, or a pulse a set time after a pclk edge.
  // o_rst_n follows, so that the drive above leaves rst_n alone.
  always @(posedge clk) begin
    if (bench != null && bench.pulse_armed) begin
      #(bench.pulse_offset_ns);
      if (!bench.pulse_on_beat || bf_valid === 1'b1) begin
        bench.pulse_armed = 0;
        bench.o_rst_n = 1'b0;
        rst_n = 1'b0;
        #(bench.pulse_width_ns);
        bench.o_rst_n = 1'b1;
        rst_n = 1'b1;
      end
    end
  end

  always @(posedge pclk) begin
    if (bench != null && bench.fall_armed && apb_sel && apb_enable && apb_write && apb_ready === 1'b1) begin
      bench.fall_armed = 0;
      #(bench.fall_delay_ns);
      bench.o_rst_n = 1'b0;
      rst_n = 1'b0;
    end
  end

  always @(posedge pclk) begin
    if (bench != null && bench.pclk_pulse_armed) begin
      bench.pclk_pulse_armed = 0;
      #(bench.pclk_fall_ns);
      bench.o_rst_n = 1'b0;
      rst_n = 1'b0;
      #(bench.pclk_width_ns);
      bench.o_rst_n = 1'b1;
      rst_n = 1'b1;
    end
  end

  always @(negedge rst_n) begin
    #0.01;
    if (smp_ready !== 4'b0000) bench.fail($sformatf("smp_ready = %b did not fall with rst_n", smp_ready));
    if (bf_valid !== 1'b0) bench.fail("bf_valid did not fall with rst_n");
  end

  always @(negedge preset_n) begin
    #0.01;
    if (apb_ready !== 1'b0) bench.fail("apb_ready did not fall with preset_n");
  end

  // protocol assertions
  for (genvar p = 0; p < 4; p++) begin : g_stream_rules
    a_one_in_two: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        (smp_valid[p] && smp_ready[p]) |=> !(smp_valid[p] && smp_ready[p]))
      else bench.fail($sformatf("stream %0d took samples in two consecutive cycles", p));
  end

  a_beat_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      (bf_valid && !bf_ready) |=> (bf_valid && $stable(bf_data) && $stable(bf_last)))
    else bench.fail("link beat dropped or changed while bf_ready was low");

endmodule
