Integration
===========

Jelep-FPU is placed once in every core, 64 times on the die. It is a flat
hard block of 198.396 x 132.300 um with its own power straps up to M7, and it
leaves M8 and M9 to the core's grid. You connect it to the core's decode,
load and store paths, the integer core's scoreboard, the register bus, the
clock controller and the scan network. The ports and their behavior are given
in the Interface document, and the targets and floorplan in the
Specification.

Release 1.0 hands over three revisions of the block: ``base``, ``eco1`` and
``eco2``. All three were built and signed off by one ``make signoff`` from a
clean checkout (run signoff-5). Every figure below comes from run signoff-3
(commit ad128b7), the first clean build of the base, whose sign-off figures
signoff-5 gave again unchanged. The ECO revisions are built on the base's
final database, and the README gives their sign-off figures beside the
base's. Their port timing was not
compared with the base's, so take each revision's own Liberty views. Each
ECO revision is made by a script
on the base's final database, so it keeps the base's ports, pin positions,
outline, power grid and clock tree. Its sign-off configuration holds the
ports, pins, pin order, outline, clock tree and base placement to the base's
database (the ``[frozen]`` table of ``signoff/eco1.toml`` and
``signoff/eco2.toml``). The pin map, clocks, resets, power hookup and keep-out
in this document therefore hold for all three revisions. The register
differences are given in the Interface document, section ECO revisions.

Release 1.1 adds ``eco12``, the next stepping, which carries both changes.
It is built on eco2's final database with eco1's change on top, and its
sign-off holds it to the base's final database in the same way
(``signoff/eco12.toml``). The grid and macro check also compares its power
grid, supply pins and macros with the base's. Its figures come from the
release-1.1 run and are given in the run record "Release 1.1 run,
signoff-7", so take them from there and not from the tables below, which
hold for the base.

ECO revision eco12
------------------

eco12 is the stepping that would ship once the writeback priority is
approved. Until then eco1 and eco2 stay released as in release 1.0, and
the repository still builds both of them. Use eco12's own views, because
its port timing and netlist differ from those of eco1 and eco2.

eco12 has the same ports as the other revisions. At the registers and in
the order of results it differs from eco1 and eco2 as follows, and the
Interface document, section Revision eco12, both changes, gives the rules.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Against
     - Same in eco12
     - Different in eco12
   * - eco2
     - Register map, ERROR_STATUS bits 11:8 (LOAD_BACKPRESSURE and its
       thread) and their clear under ``s_axi_wstrb[1]``
     - Order of one bank's two results, which follows the writeback
       priority of eco1
   * - eco1
     - Order of one bank's two results, and the latencies of the Interface
       document, section Performance
     - ERROR_STATUS bits 11:8, which read 0 in eco1, and the register bus
       reads ``s_axi_wdata[8]`` and ``s_axi_wstrb[1]``

Note that a result that loses its bank to a needed result can keep its
thread's writeback queue full for one more cycle than in eco2. For the same
traffic, ``load_ready`` can therefore be low in cycles in which it is high
in eco2, and LOAD_BACKPRESSURE can be set where eco2 would not set it. Do
not compare back-pressure events between the two steppings.

``make eco12`` needs eco2's final database and parasitics in
``build/eco2/``, so build eco2 first. ``make signoff`` builds eco12 after
eco2 has returned.

Pins
----

Signal pins are on the west, north and south edges, and none is on the east
edge. Every pin is 0.024 um wide. The positions below are pin centers in um
from the die's southwest corner, along y on the west edge and along x on the
north and south edges. Each bus runs from its highest bit to bit 0, north to
south on the west edge and west to east on the north and south edges. The
LEF gives the position of every pin.

The tables were generated on the final database of signoff-3 by
``PIN_MAP_DB=build/flow/final.odb openroad -no_init -no_splash -exit -threads 2
scripts/pin_map.tcl``, which writes them to ``build/pin_map.rst``.

