#!/usr/bin/env bash
# The sign-off command's release bars on both levels' built layouts, under
# which nothing may stay open and each figure is compared with the record
# that make signoff wrote. The layouts are brought up to date first, which
# changes nothing after make signoff on the same commit.
set -u
cd "$(dirname "$0")/.."
log=build/release_run
rm -rf "$log" && mkdir -p "$log"
source checks/steps.sh

release_level() {
  signoff run "signoff/$1.toml" -j "$2" --release --out "build/signoff/$1.release"
  local status=$?
  verdict_in "build/signoff/$1.release/report.json" PASS && [ "$status" -eq 0 ]
}

step layouts make LEVEL=lrf_unit THREADS=5 gds views
step lrf_tile_release release_level lrf_tile 8
step lrf_unit_release release_level lrf_unit 8
for level in lrf_tile lrf_unit; do
  grep -h "^SIGNOFF" "$log/${level}_release.log" || echo "$level: no verdict"
done

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
