Specification
=============

Jelep-FPU is the shared floating-point and divide unit of one core of an
eight-thread, fine-grained multithreaded server processor. It takes decoded
FP and divide operations from the core's decode, holds them in a queue for
each thread, and issues one operation per cycle to a fused multiply-add
pipeline, an iterative divider, the store-data port or the load-return path.
Each thread issues in order, with no renaming and no speculation. A scoreboard
for each thread keeps every read behind its producer's write. This is the
structure of the lightweight in-order threads of "SHADOW: Simultaneous
Multi-Threading Architecture with Asymmetric Threads" (MICRO 2025, section on
lightweight in-order threads), which bypass renaming and the reorder buffer
and track dependences with a per-thread FIFO and scoreboard. In-order issue
keeps the hardware small, easy to verify and fast, as the article
"Task-level out-of-order execution: a new approach to the utilization
bottleneck of NPUs and GPGPUs" (section 1, on in-order and out-of-order
engines) notes, and eight threads hide the
latency that one thread cannot.

The block is implemented flat in ASAP7 at 900 MHz with 16
``fakeregfile_64x64`` macros and about 53,500 synthesized standard cells,
which the layout brings to about 59,500 (see `Size`_). You find what is seen at the ports and
registers in the Interface document, which this document does not repeat.

The RTL is frozen, with the outline given under `Floorplan`_. After freeze an
RTL change needs a reason from a timing or sign-off report, a review finding
or a failing test, and its commit message states that reason. Functional
changes after freeze are made as ECOs on the routed database.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Target
   * - Core clock ``clk``
     - 1.111 ns (900 MHz) at SS, 0.63 V, 100 C. Hold is also met at FF
   * - Register-bus clock ``axi_clk``
     - ``clk`` divided by 2, synchronous to it
   * - Scan shift
     - 10 ns (100 MHz)
   * - Clock uncertainty
     - 30 ps setup, 8 ps hold
   * - Threshold voltages
     - LVT unrestricted, SLVT at most 35% of cells
   * - Outline
     - Rectangle of about 3:2, 46% starting utilization
   * - Keep-out
     - Square of about 6% of the outline at the northeast corner, with no
       cells and no M1 to M7 routing
   * - Routing layers
     - Signals on M1 to M7. M8 and M9 carry the core's power
   * - Static IR drop
     - At most 2.5% per rail
   * - ECO
     - At most 3% of standard cells added or moved

Module names
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Module
     - Contents
   * - ``jelep_fpu``
     - Top level. Op port, illegal-operation capture and the connections
       between the units below
   * - ``jelep_pkg``
     - Op codes, rounding modes, the decoded op and its decode functions
   * - ``jelep_op_queue``
     - Op queue of one thread, three entries and a head register
   * - ``jelep_int_slot``
     - Integer operand slots, one for each thread
   * - ``jelep_select``
     - Scoreboard, wakeup, issue select and divider reservation
   * - ``jelep_turn``
     - Registered turn of the divider or the store FIFO
   * - ``jelep_regfile``
     - Register file of 16 macros with its bank and copy addressing
   * - ``jelep_operand``
     - Operand stage with bank select, FP32 unboxing and unit input
       registers
   * - ``jelep_fma``
     - FP64 and FP32 fused multiply-add pipeline, with its parts in
       ``jelep_fma_operand``, ``jelep_fma_booth``, ``jelep_fma_tree``,
       ``jelep_fma_adder``, ``jelep_fma_lzc``, ``jelep_fma_increment`` and
       ``jelep_fma_round``
   * - ``jelep_div``
     - Radix-4 divide and square root, FP and integer
   * - ``jelep_writeback``
     - Writeback queues (``jelep_wb_queue``) and bank arbiters
       (``jelep_bank_arbiter``)
   * - ``jelep_load_list``
     - Pending-load lists
   * - ``jelep_store_fifo``
     - Store-data FIFO
   * - ``jelep_idiv_result``
     - Integer result register
   * - ``jelep_regs``
     - AXI4-Lite slave, thread enables, sticky flags, error status
   * - ``jelep_rf_macro``
     - Wrapper of one ``fakeregfile_64x64``
   * - ``jelep_clock_gate``
     - Wrapper of one ``ICGx1_ASAP7_75t_L``
   * - ``jelep_reset_sync``
     - Two-stage reset synchronizer of ``DFFHQx4_ASAP7_75t_L`` flops,
       synchronizing both edges of the pin

Pipeline
--------

Cycle numbers count from the issue cycle I of an operation.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Cycle
     - Stage
     - Work
   * - I
     - select
     - Wake up from this cycle's writeback grants, pick one ready thread, set
       the destination's busy bit, reserve a writeback entry
   * - I+1
     - read
     - Send the read address and enable to the copies of the thread's bank.
       The macros capture them at the end of the cycle
   * - I+2
     - operand
     - Macro read data, bank select, FP32 unboxing, operand registers
   * - I+3 to I+7
     - X1 to X5
     - FMA, as in `FMA stages`_
   * - I+8
     - writeback
     - The result is at its thread's writeback-queue head. The bank grant
       writes the macros at the end of the cycle and wakes the dependent
       operation in the same cycle

A dependent FMA can therefore issue in cycle I+8. The requirement allows 11
cycles, so the FMA may grow to seven stages if timing needs it. A woken
operation reads two edges after the grant that woke it, so a read never meets
a write to the same macro address on one edge.

FMA stages
~~~~~~~~~~

The FMA multiplies with a radix-8 Booth multiplier and adds the aligned
addend in a 161-bit window. FADD and FSUB run as rs1 x 1.0 + rs2. FMUL adds a
zero of the product's sign, so that a zero product keeps its sign in every
rounding mode.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Work
   * - X1
     - Unpack and classify the operands, normalize subnormal multiplier
       inputs, compute the exponents and the alignment amount
   * - X2
     - Shift the addend into place, form the 18 Booth rows and reduce them
       in a Dadda tree whose last row is the low 108 addend bits
   * - X3
     - Add in a 162-bit adder with a late carry-in, which gives the
       magnitude and the sign of the sum
   * - X4
     - Count the leading zeros exactly, shift to normalize, collect the
       sticky bit and form the rounding increment
   * - X5
     - Decide the rounding, pack the result and raise the flags

The tree takes the low addend bits last, which hides the alignment shift
behind the Booth rows. There is no leading-zero anticipation. The carry-in
that completes a subtraction depends on the sign of the sum, so it is applied
after the adder's prefix network. A subnormal result stops the normalization
shift at the minimum exponent. Tininess after rounding is found by rounding a
second time one place lower.

Divider
~~~~~~~

The divider handles FDIV, FSQRT and the four integer divides with one
operation in flight. It takes the operation at the end of cycle I+3. Each
iteration produces one radix-4 digit. The partial remainder is kept
non-redundant and compared in parallel with one, two and three times the
divisor, or for a square root with the three matching terms formed from the
partial root. The largest one that fits gives the digit. One left shifter normalizes
subnormal operands and integer dividends before the iterations and shifts a
tiny result into its subnormal position before rounding.

