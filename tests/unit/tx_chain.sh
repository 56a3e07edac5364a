#!/bin/sh
# Builds the transmit chain bench and runs it on reference cases of several lanes and marker periods.
set -e
cd "$(dirname "$0")/../.."
out=build/unit_tx
mkdir -p $out

python3 tests/unit/tx_reference.py --out $out/mixed --seed 1 --lane-id 2 --marker-period 3
python3 tests/unit/tx_reference.py --out $out/period1 --seed 6 --lane-id 0 --marker-period 1
python3 tests/unit/tx_reference.py --out $out/period2 --seed 5 --lane-id 3 --marker-period 2
python3 tests/unit/tx_reference.py --out $out/workload0 --seed 11 --lane-id 0 --marker-period 4 --workload
python3 tests/unit/tx_reference.py --out $out/workload3 --seed 12 --lane-id 3 --marker-period 4 --workload

verilator --binary --timing -j 4 -Wno-fatal --top-module tx_chain_tb -Mdir $out/obj \
  rtl/pcs_tx_transcode.sv rtl/pcs_tx_scrambler.sv rtl/pcs_tx_marker.sv rtl/pcs_rs_encoder.sv \
  rtl/pcs_tx_gearbox.sv tests/unit/tx_chain_tb.sv > $out/verilator.log 2>&1 || { tail -20 $out/verilator.log; exit 1; }

status=0
for run in "mixed 2 0" "mixed 2 17" "period1 0 0" "period2 3 3" "workload0 0 0" "workload3 3 40"; do
  set -- $run
  log=$out/$1_delay$3.log
  if timeout 60 $out/obj/Vtx_chain_tb +case=$out/$1 +lane_id=$2 +start_delay=$3 > $log 2>&1 && grep -q "^PASS" $log; then
    echo "PASS $run"
  else
    echo "FAIL $run (see $log)"
    status=1
  fi
done
exit $status
