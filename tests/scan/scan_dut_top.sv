`timescale 1ns/1ps

// The top in shift mode: both clocks from one source, functional inputs left unknown
module scan_dut (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  empoli_pcs u_top (
    .clk_lane   (clk),
    .clk_fabric (clk),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
