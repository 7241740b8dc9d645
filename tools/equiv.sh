#!/bin/bash
# Equivalence of a layout netlist with the RTL
# usage: tools/equiv.sh LEVEL NETLIST SYNTH_OUT WORK
# The proof holds scan_en at 0 and leaves the scan outputs out of both designs, since the
# layout stitches the chains that the RTL ties low. Exit 0 only on a proof.
set -euo pipefail

if [ $# -ne 4 ]; then
    echo "usage: $0 LEVEL NETLIST SYNTH_OUT WORK" >&2
    exit 2
fi
level=$1
netlist=$2
synth_out=$3
work=$4
synth=${SYNTH:-gatesyn}
equiv=${EQUIV:-eqcheck}
threads=${THREADS:-4}
budget=${EQUIV_BUDGET_S:-3600}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Check the inputs
for file in "$netlist" "$synth_out/sources.f" "$synth_out/stages/hints.lec"; do
    if [ ! -f "$file" ]; then
        echo "equiv: missing $file" >&2
        exit 1
    fi
done

# Work in the real folder, with the inputs one folder below
netlist=$(realpath "$netlist")
synth_out=$(realpath "$synth_out")
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cd "$work"
echo "equiv: $level in $work"

# Copy the views, resolving links
libraries="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for sram in RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
    libraries="$libraries $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib"
done
lib_list=""
for library in $libraries; do
    cp "$(realpath "$library")" in/
    lib_list="$lib_list${lib_list:+, }'in/$(basename "$library")'"
done
cp -rL "$synth_out/stages" in/stages

# Write the reference without the scan outputs
blackbox=""
if [ "$level" = ddc_top ]; then
    blackbox="--blackbox ddc_tuner"
fi
lib_args=""
for library in $libraries; do
    lib_args="$lib_args --lib $library"
done
echo "equiv: writing the reference"
"$synth" ref -f "$synth_out/sources.f" $lib_args $blackbox --remove-port scan_out \
    --findings in/ref.findings -o in/ref.v --threads "$threads"

# An x in the reference may then take any value, as the RTL leaves it open
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' in/ref.findings; then
    golden_x=dont_care
    echo "equiv: the reference holds open values, see in/ref.findings"
fi

# Copy the netlist without the scan outputs
echo "equiv: copying $netlist without scan_out"
python3 - "$netlist" in/net.v "$level" <<'PYTHON'
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
match = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(top), text, re.S)
if not match:
    sys.exit("equiv: module %s not found in %s" % (top, source))
ports = [port.strip() for port in match.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("equiv: %s has no port scan_out" % top)
ports.remove("scan_out")
header = "module %s (%s);" % (top, ",\n    ".join(ports))
body = text[match.end():]
body, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;",
                      body, count=1, flags=re.M)
if count != 1:
    sys.exit("equiv: no declaration of output scan_out in %s" % source)
open(target, "w").write(text[:match.start()] + header + body)
PYTHON

# Job
# control_rule is off because a register that resets to 1 is built as the complement on a
# flop with a clear pin (the kit has no set flop), and the rule then finds no partner for it.
# Pulses on clocks and resets are therefore not looked for here.
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
control_rule: off
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Prove
echo "equiv: running the checker, at most $budget s"
set +e
"$equiv" --config job.yaml
status=$?
set -e
case $status in
    0) echo "equiv: $level proved equal to the RTL" ;;
    1) echo "equiv: $level differs from the RTL, see $work/eqcheck.log" >&2 ;;
    2) echo "equiv: no answer for $level, which counts as a failure, see $work/eqcheck.log" >&2 ;;
    *) echo "equiv: the checker could not run (exit $status)" >&2 ;;
esac
exit $status
