// Directed smoke test of the top level with the partitions
`timescale 1ns/1ps

module troilite_mts_smoke_tb;

`ifdef SIX_CHANNELS
  localparam int CHANNELS = 6;
`else
  localparam int CHANNELS = 8;
`endif

  localparam real HALF      = 0.4444;
  localparam real SETTLE    = 0.05;
  localparam real PCLK_HALF = 5.0;
  localparam int  BEATS     = 4096;

  localparam logic [11:0] A_ID         = 12'h000;
  localparam logic [11:0] A_CTRL       = 12'h004;
  localparam logic [11:0] A_CHAN_EN    = 12'h008;
  localparam logic [11:0] A_CMD        = 12'h00C;
  localparam logic [11:0] A_STATUS     = 12'h010;
  localparam logic [11:0] A_ERR_STROBE = 12'h014;
  localparam logic [11:0] A_ERR_ORDER  = 12'h018;
  localparam logic [11:0] A_COEF       = 12'h400;

  // ports
  logic             clk = 1'b0;
  logic             pclk = 1'b0;
  logic             rst_n = 1'b0;
  logic             preset_n = 1'b0;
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
  wire  [19:0]      scan_out;

  troilite_mts #(
    .CHANNELS (CHANNELS)
  ) dut (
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
    .scan_en    (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  // clocks
  initial begin
    forever begin
      #(HALF) clk = 1'b1;
      #(HALF) clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF) pclk = 1'b0;
      #(PCLK_HALF);
    end
  end

  // verdict
  int errors = 0;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40) $display("SMOKE FAIL %0.3f ns: %s", $realtime, msg);
  endfunction

  function automatic void note(string msg);
    $display("SMOKE %0.3f ns: %s", $realtime, msg);
  endfunction

  initial begin
    #3000000.0;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  // Test code resumes just after a clk edge, when a registered output holds the value
  // that the next edge samples.
  task automatic tick();
    @(posedge clk);
    #(SETTLE);
  endtask

  task automatic ticks(int n);
    repeat (n) tick();
  endtask

  // ------------------------------------------------------------------
  // APB

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    @(posedge pclk);
    #1.0;
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = addr;
    apb_wdata  = wdata;
    @(posedge pclk);
    #1.0;
    apb_enable = 1'b1;
    #8.0;
    while (apb_ready !== 1'b1) begin
      @(posedge pclk);
      #9.0;
    end
    rdata = apb_rdata;
    err   = apb_slverr;
    @(posedge pclk);
    #1.0;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
  endtask

  task automatic apb_wr(input logic [11:0] addr, input logic [31:0] data, input bit expect_err = 0);
    logic [31:0] rdata;
    bit          err;
    apb_access(1'b1, addr, data, rdata, err);
    if (err !== expect_err) fail($sformatf("write %h: slverr %b", addr, err));
  endtask

  task automatic apb_rd(input logic [11:0] addr, output logic [31:0] data, input bit expect_err = 0);
    bit err;
    apb_access(1'b0, addr, 32'd0, data, err);
    if (err !== expect_err) fail($sformatf("read %h: slverr %b", addr, err));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] value, input bit expect_err = 0);
    logic [31:0] data;
    apb_rd(addr, data, expect_err);
    if (data !== value) fail($sformatf("read %h = %h, want %h", addr, data, value));
  endtask

  // ------------------------------------------------------------------
  // reference model

  logic [23:0] sample [4][4][CHANNELS][256];
  logic [255:0] expected [BEATS];

  // code chips, c[t][f][4k + j] = H[f][k] H[k][j] H[t][j]
  int chip [4][4][16];

  initial begin
    for (int t = 0; t < 4; t++)
      for (int f = 0; f < 4; f++)
        for (int l = 0; l < 16; l++)
          chip[t][f][l] = ((($countones(f & (l / 4)) + $countones((l / 4) & (l % 4))
                            + $countones(t & (l % 4))) % 2) != 0) ? -1 : 1;
  end

  // Loop bounds in variables keep Verilator from unrolling the model.
  int n_part = 4;
  int n_firing = 4;
  int n_chip = 16;
  int n_range = 256;

  function automatic int sat16(int v);
    if (v > 32767) return 32767;
    if (v < -32768) return -32768;
    return v;
  endfunction

  function automatic int round_shift(int v, int s);
    if (s == 0) return sat16(v);
    return sat16((v + (1 << (s - 1))) >>> s);
  endfunction

  function automatic int component(logic [23:0] x, int q);
    logic signed [11:0] v;
    v = q ? x[11:0] : x[23:12];
    return int'(v);
  endfunction

  function automatic void compute_expected(int scale, int shift, logic [31:0] enables);
    for (int i = 0; i < BEATS; i++) expected[i] = '0;
    for (int p = 0; p < n_part; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int r = 0; r < n_range; r++) begin
          for (int t = 0; t < n_part; t++) begin
            int sums [2];
            for (int q = 0; q < 2; q++) begin
              int acc;
              acc = 0;
              for (int f = 0; f < n_firing; f++) begin
                int y;
                y = 0;
                for (int l = 0; l < n_chip; l++) begin
                  int i;
                  i = r - 15 + l;
                  if (i >= 0 && enables[8 * p + c]) y += chip[t][f][l] * component(sample[p][f][c][i], q);
                end
                acc = (f == 0) ? round_shift(y, scale) : sat16(acc + round_shift(y, scale));
              end
              sums[q] = round_shift(acc, shift);
            end
            expected[(r * 4 + t) * 4 + p][32 * c +: 32] = {16'(sums[0]), 16'(sums[1])};
          end
        end
      end
    end
  endfunction

  function automatic void make_samples(int seed, bit loud);
    int s;
    s = seed;
    for (int f = 0; f < n_firing; f++)
      for (int p = 0; p < n_part; p++)
        for (int c = 0; c < CHANNELS; c++)
          for (int r = 0; r < n_range; r++) begin
            s = s * 1103515245 + 12345;
            sample[p][f][c][r] = loud ? {s[30] ? 12'h801 : 12'h7FF, s[29] ? 12'h7FF : 12'h801} ^ 24'(s[28:16])
                                      : 24'(s[30:7]);
          end
  endfunction

  // ------------------------------------------------------------------
  // beamformer side

  int          beat_count = 0;
  int          beat_run = 0;
  int          longest_run = 0;
  bit          frame_checked = 1'b0;
  int          ready_percent = 100;
  bit          held_valid = 1'b0;
  logic [255:0] held_data;
  logic        held_last;
  bit          check_data = 1'b1;
  int          skip_partition = -1;

  always @(posedge clk) begin
    #(SETTLE);
    if (held_valid && (bf_valid !== 1'b1 || bf_data !== held_data || bf_last !== held_last))
      fail("bf_valid, bf_data or bf_last changed before the beat was taken");
    bf_ready = ($urandom_range(0, 99) < ready_percent);
    held_valid = bf_valid === 1'b1 && !bf_ready;
    held_data  = bf_data;
    held_last  = bf_last;
    if (bf_valid === 1'b1 && bf_ready) begin
      if (beat_count >= BEATS) begin
        fail("beat beyond the frame");
      end else begin
        if (check_data && (beat_count % 4) != skip_partition && bf_data !== expected[beat_count])
          fail($sformatf("beat %0d (r %0d t %0d p %0d): %h, want %h", beat_count, beat_count / 16,
                         (beat_count / 4) % 4, beat_count % 4, bf_data, expected[beat_count]));
        if (bf_last !== (beat_count == BEATS - 1)) fail($sformatf("bf_last %b at beat %0d", bf_last, beat_count));
      end
      beat_count++;
      beat_run++;
      if (beat_run > longest_run) longest_run = beat_run;
    end else begin
      beat_run = 0;
    end
  end

  // ------------------------------------------------------------------
  // sample streams

  real sample_period = 0.0;
  int  order_break = -1;
  bit  abort_streams = 1'b0;

  task automatic drive_stream(int p, int f);
    real start;
    int  n;
    start = $realtime + 0.37 * p;
    n = 0;
    for (int r = 0; r < 256; r++) begin
      for (int i = 0; i < CHANNELS; i++) begin
        int c;
        int rr;
        c  = (i + r + p) % CHANNELS;
        rr = r;
        // Swap channel 0 of range r + 1 ahead of the last channel of range r.
        if (order_break < 0) begin
          // in order
        end else if (p == 1 && f == 3 && r == order_break && i == CHANNELS - 1) begin
          c  = (r + 1 + p) % CHANNELS;
          rr = r + 1;
        end else if (p == 1 && f == 3 && r == order_break + 1 && i == 0) begin
          c  = (CHANNELS - 1 + r - 1 + p) % CHANNELS;
          rr = r - 1;
        end
        while ($realtime < start + n * sample_period && !abort_streams) tick();
        if (abort_streams) return;
        smp_valid[p] = 1'b1;
        smp_chan[p]  = 3'(c);
        smp_data[p]  = sample[p][f][c][rr];
        while (smp_ready[p] !== 1'b1 && !abort_streams) tick();
        if (abort_streams) return;
        tick();
        smp_valid[p] = 1'b0;
        n++;
      end
    end
  endtask

  // The streams and frames run in processes of their own, so that Verilator builds
  // each task body once.
  int stream_request = 0;
  int stream_firing = 0;
  int streams_running = 0;
  logic [3:0] running_mask = '0;

  for (genvar p = 0; p < 4; p++) begin : g_stream
    initial begin
      forever begin
        wait (stream_request != 0 && streams_running > 0 && running_mask[p]);
        running_mask[p] = 1'b0;
        drive_stream(p, stream_firing);
        streams_running--;
      end
    end
  end

  task automatic drive_streams(int f);
    stream_firing   = f;
    running_mask    = 4'hF;
    streams_running = 4;
    stream_request  = 1;
    wait (streams_running == 0);
    stream_request  = 0;
  endtask

  task automatic strobe();
    fire = 1'b1;
    tick();
    fire = 1'b0;
  endtask

  task automatic wait_closed(int limit);
    int n;
    n = 0;
    while (dut.u_seq.open_q !== 1'b0 && n < limit) begin
      tick();
      n++;
    end
    if (n >= limit) fail("firing did not close");
  endtask

  // A result that reaches a full queue would be lost. A stream that breaks the range
  // order may lose results, since the frame's content is then not defined.
  bit lossless = 1'b1;

  for (genvar p = 0; p < 4; p++) begin : g_overflow
    always @(posedge clk) begin
      if (lossless && dut.u_reorder[p].u_collect.move === 1'b1 && dut.u_reorder[p].u_collect.spare_valid_q === 1'b1
          && dut.u_reorder[p].u_collect.pop !== 1'b1)
        fail($sformatf("result queue of partition %0d overflowed", p));
    end
  end

  // hold monitor for the rate test
  int  hold_cycles = 0;
  bit  count_holds = 1'b0;

  always @(posedge clk) begin
    if (count_holds && dut.part_hold !== 4'd0) hold_cycles++;
  end

  // One frame of four firings, with the configuration that the first firing takes.
  string       frame_name;
  int          frame_seed;
  int          frame_scale;
  int          frame_shift;
  logic [31:0] frame_enables;
  bit          frame_started;
  bit          frame_request = 1'b0;

  initial begin
    forever begin
      wait (frame_request);
      frame_body(frame_name, frame_seed, frame_scale, frame_shift, frame_enables, frame_started);
      frame_request = 1'b0;
    end
  end

  task automatic run_frame(string name, int seed, int scale, int shift, logic [31:0] enables,
                           bit first_started = 1'b0);
    frame_name    = name;
    frame_seed    = seed;
    frame_scale   = scale;
    frame_shift   = shift;
    frame_enables = enables;
    frame_started = first_started;
    frame_request = 1'b1;
    wait (!frame_request);
  endtask

  task automatic frame_body(string name, int seed, int scale, int shift, logic [31:0] enables,
                            bit first_started);
    real t3;
    make_samples(seed, seed % 3 == 0);
    compute_expected(scale, shift, enables);
    beat_count = 0;
    for (int f = 0; f < 4; f++) begin
      if (!(f == 0 && first_started)) strobe();
      if (f == 3) t3 = $realtime;
      note($sformatf("%s: firing %0d", name, f));
      drive_streams(f);
      wait_closed(200000);
    end
    if (beat_count != BEATS) fail($sformatf("%s: %0d beats", name, beat_count));
    note($sformatf("%s: %0d beats, firing 3 took %0.1f ns", name, beat_count, $realtime - t3));
  endtask

  // ------------------------------------------------------------------
  // reset helpers

  // Assert rst_n between edges, and the outputs must drop at once.
  task automatic core_reset(int cycles);
    #0.2;
    rst_n = 1'b0;
    #0.01;
    if (smp_ready !== 4'd0 || bf_valid !== 1'b0) fail("smp_ready or bf_valid still high in reset");
    smp_valid = '0;
    repeat (cycles) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
  endtask



  // ------------------------------------------------------------------
  // test sequence

  logic [31:0] value;
  logic [31:0] enables;

  initial begin
    // both resets, APB released first, apb_ready low at edges 1 and 2
    #20.0;
    if (apb_ready !== 1'b0) fail("apb_ready high in reset");
    @(negedge pclk);
    preset_n = 1'b1;
    for (int e = 1; e <= 4; e++) begin
      @(posedge pclk);
      if (apb_ready !== (e >= 3)) fail($sformatf("apb_ready %b at APB edge %0d", apb_ready, e));
    end
    #3.0;
    rst_n = 1'b1;
    note("resets released");

    // registers
    apb_expect(A_ID, 32'h4D54_5301);
    apb_expect(A_CTRL, 32'h0000_0003);
    apb_expect(A_CHAN_EN, 32'hFFFF_FFFF);
    apb_expect(A_CMD, 32'h0);
    apb_expect(A_ERR_STROBE, 32'h0);
    apb_expect(A_ERR_ORDER, 32'h0);
    apb_wr(A_ID, 32'h1234, 1'b1);
    apb_wr(A_STATUS, 32'h1234, 1'b1);
    apb_expect(A_ID, 32'h4D54_5301);
    apb_expect(12'h01C, 32'h0, 1'b1);
    apb_wr(12'h01C, 32'h5, 1'b1);
    apb_expect(12'h3FC, 32'h0, 1'b1);
    apb_expect(12'h500, 32'h0, 1'b1);
    apb_wr(A_COEF + 12'h0F0, 32'hDEAD_BEEF);
    apb_expect(A_COEF + 12'h0F0, 32'h0);
    apb_wr(A_CTRL, 32'hFFFF_FFFF);
    apb_expect(A_CTRL, 32'h0000_0033);
    apb_wr(A_CHAN_EN, 32'h1234_5678);
    apb_expect(A_CHAN_EN, 32'h1234_5678);
    #1000.0;
    apb_expect(A_STATUS, 32'h0000_0001);

    note("registers checked");

    // frame A with channel 5 of partition 2 off and link stalls
    enables = 32'hFFFF_FFFF & ~(32'd1 << 21);
    apb_wr(A_CTRL, 32'h0000_0012);
    apb_wr(A_CHAN_EN, enables);
    #1500.0;
    tick();
    ready_percent = 45;
    run_frame("frame A, stalls", 11, 2, 1, enables);
    ready_percent = 100;
    #1500.0;
    apb_expect(A_STATUS, 32'h0000_0101);

    // frame B at 40 MS/s per channel with the link always ready
    apb_wr(A_CTRL, 32'h0000_0003);
    apb_wr(A_CHAN_EN, 32'hFFFF_FFFF);
    #1500.0;
    tick();
    sample_period = 25.0 / CHANNELS;
    count_holds = 1'b1;
    run_frame("frame B, 40 MS/s", 12, 3, 0, 32'hFFFF_FFFF);
    count_holds = 1'b0;
    sample_period = 0.0;
    if (hold_cycles != 0) fail($sformatf("res_hold high for %0d cycles at 40 MS/s", hold_cycles));

    // pending and dropped strobes, then realign
    apb_wr(A_CTRL, 32'h0000_0021);
    #1500.0;
    tick();
    strobe();
    ticks(40);
    strobe();
    ticks(4);
    if (dut.u_seq.pending_q !== 1'b1) fail("strobe in an open firing not pending");
    #1500.0;
    apb_expect(A_STATUS, 32'h0000_0213);
    apb_expect(A_ERR_STROBE, 32'h0000_0001);
    tick();
    strobe();
    ticks(4);
    if (dut.u_seq.aligned_q !== 1'b0 || dut.u_seq.pending_q !== 1'b0) fail("second pending strobe not dropped");
    drive_streams(0);
    wait_closed(100000);
    #1500.0;
    apb_expect(A_STATUS, 32'h0000_0204);
    apb_expect(A_ERR_STROBE, 32'h0001_0001);
    tick();
    strobe();
    ticks(20);
    if (dut.u_seq.open_q !== 1'b0) fail("strobe taken while unaligned");
    apb_wr(A_CMD, 32'h3);
    #1500.0;
    apb_expect(A_CMD, 32'h0);
    apb_expect(A_STATUS, 32'h0000_0201);
    apb_expect(A_ERR_STROBE, 32'h0);
    tick();
    fork
      run_frame("frame C, realigned, long stall", 13, 1, 2, 32'hFFFF_FFFF);
      begin
        while (dut.u_seq.firing_q !== 2'd3 || dut.u_seq.open_q !== 1'b1) tick();
        ticks(300);
        ready_percent = 0;
        ticks(3000);
        if (smp_valid !== 4'd0 && smp_ready !== 4'd0) fail("streams not stopped by a long link stall");
        ready_percent = 50;
        ticks(150);
        longest_run = 0;
        ready_percent = 100;
      end
    join
    // After the stall the link drains its backlog at one beat a cycle, for at least one
    // half of every partition (128 beats).
    if (longest_run < 128) fail($sformatf("longest run of back-to-back beats after the stall: %0d", longest_run));
    else note($sformatf("longest run of back-to-back beats after the stall: %0d", longest_run));

    // an order break on stream 1 in firing 3, and the frame still completes
    order_break = 100;
    skip_partition = 1;
    lossless = 1'b0;
    run_frame("frame D, order break", 14, 1, 2, 32'hFFFF_FFFF);
    order_break = -1;
    skip_partition = -1;
    lossless = 1'b1;
    #1500.0;
    apb_rd(A_ERR_ORDER, value);
    if (value[15:8] == 8'd0 || value[7:0] != 8'd0 || value[31:16] != 16'd0) fail($sformatf("ERR_ORDER %h", value));

    // core reset in firing 1, then a strobe at edge 4 is ignored
    fork
      begin
        strobe();
        drive_streams(0);
        wait_closed(100000);
        strobe();
        drive_streams(1);
      end
      begin
        ticks(5500);
        abort_streams = 1'b1;
      end
    join
    abort_streams = 1'b0;
    if (dut.u_seq.firing_q !== 2'd1 || dut.u_seq.open_q !== 1'b1) fail("core reset test not in firing 1");
    core_reset(6);
    repeat (3) @(posedge clk);
    #(SETTLE);
    fire = 1'b1;
    @(posedge clk);
    #(SETTLE);
    fire = 1'b0;
    #2500.0;
    if (dut.u_seq.open_q !== 1'b0 || dut.u_seq.pending_q !== 1'b0 || smp_ready !== 4'd0)
      fail("strobe at edge 4 after reset was taken");
    apb_expect(A_ERR_ORDER, 32'h0);
    apb_expect(A_STATUS, 32'h0000_0001);
    apb_expect(A_CTRL, 32'h0000_0021);

    // again with the strobe at edge 5, where firing 0 opens once the configuration is written
    core_reset(3);
    repeat (4) @(posedge clk);
    #(SETTLE);
    fire = 1'b1;
    @(posedge clk);
    #(SETTLE);
    fire = 1'b0;
    tick();
    if (dut.u_seq.pending_q !== 1'b1) fail("strobe at edge 5 after reset not pending");
    begin
      int n;
      n = 0;
      while (smp_ready === 4'd0 && n < 2300) begin
        tick();
        n++;
      end
      if (n >= 2300) fail("firing 0 did not open within 2 us of the reset");
      else note($sformatf("firing 0 opened %0d cycles after the strobe at edge 5", n + 1));
    end
    run_frame("frame E, after core reset", 15, 1, 2, 32'hFFFF_FFFF, 1'b1);
    apb_expect(A_ERR_STROBE, 32'h0);

    // APB reset, after which the registers and the core side take the reset values
    #117.0;
    preset_n = 1'b0;
    #0.01;
    if (apb_ready !== 1'b0) fail("apb_ready high after preset_n fell");
    #30.0;
    @(negedge pclk);
    preset_n = 1'b1;
    for (int e = 1; e <= 3; e++) begin
      @(posedge pclk);
      if (apb_ready !== (e >= 3)) fail($sformatf("apb_ready %b at APB edge %0d after APB reset", apb_ready, e));
    end
    apb_expect(A_CTRL, 32'h0000_0003);
    apb_expect(A_CHAN_EN, 32'hFFFF_FFFF);
    #1500.0;
    apb_expect(A_STATUS, 32'h0000_0101);
    tick();
    run_frame("frame F, after APB reset", 16, 3, 0, 32'hFFFF_FFFF);

    ticks(20);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
