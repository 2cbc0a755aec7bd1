#!/bin/sh
# expected to exit 1 with a "BENCH FAIL" line from tb/run.sh, because the wrapper copy never enables slice 1 of an
# estimate bank, so bits 32 to 63 of every estimate are lost.
# It exits 0 when the bench cannot be built or every run passes, so that "! run.sh" fails then.
cd "$(dirname "$0")/../../.." || exit 0
log=$(mktemp)
trap 'rm -f "$log"' EXIT

PCA_DESIGN=tests/cases/sram32_bad/design.json tb/run.sh basic workload > "$log" 2>&1
status=$?
cat "$log"

if [ $status -eq 0 ] || ! grep -q '^basic .*BENCH FAIL' "$log"; then
  echo "sram32_bad: no bench failure on the wrapper with slice 1 disabled"
  exit 0
fi
exit 1
