Clock tree and the wakeup-select loop
=====================================

Commits 4ce673b and 16daa38, on the place-4 placement, which the fixed
outline reproduces exactly (WNS +2.6 ps, 56,651 cells).

Clock tree
----------

The register tree is built by ``clock_tree_synthesis`` with BUFx12 only and
clock wires estimated on M5. The 16 macro clock pins are taken off the clock
net for the build and hung on it afterwards, one BUFx12 for each facing pair
and one for each row. The stage reported::

    cts: macros 115.5 to 118.6 ps ahead of the mean register arrival 343.6 ps at SS
    cts: before repair, setup -58.0 ps, hold -121.3 ps
    cts: hold before repair, 1004 endpoints at pin SI below 0
    cts: hold before repair, 1283 endpoints at pin D below 0

``scripts/clock_report.tcl``, one session a corner, placement parasitics::

    clk_insertion_ps 321.1 mean, 290.1 to 359.1      (SS)
    clk_skew_ps 69.0                                 (SS)
    clk_skew_ps 41.2                                 (FF)
    macro_lead_ps 105.4 to 108.5                     (SS)
    macro_lead_ps 60.1 to 73.3                       (FF)
    macro_input_hold_buffers 0

The macro lead lies inside the window of review finding R8 (at least 45 ps
at FF, at most 200 ps at SS), and no delay cell stands on a macro input.

Hold repair
-----------

The first run repaired hold with BUFx2 only, because the platform's
don't-use list bars every ``xp`` cell and with them the HB delay cells. It
took 3,630 BUFx2 at a 10 ps margin. Of their loads, 1,298 were SI pins of
the scan chains and 1,019 D pins, and the other half were further buffers of
the same chains. The clock gates cause most of the D misses: registers behind
a gate arrive from 310 to 385 ps at SS, those on the free tree from 315 to
349 ps. The HB cells are now allowed for hold repair alone, at a 4 ps margin,
which took 1,759 cells.

Wakeup-select loop
------------------

``scripts/clock_report.tcl`` gained a report of the wakeup-select loop, which
must keep 50 ps of setup slack at SS (review finding R5). Its first run on
the tree failed::

    clock_report: loop_registers 3127
    clock_report: loop_setup_slack_ps 27.2
    clock_report: loop_worst_path thread[1].u_op_queue.head_need[24]$_DFF_P_/QN u_select.busy[136]$_SDFF_PP0_/D
    clock_report: loop_check FAIL

The placement stage's loop figure of +87.1 ps in place-4 was wrong. Its
pattern named ``u_op_queue`` at the start of the instance name, but the op
queues sit at ``thread[t].u_op_queue``, so the path from the queue heads
through the select to the scoreboard was left out. With the corrected pattern
the same placement gives 41.8 ps (ideal clocks). All 168 loop endpoints below
50 ps were scoreboard bits, set from the select's choice.

The flow's own view now adds 55 ps of setup uncertainty at the clock pins of
the loop's registers from the tree on, so that repair works on the loop
until it has the margin. Sign-off reads the constraints without it.

.. list-table::
   :header-rows: 1

   * - Figure (after the tree)
     - cts-1
     - cts-2, loop tightened
   * - Flow setup slack, SS (ps)
     - +4.8
     - +3.2
   * - Loop setup slack, SS (ps)
     - +27.2
     - +67.5
   * - Hold cells
     - 1,759
     - 1,357
   * - Utilization
     - 48.6%
     - 48.5%

Not settled here: a single-corner session on the saved database reads setup
about 13 ps worse than the tree stage's own session (-9.7 ps against +3.2 ps,
at clock-gate enables fed from the op port) and hold 3.7 ps negative at SS.
The route stage repairs again on the global route, and the timing-fix stage on
extracted parasitics.

The next tree (cts-3, commit of the route-3 run) moved the macro lead target
from 110 to 140 ps at SS after a wrong FF figure from the first routed
report (see `First routes <route_1.rst>`_). Both rows are then tapped at the
clock root, and the lead is 114.9 to 143.7 ps at SS on the estimate.
