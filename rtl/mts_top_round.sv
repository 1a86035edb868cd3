// Readout rounding, in two halves around the input register of the results
module mts_top_round (
  input  logic [7:0][3:0] select,
  input  logic [127:0]    data_in,
  output logic [127:0]    shifted,
  output logic [7:0]      half,
  input  logic [127:0]    shifted_q,
  input  logic [7:0]      half_q,
  output logic [127:0]    data_out
);

  // Rounding by s is (y + 2^(s-1)) >>> s, which equals (y >>> s) plus bit s-1 of y. The
  // shift and that bit are taken as a result enters the input register, with a one-hot
  // select, and the increment follows the register. After a shift of at least one the
  // sum stays inside 16 bits, so the saturation to 16 bits can never act and is left out.
  for (genvar i = 0; i < 8; i++) begin : g_component
    logic signed [15:0] value;
    logic signed [15:0] by1;
    logic signed [15:0] by2;
    logic signed [15:0] by3;

    assign value = data_in[16 * i +: 16];
    assign by1   = value >>> 1;
    assign by2   = value >>> 2;
    assign by3   = value >>> 3;

    assign shifted[16 * i +: 16] = ({16{select[i][0]}} & value) | ({16{select[i][1]}} & by1)
                                 | ({16{select[i][2]}} & by2)   | ({16{select[i][3]}} & by3);

    assign half[i] = (select[i][1] & value[0]) | (select[i][2] & value[1]) | (select[i][3] & value[2]);

    assign data_out[16 * i +: 16] = shifted_q[16 * i +: 16] + 16'(half_q[i]);
  end

endmodule
