// Unit bench of the counter event crossing around lane resets, retrains and a fabric reset.
`timescale 1ns/100fs

// Lane stand-in whose event outputs repeat bits 2:0 of the receive word one cycle later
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

  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_event   <= 1'b0;
      uncorrected_event <= 1'b0;
      bip_error_event   <= 1'b0;
    end else begin
      corrected_event   <= serdes_rx_data[0];
      uncorrected_event <= serdes_rx_data[1];
      bip_error_event   <= serdes_rx_data[2];
    end
  end

  assign scan_out        = 4'b0000;
  assign tx_ready        = 1'b0;
  assign serdes_tx_data  = 32'd0;
  assign rx_block        = '0;
  assign rx_valid        = 1'b0;
  assign rx_after_marker = 1'b0;
  assign rx_lane_number  = lane_id;
  assign cw_lock         = 1'b0;
  assign block_lock      = 1'b0;
  assign marker_lock     = 1'b0;

endmodule

// Synchronizer model for the crossings. A change that came less than one lane period before an edge, the
// bound on every crossing path, is taken at that edge or left to the next one, at random. This stands for
// the path delay and for a first stage that resolves to the old value.
module pcs_sync_bit (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic    sync_stage1;
  logic    sync_stage2;
  realtime changed_at = -100.0;

  always @(posedge data_in or negedge data_in) begin
    changed_at = $realtime;
  end

  always_ff @(posedge clk) begin
    if ($realtime - changed_at >= 1.2412 || $urandom_range(0, 1) == 1) begin
      sync_stage1 <= data_in;
    end
    sync_stage2 <= sync_stage1;
  end

  assign data_out = sync_stage2;

endmodule

module counter_reset_tb;

  localparam real LANE_HALF_PERIOD   = 0.6206;
  localparam real FABRIC_HALF_PERIOD = 1.25;
  localparam int  WINDOW             = 48;     // lane cycles of event stimulus per scenario
  localparam int  TRIGGER            = 24;     // cycle of the window where the reset is requested
  localparam int  PHASES             = 8;      // fabric clock phases at the start of the window
  localparam int  SCENARIOS          = 7 * PHASES * 2;

  typedef enum int {PIN_RESET, RETRAIN, FABRIC_RESET} reset_kind_t;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // CLOCKS
  logic    clk_lane = 1'b0;
  logic    clk_fabric = 1'b0;
  realtime fabric_edge = 0.0;

  always #(LANE_HALF_PERIOD) clk_lane = ~clk_lane;
  always #(FABRIC_HALF_PERIOD) clk_fabric = ~clk_fabric;

  always @(posedge clk_fabric) begin
    fabric_edge = $realtime;
  end

  // DESIGN
  logic             rst_lane_n = 1'b0;
  logic             hresetn = 1'b0;
  logic             hsel = 1'b0;
  logic [11:0]      haddr = '0;
  logic [1:0]       htrans = 2'b00;
  logic             hwrite = 1'b0;
  logic [31:0]      hwdata = '0;
  logic             hreadyout;
  logic             hresp;
  logic [31:0]      hrdata;
  logic             ll_tx_ready;
  logic             ll_rx_valid;
  logic [131:0]     ll_rx_data;
  logic             ll_rx_link_up;
  logic [3:0][31:0] serdes_tx_data;
  logic [3:0][2:0]  lane_drive = '0;           // event bits on the receive word of each lane
  logic [19:0]      scan_out;

  empoli_pcs u_top (
    .clk_lane          (clk_lane),
    .clk_fabric        (clk_fabric),
    .rst_lane_n        (rst_lane_n),
    .ahb_hresetn       (hresetn),
    .ahb_hsel          (hsel),
    .ahb_haddr         (haddr),
    .ahb_htrans        (htrans),
    .ahb_hwrite        (hwrite),
    .ahb_hsize         (3'd2),
    .ahb_hwdata        (hwdata),
    .ahb_hready        (1'b1),
    .ahb_hreadyout     (hreadyout),
    .ahb_hresp         (hresp),
    .ahb_hrdata        (hrdata),
    .ll_tx_valid       (1'b0),
    .ll_tx_ready       (ll_tx_ready),
    .ll_tx_data        (132'd0),
    .ll_rx_valid       (ll_rx_valid),
    .ll_rx_data        (ll_rx_data),
    .ll_rx_link_up     (ll_rx_link_up),
    .serdes_tx_data_l0 (serdes_tx_data[0]),
    .serdes_tx_data_l1 (serdes_tx_data[1]),
    .serdes_tx_data_l2 (serdes_tx_data[2]),
    .serdes_tx_data_l3 (serdes_tx_data[3]),
    .serdes_rx_data_l0 ({29'd0, lane_drive[0]}),
    .serdes_rx_data_l1 ({29'd0, lane_drive[1]}),
    .serdes_rx_data_l2 ({29'd0, lane_drive[2]}),
    .serdes_rx_data_l3 ({29'd0, lane_drive[3]}),
    .scan_en           (1'b0),
    .scan_in           (20'd0),
    .scan_out          (scan_out)
  );

  // EVENTS RAISED BY THE LANES
  // Counter c is lane c mod 4 of group c / 4 (corrected, uncorrected, BIP error), as in the register map.
  logic [11:0] lane_events;
  logic [3:0]  lane_in_reset;
  int          cycle = 0;
  int          expected [12];
  int          event_cycle [12];           // last event of the scenario
  int          events_in_scenario [12];
  int          reset_cycle [4];            // first cycle of the scenario with the lane in reset
  int          near_events [64];           // single events by cycles before their lane's reset
  int          lost_near [64];

  assign lane_events   = {u_top.bip_error_event, u_top.uncorrected_event, u_top.corrected_event};
  assign lane_in_reset = u_top.lane_rst;

  // Sampled in the middle of the cycle, as the lane-side toggles see them at the next edge
  always @(negedge clk_lane) begin
    cycle++;
    for (int counter = 0; counter < 12; counter++) begin
      if (lane_events[counter]) begin
        expected[counter]++;
        events_in_scenario[counter]++;
        event_cycle[counter] = cycle;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_in_reset[lane] && reset_cycle[lane] < 0) reset_cycle[lane] = cycle;
    end
  end

  // AHB
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge clk_fabric);
    #0.1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = address;
    @(posedge clk_fabric);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    @(posedge clk_fabric);
    #0.1;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    @(posedge clk_fabric);
    #0.1;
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
  endtask

  function automatic string counter_name(input int counter);
    string group [3] = '{"CORRECTED", "UNCORRECTED", "BIP_ERRORS"};
    return $sformatf("%s lane %0d", group[counter / 4], counter % 4);
  endfunction

  // All twelve counters against the events raised since the last fabric reset. The value read replaces
  // the expected one after a miss, so each miss is reported in its own scenario only.
  task automatic check_counters(input int scenario, input string when, input string what, input logic single);
    logic [31:0] value;
    for (int counter = 0; counter < 12; counter++) begin
      ahb_read(12'h010 + 12'(4 * counter), value);
      if (value != 32'(expected[counter])) begin
        string detail;
        int    distance;
        detail = "";
        distance = reset_cycle[counter % 4] - event_cycle[counter];
        if (single && events_in_scenario[counter] == 1 && reset_cycle[counter % 4] > 0 && distance >= 0
            && distance < 64) begin
          detail = $sformatf(", event at lane reset cycle -%0d", distance);
          lost_near[distance]++;
        end
        fail($sformatf("scenario %0d %s, %s: %s reads %0d, expected %0d%s", scenario, what, when,
                       counter_name(counter), value, expected[counter], detail));
        expected[counter] = int'(value);
      end
    end
  endtask

  // ONE SCENARIO
  // Events are driven over a window of lane cycles around the reset request. A lane raises only those
  // that reach it out of reset, and only those are expected in the counters.
  task automatic run_scenario(input int scenario, input reset_kind_t kind, input int reset_cycles,
                              input logic [3:0] new_enable, input logic single, input int phase);
    logic [11:0] schedule [WINDOW];
    string       what;
    int          trigger;

    case (kind)
      PIN_RESET: what = $sformatf("rst_lane_n low for %0d cycles", reset_cycles);
      RETRAIN:   what = $sformatf("retrain to lane_enable %b", new_enable);
      default:   what = "ahb_hresetn";
    endcase
    what = {what, single ? ", single events" : ", dense events", $sformatf(", fabric phase %0d/%0d", phase, PHASES)};

    // The write needs about eight lane cycles more than the pin to reach the lane domain
    trigger = (kind == RETRAIN) ? TRIGGER - 8 : TRIGGER;

    // Single pattern: one event per counter, 0 to 20 cycles before the lane sees the reset. Dense pattern:
    // events 4 to 7 cycles apart, as close as a toggle can follow another and still be seen at the fabric
    // clock with the crossing bound (real lanes space them by a codeword or more).
    for (int index = 0; index < WINDOW; index++) begin
      schedule[index] = '0;
    end
    for (int counter = 0; counter < 12; counter++) begin
      if (single) begin
        schedule[TRIGGER + 3 - (scenario * 7 + counter * 5) % 21][counter] = 1'b1;
      end else begin
        for (int index = $urandom_range(0, 5); index < WINDOW; index += $urandom_range(4, 7)) begin
          schedule[index][counter] = 1'b1;
        end
      end
    end

    repeat (40) @(negedge clk_lane);
    check_counters(scenario, "before", what, 1'b0);

    // The window starts on the first lane cycle whose middle falls in the chosen eighth of the fabric period
    forever begin
      realtime since_edge;
      @(negedge clk_lane);
      since_edge = $realtime - fabric_edge;
      if (since_edge >= phase * 2.0 * FABRIC_HALF_PERIOD / PHASES
          && since_edge < (phase + 1) * 2.0 * FABRIC_HALF_PERIOD / PHASES) break;
    end
    for (int counter = 0; counter < 12; counter++) begin
      events_in_scenario[counter] = 0;
      event_cycle[counter] = -1;
    end
    for (int lane = 0; lane < 4; lane++) begin
      reset_cycle[lane] = lane_in_reset[lane] ? 0 : -1;
    end

    fork
      begin
        for (int index = 0; index < WINDOW; index++) begin
          if (index > 0) @(negedge clk_lane);
          for (int counter = 0; counter < 12; counter++) begin
            lane_drive[counter % 4][counter / 4] = schedule[index][counter];
          end
          if (index == trigger) begin
            case (kind)
              PIN_RESET: rst_lane_n = 1'b0;
              RETRAIN:   fork ahb_write(12'h000, {28'd0, new_enable}); join_none
              default:   fork begin @(posedge clk_fabric); #0.1 hresetn = 1'b0; end join_none
            endcase
          end
        end
        @(negedge clk_lane);
        lane_drive = '0;
      end
      begin
        if (kind == PIN_RESET) begin
          wait (rst_lane_n == 1'b0);
          repeat (reset_cycles) @(negedge clk_lane);
          rst_lane_n = 1'b1;
        end
      end
    join

    // A fabric reset discards every event of the window, and the port stays dormant until it is enabled again
    if (kind == FABRIC_RESET) begin
      repeat (20) @(posedge clk_fabric);
      #0.1 hresetn = 1'b1;
      for (int counter = 0; counter < 12; counter++) begin
        expected[counter] = 0;
      end
      repeat (20) @(posedge clk_fabric);
      ahb_write(12'h000, {28'd0, new_enable});
    end

    repeat (300) @(negedge clk_lane);
    check_counters(scenario, "after", what, single);

    for (int lane = 0; lane < 4; lane++) begin
      if (kind == FABRIC_RESET || reset_cycle[lane] <= 0) continue;
      for (int counter = lane; counter < 12; counter += 4) begin
        if (single && events_in_scenario[counter] == 1 && reset_cycle[lane] - event_cycle[counter] >= 0
            && reset_cycle[lane] - event_cycle[counter] < 64) begin
          near_events[reset_cycle[lane] - event_cycle[counter]]++;
        end
      end
    end
  endtask

  // SEQUENCE
  initial begin
    logic [3:0]   enable;
    reset_kind_t  kind;
    int           reset_cycles;

    fork
      begin
        #5ms;
        $display("UNIT FAIL: watchdog");
        $finish;
      end
    join_none

    for (int counter = 0; counter < 12; counter++) begin
      expected[counter] = 0;
    end
    repeat (20) @(posedge clk_fabric);
    #0.1;
    hresetn = 1'b1;
    rst_lane_n = 1'b1;
    repeat (20) @(posedge clk_fabric);
    ahb_write(12'h000, 32'hF);
    repeat (200) @(negedge clk_lane);

    // Seven kinds in turn, each at every phase with single and with dense events
    enable = 4'hF;
    for (int scenario = 0; scenario < SCENARIOS; scenario++) begin
      reset_cycles = 0;
      case (scenario % 7)
        0: begin kind = PIN_RESET; reset_cycles = 1; end
        1: begin kind = PIN_RESET; reset_cycles = 12; end
        2: begin kind = RETRAIN; enable = 4'h1; end
        3: begin kind = RETRAIN; enable = 4'hF; end
        4: begin kind = PIN_RESET; reset_cycles = 60; end
        5: begin kind = FABRIC_RESET; end
        default: begin kind = PIN_RESET; reset_cycles = 300; end
      endcase
      run_scenario(scenario, kind, reset_cycles, enable, scenario / (7 * PHASES) == 0, scenario / 7 % PHASES);
    end

    begin
      string seen;
      string lost;
      seen = "";
      lost = "";
      for (int distance = 0; distance <= 20; distance++) begin
        seen = {seen, $sformatf(" %0d", near_events[distance])};
        lost = {lost, $sformatf(" %0d", lost_near[distance])};
      end
      $display("%0d scenarios", SCENARIOS);
      $display("single events 0 to 20 cycles before their lane reset:%s", seen);
      $display("lost of these:                                     %s", lost);
    end
    if (near_events[0] == 0 || near_events[1] == 0) fail("no single event in the last two cycles before a lane reset");
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
