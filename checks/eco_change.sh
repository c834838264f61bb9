#!/usr/bin/env bash
# Release 1.3's change in metal on the finished unit: the ECO, the project's
# checks of it and its sign-off, each a step of make signoff. Started by
# checks/signoff.sh beside the unit's own sign-off, with that run's log
# folder and sign-off flags; the counts go to eco_change.counts there.
set -u
cd "$(dirname "$0")/.."
log=$1
flags=$2
source checks/steps.sh

step eco_change_layout /usr/bin/time -f "%M" -o "$log/eco_change_layout.peak_kb" \
  make THREADS=5 eco-change-layout
step eco_change_checks make THREADS=3 eco-change-checks
step eco_change_signoff /usr/bin/time -f "%M" -o "$log/eco_change_signoff.peak_kb" \
  make THREADS=5 eco-change-signoff ECO_RECORD="$flags"
step eco_change_after make THREADS=5 eco-change-after

echo "$passed $failed" > "$log/eco_change.counts"
