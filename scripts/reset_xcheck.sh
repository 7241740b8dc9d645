#!/bin/bash
# Unknown control outputs after reset, on the RTL or a layout netlist
set -uo pipefail

level=${1:-}
source=${2:-}
tuner_netlist=${3:-}
SIM=${SIM:-tools/sim}
SCAN_BUILD=${SCAN_BUILD:-build/scan}
SIM_TIMEOUT=${SIM_TIMEOUT:-1800}
XCHECK_CYCLES=${XCHECK_CYCLES:-400}
CELL_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
    echo "xcheck: $*"
    echo "XCHECK FAIL"
    exit 1
}

case $level in
    tuner) define= ;;
    top) define=-DXCHECK_TOP ;;
    *) fail "usage: scripts/reset_xcheck.sh tuner|top rtl|NETLIST [TUNER_NETLIST]" ;;
esac
module=ddc_$level
[ -n "$source" ] || fail "give rtl or a netlist"

srams=("$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$SRAM_MODELS/RM_IHPSG13_1P_1024x32_c2_bm_bist.v")
if [ "$level" = top ]; then
    srams+=("$SRAM_MODELS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$SRAM_MODELS/RM_IHPSG13_2P_256x32_c2_bm_bist.v")
fi

# Sources of the RTL or of the netlist
# XCHECK_RTL_ROOT names a patched copy of rtl/, such as the ECO's.
if [ "$source" = rtl ]; then
    rtl_root=${XCHECK_RTL_ROOT:-rtl}
    work=$SCAN_BUILD/xcheck_${level}_rtl
    mkdir -p "$work"
    for folder in common tuner top; do
        ls "$rtl_root/$folder"/*.sv > /dev/null 2>&1 || fail "no RTL in $rtl_root/$folder"
    done
    rtl=("$rtl_root"/common/*.sv "$rtl_root"/tuner/*.sv)
    [ "$level" = top ] && rtl+=("$rtl_root"/top/*.sv)
    files=(-I"$rtl_root"/tuner -DFUNCTIONAL tb/cells/sg13g2_slgcp_1.sv "${srams[@]}" "${rtl[@]}")
    plusargs=(+check_scan_out)
    if [ "$rtl_root" = rtl ]; then
        echo "xcheck: $module RTL"
    else
        echo "xcheck: $module RTL from $rtl_root"
    fi
else
    work=$SCAN_BUILD/xcheck_${level}_netlist
    mkdir -p "$work"

    # Copy the netlists, which the layout flow may rewrite during the run
    [ -s "$source" ] || fail "netlist '$source' is missing"
    cp "$source" "$work/$module.v"
    netlists=("$work/$module.v")
    if [ "$level" = top ]; then
        [ -n "$tuner_netlist" ] && [ -s "$tuner_netlist" ] || fail "tuner netlist '$tuner_netlist' is missing"
        cp "$tuner_netlist" "$work/ddc_tuner.v"
        netlists+=("$work/ddc_tuner.v")
    fi

    # Delay flop and latch outputs by 100 ps, against races behind the clock buffers
    sed -E 's/^(\s*)buf \((Q|Q_N), int_fwire_(IQ|IQN)\);/\1buf #(0.1) (\2, int_fwire_\3);/' \
        "$CELL_MODELS/sg13g2_stdcell.v" > "$work/cells.v"
    grep -q 'buf #(0.1) (Q,' "$work/cells.v" || fail "the cell models changed, no flop output found to delay"
    files=(-nospecify "$CELL_MODELS/sg13g2_udp.v" "$work/cells.v" "${srams[@]}" "${netlists[@]}")
    plusargs=()
    echo "xcheck: $module from $source${tuner_netlist:+ with the tuner from $tuner_netlist}"
fi

# Run from unknown registers and memories
echo "xcheck: simulating, log in $work/sim.log"
timeout "$SIM_TIMEOUT" "$SIM" $define "${files[@]}" tests/reset_xcheck_tb.sv --top reset_xcheck_tb \
    +cycles="$XCHECK_CYCLES" "${plusargs[@]}" 2>&1 \
    | tee "$work/sim.log" | grep -E --line-buffered '^(xcheck:|.*[Ee]rror)'
sim_status=${PIPESTATUS[0]}

status=0
if [ "$sim_status" -ne 0 ]; then
    echo "xcheck: the simulator exited with $sim_status"
    status=1
fi
verdict=$(grep -E '^XCHECK (PASS|FAIL)$' "$work/sim.log" | tail -n 1)
if [ "$verdict" != "XCHECK PASS" ]; then
    echo "xcheck: the testbench did not pass${verdict:+ ($verdict)}"
    status=1
fi

if [ $status -eq 0 ]; then
    echo "XCHECK PASS"
else
    echo "XCHECK FAIL"
fi
exit $status
