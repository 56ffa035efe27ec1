Integration
===========

Jelep-FPU is placed once in every core, 64 times on the die. It is a flat,
hard block with its own power straps up to M7, and it leaves M8 and M9 to the
core's grid. You connect it to the core's decode, load and store paths, the
integer core's scoreboard, the core's register bus, the clock controller and
the scan network. The ports and their behavior are given in the Interface
document, and the targets and floorplan in the Specification.

Clocks
------

``clk`` is the block's only clock port. Inside, ``axi_clk`` is made from it by
a clock gate enabled by ``axi_clk_en``, so ``axi_clk`` is one branch of the
block's own tree and stays synchronous to ``clk``.

* Drive ``axi_clk_en`` from the core's clock controller, high in the core
  cycle before each register-bus edge and low in the other. It must toggle in
  this way whenever the register bus is used, reset included.
* Clock the AXI4-Lite master with the core's 450 MHz divided clock in the
  same phase. Its rising edges are the ``clk`` edges that follow a cycle with
  ``axi_clk_en`` high, and the ``s_axi_*`` budgets count from those edges.
* In the ``shift`` mode run ``clk`` at 10 ns with ``scan_en`` high. In
  functional operation hold ``scan_en`` and ``scan_in`` low.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the register-bus domain.
You can assert either one alone, asynchronously and at any time. Each pin
drives only a two-stage synchronizer, which synchronizes both its fall and
its rise, so the block enters and leaves reset at clock edges. ``rst_n`` is
synchronized on ``clk`` and ``axi_rst_n`` on ``axi_clk``. The ports close
four core cycles after ``rst_n`` is first sampled low, and two bus cycles
after ``axi_rst_n`` is. All flops behind the synchronizers reset
synchronously, so keep ``clk`` running and ``axi_clk_en`` toggling while a
reset is asserted and released, and hold each pin low for at least two
register-bus cycles. After a core reset the bus readies rise only at a register-bus edge.

A core reset alone drops all work in flight, and the core must drop its side
of it at the same time.

* The integer core gets no ``idiv_valid`` for a divide lost in the reset, so
  it must release the scoreboard entries it holds for the block's divides.
* The load path must drop load data for FLOADs issued before the reset.
  ``load_ready`` stays low until a new FLOAD has issued.
* Stores that were in the block's store FIFO are lost.
* The FP register contents become undefined. Software writes a register
  before it reads it.

A core reset alone leaves a register-bus transfer in place. A write address
or write data already taken stays held and the write completes after the
reset, and an owed B or R response is still given.

Port timing
-----------

The budgets in the port tables of the Interface document count from the mean
clock arrival at the block's registers. Every port is assumed to be driven by
a ``BUFx4_ASAP7_75t_L`` and loaded with 10 fF. What is left inside the block is
the period less the budget and the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Interface
     - Edge
     - Left inside the block (ps)
   * - Decoded ops, ``op_ready``
     - west
     - 1,111 - 500 - 30 = 581
   * - Integer divide results
     - west
     - 1,111 - 445 - 30 = 636
   * - Load return, ``load_ready``
     - north
     - 1,111 - 610 - 30 = 471
   * - Store data, ``store_ready``
     - north
     - 1,111 - 555 - 30 = 526
   * - Register bus
     - south
     - 2,222 - 890 - 30 = 1,302
   * - ``axi_clk_en``
     - south
     - 1,111 - 300 - 30 = 781, less the clock gate's setup

The load return is the tightest interface. The Liberty view that is handed
over gives the port timing at the pins, with the block's clock insertion
delay, so you time the boundary with that view rather than with the budgets.

Pins and keep-out
-----------------

Decoded ops and integer results are on the west edge, load return and store
data on the north edge, and the register bus, clock, resets and scan on the
south edge. No pins are on the east edge. The counts and layers of each edge
are in the Specification (Floorplan, Pins), and the order is in the LEF.

The square at the northeast corner, 39 um a side, is kept free for the
core's droop and thermal monitor. The block has no cells, no power straps and
no M1 to M7 wires in it, so you can place the monitor there and route it on
M1 to M7.

Supply pins and M8 straps
-------------------------

The supply pins are the block's M7 straps, VDD and VSS, which run north to
south over the whole block. The block has nothing on M8 or M9. The block's
grid assumes that your M8 straps run east to west every 10.8 um, alternating
VDD and VSS, with a via at every crossing of an M8 strap and an M7 strap of
the same net. The IR-drop analysis feeds each rail at exactly those crossings,
so a different M8 pitch or missing vias void its result. The M7 strap
positions are in the LEF.

IR-drop share
-------------

The drop inside the block and the drop in your grid down to the block's M7
pins add. The block holds its share to 2.5% of the supply per rail (17.5 mV
at 0.7 V), measured from the M7 pins, and your grid must deliver the supply
to those pins within the rest of the chip's budget. The block's analysis
counts each macro at about 4.8 mW, from the macro's typical-only Liberty,
against the 1.5 mW of the requirement. The block's share is therefore an
estimate on the safe side.

In the early analysis on the placed block each macro was counted at 4.98 mW,
the power that timing analysis takes from the macro's Liberty at 900 MHz and
0.7 V. Of this, 4.84 mW is the clock-pin energy of both clocks and the rest is
data-pin energy and leakage. The 16 macros draw 79.6 mW of the block's
98.6 mW, with the standard cells at a vectorless activity of 0.2 toggles a
cycle. Each rail is fed where an M8 strap of its net crosses one of its M7
straps, which gives 198 VDD and 209 VSS feed points on the M7 straps, which alternate every 2.7 um. The first M8 strap is
VSS, centered 4.86 um above the block's south edge, and the straps follow
every 10.8 um up to 123.66 um, alternating VDD and VSS. If your M8 straps lie
elsewhere in the block's frame, the feed points must be derived again from
your positions.
On the placed block (run place-4) the estimate is 10.1 mV on VDD and 9.8 mV
on VSS, 1.44% and 1.40% of 0.7 V, both at register-file macros. This is an
estimate: the macro power rests on the typical-only Liberty, the standard
cells on a vectorless activity, and the wires of signal routing are not in
it yet.

Views handed over
-----------------

Each of the three revisions (``base``, ``eco1`` and ``eco2``) is handed over
with its own set of views, built by the repository's Makefile.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - View
     - Contents
   * - GDS
     - Full layout, standard cells and macros merged
   * - LEF
     - Outline, signal pins on M4 and M5, supply pins on M7, obstructions on
       M1 to M7 outside the keep-out
   * - Liberty
     - Port timing and power at SS and FF. The register-file paths rest on
       the macro's typical-only view, so their figures are estimates
   * - Netlist
     - Verilog of the routed design, scan stitched
   * - SPEF
     - Extracted parasitics of the routed design
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes

Each revision also comes with its equivalence proof against its RTL.
