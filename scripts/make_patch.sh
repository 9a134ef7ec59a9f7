#!/bin/bash
# Writes the unified diff of the released sources against a working copy, with the a/ and b/ paths
# that scripts/apply_patches.sh applies with patch -p1. A later release's patch is taken against the earlier
# release's patched copy, named by BASE.
# Usage: [BASE=DIR] scripts/make_patch.sh WORK PATH... > eco/NAME.patch
set -euo pipefail
work=$(cd "$1" && pwd)
shift
root=$(cd "${BASE:-$(dirname "$0")/..}" && pwd)
tmp=$(mktemp -d)
trap 'rm -rf "$tmp"' EXIT

for path in "$@"; do
  mkdir -p "$tmp/a/$(dirname "$path")" "$tmp/b/$(dirname "$path")"
  cp -r "$root/$path" "$tmp/a/$path"
  cp -r "$work/$path" "$tmp/b/$path"
done

# diff exits with 1 when the trees differ
cd "$tmp"
diff -ruN -x __pycache__ a b || [ $? -eq 1 ]
