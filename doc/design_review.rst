Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. Each finding below comes
with a concrete failing case. The plan was fixed as the table shows, and the
Specification and Interface documents describe the fixed design.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The core domain samples a W1C write to FLAGS at both core edges of its
       ``axi_clk`` cycle. A writeback that sets the flag in the first core
       cycle wins there, and the second edge clears it again, so the new
       exception is lost. ERROR_STATUS and the back-pressure bit of the second
       ECO have the same fault.
     - serious
     - A bus write acts on core-domain registers in exactly one core cycle,
       the first of its bus cycle. A set in that cycle wins over the clear,
       and a set in the second cycle follows it.
     - Bench run ``regs``, with the set placed in the first and then the
       second core cycle of the clear, for FLAGS and ERROR_STATUS, and for
       the back-pressure bit in the second ECO's bench. The bit must read 1
       in both cases.
   * - R2
     - At depth 2, an FMA, a load and a second FMA of one thread, with the
       load return taken by a registered ``load_ready`` in the FMA's issue
       cycle, claim more entries than ``WB_DEPTH``. A result is lost or the
       thread hangs.
     - serious
     - An FMA, FDIV or FSQRT of thread t issues only with at least
       1 + ``load_ready[t]`` free entries, and ``load_ready`` comes from the
       next-state count.
     - RTL assertion that occupied and reserved entries never exceed
       ``WB_DEPTH``. Bench run ``wbdepth`` at depths 2, 4 and 6 with the
       return timed to the issue.
   * - R3
     - With plain round-robin select a woken dependent FMA waits behind the
       other ready threads. Thread 0 on a chain and threads 1 to 6 on
       independent FMAs give 13 cycles between dependent issues, and 15 when
       a load return wins bank 0. The requirement of 11 cycles sets no
       condition on the other threads.
     - serious
     - A thread whose head waited on the scoreboard is woken and stays in a
       priority class until it is picked. Whenever a woken thread is picked,
       the ordinary thread it passed over is promoted into that class, so the
       ordinary class cannot starve. Each class picks round-robin. Promoting
       every passed-over thread is not used, because it fills the priority
       class and brings back the 15-cycle interval.
     - Bench run ``depchain``, which measures
       ``dependent_fma_interval_cycles`` with the other seven threads busy
       and load returns contending for bank 0, and sweeps 1 to 8 enabled
       threads.
   * - R4
     - ``op_ready`` is a register and is still high at the edge that clears
       the queue after a reset asserts, so the operation is lost. On the bus,
       AW and W complete and their B response never comes. During a core
       reset alone the bus reads and clears registers that are held in reset.
     - serious
     - Every ready and valid output is ANDed with its domain's in-reset
       signal, so each port closes before the logic behind it takes its reset
       values. The bus readies are also low while the core is in reset,
       through a register of the core reset on ``axi_clk``, so they change at
       register-bus edges. The first plan asserted the in-reset signals
       asynchronously. R12 replaced that with synchronized assertion.
     - Bench runs ``reset_core`` and ``reset_bus`` with traffic on every port,
       the pin asserted mid-cycle with valid high, a bus access to FLAGS
       during a core reset and an access in the first cycle after each
       release. The bench checks at every edge that each ready and valid
       output closed by a reset is low from its closing edge until its
       opening edge, as the Interface counts them.
   * - R5
     - The writeback-priority ECO puts a compare of queue heads against
       waiting sources in front of the bank arbiters, inside the single-cycle
       wakeup-select loop. That adds about 160 to 180 ps at SS to a loop near
       zero slack, and the ECO can neither re-pipeline nor exceed 3% of cells.
     - serious
     - Each bank arbiter keeps its priority in a register. The ECO changes
       only its next-state logic, computed a cycle ahead from next-state
       values (R13). The base loop closes with at least 50 ps of setup slack
       at SS.
     - ``scripts/clock_report.tcl`` at SS on the routed, extracted database
       (``make signoff`` and the clock tree, route and timing-fix stages), which
       fails below 50 ps on the paths between the select, writeback-queue and
       op-queue registers. The ``eco1`` timing run is compared with it.
   * - R6
     - Sign-off takes the macro power from the kit's Liberty, 1.345 pJ a
       transition on each of two clocks, about 5 mW a macro at 900 MHz. A
       grid sized for 1.5 mW a macro drops 8 to 12 mV over the macros alone
       against a 17.5 mV limit.
     - serious
     - The limits add no separate macro power, so the analysis runs at the
       Liberty's figure, above the required 1.5 mW. The grid over the macro
       rows is sized for it, with M5 straps crossing every macro several times
       and M6 and M7 straps over each bank.
     - ``make early-ir`` (``analyze_power_grid`` on the placed block with
       those instance powers), then the sign-off ``ir`` check on every routed
       run. The README states the power each macro was counted with.
   * - R7
     - A single round-robin pointer can starve one thread of the divider.
       With threads 0 and 1 streaming divides and the others issuing FMAs, the
       pointer never points at thread 1 when the divider frees. Store credits
       under back-pressure behave the same way.
     - serious
     - The divider and the store FIFO each keep a registered turn. The holder
       of the turn, or the only thread that wants the unit, may use it. The
       turn passes round-robin once the holder has used the unit or no longer
       wants it, and a disabled thread never wants a unit.
     - Bench run ``fairness``. Divides stream on threads 0 and 1 with FMAs on
       2 to 7 for 20,000 cycles, and the run fails if either thread gets less
       than a third of the divides. A store variant holds ``store_ready`` low
       three cycles in four.
   * - R8
     - The macros' 50 ps hold comes from a typical-only view and applies at
       every corner, while clock buffers at FF run at about 0.58 of their SS
       delay. A macro clock 40 ps early at SS is only 23 ps early at FF, and
       with a register clocked 20 ps before the mean the hold fails by 12 ps
       on 1,248 macro inputs.
     - moderate
     - Macro clock pins arrive at least 45 ps early at FF (about 80 ps at SS)
       and at most 200 ps early at SS.
     - ``scripts/clock_report.tcl`` at SS and FF after the clock tree, route
       and timing-fix stages and in ``make signoff``. It reports macro clock arrival
       minus mean register arrival, hold on the macro inputs and the count of
       delay cells on them, which must be zero, and fails outside the
       window.
   * - R9
     - A synchronous reset does not reach flops behind a closed clock gate. An
       FMA stage's valid stays 1 through a reset when the stage before it held
       a bubble, and a phantom result reaches a queue that the reset emptied.
     - moderate
     - Every clock gate of the core domain has the in-reset signal in its
       enable, so it opens during reset, and the FMA stage valid flags are on
       the ungated clock. The flops added by the second ECO join an ungated
       core-clock leaf.
     - Bench run ``reset_core`` with ``rst_n`` asserted while FMAs issue on
       alternate cycles. It checks that nothing leaves the block after the
       release until a new operation issues. The bench also runs on the
       synthesized netlist from random starting states.
   * - R10
     - A set and a clear of one scoreboard bit in one cycle have no stated
       winner. An accumulator chain (``fmadd f0, f1, f2, f0``) meets the case
       at every step, and if the clear wins the next reader takes a stale f0.
     - moderate
     - A set wins over a clear in the same cycle.
     - Reference-model cases of a 20-step accumulator chain (bench run
       ``fma64`` and ``fma32``) and of two loads to one register followed by
       a store (bench run ``mix``). RTL assertion that a busy bit stays set
       from an issue until that operation's own grant.
   * - R11
     - Choosing ``WB_DEPTH`` to come nearest 50,000 cells could add entries
       that no stated need uses.
     - moderate
     - None to the rule, because the requirement sets the depth after trial
       synthesis within 2 to 6. The chosen depth must also meet both
       throughput figures on the mixed workload, and the reason is recorded.
     - Trial-synthesis run record with the cell count at each candidate
       depth, and bench runs ``workload`` and ``depchain`` at the chosen
       depth.

