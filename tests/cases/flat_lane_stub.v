// A pcs_lane netlist with its cells and all ports but the clock missing.
module pcs_lane (clk);
  input clk;
endmodule
