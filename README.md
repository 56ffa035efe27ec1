# Jelep-FPU

Jelep-FPU is the shared floating-point and divide unit of one core of an
eight-thread, fine-grained multithreaded processor. It queues decoded FP and
divide operations for each thread, issues one per cycle in order within each
thread, and runs them on a five-stage FP64/FP32 fused multiply-add pipeline
and a radix-4 divider for FP divide, square root and 64-bit integer divide.
The FP register file (8 threads x 32 x 64 bits) sits in 16
`fakeregfile_64x64` macros, four banks of four copies. The block is
implemented flat in ASAP7 at 900 MHz, with the RTL in SystemVerilog,
synthesis through OpenROAD-flow-scripts and the project's own Tcl stages
after it.

![Routed cells of run route-5, on the current RTL (wires not drawn)](runs/route_5.png)

The design is not signed off. The last full `signoff` run on a routed,
full-size GDS (run signoff-2, commit 9541282) passed 25 checks, among them
equivalence with the RTL, gate simulation, routing, DRC, LVS, IR drop and
hold in both modes at every corner, and missed setup at SS by 29.0 ps. That
run was made on the RTL before the reset change described below. On the
current RTL the layout has been routed with no router marker (run route-5),
but the timing-fix stage stops in detailed routing on a pin-access error
(DRT-1231) whose cause is not yet found, so this RTL has no GDS and no
sign-off run. The open items stand in `signoff/pending`, and
[runs/route_5.rst](runs/route_5.rst) records the new layout.
`make signoff` has not yet run from a clean checkout in one go.

The RTL is frozen, with the outline below fixed in `flow/floorplan.tcl`.
After freeze an RTL change needs a reason from a report, a review finding or
a failing test, stated in its commit. One such change has been made: both
reset pins are now synchronized on assertion as well as release (design
review R12, commit 4cf1065), and the whole flow ran again on it.

## Targets and results

Measured on run signoff-2 (commit 9541282, RTL before the reset change)
unless the row says otherwise. Timing there is `signoff`'s, on parasitics
that it extracts from the final layout, with 5% derates and the register
file's typical-only Liberty derated by 10%, so every figure on a path
through the macros is an estimate. Rows marked route-5 are the project's
clock report on the extracted routed database of the current RTL, before
the timing fix.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS (0.63 V, 100 C) | 1.111 ns, setup slack >= 0 | -29.0 ps on 18 endpoints in func (pending), +746.9 ps in shift; +0.04 ps in signoff-1 | signoff-2 |
| Core clock at SS, current RTL | 1.111 ns, setup slack >= 0 | -17.0 ps routed, +5.5 ps after the timing fix's setup session (OpenROAD, not sign-off) | route-5, fix-3 |
| Hold at SS, TT and FF | >= 0 in both modes | +6.1 / +5.6 / +1.4 ps in func and in shift | signoff-2 |
| Wakeup-select loop at SS | >= +50 ps | +77.4 ps; +84.9 ps on the current RTL | signoff-2 and route-5, clock report |
| Macro clock lead (R8) | 45 ps at FF to 200 ps at SS | 62.5 to 90.2 ps at FF, 118.0 to 145.4 ps at SS; 56.3 to 80.7 and 97.3 to 120.0 ps on the current RTL; no delay cell on a macro input | signoff-2 and route-5, clock report |
| Register clock skew, insertion | | 71.6 ps, 309.1 ps mean at SS; 45.3 ps, 184.9 ps at FF | signoff-2, clock report |
| Clock slew at TT | <= 60 ps | 41.5 ps | signoff-2 |
| Independent FMAs, eight threads | >= 875 per 1000 cycles | 970 | bench, 3439f0f |
| Dependent FMA interval | <= 11 cycles | 8; 9 with a load return swept against each wakeup (R14) | bench, 3439f0f |
| Reset (R12) | every output changes only at its clock's edges, ports close at the stated edges | passes in every bench run | bench, 3439f0f |
| RTL coverage | >= 90% of lines and branches | passes | `signoff run --only coverage`, 3439f0f |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30 and 19 of 20, 1 survivor, listed in doc/verification.rst | `signoff run --only mutants`, 74d4435 |
| Cells | 59,500 in the layout, within 5% (corrected from the requirement's 50,000) | 53,526 synthesized, 58,809 routed (0.99 of the plan) on the current RTL; 54,498 and 60,332 in signoff-2 | route-5, cell count; signoff-2 |
| Writeback queue depth | 2 to 6, nearest 50,000 cells | 2 | trial synthesis, f47e3aa |
| SLVT share | <= 35% of cells | 9.5% | signoff-2, floorplan check |
| Outline | about 3:2, fixed at freeze | 198.396 x 132.300 um, 26,248 um2, ratio 1.500 | flow/floorplan.tcl |
| Starting utilization | 46% | 46.0% at floorplan, 48.9% final (outside the keep-out) | signoff-2, floorplan check |
| Keep-out | square of about 6% at the northeast corner, no cells, no M1 to M7 | 39.69 um, 6.00%, no cell, wire or pin inside | signoff-2, floorplan check |
| Static IR drop | <= 2.5% per rail | 10.8 mV, 1.54% (estimate, macros at 4.99 mW each) | signoff-2 |
| Power | | 99.4 mW, of which 79.8 mW in the 16 macros (estimate) | signoff-2 |
| Routing, DRC, LVS | clean | 0 router markers; DRC and LVS pass | signoff-2 |
| Scan | 16 chains within 10% | 16 chains of 382 and 383, shift simulation passes | signoff-2, scan shift |

The cell figure of about 50,000 was the requirement's estimate. A trial
synthesis by unit found the FMA, the divider, the select and the queues
larger than planned, and the specification (section Size) replaces it with
53,526 synthesized cells and about 59,500 in the final layout, the figure
that `make cell-count` holds the final database to.

The IR drop counts each macro at 4.99 mW, the power that `signoff` takes
from the register file's Liberty at 900 MHz (clock-pin energy on both
clocks), against the 1.5 mW of the requirement, with the block fed where
the core's M8 straps cross its M7 straps. The runs and their records are in
[runs/index.rst](runs/index.rst).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | the RTL, one module per file, top `jelep_fpu` |
| `sim/` | simulation model of the register-file macro |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | case files written by `model/gen_cases.py` |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | synthesis settings and the floorplan, grid, scan, placement, clock tree, route, post-route timing fix and final stages |
| `scripts/` | the project's own checks (floorplan and scan, scan shift, four-state reset, clock and loop report, cell count, early IR), `make signoff` and the CI script |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, review table, verification |
| `runs/` | the table of runs and their records |

