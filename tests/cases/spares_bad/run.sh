#!/bin/sh
# expected to exit 1 with "spare_010_ff0: missing", "spare_050: island missing", "spare_020_inv0/Y: on ..." and
# "spare_030_nand0/A: on ..." on one damaged copy, and with "spare islands: N found, M planned" on a copy without its last island.
# It exits 0 when a damaged copy cannot be made, the check passes on one or a finding is absent, so that "! run.sh" fails then.
placed=${PCA_PLACED:-build/flow/results/asap7/pca/${PCA_VARIANT:-base}/3_place.odb}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=1

# copy, check and look for the findings
case_fails() {
  script=$1
  shift
  if ! openroad -python -exit tests/cases/spares_bad/$script.py "$placed" "$work/$script.odb"; then
    echo "spares_bad: no damaged copy of $placed from $script.py"
    failed=0
    return
  fi
  openroad -python -exit scripts/check_floorplan.py flow/config.mk ${PCA_VARIANT:+flow/$PCA_VARIANT.mk} "$work/$script.odb" > "$work/$script.log" 2>&1
  status=$?
  cat "$work/$script.log"
  if [ $status -eq 0 ]; then
    echo "spares_bad: the check passed on the copy from $script.py"
    failed=0
  fi
  for finding in "$@"; do
    if ! grep -q "^$finding" "$work/$script.log"; then
      echo "spares_bad: no line \"$finding\" on the copy from $script.py"
      failed=0
    fi
  done
}

case_fails damage "FAIL  spare_010_ff0: missing" "FAIL  spare_050: island missing" \
  "FAIL  spare_020_inv0/Y: on " "FAIL  spare_030_nand0/A: on "
case_fails remove_last "FAIL  spare islands: [0-9]* found, [0-9]* planned"
exit $failed
