#!/bin/sh
# expected to exit 1 with "spare_010_ff0: missing", "spare_050: island missing", "spare_020_inv0/Y: on ..." and "spare_030_nand0/A: on ..."
# It exits 0 when the damaged copy cannot be made or a finding is absent, so that "! run.sh" fails then.
placed=${PCA_PLACED:-build/flow/results/asap7/pca/base/3_place.odb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if ! openroad -python -exit tests/cases/spares_bad/damage.py "$placed" "$work/damaged.odb"; then
  echo "spares_bad: no damaged copy of $placed"
  exit 0
fi
openroad -python -exit scripts/check_floorplan.py flow/config.mk "$work/damaged.odb" > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"

absent=0
for finding in "FAIL  spare_010_ff0: missing" "FAIL  spare_050: island missing" \
    "FAIL  spare_020_inv0/Y: on " "FAIL  spare_030_nand0/A: on "; do
  if ! grep -q "^$finding" "$work/check.log"; then
    echo "spares_bad: no line \"$finding\""
    absent=1
  fi
done
if [ $status -eq 0 ] || [ $absent -ne 0 ]; then
  exit 0
fi
exit $status
