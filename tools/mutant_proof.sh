#!/usr/bin/env bash
# Proof of a mutant of the search engine against the unmutated one, by eqcheck
# tools/mutant_proof.sh [--threads N] [--wall S] [--outputs all|read] [--expect same|different]
#     WORK_DIR PATCH READ_TOP RTL_FILES..
set -euo pipefail

threads=4
wall=2700
outputs=read
expect=same
while [ $# -gt 0 ]; do
    case $1 in
        --threads) threads=$2; shift 2 ;;
        --wall) wall=$2; shift 2 ;;
        --outputs) outputs=$2; shift 2 ;;
        --expect) expect=$2; shift 2 ;;
        *) break ;;
    esac
done
if [ $# -lt 4 ] || [[ ! $outputs =~ ^(all|read)$ ]] || [[ ! $expect =~ ^(same|different)$ ]]; then
    echo "usage: $0 [--threads N] [--wall S] [--outputs all|read] [--expect same|different] WORK_DIR PATCH READ_TOP RTL_FILES.." >&2
    exit 2
fi
patch_file=$(realpath "$2")
read_top=$(realpath "$3")
rtl=()
for file in "${@:4}"; do rtl+=("$(realpath "$file")"); done

# eqcheck refuses paths through a symbolic link and inputs in the folder it
# runs in, so it runs in the real work folder with its inputs in in/
mkdir -p "$1"
work=$(realpath "$1")
rm -rf "$work/in" "$work/mutant" "$work/report.json" "$work/eqcheck.log" "$work/difference.vcd"
mkdir -p "$work/in" "$work/mutant/rtl"
cd "$work"

# Mutated copy of the RTL
cp "${rtl[@]}" mutant/rtl/
patch -s -p1 -d mutant < "$patch_file"
mutant=()
for file in "${rtl[@]}"; do mutant+=("$work/mutant/rtl/$(basename "$file")"); done

# Top of the proof
# With --outputs read, the wrapper in READ_TOP shows the read and write
# addresses and the write data only while their enable is high, as the
# current buffer takes them.
top=me_search_engine
if [ $outputs = read ]; then
    top=me_search_engine_read
    rtl+=("$read_top")
    mutant+=("$read_top")
fi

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
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done

# Reference: the unmutated RTL
gatesyn ref --top $top "${lib_flags[@]}" --threads "$threads" --findings in/findings.txt \
    -o in/ref.v "${rtl[@]}" > reference.log 2>&1 || { tail -20 reference.log; exit 1; }

# Candidate: the mutated RTL, synthesized
# The flip-flops keep their polarity, and the inner stages guide the proof.
gatesyn --top $top "${lib_flags[@]}" --threads "$threads" --same-polarity \
    --dont-use 'SDF*' --dont-use 'DFFL*' --dont-use 'DFFASR*' --dont-use 'DHL*' --dont-use 'DLL*' \
    --stages in/stages -o in/net.v "${mutant[@]}" > synth.log 2>&1 || { tail -20 synth.log; exit 1; }

# Job
# Both designs run from the synchronous reset, held for one tick, and are
# compared on every tick after it. Registers that the reset leaves unset may
# power up in the golden as the candidate's do. Scan is compared in
# functional mode.
quoted=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: reset
reset: {rst: 1}
reset_cycles: 1
unset_registers: chosen_after_reset
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall
report_json: report.json
log_file: eqcheck.log
trace_vcd: difference.vcd
EOF

status=0
/usr/bin/time -v eqcheck --config job.yaml > eqcheck.out 2> time.txt || status=$?
grep -h 'Verdict' eqcheck.out || tail -20 eqcheck.out
grep -h -E 'Elapsed|Maximum resident' time.txt || true

# Exit 0 alone is a proof, exit 1 alone a difference, exit 2 no answer
case $expect:$status in
    same:0) echo "mutant proof: $(basename "$patch_file") equals the design at the outputs ($outputs)" ;;
    different:1) echo "mutant proof: $(basename "$patch_file") differs from the design at the outputs ($outputs), as expected" ;;
    *)
        echo "mutant proof: expected $expect, eqcheck exit $status (see $work/eqcheck.log)" >&2
        exit 1 ;;
esac
