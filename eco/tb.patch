--- a/tb/quena_rcs_tb.sv
+++ b/tb/quena_rcs_tb.sv
@@ -20,13 +20,16 @@
   localparam logic [11:0] ADDR_GRANTS_FP = 12'h480;
   localparam logic [11:0] ADDR_IDLE = 12'h4A4;
   localparam logic [11:0] ADDR_FP_FILL = 12'h4C0;
-  localparam logic [31:0] INFO_VALUE = 32'(CLASSES) | (32'(BUCKETS) << 8);
+  localparam int REVISION = 1;
+  localparam logic [31:0] INFO_VALUE = 32'(CLASSES) | (32'(BUCKETS) << 8) | (32'(REVISION) << 16);
 
   typedef enum int {
     REG_NONE, REG_INTERVAL, REG_QUANTUM, REG_DEPTH, REG_BUCKET, REG_EXCESS, REG_INFO, REG_CLASS_ERRORS,
     REG_GRANTS_FP, REG_GRANTS_PORT, REG_IDLE, REG_FP_FILL, REG_DROPS, REG_QUEUE_FILL
   } register_kind_t;
 
+  typedef enum int {GRANT_CONFORMING, GRANT_CANNOT_CONFORM, GRANT_STARVED, GRANT_UNKNOWN} grant_kind_t;
+
   typedef struct packed {
     logic [63:0] descriptor;
     logic [31:0] index;
@@ -168,10 +171,29 @@
   logic [15:0] shadow_quantum [BUCKETS];
   logic [7:0] shadow_depth [BUCKETS];
   bit shadow_enable [BUCKETS];
-  logic [7:0] shadow_excess = '0;
+  logic [8:0] shadow_excess = '0;
   int unsigned enable_changed_edge [BUCKETS];
   int config_writes_active = 0;
   int unsigned config_stable_from = 0;
+  bit config_write_counted = 1'b0;
+  int shaper_writes_active = 0;
+  int unsigned shaper_stable_from = 0;
+
+  // excess mark, with the old value allowed until mark_due
+  bit mark_old = 1'b0;
+  bit mark_new = 1'b0;
+  bit mark_writing = 1'b0;
+  bit mark_seen_new = 1'b0;
+  logic [7:0] mark_enable_old = '0;
+  int unsigned mark_due = 0;
+  int unsigned mark_last_old = 0;
+  int unsigned apb_end_edge = 0;
+  int mark_grants [8][2][3];
+  int mark_fp [2][2];
+
+  // buckets enabled from a count of 0, with no change of rate since
+  bit dry [BUCKETS];
+  int unsigned dry_since [BUCKETS];
 
   // token bounds of each bucket
   int unsigned bound_since [BUCKETS];
@@ -333,6 +355,11 @@
     return config_writes_active == 0 && edge_count >= config_stable_from;
   endfunction
 
+  // whether a class can conform does not depend on EXCESS_ENABLE
+  function automatic bit shaper_stable();
+    return shaper_writes_active == 0 && edge_count >= shaper_stable_from;
+  endfunction
+
   function automatic int lag_of(input int bucket);
     return bucket < 8 ? PORT_LAG : CLASS_LAG;
   endfunction
@@ -354,6 +381,12 @@
     return value < 0 ? 0 : value;
   endfunction
 
+  // Refills are counted at the shortest interval, so a quantum of 1 stays below one token for 20,000 cycles.
+  function automatic bit starved(input int bucket);
+    return dry[bucket] && shadow_enable[bucket] &&
+           grant_ceiling(0, int'(shadow_quantum[bucket]), 80, lag_of(bucket), longint'(edge_count - dry_since[bucket])) == 0;
+  endfunction
+
   function automatic void bound_restart(input int bucket, input longint tokens);
     bound_since[bucket] = edge_count;
     bound_tokens[bucket] = tokens;
@@ -404,8 +437,14 @@
       shadow_enable[b] = 1'b0;
       enable_changed_edge[b] = edge_count;
       bound_restart(b, 0);
+      dry[b] = 1'b1;
+      dry_since[b] = edge_count;
     end
-    shadow_excess = 8'd0;
+    shadow_excess = 9'd0;
+    mark_old = 1'b0;
+    mark_new = 1'b0;
+    mark_writing = 1'b0;
+    mark_due = 0;
     count_fp_grants = 0;
     count_idle_low = 0;
     count_idle_high = 0;
@@ -473,6 +512,7 @@
       if (latency > latency_max) latency_max = latency;
       latency_samples++;
     end
+    mark_fp[mark_new][ms_desc[64]]++;
     void'(fp_queue.pop_front());
     void'(fp_accept_edge.pop_front());
     fp_last_out_edge = out_edge;
@@ -480,6 +520,37 @@
     total_fp_grants++;
   endfunction
 
+  // The first grant that shows a new MARK_EXCESS bounds the cycle of the write, so the old value is due out
+  // three cycles after that grant.
+  function automatic void check_mark(input int unsigned out_edge, input int port, input int class_index, input grant_kind_t kind);
+    bit marked;
+    bit settling;
+    marked = ms_desc[64];
+    settling = mark_old != mark_new && out_edge < mark_due;
+    if (kind == GRANT_CONFORMING) begin
+      if (marked) fail($sformatf("conforming grant of port %0d class %0d with ms_desc[64] set", port, class_index));
+    end else if (kind == GRANT_UNKNOWN) begin
+      if (marked && !mark_new && !settling)
+        fail($sformatf("grant of port %0d class %0d with ms_desc[64] set while MARK_EXCESS is clear", port, class_index));
+    end else if (marked == mark_new) begin
+      if (settling) begin
+        mark_seen_new = 1'b1;
+        if (out_edge + 3 < mark_due) mark_due = out_edge + 3;
+      end
+    end else if (settling) begin
+      mark_last_old = out_edge;
+    end else if (mark_old != mark_new) begin
+      fail($sformatf("excess grant of port %0d class %0d with ms_desc[64] %0d, although the write of MARK_EXCESS %0d was due by clk edge %0d",
+                     port, class_index, marked, mark_new, mark_due));
+    end else begin
+      fail($sformatf("excess grant of port %0d class %0d with ms_desc[64] %0d while MARK_EXCESS is %0d",
+                     port, class_index, marked, mark_new));
+    end
+    if (!settling && kind != GRANT_UNKNOWN) mark_grants[port][mark_new][int'(kind)]++;
+    // a class without tokens on a port that the write let into idle slots shows the write done as well
+    if (settling && kind == GRANT_STARVED && !mark_enable_old[port] && out_edge + 3 < mark_due) mark_due = out_edge + 3;
+  endfunction
+
   function automatic void check_rc_output(input int unsigned out_edge);
     int p;
     int c;
@@ -487,11 +558,12 @@
     int size;
     int unsigned held;
     bit conforming;
+    grant_kind_t kind;
     rc_entry_t entry;
     p = int'(ms_port);
     c = int'(ms_class);
-    if (ms_desc[127:64] != 64'd0)
-      fail($sformatf("recirculated descriptor with ms_desc[127:64] = 0x%016h, expected 0", ms_desc[127:64]));
+    if (ms_desc[127:65] != 63'd0)
+      fail($sformatf("recirculated descriptor with ms_desc[127:65] = 0x%016h, expected 0", ms_desc[127:65]));
     if (c >= CLASSES) begin
       fail($sformatf("grant of port %0d with class %0d, which is a class error", p, c));
       return;
@@ -536,6 +608,11 @@
         conforming = 1'b1;
       end
     end
+    kind = GRANT_UNKNOWN;
+    if (conforming) kind = GRANT_CONFORMING;
+    else if (shaper_stable() && never_conform(p, c)) kind = GRANT_CANNOT_CONFORM;
+    else if (shaper_stable() && (starved(p) || starved(class_bucket(p, c)))) kind = GRANT_STARVED;
+    check_mark(out_edge, p, c, kind);
     if (conforming) begin
       bound_grant(p, p, c);
       bound_grant(class_bucket(p, c), p, c);
@@ -864,6 +941,7 @@
     end
     rdata = prdata;
     error = pslverr;
+    apb_end_edge = edge_count;
     if (core_surely_not_ready(apb_start_ps) && !(error && cycles == 1))
       fail($sformatf("APB access to 0x%03h while core-ready was low ended after %0d access cycles with pslverr %0d, expected pslverr in the first",
                      addr, cycles, error));
@@ -877,12 +955,26 @@
     pwdata = 32'($urandom);
   endtask
 
-  task automatic write_started(input logic [11:0] addr);
+  task automatic write_started(input logic [11:0] addr, input logic [31:0] data);
     register_kind_t kind;
     int index;
     int sub;
     decode(addr, kind, index, sub);
-    if (kind == REG_QUANTUM || kind == REG_BUCKET || kind == REG_EXCESS) config_writes_active++;
+    config_write_counted = kind == REG_QUANTUM || kind == REG_BUCKET || (kind == REG_EXCESS && data[7:0] != shadow_excess[7:0]);
+    if (config_write_counted) config_writes_active++;
+    if (kind == REG_QUANTUM || kind == REG_BUCKET) shaper_writes_active++;
+    if (kind == REG_EXCESS && data[8] != mark_new) begin
+      mark_enable_old = shadow_excess[7:0];
+      mark_old = mark_new;
+      mark_new = data[8];
+      mark_writing = 1'b1;
+      mark_seen_new = 1'b0;
+      mark_due = 32'hFFFF_FFFF;
+      mark_last_old = 0;
+    end
+    if ((kind == REG_INTERVAL || kind == REG_QUANTUM) && shadow_enable[index]) dry[index] = 1'b0;
+    if (kind == REG_BUCKET && data[0] && !shadow_enable[index]) dry_since[index] = edge_count;
+    if (kind == REG_BUCKET && !data[0] && shadow_enable[index]) dry[index] = 1'b0;
     if (kind == REG_INTERVAL || kind == REG_QUANTUM) begin
       bound_paused[index] = 1'b1;
       bound_resume[index] = 32'hFFFF_FFFF;
@@ -910,12 +1002,30 @@
           if (shadow_enable[index] != data[0]) enable_changed_edge[index] = edge_count;
           shadow_enable[index] = data[0];
         end
-        REG_EXCESS: shadow_excess = data[7:0];
+        REG_EXCESS: shadow_excess = data[8:0];
         default: ;
       endcase
-    if (kind == REG_QUANTUM || kind == REG_BUCKET || kind == REG_EXCESS) begin
+    if (config_write_counted) begin
       config_writes_active--;
       config_stable_from = edge_count + 4;
+      config_write_counted = 1'b0;
+    end
+    if (kind == REG_QUANTUM || kind == REG_BUCKET) begin
+      shaper_writes_active--;
+      shaper_stable_from = edge_count + 4;
+    end
+    if (kind == REG_EXCESS && mark_writing) begin
+      mark_writing = 1'b0;
+      if (done && data[8] == mark_new) begin
+        if (apb_end_edge + 3 < mark_due) mark_due = apb_end_edge + 3;
+        if (mark_last_old >= mark_due)
+          fail($sformatf("excess grant at clk edge %0d with the old MARK_EXCESS, although the write ended at clk edge %0d",
+                         mark_last_old, apb_end_edge));
+      end else begin
+        if (mark_seen_new) fail("excess grant marked by a MARK_EXCESS value that was never written");
+        mark_new = mark_old;
+        mark_due = 0;
+      end
     end
     if (kind == REG_INTERVAL || kind == REG_QUANTUM) begin
       bound_resume[index] = edge_count + (old_interval > int'(shadow_interval[index]) ? old_interval : int'(shadow_interval[index]))
@@ -932,7 +1042,7 @@
     bit error;
     bit refused;
     refused = write_refused(addr, data);
-    write_started(addr);
+    write_started(addr, data);
     apb_transfer(1'b1, addr, data, unused, error);
     write_ended(addr, data, !error);
     if (error != refused)
@@ -990,7 +1100,7 @@
           fail($sformatf("BUCKET[%0d] reads 0x%08h: disabled for longer than an interval but still scheduled", index, data));
       end
       REG_EXCESS: if (data != 32'(shadow_excess))
-        fail($sformatf("EXCESS_ENABLE reads 0x%08h, expected 0x%02h", data, shadow_excess));
+        fail($sformatf("EXCESS_ENABLE reads 0x%08h, expected 0x%03h", data, shadow_excess));
       REG_INFO: if (data != INFO_VALUE) fail($sformatf("INFO reads 0x%08h, expected 0x%08h", data, INFO_VALUE));
       REG_CLASS_ERRORS: begin low = low_errors[index]; high = high_errors[index]; end
       REG_GRANTS_FP: begin low = low_fp; high = high_fp; end
@@ -1153,7 +1263,11 @@
   endtask
 
   task automatic set_excess(input logic [7:0] value);
-    if (shadow_excess != value) apb_write(ADDR_EXCESS, 32'(value));
+    if (shadow_excess[7:0] != value) apb_write(ADDR_EXCESS, {23'd0, shadow_excess[8], value});
+  endtask
+
+  task automatic set_mark(input bit value);
+    if (shadow_excess[8] != value) apb_write(ADDR_EXCESS, {23'd0, value, shadow_excess[7:0]});
   endtask
 
   // ports at 2.75 tokens and classes at 0.5 per 81 to 104 cycles, within every rule, and with intervals that are no
@@ -1381,6 +1495,55 @@
 
   task automatic test_traffic();
     watchdog_limit = 260000;
+
+    // Excess mark on every port, with half the ports let into idle slots at a time. Class 0 conforms,
+    // class 1 gets a quantum of 1 from a count of 0, so it is granted only as excess, and class 2 is disabled.
+    for (int p = 0; p < 8; p++) begin
+      set_bucket(p, 80, 16'h0400, 8, 1'b1);
+      set_bucket(class_bucket(p, 0), 80, 16'h0100, 2, 1'b1);
+      set_bucket(class_bucket(p, 1), 1023, 16'h0001, 1, 1'b1);
+      for (int c = 0; c < CLASSES; c++) class_fill[p][c] = 3;
+    end
+    fp_rate = 5000;
+    for (int phase = 0; phase < 6; phase++) begin
+      set_excess(phase % 2 == 0 ? 8'h0F : 8'hF0);
+      set_mark(phase / 2 == 1);
+      cycles(700);
+    end
+
+    // marking switched in traffic, mostly in the same write as the ports let into idle slots
+    for (int k = 0; k < 10; k++) begin
+      apb_write(ADDR_EXCESS, k % 2 == 0 ? 32'h0000_01F0 : 32'h0000_000F);
+      cycles(10 + 9 * k);
+    end
+
+    // With class 2 drained and the front panel light, the excess grants after a write of 0x1FF come close
+    // together, all on ports that the write let in.
+    for (int p = 0; p < 8; p++) class_fill[p][2] = 0;
+    set_excess(8'h00);
+    fp_rate = 1000;
+    cycles(300);
+    for (int k = 0; k < 20; k++) begin
+      apb_write(ADDR_EXCESS, k % 2 == 0 ? 32'h0000_01FF : 32'h0000_0000);
+      cycles(30 + 3 * k);
+    end
+    cycles(100);
+    for (int p = 0; p < 8; p++)
+      for (int value = 0; value < 2; value++)
+        for (int kind = 0; kind < 3; kind++)
+          if (mark_grants[p][value][kind] == 0)
+            fail($sformatf("bench: port %0d had no %s grant with MARK_EXCESS %0d", p,
+                           kind == 0 ? "conforming" : kind == 1 ? "never-conforming" : "tokenless", value));
+    $display("INFO traffic: port 0 had %0d, %0d and %0d conforming, never-conforming and tokenless grants unmarked, %0d, %0d and %0d marked",
+             mark_grants[0][0][0], mark_grants[0][0][1], mark_grants[0][0][2],
+             mark_grants[0][1][0], mark_grants[0][1][1], mark_grants[0][1][2]);
+    for (int value = 0; value < 2; value++)
+      if (mark_fp[value][0] == 0 || mark_fp[value][1] == 0)
+        fail($sformatf("bench: front-panel descriptors with MARK_EXCESS %0d did not carry both values of bit 64", value));
+    stop_traffic();
+    set_excess(8'hFF);
+    while (outstanding() > 0) cycles(50);
+
     for (int p = 0; p < 8; p++) begin
       set_bucket(p, 80, 704, 4, 1'b1);
       for (int c = 0; c < CLASSES; c++)
@@ -1583,6 +1746,7 @@
     for (int b = 0; b < BUCKETS; b++)
       set_bucket(b, 80 + 17 * b, 64 + 3 * b, 2 + b % 5, b % 3 != 0);
     set_excess(8'h5A);
+    set_mark(1'b1);
   endtask
 
   task automatic test_core_reset();
@@ -1616,6 +1780,29 @@
     if (!error) fail("APB read in the first pclk cycle after a core reset was not refused");
     wait_core_ready();
     check_all_registers();
+
+    // Reset one to three cycles after a marked excess grant. Every bucket is disabled after a reset,
+    // so every grant is excess and must be unmarked once the reset has cleared MARK_EXCESS.
+    fp_backlog = 1'b0;
+    fp_rate = 5000;
+    for (int delay = 0; delay < 3; delay++) begin
+      int waited;
+      int unsigned shown;
+      set_mark(1'b1);
+      waited = 0;
+      do begin
+        @(negedge clk);
+        waited++;
+        if (waited > 2000) fail("no marked excess grant within 2000 cycles");
+      end while (!(ms_valid && ms_recirc && ms_desc[64]));
+      cycles(delay);
+      core_reset_pulse(3);
+      wait_core_ready();
+      check_exact(ADDR_EXCESS, 0);
+      shown = total_rc_grants;
+      cycles(400);
+      if (total_rc_grants == shown) fail("bench: no recirculated grant after the core reset");
+    end
     stop_traffic();
     configure_standard();
     fill_all_classes(6);
@@ -1641,7 +1828,7 @@
       REG_QUANTUM: begin previous = 32'(shadow_quantum[index]); mask = 32'hFFFF; end
       REG_INTERVAL: begin previous = 32'(shadow_interval[index]); mask = 32'h3FF; end
       REG_DEPTH: begin previous = 32'(shadow_depth[index]); mask = 32'hFF; end
-      default: begin previous = 32'(shadow_excess); mask = 32'hFF; end
+      default: begin previous = 32'(shadow_excess); mask = 32'h1FF; end
     endcase
     hit = 1'b0;
     done = 1'b0;
@@ -1652,7 +1839,7 @@
     pwrite = write;
     paddr = addr;
     pwdata = data;
-    if (write) write_started(addr);
+    if (write) write_started(addr, data);
     fork
       begin
         @(posedge pclk);
@@ -1708,6 +1895,7 @@
   endtask
 
   task automatic test_apb_reset();
+    int marked;
     watchdog_limit = 200000;
     configure_standard();
     for (int b = 8; b < BUCKETS; b++) apb_write(interval_addr(b), 32'(80 + 3 * b));
@@ -1741,6 +1929,24 @@
     check_counters();
     check_all_registers();
     measure_rates(3000, 1'b0, "after apb resets");
+
+    // MARK_EXCESS kept through apb resets, idle and mid-write, with port 6 class 2 granted as excess
+    apb_write(bucket_addr(class_bucket(6, 2)), 32'd0);
+    set_mark(1'b1);
+    cycles(300);
+    @(negedge pclk);
+    #3.1;
+    presetn = 1'b0;
+    #81.7;
+    presetn = 1'b1;
+    apb_rise_ps = now_ps();
+    apb_immediate = 1'b1;
+    check_register(ADDR_EXCESS);
+    apb_reset_during_access(41000, 12, 1'b1, ADDR_EXCESS, 32'h0000_0181);
+    marked = mark_grants[6][1][1];
+    cycles(600);
+    if (mark_grants[6][1][1] == marked) fail("bench: no excess grant of port 6 class 2 after the apb resets");
+    check_register(ADDR_EXCESS);
     finish_run();
   endtask
 
@@ -2339,6 +2545,16 @@
     end
     cycles(1500);
     check_counters();
+
+    // EXCESS_ENABLE keeps nine bits, INFO ignores writes
+    apb_write(ADDR_EXCESS, 32'hFFFF_FE00);
+    check_register(ADDR_EXCESS);
+    apb_write(ADDR_EXCESS, 32'hFFFF_FFFF);
+    check_register(ADDR_EXCESS);
+    apb_write(ADDR_EXCESS, 32'h0000_0100);
+    check_register(ADDR_EXCESS);
+    apb_write(ADDR_INFO, 32'd0);
+    check_register(ADDR_INFO);
     finish_run();
   endtask
 
@@ -2378,6 +2594,13 @@
         for (int d = 0; d < CLASSES; d++) rr_class_count[p][c][d] = 0;
       end
     end
+    for (int p = 0; p < 8; p++)
+      for (int value = 0; value < 2; value++)
+        for (int kind = 0; kind < 3; kind++) mark_grants[p][value][kind] = 0;
+    for (int value = 0; value < 2; value++) begin
+      mark_fp[value][0] = 0;
+      mark_fp[value][1] = 0;
+    end
     for (int k = 0; k < 64; k++) conforming_ring[k] = 1'b1;
     for (int k = 0; k < 32; k++) ready_ring[k] = 8'hFF;
     for (int p = 0; p < 8; p++) begin
