Ormer-VMU protocol models
=========================

Ordering and replay are the hard part of Ormer-VMU, so we check them with two
small Murphi models before the bank RTL is trusted. The message model follows
requests from two lanes and the vector splitter through the ordering rules of
the access partition, one bank and the memory. The pipeline model steps one
bank edge by edge with its tags, MSHRs, fill buffer, writeback buffer,
pending-write table and replay queue, as the bank is planned for the 1 GHz
grade. Both run at the smallest size at which requests collide. Both check
data, order, ownership of a line and deadlock.

``make model`` builds and runs both (rumur, then the C compiler at ``-O2
-mcx16``, then the verifier). It is not part of CI. ``make model-faults`` runs
broken copies of the models and expects each one to be caught. The sources
are ``model/messages.m``, ``model/pipeline.m`` and ``model/faults.tsv``.

Message model
-------------

The model holds these parts. Every queue entry or register that is empty has
its fields undefined, so equal states compare equal.

===================== ============================================================
Part                  Contents and size
===================== ============================================================
Lane 0                two requests (load or store, lines 0 to 2, microthread 0 or
                      1), plus one load when the vector store's data depends on it
Lane 1                one request (load or store, lines 0 to 2, microthread 0)
Vector command port   one command per run, load or store of line 0, line 1 or
                      both, with its vsd data sent by lane 0
Access partition      one source register per lane, a two-entry return queue per
                      lane, one vector return slot, command numbers, rules 2 to 4
                      as range compares, the flush sequence
Request crossbar      grants any ready source into a two-entry bank station
Bank                  set 0 with one way (lines 0 and 1), set 1 with one way
                      (line 2, resident at start), one MSHR with two targets, one
                      writeback buffer, the flush walk
Memory                reads when it takes the AR, lands a write when it sends the
                      B, in either order
===================== ============================================================

Lines 0 and 1 share a way, so they evict each other and a dirty line goes
through the writeback buffer. Line 2 lives in its own set, so a lane can hit
under a miss and returns leave the bank out of order. Each store writes a
value of its own (lane 0 writes 1 and 2, lane 1 writes 3, the vector store
writes 4) and memory starts at 0.

The model keeps a reference image that is updated when the crossbar grants a
store. A load takes its expected value from that image when it is granted.
This is the order that rule 6 leaves open, so both grant orders of two lanes
are explored and both are accepted. The rules themselves are checked at the
grant, written independently of the hold logic.

============================== ==================================================
Check                          How it is checked
============================== ==================================================
Data                           Each load and vector line returns the reference
                               value at its grant. After a flush the memory
                               equals the reference and no line is valid. At the
                               end of a run every line equals the reference in
                               the cache or in memory.
Order                          Each microthread's loads leave the return queue in
                               the order they were accepted. No request is
                               granted before a command it must follow (rules 2,
                               3 and 4).
Ownership                      A line is never in more than one of the cache
                               way, a fill whose AR has been sent and a
                               writeback awaiting its B.
Unexpected messages            An R without a read in flight, a B without a
                               writeback, a return for a queue entry or vector
                               slot that is not waiting, a flush done without a
                               flush and a station overrun are assertion
                               failures.
Deadlock                       See below.
============================== ==================================================

Every counter in the model (requests issued, commands, flushes) only grows, and
a finished run starts again from the start state. The only cycle in the state
graph is therefore that restart, and a state in which nothing can move without
having finished is a deadlock. The checker's default deadlock detection
reports it. Rumur's liveness property would say the same, but its proof pass
did not finish in five minutes at this size.

The model leaves out APB, reset, AXI errors, the vector return buffer's
realignment, the stations and crossbar queues on the return path (a response
lands in its entry in the same step) and more than one vector command per run,
so rule 5 is not exercised. Rule 1 holds by construction because each lane has
one source register. A vector store's vsd data arrives as one event from
lane 0.

Bank pipeline model
-------------------

The model follows the bank with the staged entry that *Ormer-VMU
implementation plan*, section 1 GHz speed grade, adds to the pending-write
table and the replay queue. The RTL does not have that entry yet, so the
model describes the planned bank and not the 850 MHz RTL.

