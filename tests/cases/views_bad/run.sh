#!/bin/sh
# expected to exit 1: the comparison with flat timing fails on each planted fault of the SS func views (a late
# output earlier, an early output later, a looser setup or hold, a looser reset bound, a missing arc),
# check_handoff fails on a set of views in which one library lacks an arc that the others have, and the two-instance
# top fails on views whose early clock-to-output is 30 ps late.
# It exits 0 when a planted copy cannot be made, a check passes on one or a finding is absent, so that "! run.sh"
# fails then.
handoff=${PCA_HANDOFF:-build/handoff${PCA_VARIANT:+-$PCA_VARIANT}}
work=build/views_bad
failed=1

# a check must have failed with each finding in its log
judge() {
  name=$1
  status=$2
  log=$3
  shift 3
  if [ "$status" -eq 0 ]; then
    echo "views_bad: the check passed on $name"
    failed=0
  fi
  for finding in "$@"; do
    if ! grep -q "$finding" "$log"; then
      echo "views_bad: no line \"$finding\" on $name"
      failed=0
    fi
  done
}

# a copy of the hand-off folder as links, without the files named
linked_copy() {
  target=$1
  shift
  rm -rf "$target"
  mkdir -p "$target"
  for file in "$handoff"/*; do
    [ -f "$file" ] && ln -s "$(realpath "$file")" "$target/"
  done
  for name in "$@"; do
    rm -f "$target/$name"
  done
}

case_fails() {
  kind=$1
  finding=$2
  rm -rf "$work/$kind"
  mkdir -p "$work/$kind"
  if ! tests/cases/views_bad/plant.py "$kind" "$handoff" "$work/$kind"; then
    echo "views_bad: no planted copy $kind"
    failed=0
    return
  fi
  PCA_CORNER=slow PCA_MODE=func PCA_LATE="$work/$kind/pca_slow_func_late.lib" PCA_EARLY="$work/$kind/pca_slow_func_early.lib" \
    PCA_INSTANCE="$work/$kind/pca_instance.sdc" PCA_SDC="$handoff/work/views_func.sdc" PCA_FLAT="$handoff/work/flat_slow_func.txt" \
    PCA_SIGNOFF="$handoff/work/ports_slow_flat.txt" PCA_COMPARE="$work/$kind/compare.txt" \
    sta -no_splash -exit scripts/compare_views.tcl > "$work/$kind/check.log" 2>&1
  status=$?
  grep '^compare_views:' "$work/$kind/check.log" | grep -v 'largest safe'
  judge "$kind" $status "$work/$kind/check.log" "$finding"
}

case_fails late_output_early "unsafe m_axis_tlast output max"
case_fails early_output_late "unsafe m_axis_tlast output min"
case_fails setup_loose "unsafe s_axis_tlast input max"
case_fails hold_loose "unsafe s_axis_tlast input min"
case_fails reset_loose "unsafe rst_n bound"
case_fails missing_arc "missing irq output"

# one library without an arc that the others have
linked_copy "$work/one_library" pca_slow_func_early.lib
cp "$work/missing_arc/pca_slow_func_early.lib" "$work/one_library/"
scripts/check_handoff.py "$work/one_library" "${PCA_DEF:-build/flow/results/asap7/pca/${PCA_VARIANT:-base}/6_final.def}" > "$work/one_library/check.log" 2>&1
status=$?
grep 'missing arc\|Warning 1111\|FAIL\|PASS' "$work/one_library/check.log"
judge one_library $status "$work/one_library/check.log" "pca_slow_func_early.lib: missing arc irq hclk rising_edge" "Warning 1111"

# the two-instance top on views whose early clock-to-output at FF in mode func is 30 ps late
linked_copy "$work/top/handoff" pca_fast_func_late.lib pca_fast_func_early.lib pca_instance.sdc
if tests/cases/views_bad/plant.py fast_early_outputs_late "$handoff" "$work/top/handoff"; then
  scripts/two_instance_top.py "$work/top/handoff" "$work/top/run" > "$work/top/check.log" 2>&1
  status=$?
  grep 'two_instance_top: FF func.*miss\|FAIL\|PASS' "$work/top/check.log"
  judge two_instance_top $status "$work/top/check.log" "the views miss"
else
  echo "views_bad: no planted copy for the two-instance top"
  failed=0
fi
exit $failed
