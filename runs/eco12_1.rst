Both changes on eco2's final database (eco12-1)
===============================================

Revision eco12 is the next stepping with the back-pressure flag and the
writeback priority. Run signoff-7 built it in its clean checkout and build
folder (``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, see
`signoff_7.rst <signoff_7.rst>`_): ``eco/eco.mk`` applied
``eco/eco2/rtl.patch`` and then ``eco/eco1/rtl.patch`` to a copy of the
RTL, ran ``eco/eco1/eco.tcl`` on eco2's final database of the same run,
routed the changed nets with ``eco/routing.tcl``, ran the base's timing fix
on the routed revision, and wrote the final database, GDS and views. The
change and its route ran in the third start of signoff-7 (commit e308818);
the timing fix, which one make recipe holds, ran again from its sizing in
the fourth start (commit c374a1f) with the same 55 cells. Every session
used 8 threads.

Change
------

The change script finds what it changes by the registers' RTL names, by
pins and by nets, so the same script makes eco1 on the base and eco12 on
eco2's database. On eco2's database it found one more load on each
``load_write_thread`` output than on the base, eco2's flag logic::

    eco1: making eco12, reading .../build/eco2/final.odb at SS
    eco1: u_load_list.load_write_thread[0] drives 6 loads before the change
    eco1: u_load_list.load_write_thread[1] drives 3 loads before the change
    eco1: u_load_list.load_write_thread[2] drives 4 loads before the change
    eco1: 845 cells added, 1 moved, 8 resized, 1.44% of the start database's 58608 cells; legalization moved a new cell at most 6.7 um
    eco1: loop slack after the change 92.2 ps, thread[2].u_op_queue.head_need[19]$_DFF_P_/QN u_writeback.bank[3].u_arbiter.odd_first$_SDFFE_PN0P_/D
    eco1: priority next state slack 48.1 ps, from u_load_list.load_write_thread[2]$_DFF_P_/QN
    eco1: load_write_thread to priority slack 48.1 ps, to u_writeback.bank[3].u_arbiter.odd_first$_SDFFE_PN0P_/D

The base gives those outputs 5, 2 and 3 loads. eco2's loads and its taps
behind the load port's buffers stay as they are: the new cells join each
register's own output net beside them, ahead of any buffer or hold cell
(``pin_net`` in the script). The change added 845 cells, all of them
combinational, so no new flop joins a clock leaf in this step; eco2's eleven
registers stay on the leaves that eco2's step gave them (see
`eco2_1.rst <eco2_1.rst>`_). These change figures are read on eco2's
parasitics with placement estimates for the 1,341 changed nets, before
routing.

Route and timing fix
--------------------

The change route (third start, 7,014 s) routed 1,691 nets, the 1,341
changed ones and the 350 scan-enable nets, and ended with 0 markers. On the
routed database the project's clock report read setup +4.9 ps at SS and the
loop at +62.1 ps into ``u_writeback.bank[3].u_arbiter.odd_first``; the
priority report (``scripts/priority_report.tcl``, the database's own
extraction at SS) read the priority registers at +18.0 ps from
``core_run`` and +23.8 ps from ``load_write_thread[2]``.

The timing fix of the fourth start read the routed database on its own
extraction (``route.spef``), with the setup uncertainty of the loop's 3,127
registers raised to 85 ps as in the base's fix, so that its worst endpoint
at -37.0 ps was ``u_writeback.bank[0].u_arbiter.odd_first``; sizing
resized 63 instances in its passes, of which 55 differ from the routed
database in the end::

    fix_setup: routed setup -37.0 ps at SS, read on route.spef
    fix_setup: 0 pins over the slew limit
    fix_setup: setup 2.9 ps at SS after sizing, read on route.spef
    fix_setup: 55 cells resized
    fix_shift: routed hold 5.2 ps at FF in shift, read on route.spef
    fix_shift: 0 scan-input delay cells and 0 hold cells added
    fix: 0 cells added, 55 resized, 0 moved, 128 nets to route again

The fix's route rerouted the 128 nets of the resized cells with 0 markers
(violations 856, 186, 158, 1, 0), peaking at 24.2 GB in the router's own
figure. The whole fix stage took 4,830 s::

    fix: cells_added 0
    fix: cells_resized 55
    fix: cells_moved 0
    fix: nets_rerouted 128
    fix: drc_markers 0
    fix: run_time_s 4830

