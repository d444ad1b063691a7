#!/bin/sh
# ============================================================================
# run_label_side.sh
# Build and run the label-side unit bench
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/label/sim
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$build"
python3 "$root/tests/unit/label_side_vectors.py" --out "$build/vectors"

verilator --binary --timing -j 3 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD +define+FUNCTIONAL \
  --top-module label_side_tb -Mdir "$build/obj" \
  "$root/rtl/dormer_pkg.sv" \
  "$root/rtl/sram_bank.sv" \
  "$root/rtl/sram_stack.sv" \
  "$root/rtl/label_banks.sv" \
  "$root/rtl/xbar.sv" \
  "$root/rtl/scan.sv" \
  "$root/rtl/walker.sv" \
  "$root/rtl/readout.sv" \
  "$root/rtl/sequencer.sv" \
  "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tests/unit/label_side_tb.sv" > "$build/verilator.log" 2>&1

"$build/obj/Vlabel_side_tb" +vectors="$build/vectors" "$@"
