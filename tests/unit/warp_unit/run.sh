#!/usr/bin/env bash
# Warp unit bench in Verilator at both row widths: run.sh [BUILD_DIR]
set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${1:-$root/build/warp_unit}"
mkdir -p "$build"

python3 "$here/make_cases.py" "$build/cases"

sources=(
    "$here/tb_warp_unit.sv"
    "$root/rtl/me_warp_unit.v"
    "$root/rtl/me_warp_position.v"
    "$root/rtl/me_warp_fetch.v"
    "$root/rtl/me_bilinear.v"
    "$root/rtl/me_tile_store.v"
    "$root/rtl/me_sram_128x64.v"
    "$root/rtl/me_clock_gate.v"
    "$root/sim/ICGx2_ASAP7_75t_L.v"
    "$root/sim/fakeram7_128x64.v"
)

# The ECO's patched copy adds the tile-edge clamp
if [[ -f "$root/rtl/me_tile_clamp.v" ]]; then
    sources+=("$root/rtl/me_tile_clamp.v")
fi

for width in 8 4; do
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb -GROW_WIDTH="$width" \
        -Mdir "$build/obj_$width" -o tb_warp_unit "${sources[@]}" >"$build/build_$width.log"
    "$build/obj_$width/tb_warp_unit" +cases="$build/cases" | tee "$build/run_$width.log"
done
