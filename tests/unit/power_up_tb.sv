// Unit bench of the event counters after the power-up reset, from chosen and random start states.
`timescale 1ns/100fs

module power_up_tb;

  localparam real LANE_HALF_PERIOD       = 0.6206;
  localparam real FABRIC_HALF_PERIOD     = 1.25;
  localparam int  POWER_UP_LANE_CYCLES   = 64;
  localparam int  POWER_UP_FABRIC_CYCLES = 32;
  localparam int  RELEASE_GAP_CYCLES     = 4;
  localparam real SETTLE_NS              = 1000.0;

  // CLOCKS
  logic clk_lane = 1'b0;
  logic clk_fabric = 1'b0;

  always #(LANE_HALF_PERIOD) clk_lane = ~clk_lane;
  always #(FABRIC_HALF_PERIOD) clk_fabric = ~clk_fabric;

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
    .serdes_rx_data_l0 (32'd0),
    .serdes_rx_data_l1 (32'd0),
    .serdes_rx_data_l2 (32'd0),
    .serdes_rx_data_l3 (32'd0),
    .scan_en           (1'b0),
    .scan_in           (20'd0),
    .scan_out          (scan_out)
  );

  // START STATES
  // Every flop starts from the simulator's random value. +start_synchronizers sets each event
  // synchronizer's two stages apart, with the toggles, the edge detectors, the lane-in-reset synchronizer
  // and the reset history at 0. +start_history sets a reset history that starts a toggle clear with the
  // flag low, with the toggles and every fabric stage at 1.
  initial begin
    if ($test$plusargs("start_synchronizers")) begin
      u_top.u_event_toggle.toggle = 12'h000;
      u_top.u_ahb_regs.toggle_seen = 12'h000;
      u_top.u_ahb_regs.u_sync_in_reset.sync_stage1 = 1'b0;
      u_top.u_ahb_regs.u_sync_in_reset.sync_stage2 = 1'b0;
      u_top.u_reset_sequencer.reset_history = 34'd0;
    end
    if ($test$plusargs("start_history")) begin
      u_top.u_reset_sequencer.reset_history = 34'h3ff800000;
      u_top.u_reset_sequencer.toggle_clear = 1'b0;
      u_top.u_reset_sequencer.lane_in_reset = 1'b0;
      u_top.u_reset_sequencer.toggle_hold = 1'b1;
      u_top.u_reset_sync.sync_stage1 = 1'b0;
      u_top.u_reset_sync.sync_stage2 = 1'b0;
      u_top.u_reset_sync.sync_stage3 = 1'b0;
      u_top.u_event_toggle.toggle = 12'hFFF;
      u_top.u_ahb_regs.toggle_seen = 12'hFFF;
      u_top.u_ahb_regs.u_sync_in_reset.sync_stage1 = 1'b0;
      u_top.u_ahb_regs.u_sync_in_reset.sync_stage2 = 1'b0;
    end
  end

  for (genvar counter = 0; counter < 12; counter++) begin : g_start
    initial begin
      if ($test$plusargs("start_synchronizers")) begin
        u_top.u_ahb_regs.g_event[counter].u_sync.sync_stage1 = 1'b1;
        u_top.u_ahb_regs.g_event[counter].u_sync.sync_stage2 = 1'b0;
      end
      if ($test$plusargs("start_history")) begin
        u_top.u_ahb_regs.g_event[counter].u_sync.sync_stage1 = 1'b1;
        u_top.u_ahb_regs.g_event[counter].u_sync.sync_stage2 = 1'b1;
      end
    end
  end

  // AHB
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
    return $sformatf("%s_%0d", group[counter / 4], counter % 4);
  endfunction

  // SEQUENCE
  // Both resets are low from time 0, with both clocks running, for +lane_reset_cycles edges of clk_lane
  // and +fabric_reset_cycles edges of clk_fabric (the interface's minimum unless given). They are
  // released in the order that +fabric_first or +lane_first selects, both at once otherwise, and the
  // later one follows by RELEASE_GAP_CYCLES of its own clock. No SerDes word and no write reaches the
  // port, so every counter must read 0.
  int lane_reset_cycles = POWER_UP_LANE_CYCLES;
  int fabric_reset_cycles = POWER_UP_FABRIC_CYCLES;
  int errors = 0;

  initial begin
    logic [31:0] value;

    void'($value$plusargs("lane_reset_cycles=%d", lane_reset_cycles));
    void'($value$plusargs("fabric_reset_cycles=%d", fabric_reset_cycles));
    fork
      repeat (lane_reset_cycles) @(posedge clk_lane);
      repeat (fabric_reset_cycles) @(posedge clk_fabric);
    join

    if ($test$plusargs("fabric_first")) begin
      @(posedge clk_fabric);
      #0.1 hresetn = 1'b1;
      repeat (RELEASE_GAP_CYCLES) @(negedge clk_lane);
      rst_lane_n = 1'b1;
    end else if ($test$plusargs("lane_first")) begin
      @(negedge clk_lane);
      rst_lane_n = 1'b1;
      repeat (RELEASE_GAP_CYCLES) @(posedge clk_fabric);
      #0.1 hresetn = 1'b1;
    end else begin
      @(posedge clk_fabric);
      #0.1;
      hresetn = 1'b1;
      rst_lane_n = 1'b1;
    end
    $display("- lane reset %0d cycles, fabric reset %0d cycles, both released at %0.3f ns", lane_reset_cycles,
             fabric_reset_cycles, $realtime);

    #(SETTLE_NS);
    for (int counter = 0; counter < 12; counter++) begin
      ahb_read(12'h010 + 12'(4 * counter), value);
      if (value != 32'd0) begin
        errors++;
        $display("ERROR %0.3f ns: %s reads %0d, expected 0", $realtime, counter_name(counter), value);
      end
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
