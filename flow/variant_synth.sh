#!/bin/sh
# usage: flow/variant_synth.sh check SETTINGS [DESIGN]
#        flow/variant_synth.sh copy BUILD VARIANT
# check fails when a variant has a design file of its own or its settings set
# anything that synthesis reads; copy gives the variant the default's
# synthesis results, logs and reports
set -eu

case ${1:-} in
  check)
    settings=${2:?no settings file}
    [ -f "$settings" ] || { echo "variant_synth: no settings file $settings"; exit 2; }
    design=${3:-design.json}
    if [ "$design" != design.json ]; then
      echo "variant_synth: the variant reads $design, so it synthesizes on its own"
      exit 1
    fi
    found=$(grep -nE '^[[:space:]]*(export[[:space:]]+)?(DESIGN_[A-Z_]*|PLATFORM|VERILOG_[A-Z_]*|SYNTH_[A-Z_]*|ABC_[A-Z_]*|SDC_FILE|ADDITIONAL_LIBS|ADDITIONAL_LEFS|CORNER|ASAP7_USE_VT|ADDER_MAP_FILE|LATCH_MAP_FILE|DONT_USE_CELLS|TIEHI_CELL_AND_PORT|TIELO_CELL_AND_PORT|MIN_BUF_CELL_AND_PORTS|PCA_VERILOG_FILES)[[:space:]]*[:+?]?=' "$settings" || true)
    if [ -n "$found" ]; then
      echo "variant_synth: $settings sets synthesis settings, so the variant synthesizes on its own:"
      echo "$found"
      exit 1
    fi
    echo "variant_synth: $settings sets no synthesis setting"
    ;;
  copy)
    build=${2:?no build folder}
    variant=${3:?no variant}
    for kind in results logs reports objects; do
      from=$build/$kind/asap7/pca/base
      to=$build/$kind/asap7/pca/$variant
      mkdir -p "$to"
      case $kind in
        results) files="1_* clock_period.txt" ;;
        logs) files="1_*" ;;
        reports) files="synth_*" ;;
        objects) files="*" ;;
      esac
      for pattern in $files; do
        for file in "$from"/$pattern; do
          [ -e "$file" ] && cp -pr "$file" "$to"/
        done
      done
    done
    [ -f "$build/results/asap7/pca/$variant/1_synth.odb" ] || { echo "variant_synth: no 1_synth.odb copied from $build"; exit 1; }
    echo "variant_synth: $variant takes the default's synthesis from $build"
    ;;
  *)
    echo "usage: flow/variant_synth.sh check SETTINGS | copy BUILD VARIANT"
    exit 2
    ;;
esac
