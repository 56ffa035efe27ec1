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

![Final layout of the base, run signoff-11](runs/signoff_11.png)

The head of `main` is signed off for the base and eco2, and not for
eco12 and eco1. Since release 1.1 the base RTL has changed so that a
thread whose head waits on the scoreboard no longer keeps the divider or
store turn, and a head that a writeback grant wakes, with the entry that
the grant frees, counts at once when the divider turn passes (design review
W11 and R18). `scan_en` is timed in the `shift` mode (W12), and CI judges
the early sign-off on the placed database (W13). Every revision is
therefore built again on the new base. Run signoff-12
([runs/signoff_12.rst](runs/signoff_12.rst)) is one `make signoff
THREADS=8` from a clean checkout of commit c39e60e with an empty build
folder. Its base and eco2 equal those of run signoff-11
([runs/signoff_11.rst](runs/signoff_11.rst)) in every stage result and
sign-off figure.

- **base**: SIGNOFF PASS with 27 checks in `make signoff` (`lock` not
  applicable in the clean checkout's folder) and `signoff run --release`
  PASS with 29, `lock` and `record` among them, with setup at SS +17.7 ps,
  hold at FF +5.3 ps and the wakeup-select loop at +82.5 ps.
- **eco2**: SIGNOFF PASS with 29 checks and `signoff run --release`
  PASS with 30, with setup at SS +16.5 ps, hold at FF +5.2 ps and the loop
  at +113.7 ps.
- **eco12** and **eco1** are not signed off on the head's RTL. Their last
  finished sign-off is run signoff-7's, at commit b379ffc (release 1.1),
  and it covers the RTL and constraints before the mends of W11, R18 and
  W12. When these figures were written, signoff-12 had routed eco12's
  change with 0 markers and was running its timing fix, and eco1 was
  waiting for its routes. Their columns below are release 1.1's, of the
  old base and RTL.

The RTL is frozen, with the outline below fixed in `flow/floorplan.tcl`.
After freeze an RTL change needs a reason from a report, a review finding or
a failing test, stated in its commit. Two such changes have been made, and
the whole flow runs again on each: both reset pins are synchronized on
assertion as well as release (design review R12, commit 4cf1065), and the
divider and store turns count only a thread whose head could issue but for
the turn (W11 and R18, commits 2557530, 7721c4b and e210566, with the
failing bench phase `turn_hold`). The ECO revisions change the RTL only
through the patches in `eco/`. No ECO or metal-change script or patch has
become unneeded with the new layout.

## Releases

| Release | Commit | Signed off by | Revisions | Changes from the previous release |
| --- | --- | --- | --- | --- |
| 1.0 (tag `v1.0`) | b0fa56e | run signoff-5, `make signoff` and `signoff run --release` on each revision ([runs/signoff_4.rst](runs/signoff_4.rst)) | base, eco1, eco2 | first release |
| 1.1 (tag `v1.1`) | the commit that adds this row, after b83648c | run signoff-7, `make signoff` from a clean checkout, begun at d839135 and resumed in the same checkout and build folder at 4f438c7, e308818, c374a1f and b379ffc, SIGNOFF PASS on all four in its fifth start, then `signoff run --release` on each revision ([runs/signoff_7.rst](runs/signoff_7.rst), [runs/eco12_1.rst](runs/eco12_1.rst)) | base, eco1, eco2, eco12 | revision eco12 with both changes; the ECO stages take start, patches and outputs by revision and apply patches with no fuzz; grid and macro freeze check and step report on every ECO revision; flow reports name their parasitics and leave out figures read without them; priority report (the base's layout is unchanged) |

Release 1.0 was signed off by run signoff-5 and release 1.1 by run
signoff-7, each with SIGNOFF PASS on every revision and `signoff run
--release` PASS on each. Their sign-off covers the RTL of their tags, not
the head. `signoff/pending` holds one row, a `tool:` row:

- `eco12_interaction_run` (a `tool:` row): the sign-off command's bench
  takes twelve runs at most and the base has twelve (tried again with
  signoff 1.6d, last on signoff-10's eco12 RTL: a thirteenth run fails
  `design` with 'bench/runs: 13 runs (at most 12)'), so the run that meets
  a load return with a full writeback queue while the priority decides a
  bank is the phase `priority_backpressure` inside run `wbdepth`, not a run
  of its own. That phase stands in as the project's check: it runs alone
  with `+test=priority_backpressure`, fails on eco1-only and on eco2-only
  RTL, and passes on eco12's.

The ECO revisions' `[frozen]` except lists name cells of one base build,
and are renewed from the step reports of signoff-11's databases. eco2's
list holds the change's own registers, the four tie cells that it removes
and six cells that its timing fix resized and legalization shifted. eco1's
change upsizes head-gate enable drivers, and legalization moved two of
them, which eco1's list names. eco12's list names all twelve and four
more that its own timing fix resized and legalization shifted. Cells that
eco1's timing fix moves are added once its final database exists.

## Targets and results

Each column is one revision. The base and eco2 columns are from run
signoff-12, built and signed off at c39e60e on the head's RTL, whose
figures equal run signoff-11's. The eco1 column is from run signoff-5 (begun
at commit ac10b95 and resumed at 7128786 and 37b8813), and the eco12
column is from run signoff-7 (built at e308818 and c374a1f, signed off at
b379ffc, see [runs/eco12_1.rst](runs/eco12_1.rst)). Those two are release
1.1's figures, on the release 1.1 base and RTL. Timing is `signoff`'s, on
parasitics that it extracts from the final layout, with 5% derates and the
register file's typical-only Liberty derated by 10%, so every figure on a
path through the macros is an estimate. The worst setup path at SS of the
base and eco2 runs inside the divider (`u_div.state[0]` to
`u_div.multiple_one[22]`).
Loop and macro-lead figures come from the project's clock report on the
final database, as `make signoff` runs it.

| Target | Required | base (signoff-12) | eco1 (release 1.1) | eco2 (signoff-12) | eco12 (release 1.1) |
| --- | --- | --- | --- | --- | --- |
| Core clock at SS (0.63 V, 100 C), setup in func | 1.111 ns, slack >= 0 | +17.7 ps | +14.9 ps | +16.5 ps | +17.2 ps |
| Setup at TT and FF, func | >= 0 | +166.0, +230.3 ps | +165.3, +230.7 ps | +152.5, +217.5 ps | +154.1, +221.0 ps |
| Setup at SS, shift | >= 0 | +742.8 ps | +744.7 ps | +745.0 ps | +741.2 ps |
| Hold at SS, TT and FF, func | >= 0 | +17.0, +14.4, +5.3 ps | +9.2, +11.8, +5.0 ps | +20.1, +14.2, +5.2 ps | +8.2, +11.5, +5.3 ps |
| Hold at SS, TT and FF, shift | >= 0 | +17.0, +14.2, +5.3 ps | +11.0, +11.7, +5.0 ps | +20.1, +14.2, +5.2 ps | +8.3, +11.4, +5.1 ps |
| Wakeup-select loop at SS | >= +50 ps in the base, positive in eco1 | +82.5 ps | +87.9 ps | +113.7 ps | +78.2 ps |
| Macro clock lead (R8) | 45 ps at FF to 200 ps at SS | 63.0 to 92.0 ps at FF, 117.2 to 146.6 ps at SS | 62.0 to 87.1, 115.6 to 139.3 ps | 63.1 to 92.1, 117.3 to 146.7 ps | 62.8 to 87.9, 116.6 to 140.4 ps |
| Register clock skew, mean latency at SS | | 67.6 ps, 304.6 ps | 54.3 ps, 303.0 ps | 67.5 ps, 304.8 ps | 54.3 ps, 304.1 ps |
| Clock slew at TT | <= 60 ps | 53.2 ps | 50.0 ps | 53.1 ps | 50.1 ps |
| Port skew at SS | from the mean, at most 55.6 ps in func and 500 ps in shift (sign-off's bar) | 38.1 ps in func, 38.1 ps in shift | 28.3 ps | 38.2 ps in func, 38.2 ps in shift | 28.4 ps |
| Independent FMAs, eight threads | >= 875 per 1000 cycles | 970 | 970 | 970 | 970 |
| Dependent FMA interval | <= 11 cycles | 8; 9 with a load return swept against each wakeup (R14) | 8 | 8 | 8 |
| RTL coverage | >= 90% of lines and branches | 99.9%, 99.5% | 99.9%, 99.5% | 99.9%, 99.5% | 99.9%, 99.5% |
| Mutants caught | 26 of 30, 14 of 20 control | 100%, 95% (1 survivor) | 100%, 100% on the changed modules | 97%, 95% on the changed modules (2 clock-gate survivors, listed) | 100%, 95% on the changed modules (1 clock-gate survivor, listed) |
| Equivalence | `equiv` and `rtl` against the revision's RTL | 6 of 6, 6 of 6 | 6 of 6, 6 of 6 (patched RTL) | 6 of 6, 6 of 6 (patched RTL) | 6 of 6, 6 of 6 (patched RTL) |
| Cells | 59,500 in the layout, within 5% | 54,290 synthesized, 59,458 placed | 55,763 synthesized, 60,393 placed | 54,889 synthesized, 59,555 placed | 55,681 synthesized, 60,491 placed |
| ECO cells added and moved | <= 3% of the base's standard cells | | 845 added, 10 moved (resized), 1.44% | 101 added, 4 removed, 6 moved (resized), 0.18% | this step 845 added, 10 moved (resized), 1.43% of eco2; both steps 947 added, 4 removed, 19 moved (resized), 1.62% |
| Scan | 16 chains within 10%, shift passes | 16 of 383 | 16 of 383 | 16 of 383 to 389 | 16 of 383 to 389 |
| SLVT share | <= 35% of cells | 13.2% | 14.8% | 13.2% | 14.8% |
| Outline | about 3:2, fixed at freeze | 198.396 x 132.300 um, 26,248 um2 | same, frozen | same, frozen | same, frozen |
| Utilization | 46% at start | 46.0% at floorplan, 49.0% final | 49.1% final | 49.0% final | 49.1% final |
| Keep-out | about 6% at the northeast corner, no cells, no M1 to M7 | 39.69 um, 6.00%, empty | same, empty | same, empty | same, empty |
| Static IR drop | <= 2.5% per rail | 1.54% (estimate) | 1.54% (estimate) | 1.54% (estimate) | 1.54% (estimate) |
| Power | | 99.7 mW, 79.8 mW in macros (estimate) | 99.9 mW (estimate) | 99.7 mW (estimate) | 99.9 mW (estimate) |
| Routing, DRC, LVS | clean | 511,560 um, 0 markers, DRC and LVS pass | 525,522 um, DRC and LVS pass | 512,969 um, DRC and LVS pass | 527,144 um, DRC and LVS pass |
| Sign-off | SIGNOFF PASS | PASS, 27 checks (`lock` not applicable); release PASS, 29 | PASS, 29 checks; release PASS, 30 | PASS, 29 checks; release PASS, 30 | PASS, 29 checks; release PASS, 30 |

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
| `make ci` | the test command: lock, design, bench, mutants and coverage, each ECO revision's design, bench and mutants, the patch step's fuzz test, the flow through global placement with the scan chains stitched, then the floorplan check and `signoff run --early` on that placed database (`build/flow/gpl.odb`) |
| `make place` | synthesis, floorplan, power grid, scan, global placement and placement into `build/flow/` |
| `make cts`, `make route`, `make timing-fix` | the clock tree with the scan chains in clock-tree order, routing with fill, and the post-route timing fix on the extracted routed database |
| `make final`, `make views` | the final database and GDS, then the hand-off views in `build/flow/views/`: GDS, LEF with the keep-out open, netlist, Liberty at SS and FF (one session a corner, no driving cell on the clock), SPEF for SS and FF (one extraction, since the kit has one rule set) and SDC for `func` and `shift` |
| `make signoff` | the base and the three ECO revisions from a clean checkout to GDS and views, then `signoff run` on each and the project's own checks on each final database, the grid check and step report on each ECO revision (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`). The chain of eco2 then eco12 routes first, one detailed route at a time; eco1 makes its change and resynthesis beside it and routes once eco12's timing fix is routed. A stopped run is resumed by the same command in the same checkout |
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
| `make eco12`, `make eco12-synth`, `make eco12-views` | the next stepping with both changes on eco2's final database in `build/eco12/`: eco2's RTL with eco1's patch on top, eco1's change script, routing, timing fix, final database, GDS and views. It needs eco2's build first, and `make signoff` builds it after eco2 has returned |
| `make grid-check GRID_CHECK_DB=build/eco1/final.odb`, `make grid-check-fault` | the power grid, supply pins and macros of an ECO revision against the base's final database, and the same check seen to fail on a cut strap and a moved macro ([runs/grid_check.rst](runs/grid_check.rst)) |
| `make priority-report PRIORITY_REPORT_DB=build/eco12/final.odb` | the bank arbiters' priority registers at SS on the database's own extraction: the worst setup path into them and the worst from `load_write_thread`; it stops on a database without eco1's change |
| `make eco-patch-test` | the ECO patch step seen to stop on a hunk that needs fuzz |
| `make power-sources`, `make early-ir` | write the IR-drop feed points, estimate the drop on the placed block |

Where each check runs:

| Check | `make ci` | `make signoff` |
| --- | --- | --- |
| lock, design, bench of base, eco1, eco2 and eco12 | yes | yes, in each revision's full `signoff run` |
| mutants of base, eco1, eco2 and eco12 | yes | yes |
| coverage of the base | yes | yes |
| ECO patch step on a hunk that needs fuzz | yes | no |
| flow through global placement, floorplan check and early sign-off on the placed database | yes | the whole flow and the full sign-off |
| grid and macro check, step report | no | on eco1, eco2 and eco12, and the grid check's bad copies on eco12 |
| scan shift, clock report, floorplan check, cell count | no | on every revision's final database |
| four-state reset simulation | no | on the base's RTL |

`.ci/run` checks that the tools are installed and calls `make ci`. Each flow
stage reruns when the content of its inputs changes. Set `THREADS` to pin
the thread count (default 8).
