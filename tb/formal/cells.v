// behaviour of the library parts that the grant spacing proof reads: the
// clock gate as a latch and an AND, and the queue macro with free read data
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @*
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

module fakeram_256x64 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [63:0] wd_in,
  output [63:0] rd_out
);

  (* anyseq *) wire [63:0] any_data;

  assign rd_out = any_data;

endmodule

// the clock changes at every step of the solver
module formal_clock (
  input clk
);

  reg last_clk = 1'b1;

  always @($global_clock)
    last_clk <= clk;

  always @*
    assume (clk != last_clk);

endmodule
