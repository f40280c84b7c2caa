Top IR drop with the partitions' own power
==========================================

Run top-3 was the first whole sign-off of the top in which the partitions'
own sign-off runs were found for the GDS that the top reads. The top's power
then counts each bank at its run's 29.8 mW, and came to 124.9 mW in place of
the 5.8 mW of the trial run before it, which had only the top's own cells.
The drop failed on both rails::

  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 2.4474 % (at most 2), 17.1 mV at u_bank0 (158.04, 169.917)
        fail drop/VSS: 2.6093 % (at most 2), 18.3 mV at u_bank1 (158.04, 47.007)

The same run failed ``levels`` for ``vmu_access``, because the partition's run
had been made from another checkout of the same commit and named its GDS by
that path. Every level is now signed off from one checkout, one level after
the other, with no rebuild in between.

Cause
-----

The analysis at the top sees a partition only through its abstract, and it
draws the partition's current from one node in the middle of each M6 supply
pin (x = 158.04 um for the west banks, 304.92 um for the east ones). The
currents in the report show every one of a bank's 17 VDD pins feeding its
middle node, 1 to 11 mA each, and nearly nothing flowing along the rest of the
pin::

  ('M6', 158.04, 169.917) -> ('M6', 154.013, 169.8)  2.226 mA
  ('M6', 158.04, 169.917) -> ('M6', 164.033, 169.8)  1.261 mA

The nearest M7 VDD strap to the west banks' middle stood 4.3 um away. An M6
pin of 0.288 um at 0.38 ohm a square has 1.3 ohm a micron, so those 4 um cost
about 12 mV of the 14 mV that the top may spend. The east banks had a strap
right over their middle and read less. Widening the M7 straps to 1.088 um
(run top-g3a) only took the drop to 2.19% and 2.23%, which confirmed that the
M7 straps and vias were not the cause.

Fix
---

The M7 straps now stand in pairs every 9.18 um. The two bank columns are
146.88 um apart, 16 pitches, so one pair stands astride the middle of every
bank, with each strap 0.54 um from it (96a9c93). The straps keep their width
of 0.544 um, and M7 has 12% of its area in supply straps in place of 10%.

Runs top-g3a and top-g3b ran only the power and drop checks, with each
partition's power from its sign-off run given as ``power.macro_mw`` in a copy
of the configuration, because the partitions' runs had not judged those
GDS files.

========== ===================================== ========== ========== ========
Run        M7 straps                             VDD drop   VSS drop   Setup SS
========== ===================================== ========== ========== ========
top-3      0.544 um, pairs every 10.8 um         2.45%      2.61%      +10.0 ps
top-g3a    1.088 um, pairs every 10.8 um         2.19%      2.23%      (+12.4)
top-g3b    0.544 um, pairs every 9.18 um         1.41%      1.89%      (+37.8)
========== ===================================== ========== ========== ========

Setup figures in brackets come from the flow's own timing. VSS keeps less
margin than VDD. Its largest currents after the fix run in the M8 straps next
to the M9 straps that carry the VSS bumps (11.4 mA in one 0.75 um piece), so
the rest of its drop is in the mesh, not at the banks. We did not look
further. The drop inside a partition comes on top (0.48% in the bank), and
every figure here rests on the bump sites that we assumed.
