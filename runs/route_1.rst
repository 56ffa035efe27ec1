First routes
============

Commit 16daa38. Two routes ran side by side: route-1 on the tree of cts-1
and route-2 on the tree of cts-2, whose flow view tightens the wakeup-select
loop (see `Clock tree and the wakeup-select loop <cts_1.rst>`_).

Global and detailed routing
---------------------------

Both global routes ended without overflow at the first pass, with
adjustments of 0.25 on M2 to M7::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M7              360678         17310            4.80%             0 /  0 /  0
    Total          3157827        844927           26.76%             0 /  0 /  0
    route: before repair, setup -102.7 ps, hold -15.7 ps
    route: global route overflow 0, setup -1.4 ps, hold 3.1 ps

Repair on the global route took 242 buffers and 1,272 resizes in route-1.
Detailed routing then converged in six passes in both runs::

    [INFO DRT-0199]   Number of violations = 24301.
    [INFO DRT-0199]   Number of violations = 5276.
    [INFO DRT-0199]   Number of violations = 4656.
    [INFO DRT-0199]   Number of violations = 294.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 0.
    route: 0 wire points inside the keep-out
    route: 0 empty sites after fill

The route stage took 86 minutes on 8 threads (route-1) and 110 minutes on 6
threads (route-2), of which detailed routing was about 67 and 80. Its peak
memory was 23.6 GB.

Two faults in the flow
----------------------

The stage's clock report failed at FF and the recipe then deleted
``route.odb``, so route-1's database was lost after 86 minutes. The stage
reports no longer stop the flow, since the timing-fix stage repairs what they show,
and extraction has a target of its own. route-2's database was kept.

The report's first figures were wrong::

    clk_insertion_ps 189.0 mean, 170.0 to 221.5   (SS)
    setup_wns_ps 124.9
    hold_wns_ps -39.1
    macro_lead_ps 42.3 to 56.0                     (FF)

``scripts/clock_report.tcl`` ran ``extract_parasitics`` and then timed the
design, but the timer only sees extracted parasitics once they are written
and read back as SPEF, so every wire counted as zero. With the SPEF read
back, route-2 gives:

.. list-table::
   :header-rows: 1

   * - Figure, route-2, extracted
     - SS
     - FF
   * - Setup WNS (ps)
     - -17.8 (TNS -171.8)
     - +204.5
   * - Hold WNS (ps)
     - +2.1
     - -6.7 (TNS -259.4)
   * - Register insertion (ps)
     - 304.5 mean, 269.6 to 345.3
     - 182.2 mean, 162.8 to 205.5
   * - Register skew (ps)
     - 75.7
     - 42.8
   * - Macro lead (ps)
     - 96.5 to 111.5
     - 60.4 to 69.0
   * - Macro input hold slack (ps)
     - 92.2
     - 23.6
   * - Wakeup-select loop (ps)
     - +78.5
     -

The extracted figures lie close to the placement estimate with clock wires
on M5: the register arrival of one path was 334 ps estimated and 314 ps
from the SPEF. The wrong FF figure had led to a macro lead target of 140 ps
in place of 110 ps for the next tree. The window of R8 allows it, so it was
kept.
