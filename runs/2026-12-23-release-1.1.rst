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

Pending at the time of writing.
