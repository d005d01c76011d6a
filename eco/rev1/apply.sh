#!/bin/sh
# NACK distance revision sources

set -eu

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 DEST [FAULT_PATCH]" >&2
  exit 2
fi

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
mkdir -p "$1"
dest=$(cd "$1" && pwd)
if [ "$dest" = "$root" ]; then
  echo "apply.sh: DEST must not be the checkout itself" >&2
  exit 2
fi

# Replace the copied parts of DEST
copied="rtl tb tests doc model design.json designs signoff constraints flow mk scripts Makefile"
echo "Copying $copied into $dest"
for item in $copied; do
  rm -rf "${dest:?}/$item"
  cp -a "$root/$item" "$dest/$item"
done

# Apply the patches in order: specification, model, bank, top, testbench cases
for name in spec model bank top bench; do
  echo "Applying eco/rev1/$name.patch"
  patch -d "$dest" -p1 --batch --forward --quiet < "$here/$name.patch"
done

# Plant a fault that a check must catch
if [ $# -eq 2 ]; then
  echo "Applying $2"
  patch -d "$dest" -p1 --batch --forward --quiet < "$2"
fi

echo "Revision 1 sources ready in $dest"