The latency is counted from the edge at which the divider takes the operation
to the edge after which it offers the result.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Operation
     - Cycles
   * - FDIV and FSQRT in FP64, normal operands
     - 30
   * - FDIV and FSQRT in FP32, normal operands
     - 16
   * - FDIV and FSQRT, each subnormal operand
     - 1 more
   * - FDIV and FSQRT with a NaN, infinity or zero operand, or a negative
       radicand
     - 1
   * - DIV, DIVU, REM and REMU
     - 5 to 36

An integer divide takes 36 cycles less one for every two leading zeros of the
dividend. For a negative dividend of DIV or REM the leading ones below the
sign bit count instead. A dividend from 0 to 3 therefore takes 5 cycles.

The result enters the writeback queue at the end of the cycle in which it is
offered, unless it is held as described in `Writeback queues`_. An operation
that depends on an FP64 divide of normal operands can then issue in cycle
I+35, and so can the next divide. The next divide of any kind can issue in
cycle I + L + 5, where L is the latency in the table.

Note that the divider detects tininess before rounding, while the Interface
specifies tininess after rounding. The two agree for every result of the
divider. A quotient of two
p-bit significands never lies between the largest p-bit value below a power
of two and that power, so rounding cannot carry a tiny quotient to the
minimum normal. A square root is never tiny.

Op port
~~~~~~~

``op_ready[t]`` is registered, so it cannot depend on the code offered. It
is high when thread t's queue has a free entry and its integer operand slot is
free, whatever the code. The slot is filled when an integer divide is taken
and released when that divide reaches the read stage.

An illegal operation is recognized at the op port and never enters a queue.
It needs ``op_ready`` like any other operation, and it is dropped and recorded
whether or not its thread is enabled. The port registers the event and the
thread at the accepting edge, so ``jelep_regs`` sees it in the following
core cycle.

Wakeup and select
~~~~~~~~~~~~~~~~~

Each thread's queue head is held in a register with one-hot source masks, and
each writeback-queue head with a one-hot destination mask. The wakeup-select
loop is then an arbiter, an AND-OR and two 8-way round-robin pickers, one
for each priority class, in one cycle. It is the block's known critical path
and is not split. It must close with at least 50 ps of setup slack at SS,
because the writeback-priority ECO adds logic near it.

A thread is ready when all of the following hold.

* Its bit of THREAD_ENABLE is set.
* Its head's sources and destination are not busy, or are woken this cycle.
* The unit can take it. A divide needs the divider turn and a free divider.
  The divider is reserved from a divide's issue until its result is taken,
  and its idle output must also be high. A store needs a store-FIFO credit
  and the store turn, and a load needs a free place in its thread's
  pending-load list.
* An FMA, FDIV or FSQRT needs at least 1 + ``load_ready[t]`` free writeback
  entries, so that an issue and a load return never claim the same last
  entry. ``load_ready`` is computed from the next-state entry count. An
  integer divide needs no entry.

A scoreboard set and a clear of the same bit in one cycle leave it set.

Ready threads are picked in two classes, round-robin within each, and the
priority class goes first. A thread whose head has waited on the scoreboard
is woken when the grant of its last busy register arrives. It joins the
priority class and stays there until it is picked. Whenever a woken thread is
picked, the ordinary thread that the round-robin passed over in that cycle is
promoted into the priority class until it is picked as well, so the ordinary
class cannot starve. Promoting every thread that is passed over is not used.
With seven threads issuing, all of them would soon be promoted, the priority
class would act as plain round-robin, and the dependent interval would return
to the 15 cycles of finding R3 in the Design review.

The divider and the store FIFO each keep a registered turn. The thread that
holds the turn, or the only thread that wants the unit, may use it. The turn
moves to the next thread that wants the unit once the holder has used it or
no longer wants it. A thread wants a unit while its head needs the unit and
could issue to it but for the turn, so a thread whose head waits never holds
up the others. Its THREAD_ENABLE bit must be set, its head's registers must
be free, and an FDIV or FSQRT must have its writeback entries. The want
that the turn passes on also counts the registers and the writeback entries
that this cycle's grants free, so a head that a grant wakes is not passed
over, and the grant reaches only the turn register. The rule
that lets the only thread that wants the unit use it reads the registered
scoreboard without this cycle's grants, which keeps it off the
wakeup-select loop, so a woken head counts there from the next cycle. A
busy divider, or a store FIFO with no credit, holds every thread alike and
leaves the turn where it is. Because
issue order within a thread is strict, a busy divider stalls only the
threads whose head is a divide.

Units
-----

The planned cell counts below were the architecture's budget for each
unit, before scan replacement, clock tree and repair. Trial synthesis
found most units larger, and the corrected plan is given under `Size`_.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Unit
     - Function
     - Planned cells
   * - Op queues
     - 8 threads x 4 entries of decoded fields (28 bits each), of which the
       head is a register with one-hot masks
     - 3,000
   * - Integer operand slots
     - One 128-bit slot per thread for an integer divide's two operands
     - 2,000
   * - Scoreboard and select
     - 8 x 32 busy bits, wakeup, round-robin select, issue register
     - 1,500
   * - Register file
     - 16 macros, bank and copy muxes, write fan-out
     - 1,500
   * - FMA
     - FP64 and FP32 on one datapath, five rounding modes, five flags,
       subnormals in hardware
     - 20,000
   * - Divider
     - Radix-4 with a non-redundant remainder for FP64 and FP32 divide and
       square root, 64-bit signed and unsigned divide and remainder, one
       operation in flight
     - 6,000
   * - Writeback queues
     - 8 threads x ``WB_DEPTH`` entries (64-bit data, destination, flags),
       two write ports, bank arbiters
     - 8,000 at depth 4
   * - Load, store, integer result
     - Pending-load lists of two, store-data FIFO of two, integer result
       register
     - 1,500
   * - Register bus
     - AXI4-Lite slave and the registers behind it
     - 1,500
   * - Total
     - 
     - 45,000 to 50,000

Size
~~~~

The requirement estimated the block at about 50,000 cells, and the table
above shares out 45,000 to 50,000 before scan, clock tree and repair. The
RTL synthesizes to 53,526 standard cells with the flow's settings (run
route-5). ``WB_DEPTH`` is already 2, the smallest depth accepted, so the
depth has nothing left to give back.

A trial synthesis with every module kept (``make unit-cells``, the flow's
settings with ``SYNTH_HIERARCHICAL=1`` and ``SYNTH_MINIMUM_KEEP_SIZE=0``)
counts each unit. Each module is then mapped alone and shares no logic or
constants with its neighbours, so the units add up to 61,836. The flat
column splits the flow's own netlist instead. Each cell that lost its RTL
name goes to the unit of the nearest registers that it feeds, which puts a
read multiplexer with the registers behind it. The flat figures add up to
the synthesized total and are the corrected plan of each unit.

