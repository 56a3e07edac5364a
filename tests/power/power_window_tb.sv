`timescale 1ns/1ps

// Top-level bench with one window of steady activity marked for the power runs.
module power_window_tb (
  output logic window_open
);

  empoli_pcs_tb bench ();

  int window_cycles = 660;  // four codeword times
  int dormant_settle_cycles = 2000;

  function automatic void power_note(input string text);
    $display("[%0.1f ns] %s", $realtime, text);
    $fflush();
  endfunction

  function automatic void power_fail(input string reason);
    $display("POWER FAIL %s", reason);
    $fflush();
    $fatal(1, "%s", reason);
  endfunction

  // WINDOW
  // The workload window lies inside the bench's receive throughput window, which opens one marker
  // period after link up. The dormant window opens 2000 cycles after the bench marks the port quiet,
  // well after the status and counter reads that start the bench's own dormant window.
  initial begin
    window_open = 1'b0;
    if ($value$plusargs("window_cycles=%d", window_cycles)) begin
    end
    wait (bench.test_started);
    if (bench.test_name == "workload") begin
      wait (bench.rx_window_open);
    end
    else if (bench.test_name == "dormant") begin
      wait (bench.outputs_quiet);
      repeat (dormant_settle_cycles) @(negedge bench.clk_lane);
    end
    else begin
      power_fail($sformatf("no power window for test %s", bench.test_name));
    end

    @(negedge bench.clk_lane);
    window_open = 1'b1;
    power_note($sformatf("power window opens for %0d cycles", window_cycles));
    repeat (window_cycles) @(negedge bench.clk_lane);
    window_open = 1'b0;
    power_note("power window closes");
  end

  // STEADY STATE
  always @(negedge bench.clk_lane) begin
    if (window_open && bench.test_name == "workload" && !(bench.rx_window_open && bench.ll_rx_link_up))
      power_fail("workload left its throughput window inside the power window");
    if (window_open && bench.test_name == "dormant" && !bench.outputs_quiet)
      power_fail("port left its dormant state inside the power window");
  end

endmodule
