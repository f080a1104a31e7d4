#!/bin/sh
set -eu
export LC_ALL=C
if [ $# -ne 6 ]; then
    echo "usage: tools/rtl_equiv.sh TOP BASE_FILELIST RELEASE_FILELIST GATE_MODEL OUTDIR THREADS" >&2
    exit 2
fi
top=$1; base_list=$2; release_list=$3; gate_model=$4; outdir=$5; threads=$6
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
root=$(pwd)

# WORK FOLDER
# eqcheck refuses paths through a link and inputs in its own folder: work in the real folder,
# with every input one folder below it.
mkdir -p "$outdir"
work=$(realpath "$outdir")
rm -rf "$work/in"
rm -f "$work"/*.yaml "$work"/*.json "$work"/*.log "$work"/*.eqlog "$work"/*.txt "$work"/*.regs
mkdir -p "$work/in"

# LIBRARIES
. tools/equiv_libs.sh
equiv_libraries "$work"
libargs=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)

# REFERENCES
# The release is read twice: with the gate model in place of clk_gate.sv for the proofs, and as
# it stands to find the registers that only its gates read.
test "$(grep -c '/clk_gate\.sv$' "$release_list")" -eq 1 || { echo "no clk_gate.sv in $release_list"; exit 2; }
grep -v '/clk_gate\.sv$' "$release_list" > "$work/release.f"
echo "$gate_model" >> "$work/release.f"

reference() {
    gatesyn ref --top "$top" $libargs --three-state --findings "$work/in/$1.findings" -o "$work/in/$1.v" \
        $(sed "s|^|$root/|" "$2") > "$work/ref_$1.log" 2>&1 || { tail -5 "$work/ref_$1.log"; exit 2; }
}
reference base "$base_list"
reference release "$work/release.f"
reference gated "$release_list"

registers() {
    perl -0ne 'while (/\\\$a?dff\s.*?\)\s*\S+\s*\((.*?)\);/sg) { my $pins = $1;
        if ($pins =~ /\.Q\(([^;]*?)\)\s*(,|$)/s) { my $q = $1; print "$1\n" while $q =~ /\\(\S+)/g; } }' \
        "$work/in/$1.v" | sort -u
}
registers gated > "$work/gated.regs"
registers release > "$work/release.regs"
comm -23 "$work/gated.regs" "$work/release.regs" > "$work/gate_only.txt"

# ONE-BIT CELLS
# eqcheck reads word cells only in the golden, and gatesyn's own bit-level netlists leave out
# registers that the reference keeps, so each reference is lowered cell by cell without
# optimisation, every register kept and named after its wire. An x becomes 0, which the proof
# of the lowered copy against its reference checks under golden_x: free. The registers that a
# second clean-up removes are those that nothing reads.
lower() {
    yosys -q -l "$work/lower_$1.log" -p "
        read_liberty -lib $(for lib in $libs; do printf '%s ' "$work/in/$(basename "$lib")"; done)
        read_verilog -icells $work/in/$1.v
        hierarchy -top $top
        techmap
        setattr -set keep 1 t:\$_DFF*
        setundef -zero
        opt_clean
        write_verilog -noexpr -noattr $work/in/$1_bits.v
        setattr -unset keep t:\$_DFF*
        opt_clean
        write_verilog -noexpr -noattr $work/$1_read.v" || { tail -5 "$work/lower_$1.log"; exit 2; }
    for netlist in "$work/in/$1_bits.v" "$work/$1_read.v"; do
        sed -n 's/^ *\\\$_DFF[A-Z0-9_]* *\\\([^ ]*\) .*/\1/p' "$netlist" | sort > "${netlist%.v}.regs"
    done
    comm -23 "$work/in/$1_bits.regs" "$work/$1_read.regs" > "$work/unread_$1.txt"
    rm -f "$work/$1_read.v" "$work/$1_read.regs"
}
lower base
lower release

