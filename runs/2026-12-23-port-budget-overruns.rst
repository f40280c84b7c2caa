Port budget overruns on the 1.0 layouts
=======================================

Runs bank-7, access-8 and top-7, the layouts of release 1.0.

``make port-budget`` used to fail only on negative slack, so on these
layouts it reported 0 problems although nine func groups spend more time
outside their partition than their budget allows. It now fails on such a
group in either mode, and the SS sessions write the worst path of each group
split into parts (``parts.txt``, see the sign-off description). The same
layouts now give::

  port budget func SS: vmu_bank output rsp_slot rsp_half rsp_data: outside 731.3 ps over the budget of 705.6 ps
  port budget func SS: vmu_bank input rsp_ready: outside 713.7 ps over the budget of 705.6 ps
  port budget func SS: vmu_bank output ar_valid ar_line ar_half aw_valid aw_line w_valid w_data w_last b_ready: outside 756.9 ps over the budget of 705.6 ps
  port budget func SS: vmu_bank input scan_en scan_in: outside 542.0 ps over the budget of 470.4 ps
  port budget func SS: vmu_bank output scan_out: outside 583.6 ps over the budget of 470.4 ps
  port budget func SS: vmu_access input lane*_req_valid lane*_req_write lane*_req_addr lane*_req_wdata lane*_req_be lane*_req_uthread lane*_rsp_ready lane*_vsd_valid lane*_vsd_data vcmd_valid vcmd_store vcmd_addr vcmd_len: outside 542.2 ps over the budget of 517.4 ps
  port budget func SS: vmu_access output lane*_req_ready lane*_rsp_valid lane*_rsp_vector lane*_rsp_data lane*_rsp_uthread lane*_rsp_mask lane*_vsd_ready vcmd_ready vcmd_idle: outside 506.8 ps over the budget of 493.9 ps
  port budget func SS: vmu_access input ret*_valid ret*_slot ret*_data vret*_valid vret*_slot vret*_half vret*_data: outside 510.7 ps over the budget of 235.2 ps
  port budget func SS: vmu_access input scan_en scan_in: outside 548.0 ps over the budget of 470.4 ps
  Error: port_budget.tcl, 403 port budget func SS: 9 groups failed
  port budget shift SS: vmu_access input lane*_req_valid lane*_req_write lane*_req_addr lane*_req_wdata lane*_req_be lane*_req_uthread lane*_rsp_ready lane*_vsd_valid lane*_vsd_data vcmd_valid vcmd_store vcmd_addr vcmd_len: outside 4072.2 ps over the budget of 4000.0 ps
  port budget shift SS: vmu_access output lane*_req_ready lane*_rsp_valid lane*_rsp_vector lane*_rsp_data lane*_rsp_uthread lane*_rsp_mask lane*_vsd_ready vcmd_ready vcmd_idle: outside 4036.8 ps over the budget of 4000.0 ps
  Error: port_budget.tcl, 403 port budget shift SS: 2 groups failed
  port budget: 46 groups, 11 problems, build/scripts/budget/port_budget.rst
  port budget: 3 steps failed (build/scripts/budget)

============================ ============ ============
Figure                       Before       After
============================ ============ ============
Groups measured              46           46
Problems in the table        0            11
Func groups over budget      not checked  9 of 23
Shift groups over budget     not checked  2 of 23
Step result                  pass         fail
============================ ============ ============

Every slack stays positive and the table itself reads as before. The hold
side has no budget and was not looked at.

Groups over budget
------------------

Register names are given without the synthesis suffix (``$_DFF_P_`` and
the like). Positions are cell origins in the top's layout, read from its
DEF, and for cells inside a partition from the partition's DEF placed at
its copy's origin and orientation.

============ ============================== ===== ====== ======= ===== ================================================ ===================================================
Partition    Ports                          Dir   Budget Outside Over  Start                                            End
============ ============================== ===== ====== ======= ===== ================================================ ===================================================
vmu_bank     ``rsp_slot``, ``rsp_half``,    out   705.6  731.3   25.7  ``u_bank3/u_response.rsp[53]``                   ``u_response_crossbar.g_lane[1].payload[53]``
             ``rsp_data``
