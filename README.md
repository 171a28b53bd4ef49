# replay_engine

The replay engine is the command-replay context-restore engine of an automotive GPU front end. It logs the register writes that the decoder performs for each of four hypervisor guests in 16 single-port SRAMs (`fakeram_256x64`, one per guest and lane), compacts each guest's log so that only the writes that still matter survive, and replays a guest's log into the decoder as 128-bit burst beats when that guest is restored. It is one flat block on ASAP7 with a core clock of 850 MHz at SS (0.63 V, 100 C), closed on an automotive set-up with aging derates.

![Final layout of run R7, rows filled, SRAM rows north and south](runs/route_layout.png)

The block is **not signed off**. `make signoff` has run from a clean checkout to its end twice: run R5 (commit fccfcfb, 105 minutes) and run R7 (commit cf748b6, 169 minutes on a shared machine). R7 adds a denser M8 grid, a clock-tree builder without long last-level joins, and a slew ECO that routes each attempt in a session of its own. In its sign-off run F4, setup (+13.5 ps) and hold (+2.4 ps) are met in both modes at SS, TT and FF, both rails drop under 2% (VDD 1.27%, VSS 1.34%), and DRC, LVS, equivalence, crossings, clocks, power and the gate-level bench pass. Data slew misses at 116 pins at SS, because R7's ECO mended every miss but lost 3.7 ps of setup in its route and so gave way. The routing check found one M4 spacing marker that the router had not reported, and the sustained-capture goal and the own clock report miss. Each miss stands in signoff/pending with its figure, and the runs are recorded in runs/r08_clean_signoff.rst. Commit e878285, which turns buffer removal off in the ECO after run R6 stopped on it, has been tried only on R6's routed database (trial E6).

## Targets and results

Each figure names its run in runs/runs.rst. Runs R7 and F4 were made from a clean checkout of commit cf748b6 on the frozen RTL, R4 and F2 from one of commit 1c02dd4. Bench run B4, mutants M3 and coverage run C3 (doc/verification.rst) were made at commit 780853e, on the frozen RTL.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| First replayed beat after the request | at most 9 cycles | 8 | B4, `first_beat` | met |
| Full-guest restore | 300 cycles (goal) | 285 | B4, `restore_full` | met |
| Burst capture, 4 writes a cycle | 4,000 per 1,000 cycles | 4,000 | B4, `burst` | met |
| Sustained capture, one guest at 2 writes a cycle | 2,000 per 1,000 cycles | 129 | B4, `sustained` | open, in signoff/pending |
| Setup at every mode and corner, routed, derates in | 0 | +13.5 ps at SS | F4 `slack` | met |
| Hold at SS and FF, routed | 0 | +2.4 ps | F4 `slack` | met |
| Setup at SS, placed | -0.059 ns or better | -0.007 ns | R4, R7 | met |
| Max transition, data | 90 ps | 174.4 ps, 116 pins over at SS (45 at TT, 46 at FF); none after R7's ECO, which gave way on setup | F4 `electrical` | open, in signoff/pending |
| Clock insertion delay | at most 350 ps, planned 300 | 327.3 ps, skew 58.1 ps (own report) | R7 | met |
| Clock slew | 45 ps at SS | sign-off 25.1 ps; own report 48.7 ps, 7 pins over | F4 `clocks`, own report on R7 | open, in signoff/pending |
| Clock trunk on M6 and M7 | every trunk segment | 508 segments off M6 and M7 | R7, own report | open, in signoff/pending |
| Static IR drop per rail | at most 2% | VDD 1.27%, VSS 1.34% | F4 `ir` | met |
| Power, sustained workload | - | 61.5 mW | F4 `power` | recorded |
| DRC, LVS, routing | no marker | DRC and LVS none; routing one M4 spacing marker | F4 | open for routing, in signoff/pending |
| Placed cells | about 48,000 | 69,533 placed, 77,239 final, `WINDOW` = 1024, the smallest | R7 | open, in signoff/pending |
| SLVT share | at most 35% | 11.10% of final cells | R7, floorplan check | met |
| Starting utilization | 52% | 52.08% at the floorplan | R7, floorplan check | met |
| Outline at RTL freeze | 3:2 | 242.190 x 161.460 um, core (2.160, 2.160) to (240.030, 159.300) um | P8 | met |
| Scan | every chain flushes | 8 chains, 10,697 flops, on the final netlist | R7 | met |
| Four-state reset simulation | no unknown control output | 40 runs on the RTL and 40 on the netlist pass | R7 checkout | met |
| Bench runs | all pass | 16 of 16 | B4 | met |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 19 of 20 | M3 | met |
| Coverage | 90% lines and branches | 99.7% lines, 98.9% branches | C3 | met |

