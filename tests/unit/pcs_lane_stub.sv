// Port-compatible stand-in for pcs_lane, for elaborating the top before the lane exists.
module pcs_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [1:0]  lane_id,
  input  logic [15:0] marker_period,
  input  logic [65:0] tx_block,
  input  logic        tx_valid,
  input  logic        tx_marker,
  output logic        tx_ready,
  output logic [31:0] serdes_tx_data,
  input  logic [31:0] serdes_rx_data,
  output logic [65:0] rx_block,
  output logic        rx_valid,
  output logic        rx_after_marker,
  output logic [1:0]  rx_lane_number,
  output logic        cw_lock,
  output logic        block_lock,
  output logic        marker_lock,
  output logic        corrected_event,
  output logic        uncorrected_event,
  output logic        bip_error_event
);

  // Transmit pacing of 80 blocks in 165 cycles; receive loops the transmit blocks back
  logic [7:0] phase;
  logic [7:0] taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase           <= 8'd0;
      taken           <= 8'd0;
      tx_ready        <= 1'b0;
      rx_valid        <= 1'b0;
      rx_after_marker <= 1'b0;
      cw_lock         <= 1'b0;
      marker_lock     <= 1'b0;
      block_lock      <= 1'b0;
      rx_lane_number  <= 2'd0;
      serdes_tx_data  <= 32'd0;
    end else begin
      phase    <= (phase == 8'd164) ? 8'd0 : phase + 8'd1;
      taken    <= (phase == 8'd164) ? 8'd0 : taken + {7'd0, tx_ready};
      tx_ready <= (taken + {7'd0, tx_ready}) * 165 < 80 * ({1'b0, phase} + 9'd2) && (taken + {7'd0, tx_ready}) < 8'd80;
      rx_valid <= tx_valid;
      rx_after_marker <= tx_valid & tx_marker;
      rx_block <= tx_block;
      cw_lock  <= 1'b1;
      marker_lock <= 1'b1;
      block_lock  <= 1'b1;
      rx_lane_number <= lane_id;
      serdes_tx_data <= serdes_rx_data ^ {30'd0, marker_period[0], scan_en} ^ {scan_in, 28'd0};
    end
  end

  assign scan_out          = 4'b0000;
  assign corrected_event   = 1'b0;
  assign uncorrected_event = 1'b0;
  assign bip_error_event   = 1'b0;

endmodule
