module rcs_arbiter #(
  parameter int NUM_CLASSES = 4,
  localparam int NUM_BUCKETS = 8 + 8 * NUM_CLASSES
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic [7:0][NUM_CLASSES-1:0]   head_loaded,
  input  logic                          prefetch_fill,
  input  logic [NUM_BUCKETS-1:0]        eligible_hold,
  input  logic [NUM_BUCKETS-1:0]        eligible_debit,
  input  logic [7:0][NUM_CLASSES-1:0]   excess_allowed,

  output logic                          fp_pop,
  output logic [7:0][NUM_CLASSES-1:0]   class_pick,

  output logic                          grant_fp,
  output logic [7:0]                    grant_port_select,
  output logic [2:0]                    grant_port,
  output logic [2:0]                    grant_class,
  output logic                          grant_conforming,
  output logic                          grant_idle,
  output logic [NUM_BUCKETS-1:0]        debit
);

  logic [7:0][NUM_CLASSES-1:0]  head_valid;
  logic [NUM_BUCKETS-1:0]       eligible;
  logic [3:0]                   fp_occupancy;
  logic [7:0][NUM_CLASSES-1:0]  conform_class_mask;
  logic [7:0][NUM_CLASSES-1:0]  excess_class_mask;
  logic [7:0]                   conform_port_mask;
  logic [7:0]                   excess_port_mask;

  logic [7:0][NUM_CLASSES-1:0]  conform_request;
  logic [7:0][NUM_CLASSES-1:0]  excess_request;
  logic [7:0][NUM_CLASSES-1:0]  conform_class_pick;
  logic [7:0][NUM_CLASSES-1:0]  excess_class_pick;
  logic [7:0][NUM_CLASSES-1:0]  conform_class_above;
  logic [7:0][NUM_CLASSES-1:0]  excess_class_above;
  logic [7:0]                   conform_port_request;
  logic [7:0]                   excess_port_request;
  logic [7:0]                   conform_port_pick;
  logic [7:0]                   excess_port_pick;
  logic [7:0]                   conform_port_above;
  logic [7:0]                   excess_port_above;
  logic                         conform_any;
  logic                         excess_any;
  logic                         fp_request;
  logic                         excess_win;
  logic [7:0]                   excess_port_grant;
  logic [7:0][NUM_CLASSES-1:0]  grant;
  logic [NUM_BUCKETS-1:0]       debit_now;

  logic [7:0][NUM_CLASSES-1:0]  grant_matrix;
  logic                         grant_decided;
  logic [NUM_CLASSES-1:0]       grant_class_select;

  // requests
  for (genvar p = 0; p < 8; p++) begin : gen_request
    for (genvar c = 0; c < NUM_CLASSES; c++) begin : gen_class
      assign conform_request[p][c] = head_valid[p][c] & eligible[p] & eligible[8 + p * NUM_CLASSES + c];
      assign excess_request[p][c] = head_valid[p][c] & excess_allowed[p][c];
    end

    assign conform_port_request[p] = |conform_request[p];
    assign excess_port_request[p] = |excess_request[p];
  end

  assign fp_request = fp_occupancy[0];
  assign conform_any = |conform_port_request;
  assign excess_any = |excess_port_request;

  // first level, one class per port
  for (genvar p = 0; p < 8; p++) begin : gen_class_pick
    logic [NUM_CLASSES-1:0] conform_masked;
    logic [NUM_CLASSES-1:0] conform_candidates;
    logic [NUM_CLASSES-1:0] excess_masked;
    logic [NUM_CLASSES-1:0] excess_candidates;

    assign conform_masked = conform_request[p] & conform_class_mask[p];
    assign conform_candidates = (|conform_masked) ? conform_masked : conform_request[p];
    assign excess_masked = excess_request[p] & excess_class_mask[p];
    assign excess_candidates = (|excess_masked) ? excess_masked : excess_request[p];

    assign conform_class_above[p][0] = 1'b0;
    assign excess_class_above[p][0] = 1'b0;

    for (genvar c = 1; c < NUM_CLASSES; c++) begin : gen_above
      assign conform_class_above[p][c] = |conform_candidates[c-1:0];
      assign excess_class_above[p][c] = |excess_candidates[c-1:0];
    end

    assign conform_class_pick[p] = conform_candidates & ~conform_class_above[p];
    assign excess_class_pick[p] = excess_candidates & ~excess_class_above[p];

    // head capture in the output stage follows the pick that can win for this port
    assign class_pick[p] = conform_port_request[p] ? conform_class_pick[p] : excess_class_pick[p];
  end

  // second level, one port
  logic [7:0] conform_port_masked;
  logic [7:0] conform_port_candidates;
  logic [7:0] excess_port_masked;
  logic [7:0] excess_port_candidates;

  assign conform_port_masked = conform_port_request & conform_port_mask;
  assign conform_port_candidates = (|conform_port_masked) ? conform_port_masked : conform_port_request;
  assign excess_port_masked = excess_port_request & excess_port_mask;
  assign excess_port_candidates = (|excess_port_masked) ? excess_port_masked : excess_port_request;

  assign conform_port_above[0] = 1'b0;
  assign excess_port_above[0] = 1'b0;

  for (genvar p = 1; p < 8; p++) begin : gen_port_above
    assign conform_port_above[p] = |conform_port_candidates[p-1:0];
    assign excess_port_above[p] = |excess_port_candidates[p-1:0];
  end

  assign conform_port_pick = conform_port_candidates & ~conform_port_above;
  assign excess_port_pick = excess_port_candidates & ~excess_port_above;

  // priority: conforming, front panel, excess
  assign fp_pop = !conform_any && fp_request;
  assign excess_win = !conform_any && !fp_request;
  assign excess_port_grant = excess_port_pick & {8{excess_win}};

  for (genvar p = 0; p < 8; p++) begin : gen_grant
    assign grant[p] = (conform_class_pick[p] & {NUM_CLASSES{conform_port_pick[p]}}) | (excess_class_pick[p] & {NUM_CLASSES{excess_port_grant[p]}});
    assign debit_now[p] = conform_port_pick[p];

    for (genvar c = 0; c < NUM_CLASSES; c++) begin : gen_class
      assign debit_now[8 + p * NUM_CLASSES + c] = conform_port_pick[p] & conform_class_pick[p][c];
    end
  end

  // loop state
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= '0;
      eligible <= '0;
      fp_occupancy <= '0;
    end else begin
      head_valid <= (head_valid & ~grant) | head_loaded;

      for (int b = 0; b < NUM_BUCKETS; b++) begin
        eligible[b] <= debit_now[b] ? eligible_debit[b] : eligible_hold[b];
      end

      if (prefetch_fill && !fp_pop)
        fp_occupancy <= {fp_occupancy[2:0], 1'b1};
      else if (!prefetch_fill && fp_pop)
        fp_occupancy <= {1'b0, fp_occupancy[3:1]};
    end
  end

  // round-robin pointers, kept as masks of the positions after the last winner
  always_ff @(posedge clk) begin
    if (rst) begin
      conform_class_mask <= '0;
      excess_class_mask <= '0;
      conform_port_mask <= '0;
      excess_port_mask <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (conform_port_pick[p])
          conform_class_mask[p] <= conform_class_above[p];
        if (excess_port_grant[p])
          excess_class_mask[p] <= excess_class_above[p];
      end

      if (conform_any)
        conform_port_mask <= conform_port_above;
      if (excess_win && excess_any)
        excess_port_mask <= excess_port_above;
    end
  end

  // registered grant
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_matrix <= '0;
      grant_conforming <= 1'b0;
      grant_fp <= 1'b0;
      grant_decided <= 1'b0;
    end else begin
      grant_matrix <= grant;
      grant_conforming <= conform_any;
      grant_fp <= fp_pop;
      grant_decided <= 1'b1;
    end
  end

  // the first registered grant after reset holds no decision and is not an idle slot
  assign grant_idle = grant_decided && !grant_fp && !(|grant_port_select);

  always_comb begin
    grant_class_select = '0;
    grant_port = '0;
    grant_class = '0;
    for (int p = 0; p < 8; p++) begin
      grant_class_select = grant_class_select | grant_matrix[p];
      if (grant_port_select[p])
        grant_port = grant_port | 3'(p);
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (grant_class_select[c])
        grant_class = grant_class | 3'(c);
    end
  end

  for (genvar p = 0; p < 8; p++) begin : gen_debit
    assign grant_port_select[p] = |grant_matrix[p];
    assign debit[p] = grant_conforming & grant_port_select[p];

    for (genvar c = 0; c < NUM_CLASSES; c++) begin : gen_class
      assign debit[8 + p * NUM_CLASSES + c] = grant_conforming & grant_matrix[p][c];
    end
  end

endmodule