.. list-table:: West edge, 241 pins
   :header-rows: 1
   :widths: 44 10 10 18 18

   * - Ports
     - Pins
     - Layer
     - From (um)
     - To (um)
   * - ``op_valid``, ``op_thread``, ``op_code``, ``op_fmt``, ``op_rm``
     - 12
     - M4
     - 96.88
     - 100.00
   * - ``op_rd``, ``op_rs1``, ``op_rs2``, ``op_rs3``
     - 20
     - M4
     - 91.26
     - 96.64
   * - ``op_int_a``
     - 64
     - M4
     - 73.21
     - 90.97
   * - ``op_int_b``
     - 64
     - M4
     - 55.16
     - 72.92
   * - ``op_ready``
     - 8
     - M4
     - 52.91
     - 54.88
   * - ``idiv_valid``, ``idiv_thread``, ``idiv_rd``
     - 9
     - M4
     - 50.36
     - 52.62
   * - ``idiv_data``
     - 64
     - M4
     - 32.32
     - 50.08

.. list-table:: North edge, 145 pins
   :header-rows: 1
   :widths: 44 10 10 18 18

   * - Ports
     - Pins
     - Layer
     - From (um)
     - To (um)
   * - ``load_valid``, ``load_thread``
     - 4
     - M5
     - 57.76
     - 58.62
   * - ``load_data``
     - 64
     - M5
     - 58.91
     - 77.00
   * - ``load_ready``
     - 8
     - M5
     - 77.29
     - 79.31
   * - ``store_ready``, ``store_valid``, ``store_thread``
     - 5
     - M5
     - 79.60
     - 80.75
   * - ``store_data``
     - 64
     - M5
     - 81.04
     - 99.13

.. list-table:: South edge, 143 pins
   :header-rows: 1
   :widths: 44 10 10 18 18

   * - Ports
     - Pins
     - Layer
     - From (um)
     - To (um)
   * - ``s_axi_aw*``
     - 14
     - M5
     - 57.80
     - 62.70
   * - ``s_axi_w*``
     - 38
     - M5
     - 63.08
     - 77.10
   * - ``s_axi_b*``
     - 4
     - M5
     - 77.48
     - 78.64
   * - ``clk``
     - 1
     - M5
     - 79.02
     - 79.02
   * - ``rst_n``, ``axi_rst_n``
     - 2
     - M5
     - 79.40
     - 79.74
   * - ``axi_clk_en``
     - 1
     - M5
     - 80.12
     - 80.12
   * - ``s_axi_ar*``
     - 14
     - M5
     - 80.51
     - 85.45
   * - ``s_axi_r*``
     - 36
     - M5
     - 85.84
     - 99.08
   * - ``scan_en``, ``scan_in``
     - 17
     - M5
     - 157.31
     - 176.46
   * - ``scan_out``
     - 16
     - M5
     - 177.66
     - 195.66

.. list-table:: Supply pins
   :header-rows: 1
   :widths: 16 12 12 20 20 20

   * - Net
     - Layer
     - Shapes
     - Width (um)
     - Centers, x (um)
     - Span, y (um)
   * - VDD
     - M7
     - 36
     - 0.544
     - 7.56 to 191.16
     - 2.15 to 130.15
   * - VSS
     - M7
     - 36
     - 0.544
     - 4.86 to 193.86
     - 2.15 to 130.15

The north and south pins lie between the macro banks, from x = 57.8 to
99.1 um. Only the scan ports lie east of bank 3, along the south edge below
the keep-out.

Clocks
------

``clk`` is the block's only clock port. Inside, ``axi_clk`` is made from it
by a clock gate enabled by ``axi_clk_en``. It is declared as
``create_generated_clock -edges {1 2 5}`` on the gate output, so it has half
the frequency of ``clk``, is one branch of the block's own tree and stays
synchronous to ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 1.111 ns
     - Port ``clk``, in the ``func`` mode
   * - ``axi_clk``
     - 2.222 ns
     - ``clk`` gated by ``axi_clk_en`` inside the block
   * - ``clk`` in ``shift``
     - 10 ns
     - Port ``clk`` with ``scan_en`` high

Drive ``axi_clk_en`` from the core's clock controller, high in the core cycle
before each register-bus edge and low in the other. It must toggle in this
way whenever the register bus is used and during every reset, because the
register-bus reset synchronizer runs on ``axi_clk``. Clock the AXI4-Lite
master with the core's 450 MHz divided clock in the same phase. Its rising
edges are the ``clk`` edges that follow a cycle with ``axi_clk_en`` high.
In functional operation hold ``scan_en`` and ``scan_in`` low.

