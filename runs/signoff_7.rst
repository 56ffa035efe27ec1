Release 1.1 run, signoff-7
==========================

signoff-7 runs release 1.1 again after signoff-6's build folder was lost:
one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone
with an empty ``build/`` and the lock beside the checkout, building the
base, eco1, eco2 and eco12 to GDS and views and signing all four off. It
was started at commit d839135.

Start and resumption
--------------------

The run started on a machine whose stages take 1.3 to 2.4 times
signoff-6's (table below). About 1 h 38 min after the start, in the base's
route stage, the command's own processes were stopped while that stage's
make ran on, and the checkout was pulled to commit 4f438c7. That commit
changes only the order of the ECO revisions' detailed routes in
``scripts/signoff.sh``: the chain of eco2 then eco12 holds four of the six
ECO detailed routes and is the run's longest path, so eco1 makes its change
and its resynthesis at once and starts its routes only once eco12's timing
fix is routed. It changes no stage of any revision. ``make signoff`` was
started again in the same checkout and build folder as soon as the route
stage's make had returned, and every finished stage kept its hash stamp.
A running shell reads its script from the file it opened, so without the
second start the run would have kept the earlier order.

A detailed route of the base peaked at 24.5 GB on this machine (the
router's own figure, below), so two routes still cannot run side by side
on 47 GB and the lock of ``eco/eco.mk`` stays.

Stages of the base
------------------

The stage times so far, from ``build/checks/stage_times.txt``:

.. list-table::
   :header-rows: 1

   * - Stage
     - signoff-6 (s)
     - signoff-7 (s)
   * - synth
     - 113
     - 231
   * - floorplan, pdn, scan
     - 6, 6, 5
     - 10, 11, 12
   * - gpl
     - 216
     - 495
   * - place
     - 107
     - 182
   * - cts
     - 532
     - 1,292
   * - route, whole stage
     - 5,602
     - about 14,600 (the route session's own figure: 14,368)
   * - timing-fix
     - 2,311
     - 5,750
   * - final (database, GDS)
     - 143
     - 242

The route stage's time is taken from the stage's start, when the clock
tree stage ended, to the moment its make returned, which the second start
waited for by polling once a minute; the first start's shell, which would
have written the stage time, had been stopped. The route stage printed the
same figures as signoff-6's, and its detailed route read the same marker
counts in its first two iterations (35 and 50 minutes) and ended with no
marker and the same wire length::

    route: before repair, setup -90.0 ps, hold 4.6 ps
    route: global route overflow 0, setup -2.4 ps after the first repair
    route: round 2, overflow 0, setup 0.1 ps
    route: round 3, overflow 0, setup -0.0 ps
    route: global route overflow 0, setup -0.0 ps, hold 8.2 ps
    [INFO DRT-0199]   Number of violations = 26700.
    [INFO DRT-0199]   Number of violations = 6236.
    [INFO DRT-0267] cpu time = 06:25:04, elapsed time = 00:49:45, memory = 21670.71 (MB), peak = 24532.07 (MB)
    route: drc_markers 0
    route: wire_length_um 513183
    route: run_time_s 14368

The second start skipped every finished stage in 3 to 4 s on its hash
stamp. The timing fix's sizing and shift sessions then printed signoff-6's
figures::

    fix_setup: routed setup 2.5 ps at SS, read on route.spef
    fix_setup: setup 11.7 ps at SS after sizing, read on route.spef
    fix_setup: 40 cells resized
    fix_shift: routed hold -0.4 ps at FF in shift, read on route.spef
    fix_shift: 5 scan-input delay cells and 7 hold cells added

Status
------

The timing fix's incremental route ended with no marker, and the base's
final database was written 6 h 25 min after the start (the second start's
summary: ``build PASS 6016 s``). The base's views, its xcheck, scan shift
and floorplan checks then passed, and eco1's change on the base's final
database again made eco1-2's change (845 cells added, 1 moved, 8
resized, 1.45%, loop +100.4 to +92.8 ps at SS)::

    fix: routed_setup_slack_ss_ps 2.5
    fix: repaired_setup_slack_ss_ps 11.7
    fix: drc_markers 0
    views PASS 6117 s
    xcheck PASS 6132 s
    scan_shift_base PASS 6305 s
    floorplan_base PASS 6354 s

At the time of this record, 6 h 30 min after the start, the base's
sign-off and clock reports were running, eco2 and eco1 were making their
changes, and nothing of eco1, eco2 or eco12 had been routed, so release 1.1
is not yet signed off, and ``signoff/pending`` says so.

Third start
-----------

The time slot of the second start ended while the base's sign-off and
clock reports ran, which stopped every process of the run. The build folder
survived, so ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was started a
third time in the same checkout and folder, pulled to commit e308818 (its
changes since 4f438c7 are run records and the pending list only), 6 h 46 min
after the second start. Every finished stage of the base, eco1's change and
resynthesis, and eco2's change kept their hash stamps; eco2's first detailed
route, which the stop had cut, began again::

    build PASS 44 s
    views PASS 51 s
    xcheck PASS 70 s
    scan_shift_base PASS 324 s
    floorplan_base PASS 354 s
    clock_SS_base PASS 594 s
    clock_FF_base PASS 747 s
    cell_count_base PASS 759 s

The base's sign-off (``signoff run signoff/jelep_fpu.toml -D variant=base
--record``) passed in 2,027 s with signoff-5's and signoff-6's figures:
setup +0.071 ps at SS, hold +5.2 ps at FF, 5.1321e+05 um of wire, 99.8 mW::

    SIGNOFF PASS jelep_fpu-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its five worst setup paths at SS in ``func`` and its worst hold paths at FF,
