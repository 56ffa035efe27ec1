Interface
=========

Jelep-FPU (top module ``jelep_fpu``) executes the floating-point and divide
operations of an eight-thread core. It takes decoded operations with a thread
tag, keeps them in a queue for each thread and issues one operation per cycle,
in order within each thread. Floating-point results go to the block's own
register file, store data goes back to the core, and integer divide results go
to the integer core. A 32-bit AXI4-Lite slave holds the thread enables, the
sticky exception flags and the error status.

This document describes what you can see at the ports and registers. You
can verify the block from it alone.

Clocks and transfers
--------------------

Every port except ``s_axi_*`` is sampled and driven at the rising edge of
``clk`` (1.111 ns). The register bus runs on ``axi_clk``, which is ``clk``
gated inside the block by ``axi_clk_en``. A register-bus edge is a ``clk``
edge that follows a core cycle in which ``axi_clk_en`` was high. The core
drives ``axi_clk_en`` high in every other cycle, so ``axi_clk`` has a period
of 2.222 ns and is synchronous to ``clk``. A testbench drives ``axi_clk_en``
the same way, and drives and samples the ``s_axi_*`` ports at register-bus
edges only.

A transfer on a valid/ready port happens at an edge where both valid and ready
are high. On the op port the ready is the bit of ``op_ready`` selected by
``op_thread``, and on the load port the bit of ``load_ready`` selected by
``load_thread``. The outputs that go with a valid (``store_thread``,
``store_data``, ``idiv_thread``, ``idiv_rd``, ``idiv_data``) are defined only
while it is high.

The budget in the port tables is counted from the mean clock arrival at the
block's registers. For an input it is the latest arrival after the edge that
launched it, and the earliest arrival is the edge itself. For an output it is
the part of the cycle that the receiver uses, so the output settles within
the period less the budget and the clock uncertainty. In the ``shift`` mode
``clk`` runs at 10 ns, ``scan_en`` is high while the chains shift, and every
port, ``scan_en`` among them, has the scan budget of 3,000 ps. Scan shift
leaves every register undefined, so assert both resets before functional
use. In the ``func`` mode ``scan_en`` is held low.

Ports
-----

Decoded operations, west edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ps)
     - Meaning
   * - ``op_valid``
     - in
     - 1
     - clk
     - 500
     - An operation is offered
   * - ``op_thread``
     - in
     - 3
     - clk
     - 500
     - Thread of the operation
   * - ``op_code``
     - in
     - 4
     - clk
     - 500
     - Operation, see `Operations`_
   * - ``op_fmt``
     - in
     - 1
     - clk
     - 500
     - 1 for FP64, 0 for FP32
   * - ``op_rm``
     - in
     - 3
     - clk
     - 500
     - Rounding mode
   * - ``op_rd``, ``op_rs1``, ``op_rs2``, ``op_rs3``
     - in
     - 5 each
     - clk
     - 500
     - Destination and source register numbers
   * - ``op_int_a``, ``op_int_b``
     - in
     - 64 each
     - clk
     - 500
     - Dividend and divisor of an integer divide
   * - ``op_ready``
     - out
     - 8
     - clk
     - 500
     - One bit a thread, registered. Bit t is high when thread t can take an
       operation of any code

Integer divide results, west edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ps)
     - Meaning
   * - ``idiv_valid``
     - out
     - 1
     - clk
     - 445
     - One-cycle pulse for each result, with no back-pressure. It also
       releases the integer core's scoreboard entry of ``idiv_rd``
   * - ``idiv_thread``
     - out
     - 3
     - clk
     - 445
     - Thread of the divide
   * - ``idiv_rd``
     - out
     - 5
     - clk
     - 445
     - The divide's ``op_rd``
   * - ``idiv_data``
     - out
     - 64
     - clk
     - 445
     - Quotient or remainder

Load return, north edge
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ps)
     - Meaning
   * - ``load_valid``
     - in
     - 1
     - clk
     - 610
     - Load data is offered
   * - ``load_thread``
     - in
     - 3
     - clk
     - 610
     - Thread of the load
   * - ``load_data``
     - in
     - 64
     - clk
     - 610
     - Data, written unchanged to the destination of the thread's oldest
       issued load without data
   * - ``load_ready``
     - out
     - 8
     - clk
     - 610
     - One bit a thread, registered. Bit t is high while thread t has an
       issued load without data and a free writeback entry

