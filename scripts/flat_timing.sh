#!/usr/bin/env bash
# ==============================================================================
# flat_timing.sh
# Flat timing at every corner and mode
# ==============================================================================
set -uo pipefail

usage() {
  cat <<'EOF'
Usage: scripts/flat_timing.sh [options]
  --partition DIR          sign-off folder of acl_partition (layout/final.v, parasitics/CORNER.spef)
  --top DIR                sign-off folder of titania_acl
  --partition-netlist FILE instead of DIR/layout/final.v
  --partition-spef FILE    one SPEF for both corners, instead of DIR/parasitics
  --top-netlist FILE
  --top-spef FILE
  --clocks ideal           for a top without a clock tree (default propagated)
  --note TEXT              printed in every report
  --out DIR                reports (default build/flat_timing)
  --threads N              threads in all (default 4)
  --jobs N                 sessions at once (default 2)
  --timeout SECONDS        per session (default 3600)
EOF
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
revision=${REVISION:-a}
partition_dir=""
top_dir=""
partition_netlist=""
partition_spef=""
top_netlist=""
top_spef=""
clocks=propagated
note=""
out=$root/build/flat_timing
threads=4
sessions=2
limit=3600

while [ $# -gt 0 ]; do
  case $1 in
    --partition)         partition_dir=$2 ;;
    --top)               top_dir=$2 ;;
    --partition-netlist) partition_netlist=$2 ;;
    --partition-spef)    partition_spef=$2 ;;
    --top-netlist)       top_netlist=$2 ;;
    --top-spef)          top_spef=$2 ;;
    --clocks)            clocks=$2 ;;
    --note)              note=$2 ;;
    --out)               out=$2 ;;
    --threads)           threads=$2 ;;
    --jobs)              sessions=$2 ;;
    --timeout)           limit=$2 ;;
    *)                   usage ;;
  esac
  shift 2 || usage
done

error() {
  echo "ERROR $*" >&2
  echo "FLAT TIMING ERROR"
  exit 2
}

case $clocks in
  propagated|ideal) ;;
  *) error "--clocks takes propagated or ideal" ;;
esac
command -v sta >/dev/null || error "sta is not installed"
[ -n "${FLOW_HOME:-}" ] || error "FLOW_HOME is not set"
mkdir -p "$out" || error "can't create $out"
out=$(cd "$out" && pwd)

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

[ -n "$partition_netlist" ] || partition_netlist=$partition_dir/layout/final.v
[ -n "$top_netlist" ]       || top_netlist=$top_dir/layout/final.v
for file in "$partition_netlist" "$top_netlist"; do
  [ -f "$file" ] || error "netlist $file is missing"
done

