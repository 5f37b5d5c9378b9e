#!/bin/bash
# Equivalence of a netlist with the RTL
set -euo pipefail

# The checker refuses paths through links, so work in the resolved folder with the inputs one below
work=$(realpath -m "$1")
netlist=$(realpath "$2")
stages=$(realpath "$3")
sources=$4
top=${EQUIV_TOP:-reedsport_qos}
removed_ports=${EQUIV_REMOVED_PORTS-scan_out}
clocks=${EQUIV_CLOCKS:-clk_core clk_reg}
constants=${EQUIV_CONSTANTS-scan_en: 0}
rm -rf "$work"
mkdir -p "$work/in"

# List the slow corner libraries, as synthesis reads them
lib_dir=$(realpath "$PLATFORM_DIR/lib/NLDM")
libraries=()
for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        libraries+=($(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | sort))
    done
done
libraries+=("$lib_dir/fakeram7_64x256.lib" "$lib_dir/fakeram7_128x64.lib" "$lib_dir/fakeregfile_128x64.lib")
lib_options=()
for library in "${libraries[@]}"; do lib_options+=(--lib "$library"); done

# Write the reference without the scan outputs, which the RTL ties off
echo "equivalence: reference from the RTL"
remove_options=()
for port in $removed_ports; do remove_options+=(--remove-port "$port"); done
${SYNTH:-gatesyn} ref --top "$top" "${lib_options[@]}" "${remove_options[@]}" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $(cat "$sources") > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# Show where the RTL leaves values open, which the check then takes as free for the netlist
grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" | sed 's/^/equivalence: the RTL leaves open: /' || true

# Take the scan outputs off a copy of the netlist
cp "$netlist" "$work/in/net.v"
for port in $removed_ports; do
    python3 scripts/remove_port.py "$work/in/net.v" "$work/in/net.v" "$port"
done
cp -r "$stages" "$work/in/stages"

# Hold scan off, and list both clocks, which are asynchronous, so the pulse rule is off
# An x of the RTL matches either value, as in sign-off's own equivalence check.
quoted=$(printf "'%s', " "${libraries[@]}")
clock_list=$(printf "'%s', " $clocks)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [${clock_list%, }]
control_rule: off
constants: {$constants}
hints: ['in/stages']
threads: ${EQUIV_THREADS:-8}
budget_wall_s: ${EQUIV_WALL_S:-1800}
report_json: 'report.json'
log_file: 'equiv.log'
JOB

echo "equivalence: $netlist against the RTL, log in $work/equiv.log"
cd "$work"
status=0
${EQUIV:-eqcheck} --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
    echo "equivalence: FAIL (exit $status)"
    exit 1
fi
echo "equivalence: PASS"