.. list-table::
   :header-rows: 1
   :widths: 17 11 11 11 50

   * - Unit
     - Planned
     - Trial synthesis
     - Flat netlist
     - Reason
   * - Op queues
     - 3,000
     - 6,048
     - 4,500
     - Each head carries its op class and a 32-bit one-hot need mask,
       decoded from four register numbers as it loads, and a 32-bit
       destination decode. A thread has 159 flops and about 400 cells of
       logic, where the plan counted 28-bit entries
   * - Integer operand slots
     - 2,000
     - 3,656
     - 1,064
     - 1,024 flops and an 8-to-1 read select of 128 bits, about 2,600 cells
       when mapped alone. In the flat netlist the select merges into the
       operand stage's input multiplexer
   * - Scoreboard and select
     - 1,500
     - 3,894
     - 3,460
     - Each thread checks its need mask against its 32 busy bits twice, with
       and without the writeback head's mask, so that the grant joins last.
       Two round-robin classes with promotion and the two turns (161 cells
       each) come on top
   * - Register file and operand stage
     - 1,500
     - 727 + 2,340
     - 1,408 + 2,441
     - The plan counted the bank and copy multiplexers. The operand stage
       adds the bank select of four 64-bit copies, FP32 unboxing and 192
       unit-input flops
   * - FMA
     - 20,000
     - 26,113
     - 23,097
     - The radix-8 Booth rows take 8,246 cells, 1,932 of them buffers that
       carry the multiplicand and its triple to 18 rows, and the Dadda tree
       6,117. The 161-bit window needs an alignment shift, a normalization
       shift, two complements and 853 pipeline flops (7,767 cells)
   * - Divider
     - 6,000
     - 9,939
     - 9,162
     - The remainder is kept non-redundant, so every iteration compares it
       with one, two and three times the divisor in three 67-bit
       subtractions, where the planned SRT divider selects its digit from a
       few remainder bits. A 64-bit leading-zero count and shifter and the
       rounding increment come on top
   * - Writeback queues
     - 8,000 at depth 4
     - 7,077
     - 6,101
     - At depth 2 a queue holds two 74-bit entries (data, destination,
       flags) and a 32-bit one-hot head mask, 189 flops. Every entry bit
       selects among the FMA, the divider and the load return. At depth 4
       the queues would take about 12,000 cells
   * - Load, store, integer result
     - 1,500
     - 1,317
     - 1,663
     - Within the plan
   * - Register bus
     - 1,500
     - 588
     - 572
     - Within the plan
   * - Resets and top level
     - 
     - 137
     - 58
     - Not planned. Two reset synchronizers, the register-bus clock gate,
       the delayed core reset, the illegal-operation capture and the core's
       copy of THREAD_ENABLE
   * - Total
     - 45,000 to 50,000
     - 61,836
     - 53,526
     - 

The layout adds cells at every stage after synthesis. The planned count of
the final layout is taken from the stages of route-5 and of its timing fix
(fix-3), as listed below, and rounded to 59,500. The project's cell-count
check (``make cell-count``, also run by ``make signoff``) holds the standard
cells of the final database, without fill and taps, within 5% of it. The
band holds the 3% that an ECO revision may add, and one more writeback
entry per thread, about 3,000 cells, falls outside it.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Cells
     - Count
     - Source in route-5 and fix-3
   * - Synthesized
     - 53,526
     - Synthesis
   * - Scan replacement
     - 0
     - 6,128 flops swapped for scan flops one for one
   * - Tie cells
     - 1,040
     - The floorplan gives every tied pin a tie cell of its own, 1,024 of
       them on the macros' write masks
   * - Placement buffers
     - 917
     - 4,754 buffers of global placement, less 3,837 of the 3,885
       synthesized buffers, which it removed
   * - Port buffers
     - 477
     - 281 on inputs and 196 on outputs
   * - Repair buffers and clones
     - 392
     - Placement, clock tree and route
   * - Clock tree
     - 1,351
     - 803 buffers and 548 dummy loads
   * - Hold cells
     - 1,106
     - 1,049 in the clock-tree stage and 57 in the route stage
   * - Hold cells of the timing fix
     - 736
     - fix-3, in shift and in functional mode
   * - Total
     - 59,545
     - 

The routed database of route-5 holds 58,809 standard cells, 0.99 of the
plan. signoff-2 counted 60,332 in its final database, on the RTL before the
reset change, which also lies within the band. The 736 cells of fix-3 stay
an estimate until the timing fix completes on the current RTL.

Register file
~~~~~~~~~~~~~

The register file holds 8 threads x 32 registers x 64 bits. Bank b (0 to 3)
holds threads 2b and 2b+1 at address ``{thread[0], register}``. Each bank has
four copies, one macro each. Copies A, B and C read rs1, rs2 and rs3 of FMA,
FDIV and FSQRT operations, and copy S reads rs2 of stores. A copy is read
only when the operation uses its register. Every write goes to all four
copies of its bank, with one write per bank per cycle.

``fakeregfile_64x64`` is 8.36 um wide and 28 um tall, with all 210 pins on
its west edge on M4 and obstructions on M1 to M4. Both macro clocks are tied
to ``clk`` and the write mask is tied high. The kit's Liberty for the macro
is a single typical view (218 ps clock to data, 50 ps setup and hold), so
sign-off derates it by 10% at every corner and every figure that rests on it
is an estimate. The kit's Verilog model has other ports, so the project
writes its own. In that model a read returns the data written at an earlier
edge, read data holds while ``ren_in`` is low, and a read and write of one
address on one edge is never used. ``jelep_rf_macro`` holds both enables low
while ``scan_en`` is high.

Writeback queues
~~~~~~~~~~~~~~~~

Each thread has a writeback queue of ``WB_DEPTH`` entries with two write
ports. The FMA and the divider share the execution port. An FMA, FDIV or
FSQRT reserves its entry when it issues, so its result always finds room.
The divider holds its result only when the FMA writes the same thread's
queue in that cycle. Integer results leave on ``idiv_*`` and never wait.
Load returns use the second port. A return is registered at the port and
written into its queue one cycle after the transfer, because the 610 ps input
budget leaves too little of the cycle for the queue's slot select. The queue
counts the return as claimed from the transfer on, so ``load_ready`` never
promises an entry twice. When an execution result and a load return
enter one queue in the same cycle, the execution result is placed ahead of
the load return.

The two threads of a bank compete for its single write, and the bank
arbiter grants them round-robin from a registered priority. The granted
result's flags are sent to its thread's FLAGS register in the grant cycle,
the same cycle in which the macros are written.

WB_DEPTH
~~~~~~~~

``WB_DEPTH`` is a parameter of ``jelep_fpu`` from 2 to 6. The chosen depth is
the one nearest 50,000 cells among those that meet both throughput figures
on the mixed workload. Trial synthesis (ORFS, ABC delay script, LVT and SLVT)
gave these counts.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``WB_DEPTH``
     - Standard cells, trial synthesis
   * - 2
     - 51,039
   * - 3
     - 54,119
   * - 4
     - 57,122
   * - 5
     - 60,199
   * - 6
     - 63,762