# Sign-off names a corner's parasitics by the corner or by its Liberty corner.
corner_spef() {
  local dir=$1 corner=$2 found=() name
  local names=("$corner" "$( [ "$corner" = slow ] && echo SS || echo FF )")
  for name in "${names[@]}"; do
    [ -f "$dir/parasitics/$name.spef" ] && found+=("$dir/parasitics/$name.spef")
  done
  [ ${#found[@]} -eq 1 ] || return 1
  echo "${found[0]}"
}

spef_for() {
  local given=$1 dir=$2 corner=$3 file
  if [ -n "$given" ]; then
    file=$given
  else
    file=$(corner_spef "$dir" "$corner") || return 1
  fi
  [ -f "$file" ] || return 1
  echo "$file"
}

# The OCV derates are taken from the SDC, so each one must carry them.
for mode in func shift; do
  sdc=$root/constraints/titania_acl_$mode.sdc
  [ -f "$sdc" ] || error "$sdc is missing"
  grep -Eq '^\s*set_timing_derate\s+-early\s+0\.95\b' "$sdc" || error "$sdc sets no early derate of 0.95"
  grep -Eq '^\s*set_timing_derate\s+-late\s+1\.05\b' "$sdc"  || error "$sdc sets no late derate of 1.05"
done

# Liberty as the partition flow loads it, memories included.
libraries=$(make -s --no-print-directory -C "$FLOW_HOME" \
  DESIGN_CONFIG="$root/flow/acl_partition/$revision/config.mk" WORK_HOME="$out/orfs" \
  print-SLOW_LIB_FILES print-FAST_LIB_FILES 2>/dev/null)
slow_libs=$(sed -n 's/^SLOW_LIB_FILES: //p' <<<"$libraries")
fast_libs=$(sed -n 's/^FAST_LIB_FILES: //p' <<<"$libraries")
for file in $slow_libs $fast_libs; do
  [ -f "$file" ] || error "Liberty $file is missing"
done
[ -n "$slow_libs" ] && [ -n "$fast_libs" ] || error "the flow gave no Liberty list"

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

# The kit's clock gates (ICG*) give their falling arc from CLK the condition
# "(ENA) + (!ENA * SE)". Where case analysis holds SE or ENA at 1, as shift
# mode does, the timer takes that arc in place of the default one, no rising
# edge passes the gate, and every register behind it goes untimed (the
# sign-off command's 'closing' help, asap7). Each Liberty file with such an
# arc is read from a run-time copy without the condition.
mkdir -p "$out/liberty" || error "can't create $out/liberty"
mend() {
  local file=$1 copy count
  copy=$out/liberty/$(basename "$file")
  count=$(grep -cE 'when : "\(ENA\) \+ \(!ENA \* SE\)";' "$file")
  if [ "$count" -eq 0 ]; then
    echo "$file"
    return 0
  fi
  perl -0pe 's/(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\s*/$1/g' \
    "$file" >"$copy" || return 1
  # Only the falling arcs' conditions go; the others stay.
  [ $(( count - $(grep -cE 'when : "\(ENA\) \+ \(!ENA \* SE\)";' "$copy") )) -gt 0 ] || return 1
  echo "$copy"
}
mended_slow=""
mended_fast=""
for file in $slow_libs; do
  mended_slow+=" $(mend "$file")" || error "can't mend $file"
done
for file in $fast_libs; do
  mended_fast+=" $(mend "$file")" || error "can't mend $file"
done
slow_libs=$mended_slow
fast_libs=$mended_fast
grep -q "^" <(ls "$out"/liberty/*.lib 2>/dev/null) || error "no clock gate Liberty was mended"

session_threads=$(( threads / sessions ))
[ $session_threads -ge 1 ] || error "--jobs exceeds --threads"

# The port delays count from the register that the top's sign-off picked
# as nearest its registers' mean clock arrival, in that mode and corner
# (timing/MODE/CORNER/effective.sdc). Picked again here, among the flat
# netlist's registers, the partitions' flops would move the mean: on the
# release run of revision a (rel-a1), scan_in[2] then read -12.7 ps of hold
# at FF where the top's sign-off read +1.3 ps.
reference_for() {
  local mode=$1 corner=$2 file pins
  file=$top_dir/timing/$mode/$( [ "$corner" = slow ] && echo SS || echo FF )/effective.sdc
  [ -f "$file" ] || return 1
  pins=$(grep -o -- '-reference_pin \[get_pins {[^}]*}\]' "$file" | sed 's/.*{\(.*\)}.*/\1/' | sort -u)
  [ -n "$pins" ] && [ "$(wc -l <<<"$pins")" -eq 1 ] || return 1
  echo "$pins"
}

declare -A references
if [ "$clocks" = propagated ]; then
  [ -n "$top_dir" ] || error "propagated clocks need --top, whose sign-off names the port reference register"
  for corner in slow fast; do
    for mode in func shift; do
      references[${mode}_$corner]=$(reference_for $mode $corner) \
        || error "no single reference register in $top_dir/timing/$mode for the $corner corner"
    done
  done
fi

run_session() {
  local mode=$1 corner=$2 libs name status reference=""
  name=${mode}_$corner
  libs=$([ "$corner" = slow ] && echo "$slow_libs" || echo "$fast_libs")
  if [ "$clocks" = propagated ]; then
    reference="$([ $mode = func ] && echo core_clk || echo scan_clk) ${references[$name]}"
  fi
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_CLOCKS=$clocks FLAT_NOTE=$note FLAT_PATHS=10 \
  FLAT_REFERENCE=$reference \
  FLAT_SDC=$root/constraints/titania_acl_$mode.sdc \
  FLAT_LIBS=$libs \
  FLAT_PARTITION_NETLIST=$partition_netlist FLAT_TOP_NETLIST=$top_netlist \
  FLAT_PARTITION_SPEF=$3 FLAT_TOP_SPEF=$4 \
  FLAT_REPORT=$out/$name.rpt FLAT_PINS=$out/$name.pins \
    timeout "$limit" sta -no_init -no_splash -exit -threads "$session_threads" \
      "$root/scripts/flat_timing.tcl" >"$out/$name.log" 2>&1
  status=$?
  echo $status >"$out/$name.status"
}

declare -A partition_spefs top_spefs
for corner in slow fast; do
  partition_spefs[$corner]=$(spef_for "$partition_spef" "$partition_dir" $corner) \
    || error "no single $corner SPEF for the partition"
  top_spefs[$corner]=$(spef_for "$top_spef" "$top_dir" $corner) \
    || error "no single $corner SPEF for the top"
done

rm -f "$out"/*.rpt "$out"/*.status "$out"/*.log "$out"/*.pins
runs=()
for corner in slow fast; do
  for mode in func shift; do
    while [ "$(jobs -rp | wc -l)" -ge "$sessions" ]; do
      wait -n
    done
    echo "start ${mode}_$corner"
    run_session $mode $corner "${partition_spefs[$corner]}" "${top_spefs[$corner]}" &
    runs+=("${mode}_$corner")
  done
done
wait

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

sections=("Link" "Parasitic annotation" "Summary" "Partition internal" "Boundary setup" "Boundary hold" "Result")
report=$out/flat_timing.rpt
verdict=0

field() {
  sed -n "s/.* $1=\([^ ]*\).*/\1/p" <<<"$result"
}

table=$(printf '%-12s %10s %12s %10s %12s %14s %14s %8s  %s' Run "Setup WNS" "Setup TNS" "Hold WNS" \
  "Hold TNS" "Bound. setup" "Bound. hold" Seconds Status)
problems=""
for name in "${runs[@]}"; do
  status=$(cat "$out/$name.status" 2>/dev/null || echo missing)
  result=$(grep -m1 '^RESULT ' "$out/$name.rpt" 2>/dev/null)
  case $status in
    0)   state=$(field timing) ;;
    124) state=timeout ;;
    *)   state="error $status" ;;
  esac
  for title in "${sections[@]}"; do
    grep -qx "$title" "$out/$name.rpt" 2>/dev/null || state="$state, no section '$title'"
  done
  case $state in
    met) ;;
    violated) [ $verdict -lt 1 ] && verdict=1 ;;
    *) verdict=2 ;;
  esac
  table+=$'\n'$(printf '%-12s %10s %12s %10s %12s %14s %14s %8s  %s' "$name" \
    "$(field setup_wns_ps)" "$(field setup_tns_ps)" "$(field hold_wns_ps)" "$(field hold_tns_ps)" \
    "$(field boundary_setup_ps)" "$(field boundary_hold_ps)" "$(field seconds)" "$state")
  lines=$(grep -h -i '^error' "$out/$name.rpt" "$out/$name.log" 2>/dev/null | sort -u | sed "s/^/$name: /")
  [ -n "$lines" ] && problems+=${problems:+$'\n'}$lines
done

{
  echo "Flat timing of titania_acl"
  echo "Generated by scripts/flat_timing.sh"
  echo
  echo "Slack in ps."
  echo
  echo "$table"
  [ -n "$problems" ] && echo && echo "$problems"
  for name in "${runs[@]}"; do
    echo
    echo
    cat "$out/$name.rpt" 2>/dev/null
  done
} >"$report"

echo "$table"
[ -n "$problems" ] && echo "$problems"
case $verdict in
  0) echo "FLAT TIMING PASS" ;;
  1) echo "FLAT TIMING FAIL: negative slack" ;;
  *) echo "FLAT TIMING ERROR" ;;
esac
echo "Report $report"
exit $verdict
