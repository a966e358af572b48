#!/bin/bash
# usage: tests/unit/engine/run.sh [--vectors DIR] [--icarus]
set -euo pipefail
cd "$(dirname "$0")/../../.."

vectors=tests/cases/lane_vectors
icarus=no
jobs=${JOBS:-4}

while [ $# -gt 0 ]; do
  case "$1" in
    --vectors) vectors=$2; shift 2 ;;
    --icarus) icarus=yes; shift ;;
    *) echo "unknown argument: $1"; exit 2 ;;
  esac
done

build=build/unit_engine
mkdir -p "$build"
vectors=$(realpath "$vectors")
[ -f "$vectors/seg09/pass7.hex" ] || { echo "missing lane vectors: $vectors"; exit 1; }

sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for file in "${models[@]}"; do
  [ -f "$file" ] || { echo "missing SRAM model: $file"; exit 1; }
done

# lint
verilator --lint-only -Wall --top-module prach_engine tests/unit/engine/engine.vlt \
  rtl/common/prach_clock_gate.sv tests/unit/engine/sg13g2_slgcp_1.v rtl/lane/prach_engine*.sv \
  > "$build/lint.log" 2>&1 || { cat "$build/lint.log"; exit 1; }

# schedule: vector segment, idle cycles before the start, clear after this many cycles
plan=(
  0 0 0
  1 0 0
  2 0 0
  3 5 0
  4 0 1100
  4 0 0
  5 0 0
  6 0 100
  6 3 0
  7 0 0
  8 17 0
  9 0 0
  8 0 2310
  9 1 0
)
{
  printf '%08x\n' $(( ${#plan[@]} / 3 ))
  printf '%08x\n' "${plan[@]}"
} > "$build/plan.hex"

# build the bench on one copy of the engine and run it
run_bench() {
  local name=$1
  local rtl=$2
  local folder=$build/$name
  mkdir -p "$folder"
  cp "$build/plan.hex" "$folder/plan.hex"
  verilator --binary --timing --assert -j "$jobs" +define+FUNCTIONAL \
    --top-module engine_tb --Mdir "$folder/obj" -o sim \
    tests/unit/engine/engine.vlt tests/unit/engine/sg13g2_slgcp_1.v "${models[@]}" \
    rtl/common/prach_clock_gate.sv rtl/common/prach_bist_collar.sv rtl/common/prach_sram_2p256x32.sv \
    "$rtl"/prach_engine*.sv tests/unit/engine/engine_tb.sv \
    > "$folder/verilator.log" 2>&1 || { tail -40 "$folder/verilator.log"; exit 1; }
  (cd "$folder" && ./obj/sim +vectors="$vectors" > sim.log 2>&1) || true
}

# copy of the engine with edits given as (text, sed pattern, replacement), each of which must be found
mutant() {
  local name=$1
  local file=$2
  shift 2
  local folder=$build/$name/rtl
  rm -rf "$folder"
  mkdir -p "$folder"
  cp rtl/lane/prach_engine*.sv "$folder"/
  while [ $# -gt 0 ]; do
    local count
    count=$(grep -cF -- "$1" "$folder/$file" || true)
    [ "$count" -ge 1 ] || { echo "mutant $name: '$1' not found in $file"; exit 1; }
    sed -i "s/$2/$3/g" "$folder/$file"
    shift 3
  done
}

status=0

run_bench engine rtl/lane
grep -E "^RUN|^ENGINE|^  run|Error|Assertion" "$build/engine/sim.log" || true
if ! grep -q "^ENGINE UNIT PASS" "$build/engine/sim.log"; then
  echo "engine unit test failed, see $build/engine/sim.log"
  status=1
fi

# 28 more stages before the write (L = 40) must trip the pending-write assertion
mutant hazard prach_engine.sv \
  "logic [8:1] valid_pipe;" 'logic \[8:1\] valid_pipe;' 'logic [36:1] valid_pipe;' \
  "valid_pipe[7:1]" 'valid_pipe\[7:1\]' 'valid_pipe[35:1]' \
  "valid_pipe[8]" 'valid_pipe\[8\]' 'valid_pipe[36]'
run_bench hazard "$build/hazard/rtl"
if grep -q "before its pending write" "$build/hazard/sim.log"; then
  echo "hazard mutant: $(grep -m1 "before its pending write" "$build/hazard/sim.log")"
else
  echo "hazard mutant: the pending-write assertion did not fire"
  status=1
fi

# bins outside the preamble left unzeroed must fail the comparison
mutant zero_bins prach_engine_butterfly.sv \
  "assign z = scale_zero ?" 'assign z = scale_zero ?' "assign z = 1'b0 ?"
run_bench zero_bins "$build/zero_bins/rtl"
if grep -q "^ENGINE UNIT FAIL" "$build/zero_bins/sim.log" && ! grep -q "^ENGINE UNIT PASS" "$build/zero_bins/sim.log"; then
  echo "zero-bin mutant: $(grep -m1 "pass 4 address" "$build/zero_bins/sim.log" || grep -m1 "FAIL" "$build/zero_bins/sim.log")"
else
  echo "zero-bin mutant: the bench did not fail"
  status=1
fi

# the same runs four-state, where an unknown control or data word fails
if [ $icarus = yes ]; then
  folder=$build/icarus
  mkdir -p "$folder"
  cp "$build/plan.hex" "$folder/plan.hex"
  iverilog -g2012 -DFUNCTIONAL -s engine_tb -o "$folder/sim.vvp" \
    tests/unit/engine/sg13g2_slgcp_1.v "${models[@]}" \
    rtl/common/prach_clock_gate.sv rtl/common/prach_bist_collar.sv rtl/common/prach_sram_2p256x32.sv \
    rtl/lane/prach_engine*.sv tests/unit/engine/engine_tb.sv \
    > "$folder/iverilog.log" 2>&1 || { tail -40 "$folder/iverilog.log"; exit 1; }
  (cd "$folder" && vvp -n sim.vvp +vectors="$vectors" > sim.log 2>&1) || true
  if grep -q "^ENGINE UNIT PASS" "$folder/sim.log"; then
    echo "four-state run: $(grep "^ENGINE UNIT" "$folder/sim.log")"
  else
    grep -E "^RUN|^ENGINE|^  run" "$folder/sim.log" | head -20 || true
    echo "four-state run failed, see $folder/sim.log"
    status=1
  fi
fi

if [ $status -eq 0 ]; then
  echo "engine unit test: PASS"
else
  echo "engine unit test: FAIL"
fi
exit $status
