Reset change, new layout through routing
========================================

The RTL changed after freeze for design review finding R12 (commit
4cf1065). Both reset pins are now synchronized on assertion as well as
release, and the core reset reaches the bus as an ``axi_clk`` register. The
flow ran again from synthesis on that RTL, with the shift-hold phase of the timing fix changed
as signoff-2 asked (b2acece). The layout reached detailed routing with no
router marker (route-5). The timing fix on it (fix-3) stopped three times in
detailed routing, so this RTL has no GDS and no sign-off run yet.

Synthesis, placement and clock tree
-----------------------------------

Synthesis gave 53,526 standard cells, against 54,498 for the RTL before the
change. The four synchronizer stages are ``DFFHQx4`` flops and stay out of
the scan swap::

    scan: swapped 6128 flops
    scan: 4 DFFHQx4_ASAP7_75t_L
    cts: macros 112.4 to 138.5 ps ahead of the mean register arrival 336.9 ps at SS
    cts: clock_buffers 803
    cts: hold_buffers 1049

route-4, stopped at the global route
------------------------------------

route-4 (commit b2acece) stopped at the stage's own gate before detailed
routing::

    route: global route overflow 0, setup -31.9 ps
    Error: route.tcl, 52 route: global route has 0 overflow and -31.9 ps of setup, so detailed routing is not started

Repair on the global route had reached +5.0 ps in its own view. After the
repaired cells were legalized and their nets routed again, the FMA's
``x4_limit`` to ``x5_incremented`` paths stood at -31.9 ps. Most of it lay
on a 60-load ``BUFx24`` net whose new route reached a clone 61 ps away,
and the capturing registers sat 60 ps earlier on the tree than the
launching one. The stage now repairs setup up to twice more on the updated
route (811989f). The first try of that stopped on a missing overflow
figure. The incremental router prints no overflow table, so the stage had
been taking the first global route's table for the repaired route as well.
Each incremental route now writes its congestion report afresh and the
stage counts the congested cells in it (commit 415b197).

Between route-4 and route-5 the bench list in ``design.json`` lost its
thirteenth run, because sign-off takes at most twelve. Synthesis now hashes
only the RTL list of that file. The stamp of the existing synthesis was
rewritten by hand for that change, since the RTL, the settings and the
constraints that synthesis reads were byte for byte those of 4cf1065.

route-5, commit 415b197
-----------------------

::

    route: global route overflow 0, setup -31.9 ps after the first repair
    route: round 2, overflow 0, setup 4.8 ps
    [INFO DRT-0199]   Number of violations = 0.
    route: drc_markers 0
    route: antenna_violations 0
    route: wire_length_um 490232

The clock report on the extracted routed database, in the functional
constraints as sign-off reads them, before the timing fix:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2 (before the change, final)
     - route-5 (routed, before the timing fix)
   * - Setup at SS (ps)
     - -29.0
     - -17.0 (timing fix not yet run)
   * - Wakeup-select loop at SS (ps)
     - +77.4
     - +84.9
   * - Register skew, mean insertion at SS (ps)
     - 71.6, 309.1
     - 54.3, 300.1
   * - Macro clock lead at FF and at SS (ps)
     - 62.5 to 90.2, 118.0 to 145.4
     - 56.3 to 80.7, 97.3 to 120.0
   * - Clock buffers
     - 1,332
     - 803
   * - Hold at FF (ps)
     - +1.4 (final)
     - -10.0 (timing fix not yet run)

fix-3, stopped in detailed routing
----------------------------------

The setup and shift-hold sessions ran as intended::

    eco_setup: routed setup -17.0 ps at SS
    eco_setup: 28 cells resized, setup 5.5 ps at SS
    eco_shift: routed hold -28.5 ps at FF in shift
    eco_shift: 632 scan inputs delayed
    eco_shift: hold 5.0 ps at FF in shift
    eco: routed hold 5.0 ps at FF
    eco: 736 cells added, 28 resized, 0 moved, 1531 nets to route again

The shift phase now gives each late scan input a delay cell of its own
before it repairs the data pins. On the signoff-2 database that took the
worst functional setup at SS from -29.7 to +5.3 ps, as OpenROAD times it
with the routed parasitics, which is the fix that signoff-2 called for.

