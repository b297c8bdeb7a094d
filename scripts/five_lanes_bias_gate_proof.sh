#!/bin/bash
# Five-lane bias clock gate proof

set -uo pipefail
: "${FIRST_PASS_PATCHES:?}" "${GATED_PATCHES:?}" "${WORK:?}" "${CASES:?}"
limit=${PROOF_TIMEOUT:-300}

fail() {
    echo "five-lanes-bias-gate-proof: $*"
    echo "five-lanes-bias-gate-proof: FAIL"
    exit 1
}

# Check the inputs and tools
harness=$CASES/five_lanes_bias_gate_harness.v
bad_case=$CASES/enable_one_cycle_late.patch
for file in rtl/npu_mac_array.v doc/interface.rst "$harness" "$bad_case" $FIRST_PASS_PATCHES $GATED_PATCHES; do
    [ -f "$file" ] || fail "missing $file"
done
[ "$FIRST_PASS_PATCHES" != "$GATED_PATCHES" ] || fail "the first pass and the gated array have the same patches"
command -v sby > /dev/null || fail "sby not found"
command -v z3 > /dev/null || fail "z3 not found"

start=$SECONDS
mkdir -p "$WORK"

# Build the source trees
proof_name=five-lanes-bias-gate-proof
source "$(dirname "$0")/proof_trees.sh"

build_tree first_pass $FIRST_PASS_PATCHES
build_tree gated $GATED_PATCHES
first_pass=$WORK/first_pass/src/rtl
gated=$WORK/gated/src/rtl
cell=$WORK/gated/src/tb/models/ICGx1_ASAP7_75t_R.v
[ -f "$cell" ] || fail "missing $cell"

# Check the lane count and that the change stays in the MAC array and its instance
lanes=$(sed -n 's/^ *parameter LANES *= *\([0-9]*\).*/\1/p' "$gated/bael_npu.v")
[ "$lanes" = 5 ] || fail "the harness is written for 5 lanes, and the gated tree sets LANES=${lanes:-nothing}"
changed=$(diff -rq "$WORK/first_pass/src" "$WORK/gated/src" | sed -e "s#^Files $WORK/first_pass/src/\([^ ]*\) and .* differ\$#\1#" \
    | sort | tr '\n' ' ')
[ "$changed" = "rtl/bael_npu.v rtl/npu_mac.v rtl/npu_mac_array.v " ] \
    || fail "the trees should differ in rtl/bael_npu.v, rtl/npu_mac.v and rtl/npu_mac_array.v, and differ in: ${changed:-nothing}"
[ "$(grep -c 'npu_clock_gate u_bias_gate' "$gated/npu_mac_array.v")" = 1 ] || fail "no single bias gate in the gated array"
enable=$(sed -n '/npu_clock_gate u_bias_gate/,/);/ s/^ *\.enable *(\(.*\)),$/\1/p' "$gated/npu_mac_array.v")
echo "five-lanes-bias-gate-proof: LANES=$lanes, bias gate enable: ${enable:-not found}"
[ -n "$enable" ] || fail "cannot read the bias gate's enable"

