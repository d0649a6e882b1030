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

**Release 1.0** was built from a clean checkout of commit `e2cce8d` into an
empty build folder by `make signoff` (`runs/release-1.0.rst`). The tile is
signed off: its whole run ends in SIGNOFF PASS, and so does its run under the
release bars (`signoff run --release`). The row is **not signed off**:
its whole run ends in SIGNOFF OPEN, with every check passed but the mutant
score, which stays at 25 of 30 against a bar of 26, and its run under the
release bars ends in SIGNOFF FAIL on that check alone. Of the five survivors,
three sit in logic that no legal packet reaches (a known redundancy of the
uniform port design, 805 cells a tile, in `doc/specification.rst`), one is a
32-bit counter's bit 22, and one matches the original with four unreset flops
inverted (`runs/bench-mutants.rst`). Every project check of the release
passed.

After release 1.0, the round-robin bound became an assertion in every
arbiter, in switch and in VC allocation, and the bench was cut from 92,068 to
61,418 cycles, the last step by running `clk` at a third of its rate during
status reads on an empty row (`runs/bench-time.rst`). Commit `e42d89a` was
then built in a fresh clone into a new, empty build folder by `make signoff`
(`runs/release-1.0.rst`, last section). Its netlists and layouts are the same
as release 1.0's. The tile's whole run (tile-signoff-11) ends in SIGNOFF PASS
and the row's (row-signoff-7) in SIGNOFF OPEN on the same five mutant
survivors, and every project check passed. The bench took 29.3 s in the
tile's whole run and 23.1 s in the row's, under the goal of 32 s. What else is
open stands in `signoff/pending` with its figure: the tile's port cells are
not held to its edges. A release 1.0 row can come up configured from a random
power-up state unless `rst_n` is held past the ring reset, and its tiles can
take two different row positions from one update, both of which release 1.1
below removes. The RTL was frozen at commit `9415996` and changed four times since:
for the row's failing gate-level runs, for the four-state reset check, and
twice for the round-robin assertions, which synthesis removes.

**Release 1.1** is release 1.0 with a functional ECO at each level, made on
release 1.0's routed databases (`eco/`). It makes two changes. At power-up
the two resets now only need to overlap, in either release order and at any
offset: a ring reset seen during the start-up wait drops the shadow copy, so
every tile comes up unconfigured from any start state
(`runs/random-start.rst`, `runs/tile-eco.rst`). And an update now commits
the ring master's row registers as they stand when the frame passes the
master, which carries them in the frame, so a master write behind it can no
longer leave the tiles on two different row positions
(`runs/ring-update-order.rst`). `rtl/`, the testbench, `sdc/` and `flow/` stay
as release 1.0 left them, the changes are patches in `eco/patches/`, and
`make release-1.0-check` shows that the build still gives release 1.0's
netlists and DEFs.

Release 1.1 was built by `make signoff` from a clean clone of commit
`9a1f1d8` into an empty build folder (`runs/release-1.1.rst`). The tile's ECO
(`eco/tile_eco.tcl`) added 71 cells and moved 16 gate inputs, and the router
laid 206 nets again, 175 whose pins changed. The row's ECO
(`eco/row_eco.tcl`) added 121 cells, 62 of them buffers on nets that cross
the ring master's two register groups, and laid 235 nets again, 182 whose
pins changed. No release 1.0 cell moved or changed size, and the clock trees
kept their cells and sinks. The ECO'd tile's whole run (tile-eco-signoff-2)
ends in SIGNOFF PASS, with setup +17.3 ps and hold +6.3 ps against release
1.0's +15.7 ps and +5.9 ps in the same build. The ECO'd row's
(row-eco-signoff-2) ends in SIGNOFF OPEN on the mutant score alone, 25 of 30
with release 1.0's five survivors, with setup +32.8 ps and hold +5.4 ps
against +33.2 ps and +6.0 ps. Flat timing gives +16.0 ps and +6.9 ps, and
every project check passed on the ECO'd layouts, the 72 random power-up
starts among them. The bench took 22.8 s and 22.7 s in those runs. Under the
release bars (`signoff run --release`) the ECO'd tile ends in SIGNOFF PASS
and the ECO'd row in SIGNOFF FAIL on the mutant check alone, its record
figures within 2%. Release 1.1's tile is signed off, and its row, like
release 1.0's, is not. What else is open stands in `signoff/pending`. `make handoff` gives release 1.1's views, and `make
handoff-1.0` release 1.0's.

