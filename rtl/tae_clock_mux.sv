// Clock select
module tae_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk
);

  logic func_select;

  // Use one AO22 cell, so each clock enters the tree through exactly one
  // pin; a mux written as an expression was mapped onto a cell that took
  // each clock on two pins. The cell is SLVT because it adds to every
  // register's insertion delay. test_mode is static in every mode, so the
  // select never switches under a running clock.
  INVx2_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_SL u_mux (
    .A1 (test_mode),
    .A2 (test_clk),
    .B1 (func_select),
    .B2 (func_clk),
    .Y  (clk)
  );

endmodule
