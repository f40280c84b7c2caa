Runs
====

Each run below reached the stage given and decided something. Slacks are the
worst of both modes and all corners at sign-off where a sign-off run was
made, otherwise the flow's own extracted timing at the slow (setup) and fast
(hold) corner. Overflow is counted on the real tracks at the global route.
Area is the standard-cell area without fill and the utilization of the core
(cells, taps and macros). The records beside this file tell the cause and
the fix.

========= =========== ======== ============== ======== ====== ======= ======== ========= ================= =============================================
Run       Level       Commit   Stage reached  WNS ps   TNS ps Hold ps Overflow DRC       Area um2 (util)   Record
========= =========== ======== ============== ======== ====== ======= ======== ========= ================= =============================================
bank-1    vmu_bank    20320d4  sign-off       +117     0      +7.7    0        0         4,962 (66.6%)     ``2026-12-22-vmu_bank-first-signoff.rst``
bank-2    vmu_bank    cc7f9dd  sign-off       +57      0      +8.6    0        stale GDS 4,914 (66.2%)     ``2026-12-22-vmu_bank-first-signoff.rst``
top-r1    ormer_vmu   cc7f9dd  7_route        (+61)    0      (+10)   0        no route                    ``2026-12-22-ormer_vmu-block-tracks.rst``
top-g1    ormer_vmu   780c95f  6_global_route (-51.5)  (-547) (+12.1) 0        no route                    ``2026-12-22-ormer_vmu-clock-balance.rst``
top-g2    ormer_vmu   780c95f  final          (+57.7)  0      (+8.6)  0        not run   (70.5%)           ``2026-12-22-ormer_vmu-clock-balance.rst``
bank-3    vmu_bank    18ce950  sign-off       +47.3    0      +10.9   0        0         4,652 (64.1%)     ``2026-12-22-scan-reorder.rst``
top-1     ormer_vmu   c81656e  sign-off, part +53.4    0      +12.7   0        not run   5,107 (70.5%)     ``2026-12-22-ormer_vmu-ir-drop.rst``
bank-4    vmu_bank    cbc29ca  sign-off       +47.3    0      +10.9   0        0         (64.1%)           ``2026-12-22-vmu_bank-signoff-excerpt.txt``
access-1  vmu_access  cbc29ca  sign-off       +33.4    0      +9.9    0        0         (81.6%)           ``2026-12-22-vmu_access-signoff-excerpt.txt``
top-2     ormer_vmu   cbc29ca  final          (-14.0)  (-50)  (+10.2) 0        not run   (70.5%)           ``2026-12-22-ormer_vmu-port-hold-buffers.rst``
access-2  vmu_access  b2e1859  final          (+42.1)  0      (+11.4) 0        not run   (83.7%)           ``2026-12-22-ormer_vmu-port-hold-buffers.rst``
access-3  vmu_access  b2e1859  sign-off       +49.8    0      +6.5    0        0         6,435 (83.7%)     none
top-3     ormer_vmu   20b1de2  sign-off       +10.0    0      +12.3   0        0         5,073 (70.5%)     ``2026-12-22-ormer_vmu-partition-current.rst``
top-g3a   ormer_vmu   20b1de2  final          (+12.4)  0      (+15.1) 0        not run   (70.4%)           ``2026-12-22-ormer_vmu-partition-current.rst``
top-g3b   ormer_vmu   96a9c93  final          (+37.8)  0      (+16.7) 0        not run   (70.4%)           ``2026-12-22-ormer_vmu-partition-current.rst``
bank-5    vmu_bank    96a9c93  sign-off       +47.3    0      +10.9   0        0         4,652 (64.1%)     ``2026-12-22-signoff-excerpt.txt``
access-4  vmu_access  96a9c93  sign-off       +49.8    0      +6.5    0        0         6,435 (83.7%)     ``2026-12-22-signoff-excerpt.txt``
top-4     ormer_vmu   96a9c93  sign-off       +20.7    0      +15.7   0        0         5,004 (70.4%)     ``2026-12-22-signoff-excerpt.txt``
bank-g6   vmu_bank    a7a6be3  final          (+58.7)  0      (+11.2) 0        not run   (60.6%)           ``2026-12-23-vmu_bank-sram-clock.rst``
bank-g6c  vmu_bank    a7a6be3  final          (+60.3)  0      (+11.7) 0        not run   (60.5%)           ``2026-12-23-vmu_bank-sram-clock.rst`` (control)
access-g5 vmu_access  a7a6be3  final          (+21.3)  0      (+9.8)  0        not run   (79.9%)           ``2026-12-23-vmu_access-hold-cells.rst``
top-t1    ormer_vmu   a7a6be3  final          (+14.9)  0      (+13.9) 0        not run   (73.4%)           ``2026-12-23-ormer_vmu-clock-tree.rst``
top-t2    ormer_vmu   a7a6be3  6_global_route (-7.3)   (-13)  (+13.7) 0        no route                     ``2026-12-23-ormer_vmu-clock-tree.rst``
top-t3    ormer_vmu   a7a6be3  final                                           not run                     ``2026-12-23-ormer_vmu-clock-tree.rst``
top-t4    ormer_vmu   5821bf1  6_global_route                                  no route                     ``2026-12-23-ormer_vmu-clock-tree.rst``
top-t5    ormer_vmu   5821bf1  6_global_route                                  no route                     ``2026-12-23-ormer_vmu-clock-tree.rst``
top-t6    ormer_vmu   1637ca8  final          (+17.7)  0      (+19.4) 0        not run   (73.2%)           ``2026-12-23-ormer_vmu-clock-tree.rst``
bank-6    vmu_bank    5821bf1  sign-off       +63.6    0      +11.1   0        0         4,651 (60.6%)     ``2026-12-23-outline-starting-utilization.rst``
access-5  vmu_access  1637ca8  sign-off       +18.4    0      +8.7    0        0         6,130 (76.3%)     ``2026-12-23-outline-starting-utilization.rst``
top-5     ormer_vmu   1637ca8  sign-off       +10.2    0      +18.5   0        0         5,093 (73.3%)     ``2026-12-23-outline-starting-utilization.rst``
access-6  vmu_access  a2cfcf2  sign-off       +31.9    0      +8.0    0        0         6,147 (76.5%)     ``flat_timing.rst`` (run 4)
top-6     ormer_vmu   450a669  sign-off       +36.7    0      +14.4   0        0         5,069 (73.3%)     ``2026-12-23-clock-trees-before-after.rst``
access-7  vmu_access  2cbd502  sign-off, fail (+10.2)   0      (+3.0)  0        0         (78.1%)           ``2026-12-23-vmu_access-die-area.rst``
bank-7    vmu_bank    70df11b  sign-off       +63.6    0      +11.1   0        0         4,651 (60.6%)     ``2026-12-23-vmu_access-die-area.rst``
access-8  vmu_access  70df11b  sign-off       +18.2    0      +6.3    0        0         6,213 (77.3%)     ``2026-12-23-vmu_access-die-area.rst``
top-7     ormer_vmu   9259d61  sign-off       +23.1    0      +16.5   0        0         5,007 (73.1%)     ``2026-12-23-vmu_access-die-area.rst``
rel-bank  vmu_bank    5d8e3a8  release        +63.6    0      +11.1   0        0         4,651 (60.6%)     ``2026-12-23-release-1.0.rst``
rel-acc   vmu_access  5d8e3a8  release        +18.2    0      +6.3    0        0         6,213 (77.3%)     ``2026-12-23-release-1.0.rst``
rel-top   ormer_vmu   5d8e3a8  release        +23.1    0      +16.5   0        0         5,007 (73.1%)     ``2026-12-23-release-1.0.rst``
top-b1    ormer_vmu   d429495  final                                                                       ``2026-12-23-port-budgets-1.1.rst``
top-b2    ormer_vmu   d429495  6_global_route                         10% die                                ``2026-12-23-port-budgets-1.1.rst``
top-b3    ormer_vmu   d429495  final                                  0                                      ``2026-12-23-port-budgets-1.1.rst``
top-b4    ormer_vmu   d429495  final          (-38.4)  (-217) (+18.0) 0        not run                     ``2026-12-23-port-budgets-1.1.rst``
top-b5    ormer_vmu   d429495  final          (+33.1)  0      (+14.9) 0        not run                     ``2026-12-23-port-budgets-1.1.rst``
top-b6    ormer_vmu   d429495  final          (+26.4)  0      (+19.0) 0        not run                     ``2026-12-23-port-budgets-1.1.rst``
top-b7    ormer_vmu   d429495  final          (+59.3)  0      (+19.0) 0        not run                     ``2026-12-23-port-budgets-1.1.rst``
top-b8    ormer_vmu   d429495  final          (+40.4)  0      (+16.0) 0        not run                     ``2026-12-23-port-budgets-1.1.rst``
bank-8    vmu_bank    3568423  sign-off       +71.1    0      +10.6   0        0         4,586 (60.5%)     ``2026-12-23-port-budgets-1.1.rst``
access-9  vmu_access  3568423  sign-off       +19.3    0      +16.5   0        0         6,252 (78.5%)     ``2026-12-23-port-budgets-1.1.rst``
top-8     ormer_vmu   3568423  sign-off       +43.1    0      +14.7   0        0         5,079 (73.4%)     ``2026-12-23-port-budgets-1.1.rst``
r11-bank  vmu_bank    82222f5  release        +71.1    0      +10.6   0        0         4,586 (60.5%)     ``2026-12-23-release-1.1.rst``
r11-acc   vmu_access  82222f5  release        +19.3    0      +16.5   0        0         6,252 (78.5%)     ``2026-12-23-release-1.1.rst``
r11-top   ormer_vmu   82222f5  release        +43.1    0      +14.7   0        0         5,079 (73.4%)     ``2026-12-23-release-1.1.rst``
spare-1   vmu_bank    (flow)   final          (+46.9)  0      (+10.0) 0        not run   (60.7%)           ``2026-12-23-spares-1.2.rst``
spare-4   vmu_access  (flow)   4_place                                         not run   (59.1% start)     ``2026-12-23-spares-1.2.rst``
spare-6   ormer_vmu   (flow)   final          (-138.7) (-5e3) (+17.2) 0        not run   (73.6%)           ``2026-12-23-spares-1.2.rst``
spare-6a  vmu_access  (flow)   final          (-22.0)  (-93)  (+20.6) 0        not run   (79.8%)           ``2026-12-23-spares-1.2.rst``
spare-7   vmu_access  (flow)   final          (-6.3)   (-12)  (+20.0) 0        not run   (79.3%)           ``2026-12-23-spares-1.2.rst``
spare-8   ormer_vmu   (flow)   final          (+49.8)  0      (+17.8) 0        not run   (73.5%)           ``2026-12-23-spares-1.2.rst``
bank-9    vmu_bank    8c17f07  sign-off       +65.2    0      +11.1   0        0         4,643 (61.0%)     ``2026-12-23-spares-1.2.rst``
access-10 vmu_access  8c17f07  sign-off       +5.5     0      +18.7   0        0         6,334 (79.6%)     ``2026-12-23-spares-1.2.rst``
top-9     ormer_vmu   8c17f07  sign-off       +55.8    0      +16.0   0        0         5,296 (73.6%)     ``2026-12-23-spares-1.2.rst``
eco-1     ormer_vmu   (ECO)    sign-off       +55.8    0      +16.0   0        0         5,296 (73.6%)     ``2026-12-24-metal1-1.2.1.rst``
r12-bank  vmu_bank    5b721f3  release        +65.2    0      +11.1   0        0         4,643 (61.0%)     ``2026-12-24-release-1.2.rst``
r12-acc   vmu_access  5b721f3  release        +5.5     0      +18.7   0        0         6,334 (79.6%)     ``2026-12-24-release-1.2.rst``
r12-top   ormer_vmu   5b721f3  release        +55.8    0      +16.0   0        0         5,296 (73.6%)     ``2026-12-24-release-1.2.rst``
r121-bank vmu_bank    3e79f99  release        +65.2    0      +11.1   0        0         4,643 (61.0%)     ``2026-12-24-release-1.2.1.rst``
r121-acc  vmu_access  3e79f99  release        +5.5     0      +18.7   0        0         6,334 (79.6%)     ``2026-12-24-release-1.2.1.rst``
r121-top  ormer_vmu   3e79f99  release        +55.8    0      +16.0   0        0         5,296 (73.6%)     ``2026-12-24-release-1.2.1.rst``
bank-p1   vmu_bank    00c27ca  final          (+44.8)  0      (+8.8)  0        not run   (61.8%)           ``2026-12-24-power-area-1.3.rst``
bank-p2   vmu_bank    00c27ca  6_global_route (+43.2)  0      (+11.7) 0        no route  (62.4%)           ``2026-12-24-power-area-1.3.rst``
bank-p3   vmu_bank    00c27ca  6_global_route (+48.3)  0      (+11.0) 0        no route  (62%)             ``2026-12-24-power-area-1.3.rst``
access-p5 vmu_access  00c27ca  final          (-66.8)  (-4e3) (+10.3) 0        not run   (78.5%)           ``2026-12-24-power-area-1.3.rst``
top-p6    ormer_vmu   00c27ca  6_global_route (-4.3)   0      (+9.4)  0        no route  (73%)             ``2026-12-24-power-area-1.3.rst``
top-p7    ormer_vmu   94d432b  5_cts                                           no route                    ``2026-12-24-power-area-1.3.rst``
bank-10   vmu_bank    201300d  sign-off       +67.3    0      +6.4    0        0         4,578 (60.5%)     ``2026-12-24-power-area-1.3.rst``
access-11 vmu_access  201300d  sign-off, fail +58.2    0      +9.1    0        0         6,111 (76.8%)     ``2026-12-24-power-area-1.3.rst``
access-12 vmu_access  94d432b  sign-off       +38.2    0      +8.8    0        0         6,126 (77.0%)     ``2026-12-24-power-area-1.3.rst``
top-10    ormer_vmu   94d432b  sign-off       +102.2   0      +8.8    0        0         4,029 (72.2%)     ``2026-12-24-power-area-1.3.rst``
r13-bank  vmu_bank    3e489d0  release        +67.3    0      +6.4    0        0         4,578 (60.5%)     ``2026-12-24-release-1.3.rst``
r13-acc   vmu_access  3e489d0  release        +38.2    0      +8.8    0        0         6,126 (77.0%)     ``2026-12-24-release-1.3.rst``
r13-top   ormer_vmu   3e489d0  release        +102.2   0      +8.8    0        0         4,029 (72.2%)     ``2026-12-24-release-1.3.rst``
r121-eco  ormer_vmu   3e79f99  release (ECO)  +55.8    0      +16.0   0        0         5,296 (73.6%)     ``2026-12-24-release-1.2.1.rst``
top-d1    ormer_vmu   f1ba467  7_route        (-63.4)  (-113) (+4.3)  383 edg  168       (72.2%)           ``2026-12-24-timing-1ghz.rst`` (new ID, density 0.45)
top-d2    ormer_vmu   f1ba467  7_route        (+0.8)   0      (-17.1) 260 edg  0         (72.2%)           ``2026-12-24-timing-1ghz.rst`` (density 0.40)
bank-11   vmu_bank    f1ba467  sign-off       +67.3    0      +6.4    0        0         4,578 (60.5%)     ``2026-12-24-timing-1ghz.rst``
access-13 vmu_access  b8cb5ff  sign-off       +38.1    0      +8.8    0        0         6,124 (76.9%)     ``2026-12-24-timing-1ghz.rst``
top-11    ormer_vmu   b8cb5ff  sign-off       +102.9   0      +7.5    242 edg  0         4,153 (72.1%)     ``2026-12-24-timing-1ghz.rst``
bank-1g   vmu_bank    9f3f09d  slack, 1 GHz   -105.9   -45090 +6.4                                         ``2026-12-24-timing-1ghz.rst``
acc-1g    vmu_access  9f3f09d  slack, 1 GHz   -96.3    -12840 +8.8                                         ``2026-12-24-timing-1ghz.rst``
top-1g    ormer_vmu   9f3f09d  slack, 1 GHz   -73.1    -1810  +7.5                                         ``2026-12-24-timing-1ghz.rst``
flat-1g   flat        9f3f09d  flat, 1 GHz    -106.2   -2e5   +6.5                                         ``2026-12-24-timing-1ghz.rst``
bank-g1k  vmu_bank    f1ba467  6_global_route (+6.6)   0      (+10.0)          no route  (61%)             ``2026-12-24-timing-1ghz.rst`` (1 GHz trial)
acc-g1k   vmu_access  b8cb5ff  6_global_route (-4.2)   (-5)   (+9.9)           no route  (77%)             ``2026-12-24-timing-1ghz.rst`` (1 GHz trial)
top-g1k   ormer_vmu   b8cb5ff  6_global_route (-83.1)  (-8e4) (+6.4)  220 edg  no route  (72%)             ``2026-12-24-timing-1ghz.rst`` (1 GHz trial)
bank-12   vmu_bank    edaca25  sign-off       +67.3    0      +6.4    0        0         4,578 (60.5%)     ``2026-12-25-reset-crossing.rst``
access-14 vmu_access  edaca25  sign-off       +32.4    0      +8.2    0        0         6,075 (76.3%)     ``2026-12-25-reset-crossing.rst``
top-f1    flat        92e9a37  flat           +69.8    0      -3.1                                         ``2026-12-25-reset-crossing.rst``
top-12a   ormer_vmu   edaca25  sign-off, fail +93.4    0      +16.0   261 edg  0         4,044 (72.2%)     ``2026-12-25-reset-crossing.rst``
top-12    ormer_vmu   edaca25  sign-off       +93.4    0      +16.0   261 edg  0         4,044 (72.2%)     ``2026-12-25-reset-crossing.rst``
========= =========== ======== ============== ======== ====== ======= ======== ========= ================= =============================================

