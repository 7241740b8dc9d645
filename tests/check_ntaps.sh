#!/bin/bash
# Tap count elaboration check
set -u

cd "$(dirname "$0")/.."

SIM=${SIM:-tools/sim}
FIR_SRC=${FIR_SRC:-rtl/tuner/channel_fir.sv}
CLOCK_GATE_SRC=${CLOCK_GATE_SRC:-rtl/common/clock_gate.sv}
CELL_MODEL=${CELL_MODEL:-tb/cells/sg13g2_slgcp_1.sv}
OUT=${OUT:-build/unit-back/ntaps}
GUARD=channel_fir_ntaps_must_be_multiple_of_4_in_24_to_36

failures=0

fail() {
  echo "FAIL: $*"
  failures=$((failures + 1))
}

# Check the inputs
for file in "$FIR_SRC" "$CLOCK_GATE_SRC" "$CELL_MODEL" "$SIM"; do
  if [ ! -e "$file" ]; then
    echo "FAIL: $file is missing"
    exit 1
  fi
done
if ! command -v verilator >/dev/null; then
  echo "FAIL: verilator is not on PATH"
  exit 1
fi
mkdir -p "$OUT"

# Elaborate one value with one tool
elaborate() {
  local tool=$1 ntaps=$2 log="$OUT/$1-$2.log"
  if [ "$tool" = verilator ]; then
    verilator --lint-only -Wno-fatal --top-module channel_fir -GNTAPS="$ntaps" \
      "$CELL_MODEL" "$CLOCK_GATE_SRC" "$FIR_SRC" >"$log" 2>&1
  else
    "$SIM" --lint-only --top channel_fir -G NTAPS="$ntaps" \
      "$CELL_MODEL" "$CLOCK_GATE_SRC" "$FIR_SRC" >"$log" 2>&1
  fi
}

for tool in verilator sim; do
  for ntaps in 24 32 36; do
    if elaborate "$tool" "$ntaps"; then
      echo "ok: $tool accepts NTAPS=$ntaps"
    else
      fail "$tool refuses the legal NTAPS=$ntaps (see $OUT/$tool-$ntaps.log)"
    fi
  done

  # Refused values must be refused by the guard, not by some other error
  for ntaps in 30 40 20; do
    if elaborate "$tool" "$ntaps"; then
      fail "$tool accepts the illegal NTAPS=$ntaps"
    elif grep -q "$GUARD" "$OUT/$tool-$ntaps.log"; then
      echo "ok: $tool stops at NTAPS=$ntaps"
    else
      fail "$tool stops at NTAPS=$ntaps, but not at the tap count check (see $OUT/$tool-$ntaps.log)"
    fi
  done
done

if [ "$failures" -ne 0 ]; then
  echo "FAIL: check_ntaps, $failures problems"
  exit 1
fi
echo "PASS: check_ntaps"