# Build one miter in $WORK/<name>, and leave sby's exit code in $status
# The mode is prove (k-induction with the helper lemmas) or bmc (outputs
# only, after two cycles of reset), and the array is the gated tree's or a
# copy with a case patch.
run() {
    local name=$1 mode=$2 patch=${3:-}
    local dir=$WORK/$name
    rm -rf "$dir/proof" "$dir"/*.v "$dir"/*.sby "$dir/sby.log"
    mkdir -p "$dir"
    cp "$gated/npu_mac_array.v" "$gated/npu_mac.v" "$gated/npu_clock_gate.v" "$cell" "$harness" "$dir/"

    # Apply the case, which may change the gate's enable and nothing else
    if [ -n "$patch" ]; then
        mkdir -p "$dir/case/rtl"
        cp "$gated/npu_mac_array.v" "$dir/case/rtl/"
        patch -s -p1 --no-backup-if-mismatch -d "$dir/case" < "$patch" || fail "$patch does not apply"
        cmp -s "$gated/npu_mac_array.v" "$dir/case/rtl/npu_mac_array.v" && fail "$name equals the gated array"
        diff "$gated/npu_mac_array.v" "$dir/case/rtl/npu_mac_array.v" | grep '^[<>]' | grep -qv '^[<>] *\.enable *(' \
            && fail "$name changes more than the gate's enable"
        diff "$gated/npu_mac_array.v" "$dir/case/rtl/npu_mac_array.v" \
            | sed -n "s/^> *\(.*\)$/five-lanes-bias-gate-proof: $name: \1/p"
        cp "$dir/case/rtl/npu_mac_array.v" "$dir/"
    fi

    # Rename the first pass's array and MAC, so that both copies elaborate together
    sed -e 's/^module npu_mac_array /module npu_mac_array_first_pass /' -e 's/^\( *\)npu_mac u_mac (/\1npu_mac_first_pass u_mac (/' \
        "$first_pass/npu_mac_array.v" > "$dir/npu_mac_array_first_pass.v"
    sed 's/^module npu_mac /module npu_mac_first_pass /' "$first_pass/npu_mac.v" > "$dir/npu_mac_first_pass.v"
    grep -q '^module npu_mac_array_first_pass ' "$dir/npu_mac_array_first_pass.v" \
        && grep -q '^ *npu_mac_first_pass u_mac (' "$dir/npu_mac_array_first_pass.v" \
        && grep -q '^module npu_mac_first_pass ' "$dir/npu_mac_first_pass.v" \
        || fail "$name: cannot rename the first pass's array and MAC"

    local options="depth 2" defines=""
    if [ "$mode" = bmc ]; then
        options="depth ${BMC_DEPTH:-10}"
        defines="-D OUTPUTS_ONLY"
    fi
    local files=(npu_mac_array_first_pass.v npu_mac_first_pass.v npu_mac_array.v npu_mac.v npu_clock_gate.v
        "$(basename "$cell")" "$(basename "$harness")")

    # The gated clocks become clock enables on clk, and the check after it
    # fails if a latch or a flip-flop on another clock is left. z3 runs on the
    # unrolled model and without incremental solving, so that it substitutes
    # the registers that the lemmas hold equal before it bit-blasts the two
    # MAC datapaths. Run incrementally, the induction did not end in 300 s.
    cat > "$dir/proof.sby" <<EOF
[options]
mode $mode
$options
timeout $limit

[engines]
smtbmc --unroll z3 -- --noincr

[script]
read_slang ${files[*]} --top five_lanes_bias_gate_harness -G LANES=$lanes $defines
prep -top five_lanes_bias_gate_harness -flatten
formalff -declockgate
opt_expr -mux_undef
opt_clean
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr t:\$_DLATCH_*
select -assert-none t:\$*ff* t:\$mem_v2 %u %ci1:+[CLK,RD_CLK,WR_CLK] w:* %i w:clk %d

[files]
$(printf '%s\n' "${files[@]}")
EOF

    # Run sby, with an outer limit in case it hangs
    echo "five-lanes-bias-gate-proof: $name: $mode, log in $dir/sby.log"
    status=0
    (cd "$dir" && timeout -k 10 $((limit + 30)) sby -f proof.sby) > "$dir/sby.log" 2>&1 || status=$?
    grep -E 'summary: +(engine_0 .* returned|failed assertion .* step|successful)|DONE|ERROR' "$dir/sby.log" \
        | sed -E "s/^SBY +[0-9:]+ \[proof\] (summary: +)?/five-lanes-bias-gate-proof: $name: /"
}

# Prove the gated array equal to the first pass
run gated prove
if [ $status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' "$WORK/gated/sby.log"; then
    fail "the gated array is not proved equal to the first pass (sby exit $status)"
fi
echo "five-lanes-bias-gate-proof: gated: proved equal to the first pass"

# Self-test on an enable one cycle late
# Only a failure of the output check in a trace counts.
run enable_one_cycle_late bmc "$bad_case"
log=$WORK/enable_one_cycle_late/sby.log
if [ $status -ne 2 ] || ! grep -q 'returned FAIL' "$log" \
    || ! grep -q 'failed assertion five_lanes_bias_gate_harness.outputs_as_first_pass' "$log"; then
    fail "the late enable was not refuted by a trace (sby exit $status)"
fi
echo "five-lanes-bias-gate-proof: enable_one_cycle_late: refuted as expected, trace in $WORK/enable_one_cycle_late/proof/engine_0/trace.vcd"

echo "five-lanes-bias-gate-proof: done in $((SECONDS - start)) s"
echo "five-lanes-bias-gate-proof: PASS"
