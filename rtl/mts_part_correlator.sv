// Correlator bank for I and Q, two transmits per cycle. The window is split into four
// blocks of four samples, block 0 the oldest, and the first stage forms for each block
// the two Walsh-Hadamard outputs that the current transmit pair needs. The second stage
// combines them with the firing's signs, H[f][k] * X[k][k xor t], into one correlation
// per transmit.
module mts_part_correlator (
  input  logic                  clk,
  input  logic [15:0][23:0]     snapshot,
  input  logic                  phase,
  input  logic [1:0]            firing,
  output logic [1:0][1:0][15:0] correlation
);

  // stage 1: half transforms, [component][block][output]
  logic [1:0][3:0][1:0][13:0] transform;
  logic [1:0][3:0][1:0][13:0] transform_q;

  for (genvar c = 0; c < 2; c++) begin : g_component
    for (genvar k = 0; k < 4; k++) begin : g_block
      logic signed [11:0] x0, x1, x2, x3;
      logic signed [12:0] a0, a1, a2, a3;
      logic               subtract;

      assign x0 = snapshot[15 - 4 * k][12 * c +: 12];
      assign x1 = snapshot[14 - 4 * k][12 * c +: 12];
      assign x2 = snapshot[13 - 4 * k][12 * c +: 12];
      assign x3 = snapshot[12 - 4 * k][12 * c +: 12];

      // first butterflies
      assign a0 = x0 + x1;
      assign a1 = x0 - x1;
      assign a2 = x2 + x3;
      assign a3 = x2 - x3;

      // Outputs 0 and 1 add the second butterfly, outputs 2 and 3 subtract it. Blocks 0
      // and 1 need outputs 0 and 1 for transmits 0 and 1, blocks 2 and 3 need 2 and 3.
      assign subtract = phase ^ (k >= 2);

      assign transform[c][k][0] = {a0[12], a0} + ({a2[12], a2} ^ {14{subtract}}) + 14'(subtract);
      assign transform[c][k][1] = {a1[12], a1} + ({a3[12], a3} ^ {14{subtract}}) + 14'(subtract);
    end
  end

  always_ff @(posedge clk) begin
    transform_q <= transform;
  end

  // stage 2: signs of the firing, H[f][k]
  logic [3:0] negate;

  assign negate = {firing[0] ^ firing[1], firing[1], firing[0], 1'b0};

  // Every firing but 0 negates exactly two blocks, so the two's-complement
  // increments come to 2.
  logic [15:0] negate_carry;

  assign negate_carry = {14'd0, |firing, 1'b0};

  // Chip 0 of every code is +1, so a correlation lies in [-32768, 32767] and 16 bits
  // hold it exactly.
  logic [1:0][1:0][15:0] combined;

  always_comb begin
    for (int u = 0; u < 2; u++) begin
      for (int c = 0; c < 2; c++) begin
        combined[u][c] = negate_carry;
        for (int k = 0; k < 4; k++) begin
          combined[u][c] = combined[u][c]
                         + ({{2{transform_q[c][k][(k % 2) ^ u][13]}}, transform_q[c][k][(k % 2) ^ u]}
                            ^ {16{negate[k]}});
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    correlation <= combined;
  end

endmodule
