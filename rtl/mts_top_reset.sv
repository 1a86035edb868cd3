// Reset synchronizers of both domains and the core reset pipeline. Counting the first
// clk edge with rst_n high as edge 1, the synchronizers release after edge 2, the central
// stage after edge 3, and the sequencer, datapath and partition stages after edge 4. The
// partition stages sit next to each partition (mts_top_retime) and take stage_rst_n.
// Each sample stream and the link have a synchronizer of their own, which only cuts that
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
  output logic       apb_rst_n
);

  // synchronizers
  logic core_rst_n_sync;

  mts_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (core_rst_n_sync)
  );

  for (genvar s = 0; s < 4; s++) begin : u_stream_reset_sync
    mts_reset_sync u_sync (
      .clk         (clk),
      .rst_n_async (rst_n),
      .rst_n_sync  (stream_rst_n_sync[s])
    );
  end

  mts_reset_sync u_link_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (link_rst_n_sync)
  );

  mts_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .rst_n_async (preset_n),
    .rst_n_sync  (apb_rst_n)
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

endmodule
