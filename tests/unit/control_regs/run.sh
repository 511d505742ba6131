#!/usr/bin/env bash
# Control register unit bench in Verilator, at both row widths: run.sh [OUT_DIR]
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
out="${1:-$root/build/unit/control_regs}"
mkdir -p "$out"
cd "$root"

for width in 4 8; do
    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb -GROW_WIDTH=$width -Mdir "$out/obj$width" -o tb_control_regs \
        -f tests/unit/control_regs/files.f > "$out/build$width.log" 2>&1 \
        || { tail -30 "$out/build$width.log"; exit 1; }
    "$out/obj$width/tb_control_regs" | tee "$out/run$width.log"
    grep -q "^PASS control_regs" "$out/run$width.log"
done
