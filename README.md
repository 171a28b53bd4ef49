# replay_engine

The replay engine logs the register writes of four hypervisor guests in 16 SRAMs, compacts each guest's log, and replays it into the GPU decoder on a context restore, as one flat ASAP7 block at 850 MHz (SS, 0.63 V, 100 C).

## Build and test

Every command runs from the root of the checkout, and every product goes under `build/`.

| Target | Result |
|---|---|
| `make tech` | automotive set-up from the kit, checked against `constraints/automotive.tcl` |
| `make synth` | synthesized netlist `build/synth/replay_engine.v` |
| `make floorplan` | die, SRAM rows, keep-outs, taps and pins, `build/floorplan/2_floorplan.odb` |
| `make pdn` | power grid, `build/floorplan/3_pdn.odb` |
| `make scan` | scan flip-flops in place of plain ones, `build/place/4_scan.odb` |
| `make global_place` | entry checks and global placement only, `build/place/5_global.odb` |
| `make place` | placed, repaired and legalized design `build/place/6_place.odb`, reports and layout picture |
| `make check_floorplan` | placed design against the floorplan and scan targets |
| `make check_floorplan_fault` | the same check on a copy with one SRAM turned, which must fail |

The test command is `bash .ci/run`. It synthesizes and places the design, runs the floorplan check and its fault case, and runs the sign-off command `signoff` on the sources (`--only lock,design,bench`) and on the placed database (`--early`).

The project needs OpenROAD, Yosys with `read_slang`, the OpenROAD flow scripts' ASAP7 platform under `$FLOW_HOME`, KLayout's Python module, and the machine's `signoff` command.