The detailed router then stopped in its first pass::

    [ERROR DRT-1231] Pin u_int_slot.thread\[6\].value\[113\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 147 DRT-1231

Two more tries failed on the same pin: one with a free site beside every
new cell, one with each net cut at a pin of a changed cell instead of its
first pin. The flop and its neighbours within 1.5 um stand where routing
left them, and the nets on its D, SE and SI pins have the same drivers and
loads as after routing, so neither change addressed the cause. Both were
taken out again. The cause is open and stands in ``signoff/pending``. The
pin access of the unchanged flop in an incremental detailed route is the
next thing to read.

fix-3, the pin-access stop read and cured
-----------------------------------------

The pin-access stage of the router found an access point for every pin
(``#stdCellPinNoAp = 0``), so the stop comes from the detailed router's
own pass, on a pin of a net that the fix did not touch. ``signoff help
closing`` records this failure of incremental routes on routed ASAP7
blocks, with two cures: route the nets of the pins that lost access afresh
as well, or remove every signal wire and route again on the kept guides.

The routing phase was changed to note the stopped pin's net and exit with
status 3, and make ran it again with that net routed afresh (commit
4790f13). On the route-5 database (commands run by hand from
``flow/fix_route.tcl``, 8 threads)::

    fix: u_int_slot.thread\[6\].value\[113\]$_DFF_P_/SE has no access point, net net9970 is routed afresh in the next attempt
    status 3 Sun Dec 20 19:06:33 UTC 2026
    [INFO DRT-0199]   Number of violations = 2387.
    [INFO DRT-0195] Start 1st optimization iteration.
    [ERROR DRT-1231] Pin thread\[5\].u_op_queue.head_need\[30\]$_DFF_P_/SE does not have access point
    status 3 Sun Dec 20 19:46:14 UTC 2026

The second attempt passed the first pin and stopped 38 minutes later in the
router's second pass, again on the SE pin of an unchanged scan flop. That
attempt had been started with a hold margin of 8 ps instead of 5 ps, which
added 601 hold cells (1,337 in all), so its figures are not those of the
stage as committed. A third attempt was stopped by hand, because routing
one more net at a time costs about 40 minutes a pin.

The phase now routes every signal net afresh after the first such stop
(commit 71ab67d): the second attempt removes the wires of all signal nets,
keeps the clock wires and the global route's guides, and runs the detailed
router on the whole block. The run that shows the cure is signoff-3.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed
     - Result
   * - 1 (hold margin 5 ps, 736 cells added)
     - 1,531
     - DRT-1231 at u_int_slot.thread[6].value[113]/SE after 10 min
   * - 2 (hold margin 8 ps, 1,337 cells added, net9970 added)
     - 2,727
     - DRT-1231 at thread[5].u_op_queue.head_need[30]/SE after 38 min
   * - 3 (hold margin 5 ps, two nets added)
     - 1,533
     - stopped by hand

Cell count against the corrected plan
-------------------------------------

The cell-count check now holds a layout to the corrected plan of 59,500
standard cells within 5% (specification, section Size). On a copy of the
routed database::

    cell_count: tie                1042
    cell_count: clock_buffer       1351
    cell_count: hold_buffer        1106
    cell_count: placement_buffer   4754
    cell_count: 58809 standard cells without fill and taps, 0.99 times the planned 59500
    cell_count: PASS

A copy of the script with the plan set to 55,000, below the count, failed
with exit status 1::

    cell_count: 58809 standard cells without fill and taps, 1.07 times the planned 55000
    cell_count: FAIL, outside 5% of the planned count

.. list-table::
   :header-rows: 1

   * - Check
     - Plan
     - Band
     - route-5
   * - Before
     - 50,000
     - 20%
     - 1.18, PASS
   * - After
     - 59,500
     - 5%
     - 0.99, PASS

Placement by unit
-----------------

``make picture-units`` on a copy of the routed database drew
``route_5_units.png`` and printed where each unit lies (18 s)::

    units: FMA                          ( 100.0  60.0) ( 31.8  43.1)-(168.0  75.5) ( 16.7   2.3)-(194.6  84.1)
    units: Operand stage                (  23.4  50.2) (  5.5   7.4)-( 44.6 106.2) (  2.9   2.3)-(174.2 117.6)
    units: whole core, 17992 um2 of rows, 58809 cells of 7585 um2, density 0.42, ...
    units: east of the macros below the keep-out, 3685 um2 of rows, 3281 cells of 347 um2, density 0.09, most from fma 3193 ...
    units: pin channels, 1334 um2 of rows, 2937 cells of 308 um2, density 0.23, most from regfile 1404 operand 677 ...

The area east of the macro rows stays nearly empty. To see what would fill
it, global placement ran once more on a copy of route-5's scan database with
a target density of 0.50 and the stage's script otherwise unchanged (4
threads, 356 s). The same report on both global placements:

.. list-table::
   :header-rows: 1

   * - Figure
     - Density 0.60 (route-5)
     - Density 0.50 (trial)
   * - Cells, east of the macros below the keep-out
     - 3,164 (333 um2, 0.09)
     - 7,313 (906 um2, 0.25)
   * - FMA centroid (um)
     - 99.9, 60.0
     - 112.9, 58.5
   * - Half-perimeter wire length (um)
     - 372,775
     - 404,615
   * - Setup slack after global placement (ps)
     - +16.7
     - +3.7
   * - Standard cells
     - 55,486
     - 56,050

The trial was neither legalized nor routed, and the flow keeps 0.60. The
placement findings stand in the specification, section Placement as built.

Not run on this RTL: the final stage, GDS, hand-off views, ``signoff run``
and the project's checks on a final database. The bench, coverage,
mutants, the four-state check and CI ran on the new RTL and pass.
