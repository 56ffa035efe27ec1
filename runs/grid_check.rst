Power grid and macro freeze check of eco1 and eco2
==================================================

The ECO revisions of Jelep-FPU must leave the power grid, the supply pins and
the 16 ``fakeregfile_64x64`` macros of the base exactly as they are. The
``frozen`` section of the sign-off command covers ports, pins, pin order,
outline, clock tree and placement, but not the power grid, so the project has its own
check in ``scripts/grid_check.tcl``. It reads the base's final database and
a revision's final database and compares three kinds of record:

.. list-table::
   :header-rows: 1

   * - Group
     - Records compared
   * - ``VDD wires``, ``VSS wires``
     - every special wire shape of each supply net, with its layer, box and
       shape type, and for a via its name and origin (vias are counted under
       their cut layer, V1 to V6)
   * - ``supply pins``
     - every pin box of the supply terminals, with its terminal, layer and box,
       and the number of supply terminals
   * - ``macros``
     - every instance of a block master, with its name, master, location,
       orientation and placement status

The records of each group are sorted before they are compared, so the order
in which the database holds them does not matter. The check prints both
counts for every group and, for the wires, for every layer. It lists up to 10
records that are found on one side only, and it ends with ``grid_check:
PASS`` or ``grid_check: FAIL, N differences``. Any difference, a missing
database or a group that is empty in the base makes it exit with code 1.

Running the check
-----------------

You give the revision's database on the command line. The base defaults to
``$(FLOW_DIR)/final.odb``, and neither target depends on a flow stage, so
nothing is rebuilt::

    make grid-check GRID_CHECK_DB=build/eco1/final.odb
    make grid-check GRID_CHECK_DB=build/eco2/final.odb

``make grid-check-fault`` tests the check itself on a revision. It runs
``scripts/grid_check_fault.tcl``, which writes two bad copies of the revision
into ``GRID_FAULT_WORK``, one with the first M6 strap of VDD removed and one
with the first macro moved right by two sites (0.108 um). The target passes
only if the check fails on each copy in the expected group and in no other,
and passes on the unchanged revision::

    make grid-check-fault GRID_CHECK_DB=build/eco2/final.odb GRID_FAULT_WORK=<scratch folder>

Results
-------

The databases were those of run signoff-5 at commit b0fa56e. The base, eco1
and eco2 final databases were equal by SHA-256 to the released layout
databases. Every session used 4 threads and peaked at about 1.07 GB of
resident memory. The times are those of the last run of each target.
Earlier runs of the same targets took 12.0 to 13.3 s per revision and 41 to
43 s for the fault target.

.. list-table::
   :header-rows: 1

   * - Revision or copy
     - Result
     - Groups that differ
     - Run time (s)
   * - eco1
     - PASS
     - none
     - 11.0
   * - eco2
     - PASS
     - none
     - 10.6
   * - eco2, one VDD strap on M6 removed
     - FAIL, 1 difference
     - ``VDD wires``
     - 39.5 for the whole fault target
   * - eco2, one macro moved by two sites
     - FAIL, 2 differences
     - ``macros``
     -
   * - eco2, unchanged (in the fault target)
     - PASS
     - none
     -

eco1 and eco2 printed the same lines apart from the file name. These are
the lines for eco2::

    grid_check: supply terminals: base 2, revision 2
    grid_check: VDD wires: base 29937, revision 29937
    grid_check:   M5   base     85, revision     85
    grid_check:   M6   base    239, revision    239
    grid_check:   M7   base     36, revision     36
    grid_check:   V6   base    843, revision    843
    grid_check: VSS wires: base 30559, revision 30559
    grid_check:   M5   base     93, revision     93
    grid_check:   M6   base    255, revision    255
    grid_check:   M7   base     36, revision     36
    grid_check:   V6   base    969, revision    969
    grid_check: macros: base 16, revision 16
    grid_check: supply pins: base 72, revision 72
    grid_check: PASS

The per-layer lines for M1 to M3 and V1 to V5 are left out above. Both nets
have 36 M7 pin boxes on one terminal each, and the M3 shapes of both nets are
of type DRCFILL.

The fault target on eco2 printed::

    grid_check_fault: removing the M6 strap of VDD at 147688 28266 153632 28554
    grid_check_fault: moving u_regfile.bank\[0\].copy\[0\].u_rf.u_macro from 2160 102096 to 2268 102096
    grid-check-fault: checking .../strap_cut.odb
    grid_check:   only in the base: M6 147688 28266 153632 28554 STRIPE
    grid_check: VDD wires differ, 1 unmatched
    grid_check: FAIL, 1 differences
    grid-check-fault: checking .../macro_moved.odb
    grid_check:   only in the base: {u_regfile.bank\[0\].copy\[0\].u_rf.u_macro} fakeregfile_64x64 2160 102096 MY LOCKED
    grid_check:   only in the revision: {u_regfile.bank\[0\].copy\[0\].u_rf.u_macro} fakeregfile_64x64 2268 102096 MY LOCKED
    grid_check: macros differ, 2 unmatched
    grid_check: FAIL, 2 differences
    grid-check-fault: checking build/eco2/final.odb
    grid_check: PASS
    grid-check-fault: PASS

The check was also run on missing databases and, as the base, on the
floorplan database, which has no power grid. Each run failed, the second with
5 differences (no supply terminals, and the two wire groups and the supply
pins empty in the base).

The first run of the fault target failed on the cut strap although the check
had found it. The target counted the differing groups with a pattern that
also matched the ``FAIL, 1 differences`` line, so it saw two groups. The
pattern now matches group lines only, and the results above come from the
run after that change.

What the check does not cover
-----------------------------

The fault target was run on eco2 only. The check compares geometry and
placement, not connectivity, and leaves the connectivity of VDD and VSS to
the sign-off command's ``grid`` section. Via layer masks, the placement
status of the supply pins and the macro halos are not compared. The
register-file rails on M4 are part of the macro's abstract and not of the
block, so the check sees them only through the macro's placement.
