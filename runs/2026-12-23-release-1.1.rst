Release 1.1
===========

Release 1.1 is the design and layout of 82222f5, whose layout and sign-off
inputs are those of d429495 and whose record of sign-off figures
(runs/signoff.csv) is that of runs bank-8, access-9 and top-8. The release
run is ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` on a
clean clone, with ``env -i PATH`` and an empty ``HOME``. It builds every level
from synthesis to GDS and signs them off from that one checkout, the
partitions first.

First run, at 3568423
---------------------

The first release run was made on a clean clone of 3568423, which holds the
same layout and sign-off inputs but still the 1.0 figures in the record file.
It took 5,428 s, with CI running beside it for part of the time. Both
partitions passed, and so did every own script, but the top failed the record
check on one figure::

    FAIL  record       18 of 19 items passed, 0 s
            fail wire_length_um: 6.0367e+05, recorded as 5.8732e+05 (within 1.17e+04)
    SIGNOFF FAIL ormer_vmu (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
    signoff: 8 passed, 1 failed

The top's routed wire is 2.8% longer than 1.0's, which the record allows 2%.
Its layout is byte for byte that of top-8 (the same ``final.v``, DEF and
SPEF), whose figure of 603,667 um was recorded in 82222f5, so the release
commit is 82222f5 and the run was made again on a clean clone of it. Flat
timing of the first run equals that of the main build (func SS +46.9 ps, FF
hold +10.5 ps), and its port budget step passed with 54 groups and no
problem.

Second run, at 82222f5
----------------------

The run on a clean clone of 82222f5 passed every step in 4,551 s, alone on
the machine. The pending list was empty, and no release fault is listed. Its
routed netlists are byte for byte those of runs bank-8, access-9 and top-8
(rows r11-bank, r11-acc and r11-top of the runs table)::

    signoff step flow-all: pass
    vmu_bank: SIGNOFF PASS (exit 0, build/signoff/vmu_bank.log)
    vmu_access: SIGNOFF PASS (exit 0, build/signoff/vmu_access.log)
    ormer_vmu: SIGNOFF PASS (exit 0, build/signoff/ormer_vmu.log)
    signoff step flat-timing: pass
    port budget: 54 groups, 0 problems, build/scripts/budget/port_budget.rst
    signoff step port-budget: pass
    signoff step scan-shift: pass
    signoff step port-skew: pass
    signoff step checks: pass
    signoff: 9 passed, 0 failed
    make signoff exit 0 in 4551 s

Verdicts under the release bars::

    SIGNOFF PASS vmu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS vmu_access: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ormer_vmu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared 18, 18 and 19 figures with runs/signoff.csv and
passed on every level.

==================== ============ ============== =============
Figure               ``vmu_bank`` ``vmu_access`` ``ormer_vmu``
==================== ============ ============== =============
Setup WNS, SS        +71.1 ps     +19.3 ps       +43.1 ps
Hold WNS, FF         +10.6 ps     +16.5 ps       +14.7 ps
Die area, um2        12,958       8,168          89,658
Cell area, um2       4,586        6,252          5,079
Power, TT            29.9 mW      5.9 mW         131.5 mW
==================== ============ ============== =============

Flat timing in the same run::

    func   SS      46.9       0.0      0     29.8       0.0      0       31       0       0  pass
    func   FF     307.9       0.0      0     10.5       0.0      0       31       0       0  pass
    shift  SS     790.2       0.0      0     29.8       0.0      0       31       0       0  pass
    shift  FF     992.8       0.0      0     10.5       0.0      0       31       0       0  pass

The make signoff run includes neither the hand-off nor its timing try. They
ran in the main build on the layouts of runs bank-8, access-9 and top-8,
which are the same: ``make handoff`` wrote 51 files, and ``make
handoff-try`` read 32 files from the kit and none from elsewhere, with func
setup +38.1 ps at SS and hold +15.8 ps at FF. The power and drop figures
rest on the typical-only SRAM views and the assumed bumps, so they are
estimates.

CI (``.ci/run``) on a clean clone of 82222f5 passed all nine steps in 987 s
with an empty ``HOME``, beside the first release run.

Release 1.0 is rebuilt by the same command on a clean clone of 5d8e3a8
(runs/2026-12-23-release-1.0.rst).
