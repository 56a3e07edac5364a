// Deskew unit bench: one lane loses and regains lock, and the receiver starts between the lanes' markers.
`timescale 1ns/1ps
module deskew_relock_tb;

  localparam real PERIOD          = 1.2412;
  localparam int  CODEWORD_CYCLES = 165;
  localparam int  CODEWORD_ROWS   = 80;
  localparam int  GROUP_ROWS      = 4 * CODEWORD_ROWS;   // marker period of 4 codewords
  localparam int  WINDOW          = 110;
  localparam int  START           = 400;                 // line position 0 of a lane with lead 0

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  logic clk = 1'b0;
  always #(PERIOD / 2.0) clk = ~clk;

  // DEVICE UNDER TEST
  logic             rst = 1'b1;
  logic [3:0]       lane_valid = '0;
  logic [3:0][65:0] lane_block = '0;
  logic [3:0]       lane_flag = '0;
  logic [3:0][1:0]  lane_number;
  logic [3:0]       lane_cw_lock = '0;
  logic [3:0]       lane_marker_lock = '0;
  logic             aligned;
  logic [3:0]       marker_lock;
  logic             row_valid;
  logic [3:0][65:0] row_block;
  logic [3:0][3:0]  lane_select;

  assign lane_number = {2'd1, 2'd3, 2'd0, 2'd2};

  pcs_rx_deskew u_deskew (
    .clk                  (clk),
    .rst                  (rst),
    .mode_x1              (1'b0),
    .lane_rx_valid        (lane_valid),
    .lane_rx_block        (lane_block),
    .lane_rx_after_marker (lane_flag),
    .lane_rx_lane_number  (lane_number),
    .lane_cw_lock         (lane_cw_lock),
    .lane_marker_lock     (lane_marker_lock),
    .aligned              (aligned),
    .marker_lock          (marker_lock),
    .row_valid            (row_valid),
    .row_block            (row_block),
    .lane_select          (lane_select)
  );

  // ROWS
  function automatic logic [65:0] source_block(input int row, input int lane);
    return {14'd0, lane[1:0], row[31:0], 16'hD5E5, 2'b10};
  endfunction

  function automatic logic is_marker_row(input int row);
    return row % GROUP_ROWS < 4;
  endfunction

  function automatic int next_row(input int row);
    return is_marker_row(row + 1) ? row + 5 : row + 1;
  endfunction

  // SCENARIO
  int   lead [4];                 // line position of each lane ahead of lane time, in cycles
  logic even_spread = 1'b0;
  int   lost_lane = -1;
  int   lost_row = 0;             // first row the lost lane fails to deliver
  int   resume_row = 0;           // first row after codeword relock
  int   relock_row = 0;           // marker lock is back from the slot of this row
  int   release_lane = -1;        // the deskew leaves reset when this lane passes release_row
  int   release_row = 0;
  int   release_delay = 0;
  logic running = 1'b0;
  int   cycle = 0;

  always @(posedge clk) begin
    cycle <= running ? cycle + 1 : 0;
  end

  // LANE SOURCES
  // The decoder pacing follows the lane: 40-bit beats on four cycles of five, 5140 data bits a codeword,
  // and each 257-bit block leaves the transcoder as four blocks on consecutive cycles.
  int   fill [4];
  int   block_index [4];
  int   burst_row [4];
  int   burst_left [4];
  int   last_slot [4];
  int   release_count;

  // Reference model of the alignment rule, by group number
  int   entries [4];
  int   flag_at [4];
  int   flag_group [4];
  logic model_aligned;
  int   model_drops;
  int   model_groups [$];
  int   model_cycles [$];
  string spreads;

  always @(posedge clk) begin
    if (!running) begin
      for (int lane = 0; lane < 4; lane++) begin
        fill[lane] = 0;
        block_index[lane] = 0;
        burst_left[lane] = 0;
        last_slot[lane] = -1;
        entries[lane] = 0;
        flag_group[lane] = -1;
      end
      release_count = -1;
      model_aligned = 1'b0;
      model_drops = 0;
      model_groups.delete();
      model_cycles.delete();
      spreads = "";
      lane_valid <= '0;
      lane_flag <= '0;
    end else begin
      logic [3:0] valid;
      logic [3:0] flag;
      logic [3:0] cw_lock;
      logic [3:0] locked;
      int         row [4];
      logic       released;

      // ROW OF THIS CYCLE
      for (int lane = 0; lane < 4; lane++) begin
        int position;
        position = cycle + lead[lane] - START;
        row[lane] = -1;
        if (position >= 0 && even_spread) begin
          int candidate;
          candidate = (position * CODEWORD_ROWS + CODEWORD_CYCLES - 1) / CODEWORD_CYCLES;
          if (candidate * CODEWORD_CYCLES / CODEWORD_ROWS == position) row[lane] = candidate;
        end else if (position >= 0) begin
          int phase;
          int beat;
          phase = position % CODEWORD_CYCLES;
          if (phase == 0) block_index[lane] = 0;
          if (burst_left[lane] > 0) begin
            row[lane] = burst_row[lane];
            burst_row[lane]++;
            burst_left[lane]--;
          end
          if (phase % 5 != 4) begin
            beat = phase - phase / 5;
            if (beat < 128) fill[lane] += 40;
            else if (beat == 128) fill[lane] += 20;
          end
          if (fill[lane] >= 257) begin
            fill[lane] -= 257;
            burst_row[lane] = (position / CODEWORD_CYCLES) * CODEWORD_ROWS + 4 * block_index[lane];
            burst_left[lane] = 4;
            block_index[lane]++;
          end
        end
        if (row[lane] >= 0) last_slot[lane] = row[lane];
      end

      // LOCKS AND DELIVERY
      for (int lane = 0; lane < 4; lane++) begin
        logic out_of_lock;
        logic out_of_marker_lock;
        out_of_lock = lane == lost_lane && last_slot[lane] >= lost_row && last_slot[lane] < resume_row;
        out_of_marker_lock = lane == lost_lane && last_slot[lane] >= lost_row && last_slot[lane] < relock_row;
        cw_lock[lane] = !out_of_lock;
        locked[lane] = !out_of_lock && !out_of_marker_lock;
        valid[lane] = row[lane] >= 0 && !is_marker_row(row[lane]) && !out_of_lock;
        flag[lane] = valid[lane] && row[lane] % GROUP_ROWS == 4;
        lane_valid[lane] <= valid[lane];
        lane_flag[lane] <= flag[lane];
        lane_cw_lock[lane] <= cw_lock[lane];
        lane_marker_lock[lane] <= locked[lane];
        if (valid[lane]) lane_block[lane] <= source_block(row[lane], lane);
      end

      // DESKEW RESET
      // The deskew takes the lane outputs of the cycle in which its reset is released.
      released = !rst;
      if (release_lane < 0) begin
        if (cycle == 10) released = 1'b1;
      end else begin
        if (release_count < 0 && row[release_lane] == release_row) release_count = release_delay;
        if (release_count == 0) released = 1'b1;
        if (release_count >= 0) release_count--;
      end
      rst <= !released;

      // REFERENCE MODEL
      // A group aligns once every lane is locked and has written at most WINDOW entries after its own
      // flagged block of that group. Flags seen while aligned are not candidates.
      if (released) begin
        logic same_group;
        logic fresh;
        same_group = flag_group[0] >= 0;
        fresh = 1'b1;
        for (int lane = 0; lane < 4; lane++) begin
          if (flag_group[lane] != flag_group[0]) same_group = 1'b0;
          if (entries[lane] - flag_at[lane] > WINDOW) fresh = 1'b0;
        end
        if (!model_aligned && flag == 4'b0000 && locked == 4'b1111 && same_group && fresh) begin
          model_aligned = 1'b1;
          model_groups.push_back(flag_group[0]);
          model_cycles.push_back(cycle);
        end else if (model_aligned && locked != 4'b1111) begin
          model_aligned = 1'b0;
          model_drops++;
          for (int lane = 0; lane < 4; lane++) flag_group[lane] = -1;
        end

        for (int lane = 0; lane < 4; lane++) begin
          if (valid[lane]) entries[lane]++;
          if (flag[lane] && !model_aligned) begin
            flag_at[lane] = entries[lane];
            flag_group[lane] = row[lane] / GROUP_ROWS;
          end
        end

        // Spread of each complete group, for the log
        if (flag != 4'b0000 && !model_aligned) begin
          logic complete;
          int   spread;
          complete = 1'b1;
          spread = 0;
          for (int lane = 0; lane < 4; lane++) begin
            if (flag_group[lane] != flag_group[0]) complete = 1'b0;
            if (entries[lane] - flag_at[lane] > spread) spread = entries[lane] - flag_at[lane];
          end
          if (complete) spreads = {spreads, $sformatf(" g%0d:%0d", flag_group[0], spread)};
        end
      end
    end
  end

  // OUTPUT CHECK
  logic previous_aligned;
  logic first_pending;
  int   expected_row;
  int   rows_read;
  int   drops;
  int   groups [$];
  int   rise_cycles [$];

  always @(posedge clk) begin
    if (!running) begin
      previous_aligned = 1'b0;
      first_pending = 1'b0;
      rows_read = 0;
      drops = 0;
      groups.delete();
      rise_cycles.delete();
    end else begin
      if (aligned && !previous_aligned) begin
        first_pending = 1'b1;
        rise_cycles.push_back(cycle);
        for (int logical = 0; logical < 4; logical++) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (lane_select[logical][lane] != (lane_number[lane] == 2'(logical))) begin
              fail($sformatf("lane_select[%0d][%0d] is %0b", logical, lane, lane_select[logical][lane]));
            end
          end
        end
      end
      if (!aligned && previous_aligned) drops++;
      previous_aligned = aligned;

      if (row_valid) begin
        int row;
        row = int'(row_block[0][49:18]);
        if (!aligned) fail("row read while unaligned");
        for (int lane = 0; lane < 4; lane++) begin
          if (int'(row_block[lane][51:50]) != lane) fail($sformatf("row %0d carries lane %0d on lane %0d", row, row_block[lane][51:50], lane));
          if (int'(row_block[lane][49:18]) != row) fail($sformatf("row pairs row %0d of lane 0 with row %0d of lane %0d", row, row_block[lane][49:18], lane));
        end
        if (first_pending) begin
          if (row % GROUP_ROWS != 4) fail($sformatf("first row %0d after alignment is not a flagged row", row));
          groups.push_back(row / GROUP_ROWS);
          first_pending = 1'b0;
        end else if (row != expected_row) begin
          fail($sformatf("row %0d read, expected %0d", row, expected_row));
        end
        expected_row = next_row(row);
        rows_read++;
      end
    end
  end

  // SCENARIO RUN
  function automatic string group_list(input int values [$]);
    string text;
    text = "";
    foreach (values[index]) text = {text, index == 0 ? "" : " ", $sformatf("%0d", values[index])};
    return text;
  endfunction

  task automatic run_case(input string name, input logic even, input int lead0, input int lead1, input int lead2,
                          input int lead3, input int lost, input int lost_at, input int resume_at, input int relock_at,
                          input int release_at_lane, input int release_at_row, input int run_groups, input string want);
    string got;
    string model;
    even_spread = even;
    lead[0] = lead0;
    lead[1] = lead1;
    lead[2] = lead2;
    lead[3] = lead3;
    lost_lane = lost;
    lost_row = lost_at;
    resume_row = resume_at;
    relock_row = relock_at;
    release_lane = release_at_lane;
    release_row = release_at_row;
    release_delay = 20;
    rst = 1'b1;
    repeat (4) @(posedge clk);
    #0.1 running = 1'b1;
    repeat (START + run_groups * 4 * CODEWORD_CYCLES) @(posedge clk);
    #0.1 running = 1'b0;
    rst = 1'b1;

    got = group_list(groups);
    model = group_list(model_groups);
    if (got != want) fail($sformatf("%s: aligned on groups [%s], expected [%s]", name, got, want));
    if (model != want) fail($sformatf("%s: reference model aligns on groups [%s], expected [%s]", name, model, want));
    if (drops != model_drops) fail($sformatf("%s: %0d drops, expected %0d", name, drops, model_drops));
    for (int index = 0; index < rise_cycles.size() && index < model_cycles.size(); index++) begin
      if (rise_cycles[index] - model_cycles[index] < 1 || rise_cycles[index] - model_cycles[index] > 4) begin
        fail($sformatf("%s: alignment %0d seen %0d cycles after the model's", name, index, rise_cycles[index] - model_cycles[index]));
      end
    end
    $display("%-28s %s: groups [%s], want [%s], %0d drops, %0d rows, spreads%s", name, even ? "even   " : "decoder",
             got, want, drops, rows_read, spreads);
  endtask

  initial begin
    fork
      begin
        #1ms;
        $display("UNIT FAIL: watchdog");
        $finish;
      end
    join_none

    // Lane 2 leads lane 1 by 186 cycles (about 90 blocks), lanes 0 and 3 lie between
    for (int even = 0; even < 2; even++) begin
      run_case("relock leading at marker", even[0], 124, 0, 186, 62, 2, 3 * GROUP_ROWS + 150, 5 * GROUP_ROWS, 6 * GROUP_ROWS, -1, 0, 8, "0 6");
      run_case("relock leading mid-period", even[0], 124, 0, 186, 62, 2, 3 * GROUP_ROWS + 150, 5 * GROUP_ROWS + 211, 5 * GROUP_ROWS + 211, -1, 0, 8, "0 6");
      run_case("relock leading before flag", even[0], 124, 0, 186, 62, 2, 3 * GROUP_ROWS + 150, 5 * GROUP_ROWS + 3, 5 * GROUP_ROWS + 3, -1, 0, 8, "0 5");
      run_case("relock leading after flag", even[0], 124, 0, 186, 62, 2, 3 * GROUP_ROWS + 150, 5 * GROUP_ROWS + 5, 5 * GROUP_ROWS + 5, -1, 0, 8, "0 6");
      run_case("relock lagging at marker", even[0], 124, 0, 186, 62, 1, 3 * GROUP_ROWS + 150, 5 * GROUP_ROWS, 6 * GROUP_ROWS, -1, 0, 8, "0 6");
      run_case("relock leading, 250 ns", even[0], 0, 201, 134, 67, 1, 2 * GROUP_ROWS + 10, 3 * GROUP_ROWS + 40, 3 * GROUP_ROWS + 40, -1, 0, 7, "0 4");
      run_case("lost before alignment", even[0], 124, 0, 186, 62, 2, 24, 2 * GROUP_ROWS, 3 * GROUP_ROWS, -1, 0, 6, "3");
      run_case("start after leading flag", even[0], 124, 0, 186, 62, -1, 0, 0, 0, 2, 2 * GROUP_ROWS + 4, 6, "3");
      run_case("start after two flags", even[0], 124, 0, 186, 62, -1, 0, 0, 0, 0, 2 * GROUP_ROWS + 4, 6, "3");
    end

    // Spread of exactly 110 entries aligns, 111 never does
    run_case("spread 110", 1'b1, 150, 0, 228, 75, -1, 0, 0, 0, -1, 0, 4, "0");
    run_case("spread 111", 1'b1, 150, 0, 229, 75, -1, 0, 0, 0, -1, 0, 4, "");

    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