read by ``scripts/worst_paths.py`` from this run's reports, equal the ones
listed in the record of signoff-6, from ``op_code[1]`` to the clock-gate
enables at +0.1 to +4.9 ps, and ``u_fma.x3_tag[7]`` to ``u_fma.x4_tag[7]``
at +5.2 ps in ``func`` and in ``shift``.

eco2's first detailed route, the change's, peaked at 22.8 GB in its first
iteration (the router's own figure), so the ECO routes also keep to one at
a time.

eco2 in the third start
-----------------------

eco2's make returned 10,796 s after the third start. Its change route took
5,353 s (2,912 s in signoff-5) and its timing fix 4,140 s, with signoff-5's
figures throughout::

    eco2: 100 cells added, 4 removed, 0 resized, 0 moved
    eco2: nets_rerouted 539
    eco2: drc_markers 0
    eco2: run_time_s 5353
    fix: routed_setup_slack_ss_ps -2.1
    fix: repaired_setup_slack_ss_ps 11.4
    fix: 2 cells added, 19 resized, 0 moved, 49 nets to route again
    fix: drc_markers 0
    fix: run_time_s 4140

The project's checks on its final database passed (scan shift, floorplan,
clock reports at SS and FF with the loop at +99.4 ps, cell count, the grid
and macro check against the base, 16 macros and 72 supply pins, and the step
report: 102 added, 4 removed, 19 resized, 9 moved, 0.19%). Its sign-off
passed in 1,489 s with setup +18.6 ps at SS, hold +5.25 ps at FF,
5.1472e+05 um of wire and 99.8 mW::

    SIGNOFF PASS jelep_fpu-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The five worst setup paths at SS in ``func`` (``scripts/worst_paths.py`` on
``timing/func/SS/setup.rpt`` of eco2) run inside the divider and from
``core_run`` to a head gate's enable, all dominated by cell delay::

     slack ps   cell ps   wire ps  macro ps  dominant  start -> end  (units)
         18.6     989.6       0.0       0.0  cell      u_div.state[1]$_SDFFE_PN0P_ -> u_div.quotient[58]$_DFFE_PP_  (divider)
         19.6     871.2       9.3       0.0  cell      core_run$_DFF_P_ -> thread[1].u_op_queue.u_head_gate.u_gate  (top level to op queue)
         19.7     986.7       0.1       0.0  cell      u_div.state[1]$_SDFFE_PN0P_ -> u_div.multiple_one[62]$_DFFE_PP_  (divider)
         21.1     983.0       0.0       0.0  cell      u_div.state[1]$_SDFFE_PN0P_ -> u_div.multiple_one[57]$_DFFE_PP_  (divider)
         21.7     993.6       0.0       0.0  cell      u_div.state[1]$_SDFFE_PN0P_ -> u_div.multiple_one[54]$_DFFE_PP_  (divider)

