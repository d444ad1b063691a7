#!/bin/sh
# ============================================================================
# run_top_smoke.sh
# Build and run the top-level smoke bench
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/top/sim
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$build"

# The kit's cell models carry specify blocks that Verilator does not time
verilator --binary --timing -j 3 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN +define+FUNCTIONAL \
  --top-module top_smoke_tb -Mdir "$build/obj" \
  "$root/rtl/dormer_pkg.sv" \
  $(ls "$root"/rtl/*.sv | grep -v dormer_pkg.sv) \
  "$cells/sg13g2_udp.v" \
  "$cells/sg13g2_stdcell.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tests/unit/top_smoke_tb.sv" > "$build/verilator.log" 2>&1

cd "$root"
"$build/obj/Vtop_smoke_tb" "$@"
