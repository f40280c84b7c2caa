Top, partition pins off the track grid
======================================

The first detailed route of the top stopped before routing anything::

  [ERROR DRT-0073] No access point for u_bank3/scan_in[4] (vmu_bank). 5195 pins have none
  ... 5195 pins of blocks lie on no track of their layer (place_macro puts them
  on tracks), or fixed metal shuts them in.

Cause
-----

The partitions place their pins on their own M4 and M5 tracks, which start
12 nm from their origin at a pitch of 48 nm. The top's tracks start 12 nm
from the die origin. The banks stood at x = 90.018 and 236.898 um and the
access partition at y = 0.540 um, none of them a multiple of 0.048 um, so
every block pin fell between two of the top's tracks.

Fix
---

The banks (pins on M5) moved 18 nm west to x = 90.0 and 236.88 um. The access
partition (pins on M4) cannot go down without leaving the core, so it moved
up by 36 nm to y = 0.576 um, and the top's core grew by one row to 215.73 um
(die 413.53 x 216.81 um). The channel between the bank columns stays 10.8 um.

=============================== ============ ============
Figure                          Before       After
=============================== ============ ============
block pins without access       5,195        0
detailed route violations       not routed   0
=============================== ============ ============
