Power and area recovery, release 1.3
====================================

Release 1.2 drew 132.5 mW at the top on the workload test, and the power
record of release 1.2 showed where: 54.9 mW of it was the clock pins of the
24 bank SRAMs, which the fakeram views charge on every edge while the bank
workload enables a macro in 13% to 23% of the cycles. The logic was already
well gated. The other costs that the record named were hold cells (5,154 in
the access partition, 1,511 of them on scan inputs), the top's crosstalk
buffers (12,828 cells, 1.15 mW) and a tree whose leaf buffers were far from
full. This record gives what each fix did, level by level, against the
sign-off runs of release 1.2.

What changed
------------

* Each SRAM wrapper holds a clock gate, enabled by the macro's chip enable,
  with ``scan_en`` on its test enable (the only RTL change). Stage 5 hangs
  the gate one level above the nearest leaf, never two macros on one net.
* The scan chains follow the clock leaves from the latest to the earliest.
* Hold repair keeps the flow's margin and pads no end that already meets it,
  and the access partition's timing ECO takes its first hold step at 10 ps
  like the global route.
* The access partition's lane input minimum moved from -25 to -18 ps, from
  the arrivals that flat timing measures.
* The router's crosstalk cures on nets into and over hardened blocks are
  off.
* Clock clusters of 48 sinks within 60 um in the bank and at the top.
* Synthesis keeps the best of four gate orders.

The minimums of the other access inputs were first set from the measured
arrivals as well (+12 ps on the returns, +15 to +60 ps elsewhere). That run,
access-11, kept 2,259 hold cells but failed the sign-off sdc check, since
every input budget starts at 0::

    FAIL  sdc          18 of 20 items passed, 1215 s
            fail input_delay/func: ctl_flush_done, ctl_flush_start, ctl_init_done:
            [0.05, 0.588] ns against the mean clock arrival at SS (min at most 0, ...)

Those minimums went back to 0, and access-12 keeps 2,451 hold cells.

Trials
------

These runs took one stage or a few from a saved database, in a folder of
their own, on the working tree that the commits 2448e32 to 94d432b then
took up. Each decided one setting. Figures are the flow's own (global route
estimates or extracted timing at the flow's final step).

========= ======================================= ============================================= =====================
Run       Change tried                            Result                                        Kept
========= ======================================= ============================================= =====================
bank-p1   SRAM gate fed from the leaf's input net macros 21 ps after the flops at SS, 1,166      no, fed one level up
                                                  hold cells (1,030 one level up)
bank-p2   ``repair_timing -recover_power 100``    no cell resized; the hold repair after it     no
          at the global route, 30 ps kept         padded 539 ends
bank-p3   clock clusters 32/50, 32/60, 48/60      661 to 677 tree buffers against 761, design   48/60
          against 24/40                           area 7,824 to 7,855 against 7,849 um2
syn-p4    four synthesis orders of the bank       6,588.8 um2 against 6,670.4 for one order     yes
access-p5 first ECO hold step at 10 ps, with      the second hold step padded 1,169 ends with   10 ps, without
          padding on                              638 cells, one of them on the ``scan_en``     padding
                                                  tree, and setup fell to -66.8 ps
top-p6    crosstalk cures off at the global route 151 buffers against 14,900, design area       yes
                                                  64,551 against 65,578 um2
top-p7    clock clusters 48/60 at the top         422 tree buffers against 500, latest          yes
                                                  register 461.6 against 477.2 ps
========= ======================================= ============================================= =====================

Before and after
----------------

Figures of the sign-off runs (1.2: bank-9, access-10, top-9; 1.3: bank-10,
access-12, top-10). Hold cells, clock buffers and the mean register arrival
come from ``make clock-report`` at SS, the utilization at the start, the
SLVT share and the spare reach from ``make checks`` and ``make
spares-routed``.

