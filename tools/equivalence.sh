#!/bin/bash
# Usage: tools/equivalence.sh WORKDIR NETLIST HINTS FILELIST THREADS

set -euo pipefail

work=$(realpath -m "$1")
netlist=$2
hints=$3
files=$(tr '\n' ' ' < "$4")
threads=$5
top=nanded_pbuf
scan_outputs=scan_out

# The checker refuses paths through a link and inputs in its own folder, so it runs in the real
# folder with its inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"

libraries=$(echo 'source flow/setup.tcl; puts [join [concat $cell_libs(slow) $macro_libs]]' | tclsh)
library_options=$(for lib in $libraries; do printf -- '--lib %s ' "$lib"; done)

# Reference
# The RTL ties the scan outputs low, while the chains drive them after layout, so both sides lose them.
gatesyn ref --top $top $library_options --ignore-assertions --remove-port $scan_outputs \
  --findings "$work/in/findings.txt" -o "$work/in/reference.v" $files > "$work/reference.log" 2>&1 \
  || { tail -5 "$work/reference.log"; exit 1; }
python3 scripts/netlist_without_ports.py "$netlist" "$work/in/netlist.v" $scan_outputs
cp -al "$(realpath "$hints")" "$work/in/hints" 2>/dev/null || cp -a "$(realpath "$hints")" "$work/in/hints"

# Job
# Several clocks need the control rule off, so glitches and crossings are left to sign-off's own
# checks.
clocks=$(python3 -c 'import json; print(", ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(echo $libraries | sed 's/ /, /g')]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {scan_en: 0}
ignored_cells: [TAPCELL_ASAP7_75t_R]
hints: ['in/hints']
budget_wall_s: 1800
threads: $threads
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|PASS|EQUIVALENT' run.log | tail -3
exit $status
