diff -ruN a/rtl/mts_part.sv b/rtl/mts_part.sv
--- a/rtl/mts_part.sv	2026-12-24 02:19:00.848182672 +0000
+++ b/rtl/mts_part.sv	2026-12-24 02:19:00.852958521 +0000
@@ -1,6 +1,7 @@
 // Troilite-MTS partition for one sample stream of CHANNELS channels.
-// Each accepted sample shifts its channel's history, and the 16-sample window is
-// correlated with the four codes of the current firing, two transmits per cycle.
+// Each accepted sample is corrected in gain and phase by its channel's coefficient and
+// shifts its channel's history, and the 16-sample window is correlated with the four
+// codes of the current firing, two transmits per cycle.
 // The scaled results are added into the channel's SRAM word for that range, and in
 // the fourth firing the sums leave on res_*. Everything runs behind one root clock
 // gate, and every port but seq_clk_en and the scan ports is registered here.
@@ -64,6 +65,7 @@
   logic                      firing_open;
   logic [CHANNELS-1:0]       chan_enable;
   logic [1:0]                corr_scale;
+  logic [CHANNELS-1:0][19:0] coefficient;
   logic                      all_done;
   logic                      ingress_busy;
   logic [7:4]                stage_valid;
@@ -74,31 +76,40 @@
   logic [TAG-1:0]            ing_chan;
   logic [7:0]                ing_range;
   logic [23:0]               ing_data;
+  logic                      second_valid;
+  logic                      corrected_valid;
+  logic [TAG-1:0]            corrected_chan;
 
   mts_part_sequencing #(
     .CHANNELS (CHANNELS)
   ) u_sequencing (
-    .clk          (core_clk),
-    .reset_n      (reset_n),
-    .seq_start    (seq_start),
-    .seq_firing   (seq_firing),
-    .seq_done     (seq_done),
-    .cfg_we       (cfg_we),
-    .cfg_addr     (cfg_addr),
-    .cfg_data     (cfg_wdata[CHANNELS-1:0]),
-    .start        (start),
-    .firing       (firing),
-    .firing_open  (firing_open),
-    .chan_enable  (chan_enable),
-    .corr_scale   (corr_scale),
-    .all_done     (all_done),
-    .ingress_busy (ingress_busy),
-    .ing_valid    (ing_valid),
-    .ing_chan     (ing_chan),
-    .ing_range    (ing_range),
-    .stage_valid  (stage_valid),
-    .stage_chan   (stage_chan),
-    .stage_range  (stage_range)
+    .clk             (core_clk),
+    .reset_n         (reset_n),
+    .scan_en         (scan_en),
+    .seq_start       (seq_start),
+    .seq_firing      (seq_firing),
+    .seq_done        (seq_done),
+    .cfg_we          (cfg_we),
+    .cfg_addr        (cfg_addr),
+    .cfg_data        (cfg_wdata[CHANNELS-1:0]),
+    .cfg_coefficient ({cfg_wdata[25:16], cfg_wdata[9:0]}),
+    .start           (start),
+    .firing          (firing),
+    .firing_open     (firing_open),
+    .chan_enable     (chan_enable),
+    .corr_scale      (corr_scale),
+    .coefficient     (coefficient),
+    .all_done        (all_done),
+    .ingress_busy    (ingress_busy),
+    .ing_valid       (ing_valid),
+    .ing_chan        (ing_chan),
+    .ing_range       (ing_range),
+    .second_valid   (second_valid),
+    .corrected_valid (corrected_valid),
+    .corrected_chan  (corrected_chan),
+    .stage_valid     (stage_valid),
+    .stage_chan      (stage_chan),
+    .stage_range     (stage_range)
   );
 
   // ingress
@@ -123,7 +134,24 @@
     .ing_valid      (ing_valid),
     .ing_chan       (ing_chan),
     .ing_range      (ing_range),
-    .ing_data       (ing_data)
+    .ing_data       (ing_data),
+    .scan_en        (scan_en)
+  );
+
+  // gain and phase correction
+  logic [23:0] corrected_data;
+
+  mts_part_correction #(
+    .CHANNELS (CHANNELS)
+  ) u_correction (
+    .clk            (core_clk),
+    .scan_en        (scan_en),
+    .coefficient    (coefficient),
+    .ing_valid      (ing_valid),
+    .ing_chan       (ing_chan),
+    .ing_data       (ing_data),
+    .second_valid   (second_valid),
+    .corrected_data (corrected_data)
   );
 
   // history and snapshot
@@ -132,13 +160,13 @@
   mts_part_history #(
     .CHANNELS (CHANNELS)
   ) u_history (
-    .clk       (core_clk),
-    .scan_en   (scan_en),
-    .clear     (start),
-    .ing_valid (ing_valid),
-    .ing_chan  (ing_chan),
-    .ing_data  (ing_data),
-    .snapshot  (snapshot)
+    .clk             (core_clk),
+    .scan_en         (scan_en),
+    .clear           (start),
+    .corrected_valid (corrected_valid),
+    .corrected_chan  (corrected_chan),
+    .corrected_data  (corrected_data),
+    .snapshot        (snapshot)
   );
 
   // correlator bank and scale
