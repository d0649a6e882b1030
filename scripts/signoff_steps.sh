#!/usr/bin/env bash
# Both levels to GDS, a whole sign-off run of each, then the project's own checks
cd "$(dirname "$0")/.."
step_folder=build/signoff_steps
source scripts/steps.sh

threads=${SIGNOFF_THREADS:-8}

# SIGNOFF_ARGS adds options to both whole runs: --record to renew the figures
# in runs/signoff.csv, or --release for the release bars, which compare with
# that record and so take no --record in the same run. Only a PASS verdict
# counts here: an OPEN run exits 0 as well.
signed_off() {
  signoff run "$1" -j "$threads" ${SIGNOFF_ARGS:-} && tail -n 1 "$step_folder/$2.log" | grep -q '^SIGNOFF PASS'
}

# layout of both levels and the hand-off views
step layout make handoff NUM_CORES="$threads"

# the tile first, since the row's run reads the tile's verdict
step signoff_tile signed_off signoff/rtr_tile.toml signoff_tile
step signoff_row signed_off signoff/rtr_row.toml signoff_row

# the project's own checks
step project_checks make project-checks
step flat_timing make flat-timing
step clock_report make clock-report
step ir_placements make ir-placements
step scan_shift make scan-shift
step four_state_reset make four-state-reset
step equivalence_tile make equiv-tile
step equivalence_row make equiv-row

summary signoff
