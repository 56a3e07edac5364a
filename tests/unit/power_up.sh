#!/bin/sh
# Runs the power-up bench from each start state and release order; further arguments go to every run.
cd "$(dirname "$0")/../.."
out=build/unit_power_up
mkdir -p $out

# Every flop without an initial value starts from a random value, drawn again for each seed
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
  --top-module power_up_tb -Mdir $out/obj \
  rtl/models/ICGx1_ASAP7_75t_R.sv rtl/models/fakeregfile_128x64.sv rtl/pcs_sram_128x64.sv \
  rtl/pcs_sync_bit.sv rtl/pcs_reset_sync.sv rtl/pcs_clock_gate.sv rtl/pcs_clock_control.sv \
  rtl/pcs_event_toggle.sv rtl/pcs_sync_bus.sv rtl/pcs_reset_sequencer.sv rtl/pcs_tx_stripe.sv \
  rtl/pcs_rx_deskew.sv rtl/pcs_rx_destripe.sv rtl/pcs_ahb_regs.sv rtl/empoli_pcs.sv \
  tests/unit/pcs_lane_stub.sv tests/unit/power_up_tb.sv > $out/verilator.log 2>&1 \
  || { tail -20 $out/verilator.log; echo "UNIT FAIL: build"; exit 1; }

# STARTS
passed=0
failed=0
for start in start_synchronizers start_history $(seq 1 32); do
  for order in both fabric_first lane_first; do
    case $start in
      start_*) seed=1; state=+$start ;;
      *) seed=$start; state= ;;
    esac
    log=$out/${start}_$order.log
    timeout 60 $out/obj/Vpower_up_tb +verilator+rand+reset+2 +verilator+seed+$seed $state +$order "$@" > "$log" 2>&1
    if [ "$(grep -v '^- ' "$log" | grep -v '^%\|^Aborting\|finish' | tail -1)" = "UNIT PASS" ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      echo "FAIL $start $order: $(grep -m1 '^ERROR' "$log")"
    fi
  done
done
echo "$passed passed, $failed failed"
if [ $failed -eq 0 ]; then echo "UNIT PASS"; else echo "UNIT FAIL"; exit 1; fi
