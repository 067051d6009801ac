`timescale 1ns/1ps

module quena_rcs_tb;

  localparam int CLASSES = 3;
  localparam int CLASS_PLACES = 4;
  localparam int BUCKETS = 8 + 8 * CLASSES;
  localparam int CLASS_LIMIT = 256 / CLASSES + 1;
  localparam int FP_READY_LIMIT = 64;
  localparam int FP_HOLD_LIMIT = 68;
  localparam int PORT_LAG = 16;
  localparam int CLASS_LAG = 72;
  localparam int APB_TIMEOUT = 64;
  localparam int HISTORY = 512;
  localparam longint PCLK_PS = 10000;
  localparam longint PCLK_OFFSET_PS = 3701;

  localparam logic [11:0] ADDR_EXCESS = 12'h400;
  localparam logic [11:0] ADDR_INFO = 12'h404;
  localparam logic [11:0] ADDR_GRANTS_FP = 12'h480;
  localparam logic [11:0] ADDR_IDLE = 12'h4A4;
  localparam logic [11:0] ADDR_FP_FILL = 12'h4C0;
  localparam int REVISION = 1;
  localparam logic [31:0] INFO_VALUE = 32'(CLASSES) | (32'(BUCKETS) << 8) | (32'(REVISION) << 16);

  typedef enum int {
    REG_NONE, REG_INTERVAL, REG_QUANTUM, REG_DEPTH, REG_BUCKET, REG_EXCESS, REG_INFO, REG_CLASS_ERRORS,
    REG_GRANTS_FP, REG_GRANTS_PORT, REG_IDLE, REG_FP_FILL, REG_DROPS, REG_QUEUE_FILL
  } register_kind_t;

  typedef enum int {GRANT_CONFORMING, GRANT_CANNOT_CONFORM, GRANT_STARVED, GRANT_UNKNOWN} grant_kind_t;

  typedef struct packed {
    logic [63:0] descriptor;
    logic [31:0] index;
    logic [31:0] delivered_before;
    logic [31:0] accept_edge;
  } rc_entry_t;

  // ports of the design
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic fp_in_valid = 1'b0;
  wire fp_in_ready;
  logic [127:0] fp_in_desc = '0;
  logic [7:0] rc_valid = '0;
  wire [7:0] rc_ready;
  logic [511:0] rc_desc = '0;
  logic [23:0] rc_class = '0;
  wire ms_valid;
  wire [127:0] ms_desc;
  wire ms_recirc;
  wire [2:0] ms_port;
  wire [2:0] ms_class;
  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  quena_rcs dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .fp_in_valid(fp_in_valid),
    .fp_in_ready(fp_in_ready),
    .fp_in_desc(fp_in_desc),
    .rc_valid(rc_valid),
    .rc_ready(rc_ready),
    .rc_desc(rc_desc),
    .rc_class(rc_class),
    .ms_valid(ms_valid),
    .ms_desc(ms_desc),
    .ms_recirc(ms_recirc),
    .ms_port(ms_port),
    .ms_class(ms_class),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "traffic";
  real period_ns = 1.176;
  longint period_ps = 1176;
  longint half_ps = 588;
  int unsigned edge_count = 0;
  int unsigned pclk_count = 0;
  longint pclk_posedge_ps = 0;
  int unsigned watchdog_limit = 300000;
  int unsigned trace_from = 0;
  int unsigned trace_to = 0;
  int unsigned judge_from = 32'hFFFF_FFFF;
  int unsigned apb_judge_from = 32'hFFFF_FFFF;
  bit failed = 1'b0;

  // core reset tracking
  bit core_low = 1'b0;
  int unsigned core_fall_edge = 0;
  int unsigned core_rise_edge = 0;
  bit core_flushed = 1'b1;
  longint core_fall_ps = -1;
  longint core_rise_ps = -1;

  // apb reset tracking
  bit apb_low = 1'b0;
  int apb_fall_count = -100;
  longint apb_rise_ps = 0;
  bit apb_immediate = 1'b0;
  bit apb_keep_tracking = 1'b0;

  // scoreboard
  logic [127:0] fp_queue [$];
  int unsigned fp_accept_edge [$];
  // four class places: Verilator loses elements of an array of queues whose size is not a power of two
  rc_entry_t rc_queue [8][CLASS_PLACES][$];
  int unsigned rc_accepted [8][CLASSES];
  int unsigned rc_delivered [8][CLASSES];
  int unsigned rc_dropped [8][CLASSES];
  int unsigned last_grant_edge [8][CLASSES];
  int unsigned fp_last_out_edge = 0;
  int unsigned discarded_by_reset = 0;

  // counter model
  int unsigned count_fp_grants = 0;
  int unsigned count_port_grants [8];
  int unsigned count_idle_low = 0;
  int unsigned count_idle_high = 0;
  int unsigned count_class_errors [8];
  int unsigned count_class_errors_old [8];
  int unsigned class_error_edges [8][$];
  int unsigned total_fp_grants = 0;
  int unsigned total_rc_grants = 0;

  // counter snapshots around an access
  int unsigned low_fp;
  int unsigned low_port [8];
  int unsigned low_idle;
  int unsigned low_errors [8];
  int unsigned high_fp;
  int unsigned high_port [8];
  int unsigned high_idle;
  int unsigned high_errors [8];
  bit fill_tracking = 1'b0;
  int fp_size_min;
  int fp_size_max;
  int class_size_min [8][CLASSES];
  int class_size_max [8][CLASSES];
  int class_peak_since_empty [8][CLASSES];
  int class_peak_window [8][CLASSES];

  // register model
  logic [9:0] shadow_interval [BUCKETS];
  logic [15:0] shadow_quantum [BUCKETS];
  logic [7:0] shadow_depth [BUCKETS];
  bit shadow_enable [BUCKETS];
  logic [8:0] shadow_excess = '0;
  int unsigned enable_changed_edge [BUCKETS];
  int config_writes_active = 0;
  int unsigned config_stable_from = 0;
  bit config_write_counted = 1'b0;
  int shaper_writes_active = 0;
  int unsigned shaper_stable_from = 0;

  // excess mark, with the old value allowed until mark_due
  bit mark_old = 1'b0;
  bit mark_new = 1'b0;
  bit mark_writing = 1'b0;
  bit mark_seen_new = 1'b0;
  logic [7:0] mark_enable_old = '0;
  int unsigned mark_due = 0;
  int unsigned mark_last_old = 0;
  int unsigned apb_end_edge = 0;
  int mark_grants [8][2][3];
  int mark_fp [2][2];

  // buckets enabled from a count of 0, with no change of rate since
  bit dry [BUCKETS];
  int unsigned dry_since [BUCKETS];

  // token bounds of each bucket
  int unsigned bound_since [BUCKETS];
  longint bound_tokens [BUCKETS];
  int bound_quantum [BUCKETS];
  int bound_interval [BUCKETS];
  int bound_depth [BUCKETS];
  int bound_grants [BUCKETS];
  bit bound_paused [BUCKETS];
  bit depth_writing [BUCKETS];
  int unsigned bound_resume [BUCKETS];
  int unsigned history [BUCKETS][HISTORY];
  int history_count [BUCKETS];

  // checks switched by the tests
  bit fp_ready_watch = 1'b0;
  bit expect_no_fp_grant = 1'b0;
  int saturated_port = -1;
  bit forbid_class [8][CLASSES];
  bit continuous_output = 1'b0;
  bit rr_check = 1'b0;
  int rr_port_count [8][8];
  int rr_class_count [8][CLASSES][CLASSES];
  int unsigned rr_class_from [8][CLASSES];
  bit conforming_ring [64];
  bit latency_window = 1'b0;
  int latency_max = 0;
  int latency_samples = 0;
  int kcycle_window = 0;
  int kcycle_grants = 0;
  int fp_peak = 0;
  int spacing_port = -1;
  int spacing_class = 0;
  int unsigned spacing_due = 0;
  int spacing_checked = 0;

  // stimulus
  int fp_rate = 0;
  bit fp_backlog = 1'b0;
  bit fp_random = 1'b1;
  int fp_accumulator = 0;
  int fp_pending = 0;
  bit fp_taken = 1'b0;
  int unsigned fp_not_before = 0;
  int class_rate [8][CLASSES];
  int class_fill [8][CLASSES];
  int class_accumulator [8][CLASSES];
  int error_rate [8];
  bit port_sparse [8];
  bit rate_random = 1'b1;
  logic [2:0] pending_class [8][$];
  int unsigned pending_edge [8][$];
  int pending_of_class [8][8];
  int offered_class [8];
  bit rc_taken [8];
  int unsigned rc_next_raise [8];
  logic [7:0] ready_ring [32];
  int unsigned pair_edge [8];
  int unsigned port_last_out [8];

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  function automatic void fail(input string message);
    if (failed) return;
    failed = 1'b1;
    $display("ERROR: %s (clk edge %0d, %0.3f ns, test %s)", message, edge_count, $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic logic [127:0] random128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic int class_bucket(input int port, input int class_index);
    return 8 + port * CLASSES + class_index;
  endfunction

  function automatic logic [11:0] interval_addr(input int bucket);
    return 12'(4 * bucket);
  endfunction

  function automatic logic [11:0] quantum_addr(input int bucket);
    return 12'h100 + 12'(4 * bucket);
  endfunction

  function automatic logic [11:0] depth_addr(input int bucket);
    return 12'h200 + 12'(4 * bucket);
  endfunction

  function automatic logic [11:0] bucket_addr(input int bucket);
    return 12'h300 + 12'(4 * bucket);
  endfunction

  function automatic logic [11:0] class_errors_addr(input int port);
    return 12'h440 + 12'(4 * port);
  endfunction

  function automatic logic [11:0] grants_port_addr(input int port);
    return 12'h484 + 12'(4 * port);
  endfunction

  function automatic logic [11:0] drops_addr(input int port, input int class_index);
    return 12'h500 + 12'(4 * (8 * port + class_index));
  endfunction

  function automatic logic [11:0] queue_fill_addr(input int port, input int class_index);
    return 12'h600 + 12'(4 * (8 * port + class_index));
  endfunction

  function automatic void decode(input logic [11:0] addr, output register_kind_t kind, output int index, output int sub);
    int word;
    word = int'(addr[7:2]);
    kind = REG_NONE;
    index = 0;
    sub = 0;
    case (addr[11:8])
      4'h0: if (word < BUCKETS) begin kind = REG_INTERVAL; index = word; end
      4'h1: if (word < BUCKETS) begin kind = REG_QUANTUM; index = word; end
      4'h2: if (word < BUCKETS) begin kind = REG_DEPTH; index = word; end
      4'h3: if (word < BUCKETS) begin kind = REG_BUCKET; index = word; end
      4'h4: begin
        if (word == 0) kind = REG_EXCESS;
        else if (word == 1) kind = REG_INFO;
        else if (word >= 16 && word < 24) begin kind = REG_CLASS_ERRORS; index = word - 16; end
        else if (word == 32) kind = REG_GRANTS_FP;
        else if (word >= 33 && word < 41) begin kind = REG_GRANTS_PORT; index = word - 33; end
        else if (word == 41) kind = REG_IDLE;
        else if (word == 48) kind = REG_FP_FILL;
      end
      4'h5: if (int'(addr[4:2]) < CLASSES) begin kind = REG_DROPS; index = int'(addr[7:5]); sub = int'(addr[4:2]); end
      4'h6: if (int'(addr[4:2]) < CLASSES) begin kind = REG_QUEUE_FILL; index = int'(addr[7:5]); sub = int'(addr[4:2]); end
      default: kind = REG_NONE;
    endcase
  endfunction

  function automatic bit write_refused(input logic [11:0] addr, input logic [31:0] data);
    register_kind_t kind;
    int index;
    int sub;
    decode(addr, kind, index, sub);
    case (kind)
      REG_INTERVAL: return data[9:0] < 10'd80;
      REG_DEPTH: return data[7:0] == 8'd0;
      REG_QUANTUM, REG_BUCKET, REG_EXCESS: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  function automatic bit never_conform(input int port, input int class_index);
    int bucket;
    bucket = class_bucket(port, class_index);
    return !shadow_enable[bucket] || shadow_quantum[bucket] == 0 || !shadow_enable[port] || shadow_quantum[port] == 0;
  endfunction

  function automatic bit config_stable();
    return config_writes_active == 0 && edge_count >= config_stable_from;
  endfunction

  // whether a class can conform does not depend on EXCESS_ENABLE
  function automatic bit shaper_stable();
    return shaper_writes_active == 0 && edge_count >= shaper_stable_from;
  endfunction

  function automatic int lag_of(input int bucket);
    return bucket < 8 ? PORT_LAG : CLASS_LAG;
  endfunction

  // the most whole tokens a bucket can give in a window of the given length, starting from a count of at most start
  function automatic longint grant_ceiling(input longint start, input int quantum, input int interval, input int lag,
                                           input longint window);
    longint refills;
    refills = (window + lag + 4) / interval + 1;
    return (start + longint'(quantum) * refills) / 256;
  endfunction

  function automatic longint grant_floor(input int quantum, input int interval, input int lag, input longint window);
    longint refills;
    longint value;
    refills = (window - lag - 8) / interval;
    if (refills < 0) refills = 0;
    value = (longint'(quantum) * refills) / 256 - (longint'(quantum) + 255) / 256 - 2;
    return value < 0 ? 0 : value;
  endfunction

  // Refills are counted at the shortest interval, so a quantum of 1 stays below one token for 20,000 cycles.
  function automatic bit starved(input int bucket);
    return dry[bucket] && shadow_enable[bucket] &&
           grant_ceiling(0, int'(shadow_quantum[bucket]), 80, lag_of(bucket), longint'(edge_count - dry_since[bucket])) == 0;
  endfunction

  function automatic void bound_restart(input int bucket, input longint tokens);
    bound_since[bucket] = edge_count;
    bound_tokens[bucket] = tokens;
    bound_quantum[bucket] = int'(shadow_quantum[bucket]);
    bound_interval[bucket] = int'(shadow_interval[bucket]);
    bound_depth[bucket] = int'(shadow_depth[bucket]);
    bound_grants[bucket] = 0;
    history_count[bucket] = 0;
    bound_paused[bucket] = 1'b0;
    bound_resume[bucket] = 0;
  endfunction

  function automatic void bound_grant(input int bucket, input int port, input int class_index);
    longint ceiling;
    int count;
    int window;
    int position;
    if (bound_paused[bucket]) return;
    bound_grants[bucket]++;
    ceiling = grant_ceiling(bound_tokens[bucket], bound_quantum[bucket], bound_interval[bucket], lag_of(bucket),
                            longint'(edge_count - bound_since[bucket]));
    if (bound_grants[bucket] > ceiling)
      fail($sformatf("bucket %0d gave %0d conforming grants since clk edge %0d, more than its tokens allow (%0d): grant of port %0d class %0d",
                     bucket, bound_grants[bucket], bound_since[bucket], ceiling, port, class_index));
    history[bucket][history_count[bucket] % HISTORY] = edge_count;
    history_count[bucket]++;
    for (int scale = 1; scale <= 4; scale = scale * 4) begin
      window = scale * bound_interval[bucket];
      ceiling = grant_ceiling(256 * longint'(bound_depth[bucket]), bound_quantum[bucket], bound_interval[bucket],
                              lag_of(bucket), window);
      count = 0;
      for (int back = 0; back < history_count[bucket] && back < HISTORY; back++) begin
        position = (history_count[bucket] - 1 - back) % HISTORY;
        if (history[bucket][position] + window <= edge_count) break;
        count++;
      end
      if (count > ceiling)
        fail($sformatf("bucket %0d gave %0d conforming grants within %0d cycles, more than depth %0d and quantum 0x%04h at interval %0d allow (%0d)",
                       bucket, count, window, bound_depth[bucket], bound_quantum[bucket], bound_interval[bucket], ceiling));
    end
  endfunction

  function automatic void reset_models();
    for (int b = 0; b < BUCKETS; b++) begin
      shadow_interval[b] = 10'd1023;
      shadow_quantum[b] = 16'd0;
      shadow_depth[b] = 8'd1;
      shadow_enable[b] = 1'b0;
      enable_changed_edge[b] = edge_count;
      bound_restart(b, 0);
      dry[b] = 1'b1;
      dry_since[b] = edge_count;
    end
    shadow_excess = 9'd0;
    mark_old = 1'b0;
    mark_new = 1'b0;
    mark_writing = 1'b0;
    mark_due = 0;
    count_fp_grants = 0;
    count_idle_low = 0;
    count_idle_high = 0;
    for (int p = 0; p < 8; p++) begin
      count_port_grants[p] = 0;
      count_class_errors[p] = 0;
      count_class_errors_old[p] = 0;
      class_error_edges[p].delete();
      for (int c = 0; c < CLASSES; c++) begin
        rc_accepted[p][c] = 0;
        rc_delivered[p][c] = 0;
        rc_dropped[p][c] = 0;
        last_grant_edge[p][c] = 0;
        class_peak_since_empty[p][c] = 0;
      end
    end
  endfunction

  // everything accepted and not yet shown is discarded by a core reset
  function automatic void flush_scoreboard();
    discarded_by_reset += fp_queue.size();
    fp_queue.delete();
    fp_accept_edge.delete();
    for (int p = 0; p < 8; p++)
      for (int c = 0; c < CLASSES; c++) begin
        discarded_by_reset += rc_queue[p][c].size();
        rc_queue[p][c].delete();
      end
    reset_models();
  endfunction

  function automatic bit fp_waiting(input int unsigned out_edge);
    return fp_queue.size() > 0 && fp_accept_edge[0] + 4 <= out_edge;
  endfunction

  function automatic void check_fp_output(input int unsigned out_edge);
    int unsigned accept_edge;
    int latency;
    bit free_path;
    if (ms_port != 3'd0 || ms_class != 3'd0)
      fail($sformatf("front-panel grant with ms_port %0d and ms_class %0d, expected 0", ms_port, ms_class));
    if (fp_queue.size() == 0) begin
      fail($sformatf("front-panel descriptor 0x%032h on ms_* that was never accepted or was already shown", ms_desc));
      return;
    end
    if (ms_desc !== fp_queue[0])
      fail($sformatf("front-panel descriptor mismatch: expected 0x%032h, got 0x%032h", fp_queue[0], ms_desc));
    if (expect_no_fp_grant)
      fail("front panel granted while conforming class requests were present");
    if (saturated_port >= 0)
      for (int c = 0; c < CLASSES; c++)
        if (rc_queue[saturated_port][c].size() >= 6 && last_grant_edge[saturated_port][c] != 0 &&
            out_edge >= last_grant_edge[saturated_port][c] + 4)
          fail($sformatf("front panel granted while port %0d class %0d, backlogged with plenty of tokens, waited %0d cycles since its last grant",
                         saturated_port, c, out_edge - last_grant_edge[saturated_port][c]));
    accept_edge = fp_accept_edge[0];
    latency = int'(out_edge - accept_edge);
    free_path = fp_last_out_edge <= accept_edge + 1 && latency < 56;
    for (int k = 0; k <= 4; k++)
      if (conforming_ring[(accept_edge + k) % 64]) free_path = 1'b0;
    if (free_path && latency != 4)
      fail($sformatf("front-panel descriptor accepted at clk edge %0d with an empty path and no conforming request left at edge %0d, not %0d",
                     accept_edge, out_edge, accept_edge + 4));
    if (latency_window && free_path) begin
      if (latency > latency_max) latency_max = latency;
      latency_samples++;
    end
    mark_fp[mark_new][ms_desc[64]]++;
    void'(fp_queue.pop_front());
    void'(fp_accept_edge.pop_front());
    fp_last_out_edge = out_edge;
    count_fp_grants++;
    total_fp_grants++;
  endfunction

  // The first grant that shows a new MARK_EXCESS bounds the cycle of the write, so the old value is due out
  // three cycles after that grant.
  function automatic void check_mark(input int unsigned out_edge, input int port, input int class_index, input grant_kind_t kind);
    bit marked;
    bit settling;
    marked = ms_desc[64];
    settling = mark_old != mark_new && out_edge < mark_due;
    if (kind == GRANT_CONFORMING) begin
      if (marked) fail($sformatf("conforming grant of port %0d class %0d with ms_desc[64] set", port, class_index));
    end else if (kind == GRANT_UNKNOWN) begin
      if (marked && !mark_new && !settling)
        fail($sformatf("grant of port %0d class %0d with ms_desc[64] set while MARK_EXCESS is clear", port, class_index));
    end else if (marked == mark_new) begin
      if (settling) begin
        mark_seen_new = 1'b1;
        if (out_edge + 3 < mark_due) mark_due = out_edge + 3;
      end
    end else if (settling) begin
      mark_last_old = out_edge;
    end else if (mark_old != mark_new) begin
      fail($sformatf("excess grant of port %0d class %0d with ms_desc[64] %0d, although the write of MARK_EXCESS %0d was due by clk edge %0d",
                     port, class_index, marked, mark_new, mark_due));
    end else begin
      fail($sformatf("excess grant of port %0d class %0d with ms_desc[64] %0d while MARK_EXCESS is %0d",
                     port, class_index, marked, mark_new));
    end
    if (!settling && kind != GRANT_UNKNOWN) mark_grants[port][mark_new][int'(kind)]++;
    // a class without tokens on a port that the write let into idle slots shows the write done as well
    if (settling && kind == GRANT_STARVED && !mark_enable_old[port] && out_edge + 3 < mark_due) mark_due = out_edge + 3;
  endfunction

  function automatic void check_rc_output(input int unsigned out_edge);
    int p;
    int c;
    int found;
    int size;
    int unsigned held;
    bit conforming;
    grant_kind_t kind;
    rc_entry_t entry;
    p = int'(ms_port);
    c = int'(ms_class);
    if (ms_desc[127:65] != 63'd0)
      fail($sformatf("recirculated descriptor with ms_desc[127:65] = 0x%016h, expected 0", ms_desc[127:65]));
    if (c >= CLASSES) begin
      fail($sformatf("grant of port %0d with class %0d, which is a class error", p, c));
      return;
    end
    found = -1;
    size = rc_queue[p][c].size();
    for (int k = 0; k < size; k++)
      if (rc_queue[p][c][k].descriptor == ms_desc[63:0]) begin
        found = k;
        break;
      end
    if (found < 0) begin
      fail($sformatf("descriptor 0x%016h on ms_* as port %0d class %0d was never accepted there, was already shown, or is corrupt (next expected 0x%016h)",
                     ms_desc[63:0], p, c, size > 0 ? rc_queue[p][c][0].descriptor : 64'd0));
      return;
    end
    for (int k = 0; k < found; k++) begin
      entry = rc_queue[p][c].pop_front();
      held = entry.index - entry.delivered_before - rc_dropped[p][c];
      if (held < CLASS_LIMIT)
        fail($sformatf("port %0d class %0d descriptor 0x%016h (number %0d) was lost or reordered: the class held at most %0d when it arrived, so it could not be dropped",
                       p, c, entry.descriptor, entry.index, held));
      rc_dropped[p][c]++;
    end
    void'(rc_queue[p][c].pop_front());
    rc_delivered[p][c]++;
    if (rc_queue[p][c].size() == 0) class_peak_since_empty[p][c] = 0;
    if (last_grant_edge[p][c] != 0 && out_edge - last_grant_edge[p][c] < 4)
      fail($sformatf("port %0d class %0d granted at output edges %0d and %0d, less than four cycles apart", p, c,
                     last_grant_edge[p][c], out_edge));
    last_grant_edge[p][c] = out_edge;
    if (p == spacing_port && c == spacing_class) begin
      if (spacing_due != 0) spacing_checked++;
      spacing_due = backlog_stored(p, c, out_edge) ? out_edge + 4 : 0;
    end
    if (forbid_class[p][c])
      fail($sformatf("port %0d class %0d granted although it can neither conform nor take excess slots", p, c));
    conforming = 1'b0;
    if (config_stable()) begin
      if (fp_waiting(out_edge)) begin
        if (never_conform(p, c))
          fail($sformatf("excess grant of port %0d class %0d while a front-panel descriptor accepted at clk edge %0d waited",
                         p, c, fp_accept_edge[0]));
        conforming = 1'b1;
      end else if (!shadow_excess[p] && !never_conform(p, c)) begin
        conforming = 1'b1;
      end
    end
    kind = GRANT_UNKNOWN;
    if (conforming) kind = GRANT_CONFORMING;
    else if (shaper_stable() && never_conform(p, c)) kind = GRANT_CANNOT_CONFORM;
    else if (shaper_stable() && (starved(p) || starved(class_bucket(p, c)))) kind = GRANT_STARVED;
    check_mark(out_edge, p, c, kind);
    if (conforming) begin
      bound_grant(p, p, c);
      bound_grant(class_bucket(p, c), p, c);
    end
    if (rr_check) begin
      for (int q = 0; q < 8; q++)
        if (q != p) begin
          rr_port_count[q][p]++;
          if (rr_port_count[q][p] >= 2)
            fail($sformatf("round robin: port %0d granted twice while port %0d kept a request", p, q));
        end
      for (int q = 0; q < 8; q++) rr_port_count[p][q] = 0;
      for (int d = 0; d < CLASSES; d++)
        if (d != c && out_edge >= rr_class_from[p][d]) begin
          rr_class_count[p][d][c]++;
          if (rr_class_count[p][d][c] >= 2)
            fail($sformatf("round robin: port %0d class %0d granted twice while class %0d kept a request", p, c, d));
        end
      for (int d = 0; d < CLASSES; d++) rr_class_count[p][c][d] = 0;
      rr_class_from[p][c] = out_edge + 12;
    end
    if (port_last_out[p] + 1 == out_edge) pair_edge[p] = out_edge;
    port_last_out[p] = out_edge;
    count_port_grants[p]++;
    total_rc_grants++;
  endfunction

  // A descriptor accepted this many cycles before an output edge has left the port's skid by the grant's
  // decision, so it is held in the region.
  localparam int STORED_AFTER = 12;

  function automatic bit backlog_stored(input int port, input int class_index, input int unsigned out_edge);
    for (int k = 0; k < rc_queue[port][class_index].size(); k++)
      if (rc_queue[port][class_index][k].accept_edge + STORED_AFTER <= out_edge) return 1'b1;
    return 1'b0;
  endfunction

  function automatic string slot_owner();
    if (!ms_valid) return "no one";
    if (!ms_recirc) return "the front panel";
    return $sformatf("port %0d class %0d", ms_port, ms_class);
  endfunction

  function automatic void rr_restart();
    for (int p = 0; p < 8; p++) begin
      for (int q = 0; q < 8; q++) rr_port_count[p][q] = 0;
      for (int c = 0; c < CLASSES; c++) begin
        rr_class_from[p][c] = edge_count;
        for (int d = 0; d < CLASSES; d++) rr_class_count[p][c][d] = 0;
      end
    end
  endfunction

  // clk domain monitor
  always @(posedge clk) begin
    int unsigned out_edge;
    bit quiet;
    bit ready_exempt;
    bit conforming_possible;
    int c;
    edge_count = edge_count + 1;
    if (edge_count > watchdog_limit) fail($sformatf("watchdog: test %s ran past %0d clk cycles", test_name, watchdog_limit));

    if (!rst_n && !core_low) begin
      core_low = 1'b1;
      core_fall_edge = edge_count;
      core_flushed = 1'b0;
    end else if (rst_n && core_low) begin
      core_low = 1'b0;
      core_rise_edge = edge_count;
    end

    for (int b = 0; b < BUCKETS; b++)
      if (bound_paused[b] && !depth_writing[b] && bound_resume[b] != 0 && edge_count >= bound_resume[b])
        bound_restart(b, 256 * longint'(shadow_depth[b]));

    conforming_possible = !config_stable();
    for (int p = 0; p < 8; p++)
      for (int k = 0; k < CLASSES; k++)
        if (rc_queue[p][k].size() > 0 && !never_conform(p, k)) conforming_possible = 1'b1;
    conforming_ring[edge_count % 64] = conforming_possible;

    if (edge_count >= trace_from && edge_count <= trace_to)
      $display("trace %0d: fp %0d/%0d fill %0d  rc %02h/%02h  ms %0d r%0d p%0d c%0d %h  excess %02h", edge_count,
               fp_in_valid, fp_in_ready, fp_queue.size(), rc_valid, rc_ready, ms_valid, ms_recirc, ms_port, ms_class,
               ms_desc[15:0], shadow_excess);
    if (edge_count >= judge_from) begin
      out_edge = edge_count - 1;
      quiet = edge_count >= core_fall_edge + 3 && (core_low || edge_count <= core_rise_edge + 2);
      ready_exempt = core_low || edge_count <= core_rise_edge + 5;

      if (quiet) begin
        if (ms_valid) fail("ms_valid high from the third clk edge of a core reset");
        if (fp_in_ready) fail("fp_in_ready high from the third clk edge of a core reset");
        if (rc_ready != 8'd0) fail($sformatf("rc_ready 0x%02h from the third clk edge of a core reset", rc_ready));
      end

      if (ms_valid && !quiet) begin
        if (!ms_recirc) check_fp_output(out_edge);
        else check_rc_output(out_edge);
        if (kcycle_window > 0) kcycle_grants++;
      end else if (!ms_valid) begin
        if (ms_desc != 128'd0 || ms_recirc || ms_port != 3'd0 || ms_class != 3'd0)
          fail($sformatf("idle slot with ms_desc 0x%032h ms_recirc %0d ms_port %0d ms_class %0d, expected all 0",
                         ms_desc, ms_recirc, ms_port, ms_class));
        if (!quiet && fp_waiting(out_edge))
          fail($sformatf("idle slot while a front-panel descriptor accepted at clk edge %0d waited", fp_accept_edge[0]));
        if (continuous_output && !quiet) fail("idle slot with the front panel backlogged");
        if (!core_low && edge_count >= core_rise_edge + 1) count_idle_high++;
        if (!core_low && edge_count >= core_rise_edge + 12) count_idle_low++;
      end
      if (spacing_due != 0 && out_edge == spacing_due && !quiet)
        fail($sformatf("port %0d class %0d, conforming with a backlog, was not granted at output edge %0d, four cycles after its last grant: the slot went to %s",
                       spacing_port, spacing_class, out_edge, slot_owner()));
      if (kcycle_window > 0) kcycle_window--;

      if (quiet && !core_flushed) begin
        flush_scoreboard();
        core_flushed = 1'b1;
      end

      if (!ready_exempt) begin
        if (!fp_in_ready && fp_queue.size() < FP_READY_LIMIT)
          fail($sformatf("fp_in_ready low with only %0d front-panel descriptors outstanding", fp_queue.size()));
        if (fp_ready_watch && !fp_in_ready)
          fail($sformatf("fp_in_ready fell with %0d front-panel descriptors outstanding", fp_queue.size()));
      end
      ready_ring[edge_count % 32] = ready_exempt ? 8'hFF : rc_ready;
      if (edge_count >= judge_from + 12)
        for (int p = 0; p < 8; p++)
          if (port_sparse[p] && !ready_ring[(edge_count - 10) % 32][p] && pair_edge[p] + 26 < edge_count)
            fail($sformatf("rc_ready[%0d] fell at clk edge %0d although the port was offered and granted at most once in two cycles",
                           p, edge_count - 10));
      if (core_rise_edge != 0 && !core_low && edge_count == core_rise_edge + 6) begin
        if (!fp_in_ready) fail("fp_in_ready still low five clk cycles after rst_n rose");
        if (rc_ready != 8'hFF) fail($sformatf("rc_ready 0x%02h five clk cycles after rst_n rose", rc_ready));
      end

      // transfers
      if (fp_in_valid && fp_in_ready) begin
        fp_queue.push_back(fp_in_desc);
        fp_accept_edge.push_back(edge_count);
        fp_taken = 1'b1;
      end
      if (fp_queue.size() > fp_peak) fp_peak = fp_queue.size();
      for (int p = 0; p < 8; p++)
        if (rc_valid[p] && rc_ready[p]) begin
          rc_taken[p] = 1'b1;
          c = int'(rc_class[3 * p +: 3]);
          if (c >= CLASSES) begin
            count_class_errors[p]++;
            class_error_edges[p].push_back(edge_count);
          end else begin
            rc_queue[p][c].push_back({rc_desc[64 * p +: 64], 32'(rc_accepted[p][c]), 32'(rc_delivered[p][c]), 32'(edge_count)});
            rc_accepted[p][c]++;
            if (rc_queue[p][c].size() > class_peak_since_empty[p][c]) class_peak_since_empty[p][c] = rc_queue[p][c].size();
          end
        end
    end

    for (int p = 0; p < 8; p++)
      while (class_error_edges[p].size() > 0 && class_error_edges[p][0] + 256 <= edge_count) begin
        void'(class_error_edges[p].pop_front());
        count_class_errors_old[p]++;
      end

    if (fill_tracking) begin
      if (fp_queue.size() < fp_size_min) fp_size_min = fp_queue.size();
      if (fp_queue.size() > fp_size_max) fp_size_max = fp_queue.size();
      for (int p = 0; p < 8; p++)
        for (int k = 0; k < CLASSES; k++) begin
          if (rc_queue[p][k].size() < class_size_min[p][k]) class_size_min[p][k] = rc_queue[p][k].size();
          if (rc_queue[p][k].size() > class_size_max[p][k]) class_size_max[p][k] = rc_queue[p][k].size();
          if (class_peak_since_empty[p][k] > class_peak_window[p][k]) class_peak_window[p][k] = class_peak_since_empty[p][k];
        end
    end
  end

  // stimulus, driven away from the sampling edge
  always @(negedge clk) begin
    int p;
    if (fp_taken) begin
      fp_in_valid = 1'b0;
      fp_taken = 1'b0;
    end
    if (fp_backlog) begin
      if (fp_pending == 0) fp_pending = 1;
    end else if (fp_rate > 0 && fp_pending < 8) begin
      if (fp_random) begin
        if ($urandom_range(9999) < fp_rate) fp_pending++;
      end else begin
        fp_accumulator += fp_rate;
        if (fp_accumulator >= 10000) begin
          fp_accumulator -= 10000;
          fp_pending++;
        end
      end
    end
    if (!fp_in_valid && fp_pending > 0 && edge_count >= fp_not_before) begin
      fp_in_valid = 1'b1;
      fp_in_desc = random128();
      fp_pending--;
    end else if (!fp_in_valid) begin
      fp_in_desc = random128();
    end

    for (p = 0; p < 8; p++) begin
      if (rc_taken[p]) begin
        rc_valid[p] = 1'b0;
        rc_taken[p] = 1'b0;
        offered_class[p] = -1;
        rc_next_raise[p] = port_sparse[p] ? edge_count + 1 : edge_count;
      end
      if (pending_class[p].size() < 16) begin
        for (int c = 0; c < CLASSES; c++) begin
          if (class_rate[p][c] > 0) begin
            if (rate_random) begin
              if ($urandom_range(9999) < class_rate[p][c]) push_offer(p, c, 0);
            end else begin
              class_accumulator[p][c] += class_rate[p][c];
              if (class_accumulator[p][c] >= 10000) begin
                class_accumulator[p][c] -= 10000;
                push_offer(p, c, 0);
              end
            end
          end
          if (class_fill[p][c] > 0 &&
              rc_queue[p][c].size() + pending_of_class[p][c] + (offered_class[p] == c ? 1 : 0) < class_fill[p][c])
            push_offer(p, c, 0);
        end
        if (error_rate[p] > 0 && $urandom_range(9999) < error_rate[p]) push_offer(p, CLASSES + $urandom_range(7 - CLASSES), 0);
      end
      if (!rc_valid[p] && pending_class[p].size() > 0 && edge_count >= rc_next_raise[p] && edge_count >= pending_edge[p][0]) begin
        rc_valid[p] = 1'b1;
        rc_class[3 * p +: 3] = pending_class[p][0];
        rc_desc[64 * p +: 64] = random64();
        offered_class[p] = int'(pending_class[p][0]);
        pending_of_class[p][pending_class[p][0]]--;
        void'(pending_class[p].pop_front());
        void'(pending_edge[p].pop_front());
      end else if (!rc_valid[p]) begin
        rc_class[3 * p +: 3] = 3'($urandom);
        rc_desc[64 * p +: 64] = random64();
      end
    end
    scan_in = 16'($urandom);
  end

  function automatic void push_offer(input int port, input int class_value, input int unsigned not_before);
    pending_class[port].push_back(3'(class_value));
    pending_edge[port].push_back(not_before);
    pending_of_class[port][class_value]++;
  endfunction

  // apb monitor
  always @(posedge pclk) begin
    pclk_count = pclk_count + 1;
    pclk_posedge_ps = now_ps();
    if (!presetn && !apb_low) begin
      apb_low = 1'b1;
      apb_fall_count = int'(pclk_count);
    end else if (presetn && apb_low) begin
      apb_low = 1'b0;
    end
    if (apb_low && int'(pclk_count) >= apb_fall_count + 4 && (pready || pslverr || prdata != 32'd0))
      fail($sformatf("pready %0d pslverr %0d prdata 0x%08h during an APB reset", pready, pslverr, prdata));
    // an abandoned access may still end in the cycles before the synchronized reset acts
    if (pclk_count >= apb_judge_from && !(int'(pclk_count) >= apb_fall_count && int'(pclk_count) <= apb_fall_count + 3)) begin
      if (!(psel && penable)) begin
        if (pready) fail("pready high outside an access");
        if (pslverr) fail("pslverr high outside an access");
        if (prdata != 32'd0) fail($sformatf("prdata 0x%08h outside a completed read", prdata));
      end else begin
        if (pslverr && !pready) fail("pslverr high without pready");
        if (prdata != 32'd0 && !(pready && !pwrite && !pslverr))
          fail($sformatf("prdata 0x%08h in a cycle that does not end a read without pslverr", prdata));
      end
    end
  end

  // apb master
  longint apb_start_ps = 0;

  task automatic take_low_snapshot();
    low_fp = count_fp_grants;
    low_idle = count_idle_low;
    for (int p = 0; p < 8; p++) begin
      low_port[p] = count_port_grants[p];
      low_errors[p] = count_class_errors_old[p];
    end
    fp_size_min = fp_queue.size();
    fp_size_max = fp_queue.size();
    for (int p = 0; p < 8; p++)
      for (int c = 0; c < CLASSES; c++) begin
        class_size_min[p][c] = rc_queue[p][c].size();
        class_size_max[p][c] = rc_queue[p][c].size();
        class_peak_window[p][c] = class_peak_since_empty[p][c];
      end
    fill_tracking = 1'b1;
  endtask

  task automatic take_high_snapshot();
    repeat (4) @(posedge clk);
    @(negedge clk);
    high_fp = count_fp_grants;
    high_idle = count_idle_high;
    for (int p = 0; p < 8; p++) begin
      high_port[p] = count_port_grants[p];
      high_errors[p] = count_class_errors[p];
    end
    fill_tracking = 1'b0;
  endtask

  function automatic bit core_surely_not_ready(input longint start_ps);
    if (core_fall_ps < 0) return 1'b0;
    if (start_ps < core_fall_ps + 3 * period_ps + 40000 || start_ps < apb_rise_ps + 40000) return 1'b0;
    if (core_low) return 1'b1;
    return core_rise_ps > core_fall_ps && start_ps + PCLK_PS < core_rise_ps + 128 * period_ps;
  endfunction

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int cycles;
    if (!apb_immediate) @(negedge pclk);
    apb_immediate = 1'b0;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = write ? wdata : 32'($urandom);
    @(posedge pclk);
    apb_start_ps = now_ps();
    take_low_snapshot();
    @(negedge pclk);
    penable = 1'b1;
    cycles = 0;
    forever begin
      @(posedge pclk);
      cycles++;
      if (pready) break;
      if (cycles >= APB_TIMEOUT) begin
        fail($sformatf("APB %s of 0x%03h not completed after %0d access cycles", write ? "write" : "read", addr, cycles));
        break;
      end
    end
    rdata = prdata;
    error = pslverr;
    apb_end_edge = edge_count;
    if (core_surely_not_ready(apb_start_ps) && !(error && cycles == 1))
      fail($sformatf("APB access to 0x%03h while core-ready was low ended after %0d access cycles with pslverr %0d, expected pslverr in the first",
                     addr, cycles, error));
    if (!apb_keep_tracking) fill_tracking = 1'b0;
    apb_keep_tracking = 1'b0;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'($urandom);
    paddr = 12'($urandom);
    pwdata = 32'($urandom);
  endtask

  task automatic write_started(input logic [11:0] addr, input logic [31:0] data);
    register_kind_t kind;
    int index;
    int sub;
    decode(addr, kind, index, sub);
    config_write_counted = kind == REG_QUANTUM || kind == REG_BUCKET || (kind == REG_EXCESS && data[7:0] != shadow_excess[7:0]);
    if (config_write_counted) config_writes_active++;
    if (kind == REG_QUANTUM || kind == REG_BUCKET) shaper_writes_active++;
    if (kind == REG_EXCESS && data[8] != mark_new) begin
      mark_enable_old = shadow_excess[7:0];
      mark_old = mark_new;
      mark_new = data[8];
      mark_writing = 1'b1;
      mark_seen_new = 1'b0;
      mark_due = 32'hFFFF_FFFF;
      mark_last_old = 0;
    end
    if ((kind == REG_INTERVAL || kind == REG_QUANTUM) && shadow_enable[index]) dry[index] = 1'b0;
    if (kind == REG_BUCKET && data[0] && !shadow_enable[index]) dry_since[index] = edge_count;
    if (kind == REG_BUCKET && !data[0] && shadow_enable[index]) dry[index] = 1'b0;
    if (kind == REG_INTERVAL || kind == REG_QUANTUM) begin
      bound_paused[index] = 1'b1;
      bound_resume[index] = 32'hFFFF_FFFF;
    end else if (kind == REG_DEPTH) begin
      bound_paused[index] = 1'b1;
      depth_writing[index] = 1'b1;
    end
  endtask

  // a new INTERVAL or QUANTUM is only certain after the next refill, a new DEPTH caps at once
  task automatic write_ended(input logic [11:0] addr, input logic [31:0] data, input bit done);
    register_kind_t kind;
    int index;
    int sub;
    int old_interval;
    decode(addr, kind, index, sub);
    old_interval = 0;
    if (kind == REG_INTERVAL || kind == REG_QUANTUM) old_interval = int'(shadow_interval[index]);
    if (done)
      case (kind)
        REG_INTERVAL: shadow_interval[index] = data[9:0];
        REG_QUANTUM: shadow_quantum[index] = data[15:0];
        REG_DEPTH: shadow_depth[index] = data[7:0];
        REG_BUCKET: begin
          if (shadow_enable[index] != data[0]) enable_changed_edge[index] = edge_count;
          shadow_enable[index] = data[0];
        end
        REG_EXCESS: shadow_excess = data[8:0];
        default: ;
      endcase
    if (config_write_counted) begin
      config_writes_active--;
      config_stable_from = edge_count + 4;
      config_write_counted = 1'b0;
    end
    if (kind == REG_QUANTUM || kind == REG_BUCKET) begin
      shaper_writes_active--;
      shaper_stable_from = edge_count + 4;
    end
    if (kind == REG_EXCESS && mark_writing) begin
      mark_writing = 1'b0;
      if (done && data[8] == mark_new) begin
        if (apb_end_edge + 3 < mark_due) mark_due = apb_end_edge + 3;
        if (mark_last_old >= mark_due)
          fail($sformatf("excess grant at clk edge %0d with the old MARK_EXCESS, although the write ended at clk edge %0d",
                         mark_last_old, apb_end_edge));
      end else begin
        if (mark_seen_new) fail("excess grant marked by a MARK_EXCESS value that was never written");
        mark_new = mark_old;
        mark_due = 0;
      end
    end
    if (kind == REG_INTERVAL || kind == REG_QUANTUM) begin
      bound_resume[index] = edge_count + (old_interval > int'(shadow_interval[index]) ? old_interval : int'(shadow_interval[index]))
                            + lag_of(index) + 16;
    end else if (kind == REG_DEPTH) begin
      depth_writing[index] = 1'b0;
      if (bound_resume[index] == 0 || bound_resume[index] <= edge_count) bound_restart(index, 256 * longint'(shadow_depth[index]));
    end
  endtask

  // a write that software expects to be taken or refused by the register rules
  task automatic serve_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit refused;
    refused = write_refused(addr, data);
    write_started(addr, data);
    apb_transfer(1'b1, addr, data, unused, error);
    write_ended(addr, data, !error);
    if (error != refused)
      fail($sformatf("APB write of 0x%08h to 0x%03h ended with pslverr %0d, expected %0d", data, addr, error, refused));
  endtask

  task automatic serve_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, addr, 32'd0, data, error);
    if (error) fail($sformatf("APB read of 0x%03h ended with pslverr", addr));
  endtask

  // read a register and hold it to the model
  task automatic serve_check(input logic [11:0] addr);
    register_kind_t kind;
    int index;
    int sub;
    logic [31:0] data;
    bit error;
    int unsigned low;
    int unsigned high;
    longint tokens;
    decode(addr, kind, index, sub);
    apb_keep_tracking = 1'b1;
    apb_transfer(1'b0, addr, 32'd0, data, error);
    take_high_snapshot();
    if (error != (kind == REG_NONE))
      fail($sformatf("APB read of 0x%03h ended with pslverr %0d, expected %0d", addr, error, kind == REG_NONE));
    if (error) begin
      if (data != 32'd0) fail($sformatf("refused read of 0x%03h returned 0x%08h", addr, data));
      return;
    end
    low = 0;
    high = 0;
    case (kind)
      REG_INTERVAL: if (data != 32'(shadow_interval[index]))
        fail($sformatf("INTERVAL[%0d] reads 0x%08h, expected %0d", index, data, shadow_interval[index]));
      REG_QUANTUM: if (data != 32'(shadow_quantum[index]))
        fail($sformatf("QUANTUM[%0d] reads 0x%08h, expected 0x%04h", index, data, shadow_quantum[index]));
      REG_DEPTH: if (data != 32'(shadow_depth[index]))
        fail($sformatf("DEPTH[%0d] reads 0x%08h, expected %0d", index, data, shadow_depth[index]));
      REG_BUCKET: begin
        tokens = longint'(data[31:16]);
        if (data[0] != shadow_enable[index]) fail($sformatf("BUCKET[%0d] reads 0x%08h, ENABLE expected %0d", index, data, shadow_enable[index]));
        if (data[15:3] != 13'd0) fail($sformatf("BUCKET[%0d] reads 0x%08h with undefined bits set", index, data));
        if (!shadow_enable[index] && data[2]) fail($sformatf("BUCKET[%0d] reads 0x%08h: a disabled bucket is eligible", index, data));
        // the count and the flag may each lag a grant by two cycles
        if (shadow_enable[index] && tokens >= 1024 && !data[2])
          fail($sformatf("BUCKET[%0d] reads 0x%08h: enabled with four tokens but not eligible", index, data));
        if (tokens > 256 * longint'(shadow_depth[index]))
          fail($sformatf("BUCKET[%0d] reads 0x%08h: count above the depth of %0d tokens", index, data, shadow_depth[index]));
        if (shadow_enable[index] && edge_count > enable_changed_edge[index] + 200 && core_rise_edge + 300 < edge_count && !data[1])
          fail($sformatf("BUCKET[%0d] reads 0x%08h: enabled but not scheduled", index, data));
        if (!shadow_enable[index] && edge_count > enable_changed_edge[index] + 1023 + CLASS_LAG + 200 && data[1])
          fail($sformatf("BUCKET[%0d] reads 0x%08h: disabled for longer than an interval but still scheduled", index, data));
      end
      REG_EXCESS: if (data != 32'(shadow_excess))
        fail($sformatf("EXCESS_ENABLE reads 0x%08h, expected 0x%03h", data, shadow_excess));
      REG_INFO: if (data != INFO_VALUE) fail($sformatf("INFO reads 0x%08h, expected 0x%08h", data, INFO_VALUE));
      REG_CLASS_ERRORS: begin low = low_errors[index]; high = high_errors[index]; end
      REG_GRANTS_FP: begin low = low_fp; high = high_fp; end
      REG_GRANTS_PORT: begin low = low_port[index]; high = high_port[index]; end
      REG_IDLE: begin low = low_idle; high = high_idle; end
      REG_FP_FILL: begin
        low = fp_size_min > 3 ? fp_size_min - 3 : 0;
        high = fp_size_max > FP_HOLD_LIMIT ? FP_HOLD_LIMIT : fp_size_max;
        if (data[31:7] != 0) fail($sformatf("FP_FILL reads 0x%08h with undefined bits set", data));
      end
      REG_DROPS: begin
        low = rc_dropped[index][sub];
        high = rc_dropped[index][sub] + class_size_max[index][sub];
      end
      REG_QUEUE_FILL: begin
        high = class_size_max[index][sub] > CLASS_LIMIT ? CLASS_LIMIT : class_size_max[index][sub];
        low = (class_peak_window[index][sub] < CLASS_LIMIT && class_size_min[index][sub] > 4) ? class_size_min[index][sub] - 4 : 0;
        if (data[31:9] != 0) fail($sformatf("QUEUE_FILL[%0d][%0d] reads 0x%08h with undefined bits set", index, sub, data));
      end
      default: ;
    endcase
    if (kind >= REG_CLASS_ERRORS && (data < low || data > high))
      fail($sformatf("register 0x%03h reads %0d, expected between %0d and %0d", addr, data, low, high));
  endtask

  // every APB access runs in one process, so its code is built once
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_CHECK = 3;
  localparam int OP_EXACT = 4;
  localparam int OP_RAW = 5;
  localparam int OP_APB_RESET = 6;
  int apb_request_count = 0;
  int apb_done_count = 0;
  int request_op = 0;
  bit request_write = 1'b0;
  logic [11:0] request_addr = '0;
  logic [31:0] request_data = '0;
  longint request_delay = 0;
  int request_length = 0;
  bit request_hold = 1'b0;
  logic [31:0] reply_data = '0;
  bit reply_error = 1'b0;

  task automatic apb_request(input int op, input bit write, input logic [11:0] addr, input logic [31:0] data);
    request_op = op;
    request_write = write;
    request_addr = addr;
    request_data = data;
    apb_request_count++;
    wait (apb_done_count == apb_request_count);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    apb_request(OP_WRITE, 1'b1, addr, data);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    apb_request(OP_READ, 1'b0, addr, 32'd0);
    data = reply_data;
  endtask

  task automatic check_register(input logic [11:0] addr);
    apb_request(OP_CHECK, 1'b0, addr, 32'd0);
  endtask

  task automatic check_exact(input logic [11:0] addr, input int unsigned expected);
    apb_request(OP_EXACT, 1'b0, addr, 32'(expected));
  endtask

  task automatic apb_raw(input bit write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata,
                         output bit error);
    apb_request(OP_RAW, write, addr, wdata);
    rdata = reply_data;
    error = reply_error;
  endtask

  task automatic apb_reset_during_access(input longint delay_ps, input int length, input bit write, input logic [11:0] addr,
                                         input logic [31:0] data, input bit hold = 1'b0);
    request_delay = delay_ps;
    request_length = length;
    request_hold = hold;
    apb_request(OP_APB_RESET, write, addr, data);
  endtask

  initial begin
    logic [31:0] data;
    bit error;
    forever begin
      wait (apb_request_count != apb_done_count);
      case (request_op)
        OP_WRITE: serve_write(request_addr, request_data);
        OP_READ: begin
          serve_read(request_addr, data);
          reply_data = data;
        end
        OP_CHECK: serve_check(request_addr);
        OP_EXACT: serve_exact(request_addr, request_data);
        OP_RAW: begin
          apb_transfer(request_write, request_addr, request_data, data, error);
          reply_data = data;
          reply_error = error;
        end
        OP_APB_RESET: serve_apb_reset(request_delay, request_length, request_write, request_addr, request_data, request_hold);
        default: fail("bench: unknown APB request");
      endcase
      apb_done_count++;
    end
  end


  task automatic check_all_registers();
    for (int b = 0; b < BUCKETS; b++) begin
      check_register(interval_addr(b));
      check_register(quantum_addr(b));
      check_register(depth_addr(b));
      check_register(bucket_addr(b));
    end
    check_register(ADDR_EXCESS);
    check_register(ADDR_INFO);
    check_counters();
  endtask

  task automatic check_counters();
    check_register(ADDR_GRANTS_FP);
    check_register(ADDR_IDLE);
    check_register(ADDR_FP_FILL);
    for (int p = 0; p < 8; p++) begin
      check_register(class_errors_addr(p));
      check_register(grants_port_addr(p));
      for (int c = 0; c < CLASSES; c++) begin
        check_register(drops_addr(p, c));
        check_register(queue_fill_addr(p, c));
      end
    end
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    bit error;
    int tries;
    tries = 0;
    do begin
      apb_raw(1'b0, ADDR_INFO, 32'd0, data, error);
      if (!error && data != INFO_VALUE) fail($sformatf("INFO reads 0x%08h, expected 0x%08h", data, INFO_VALUE));
      tries++;
      if (tries > 100) fail("core-ready did not return after a core reset");
    end while (error);
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic set_bucket(input int bucket, input int interval, input int quantum, input int depth, input bit enable);
    if (int'(shadow_interval[bucket]) != interval) apb_write(interval_addr(bucket), 32'(interval));
    if (int'(shadow_quantum[bucket]) != quantum) apb_write(quantum_addr(bucket), 32'(quantum));
    if (int'(shadow_depth[bucket]) != depth) apb_write(depth_addr(bucket), 32'(depth));
    if (shadow_enable[bucket] != enable) apb_write(bucket_addr(bucket), 32'(enable));
  endtask

  task automatic set_excess(input logic [7:0] value);
    if (shadow_excess[7:0] != value) apb_write(ADDR_EXCESS, {23'd0, shadow_excess[8], value});
  endtask

  task automatic set_mark(input bit value);
    if (shadow_excess[8] != value) apb_write(ADDR_EXCESS, {23'd0, value, shadow_excess[7:0]});
  endtask

  // ports at 2.75 tokens and classes at 0.5 per 81 to 104 cycles, within every rule, and with intervals that are no
  // multiple of eight so that each bucket's events move through all the calendar macros
  task automatic configure_standard();
    for (int p = 0; p < 8; p++) begin
      set_bucket(p, 81 + p, 704, 4, 1'b1);
      for (int c = 0; c < CLASSES; c++) set_bucket(class_bucket(p, c), 83 + 7 * c + p, 128, 2, 1'b1);
    end
    set_excess(8'h00);
  endtask

  task automatic stop_traffic();
    fp_rate = 0;
    fp_backlog = 1'b0;
    fp_pending = 0;
    for (int p = 0; p < 8; p++) begin
      error_rate[p] = 0;
      for (int c = 0; c < CLASSES; c++) begin
        class_rate[p][c] = 0;
        class_fill[p][c] = 0;
      end
    end
  endtask

  task automatic clear_offers();
    @(negedge clk);
    for (int p = 0; p < 8; p++) begin
      pending_class[p].delete();
      pending_edge[p].delete();
      for (int k = 0; k < 8; k++) pending_of_class[p][k] = 0;
    end
  endtask

  function automatic int outstanding();
    int total;
    total = fp_queue.size();
    for (int p = 0; p < 8; p++)
      for (int c = 0; c < CLASSES; c++) total += rc_queue[p][c].size();
    return total;
  endfunction

  // drain every queue through idle slots, then hold the counters to the model
  task automatic drain_and_check();
    int quiet_cycles;
    int waited;
    rc_entry_t entry;
    int unsigned held;
    stop_traffic();
    clear_offers();
    fp_ready_watch = 1'b0;
    expect_no_fp_grant = 1'b0;
    continuous_output = 1'b0;
    rr_check = 1'b0;
    for (int p = 0; p < 8; p++)
      for (int c = 0; c < CLASSES; c++) forbid_class[p][c] = 1'b0;
    cycles(8);
    set_excess(8'hFF);
    quiet_cycles = 0;
    waited = 0;
    while (quiet_cycles < 300) begin
      @(negedge clk);
      waited++;
      if (ms_valid || fp_queue.size() > 0 || rc_valid != 0 || fp_in_valid) quiet_cycles = 0;
      else quiet_cycles++;
      if (waited > 20000) fail($sformatf("queues did not drain: %0d descriptors still outstanding", outstanding()));
    end
    for (int p = 0; p < 8; p++)
      for (int c = 0; c < CLASSES; c++)
        while (rc_queue[p][c].size() > 0) begin
          entry = rc_queue[p][c].pop_front();
          held = entry.index - entry.delivered_before - rc_dropped[p][c];
          if (held < CLASS_LIMIT)
            fail($sformatf("port %0d class %0d descriptor 0x%016h (number %0d) never appeared on ms_*", p, c, entry.descriptor, entry.index));
          rc_dropped[p][c]++;
        end
    // quiescent, so every counter bound is exact
    check_counters();
  endtask

  task automatic serve_exact(input logic [11:0] addr, input int unsigned expected);
    logic [31:0] data;
    serve_read(addr, data);
    if (data != expected) fail($sformatf("register 0x%03h reads %0d, expected %0d", addr, data, expected));
  endtask

  task automatic finish_run();
    drain_and_check();
    $display("INFO %s: %0d front-panel and %0d recirculated grants, %0d clk cycles, %0d descriptors discarded by resets",
             test_name, total_fp_grants, total_rc_grants, edge_count, discarded_by_reset);
    $display("BENCH PASS");
    $finish;
  endtask

  // rate of every backlogged class (or port) against Q/I over a window
  task automatic measure_rates(input int window, input bit by_port, input string label);
    int unsigned start_class [8][CLASSES];
    int unsigned start_port [8];
    int bucket;
    int grants;
    longint floor_value;
    longint ceiling_value;
    int checked;
    @(negedge clk);
    for (int p = 0; p < 8; p++) begin
      start_port[p] = count_port_grants[p];
      for (int c = 0; c < CLASSES; c++) start_class[p][c] = rc_delivered[p][c];
    end
    cycles(window);
    checked = 0;
    for (int p = 0; p < 8; p++) begin
      bit backlogged;
      backlogged = 1'b0;
      for (int c = 0; c < CLASSES; c++) if (class_fill[p][c] > 0) backlogged = 1'b1;
      if (by_port) begin
        if (!backlogged || !shadow_enable[p]) continue;
        grants = int'(count_port_grants[p] - start_port[p]);
        floor_value = grant_floor(int'(shadow_quantum[p]), int'(shadow_interval[p]), PORT_LAG, window);
        ceiling_value = grant_ceiling(256 * longint'(shadow_depth[p]), int'(shadow_quantum[p]), int'(shadow_interval[p]), PORT_LAG, window);
        if (grants < floor_value || grants > ceiling_value)
          fail($sformatf("%s: port %0d got %0d grants in %0d cycles, expected %0d to %0d for Q 0x%04h at I %0d",
                         label, p, grants, window, floor_value, ceiling_value, shadow_quantum[p], shadow_interval[p]));
        checked++;
      end else begin
        for (int c = 0; c < CLASSES; c++) begin
          bucket = class_bucket(p, c);
          if (class_fill[p][c] == 0 || !shadow_enable[bucket]) continue;
          grants = int'(rc_delivered[p][c] - start_class[p][c]);
          floor_value = grant_floor(int'(shadow_quantum[bucket]), int'(shadow_interval[bucket]), CLASS_LAG, window);
          ceiling_value = grant_ceiling(256 * longint'(shadow_depth[bucket]), int'(shadow_quantum[bucket]),
                                        int'(shadow_interval[bucket]), CLASS_LAG, window);
          if (grants < floor_value || grants > ceiling_value)
            fail($sformatf("%s: port %0d class %0d got %0d grants in %0d cycles, expected %0d to %0d for Q 0x%04h at I %0d",
                           label, p, c, grants, window, floor_value, ceiling_value, shadow_quantum[bucket], shadow_interval[bucket]));
          checked++;
        end
      end
    end
    $display("INFO %s: %0d buckets within their rate over %0d cycles", label, checked, window);
  endtask

  // a core reset driven between clk edges; traffic offered meanwhile is left running
  task automatic core_reset_pulse(input int length_cycles);
    @(negedge clk);
    #0.2;
    rst_n = 1'b0;
    core_fall_ps = now_ps();
    repeat (length_cycles) @(negedge clk);
    #0.2;
    rst_n = 1'b1;
    core_rise_ps = now_ps();
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    core_fall_ps = 0;
    judge_from = 6;
    apb_judge_from = 5;
    reset_models();
    repeat (8) @(posedge pclk);
    #1.3;
    presetn = 1'b1;
    apb_rise_ps = now_ps();
    repeat (3) @(negedge clk);
    #0.2;
    rst_n = 1'b1;
    core_rise_ps = now_ps();
    wait_core_ready();
  endtask

  // enable each listed bucket at a cycle chosen so that all of them come due in one calendar slot
  task automatic align_buckets(input int count, input int order [BUCKETS], input int final_interval [BUCKETS],
                               input int modulus, input int busy_period);
    longint base;
    longint target;
    longint phase;
    longint slot;
    longint first_interval;
    longint distance;
    int bucket;
    int step;
    bit placed;
    base = 0;
    for (int n = 0; n < count; n++) begin
      bucket = order[n];
      placed = 1'b0;
      while (!placed) begin
        step = 14;
        forever begin
          target = pclk_posedge_ps + longint'(step) * PCLK_PS;
          phase = (target + half_ps) % period_ps;
          slot = (target + half_ps) / period_ps + 1;
          if (phase >= 60 && phase <= 484) begin
            if (n == 0) begin
              base = slot + 300;
              first_interval = 300;
              break;
            end
            first_interval = ((base - slot) % modulus + modulus) % modulus;
            while (first_interval < 200) first_interval += modulus;
            distance = ((slot - base) % busy_period + busy_period) % busy_period;
            if (first_interval <= 1023 && distance > 64 && distance < busy_period - 4) break;
          end
          step++;
        end
        apb_write(interval_addr(bucket), 32'(first_interval));
        if (pclk_posedge_ps >= target - PCLK_PS) continue;
        while (now_ps() < target - PCLK_PS) @(posedge pclk);
        #0.1;
        apb_write(bucket_addr(bucket), 32'd1);
        if (apb_start_ps != target) fail("bench: aligned enable started on the wrong pclk edge");
        apb_write(interval_addr(bucket), 32'(final_interval[bucket]));
        placed = 1'b1;
      end
    end
  endtask

  task automatic fill_all_classes(input int target);
    for (int p = 0; p < 8; p++)
      for (int c = 0; c < CLASSES; c++) class_fill[p][c] = target;
  endtask

  // tests

  task automatic test_traffic();
    watchdog_limit = 260000;

    // Excess mark on every port, with half the ports let into idle slots at a time. Class 0 conforms,
    // class 1 gets a quantum of 1 from a count of 0, so it is granted only as excess, and class 2 is disabled.
    for (int p = 0; p < 8; p++) begin
      set_bucket(p, 80, 16'h0400, 8, 1'b1);
      set_bucket(class_bucket(p, 0), 80, 16'h0100, 2, 1'b1);
      set_bucket(class_bucket(p, 1), 1023, 16'h0001, 1, 1'b1);
      for (int c = 0; c < CLASSES; c++) class_fill[p][c] = 3;
    end
    fp_rate = 5000;
    for (int phase = 0; phase < 6; phase++) begin
      set_excess(phase % 2 == 0 ? 8'h0F : 8'hF0);
      set_mark(phase / 2 == 1);
      cycles(700);
    end

    // marking switched in traffic, mostly in the same write as the ports let into idle slots
    for (int k = 0; k < 10; k++) begin
      apb_write(ADDR_EXCESS, k % 2 == 0 ? 32'h0000_01F0 : 32'h0000_000F);
      cycles(10 + 9 * k);
    end

    // With class 2 drained and the front panel light, the excess grants after a write of 0x1FF come close
    // together, all on ports that the write let in.
    for (int p = 0; p < 8; p++) class_fill[p][2] = 0;
    set_excess(8'h00);
    fp_rate = 1000;
    cycles(300);
    for (int k = 0; k < 20; k++) begin
      apb_write(ADDR_EXCESS, k % 2 == 0 ? 32'h0000_01FF : 32'h0000_0000);
      cycles(30 + 3 * k);
    end
    cycles(100);
    for (int p = 0; p < 8; p++)
      for (int value = 0; value < 2; value++)
        for (int kind = 0; kind < 3; kind++)
          if (mark_grants[p][value][kind] == 0)
            fail($sformatf("bench: port %0d had no %s grant with MARK_EXCESS %0d", p,
                           kind == 0 ? "conforming" : kind == 1 ? "never-conforming" : "tokenless", value));
    $display("INFO traffic: port 0 had %0d, %0d and %0d conforming, never-conforming and tokenless grants unmarked, %0d, %0d and %0d marked",
             mark_grants[0][0][0], mark_grants[0][0][1], mark_grants[0][0][2],
             mark_grants[0][1][0], mark_grants[0][1][1], mark_grants[0][1][2]);
    for (int value = 0; value < 2; value++)
      if (mark_fp[value][0] == 0 || mark_fp[value][1] == 0)
        fail($sformatf("bench: front-panel descriptors with MARK_EXCESS %0d did not carry both values of bit 64", value));
    stop_traffic();
    set_excess(8'hFF);
    while (outstanding() > 0) cycles(50);

    for (int p = 0; p < 8; p++) begin
      set_bucket(p, 80, 704, 4, 1'b1);
      for (int c = 0; c < CLASSES; c++)
        set_bucket(class_bucket(p, c), 80 + 20 * c, 96 + 32 * c, 3, !(p == 7 && c == 2));
    end
    set_excess(8'h40);

    // mixed traffic
    for (int p = 0; p < 8; p++) begin
      port_sparse[p] = p < 4;
      for (int c = 0; c < CLASSES; c++) class_rate[p][c] = 20 + 15 * ((p + c) % 4);
    end
    error_rate[5] = 150;
    error_rate[2] = 60;
    for (int round = 0; round < 15; round++) begin
      case (round % 5)
        0: fp_rate = 3000;
        1: fp_rate = 9000;
        2: fp_rate = 0;
        3: fp_backlog = 1'b1;
        default: fp_rate = 6000;
      endcase
      cycles(600);
      fp_backlog = 1'b0;
      if (round == 6) check_counters();
      if (round == 9) begin
        set_bucket(class_bucket(3, 1), 120, 200, 3, 1'b1);
        set_excess(8'hC1);
      end
    end
    stop_traffic();
    for (int p = 0; p < 8; p++) port_sparse[p] = 1'b0;
    set_excess(8'hFF);
    cycles(1500);

    // a reload in flight while a descriptor arrives for the same class
    set_excess(8'h40);
    for (int trial = 0; trial < 30; trial++) begin
      int port;
      int class_index;
      port = trial % 3 == 2 ? 6 : 7;
      class_index = 2;
      @(negedge clk);
      push_offer(port, class_index, edge_count + 1);
      push_offer(port, class_index, edge_count + 2);
      push_offer(port, class_index, edge_count + 2 + trial / 2);
      cycles(45);
    end
    set_excess(8'h00);

    // backlogged class behind a leaving excess head
    set_excess(8'hFF);
    while (outstanding() > 0) cycles(50);
    set_excess(8'h00);
    set_bucket(6, 80, 16'hFFFF, 255, 1'b1);
    set_bucket(class_bucket(6, 1), 80, 16'hFFFF, 255, 1'b1);
    apb_write(bucket_addr(class_bucket(6, 0)), 32'd0);
    apb_write(bucket_addr(class_bucket(6, 2)), 32'd0);
    cycles(200);

    // Classes 0 and 2 in turn get two descriptors around a class 1 grant, at every phase and gap, so that
    // one of them is granted just before class 1 while its next descriptor arrives.
    spacing_port = 6;
    spacing_class = 1;
    spacing_checked = 0;
    for (int trial = 0; trial < 64; trial++) begin
      int other;
      other = trial < 32 ? 0 : 2;
      for (int k = 0; k < 12; k++) push_offer(6, 1, 0);
      cycles(24);
      do @(negedge clk); while (!(ms_valid && ms_recirc && ms_port == 3'd6 && ms_class == 3'd1));
      push_offer(6, other, edge_count + trial % 4);
      push_offer(6, other, edge_count + trial % 4 + 1 + trial / 4 % 8);
      cycles(24);
    end
    while (outstanding() > 0) cycles(10);
    spacing_port = -1;
    spacing_due = 0;
    $display("INFO traffic: port 6 class 1 granted again four cycles after each of %0d grants with a backlog", spacing_checked);
    if (spacing_checked < 400) fail($sformatf("bench: only %0d grants of port 6 class 1 with a backlog", spacing_checked));
    apb_write(bucket_addr(class_bucket(6, 0)), 32'd1);
    apb_write(bucket_addr(class_bucket(6, 2)), 32'd1);

    // front-panel bypass while the last buffer entry is read
    set_bucket(0, 80, 16'hFFFF, 255, 1'b1);
    set_bucket(class_bucket(0, 0), 80, 16'hFFFF, 255, 1'b1);
    set_bucket(class_bucket(0, 1), 80, 16'hFFFF, 255, 1'b1);
    class_fill[0][0] = 8;
    class_fill[0][1] = 8;
    cycles(200);
    for (int trial = 0; trial < 24; trial++) begin
      fp_backlog = 1'b1;
      cycles(20 + trial % 7);
      fp_backlog = 1'b0;
      @(negedge clk);
      fp_not_before = edge_count + trial / 2;
      fp_pending = 1;
      cycles(60);
    end
    fp_not_before = 0;
    stop_traffic();
    cycles(100);

    // every class conforming with plenty of tokens: round robin, and the front panel waits
    for (int b = 0; b < BUCKETS; b++) set_bucket(b, 80, 16'hFFFF, 255, 1'b1);
    fill_all_classes(20);
    fp_backlog = 1'b1;
    cycles(400);
    rr_restart();
    rr_check = 1'b1;
    expect_no_fp_grant = 1'b1;
    cycles(600);
    check_register(ADDR_FP_FILL);
    check_register(queue_fill_addr(2, 1));
    cycles(400);
    rr_check = 1'b0;
    expect_no_fp_grant = 1'b0;

    // one port alone with full class regions: its grants must follow each other, then one token a refill
    fill_all_classes(0);
    cycles(400);
    for (int p = 0; p < 8; p++) begin
      apb_write(bucket_addr(p), 32'd0);
      for (int c = 0; c < CLASSES; c++) class_fill[p][c] = 50;
      cycles(250);
      apb_write(bucket_addr(p), 32'd1);
      cycles(30);
      saturated_port = p;
      cycles(200);
      saturated_port = -1;
      set_bucket(p, 80, 16'h0100, 2, 1'b1);
      cycles(500);
      set_bucket(p, 80, 16'hFFFF, 255, 1'b1);
      for (int c = 0; c < CLASSES; c++) class_fill[p][c] = 0;
    end
    cycles(100);

    // two ports take turns, each granted and offered at most once in two cycles, so rc_ready stays high
    for (int pair = 0; pair < 4; pair++) begin
      for (int p = 2 * pair; p < 2 * pair + 2; p++) begin
        port_sparse[p] = 1'b1;
        for (int c = 0; c < CLASSES; c++) class_fill[p][c] = 6;
      end
      cycles(500);
      for (int p = 2 * pair; p < 2 * pair + 2; p++)
        for (int c = 0; c < CLASSES; c++) class_fill[p][c] = 0;
      cycles(60);
      for (int p = 2 * pair; p < 2 * pair + 2; p++) port_sparse[p] = 1'b0;
    end
    fp_backlog = 1'b0;
    clear_offers();
    cycles(300);

    // excess only: every port bucket disabled, front panel idle
    for (int p = 0; p < 8; p++) apb_write(bucket_addr(p), 32'd0);
    fill_all_classes(20);
    cycles(300);
    rr_restart();
    rr_check = 1'b1;
    cycles(1500);
    rr_check = 1'b0;
    finish_run();
  endtask

  task automatic test_fp_rate();
    watchdog_limit = 100000;
    fp_ready_watch = 1'b1;
    fp_backlog = 1'b1;
    cycles(20);
    continuous_output = 1'b1;
    cycles(1500);
    check_register(ADDR_FP_FILL);
    check_register(ADDR_GRANTS_FP);
    cycles(1000);
    continuous_output = 1'b0;
    fp_backlog = 1'b0;
    fp_rate = 7000;
    fp_random = 1'b1;
    cycles(2500);
    check_register(ADDR_FP_FILL);
    check_register(ADDR_IDLE);
    fp_random = 1'b0;
    fp_rate = 7003;
    cycles(2500);
    fp_random = 1'b1;
    for (int burst = 0; burst < 20; burst++) begin
      fp_rate = 10000;
      cycles(5 + $urandom_range(40));
      fp_rate = 2000;
      cycles($urandom_range(30));
    end
    finish_run();
  endtask

  task automatic test_workload();
    watchdog_limit = 150000;
    configure_standard();
    fill_all_classes(40);
    fp_backlog = 1'b1;
    cycles(2000);
    continuous_output = 1'b1;
    @(negedge clk);
    kcycle_grants = 0;
    kcycle_window = 1000;
    cycles(1001);
    $display("FIGURE grants_per_kcycle %0d", kcycle_grants);
    if (kcycle_grants != 1000) fail($sformatf("%0d grants in 1000 cycles with every source backlogged", kcycle_grants));
    measure_rates(4000, 1'b0, "workload");
    continuous_output = 1'b0;

    // front-panel latency with only excess recirculation behind it
    fp_backlog = 1'b0;
    cycles(200);
    for (int p = 0; p < 8; p++) apb_write(bucket_addr(p), 32'd0);
    set_excess(8'hFF);
    cycles(300);
    latency_window = 1'b1;
    for (int k = 0; k < 150; k++) begin
      @(negedge clk);
      fp_not_before = edge_count + 6 + $urandom_range(8);
      fp_pending = 1;
      cycles(15);
    end
    latency_window = 1'b0;
    fp_not_before = 0;
    if (latency_samples < 100) fail($sformatf("bench: only %0d front-panel latency samples", latency_samples));
    $display("FIGURE fp_latency_cycles %0d", latency_max);
    finish_run();
  endtask

  // every register with a value other than its reset value
  task automatic configure_all_registers();
    for (int b = 0; b < BUCKETS; b++)
      set_bucket(b, 80 + 17 * b, 64 + 3 * b, 2 + b % 5, b % 3 != 0);
    set_excess(8'h5A);
    set_mark(1'b1);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    bit error;
    watchdog_limit = 260000;
    configure_all_registers();
    fp_rate = 5000;
    for (int p = 0; p < 8; p++)
      for (int c = 0; c < CLASSES; c++) class_rate[p][c] = 40;
    error_rate[3] = 200;
    cycles(1500);

    // reset alone in mid-traffic, with an access in the first pclk cycle after it
    core_reset_pulse(3);
    apb_immediate = 1'b1;
    apb_raw(1'b1, quantum_addr(5), 32'h0000_BEEF, data, error);
    if (!error) fail("APB write in the first pclk cycle after a core reset was not refused");
    wait_core_ready();
    check_all_registers();
    cycles(500);

    // a longer reset with the front panel backlogged
    configure_standard();
    fill_all_classes(10);
    fp_backlog = 1'b1;
    cycles(800);
    core_reset_pulse(20);
    apb_immediate = 1'b1;
    apb_raw(1'b0, grants_port_addr(2), 32'd0, data, error);
    if (!error) fail("APB read in the first pclk cycle after a core reset was not refused");
    wait_core_ready();
    check_all_registers();

    // Reset one to three cycles after a marked excess grant. Every bucket is disabled after a reset,
    // so every grant is excess and must be unmarked once the reset has cleared MARK_EXCESS.
    fp_backlog = 1'b0;
    fp_rate = 5000;
    for (int delay = 0; delay < 3; delay++) begin
      int waited;
      int unsigned shown;
      set_mark(1'b1);
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
        if (waited > 2000) fail("no marked excess grant within 2000 cycles");
      end while (!(ms_valid && ms_recirc && ms_desc[64]));
      cycles(delay);
      core_reset_pulse(3);
      wait_core_ready();
      check_exact(ADDR_EXCESS, 0);
      shown = total_rc_grants;
      cycles(400);
      if (total_rc_grants == shown) fail("bench: no recirculated grant after the core reset");
    end
    stop_traffic();
    configure_standard();
    fill_all_classes(6);
    fp_rate = 6000;
    cycles(2000);
    finish_run();
  endtask

  task automatic serve_apb_reset(input longint delay_ps, input int length, input bit write, input logic [11:0] addr,
                                 input logic [31:0] data, input bit hold);
    logic [31:0] previous;
    logic [31:0] readback;
    logic [31:0] mask;
    bit error;
    bit hit;
    bit done;
    bit done_error;
    register_kind_t kind;
    int index;
    int sub;
    decode(addr, kind, index, sub);
    case (kind)
      REG_QUANTUM: begin previous = 32'(shadow_quantum[index]); mask = 32'hFFFF; end
      REG_INTERVAL: begin previous = 32'(shadow_interval[index]); mask = 32'h3FF; end
      REG_DEPTH: begin previous = 32'(shadow_depth[index]); mask = 32'hFF; end
      default: begin previous = 32'(shadow_excess); mask = 32'h1FF; end
    endcase
    hit = 1'b0;
    done = 1'b0;
    done_error = 1'b0;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    if (write) write_started(addr, data);
    fork
      begin
        @(posedge pclk);
        if (!hit) begin
          @(negedge pclk);
          if (!hit) penable = 1'b1;
        end
        while (!hit && !done) begin
          @(posedge pclk);
          if (!hit && pready) begin
            done = 1'b1;
            done_error = pslverr;
          end
        end
        if (done) begin
          @(negedge pclk);
          if (!hit) begin
            psel = 1'b0;
            penable = 1'b0;
          end
        end
      end
      begin
        #(real'(delay_ps) / 1000.0);
        hit = 1'b1;
        presetn = 1'b0;
        if (!hold) begin
          psel = 1'b0;
          penable = 1'b0;
        end
      end
    join
    #(10.0 * length + 1.7);
    presetn = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    apb_rise_ps = now_ps();

    // an access in the first pclk cycle after the reset
    apb_immediate = 1'b1;
    apb_transfer(1'b0, addr, 32'd0, readback, error);
    if (error) fail($sformatf("APB read of 0x%03h right after an APB reset ended with pslverr", addr));
    if (write) begin
      if (done && !done_error && readback != (data & mask))
        fail($sformatf("register 0x%03h reads 0x%08h after a completed write of 0x%08h", addr, readback, data));
      if (readback != previous && readback != (data & mask))
        fail($sformatf("register 0x%03h reads 0x%08h after an abandoned write of 0x%08h, expected the old 0x%08h or the new value",
                       addr, readback, data, previous));
      write_ended(addr, readback, 1'b1);
    end else if (readback != previous) begin
      fail($sformatf("register 0x%03h reads 0x%08h after an APB reset, expected 0x%08h", addr, readback, previous));
    end
  endtask

  task automatic test_apb_reset();
    int marked;
    watchdog_limit = 150000;
    configure_standard();
    for (int b = 8; b < BUCKETS; b++) apb_write(interval_addr(b), 32'(80 + 3 * b));
    for (int b = 8; b < 16; b++) apb_write(quantum_addr(b), 32'h0040 + 32'(b));
    set_excess(8'h00);
    fp_rate = 6000;
    for (int p = 0; p < 8; p++)
      for (int c = 0; c < CLASSES; c++) class_fill[p][c] = 4 + c;
    cycles(600);

    // idle bus
    @(negedge pclk);
    #3.1;
    presetn = 1'b0;
    #81.7;
    presetn = 1'b1;
    apb_rise_ps = now_ps();
    apb_immediate = 1'b1;
    check_register(ADDR_INFO);

    // mid-access, from the setup phase to the end of the access
    for (int k = 0; k < 12; k++)
      apb_reset_during_access(1300 + 7100 * k, k % 4 == 3 ? 9 : 2 + k % 2, 1'b1, quantum_addr(8 + k % 8), 32'h0020 + 32'(k * 5));
    apb_reset_during_access(23000, 2, 1'b0, quantum_addr(9), 32'd0);
    apb_reset_during_access(41000, 12, 1'b1, ADDR_EXCESS, 32'h0000_0000);
    apb_reset_during_access(30500, 2, 1'b1, interval_addr(20), 32'd333);

    // a master that is not reset holds its access, and the slave keeps pready low through the reset
    for (int k = 0; k < 4; k++)
      apb_reset_during_access(12700 + 9300 * k, 8, 1'b1, quantum_addr(16 + k), 32'h0030 + 32'(k), 1'b1);
    check_counters();
    check_all_registers();
    measure_rates(3000, 1'b0, "after apb resets");

    // MARK_EXCESS kept through apb resets, idle and mid-write, with port 6 class 2 granted as excess
    apb_write(bucket_addr(class_bucket(6, 2)), 32'd0);
    set_mark(1'b1);
    cycles(300);
    @(negedge pclk);
    #3.1;
    presetn = 1'b0;
    #81.7;
    presetn = 1'b1;
    apb_rise_ps = now_ps();
    apb_immediate = 1'b1;
    check_register(ADDR_EXCESS);
    apb_reset_during_access(41000, 12, 1'b1, ADDR_EXCESS, 32'h0000_0181);
    marked = mark_grants[6][1][1];
    cycles(600);
    if (mark_grants[6][1][1] == marked) fail("bench: no excess grant of port 6 class 2 after the apb resets");
    check_register(ADDR_EXCESS);
    finish_run();
  endtask

  task automatic test_reset_access();
    logic [31:0] data;
    bit error;
    watchdog_limit = 250000;
    for (int b = 0; b < 16; b++) apb_write(quantum_addr(b), 32'h0010 + 32'(b));
    set_excess(8'hFF);
    fp_rate = 4000;
    for (int p = 0; p < 8; p++) class_rate[p][p % CLASSES] = 300;
    cycles(400);

    // accesses during a long core reset
    fork
      core_reset_pulse(600);
      begin
        repeat (2) @(posedge pclk);
        apb_raw(1'b1, quantum_addr(20), 32'h0000_1111, data, error);
        apb_raw(1'b1, interval_addr(3), 32'd500, data, error);
        if (!error) fail("INTERVAL write during a core reset was not refused");
        apb_raw(1'b1, ADDR_EXCESS, 32'h0000_000F, data, error);
        if (!error) fail("EXCESS_ENABLE write during a core reset was not refused");
        apb_raw(1'b0, quantum_addr(0), 32'd0, data, error);
        if (!error || data != 0) fail("read during a core reset was not refused with zero data");
        repeat (20) begin
          apb_raw(1'b1, quantum_addr(21), 32'h0000_2222, data, error);
          if (!error) fail("write during a core reset was not refused");
        end
      end
    join
    apb_immediate = 1'b1;
    apb_raw(1'b1, quantum_addr(22), 32'h0000_3333, data, error);
    if (!error) fail("write in the first pclk cycle after a core reset was not refused");
    wait_core_ready();
    check_exact(quantum_addr(20), 0);
    check_exact(quantum_addr(21), 0);
    check_exact(quantum_addr(22), 0);
    check_exact(interval_addr(3), 1023);
    check_exact(ADDR_EXCESS, 0);
    check_exact(quantum_addr(0), 0);

    // a core reset at every point of a write, the acknowledge window included
    for (int k = 0; k < 20; k++) begin
      set_excess(8'hFF);
      fork
        apb_raw(1'b1, quantum_addr(k), 32'h0100 + 32'(k), data, error);
        begin
          longint phase;
          @(posedge pclk);
          #(3.3 + 3.7 * k);
          phase = (now_ps() + half_ps) % period_ps;
          if (phase < 80 || phase > period_ps - 80) #0.3;
          rst_n = 1'b0;
          core_fall_ps = now_ps();
          #(3.0 * period_ns);
          rst_n = 1'b1;
          core_rise_ps = now_ps();
        end
      join
      apb_immediate = 1'b1;
      apb_raw(1'b0, ADDR_INFO, 32'd0, data, error);
      wait_core_ready();
      check_exact(quantum_addr(k), 0);
      check_exact(ADDR_EXCESS, 0);
    end

    // a minimum-length reset with a write raised within the next pclk cycle
    for (int k = 0; k < 10; k++) begin
      longint phase;
      cycles(50);
      @(posedge pclk);
      #(0.7 + 0.93 * k);
      phase = (now_ps() + half_ps) % period_ps;
      if (phase < 80 || phase > period_ps - 80) #0.3;
      rst_n = 1'b0;
      core_fall_ps = now_ps();
      fork
        begin
          #(2.0 * period_ns);
          rst_n = 1'b1;
          core_rise_ps = now_ps();
        end
        apb_raw(1'b1, quantum_addr(20 + k), 32'h3000 + 32'(k), data, error);
      join
      wait_core_ready();
      check_exact(quantum_addr(20 + k), 0);
    end
    stop_traffic();
    configure_standard();
    fill_all_classes(5);
    fp_rate = 5000;
    cycles(1500);
    finish_run();
  endtask

  task automatic test_calendar();
    int order [BUCKETS];
    int final_interval [BUCKETS];
    watchdog_limit = 300000;

    // every bucket due in one slot at I = 80, class rates first
    for (int b = 0; b < BUCKETS; b++) begin
      order[b] = b;
      final_interval[b] = 80;
      if (b < 8) begin
        apb_write(quantum_addr(b), 32'h0800);
        apb_write(depth_addr(b), 32'd9);
      end else begin
        apb_write(quantum_addr(b), 32'h0200);
        apb_write(depth_addr(b), 32'd3);
      end
    end
    fill_all_classes(12);
    fp_backlog = 1'b1;
    align_buckets(BUCKETS, order, final_interval, 80, 80);
    cycles(400);
    measure_rates(10000, 1'b0, "calendar I=80 classes");
    for (int b = 0; b < BUCKETS; b++) begin
      if (b < 8) begin
        apb_write(quantum_addr(b), 32'h0300);
        apb_write(depth_addr(b), 32'd4);
      end else begin
        apb_write(depth_addr(b), 32'd9);
        apb_write(quantum_addr(b), 32'h0800);
      end
    end
    cycles(300);
    measure_rates(10000, 1'b1, "calendar I=80 ports");
    for (int b = 0; b < BUCKETS; b++) check_register(bucket_addr(b));

    // again at I = 1023, after every event has found its bucket disabled
    for (int b = 0; b < BUCKETS; b++) apb_write(bucket_addr(b), 32'd0);
    cycles(1400);
    for (int b = 0; b < BUCKETS; b++) check_register(bucket_addr(b));
    for (int b = 0; b < BUCKETS; b++) begin
      final_interval[b] = 1023;
      if (b < 8) begin
        apb_write(depth_addr(b), 32'd37);
        apb_write(quantum_addr(b), 32'h2400);
      end else begin
        apb_write(quantum_addr(b), 32'h0600);
        apb_write(depth_addr(b), 32'd7);
      end
    end
    align_buckets(BUCKETS, order, final_interval, 1023, 1023);
    cycles(1200);
    measure_rates(8184, 1'b0, "calendar I=1023 classes");
    for (int b = 0; b < BUCKETS; b++) begin
      if (b < 8) begin
        apb_write(quantum_addr(b), 32'h1E00);
        apb_write(depth_addr(b), 32'd31);
      end else begin
        apb_write(depth_addr(b), 32'd41);
        apb_write(quantum_addr(b), 32'h2800);
      end
    end
    cycles(1200);
    measure_rates(8184, 1'b1, "calendar I=1023 ports");
    for (int b = 0; b < BUCKETS; b++) check_register(bucket_addr(b));

    // Intervals of every residue modulo 8 in a busy wheel, so that refills often target the bank
    // that a clear holds. Port 0 at 83 meets that bank whenever it is served at once.
    for (int b = 0; b < BUCKETS; b++) begin
      apb_write(interval_addr(b), 32'(b < 8 ? 83 + b : 80 + (5 * b) % 32));
      if (b < 8) begin
        apb_write(quantum_addr(b), 32'h0900);
        apb_write(depth_addr(b), 32'd10);
      end else begin
        apb_write(depth_addr(b), 32'd3);
        apb_write(quantum_addr(b), 32'h0200);
      end
    end
    cycles(1200);
    measure_rates(6000, 1'b0, "calendar mixed intervals classes");
    for (int b = 0; b < BUCKETS; b++) begin
      apb_write(interval_addr(b), 32'(b < 8 ? 87 + 3 * b : 81 + (3 * b) % 29));
      if (b < 8) begin
        apb_write(depth_addr(b), 32'd4);
        apb_write(quantum_addr(b), 32'h0300);
      end else begin
        apb_write(quantum_addr(b), 32'h0800);
        apb_write(depth_addr(b), 32'd9);
      end
    end
    cycles(300);
    measure_rates(6000, 1'b1, "calendar mixed intervals ports");
    for (int b = 0; b < BUCKETS; b++) check_register(bucket_addr(b));

    // the front-panel grant counter carries past 16 bits
    while (count_fp_grants < 66000) cycles(1000);
    check_register(ADDR_GRANTS_FP);
    finish_run();
  endtask

  task automatic test_enable();
    logic [31:0] data;
    logic [31:0] kept;
    bit error;
    int unsigned shown_four;
    int unsigned shown_five;
    watchdog_limit = 150000;

    // disable and enable within one interval in traffic
    set_bucket(1, 80, 16'h0800, 9, 1'b1);
    set_bucket(class_bucket(1, 2), 240, 16'h0100, 2, 1'b1);
    set_bucket(class_bucket(1, 0), 85, 16'h0080, 2, 1'b1);
    class_fill[1][2] = 10;
    class_fill[1][0] = 10;
    fp_backlog = 1'b1;
    cycles(600);
    measure_rates(4800, 1'b0, "before toggling");
    for (int k = 0; k < 14; k++) begin
      apb_write(bucket_addr(class_bucket(1, 2)), 32'd0);
      cycles($urandom_range(40));
      apb_write(bucket_addr(class_bucket(1, 2)), 32'd1);
      cycles(100 + $urandom_range(300));
    end

    // disabled across a due event, count kept
    apb_write(bucket_addr(class_bucket(1, 2)), 32'd0);
    cycles(20);
    apb_read(bucket_addr(class_bucket(1, 2)), kept);
    cycles(400);
    apb_read(bucket_addr(class_bucket(1, 2)), data);
    if (data[31:16] != kept[31:16]) fail($sformatf("a disabled bucket's count moved from 0x%04h to 0x%04h", kept[31:16], data[31:16]));
    if (data[1]) fail("a bucket disabled across its due event is still scheduled");
    apb_write(bucket_addr(class_bucket(1, 2)), 32'd1);
    cycles(300);
    measure_rates(4800, 1'b0, "after toggling");
    stop_traffic();

    // an enable refused during the sweep, then written as soon as the core is ready
    core_reset_pulse(3);
    apb_immediate = 1'b1;
    apb_raw(1'b1, quantum_addr(12), 32'h0000_0055, data, error);
    repeat (3) @(posedge pclk);
    apb_raw(1'b1, bucket_addr(class_bucket(0, 0)), 32'd1, data, error);
    if (!error) fail("enable written during the sweep was not refused");
    wait_core_ready();
    apb_write(bucket_addr(class_bucket(0, 0)), 32'd1);
    set_bucket(class_bucket(0, 0), 100, 16'h0100, 2, 1'b1);
    set_bucket(0, 80, 16'h0400, 5, 1'b1);
    check_exact(quantum_addr(12), 0);
    class_fill[0][0] = 10;
    fp_backlog = 1'b1;
    cycles(1300);
    measure_rates(3000, 1'b0, "enabled at the end of the sweep");
    stop_traffic();
    cycles(200);

    // classes that can never conform drain through idle slots with EXCESS_ENABLE clear
    set_excess(8'h00);
    set_bucket(4, 80, 16'h0100, 2, 1'b1);
    set_bucket(class_bucket(4, 0), 80, 16'h0100, 2, 1'b0);
    set_bucket(class_bucket(4, 1), 80, 16'h0000, 2, 1'b1);
    set_bucket(5, 80, 16'h0100, 2, 1'b0);
    set_bucket(class_bucket(5, 0), 80, 16'h0100, 2, 1'b1);
    set_bucket(6, 80, 16'h0000, 2, 1'b1);
    set_bucket(class_bucket(6, 0), 80, 16'h0100, 2, 1'b1);
    set_bucket(7, 80, 16'h0400, 5, 1'b1);
    set_bucket(class_bucket(7, 0), 1023, 16'h0001, 2, 1'b1);
    set_bucket(class_bucket(7, 1), 80, 16'h0400, 5, 1'b1);
    set_bucket(class_bucket(7, 2), 80, 16'h0400, 5, 1'b1);
    forbid_class[7][0] = 1'b1;
    for (int k = 0; k < 20; k++) begin
      push_offer(4, 0, 0);
      push_offer(4, 1, 0);
      push_offer(5, 0, 0);
      push_offer(6, 0, 0);
    end
    for (int k = 0; k < CLASS_LIMIT + 5; k++) push_offer(7, 0, 0);
    for (int k = 0; k < 10; k++) push_offer(7, k % 2 + 1, 0);
    cycles(700);
    for (int p = 4; p < 7; p++)
      for (int c = 0; c < 2; c++)
        if (rc_queue[p][c].size() != 0) fail($sformatf("port %0d class %0d did not drain in idle slots", p, c));
    if (rc_queue[7][1].size() != 0 || rc_queue[7][2].size() != 0) fail("classes of port 7 were held up by a full class 0");
    check_exact(queue_fill_addr(7, 0), CLASS_LIMIT);
    check_exact(drops_addr(7, 0), 5);

    // with the front panel backlogged they get nothing
    fp_backlog = 1'b1;
    shown_four = rc_delivered[4][0];
    shown_five = rc_delivered[5][0];
    for (int k = 0; k < 10; k++) begin
      push_offer(4, 0, 0);
      push_offer(5, 0, 0);
    end
    cycles(400);
    if (rc_delivered[4][0] != shown_four || rc_delivered[5][0] != shown_five)
      fail("a class that can never conform took a slot from the front panel");
    fp_backlog = 1'b0;
    forbid_class[7][0] = 1'b0;
    set_excess(8'h80);
    cycles(500);
    if (rc_queue[7][0].size() != 5) fail("port 7 class 0 did not drain with EXCESS_ENABLE set");

    // a depth of one token, below the rule of Q + 1, still gives Q/I: first every class bucket, then every port
    configure_standard();
    set_excess(8'h00);
    for (int p = 0; p < 8; p++)
      for (int c = 0; c < CLASSES; c++) apb_write(depth_addr(class_bucket(p, c)), 32'd1);
    fill_all_classes(8);
    fp_backlog = 1'b1;
    cycles(400);
    measure_rates(4000, 1'b0, "class depth of one token");
    for (int p = 0; p < 8; p++) begin
      for (int c = 0; c < CLASSES; c++) set_bucket(class_bucket(p, c), 80, 16'h0400, 5, 1'b1);
      set_bucket(p, 81 + p, 16'h0100, 1, 1'b1);
    end
    cycles(400);
    measure_rates(4000, 1'b1, "port depth of one token");
    finish_run();
  endtask

  task automatic test_overload();
    int unsigned start_one;
    int unsigned start_zero;
    logic [31:0] data;
    int held;
    watchdog_limit = 400000;
    set_bucket(0, 80, 16'h0900, 10, 1'b1);
    set_bucket(class_bucket(0, 0), 80, 16'h0166, 3, 1'b1);
    set_bucket(class_bucket(0, 1), 80, 16'h0700, 8, 1'b1);
    for (int p = 1; p < 8; p++) set_bucket(p, 80, 16'h0100, 2, 1'b1);
    set_excess(8'h00);
    fp_backlog = 1'b1;
    port_sparse[0] = 1'b1;
    rate_random = 1'b0;
    class_rate[0][0] = 525;
    class_rate[0][1] = 800;
    error_rate[2] = 1000;
    error_rate[5] = 500;
    class_rate[5][2] = 50;
    cycles(3000);
    check_register(class_errors_addr(2));
    check_register(class_errors_addr(5));
    @(negedge clk);
    start_one = rc_delivered[0][1];
    start_zero = rc_delivered[0][0];
    cycles(6000);
    $display("INFO overload: class 1 %0d grants, class 0 %0d grants in 6000 cycles",
             rc_delivered[0][1] - start_one, rc_delivered[0][0] - start_zero);
    if (rc_delivered[0][1] - start_one < 460)
      fail($sformatf("port 0 class 1 got %0d grants in 6000 cycles while offering 480 within its reservation",
                     rc_delivered[0][1] - start_one));
    if (rc_delivered[0][0] - start_zero < 90 || rc_delivered[0][0] - start_zero > 120)
      fail($sformatf("overloaded port 0 class 0 got %0d grants in 6000 cycles, expected about 105", rc_delivered[0][0] - start_zero));
    // the class holds its limit, so everything else accepted for it has been dropped
    stop_traffic();
    fp_backlog = 1'b1;
    apb_write(bucket_addr(class_bucket(0, 0)), 32'd0);
    cycles(100);
    apb_read(drops_addr(0, 0), data);
    held = int'(rc_accepted[0][0] - rc_delivered[0][0]) - int'(data);
    $display("INFO overload: %0d drops counted, %0d descriptors held", data, held);
    if (held != CLASS_LIMIT)
      fail($sformatf("port 0 class 0 counts %0d drops of %0d accepted and %0d shown, so it holds %0d, not %0d",
                     data, rc_accepted[0][0], rc_delivered[0][0], held, CLASS_LIMIT));
    check_exact(queue_fill_addr(0, 0), 32'(held));
    rate_random = 1'b1;

    // port 7 alone in idle slots until its grant counter carries into the upper half
    stop_traffic();
    set_excess(8'h80);
    for (int c = 0; c < CLASSES; c++) class_fill[7][c] = 3;
    while (count_port_grants[7] < 32'h0000_FF90) cycles(10);
    check_register(grants_port_addr(7));
    while (count_port_grants[7] < 32'h0001_0040) cycles(100);
    check_register(grants_port_addr(7));
    finish_run();
  endtask

  task automatic test_burst();
    logic [31:0] data;
    watchdog_limit = 150000;
    for (int p = 0; p < 8; p++) begin
      set_bucket(p, 80, 765, 4, 1'b1);
      for (int c = 0; c < CLASSES; c++) set_bucket(class_bucket(p, c), 80, 765 / CLASSES, 2, 1'b1);
    end
    set_excess(8'h00);
    fp_random = 1'b0;
    fp_rate = 7003;
    cycles(200);
    fp_ready_watch = 1'b1;

    // bursts after the buckets have filled to their depth
    for (int burst = 0; burst < 5; burst++) begin
      cycles(1100 + 97 * burst);
      for (int p = 0; p < 8; p++)
        for (int k = 0; k < 12; k++) push_offer(p, k % CLASSES, 0);
      cycles(400);
    end
    fill_all_classes(8);
    cycles(6000);
    for (int p = 0; p < 8; p++)
      for (int c = 0; c < CLASSES; c++) class_fill[p][c] = 0;
    cycles(300);

    // lowering DEPTH caps the count at once
    apb_write(depth_addr(class_bucket(2, 1)), 32'd200);
    apb_write(quantum_addr(class_bucket(2, 1)), 32'h6400);
    cycles(200);
    apb_write(interval_addr(class_bucket(2, 1)), 32'd1023);
    cycles(200);
    apb_read(bucket_addr(class_bucket(2, 1)), data);
    if (data[31:16] < 16'h6400) fail($sformatf("bucket count 0x%04h after a refill of 0x6400", data[31:16]));
    apb_write(depth_addr(class_bucket(2, 1)), 32'd5);
    apb_read(bucket_addr(class_bucket(2, 1)), data);
    if (data[31:16] > 16'h0500) fail($sformatf("bucket count 0x%04h after DEPTH was lowered to 5", data[31:16]));
    class_fill[2][1] = 12;
    cycles(1500);
    apb_write(depth_addr(class_bucket(2, 1)), 32'd2);
    cycles(1500);
    class_fill[2][1] = 0;
    cycles(300);
    $display("INFO burst: eight ports at Q 2.988, at most %0d front-panel descriptors outstanding", fp_peak);

    // Seven ports at Q 3.422 and D 5, port 7 off. Each port's one class carries the port rate, and
    // its depth of 6 is the least that the depth rule allows for Q 3.422 at I 80 with L 72.
    set_bucket(7, 80, 765, 4, 1'b0);
    for (int c = 0; c < CLASSES; c++) apb_write(bucket_addr(class_bucket(7, c)), 32'd0);
    for (int p = 0; p < 7; p++) begin
      set_bucket(p, 80, 876, 5, 1'b1);
      set_bucket(class_bucket(p, 0), 80, 876, 6, 1'b1);
      for (int c = 1; c < CLASSES; c++) apb_write(bucket_addr(class_bucket(p, c)), 32'd0);
    end
    fp_peak = 0;
    for (int burst = 0; burst < 8; burst++) begin
      cycles(500 + 61 * burst);
      for (int p = 0; p < 7; p++)
        for (int k = 0; k < 16; k++) push_offer(p, 0, 0);
      cycles(300);
    end
    for (int p = 0; p < 7; p++) class_fill[p][0] = 8;
    cycles(8000);
    for (int p = 0; p < 7; p++) class_fill[p][0] = 0;
    cycles(300);
    $display("INFO burst: seven ports at Q 3.422, at most %0d front-panel descriptors outstanding", fp_peak);
    fp_ready_watch = 1'b0;
    fp_random = 1'b1;
    finish_run();
  endtask

  task automatic test_jitter();
    int order [BUCKETS];
    int final_interval [BUCKETS];
    int unsigned start;
    int grants;
    watchdog_limit = 150000;
    for (int b = 0; b < BUCKETS; b++) begin
      order[b] = b;
      final_interval[b] = 160;
    end
    final_interval[3] = 80;
    final_interval[class_bucket(3, 0)] = 80;
    for (int p = 0; p < 8; p++) begin
      if (p == 3) begin
        apb_write(quantum_addr(p), 32'h0F00);
        apb_write(depth_addr(p), 32'd16);
      end else begin
        apb_write(quantum_addr(p), 32'h0100);
        apb_write(depth_addr(p), 32'd2);
      end
      for (int c = 0; c < CLASSES; c++) begin
        if (p == 3 && c == 0) begin
          apb_write(quantum_addr(class_bucket(p, c)), 32'h0E00);
          apb_write(depth_addr(class_bucket(p, c)), 32'd28);
        end else begin
          apb_write(quantum_addr(class_bucket(p, c)), 32'h0040);
          apb_write(depth_addr(class_bucket(p, c)), 32'd2);
          if (p != 3) class_fill[p][c] = 6;
        end
      end
    end
    class_fill[3][0] = 20;
    fp_backlog = 1'b1;
    align_buckets(BUCKETS, order, final_interval, 160, 80);
    cycles(800);
    @(negedge clk);
    start = rc_delivered[3][0];
    cycles(8000);
    grants = int'(rc_delivered[3][0] - start);
    $display("INFO jitter: port 3 class 0 got %0d grants in 8000 cycles, 1400 expected", grants);
    if (grants < 1370 || grants > 1442)
      fail($sformatf("port 3 class 0 got %0d grants in 8000 cycles at Q 14 and I 80, expected 1370 to 1442", grants));

    // Port 5 class 1 at one token in four cycles falls behind for good whenever a re-grant comes late.
    // Classes 0 and 2 of the port take excess slots beside it. Depths are the least that lose no late refill.
    fp_backlog = 1'b0;
    for (int p = 0; p < 8; p++)
      for (int c = 0; c < CLASSES; c++) class_fill[p][c] = 0;
    while (outstanding() > 0) cycles(50);
    for (int b = 0; b < BUCKETS; b++) apb_write(bucket_addr(b), 32'd0);
    measure_reserved_rate(80, 38, 25, 20000);
    measure_reserved_rate(148, 55, 46, 20000);
    finish_run();
  endtask

  task automatic measure_reserved_rate(input int interval, input int class_depth, input int port_depth, input int window);
    int unsigned start;
    int grants;
    int reserved;
    int allowance;

    // port at the reservation limit
    set_bucket(5, interval, 2997 * 256 * interval / 10000, port_depth, 1'b1);
    set_bucket(class_bucket(5, 1), interval, 64 * interval, class_depth, 1'b1);
    class_fill[5][1] = 40;
    class_rate[5][0] = 2000;
    class_rate[5][2] = 2000;
    fp_rate = 1000;
    cycles(2000);
    @(negedge clk);
    start = rc_delivered[5][1];
    cycles(window);
    grants = int'(rc_delivered[5][1] - start);

    // A refill can land CLASS_LAG cycles late and the window can open just after one, so the class can fall
    // CLASS_LAG / 4 + Q grants behind. Three more cover the grant spacing at the window's ends.
    reserved = window / 4;
    allowance = CLASS_LAG / 4 + interval / 4 + 3;
    $display("INFO jitter: port 5 class 1 got %0d grants in %0d cycles at Q %0d and I %0d, %0d reserved",
             grants, window, interval / 4, interval, reserved);
    if (grants < reserved - allowance || grants > reserved + 1)
      fail($sformatf("port 5 class 1 got %0d grants in %0d cycles at Q %0d and I %0d, expected %0d to %0d",
                     grants, window, interval / 4, interval, reserved - allowance, reserved + 1));
    stop_traffic();
    while (outstanding() > 0) cycles(50);
  endtask

  task automatic test_registers();
    logic [11:0] unmapped [$];
    watchdog_limit = 300000;
    check_all_registers();

    // every register holds what was written, undefined bits ignored
    for (int b = 0; b < BUCKETS; b++) begin
      apb_write(interval_addr(b), 32'hFFFF_FC00 | 32'(80 + (b * 23) % 944));
      apb_write(quantum_addr(b), {16'hA5A5, 16'($urandom)});
      apb_write(depth_addr(b), 32'hFFFF_FF00 | 32'(1 + (b * 41) % 255));
    end
    apb_write(ADDR_EXCESS, 32'h1234_56A5);
    check_all_registers();

    // refusals
    for (int b = 0; b < BUCKETS; b += 5) begin
      apb_write(interval_addr(b), 32'd79);
      apb_write(interval_addr(b), 32'd0);
      apb_write(interval_addr(b), 32'h0000_044F);
      apb_write(depth_addr(b), 32'd0);
      apb_write(depth_addr(b), 32'h0000_0100);
      apb_write(bucket_addr(b), 32'hFFFF_FFFE);
    end
    apb_write(interval_addr(1), 32'd80);
    apb_write(interval_addr(2), 32'd1023);
    apb_write(depth_addr(1), 32'd255);
    apb_write(depth_addr(2), 32'd1);
    apb_write(ADDR_INFO, 32'hFFFF_FFFF);
    apb_write(ADDR_GRANTS_FP, 32'd5);
    apb_write(ADDR_IDLE, 32'd5);
    apb_write(ADDR_FP_FILL, 32'd5);
    for (int p = 0; p < 8; p++) begin
      apb_write(class_errors_addr(p), 32'd1);
      apb_write(grants_port_addr(p), 32'd1);
      apb_write(drops_addr(p, p % CLASSES), 32'd1);
      apb_write(queue_fill_addr(p, (p + 1) % CLASSES), 32'd1);
    end

    // unmapped addresses around every block
    unmapped = '{12'h0FC, 12'h1FC, 12'h2FC, 12'h3FC, 12'h408, 12'h43C, 12'h460, 12'h47C, 12'h4A8, 12'h4BC,
                 12'h4C4, 12'h4FC, 12'h51C, 12'h5FC, 12'h61C, 12'h6FC, 12'h700, 12'h7FC, 12'h800, 12'hA48, 12'hFFC};
    for (int b = BUCKETS; b < BUCKETS + 2; b++) begin
      unmapped.push_back(interval_addr(b));
      unmapped.push_back(quantum_addr(b));
      unmapped.push_back(depth_addr(b));
      unmapped.push_back(bucket_addr(b));
    end
    for (int p = 0; p < 8; p += 7) begin
      unmapped.push_back(drops_addr(p, CLASSES));
      unmapped.push_back(queue_fill_addr(p, CLASSES));
    end
    foreach (unmapped[k]) begin
      check_register(unmapped[k]);
      apb_write(unmapped[k], 32'hFFFF_FFFF);
    end
    for (int k = 0; k < 24; k++) begin
      logic [11:0] addr;
      register_kind_t kind;
      int index;
      int sub;
      addr = 12'($urandom);
      decode(addr, kind, index, sub);
      check_register(addr);
      if (kind == REG_NONE) apb_write(addr, $urandom);
    end

    // byte address bits 1:0 are ignored
    apb_write(quantum_addr(7) | 12'd3, 32'h0000_7E57);
    check_register(quantum_addr(7) | 12'd1);
    check_register(interval_addr(9) | 12'd2);
    check_all_registers();

    // counters and fill levels with traffic
    for (int b = 0; b < BUCKETS; b++) apb_write(bucket_addr(b), 32'd1);
    fp_rate = 5000;
    for (int p = 0; p < 8; p++) begin
      class_rate[p][p % CLASSES] = 200;
      error_rate[p] = 20 * p;
    end
    cycles(1000);
    check_counters();
    stop_traffic();
    cycles(500);
    check_all_registers();

    // every bucket idle at its cap, with nothing queued, reads exactly its depth, scheduled and eligible
    set_excess(8'hFF);
    for (int k = 0; k < 30 && outstanding() > 0; k++) cycles(100);
    for (int step = 0; step < 5; step++) begin
      int depth;
      depth = step == 4 ? 128 : step == 3 ? 5 : step + 1;
      for (int b = 0; b < BUCKETS; b++) set_bucket(b, 80, step == 4 ? 16'hFFFF : 16'h0060, depth, 1'b1);
      cycles(1200);
      for (int b = 0; b < BUCKETS; b++) check_exact(bucket_addr(b), (32'(depth) << 24) | 32'h7);
    end

    // every class overflows by its own count, with class errors on every port, and nothing is granted
    for (int p = 0; p < 8; p++) apb_write(bucket_addr(p), 32'd0);
    set_excess(8'h00);
    fp_backlog = 1'b1;
    cycles(100);
    for (int p = 0; p < 8; p++) begin
      for (int c = 0; c < CLASSES; c++)
        for (int k = 0; k < CLASS_LIMIT + 40 + 37 * ((p * CLASSES + c) % 5); k++) push_offer(p, c, 0);
      for (int k = 0; k < 30 + 41 * p; k++) push_offer(p, CLASSES + k % (8 - CLASSES), 0);
    end
    cycles(1500);
    check_counters();

    // EXCESS_ENABLE keeps nine bits, INFO ignores writes
    apb_write(ADDR_EXCESS, 32'hFFFF_FE00);
    check_register(ADDR_EXCESS);
    apb_write(ADDR_EXCESS, 32'hFFFF_FFFF);
    check_register(ADDR_EXCESS);
    apb_write(ADDR_EXCESS, 32'h0000_0100);
    check_register(ADDR_EXCESS);
    apb_write(ADDR_INFO, 32'd0);
    check_register(ADDR_INFO);
    finish_run();
  endtask

  initial begin
    longint value_ps;
    if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    value_ps = longint'(period_ns * 1000.0 + 0.5);
    half_ps = value_ps / 2;
    period_ps = 2 * half_ps;
    for (int p = 0; p < 8; p++) begin
      count_port_grants[p] = 0;
      count_class_errors[p] = 0;
      count_class_errors_old[p] = 0;
      error_rate[p] = 0;
      port_sparse[p] = 1'b0;
      offered_class[p] = -1;
      rc_taken[p] = 1'b0;
      rc_next_raise[p] = 0;
      for (int k = 0; k < 8; k++) begin
        pending_of_class[p][k] = 0;
        rr_port_count[p][k] = 0;
      end
      for (int c = 0; c < CLASSES; c++) begin
        rc_accepted[p][c] = 0;
        rc_delivered[p][c] = 0;
        rc_dropped[p][c] = 0;
        last_grant_edge[p][c] = 0;
        class_rate[p][c] = 0;
        class_fill[p][c] = 0;
        class_accumulator[p][c] = 0;
        forbid_class[p][c] = 1'b0;
        class_peak_since_empty[p][c] = 0;
        rr_class_from[p][c] = 0;
        for (int d = 0; d < CLASSES; d++) rr_class_count[p][c][d] = 0;
      end
    end
    for (int p = 0; p < 8; p++)
      for (int value = 0; value < 2; value++)
        for (int kind = 0; kind < 3; kind++) mark_grants[p][value][kind] = 0;
    for (int value = 0; value < 2; value++) begin
      mark_fp[value][0] = 0;
      mark_fp[value][1] = 0;
    end
    for (int k = 0; k < 64; k++) conforming_ring[k] = 1'b1;
    for (int k = 0; k < 32; k++) ready_ring[k] = 8'hFF;
    for (int p = 0; p < 8; p++) begin
      pair_edge[p] = 0;
      port_last_out[p] = 0;
    end
    for (int b = 0; b < BUCKETS; b++) begin
      bound_paused[b] = 1'b0;
      depth_writing[b] = 1'b0;
      bound_resume[b] = 0;
      history_count[b] = 0;
    end
    fork
      forever #(real'(half_ps) / 1000.0) clk = ~clk;
      begin
        #(real'(PCLK_OFFSET_PS) / 1000.0);
        forever begin
          pclk = 1'b1;
          #(real'(PCLK_PS) / 2000.0);
          pclk = 1'b0;
          #(real'(PCLK_PS) / 2000.0);
        end
      end
    join_none
    start_up();
    case (test_name)
      "traffic": test_traffic();
      "fp_rate": test_fp_rate();
      "workload": test_workload();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "reset_access": test_reset_access();
      "calendar": test_calendar();
      "enable": test_enable();
      "overload": test_overload();
      "burst": test_burst();
      "jitter": test_jitter();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