============================  ========  ========  ==========  ==========  =======  =======
Figure                        bank 1.2  bank 1.3  access 1.2  access 1.3  top 1.2  top 1.3
============================  ========  ========  ==========  ==========  =======  =======
power, mW                     29.97     18.67     6.238       5.919       132.52   86.38
internal, mW                  15.74     4.59      3.78        3.57        3.81     3.39
switching, mW                 1.25      1.10      2.42        2.32        2.48     2.37
leakage, mW                   0.783     0.784     0.040       0.031       0.102    0.031
clock, mW                     0.891     0.769     1.511       1.356       1.648    1.717
sequential, mW                1.429     1.419     2.340       2.357       2.117    2.179
combinational, mW             0.836     0.712     2.387       2.206       2.632    1.897
macro, mW                     26.82     15.77     0           0           126.13   80.58
placed cells                  25,592    24,994    39,259      36,206      42,919   28,631
cell area, um2                4,642.7   4,577.8   6,334.3     6,126.3     5,295.6  4,029.1
hold cells                    881       89        5,137       2,451       1,316    736
clock buffers                 626       556       1,029       914         461      394
mean register arrival SS, ps  265.6     250.6     263.3       273.0       413.1    445.5
setup WNS, ps                 +65.2     +67.3     +5.5        +38.2       +55.8    +102.2
hold WNS, ps                  +11.1     +6.4      +18.7       +8.8        +16.0    +8.8
IR drop, worse rail           0.48%     0.22%     0.21%       0.17%       1.64%    1.03%
SLVT share                    5.3%      4.5%      9.8%        10.3%       5.7%     7.1%
utilization at the start      53.1%     53.0%     58.7%       58.7%
utilization after routing     61.0%     60.5%     79.6%       77.0%       73.6%    72.2%
spare reach (routed), um      23.0      21.0      19.7        19.1        19.4     18.5
============================  ========  ========  ==========  ==========  =======  =======

The bank lost 11.3 mW, all but 0.3 mW of it at its SRAM clocks (Liberty
power of its six macros 14.62 to 3.57 mW). The SRAM enable rates of the
bank's workload did not change (13% to 23%), so the macros' clock pins now
draw power in those cycles only.

Access hold cells by cause
--------------------------

From ``scripts/power_record.py`` on runs access-10 and access-12.

====================== ============ ============
Source                 access-10    access-12
====================== ============ ============
internal (scan inputs) 1,511        135
returns                1,027        782
lane write data        1,055        606
other lane inputs      859          653
lane address           315          120
vector command         213          50
lane byte enables      117          79
scan ports             24           14
other                  33           12
all                    5,154        2,451
====================== ============ ============

The scan reorder took nearly all of the internal group. The returns keep
most of theirs, because their budget starts at 0 while the top delivers
them about 16 ps after the mean.

SRAM clocks
-----------

The gates put the macros' clocks a little before the flops of their leaves
(bank-10, ``make clock-report``)::

    vmu_bank SS  srams           6    234.0    212.7    251.9
    vmu_bank SS  registers    7559    250.6    212.7    263.9
    vmu_bank FF  srams           6    131.0    118.7    142.5
    vmu_bank FF  registers    7559    138.2    118.7    146.8

In 1.2 the macros sat at a mean of 262.0 ps against 265.6 ps for the
registers at SS. The bank's setup slack is +67.3 ps at sign-off (+65.2 in
1.2).

Flat timing and budgets
-----------------------

``make flat-timing``, ``make port-budget``, ``make scan-shift`` and ``make
port-skew`` on the layouts and parasitics of those runs::

    mode   cor  setup_ps    tns_ps failed  hold_ps  hold_tns failed unconstr part_no  top_no  verdict
    func   SS      69.8       0.0      0     14.4       0.0      0       31       0       0  pass
    func   FF     328.5       0.0      0      4.0       0.0      0       31       0       0  pass
    shift  SS     796.9       0.0      0     14.4       0.0      0       31       0       0  pass
    shift  FF    1002.0       0.0      0      4.0       0.0      0       31       0       0  pass
    func   FF  worst hold       4.0 ps  axi_rdata[34] -> u_memory_read.u_r_station.out_data[34]$_DFF_P_/D
    port budget: 54 groups, 0 problems

The lane inputs keep 39.5 ps under their 48% share (28 ps in 1.2) and 7.6
ps of hold at FF. Every scan chain shifts, and the port registers lie
within 13.1 ps (bank) and 13.0 ps (access) of the mean at SS. The top's
registers sit at a mean of 445.5 ps at SS, 32 ps later than in 1.2, because
the access partition's own tree came out 10 ps later and the top balances
to it. The hand-off times the top at +102.6 ps of setup (SS) and +10.1 ps
of hold (FF).

Not checked, and weak
---------------------

* The SRAM saving is the bank workload's. At one access a cycle the gates
  would save nothing, and a real macro that gates its own clock would save
  little from them.
* Crosstalk is not analysed at any level.
* The bank's hold slack at sign-off fell from +11.1 to +6.4 ps, because hold
  repair no longer pads ends that meet its margin and the bank has no timing
  ECO after routing. Flat timing at FF gives +8.1 ps over the hierarchy.
* The returns keep 782 hold cells. A clock move inside the access partition
  for the return registers was not tried.
