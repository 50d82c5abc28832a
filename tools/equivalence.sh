#!/bin/sh
# Proves a layout netlist of BLOCK equal to its RTL with eqcheck, in functional mode (scan_en held at 0).
# usage: tools/equivalence.sh BLOCK NETLIST STAGES_DIR OUT_DIR RTL_FILES...
set -eu

block=$1
netlist=$2
stages=$3
out=$4
shift 4

mkdir -p "$out/in"
rm -rf "$out/in/st"
cp -r "$stages" "$out/in/st"

# REFERENCE
# The macros stay black boxes, compared at their pins. The scan outputs exist only in the layout.
boxes=""
for macro in $MACROS; do
    boxes="$boxes --blackbox $macro"
done
libs=""
for lib in $SLOW_LIBS $MACRO_LIBS; do
    libs="$libs --lib $lib"
done
gatesyn ref --top "$block" $libs $boxes --remove-port scan_out \
    --findings "$out/in/findings.txt" -o "$out/in/ref.v" "$@" > "$out/ref.log" 2>&1

# CANDIDATE
# A copy of the netlist without the scan_out port, whose drivers stay as plain nets.
python3 - "$netlist" "$out/in/net.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
text, count = re.subn(r",\s*scan_out\)", ")", text, count=1)
text, declared = re.subn(r"\boutput (\[\d+:\d+\] )?scan_out;", r"wire \1scan_out;", text, count=1)
if count != 1 or declared != 1:
    sys.exit("scan_out port not found in the netlist")
open(sys.argv[2], "w").write(text)
PY

# JOB
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$block'"
    echo "verilog_design2_top: '$block'"
    printf "liberty_files: ["
    separator=""
    for lib in $MACRO_LIBS $SLOW_LIBS; do
        printf "%s'%s'" "$separator" "$lib"
        separator=", "
    done
    echo "]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "hints: ['in/st']"
    echo "constants: {scan_en: 0}"
    echo "budget_wall_s: ${EQUIVALENCE_WALL:-1800}"
    echo "threads: ${THREADS:-4}"
    echo "report_json: 'report.json'"
    echo "log_file: 'equivalence.log'"
} > "$out/job.yaml"

# PROOF
# Only exit 0 is a pass; 1 is a difference, 2 no answer, 3 to 5 a refused input or a failed run.
cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log || tail -5 run.log
exit $status
