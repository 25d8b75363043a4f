diff --git a/rtl/amaryllis_core.sv b/rtl/amaryllis_core.sv
index 17d6455..cf76761 100644
--- a/rtl/amaryllis_core.sv
+++ b/rtl/amaryllis_core.sv
@@ -137,6 +137,7 @@ module amaryllis_core
   logic [7:0]  rx_hfn;
   logic [11:0] rx_bfn;
   logic        rx_code_error;
+  logic        dl_burst_mute;
 
   // Transmit link
   logic        tx_bf_start;
@@ -564,6 +565,8 @@ module amaryllis_core
     .rx_word_index (rx_word_index),
     .rx_hf_start   (rx_hf_start),
     .rx_hf_sync    (rx_hf_sync),
+    .rx_code_error (rx_code_error),
+    .burst_mute    (dl_burst_mute),
     .dl_iq_data    (dl_iq_data),
     .dl_iq_valid   (dl_iq_valid),
     .dl_iq_frame   (dl_iq_frame),
@@ -652,6 +655,7 @@ module amaryllis_core
     .rx_los            (phy_rx_los),
     .rx_enable         (phy_rx_enable),
     .rx_hf_sync        (rx_hf_sync),
+    .rx_hf_start       (rx_hf_start),
     .rx_code_error     (rx_code_error),
     .rx_l1_valid       (rx_l1_valid),
     .rx_l1_inband      (rx_l1_inband),
@@ -664,6 +668,7 @@ module amaryllis_core
     .received_l1       (received_l1),
     .tx_l1_bits        (tx_l1_bits),
     .alarm             (alarm),
+    .burst_mute        (dl_burst_mute),
     .irq_los           (irq_los),
     .irq_lof           (irq_lof),
     .irq_rai           (irq_rai),
diff --git a/rtl/iq_downlink.sv b/rtl/iq_downlink.sv
index b8732a1..833c7bc 100644
--- a/rtl/iq_downlink.sv
+++ b/rtl/iq_downlink.sv
@@ -6,6 +6,9 @@
 // toggle flop, so the latency is the same at every link-up. The forwarded
 // clock runs on through a link datapath reset (rst_n, SOFT_RESET[1]), which
 // clears the outputs where it falls, so that reset never cuts a pulse short.
