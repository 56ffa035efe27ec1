Writeback priority ECO on the routed base
=========================================

The eco1 revision ran on a copy of route-5's routed database with its
extracted parasitics (``route.spef``), because the current RTL has no final
base database yet. The script is ``eco/eco1/eco.tcl`` at commit fa01fe7,
and the RTL it matches is the base with ``eco/eco1/rtl.patch`` applied.
Routing the changed nets belongs to the revision's make plumbing, which
does not exist yet, so the run ends with the new cells legalized and timed
at SS. Unchanged nets keep their routed parasitics and the 1,339 changed
nets are estimated from the placement::

    ECO_DB=route.odb ECO_SPEF=route.spef FLOW_DIR=<output folder> THREADS=3 \
        openroad -no_init -no_splash -exit -threads 3 eco/eco1/eco.tcl

Cause and fix
-------------

The first version of the script compared the next-state masks of the
writeback heads (the D pins of ``head_mask``) with the op heads' sources.
It missed the priority registers by almost 400 ps::

    eco1: priority next state slack -393.9 ps, from u_div.out_tag[5]$_DFF_P_/QN

The masks settle 1,228 to 1,251 ps after the clock edge, 89 to 109 ps
before their own registers, since they lie behind the divider's hold
condition, the slot write enables and the 5-to-32 decode. The script now
forms each queue's next head destination again from registers, with the
selects folded into five terms a thread. The held op head is no longer
gated by the issue (see the Specification, section Readiness for the
ECOs), so the head-gate enable meets one gate before the majority gate.

The new load on the head-gate enables then cost their clock gates 18 ps
(+22.2 to +4.0 ps), because each enable reaches its gate over a long wire
from a ``NAND2x1``. A buffer placed at each enable's driver, with the
driver upsized to ``NAND2x2``, fixed that. Inverters and buffers placed
beside the tapped registers keep new wire off the divider's ``out_int``
and the FMA, divider and load thread bits, which had moved five failing
divider endpoints by 0.3 ps.

Results
-------

::

    eco1: 845 cells added, 2 moved, 8 resized, 1.47% of 57767 base cells; legalization moved a new cell at most 6.8 um
    eco1: loop slack after the change 64.6 ps, thread[1].u_op_queue.head_valid$_SDFF_PN0_/QN u_writeback.bank[0].u_arbiter.odd_first$_SDFFE_PN0P_/D
    eco1: loop slack to the base's endpoints 84.9 ps, thread[7].u_op_queue.head_need[17]$_DFF_P_/QN u_select.busy[167]$_SDFF_PN0_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5
     - eco1-1
   * - Setup WNS and TNS at SS (ps)
     - -17.0, -162.3
     - -17.0, -162.3
   * - Wakeup-select loop at SS, every path between its registers (ps)
     - +84.9
     - +64.6, into ``odd_first``
   * - Loop paths to the base's endpoints (ps)
     - +84.9
     - +84.9
   * - Head-gate enables at SS (ps)
     - +22.2
     - +33.8
   * - Priority next state at SS, every path (ps)
     - 
     - +46.2
   * - Hold at FF into ``odd_first`` (ps)
     - +40.7
     - +37.9
   * - Standard cells
     - 57,767
     - 845 added, 2 moved, 8 resized

The hold figures come from a session at FF on the routed parasitics alone,
so the new nets have no wire in them. The 2 moved cells are upsized
drivers that legalization shifted.

Signoff's equivalence check, run with the resynthesized patched RTL as the
synthesized netlist and the edited database as the layout, passes with all
6,132 registers' next states, 198 outputs and 2,304 macro inputs proved and
nothing left unproved. The same check fails on exactly the four
``odd_first`` registers when the base's synthesized netlist takes the place
of either side, which is the change that the patch makes.

The base bench passes all twelve runs on the patched RTL (970 independent
FMAs per 1000 cycles and a dependent interval of 8 cycles, as on the base),
and ``make test-wbdepth`` passes at depths 2, 4 and 6. A bench build with an
added assertion that the needed term equals the one gated by the op head's
valid next state passed all twelve runs. The term was set in 2,759 to
3,754 cycles a thread. That assertion is not kept in the project.

Not run
-------

Routing of the changed nets, DRC, antennas, the final views, sign-off
timing and gate simulation of the revision, and its run on the base's final
database. The directed bench run for finding R13 belongs to the revision's
bench patch and was not run here. The script handles two writeback entries
a queue, the base's depth, and stops on any other.