Its worst hold path at FF is ``u_fma.x3_tag[5]$_DFF_P_`` to
``u_fma.x4_tag[5]$_DFF_P_`` at +5.2 ps (36.1 ps of cell delay) in both
``func`` and ``shift``.

The report of eco2 holds a path of ``axi_clk`` from ``s_axi_araddr[2]``
whose input delay counts from a reference pin, and ``signoff`` prints no
external-delay line for it; ``scripts/worst_paths.py`` stopped on it with
``FAIL ... no launch point``. The script now takes such a path's launch
after the reference pin's line, where the arrival time jumps by more than
the next line's delay, and still stops where no jump, or more than one, is
found (tried on a copy of that path with the jump taken out). The path reads
+701.6 ps.

eco12's change on eco2's final database then ran for 167 s and made the
change of eco1 with the same counts as on the base: 845 cells added, 1
moved, 8 resized, 1.44% of the start's 58,608 cells, 1,341 nets to route.
On eco2's parasitics and placement estimates for the changed nets, the loop
went from +99.4 to +92.2 ps at SS, the head-gate enable from +19.6 to
+33.3 ps, and the priority's next state read +48.1 ps, its worst path
starting at ``u_load_list.load_write_thread[2]``; eco2 gave each
``load_write_thread`` bit one load more (6, 3 and 4 against 5, 2 and 3 on
the base), and the same query found the loads on both databases. These are
the change's own figures before routing; eco12's routes then began.

eco12's change route took 7,014 s (eco1-2's on the base: 3,752 s on a
faster machine) and ended with no marker. It routed 1,691 nets, the 1,341
changed ones and the 350 scan-enable nets, as eco1-2 did::

    [INFO DRT-0199]   Number of violations = 8598.
    [INFO DRT-0199]   Number of violations = 1939.
    [INFO DRT-0199]   Number of violations = 1661.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    eco12: cells_added 845
    eco12: cells_removed 0
    eco12: cells_resized 8
    eco12: nets_rerouted 1691
    eco12: drc_markers 0
    eco12: run_time_s 7014

The project's clock report on the routed database (``scripts/clock_report.tcl``,
extracted parasitics, SS) read setup +4.9 ps, hold +8.4 ps, the loop at
+62.1 ps into ``u_writeback.bank[3].u_arbiter.odd_first`` (eco1-2 read
+63.4 ps there on the base, and +87.9 ps after its timing fix), macro lead
115.9 to 139.7 ps and register skew 54.9 ps. eco12's timing fix then began.

Its sizing and shift sessions read, on the routed database's own
extraction::

    fix_setup: routed setup -37.0 ps at SS, read on route.spef
    fix_setup: 0 pins over the slew limit
    fix_setup: setup 2.9 ps at SS after sizing, read on route.spef
    fix_setup: 55 cells resized
    fix_shift: routed hold 5.2 ps at FF in shift, read on route.spef
    fix_shift: 0 scan-input delay cells and 0 hold cells added
    fix: 0 cells added, 55 resized, 0 moved, 128 nets to route again

``eco/step_report.tcl`` on the fix's shift database (``fix_shift.odb``,
whose placement the fix's route does not change) against the base's final
database counts both steps together: 947 cells added, 4 removed, 78
resized and 10 moved, 1.61% of the base's 59,548 standard cells. The ten
moved cells are all resized ones, and all ten are already under ``except``
in ``signoff/eco12.toml``: eco2's nine (which eco1-2's fix moved too) and
``_83867_``, which the change upsizes. The fix's route of 128 nets was
running at the time of this record. These are the project's own figures
before sign-off; eco12 has no sign-off figure yet.