+// Release 1.1: a word with a code error flagged on one of its codes leaves
+// with data 0 in its usual slot (word mute), and while the alarm unit's burst
+// mute is on every slot leaves with valid, frame and data 0.
 module iq_downlink (
   input  logic        clk,
   input  logic        rst_host_n,
@@ -16,6 +19,8 @@ module iq_downlink (
   input  logic [3:0]  rx_word_index,
   input  logic        rx_hf_start,
   input  logic        rx_hf_sync,
+  input  logic        rx_code_error,
+  input  logic        burst_mute,
 
   output logic [15:0] dl_iq_data,
   output logic        dl_iq_valid,
@@ -27,6 +32,7 @@ module iq_downlink (
   logic load;
   logic out_gclk;
   logic word_ok;
+  logic word_error_q;
 
   // Forwarded clock
   // A wrong phase at a hyperframe start is corrected by holding dl_iq_clk
@@ -51,7 +57,19 @@ module iq_downlink (
   // In a link datapath reset word_ok is 0, so they clear where dl_iq_clk
   // next falls.
   assign load = dl_iq_clk & ~rx_hf_start;
-  assign word_ok = phased_q & rx_hf_sync & (rx_word_index != 4'd0);
+  assign word_ok = phased_q & rx_hf_sync & (rx_word_index != 4'd0) & ~burst_mute;
+
+  // Word mute
+  // rx_code_error follows each code by one cycle, so the code errors of the
+  // word that the output registers load next arrive in the two cycles since
+  // the last load. The flag gathers them and clears at each load.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      word_error_q <= 1'b0;
+    end else begin
+      word_error_q <= rx_code_error | (word_error_q & ~load);
+    end
+  end
 
   clock_gate u_out_gate (
     .clk         (clk),
@@ -66,7 +84,7 @@ module iq_downlink (
       dl_iq_valid <= 1'b0;
       dl_iq_frame <= 1'b0;
     end else begin
-      dl_iq_data <= word_ok ? rx_word : 16'd0;
+      dl_iq_data <= (word_ok & ~word_error_q) ? rx_word : 16'd0;
       dl_iq_valid <= word_ok;
       dl_iq_frame <= word_ok & (rx_word_index == 4'd1);
     end
diff --git a/rtl/irq_ctrl.sv b/rtl/irq_ctrl.sv
index d196d33..8ee807a 100644
--- a/rtl/irq_ctrl.sv
+++ b/rtl/irq_ctrl.sv
@@ -2,6 +2,8 @@
 // Every source is a one-cycle pulse that sets its status bit, and writing one
 // to a bit clears it. When a set and a clear meet in one cycle the set wins, so
 // no event is lost.
+// Release 1.1: once spi_irq_n changes it holds for two cycles, since the
+// board is given two clk_core cycles to read it (a multicycle path).
 module irq_ctrl #(
   parameter int SOURCES = 14
 ) (
@@ -19,6 +21,8 @@ module irq_ctrl #(
   logic [SOURCES-1:0] status_q;
   logic [SOURCES-1:0] status_keep;
   logic               irq_n_q;
+  logic               irq_n_next;
+  logic               irq_n_held_q;
 
   assign status_keep = status_clear ? (status_q & ~status_clear_mask) : status_q;
 
@@ -31,11 +35,20 @@ module irq_ctrl #(
   end
 
   // Interrupt pin
+  // A status bit set and cleared in consecutive cycles would give a pulse one
+  // cycle long. The pin changes at most once in two cycles instead, and
+  // follows the status in the cycle after the hold.
+  assign irq_n_next = ~|(status_q & irq_enable);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       irq_n_q <= 1'b1;
+      irq_n_held_q <= 1'b0;
     end else begin
-      irq_n_q <= ~|(status_q & irq_enable);
+      if (!irq_n_held_q) begin
+        irq_n_q <= irq_n_next;
+      end
+      irq_n_held_q <= ~irq_n_held_q & (irq_n_next != irq_n_q);
     end
   end
 
diff --git a/rtl/l1_alarms.sv b/rtl/l1_alarms.sv
index 96f4f7d..5a674a8 100644
--- a/rtl/l1_alarms.sv
+++ b/rtl/l1_alarms.sv
@@ -2,6 +2,9 @@
 // more code errors in one hyperframe period, local LOF from missing hyperframe
 // sync, and the remote bits from the received Z.130 word. The unit also builds
 // the transmitted L1 bits, the alarm pin and the alarm interrupt pulses.
+// Release 1.1: the 16th code error of a window also starts the downlink burst
+// mute, which ends at the first hyperframe start received after a window with
+// fewer than 16 code errors.
 module l1_alarms (
   input  logic       clk,
   input  logic       rst_n,
@@ -10,6 +13,7 @@ module l1_alarms (
   input  logic       rx_los,
   input  logic       rx_enable,
   input  logic       rx_hf_sync,
+  input  logic       rx_hf_start,
   input  logic       rx_code_error,
 
   // received Z.130 word
@@ -28,6 +32,7 @@ module l1_alarms (
   output logic [4:0] received_l1,
   output logic [4:0] tx_l1_bits,
   output logic       alarm,
+  output logic       burst_mute,
 
   // interrupt pulses
   output logic       irq_los,
@@ -75,6 +80,18 @@ module l1_alarms (
     end
   end
 
+  // Downlink burst mute
+  // error_count[4] is set from the cycle after the 16th code error of the
+  // window until the window ends, and code_los holds whether the last whole
+  // window had 16 or more. Hyperframe sync and the alarms are left alone.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      burst_mute <= 1'b0;
+    end else begin
+      burst_mute <= error_count[4] | (burst_mute & ~(rx_hf_start & ~code_los));
+    end
+  end
+
   // Local alarms
   logic los_next;
   logic lof_next;
