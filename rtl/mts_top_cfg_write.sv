// Core-side configuration writer. A new snapshot opens every partition's root gate,
// and once the gates have been open for two cycles it writes the channel enables
// (cfg_addr 0) and then the correlator scale (cfg_addr 1) to all four partitions, keeps
// the gates open two more cycles and returns to idle. The readout shift goes into a
// shadow that the sequencer applies at the next firing-0 start, like the partitions do.
module mts_top_cfg_write #(
  parameter int CHANNELS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_new,
  input  logic [1:0]       corr_scale,
  input  logic [1:0]       readout_shift,
  input  logic [31:0]      chan_en,
  input  logic             gate_ready,
  output logic             idle,
  output logic             window,
  output logic             writing,
  output logic             waiting,
  output logic             we,
  output logic [5:0]       addr,
  output logic [3:0][31:0] wdata,
  output logic [1:0]       shift_next
);

  typedef enum logic [2:0] {
    IDLE,
    OPEN,
    ENABLES,
    SCALE,
    TAIL,
    LAST
  } state_t;

  state_t state_q;
  state_t state_next;

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE:    if (cfg_new) state_next = OPEN;
      OPEN:    if (gate_ready) state_next = ENABLES;
      ENABLES: state_next = SCALE;
      SCALE:   state_next = TAIL;
      TAIL:    state_next = LAST;
      default: state_next = IDLE;
    endcase
  end

  // After a core reset the sequencer holds strobes until the first snapshot is written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      waiting <= 1'b1;
    end else begin
      state_q <= state_next;
      if (state_q == SCALE) waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == SCALE) shift_next <= readout_shift;
  end

  assign idle   = state_q == IDLE;
  assign window = state_q != IDLE;

  // The write goes to all four partitions' register stages across the die, so it is
  // decoded from the next state into registers and crosses as plain wires.
  logic            we_q;
  logic            scale_q;
  logic [3:0][7:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      we_q    <= 1'b0;
      scale_q <= 1'b0;
    end else begin
      we_q    <= state_next == ENABLES || state_next == SCALE;
      scale_q <= state_next == SCALE;
    end
  end

  // A start in the cycle before the first write would reach the partitions together with
  // that write, and a firing-0 start would then take a partly written set. The wait for
  // the gates therefore counts as writing too.
  assign writing = we_q | (state_q == OPEN);
  assign we      = we_q;
  assign addr    = {5'd0, scale_q};

  // write data
  for (genvar p = 0; p < 4; p++) begin : g_wdata
    logic [7:0] enables;

    assign enables = chan_en[8 * p +: 8] & 8'((1 << CHANNELS) - 1);

    always_ff @(posedge clk) begin
      data_q[p] <= state_next == ENABLES ? enables
                 : state_next == SCALE   ? {6'd0, corr_scale}
                 : 8'd0;
    end

    assign wdata[p] = {24'd0, data_q[p]};
  end

endmodule
