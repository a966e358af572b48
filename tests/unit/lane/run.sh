#!/bin/bash
# usage: tests/unit/lane/run.sh [--standin] [--peaks N] [--vectors DIR]
set -euo pipefail
cd "$(dirname "$0")/../../.."

engine=real
peaks=""
vectors=""
jobs=${JOBS:-4}

while [ $# -gt 0 ]; do
  case "$1" in
    --standin) engine=standin; shift ;;
    --peaks) peaks=$2; shift 2 ;;
    --vectors) vectors=$2; shift 2 ;;
    *) echo "unknown argument: $1"; exit 2 ;;
  esac
done

build=build/unit_lane/${engine}_peaks${peaks:-default}
mkdir -p "$build"

sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  [ -f "$file" ] || { echo "missing SRAM model: $file"; exit 1; }
done

# the committed vectors are for the package's PEAKS, other values are generated here
default_peaks=$(sed -n 's/.*localparam int PEAKS = \([0-9]*\);.*/\1/p' rtl/prach_pkg.sv)
if [ -z "$vectors" ]; then
  if [ -z "$peaks" ] || [ "$peaks" = "$default_peaks" ]; then
    vectors=tests/cases/lane_vectors
  else
    vectors=$build/lane_vectors
    rm -rf "$vectors"
    python3 -c "import sys; from pathlib import Path; sys.path.insert(0, 'model'); import gen_cases; \
gen_cases.write_lane_vectors(Path('$vectors'), $peaks)"
  fi
fi
[ -f "$vectors/segments.hex" ] || { echo "missing lane vectors: $vectors"; exit 1; }

injected=$build/injected
rm -rf "$injected"
python3 tests/unit/lane/picker_cases.py --peaks "${peaks:-$default_peaks}" --out "$injected"

sources=(rtl/prach_pkg.sv rtl/common/*.sv rtl/lane/prach_ingest.sv rtl/lane/prach_accumulate.sv
         rtl/lane/prach_picker.sv rtl/lane/prach_lane.sv tests/unit/lane/sg13g2_slgcp_1.sv)
defines=(+define+FUNCTIONAL)
if [ "$engine" = standin ]; then
  sources+=(tests/unit/lane/prach_engine_standin.sv)
  defines+=(+define+ENGINE_STANDIN)
else
  sources+=(rtl/lane/prach_engine*.sv)
fi
parameters=()
if [ -n "$peaks" ]; then
  parameters+=(-GPEAKS="$peaks")
fi

verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  --top-module prach_lane_tb --Mdir "$build/obj" -o sim \
  "${defines[@]}" "${parameters[@]}" \
  "${sources[@]}" tests/unit/lane/prach_lane_tb.sv \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$build/verilator.log" 2>&1 || { tail -40 "$build/verilator.log"; exit 1; }

"$build/obj/sim" +vectors="$vectors" +injected="$injected" | tee "$build/sim.log"
grep -q "^lane unit test: 1 passed, 0 failed" "$build/sim.log"
