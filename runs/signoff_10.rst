Divider turn with freed writeback entries, signoff-10
=====================================================

signoff-10 builds every revision again on the base RTL of commit e210566:
one ``SIGNOFF_FLAGS=--record make signoff THREADS=8`` from a clean clone
with an empty ``build/``, begun at 14:40 UTC. The commit changes the want
that the divider turn passes on (design review R18). At ``WB_DEPTH`` 2 an
FDIV or FSQRT head of a thread whose ``load_ready`` is high needs both
writeback entries, and ``entry_ok`` still counted the entry that this
cycle's grant frees as taken. A dependent FDIV chain with an FLOAD after
each FDIV, whose data returns after the FDIV's result, therefore lost the
turn in the grant cycle and got 8 of 24 divides against a stream of
independent FDIVs. The want that the turn passes on now counts that entry
(``entry_ok_now``), a term that reaches only the turn register.

The base and eco2 of signoff-9 were signed off on the RTL before this
commit, and its eco1 and eco12 were never finished, so no database of
signoff-9 is reused.

Base
----

The stages through the clock tree printed figures close to signoff-9's.
Synthesis gave 54,290 standard cells against 53,954, since the new term
moves synthesis's choices across the whole netlist. Each line below is the
stage's own report, with signoff-9's figure after it::

    synth: cells_standard 54290                         (53954)
    synth: worst_setup_slack_ps 147.1                   (147.9)
    place: worst_setup_slack_ps 19.2                    (19.6)
    place: loop_setup_slack_ps 31.7                     (23.5)
    place: standard_cells 56976
    clock_report: loop_setup_slack_ps 77.8              (74.9)
    clock_report: macro_lead_ps 110.9 to 135.5          (SS)
    clock_report: macro_lead_ps 64.3 to 88.6            (FF)
    route: global route overflow 0, setup 20.5 ps, hold 8.4 ps

Stage times (s): synth 143, floorplan 9, pdn 8, scan 10, gpl 341, place
133, cts 620.

Local CI from a fresh clone of commit 954c9ef, with an empty ``HOME`` and 4
threads, passed in about 10 minutes beside the run (lock, design, bench,
coverage and mutants of the base, the three ECO benches, the patch test,
the flow through global placement, the floorplan check and the early
sign-off).

The detailed route ended with 0 markers and 513,587 um of wire after 6,019
s. The timing fix read +3.9 ps at SS on ``route.spef``, and its sizing made
+15.4 ps::

    fix_setup: routed setup 3.9 ps at SS, read on route.spef
    fix_setup: setup 15.4 ps at SS after sizing, read on route.spef
    fix_setup: 19 cells resized
    fix_shift: 1 scan-input delay cells and 17 hold cells added
    fix: 18 cells added, 19 resized, 0 moved, 79 nets to route again

Its incremental route stopped on a pin that the fix had not touched, as in
signoff-8 and signoff-9, and the second attempt routed every signal net
afresh on the kept guides, ending with 0 markers (stage 7,088 s)::

    [ERROR DRT-1231] Pin u_store_fifo.store_data\[31\]$_DFF_P_/D does not have access point
    fix: wires of 59279 signal nets removed for a full detailed route
    fix: drc_markers 0

The final database was written 14,519 s after the start. Its views,
four-state reset, scan shift (16 chains of 383 flops), floorplan check
(utilization 49.0%, SLVT 13.2%), clock reports and cell count (59,458)
passed. The clock report at SS read the wakeup-select loop at +81.9 ps
(signoff-9: +106.7 ps) and the macro lead at 117.5 to 146.5 ps (63.3 to
92.0 ps at FF).

Base sign-off
-------------

``signoff run`` on the base failed one check::

    FAIL  electrical   11 of 13 items passed, 262 s
            fail slew/func/SS: 9 pins over; worst _85566_/B 0.3278 ns (at most 0.32), _85660_/B 0.3278 ns (at most 0.32)
            fail slew/shift/SS: 9 pins over; worst _85566_/B 0.3278 ns (at most 0.32), _85660_/B 0.3278 ns (at most 0.32)
    SIGNOFF FAIL jelep_fpu-base (not signed off): 27 passed; failed: electrical

All nine pins are loads of ``net9245``, driven by ``fanout9264``
(``BUFx2_ASAP7_75t_L``). A session on the routed database read the same
pins at 318.9 ps on ``route.spef``, under the limit, so the timing fix's
slew rounds left the driver as it was. The fix's full reroute and
sign-off's own extraction of it then added 9 ps. Commit 3804dec sets a
304 ps limit (95% of 320 ps) on the design before those rounds. Run on
signoff-10's ``route.odb`` alone, the changed ``fix_setup.tcl`` upsized 14
drivers in its first round instead of 10, resized 23 cells instead of 19,
left no pin over 304 ps and kept setup at +15.4 ps. The base must
therefore be built again from its timing fix, and every ECO revision after
it. ``signoff/pending`` lists the miss meanwhile.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - signoff-9
     - signoff-10
   * - setup at SS, TT, FF in ``func``
     - +9.3 (estimate), +161.9, +222.0 ps
     - +16.7, +163.9, +229.8 ps
   * - setup at SS in ``shift``
     - +749.2 ps
     - +742.5 ps
   * - hold at SS, TT, FF in ``func``
     - +11.1, +9.2, +5.6 ps
     - +18.2, +13.6, +4.8 ps
   * - port skew at SS, ``func``
     - 28.8 ps
     - 38.4 ps
   * - slew at SS
     - within 320 ps
     - 327.8 ps on 9 pins
   * - cells, wire
     - 59,284, 509,301 um
     - 59,458, 511,620 um
   * - power, IR drop (estimates)
     - 99.6 mW, 1.54%
     - 99.7 mW, 1.54%
   * - coverage, mutants
     - 99.9%, 99.5%; 100%, 95%
     - 99.9%, 99.5%; 100%, 95%

ECO revisions
-------------

eco2 and eco1 made their changes on this base. The step reports of their
change databases against the base's final database gave the names for
their ``[frozen]`` lists (commit 641c506)::

    eco2: cells_added 100, cells_removed 4 (_99133__2 to _99136__5), cells_moved 0
    eco1: cells_added 845, cells_resized 6, cells_moved 2 (_84805_, _84825_, both resized)

eco2's change route ended with 0 markers, with the loop at +80.5 ps and
setup at -10.0 ps at SS before its timing fix, whose sizing read +15.3 ps
(20 cells resized, 4 added). Its fix route was running when this record
was written. These revisions stand on a base that fails sign-off, so they
are built again after the base.

The pending ``tool:`` row was tried again with signoff 1.6d on eco12's
patched RTL and bench with the interaction as a thirteenth run: ``design``
failed with 'bench/runs: 13 runs (at most 12)', so the row stays.

Local CI from a fresh clone of commit 7d57372, with an empty ``HOME`` and 4
threads, passed in about 11 minutes.

Status
------

Not signed off. Next: the base from its timing fix with commit 3804dec,
then its sign-off, then eco2, eco12 and eco1 with their lists renewed from
the step reports of their final databases.
