Ormer-VMU design review
=======================

Before any design work the implementation plan was reviewed against the
requirements alone, by working concrete cases through it and recomputing its
budgets. Rows R1 to R11 are the faults found then. Rows R12 to R17 come from a
second reading of the plan after those fixes. Rows R18 to R25 come from a
review of the plan's clocking, floorplan and power grid sections after the
outline was sized for the starting utilization, against the requirements
alone. Rows R26 to R33 come from a review of the port budgets after the
shares were derived again from the placed spans, against the requirements and
the plan's Top level, Clock tree, Floorplan and Port budgets sections alone.
Rows R34 to R46 come from a review of the plan's section Spare cells and
metal-only ECO, against the requirements, the interface and that section
alone. Rows R47 to R56 come from a review of the section Power and area
recovery with the RTL, constraint and flow changes behind it, against the
requirements and the interface. Rows R57 to R64 come from a review of the
section 1 GHz speed grade and its run record, against the requirements, the
1 GHz limits and the interface. Row R65 comes from the pipeline model of
the staged entry. Rows R66 to R74 come from a review of the ``pipeline``
bench run against the interface and the section 1 GHz speed grade, made
apart from the writing of its tests. Every fix below is now in the plan or
the bench; the 1 GHz fixes themselves are not yet made.

The last column names what covers each case. A bench test is given by its run
(``+test=NAME``) and its name in *Ormer-VMU testbench*, section Named tests. A
protocol model is credited only where a broken copy without the fix is caught
(*Ormer-VMU protocol models*, section Results). Layout runs carry their names
from *Runs*. Where part of a case has no test yet, the row says what is
missing. At commit 96a9c93 every bench run, the four-state reset check, both
models and their broken copies passed.

