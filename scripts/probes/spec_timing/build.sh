#!/bin/bash
# Usage: scripts/probes/spec_timing/build.sh <scratch folder>, from the project root; then run
# <scratch folder>/probe +test=NAME +seed=N, NAME one of xfer, busy, rdata, corerst, corerst_fine, corerst_after,
# held_ctrl, held_cut, held_stop, held_reg_cut, short, sym_empty, sym_start, sym_full; agg_xfer.py sums xfer logs
set -euo pipefail
out=$(realpath -m "$1")
root=$(pwd)
mkdir -p "$out"
S=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
C=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
cd "$out"
verilator --binary --timing -Wno-fatal -j 4 --top-module probe_tb -DFUNCTIONAL -I"$root/scripts/probes/spec_timing" \
  --Mdir obj_probe -o "$out/probe" \
  "$root"/rtl/ihp/*.sv "$root"/rtl/*.sv \
  $S/RM_IHPSG13_2P_512x32_c2_bm_bist.v $S/RM_IHPSG13_2P_256x32_c2_bm_bist.v $S/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $S/RM_IHPSG13_1P_256x48_c2_bm_bist.v $S/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $S/RM_IHPSG13_1P_core_behavioral_bm_bist.v $C/sg13g2_udp.v $C/sg13g2_stdcell.v \
  "$root/scripts/probes/spec_timing/probe_tb.sv"
