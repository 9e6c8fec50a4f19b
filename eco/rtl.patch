diff -ruN a/rtl/etr.sv b/rtl/etr.sv
--- a/rtl/etr.sv
+++ b/rtl/etr.sv
@@ -263,6 +263,7 @@
   logic [31:0]      tag_errors;
   logic [31:0]      discards;
   logic [31:0]      sat_drops;
+  logic             sat_drop_any;
   logic [15:0]      first_tag;
 
   front u_front (
@@ -281,6 +282,7 @@
     .acq_start  (acq_start),
     .acq_stop   (acq_stop),
     .sat_drop   (sat_drop),
+    .sat_drop_any (sat_drop_any),
     .upd_valid  (upd_valid),
     .upd_addr   (upd_addr),
     .upd_value  (upd_value),
@@ -515,13 +517,14 @@
   logic        acq_latch;
   logic [31:0] csr_rdata;
   logic [23:0] acq_limit;
-  logic [5:0]  irq_enable_next;
+  logic [6:0]  irq_enable_next;
+  logic        irq_enable_sat;
   logic        cmd_write;
   logic [6:0]  cmd;
-  logic [5:0]  irq_clear;
+  logic [6:0]  irq_clear;
   logic [2:0]  skew_write;
   logic [2:0]  state;
-  logic [5:0]  irq_status;
+  logic [6:0]  irq_status;
   logic [24:0] sets_taken;
   logic [15:0] drop_gray_sync;
   logic        rec_abort_sync;
@@ -557,6 +560,7 @@
     .rd_hold         (rd_hold),
     .rec_abort       (rec_abort_sync),
     .irq_status      (irq_status),
+    .irq_enable_sat  (irq_enable_sat),
     .sets_taken      (sets_taken),
     .tag_errors      (tag_errors),
     .discards        (discards),
@@ -582,6 +586,7 @@
     .irq_clear       (irq_clear),
     .skew_write      (skew_write),
     .irq_enable_next (irq_enable_next),
+    .irq_enable_sat  (irq_enable_sat),
     .acq_limit       (acq_limit),
     .irq_status      (irq_status),
     .state           (state),
@@ -596,6 +601,7 @@
     .acq_start       (acq_start),
     .acq_stop        (acq_stop),
     .front_busy      (front_busy),
+    .sat_drop_any    (sat_drop_any),
     .bank_busy       (bank_busy),
     .cmd_search      (cmd_search),
     .cmd_track       (cmd_track),
diff -ruN a/rtl/front.sv b/rtl/front.sv
--- a/rtl/front.sv
+++ b/rtl/front.sv
@@ -14,6 +14,7 @@
   input  logic                    acq_start,
   input  logic                    acq_stop,
   input  logic        [7:0]       sat_drop,
+  output logic                    sat_drop_any,
   output logic        [7:0]       upd_valid,
   output logic        [7:0][8:0]  upd_addr,
   output logic signed [7:0][13:0] upd_value,
@@ -312,6 +313,8 @@
     end
   end
 
+  assign sat_drop_any = sat_drop != '0;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       taken_since_start <= 1'b0;
diff -ruN a/rtl/regs.sv b/rtl/regs.sv
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -19,11 +19,11 @@
   output logic [3:0]        acq_shift,
   output logic [3:0]        track_shift,
   output logic [23:0]       acq_limit,
-  output logic [5:0]        irq_enable_next,
+  output logic [6:0]        irq_enable_next,
 
   output logic              cmd_write,
   output logic [6:0]        cmd,
-  output logic [5:0]        irq_clear,
+  output logic [6:0]        irq_clear,
   output logic [2:0]        skew_write,
   output logic [9:0]        skew_wdata,
 
@@ -37,7 +37,8 @@
   input  logic              smp_hold,
   input  logic              rd_hold,
   input  logic              rec_abort,
-  input  logic [5:0]        irq_status,
+  input  logic [6:0]        irq_status,
+  input  logic              irq_enable_sat,
   input  logic [24:0]       sets_taken,
   input  logic [31:0]       tag_errors,
   input  logic [31:0]       discards,
@@ -91,7 +92,7 @@
   assign write = commit & we;
   assign cmd_write = write & (addr == ADDR_COMMAND);
   assign cmd = wdata[6:0];
-  assign irq_clear = (write & (addr == ADDR_IRQ_STATUS)) ? wdata[5:0] : 6'd0;
+  assign irq_clear = (write & (addr == ADDR_IRQ_STATUS)) ? wdata[6:0] : 7'd0;
   assign skew_write[0] = write & (addr == ADDR_SKEW1);
   assign skew_write[1] = write & (addr == ADDR_SKEW2);
   assign skew_write[2] = write & (addr == ADDR_SKEW3);
@@ -101,7 +102,8 @@
   logic [23:0] acq_sets;
   logic [5:0]  irq_enable;
 
-  assign irq_enable_next = (write & (addr == ADDR_IRQ_ENABLE)) ? wdata[5:0] : irq_enable;
+  // bit 6 is held in the sequencer, on the clock of IRQ_STATUS
+  assign irq_enable_next = (write & (addr == ADDR_IRQ_ENABLE)) ? wdata[6:0] : {irq_enable_sat, irq_enable};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -125,7 +127,7 @@
       if (acq_latch) begin
         acq_limit <= acq_sets;
       end
-      irq_enable <= irq_enable_next;
+      irq_enable <= irq_enable_next[5:0];
     end
   end
 
@@ -158,8 +160,8 @@
         ADDR_CONTROL: rdata = {16'd0, track_shift, acq_shift, 3'd0, track_en, polarity};
         ADDR_ACQ_SETS: rdata = {8'd0, acq_sets};
         ADDR_STATUS: rdata = {16'd0, status};
-        ADDR_IRQ_STATUS: rdata = {26'd0, irq_status};
-        ADDR_IRQ_ENABLE: rdata = {26'd0, irq_enable};
+        ADDR_IRQ_STATUS: rdata = {25'd0, irq_status};
+        ADDR_IRQ_ENABLE: rdata = {25'd0, irq_enable_sat, irq_enable};
         ADDR_LAGS: rdata = 32'(LAGS);
         ADDR_SKEW1: rdata = 32'(skew1);
         ADDR_SKEW2: rdata = 32'(skew2);
diff -ruN a/rtl/seq.sv b/rtl/seq.sv
--- a/rtl/seq.sv
+++ b/rtl/seq.sv
@@ -14,11 +14,12 @@
   input  logic [31:0] csr_rdata,
   input  logic        cmd_write,
   input  logic [6:0]  cmd,
-  input  logic [5:0]  irq_clear,
+  input  logic [6:0]  irq_clear,
   input  logic [2:0]  skew_write,
-  input  logic [5:0]  irq_enable_next,
+  input  logic [6:0]  irq_enable_next,
+  output logic        irq_enable_sat,
   input  logic [23:0] acq_limit,
-  output logic [5:0]  irq_status,
+  output logic [6:0]  irq_status,
   output logic [2:0]  state,
   output logic [24:0] sets_taken,
   input  logic [15:0] drop_gray,
@@ -32,6 +33,7 @@
   output logic        acq_start,
   output logic        acq_stop,
   input  logic        front_busy,
+  input  logic        sat_drop_any,
   input  logic [7:0]  bank_busy,
 
   output logic        cmd_search,
@@ -73,6 +75,7 @@
   localparam int IRQ_SEARCH_DONE = 3;
   localparam int IRQ_READOUT_ABORT = 4;
   localparam int IRQ_CMD_REJECTED = 5;
+  localparam int IRQ_SAT_DROP = 6;
 
   // register handshake
   // The request pin feeds the CSR gate enable directly, so regs captures the
@@ -281,8 +284,9 @@
   end
 
   // interrupts
-  logic [5:0] irq_event;
-  logic [5:0] irq_next;
+  logic [6:0] irq_event;
+  logic [6:0] irq_next;
+  logic       sat_any;
   logic       leaving;
 
   assign leaving = (state != IDLE) & (state_next == IDLE);
@@ -293,17 +297,24 @@
   assign irq_event[IRQ_SEARCH_DONE] = search_done;
   assign irq_event[IRQ_READOUT_ABORT] = abort_now;
   assign irq_event[IRQ_CMD_REJECTED] = cmd_write & ~take_any;
+  // a bank's drop, taken at the edge at which FRONT takes it, so that the bit is set in the cycle in
+  // which SAT_DROPS counts up
+  assign irq_event[IRQ_SAT_DROP] = sat_any & ~acq_start;
 
   assign irq_next = (irq_status & ~irq_clear) | irq_event;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_status <= 6'd0;
+      irq_status <= 7'd0;
+      irq_enable_sat <= 1'b0;
+      sat_any <= 1'b0;
       sts_busy <= 1'b0;
       sts_lock <= 1'b0;
       sts_irq <= 1'b0;
     end else begin
       irq_status <= irq_next;
+      irq_enable_sat <= irq_enable_next[IRQ_SAT_DROP];
+      sat_any <= sat_drop_any;
       sts_busy <= (state_next != IDLE) | (corr_mode == CORR_SEARCH);
       sts_lock <= &lock;
       sts_irq <= |(irq_next & irq_enable_next);
