Repaired turns and timed scan enable, signoff-8
================================================

signoff-8 builds every revision again on the repaired base: one ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone with an empty
``build/``. The base RTL now counts a thread as wanting the divider or the
store port only while its head could issue but for the turn (design review
W11 and R18), and the ``shift`` constraints leave ``scan_en`` free with the
scan budget of 3,000 ps instead of holding it at 1 (W12).

First start, stopped at placement
---------------------------------

The first start at commit 2557530 carried the first form of the repair, in
which the turn also passed on the want read from the registered scoreboard.
The review of that change found that a head woken in the cycle in which the
holder issues was passed over (R18): on a full-chip case the divider went to
threads 0, 1, 1, 0, 1, 1. The start was stopped after placement, about 20
minutes in, and commit 7721c4b gives the turn a second want that counts this
cycle's wakeup. Its placement had read::

    place: worst_setup_slack_ps 19.9
    place: loop_setup_slack_ps 20.6

Second start
------------

The run began again at commit 7721c4b in a new clone and an empty build
folder. The checkout was pulled to b03c600 during the base's detailed
route. Those commits add the bench phase ``turn_hold``, regenerate the ECO
test patches, change CI and documents, and reword the reset crossing's
reason, and they change no input of a base stage.

The synthesized netlist has 53,954 standard cells (release 1.1: 53,526).
Stage times from ``build/checks/stage_times.txt``:

.. list-table::
   :header-rows: 1

   * - Stage
     - signoff-6 (s)
     - signoff-8 (s)
   * - synth
     - 113
     - 139
   * - floorplan, pdn, scan
     - 6, 6, 5
     - 6, 6, 6
   * - gpl
     - 216
     - 293
   * - place
     - 107
     - 104
   * - cts
     - 532
     - 704
   * - route, whole stage
     - 5,602
     - 5,533

The stages read::

    place: worst_setup_slack_ps 19.6, loop_setup_slack_ps 23.5 (no loop uncertainty)
    cts: worst_setup_slack_ps 18.1, hold 4.0 ps, shift hold 4.1 ps
    cts clock report at SS: loop_setup_slack_ps 74.9, macro lead 121.7 to 147.3 ps
    route: before repair, setup -93.8 ps, hold 0.2 ps
    route: round 2, overflow 0, setup 24.1 ps
    route: global route overflow 0, setup 24.1 ps, hold 8.4 ps
    [INFO DRT-0199]   Number of violations = 24018.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 07:33:20, elapsed time = 01:00:07, memory = 20360.00 (MB), peak = 23657.43 (MB)
    route: drc_markers 0
    route: antenna_violations 0
    route: wire_length_um 511189

The global route ends with 24.1 ps of setup in the flow's view, where
release 1.1's read -0.0 ps, and the detailed route ended with no marker
after one hour (release 1.1: 513,183 um of wire).

Timing fix, third start
-----------------------

The timing fix's setup session read the routed base at 17.0 ps at SS on
``route.spef`` and resized nothing under its 15 ps margin. The slew
upsizing that followed made ``regfile_clock_buffer_bank2_AB`` a BUFx24
instead of a BUFx12, which clocked the two macros it drives 13.7 ps earlier
and left their write data from the writeback head at 4.9 ps::

    fix_setup: routed setup 17.0 ps at SS, read on route.spef
    fix_setup: slew round 1, 9 of 9 drivers upsized
    fix_setup: setup 4.9 ps at SS after sizing, read on route.spef

    regfile_clock_buffer_bank2_AB/Y (BUFx12_ASAP7_75t_L)   96.6 ps   slack 18.7 ps (route.odb)
    regfile_clock_buffer_bank2_AB/Y (BUFx24_ASAP7_75t_L)   82.5 ps   slack 4.9 ps (fix_setup.odb)

Release 1.1 lost 11.6 ps from the fix's figure to sign-off, so the run was
stopped in the fix's incremental route. Commit 2556d0e upsizes the slew
drivers before the setup repair and once more after it. On the same
``route.odb`` and ``route.spef`` the session then ends at 17.0 ps with 10
cells resized. The run was started a third time in the same checkout,
pulled to 2556d0e, and every stage through the route kept its hash stamp.

Early sign-off on the placed database
-------------------------------------

