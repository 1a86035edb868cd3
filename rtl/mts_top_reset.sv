// Reset synchronizers of both domains and the core reset pipeline. Counting the first
// clk edge with rst_n high as edge 1, core_rst_n_sync releases after edge 2, the central
// stage after edge 3, and the sequencer, datapath and partition stages after edge 4. The
// partition stages sit next to each partition (mts_top_retime) and take stage_rst_n.
module mts_top_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic preset_n,
  output logic core_rst_n_sync,
  output logic stage_rst_n,
  output logic seq_rst_n,
  output logic datapath_rst_n,
  output logic apb_rst_n
);

  // synchronizers
  mts_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (core_rst_n_sync)
  );

  mts_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .rst_n_async (preset_n),
    .rst_n_sync  (apb_rst_n)
  );

  // core reset pipeline
  logic stage_q;
  logic seq_q;
  logic datapath_q;

  always_ff @(posedge clk) begin
    stage_q    <= core_rst_n_sync;
    seq_q      <= stage_q;
    datapath_q <= stage_q;
  end

  assign stage_rst_n    = stage_q;
  assign seq_rst_n      = seq_q;
  assign datapath_rst_n = datapath_q;

endmodule
