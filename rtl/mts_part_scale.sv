// Correlator scale: round and shift right by 0 to 3
module mts_part_scale (
  input  logic                  clk,
  input  logic [1:0][1:0][15:0] correlation,
  input  logic [1:0]            scale,
  output logic [63:0]           product
);

  // rounding half an LSB of the result
  logic [16:0] half;

  assign half = 17'((17'd1 << scale) >> 1);

  // Correlations lie in [-32768, 32767], so the rounded and shifted value always fits
  // 16 bits and the saturation to 16 bits never acts.
  logic [3:0][15:0] scaled;

  for (genvar u = 0; u < 2; u++) begin : g_transmit
    for (genvar c = 0; c < 2; c++) begin : g_component
      logic signed [16:0] rounded;

      assign rounded = {correlation[u][c][15], correlation[u][c]} + half;

      // lanes in word order, {I, Q} for each transmit
      assign scaled[2 * u + c] = 16'(rounded >>> scale);
    end
  end

  always_ff @(posedge clk) begin
    product <= scaled;
  end

endmodule
