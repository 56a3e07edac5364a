#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=build/unit_counter
mkdir -p $out

# The bench brings its own pcs_lane and pcs_sync_bit

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module counter_reset_tb -Mdir $out/obj \
  rtl/models/ICGx1_ASAP7_75t_R.sv rtl/models/fakeregfile_128x64.sv rtl/pcs_sram_128x64.sv \
  rtl/pcs_reset_sync.sv rtl/pcs_clock_gate.sv rtl/pcs_clock_control.sv \
  rtl/pcs_event_toggle.sv rtl/pcs_sync_bus.sv rtl/pcs_reset_sequencer.sv rtl/pcs_tx_stripe.sv \
  rtl/pcs_rx_deskew.sv rtl/pcs_rx_destripe.sv rtl/pcs_ahb_regs.sv rtl/empoli_pcs.sv \
  tests/unit/counter_reset_tb.sv > $out/verilator.log 2>&1 || { tail -20 $out/verilator.log; echo "UNIT FAIL: build"; exit 1; }

timeout 300 $out/obj/Vcounter_reset_tb | tee $out/counter_reset.log | grep -v '^- '
grep -q '^UNIT PASS' $out/counter_reset.log
