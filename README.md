# replay_engine

The replay engine is the command-replay context-restore engine of an automotive GPU front end. It logs the register writes that the decoder performs for each of four hypervisor guests in 16 single-port SRAMs (`fakeram_256x64`, one per guest and lane), compacts each guest's log so that only the writes that still matter survive, and replays a guest's log into the decoder as 128-bit burst beats when that guest is restored. It is one flat block on ASAP7 with a core clock of 850 MHz at SS (0.63 V, 100 C), closed on an automotive set-up with aging derates.

![Final placement of release run R21 (release 1.5) without fill, cells coloured by unit, SRAMs labelled by lane and guest, clock trunk drawn](runs/route_layout.png)

**Release 1.5 is commit a666406 (run R21, runs/r21_closing_run.rst).** It mends six RTL defects of release 1.4, three of which lost data without a report or hung the block, and holds the clock leaf nets to M2 to M5, as the automotive grade requires. Each mend has a test that fails on release 1.4's RTL and passes on release 1.5's (runs B6 and B7). R21 is `make signoff NUM_THREADS=8` on a clean clone of a666406 with an empty HOME, from the clock stage on, with the synthesis, floorplan and placement of the earlier candidate R20, whose inputs a666406 does not change (record, section 4). The block is not signed off: its release run F47 fails on the sustained-capture goal alone, as release 1.4's release run did, and its sign-off run F44 leaves that goal and the record of release 1.4's figures open, both on the pending list. The record run F46 wrote R21's figures to runs/signoff.csv. The head's later commits change documents, and flow/cts.tcl without changing what it makes: with commit 2e9d5ab the clock stage's tree and repair steps on R20's placement give databases byte-equal to R21's.

R21 meets every target that release 1.4 met. Among its figures: setup +7.2 ps and hold +5.38 ps (F44 `slack`), data slew 81.5 ps, clock insertion delay 330.3 ps at most to the `clk` sinks (limit 350 ps, ten tree stages), clock slew 37.9 ps at SS (limit 45 ps), 0 trunk segments off M6 and M7, 0 leaf segments off M2 to M5, drop 0.91% (VDD) and 1.00% (VSS), power 43.11 mW with the SRAM adder and 13.18 mW without it (F44, F45), 79,879 cells with 10.26% SLVT, 52.19% utilization at the floorplan, every scan chain flushing (8 chains, 10,732 flops), the four-state reset simulation passing on the RTL and on the synthesized netlist (40 runs each), equivalence 6 of 6, gate simulation 24 of 24, every hand-off view read back within 5 ps, mutants 27 of 30 and 19 of 20, coverage 99.7% of lines and 98.8% of branches.

Release 1.5 changes since release 1.4 (commit 600d30d):

