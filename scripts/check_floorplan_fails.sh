#!/bin/bash
# Floorplan check on broken layouts
#
# Usage: check_floorplan_fails.sh PLACED_DEF FLOORPLAN_DEF WORK_DIR COMMAND...
# COMMAND runs scripts/check_floorplan.tcl with CHECK_DEF and FLOORPLAN_DEF
# from the environment. Each case breaks one rule in a copy of the placed DEF,
# and the check must fail on every one.
set -euo pipefail

placed=$1
floorplan=$2
work=$3
shift 3
mkdir -p "$work"

broken=0
run_case() {
  local name=$1
  shift
  echo "check-fails: $name"
  if CHECK_DEF=$work/$name.def FLOORPLAN_DEF=$floorplan "$@" > "$work/$name.log" 2>&1; then
    echo "check-fails: $name passed the check"
    broken=1
  elif ! grep "check: FAIL" "$work/$name.log" | sed 's/^/check-fails:   /'; then
    echo "check-fails: $name stopped the check without a finding"
    broken=1
  fi
}

# Turn a west macro to R0, so that its pins face the core edge
sed -E '/^ *- u_tb0[./]u_macro /s/\) FN ;/) N ;/' "$placed" > "$work/macro_orientation.def"
run_case macro_orientation "$@"

# Move a scan input onto the east edge
awk '
  /^DIEAREA/ { east = $7 - 12 }
  /^ *- scan_in\[0\] / { moving = 1 }
  moving && /PLACED/ { sub(/PLACED \( -?[0-9]+ -?[0-9]+ \)/, "PLACED ( " east " 1000 )"); moving = 0 }
  { print }
' "$placed" > "$work/pin_side.def"
run_case pin_side "$@"

# Cut one flop out of its chain
awk '
  !done && /^ *- / && /SI \)/ && /USE SIGNAL/ { sub(/\( [^()]* SI \)/, ""); done = 1 }
  { print }
' "$placed" > "$work/chain_break.def"
run_case chain_break "$@"

# Put a cell onto a macro
origin=$(sed -nE 's/^ *- u_tb0[./]u_macro .*\( (-?[0-9]+ -?[0-9]+) \).*/\1/p' "$placed")
awk -v origin="$origin" '
  !done && /^ *- / && /\+ PLACED \(/ && !/TAPCELL/ { sub(/PLACED \( -?[0-9]+ -?[0-9]+ \)/, "PLACED ( " origin " )"); done = 1 }
  { print }
' "$placed" > "$work/keep_out.def"
run_case keep_out "$@"

if [ "$broken" -ne 0 ]; then
  echo "check-fails: the check passed a broken layout"
  exit 1
fi
echo "check-fails: the check failed every broken layout"
