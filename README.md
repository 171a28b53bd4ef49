# replay_engine

The replay engine is the command-replay context-restore engine of an automotive GPU front end. It logs the register writes that the decoder performs for each of four hypervisor guests in 16 single-port SRAMs (`fakeram_256x64`, one per guest and lane), compacts each guest's log so that only the writes that still matter survive, and replays a guest's log into the decoder as 128-bit burst beats when that guest is restored. It is one flat block on ASAP7 with a core clock of 850 MHz at SS (0.63 V, 100 C), closed on an automotive set-up with aging derates.

![Final placement of release run R14 without fill, cells coloured by unit, SRAMs labelled by lane and guest, clock trunk drawn](runs/route_layout.png)

**Release 1.3 is commit c0dc0c9, and it stays the release. The block is not signed off.** Main holds the candidate for release 1.4, a power recovery on the same targets: each SRAM is clocked only in the cycles in which it is accessed, and its input registers load only before an access (RTL change after freeze, commit 94784d9, for the SRAM model's clock energy). Its first closing run R16 (commit db9f035) drew 26.61 mW in the sustained workload against 61.56 mW in release 1.3 (target 40 mW) but missed the data slew limit on 15 pins in the rows under lane 3's SRAMs (runs/r16_power_recovery.rst). The second closing run R17 (`make signoff` on a clean checkout of commit d9e9507, with a soft blockage over the south edge strip and gated SRAMs joined to their subtrees at their input gate's depth) cleared that miss (85.8 ps worst at SS, none over) and draws 26.68 mW, with setup +8.9 ps, hold +5.8 ps and the hand-off read-back met, but it misses three other targets: the own clock report reads 51.7 ps of clock slew at two input gates' top nets (limit 45 ps) and 4 trunk segments off M6 and M7, and sign-off's routing and LVS checks (F22) find one short on M6 between two trunk nets left by the trunk route. No release was made. The record is runs/r17_second_closing_run.rst; R16 and R17 are two of the three closing runs that the power recovery allows, so one is left. Main's flow now holds fixes for all three (commits 99b04a1, bfab990 and 1421f3e, runs/r18_third_closing_run.rst): clock gates whose registers share a region stand apart, far region roots move towards the trunk, stacks keep their M6 pads apart, and the trunk mend also takes shorts between trunk nets and the held nets around a pin that it cannot plan. Trial T44 took that flow (commit 8ecc939 then rewrote parts of the trunk mend without changing its result on T44's trunk, trial T55) from R17's placement to the final database on eight threads and met every target that it measured (clock slew 40.7 ps, insertion delay 329.1 ps, 0 trunk segments off M6 and M7, sign-off routing, LVS, DRC in five draws, timing, power 26.71 mW and IR, hand-off read-back), but it is a trial, not a closing run. A fresh clone rebuilt to global route (T54) repeats T44's placement and tree byte for byte and its global route's figures, but its tree repair mirrored one instance more, so R18 will not repeat T44 exactly. The third and last closing run R18 has not been started yet. The candidate's figures are listed below the target table.

For release 1.3, run R14, `make signoff` from a clean checkout of c0dc0c9 (164 minutes on eight threads), ran to its end untouched. Its sign-off run F13 reports SIGNOFF OPEN with 28 checks passed and one open item, the sustained-capture goal (the lock check was not applicable in that clone only because no locked copy lay beside it). The release run F14 (`signoff run signoff/replay_engine.toml --release -D build=<R14's build>` from this checkout) reports **SIGNOFF FAIL** with 29 checks passed and the goals check failed, because a release allows nothing to be pending, as release 1.2's did. Setup (+7.0 ps) and hold (+5.1 ps) are met in both modes at SS, TT and FF, no data pin is over the 90 ps slew limit at any corner, routing, DRC and LVS are clean, and both rails drop under 2%. Of the project's own scripts, the scan flush, both reset simulations, the floorplan check and now the clock report pass: every trunk segment lies on M6 and M7 beyond its pin's via stack (0 segments off, against 3,453 in release 1.2). The hand-off fails on 2 ports of its read-back at SS (19 in release 1.2). The record is runs/r14_seventh_trunk_attempt.rst. The commits after c0dc0c9 add the records and share code that the attempt had written twice (commit 17d4bd9); on a fresh clone of 17d4bd9 the trunk route, the trunk mend and the signal route gave databases equal byte for byte to those of the attempt's runs, so main built release 1.3's design until the power recovery's RTL change (commit 94784d9; release 1.3 is rebuilt from c0dc0c9); a review after that shared two more pieces of code (commits 72b2428 and e1832cf), checked the same way (record, section 9, runs V1 and V2).

Release 1.3 changes the clock-tree, route and ECO stages and leaves the RTL and the bench as release 1.2 has them:

- The clock trunk is drawn by the detailed router alone in corridors over its pins, after a trunk stage that plans every pin's via stack to M6 and moves a cell with a pin left without one (the fifth and sixth attempts' flow, runs/r12_release_1_2.rst and runs/r13_sixth_trunk_attempt.rst). The signal route and the ECO's routes hold the routed trunk as obstructions grown by the kit's end-of-line and corner rules.
- A trunk mend routes again, alone, each trunk net whose via stack landing on M5 came out over the pin-access limit, with the rest of the trunk held and known to the plan (three nets in R14; for two of them another trunk net's M6 wire lay along the planned M6 track).
- A signal mend, after the signal route and after the ECO, routes again each signal net that the router's checker finds beside the trunk, with the trunk held and the marker's spot closed (one net in R14, after the signal route).
- The ECO keeps the trunk's buffers and nets out of its repairs and gives back a trunk clock gate's master if a repair resizes it; its repairs took setup from -8.1 to +7.0 ps.
- `make trial_gate` reads sign-off's own routing and slack checks, the clock report and the trial check on a trial's build folder; the sign-off configuration names its files under `$build`, which is `build` unless `-D build=FOLDER` is given.

Release 1.2 is commit 4097513 (run R11, runs/r12_release_1_2.rst), release 1.1 commit 30f3bbc (run R10, runs/r11_release_1_1.rst) and release 1.0 commit f846a74 (run R9, runs/r10_release.rst). Release 1.2 changed the testbench only; releases 1.0 to 1.2 made the same design, and their clock trunks left 3,453 segments off M6 and M7. Six attempts at the trunk layers came before the seventh: trunk buffer placement (R5 to R7), guides held to M6 and M7 (R8), the trunk routed again alone (T2, T3), trunk wiring written by the flow (T4 to T8), the trunk drawn in corridors (T9 to T14), and that trunk checked at the trunk stage and held through the signal route (T15 to T20, R13), which stopped at a trial gate that counted the bare checker's markers, false ones included.

Open items of release 1.3 (the release 1.4 candidate on main also has R17's short between two trunk nets, as above, and its figures differ from release 1.3's record; both stand in signoff/pending with their figures, and the clock slew and trunk-layer misses of R17 are the own clock report's, listed in R17's record):

- **Sustained capture**, one guest at 2 writes a cycle: 129 writes per 1,000 cycles against the goal of 2,000 (F13, F14). One single-port SRAM per guest and lane, as the architecture fixes, cannot carry the capture and the compaction of one guest at that rate; the specification derives the bound (about 930 for the bench workload), and the highest rate without a lost write is 920 per 1,000 cycles for 8,192 cycles (bench run `lossless`).
- **Hand-off read-back at SS** (own `make handoff`): 2 of 415 ports lay outside the 5 ps tolerance in setup at SS on release 1.3's views, `rst_n` at -10.77 ps and `reg_rst_n` at +5.59 ps (R14). Both are bounds that ignore clock latency, which `write_timing_model` held at the register and the top at the clock's reference pin. Since commit e298ab5 the models take those arcs at the reference pin: R14's database then reads every port within +1.60 to +4.72 ps (run H1), and `make handoff` passes in the closing run R16 (415 of 415 ports at SS, 381 of 381 at FF), so the row left signoff/pending. Release 1.3's own views keep the two misses.

## Targets and results

Each figure names its run in runs/runs.rst. Run R14 and its sign-off runs F13 and F14 were made from a clean checkout of commit c0dc0c9, release 1.3, on the frozen RTL. Releases 1.0 to 1.2 (R8 to R11, F5 to F11) made one design, whose figures the specification and older records also cite; R14's layout differs from it from the trunk route on. Bench run B4 (doc/verification.rst) was made at commit 780853e on the frozen RTL, and mutants M4 and coverage C4 at commit 12562dd with the SRAM upsets; F10 and F13 repeated the mutant and coverage figures of M4 and C4.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| First replayed beat after the request | at most 9 cycles | 8 | B4, F13 `bench` | met |
| Full-guest restore | 300 cycles (goal) | 285 | B4, F13 `bench` | met |
| Burst capture, 4 writes a cycle | 4,000 per 1,000 cycles | 4,000 | B4, F13 `bench` | met |
| Sustained capture, one guest at 2 writes a cycle | 2,000 per 1,000 cycles | 129 (first loss at 2 writes a cycle); the highest lossless rate is 920 per 1,000 cycles for 8,192 cycles (`lossless`, model 947, bound about 930) | B4, F13; B5 | open, in signoff/pending |
| Setup at every mode and corner, routed, derates in | 0 | +7.0 ps (func, SS) | F13 `slack` | met |
| Hold at SS, TT and FF, routed | 0 | +5.1 ps (FF) | F13 `slack` | met |
| Max transition, data | 90 ps | 82.9 ps worst at SS, none over at SS, TT or FF | F13 `electrical` | met |
| Clock insertion delay | at most 350 ps, planned 300 | 322.6 ps to `clk` sinks, 111.7 ps to `reg_clk` sinks, skew 53.2 ps (own report) | R14 | met |
| Clock slew | 45 ps at SS | 39.2 ps (own report at SS); 26.4 ps (sign-off, TT) | R14, F13 `clocks` | met |
| Clock trunk on M6 and M7 | every segment beyond pin access | 0 segments off M6 and M7; 17,303.5 um of trunk wire, 8,746 pin-access segments (release 1.2: 3,453 segments off) | R14, own report | met |
| Static IR drop per rail | at most 2% | VDD 1.28%, VSS 1.34% | F13 `ir` | met |
| Power, sustained workload | - | 61.56 mW | F13 `power` | recorded |
| DRC, LVS, routing | no marker | none | F13 | met |
| Placed cells | about 70,000 (corrected planned size; first estimate about 48,000), ceiling 96,000 | 69,533 placed, 78,894 in the final database with the tree and repairs, `WINDOW` = 1024, the smallest | R7, R14 | met |
| SLVT share | at most 35% | 10.97% of 78,894 final cells | R14, floorplan check | met |
| Starting utilization | 52% | 52.08% at the floorplan | R14, floorplan check | met |
| Outline at RTL freeze | 39,100 to 39,105 um2 | 242.190 x 161.460 um, 39,104 um2 | F13 `goals` | met |
| Scan | every chain flushes | 8 chains, 10,697 flops, on the final netlist | R14 | met |
| Four-state reset simulation | no unknown control output | 40 runs on the RTL and 40 on the netlist pass | R14 | met |
| Bench runs | all pass | 16 of 16 | F13 | met |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | M4, F13 | met |
| Coverage | 90% lines and branches | 99.7% lines, 98.9% branches | F13 | met |
| Hand-off views | every view written and checked | 15 views, the LEF read by OpenROAD | R14, `make handoff` | met |
| Hand-off read-back | every port within 5 ps of the block's own timing | setup at SS: 413 of 415 ports, every budgeted one within +1.6 to +4.6 ps, 2 bounded ports outside (`rst_n`, `reg_rst_n`); hold at FF: all 381 within -1.4 to +0.1 ps | R14, `make handoff` | missed in release 1.3; met in R16 with the model writer of commit e298ab5 |

The release 1.4 candidate's closing runs R16 (commit db9f035, sign-off runs F16 and F17) and R17 (commit d9e9507, F22 and F23) change the figures below; every other row of the table holds in both as in R14 (DRC clean, both rails under 2%, scan and reset simulations pass, outline and utilization as frozen). Trial T44 (the flow of commit 1421f3e on R17's placement; sign-off's layout, decks and timing groups F25, DRC seeds F26 to F29, power without the SRAM adder F30, `make handoff` H2) is listed beside them; it is not a closing run, and the function and logic groups were not run on it.

| Target | Limit | R14 (release 1.3) | R16 | R17 | T44 (trial) | State in R17 |
|---|---|---|---|---|---|---|
| Power, sustained workload, block's own draw | at most 40 mW | 61.56 mW | 26.61 mW (F17; expected about 30 mW) | 26.68 mW (F23) | 26.71 mW (F30) | met |
| Power in the drop analysis, SRAM adder of 1.871 mW each | - | 61.56 mW | 56.55 mW (F16) | 56.62 mW (F22) | 56.64 mW (F25) | recorded |
| Static IR drop per rail | at most 2% | 1.28%, 1.34% | 1.30%, 1.27% | 1.31%, 1.26% (F22) | 1.31%, 1.26% (F25) | met |
| Setup, hold, all modes and corners | 0 | +7.0 ps, +5.1 ps | +7.1 ps, +6.0 ps | +8.9 ps, +5.8 ps (F22) | +6.5 ps, +4.7 ps (F25) | met |
| Max transition, data | 90 ps | 82.9 ps | 106.0 ps at SS on 15 pins | 85.8 ps at SS, none over (F22) | 81.9 ps at SS, none over (F25) | met |
| Clock insertion delay, flops and SRAM pins | at most 350 ps | 322.6 ps, SRAM pins 289.5 to 319.8 ps | 344.8 ps, 284.4 to 319.6 ps | 346.3 ps, 276.3 to 329.1 ps (own report) | 329.1 ps, 274.0 to 315.3 ps (own report) | met |
| Clock skew and slew | 45 ps slew | 53.2 ps, 39.2 ps | 71.7 ps, 38.7 ps | 70.0 ps, 51.7 ps on 2 pins (own report) | 55.1 ps, 40.7 ps (own report) | missed |
| Clock trunk on M6 and M7 | 0 segments off | 0 | 0 | 4 (15,993.3 um, 8,876 pin-access segments) | 0 (16,107.5 um, 8,894 pin-access segments) | missed |
| Routing and LVS | clean | clean | clean | 1 short on M6 between two trunk nets (F22) | clean (F25) | missed |
| Final cells, SLVT share | 96,000, 35% | 78,894, 10.97% | 76,720, 11.15% | 77,739, 11.11% | 77,670, 11.11% | met |
| Hand-off read-back | every port within 5 ps | 413 of 415 at SS | 415 of 415 at SS, 381 of 381 at FF | 415 of 415 at SS, 381 of 381 at FF | 415 of 415 at SS, 381 of 381 at FF (H2) | met |
| Mutants, coverage | 26 of 30, 14 of 20, 90% | 27, 19, 99.7%, 98.9% | 27, 18 (19 with the gating bench), 99.7%, 98.9% | 27, 19, 99.7%, 98.9% (F22) | not run (RTL and bench as in R17) | met |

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
| `make cts` (second part) | trunk stage: trunk cells on sites with a clear via stack from each router access point, then check passes that plan every stack, `build/cts/7_2_trunk.odb` |
| `make route` | global route and repair, the trunk route in corridors over its pins with the trunk mend (`flow/trunk_route.tcl`, `flow/trunk_mend.tcl`, `build/route/8_2_trunk.odb`; each mend round follows a session of the router's checker and takes the nets with segments off M6 and M7 and those in a short with another trunk net), then the signal route around the held trunk with the signal mend (`flow/detail_route.tcl`, `flow/signal_mend.tcl`), `build/route/9_route.odb` |
| `make eco` | slew ECO on the extracted route, `build/route/9_1_eco.odb`, the trunk's buffers and nets kept out of its repairs and the trunk held in its routes, each detailed-route attempt in a session of its own (`flow/eco_route.tcl`), then threshold swaps for setup on the extracted route when it is under its margin (`flow/eco_swap.tcl`); it passes the routed database through when the repair or the router cannot finish or timing fails after it; then the signal mend |
| `make final` and `make gds` | fillers, final database, DEF, netlist and SPEF, then the GDS, in `build/final` |
| `make handoff` | hand-off views of the final database in `build/handoff` (database, GDS, LEF abstract, SS and FF Liberty, SDC by mode and corner, netlists, SPEF, pin order, set-up and clock reports), each checked, then read back (`make handoff_readback`); not committed |
| `make handoff_readback` | the LEF and the SS and FF models as one instance in an empty top, checked for pins and arcs and timed on the hand-off SDC against the block's own timing of every port on the final database, within 5 ps; logs and per-port slacks in `build/handoff/readback` |
| `make route_picture` | placement picture of the final database by unit, `build/final/route_layout.png` (runs/route_layout.png is a copy) |
| `make run_script SCRIPT=scripts/worst_paths.tcl` | with `WORST_PATHS_DB`, `WORST_PATHS_SPEF` and `WORST_PATHS_CORNER` (ss or ff), the worst setup or hold paths of a routed database with their units and the distance they cross |
| `make trunk_reroute` | trial of the trunk layers (runs T2 and T3): the trunk nets of the ECO's routed database routed again alone, `TRUNK_REROUTE_LAYERS` narrowing the router's range, in `build/trunk_reroute`; not part of `make signoff` |
| `make clock_report_global` | the clock report on the global route's guides and parasitics |
| `make trial_gate` | the seventh attempt's trial gate on a build folder (`BUILD_DIR`): its ECO route written final, then the clock report, sign-off's routing and slack checks on that folder (`-D build`) and the trial check, gathered in `<folder>/trial_gate/gate.txt`; not part of `make signoff` |
| `make trial_check`, `make trial_hold_obstruct`, `make trial_hold_special`, `make trial_markers_fault` | the sixth attempt's trials (runs/r13_sixth_trunk_attempt.rst, section 2.2): the router's checker by marker class on a detailed route, the two holds of the trunk, and the marker count's fault case |
| `make signoff` | everything from synthesis to GDS, the project's own scripts, the hand-off views and the sign-off command in full (`build/signoff/full`), then the sign-off's power check without the SRAM adder of the drop analysis, which gives the block's own draw (`build/signoff/draw`) |
| `python3 scripts/power_groups.py build/signoff/full/power/instances.tsv` | sign-off's instance power summed by group: SRAM clock pins, other SRAM pins, SRAM input registers, other sequential cells, clock tree, combinational cells and leakage |
| `make check_slvt_fault`, `make gds_fault`, `make clock_report_fault`, `make clock_report_layer_fault`, `make clock_report_pin_access_fault`, `make scan_reorder_fault`, `make handoff_fault`, `make handoff_readback_fault` | fault cases that each check must refuse |
| `make model` | reference-model self-test and both Rumur models (outside CI; needs the Debian package rumur) |

The test command is `bash .ci/run`. It synthesizes and places the design and runs the reset simulation, the scan stitch, the floorplan check, the scan flush and the fault case of each. It also runs the sign-off command on the sources with mutants and coverage (`signoff run signoff/replay_engine.toml --only lock,design,bench,coverage,mutants`) and on the global placement (`--early build/place/5_global.odb`). Steps that do not depend on one another run side by side. The scan flush and the early sign-off read the global placement while legalization goes on, and the floorplan checks read the legalized database, because global placement leaves cells in the SRAM keep-outs. It took 979 s on eight threads on a fresh clone of commit e1ae891 with an empty HOME on an otherwise idle machine, and 1,109 s on a fresh clone of commit 2932180 (release records) on an otherwise idle machine, within the 20-minute aim, and 1,398 s on a fresh clone of commit 7f1daea while run R8 shared the machine. On a fresh clone of commit f38eff3 (release 1.1 records) with an empty HOME it passed all 14 steps in 1,903 s, while the release and record runs of the sign-off command shared the machine. On a fresh clone of commit bb2596d with an empty HOME on an otherwise idle machine it passed all 14 steps in 1,019 s. On a fresh clone of commit 9f1efd0 (release 1.2's code, before its records) with an empty HOME it passed all 14 steps in 920 s, while a router-checker run of trial T14 shared the machine for its first nine minutes. On a fresh clone of commit afdd1f2 (release 1.2's records and the bench commit after it) with an empty HOME on an otherwise idle machine it passed all 14 steps in 1,038 s. On a fresh clone of commit 61b04d2 (the sixth trunk attempt's record, with the attempt's flow taken out again) with an empty HOME on an otherwise idle machine it passed all 14 steps in 854 s. On a fresh clone of commit 0087a92 (release 1.3's flow and the trial gate's fix, before the release records) with an empty HOME it passed all 14 steps in 840 s, while the closing run R14 shared the machine. On a fresh clone of commit 17d4bd9 (the procedures shared after the release) with an empty HOME it passed all 14 steps in 795 s, while a detailed route that checks that commit shared the machine. On a fresh clone of commit 72b2428 (one report parser for the trial check and the signal mend) with an empty HOME it passed all 14 steps in 826 s, while a trunk route that checks that commit shared the machine. On a fresh clone of commit db9f035 (the release 1.4 candidate of closing run R16) with an empty HOME it passed all 14 steps in 880 s, while R16 shared the machine. Placement takes most of it, and global placement alone 918 to 976 s on a loaded machine, so the time follows the machine's load (placement took 790 s in the first run and 1,174 s in the second).

The project needs OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog 13 for the reset simulation, the OpenROAD flow scripts' ASAP7 platform under `$FLOW_HOME`, KLayout's Python module, and the machine's `signoff` command, which is the project's sign-off. Only its SIGNOFF PASS counts as signed off.

## Documents

- doc/specification.rst: the specification, units, handshakes, restore pipeline, clocks and resets, grid, floorplan, size and the sustained-capture bound
- doc/interface.rst: ports, registers and outcomes seen from outside
- doc/integration.rst: outline, pins, budgets, clock insertion, resets, power feed, scan, hand-off views and open misses for chip integration
- doc/design_review.rst: review findings with their fixes and covering runs
- doc/performance.rst, doc/model_checking.rst: reference model figures and the Rumur models
- doc/verification.rst: the testbench's runs
- runs/: the run table and run records
