#!/bin/bash
# Runs the workload and aligned bench runs with PEAKS at both ends of its range.
set -euo pipefail
cd "$(dirname "$0")/.."

jobs=${JOBS:-4}
bound=2450
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
failed=0

for peaks in 2 8; do
  dir=build/peaks/$peaks
  rm -rf "$dir"
  mkdir -p "$dir"

  # design copy with the package constant changed
  cp -r rtl "$dir/rtl"
  sed -i -E "s/(localparam int PEAKS = )[0-9]+;/\1$peaks;/" "$dir/rtl/prach_pkg.sv"
  if ! grep -q "localparam int PEAKS = $peaks;" "$dir/rtl/prach_pkg.sv"; then
    echo "PEAKS $peaks: cannot set the constant in prach_pkg.sv"
    exit 1
  fi

  python3 model/gen_cases.py --peaks "$peaks" --out "$dir/cases" > "$dir/gen_cases.log"

  # the design file's RTL list, taken from the copy
  mapfile -t sources < <(python3 - "$dir" <<'EOF'
import glob, json, sys
design = json.load(open("designs/prach_top.json"))
for pattern in design["files"]:
    for name in sorted(glob.glob(pattern)):
        print(sys.argv[1] + "/" + name if name.startswith("rtl/") else name)
for pattern in design["bench"]["files"]:
    for name in sorted(glob.glob(pattern)):
        print(name)
EOF
)

  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -j "$jobs" --build-jobs "$jobs" +define+FUNCTIONAL --top-module prach_top_tb -Mdir "$dir/obj" \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    tb/cells/*.v "${sources[@]}" > "$dir/build.log" 2>&1 || {
      echo "PEAKS $peaks: bench build failed, see $dir/build.log"
      exit 1
    }

  for test in workload aligned; do
    log=$dir/$test.log
    "$dir/obj/Vprach_top_tb" "+test=$test" "+cases=$dir/cases" +period_ns=8.70 > "$log" 2>&1 || true
    last=$(grep -v '^- \|^$' "$log" | tail -n 1)
    if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
      echo "PEAKS $peaks $test: FAIL ($(grep -E '^[0-9]+: |%Error' "$log" | grep -v 'stream done' | tail -n 1))"
      failed=1
    else
      echo "PEAKS $peaks $test: PASS"
    fi
  done

  cycles=$(sed -n 's/^FIGURE segment_cycles //p' "$dir/workload.log")
  overruns=$(sed -n 's/^FIGURE overruns //p' "$dir/workload.log")
  echo "FIGURE peaks_${peaks}_segment_cycles ${cycles:-none}"
  echo "FIGURE peaks_${peaks}_overruns ${overruns:-none}"
  if [ -z "$cycles" ] || [ "$cycles" -gt "$bound" ]; then
    echo "PEAKS $peaks: segment cycles ${cycles:-none} against the bound of $bound"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "PEAKS RANGE FAIL"
  exit 1
fi
echo "PEAKS RANGE PASS"
