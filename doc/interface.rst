Ormer-VMU interface
===================

Ormer-VMU is the vector memory unit of one vector-thread core. Four lanes of
32 microthreads each and one vector command port share a 32 KB write-back,
write-allocate data cache of four banks behind one AXI4 port. This document
gives what is seen at the top-level ports and in the APB registers, and the
outcome wherever two requests can meet on one address or resource. The
microarchitecture behind it is described in the Ormer-VMU implementation plan.

All ports except the APB group are synchronous to ``clk``. The APB group is
synchronous to ``apb_clk``, which is asynchronous to ``clk``. Every valid/ready
channel follows the usual rule: a transfer happens in a cycle in which both
valid and ready are high, and a source that raises valid keeps valid and its
payload unchanged until the transfer. A ready may be low in any cycle, and it
may depend on valid.

Address map
-----------

Byte addresses are 32 bits wide. A cache line is 32 bytes.

======= =================================================
Bits    Use
======= =================================================
[4:0]   byte in the line
[6:5]   bank (lines are interleaved over the four banks)
[12:7]  set (64 sets of four ways in each bank)
[31:13] tag
======= =================================================

Lane requests address an aligned 64-bit doubleword; address bits [2:0] are
ignored. Vector commands address 32-bit words; bits [1:0] are ignored.

Ports
-----

Lane ports
~~~~~~~~~~

Each lane N (0 to 3) has a request channel, a return channel and a vector
store data channel. All are on the west edge.

===================== ===== ===== =====================================================
Port                  Dir   Width Meaning
===================== ===== ===== =====================================================
laneN_req_valid       in    1     request valid
laneN_req_ready       out   1     request accepted when high with valid
laneN_req_write       in    1     1 for a store, 0 for a load
laneN_req_addr        in    32    doubleword address (bits [2:0] ignored)
laneN_req_wdata       in    64    store data, byte i in bits [8i+7:8i]
laneN_req_be          in    8     store byte enables; ignored on loads
laneN_req_uthread     in    5     microthread number
laneN_rsp_valid       out   1     return beat valid
laneN_rsp_ready       in    1     return beat taken when high with valid
laneN_rsp_vector      out   1     1 for a vector load beat, 0 for a microthread load
laneN_rsp_data        out   64    load data (see below)
laneN_rsp_uthread     out   5     microthread of a load, or first slot of a vector beat
laneN_rsp_mask        out   2     valid words of a vector beat; 2'b11 for microthread loads
laneN_vsd_valid       in    1     vector store data valid
laneN_vsd_ready       out   1     vector store data taken when high with valid
laneN_vsd_data        in    64    two words of vector store data
===================== ===== ===== =====================================================

A microthread load returns the whole doubleword. A store writes the bytes whose
enables are set; a store with no enable set changes nothing but still takes
part in the ordering rules. Stores have no response.

Vector command port
~~~~~~~~~~~~~~~~~~~

=========== ===== ===== ================================================================
Port        Dir   Width Meaning
=========== ===== ===== ================================================================
vcmd_valid  in    1     command valid
vcmd_ready  out   1     command accepted when high with valid
vcmd_store  in    1     1 for a unit-stride store, 0 for a unit-stride load
vcmd_addr   in    32    base word address (bits [1:0] ignored)
vcmd_len    in    7     number of words, 1 to 127; 0 means 128
vcmd_idle   out   1     high when no accepted command has line requests left to be granted
=========== ===== ===== ================================================================

Element e of a command (0 to len-1) is the word at ``vcmd_addr + 4*e``. It
belongs to lane ``e mod 4`` as that lane's slot ``e div 4``. A lane therefore
holds n_N elements, with n_N the number of e below len with ``e mod 4 = N``.

Vector beats pair the slots. Beat j of lane N carries slot 2j in bits [31:0]
and slot 2j+1 in bits [63:32], which are elements ``8j+N`` and ``8j+4+N``.

* Vector load: lane N receives exactly ceil(n_N/2) beats, in increasing j, with
  ``rsp_vector`` high, ``rsp_uthread`` equal to 2j and ``rsp_mask`` bit i high
  where slot 2j+i holds an element. A lane with no element receives no beat.
  The word of a masked-off slot is undefined.
* Vector store: lane N sends exactly ceil(n_N/2) beats on its ``vsd`` channel,
  in increasing j, after the command has been accepted. The upper word of the
  last beat is ignored when n_N is odd. A lane with no element sends no beat.
  Beats of several accepted store commands follow the order of the commands.

For example, a store of 9 words takes two beats from lane 0 (slots 0 and 1,
then slot 2 alone) and one beat from each of lanes 1 to 3.

