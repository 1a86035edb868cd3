// Sample history of every channel and the window snapshot for the correlator.
// A channel's history is clocked only on its own samples and at a firing start, when
// it is cleared. The newest sample of a window comes straight from the ingress
// register, so a channel keeps only the 15 samples before it. The snapshot holds the
// window of the current sample for the two correlator cycles.
module mts_part_history #(
  parameter int CHANNELS = 8,
  localparam int TAG = $clog2(CHANNELS)
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              clear,
  input  logic              ing_valid,
  input  logic [TAG-1:0]    ing_chan,
  input  logic [23:0]       ing_data,
  output logic [15:0][23:0] snapshot
);

  // per-channel history, tap 0 newest
  logic [CHANNELS-1:0][14:0][23:0] history;

  for (genvar n = 0; n < CHANNELS; n++) begin : g_channel
    logic              shift;
    logic              history_clk;
    logic [14:0][23:0] taps;

    assign shift = clear | (ing_valid && ing_chan == TAG'(n));

    mts_icg u_gate (
      .clk         (clk),
      .enable      (shift),
      .test_enable (scan_en),
      .gated_clk   (history_clk)
    );

    always_ff @(posedge history_clk) begin
      if (clear) taps <= '0;
      else       taps <= {taps[13:0], ing_data};
    end

    assign history[n] = taps;
  end

  // window select
  logic [14:0][23:0] selected;

  always_comb begin
    selected = '0;
    for (int n = 0; n < CHANNELS; n++) begin
      selected = selected | (history[n] & {360{ing_chan == TAG'(n)}});
    end
  end

  // snapshot, held until the next sample
  logic snapshot_clk;

  mts_icg u_snapshot_gate (
    .clk         (clk),
    .enable      (ing_valid),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= {selected, ing_data};
  end

endmodule
