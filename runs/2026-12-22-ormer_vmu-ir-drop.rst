Top, static IR drop
===================

The first sign-off run of the top, fed at its bump sites, failed the drop
limit of 2% on both rails::

  FAIL  ir  0 of 2 items passed
        fail drop/VDD: 7.1543 % (at most 2), 50.1 mV at u_bank0 (158.04, 169.917)
        fail drop/VSS: 8.9133 % (at most 2), 62.4 mV at u_bank1 (158.04, 47.007)

Cause
-----

The currents in the analysis showed about 10 mA leaving each bump along one
M9 strap, 1.6 um wide, in steps of 0.2 ohm for every 0.8 um. The kit gives M8
and M9 0.4 ohm a square, so with straps of 1.6 um every 25 um the mesh was a
sheet of about 6 ohm a square in each direction, and each bump fed it through
a single square of strap. Nearly all of the drop lay within a bump pitch of
the bumps, not in M7 or in the vias down to the partitions.

Fix
---

The kit allows M8 and M9 straps of 2 um at most, so the mesh now has 2 um
straps every 12.5 um, which halves its sheet resistance. The bumps became
16 um pads, and the power grid stage lists a feed point for every strap width
along each pad (8 a pad, 288 a rail), which the top's configuration carries
as its power sources. The bump pitch stays 50 um.

=============================== ============ ============
Figure                          Before       After
=============================== ============ ============
M8 and M9 straps                1.6 um / 25  2 um / 12.5
feed points per rail            36           288
drop on VDD                     7.15%        0.40%
drop on VSS                     8.91%        0.31%
=============================== ============ ============

The partitions' own drop (0.48% in the bank) comes on top of these and stays
within their 1%. The power of ``vmu_access`` at the top is only what its
Liberty view states, because it has no sign-off run of its own yet, so the
top's figure is an estimate.

Run top-3 showed later that the figures after the fix held no partition
power at all, because no partition run had judged the GDS files that the top
read, so the top drew only its own cells' few milliwatts. With the banks'
power counted (124.9 mW in all) the drop was 2.45% and 2.61%, and the M7
straps had to change (record ``2026-12-22-ormer_vmu-partition-current.rst``).
