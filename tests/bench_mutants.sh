#!/bin/bash
# Top-level bench against mutants of a copy of the RTL
set -u

cd "$(dirname "$0")/.."

SIM=${SIM:-tools/sim}
OUT=${OUT:-build/bench/mutants}
CASES=${CASES:-tests/cases/bench_mutants.txt}
SRAM_MODELS=${SRAM_MODELS:-${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog}
CELLS="tb/cells/sg13g2_slgcp_1.sv $SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $SRAM_MODELS/RM_IHPSG13_1P_1024x32_c2_bm_bist.v $SRAM_MODELS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $SRAM_MODELS/RM_IHPSG13_2P_256x32_c2_bm_bist.v"

count=0
failures=0

fail() {
  echo "bench-mutants: FAIL $*"
  failures=$((failures + 1))
}

trim() {
  echo "$1" | sed 's/^ *//; s/ *$//'
}

# Check the inputs
for file in $CELLS "$CASES" "$SIM" tb/ddc_tb.sv; do
  if [ ! -e "$file" ]; then
    echo "bench-mutants: FAIL $file is missing"
    exit 1
  fi
done
rm -rf "$OUT"
mkdir -p "$OUT"

# Run one bench run on an RTL folder: root, run, log
run_bench() {
  local root=$1 run=$2 log=$3
  "$SIM" -I"$root/tuner" -DFUNCTIONAL $CELLS "$root"/common/*.sv "$root"/tuner/*.sv "$root"/top/*.sv \
    tb/ddc_tb.sv --top ddc_tb +test="$run" +period_ns=9.765625 > "$log" 2>&1 < /dev/null
}

# Last line of the bench itself, without the simulator's own lines
verdict() {
  grep -v '^\s*$' "$1" | grep -v '^poppy: ' | tail -n 1
}

# Every run of the list must pass on the RTL as it is
for run in $(grep -v '^#' "$CASES" | grep -v '^\s*$' | cut -d '|' -f 2 | sort -u); do
  log=$OUT/rtl_$run.log
  run_bench rtl "$run" "$log"
  if [ "$(verdict "$log")" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "bench-mutants: run $run passes on rtl/"
  else
    echo "bench-mutants: FAIL run $run does not pass on rtl/ (see $log)"
    exit 1
  fi
done

while IFS='|' read -r name run scene pattern file line edit instance; do
  case "$name" in \#*|"") continue ;; esac
  name=$(trim "$name"); run=$(trim "$run"); scene=$(trim "$scene"); pattern=$(trim "$pattern")
  file=$(trim "$file"); line=$(trim "$line"); edit=$(trim "$edit"); instance=$(trim "${instance:-}")
  count=$((count + 1))

  # Copy the RTL and apply the edit
  root=$OUT/$name/rtl
  mkdir -p "$OUT/$name"
  cp -r rtl "$root"
  copy=$root/${file#rtl/}
  if [ ! -f "$file" ] || [ "$copy" = "$root/$file" ]; then
    fail "$name: $file is not a file under rtl/"
    continue
  fi
  if ! sed "${line}${edit}" "$file" > "$copy" || cmp -s "$copy" "$file"; then
    fail "$name: the edit changed nothing at line $line of $file"
    continue
  fi

  # Limit the edit to one instance
  if [ -n "$instance" ]; then
    if ! sed -n "${line}p" "$copy" | grep -q mutant_here; then
      fail "$name: an instance is given, but the edit does not use mutant_here"
      continue
    fi
    sed -i "0,/^);\$/s//);\n\n  bit mutant_here;\n  initial mutant_here = \$sformatf(\"%m\") == \"$instance\";/" "$copy"
    grep -q '^  initial mutant_here' "$copy" || { fail "$name: no port list end in $file"; continue; }
  fi
  diff "$file" "$copy" > "$OUT/$name.diff"

  # Run the bench and find the first failure, which must come in the given scene
  log=$OUT/$name.log
  run_bench "$root" "$run" "$log"
  if ! grep -q '^bench: test ' "$log"; then
    fail "$name: the bench did not start (see $log)"
    continue
  fi
  if [ "$(verdict "$log")" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    fail "$name passed run $run"
    continue
  fi
  ahead=$(awk -v scene="bench: scene $scene," 'index($0, scene) == 1 { exit } /^BENCH FAIL/ { print; exit }' "$log")
  first=$(awk -v scene="bench: scene $scene," 'index($0, scene) == 1 { found = 1 } found && /^BENCH FAIL/ { print; exit }' "$log")
  if [ -n "$ahead" ]; then
    fail "$name failed ahead of scene $scene: $ahead"
  elif [ -z "$first" ]; then
    fail "$name: no failure in scene $scene (see $log)"
  elif ! echo "$first" | grep -Eq "$pattern"; then
    fail "$name failed in scene $scene, but not as expected ($pattern): $first"
  else
    echo "bench-mutants: caught $name in $scene: $(echo "$first" | cut -c 12-100)"
  fi
done < "$CASES"

if [ "$count" -eq 0 ]; then
  echo "bench-mutants: FAIL no mutants in $CASES"
  exit 1
fi
echo "bench-mutants: $((count - failures)) of $count caught"
[ "$failures" -eq 0 ]
