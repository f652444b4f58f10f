#!/bin/bash
# The holds bench on a patched copy of the RTL.
#   run.sh build FOLDER PATCH...   copies and patches the RTL into FOLDER/source and builds FOLDER/obj/holds
#   run.sh run FOLDER              runs it, prints the table and fails unless every bounded row holds
set -euo pipefail
mode=$1
out=$2
shift 2

if [ "$mode" = build ]; then
  srams=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  rm -rf "$out"
  mkdir -p "$out"
  eco/bist/source.sh "$out/source" "$@" > "$out/source.log"
  rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$out/source/design.json")
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -DFUNCTIONAL \
    --top-module cbe_holds_tb --Mdir "$out/obj" -o holds \
    $rtl $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v $srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $srams/RM_IHPSG13_1P_512x16_c2_bm_bist.v scripts/writeback/kit_cells.sv scripts/holds/cbe_holds_tb.sv \
    > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
  exit 0
fi

# The log of an earlier run must not stand in for this one.
rm -f "$out/holds.log"
timeout 600 "$out/obj/holds" ${HOLDS_ARGS:-} > "$out/holds.log" 2>&1 || true
grep -v '^# ' "$out/holds.log"
grep -q '^HOLDS PASS$' "$out/holds.log"
