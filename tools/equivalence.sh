#!/usr/bin/env bash
# Equivalence of the placed netlist with the RTL, by eqcheck: tools/equivalence.sh JOB_DIR
set -euo pipefail

job_dir=$1
netlist=${NETLIST:-build/place/gse.v}
hints=${HINTS:-build/synth/hints}
rtl=${RTL_DIR:-build/synth/rtl}

# eqcheck refuses paths through a link and inputs in its own folder, so it runs
# in the real folder with its inputs one level below.
mkdir -p "$job_dir/in"
job_dir=$(realpath "$job_dir")
root=$(pwd)

# Libraries, as the synthesis read them
libraries=$(tclsh <<'EOF'
source build/grade1/grade1.tcl
puts [join [concat $grade1_libs(SS) [lmap name $grade1_macros {set grade1_macro_lib($name)}]] "\n"]
EOF
)
library_args=()
library_list=""
while read -r library; do
  library_args+=(--lib "$library")
  library_list+="'$library', "
done <<< "$libraries"

# Reference from the RTL, without the scan outputs that only the layout drives
gatesyn ref --top gse "${library_args[@]}" --remove-port scan_out \
  --findings "$job_dir/in/ref.findings" -o "$job_dir/in/ref.v" "$rtl"/*.sv

# The placed netlist, with scan_out made an inner wire
python3 - "$netlist" "$job_dir/in/net.v" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
EOF
rm -rf "$job_dir/in/stages" "$job_dir/in/hints"
cp -r "$hints" "$job_dir/in/hints"

# Where the reference holds x (a read past the end of a buffer), any value of the netlist may stand.
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case) " "$job_dir/in/ref.findings"; then
  golden_x=dont_care
fi

# Job
# Two clocks, so the rule against new pulses on clocks is off; scan is held in functional mode.
# The hints of the synthesis lead the search through its stages and the clock gates that it
# inferred, which stand for the enables that they replace (the key that hints.lec asks for).
cat > "$job_dir/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'gse'
verilog_design2_top: 'gse'
liberty_files: [${library_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
clock_gates: as_enables
hints: ['in/hints']
threads: ${NUM_THREADS:-4}
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$job_dir"
status=0
eqcheck --config job.yaml || status=$?
cd "$root"
echo "eqcheck: exit $status (0 equivalent, 1 not equivalent, 2 no answer)"
exit $status
