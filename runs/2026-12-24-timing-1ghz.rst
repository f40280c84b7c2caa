1 GHz timing record of the 850 MHz layouts of main
===================================================

This record times the layouts that main signs off at 850 MHz against the
1 GHz limits (*Ormer-VMU implementation plan*, section 1 GHz speed grade).
Nothing in the design, the constraints or the layouts was changed for it.

What was run
------------

* Layouts: the builds of b8cb5ff at ``CLK_PERIOD_PS`` = 1176, signed off at
  850 MHz as runs bank-11, access-13 and top-11. The ID reads
  32'h564D_0200. The bank's netlist, DEF and GDS are byte for byte those of
  release 1.3 (GDS digest ``1e17f59e...``); the access partition's differ,
  because its timing ECO now reads the constraints after the parasitics
  (b8cb5ff), and the top's differ by the ID and the top's placement density.
* ``make grade-record-1ghz`` at 9f3f09d and its follow-up commit: the
  1 GHz configuration of each level with ``--only slack`` in a folder of its
  own (runs bank-1g, acc-1g, top-1g), flat timing of the whole unit at
  1.000 ns with the ports at 470 and 590 ps (run flat-1g), the worst setup
  path of each endpoint sorted into classes (scripts/grade_paths.tcl and
  grade_paths.py), the port budgets derived again
  (scripts/grade_budgets.py) and synthesis of every level at 1.000 ns.
  The flat path classes were remade by hand with 20,000 endpoints after the
  first pass sorted only 3,251 (now the target's setting).
* Trials at the global route (not committed layouts): stage 6 of each level
  run again from its stage-5 database of main with ``CLK_PERIOD_PS`` = 1000
  (runs bank-g1k, acc-g1k, top-g1k). These decide nothing for 850 MHz;
  they show what repair can reach at 1 GHz.
* Power of the bank at 1 GHz: ``signoff run signoff/vmu_bank_1ghz.toml
  --only power`` in a folder of its own.

Slack at 1.000 ns, SS, func
---------------------------

=================== =========== ========== ======================== =========
Level               WNS         TNS        Failing endpoints        Source
=================== =========== ========== ======================== =========
``vmu_bank``        -105.9 ps   -45.09 ns  923 of 23,104            bank-1g
``vmu_access``      -96.3 ps    -12.84 ns  350 of 28,586            acc-1g
``ormer_vmu`` alone -73.1 ps    -1.81 ns   42 of 18,508             top-1g
whole unit, flat    -106.2 ps   -201.08 ns 4,146 of 137,508         flat-1g
=================== =========== ========== ======================== =========

Hold does not change with the period: +6.4, +8.8 and +7.5 ps at FF, and
+6.5 ps flat. Shift passes flat at 1 GHz (its clock stays at 10 ns). The top
alone is timed through the partitions' timing views, so it leaves out the
paths inside them; the flat run counts every bank copy.

Path classes
------------

Each table sorts the worst setup path of each endpoint (one path an
endpoint; the counts in the captions are the script's own, within a few
endpoints of sign-off's). Cells include the clock-to-output, the setup time
of the endpoint and the input driver; clock is the launch latency less the
capture latency less the reconvergence credit; external is the port delay.
At the top alone a partition is a cell of its timing view, so its inner path
and clock sit in that cell's delay (hence a negative clock).

.. list-table:: vmu_bank: WNS -106.3 ps, TNS -46.27 ns, 924 of 23440 endpoints failing at 1000 ps (worst 3000 endpoints sorted)
   :header-rows: 1

   * - Class
     - Paths
     - Failing
     - Worst (ps)
     - Levels
     - Cells
     - Wires
     - Clock
     - External
     - Worst path
   * - sram gate
     - 6
     - 0
     - +1.7
     - 9
     - 810
     - 28
     - 125
     - 0
     - ``s5_request[22]$_DFF_P_`` to ``g_data[0].u_data.u_gate.u_icg``
   * - sram access
     - 861
     - 726
     - -106.3
     - 18
     - 905
     - 14
     - 152
     - 0
     - ``u_tags.g_way[3].u_tag.u_macro`` to ``u_pending.g_entry[2].u_gate.u_icg``
   * - lane/vcmd
     - 0
     - 0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - axi
     - 0
     - 0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - grant loop
     - 13
     - 1
     - -4.6
     - 9
     - 303
     - 15
     - 52
     - 600
     - ``rsp_ready`` to ``u_response.count[3]$_SDFF_PP0_``
   * - partition port
     - 877
     - 1
     - -3.5
     - 4
     - 236
     - 13
     - 169
     - 550
     - ``req_valid`` to ``u_s4_gate.u_icg``
   * - span
     - 0
     - 0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - within unit
     - 1243
     - 196
     - -88.3
     - 25
     - 987
     - 37
     - 28
     - 0
     - ``u_fill.owner[0]$_DFFE_PP_`` to ``s4_request[84]$_DFF_P_``

.. list-table:: vmu_access: WNS -96.7 ps, TNS -13.34 ns, 362 of 29797 endpoints failing at 1000 ps (worst 3000 endpoints sorted)
   :header-rows: 1

   * - Class
     - Paths
     - Failing
     - Worst (ps)
     - Levels
     - Cells
     - Wires
     - Clock
     - External
     - Worst path
   * - sram gate
     - 0
     - 0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - sram access
     - 0
     - 0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - lane/vcmd
     - 340
     - 64
     - -52.2
     - 11
     - 490
     - 1
     - 46
     - 480
     - ``lane1_vsd_valid`` to ``g_lane[1].u_store.owed[5]$_SDFF_PP0_``
   * - axi
     - 0
     - 0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - grant loop
     - 35
     - 3
     - -15.6
     - 6
     - 288
     - 16
     - 77
     - 600
     - ``src4_ready`` to ``u_command_queue.u_head_gate.u_icg``
   * - partition port
     - 2236
     - 37
     - -36.1
     - 11
     - 642
     - 25
     - 133
     - 200
     - ``vret0_slot[1]`` to ``u_return_buffer.g_pointer[3].u_pointer_gate.u_icg``
   * - span
     - 0
     - 0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - within unit
     - 389
     - 258
     - -96.7
     - 18
     - 1015
     - 18
     - 28
     - 0
     - ``u_return_buffer.lane_mask[27]$_SDFF_PP0_`` to ``g_lane[2].u_return.rsp_data[16]$_DFF_P_``

.. list-table:: ormer_vmu: WNS -74.2 ps, TNS -1.88 ns, 45 of 19103 endpoints failing at 1000 ps (worst 3251 endpoints sorted)
   :header-rows: 1

   * - Class
     - Paths
     - Failing
     - Worst (ps)
     - Levels
     - Cells
     - Wires
     - Clock
     - External
     - Worst path
   * - sram gate
     - 0
     - 0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - sram access
     - 0
     - 0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - lane/vcmd
     - 234
     - 30
     - -74.2
     - 1
     - 280
     - 0
     - 289
     - 470
     - ``lane0_req_valid`` to ``u_access``
   * - axi
     - 492
     - 7
     - -62.6
     - 6
     - 261
     - 2
     - 175
     - 590
     - ``axi_wready`` to ``u_memory_write.u_w_station.u_out_gate.u_icg``
   * - grant loop
     - 11
     - 2
     - -16.7
     - 9
     - 916
     - 30
     - 37
     - 0
     - ``u_bank2`` to ``u_bank1``
   * - partition port
     - 1590
     - 6
     - -21.7
     - 15
     - 1177
     - 34
     - -224
     - 0
     - ``u_access`` to ``u_request_crossbar.g_bank[1].u_station.out_data[91]$_DFF_P_``
   * - span
     - 487
     - 0
     - +37.3
     - 10
     - 792
     - 103
     - 33
     - 0
     - ``u_memory_write.writer[1]$_SDFFE_PP0P_`` to ``u_memory_write.u_w_station.out_data[20]$_DFF_P_``
   * - within unit
     - 437
     - 0
     - +0.3
     - 12
     - 858
     - 58
     - 49
     - 0
     - ``u_registers.address[10]$_DFFE_PP_`` to ``u_registers.access_read_data[21]$_DFFE_PP_``

.. list-table:: flat: WNS -106.2 ps, TNS -201.08 ns, 4146 of 137508 endpoints failing at 1000 ps (worst 20251 endpoints sorted)
   :header-rows: 1

   * - Class
     - Paths
     - Failing
     - Worst (ps)
     - Levels
     - Cells
     - Wires
     - Clock
     - External
     - Worst path
   * - sram gate
     - 24
     - 0
     - +1.8
     - 9
     - 810
     - 28
     - 125
     - 0
     - ``u_bank1/s5_request[22]$_DFF_P_`` to ``u_bank1/g_data[0].u_data.u_gate.u_icg``
   * - sram access
     - 4028
     - 2904
     - -106.2
     - 18
     - 905
     - 14
     - 152
     - 0
     - ``u_bank1/u_tags.g_way[3].u_tag.u_macro`` to ``u_bank1/u_pending.g_entry[2].u_gate.u_icg``
   * - lane/vcmd
     - 1015
     - 186
     - -75.2
     - 12
     - 507
     - 1
     - 62
     - 470
     - ``lane1_vsd_valid`` to ``u_access/g_lane[1].u_store.owed[5]$_SDFF_PP0_``
   * - axi
     - 492
     - 7
     - -60.1
     - 6
     - 261
     - 2
     - 172
     - 590
     - ``axi_wready`` to ``u_memory_write.u_w_station.u_out_gate.u_icg``
   * - grant loop
     - 43
     - 1
     - -10.9
     - 20
     - 841
     - 48
     - 87
     - 0
     - ``u_bank2/u_response.rsp[135]$_DFF_P_`` to ``u_bank1/u_response.count[3]$_SDFF_PP0_``
   * - partition port
     - 6612
     - 2
     - -17.3
     - 17
     - 914
     - 36
     - 33
     - 0
     - ``u_access/g_lane[0].u_request.src_bank[1]$_DFF_P_`` to ``u_request_crossbar.g_bank[1].u_station.out_data[91]$_DFF_P_``
   * - span
     - 616
     - 0
     - +37.3
     - 10
     - 792
     - 103
     - 33
     - 0
     - ``u_memory_write.writer[1]$_SDFFE_PP0P_`` to ``u_memory_write.u_w_station.out_data[20]$_DFF_P_``
   * - within unit
     - 7421
     - 1045
     - -96.7
     - 18
     - 1015
     - 18
     - 28
     - 0
     - ``u_access/u_return_buffer.lane_mask[27]$_SDFF_PP0_`` to ``u_access/g_lane[2].u_return.rsp_data[16]$_DFF_P_``


Reading the tables:

* The bank's worst class is the SRAM access: the tag macro's output through
  the 19-bit compare into the enables of the pending-write table (its entry
  gates and ``stored_data`` loads) and the replay table. 726 of its 923
  failing endpoints are in it. The path has 18 levels and 905 ps of cells,
  240 ps of them the macro, 68 ps the setup of the clock gate's enable, and
  152 ps of clock: the tag macro is clocked behind its own clock gate at
  265 ps, and the capturing gate sits near the root at 101 ps.
* The SRAM clock-gate enables themselves still meet (+1.7 ps).
* The access partition's worst class is inside: the return buffer's lane
  mask through the lane select into the lane return data (18 levels).
* The lane and vector command inputs fail at every level: at the access
  partition against its 48% budget (480 ps outside), and at the top, where
  the 470 ps of the port and the strip of port buffers leave the lane input
  no time to reach the partition's budget.
* The AXI4 inputs fail at the top by up to 62.6 ps (``axi_wready`` into the
  write station's gate enable, 590 ps outside).
* The grant loops fail by up to 16.7 ps at the top and 10.9 ps flat (the
  response grant between two banks), and by 15.6 ps at the access
  partition (``src4_ready``).
* The crossbar and station spans themselves meet (+37.3 ps).

Port budgets at 1.000 ns
------------------------

The times outside are those that ``make port-budget`` measured on the flat
top at 1,176 ps (run top-11). They are the top's logic and wire and the port
delays, fixed in picoseconds, so each group needs a larger share of a
shorter period. The plan's margin rule keeps 30 ps over each derived time.

.. list-table:: Port budgets at 1000 ps from the times outside measured at the build's period (margin 30 ps)
   :header-rows: 1

   * - Partition
     - Group
     - Dir
     - Share now
     - Outside (ps)
     - Share needed
     - Inside left (ps)
     - Inside now (ps)
     - Flat slack (ps)
     - Verdict
   * - ``vmu_bank``
     - ``req_valid req_kind ...``
     - input
     - 55%
     - 540
     - 57%
     - 395
     - 322
     - +103
     - fits
   * - ``vmu_bank``
     - ``req_ready``
     - output
     - 50%
     - 466
     - 50%
     - 465
     - 476
     - +23
     - short by 11 ps
   * - ``vmu_bank``
     - ``rsp_valid rsp_source``
     - output
     - 80%
     - 796
     - 83%
     - 135
     - 180
     - -11
     - grant loop short by 41 ps
   * - ``vmu_bank``
     - ``rsp_slot rsp_half ...``
     - output
     - 65%
     - 654
     - 69%
     - 275
     - 235
     - +76
     - fits
   * - ``vmu_bank``
     - ``rsp_ready``
     - input
     - 60%
     - 630
     - 66%
     - 305
     - 346
     - -11
     - grant loop short by 41 ps
   * - ``vmu_bank``
     - ``ar_valid aw_valid``
     - output
     - 80%
     - 739
     - 77%
     - 195
     - 138
     - +88
     - grant loop fits
   * - ``vmu_bank``
     - ``ar_ready aw_ready``
     - input
     - 60%
     - 500
     - 54%
     - 425
     - 315
     - +150
     - grant loop fits
   * - ``vmu_bank``
     - ``ar_line ar_half ...``
     - output
     - 60%
     - 567
     - 60%
     - 365
     - 271
     - +126
     - fits
   * - ``vmu_bank``
     - ``w_ready b_valid ...``
     - input
     - 50%
     - 501
     - 54%
     - 425
     - 416
     - +48
     - fits
   * - ``vmu_bank``
     - ``r_valid r_data ...``
     - input
     - 50%
     - 420
     - 45%
     - 515
     - 298
     - +247
     - fits
   * - ``vmu_bank``
     - ``r_ready``
     - output
     - 50%
     - 382
     - 42%
     - 545
     - 306
     - +277
     - fits
   * - ``vmu_bank``
     - ``ctl_init_done evt_flush_done ...``
     - output
     - 60%
     - 300
     - 34%
     - 625
     - 276
     - +389
     - fits
   * - ``vmu_bank``
     - ``rst_n``
     - input
     - 30%
     - 190
     - 22%
     - 745
     - 197
     - +579
     - fits
   * - ``vmu_bank``
     - ``scan_en``
     - input
     - 50%
     - 446
     - 48%
     - 485
     - 452
     - +67
     - fits
   * - ``vmu_bank``
     - ``scan_in``
     - input
     - 70%
     - 508
     - 54%
     - 425
     - 202
     - +255
     - fits
   * - ``vmu_bank``
     - ``scan_out``
     - output
     - 70%
     - 425
     - 46%
     - 505
     - 180
     - +359
     - fits
   * - ``vmu_access``
     - ``lane*_req_valid lane*_req_write ...``
     - input
     - 48%
     - 521
     - 56%
     - 405
     - 519
     - -75
     - short by 114 ps
   * - ``vmu_access``
     - ``lane*_req_ready lane*_rsp_valid ...``
     - output
     - 50%
     - 502
     - 54%
     - 425
     - 351
     - +113
     - fits
   * - ``vmu_access``
     - ``src*_valid src*_bank``
     - output
     - 80%
     - 814
     - 85%
     - 115
     - 169
     - -17
     - grant loop short by 47 ps
   * - ``vmu_access``
     - ``src*_kind src*_flush ...``
     - output
     - 75%
     - 609
     - 64%
     - 325
     - 195
     - +161
     - fits
   * - ``vmu_access``
     - ``src*_ready``
     - input
     - 60%
     - 616
     - 65%
     - 315
     - 341
     - +8
     - grant loop short by 22 ps
   * - ``vmu_access``
     - ``ret*_valid ret*_slot ...``
     - input
     - 20%
     - 206
     - 24%
     - 725
     - 747
     - +11
     - short by 22 ps
   * - ``vmu_access``
     - ``ctl_init_done ctl_flush_start ...``
     - input
     - 50%
     - 396
     - 43%
     - 535
     - 395
     - +173
     - fits
   * - ``vmu_access``
     - ``rst_n``
     - input
     - 30%
     - 256
     - 29%
     - 675
     - 438
     - +270
     - fits
   * - ``vmu_access``
     - ``scan_en``
     - input
     - 50%
     - 439
     - 47%
     - 495
     - 464
     - +62
     - fits
   * - ``vmu_access``
     - ``scan_in``
     - input
     - 70%
     - 385
     - 42%
     - 545
     - 189
     - +390
     - fits
   * - ``vmu_access``
     - ``scan_out``
     - output
     - 70%
     - 245
     - 28%
     - 685
     - 200
     - +520
     - fits

The times outside were measured at 1176 ps.

Seven groups can't fit in both grades without a change: the bank's
``req_ready`` (short by 11 ps), the response grant loop (``rsp_valid``,
``rsp_source`` and ``rsp_ready``, short by 41 ps), the access partition's
lane and vector command inputs (114 ps), the request grant loop
(``src*_valid``, ``src*_bank`` out, 47 ps; ``src*_ready`` in, 22 ps) and the
returns (``ret*``, ``vret*``, 22 ps). Every other group fits: a share that
holds at 1 GHz holds at 850 MHz too, since both parts of the path are fixed
in picoseconds and 850 MHz gives more of both.

Synthesis at 1.000 ns, without layout
-------------------------------------

========================= ============ ============ =================================
Level                     850 MHz      1 GHz        Synthesis slack, ideal clocks
========================= ============ ============ =================================
``vmu_bank`` area         6,588.8 um2  6,583.6 um2  -13.1 ps / -13.9 ps
``vmu_access`` area       4,654.8 um2  4,652.2 um2  -30.9 ps / -207.4 ps
``ormer_vmu`` area        2,684.4 um2  2,679.9 um2  +112.9 ps / +28.7 ps
========================= ============ ============ =================================

Synthesis spends no more area at 1.000 ns (the areas include the bank's
3,056 um2 of SRAMs). At the floorplan the 1 GHz netlists start at 52.4% in
the bank and 57.9% in the access partition by the floorplan's own count,
the same as the 850 MHz netlists to the first decimal, so both fit the room
that the outlines leave (about 24 um2 in the access partition, one point in
the bank). Synthesis does not close 1 GHz by mapping alone: the access
partition misses it by 207 ps with ideal clocks, on the lane request's
``src_line`` path.

Repair at the global route and the SLVT share
---------------------------------------------

Stage 6 of each level was run again at 1.000 ns from main's stage-5
database. The SLVT share counts logic cells as the Vt check does.

============== ====================== ====================== =====================
Level          850 MHz (main)         1 GHz trial            Added cell area
============== ====================== ====================== =====================
``vmu_bank``   +25.4 ps, 0.6% SLVT    +6.6 ps, 11.4% SLVT    +12 um2
``vmu_access`` +22.6 ps, 2.2% SLVT    -4.2 ps, 6.0% SLVT     +19 um2
``ormer_vmu``  +0.9 ps, 8.4% SLVT     -83.1 ps, 11.8% SLVT   +36 um2
============== ====================== ====================== =====================

These slacks are the flow's estimates at the global route, which came 16 to
42 ps under sign-off at 850 MHz. Repair closes most of the bank by swapping
Vt at nearly no area. The access trial still times the lanes against the
48% budget, so it is the better case; the top's trial fails on the lane
and vector command inputs, whose 470 ps at the port leave 10 ps of the 48%
for the strip. The estimate for closing is an SLVT share of 11% to 13% at
each level against the limit of 32%, provided the budgets and the paths
above are fixed first; Vt does not move the port times.

Power at 1 GHz
--------------

The bank's workload at 1.000 ns takes 5,963 ns (6,873 ns at 1.176 ns) for
nearly the same energy (129.9 against 128.3 nJ), and the bank draws
21.78 mW at 1 GHz against 18.67 mW at 850 MHz, 18.40 mW of it in the SRAMs
(the 1 GHz limits' 5.3 and 0.95 mW estimates and the views' Liberty power).
This was run for the bank alone.

Not done
--------

* No full sign-off at 1 GHz: the slack check alone was run at each level,
  and power for the bank alone.
* The classes sort the worst path of each endpoint; a second path into the
  same endpoint is not counted.
* The global route trials are the flow's estimates, not sign-off.
