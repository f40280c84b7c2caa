Port budgets held on the assembled top
======================================

Flow runs top-b1 to top-b8 on the way, sign-off runs bank-8, access-9 and
top-8 at 3568423 (layouts and sign-off inputs of d429495).

On the 1.0 layouts the partitions' budget files did not describe the top.
Measured on every pin of a group (``make port-budget`` now takes the longest
time outside over the pins, where it had taken the path of least slack),
twelve of the 23 func groups and both lane groups in shift spent more time
outside than their budget. The record of the port budget overruns gives the
parts of each path. Three causes account for them:

* The top's flow never saw the budgets. It timed the partitions by their
  views, found slack on every boundary path and left the long nets with the
  slew repair's BUFx2 stages (50 to 60 ps each). A bank's request input took
  724 ps against 588, a return 548 ps against 235.
* One return station spread from x = 41.6 to 245.4 um, though the plan puts
  the return stations beside the access partition, and the response arbiter
  sat in the crossbar column, 200 um from the east banks whose grant loop it
  closes.
* Some shares were wrong. The memory-port valids left the bank at 60% and the
  readies came back with 50%, so the top's arbiter loop had 10% of the
  period, and the scan chain ports had 40% at both ends of a link that runs
  from one partition's last flop to the next one's first, which leaves the
  top nothing. The lane ports' shares left out the gap between the top's
  reference register and the access partition's mean (30 to 51 ps).

Fix
---

Every cause was fixed where it arose, in this order.

1. The top's flow holds its segments to the budgets. A flow script reads
   each partition's constraints and sets, at every partition pin of the top,
   an output delay (inputs) or input delay (outputs) that counts from the
   partition's mean arrival, the clock pin's arrival plus the latency inside
   from its view. Placement, repair and the timing ECO then work against
   them. Sign-off times the real views only.
2. The return stations stand in a 10 um strip beside the access partition's
   east edge and the response arbiter in a 10 um square mid-spine, regions
   that the floorplan script finds from the blocks and their pins after the
   scan flop swap (made before it, the regions lost their flops to the swap).
   Regions for the request stations at the bank edges were judged at global
   route and dropped::

     [WARNING GRT-9012] 10% of the die asks for more than detailed routing can fill, up to 474% near (117.4, 125.4) um.
     [WARNING GRT-1285] 2177 nets must cross the edge of the area from (0.0, 0.0) to (124.8, 216.8) um, but at these settings the router counts 1536 tracks across it

3. The shares were derived again from the placed spans, with grant loops
   and chain links sharing one cycle across both sides (plan, section Port
   budgets). Where measured times came within 30 ps of a share, the share
   grew and the partition closed against the smaller rest.

Runs
----

Each run is the whole flow from the floorplan, judged by ``make port-budget``
on the flow's own extraction.

========= ============================================ ===================================
Run       Change                                       Result
========= ============================================ ===================================
top-b1    budgets in the top's flow, three regions     regions empty after the flop swap
top-b2    regions made after the swap                  global route overflow (above)
top-b3    request station regions dropped              all groups within budget, three of
                                                       them by 3 to 8 ps
top-b4    lane ports 48% and 46%, requests 55%         src valid 1,009 over 941, src
                                                       ready 727 over 706; repair stopped
                                                       on the lane outputs (-71 ps)
top-b5    port-facing groups left out of the flow      lane out 706 over 541, lane in
                                                       603 over 565
top-b6    port-facing groups from the top's reference  rsp_data 774 over 706, src valid
                                                       944 over 941; repair stopped on
                                                       the lane outputs (-23 ps)
top-b7    lane outputs 50%                             src data 831 over 764 (16 repeater
                                                       stages on one broadcast net)
top-b8    src data 75%, rsp_data 65%                   54 groups within budget, flat setup
                                                       +35.4 ps
========= ============================================ ===================================

The repair in the top's flow goes by the worst endpoint and stops once that
one cannot be mended, so a group that cannot fit leaves other groups with
the slew repair's slow stages. The port-facing groups were such a case in
top-b4 and top-b6: their check in the top's flow carries the OCV between the
late and the early arrival of the top's reference register, which flat
timing does not charge on them.

Before and after
----------------

