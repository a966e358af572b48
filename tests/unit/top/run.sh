#!/bin/sh
# top-level smoke test: LANE=standin or LANE=rtl, by default rtl once the lane lints on its own
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/top
build=${BUILD:-$root/build/unit_top}
jobs=${JOBS:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

sram_models="$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

mkdir -p "$build"

# the lane RTL is used once it lints on its own
if [ -z "${LANE:-}" ]; then
  if [ -f "$root/rtl/lane/prach_lane.sv" ] && verilator --lint-only -Wall -Wno-UNUSEDPARAM +define+FUNCTIONAL --top-module prach_lane \
      $here/smoke.vlt $root/rtl/prach_pkg.sv $root/rtl/common/*.sv $root/rtl/lane/*.sv $here/cells.v $sram_models \
      > "$build/lane_lint.log" 2>&1; then
    LANE=rtl
  else
    LANE=standin
    echo "rtl/lane missing or not lint-clean (see $build/lane_lint.log), using the stand-in"
  fi
fi

case $LANE in
  standin)
    lane_files="$here/lane_standin.sv"
    defines="+define+STANDIN"
    ;;
  rtl)
    lane_files=$(ls "$root"/rtl/lane/*.sv)
    defines=""
    ;;
  *)
    echo "LANE must be standin or rtl" >&2
    exit 1
    ;;
esac

sources="$root/rtl/prach_pkg.sv $here/standin_pkg.sv $root/rtl/common/*.sv $root/rtl/top/*.sv $lane_files $here/cells.v
  $sram_models $here/top_smoke_tb.sv"

echo "lint of prach_top with LANE=$LANE"
verilator --lint-only -Wall --timing --timescale 1ps/1ps +define+FUNCTIONAL $defines \
  --top-module prach_top $here/smoke.vlt $sources

echo "build"
verilator --binary -Wall --timing --assert --timescale 1ps/1ps -O2 +define+FUNCTIONAL $defines \
  --top-module top_smoke_tb -j "$jobs" --Mdir "$build/obj_$LANE" -o smoke \
  $here/smoke.vlt $sources > "$build/build_$LANE.log"

echo "run"
"$build/obj_$LANE/smoke" | tee "$build/smoke_$LANE.log"
grep -q "^SMOKE PASS" "$build/smoke_$LANE.log"
