One make signoff of the three revisions, signoff-4 and signoff-5
================================================================

Both runs were started as ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
from a clean clone with an empty ``build/``, to build the base, eco1 and
eco2 to GDS and views and sign all three off in one run. signoff-4 ended
in the base's route stage. signoff-5 was stopped in the base's timing fix
and resumed in the next time slot in the same checkout and build folder.
It was stopped a second time in the ECO revisions' timing fixes and
resumed again in the same folder. There it gave SIGNOFF PASS on the base,
eco1 and eco2, and every project check passed, so the design is signed off
by this run and ``signoff_build`` has left ``signoff/pending``.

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
     - stopped in its detailed route; 5,988 when resumed
   * - final (database, GDS, views)
     - 153
     - 304 and 140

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
left. Its build folder held every base stage through the route.

Resumed run: the base
---------------------

The same command was started again in the same checkout, after a pull of
commit 7128786, whose changes from ac10b95 are in documents and in the text
of ``signoff/pending`` only. Every stage through the route kept its hash
stamp and was not run again, and the timing fix began afresh::

    stage route 3 s
    stage timing-fix 5988 s
    stage final 304 s

The timing fix read the figures of signoff-3 again. Its incremental route of
126 nets took 1 h 23 min (signoff-3: 43 min), 35 minutes of it in the first
iteration, and ended with no marker::

    fix: 12 cells added, 40 resized, 0 moved, 126 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    fix: drc_markers 0

The fix's own hold figure after the repair
(``repaired_hold_slack_ff_ps -34.9``) is read before the 126 changed nets
are routed and extracted again, on the parasitics of the routed database
before the fix, so it says nothing of the routed result. Sign-off read
+5.2 ps of hold at FF on the final extraction. The label of that figure is
misleading, but it is left as it is, because the fix script is an input of
the base's timing-fix stage.

The base's sign-off and own checks ran beside the ECO revisions. Every one
passed, and ``signoff run --record`` wrote to ``runs/signoff.csv`` the same
15 figures as signoff-3, byte for byte::

    build PASS 6313 s
    views PASS 6453 s
    xcheck PASS 6470 s
    scan_shift_base PASS 6649 s
    floorplan_base PASS 6697 s
    clock_SS_base PASS 6889 s
    clock_FF_base PASS 7071 s
    cell_count_base PASS 7082 s

    figures: ... setup_slack_ns=7.1e-05 hold_slack_ns=0.005221 ... wire_length_um=5.1321e+05 power_mw=99.783
    SIGNOFF PASS jelep_fpu-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock report read signoff-3's figures too: a loop slack of 100.4 ps at
SS, register skew of 52.7 ps, and macro leads of 115.6 to 139.0 ps at SS and
62.1 to 86.9 ps at FF. The base is thus signed off a second time from a
clean checkout, now by the ``make signoff`` that also builds the ECO
revisions.

Resumed run: the ECO revisions
------------------------------

Once the base's views were written, 1 h 48 min into the resumed run, the
two revisions started side by side. Both change scripts read the figures of
eco1-2 and eco2-2 again::

    eco1: 845 cells added, 1 moved, 8 resized, 1.45% of 58506 base cells; legalization moved a new cell at most 6.7 um
    eco1: loop slack after the change 92.8 ps, thread[2].u_op_queue.head_need[19]$_DFF_P_/QN u_writeback.bank[3].u_arbiter.odd_first$_SDFFE_PN0P_/D
    eco1: priority next state slack 65.9 ps, from thread_enable[6]$_DFF_P_/QN
    eco2: 100 cells added, 4 removed, 0 resized, 0 moved

