#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=build/unit_decoder
mkdir -p "$out"
python3 tests/unit/rs_decoder_gen.py "$out" "${SEED:-1}"
status=0
for pe in ${*:-4 8 22}; do
  verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
    -GKES_PE="$pe" --top-module rs_decoder_tb -Mdir "$out/obj_pe$pe" -o rs_decoder_tb \
    rtl/pcs_gf_pkg.sv rtl/models/fakeregfile_128x64.sv rtl/pcs_sram_128x64.sv \
    rtl/pcs_rs_syndrome.sv rtl/pcs_rs_kes.sv rtl/pcs_rs_chien_forney.sv rtl/pcs_rs_correct.sv \
    rtl/pcs_rs_decoder.sv tests/unit/rs_decoder_tb.sv > "$out/build_pe$pe.log" 2>&1 || { cat "$out/build_pe$pe.log"; exit 1; }
  "$out/obj_pe$pe/rs_decoder_tb" +vectors="$out" ${GAPS:+"+gaps=$GAPS"} | tee "$out/run_pe$pe.log"
  grep -q '^PASS' "$out/run_pe$pe.log" || status=1
done
exit $status
