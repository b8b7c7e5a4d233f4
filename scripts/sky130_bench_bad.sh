#!/bin/bash
# The sky130 bench on the faults that it must catch: each patch in tests/faults/sky130_*.patch is
# applied to a copy of the RTL, and the bench (scripts/sky130_bench.sh, stopping at its first
# failing run) must fail on it, either by a failing run or by a wrapper's elaboration-time check.
#
# usage: sky130_bench_bad.sh OUT_DIR
# exit 0 only when every patch applies and the bench fails on every one
set -uo pipefail

if [ $# -ne 1 ]; then
  echo "usage: sky130_bench_bad.sh OUT_DIR" >&2
  exit 2
fi
out_dir=$1
command -v patch >/dev/null || { echo "FAIL: sky130 bench faults: patch not found"; exit 1; }
patches=$(ls tests/faults/sky130_*.patch 2>/dev/null)
[ -n "$patches" ] || { echo "FAIL: sky130 bench faults: no patch in tests/faults"; exit 1; }

rm -rf "$out_dir"
mkdir -p "$out_dir"
caught=0
missed=0
for patch_file in $patches; do
  name=$(basename "$patch_file" .patch)
  root="$out_dir/$name"
  mkdir -p "$root"
  cp -r rtl "$root/rtl"
  if ! patch -s -p1 -d "$root" --dry-run <"$patch_file" >"$root/patch.log" 2>&1 \
     || ! patch -s -p1 -d "$root" <"$patch_file" >>"$root/patch.log" 2>&1; then
    cat "$root/patch.log"
    echo "FAIL: $name does not apply"
    missed=$((missed + 1))
    continue
  fi
  scripts/sky130_bench.sh "$root/rtl" "$root/bench" --first-fail >"$root/bench.log" 2>&1
  status=$?
  # a bench failure is a failing run or a build stopped by a check of the RTL, not a missing input
  if [ $status -eq 1 ] && grep -q -E '^FAIL  |USERFATAL|USERERROR' "$root/bench.log"; then
    caught=$((caught + 1))
    echo "caught  $name: $(grep -m 1 -E '^FAIL  |USERFATAL|USERERROR' "$root/bench.log")"
  else
    missed=$((missed + 1))
    echo "MISSED  $name (status $status, $root/bench.log)"
    tail -3 "$root/bench.log"
  fi
done
echo "sky130 bench faults: $caught caught, $missed missed"
[ $missed -eq 0 ] && [ $caught -gt 0 ]
