#!/bin/bash
# =============================================================================
# lec.sh : equivalence of a placed netlist with the RTL
# =============================================================================

# Usage: tools/lec.sh DESIGN NETLIST STAGES OUT
# RTL_FILES, SYNTH_LIBS, DESIGN_CLOCKS and DESIGN_RESETS come from make. The checker refuses inputs in its
# working folder and paths through links, so it runs in the real OUT with its
# inputs one folder below.

set -euo pipefail
design=$1
netlist=$2
stages=$3
out=$(mkdir -p "$4" && realpath "$4")
rm -rf "$out/in" "$out/report.json"
mkdir -p "$out/in"

# ---------------------------------------------------------------------------
# Reference and candidate
# ---------------------------------------------------------------------------
# Scan outputs exist only in the layout, so both sides lose them, and scan_en
# is held low: the check covers functional mode.
libs=()
for lib in $SYNTH_LIBS; do
    libs+=(--lib "$lib")
done
"$SYNTH_TOOL" ref --top "$design" "${libs[@]}" --remove-port scan_out \
    --findings "$out/in/findings.txt" -o "$out/in/ref.v" $RTL_FILES

python3 - "$netlist" "$out/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r",\s*scan_out\)", ")", text, count=1)
text = re.sub(r"\(\s*scan_out,", "(", text, count=1)
text = re.sub(r"\bscan_out,\s*", "", text, count=1)
text = re.sub(r"output\s+(\[\d+:\d+\]\s*)?scan_out;", r"wire \1scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PY
cp -r "$(realpath "$stages")" "$out/in/stages"

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------
lib_list=$(printf "'%s', " $SYNTH_LIBS)
clock_list=$(printf "'%s', " $DESIGN_CLOCKS)
reset_list=$(printf "%s, " $DESIGN_RESETS | sed 's/=/: /g')
cat > "$out/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$design'
verilog_design2_top: '$design'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
reset: {${reset_list%, }}
reset_cycles: 4
constants: {scan_en: 0}
clock_gates: as_enables
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 900
report_json: report.json
log_file: lec.log
YAML

cd "$out"
"$LEC_TOOL" --config job.yaml
