Spare cells at every level (release 1.2)
========================================

Release 1.1 had no spare cells, so any logic change after tape-out would
have needed new base layers. Every level now carries groups of fourteen RVT
cells, placed by ``flow/spares.tcl`` after the first global placement
(*Ormer-VMU implementation plan*, section Spare cells and metal-only ECO).
The flow runs below led to the layouts of runs bank-9, access-10 and top-9,
signed off from one checkout, the partitions first.

Flow runs
---------

============ =============================================================== ====================================================
Run          Change                                                          Outcome
============ =============================================================== ====================================================
spare-1      lattice of 20 um, groups until every cell lies within 20 um     bank reach 23.8 um routed, 1.2 um left
spare-2      placement bound 17 um                                           bank 22.7 um; the top found no footprint
                                                                             for a return station cell, whose region
                                                                             was an obstacle
spare-3      inclusive regions allowed                                       top reach 79.2 um: the lane port buffers
                                                                             in the 2.16 um west strip, placed after
                                                                             the spares
spare-4      ports count as points to reach; a five-row footprint            access starting utilization 59.05%, over
             no wider than the flop for narrow strips                        the one point allowed
spare-5      access bound 19 um                                              access 58.7%; its sign-off failed (below)
spare-6      port nets kept, second hold step at the full margin             top setup -138.7 ps, access -22.0 ps (flow)
spare-7      second hold step only for ends within 5 ps                      access port buffers made ``HB1xp67``, setup
                                                                             -6.3 ps (flow)
spare-8      port buffers held during hold repair                            access +9.3 ps; top reach 28.2 um routed
                                                                             (repair buffers in rows empty at the
                                                                             first placement)
spare-9      every row of the top counts, at points 5 um apart               top 171 groups, reach 19.4 um routed; the
                                                                             layouts of runs bank-9, access-10, top-9
============ =============================================================== ====================================================

The first sign-off of the access partition on the spare-5 layout failed two
checks:

::

  FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: src3_ready
  FAIL  slack        fail hold/func/FF: -0.00151 ns (at least 0), vcmd_len[3] to u_command_queue.entry_length[27]$_DFF_P_/D

Setup repair had taken ``src3_ready``'s port buffer out and driven the logic
from the pin through an inverter it added. The nets between ports and their
buffers are now ``dont_touch``. The hold miss came from the setup step of
the timing ECO, which took 21 ps from an input that the hold step had just
padded to 20 ps. A second hold step at the fast corner follows the setup
step. At the full 20 ps margin it cost the top 140 ps of setup at SS
(spare-6), because a session of the fast corner alone does not see setup at
the slow one, so it now mends only ends within 5 ps. With the port nets
kept, hold repair turned the access partition's port buffers into delay
cells (``input3088`` became ``HB1xp67``, 118 ps into a fanout of five), and
the setup step could not undo it. The buffers are now held while hold is
repaired, and may still be sized by the setup steps.

A second write of an unchanged GDS gave another digest, because the merge
writes the date into the library and every structure. The top's level check
compares the partitions' GDS with those that their own runs signed off, so
the dates are now set to zero after the merge.

Before and after
----------------

Sign-off figures of runs bank-8, access-9 and top-8 (release 1.1) against
runs bank-9, access-10 and top-9. Hold cells, register latency and reach come
from ``make clock-report`` and ``make spares-routed`` on the same layouts.

========================= ============== ============== ============== ============== ============== ==============
Figure                    bank 1.1       bank 1.2       access 1.1     access 1.2     top 1.1        top 1.2
========================= ============== ============== ============== ============== ============== ==============
placed cells              not recorded   25,592         not recorded   39,259         not recorded   42,919
cell area, um2            4,586          4,643          6,252          6,334          5,079          5,296
starting utilization      52.5%          53.1%          58.0%          58.7%
routed utilization        60.5%          61.0%          78.5%          79.6%          73.4%          73.6%
setup WNS, ps             +71.1          +65.2          +19.3          +5.5           +43.1          +55.8
hold WNS, ps              +10.6          +11.1          +16.5          +18.7          +14.7          +16.0
hold cells                1,020          881            5,147          5,137          2,149          1,316
power (TT), mW            29.9           30.0           5.9            6.2            131.5          132.5
IR drop, worse rail       0.48%          0.48%          0.27%          0.21%          1.64%          1.64%
spare groups, reach       none           45, 23.0 um    none           40, 19.7 um    none           171, 19.4 um
========================= ============== ============== ============== ============== ============== ==============

The bank lost 6 ps of its setup margin and the access partition 14 ps; the
access partition's worst path is again a lane request into its head clock
gate, now at +5.5 ps, the thinnest margin of the three levels. The top's
tree came out 63 ps shorter at SS (413 ps mean register latency against
476 ps), which took 833 hold cells off the top.

What was not run: the spare flops were not used, so no change has yet
tested a spare flop's capture path.