vmu_bank     ``rsp_ready``                  in    705.6  713.7   8.1   ``u_bank3/u_response.rsp_valid``                 ``u_bank2/u_response.count[3]``
vmu_bank     ``ar_*``, ``aw_*``, ``w_*``,   out   705.6  756.9   51.3  ``u_bank0/u_writeback.aw_valid``                 ``u_memory_write.u_aw_station.out_data[14]``
             ``b_ready``
vmu_bank     ``scan_en``, ``scan_in``       in    470.4  542.0   71.6  ``scan_en`` (port)                               ``u_bank2/u_mshr.g_mshr[4].g_target[2].u_gate``
vmu_bank     ``scan_out``                   out   470.4  583.6   113.2 ``u_bank2/u_mshr.g_mshr[4].g_target[3]``         ``u_response_crossbar.g_lane[3].payload[43]``
                                                                       ``.stored[118]``                                 (scan input)
vmu_access   lane and vector inputs         in    517.4  542.2   24.8  ``lane2_vsd_valid`` (port)                       ``u_access/g_lane[2].u_store.owed[5]``
vmu_access   lane and vector outputs        out   493.9  506.8   12.9  ``u_access/g_lane[3].u_store.vsd_ready``         ``lane3_vsd_ready`` (port)
vmu_access   ``ret*``, ``vret*``            in    235.2  510.7   275.5 ``u_response_crossbar.g_vector[1].payload[114]`` ``u_access/g_lane[0].u_return.rsp_data[18]``
vmu_access   ``scan_en``, ``scan_in``       in    470.4  548.0   77.6  ``scan_en`` (port)                               ``u_access/g_lane[3].u_request.u_head_gate``
============ ============================== ===== ====== ======= ===== ================================================ ===================================================

The parts of each worst path, in ps, from ``parts.txt`` of the func SS
session. No delay cell (``HB*``) lies outside a partition on any of these
paths, so the hold cell part is 0.0 throughout and is left out here.

===================== =============== =============== =============== =============== ===============
Inputs                bank            bank            access          access          access
                      ``rsp_ready``   ``scan_en``     lane            returns         ``scan_en``
===================== =============== =============== =============== =============== ===============
launching clock late  33.5            32.9            51.3            50.7            51.3
clock to output       50.5                                            100.9
input delay                           183.4           472.7                           183.4
repeaters             319.2           287.5           17.8            322.0           293.4
logic                 246.6           0.0             0.0             0.0             0.0
wire                  58.7            34.9            0.1             35.0            17.2
boundary wire         5.1             3.3             0.3             2.1             2.7
outside               713.7           542.0           542.2           510.7           548.0
budget                705.6           470.4           517.4           235.2           470.4
===================== =============== =============== =============== =============== ===============

===================== =============== =============== =============== ===============
Outputs               bank            bank memory     bank            access
                      responses       port            ``scan_out``    lane
===================== =============== =============== =============== ===============
boundary wire         0.9             0.5             2.7             0.2
repeaters             523.6           336.2           494.1           32.0
logic                 89.8            325.7           0.0             0.0
wire                  41.8            49.4            26.1            0.4
setup time            39.0            18.2            30.8
output delay                                                          470.0
capturing clock early 36.2            26.9            29.8            4.3
outside               731.3           756.9           583.6           506.8
budget                705.6           705.6           470.4           493.9
===================== =============== =============== =============== ===============

The reference is each partition's mean register clock arrival in the flat
top at SS, 465.9 ps for the access partition and 484.4 to 487.9 ps for the
banks. The plan's text gives 480 ps for the access partition.

Causes
------

The returns into the access partition miss by the most, 275.5 ps. The worst
path starts at ``u_response_crossbar.g_vector[1].payload[114]`` at x =
216.8 um, 176 um east of its pin (``vret1_data[114]``) on the access
partition's east edge at x = 40.6 um. The plan puts the return stations
beside that edge, and the lane stations are there (their payload registers
have mean x of 44.1 to 49.2 um). The vector stations are not:

===================================== ========= =============== ======= ==========
Station                               Registers x, um           Mean x  Clock gate
===================================== ========= =============== ======= ==========
``u_response_crossbar.g_vector[0]``   133       41.6 to 112.5   70.9    71.5
``u_response_crossbar.g_vector[1]``   133       41.6 to 245.4   137.8   138.3
===================================== ========= =============== ======= ==========

