#!/usr/bin/env bash
# Every check that runs on a landing, in order, with a closing count
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
log=build/ci
source checks/steps.sh

# A partial or open verdict exits 0, so the verdict in the report is read too
signoff_step() {
  local out=$1
  shift
  signoff run "$@" --out "build/signoff/$out" || return 1
  verdict_in "build/signoff/$out/report.json" PASS PARTIAL OPEN
}

# MODEL
step model_tests python3 -m pytest -q tests

# The IR shares, hold buffer, spare, power breakdown and strip fill checks on
# their written inputs; sign-off and the layouts give them real ones
step ir_shares_faults make check-ir-faults
step hold_buffers_faults make check-hold-buffers-faults
step spares_faults make check-spares-faults
step power_breakdown_faults make check-power-breakdown-faults
step strip_fill_faults make check-strip-fill-faults

# The ECO patch engine on its written case and bad layouts, and the trial
# copies on a stale patch and a trial that changes no vector
step eco_patch make check-eco-patch
step eco_copy_faults make eco-copy-faults

# FUNCTION
# Both levels' benches, mutants and coverage run side by side with the flow
signoff_step ci_tile_function signoff/lrf_tile.toml --only lock,design,bench,mutants,coverage -j 3 > "$log/tile_function.out" 2>&1 &
tile_function=$!
signoff_step ci_unit_function signoff/lrf_unit.toml --only lock,design,bench,mutants,coverage -j 5 > "$log/unit_function.out" 2>&1 &
unit_function=$!

# SRAM READ DATA
# The unit's RTL, whose SRAM outputs hold over idle edges, so a late use
# shows no unknown value
step unit_read_data make LEVEL=lrf_unit THREADS=2 check-read-data
step unit_read_data_faults make LEVEL=lrf_unit THREADS=2 check-read-data-faults

# TILE FLOW TO PLACEMENT
step tile_flow make LEVEL=lrf_tile THREADS=4 ci place
step tile_floorplan make LEVEL=lrf_tile THREADS=4 check-floorplan
step tile_floorplan_faults make LEVEL=lrf_tile THREADS=4 check-floorplan-faults
step tile_early signoff_step ci_tile_early signoff/lrf_tile.toml --early build/lrf_tile/5_place.def -j 2
step tile_quick make LEVEL=lrf_tile THREADS=2 check-quick
step tile_quick_faults make LEVEL=lrf_tile THREADS=2 check-quick-faults

# UNIT FLOW TO PLACEMENT
# The unit takes the placed tile's views, since CI does not route the tile
step unit_flow make LEVEL=lrf_unit TILE_VIEWS=place THREADS=4 place check
step unit_floorplan make LEVEL=lrf_unit TILE_VIEWS=place THREADS=4 check-floorplan
step unit_early signoff_step ci_unit_early signoff/lrf_unit.toml --early build/lrf_unit/5_place.def \
  -D tile_views=build/lrf_tile/views_place -j 2
step unit_quick make LEVEL=lrf_unit TILE_VIEWS=place THREADS=2 check-quick
step unit_quick_faults make LEVEL=lrf_unit TILE_VIEWS=place THREADS=2 check-quick-faults
step unit_scan_reset make LEVEL=lrf_unit TILE_VIEWS=place THREADS=2 check-scan-reset
step unit_scan_reset_faults make LEVEL=lrf_unit TILE_VIEWS=place THREADS=2 check-scan-reset-faults

step tile_function wait $tile_function
cat "$log/tile_function.out" > "$log/tile_function.log"
step unit_function wait $unit_function
cat "$log/unit_function.out" > "$log/unit_function.log"
for name in tile_function unit_function; do
  grep -E "^(PASS|FAIL|SIGNOFF|figures)|note: survivor" "$log/$name.out" | sed 's/^/    /'
done

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