diff -ruN a/rtl/mts_part_correction.sv b/rtl/mts_part_correction.sv
--- a/rtl/mts_part_correction.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/mts_part_correction.sv	2026-12-24 02:19:00.852211363 +0000
@@ -0,0 +1,90 @@
+// Gain and phase correction of each sample ahead of the history. A sample stays in the
+// ingress register for two cycles, and one pair of multipliers serves both: the first
+// cycle forms I' = a * I - b * Q and the second Q' = b * I + a * Q, each in units of
+// 1/256, rounded to the nearest integer with ties to even and saturated to 12 bits.
+module mts_part_correction #(
+  parameter int CHANNELS = 8,
+  localparam int TAG = $clog2(CHANNELS)
+) (
+  input  logic                      clk,
+  input  logic                      scan_en,
+  input  logic [CHANNELS-1:0][19:0] coefficient,
+  input  logic                      ing_valid,
+  input  logic [TAG-1:0]            ing_chan,
+  input  logic [23:0]               ing_data,
+  input  logic                      second_valid,
+  output logic [23:0]               corrected_data
+);
+
+  // coefficient select, a in [9:0] and b in [19:10]
+  logic [19:0] selected;
+
+  always_comb begin
+    selected = '0;
+    for (int n = 0; n < CHANNELS; n++) begin
+      selected = selected | (coefficient[n] & {20{ing_chan == TAG'(n)}});
+    end
+  end
+
+  // Products of the cycle: a * I and -b * Q in the first, a * Q and b * I in the second.
+  // The sign goes on the sample, so that one sum serves both cycles.
+  logic signed [9:0]  a;
+  logic signed [9:0]  b;
+  logic signed [11:0] i;
+  logic signed [11:0] q;
+  logic signed [11:0] sample_a;
+  logic signed [12:0] sample_b;
+  logic signed [21:0] product_a;
+  logic signed [22:0] product_b;
+
+  assign a = selected[9:0];
+  assign b = selected[19:10];
+  assign i = ing_data[23:12];
+  assign q = ing_data[11:0];
+
+  assign sample_a  = second_valid ? q : i;
+  assign sample_b  = second_valid ? 13'(i) : -13'(q);
+  assign product_a = a * sample_a;
+  assign product_b = b * sample_b;
+
+  // One half is added with the sum, so a remainder of exactly one half leaves the low
+  // byte at zero, and then only an even result is kept.
+  logic signed [22:0] sum;
+  logic               tie;
+  logic        [14:0] rounded;
+  logic        [11:0] corrected;
+
+  assign sum     = product_a + product_b + 23'sd128;
+  assign tie     = sum[7:0] == 8'd0;
+  assign rounded = {sum[22:9], sum[8] & ~tie};
+
+  assign corrected = (rounded[14:11] == {4{rounded[14]}}) ? rounded[11:0]
+                   : {rounded[14], {11{~rounded[14]}}};
+
+  // I' in the first cycle, Q' in the second
+  logic first_clk;
+  logic second_clk;
+
+  mts_icg u_first_gate (
+    .clk         (clk),
+    .enable      (ing_valid),
+    .test_enable (scan_en),
+    .gated_clk   (first_clk)
+  );
+
+  mts_icg u_second_gate (
+    .clk         (clk),
+    .enable      (second_valid),
+    .test_enable (scan_en),
+    .gated_clk   (second_clk)
+  );
+
+  always_ff @(posedge first_clk) begin
+    corrected_data[23:12] <= corrected;
+  end
+
+  always_ff @(posedge second_clk) begin
+    corrected_data[11:0] <= corrected;
+  end
+
+endmodule
diff -ruN a/rtl/mts_part_history.sv b/rtl/mts_part_history.sv
--- a/rtl/mts_part_history.sv	2026-12-24 02:19:00.848360715 +0000
+++ b/rtl/mts_part_history.sv	2026-12-24 02:19:00.852994749 +0000
@@ -1,6 +1,6 @@
 // Sample history of every channel and the window snapshot for the correlator.
 // A channel's history is clocked only on its own samples and at a firing start, when
-// it is cleared. The newest sample of a window comes straight from the ingress
+// it is cleared. The newest sample of a window comes straight from the corrected-sample
 // register, so a channel keeps only the 15 samples before it. The snapshot holds the
 // window of the current sample for the two correlator cycles.
 module mts_part_history #(
@@ -10,9 +10,9 @@
   input  logic              clk,
   input  logic              scan_en,
   input  logic              clear,
-  input  logic              ing_valid,
-  input  logic [TAG-1:0]    ing_chan,
-  input  logic [23:0]       ing_data,
+  input  logic              corrected_valid,
+  input  logic [TAG-1:0]    corrected_chan,
+  input  logic [23:0]       corrected_data,
   output logic [15:0][23:0] snapshot
 );
 
@@ -24,7 +24,7 @@
     logic              history_clk;
     logic [14:0][23:0] taps;
 
-    assign shift = clear | (ing_valid && ing_chan == TAG'(n));
+    assign shift = clear | (corrected_valid && corrected_chan == TAG'(n));
 
     mts_icg u_gate (
       .clk         (clk),
@@ -35,7 +35,7 @@
 
     always_ff @(posedge history_clk) begin
       if (clear) taps <= '0;
-      else       taps <= {taps[13:0], ing_data};
+      else       taps <= {taps[13:0], corrected_data};
     end
 
     assign history[n] = taps;
@@ -47,7 +47,7 @@
   always_comb begin
     selected = '0;
     for (int n = 0; n < CHANNELS; n++) begin
-      selected = selected | (history[n] & {360{ing_chan == TAG'(n)}});
+      selected = selected | (history[n] & {360{corrected_chan == TAG'(n)}});
     end
   end
 
@@ -56,13 +56,13 @@
 
   mts_icg u_snapshot_gate (
     .clk         (clk),
-    .enable      (ing_valid),
+    .enable      (corrected_valid),
     .test_enable (scan_en),
     .gated_clk   (snapshot_clk)
   );
 
   always_ff @(posedge snapshot_clk) begin
-    snapshot <= {selected, ing_data};
+    snapshot <= {selected, corrected_data};
   end
 
 endmodule
diff -ruN a/rtl/mts_part_ingress.sv b/rtl/mts_part_ingress.sv
--- a/rtl/mts_part_ingress.sv	2026-12-24 02:19:00.848415888 +0000
+++ b/rtl/mts_part_ingress.sv	2026-12-24 02:19:00.852323793 +0000
@@ -1,8 +1,8 @@
 // Sample ingress of the partition. Samples are taken into port registers, where each
 // one gets its channel's range count as its range index and is checked against the
 // slowest channel of the stream. A one-entry skid buffer holds a sample while its
-// channel still has one in the pipeline or while the history took a sample in the
-// last cycle, so the history sees at most one sample every two cycles.
+// channel still has one in the pipeline or while the ingress register took a sample in
+// the last cycle, so the pipeline sees at most one sample every two cycles.
 module mts_part_ingress #(
   parameter int CHANNELS = 8,
   localparam int TAG = $clog2(CHANNELS)
@@ -25,7 +25,8 @@
   output logic                ing_valid,
   output logic [TAG-1:0]      ing_chan,
   output logic [7:0]          ing_range,
-  output logic [23:0]         ing_data
+  output logic [23:0]         ing_data,
+  input  logic                scan_en
 );
 
   // port registers
@@ -145,7 +146,18 @@
     else          ing_valid <= forward;
   end
 
-  always_ff @(posedge clk) begin
+  // The ingress register loads only with a sample and holds it through both cycles of
+  // the correction.
+  logic ingress_clk;
+
+  mts_icg u_ingress_gate (
+    .clk         (clk),
+    .enable      (forward),
+    .test_enable (scan_en),
+    .gated_clk   (ingress_clk)
+  );
+
+  always_ff @(posedge ingress_clk) begin
     ing_chan  <= head_chan;
     ing_range <= head_range;
     ing_data  <= head_data & {24{|(chan_enable & head_select)}};
diff -ruN a/rtl/mts_part_sequencing.sv b/rtl/mts_part_sequencing.sv
--- a/rtl/mts_part_sequencing.sv	2026-12-24 02:19:00.848521636 +0000
+++ b/rtl/mts_part_sequencing.sv	2026-12-24 02:19:00.852358879 +0000
@@ -1,33 +1,40 @@
 // Firing sequencing, configuration and pipeline stage tracking of the partition.
 // A start opens the firing, and seq_done toggles once every channel has its last
-// sample and the pipeline has drained. Configuration writes land in shadow registers
-// that take effect at a firing-0 start. Each accepted sample carries its channel and
-// range down a delay line, one register per pipeline cycle.
+// sample and the pipeline has drained. Configuration writes, the coefficients among
+// them, land in shadow registers that take effect at a firing-0 start. Each accepted
+// sample carries its channel and range down a delay line, one register per pipeline
+// cycle.
 module mts_part_sequencing #(
   parameter int CHANNELS = 8,
   localparam int TAG = $clog2(CHANNELS)
 ) (
-  input  logic                clk,
-  input  logic                reset_n,
-  input  logic                seq_start,
-  input  logic [1:0]          seq_firing,
-  output logic                seq_done,
-  input  logic                cfg_we,
-  input  logic [5:0]          cfg_addr,
-  input  logic [CHANNELS-1:0] cfg_data,
-  output logic                start,
-  output logic [1:0]          firing,
-  output logic                firing_open,
-  output logic [CHANNELS-1:0] chan_enable,
-  output logic [1:0]          corr_scale,
-  input  logic                all_done,
-  input  logic                ingress_busy,
-  input  logic                ing_valid,
-  input  logic [TAG-1:0]      ing_chan,
-  input  logic [7:0]          ing_range,
-  output logic [7:4]          stage_valid,
-  output logic [7:4][TAG-1:0] stage_chan,
-  output logic [7:4][7:0]     stage_range
+  input  logic                      clk,
+  input  logic                      reset_n,
+  input  logic                      scan_en,
+  input  logic                      seq_start,
+  input  logic [1:0]                seq_firing,
+  output logic                      seq_done,
+  input  logic                      cfg_we,
+  input  logic [5:0]                cfg_addr,
+  input  logic [CHANNELS-1:0]       cfg_data,
+  input  logic [19:0]               cfg_coefficient,
+  output logic                      start,
+  output logic [1:0]                firing,
+  output logic                      firing_open,
+  output logic [CHANNELS-1:0]       chan_enable,
+  output logic [1:0]                corr_scale,
+  output logic [CHANNELS-1:0][19:0] coefficient,
+  input  logic                      all_done,
+  input  logic                      ingress_busy,
+  input  logic                      ing_valid,
+  input  logic [TAG-1:0]            ing_chan,
+  input  logic [7:0]                ing_range,
+  output logic                      second_valid,
+  output logic                      corrected_valid,
+  output logic [TAG-1:0]            corrected_chan,
+  output logic [7:4]                stage_valid,
+  output logic [7:4][TAG-1:0]       stage_chan,
+  output logic [7:4][7:0]           stage_range
 );
 
   // Firing start and index take no reset, so a start on the edge that releases the
@@ -64,26 +71,77 @@
     end
   end
 
-  // pipeline delay line, from the snapshot cycle on
+  // Coefficients, a in [9:0] and b in [19:10]. Each shadow and the active set have a
+  // clock gate, open through reset. Unlike the enables and the scale, the active set is
+  // reset to unity, so a partition that starts at another firing after a reset still
+  // corrects with unity.
+  localparam logic [19:0] UNITY = {10'd0, 10'd256};
+
+  logic [CHANNELS-1:0][19:0] coefficient_shadow;
+  logic [19:0]               shadow_next;
+
+  assign shadow_next = reset_n ? cfg_coefficient : UNITY;
+
+  for (genvar n = 0; n < CHANNELS; n++) begin : g_shadow
+    logic        shadow_clk;
+    logic [19:0] shadow_q;
+
+    mts_icg u_gate (
+      .clk         (clk),
+      .enable      (~reset_n | (cfg_we & (cfg_addr == 6'h10 + 6'(n)))),
+      .test_enable (scan_en),
+      .gated_clk   (shadow_clk)
+    );
+
+    always_ff @(posedge shadow_clk) begin
+      shadow_q <= shadow_next;
+    end
+
+    assign coefficient_shadow[n] = shadow_q;
+  end
+
+  logic active_clk;
+
+  mts_icg u_active_gate (
+    .clk         (clk),
+    .enable      (~reset_n | (start & (firing == 2'd0))),
+    .test_enable (scan_en),
+    .gated_clk   (active_clk)
+  );
+
+  always_ff @(posedge active_clk) begin
+    coefficient <= reset_n ? coefficient_shadow : {CHANNELS{UNITY}};
+  end
+
+  // Pipeline delay line. The ingress register holds a sample through both correction
+  // cycles, so the tags join the line at the corrected-sample register.
   logic           snapshot_valid;
   logic [TAG-1:0] snapshot_chan;
+  logic [7:0]     corrected_range;
   logic [7:0]     snapshot_range;
 
   always_ff @(posedge clk) begin
-    if (!reset_n) {stage_valid, snapshot_valid} <= '0;
-    else          {stage_valid, snapshot_valid} <= {stage_valid[6:4], snapshot_valid, ing_valid};
+    if (!reset_n) begin
+      {stage_valid, snapshot_valid, corrected_valid, second_valid} <= '0;
+    end else begin
+      {stage_valid, snapshot_valid, corrected_valid, second_valid}
+        <= {stage_valid[6:4], snapshot_valid, corrected_valid, second_valid, ing_valid};
+    end
   end
 
   always_ff @(posedge clk) begin
-    {stage_chan, snapshot_chan}   <= {stage_chan[6:4], snapshot_chan, ing_chan};
-    {stage_range, snapshot_range} <= {stage_range[6:4], snapshot_range, ing_range};
+    {stage_chan, snapshot_chan, corrected_chan}
+      <= {stage_chan[6:4], snapshot_chan, corrected_chan, ing_chan};
+    {stage_range, snapshot_range, corrected_range}
+      <= {stage_range[6:4], snapshot_range, corrected_range, ing_range};
   end
 
   // open firing and done toggle
   logic pipeline_busy;
   logic done_event;
 
-  assign pipeline_busy = ingress_busy | ing_valid | snapshot_valid | (|stage_valid);
+  assign pipeline_busy = ingress_busy | ing_valid | second_valid | corrected_valid | snapshot_valid
+                       | (|stage_valid);
   assign done_event    = firing_open & all_done & ~pipeline_busy;
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/mts_top_apb.sv b/rtl/mts_top_apb.sv
--- a/rtl/mts_top_apb.sv	2026-12-24 02:19:00.848889895 +0000
+++ b/rtl/mts_top_apb.sv	2026-12-24 02:19:00.852427357 +0000
@@ -1,38 +1,41 @@
 // APB slave with the register map. Every access ends in its first access-phase cycle
 // once the APB side is out of reset, and read data and the error response are decoded
 // from the address in that cycle. STATUS, ERR_STROBE and ERR_ORDER come from the status
-// mirror, CONFIG_BUSY and the CMD bits from the configuration crossing.
+// mirror, CONFIG_BUSY and the CMD bits from the configuration crossing. The COEF words are
+// held here and go to the core side with every configuration exchange.
 module mts_top_apb (
-  input  logic        pclk,
-  input  logic        rst_n,
-  input  logic        apb_sel,
-  input  logic        apb_enable,
-  input  logic        apb_write,
+  input  logic              pclk,
+  input  logic              rst_n,
+  input  logic              scan_en,
+  input  logic              apb_sel,
+  input  logic              apb_enable,
+  input  logic              apb_write,
   /* verilator lint_off UNUSEDSIGNAL */
-  input  logic [11:0] apb_addr,
+  input  logic [11:0]       apb_addr,
   /* verilator lint_on UNUSEDSIGNAL */
-  input  logic [31:0] apb_wdata,
-  output logic [31:0] apb_rdata,
-  output logic        apb_ready,
-  output logic        apb_slverr,
-  output logic [1:0]  corr_scale,
-  output logic [1:0]  readout_shift,
-  output logic [31:0] chan_en,
-  output logic        cfg_written,
-  output logic [1:0]  cmd_written,
-  input  logic        cfg_busy,
-  input  logic [1:0]  cmd_busy,
-  input  logic        aligned,
-  input  logic        firing_open,
-  input  logic [1:0]  firing,
-  input  logic        pending,
-  input  logic [7:0]  frames,
-  input  logic [15:0] overrun,
-  input  logic [15:0] dropped,
-  input  logic [31:0] order_errors
+  input  logic [31:0]       apb_wdata,
+  output logic [31:0]       apb_rdata,
+  output logic              apb_ready,
+  output logic              apb_slverr,
+  output logic [1:0]        corr_scale,
+  output logic [1:0]        readout_shift,
+  output logic [31:0]       chan_en,
+  output logic [31:0][19:0] coefficient,
+  output logic              cfg_written,
+  output logic [1:0]        cmd_written,
+  input  logic              cfg_busy,
+  input  logic [1:0]        cmd_busy,
+  input  logic              aligned,
+  input  logic              firing_open,
+  input  logic [1:0]        firing,
+  input  logic              pending,
+  input  logic [7:0]        frames,
+  input  logic [15:0]       overrun,
+  input  logic [15:0]       dropped,
+  input  logic [31:0]       order_errors
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D54_5301;
+  localparam logic [31:0] ID_VALUE = 32'h4D54_5303;
 
   // address decode
   logic [9:0] word;
@@ -44,6 +47,7 @@
   logic       hit_err_strobe;
   logic       hit_err_order;
   logic       hit_coef;
+  logic       hit_coef_word;
   logic       read_only;
   logic       error;
 
@@ -56,6 +60,7 @@
   assign hit_err_strobe = word == 10'h005;
   assign hit_err_order  = word == 10'h006;
   assign hit_coef       = apb_addr[11:8] == 4'h4;
+  assign hit_coef_word  = hit_coef & ~apb_addr[7];
   assign read_only      = hit_id | hit_status | hit_err_strobe | hit_err_order;
   assign error          = ~(read_only | hit_ctrl | hit_chan_en | hit_cmd | hit_coef)
                         | (apb_write & read_only);
@@ -84,21 +89,52 @@
     end
   end
 
-  assign cfg_written = write & (hit_ctrl | hit_chan_en);
+  // COEF, one word per channel from 0x400 to 0x47C, unity after reset. Each word has a
+  // clock gate of its own, open through reset, and all words share one data input.
+  localparam logic [19:0] UNITY = {10'd0, 10'd256};
+
+  logic [19:0] coef_next;
+
+  assign coef_next = rst_n ? {apb_wdata[25:16], apb_wdata[9:0]} : UNITY;
+
+  for (genvar k = 0; k < 32; k++) begin : g_coef
+    logic        coef_clk;
+    logic [19:0] coef_q;
+
+    mts_icg u_gate (
+      .clk         (pclk),
+      .enable      (~rst_n | (write & hit_coef_word & (apb_addr[6:2] == 5'(k)))),
+      .test_enable (scan_en),
+      .gated_clk   (coef_clk)
+    );
+
+    always_ff @(posedge coef_clk) begin
+      coef_q <= coef_next;
+    end
+
+    assign coefficient[k] = coef_q;
+  end
+
+  // exchange after CTRL, CHAN_EN or CMD.COMMIT
+  assign cfg_written = write & (hit_ctrl | hit_chan_en | (hit_cmd & apb_wdata[2]));
   assign cmd_written = apb_wdata[1:0] & {2{write & hit_cmd}};
 
   // read data
   logic [31:0] read_value;
+  logic [19:0] coef_read;
+
+  assign coef_read = coefficient[apb_addr[6:2]];
 
   always_comb begin
     read_value = '0;
     if (hit_id)         read_value = ID_VALUE;
     if (hit_ctrl)       read_value = {26'd0, readout_shift, 2'd0, corr_scale};
     if (hit_chan_en)    read_value = chan_en;
-    if (hit_cmd)        read_value = {30'd0, cmd_busy};
+    if (hit_cmd)        read_value = {29'd0, cfg_busy, cmd_busy};
     if (hit_status)     read_value = {16'd0, frames, 2'd0, cfg_busy, pending, firing, firing_open, aligned};
     if (hit_err_strobe) read_value = {dropped, overrun};
     if (hit_err_order)  read_value = order_errors;
+    if (hit_coef_word)  read_value = {6'd0, coef_read[19:10], 6'd0, coef_read[9:0]};
   end
 
   assign apb_rdata = read_value & {32{apb_sel & ~apb_write}};
diff -ruN a/rtl/mts_top_cfg_write.sv b/rtl/mts_top_cfg_write.sv
--- a/rtl/mts_top_cfg_write.sv	2026-12-24 02:19:00.848938807 +0000
+++ b/rtl/mts_top_cfg_write.sv	2026-12-24 02:19:00.852657708 +0000
@@ -1,26 +1,30 @@
 // Core-side configuration writer. A new snapshot opens every partition's root gate,
 // and once the gates have been open for two cycles it writes the channel enables
-// (cfg_addr 0) and then the correlator scale (cfg_addr 1) to all four partitions, keeps
-// the gates open two more cycles and returns to idle. The readout shift goes into a
-// shadow that the sequencer applies at the next firing-0 start, like the partitions do.
+// (cfg_addr 0), the correlator scale (cfg_addr 1) and then each channel's coefficient
+// (cfg_addr 0x10 + c) to all four partitions, keeps the gates open two more cycles and
+// returns to idle. The coefficients are read straight from the crossing's snapshot. The
+// readout shift goes into a shadow that the sequencer applies at the next firing-0
+// start, like the partitions do.
 module mts_top_cfg_write #(
   parameter int CHANNELS = 8
 ) (
-  input  logic             clk,
-  input  logic             rst_n,
-  input  logic             cfg_new,
-  input  logic [1:0]       corr_scale,
-  input  logic [1:0]       readout_shift,
-  input  logic [31:0]      chan_en,
-  input  logic             gate_ready,
-  output logic             idle,
-  output logic             window,
-  output logic             writing,
-  output logic             waiting,
-  output logic             we,
-  output logic [5:0]       addr,
-  output logic [3:0][31:0] wdata,
-  output logic [1:0]       shift_next
+  input  logic              clk,
+  input  logic              rst_n,
+  input  logic              cfg_new,
+  input  logic [1:0]        corr_scale,
+  input  logic [1:0]        readout_shift,
+  input  logic [31:0]       chan_en,
+  input  logic [31:0][19:0] coefficient,
+  input  logic              gate_ready,
+  output logic              idle,
+  output logic              done,
+  output logic              window,
+  output logic              writing,
+  output logic              waiting,
+  output logic              we,
+  output logic [5:0]        addr,
+  output logic [3:0][31:0]  wdata,
+  output logic [1:0]        shift_next
 );
 
   typedef enum logic [2:0] {
@@ -28,25 +32,39 @@
     OPEN,
     ENABLES,
     SCALE,
+    COEFFICIENTS,
     TAIL,
     LAST
   } state_t;
 
-  state_t state_q;
-  state_t state_next;
+  state_t     state_q;
+  state_t     state_next;
+  logic [2:0] channel_q;
+  logic [2:0] channel_next;
+  logic       last_channel;
+
+  assign last_channel = channel_q == 3'(CHANNELS - 1);
 
   always_comb begin
     state_next = state_q;
     case (state_q)
-      IDLE:    if (cfg_new) state_next = OPEN;
-      OPEN:    if (gate_ready) state_next = ENABLES;
-      ENABLES: state_next = SCALE;
-      SCALE:   state_next = TAIL;
-      TAIL:    state_next = LAST;
-      default: state_next = IDLE;
+      IDLE:         if (cfg_new) state_next = OPEN;
+      OPEN:         if (gate_ready) state_next = ENABLES;
+      ENABLES:      state_next = SCALE;
+      SCALE:        state_next = COEFFICIENTS;
+      COEFFICIENTS: if (last_channel) state_next = TAIL;
+      TAIL:         state_next = LAST;
+      default:      state_next = IDLE;
     endcase
   end
 
+  // channel of the coefficient written in the next cycle
+  assign channel_next = state_q == COEFFICIENTS ? channel_q + 3'd1 : 3'd0;
+
+  always_ff @(posedge clk) begin
+    channel_q <= channel_next;
+  end
+
   // After a core reset the sequencer holds strobes until the first snapshot is written.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -54,7 +72,7 @@
       waiting <= 1'b1;
     end else begin
       state_q <= state_next;
-      if (state_q == SCALE) waiting <= 1'b0;
+      if (state_q == COEFFICIENTS && last_channel) waiting <= 1'b0;
     end
   end
 
@@ -63,21 +81,25 @@
   end
 
   assign idle   = state_q == IDLE;
+  assign done   = state_q == LAST;
   assign window = state_q != IDLE;
 
   // The write goes to all four partitions' register stages across the die, so it is
   // decoded from the next state into registers and crosses as plain wires.
-  logic            we_q;
-  logic            scale_q;
-  logic [3:0][7:0] data_q;
+  logic             we_q;
+  logic             coefficient_q;
+  logic [2:0]       index_q;
+  logic [3:0][19:0] data_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      we_q    <= 1'b0;
-      scale_q <= 1'b0;
+      we_q          <= 1'b0;
+      coefficient_q <= 1'b0;
+      index_q       <= 3'd0;
     end else begin
-      we_q    <= state_next == ENABLES || state_next == SCALE;
-      scale_q <= state_next == SCALE;
+      we_q          <= state_next == ENABLES || state_next == SCALE || state_next == COEFFICIENTS;
+      coefficient_q <= state_next == COEFFICIENTS;
+      index_q       <= state_next == COEFFICIENTS ? channel_next : {2'd0, state_next == SCALE};
     end
   end
 
@@ -86,21 +108,23 @@
   // the gates therefore counts as writing too.
   assign writing = we_q | (state_q == OPEN);
   assign we      = we_q;
-  assign addr    = {5'd0, scale_q};
+  assign addr    = {1'b0, coefficient_q, 1'b0, index_q};
 
-  // write data
+  // Write data, a in [9:0] and b in [25:16] for a coefficient. The snapshot is sampled
+  // only while a coefficient is due, when the handshake holds it still.
   for (genvar p = 0; p < 4; p++) begin : g_wdata
     logic [7:0] enables;
 
     assign enables = chan_en[8 * p +: 8] & 8'((1 << CHANNELS) - 1);
 
     always_ff @(posedge clk) begin
-      data_q[p] <= state_next == ENABLES ? enables
-                 : state_next == SCALE   ? {6'd0, corr_scale}
-                 : 8'd0;
+      data_q[p] <= state_next == ENABLES      ? {12'd0, enables}
+                 : state_next == SCALE        ? {18'd0, corr_scale}
+                 : state_next == COEFFICIENTS ? coefficient[8 * p + int'(channel_next)]
+                 : 20'd0;
     end
 
-    assign wdata[p] = {24'd0, data_q[p]};
+    assign wdata[p] = {6'd0, data_q[p][19:10], 6'd0, data_q[p][9:0]};
   end
 
 endmodule
diff -ruN a/rtl/mts_top_cfg_xing.sv b/rtl/mts_top_cfg_xing.sv
--- a/rtl/mts_top_cfg_xing.sv	2026-12-24 02:19:00.848993359 +0000
+++ b/rtl/mts_top_cfg_xing.sv	2026-12-24 02:19:00.853027380 +0000
@@ -1,34 +1,42 @@
 // Configuration and command crossing from pclk to clk, each a four-phase handshake.
-// The APB side holds a snapshot of CTRL and CHAN_EN (or the CMD bits) while its request
-// is up, and the core side copies it once the synchronized request arrives, then
-// acknowledges. A snapshot is sent after every write, after the APB reset and whenever
+// The APB side holds a snapshot of CTRL, CHAN_EN and the COEF words (or the CMD bits)
+// while its request is up. Once the synchronized request arrives, the core side copies
+// CTRL and CHAN_EN and starts the configuration writer, which reads the coefficients
+// straight from the snapshot, and it acknowledges when the writer has finished. A
+// snapshot is sent after every write that asks for one, after the APB reset and whenever
 // the core side asks for one. Only the request and acknowledge bits are synchronized.
-// The core reset abandons a command exchange on both sides, and each fall of rst_n drops
-// every command written before it.
+// Only the core reset abandons an exchange, on both sides, and each fall of rst_n drops
+// every command written before it. The APB reset leaves a request in flight to finish, so the
+// snapshot under it stays still until it is acknowledged.
+// core_rst_pclk_n covers the whole core reset on the APB side, and core_rst_n releases
+// only after the APB side has seen it.
 module mts_top_cfg_xing (
-  input  logic        pclk,
-  input  logic        apb_rst_n,
-  input  logic        core_rst_pclk_n,
-  input  logic        rst_sync_pclk_n,
-  input  logic        rst_level_pclk,
-  input  logic [1:0]  corr_scale,
-  input  logic [1:0]  readout_shift,
-  input  logic [31:0] chan_en,
-  input  logic        cfg_written,
-  input  logic [1:0]  cmd_written,
-  output logic        cfg_busy,
-  output logic [1:0]  cmd_busy,
-  input  logic        clk,
-  input  logic        core_rst_n,
-  input  logic        cmd_rst_n,
-  input  logic        cfg_want,
-  input  logic        cfg_idle,
-  output logic        cfg_new,
-  output logic [1:0]  core_corr_scale,
-  output logic [1:0]  core_readout_shift,
-  output logic [31:0] core_chan_en,
-  output logic        cmd_realign,
-  output logic        cmd_clear
+  input  logic              pclk,
+  input  logic              apb_rst_n,
+  input  logic              core_rst_pclk_n,
+  input  logic              rst_sync_pclk_n,
+  input  logic              rst_level_pclk,
+  input  logic              scan_en,
+  input  logic [1:0]        corr_scale,
+  input  logic [1:0]        readout_shift,
+  input  logic [31:0]       chan_en,
+  input  logic [31:0][19:0] coefficient,
+  input  logic              cfg_written,
+  input  logic [1:0]        cmd_written,
+  output logic              cfg_busy,
+  output logic [1:0]        cmd_busy,
+  input  logic              clk,
+  input  logic              core_rst_n,
+  input  logic              cfg_want,
+  input  logic              cfg_idle,
+  input  logic              cfg_done,
+  output logic              cfg_new,
+  output logic [1:0]        core_corr_scale,
+  output logic [1:0]        core_readout_shift,
+  output logic [31:0]       core_chan_en,
+  output logic [31:0][19:0] core_coefficient,
+  output logic              cmd_realign,
+  output logic              cmd_clear
 );
 
   // synchronizers
@@ -51,7 +59,7 @@
 
   mts_sync u_cfg_ack_sync (
     .clk   (pclk),
-    .rst_n (apb_rst_n),
+    .rst_n (core_rst_pclk_n),
     .d     (cfg_ack_q),
     .q     (cfg_ack_sync)
   );
@@ -65,7 +73,7 @@
 
   mts_sync u_cmd_req_sync (
     .clk   (clk),
-    .rst_n (cmd_rst_n),
+    .rst_n (core_rst_n),
     .d     (cmd_req_q),
     .q     (cmd_req_sync)
   );
@@ -78,50 +86,65 @@
   );
 
   // configuration, APB side
-  logic        cfg_pending_q;
-  logic        cfg_send;
-  logic [35:0] cfg_hold_q;
+  logic         cfg_pending_q;
+  logic         cfg_send;
+  logic [675:0] cfg_hold_q;
 
-  assign cfg_send = apb_rst_n & ~cfg_req_q & ~cfg_ack_sync & (cfg_pending_q | cfg_want_sync);
+  assign cfg_send = apb_rst_n & core_rst_pclk_n & ~cfg_req_q & ~cfg_ack_sync
+                  & (cfg_pending_q | cfg_want_sync);
 
+  // Either reset asks for an exchange, so CONFIG_BUSY stays up from a core reset until the
+  // exchange after it has ended.
   always_ff @(posedge pclk) begin
-    if (!apb_rst_n) begin
-      cfg_pending_q <= 1'b1;
-      cfg_req_q     <= 1'b0;
-    end else begin
-      cfg_pending_q <= cfg_written | (cfg_pending_q & ~cfg_send);
-      if (cfg_send)          cfg_req_q <= 1'b1;
-      else if (cfg_ack_sync) cfg_req_q <= 1'b0;
-    end
+    if (!apb_rst_n || !core_rst_pclk_n) cfg_pending_q <= 1'b1;
+    else                                cfg_pending_q <= cfg_written | (cfg_pending_q & ~cfg_send);
   end
 
-  // The snapshot has no reset, so an APB reset never disturbs it while the core side
-  // may still be copying it.
   always_ff @(posedge pclk) begin
-    if (cfg_send) cfg_hold_q <= {readout_shift, corr_scale, chan_en};
+    if (!core_rst_pclk_n)  cfg_req_q <= 1'b0;
+    else if (cfg_send)     cfg_req_q <= 1'b1;
+    else if (cfg_ack_sync) cfg_req_q <= 1'b0;
+  end
+
+  // The snapshot has no reset and loads only with a new request.
+  logic snapshot_clk;
+
+  mts_icg u_snapshot_gate (
+    .clk         (pclk),
+    .enable      (cfg_send),
+    .test_enable (scan_en),
+    .gated_clk   (snapshot_clk)
+  );
+
+  always_ff @(posedge snapshot_clk) begin
+    cfg_hold_q <= {coefficient, readout_shift, corr_scale, chan_en};
   end
 
   assign cfg_busy = cfg_pending_q | cfg_want_sync | cfg_req_q | cfg_ack_sync;
 
-  // configuration, core side
+  // Configuration, core side. The writer leaves idle one cycle after the capture and the
+  // acknowledge rises only once it has finished, so cfg_new keeps the capture from
+  // repeating in between. A request withdrawn meanwhile gets no acknowledge.
   logic cfg_capture;
 
-  assign cfg_capture = cfg_req_sync & ~cfg_ack_q & cfg_idle;
+  assign cfg_capture = cfg_req_sync & ~cfg_ack_q & ~cfg_new & cfg_idle;
 
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
       cfg_ack_q <= 1'b0;
       cfg_new   <= 1'b0;
     end else begin
-      cfg_ack_q <= cfg_ack_q ? cfg_req_sync : cfg_capture;
+      cfg_ack_q <= cfg_req_sync & (cfg_ack_q | cfg_done);
       cfg_new   <= cfg_capture;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (cfg_capture) {core_readout_shift, core_corr_scale, core_chan_en} <= cfg_hold_q;
+    if (cfg_capture) {core_readout_shift, core_corr_scale, core_chan_en} <= cfg_hold_q[35:0];
   end
 
+  assign core_coefficient = cfg_hold_q[675:36];
+
   // commands, APB side
   logic [1:0] cmd_pending_q;
   logic [1:0] cmd_new_q;
@@ -164,9 +187,9 @@
   end
 
   always_ff @(posedge pclk) begin
-    if (!apb_rst_n || !core_rst_pclk_n) cmd_req_q <= 1'b0;
-    else if (cmd_send)                  cmd_req_q <= 1'b1;
-    else if (cmd_ack_sync)              cmd_req_q <= 1'b0;
+    if (!core_rst_pclk_n)  cmd_req_q <= 1'b0;
+    else if (cmd_send)     cmd_req_q <= 1'b1;
+    else if (cmd_ack_sync) cmd_req_q <= 1'b0;
   end
 
   always_ff @(posedge pclk) begin
@@ -182,7 +205,7 @@
   assign cmd_capture = cmd_req_sync & ~cmd_ack_q;
 
   always_ff @(posedge clk) begin
-    if (!cmd_rst_n) begin
+    if (!core_rst_n) begin
       cmd_ack_q   <= 1'b0;
       cmd_realign <= 1'b0;
       cmd_clear   <= 1'b0;
diff -ruN a/rtl/mts_top_reset.sv b/rtl/mts_top_reset.sv
--- a/rtl/mts_top_reset.sv	2026-12-24 02:19:00.849175109 +0000
+++ b/rtl/mts_top_reset.sv	2026-12-24 02:19:00.853066854 +0000
@@ -20,7 +20,7 @@
   output logic       core_rst_pclk_n,
   output logic       rst_sync_pclk_n,
   output logic       rst_level_pclk,
-  output logic       cmd_rst_n
+  output logic       cfg_rst_n
 );
 
   // synchronizers
@@ -97,10 +97,13 @@
   assign collect_rst_n  = collect_q;
   assign link_rst_n     = link_q;
 
-  // The APB side's copy of the core reset is cleared at once by rst_n and released only
-  // after core_out_n, which rises with the sequencer's stage, so it covers the whole core
-  // reset however short rst_n is. The core side of the commands stays in reset until it
-  // has seen the copy released, so it never acts on a request that the APB side drops.
+  // Only the core reset abandons a configuration or command exchange, and it clears both
+  // sides of the handshake. The APB side's copy is cleared at once by rst_n and released
+  // only after core_out_n, which rises with the sequencer's stage, once the reset has
+  // reached the core side of the exchange. So the copy covers the whole core reset
+  // however short rst_n is, and the APB side never sees an acknowledge from before it.
+  // The core side stays in reset until it has seen the copy released, so it never acts
+  // on a request that the APB side then drops.
   logic core_out_n;
   logic release_q;
 
@@ -125,6 +128,6 @@
     .q     (release_q)
   );
 
-  assign cmd_rst_n = seq_q & release_q;
+  assign cfg_rst_n = seq_q & release_q;
 
 endmodule
diff -ruN a/rtl/mts_top_status_xing.sv b/rtl/mts_top_status_xing.sv
--- a/rtl/mts_top_status_xing.sv	2026-12-24 02:19:00.849379742 +0000
+++ b/rtl/mts_top_status_xing.sv	2026-12-24 02:19:00.852787190 +0000
@@ -1,9 +1,10 @@
 // Status crossing from clk to pclk. The core side takes a snapshot of its status and
 // counters and raises a request, the APB side copies it into its mirror and
 // acknowledges, and the core side starts the next round once the acknowledge has
-// dropped, so the mirror is refreshed every few hundred nanoseconds. After a core reset
-// the core side waits 128 cycles before its first snapshot, so that a copy the APB side
-// may still be making from the previous request finds the held data unchanged.
+// dropped, so the mirror is refreshed every few hundred nanoseconds. A core reset clears
+// both sides of the handshake: the APB side at once through core_rst_pclk_n, and the core
+// side, whose core_rst_n releases only after the APB side has seen the reset, so a copy
+// in progress never meets a new snapshot.
 module mts_top_status_xing #(
   parameter int WIDTH = 77
 ) (
@@ -13,6 +14,7 @@
   input  logic             scan_en,
   input  logic             pclk,
   input  logic             apb_rst_n,
+  input  logic             core_rst_pclk_n,
   output logic [WIDTH-1:0] mirror
 );
 
@@ -20,10 +22,13 @@
   logic ack_q;
   logic req_sync;
   logic ack_sync;
+  logic apb_side_rst_n;
+
+  assign apb_side_rst_n = apb_rst_n & core_rst_pclk_n;
 
   mts_sync u_req_sync (
     .clk   (pclk),
-    .rst_n (apb_rst_n),
+    .rst_n (apb_side_rst_n),
     .d     (req_q),
     .q     (req_sync)
   );
@@ -36,22 +41,16 @@
   );
 
   // core side
-  logic [6:0]       settle_q;
-  logic             settled;
   logic             load_q;
   logic             hold_clk;
   logic [WIDTH-1:0] hold_q;
 
-  assign settled = &settle_q;
-
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
-      settle_q <= '0;
-      load_q   <= 1'b0;
-      req_q    <= 1'b0;
+      load_q <= 1'b0;
+      req_q  <= 1'b0;
     end else begin
-      settle_q <= settle_q + 7'(!settled);
-      load_q   <= settled & ~req_q & ~ack_sync & ~load_q;
+      load_q <= ~req_q & ~ack_sync & ~load_q;
       if (load_q)        req_q <= 1'b1;
       else if (ack_sync) req_q <= 1'b0;
     end
@@ -74,13 +73,13 @@
   assign capture = req_sync & ~ack_q;
 
   always_ff @(posedge pclk) begin
-    if (!apb_rst_n) begin
-      ack_q  <= 1'b0;
-      mirror <= '0;
-    end else begin
-      ack_q <= req_sync;
-      if (capture) mirror <= hold_q;
-    end
+    if (!apb_side_rst_n) ack_q <= 1'b0;
+    else                 ack_q <= req_sync;
+  end
+
+  always_ff @(posedge pclk) begin
+    if (!apb_rst_n)   mirror <= '0;
+    else if (capture) mirror <= hold_q;
   end
 
 endmodule
diff -ruN a/rtl/troilite_mts.sv b/rtl/troilite_mts.sv
--- a/rtl/troilite_mts.sv	2026-12-24 02:19:00.849428013 +0000
+++ b/rtl/troilite_mts.sv	2026-12-24 02:19:00.852917905 +0000
@@ -66,11 +66,11 @@
   logic       datapath_rst_n;
   logic [3:0] collect_rst_n;
   logic       link_rst_n;
+  logic       apb_rst_n;
   logic       core_rst_pclk_n;
   logic       rst_sync_pclk_n;
   logic       rst_level_pclk;
-  logic       cmd_rst_n;
-  logic       apb_rst_n;
+  logic       cfg_rst_n;
 
   mts_top_reset u_reset (
     .clk               (clk),
@@ -88,23 +88,25 @@
     .core_rst_pclk_n   (core_rst_pclk_n),
     .rst_sync_pclk_n   (rst_sync_pclk_n),
     .rst_level_pclk    (rst_level_pclk),
-    .cmd_rst_n         (cmd_rst_n)
+    .cfg_rst_n         (cfg_rst_n)
   );
 
   // APB registers
-  logic [1:0]      corr_scale;
-  logic [1:0]      readout_shift;
-  logic [31:0]     chan_en;
-  logic            cfg_written;
-  logic [1:0]      cmd_written;
-  logic            cfg_busy;
-  logic [1:0]      cmd_busy;
-  logic [76:0]     status;
-  logic [76:0]     mirror;
+  logic [1:0]        corr_scale;
+  logic [1:0]        readout_shift;
+  logic [31:0]       chan_en;
+  logic [31:0][19:0] coefficient;
+  logic              cfg_written;
+  logic [1:0]        cmd_written;
+  logic              cfg_busy;
+  logic [1:0]        cmd_busy;
+  logic [76:0]       status;
+  logic [76:0]       mirror;
 
   mts_top_apb u_apb (
     .pclk          (pclk),
     .rst_n         (apb_rst_n),
+    .scan_en       (scan_en),
     .apb_sel       (apb_sel),
     .apb_enable    (apb_enable),
     .apb_write     (apb_write),
@@ -116,6 +118,7 @@
     .corr_scale    (corr_scale),
     .readout_shift (readout_shift),
     .chan_en       (chan_en),
+    .coefficient   (coefficient),
     .cfg_written   (cfg_written),
     .cmd_written   (cmd_written),
     .cfg_busy      (cfg_busy),
@@ -131,14 +134,16 @@
   );
 
   // configuration and command crossing
-  logic        cfg_want;
-  logic        cfg_idle;
-  logic        cfg_new;
-  logic [1:0]  core_corr_scale;
-  logic [1:0]  core_readout_shift;
-  logic [31:0] core_chan_en;
-  logic        cmd_realign;
-  logic        cmd_clear;
+  logic              cfg_want;
+  logic              cfg_idle;
+  logic              cfg_done;
+  logic              cfg_new;
+  logic [1:0]        core_corr_scale;
+  logic [1:0]        core_readout_shift;
+  logic [31:0]       core_chan_en;
+  logic [31:0][19:0] core_coefficient;
+  logic              cmd_realign;
+  logic              cmd_clear;
 
   mts_top_cfg_xing u_cfg_xing (
     .pclk               (pclk),
@@ -146,22 +151,25 @@
     .core_rst_pclk_n    (core_rst_pclk_n),
     .rst_sync_pclk_n    (rst_sync_pclk_n),
     .rst_level_pclk     (rst_level_pclk),
+    .scan_en            (scan_en),
     .corr_scale         (corr_scale),
     .readout_shift      (readout_shift),
     .chan_en            (chan_en),
+    .coefficient        (coefficient),
     .cfg_written        (cfg_written),
     .cmd_written        (cmd_written),
     .cfg_busy           (cfg_busy),
     .cmd_busy           (cmd_busy),
     .clk                (clk),
-    .core_rst_n         (seq_rst_n),
-    .cmd_rst_n          (cmd_rst_n),
+    .core_rst_n         (cfg_rst_n),
     .cfg_want           (cfg_want),
     .cfg_idle           (cfg_idle),
+    .cfg_done           (cfg_done),
     .cfg_new            (cfg_new),
     .core_corr_scale    (core_corr_scale),
     .core_readout_shift (core_readout_shift),
     .core_chan_en       (core_chan_en),
+    .core_coefficient   (core_coefficient),
     .cmd_realign        (cmd_realign),
     .cmd_clear          (cmd_clear)
   );
@@ -179,13 +187,15 @@
     .CHANNELS (CHANNELS)
   ) u_cfg_write (
     .clk           (clk),
-    .rst_n         (seq_rst_n),
+    .rst_n         (cfg_rst_n),
     .cfg_new       (cfg_new),
     .corr_scale    (core_corr_scale),
     .readout_shift (core_readout_shift),
     .chan_en       (core_chan_en),
+    .coefficient   (core_coefficient),
     .gate_ready    (gate_ready),
     .idle          (cfg_idle),
+    .done          (cfg_done),
     .window        (cfg_window),
     .writing       (cfg_writing),
     .waiting       (cfg_want),
@@ -252,13 +262,14 @@
   mts_top_status_xing #(
     .WIDTH (77)
   ) u_status_xing (
-    .clk        (clk),
-    .core_rst_n (seq_rst_n),
-    .status     (status),
-    .scan_en    (scan_en),
-    .pclk       (pclk),
-    .apb_rst_n  (apb_rst_n),
-    .mirror     (mirror)
+    .clk             (clk),
+    .core_rst_n      (cfg_rst_n),
+    .status          (status),
+    .scan_en         (scan_en),
+    .pclk            (pclk),
+    .apb_rst_n       (apb_rst_n),
+    .core_rst_pclk_n (core_rst_pclk_n),
+    .mirror          (mirror)
   );
 
   // Sample streams. Valid and ready are cut by the stream's own reset synchronizer, so
