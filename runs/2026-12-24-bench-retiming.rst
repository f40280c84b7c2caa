Bench and pipeline model ahead of the 1 GHz retiming
====================================================

The retiming of the plan's section 1 GHz speed grade (*Ormer-VMU
implementation plan*) changes the bank's pending-write and replay tables, the
fill, the return buffer, the lane input and store gather, the write station
and both grant arbiters. At a release only the top bench counts for coverage
and mutants, so the behaviour of these units was pinned in that bench first,
on main's RTL, which keeps the function. No RTL, constraint or layout changed.

What was added
--------------

* A twelfth bench run, ``+test=pipeline``, with 28 named tests
  (*Ormer-VMU testbench*, section Named tests, and its subsections Pipeline
  run: tables and returns, Pipeline run: ports, memory and grants). Each
  test checks at the ports that the transfers came in the cycles that form
  its case, and fails with "so the case did not form" otherwise.
* Five more named tests in the ``hazards``, ``stress``, ``flush`` and
  ``errors`` runs, for mutants that survived outside those units.
* The pipeline model now describes the bank with the staged entry. It found
  one gap in the plan's wording, now fixed in the plan, and the trace became
  ``fold_then_row_access`` (*Ormer-VMU protocol models*, section Findings).
* A review of the tests against the interface and the plan section, made
  apart from their writing (*Ormer-VMU design review*, rows R66 to R74).

Every test runs in a process of its own. With all tests in one process the
sign-off's simulator compiled one C++ function of 14 MB and had not finished
after 25 minutes; split by test, the largest file is 2.6 MB and the bench
builds in 1 min 40 s at four jobs. At 0539cef the twelve runs take 22.5 s
together in the sign-off's simulator (``pipeline`` 5.7 s, ``errors`` 5.9 s),
against about 12 s for the eleven runs before, and ``--only design,bench``
passes in 177 s with the same latency figures (9, 6, 27 and 71 cycles).

Mutants before and after
------------------------

The mutant check draws 30 mutants over all modules and 20 in control logic
for each seed; the bars are 26 and 14 caught. Caught counts hung mutants
too; equivalent and set-aside mutants are left out, as the check does. Seed
0 is the default draw of every sign-off. "Before" is main at 649a9d3 (seed 0
from run top-11, whose RTL and bench are the same); "after" is 789b779, with
``signoff run signoff/ormer_vmu.toml --only mutants --seed N``.

==== =========== =========== =============== =============== ========================
Seed All before  All after   Control before  Control after   Survivors after
==== =========== =========== =============== =============== ========================
0    30 of 30    30 of 30    18 of 20        18 of 20        90, 93
1    28 of 30    30 of 30    19 of 20        19 of 20        92
2    26 of 30    29 of 30    20 of 20        20 of 20        3
3    26 of 30    27 of 30    14 of 20        17 of 20        4, 6, 24, 106, 107, 108
4    24 of 30    28 of 30    19 of 20        20 of 20        11, 17
5    25 of 30    26 of 30    19 of 20        20 of 20        6, 8, 19, 21
6    27 of 30    30 of 30    17 of 20        18 of 20        94, 101
==== =========== =========== =============== =============== ========================

Before, seeds 4 and 5 fell below the bar of 26. Seeds 1 to 6 left 36
survivors. Eighteen lay in the units that the retiming changes, and 15 of
them now fail a test of the ``pipeline`` run. The other three (seed 2 number
3, seed 3 number 4, seed 4 number 17) change nothing at the ports. Of the 18
elsewhere, 5 now fail a test, 11 are argued equivalent and 2 are counter bits
that no run can reach (bit 14 of the low half of BANK1_WRITEBACKS needs
16,384 writebacks of one bank, bit 9 of the high half of BANK1_MISSES 2^25
misses). Every argued fault was also applied by hand to a copy of the RTL,
and every bench run passed on it. The two survivors of seed 0 were argued
equivalent before. The survivors, their effect at the ports and the answers
are in *Ormer-VMU testbench*, section Mutants.

Coverage
--------

============== ================ ================ ==========================
Figure         Before (top-11)  After (789b779)  Not reached
============== ================ ================ ==========================
Lines          99.75%           99.75%           none
Branches       99.70%           99.70%           the ``default`` items of
                                                 the access control and the
                                                 flush walk state machines
============== ================ ================ ==========================

Coverage was already at its reachable limit, so the new tests add none.

Pipeline model
--------------

The model reserves a pending-write entry for every write at the tag stage,
counts it in the checks of the next cycle and confirms or frees it at the
next edge. It found that counting a reserved entry in the near match or the
forward while its compare frees it loses data (two stores to one row, the
second folding, then a load of the row). With the rule now in the plan it
passes.

========== =============== ================ ========= ============================
Model      States          Rules fired      Time      Result
========== =============== ================ ========= ============================
messages   13,497,455      45,879,788       78 s      pass, 7 covers reached
pipeline   3,244,769       7,499,583        56 s      pass, 19 covers reached
========== =============== ================ ========= ============================

``make model`` took 2 min 30 s at four threads on main at 8bb992d, and
``make model-faults`` caught all 26 broken copies. What the model leaves out
is listed in *Ormer-VMU protocol models*.

Review
------

The review read the tests against the interface and the plan section, with a probe of the tag stage and hand-made faults in a
copy of the RTL, and with a second request station ahead of each bank as a
stand-in for the retiming. Nine findings followed (*Ormer-VMU design review*,
rows R66 to R74). The two high ones:

* The plan replayed a hit on a way with a pending tag write, but the bank
  takes the way as dirty. With the plan's rule in a copy of the RTL the table
  tests no longer formed their fold and still passed. The bank's rule is safe
  and is now the plan's, and the tests check the load against the lane's
  measured hit latency.
* ``store_then_marker`` stored to a set that the walk reaches 100 cycles
  after the marker, so it passed with the marker's wait removed and walk steps
  put ahead of writes. It now stores to set 0 and fails on that fault.

The other findings made the tests count from latencies measured on their own
lane, run the grant test on every bank with a round of odd length, require a
completing beat in the four-lane return check and replace checks that could
not fail. With the extra station every changed test still forms its case,
except ``refill_store_merge``, whose merge window then leaves the swept
offsets and fails the run.

What failed or was not checked
------------------------------

* No test fails on main's RTL, so signoff/pending has no row.
* Some cases are reached only in a nearby form, because the ports can't make
  them: the pending-write table is never full when a request arrives (the
  bank takes four requests in a row before its writes go first), ``rready``
  is the design's output, and no load can hit in the first cycle after a
  reset because every tag is invalid.
* A fifth request offered to a table that a retimed bank might fill is seen
  by the bank RTL's own assertion, not by the bench.
* The mutant and coverage figures "after" are from 789b779, before the
  review's fixes to the tests. CI ran the default draw and coverage again on
  a clean clone of 2a000e1: 30 of 30 and 18 of 20, lines 99.75% and branches
  99.70%, all nine steps passing in 1,462 s.
* Gate simulation ran at ad05af5 (``--only gatesim``, 24 of 24 on the
  synthesized and final netlists of main's top), before the fixes to the
  port tests.
* In the sign-off's simulator, ``push_back`` on an element of an array of
  queues filled one shared queue in a small test. The fixed tests build such
  lists whole, but ``lane_full_rate`` keeps per-lane queues inside its lane
  loop and may check lane 0's list alone there. This was not confirmed.
* The ``pipeline`` run's checks of the retimed design were tried only against
  stand-ins (an extra request station, hand-made faults), not the retimed
  RTL, which does not exist yet.
