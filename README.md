# replay_engine

The replay engine is the command-replay context-restore engine of an automotive GPU front end. It logs the register writes that the decoder performs for each of four hypervisor guests in 16 single-port SRAMs (`fakeram_256x64`, one per guest and lane), compacts each guest's log so that only the writes that still matter survive, and replays a guest's log into the decoder as 128-bit burst beats when that guest is restored. It is one flat block on ASAP7 with a core clock of 850 MHz at SS (0.63 V, 100 C), closed on an automotive set-up with aging derates.

![Placed layout, run P6](runs/place_layout.png)

The block is **not signed off**. It stands at placement, with its eight scan chains stitched and flushed in simulation. The clock tree, routing and GDS are in progress, and no figure below comes from them.

## Targets and results

Each figure names its run in runs/runs.rst. Run P4 was made on the RTL of commit e504095 and bench run B2 on the bench of commit 6bf8b94. Run P6 was made at commit 872c194 on the RTL of commit c636232, and bench run B3 at commit c636232. Placed timing uses ideal clocks.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| First replayed beat after the request | at most 9 cycles | 8 | B2, `first_beat` | met |
| Full-guest restore | 300 cycles (goal) | 285 | B2, `restore_full` | met |
| Burst capture, 4 writes a cycle | 4,000 per 1,000 cycles | 4,000 | B2, `burst` | met |
| Sustained capture, one guest at 2 writes a cycle | 2,000 per 1,000 cycles | 129 | B2, `sustained` | open, listed in signoff/pending |
| Setup at SS, placed, derates and uncertainty in | worst slack -0.059 ns or better | +0.075 ns, TNS 0 | P6 | met at placement |
| Placed cells | about 48,000 | 70,586 with `WINDOW` = 1024, the smallest | P6 | open |
| SLVT share | at most 35% | 10.0% of placed cells | P6 | met at placement |
| Starting utilization | 52% | 52.0% at the floorplan, 56.4% placed | P4 | met |
| Outline | 3:2 | 241.812 x 161.190 um | P4 | met |
| Max transition 90 ps data | at SS | worst 132.5 ps on a repeater input | P4 | open |
| Hold at SS and FF | met | not run (no clock tree) | - | open |
| Insertion delay | at most 350 ps | not run (no clock tree) | - | open |
| Static IR drop per rail | at most 2% | not judged by sign-off yet | - | open |
| Bench runs | all pass | 16 of 16 | B3 | met |
| Mutants and coverage | sign-off bars | not yet run on the passing bench | - | open |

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
| `make model` | reference-model self-test and both Rumur models (outside CI; needs the Debian package rumur) |

The test command is `bash .ci/run`. It synthesizes and places the design, runs the floorplan check and its fault case, and runs the sign-off command on the sources (`signoff run signoff/replay_engine.toml --only lock,design,bench`) and on the placed database (`--early`).

The project needs OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog 13 for the reset simulation, the OpenROAD flow scripts' ASAP7 platform under `$FLOW_HOME`, KLayout's Python module, and the machine's `signoff` command, which is the project's sign-off. Only its SIGNOFF PASS counts as signed off.

## Documents

- doc/specification.rst: the specification, units, handshakes, restore pipeline, clocks and resets
- doc/interface.rst: ports, registers and outcomes seen from outside
- doc/integration.rst: outline, pins, budgets, resets, power feed and scan for chip integration
- doc/design_review.rst: review findings with their fixes and covering runs
- doc/performance.rst, doc/model_checking.rst: reference model figures and the Rumur models
- doc/verification.rst: the testbench's runs
- runs/: the run table and run records
