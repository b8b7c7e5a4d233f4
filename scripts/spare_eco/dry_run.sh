#!/bin/bash
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: SPARE_ECO_SCRATCH=FOLDER $0 BASE_ODB" >&2
  exit 2
fi
base=$(realpath -e "$1")
scratch=${SPARE_ECO_SCRATCH:?SPARE_ECO_SCRATCH must name a scratch folder}
threads=${SPARE_ECO_THREADS:-4}
here=$(cd "$(dirname "$0")" && pwd)
repo=$(git -C "$here" rev-parse --show-toplevel)

# scratch copy with a build folder of its own
mkdir -p "$scratch"
scratch=$(realpath "$scratch")
clone=$scratch/main
work=$scratch/build
rm -rf "$clone" "$work" "$scratch/signoff"
git clone --quiet "$repo" "$clone"
mkdir -p "$work" "$scratch/signoff"
export SPARE_WORK=$work
echo "dry run: base $base, scratch $scratch, clone of $repo at $(git -C "$clone" rev-parse --short HEAD)"

failed=""
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$work/$name.log" 2>&1; then
    echo "dry run: $name passed in $((SECONDS - start)) s"
  else
    echo "dry run: $name FAILED in $((SECONDS - start)) s (log $work/$name.log)"
    tail -5 "$work/$name.log"
    failed="$failed $name"
    return 1
  fi
}

# connection of the spares
# route and splice run in processes of their own, and none of them extracts, since the router stops on
# wires that the extractor rewrote (DRT-1010)
SPARE_BASE_ODB=$base step connect openroad -no_splash -threads "$threads" -exit "$here/connect.tcl"
grep '^connect:' "$work/connect.log" || true
step route openroad -no_splash -threads "$threads" -exit "$here/route.tcl"
grep '^route:' "$work/route.log" || true
grep 'DRT-0199' "$work/route.log" | tail -1 || true
step splice openroad -no_splash -threads "$threads" -exit "$here/splice.tcl"
grep '^splice:' "$work/splice.log" || true

# geometry against the base
SPARE_BASE_ODB=$base SPARE_PATCHED_ODB=$work/patched.odb SPARE_CHANGED_NETS=$work/changed_nets.txt \
  step compare openroad -no_splash -threads "$threads" -exit "$here/compare.tcl" || true
grep -E '^(compare|FAIL)' "$work/compare.log" || true

# frozen check on the patched database
config=$scratch/signoff/spare_eco.toml
sed -e "s|^odb = .*|odb = \"$work/patched.odb\"|" "$clone/signoff/fwdmod.toml" > "$config"
cat >> "$config" <<EOF

# metal-only change of the spare cells on the base
[frozen]
start = "$base"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "spare cells are connected in the metal and via layers alone, so the base layers, pins and outline stay as in the base"
EOF
grep -q "^odb = \"$work/patched.odb\"" "$config" || { echo "dry run: odb line not replaced in $config" >&2; exit 1; }
pushd "$clone" > /dev/null
step frozen signoff run "$config" --only frozen --out "$scratch/signoff/frozen" || true
popd > /dev/null
tail -3 "$work/frozen.log" || true
report=$scratch/signoff/frozen/report.json
if [ -f "$report" ]; then
  python3 "$here/frozen_summary.py" "$report" || failed="$failed frozen-report"
else
  echo "dry run: no report.json from the frozen check"
  failed="$failed frozen-report"
fi

# routing rules and antennas of the patched database
pushd "$clone" > /dev/null
step layout signoff run "$config" --only routing,antenna --out "$scratch/signoff/layout" || true
popd > /dev/null
grep -E '^(PASS|FAIL|ERROR) |^ +(fail|error|note) ' "$work/layout.log" || true

# stream and decks, when asked for
# the patched database goes in as 6_1_fill.odb of a flow variant of its own, so that the stock final report
# and stream run on it unchanged
if [ "${SPARE_ECO_DECKS:-0}" = 1 ]; then
  variant=$clone/build/ihp/results/ihp-sg13g2/fwdmod/spare
  mkdir -p "$variant"
  cp "$work/patched.odb" "$variant/6_1_fill.odb"
  if cp "${base%.odb}.sdc" "$variant/6_1_fill.sdc"; then
    pushd "$clone" > /dev/null
    step gds make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG=flow/config.mk WORK_HOME=build/ihp FLOW_VARIANT=spare \
      NUM_CORES="$threads" do-6_report do-gds || true
    sed -e "s|^gds = .*|gds = \"$variant/6_final.gds\"|" "$config" > "$scratch/signoff/spare_eco_decks.toml"
    step decks signoff run "$scratch/signoff/spare_eco_decks.toml" --only drc,lvs --out "$scratch/signoff/decks" || true
    popd > /dev/null
    grep -E '^(PASS|FAIL|ERROR) |^ +(fail|error|note) ' "$work/decks.log" || true
  else
    echo "dry run: no constraints beside the base (${base%.odb}.sdc)"
    failed="$failed gds"
  fi
else
  echo "dry run: stream, DRC and LVS not run (SPARE_ECO_DECKS=1 runs them)"
fi

if [ -n "$failed" ]; then
  echo "dry run: FAILED:$failed ($SECONDS s)"
  exit 1
fi
echo "dry run: PASS ($SECONDS s)"