- A clear of a guest whose ring is full keeps every write logged after its cut (commit e8e566e). The guest's rings are held open from the cut to the tail update, and every capture is urgent while the clear waits for its lanes, so the window lasts at most 13 cycles. A write that is lost sets the overflow bit, which the clear no longer clears over it.
- No compaction pass starts on a guest whose overflow bit is set (commit e8e566e). Lost writes advance the stamp, so a guest's entries could span 2,048 stamps or more, and the merge of a later pass deadlocked. The specification's section 2.2 gives the span bound of 1,056 that holds while a guest has lost no write.
- Automatic compaction starts a pass only after the guest's log has changed since its last pass, or after a write of `CONTROL` that sets `auto_compact` or of `THRESHOLD` that lowers it (commit 5d35f40), so an idle full guest is not compacted without end and restores with its first beat at edge r+8.
- The register port takes the core reset to `clk` through a synchronizer before it qualifies `acc_valid`, so no flop that the core reset does not reset sees its asynchronous fall, and an access that the register file ignored during the reset is taken again after it (commit 51fa96f). The first register access after a core reset is taken at the fifth `clk` edge after `rst_n` rises.
- `CNT_DISCARDED` adds a pass's discards once the pass completes, and nothing for a pass that a double error stops (commit 5d35f40).
- `STATUS` bits 19:18 show the guest of the save or restore in progress, and 0 otherwise (commit 5d35f40).
- Clock leaf nets are held to M2 to M5: their global-route guides above M5 move down after each global route, and the signal mend routes again any leaf net that the detailed router takes above M5, with every free M6 track piece over its guides and 3 um around them closed, in up to two rounds (commits 513f2cc, 363e6e3, b662b6d). The clock report's leaf layers are a verdict with a fault case (`make clock_report_leaf_fault`), and the set-up applies the leaf rule against the signal range that leaf nets take in the kit's global route.
- Synthesis applies each active-low synchronous reset through a kit gate at the flop's D pin (flow/sync_reset_map.v, commit c77a626), since ABC had folded it into the state logic of `context_control`, which left two state bits unknown in R19's four-state netlist simulation.
- The clock tree hangs an input gate's branch on its trunk tap where the branch is as deep as the deepest region root can be (commit 4c08432); in R19 two such branches gave their region, and the tree, an eleventh stage.
- The scan reorder moves a chain's tail from the pin after any buffer that also drives other loads (commit d513aa3), which broke the register file's equivalence in R19.
- The trunk stage's check passes also move a cell with a pin whose only via stack starts away from the router's access point (commit 7f03c94); in R20 such a stack left a trunk landing on M3 over the pin-access limit, and in R21 no stack starts away from its access point.
- Tree buffers stand at least 1 um apart in x or in y, as the clock gates stand 3 um apart, and the clock stage's slew repair gives a tree net whose driver is already BUFx24 and whose loads lie on both sides of an SRAM row a second BUFx24 beside the first for the loads across the row (commit a666406). In R20 three leaf buffers stood at one x in three rows, where a trunk net landed on M5 over the limit, and one such net read 48.1 ps at a clock pin; R21 reads 37.9 ps at the worst clock pin.
- Tests: two extra benches of the top in the sign-off configuration (tb/replay_engine_clear_tb.sv, tb/replay_engine_status_tb.sv) and a unit bench of the register port (tb/unit/reg_port_reset_tb.sv, `make reg_port_bench`, with the fault case `make reg_port_bench_fault`), each of whose tests fails on release 1.4's RTL (run B6) and passes on release 1.5's (B7). The locked bench is unchanged and passes.
- Documents: eleven gaps of the interface description closed and one false note of the performance document removed, with the reference model's compaction start following the RTL.

Release 1.4 is commit 600d30d (run R18, runs/r18_third_closing_run.rst), a power recovery on release 1.3's targets: each SRAM is clocked only in the cycles in which it is accessed, and its input registers load only before an access (RTL change after freeze, commit 94784d9; specification, section 7.1). R18, `make signoff NUM_THREADS=8` on a clean checkout of 600d30d (10,098 s), met every target of release 1.3 and drew 26.71 mW in the sustained workload (F32), against 61.56 mW in release 1.3. Its release run F39 failed on the sustained-capture goal alone. Its leaf clock nets took the signal layers (34 segments, 308.0 um, off M2 to M5), which no check judged.

Release 1.4 changes since release 1.3 (commit c0dc0c9):