The figures below are those of release 1.0 (layouts identical to commit
`72fa3b4`'s) unless the run column names another.

| target | specification | measured | run |
|---|---|---|---|
| core clock, tile | 952 ps at SS, slack >= 0 in both modes and all corners | setup +15.7 ps (SS), hold +5.9 ps (FF) | release 1.0 |
| core clock, row | 952 ps at SS, slack >= 0 | setup +33.2 ps (SS), hold +6.0 ps (FF), by the tile's views | release 1.0 |
| flat timing across the hierarchy | slack >= 0 at SS and FF in both modes | setup +16.5 ps (SS), hold +6.9 ps (FF), both modes met | release 1.0, `make flat-timing` |
| router latency | at most 6 cycles | 6 | release 1.0 |
| express link | exactly 2 register stages | 2 cycles | release 1.0 |
| credit loops | 8 cycles on a mesh link, 12 on an express link | 8 and 12, each measured alone | release 1.0 |
| tile throughput | >= 0.99 x 7 x min(D, 4) / 4 flits per cycle | 7.00 on every tile (share 1.00) | release 1.0 |
| buffer depth D | 2 to 6, placed count nearest 41,000 | 5 (39,399 placed at first placement) | tile-buffer-depth |
| outline | tile at most 10,450 um2, row at most 110,000 um2 | tile 120.258 x 86.670 um (10,422.8 um2), row 1,100 x 100 um | release 1.0 |
| tile cells | estimate 41,000, limit 82,000 | 35,878 synthesized, 50,198 placed after repair | release 1.0, `runs/cell-growth.rst` |
| top cells | estimate 16,000, limit 32,000 (synthesized) | 5,394 synthesized, 37,990 placed with the tree, repair and scan | release 1.0, `runs/cell-growth.rst` |
| row cells placed | estimate about 345,000 | 439,574 (8 x 50,198 + 37,990) | release 1.0, `runs/cell-growth.rst` |
| SLVT share | under 28% of cells | tile 6.0%, row 18.2% | release 1.0, `make check-vt` |
| clock-path slew | 80 ps on every tree pin (SDC) | tile 63.2 ps, row 67.4 ps at SS | release 1.0, `make clock-report` |
| clk insertion delay | given in the row's view | 532.5 to 633.6 ps at the row's registers at SS, view within 5 ps of the latest | release 1.0, `make clock-report` |
| power at the workload | (none) | tile 13.70 mW, row 131.77 mW with its tiles at TT | tile-signoff-11, row-signoff-7 |
| static IR drop | tile 0.8% and row 1.6% at measured power, 3% at 1.25 x in all eight placements | tile 0.23%; row 1.51%; placements 2.18% worst (u_tile_4, VSS) from the sign-off analyses | tile-signoff-11, row-signoff-7, `make ir-placements` |
| DRC, LVS, router rules | clean | clean at both levels | release 1.0 |
| mutants | 85% of 30, and 70% of 20 in control logic | tile 86.7% and 95%; row 83.3% and 100% | tile-signoff-11, row-signoff-7 |
| coverage | 90% of lines and branches | tile 100% and 99.5%, row 100% and 99.5% | release 1.0 |
| bench time | 40 s (sign-off), 32 s goal on a loaded machine | tile run 29.3 s, row run 23.1 s (61,418 cycles) | tile-signoff-11, row-signoff-7 |
| scan | every flop on one of 8 chains, each domain shifted alone | 103,411 flops on chains of 12,917 to 12,973 | release 1.0, `make scan-shift` |
| reset | no control output unknown after reset | 169 control bits known in every cycle | release 1.0, `make four-state-reset` |

## Using it

The project needs the `signoff` command (only its SIGNOFF PASS signs a level
off), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Verilator, Yosys, KLayout and the ASAP7 kit, plus the
synthesis, place-and-route, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst). `rumur` (Debian package)
runs the protocol models.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run` in a new, empty build folder: bench, coverage and mutants under sign-off beside the layout of both levels, early sign-off on the placed layouts, routed-layout checks of both levels side by side, the ECO of release 1.1 with its patched bench and the ECO'd levels' routing, structure, frozen tables and slack, the floorplan and Vt checks, the clock report, flat timing, the scan and reset simulations, release 1.0's digests and equivalence |
| `make tile-final`, `make row-route` | the layout flow by stage (see `flow/flow.mk`); a stage reruns when the content of its inputs changes |
| `make bench`, `make bench-<run>` | the row testbench in Verilator |
| `make model` | the Murphi models of the credit protocol (outside CI) |
| `make project-checks` | floorplan, abutment, scan and Vt targets |
| `make flat-timing`, `make clock-report` | flat timing of the row with every tile copy, and the clock trees' skew, insertion delay and slew |
| `make ir-placements` | the static drop of all eight tile placements at 1.25 times the measured power, from the voltage files of both levels' sign-off runs (`make ir-placements-router` gives the router's own analysis for comparison) |
| `make cell-growth` | the cells that each flow stage adds, by kind, at both levels |
| `make tile-unit-picture` | the routed tile coloured by unit |
| `make scan-shift`, `make four-state-reset` | the scan shift simulation of the routed row, and the four-state reset check of the RTL |
| `make eco-tile`, `make eco-row` | release 1.1's ECO (`eco/`): the patches applied to a copy of the sources, the patched levels synthesized again as references, and the scripted ECO on release 1.0's routed tile and row with their views, the row's with the ECO'd tile |
| `make eco-random-start`, `make eco-four-state-reset` | 36 random power-up starts in each reset order on the patched RTL, and the patched four-state reset check; `ECO_RTL=release` runs either on release 1.0's RTL |
| `make eco-equiv-tile`, `make eco-equiv-row`, `make release-1.0-check` | equivalence of the ECO'd netlists with the patched RTL, and release 1.0's netlists and DEFs against their committed digests |
| `make handoff` | release 1.1's views for die integration in `build/handoff/`: GDS, LEF, Liberty at three corners, netlist, SPEF and stand-alone SDC of both levels, the scan chains' order and a checksum list, each checked (see `doc/integration.rst`); `make handoff-1.0` gives release 1.0's in `build/handoff-1.0/` |
| `make signoff` | both levels to GDS, release 1.0's digests, the ECO and release 1.1's hand-off views, a whole sign-off run of each level and of each ECO configuration, then every project check above on release 1.0's layouts and again on the ECO'd ones; `SIGNOFF_ARGS=--record` renews the recorded figures, and `SIGNOFF_ARGS=--release` applies the release bars against them |
| `signoff run signoff/rtr_tile.toml` | sign-off of release 1.0's tile, then `signoff/rtr_row.toml` for the row; `eco/rtr_tile.toml` and `eco/rtr_row.toml` sign off release 1.1's |

`build/` is kept outside the checkout (a link to a folder under `/var/cache`).

## Documents

- [doc/specification.rst](doc/specification.rst): the design, floorplan, clocks, power grid and budgets
- [doc/interface.rst](doc/interface.rst): ports, flits, routing, resets, ring and registers
- [doc/integration.rst](doc/integration.rst): what die integration needs
- [doc/design_review.rst](doc/design_review.rst): review cases, their fixes and the tests that cover them
- [doc/model.rst](doc/model.rst): the protocol models
- [runs/index.rst](runs/index.rst): the table of runs and their records
