Ormer-VMU integration notes
===========================

Ormer-VMU is delivered as one hard block, the assembled top ``ormer_vmu`` with
its five partitions (four ``vmu_bank`` and one ``vmu_access``) inside. Each
vector-thread core has one, so a chip with four cores places it four times. The
block is built in ASAP7 and is planned at about 410 x 217 um. What the ports do,
the registers and the latencies are specified in *Ormer-VMU interface*, and the
design behind them in *Ormer-VMU implementation plan*.

The block uses every metal layer over its area. Signals route on M1 to M7 and
the supply mesh on M8 and M9, so chip-level wires must go around it.

Ports and edges
---------------

====================================== ===== ===== =========== =============
Group                                  Pins  Edge  Clock       Outside delay
====================================== ===== ===== =========== =============
``lane0_*`` to ``lane3_*``             1,008 west  ``clk``     470 ps
``vcmd_*``                             43    west  ``clk``     470 ps
``axi_*``                              410   east  ``clk``     590 ps
``apb_*``                              83    north ``apb_clk`` 5 ns
``clk``, ``rst_n``                     2     south
``scan_en``, ``scan_in``, ``scan_out`` 35    south both        see below
====================================== ===== ===== =========== =============

The west edge carries 1,051 signal pins on 217 um, about five a micron, and
the east edge 410. The exact pin positions come from the block's LEF.

``clk`` and ``rst_n`` are on the south edge, below the column of top logic
that lies between ``vmu_access`` and the banks. The access partition fills the
west side at almost full height, so a clock entering on the west edge could not
reach the rest of the block. The chip's clock for the block must therefore
arrive from the south.

Every input goes to a register inside the block and every output comes from
one. No path runs through the block from an input to an output, so the
outside delays above are the whole budget between the block and its
neighbours.

Timing at the ports
-------------------

The outside delays are the specification's. In ``func`` mode they leave the
block the time below, after 35 ps of setup uncertainty.

========================= ======== ======= ==========
Ports                     Period   Outside Inside
========================= ======== ======= ==========
lane and vector command   1,176 ps 470 ps  671 ps
AXI4                      1,176 ps 590 ps  551 ps
APB                       10 ns    5 ns    about 5 ns
========================= ======== ======= ==========

The minimum outside delay is 0, so an input may change right at the clock
edge. Each input is timed as driven by ``BUFx2_ASAP7_75t_R`` and each output
into 4 fF. The delays count from the mean clock arrival at the block's port
registers, which are kept close to each other, so the chip can treat each
clock as arriving once for the whole block.

The Liberty views time the ports against the clock pins and do not include the
chip's clock driver, which the chip times as its own.

Clocks and resets
-----------------

=========== ========= ============== =================================
Clock       Period    Reset          Domain
=========== ========= ============== =================================
``clk``     1.176 ns  ``rst_n``      everything but the APB interface
``apb_clk`` 10 ns     ``apb_rst_n``  the APB side of the interface
=========== ========= ============== =================================

The clocks are asynchronous to each other. The resets are active low and
asynchronous at the pins. Both resets are taken in by two-stage synchronizers
that sample the pin on their own clock, so each clock must be running while its
reset is asserted, and a reset must stay low for at least three cycles of its
clock. Both resets must be asserted at power-up, and they can be asserted and
released in any order.

Counting edge 1 as the first ``clk`` edge that samples ``rst_n`` low, the reset
reaches the top and the access partition at edge 4 and the banks at edge 5.
Transfers accepted at edges 1 to 4 are lost with the rest of the state. From
edge 5 until the ports reopen no ready of the ``clk`` domain and no valid output
is high, and ``vcmd_idle`` is high. The AXI4 port is reset with the ``clk``
domain, and transactions in flight are abandoned, so ``rst_n`` must be asserted
together with the reset of the AXI fabric that the block talks to.

After ``rst_n`` rises the banks clear their tags, and the block raises its
lane and vector command readies so that the 71st ``clk`` edge after the last
edge with ``rst_n`` low can take a request. The reset takes four edges to leave
the banks (two synchronizer stages and two reset registers), the tag clear 64,
and ``STATUS.INIT_DONE`` and the ready registers one each. Until then every
valid output stays low. The chip can poll ``STATUS.INIT_DONE`` or simply wait
for the readies. After ``apb_rst_n`` rises, the APB side starts an access at
the third ``apb_clk`` edge, behind its own two-stage synchronizer.

