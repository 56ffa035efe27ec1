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

![Final layout of run signoff-3](runs/signoff_3.png)

The base revision is signed off at commit ad128b7: `make signoff` ran
once from a clean checkout with an empty `build/`, in one go, to GDS and
hand-off views in 3 h 53 min on 8 threads (run signoff-3), and every
project check passed. Its `signoff run` gave SIGNOFF FAIL on one item
only, a row of `signoff/pending` under which nothing failed any more. With
that row removed (commit cb77473) `signoff run` on the same build gave
SIGNOFF PASS for `jelep_fpu-base`, with 28 checks passed, the lock among
them, and none failed. Setup at SS passes with only 0.07 ps to spare in sign-off,
where OpenROAD's view of the same database read 11.7 ps, so the margin is
not yet what the closure aimed for. The two functional ECO revisions
(eco1, eco2) are not built through routing yet, so the design as a whole,
three revisions, is not signed off.

The RTL is frozen, with the outline below fixed in `flow/floorplan.tcl`.
After freeze an RTL change needs a reason from a report, a review finding or
a failing test, stated in its commit. One such change has been made: both
reset pins are now synchronized on assertion as well as release (design
review R12, commit 4cf1065), and the whole flow ran again on it.

## Targets and results

Measured on run signoff-3 (commit ad128b7) unless the row says otherwise.
Timing is `signoff`'s, on parasitics that it extracts from the final
layout, with 5% derates and the register file's typical-only Liberty
derated by 10%, so every figure on a path through the macros is an
estimate. Clock figures come from the project's clock report on the final
database, as `make signoff` runs it.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS (0.63 V, 100 C) | 1.111 ns, setup slack >= 0 | +0.07 ps in func, +744.5 ps in shift | signoff-3 |
| Setup at TT and FF | >= 0 | +155.4 and +233.2 ps in func | signoff-3 |
| Hold at SS, TT and FF | >= 0 in both modes | +9.7 / +11.2 / +5.2 ps in func, +9.8 / +11.2 / +5.2 ps in shift | signoff-3 |
| Wakeup-select loop at SS | >= +50 ps | +100.4 ps | signoff-3, clock report |
| Macro clock lead (R8) | 45 ps at FF to 200 ps at SS | 62.1 to 86.9 ps at FF, 115.6 to 139.0 ps at SS; no delay cell on a macro input | signoff-3, clock report |
| Register clock skew, latency | | 52.7 ps, 302.3 ps mean at SS | signoff-3 |
| Clock slew at TT | <= 60 ps | 49.9 ps | signoff-3 |
| Port skew | registers on port paths within 30 ps of the mean | 28.5 ps | signoff-3 |
| Independent FMAs, eight threads | >= 875 per 1000 cycles | 970 | signoff-3 bench |
| Dependent FMA interval | <= 11 cycles | 8; 9 with a load return swept against each wakeup (R14) | signoff-3 bench |
| Reset (R12) | every output changes only at its clock's edges, ports close at the stated edges | passes in every bench run | signoff-3 bench |
| RTL coverage | >= 90% of lines and branches | 100.0% of lines, 99.7% of branches | signoff-3 |
| Mutants caught | | 100% of mutants, 95% of control mutants (1 survivor, listed in doc/verification.rst) | signoff-3 |
| Cells | 59,500 in the layout, within 5% (corrected from the requirement's 50,000) | 53,526 synthesized, 59,548 placed (1.00 of the plan) | signoff-3, cell count |
| Cells added after routing | tens, not hundreds | 12 added, 40 resized, 126 nets routed again (736 added in fix-3) | signoff-3, timing fix |
| Writeback queue depth | 2 to 6, nearest 50,000 cells | 2 | trial synthesis, f47e3aa |
| SLVT share | <= 35% of cells | 14.9% | signoff-3, floorplan check |
| Outline | about 3:2, fixed at freeze, at most 26,248 um2 | 198.396 x 132.300 um, 26,248 um2, ratio 1.500 | signoff-3 |
| Starting utilization | 46% | 46.0% at floorplan, 48.6% final (outside the keep-out) | signoff-3, floorplan check |
| Keep-out | square of about 6% at the northeast corner, no cells, no M1 to M7 | 39.69 um, 6.00%, no cell, wire or pin inside | signoff-3, floorplan check |
| Static IR drop | <= 2.5% per rail | 10.8 mV, 1.54% (estimate, macros at 4.99 mW each) | signoff-3 |
| Power | | 99.8 mW, of which 79.8 mW in the 16 macros (estimate) | signoff-3 |
| Routing, DRC, LVS | clean | 0 router markers, 513,207 um of wire; DRC and LVS pass | signoff-3 |
| Scan | 16 chains within 10% | 16 chains of 383 in clock-tree order, shift simulation passes | signoff-3, scan shift |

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
| `eco/` | the ECO revisions: each one's RTL patch and change script, and the shared make, routing and report steps |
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
| `make ci` | the test command: lock, design, bench, mutants and coverage, each ECO revision's design, bench and mutants, the flow through global placement, the floorplan check and the early sign-off run (about 11 minutes on 8 threads) |
| `make place` | synthesis, floorplan, power grid, scan, global placement and placement into `build/flow/` |
| `make cts`, `make route`, `make timing-fix` | the clock tree with the scan chains in clock-tree order, routing with fill, and the post-route timing fix on the extracted routed database |
| `make final`, `make views` | the final database and GDS, then the hand-off views in `build/flow/views/`: GDS, LEF with the keep-out open, netlist, Liberty at SS and FF (one session a corner, no driving cell on the clock), SPEF for SS and FF (one extraction, since the kit has one rule set) and SDC for `func` and `shift` |
| `make signoff` | the base and both ECO revisions from a clean checkout to GDS and views, then `signoff run` on each and the project's own checks on each final database (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make bench`, `make coverage`, `make mutants` | the testbench runs, coverage and mutants under `signoff` |
| `make test-wbdepth` | the writeback-race run at depths 2, 4 and 6 |
| `make cases`, `make model-test` | regenerate the cases, run the model's self-test |
| `make picture` | draw the placed and, once built, the final layout |
| `make scan-shift` | shift a pattern through every scan chain (`SCAN_DB` selects the database) |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make cell-count` | standard cells of the final database against the planned 59,500 |
| `make unit-cells` | trial synthesis with every module kept, and the cells of each unit |
| `make picture-units` | draw a placed database by unit (`UNITS_DB`, route by default) and report where each unit lies |
| `make eco1`, `make eco2` | an ECO revision on the base's final database: patched RTL, the change, routing of the changed nets, the base's timing fix, final database and GDS in `build/eco1/` or `build/eco2/` (`ECO_BASE_DB` names another start) |
| `make eco1-synth`, `make eco1-views` | the patched RTL's synthesis, the reference of the equivalence proof, and the revision's hand-off views (`eco2` alike) |
| `make eco2-report`, `make eco2-scan-shift` | the revision's new cells' slack and clock-leaf skew, and the shift simulation on its final database |
| `make power-sources`, `make early-ir` | write the IR-drop feed points, estimate the drop on the placed block |

`.ci/run` checks that the tools are installed and calls `make ci`. Each flow
stage reruns when the content of its inputs changes. Set `THREADS` to pin
the thread count (default 8).
