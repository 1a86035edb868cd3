// Configuration and command crossing from pclk to clk, each a four-phase handshake.
// The APB side holds a snapshot of CTRL and CHAN_EN (or the CMD bits) while its request
// is up, and the core side copies it once the synchronized request arrives, then
// acknowledges. A snapshot is sent after every write, after the APB reset and whenever
// the core side asks for one. Only the request and acknowledge bits are synchronized.
// The core reset abandons a command exchange on both sides, and each fall of rst_n drops
// every command written before it.
module mts_top_cfg_xing (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        core_rst_pclk_n,
  input  logic        rst_sync_pclk_n,
  input  logic        rst_level_pclk,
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
  logic [1:0] cmd_new_q;
  logic [1:0] cmd_late_q;
  logic [1:0] cmd_hold_q;
  logic       rst_level_q;
  logic       cmd_send;
  logic       cmd_fall;

  assign cmd_send = apb_rst_n & core_rst_pclk_n & ~cmd_req_q & ~cmd_ack_sync
                  & (|cmd_pending_q);

  // Commands written while rst_sync_pclk_n is high wait in cmd_pending_q, which every fall
  // of rst_n clears at once. Those written while it is low (rst_n low, or high for under
  // two pclk edges) wait in cmd_late_q, one edge behind cmd_new_q, and move into
  // cmd_pending_q once it is high. A release that a fall cancels before that edge is
  // seen as rst_n high at the edges three and two before with the synchronizer low again
  // (cmd_fall), and the writes up to the second of those edges are dropped.
  always_ff @(posedge pclk) begin
    rst_level_q <= rst_level_pclk;
  end

  assign cmd_fall = rst_level_q & rst_level_pclk & ~rst_sync_pclk_n;

  always_ff @(posedge pclk or negedge rst_sync_pclk_n) begin
    if (!rst_sync_pclk_n) cmd_pending_q <= '0;
    else if (!apb_rst_n)  cmd_pending_q <= '0;
    else                  cmd_pending_q <= cmd_written | cmd_new_q | cmd_late_q
                                         | (cmd_pending_q & {2{~cmd_send}});
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n || rst_sync_pclk_n) begin
      cmd_new_q  <= '0;
      cmd_late_q <= '0;
    end else begin
      cmd_new_q  <= cmd_written;
      cmd_late_q <= cmd_new_q | (cmd_late_q & {2{~cmd_fall}});
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_rst_n || !core_rst_pclk_n) cmd_req_q <= 1'b0;
    else if (cmd_send)                  cmd_req_q <= 1'b1;
    else if (cmd_ack_sync)              cmd_req_q <= 1'b0;
  end

  always_ff @(posedge pclk) begin
    if (cmd_send) cmd_hold_q <= cmd_pending_q;
  end

  assign cmd_busy = cmd_pending_q | cmd_new_q | cmd_late_q
                  | (cmd_hold_q & {2{cmd_req_q | cmd_ack_sync}});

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
