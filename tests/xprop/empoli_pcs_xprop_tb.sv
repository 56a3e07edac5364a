`timescale 1ns/1ps

module empoli_pcs_xprop_tb;

  // CONSTANTS
  localparam real LANE_HALF_NS = 0.6206;
  localparam real FABRIC_HALF_NS = 1.25;
  localparam int POWER_UP_LANE_CYCLES = 64;
  localparam int POWER_UP_FABRIC_CYCLES = 32;
  localparam int RELEASE_GAP_CYCLES = 4;
  localparam int RESET_KNOWN_LANE_CYCLES = 5;
  localparam int ENABLED_LANE_CYCLES = 400;
  localparam int REGISTERS = 16;

  localparam logic [11:0] ADDRESS_CONTROL = 12'h000;

  // Registers in address order, then one unmapped address
  function automatic logic [11:0] register_address(int r);
    return (r < 3) ? 12'(4 * r) : 12'(16 + 4 * (r - 3));
  endfunction

  // Names of the registers as the report gives them; Icarus crashes on functions that return a string
  string register_name [REGISTERS];

  initial begin
    register_name[0] = "CONTROL";
    register_name[1] = "MARKER_PERIOD";
    register_name[2] = "STATUS";
    for (int lane = 0; lane < 4; lane++) begin
      register_name[3 + lane] = $sformatf("CORRECTED_%0d", lane);
      register_name[7 + lane] = $sformatf("UNCORRECTED_%0d", lane);
      register_name[11 + lane] = $sformatf("BIP_ERRORS_%0d", lane);
    end
    register_name[15] = "unmapped 0x040";
  end

  // CLOCKS AND PORTS
  logic clk_lane = 1'b0;
  logic clk_fabric = 1'b0;

  always #(LANE_HALF_NS) clk_lane = ~clk_lane;
  always #(FABRIC_HALF_NS) clk_fabric = ~clk_fabric;

  logic         rst_lane_n;
  logic         ahb_hresetn;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ll_tx_valid;
  logic         ll_tx_ready;
  logic [131:0] ll_tx_data;
  logic         ll_rx_valid;
  logic [131:0] ll_rx_data;
  logic         ll_rx_link_up;
  logic [3:0][31:0] serdes_tx_data;
  logic [3:0][31:0] serdes_rx_data;
  logic [19:0]  scan_out;

  empoli_pcs u_dut (
    .clk_lane          (clk_lane),
    .clk_fabric        (clk_fabric),
    .rst_lane_n        (rst_lane_n),
    .ahb_hresetn       (ahb_hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .ll_tx_valid       (ll_tx_valid),
    .ll_tx_ready       (ll_tx_ready),
    .ll_tx_data        (ll_tx_data),
    .ll_rx_valid       (ll_rx_valid),
    .ll_rx_data        (ll_rx_data),
    .ll_rx_link_up     (ll_rx_link_up),
    .serdes_tx_data_l0 (serdes_tx_data[0]),
    .serdes_tx_data_l1 (serdes_tx_data[1]),
    .serdes_tx_data_l2 (serdes_tx_data[2]),
    .serdes_tx_data_l3 (serdes_tx_data[3]),
    .serdes_rx_data_l0 (serdes_rx_data[0]),
    .serdes_rx_data_l1 (serdes_rx_data[1]),
    .serdes_rx_data_l2 (serdes_rx_data[2]),
    .serdes_rx_data_l3 (serdes_rx_data[3]),
    .scan_en           (1'b0),
    .scan_in           (20'bx),
    .scan_out          (scan_out)
  );

  // SERDES LOOPBACK
  // The receive words are the transmit words of a cycle before, so every receive input is known
  // exactly when the transmit output is.
  always @(posedge clk_lane) begin
    serdes_rx_data <= serdes_tx_data;
  end

  // MONITORS
  // Each monitor counts the sampled cycles with an unknown bit while its window is open.
  typedef enum int {
    RESET_LL, RESET_AHB, TX_READY, RX_VALID, RX_LINK_UP, HREADYOUT, HRESP,
    TX_L0, TX_L1, TX_L2, TX_L3, MONITORS
  } monitor_t;

  string monitor_name [MONITORS];

  initial begin
    monitor_name[RESET_LL] = "ll outputs in lane reset";
    monitor_name[RESET_AHB] = "ahb outputs in ahb reset";
    monitor_name[TX_READY] = "ll_tx_ready";
    monitor_name[RX_VALID] = "ll_rx_valid";
    monitor_name[RX_LINK_UP] = "ll_rx_link_up";
    monitor_name[HREADYOUT] = "ahb_hreadyout";
    monitor_name[HRESP] = "ahb_hresp";
    for (int lane = 0; lane < 4; lane++) begin
      monitor_name[TX_L0 + lane] = $sformatf("serdes_tx_data_l%0d", lane);
    end
  end

  bit     window [MONITORS];
  int     samples [MONITORS];
  int     unknown [MONITORS];
  realtime first_unknown [MONITORS];

  task automatic observe(monitor_t monitor, logic [31:0] value);
    if (window[monitor]) begin
      samples[monitor]++;
      if ($isunknown(value)) begin
        if (unknown[monitor] == 0) begin
          first_unknown[monitor] = $realtime;
        end
        unknown[monitor]++;
      end
    end
  endtask

  always @(negedge clk_lane) begin
    observe(RESET_LL, {ll_tx_ready, ll_rx_valid, ll_rx_link_up});
    observe(TX_READY, ll_tx_ready);
    observe(RX_VALID, ll_rx_valid);
    observe(RX_LINK_UP, ll_rx_link_up);
    observe(TX_L0, serdes_tx_data[0]);
    observe(TX_L1, serdes_tx_data[1]);
    observe(TX_L2, serdes_tx_data[2]);
    observe(TX_L3, serdes_tx_data[3]);
  end

  always @(negedge clk_fabric) begin
    observe(RESET_AHB, {ahb_hreadyout, ahb_hresp});
    observe(HREADYOUT, ahb_hreadyout);
    observe(HRESP, ahb_hresp);
  end

  // LINK-LAYER TRANSMIT
  // Transfers are offered on about half of the cycles where ll_tx_ready is 1. Between them the data is
  // unknown, which the interface allows while ll_tx_valid is 0.
  bit transmit_enabled = 1'b0;
  int seed = 7;
  int transfers = 0;
  int line_words = 0;

  always @(posedge clk_lane) begin
    if (ll_tx_valid === 1'b1 && ll_tx_ready === 1'b1) begin
      transfers++;
    end
    if (transmit_enabled && serdes_tx_data !== '0) begin
      line_words++;
    end
  end

  always @(negedge clk_lane) begin
    if (transmit_enabled && ll_tx_ready === 1'b1 && $urandom(seed) % 2 == 0) begin
      ll_tx_valid <= 1'b1;
      ll_tx_data <= {$urandom(seed), $urandom(seed), 2'b10, $urandom(seed), $urandom(seed), 2'b10};
    end else begin
      ll_tx_valid <= 1'b0;
      ll_tx_data <= 'x;
    end
  end

  // AHB
  int         reads [REGISTERS];
  int         unknown_reads [REGISTERS];
  logic [31:0] last_read [REGISTERS];

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
  endtask

  task automatic ahb_address(logic [11:0] address, logic write);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    @(negedge clk_fabric);
    ahb_address(address, 1'b1);
    @(negedge clk_fabric);
    ahb_idle();
    ahb_hwdata = data;
    @(negedge clk_fabric);
    ahb_hwdata = 'x;
  endtask

  task automatic read_every_register();
    for (int r = 0; r < REGISTERS; r++) begin
      @(negedge clk_fabric);
      ahb_address(register_address(r), 1'b0);
      @(negedge clk_fabric);
      ahb_idle();
      reads[r]++;
      last_read[r] = ahb_hrdata;
      if ($isunknown(ahb_hrdata)) begin
        unknown_reads[r]++;
      end
    end
  endtask

  // RESET RELEASE
  // Each domain's monitors take over from its reset monitor in the cycle of its release
  task automatic release_lane();
    rst_lane_n = 1'b1;
    window[RESET_LL] = 1'b0;
    window[TX_READY] = 1'b1;
    window[RX_VALID] = 1'b1;
    window[RX_LINK_UP] = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      window[TX_L0 + lane] = 1'b1;
    end
  endtask

  task automatic release_fabric();
    ahb_hresetn = 1'b1;
    window[RESET_AHB] = 1'b0;
    window[HREADYOUT] = 1'b1;
    window[HRESP] = 1'b1;
  endtask

  // SEQUENCE
  int passed = 0;
  int failed = 0;
  int lane_reset_cycles;
  int fabric_reset_cycles;

  initial begin
    rst_lane_n = 1'b0;
    ahb_hresetn = 1'b0;
    ahb_hready = 1'b1;
    ahb_hwdata = 'x;
    ll_tx_valid = 1'b0;
    ll_tx_data = 'x;
    serdes_rx_data = 'x;
    ahb_idle();

    // Power-up reset
    // Both resets are held together for the interface's minimum, counted in edges of each clock from the
    // start of both clocks, and released in the order that +fabric_first or +lane_first selects (both at
    // once otherwise). The later one follows by RELEASE_GAP_CYCLES of its own clock. The link-layer
    // outputs are watched from the fifth lane cycle of the reset and the AHB outputs from its start, each
    // through its own release.
    if (!$value$plusargs("lane_reset_cycles=%d", lane_reset_cycles)) begin
      lane_reset_cycles = POWER_UP_LANE_CYCLES;
    end
    if (!$value$plusargs("fabric_reset_cycles=%d", fabric_reset_cycles)) begin
      fabric_reset_cycles = POWER_UP_FABRIC_CYCLES;
    end
    window[RESET_AHB] = 1'b1;
    fork
      begin
        repeat (RESET_KNOWN_LANE_CYCLES) @(posedge clk_lane);
        window[RESET_LL] = 1'b1;
      end
      repeat (lane_reset_cycles) @(posedge clk_lane);
      repeat (fabric_reset_cycles) @(posedge clk_fabric);
    join

    if ($test$plusargs("fabric_first")) begin
      @(negedge clk_fabric);
      release_fabric();
      repeat (RELEASE_GAP_CYCLES) @(negedge clk_lane);
      release_lane();
    end else if ($test$plusargs("lane_first")) begin
      @(negedge clk_lane);
      release_lane();
      repeat (RELEASE_GAP_CYCLES) @(negedge clk_fabric);
      release_fabric();
    end else begin
      @(negedge clk_fabric);
      release_fabric();
      release_lane();
    end
    $display("- lane reset %0d cycles, fabric reset %0d cycles, both released at %0.3f ns", lane_reset_cycles,
             fabric_reset_cycles, $realtime);

    // Dormant port, then 4x with traffic
    read_every_register();
    ahb_write(ADDRESS_CONTROL, 32'h0000_000F);
    transmit_enabled = 1'b1;
    repeat (ENABLED_LANE_CYCLES) @(negedge clk_lane);
    read_every_register();

    // RESULTS
    for (int m = 0; m < MONITORS; m++) begin
      if (samples[m] == 0) begin
        failed++;
        $display("FAIL %s: never sampled", monitor_name[m]);
      end else if (unknown[m] != 0) begin
        failed++;
        $display("FAIL %s: unknown in %0d of %0d cycles, first at %0.3f ns", monitor_name[m], unknown[m],
                 samples[m], first_unknown[m]);
      end else begin
        passed++;
        $display("pass %s: known in %0d cycles", monitor_name[m], samples[m]);
      end
    end
    if (transfers == 0 || line_words == 0) begin
      failed++;
      $display("FAIL 4x start: %0d transfers taken, %0d cycles with a non-zero SerDes word", transfers, line_words);
    end else begin
      passed++;
      $display("pass 4x start: %0d transfers taken, %0d cycles with a non-zero SerDes word", transfers, line_words);
    end
    for (int r = 0; r < REGISTERS; r++) begin
      if (reads[r] != 2 || unknown_reads[r] != 0) begin
        failed++;
        $display("FAIL ahb_hrdata %s: %0d of %0d reads unknown, last %h", register_name[r], unknown_reads[r], reads[r],
                 last_read[r]);
      end else begin
        passed++;
        $display("pass ahb_hrdata %s: dormant and 4x reads known, last %h", register_name[r], last_read[r]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
