#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${THREADS:-3}
odb=${1:-}
level=${2:-}
spef_slow=${3:-}
spef_fast=${4:-}
work=${WORK:-build/own-checks/clock_slew}/$level
label="clock_slew $level $odb"

fail() {
  echo "FAIL $label: $*"
  exit 1
}

[ -n "$odb" ] && [ -n "$level" ] || fail "usage: clock_slew.sh DATABASE LEVEL [SPEF_SLOW SPEF_FAST]"
[ -f "$odb" ] || fail "missing database $odb"
config=$root/flow/$level/config.mk
# SDC can name other constraint files, read in that order, in place of the level's own
sdc=${SDC:-$root/flow/sdc/$level.sdc}
[ -f "$config" ] || fail "missing $config"
for file in $sdc; do
  [ -f "$file" ] || fail "missing constraints $file"
done
for spef in $spef_slow $spef_fast; do
  [ -f "$spef" ] || fail "missing parasitics $spef"
done
mkdir -p "$work"

# corner libraries, as the flow expands them
lists=$(cd "$root" && make --no-print-directory -f "$flow_home/Makefile" FLOW_HOME="$flow_home" \
  DESIGN_CONFIG="$config" WORK_HOME="$work/flow" print-SLOW_LIB_FILES print-FAST_LIB_FILES print-PLATFORM_DIR) \
  || fail "the flow could not expand $config"
slow_libs=$(sed -n 's/^SLOW_LIB_FILES: *//p' <<<"$lists")
fast_libs=$(sed -n 's/^FAST_LIB_FILES: *//p' <<<"$lists")
platform_dir=$(sed -n 's/^PLATFORM_DIR: *//p' <<<"$lists")
[ -n "$slow_libs" ] && [ -n "$fast_libs" ] && [ -n "$platform_dir" ] || fail "no corner libraries for $level"

# one session for each mode and corner
failed=0
for mode in func shift; do
  for corner in slow fast; do
    if [ "$corner" = slow ]; then
      libs=$slow_libs
      spef=$spef_slow
    else
      libs=$fast_libs
      spef=$spef_fast
    fi
    log=$work/$mode.$corner.log
    ODB=$(realpath "$odb") LEVEL=$level MODE=$mode CORNER=$corner LIBS=$libs SDC=$sdc SPEF=$spef \
      PLATFORM_DIR=$platform_dir timeout 1800 openroad -exit -no_splash -threads "$threads" \
      "$root/scripts/clock_slew.tcl" >"$log" 2>&1
    status=$?
    grep '^clock_slew: ' "$log" | grep -v '^clock_slew: end$'
    if [ $status -ne 0 ] || ! grep -q '^clock_slew: end$' "$log"; then
      echo "clock_slew: $mode $corner: openroad stopped with status $status (log $log)"
      grep -E '^\[ERROR|^Error' "$log" | head -5
      failed=1
    elif grep -q '^clock_slew: over the limit' "$log"; then
      failed=1
    fi
  done
done

if [ $failed -ne 0 ]; then
  fail "see the lines above"
fi
if grep -q '^clock_slew: limit ' "$work"/*.log; then
  echo "PASS $label: every clock pin within the clock-path limit in func and shift at slow and fast"
else
  echo "PASS $label: no clock-path max transition in the SDC, worst slews reported above"
fi
