Second full sign-off run
========================

Commit 9541282. The layout is route-3 with a new timing fix (fix-2) in three
sessions: setup sizing and slew upsizing at SS, hold in scan shift at FF,
hold in functional mode at FF with the reroute. All three read the
parasitics before the constraints and a run-time copy of the sequential
Liberty without the clock gates' ENA and SE condition. The timing fix reported::

    eco_setup: slew round 1, 12 of 12 drivers upsized
    eco_setup: 25 cells resized, setup 5.3 ps at SS
    eco_shift: routed hold -18.9 ps at FF in shift
    eco_shift: hold 5.0 ps at FF in shift
    eco: routed hold 5.0 ps at FF
    eco: gave guides to 223 local nets
    eco: 652 cells added, 25 resized, 0 moved, 1359 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

The first try of the last session ended with unrouted nets after 45
minutes: the nets of the cells that the earlier sessions added had no
global route. The session now gives them guides and checks before detailed
routing.

``scripts/signoff.sh`` (19 minutes on 8 threads)::

    SIGNOFF FAIL jelep_fpu-base (not signed off): 25 passed; failed: slack, clocks, electrical

clocks and electrical failed only because their rows in ``signoff/pending``
no longer matched a miss. Every hold miss, the clock slew and the data slew
of signoff-1 are cleared. One new miss stands:

    fail setup/func/SS: -0.02904 ns (at least 0), u_operand.exec_op[1]$_DFF_P_/QN to u_fma.x2_window_top[4]$_DFF_P_/D; 18 of 13570 endpoints miss

The path starts with a 87 ps HB4 delay cell that the shift phase put on the
driver of a net that feeds both the FMA and a scan input. That phase is
timed at FF alone and sees no setup at SS. It stays listed in
``signoff/pending``; the fix is to put such cells on the scan-input branch
only, or to repair hold with the slow corner loaded too.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - Setup slack, func SS / TT / FF (ps)
     - +0.04 / +158.1 / +223.3
     - -29.0 / +157.7 / +223.0
   * - Hold slack, func SS / TT / FF (ps)
     - +3.2 / +2.7 / -1.3
     - +6.1 / +5.6 / +1.4
   * - Hold slack, shift SS / TT / FF (ps)
     - -11.3 / -15.8 / -18.7
     - +6.1 / +5.6 / +1.4
   * - Clock slew at TT (ps)
     - 76.6
     - 41.5
   * - Data slew over 320 ps
     - 16 pins
     - none
   * - Placed cells
     - 59,986
     - 60,332
   * - Power, IR drop
     - 99.4 mW, 1.54%
     - 99.4 mW, 1.54%

The project's checks beside it: scan shift, four-state reset, floorplan,
both clock reports (loop +77.4 ps at SS, macro lead 62.5 to 90.2 ps at FF
and 118.0 to 145.4 ps at SS) passed. The cell count failed at 60,332 cells,
1.21 times the planned 50,000 against its 20% band, and is listed.
