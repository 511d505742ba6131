#!/usr/bin/env bash
# Miter of the search engine and a mutant of it, proved with Yosys and SymbiYosys
# scripts/mutant_miter.sh [--depth N] [--timeout S] [--engine ENGINE] [--expect pass|fail]
#     [--output NAME] [--dprove S] WORK_DIR PATCH READ_TOP RTL_FILES..
# With --dprove, SymbiYosys only writes the model and checks one cycle, and
# ABC's sequential equivalence check (dprove) decides the miter within S
# seconds.
set -euo pipefail

depth=64
timeout=2700
engine="smtbmc yices"
expect=pass
only=
dprove=
while [ $# -gt 0 ]; do
    case $1 in
        --depth) depth=$2; shift 2 ;;
        --engine) engine=$2; shift 2 ;;
        --timeout) timeout=$2; shift 2 ;;
        --expect) expect=$2; shift 2 ;;
        --output) only=$2; shift 2 ;;
        --dprove) dprove=$2; shift 2 ;;
        *) break ;;
    esac
done
if [ $# -lt 4 ]; then
    echo "usage: $0 [--depth N] [--timeout S] [--engine ENGINE] [--expect pass|fail] [--output NAME] [--dprove S] WORK_DIR PATCH READ_TOP RTL_FILES.." >&2
    exit 2
fi
patch_file=$(realpath "$2")
read_top=$(realpath "$3")
rtl=()
for file in "${@:4}"; do rtl+=("$(realpath "$file")"); done

mkdir -p "$1"
work=$(realpath "$1")
rm -rf "$work/mutant" "$work/proof" "$work"/*.il
mkdir -p "$work/mutant/rtl"
cd "$work"

cp "${rtl[@]}" mutant/rtl/
patch -s -p1 -d mutant < "$patch_file"
mutant=()
for file in "${rtl[@]}"; do mutant+=("mutant/rtl/$(basename "$file")"); done

# The clock gate is a library cell; here it is an empty box, which the
# rewrite below replaces.
cat > gate_box.v <<'EOF'
(* blackbox *)
module ICGx2_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
endmodule
EOF

# Two copies, renamed after flattening
# Memories become flip-flops, and no flip-flop is merged or given an enable,
# so that the rewrite below sees plain $dff cells.
cat > build.ys <<EOF
read_verilog gate_box.v
read_slang --top me_search_engine_read ${rtl[*]} $read_top
hierarchy -top me_search_engine_read
proc
flatten
memory_collect
memory_map
opt_clean
rename me_search_engine_read design_read
design -stash design
read_verilog gate_box.v
read_slang --top me_search_engine_read ${mutant[*]} $read_top
hierarchy -top me_search_engine_read
proc
flatten
memory_collect
memory_map
opt_clean
rename me_search_engine_read mutant_read
design -stash mutant
design -copy-from design -as design_read design_read
design -copy-from mutant -as mutant_read mutant_read
read_verilog gate_box.v
read_verilog -formal proof_top.v
hierarchy -top proof_top
proc
flatten
opt_clean
setundef -zero -init
write_rtlil gated.il
EOF

# Proof top: shared inputs, scan off, reset in the first cycle, and every
# output of the two copies equal from then on, or only the one named
python3 - "$read_top" "$only" > proof_top.v <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
only = sys.argv[2]
header = text[text.index("module me_search_engine_read"):text.index(");")]
ports = re.findall(r"(input|output)\s+wire\s*(\[[^]]*\])?\s*(\w+)", header)
inputs = [(width, name) for kind, width, name in ports if kind == "input" and name != "scan_en"]
outputs = [(width, name) for kind, width, name in ports if kind == "output"]
if only and only not in [name for _, name in outputs]:
    sys.exit("miter: no output named %s" % only)
print("module proof_top (")
print(",\n".join(f"    input wire {width} {name}" for width, name in inputs))
print(");")
for side in ("design", "mutant"):
    for width, name in outputs:
        print(f"    wire {width} {side}_{name};")
    connections = [f".{name}({name})" for _, name in inputs] + [".scan_en(1'b0)"]
    connections += [f".{name}({side}_{name})" for _, name in outputs]
    print(f"    {side}_read u_{side} (" + ", ".join(connections) + ");")
print("    reg first = 1'b1;")
print("    always @(posedge clk) first <= 1'b0;")
print("    always @(*) begin")
print("        if (first) assume (rst);")
for _, name in outputs:
    if not only or name == only:
        print(f"        if (!first) assert (design_{name} == mutant_{name});")
print("    end")
print("endmodule")
EOF

yosys -q -l build.log build.ys

# The gated clock as an enable
# The kit's clock gate latches its enable while the clock is low, so a
# flip-flop behind it loads at a clock edge exactly when the enable was high
# in the cycle before. Each such flip-flop becomes a $dffe on clk with that
# enable, since the proof has one clock.
python3 - gated.il miter.il "$only" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
gates = {}
def gate(match):
    body = match.group(0)
    pins = dict(re.findall(r"^\s*connect \\(\w+) (.+)$", body, re.M))
    if pins.get("SE") not in ("1'0", "0'"):
        sys.exit("miter: clock gate with scan enable %s" % pins.get("SE"))
    gates[pins["GCLK"]] = (pins["CLK"], pins["ENA"])
    return ""
text = re.sub(r"^  cell \\ICGx2_ASAP7_75t_L .*?^  end\n", gate, text, flags=re.M | re.S)
if not gates:
    # One output's cone may hold no gated flip-flop at all
    if len(sys.argv) > 3 and sys.argv[3]:
        if re.search(r"^\s*cell \\ICGx2_ASAP7_75t_L ", text, re.M):
            sys.exit("miter: clock gate cells left unparsed")
        open(sys.argv[2], "w").write(text)
        print("miter: no clock gate in the cone of %s" % sys.argv[3])
        sys.exit(0)
    sys.exit("miter: no clock gate found")
moved = 0
def flop(match):
    global moved
    body = match.group(0)
    clock = re.search(r"^\s*connect \\CLK (.+)$", body, re.M).group(1)
    if clock not in gates:
        return body
    source, enable = gates[clock]
    moved += 1
    body = body.replace("  cell $dff ", "  cell $dffe ", 1)
    body, count = re.subn(r"^(    parameter \\CLK_POLARITY (1|1'1)\n)", r"\1    parameter \\EN_POLARITY 1\n", body, count=1, flags=re.M)
    if count != 1:
        sys.exit("miter: flip-flop on a falling edge behind a clock gate")
    body = body.replace("    connect \\CLK %s\n" % clock, "    connect \\CLK %s\n    connect \\EN %s\n" % (source, enable), 1)
    return body
text = re.sub(r"^  cell \$dff .*?^  end\n", flop, text, flags=re.M | re.S)
left = [c for c in re.findall(r"^\s*connect \\CLK (.+)$", text, re.M) if c in gates]
if left:
    sys.exit("miter: %d clock pins still on a gated clock" % len(left))
open(sys.argv[2], "w").write(text)
print("miter: %d clock gates, %d flip-flops moved to their enables" % (len(gates), moved))
EOF

mode=prove
if [ -n "$dprove" ]; then
    mode=bmc
    depth=1
    engine="abc bmc3"
fi
cat > proof.sby <<EOF
[options]
mode $mode
depth $depth
timeout $timeout

[engines]
$engine

[script]
read_rtlil miter.il
prep -top proof_top

[files]
miter.il
EOF

status=0
/usr/bin/time -v sby -f proof.sby > sby.log 2> time.txt || status=$?
grep -E 'summary|DONE' sby.log | tail -12
grep -h -E 'Elapsed|Maximum resident' time.txt || true

# The miter as ABC reads it: the assumption folded into the output, which
# must stay 0 from the initial state. Only ABC's own verdict lines decide.
if [ -n "$dprove" ]; then
    aig=proof/model/design_aiger.aig
    if [ "$(cat proof/status 2>/dev/null | cut -d ' ' -f 1)" != PASS ] || [ ! -s $aig ]; then
        echo "miter: no model, or the first cycle already differs (see $work/sby.log)" >&2
        exit 1
    fi
    status=0
    /usr/bin/time -v timeout $((dprove + 60)) yosys-abc -c "read_aiger $aig; fold; strash; print_stats; dprove -v -T $dprove; print_status" \
        > dprove.log 2> dprove_time.txt || status=$?
    grep -E 'i/o =|K-step|Networks are|Status =|asserted' dprove.log | sed 's/\x1b\[[0-9;]*m//g' | tail -8
    grep -h -E 'Elapsed|Maximum resident' dprove_time.txt || true
    verdict=undecided
    grep -q '^Networks are equivalent' dprove.log && verdict=pass
    grep -q '^Networks are not equivalent' dprove.log && verdict=fail
    if [ $verdict = "$expect" ]; then
        echo "miter: $(basename "$patch_file"): $expect, as expected"
        exit 0
    fi
    echo "miter: $(basename "$patch_file"): expected $expect, dprove $verdict, exit $status (see $work/dprove.log)" >&2
    exit 1
fi

if [ "$(cat proof/status 2>/dev/null | cut -d ' ' -f 1)" = "$(echo $expect | tr a-z A-Z)" ]; then
    echo "miter: $(basename "$patch_file"): $expect, as expected"
    exit 0
fi
echo "miter: $(basename "$patch_file"): expected $expect, sby exit $status (see $work/sby.log)" >&2
exit 1
