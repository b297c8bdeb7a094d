#!/bin/bash
# Content stamp for make stages

set -euo pipefail

# Take the stamp, the settings and, after --, the files
stamp=$1
shift
settings=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    settings+=("$1")
    shift
done
[ $# -gt 0 ] && shift

# Hash every setting and every file, in the order given
hash=$(
    {
        printf '%s\n' "${settings[@]+"${settings[@]}"}"
        for file in "$@"; do
            if [ -d "$file" ]; then
                find "$file" -type f -print0 | sort -z | xargs -0 -r sha256sum
            elif [ -f "$file" ]; then
                sha256sum "$file"
            else
                echo "stamp: $file is missing" >&2
                exit 1
            fi
        done
    } | sha256sum | cut -d' ' -f1
)

# Replace the stamp only when the hash moved
# A fresh checkout gives every file a new date, so a stage depends on this
# stamp alone and is redone for new content, never for a new date.
mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    exit 0
fi
echo "$hash" > "$stamp"
echo "stamp: $stamp changed"
