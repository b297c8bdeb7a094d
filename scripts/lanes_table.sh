#!/bin/bash
# Cell counts by lane count

set -euo pipefail

# Estimate the placed cells from each synthesis
# Placement adds about 1,200 hold buffers at the macro pins, one clock
# buffer for every 20 registers and 15% of repair to the synthesized cells.
printf '%-6s %12s %10s %14s %12s\n' lanes synthesized registers placed_estimate from_48000
for summary in "$@"; do
    awk '
        { value[$1] = $2 }
        END {
            placed = value["cells"] * 1.15 + 1200 + value["registers"] / 20
            printf "%-6d %12d %10d %14d %12d\n", value["lanes"], value["cells"], value["registers"], placed, placed - 48000
        }
    ' "$summary"
done
