#!/usr/bin/env bash
# Equivalence of a layout's netlist with the RTL
# Usage: tools/equiv.sh FILE_LIST NETLIST STAGES WORK_DIR LIBERTY...
set -euo pipefail
file_list=$1
netlist=$2
stages=$3
work=$4
shift 4
libraries=("$@")
top=${TOP:-bbrx}

# The checker refuses paths through links and inputs in its working folder
mkdir -p "$work"
work=$(realpath "$work")
inputs="$work/in"
rm -rf "$inputs"
mkdir -p "$inputs"

# Reference from the RTL, without the scan outputs that only the layout drives
echo "equiv: writing the reference"
library_flags=()
for library in "${libraries[@]}"; do library_flags+=(--lib "$library"); done
gatesyn ref --top "$top" "${library_flags[@]}" --remove-port scan_out -o "$inputs/ref.v" \
    --findings "$inputs/findings.txt" $(grep -v '^#' "$file_list") > "$work/ref.log" 2>&1

# Netlist without the scan outputs, which stay as inner nets
echo "equiv: taking the scan outputs off $netlist"
python3 - "$netlist" "$inputs/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
end = text.index(");")
head, rest = text[:end], text[end:]
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,", "", head)
rest, count = re.subn(r"\boutput\s+(\[\d+:\d+\])\s+scan_out\s*;", r"wire \1 scan_out;", rest, count=1)
if count != 1:
    sys.exit("equiv: no scan_out output in the netlist")
open(sys.argv[2], "w").write(head + rest)
PYTHON
cp -r "$stages" "$inputs/stages"

# Prove in functional mode: scan shift held off, both clocks, no glitch rule across them
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB
echo "equiv: proving"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -m1 "Verdict" run.log | sed 's/.*\[eqcheck\] //'
exit $status
