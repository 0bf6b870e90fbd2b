#!/bin/sh
# tools/eqcheck_tile.sh BUILD_DIR RTL_FILE..
set -e
build=$(realpath "$1")
shift
work=$build/eqcheck
rm -rf "$work"
mkdir -p "$work/in"
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for flavour in LVT SLVT RVT; do
    for group in AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz OA_${flavour}_SS_nldm_211120.lib.gz \
                 SIMPLE_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib; do
        libs="$libs $nldm/asap7sc7p5t_$group"
    done
done

# reference without the scan outputs, which the RTL ties low
gatesyn ref --top lfx_tile $(for lib in $libs; do printf -- '--lib %s ' "$lib"; done) --remove-port scan_out \
    -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

# netlist after the stitch, with scan_out an inner wire and without the physical-only taps
sed -e ':join' -e 'N' -e '$!b join' -e 's/,\n *scan_out);/);/' -e 's/\n *output \[3:0\] scan_out;/\n  wire [3:0] scan_out;/' \
    -e 's/\n *TAPCELL_ASAP7_75t_[A-Z]* [^\n]*;//g' \
    "$build/lfx_tile_gpl.v" > "$work/in/net.v"
cp -r "$build/synth/stages" "$work/in/stages"

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'lfx_tile'"
    echo "verilog_design2_top: 'lfx_tile'"
    printf "liberty_files: ["
    printf "'%s', " $libs | sed 's/, $//'
    echo "]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: 4"
    echo "budget_wall_s: 1800"
    echo "report_json: 'report.json'"
} > "$work/job.yaml"
cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1
