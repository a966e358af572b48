#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/netlist_mbist.sh [--lane NETLIST_OR_ODB] [--top NETLIST_OR_ODB] [--fault BIT]"
lane=build/signoff/prach_lane/layout/final.v
top=build/signoff/prach_top/layout/final.v
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --lane)
      lane=${2:?$usage}
      shift 2
      ;;
    --top)
      top=${2:?$usage}
      shift 2
      ;;
    --fault)
      plusargs+=("+fault=${2:?$usage}")
      shift 2
      ;;
    *)
      echo "$usage"
      exit 2
      ;;
  esac
done

out=build/checks/netlist_mbist
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
models=(
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

fail() {
  echo "NETLIST MBIST FAIL: $*"
  exit 1
}

for tool in verilator yosys openroad timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$lane" "$top" "$cells" "${models[@]}" tb/cells/sg13g2_slgcp_1.v; do
  [ -f "$file" ] || fail "missing $file"
done
rm -rf "$out"
mkdir -p "$out"

# a database gives its netlist first
netlist() {
  local source=$1 name=$2
  if [ "${source##*.}" != odb ]; then
    echo "$source"
    return
  fi
  printf 'read_db %s\nwrite_verilog %s\n' "$source" "$out/$name.v" > "$out/$name.tcl"
  openroad -exit -no_init -no_splash -threads 1 "$out/$name.tcl" > "$out/$name.log" 2>&1 || return 1
  echo "$out/$name.v"
}
lane_netlist=$(netlist "$lane" lane) || fail "writing the netlist of $lane, see $out/lane.log"
top_netlist=$(netlist "$top" top) || fail "writing the netlist of $top, see $out/top.log"

# cells from the typical Liberty, and the bench model of the clock gate, which the Liberty gives no function
yosys -q -p "read_liberty -ignore_miss_func $cells; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || fail "cell models, see $out/cells.log"

# flops start at random values, so that nothing rests on a zero start
timeout 3600 verilator --binary --timing -j 4 --build-jobs 4 --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL --top-module netlist_mbist_tb \
  -Mdir "$out/obj" tests/netlist_mbist/netlist_mbist_tb.sv "$top_netlist" "$lane_netlist" \
  "$out/cells.v" tb/cells/sg13g2_slgcp_1.v "${models[@]}" > "$out/build.log" 2>&1 \
  || fail "bench build, see $out/build.log"

log=$out/run.log
timeout 1800 "$out/obj/Vnetlist_mbist_tb" +verilator+rand+reset+2 +verilator+seed+7 "${plusargs[@]}" > "$log" 2>&1
status=$?
grep -v '^- \|^FIGURE \|^NETLIST MBIST \|^$' "$log"
sed -n 's/^FIGURE clean_cycles /FIGURE netlist_mbist_cycles /p' "$log"
[ $status -eq 0 ] || fail "simulation ended with status $status, see $log"
grep -q '^FAIL ' "$log" && fail "$(grep -c '^FAIL ' "$log") failed checks"
[ "$(grep '^NETLIST MBIST ' "$log")" = "NETLIST MBIST PASS" ] || fail "no result, see $log"
echo "NETLIST MBIST PASS"
