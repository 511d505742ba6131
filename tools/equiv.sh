#!/usr/bin/env bash
# Equivalence of a placed netlist with the RTL, by eqcheck
# tools/equiv.sh [--threads N] [--fault] WORK_DIR NETLIST STAGES_DIR ROW_WIDTH RTL_FILES..
set -euo pipefail

threads=4
fault=0
while [ $# -gt 0 ]; do
    case $1 in
        --threads) threads=$2; shift 2 ;;
        --fault) fault=1; shift ;;
        *) break ;;
    esac
done
if [ $# -lt 5 ]; then
    echo "usage: $0 [--threads N] [--fault] WORK_DIR NETLIST STAGES_DIR ROW_WIDTH RTL_FILES.." >&2
    exit 2
fi
netlist=$(realpath "$2")
stages=$(realpath "$3")
row_width=$4
rtl=()
for file in "${@:5}"; do rtl+=("$(realpath "$file")"); done

# eqcheck refuses paths through a symbolic link and inputs in the folder it
# runs in, so it runs in the real work folder with its inputs in in/
mkdir -p "$1"
work=$(realpath "$1")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cd "$work"

# Libraries at the slow corner, as in synthesis
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for flavour in LVT RVT SLVT; do
    libs+=("$nldm/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib")
    libs+=("$nldm/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz")
    for group in SIMPLE AO OA; do
        libs+=("$nldm/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz")
    done
done
libs+=("$nldm/fakeram_256x64.lib" "$nldm/fakeram7_128x64.lib")

# Reference
# The RTL ties scan_out low and the stitch drives it from the chains, so the
# port is compared in neither design.
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
gatesyn ref --top steerage_me -G "ROW_WIDTH=$row_width" "${lib_flags[@]}" \
    --remove-port scan_out --threads "$threads" --findings in/findings.txt \
    -o in/ref.v "${rtl[@]}" > reference.log 2>&1 || { tail -20 reference.log; exit 1; }

# Netlist without scan_out
sed -e '/^ *scan_out,$/d' -e '/^ *output \[15:0\] scan_out;$/d' -e '/^ *assign scan_out\[[0-9]*\] = /d' \
    "$netlist" > in/net.v
if grep -q scan_out in/net.v; then
    echo "equiv: scan_out is still in $work/in/net.v" >&2
    exit 1
fi

# Fault for the check itself: the inverter before a ready or valid output
# is taken out. These ports come from registers with a reset, so eqcheck can
# show the difference. A fault deep in the unreset data path ran out of its
# budget instead (exit 2), which fails the check too but says less.
if [ $fault = 1 ]; then
    python3 - in/net.v <<'EOF'
import re, sys
path = sys.argv[1]
text = open(path).read()
ports = set(re.findall(r"^ *output (\w+_(?:ready|valid));$", text, re.M))
for match in re.finditer(r"^ INVx\w+ (\S+) \(\.A\((\S+)\),\n +\.Y\((\w+)\)\);\n", text, re.M):
    if match.group(3) in ports:
        break
else:
    sys.exit("equiv: no inverter before a ready or valid output")
name, source, port = match.groups()
text = text[:match.start()] + f" assign {port} = {source};\n" + text[match.end():]
open(path, "w").write(text)
print(f"equiv: fault: inverter {name} before {port} removed")
EOF
fi

# Guide from the inner stages of synthesis; without it the proof ran for
# minutes instead of seconds. Hard links keep the copy cheap.
cp -al "$stages" in/stages

# Job
# Only clk is an input clock. ctl_clk comes out of the library clock gate
# u_ctl_clock_gate, which both designs hold as a cell. Scan is compared in
# functional mode (scan_en low).
quoted=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'steerage_me'
verilog_design2_top: 'steerage_me'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 600
report_json: report.json
log_file: eqcheck.log
EOF

status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h 'Verdict' eqcheck.out || tail -20 eqcheck.out

# Exit 0 alone is a proof. With the fault, exit 1 alone is a pass.
if [ $fault = 1 ]; then
    if [ $status = 1 ]; then
        echo "equiv: fault found, eqcheck exit 1"
        exit 0
    fi
    echo "equiv: fault not found, eqcheck exit $status" >&2
    exit 1
fi
if [ $status != 0 ]; then
    echo "equiv: not proved, eqcheck exit $status (see $work/eqcheck.log)" >&2
    exit 1
fi
echo "equiv: $(basename "$netlist") equals the RTL at ROW_WIDTH $row_width"