You may change or withdraw a load offer at any edge, as on the op port.

Store data, north edge
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ps)
     - Meaning
   * - ``store_valid``
     - out
     - 1
     - clk
     - 555
     - Store data is offered
   * - ``store_thread``
     - out
     - 3
     - clk
     - 555
     - Thread of the store
   * - ``store_data``
     - out
     - 64
     - clk
     - 555
     - The 64-bit value of register ``rs2``, unchanged
   * - ``store_ready``
     - in
     - 1
     - clk
     - 555
     - The core can take store data

Register bus, south edge
~~~~~~~~~~~~~~~~~~~~~~~~

Addresses are byte addresses and data is 32 bits.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ps)
     - Meaning
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - axi_clk
     - 890
     - Write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - axi_clk
     - 890
     - Write data and byte strobes
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - axi_clk
     - 890
     - Write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 12
     - axi_clk
     - 890
     - Read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - axi_clk
     - 890
     - Read data and response

Clocks, resets and test, south edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget (ps)
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - 
     - Core clock, 1.111 ns
   * - ``rst_n``
     - in
     - 1
     - none
     - asynchronous
     - Core reset, active low, asserted asynchronously
   * - ``axi_rst_n``
     - in
     - 1
     - none
     - asynchronous
     - Register-bus reset, active low, asserted asynchronously
   * - ``axi_clk_en``
     - in
     - 1
     - clk
     - 300
     - High in the core cycle before each register-bus edge
   * - ``scan_en``
     - in
     - 1
     - clk
     - 3,000 in ``shift``
     - Scan shift enable, held low in functional operation
   * - ``scan_in``
     - in
     - 16
     - clk
     - 3,000 in ``shift``
     - Scan chain inputs, held low in functional operation
   * - ``scan_out``
     - out
     - 16
     - clk
     - 3,000 in ``shift``
     - Scan chain outputs. They are tied low in the RTL and connected when
       the chains are stitched in the layout

Operations
----------

An operation is taken at an edge where ``op_valid`` and
``op_ready[op_thread]`` are high. Bit t of ``op_ready`` is high when thread
t's queue has a free entry and its integer operand slot is empty, so you may
offer an operation of any code to a thread whose bit is high. Each queue
holds four operations. The slot is filled by an accepted DIV, DIVU, REM or
REMU and emptied one cycle after that operation issues. While it is full,
``op_ready[t]`` is low for every code, because a registered ready cannot
depend on the code offered. You may change or withdraw an offer at any edge.

.. list-table::
   :header-rows: 1
   :widths: 7 11 24 20 18 10 10

   * - Code
     - Name
     - Result
     - Sources
     - Destination
     - Unit
     - Flags
   * - 0
     - FMADD
     - rs1 × rs2 + rs3
     - rs1, rs2, rs3
     - rd
     - FMA
     - yes
   * - 1
     - FMSUB
     - rs1 × rs2 − rs3
     - rs1, rs2, rs3
     - rd
     - FMA
     - yes
   * - 2
     - FNMSUB
     - −(rs1 × rs2) + rs3
     - rs1, rs2, rs3
     - rd
     - FMA
     - yes
   * - 3
     - FNMADD
     - −(rs1 × rs2) − rs3
     - rs1, rs2, rs3
     - rd
     - FMA
     - yes
   * - 4
     - FADD
     - rs1 + rs2
     - rs1, rs2
     - rd
     - FMA
     - yes
   * - 5
     - FSUB
     - rs1 − rs2
     - rs1, rs2
     - rd
     - FMA
     - yes
   * - 6
     - FMUL
     - rs1 × rs2
     - rs1, rs2
     - rd
     - FMA
     - yes
   * - 7
     - FDIV
     - rs1 / rs2
     - rs1, rs2
     - rd
     - divider
     - yes
   * - 8
     - FSQRT
     - √rs1
     - rs1
     - rd
     - divider
     - yes
   * - 9
     - DIV
     - ``op_int_a`` / ``op_int_b``, signed quotient
     - ``op_int_a``, ``op_int_b``
     - ``idiv_*``
     - divider
     - no
   * - 10
     - DIVU
     - unsigned quotient
     - ``op_int_a``, ``op_int_b``
     - ``idiv_*``
     - divider
     - no
   * - 11
     - REM
     - signed remainder
     - ``op_int_a``, ``op_int_b``
     - ``idiv_*``
     - divider
     - no
   * - 12
     - REMU
     - unsigned remainder
     - ``op_int_a``, ``op_int_b``
     - ``idiv_*``
     - divider
     - no
   * - 13
     - FLOAD
     - next load return of the thread
     - none
     - rd
     - load
     - no
   * - 14
     - FSTORE
     - register rs2 on ``store_data``
     - rs2
     - ``store_*``
     - store
     - no
   * - 15
     - illegal
     - none
     - none
     - none
     - none
     - no

