// Configuration and command crossing from pclk to clk, each a four-phase handshake.
// The APB side holds a snapshot of CTRL and CHAN_EN (or the CMD bits) while its request
// is up, and the core side copies it once the synchronized request arrives, then
// acknowledges. A snapshot is sent after every write, after the APB reset and whenever
// the core side asks for one. Only the request and acknowledge bits are synchronized.
// The core reset abandons a command exchange on both sides and drops a command that is
// still pending when it falls.
module mts_top_cfg_xing (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        core_rst_pclk_n,
  input  logic [1:0]  corr_scale,
  input  logic [1:0]  readout_shift,
  input  logic [31:0] chan_en,
  input  logic        cfg_written,
  input  logic [1:0]  cmd_written,
  output logic        cfg_busy,
  output logic [1:0]  cmd_busy,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        cmd_rst_n,
  input  logic        cfg_want,
  input  logic        cfg_idle,
  output logic        cfg_new,
  output logic [1:0]  core_corr_scale,
  output logic [1:0]  core_readout_shift,
  output logic [31:0] core_chan_en,
  output logic        cmd_realign,
  output logic        cmd_clear
);

  // synchronizers
  logic cfg_req_q;
  logic cfg_ack_q;
  logic cmd_req_q;
  logic cmd_ack_q;
  logic cfg_req_sync;
  logic cfg_ack_sync;
  logic cfg_want_sync;
  logic cmd_req_sync;
  logic cmd_ack_sync;

  mts_sync u_cfg_req_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (cfg_req_q),
    .q     (cfg_req_sync)
  );

  mts_sync u_cfg_ack_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (cfg_ack_q),
    .q     (cfg_ack_sync)
  );

  mts_sync u_cfg_want_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (cfg_want),
    .q     (cfg_want_sync)
  );

  mts_sync u_cmd_req_sync (
    .clk   (clk),
    .rst_n (cmd_rst_n),
    .d     (cmd_req_q),
    .q     (cmd_req_sync)
  );

  mts_sync u_cmd_ack_sync (
    .clk   (pclk),
    .rst_n (core_rst_pclk_n),
    .d     (cmd_ack_q),
    .q     (cmd_ack_sync)
  );

  // configuration, APB side
  logic        cfg_pending_q;
  logic        cfg_send;
  logic [35:0] cfg_hold_q;

  assign cfg_send = apb_rst_n & ~cfg_req_q & ~cfg_ack_sync & (cfg_pending_q | cfg_want_sync);

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      cfg_pending_q <= 1'b1;
      cfg_req_q     <= 1'b0;
    end else begin
      cfg_pending_q <= cfg_written | (cfg_pending_q & ~cfg_send);
      if (cfg_send)          cfg_req_q <= 1'b1;
      else if (cfg_ack_sync) cfg_req_q <= 1'b0;
    end
  end

  // The snapshot has no reset, so an APB reset never disturbs it while the core side
  // may still be copying it.
  always_ff @(posedge pclk) begin
    if (cfg_send) cfg_hold_q <= {readout_shift, corr_scale, chan_en};
  end

  assign cfg_busy = cfg_pending_q | cfg_want_sync | cfg_req_q | cfg_ack_sync;

  // configuration, core side
  logic cfg_capture;

  assign cfg_capture = cfg_req_sync & ~cfg_ack_q & cfg_idle;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_ack_q <= 1'b0;
      cfg_new   <= 1'b0;
    end else begin
      cfg_ack_q <= cfg_ack_q ? cfg_req_sync : cfg_capture;
      cfg_new   <= cfg_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_capture) {core_readout_shift, core_corr_scale, core_chan_en} <= cfg_hold_q;
  end

  // commands, APB side
  logic [1:0] cmd_pending_q;
  logic [1:0] cmd_hold_q;
  logic       cmd_send;
  logic       core_rst_seen_q;
  logic       cmd_drop;

  assign cmd_send = apb_rst_n & core_rst_pclk_n & ~cmd_req_q & ~cmd_ack_sync
                  & (|cmd_pending_q);

  // A command written before the core reset falls is dropped at the first pclk edge after
  // the fall. One written while the reset is low stays pending and is sent after it.
  always_ff @(posedge pclk) begin
    core_rst_seen_q <= core_rst_pclk_n;
  end

  assign cmd_drop = core_rst_seen_q & ~core_rst_pclk_n;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) cmd_pending_q <= '0;
    else            cmd_pending_q <= cmd_written | (cmd_pending_q & {2{~cmd_send & ~cmd_drop}});
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n || !core_rst_pclk_n) cmd_req_q <= 1'b0;
    else if (cmd_send)                  cmd_req_q <= 1'b1;
    else if (cmd_ack_sync)              cmd_req_q <= 1'b0;
  end

  always_ff @(posedge pclk) begin
    if (cmd_send) cmd_hold_q <= cmd_pending_q;
  end

  assign cmd_busy = cmd_pending_q | (cmd_hold_q & {2{cmd_req_q | cmd_ack_sync}});

  // commands, core side
  logic cmd_capture;

  assign cmd_capture = cmd_req_sync & ~cmd_ack_q;

  always_ff @(posedge clk) begin
    if (!cmd_rst_n) begin
      cmd_ack_q   <= 1'b0;
      cmd_realign <= 1'b0;
      cmd_clear   <= 1'b0;
    end else begin
      cmd_ack_q   <= cmd_req_sync;
      cmd_realign <= cmd_capture & cmd_hold_q[0];
      cmd_clear   <= cmd_capture & cmd_hold_q[1];
    end
  end

endmodule
