Release 1.1 run, signoff-6
==========================

signoff-6 is the run meant to sign off release 1.1: one ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone with an empty
``build/`` and the lock beside the checkout, building the base, eco1, eco2
and eco12 to GDS and views and signing all four off. It was started at
commit 8b70b76, the first commit with eco12's plumbing, the grid check and
the step report in ``scripts/signoff.sh``. In that script eco1 is built
beside a chain of eco2 then eco12, so that eco12's build starts only after
eco2's make has returned, and every detailed route takes its turn under the
lock of ``eco/eco.mk``.

Stages of the base
------------------

The base's stages ran the RTL, constraints and flow of release 1.0. The
only change in the flow is in what its reports print (the parasitics each
figure is read on, and no figure read without them), so each stage's
result is expected within the record tolerance of ``runs/signoff.csv``.
The stage times so far, from ``build/checks/stage_times.txt``, on a machine
faster than signoff-5's:

.. list-table::
   :header-rows: 1

   * - Stage
     - signoff-5 (s)
     - signoff-6 (s)
   * - synth
     - 207
     - 113
   * - floorplan, pdn, scan
     - 14, 15, 17
     - 6, 6, 5
   * - gpl
     - 454
     - 216
   * - place
     - 178
     - 107
   * - cts
     - 1,547
     - 532
   * - route, whole stage
     - 16,147
     - 5,602
   * - timing-fix
     - 5,988 when resumed
     - 2,311
   * - final (database, GDS)
     - 304
     - 143

Every figure that the stages printed so far equals signoff-5's. The detailed
route read the same marker counts in its first two iterations and ended with
no marker::

    place: worst_setup_slack_ps 18.7
    route: before repair, setup -90.0 ps, hold 4.6 ps
    route: global route overflow 0, setup -0.0 ps, hold 8.2 ps
    [INFO DRT-0199]   Number of violations = 26700.
    [INFO DRT-0199]   Number of violations = 6236.
    [INFO DRT-0199]   Number of violations = 0.
    route: wire_length_um 513183

The timing fix's first two sessions print their figures with the
parasitics they are read on, and the figures equal signoff-5's. The shift
session no longer prints hold after its repair, which rested on nets
without wires, and gives the cells it added instead::

    fix_setup: routed setup 2.5 ps at SS, read on route.spef
    fix_setup: setup 11.7 ps at SS after sizing, read on route.spef
    fix_setup: 40 cells resized
    fix_shift: routed hold -0.4 ps at FF in shift, read on route.spef
    fix_shift: 5 scan-input delay cells and 7 hold cells added

Worst paths of the base
-----------------------

The base's final database was written after 9,041 s, and every own check of
the base passed (scan shift, floorplan, clock reports at SS and FF, cell
count, four-state reset). The five worst setup paths at SS in ``func``, read
by ``scripts/worst_paths.py`` from ``signoff``'s own report
(``timing/func/SS/setup.rpt`` of the base), all start at ``op_code[1]`` and
end at clock-gate enables, and cell delay dominates each:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Cell, wire, macro (ps)
     - Start, end
     - Unit
   * - +0.1
     - 398.0, 1.0, 0
     - ``op_code[1]``, ``thread[7].u_op_queue.slot[2].u_gate.u_gate``
     - input port to op queue
   * - +0.7
     - 389.8, 4.7, 0
     - ``op_code[1]``, ``u_int_slot.thread[1].u_gate.u_gate``
     - input port to integer slots
   * - +2.7
     - 395.7, 4.3, 0
     - ``op_code[1]``, ``u_int_slot.thread[0].u_gate.u_gate``
     - input port to integer slots
   * - +3.8
     - 387.6, 4.6, 0
     - ``op_code[1]``, ``u_int_slot.thread[6].u_gate.u_gate``
     - input port to integer slots
   * - +4.9
     - 401.3, 2.1, 0
     - ``op_code[1]``, ``thread[0].u_op_queue.slot[0].u_gate.u_gate``
     - input port to op queue

The worst hold path at FF is the same in ``func`` and ``shift``:
``u_fma.x3_tag[7]$_DFF_P_`` to ``u_fma.x4_tag[7]$_DFF_P_`` in the FMA, at
+5.2 ps, with 35.7 ps of cell delay.

