// Reset synchronizer, asserted asynchronously and released on the last of STAGES clock edges
module mts_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  if (STAGES < 2) begin : g_stages_check
    $error("mts_reset_sync needs at least two stages");
  end

  logic [STAGES-1:0] stage_q;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) stage_q <= '0;
    else              stage_q <= {stage_q[STAGES-2:0], 1'b1};
  end

  assign rst_n_sync = stage_q[STAGES-1];

endmodule
