#!/bin/bash
# Equivalence of the placed netlist with the RTL

set -euo pipefail
: "${TOP:?}" "${LANES:?}" "${DATABASE:?}" "${STAGES:?}" "${EQUIV_DIR:?}" "${RTL_FILES:?}" "${MACROS:?}" "${PLATFORM_DIR:?}"
threads=${THREADS:-4}
root=$PWD

# Work in the real folder, because eqcheck refuses a path through a link and inputs in its own folder
mkdir -p "$EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")
rm -rf "$work/in" "$work/passed" "$work/report.json"
mkdir -p "$work/in"
echo "equiv: $DATABASE against the RTL at LANES=$LANES in $work"

# Collect the slow-corner Liberty of every flavour the layout may use, macros last
libraries=()
for vt in RVT LVT SLVT; do
    for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                 SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz; do
        libraries+=("$PLATFORM_DIR/lib/NLDM/asap7sc7p5t_$group")
    done
done
for macro in $MACROS; do
    libraries+=("$PLATFORM_DIR/lib/NLDM/$macro.lib")
done

# Write the placed netlist without taps and fill
cat > "$work/write_netlist.tcl" <<TCL
read_db $root/$DATABASE
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $work/in/placed.v
TCL
echo "equiv: writing the placed netlist"
laypnr -exit -no_init "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1

# Take the scan outputs off the netlist, since the RTL ties them low
python3 - "$work/in/placed.v" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
end = text.index(");")
text = re.sub(r",\s*scan_out\b", "", text[:end]) + text[end:]
text = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text)
open(path, "w").write(text)
PY

# Write the RTL reference without the scan outputs
echo "equiv: writing the RTL reference"
lib_words=()
for library in "${libraries[@]}"; do
    lib_words+=(--lib "$library")
done
(cd "$root" && gatesyn ref --top "$TOP" "${lib_words[@]}" -G "LANES=$LANES" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES) > "$work/ref.log" 2>&1
cp -r "$root/$STAGES" "$work/in/stages"

# Take the hints of a synthesis with clock gating, and the keys that they need
hints=stages
needed=()
if [ -n "${HINTS:-}" ]; then
    cp -r "$root/$HINTS" "$work/in/hints"
    hints=hints
    while read -r line; do
        needed+=("${line#\# the job needs }")
    done < <(grep '^# the job needs ' "$work/in/hints/hints.lec")
fi

# Prove from reset with scan enable off
# The RTL's unused case arms are x, which the netlist may fill either way.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/placed.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$TOP'"
    echo "verilog_design2_top: '$TOP'"
    echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "reset: {core_rst_n: 0, apb_rst_n: 0}"
    echo "reset_cycles: 4"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: ['core_clk', 'apb_clk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/$hints']"
    for key in "${needed[@]}"; do
        echo "$key"
    done
    echo "threads: $threads"
    echo "budget_wall_s: 1800"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

echo "equiv: proving"
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1 || status=$?
grep "Verdict" "$work/eqcheck.out" || tail -n 5 "$work/eqcheck.out"
if [ $status -ne 0 ]; then
    echo "equiv: FAILED with exit $status, see $work/eqcheck.log"
    exit 1
fi
touch "$work/passed"
echo "equiv: passed"
