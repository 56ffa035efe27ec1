Repaired turns and timed scan enable, signoff-9
================================================

signoff-9 builds every revision again on the repaired base, as signoff-8
set out to: one ``SIGNOFF_FLAGS=--record make signoff THREADS=8`` from a
clean clone of commit 6731c9b with an empty ``build/``, begun at 04:11 UTC.
signoff-8's checkout and build folder were lost before its fourth start
had finished the base's timing fix, so no stage of it is reused. The commit
holds both mends that signoff-8's base sign-off called for: the timing
fix's phase ``flow/fix_slew.tcl`` and the reset crossing's ``shift`` entry
(commit d8fb0b5).

Base
----

Every stage through the detailed route printed signoff-8's figures at the
same thread count::

    synth: worst_setup_slack_ps 147.9
    place: worst_setup_slack_ps 19.6
    place: loop_setup_slack_ps 23.5
    clock_report: loop_setup_slack_ps 74.9
    route: round 2, overflow 0, setup 24.1 ps
    [INFO DRT-0199]   Number of violations = 24018.
    route: drc_markers 0
    route: wire_length_um 511189

Stage times from ``build/checks/stage_times.txt``:

.. list-table::
   :header-rows: 1

   * - Stage
     - signoff-8 (s)
     - signoff-9 (s)
   * - synth
     - 139
     - 125
   * - floorplan, pdn, scan
     - 6, 6, 6
     - 6, 6, 6
   * - gpl
     - 293
     - 237
   * - place
     - 104
     - 106
   * - cts
     - 704
     - 699
   * - route, whole stage
     - 5,533
     - 5,899

The timing fix's sizing and shift phases made signoff-8's changes, and the
new slew phase then upsized the scan-in port buffer twice::

    fix_setup: routed setup 17.0 ps at SS, read on route.spef
    fix_setup: setup 17.0 ps at SS after sizing, read on route.spef
    fix_setup: 10 cells resized
    fix_shift: routed hold 2.1 ps at FF in shift, read on route.spef
    fix_shift: 3 scan-input delay cells and 3 hold cells added
    fix_slew: input9133 BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L
    fix_slew: input9133 BUFx3_ASAP7_75t_L to BUFx4_ASAP7_75t_L
    fix: 7 cells added, 11 resized, 0 moved, 28 nets to route again

Its incremental route stopped on the pin that stopped signoff-8's, and
the second attempt routed every signal net afresh on the kept guides::

    [INFO DRT-0199]   Number of violations = 636.
    [INFO DRT-0199]   Number of violations = 516.
    [ERROR DRT-1231] Pin thread\[4\].u_op_queue.slot\[2\].value\[25\]$_DFF_P_/D does not have access point
    fix: wires of 59146 signal nets removed for a full detailed route
    [INFO DRT-0199]   Number of violations = 24839.
    [INFO DRT-0199]   Number of violations = 0.
    fix: drc_markers 0
    stage timing-fix 6435 s
    stage final 108 s

The base's final database was written 13,627 s after the start, and its
views, four-state reset, scan shift (16 chains of 383 flops), floorplan,
clock reports at SS and FF and cell count passed. The clock report at SS
read the wakeup-select loop at +106.7 ps and the macro lead at 123.1 to
142.0 ps (70.0 to 91.8 ps at FF). The floorplan check counted 7,352 SLVT
cells of 59,284, 12.4%.

Base sign-off
-------------