.. list-table::
   :header-rows: 1
   :widths: 5 7 36 28 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - A load misses and reserves clean way 2 as its victim. One cycle later
       a store to the line in way 2 reads the tag before the invalidation is
       written, hits and sets the dirty bit. The refill then overwrites the
       stored bytes, or the line is dropped as clean. A store hit followed at
       once by a miss in the same set, with the other ways reserved, goes
       wrong in the same way.
     - Tag writes wait in a pending-write table. A request that would hit a
       reserved way or a way with a pending tag write is replayed.
     - ``hazards`` run. ``r1_victim_store`` stores to each of the four
       resident lines one cycle after the miss, in every bank, and checks
       memory after a flush. ``pending_tag_victim`` and
       ``dirty_bit_pending_eviction`` cover the store hit followed by a miss
       with three ways reserved. The pipeline model catches a hit on a way
       with a pending tag write.
   * - R2
     - high
     - Partial stores S1 and S2 and a load of the row that S1 wrote arrive on
       consecutive cycles. S2 overwrites the single merge register, so the
       load misses the bytes of S1. A partial store followed by a whole vector
       store beat to the same row lets the older merged write land last.
     - The pending-write table has four data entries. Reads are forwarded
       from it, and a younger write folds its bytes into a pending entry for
       the same row.
     - ``hazards`` run. ``r2_merge_back_to_back`` loads the first row
       after partial stores on consecutive cycles, ``r2_partial_then_vector``
       mixes a partial store and a vector store beat in both orders, and
       ``r2_forward_fold`` stores and loads a resident doubleword on
       consecutive cycles. ``pending_write_burst`` keeps all four data
       entries in use. The pipeline model catches a table that does not
       forward and a fold that drops bytes.
   * - R3
     - high
     - A request replays on a full target list, and replays outrank internal
       operations. The install of an older MSHR never runs, the fill buffer
       never frees, and ``r_ready`` stays low, which stalls R for all four
       banks.
     - Internal operations outrank replays, and a replayed request waits
       until its cause has cleared.
     - ``hazards`` run, ``r3_target_list_full`` (a fifth load of a line in
       flight). ``stress`` run, ``r3_mshr_target_stress``,
       ``r3_reserved_set_stress`` and ``r3_writeback_stress``. A hang fails
       these through the watchdog or the idle limit. The pipeline model
       reports replays that outrank internal operations as a request
       replayed without end.
   * - R4
     - high
     - A lane store is accepted one cycle before a vector load that covers its
       line. Rule 2 holds the store for the load, and rule 4 holds the load for
       the store, so neither moves.
     - Each request carries the number of the last vector command accepted
       before it. Rules 2 and 3 apply only to requests accepted after the
       command.
     - ``ordering`` run. ``r4_store_before_vload`` makes the store and the
       vector load while full MSHRs hold the bank, on missing and resident
       lines. ``r4_loads_before_vstore`` is the message model's case. The
       message model deadlocks without command numbers.
   * - R5
     - high
     - A flush is written while a vector store, or a lane store to a resident
       line, is in flight. The walk passes the set first, and the store
       installs a dirty line after the walk.
     - The ports close (``vsd`` stays open), the access partition drains, and
       a flush marker follows every granted request into each bank. A bank
       walks once the marker is in its tag stage and the bank is idle.
     - ``flush`` run, ``r5_flush_during_stores`` (vector store gathering
       its data and stores from every lane), ``r5_flush_lane_stores`` and
       ``r5_flush_store_misses``. Each flush compares the memory image. Both
       ``random`` runs also flush in the middle of traffic.
   * - R6
     - high
     - ``rst_n`` is asserted during an APB write before the ``clk`` side has
       acknowledged. Each side waits for the other's signal to drop, and
       ``apb_pready`` stays low.
     - Only the APB side waits for the acknowledge to drop after its reset.
       The ``clk`` side keeps its acknowledge through ``rst_n`` and serves a
       request that is still unanswered after the reset, so each access is
       performed once and completes.
     - ``reset`` run. In ``r6_rst_during_apb_write`` the request of a
       CLEAR or FLUSH write rises while ``rst_n`` is low and is still
       unanswered when the reset ends, with a load, a store and a vector
       command waiting. The write must complete.
       ``r6_apb_reset_during_access`` and ``apb_access_in_clk_reset`` cover
       ``apb_rst_n``.
   * - R7
     - high
     - The kit's simulation models of both macros OR a write into the old
       word. Tags cleared after reset stay unknown, and the first access
       corrupts the data array in simulation.
     - Our own models of both macros, in which a write replaces the word, are
       used in every RTL and netlist simulation.
     - Four-state reset check (``make xcheck``). Every bench run uses our
       models, and so do the netlist runs of the bench in the sign-off runs
       bank-5, access-4 and top-4, where every run passes on the top's
       synthesized and final netlists from three random starts and from all
       ones.
   * - R8
     - medium
     - Eight return buffer slots, each held for 8 to 10 cycles, stall the
       splitter. A 128-word load with a base 7 words past a line boundary
       (17 lines) takes 28 to 30 cycles against the limit of 27.
     - Twelve slots.
     - ``workload`` run, ``r8_vload128``. It gives 26 cycles at word
       offset 0 and 27 at offset 7 (17 lines), and the bench fails above 27.
   * - R9
     - high
     - All four banks' request and response channels leave the crossbar
       column through the spine, about 1,300 wires at its west end rather
       than 1,050. A 26 um spine holds them only with 350 wires running the
       whole span on M2.
     - The spine is sized from the west-end count, about 33 um.
     - Top-level global route. Runs top-g1, top-g2, top-2, top-3 and top-4
       have no overflow on the real tracks. In the global route of top-4,
       1,414 nets cross the spine's west end (x = 91 um) on M2, M4 and M6,
       against 2,177 tracks, and 7 of the 11 gcell edges that exceed the
       router's derated capacity lie within 20 um of it, each by one track
       and each with free tracks.
   * - R10
     - medium
     - With the wider spine the die came to 1.70 times as wide as tall,
       below the planned ratio.
     - Width added in the top columns (crossbar column 50 um, east column
       40 um), for about 410 x 217 um. Since the partitions grew to their
       starting utilization, the same die holds a 49.4 um crossbar column
       and a 33.3 um east column.
     - Outline check. It reads a die of 413.5 x 216.8 um, a ratio of 1.91
       (1.8 to 2.0 allowed) and two channels of 4.05 um (12 um at most), as
       given in *Ormer-VMU implementation plan*, section Floorplan. It fails
       on a narrow die and on a wide channel.
   * - R11
     - medium
     - The access partition's flip-flops alone take about 2,000 um2 of its
       2,900 um2 cell basis, so it would start well above 58%.
     - Area derived from about 6,500 flip-flops, about 33 x 215 um.
     - Outline check, which takes the cell area of the synthesized netlist
       and fails more than 3 points away from 58% (it fails on an overfull
       case). Synthesis
       gave 8,875 flip-flops at first, so the partition was widened to
       37.26 um, and it now starts at 60.1% (*Ormer-VMU implementation
       plan*, section Sizes).
   * - R12
     - high
     - A store hits a clean line and queues the tag write that sets its dirty
       bit. On the next cycle a miss in the same set picks that way as its
       victim, reads the tag as clean and drops the line without a
       writeback. The store is lost.
     - A miss whose chosen victim way has a pending tag write is replayed
       until the write is done.
     - ``hazards`` run, ``pending_tag_victim`` (every way of every bank)
       and ``dirty_bit_pending_eviction``. The pipeline model catches a miss
       that takes such a victim.
   * - R13
     - high
     - A bank sends the last dirty line of a flush and reports done at the end
       of the walk. ``FLUSH_BUSY`` clears while the write still waits for
       its B response, so memory does not yet hold the line.
     - A bank reports flush done only when its walk has ended and its
       writeback buffer is empty with the last B response received.
     - ``flush`` run, ``flush_delayed_b``. Each B comes 400 cycles late,
       ``FLUSH_BUSY`` must be seen high, and it must not read low while a
       writeback waits. Both models catch a flush done before the last B.
   * - R14
     - high
     - A vector store is accepted, and the lanes compute its data from
       microthread loads. The flush closes the lane request ports at once, so
       the loads are never accepted, the store never gathers its data and the
       drain never ends.
     - The vector command port closes first. The lane request ports stay open
       until every accepted vector store has gathered its data, then close.
       The ``vsd`` ports stay open.
     - ``flush`` run, ``flush_vsd_from_load`` and ``vsd_after_load``. The
       message model deadlocks when the lane ports close at once.
   * - R15
     - medium
     - The number of ``vsd`` beats a lane sends, and of vector return beats it
       receives, was not defined for lengths that are not a multiple of 8. In
       a 9-word store, lanes 1 to 3 hold two elements and lane 0 three, and
       the lanes and the gather could disagree on the beat count and hang or
       drop data.
     - Each lane sends and receives ``ceil(n/2)`` beats, n being its own
       element count, and none when n is 0.
     - ``vector`` run, ``vector_lengths``. Every length from 1 to 128 at
       word offsets 0 and 7, and lengths 1 to 16, 31, 64, 127 and 128 also at
       offsets 1, 3 and 6, with return beats counted per lane.
   * - R16
     - high
     - ``clk`` and ``rst_n`` were planned on the west edge. ``vmu_access`` is
       215 um tall in a 217 um die and owns M1 to M6, and the top has no
       horizontal layer over the partitions, so nothing can be routed from
       those pins past it to the rest of the logic.
     - ``clk`` and ``rst_n`` enter on the south edge below the crossbar
       column, where the clock trunk starts, and ``vmu_access`` is fed from
       its east side.
     - Pin check, which finds ``clk``, ``rst_n`` and the scan ports on the
       south edge within the crossbar column and fails on a clock pin under
       the access partition. The top runs from top-r1 to top-2 build its
       clock tree and route it from these pins without overflow.
   * - R17
     - medium
     - The protocol models used two lines in one two-way set, where no line is
       ever evicted. A dirty eviction, the wait for B and the replay causes
       that need a victim are never reached, so the models pass those cases
       without testing them.
     - The models use at least three lines that map to one two-way set.
     - ``make model``. The pipeline model holds three lines in a two-way
       set and reaches its covers for a dirty eviction and for every replay
       cause. A copy that makes the dirty eviction unreachable fails.
   * - R18
     - high
     - The plan gives no source latency, so an output's budget counted from
       the ideal clock edge leaves an AXI4 output 551 - 1.05 x 463 = 65 ps
       for the register and the wire at a tree latency of 463 ps.
     - No change. Every port budget counts from the mean clock arrival at
       the level's port registers, which moves with the tree, and the
       integration notes say so (section Timing at the ports). The latency is then
       common to both ends, and what remains is the OCV on the part of the
       clock that the two ends do not share.
     - Top sign-off (setup and hold in both modes at SS and FF) and flat
       timing on the same layouts, runs top-5 and flat run 4.
   * - R19
     - medium
     - The access partition's die limit of 8,170 um2 did not reproduce from
       the stated 4,502 um2 at 58% (about 8,040 um2).
     - The plan now says that 8,170 um2 is the die at 57% of 4,502 um2. The
       frozen RTL's 4,661 um2 at 58% fits it once the partition's west and
       east core margins are four sites instead of two rows (die 8,168 um2).
     - Sign-off of ``vmu_access`` (run access-8) reads the die area within
       the goal, and the outline check passes at 58.0%.
   * - R20
     - low
     - The die width's sum listed 288.54 um for the banks and channel, where
       2 x 142.83 + 4.05 = 289.71.
     - Corrected to 289.71 um, which gives the 413.53 um die.
     - Outline check, die width 413.5 um.
   * - R21
     - low
     - Two bank rows of 90.72 um and the 34.02 um spine fill 215.46 um of a
       215.73 um core, and the plan did not say where the spare row lies.
     - The plan says that it lies above the north banks.
     - Placed top picture (runs/ormer_vmu-placed.png).
   * - R22
     - low
     - The width that the partitions took (11.7 + 1.3 um) did not equal the
       width that the columns gave up (14.8 um).
     - Corrected: the two bank columns took 13.5 um.
     - None needed beyond the sum.
   * - R23
     - low
     - The access partition's width rounds 694.18 sites down, where the
       bank's rounds up.
     - The plan says that each takes the nearest whole number of sites.
       Both stay within 0.1 point of their targets.
     - Outline check, 53.0% and 58.0%.
   * - R24
     - low
     - The plan named the scan ports ``scan_in[15:0]`` and ``scan_out[15:0]``
       but has 17 chains, the ``apb_clk`` chain among them.
     - The plan now names ``scan_in[16]`` and ``scan_out[16]`` for the
       ``apb_clk`` chain. The RTL already has 17 bits.
     - Scan check and ``make scan-shift``, 17 chains at the top.
   * - R25
     - low
     - A chain that passes from a synchronizer's first stage to any flop but
       its second stage loads the first stage with a scan input as well.
     - No change. The rule keeps a chain from ending on a first stage, where
       the scan-out port and its wire would hang on it. A passing chain adds
       one ``SI`` pin of 0.54 fF (SS view), which is less than most data
       loads, and the crossings check judges the first stages as laid out.
     - Crossings check in each sign-off run.
   * - R26
     - high
     - The memory-port grant loop was read as 190 um to an arbiter in the
       east column and 160 um back, at 1.8 to 2.5 ps a micron and 250 ps of
       arbiter, which needs 880 to 1,125 ps against the top's 40% (470 ps).
     - The plan now gives the placed arbiters (AW at x = 356 um beside the
       east banks' memory pins, AR at x = 388 um) and the measured loop.
       ``aw_valid`` of bank 0 to ``aw_ready`` of bank 1 takes 553 ps outside
       the receiving bank, with 42 ps of launching clock, 62 ps clock to
       output, 257 ps of repeated wire and 182 ps of arbiter, inside its
       60% (706 ps). The repeated nets on these loops run at about 1 ps a
       micron, and the plan's rate now spans 0.8 to 2.5 ps.
     - ``make port-budget`` on the 1.1 sign-off runs, group ``ar_ready``,
       ``aw_ready``.
   * - R27
     - high
     - The ``rsp_ready`` loop was listed with a 150 um span, though it runs
       150 um each way, 300 um in all, which at the plan's wire rate needs
       610 to 930 ps against 470 ps.
     - The span column now gives one way for a pin-to-register path and
       both ways for a loop. The loop was measured at 560 ps outside the
       receiving bank (42 ps launching clock, 67 ps clock to output, 246 ps
       of wire and 205 ps of arbiter), inside 60% (706 ps).
     - ``make port-budget`` on the 1.1 sign-off runs, group ``rsp_ready``.
   * - R28
     - medium
     - A grant loop from one bank to another is launched and captured in
       different partitions, which may differ by 20 ps after stage 5 and by
       about 12 ps of OCV each, and the loop table reserved no clock.
     - The plan now states that the launching clock's lateness counts in the
       time outside of the receiving partition, so it is paid from the
       top's 40%. It is measured at 42 ps on both bank-to-bank loops.
     - ``make port-budget`` parts of ``rsp_ready`` and ``ar_ready``.
   * - R29
     - medium
     - For an east bank, ``rsp_valid`` was read as running pin, arbiter,
       select and station over at least 322 um, and ``rsp_data`` over
       305 um, which at the plan's rates need about 1,017 and 856 ps against
       941 and 764 ps.
     - No share change. The spans in the table are those of each group's
       worst pin, measured on the placed design, and the measured times are
       856 and 696 ps. The plan now says which pins the spans belong to.
     - ``make port-budget`` on the 1.1 sign-off runs.
   * - R30
     - medium
     - With ``scan_en`` free in func, the scan chain links are timed at the
       func period, and 40% for 280 to 340 um would need at least 504 ps.
     - No change. ``scan_en`` stays free in func so that the flow repairs the
       shift paths, and the chain links are measured at 536 to 656 ps
       outside against 70% (823 ps). In shift it is held at 1, and the
       group is listed as held constant.
     - ``make port-budget``, groups ``scan_in``, ``scan_out`` and ``scan_en``
       in both modes.
   * - R31
     - low
     - The bank was read to take ``ctl_*`` inputs with no row, and the status
       outputs to span at least 210 um to the APB block at the north end of
       the crossbar column.
     - No change to the shares. The bank has no ``ctl_*`` input (a flush
       reaches it as ``req_flush``). The counters and status registers are
       placed in the spine between x = 85 and 247 um, 150 um from the
       farthest bank pin, and the plan now says so.
     - Port check of every sign-off run (every port constrained).
   * - R32
     - low
     - By the plan's own parts (470 ps, a 32 ps strip and a 50 ps reference
       gap) the lane inputs need 552 ps, 12 ps under their 48% (564 ps), and
       the outputs at least 520 ps.
     - Open. The gap is measured at 30.4 ps for inputs on the 1.1 layouts
       (51.3 ps on 1.0), because the flat top takes its reference register
       nearest the mean wherever it lies, and the outputs at 3.9 ps. The
       inputs then take 532 ps. A 50% share would take 24 ps from the
       access partition's lane input paths, whose standalone setup slack is
       the partition's worst, so it is left at 48% and listed as a weak
       margin.
     - ``make port-budget`` on the 1.1 sign-off runs, lane groups.
   * - R33
     - low
     - The budgets set a minimum of 0 outside, and the returns stand 2 um
       from their stations, so hold across the boundary rests on the clock
       skew alone.
     - No change. Hold on every group is measured at FF by
       ``make port-budget`` and fails there when negative, and the lane
       inputs keep their -25 ps minimum so that the access partition
       repairs their hold.
     - Hold column of the port budget table.
   * - R34
     - high
     - The section had every level's change routed on M2 to M7. A bank
       change with a wire on M7 passes the bank's own checks, but M7 over
       the banks carries the top's wires, so all four copies would short in
       the assembled GDS.
     - The stage routes on the level's own signal layers from its settings
       (M2 to M6 in a partition, M2 to M7 at the top), and a partition's
       change configuration names M7 and above among the kept layers. The
       plan now says so.
     - Stage ``9_metal_eco`` reads the level's ``signal_layers``. No
       partition change has been made yet.
   * - R35
     - high
     - Open gate outputs and the spare flop's QN, stuck at 1 while D is tied
       low, were read to fail the structure check.
     - No change. An open output has no net, the spare flop's QN feeds only
       the next scan input, and the structure check passes at every level
       with the spares.
     - Structure check of runs bank-9, access-10, top-9 and eco-1.
   * - R36
     - medium
     - A gate put into a net takes the wire out to its group and back, so at
       the full 25 um reach the fix costs 30 to 50 ps and two gate delays,
       not a few tens of ps.
     - The plan now counts the round trip and says that a fixable path needs
       about 60 ps of slack.
     - Touched paths of run eco-1 (setup 121 ps or more after the change).
   * - R37
     - medium
     - The bank's placed reach was 23.0 um although the placement bound is
       17 um, which leaves 2 um for the later stages.
     - The reach is judged on the routed layout, by a step of
       ``make signoff`` (``make spares-routed``). The plan says that cells
       move after the groups are placed. The bank's 2 um margin is listed.
     - ``make spares-routed`` on runs bank-9, access-10 and top-9.
   * - R38
     - medium
     - The reach counted only complete groups, so a change that takes one
       member of a group left cells beside it up to 37 um from a complete
       group, and the change's run failed the spare check.
     - A group counts while every function of its mix has a free member,
       and a base must have every group complete. The change's run records
       the reach that remains.
     - ``make eco-checks-metal1`` (reach 19.4 um after the change, three
       groups in use).
   * - R39
     - medium
     - A register stage or a mux across a bus takes one group a bit, and only
       three or four groups lie within the reach of a point.
     - Listed in the plan's Limits. A change wider than a few bits takes new
       base layers.
     - None.
   * - R40
     - medium
     - An enable gated by a signal of another partition needs a new pin on
       both partitions, and the change's configuration keeps the pins.
     - Listed in the plan's Limits. The partitions have no spare ports.
     - None.
   * - R41
     - medium
     - Synthesis could fold the ID select out of read data bit 0, so that
       the metal revision would need a 10-bit decode from three groups. The
       spare-bearing base also reads the same ID as release 1.1.
     - No change to the base. The select survives as a net of the routed
       base (``_28466_/Y``, shown equal to address 0 by a SAT query), and
       release 1.2.1 takes four spares of three nearby groups. The interface
       keeps 32'h564D_0100 for 1.2 as the specification asks, so 1.1 and
       1.2 read the same ID; this stays open. Tie cells for the revision
       bits would change the frozen RTL.
     - Run eco-1 (equivalence with the changed RTL, bench on the change's
       netlist).
   * - R42
     - medium
     - The kept layers are M8, M9 and their vias only, so supply shapes on M1
       to M7 are not held by the frozen check.
     - Listed in the plan's Limits. The stage edits no supply net, and the
       grid and LVS checks fail on a supply that a change opens.
     - Grid and LVS checks of run eco-1.
   * - R43
     - low
     - The leakage sentence counted 256 groups and said well under 0.1 uW.
       The unit holds 391 groups (the bank's four times), about 0.3 uW.
     - Corrected in the plan.
     - None.
   * - R44
     - low
     - The section gave 1.52 um2 a group, against 1.42 um2 from its own
       table.
     - Corrected to the measured 1.42 um2.
     - ``make checks`` (spare cell area).
   * - R45
     - low
     - The access partition's starting utilization with the spares, 58.7%,
       was read as a miss of its 58% target.
     - No change. The target is 58% within one point (section Sizes).
     - ``make checks`` on runs access-10.
   * - R46
     - high
     - The frozen check compares a change with the base that ``make
       signoff`` has just rebuilt. A later script change that moved one base
       cell would move base and change together and pass, while the masks
       already made differ.
     - The GDS dates are set to zero, so an unchanged layout gives the same
       file, and the GDS digests of the base's release are committed with
       the change (``eco/metal1/base.sha256``). The release run of a change
       fails when the rebuilt base differs.
     - ``make eco-base-check-metal1``, seen to fail on an altered digest.
   * - R47
     - medium
     - Stage 5 guarded the leaf's input net against a second macro but fed
       the clock gate from the net above it, so two SRAM gates could share
       one net. In a trial layout ``g_data[1]`` and ``u_tags.g_way[1]`` did,
       as five macro buffers on one net once made a leaf 50 ps late.
     - The net that feeds a macro is now the one guarded, so no two macros
       share it.
     - Run bank-10 (stage 5 log and the clock report's SRAM arrivals).
   * - R48
     - medium
     - The hold repair option that ends the padding of ends which already
       meet the margin is the router's own, not OpenROAD's, and stood in the
       layout scripts.
     - It is set in the tool settings under tools/, with the crosstalk
       setting, and the layout scripts expand a list that is empty without
       them.
     - Flow of every level (stage 6 and 8 logs).
   * - R49
     - medium
     - The access partition's new input minimums rested on arrivals measured
       at the 1.2 top, whose nets lose their crosstalk buffers in 1.3, so
       the real arrivals could come earlier and flat hold at FF could fail.
     - The arrivals were measured again at the 1.3 top (plan, section Power
       and area recovery). The minimums above 0 were then dropped in any
       case, because every input budget starts at 0 and the sign-off sdc
       check refused them. Only the lane minimum moved (-25 to -18 ps), and
       it keeps 6.7 ps at SS and 14.8 ps at FF below the 1.3 arrivals.
     - ``make flat-timing`` at SS and FF in both modes, ``make port-budget``
       (hold column) on runs bank-10, access-12 and top-10.
   * - R50
     - low
     - The plan gave 58.5 mW as the SRAM clock pins, but 2.69 pJ a cycle at
       850 MHz on 24 macros is 54.9 mW. The other 3.6 mW is leakage and
       data pins, which the gate keeps. The expected saving was 43.8 mW
       where the rates give 43.9, and the rates are the bank bench's.
     - Corrected in the plan, which now says where the rates come from.
     - Power check of runs bank-10 and top-10.
   * - R51
     - low
     - The plan said no hop between leaves captures later than it launches.
       Leaves are ranked by one flop's arrival at SS on the placement, and
       in a trial bank 503 of 1,027 such hops captured later at FF, by up to
       11.7 ps.
     - Reworded. The hold margin covers these hops, and the bank keeps
       under 100 hold cells.
     - Run bank-10 (hold at FF).
   * - R52
     - low
     - The plan and the settings gave the bank's clock buffers as 761 to
       661, but 1.2 had 620 tree buffers and six SRAM buffers.
     - Corrected to the measured counts against 1.2.
     - ``make clock-report``.
   * - R53
     - low
     - The expected hold savings of the access fixes overlapped and added up
       to more than the 5,154 hold cells, and a scan figure did not match
       the record's groups.
     - One breakdown by the record's groups, with the scan inputs named as
       part of its internal group.
     - Run access-11 (hold cells).
   * - R54
     - low
     - RVT was called the highest Vt, but the kit also has SRAM-Vt cells.
     - Reworded as the highest Vt that the flow uses. The bank's leakage is
       about 0.01 mW, so no saving was lost.
     - None.
   * - R55
     - low
     - The crosstalk setting applies to every level, and at the bank it
       also drops the cures on SRAM inputs and wires over the SRAMs.
     - Stated in the plan's Limits. The bank and access layouts came out
       unchanged with it.
     - Runs bank-10 and access-11 (electrical check).
   * - R56
     - low
     - One table of the draft section did not build.
     - Fixed before the section was committed.
     - ``python3 -m docutils`` on the plan.
   * - R57
     - high
     - The pending-write fix opened the entry gates on the request alone and set valid a cycle later, so the next cycle's free index, near match, forward, empty and squash checks would see stale state; back-to-back store beats would take the same entry.
     - A staged entry with a reserved bit that every check of the next cycle counts; folds into valid entries stay on the compare path. Its area (about 50 um2) is given.
     - ``+test=pipeline``: ``two_stores_one_row``, ``store_then_row_load``, ``store_then_marker``, ``replay_younger``; the staged entry itself in the pipeline model (*Ormer-VMU protocol models*, section Results).
   * - R58
     - high
     - Three bank groups (``req_*`` in, ``rsp_slot``/``rsp_data`` out, ``w_ready``/``b_*`` in) need larger shares at 1 GHz but were left out, and would fail ``make port-budget``.
     - Every share that moves is listed with its 1 GHz share and the inner time it leaves at 850 MHz.
     - Run record of 1 GHz timing, budget table (script output).
   * - R59
     - high
     - The lane share of 56% and the grant-loop split were offered as budgets, but one constraint file times both grades: 56% leaves 482 ps inside at 850 MHz against 519 ps used, and no split fits loops that need 1,041 and 1,022 ps.
     - These groups are stated to land only with RTL changes; the grant loops are open with no fix yet.
     - None yet.
   * - R60
     - medium
     - A stage on the refill path was proposed with no failing refill path in the record, spending the cycle kept for a placement station, with skid and MSHR cases unanalysed.
     - Dropped, with the reason.
     - Run record (``r_*`` groups +247 and +277 ps flat).
   * - R61
     - medium
     - The top was said to close once budgets move, but its AXI4 inputs miss by 63 ps inside the top with no fix.
     - The top is stated as not closable yet, with the AXI4 path named.
     - Run record, top-1g.
   * - R62
     - medium
     - The useful-skew fix gave its hold cost on the macros' inputs; clocking the macros earlier costs setup into them and hold on the paths capturing their outputs, and takes setup from their own gate enables (+1.7 ps).
     - Direction corrected, with the gate enables and the thin hold (+6.4 ps bank, +6.5 ps flat against the 10 ps margin) counted.
     - None yet.
   * - R63
     - medium
     - The access partition was said to fit after the lane changes, without the area of a registered lane select and with the store-gather input (``lane*_vsd_valid``) not covered.
     - Area estimated (about 17 um2 of 24, 19 already used by the trial), the store-gather input named as open, and the access partition stated as not closable inside its outline as planned.
     - None yet.
   * - R64
     - low
     - Class figures did not match the record (partition ports -36.1 ps, not -17; the bank's within-unit class missing; 164 ps of clock gap against 152 after the reconvergence credit), and gains were not marked as estimates.
     - Class table corrected and completed; the gains column says estimate.
     - ``python3 -m docutils`` on the plan; run record of 1 GHz timing.
   * - R65
     - high
     - The staged entry's checks of the next cycle counted the reserved entry in the near match and the forward even when the registered compare frees it. A write that folds also reserves an entry, so two stores to one row on consecutive cycles, the second folding, and then a load of the row (or a vector store beat over it) read or fold into the freed entry and lose the second store.
     - The free index, table full and table empty count the reserved entry always; the near match and the forward only once the registered compare keeps it; the squash counts the staged replay entry only when the compare replayed.
     - Pipeline model and its broken copies (*Ormer-VMU protocol models*, section Results); ``+test=pipeline``: ``fold_then_row_access``.
   * - R66
     - high
     - The plan replays a hit on a way with a pending tag write, but the bank takes the way as dirty. Under the plan's rule the second of two stores in a row would replay, the fold would never form, and the table tests would still pass.
     - The RTL's rule is safe (a pending tag write on a valid unreserved way only sets the dirty bit; an invalidated victim is reserved and replays), so the plan now states it. The tests check the load's return against the lane's measured hit latency and also run on rows made dirty first.
     - ``+test=pipeline``: ``two_stores_one_row``, ``store_then_row_load`` (fail with the plan's rule applied to a copy of the RTL).
   * - R67
     - high
     - The store-then-marker test stored to set 16, which the walk reaches about 100 cycles later, so removing the marker's wait on the table and putting walk steps ahead of writes passed every run.
     - The adjacent round stores to set 0, the first set walked. The plan states that pending writes outrank walk steps.
     - ``+test=pipeline``: ``store_then_marker`` (fails with that double fault).
   * - R68
     - medium
     - No table case meets a full pending-write table: the bank takes four requests in a row before its writes, so the fullest state is three data and three tag entries.
     - Rounds with four stores and a fifth request on consecutive cycles offer the case should a retimed bank admit it, and the bank RTL's own assertion that a store always finds room stands beside them; the bench alone can't see a full table.
     - ``+test=pipeline``: ``two_stores_one_row``, ``store_then_row_load`` (rounds 8 and 9).
   * - R69
     - medium
     - Several tests were pinned to today's latencies (a 9-cycle hit, the store two cycles before the critical beat, miss offsets of -3 and -2), so a lane or request stage would make them fail or, for the refill merge, stop forming the case.
     - The tests measure the quiet hit and refill latencies of their lane first and count from them. The refill merge sweeps the store's offset and requires the boundary between joining the MSHR and hitting. The plan states that a lane request stage would add a cycle to the load hit.
     - ``+test=pipeline``: ``refill_store_merge``, ``replay_younger``, ``four_banks_respond``, ``first_hit_after_refill``, ``critical_with_vector_loads`` (all form their cases and pass with a second request station ahead of each bank, except ``refill_store_merge``, whose merge boundary then leaves its swept window and fails the run).
   * - R70
     - medium
     - The four-lane return check counted any cycle with four returns, a beat and a load, so it could pass on a cycle in which no vector command completes.
     - A cycle counts only at the command's last beat and with at least two different lane masks.
     - ``+test=pipeline``: ``four_lane_return_cycle``.
   * - R71
     - medium
     - The one-bank grant test drove bank 0 only, and its per-source checks allowed a fault in bank 1's request arbiter that blocks lane 3 every other cycle.
     - The test runs on every bank, once with all four lanes and the splitter and once with three lanes and the splitter, since the fault's alternate-cycle block hides in a round of even length. It counts the grants passed to other sources while a lane waits, against the round.
     - ``+test=pipeline``: ``one_bank_round_robin`` (fails with that fault in bank 1).
   * - R72
     - low
     - After a replay, a younger store from another lane was read back with either order accepted, though the test fixes the grant order; only the writeback-busy rounds can show a missing squash.
     - The younger store's bytes must win. The bench README says that the other three causes replay the younger request on their own.
     - ``+test=pipeline``: ``replay_younger`` (fails with the squash removed).
   * - R73
     - low
     - Some checks could not fail: odd-cycle W and R transfer counts that the memory model itself rules out, and valid checks that only see the bench's own driver.
     - Every writeback must meet ``wready`` low on some beat and every read must see R valid fall between its beats. Driver checks are kept only where the case forms through them, and then report that the case did not form.
     - ``+test=pipeline``: ``wready_patterns``, ``refill_r_stalls``, ``lane_full_rate``, ``vsd_early_and_late``.
   * - R74
     - low
     - No load can hit in the first cycle after a reset, and nothing made a hit or a pending-write entry the first bank traffic after reset, where a missing reset of the staged entry's flags would show.
     - After the first install, every lane stores part of a word and loads it in the next cycle, with the cycles, data, counts and the measured hit latency checked.
     - ``+test=pipeline``: ``load_at_reset_end``.
