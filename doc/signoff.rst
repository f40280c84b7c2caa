Ormer-VMU sign-off
==================

Ormer-VMU is signed off as three levels. The bank partition ``vmu_bank`` and
the access partition ``vmu_access`` are each signed off alone, and the top
``ormer_vmu`` is then signed off with the partitions as hard blocks, timed
through their Liberty views. The sign-off command ``signoff`` judges each
level against its configuration in ``signoff/``. It does not time the levels
together, trace the scan chains or look at each partition's port registers
group by group, so we cover those with three scripts of our own in
``scripts/``. The design is signed off when every level gives ``SIGNOFF PASS``
and these scripts and the floorplan and scan checks (``make checks``) pass.

Running it
----------

``make signoff`` starts from a clean checkout and runs every step below in
order. A step that fails does not stop the later ones. Each step prints its
result, the last line counts them, and the command exits non-zero if any step
failed.

============================ ============================================================
Step                         What it does
============================ ============================================================
``flow-all``                 synthesis and layout of every level to GDS, with the partition views
``signoff-run-vmu_bank``     ``signoff run signoff/vmu_bank.toml`` into ``build/signoff/vmu_bank``
``signoff-run-vmu_access``   the same for the access partition
``signoff-run-ormer_vmu``    the same for the top, after both partitions
``flat-timing``              setup and hold of the whole design with every level's parasitics
``port-budget``              each partition's port budgets against the flat top (section Port
                             budgets of the plan)
``scan-shift``               a pattern shifted through every chain of every level
``port-skew``                clock arrival at each partition's port registers
``checks``                   floorplan and scan checks on the placed levels
============================ ============================================================

The sign-off runs take the longest, and only one runs at a time. A level
counts as passed only with the verdict ``SIGNOFF PASS``. ``SIGNOFF OPEN``
exits 0 but is reported as a failed step, because the level is not signed off
yet. A release is made with ``SIGNOFF_ARGS=--release``, under which nothing
may stay on the pending list; release 1.0 was made so on a clean clone.

The three scripts can be run alone. They read the netlist, layout and
parasitics of each level from its last sign-off run by default, which are the
files that the sign-off itself judged. While a layout is still changing, we
point them at the flow's own results instead.

=============================== ===============================================================
Variable                        Use
=============================== ===============================================================
``OWN_SOURCE=signoff``          ``build/signoff/LEVEL/layout/final.v``, ``final.def`` and
                                ``parasitics/SS.spef`` or ``FF.spef`` (the default)
``OWN_SOURCE=flow``             ``build/LEVEL/final.v``, ``final.odb`` and ``final.spef``
``SIGNOFF_RUN_vmu_bank=DIR``    takes that level from another sign-off run folder
``SIGNOFF_ARGS``                further options of each sign-off run (``-D NAME=VALUE``)
``TIMING_TOOL``                 the program that runs the two timing scripts
``OWN_THREADS``                 threads of each timing session (default ``THREADS``)
=============================== ===============================================================

Both timing scripts run in the router named in ``tools/``, which takes
OpenROAD's commands. OpenROAD's own hierarchical link left the nets at the
partition boundaries without parasitics (2,587 of them), so it is not used for
flat timing.

Flat timing
-----------

``make flat-timing`` times the routed top with all five partitions in one
design. It reads the top's netlist and each partition's netlist and links
the top with the partitions as netlists, so no Liberty view of a partition
is involved and every path across a boundary is timed cell by cell. Each
level's SPEF is read into its own place. The bank's file is read four times,
once under each instance path (``u_bank0`` to ``u_bank3``), and the access
partition's under ``u_access``.

There is one session for each mode and corner, four in all, because with
several corners in one session the clock latencies of the corners mix. Each
session reads the kit's Liberty of its corner, the SRAM views, and the top's
committed constraints for its mode (``SIGNOFF_MODE`` is ``func`` or
``shift``). Clocks are propagated. The top's constraints do not see the SRAMs
inside the banks, so the script puts the same 10% derate on their typical-only
views as the bank's constraints do.

A session fails on any of the following:

- negative setup or hold slack
- a file that is missing or cannot be read
- a partition instance that is not linked as a netlist, or a partition with
  no instance
- a net of any level that has two or more pins and no entry in its level's
  SPEF

The last rule is checked by name against each SPEF file. The timer itself
counts a net as annotated when any piece of it across the levels has
parasitics, so a partition's port net could go missing unseen. A net with
only a driver (a spare port buffer, the unused carry of a full adder) needs
no parasitics.

Each session writes ``build/scripts/flat/MODE/CORNER/`` with the worst paths
of each path group (``setup.rpt``, ``hold.rpt``), the unconstrained endpoints,
the unannotated nets and one summary row. The make target prints the four
rows and the worst setup and hold path of each session.

As a cross-check we timed one copy of the layouts (``func``, SS) in the
standalone OpenSTA as well. Hold agreed to 0.1 ps. The worst setup path read
-21.8 ps there against -36.5 ps in the router's timer. Along that path the two
timers differed only at the two cells that take one net on two inputs (an
``AO32x1`` with ``A2`` and ``A3`` joined, and an ``OA331x1``), which the
router timed about 7 ps slower each. We keep the router's figure, which is
the more pessimistic one.

