Release 1.3
===========

Release 1.3 is the design and layout of 3e489d0, whose record of sign-off
figures (runs/signoff.csv) is that of runs bank-10, access-12 and top-10.
The release run is ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a
clean clone of 3e489d0, with an empty ``HOME``. It builds every level from
synthesis to GDS and signs them off from that one checkout, the partitions
first. On main ``make signoff`` builds no metal-only change, because the
change list of 1.2.1 names instances of the 1.2 base.

The run passed all ten steps in 4,792 s, with CI on another clean clone of
3e489d0 beside it for its first 15 minutes. The pending list was empty::

    SIGNOFF PASS vmu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vmu_access: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ormer_vmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: 10 passed, 0 failed

The record check passed 18, 18 and 19 figures. The routed netlists and the GDS
of every level are byte for byte those of runs bank-10, access-12 and top-10
(rows r13-bank, r13-acc and r13-top of the runs table).

=========================== ============ ============== =============
Figure                      ``vmu_bank`` ``vmu_access`` ``ormer_vmu``
=========================== ============ ============== =============
power, TT, workload         18.7 mW      5.9 mW         86.4 mW
setup WNS, SS               +67.3 ps     +38.2 ps       +102.2 ps
hold WNS, FF                +6.4 ps      +8.8 ps        +8.8 ps
cell area                   4,578 um2    6,126 um2      4,029 um2
flat timing, func SS / FF                               +69.8 / +4.0 ps
port budget                 54 groups, 0 problems
spare reach, routed         21.0 um      19.1 um        18.5 um
=========================== ============ ============== =============

The own scripts (flat timing, port budget, scan shift, port skew, the
floorplan, scan, Vt and spare checks) passed on the run's own layouts. CI
(``.ci/run``) passed all nine steps on a clean clone of 3e489d0 in 873 s.
