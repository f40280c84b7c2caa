Flat timing of the top
======================

These runs time the routed top with the four banks and the access partition
as netlists, each level with its own extracted parasitics. Runs 1 and 2 came
before the levels had sign-off runs of their own, so they read the flow's
netlists and SPEF files (``make flat-timing OWN_SOURCE=flow``), extracted
without the via resistances that the sign-off extraction adds. Runs 3 to 5
read the sign-off runs' files. The figures are estimates,
since every path through an SRAM uses the kit's typical-only views with a 10%
derate.

Runs
----

===== ================================ ===== ====== ======== ======== ======= ======= ======= ===========
Run   Layouts                          Mode  Corner Setup ps TNS ps   Failing Hold ps Failing Nets without
                                                                      setup           hold    parasitics
===== ================================ ===== ====== ======== ======== ======= ======= ======= ===========
1     top laid out against an earlier  func  SS     -36.5    -204.4   15      24.1    0       0
      view of the access partition     func  FF     313.1    0.0      0       5.5     0       0
                                       shift SS     879.4    0.0      0       24.1    0       0
                                       shift FF     1,037.3  0.0      0       5.5     0       0
2     top rebuilt against the views    func  SS     -21.3    -114.7   9       24.1    0       0
      of the same partition layouts    func  FF     291.8    0.0      0       10.4    0       0
                                       shift SS     861.8    0.0      0       24.1    0       0
                                       shift FF     1,028.2  0.0      0       10.4    0       0
3     every level from its sign-off    func  SS     19.1     0.0      0       26.7    0       0
      run at 96a9c93 (bank-5,          func  FF     310.7    0.0      0       10.8    0       0
      access-4, top-4)                 shift SS     864.0    0.0      0       26.7    0       0
                                       shift FF     1,028.8  0.0      0       10.8    0       0
4     outline at 53% and 58%, from     func  SS     -2.9     -2.9     1       27.6    0       0
      bank-6, access-5 and top-5       func  FF     283.5    0.0      0       8.8     0       0
                                       shift SS     868.4    0.0      0       27.6    0       0
                                       shift FF     1,028.1  0.0      0       8.8     0       0
5     lane inputs of the access        func  SS     34.0     0.0      0       27.1    0       0
      partition at 44%, from bank-6,   func  FF     317.0    0.0      0       8.0     0       0
      access-6 and top-6               shift SS     872.3    0.0      0       27.1    0       0
                                       shift FF     1,033.6  0.0      0       8.0     0       0
===== ================================ ===== ====== ======== ======== ======= ======= ======= ===========

Every session also counts 31 unconstrained endpoints: the 29 bits of
``apb_pwdata`` above bit 2, which nothing reads, and the first stage of each
reset synchronizer.

Run 4, the outline at the starting utilization
----------------------------------------------

Run 4 read the sign-off runs of the new outline. One path missed setup at
SS, again a lane input into the access partition, where top-5 had read
+10.2 ps through the partition's view::

  Startpoint: lane2_vsd_valid (input port clocked by clk)
  Endpoint: u_access/g_lane[2].u_store.owed[6]$_SDFF_PP0_
                        516.9  516.9   clock network delay (propagated)
                        470.0  986.9 v input external delay
       1    1.1    9.0   17.4 1006.7 v input10010/Y (BUFx3_ASAP7_75t_SL)
       1    0.9   10.1   22.1 1028.8 v u_access/input2498/Y (BUFx2_ASAP7_75t_L)
       1    0.6   27.3   76.6 1105.4 v u_access/hold6753/Y (HB3xp67_ASAP7_75t_R)
       ... AND2, seven full adders and an AO33 into owed[6]
                        439.6 1615.6   clock network delay (propagated)
                               -2.9   slack (VIOLATED)

The input delay counts from the late edge of the top's mean register
(516.9 ps) and the capture takes the early edge of the partition's register
(439.6 ps). About 220 ps of that clock lies in the top's tree before the
partition's clock pin, which the partition's own budget did not allow for,
and 5% OCV at each end of it costs about 22 ps. The hold repair inside the
partition had also put a delay cell of 76.6 ps at SS on the input, where it
serves the short paths and the long one alike, because the partition alone
still had about 30 ps on this path.

The lane and vector command inputs of ``vmu_access`` now keep 44% of the
period outside in place of 42%. On the flow's layouts of that change, flat
timing read +29.8 ps of setup at SS and 6.6 ps of hold at FF. Run 5 reads
the sign-off runs of those layouts, and every mode and corner passes: the
worst setup path is still a lane input into the access partition
(``lane0_vsd_valid`` into ``u_store.owed[5]``, +34.0 ps), where top-6 read
+36.7 ps through the view, and the worst hold is 8.0 ps at FF between two
scan flops inside the access partition, where access-6 read 8.0 ps too.

Run 3, the signed-off layouts
-----------------------------

Run 3 reads every level's netlist and parasitics from its own sign-off run
(``make flat-timing``, the default source), so the via resistances of the
sign-off extraction are in. Every mode and corner passes. The worst setup
path is still a lane input into the access partition, now with one hold
buffer at the top and the partition's own input buffer::

  Startpoint: lane2_vsd_valid (input port clocked by clk)
  Endpoint: u_access/g_lane[2].u_store.owed[5]$_SDFF_PP0_
                        528.9  528.9   clock network delay (propagated)
                        470.0  998.9 v input external delay
       1    1.6   15.7   31.4 1061.6 v hold27428/Y (BUFx2_ASAP7_75t_R)
       1    3.5   22.6   46.9 1108.4 v u_access/input2647/Y (BUFx4_ASAP7_75t_R)
                        453.2 1629.2   clock network delay (propagated)
                               19.1   slack (MET)

