#!/bin/bash
# The top-level bench on the sky130 build of the RTL: the common RTL with the sky130 wrappers and
# the kit's macro and cell models, every run that sign-off's bench makes (design.json, bench
# plusargs), each checked against its BENCH PASS line.
#
# usage: sky130_bench.sh RTL_DIR OUT_DIR [--first-fail]
#   RTL_DIR  folder with the common RTL and its sky130/ wrappers (rtl, or a patched copy)
#   OUT_DIR  build folder, emptied first
#   --first-fail  stop at the first run that fails (for the fault check)
# environment: SKY130_BENCH_MODELS, the macro and cell models (primitives first)
# exit 0 only when the bench builds and every run prints BENCH PASS and ends with status 0
set -uo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: sky130_bench.sh RTL_DIR OUT_DIR [--first-fail]" >&2
  exit 2
fi
rtl_dir=$1
out_dir=$2
first_fail=0
[ "${3:-}" = "--first-fail" ] && first_fail=1
run_timeout=${SKY130_BENCH_TIMEOUT:-600}
build_timeout=${SKY130_BENCH_BUILD_TIMEOUT:-1800}

fail() {
  echo "FAIL: sky130 bench: $1"
  exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
command -v python3 >/dev/null || fail "python3 not found"
[ -n "${SKY130_BENCH_MODELS:-}" ] || fail "SKY130_BENCH_MODELS is empty"
for model in $SKY130_BENCH_MODELS; do
  [ -f "$model" ] || fail "no model $model"
done
[ -d "$rtl_dir/sky130" ] || fail "no folder $rtl_dir/sky130"
wrappers=$(ls "$rtl_dir"/sky130/*.sv 2>/dev/null)
common=$(ls "$rtl_dir"/*.sv 2>/dev/null)
[ -n "$wrappers" ] || fail "no wrappers in $rtl_dir/sky130"
[ -n "$common" ] || fail "no RTL in $rtl_dir"

# the runs of sign-off's bench, one line each, with the first clock's period added last as
# sign-off adds it
runs=$(python3 -c '
import json, sys
design = json.load(open("design.json"))
args = design["bench"].get("plusargs", [])
if not args:
    sys.exit("design.json names no bench runs")
period = design["clocks"][0]["period_ns"]
print("\n".join(f"{a} +period_ns={period}" for a in args))
') || fail "cannot read the bench runs from design.json"

rm -rf "$out_dir"
mkdir -p "$out_dir"

# the wrappers' elaboration-time checks ($fatal, $error) stop the build
# every variable starts at zero (Verilator's default start, which sign-off's bench also takes):
# from a random start the RTL's asynchronous resets act only on an edge, so a reset synchronizer
# that starts low never resets the flops behind a closed clock gate, in the IHP build as in this
# one (test=ring reads nonzero reset values from some random starts)
# shellcheck disable=SC2086
timeout "$build_timeout" verilator --binary --timing --timescale 1ns/1ps --assert \
  -Wno-fatal -Wno-lint -Wno-style -Werror-USERFATAL -Werror-USERERROR \
  --top-module fwdmod_tb -o bench \
  --build-jobs 4 -MAKEFLAGS OPT_FAST=-O1 \
  -DFUNCTIONAL '-DUNIT_DELAY=#1' --Mdir "$out_dir/obj" \
  tb/fwdmod_tb.sv $wrappers $common $SKY130_BENCH_MODELS >"$out_dir/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$out_dir/obj/bench" ]; then
  grep -m 5 -E '%Error|%Warning-USER' "$out_dir/build.log"
  tail -3 "$out_dir/build.log"
  fail "the bench did not build (status $status, $out_dir/build.log)"
fi

passed=0
failed=0
index=0
while IFS= read -r run; do
  index=$((index + 1))
  log="$out_dir/run_$index.log"
  # shellcheck disable=SC2086
  # the kit's macro models print every access; those lines are left out of the log
  timeout "$run_timeout" "$out_dir/obj/bench" $run 2>&1 | grep -v -E '^ *[0-9]+ (Reading|Writing) ' >"$log"
  status=${PIPESTATUS[0]}
  if [ $status -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q '^BENCH FAIL$' "$log"; then
    passed=$((passed + 1))
    echo "pass  $run"
  else
    failed=$((failed + 1))
    echo "FAIL  $run (status $status, $log)"
    grep -m 3 -E '^ERROR|%Error|Assertion' "$log"
    [ $first_fail -eq 1 ] && break
  fi
done <<<"$runs"

total=$(wc -l <<<"$runs")
echo "sky130 bench: $passed of $total runs passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -eq "$total" ]