A second review of the plan, by the same method, found three more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R12
     - The plan asserts each in-reset signal asynchronously and uses it as
       the synchronous reset of its domain's flops. When ``axi_rst_n`` alone
       falls just before a register-bus edge, the reset input of the
       THREAD_ENABLE flops changes inside their setup window while the core
       runs, so a bit can go metastable and the select logic can see two
       values of it. When ``rst_n`` alone falls, the bus readies close in
       mid-cycle under a running bus state machine, and the machine and its
       master can disagree about a transfer. Neither RTL simulation nor STA
       shows either.
     - serious
     - Both edges of each reset pin are synchronized, and the pins reach
       nothing but the first synchronizer stage. Every reset signal, port
       gate and crossing changes at a clock edge of its own domain, and the
       bus sees the core reset as an ``axi_clk`` register. The core reset is
       held two cycles behind it, so the bus closes first.
     - Bench rule on every run that every output changes only at an edge of
       its clock, and runs ``reset_core`` and ``reset_bus`` with the edge
       counts of the Interface, each with the pin falling just after and just
       before an edge. On the earlier RTL the bench fails at the first
       release, which opens ``op_ready`` early, and with that window set
       aside both reset runs fail the edge rule (``op_ready`` and
       ``s_axi_wready`` change between edges). Sign-off crossings, reset
       scheme, on the final netlist.
   * - R13
     - The writeback-priority ECO was to compute each bank's priority a cycle
       ahead from the registered queue heads. A bank grants one head in every
       cycle that has one, so of two heads that compete in cycle n+1 at
       least one was not a head in cycle n. With both queues empty in cycle
       n, a needed FMA result for thread 0 and an unneeded load return for
       thread 1 both arrive, and thread 1 can win.
     - serious
     - The ECO takes the next-state side of the writeback head masks and of
       the op-queue head masks, which already fold in the grant, the second
       entries and the arriving results. Its rule and timing are in the
       Specification, section Readiness for the ECOs. The base needs no
       change.
     - Phase ``priority`` of the ``eco1`` bench, in run ``wbdepth``, places
       this case in every bank, and the needed result as the second entry
       behind a granted head. The loop's 50 ps at SS in the base timing is
       kept for the ECO's two added gates.
   * - R14
     - Where woken threads and threads that were only passed over share one
       priority class, a lost bank grant stretches the dependent FMA
       interval. Thread 0 runs a chain and threads 1 to 7 always have an FMA
       ready. A load return of thread 1 wins bank 0 in the cycle that would
       wake thread 0, and when thread 0 is woken one cycle later the six
       passed-over threads go first, so the interval is 15 cycles.
     - serious
     - Already handled. Only woken threads join the priority class, and only
       the one ordinary thread passed over when a woken thread is picked is
       promoted, so a woken thread competes only with other woken threads
       and the threads promoted in their place.
     - Bench run ``wakeup``, which sweeps the load return of thread 1 over
       every cycle offset against thread 0's chain.

