#!/bin/sh
# Equivalence of a netlist with the RTL

set -eu

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
macros="RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist"
libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
for macro in $macros; do
  libs="$libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done

# Work in the real folder, with the inputs one folder below, since the checker refuses links
mkdir -p "$EQ_DIR"
work=$(realpath "$EQ_DIR")
inputs=$work/inputs
rm -rf "$inputs"
mkdir -p "$inputs"
echo "equivalence: $EQ_NETLIST against the RTL in $work"

# Write the reference
lib_flags=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
done
echo "equivalence: writing the reference"
$SYNTH ref --top "$EQ_TOP" --all-boxes $lib_flags --threads "$EQ_THREADS" \
  -o "$inputs/reference.v" --findings "$inputs/findings.txt" $EQ_FILES > "$work/reference.log" 2>&1

# Copy the netlist, and take the chain ends off the scan output pads of a stitched one
# The RTL ties these pads low, and the chains end on them only in the layout.
if [ "$EQ_SCAN" = "scan" ]; then
  python3 - "$EQ_NETLIST" "$inputs/netlist.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
pattern = re.compile(r"(u_pad_scan_out_[0-3]\s*\([^;]*?\.c2p\()([^()]*(?:\([^()]*\))?[^()]*)(\))", re.S)
text, count = pattern.subn(lambda match: match.group(1) + "1'b0" + match.group(3), text)
if count != 4:
    sys.exit("equivalence: expected 4 scan output pads, found %d" % count)
open(sys.argv[2], "w").write(text)
PYTHON
  echo "equivalence: scan output pads tied low in the copy"
else
  cp "$EQ_NETLIST" "$inputs/netlist.v"
fi

# Model the input pads as the buffers that their Liberty function describes, in both designs
# The checker keeps pad cells as boxes, through which a held input such as scan_en would not reach the core.
cat > "$inputs/pads.v" <<EOF
module input_pad_model (pad, p2c);
  input pad;
  output p2c;
  assign p2c = pad;
endmodule
EOF
sed -i 's/\bsg13g2_IOPadIn /input_pad_model /' "$inputs/reference.v" "$inputs/netlist.v"
echo "equivalence: $(grep -c 'input_pad_model ' "$inputs/netlist.v") input pads modelled"

# Take the hints of synthesis, stages and clock gates, which the layout's netlist still follows by name
hints=""
if [ -d "$EQ_HINTS" ]; then
  cp -r "$EQ_HINTS" "$inputs/hints"
  find "$inputs/hints" -name '*.v' -exec sed -i 's/\bsg13g2_IOPadIn /input_pad_model /' {} +
  hints="hints: ['inputs/hints']"
fi

# Hold scan_en low where the netlist has chains
constants=""
if [ "$EQ_SCAN" = "scan" ]; then
  constants="constants: {scan_en: 0}"
fi

# Write the job
# Several clocks need control_rule off, so glitches and crossings are left to the crossing check of sign-off.
# Clock gates that synthesis made from enables are proved as those enables.
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/pads.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/pads.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'spi_sck']
control_rule: off
clock_gates: as_enables
threads: $EQ_THREADS
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
$hints
$constants
EOF

# Prove; only exit 0 is a pass
echo "equivalence: proving"
cd "$work"
status=0
$EQCHECK --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: FAIL (exit $status), see $work/run.log"
  exit 1
fi
echo "equivalence: PASS"
