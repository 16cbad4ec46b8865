#!/bin/bash
# usage: promote_stamp.sh STAMP
# after a stage has succeeded, the build is marked as made from the current inputs
set -euo pipefail
if [ -f "$1.next" ]; then
    mv -f "$1.next" "$1"
fi