Findings on the plan of the next stepping, eco12, which carries both
changes, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R15
     - Applying eco2's test patch and then eco1's rejects eco1's hunk on
       the bench's run list, since both rewrite the same lines, and two
       more hunks go in only with fuzz, which can place code on the wrong
       lines without a message.
     - serious
     - eco12 has a test patch of its own, made against eco2's patched
       bench, and eco1's and eco2's patches stay as released. Every patch
       step runs ``patch -F0``.
     - ``make eco-patch-test``, which changes the first context line of
       eco1's RTL patch and sees the step refuse the hunk that fuzz 1
       takes. The eco12 bench in CI and in sign-off.
   * - R16
     - The ECO stages took one start database and one set of parasitics
       for every revision and saved under eco1's name, so eco12 would run
       eco1's change on the base while its reference RTL carries eco2, and
       a make of eco12 that depends on eco2's final database would rebuild
       eco2 beside eco2's own make.
     - serious
     - Start database, parasitics, patches, hash inputs and output names
       go by revision in ``eco/eco.mk``, and eco1's script names its
       outputs after the revision. eco12's start is hashed but is no make
       target, and ``make signoff`` builds eco12 only after eco2's build
       has returned.
     - eco12's change on eco2's final database, then ``equiv`` and
       ``rtl`` in its sign-off. eco1 built from the same script on the
       base in the same run.
   * - R17
     - Checked only against eco2, two steps of 2.2% and 1.0% would each
       pass the 3% bound while the delivered database differs from the
       frozen base by 3.2%. The grid of eco1 and eco2 was never compared
       with the base.
     - serious
     - ``[frozen]`` of eco12 starts from the base's final database with the
       union of both steps' exceptions, and its goal bounds both steps'
       added and moved cells at 3% of the base's standard cells. The step
       report gives this step's share against eco2 beside it. The grid and
       macro check compares every ECO revision with the base.
     - eco12's sign-off goal. ``make grid-check`` on eco1, eco2 and eco12
       in ``make signoff``, and ``make grid-check-fault``, which sees the
       check fail on a cut strap and on a moved macro.

