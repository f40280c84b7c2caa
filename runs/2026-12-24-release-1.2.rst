Release 1.2
===========

Release 1.2 is the design and layout of 5b721f3: the spare-cell layouts of
8c17f07 with the GDS dates set to zero (de03380), whose record of sign-off
figures (runs/signoff.csv) is that of runs bank-9, access-10 and top-9. The
release run is ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release``
on a clean clone of 5b721f3, with ``env -i PATH`` and an empty ``HOME``. It
builds every level from synthesis to GDS and signs them off from that one
checkout, the partitions first.

The run passed all ten steps in 4,832 s, with the release run of 1.2.1
beside it for most of that time. The pending list was empty::

    SIGNOFF PASS vmu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vmu_access: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ormer_vmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: 10 passed, 0 failed

The record check passed 18, 18 and 19 figures. The routed netlists are byte
for byte those of runs bank-9, access-10 and top-9, and the GDS of every level
equals the digests that the change of 1.2.1 keeps in eco/metal1/base.sha256
(rows r12-bank, r12-acc and r12-top of the runs table).

=========================== ============ ============== =============
Figure                      ``vmu_bank`` ``vmu_access`` ``ormer_vmu``
=========================== ============ ============== =============
setup WNS, SS               +65.2 ps     +5.5 ps        +55.8 ps
hold WNS, FF                +11.1 ps     +18.7 ps       +16.0 ps
flat timing, func SS / FF                               +68.1 / +11.1 ps
port budget                 54 groups, 0 problems
spare reach, routed         23.0 um      19.7 um        19.4 um
=========================== ============ ============== =============

The own scripts (flat timing, port budget, scan shift, port skew, the
floorplan, scan, Vt and spare checks) passed on the run's own layouts.
