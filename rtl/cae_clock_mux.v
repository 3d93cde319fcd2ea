// Static clock select for the test clock.
module cae_clock_mux (
  input  clk0,
  input  clk1,
  input  select,
  output clk_out
);

  // ASAP7 has no MUX2 cell and synthesis builds this from gates. That is safe
  // because test_mode is static and never switches under a running clock.
  assign clk_out = select ? clk1 : clk0;

endmodule