Port budgets
------------

Each partition was closed against budgets, the share of the period that its
constraints leave outside it for each group of ports (section Port budgets
of *Ormer-VMU implementation plan*). ``make port-budget`` checks them against
the flat top, in the same session set-up as flat timing. For each budget and
mode it takes the worst setup path through the group's pins at SS and the
worst hold path at FF. The time that the setup path spends outside the
partition counts from the partition's mean register clock arrival, as the
budget does, and leaves out the clock uncertainty, which the partition
charges on its own.

A session fails on any of the following:

- a group whose time outside at SS is larger than its budget, in ``func`` or
  ``shift``
- negative setup or hold slack
- a budget on a port that the partition lacks, on a clock that the top lacks,
  or with no constrained path through the partition

Each failure names the mode, the partition, the direction and the ports,
for example::

  port budget func SS: vmu_access input ret*_valid ret*_slot ret*_data vret*_valid vret*_slot vret*_half vret*_data: outside 510.7 ps over the budget of 235.2 ps

Each session writes one row a group to
``build/scripts/budget/MODE/CORNER/groups.tsv``. The make target joins the
rows of both corners into ``port_budget.txt`` and the list tables of the
plan (``port_budget.rst``), and counts the same failures as problems. The
step runs in about 20 s.

The SS sessions also write ``parts.txt`` beside ``groups.tsv``. It splits
the time outside of each group's worst setup path into the parts below and
names the launching and capturing registers. For an input delay or an
output delay at the top, the register that the delay counts from is named
as well.

===================== ========================================== ==========================================
Part                  Input                                      Output
===================== ========================================== ==========================================
launching clock late  late clock arrival at the launching        (none)
                      register, or at the register of the
                      top's input delay, less the reference
clock to output       the launching register, or the top's       (none)
                      input delay with its driving cell
repeaters             buffers and inverters up to the pin        buffers and inverters after the pin
hold cells            ``HB*`` delay cells                        ``HB*`` delay cells
logic                 every other cell                           every other cell
wire                  the nets between those cells               the nets between those cells
boundary wire         net from the last cell outside to the      net from the last cell inside to the
                      first cell inside                          first cell outside
setup time            (none)                                     of the capturing register, or the top's
                                                                 output delay
capturing clock early (none)                                     the reference less the capturing clock's
                                                                 early arrival and the pessimism removed
===================== ========================================== ==========================================

The parts must add up to the time outside within 0.1 ps, or the script
stops. A path that leaves its partition and comes back (``src*_ready``,
``rsp_ready``) counts the cells inside the launching partition with the
rest. The return inputs of the access partition on runs bank-7, access-8
and top-7 read::

  func vmu_access input ret*_valid ret*_slot ret*_data vret*_valid vret*_slot vret*_half vret*_data
    launch   u_response_crossbar.g_vector[1].payload[114]$_DFF_P_
    capture  u_access/g_lane[0].u_return.rsp_data[18]$_DFF_P_
    pin      u_access/vret1_data[114]
        50.7  launching clock late   516.6 ps at u_response_crossbar.g_vector[1].payload[114]$_DFF_P_/CLK
       100.9  clock to output
       322.0  repeaters              4 BUFx2, 1 BUFx3, 1 INVx2
         0.0  hold cells
         0.0  logic
        35.0  wire
         2.1  boundary wire          load_slew19985/Y to u_access/input3453/A
       510.7  outside                budget 235.2 ps

Scan shift
----------

``make scan-shift`` simulates the final netlist of each level in shift mode
and checks that every chain passes a known pattern. For the top, the
partitions' netlists are simulated with it, because the top's 17 chains run
through the partitions' chains.

``scripts/scan_shift.py`` first traces each chain in the netlist, from
``scan_in[i]`` through the scan input of each flop, through buffers and
inverters, to ``scan_out[i]``. A partition's chain counts as one segment with
the length and polarity traced in the partition's own netlist. ASAP7's scan
flop (``SDFHx1``) has only a ``QN`` output, so each flop inverts, and a chain
inverts when it holds an odd number of flops and inverters. The traced length
and the first and last flop must agree with the chain report of the level's
stitching (``build/LEVEL/scan_chains.txt``).

The script then writes a testbench that holds ``scan_en`` high, drives every
clock of the level from one 100 MHz clock and sets every other input low. Each
chain gets its own 40-bit pattern:

============ ====================== =======================================
Bits         Value                  Catches
============ ====================== =======================================
1 to 8       ``10000000``           a chain one flop too long or too short
9 to 24      ``1100`` four times    a stuck or inverted flop
25 to 40     chain number, then its a chain that leaves on another chain's
             complement             ``scan_out``
============ ====================== =======================================

Bit k enters before clock edge k+1 and must appear at ``scan_out`` after edge
k plus the chain's length, inverted where the chain inverts. After the pattern
the inputs stay low, and those zeros are checked too until the longest chain
has emptied. Any wrong or unknown bit fails the level. The simulator runs the
kit's cell models for all three Vt flavours and the project's own SRAM and
clock gate models from ``sim/``. The models are copied into the build folder
without their timing blocks, and every flop output gets a 0.1 ns delay, so
that no flop can take its neighbour's new value on the same edge of a
zero-delay clock tree.

