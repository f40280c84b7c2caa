Scan chains reordered by clock leaf
===================================

After the first routed runs every level carried thousands of hold buffers,
and the access partition reached 82% utilization. Most of them sat in front
of scan inputs. Counted by the pin that a hold buffer drives first, the
access partition had 2,466 on ``SI``, 1,394 on ``D`` and 298 on ports.

Cause
-----

The chains are cut by location after the first global placement, before the
clock tree exists. A chain runs along a stripe and passes from one clock
leaf to the next at almost every flop. In the bank only 1,669 of 7,508 hops
joined two flops on one leaf. A hop between leaves has 20 to 30 ps of skew
and little common clock path, and the ``QN`` to ``SI`` wire has no logic to
cover it, so in shift mode most such hops missed hold.

Fix
---

After the tree, ``scan_reorder.tcl`` traces every chain from its input port
and groups the flops between fixed elements by their clock leaf. The chain
ends and the partitions' chains inside the top's chains stay in place, so the
port budgets and the top's stitching are unchanged.

=================== ================= ================= =================
Level               Same-leaf hops    Hold buffers      Utilization
=================== ================= ================= =================
``vmu_bank``        1,669 to 6,451    4,386 to 1,199    66.1% to 64.1%
``vmu_access``      2,166 to 8,295    6,501 to 3,562    82.0% to 78.8%
``ormer_vmu``       (4,742 after)     4,375 to 2,062    70.5% (after)
=================== ================= ================= =================

Hold slack after extraction stayed positive at every level (bank 11.3 ps,
access 6.5 ps, top 8.6 ps). The remaining hold buffers of the access
partition are mostly on its input ports, whose minimum delay of 0 is counted
against the late clock of a flop behind a clock gate.
