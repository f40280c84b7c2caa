Clock trees before and after
============================

This record sums up the clock trees of every level at the signed-off layouts
before the outline change (96a9c93, runs bank-5, access-4 and top-4) and
after it (runs bank-6, access-6 and top-6, layouts of fc1a4a1). The
arrivals, buffer counts and routed utilization come from
``make clock-report`` on the flow's final databases, the port skew from
``make port-skew`` on the sign-off runs (func mode), the placed utilization
from ``make checks`` and the slacks from the sign-off runs. The causes and
the trials behind each change are in the records of the bank's SRAM clock
buffers, the access partition's hold cells and the top's clock tree.

Register clock arrival, mean (min to max) in ps:

============== ====== ===================== =====================
Level          Corner Before                After
============== ====== ===================== =====================
``vmu_bank``   SS     244.8 (233.1 - 294.2) 253.2 (243.8 - 261.6)
``vmu_bank``   FF     136.4 (128.8 - 161.1) 139.8 (133.2 - 145.9)
``vmu_access`` SS     270.5 (259.0 - 288.5) 288.1 (274.2 - 299.5)
``vmu_access`` FF     154.8 (147.1 - 166.8) 162.9 (152.5 - 173.0)
``ormer_vmu``  SS     485.7 (464.0 - 504.5) 470.2 (452.9 - 487.9)
``ormer_vmu``  FF     285.8 (275.8 - 298.1) 280.9 (264.6 - 297.9)
============== ====== ===================== =====================

The top's rows are its own registers. Its partitions' registers, from the
clock pin arrival and the latency of each view, sat at 480.1 ps at SS before
and 471.3 ps after.

Other figures:

============================== ============ ============ ============ ============ ============ ============
Figure                         bank before  bank after   access       access after top before   top after
                                                         before
============================== ============ ============ ============ ============ ============ ============
port registers from mean, SS   49.9 ps      9.5 ps       17.4 ps      13.6 ps
port registers from mean, FF                6.1 ps                    12.9 ps
hold cells                     1,276        895          6,337        3,495        1,400        2,123
placed utilization             61.9%        58.9%        73.8%        71.3%
routed utilization             63.7%        60.6%        83.0%        76.5%        70.1%        73.3%
setup, sign-off                +47.3 ps     +63.6 ps     +49.8 ps     +31.9 ps     +20.7 ps     +36.7 ps
hold, sign-off                 +10.9 ps     +11.1 ps     +6.5 ps      +8.0 ps      +15.7 ps     +14.4 ps
============================== ============ ============ ============ ============ ============ ============

The port skew before was read at SS only, and the placed utilization is
counted for the partitions alone.

What changed and why:

- Bank: the SRAM clock buffers stand beside distinct leaf buffers. The late
  leaves went, the spread fell from 61 to 18 ps at SS and the port registers
  came from 49.9 to 9.5 ps of the mean. The mean rose 8 ps with the wider
  outline.
- Access: hold repair may use the kit's delay cells, which halved the hold
  cells, and the lane and vector inputs keep 2% more budget outside, for
  the OCV that flat timing charges on the top's clock before the partition.
  The tree's mean rose 18 ps at SS with the wider outline. The sign-off
  setup fell from +49.8 to +31.9 ps, on the ``src*_bank`` outputs, whose
  registers the tree clocks after the mean.
- Top: the tree builder's own tree stays. Its registers came 15 ps earlier
  at SS, which follows from the banks' earlier leaves. Five attempts at a
  shorter tree, a trunk by hand among them, came no earlier (record of the
  top's clock tree). The top took 723 more hold cells than in top-4, with
  the partitions' new views, and its utilization rose from 70.1% to 73.3%.
  Each partition clock pin takes one delay buffer.

Not done: the top's tree stays about 95 ps above the estimate of the plan's
section Clock tree, and the access partition's tree still clocks some gated
registers 11 ps after the mean at SS.