Every depth lies above 50,000 cells, so the rule picks the smallest depth
that meets both figures. At depth 2 the testbench measures 970 independent
FMAs per 1000 cycles and a worst dependent interval of 8 cycles, against 875
and 11, so ``WB_DEPTH`` is 2. Each further entry adds about 3,000 cells that
neither figure needs.

Load, store and integer result ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each thread keeps a pending-load list of two destinations. An FLOAD joins
it when it issues, and a load return takes the oldest entry. A third FLOAD
waits at its queue head until a return frees a place. A load waiting on a
full writeback queue holds off its own thread's further issue so that it
cannot starve. Store data passes through a 2-entry FIFO. A store takes a
credit when it issues and returns it when its data leaves on ``store_*``, and
it issues only with a credit. The integer result register drives ``idiv_*``
for one cycle per result.

Clocking
--------

``clk`` is the only clock port. ``axi_clk`` is made by a ``jelep_clock_gate``
on ``clk`` enabled by ``axi_clk_en``. Its SDC clock is
``create_generated_clock -edges {1 2 5}`` on the gate output, so it is one
branch of the same tree and every path between the two domains is
synchronous. The gate is placed near the clock root.

Sticky flags and error status live in the core domain because core events
set them. A bus write acts on them in exactly one core cycle, marked by a
registered copy of ``axi_clk_en``.

Clock gates behind ``jelep_clock_gate`` cover each op-queue and
writeback-queue entry, the op-queue heads, the integer operand slots, the
unit input registers, the FMA stages, the divider, the store FIFO and the
integer result register. Their test enable is ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Mode
     - Clocks and settings
   * - ``func``
     - ``clk`` at 1.111 ns and ``axi_clk`` at 2.222 ns, ``scan_en`` held low
   * - ``shift``
     - ``clk`` at 10 ns with ``scan_en`` high

Resets
------

Each reset pin is sampled by a ``jelep_reset_sync``, which synchronizes the
fall of the pin as well as its rise. The pins reach nothing but the first
stage of their synchronizer, and every other reset path is timed. An
asynchronously asserted reset would be safe only where all the logic that it
touches goes into reset with it. Here the bus reset alone reaches
THREAD_ENABLE, which feeds the running core's select logic, and the core
reset alone closes the bus readies under a running bus state machine. A reset
that changes between edges can change a synchronous reset input within the
setup window of those flops, and neither RTL simulation nor STA would show
the metastable result. Ports therefore close at a clock edge, and no output
changes between edges.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Signal
     - Clock
     - Use
   * - ``core_reset_request``
     - ``clk``
     - ``u_core_reset`` output, one cycle after the first stage
   * - ``rst``
     - ``clk``
     - Two registers behind the request. Resets the core registers and
       closes ``op_ready``, ``load_ready``, ``store_valid`` and
       ``idiv_valid``
   * - ``core_rst_axi``
     - ``axi_clk``
     - The request registered at the next ``axi_clk`` edge. Closes the bus
       readies while the core is in reset
   * - ``axi_rst``
     - ``axi_clk``
     - ``u_bus_reset`` output. Resets the bus state and THREAD_ENABLE and
       closes every bus ready and valid

``core_rst_axi`` changes one or two core cycles after the request, and
``rst`` two cycles after it, so the bus closes before the core registers
take their reset values and opens only after they leave reset. The core-clock
reset itself would change the bus readies in the middle of a bus cycle.
A core reset alone leaves the bus state in place, so an address or data
already taken stays held and owed B and R responses complete. A bus reset
drops held addresses, data and owed responses. A write whose address and data
were both taken before the bus reset still acts on the core registers,
because its clear is already registered for the next core cycle. The edge
counts at the ports are given in the Interface document, section Resets.

The synchronizer flops stay out of the scan chains. All other flops reset
synchronously, because ASAP7 scan flops have no asynchronous reset.

Every clock-gate enable in the core domain includes the core's in-reset
signal, so that gated registers see the reset. The gate that makes
``axi_clk`` follows ``axi_clk_en`` alone.

Test
----

Full scan uses 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]`` with
``scan_en``. The RTL declares the ports and ties the outputs low, and the
project's own script stitches the chains after global placement, balanced by
length and ordered by placement. The synchronizer flops are left out. A scan
shift simulation runs a pattern through every chain.

Floorplan
---------

The outline is fixed at RTL freeze. It was derived from the planned cell
area as shown below and then sized again from the synthesized netlist, and
``flow/floorplan.tcl`` holds the fixed figures.

Outline
~~~~~~~

The 16 macros take 16 x 8.36 um x 28 um = 3,745 um\ :sup:`2`. With about
7,000 um\ :sup:`2` of standard cells after scan replacement, the block holds
10,745 um\ :sup:`2`. At 46% utilization of the core outside the keep-out this
needs 23,360 um\ :sup:`2`. The keep-out takes 6% of the outline, so the
outline is 23,360 / 0.94 = 24,850 um\ :sup:`2`. A 3:2 rectangle of that area
is 193 um wide and 129 um tall. The keep-out square is 0.06 x 24,850 =
1,490 um\ :sup:`2`, which is 39 um a side.

The synthesized netlist at RTL freeze has 7,027 um\ :sup:`2` of standard
cells after scan replacement. The core is inset 2.16 um from the die edge,
its width is a whole number of 0.054 um sites and its height a whole number
of 0.27 um rows, so the fixed outline is as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Fixed at RTL freeze
   * - Die
     - 198.396 x 132.300 um, 26,248 um\ :sup:`2`, ratio 1.500
   * - Core
     - 194.076 x 127.980 um (3,594 sites x 474 rows)
   * - Keep-out
     - 39.69 um square at the northeast corner of the die,
       1,575 um\ :sup:`2`, 6.00% of the die
   * - Utilization at the floorplan
     - 46.0% of the core outside the keep-out

Macro rows
~~~~~~~~~~

The macros stand in two rows placed flush with the core edge, banks 0 and 1
along the north edge and banks 2 and 3 along the south edge. Each bank's four
copies are two facing pairs. In each pair an FN macro (pins east) and an N
macro (pins west) share a pin channel, so write data fans out within the bank
and each channel carries two macros' pins.

The channel width follows from its pins. A channel serves 2 x 208 signal pins,
of which 288 are routed and 128 are write-mask ties. Its vertical layers M3,
M5 and M7 give 28, 21 and 16 tracks per um. After about 10% for the M5 and M7
straps a 10 um channel has about 580 tracks, so 10 um leaves about a quarter
spare for the pin escapes. The plan kept the channels free of standard
cells for the escapes. The placer puts the write-mask ties and some logic
there (see `Placement as built`_), and the channels route clean.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Size
     - Value
   * - Pair (macro, channel, macro)
     - 8.36 + 10 + 8.36 = 26.7 um
   * - Bank (two pairs, backs abutted)
     - 53.4 um
   * - Banks 0 and 2
     - From the west core edge to x = 55.6 um
   * - North and south pins
     - Between the banks, x = 57.6 to 99.3 um
   * - Banks 1 and 3
     - x = 101.3 to 154.7 um, 4 um west of the keep-out
   * - Logic band between the rows
     - 129 - 2 x 28 = 73 um tall

