#!/usr/bin/env bash
# Build and run the search engine's unit bench: run.sh [ROW_WIDTH] [SEED] [SCENES] [PASSES]
set -euo pipefail
cd "$(dirname "$0")/../../.."

row_width=${1:-8}
seed=${2:-1}
scenes=${3:-8}
passes=${4:-40}
scratch=${SCRATCH:-/var/cache/steerage_me/engine}
data=$scratch/data_${seed}_${scenes}x${passes}
build=$scratch/obj_rw$row_width

python3 tests/unit/search_engine/gen.py "$data" --seed "$seed" --scenes "$scenes" --passes "$passes"

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb -GROW_WIDTH="$row_width" --Mdir "$build" \
    -f tests/unit/search_engine/files.f -o tb_rw$row_width >"$scratch/build_rw$row_width.log" 2>&1 || {
    tail -40 "$scratch/build_rw$row_width.log"
    exit 1
}

"$build/tb_rw$row_width" +dir="$data"