- RTL (commit 94784d9): a clock gate behind the `clock_gate` wrapper for each SRAM, opened by its registered chip enable. A second gate for each SRAM's 73 input registers, so that they load only before an access. The lane's read word and response entry load only after a read. A design review of the change (doc/design_review.rst, section 5, cases G1 to G12), and a bench of its own that counts SRAM clock edges and accesses (tb/replay_engine_gating_tb.sv). The locked bench is unchanged.
- Clock tree (flow/cts.tcl): the SRAM's gate, its input gate and its enable register share one subtree. A gated SRAM within 50 um of its input gate joins at that gate's depth. Far roots of the deepest regions move halfway to the trunk beyond 25 um. Clock gates whose registers share a region stand 3 um apart. A gate buffer whose top net reaches over 60 um moves with its gate towards the farthest load, and drives a BUFx16f there where the net still reaches farther.
- Placement: a soft blockage keeps the global placer out of the south edge strip. In R16 the full rows there left the ECO's repeaters no room.
- Trunk stage and mend: a moved cell must find stacks clear of its net's other corridors, and stacks keep their M6 pads 0.5 um apart along a track. The trunk mend reads the router's checker first, takes shorts between trunk nets, widens to the held nets around a pin that it cannot plan, and gives the held nets back their guides.
- Drop analysis: an adder of 1.871 mW for each SRAM (`signoff/sram_power_drop.toml`), so that an idle, gated SRAM still counts 2.0 mW. The block's own draw comes from the same power check without it (`-D sram_power=draw`); both figures are listed.
- Hand-off: the timing models take the arcs under latency-free bounds at the clock's reference pin (commit e298ab5). The read-back then meets the 5 ps tolerance on every port, which release 1.3 missed on `rst_n` and `reg_rst_n`.

Release 1.3 is commit c0dc0c9 (run R14, runs/r14_seventh_trunk_attempt.rst). R14, `make signoff` from a clean checkout of c0dc0c9 (164 minutes on eight threads), gave SIGNOFF OPEN on the sustained-capture goal, and its release run F14 SIGNOFF FAIL on that goal alone. It met setup (+7.0 ps), hold (+5.1 ps), data slew, routing, DRC, LVS, drop and the clock report, with every trunk segment on M6 and M7 (3,453 segments off in release 1.2). Its hand-off read-back missed on 2 ports at SS. Release 1.3 changed the clock-tree, route and ECO stages and left the RTL and the bench as release 1.2 had them:

- The clock trunk is drawn by the detailed router alone in corridors over its pins, after a trunk stage that plans every pin's via stack to M6 and moves a cell with a pin left without one (the fifth and sixth attempts' flow, runs/r12_release_1_2.rst and runs/r13_sixth_trunk_attempt.rst). The signal route and the ECO's routes hold the routed trunk as obstructions grown by the kit's end-of-line and corner rules.
- A trunk mend routes again, alone, each trunk net whose via stack landing on M5 came out over the pin-access limit, with the rest of the trunk held and known to the plan (three nets in R14; for two of them another trunk net's M6 wire lay along the planned M6 track).
- A signal mend, after the signal route and after the ECO, routes again each signal net that the router's checker finds beside the trunk, with the trunk held and the marker's spot closed (one net in R14, after the signal route).
- The ECO keeps the trunk's buffers and nets out of its repairs and gives back a trunk clock gate's master if a repair resizes it; its repairs took setup from -8.1 to +7.0 ps.
- `make trial_gate` reads sign-off's own routing and slack checks, the clock report and the trial check on a trial's build folder; the sign-off configuration names its files under `$build`, which is `build` unless `-D build=FOLDER` is given.

Release 1.2 is commit 4097513 (run R11, runs/r12_release_1_2.rst), release 1.1 commit 30f3bbc (run R10, runs/r11_release_1_1.rst) and release 1.0 commit f846a74 (run R9, runs/r10_release.rst). Release 1.2 changed the testbench only; releases 1.0 to 1.2 made the same design, and their clock trunks left 3,453 segments off M6 and M7. Six attempts at the trunk layers came before the seventh: trunk buffer placement (R5 to R7), guides held to M6 and M7 (R8), the trunk routed again alone (T2, T3), trunk wiring written by the flow (T4 to T8), the trunk drawn in corridors (T9 to T14), and that trunk checked at the trunk stage and held through the signal route (T15 to T20, R13), which stopped at a trial gate that counted the bare checker's markers, false ones included.

Open item of release 1.5, in signoff/pending with its figure:

- **Sustained capture**, one guest at 2 writes a cycle: 129 writes per 1,000 cycles against the goal of 2,000 (F44). One single-port SRAM per guest and lane, as the architecture fixes, cannot carry the capture and the compaction of one guest at that rate; the specification derives the bound (about 930 for the bench workload), and the highest rate without a lost write is 920 per 1,000 cycles for 8,192 cycles (bench run `lossless`).

Release 1.3's own hand-off views keep their read-back misses at SS (`rst_n` -10.77 ps, `reg_rst_n` +5.59 ps, R14); the views of releases 1.4 and 1.5 meet the tolerance on every port (model writer of commit e298ab5).

## Targets and results

The table gives the figures of release 1.5's run R21 (commit a666406, runs/r21_closing_run.rst) beside those of release 1.4 (commit 600d30d, run R18). Each figure names its run in runs/runs.rst. R21 and its sign-off runs F44 to F46 were made from one clean clone of commit a666406, and the release run F47 from a clean clone of the release records' commit. Run R18 and its sign-off runs F31 to F39 were made from clean checkouts of commit 600d30d (F39 with the recorded figures and the pending list of the release records). Bench run B4 (doc/verification.rst) was made at commit 780853e on the frozen RTL; F31 and F44 repeat the mutant and coverage figures on release 1.4's and release 1.5's RTL.

| Target | Limit | Release 1.5 (R21, commit a666406) | Run | Release 1.4 (R18, commit 600d30d) | State |
|---|---|---|---|---|---|
| First replayed beat after the request | at most 9 cycles | 8 | F44 `bench` | 8 | met |
| Full-guest restore | 300 cycles (goal) | 285 | F44 `bench` | 285 | met |
| Burst capture, 4 writes a cycle | 4,000 per 1,000 cycles | 4,000 | F44 `bench` | 4,000 | met |
| Sustained capture, one guest at 2 writes a cycle | 2,000 per 1,000 cycles | 129 (first loss at 2 writes a cycle); the highest lossless rate is 920 per 1,000 cycles for 8,192 cycles (`lossless` in B5, model 947, bound about 930) | F44; B5 | 129 | open, in signoff/pending |
| Power, sustained workload, block's own draw | at most 40 mW | 13.18 mW (specification's estimate about 30 mW; the SRAMs are clocked about a twelfth as often as in release 1.4, cause not traced) | F45 `power` | 26.71 mW | met |
| Power in the drop analysis, SRAM adder of 1.871 mW each | - | 43.11 mW | F44 `power` | 56.64 mW | recorded (F46) |
| Setup at every mode and corner, routed, derates in | 0 | +7.2 ps (func, SS) | F44 `slack` | +6.5 ps | met |
| Hold at SS, TT and FF, routed | 0 | +5.38 ps (FF, both modes) | F44 `slack` | +4.7 ps | met |
| Max transition, data | 90 ps | 81.5 ps worst at SS, none over at SS, TT or FF | F44 `electrical` | 81.9 ps | met |
| Clock insertion delay | at most 350 ps, planned 300 | 263.2 to 330.3 ps to `clk` sinks, SRAM clock pins 265.0 to 328.2 ps, 100.2 ps to `reg_clk` sinks, skew 67.1 ps, ten stages (own report) | R21 | 274.0 to 329.1 ps, skew 55.1 ps | met |
| Clock slew | 45 ps at SS | 37.9 ps at `clkbuf_tree_190/A` (own report at SS); 26.9 ps (sign-off, TT) | R21, F44 `clocks` | 40.7 ps, 26.6 ps | met |
| Clock trunk on M6 and M7 | every segment beyond pin access | 0 segments off M6 and M7, 14,302.3 um of trunk wire, 8,142 pin-access segments | R21, own report | 0 segments (16,107.5 um) | met |
| Clock leaf nets on M2 to M5 | every segment beyond pin access | 0 segments off M2 to M5, 21,995.5 um of leaf wire | R21, own report | 34 segments (308.0 um), not judged then | met |
| Static IR drop per rail | at most 2% | VDD 0.91%, VSS 1.00%, every SRAM at 2.0 mW at least | F44 `ir` | 1.31%, 1.26% | met |
| DRC, LVS, routing | no marker | none; DRC in one draw of 85 of 425 windows | F44 | none; five draws over at least 207 windows | met |
| Placed cells | about 70,000 (corrected planned size; first estimate about 48,000), ceiling 96,000 | 79,879 in the final database with the tree and repairs, `WINDOW` = 1024 | R21, floorplan check | 77,692 | met |
| SLVT share | at most 35% | 10.26% (8,199 of 79,879 final cells) | R21, floorplan check | 11.11% | met |
| Starting utilization | 52% | 52.19% at the floorplan | R21, floorplan check | 52.03% | met |
| Outline at RTL freeze | 39,100 to 39,105 um2 | 242.190 x 161.460 um, 39,104 um2 | F44 `goals` | same | met |
| Scan | every chain flushes | 8 chains, 10,732 flops, on the final netlist | R21 | 8 chains, 10,697 flops | met |
| Four-state reset simulation | no unknown control output | 40 runs on the RTL and 40 on the synthesized netlist pass | R21 | pass | met |
| Bench runs | all pass | 16 of 16 with the locked bench | F44 | 16 of 16 | met |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | F44 | 27 of 30, 19 of 20 | met |
| Coverage | 90% lines and branches | 99.7% lines, 98.8% branches | F44 | 99.7%, 98.9% | met |
| Hand-off views | every view written and checked | every view, the LEF read by OpenROAD | R21, `make handoff` | every view | met |
| Hand-off read-back | every port within 5 ps of the block's own timing | setup at SS: 415 of 415 ports within +1.58 to +4.50 ps; hold at FF: 381 of 381 within -1.34 to +0.28 ps | R21, `make handoff` | 415 and 381 ports within the tolerance | met |
| Record of the release figures | the release's figures in runs/signoff.csv | R21's 17 figures written (F46); F47 passes the record | F46, F47 `record` | recorded by F34 | met |