Placement regions
~~~~~~~~~~~~~~~~~

This is the planned arrangement. The placer is not fenced, and where the
placement departs from it is shown in `Placement as built`_. The 30 um strip
along the west edge holds the op queues and integer operand
slots beside the op pins, with the divider in its south half near the
``idiv_`` pins. The band between the rows holds, west to east, the scoreboard
and select cluster with the writeback tags, the writeback queues (threads 0
to 3 in its north half, 4 to 7 in its south half) and the operand stage, where
the read data of all banks converges. The FMA fills the east part below the
keep-out, with a lowered placement density over its multiplier tree. The load
and store logic sits north-center and the register bus south-center, each
near its pins.

The free area is about 3,870 um\ :sup:`2` in the west strip, 7,800 um\
:sup:`2` in the band and 5,750 um\ :sup:`2` in the east part, 17,400 um\
:sup:`2` in all. The 7,000 um\ :sup:`2` of cells fill 40% of it, which leaves
room for the density limit over the FMA and for the ECOs.

Placement as built
~~~~~~~~~~~~~~~~~~

The picture shows the routed cells of route-5 by unit (``make
picture-units`` on its routed database). Flops, clock gates and macros are
found by their RTL names, and every other cell takes the unit of the
nearest registers that it feeds. In route-5 the macro rows stand as the
floorplan stage places them: banks 0 and 2 from the west core edge to x =
55.6 um, banks 1 and 3 from 101.3 to 154.7 um, and the north and south pins
between the banks from 57.6 to 99.3 um. The west pins run from y = 32.2 to
100.1 um, with ``idiv_`` below 53 um.

.. figure:: ../runs/route_5_units.png

   Routed cells of route-5 by unit

The final layout of signoff-3 (``runs/signoff_3_units.png``) comes from the
same global placement, and its unit centroids are the same to 0.1 um.

.. list-table::
   :header-rows: 1
   :widths: 22 14 24 40

   * - Unit
     - Centroid (um)
     - Middle 90% (um)
     - Against the plan
   * - Op queues
     - 35, 96
     - x 5 to 65, y 80 to 119
     - West, but in the north half and up between banks 0 and 1
   * - Integer operand slots
     - 14, 57
     - x 3 to 27, y 34 to 80
     - Beside the op pins, as planned
   * - Scoreboard and select
     - 56, 93
     - x 19 to 79, y 74 to 119
     - West of the writeback queues, as planned
   * - Operand stage
     - 23, 50
     - x 6 to 45, y 7 to 106
     - At the west edge beside the integer slots, not in the middle of the
       band
   * - Writeback queues
     - 102, 91
     - x 67 to 140, y 76 to 111
     - In the north of the band, below bank 1 and the pins west of it, not
       split into a north and a south half
   * - FMA
     - 100, 60
     - x 32 to 168, y 43 to 76
     - Across the middle of the band, not in the east half
   * - Divider
     - 74, 27
     - x 34 to 98, y 7 to 41
     - South-center between banks 2 and 3, not southwest
   * - Load, store, integer result
     - 76, 89
     - x 3 to 102, y 7 to 130
     - North-center near the load and store pins, as planned
   * - Register bus
     - 78, 44
     - x 60 to 91, y 2 to 91
     - South-center near its pins, as planned

The placement therefore follows the data flow only in part. The read data
of all banks does not converge in the middle of the band. The operand stage
sits at the west edge, where the integer slots feed it through 1,030 nets
and banks 0 and 2 lie close. The read data of banks 1 and 3 leaves their
pin channels 90 to 120 um east of the stage's centroid. The FMA lies
between its operands in the west and the writeback queues near bank 1,
which take its results. Note also that
the pin channels between facing macros hold 2,937 cells (308 um\ :sup:`2`,
density 0.23), among them the 1,024 ties of the write masks, although the
channels were planned free of cells.

The area east of the macro rows and below the keep-out (x = 154.7 to
196.2 um, y = 2.2 to 92.6 um) has 3,685 um\ :sup:`2` of rows and holds
347 um\ :sup:`2` of cells, a density of 0.09. 3,193 of its 3,281 cells
belong to the FMA. Over the whole core the cells fill 0.42 of the rows. In
a grid of bins 20 um wide and 22 um tall, the band between y = 44 and
110 um holds 0.53 to 0.73 west of x = 139 um, while the two bins above
bank 3 (x = 99 to 139 um, y = 22 to 44 um) hold 0.36 and 0.15. The east
area stays empty for these reasons.

* Global placement runs at a target density of 0.60. The 7,145 um\
  :sup:`2` of cells after global placement need 11,900 um\ :sup:`2` of the
  17,992 um\ :sup:`2` of rows at that density, so about a third of the
  rows can stay empty.
* No pin stands on the east edge, and the only pins east of the macro rows
  are the 33 scan pins. Every unit that the FMA connects to lies west of
  x = 110 um.
* The 241 pins of the west edge connect to the op queues and the integer
  slots, and the slots feed the operand stage through 1,030 nets. All three
  lie at the west edge.

A global placement of route-5's scan database at a target density of 0.50,
with everything else as in the flow, spread the cells into this area. Its
density there rose to 0.25 (906 um\ :sup:`2`, mostly FMA and writeback
cells) and the FMA's centroid moved from x = 100 to 113 um. The wire length
estimate rose from 372,775 to 404,615 um (8.5%) and the placement's setup
slack fell from +16.7 to +3.7 ps. That placement was not legalized or
routed. Its bins east of x = 139 um and below y = 44 um stayed at 0.23
or less.

Keep-out
~~~~~~~~

The keep-out is the 39 um square at the northeast corner. It carries a
placement blockage, routing blockages on M1 to M7 and no power straps. The
core's droop and thermal monitor is placed there. North and east routing
around it is pinched, so no pins are placed on the east edge and the north
row ends 17 um short of it.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 55 15 15

   * - Edge
     - Interfaces
     - Pins
     - Layer
   * - West
     - Decoded ops in, ``op_ready`` out, integer divide results out
     - 241
     - M4
   * - North
     - Load return in, ``load_ready`` out, store data out, ``store_ready`` in
     - 145
     - M5
   * - South
     - AXI4-Lite, clock, resets, ``axi_clk_en``, scan
     - 143
     - M5
   * - East
     - none
     - 0
     - 

The west edge has 129 um for 241 pins, an average pitch of 0.54 um against an
M4 track pitch of 0.048 um. North and south pins lie over the macro rows and
reach the band on M6 and M7, which the macros leave free. The pin order is
written by the project's pin script, with each bus in bit order.