Figures in brackets come from the flow's own reports, not from a sign-off
run. The DRC column counts markers that the sign-off judges. Run access-3
had no record of its own beyond its figures in the sign-off table, and top-3
failed only its drop check and the level check of ``vmu_access``. Runs
bank-5, access-4 and top-4 all give SIGNOFF PASS.

Runs bank-6, access-5 and top-5 come from one checkout with the same layouts
(the commits between them change only documents and the pending list). Run
bank-6 gives SIGNOFF PASS. Run access-5 gives SIGNOFF OPEN, with only its
die-area goal failing, which the pending list holds (a run before it, at
5821bf1, failed on that row's key alone). Run top-5 gives SIGNOFF OPEN, with
every check passing and only its level check open, because it carries the
access partition's open item. Flat timing on those three runs missed setup
by 2.9 ps on one lane input (run 4 of the flat timing record), so the access
partition's lane inputs got 2% more budget outside (fc1a4a1), and runs
access-6 and top-6 repeat the sign-off on the layouts of that change from
the same checkout, with the same verdicts. The bank's layout did not change,
so bank-6 stands for it.

The runs named with g, c or t ran the commit named with the change of their
record on top, each in a work tree of its own, against the partitions of the
main build at that time. Runs top-t1 to top-t6 are the clock tree and hold
cell attempts of the top's clock tree record: the clock pin in the channel
(t1), larger tree cells (t2, stopped in detailed routing), tree buffers up
to 100 um apart (t3), the trunk by hand (t4), stronger clock gates (t5) and
the kit's delay cells for hold (t6). They were judged by the tree's latency,
which the record gives; t3 to t5 were built over by the next attempt before
their slacks were copied, so their rows hold no figures.

Runs bank-7, access-8 and top-7 come from one checkout, the partitions first,
and all give SIGNOFF PASS. Run access-7 failed on 15 pins over the slew limit
after the new timing ECO, which the record of the access die-area change
explains. Runs rel-bank, rel-acc and rel-top are the release run, made by
``make signoff`` under the release bars on a clean clone; their netlists equal
those of bank-7, access-8 and top-7.

Runs top-b1 to top-b8 are the flow runs of the port budget change, whose
record tells what each changed. They ran on settings that were not yet
committed, on the way to d429495, which holds those of top-b8. Only the last
figures of each were kept: top-b1 to top-b3 were built over before their
slacks were copied. Runs bank-8, access-9 and top-8 come from one checkout,
the partitions first, and all give SIGNOFF PASS. Runs r11-bank, r11-acc
and r11-top are the 1.1 release run on a clean clone of 82222f5; their
netlists equal those of bank-8, access-9 and top-8. A first release run at
3568423 failed the top's record check only, because that commit still held
the 1.0 figures (release record).

Runs spare-1 to spare-9 are the flow runs of the spare cell change, whose
record tells what each changed; they ran on settings that were not yet
committed, on the way to 8c17f07, and only the figures above were kept.
Runs bank-9, access-10 and top-9 come from one checkout with the layouts of
8c17f07 and the GDS dates set to zero, the partitions first, and all give
SIGNOFF PASS (runs/2026-12-24-signoff-1.2-excerpt.txt).

Run eco-1 is the metal-only change of release 1.2.1 on the layouts of runs
bank-9, access-10 and top-9, signed off with its own configuration
(``signoff/ormer_vmu_metal1.toml``) from the same checkout; its commit is
the one that adds the change.

Runs r12-bank, r12-acc and r12-top are the 1.2 release run on a clean clone
of 5b721f3; their netlists equal those of bank-9, access-10 and top-9.

Runs r121-bank to r121-eco are the 1.2.1 release run on a clean clone of
3e79f99; their netlists equal those of bank-9, access-10, top-9 and eco-1.

The bench runs of the 1 GHz preparation are not layout runs: seven draws of
the mutant check before (649a9d3) and after (789b779), coverage, and gate
simulation at ad05af5. Their figures and commits are in
``2026-12-24-bench-retiming.rst``.

Runs bank-12, access-14 and top-12 are the layouts of the reset and APB
crossing change, signed off from one checkout of edaca25 (the bank's
layout is that of bank-11). Run top-f1 is flat timing on the first top
layout of that change, before its timing ECO took 20 ps of hold margin.
Run top-12a is the first whole sign-off of the final top layout; it failed
the levels check alone, because the access partition's run was started
over while it ran.