Clock, reset and test ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========== ===== ===== ===========================================================
Port        Dir   Width Meaning
=========== ===== ===== ===========================================================
clk         in    1     core clock, 850 MHz
rst_n       in    1     reset of the ``clk`` domain, active low, asynchronous input
apb_clk     in    1     APB clock, 100 MHz, asynchronous to ``clk``
apb_rst_n   in    1     reset of the APB interface, active low, asynchronous input
scan_en     in    1     scan shift enable; low in functional operation
scan_in     in    17    scan chain inputs; chain 16 holds the ``apb_clk`` flip-flops
scan_out    out   17    scan chain outputs
=========== ===== ===== ===========================================================

``clk`` and ``rst_n`` enter on the south edge; the scan ports are on the south
edge as well.

AXI4 memory port
~~~~~~~~~~~~~~~~

The memory port is an AXI4 manager with 2-bit IDs and 128-bit data on the east
edge. Every read is a line refill and every write a line writeback.

============================= ===========================================================
Field                         Value
============================= ===========================================================
axi_arid                      bank number
axi_araddr                    address of the 16-byte half that holds the critical word
axi_arlen, axi_arsize         1 (two beats), 4 (16 bytes)
axi_arburst                   WRAP (2'b10), so the critical half comes first
axi_awid                      bank number
axi_awaddr                    line address (bits [4:0] zero)
axi_awlen, axi_awsize         1, 4
axi_awburst                   INCR (2'b01)
axi_wstrb                     all ones; ``axi_wlast`` on the second beat
axi_arlock, axi_awlock        0
axi_arcache, axi_awcache      4'b0011 (normal, bufferable, modifiable)
axi_arprot, axi_awprot        0
axi_arqos, axi_awqos          0
============================= ===========================================================

Reads of one ID return in issue order, as AXI requires; beats of different IDs
may interleave. Each bank has at most one writeback outstanding, and a bank
issues a read of a line only when its own writeback of that line, if any, has
received its B response. Write data follows the order of the write addresses.
An error response (SLVERR or DECERR) on R or B is recorded in the STATUS
register; read data is used as returned.

APB port
~~~~~~~~

The APB port is an APB3 completer with wait states on the north edge.

============ ===== ===== =====================================
Port         Dir   Width Meaning
============ ===== ===== =====================================
apb_psel     in    1     select
apb_penable  in    1     access phase
apb_pwrite   in    1     1 for a write
apb_paddr    in    12    byte address
apb_pwdata   in    32    write data
apb_prdata   out   32    read data, valid with ``apb_pready``
apb_pready   out   1     access completes
apb_pslverr  out   1     error, valid with ``apb_pready``
============ ===== ===== =====================================

Every access crosses into the ``clk`` domain by a four-phase handshake, so it
takes several ``apb_clk`` cycles.

Registers
---------

============= ======= ====================== =======================================================
Offset        Access  Name                   Fields
============= ======= ====================== =======================================================
0x000         RO      ID                     bits [31:16] 16'h564D; bits [15:8] base-layer
                                             revision; bits [7:0] metal revision. Reads
                                             32'h564D_0200 (see the releases below).
0x004         WO      CONTROL                bit 0 FLUSH: 1 starts a flush; bit 1 CLEAR: 1 clears
                                             every counter. Reads return 0.
0x008         RO/W1C  STATUS                 bit 0 FLUSH_BUSY; bit 1 INIT_DONE; bit 2 AXI_ERROR
                                             (sticky, write 1 to clear); bit 3 ERROR_WRITE; bits
                                             [5:4] ERROR_RESP
0x00C         RO      ERROR_ADDR             line address of the first error recorded since
                                             AXI_ERROR was last clear
0x040+16*b    RO      BANKb_HITS             requests of bank b that found their line resident
0x044+16*b    RO      BANKb_MISSES           requests of bank b that did not
0x048+16*b    RO      BANKb_WRITEBACKS       lines written back by bank b
============= ======= ====================== =======================================================

Each base-layer set has its own base-layer revision, and each metal-only
change on a base raises the metal revision, so that software can tell every
piece of silicon apart by this register. A speed grade is a test bin of one
base, not a base of its own, so both grades of a base read the same ID.

======= ============= ============================ ===================================
Release ID            Base layers                  Speed grades
======= ============= ============================ ===================================
1.0     32'h564D_0100 its own                      850 MHz
1.1     32'h564D_0100 its own                      850 MHz
1.2     32'h564D_0100 its own                      850 MHz
1.2.1   32'h564D_0101 those of 1.2                 850 MHz
1.3     32'h564D_0100 its own                      850 MHz
1.4     32'h564D_0200 its own (the next base)      850 MHz and 1 GHz (planned; the
                                                   1 GHz grade is not closed)
======= ============= ============================ ===================================

Releases 1.0 to 1.3 all read base-layer revision 1, because the testbench of
those releases expected that value, so software can't tell 1.3 from 1.0, 1.1
or 1.2 by this register, nor 1.2.1 from a metal change on another of them.
From the next base on, the base-layer revision is 2, and release 1.2.1 stays
the only ID with metal revision 1 on base-layer revision 1.

Any other address in the 4 KB space completes with ``apb_pslverr`` high and
read data 0, and a write to it changes nothing. Writes to read-only fields are
ignored without an error.

* A request counts once, in its bank, when it leaves the bank's tag stage for
  the last time (a replayed request is not counted again). Microthread loads
  and stores, vector line loads and vector store beats count; flush markers do
  not. A request that meets its line in refill counts as a miss if it joins
  the refill and as a hit if it waits for the install. After the unit goes
  idle, HITS + MISSES of a bank equals the number of such requests that the
  bank received.
* WRITEBACKS counts the write bursts that the bank issued, including those of
  a flush.
* The counters are 32 bits wide and wrap. ``rst_n`` and CLEAR set them to 0.
* ERROR_WRITE, ERROR_RESP and ERROR_ADDR describe the first error recorded
  since AXI_ERROR was last clear. ERROR_RESP is its response code (2'b10
  SLVERR, 2'b11 DECERR), and an error on R is recorded ahead of one on B in
  the same cycle.
* ERROR_WRITE is 1 when the recorded error came on B. ERROR_ADDR then holds the
  written line's address; for an R error it holds the address of the refilled
  line with bits [4:0] zero.
* A write of 1 to FLUSH while FLUSH_BUSY is high is ignored.

Ordering
--------

Every microthread request is tagged when it is accepted with the number of the
last vector command accepted before it. A microthread request accepted in the
same cycle as a vector command counts as accepted after it. "Before" and
"after" below are decided at the ports in this way. A request is granted when
the request crossbar passes it towards its bank.

1. Requests of one lane to one line keep their order.
2. A microthread store accepted after a vector load is held until the load has
   had the store's line granted, so the load returns the data from before the
   store.
3. Microthread loads and stores accepted after a vector store are held the same
   way, so loads return the vector store's data and stores land after it.
4. A vector command issues its first line request only after every microthread
   request accepted before it has been granted. A vector load therefore returns
   every earlier microthread store, and a vector store lands after every
   earlier microthread store and after the reads of every earlier microthread
   load.
5. Vector commands take effect in the order in which they were accepted.
6. Any other two requests to one address (two lanes storing to one word, or a
   load of one lane and a store of another) complete in the order in which the
   request crossbar grants them, which the interface does not fix. Either
   outcome is correct.

A lane's requests pass the ordering checks in the order in which they were
accepted, so a request held by rule 2 or 3 also holds every later request of
that lane. A lane must therefore send the ``vsd`` data of an accepted vector
store before it issues a request, after that command, to a line that the store
writes, whenever that data depends on a later microthread load. Otherwise the
held request and the store wait on each other.

Microthread loads of one microthread return in the order in which they were
accepted. Loads of different microthreads, and vector beats and microthread
loads on one lane, may return in any order.

Outcomes where requests meet
----------------------------

================================================= ===================================================================
Case                                              Outcome
================================================= ===================================================================
Same lane, one word: store then load              The load returns the stored bytes (rule 1).
Same lane, one word: load then store              The load returns the old data (rule 1).
Same lane, one word: two stores                   The later store's bytes win where both write (rule 1).
Two lanes, one word                               Crossbar grant order; either outcome is correct (rule 6).
Microthread store, then vector load of its word   The vector load returns the stored data (rule 4).
Vector load, then microthread store to its word   The vector load returns the old data (rule 2).
Vector store, then microthread load of its word   The load returns the vector store's data (rule 3).
Vector store, then microthread store to its word  The microthread store's bytes win (rule 3).
Microthread store, then vector store to its word  The vector store's word wins (rule 4).
Microthread load, then vector store to its word   The load returns the old data (rule 4).
Request to a line that is being refilled          Served as a hit after the refill, with all older stores applied.
AXI error response                                Recorded in STATUS and ERROR_ADDR; read data is used as returned.
================================================= ===================================================================

Reset
-----

``rst_n`` resets the whole ``clk`` domain, including the AXI4 interface, which is
reset together with its fabric. All cache contents, dirty data included, are
lost, and transactions in flight on AXI are abandoned. After ``rst_n`` ends each
bank clears its tags, which takes 64 cycles; the reset itself is taken in
through a two-stage synchronizer, so a reset pulse must last at least three
``clk`` cycles. ``laneN_req_ready``, ``laneN_vsd_ready``, ``vcmd_ready``,
``axi_rready`` and ``axi_bready`` stay low, and every valid output stays low,
until STATUS.INIT_DONE is high. ``vcmd_idle`` is high during reset.

``apb_rst_n`` resets only the APB side of the register interface. The cache and
the counters keep their state and traffic continues. ``apb_pready`` stays low
while the APB side is in reset.

An APB access that is in progress when ``rst_n`` is asserted completes either
with the result that the ``clk`` side gave before the reset or, after the reset
ends, with the result of performing it then. A read can therefore return the
value from before or from after the reset. A write is performed once, before or
after the reset, so a FLUSH or CLEAR write performed before it is not performed
again and starts no flush or clear after it. The ``clk`` side starts no access
while ``apb_rst_n`` is low, which it sees three ``clk`` edges late, so the
state of the APB side before its first reset never starts one. After an ``apb_rst_n`` reset the APB side waits
until the ``clk`` side has finished any access that it had started before it
begins a new one, so neither reset alone can hang the APB bus.

Flush
-----

A write of 1 to CONTROL.FLUSH sets STATUS.FLUSH_BUSY and starts a flush. The
flush writes back every dirty line and invalidates every line.

1. ``vcmd_ready`` goes low at once. A command can still be taken in the cycle
   in which FLUSH_BUSY rises, and none after it.
2. The lane request ports stay open until every accepted vector store has
   gathered its data from the ``vsd`` channels; they then go low. A lane
   request can still be accepted up to the second ``clk`` edge after the later
   of the FLUSH_BUSY rise and the last ``vsd`` transfer that an accepted vector
   store needs, and none after it. The ``vsd`` ports stay open throughout, so a
   vector store that waits for data computed from a microthread load can
   finish.
3. When every accepted request has been granted, a flush marker is sent to
   each bank behind them. Each bank writes back its dirty lines and
   invalidates every line, and reports done once its last writeback has
   received its B response.
4. When all four banks have reported done, FLUSH_BUSY clears and the ports
   reopen, with ``vcmd_ready`` high from the next cycle.

When FLUSH_BUSY reads 0 after a flush, every store accepted before the FLUSH
write has reached memory (its B response has arrived), and the cache holds no
line. Loads accepted before the ports closed return normally.

FLUSH_BUSY rises at the third ``clk`` edge after the first one that follows the
first ``apb_clk`` edge that samples ``apb_psel`` and ``apb_penable`` both high
for the FLUSH write (two synchronizer stages and the register file's serving
register). It stays high
for at most the sum of the parts below, where n is the number of writebacks of
the bank that makes the most during the flush.

============ ============================================= =====================================================
Part         Cycles                                        Derivation
============ ============================================= =====================================================
Drain        10 when the unit starts idle, otherwise the   The state machine gathers and drains in two cycles,
             cycles to the last transfer of accepted work  and bank 3's marker reaches its tag stage eight
             plus 128                                      cycles later. Under traffic, at most 20 requests wait
                                                           in the lane paths and crossbar stations, and a bank
                                                           holds at most 24 targets, 6 installs and 8 pending
                                                           writes. 128 covers twice these 58 passes, for
                                                           replays, and the markers.
Walk         6 × 64 + 5                                    Each set takes a probe and a clear, three cycles each
                                                           from the input register to the tag stage. Done
                                                           reaches FLUSH_BUSY five cycles after the last clear.
Writebacks   20 × n, plus every cycle after the drain in   An evict step holds the bank's writeback buffer for
             which the memory holds a writeback            11 cycles when the memory answers at once, and its
                                                           burst can wait 6 cycles behind the other banks'
                                                           bursts on W and 3 on B.
============ ============================================= =====================================================

The unit starts idle when ``vcmd_idle`` is high and no port has made a transfer
in the 32 cycles before FLUSH_BUSY rises, and none is made on a lane port, AR
or R until the flush ends. Otherwise the drain counts to the last transfer
before the end of the flush on a lane request, return or ``vsd`` channel or on
AR or R, or to the rise of ``vcmd_idle``, whichever is later. The memory holds
a writeback in a cycle in which AW or W is valid and not ready, or in which a
burst has sent its last beat and B is not valid. The memory's time cannot be
bounded here, so it is added as measured.

For example, a flush that starts idle with no dirty line takes exactly
10 + 384 + 5 = 399 cycles. With one dirty line it may take up to 419 cycles
plus the B latency of that line.

Latency
-------

Latency is counted from the cycle in which a request is accepted at a lane
port to the cycle in which its data is valid at that lane's return port,
without contention and with ``laneN_rsp_ready`` high.

====================================================== ========= ========
Path                                                   Limit     Planned
====================================================== ========= ========
Microthread load that hits                             11 cycles 9
Refill critical beat, from the AXI R transfer          8 cycles  6
128-word unit-stride vector load that hits, from the   27 cycles 25 or 26
command transfer to the last beat on any lane
====================================================== ========= ========