A level fails when the trace fails, when the chain report disagrees, or when
the simulation does not end with ``SCAN PASS``. The testbench is still
simulated when only the chain report disagrees, so we know whether the chains
themselves shift.

Skew at partition ports
-----------------------

The top's port budgets count from the mean clock arrival at each partition's
registers, so the registers behind a partition's ports must be clocked close
to that mean. ``make port-skew`` reads each partition's routed layout with
its parasitics and its own constraints, one session for each mode and corner.

The arrival at a register is the middle of its early and late rising clock
edge. The mean is taken over every rising-edge register of the partition,
leaving out clock gates and macros. Ports are grouped by the first word of
their name (``req_``, ``rsp_``, ``lane0_``, ``src4_``, ``scan_``), and
``rst_n`` stands alone. For each group the input registers are those whose
data cone reaches an input port of the group, and the output registers are
those that reach an output port. The largest distance from the mean in each
group and direction is held to the sign-off command's bar for ports on ASAP7,
5% of the period or 30 ps, whichever is larger.

====== ====== =========
Mode   Period Bar
====== ====== =========
func   1.176  58.8 ps
shift  10 ns  500 ps
====== ====== =========

Note that ``scan_en`` reaches every flop, so the ``scan_`` input group holds
all registers of the partition and shows the spread of the whole tree.

On the routed bank of run bank-5 and its sign-off parasitics the script read
a mean of 242.0 ps and a worst register 49.9 ps from it (``evt_hit``, func,
SS), which are the figures that the sign-off command reported for the same
layout. On bank-6 and bank-7 it reads 249.5 ps and 9.5 ps.

Bad inputs
----------

``make own-scripts-fail`` runs each script on small inputs of its own in
``tests/cases/`` and expects each bad one to fail with the message named.
The good cases must pass, so each failure is seen to come from the fault
alone. The target takes a few seconds.

==================== ================================================= =============================================
Case                 Input                                              Expected
==================== ================================================= =============================================
``flat_good``        two copies of a small partition in a small top     pass
``flat_open_net``    the partition's SPEF without its output port net   ``1 partition nets without parasitics``
``flat_negative``    a 60 ps clock                                      ``setup slack -``
``flat_missing``     a top SPEF that does not exist                     ``cannot read``
``budget_good``      the small partition's own budgets, 40% each way    pass
``budget_stale``     a budget on a port that the partition lacks        ``no pin of flat_case_block matches data_valid``
``budget_negative``  the same budgets with a 60 ps clock                ``setup slack -``
``budget_over``      20% on ``data_in``, whose path takes 120.6 ps      ``outside 120.6 ps over the budget of 100.0 ps``
``skew_late``        an input register behind six extra clock buffers   ``over 58.8 ps at data_ in``
``skew_missing``     a SPEF that does not exist                         ``cannot read``
``handoff_missing``  a hand-off folder that does not exist              ``cannot read``
``handoff_good``     the small partition as a top, func at SS           pass
``handoff_old_name`` shift constraints named without their corner      ``cannot read ... shift_SS.sdc``
``scan_good``        two short chains, one with an inverter             ``SCAN PASS``
``scan_crossed``     chain 0 leaves on ``scan_out[1]``                  ``chain 0 ends at scan_out[1]``
``scan_enable_low``  one flop with its scan enable tied low             ``49 scan_out bits wrong``
``scan_stale``       a chain report one flop longer than the netlist    ``4 flops in ... 3 traced``
==================== ================================================= =============================================

Hand-off
--------

``make handoff`` copies the views of each level into ``build/handoff/LEVEL/``
and writes ``build/handoff/manifest.txt`` with the hash and size of every
file. It fails and names each view that is missing.

========== ==================================================================
View       Source
========== ==================================================================
GDS        ``build/LEVEL/final.gds``
LEF        ``build/LEVEL/LEVEL.lef``
Liberty    ``build/LEVEL/LEVEL_SS.lib``, ``_TT.lib`` and ``_FF.lib``
netlist    ``build/LEVEL/final.v``
SPEF       ``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef`` of the level's sign-off
           run, and ``build/LEVEL/final.spef`` as ``LEVEL_flow.spef``
SDC        ``constraints/LEVEL.sdc``, and resolved for each mode and corner
           (``LEVEL_func_SS.sdc`` to ``LEVEL_shift_FF.sdc``) by
           ``scripts/handoff_sdc.tcl``
========== ==================================================================

Each resolved file comes from an OpenROAD session loaded as the sign-off
run's timing of that mode and corner: the run's database of the layout, the
corner's Liberty and the run's parasitics, all read before the constraints,
so the register at the mean clock arrival is sign-off's.

The flat timing reports of the last ``make flat-timing`` go with the top,
under ``flat_timing/``. The flow writes the abstract and the timing models of
every level, the top's included (``make views-LEVEL``).
