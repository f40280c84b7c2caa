Ormer-VMU implementation plan
=============================

Ormer-VMU is the vector memory unit of one vector-thread core. Four lanes of
32 microthreads each and a vector command port share a 32 KB write-back,
write-allocate data cache behind one AXI4 port with 128-bit data. The cache has
four banks, interleaved by 32-byte line, and each bank has four ways of 64
sets. We build it in ASAP7 for 850 MHz at the slow corner (``clk`` period
1.176 ns) as three levels.

.. list-table::
   :header-rows: 1
   :widths: 14 10 46 12 28

   * - Level
     - Placed
     - Contains
     - Cells
     - Macros
   * - ``vmu_bank``
     - four times
     - request pipeline, tag compare, MSHR file, pending-write table, fill
       buffer, writeback buffer, read-merge-write, response queue
     - 21,715
     - 4 x ``fakeram7_64x21`` (tags, one per way), 2 x ``fakeram_256x128``
       (data)
   * - ``vmu_access``
     - once
     - lane input queues, return queues, command queue, vector splitter,
       store buffers, vector return buffer, ordering checks, flush drain
     - 28,068
     - none
   * - ``ormer_vmu``
     - top
     - request and response crossbars with their stations, memory-port
       arbiter, refill broadcast, APB registers, reset and clock-domain
       synchronizers
     - 18,183
     - none

The cell counts are those of the current synthesis, standard cells only (the
top without its partitions). We had estimated 20,000 cells for each partition
and 13,000 for the top, and each level's sign-off limit is twice its estimate.
The access partition came out 40% above its estimate, mainly because it has
9,438 flip-flops instead of about 6,500 (see Floorplan). The top is 40% above
its estimate too, and both stay well within their limits.

Memories are reached only through ``vmu_sram_tag`` and ``vmu_sram_data``, clock
gates through ``vmu_clock_gate`` and synchronizers through ``vmu_sync`` and
``vmu_reset_sync``. The sizes live in the package ``vmu_pkg``. The bank is
instantiated without parameter overrides, and the four copies share one
netlist.

``MSHR_COUNT`` is 6. The range of 6 to 12 was left open until the first
synthesis of the bank, which gave these counts.

=========== ======
MSHRs       Cells
=========== ======
8           24,114
7           22,618
6           20,954
=========== ======

Each MSHR costs about 1,600 cells. Six is the lowest value that the range
allows, so the bank stays above its 20,000-cell estimate. We keep it there
rather than pad the bank up to the figure or cut function to get below it.
Later changes to the bank RTL brought it to the 21,715 cells above.

The kit's simulation models of both macros OR a write into the old word, which
leaves tags unknown after they are cleared. All RTL and netlist simulations use
the project's models instead. In them a write replaces the word, a read returns
the word as it was before the edge, and the output is unknown after an edge at
which the enable was low. Read data is therefore valid for one cycle only, the
cycle after an enabled edge, and the RTL must take it in that cycle.

Address map and cache organization
----------------------------------

Byte addresses are 32 bits wide.

======= ============================================================
Bits    Use
======= ============================================================
[4:0]   byte in the line
[6:5]   bank
[12:7]  set
[31:13] tag (19 bits)
======= ============================================================

Inside the unit a *line* is ``{tag, set}``, which is ``address[31:7]`` (25 bits)
without the bank bits. The banks deal only in lines and the top inserts the
bank number on AXI, which keeps the four bank copies identical. A
*word* on the internal channels is ``address[4:3]``, the doubleword within the
line. ``word[1]`` picks the data macro and ``word[0]`` the 64-bit half of that
macro's 128-bit row.

There is one tag macro per way, and a tag write touches one way only. A tag word
is ``{valid, dirty, tag[18:0]}``, 21 bits. A data macro row is
``{way[1:0], set[5:0]}``. Data macro 0 holds bytes 0 to 15 of each line and
macro 1 bytes 16 to 31. A whole line is thus read or written in one cycle, and a
64-bit access uses one macro. Because the macros have no write mask, any store
that covers less than a whole 128-bit row is a read-merge-write.

For example, a lane load of ``0x8000_1A48`` goes to bank 2, set 52, tag
``0x40000``, line ``0x100_0034`` and word 1. It reads data macro 0 at row
``{way, 52}`` and returns bits [127:64] of that row.

Replacement is tree pseudo-LRU per set (three flip-flops a set). The victim is
an invalid way if there is one, else the pseudo-LRU way, and ways that an MSHR
has reserved are skipped in both cases.

Lane requests address an aligned doubleword with eight byte enables. A vector
command carries a word address and a length of 1 to 128 words. Element e
belongs to lane ``e mod 4`` as its slot ``e div 4``.

Pipelines and latency
---------------------

Each channel that crosses a level boundary is valid/ready (the returns into
``vmu_access`` have no ready) and comes from a register on the driving side. A
top station is a two-entry skid buffer. Latency counts clock edges from the
lane request handshake at edge 0 to the edge at which the data is in the lane
return register.

.. list-table:: Load hit
   :header-rows: 1
   :widths: 8 14 78

   * - Edge
     - Level
     - Step
   * - 1
     - access
     - lane input register, return-queue slot allocated
   * - 2
     - access
     - bank select and ordering checks, source output register
   * - 3
     - top
     - request crossbar arbitration into the station at the bank edge
   * - 4
     - bank
     - bank input register, set index to the four tag macros
   * - 5
     - bank
     - tag macros sample, and the way compare drives the data macro address
       in the same cycle, with the MSHR match beside it
   * - 6
     - bank
     - data macros sample
   * - 7
     - bank
     - response register (word select, fill-buffer and merge bypass)
   * - 8
     - top
     - response crossbar station beside ``vmu_access``
   * - 9
     - access
     - return-queue bypass into the lane return register

.. list-table:: Refill, critical beat
   :header-rows: 1
   :widths: 8 14 78

   * - Edge
     - Level
     - Step
   * - 1
     - top
     - AXI R input register in the east column
   * - 2
     - top
     - refill broadcast station at the bank edge
   * - 3
     - bank
     - refill register, fill buffer write
   * - 4
     - bank
     - response register (critical word bypass)
   * - 5
     - top
     - response crossbar station beside ``vmu_access``
   * - 6
     - access
     - lane return register

A hit takes 9 cycles against the specification's limit of 11, and the critical
refill beat 6 against 8. The two spare cycles on each path are kept for one
extra station on the longest span, in case placement needs it, and are not
spent on logic.

The bank's critical path starts at edge 5. The tag macros' data goes through
a 19-bit compare and the way encode to the data macro address, which must meet
the data macros' setup at edge 6. The figures below rest on the abstract SRAM
models and are estimates. Because the models are typical only, their
delays are taken 10% worse.

================================================== =====
Item                                               ps
================================================== =====
period                                             1,176
setup uncertainty                                  35
tag macro access, 218 ps taken 10% worse           240
data macro address setup, 50 ps taken 10% worse    55
left for compare, way encode, mux and wires        846
================================================== =====

That is comfortable on paper, as long as the tag and data macros stay within a
few tens of microns of each other.

Vector loads
~~~~~~~~~~~~

A 128-word unit-stride load covers 16 lines, or 17 when its base is not
line-aligned. The splitter issues one line request per cycle, from edge 2 on,
and consecutive lines go to consecutive banks, so each bank sees one line every
four cycles. A bank reads both data macros at once, takes the whole line into
its response queue and sends it as two 128-bit beats on consecutive cycles. The
response crossbar has two vector beat outputs (``vret0`` for banks 0 and 1,
``vret1`` for banks 2 and 3), so one line a cycle reaches the return buffer.

Line i enters the source output register at edge 2 + i. Its second beat is in
the bank response register at edge 8 + i and at the crossbar station at edge
9 + i, and the lane beats that need it leave at edge 10 + i. For an aligned
load the last line is i = 15, and the load completes at edge 25. With a base 7
words past a line boundary the last line is i = 16 and the load completes at
edge 26. The limit is 16 + 11 = 27 cycles from the command handshake.

The return buffer slot count follows from how long a line holds its slot at
full rate. The slot is reserved when the line request is issued.

=================================================== ======
Step                                                Cycles
=================================================== ======
issue to the second beat in the response register   6
response crossbar station                           1
lane return register                                1
wait for the next line when the base is unaligned   1
reserve station, if placement needs it              1
registered slot release back to the splitter        1
total                                               11
=================================================== ======

At one line a cycle, 11 slots are in use at once. We build 12
(``RETURN_BUFFER_SLOTS``), which leaves one spare. The splitter then does not
wait for a slot at full rate. With 8 slots a 17-line load stalls and takes 28 to
30 cycles.

Measured
~~~~~~~~

The bench measures the latencies on the RTL, each uncontended.

=================================== ====== ======== =====
Figure                              Plan   Measured Limit
=================================== ====== ======== =====
load hit                            9      9        11
critical refill beat                6      6        8
128-word vector load, base 0        25     26       27
128-word vector load, base 7 words  26     27       27
=================================== ====== ======== =====

The vector load takes one cycle more than the count above, so at a 7-word
offset it has no cycle to spare. A reserve station on the request or response
path would put it over the limit, even though the load hit and the refill beat
could still absorb one.

In synthesis the bank's worst internal path does start at edge 5, but it runs
from a tag macro through the way compare into the pending-write table rather
than to the data macro address. It meets the period with 0.2 ps to spare on
the netlist without wires. The routed bank meets setup at SS with 18.9 ps,
and its worst path there is the ``rsp_valid`` output.

Bank partition
--------------

The bank takes four kinds of request. A microthread load (``KIND_LOAD``)
returns the doubleword picked by ``req_word``. A microthread store
(``KIND_STORE``) arrives with its data and eight byte enables already placed in
the macro row picked by ``req_word[1]``. A vector line load (``KIND_VLOAD``)
returns the whole line in two beats, and a vector store beat (``KIND_VSTORE``)
writes one 128-bit half with whole-word enables. Stores have no response. A
request with ``req_flush`` set is a flush marker, described under the flush
walk below.

Request pipeline
~~~~~~~~~~~~~~~~

The pipeline is in order. At edge 4 a request enters the input register, and
in the cycle after it an arbiter picks what goes to the tag macros, in this
order:

#. an internal operation (line install, victim read, tag write, merged-word
   write),
#. the oldest replayed request, once its cause has cleared,
#. the request in the input register.

Internal operations therefore can't be starved by replays, and new requests
see a bubble while one runs. ``req_ready`` is a register output, computed one
cycle ahead from the input register, the replay queue and the response queue.

In the tag stage (edge 5 to 6) the four tag words are compared with the line's
tag, the MSHRs are searched for the line, and the pending-write table is
checked. A hit drives the data macro address at once. The request leaves the
tag stage at edge 6, where its outcome is registered and, on its last pass,
``evt_hit`` or ``evt_miss`` is raised for one cycle. In the data stage the
macro output is taken into the response register with the word selected, or
replaced by forwarded data from the fill buffer or the pending-write table.

Pending-write table
~~~~~~~~~~~~~~~~~~~

A tag or data write is decided in the tag or data stage but reaches the macro
a few cycles later, as an internal operation. In between it waits in the
pending-write table, and each request checks it.

* A request that hits a way whose pending tag write sets the dirty bit goes
  ahead and takes the way as dirty. The tag it read is right apart from that
  bit, and the pending write supplies it. The only other tag write that can
  wait on a valid way invalidates a victim, and that way is reserved by its
  MSHR, so a hit on it is replayed by the next rule.
* A request that would hit a way reserved by an MSHR as its victim is replayed
  for the same reason.
* A miss whose chosen victim way has a pending tag write is replayed. Without
  this, a store hit that is still waiting to set the dirty bit would be evicted
  as clean and its data lost.
* A read of a macro row with a pending merged write, a victim read included,
  is served from the table.
* A younger write to a row with a pending merged write folds its bytes into
  that entry, so writes reach the macro in request order.

The table has four data entries, enough for back-to-back partial stores, and a
tag entry for each tag write that the pipeline can decide before the first of
them is written. It never fills. A write that found it full would be a design
error.

Read-merge-write
~~~~~~~~~~~~~~~~

A store that hits and covers less than a whole row reads the row in the data
stage, merges its bytes in the next cycle and writes the row back two cycles
after the read. The merged row sits in the pending-write table until then, and
reads of the same row take it from there. A store that covers a whole row
(a full vector store beat) is written without the read. A store that hits a
clean line also queues a tag write to set the dirty bit.

