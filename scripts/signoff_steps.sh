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

# release 1.0's layouts of both levels, equal to the release's own, then
# the ECO on them and release 1.1's hand-off views
step layout make tile-abstract row-abstract NUM_CORES="$threads"
step release_1_0 make release-1.0-check
step eco_layout make eco-tile eco-tile-abstract eco-row eco-row-abstract NUM_CORES="$threads"
step handoff make handoff NUM_CORES="$threads"

# the tile first, since the row's run reads the tile's verdict
step signoff_tile signed_off signoff/rtr_tile.toml signoff_tile
step signoff_row signed_off signoff/rtr_row.toml signoff_row
step signoff_tile_eco signed_off eco/rtr_tile.toml signoff_tile_eco
step signoff_row_eco signed_off eco/rtr_row.toml signoff_row_eco

# the project's own checks
step project_checks make project-checks
step flat_timing make flat-timing
step clock_report make clock-report
step ir_placements make ir-placements
step scan_shift make scan-shift
step four_state_reset make four-state-reset
step equivalence_tile make equiv-tile
step equivalence_row make equiv-row

# the same checks on release 1.1's ECO'd layouts, with the patched reset
# check and the random-start sweep
eco_layouts=(CHECK_TILE_RESULTS="$PWD/build/flow/tile/results/asap7/rtr_tile/eco"
  CHECK_ROW_RESULTS="$PWD/build/flow/row/results/asap7/rtr_row/eco"
  CHECK_TILE_ABSTRACT="$PWD/build/eco/tile/abstract" CHECK_ROW_ABSTRACT="$PWD/build/eco/row/abstract")
step flat_timing_eco make flat-timing "${eco_layouts[@]}"
step clock_report_eco make clock-report "${eco_layouts[@]}"
step ir_placements_eco make ir-placements IR_ROW_SIGNOFF="$PWD/build/signoff/rtr_row-eco" \
  IR_TILE_SIGNOFF="$PWD/build/signoff/rtr_tile-eco" IR_TILE_ABSTRACT="$PWD/build/eco/tile/abstract" \
  IR_ROW_DESIGN=rtr_row-eco IR_TILE_DESIGN=rtr_tile-eco
step scan_shift_eco make scan-shift ROW_NETLIST="$PWD/build/flow/row/results/asap7/rtr_row/eco/6_final.v" \
  TILE_NETLIST="$PWD/build/flow/tile/results/asap7/rtr_tile/eco/6_final.v"
step four_state_reset_eco make eco-four-state-reset
step random_start_sweep make eco-random-start
step equivalence_tile_eco make eco-equiv-tile
step equivalence_row_eco make eco-equiv-row

summary signoff
