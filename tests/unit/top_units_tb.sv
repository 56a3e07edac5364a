// Unit bench of the top-level units: striper, deskew with destriper, AHB registers, reset sequencer, top smoke run.
`timescale 1ns/1ps
module top_units_tb;

  localparam real LANE_PERIOD   = 1.2412;
  localparam real FABRIC_PERIOD = 2.5;
  localparam logic [65:0] IDLE_BLOCK = {56'h0, 8'h1E, 2'b01};

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  logic clk = 1'b0;
  logic clk_fabric = 1'b0;
  always #(LANE_PERIOD / 2.0) clk = ~clk;
  always #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;

  function automatic logic [65:0] data_block(input logic [31:0] sequence_number);
    return {32'hD000_0000, sequence_number, 2'b10};
  endfunction

  function automatic logic [65:0] start_block(input logic [31:0] sequence_number);
    return {24'h5A5A5A, sequence_number, 8'h78, 2'b01};
  endfunction

  function automatic logic is_start(input logic [65:0] block);
    return block[1:0] == 2'b01 && block[9:2] == 8'h78;
  endfunction

  // =====================================================================================
  // STRIPER
  // =====================================================================================
  logic            stripe_rst = 1'b1;
  logic            stripe_x1 = 1'b0;
  logic            ll_tx_valid = 1'b0;
  logic            ll_tx_ready;
  logic [131:0]    ll_tx_data = '0;
  logic            lane_ready = 1'b0;
  logic [3:0]      stripe_valid;
  logic            stripe_marker;
  logic [3:0][65:0] stripe_block;

  pcs_tx_stripe u_stripe (
    .clk           (clk),
    .rst           (stripe_rst),
    .mode_x1       (stripe_x1),
    .marker_period (16'd4),
    .ll_tx_valid   (ll_tx_valid),
    .ll_tx_ready   (ll_tx_ready),
    .ll_tx_data    (ll_tx_data),
    .lane_tx_ready (lane_ready),
    .tx_valid      (stripe_valid),
    .tx_marker     (stripe_marker),
    .tx_block      (stripe_block)
  );

  // Lane pacing: 80 blocks in 165 cycles, ready registered
  int pace_phase = 0;
  int pace_taken = 0;
  always @(posedge clk) begin
    if (stripe_rst) begin
      pace_phase <= 0;
      pace_taken <= 0;
      lane_ready <= 1'b0;
    end else begin
      pace_phase <= (pace_phase == 164) ? 0 : pace_phase + 1;
      pace_taken <= (pace_phase == 164) ? 0 : pace_taken + int'(lane_ready);
      lane_ready <= ((pace_taken + int'(lane_ready)) * 165 < 80 * (pace_phase + 2)) && (pace_taken + int'(lane_ready) < 80);
    end
  end

  // Reference of accepted blocks, drop of idles
  logic [65:0] accepted [$];
  int          rows_seen = 0;
  logic        saturated = 1'b0;
  logic        expect_start_next = 1'b0;
  logic        previous_ready = 1'b0;
  int          ready_first_row = -1;
  int          idle_rows_saturated = 0;
  int          data_rows = 0;
  int          marker_rows = 0;
  logic        stripe_check = 1'b0;
  int          partial_rows = 0;

  always @(posedge clk) begin
    if (stripe_check && u_stripe.steal) partial_rows++;
  end

  always @(posedge clk) begin
    if (!stripe_rst && stripe_check) begin
      if (stripe_valid != 4'b0000 && !previous_ready) fail("striper: tx_valid without tx_ready in the previous cycle");
      if (ll_tx_ready && ready_first_row < 0) begin
        ready_first_row = rows_seen;
      end
      if (stripe_valid[0]) begin
        int codeword;
        int row;
        logic row_idle;
        codeword = rows_seen / 80;
        row = rows_seen % 80;
        if (stripe_valid != (stripe_x1 ? 4'b0001 : 4'b1111)) fail("striper: wrong lanes valid");
        if (stripe_marker != (codeword % 4 == 0 && row < 4)) fail($sformatf("striper: marker flag wrong at codeword %0d row %0d", codeword, row));
        if (stripe_marker) marker_rows++;
        if (codeword == 0 || stripe_marker) begin
          for (int lane = 0; lane < (stripe_x1 ? 1 : 4); lane++) begin
            if (stripe_block[lane] != IDLE_BLOCK) fail($sformatf("striper: non-idle block in codeword 0 or marker row %0d", rows_seen));
          end
        end else begin
          row_idle = 1'b1;
          for (int lane = 0; lane < (stripe_x1 ? 1 : 4); lane++) begin
            if (stripe_block[lane] != IDLE_BLOCK) begin
              row_idle = 1'b0;
              if (is_start(stripe_block[lane]) && lane != 0) fail("striper: start block off lane 0");
              if (accepted.size() == 0) begin
                fail("striper: block sent that was never accepted");
              end else begin
                if (accepted[0] != stripe_block[lane]) fail($sformatf("striper: block order, got %h expected %h", stripe_block[lane], accepted[0]));
                void'(accepted.pop_front());
              end
            end else if (saturated && !stripe_x1) begin
              // Idle fill is allowed only ahead of a start block
              if (!(accepted.size() > 0 && is_start(accepted[0]))) fail($sformatf("striper: idle inserted under full load at row %0d lane %0d", rows_seen, lane));
            end
          end
          if (row_idle && saturated) idle_rows_saturated++;
          if (!row_idle) data_rows++;
        end
        rows_seen++;
      end
    end
    previous_ready = lane_ready;
  end

  task automatic run_stripe(input logic x1);
    int sequence_number;
    int transfers;
    stripe_x1 = x1;
    stripe_rst = 1'b1;
    accepted.delete();
    rows_seen = 0;
    ready_first_row = -1;
    idle_rows_saturated = 0;
    data_rows = 0;
    marker_rows = 0;
    partial_rows = 0;
    repeat (4) @(posedge clk);
    #0.1 stripe_rst = 1'b0;
    stripe_check = 1'b1;
    sequence_number = 0;
    transfers = 0;
    // Saturated phase, with start blocks at every lane position
    ll_tx_valid = 1'b1;
    saturated = 1'b0;
    while (rows_seen < 80 * 10) begin
      logic [65:0] block0;
      logic [65:0] block1;
      block0 = (transfers % 7 == 3) ? start_block(sequence_number) : data_block(sequence_number);
      block1 = (transfers % 5 == 1) ? start_block(sequence_number + 1) : data_block(sequence_number + 1);
      ll_tx_data = {block1, block0};
      @(posedge clk);
      if (rows_seen >= 80 && !saturated) saturated = 1'b1;
      if (ll_tx_ready) begin
        accepted.push_back(block0);
        accepted.push_back(block1);
        sequence_number += 2;
        transfers++;
      end
      #0.1;
    end
    saturated = 1'b0;
    // Gaps: partial rows leave with idle fill, idle rows when empty
    while (rows_seen < 80 * 14) begin
      logic [65:0] block0;
      logic [65:0] block1;
      block0 = (transfers % 3 == 0) ? start_block(sequence_number) : data_block(sequence_number);
      block1 = data_block(sequence_number + 1);
      ll_tx_valid = ($urandom_range(0, 3) == 0);
      ll_tx_data = {block1, block0};
      @(posedge clk);
      if (ll_tx_ready && ll_tx_valid) begin
        accepted.push_back(block0);
        accepted.push_back(block1);
        sequence_number += 2;
        transfers++;
      end
      #0.1;
    end
    ll_tx_valid = 1'b0;
    repeat (200) @(posedge clk);
    stripe_check = 1'b0;
    if (accepted.size() != 0) fail($sformatf("striper: %0d accepted blocks never sent", accepted.size()));
    if (ready_first_row < 60 || ready_first_row >= 80) fail($sformatf("striper: ll_tx_ready first rose at row %0d", ready_first_row));
    if (idle_rows_saturated != 0) fail($sformatf("striper: %0d idle rows under full load", idle_rows_saturated));
    if (!x1 && partial_rows == 0) fail("striper: no partly filled row was sent");
    $display("striper %s: %0d transfers, %0d data rows, %0d marker rows, %0d partly filled rows, ready first at row %0d",
             x1 ? "1x" : "4x", transfers, data_rows, marker_rows, partial_rows, ready_first_row);
  endtask

  // =====================================================================================
  // DESKEW AND DESTRIPE
  // =====================================================================================
  logic             deskew_rst = 1'b1;
  logic             deskew_x1 = 1'b0;
  logic [3:0]       lane_valid = '0;
  logic [3:0][65:0] lane_block = '0;
  logic [3:0]       lane_flag = '0;
  logic [3:0][1:0]  lane_number = '0;
  logic [3:0]       lane_cw_lock = '0;
  logic [3:0]       lane_marker_lock = '0;
  logic             deskew_aligned;
  logic [3:0]       deskew_marker_lock;
  logic             row_valid;
  logic [3:0][65:0] row_block;
  logic [3:0][3:0]  lane_select;
  logic             rx_valid;
  logic [131:0]     rx_data;
  logic             rx_link_up;

  pcs_rx_deskew u_deskew (
    .clk                  (clk),
    .rst                  (deskew_rst),
    .mode_x1              (deskew_x1),
    .lane_rx_valid        (lane_valid),
    .lane_rx_block        (lane_block),
    .lane_rx_after_marker (lane_flag),
    .lane_rx_lane_number  (lane_number),
    .lane_cw_lock         (lane_cw_lock),
    .lane_marker_lock     (lane_marker_lock),
    .aligned              (deskew_aligned),
    .marker_lock          (deskew_marker_lock),
    .row_valid            (row_valid),
    .row_block            (row_block),
    .lane_select          (lane_select)
  );

  pcs_rx_destripe u_destripe (
    .clk           (clk),
    .rst           (deskew_rst),
    .mode_x1       (deskew_x1),
    .aligned       (deskew_aligned),
    .marker_lock   (deskew_marker_lock),
    .row_valid     (row_valid),
    .row_block     (row_block),
    .lane_select   (lane_select),
    .ll_rx_valid   (rx_valid),
    .ll_rx_data    (rx_data),
    .ll_rx_link_up (rx_link_up)
  );

  // Block of logical lane j in row r of codeword c: rows 0 to 3 of a marker codeword are removed,
  // row 4 is flagged. Codewords every 4 carry a marker.
  localparam int DESKEW_PERIOD = 4;

  function automatic logic [65:0] rx_source_block(input int row_number, input int logical);
    return {16'hCAFE, row_number[31:0], 14'd0, logical[1:0], 2'b10};
  endfunction

  int  lane_skew [4];
  int  lane_logical [4];
  int  skip_flag_lane = -1;            // the flag of this lane is lost in group skip_flag_group
  int  skip_flag_group = -1;
  logic lanes_run = 1'b0;
  int  stall_lane = -1;                // this lane delivers nothing for a while, so the others overflow
  int  stall_at = 0;
  int  unlock_lane = -1;               // this lane loses codeword lock for a few cycles
  int  unlock_at = 0;
  int  run_cycle = 0;

  always @(posedge clk) begin
    run_cycle <= lanes_run ? run_cycle + 1 : 0;
    if (lanes_run && unlock_lane >= 0 && run_cycle >= unlock_at && run_cycle < unlock_at + 10) begin
      lane_cw_lock[unlock_lane] <= 1'b0;
    end else if (lanes_run && unlock_lane >= 0) begin
      lane_cw_lock[unlock_lane] <= 1'b1;
    end
  end

  // One generator per physical lane: a stream of rows, paced in bursts of four at 80 per 165 cycles
  for (genvar lane = 0; lane < 4; lane++) begin : g_source
    int credit;
    int row_number;
    int burst;
    int delay;
    always @(posedge clk) begin
      if (!lanes_run) begin
        credit = 0;
        row_number = 0;
        burst = 0;
        delay = lane_skew[lane];
        lane_valid[lane] <= 1'b0;
        lane_flag[lane] <= 1'b0;
      end else if (delay > 0) begin
        delay--;
        lane_valid[lane] <= 1'b0;
      end else begin
        credit += 80;
        lane_valid[lane] <= 1'b0;
        lane_flag[lane] <= 1'b0;
        if (burst == 0 && credit >= 4 * 165) begin
          burst = 4;
          credit -= 4 * 165;
        end
        if (burst > 0) begin
          int codeword;
          int row;
          codeword = row_number / 80;
          row = row_number % 80;
          if (codeword % DESKEW_PERIOD == 0 && row < 4) begin
            row_number += 4 - row;
            row = 4;
          end
          // A stalled lane loses its blocks, so its skew is the same afterwards
          lane_valid[lane] <= !(lane == stall_lane && run_cycle >= stall_at && run_cycle < stall_at + 300);
          lane_block[lane] <= rx_source_block(row_number, lane_logical[lane]);
          lane_flag[lane] <= (codeword % DESKEW_PERIOD == 0 && row == 4)
                             && !(lane == skip_flag_lane && codeword / DESKEW_PERIOD == skip_flag_group);
          row_number++;
          burst--;
        end
      end
    end
  end

  // Output check: consecutive rows in logical order, starting at a flagged row after each alignment
  int  expected_row = -1;
  int  expected_half = 0;
  int  rows_delivered = 0;
  int  link_ups = 0;
  int  first_rows [$];
  logic previous_link_up = 1'b0;

  always @(posedge clk) begin
    if (rx_valid && !rx_link_up) fail("destripe: ll_rx_valid without link up");
    if (rx_link_up && !previous_link_up) begin
      link_ups++;
      expected_row = -1;
      expected_half = 0;
    end
    previous_link_up = rx_link_up;
    if (rx_valid) begin
      for (int position = 0; position < 2; position++) begin
        logic [65:0] block;
        int row_number;
        int logical;
        block = rx_data[66 * position +: 66];
        row_number = int'(block[49:18]);
        logical = int'(block[3:2]);
        if (deskew_x1) begin
          if (expected_row < 0) begin
            expected_row = row_number;
            first_rows.push_back(row_number);
          end
          if (row_number != expected_row || logical != 0) fail($sformatf("deskew 1x: got row %0d lane %0d, expected row %0d", row_number, logical, expected_row));
          expected_row = row_number + 1;
          if ((expected_row / 80) % DESKEW_PERIOD == 0 && expected_row % 80 < 4) expected_row += 4 - expected_row % 80;
          rows_delivered++;
        end else begin
          if (expected_row < 0 && expected_half == 0) begin
            expected_row = row_number;
            first_rows.push_back(row_number);
          end
          if (row_number != expected_row || logical != 2 * expected_half + position) begin
            fail($sformatf("deskew 4x: got row %0d lane %0d, expected row %0d lane %0d", row_number, logical, expected_row, 2 * expected_half + position));
          end
        end
      end
      if (!deskew_x1) begin
        if (expected_half == 1) begin
          expected_row++;
          if ((expected_row / 80) % DESKEW_PERIOD == 0 && expected_row % 80 < 4) expected_row += 4 - expected_row % 80;
          rows_delivered++;
        end
        expected_half = 1 - expected_half;
      end
    end
  end

  task automatic run_deskew(input logic x1, input int skew0, input int skew1, input int skew2, input int skew3,
                            input int lost_lane, input int lost_group, input int cycles, input int want_link_ups,
                            input int want_first_row, input int stalled = -1, input int unlocked = -1, input int event_at = 0);
    deskew_x1 = x1;
    lane_skew[0] = skew0;
    lane_skew[1] = skew1;
    lane_skew[2] = skew2;
    lane_skew[3] = skew3;
    lane_logical[0] = 2;
    lane_logical[1] = 0;
    lane_logical[2] = 3;
    lane_logical[3] = 1;
    if (x1) lane_logical[0] = 0;
    for (int lane = 0; lane < 4; lane++) lane_number[lane] = lane_logical[lane][1:0];
    stall_lane = stalled;
    stall_at = event_at;
    unlock_lane = unlocked;
    unlock_at = event_at;
    skip_flag_lane = lost_lane;
    skip_flag_group = lost_group;
    lanes_run = 1'b0;
    deskew_rst = 1'b1;
    link_ups = 0;
    rows_delivered = 0;
    first_rows.delete();
    lane_cw_lock = x1 ? 4'b0001 : 4'b1111;
    lane_marker_lock = x1 ? 4'b0001 : 4'b1111;
    repeat (4) @(posedge clk);
    #0.1 deskew_rst = 1'b0;
    lanes_run = 1'b1;
    repeat (cycles) @(posedge clk);
    #0.1 lanes_run = 1'b0;
    deskew_rst = 1'b1;
    repeat (4) @(posedge clk);
    #0.1;
    if (link_ups != want_link_ups) fail($sformatf("deskew: link came up %0d times, expected %0d", link_ups, want_link_ups));
    if (first_rows.size() > 0 && first_rows[first_rows.size() - 1] != want_first_row) begin
      fail($sformatf("deskew: last alignment started at row %0d, expected %0d", first_rows[first_rows.size() - 1], want_first_row));
    end
    $display("deskew %s skew %0d/%0d/%0d/%0d lost flag lane %0d group %0d stall %0d unlock %0d: %0d link-ups, %0d rows delivered, last alignment at row %0d",
             x1 ? "1x" : "4x", skew0, skew1, skew2, skew3, lost_lane, lost_group, stalled, unlocked, link_ups, rows_delivered, first_rows.size() > 0 ? first_rows[first_rows.size() - 1] : -1);
  endtask

  // =====================================================================================
  // AHB REGISTERS
  // =====================================================================================
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [11:0] event_toggle = '0;
  logic        lane_in_reset = 1'b0;
  logic [3:0]  status_cw = 4'b1010;
  logic [3:0]  regs_lane_enable;
  logic [15:0] regs_marker_period;
  logic        config_send;
  int          config_sends = 0;

  pcs_ahb_regs u_regs (
    .clk              (clk_fabric),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hwdata           (hwdata),
    .hready           (1'b1),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .lane_cw_lock     (status_cw),
    .lane_marker_lock (4'b0101),
    .lane_block_lock  (4'b0011),
    .link_up          (1'b1),
    .config_loaded    (1'b1),
    .lane_in_reset    (lane_in_reset),
    .event_toggle     (event_toggle),
    .lane_enable      (regs_lane_enable),
    .marker_period    (regs_marker_period),
    .config_send      (config_send)
  );

  always @(posedge clk_fabric) begin
    if (config_send) config_sends++;
    if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("ahb: hreadyout or hresp wrong");
  end

  // One AHB transfer: address phase now, data phase in the next cycle, read data returned
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    @(posedge clk_fabric);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    read_data = hrdata;
    @(posedge clk_fabric);
    read_data = hrdata;
    #0.1;
  endtask

  task automatic ahb_read_check(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr = address;
    @(posedge clk_fabric);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    #0.5;
    value = hrdata;
    @(posedge clk_fabric);
    #0.1;
    if (value !== want) fail($sformatf("ahb: %s read %h, expected %h", what, value, want));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_access(1'b1, address, data, unused);
  endtask

  task automatic run_ahb();
    logic [31:0] value;
    int sends;
    hresetn = 1'b0;
    repeat (3) @(posedge clk_fabric);
    #0.1 hresetn = 1'b1;
    // Write in the first cycle after reset, read straight after it (back-to-back pipeline)
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = 12'h000;
    @(posedge clk_fabric);
    #0.1;
    hwdata = 32'h0000_000F;
    hwrite = 1'b0;
    haddr = 12'h000;
    @(posedge clk_fabric);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    #0.5;
    if (hrdata !== 32'h0000_000F) fail($sformatf("ahb: CONTROL after first-cycle write reads %h", hrdata));
    @(posedge clk_fabric);
    #0.1;
    if (regs_lane_enable !== 4'hF) fail("ahb: lane_enable output not written");
    // Reset values and status
    ahb_read_check(12'h004, 32'd4096, "MARKER_PERIOD reset");
    ahb_read_check(12'h008, {17'd0, 1'b1, 1'b0, 1'b1, 4'b0011, 4'b0101, 4'b1010}, "STATUS");
    // Marker period below 4 is ignored and sets the error bit; a CONTROL write clears it
    ahb_write(12'h004, 32'd3);
    ahb_read_check(12'h004, 32'd4096, "MARKER_PERIOD after write of 3");
    ahb_read_check(12'h008, {17'd0, 1'b1, 1'b1, 1'b1, 4'b0011, 4'b0101, 4'b1010}, "STATUS error after small period");
    ahb_write(12'h004, 32'h0001_0004);
    ahb_read_check(12'h004, 32'd4, "MARKER_PERIOD after write of 4");
    ahb_write(12'h000, 32'h1);
    ahb_read_check(12'h008, {17'd0, 1'b1, 1'b0, 1'b1, 4'b0011, 4'b0101, 4'b1010}, "STATUS error cleared");
    ahb_write(12'h000, 32'h3);
    ahb_read_check(12'h008, {17'd0, 1'b1, 1'b1, 1'b1, 4'b0011, 4'b0101, 4'b1010}, "STATUS illegal lane_enable");
    // Byte-sized access is taken as a word access
    ahb_write(12'h000, 32'hF);
    ahb_read_check(12'h000, 32'hF, "CONTROL");
    // Unmapped addresses read 0 and ignore writes
    ahb_write(12'h00C, 32'hFFFF_FFFF);
    ahb_write(12'h040, 32'hFFFF_FFFF);
    ahb_read_check(12'h00C, 32'd0, "reserved 0x00C");
    ahb_read_check(12'h040, 32'd0, "unmapped 0x040");
    ahb_read_check(12'hFFC, 32'd0, "unmapped 0xFFC");
    ahb_read_check(12'h000, 32'hF, "CONTROL after unmapped writes");
    // Counting of toggles
    for (int counter = 0; counter < 12; counter++) begin
      for (int count = 0; count <= counter % 4; count++) begin
        event_toggle[counter] = ~event_toggle[counter];
        repeat (4) @(posedge clk_fabric);
      end
      #0.1;
    end
    repeat (4) @(posedge clk_fabric);
    #0.1;
    for (int counter = 0; counter < 12; counter++) begin
      ahb_read_check(12'h010 + 12'(4 * counter), 32'(counter % 4 + 1), $sformatf("counter %0d", counter));
    end
    // Clear by a write of any value
    ahb_write(12'h014, 32'h0);
    ahb_read_check(12'h014, 32'd0, "counter 1 after clear");
    ahb_read_check(12'h018, 32'd3, "counter 2 untouched");
    // Clear in the same cycle as an increment leaves 1
    @(posedge clk_fabric);
    #0.1 event_toggle[2] = ~event_toggle[2];
    @(posedge clk_fabric);
    #0.1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = 12'h018;
    @(posedge clk_fabric);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    if (u_regs.event_count[2] !== 1'b1 || u_regs.write_counter[2] !== 1'b1) fail("ahb: clear and increment not in one cycle");
    @(posedge clk_fabric);
    #0.1;
    ahb_read_check(12'h018, 32'd1, "counter 2 after clear with increment");
    // No count while the lane is in reset; the fabric resends the configuration when it leaves reset
    lane_in_reset = 1'b1;
    repeat (4) @(posedge clk_fabric);
    #0.1 event_toggle[0] = ~event_toggle[0];
    repeat (4) @(posedge clk_fabric);
    sends = config_sends;
    #0.1 lane_in_reset = 1'b0;
    repeat (4) @(posedge clk_fabric);
    #0.1;
    if (config_sends != sends + 1) fail("ahb: no configuration send when the lane left reset");
    ahb_read_check(12'h010, 32'd1, "counter 0 after toggle in lane reset");
    // No count across a fabric reset
    hresetn = 1'b0;
    event_toggle[4] = ~event_toggle[4];
    repeat (5) @(posedge clk_fabric);
    #0.1 hresetn = 1'b1;
    ahb_read_check(12'h020, 32'd0, "counter 4 after fabric reset");
    ahb_read_check(12'h000, 32'd0, "CONTROL after fabric reset");
    event_toggle[4] = ~event_toggle[4];
    repeat (5) @(posedge clk_fabric);
    #0.1;
    ahb_read_check(12'h020, 32'd1, "counter 4 after one event");
    $display("ahb: done, %0d configuration sends", config_sends);
  endtask

  // =====================================================================================
  // RESET SEQUENCER
  // =====================================================================================
  logic        sequencer_rst = 1'b0;
  logic        load = 1'b0;
  logic [3:0]  load_enable = '0;
  logic [15:0] load_period = 16'd4096;
  logic        loaded;
  logic        sequencer_x1;
  logic [15:0] sequencer_period;
  logic [3:0]  lane_rst;
  logic        datapath_rst;
  logic [3:0]  lane_gate;
  logic        datapath_gate;
  logic        toggle_clear;
  logic        sequencer_in_reset;

  pcs_reset_sequencer u_sequencer (
    .clk                  (clk),
    .rst                  (sequencer_rst),
    .config_load          (load),
    .config_lane_enable   (load_enable),
    .config_marker_period (load_period),
    .config_loaded        (loaded),
    .mode_x1              (sequencer_x1),
    .marker_period        (sequencer_period),
    .lane_rst             (lane_rst),
    .datapath_rst         (datapath_rst),
    .lane_gate            (lane_gate),
    .datapath_gate        (datapath_gate),
    .toggle_clear         (toggle_clear),
    .lane_in_reset        (sequencer_in_reset)
  );

  // Cycles spent with all domains in reset and gates forced on, counted from now, then the state that follows
  task automatic expect_pulse(input logic [3:0] want_lanes, input logic want_datapath, input string what);
    int pulse_cycles;
    pulse_cycles = 0;
    while (lane_rst == 4'b1111 && datapath_rst && lane_gate == 4'b1111 && datapath_gate) begin
      pulse_cycles++;
      @(posedge clk);
      #0.1;
      if (pulse_cycles > 100) break;
    end
    if (pulse_cycles != 16) fail($sformatf("sequencer: %s pulse lasted %0d cycles", what, pulse_cycles));
    if (lane_rst != ~want_lanes || lane_gate != want_lanes) fail($sformatf("sequencer: %s lanes rst %b gate %b", what, lane_rst, lane_gate));
    if (datapath_rst != ~want_datapath || datapath_gate != want_datapath) fail($sformatf("sequencer: %s datapath wrong", what));
  endtask

  task automatic load_config(input logic [3:0] enable, input logic [15:0] period);
    load_enable = enable;
    load_period = period;
    load = 1'b1;
    @(posedge clk);
    #0.1 load = 1'b0;
  endtask

  task automatic run_sequencer();
    int flag_rise;
    int clear_first;
    int clear_last;
    int flag_fall;
    int cycle;
    int pulse_length;
    // Lane reset: flag, toggle clear, release
    sequencer_rst = 1'b1;
    repeat (30) @(posedge clk);
    #0.1 sequencer_rst = 1'b0;
    repeat (30) @(posedge clk);
    #0.1 sequencer_rst = 1'b1;
    flag_rise = -1;
    clear_first = -1;
    clear_last = -1;
    flag_fall = -1;
    pulse_length = 0;
    for (cycle = 0; cycle < 60; cycle++) begin
      if (cycle == 20) sequencer_rst = 1'b0;
      @(posedge clk);
      #0.1;
      if (sequencer_in_reset && flag_rise < 0) flag_rise = cycle;
      if (toggle_clear && clear_first < 0) clear_first = cycle;
      if (toggle_clear) clear_last = cycle;
      if (!sequencer_in_reset && flag_rise >= 0 && flag_fall < 0) flag_fall = cycle;
      if (cycle >= 20 && lane_rst == 4'b1111 && datapath_rst && lane_gate == 4'b1111 && datapath_gate) pulse_length++;
    end
    if (clear_first - flag_rise < 8) fail($sformatf("sequencer: toggles cleared %0d cycles after the flag rose", clear_first - flag_rise));
    if (flag_fall - clear_last != 9) fail($sformatf("sequencer: flag fell %0d cycles after the toggles were released", flag_fall - clear_last - 1));
    // Sampled after edges 20 to 34, so the domains see 16 edges in reset after the release edge
    if (pulse_length != 15) fail($sformatf("sequencer: pulse after lane reset lasted %0d edges after release", pulse_length + 1));
    if (lane_rst != 4'b1111 || lane_gate != 4'b0000 || !datapath_rst || datapath_gate) fail("sequencer: domains not dormant after lane reset");
    if (loaded) fail("sequencer: configuration loaded after reset");
    // Dormant until the first load, which retrains even with the reset configuration
    load_config(4'b0000, 16'd4096);
    expect_pulse(4'b0000, 1'b0, "first load of a disabled port");
    if (!loaded) fail("sequencer: first load not taken");
    load_config(4'b1111, 16'd4);
    expect_pulse(4'b1111, 1'b1, "4x");
    if (sequencer_x1 || sequencer_period != 16'd4) fail("sequencer: 4x configuration copy wrong");
    // Same configuration again: no retrain
    load_config(4'b1111, 16'd4);
    repeat (3) @(posedge clk);
    #0.1;
    if (lane_rst != 4'b0000 || lane_gate != 4'b1111) fail("sequencer: unchanged load retrained");
    load_config(4'b0001, 16'd4);
    expect_pulse(4'b0001, 1'b1, "1x");
    if (!sequencer_x1) fail("sequencer: 1x mode not set");
    load_config(4'b0011, 16'd4);
    expect_pulse(4'b0000, 1'b0, "illegal lane_enable");
    load_config(4'b1111, 16'd100);
    expect_pulse(4'b1111, 1'b1, "marker period change");
    $display("sequencer: flag rose at %0d, toggles cleared %0d..%0d, flag fell at %0d (reset released at 20)",
             flag_rise, clear_first, clear_last, flag_fall);
  endtask

  // =====================================================================================
  // TOP SMOKE RUN WITH STAND-IN LANES
  // =====================================================================================
  logic         top_rst_lane_n = 1'b0;
  logic         top_hresetn = 1'b0;
  logic         top_hsel = 1'b0;
  logic [11:0]  top_haddr = '0;
  logic [1:0]   top_htrans = 2'b00;
  logic         top_hwrite = 1'b0;
  logic [31:0]  top_hwdata = '0;
  logic         top_hreadyout;
  logic         top_hresp;
  logic [31:0]  top_hrdata;
  logic         top_tx_valid = 1'b0;
  logic         top_tx_ready;
  logic [131:0] top_tx_data = '0;
  logic         top_rx_valid;
  logic [131:0] top_rx_data;
  logic         top_link_up;
  logic [31:0]  serdes_l0;
  logic [31:0]  serdes_l1;
  logic [31:0]  serdes_l2;
  logic [31:0]  serdes_l3;
  logic [19:0]  scan_out;

  empoli_pcs u_top (
    .clk_lane          (clk),
    .clk_fabric        (clk_fabric),
    .rst_lane_n        (top_rst_lane_n),
    .ahb_hresetn       (top_hresetn),
    .ahb_hsel          (top_hsel),
    .ahb_haddr         (top_haddr),
    .ahb_htrans        (top_htrans),
    .ahb_hwrite        (top_hwrite),
    .ahb_hsize         (3'd2),
    .ahb_hwdata        (top_hwdata),
    .ahb_hready        (1'b1),
    .ahb_hreadyout     (top_hreadyout),
    .ahb_hresp         (top_hresp),
    .ahb_hrdata        (top_hrdata),
    .ll_tx_valid       (top_tx_valid),
    .ll_tx_ready       (top_tx_ready),
    .ll_tx_data        (top_tx_data),
    .ll_rx_valid       (top_rx_valid),
    .ll_rx_data        (top_rx_data),
    .ll_rx_link_up     (top_link_up),
    .serdes_tx_data_l0 (serdes_l0),
    .serdes_tx_data_l1 (serdes_l1),
    .serdes_tx_data_l2 (serdes_l2),
    .serdes_tx_data_l3 (serdes_l3),
    .serdes_rx_data_l0 (32'd0),
    .serdes_rx_data_l1 (32'd0),
    .serdes_rx_data_l2 (32'd0),
    .serdes_rx_data_l3 (32'd0),
    .scan_en           (1'b0),
    .scan_in           (20'd0),
    .scan_out          (scan_out)
  );

  logic [65:0] top_sent [$];
  int          top_received = 0;
  logic        top_check = 1'b0;

  int          refused_in_reset = 0;

  always @(posedge clk) begin
    if (top_tx_valid && top_tx_ready && u_top.datapath_rst) fail("top: transfer accepted while the datapath is in reset");
    if (top_tx_valid && !top_tx_ready && u_top.datapath_rst && u_top.u_tx_stripe.ready_registered) refused_in_reset++;
    if (top_check && top_tx_valid && top_tx_ready) begin
      top_sent.push_back(top_tx_data[65:0]);
      top_sent.push_back(top_tx_data[131:66]);
    end
    if (top_check && top_rx_valid) begin
      for (int position = 0; position < 2; position++) begin
        logic [65:0] block;
        block = top_rx_data[66 * position +: 66];
        if (block != IDLE_BLOCK) begin
          if (top_sent.size() == 0) begin
            fail("top: block received that was never sent");
          end else begin
            if (block != top_sent[0]) fail($sformatf("top: got %h expected %h", block, top_sent[0]));
            void'(top_sent.pop_front());
            top_received++;
          end
        end
      end
    end
  end

  task automatic top_write(input logic [11:0] address, input logic [31:0] data);
    top_hsel = 1'b1;
    top_htrans = 2'b10;
    top_hwrite = 1'b1;
    top_haddr = address;
    @(posedge clk_fabric);
    #0.1;
    top_hsel = 1'b0;
    top_htrans = 2'b00;
    top_hwdata = data;
    @(posedge clk_fabric);
    #0.1;
  endtask

  task automatic run_top();
    int sequence_number;
    top_rst_lane_n = 1'b0;
    top_hresetn = 1'b0;
    repeat (20) @(posedge clk_fabric);
    #0.1;
    top_hresetn = 1'b1;
    top_rst_lane_n = 1'b1;
    repeat (100) @(posedge clk);
    if (u_top.lane_gate != 4'b0000 || u_top.datapath_gate) fail("top: gates open while dormant");
    if (top_tx_ready) fail("top: ll_tx_ready while dormant");
    top_write(12'h004, 32'd4);
    top_write(12'h000, 32'hF);
    top_check = 1'b1;
    sequence_number = 0;
    repeat (300) @(posedge clk);
    #0.1;
    if (u_top.lane_gate != 4'b1111 || !u_top.datapath_gate) fail("top: gates closed in 4x");
    top_tx_valid = 1'b1;
    for (int cycle = 0; cycle < 3000; cycle++) begin
      top_tx_data = {data_block(sequence_number + 1), data_block(sequence_number)};
      @(posedge clk);
      if (top_tx_ready) sequence_number += 2;
      #0.1;
    end
    top_tx_valid = 1'b0;
    repeat (300) @(posedge clk);
    if (!top_link_up) fail("top: no link up with stand-in lanes");
    if (top_received < 1000) fail($sformatf("top: only %0d blocks came back", top_received));
    // Disable the port under full load: everything stops and ll_tx_ready falls
    top_check = 1'b0;
    top_tx_valid = 1'b1;
    wait (top_tx_ready);
    top_write(12'h000, 32'h0);
    repeat (100) @(posedge clk);
    #0.1 top_tx_valid = 1'b0;
    if (refused_in_reset == 0) fail("top: the retrain did not meet a ready cycle");
    if (top_tx_ready || top_link_up || u_top.lane_gate != 4'b0000) fail("top: port not dormant after disable");
    top_check = 1'b0;
    $display("top: %0d blocks looped back, %0d in flight", top_received, top_sent.size());
  endtask

  // =====================================================================================
  initial begin
    fork
      begin
        #2ms;
        $display("UNIT FAIL: watchdog");
        $finish;
      end
    join_none
    run_stripe(1'b0);
    run_stripe(1'b1);
    run_deskew(1'b0, 0, 60, 201, 120, -1, -1, 165 * 10, 1, 4);
    run_deskew(1'b0, 201, 0, 60, 120, 0, 0, 165 * 10, 1, 4 * 80 + 4);
    run_deskew(1'b0, 201, 0, 60, 120, 3, 1, 165 * 14, 2, 8 * 80 + 4);
    run_deskew(1'b0, 201, 0, 60, 120, 1, 0, 165 * 10, 1, 4 * 80 + 4);
    run_deskew(1'b0, 0, 60, 201, 120, -1, -1, 165 * 14, 2, 8 * 80 + 4, 1, -1, 900);
    run_deskew(1'b0, 0, 60, 201, 120, -1, -1, 165 * 14, 2, 8 * 80 + 4, -1, 2, 900);
    run_deskew(1'b1, 37, 0, 0, 0, -1, -1, 165 * 6, 1, 4);
    run_ahb();
    run_sequencer();
    run_top();
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
