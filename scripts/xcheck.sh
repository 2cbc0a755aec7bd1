#!/usr/bin/env bash
# usage: scripts/xcheck.sh [--reset-cycles N]
# N is the length of both resets in hclk cycles (8 by default, 0 for none).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/checks/xcheck
kit=${FLOW_HOME:-}/platforms/asap7/verilog
reset_cycles=8

fail() {
  echo "xcheck: FAIL $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --reset-cycles) reset_cycles=${2:-}; shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done
[[ $reset_cycles =~ ^[0-9]+$ ]] || fail "--reset-cycles needs a number of hclk cycles"

rm -rf $build
mkdir -p $build

# kit models
# Icarus rejects the specify blocks of the SRAM and ICG models, and the SRAM
# model ORs new data into the stored word, so run-time copies are corrected here.
for macro in fakeram_256x128 fakeram_256x64; do
  [ -f $kit/$macro.v ] || fail "no model $kit/$macro.v"
  sed -e '/^ *specify/,/^ *endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' $kit/$macro.v > $build/$macro.v
  grep -q 'mem\[addr_in\] <= (wd_in);' $build/$macro.v || fail "cannot correct the write of $macro"
done

cells=$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f $cells ] || fail "no model $cells"
{
  sed -n '/^primitive altos_latch (/,/^endprimitive/{p;/^endprimitive/q}' $cells
  sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' $cells |
    sed -e '/^\s*specify/,/^\s*endspecify/d' \
        -e 's/wire delayed_ENA, delayed_SE, delayed_CLK;/wire delayed_ENA = ENA, delayed_SE = SE, delayed_CLK = CLK;/'
} > $build/icg.v
grep -q 'delayed_CLK = CLK' $build/icg.v || fail "cannot take ICGx1_ASAP7_75t_R from $cells"

# build
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
  fail "cannot read the file list of design.json"
iverilog -g2012 -o $build/xcheck.vvp -s xcheck_tb tb/xcheck_tb.sv $rtl \
  $build/fakeram_256x128.v $build/fakeram_256x64.v $build/icg.v > $build/compile.log 2>&1 || {
  tail -5 $build/compile.log
  fail "iverilog cannot build the RTL, see $build/compile.log"
}

# run
timeout 600 vvp -n $build/xcheck.vvp +reset_cycles=$reset_cycles > $build/run.log 2>&1
status=$?
grep -v 'XCHECK\|finish called' $build/run.log | head -12
[ $status -eq 0 ] || fail "vvp ended with status $status, see $build/run.log"
grep -q '^XCHECK PASS' $build/run.log || {
  verdict=$(grep -m1 '^XCHECK FAIL' $build/run.log | sed 's/^XCHECK FAIL //')
  fail "${verdict:-no verdict in $build/run.log}"
}
echo "xcheck: PASS $(grep '^XCHECK PASS' $build/run.log | sed 's/^XCHECK PASS //'), resets of $reset_cycles hclk cycles"
