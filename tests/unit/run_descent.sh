#!/bin/sh
# ============================================================================
# run_descent.sh
# Build and run the descent unit bench
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit/descent

mkdir -p "$build"
python3 "$root/tests/unit/descent_vectors.py" --out "$build/vectors"

verilator --binary --timing -j 3 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module descent_tb -Mdir "$build/obj" \
  "$root/rtl/descent_fifo.sv" \
  "$root/rtl/descent_window.sv" \
  "$root/rtl/descent_classify.sv" \
  "$root/rtl/descent_line.sv" \
  "$root/rtl/descent_prepare.sv" \
  "$root/rtl/descent_chain.sv" \
  "$root/rtl/descent_finish.sv" \
  "$root/rtl/descent.sv" \
  "$root/tests/unit/descent_tb.sv" > "$build/verilator.log" 2>&1

# The 50% grant stalls the pipeline often enough that quads enter with no
# quad ahead of them, which is the only case that reads the saved entry of
# the line buffer (the specification's one-quad delay of the right column).
status=0
while read -r name regions; do
  case $name in "#"*) continue ;; esac
  for grant in 100 50; do
    log=$build/${name}_$grant.log
    if "$build/obj/Vdescent_tb" +gradient="$build/vectors/${name}_grad.hex" \
        +expected="$build/vectors/${name}_expected.hex" +regions="$regions" \
        +grant="$grant" +walkers +verilator+seed+$grant > "$log" 2>&1; then
      :
    else
      status=1
    fi
    grep -E "^(PASS|FAIL|FIGURE)|Fatal" "$log" | sed "s/^/$name grant $grant: /"
  done
done < "$build/vectors/cases.txt"

exit $status
