// Four-state reset run of troilite_mts: inputs held at fixed values, both resets
// asserted and released, and no control output X or Z from release on
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_HALF   = 0.4444;
  localparam real PCLK_HALF  = 5.0;
  localparam real PCLK_PHASE = 3.217;
  localparam real RUN_NS     = 5000.0;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         preset_n = 1'b0;
  logic [3:0]   smp_valid = '0;
  wire  [3:0]   smp_ready;
  logic [2:0]   smp_chan = '0;
  logic [23:0]  smp_data = '0;
  wire          bf_valid;
  wire          bf_last;
  wire  [255:0] bf_data;
  wire  [31:0]  apb_rdata;
  wire          apb_ready;
  wire          apb_slverr;
  wire  [19:0]  scan_out;

  troilite_mts dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .preset_n   (preset_n),
    .smp0_valid (smp_valid[0]),
    .smp0_ready (smp_ready[0]),
    .smp0_chan  (smp_chan),
    .smp0_data  (smp_data),
    .smp1_valid (smp_valid[1]),
    .smp1_ready (smp_ready[1]),
    .smp1_chan  (smp_chan),
    .smp1_data  (smp_data),
    .smp2_valid (smp_valid[2]),
    .smp2_ready (smp_ready[2]),
    .smp2_chan  (smp_chan),
    .smp2_data  (smp_data),
    .smp3_valid (smp_valid[3]),
    .smp3_ready (smp_ready[3]),
    .smp3_chan  (smp_chan),
    .smp3_data  (smp_data),
    .fire       (1'b0),
    .bf_valid   (bf_valid),
    .bf_ready   (1'b1),
    .bf_last    (bf_last),
    .bf_data    (bf_data),
    .apb_sel    (1'b0),
    .apb_enable (1'b0),
    .apb_write  (1'b0),
    .apb_addr   (12'h000),
    .apb_wdata  (32'h0000_0000),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (1'b0),
    .scan_in    (20'h00000),
    .scan_out   (scan_out)
  );

  // Clocks
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF);
      pclk = 1'b0;
      #(PCLK_HALF);
    end
  end

  // Control outputs: name, then its value
  localparam int OUTPUTS = 8;
  string names [OUTPUTS] = '{"smp0_ready", "smp1_ready", "smp2_ready", "smp3_ready",
                             "bf_valid", "bf_last", "apb_ready", "apb_slverr"};
  // Outputs that the interface drops at once with their reset
  bit    in_reset [OUTPUTS] = '{1, 1, 1, 1, 1, 0, 1, 0};
  bit    on_pclk [OUTPUTS]  = '{0, 0, 0, 0, 0, 0, 1, 1};
  int    unknown [OUTPUTS];
  real   first_ns [OUTPUTS];
  int    checks = 0;
  bit    released = 1'b0;

  function automatic logic value(int index);
    case (index)
      0: return smp_ready[0];
      1: return smp_ready[1];
      2: return smp_ready[2];
      3: return smp_ready[3];
      4: return bf_valid;
      5: return bf_last;
      6: return apb_ready;
      default: return apb_slverr;
    endcase
  endfunction

  function automatic void sample(bit pclk_edge);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (on_pclk[index] != pclk_edge) continue;
      if (!released && !in_reset[index]) continue;
      checks++;
      if ($isunknown(value(index))) begin
        if (unknown[index] == 0) first_ns[index] = $realtime;
        unknown[index]++;
      end
    end
  endfunction

  // Values are read mid-cycle, away from the edges that change them.
  always @(negedge clk) if ($realtime > 2.0) sample(1'b0);
  always @(negedge pclk) if ($realtime > 2.0) sample(1'b1);

  initial begin
    int failing;

    // Both resets from time 0; preset_n is released after 3 pclk edges and rst_n after
    // 40 clk edges, each between edges.
    fork
      begin
        repeat (3) @(posedge pclk);
        #(3.0);
        preset_n = 1'b1;
      end
      begin
        repeat (40) @(posedge clk);
        #(0.6 * CLK_HALF);
        rst_n = 1'b1;
      end
    join
    released = 1'b1;
    $display("INFO %0.3f ns: both resets released", $realtime);

    #(RUN_NS);
    $display("INFO %0.3f ns: smp_ready %b, bf_valid %b, bf_last %b, apb_ready %b, apb_slverr %b", $realtime,
             smp_ready, bf_valid, bf_last, apb_ready, apb_slverr);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        failing++;
        $display("X %s unknown at %0d samples, first at %0.3f ns", names[index], unknown[index], first_ns[index]);
      end
    end
    $display("FIGURE reset_x_samples %0d", checks);
    $display("FIGURE reset_x_outputs %0d", failing);
    $display("RESET_X DONE");
    $finish;
  end

endmodule
