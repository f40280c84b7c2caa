Ormer-VMU design review
=======================

Before any design work the implementation plan was reviewed against the
requirements alone, by working concrete cases through it and recomputing its
budgets. Rows R1 to R11 are the faults found then. Rows R12 to R17 come from a
second reading of the plan after those fixes. Every fix below is now in the
plan. A bench run or model marked "planned" is not yet in place, and its name
may still change.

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
     - ``hazards`` (planned): a miss, then a store to the victim line on
       the next cycle, and a store hit, then a same-set miss with the other
       ways reserved, with the memory image checked. Pipeline model.
   * - R2
     - high
     - Partial stores S1 and S2 and a load of the row that S1 wrote arrive on
       consecutive cycles. S2 overwrites the single merge register, so the
       load misses the bytes of S1. A partial store followed by a whole vector
       store beat to the same row lets the older merged write land last.
     - The pending-write table has four data entries. Reads are forwarded
       from it, and a younger write folds its bytes into a pending entry for
       the same row.
     - ``hazards`` (planned): back-to-back partial stores, then a load
       of the first row, and a partial store, then a vector store beat to the
       same row. Pipeline model.
   * - R3
     - high
     - A request replays on a full target list, and replays outrank internal
       operations. The install of an older MSHR never runs, the fill buffer
       never frees, and ``r_ready`` stays low, which stalls R for all four
       banks.
     - Internal operations outrank replays, and a replayed request waits
       until its cause has cleared.
     - ``stress`` (planned): target lists and MSHRs full under
       continuous traffic. Deadlock check of the pipeline model.
   * - R4
     - high
     - A lane store is accepted one cycle before a vector load that covers its
       line. Rule 2 holds the store for the load, and rule 4 holds the load for
       the store, so neither moves.
     - Each request carries the number of the last vector command accepted
       before it. Rules 2 and 3 apply only to requests accepted after the
       command.
     - ``ordering`` (planned), with the lane's path blocked at that
       moment. Message model.
   * - R5
     - high
     - A flush is written while a vector store, or a lane store to a resident
       line, is in flight. The walk passes the set first, and the store
       installs a dirty line after the walk.
     - The ports close (``vsd`` stays open), the access partition drains, and
       a flush marker follows every granted request into each bank. A bank
       walks once the marker is in its tag stage and the bank is idle.
     - ``flush`` (planned): a flush during a vector store and during
       lane stores, with the memory image compared after the flush.
   * - R6
     - high
     - ``rst_n`` is asserted during an APB write before the ``clk`` side has
       acknowledged. Each side waits for the other's signal to drop, and
       ``apb_pready`` stays low.
     - Only the APB side waits for the acknowledge to drop after its reset.
       The ``clk`` side serves a request that is already high as a new
       access. The interface states that such a write can happen twice.
     - ``reset`` (planned): ``rst_n`` during an APB write and
       ``apb_rst_n`` during an APB access, each followed by an access in the
       first cycle after the reset.
   * - R7
     - high
     - The kit's simulation models of both macros OR a write into the old
       word. Tags cleared after reset stay unknown, and the first access
       corrupts the data array in simulation.
     - Our own models of both macros, in which a write replaces the word, are
       used in every RTL and netlist simulation.
     - Four-state reset check, and every bench run on RTL and netlists.
   * - R8
     - medium
     - Eight return buffer slots, each held for 8 to 10 cycles, stall the
       splitter. A 128-word load with a base 7 words past a line boundary
       (17 lines) takes 28 to 30 cycles against the limit of 27.
     - Twelve slots.
     - ``latency`` (planned) measures ``vload128_cycles`` at base offsets of
       0 and 7 words.
   * - R9
     - high
     - All four banks' request and response channels leave the crossbar
       column through the spine, about 1,300 wires at its west end rather
       than 1,050. A 26 um spine holds them only with 350 wires running the
       whole span on M2.
     - The spine is sized from the west-end count, about 33 um.
     - Top-level global route, with the overflow and the congestion at the
       spine's west end kept in the run record.
   * - R10
     - medium
     - With the wider spine the die came to 1.70 times as wide as tall,
       below the planned ratio.
     - Width added in the top columns (crossbar column 50 um, east column
       40 um), for about 410 x 217 um.
     - Floorplan check script, which reports the aspect ratio and the channel
       widths.
   * - R11
     - medium
     - The access partition's flip-flops alone take about 2,000 um2 of its
       2,900 um2 cell basis, so it would start well above 58%.
     - Area derived from about 6,500 flip-flops, about 33 x 215 um.
     - First synthesis, with the cell area compared with the starting
       utilization in the run record.
   * - R12
     - high
     - A store hits a clean line and queues the tag write that sets its dirty
       bit. On the next cycle a miss in the same set picks that way as its
       victim, reads the tag as clean and drops the line without a
       writeback. The store is lost.
     - A miss whose chosen victim way has a pending tag write is replayed
       until the write is done.
     - ``hazards`` (planned): a store hit on a clean line, then a miss
       that evicts it. Pipeline model.
   * - R13
     - high
     - A bank sends the last dirty line of a flush and reports done at the end
       of the walk. ``FLUSH_BUSY`` clears while the write still waits for
       its B response, so memory does not yet hold the line.
     - A bank reports flush done only when its walk has ended and its
       writeback buffer is empty with the last B response received.
     - ``flush`` (planned), with B responses delayed. Message model.
   * - R14
     - high
     - A vector store is accepted, and the lanes compute its data from
       microthread loads. The flush closes the lane request ports at once, so
       the loads are never accepted, the store never gathers its data and the
       drain never ends.
     - The vector command port closes first. The lane request ports stay open
       until every accepted vector store has gathered its data, then close.
       The ``vsd`` ports stay open.
     - ``flush`` (planned): a flush while a vector store waits for
       data that depends on a microthread load.
   * - R15
     - medium
     - The number of ``vsd`` beats a lane sends, and of vector return beats it
       receives, was not defined for lengths that are not a multiple of 8. In
       a 9-word store, lanes 1 to 3 hold two elements and lane 0 three, and
       the lanes and the gather could disagree on the beat count and hang or
       drop data.
     - Each lane sends and receives ``ceil(n/2)`` beats, n being its own
       element count, and none when n is 0.
     - ``vector`` (planned): every length from 1 to 128 at several
       base offsets, with beats counted per lane.
   * - R16
     - high
     - ``clk`` and ``rst_n`` were planned on the west edge. ``vmu_access`` is
       215 um tall in a 217 um die and owns M1 to M6, and the top has no
       horizontal layer over the partitions, so nothing can be routed from
       those pins past it to the rest of the logic.
     - ``clk`` and ``rst_n`` enter on the south edge below the crossbar
       column, where the clock trunk starts, and ``vmu_access`` is fed from
       its east side.
     - Floorplan check script (pin sides), and the top-level clock tree and
       route.
   * - R17
     - medium
     - The protocol models used two lines in one two-way set, where no line is
       ever evicted. A dirty eviction, the wait for B and the replay causes
       that need a victim are never reached, so the models pass those cases
       without testing them.
     - The models use at least three lines that map to one two-way set.
     - ``make model`` (planned) at that size.