The repair of the unit turns (W11 below) changes how a turn passes, so it
was reviewed in the same way before its layout run, against the
requirements, the specification and the changed RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R18
     - With the want read from the registered scoreboard alone, thread 0
       runs a chain of dependent FDIVs and thread 1 independent FDIVs.
       Thread 0's result is granted in the cycle in which the divider frees
       and thread 1, the holder, issues. Thread 0 does not yet want the
       unit, so the turn stays with thread 1, and the divider goes to
       threads 0, 1, 1, 0, 1, 1. A holder woken in its own wake cycle can
       lose the turn in the same way. At ``WB_DEPTH`` 2 the same order
       follows when thread 0 has an FLOAD after each FDIV whose data
       returns after the FDIV's result, because the woken FDIV needs both
       writeback entries while ``load_ready`` is high, and the want still
       counted the entry that the grant frees as taken.
     - moderate
     - The turn passes, and the holder keeps it, on a want that counts
       this cycle's wakeup and the writeback entry that its grant frees.
       Only the sole-requester rule keeps the registered want, so the
       grant reaches the turn register alone.
     - Bench run ``fairness``, phase ``turn_hold``, a dependent FDIV chain
       against a stream of independent FDIVs, without and with an FLOAD
       after each FDIV of the chain

The reviewers also worked through these points and found them sound: the
outline (about 193 um by 129 um at 46%), the two macro rows (about 107 um each
beside the 39 um keep-out), the pin count of each edge, the port budgets
(the load return is the tightest), the five-stage FMA, the eight-thread FMA
throughput at any depth from 2, and the absence of a read and a write of one
macro address on one edge.

Run signoff-3 (commit ad128b7, ``make signoff`` from a clean checkout)
covers R1 to R14 as the last column states: its bench runs on the RTL and
on the netlists (R1 to R4, R7, R9, R10, R12, R14), its trial synthesis
record (R11), and its layout checks and clock report (R5, R6, R8), with the
wakeup-select loop at +100.4 ps at SS, the macro clock lead 62.1 to 86.9 ps
at FF and the IR drop at 1.54%. R13 is covered by the ``eco1`` bench, which
runs on the ``eco1`` revision's patched RTL and not in signoff-3. Run
eco1-2, the revision built on signoff-3's final database, carries the
``eco1`` timing run of R5 (the loop at +63.4 ps after routing and +87.9 ps
on the final database, against +100.4 ps in the base) and passes the
``eco1`` bench in sign-off (R13). The back-pressure bit of R1 is checked by
the ``eco2`` bench in run eco2-1.

Weaknesses found during closure
-------------------------------

