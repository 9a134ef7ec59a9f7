#!/bin/bash
# Copies the released RTL, testbench, models and bench cases to DEST and applies each patch there.
# Usage: apply_patches.sh DEST PATCH...
set -euo pipefail
dest=$1; shift
rm -rf "$dest"
mkdir -p "$dest/tests"
cp -r rtl tb model "$dest/"
cp -r tests/cases "$dest/tests/"
for p in "$@"; do
  echo "applying $p"
  patch -d "$dest" -p1 --no-backup-if-mismatch -s < "$p"
done
