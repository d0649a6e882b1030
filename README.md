# Lopburi-RTR router row

Lopburi-RTR is one row of the on-wafer network of an AI processor: eight
identical seven-port router tiles (`rtr_tile`, hardened once and placed eight
times) and a small top level (`rtr_row`), in ASAP7 at 1.05 GHz (952 ps at SS,
0.63 V, 100 C), fed from a VDD/VSS bump array at 50 um pitch. Each tile has
north, south, east and west mesh ports, east and west express ports to the
tile four positions away, and a local port to its cluster. Every port is a
credit-based link of 72-bit flits with three virtual-channel classes. The top
holds the express links' register stages, the configuration ring master, the
row congestion summary and the root clocks and resets.

![routed row](runs/rtr_row.png)

The design is **not signed off**. The tile has passed a whole sign-off run
(SIGNOFF PASS, tile-signoff-4 in `runs/tile-signoff.rst`). The row is routed
but misses timing at its port inputs and has had no whole sign-off run. Everything open stands in `signoff/pending`
with its figure. The figures below come from the runs named in the last
column, whose records are in [runs/index.rst](runs/index.rst). `bench-d5` is
the sign-off bench of the row at `BUFFER_DEPTH` 5 (`runs/bench-mutants.rst`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, tile | 952 ps at SS, slack >= 0 in both modes and all corners | setup +27.4 ps (SS), hold +7.3 ps (FF) | tile-signoff-4 |
| core clock, row | 952 ps at SS, slack >= 0 | setup -21.1 ps (SS), hold -19.6 ps func and -62.3 ps shift (FF) | row-final |
| router latency | at most 6 cycles | 6 | bench-d5 |
| express link | exactly 2 register stages | 2 cycles | bench-d5 |
| tile throughput | >= 0.99 x 7 x min(D, 4) / 4 flits per cycle | 7.00 on every tile (share 1.00) | bench-d5 |
| buffer depth D | 2 to 6, placed count nearest 41,000 | 5 (39,399 placed at first placement) | tile-buffer-depth |
| tile cells | estimate 41,000, limit 82,000 | 35,967 synthesized, 49,017 placed after repair | tile-signoff-4 |
| top cells | estimate 16,000, limit 32,000 | 22,734 placed (own cells, buffers included) | row-final |
| SLVT share | under 28% of cells | tile 3.9%, row 3.8% | `make check-vt` |
| static IR drop | tile 0.8% and row 1.6% at measured power, 3% at 1.25 x in all eight placements | tile 0.23%; row and placements not yet run | tile-signoff-4 |
| DRC, LVS, router rules | clean | tile clean; row 0 router violations, decks not yet run | tile-signoff-4, row-final |
| mutants | 26 of 30, and 14 of 20 in control logic | tile draw 26 of 30 (86.7%) and 19 of 20; row draw 23 and 19 | tile-signoff-4, bench-d5 |
| coverage | 90% of lines and branches | 100% lines, 99.5% branches | bench-d5 |

## Using it

The project needs the `signoff` command, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Verilator, Yosys, KLayout and the ASAP7 kit, plus the
synthesis, place-and-route, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst). `rumur` (Debian package)
runs the protocol models.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants under sign-off, the layout of both levels as far as it goes, early sign-off on the placed layouts, routed-layout checks, the floorplan and Vt checks and equivalence |
| `make tile-final`, `make row-route` | the layout flow by stage (see `flow/flow.mk`); a stage reruns when the content of its inputs changes |
| `make bench`, `make bench-<run>` | the row testbench in Verilator |
| `make model` | the Murphi models of the credit protocol (outside CI) |
| `make project-checks` | floorplan, abutment, scan and Vt targets |
| `signoff run signoff/rtr_tile.toml` | sign-off of the tile, then `signoff/rtr_row.toml` for the row |

`build/` is kept outside the checkout (a link to a folder under `/var/cache`).

## Documents

- [doc/specification.rst](doc/specification.rst): the design, floorplan, clocks, power grid and budgets
- [doc/interface.rst](doc/interface.rst): ports, flits, routing, resets, ring and registers
- [doc/integration.rst](doc/integration.rst): what die integration needs
- [doc/design_review.rst](doc/design_review.rst): review cases, their fixes and the tests that cover them
- [doc/model.rst](doc/model.rst): the protocol models
- [runs/index.rst](runs/index.rst): the table of runs and their records