``op_fmt`` and ``op_rm`` apply to codes 0 to 8. ``op_rm`` selects the rounding
mode as follows.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``op_rm``
     - Rounding mode
   * - 0
     - RNE, to nearest with ties to even
   * - 1
     - RTZ, toward zero
   * - 2
     - RDN, toward negative infinity
   * - 3
     - RUP, toward positive infinity
   * - 4
     - RMM, to nearest with ties away from zero
   * - 5 to 7
     - illegal for codes 0 to 8

A field that an operation does not use is ignored and creates no dependence.
An integer divide writes no FP register. ``idiv_thread`` is its
``op_thread`` and ``idiv_rd`` its ``op_rd``.

An illegal operation is code 15, or ``op_rm`` 5 to 7 with a code from 0 to 8.
It is taken like any other operation, then dropped at the op port. It writes
nothing, sets no flag and holds up nothing, and it is recorded in
ERROR_STATUS in the core cycle after the edge that took it. This holds for a
thread whose THREAD_ENABLE bit is low as well.

Arithmetic conventions
----------------------

Floating-point operations follow IEEE 754-2008 in FP64 and FP32, with
subnormal inputs and results handled in hardware, and with the choices of the
RISC-V F and D extensions listed here.

* An FP32 value is held NaN-boxed in a 64-bit register, with bits 63:32 all
  ones. Every FP32 result is written boxed. An FP32 operand whose bits 63:32
  are not all ones is read as the canonical NaN.
* Every NaN result is the canonical NaN. No NaN payload is propagated.
* Tininess is detected after rounding.
* A fused multiply-add of infinity times zero raises NV and returns the
  canonical NaN, even when the addend is a quiet NaN.
* FLOAD writes ``load_data`` unchanged and FSTORE sends the register
  unchanged, whatever ``op_fmt`` is.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Canonical NaN
     - Register value
     - Format value
   * - FP64
     - 0x7FF8000000000000
     - 0x7FF8000000000000
   * - FP32
     - 0xFFFFFFFF7FC00000
     - 0x7FC00000

The flags of an FP result are {NV, DZ, OF, UF, NX}, bit 4 down to bit 0. They
are ORed into the FLAGS register of the result's thread in the core cycle in
which the result is written to the register file. FLOAD, FSTORE and integer
divides set no flags.

Integer divides follow the RISC-V M extension on 64 bits. The quotient is
rounded toward zero and a remainder has the sign of the dividend. The special
cases are these.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Case
     - DIV
     - DIVU
     - REM
     - REMU
   * - Divisor 0
     - all ones
     - all ones
     - dividend
     - dividend
   * - −2\ :sup:`63` / −1
     - −2\ :sup:`63`
     - normal
     - 0
     - normal

Order of results
----------------

Operations of one thread issue in the order in which they were taken. An
operation issues only when its sources and its destination are not busy, so
every read follows the write of its producer and two writes to one register
land in issue order. Results of one thread for different registers can reach
the register file out of order. At most one operation issues per cycle
across all threads.

* An FLOAD issues in order and marks its destination busy. Each load return
  of a thread is written to the destination of that thread's oldest issued
  load without data.
* Stores leave in issue order across all threads. Once ``store_valid`` is
  high it stays high, with ``store_thread`` and ``store_data`` unchanged,
  until the transfer.
* Integer divide results leave in issue order, one ``idiv_valid`` pulse each.
* Bit t of THREAD_ENABLE low stops thread t from issuing. The thread still
  takes operations until its queue is full, and its issued operations,
  loads included, complete.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register,