The candidate runs R19 and R20 of release 1.5 and the trials before R21 are listed in their records (runs/r19_release_1_5.rst, runs/r20_closing_run.rst, runs/r21_closing_run.rst), those of release 1.4 in runs/r16_power_recovery.rst, runs/r17_second_closing_run.rst and runs/r18_third_closing_run.rst.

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
| `make reg_port_bench` | unit bench of the register port in Icarus, with a core reset in each cycle around an access and the setup race of its two take registers forced, in `build/reg_port_bench` |
| `make reg_port_bench_fault` | the same bench on release 1.4's register port (tests/cases/reg_port_release_1_4.sed), which must hang |
| `make reset_sim_netlist` | the reset simulation on the synthesized netlist with the kit's cell models, in `build/reset_sim_netlist` |
| `make power_sources` | bump feed points from the power grid, written to `signoff/power_sources.toml` |
| `make cts` | clock trees and the post-tree scan reorder and repair, `build/cts/7_cts.odb` |
| `make clock_report` | insertion delay, skew, clock slew, trunk layers and leaf layers on the final database with its SPEF |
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
| `make check_slvt_fault`, `make gds_fault`, `make clock_report_fault`, `make clock_report_layer_fault`, `make clock_report_leaf_fault`, `make clock_report_pin_access_fault`, `make scan_reorder_fault`, `make handoff_fault`, `make handoff_readback_fault` | fault cases that each check must refuse |
| `make model` | reference-model self-test and both Rumur models (outside CI; needs the Debian package rumur) |

