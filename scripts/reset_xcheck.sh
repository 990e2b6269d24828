#!/usr/bin/env bash
# ==============================================================================
# reset_xcheck.sh
# Four-state Icarus run of the top after reset
# ==============================================================================
set -uo pipefail

usage() {
  cat <<'EOF'
Usage: scripts/reset_xcheck.sh [options]
  --rtl DIR          RTL folder in place of rtl/ (default the checkout's)
  --out DIR          build folder (default build/reset_xcheck)
  --window CYCLES    cycles checked after release, at least (default 600)
  --timeout SECONDS  simulation limit (default 600)
EOF
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$root/rtl
out=$root/build/reset_xcheck
window=600
limit=600

while [ $# -gt 0 ]; do
  case $1 in
    --rtl)     rtl=$2 ;;
    --out)     out=$2 ;;
    --window)  window=$2 ;;
    --timeout) limit=$2 ;;
    *)         usage ;;
  esac
  shift 2 || usage
done

fail() {
  echo "ERROR $*"
  echo "RESET XCHECK FAIL"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog is not installed (apt-get install -y iverilog)"
command -v vvp >/dev/null      || fail "vvp is not installed"

# Icarus 12 stops at the labelled immediate assertions of the RTL and leaves
# the kit ICG model's delayed timing-check signals undriven; no -g flag helps.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
[ -n "$version" ] && [ "$version" -ge 13 ] || fail "Icarus Verilog 13 or later is needed, found '${version:-none}'"

[ -d "$rtl" ]   || fail "RTL folder $rtl is missing"
mkdir -p "$out" || fail "can't create $out"

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The design's file list and memory model, with rtl/ taken from --rtl.
sources=$(python3 - "$root/design.json" "$root" "$rtl" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
root, rtl = sys.argv[2], sys.argv[3]
for name in design["files"]:
    print(rtl + name[3:] if name.startswith("rtl/") else root + "/" + name)
for macro in design["macros"]:
    for model in ([macro["model"]] if isinstance(macro.get("model"), str) else macro.get("model", [])):
        print(root + "/" + model)
EOF
) || fail "can't read design.json"
for file in $sources; do
  [ -f "$file" ] || fail "source $file is missing"
done

# The clock gate wrapper instantiates the kit's ICG cell, whose function
# comes from the kit's own Verilog model.
cells=("$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v)
[ ${#cells[@]} -eq 1 ] && [ -f "${cells[0]}" ] || fail "no single ASAP7 SEQ cell model under \$FLOW_HOME"

# ------------------------------------------------------------------------------
# Compile and run
# ------------------------------------------------------------------------------

start=$(date +%s.%N)
iverilog -g2012 -o "$out/reset_xcheck.vvp" -s reset_xcheck_tb \
  "$root/tb/reset_xcheck_tb.sv" $sources -l "${cells[0]}" >"$out/compile.log" 2>&1
status=$?
compiled=$(date +%s.%N)
grep -E 'sorry|error:' "$out/compile.log" | sed -E 's/^[^:]*:[0-9]+: //' | sort | uniq -c | sort -rn
[ $status -eq 0 ] || fail "iverilog stopped with $status, see $out/compile.log"

timeout "$limit" vvp -n "$out/reset_xcheck.vvp" +window="$window" >"$out/run.log" 2>&1
status=$?
finished=$(date +%s.%N)
grep -E '^(UNKNOWN|FAIL|verdict|checked)' "$out/run.log"
grep '^ERROR' "$out/run.log" | sort | uniq -c | sort -rn | head -n 10
awk -v a="$start" -v b="$compiled" -v c="$finished" 'BEGIN { printf "compile %.1f s, simulation %.1f s\n", b - a, c - b }'

[ $status -ne 124 ] || fail "simulation passed the ${limit} s limit"
[ $status -eq 0 ]   || fail "vvp exited with $status, see $out/run.log"

# An assertion of the RTL that fires is a failure, even with known outputs.
if grep -q '^ERROR' "$out/run.log"; then
  fail "RTL assertions fired, see $out/run.log"
fi
grep -qx 'RESET XCHECK PASS' "$out/run.log" || fail "no pass line in $out/run.log"
echo "RESET XCHECK PASS"
