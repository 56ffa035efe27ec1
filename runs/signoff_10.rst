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

Status
------

The run is under way at the time of this record. The sections below are
added as its stages end.