Final database and sign-off
---------------------------

The final stage wrote the database, GDS and views (GDS, LEF, Liberty at SS
and FF, netlist, SPEF, SDC by mode) in ``build/eco12/``. The project's own
checks on the final database all passed in the fourth start:

- scan shift through all 16 chains, 383 to 389 flops each (6,139 flops),
  the floorplan check (utilization 49.1%, SLVT 14.8%, keep-out empty) and
  the cell count (60,491 standard cells, 1.02 times the plan);
- the clock report at SS: loop +78.2 ps (worst path
  ``thread[2].u_op_queue.head_need[19]`` to ``u_select.busy[182]``), setup
  +17.2 ps, hold +8.2 ps, register skew 54.3 ps at a mean latency of
  304.1 ps, macro lead 116.6 to 140.4 ps; at FF, macro lead 62.8 to
  87.9 ps and hold +5.3 ps;
- the grid and macro check against the base's final database (16 macros, 72
  supply pins, every special wire and via equal) and its two bad copies, a
  cut strap and a moved macro, each failing in its own group alone;
- the step report against eco2's final database (this step) and against the
  base's (both steps)::

      start eco2/final.odb: cells_added 845, cells_removed 0, cells_resized 61, cells_moved 10, changed_cells_pct 1.43
      start flow/final.odb: cells_added 947, cells_removed 4, cells_resized 78, cells_moved 19, changed_cells_pct 1.62

  Every moved cell of both lists is a resized one.

The priority report (``make priority-report``, the database's own
extraction at SS, 30 ps of clock uncertainty and no derate) read on the
final database::

    priority_report: priority_setup_slack_ss_ps 78.8 from thread_enable[6]$_DFF_P_/QN to u_writeback.bank[2].u_arbiter.odd_first$_SDFFE_PN0P_/D
    priority_report: load_write_thread_to_priority_setup_slack_ss_ps 84.2 from u_load_list.load_write_thread[2]$_DFF_P_/QN to u_writeback.bank[2].u_arbiter.odd_first$_SDFFE_PN0P_/D

The path from ``load_write_thread[2]`` leaves the register with 6 loads
(101.4 ps), passes eco2's buffer ``rebuffer11619`` and the base's
writeback-queue logic to ``_83867_``, the head-gate enable driver that the
change upsizes, and ends in eco1's ``eco1_thread5_enable_copy``,
``eco1_thread5_needed`` and ``eco1_bank2_priority``. The same report stops
with ``no path from load_write_thread to the priority registers`` on eco2's
final database, which has no such path. On eco1's final database of the
same run (the change on the base) it read +70.8 ps into the priority
registers and +74.7 ps from ``load_write_thread[2]``, so eco2's extra
loads on those registers leave the path with more margin in eco12 than in
eco1, after each revision's own timing fix.

Sign-off in the fourth start failed one check::

    FAIL  frozen       6 of 7 items passed, 453 s
            fail placement: 9 changes: _66381_ (was 37.098 86.13 MX, is 37.098 86.4 R0), _66383_ (was 36.99 86.4 R0, is 35.964 87.48 R0), _66406_ (was 35.316 85.59 MX, is 36.126 85.59 MX), _69021_ (was 33.21 81.0 R0, is 33.102 81.0 R0), _69831_ (was 23.598 80.19 MX, is 23.544 80.19 MX) and 4 more
    SIGNOFF FAIL jelep_fpu-eco12 (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record

The nine are cells that eco12's own timing fix resized and that the fix's
legalization of resized cells shifted to fit (``flow/fix_route.tcl``
legalizes only new and resized cells). The ``except`` list of
``signoff/eco12.toml`` had been set from the step report on the fix's
shift database, before that legalization, so it held only the ten moves of
the change and of eco2's fix. The nine names joined the list (commit
3338b3e); the goal that holds moved cells to resized ones stays at 0. The
checkout was pulled to that commit and the sign-off run again on the same
build, by hand (``signoff run signoff/jelep_fpu.toml -D variant=eco12
--record --out build/signoff/mended/eco12 -j 6``)::

    PASS  frozen       7 of 7 items passed, 501 s
            note: clock_tree: frozen.except allows 11 changes
            note: placement: frozen.except allows 23 changes
    SIGNOFF PASS jelep_fpu-eco12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure equals that of the failed run, which had passed all the other
