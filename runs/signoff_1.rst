First full sign-off run
=======================

Commits 221a7de (flow) and the configuration of the landing that records
this run. The layout is route-3 with its timing fix (fix-1): the tree of cts-3,
with a macro lead target of 140 ps, routed with no overflow and no markers,
then repaired on its extracted parasitics by sizing at SS (13 cells) and
hold cells at FF (306 cells), and routed again to zero markers. The run
took 19 minutes on 8 threads, started by ``scripts/signoff.sh``::

    SIGNOFF FAIL jelep_fpu-base (not signed off): 24 passed; failed: structure, slack, clocks, electrical

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners,
parasitics, constrained, exceptions, sdc, goals. The figures were written to
``runs/signoff.csv`` with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func SS / TT / FF
     - +0.04 / +158.1 / +223.3 ps
   * - Setup slack, shift SS
     - +746.9 ps
   * - Hold slack, func SS / TT / FF
     - +3.2 / +2.7 / -1.3 ps
   * - Hold slack, shift SS / TT / FF
     - -11.3 / -15.8 / -18.7 ps
   * - Clock latency, skew, port skew
     - 309.2 ps, 71.7 ps, 39.1 ps
   * - Clock slew at TT
     - 76.6 ps (limit 60)
   * - Power, of which macros
     - 99.4 mW, 79.8 mW (16 x 4.99 mW, typical-only Liberty, estimate)
   * - IR drop
     - 10.8 mV, 1.54% (limit 2.5%)
   * - Placed cells, cell area, utilization
     - 59,986, 7,682.6 um2, 46.5% (sign-off's count, macros in the core)
   * - Wire length, vias
     - 488,357 um, 671,542
   * - DRC
     - passes; 23,281 markers in 14 rules that stock blocks break too
   * - Routing markers
     - 0

The misses and their causes:

- structure: 18 register-bus outputs are constant, 16 read-data bits that
  are 0 in every register and bit 0 of both responses. They are now listed
  under ``[[allow]]`` with the reason, and ``--only structure`` passes
  (7 of 7).
- slack: every gated register was untimed in the timing fix's shift view, because
  the kit's clock gates pass the clock only ``when (ENA) + (!ENA * SE)`` and
  OpenSTA stops the clock where that condition is constant. Sign-off drops
  the condition. The timing fix now reads a run-time copy of the SEQ Liberty
  without it and repairs hold in shift as well. On route-3 the timing fix's shift
  view then reads -18.9 ps, against sign-off's -18.7 ps.
- clocks: one op-queue slot's leaf buffer drives its 15 clock pins at
  76.6 ps at TT. The timing fix now upsizes the drivers of register clock pins
  slower than 58 ps at SS.
- electrical: 16 data pins over the 320 ps slew limit by up to 5.8 ps. The
  timing fix now upsizes the drivers of pins over the limit, since
  ``repair_design`` stops with RSZ-0074 on the routed database.

The project's own checks, run beside it by ``scripts/signoff.sh``: scan
shift (16 chains of 382 and 383), the four-state reset check, both clock
reports and the cell count passed. The floorplan check crashed on the routed
database (``getBBox`` of a wire returns an optional box that Tcl cannot
read); it now walks the wire points, passes on final.odb, and fails on a
copy with one M3 wire drawn inside the keep-out.