eco2 took the detailed-route lock first. Its route of 539 nets ended with no
marker after 6,238 s (eco2-2: 2,912 s). The routed revision read -2.1 ps of
setup at SS (TNS -3.9 ps) and +7.7 ps of hold at FF, and its timing fix
resized 19 cells for +11.4 ps at SS and repaired shift hold from +4.9 to
+5.3 ps, as in eco2-2. Its incremental route then waited for the lock.
eco1's route of 1,691 nets (the changed and the scan-enable nets) took the
lock after eco2's and ended with no marker after 7,135 s (eco1-2: 3,752 s).
It read eco1-2's routed figures, -20.8 ps of setup at SS (TNS -255.7 ps) on
the write data of bank 2, which its timing fix repairs, and +8.4 ps of hold
at FF. The loop read +63.4 ps at SS on routed parasitics before the fix
(positive, as eco1 requires). eco2's timing-fix route then took the lock,
and was running when the second start was stopped at the end of its time
slot, about 5 h 35 min after it began. The incremental route had not
written its database, so nothing of it was kept.

Second resumed run: timing fixes and sign-off of the revisions
--------------------------------------------------------------

The command was started a third time in the same checkout and folder, after
a pull of commit 37b8813, whose changes from 7128786 are again in documents
and the text of ``signoff/pending`` only. Every finished stage kept its hash
stamp, and the base's own checks and sign-off ran again beside the ECO
stages, with the same result (SIGNOFF PASS, 28 checks, the same 15 figures
in ``runs/signoff.csv``).

eco2's timing fix began again from its sizing, which read the same figures,
and its incremental route of 49 nets ended with no marker after 4,502 s.
eco1's sizing resized 38 cells for +8.0 ps at SS from -20.8 ps, and its
route of 91 nets followed under the lock and ended with no marker after
5,136 s::

    fix: 2 cells added, 19 resized, 0 moved, 49 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    fix: 0 cells added, 38 resized, 0 moved, 91 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

Both revisions then wrote their final databases, GDS and views, and each
was resynthesized from its patched RTL for the equivalence proofs. Their own
checks and sign-off gave::

    signoff_command_eco2 SIGNOFF PASS 7723 s
    signoff_command_eco1 SIGNOFF PASS 12401 s
    signoff_command_base SIGNOFF PASS 12401 s
    signoff: total 12401 s
    signoff: PASS

    SIGNOFF PASS jelep_fpu-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jelep_fpu-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every sign-off figure of the two revisions equals that of eco1-2 and eco2-2,
which built them on signoff-3's final database with the same scripts. The
clock report read the same loop slack on each.

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - eco1
     - eco2
   * - Setup at SS, func (ps)
     - +0.07
     - +14.9
     - +18.6
   * - Hold at FF, func (ps)
     - +5.2
     - +5.0
     - +5.2
   * - Wakeup-select loop at SS (ps)
     - +100.4
     - +87.9
     - +99.4
   * - Macro clock lead at FF, at SS (ps)
     - 62.1 to 86.9, 115.6 to 139.0
     - 62.0 to 87.1, 115.6 to 139.3
     - 62.6 to 87.4, 116.2 to 139.7
   * - Cells added, removed, moved, resized (sign-off)
     -
     - 845, 0, 10, 45
     - 102, 4, 9, 19
   * - Added and moved, of the base's 59,548 cells
     -
     - 1.44%
     - 0.19%
   * - Placed cells
     - 59,548
     - 60,393
     - 59,646
   * - Wire length (um)
     - 513,207
     - 525,522
     - 514,715
   * - Routing markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
     - 0, pass, pass
   * - Equivalence, ``equiv`` and ``rtl``
     - 6 of 6, 6 of 6
     - 6 of 6, 6 of 6
     - 6 of 6, 6 of 6

The third start took 3 h 27 min, so the whole run took about 14 h 20 min
of machine time over three starts.

With the row removed from ``signoff/pending`` (commit 94d13f3), ``signoff
run --release`` ran on each revision of the same build, each with its own
output folder, and passed::

    SIGNOFF PASS jelep_fpu-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS jelep_fpu-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS jelep_fpu-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``record`` check compared each revision's figures with
``runs/signoff.csv`` and found each within its tolerance.

Cause
-----

On 8 threads the whole run takes about 7 h on signoff-3's machine (the base
3 h 53 min, then the ECO half side by side) and longer on signoff-5's, while
a time slot on the build machine is shorter. ``make signoff`` resumes a
stopped run in the same checkout, since each stage is rebuilt only when the
content of its inputs changes, so the run finishes where its build folder
is kept from one start to the next.
