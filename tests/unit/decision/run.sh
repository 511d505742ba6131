#!/usr/bin/env bash
# Decision unit bench in Verilator: run.sh [OUT_DIR] [SEED]
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
out="${1:-$root/build/unit/decision}"
seed="${2:-1}"
mkdir -p "$out"
cd "$root"

python3 tests/unit/decision/gen_decision.py "$out/data" --seed "$seed"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb -Mdir "$out/obj" -o tb_decision \
    -f tests/unit/decision/files.f > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

"$out/obj/tb_decision" +data="$out/data" | tee "$out/run.log"
grep -q "^PASS decision" "$out/run.log"
