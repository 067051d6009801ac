module rcs_regs #(
  parameter  int NUM_CLASSES = 4,
  localparam int NUM_BUCKETS = 8 + 8 * NUM_CLASSES
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,

  input  logic                                   req,
  input  logic                                   req_write,
  input  logic [11:2]                            req_addr,
  input  logic [31:0]                            req_wdata,
  output logic                                   ack,
  output logic                                   ack_error,
  output logic [31:0]                            ack_rdata,
  output logic                                   core_ready,

  output logic [NUM_BUCKETS-1:0][9:0]            cfg_interval,
  output logic [NUM_BUCKETS-1:0][15:0]           cfg_quantum,
  output logic [NUM_BUCKETS-1:0][7:0]            cfg_depth,
  output logic [NUM_BUCKETS-1:0]                 cfg_enable,
  output logic [NUM_BUCKETS-1:0]                 depth_write,
  output logic [7:0]                             cfg_excess_enable,
  output logic                                   cfg_mark_excess,

  input  logic                                   sweep_done,
  input  logic [NUM_BUCKETS-1:0][15:0]           bucket_tokens,
  input  logic [NUM_BUCKETS-1:0]                 bucket_scheduled,
  input  logic [NUM_BUCKETS-1:0]                 bucket_eligible,

  input  logic                                   grant_fp_event,
  input  logic [7:0]                             grant_port_event,
  input  logic                                   idle_event,
  input  logic [7:0]                             class_error_event,
  input  logic [7:0][NUM_CLASSES-1:0]            drop_event,
  input  logic [6:0]                             fp_fill,
  input  logic [7:0][NUM_CLASSES-1:0][8:0]       queue_fill
);

  localparam int NUM_COUNTERS = 18 + 8 * NUM_CLASSES;
  localparam int MIN_INTERVAL = 80;
  localparam logic [3:0] REVISION = 4'd1;
  localparam logic [31:0] INFO = {12'b0, REVISION, 8'(NUM_BUCKETS), 4'b0, 4'(NUM_CLASSES)};

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    PERFORM,
    RESPOND
  } access_state_t;

  access_state_t                           state;
  logic                                    request_seen;
  logic                                    armed;
  logic                                    start;

  logic                                    access_write;
  logic [11:2]                             access_address;
  logic [15:0]                             access_data;
  logic [3:0]                              access_page;
  logic [5:0]                              access_index;
  logic                                    bucket_hit;
  logic                                    class_hit;
  logic                                    misc_hit;
  logic                                    mapped;
  logic                                    writable;
  logic                                    decode_error;
  logic                                    access_error;
  logic                                    write_allowed;
  logic                                    write_now;

  logic [NUM_BUCKETS-1:0]                  interval_strobe;
  logic [NUM_BUCKETS-1:0]                  quantum_strobe;
  logic [NUM_BUCKETS-1:0]                  depth_strobe;
  logic [9:0]                              interval_next;
  logic [15:0]                             quantum_next;
  logic [7:0]                              depth_next;

  logic [NUM_COUNTERS-1:0]                 count_event;
  logic [NUM_COUNTERS-1:0][31:0]           counter;

  logic [9:0]                              interval_read;
  logic [15:0]                             quantum_read;
  logic [7:0]                              depth_read;
  logic [18:0]                             bucket_read;
  logic [31:0]                             misc_read;
  logic [31:0]                             drops_read;
  logic [8:0]                              fill_read;
  logic [9:0]                              interval_stage;
  logic [15:0]                             quantum_stage;
  logic [7:0]                              depth_stage;
  logic [18:0]                             bucket_stage;
  logic [31:0]                             misc_stage;
  logic [31:0]                             drops_stage;
  logic [8:0]                              fill_stage;
  logic [31:0]                             read_value;
  logic [8*NUM_CLASSES-1:0][8:0]           fill_list;

  // request from the apb side
  rcs_sync u_request_sync (
    .clk (clk),
    .d   (req),
    .q   (request_seen)
  );

  // a request found high after reset belongs to an access that the reset cut off
  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
      armed <= 1'b0;
    end else begin
      core_ready <= sweep_done;
      armed <= armed || (core_ready && !request_seen);
    end
  end

  assign start = state == IDLE && armed && request_seen;

  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= req_write;
      access_address <= req_addr;
      access_data <= req_wdata[15:0];
    end
  end

  // address decode
  assign access_page = access_address[11:8];
  assign access_index = access_address[7:2];
  assign bucket_hit = access_index < 6'(NUM_BUCKETS);
  assign class_hit = access_index[2:0] < 3'(NUM_CLASSES);

  always_comb begin
    case (access_index)
      6'd0, 6'd1, 6'd32, 6'd41, 6'd48: misc_hit = 1'b1;
      default: misc_hit = (access_index >= 6'd16 && access_index <= 6'd23) || (access_index >= 6'd33 && access_index <= 6'd40);
    endcase
  end

  always_comb begin
    case (access_page)
      4'h0: mapped = bucket_hit;
      4'h1: mapped = bucket_hit;
      4'h2: mapped = bucket_hit;
      4'h3: mapped = bucket_hit;
      4'h4: mapped = misc_hit;
      4'h5: mapped = class_hit;
      4'h6: mapped = class_hit;
      default: mapped = 1'b0;
    endcase
  end

  always_comb begin
    case (access_page)
      4'h0: writable = bucket_hit && access_data[9:0] >= 10'(MIN_INTERVAL);
      4'h1: writable = bucket_hit;
      4'h2: writable = bucket_hit && access_data[7:0] != 8'd0;
      4'h3: writable = bucket_hit;
      4'h4: writable = access_index == 6'd0;
      default: writable = 1'b0;
    endcase
  end

  assign decode_error = access_write ? !writable : !mapped;
  assign write_allowed = access_write && !decode_error;

  // access sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ack <= 1'b0;
      access_error <= 1'b0;
      interval_strobe <= '0;
      quantum_strobe <= '0;
      depth_strobe <= '0;
      depth_write <= '0;
    end else begin
      interval_strobe <= '0;
      quantum_strobe <= '0;
      depth_strobe <= '0;
      depth_write <= depth_strobe;
      case (state)
        IDLE: begin
          if (start)
            state <= DECODE;
        end
        DECODE: begin
          state <= PERFORM;
          access_error <= decode_error;
          for (int b = 0; b < NUM_BUCKETS; b++) begin
            interval_strobe[b] <= write_allowed && access_page == 4'h0 && access_index == 6'(b);
            quantum_strobe[b] <= write_allowed && access_page == 4'h1 && access_index == 6'(b);
            depth_strobe[b] <= write_allowed && access_page == 4'h2 && access_index == 6'(b);
          end
        end
        PERFORM: begin
          if (request_seen) begin
            state <= RESPOND;
            ack <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // read data, the same edge as the write
  always_ff @(posedge clk) begin
    if (state == PERFORM) begin
      ack_error <= access_error;
      ack_rdata <= read_value;
    end
  end

  // bucket settings, one gated group per register
  assign interval_next = rst ? 10'd1023 : access_data[9:0];
  assign quantum_next = rst ? 16'd0 : access_data[15:0];
  assign depth_next = rst ? 8'd1 : access_data[7:0];

  for (genvar b = 0; b < NUM_BUCKETS; b++) begin : gen_bucket
    logic        interval_clk;
    logic        quantum_clk;
    logic        depth_clk;
    logic [9:0]  interval;
    logic [15:0] quantum;
    logic [7:0]  depth;

    rcs_clock_gate u_interval_gate (
      .clk         (clk),
      .enable      (interval_strobe[b] || rst),
      .test_enable (scan_en),
      .gated_clk   (interval_clk)
    );

    rcs_clock_gate u_quantum_gate (
      .clk         (clk),
      .enable      (quantum_strobe[b] || rst),
      .test_enable (scan_en),
      .gated_clk   (quantum_clk)
    );

    rcs_clock_gate u_depth_gate (
      .clk         (clk),
      .enable      (depth_strobe[b] || rst),
      .test_enable (scan_en),
      .gated_clk   (depth_clk)
    );

    always_ff @(posedge interval_clk) begin
      interval <= interval_next;
    end

    always_ff @(posedge quantum_clk) begin
      quantum <= quantum_next;
    end

    always_ff @(posedge depth_clk) begin
      depth <= depth_next;
    end

    assign cfg_interval[b] = interval;
    assign cfg_quantum[b] = quantum;
    assign cfg_depth[b] = depth;
  end

  assign write_now = state == PERFORM && !access_error && access_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= '0;
      cfg_excess_enable <= '0;
      cfg_mark_excess <= 1'b0;
    end else begin
      for (int b = 0; b < NUM_BUCKETS; b++) begin
        if (write_now && access_page == 4'h3 && access_index == 6'(b))
          cfg_enable[b] <= access_data[0];
      end
      if (write_now && access_page == 4'h4) begin
        cfg_excess_enable <= access_data[7:0];
        cfg_mark_excess <= access_data[8];
      end
    end
  end

  // event counters, one gated group each
  assign count_event = {drop_event, class_error_event, grant_port_event, idle_event, grant_fp_event};

  for (genvar n = 0; n < NUM_COUNTERS; n++) begin : gen_counter
    logic        counter_clk;
    logic [15:0] count_low;
    logic [15:0] count_high;
    logic        low_full;

    rcs_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_event[n] || rst),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    // the carry into the upper half is decided one event ahead, so no 32-bit adder sits between flops
    always_ff @(posedge counter_clk) begin
      if (rst) begin
        count_low <= '0;
        count_high <= '0;
        low_full <= 1'b0;
      end else begin
        count_low <= count_low + 1'b1;
        count_high <= count_high + 16'(low_full);
        low_full <= count_low == 16'hfffe;
      end
    end

    assign counter[n] = {count_high, count_low};
  end

  // read select, first by index within each page
  always_comb begin
    interval_read = '0;
    quantum_read = '0;
    depth_read = '0;
    bucket_read = '0;
    for (int b = 0; b < NUM_BUCKETS; b++) begin
      if (access_index == 6'(b)) begin
        interval_read = cfg_interval[b];
        quantum_read = cfg_quantum[b];
        depth_read = cfg_depth[b];
        bucket_read = {bucket_tokens[b], bucket_eligible[b], bucket_scheduled[b], cfg_enable[b]};
      end
    end
  end

  always_comb begin
    case (access_index)
      6'd0: misc_read = {23'b0, cfg_mark_excess, cfg_excess_enable};
      6'd1: misc_read = INFO;
      6'd32: misc_read = counter[0];
      6'd41: misc_read = counter[1];
      6'd48: misc_read = {25'b0, fp_fill};
      default: misc_read = '0;
    endcase
    for (int p = 0; p < 8; p++) begin
      if (access_index == 6'(33 + p))
        misc_read = counter[2 + p];
      if (access_index == 6'(16 + p))
        misc_read = counter[10 + p];
    end
  end

  assign fill_list = queue_fill;

  always_comb begin
    drops_read = '0;
    fill_read = '0;
    for (int p = 0; p < 8; p++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (access_index == 6'(8 * p + c)) begin
          drops_read = counter[18 + p * NUM_CLASSES + c];
          fill_read = fill_list[p * NUM_CLASSES + c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    interval_stage <= interval_read;
    quantum_stage <= quantum_read;
    depth_stage <= depth_read;
    bucket_stage <= bucket_read;
    misc_stage <= misc_read;
    drops_stage <= drops_read;
    fill_stage <= fill_read;
  end

  // then by page
  always_comb begin
    if (access_write || access_error) begin
      read_value = '0;
    end else begin
      case (access_page)
        4'h0: read_value = {22'b0, interval_stage};
        4'h1: read_value = {16'b0, quantum_stage};
        4'h2: read_value = {24'b0, depth_stage};
        4'h3: read_value = {bucket_stage[18:3], 13'b0, bucket_stage[2:0]};
        4'h4: read_value = misc_stage;
        4'h5: read_value = drops_stage;
        4'h6: read_value = {23'b0, fill_stage};
        default: read_value = '0;
      endcase
    end
  end

endmodule
