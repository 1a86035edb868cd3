// Troilite-MTS top level, with the four partitions, the APB registers, the firing
// sequencer, the readout rounding, the reorder buffer and the beamformer link. Each
// reset acts on its own domain, and configuration and commands cross to clk, and status
// to pclk, by four-phase handshakes. The partitions and the datapath each run behind
// their own root clock gate, which the sequencer opens around firings and
// configuration writes.
module troilite_mts #(
  parameter int CHANNELS = mts_config_pkg::CHANNELS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         preset_n,
  input  logic         smp0_valid,
  output logic         smp0_ready,
  input  logic [2:0]   smp0_chan,
  input  logic [23:0]  smp0_data,
  input  logic         smp1_valid,
  output logic         smp1_ready,
  input  logic [2:0]   smp1_chan,
  input  logic [23:0]  smp1_data,
  input  logic         smp2_valid,
  output logic         smp2_ready,
  input  logic [2:0]   smp2_chan,
  input  logic [23:0]  smp2_data,
  input  logic         smp3_valid,
  output logic         smp3_ready,
  input  logic [2:0]   smp3_chan,
  input  logic [23:0]  smp3_data,
  input  logic         fire,
  output logic         bf_valid,
  input  logic         bf_ready,
  output logic         bf_last,
  output logic [255:0] bf_data,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  if (CHANNELS != 6 && CHANNELS != 8) begin : g_channels_check
    $error("troilite_mts supports CHANNELS = 6 or 8");
  end

  // The hardened partition takes its channel count from the package, never from an override.
  if (CHANNELS != mts_config_pkg::CHANNELS) begin : g_partition_check
    $error("troilite_mts CHANNELS must equal mts_config_pkg::CHANNELS");
  end

  localparam int TAG = $clog2(CHANNELS);

  // resets
  logic [3:0] stream_rst_n_sync;
  logic       link_rst_n_sync;
  logic       stage_rst_n;
  logic       seq_rst_n;
  logic       datapath_rst_n;
  logic [3:0] collect_rst_n;
  logic       link_rst_n;
  logic       core_rst_pclk_n;
  logic       rst_sync_pclk_n;
  logic       rst_level_pclk;
  logic       cmd_rst_n;
  logic       apb_rst_n;

  mts_top_reset u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .preset_n          (preset_n),
    .stream_rst_n_sync (stream_rst_n_sync),
    .link_rst_n_sync   (link_rst_n_sync),
    .stage_rst_n       (stage_rst_n),
    .seq_rst_n         (seq_rst_n),
    .datapath_rst_n    (datapath_rst_n),
    .collect_rst_n     (collect_rst_n),
    .link_rst_n        (link_rst_n),
    .apb_rst_n         (apb_rst_n),
    .core_rst_pclk_n   (core_rst_pclk_n),
    .rst_sync_pclk_n   (rst_sync_pclk_n),
    .rst_level_pclk    (rst_level_pclk),
    .cmd_rst_n         (cmd_rst_n)
  );

  // APB registers
  logic [1:0]      corr_scale;
  logic [1:0]      readout_shift;
  logic [31:0]     chan_en;
  logic            cfg_written;
  logic [1:0]      cmd_written;
  logic            cfg_busy;
  logic [1:0]      cmd_busy;
  logic [76:0]     status;
  logic [76:0]     mirror;

  mts_top_apb u_apb (
    .pclk          (pclk),
    .rst_n         (apb_rst_n),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_addr      (apb_addr),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .corr_scale    (corr_scale),
    .readout_shift (readout_shift),
    .chan_en       (chan_en),
    .cfg_written   (cfg_written),
    .cmd_written   (cmd_written),
    .cfg_busy      (cfg_busy),
    .cmd_busy      (cmd_busy),
    .aligned       (mirror[0]),
    .firing_open   (mirror[1]),
    .firing        (mirror[3:2]),
    .pending       (mirror[4]),
    .frames        (mirror[12:5]),
    .overrun       (mirror[28:13]),
    .dropped       (mirror[44:29]),
    .order_errors  (mirror[76:45])
  );

  // configuration and command crossing
  logic        cfg_want;
  logic        cfg_idle;
  logic        cfg_new;
  logic [1:0]  core_corr_scale;
  logic [1:0]  core_readout_shift;
  logic [31:0] core_chan_en;
  logic        cmd_realign;
  logic        cmd_clear;

  mts_top_cfg_xing u_cfg_xing (
    .pclk               (pclk),
    .apb_rst_n          (apb_rst_n),
    .core_rst_pclk_n    (core_rst_pclk_n),
    .rst_sync_pclk_n    (rst_sync_pclk_n),
    .rst_level_pclk     (rst_level_pclk),
    .corr_scale         (corr_scale),
    .readout_shift      (readout_shift),
    .chan_en            (chan_en),
    .cfg_written        (cfg_written),
    .cmd_written        (cmd_written),
    .cfg_busy           (cfg_busy),
    .cmd_busy           (cmd_busy),
    .clk                (clk),
    .core_rst_n         (seq_rst_n),
    .cmd_rst_n          (cmd_rst_n),
    .cfg_want           (cfg_want),
    .cfg_idle           (cfg_idle),
    .cfg_new            (cfg_new),
    .core_corr_scale    (core_corr_scale),
    .core_readout_shift (core_readout_shift),
    .core_chan_en       (core_chan_en),
    .cmd_realign        (cmd_realign),
    .cmd_clear          (cmd_clear)
  );

  // configuration writer
  logic             gate_ready;
  logic             cfg_window;
  logic             cfg_writing;
  logic             cfg_we;
  logic [5:0]       cfg_addr;
  logic [3:0][31:0] cfg_wdata;
  logic [1:0]       shift_next;

  mts_top_cfg_write #(
    .CHANNELS (CHANNELS)
  ) u_cfg_write (
    .clk           (clk),
    .rst_n         (seq_rst_n),
    .cfg_new       (cfg_new),
    .corr_scale    (core_corr_scale),
    .readout_shift (core_readout_shift),
    .chan_en       (core_chan_en),
    .gate_ready    (gate_ready),
    .idle          (cfg_idle),
    .window        (cfg_window),
    .writing       (cfg_writing),
    .waiting       (cfg_want),
    .we            (cfg_we),
    .addr          (cfg_addr),
    .wdata         (cfg_wdata),
    .shift_next    (shift_next)
  );

  // firing sequencer
  logic [3:0]      part_done;
  logic [3:0]      part_order_err;
  logic            frame_sent;
  logic            seq_start;
  logic [1:0]      seq_firing;
  logic            frame_start;
  logic [3:0]      gate_en;
  logic            datapath_gate_en;
  logic [3:0]      flush;
  logic [1:0]      shift;
  logic            aligned;
  logic            firing_open;
  logic [1:0]      firing_status;
  logic            pending;
  logic [7:0]      frames;
  logic [15:0]     overrun;
  logic [15:0]     dropped;
  logic [3:0][7:0] order_errors;

  mts_top_seq u_seq (
    .clk              (clk),
    .rst_n            (seq_rst_n),
    .fire             (fire),
    .part_done        (part_done),
    .part_order_err   (part_order_err),
    .frame_sent       (frame_sent),
    .cfg_window       (cfg_window),
    .cfg_writing      (cfg_writing),
    .cfg_waiting      (cfg_want),
    .shift_next       (shift_next),
    .cmd_realign      (cmd_realign),
    .cmd_clear        (cmd_clear),
    .start            (seq_start),
    .firing           (seq_firing),
    .frame_start      (frame_start),
    .gate_en          (gate_en),
    .datapath_gate_en (datapath_gate_en),
    .gate_ready       (gate_ready),
    .flush            (flush),
    .shift            (shift),
    .aligned          (aligned),
    .firing_open      (firing_open),
    .firing_status    (firing_status),
    .pending          (pending),
    .frames           (frames),
    .overrun          (overrun),
    .dropped          (dropped),
    .order_errors     (order_errors)
  );

  // status crossing
  assign status = {order_errors, dropped, overrun, frames, pending, firing_status, firing_open, aligned};

  mts_top_status_xing #(
    .WIDTH (77)
  ) u_status_xing (
    .clk        (clk),
    .core_rst_n (seq_rst_n),
    .status     (status),
    .scan_en    (scan_en),
    .pclk       (pclk),
    .apb_rst_n  (apb_rst_n),
    .mirror     (mirror)
  );

  // Sample streams. Valid and ready are cut by the stream's own reset synchronizer, so
  // no transfer happens once rst_n falls, with or without a clock. Each stream has a
  // synchronizer of its own so that it can be placed at the stream's pins.
  logic [3:0]            smp_valid;
  logic [3:0][TAG-1:0]   smp_chan;
  logic [3:0][23:0]      smp_data;
  logic [3:0]            smp_ready;

  assign smp_valid  = {smp3_valid, smp2_valid, smp1_valid, smp0_valid} & stream_rst_n_sync;
  assign smp_chan   = {smp3_chan[TAG-1:0], smp2_chan[TAG-1:0], smp1_chan[TAG-1:0], smp0_chan[TAG-1:0]};
  assign smp_data   = {smp3_data, smp2_data, smp1_data, smp0_data};
  assign smp0_ready = smp_ready[0] & stream_rst_n_sync[0];
  assign smp1_ready = smp_ready[1] & stream_rst_n_sync[1];
  assign smp2_ready = smp_ready[2] & stream_rst_n_sync[2];
  assign smp3_ready = smp_ready[3] & stream_rst_n_sync[3];

  // register stage next to each partition
  logic [3:0]             part_rst_n;
  logic [3:0]             part_clk_en;
  logic [3:0]             part_start;
  logic [3:0][1:0]        part_firing;
  logic [3:0]             part_cfg_we;
  logic [3:0][5:0]        part_cfg_addr;
  logic [3:0][31:0]       part_cfg_wdata;
  logic [3:0]             part_hold;
  logic [3:0]             part_seq_done;
  logic [3:0]             part_stat_err;
  logic [3:0]             res_hold;
  logic [3:0]             res_valid;
  logic [3:0][TAG-1:0]    res_chan;
  logic [3:0][7:0]        res_range;
  logic [3:0][127:0]      res_data;

  for (genvar p = 0; p < 4; p++) begin : u_retime
    mts_top_retime u_stage (
      .clk            (clk),
      .stage_rst_n    (stage_rst_n),
      .gate_en        (gate_en[p]),
      .start          (seq_start),
      .firing         (seq_firing),
      .cfg_we         (cfg_we),
      .cfg_addr       (cfg_addr),
      .cfg_wdata      (cfg_wdata[p]),
      .hold           (res_hold[p]),
      .done           (part_done[p]),
      .order_err      (part_order_err[p]),
      .part_rst_n     (part_rst_n[p]),
      .part_clk_en    (part_clk_en[p]),
      .part_start     (part_start[p]),
      .part_firing    (part_firing[p]),
      .part_cfg_we    (part_cfg_we[p]),
      .part_cfg_addr  (part_cfg_addr[p]),
      .part_cfg_wdata (part_cfg_wdata[p]),
      .part_hold      (part_hold[p]),
      .part_done      (part_seq_done[p]),
      .part_order_err (part_stat_err[p])
    );
  end

  // Partitions, west to east. Their chains come out on scan_out[15:0]; the top's own
  // chains 16 to 19 are stitched in the layout.
  logic [3:0][3:0] part_scan_out;

  assign scan_out = {4'b0000, part_scan_out[3], part_scan_out[2], part_scan_out[1], part_scan_out[0]};

  mts_part u_part0 (
    .clk            (clk),
    .rst_n          (part_rst_n[0]),
    .smp_valid      (smp_valid[0]),
    .smp_ready      (smp_ready[0]),
    .smp_chan       (smp_chan[0]),
    .smp_data       (smp_data[0]),
    .seq_start      (part_start[0]),
    .seq_firing     (part_firing[0]),
    .seq_done       (part_seq_done[0]),
    .seq_clk_en     (part_clk_en[0]),
    .cfg_we         (part_cfg_we[0]),
    .cfg_addr       (part_cfg_addr[0]),
    .cfg_wdata      (part_cfg_wdata[0]),
    .res_valid      (res_valid[0]),
    .res_chan       (res_chan[0]),
    .res_range      (res_range[0]),
    .res_data       (res_data[0]),
    .res_hold       (part_hold[0]),
    .stat_order_err (part_stat_err[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (part_scan_out[0])
  );

  mts_part u_part1 (
    .clk            (clk),
    .rst_n          (part_rst_n[1]),
    .smp_valid      (smp_valid[1]),
    .smp_ready      (smp_ready[1]),
    .smp_chan       (smp_chan[1]),
    .smp_data       (smp_data[1]),
    .seq_start      (part_start[1]),
    .seq_firing     (part_firing[1]),
    .seq_done       (part_seq_done[1]),
    .seq_clk_en     (part_clk_en[1]),
    .cfg_we         (part_cfg_we[1]),
    .cfg_addr       (part_cfg_addr[1]),
    .cfg_wdata      (part_cfg_wdata[1]),
    .res_valid      (res_valid[1]),
    .res_chan       (res_chan[1]),
    .res_range      (res_range[1]),
    .res_data       (res_data[1]),
    .res_hold       (part_hold[1]),
    .stat_order_err (part_stat_err[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (part_scan_out[1])
  );

  mts_part u_part2 (
    .clk            (clk),
    .rst_n          (part_rst_n[2]),
    .smp_valid      (smp_valid[2]),
    .smp_ready      (smp_ready[2]),
    .smp_chan       (smp_chan[2]),
    .smp_data       (smp_data[2]),
    .seq_start      (part_start[2]),
    .seq_firing     (part_firing[2]),
    .seq_done       (part_seq_done[2]),
    .seq_clk_en     (part_clk_en[2]),
    .cfg_we         (part_cfg_we[2]),
    .cfg_addr       (part_cfg_addr[2]),
    .cfg_wdata      (part_cfg_wdata[2]),
    .res_valid      (res_valid[2]),
    .res_chan       (res_chan[2]),
    .res_range      (res_range[2]),
    .res_data       (res_data[2]),
    .res_hold       (part_hold[2]),
    .stat_order_err (part_stat_err[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (part_scan_out[2])
  );

  mts_part u_part3 (
    .clk            (clk),
    .rst_n          (part_rst_n[3]),
    .smp_valid      (smp_valid[3]),
    .smp_ready      (smp_ready[3]),
    .smp_chan       (smp_chan[3]),
    .smp_data       (smp_data[3]),
    .seq_start      (part_start[3]),
    .seq_firing     (part_firing[3]),
    .seq_done       (part_seq_done[3]),
    .seq_clk_en     (part_clk_en[3]),
    .cfg_we         (part_cfg_we[3]),
    .cfg_addr       (part_cfg_addr[3]),
    .cfg_wdata      (part_cfg_wdata[3]),
    .res_valid      (res_valid[3]),
    .res_chan       (res_chan[3]),
    .res_range      (res_range[3]),
    .res_data       (res_data[3]),
    .res_hold       (part_hold[3]),
    .stat_order_err (part_stat_err[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (part_scan_out[3])
  );

  // datapath root gate, open through reset
  logic datapath_gate_q;
  logic datapath_clk;

  always_ff @(posedge clk) begin
    if (!datapath_rst_n) datapath_gate_q <= 1'b1;
    else                 datapath_gate_q <= datapath_gate_en;
  end

  mts_icg u_root_gate (
    .clk         (clk),
    .enable      (datapath_gate_q),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // reorder buffer, one SRAM per partition
  logic [3:0][5:0]   halves_written;
  logic [3:0]        slot_valid;
  logic [3:0][255:0] slot_data;
  logic [3:0]        slot_take;

  for (genvar p = 0; p < 4; p++) begin : u_reorder
    logic         sram_ce;
    logic         sram_we;
    logic [5:0]   sram_addr;
    logic [255:0] sram_wdata;
    logic [255:0] sram_rdata;

    mts_top_collect #(
      .CHANNELS (CHANNELS)
    ) u_collect (
      .clk              (datapath_clk),
      .rst_n            (collect_rst_n[p]),
      .scan_en          (scan_en),
      .frame_start      (frame_start),
      .flush            (flush[p]),
      .shift            (shift),
      .res_valid        (res_valid[p]),
      .res_chan         (3'(res_chan[p])),
      .res_range        (res_range[p]),
      .res_data         (res_data[p]),
      .res_hold         (res_hold[p]),
      .partition_halves (halves_written),
      .halves_written   (halves_written[p]),
      .sram_ce          (sram_ce),
      .sram_we          (sram_we),
      .sram_addr        (sram_addr),
      .sram_wdata       (sram_wdata),
      .sram_rdata       (sram_rdata),
      .slot_valid       (slot_valid[p]),
      .slot_data        (slot_data[p]),
      .slot_take        (slot_take[p])
    );

    mts_sram_64x256 u_sram (
      .clk   (datapath_clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (sram_wdata),
      .rdata (sram_rdata)
    );
  end

  // beamformer link
  logic link_valid;

  mts_top_link u_link (
    .clk         (datapath_clk),
    .rst_n       (link_rst_n),
    .scan_en     (scan_en),
    .frame_start (frame_start),
    .slot_valid  (slot_valid),
    .slot_data   (slot_data),
    .slot_take   (slot_take),
    .bf_ready    (bf_ready),
    .bf_valid    (link_valid),
    .bf_last     (bf_last),
    .bf_data     (bf_data),
    .frame_sent  (frame_sent)
  );

  // bf_valid is cut by the link's own reset synchronizer, next to the link pins.
  assign bf_valid = link_valid & link_rst_n_sync;

endmodule
