// Troilite-MTS partition for one sample stream of CHANNELS channels.
// Each accepted sample shifts its channel's history, and the 16-sample window is
// correlated with the four codes of the current firing, two transmits per cycle.
// The scaled results are added into the channel's SRAM word for that range, and in
// the fourth firing the sums leave on res_*. Everything runs behind one root clock
// gate, and every port but seq_clk_en and the scan ports is registered here.
module mts_part #(
  parameter int CHANNELS = mts_config_pkg::CHANNELS
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        smp_valid,
  output logic                        smp_ready,
  input  logic [$clog2(CHANNELS)-1:0] smp_chan,
  input  logic [23:0]                 smp_data,
  input  logic                        seq_start,
  input  logic [1:0]                  seq_firing,
  output logic                        seq_done,
  input  logic                        seq_clk_en,
  input  logic                        cfg_we,
  input  logic [5:0]                  cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                 cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                        res_valid,
  output logic [$clog2(CHANNELS)-1:0] res_chan,
  output logic [7:0]                  res_range,
  output logic [127:0]                res_data,
  input  logic                        res_hold,
  output logic                        stat_order_err,
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                  scan_out
);

  localparam int TAG = $clog2(CHANNELS);

  if (CHANNELS != 6 && CHANNELS != 8) begin : g_channels_check
    $error("mts_part supports CHANNELS = 6 or 8");
  end

  // root clock gate
  logic core_clk;

  mts_icg u_root_gate (
    .clk         (clk),
    .enable      (seq_clk_en),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // partition reset
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // sequencing and configuration
  logic                      start;
  logic [1:0]                firing;
  logic                      firing_open;
  logic [CHANNELS-1:0]       chan_enable;
  logic [1:0]                corr_scale;
  logic                      all_done;
  logic                      ingress_busy;
  logic [7:4]                stage_valid;
  logic [7:4][TAG-1:0]       stage_chan;
  logic [7:4][7:0]           stage_range;

  logic                      ing_valid;
  logic [TAG-1:0]            ing_chan;
  logic [7:0]                ing_range;
  logic [23:0]               ing_data;

  mts_part_sequencing #(
    .CHANNELS (CHANNELS)
  ) u_sequencing (
    .clk          (core_clk),
    .reset_n      (reset_n),
    .seq_start    (seq_start),
    .seq_firing   (seq_firing),
    .seq_done     (seq_done),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_wdata[CHANNELS-1:0]),
    .start        (start),
    .firing       (firing),
    .firing_open  (firing_open),
    .chan_enable  (chan_enable),
    .corr_scale   (corr_scale),
    .all_done     (all_done),
    .ingress_busy (ingress_busy),
    .ing_valid    (ing_valid),
    .ing_chan     (ing_chan),
    .ing_range    (ing_range),
    .stage_valid  (stage_valid),
    .stage_chan   (stage_chan),
    .stage_range  (stage_range)
  );

  // ingress
  mts_part_ingress #(
    .CHANNELS (CHANNELS)
  ) u_ingress (
    .clk            (core_clk),
    .reset_n        (reset_n),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_chan       (smp_chan),
    .smp_data       (smp_data),
    .res_hold       (res_hold),
    .stat_order_err (stat_order_err),
    .start          (start),
    .firing_open    (firing_open),
    .chan_enable    (chan_enable),
    .all_done       (all_done),
    .busy           (ingress_busy),
    .release_valid  (stage_valid[7]),
    .release_chan   (stage_chan[7]),
    .ing_valid      (ing_valid),
    .ing_chan       (ing_chan),
    .ing_range      (ing_range),
    .ing_data       (ing_data)
  );

  // history and snapshot
  logic [15:0][23:0] snapshot;

  mts_part_history #(
    .CHANNELS (CHANNELS)
  ) u_history (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .clear     (start),
    .ing_valid (ing_valid),
    .ing_chan  (ing_chan),
    .ing_data  (ing_data),
    .snapshot  (snapshot)
  );

  // correlator bank and scale
  logic [1:0][1:0][15:0] correlation;
  logic [63:0]           product;

  mts_part_correlator u_correlator (
    .clk         (core_clk),
    .snapshot    (snapshot),
    .phase       (stage_valid[4]),
    .firing      (firing),
    .correlation (correlation)
  );

  mts_part_scale u_scale (
    .clk         (core_clk),
    .correlation (correlation),
    .scale       (corr_scale),
    .product     (product)
  );

  // accumulator and results
  mts_part_accumulator #(
    .CHANNELS (CHANNELS)
  ) u_accumulator (
    .clk         (core_clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .firing      (firing),
    .stage_valid (stage_valid),
    .stage_chan  (stage_chan),
    .stage_range (stage_range),
    .product     (product),
    .res_valid   (res_valid),
    .res_chan    (res_chan),
    .res_range   (res_range),
    .res_data    (res_data)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
