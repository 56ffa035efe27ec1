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

Status
------

The run is under way at the time of this record. The sections below are
added as its stages end.