Power grid
----------

Rails are on M1 and M2 and straps on M5 and M6, as in the platform grid. The
block's own top straps on M7 are its supply pins. M8 and M9 belong to the
core's grid, whose M8 straps are taken every 10.8 um, alternating VDD and VSS.
The IR-drop analysis feeds each rail where those M8 straps cross its M7
straps. At the typical corner (0.7 V) the 2.5% limit is 17.5 mV per rail.

The requirement takes 1.5 mW per macro, but sign-off takes the macros' power
from the kit's Liberty. Its clock-pin energy of 1.345 pJ a transition on each
of two clocks gives 2 x 2 x 1.345 pJ x 900 MHz = 4.8 mW a macro, which is an
estimate because the view is typical only. The 16 macros then draw 77 mW,
110 mA at 0.7 V, and a bank of four draws 28 mA. At that power a grid sized
for 1.5 mW a macro, with one or two M5 straps across each, is estimated to
drop 8 to 12 mV over the macros alone, half the limit or more. The grid over
the macro rows is therefore sized for 4.8 mW a macro. M5 straps cross every macro several times,
M6 and M7 straps run over each bank, and the macros' M4 supply rails join the
M5 straps. The limits carry no separate macro power, so the analysis runs at
the Liberty's figure, above the required 1.5 mW.

Clock tree
----------

The tool builds the register tree, and the macro clock pins are hung on it
after it is built. The macro clock pins arrive at least 45 ps before the
mean register arrival at FF and at most 200 ps before it at SS.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Derivation
   * - Early at FF, at least 45 ps
     - The macros' 50 ps hold time (55 ps after the derate) is the same at
       every corner, while clock buffers at FF run at about 0.58 of their SS
       delay. The margin is therefore set at FF, and it needs no delay cells
       on the 1,248 macro inputs
   * - Early at SS, about 80 ps
     - 45 ps / 0.58
   * - Early at SS, at most 200 ps
     - Bounds the setup time that the lead takes from every path into the
       macros. The plan expected over 400 ps of slack on the write path. In
       signoff-3 the worst macro input kept only +8.4 ps at SS, so the lead
       must not grow past the 115.6 to 139.0 ps of that run without a new
       timing run

The ``axi_clk`` gate sits near the root, so both domains share most of the
tree.

The tree is built from BUFx12 only, with its wires estimated on M5. One
BUFx12 in each pair's channel drives that pair's four macro clock pins, and
one BUFx12 in the middle of each row drives the pair buffers. Each row
buffer is tapped from the tree net whose arrival puts the macros about
140 ps ahead of the mean register arrival at SS on the placement estimate.
Both rows are then tapped at the clock root, and on the routed layout the
lead is about 105 to 128 ps at SS and 60 to 84 ps at FF.

Timing closure
--------------

The flow repairs timing in four places: after placement, after the tree,
on the global route and, as the post-route timing fix, on the extracted
routed database. The first three read the functional constraints with
``scan_en`` left free. The tree and global-route stages and the timing
fix's setup step (``flow/fix_setup.tcl``) give the wakeup-select loop's
registers 55 ps of extra setup uncertainty, so that the loop keeps its 50 ps
margin, and placement repairs without it. The timing fix reads the
constraints of each mode as sign-off does, with the parasitics read first
so that the port budgets count from the same reference register. The
post-route timing fix is part of the base revision's flow (``make
timing-fix``, ``flow/fix_*.tcl``, ``build/flow/fix.odb``). It is not one of
the two functional ECOs, which are described below.

Each stage repairs setup to a margin, because each later stage loses slack
that the earlier estimate did not show: the tree and the global route each
cost about 90 ps on the worst paths (runs cts-4 and route-5), and the
extracted route another 22 ps against the global route (route-5). The
margins are 20 ps after placement and after the tree, 25 ps on the global
route and 15 ps in the timing fix, which covers the few ps by which
OpenROAD's view and sign-off's differ. Repairs may swap cells to SLVT.
Hold is repaired to 8 ps on the global route, before detailed routing, and
to 5 ps in the timing fix, against a difference of 3.6 ps between OpenROAD
and sign-off at FF (signoff-2). A margin of 8 ps in the timing fix had cost
601 more hold cells after routing (fix-3).

Scan shift hold is repaired before routing. After the tree is built, the
chains are stitched again in clock-tree order: each chain visits a leaf's
flops in nearest-neighbour order and then the nearest branch, so chain
neighbours share a leaf where they can, and the 16 chains stay equal. The
tree stage then reads the shift constraints with both corners loaded and
gives each scan input that misses a 10 ps hold margin at FF its own delay
cell, so that no functional net is loaded. It then repairs the other hold
misses in shift to 4 ps, with setup at SS guarded in shift only, which can
put hold cells on functional paths (design review, W3).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Timing-fix phase
     - Work
   * - Setup at SS
     - Sizing alone, and upsizing of the drivers of pins over the 320 ps
       slew limit and of register clock pins over 58 ps
   * - Hold in shift at FF
     - A delay cell on each late scan input alone, then hold cells for what
       is left, with ``scan_en`` at 1
   * - Hold in func at FF
     - Hold cells with ``scan_en`` at 0, then legalization of the new and
       resized cells only and detailed routing of their nets

Buffering is left out of the timing fix because the resizer builds a
buffered net from its global route, which the routed database does not hold
for every net. The kit's clock gates pass the clock only when
``ENA + !ENA * SE`` holds, so OpenSTA stops the clock at every gate while
``scan_en`` is held at 1. The timing fix and the tree's shift session
therefore read a run-time copy of the sequential Liberty without that
condition, as sign-off times the gates.

An incremental detailed route on the routed block can stop with DRT-1231
at a pin that lost its access point, on a net that the fix did not touch.
Routing that net afresh only moved the stop to another such pin (fix-3).
The routing phase therefore notes the pin in ``fix_access_nets.txt`` and
stops, and make runs the phase again from the same database with the wires
of every signal net removed. The router then routes the whole block on the
guides of the global route, which the database keeps, and the clock nets
keep their wires.

Readiness for the ECOs
----------------------

The base revision is laid out so that both ECOs fit within 3% of the
standard cells (about 1,500 cells) on the routed database, with the macros,
pins, power grid and clock tree unchanged.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ECO
     - Provision in the base
   * - Writeback priority
     - Each bank arbiter keeps its priority in a register. The ECO changes only
       that register's next-state logic, so the grant itself stays as short
       as in the base. The logic compares the pair of heads that will compete
       in the next cycle with the sources of the operations that will then
       wait, as described below
   * - Back-pressure flag
     - ERROR_STATUS bits 11:8 are reserved. The ECO places the sticky bit at
       bit 8 and the thread number at bits 11:9, set from the load port's
       full condition and cleared by writing 1 to bit 8. Its flops join an
       ungated core-clock leaf and an existing scan chain

