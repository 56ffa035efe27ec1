Trial synthesis and WB_DEPTH
============================

The first synthesis of the full RTL (commit f47e3aa) was repeated at every
legal writeback-queue depth with ORFS (ABC delay script, LVT first, SLVT
allowed, CORNER WC), by overriding the top's parameter with
``VERILOG_TOP_PARAMS``. Depths 2, 3, 5 and 6 ran side by side on one state
of the RTL, and depth 4 is the flow's own synthesis of that state, run a few
minutes later.

.. list-table::
   :header-rows: 1

   * - WB_DEPTH
     - Standard cells
     - Area with macros (um2)
   * - 2
     - 51,039
     - 10,049
   * - 3
     - 54,119
     - 10,422
   * - 4
     - 57,122
     - about 10,900
   * - 5
     - 60,199
     - 11,292
   * - 6
     - 63,762
     - 11,797

The rule picks the depth nearest 50,000 cells among the depths that meet
both throughput figures on the mixed workload. Depth 2 comes nearest. The
testbench at depth 2 (signoff bench, all twelve runs passing) printed::

    FIGURE independent_fma_per_1000_cycles 970
    FIGURE dependent_fma_interval_cycles 8

against 875 and 11, so ``WB_DEPTH`` is 2 (commit 08a253a). Each entry above
two adds about 3,000 cells that neither figure needs. The wbdepth run also
passes at depths 2, 4 and 6 (``make test-wbdepth``).

The later design (commit 868b3b2, with the load return registered at the
port) synthesizes to 54,498 standard cells at depth 2: 6,131 flops, 69
clock gates, 9,811 buffers and inverters and 38,485 other cells, 12.6% SLVT.
The count is 9% above the planned 50,000, mostly buffers that the delay
script inserts. Per unit, the control path measured about 15,500 cells at
depth 2 (op queues 4,161, integer slots 1,616, select 2,497, register file
and operand stage 1,775, writeback queues 4,491, ports 947), the FMA 20,988
and the divider 8,308, each from a separate Yosys run with the same ABC
script, so the units do not add up exactly to the flat count.

Cells by unit, current RTL
--------------------------

The RTL of route-5 (commit 415b197, unchanged at b785de1) was synthesized
again with every module kept, so that each unit's cells can be counted.
``make unit-cells`` runs the flow's ORFS synthesis with its own settings
(the slang front end, the ABC script that maps for delay, no adder map, LVT
first with SLVT allowed, CORNER WC and the flow's list of cells not to use)
and adds ``SYNTH_HIERARCHICAL=1`` and ``SYNTH_MINIMUM_KEEP_SIZE=0``. The
slang front end names each module after its instance path, so every
instance is kept and mapped alone. ``scripts/unit_cells.py`` adds up each
unit's modules from ``synth_stat.txt``, with each clock gate counted in the
unit that holds it. ORFS stops at the Yosys netlist, because the flow's
constraints name the register-bus clock gate's pin by its flat name. The
target took 110 s on 4 threads::

    unit_cells: 133 modules, 16 macros
    unit_cells: FMA                           26113 cells   2840.5 um2
    unit_cells: Divider                        9939 cells   1028.7 um2
    unit_cells: Total                         61836 cells   7413.8 um2

The same target then runs ``flow/picture_units.tcl`` on the flow's flat
netlist (``synth.odb``, 53,526 standard cells). Flops, clock gates and macros
keep their hierarchical names there, and every other cell is given the unit
of the nearest registers that it feeds. A read multiplexer is therefore
counted with the registers behind it, not with the module that holds it
(the integer slots' read select goes to the operand stage). The trace
leaves 35 cells out, the ties and buffers of the register bus's constant
read-data and response bits, which are counted with the register bus below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned
     - Modules kept
     - Flat netlist, traced
   * - Op queues
     - 3,000
     - 6,048
     - 4,500
   * - Integer operand slots
     - 2,000
     - 3,656
     - 1,064
   * - Scoreboard and select
     - 1,500
     - 3,894
     - 3,460
   * - Register file and operand stage
     - 1,500
     - 727 + 2,340
     - 1,408 + 2,441
   * - FMA
     - 20,000
     - 26,113
     - 23,097
   * - Divider
     - 6,000
     - 9,939
     - 9,162
   * - Writeback queues and bank arbiters
     - 8,000 at depth 4
     - 7,077 at depth 2
     - 6,101 at depth 2
   * - Load, store, integer result
     - 1,500
     - 1,317
     - 1,663
   * - Register bus
     - 1,500
     - 588
     - 572
   * - Resets and top level
     - 
     - 137
     - 58
   * - Total
     - 45,000 to 50,000
     - 61,836
     - 53,526

The kept modules add up to 8,310 cells (16%) more than the flat netlist.
Mapped alone, a module cannot share logic or constants with its neighbours
or leave a port unbuffered. By cell type the difference is mostly NAND2
(6,217 against 2,889), inverters (8,258 against 5,775) and buffers (4,877
against 3,885). The per-unit causes are given in the specification,
section Size.

In the FMA the modules are the Booth rows (8,246 cells, 1,932 of them
buffers), the Dadda tree (6,117), the 162-bit adder (1,352), the four
leading-zero counters (989), the increment and rounding (916), the three
operand unpackers (726) and the FMA's own logic (7,767 with its four clock
gates), which holds the 161-bit alignment and normalization shifts, the
complements and 853 flops. In the writeback queues each queue has 189 flops
and about 865 cells, the bank arbiters 10 cells each.

Not checked: the traced split depends on the rule above and is not a
synthesis result of its own. Depths other than 2 were not run by unit.