The top's own sign-off (top-4) read +20.7 ps on the same port through the
partition's Liberty view, so the two agree to 1.6 ps. Hold is 10.8 ps at FF
between two scan flops of the return buffer in the access partition, where
the partition's own run read 6.5 ps.

Run 1, responses into the access partition
------------------------------------------

The top of run 1 had been laid out against the views of an earlier access
layout. Its worst paths ran from the response crossbar's vector station to
the lane return registers in the access partition, and from the lane and
vector command inputs into the same partition::

  Startpoint: u_response_crossbar.g_vector[1].payload[118]$_DFF_P_
  Endpoint: u_access/g_lane[0].u_return.rsp_data[54]$_DFF_P_
                        480.5  480.5   clock network delay (propagated)
                        417.8 1593.8   clock network delay (propagated)
                               -36.5   slack (VIOLATED)

The launch register at the top was clocked 63 ps after the capture register
in the partition. The top's tree balances each partition to the mean latency
written beside its view, and that view was the older one.

Run 2, lane and vector command inputs
-------------------------------------

The top was rebuilt against the views of the same partition layouts. The
response paths now pass. All nine failing paths start at an input port of
the top (``vcmd_len``, ``vcmd_addr``, ``lane0_req_valid`` and
``lane3_req_valid``) and end in the access partition, in the splitter or in a
return queue::

  Startpoint: vcmd_addr[3] (input port clocked by clk)
  Endpoint: u_access/u_splitter.more$_DFF_P_
                        553.3  553.3   clock network delay (propagated)
                        470.0 1023.3 v input external delay
       1    1.0   12.4   28.7 1071.3 v hold29292/Y (BUFx2_ASAP7_75t_R)
       1    0.6   10.8   29.1 1100.4 v u_access/hold7477/Y (BUFx2_ASAP7_75t_R)
       1    0.6   15.1   39.2 1139.6 v u_access/hold7478/Y (BUFx4_ASAP7_75t_R)
                        468.7 1644.7   clock network delay (propagated)
                               -21.3   slack (VIOLATED)

The input delay counts from the late arrival of the register that stands for
the mean of the whole design (553.3 ps), and the capture register takes its
early arrival (468.7 ps), with no common path credited between them. Three
hold buffers, one at the top and two in the partition, add 97 ps before the
partition's input buffer. The flow's own timing of the same top, with the
partitions as their Liberty views, read 4.1 ps of setup slack. The mid arrivals
at SS show how the levels are balanced:

========== ========= ======= ======= =======
Registers  Count     Mean ps Min ps  Max ps
========== ========= ======= ======= =======
top        5,108     511.6   493.9   526.8
u_access   9,438     507.8   497.3   523.4
u_bank0    7,514     522.5   510.8   572.0
u_bank1    7,514     522.4   510.7   571.9
u_bank2    7,514     504.3   492.6   553.7
u_bank3    7,514     528.8   517.1   578.3
all        44,602    516.1
========== ========= ======= ======= =======

These paths are still open. The hold buffers on the ``vcmd_`` inputs and
the port budget of those inputs inside the access partition are where they
can be won back. Hold is met at both corners, with 10.4 ps at FF on a
``lane1_vsd_valid`` input.

Cross-check and what was not run
--------------------------------

The layouts of run 1 were also timed (``func``, SS) in the standalone
OpenSTA. Hold agreed to 0.1 ps, and setup read -21.8 ps against -36.5 ps.
On the worst path the two timers differed only at the two cells that take
one net on two inputs, which the router timed about 7 ps slower each.

OpenROAD's own hierarchical link could not be used. In a trial on an
earlier access layout it left 2,587 nets at the partition boundaries without
parasitics, and read 77.9 ps of setup slack where the router read 58.1 ps on
the same files.

The layouts of run 2 were timed once more (``func``, SS) with the netlists
and parasitics of the top's and the bank's sign-off runs, which add the via
resistances, and the flow's files for the access partition, which had no
sign-off run with parasitics yet. Setup read -20.9 ps, TNS -111.5 ps, with
the same nine failing paths, and hold 24.1 ps. The flow's SPEF of the access
partition holds several entries for ten nets, which the timer sums. FF and
``shift`` were not run on the sign-off files.

Scan shift and port skew on the same layouts
--------------------------------------------

On the layouts of run 1 every chain shifted the pattern, but the top's chain
report gave chains 0 to 3 between 45 and 48 flops fewer than the netlist
holds, so the scan shift failed. On the layouts of run 2 every chain of the
bank (8), the access partition (8) and the top (17) shifted the pattern, and
every chain report agrees with its netlist.

Both runs share the partition layouts, so port skew is the same for both:

================ ========== ========== ========
Partition        SS ps      FF ps      Bar ps
================ ========== ========== ========
``vmu_bank``     49.5       24.7       58.8
``vmu_access``   15.6       11.4       58.8
================ ========== ========== ========
