#!/usr/bin/env bash
# Landing checks, one line each; the last line counts them
cd "$(dirname "$0")/.."
step_folder=build/ci
source scripts/steps.sh

# The layout keeps its thread count, since the flow's results follow it.
# Checks that do not touch the layout share the other cores.
threads=${CI_THREADS:-8}
side_threads=${CI_SIDE_THREADS:-6}

# bench, coverage and mutants on the RTL, beside the layout at full size
(
  step bench_tile signoff run signoff/rtr_tile.toml -j "$side_threads" --only lock,design,bench --out build/signoff_ci/bench_tile
  step bench_row signoff run signoff/rtr_row.toml -j "$side_threads" --only lock,design,bench,coverage,mutants --out build/signoff_ci/bench_row
) &
(
  step flow_tile make tile-final tile-abstract NUM_CORES="$threads"
  step flow_row make row-final row-abstract NUM_CORES="$threads"
) &
wait

# constraints on the placed layouts, then the routed layouts' router rules,
# opens, supplies, constraints and slack, one level beside the other
(
  step early_tile signoff run signoff/rtr_tile.toml -j 7 --early build/flow/tile/results/asap7/rtr_tile/base/3_place.def --out build/signoff_ci/early_tile
  step routed_tile signoff run signoff/rtr_tile.toml -j 7 --only routing,grid,constrained,exceptions,slack --out build/signoff_ci/routed_tile
) &
(
  step early_row signoff run signoff/rtr_row.toml -j 7 --early build/flow/row/results/asap7/rtr_row/base/3_place.def --out build/signoff_ci/early_row
  step routed_row signoff run signoff/rtr_row.toml -j 7 --only routing,grid,constrained,exceptions,slack --out build/signoff_ci/routed_row
) &
wait

# release 1.1: the ECO on the routed databases, then the patched bench and
# the ECO'd layouts' router rules and slack
step eco_layout make eco-tile eco-tile-abstract eco-row NUM_CORES="$threads"
(
  step eco_bench_tile signoff run eco/rtr_tile.toml -j "$side_threads" --only lock,design,bench --out build/signoff_ci/eco_bench_tile
  step eco_bench_row signoff run eco/rtr_row.toml -j "$side_threads" --only lock,design,bench --out build/signoff_ci/eco_bench_row
) &
(
  step eco_routed_tile signoff run eco/rtr_tile.toml -j 7 --only frozen,placement,structure,routing,constrained,slack,goals --out build/signoff_ci/eco_routed_tile
  step eco_routed_row signoff run eco/rtr_row.toml -j 7 --only frozen,placement,structure,routing,constrained,slack --out build/signoff_ci/eco_routed_row
) &
wait

# floorplan and scan targets, Vt share
step project_checks make project-checks

# clock trees, flat timing and the scan and reset simulations
step clock_report make clock-report
step flat_timing make flat-timing
step scan_shift make scan-shift
step four_state_reset make four-state-reset

# last netlist of the flow against the RTL, release 1.0's layouts as they
# were, and the ECO'd netlists against the patched RTL
step equivalence_tile make equiv-tile
step equivalence_row make equiv-row
step release_1_0 make release-1.0-check
step eco_equivalence_tile make eco-equiv-tile
step eco_equivalence_row make eco-equiv-row

summary ci
