Release 1.0
===========

Release 1.0 is the design and layout of 5d8e3a8. The release run was
``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` on a clean
clone of that commit, with ``env -i PATH`` and an empty ``HOME``. It built
every level from synthesis to GDS and signed them off from that one
checkout, the partitions first. The pending list was empty, and no release
fault is listed. The run took 4,139 s, and its routed netlists are byte for
byte those of runs bank-7, access-8 and top-7.

Lines of the run::

    signoff step flow-all: pass
    vmu_bank: SIGNOFF PASS (exit 0, build/signoff/vmu_bank.log)
    vmu_access: SIGNOFF PASS (exit 0, build/signoff/vmu_access.log)
    ormer_vmu: SIGNOFF PASS (exit 0, build/signoff/ormer_vmu.log)
    signoff step flat-timing: pass
    port budget: 46 groups, 0 problems, build/scripts/budget/port_budget.rst
    signoff step port-budget: pass
    signoff step scan-shift: pass
    signoff step port-skew: pass
    signoff step checks: pass
    signoff: 9 passed, 0 failed
    make signoff exit 0 in 4139 s

Verdicts under the release bars::

    SIGNOFF PASS vmu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vmu_access: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ormer_vmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared 18, 18 and 19 figures with runs/signoff.csv and
passed on every level. Not applicable means that the configuration lists no
such item (no frozen parts, no release fault, no committed view to rebuild)
or that the kit has no antenna rules. The access partition holds no macro,
and a partition has no levels below it.

==================== ============ ============== =============
Figure               ``vmu_bank`` ``vmu_access`` ``ormer_vmu``
==================== ============ ============== =============
Setup WNS, SS        +63.6 ps     +18.2 ps       +23.1 ps
Hold WNS, FF         +11.1 ps     +6.3 ps        +16.5 ps
Die area, um2        12,958       8,168          89,658
Cell area, um2       4,651        6,213          5,007
Power, TT            29.8 mW      6.0 mW         131.0 mW
==================== ============ ============== =============

Flat timing in the same run::

    func   SS       9.1       0.0      0     29.2       0.0      0       31       0       0  pass
    func   FF     305.7       0.0      0     11.1       0.0      0       31       0       0  pass
    shift  SS     845.4       0.0      0     29.2       0.0      0       31       0       0  pass
    shift  FF    1019.4       0.0      0     11.1       0.0      0       31       0       0  pass

The make signoff run includes neither the hand-off nor its timing try. They
ran in the main build on the layouts of runs bank-7, access-8 and top-7,
which are the same. ``make handoff`` wrote 51 files, and ``make handoff-try``
read 32 files from the kit and none from elsewhere, with func setup +22.8 ps
at SS and hold +16.5 ps at FF. The power and drop figures rest on the
typical-only SRAM views and the assumed bumps, so they are estimates.

CI (``.ci/run``) on a clean clone of 42c386a, whose build inputs are those of
5d8e3a8, passed all nine steps in 699 s with an empty ``HOME``::

    ci: 9 passed, 0 failed
