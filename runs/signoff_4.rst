One make signoff of the three revisions, signoff-4 and signoff-5
================================================================

Both runs were started as ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
from a clean clone with an empty ``build/``, to build the base, eco1 and
eco2 to GDS and views and sign all three off in one run. Neither reached
the ECO revisions. The item stands in ``signoff/pending`` as
``signoff_build``.

signoff-4
---------

signoff-4 ran the scripts of commit ea44d8d, with the revisions built one
after the other. Its synthesis, global placement, placement and tree
databases were byte for byte those of signoff-3 (equal SHA-256 sums), as
each stage reran from the same inputs at the same thread count. The run was
ended when its machine stopped, after its route stage had begun, and its
build folder was lost with the machine, so nothing of it was kept.

signoff-5
---------

signoff-5 ran the scripts of commit ac10b95. There, once the base's final
database exists, ``scripts/signoff.sh`` builds eco1 and eco2 side by side,
each by a make of its own, while the base's sign-off and own checks run beside
them. Each revision takes two detailed routes of the whole block at about
22 GB each, so ``eco/eco.mk`` lets one detailed-route session run at a time
under a lock in the build folder, and the hash stamps of ``flow/flow.mk``
and ``eco/eco.mk`` take a temporary file per make. From the stage times of
signoff-3, eco1-2 and eco2-2, this cuts the ECO half of the run from about
4 h to about 3 h 15 min on 8 threads.

A start of the same run at ea44d8d was stopped by hand after three minutes
of synthesis to take in ac10b95, and signoff-5 began again from an empty
folder. The tree stage shared the machine with a local CI run for 17
minutes, which is in its time below. This machine ran every stage slower
than signoff-3's.

.. list-table::
   :header-rows: 1

   * - Stage
     - signoff-3 (s)
     - signoff-5 (s)
   * - synth
     - 125
     - 207
   * - floorplan, pdn, scan
     - 7, 9, 9
     - 14, 15, 17
   * - gpl
     - 385
     - 454
   * - place
     - 139
     - 178
   * - cts
     - 939
     - 1,547
   * - route: global route and three setup repairs
     - about 3,300
     - about 5,500
   * - route: detailed route
     - about 4,800
     - 9,895
   * - route, whole stage
     - 8,563
     - 16,147
   * - timing-fix
     - 2,866
     - stopped in its detailed route

Each figure that the stages print and signoff-3's record also gives was
equal, as expected from the same inputs at the same thread count::

    place: worst_setup_slack_ps 18.7
    route: before repair, setup -90.0 ps, hold 4.6 ps
    route: round 3, overflow 0, setup -0.0 ps
    route: global route overflow 0, setup -0.0 ps, hold 8.2 ps

The detailed route took 6 minutes for pin access, 41 minutes for its first
iteration (26,700 markers), 52 minutes for its second (6,236 markers) and
42 minutes for its third (5,159 markers). It ended with no marker after
2 h 45 min, with 513,183 um of wire and no antenna violation. The timing
fix's sessions before its own detailed route also read signoff-3's
figures::

    fix_setup: routed setup 2.5 ps at SS
    fix_setup: 40 cells resized, setup 11.7 ps at SS
    fix_shift: routed hold -0.4 ps at FF in shift
    fix_shift: hold 5.4 ps at FF in shift

The run was stopped in the timing fix's detailed route, 5 h 17 min after its
start, because the rest of the base alone needed more time than the slot had
left. Its build folder holds every base stage through the route, so the same
command in the same checkout resumes at the timing fix.

What the run did not reach
--------------------------

The base's timing fix, final database, views and sign-off, the own checks,
and both ECO revisions did not run in signoff-5. The figures of the README
stay those of signoff-3, eco1-2 and eco2-2.

Cause
-----

On 8 threads the whole run takes about 7 h on signoff-3's machine (the base
3 h 53 min, then the ECO half side by side) and longer on signoff-5's, while
the build folder lasts only as long as one machine. ``make signoff`` resumes
a stopped run in the same checkout, since each stage is rebuilt only when
the content of its inputs changes, so the run can finish where its build
folder is kept from one start to the next.
