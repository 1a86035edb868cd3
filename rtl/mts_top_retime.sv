// Register stage next to one partition, for its reset, gate enable and all its ports
module mts_top_retime (
  input  logic        clk,
  input  logic        stage_rst_n,
  input  logic        gate_en,
  input  logic        start,
  input  logic [1:0]  firing,
  input  logic        cfg_we,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        hold,
  output logic        done,
  output logic        order_err,
  output logic        part_rst_n,
  output logic        part_clk_en,
  output logic        part_start,
  output logic [1:0]  part_firing,
  output logic        part_cfg_we,
  output logic [5:0]  part_cfg_addr,
  output logic [31:0] part_cfg_wdata,
  output logic        part_hold,
  input  logic        part_done,
  input  logic        part_order_err
);

  // reset stage
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= stage_rst_n;
  end

  assign part_rst_n = rst_q;

  // The root gate stays open while this stage holds the partition in reset, so that
  // the partition's own reset register sees it.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      part_clk_en <= 1'b1;
      part_start  <= 1'b0;
      part_cfg_we <= 1'b0;
      part_hold   <= 1'b0;
      done        <= 1'b0;
      order_err   <= 1'b0;
    end else begin
      part_clk_en <= gate_en;
      part_start  <= start;
      part_cfg_we <= cfg_we;
      part_hold   <= hold;
      done        <= part_done;
      order_err   <= part_order_err;
    end
  end

  always_ff @(posedge clk) begin
    part_firing    <= firing;
    part_cfg_addr  <= cfg_addr;
    part_cfg_wdata <= cfg_wdata;
  end

endmodule
