// Reset synchronizers of both domains and the core reset pipeline. Counting the first
// clk edge with rst_n high as edge 1, the core synchronizer releases at edge 2, the central
// stage at edge 3, and the sequencer, datapath and partition stages at edge 4. The
// partition stages sit next to each partition (mts_top_retime) and take stage_rst_n. Each
// sample stream and the link have a synchronizer of their own, which only cuts that
// interface's valid and ready, so that it can stand next to the interface's pins.
module mts_top_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pclk,
  input  logic       preset_n,
  output logic [3:0] stream_rst_n_sync,
  output logic       link_rst_n_sync,
  output logic       stage_rst_n,
  output logic       seq_rst_n,
  output logic       datapath_rst_n,
  output logic [3:0] collect_rst_n,
  output logic       link_rst_n,
  output logic       apb_rst_n,
  output logic       core_rst_pclk_n,
  output logic       rst_sync_pclk_n,
  output logic       rst_level_pclk,
  output logic       cmd_rst_n
);

  // synchronizers
  logic core_rst_n_sync;

  mts_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (core_rst_n_sync)
  );

  // The stream and link gates release at edge 4. With no clk edge inside the pulse on
  // rst_n, that is the edge at which the partitions' ingress takes its reset, and the link
  // has taken its own at edge 3, so no stale ready or valid passes a gate.
  for (genvar s = 0; s < 4; s++) begin : u_stream_reset_sync
    mts_reset_sync #(
      .STAGES (4)
    ) u_sync (
      .clk         (clk),
      .rst_n_async (rst_n),
      .rst_n_sync  (stream_rst_n_sync[s])
    );
  end

  mts_reset_sync #(
    .STAGES (4)
  ) u_link_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (link_rst_n_sync)
  );

  mts_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .rst_n_async (preset_n),
    .rst_n_sync  (apb_rst_n)
  );

  // rst_n on pclk for the commands: a reset synchronizer, and the level sampled as data,
  // which still shows a release that the next fall has cleared from the synchronizer
  mts_reset_sync u_rst_pclk_sync (
    .clk         (pclk),
    .rst_n_async (rst_n),
    .rst_n_sync  (rst_sync_pclk_n)
  );

  mts_sync u_rst_level_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (rst_n),
    .q     (rst_level_pclk)
  );

  // Core reset pipeline. The datapath stage has a copy for each collector and one for
  // the link, so that each drives only registers nearby. All copies take the central
  // stage and release together.
  logic       stage_q;
  logic       seq_q;
  logic       datapath_q;
  logic [3:0] collect_q;
  logic       link_q;

  always_ff @(posedge clk) begin
    stage_q    <= core_rst_n_sync;
    seq_q      <= stage_q;
    datapath_q <= stage_q;
    collect_q  <= {4{stage_q}};
    link_q     <= stage_q;
  end

  assign stage_rst_n    = stage_q;
  assign seq_rst_n      = seq_q;
  assign datapath_rst_n = datapath_q;
  assign collect_rst_n  = collect_q;
  assign link_rst_n     = link_q;

  // The APB side's copy of the core reset is cleared at once by rst_n and released only
  // after core_out_n, which rises with the sequencer's stage, so it covers the whole core
  // reset however short rst_n is. The core side of the commands stays in reset until it
  // has seen the copy released, so it never acts on a request that the APB side drops.
  logic core_out_n;
  logic release_q;

  mts_release_sync u_core_out_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .d           (core_rst_n_sync),
    .q           (core_out_n)
  );

  mts_release_sync u_core_pclk_reset_sync (
    .clk         (pclk),
    .rst_n_async (rst_n),
    .d           (core_out_n),
    .q           (core_rst_pclk_n)
  );

  mts_sync u_core_pclk_release_sync (
    .clk   (clk),
    .rst_n (seq_q),
    .d     (core_rst_pclk_n),
    .q     (release_q)
  );

  assign cmd_rst_n = seq_q & release_q;

endmodule
