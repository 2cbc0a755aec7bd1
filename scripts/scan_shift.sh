#!/usr/bin/env bash
# usage: scripts/scan_shift.sh [--chains FILE] [DATABASE]
# DATABASE defaults to 6_final.odb among the flow results, and FILE to the
# scan_chains.txt beside the database. PCA_DESIGN names the design file
# (design.json when unset).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
design=${PCA_DESIGN:-design.json}
build=build/scan
[ "$design" = design.json ] || build=build/scan-$(echo "${design%.json}" | sed 's|^design_||; s|/design$||; s|/|-|g')
results=build/flow/results/asap7/pca/${PCA_VARIANT:-base}
platform=${FLOW_HOME:-}/platforms/asap7
database=6_final.odb
chains=

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --chains) chains=${2:-}; shift 2 ;;
    -*) fail "unknown option $1" ;;
    *) database=$1; shift ;;
  esac
done
[[ $database == */* ]] || database=$results/$database
[ -n "$chains" ] || chains=$(dirname "$database")/scan_chains.txt
[ -f "$database" ] || fail "no database $database"
[ -f "$chains" ] || fail "no chain description $chains"
for tool in openroad yosys verilator; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
macros=$(flow/design_files.py "$root" --macros) && [ -n "$macros" ] ||
  fail "cannot read the macro list of $design"
models=
for macro in $macros; do
  [ -f $platform/verilog/$macro.v ] || fail "no model $platform/verilog/$macro.v"
  models="$models $platform/verilog/$macro.v"
done

# the description may itself lie under the build folder
description=$(cat "$chains") || fail "cannot read $chains"
rm -rf $build
mkdir -p $build
printf '%s\n' "$description" > $build/chains.txt
start=$(date +%s)

# netlist, masters and traced chains
# A chain is followed from scan_in through buffers and inverters to the SI pin
# of the next flop, and from its QN onwards, until scan_out is reached.
cat > $build/trace.tcl << 'EOF'
read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]

set masters [open $::env(SCAN_BUILD)/masters.txt w]
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set signals [lmap mterm [[[ord::get_db] findMaster $master] getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
  }]
  puts $masters "$master [llength $signals]"
}
close $masters
write_verilog $::env(SCAN_BUILD)/netlist.v

proc single_stage {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
    if {[$iterm isOutputSignal]} { lappend outputs $iterm }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    return [lindex $outputs 0]
  }
  return NULL
}

proc next_stops {net} {
  set stops {}
  set queue [list [list $net 0]]
  set seen [dict create $net 1]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend stops [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend stops [list flop $inst $inversions]
        continue
      }
      set output [single_stage $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [dict exists $seen [$output getNet]]} {
        continue
      }
      dict set seen [$output getNet] 1
      lappend queue [list [$output getNet] \
        [expr {$inversions + [string match INV* [[$inst getMaster] getName]]}]]
    }
  }
  return $stops
}

set traced [open $::env(SCAN_BUILD)/traced.txt w]
for {set chain 0} {$chain < 9} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts $traced "error $chain scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$port getNet]
  set flops {}
  set inversions 0
  set visited {}
  while 1 {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      puts $traced "error $chain after [llength $flops] flops the path reaches [llength $stops] scan inputs or outputs"
      break
    }
    lassign [lindex $stops 0] kind target count
    incr inversions $count
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        puts $traced "error $chain ends on $target"
      }
      break
    }
    if {[dict exists $visited $target]} {
      puts $traced "error $chain loops back to [$target getName]"
      break
    }
    dict set visited $target 1
    lappend flops [string map {\\ {}} [$target getName]]
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      puts $traced "error $chain stops at [$target getName], whose QN is unconnected"
      break
    }
  }
  puts $traced "# chain $chain [llength $flops] flops $inversions inversions"
  set position 0
  foreach flop $flops {
    puts $traced "$chain $position $flop"
    incr position
  }
}
close $traced
EOF
SCAN_DATABASE=$database SCAN_BUILD=$build \
  timeout 600 openroad -no_splash -threads 4 -exit $build/trace.tcl > $build/trace.log 2>&1 ||
  fail "openroad could not write and trace the netlist, see $build/trace.log"
[ -s $build/traced.txt ] && [ -s $build/netlist.v ] || fail "openroad wrote no netlist or trace, see $build/trace.log"

# cell models
# Yosys builds every cell with a Liberty function from the TT libraries of all
# three flavours. It leaves out the clock gates, whose state table it cannot
# read, so their latch is written here, with the test enable ORed into ENA.
libraries=$(ls $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_*.lib* 2> /dev/null)
[ $(echo $libraries | wc -w) -eq 15 ] || fail "expected 15 TT libraries under $platform/lib/NLDM"
timeout 300 yosys -q -l $build/models.log \
  -p "$(for library in $libraries; do printf 'read_liberty -ignore_miss_func %s; ' $library; done) write_verilog -noattr $build/cells.v" \
  > /dev/null 2>&1 || fail "yosys could not build the cell models, see $build/models.log"

while read -r master signals; do
  if [[ $master == ICG* ]]; then
    cat >> $build/cells.v << EOF
module $master (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF
  elif [ "$signals" -eq 0 ]; then
    echo "module $master; endmodule" >> $build/cells.v
  fi
done < $build/masters.txt

missing=$(awk -v macros="$macros" 'BEGIN { split(macros, names, " "); for (n in names) defined[names[n]] = 1 }
               NR == FNR { if ($1 == "module") { sub(/[ (;].*/, "", $2); defined[$2] = 1 } next }
               !($1 in defined) { print $1 }' $build/cells.v $build/masters.txt)
