# replay_engine

The replay engine is the command-replay context-restore engine of an automotive GPU front end. It logs the register writes that the decoder performs for each of four hypervisor guests in 16 single-port SRAMs (`fakeram_256x64`, one per guest and lane), compacts each guest's log so that only the writes that still matter survive, and replays a guest's log into the decoder as 128-bit burst beats when that guest is restored. It is one flat block on ASAP7 with a core clock of 850 MHz at SS (0.63 V, 100 C), closed on an automotive set-up with aging derates.

![Final layout of run R4, rows filled, SRAM rows north and south](runs/route_layout.png)

The block is **not signed off**. The frozen RTL (commit 966f44f) has been taken from a clean checkout to GDS (run R4) and the sign-off command has run on it as a whole (run F2, figures in runs/signoff.csv). Setup and hold are met in both modes at SS, TT and FF, and DRC, LVS, routing, equivalence, crossings, power and the gate-level bench pass. Data slew (80 pins at SS), the VDD drop (2.425% against 2%), the sustained-capture goal and the project's own clock report miss, and each miss stands in signoff/pending with its figure. The slew ECO stage gave way in R4 (runs/r07_frozen_rtl_pass.rst), and the five scripts and the sign-off run of R4's `make signoff` were run again by hand after its first script began to rebuild the design, so a single `make signoff` that runs to its end is still open.

## Targets and results

Each figure names its run in runs/runs.rst. Runs R4 and F2 were made from a clean checkout of commit 1c02dd4 (ECO stage of 872648b) on the frozen RTL. Bench run B4, mutants M3 and coverage run C3 (doc/verification.rst) were made at commit 780853e, on the frozen RTL.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| First replayed beat after the request | at most 9 cycles | 8 | B4, `first_beat` | met |
| Full-guest restore | 300 cycles (goal) | 285 | B4, `restore_full` | met |
| Burst capture, 4 writes a cycle | 4,000 per 1,000 cycles | 4,000 | B4, `burst` | met |
| Sustained capture, one guest at 2 writes a cycle | 2,000 per 1,000 cycles | 129 | B4, `sustained` | open, in signoff/pending |
| Setup at every mode and corner, routed, derates in | 0 | +9.1 ps at SS | F2 `slack` | met |
| Hold at SS and FF, routed | 0 | +5.4 ps at FF | F2 `slack` | met |
| Setup at SS, placed | -0.059 ns or better | -0.007 ns | R4 | met |
| Max transition, data | 90 ps | 157.5 ps, 80 pins over at SS (27 at TT, 22 at FF) | F2 `electrical` | open, in signoff/pending |
| Clock insertion delay | at most 350 ps, planned 300 | 344.5 ps (own report), 277 ps and skew 55.7 ps (sign-off) | R4, F2 `clocks` | met |
| Clock slew | 45 ps at SS | sign-off 26.4 ps; own report 96.9 ps on one long branch, 9 pins over | F2 `clocks`, own report on R4 | open, in signoff/pending |
| Clock trunk on M6 and M7 | every trunk segment | 484 segments off M6 and M7 | R4, own report | open, in signoff/pending |
| Static IR drop per rail | at most 2% | VDD 2.425%, VSS under 2% | F2 `ir` | open for VDD, in signoff/pending |
| Power, sustained workload | - | 61.4 mW | F2 `power` | recorded |
| DRC, LVS, routing | no marker | none | F2 | met |
| Placed cells | about 48,000 | 69,533 placed, 77,081 final, `WINDOW` = 1024, the smallest | R4, F2 | open, in signoff/pending |
| SLVT share | at most 35% | 11.02% of final cells | R4, floorplan check | met |
| Starting utilization | 52% | 52.08% at the floorplan | R4, floorplan check | met |
| Outline at RTL freeze | 3:2 | 242.190 x 161.460 um, core (2.160, 2.160) to (240.030, 159.300) um | P8 | met |
| Scan | every chain flushes | 8 chains, 10,697 flops, on the final netlist | R4 | met |
| Four-state reset simulation | no unknown control output | 40 runs on the RTL and 40 on the netlist pass | R4 checkout | met |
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
| `make eco` | slew ECO on the extracted route, `build/route/9_1_eco.odb`; it passes the routed database through when the router cannot finish or timing fails after it |
| `make final` and `make gds` | fillers, final database, DEF, netlist and SPEF, then the GDS, in `build/final` |
| `make signoff` | everything from synthesis to GDS, the sign-off command in full and the project's own scripts |
| `make check_slvt_fault`, `make gds_fault`, `make clock_report_fault`, `make scan_reorder_fault` | fault cases that each check must refuse |
| `make model` | reference-model self-test and both Rumur models (outside CI; needs the Debian package rumur) |

The test command is `bash .ci/run`. It synthesizes and places the design, runs the reset simulation, the floorplan check, the scan flush and the fault case of each, and runs the sign-off command on the sources with mutants and coverage (`signoff run signoff/replay_engine.toml --only lock,design,bench,coverage,mutants`) and on the placed database (`--early`).

The project needs OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog 13 for the reset simulation, the OpenROAD flow scripts' ASAP7 platform under `$FLOW_HOME`, KLayout's Python module, and the machine's `signoff` command, which is the project's sign-off. Only its SIGNOFF PASS counts as signed off.

## Documents

- doc/specification.rst: the specification, units, handshakes, restore pipeline, clocks and resets
- doc/interface.rst: ports, registers and outcomes seen from outside
- doc/integration.rst: outline, pins, budgets, resets, power feed and scan for chip integration
- doc/design_review.rst: review findings with their fixes and covering runs
- doc/performance.rst, doc/model_checking.rst: reference model figures and the Rumur models
- doc/verification.rst: the testbench's runs
- runs/: the run table and run records
