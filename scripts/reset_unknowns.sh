#!/usr/bin/env bash
# Reset unknowns check

set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
simulator=${SIM_CHECKS:-$root/tools/sim_checks.sh}
[ -f "$simulator" ] || [ ! -f "$root/$simulator" ] || simulator=$root/$simulator
[ ! -f "$simulator" ] || simulator=$(readlink -f "$simulator")
orders="both core_first apb_first"

fail() {
  echo "reset: $*"
  echo "RESET UNKNOWNS FAIL"
  exit 1
}

# Write the file list of the RTL or of a netlist with its cell models
write_file_list() {
  local design=$1 work=$2
  local list=$work/files.f
  if [ "$design" = rtl ]; then
    python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' \
      "$root" > "$list" || return 1
  else
    [ -f "$design" ] || { echo "reset: no netlist at $design"; return 1; }
    python3 "$root/scripts/scan_shift.py" --write-models "$work/cell_models.v" "$design" || return 1
    echo "$work/cell_models.v" > "$list"
    readlink -f "$design" >> "$list"
  fi
  ls "$root"/tb/models/*.v >> "$list" || return 1
  echo "$root/tb/reset_unknowns_tb.sv" >> "$list"
  while read -r file; do
    [ -f "$file" ] || { echo "reset: missing $file"; return 1; }
  done < "$list"
}

# Simulate each order of resets and read the verdict
check_design() {
  local design=$1 work=$2
  local failed=0
  mkdir -p "$work"
  work=$(cd "$work" && pwd)
  write_file_list "$design" "$work" || return 1
  [ -x "$simulator" ] || { echo "reset: no simulator runner at $simulator"; return 1; }
  for order in $orders; do
    local log=$work/$order.log
    echo "reset: $design, order $order, log in $log"
    (cd "$work" && "$simulator" files.f reset_unknowns_tb "+order=$order") > "$log" 2>&1
    local status=$?
    grep '^reset: ' "$log"
    local verdict
    verdict=$(grep -E '^RESET UNKNOWNS (PASS|FAIL)' "$log")
    if [ $status -ne 0 ] || [ "$verdict" != "RESET UNKNOWNS PASS" ]; then
      echo "reset: order $order failed (exit $status, ${verdict:-no verdict})"
      grep -E -i 'error|fatal' "$log" | head -n 5
      failed=1
    else
      echo "reset: order $order passed"
    fi
  done
  return $failed
}

# Run the small cases, one good and two with known faults
self_test() {
  local work=$1 wrong=0
  local cases=$root/tests/cases/reset_unknowns
  for entry in good.v:0 unreset_tlast.v:1 apb_leak.v:1; do
    local name=${entry%%:*} expected=${entry##*:}
    echo "reset: self-test case $name, expected to $([ "$expected" = 0 ] && echo pass || echo fail)"
    check_case "$cases/$name" "$work/${name%.v}"
    local status=$?
    if [ $status -ne "$expected" ]; then
      echo "reset: self-test case $name gave the wrong verdict"
      wrong=$((wrong + 1))
    fi
  done
  if [ $wrong -ne 0 ]; then
    echo "RESET UNKNOWNS SELF-TEST FAIL ($wrong cases wrong)"
    exit 1
  fi
  echo "RESET UNKNOWNS SELF-TEST PASS (3 cases)"
  exit 0
}

# Check a small RTL case in place of the design's RTL
check_case() {
  local source=$1 work=$2
  mkdir -p "$work"
  work=$(cd "$work" && pwd)
  [ -f "$source" ] || { echo "reset: missing $source"; return 1; }
  { echo "$source"; echo "$root/tb/reset_unknowns_tb.sv"; } > "$work/files.f"
  local failed=0
  for order in $orders; do
    (cd "$work" && "$simulator" files.f reset_unknowns_tb "+order=$order") > "$work/$order.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] || ! grep -q '^RESET UNKNOWNS PASS' "$work/$order.log"; then
      echo "reset: order $order failed"
      grep -E '^reset: .* is ' "$work/$order.log" | head -n 3
      failed=1
    fi
  done
  return $failed
}

work=$root/build/checks/reset_unknowns
designs=()
while [ $# -gt 0 ]; do
  case $1 in
    --self-test) self_test "$work/self_test" ;;
    --work) work=$2; shift ;;
    --rtl) designs+=(rtl) ;;
    -*) fail "unknown option $1" ;;
    *) designs+=("$1") ;;
  esac
  shift
done
[ ${#designs[@]} -gt 0 ] || designs=(rtl)

start=$SECONDS
failed=0
for design in "${designs[@]}"; do
  name=rtl
  [ "$design" = rtl ] || name=netlist_$(basename "$design" .v)
  check_design "$design" "$work/$name" || failed=1
done
echo "reset: done in $((SECONDS - start)) s"
if [ $failed -ne 0 ]; then
  echo "RESET UNKNOWNS FAIL"
  exit 1
fi
echo "RESET UNKNOWNS PASS"