The priority register of cycle n+1 must be computed from the heads of cycle
n+1, not from the registered heads of cycle n. A bank grants one head in
every cycle that has one, so of two heads that compete in cycle n+1 at least
one was not a head in cycle n. It is the second entry of a queue whose head
was granted, or an FMA, divider or load result that arrived in an empty
queue. The base already forms these next heads: each writeback queue
registers its next head's destination as a one-hot mask (``head_mask``) from
a next-state that folds in the grant, the second entry and the arriving
results, and each op queue loads its head's one-hot source masks from the
next op through the head's clock gate. The ECO takes the next-state side of
both registers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Term, thread t, cycle n
     - Formed from
   * - Next writeback head
     - The ``head_valid`` and ``head_mask`` next-state of t's writeback queue
   * - Next waiting operation
     - The op queue's next op while its head-gate enable is high, else its
       registered head, with the head's valid bit
   * - Needed
     - The AND of the two masks is not zero and both are valid
   * - Priority for n+1
     - The thread whose next head is needed, where exactly one of the bank's
       two threads has one. Otherwise the base's round-robin rule

The needed term is formed twice, once with the registered op head and once
with the next op, and the head-gate enable selects between them last. The
enable is set by the issue, at the end of the wakeup-select loop, so the ECO
adds about two gates behind the loop's last stage. The loop's 50 ps of setup
slack at SS is kept for them.

Local placement density near the bank arbiters and near the register bus is
held low enough to take about 100 added cells each.

Writeback priority as built
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The revision is an RTL patch, which make applies to a copy of ``rtl/``, and
the script ``eco/eco1/eco.tcl`` on the routed base database. The patch adds
these signals.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Signal
     - Module
     - Meaning
   * - ``next_source``
     - ``jelep_op_queue``
     - Source mask of the op that the head loads (while ``head_load``), ORed
       with that of the held head (while ``head_valid``)
   * - ``next_valid``, ``next_mask``
     - ``jelep_wb_queue``
     - Next state of ``head_valid`` and ``head_mask``
   * - ``needed``
     - ``jelep_writeback``
     - ``next_valid`` and a common bit of ``next_mask`` and ``next_source``
   * - ``needed[1:0]``
     - ``jelep_bank_arbiter``
     - ``odd_first`` takes ``needed[1]`` when exactly one bit is set, and
       follows the round-robin rule otherwise

Three points differ from the outline above.

Only sources count, as the Interface states. ``head_need`` also holds the
destination for the write-after-write check, so the script compares the
writeback head with the source fields of the op-queue head register: its D
pins for the op that the head loads and its QN pins for the held head.

The held head enters with its registered valid bit, and only the loaded op
waits for the head-gate enable. A head that issues cannot read the next
writeback head, because its sources were free or woken in the issue cycle
and a thread never queues two results for one register. The issue then
meets a buffer, one gate and the majority gate in front of ``odd_first``.

The next-state masks of the writeback heads settle 89 to 109 ps before their
own registers at SS on route-5, which leaves no time for a compare behind
them. The script therefore forms each queue's next head destination again
from registers: the FMA and divider output registers, the registered load
return, the queue's selects and stored destinations, and the bank's grant.
This takes most of the added cells, so they spread over the op queues and
the writeback queues instead of sitting at the arbiters. Each head-gate
enable reaches its clock gate over a long wire from a ``NAND2x1``. The
script upsizes that driver to ``NAND2x2`` and taps the enable with a buffer
placed at the driver, so the clock gate gains slack. The figures of the
first run on the routed database are in the run record "Writeback priority
ECO on the routed base". The same script makes eco12 on eco2's database, as
described under `Revision eco12, both changes`_.

ECO revisions
-------------

Each ECO revision is made by a change script on a routed final database,
so the base RTL, constraints and scripts stay as they are and ``make`` still
builds the base. eco1 and eco2 start from the base's final database and
carry one change each. eco12, the next stepping (release 1.1), starts from
eco2's final database and carries both.

.. list-table::
   :header-rows: 1
   :widths: 10 25 27 18 20

   * - Revision
     - Start database
     - RTL patches, in order
     - Change script
     - Sign-off name
   * - eco1
     - ``build/flow/final.odb``
     - ``eco/eco1/rtl.patch``
     - ``eco/eco1/eco.tcl``
     - ``jelep_fpu-eco1``
   * - eco2
     - ``build/flow/final.odb``
     - ``eco/eco2/rtl.patch``
     - ``eco/eco2/eco.tcl``
     - ``jelep_fpu-eco2``
   * - eco12
     - ``build/eco2/final.odb``
     - ``eco/eco2/rtl.patch``, ``eco/eco1/rtl.patch``
     - ``eco/eco1/eco.tcl``
     - ``jelep_fpu-eco12``

