#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/x_after_reset.sh [--force-x HIERARCHICAL.SIGNAL]"
force=""
while [ $# -gt 0 ]; do
  case $1 in
    --force-x)
      force=${2:?$usage}
      shift 2
      ;;
    *)
      echo "$usage"
      exit 2
      ;;
  esac
done

out=build/checks/xcheck
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

fail() {
  echo "X AFTER RESET FAIL: $*"
  exit 1
}

for tool in iverilog vvp yosys python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$cells" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  [ -f "$file" ] || fail "missing $file"
done
rm -rf "$out"
mkdir -p "$out"

# the design's own file list, in its order
mapfile -t sources < <(python3 - <<'EOF'
import glob, json
for pattern in json.load(open("designs/prach_top.json"))["files"]:
    for name in sorted(glob.glob(pattern)):
        print(name)
EOF
)
[ ${#sources[@]} -gt 0 ] || fail "no RTL files in designs/prach_top.json"

# Icarus 13 cannot elaborate the orderer's variable indices into multi-dimensional packed arrays.
# Yosys turns that one module into plain Verilog, and every other module is simulated as written.
kept=()
for file in "${sources[@]}"; do
  [ "$(basename "$file")" = prach_orderer.sv ] || kept+=("$file")
done
[ ${#kept[@]} -eq $((${#sources[@]} - 1)) ] || fail "rtl/top/prach_orderer.sv is not in the design's files"
yosys -q -l "$out/orderer.log" -p "read_liberty -lib $cells; \
  read_slang ${sources[*]} --top prach_orderer --ignore-assertions; \
  hierarchy -top prach_orderer; proc; bwmuxmap; opt_clean; \
  write_verilog -noattr -selected $out/prach_orderer.v" > /dev/null 2>&1 \
  || fail "converting prach_orderer, see $out/orderer.log"

defines=(-DFUNCTIONAL)
if [ -n "$force" ]; then
  defines+=("-DFORCE_X=$force")
  echo "forcing $force to x after the reset"
fi

iverilog -g2012 "${defines[@]}" -s xcheck_tb -o "$out/xcheck.vvp" \
  tests/xcheck/xcheck_tb.sv "${kept[@]}" "$out/prach_orderer.v" tb/cells/*.v \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$out/build.log" 2>&1 \
  || fail "bench build, see $out/build.log"

# first with the macros as the models start (unknown), then cleared to 0
failed=0
for contents in unknown known; do
  log=$out/$contents.log
  plusargs=()
  [ "$contents" = known ] && plusargs=(+known)
  timeout 600 vvp -n "$out/xcheck.vvp" "${plusargs[@]}" > "$log" 2>&1
  status=$?
  grep '^X ' "$log"
  if [ $status -ne 0 ]; then
    echo "SRAM contents $contents: simulation ended with status $status, see $log"
    failed=1
  elif grep -q 'Assertion\|ERROR\|error' "$log"; then
    echo "SRAM contents $contents: $(grep -m1 'Assertion\|ERROR\|error' "$log")"
    failed=1
  elif [ "$(grep '^XCHECK ' "$log")" != "XCHECK PASS" ]; then
    echo "SRAM contents $contents: $(grep '^checked ' "$log" || echo "no result, see $log")"
    failed=1
  else
    echo "SRAM contents $contents: $(grep '^checked ' "$log")"
  fi
done

[ $failed -eq 0 ] || fail "a control output is unknown after the reset"
echo "X AFTER RESET PASS"