From the register the path runs west along y = 92.9 um through an INVx2 and
five slew repeaters of the top (``load_slew*``, four BUFx2 and one BUFx3)
about every 32 um, each 56 to 78 ps with the wire into it, 322.0 ps for the
six cells. The launching clock passes the station's own gate
(``g_vector[1].u_gate``) and reaches the register at 516.6 ps, 50.7 ps after
the partition's mean, and the scan flop's clock to output is 100.9 ps. Those
two alone take 151.6 ps of the 235.2 ps budget, so a station beside the edge
would still leave only 83.6 ps for its wire and the port.

The lane ports miss by 24.8 ps in and 12.9 ps out, and in shift by 72.2 ps
and 36.8 ps. The top's input and output delays count from a register inside
a bank (``u_bank3/u_mshr.g_mshr[1].g_target[3].stored[99]``), whose late
clock arrives at 517.2 ps, 51.3 ps after the access partition's mean. So
470 ps at the port, with 2.7 ps of the driving cell, one BUFx3 port buffer
(17.8 ps) and 0.4 ps of wire, costs 542.2 ps outside. The 44% share allows
24 ps for this, about half of what the reference register takes. On the
outputs the same register's early arrival (442.3 ps) lies 23.6 ps before the
mean and the removed pessimism (19.3 ps) almost cancels it, and the BUFx2 port
buffer takes 32.0 ps against the 24 ps that the plan gives the port strip.

The other groups spend their time on long top nets:

- Bank responses. ``u_bank3``'s response pin at x = 261.4 um runs to the
  lane 1 station at x = 44.3 um, about 217 um west and 47 um north, through
  twelve repeaters (523.6 ps) and two logic cells near the station (AO32x1
  and AO221x2, 89.8 ps). The plan allows about 200 um for an east bank.
- Bank request grant (``rsp_ready``). The path leaves ``u_bank3`` at x = 254
  um, passes six logic cells of the top at x = 78 to 82 um and comes back to
  ``u_bank2``'s pin at x = 256 um, about 175 um each way.
- Bank memory port. ``u_bank0``'s ``aw_valid`` (pin at about x = 209 um)
  runs east to the AW arbiter at x = 314 um, west again to an AO32x2
  (``_28109_``) at x = 245 um, and east to the AW station's ``out_data[14]``
  at x = 387 um. The arbiter and the station stand in the east column as
  planned (the station's 57 registers lie at x = 337 to 393 um, 50 of them
  at 382 um or more), and the return to x = 245 um adds about 145 um. Eight
  logic cells take 325.7 ps of it.
- ``scan_out`` of a bank. ``u_bank2``'s ``scan_out[2]`` (x = 306.5 um) feeds
  the scan input of ``u_response_crossbar.g_lane[3].payload[43]`` at x = 62
  um in the top's chain, 245 um west, through eleven repeaters (494.1 ps).
  Func leaves ``scan_en`` free, so this shift path is timed in func.
- ``scan_en``. The top's input delay (15% of the period, 176.4 ps, with
  7.0 ps of the driving cell) counts from the same bank register as the lane
  ports, and the top's ``scan_en`` tree from its pin on the south edge at
  x = 87.3 um takes 287.5 ps of repeaters to ``u_bank2`` and 293.4 ps to
  the access partition.

Of the 70 buffer and inverter stages of the top on these nine paths, 42
are slew repeaters (``load_slew*``), 32 of them BUFx2 or BUFx3. With the
wire into each, those 32 take 24 to 78 ps a stage (median 47 ps). The top's
constraints hold no budget at the partition pins, so the top's flow timed
these nets only against the full cycle, which they meet.

Fix
---

No fix was tried on these layouts. What the breakdown points to:

- Hold the vector return stations beside the access partition's east edge,
  as the lane stations are, and review the 20% share, which the station's
  clock and clock to output already take two thirds of.
- Give the top's flow the partitions' budgets at their pins, so that the
  long nets get stronger repeaters where a group runs over.
- Count the top's input and output delays on these ports from a register
  clocked near the receiving partition's mean, or widen the access
  partition's 24 ps allowance to what the top's reference register takes.
- Place the AW path's logic between the arbiter and the station, and
  stitch each bank's ``scan_out`` to a nearby flop of the top's chain.

Not checked
-----------

The shift groups were not broken down apart from func, since the lane paths
are the same and only the delays differ. Positions inside the mirrored banks
are exact to a row height. Whether stronger repeaters at the top would bring
the long groups within budget without new hold repairs was not tried. The
100.9 ps clock to output of the return station's flop was not compared with
other flops of the same cell.