28 checks. The fifth start of signoff-7, at b379ffc, repeated the sign-off
inside ``make signoff`` with the same result (SIGNOFF PASS, 29 checks), and
``signoff run --release`` on the same build passed with 30 checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco2 (start)
     - eco12 routed, before the fix
     - eco12 final
   * - Setup at SS, TT and FF, func (ps)
     - +18.6, +158.2, +224.9
     - +4.9 at SS (clock report)
     - +17.2, +154.1, +221.0
   * - Hold at SS, TT and FF, func (ps)
     - +9.3, +11.0, +5.2
     - +8.4 at SS (clock report)
     - +8.2, +11.5, +5.3
   * - Hold at SS, TT and FF, shift (ps)
     - +7.8, +11.2, +5.2
     - +5.2 at FF (fix)
     - +8.3, +11.4, +5.1
   * - Wakeup-select loop at SS (ps, clock report)
     - +99.4
     - +62.1, into ``odd_first``
     - +78.2
   * - Priority registers at SS, all paths and from ``load_write_thread`` (ps, priority report)
     - no ``load_write_thread`` path
     - +18.0, +23.8
     - +78.8, +84.2
   * - Cells added, removed, resized, moved in this step
     -
     - 845, 0, 8, 1
     - 845, 0, 61, 10 (1.43% of eco2's 59,646)
   * - The same for both steps against the base
     -
     -
     - 947, 4, 78, 19 (1.62% of the base's 59,548; at most 3%)
   * - Nets rerouted
     -
     - 1,691 (change route)
     - 128 more (fix route); 3,111 in sign-off's count against the base
   * - Equivalence
     -
     -
     - ``equiv`` 6 of 6 against the resynthesized eco12 RTL, ``rtl`` 6 of 6, nothing undecided
   * - Bench, coverage, mutants
     -
     -
     - twelve runs, 970 per 1000 cycles, interval 8; 99.9% lines, 99.5% branches; 30 of 30 and 19 of 20 control mutants on the changed modules
   * - IR drop, power (estimates)
     - 1.54%, 99.8 mW
     -
     - 1.54%, 99.9 mW
   * - Wire, DRC, LVS
     - 514,715 um, clean
     - 0 markers
     - 527,144 um, 0 markers, DRC and LVS pass

The worst five setup paths at SS in ``func`` of the sign-off report
(``scripts/worst_paths.py`` on ``timing/func/SS/setup.rpt``) are the
divider's and one output, all dominated by cell delay::

     slack ps   cell ps   wire ps  macro ps  dominant  start -> end  (units)
         17.2     989.6       0.0       0.0  cell      u_div.state[1]$_SDFFE_PN0P_ -> u_div.quotient[58]$_DFFE_PP_  (divider)
         18.1     510.2       1.2       0.0  cell      core_run$_DFF_P_ -> store_valid  (top level)
         18.4     986.7       0.1       0.0  cell      u_div.state[1]$_SDFFE_PN0P_ -> u_div.multiple_one[62]$_DFFE_PP_  (divider)
         19.7     995.0       0.0       0.0  cell      u_div.out_int$_DFF_P_ -> u_div.quotient[42]$_DFFE_PP_  (divider)
         19.8     983.0       0.0       0.0  cell      u_div.state[1]$_SDFFE_PN0P_ -> u_div.multiple_one[57]$_DFFE_PP_  (divider)

The worst hold paths at FF are ``u_fma.x3_tag[5]`` to ``u_fma.x4_tag[5]``
at +5.3 ps (36.2 ps of cell delay) in ``func`` and ``op_int_a[34]`` to
``u_int_slot.thread[6].value[34]`` at +5.1 ps (53.1 ps of cell and 4.9 ps
of wire delay) in ``shift``.

The clock-report and priority-report figures are the project's own
readings without sign-off's derates; the others are sign-off's. Figures on
paths through the register-file macros rest on its typical-only model and
are estimates. Not run on this revision: the four-state reset simulation,
which reads the base RTL only.
