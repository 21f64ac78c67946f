#!/usr/bin/env bash
# Builds and runs the tile unit testbench: run_tile_tb.sh [LANES [SEED]]
set -euo pipefail
cd "$(dirname "$0")/../.."

lanes="${1:-8}"
seed="${2:-1}"
work="${TILE_TB_BUILD:-build/tile_rtl}/tb_lanes$lanes"
mkdir -p "$work"

# The lane count lives in the package, so other counts build from a copy
sed "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" rtl/rast_pkg.sv > "$work/rast_pkg.sv"

verilator --binary --timing -j 4 --unroll-count 1 --top-module rast_tile_tb -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$work/obj" -o rast_tile_tb \
  "$work/rast_pkg.sv" rtl/rast_clock_gate.sv rtl/rast_lane*.sv rtl/rast_tile*.sv \
  tb/unit/ICGx1_ASAP7_75t_R.sv tb/unit/rast_tile_tb.sv > "$work/build.log" 2>&1 \
  || { tail -30 "$work/build.log"; exit 1; }
"$work/obj/rast_tile_tb" +seed="$seed"
