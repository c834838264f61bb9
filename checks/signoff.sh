#!/usr/bin/env bash
# Every level from its sources to GDS, the sign-off command on each, then the
# project's own checks, with a closing count and a record of the run. Both
# sign-off runs write their figures to runs/signoff.csv, which a release run
# compares later (make release).
set -u
cd "$(dirname "$0")/.."
log=build/signoff_run
rm -rf "$log" && mkdir -p "$log"
source checks/steps.sh
flags="--record"
started=$(date -u +%FT%TZ)
start=$SECONDS

# Each step's largest process, as GNU time reads it
timed() {
  local name=$1
  shift
  /usr/bin/time -f "%M" -o "$log/$name.peak_kb" "$@"
}

# The verdict must be PASS: an open or partial run is not signed off
signoff_level() {
  timed "$1_signoff" signoff run "signoff/$1.toml" -j "$2" $flags --out "build/signoff/$1"
  local status=$?
  verdict_in "build/signoff/$1/report.json" PASS && [ "$status" -eq 0 ]
}

# TILE
# The unit's levels check and its power read the tile's finished run, so the
# tile is signed off before the unit's run starts
step lrf_tile_layout timed lrf_tile_layout make LEVEL=lrf_tile THREADS=5 gds views
step lrf_tile_signoff signoff_level lrf_tile 8
step lrf_tile_power make LEVEL=lrf_tile check-power POWER_OUT="$log/lrf_tile_power.txt"

# UNIT
step lrf_unit_layout timed lrf_unit_layout make LEVEL=lrf_unit THREADS=5 gds views
step lrf_unit_signoff signoff_level lrf_unit 8
step lrf_unit_power make LEVEL=lrf_unit check-power POWER_OUT="$log/lrf_unit_power.txt"

# OWN CHECKS
for level in lrf_tile lrf_unit; do
  step ${level}_floorplan timed ${level}_floorplan make LEVEL=$level THREADS=5 check-floorplan
  step ${level}_checks timed ${level}_checks make LEVEL=$level THREADS=2 check-quick
  step ${level}_scan_faults make LEVEL=$level THREADS=2 check-scan-faults
done
step flat_timing timed flat_timing make LEVEL=lrf_unit THREADS=5 check-flat
step ir_shares make check-ir
for level in lrf_tile lrf_unit; do
  step ${level}_hold_buffers make LEVEL=$level check-hold-buffers
  step ${level}_spares make LEVEL=$level check-spares
done

# Every chain shifted, then the shortest reset and the first frames, on the
# finished netlists, and the damaged copies that it must catch
step lrf_unit_scan_reset make LEVEL=lrf_unit THREADS=2 check-scan-reset
step lrf_unit_scan_reset_faults make LEVEL=lrf_unit THREADS=2 check-scan-reset-faults

# The metal-only ECO stage on edited copies of the finished tile, and its
# refusals of damaged results, of bad edits and of hold that the last round
# still misses
step eco_route make LEVEL=lrf_tile THREADS=5 check-eco
step eco_route_faults make LEVEL=lrf_tile THREADS=5 check-eco-faults
step eco_apply_faults make LEVEL=lrf_tile THREADS=5 check-eco-apply-faults
step eco_hold_faults make LEVEL=lrf_tile THREADS=5 check-eco-hold-faults

# The stage on a written change of the unit with the patch's forcing off,
# which must stop at the proof
step eco_force_off make THREADS=5 check-eco-force-off

# HAND-OFF
step handoff make THREADS=5 handoff

# RECORD
{
  echo "commit: $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- . || echo ' (with uncommitted changes)')"
  echo "started: $started"
  echo "duration: $(((SECONDS - start) / 60)) min"
  echo "sign-off flags: $flags"
  for name in lrf_tile_layout lrf_tile_signoff lrf_unit_layout lrf_unit_signoff lrf_tile_floorplan \
    lrf_tile_checks lrf_unit_floorplan lrf_unit_checks flat_timing; do
    peak=$(tail -n 1 "$log/$name.peak_kb" 2> /dev/null)
    echo "peak memory, $name: $([[ $peak =~ ^[0-9]+$ ]] && echo "$((peak / 1024)) MB" || echo "not read")"
  done
  for level in lrf_tile lrf_unit; do
    grep -h -E "^SIGNOFF|^figures|^  [a-z]" "$log/${level}_signoff.log" 2> /dev/null || echo "$level: no verdict"
  done
  grep -h -E "^(PASS|FAIL) power breakdown" "$log"/lrf_*_power.log
  grep -h -E "^(PASS|FAIL) IR shares" "$log/ir_shares.log"
  grep -h "^flat timing" "$log/flat_timing.log"
  grep -h "^PASS hold buffers\|^FAIL hold buffers" "$log"/lrf_*_hold_buffers.log
  grep -h "^PASS spares\|^FAIL spares" "$log"/lrf_*_spares.log
  grep -h "^PASS scan reset\|^FAIL scan reset" "$log/lrf_unit_scan_reset.log"
  grep -h "^caught the walk flag\|^FAIL ECO forcing" "$log/eco_force_off.log"
  echo "steps: ${passed} passed, ${failed} failed"
} > "$log/record.txt" 2>&1
cat "$log/record.txt"

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
