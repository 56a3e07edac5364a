#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=build/unit_deskew
mkdir -p $out

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module deskew_relock_tb -Mdir $out/obj \
  rtl/models/fakeregfile_128x64.sv rtl/pcs_sram_128x64.sv rtl/pcs_rx_deskew.sv \
  tests/unit/deskew_relock_tb.sv > $out/verilator.log 2>&1 || { tail -20 $out/verilator.log; exit 1; }

$out/obj/Vdeskew_relock_tb | tee $out/deskew_relock.log
grep -q '^UNIT PASS' $out/deskew_relock.log
