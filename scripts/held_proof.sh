#!/bin/bash
# HELD mutant proof

set -uo pipefail
: "${SOURCES:?}" "${WORK:?}" "${CASES:?}"
limit=${PROOF_TIMEOUT:-120}

fail() {
    echo "held-proof: $*"
    echo "held-proof: FAIL"
    exit 1
}

# Read the released scheduler, its HELD expression and the lane count
released=$SOURCES/rtl/npu_tile_sched.v
[ -f "$released" ] && [ -f "$SOURCES/rtl/npu_writeback.v" ] || fail "no patched sources in $SOURCES"
[ "$(grep -c '^ *assign held = ' "$released")" = 1 ] || fail "no single HELD assignment in $released"
expression=$(sed -n 's/^ *assign held = \(.*\);$/\1/p' "$released")
lanes=$(sed -n 's/^ *parameter LANES *= *\([0-9]*\).*/\1/p' "$SOURCES/rtl/bael_npu.v")
[ -n "$expression" ] && [ -n "$lanes" ] || fail "cannot read HELD or LANES from $SOURCES"
command -v sby > /dev/null || fail "sby not found"
echo "held-proof: released HELD = $expression, LANES=$lanes"

# Prove one mutant against the released HELD, and leave sby's exit code in $status
prove() {
    local name=$1 patch=$2
    local dir=$WORK/$name
    rm -rf "$dir"
    mkdir -p "$dir/src/rtl"
    cp "$released" "$dir/src/rtl/"
    patch -s -p1 -d "$dir/src" < "$patch" || fail "$patch does not apply"

    # Check that the mutant changes HELD and nothing else
    local mutant=$dir/src/rtl/npu_tile_sched.v
    [ "$(grep -c '^ *assign held = ' "$mutant")" = 1 ] || fail "$name has no single HELD assignment"
    cmp -s "$released" "$mutant" && fail "$name equals the released scheduler"
    diff <(grep -v '^ *assign held = ' "$released") <(grep -v '^ *assign held = ' "$mutant") > /dev/null \
        || fail "$name changes more than HELD, so the proof does not apply"
    echo "held-proof: $name: HELD = $(sed -n 's/^ *assign held = \(.*\);$/\1/p' "$mutant")"

    # Drop the concurrent assertions, which the SystemVerilog reader refuses, and add the released HELD
    # The testbench runs those assertions. The harness compares held_released with the mutant's HELD.
    awk -v released="$expression" '
        /^[ \t]*assert property/ { skip = 1 }
        skip { if (/;[ \t]*$/) skip = 0; next }
        /^endmodule/ { print "  wire held_released = " released ";" }
        { print }' "$mutant" > "$dir/npu_tile_sched.v"
    grep -q 'assert' "$dir/npu_tile_sched.v" && fail "$name: an assertion is left in the proof's copy"
    cp "$SOURCES/rtl/npu_writeback.v" "$CASES/held_harness.v" "$dir/"

    cat > "$dir/held.sby" <<EOF
[options]
mode prove
depth 12
timeout $limit

[engines]
smtbmc yices

[script]
read_slang npu_tile_sched.v npu_writeback.v held_harness.v --top held_harness -G LANES=$lanes
prep -top held_harness

[files]
npu_tile_sched.v
npu_writeback.v
held_harness.v
EOF

    # Run k-induction, with an outer limit in case sby itself hangs
    echo "held-proof: $name: proving, log in $dir/sby.log"
    status=0
    (cd "$dir" && timeout -k 10 $((limit + 30)) sby -f held.sby) > "$dir/sby.log" 2>&1 || status=$?
    grep -E 'summary: +(engine_0 .* returned|failed assertion .* step|successful)|DONE' "$dir/sby.log" \
        | sed -E "s/^SBY +[0-9:]+ \[held\] (summary: +)?/held-proof: $name: /"
}

start=$SECONDS
mkdir -p "$WORK"

# Prove the survivor
prove held_without_layer1_pending "$CASES/held_without_layer1_pending.patch"
if [ $status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' "$WORK/held_without_layer1_pending/sby.log"; then
    fail "the survivor is not proved (sby exit $status)"
fi
echo "held-proof: held_without_layer1_pending: proved equal to the released HELD"

# Self-test on a mutant that is not equivalent
# Only a counterexample from reset counts, so an induction failure, a time-out or an error fails the self-test.
prove held_without_tile_valid "$CASES/held_without_tile_valid.patch"
log=$WORK/held_without_tile_valid/sby.log
if [ $status -ne 2 ] || ! grep -q 'returned FAIL for basecase' "$log" \
    || ! grep -q 'failed assertion held_harness.held_as_released' "$log"; then
    fail "the self-test mutant was not refuted by a trace from reset (sby exit $status)"
fi
echo "held-proof: held_without_tile_valid: refuted as expected, trace in $WORK/held_without_tile_valid/held/engine_0/trace.vcd"

echo "held-proof: done in $((SECONDS - start)) s"
echo "held-proof: PASS"
