#!/bin/sh
# Proves a layout netlist of BLOCK equal to its RTL with eqcheck, in functional mode (scan_en held at 0).
# usage: tools/equivalence.sh BLOCK NETLIST STAGES_DIR OUT_DIR RTL_FILES...
set -eu

block=$1
netlist=$2
stages=$3
out=$4
shift 4

# A step that fails before the proof gives exit 3, never 1, which stands for a difference.
fail() {
    echo "EQUIVALENCE ERROR: $*"
    exit 3
}

# A report left by an earlier run must not stand in for this one.
mkdir -p "$out/in" || fail "no folder $out"
rm -rf "$out/in/st" "$out/report.json" "$out/run.log" "$out/equivalence.log"
cp -r "$stages" "$out/in/st" || fail "synthesis stages $stages not copied"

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
    --findings "$out/in/findings.txt" -o "$out/in/ref.v" "$@" > "$out/ref.log" 2>&1 \
    || fail "reference not written, see $out/ref.log"

# CANDIDATE
# A copy of the netlist without the scan_out port, whose drivers stay as plain nets.
python3 - "$netlist" "$out/in/net.v" <<'PY' || fail "netlist $netlist not read"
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

# VERDICT
# Exit 0 counts only with a report that backs it: every compare point compared, none open or skipped, and
# no candidate instance dropped but taps, fill and decap. The last line is the verdict. Exit 0 is a pass,
# 1 a difference, 2 points left undecided or no answer within the budget, 3 a refused input or a failed run.
python3 - "$status" report.json in/net.v <<'PY'
import json
import re
import sys


def verdict(code, word, text):
    print(f"EQUIVALENCE {word}: {text}")
    sys.exit(code)


def judge(status, report, netlist):
    comparison = report["comparison"]
    points = [design["compare_points"] for design in report["designs"]]
    counted = report["counted"]
    physical = len(re.findall(r"^\s*(?:TAPCELL|FILLER|DECAP)\w*_ASAP7_\w+\s", netlist, re.M))
    dropped = counted["instances_dropped"]
    compared = comparison["compare_points_compared"]
    comparable = comparison["compare_points_comparable"]
    open_points = sum(side["open"] + side["agreed_open"] + side["broken"] for side in points)
    skipped = sum(sum(side["skipped"].values()) + side["one_sided"] for side in points)

    kinds = f" ({counted['outputs_compared']} outputs, {counted['box_pins_compared']} macro pins)" if compared else ""
    print(f"compare points: {compared} of {comparable} compared{kinds}, {open_points} open, "
          f"{skipped} skipped or one-sided")
    print(f"registers: {counted['stores'][1]} stores, not paired one to one")
    print(f"dropped instances: {dropped[1]} in the netlist, which holds {physical} taps, fill and decap cells")
    if status == 0:
        for assumption in report["assumes"]:
            print(f"assumes: {assumption}")

    if status == 1:
        where = ", ".join(f"{item['golden']} in frame {item['frames']}" for item in comparison["differences"][:4])
        verdict(1, "DIFFERENCE", where or report["why"])
    if status == 2:
        verdict(2, "UNDECIDED", f"{report['verdict']}: {report['why']}")
    if status != 0:
        verdict(3, "ERROR", f"exit {status}, {report['verdict']}: {report['why']}")

    problems = []
    if report["verdict"] != "EQUIVALENT" or comparison["sat_result"] != "UNSAT":
        problems.append(f"verdict {report['verdict']}, solver {comparison['sat_result']}")
    if compared == 0 or compared != comparable or compared != points[0]["common"]:
        problems.append(f"{compared} of {comparable} points compared")
    if open_points or skipped:
        problems.append(f"{open_points} open, {skipped} skipped")
    if dropped[0] != 0 or dropped[1] != physical:
        problems.append(f"{dropped[0]} reference and {dropped[1]} netlist instances dropped, {physical} physical cells")
    if problems:
        verdict(2, "UNDECIDED", "exit 0, but " + "; ".join(problems))
    verdict(0, "PASS", f"{compared} of {comparable} compare points proved, none open")


status = int(sys.argv[1])
try:
    report = json.load(open(sys.argv[2]))
    netlist = open(sys.argv[3]).read()
except (OSError, ValueError) as error:
    verdict(3, "ERROR", f"exit {status}, no readable report or netlist ({error})")
try:
    judge(status, report, netlist)
except Exception as error:
    verdict(3, "ERROR", f"exit {status}, report not understood ({error!r})")
PY
