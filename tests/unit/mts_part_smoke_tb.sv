// Directed smoke test of mts_part against a direct 16-tap correlation model
`timescale 1ns / 1ps

module mts_part_smoke_tb;

`ifdef SIX_CHANNELS
  localparam int CHANNELS = 6;
`else
  localparam int CHANNELS = 8;
`endif
  localparam int RANGES   = 256;

  // chips of transmit t in firing f, chip 0 first
  string codes [4][4] = '{
    '{"+++++-+-++--+--+", "++++-+-+++---++-", "+++++-+---++-++-", "++++-+-+--+++--+"},
    '{"+-+-+++++--+++--", "+-+-----+--+--++", "+-+-++++-++---++", "+-+------++-++--"},
    '{"++--+--++++++-+-", "++---++-++++-+-+", "++--+--+-----+-+", "++---++-----+-+-"},
    '{"+--+++--+-+-++++", "+--+--+++-+-----", "+--+++---+-+----", "+--+--++-+-+++++"}
  };

  // clock and ports
  logic         clk = 1'b0;
  logic         rst_n;
  logic         smp_valid;
  logic         smp_ready;
  logic [2:0]   smp_chan;
  logic [23:0]  smp_data;
  logic         seq_start;
  logic [1:0]   seq_firing;
  logic         seq_done;
  logic         seq_clk_en;
  logic         cfg_we;
  logic [5:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         res_valid;
  logic [2:0]   res_chan;
  logic [7:0]   res_range;
  logic [127:0] res_data;
  logic         res_hold;
  logic         stat_order_err;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  always #0.4444 clk = ~clk;

  mts_part #(.CHANNELS(CHANNELS)) dut (.*);

  // test state
  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors > 20) $fatal(1, "too many errors");
  endtask

  // frame data and expected sums
  int     sample_i [4][CHANNELS][RANGES];
  int     sample_q [4][CHANNELS][RANGES];
  logic [127:0] expected [CHANNELS][RANGES];
  bit     received [CHANNELS][RANGES];

  function automatic int sat16(input int value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic int scale_value(input int y, input int scale);
    int half;
    half = (scale == 0) ? 0 : (1 << (scale - 1));
    return sat16((y + half) >>> scale);
  endfunction

  function automatic int correlate(input int f, input int n, input int r, input int t, input bit q_part);
    int y;
    int x;
    y = 0;
    for (int l = 0; l < 16; l++) begin
      if (r - 15 + l >= 0) begin
        x = q_part ? sample_q[f][n][r - 15 + l] : sample_i[f][n][r - 15 + l];
        y += (codes[t][f][l] == "+") ? x : -x;
      end
    end
    return y;
  endfunction

  int saturated = 0;

  task automatic compute_expected(input int scale, input logic [CHANNELS-1:0] enables);
    int acc_i [4];
    int acc_q [4];
    saturated = 0;
    for (int n = 0; n < CHANNELS; n++) begin
      for (int r = 0; r < RANGES; r++) begin
        for (int f = 0; f < 4; f++) begin
          for (int t = 0; t < 4; t++) begin
            int p_i;
            int p_q;
            p_i = enables[n] ? scale_value(correlate(f, n, r, t, 1'b0), scale) : 0;
            p_q = enables[n] ? scale_value(correlate(f, n, r, t, 1'b1), scale) : 0;
            if (p_i == 32767 || p_i == -32768 || p_q == 32767 || p_q == -32768) saturated++;
            acc_i[t] = (f == 0) ? p_i : sat16(acc_i[t] + p_i);
            acc_q[t] = (f == 0) ? p_q : sat16(acc_q[t] + p_q);
            if (acc_i[t] == 32767 || acc_i[t] == -32768 || acc_q[t] == 32767 || acc_q[t] == -32768) saturated++;
          end
        end
        for (int t = 0; t < 4; t++) begin
          expected[n][r][32 * t +: 32] = {acc_i[t][15:0], acc_q[t][15:0]};
        end
        received[n][r] = 1'b0;
      end
    end
  endtask

  // data of a frame: random, or full-scale code echoes for saturation
  task automatic make_data(input int kind);
    for (int f = 0; f < 4; f++) begin
      for (int n = 0; n < CHANNELS; n++) begin
        for (int r = 0; r < RANGES; r++) begin
          if (kind == 1 && r >= 40 && r < 56) begin
            // matched echo of transmit n % 4 at full negative scale on I, positive on Q
            sample_i[f][n][r] = (codes[n % 4][f][r - 40] == "+") ? -2048 : 2047;
            sample_q[f][n][r] = (codes[n % 4][f][r - 40] == "+") ? 2047 : -2048;
          end else if (kind == 1 && r >= 70 && r < 86) begin
            // the largest and smallest correlations the codes allow
            sample_i[f][n][r] = (codes[(n + 1) % 4][f][r - 70] == "+") ? 2047 : -2048;
            sample_q[f][n][r] = (codes[(n + 1) % 4][f][r - 70] == "+") ? -2048 : 2047;
          end else if (kind == 1 && r >= 100 && r < 132) begin
            sample_i[f][n][r] = -2048;
            sample_q[f][n][r] = 2047;
          end else begin
            sample_i[f][n][r] = int'($urandom_range(4095)) - 2048;
            sample_q[f][n][r] = int'($urandom_range(4095)) - 2048;
          end
        end
      end
    end
  endtask

  // stream order of a firing: range-major with shuffled channels, and optional
  // order violations, an excess sample and same-channel neighbours
  int queue_chan [$];
  int queue_range [$];

  task automatic make_order(input int mode);
    int permutation [CHANNELS];
    int previous_last;
    queue_chan.delete();
    queue_range.delete();
    previous_last = -1;
    for (int r = 0; r < RANGES; r++) begin
      for (int n = 0; n < CHANNELS; n++) permutation[n] = n;
      for (int n = CHANNELS - 1; n > 0; n--) begin
        int other;
        int value;
        other = int'($urandom_range(n));
        value = permutation[n];
        permutation[n] = permutation[other];
        permutation[other] = value;
      end
      // same channel at the end of one range and the start of the next
      if (mode >= 1 && previous_last >= 0 && (r % 3) == 0) begin
        for (int n = 0; n < CHANNELS; n++) begin
          if (permutation[n] == previous_last) begin
            permutation[n] = permutation[0];
            permutation[0] = previous_last;
          end
        end
      end
      for (int n = 0; n < CHANNELS; n++) begin
        queue_chan.push_back(permutation[n]);
        queue_range.push_back(r);
      end
      previous_last = permutation[CHANNELS - 1];
    end
    if (mode >= 2) begin
      int ahead;
      int first;
      // one channel sends range 11 ahead of the last sample of range 10
      ahead = (queue_chan[CHANNELS * 11 - 1] + 1) % CHANNELS;
      for (int i = CHANNELS * 11; i < CHANNELS * 12; i++) begin
        if (queue_chan[i] == ahead) begin
          queue_chan.delete(i);
          queue_range.delete(i);
          queue_chan.insert(CHANNELS * 11 - 1, ahead);
          queue_range.insert(CHANNELS * 11 - 1, 11);
          break;
        end
      end
      // one sample too many from the first channel to finish
      first = queue_chan[CHANNELS * (RANGES - 1)];
      queue_chan.insert(CHANNELS * (RANGES - 1) + 1, first);
      queue_range.insert(CHANNELS * (RANGES - 1) + 1, RANGES);
      // a tag past the last channel
      if (CHANNELS < 8) begin
        queue_chan.insert(CHANNELS * 100 + 3, CHANNELS);
        queue_range.insert(CHANNELS * 100 + 3, RANGES);
      end
    end
  endtask

  // sample driver and monitor; inputs change at the falling edge
  int   firing_now = -1;
  bit   firing_active = 1'b0;
  bit   hold_enable = 1'b0;
  int   gap_percent = 0;
  int   send_index = 0;
  bit   sending = 1'b0;
  bit   taken = 1'b0;
  bit   hold_last = 1'b0;
  int   hold_count = 0;
  int   hold_results = 0;
  int   hold_results_max = 0;
  int   model_count [CHANNELS];
  int   model_min = 0;
  int   order_expected = 0;
  int   order_seen = 0;
  int   accept_cycle [CHANNELS][RANGES];
  int   latency_min = 1000;
  int   latency_max = 0;
  int   last_accept = 0;
  int   results = 0;
  bit   done_last = 1'b0;
  int   done_toggles = 0;
  int   done_cycle = 0;

  task automatic model_accept(input int chan, input int range);
    last_accept = cycle + 1;
    if (chan >= CHANNELS) begin
      order_expected++;
      return;
    end
    if (model_count[chan] == RANGES || model_count[chan] != model_min) order_expected++;
    if (model_count[chan] < RANGES) begin
      if (model_count[chan] != range) fail($sformatf("stream order model lost, chan %0d", chan));
      model_count[chan]++;
      model_min = RANGES;
      for (int n = 0; n < CHANNELS; n++) if (model_count[n] < model_min) model_min = model_count[n];
      accept_cycle[chan][range] = cycle + 1;
    end
  endtask

  always @(negedge clk) begin
    // the cycle as the top sees it at the next rising edge
    if (rst_n) begin
      if (smp_ready && !firing_active) fail("smp_ready outside an open firing");
      if (stat_order_err) order_seen++;
      if (seq_done != done_last) begin
        done_toggles++;
        done_cycle = cycle;
      end
      if (res_valid) begin
        results++;
        if (hold_last) hold_results++;
        if (firing_now != 3) fail("result outside firing 3");
        if (received[res_chan][res_range]) fail($sformatf("second result for chan %0d range %0d", res_chan, res_range));
        received[res_chan][res_range] = 1'b1;
        if (res_data !== expected[res_chan][res_range]) begin
          fail($sformatf("chan %0d range %0d: got %h expected %h", res_chan, res_range, res_data,
                         expected[res_chan][res_range]));
        end
        if (cycle - accept_cycle[res_chan][res_range] < latency_min) latency_min = cycle - accept_cycle[res_chan][res_range];
        if (cycle - accept_cycle[res_chan][res_range] > latency_max) latency_max = cycle - accept_cycle[res_chan][res_range];
      end
    end
    done_last = seq_done;

    // samples
    if (!rst_n) begin
      smp_valid = 1'b0;
      taken     = 1'b0;
    end
    if (taken) begin
      taken = 1'b0;
      smp_valid = 1'b0;
      send_index++;
    end
    if (sending && !smp_valid && send_index < queue_chan.size() && $urandom_range(99) >= gap_percent) begin
      smp_valid = 1'b1;
      smp_chan  = 3'(queue_chan[send_index]);
      if (queue_range[send_index] < RANGES && queue_chan[send_index] < CHANNELS) begin
        smp_data = {12'(sample_i[firing_now][queue_chan[send_index]][queue_range[send_index]]),
                    12'(sample_q[firing_now][queue_chan[send_index]][queue_range[send_index]])};
      end else begin
        smp_data = 24'($urandom);
      end
    end
    if (smp_valid && smp_ready) begin
      if (hold_last) fail("sample taken after res_hold was seen");
      taken = 1'b1;
      model_accept(queue_chan[send_index], queue_range[send_index]);
    end

    // result hold in bursts
    if (hold_count > 0) begin
      hold_count--;
    end else if (hold_enable && $urandom_range(999) < 8) begin
      hold_count = 20 + $urandom_range(30);
    end
    res_hold = hold_count > 0;
    if (!res_hold) begin
      if (hold_results > hold_results_max) hold_results_max = hold_results;
      hold_results = 0;
    end
    hold_last = res_hold;
  end

  // internal hazards that the design must never reach
  always @(posedge clk) begin
    if (rst_n && dut.reset_n) begin
      if (dut.u_ingress.skid_valid_q && !dut.u_ingress.forward && dut.u_ingress.port_keep)
        fail("skid buffer overrun");
      if (dut.u_ingress.forward && dut.ing_valid)
        fail("history took samples in consecutive cycles");
      for (int n = 0; n < CHANNELS; n++) begin
        if (dut.u_accumulator.read_enable[n] && dut.u_accumulator.write_enable[n])
          fail($sformatf("read and write on SRAM %0d in one cycle", n));
      end
    end
  end

  // cycles from seq_start at the port to smp_ready
  int start_cycle = 0;
  int ready_latency_max = 0;
  bit ready_wait = 1'b0;

  always @(negedge clk) begin
    if (seq_start) begin
      start_cycle = cycle;
      ready_wait  = 1'b1;
    end else if (res_hold) begin
      ready_wait = 1'b0;
    end else if (ready_wait && smp_ready) begin
      ready_wait = 1'b0;
      if (cycle - start_cycle > ready_latency_max) ready_latency_max = cycle - start_cycle;
    end
  end

  // control signals change 200 ps after the rising edge
  task automatic step(input int count = 1);
    repeat (count) @(posedge clk);
    #0.2;
  endtask

  function automatic logic [CHANNELS-1:0] enable_mask(input logic [31:0] value);
    return value[CHANNELS-1:0];
  endfunction

  task automatic write_config(input logic [5:0] addr, input logic [31:0] data);
    cfg_we    = 1'b1;
    cfg_addr  = addr;
    cfg_wdata = data;
    step();
    cfg_we    = 1'b0;
    step();
  endtask

  task automatic run_firing(input int f, input int mode);
    int toggles;
    int timeout;
    make_order(mode);
    for (int n = 0; n < CHANNELS; n++) model_count[n] = 0;
    model_min      = 0;
    order_expected = 0;
    order_seen     = 0;
    send_index     = 0;
    seq_clk_en     = 1'b1;
    step(2 + $urandom_range(3));
    seq_start      = 1'b1;
    seq_firing     = 2'(f);
    firing_now     = f;
    firing_active  = 1'b1;
    step();
    seq_start      = 1'b0;
    seq_firing     = 2'($urandom);
    sending        = 1'b1;
    hold_enable    = (f == 3);
    toggles        = done_toggles;
    timeout        = 0;
    while (done_toggles == toggles && timeout < 40000) begin
      step();
      timeout++;
    end
    if (timeout >= 40000) fail($sformatf("firing %0d never finished", f));
    firing_active = 1'b0;
    sending       = 1'b0;
    hold_enable   = 1'b0;
    if (send_index != queue_chan.size()) fail("stream not fully taken");
    if (order_seen != order_expected) fail($sformatf("order errors %0d, expected %0d", order_seen, order_expected));
    $display("firing %0d: done %0d cycles after the last sample, %0d order errors", f, done_cycle - last_accept, order_seen);
    step(2);
    if (done_toggles != toggles + 1) fail("seq_done toggled more than once");
    seq_clk_en = $urandom_range(1);
    step(3);
  endtask

  // a core reset in the middle of a firing abandons it
  task automatic abort_firing(input int f);
    make_order(0);
    for (int n = 0; n < CHANNELS; n++) model_count[n] = 0;
    model_min  = 0;
    send_index = 0;
    seq_clk_en = 1'b1;
    step(3);
    seq_start     = 1'b1;
    seq_firing    = 2'(f);
    firing_now    = f;
    firing_active = 1'b1;
    step();
    seq_start = 1'b0;
    sending   = 1'b1;
    while (send_index < 700) step();
    sending = 1'b0;
    rst_n   = 1'b0;
    step(5);
    firing_active = 1'b0;
    rst_n = 1'b1;
    step(3);
    if (smp_ready || res_valid || stat_order_err) fail("outputs not at rest after a reset in a firing");
    if (seq_done != 1'b0) fail("seq_done not reset");
    done_last = 1'b0;
    $display("firing %0d abandoned by a core reset after %0d samples", f, send_index);
  endtask

  task automatic run_frame(input int kind, input int mode, input int scale, input logic [CHANNELS-1:0] enables,
                           input int gaps);
    make_data(kind);
    compute_expected(scale, enables);
    gap_percent = gaps;
    results     = 0;
    for (int f = 0; f < 4; f++) run_firing(f, mode);
    if (results != CHANNELS * RANGES) fail($sformatf("%0d results, expected %0d", results, CHANNELS * RANGES));
    $display("frame: scale %0d enables %b, %0d saturated values, %0d results, latency %0d to %0d, at most %0d results after res_hold",
             scale, enables, saturated, results, latency_min, latency_max, hold_results_max);
  endtask

  initial begin
    rst_n      = 1'b0;
    smp_valid  = 1'b0;
    smp_chan   = '0;
    smp_data   = '0;
    seq_start  = 1'b0;
    seq_firing = '0;
    seq_clk_en = 1'b1;
    cfg_we     = 1'b0;
    cfg_addr   = '0;
    cfg_wdata  = '0;
    res_hold   = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    step(6);
    rst_n = 1'b1;
    step(4);
    if (smp_ready || res_valid || seq_done || stat_order_err) fail("outputs not at rest after reset");

    // reset configuration: all channels, scale 3
    run_frame(0, 0, 3, enable_mask(32'hFFFF_FFFF), 30);

    // scale 0 with channel 5 off, full-scale echoes, order violations
    seq_clk_en = 1'b1;
    step(2);
    write_config(6'h00, 32'hFFFF_FFDF);
    write_config(6'h01, 32'h0000_0000);
    write_config(6'h13, 32'h0000_0002);
    run_frame(1, 2, 0, enable_mask(32'hFFFF_FFDF), 10);

    // scale 1, two channels off, no gaps, same-channel neighbours
    seq_clk_en = 1'b1;
    step(2);
    write_config(6'h00, 32'h0000_00B7);
    write_config(6'h01, 32'h0000_0001);
    write_config(6'h02, 32'h0000_0000);
    run_frame(0, 1, 1, enable_mask(32'h0000_00B7), 0);

    // core reset in a firing, then a whole frame again
    make_data(0);
    abort_firing(1);
    seq_clk_en = 1'b1;
    step(2);
    write_config(6'h00, 32'h0000_00B7);
    write_config(6'h01, 32'h0000_0001);
    run_frame(0, 0, 1, enable_mask(32'h0000_00B7), 20);

    $display("smp_ready rose at most %0d cycles after seq_start", ready_latency_max);
    if (hold_results_max > 6) fail($sformatf("%0d results after res_hold", hold_results_max));
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