The design is flat, so the sign-off's timing is already flat timing, and no separate flat-timing script is needed.

## Build and test

Every command runs from the root of the checkout, and every product goes under `build/` (make `build` a link to a folder under /var/cache by hand; it is not committed).

| Target | Result |
|---|---|
| `make tech` | automotive set-up from the kit, checked against `constraints/automotive.tcl`; report in `build/tech/automotive_report.txt` |
| `make tech-fault` | the set-up run on a loosened grade, which must be refused |
| `make synth` | synthesized netlist `build/synth/replay_engine.v` and cell counts |
| `make floorplan` | die, SRAM rows, keep-outs, taps and pins, `build/floorplan/2_floorplan.odb` |
| `make pdn` | power grid, `build/floorplan/3_pdn.odb` |
| `make scan` | scan flip-flops in place of plain ones, `build/place/4_scan.odb` |
| `make global_place` | entry checks and global placement only, `build/place/5_global.odb` |
| `make place` | placed design with stitched scan chains, repaired and legalized, `build/place/6_place.odb`, chain list, reports and layout picture |
| `make check_floorplan` | placed design against the floorplan and scan targets |
| `make check_floorplan_fault` | the same check on a copy with one SRAM turned, which must fail |
| `make scan_flush` | placed netlist written to Verilog and every scan chain flushed in Verilator, in `build/place/scan_flush` |
| `make scan_flush_fault` | the flush with one scan input of chain 3 opened, which must fail on chain 3 alone |
| `make scan_stitch_fault` | the stitch on the scan database with a chain that mixes clocks and with an open scan input, each of which must stop it |
| `make reset_sim` | four-state reset simulation of the RTL in Icarus, 40 runs, in `build/reset_sim` |
| `make reset_sim_fault` | the same on a copy of context control whose `ctx_ack` register has no reset, which must fail on `ctx_ack` |
| `make reset_sim_netlist` | the reset simulation on the synthesized netlist with the kit's cell models, in `build/reset_sim_netlist` |
| `make power_sources` | bump feed points from the power grid, written to `signoff/power_sources.toml` |
| `make cts` | clock trees and the post-tree scan reorder and repair, `build/cts/7_cts.odb` |
| `make clock_report` | insertion delay, skew, clock slew and trunk layers on the final database with its SPEF |
| `make route` | global and detailed routing, `build/route/9_route.odb` |
| `make eco` | slew ECO on the extracted route, `build/route/9_1_eco.odb`, each detailed-route attempt in a session of its own (`flow/eco_route.tcl`); it passes the routed database through when the repair or the router cannot finish or timing fails after it |
| `make final` and `make gds` | fillers, final database, DEF, netlist and SPEF, then the GDS, in `build/final` |
| `make signoff` | everything from synthesis to GDS, the sign-off command in full and the project's own scripts |
| `make check_slvt_fault`, `make gds_fault`, `make clock_report_fault`, `make scan_reorder_fault` | fault cases that each check must refuse |
| `make model` | reference-model self-test and both Rumur models (outside CI; needs the Debian package rumur) |

The test command is `bash .ci/run`. It synthesizes and places the design, runs the reset simulation, the floorplan check, the scan flush and the fault case of each, and runs the sign-off command on the sources with mutants and coverage (`signoff run signoff/replay_engine.toml --only lock,design,bench,coverage,mutants`) and on the placed database (`--early`). It took 1,544 s on eight threads on a fresh clone of commit ff9f129, over the 20-minute aim, of which timing-driven placement took 1,114 s.

The project needs OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog 13 for the reset simulation, the OpenROAD flow scripts' ASAP7 platform under `$FLOW_HOME`, KLayout's Python module, and the machine's `signoff` command, which is the project's sign-off. Only its SIGNOFF PASS counts as signed off.

## Documents

- doc/specification.rst: the specification, units, handshakes, restore pipeline, clocks and resets
- doc/interface.rst: ports, registers and outcomes seen from outside
- doc/integration.rst: outline, pins, budgets, resets, power feed and scan for chip integration
- doc/design_review.rst: review findings with their fixes and covering runs
- doc/performance.rst, doc/model_checking.rst: reference model figures and the Rumur models
- doc/verification.rst: the testbench's runs
- runs/: the run table and run records
