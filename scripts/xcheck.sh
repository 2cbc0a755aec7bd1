#!/usr/bin/env bash
# usage: scripts/xcheck.sh [--reset-cycles N]
# N is the length of both resets in hclk cycles (8 by default, 0 for none).
# PCA_DESIGN names the design file (design.json when unset).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
design=${PCA_DESIGN:-design.json}
build=build/checks/xcheck
[ "$design" = design.json ] || build=build/checks/xcheck-$(echo "${design%.json}" | sed 's|^design_||; s|/design$||; s|/|-|g')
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

# design files
rtl=$(flow/design_files.py "$root") && rtl=$(realpath --relative-to=. $rtl) ||
  fail "cannot read the file list of $design"
macros=$(flow/design_files.py "$root" --macros) && [ -n "$macros" ] ||
  fail "cannot read the macro list of $design"

# kit models
# Icarus rejects the specify blocks of the SRAM and ICG models, and the SRAM
# model ORs new data into the stored word, so run-time copies are corrected here.
models=
for macro in $macros; do
  [ -f $kit/$macro.v ] || fail "no model $kit/$macro.v"
  sed -e '/^ *specify/,/^ *endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' $kit/$macro.v > $build/$macro.v
  grep -q 'mem\[addr_in\] <= (wd_in);' $build/$macro.v || fail "cannot correct the write of $macro"
  models="$models $build/$macro.v"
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
iverilog -g2012 -o $build/xcheck.vvp -s xcheck_tb tb/xcheck_tb.sv $rtl \
  $models $build/icg.v > $build/compile.log 2>&1 || {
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
