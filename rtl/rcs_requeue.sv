module rcs_requeue #(
  parameter int NUM_CLASSES = 4
) (
  input  logic                         clk,
  input  logic                         rst_ready,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic                         rc_valid,
  output logic                         rc_ready,
  input  logic [63:0]                  rc_desc,
  input  logic [2:0]                   rc_class,

  input  logic                         pop_valid,
  input  logic [2:0]                   pop_class,

  output logic [NUM_CLASSES-1:0][63:0] head_desc,
  output logic [NUM_CLASSES-1:0]       head_loaded,
  output logic                         class_error,
  output logic [NUM_CLASSES-1:0]       drop,
  output logic [NUM_CLASSES-1:0][8:0]  fill_level
);

  localparam int REGION = 256 / NUM_CLASSES;
  localparam int CAPACITY = REGION + 1;
  localparam int POINTER_WIDTH = $clog2(REGION);
  localparam int COUNT_WIDTH = $clog2(CAPACITY + 1);

  logic                                         input_valid;
  logic [63:0]                                  input_desc;
  logic [2:0]                                   input_class;

  logic [1:0]                                   skid_valid;
  logic [1:0][63:0]                             skid_desc;
  logic [1:0][2:0]                              skid_class;
  logic                                         skid_read_pointer;
  logic                                         skid_write_pointer;
  logic                                         skid_empty;
  logic                                         skid_push;
  logic                                         skid_pop;
  logic [1:0]                                   held_next;
  logic                                         arriving;

  logic                                         candidate_valid;
  logic [63:0]                                  candidate_desc;
  logic [2:0]                                   candidate_class;
  logic [NUM_CLASSES-1:0]                       candidate_select;
  logic                                         discard_error;
  logic                                         consumed;

  logic [NUM_CLASSES-1:0]                       head_valid;
  logic [NUM_CLASSES-1:0]                       reload_landing;
  logic [NUM_CLASSES-1:0][POINTER_WIDTH-1:0]    read_pointer;
  logic [NUM_CLASSES-1:0][POINTER_WIDTH-1:0]    write_pointer;
  logic [NUM_CLASSES-1:0]                       read_lap;
  logic [NUM_CLASSES-1:0]                       write_lap;
  logic [NUM_CLASSES-1:0][COUNT_WIDTH-1:0]      class_count;

  logic [NUM_CLASSES-1:0]                       region_empty;
  logic [NUM_CLASSES-1:0]                       class_full;
  logic [NUM_CLASSES-1:0]                       direct_ready;
  logic [NUM_CLASSES-1:0]                       pop_select;
  logic [NUM_CLASSES-1:0]                       head_leaving;
  logic [NUM_CLASSES-1:0]                       reload_select;
  logic                                         reload_issue;
  logic [NUM_CLASSES-1:0]                       accept_direct;
  logic [NUM_CLASSES-1:0]                       accept_write;
  logic [NUM_CLASSES-1:0]                       drop_now;
  logic                                         write_issue;

  logic [7:0]                                   read_address;
  logic [7:0]                                   write_address;
  logic [7:0]                                   sram_address;
  logic [63:0]                                  sram_read_data;

  // input register
  always_ff @(posedge clk) begin
    input_desc <= rc_desc;
    input_class <= rc_class;
  end

  always_ff @(posedge clk) begin
    if (rst)
      input_valid <= 1'b0;
    else
      input_valid <= rc_valid && rc_ready;
  end

  // skid entries load while free
  for (genvar e = 0; e < 2; e++) begin : gen_skid
    logic        entry_clk;
    logic [63:0] entry_desc;
    logic [2:0]  entry_class;

    rcs_clock_gate u_gate (
      .clk         (clk),
      .enable      (!skid_valid[e] || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_desc <= input_desc;
      entry_class <= input_class;
    end

    assign skid_desc[e] = entry_desc;
    assign skid_class[e] = entry_class;
  end

  // oldest descriptor first
  assign skid_empty = !skid_valid[skid_read_pointer];
  assign candidate_valid = input_valid || !skid_empty;
  assign candidate_desc = skid_empty ? input_desc : skid_desc[skid_read_pointer];
  assign candidate_class = skid_empty ? input_class : skid_class[skid_read_pointer];
  assign discard_error = candidate_valid && candidate_class >= 3'(NUM_CLASSES);

  // class state
  for (genvar c = 0; c < NUM_CLASSES; c++) begin : gen_class
    assign candidate_select[c] = candidate_valid && candidate_class == 3'(c);
    assign pop_select[c] = pop_valid && pop_class == 3'(c);
    assign region_empty[c] = read_pointer[c] == write_pointer[c] && read_lap[c] == write_lap[c];
    assign class_full[c] = class_count[c] == COUNT_WIDTH'(CAPACITY);
    assign direct_ready[c] = !head_valid[c] && region_empty[c] && !reload_landing[c];
    assign head_leaving[c] = pop_select[c] && region_empty[c];
    assign accept_direct[c] = candidate_select[c] && direct_ready[c];
    assign accept_write[c] = candidate_select[c] && !direct_ready[c] && !head_leaving[c] && !class_full[c] && !reload_issue;
    assign drop_now[c] = candidate_select[c] && class_full[c];
    assign fill_level[c] = 9'(class_count[c]);
  end

  // an arrival for a head that leaves with an empty region waits a cycle and then loads directly,
  // since a region write would need a reload that can delay the next popped class by a cycle
  assign reload_select = pop_select & ~region_empty;

  assign reload_issue = |reload_select;
  assign write_issue = |accept_write;
  assign consumed = discard_error || write_issue || |accept_direct || |drop_now;

  // macro port
  always_comb begin
    read_address = '0;
    write_address = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (reload_select[c])
        read_address = read_address | 8'(c * REGION + int'(read_pointer[c]));
      if (candidate_select[c])
        write_address = write_address | 8'(c * REGION + int'(write_pointer[c]));
    end
  end

  assign sram_address = reload_issue ? read_address : write_address;

  rcs_sram_queue u_sram (
    .clk          (clk),
    .enable       (reload_issue || write_issue),
    .write_enable (!reload_issue),
    .address      (sram_address),
    .write_data   (candidate_desc),
    .read_data    (sram_read_data)
  );

  // regions and counts
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      read_lap <= '0;
      write_lap <= '0;
      class_count <= '0;
    end else begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (reload_select[c]) begin
          if (read_pointer[c] == POINTER_WIDTH'(REGION - 1)) begin
            read_pointer[c] <= '0;
            read_lap[c] <= !read_lap[c];
          end else begin
            read_pointer[c] <= read_pointer[c] + 1'b1;
          end
        end

        if (accept_write[c]) begin
          if (write_pointer[c] == POINTER_WIDTH'(REGION - 1)) begin
            write_pointer[c] <= '0;
            write_lap[c] <= !write_lap[c];
          end else begin
            write_pointer[c] <= write_pointer[c] + 1'b1;
          end
        end

        if ((accept_direct[c] || accept_write[c]) && !pop_select[c])
          class_count[c] <= class_count[c] + 1'b1;
        else if (!(accept_direct[c] || accept_write[c]) && pop_select[c])
          class_count[c] <= class_count[c] - 1'b1;
      end
    end
  end

  // head registers load only while empty
  for (genvar c = 0; c < NUM_CLASSES; c++) begin : gen_head
    logic        head_clk;
    logic [63:0] stored_desc;

    rcs_clock_gate u_gate (
      .clk         (clk),
      .enable      (!head_valid[c] || rst),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      stored_desc <= reload_landing[c] ? sram_read_data : candidate_desc;
    end

    assign head_desc[c] = stored_desc;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= '0;
      reload_landing <= '0;
      head_loaded <= '0;
      class_error <= 1'b0;
      drop <= '0;
    end else begin
      head_valid <= (head_valid & ~pop_select) | reload_landing | accept_direct;
      reload_landing <= reload_select;
      head_loaded <= reload_landing | accept_direct;
      class_error <= discard_error;
      drop <= drop_now;
    end
  end

  // skid order
  assign skid_pop = consumed && !skid_empty;
  assign skid_push = input_valid && !(consumed && skid_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= '0;
      skid_read_pointer <= 1'b0;
      skid_write_pointer <= 1'b0;
    end else begin
      if (skid_pop) begin
        skid_valid[skid_read_pointer] <= 1'b0;
        skid_read_pointer <= !skid_read_pointer;
      end
      if (skid_push) begin
        skid_valid[skid_write_pointer] <= 1'b1;
        skid_write_pointer <= !skid_write_pointer;
      end
    end
  end

  // ready stays high while the skid could still take one more
  assign arriving = rc_valid && rc_ready;
  assign held_next = 2'(skid_valid[0]) + 2'(skid_valid[1]) + 2'(input_valid) - 2'(consumed);

  always_ff @(posedge clk) begin
    if (rst_ready)
      rc_ready <= 1'b0;
    else
      rc_ready <= held_next == 2'd0 || (held_next == 2'd1 && !arriving);
  end

endmodule
