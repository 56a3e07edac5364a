#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=build/unit_rx
mkdir -p $out

python3 tests/unit/rx_chain_ref.py --out $out/offset109 --offset 109 --seed 1
python3 tests/unit/rx_chain_ref.py --out $out/offset0 --offset 0 --seed 2
python3 tests/unit/rx_chain_ref.py --out $out/offset31 --offset 31 --seed 3
python3 tests/unit/rx_chain_ref.py --out $out/midmarker --offset 5 --skip 100 --seed 7
python3 tests/unit/rx_chain_ref.py --out $out/decoder --offset 45 --seed 11 --rs-parity

verilator --binary --timing -j 4 -Wno-fatal -Wno-TIMESCALEMOD --top-module rx_chain_tb -Mdir $out/obj \
  rtl/pcs_rx_cw_lock.sv rtl/pcs_rx_gearbox.sv rtl/pcs_rx_marker.sv rtl/pcs_rx_descrambler.sv \
  rtl/pcs_rx_transcode.sv rtl/pcs_rx_block_lock.sv \
  tests/unit/rx_decoder_passthrough.sv tests/unit/rx_chain_tb.sv > $out/verilator.log 2>&1

verilator --binary --timing -j 4 -Wno-fatal -Wno-TIMESCALEMOD +define+RS_DECODER --top-module rx_chain_tb \
  -Mdir $out/obj_decoder rtl/pcs_gf_pkg.sv rtl/models/fakeregfile_128x64.sv rtl/pcs_sram_128x64.sv \
  rtl/pcs_rs_syndrome.sv rtl/pcs_rs_kes.sv rtl/pcs_rs_chien_forney.sv rtl/pcs_rs_correct.sv rtl/pcs_rs_decoder.sv \
  rtl/pcs_rx_cw_lock.sv rtl/pcs_rx_gearbox.sv rtl/pcs_rx_marker.sv rtl/pcs_rx_descrambler.sv \
  rtl/pcs_rx_transcode.sv rtl/pcs_rx_block_lock.sv tests/unit/rx_chain_tb.sv > $out/verilator_decoder.log 2>&1

status=0
for run in "offset109 +spacing=6" "offset109 +spacing=4" "offset0 +spacing=0" "offset31 +spacing=8" \
           "midmarker +spacing=6"; do
  set -- $run
  if timeout 60 $out/obj/Vrx_chain_tb +case=$out/$1 $2 > $out/$1$2.log 2>&1 && tail -n 5 $out/$1$2.log | grep -q "^BENCH PASS"; then
    echo "PASS $run"
  else
    echo "FAIL $run (see $out/$1$2.log)"
    status=1
  fi
done
if timeout 120 $out/obj_decoder/Vrx_chain_tb +case=$out/decoder > $out/decoder.log 2>&1 && tail -n 5 $out/decoder.log | grep -q "^BENCH PASS"; then
  echo "PASS decoder"
else
  echo "FAIL decoder (see $out/decoder.log)"
  status=1
fi
exit $status
