#!/bin/sh
# Run-time copy of the ASAP7 platform without the withdrawn SRAM shapes: the 256x64, and any further
# shape given after the target folder.
set -eu

source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target_dir=${1:?usage: setup.sh TARGET_DIR [SHAPE...]}
shift
withdrawn="fakeram_256x64 $*"

rm -rf "$target_dir"
mkdir -p "$(dirname "$target_dir")"
cp -R "$source_dir" "$target_dir"
chmod -R u+w "$target_dir"

# The release withdraws these shapes: delete every view of them so that nothing can link them.
for shape in $withdrawn; do
    find "$target_dir" -name "$shape.*" -print -exec rm -f {} +
    left=$(find "$target_dir" -name "$shape.*" | wc -l)
    if [ "$left" -ne 0 ]; then
        echo "setup: $left views of $shape are still in $target_dir" >&2
        exit 1
    fi
done
echo "setup: platform copied to $target_dir without" $withdrawn