The model has one rule, the clock edge, whose parameters are the inputs of
that cycle: the request offered (none, or one of 17), the victim way where two
are free, an R beat and a B response. Memory takes an AR or AW at once. The
stages and their macro accesses are these.

============== ===================================================================
Register       What happens at the edge that leaves it
============== ===================================================================
input          two-entry buffer of accepted requests, ready while it has room
               and no request waits to replay
arbiter        picks an internal operation, else the head of the replay queue
               once its cause has cleared, else the oldest input. It does not
               wait for the compare in the tag stage. An install waits while
               the table holds a write to its row. The tag macro is read
               (request, walk step) or written (tag write, install) at this edge
tag stage      decides hit, fold, forward, merge, miss, replay or squash from the
               tags, the MSHRs, the pending-write table and the replay queue. A
               write takes a reserved table entry at this edge whatever it
               decides. The data macro is read or written at this edge (data
               write, install)
data stage     last cycle's reserved entries are confirmed or freed, the
               response is checked, a store queues its data write, a victim
               read fills the writeback buffer (which then issues AW and W)
============== ===================================================================

A store is thus decided in cycle n, queues its write at edge n+2 and reaches
the macro at edge n+4 at the earliest. A load or victim read picks the entry
that it is forwarded from in the tag stage and takes the entry's bytes at the
edge that leaves the data stage. A younger store that folds into an entry does
so at the edge after its tag stage, so an older load never sees it.

===================== ===========================================================
Part                  Contents and size
===================== ===========================================================
Lines                 lines 0, 1 and 2 in set 0 (two ways), line 3 in set 1
                      (one way)
Word                  one 128-bit macro word per line, made of two bytes. A
                      microthread store writes one byte (read-merge-write), a
                      vector store beat writes both
Requests              three per run: load, store of one byte, vector store or
                      flush marker, to any line
Start states          three: line 0 dirty and line 1 clean with set 1 empty,
                      every way resident (line 0 clean, lines 1 and 3 dirty), and
                      line 0 absent with line 1 dirty and line 3 clean
MSHRs                 two, with two targets each
Fill buffer           one, written by the first beat, and the second beat closes
                      the MSHR
Writeback buffer      one line, from victim choice until its B
Pending-write table   tag writes are the queued tag and install operations. Three
                      data entries, each free, reserved or valid, hold the bytes
                      written so far
Internal operations   FIFO of eight holding tag writes, data writes, victim reads,
                      installs and walk steps
Replay queue          two slots (a request with its cause and the number of times
                      it has replayed, and one request squashed behind it) and
                      the staged replay entry
===================== ===========================================================

Two lines in a two-way set are too few because both stay resident, so set 0
has three. Line 3 has a set of its own so that two MSHRs can be busy while a
way of set 0 is still free, which is the only way to tell "no free MSHR" from
"all ways reserved" with two MSHRs.

Staged entry
~~~~~~~~~~~~

Every store and vector store beat that leaves the tag stage takes the lowest
free entry of the pending-write table, writes its set and bytes there and sets
the entry's reserved bit. This is decided from the request alone, so a write
that misses, folds, replays or is squashed takes an entry as well. The compare
of that cycle is registered with the entry. It says whether the write hit (and
in which way, which gives the entry its row) and whether the write keeps the
entry, which it does when it hits without folding and is neither replayed nor
squashed. At the next edge a kept entry becomes valid and its data stage
queues the data write as before. Any other reserved entry is freed.

In the cycle between, the checks count the reserved entry as follows.

============================================ =====================================
Check                                        Counts a reserved entry
============================================ =====================================
free index and table full                    always
table empty, which the flush marker waits on always
near match (a younger write folds into it)   when its compare keeps it
forward (a load or victim read takes its     when its compare keeps it
bytes)
install guard                                when its write hit the row
squash behind a replay, input ready          the staged replay entry, when its
                                             compare replayed or squashed the
                                             request
============================================ =====================================

A reserved entry holds the youngest write of its row, so the near match and
the forward take it before a valid entry of the same row. A kept entry and a
valid entry never share a row, so the order matters only when a check counts
an entry that is about to be freed.

