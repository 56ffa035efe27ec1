Runs
====

Each row is one run of the flow on the full design. Up to placement, slack
is at the slow corner (SS, 0.63 V, 100 C) with ideal clocks and
placement-estimated parasitics, scan flops, clock gates, 5% derates and
30 ps of setup uncertainty, as the placement stage reports it, and hold is
at the fast corner (FF) with ideal clocks, before any hold repair. From the
clock tree on, slack and hold are read by ``scripts/clock_report.tcl`` in a
session of one corner with the functional constraints as sign-off reads
them: placement-estimated parasitics after the tree, extracted parasitics
after routing. Overflow is the global router's from the route stage on. The
register-file figures rest on the macro's typical-only Liberty and are
estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - FF hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - trial synthesis
     - f47e3aa
     - synthesis, WB_DEPTH 2 to 6
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,304 to 8,052
     - `Trial synthesis and WB_DEPTH <trial_synthesis.rst>`_
   * - place-1
     - f47e3aa
     - placement
     - -248.3
     - -275,336
     - -2.3
     - 180
     - not routed
     - 7,810
     - `First placement <place_1.rst>`_
   * - place-2
     - 08a253a
     - placement
     - -28.2 (scan_en left out)
     - -948
     - -10.0
     - 146
     - not routed
     - 7,000
     - `Load return registered <place_2.rst>`_
   * - place-3
     - 868b3b2
     - placement
     - +0.5
     - 0
     - -8.3
     - 161
     - not routed
     - 7,027
     - `Load list select <place_3.rst>`_
   * - place-4
     - 419ec39
     - placement
     - +2.6
     - 0
     - -8.1
     - not estimated
     - not routed
     - 7,027
     - `Grid and keep-out fixes <place_4.rst>`_
   * - cts-1
     - 16daa38
     - clock tree
     - -7.4
     - -48.6
     - not kept
     - n/a
     - not routed
     - 7,027
     - `Clock tree and the wakeup-select loop <cts_1.rst>`_
   * - cts-2, route-2
     - 16daa38
     - detailed route, fill
     - -17.8 (extracted)
     - -171.8
     - -6.7
     - 0
     - 0
     - 7,027
     - `First routes <route_1.rst>`_
   * - cts-3, route-3, fix-1, signoff-1
     - 221a7de
     - GDS, full sign-off run
     - +0.04 (sign-off, SS)
     - 0
     - -1.3 func, -18.7 shift
     - 0
     - 0
     - 7,683 (final)
     - `First full sign-off run <signoff_1.rst>`_
   * - fix-2, signoff-2
     - 9541282
     - GDS, full sign-off run
     - -29.0 (sign-off, SS)
     - -231.2
     - +1.4 func and shift
     - 0
     - 0
     - 7,720 (final)
     - `Second full sign-off run <signoff_2.rst>`_
   * - cts-4, route-4
     - b2acece
     - global route (stopped at the stage's gate)
     - -31.9 (global route)
     - n/a
     - +3.0
     - 0
     - not routed
     - 6,966
     - `Reset change, new layout through routing <route_5.rst>`_
   * - route-5, fix-3
     - 415b197
     - detailed route; timing fix stopped in detailed routing (DRT-1231)
     - -17.0 (extracted, before the timing fix); +5.5 after the timing fix's setup session
     - -162.3
     - -10.0 (before the timing fix)
     - 0
     - 0
     - 6,966
     - `Reset change, new layout through routing <route_5.rst>`_
   * - trial synthesis by unit
     - b785de1
     - synthesis with every module kept
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,414 (before scan)
     - `Trial synthesis and WB_DEPTH <trial_synthesis.rst>`_
   * - gpl trial
     - b785de1
     - global placement at density 0.50, route-5's scan database
     - +3.7 (global placement)
     - n/a
     - n/a
     - n/a
     - not routed
     - 6,966
     - `Reset change, new layout through routing <route_5.rst>`_
   * - eco1-1
     - fa01fe7
     - eco1 cells placed on route-5, not routed
     - -17.0 (routed parasitics, changed nets estimated)
     - -162.3
     - +37.9 into the priority registers (new nets without wire)
     - n/a
     - not routed
     - 7,642 (routed, with the ECO)
     - `Writeback priority ECO on the routed base <eco1_1.rst>`_
   * - signoff-3, first and second start
     - 6afa909, ce374f8
     - stopped by hand after synthesis, and after the tree
     - -33.1 (tree, sign-off's view, second start)
     - -248.0
     - +3.7
     - n/a
     - n/a
     - n/a
     - `Third full sign-off run <signoff_3.rst>`_
   * - signoff-3
     - ad128b7
     - ``make signoff`` from a clean checkout: GDS, views, sign-off
     - +0.07 (sign-off)
     - 0.0
     - +5.2
     - 0
     - 0
     - 7,652.8 (final)
     - `Third full sign-off run <signoff_3.rst>`_
   * - eco1-2
     - 213011a
     - ``make eco1`` on signoff-3's final database: change, route, timing fix, GDS, views, sign-off
     - +14.9 (sign-off); -20.8 routed before the fix
     - 0.0
     - +5.0
     - 0
     - 0
     - 7,755.6 (final)
     - `Writeback priority on the signed-off base <eco1_2.rst>`_
   * - eco2-1
     - 213011a
     - ``make eco2`` on signoff-3's final database: change, route, timing fix, GDS, views, sign-off
     - +17.0 (sign-off); -1.9 routed before the fix
     - 0.0
     - +5.1
     - 0
     - 0
     - 7,665.7 (final)
     - `Back-pressure flag on the signed-off base <eco2_1.rst>`_
   * - eco2-2
     - 719e5f7
     - ``make eco2`` again with the port taps behind their buffers
     - +18.6 (sign-off)
     - 0.0
     - +5.2
     - 0
     - 0
     - 7,665.7 (final)
     - `Back-pressure flag on the signed-off base <eco2_1.rst>`_
   * - signoff-4
     - ea44d8d
     - ``make signoff`` of the three revisions from a clean checkout, ended by a machine stop after the route stage had begun
     - +18.7 (placement, as signoff-3)
     - 0.0
     - n/a
     - n/a
     - not routed
     - 7,012
     - `One make signoff of the three revisions <signoff_4.rst>`_
   * - signoff-5
     - ac10b95, resumed at 7128786 and 37b8813
     - ``make signoff`` of the three revisions from a clean checkout, ECO revisions side by side, resumed twice in the same folder after stops: GDS and views of all three, SIGNOFF PASS on base, eco1 and eco2, every own check passing
     - +0.07, +14.9, +18.6 (sign-off: base, eco1, eco2)
     - 0.0
     - +5.2, +5.0, +5.2
     - 0
     - 0
     - 7,652.8, 7,755.6, 7,665.7 (final)
     - `One make signoff of the three revisions <signoff_4.rst>`_
   * - signoff-6
     - 8b70b76
     - ``make signoff`` of the four revisions (base, eco1, eco2, eco12) from a clean checkout for release 1.1, stopped after 4 h 40 min with its build folder lost: base SIGNOFF PASS with signoff-5's figures, eco2 built and its own checks passed, eco1 in its timing fix, eco12 not built
     - -0.0 (global route estimates, as signoff-5)
     - 0.0
     - n/a
     - 0
     - 0
     - 7,012
     - `Release 1.1 run <signoff_6.rst>`_
   * - signoff-7
     - d839135, resumed at 4f438c7, e308818, c374a1f and b379ffc
     - ``make signoff`` of the four revisions from a clean checkout for release 1.1, resumed four times in the same folder on a slower machine: GDS and views of all four, SIGNOFF PASS on base, eco1, eco2 and eco12 in the fifth start (after eco12's frozen list was mended), every own check passing, then ``--release`` PASS on each
     - +0.07, +14.9, +18.6, +17.2 (sign-off: base, eco1, eco2, eco12)
     - 0.0
     - +5.2, +5.0, +5.2, +5.1
     - 0
     - 0
     - 7,652.8, 7,755.6, 7,665.7, 7,768.7 (final)
     - `Release 1.1 run, signoff-7 <signoff_7.rst>`_
   * - eco12-1
     - e308818, c374a1f; list 3338b3e
     - eco12 inside signoff-7: eco1's change on eco2's final database, route, timing fix, GDS, views, own checks, sign-off
     - +17.2 (sign-off); +4.9 routed before the fix
     - 0.0
     - +5.1
     - 0
     - 0
     - 7,768.7 (final)
     - `Both changes on eco2's final database <eco12_1.rst>`_
   * - signoff-8
     - 2557530, then 7721c4b, resumed at 2556d0e and d8fb0b5
     - ``make signoff`` of the four revisions on the repaired turns and the timed ``scan_en``, from a clean checkout; first start stopped after placement for finding R18; base routed and fixed in the second and third starts, its sign-off FAIL on electrical (a 347.5 ps slew) and crossings (shift entry); fourth start in the timing fix again; ECO revisions not built
     - +7.3 (sign-off, third start)
     - 0.0
     - +5.5
     - 0
     - 0
     - 7,624.8 (final, third start)
     - `Repaired turns and timed scan enable, signoff-8 <signoff_8.rst>`_
   * - signoff-9
     - 6731c9b; rows 65f33cb, lists 162ea31
     - ``make signoff`` of the four revisions on the repaired base from a clean checkout; base built, SIGNOFF PASS and ``--release`` PASS after a stale pending row was removed; eco2 through its timing fix, eco1 changed, both waiting for routes or sign-off at the time of the record
     - +9.3 (sign-off, estimate through a macro write port)
     - 0.0
     - +5.6
     - 0
     - 0
     - 7,624.9 (final)
     - `Repaired turns and timed scan enable, signoff-9 <signoff_9.rst>`_
   * - signoff-10
     - e210566
     - ``make signoff`` of the four revisions on the base whose divider turn counts the writeback entry that a grant frees, from a clean checkout; base built, sign-off FAIL on ``electrical`` alone (9 pins at up to 327.8 ps slew after the fix's full reroute), mended in 3804dec; eco2 in its timing fix at the time of the record
     - +16.7 (sign-off)
     - 0.0
     - +4.8
     - 0
     - 0
     - 7,732.6 (final)
     - `Divider turn with freed writeback entries, signoff-10 <signoff_10.rst>`_
   * - signoff-11
     - d768e98
     - signoff-10's checkout and build resumed with the timing fix holding data pins to 304 ps of slew; base SIGNOFF PASS (28 checks, at f18eb1d) and release PASS (29), eco2 SIGNOFF PASS (29, at 3f6bc88) and release PASS (30, at 7485d1e); eco12 routed, its sign-off unfinished and eco1 not routed when the build folder was lost
     - +17.7 (sign-off)
     - 0.0
     - +5.3
     - 0
     - 0
     - 7,732.6 (final)
     - `Base slew held below the limit, signoff-11 <signoff_11.rst>`_
   * - signoff-12
     - c39e60e
     - clean checkout; base and eco2 equal to signoff-11, base SIGNOFF PASS (27 checks, ``lock`` not applicable in the checkout's folder) and release PASS (29), eco2 SIGNOFF PASS (29) and release PASS (30); eco12 in its routes and eco1 waiting at the time of the record
     - +17.7 (sign-off)
     - 0.0
     - +5.3
     - 0
     - 0
     - 7,732.6 (final)
     - `Head rebuilt from a clean checkout, signoff-12 <signoff_12.rst>`_

Cell area is the standard-cell area after scan replacement, which sets the
outline. Trial synthesis gives the range over the five depths before scan.