port or resource. Where the order is free, a testbench must accept either
order.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - An operation waits for a register that is written back in this cycle
     - The operation is woken by the writeback grant and can issue in the
       grant's cycle. It reads the new value.
   * - An issue sets the busy bit of a register whose writeback clears it in
       the same cycle (an accumulator chain such as FMADD f0, f1, f2, f0)
     - The bit stays set until the new operation's own writeback.
   * - Two results for one register-file bank in one cycle
     - One is written and the other waits, in round-robin order between the
       bank's two threads (2b and 2b+1). The thread that was not written at
       the bank's latest write goes first. After a core reset, with no write
       to the bank since, the even thread goes first.
   * - An FMA result and a divider result for one thread's writeback queue
       in one cycle
     - The FMA result enters the queue. The divider holds its result until a
       cycle in which the FMA does not write that thread's queue. Results
       for different threads do not wait.
   * - An FMA or divider result and a load return for one thread's
       writeback queue in one cycle
     - Both enter, the FMA or divider result ahead of the load return.
   * - A load return for a thread whose writeback queue is full
     - ``load_ready[t]`` is low, so the return waits until an entry frees.
   * - An FMA, FDIV or FSQRT issue and a load return that would take the
       last free writeback entry of a thread
     - The issue waits. An FMA, FDIV or FSQRT of thread t issues only with at
       least 1 + ``load_ready[t]`` free entries.
   * - Two threads whose heads need the divider, or the store port
     - The thread that holds the unit's turn, or the only thread that wants
       the unit, may issue to it. The turn passes round-robin to the next
       thread that wants the unit once its holder has used it or no longer
       wants it, so none is starved. A thread wants a unit while its head
       needs the unit and could issue to it but for the turn, so a thread
       whose head waits never holds up the others. A head that a writeback
       grant wakes counts at once when the turn passes, and as the only
       thread that wants the unit from the next cycle. A busy divider, or a
       store FIFO with no credit, holds every thread alike and leaves the
       turn where it is. A thread whose THREAD_ENABLE bit is low never wants
       a unit.
   * - A flag set and a write of 1 to clear it
     - See `Write timing`_. No flag is lost.
   * - An illegal operation recorded in the core cycle in which a write of 1
       to ILLEGAL_OP acts
     - The set wins. Bit 0 reads 1 and bits 3:1 hold the new thread.
   * - A read and a write of one register at one register-bus edge
     - The read returns the value before the write.
   * - Write address and write data
     - The order is free. AW and W can be taken at one edge or at different
       edges, in either order.
   * - A write to THREAD_ENABLE and an issue of the thread
     - Issue follows the new value from the fourth ``clk`` edge after the
       completing bus edge at the latest. Earlier issues complete.
   * - Stores of different threads, integer results of different threads
     - Each leaves in issue order. Stores and integer results have no order
       between them.

Registers
---------

Registers are 32 bits wide. Bits 1:0 of an address are ignored. A read of an
unmapped address returns SLVERR with data 0, and a write to one returns SLVERR
and changes nothing. Every mapped access returns OKAY. Writes to read-only
bits are ignored, and reserved bits read 0. Every writable bit is in byte 0,
so only ``s_axi_wstrb[0]`` matters. A write with ``s_axi_wstrb[0]`` low
changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 10 22 30

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - 31:0
     - RO
     - 0x4A465055
     - Block identifier
   * - 0x004
     - THREAD_ENABLE
     - 7:0
     - RW
     - 0xFF on ``axi_rst_n``
     - Bit t enables issue of thread t
   * - 0x008
     - ERROR_STATUS
     - 0
     - W1C
     - 0 on ``rst_n``
     - ILLEGAL_OP, set by an illegal operation
   * - 
     - 
     - 3:1
     - RO
     - 0 on ``rst_n``
     - Thread of the first illegal operation since bit 0 was clear, cleared
       with bit 0
   * - 
     - 
     - 11:8
     - RO
     - 0
     - Reserved, read 0
   * - 0x020 + 4t
     - FLAGS t (t = 0 to 7)
     - 4:0
     - W1C
     - 0 on ``rst_n``
     - {NV, DZ, OF, UF, NX} of thread t, sticky

THREAD_ENABLE lives in the register-bus domain. ERROR_STATUS and FLAGS live in
the core domain because core events set them.

Bus transactions
~~~~~~~~~~~~~~~~

The slave holds one write and one read at a time, and the two proceed
independently. ``s_axi_awready`` is low while a write address is held or a B
response is owed, and ``s_axi_wready`` while write data is held or a B
response is owed. ``s_axi_arready`` is low while an R response is owed. Each
of the three is high at every other register-bus edge outside reset. A
write completes at the edge at which the second of AW and W is taken, and
``s_axi_bvalid`` rises just after that edge. ``s_axi_rvalid`` rises just
after the edge at which AR is taken, and the read returns the value that the
register held before that edge.