These faults were found while the base revision was closed, after the
reviews, or after release 1.1 (W11 to W13). Each is listed with the run that
showed it and what became of it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 30 25

   * - ID
     - Weakness
     - Fix or reason for none
     - Run
   * - W1
     - An incremental detailed route on the routed block stops with
       DRT-1231 at the SE pin of an unchanged scan flop. Routing that net
       afresh moved the stop to another SE pin 38 minutes later.
     - After the first stop, the timing fix routes every signal net afresh
       on the kept guides. This costs a full detailed route.
     - fix-3, signoff-3
   * - W2
     - With SS and FF loaded in one session, ``axi_clk`` takes the slow
       corner's latency up to its gate at FF as well (356 ps against 251 ps
       at ``u_regs.s_axi_rdata[0]``). Hold repair then puts delay cells on
       paths into the register bus whose setup at SS is tight.
     - The two-corner sessions leave hold into ``axi_clk`` registers to the
       timing fix, which loads one corner a session as sign-off does.
     - signoff-3, first attempt
   * - W3
     - The tree stage's shift session, with both corners loaded, repaired
       hold on input-port paths in shift and put two HB4 cells on
       ``load_thread`` into ``u_load_list.load_dest``, which then missed
       setup at SS by 29.9 ps in sign-off's view of the tree.
     - None yet. The global route's repair took the path back, and the
       final database meets setup at SS. A delay cell on scan inputs alone,
       without the general repair, would remove the hazard.
     - signoff-3
   * - W4
     - Clock arrivals of the wakeup-select loop's registers differ by up to
       about 100 ps at SS (op-queue heads late, scoreboard early), which
       costs the loop that much of its slack.
     - None. The loop keeps more than the 50 ps that it needs (clock
       report of signoff-3).
     - signoff-3
   * - W5
     - The placement does not follow the planned data flow: the operand
       stage sits at the west edge, the FMA across the middle of the band
       and the divider south-center, and the area east of the macro rows is
       filled to 0.09.
     - None. The placer is not fenced, and timing and routing close. See the
       Specification, section Placement as built.
     - route-5
   * - W6
     - Every tied write-mask pin of the macros has a tie cell of its own,
       1,024 in all.
     - None in this revision. The cells are counted in the corrected size
       plan.
     - route-5, cell count
   * - W7
     - The writeback head masks' next state settles 89 to 109 ps before its
       own registers, too late for the writeback-priority ECO to compare
       behind it.
     - The ``eco1`` script rebuilds each queue's next head from the
       registers that feed it (845 cells, 1.47% of the standard cells).
     - eco1-1
   * - W8
     - One divider mutant (line 572) survives the bench.
     - Listed in the Verification document.
     - ``signoff run --only mutants``
   * - W9
     - The base's setup margin at SS in ``func`` is held by paths from
       ``op_code[1]`` to the clock-gate enables of the op-queue slots and
       integer operand slots (``thread[7].u_op_queue.slot[2].u_gate``,
       ``u_int_slot.thread[1].u_gate`` and others, +0.1 to +4.9 ps). Each
       passes an ``HB4xp67`` hold cell (78 ps) and a hold ``BUFx4`` at the
       port, put there for the hold of late-clocked registers on the same
       input, while the gates' clock pins arrive about 130 ps before the
       reference register (192 against 323 ps).
     - None in the released base. At the next respin of the base, put the
       hold delay on the branches to the late registers only, or give the
       input one buffer for each class of sink, so that the early gate
       enables see no hold delay.
     - signoff-5, setup report at SS in ``func``
   * - W10
     - The timing fix repairs hold at FF on ``route.spef`` after the setup
       and shift sessions have changed the netlist. 24 nets (among them the
       hold cells on ``op_code[1]`` and ``op_rm[2:0]``) are then named in
       the parasitics with pins they no longer have (STA-1651) and are
       timed without their wires, and the hold figure that it printed
       (-34.9 ps in a clean build of release 1.0) was read on wire-load
       estimates.
     - The figures read without parasitics are no longer printed, and each
       stage's report names the parasitics it is read on. The repair itself
       is kept as released, since a change would alter the base. At the
       next respin of the base, extract the sized and shift-repaired
       netlist before the hold repair.
     - signoff-5, timing-fix log
   * - W11
     - A thread whose head needs the divider or the store port but waits on
       the scoreboard keeps that unit's turn. Thread A takes FLOAD f1 and
       FSTORE f1 and the core withholds the load data. The store turn
       passes to A, and three FSTOREs of thread B, whose registers are
       free, are not offered on ``store_valid`` in the next 600 cycles. An
       FDIV or FSQRT of f1 holds the divider turn against B's integer DIV
       in the same way.
     - A thread wants a unit only while its head could issue to it but
       for the turn, with its registers free and, for FDIV and FSQRT, its
       writeback entries there. The sole-requester rule reads the
       registered scoreboard without this cycle's grant, so it stays off
       the wakeup-select loop. The turn passes on the want with the grant
       (R18). The base RTL is changed and the whole flow runs again, with
       the ECO revisions on the new base.
     - Bench run ``fairness``, phase ``turn_hold``; signoff-9 and signoff-11
   * - W12
     - The shift constraints held ``scan_en`` at 1 by case analysis and the
       functional constraints at 0, so no sign-off mode timed the
       scan-enable tree to the SE pins and clock-gate test enables, about
       1.8 ns at SS behind the pin (place-2).
     - ``scan_en`` is free in ``shift`` with the scan budget of 3,000 ps,
       so its tree is timed for setup and hold against the 10 ns clock.
     - signoff-9 and signoff-11, ``shift`` at SS and FF
   * - W13
     - CI ran ``signoff run --early`` on the scan-replaced floorplan, before
       global placement, where the chains are unstitched and no standard
       cell is placed, so undriven inputs, the scan outputs' delays, the
       exceptions' paths and the tap rule went unjudged.
     - CI runs it on ``build/flow/gpl.odb``, the database that it places
       and stitches, beside the floorplan check.
     - CI
