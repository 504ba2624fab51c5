#!/usr/bin/env bash
# Run a flow stage when its inputs' content changed
#
# usage: scripts/stage.sh NAME STAMPDIR -- INPUT... -- COMMAND...
# The stage is skipped when the SHA-256 of every input file, the command line
# and the tool versions match the stamp of its last successful run.

set -euo pipefail

name=$1; stampdir=$2; shift 2
[ "$1" = "--" ] || { echo "stage: usage error" >&2; exit 2; }
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do inputs+=("$1"); shift; done
[ "${1:-}" = "--" ] || { echo "stage: missing command" >&2; exit 2; }
shift

mkdir -p "$stampdir"
stamp="$stampdir/$name.sha256"

# hash inputs, command and tool versions
digest=$(
    {
        for file in "${inputs[@]}"; do
            if [ -d "$file" ]; then
                find "$file" -type f -not -path '*/__pycache__/*' | LC_ALL=C sort | xargs -r sha256sum
            elif [ -f "$file" ]; then
                sha256sum "$file"
            else
                echo "stage: input $file is missing" >&2
                exit 3
            fi
        done
        printf '%s\n' "$*"
        yosys -V 2>/dev/null || true
        nextpnr-ecp5 --version 2>&1 | head -1 || true
    } | sha256sum | cut -d' ' -f1
)

if [ "${FORCE:-0}" != 1 ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "stage $name: inputs unchanged, result kept ($stamp)"
    exit 0
fi

rm -f "$stamp"
echo "stage $name: running"
"$@"
echo "$digest" > "$stamp"
echo "stage $name: done"