An ``apb_rst_n`` reset resets only the APB side of the register interface, and
traffic on the other ports goes on. What each reset alone does to an APB access
in progress is given in *Ormer-VMU interface*, section Reset.

Scan and modes
--------------

The block has two timed modes, ``func`` and ``shift``. In ``func``, ``scan_en``
must be held low. It drives the test enable of every clock gate, so it is
timed in ``func`` as well and must be a clean static signal. In ``shift``,
``scan_en`` is high and both clocks run at 100 MHz.

===================================== =========== =====================
Ports                                 Clock       Outside delay (shift)
===================================== =========== =====================
``scan_in[15:0]``, ``scan_out[15:0]`` ``clk``     4 ns of 10 ns
``scan_in[16]``, ``scan_out[16]``     ``apb_clk`` 4 ns of 10 ns
all other ports                       their own   4 ns of 10 ns
===================================== =========== =====================

Every flip-flop is a scan flip-flop. Chains 0 to 15 hold the ``clk`` domain,
each made of partition chains and top-level flip-flops, and chain 16 holds the
``apb_clk`` domain. A capture cycle at the functional clock uses the ``func``
timing. The chain lengths are not known until the chains are stitched.

Supply and bumps
----------------

The block has one supply, ``VDD``, and one ground, ``VSS``, with no power
switching. Its top-level mesh on M8 and M9 is fed from a grid of bumps over the
block and reaches the partitions' grids through via stacks on M7.

The static IR drop limit of 3% per rail is split into 2% in the top-level
mesh and 1% inside each partition. It is analysed with each data macro
(``fakeram_256x128``) at 4.5 mW and each tag macro (``fakeram7_64x21``) at
0.8 mW, 48.8 mW for the 24 macros, plus the logic power of the bench's sustained
workload. Until the chip gives its bump map, the analysis feeds the mesh at
assumed bump positions, so the drop must be checked again with the real map.

Hand-off views
--------------

``make handoff`` collects the views of every level from the layouts of its
last sign-off run into ``build/handoff/LEVEL``, with a manifest of sizes and
hashes (63 files).

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - File
     - Content
     - Corners
   * - ``LEVEL.gds``
     - the routed layout; the top's has both partitions merged in. The SRAMs
       are the kit's abstract views, so their cells are empty
     -
   * - ``LEVEL.lef``
     - outline, pins with their layers and positions, obstructions, supply
       pins
     -
   * - ``LEVEL_SS.lib`` and so on
     - timing model with arcs between the clock pin and every port, each
       corner written in a session of its own
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C), FF (0.77 V, 0 C)
   * - ``LEVEL.v``
     - the routed netlist, partitions as modules and SRAMs as macro instances
     -
   * - ``LEVEL_SS.spef`` and so on
     - the extraction that sign-off and flat timing used, one file for each
       corner that sign-off extracts (the kit has one set of RC rules, so
       the three files are equal)
     - SS, TT, FF
   * - ``LEVEL_flow.spef``
     - the flow's own extraction, without the via resistances of the
       sign-off extraction, for comparison only
     -
   * - ``LEVEL_func_SS.sdc`` to ``LEVEL_shift_FF.sdc``
     - the constraints of each mode at each corner with every value resolved
       to a number, in ps and fF as the kit's Liberty uses. Port delays count
       from the clock pin of the level's register at the mean arrival
       (``-reference_pin``), so a timer needs the netlist to place them
     - SS, TT, FF
   * - ``LEVEL.sdc``
     - the source of those files, which takes its mode from
       ``SIGNOFF_MODE`` and finds its reference register with a procedure
       that the installed sign-off command supplies
     -

The top's folder also holds the flat timing reports of each mode and corner.

