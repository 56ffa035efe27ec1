Writeback priority on the signed-off base (eco1-2)
==================================================

The eco1 revision was built on the final database of signoff-3, the signed-off
base, in the build folder of that run. ``make eco1 eco1-synth eco1-views``
applied ``eco/eco1/rtl.patch`` to a copy of the RTL, ran ``eco/eco1/eco.tcl``
on the base database, routed the changed nets with ``eco/routing.tcl``, ran
the base's timing fix on the routed revision and wrote the final database,
GDS and views. The scripts are those of commit 213011a. The timing-fix stage
of ``eco/eco.mk`` was run step by step with the recipe's own commands, so
that its detailed route could wait for the eco2 route to free memory. Each
session used 8 threads.

Change and routing
------------------

::

    eco1: 845 cells added, 1 moved, 8 resized, 1.45% of 58506 base cells; legalization moved a new cell at most 6.7 um
    eco1: loop slack after the change 92.8 ps, thread[2].u_op_queue.head_need[19]$_DFF_P_/QN u_writeback.bank[3].u_arbiter.odd_first$_SDFFE_PN0P_/D
    eco1: priority next state slack 65.9 ps, from thread_enable[6]$_DFF_P_/QN
    eco1: nets_rerouted 1691
    eco1: drc_markers 0
    eco1: run_time_s 3752

The 1,691 routed nets are the 1,341 changed nets and the 350 scan-enable
nets, which the routing step routes afresh to avoid the pin-access stop
(DRT-1231) seen on earlier databases. No pin lost access and the router
ended with 0 markers.

Cause and fix
-------------

On the routed revision, setup at SS fell from +0.1 to -20.8 ps (TNS
-255.7 ps), on the write data of bank 2::

    u_regfile.bank[2].copy[0].u_rf.u_macro/wdata_in[15] (fakeregfile_64x64) 1191.00 1211.77  -20.77 (VIOLATED)
        17   22.9  293.5  139.3  743.6 ^ _51491_/Y (INVx1_ASAP7_75t_L)

None of the nets on that path gained a load from the change. The router had
moved wires of unchanged neighbours, and the base's write-data paths keep
little margin (+8.4 ps in signoff-3), so a few femtofarads on the INVx1 net
were enough. The placement estimate of the change session had already read
-11.5 ps. The ECO flow therefore gained a timing-fix stage that runs the
base's own post-route fix (``flow/fix_setup.tcl``, ``fix_shift.tcl`` and
``fix_route.tcl``) on the revision's routed database::

    routed_setup_slack_ss_ps -20.8
    repaired_setup_slack_ss_ps 8.0
    cells_resized_ss 38
    cells_added 0
    nets_rerouted 91
    drc_markers 0
    run_time_s 2542

Sizing moved nine of the 38 resized cells by less than 1 um during
legalization, as the change had moved its upsized ``_83867_``. The first
sign-off run failed ``frozen`` on those ten moves alone. They are listed
under ``except`` in ``signoff/eco1.toml``, and a goal holds the moved
cells to resized ones.

Results
-------

The first sign-off run of the revision (``signoff run signoff/jelep_fpu.toml
-D variant=eco1 --record``) passed every check but ``frozen``. With the
``except`` entries in place, the release run gave::

    SIGNOFF PASS jelep_fpu-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base's own release run on the same build, with the same checkout,
gave SIGNOFF PASS for ``jelep_fpu-base`` with 29 checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - base (signoff-3)
     - eco1 routed, before the fix
     - eco1 final
   * - Setup at SS, func (ps)
     - +0.07
     - -20.8 (clock report)
     - +14.9
   * - Setup at TT and FF, func (ps)
     - +155.4, +233.2
     -
     - +165.3, +230.7
   * - Hold at SS, TT and FF, func (ps)
     - +9.7, +11.2, +5.2
     - +8.4 at SS, +5.2 at FF
     - +9.2, +11.8, +5.0
   * - Hold at SS, TT and FF, shift (ps)
     - +9.8, +11.2, +5.2
     - +5.2 at FF
     - +11.0, +11.7, +5.0
   * - Wakeup-select loop at SS (ps)
     - +100.4
     - +63.4, into ``odd_first``
     - +87.9
   * - Macro lead at SS and FF (ps)
     - 115.6 to 139.0, 62.1 to 86.9
     -
     - 115.6 to 139.3, 62.0 to 87.1
   * - Cells added, moved, resized
     -
     - 845, 1, 8
     - 845, 10, 45 (1.44% added and moved)
   * - Nets rerouted (sign-off's count)
     -
     -
     - 2,770
   * - Equivalence
     -
     -
     - ``equiv`` 6 of 6 against the patched RTL's synthesis, ``rtl`` 6 of 6
   * - Bench, coverage, mutants
     -
     -
     - 970 per 1000 cycles, interval 8; 99.9% lines, 99.5% branches;
       100% and 100% of control mutants on the changed modules
   * - IR drop, power (estimates)
     - 1.54%, 99.8 mW
     -
     - 1.54%, 99.9 mW
   * - Wire, DRC
     - 513,207 um, clean
     -
     - 525,522 um, clean

The loop figures come from ``scripts/clock_report.tcl`` on the routed and
final databases, the other final figures from sign-off. The project's own
checks on the final database passed: scan shift through all 16 chains,
the floorplan check, the clock report at SS and FF, and the cell count.
Sign-off counts 2,770 rerouted nets because the router also rewired
neighbours of the changed nets. Not run on this revision: the four-state
reset simulation, which reads the base RTL only.
