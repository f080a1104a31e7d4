#!/bin/sh
# Proves a netlist equal to the RTL: reference by gatesyn ref, proof by eqcheck.
# usage: tools/equiv.sh TOP FILELIST NETLIST STAGES OUTDIR THREADS
set -eu
top=$1; filelist=$2; netlist=$3; stages=$4; outdir=$5; threads=$6
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
root=$(pwd)

# eqcheck refuses paths through a link and inputs in its own folder: work in the real folder,
# with every input one folder below it.
mkdir -p "$outdir"
work=$(realpath "$outdir")
rm -rf "$work/in"
mkdir -p "$work/in"
. tools/equiv_libs.sh
equiv_libraries "$work"

files=$(sed "s|^|$root/|" "$filelist")
gatesyn ref --top "$top" $(for lib in $libs; do printf -- '--lib %s ' "$lib"; done) \
    --three-state --findings "$work/in/ref.findings" -o "$work/in/ref.v" $files > "$work/ref.log" 2>&1
cp "$(realpath "$netlist")" "$work/in/net.v"
rm -rf "$work/in/stages"
cp -r "$(realpath "$stages")" "$work/in/stages"

# Functional mode only: scan and test muxes are exercised by simulation.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liblist]
mode: replace
golden_x: free
coarse_cells: true
three_state: logic
clock: [clk, fe_clk, spi_sck]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
budget_wall_s: 1500
threads: $threads
report_json: report.json
log_file: eqcheck.log
JOB
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
exit $status