Times outside at SS in ps, the longest over the pins of each group (1.0:
runs bank-7, access-8 and top-7; 1.1: bank-8, access-9 and top-8).

=========== ======================================== ============ ============
Partition   Group                                    1.0 (budget) 1.1 (budget)
=========== ======================================== ============ ============
vmu_bank    ``req_*`` in                             724 (588)    557 (647)
vmu_bank    ``req_ready`` out                        574 (588)    473 (588)
vmu_bank    ``rsp_valid``, ``rsp_source`` out        892 (941)    839 (941)
vmu_bank    ``rsp_slot``, ``rsp_half``, ``rsp_data`` 745 (706)    670 (764)
vmu_bank    ``rsp_ready`` in                         714 (706)    563 (706)
vmu_bank    ``ar_valid``, ``aw_valid`` out           757 (706)    783 (941)
vmu_bank    other memory outputs                     with above   598 (706)
vmu_bank    ``ar_ready``, ``aw_ready`` in            730 (588)    556 (706)
vmu_bank    ``w_ready``, ``b_*`` in                  with above   469 (588)
vmu_bank    ``r_*`` in                               475 (588)    467 (588)
vmu_bank    ``scan_en`` in                           696 (470)    471 (588)
vmu_bank    ``scan_in`` in                           with above   520 (823)
vmu_bank    ``scan_out`` out                         584 (470)    624 (823)
vmu_access  lane and vector in                       616 (517)    535 (565)
vmu_access  lane and vector out                      612 (494)    510 (588)
vmu_access  ``srcS_valid``, ``srcS_bank`` out        906 (941)    854 (941)
vmu_access  other ``src*`` out                       652 (764)    796 (882)
vmu_access  ``srcS_ready`` in                        658 (647)    623 (706)
vmu_access  ``ret*``, ``vret*`` in                   548 (235)    186 (235)
vmu_access  ``scan_en`` in                           548 (470)    455 (588)
=========== ======================================== ============ ============

Groups not listed kept their share and stayed well within it. In shift the
lane groups took 4,072 and 4,037 ps against 4,000 on 1.0; they have 41%
(4,100 ps) now.

=============================== ================== ==================
Figure                          1.0                1.1
=============================== ================== ==================
Flat setup, func SS             +9.1 ps            +46.9 ps
Flat hold, func FF              +11.1 ps           +10.5 ps
``vmu_bank`` setup, hold        +63.6, +11.1 ps    +71.1, +10.6 ps
``vmu_access`` setup, hold      +18.2, +6.3 ps     +19.3, +16.5 ps
``ormer_vmu`` setup, hold       +23.1, +16.5 ps    +43.1, +14.7 ps
Hold cells: bank, access, top   895, 4,142, 2,048  1,020, 5,147, 2,149
Synthesized cells: bank, access 21,715, 28,078     21,391, 27,921
Port skew: bank, access         9.5, 14.2 ps       9.1, 15.5 ps
=============================== ================== ==================

The flat setup margin of 1.0 sat on ``lane2_vsd_valid`` into the access
partition. That path now has +76.6 ps. The access partition closed it against
48% instead of 44%, so its own side of the path is 52 ps faster (input
buffers and the ``owed`` counter's carry chain), and its registers' clock
arrives 18 ps later against the top's reference. The worst flat path is now
``axi_arready`` into the AR station's clock gate. Synthesis reads the
partitions' constraints, so the new budgets changed the netlists, which
sign-off proves equal to the frozen RTL. The access partition's timing ECO
keeps 20 ps of hold margin in place of 10, because its setup step took 13 ps
from a lane input's hold after the hold step (a first sign-off attempt on
these layouts read -0.2 ps there), which is where its 1,000 further hold
cells come from.

Not checked or still weak
-------------------------

* The lane inputs keep 29 ps under their 48%. By the plan's own parts, with
  the 51 ps reference gap of 1.0, they would keep 12 ps.
* The top's flow reaches the budgets only through its repair, which stops on
  the worst endpoint. A later change that leaves one group unreachable can
  leave others slow again. ``make port-budget`` is the check that shows it.
* A group that the mode holds constant is listed as held constant by the
  budget script. No bad case shows that a group without a path and without
  a constant still fails.
