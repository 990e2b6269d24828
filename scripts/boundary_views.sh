#!/usr/bin/env bash
# ==============================================================================
# boundary_views.sh
# Top on partition views against flat timing
# ==============================================================================
set -uo pipefail

usage() {
  cat <<'USAGE'
Usage: scripts/boundary_views.sh --top DIR --views DIR [options]
  --top DIR        sign-off folder of titania_acl (layout/final.v, parasitics/CORNER.spef)
  --views DIR      folder with acl_partition_CORNER.lib
  --flat DIR       flat_timing.sh output to compare against (MODE_CORNER.pins)
  --corners LIST   default "slow typical fast"
  --out DIR        default build/boundary_views
  --threads N      default 4
USAGE
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
revision=${REVISION:-a}
top_dir=""
views=""
flat=""
corners="slow typical fast"
out=$root/build/boundary_views
threads=4

while [ $# -gt 0 ]; do
  case $1 in
    --top)     top_dir=$2 ;;
    --views)   views=$2 ;;
    --flat)    flat=$2 ;;
    --corners) corners=$2 ;;
    --out)     out=$2 ;;
    --threads) threads=$2 ;;
    *)         usage ;;
  esac
  shift 2 || usage
done

error() {
  echo "ERROR $*" >&2
  exit 2
}

[ -f "$top_dir/layout/final.v" ] || error "no netlist in $top_dir/layout"
[ -n "${FLOW_HOME:-}" ] || error "FLOW_HOME is not set"
mkdir -p "$out" || error "can't create $out"

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

# Liberty as the partition flow loads it, with the view of the same corner
libraries=$(make -s --no-print-directory -C "$FLOW_HOME" \
  DESIGN_CONFIG="$root/flow/acl_partition/$revision/config.mk" WORK_HOME="$out/orfs" \
  print-SLOW_LIB_FILES print-FAST_LIB_FILES print-TC_NLDM_LIB_FILES print-ADDITIONAL_LIBS 2>/dev/null)
list() {
  sed -n "s/^$1: //p" <<<"$libraries"
}

status=0
for corner in $corners; do
  case $corner in
    slow)    libs="$(list SLOW_LIB_FILES)"; spef=SS ;;
    typical) libs="$(list TC_NLDM_LIB_FILES) $(list ADDITIONAL_LIBS)"; spef=TT ;;
    fast)    libs="$(list FAST_LIB_FILES)"; spef=FF ;;
    *)       error "no corner $corner" ;;
  esac
  view=$views/acl_partition_$corner.lib
  [ -f "$view" ] || error "$view is missing"
  [ -f "$top_dir/parasitics/$spef.spef" ] || error "$top_dir/parasitics/$spef.spef is missing"
  for mode in func shift; do
    name=${mode}_$corner
    VIEWS_LIBS="$libs $view" VIEWS_SDC=$root/constraints/titania_acl_$mode.sdc \
    VIEWS_TOP_NETLIST=$top_dir/layout/final.v VIEWS_TOP_SPEF=$top_dir/parasitics/$spef.spef \
    VIEWS_PINS=$out/$name.pins \
      sta -no_init -no_splash -exit -threads "$threads" "$root/scripts/boundary_views.tcl" \
      >"$out/$name.log" 2>&1 || { echo "$name failed, see $out/$name.log"; status=2; continue; }
    if [ -n "$flat" ]; then
      echo "== $name"
      python3 "$root/scripts/boundary_compare.py" "$flat/$name.pins" "$out/$name.pins" || status=2
    fi
  done
done
exit $status
