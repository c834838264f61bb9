#!/usr/bin/env bash
# Every level from its sources to GDS, the sign-off command on each, then the
# project's own checks, with a closing count
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_run
log=build/signoff_run
source checks/steps.sh

# The verdict must be PASS: an open or partial run is not signed off
signoff_level() {
  signoff run "signoff/$1.toml" -j 4 --out "build/signoff/$1"
  local status=$?
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
    "build/signoff/$1/report.json" && [ "$status" -eq 0 ]
}

for level in lrf_tile lrf_unit; do
  step "${level}_layout" make LEVEL=$level THREADS=5 gds views
  step "${level}_signoff" signoff_level $level
  step "${level}_floorplan" make LEVEL=$level THREADS=5 CHECK_DB=build/$level/6_final.def check-floorplan
  step "${level}_checks" make LEVEL=$level THREADS=2 check-quick
done
step flat_timing make LEVEL=lrf_unit THREADS=5 check-flat

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