The replay queue is staged the same way. A request that did not come from the
queue writes the staged replay entry as it leaves the tag stage, and its
compare keeps the entry when the request replayed or was squashed. The model
holds the staged replay entry only when it is kept, because a freed one is
never read. A kept entry joins the tail of the queue at the next edge. The
request behind it has already entered the tag stage, because the arbiter did
not wait for the compare. Its squash check counts the staged replay entry, so
it is squashed and its own staged entry joins the queue behind the first one.
A squashed request needs no event to go back into the pipeline once it is the
head, and a squash does not count as a replay. The head stays in its slot while it is in
the pipeline, and its pass or its new cause is written there at the edge that
leaves the tag stage.

For example, with line 0 resident and dirty, a store to byte 0, a store to
byte 1 and a load of line 0 arrive on consecutive cycles.

===== ======================================== ===================================
Edge  Tag stage                                Table after the edge
===== ======================================== ===================================
3     first store hits                         entry 0 reserved and kept
4     second store hits, near match counts     entry 0 valid with both bytes,
      entry 0                                  entry 1 reserved and not kept
                                               because the store folded
5     load hits, forward counts entry 0 only   entry 1 freed
6     (load in the data stage)                 load takes both bytes from entry 0
===== ======================================== ===================================

Checks
~~~~~~

The checks are the same four. Data means that each load returns the value
written by the last store accepted before it, that memory equals that image
after a flush, and that every line equals it at the end of a run. Order means
that requests leave the tag stage for the last time in the order they were
accepted. Ownership means that a line is never in two of: a valid way, a fill
whose AR has been sent and whose tag is not yet written, a writeback sent and
not yet answered by B. A line is also never valid in two ways. Deadlock is
found as in the message model. A request that replays a fourth time is
reported as a livelock, because stutter detection cannot see a request that
keeps replaying.

Three more belong to the staged entry. A reserved entry is confirmed or freed
at the edge after it was taken. A row never has two pending entries, counting
valid entries and kept reserved ones. A load or victim read never takes its
bytes from an entry that was freed after its forward check. A write that finds
no free entry, counting reserved ones, is an error, so the table never holds
more entries than it has.

These events are cover properties, and a cover that is never reached fails
the run: dirty eviction, a read waiting for B, each replay cause (no free
MSHR, full target list, all ways reserved, writeback buffer busy, closed MSHR
not installed, pending-write conflict, victim with a pending tag write, flush
marker waiting), a store folding into a pending entry and a writeback from the
flush walk. For the staged entry they are a store folding into a reserved
entry, a load forwarded from one, a flush marker held by a reserved entry
alone, a request squashed behind a replay, and a reserved entry freed after a
fold, after a miss and after a replay or squash. The first four are the cases
that need named bench tests before the change.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model leaves out vector line loads (the bank treats them as loads with two
response beats), the second data macro and the critical half (both R beats are
counted but the data rides on the first), the response queue (taken as never
full), the tag clear after reset, replacement order (any free way may be the
victim, which covers pseudo-LRU) and AXI back-pressure on AR and AW. Target
lists hold two entries instead of four, so a third request to a line in flight
fills the list.

The model replays a hit on a way with a pending tag write. The bank instead
lets a hit on a way whose pending write sets the dirty bit go ahead as dirty
(*Ormer-VMU implementation plan*, section Pending-write table), so that rule
is checked by the bench alone (``two_stores_one_row`` and
``store_then_row_load`` in the ``pipeline`` run).

For the staged entry it also leaves out the following, so its pass says
nothing about them.

* Timing. The model takes the compare's result at the edge that reserves the
  entry and registers it there. It cannot tell which logic stays on the
  compare path (the folds into valid entries, the tag writes, the MSHR
  updates) or whether that logic meets 1 GHz, and it has no clock-gate
  enables. It assumes that the entry's way may be registered from the compare
  while the entry's enables are not.
