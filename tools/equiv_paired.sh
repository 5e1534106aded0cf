#!/usr/bin/env bash
# Equivalence of two netlists register by register
set -euo pipefail

# Take the golden and candidate netlists, a working folder and the Liberty files
golden=$1
candidate=$2
work=$3
shift 3
libraries=("$@")

# The checker refuses paths through links and inputs in its working folder
mkdir -p "$work"
work=$(realpath "$work")
inputs="$work/in"
rm -rf "$inputs"
mkdir -p "$inputs"

# Netlists without the scan outputs, which only the layout drives
echo "equiv_paired: taking the scan outputs off both netlists"
for pair in "golden:$golden" "candidate:$candidate"; do
    python3 - "${pair#*:}" "$inputs/${pair%%:*}.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
end = text.index(");")
head, rest = text[:end], text[end:]
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,", "", head)
rest, count = re.subn(r"\boutput\s+(\[\d+:\d+\])\s+scan_out\s*;", r"wire \1 scan_out;", rest, count=1)
if count != 1:
    sys.exit("equiv_paired: no scan_out output in " + sys.argv[1])
open(sys.argv[2], "w").write(head + rest)
PYTHON
done

# Prove with registers paired by name, scan shift held off, both clocks
library_flags=()
for library in "${libraries[@]}"; do library_flags+=(--lib "$library"); done
echo "equiv_paired: proving"
cd "$work"
status=0
eqcheck in/golden.v in/candidate.v --top bbrx "${library_flags[@]}" --paired --clock clk_core --clock hclk \
    --const scan_en=0 --report report.json --log eqcheck.log --threads 4 --wall 1800 > run.log 2>&1 || status=$?
grep -m1 -E "^(EQUIVALENT|NOT-EQUIVALENT|NO-ANSWER|[A-Z-]+ \(mode)" run.log || tail -3 run.log
exit $status
