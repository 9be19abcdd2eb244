#!/bin/bash
# Usage: scripts/eco_sources.sh
# Copies the sources that the release 1.2 patches change into build/eco/src, applies every
# patch in eco/ to the copy, and writes a design file whose paths lead into the copy.
set -euo pipefail

source_dir=build/eco/src
rm -rf "$source_dir"
mkdir -p "$source_dir"
cp -r rtl sim tb tests model designs design.json "$source_dir"

# PATCHES
# A patch that no longer applies exactly, without fuzz or offset, stops the build.
shopt -s nullglob
patches=(eco/*.patch)
if [ ${#patches[@]} -eq 0 ]; then
  echo "eco_sources: no patch in eco/"
  exit 1
fi
for patch_file in "${patches[@]}"; do
  if ! patch -p1 -d "$source_dir" --batch --forward --fuzz=0 --no-backup-if-mismatch < "$patch_file" > "$source_dir/patch.log" 2>&1; then
    cat "$source_dir/patch.log"
    echo "eco_sources: $patch_file does not apply"
    exit 1
  fi
  if grep -q -E "offset|fuzz" "$source_dir/patch.log"; then
    cat "$source_dir/patch.log"
    echo "eco_sources: $patch_file applies only at an offset"
    exit 1
  fi
  echo "eco_sources: applied $patch_file"
done
find "$source_dir" -name '*.orig' -o -name '*.rej' | grep -q . && { echo "eco_sources: patch left .orig or .rej files"; exit 1; }

# DESIGN FILE
# The patched design file's paths lead into the copy, and the bench reads its cases there.
jq --arg dir "$source_dir/" '
  .files |= map($dir + .) |
  .bench.files |= map($dir + .) |
  .bench.data |= map($dir + .) |
  .bench.plusargs |= map(. + " +cases=" + $dir + "tests/cases") |
  .model = ($dir + .model)
' "$source_dir/design.json" > "$source_dir/design.json.new"
mv "$source_dir/design.json.new" "$source_dir/design.json"
echo "eco_sources: $source_dir/design.json"