Write timing
~~~~~~~~~~~~

Let E be the register-bus edge at which a write completes. A write to a
core-domain register acts in exactly one core cycle, the one that begins at
E, so the register changes at the next ``clk`` edge (E+1). A read whose AR
is taken at the next register-bus edge or later sees the write, in
THREAD_ENABLE as in the core-domain registers.

A flag or ILLEGAL_OP set that lands at E+1, in the same cycle as the clear,
wins over the clear. A set that lands at E+2 or later comes after the clear.
In both cases the bit reads 1. A set that landed at E or earlier is cleared.
No set is lost, because the bus write never acts in the second core cycle of
its register-bus cycle.

Resets
------

Both reset pins are asynchronous. Each is sampled by a two-stage
synchronizer, so a reset takes effect at a clock edge both when the pin falls
and when it rises, and the logic that keeps running never sees a reset change
between edges. Every output changes only just after a rising edge of its
clock: the ``s_axi_`` outputs after an ``axi_clk`` edge, all others after a
``clk`` edge. While the logic behind a port is in reset the port takes
nothing.

In the bounds below, edge 1 is the first rising edge of the named clock at
which the pin has its new level. A pin that changes within the setup window
of that edge can make the count start one edge later.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - What happens, by edge
   * - ``rst_n`` falls
     - ``op_ready``, ``load_ready``, ``store_valid`` and ``idiv_valid`` fall
       at ``clk`` edge 4, and the core registers take their reset values at
       edge 5. ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` fall
       at the first ``axi_clk`` edge from ``clk`` edge 3 on, so the last bus
       transfer is made before the core registers reset.
   * - ``axi_rst_n`` falls
     - Every ``s_axi_`` ready and valid output falls at ``axi_clk`` edge 2,
       and the bus state and THREAD_ENABLE take their reset values at
       ``axi_clk`` edge 3. The core sees THREAD_ENABLE change at that edge
       like any register write.

An operation or load return taken at ``clk`` edges 1 to 4 after ``rst_n``
falls is lost with the rest of the work in flight. Whether an illegal
operation taken at those edges shows in ERROR_STATUS before it resets is
free. Store data and integer results presented at those edges are ordinary
transfers.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - What is reset
     - What is kept
   * - ``rst_n`` alone
     - Queues, integer operand slots, scoreboards, pipelines, the divider,
       pending loads, writeback queues, the store FIFO, FLAGS and
       ERROR_STATUS. Operations, loads and stores in flight are lost.
       Register contents become undefined.
     - THREAD_ENABLE, the bus state. A write address or write data already
       taken stays held, and a read or write response already owed is given
       as usual during the reset
   * - ``axi_rst_n`` alone
     - The bus state machine and THREAD_ENABLE. Owed responses are dropped,
       and a write with only AW or only W taken is dropped. A write with both
       taken before the reset still acts on the core-domain registers
     - The core keeps running, with FLAGS and ERROR_STATUS

A reset in mid-traffic has these further effects.

* After a core reset alone, ``op_ready``, ``load_ready``, ``store_valid`` and
  ``idiv_valid`` are low from ``clk`` edge 4. The integer core gets no
  ``idiv_valid`` for a divide lost in the reset and must release those
  scoreboard entries itself.
* During a core reset alone, a held write address waits with
  ``s_axi_wready`` low, and the write completes after the bus readies rise
  again. A write to a core-domain register that completed before the bus
  readies fell but acts while the core is in reset is lost.
* During a bus reset alone, the bus still makes transfers up to
  ``axi_clk`` edge 2. A write that completed at edge 2 or earlier still acts
  on a core-domain register in the core cycle after its edge. A response
  that is not taken by edge 2 is dropped, and so is the response to a
  transfer made at edge 2.
* After a core reset, a thread's registers hold no defined value until they
  are written. Write a register (FLOAD) before you read it.

The first access after a reset is taken when its ready rises. Each bound
in the table is the first edge at which that access can be taken.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Bound
   * - ``rst_n`` rises
     - The core registers leave reset at ``clk`` edge 5, and ``op_ready``
       rises there for every thread, so the first operation is taken at edge
       6. ``load_ready`` rises no earlier than edge 5, and only for a thread
       with an issued load.
   * - ``axi_rst_n`` rises, core out of reset
     - ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` stay low
       through the second ``axi_clk`` edge after ``axi_rst_n`` rises and
       rise just after it, so the first transfer can be made at the third
       edge.
   * - ``rst_n`` rises, bus out of reset
     - The same bus readies stay low through the second ``axi_clk`` edge
       after ``rst_n`` rises and rise just after it, so the first transfer
       can be made at the third edge.

