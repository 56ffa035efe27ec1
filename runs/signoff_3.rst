Third full sign-off run, from a clean checkout
==============================================

``make signoff`` was started from a clean clone of commit ad128b7 with an
empty ``build/``, on 8 threads, and ran without a hand step. It is the first
run of the RTL after the reset change to reach the timing fix, and the first
with the scan chains in clock-tree order, the repair margins and the second
routing attempt of the timing fix.

Two earlier starts of the same run were stopped by hand. The first (commit
6afa909) was stopped to take in the full second routing attempt of the
timing fix. The second (commit ce374f8) was stopped after its tree stage,
where sign-off's view of the tree read -33.1 ps of setup at SS (class 5
below). A route process of the second start kept running after the stop
and took two to three cores for 87 minutes, until it was found and ended.
It wrote nothing into this run's folder before it was ended, but the route
stage's time below is longer by that share.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synth
     - 125
   * - floorplan, pdn, scan
     - 7, 9, 9
   * - gpl
     - 385
   * - place
     - 139
   * - cts (tree, chain order, shift session)
     - 939
   * - route (global route with three repair rounds, detailed route)
     - 8,563
   * - timing-fix
     - 2,866
   * - final (database, GDS, views)
     - 153
   * - own checks and ``signoff run``, side by side
     - 802
   * - total
     - 13,997

The route stage spent about 55 minutes in its three setup repairs on the
global route (margin 25 ps) and about 80 minutes in detailed routing.

Class 1: routing of the timing fix
----------------------------------

fix-3 stopped twice on DRT-1231 at SE pins of unchanged scan flops (see
`route-5 <route_5.rst>`_). The timing fix now routes every signal net afresh
after a first stop. In this run the incremental route of the timing fix (126 nets) finished on
its first attempt, in 43 minutes, with no marker and no DRT-1231 stop::

    fix: 12 cells added, 40 resized, 0 moved, 126 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    fix: drc_markers 0

The second attempt, which routes every signal net afresh, was therefore
not needed and has not yet run on this design. fix-3's stops came on a
route of 1,531 nets after 736 added cells.

Class 2: hold in scan shift repaired before routing
---------------------------------------------------

