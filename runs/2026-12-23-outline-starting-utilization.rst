Outline at the starting utilization
===================================

The bank started at 55.6% (3,677 um2 of synthesized cells and 3,056 um2 of
macros over a 12,101 um2 core) and the access partition at 60.1% (4,661 um2
over 7,756 um2), against the specification's 53% and 58%. Both passed the
outline check only because it accepted 3 points either way. The
specification's limits now also give each level a goal on its die area.

Change
------

The check now accepts 1 point, and a bank case at 55.6% (a core of
58.32 um2 with 89 scan flops in its netlist) fails it as it should, beside
the access case that already did. The partitions were sized again from the
frozen RTL, as the plan's section Sizes derives:

============== =============== ============== ======== ===========
Level          Die before, um  Die after, um  Start    Die um2
============== =============== ============== ======== ===========
``vmu_bank``   136.08 x 90.72  142.83 x 90.72 53.0%    12,958
``vmu_access`` 37.26 x 215.46  38.556 x 215.46 58.0%   8,307
``ormer_vmu``  413.53 x 216.81 413.53 x 216.81         89,658
============== =============== ============== ======== ===========

The top kept its die. The bank columns stay at x = 90.0 and 236.88 um, on
the M5 pitch, 16 pitches of the M7 strap pairs apart. The wider banks narrow
the plain channel between them from 10.8 to 4.05 um and the east column from
40.0 to 33.3 um, and the wider access partition narrows the crossbar column
from 50.0 to 48.7 um. APB and the south test pins moved 1 um east to stay
over the crossbar column. The bank's pin groups were stretched with its
edge. The M7 strap offset moved by 3.375 um, so that each pair again stands
astride the middle of every bank, now at x = 161.415 and 308.295 um.

The access partition's goal of at most 8,170 um2 was derived from 4,502 um2
of cells. At the frozen RTL's 4,661 um2, a die within it would start at
59.04% or more, outside 1 point of 58%, so the partition follows 58% and its
goal is listed open in the pending list.

Results
-------

Sign-off runs bank-6, access-6 and top-6 come from one checkout (table of
runs). Runs access-5 and top-5 before them had the same verdicts, but flat
timing on them missed setup by 2.9 ps on a lane input (run 4 of the flat
timing record), so the access partition's lane inputs got 2% more budget
outside and both were signed off again.

======================= ======== ======== ======== ======== ======== ========
Figure                  bank-5   bank-6   access-4 access-6 top-4    top-6
======================= ======== ======== ======== ======== ======== ========
setup, ps (SS)          +47.3    +63.6    +49.8    +31.9    +20.7    +36.7
hold, ps (FF)           +10.9    +11.1    +6.5     +8.0     +15.7    +14.4
utilization after route 64.1%    60.6%    83.7%    76.5%    70.4%    73.3%
power, mW               29.8     29.8     6.9      6.0      131.8    131.1
verdict                 PASS     PASS     PASS     OPEN     PASS     OPEN
======================= ======== ======== ======== ======== ======== ========

Run access-6 is open on its die-area goal alone, and top-6 passes every
check but the level check, which carries that open item. The access
partition's setup fell because its worst path, from a ``src*_bank``
register into the crossbar grant's 80% output budget, leaves a register
that the tree clocks after the mean. The top's worst setup path runs from
a lane input into ``vmu_access``, as in top-4.

The top's drop moved from 1.41% (VDD) and 1.89% (VSS) in top-4 to 1.63% and
1.60% in top-6, against the 2% that the top may spend, with the partitions' own
power in the analysis as before (29.8 mW a bank, 6.0 mW for the access
partition). The grid thus keeps 0.37% (2.6 mV) on VDD and 0.40% on VSS,
where top-4 kept 0.11% on VSS. The margin is enough for the model that
judges it, because that model draws each partition's current from single
points at the middle of its supply pins, which overstates the drop near
them. It does not cover other bump sites than the assumed ones, which the
chip decides.

``make checks`` passes on the new layouts: starting utilization 53.0% and
58.0% within 1 point, a die of 413.5 x 216.8 um (ratio 1.91) and channels
of 4.05 um.
