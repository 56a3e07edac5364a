// Stand-in for the RS decoder in the receive chain unit bench: no correction, one codeword delay.
// A codeword whose parity bits are not all zero is reported as uncorrectable.
module rx_decoder_passthrough (
  input  logic         clk,
  input  logic         rst,
  input  logic [39:0]  beat_data,
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_marker,
  output logic [256:0] block_data,
  output logic         block_valid,
  output logic         block_first,
  output logic         block_marker,
  output logic         block_bad,
  output logic         corrected_event,
  output logic         uncorrected_event
);

  logic [5279:0] codeword;
  logic          codeword_marker;
  int            beat_count;
  logic [5279:0] pending_codeword [$];
  logic          pending_marker [$];
  int            spacing;              // cycles from block to block, 0 for a random 4 to 9

  initial begin
    if (!$value$plusargs("spacing=%d", spacing)) spacing = 8;
  end

  // COLLECT
  always @(posedge clk) begin
    if (rst) begin
      beat_count <= 0;
    end else if (beat_valid) begin
      if (beat_first) begin
        codeword_marker = beat_marker;
        beat_count = 0;
      end
      codeword[40*beat_count +: 40] = beat_data;
      beat_count = beat_count + 1;
      if (beat_count == 132) begin
        pending_codeword.push_back(codeword);
        pending_marker.push_back(codeword_marker);
      end
    end
  end

  // DELIVER
  initial begin
    logic [5279:0] current;
    logic          marker;
    logic          bad;
    block_valid = 1'b0;
    block_first = 1'b0;
    block_marker = 1'b0;
    block_bad = 1'b0;
    corrected_event = 1'b0;
    uncorrected_event = 1'b0;
    forever begin
      @(posedge clk);
      if (pending_codeword.size() != 0) begin
        current = pending_codeword.pop_front();
        marker = pending_marker.pop_front();
        bad = current[5279:5140] != '0;
        for (int b = 0; b < 20; b++) begin
          block_data <= current[257*b +: 257];
          block_valid <= 1'b1;
          block_first <= b == 0;
          block_marker <= b == 0 && marker;
          block_bad <= bad;
          uncorrected_event <= b == 0 && bad;
          @(posedge clk);
          block_valid <= 1'b0;
          uncorrected_event <= 1'b0;
          repeat ((spacing != 0 ? spacing : 4 + $urandom_range(5)) - 1) @(posedge clk);
        end
      end
    end
  end

endmodule