Misses and the MSHR life cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank has ``MSHR_COUNT`` MSHRs with up to four targets each. A miss that
matches an open MSHR joins it as a target, in order, keeping its return slot
and, for a store, its data and byte enables. A miss that matches none
allocates one. An MSHR goes through these steps.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Step
     - What happens
     - Done when
   * - allocate
     - The miss becomes the first target. A victim way is chosen and
       reserved, and a tag write to invalidate it enters the pending-write
       table.
     - at once
   * - victim read
     - A dirty victim is read from both data macros into the writeback buffer
       by an internal operation.
     - the line is in the buffer
   * - writeback
     - The buffer sends AW, then W half 0 and half 1 (``w_last``), and holds
       the line until its B response. ``evt_writeback`` pulses when AW is
       accepted.
     - B received
   * - read issue
     - AR for the line, critical half first (``ar_half`` is ``req_word[1]``
       of a microthread load and 0 otherwise). It waits while the writeback
       buffer holds the same line without its B response, because AXI does
       not order a read after a write on another channel.
     - AR accepted
   * - fill
     - Both R beats enter the fill buffer. The critical beat answers the
       first target at once when it is a microthread load. After the last
       beat the MSHR is closed and takes no more targets.
     - last beat written
   * - target apply
     - Targets are applied in order, one a cycle. Stores merge into the fill
       buffer and loads read from it, so each load sees exactly the stores
       that are older than it. A load already answered by the critical beat
       is skipped.
     - last target applied
   * - install
     - The line is written to both data macros and the tag is written valid,
       dirty if any target was a store.
     - tag write done
   * - free
     - The reservation on the victim way is released.
     - at once

Reads use one AXI ID per bank, so the bank's refills return in issue order and
one fill buffer suffices. While the fill buffer is busy with an earlier line,
``r_ready`` is low. Because all banks take R from one channel, a bank that fails to free
its fill buffer stalls the other three too. This is why installs must not
wait behind replays.

The writeback buffer holds one line, so a bank has at most one AW outstanding
until its B. ``w_valid`` is raised only together with or after the accepted AW.
The bank ignores ``r_resp`` and ``b_resp``, which the top records.

Replay
~~~~~~

A request that can't proceed is replayed. Any younger request already in the
pipeline (one in the tag stage and one in the input register at most) is
squashed and kept behind it in the replay queue, in the original order, which
keeps the order of requests to one line within a bank. The bank takes no new
request while the queue holds anything, and the head waits until its cause
has cleared.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Cause
     - Clears when
   * - miss with no free MSHR
     - an MSHR frees
   * - match on an MSHR with four targets
     - that MSHR frees
   * - match on an MSHR that is closed but not yet installed
     - that MSHR frees
   * - miss with all four ways of the set reserved
     - an MSHR of that set frees
   * - miss with a dirty victim while the writeback buffer is busy
     - the B response arrives
   * - hit on a way reserved as a victim
     - the MSHR frees
   * - miss whose victim way has a pending tag write
     - the pending tag write is done
   * - flush marker while the bank is busy
     - the MSHRs, the pending-write table and the internal operations are
       empty

Events count only the last pass of a request through the tag stage. A replayed
or squashed pass raises neither ``evt_hit`` nor ``evt_miss``.

Response queue
~~~~~~~~~~~~~~

The response queue sits in front of the response register and has an entry
for each beat that a request can still produce between the input register and
the response register, replay queue included. The bank accepts a request only
when the queue has room for its beats (one for a load, two for a vector line
load, none for a store). Critical beats and applied load targets take a free
entry when there is one and otherwise wait. ``rsp_valid`` and the payload hold
until ``rsp_ready``, which is the crossbar's grant.

Tag initialization
~~~~~~~~~~~~~~~~~~

After reset the bank writes ``{valid 0, dirty 0, tag 0}`` to set 0 to 63 of all
four tag macros at once, which takes 64 cycles. It then raises ``ctl_init_done``
and keeps it high, and only after that may ``req_ready`` rise. The data macros
are not cleared, because an invalid line is never returned.

Flush walk
~~~~~~~~~~

A flush marker goes down the pipeline like a request. In the tag stage it is
replayed until the MSHRs, the pending-write table and the internal operations
are all empty, which lets the installs and writes that are still due run first.
Writes that are still pending also outrank walk steps in the choice of the
next internal operation, so no walk step can read a row before its write.
The bank then walks set 0 to 63. For each set it reads the four tags, writes
back each dirty way through the writeback buffer one at a time, and writes all
four tags invalid. The bank raises ``evt_flush_done`` for one
cycle only when the walk has ended and the writeback buffer is empty with its
last B response received. Reporting done at the end of the walk would let
``FLUSH_BUSY`` clear while the last line was still on its way to memory.

Access partition
----------------

Lane input and return queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane request enters the lane's two-entry input queue at edge 1. The head of
that queue is the lane input register. Each request is tagged on entry with a
vector command number, described under the ordering checks, and a load also
takes the lowest free entry of the lane's eight-entry return queue.
``laneN_req_ready`` is a register output, so it falls one cycle ahead, when the
input queue or the return queue will be full. The return queue does not count
an entry that leaves in the same cycle, which keeps the response ready off this
path and can drop the ready one cycle early. A full return queue holds stores
back too.

At edge 2 the head gets its bank from address bits [6:5], passes the ordering
checks and moves into the lane's source output register. That register holds
the store data once and drives it to both 64-bit halves of ``srcS_data``,
because ``srcS_be`` marks the half that is written. Each lane path is in
order. A request held by an ordering check holds the lane's later requests
behind it, so rule 1 below needs no separate check.

Returns write their entry directly (``retR_slot`` is the entry number), since
the entry was reserved at acceptance. An entry may leave when it is complete
and no older entry of the same microthread is still open. Which entries may
leave is kept in a register, and the lowest of them leaves first. Each
microthread's loads therefore return in order, while other microthreads can
pass a miss. When no entry may leave and the return that arrives has no older
open entry, its data goes straight into the lane return register (edge 9).

Vector beats and microthread returns share the lane return register. A vector
beat takes it when the queue offers nothing and no return arrives, and
otherwise the two take turns.

Vector splitter and return buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Accepted vector commands wait in a four-entry command queue. The splitter
works on the oldest command that has requests left and issues them on
``src4``, one a cycle.

* A load issues one ``KIND_VLOAD`` for each line. Each takes a return buffer
  slot (0 to 11) at issue, and the splitter waits when none is free.
* A store issues one ``KIND_VSTORE`` beat for each line half that holds
  elements of the command, so a half with no word to write is skipped. A beat
  is issued only once every lane with a word in that half has the word in its
  store buffer, which gives vector stores up to half a line a cycle.

A command leaves the queue with the grant of its last request.
``vcmd_idle`` is a register output that is high when the queue is empty. The
flush markers leave through the same source register and go before any line
request.

The return buffer holds twelve line slots of 256 bits, which the splitter
reserves in order. Lane beat j of lane N carries elements ``8j+N`` and
``8j+4+N``. With a base that is not line-aligned those two words can come from
adjacent lines, in which case the beat takes its first word from the high half
of one slot and the second from the low half of the next.

A line half that arrives on ``vret0`` or ``vret1`` is caught in a landing
register of its channel and stored in its slot one cycle later, rotated so that
each lane reads its own 32-bit column. Each lane walks the slots in order and
takes each word from the arriving half, the landing register or the slot,
whichever holds it. A half is thus passed to the lanes in the cycle it arrives.
The oldest slot is released once both its halves are present and no lane still
points at it. The last beat of a lane has mask ``2'b01`` when the lane holds an
odd number of elements.

Store gather
~~~~~~~~~~~~

Vector store data arrives on each lane's ``vsd`` port, two words a beat, in
slot order. Each lane has a store buffer of four words, filled a beat at a
time. The buffer counts the beats that the accepted store commands still owe
it and raises ``vsd_ready`` only while beats are owed and a beat fits. A line
half takes at most one word from each lane. Column c of the half holds the word
of lane (c - offset) mod 4, where offset is the command's word offset within a
half (address bits [3:2]), and the byte enables cover whole words. A lane thus
gives at most one word a cycle, and a ``vsd`` beat every other cycle keeps up.

Each lane sends and receives exactly ``ceil(n_N/2)`` vector beats, where n_N is
the number of the command's elements that belong to lane N, and none when n_N
is 0. For example, a command of 9 words gives n = 3, 2, 2, 2, so lane 0 sends
two beats (the second with one word) and lanes 1 to 3 one beat each. A command
of 3 words gives lane 3 no beat at all. Beats of several accepted store
commands follow the order of the commands.

Ordering checks
~~~~~~~~~~~~~~~

The ordering rules are decided in the access partition, and they are all that
the interface promises. Each accepted vector command gets the next command
number. Each microthread request is tagged at acceptance with the number of
the last command accepted before it, and a request accepted in the same cycle
as a command counts as after it. "Before" and "after" are thus fixed at the
ports. A request is granted in the cycle of its ``srcS`` handshake.

#. Requests of one lane to one line keep their order (the lane path is in
   order).
#. A microthread store accepted after a vector load, to a line that the load
   has not yet had granted, is held until it has.
#. Microthread loads and stores accepted after a vector store are held in the
   same way.
#. A vector command issues its first line request only after every
   microthread request accepted before it, loads included, has been granted.
   Loads count because a vector store must land after the reads of earlier
   loads.
#. Vector commands take effect in the order accepted.
#. Any other two requests to one address complete in request crossbar grant
   order. The bench accepts either outcome.

Rules 2 and 3 compare the request at the head of each lane's input queue with
every queued command that still has lines to grant. A command spans at most 17
lines, so its lines lie in the 32-line block (1 KB) of its first line or in
the next block. Each command keeps its next ungranted line and its last line as
counts from the start of its first block. The request's line is placed in that
count by comparing its block with the command's first and next block, and is
then compared with both bounds. The next block wraps at the top of the address
space, so a command that wraps is handled too. The last line and the next block
are worked out in the cycle after the command is accepted. Until then the
command holds every request that it could hold, whatever its line.

For rule 4 the splitter issues nothing while any lane holds a request accepted
before the command, in its input queue or in its source output register.
Rules 2 and 3 hold only requests accepted after the command, and rule 4 waits
only for requests accepted before it, so the rules can't wait on each other.
This is the fix for a lane store accepted one cycle before a vector load to
its line, which each rule would otherwise hold for the other.

An ungranted microthread request holds back all later commands, and its number
is therefore at most one behind the oldest command still in the queue. A
command number two bits wider than the command queue index (4 bits for 4
entries) thus compares correctly modulo its range.

Note that with in-order lanes, a request held by rule 3 also holds its lane's
later requests to other lines. If a vector store's ``vsd`` data depends on such
a later load, the store can't complete. Lane software must not make a vector
store's data depend on a load that follows, in the same lane, a request made
after the store command to one of the store's lines.

Flush drain
~~~~~~~~~~~

On ``ctl_flush_start`` the access partition drains in this order.

#. ``vcmd_ready`` falls at once.
#. The lane request ports stay open until every accepted vector store has
   gathered its data, and then close. A vector store may wait for data that a
   lane computes from a microthread load, so closing them at once could hang
   the flush.
#. The ``vsd`` ports stay open throughout.
#. When no lane holds a request, the command queue is empty (``vcmd_idle``
   high), the splitter's source register is empty and no store word is left in
   the store buffers, the splitter sends one flush marker to each bank on
   ``src4`` (``srcS_flush`` set, ``srcS_bank`` 0 to 3 in turn), behind all
   granted requests.
#. On ``ctl_flush_done`` the ports reopen.

Loads accepted before the ports closed return normally during the flush.

Timing
~~~~~~

The first synthesis of the access partition missed the period on paths from
the crossbar grant (``src4_ready`` above all), from the slot numbers of the
vector return channels and from the arithmetic on a new command. We split
these paths by one rule: a late signal only picks between results that were
worked out from registers, or enables a clock gate.

* The command queue writes its free tail entry from the port every cycle, so
  an accept only moves the tail. A command's last line and next block are
  worked out in the cycle after it is accepted.
* The splitter keeps each lane's share of the next request in registers,
  loaded a cycle ahead. The store buffers, the command queue head and the
  return buffer tail are worked out for both outcomes of the grant, or move
  behind clock gates that the grant enables.
* The return buffer lands each arriving half in a register before storing it,
  and settles each lane's beat from registers except for the two arrival
  compares.
* The return queue keeps in a register which entries may leave.
* The reset goes from the partition's ``rst_n`` pin to every block
  unregistered, so that the ports take it at the same edge as the top. The
  top's copy of the reset stands beside the pin, and the partition's reset
  tree has the rest of the cycle.

