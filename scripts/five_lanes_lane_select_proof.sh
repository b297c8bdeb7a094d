#!/bin/bash
# Five-lane requantizer lane select proof

set -uo pipefail
: "${FIRST_PASS_PATCHES:?}" "${CHANGED_PATCHES:?}" "${WORK:?}" "${CASES:?}"
limit=${PROOF_TIMEOUT:-300}
check=five-lanes-lane-select-proof

say() {
    echo "$check: $*"
}

fail() {
    say "$*"
    say failed
    exit 1
}

# Check the inputs and tools
harness=$CASES/five_lanes_lane_select_harness.v
bad_case=$CASES/lane_from_channel.patch
lane_select=eco/five_lanes/lane_select.patch
for file in rtl/npu_requant.v doc/interface.rst "$harness" "$bad_case" "$lane_select" $FIRST_PASS_PATCHES $CHANGED_PATCHES; do
    [ -f "$file" ] || fail "missing $file"
done
for tool in sby yosys z3 patch timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done

# Check that the lists differ by the lane select and that only it edits the requantizer
removed=$(for patch in $FIRST_PASS_PATCHES; do [[ " $CHANGED_PATCHES " == *" $patch "* ]] || echo "$patch"; done)
added=$(for patch in $CHANGED_PATCHES; do [[ " $FIRST_PASS_PATCHES " == *" $patch "* ]] || echo "$patch"; done)
[ -z "$removed" ] || fail "the changed list leaves out $(echo $removed)"
grep -qx "$lane_select" <<< "$added" || fail "the changed list does not add $lane_select"
for patch in $added; do
    if grep -q '^+++ b/rtl/npu_requant\.v' "$patch"; then
        [ "$patch" = "$lane_select" ] || fail "$patch also edits rtl/npu_requant.v"
    fi
    say "added to the first pass: $patch"
done

start=$SECONDS
mkdir -p "$WORK"

# Build the source trees
proof_name=five-lanes-lane-select-proof
source "$(dirname "$0")/proof_trees.sh"

build_tree first_pass $FIRST_PASS_PATCHES
build_tree changed $CHANGED_PATCHES
first_pass=$WORK/first_pass/src
changed=$WORK/changed/src
cell=tb/models/ICGx1_ASAP7_75t_R.v

# Check the lane count and the select in each tree
for tree in "$first_pass" "$changed"; do
    for file in rtl/bael_npu.v rtl/npu_requant.v rtl/npu_clock_gate.v "$cell"; do
        [ -f "$tree/$file" ] || fail "missing $tree/$file"
    done
    lanes=$(sed -n 's/^ *parameter LANES *= *\([0-9]*\).*/\1/p' "$tree/rtl/bael_npu.v")
    [ "$lanes" = 5 ] || fail "the harness is written for 5 lanes, and $tree/rtl/bael_npu.v sets LANES=${lanes:-nothing}"
done
grep -q '^ *pair_1 <= held_sums\[48 \* {step_lane, step_channel} +: 48\];$' "$first_pass/rtl/npu_requant.v" \
    || fail "no 40-way select in the first pass's requantizer"
grep -q '^ *pair_1 <= lane_picks\[48 \* step_lane +: 48\];$' "$changed/rtl/npu_requant.v" \
    || fail "no lane select in the changed requantizer"
[ "$(grep -c 'begin : g_pick$' "$changed/rtl/npu_requant.v")" = 1 ] || fail "no channel pick block in the changed requantizer"
say "LANES=$lanes, first pass: $(grep 'pair_1 <=' "$first_pass/rtl/npu_requant.v" | sed 's/^ *//')"
say "LANES=$lanes, changed: $(grep 'pair_1 <=' "$changed/rtl/npu_requant.v" | sed 's/^ *//')"

# Check that the registers and the clock gate are the same in both trees,
# because the harness names the registers and reads one gate model
registers() {
    grep -E '^ *(output +)?reg ' "$1" | sed -E 's/ +/ /g'
}
diff <(registers "$first_pass/rtl/npu_requant.v") <(registers "$changed/rtl/npu_requant.v") > /dev/null \
    || fail "the requantizer's registers differ between the trees"
for file in rtl/npu_clock_gate.v "$cell"; do
    cmp -s "$first_pass/$file" "$changed/$file" || fail "$file differs between the trees"
done

