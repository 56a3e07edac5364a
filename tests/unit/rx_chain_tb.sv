// Unit bench of the lane receive chain with a pass-through stand-in for the RS decoder.
`timescale 1ns/1ps
module rx_chain_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [31:0] serdes_rx_data = '0;
  logic [15:0] marker_period = 16'd4;

  always #0.6206 clk = !clk;

  // RECEIVE CHAIN
  logic [31:0]  stream_data;
  logic         stream_valid;
  logic         stream_first;
  logic         stream_marker;
  logic [4:0]   stream_offset;
  logic         cw_lock;
  logic [39:0]  beat_data;
  logic         beat_valid;
  logic         beat_first;
  logic         beat_marker;
  logic [256:0] block_data;
  logic         block_valid;
  logic         block_first;
  logic         block_marker;
  logic         block_bad;
  logic         corrected_event;
  logic         uncorrected_event;
  logic [256:0] scrambled_data;
  logic         scrambled_valid;
  logic         scrambled_bad;
  logic         scrambled_after_marker;
  logic [256:0] clear_data;
  logic         clear_valid;
  logic         clear_bad;
  logic         clear_after_marker;
  logic [65:0]  rx_block;
  logic         rx_valid;
  logic         rx_after_marker;
  logic         rx_bad;
  logic [1:0]   rx_lane_number;
  logic         marker_lock;
  logic         block_lock;
  logic         bip_error_event;

  pcs_rx_cw_lock u_rx_cw_lock (
    .clk            (clk),
    .rst            (rst),
    .serdes_rx_data (serdes_rx_data),
    .marker_period  (marker_period),
    .stream_data    (stream_data),
    .stream_valid   (stream_valid),
    .stream_first   (stream_first),
    .stream_marker  (stream_marker),
    .stream_offset  (stream_offset),
    .cw_lock        (cw_lock)
  );

  pcs_rx_gearbox u_rx_gearbox (
    .clk           (clk),
    .rst           (rst),
    .stream_data   (stream_data),
    .stream_valid  (stream_valid),
    .stream_first  (stream_first),
    .stream_marker (stream_marker),
    .stream_offset (stream_offset),
    .beat_data     (beat_data),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_marker   (beat_marker)
  );

`ifdef RS_DECODER
  pcs_rs_decoder u_decoder (
`else
  rx_decoder_passthrough u_decoder (
`endif
    .clk               (clk),
    .rst               (rst),
    .beat_data         (beat_data),
    .beat_valid        (beat_valid),
    .beat_first        (beat_first),
    .beat_marker       (beat_marker),
    .block_data        (block_data),
    .block_valid       (block_valid),
    .block_first       (block_first),
    .block_marker      (block_marker),
    .block_bad         (block_bad),
    .corrected_event   (corrected_event),
    .uncorrected_event (uncorrected_event)
  );

  pcs_rx_marker u_rx_marker (
    .clk                    (clk),
    .rst                    (rst),
    .cw_lock                (cw_lock),
    .block_data             (block_data),
    .block_valid            (block_valid),
    .block_marker           (block_marker),
    .block_bad              (block_bad),
    .scrambled_data         (scrambled_data),
    .scrambled_valid        (scrambled_valid),
    .scrambled_bad          (scrambled_bad),
    .scrambled_after_marker (scrambled_after_marker),
    .marker_lock            (marker_lock),
    .rx_lane_number         (rx_lane_number),
    .bip_error_event        (bip_error_event)
  );

  pcs_rx_descrambler u_rx_descrambler (
    .clk                    (clk),
    .rst                    (rst),
    .scrambled_data         (scrambled_data),
    .scrambled_valid        (scrambled_valid),
    .scrambled_bad          (scrambled_bad),
    .scrambled_after_marker (scrambled_after_marker),
    .clear_data             (clear_data),
    .clear_valid            (clear_valid),
    .clear_bad              (clear_bad),
    .clear_after_marker     (clear_after_marker)
  );

  pcs_rx_transcode u_rx_transcode (
    .clk                (clk),
    .rst                (rst),
    .clear_data         (clear_data),
    .clear_valid        (clear_valid),
    .clear_bad          (clear_bad),
    .clear_after_marker (clear_after_marker),
    .rx_block           (rx_block),
    .rx_valid           (rx_valid),
    .rx_after_marker    (rx_after_marker),
    .rx_bad             (rx_bad)
  );

  pcs_rx_block_lock u_rx_block_lock (
    .clk        (clk),
    .rst        (rst),
    .rx_header  (rx_block[1:0]),
    .rx_valid   (rx_valid),
    .rx_bad     (rx_bad),
    .block_lock (block_lock)
  );

  // EXPECTED DATA
  logic [31:0] line_words [20000];
  logic [68:0] expected_blocks [8000];
  logic [31:0] summary [6];
  string case_folder;
  int errors = 0;
  int received = 0;
  int bip_events = 0;
  int lock_rises = 0;
  int lock_falls = 0;
  logic expected_lock = 1'b0;
  logic previous_cw_lock = 1'b0;
  int cycle = 0;
  int first_beat_cycle = -1;
  int first_block_cycle = -1;
  int first_rx_cycle = -1;
  int first_lock_cycle = -1;

  initial begin
    if (!$value$plusargs("case=%s", case_folder)) case_folder = "build/unit_rx/case1";
    $readmemh({case_folder, "/line_words.hex"}, line_words);
    $readmemh({case_folder, "/expected_blocks.hex"}, expected_blocks);
    $readmemh({case_folder, "/expected_summary.hex"}, summary);
  end

  // STIMULUS
  initial begin
    repeat (16) @(posedge clk);
    rst <= 1'b0;
    for (int w = 0; w < int'(summary[0]); w++) begin
      serdes_rx_data <= line_words[w];
      @(posedge clk);
    end
    $display("BENCH FAIL: %0d of %0d blocks received when the line ended", received, summary[1]);
    $finish;
  end

  // CHECKS
  always @(negedge clk) begin
    if (!rst) begin
      cycle++;
      if (block_lock !== expected_lock) begin
        errors++;
        if (errors < 10) $display("block_lock %b, expected %b before block %0d", block_lock, expected_lock, received);
      end

      if (rx_valid && received < int'(summary[1])) begin
        if (rx_block !== expected_blocks[received][65:0] || rx_after_marker !== expected_blocks[received][66]) begin
          errors++;
          if (errors < 10) $display("block %0d: got %b %h, expected %b %h", received, rx_after_marker, rx_block,
                                    expected_blocks[received][66], expected_blocks[received][65:0]);
        end
        if (expected_blocks[received][66] && marker_lock !== expected_blocks[received][68]) begin
          errors++;
          if (errors < 10) $display("marker lock %b, expected %b at block %0d", marker_lock,
                                    expected_blocks[received][68], received);
        end
        expected_lock = expected_blocks[received][67];
        received++;
        if (first_rx_cycle < 0) first_rx_cycle = cycle;
      end

      if (bip_error_event && received < int'(summary[1])) bip_events++;
      if (cw_lock && !previous_cw_lock) lock_rises++;
      if (!cw_lock && previous_cw_lock) lock_falls++;
      if (cw_lock && first_lock_cycle < 0) first_lock_cycle = cycle;
      if (beat_valid && beat_first && first_beat_cycle < 0) first_beat_cycle = cycle;
      if (block_valid && first_block_cycle < 0) first_block_cycle = cycle;
      previous_cw_lock = cw_lock;

      if (received == int'(summary[1])) begin
        if (bip_events != int'(summary[2])) begin
          errors++;
          $display("BIP error events %0d, expected %0d", bip_events, summary[2]);
        end
        if (rx_lane_number !== summary[3][1:0] || marker_lock !== summary[4][0]) begin
          errors++;
          $display("lane number %0d marker lock %b, expected %0d %b", rx_lane_number, marker_lock, summary[3],
                   summary[4][0]);
        end
        if (lock_falls != int'(summary[5]) || lock_rises != int'(summary[5]) + 1) begin
          errors++;
          $display("codeword lock rose %0d and fell %0d times, expected %0d falls", lock_rises, lock_falls,
                   summary[5]);
        end
        $display("cycles: cw_lock %0d, first beat_first %0d, first block %0d, first rx block %0d",
                 first_lock_cycle, first_beat_cycle, first_block_cycle, first_rx_cycle);
        $display("%0d blocks, %0d BIP error events, %0d mismatches", received, bip_events, errors);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish;
      end
    end
  end

endmodule
