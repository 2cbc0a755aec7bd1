#!/bin/sh
# expected to exit 1 with "scan_en_arrival: FAIL typical: scan_en reaches N of M SE pins of the flops, not <flop>/SE",
# the flop whose SE pin the copy leaves floating.
# It exits 0 when the damaged copy cannot be made or that line is absent, so that "! run.sh" fails then.
database=${PCA_DATABASE:-build/flow/results/asap7/pca/${PCA_VARIANT:-base}/6_final.odb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

PCA_DATABASE=$database PCA_DAMAGED=$work/damaged.odb openroad -no_splash -exit tests/cases/scan_en_bad/disconnect.tcl > "$work/damage.log" 2>&1
flop=$(sed -n 's|^scan_en_bad: \(.*\)/SE taken off .*|\1|p' "$work/damage.log")
if [ -z "$flop" ] || [ ! -s "$work/damaged.odb" ]; then
  cat "$work/damage.log"
  echo "scan_en_bad: no damaged copy of $database"
  exit 0
fi
grep '^scan_en_bad:' "$work/damage.log"

PCA_CORNER=typical PCA_DATABASE=$work/damaged.odb PCA_SPEF=${PCA_SPEF:-${database%.odb}.spef} PCA_SDC=constraints/pca_func.sdc \
  PCA_ARRIVAL=$work/scan_en_arrival.csv openroad -no_splash -threads 4 -exit scripts/scan_en_arrival.tcl > "$work/check.log" 2>&1
status=$?
grep '^scan_en_arrival:' "$work/check.log"

if [ $status -eq 0 ] || ! grep -q -F "scan_en_arrival: FAIL typical: scan_en reaches " "$work/check.log" \
    || ! grep -q -F "SE pins of the flops, not $flop/SE" "$work/check.log"; then
  echo "scan_en_bad: no failure for $flop/SE"
  exit 0
fi
exit $status
