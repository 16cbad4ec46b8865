#!/bin/bash
# usage: eco1_sources.sh OUT_DIR
set -euo pipefail

cd "$(dirname "$0")/.."

fail() {
    echo "eco1_sources: $*" >&2
    exit 1
}

[ $# -eq 1 ] && [ -n "$1" ] || fail "usage: eco1_sources.sh OUT_DIR"
out_dir=$1
patches=(eco/eco1/rtl.patch eco/eco1/tb.patch)
for patch_file in "${patches[@]}"; do
    [ -f "$patch_file" ] || fail "$patch_file not found"
done

# fresh copies of the frozen sources
mkdir -p "$out_dir"
rm -rf "$out_dir/rtl" "$out_dir/tb"
cp -r rtl tb "$out_dir/"

# patches, each of which must apply exactly
for patch_file in "${patches[@]}"; do
    patch -p1 --forward --no-backup-if-mismatch --batch --fuzz=0 --quiet -d "$out_dir" < "$patch_file" \
        || fail "$patch_file does not apply cleanly to $out_dir"
done

leftovers=$(find "$out_dir/rtl" "$out_dir/tb" \( -name '*.rej' -o -name '*.orig' \) -print)
[ -z "$leftovers" ] || fail "patch left $leftovers"
echo "eco1_sources: rtl and tb patched in $out_dir"
