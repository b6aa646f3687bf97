#!/bin/bash
# Equivalence of a layout netlist against the RTL
set -euo pipefail

netlist=$1
synth_dir=$2
pass_file=$3
rtl_dir=${4:-rtl}

# Work in the real folder, since the checker refuses paths through links, with inputs one level down
work=$(realpath -m "$(dirname "$pass_file")")/equiv
rm -rf "$work"
mkdir -p "$work/in"
rm -f "$pass_file"
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
views=$(realpath "$(dirname "$pass_file")")/views
cp "$kit" "$work/in/cells.lib"
cp "$views/sky130_sram_2kbyte_1rw1r_32x512_8.lib" "$views/sky130_sram_1kbyte_1rw1r_8x1024_8.lib" "$work/in/"

# Reference from the RTL, without the scan outputs that only the layout drives
echo "equiv: writing the reference from $rtl_dir"
files=("$rtl_dir/osm_pkg.sv")
for file in "$rtl_dir"/*.sv; do
    [ "$(basename "$file")" = osm_pkg.sv ] || files+=("$file")
done
defines=()
for define in ${OSM_DEFINES:-}; do
    defines+=(-D "$define")
done
gatesyn ref --top osm_top "${defines[@]}" --lib "$work/in/cells.lib" --lib "$work/in/sky130_sram_2kbyte_1rw1r_32x512_8.lib" \
    --lib "$work/in/sky130_sram_1kbyte_1rw1r_8x1024_8.lib" --remove-port scan_out \
    --findings "$work/findings.txt" -o "$work/in/ref.v" "${files[@]}" > "$work/ref.log" 2>&1

# Netlist copy without the scan output port
echo "equiv: copying $netlist without scan_out"
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head_end = text.index(");")
head = re.sub(r"\s*scan_out\s*,", "", text[:head_end])
body = re.sub(r"\n\s*output\s+\[7:0\]\s+scan_out\s*;", "\n  wire [7:0] scan_out;", text[head_end:], count=1)
open(sys.argv[2], "w").write(head + body)
PY
cp -r "$synth_dir/hints" "$work/in/hints"

# Let an x of the RTL (a read past the end of an array) take any value, where the reference has one
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/findings.txt"; then
    golden_x=dont_care
    echo "equiv: the RTL leaves values open: $(grep -E '^(x|undriven|full_case|parallel_case) ' "$work/findings.txt" | tr '\n' ';')"
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'osm_top'
verilog_design2_top: 'osm_top'
liberty_files: ['in/cells.lib', 'in/sky130_sram_2kbyte_1rw1r_32x512_8.lib', 'in/sky130_sram_1kbyte_1rw1r_8x1024_8.lib']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'lclk', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/hints']
report_json: 'report.json'
log_file: 'equiv.log'
threads: 4
budget_wall_s: 2400
JOB

# Add the keys that the synthesis hints ask for (clock gates proved as enables)
sed -n 's/^# the job needs //p' "$work/in/hints/hints.lec" >> "$work/job.yaml"

echo "equiv: proving in $work"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
    echo "equiv: not proved (exit $status)"
    exit 1
fi
cd - > /dev/null
echo "proved $netlist" > "$pass_file"
echo "equiv: proved"
