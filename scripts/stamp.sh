#!/bin/bash
# Content stamp for make stages

# Usage: stamp.sh STAMP [NAME=VALUE ...] -- FILE ...
# Writes the hash of the settings and of the files' contents to STAMP, and
# touches STAMP only when that hash changed, so that make redoes a stage for
# new content and never for a new date.
set -euo pipefail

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
mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    exit 0
fi
echo "$hash" > "$stamp"
echo "stamp: $stamp changed"