Synthesis now meets the period with 64 ps to spare, and the latencies did not
change. The rework added about 560 flip-flops (to 9,438) and 160 um2 of cells,
and a request in the first cycle of a command is held while that command's
last line is unknown, as described under the ordering checks.

Top level
---------

Crossbars and stations
~~~~~~~~~~~~~~~~~~~~~~

The request crossbar takes the five sources (four lanes and the splitter) to the
four banks, round-robin per bank, into a two-entry station for each bank.
``srcS_ready`` is the grant, combinational from the sources' valid and bank
signals and from the stations' registered readies. The stations can be up to
about 250 um from the arbiter, so the arbiter uses a copy of each station's
state kept beside it (a count of free entries), which keeps the grant path
short.

The response crossbar takes the four bank response channels to four lane
return channels of 64 bits and the two vector beat channels, round-robin per
output. Its outputs always have reserved room in ``vmu_access`` and carry no
ready. ``rsp_ready`` is the grant back to each bank. It is the longest loop
across the levels, so the arbiter stands in the middle of the spine, about
150 um from every bank's response pins, and the loop is the first place for
the reserve station if it does not fit. A
station there makes ``rsp_ready`` a register output, which the bank accepts
unchanged.

Memory-port arbiter and refill broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arbiter in the east column serves the banks' AR and AW channels
round-robin. It builds ``axi_araddr`` as ``{ar_line, bank, ar_half, 4'b0}`` with
``arlen`` 1, ``arsize`` 4, WRAP and ``arid`` = bank, and ``axi_awaddr`` as
``{aw_line, bank, 5'b0}`` with ``awlen`` 1, INCR and ``awid`` = bank. It keeps W
beats in AW order. R and B are routed by ID. R data travels west on one 128-bit
broadcast bus with a station at each bank edge, and each bank takes the beats
that carry its ID. The other AXI fields are constant, as the interface lists.

To give ``ERROR_ADDR`` for a read error, the top keeps the line of each
outstanding read, in a queue of ``MSHR_COUNT`` entries per bank, because R
carries only the ID. For a write error it keeps the line of the one outstanding
AW per bank.

APB registers and the clock-domain handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers (identification, control, status, error address and the per-bank
hit, miss and writeback counters) are specified in *Ormer-VMU interface*,
section Registers. They live in the ``clk`` domain, in the APB block at the
north end of the crossbar column. The counters count the banks' ``evt_`` pulses.
A FLUSH write while ``FLUSH_BUSY`` is low sends ``ctl_flush_start``. The top
then collects ``evt_flush_done`` from all four banks, sends ``ctl_flush_done``
and clears ``FLUSH_BUSY``. ``ctl_init_done`` is the registered AND of the four
banks' ``ctl_init_done``.

An APB access crosses by a four-phase handshake.

#. The APB side takes the address, write flag and data into registers and
   raises the request.
#. The ``clk`` side sees the request through ``vmu_sync``, performs the access,
   takes the read data and error flag into registers and raises the
   acknowledge.
#. The APB side sees the acknowledge through ``vmu_sync``, completes the access
   with ``apb_pready`` and drops the request.
#. The ``clk`` side drops the acknowledge when it sees the request low.

The payload is held while it crosses, so it needs no synchronizer. Its delay
is bounded to one ``clk`` period, which is less than the two synchronizer
stages that the request or acknowledge takes. An access takes a few
``apb_clk`` cycles.

After an ``apb_rst_n`` reset the APB side waits for the acknowledge to be low
before it raises a new request. The ``clk`` side serves no request while
``apb_rst_n`` is low, which it sees through a two-stage synchronizer and one
more register. At power-up the APB side's request and payload are undefined
until its own reset acts, which can be after ``rst_n`` has ended, and the third
stage makes the pin's rise arrive after the fall of a request that the APB
reset cleared.

The acknowledge has no ``rst_n`` reset and falls only when the request does.
An access that the ``clk`` side acknowledged before a ``rst_n`` reset is
therefore completed by the APB side with that result and is not served again,
and its read data stays as it was while the APB side may capture it. An access
that was not yet acknowledged is served after the reset. Neither reset alone
can hang the APB bus, and a write caught by a ``rst_n`` reset is performed once,
before or after it, as the interface states.

Partition interfaces
--------------------

The port lists are fixed in the RTL. Each level has ``clk`` and ``rst_n``, and
inside a partition ``rst_n`` is a synchronous active-low reset. Each channel
comes from a register on the driving side. The scan ports exist at all levels,
``scan_out`` is tied to 0 in the RTL, and the chains are stitched in layout.

Bank
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1
     - request handshake, ``req_ready`` from a register
   * - ``req_kind``
     - in
     - 2
     - ``KIND_LOAD``, ``KIND_STORE``, ``KIND_VLOAD``, ``KIND_VSTORE``
   * - ``req_flush``
     - in
     - 1
     - flush marker (the other fields are don't care)
   * - ``req_line``
     - in
     - 25
     - ``{tag, set}``
   * - ``req_word``
     - in
     - 2
     - doubleword in the line (for ``KIND_VSTORE``, bit 1 is the half and
       bit 0 is 0)
   * - ``req_data``, ``req_be``
     - in
     - 128, 16
     - store data and byte enables placed in the macro row, unused for loads
   * - ``req_source``, ``req_slot``
     - in
     - 3, 4
     - copied to the response
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1
     - response handshake, ``rsp_ready`` is the crossbar grant
   * - ``rsp_source``, ``rsp_slot``
     - out
     - 3, 4
     - copied from the request (4 and a return buffer slot for a vector
       line)
   * - ``rsp_half``
     - out
     - 1
     - beat of a vector line (0 for bytes 0 to 15)
   * - ``rsp_data``
     - out
     - 128
     - the doubleword in [63:0] for a load, a half line for a vector line
   * - ``ar_valid``, ``ar_ready``, ``ar_line``, ``ar_half``
     - out, in, out, out
     - 1, 1, 25, 1
     - line read, ``ar_half`` is the critical half
   * - ``r_valid``, ``r_ready``, ``r_data``, ``r_resp``, ``r_last``
     - in, out, in, in, in
     - 1, 1, 128, 2, 1
     - this bank's read beats in read order, critical half first
   * - ``aw_valid``, ``aw_ready``, ``aw_line``
     - out, in, out
     - 1, 1, 25
     - line write
   * - ``w_valid``, ``w_ready``, ``w_data``, ``w_last``
     - out, in, out, out
     - 1, 1, 128, 1
     - half 0, then half 1 with ``w_last``
   * - ``b_valid``, ``b_ready``, ``b_resp``
     - in, out, in
     - 1, 1, 2
     - write response
   * - ``ctl_init_done``
     - out
     - 1
     - level, tags cleared
   * - ``evt_flush_done``, ``evt_hit``, ``evt_miss``, ``evt_writeback``
     - out
     - 1
     - one-cycle registered pulses
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan

Access
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``laneN_*``, ``vcmd_*``
     - 
     - 
     - the top's lane and vector ports, passed through the port buffer strip
   * - ``srcS_valid``, ``srcS_ready``
     - out, in
     - 1
     - request handshake to the crossbar (S is 0 to 3 for the lanes and 4
       for the splitter), ``srcS_ready`` is the grant
   * - ``srcS_bank``, ``srcS_kind``, ``srcS_flush``
     - out
     - 2, 2, 1
     - target bank, kind, flush marker (``src4`` only)
   * - ``srcS_line``, ``srcS_word``
     - out
     - 25, 2
     - as ``req_line`` and ``req_word``
   * - ``srcS_data``, ``srcS_be``
     - out
     - 128, 16
     - placed as the bank expects
   * - ``srcS_slot``
     - out
     - 4
     - for a lane the return-queue entry in [2:0] with [3] at 0, for the
       splitter the return buffer slot of a load
   * - ``retR_valid``, ``retR_slot``, ``retR_data``
     - in
     - 1, 3, 64
     - microthread load return for lane R, no ready
   * - ``vretV_valid``, ``vretV_slot``, ``vretV_half``, ``vretV_data``
     - in
     - 1, 4, 1, 128
     - vector line beat without ready, ``vret0`` from banks 0 and 1 and
       ``vret1`` from banks 2 and 3
   * - ``ctl_init_done``
     - in
     - 1
     - level, all four banks initialized
   * - ``ctl_flush_start``, ``ctl_flush_done``
     - in
     - 1
     - one-cycle pulses
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan

Reset and flush
---------------

``rst_n`` is taken in by ``vmu_reset_sync`` in the ``clk`` domain. The top gives
its own flip-flops and each partition a separate registered copy of the
synchronized reset, placed beside the partition's reset pin. Flip-flops with a
reset use a synchronous reset only, because ASAP7 scan flip-flops have no
asynchronous one. ``apb_rst_n`` is synchronized in the ``apb_clk`` domain in the
same way. Both synchronizers sample the pin on their clock, so the clocks must
run during reset and a reset pulse must last at least three cycles of its clock.

Counting edge 1 as the first ``clk`` edge that samples the pin low, the top and
the access partition take the reset at edge 4 (two synchronizer stages, the
copy, then the flip-flops), so their ports are quiet from edge 5. Each bank
registers its copy once more, so that its reset tree has a whole cycle, and
takes the reset at edge 5. The banks have no ports at the pins. After the pin
rises the banks clear their tags for 64 cycles, and the top sees all four
``ctl_init_done`` and passes it on, registered, to ``vmu_access`` and to
``STATUS.INIT_DONE``. This is about 70 cycles in all. Until then the lane,
``vsd`` and vector command readies and ``axi_rready`` and ``axi_bready`` stay
low. What each reset alone does at the ports is specified in *Ormer-VMU
interface*, section Reset.

A flush runs through all three levels.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Step
     - Level
     - What happens
   * - 1
     - top
     - An APB write of FLUSH while ``FLUSH_BUSY`` is low sets it and sends
       ``ctl_flush_start``.
   * - 2
     - access
     - The drain described above ends with a flush marker to each bank.
   * - 3
     - bank
     - Each bank walks its sets once the marker is in the tag stage and the
       bank is idle, and pulses ``evt_flush_done`` after the last B.
   * - 4
     - top
     - Once all four banks have pulsed since the start, the top sends
       ``ctl_flush_done`` and clears ``FLUSH_BUSY``.
   * - 5
     - access
     - The ports reopen.

Clocking and test
-----------------

======== =========== ========= =========================================
Clock    Port        Period    Domain
======== =========== ========= =========================================
clk      ``clk``     1.176 ns  everything except the APB interface
apb_clk  ``apb_clk`` 10 ns     the APB side of the handshake
======== =========== ========= =========================================

The two clocks are asynchronous, and the APB handshake is the only crossing.
Setup is timed at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and
fast corners, with 5% OCV, 35 ps of setup uncertainty and 8 ps of hold
uncertainty.

``clk`` and ``rst_n`` enter on the south edge below the crossbar column, where
the clock trunk starts. ``vmu_access`` takes them on its east side. It is
215 um tall in a 217 um die and owns M1 to M6, and the top has no horizontal
layer over the partitions, so a clock entering on the west edge would have no
route past it to the rest of the logic. The trunk feeds the crossbar column,
runs east along the spine to the bank pins and ends in the east column. The
banks' clock pins are on their spine edge. ``apb_clk`` and ``apb_rst_n`` enter
on the north edge above the APB block.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is held high by
case analysis and both clocks run at 100 MHz. All flip-flops are scan
flip-flops. Each partition has eight chains in the ``clk`` domain. The top joins
the 40 partition chains and the top's flip-flops into 16 chains on ``clk``
(``scan_in[15:0]`` to ``scan_out[15:0]``), balanced by length, and puts the
``apb_clk`` flip-flops on a seventeenth chain, from ``scan_in[16]`` to
``scan_out[16]``. No chain ends on the first stage of a
synchronizer, so that the stage's output keeps its light load and its full
settling time.

Clock gates are the ASAP7 ICG cell behind ``vmu_clock_gate``, with ``scan_en``
on the test enable, which opens all gates during shift. They gate MSHR
entries, return-queue entries, the return buffer slots, the fill and writeback
buffers, wide pipeline registers and the clock of every bank SRAM.

Clock tree
~~~~~~~~~~

Each level's tree is built by the tree builder from the level's clock pin,
with 20 ps of skew at most. The partitions enter the top's tree as sinks
with the insertion delay of their views (at SS about 206 ps for a bank and
243 ps for the access partition), so the builder clocks the top's registers
as late as the partitions' own. Stage 5 then puts delay buffers in front of
a partition clock pin that arrives early, and hangs each bank SRAM's clock
gate one level above the nearest free leaf buffer, never two on one net.

What the top's tree should cost on this outline follows from its reach. The
clock pin stands at x = 87.2 um on the south edge, and the farthest top
register, in the east column at (389.9, 130.1), is 433 um away. A
``BUFx16f`` stage on the clock layers covers 75 to 100 um in 38 to 45 ps at
SS, so the trunk to the east column takes about five stages and 210 ps. A
register behind a clock gate then needs four more stages (a buffer to the
gate, the gate, a buffer behind it and a leaf buffer), about 165 ps with the
``ICGx1`` gate, so the top's registers should sit near 375 ps. The banks need
their pins by about 170 ps and the access partition by about 130 ps, which a
direct route from the pin gives.

The built tree puts the top's registers at a mean of 421 to 463 ps at SS
(the builder's result moves by some 40 ps from run to run), 13% to 23% above
that figure. A trunk built by hand along this route, with the builder
growing trees from five taps on it, reached 457 ps, because the builder grew
six stages under each tap where the estimate has four. A clock pin in the
channel below the spine, larger tree buffers, a longer buffer spacing and
stronger clock gates were tried as well, and none came earlier than the
stock tree (record of the top's clock tree). The top keeps the stock tree.

Floorplan
---------

The die is a rectangle about 1.9 times as wide as tall. From west to east it
holds a strip of port buffers, ``vmu_access`` at full height, the crossbar
column, two columns of banks and the east column. The banks form a 2 x 2 array
around a west-to-east spine, with their pins on the edge facing it. The lane
and vector ports enter ``vmu_access`` from the west edge through the strip, AXI
enters the east column from the east edge, and APB enters the APB block at the
north end of the crossbar column. ``clk``, ``rst_n`` and the scan ports
enter on the south edge below the crossbar column.

The crossbar column holds both crossbars and their first stations, so all
request and response traffic meets there. The return stations stand in a
10 um strip along the east edge of ``vmu_access``, over the span of its
return pins, and the response arbiter in a 10 um square in the middle of the
spine, halfway between the response pins of the west and east banks, so that
the ``rsp_ready`` loop is about 150 um each way for every bank. The
floorplan script places both in regions that it finds from the placed blocks
and their pins. Left free, one return station spread 200 um into the spine.
The request stations are left to the placer, which puts them between the
crossbar column and the west banks. In regions at the bank edges they took
the spine's tracks, and global routing overflowed there (10% of the die over
capacity, 2,177 nets across x = 124.8 um against 1,536 tracks). Because the top has no horizontal
signal layer over the partitions, the request and response channels of all four
banks leave the crossbar column through the spine. The spine also carries the
refill broadcast bus and the west banks' memory channels, with stations where a
span needs one. The east column holds the AXI registers, the memory-port arbiter
and the refill broadcast source. The channel between the bank columns is plain
and may be 12 um wide at most.

Sizes
~~~~~

Utilization is cells plus macros over the core, and the starting utilization
counts the cells of the synthesized netlist. We size each partition for a
starting figure of 53% (bank) or 58% (access), and the outline check accepts
1 point either way. Macro sizes are those of the abstract models. Every core
has a margin of 0.54 um on each side, except the west and east sides of the
access partition (0.216 um), and a core width is a whole number of 0.054 um
sites. The table gives each size as built and how we got it, for the
frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Block
     - Size (um)
     - Derivation
   * - ``vmu_bank``
     - 142.83 x 90.72
     - The 84 um data macros with their halos set the height, 332 rows or
       89.64 um of core, an even count. The synthesized bank has 3,677 um2 of
       cells, and the two data macros of 16.72 x 84 um and four tag macros of
       5.51 x 11.2 um add 3,056 um2. At 53% these need 12,704 um2 of core,
       141.72 um at this height, which rounds up to 2,625 sites (141.75 um).
       The bank then starts at 53.0%, and its die is 12,958 um2.
   * - ``vmu_access``
     - 37.908 x 215.46
     - We estimated about 6,500 flip-flops (2,048 for the return queue data of
       4 lanes x 8 x 64 bits, 3,072 for the return buffer of 12 x 256 bits and
       about 1,400 for the rest), which gave 33 um at full height. The frozen
       RTL synthesizes to 9,438 flip-flops and 4,661 um2. At 58% these need
       8,036 um2 of core, 37.49 um at 214.38 um of core height, and the
       nearest whole number of sites is 694 (37.476 um). The partition then
       starts at 58.0%. With margins of four sites on the west and east
       sides the die is 8,168 um2, within the specification's 8,170 um2.
   * - crossbar column
     - 49.39 wide
     - What lies between ``vmu_access`` and the west banks. It holds the
       crossbars, their first stations and the APB block.
   * - west and east banks
     - 142.83 + 4.05 + 142.83
     - The bank columns stand 146.88 um apart, 16 pitches of the top's M7
       strap pairs (see Power grid), so that one pair stands astride the
       middle of every bank. That leaves a plain channel of 4.05 um between
       the columns, under the 12 um limit. The channel holds no logic, only
       the top's rails and straps.
   * - spine
     - 34.02 tall
     - At its west end it carries all four banks' request, response and event
       ports, 326 wires a bank or about 1,300 in all. M2, M4 and M6 give 64
       horizontal tracks per micron, and at 63% of them (the rest is left for
       vias to stations and bank pins) that is 40 wires a micron, so 1,300
       wires need 32 um. Further east fewer wires remain. The spine is what the
       core height leaves between the two bank rows.
   * - east column
     - 33.28 wide
     - What the die leaves east of the banks. It holds the AXI registers, the
       memory-port arbiter and the refill broadcast source, which sit beside
       the spine.
   * - die
     - 413.53 x 216.81
     - The width is 2.16 um of port strip, 37.908 for ``vmu_access``, 49.392
       for the crossbar column, 289.71 for the banks and their channel and
       33.282 for the east column, plus the core margins. The core is 215.73
       tall, one row more than the access partition, because the partition is
       lifted by 36 nm so that its pins land on the top's M4 tracks. It holds
       two bank rows of 90.72 and the spine, and the spare row lies above the
       north banks. The die is 89,658 um2 and 1.91
       times as wide as tall.

The die kept its size when the partitions grew to their starting utilization.
The two bank columns took 13.5 um and the access partition 0.65 um, which
came from the east column (6.75 um), the channel (6.75 um) and the crossbar
column (0.65 um). Before that the crossbar and east columns were about 40 um wider
than their logic needed, only to give the outline its ratio.

The specification gives the access partition a die of at most 8,170 um2,
which is the die at 57% of a synthesis of 4,502 um2, from before the timing
rework. With the 4,661 um2 of the frozen RTL and margins of two rows on every
side, a die of at most 8,170 um2 would start at 59.04%, outside 1 point of
58%. The margins on the long west and east sides are therefore four sites
(0.216 um) instead, which keeps the same 694-site core at 58.0% in a die of
37.908 x 215.46 um (8,168 um2). No cell of the top comes nearer than its own
0.54 um halo around the partition, and the pins on those sides are on M4,
which the rows do not use.

The pins on each edge, as placed:

============== ====== ===== ========== ===================================
Level          Edge   Pins  Span um    Pins per um
============== ====== ===== ========== ===================================
``vmu_bank``   south  668   1 to 141.5 4.7 over the groups, 5.5 where placed
``vmu_access`` west   1,051 213.4      4.9
``vmu_access`` east   1,471 213.4      6.9, and 8.7 in the vector band
``ormer_vmu``  west   1,051 213.3      4.9
``ormer_vmu``  east   410   45.0       9.1, packed beside the spine
``ormer_vmu``  north  82    46.8       1.8
``ormer_vmu``  south  37    46.9       0.8
============== ====== ===== ========== ===================================

Pins stand at least two tracks apart, and M4 and M5 have a 48 nm pitch, so an
edge takes at most 10.4 pins a micron. The AXI pins are allowed the whole east
edge but are placed within 45 um of the spine, where their registers are.

Inside a bank the two data macros stand at the west and east edges with their
pins facing in, and the tag macros sit in the middle near the partition pins, so
the tag-to-data path stays short. The south banks are copies mirrored about the
x axis (MX). The bank height is an even number of rows, so that a mirrored copy
has the same rail on its outer edges as an unmirrored one. The pins on the spine
edge are grouped, west to east, as response, request, control, memory read and
memory write. The partitions route on M1 to M6. The top routes on M7 (vertical)
over the partitions and horizontally only in the spine and the columns.

Measured
~~~~~~~~

========================== ============ ============== =============
Figure                     ``vmu_bank`` ``vmu_access`` ``ormer_vmu``
========================== ============ ============== =============
starting utilization       53.0%        58.7%
utilization after placing  58.9%        71.7%
utilization after routing  60.5%        77.0%          72.2%
========================== ============ ============== =============

The figures are those of release 1.3 (runs bank-10, access-12 and top-10).
Scan flip-flops, the clock tree and the hold and repair buffers account for
the rise. The starting figures count the spare cells (section Spare cells and
metal-only ECO), which add 0.6 and 0.7 points. The outline check reads a die
of 413.5 x 216.8 um, a ratio of 1.91, and a channel of 4.05 um between the
bank columns (runs bank-9, access-10 and top-9). The bank's synthesized netlist lost 1.5% of its cells when synthesis
read the 1.1 budgets, which moved its starting utilization from 53.0% to
52.5%. The top's global route has no overflow with only M2 keeping a
reserve for pin access, and its detailed
route has no violations.

Power grid
----------

The partitions' supply grids end on M6. The top has an M8 and M9 mesh of 2 um
straps (the widest the kit allows) every 12.5 um, fed from 16 um bump pads every
50 um, and reaches the partitions' M6 through M7 straps of 0.544 um in pairs
every 9.18 um, which keeps most of M7 for vertical signals. In the columns and
the spine the top has its own rails and straps below M7.

The top's drop analysis sees a partition only through its abstract, and it
draws the partition's current from the middle of each M6 supply pin. A pin
0.288 um wide carries that current sideways at 1.3 ohm a micron to the nearest
M7 strap, so a strap 4 um off the middle costs about 12 mV of the 14 mV that
the top may spend. The bank columns stand 146.88 um apart, 16 pitches of
9.18 um, so one pair of straps can stand astride the middle of every bank.

The static IR drop limit of 3% per rail is split into 1% inside a partition
and 2% at the top, because the drops add. At the typical supply of 0.7 V this is
7 mV and 14 mV. Each bank's macros are taken at 4.5 mW for each data macro and
0.8 mW for each tag macro, 12.2 mW a bank or 48.8 mW for the unit. These figures
are estimates from the abstract models.

Measured
~~~~~~~~

The sign-off runs give 30.0 mW for a bank, macros included, 6.2 mW for the
access partition and 132.5 mW for the whole unit (runs bank-9, access-10 and
top-9). The static drop is 0.48% inside the bank and 0.21% inside the access
partition. At the top, with every partition drawing its own run's power, it
is 1.64% on the worse rail (run top-9), within the split above, which
leaves 0.36% (2.5 mV) on the worse
rail. That margin is for the model, which draws each partition's current
from single points and so overstates the drop beside them, and not for
other bump sites. The top's figures hold only for the bump
sites that we assumed. The real sites come from the chip.

Port budgets
------------

Each partition closes standalone against port budgets, and flat timing must
agree. All partition ports are registered on the partition side, and a boundary
path is therefore register, pin, top wire (and maybe a station), pin, register.
A budget is the share of the period that such a path may spend outside the
partition. It counts from the partition's mean register clock arrival, the
middle of the early and late rising edge at SS, and it leaves out the clock
uncertainty, which the partition charges inside. The partition closes with the
rest of the period.

Deriving a share
~~~~~~~~~~~~~~~~

The time outside has four parts. We take each one from the placed design, so
that a share holds for the layout that it describes.

* Clock. An input is launched by a register whose late arrival lies after the
  partition's mean, and an output is captured by one whose early arrival lies
  before it. Stage 5 of the top's flow brings each partition's mean within half
  a delay buffer (10 ps) of the top's own registers, so what remains is mostly
  the 5% OCV that flat timing charges on the top's tree below the point where
  the two ends part. At a latency of about 450 ps this is 15 to 45 ps at SS,
  and the most behind the top's clock gates.
* Cells. A station register's clock-to-output is 65 to 100 ps at SS and its
  setup 20 to 70 ps (a clock gate's enable).
* Wire. The span runs from the partition pin to the far register on the placed
  design, for the group's worst pin, and a grant loop counts both ways.
  Repeated nets cost 0.8 to 2.5 ps a micron in the measured paths, the least
  where the repair sized the stages up (BUFx5, INVx2) and the most on
  BUFx2 stages of 50 to 60 ps.
* Logic. The crossbar muxes take 70 to 180 ps, and the arbiters 180 to
  250 ps. The memory-port arbiters are placed beside the east banks' memory
  pins (AW at x = 356 um) and in the east column (AR at x = 388 um), and the
  APB block's counters and status registers in the spine between x = 85 and
  247 um.

Two kinds of path share one cycle across the boundary, because nothing in the
top registers them. A combinational grant (``srcS_ready``, ``rsp_ready``,
``ar_ready``, ``aw_ready``) starts at the valid register of one partition,
crosses the top's arbiter and ends at the register that takes the grant, in
the same partition or another. A scan chain runs from the last flop of one
partition to the first of the next. For both, the driving partition's inner
share, the top's segment and the receiving partition's inner share add up to
the period, and the receiving share includes the uncertainty. A share moved to
one side of such a boundary is taken from the other. The launching clock's
lateness counts in the receiving partition's time outside, so on a loop from
one bank to another (42 ps measured) it is paid from the top's 40%. Every
other path has a
top register at one end, and its share has to hold that register's clock, the
wire and the logic.

The lane and vector ports face the chip's own ports. Their share is the
specification's 470 ps at the port, the strip of port buffers (up to 32 ps),
and the gap between the register that the top's port budgets count from and
this partition's mean. That register's late arrival at SS lies about 50 ps
after the mean (5% OCV on the top's tree and the banks' slightly later mean),
and its early arrival about as far before.

.. list-table:: Shares in mode func
   :header-rows: 1
   :widths: 30 36 10 12 12

   * - Port group
     - Path outside
     - Span (um)
     - Derived (ps)
     - Share
   * - lane and vector ports of ``vmu_access``, in
     - top's port budget, strip, reference gap
     - 3
     - 532
     - 48%
   * - lane and vector ports of ``vmu_access``, out
     - strip, top's port budget, reference gap
     - 3
     - 515
     - 50%
   * - ``srcS_valid``, ``srcS_bank`` out of ``vmu_access``
     - request grant, select of the five-way muxes, station
     - 100 to 120
     - 880
     - 80%
   * - other ``src*`` out of ``vmu_access``
     - one net to the muxes of all four stations, station
     - 100 to 120
     - 820
     - 75%
   * - ``srcS_ready`` into ``vmu_access``
     - grant loop: valid register (20%), arbiter and wire along the edge (40%)
     - 200 (loop)
     - 630
     - 60%
   * - ``ret*``, ``vret*`` into ``vmu_access``
     - return station beside the east edge
     - 2
     - 190
     - 20%
   * - ``ctl_*`` into ``vmu_access``
     - APB block register
     - 90
     - 400
     - 50%
   * - ``req_*`` into a bank, ``req_ready`` out
     - request station between the crossbar column and the west banks
     - 210
     - 570, 480
     - 55%, 50%
   * - ``rsp_valid``, ``rsp_source`` out of a bank
     - response grant, select of the four-way muxes, return station
     - 230
     - 860
     - 80%
   * - ``rsp_slot``, ``rsp_half``, ``rsp_data`` out of a bank
     - spine, four-way mux, return station
     - 285
     - 700
     - 65%
   * - ``rsp_ready`` into a bank
     - grant loop: response register (20%), arbiter in the spine (40%)
     - 300 (loop)
     - 560
     - 60%
   * - ``ar_valid``, ``aw_valid`` out of a bank
     - memory-port arbiter, station in the east column
     - 190
     - 800
     - 80%
   * - ``ar_ready``, ``aw_ready`` into a bank
     - grant loop: valid register (20%), arbiter (40%)
     - 320 (loop)
     - 550
     - 60%
   * - other ``ar_*``, ``aw_*``, ``w_*`` and ``b_ready`` out of a bank
     - spine, station in the east column
     - 100 to 200
     - 630
     - 60%
   * - ``w_ready``, ``b_valid``, ``b_resp`` into a bank
     - writer or B station register, spine
     - 180
     - 460
     - 50%
   * - ``r_*`` into a bank, ``r_ready`` out
     - refill broadcast station at the bank edge
     - 60 to 80
     - 460, 330
     - 50%
   * - ``ctl_init_done``, ``evt_*`` out of a bank
     - APB block register
     - 150
     - 360
     - 60%
   * - ``rst_n`` of either partition
     - the top's reset copy beside the partition
     - 15 to 50
     - 190
     - 30%
   * - ``scan_en`` of either partition
     - top's port budget (15%), the top's buffer tree
     - 300
     - 470
     - 50%
   * - ``scan_in``, ``scan_out`` of either partition
     - chain link (30% inside at each end, 40% in the top)
     - 280 to 340
     - 660
     - 70%

The derived figures are the times outside measured on the routed layouts of
d429495 with the flow's own extraction (the parts that ``make port-budget``
lists for the worst pin of each group), and each share keeps at least 30 ps
over them. The spans are read from the placed pins and registers of the same
layouts. The grant loops close
as follows, in shares of the period:

============================ ============== ======== =================
Loop                         Valid inside   Top      Ready inside
============================ ============== ======== =================
request (``srcS``)           20%            40%      40%
response (``rsp``)           20%            40%      40%
memory port (``ar``, ``aw``) 20%            40%      40%
scan chain                   30%            40%      30%
============================ ============== ======== =================

In ``shift`` every port keeps 40% of the 10 ns clock, except the lane and
vector ports (41%, the top's 4 ns at the port and the strip) and the scan chain
ports (70%). ``scan_en`` is held at 1 there and has no path.

The shares are held from both sides. Each partition closes against them
alone, and the top's flow times every budget as a delay at the partition pins,
so that its placement and repair fit the top's segment into what the
partitions leave it. The port-facing groups count there from the register
that the top's own port budgets use. Sign-off times the real views, and
``make port-budget`` measures every group on the flat top and fails on one
whose time outside exceeds its budget.

Measured
~~~~~~~~

``make port-budget`` measures each budget against the flat top. For every pin
of a group it takes the worst setup path through the pin at SS and the time
that this path spends outside the partition, and the group's figure is the
longest of them. The worst hold path of the group is taken at FF. The time
outside counts from the same reference as the budget, the partition's mean
register clock arrival, which in the flat top includes the top's tree up to
the partition's clock pin (448 ps for the access partition and 452 to 453 ps
for a bank at SS). For an input it runs from the launching edge, with the
launching clock's own latency, to the pin. For an output it runs from the pin
to the capturing register's data pin and adds that register's setup time and
the amount by which its clock arrives before the reference, less the
pessimism removed on the common clock. The wire between the pin and the first
cell inside counts as outside in both directions, and the clock uncertainty is
left out. A group over its budget fails the step, as a negative slack does.

On the 1.0 layouts (runs bank-7, access-8 and top-7) twelve of the 23 func
groups took more time outside than their budget, the returns into the access
partition most (548 ps against 235 ps, a return station spread 200 um into
the spine), and so did both lane groups in shift. The causes are in the
record of the port budget overruns. Flat timing of the 1.1 layouts (runs
bank-8, access-9 and top-8) meets setup at SS with 46.9 ps (from 9.1 ps), on
``axi_arready`` into the AR station's clock gate, and hold at FF with 10.5 ps,
inside a bank. The lane input ``lane2_vsd_valid``, which set the 9.1 ps, now
has 76.6 ps: the access partition closed it against 48% instead of 44%, and
its side of the path is 52 ps faster, while its registers' clock arrives
18 ps later against the top's reference. The port registers lie within
9.1 ps (bank) and 15.5 ps (access) of the mean at SS, against a bar of
58.8 ps.

The tables below are generated by ``make port-budget`` from runs bank-10,
access-12 and top-10 (release 1.3) and are pasted whole when the layouts
change. Every group
stays within its budget with positive slack at both corners.

.. Generated by make port-budget OWN_SOURCE=signoff

.. list-table:: Mode func, period 1,176 ps
   :header-rows: 1
   :widths: 14 38 8 8 8 8 8 8

   * - Partition
     - Ports
     - Direction
     - Share outside
     - Budget (ps)
     - Outside at SS (ps)
     - Setup slack at SS (ps)
     - Hold slack at FF (ps)
   * - ``vmu_bank``
     - ``req_valid``, ``req_kind``, ``req_flush``, ``req_line``, ``req_word``, ``req_data``, ``req_be``, ``req_source``, ``req_slot``
     - in
     - 55%
     - 646.8
     - 504.2
     - +293.2
     - +79.7
   * - ``vmu_bank``
     - ``req_ready``
     - out
     - 50%
     - 588.0
     - 465.5
     - +194.6
     - +190.3
   * - ``vmu_bank``
     - ``rsp_valid``, ``rsp_source``
     - out
     - 80%
     - 940.8
     - 727.2
     - +251.6
     - +56.8
   * - ``vmu_bank``
     - ``rsp_slot``, ``rsp_half``, ``rsp_data``
     - out
     - 65%
     - 764.4
     - 576.6
     - +266.8
     - +58.9
   * - ``vmu_bank``
     - ``rsp_ready``
     - in
     - 60%
     - 705.6
     - 546.1
     - +251.6
     - +133.1
   * - ``vmu_bank``
     - ``ar_valid``, ``aw_valid``
     - out
     - 80%
     - 940.8
     - 719.6
     - +278.2
     - +60.6
   * - ``vmu_bank``
     - ``ar_ready``, ``aw_ready``
     - in
     - 60%
     - 705.6
     - 502.9
     - +326.2
     - +113.9
   * - ``vmu_bank``
     - ``ar_line``, ``ar_half``, ``aw_line``, ``w_valid``, ``w_data``, ``w_last``, ``b_ready``
     - out
     - 60%
     - 705.6
     - 530.2
     - +292.7
     - +43.2
   * - ``vmu_bank``
     - ``w_ready``, ``b_valid``, ``b_resp``
     - in
     - 50%
     - 588.0
     - 414.9
     - +312.4
     - +77.3
   * - ``vmu_bank``
     - ``r_valid``, ``r_data``, ``r_resp``, ``r_last``
     - in
     - 50%
     - 588.0
     - 452.4
     - +433.6
     - +53.2
   * - ``vmu_bank``
     - ``r_ready``
     - out
     - 50%
     - 588.0
     - 379.9
     - +460.9
     - +81.6
   * - ``vmu_bank``
     - ``ctl_init_done``, ``evt_flush_done``, ``evt_hit``, ``evt_miss``, ``evt_writeback``
     - out
     - 60%
     - 705.6
     - 336.5
     - +516.9
     - +48.5
   * - ``vmu_bank``
     - ``rst_n``
     - in
     - 30%
     - 352.8
     - 219.3
     - +715.3
     - +72.1
   * - ``vmu_bank``
     - ``scan_en``
     - in
     - 50%
     - 588.0
     - 445.5
     - +235.8
     - +105.5
   * - ``vmu_bank``
     - ``scan_in``
     - in
     - 70%
     - 823.2
     - 550.3
     - +412.3
     - +66.4
   * - ``vmu_bank``
     - ``scan_out``
     - out
     - 70%
     - 823.2
     - 497.5
     - +451.1
     - +12.8
   * - ``vmu_access``
     - ``lane*_req_valid``, ``lane*_req_write``, ``lane*_req_addr``, ``lane*_req_wdata``, ``lane*_req_be``, ``lane*_req_uthread``, ``lane*_rsp_ready``, ``lane*_vsd_valid``, ``lane*_vsd_data``, ``vcmd_valid``, ``vcmd_store``, ``vcmd_addr``, ``vcmd_len``
     - in
     - 48%
     - 564.5
     - 525.0
     - +108.4
     - +7.6
   * - ``vmu_access``
     - ``lane*_req_ready``, ``lane*_rsp_valid``, ``lane*_rsp_vector``, ``lane*_rsp_data``, ``lane*_rsp_uthread``, ``lane*_rsp_mask``, ``lane*_vsd_ready``, ``vcmd_ready``, ``vcmd_idle``
     - out
     - 50%
     - 588.0
     - 530.9
     - +248.1
     - +36.6
   * - ``vmu_access``
     - ``src*_valid``, ``src*_bank``
     - out
     - 80%
     - 940.8
     - 760.7
     - +209.8
     - +90.8
   * - ``vmu_access``
     - ``src*_kind``, ``src*_flush``, ``src*_line``, ``src*_word``, ``src*_data``, ``src*_be``, ``src*_slot``
     - out
     - 75%
     - 882.0
     - 628.9
     - +321.1
     - +46.9
   * - ``vmu_access``
     - ``src*_ready``
     - in
     - 60%
     - 705.6
     - 561.7
     - +253.6
     - +106.2
   * - ``vmu_access``
     - ``ret*_valid``, ``ret*_slot``, ``ret*_data``, ``vret*_valid``, ``vret*_slot``, ``vret*_half``, ``vret*_data``
     - in
     - 20%
     - 235.2
     - 189.4
     - +197.4
     - +42.4
   * - ``vmu_access``
     - ``ctl_init_done``, ``ctl_flush_start``, ``ctl_flush_done``
     - in
     - 50%
     - 588.0
     - 356.1
     - +350.4
     - +158.3
   * - ``vmu_access``
     - ``rst_n``
     - in
     - 30%
     - 352.8
     - 208.5
     - +492.2
     - +92.5
   * - ``vmu_access``
     - ``scan_en``
     - in
     - 50%
     - 588.0
     - 363.3
     - +312.5
     - +68.6
   * - ``vmu_access``
     - ``scan_in``
     - in
     - 70%
     - 823.2
     - 289.3
     - +628.7
     - +77.9
   * - ``vmu_access``
     - ``scan_out``
     - out
     - 70%
     - 823.2
     - 247.4
     - +699.5
     - +58.1

.. list-table:: Mode shift, period 10,000 ps
   :header-rows: 1
   :widths: 14 38 8 8 8 8 8 8

   * - Partition
     - Ports
     - Direction
     - Share outside
     - Budget (ps)
     - Outside at SS (ps)
     - Setup slack at SS (ps)
     - Hold slack at FF (ps)
   * - ``vmu_bank``
     - ``req_valid``, ``req_kind``, ``req_flush``, ``req_line``, ``req_word``, ``req_data``, ``req_be``, ``req_source``, ``req_slot``
     - in
     - 40%
     - 4,000.0
     - 504.2
     - +9,117.2
     - +79.7
   * - ``vmu_bank``
     - ``req_ready``
     - out
     - 40%
     - 4,000.0
     - 465.5
     - +9,018.6
     - +190.3
   * - ``vmu_bank``
     - ``rsp_valid``, ``rsp_source``
     - out
     - 40%
     - 4,000.0
     - 727.2
     - +9,075.6
     - +56.8
   * - ``vmu_bank``
     - ``rsp_slot``, ``rsp_half``, ``rsp_data``
     - out
     - 40%
     - 4,000.0
     - 576.6
     - +9,090.8
     - +58.9
   * - ``vmu_bank``
     - ``rsp_ready``
     - in
     - 40%
     - 4,000.0
     - 546.1
     - +9,075.6
     - +133.1
   * - ``vmu_bank``
     - ``ar_valid``, ``aw_valid``
     - out
     - 40%
     - 4,000.0
     - 719.6
     - +9,102.2
     - +60.6
   * - ``vmu_bank``
     - ``ar_ready``, ``aw_ready``
     - in
     - 40%
     - 4,000.0
     - 502.9
     - +9,150.2
     - +113.9
   * - ``vmu_bank``
     - ``ar_line``, ``ar_half``, ``aw_line``, ``w_valid``, ``w_data``, ``w_last``, ``b_ready``
     - out
     - 40%
     - 4,000.0
     - 530.2
     - +9,116.7
     - +43.2
   * - ``vmu_bank``
     - ``w_ready``, ``b_valid``, ``b_resp``
     - in
     - 40%
     - 4,000.0
     - 414.9
     - +9,136.4
     - +77.3
   * - ``vmu_bank``
     - ``r_valid``, ``r_data``, ``r_resp``, ``r_last``
     - in
     - 40%
     - 4,000.0
     - 452.4
     - +9,257.6
     - +53.2
   * - ``vmu_bank``
     - ``r_ready``
     - out
     - 40%
     - 4,000.0
     - 379.9
     - +9,284.9
     - +81.6
   * - ``vmu_bank``
     - ``ctl_init_done``, ``evt_flush_done``, ``evt_hit``, ``evt_miss``, ``evt_writeback``
     - out
     - 40%
     - 4,000.0
     - 336.5
     - +9,340.9
     - +48.5
   * - ``vmu_bank``
     - ``rst_n``
     - in
     - 40%
     - 4,000.0
     - 219.3
     - +9,539.3
     - +72.1
   * - ``vmu_bank``
     - ``scan_en``
     - in
     - 40%
     - 4,000.0
     - held constant
     -
     -
   * - ``vmu_bank``
     - ``scan_in``
     - in
     - 70%
     - 7,000.0
     - 550.3
     - +9,236.3
     - +66.4
   * - ``vmu_bank``
     - ``scan_out``
     - out
     - 70%
     - 7,000.0
     - 494.9
     - +9,277.7
     - +12.8
   * - ``vmu_access``
     - ``lane*_req_valid``, ``lane*_req_write``, ``lane*_req_addr``, ``lane*_req_wdata``, ``lane*_req_be``, ``lane*_req_uthread``, ``lane*_rsp_ready``, ``lane*_vsd_valid``, ``lane*_vsd_data``, ``vcmd_valid``, ``vcmd_store``, ``vcmd_addr``, ``vcmd_len``
     - in
     - 41%
     - 4,100.0
     - 4,055.0
     - +5,402.4
     - +7.6
   * - ``vmu_access``
     - ``lane*_req_ready``, ``lane*_rsp_valid``, ``lane*_rsp_vector``, ``lane*_rsp_data``, ``lane*_rsp_uthread``, ``lane*_rsp_mask``, ``lane*_vsd_ready``, ``vcmd_ready``, ``vcmd_idle``
     - out
     - 41%
     - 4,100.0
     - 4,060.9
     - +5,542.1
     - +36.6
   * - ``vmu_access``
     - ``src*_valid``, ``src*_bank``
     - out
     - 40%
     - 4,000.0
     - 760.7
     - +9,033.8
     - +90.8
   * - ``vmu_access``
     - ``src*_kind``, ``src*_flush``, ``src*_line``, ``src*_word``, ``src*_data``, ``src*_be``, ``src*_slot``
     - out
     - 40%
     - 4,000.0
     - 628.9
     - +9,145.1
     - +46.9
   * - ``vmu_access``
     - ``src*_ready``
     - in
     - 40%
     - 4,000.0
     - 561.7
     - +9,077.6
     - +106.2
   * - ``vmu_access``
     - ``ret*_valid``, ``ret*_slot``, ``ret*_data``, ``vret*_valid``, ``vret*_slot``, ``vret*_half``, ``vret*_data``
     - in
     - 40%
     - 4,000.0
     - 189.4
     - +9,021.4
     - +42.4
   * - ``vmu_access``
     - ``ctl_init_done``, ``ctl_flush_start``, ``ctl_flush_done``
     - in
     - 40%
     - 4,000.0
     - 356.1
     - +9,174.4
     - +158.3
   * - ``vmu_access``
     - ``rst_n``
     - in
     - 40%
     - 4,000.0
     - 208.5
     - +9,316.2
     - +92.5
   * - ``vmu_access``
     - ``scan_en``
     - in
     - 40%
     - 4,000.0
     - held constant
     -
     -
   * - ``vmu_access``
     - ``scan_in``
     - in
     - 70%
     - 7,000.0
     - 289.3
     - +9,452.7
     - +77.9
   * - ``vmu_access``
     - ``scan_out``
     - out
     - 70%
     - 7,000.0
     - 244.4
     - +9,526.5
     - +58.1

Spare cells and metal-only ECO
------------------------------

After tape-out a late logic fix should cost metal masks only. Every level
therefore carries groups of unused cells in its base layers, and a scripted
stage of the flow builds a described change from them and routes it in
metal. The base keeps every cell where it was, so the change is proved by
the same sign-off with a ``[frozen]`` table that holds the base layers.

What the spares must serve
~~~~~~~~~~~~~~~~~~~~~~~~~~

We size a group for the changes that late fixes usually are. Each row below
fits inside one group.

=================================================== ======================================
Change                                              Cells of one group
=================================================== ======================================
wrong constant or decode term                       INV, or NAND2 or NOR2 on the term
missing or inverted term in a condition             NAND2 or NOR2 and INV, or AOI21, OAI21
enable gated by one more signal                     NAND2 and INV (AND), or NOR2 of inverses
two-input mux                                       AOI22 with two INV (select and output)
one more register stage                             the scan flop, and INV on its QN
parity or compare term                              XOR2
=================================================== ======================================

A change that needs a clock gate, a flop with a reset, a flop on
``apb_clk`` or a mux wider than two inputs is not served by one group. It
takes several groups, or new base layers (see Limits below).

Group
~~~~~

A group has 14 cells, all RVT, the Vt of the flops and of most logic, and
the one that leaks least. Its cells take 1.42 um2.

======== ===================== ===== ===============================
Member   Cell                  Count Inputs held by
======== ===================== ===== ===============================
inv      ``INVx1``             2     tie-low
buf      ``BUFx2``             1     tie-low
nand     ``NAND2x1``           2     tie-low
nor      ``NOR2x1``            2     tie-high
aoi21    ``AOI21x1``           1     tie-low
oai21    ``OAI21x1``           1     tie-high
aoi22    ``AOI22x1``           1     tie-low
xor      ``XOR2x1``            1     tie-low
flop     ``SDFHx1``            1     D tie-low; clock, scan enable and scan input as below
tie-high ``TIEHIx1``           1
tie-low  ``TIELOx1``           1
======== ===================== ===== ===============================

Each group has its own tie cells, so a change cuts a spare loose without
touching another group. Gate outputs are left open. The cells are named
``spare_G_MEMBER`` and stand side by side in two rows, or in five rows no
wider than the flop where two rows don't fit (the 2.16 um strip of lane port
buffers at the top's west edge).

Placement and the reach rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every logic cell must lie within 25 um of a complete group, counted along
the axes from the cell's centre to the group's centre. 25 um of M2 to M4 at
SS loads an x1 gate with about 5 fF and costs it some 15 to 25 ps. A gate
put into a net takes the wire out to the group and back, so a fix at the
full reach costs 30 to 50 ps and two gate delays, and the path must have
about 60 ps of slack. Most paths through the registers, counters and
decode that late fixes touch have that. The reach is judged on the routed
layout. A complete group has every member, each
of its own cell, at its fixed place, with its logic inputs on tie cells and
nothing on its outputs but the scan chain.

The flow places the groups right after the first global placement, before
the scan chains are stitched. A group goes to the nearest free footprint to
each point of a 20 um lattice that has logic within one pitch, and more
groups are added, farthest cell first, until every logic cell and every
signal port lies within 17 um (19 um in the access partition, whose starting
utilization has little room). Ports count because their buffers are placed
later, beside the pins. At the top, timing repair later fills rows that were
empty at the first placement, so there every row counts as well, at points
5 um apart. The 8 um left of the rule (6 um in the access partition) is for
the cells that legalization, repair and the tree move or add.

Cells move after the groups are placed, so the placed and routed reach
comes out a few um above the placement bound (see Cost below).

The cells are placed ``FIRM`` and the gates, tie cells and tie nets are
``dont_touch``, so the repair, the timing ECO and the hold steps can't
resize, move or remove them. The flop stays free of ``dont_touch``, because
the tree builder must connect its clock pin. The project's spare check then
fails a flop that has been resized or moved, since its group is no longer
complete.

This covers the bank's channels and the space between its macros, the whole
access partition, and at the top the crossbar column, the spine, the
station strips, the APB block, the east column and the west port strip.

Spare flops, scan and clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each spare flop is on ``clk``'s tree, connected to the root net before the
tree is built, and on a scan chain, stitched by location like every other
flop. Its D input is tied low, so in capture it loads 0, and in shift it
passes the chain on like any other flop. The scan checks therefore need no
exception, and the shift simulation runs through it. A change that uses the
flop connects its D and reads its QN. It stays on its chain and on the tree.

Equivalence, structure and gate simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spares are inserted after synthesis, so the synthesized netlist doesn't
have them. Equivalence compares with ``scan_en`` low. There a spare gate
drives nothing and a spare flop only feeds the next scan input, so no spare
lies in the cone of a compared point, and the check passes with no setting.
The structure check passes too: tie cells are allowed drivers, and an open
gate output is no net. In gate simulation the spares hold their tied values.

Cost
~~~~

Starting utilization counts the spares with the synthesized cells, and the
reach is taken on the placed and on the routed layout.

============== ====== ===== ========= ==================== ======== ========
Level          Groups Cells Area, um2 Starting utilization Reach,   Reach,
                                                           placed   routed
============== ====== ===== ========= ==================== ======== ========
``vmu_bank``   45     630   64        52.5% to 53.1%       23.0 um  23.0 um
``vmu_access`` 40     560   57        58.0% to 58.7%       19.7 um  19.7 um
``ormer_vmu``  171    2,394 243                            19.3 um  19.4 um
============== ====== ===== ========= ==================== ======== ========

The figures come from runs bank-9, access-10 and top-9 (``make checks`` and
``make spares-routed``). Against release 1.1 the setup margin fell by 6 ps
in the bank and by 14 ps in the access partition, and rose by 13 ps at the
top, whose tree came out shorter; power rose by 0.1, 0.3 and 1.0 mW
(runs/2026-12-23-spares-1.2.rst).

A group leaks about 0.8 nW at TT (RVT), so the unit's 391 groups (the bank's
counted four times) leak about 0.3 uW, too little to show in the power
figures. Their switching is
none, apart from the flops' clock pins. The drop adds nothing measurable.

Metal-only ECO stage
~~~~~~~~~~~~~~~~~~~~

The stage ``9_metal_eco`` reads the routed base database and a change list.
A line ``NET = FUNCTION INPUT...`` asks for a new gate (``INV``, ``BUF``,
``NAND2``, ``NOR2``, ``AOI21``, ``OAI21``, ``AOI22``, ``XOR2`` or ``SDFF``),
whose inputs are new nets or ``INSTANCE/PIN`` for the net on a pin of the
base. A line ``connect INSTANCE/PIN NET`` moves a pin. Every base pin is
read before any edit.

For each gate the stage takes the free spare of that function nearest to
the pins that it joins. It cuts the spare's tie-offs, connects it, and
removes the wires of every net whose pins changed. The global route is then
redone incrementally and the detailed route finishes those nets on the
level's signal layers (M2 to M6 in a partition, M2 to M7 at the top). Fill
and every cell stay where they were.
The stage writes its database, and the flow's final step writes the DEF,
netlist and parasitics and merges the GDS as for the base. The patched RTL
and bench come from a patch in ``eco/NAME``. The stage's sign-off
configuration keeps the base layers, pins, outline and ports, and names the
layers above the level's signal layers, which the change must not touch. Its
equivalence target is the patched RTL, synthesized. ``make signoff`` builds
the base from the committed files and then applies the change, and the base
stays buildable at its own commit. Because the frozen check compares the
change with that rebuilt base, the release run also compares the rebuilt
base's GDS with the digests recorded at the base's release (dates in the
GDS set to zero), so that a change lands on the base's masks and not on a
base that a newer script has moved.

First change
~~~~~~~~~~~~

Release 1.2.1 sets the ID register's metal revision to 1 on the base of
release 1.2. Bit 0 of the read data takes the term ``serving & select_id &
~write`` in front of its register's D pin. The base keeps ``select_id`` as a
net of its read decode, so the change takes four spares (a NAND2, two NOR2
and an inverter from three neighbouring groups) and reroutes twelve nets,
with no cell of the base added, removed, resized or moved. The read data
register keeps 121 ps of setup at SS, and the top's worst path stays at
+55.8 ps (runs/2026-12-24-metal1-1.2.1.rst).

Limits
~~~~~~

* The spare flop is on ``clk``, so a change in the ``apb_clk`` domain that
  needs a flop is not served.
* There is no spare clock gate or reset flop. A change that needs one must
  make the function from the group's gates, or take new base layers.
* A mux wider than two inputs or a condition of more than four terms takes
  cells from two groups, the second up to about 40 um away.
* One group serves one bit. A register stage or a mux across a bus of n bits
  takes n groups, and only three or four groups lie within the reach of a
  point, so a change wider than a few bits takes new base layers.
* A signal from another partition needs a new pin, and the pins are kept.
  The partitions have no spare ports.
* The router also reroutes a few nets next to the touched ones. The base
  layers stay, but those nets' wires change.
* The frozen check holds whole layers, so M1 to M7, which carry rails and
  straps as well as signals, are not held. The stage never edits a supply
  net, and the grid and LVS checks find a supply that a change opened.
* A used member leaves its group incomplete, so after a change the reach
  near it is counted from the next complete group. The change's own run
  records the reach that remains.

Power and area recovery
-----------------------

Release 1.2 draws 132.5 mW at the top on the workload test at TT. The power
record of release 1.2 splits it as follows.

============================================ ======== =====================
Part                                         mW       Share
============================================ ======== =====================
SRAM clock pins, 24 macros (Liberty)         54.9     41%
SRAM leakage and data pins (Liberty)         3.6      3%
SRAM fixed estimate, 24 macros               48.8     37%
logic of the four banks                      12.6     10%
logic of the access partition                6.2      5%
logic of the top                             6.4      5%
============================================ ======== =====================

The fixed estimate (4.5 mW for a ``fakeram_256x128`` and 0.8 mW for a
``fakeram7_64x21``) is the specification's and does not move. Most of the
Liberty part is the macros' clock pin energy, 2.69 pJ on every ``clk`` cycle
for both sizes (2.29 mW a macro), whether the macro is enabled or not. In 1.2
every SRAM clock hung on the ungated tree, while the bank's workload enables
a data SRAM in 13% to 14% of the cycles and a tag SRAM in 23%. The largest
item of the unit is therefore a clock that runs with nothing to do. Note
that the top counts each bank with the power of the bank's own run, so these
rates are the bank workload's, and the top's figure is four times them.

The logic is already well gated. 88% of the bank's flops and 87% of the
access partition's sit behind a clock gate, and most gates are open for less
than a tenth of the workload (the three replay entries almost never). What
remains is mostly the clock tree up to the gates (0.9, 1.5 and 1.6 mW), the
top's repair buffers (1.15 mW) and the access partition's hold cells
(0.39 mW).

Fixes at their causes
~~~~~~~~~~~~~~~~~~~~~

The table gives each fix, the figure it works on and what we expected from
the record. The measured results are in the run record of release 1.3.

=============================================== =================================== ==========================
Fix                                             Cause in the record                 Expected
=============================================== =================================== ==========================
a clock gate in each SRAM wrapper, enabled by   SRAM clock pins toggle every cycle, 2.29 mW an SRAM times its
the macro's chip enable                         chip enable high 13% to 23%         idle share: 11.0 mW a bank,
                                                                                    43.9 mW at the top
lane input minimum at the arrivals that flat     2,346 lane cells                    part of the lane cells
timing measures, less a margin (-25 to -18 ps)
scan chains follow the leaves from the latest   1,163 access and 800 bank hold      most of them
clock to the earliest                           cells end on a scan input (the
                                                record's "internal" group)
no padding of hold ends that already meet the   1,633 cells added by the access     most of those cells
margin, and the first hold step of the access   ECO after the global route, 638 of
ECO at 10 ps as at the global route, not 20     them pads in one step
router's crosstalk cures on nets into and over  14,900 buffers at the top's global  1,000 um2 and about
the partitions off                              route, 12,828 in 1.2 (1.15 mW)      1 mW at the top
larger clock clusters in the bank and at the    620 and 447 tree buffers in 1.2,    about 60 clock buffers a
top (48 sinks within 60 um, for 24 within 40)   most clusters far from full         level
best of four synthesis orders                   mapping moves by about 2% of area   70 um2 in the bank
                                                with the order of the gates
=============================================== =================================== ==========================

Only the first fix changes the RTL. An SRAM wrapper now holds a
``vmu_clock_gate`` whose enable is the macro's ``ce_in``, with ``scan_en`` on
its test enable like every other gate. The macro does nothing on an edge
without chip enable, except that the model's read port goes unknown. With
the gate closed the port keeps its last word instead, which only takes an
unknown away. The locked bench, gate simulation, coverage and mutants pass
as in 1.2. During shift the gate is open and the macro sees its
clock as in 1.2. The tag SRAMs are enabled on every cycle of their clearing
after reset, so the gate is open then too.

In the flow the gate takes the place of the SRAM clock buffer. Stage 5 lifts
the gate off the clock net before the tree is built and hangs it one level
above the nearest leaf, at ``ICGx5`` strength, because the gate takes about a
buffer's delay more than the leaf buffer. No two macros share the net that
feeds them. The macros are then clocked a little before the flops of their
leaf, where 1.2 had them with the flops, which eases hold at the macros'
inputs and costs setup into them (the run record of release 1.3 gives the
arrivals).

Hold where it is cheapest
~~~~~~~~~~~~~~~~~~~~~~~~~

The access partition's lane minimum was set before the top was built. Flat
timing gives the arrivals that the top really makes, counted in ps from the
partition's mean register clock arrival. The table gives the earliest of
each group at the top of 1.2, and at the top of 1.3, whose nets lost their
crosstalk buffers.

================================ ======= ======= ======= ==========
Inputs                           1.2, FF 1.3, FF 1.3, SS Minimum
================================ ======= ======= ======= ==========
lane and vector command inputs   -13.4   -3.2    -11.3   -25 to -18
returns (``ret*``, ``vret*``)    +16.3   +15.7   +60.9   0
crossbar grants (``src*_ready``) +72.0   +82.8   +189.0  0
flush and initialization         +96.6   +120.8  +231.6  0
reset                            +40.3   +63.7   +129.6  0
``scan_en``                      +115.5  +104.2  +174.3  0
``scan_in``                      +32.3   +34.4   +82.5   0
================================ ======= ======= ======= ==========

Every input budget of the specification starts at 0% of the period, so an
input may change as early as the mean arrival, and the sign-off command's
sdc check refuses a minimum above 0. The returns, grants, flush, reset and
scan inputs reach the partition later than that (a trial with minimums of
+12 to +60 ps kept 2,259 hold cells and failed that check), but their
minimums stay at 0 and their hold cells stay with them. Only the lane
minimum could move. It now keeps 6.7 ps below the earliest lane arrival at
SS and 14.8 ps at FF.

The lane minimum stays negative because the top's tree reaches this
partition after the top's own registers, and the top's port budget counts
from those. Moving the access partition's clock earlier at the top would
let the lanes meet hold with a minimum of 0, but it would take the same
time from the access partition's lane inputs at SS and give the top hold
work on every access output, so the minimum carries the skew instead. A
clock move inside the partition, which would clock the return registers a
little earlier than the mean, was not tried. Delay cells (``HB1xp67`` to
``HB4xp67``) stay free for the access partition's hold repair, since one of
them gives several buffers' delay in a buffer's area. Flat timing at FF is
the check that the minimums hold, and the port budget table reports the
hold slack of every group.

Most of the rest of the hold cells sat on scan paths. The chains were
reordered by clock leaf in 1.2, but the leaves followed each other in
chain order, so a hop could launch from an early leaf into a late one. They
now follow from the latest leaf to the earliest by one flop's arrival at SS
on the placement, so most hops between leaves capture no later than they
launch, and within a leaf the skew is nearly nil. On the routed bank about
half of the hops between leaves still capture later, by up to 12 ps at FF,
which the hold margin covers.

Tried and dropped
~~~~~~~~~~~~~~~~~

* Power recovery at the global route (``repair_timing -recover_power``) with
  30 ps kept in hand resized no cell in the bank. The bank's logic is
  already at the smallest size on most paths and RVT, the highest Vt that
  the flow uses, and its leakage is 0.01 mW. The hold repair that followed
  it padded 539 ends, so it was taken out.
* Operand isolation on wide buses. The record shows no wide bus that
  toggles without a consumer: the return and request data registers sit
  behind gates enabled 1% to 20% of the time, and the top's switching power
  is 2.5 mW in all.
* A tree of another shape at the top. The record of the top's clock tree
  tried five, and none came earlier than the stock tree. The top keeps the
  stock tree with the larger clusters, whose latest register came 15 ps
  earlier than with the old ones. Its registers still sit at 445.5 ps at SS
  (413.1 ps in 1.2), because the access partition's own tree came out 10 ps
  later and the top balances to it.

Limits
~~~~~~

* The SRAM saving rests on the workload's access rate. At one access a
  cycle the gates would save nothing, so the figure is a property of this
  workload, not a bound of the design.
* The fakeram view charges clock energy on every edge. A real macro may gate
  its own clock on chip enable, and then the same fix would save little.
* Crosstalk is not analysed. The router's cures on nets into and over
  hardened blocks are off at every level, and only the kit's slew and load
  limits hold those nets. The partitions' layouts did not change with it
  (their SRAMs are the only blocks there).
* The lane minimum of -18 ps leaves 6.7 ps to the earliest lane arrival at
  SS. A top whose tree or repeaters move it by more fails flat timing, which
  ``make flat-timing`` shows.
* The inputs that the top delivers well after the mean (returns, grants)
  keep the hold cells that a minimum of 0 asks for, because their budgets
  start at 0.
* Hold repair keeps its 10 ps margin and no more, so hold slack at sign-off
  is thinner than in 1.2: +6.4 ps in the bank, whose flow has no timing ECO
  after routing, and +4.0 ps in flat timing at FF.

1 GHz speed grade
-----------------

Release 1.4 is to close the same block at 1.000 ns at the same SS corner,
5% OCV and 35 / 8 ps uncertainty, in the same outline, utilization, layers,
IR, Vt rule and latency in cycles, and to sign the same layouts off at
850 MHz too. The port delays keep their values in picoseconds (lanes and
vector command 470 ps, AXI4 590 ps), because they are the neighbours' logic
and wire. The constraints take the period from each grade's configuration,
so one set of files times both grades. This section is written from the
1 GHz timing record of main's 850 MHz layouts (runs bank-1g, acc-1g,
top-1g and flat-1g, in the run record of 2026-12-24 on 1 GHz timing). No fix
below is made yet, and the gains are estimates.

Where 1 GHz fails
~~~~~~~~~~~~~~~~~

At 1.000 ns the layouts of 850 MHz miss by 105.9 ps in the bank, 96.3 ps in
the access partition and 73.1 ps at the top alone, and by 106.2 ps flat,
with 4,146 of 137,508 endpoints failing. Hold does not change on these
layouts. The failing paths fall into these classes (worst of the levels;
flat for the bank copies):

========================================= ========= ======= ============================================
Class                                     Worst     Levels  Cause
========================================= ========= ======= ============================================
SRAM access into the tag compare (bank)   -106 ps   18      tag macro (240 ps) and 19-bit compare feed
                                                            the enables of the pending-write and replay
                                                            tables in the same cycle; the gated macro
                                                            clock (265 ps) lands 164 ps after the
                                                            capturing gates near the root (101 ps), 152
                                                            ps after the reconvergence credit
within the access partition               -97 ps    18      return buffer lane mask through the lane
                                                            select into the lane return data
within the bank                           -88 ps    25      fill owner into the request stage
                                                            (``u_fill.owner`` to ``s4_request``)
lane and vector command inputs            -75 ps    12      470 ps at the port, the strip and the
                                                            partition's lane and store-gather input
                                                            logic (``lane*_vsd_valid`` to
                                                            ``u_store.owed``)
AXI4 inputs (top)                         -63 ps    6       590 ps at the port into the write station's
                                                            gate enable (``axi_wready``)
partition ports                           -36 ps    11-17   access returns into the pointer gates
                                                            (-36.1), top request station (-21.7)
grant loops                               -17 ps    6-20    response grant between banks, request grant
                                                            (``src*_ready``)
SRAM clock-gate enables                   +1.7 ps   9       meet, with no margin
crossbar and station spans                +37 ps    10      meet
========================================= ========= ======= ============================================

Port budgets in both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Derived again from the times outside that the top measures, with the 30 ps
margin of the rule in Port budgets, each group needs the share below at
1 GHz. A share is a fraction of the period, so one share must hold the time
outside at 1,000 ps and leave the partition's inner path its time at both
periods. The times outside are fixed in picoseconds, so 1 GHz sets the
share, and the inner time is then checked at 850 MHz too.

================================= ======== ========== ============ ===================================
Group                             Share    1 GHz      850 MHz      Verdict
                                  now      share      inside left
================================= ======== ========== ============ ===================================
bank ``req_*`` in                 55%      57%        471 ps       fits (322 ps used)
bank ``rsp_slot``, ``rsp_data``   65%      69%        330 ps       fits (235 ps used)
bank ``w_ready``, ``b_*`` in      50%      54%        506 ps       fits (416 ps used)
access returns in                 20%      24%        859 ps       fits at 850 MHz; 22 ps short at
                                                                   1 GHz (747 ps used, 725 left)
bank ``req_ready`` out            50%      50%        553 ps       11 ps short at 1 GHz
access lanes in                   48%      56%        482 ps       short in both grades (519 ps used)
response grant loop               80/60%   no split   no split     loop needs 1,041 ps with margin
request grant loop                80/60%   no split   no split     loop needs 1,022 ps with margin
every other group                 as now   fits       fits         both grades
================================= ======== ========== ============ ===================================

Every group whose share grows must move in the partition's constraints and
the top's at once, and ``make port-budget`` then checks both grades. The
lanes, ``req_ready``, the returns and both grant loops land only with RTL
changes: no budget alone fits them.

Fixes at their causes
~~~~~~~~~~~~~~~~~~~~~

=============================================== =================================== ==========================
Fix                                             Cause                               Expected gain (estimate)
=============================================== =================================== ==========================
a staged entry in the pending-write and replay  tag compare in the same cycle as    about 100 ps on the
tables: a new write's data and a reserved bit   the entry enables (SRAM access      bank's worst class for
are taken on the request at the tag stage, and  class, 726 endpoints)               allocations; folds into
the registered compare confirms or frees the                                        valid entries stay on
entry at the next edge (see below for which                                         the compare path
checks count it)
retime the access return select: register the   lane mask to lane return data,      60 to 100 ps on the
decoded lane select with the mask, one stage    18 levels in one cycle              access partition's
ahead, in the return buffer                                                         worst class
move the fill owner compare out of the request  fill owner into ``s4_request``, 25  most of the bank's
stage into the fill register's cycle            levels                              within-unit class
SLVT swap by slack and sizing                   global-route trials reach +6.6,     30 to 80 ps on paths
                                                -4.2 and -83 ps at 11.4%, 6.0% and  inside a unit, at 11% to
                                                11.8% SLVT                          13% SLVT against 32%
feed the tag macros' clock gates one level      the gated macro clock lands 164 ps  up to 40 ps on the SRAM
earlier in the tree, with the useful skew       after the capturing gates           class; bounded to 40 ps
bounded to 40 ps                                                                    of skew
new budgets as in the table above               times outside fixed in picoseconds  fits the groups marked
                                                                                    fits
=============================================== =================================== ==========================

Each fix has a cost to weigh:

* The staged entry adds one entry of stored data and its flags to each
  table, about 150 flops or 50 um2 in the pending-write table, against a
  bank room of about one point (127 um2). Two stores in a row, a store then
  a load of its row, a store then a flush marker, and a replay with a
  younger request behind it must each get a named bench test before the
  change, because the bench reaches some of them rarely.
* The checks of the next cycle count the reserved entry in two ways. The
  free index, table full and table empty (which the flush marker waits on)
  count it always. The near match and the forward count it only when the
  registered compare keeps it, that is when the write hit and neither
  folded, replayed nor was squashed. The squash behind a replay counts the
  staged replay entry only when the compare replayed that request. A write
  that folds into a valid entry still takes a reserved entry and frees it
  at the next edge. The keep flag is a register, so this adds nothing to
  the compare path. A kept staged tag entry counts in the dirty check of a
  hit (the way is taken as dirty) and in the victim check of a miss (the
  miss is replayed), as a valid tag entry does. The flush marker's wait on
  an empty table is not what keeps a flush correct today, because pending
  writes outrank walk steps (section Flush walk), but the marker still
  counts the reserved entry, so that the order of the two is not relied on. Counting a reserved entry that is about to be freed in
  the near match or the forward loses data: two stores to one row on
  consecutive cycles, the second folding, and a load of the row in the
  next cycle return the old byte from the freed entry (*Ormer-VMU protocol
  models*, section Findings).
* Clocking the tag macros earlier eases setup on the paths that start at
  the macros, but takes the same time from the paths into the macros
  (address and data setup) and from the enables of their own clock gates,
  which meet by 1.7 ps now. It costs hold on the paths that capture the
  macro outputs. Hold in the bank is +6.4 ps at sign-off and +6.5 ps flat at
  FF against the 10 ps repair margin, and SLVT cells take hold slack too.
* The registered lane select costs about 50 flops in the return buffer, about
  17 um2 of the access partition's 24 um2 of room, of which the 1 GHz trial
  already used 19 um2 for sizing. The lane's first stage keeps the
  return-queue slot allocation and the command tag, so ``req_ready`` and the
  ordering rules of the ports do not change.

No stage goes on the vector-load hit path (27 of its 27 cycles) or on the
bank pipeline, which the load hit shares with it (9 of 11). The lane inputs
need a change that is not chosen yet. A register stage on the lane request
path is outside the vector-load path, and would add one cycle to the load hit
(10 of 11). The bench's pipeline tests measure the quiet latencies of the
lane they use first and count their cycles from those, so they hold either
way. A stage on the
refill path (6 of its 8 cycles) was weighed and is not proposed: no refill
path fails at 1 GHz (the ``r_*`` groups keep +247 and +277 ps flat), and it
would spend the cycle that the refill keeps for a placement station, hold
one more beat in the refill skid and move the MSHR's append window.

Which level can close
~~~~~~~~~~~~~~~~~~~~~

* ``vmu_bank`` can close at 1 GHz inside its outline if the staged entry
  fits its room. Its synthesized area does not grow at 1.000 ns (it starts
  at 52.4%), and its global-route trial reached +6.6 ps at 11.4% SLVT for
  12 um2. ``req_ready`` and the response grant loop stay open until the
  grant loop has a fix.
* ``vmu_access`` can't close inside its outline as planned. It starts at
  57.9% against 59% on a die of 8,168 of 8,170 um2, its trial already grew
  19 of the 24 um2 of room at the old lane budget, and the registered lane
  select needs about 17 um2 more. The lane inputs are short in both grades,
  and the store-gather input (``lane*_vsd_valid``) has no fix yet.
* ``ormer_vmu`` can't close yet. Its own spans meet (+37 ps), but the AXI4
  inputs miss by 63 ps inside the top (``axi_wready`` into the write
  station's gate enable) with no fix so far, and the grant loops need one.
  Its trial used 11.8% SLVT.

Protocol models
---------------

Ordering and replay are a main job of this block, so two small Murphi models
come before the bank RTL and run by ``make model``, outside CI. The message
model covers lanes, the access partition, one bank and memory, and any message
that a state does not expect is an error. The pipeline model follows the bank
cycle by cycle, with its tag, MSHR, fill, merge and pending-write state and only
the stalls, bypasses and replays stated in this plan. Both check data, order,
ownership of a line and deadlock.

They run at the smallest size at which requests collide: two lanes and the
splitter, one bank, and one or two MSHRs. Lines must be able to evict each
other, so that a dirty eviction, the wait for B and each replay cause are
reached. With two lines in a two-way set no line is ever evicted, so the
pipeline model has three lines in a two-way set and the message model two lines
in a one-way set. Each counterexample becomes a bench test.

Results
~~~~~~~

Both models pass, with every cover reached, and each of 26 broken copies is
caught. The pipeline model describes the bank with the staged entry of the
1 GHz grade, and found the counting rule given there. The message model found one deadlock that no rule of the interface
prevented (a held request that blocks the ``vsd`` data of a vector store), and
the interface now states the lane rule that avoids it. The states, the
decisions the models take where the plan was silent and the bench tests taken
from them are in *Ormer-VMU protocol models*.

Sign-off levels
---------------

Each level has a sign-off configuration and locked limits.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 20 36

   * - Level
     - Cells at most
     - IR drop
     - Layers
     - Also
   * - ``vmu_bank``
     - 40,000
     - 1%
     - signals and supply to M6
     - macro powers 4.5 and 0.8 mW
   * - ``vmu_access``
     - 40,000
     - 1%
     - signals and supply to M6
     -
   * - ``ormer_vmu``
     - 26,000 (top logic)
     - 2%
     - signals to M7, supply to M9
     - bench figures

All levels have the clock ``clk`` (and ``apb_clk`` at the top) and the modes
``func`` and ``shift``. The top-level bench prints ``FIGURE load_hit_cycles``,
``FIGURE refill_beat_cycles`` (uncontended measurements only) and
``FIGURE vload128_cycles``. The largest of each over the runs is held to the
limits of 11, 8 and 27 cycles.

The project's scripts measure what the sign-off command does not: utilization,
channel widths, the Vt mix (SLVT at most 32% of cells at each level), skew at
partition ports, flat timing across the levels, the scan shift through every
chain and the four-state check that no control output is unknown after reset.

RTL freeze
----------

The RTL is frozen at commit dddc36b. It is the RTL of the first full pass, in
which every level reached GDS and a whole sign-off run (bank-5, access-4 and
top-4 in *Runs*). A later change to the RTL needs a reason from a report, a
review or a failing test, and its commit names that reason.