[ -z "$missing" ] || fail "no model for $(echo $missing | tr ' ' ',')"

# description against the trace
lengths=$(awk -v traced_file=$build/traced.txt '
  BEGIN {
    while ((getline line < traced_file) > 0) {
      split(line, field, " ")
      if (field[1] == "error") { sub(/^error [0-9]+ /, "", line); problem[field[2]] = line }
      else if (field[1] == "#") { traced[field[3]] = field[4]; inversions[field[3]] = field[6] }
      else traced_name[field[1] " " field[2]] = field[3]
    }
  }
  /^# chain [0-9]+:/ { chain = $3 + 0; header[chain] = $(NF - 1); clock[chain] = $(NF - 2); sub(/,$/, "", clock[chain]) }
  /^#/ { next }
  NF >= 3 {
    if ($2 != count[$1] + 0 && !($1 in bad_order)) bad_order[$1] = "position " $2 " follows " count[$1] + 0 " entries"
    if (traced_name[$1 " " $2] != $3 && !($1 in differs))
      differs[$1] = "position " $2 " is " $3 " in the description and " (traced_name[$1 " " $2] == "" ? "nothing" : traced_name[$1 " " $2]) " in the netlist"
    count[$1]++
  }
  END {
    for (chain = 0; chain < 9; chain++) {
      reason = ""
      if (chain in problem) reason = problem[chain]
      else if (!(chain in header)) reason = "not described"
      else if (count[chain] != header[chain]) reason = "described with " header[chain] " flops but " count[chain] + 0 " entries"
      else if (chain in bad_order) reason = bad_order[chain]
      else if (count[chain] != traced[chain]) reason = count[chain] " flops described, " traced[chain] " traced"
      else if (chain in differs) reason = differs[chain]
      else if (inversions[chain] != 0) reason = inversions[chain] " inverters between flops"
      printf "%d %d %s %s %s\n", chain, count[chain], (chain in traced ? traced[chain] : "-"), (chain in clock ? clock[chain] : "-"), reason
    }
  }' $build/chains.txt)

# simulation
timeout 900 verilator --binary --timing -j 8 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --timescale 1ns/1ps --top-module scan_shift_tb -Mdir $build/obj -fno-dfg -CFLAGS -O0 \
  tb/scan_shift_tb.sv $build/netlist.v $build/cells.v \
  $models > $build/build.log 2>&1 || {
  grep -A4 '%Error' $build/build.log | head -20
  fail "verilator could not build the bench, see $build/build.log"
}
plusargs=$(echo "$lengths" | awk '{ printf "+length%d=%d ", $1, $2 }')
timeout 300 $build/obj/Vscan_shift_tb $plusargs +seed=1 > $build/run.log 2>&1
status=$?
grep -v '^SCAN\|^- ' $build/run.log | head -20

# report
problems=0
printf '%-6s %-6s %8s %8s %8s %9s %11s  %s\n' chain clock length traced cycles compared mismatches problem
while read -r chain length traced clock reason; do
  read -r cycles compared mismatches < <(awk -v chain=$chain '$1 == "SCAN" && $2 == "chain" && $3 == chain { print $7, $9, $11 }' $build/run.log)
  if [ -z "${mismatches:-}" ] || [ "$compared" -eq 0 ]; then
    reason=${reason:-"no bits compared"}
  elif [ "$mismatches" -ne 0 ]; then
    reason=${reason:-"$mismatches of $compared bits wrong at scan_out"}
  fi
  printf '%-6s %-6s %8s %8s %8s %9s %11s  %s\n' $chain $clock $length $traced ${cycles:--} ${compared:--} ${mismatches:--} "$reason"
  if [ -n "$reason" ]; then
    problems=$((problems + 1))
    first=${first:-"chain $chain: $reason"}
  fi
done <<< "$lengths"
echo "$(basename $database), $(basename $chains), $(($(date +%s) - start)) s"

[ $status -eq 0 ] || fail "the bench ended with status $status, see $build/run.log"
grep -q '^SCAN \(PASS\|FAIL\)' $build/run.log || fail "no verdict in $build/run.log"
[ $problems -eq 0 ] || fail "$problems of 9 chains, $first"
! grep -q '^SCAN FAIL' $build/run.log || fail "$(grep -m1 '^SCAN FAIL' $build/run.log | sed 's/^SCAN FAIL //')"
echo "scan_shift: PASS"
