#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
mkdir -p build/unit_top

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module top_units_tb -Mdir build/unit_top/obj \
  rtl/models/ICGx1_ASAP7_75t_R.sv rtl/models/fakeregfile_128x64.sv rtl/pcs_sram_128x64.sv \
  rtl/pcs_sync_bit.sv rtl/pcs_reset_sync.sv rtl/pcs_clock_gate.sv rtl/pcs_clock_control.sv \
  rtl/pcs_event_toggle.sv rtl/pcs_sync_bus.sv rtl/pcs_reset_sequencer.sv rtl/pcs_tx_stripe.sv \
  rtl/pcs_rx_deskew.sv rtl/pcs_rx_destripe.sv rtl/pcs_ahb_regs.sv rtl/empoli_pcs.sv \
  tests/unit/pcs_lane_stub.sv tests/unit/top_units_tb.sv

build/unit_top/obj/Vtop_units_tb | tee build/unit_top/top_units.log
grep -q '^UNIT PASS' build/unit_top/top_units.log