At this machine's speed the base alone took 6 h 25 min to its final
database, against 2 h 31 min in signoff-6, and the ECO detailed routes run
one at a time after it (eco2's two took 5,353 s and 4,140 s, eco12's
first 7,014 s), so the four revisions take more than one time slot. At the
end of the third start's slot, eco12's timing-fix route was running and
eco1 was waiting for its routes; the next start repeats eco12's whole
timing-fix stage, whose make recipe holds sizing, shift and route, and at
the same thread count its sizing gives the same 55 cells. The run resumes
with the same command in the same checkout and build folder, where every
finished stage keeps its hash stamp; if that folder is lost, the run starts
again from a clean checkout.

Fourth start
------------

The fourth start pulled c374a1f into the same checkout, which changes
documents, ``scripts/worst_paths.py`` and the text of ``signoff/pending``
only, and ran the same command at 08:01 UTC. Every stage of the base and
eco2 kept its hash stamp (2 to 13 s each). The base and eco2 were signed
off again with the same figures (``runs/signoff.csv`` came out unchanged)::

    SIGNOFF PASS jelep_fpu-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jelep_fpu-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and their own checks, the grid check and step report of eco2 passed again.
eco12's timing fix, one make recipe, ran again from its sizing, which at
the same thread count gave the same 55 resized cells and +2.9 ps at SS; its
route of 128 nets ended with 0 markers, and the stage took 4,830 s. eco1
waited 5,140 s for that route and then began its change route.