``signoff run`` on the base failed one item, the pending row of
signoff-8's slew miss, under which nothing failed any more::

    FAIL  electrical   13 of 14 items passed, 294 s
            fail pending/*: nothing fails under the pending row jelep_fpu-base:electrical: remove the row
    SIGNOFF FAIL jelep_fpu-base (not signed off): 27 passed; failed: electrical

Commit 65f33cb removes the row, and the same command on the same build,
with its own output folder, then passed, and ``--release`` passed too::

    SIGNOFF PASS jelep_fpu-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jelep_fpu-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - release 1.1 (signoff-5)
     - signoff-8, third start
     - signoff-9
   * - setup at SS, TT, FF in ``func``
     - +0.07, +155.4, +233.2 ps
     - +7.3, +162.0, +221.9 ps
     - +9.3, +161.9, +222.0 ps
   * - setup at SS in ``shift``
     - +744.5 ps
     - +749.1 ps
     - +749.2 ps
   * - hold at SS, TT, FF (``func`` and ``shift`` alike)
     - +9.7, +11.2, +5.2 ps
     - +11.3, +9.2, +5.5 ps
     - +11.1, +9.2, +5.6 ps
   * - worst slew
     - within the limit
     - 347.5 ps on ``shift_hold_2/A`` (limit 320 ps)
     - within the limit
   * - placed cells, wire length
     - 59,548, 513,207 um
     - 59,283, 509,387 um
     - 59,284, 509,301 um
   * - IR drop, power (estimates)
     - 1.54%, 99.8 mW
     - 1.54%, 99.6 mW
     - 1.54%, 99.6 mW
   * - coverage, mutants
     - 100.0% and 99.7%, 100% and 95%
     - 99.9% and 99.5%, 100% and 95%
     - 99.9% and 99.5%, 100% and 95%

The port skew figure of 36.9 ps is now the ``shift`` mode's, where
``scan_en`` makes every scan flop a port register (limit 500 ps). In
``func`` the core clock's port registers lie within 28.8 ps of the mean at
SS (limit 55.6 ps).

The five worst setup paths at SS in ``func`` (``scripts/worst_paths.py`` on
the base's ``timing/func/SS/setup.rpt``) no longer start at ``op_code``.
The two worst end at a register-file macro's write port, so their slack
rests on the macro's typical-only model and is an estimate::

     slack ps   cell ps   wire ps  macro ps  dominant  start -> end  (units)
          9.3     803.7      34.9       0.0  cell      u_writeback.thread[4].u_queue.head_valid$_SDFF_PN0_ -> u_regfile.bank[2].copy[0].u_rf.u_macro  (writeback to register file)
         10.9     803.7      34.6       0.0  cell      u_writeback.thread[4].u_queue.head_valid$_SDFF_PN0_ -> u_regfile.bank[2].copy[1].u_rf.u_macro  (writeback to register file)
         19.9    1011.5       0.2       0.0  cell      u_fma.x2_b_significand[23]$_SDFF_PN0_ -> u_fma.x3_operand_a[33]$_DFF_P_  (FMA)
         20.9    1004.9       2.5       0.0  cell      u_fma.x2_b_significand[23]$_SDFF_PN0_ -> u_fma.x3_operand_a[43]$_DFF_P_  (FMA)
         22.9    1009.0       1.0       0.0  cell      u_fma.x2_b_significand[23]$_SDFF_PN0_ -> u_fma.x3_operand_a[52]$_DFF_P_  (FMA)

The worst hold path at FF is ``u_writeback.thread[3].u_queue.entry[75]`` to
``u_regs.flags[16]`` at +5.6 ps, with 49.2 ps of cell delay.

ECO revisions
-------------

eco1 and eco2 began from the base's final database as soon as it was
built. eco2's change made release 1.1's change (100 cells added, the four
tie cells of ERROR_STATUS bits 11 to 8 removed, 98 made by the script and
the rest by routing), and its change route and timing fix ran without a
DRT-1231 stop::

    eco2: nets_rerouted 545
    eco2: drc_markers 0
    eco2: run_time_s 2063
    fix_setup: routed setup -51.9 ps at SS, read on route.spef
    fix_setup: setup 15.7 ps at SS after sizing, read on route.spef
    fix_setup: 12 cells resized
    fix_shift: routed hold 4.9 ps at FF in shift, read on route.spef
    fix_shift: 0 scan-input delay cells and 1 hold cells added
    fix: 1 cells added, 12 resized, 0 moved, 33 nets to route again
    fix: drc_markers 0
    fix: run_time_s 1745

eco1's change on the new base read the loop at +106.7 ps before and
+80.4 ps after it, on the base's parasitics with placement estimates for
the changed nets, and the priority's next state at +80.4 ps::

    eco1: 845 cells added, 3 moved, 8 resized, 1.46% of the start database's 58242 cells; legalization moved a new cell at most 4.1 um
    eco1: loop slack after the change 80.4 ps, thread[5].u_op_queue.head_valid$_SDFF_PN0_/QN u_writeback.bank[1].u_arbiter.odd_first$_SDFFE_PN0P_/D

``eco/step_report.tcl`` against the base's final database gave the names
for the ``[frozen]`` except lists. On eco2's sizing database its fix had
moved no cell, and commit 162ea31 renewed the lists from that. The fix's
routing phase then legalized the resized cells again, and the report on
eco2's final database found six of them moved (commit aa9f9f1)::

    eco1 change: cells_added 845, cells_removed 0, cells_resized 8, cells_moved 3
        _84516_, _84526_, _84542_ (all resized)
    eco2 final: cells_added 101, cells_removed 4, cells_resized 12, cells_moved 6
        _68124_, _70828_, _70991_, _71658_, place8722, place8728 (all resized)
    eco12 change: cells_added 946, cells_removed 4, cells_resized 20, cells_moved 9
        the nine above

eco2's own checks on its final database passed: scan shift (16 chains,
6,139 flops), floorplan, clock reports at SS and FF (loop +98.7 ps at SS,
macro lead 122.6 to 142.0 ps at SS and 69.7 to 91.8 ps at FF), cell count
(59,381), the grid and macro check and the step report.
Its sign-off in ``make signoff`` began two seconds before the pull of
aa9f9f1 reached the checkout, so it was stopped, and the same command was
run again on the same build with its own output folder.

eco2 sign-off
-------------

The second run passed, with the renewed list covering every change::

    PASS  frozen       7 of 7 items passed, 188 s
            note: clock_tree: frozen.except allows 11 changes
            note: placement: frozen.except allows 10 changes
    SIGNOFF PASS jelep_fpu-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff run --release`` on the same build, with its own output folder,
passed too::

    SIGNOFF PASS jelep_fpu-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - eco2, release 1.1 (signoff-5)
     - eco2, signoff-9
   * - setup at SS, TT, FF in ``func``
     - +18.6, +158.2, +224.9 ps
     - +20.0, +163.2, +224.7 ps
   * - setup at SS in ``shift``
     - +742.1 ps
     - +751.0 ps
   * - hold at SS, TT, FF in ``func``
     - +9.3, +11.0, +5.2 ps
     - +14.6, +11.6, +6.8 ps
   * - placed cells, wire length
     - 59,646, 514,715 um
     - 59,381, 512,537 um
   * - mutants on the changed modules
     - 97%, 95%
     - 97%, 95% (the two clock-gate survivors of release 1.1)

The base's two worst paths, into a register-file write port, are not
among eco2's five worst, which start at ``u_fma.x2_b_significand[23]``
(+20.0 ps). eco2's own timing fix resized 12 cells at SS. Whether those
cells lie on the write-port paths was not checked.

eco12's change route
--------------------

eco12's change, eco1's script on eco2's final database, read the loop at
+98.7 ps before and +70.4 ps after it on placement estimates (release 1.1:
+99.4 and +92.2 ps). Its route of 1,340 changed nets and 354 scan-enable
nets ended with 0 markers after 2,687 s. The clock report on the routed
database then read::

    clock_report: setup_wns_ps -18.6
    clock_report: loop_setup_slack_ps 37.4
    clock_report: loop_worst_path thread[5].u_op_queue.head_valid$_SDFF_PN0_/QN u_writeback.bank[1].u_arbiter.odd_first$_SDFFE_PN0P_/D
    clock_report: loop_check FAIL
    make[1]: *** [eco/eco.mk:198: build/eco12/eco.odb] Error 1

Release 1.1's eco12 read +62.1 ps at this point and +78.2 ps after its
timing fix. The worst path ends at a bank arbiter's priority register,
whose next state eco1's change computes. Why it lost 25 ps against
release 1.1 was not traced. eco1's change on the new base alone read
+80.4 ps on placement estimates, against +92.8 ps in release 1.1.

The report was meant to warn, not to stop the stage, but its ``exit 1``
inside the corner loop left the recipe's shell before the warning. It also
held eco12 to the base's 50 ps, where the ECO revisions need only a
positive loop. Commit cc9bd00 runs both report loops of ``eco/eco.mk`` in
a subshell, as ``flow/flow.mk`` does, and sets the loop floor to 0 for the
ECO revisions, in ``eco/eco.mk`` and in ``make signoff``, and 50 ps for the
base. On eco12's routed database the report then read +37.4 ps and
``loop_check PASS``; with the base's floor it reads FAIL. The chain of
eco2 then eco12 ended with eco12 unbuilt, and eco1 began its routes.
``build/eco12/eco.odb`` was written before the report, and its stage's
inputs are unchanged, so the next start of ``make signoff`` takes eco12
from its timing fix.

Status
------

eco1's change route ended with 0 markers after 2,863 s (1,695 nets, one
of them routed afresh after a pin lost access), and its clock report read
the loop at +55.8 ps at SS with setup at -32.6 ps before its timing fix,
whose route was running at the time of this record. eco12 waited for the
next start. eco12 and eco1 are not signed off on the new base, and no
release includes the repaired RTL. A stopped run resumes with the same
command in the same checkout and build folder, where finished stages keep
their hash stamps. eco12's loop after its timing fix and in
sign-off is the figure to watch.
Any cell that the timing fixes of eco1 and eco12 move must be added to
their except lists before their sign-off, as eco2's six were.

Local CI from a fresh clone of aef022c with an empty ``HOME`` passed in
about 13 minutes on 4 threads beside eco12's route, the early sign-off on
``gpl.odb`` among its steps.
