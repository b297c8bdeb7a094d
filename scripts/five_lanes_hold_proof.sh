#!/bin/bash
# Five-lane hold mutant proof

set -uo pipefail
: "${SOURCES:?}" "${WORK:?}" "${CASES:?}"
limit=${PROOF_TIMEOUT:-120}

fail() {
    echo "five-lanes-hold-proof: $*"
    echo "five-lanes-hold-proof: FAIL"
    exit 1
}

# Read the released requantizer and the lane count
rtl=$SOURCES/rtl
released=$rtl/npu_requant.v
cell=$SOURCES/tb/models/ICGx1_ASAP7_75t_R.v
for file in "$released" "$rtl/npu_tile_sched.v" "$rtl/npu_fetch.v" "$rtl/npu_mac_array.v" "$rtl/npu_clock_gate.v" \
    "$rtl/bael_npu.v" "$cell" "$CASES/five_lanes_hold_harness.v" "$CASES/free_mac.v"; do
    [ -f "$file" ] || fail "missing $file"
done
lanes=$(sed -n 's/^ *parameter LANES *= *\([0-9]*\).*/\1/p' "$rtl/bael_npu.v")
[ "$lanes" = 5 ] || fail "the harness is written for 5 lanes, and $rtl/bael_npu.v sets LANES=${lanes:-nothing}"
[ "$(grep -c '^ *if (lane_done\[lane\]) begin$' "$released")" = 1 ] || fail "no single hold condition in $released"
command -v sby > /dev/null || fail "sby not found"
command -v z3 > /dev/null || fail "z3 not found"
echo "five-lanes-hold-proof: LANES=$lanes, hold condition: $(grep -m1 'if (lane_done\[lane\])' "$released" | sed 's/^ *//')"

# Print a file without its g_hold block, which holds the hold registers and their clock gates
outside_hold() {
    awk '/begin : g_hold/ { skip = 1 } skip && /^ *endgenerate/ { skip = 0 } !skip { print }' "$1"
}

# Build one mutant's miter in $WORK/<name>, and leave sby's exit code in $status
# The mode is prove (k-induction with the helper lemmas) or bmc (outputs only, from reset).
run() {
    local name=$1 patch=$2 mode=$3
    local dir=$WORK/$name
    rm -rf "$dir"
    mkdir -p "$dir/src/rtl"
    cp "$released" "$dir/src/rtl/"
    patch -s -p1 -d "$dir/src" < "$patch" || fail "$patch does not apply"

    # Check that the mutant changes the hold block and nothing else
    local mutant=$dir/src/rtl/npu_requant.v
    cmp -s "$released" "$mutant" && fail "$name equals the released requantizer"
    diff <(outside_hold "$released") <(outside_hold "$mutant") > /dev/null \
        || fail "$name changes more than the hold block"
    diff "$released" "$mutant" | sed -n "s/^> *\(.*\)$/five-lanes-hold-proof: $name: \1/p"

    # Copy the units, without the concurrent assertions, which the SystemVerilog reader refuses
    for unit in npu_tile_sched npu_fetch; do
        awk '/^[ \t]*assert property/ { skip = 1 } skip { if (/;[ \t]*$/) skip = 0; next } { print }' \
            "$rtl/$unit.v" > "$dir/$unit.v"
        grep -q 'assert' "$dir/$unit.v" && fail "$name: an assertion is left in the proof's copy of $unit"
    done
    sed 's/^module npu_requant /module npu_requant_mutant /' "$mutant" > "$dir/npu_requant_mutant.v"
    grep -q '^module npu_requant_mutant ' "$dir/npu_requant_mutant.v" || fail "$name: cannot rename the mutant"
    cp "$released" "$rtl/npu_mac_array.v" "$rtl/npu_clock_gate.v" "$cell" \
        "$CASES/free_mac.v" "$CASES/five_lanes_hold_harness.v" "$dir/"

    # The proof runs on z3, because yices took more than a minute on the
    # 384-bit hold registers. A trace starts from an all-zero power-up state,
    # and the undefined bits of the lowered shifters become 0, because bmc3
    # takes no undefined bits.
    local options="depth 2" engine="smtbmc z3" defines="" lowering=""
    if [ "$mode" = bmc ]; then
        options="depth ${BMC_DEPTH:-132}"
        engine="abc bmc3"
        defines="-D OUTPUTS_ONLY"
        lowering="techmap
opt -fast
setundef -zero -init"
    fi
    local files=(npu_tile_sched.v npu_fetch.v npu_mac_array.v free_mac.v npu_requant.v npu_requant_mutant.v
        npu_clock_gate.v "$(basename "$cell")" five_lanes_hold_harness.v)

    # The gated clocks become clock enables on clk, and the check after it
    # fails if a latch or a flip-flop on another clock is left.
    cat > "$dir/hold.sby" <<EOF
[options]
mode $mode
$options
timeout $limit

[engines]
$engine

[script]
read_slang ${files[*]} --top five_lanes_hold_harness -G LANES=$lanes $defines
prep -top five_lanes_hold_harness -flatten
formalff -declockgate
opt_expr -mux_undef
opt_clean
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr t:\$_DLATCH_*
select -assert-none t:\$*ff* t:\$mem_v2 %u %ci1:+[CLK,RD_CLK,WR_CLK] w:* %i w:clk %d
$lowering

[files]
$(printf '%s\n' "${files[@]}")
EOF

    # Run sby, with an outer limit in case it hangs
    echo "five-lanes-hold-proof: $name: $mode, log in $dir/sby.log"
    status=0
    (cd "$dir" && timeout -k 10 $((limit + 30)) sby -f hold.sby) > "$dir/sby.log" 2>&1 || status=$?
    grep -E 'summary: +(engine_0 .* returned|failed assertion .* step|successful)|DONE|ERROR' "$dir/sby.log" \
        | sed -E "s/^SBY +[0-9:]+ \[hold\] (summary: +)?/five-lanes-hold-proof: $name: /"
}

start=$SECONDS
mkdir -p "$WORK"

# Prove the survivor
run hold_condition_stuck "$CASES/hold_condition_stuck.patch" prove
if [ $status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' "$WORK/hold_condition_stuck/sby.log"; then
    fail "the survivor is not proved (sby exit $status)"
fi
echo "five-lanes-hold-proof: hold_condition_stuck: proved equal to the released requantizer"

# Self-test on a mutant that is not equivalent
# Only a failure of the output check in a trace from reset counts.
run hold_every_cycle "$CASES/hold_every_cycle.patch" bmc
log=$WORK/hold_every_cycle/sby.log
if [ $status -ne 2 ] || ! grep -q 'returned FAIL' "$log" \
    || ! grep -q 'failed assertion five_lanes_hold_harness.outputs_as_released' "$log"; then
    fail "the self-test mutant was not refuted by a trace from reset (sby exit $status)"
fi
echo "five-lanes-hold-proof: hold_every_cycle: refuted as expected, trace in $WORK/hold_every_cycle/hold/engine_0/trace.vcd"

echo "five-lanes-hold-proof: done in $((SECONDS - start)) s"
echo "five-lanes-hold-proof: PASS"
