// Per-channel accumulator SRAMs and the result port. A sample's word is read two
// cycles before the accumulate, passes the bank select into the accumulator register
// and is added to the scaled correlation of transmits 0 and 1, then 2 and 3. The
// macro has no write mask, so each half writes the whole word, and the second write
// takes the first half's new value from the forward register. Firing 0 writes the
// products without a read, and firing 3 sends the sums out and writes zero.
module mts_part_accumulator #(
  parameter int CHANNELS = 8,
  localparam int TAG = $clog2(CHANNELS)
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,
  input  logic [1:0]          firing,
  input  logic [7:4]          stage_valid,
  input  logic [7:4][TAG-1:0] stage_chan,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:4][7:0]     stage_range,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]         product,
  output logic                res_valid,
  output logic [TAG-1:0]      res_chan,
  output logic [7:0]          res_range,
  output logic [127:0]        res_data
);

  logic accumulating;
  logic last_firing;

  assign accumulating = firing != 2'd0;
  assign last_firing  = firing == 2'd3;

  // SRAM control: separate read and write address buses
  logic [7:0]                 read_addr;
  logic [7:0]                 write_addr;
  logic [127:0]               write_data;
  logic [CHANNELS-1:0]        read_enable;
  logic [CHANNELS-1:0]        write_enable;
  logic [CHANNELS-1:0]        bank_select;
  logic [CHANNELS-1:0][127:0] read_data;

  assign read_addr  = stage_range[4];
  assign write_addr = stage_valid[7] ? stage_range[7] : stage_range[6];

  // The first write goes with the read, so firing 0 writes once, in its second cycle.
  always_comb begin
    for (int n = 0; n < CHANNELS; n++) begin
      read_enable[n]  = stage_valid[4] && accumulating && stage_chan[4] == TAG'(n);
      write_enable[n] = (stage_valid[6] && accumulating && stage_chan[6] == TAG'(n))
                      || (stage_valid[7] && stage_chan[7] == TAG'(n));
      bank_select[n]  = accumulating && stage_chan[5] == TAG'(n);
    end
  end

  for (genvar n = 0; n < CHANNELS; n++) begin : u_bank
    mts_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (read_enable[n] | write_enable[n]),
      .we    (write_enable[n]),
      .addr  (write_enable[n] ? write_addr : read_addr),
      .wdata (write_data),
      .rdata (read_data[n])
    );
  end

  // bank select, zero in firing 0
  logic [127:0] bank_data;

  always_comb begin
    bank_data = '0;
    for (int n = 0; n < CHANNELS; n++) begin
      bank_data = bank_data | (read_data[n] & {128{bank_select[n]}});
    end
  end

  // Accumulator register. The upper half moves down after the first accumulate, so
  // the adders always take the lower half and need no select.
  logic        upper_clk;
  logic        lower_clk;
  logic [63:0] upper_q;
  logic [63:0] lower_q;

  mts_icg u_upper_gate (
    .clk         (clk),
    .enable      (stage_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  mts_icg u_lower_gate (
    .clk         (clk),
    .enable      (stage_valid[5] | stage_valid[6]),
    .test_enable (scan_en),
    .gated_clk   (lower_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_q <= bank_data[127:64];
  end

  always_ff @(posedge lower_clk) begin
    lower_q <= stage_valid[6] ? upper_q : bank_data[63:0];
  end

  // saturating accumulate
  logic [3:0][15:0] sum;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [16:0] total;

    assign total = {lower_q[16 * lane + 15], lower_q[16 * lane +: 16]}
                 + {product[16 * lane + 15], product[16 * lane +: 16]};

    assign sum[lane] = (total[16] != total[15]) ? {total[16], {15{~total[16]}}} : total[15:0];
  end

  // first half's new value for the second write
  logic [63:0] forward_q;

  always_ff @(posedge clk) begin
    forward_q <= sum;
  end

  always_comb begin
    if (last_firing)         write_data = '0;
    else if (stage_valid[7]) write_data = {sum, forward_q};
    else                     write_data = {upper_q, sum};
  end

  // result port
  logic result;
  logic result_clk;

  assign result = stage_valid[7] & last_firing;

  always_ff @(posedge clk) begin
    if (!reset_n) res_valid <= 1'b0;
    else          res_valid <= result;
  end

  mts_icg u_result_gate (
    .clk         (clk),
    .enable      (result),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_chan  <= stage_chan[7];
    res_range <= stage_range[7];
    res_data  <= {sum, forward_q};
  end

endmodule
