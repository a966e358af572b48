#!/bin/bash
# Runs every bench run of both levels' RTL from many start states: every flop and memory word
# at 0, at 1, and at random values from each seed (Verilator, two-state). The sign-off gate-level
# run tries three seeds and all ones; this covers more, in RTL, so that a reset that misses a flop
# or a bench that leaves an input over a reset shows up before layout.
#   scripts/start_states.sh [--seeds N] [--level lane|top|both] [--bench FILE]
# --bench replaces the level's bench file (one level only), to see the check fail on a bench.
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/start_states.sh [--seeds N] [--level lane|top|both] [--bench FILE]"
seeds=8
level=both
bench=""
while [ $# -gt 0 ]; do
  case $1 in
    --seeds) seeds=${2:?$usage}; shift 2 ;;
    --level) level=${2:?$usage}; shift 2 ;;
    --bench) bench=${2:?$usage}; shift 2 ;;
    *) echo "$usage"; exit 2 ;;
  esac
done
case $level in lane) levels=(lane) ;; top) levels=(top) ;; both) levels=(lane top) ;; *) echo "$usage"; exit 2 ;; esac
if [ -n "$bench" ] && [ "$level" = both ]; then echo "--bench needs --level lane or top"; exit 2; fi

jobs=${JOBS:-4}
out=build/checks/start_states
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "START STATES FAIL: $*"
  exit 1
}

for tool in verilator python3 timeout xargs; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ "$seeds" -ge 1 ] 2>/dev/null || fail "--seeds must be a positive count"
rm -rf "$out"
mkdir -p "$out"

failed=0
for lvl in "${levels[@]}"; do
  dir=$out/$lvl
  mkdir -p "$dir"
  # the design file's RTL, bench and bench runs
  python3 - "designs/prach_$lvl.json" "$bench" > "$dir/design.txt" <<'EOF' || fail "cannot read designs/prach_$lvl.json"
import glob, json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print("top", bench["top"])
for pattern in design["files"]:
    for name in sorted(glob.glob(pattern)):
        print("file", name)
if sys.argv[2]:
    print("file", sys.argv[2])
else:
    for pattern in bench["files"]:
        for name in sorted(glob.glob(pattern)):
            print("file", name)
for plusarg in bench["plusargs"]:
    print("run", plusarg)
if not bench["plusargs"]:
    sys.exit("no bench runs")
EOF
  top=$(sed -n 's/^top //p' "$dir/design.txt")
  mapfile -t sources < <(sed -n 's/^file //p' "$dir/design.txt")
  mapfile -t runs < <(sed -n 's/^run //p' "$dir/design.txt")
  [ -n "$top" ] && [ ${#sources[@]} -gt 0 ] && [ ${#runs[@]} -gt 0 ] || fail "$lvl: empty design file"

  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --x-initial unique --x-assign unique \
    -j "$jobs" --build-jobs "$jobs" +define+FUNCTIONAL --top-module "$top" -Mdir "$dir/obj" -o bench \
    "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    tb/cells/*.v "${sources[@]}" > "$dir/build.log" 2>&1 || fail "$lvl: bench build, see $dir/build.log"
  [ -x "$dir/obj/bench" ] || fail "$lvl: no bench binary"

  # one line a run: plusarg, start-state name, reset value plusargs
  : > "$dir/list.txt"
  for run in "${runs[@]}"; do
    echo "$run zeros +verilator+rand+reset+0" >> "$dir/list.txt"
    echo "$run ones +verilator+rand+reset+1" >> "$dir/list.txt"
    for seed in $(seq 1 "$seeds"); do
      echo "$run seed$seed +verilator+rand+reset+2 +verilator+seed+$seed" >> "$dir/list.txt"
    done
  done
  export dir
  xargs -P "$jobs" -L 1 sh -c '
    log="$dir/${0#+test=}.$1.log"
    timeout 1200 "$dir/obj/bench" "$0" "$2" ${3:-} > "$log" 2>&1
    echo "$? $0 $1" >> "$dir/status.txt"' < "$dir/list.txt"

  total=$(wc -l < "$dir/list.txt")
  passed=0
  while read -r run state _; do
    log="$dir/${run#+test=}.$state.log"
    last=$( [ -f "$log" ] && grep -v '^- \|^$\|^SIGNOFF' "$log" | tail -n 1 )
    if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
      passed=$((passed + 1))
    else
      echo "$lvl $run $state: FAIL ($( [ -f "$log" ] && grep -E '^[0-9]+: |%Error' "$log" | tail -n 1 ))"
      failed=1
    fi
  done < "$dir/list.txt"
  echo "$lvl: $passed of $total runs pass (${#runs[@]} bench runs x zeros, ones and $seeds seeds)"
done

[ "$failed" -eq 0 ] || fail "see $out"
echo "START STATES PASS"
