#!/bin/sh
# Usage: eco/stage.sh FOLDER PATCH...
set -e
folder=$1
shift
rm -rf "$folder/staged"
mkdir -p "$folder/staged/tests" "$folder/src"
cp -a rtl tb designs design.json "$folder/staged/"
cp -a tests/cases "$folder/staged/tests/"
for patch in "$@"; do
    patch -p1 -s -d "$folder/staged" < "$patch"
done

# Both design files name the copy, and every run reads the copy's vectors.
for file in design.json designs/rx_section.json; do
    python3 eco/copy_paths.py "$folder/staged/$file" "$folder/staged/$file" "$folder/src" "+vectors=$folder/src/tb/vectors"
done

# A file is copied only when its content changes, so that a bench change
# alone does not synthesize and lay out the ECO again.
cd "$folder/staged"
find . -type f | while read -r file; do
    cmp -s "$file" "../src/$file" || { mkdir -p "../src/$(dirname "$file")"; cp "$file" "../src/$file"; }
done
cd - > /dev/null
touch "$folder/src/design.json" "$folder/src/designs/rx_section.json"
