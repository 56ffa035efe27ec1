Head rebuilt from a clean checkout, signoff-12
==============================================

signoff-11's build folder was lost with its machine before eco12's
sign-off and eco1's routes had finished. signoff-12 builds every revision
again from a clean checkout of commit c39e60e with an empty ``build/``,
begun at 23:44 UTC with ``SIGNOFF_FLAGS=--record make signoff THREADS=8``.
The RTL, constraints and flow are those of signoff-11 (RTL unchanged since
d768e98), and the only change since then is eco12's ``[frozen]`` list of
commit dc6ff4d.

Base
----

Every stage ran again, with the same results as signoff-11 at the same
thread count::

    stage synth 113 s
    stage gpl 261 s
    stage place 95 s
    stage cts 480 s
    stage route 4744 s
    stage timing-fix 5492 s
    stage final 105 s

The timing fix read the same routed slack (+3.9 ps at SS), upsized the
same 14 drivers in its first slew round, resized 23 cells and added 18,
and its incremental route stopped on DRT-1231 at the same pin as before
(``u_store_fifo.store_data[31]/D``). The full reroute that follows gave 0
markers::

    fix_setup: setup 15.4 ps at SS after sizing, read on route.spef
    fix: 18 cells added, 23 resized, 0 moved, 87 nets to route again
    [ERROR DRT-1231] Pin u_store_fifo.store_data\[31\]$_DFF_P_/D does not have access point
    fix: wires of 59271 signal nets removed for a full detailed route
    fix: drc_markers 0

The four-state reset check, scan shift (16 chains of 383 flops), floorplan
check (utilization 49.0%, SLVT 13.2%), clock reports and cell count
(59,458) passed. The clock report at SS read the wakeup-select loop at
+82.5 ps, the macro lead at 117.2 to 146.6 ps (63.0 to 92.0 ps at FF) and
a register skew of 67.6 ps, as in signoff-11.

``make signoff``'s sign-off of the base passed. Its ``lock`` check had no
lock to compare in the clean checkout's folder, and is not applicable
there::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    SIGNOFF PASS jelep_fpu-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

With the lock in place beside the checkout, ``signoff run --release`` on
the same database, with its own output folder, passed with 29 checks,
``lock`` and ``record`` among them::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS jelep_fpu-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``--record`` left ``runs/signoff.csv`` unchanged, and every sign-off
figure equals signoff-11's: setup at SS, TT and FF +17.7, +166.0,
+230.3 ps; shift +742.8 ps; hold +17.0, +14.4, +5.3 ps; port skew 38.1 ps;
clock slew at TT 53.2 ps; 54,290 synthesized and 59,458 placed cells;
511,560 um of wire; power 99.7 mW and IR drop 1.54% (estimates); coverage
99.9% and 99.5%; mutants 100% and 95%.

eco2
----

eco2 started from the base's final database once it was built, as in
signoff-11, and every step gave the same result. Its change route ended
with 0 markers after 2,000 s (2,309 s in signoff-11, on a more loaded
machine), with the loop at +82.6 ps and setup at -11.9 ps at SS before the
timing fix; the fix resized 22 cells and added one hold cell, and its
incremental route ended with 0 markers after 1,604 s, without DRT-1231::

    eco2: cells_added 100, cells_removed 4, cells_resized 0, cells_moved 0, drc_markers 0
    fix_setup: routed setup -22.3 ps at SS, read on route.spef
    fix_setup: setup 16.4 ps at SS after sizing, read on route.spef
    fix: 1 cells added, 22 resized, 0 moved, 49 nets to route again
    fix: drc_markers 0

The step report of its final database against the base's gave the counts
of signoff-11, whose six moved cells are in eco2's list since 3f6bc88, and
its own checks (scan shift, floorplan, clock reports, cell count, grid
check) passed. The clock report at SS read the loop at +113.7 ps and the
macro lead at 117.3 to 146.7 ps (63.1 to 92.1 ps at FF)::

    start_standard_cells 59458
    cells_added 101, cells_removed 4, cells_resized 22, cells_moved 6
    SIGNOFF PASS jelep_fpu-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures equal signoff-11's: setup at SS, TT and FF +16.5, +152.5,
+217.5 ps; shift +745.0 ps; hold +20.1, +14.2, +5.2 ps; port skew 38.2 ps;
54,889 synthesized and 59,555 placed cells; 512,969 um of wire; power
99.7 mW and IR drop 1.54% (estimates); coverage 99.9% and 99.5%; mutants
97% and 95% on the changed modules; 0.18% of the base's cells added or
moved.

``signoff run --release`` on eco2, with its own output folder, passed with
30 checks::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS jelep_fpu-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Status
------

eco12 started from eco2's final database once eco2's build had returned.
Its change made the counts of signoff-11 (845 cells added, 5 resized) and
its change route ended with 0 markers after 2,927 s, with the loop at
+71.8 ps and setup at +7.1 ps at SS before its timing fix::

    eco12: cells_added 845, cells_removed 0, cells_resized 5, cells_moved 0
    eco12: nets_rerouted 1722, drc_markers 0

eco1 made its change and resynthesis beside eco2's routes, with the
counts of signoff-11 (845 cells added, 6 resized, 2 moved), and waits for
eco12's timing fix to be routed before its own routes.

When this record was written, eco12's timing fix was running. The base and
eco2 are signed off on the head's RTL, each with ``signoff run --release``
PASS. eco12 and eco1 have no sign-off on it: their last finished sign-off
is run signoff-7's, at commit b379ffc, which covers the RTL and
constraints before the mends of design review W11, R18 and W12.