* Sizes. There is one bank, with three data entries against the plan's four
  and the staged one, and three requests per run, so no more than three
  entries are ever in use and the model cannot tell whether one entry more is
  enough. The replay queue has two slots against the RTL's three. A line is
  one word of two bytes with no row halves, so the near match compares set
  and way only.
* The request in the input register behind a replay stays in the input buffer
  instead of being squashed into the queue.
* Two counts that it makes but cannot show to be needed. A copy whose flush
  marker ignores the reserved entry in its empty check passes (3,244,982
  states), because the kept entry's data write is queued at the same edge and
  the walk waits for the internal operations. The install guard never blocks,
  because a write that hits a way reserved by an MSHR is replayed and an
  install is queued after every data write of its way.
* Throughput. A replayed request now goes back into the pipeline one edge
  later than before, and the model measures no latency.

Decisions
---------

The plan is silent on these points, and the models take them as follows. The
RTL should do the same or say why not.

* A miss whose chosen victim way has a pending tag write is replayed until the
  write is done. Without it, a store hit on a clean line followed at once by a
  miss that picks its way evicts the line as clean and loses the store.
* A bank reports flush done only when the walk has ended, its writeback
  buffer is empty and the B of its last writeback has arrived.
* The miss path checks "all ways reserved" before "no free MSHR". Both replays
  clear when an MSHR frees, so only the counted cause differs.
* Each replay clears on its own event: a pending-write conflict when that
  way's tag write is done, a full target list or closed MSHR when that MSHR is
  freed, "all ways reserved" when a way of the set is free, "no free MSHR"
  when any MSHR is free, "writeback buffer busy" when the B arrives.
* A flush marker that finds MSHRs, table entries or internal operations busy
  waits in the replay queue like any replayed request, so no request passes
  it.
* Internal operations leave in the order they were queued. A miss queues the
  victim's tag invalidation before the victim read, so the tag is invalid by
  the time the AW leaves.
* An AR waits while the writeback buffer holds the same line in any state,
  from the victim choice until the B, not only after the AW.
* A victim read is forwarded from the pending-write table like a load. The
  model never needs this path while internal operations leave in order,
  because a store's data write is queued no later than the operations of a
  miss decided one cycle after it, and a miss decided earlier makes the store
  replay. A copy without the forwarding passed. The RTL may drop the path only
  if it keeps both orders.
* The flush walk retries a dirty way until the writeback buffer is free.
* A write that folds into a pending entry still takes a reserved entry, which
  is freed at the next edge.
* The near match and the forward take a reserved entry before a valid entry of
  the same row.
* The squash counts the staged replay entry only when its compare replayed the
  request. Counting every staged replay entry would squash each request that
  follows a new request by one cycle. The model does not check that case.
* The install guard counts a reserved entry whose write hit the install's row,
  kept or not.
* Only a request that did not come from the replay queue writes the staged
  replay entry. The head keeps its slot while it is in the pipeline, and the
  bank takes no new request until it passes.
* In the message model a request held by rule 2 or 3 stays in its lane's
  source register and blocks that lane. The lane ports close during a flush
  only after every accepted vector store has its data, and the flush marker
  goes out after every accepted request has been granted.

Findings
--------

The pipeline model found one gap in the plan's staged entry, and with the
change proposed below it passes. It also gives sizes that the RTL must meet.
The message model found one deadlock that no rule of the interface prevents. The bench scenarios below use
one bank and one set. Lines L0 to L7 are ``0x0000_0000 + k * 0x2000`` (bank 0,
set 0, tags 0 to 7). "Next cycle" means that the second request reaches the
lane port one cycle after the first, on an otherwise idle unit.

Row checks and a reserved entry that will be freed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Ormer-VMU implementation plan*, section 1 GHz speed grade, says that every
check of the next cycle counts the reserved entry. For the free index, table
full and table empty that is safe whatever the compare said. The near match
and the forward must not count an entry that its compare rejects, because
that entry is freed at the next edge. A write that folds into a valid entry
of its row also takes a reserved entry with the same row, so the row then has
two. Two broken copies count such an entry, one in the forward and one in the
near match. The forward copy fails at the sixth edge, and the near-match copy
at the end of the same three requests.

