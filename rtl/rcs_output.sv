module rcs_output #(
  parameter int NUM_CLASSES = 4
) (
  input  logic                                clk,
  input  logic                                rst_ready,

  input  logic [7:0][NUM_CLASSES-1:0][63:0]   head_desc,
  input  logic [7:0][NUM_CLASSES-1:0]         class_pick,
  input  logic [127:0]                        fp_head_desc,

  input  logic                                grant_fp,
  input  logic [7:0]                          grant_port_select,
  input  logic [2:0]                          grant_port,
  input  logic [2:0]                          grant_class,
  input  logic                                grant_conforming,
  input  logic                                mark_excess,

  output logic                                ms_valid,
  output logic [127:0]                        ms_desc,
  output logic                                ms_recirc,
  output logic [2:0]                          ms_port,
  output logic [2:0]                          ms_class
);

  logic [7:0][63:0] port_desc;
  logic [127:0]     fp_desc;
  logic             recirculated;
  logic [63:0]      recirculated_desc;

  // capture the heads that can win in this cycle
  for (genvar p = 0; p < 8; p++) begin : gen_port
    logic [63:0] picked;

    always_comb begin
      picked = '0;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        picked = picked | (head_desc[p][c] & {64{class_pick[p][c]}});
      end
    end

    always_ff @(posedge clk) begin
      port_desc[p] <= picked;
    end
  end

  always_ff @(posedge clk) begin
    fp_desc <= fp_head_desc;
  end

  // final select by the registered grant
  assign recirculated = |grant_port_select;

  always_comb begin
    recirculated_desc = '0;
    for (int p = 0; p < 8; p++) begin
      recirculated_desc = recirculated_desc | (port_desc[p] & {64{grant_port_select[p]}});
    end
  end

  // The match-stage registers reset with the ready flops, so ms_valid is low from the same edge.
  always_ff @(posedge clk) begin
    if (rst_ready) begin
      ms_valid <= 1'b0;
      ms_desc <= '0;
      ms_recirc <= 1'b0;
      ms_port <= '0;
      ms_class <= '0;
    end else begin
      ms_valid <= grant_fp || recirculated;
      ms_desc[127:65] <= fp_desc[127:65] & {63{grant_fp}};
      ms_desc[64] <= (fp_desc[64] & grant_fp) | (mark_excess & recirculated & !grant_conforming);
      ms_desc[63:0] <= (fp_desc[63:0] & {64{grant_fp}}) | recirculated_desc;
      ms_recirc <= recirculated;
      ms_port <= grant_port;
      ms_class <= grant_class;
    end
  end

endmodule
