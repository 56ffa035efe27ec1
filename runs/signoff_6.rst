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

Status
------

At the time of this record the base was in its timing fix. The ECO
revisions, the four sign-off runs, the project checks on the final
databases and the ``--record`` update of ``runs/signoff.csv`` had not run,
so release 1.1 is not yet signed off, and ``signoff/pending`` says so. The
run resumes in the same checkout and build folder, where every finished
stage keeps its hash stamp.
