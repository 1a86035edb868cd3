// APB slave with the register map. Every access ends in its first access-phase cycle
// once the APB side is out of reset, and read data and the error response are decoded
// from the address in that cycle. STATUS, ERR_STROBE and ERR_ORDER come from the status
// mirror, CONFIG_BUSY and the CMD bits from the configuration crossing.
module mts_top_apb (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic [1:0]  corr_scale,
  output logic [1:0]  readout_shift,
  output logic [31:0] chan_en,
  output logic        cfg_written,
  output logic [1:0]  cmd_written,
  input  logic        cfg_busy,
  input  logic [1:0]  cmd_busy,
  input  logic        aligned,
  input  logic        firing_open,
  input  logic [1:0]  firing,
  input  logic        pending,
  input  logic [7:0]  frames,
  input  logic [15:0] overrun,
  input  logic [15:0] dropped,
  input  logic [31:0] order_errors
);

  localparam logic [31:0] ID_VALUE = 32'h4D54_5301;

  // address decode
  logic [9:0] word;
  logic       hit_id;
  logic       hit_ctrl;
  logic       hit_chan_en;
  logic       hit_cmd;
  logic       hit_status;
  logic       hit_err_strobe;
  logic       hit_err_order;
  logic       hit_coef;
  logic       read_only;
  logic       error;

  assign word           = apb_addr[11:2];
  assign hit_id         = word == 10'h000;
  assign hit_ctrl       = word == 10'h001;
  assign hit_chan_en    = word == 10'h002;
  assign hit_cmd        = word == 10'h003;
  assign hit_status     = word == 10'h004;
  assign hit_err_strobe = word == 10'h005;
  assign hit_err_order  = word == 10'h006;
  assign hit_coef       = apb_addr[11:8] == 4'h4;
  assign read_only      = hit_id | hit_status | hit_err_strobe | hit_err_order;
  assign error          = ~(read_only | hit_ctrl | hit_chan_en | hit_cmd | hit_coef)
                        | (apb_write & read_only);

  // transfer
  logic access;
  logic write;

  assign access     = apb_sel & apb_enable & rst_n;
  assign write      = access & apb_write & ~error;
  assign apb_ready  = rst_n;
  assign apb_slverr = access & error;

  // CTRL and CHAN_EN
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      corr_scale    <= 2'd3;
      readout_shift <= 2'd0;
      chan_en       <= '1;
    end else begin
      if (write && hit_ctrl) begin
        corr_scale    <= apb_wdata[1:0];
        readout_shift <= apb_wdata[5:4];
      end
      if (write && hit_chan_en) chan_en <= apb_wdata;
    end
  end

  assign cfg_written = write & (hit_ctrl | hit_chan_en);
  assign cmd_written = apb_wdata[1:0] & {2{write & hit_cmd}};

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (hit_id)         read_value = ID_VALUE;
    if (hit_ctrl)       read_value = {26'd0, readout_shift, 2'd0, corr_scale};
    if (hit_chan_en)    read_value = chan_en;
    if (hit_cmd)        read_value = {30'd0, cmd_busy};
    if (hit_status)     read_value = {16'd0, frames, 2'd0, cfg_busy, pending, firing, firing_open, aligned};
    if (hit_err_strobe) read_value = {dropped, overrun};
    if (hit_err_order)  read_value = order_errors;
  end

  assign apb_rdata = read_value & {32{apb_sel & ~apb_write}};

endmodule
