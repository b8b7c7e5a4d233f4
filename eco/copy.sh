#!/bin/bash
# patched copy of the tracked sources; a file is rewritten only when its content changes, so that make
# rebuilds only what the patches touch
set -euo pipefail
if [ $# -lt 1 ]; then
  echo "usage: $0 COPY [PATCH ...]" >&2
  exit 2
fi
copy=$1
shift
fresh=$copy.new
rm -rf "$fresh"
mkdir -p "$fresh" "$copy"
git ls-files -z -- rtl tb model tests constraints flow scripts signoff design.json Makefile eco \
  | xargs -0 cp --parents -t "$fresh"
for patch in "$@"; do
  patch -d "$fresh" -p1 -s --no-backup-if-mismatch -r - < "$patch" || { echo "copy: $patch does not apply" >&2; exit 1; }
done
rsync -rc --delete "$fresh/" "$copy/"
rm -rf "$fresh"
