// Unit bench of the RS(528,514) decoder against vectors from rs_decoder_gen.py.
module rs_decoder_tb;

  parameter int KES_PE = 8;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [39:0]  beat_data = '0;
  logic         beat_valid = 1'b0;
  logic         beat_first = 1'b0;
  logic         beat_marker = 1'b0;
  logic [256:0] block_data;
  logic         block_valid;
  logic         block_first;
  logic         block_marker;
  logic         block_bad;
  logic         corrected_event;
  logic         uncorrected_event;

  always #1 clk = ~clk;

  pcs_rs_decoder #(
    .KES_PE (KES_PE)
  ) u_dut (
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

  // VECTORS
  logic [43:0]  beats [$];
  logic [259:0] blocks [$];
  int           events [$];
  string        folder;
  int           gaps;

  task automatic load_vectors();
    int    fd;
    logic [259:0] record;
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/unit_decoder";
    if (!$value$plusargs("gaps=%d", gaps)) gaps = 0;
    fd = $fopen({folder, "/beats.hex"}, "r");
    if (fd == 0) $fatal(1, "missing beats.hex");
    while ($fscanf(fd, "%h\n", record) == 1) beats.push_back(record[43:0]);
    $fclose(fd);
    fd = $fopen({folder, "/blocks.hex"}, "r");
    if (fd == 0) $fatal(1, "missing blocks.hex");
    while ($fscanf(fd, "%h\n", record) == 1) blocks.push_back(record);
    $fclose(fd);
    fd = $fopen({folder, "/events.hex"}, "r");
    if (fd == 0) $fatal(1, "missing events.hex");
    while ($fscanf(fd, "%h\n", record) == 1) events.push_back(int'(record[3:0]));
    $fclose(fd);
    if (beats.size() == 0 || blocks.size() == 0 || events.size() == 0) $fatal(1, "empty vectors");
  endtask

  // CHECKS
  int      cycle = 0;
  int      errors = 0;
  int      block_index = 0;
  int      codeword_index = -1;
  int      pending_event = 0;
  int      event_count = 0;
  int      last_beat_time [$];
  int      latency_min = 1 << 30;
  int      latency_max = 0;
  int      write_time [128];
  int      read_time [128];
  int      delay_min = 1 << 30;
  int      delay_max = 0;
  int      margin_min = 1 << 30;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (u_dut.accept_last) last_beat_time.push_back(cycle);

      if (u_dut.write_enable) begin
        if (read_time[u_dut.write_address] >= 0 && cycle - read_time[u_dut.write_address] < margin_min)
          margin_min = cycle - read_time[u_dut.write_address];
        write_time[u_dut.write_address] = cycle;
      end
      if (u_dut.read_enable) begin
        int delay;
        delay = cycle - write_time[u_dut.read_address];
        if (delay < delay_min) delay_min = delay;
        if (delay > delay_max) delay_max = delay;
        read_time[u_dut.read_address] = cycle;
      end

      if (corrected_event || uncorrected_event) begin
        if (corrected_event && uncorrected_event) begin
          $display("ERROR cycle %0d: both events", cycle);
          errors++;
        end
        if (pending_event != 0) begin
          $display("ERROR cycle %0d: second event before a block", cycle);
          errors++;
        end
        pending_event = corrected_event ? 1 : 2;
        event_count++;
      end

      if (block_valid) begin
        if (block_first) begin
          int latency;
          codeword_index++;
          latency = cycle - last_beat_time.pop_front();
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          if (codeword_index >= events.size()) begin
            $display("ERROR cycle %0d: extra codeword", cycle);
            errors++;
          end else if (pending_event != events[codeword_index]) begin
            $display("ERROR codeword %0d: event %0d, expected %0d", codeword_index, pending_event,
                     events[codeword_index]);
            errors++;
          end
          pending_event = 0;
        end
        if (block_index >= blocks.size()) begin
          $display("ERROR cycle %0d: extra block", cycle);
          errors++;
        end else if ({block_first, block_marker, block_bad, block_data} != blocks[block_index][259:0]) begin
          $display("ERROR block %0d (codeword %0d block %0d): flags %b%b%b expected %b", block_index,
                   codeword_index, block_index % 20, block_first, block_marker, block_bad,
                   blocks[block_index][259:257]);
          if (block_data != blocks[block_index][256:0]) $display("  data %h\n  want %h", block_data,
                                                                  blocks[block_index][256:0]);
          errors++;
        end
        block_index++;
      end
    end
  end

  // STIMULUS
  // Beats come on four cycles of five, as from the line; gaps adds idle cycles before some codewords.
  initial begin
    int slot;
    int count;
    load_vectors();
    for (int a = 0; a < 128; a++) begin
      write_time[a] = 0;
      read_time[a] = -1;
    end
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    slot = 0;
    count = 0;
    while (count < beats.size()) begin
      @(posedge clk);
      slot = (slot + 1) % 5;
      if (slot == 4) begin
        beat_valid <= 1'b0;
        continue;
      end
      if (gaps != 0 && beats[count][41] && ($urandom % 3 == 0)) begin
        beat_valid <= 1'b0;
        repeat ($urandom % 20) @(posedge clk);
      end
      beat_valid <= 1'b1;
      beat_first <= beats[count][41];
      beat_marker <= beats[count][40];
      beat_data <= beats[count][39:0];
      count++;
    end
    @(posedge clk);
    beat_valid <= 1'b0;
    repeat (1000) @(posedge clk);
    if (block_index != blocks.size()) begin
      $display("ERROR %0d blocks of %0d received", block_index, blocks.size());
      errors++;
    end
    $display("KES_PE %0d: %0d codewords, %0d blocks, %0d events", KES_PE, codeword_index + 1, block_index,
             event_count);
    $display("latency last beat to first block: %0d to %0d cycles", latency_min, latency_max);
    $display("buffer delay: %0d to %0d cycles, least cycles from read to rewrite: %0d", delay_min, delay_max,
             margin_min);
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