eco12's make returned 5,818 s into the fourth start with its final
database, GDS and views, and its own checks passed: scan shift (16 chains,
383 to 389 flops), floorplan, clock reports at SS and FF (loop +78.2 ps),
cell count (60,491), the grid and macro check against the base and its two
bad copies, and the step reports (this step 845 added, 61 resized, 10
moved, 1.43%; both steps 947 added, 4 removed, 78 resized, 19 moved,
1.62%). Its sign-off failed one check::

    FAIL  frozen       6 of 7 items passed, 453 s
            fail placement: 9 changes: _66381_ (was 37.098 86.13 MX, is 37.098 86.4 R0), ... and 4 more
    SIGNOFF FAIL jelep_fpu-eco12 (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record

The nine cells are ones that eco12's timing fix resized and that its
route step's legalization of resized cells shifted. The ``except`` list
had been taken from the fix's shift database, before that legalization,
which is why it lacked them: the third start's record above counted ten
moved cells, all listed, on that database, before the nine more moves. The nine names
joined ``signoff/eco12.toml`` in commit 3338b3e. With the checkout pulled
to that commit, the sign-off of eco12 ran again by hand on the same build
(``--record``, its own output folder) and passed with every figure
unchanged::

    SIGNOFF PASS jelep_fpu-eco12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The verdict of the fourth start for eco12 therefore stays a FAIL; the next
start of ``make signoff`` in the same checkout, where every stage keeps its
stamp, repeats all four sign-offs and the own checks with the mended list.
The record of eco12 is `eco12_1.rst <eco12_1.rst>`_.

On the same build, ``signoff run --release`` passed on the base (29 checks)
and on eco2 (30 checks), each with its own output folder, with the pending
list still holding its two rows; the ``record`` check found every figure
within tolerance of ``runs/signoff.csv``::

    SIGNOFF PASS jelep_fpu-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS jelep_fpu-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

eco1's change route on the base's final database then ended with 0 markers
in 7,367 s (1,691 nets). Its timing fix resized the same 38 cells as
eco1-2 (+8.0 ps at SS after sizing, read on ``route.spef``), rerouted 91
nets with 0 markers and took 4,587 s. eco1's own checks on its final
database passed (scan shift, floorplan, clock reports with the loop at
+87.9 ps and macro lead 115.6 to 139.3 ps at SS, cell count, grid check,
and the step report: 845 added, 45 resized, 10 moved, 1.44%, as eco1-2),
and its sign-off began 18,721 s into the fourth start. That sign-off was
stopped after about six minutes, since its verdict could not make the
fourth start pass and the next start repeats it; the fourth start ended
after 19,066 s (5 h 18 min) with::

    signoff: eco1 no verdict
    signoff: eco2 SIGNOFF PASS
    signoff: eco12 SIGNOFF FAIL
    signoff: base SIGNOFF PASS
    signoff: not signed off, see build/signoff_summary.txt

With the mended list in the checkout, ``signoff run --release`` on eco12's
build passed too::

    SIGNOFF PASS jelep_fpu-eco12: 30 passed; not applicable: antenna, rebuilt, levels, faults

A local run of the CI command from a fresh clone at baeca36, with an empty
``HOME``, passed in 1,137 s while eco1's timing-fix route and eco12's
release run shared the machine.

Fifth start
-----------

The fifth start pulled b379ffc into the same checkout (the mended list of
3338b3e and documents) and ran the same command at 13:19 UTC. Every stage
of all four revisions keeps its stamp, so it repeats the own checks and the
four sign-offs.

The fifth start ended after 3,511 s (stage stamps 2 to 50 s each) with
every own check passing (scan shift, floorplan, clock reports at SS and FF
and cell count on all four final databases, the four-state reset
simulation, the grid check of eco1, eco2 and eco12 with eco12's bad
copies, and the step reports) and::

    SIGNOFF PASS jelep_fpu-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jelep_fpu-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jelep_fpu-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jelep_fpu-eco12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: PASS

``--record`` left ``runs/signoff.csv`` as committed: every figure of the
base, eco1 and eco2 equals signoff-5's, and eco12's equal those of its
sign-off by hand. Run signoff-7 therefore built and signed off all four
revisions from one clean checkout and build folder over five starts; the
starts of this record took about 19,066 s for the fourth and 3,511 s for
the fifth, the earlier ones as given above.

eco1's five worst setup paths at SS in ``func`` (``scripts/worst_paths.py``
on its sign-off report) are one port path into an op-queue slot's clock gate
and four divider paths, all dominated by cell delay::

     slack ps   cell ps   wire ps  macro ps  dominant  start -> end  (units)
         14.9     380.8       1.2       0.0  cell      op_code[2] -> thread[7].u_op_queue.slot[2].u_gate.u_gate  (input port to op queue)
         16.0     989.4       0.0       0.0  cell      u_div.state[1]$_SDFFE_PN0P_ -> u_div.quotient[58]$_DFFE_PP_  (divider)
         17.1     986.6       0.1       0.0  cell      u_div.state[1]$_SDFFE_PN0P_ -> u_div.multiple_one[62]$_DFFE_PP_  (divider)
         18.5     982.9       0.0       0.0  cell      u_div.state[1]$_SDFFE_PN0P_ -> u_div.multiple_one[57]$_DFFE_PP_  (divider)
         19.1     993.5       0.0       0.0  cell      u_div.state[1]$_SDFFE_PN0P_ -> u_div.multiple_one[54]$_DFFE_PP_  (divider)

Its worst hold path at FF is ``u_fma.x3_tag[6]`` to ``u_fma.x4_tag[6]`` at
+5.0 ps (35.7 ps of cell delay) in both ``func`` and ``shift``. The first
path is of the kind that limits the base (weakness W9: a port input into an
op-queue slot's clock gate); its cells were not read further here.

On the same build, ``signoff run --release`` passed on the base (29
checks, at c374a1f), eco2 (30, at c374a1f) and eco12 (30, at 3338b3e), as
recorded above, and on eco1 after the fifth start:

    SIGNOFF PASS jelep_fpu-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

With ``signoff/pending`` down to its one ``tool:`` row, release 1.1 is
tagged ``v1.1``.
