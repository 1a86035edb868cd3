// Status crossing from clk to pclk. The core side takes a snapshot of its status and
// counters and raises a request, the APB side copies it into its mirror and
// acknowledges, and the core side starts the next round once the acknowledge has
// dropped, so the mirror is refreshed every few hundred nanoseconds. After a core reset
// the core side waits 128 cycles before its first snapshot, so that a copy the APB side
// may still be making from the previous request finds the held data unchanged.
module mts_top_status_xing #(
  parameter int WIDTH = 77
) (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic [WIDTH-1:0] status,
  input  logic             scan_en,
  input  logic             pclk,
  input  logic             apb_rst_n,
  output logic [WIDTH-1:0] mirror
);

  logic req_q;
  logic ack_q;
  logic req_sync;
  logic ack_sync;

  mts_sync u_req_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (req_q),
    .q     (req_sync)
  );

  mts_sync u_ack_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (ack_q),
    .q     (ack_sync)
  );

  // core side
  logic [6:0]       settle_q;
  logic             settled;
  logic             load_q;
  logic             hold_clk;
  logic [WIDTH-1:0] hold_q;

  assign settled = &settle_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      settle_q <= '0;
      load_q   <= 1'b0;
      req_q    <= 1'b0;
    end else begin
      settle_q <= settle_q + 7'(!settled);
      load_q   <= settled & ~req_q & ~ack_sync & ~load_q;
      if (load_q)        req_q <= 1'b1;
      else if (ack_sync) req_q <= 1'b0;
    end
  end

  mts_icg u_hold_gate (
    .clk         (clk),
    .enable      (load_q),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= status;
  end

  // APB side
  logic capture;

  assign capture = req_sync & ~ack_q;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      ack_q  <= 1'b0;
      mirror <= '0;
    end else begin
      ack_q <= req_sync;
      if (capture) mirror <= hold_q;
    end
  end

endmodule
