#!/usr/bin/env bash
# Equivalence of a layout netlist of ccp to the RTL: gatesyn writes the
# reference, eqcheck proves the netlist against it.
#   tools/equiv.sh WORK_DIR NETLIST HINTS_DIR RTL_FILES..
# The libraries come from SLOW_LIB_FILES (the flow's variables), macros last.
set -euo pipefail

[[ $# -ge 4 ]] || { echo "usage: $0 WORK_DIR NETLIST HINTS_DIR RTL_FILES.." >&2; exit 2; }
[[ -n "${SLOW_LIB_FILES:-}" ]] || { echo "equiv: SLOW_LIB_FILES is not set" >&2; exit 2; }
project=$(pwd)
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-3600}

# eqcheck refuses paths through a symbolic link and inputs in its own folder
work=$(realpath -m "$1")
netlist=$(realpath "$2")
hints=$(realpath "$3")
shift 3
rtl=("$@")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work"/*.log
mkdir -p "$work/in"

# reference, without the scan outputs that the RTL ties low
libs=()
for lib in $SLOW_LIB_FILES; do
  libs+=(--lib "$lib")
done
gatesyn ref --top ccp "${libs[@]}" --remove-port scan_out --threads "$threads" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; echo "equiv: the reference was not written" >&2; exit 1; }

# netlist copy without scan_out, and the synthesis stages as hints
python3 "$project/tests/drop_output.py" "$netlist" "$work/in/net.v" --port scan_out
cp -r "$hints" "$work/in/hints"

# An x in the RTL (a default of 'x, a read past an array's end) may take any
# value in the netlist, so such findings switch golden_x to dont_care.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "equiv: the reference holds x (golden_x: dont_care):"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" | sed 's/^/  /'
fi

lib_list=$(printf "'%s', " $SLOW_LIB_FILES)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'ccp'
verilog_design2_top: 'ccp'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/hints']
threads: $threads
budget_wall_s: $wall
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Only exit 0 is a proof: 1 is a difference and 2 an open answer.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -15 run.log
case $status in
  0) echo "equiv: $(basename "$netlist") is equivalent to the RTL" ;;
  1) echo "equiv: $(basename "$netlist") differs from the RTL (see $work/eqcheck.log)" ;;
  2) echo "equiv: no answer within the budget, which is not a pass" ;;
  *) echo "equiv: eqcheck refused the job or could not run (exit $status)" ;;
esac
exit $status
