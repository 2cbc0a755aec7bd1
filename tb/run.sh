#!/bin/sh
# usage: tb/run.sh [test ...]   (every run when none is named)
# PCA_DESIGN names the design file (design.json when unset).
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
design=${PCA_DESIGN:-design.json}
build=build/tb
[ "$design" = design.json ] || build=build/tb-$(echo "${design%.json}" | sed 's|^design_||; s|/design$||; s|/|-|g')
kit=$FLOW_HOME/platforms/asap7/verilog
mkdir -p $build

# design files
files=$(flow/design_files.py "$root")
rtl=$(realpath --relative-to=. $files)
macros=$(flow/design_files.py "$root" --macros)
[ -n "$macros" ] || { echo "run.sh: $design lists no macros" >&2; exit 1; }

# The kit SRAM models OR new data into the stored word, so a run-time copy with a plain write is used.
models=
for macro in $macros; do
  sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' $kit/$macro.v > $build/$macro.v
  if ! grep -q 'mem\[addr_in\] <= (wd_in);' $build/$macro.v; then
    echo "run.sh: cannot correct the write of $macro" >&2
    exit 1
  fi
  models="$models $build/$macro.v"
done

# build
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j 4 --threads 1 \
  --timescale 1ns/1ps --top-module pca_tb -Mdir $build/obj \
  $rtl tb/pca_registers_pkg.sv tb/pca_tb.sv $models \
  $kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $build/build.log 2>&1 || {
  grep -A4 '%Error' $build/build.log | head -40 >&2
  exit 1
}

# runs
tests=${*:-"workload basic backpressure gaps frame_clear saturation shifts settings_clear disable reset_core reset_fabric reset_both"}
status=0
for test in $tests; do
  start=$(date +%s.%N)
  $build/obj/Vpca_tb +test=$test +seed=1 +period_ns=1 > $build/$test.log 2>&1 || true
  end=$(date +%s.%N)
  last=$(grep -v '^- ' $build/$test.log | tail -1)
  cycles=$(grep 'clk cycles' $build/$test.log | awk '{print $1}')
  printf '%-16s %-12s %8s cycles %6.1f s\n' "$test" "$last" "${cycles:--}" "$(awk "BEGIN { print $end - $start }")"
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $build/$test.log; then
    grep 'BENCH FAIL' $build/$test.log | head -1
    status=1
  fi
done
exit $status
