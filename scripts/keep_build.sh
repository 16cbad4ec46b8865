#!/bin/bash
# usage: KEEP_CLEAR="DIR..." keep_build.sh STAMP INPUT...
# A fresh checkout gives every source a new date, and the flow's stages depend only on the stage
# before them, so dates alone would either redo every stage or none. Where the inputs' content is the
# one that the build was made from, the built files are dated now; otherwise the folders in KEEP_CLEAR
# are emptied so that make rebuilds them, and the new content hash waits for promote_stamp.sh.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
hash=$(cat "$@" | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    now=$(date +%s)
    for dir in ${KEEP_CLEAR:-}; do
        if [ -d "$dir" ]; then
            # one date for all: files dated one by one come out in no set order, and a target dated
            # before its prerequisite would be made again
            find "$dir" -type f -exec touch -d "@$now" {} +
        fi
    done
    echo "keep_build: $stamp matches its inputs"
else
    echo "keep_build: inputs changed, clearing ${KEEP_CLEAR:-nothing}"
    rm -f "$stamp"
    for dir in ${KEEP_CLEAR:-}; do
        rm -rf "$dir"
    done
    echo "$hash" > "$stamp.next"
fi
