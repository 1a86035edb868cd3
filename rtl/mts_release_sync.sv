// Reset synchronizer that releases only once a level from another domain is high
module mts_release_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic d,
  output logic q
);

  logic [1:0] stage_q;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) stage_q <= '0;
    else              stage_q <= {stage_q[0], d};
  end

  assign q = stage_q[1];

endmodule
