--- a/rtl/quena_rcs.sv
+++ b/rtl/quena_rcs.sv
@@ -57,6 +57,7 @@
   logic [7:0]                           grant_port_select;
   logic [2:0]                           grant_port;
   logic [2:0]                           grant_class;
+  logic                                 grant_conforming;
   logic                                 grant_idle;
   logic [NUM_BUCKETS-1:0]               debit;
 
@@ -77,6 +78,7 @@
   logic [NUM_BUCKETS-1:0]               cfg_enable;
   logic [NUM_BUCKETS-1:0]               depth_write;
   logic [7:0]                           cfg_excess_enable;
+  logic                                 cfg_mark_excess;
 
   logic                                 req;
   logic                                 req_write;
@@ -160,6 +162,7 @@
     .grant_port_select (grant_port_select),
     .grant_port        (grant_port),
     .grant_class       (grant_class),
+    .grant_conforming  (grant_conforming),
     .grant_idle        (grant_idle),
     .debit             (debit)
   );
@@ -212,6 +215,8 @@
     .grant_port_select (grant_port_select),
     .grant_port        (grant_port),
     .grant_class       (grant_class),
+    .grant_conforming  (grant_conforming),
+    .mark_excess       (cfg_mark_excess),
     .ms_valid          (ms_valid),
     .ms_desc           (ms_desc),
     .ms_recirc         (ms_recirc),
@@ -240,6 +245,7 @@
     .cfg_enable        (cfg_enable),
     .depth_write       (depth_write),
     .cfg_excess_enable (cfg_excess_enable),
+    .cfg_mark_excess   (cfg_mark_excess),
     .sweep_done        (sweep_done),
     .bucket_tokens     (bucket_tokens),
     .bucket_scheduled  (bucket_scheduled),
--- a/rtl/rcs_arbiter.sv
+++ b/rtl/rcs_arbiter.sv
@@ -18,6 +18,7 @@
   output logic [7:0]                    grant_port_select,
   output logic [2:0]                    grant_port,
   output logic [2:0]                    grant_class,
+  output logic                          grant_conforming,
   output logic                          grant_idle,
   output logic [NUM_BUCKETS-1:0]        debit
 );
@@ -50,7 +51,6 @@
   logic [7:0][NUM_CLASSES-1:0]  grant;
   logic [NUM_BUCKETS-1:0]       debit_now;
 
-  logic                         grant_conforming;
   logic [7:0][NUM_CLASSES-1:0]  grant_matrix;
   logic                         grant_decided;
   logic [NUM_CLASSES-1:0]       grant_class_select;
--- a/rtl/rcs_output.sv
+++ b/rtl/rcs_output.sv
@@ -12,6 +12,8 @@
   input  logic [7:0]                          grant_port_select,
   input  logic [2:0]                          grant_port,
   input  logic [2:0]                          grant_class,
+  input  logic                                grant_conforming,
+  input  logic                                mark_excess,
 
   output logic                                ms_valid,
   output logic [127:0]                        ms_desc,
@@ -65,7 +67,8 @@
       ms_class <= '0;
     end else begin
       ms_valid <= grant_fp || recirculated;
-      ms_desc[127:64] <= fp_desc[127:64] & {64{grant_fp}};
+      ms_desc[127:65] <= fp_desc[127:65] & {63{grant_fp}};
+      ms_desc[64] <= (fp_desc[64] & grant_fp) | (mark_excess & recirculated & !grant_conforming);
       ms_desc[63:0] <= (fp_desc[63:0] & {64{grant_fp}}) | recirculated_desc;
       ms_recirc <= recirculated;
       ms_port <= grant_port;
--- a/rtl/rcs_regs.sv
+++ b/rtl/rcs_regs.sv
@@ -21,6 +21,7 @@
   output logic [NUM_BUCKETS-1:0]                 cfg_enable,
   output logic [NUM_BUCKETS-1:0]                 depth_write,
   output logic [7:0]                             cfg_excess_enable,
+  output logic                                   cfg_mark_excess,
 
   input  logic                                   sweep_done,
   input  logic [NUM_BUCKETS-1:0][15:0]           bucket_tokens,
@@ -38,7 +39,8 @@
 
   localparam int NUM_COUNTERS = 18 + 8 * NUM_CLASSES;
   localparam int MIN_INTERVAL = 80;
-  localparam logic [31:0] INFO = {16'b0, 8'(NUM_BUCKETS), 4'b0, 4'(NUM_CLASSES)};
+  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [31:0] INFO = {12'b0, REVISION, 8'(NUM_BUCKETS), 4'b0, 4'(NUM_CLASSES)};
 
   typedef enum logic [1:0] {
     IDLE,
@@ -274,13 +276,16 @@
     if (rst) begin
       cfg_enable <= '0;
       cfg_excess_enable <= '0;
+      cfg_mark_excess <= 1'b0;
     end else begin
       for (int b = 0; b < NUM_BUCKETS; b++) begin
         if (write_now && access_page == 4'h3 && access_index == 6'(b))
           cfg_enable[b] <= access_data[0];
       end
-      if (write_now && access_page == 4'h4)
+      if (write_now && access_page == 4'h4) begin
         cfg_excess_enable <= access_data[7:0];
+        cfg_mark_excess <= access_data[8];
+      end
     end
   end
 
@@ -334,7 +339,7 @@
 
   always_comb begin
     case (access_index)
-      6'd0: misc_read = {24'b0, cfg_excess_enable};
+      6'd0: misc_read = {23'b0, cfg_mark_excess, cfg_excess_enable};
       6'd1: misc_read = INFO;
       6'd32: misc_read = counter[0];
       6'd41: misc_read = counter[1];