Trace of the forward copy, from line 0 resident and dirty with both bytes at
4, requests on consecutive cycles:

===== ========================== ============================= ==============================
Edge  Accepted                   Tag stage                     Table after the edge
===== ========================== ============================= ==============================
1     store byte 0 of line 0 (1)
2     store byte 1 of line 0 (2) empty, first store enters
3     load of line 0             first store hits way 0        entry 0 reserved and kept,
                                                               byte 0 is 1
4                                second store hits, folds into entry 0 valid with (1, 2),
                                 entry 0                       entry 1 reserved at the same
                                                               row and not kept, byte 1 is 2
5                                load hits, forward takes      entry 1 freed
                                 entry 1
6                                (load in the data stage)      load returns (4, 2), not
                                                               (1, 2)
===== ========================== ============================= ==============================

The freed entry still holds byte 1 at edge 6 but not byte 0, so the load
misses the first store. The model reports it as a read from a freed entry. The
near-match copy fails the same way with a vector store beat (3) in place of
the load. It folds into entry 1, which is freed at that edge, and line 0 ends
as (2, 4) instead of (3, 3).

We propose this wording for the staged entry in the plan: every check of the
next cycle counts the reserved entry, the free index, table full and table
empty always, and the near match and forward only when the registered compare
confirms it. The squash counts the staged replay entry when the compare
confirmed the replay. A write that folds takes a reserved entry too and frees
it. The keep bit is a register, so it stays off the compare path. The model
takes this rule and passes.

Bench scenario: review case R2 below (store byte 0, store byte 1 of the same
doubleword on the next cycle, load on the cycle after) covers the forward
trace once the staged entry is in. Add the variant with a vector store beat
to the same 16 bytes in place of the load. After a flush memory must hold the
vector data.

Held request blocks the data of a vector store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Trace: a vector store of line 0 is accepted, and lane 0's part of its data
depends on a load. Lane 0 then loads line 0, which rule 3 holds until the
store has line 0 granted. The held load occupies lane 0's source register,
so the load that would produce the vsd data is never accepted. The store
waits for its data and the lane waits for the store. A flush written now
also hangs.

The interface must say that a lane sends its vsd beats of a vector store
before it requests a line that the store writes. The model now keeps to that
rule. The other fix, letting a lane's later requests to other lines pass a
held one, costs a bypass path in every lane and was not taken.

Bench scenario (legal order, must complete): vector store of 8 words at L0.
Lane 0 loads L1 and sends its vsd beat only after that load returns. Lanes 1
to 3 send theirs at once. After the vsd beat lane 0 loads L0, which must
return the vector data. Repeat with the APB FLUSH write one cycle after the
vector command is accepted. The lane ports must still accept the load of L1,
FLUSH_BUSY must clear, and memory must hold the vector data at L0.

Internal operations and table size
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A first run with a queue of four internal operations overflowed. From line 0
absent, line 1 dirty and line 3 clean, three requests on consecutive cycles
(a store to line 1, a store to line 3, a load of line 0 that evicts line 1)
leave two operations queued, and one edge then adds three more: the data write
of the store to line 3, the tag invalidation of line 1 and its victim read.
One leaves at the same edge, so four wait after it, and no state of the model
has more. The queue must accept three operations in one cycle and hold at
least four. All three data entries were in use at once, one for each store
between its tag stage and its macro write. The model runs only three requests,
so it cannot tell whether the plan's four data entries are enough for the
bank. If four turn out too few, a store that finds the table full must be
replayed. With the staged entry every write takes an entry for a cycle, one
that folds or misses included, so the staged entry comes on top of the four.

A request can also replay three times with three causes (pending tag write,
all ways reserved, writeback buffer busy), each waiting on a different event.

Bench scenario: fill set 0 with L1 to L4 and make them dirty, and make M
(``0x0000_0080``, set 1) resident and clean. Then send a one-byte store to L1,
a one-byte store to M and a load of L0 on consecutive cycles, with memory
delaying every B by 20 cycles. The load must return memory's L0, and after a
flush memory must hold both stores and the evicted line.

