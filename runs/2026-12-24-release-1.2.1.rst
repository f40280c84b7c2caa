Release 1.2.1
=============

Release 1.2.1 is 3e79f99: the metal-only change of eco/metal1 on the base of
release 1.2, whose record of sign-off figures holds those of runs bank-9,
access-10, top-9 and eco-1. The release run is ``make signoff THREADS=8
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` on a clean clone of 3e79f99, with
``env -i PATH`` and an empty ``HOME``. It builds the base of every level from
synthesis to GDS and signs it off, checks the base's GDS against the digests
of release 1.2, makes the change, signs it off with its own configuration
and runs the project's scripts on the changed top.

The run passed all eighteen steps in 7,526 s, with the release run of 1.2
beside it for its first 80 minutes. The pending list was empty::

    SIGNOFF PASS vmu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vmu_access: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ormer_vmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    eco metal1: the base's GDS equal those of its release
    PASS  frozen       8 of 8 items passed
    SIGNOFF PASS ormer_vmu_metal1: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: 18 passed, 0 failed

The base's netlists and the changed top's netlist and DEF are byte for byte
those of runs bank-9, access-10, top-9 and eco-1, and the partitions' GDS
equal those of release 1.2 (rows r121-bank, r121-acc, r121-top and r121-eco
of the runs table).

=================================== ================
Figure of the change                Release run
=================================== ================
cells added, removed, resized       0, 0, 0
cells moved                         0
nets rerouted                       12
setup and hold WNS                  +55.8, +16.0 ps
flat timing, func SS setup, FF hold +67.0, +11.1 ps
port budget                         54 groups, 0 problems
spare reach after the change        19.4 um
hand-off, func SS setup, FF hold    +60.9, +16.0 ps
=================================== ================
