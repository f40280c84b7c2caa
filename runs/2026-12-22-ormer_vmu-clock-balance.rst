Top, clock tree against the partitions
======================================

With the partitions as blocks, the top's first global route ended with
-29 ps of setup, and -76 ps once hold was repaired on routed estimates. The
failing paths all ran from a bank's ``rsp_valid`` through the response
crossbar's grant into its payload registers, with a string of hold buffers in
front of the flop::

  u_bank3/rsp_valid (vmu_bank)                       802.2
  ... grant logic, select fanout ...
  _23334_/Y (AO32x1_ASAP7_75t_R)                    1583.2
  hold26135/Y ... hold30965/Y (5 x BUFx4)            1789.5
  u_response_crossbar.g_vector[1].payload[88]/D     slack -76.1

Cause
-----

The payload flop takes both the grant (a long path) and the bank's
``rsp_data`` (a short one). The tree builder sees a partition's registers only
through the insertion delay of its view, and it left the top's registers
later than the banks' own. At the slow corner the top's registers had a mean
latency of 540 ps, while a bank clock pin at 244 ps plus the bank's own
206 ps gave about 450 ps. The short ``rsp_data`` path then missed hold by
about 40 ps at the fast corner, and the hold buffers that mended it sat on the
grant path too.

Fix
---

Stage 5 now puts ``BUFx4`` delay buffers in front of each partition clock pin
until the partition's registers, at the mean latency that its view was
written with, come within 10 ps of the top's registers at the slow corner.
The banks took two or three buffers and the access partition one. Hold
repair also moved from the clock tree stage to the global route stage, so
that it works on routed estimates, and setup is repaired once more after it.

=============================== ============ ============ ============
Figure (global route estimates) Before       Delay cells  Scan reorder
=============================== ============ ============ ============
setup slack, ps                 -51.5        +21.2        +57.7 (final)
total negative slack, ps        -547         0            0
hold slack, ps                  +12.1        +10.8        +8.6 (final)
hold buffers                    5,988        4,375        2,062
=============================== ============ ============ ============

The last column is the final database with extracted parasitics, after the
scan chains were reordered by clock leaf as well.