Scenarios that the models show are needed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each rule below was removed in a broken copy (``make model-faults``), and the
model found the failure. The bench should replay each case.

* Victim with a pending tag write. Load L0 to L3 so that the set is full and
  clean, then send misses to L4, L5 and L6 while memory holds back their R
  data, so that three ways are reserved. Then store one byte to Lk and load L7
  on the next cycle. Repeat for k = 0 to 3, because only the resident line
  hits. After a flush memory must hold the store.
* Store to a line being evicted (review case R1). With L0 to L3 resident and
  clean, load L4 and on the next cycle store one byte to Lk. Repeat for k = 0
  to 3. After a flush memory must hold the store.
* Forwarding and folding (review case R2). On a resident line, store byte 0 of
  a doubleword, store byte 1 of the same doubleword on the next cycle and load
  it on the cycle after. The load must return both bytes. Repeat with a vector
  store beat to the same 16 bytes in place of the second store.
* Read after writeback. Store to L0, evict it with misses to L1 to L4, and load
  L0 on the cycle after the load of L4 while memory delays the B of L0's
  writeback by 50 cycles. No AR for L0 may appear before that B, and the load
  must return the stored data.
* Flush with a writeback in flight. Store to L0, write FLUSH, and delay the B
  of L0's writeback by 50 cycles. FLUSH_BUSY must stay high until that B.
* Replays against internal operations (review case R3). With memory slow,
  send five loads of L0 on consecutive cycles, so that the fifth finds the
  four-entry target list full and replays. The line install must still happen
  and all five loads must return.
* Command numbers (review case R4). Lane 0 loads ``0x0000_0000`` and lane 1
  loads ``0x0000_0020``, and a vector store of 16 words at ``0x0000_0000``
  (both lines) is accepted on the next cycle, before either load is granted.
  Both loads must return the old data and the store must land.

Results
-------

The figures are from one ``make model`` run with four threads. Generating and
compiling each verifier adds about 10 s.

========== =============== ================ ========= ============================
Model      States          Rules fired      Time      Result
========== =============== ================ ========= ============================
messages   13,497,455      45,879,788       78 s      pass, 7 covers reached
pipeline   3,244,769       7,499,583        55 s      pass, 19 covers reached
========== =============== ================ ========= ============================

Before the staged entry the pipeline model had 2,960,832 states and 6,939,570
rules fired, and took 43 s with four threads.

``make model-faults`` runs 26 broken copies, 9 of the message model and 17 of
the pipeline model, and each fails with the error named in
``model/faults.tsv``. The run took 330 s with four threads. The copy with an
unreachable dirty eviction shows that a cover that is never reached fails the
run, and a copy that passes is reported as not caught.

==================================================== ===============================
Broken rule                                          Reported as
==================================================== ===============================
lane ports close at once on a flush                  deadlock
read issued before the B of the same line            one owner per line
rule 2 without command numbers                       deadlock
return queue ignores older loads                     loads returned out of order
flush done before the last B (both models)           memory image after the flush
lane requests a line of its pending vector store     deadlock
no rule 4                                            vector command passed an older
                                                     request
no rule 3                                            request passed an older vector
                                                     command
AR never marked as sent                              R without a read in flight
no forwarding from the pending-write table           load value breaks request order
a fold drops the older bytes                         cache image at the end
hit on a way with a pending tag write                memory image at the end
read issued before the B (pipeline)                  one owner per line
replays outrank internal operations                  request replayed without end
victim with a pending tag write not replayed         memory image at the end
younger request not squashed behind a replay         request left the tag stage out
                                                     of order
merge into an MSHR that is installing                deadlock
dirty eviction made unreachable                      cover not hit
free index ignores the reserved entry                two writes in one pending-write
                                                     entry
reserved entry kept after its compare rejects it     reserved entry not confirmed or
                                                     freed in the next cycle
forward counts a reserved entry that is freed        read from a freed entry
near match counts a reserved entry that is freed     cache image at the end
forward ignores the reserved entry                   load value breaks request order
near match ignores the reserved entry                two pending entries for one row
squash ignores the staged replay entry               request left the tag stage out
                                                     of order
==================================================== ===============================
