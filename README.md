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

![Placed layout, run place-4](runs/place_4.png)

The design is not signed off. The flow reaches placement; the clock tree,
routing, GDS and the full sign-off run are the next stage of work.

## Targets and results

| Target | Required | Measured | Run, commit |
| --- | --- | --- | --- |
| Core clock at SS (0.63 V, 100 C) | 1.111 ns, setup slack >= 0 | +2.6 ps, TNS 0 (placed, ideal clocks, estimated parasitics) | place-4, 419ec39 |
| Wakeup-select loop at SS | >= +50 ps | +87.1 ps (placed) | place-4, 419ec39 |
| Hold at FF | >= 0 | -8.1 ps on 9 endpoints (ideal clocks, before hold repair) | place-4, 419ec39 |
| Independent FMAs, eight threads | >= 875 per 1000 cycles | 970 | bench, 3a30e1c |
| Dependent FMA interval | <= 11 cycles | 8 | bench, 3a30e1c |
| RTL coverage | >= 90% of lines and branches | 99.9% lines, 99.5% branches | signoff coverage, 3a30e1c |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | signoff mutants, 3a30e1c |
| Cells | about 50,000 | 54,498 synthesized, 56,651 placed | place-4, 419ec39 |
| Writeback queue depth | 2 to 6, nearest 50,000 cells | 2 | trial synthesis, f47e3aa |
| SLVT share | <= 35% of cells | 8.0% placed | place-4, 419ec39 |
| Outline | about 3:2 | 198.4 x 132.3 um | place-4, 419ec39 |
| Starting utilization | 46% | 46.0% at floorplan, 46.9% placed | place-4, 419ec39 |
| Keep-out | square of about 6% at the northeast corner | 39.7 um, 6.00% | place-4, 419ec39 |
| Static IR drop | <= 2.5% per rail | estimate 1.44% VDD, 1.40% VSS (placed, vectorless, no signal wires) | place-4, 419ec39 |
| Routing, DRC, LVS | clean | not routed yet | |

Slack and hold rest on the register file's typical-only Liberty, derated by
10%, so the figures for paths through the macros are estimates. The IR
estimate counts each macro at 4.98 mW, the power that timing analysis takes
from that Liberty at 900 MHz, against the 1.5 mW of the requirement, with
the block fed where the core's M8 straps cross its M7 straps. The runs and
their records are in [runs/index.rst](runs/index.rst).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | the RTL, one module per file, top `jelep_fpu` |
| `sim/` | simulation model of the register-file macro |
| `tb/` | the self-checking testbench |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | case files written by `model/gen_cases.py` |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | synthesis settings and the floorplan, grid, scan, placement, clock tree, route, ECO and final stages |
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
| `make cts`, `make route`, `make eco` | the clock tree, routing with fill, and the timing ECO on the extracted routed database |
| `make final` | the final database, GDS and hand-off views (`build/flow/final.gds`, `final.v`, `views/jelep_fpu.lef`, `.spef`, `.sdc`, `jelep_fpu_SS.lib`, `jelep_fpu_FF.lib`) |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` and the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make bench`, `make coverage`, `make mutants` | the testbench runs, coverage and mutants under `signoff` |
| `make test-wbdepth` | the writeback-race run at depths 2, 4 and 6 |
| `make cases`, `make model-test` | regenerate the cases, run the model's self-test |
| `make picture` | draw the placed and, once built, the final layout |
| `make scan-shift` | shift a pattern through every scan chain (`SCAN_DB` selects the database) |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make cell-count` | standard cells of the final database against the planned 50,000 |
| `make power-sources`, `make early-ir` | write the IR-drop feed points, estimate the drop on the placed block |

`.ci/run` checks that the tools are installed and calls `make ci`. Each flow
stage reruns when the content of its inputs changes. Set `THREADS` to pin
the thread count (default 8).