``make eco1``, ``make eco2`` and ``make eco12`` run the steps below in
``build/eco1/``, ``build/eco2/`` and ``build/eco12/``. ``make eco12-synth``
runs the synthesis alone and ``make eco12-views`` builds the hand-off views,
and the targets of eco1 and eco2 are named alike. Each revision is signed
off with its own variant of the sign-off configuration (for example
``-D variant=eco12``), under the name given in the table.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Step
     - Work
   * - RTL
     - Copies the RTL, applies the revision's RTL patches in the order
       given above and writes a ``design.json`` that names the copy. The
       revision's bench patches are applied to a copy of the bench in the
       same way. Every patch is applied with no fuzz, because a hunk that
       applies only with fuzz can land on the wrong lines, so such a hunk
       stops the step
   * - Synthesis
     - Synthesizes the patched copy with the base's settings. This netlist is
       the reference of the equivalence proof
   * - Change
     - The change script reads the start database, finds the registers,
       ports and nets that it needs by name, adds and connects the new
       cells, and legalizes the new and resized cells with every other cell
       locked
   * - Routing
     - ``eco/routing.tcl`` compares the changed database with its start, routes
       every net whose pins changed, globally and then in detail, and fills
       the rows
   * - Timing fix
     - The base's post-route timing fix on the revision's routed database:
       sizing for setup at SS, hold repair at FF in both modes, and an
       incremental route of the changed cells' nets. Rerouting moves the
       wires of neighbouring nets too, and the base closes setup at SS with
       little to spare (eco1 read -20.8 ps on bank 2's write data before it)
   * - Final
     - The base's final stage, Liberty views and hand-off views, run on the
       revision's database

eco12's start database is not a make target, so ``make eco12`` never builds
eco2. Build eco2 first, and do not run a make of eco2 while eco12 is being
built. ``make signoff`` builds a chain of eco2 and then eco12, and the
detailed routes of all revisions take turns under one lock. The chain holds
four of the six detailed routes and is the run's longest path, so eco1 makes
its change and its resynthesis at once but starts its own routes only once
the chain has routed eco12's timing fix.

A new register joins the clock leaf and the scan chain of the nearest base
register of the same clock. It takes that register's leaf, scan enable and
scan input, and drives its scan input in turn, so the added shift path lies
on one leaf and each chain grows by the registers placed on it.

Detailed routing of a change on this block can stop with DRT-1231, a pin
without an access point, on a net that the change did not touch. Every such
stop so far was at the SE pin of a scan flop, so the routing step removes
the wires of the scan-enable nets before detailed routing and routes them
afresh from their guides. A stop at any other pin ends the session, and make
runs the step again with that net's wires removed as well, up to five times.

Revision eco2, back-pressure flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The load list records a back-pressure event in its register
``backpressure`` at every edge at which ``load_valid`` is high and thread
``load_thread`` has a pending load (a count above 0) while its ``ready_q``
is low. With a load pending, ``ready_q`` is low only because the thread's
writeback queue had no free entry, so this is the condition that the
Interface document gives. The thread comes from ``load_write_thread``, which
the load port's gated register takes at every edge with ``load_valid`` high.
The register bus sets ERROR_STATUS bit 8 from the event in the next cycle, as
it sets ILLEGAL_OP from ``illegal_valid``, so both bits meet a clear at the
same edges.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Register
     - Clock
     - Holds
   * - ``u_load_list.backpressure``
     - ``clk``
     - The event of the last edge
   * - ``u_regs.error_backpressure``
     - ``clk``
     - ERROR_STATUS bit 8
   * - ``u_regs.error_backpressure_thread[2:0]``
     - ``clk``
     - ERROR_STATUS bits 11:9
   * - ``u_regs.write_backpressure_bit``
     - ``axi_clk``
     - ``s_axi_wdata[8]`` AND ``s_axi_wstrb[1]`` of write data that waits
       for its address
   * - ``u_regs.clear_backpressure``
     - ``axi_clk``
     - The clear of bit 8 for the next core cycle
   * - ``u_regs.s_axi_rdata[11:8]``
     - ``axi_clk``
     - Read data, tied low in the base

A write to ERROR_STATUS clears bit 8 when its data bit 8 and strobe 1 are
both high, whatever strobe 0 is, and clears bit 0 only under strobe 0 as in
the base. The clear of bit 8 is registered at the completing bus edge and
acts in the first core cycle of the bus cycle, as the clear of ILLEGAL_OP
does.

On the base database the change adds 11 scan flops (``SDFHx1``), 82 LVT
gates and port buffers and 7 delay cells, removes the four tie cells of
``s_axi_rdata[11:8]``, and moves or resizes no base cell. The registers are
placed beside their base neighbours (``load_write``, ``error_illegal``,
``error_thread``, ``write_strobe``, ``clear_error`` and
``s_axi_rdata[3:0]``), and the five core-clock registers join ungated
``clk`` leaves. In shift every input counts from the core clock's mean
arrival, so the bus inputs reach the new bus registers through so few gates
that they miss hold by up to 19 ps at FF. Each of those D inputs therefore
has an ``HB4xp67`` in front of it, and the event register an ``HB2xp67`` for
the 2 ps that ``load_valid`` misses in ``func``.

Revision eco12, both changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

eco12 has the writeback priority of eco1 and the back-pressure flag of eco2.
It starts from eco2's routed final database with its parasitics
(``build/eco2/views/jelep_fpu.spef``). Its RTL is eco2's patched copy with
eco1's RTL patch on top. Its bench is eco2's patched bench with a bench
patch of eco12's own (``eco/eco12/tb.patch``), because eco1's and eco2's
bench patches rewrite the same lines, and it adds the run
``priority_backpressure`` to the base's run list. Every patch is applied
with no fuzz. The change is eco1's script as it stands, which names its
outputs after the revision (``build/eco12/eco12.odb``).

The behaviour of the two changes together is given in the Interface
document, section Revision eco12, both changes. Neither change is altered to
fit the other, and they share no register. They meet only through the
writeback queues, where a result that loses its bank to a needed result can
keep its queue full for one more cycle and so set LOAD_BACKPRESSURE.

On eco2's database, eco1's script leaves eco2's cells as they are.

* eco2's flag logic and the priority logic both read the registered thread
  of the load return, ``u_load_list.load_write_thread``. The new cells join
  each register's own output net, ahead of any buffer, beside eco2's loads.
  eco2's loads on those outputs and its taps behind the load port's buffers
  are neither moved nor reconnected. The script logs the number of loads on
  each of the three bits before the change.
* Legalization locks every cell of the start that the change neither adds
  nor upsizes, eco2's cells included.
* Because both changes load ``load_write_thread``, the script reports the
  setup slack at SS from those registers to the bank arbiters' priority
  registers on its own (``load_write_thread_to_priority_setup_slack_ss_ps``),
  beside the loop and head-gate enable slack that it reports for eco1.
* The script counts its added, moved and resized cells against its start,
  which for eco12 is eco2's final database.

eco12's sign-off compares its final database with the base's final
database, which is the netlist freeze, and not with eco2's. It keeps the
base's ports, pins, pin order, outline, clock tree and placement, with the
exceptions of both steps: eco2's new registers on existing clock leaves,
the four tie cells of ERROR_STATUS bits 11:8 that give way to the new
read-data registers, the head-gate enable driver that eco1's change
upsizes (``_83867_``), and the cells that the timing fixes resized and
legalization shifted to fit. Two goals cover both steps together.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Goal, eco12 against the base's final database
     - Bound
   * - Added and moved standard cells of both steps, as a share of the
       base's standard cells
     - at most 3%
   * - Moved cells that were not resized
     - 0

Checked against eco2 alone, two steps could each pass the 3% bound while
the delivered database differs from the base by more (Design review,
finding R17). The step report (``eco/step_report.tcl``) gives this step's
share against eco2's final database (``build/checks/step_eco12.rpt``)
beside the count of both steps against the base
(``build/checks/step_eco12_from_base.rpt``). The grid and macro check
compares eco12's power grid, supply pins and macros with the base's, and
``make signoff`` also runs the check's fault target on eco12.

The figures of eco12's change, routing, timing fix and sign-off come from
the release-1.1 run and are given in the run record "Release 1.1 run,
signoff-7".

Verification
------------

A Python reference model computes every result with exact rational arithmetic
for the FMA, divide and square root, and with the RISC-V conventions of the
Interface document. It writes operation streams and expected results into
``tests/cases/``. The self-checking SystemVerilog testbench is written from
the Interface document by an engineer other than the RTL's author. It drives
the ports with random gaps and back-pressure, and checks every store,
integer result and flag register in order for each thread. Its sustained
workload measures the throughput figures and gives the activity for power.
The bench runs that cover each review finding are listed in the Design review
document.

Sign-off is the machine's ``signoff`` command, configured for this block in
``signoff/`` with one variant for each revision (base, eco1, eco2 and
eco12). It runs the testbench on the RTL and the netlists, equivalence,
timing, the layout checks and IR drop. The project's own short scripts cover
the scan shift simulation through every chain, a four-state simulation in
which no control output is unknown after reset, and the targets that the
command does not measure (SLVT share, outline, keep-out, pin sides, macro
orientation and routing layers).
