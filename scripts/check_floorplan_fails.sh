#!/bin/bash
# Floorplan check on broken layouts
#
# Usage: check_floorplan_fails.sh PLACED_DEF FLOORPLAN_DEF WORK_DIR COMMAND...
# COMMAND runs scripts/check_floorplan.tcl with CHECK_DEF and FLOORPLAN_DEF
# from the environment. Each case breaks one rule in a copy of the placed DEF,
# and the check must fail on every one with that rule among its findings.
set -euo pipefail

placed=$1
floorplan=$2
work=$3
shift 3
mkdir -p "$work"

broken=0
run_case() {
  local name=$1
  local finding=$2
  shift 2
  echo "check-fails: $name"
  if CHECK_DEF=$work/$name.def FLOORPLAN_DEF=$floorplan "$@" > "$work/$name.log" 2>&1; then
    echo "check-fails: $name passed the check"
    broken=1
  elif ! grep "check: FAIL" "$work/$name.log" | sed 's/^/check-fails:   /'; then
    echo "check-fails: $name stopped the check without a finding"
    broken=1
  elif ! grep -q "^check: FAIL  $finding " "$work/$name.log"; then
    echo "check-fails: $name failed, but not on '$finding'"
    broken=1
  fi
}

# Turn a west macro to R0, so that its pins face the core edge
sed -E '/^ *- u_tb0[./]u_macro /s/\) FN ;/) N ;/' "$placed" > "$work/macro_orientation.def"
run_case macro_orientation "macro u_tb0.u_macro" "$@"

# Move a scan input onto the east edge
awk '
  /^DIEAREA/ { east = $7 - 12 }
  /^ *- scan_in\[0\] / { moving = 1 }
  moving && /PLACED/ { sub(/PLACED \( -?[0-9]+ -?[0-9]+ \)/, "PLACED ( " east " 1000 )"); moving = 0 }
  { print }
' "$placed" > "$work/pin_side.def"
run_case pin_side "pins" "$@"

# Cut one flop out of its chain
awk '
  !done && /^ *- / && /SI \)/ && /USE SIGNAL/ { sub(/\( [^()]* SI \)/, ""); done = 1 }
  { print }
' "$placed" > "$work/chain_break.def"
run_case chain_break "chain [0-9]" "$@"

# Put a cell onto a macro
origin=$(sed -nE 's/^ *- u_tb0[./]u_macro .*\( (-?[0-9]+ -?[0-9]+) \).*/\1/p' "$placed")
awk -v origin="$origin" '
  !done && /^ *- / && /\+ PLACED \(/ && !/TAPCELL/ { sub(/PLACED \( -?[0-9]+ -?[0-9]+ \)/, "PLACED ( " origin " )"); done = 1 }
  { print }
' "$placed" > "$work/keep_out.def"
run_case keep_out "macro keep-outs" "$@"

# Shift the M7 straps of both supplies 1.5 um west, with their vias
# On the five-lane derivative this is the release's M7 offset, which left
# the regfile u_cc without a VSS strap.
awk -v shift=1500 '
  function move(line,   moved, x) {
    moved = ""
    while (match(line, /\( -?[0-9]+ /)) {
      x = substr(line, RSTART + 2, RLENGTH - 3)
      moved = moved substr(line, 1, RSTART - 1) "( " (x - shift) " "
      line = substr(line, RSTART + RLENGTH)
    }
    return moved line
  }
  /^VIAS / { section = "vias" }
  /^SPECIALNETS / { section = "nets" }
  /^END (VIAS|SPECIALNETS)/ { section = "" }
  section == "vias" && /^ *- / { via = $2 }
  section == "vias" && / M7 / { on_m7[via] = 1 }
  section == "nets" && /^ *- / { supply = ($2 == "VDD" || $2 == "VSS") }
  section == "nets" && supply && match($0, /(ROUTED|NEW) M[0-9]+ [0-9]+ /) {
    split(substr($0, RSTART, RLENGTH), wire, " ")
    last = $NF == ";" ? $(NF - 1) : $NF
    if (last in on_m7) {
      $0 = move($0)
      vias++
    } else if (last ~ /\)$/ && wire[2] == "M7" && wire[3] > 0) {
      $0 = move($0)
      stripes++
    }
  }
  { print }
  END {
    printf "check-fails: strap_offset moves %d M7 stripes and %d vias\n", stripes, vias > "/dev/stderr"
    if (stripes == 0) {
      exit 1
    }
  }
' "$placed" > "$work/strap_offset.def"
run_case strap_offset "straps M7" "$@"

if [ "$broken" -ne 0 ]; then
  echo "check-fails: the check passed a broken layout or missed its rule"
  exit 1
fi
echo "check-fails: the check failed every broken layout"