Cause: the chains were stitched after global placement in serpentine
stretches, so most chain links joined flops of different clock leaves, and
each such link met the whole tree's skew of 54 to 72 ps in shift hold. fix-3
then needed 632 scan-input delay cells after routing. Fix: after the tree,
``flow/scan_reorder.tcl`` stitches the chains again in clock-tree order
(each leaf's flops nearest-first, then the nearest branch), and
``flow/cts_shift.tcl`` reads the shift constraints with both corners and the
free clock-gate arcs loaded and gives each late scan input its own delay
cell::

    scan: chains of 383 to 383 flops in clock-tree order
    scan: links between clock nets 4463 before, 647 after
    cts_shift: hold 3.5 ps in shift after repair, 72 scan input delay cells
    fix_shift: hold 5.4 ps at FF in shift

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5 and fix-3
     - signoff-3
   * - Chain links between clock nets
     - 4,463
     - 647
   * - Hold cells of the tree stage
     - 1,049
     - 343, and 72 scan-input delay cells and 256 hold cells in shift
   * - Shift hold at FF on the routed database
     - -28.5 ps
     - -0.4 ps
   * - Cells added after routing
     - 736 (632 scan-input delay cells)
     - 12 (5 scan-input delay cells, 7 hold cells)
   * - Cells resized after routing
     - 28
     - 40

The 16 chains hold 383 flops each, and no chain ends on a synchronizer,
whose flops are not scan flops. The shift simulation passes on the final database (``make scan-shift``,
16 chains, 6,128 flops), and sign-off's hold in shift is +5.2 ps at FF.

Class 3: setup margin
---------------------

Cause: each stage lost slack that the one before did not see. In route-5
the tree cost about 100 ps and the global route about 90 ps before repair,
and the extracted route another 22 ps against the global route, so the
routed database stood at -17.0 ps and the timing fix had to close the rest
in OpenROAD's view alone. Fix: setup is repaired to 20 ps after placement
and after the tree, to 25 ps on the global route and to 15 ps in the timing
fix. A fanout bound of 24 before the tree split 608 nets with 997 buffers,
among them the 60-load ``x4_limit`` net of route-4; after placement no
signal net has more than 24 loads. Repairs may swap cells to SLVT, as
repair_timing's VT swap move does by default.

.. list-table::
   :header-rows: 1

   * - Setup at SS (ps)
     - route-5 and fix-3
     - signoff-3
   * - After placement (flow's view)
     - +0.3
     - +18.7
   * - Global route before and after repair (flow's view, loop with 55 ps more)
     - -91.6, +4.8
     - -90.0, -0.0
   * - Extracted route, sign-off's constraints in OpenROAD
     - -17.0
     - +2.5
   * - After the timing fix's sizing (OpenROAD)
     - +5.5
     - +11.7
   * - Sign-off
     - no run
     - +0.07

The loop keeps +98.3 ps at SS on the routed database (clock report). The
margin of 20 ps after the tree was not reached (+9.4 ps), and on the global
route the loop's extra 55 ps of uncertainty holds the flow's figure at 0.
The SLVT share rose from 9.5% (signoff-2) to 14.9% of the standard cells.
Sign-off reads +0.07 ps at SS where OpenROAD read +11.7 ps after the timing
fix's sizing on the routed parasitics, before its 126 nets were routed again
and extracted afresh: a difference of 11.6 ps. So the check passes, but the
margin that the closure aimed for is not there. A setup margin for the
timing fix above that difference, or a margin on the global route that
holds through detailed routing, is the next step.

Class 4: cell count
-------------------

The requirement's 50,000 cells was an estimate. The Specification, section
Size, now gives the plan by unit from trial synthesis and a corrected total
of 59,500 standard cells in the layout, which ``scripts/cell_count.tcl``
holds within 5%::

    cell_count: tie                1042
    cell_count: clock_buffer       1423
    cell_count: hold_buffer         621
    cell_count: port_buffer         477
    cell_count: placement_buffer   4755
    cell_count: repair_buffer       626
    cell_count: flop               6201
    cell_count: logic             44403
    cell_count: 59548 standard cells without fill and taps, 1.00 times the planned 59500
    cell_count: PASS

Hold cells fell from 2,070 (signoff-2) to 621, while the fanout bound and
the repair margins added buffers.

Class 5: what the clean runs showed
-----------------------------------

In the second start, the tree stage's two-corner session gave ``axi_clk``
the slow corner's latency up to its gate at FF as well. The capture clock at
``u_regs.s_axi_rdata[0]`` read 356 ps at FF against 251 ps with FF alone,
and hold repair put three HB4 cells on paths from the FLAGS registers into
the register bus. The flow's two-corner sessions now leave hold into
``axi_clk`` registers to the timing fix, which loads one corner a session
(commit ad128b7).

In this run, sign-off's view of the tree still read -29.9 ps at SS, on
``load_thread[0]`` into ``u_load_list.load_dest[1]``, behind two HB4 cells
that the tree's shift session had added for hold in shift. That session has
both corners loaded and guards setup in shift only, so its general hold
repair can load functional paths. The global route's repair took the path
back (routed, +2.5 ps at SS in the timing fix's view). The session's hold
repair of endpoints other than scan inputs is weakness W3 in the design
review; it stands as run here.

Sign-off
--------

``scripts/signoff.sh`` ran the project's checks beside ``signoff run``::

    build PASS 13195 s
    scan_shift PASS 13262 s
    xcheck PASS 13270 s
    floorplan PASS 13293 s
    clock_SS PASS 13369 s
    clock_FF PASS 13436 s
    cell_count PASS 13440 s
    signoff_command SIGNOFF FAIL 13997 s

    fail pending/setup/func/SS: nothing fails under the pending row jelep_fpu:slack:setup/func/SS: remove the row
    SIGNOFF FAIL jelep_fpu-base (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The only failure was the pending row of signoff-2's setup miss, under which
nothing failed any more. The clean clone had no lock folder beside it, so
the lock check had nothing to compare. With the rows of ``signoff/pending``
removed (commit cb77473, which changes nothing else that the build or the
checks read), ``signoff run signoff/jelep_fpu.toml --record`` ran again on
the same build, with the lock beside the clone::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 262 s
    PASS  mutants      2 of 2 items passed, 670 s
    SIGNOFF PASS jelep_fpu-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is renewed from that run.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-3
   * - Setup slack, func SS / TT / FF (ps)
     - -29.0 / +157.7 / +223.0
     - +0.07 / +155.4 / +233.2
   * - Hold slack, func SS / TT / FF (ps)
     - +6.1 / +5.6 / +1.4
     - +9.7 / +11.2 / +5.2
   * - Hold slack, shift SS / TT / FF (ps)
     - +6.1 / +5.6 / +1.4
     - +9.8 / +11.2 / +5.2
   * - Clock slew at TT (ps)
     - 41.5
     - 49.9
   * - Placed standard cells
     - 60,332
     - 59,548
   * - Wakeup-select loop at SS (ps)
     - +77.4
     - +100.4
   * - Power, IR drop
     - 99.4 mW, 1.54%
     - 99.8 mW, 1.54%
   * - Wire length (um)
     - 488,665
     - 513,207

What is still weak: setup at SS passes by 0.07 ps only, 11.6 ps less than
OpenROAD's view after the timing fix's sizing (class 3), and the tree's
shift session can put hold cells on functional paths (W3 in the design
review). Neither the second routing attempt of the timing fix nor the
functional ECO revisions ran in this run.
