#!/bin/sh
# usage: tb/lanes.sh [case ...]   (basic, settings and framing when none is named)
# PCA_LANES names the lane counts (4 2 when unset). The RTL is that of design.json.
# Registers power up random, from a seed that each run names.
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
kit=${FLOW_HOME:-}/platforms/asap7/verilog
[ -d "$kit" ] || { echo "lanes.sh: FLOW_HOME does not hold the asap7 models" >&2; exit 1; }
files=$(PCA_DESIGN= flow/design_files.py "$root")
rtl=$(realpath --relative-to=. $files)
macros=$(PCA_DESIGN= flow/design_files.py "$root" --macros)
[ -n "$macros" ] || { echo "lanes.sh: design.json lists no macros" >&2; exit 1; }
cases=${*:-"basic settings framing"}
status=0

for lanes in ${PCA_LANES:-4 2}; do
  build=build/tb-lanes$lanes
  mkdir -p $build

  # plain-write copies of the kit SRAM models, as in tb/run.sh
  models=
  for macro in $macros; do
    sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' $kit/$macro.v > $build/$macro.v
    grep -q 'mem\[addr_in\] <= (wd_in);' $build/$macro.v || {
      echo "lanes.sh: cannot correct the write of $macro" >&2
      exit 1
    }
    models="$models $build/$macro.v"
  done

  verilator --binary --timing --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j 4 --threads 1 \
    --timescale 1ns/1ps --top-module lanes_tb -GLANES=$lanes -Mdir $build/obj \
    $rtl tb/pca_registers_pkg.sv tb/lanes_tb.sv $models \
    $kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $build/build.log 2>&1 || {
    grep -A4 '%Error' $build/build.log | head -40 >&2
    echo "lanes.sh: the bench does not build at LANES = $lanes, see $build/build.log" >&2
    exit 1
  }

  for name in $cases; do
    start=$(date +%s.%N)
    timeout 600 $build/obj/Vlanes_tb +case=$name +verilator+rand+reset+2 +verilator+seed+${PCA_SEED:-1} > $build/$name.log 2>&1 || true
    end=$(date +%s.%N)
    last=$(grep -v '^- ' $build/$name.log | tail -1)
    verdict=PASS
    [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $build/$name.log || verdict=FAIL
    figure=$(grep '^FIGURE' $build/$name.log | awk '{print $3}')
    printf 'LANES=%s %-10s %s %5s cycles a branch-symbol %6.1f s\n' "$lanes" "$name" $verdict "${figure:--}" \
      "$(awk "BEGIN { print $end - $start }")"
    if [ $verdict = FAIL ]; then
      grep -m1 'BENCH FAIL' $build/$name.log || tail -3 $build/$name.log
      status=1
    fi
  done
done
exit $status