Clock latency
~~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the block's
registers, not from the ``clk`` pin. Balance your tree so that the block's
``clk`` pin is reached earlier than your own registers by the block's mean
insertion delay. In a clock tree tool, give the ``clk`` pin of the block that
insertion delay as its pin latency. The figures below come from the clock
report that ``make signoff`` runs on the final database of signoff-3 with
extracted parasitics (``scripts/clock_report.tcl``, written to
``build/checks/clock_SS.rpt`` and ``clock_FF.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Insertion delay from the ``clk`` pin (ps)
     - SS
     - FF
   * - ``clk`` registers (6,132), mean
     - 302.4
     - 180.6
   * - ``clk`` registers, range
     - 279.9 to 332.6
     - 164.0 to 203.0
   * - ``axi_clk`` registers (55), mean
     - 313.1
     - 189.3
   * - Register-file macro clock pins
     - 163.4 to 186.8
     - 93.7 to 118.6

Sign-off reads the mean ``clk`` arrival as 302.3 ps at SS, 224.1 ps at TT
and 180.5 ps at FF. The registers behind the ports lie within 28.5 ps of the
mean at SS. The Liberty views carry the insertion delay inside their arcs, so
when you time the boundary with them the ``clk`` pin is the reference.

Port timing
~~~~~~~~~~~

The budgets of the Interface document count from the mean clock arrival. Every
port is assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and loaded with
10 fF. What is left inside the block is the period less the budget and the
30 ps setup uncertainty.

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

``axi_clk_en`` has an input delay of 300 ps from the mean ``clk`` arrival and
0 ps for hold. It reaches the enable of the ``axi_clk`` gate near the clock
root and the register that marks the first core cycle of each register-bus
cycle. Sign-off of signoff-3 gives it +524.9 ps of setup slack at SS and
+37.7 ps of hold slack at FF.

The op port has little margin beyond its budget. In release 1.1 its worst
path ran from ``op_code[1]`` to a clock-gate enable of thread 7's op queue
with +0.07 ps of slack in sign-off. In the repaired base of run signoff-11
no op-port path is among the five worst of the core clock at SS, the fifth
of which has +18.8 ps, and the block's worst path runs inside the divider
with +17.7 ps.
An op input that arrives later than 500 ps after the mean clock arrival can
fail timing. In signoff-3 the worst output was ``store_valid`` with +77.6 ps
at SS. The scan ports are timed at 3 ns in the ``shift`` mode.

Hold inside the block has little margin at FF: +5.3 ps in the repaired base
and +5.2 ps in its eco2 (signoff-11), and +5.0 ps in eco1 of release 1.1,
in the sign-off of the block alone. eco12's figure is
in the run record "Release 1.1 run, signoff-7". The Liberty views
time only the boundary. Time the core flat at FF as well, with the block's
netlist and SPEF, and check hold inside the block there, because the slew
that your tree gives the ``clk`` pin changes the delays of the block's own
tree.

Resets
------

``rst_n`` resets the core domain and ``axi_rst_n`` the register-bus domain.
Both are active low, and you can assert either one alone, asynchronously and
at any time. Each pin reaches only a two-stage synchronizer, which
synchronizes its fall as well as its rise, so the block enters and leaves
reset at clock edges and no output changes between edges. ``rst_n`` is
synchronized on ``clk`` and ``axi_rst_n`` on ``axi_clk``. All flops behind
the synchronizers reset synchronously. Keep ``clk`` running and
``axi_clk_en`` toggling while a reset is asserted and released, or the reset
is not seen.

The testbench holds ``rst_n`` low for at least five ``clk`` edges and
``axi_rst_n`` for at least four register-bus edges. Shorter pulses are not
verified, so hold each pin low at least that long. In the table, edge 1 is
the first rising edge of the named clock at which the pin has its new level.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - What happens, by edge
   * - ``rst_n`` falls
     - ``op_ready``, ``load_ready``, ``store_valid`` and ``idiv_valid`` fall
       at ``clk`` edge 4, and the core registers reset at edge 5. The bus
       readies fall at the first register-bus edge from ``clk`` edge 3 on
   * - ``axi_rst_n`` falls
     - Every ``s_axi_`` ready and valid falls at register-bus edge 2, and
       the bus state and THREAD_ENABLE reset at register-bus edge 3
   * - ``rst_n`` rises
     - The core registers leave reset at ``clk`` edge 5 and ``op_ready``
       rises there for every thread, so the first operation is taken at
       edge 6. ``load_ready`` rises no earlier than edge 5, and only for a
       thread with an issued load. The bus readies stay low through the
       second register-bus edge and rise just after it, so the first
       transfer can be made at the third edge
   * - ``axi_rst_n`` rises
     - The bus readies stay low through the second register-bus edge and
       rise just after it, so the first transfer can be made at the third
       edge

After a bus reset THREAD_ENABLE reads 0xFF, so every thread is enabled.

A core reset alone drops all work in flight, and the core must drop its side
of it at the same time.

* The integer core gets no ``idiv_valid`` for a divide lost in the reset, so
  it must release the scoreboard entries that it holds for the block's
  divides.
* An operation or load return taken at ``clk`` edges 1 to 4 after ``rst_n``
  falls is lost. The load path must drop load data for FLOADs issued before
  the reset. ``load_ready`` stays low until a new FLOAD has issued.
* Stores that were in the block's store FIFO are lost. Store data and
  integer results presented at edges 1 to 4 are ordinary transfers.
* The FP register contents become undefined. Software must write a register
  before it reads it.

A core reset alone leaves the register bus in place. A write address or write
data already taken stays held and the write completes after the reset, and an
owed B or R response is still given. A bus reset alone leaves the core
running with its FLAGS and ERROR_STATUS. It drops owed responses and
half-taken writes, while a write with both address and data taken still acts
on the core-domain registers.

Power hookup
------------

Supply pins
~~~~~~~~~~~

The supply pins are the block's M7 straps, VDD and VSS, which run north to
south over the core rows. They are 0.544 um wide and alternate every 2.7 um
from the core's west edge, VSS first at x = 4.86 um, so each net recurs every
5.4 um. Below them the block has M6 and M5 straps on the same 5.4 um pitch,
a denser M5 and M6 grid over the register-file macros, and M1 and M2 rails.
Nothing of the block is on M8 or M9.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Layer, direction
     - M7, north to south
   * - Width, spacing
     - 0.544 um, 2.156 um
   * - Pitch of one net
     - 5.4 um
   * - VSS centers
     - x = 4.86 to 193.86 um, 36 straps
   * - VDD centers
     - x = 7.56 to 191.16 um, 35 straps, and one short strap at
       x = 157.52 um
   * - Extent
     - y = 2.15 to 130.15 um, except east of the keep-out's west edge

The straps east of x = 158.7 um stop at y = 92.54 um, below the keep-out. The
short VDD strap at x = 157.52 um runs from y = 100.11 to 130.15 um beside the
keep-out's west edge. The layer, width, centers and extent were read from
the final database of signoff-3 by the pin map command above, and the cut and
short straps from its LEF.

M8 straps and feed points
~~~~~~~~~~~~~~~~~~~~~~~~~

The block's grid assumes that your M8 straps run east to west every 10.8 um,
alternating VSS and VDD, with a via at every crossing of an M8 strap and an
M7 strap of the same net. The first M8 strap is VSS, centered at y = 4.86 um
(2.7 um above the lowest row), and the last is VDD at y = 123.66 um. The
block's origin must therefore lie on your M8 pitch with that offset.

The IR-drop analysis feeds each rail at exactly those crossings: 198 VDD and
209 VSS feed points, listed in ``signoff/power_sources.toml``. The list is
written by ``scripts/power_sources.py`` (``make power-sources``) from the
placed block's M7 straps. If your M8 straps lie elsewhere in the block's
frame, or a crossing has no via, the feed points must be derived again from
your positions and the analysis run again, because its result holds only for
those points.

IR-drop share
~~~~~~~~~~~~~

The drop inside the block and the drop in your grid down to the block's M7
pins add, and together they must stay within 2.5% of the supply per rail
(17.5 mV at 0.7 V). Sign-off of signoff-3 measured the static drop inside
the block from the feed points.

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Rail
     - Drop
     - Share of 0.7 V
     - Worst point
   * - VDD
     - 10.8 mV
     - 1.544%
     - Register-file macro of bank 2, copy C, at (33.06, 16.08) um
   * - VSS
     - 10.8 mV
     - 1.538%
     - Register-file macro of bank 1, copy B, at (123.81, 116.02) um

Your grid from the supply down to the block's M7 pins may therefore take the
remaining 0.96% of each rail, about 6.7 mV. The block's figures are estimates
on the safe side. Sign-off counts each register-file macro at 4.99 mW, the
power that it takes from the kit's typical-only Liberty at 900 MHz
(clock-pin energy on both macro clocks), against the 1.5 mW a macro given in
the Specification, section Power grid. The 16 macros draw 79.8 mW of the
block's 99.8 mW at TT on the testbench's sustained workload. The drop at
1.5 mW a macro has not been analyzed.

Keep-out
--------

The square at the northeast corner, 39.69 um a side (x = 158.71 to
198.40 um, y = 92.61 to 132.30 um), is kept free for the core's droop and
thermal monitor. It holds no cells, no M1 to M7 wires and none of the
block's straps, and the floorplan check of signoff-3 found no instance and
no supply, pin or wire shape inside it. You can place the monitor there and
route it on M1 to M7.

The LEF leaves the keep-out open. Its obstructions cover every occupied
layer up to M7 across the outline, except the keep-out square, so each
layer has two rectangles, the south band below y = 92.61 um and the
northwest part west of x = 158.706 um.

Figures on the typical-only register-file model
-----------------------------------------------

The register-file macro ``fakeregfile_64x64`` has a single typical Liberty
view. Sign-off derates its timing by 10% at every corner, and the figures
below rest on it, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Run
   * - Worst setup slack into a macro input
     - +8.4 ps at SS (write data of bank 2, copy A)
     - signoff-3, sign-off
   * - Worst hold slack into a macro input
     - +47.0 ps at FF
     - signoff-3, sign-off
   * - Macro clock lead over the mean register arrival
     - 115.6 to 139.0 ps at SS, 62.1 to 86.9 ps at FF
     - signoff-3, clock report
   * - Power
     - 99.8 mW, of which 79.8 mW in the 16 macros
     - signoff-3, sign-off
   * - Static IR drop
     - 1.544% on VDD, 1.538% on VSS
     - signoff-3, sign-off

The port timing, the clock insertion delay of the registers and the pin
map do not depend on the macro model.

Views
-----

Each revision is handed over with its own views, built by the repository's
Makefile from that revision's final database. ``make views`` builds the base
revision's views in ``build/flow/views/``, and ``make eco1-views``,
``make eco2-views`` and ``make eco12-views`` build those of the ECO
revisions in ``build/eco1/views/``, ``build/eco2/views/`` and
``build/eco12/views/``. Every revision has the same files, named as below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``jelep_fpu.gds``
     - Layout of the block with the standard cells merged. The register-file
       macros are empty cells, because the kit has no layout for
       ``fakeregfile_64x64``
   * - ``jelep_fpu.lef``
     - Outline, signal pins on M4 and M5, supply pins on M7 and obstructions
       on M1 to M7 everywhere but over the keep-out
   * - ``jelep_fpu_SS.lib``, ``jelep_fpu_FF.lib``
     - Port timing at SS and FF, without power data. Each is written in a
       session with only its own corner loaded, from the functional constraints
       without a driving cell on any input, the ``clk`` port included,
       because your own drivers are timed at the top level. The arcs
       include the block's clock insertion delay
   * - ``jelep_fpu.v``
     - Verilog netlist of the final database with the scan chains stitched,
       without fill and tap cells
   * - ``jelep_fpu_SS.spef``, ``jelep_fpu_FF.spef``
     - Parasitics of the final layout. The kit has a single extraction rule
       set, so one extraction is made and written once for each corner, and
       the two files are the same
   * - ``jelep_fpu_func.sdc``, ``jelep_fpu_shift.sdc``
     - Constraints of the ``func`` and ``shift`` modes, read on the built
       tree and written out, so they need none of the project's helper
       scripts

Each revision's sign-off also proves its final netlist equivalent to its own
RTL, the base's to the frozen RTL and each ECO revision's to the patched copy,
with ``scan_en`` held low. For the base this proof passed in signoff-3, and
for eco1 and eco2 (6 of 6 items for ``equiv`` and for ``rtl``) in their
sign-off runs. eco12's netlist is proved against its copy with both patches,
and the result is in the run record "Release 1.1 run, signoff-7".