ECO revisions
-------------

Three revisions of the block differ from the base at the ports and registers
described here. eco1 and eco2 are each built on their own from the base, so
each has one of the changes. eco12, the next stepping, has both. Everything
not named below is the same as in the base.

Revision eco1, writeback priority
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When two results for one register-file bank meet in one cycle, the result
that its thread's oldest waiting operation reads goes first. The waiting
operation is the head of the thread's op queue in that cycle, and it reads
the result when one of its sources (``op_rs1``, ``op_rs2``, ``op_rs3``, as
the code uses them) is the result's destination register. Where both results
are read in that way, or neither is, the base's round-robin order between the
two threads holds, and a write under this rule counts as the bank's latest
write for that order as well.

Revision eco2, back-pressure flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ERROR_STATUS gains two fields in the bits that the base reserves.

.. list-table::
   :header-rows: 1
   :widths: 10 10 20 60

   * - Bits
     - Access
     - Reset
     - Meaning
   * - 8
     - W1C
     - 0 on ``rst_n``
     - LOAD_BACKPRESSURE, set in the core cycle after a clock edge at which
       ``load_valid`` is high and thread ``load_thread`` has an issued load
       without data but no free writeback entry for it, so that
       ``load_ready[load_thread]`` is low
   * - 11:9
     - RO
     - 0 on ``rst_n``
     - Thread of the first such return since bit 8 was clear, cleared with
       bit 8

Bit 8 is cleared by a write of 1 with ``s_axi_wstrb[1]`` high, and follows
the rule of `Write timing`_ like ILLEGAL_OP: a set in the core cycle in which
the clear acts wins, so bit 8 reads 1 and bits 11:9 hold the new thread. While
bit 8 is set, later back-pressure of any thread leaves bits 11:9 unchanged.
Bits 0 to 3 and bits 8 to 11 are independent, and a write clears only the
fields whose bit is written with 1.

A core reset alone clears bits 11:8 at the edge at which the core registers
take their reset values, and no back-pressure is recorded while the core is in
reset. A bus reset alone leaves them unchanged. The first access after either
reset ends behaves as in the base.

Revision eco12, both changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

eco12 has the writeback priority of eco1 and the back-pressure flag of eco2,
each exactly as described above. Neither rule is altered to fit the other,
and they share no state. The priority decides which of a bank's two results
is written first, and the flag records a load return that finds its thread's
writeback queue full.

The two rules meet through the queues. A result that loses its bank to a
needed result stays at the head of its thread's writeback queue one cycle
longer than under round-robin, so that queue can be full in a cycle in
which it would have a free entry in eco2. ``load_ready`` of that thread is
then low, and a load return offered to the thread in that cycle sets
LOAD_BACKPRESSURE and, if bit 8 was clear, records that thread in bits
11:9. The condition of bit 8 is the one given for eco2 and is judged at the
edge at which the return is offered, so the grant made in the same cycle
decides only the next cycle's ``load_ready``. Where several threads meet a
full queue, bits 11:9 keep the first, and a return in the same cycle as a
bank's decision is recorded with the thread that it was offered to.

The order of one bank's writes is the one given for eco1 in every cycle,
whatever the fill of the queues, and the register map and its access rules
are those of eco2. The latencies of the Performance section are as in eco1.

Performance
-----------

These figures are measured at the op port with the queues kept full.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Independent FMAs, eight threads issuing
     - at least 7 per 8 cycles (875 per 1,000 cycles)
   * - Issue interval of one thread's dependent FMAs, the other seven threads
       issuing independent FMAs and load returns contending for its bank
     - at most 11 cycles
   * - FMA latency from issue to a dependent issue
     - 8 cycles
   * - FDIV or FSQRT latency from issue to a dependent issue, FP64, normal
       operands
     - 35 cycles
   * - Divider
     - one operation in flight, latencies as in the Specification, section
       Divider

A thread whose head waited on the scoreboard is woken by the grant of its
register and picked ahead of the others until it issues. Whenever a woken
thread is picked, the ordinary thread passed over in its place is promoted to
the same priority, so no thread starves. This keeps the dependent interval
within its bound while the other threads issue.
