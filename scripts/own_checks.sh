#!/bin/sh
# usage: scripts/own_checks.sh
# runs the project's own checks on the final layout; a miss that has a row
# under its key in signoff/pending is reported as open, any other fails
set -u
cd "$(dirname "$0")/.."
results=build/flow/results/asap7/pca/${PCA_VARIANT:-base}
mkdir -p build/checks
status=0

run() {
  key=$1
  shift
  if "$@" > build/checks/$key.log 2>&1; then
    echo "PASS  $key  $(tail -1 build/checks/$key.log)"
  elif grep -q "^$key " signoff/pending 2>/dev/null; then
    echo "OPEN  $key  $(tail -1 build/checks/$key.log)"
  else
    echo "FAIL  $key  $(tail -1 build/checks/$key.log)"
    status=1
  fi
}

run scan_shift scripts/scan_shift.sh $results/6_final.odb
run xcheck scripts/xcheck.sh
run slvt_share scripts/check_slvt.py $results/6_final.v
run outline openroad -python -exit scripts/check_outline.py $results/6_final.odb
run floorplan openroad -python -exit scripts/check_floorplan.py flow/config.mk ${PCA_VARIANT:+flow/$PCA_VARIANT.mk} $results/6_final.odb
for corner in slow fast; do
  run insertion_delay_$corner env PCA_DATABASE=$results/6_final.odb PCA_CORNER=$corner openroad -exit scripts/check_insertion.tcl
done
exit $status
