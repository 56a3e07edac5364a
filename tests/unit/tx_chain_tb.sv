// Unit testbench of the lane transmit chain against the transmit reference's line words.
module tx_chain_tb;

  localparam int BLOCKS = 720;
  localparam int WORDS = 1155;
  localparam int CYCLES_PER_CODEWORD = 165;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [1:0]  lane_id;
  int          lane_number = 2;
  string       case_path = ".";
  logic [65:0] tx_block;
  logic        tx_valid = 1'b0;
  logic        tx_marker;
  logic        tx_ready;
  logic [31:0] serdes_tx_data;

  logic [67:0] stimulus [BLOCKS];
  logic [31:0] expected [WORDS];

  always #1 clk = ~clk;

  // LANE TRANSMIT CHAIN
  logic [256:0] transcoded_data;
  logic         transcoded_valid;
  logic         transcoded_marker;
  logic         transcoded_ready;
  logic [256:0] scrambled_data;
  logic         scrambled_valid;
  logic         scrambled_marker;
  logic         scrambled_take;
  logic [256:0] message_block;
  logic         message_valid;
  logic         message_take;
  logic [39:0]  beat_data;
  logic         beat_valid;
  logic         beat_take;

  pcs_tx_transcode u_tx_transcode (
    .clk               (clk),
    .rst               (rst),
    .tx_block          (tx_block),
    .tx_valid          (tx_valid),
    .tx_marker         (tx_marker),
    .tx_ready          (tx_ready),
    .message_take      (message_take),
    .transcoded_data   (transcoded_data),
    .transcoded_valid  (transcoded_valid),
    .transcoded_marker (transcoded_marker),
    .transcoded_ready  (transcoded_ready)
  );

  pcs_tx_scrambler u_tx_scrambler (
    .clk               (clk),
    .rst               (rst),
    .transcoded_data   (transcoded_data),
    .transcoded_valid  (transcoded_valid),
    .transcoded_marker (transcoded_marker),
    .transcoded_ready  (transcoded_ready),
    .scrambled_data    (scrambled_data),
    .scrambled_valid   (scrambled_valid),
    .scrambled_marker  (scrambled_marker),
    .scrambled_take    (scrambled_take)
  );

  pcs_tx_marker u_tx_marker (
    .clk              (clk),
    .rst              (rst),
    .lane_id          (lane_id),
    .scrambled_data   (scrambled_data),
    .scrambled_valid  (scrambled_valid),
    .scrambled_marker (scrambled_marker),
    .scrambled_take   (scrambled_take),
    .message_block    (message_block),
    .message_valid    (message_valid),
    .message_take     (message_take)
  );

  pcs_rs_encoder u_encoder (
    .clk           (clk),
    .rst           (rst),
    .message_block (message_block),
    .message_valid (message_valid),
    .message_take  (message_take),
    .beat_data     (beat_data),
    .beat_valid    (beat_valid),
    .beat_take     (beat_take)
  );

  pcs_tx_gearbox u_tx_gearbox (
    .clk            (clk),
    .rst            (rst),
    .beat_data      (beat_data),
    .beat_valid     (beat_valid),
    .beat_take      (beat_take),
    .serdes_tx_data (serdes_tx_data)
  );

  // STRIPER MODEL
  // Sends the next block in every cycle after tx_ready, once start_delay cycles have passed.
  int cycle = 0;
  int sent = 0;
  int start_delay = 0;
  int first_valid_cycle = -1;
  int codeword1_valid_cycle = -1;

  assign tx_block  = stimulus[sent % BLOCKS][65:0];
  assign tx_marker = stimulus[sent % BLOCKS][66];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (tx_valid) begin
      sent <= sent + 1;
    end
    tx_valid <= !rst && tx_ready && cycle >= start_delay;
  end

  // CHECKS
  int    errors = 0;
  int    received = 0;
  int    first_word_cycle = -1;
  int    codeword1_word_cycle = -1;
  int    ready_count [4];
  int    valid_age = 0;
  logic  ready_before = 1'b0;
  int    period;
  int    first_word;
  int    latency;
  int    latency_min = 1000;
  int    latency_max = 0;
  int    load_slack = 1000;
  int    group_cycle [BLOCKS / 4];
  int    word_cycle [WORDS];
  string ready_pattern [4];

  always @(posedge clk) begin
    if (!rst) begin
      if (tx_valid && sent == 0) first_valid_cycle = cycle;
      if (tx_valid && sent % 4 == 0) group_cycle[sent / 4] = cycle;
      valid_age = message_valid ? valid_age + 1 : 0;
      ready_before <= tx_ready;
      if (u_encoder.next_load && sent > 80 && valid_age - 1 < load_slack) load_slack = valid_age - 1;
      if (tx_valid && sent == 80) codeword1_valid_cycle = cycle;

      if (u_encoder.next_load && !u_encoder.message_valid) begin
        $display("ERROR cycle %0d: encoder load without a message block", cycle);
        errors++;
      end
      if (tx_valid && transcoded_valid && !transcoded_ready && u_tx_transcode.slot_index == 2'd0) begin
        $display("ERROR cycle %0d: gathered group overwritten", cycle);
        errors++;
      end
      if (tx_valid && !ready_before) begin
        $display("ERROR cycle %0d: tx_valid without tx_ready", cycle);
        errors++;
      end

      if (received == 0 && serdes_tx_data == 32'h0) begin
        // idle before codeword 0
      end else if (received < WORDS) begin
        if (received == 0) first_word_cycle = cycle;
        if (received == 165) codeword1_word_cycle = cycle;
        word_cycle[received] = cycle;
        if (serdes_tx_data !== expected[received]) begin
          if (errors < 20) begin
            $display("ERROR word %0d (codeword %0d, word %0d): got %08x expected %08x",
                     received, received / 165, received % 165, serdes_tx_data, expected[received]);
          end
          errors++;
        end
        received++;
      end

      // tx_ready over codewords 2 to 5 after the first word
      if (first_word_cycle >= 0 && cycle >= first_word_cycle + 2 * CYCLES_PER_CODEWORD
          && cycle < first_word_cycle + 6 * CYCLES_PER_CODEWORD) begin
        period = (cycle - first_word_cycle) / CYCLES_PER_CODEWORD - 2;
        ready_count[period] += int'(tx_ready);
        ready_pattern[period] = {ready_pattern[period], tx_ready ? "1" : "0"};
      end
    end
  end

  initial begin
    void'($value$plusargs("start_delay=%d", start_delay));
    void'($value$plusargs("lane_id=%d", lane_number));
    lane_id = 2'(lane_number);
    void'($value$plusargs("case=%s", case_path));
    $readmemh({case_path, "/tx_blocks.hex"}, stimulus);
    $readmemh({case_path, "/tx_words.hex"}, expected);
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (WORDS + 100 + start_delay) @(posedge clk);

    if (received != WORDS) begin
      $display("ERROR only %0d of %0d words compared", received, WORDS);
      errors++;
    end
    for (int p = 0; p < 4; p++) begin
      if (ready_pattern[p] != ready_pattern[0]) begin
        $display("ERROR tx_ready pattern of codeword period %0d differs", p);
        errors++;
      end
    end
    $display("tx_ready high %0d of %0d cycles per codeword: %s", ready_count[0], CYCLES_PER_CODEWORD, ready_pattern[0]);
    $display("first tx_valid cycle %0d, first line word cycle %0d, latency %0d cycles",
             first_valid_cycle, first_word_cycle, first_word_cycle - first_valid_cycle);
    $display("codeword 1: first block cycle %0d, first word cycle %0d, latency %0d cycles",
             codeword1_valid_cycle, codeword1_word_cycle, codeword1_word_cycle - codeword1_valid_cycle);
    begin
      for (int g = 0; g < WORDS / 165 * 20; g++) begin
        first_word = ((g / 20) * 5280 + (g % 20) * 257) / 32;
        latency = word_cycle[first_word] - group_cycle[g];
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
      end
      $display("first block of a group to the word with its first line bit: %0d to %0d cycles", latency_min, latency_max);
    end
    $display("encoder loads after codeword 0 found the next block ready for at least %0d cycles", load_slack);
    $display("compared %0d words, %0d errors", received, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
