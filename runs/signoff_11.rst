Base slew held below the limit, signoff-11
==========================================

signoff-11 resumes signoff-10 in the same clean checkout and build folder
after a pull of commit d768e98, begun at 20:43 UTC with
``SIGNOFF_FLAGS=--record make signoff THREADS=8``. The pull brings commit
3804dec, which sets a 304 ps limit (95% of the 320 ps slew limit) on the
design before the timing fix's slew rounds, because signoff-10's base
failed ``electrical`` on nine pins read at up to 327.8 ps at SS after the
fix's full reroute. Only the timing-fix step changes, so synthesis through
the detailed route were taken from signoff-10 by their content hashes (2 s
each), and the timing fix, the final stage and every ECO revision ran again.

Base
----

The timing fix read the same routed slack as in signoff-10, and its slew
rounds upsized 14 drivers in the first round instead of 10::

    fix_setup: slew round 1, 14 of 14 drivers upsized
    fix_setup: 0 pins over the slew limit
    fix_setup: routed setup 3.9 ps at SS, read on route.spef
    fix_setup: setup 15.4 ps at SS after sizing, read on route.spef
    fix_setup: 23 cells resized
    fix_shift: 1 scan-input delay cells and 17 hold cells added
    fix: 18 cells added, 23 resized, 0 moved, 87 nets to route again

Its incremental route stopped on DRT-1231 at the same pin as in
signoff-10, a pin on a net that the fix did not touch, and the second
attempt routed every signal net afresh with 0 markers (stage 5,048 s)::

    [ERROR DRT-1231] Pin u_store_fifo.store_data\[31\]$_DFF_P_/D does not have access point
    fix: wires of 59271 signal nets removed for a full detailed route
    fix: drc_markers 0

The final database's views, four-state reset, scan shift (16 chains of
383 flops), floorplan check (utilization 49.0%, SLVT 13.2%), clock reports
and cell count (59,458) passed. The clock report at SS read the
wakeup-select loop at +82.5 ps and the macro lead at 117.2 to 146.6 ps
(63.0 to 92.0 ps at FF), with a register skew of 67.6 ps about a mean
latency of 304.6 ps.