The test command is `bash .ci/run`. It synthesizes and places the design and runs the reset simulation, the register port's unit bench, the scan stitch, the floorplan check, the scan flush and the fault case of each. It also runs the sign-off command on the sources with mutants and coverage (`signoff run signoff/replay_engine.toml --only lock,design,bench,coverage,mutants`) and on the global placement (`--early build/place/5_global.odb`). Steps that do not depend on one another run side by side. The scan flush and the early sign-off read the global placement while legalization goes on, and the floorplan checks read the legalized database, because global placement leaves cells in the SRAM keep-outs. It took 979 s on eight threads on a fresh clone of commit e1ae891 with an empty HOME on an otherwise idle machine, and 1,109 s on a fresh clone of commit 2932180 (release records) on an otherwise idle machine, within the 20-minute aim, and 1,398 s on a fresh clone of commit 7f1daea while run R8 shared the machine. On a fresh clone of commit f38eff3 (release 1.1 records) with an empty HOME it passed all 14 steps in 1,903 s, while the release and record runs of the sign-off command shared the machine. On a fresh clone of commit bb2596d with an empty HOME on an otherwise idle machine it passed all 14 steps in 1,019 s. On a fresh clone of commit 9f1efd0 (release 1.2's code, before its records) with an empty HOME it passed all 14 steps in 920 s, while a router-checker run of trial T14 shared the machine for its first nine minutes. On a fresh clone of commit afdd1f2 (release 1.2's records and the bench commit after it) with an empty HOME on an otherwise idle machine it passed all 14 steps in 1,038 s. On a fresh clone of commit 61b04d2 (the sixth trunk attempt's record, with the attempt's flow taken out again) with an empty HOME on an otherwise idle machine it passed all 14 steps in 854 s. On a fresh clone of commit 0087a92 (release 1.3's flow and the trial gate's fix, before the release records) with an empty HOME it passed all 14 steps in 840 s, while the closing run R14 shared the machine. On a fresh clone of commit 17d4bd9 (the procedures shared after the release) with an empty HOME it passed all 14 steps in 795 s, while a detailed route that checks that commit shared the machine. On a fresh clone of commit 72b2428 (one report parser for the trial check and the signal mend) with an empty HOME it passed all 14 steps in 826 s, while a trunk route that checks that commit shared the machine. On a fresh clone of commit db9f035 (the release 1.4 candidate of closing run R16) with an empty HOME it passed all 14 steps in 880 s, while R16 shared the machine. On a fresh clone of commit a2ec614 (release 1.4's records) with an empty HOME on an otherwise idle machine it passed all 14 steps in 1,108 s, and its placement equalled R18's byte for byte. On a fresh clone of commit bef3ba0 (R20's records) with an empty HOME on an otherwise idle machine it passed all 16 steps in 1,028 s. On a fresh clone of commit bbbcc38 (release 1.5's records) with an empty HOME on an otherwise idle machine it passed all 16 steps in 922 s. Placement takes most of it, and global placement alone 918 to 976 s on a loaded machine, so the time follows the machine's load (placement took 790 s in the first run and 1,174 s in the second).

The project needs OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog 13 for the reset simulation, the OpenROAD flow scripts' ASAP7 platform under `$FLOW_HOME`, KLayout's Python module, and the machine's `signoff` command, which is the project's sign-off. Only its SIGNOFF PASS counts as signed off.

## Documents

- doc/specification.rst: the specification, units, handshakes, restore pipeline, clocks and resets, grid, floorplan, size and the sustained-capture bound
- doc/interface.rst: ports, registers and outcomes seen from outside
- doc/integration.rst: outline, pins, budgets, clock insertion, resets, power feed, scan, hand-off views and open misses for chip integration
- doc/design_review.rst: review findings with their fixes and covering runs
- doc/performance.rst, doc/model_checking.rst: reference model figures and the Rumur models
- doc/verification.rst: the testbench's runs
- runs/: the run table and run records
