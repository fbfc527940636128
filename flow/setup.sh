#!/bin/sh
# Run-time copy of the ASAP7 platform without the withdrawn SRAM shape.
set -eu

source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target_dir=${1:?usage: setup.sh TARGET_DIR}
withdrawn=fakeram_256x64

rm -rf "$target_dir"
mkdir -p "$(dirname "$target_dir")"
cp -R "$source_dir" "$target_dir"
chmod -R u+w "$target_dir"

# The release withdraws this shape: delete every view of it so that nothing can link it.
find "$target_dir" -name "$withdrawn.*" -print -exec rm -f {} +

left=$(find "$target_dir" -name "$withdrawn.*" | wc -l)
if [ "$left" -ne 0 ]; then
    echo "setup: $left views of $withdrawn are still in $target_dir" >&2
    exit 1
fi
echo "setup: platform copied to $target_dir without $withdrawn"
