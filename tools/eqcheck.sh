#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eqcheck.sh : eqcheck of a netlist against the RTL
# ----------------------------------------------------------------------------
set -euo pipefail

: "${EQCHECK:?}" "${SYNTH:?}" "${PYTHON:?}" "${TECH_DIR:?}" "${TOP:?}" "${RTL_FILES:?}"
: "${NETLIST:?}" "${WORK:?}" "${SCAN:?}" "${BUDGET_S:?}" "${THREADS:?}" "${CLOCKS:?}"

# eqcheck refuses paths through links and inputs in its working folder
mkdir -p "$WORK"
work=$(readlink -f "$WORK")
rm -rf "$work/in" "$work/eqcheck.log" "$work/report.json"
mkdir -p "$work/in"

# Libraries: every Vt that the flow may place, and the macros
libs=$(tclsh <<EOF
source $TECH_DIR/cells.tcl
puts [join [concat \$tech_slow_libs \$tech_slow_slvt_libs \$tech_macro_libs] " "]
EOF
)
lib_flags=()
for lib in $libs; do
  lib_flags+=(--lib "$lib")
done

# Reference
parameter_flags=()
if [ -n "${ALU_COUNT:-}" ]; then
  parameter_flags=(-G "ALU_COUNT=$ALU_COUNT")
fi
remove_flags=()
if [ "$SCAN" = 1 ]; then
  remove_flags=(--remove-port scan_out)
fi
# shellcheck disable=SC2086
"$SYNTH" ref --top "$TOP" "${lib_flags[@]}" "${parameter_flags[@]}" "${remove_flags[@]}" \
  --threads "$THREADS" -o "$work/in/ref.v" --findings "$work/in/ref.findings" $RTL_FILES

# An x of the RTL may take any value only where the findings show one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "eqcheck.sh: the reference holds x, so golden_x is dont_care:"
  grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings" | head -20
fi

# Candidate: with scan stitched, scan_out leaves the comparison and the
# physical-only cells go
if [ "$SCAN" = 1 ]; then
  "$PYTHON" "$(dirname "$0")/strip_netlist.py" --top "$TOP" --remove-port scan_out \
    "$NETLIST" "$work/in/net.v"
else
  cp "$NETLIST" "$work/in/net.v"
fi

hints=""
if [ -n "${STAGES:-}" ] && [ -d "$STAGES" ]; then
  cp -r "$STAGES" "$work/in/stages"
  hints="hints: ['in/stages']"
fi
constants=""
if [ "$SCAN" = 1 ]; then
  constants="constants: {scan_en: 0}"
fi

clocks=$(for clock in $CLOCKS; do printf "'%s', " "$clock"; done | sed 's/, $//')
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
control_rule: off
$constants
$hints
report_json: report.json
log_file: eqcheck.log
threads: $THREADS
budget_wall_s: $BUDGET_S
EOF

# Only exit 0 is a pass: 1 is a difference, 2 no answer, 3 and up a refusal
cd "$work"
status=0
"$EQCHECK" --config job.yaml || status=$?
case $status in
  0) echo "eqcheck.sh: PASS $NETLIST equals the RTL" ;;
  1) echo "eqcheck.sh: FAIL $NETLIST differs from the RTL (see $work/eqcheck.log)" ;;
  2) echo "eqcheck.sh: FAIL no answer within $BUDGET_S s (see $work/eqcheck.log)" ;;
  *) echo "eqcheck.sh: FAIL eqcheck could not run, exit $status (see $work/eqcheck.log)" ;;
esac
exit "$status"