``make signoff``'s sign-off of the base failed on ``electrical`` alone,
because the pending row of signoff-10's slew miss had nothing left under
it::

    FAIL  electrical   13 of 14 items passed, 503 s
            fail pending/*: nothing fails under the pending row jelep_fpu-base:electrical: remove the row

Commit f18eb1d removes the row, and ``signoff run`` on the same database
with its own output folder passed::

    PASS  electrical   13 of 13 items passed, 241 s
    SIGNOFF PASS jelep_fpu-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - signoff-10
     - signoff-11
   * - setup at SS, TT, FF in ``func``
     - +16.7, +163.9, +229.8 ps
     - +17.7, +166.0, +230.3 ps
   * - setup at SS in ``shift``
     - +742.5 ps
     - +742.8 ps
   * - hold at SS, TT, FF in ``func``
     - +18.2, +13.6, +4.8 ps
     - +17.0, +14.4, +5.3 ps
   * - worst slew at SS
     - 327.8 ps on 9 pins (limit 320 ps)
     - 302.4 ps
   * - port skew at SS, ``func``
     - 38.4 ps
     - 38.1 ps
   * - clock slew at TT
     - 52.2 ps
     - 53.2 ps
   * - cells, wire
     - 59,458, 511,620 um
     - 59,458, 511,560 um
   * - power, IR drop (estimates)
     - 99.7 mW, 1.54%
     - 99.7 mW, 1.54%
   * - coverage, mutants
     - 99.9%, 99.5%; 100%, 95%
     - 99.9%, 99.5%; 100%, 95%

The worst setup path at SS now runs inside the divider
(``u_div.state[0]`` to ``u_div.multiple_one[22]``).

``signoff run --release`` on the base then passed with 29 checks, and
again at commit 7485d1e, which writes signoff-11's figures of the base and
eco2 into ``runs/signoff.csv``.

eco2
----

eco2's change started from the new base's final database. The step report
of its change database named the same four removed tie cells as in
signoff-10, so its list needed no new entry for the change. Its change
route ended with 0 markers after 2,309 s, and the clock report on it read
the loop at +82.6 ps and setup at -11.9 ps at SS before the timing fix::

    eco2: cells_added 100, cells_removed 4, cells_resized 0, cells_moved 0, drc_markers 0

The timing fix resized 22 cells and added one hold cell. Its incremental
route finished with 0 markers after 2,203 s, and unlike the base's it did
not stop on DRT-1231::

    fix_setup: routed setup -22.3 ps at SS, read on route.spef
    fix_setup: setup 16.4 ps at SS after sizing, read on route.spef
    fix: 1 cells added, 22 resized, 0 moved, 49 nets to route again
    fix: drc_markers 0

The step report of eco2's final database against the base's found six
cells that the fix resized and legalization shifted (``_52356_``,
``fanout8367``, ``fanout9332``, ``place4128``, ``place4173``,
``rebuffer9456``). Commit 3f6bc88 adds them to the ``[frozen]`` lists of
eco2 and eco12 before eco2's sign-off began, which passed::

    start_standard_cells 59458
    cells_added 101, cells_removed 4, cells_resized 22, cells_moved 6
    SIGNOFF PASS jelep_fpu-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup at SS, TT and FF +16.5, +152.5, +217.5 ps; shift
+745.0 ps; hold +20.1, +14.2, +5.2 ps; port skew 38.2 ps; 59,555 placed
cells, 512,969 um of wire; power 99.7 mW and IR drop 1.54% (estimates);
0.18% of the base's cells added or moved. The clock report on its final
database read the loop at +113.7 ps and the macro lead at 117.3 to
146.7 ps (63.1 to 92.1 ps at FF).

``signoff run --release`` on eco2 first failed ``record`` alone, because
the recorded figures were still signoff-9's (``eco_moved_not_resized: -16,
recorded as -6``). At 7485d1e, with this run's figures recorded, it passed
with 30 checks.

eco12 and eco1
--------------

eco12 started from eco2's final database once eco2's build had returned.
The step report of its change database against the base's named the two
head-gate enable drivers of signoff-10 (``_84805_``, ``_84825_``) and
eco2's six, all already in its list. Its change route ended with 0
markers after 3,848 s, and the clock report on it read the loop at
+71.8 ps and setup at +7.1 ps at SS. The timing fix, which reads the loop
with 85 ps of setup uncertainty, resized 98 cells::

    eco12: cells_added 845, cells_resized 5, nets_rerouted 1722, drc_markers 0
    fix_setup: routed setup -28.2 ps at SS, read on route.spef
    fix_setup: setup 15.1 ps at SS after sizing, read on route.spef
    fix: 0 cells added, 98 resized, 0 moved, 254 nets to route again

eco1 made its change and resynthesis beside eco2's routes and waits for
eco12's timing fix to be routed before its own routes. Its step report
named the same two moved drivers as in signoff-10::

    eco1: cells_added 845, cells_resized 6, cells_moved 2 (_84805_, _84825_)

Status
------

eco12's incremental fix route ended with 0 markers after 2,245 s, without
DRT-1231. The step report of its final database against the base's found
four more cells that its own fix resized and legalization shifted
(``_67497_``, ``_70238_``, ``fanout8368``, ``place4134``), which commit
dc6ff4d adds to its list after its sign-off in ``make signoff`` had
begun::

    cells_added 946, cells_removed 4, cells_resized 119, cells_moved 12

The base and eco2 were signed off, each with ``signoff run --release``
PASS. The run ended there: its build folder was lost with its machine
while eco12's sign-off, on the list without those four cells, was running
and before eco1's routes had begun, so neither has a result from this run.
Run signoff-12 (`Head rebuilt from a clean checkout, signoff-12
<signoff_12.rst>`_) builds every revision again.