The reference register is picked when the constraints are read, from the
propagated clock arrivals, so it depends on the corner and on the wires. Each
resolved file is therefore written in a session loaded as the sign-off run's
timing of that mode and corner: the run's database of the layout, the corner's
Liberty (at the top with the partitions' models) and the run's parasitics of
that corner, all read before the constraints. As at sign-off, the SEQ libraries
are read without the condition on the clock gates' falling arc, which would
stop the clock at every gate that ``scan_en`` holds open in shift. A timer must
read the file of the corner it times. On runs bank-12, access-14 and top-12
(layouts of edaca25) every port of every level counts from the same register as
in sign-off's own constraints, in both modes at all three corners (at the top
``spare_164_flop`` for ``clk`` at FF).

``make handoff-try`` times the top from the hand-off folder alone, as a chip
team would: the top's netlist, sign-off parasitics and resolved constraints of
the corner, the partitions' Liberty and the kit's Liberty, nothing else. All 32
files that it reads from outside the folder are the kit's. On runs bank-12,
access-14 and top-12 it reads as follows, against the top's own sign-off of the
same layouts. The partitions are Liberty models in both.

===== ====== ========================== ==========================
Mode  Corner Hand-off try, setup / hold Sign-off, setup / hold
===== ====== ========================== ==========================
func  SS     +93.3 / +34.3 ps           +93.4 / +34.3 ps
func  FF     +317.9 / +15.7 ps          +318.0 / +16.0 ps
shift SS     +765.1 / +34.3 ps          +765.1 / +34.3 ps
shift FF     +966.1 / +15.7 ps          +966.1 / +16.0 ps
===== ====== ========================== ==========================

Measured at the signed-off layouts
----------------------------------

These figures come from runs bank-7, access-8 and top-7 (layouts of
70df11b, release 1.0) and the flow's final databases of the same layouts.
They were not measured again on the 1.1 layouts, whose sign-off figures are
kept with the targets in the README.

The chip balances its clock tree against the block's insertion delay, the
mean arrival of the top's registers written beside its Liberty views
(without a driving cell on ``clk``). The spread is that of the top's 5,108
registers, read with the constraints' ``BUFx2`` driver on ``clk``, which
puts the mean 7 to 14 ps later than the views' figures.

====== ============ ===================== ================================
Corner Mean, ps     Registers, ps         Partitions' registers, mean ps
====== ============ ===================== ================================
SS     445.9        444.5 to 477.2        474.0
TT     334.6        334.2 to 357.7        353.5
FF     271.5        268.9 to 291.3        285.3
====== ============ ===================== ================================

Pins by edge, from the top's LEF:

====== ===== ====== =============== =====================================
Edge   Pins  Layer  Span, um        Ports
====== ===== ====== =============== =====================================
west   1,051 M4     1.6 to 214.9    lanes 0 to 3 (252 each), ``vcmd_*`` (43)
east   410   M4     74.5 to 120.9   AXI4
north  83    M5     42.0 to 89.0    APB with ``apb_clk`` and ``apb_rst_n``
south  37    M5     42.0 to 89.0    ``clk``, ``rst_n``, ``scan_*``
====== ===== ====== =============== =====================================

Spans are the y of the west and east pins and the x of the north and south
pins. The scan chains hold, from ``scan_in[0]`` to ``scan_in[16]``, 2,385,
2,368, 2,368, 2,905, 2,474, 2,848, 2,851, 2,809, 2,841, 2,850, 3,021,
2,844, 2,844, 2,810, 3,790, 2,962 and 55 flops, as ``make scan-shift``
traced them in the routed netlists of release 1.3.

The unit draws 86.4 mW at TT under the bench's sustained workload in release
1.3, 18.7 mW for each bank and 5.9 mW for the access partition among it. The
bank SRAMs' clocks are gated by their chip enables, so their share follows
the access rate of the workload. The static drop is 1.03% on VDD and 1.01%
on VSS at the top, with the assumed bumps, and 0.22% inside a bank and
0.17% inside the access partition. The
initialization time is 71 ``clk`` cycles in RTL simulation, as derived above.
The testbench measures it after every ``rst_n`` of every run (figure
``init_cycles``) and fails a run above it.

What is estimated
-----------------

The SRAM views of the kit are typical only. Every timing figure that runs
through a macro uses them with a 10% derate, so it is an estimate at SS and
FF. The macro powers above are estimates too, and so are the unit's power
(86.4 mW in run top-10) and drop (1.03% on VDD and 1.01% on VSS at the top,
with the assumed bumps), which include them. The measured figures are kept
with the targets in the README.
