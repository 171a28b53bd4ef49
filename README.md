# replay_engine

The replay engine is the command-replay context-restore engine of an automotive GPU front end. It logs the register writes that the decoder performs for each of four hypervisor guests in 16 single-port SRAMs (`fakeram_256x64`, one per guest and lane), compacts each guest's log so that only the writes that still matter survive, and replays a guest's log into the decoder as 128-bit burst beats when that guest is restored. It is one flat block on ASAP7 with a core clock of 850 MHz at SS (0.63 V, 100 C), closed on an automotive set-up with aging derates.

![Final placement of release run R11 without fill, cells coloured by unit, SRAMs labelled by lane and guest, clock trunk drawn](runs/route_layout.png)

**Release 1.2 is commit 4097513. The block is not signed off.** Run R11, `make signoff` from a clean checkout of 4097513 (124 minutes on eight threads), ran to its end untouched and made the same design as release 1.1's run R10 and release 1.0's run R9 (equal DEF and final netlist, and a SPEF equal but for its date line). Its sign-off run F10 reports SIGNOFF OPEN with 29 checks passed and one open item, and the release run F11 (`signoff run signoff/replay_engine.toml --release` on R11's build) reports **SIGNOFF FAIL** with 29 checks passed and the goals check failed, because a release allows nothing to be pending. Setup (+6.4 ps) and hold (+4.3 ps) are met in both modes at SS, TT and FF, no data pin is over the 90 ps slew limit at any corner, routing, DRC and LVS are clean, and both rails drop under 2%. Of the project's own scripts, the scan flush, both reset simulations and the floorplan check pass. The clock report fails on its trunk-layer item, and the hand-off fails on the same 19 ports of its read-back as in release 1.1. The record is runs/r12_release_1_2.rst. The commits after 4097513 add the records and give the bench's lookup of a guest's newest log entry one function (commit a9059b5), with which the bench passes 16 of 16 and the mutant check kills 27 of 30 mutants, 19 of 20 in control, with the same survivors, as before. The sixth attempt at the clock trunk layers was then made in the flow (commits 2b83b5e to 355e212), stopped at its trial gate without a closing run, and taken out again (commit 55dcc17), so main builds release 1.2's design; its record is runs/r13_sixth_trunk_attempt.rst.

Release 1.1 is commit 30f3bbc (run R10, runs/r11_release_1_1.rst) and release 1.0 commit f846a74 (run R9, runs/r10_release.rst). Release 1.2 changes the testbench and leaves the design as release 1.1 made it:

- The bench's `ecc` run upsets the SRAM model's stored words directly: every bit of a stored word in every lane, read back through a restore, a compaction pass and a second restore, and five double-bit upsets (doc/verification.rst, section 5.5). It kills mutant 14, which `ECC_INJECT` could not reach, so 27 of 30 mutants are now killed (M4, F10). The SRAM model (`tb/models/fakeram_256x64.sv`) takes the upsets through a small package, since the bench may not reach inside the design.
- The fifth attempt at the clock trunk layers, the trunk drawn by the detailed router alone in corridors over its pins, was made and withdrawn (trials T9 to T14, commits 7acf2a2 and ca8161e, withdrawn in 9f1efd0). On a trial of the whole design the routed trunk left 9 segments off M6 and M7 and 11 markers of the router's checker. Holding it as special nets for the signal route crashed or stopped the router (T11, T13). Held as obstructions with its wires detached, it let every other net route to no violation of the router's own count (T14), but the router's checker then found 558 markers between the trunk and the signal wires beside it, so no closing run of that flow was made.
- The run records of releases 1.0 and 1.1 name where each run was made as a fresh clone of its commit.

After release 1.2, the sixth attempt at the clock trunk layers kept the fifth attempt's trunk and changed its hold during the signal route, its trunk stage and its corridors (trials T15 to T20 and run R13, runs/r13_sixth_trunk_attempt.rst). A trunk stage that checks every stack in sessions of its own gave every one of the 2,241 trunk pins a stack, and the trunk route left 3 segments off M6 and M7 (R13). Held as one pin-less special net, the trunk let the other nets route, but the router's checker found 550 markers between the trunk and the signal wires beside it (T16). Held as obstructions grown by the kit's end-of-line and corner rules, it left 1 such marker (T18, T19), but every trial read more checker markers on the whole design than release 1.0's route (448 against 342, T19), with classes on M5 to M7 that it has not. On T19's route made final without the ECO (F12), sign-off's DRC deck and LVS pass, its routing check fails on that one trunk-to-signal marker, and setup misses by 8.1 ps on three endpoints. The marker count misses the attempt's trial gate all the same, so no closing run was made and no release 1.3 exists. The trials rebuild from that flow at commit 355e212 with its make targets `trial_check`, `trial_hold_obstruct` and `trial_hold_special` (record, section 2.2).

Open items of release 1.2, each in signoff/pending:

- **Sustained capture**, one guest at 2 writes a cycle: 129 writes per 1,000 cycles against the goal of 2,000 (F10, F11). One single-port SRAM per guest and lane, as the architecture fixes, cannot carry the capture and the compaction of one guest at that rate; the specification derives the bound (about 930 for the bench workload), and the highest rate without a lost write is 920 per 1,000 cycles for 8,192 cycles (bench run `lossless`).
- **Clock trunk layers** (own clock report): 3,453 trunk segments (1,257 um) lie off M6 and M7 beyond the kit's pin-access limits, 3,167 of them jogs of at most 1 um beside a pin (R8 to R11). Six attempts did not close it; the sixth stopped at its trial gate, and its record (runs/r13_sixth_trunk_attempt.rst, section 7) names what stays open. Insertion delay, skew and clock slew pass.
- **Hand-off read-back at SS** (own `make handoff`): 19 of 415 ports lie outside the 5 ps tolerance in setup at SS, 18 bits of `reg_rdata` at +5.02 to +7.05 ps and `rst_n` at -10.37 ps (R10, R11). Both are bounds that ignore clock latency, which the model holds at its register and the top at the clock's reference pin. Every budgeted port, and every port at FF, lies within the tolerance.

## Targets and results

Each figure names its run in runs/runs.rst. Run R11 and its sign-off runs F10 and F11 were made from a clean checkout of commit 4097513, release 1.2, on the frozen RTL; they repeat the layout figures of R10 and F8 (release 1.1), of R9 and F6 (release 1.0) and of R8 and F5 (commit 9013ecb), which the specification and records also cite. Bench run B4 (doc/verification.rst) was made at commit 780853e on the frozen RTL, and mutants M4 and coverage C4 at commit 12562dd with the SRAM upsets; F10 repeated the mutant and coverage figures of M4 and C4.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| First replayed beat after the request | at most 9 cycles | 8 | B4, F10 `bench` | met |
| Full-guest restore | 300 cycles (goal) | 285 | B4, F10 `bench` | met |
| Burst capture, 4 writes a cycle | 4,000 per 1,000 cycles | 4,000 | B4, F10 `bench` | met |
| Sustained capture, one guest at 2 writes a cycle | 2,000 per 1,000 cycles | 129 (first loss at 2 writes a cycle); the highest lossless rate is 920 per 1,000 cycles for 8,192 cycles (`lossless`, model 947, bound about 930) | B4, F10; B5 | open, in signoff/pending |
| Setup at every mode and corner, routed, derates in | 0 | +6.4 ps (func, SS) | F10 `slack` | met |
| Hold at SS, TT and FF, routed | 0 | +4.3 ps (FF) | F10 `slack` | met |
| Max transition, data | 90 ps | 85.5 ps worst at SS, none over at SS, TT or FF | F10 `electrical` | met |
| Clock insertion delay | at most 350 ps, planned 300 | 321.7 ps to `clk` sinks, 111.9 ps to `reg_clk` sinks, skew 53.0 ps (own report) | R11 | met |
| Clock slew | 45 ps at SS | 42.8 ps (own report at SS); 29.9 ps (sign-off, TT) | R11, F10 `clocks` | met |
| Clock trunk on M6 and M7 | every segment beyond pin access | 3,453 segments (1,257 um) off M6 and M7, 3,167 of them router jogs of at most 1 um beside a pin | R11, own report | open, in signoff/pending |
| Static IR drop per rail | at most 2% | VDD 1.27%, VSS 1.34% | F10 `ir` | met |
| Power, sustained workload | - | 61.6 mW | F10 `power` | recorded |
| DRC, LVS, routing | no marker | none | F10 | met |
| Placed cells | about 70,000 (corrected planned size; first estimate about 48,000), ceiling 96,000 | 69,533 placed, 78,941 in the final database with the tree and repairs, `WINDOW` = 1024, the smallest | R7, R11 | met |
| SLVT share | at most 35% | 10.86% of 78,941 final cells | R11, floorplan check | met |
| Starting utilization | 52% | 52.08% at the floorplan | R11, floorplan check | met |
| Outline at RTL freeze | 39,100 to 39,105 um2 | 242.190 x 161.460 um, 39,104 um2 | F10 `goals` | met |
| Scan | every chain flushes | 8 chains, 10,697 flops, on the final netlist | R11 | met |
| Four-state reset simulation | no unknown control output | 40 runs on the RTL and 40 on the netlist pass | R11 | met |
| Bench runs | all pass | 16 of 16 | F10 | met |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | M4, F10 | met |
| Coverage | 90% lines and branches | 99.7% lines, 98.9% branches | F10 | met |
| Hand-off views | every view written and checked | 15 views, the LEF read by OpenROAD | R11, `make handoff` | met |
| Hand-off read-back | every port within 5 ps of the block's own timing | setup at SS: 396 of 415 ports, every budgeted one within +1.6 to +4.6 ps, 19 bounded ports outside; hold at FF: all 381 within -1.4 to +0.1 ps | R11, `make handoff` | open, in signoff/pending |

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
| `make eco` | slew ECO on the extracted route, `build/route/9_1_eco.odb`, each detailed-route attempt in a session of its own (`flow/eco_route.tcl`), then threshold swaps for setup on the extracted route when it is under its margin (`flow/eco_swap.tcl`); it passes the routed database through when the repair or the router cannot finish or timing fails after it |
| `make final` and `make gds` | fillers, final database, DEF, netlist and SPEF, then the GDS, in `build/final` |
| `make handoff` | hand-off views of the final database in `build/handoff` (database, GDS, LEF abstract, SS and FF Liberty, SDC by mode and corner, netlists, SPEF, pin order, set-up and clock reports), each checked, then read back (`make handoff_readback`); not committed |
| `make handoff_readback` | the LEF and the SS and FF models as one instance in an empty top, checked for pins and arcs and timed on the hand-off SDC against the block's own timing of every port on the final database, within 5 ps; logs and per-port slacks in `build/handoff/readback` |
| `make route_picture` | placement picture of the final database by unit, `build/final/route_layout.png` (runs/route_layout.png is a copy) |
| `make run_script SCRIPT=scripts/worst_paths.tcl` | with `WORST_PATHS_DB`, `WORST_PATHS_SPEF` and `WORST_PATHS_CORNER` (ss or ff), the worst setup or hold paths of a routed database with their units and the distance they cross |
| `make trunk_reroute` | trial of the trunk layers (runs T2 and T3): the trunk nets of the ECO's routed database routed again alone, `TRUNK_REROUTE_LAYERS` narrowing the router's range, in `build/trunk_reroute`; not part of `make signoff` |
| `make clock_report_global` | the clock report on the global route's guides and parasitics |
| `make signoff` | everything from synthesis to GDS, the project's own scripts, the hand-off views and the sign-off command in full |
| `make check_slvt_fault`, `make gds_fault`, `make clock_report_fault`, `make clock_report_layer_fault`, `make clock_report_pin_access_fault`, `make scan_reorder_fault`, `make handoff_fault`, `make handoff_readback_fault` | fault cases that each check must refuse |
| `make model` | reference-model self-test and both Rumur models (outside CI; needs the Debian package rumur) |

The test command is `bash .ci/run`. It synthesizes and places the design and runs the reset simulation, the scan stitch, the floorplan check, the scan flush and the fault case of each. It also runs the sign-off command on the sources with mutants and coverage (`signoff run signoff/replay_engine.toml --only lock,design,bench,coverage,mutants`) and on the global placement (`--early build/place/5_global.odb`). Steps that do not depend on one another run side by side. The scan flush and the early sign-off read the global placement while legalization goes on, and the floorplan checks read the legalized database, because global placement leaves cells in the SRAM keep-outs. It took 979 s on eight threads on a fresh clone of commit e1ae891 with an empty HOME on an otherwise idle machine, and 1,109 s on a fresh clone of commit 2932180 (release records) on an otherwise idle machine, within the 20-minute aim, and 1,398 s on a fresh clone of commit 7f1daea while run R8 shared the machine. On a fresh clone of commit f38eff3 (release 1.1 records) with an empty HOME it passed all 14 steps in 1,903 s, while the release and record runs of the sign-off command shared the machine. On a fresh clone of commit bb2596d with an empty HOME on an otherwise idle machine it passed all 14 steps in 1,019 s. On a fresh clone of commit 9f1efd0 (release 1.2's code, before its records) with an empty HOME it passed all 14 steps in 920 s, while a router-checker run of trial T14 shared the machine for its first nine minutes. On a fresh clone of commit afdd1f2 (release 1.2's records and the bench commit after it) with an empty HOME on an otherwise idle machine it passed all 14 steps in 1,038 s. On a fresh clone of commit 61b04d2 (the sixth trunk attempt's record, with the attempt's flow taken out again) with an empty HOME on an otherwise idle machine it passed all 14 steps in 854 s. Placement takes most of it, and global placement alone 918 to 976 s on a loaded machine, so the time follows the machine's load (placement took 790 s in the first run and 1,174 s in the second).

The project needs OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog 13 for the reset simulation, the OpenROAD flow scripts' ASAP7 platform under `$FLOW_HOME`, KLayout's Python module, and the machine's `signoff` command, which is the project's sign-off. Only its SIGNOFF PASS counts as signed off.

## Documents

- doc/specification.rst: the specification, units, handshakes, restore pipeline, clocks and resets, grid, floorplan, size and the sustained-capture bound
- doc/interface.rst: ports, registers and outcomes seen from outside
- doc/integration.rst: outline, pins, budgets, clock insertion, resets, power feed, scan, hand-off views and open misses for chip integration
- doc/design_review.rst: review findings with their fixes and covering runs
- doc/performance.rst, doc/model_checking.rst: reference model figures and the Rumur models
- doc/verification.rst: the testbench's runs
- runs/: the run table and run records
