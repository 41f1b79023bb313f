#!/bin/bash
# Settings come from the Makefile: TOP WORK_DIR NETLIST STAGES THREADS LANES BLACKBOX LIBERTY
# RTL_FILES CLOCKS REMOVE_PORTS.
set -euo pipefail

# eqcheck refuses paths through a symbolic link and inputs in its own folder, so it runs in the
# real folder with its inputs one level below.
mkdir -p "$WORK_DIR"
work=$(realpath "$WORK_DIR")
rm -rf "$work/in" "$work/verdict"
mkdir -p "$work/in"
# Outputs that the layout rewired (the scan chains) are compared in neither design.
if [ -n "${REMOVE_PORTS:-}" ]; then
    python3 - "$NETLIST" "$work/in/net.v" $REMOVE_PORTS <<'EOF_PY'
import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
header = re.search(r"module\s+\S+\s*\(([^;]*)\);", text)
names = [name.strip() for name in header[1].split(",")]
for port in ports:
    text, declared = re.subn(rf"\boutput(\s*\[[^]]*\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", text)
    if not declared or port not in names:
        sys.exit(f"{source}: no output {port}")
    names.remove(port)
start, end = header.span(1)
text = text[:start] + ", ".join(names) + text[end:]
open(target, "w").write(text)
EOF_PY
else
    cp "$NETLIST" "$work/in/net.v"
fi
if [ -d "$STAGES" ]; then
    cp -r "$STAGES" "$work/in/stages"
fi

# REFERENCE
ref_options=(--top "$TOP" --findings "$work/in/findings.txt" -o "$work/in/ref.v" --threads "$THREADS")
for lib in $LIBERTY; do
    ref_options+=(--lib "$lib")
done
for module in $BLACKBOX; do
    ref_options+=(--blackbox "$module")
done
if [ -n "$LANES" ]; then
    ref_options+=(-G "LANES=$LANES")
fi
for port in ${REMOVE_PORTS:-}; do
    ref_options+=(--remove-port "$port")
done
gatesyn ref "${ref_options[@]}" $RTL_FILES

# An x or an incomplete case in the RTL leaves the netlist free there.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

# JOB
quoted() { printf "'%s', " "$@" | sed 's/, $//'; }
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$TOP'"
    echo "verilog_design2_top: '$TOP'"
    echo "liberty_files: [$(quoted $LIBERTY)]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [$(quoted $CLOCKS)]"
    # With two clocks the guard against new pulses on crossings can't hold, so crossings are
    # left to the sign-off crossing check.
    if [ "$(echo $CLOCKS | wc -w)" -gt 1 ]; then
        echo "control_rule: off"
    fi
    echo "constants: {scan_en: 0, scan_mode: 0}"
    echo "ignored_cells: ['TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_R', 'TAPCELL_ASAP7_75t_SL']"
    if [ -d "$work/in/stages" ]; then
        echo "hints: ['in/stages']"
    fi
    echo "budget_wall_s: 3600"
    echo "threads: $THREADS"
    echo "report_json: 'report.json'"
} > "$work/job.yaml"

# CHECK
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
    0) verdict="EQUIVALENT" ;;
    1) verdict="NOT EQUIVALENT" ;;
    2) verdict="NO ANSWER" ;;
    *) verdict="NOT CHECKED (exit $status)" ;;
esac
echo "$TOP: $verdict, golden_x $golden_x, netlist $NETLIST" > verdict
cat verdict
exit $status