``signoff run --early`` on this run's ``gpl.odb`` (the first start's, at
2557530) passed lock, placement (taps), exceptions, constrained and sdc in
99 s, with 33,743 timed endpoints and 5 exceptions matching 8 endpoints.
CI runs it there now. Local CI from a fresh clone with an empty HOME at
b03c600 passed in 655 s on 4 threads beside the detailed route.

Bench, coverage and mutants
---------------------------

``signoff run --only lock,design,bench,mutants,coverage`` at 8306898 passed:
lines 99.9%, branches 99.5%, mutants 100% of the draw and 95% of the
control draw, with the known divider survivor (W8). Independent FMAs 970
per 1,000 cycles, dependent interval 8 cycles.

The fix's routing phase then stopped on a pin without an access point, as
in W1 of the design review, and routed every signal net afresh::

    [ERROR DRT-1231] Pin thread\[4\].u_op_queue.slot\[2\].value\[25\]$_DFF_P_/D does not have access point
    fix: 6 cells added, 10 resized, 0 moved, 26 nets to route again
    fix: drc_markers 0
    stage timing-fix 6372 s
    stage final 108 s

Base sign-off, third start
--------------------------

The base's views, xcheck, scan shift, floorplan, clock and cell-count
checks passed. The clock report at SS read the wakeup-select loop at
+103.9 ps (release 1.1: +100.4 ps) and the macro lead at 123.3 to 142.5 ps.
``signoff run`` on the base then failed two checks::

    FAIL  crossings    4 of 5 items passed
            fail unlisted/shift: 2 crossings with no [[crossing]] entry: axi_rst_n (asynchronous) to u_bus_reset.u_stage1 (clk), rst_n (asynchronous) to u_core_reset.u_stage1 (clk).
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst shift_hold_2/A 0.3475 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst shift_hold_2/A 0.3475 ns (at most 0.32)
    SIGNOFF FAIL jelep_fpu-base (not signed off): 26 passed; failed: crossings, electrical

Every other check passed, ``clocks`` among them, so the registers that
``scan_en`` now reaches in ``shift`` lie near enough to the mean arrival.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - release 1.1 (signoff-5)
     - signoff-8, third start
   * - setup at SS, TT, FF in ``func``
     - +0.07, +155.4, +233.2 ps
     - +7.3, +162.0, +221.9 ps
   * - setup at SS in ``shift``
     - +744.5 ps
     - +749.1 ps
   * - hold at SS, TT, FF (``func`` and ``shift`` alike)
     - +9.7, +11.2, +5.2 ps
     - +11.3, +9.2, +5.5 ps
   * - port skew, register skew, mean latency
     - 28.5, 52.7, 302.3 ps
     - 37.0, 73.5, 306.2 ps
   * - placed cells, wire length
     - 59,548, 513,207 um
     - 59,283, 509,387 um
   * - IR drop, power (estimates)
     - 1.54%, 99.8 mW
     - 1.54%, 99.6 mW
   * - coverage, mutants
     - 100.0% and 99.7%, 100% and 95%
     - 99.9% and 99.5%, 100% and 95%

The crossing is a listing gap. With ``scan_en`` free in ``shift`` the reset
pins' paths to the synchronizers' first stages are judged in that mode
too, and the ``[[crossing]]`` entry named ``func`` only. A second entry now
names both pins in ``shift``.

The slew miss is on a delay cell that the shift session put at a chain's
first flop. It took over a scan-in net that the port buffer ``input9133``
(BUFx2) drives over about 177 um, and ``route.spef`` names that net without
the new pin, so neither hold session saw the slew. On placement estimates
the pin reads 307.7 ps. Commit d8fb0b5 adds the phase ``flow/fix_slew.tcl``
between the shift and routing phases of the timing fix. It judges only the
inputs of the cells that the fix added, at SS on placement estimates,
against 80% of the limit, and upsizes their drivers. On the base's
``fix_shift.odb`` it upsized ``input9133`` to BUFx4 and nothing else.

Status
------

The run was started a fourth time in the same checkout, pulled to
d8fb0b5, and every stage through the route kept its hash stamp. At the time
of this record the base's timing fix is running again. eco1 and eco2 had
begun their changes on the third start's base, which their builds will
redo on the new one. The base is not signed off on this RTL, and eco1,
eco2 and eco12 have not been built on it. Their ``[frozen]`` except lists
still name cells that the release 1.1 layout's fixes resized, so they must
be renewed from each revision's step report once it is built here.
