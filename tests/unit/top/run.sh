#!/usr/bin/env bash
# Build the top-level smoke bench and run it: run.sh [ROW_WIDTH] [SEEDS]
set -euo pipefail
cd "$(dirname "$0")/../../.."

row_width=${1:-8}
seeds=${2:-3}
scratch=${SCRATCH:-/var/cache/steerage_me/top}
build=$scratch/smoke_rw$row_width
mkdir -p "$scratch"

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --top-module top_smoke_tb -GROW_WIDTH="$row_width" --Mdir "$build" \
    rtl/*.v sim/*.v tests/unit/top/top_smoke_tb.sv >"$scratch/smoke_build_rw$row_width.log" 2>&1 || {
    tail -40 "$scratch/smoke_build_rw$row_width.log"
    exit 1
}

failed=0
for seed in $(seq 1 "$seeds"); do
    for gaps in 0 1; do
        if "$build/Vtop_smoke_tb" +seed="$seed" +gaps="$gaps" | tee "$scratch/smoke_rw${row_width}_${seed}_${gaps}.log" | grep -q "^BENCH PASS"; then
            echo "seed $seed gaps $gaps: pass"
        else
            echo "seed $seed gaps $gaps: FAIL"
            failed=1
        fi
    done
done
exit $failed
