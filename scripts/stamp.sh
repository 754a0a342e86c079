#!/bin/sh
# ---------------------------------------------------------------------------
# stamp.sh : rewrite a stage's input hash when its inputs change
# ---------------------------------------------------------------------------

# Usage: scripts/stamp.sh STAMP FILE...
# The stamp is rewritten, and so gets a new date, only when the hash of the
# files' names and contents differs from the one it holds.
set -e

stamp=$1
shift

mkdir -p "$(dirname "$stamp")"
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp.sh: missing input $file" >&2
        exit 1
    fi
done

hash=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    echo "$hash" > "$stamp"
fi
