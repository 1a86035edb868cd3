// Sample ingress of the partition. Samples are taken into port registers, where each
// one gets its channel's range count as its range index and is checked against the
// slowest channel of the stream. A one-entry skid buffer holds a sample while its
// channel still has one in the pipeline or while the history took a sample in the
// last cycle, so the history sees at most one sample every two cycles.
module mts_part_ingress #(
  parameter int CHANNELS = 8,
  localparam int TAG = $clog2(CHANNELS)
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                smp_valid,
  output logic                smp_ready,
  input  logic [TAG-1:0]      smp_chan,
  input  logic [23:0]         smp_data,
  input  logic                res_hold,
  output logic                stat_order_err,
  input  logic                start,
  input  logic                firing_open,
  input  logic [CHANNELS-1:0] chan_enable,
  output logic                all_done,
  output logic                busy,
  input  logic                release_valid,
  input  logic [TAG-1:0]      release_chan,
  output logic                ing_valid,
  output logic [TAG-1:0]      ing_chan,
  output logic [7:0]          ing_range,
  output logic [23:0]         ing_data
);

  // port registers
  logic           take_q;
  logic [TAG-1:0] port_chan_q;
  logic [23:0]    port_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) take_q <= 1'b0;
    else          take_q <= smp_valid & smp_ready;
  end

  always_ff @(posedge clk) begin
    port_chan_q <= smp_chan;
    port_data_q <= smp_data;
  end

  // range counters and the slowest channel
  logic [8:0]          range_count [CHANNELS];
  logic [8:0]          min_count;
  logic [CHANNELS-1:0] port_select;
  logic [CHANNELS-1:0] at_min;
  logic [8:0]          port_count;

  always_comb begin
    port_count = '0;
    for (int n = 0; n < CHANNELS; n++) begin
      port_select[n] = port_chan_q == TAG'(n);
      at_min[n]      = range_count[n] == min_count;
      port_count     = port_count | (range_count[n] & {9{port_select[n]}});
    end
  end

  // A tag past the last channel finds no counter and is dropped like a sample of a
  // channel that already has its 256.
  logic port_full;
  logic port_keep;
  logic order_error;
  logic min_step;
  logic all_done_next;

  assign port_full     = port_count[8] | ~|port_select;
  assign port_keep     = take_q & ~port_full;
  assign order_error   = take_q & (port_full | port_count != min_count);
  assign min_step      = port_keep & (|(at_min & port_select)) & ~|(at_min & ~port_select);
  assign all_done      = min_count[8];
  assign all_done_next = ~start & (min_count[8] | (min_step & (&min_count[7:0])));

  always_ff @(posedge clk) begin
    for (int n = 0; n < CHANNELS; n++) begin
      if (start)                            range_count[n] <= '0;
      else if (port_keep && port_select[n]) range_count[n] <= range_count[n] + 9'd1;
    end
    if (start) min_count <= '0;
    else       min_count <= min_count + 9'(min_step);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) stat_order_err <= 1'b0;
    else          stat_order_err <= order_error;
  end

  // skid buffer
  logic           skid_valid_q;
  logic [TAG-1:0] skid_chan_q;
  logic [7:0]     skid_range_q;
  logic [23:0]    skid_data_q;

  always_ff @(posedge clk) begin
    if (port_keep) begin
      skid_chan_q  <= port_chan_q;
      skid_range_q <= port_count[7:0];
      skid_data_q  <= port_data_q;
    end
  end

  // oldest sample goes first
  logic                head_valid;
  logic [TAG-1:0]      head_chan;
  logic [7:0]          head_range;
  logic [23:0]         head_data;
  logic [CHANNELS-1:0] head_select;
  logic [CHANNELS-1:0] channel_busy_q;
  logic [CHANNELS-1:0] release_select;
  logic                forward;
  logic                skid_valid_next;

  assign head_valid = skid_valid_q | port_keep;
  assign head_chan  = skid_valid_q ? skid_chan_q  : port_chan_q;
  assign head_range = skid_valid_q ? skid_range_q : port_count[7:0];
  assign head_data  = skid_valid_q ? skid_data_q  : port_data_q;

  always_comb begin
    for (int n = 0; n < CHANNELS; n++) begin
      head_select[n]    = head_chan == TAG'(n);
      release_select[n] = release_valid && release_chan == TAG'(n);
    end
  end

  assign forward         = head_valid & ~|(channel_busy_q & head_select) & ~ing_valid;
  assign skid_valid_next = skid_valid_q ? (~forward | port_keep) : (port_keep & ~forward);

  always_ff @(posedge clk) begin
    if (!reset_n) skid_valid_q <= 1'b0;
    else          skid_valid_q <= skid_valid_next;
  end

  // in-flight interlock, held until the channel's last SRAM write
  always_ff @(posedge clk) begin
    if (!reset_n) channel_busy_q <= '0;
    else          channel_busy_q <= (channel_busy_q & ~release_select) | (head_select & {CHANNELS{forward}});
  end

  // ingress register
  always_ff @(posedge clk) begin
    if (!reset_n) ing_valid <= 1'b0;
    else          ing_valid <= forward;
  end

  always_ff @(posedge clk) begin
    ing_chan  <= head_chan;
    ing_range <= head_range;
    ing_data  <= head_data & {24{|(chan_enable & head_select)}};
  end

  // Ready looks at smp_valid and res_hold as they arrive, so it falls on the edge
  // that takes a sample or sees res_hold. It rises only when the port register and
  // the skid buffer will both be empty, which leaves room for one more sample.
  logic ready_next;

  assign ready_next = (start | firing_open) & ~all_done_next & ~res_hold
                    & ~(smp_valid & smp_ready) & ~skid_valid_next;

  always_ff @(posedge clk) begin
    if (!reset_n) smp_ready <= 1'b0;
    else          smp_ready <= ready_next;
  end

  assign busy = take_q | skid_valid_q;

endmodule
