#!/bin/bash
# Sample bus and AGC loop latency on the layout netlists
set -uo pipefail

top_netlist=${1:-}
tuner_netlist=${2:-}
SIM=${SIM:-tools/sim}
LATENCY_BUILD=${LATENCY_BUILD:-build/netcheck/latency}
SIM_TIMEOUT=${SIM_TIMEOUT:-1800}
CELL_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
    echo "latency: $*"
    echo "LATENCY FAIL"
    exit 1
}

[ -n "$top_netlist" ] && [ -s "$top_netlist" ] || fail "top netlist '$top_netlist' is missing"
[ -n "$tuner_netlist" ] && [ -s "$tuner_netlist" ] || fail "tuner netlist '$tuner_netlist' is missing"
mkdir -p "$LATENCY_BUILD"
rm -f "$LATENCY_BUILD/probes.svh" "$LATENCY_BUILD/sim.log"

# Copy the netlists, which the layout flow may rewrite during the run
cp "$top_netlist" "$LATENCY_BUILD/ddc_top.v"
cp "$tuner_netlist" "$LATENCY_BUILD/ddc_tuner.v"
echo "latency: ddc_top from $top_netlist with the tuner from $tuner_netlist"

# Name the probed registers as synthesis named them
python3 scripts/latency_probes.py --top "$LATENCY_BUILD/ddc_top.v" --tuner "$LATENCY_BUILD/ddc_tuner.v" \
    --out "$LATENCY_BUILD/probes.svh" || fail "a probed register is not in the netlists"

# Delay flop and latch outputs by 100 ps, against races behind the clock buffers
sed -E 's/^(\s*)buf \((Q|Q_N), int_fwire_(IQ|IQN)\);/\1buf #(0.1) (\2, int_fwire_\3);/' \
    "$CELL_MODELS/sg13g2_stdcell.v" > "$LATENCY_BUILD/cells.v"
grep -q 'buf #(0.1) (Q,' "$LATENCY_BUILD/cells.v" || fail "the cell models changed, no flop output found to delay"
srams=("$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$SRAM_MODELS/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
       "$SRAM_MODELS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$SRAM_MODELS/RM_IHPSG13_2P_256x32_c2_bm_bist.v")

# Run the RTL's latency testbench on the netlists
echo "latency: simulating, log in $LATENCY_BUILD/sim.log"
timeout "$SIM_TIMEOUT" "$SIM" -nospecify "$CELL_MODELS/sg13g2_udp.v" "$LATENCY_BUILD/cells.v" "${srams[@]}" \
    "$LATENCY_BUILD/ddc_tuner.v" "$LATENCY_BUILD/ddc_top.v" "$LATENCY_BUILD/probes.svh" tests/latency_tb.sv \
    --top latency_tb 2>&1 | tee "$LATENCY_BUILD/sim.log" | grep -E --line-buffered '^(latency:|FIGURE|.*[Ee]rror)'
sim_status=${PIPESTATUS[0]}

# Judge the log
status=0
if [ "$sim_status" -ne 0 ]; then
    echo "latency: the simulator exited with $sim_status"
    status=1
fi
if [ "$(grep -v '^\s*$' "$LATENCY_BUILD/sim.log" | grep -E '^LATENCY (PASS|FAIL)' | tail -n 1)" != "LATENCY PASS" ]; then
    echo "latency: the testbench did not pass"
    status=1
fi
for figure in sample_bus agc; do
    count=$(grep -cE "^FIGURE latency_${figure}_cycles_tuner[0-3] -?[0-9]+$" "$LATENCY_BUILD/sim.log")
    if [ "$count" -ne 4 ]; then
        echo "latency: $count of 4 ${figure} figures in the log"
        status=1
    fi
done

if [ $status -eq 0 ]; then
    echo "LATENCY PASS"
else
    echo "LATENCY FAIL"
fi
exit $status
