`timescale 1ns/1ps

// The lane partition in shift mode, functional inputs left unknown
module scan_dut (
  input  logic       clk,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  pcs_lane u_lane (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
