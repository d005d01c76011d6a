#!/bin/bash
# Completion priority revision sources

set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 FOLDER" >&2
  exit 2
fi

revision=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$revision/../.." && pwd)
mkdir -p "$1"
target=$(cd "$1" && pwd)
if [ "$target" = "$root" ]; then
  echo "$0: the folder must not be the repository itself" >&2
  exit 2
fi

# Copy the base sources
echo "Copying the base sources from $root into $target"
for folder in rtl tb tests doc model; do
  rm -rf "$target/$folder"
  cp -R "$root/$folder" "$target/$folder"
done
cp "$root/design.json" "$target/design.json"

# Apply the revision's changes
for change in interface model rtl bench; do
  echo "Applying $change.patch"
  patch --quiet --forward --batch -p1 -d "$target" < "$revision/$change.patch"
done

# Write the bench cases from the patched model
echo "Writing the bench cases"
python3 "$target/model/gen_cases.py" --out "$target/tests/cases"

echo "Revision sources are in $target, with their file list in $target/design.json"