## Tools

The project needs the `signoff` command (the sign-off), OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform in `$FLOW_HOME`
(`/opt/orfs/flow` by default), Yosys with `read_slang`, Verilator 5,
Icarus Verilog (the four-state and scan checks), Python 3 and ImageMagick
(`magick`, for the layout picture). Only what
`signoff` reports as SIGNOFF PASS is signed off.

## Use

| Command | Does |
| --- | --- |
| `make ci` | the test command: lock, design, bench, mutants and coverage, the flow through global placement, the floorplan check and the early sign-off run (about 15 minutes on 8 threads) |
| `make place` | synthesis, floorplan, power grid, scan, global placement and placement into `build/flow/` |
| `make cts`, `make route`, `make timing-fix` | the clock tree with the scan chains in clock-tree order, routing with fill, and the post-route timing fix on the extracted routed database |
| `make final` | the final database, GDS and hand-off views (`build/flow/final.gds`, `final.v`, `views/jelep_fpu.lef`, `.spef`, `.sdc`, `jelep_fpu_SS.lib`, `jelep_fpu_FF.lib`) |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` and the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make bench`, `make coverage`, `make mutants` | the testbench runs, coverage and mutants under `signoff` |
| `make test-wbdepth` | the writeback-race run at depths 2, 4 and 6 |
| `make cases`, `make model-test` | regenerate the cases, run the model's self-test |
| `make picture` | draw the placed and, once built, the final layout |
| `make scan-shift` | shift a pattern through every scan chain (`SCAN_DB` selects the database) |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make cell-count` | standard cells of the final database against the planned 59,500 |
| `make unit-cells` | trial synthesis with every module kept, and the cells of each unit |
| `make picture-units` | draw a placed database by unit (`UNITS_DB`, route by default) and report where each unit lies |
| `make power-sources`, `make early-ir` | write the IR-drop feed points, estimate the drop on the placed block |

`.ci/run` checks that the tools are installed and calls `make ci`. Each flow
stage reruns when the content of its inputs changes. Set `THREADS` to pin
the thread count (default 8).