# Build one miter in $WORK/<name>, and leave sby's exit code in $status
# The mode is prove (k-induction with the helper lemmas) or bmc (outputs
# only, from the power-up state), and the changed requantizer is the tree's
# or a copy with a case patch.
run() {
    local name=$1 mode=$2 patch=${3:-}
    local dir=$WORK/$name
    rm -rf "$dir/proof" "$dir/case" "$dir"/*.v "$dir"/*.sby "$dir/sby.log"
    mkdir -p "$dir"
    cp "$changed/rtl/npu_requant.v" "$changed/rtl/npu_clock_gate.v" "$changed/$cell" "$harness" "$dir/"

    # Apply the case, which may change the lane select and nothing else
    if [ -n "$patch" ]; then
        mkdir -p "$dir/case/rtl"
        cp "$changed/rtl/npu_requant.v" "$dir/case/rtl/"
        patch -s -p1 --no-backup-if-mismatch -d "$dir/case" < "$patch" || fail "$patch does not apply"
        cmp -s "$changed/rtl/npu_requant.v" "$dir/case/rtl/npu_requant.v" && fail "$name equals the changed requantizer"
        diff "$changed/rtl/npu_requant.v" "$dir/case/rtl/npu_requant.v" | grep '^[<>]' | grep -qv '^[<>] *pair_1 <= ' \
            && fail "$name changes more than the lane select"
        diff "$changed/rtl/npu_requant.v" "$dir/case/rtl/npu_requant.v" | sed -n "s/^> *\(.*\)$/$check: $name: \1/p"
        cp "$dir/case/rtl/npu_requant.v" "$dir/"
    fi

    # Rename the first pass's requantizer, so that both copies elaborate together
    sed 's/^module npu_requant /module npu_requant_first_pass /' "$first_pass/rtl/npu_requant.v" \
        > "$dir/npu_requant_first_pass.v"
    grep -q '^module npu_requant_first_pass ' "$dir/npu_requant_first_pass.v" \
        || fail "$name: cannot rename the first pass's requantizer"

    local options="depth 2" defines=""
    if [ "$mode" = bmc ]; then
        options="depth ${BMC_DEPTH:-12}"
        defines="-D OUTPUTS_ONLY"
    fi
    local files=(npu_requant_first_pass.v npu_requant.v npu_clock_gate.v "$(basename "$cell")" "$(basename "$harness")")

    # The gated clocks become clock enables on clk, and the check after it
    # fails if a latch or a flip-flop on another clock is left.
    cat > "$dir/proof.sby" <<EOF
[options]
mode $mode
$options
timeout $limit

[engines]
smtbmc z3

[script]
read_slang ${files[*]} --top five_lanes_lane_select_harness -G LANES=$lanes $defines
prep -top five_lanes_lane_select_harness -flatten
formalff -declockgate
opt_expr -mux_undef
opt_clean
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr t:\$_DLATCH_*
select -assert-none t:\$*ff* t:\$mem_v2 %u %ci1:+[CLK,RD_CLK,WR_CLK] w:* %i w:clk %d

[files]
$(printf '%s\n' "${files[@]}")
EOF

    # Run sby, with an outer limit in case it hangs
    say "$name: $mode, log in $dir/sby.log"
    status=0
    (cd "$dir" && timeout -k 10 $((limit + 30)) sby -f proof.sby) > "$dir/sby.log" 2>&1 || status=$?
    grep -E 'summary: +(engine_0 .* returned|failed assertion .* step|successful)|DONE|ERROR' "$dir/sby.log" \
        | sed -E "s/^SBY +[0-9:]+ \[proof\] (summary: +)?/$check: $name: /"
    [ $status -ne 124 ] && [ $status -ne 137 ] || fail "$name: sby timed out after $((limit + 30)) s"
}

# Prove the changed requantizer equal to the first pass
run changed prove
if [ $status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' "$WORK/changed/sby.log"; then
    fail "the changed requantizer is not proved equal to the first pass (sby exit $status)"
fi
say "changed: proved equal to the first pass"

# Self-test on a lane select that reads the channel
# Only a failure of the output check in a trace counts.
run lane_from_channel bmc "$bad_case"
log=$WORK/lane_from_channel/sby.log
if [ $status -ne 2 ] || ! grep -q 'returned FAIL' "$log" \
    || ! grep -q 'failed assertion five_lanes_lane_select_harness.outputs_as_first_pass' "$log"; then
    fail "the lane select from the channel was not refuted by a trace (sby exit $status)"
fi
say "lane_from_channel: refuted as expected, trace in $WORK/lane_from_channel/proof/engine_0/trace.vcd"

say "done in $((SECONDS - start)) s"
say passed
