// Beamformer link. The collectors read their SRAMs into one-beat slots, and the link
// takes the slots in frame order (range, transmit, partition) into its output register
// and holds bf_valid with the data until the beamformer takes the beat.
module mts_top_link (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  frame_start,
  input  logic [3:0]            slot_valid,
  input  logic [3:0][255:0]     slot_data,
  output logic [3:0]            slot_take,
  input  logic                  bf_ready,
  output logic                  bf_valid,
  output logic                  bf_last,
  output logic [255:0]          bf_data,
  output logic                  frame_sent
);

  // frame start from the sequencer, registered here
  logic frame_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) frame_start_q <= 1'b0;
    else        frame_start_q <= frame_start;
  end

  // beat counter {range, transmit, partition}
  logic [11:0] beat_q;
  logic [1:0]  partition;
  logic        load;

  assign partition = beat_q[1:0];
  assign load      = slot_valid[partition] & (~bf_valid | bf_ready);

  always_comb begin
    for (int p = 0; p < 4; p++) slot_take[p] = load && partition == 2'(p);
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start_q) begin
      beat_q     <= '0;
      bf_valid   <= 1'b0;
      frame_sent <= 1'b0;
    end else begin
      if (load) begin
        beat_q   <= beat_q + 12'd1;
        bf_valid <= 1'b1;
      end else if (bf_ready) begin
        bf_valid <= 1'b0;
      end
      if (bf_valid && bf_ready && bf_last) frame_sent <= 1'b1;
    end
  end

  // Data and bf_last load through a clock gate, so that nothing but the register stands
  // between them and the ports. bf_last takes its reset through the gate as well.
  logic data_clk;

  mts_icg u_data_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bf_data <= slot_data[partition];
    bf_last <= rst_n & (&beat_q);
  end

endmodule