# NAMES
# The checker pairs registers by name, and can only name a difference between registers so paired.
# A word of an unpacked array in the base (NAME_reg[k][i]) takes the name of the same bit of the
# packed vector in the release (NAME_reg[k*W+i]). A wrong name can only make the proof fail.
python3 - "$work" <<'NAMES'
import re, sys
work = sys.argv[1]
release = set(open(f"{work}/in/release_bits.regs").read().split())
path = f"{work}/in/base_bits.v"
text = open(path).read()
widths = {m.group(2): int(m.group(1)) + 1
          for m in re.finditer(r"^\s*wire \[(\d+):0\] \\(\S+\[\d+\]) ;$", text, re.M)}
renamed = {}
for name in set(re.findall(r"^\s*\\\$_DFF\w* +\\(\S+_reg\[\d+\]\[\d+\]) ", text, re.M)):
    if name in release:
        continue
    stem, word, bit = re.fullmatch(r"(.*)_reg\[(\d+)\]\[(\d+)\]", name).groups()
    width = widths.get(f"{stem}[{word}]")
    if width:
        renamed[name] = f"{stem}_reg[{int(word) * width + int(bit)}]"
text = re.sub(r"^(\s*\\\$_DFF\w* +\\)(\S+) ", lambda m: m.group(1) + renamed.get(m.group(2), m.group(2)) + " ",
              text, flags=re.M)
open(path, "w").write(text)
with open(f"{work}/renamed.txt", "w") as out:
    out.writelines(f"{old}\t{new}\n" for old, new in sorted(renamed.items()))
base = set(re.findall(r"^\s*\\\$_DFF\w* +\\(\S+) ", text, re.M))
with open(f"{work}/unnamed.txt", "w") as out:
    out.writelines(f"base\t{name}\n" for name in sorted(base - release))
    out.writelines(f"release\t{name}\n" for name in sorted(release - base))
NAMES

# PROOFS
# The lowered copies against their references with every input free, then the lowered base against
# the lowered release in each mode. All proofs pair register by register from the first frame, so
# together they pair every register of the base with one of the release.
cd "$work"
verdict=0
prove() {
    job=$1
    cat > "$job.yaml" <<JOB
input_paths:
  - ['in/$2.v', 'in/base.v.boxes']
  - ['in/$3.v', 'in/base.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liblist]
registers: paired
coarse_cells: $4
fine_cells: both
golden_x: free
three_state: logic
clock: [clk, fe_clk, spi_sck]
control_rule: off
$5
budget_wall_s: 600
threads: $threads
report_json: $job.json
log_file: $job.eqlog
JOB
    status=0
    eqcheck --config "$job.yaml" > "$job.log" 2>&1 || status=$?
    python3 - "$job" "$status" >> summary.txt <<'SUMMARY'
import json, sys
job, status = sys.argv[1], int(sys.argv[2])
try:
    report = json.load(open(job + ".json"))
except (OSError, ValueError):
    print(f"{job}\texit {status}\tno report")
    sys.exit()
registers = report.get("registers", {})
counted = report.get("counted", {})
comparison = report.get("comparison", {})
first = (comparison.get("differences") or [{}])[0]
shown = ""
if first:
    shown = f"first {first.get('golden', '-')}"
    if first.get("witness_complete"):
        shown += f", counterexample of {first.get('frames', '-')} frames"
print(f"{job}\texit {status}\t{report['verdict']}\tpaired {registers.get('paired', '-')}"
      f"\tunpaired {registers.get('unpaired', '-')}\tstores {counted.get('stores', '-')}"
      f"\toutputs {counted.get('outputs_compared', '-')}\tmacro pins {counted.get('box_pins_compared', '-')}"
      f"\tdifferences {comparison.get('differences_found', '-')}\t{shown}")
SUMMARY
    if [ $status -eq 1 ] && [ $verdict -eq 0 ]; then verdict=1; fi
    if [ $status -gt 1 ]; then verdict=2; fi
}
prove lower_base base base_bits true ""
prove lower_release release release_bits true ""
prove func base_bits release_bits false "constants: {scan_en: 0, test_mode: 0}"
prove test base_bits release_bits false "constants: {scan_en: 0, test_mode: 1}"
prove free base_bits release_bits false ""
cat summary.txt
exit $verdict
