// Clock select
module tae_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk
);

  // test_mode is static in every mode, so the select never switches under a running clock
  assign clk = test_mode ? test_clk : func_clk;

endmodule