The worst setup path shows what holds the base's margin (design review,
weakness W9). Its input delay counts from the reference register's clock
(323 ps), while the clock gate's own clock pin arrives at 192 ps, and the
input passes a hold cell and a hold buffer that were put at the port for
registers clocked later on the same input::

    0.5000    0.8234 v input external delay
    0.0017    0.8252 v op_code[1] (in)
    0.0779    0.9031 v hold13019/Y (HB4xp67_ASAP7_75t_L)
    0.0294    0.9325 v hold12134/Y (BUFx4_ASAP7_75t_SL)
    0.0232    0.9556 v input10158/Y (BUFx3_ASAP7_75t_SL)
    0.0319    0.9875 v fanout11559/Y (BUFx10_ASAP7_75t_SL)
    ...
    0.0010    1.2224 ^ thread[7].u_op_queue.slot[2].u_gate.u_gate/ENA (ICGx1_ASAP7_75t_L)
    0.0004    1.3035 ^ thread[7].u_op_queue.slot[2].u_gate.u_gate/CLK (ICGx1_ASAP7_75t_L)
              0.0001   slack (MET)

The 107 ps of the two hold cells are more than the whole margin. A next
respin of the base would put the hold delay only on the branches to the
late-clocked registers, or give ``op_code`` one input buffer for each class
of sink, so that the early gate enables see none of it. The released base is
not changed in this release.

``scripts/worst_paths.py`` stops with ``FAIL`` on a file with no path and on
a path without its slack line (both were tried).

Sign-off of the base
--------------------

``signoff run`` on the base gave the same verdict and figures as
signoff-5, and ``--record`` left ``runs/signoff.csv`` unchanged::

    SIGNOFF PASS jelep_fpu-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup_slack_func_SS_ns 7.1e-05
    hold_slack_func_FF_ns 0.005221
    hold_slack_shift_FF_ns 0.005221
    placed_cells 59548
    wire_length_um 513207.151
    ir_drop_pct 1.544 (estimate, typical-only macro model)

ECO changes
-----------

eco1's change script now takes its output names from the revision and
finds what it changes by query. On the base's final database it made
exactly eco1-2's change, with the same cells added, moved and resized, the
same loop slack and the same nets to route::

    eco1: making eco1, reading .../build/flow/final.odb at SS
    eco1: 845 cells added, 1 moved, 8 resized, 1.45% of the start database's 58506 cells; legalization moved a new cell at most 6.7 um
    loop_setup_slack_ss_before_ps 100.4
    loop_setup_slack_ss_after_ps 92.8
    priority_setup_slack_ss_ps 65.9
    load_write_thread_to_priority_setup_slack_ss_ps 69.1
    nets_to_route 1341

On the base, ``u_load_list.load_write_thread`` bits 0 to 2 drive 5, 2 and 3
loads before the change. The figures of eco1's change are read on the start
database's parasitics, with placement estimates for the changed nets.

eco2 was built after 16,150 s from the start. Its timing fix made exactly
signoff-5's fix (2 cells added, 19 resized, 0 moved, 49 nets rerouted, no
marker), and its scan shift and floorplan checks passed. In this run's
``scripts/signoff.sh`` eco12's build waits for eco2's sign-off as well as
its build, which puts eco2's whole sign-off on the path to eco12. The script
of the next commit starts eco12's build as soon as eco2's make has returned.

eco2's own checks then passed, among them the grid and macro check against
the base's final database and the step report::

    grid_eco2 PASS 16350 s
    step_report: cells_added 102, cells_removed 4, cells_resized 19, cells_moved 9, changed_cells_pct 0.19

Status
------

At 17:12 UTC, while eco1 and eco2 were in their routes and before eco12's
build had begun, the checkout was pulled to commit 3368f38. Its changes
from 8b70b76 touch only eco12's bench patch and run list, CI, the documents
and ``signoff/pending``, none of them an input of a base, eco1 or eco2
stage. eco12's RTL step, which had not begun, needs ``eco/eco12/tb.patch``, which
did not exist at 8b70b76.

At the time of this record, 4 h 35 min after the start, the base was signed off
and its own checks had passed. eco2 was built and in its checks and
sign-off, and eco1 was in its timing fix. eco12's build, the sign-off of the ECO
revisions, their project checks and the grid check had not run, so release
1.1 is not yet signed off, and ``signoff/pending`` says so. The run resumes
in the same checkout and build folder, where every finished stage keeps its
hash stamp. If that folder is lost, the run starts again from a clean
checkout.

Outcome
-------

The run was stopped about 4 h 40 min after its start, with eco2 in its
sign-off and eco1 in its timing fix, and its build folder was lost with the
build machine. Nothing of eco1, eco2 or eco12 was signed off in signoff-6.
What it showed stands: the base built again to signoff-5's figures and
SIGNOFF PASS, eco1's change script made eco1-2's change on the base, and
eco2's timing fix, grid check and step report read as above. Release 1.1 is
run again from a clean checkout as signoff-7 (`Release 1.1 run, signoff-7
<signoff_7.rst>`_).
