// Firing sequencing, configuration and pipeline stage tracking of the partition.
// A start opens the firing, and seq_done toggles once every channel has its last
// sample and the pipeline has drained. Configuration writes land in shadow registers
// that take effect at a firing-0 start. Each accepted sample carries its channel and
// range down a delay line, one register per pipeline cycle.
module mts_part_sequencing #(
  parameter int CHANNELS = 8,
  localparam int TAG = $clog2(CHANNELS)
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                seq_start,
  input  logic [1:0]          seq_firing,
  output logic                seq_done,
  input  logic                cfg_we,
  input  logic [5:0]          cfg_addr,
  input  logic [CHANNELS-1:0] cfg_data,
  output logic                start,
  output logic [1:0]          firing,
  output logic                firing_open,
  output logic [CHANNELS-1:0] chan_enable,
  output logic [1:0]          corr_scale,
  input  logic                all_done,
  input  logic                ingress_busy,
  input  logic                ing_valid,
  input  logic [TAG-1:0]      ing_chan,
  input  logic [7:0]          ing_range,
  output logic [7:4]          stage_valid,
  output logic [7:4][TAG-1:0] stage_chan,
  output logic [7:4][7:0]     stage_range
);

  // Firing start and index take no reset, so a start on the edge that releases the
  // reset is kept.
  always_ff @(posedge clk) begin
    start <= seq_start;
  end

  always_ff @(posedge clk) begin
    if (seq_start) firing <= seq_firing;
  end

  // shadow configuration
  logic [CHANNELS-1:0] enable_shadow;
  logic [1:0]          scale_shadow;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_shadow <= '1;
      scale_shadow  <= 2'd3;
    end else if (cfg_we && cfg_addr == 6'h00) begin
      enable_shadow <= cfg_data;
    end else if (cfg_we && cfg_addr == 6'h01) begin
      scale_shadow  <= cfg_data[1:0];
    end
  end

  // Active configuration needs no reset, because the first start after a reset is
  // always a firing 0, which loads it before any sample is taken.
  always_ff @(posedge clk) begin
    if (start && firing == 2'd0) begin
      chan_enable <= enable_shadow;
      corr_scale  <= scale_shadow;
    end
  end

  // pipeline delay line, from the snapshot cycle on
  logic           snapshot_valid;
  logic [TAG-1:0] snapshot_chan;
  logic [7:0]     snapshot_range;

  always_ff @(posedge clk) begin
    if (!reset_n) {stage_valid, snapshot_valid} <= '0;
    else          {stage_valid, snapshot_valid} <= {stage_valid[6:4], snapshot_valid, ing_valid};
  end

  always_ff @(posedge clk) begin
    {stage_chan, snapshot_chan}   <= {stage_chan[6:4], snapshot_chan, ing_chan};
    {stage_range, snapshot_range} <= {stage_range[6:4], snapshot_range, ing_range};
  end

  // open firing and done toggle
  logic pipeline_busy;
  logic done_event;

  assign pipeline_busy = ingress_busy | ing_valid | snapshot_valid | (|stage_valid);
  assign done_event    = firing_open & all_done & ~pipeline_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      firing_open <= 1'b0;
      seq_done    <= 1'b0;
    end else begin
      firing_open <= start | (firing_open & ~done_event);
      seq_done    <= seq_done ^ done_event;
    end
  end

endmodule
