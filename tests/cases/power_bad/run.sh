#!/bin/sh
# expected to exit 1 with "the last line has no newline" on a copy cut inside a line, with "instances.tsv gives ...
# mW of standard cells" on a copy cut after line 80,000, and with "the session's instances differ" on a copy cut after
# line 100,000, which loses only fill, decap and tap cells.
# It exits 0 when a cut copy cannot be made, the check passes on one or a finding is absent, so that "! run.sh" fails then.
signoff=${PCA_SIGNOFF:-build/signoff/pca${PCA_VARIANT:+_$PCA_VARIANT}}

# a variant with limits of its own names other SRAM masters in power.macro_mw
limits=signoff/pca${PCA_VARIANT:+_$PCA_VARIANT}.limits.toml
[ -f "$limits" ] || limits=signoff/pca.limits.toml
work=build/power_bad
failed=1

# cut copy, check and look for the finding
case_fails() {
  name=$1
  cut=$2
  finding=$3
  rm -rf "$work/$name"
  mkdir -p "$work/$name/power"
  if [ ! -f "$signoff/report.json" ] || [ ! -f "$signoff/power/instances.tsv" ]; then
    echo "power_bad: no report.json or power/instances.tsv in $signoff"
    failed=0
    return
  fi
  ln -s "$(realpath "$signoff/report.json")" "$work/$name/report.json"
  for file in "$signoff"/power/*; do
    [ "$(basename "$file")" = instances.tsv ] || ln -s "$(realpath "$file")" "$work/$name/power/"
  done
  $cut "$signoff/power/instances.tsv" > "$work/$name/power/instances.tsv"
  scripts/power_breakdown.py "$work/$name" --work "$work/$name/session" --limits "$limits" > "$work/$name/check.log" 2>&1
  status=$?
  cat "$work/$name/check.log"
  if [ $status -eq 0 ]; then
    echo "power_bad: the check passed on the copy $name"
    failed=0
  fi
  if ! grep -q "$finding" "$work/$name/check.log"; then
    echo "power_bad: no line \"$finding\" on the copy $name"
    failed=0
  fi
}

case_fails inside_line "head -c 4000000" "instances.tsv: the last line has no newline"
case_fails cells_cut "head -n 80000" "instances.tsv gives [0-9.]* mW of standard cells"
case_fails fill_cut "head -n 100000" "the session's instances differ from instances.tsv"
exit $failed
