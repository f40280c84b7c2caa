Power record of release 1.2
===========================

Release 1.2 draws 132.5 mW in the sign-off command's power check on the
layouts of release 1.2 (5b721f3), at TT over the workload test. About four
fifths of it (107.3 mW) is the 24 SRAMs of the four banks, which the check
counts as 14.6 mW of Liberty power and 12.2 mW of fixed estimate per bank.
The logic of every level takes the other 25.3 mW, with 12.6 mW in the four
banks, 6.2 mW in the access partition and 6.4 mW at the top.

The SRAMs' Liberty power is nearly all clock pin energy. The kit's fakeram
models charge the same energy on every clk edge for both sizes, so a
``fakeram7_64x21`` tag SRAM counts as much as a ``fakeram_256x128`` data SRAM
(2.4 mW each). Their clk pins toggle every cycle, because the SRAM clock
buffers hang on the ungated tree, while ce_in is high for only 13% to 23% of
the workload. By this model, an SRAM clock that runs only while ce_in is high
would cut the Liberty part to about a quarter. Whether a real macro would save
as much cannot be told from these views.

In the logic, the clock network is the largest single item at every level.
Clock buffers and clock gates take 6.7 mW, or 27% of the logic power
(0.89 mW in each bank, 1.51 mW in the access partition and 1.65 mW at the top).
The registers themselves are well gated. 88% of the bank's flops and 87% of
the access partition's sit behind a clock gate, and most gates are open for
less than 10% of the workload, so what is left is mainly the tree up to the
gates. At the top, 12,859 slew and wire repair buffers take 1.15 mW, more than
any module of the top. Hold cells cost 0.39 mW in the access partition (6% of
it), mostly on the lane inputs, and 0.27 mW at the top, nearly all on
``axi_rdata``.

================================  ============  ==============  =============
Figure                            ``vmu_bank``  ``vmu_access``  ``ormer_vmu``
================================  ============  ==============  =============
total, mW                         29.973        6.238           132.524
macros, Liberty, mW               14.617        0               0
macros, added, mW                 12.200        0               126.118
logic, mW                         3.156         6.238           6.396
clock (the check's group), mW     0.891         1.511           1.648
clock buffers, traced             626           1,029           461
flops behind a clock gate         88.3%         86.7%           69.1%
SRAM ce_in high                   13% to 23%
hold cells                        881           5,154           1,316
hold cells, mW                    0.021         0.390           0.267
mean register clock arrival, SS   265.6 ps      263.3 ps        413.1 ps
================================  ============  ==============  =============

The clock group of the power check equals the traced clock buffers plus the
clock gates at each level, within 0.001 mW. The mean register arrival comes
from the clock report at SS on the release build (see below), and every other
figure from the tables of each level.

Note that the top counts each partition with the power of its own run (29.97
and 6.238 mW, the partitions' own sign-off figures), not with the
activity that the top's workload gives it. The four banks are thus taken to be
as busy as in their own bench, which runs 6,873 ns against the top's 6,463 ns.
The activity comes from a run without cell delays, so glitch power is left out.

Units are found by instance name, and synthesis gives every combinational cell
a flat name (``_12345_``) at its level. The row "level glue" therefore holds
all combinational logic of a level, and a module row holds only its registers
and clock gates (``u_mshr`` in the bank is 4,011 ``SDFHx1`` and 24 ``ICGx1``).
Cells that the flow adds are grouped by the name each step gives them.

Hold cells were recognized by name, ``hold`` followed by a number, which is
what hold repair calls every cell it inserts. The access partition's settings
free the kit's delay cells ``HB1xp67`` to ``HB4xp67`` for the hold steps only,
and 17 cells of those masters carry other names (16 synthesized buffers and
one ``rebuffer``). We count them as hold cells too, because only hold repair
can have resized them to delay cells. The bank and the top have no delay
cells. The cause of a hold cell is the start of the path it sits on, found in
the netlist. The hold slack of these paths was not looked at.

.. Made by scripts/power_record.py from the power check of vmu_bank and its final netlist

``vmu_bank``
------------

Figures from the sign-off command's power check on the layouts of release 1.2 (5b721f3).

.. table:: Power by part

   =============  ======  ==========
   Part           mW      % of total
   =============  ======  ==========
   total          29.973  100.0
   internal       15.736  52.5
   switching      1.253   4.2
   leakage        0.783   2.6
   clock          0.891   3.0
   sequential     1.429   4.8
   combinational  0.836   2.8
   macro          26.817  89.5
   =============  ======  ==========

Internal, switching and leakage power are Liberty power only. Clock, sequential, combinational and
macro power include what is added for the macros.

.. table:: Largest units of the logic (Liberty power)

   =====================  ======  ======  =====  ==========
   Unit                   Kind    Cells   mW     % of logic
   =====================  ======  ======  =====  ==========
   level glue             glue    14,148  0.842  26.7
   clock tree buffers     flow    620     0.776  24.6
   ``u_mshr``             module  4,035   0.473  15.0
   ``u_pending``          module  756     0.206  6.5
   ``u_plru``             module  205     0.205  6.5
   timing repair buffers  flow    1,404   0.177  5.6
   ``u_response``         module  970     0.119  3.8
   SRAM clock buffers     flow    6       0.100  3.2
   ``u_writeback``        module  291     0.049  1.6
   port buffers           flow    661     0.047  1.5
   13 others                      38,728  0.161  5.1
   logic                          61,824  3.156  100.0
   =====================  ======  ======  =====  ==========

.. table:: Macros

   =================================  ===================  ==========  ========  ========
   Instance                           Cell                 Liberty mW  Added mW  Total mW
   =================================  ===================  ==========  ========  ========
   ``g_data[0].u_data.u_macro``       ``fakeram_256x128``  2.461       4.500     6.961
   ``g_data[1].u_data.u_macro``       ``fakeram_256x128``  2.457       4.500     6.957
   ``u_tags.g_way[0].u_tag.u_macro``  ``fakeram7_64x21``   2.426       0.800     3.226
   ``u_tags.g_way[1].u_tag.u_macro``  ``fakeram7_64x21``   2.425       0.800     3.225
   ``u_tags.g_way[2].u_tag.u_macro``  ``fakeram7_64x21``   2.425       0.800     3.225
   ``u_tags.g_way[3].u_tag.u_macro``  ``fakeram7_64x21``   2.422       0.800     3.222
   all macros                                              14.617      12.200    26.817
   =================================  ===================  ==========  ========  ========

Added is the fixed estimate of the limits file for an SRAM, and the power of its own run for a
partition.

.. table:: Sum check

   ===============================  ========
   Item                             mW
   ===============================  ========
   Liberty power of every instance  17.773
   added for the macros             12.200
   sum                              29.973
   report.json power_mw             29.973
   difference                       +0.000 %
   ===============================  ========

.. table:: Flops and clock gates

   ==============================  =====  ==========
   Flops                           Cells  % of flops
   ==============================  =====  ==========
   flops                           7,553  100.0
   behind a clock gate             6,671  88.3
   straight from the port ``clk``  882    11.7
   spare flops among the ungated   45     0.6
   clock gates                     43
   ==============================  =====  ==========

A flop counts as gated when its clock pin is reached from a gate's GCLK through buffers and
inverters alone.

.. table:: Clock gates with 16 flops or more

   =============================================  =====  ===========
   Gate                                           Flops  ENA high, %
   =============================================  =====  ===========
   ``u_writeback.u_gate.u_icg``                   256    2.8
   ``u_s4_gate.u_icg``                            187    28.4
   ``u_replay.g_entry[0].u_gate.u_icg``           181    0.0
   ``u_replay.g_entry[1].u_gate.u_icg``           181    0.0
   ``u_replay.g_entry[2].u_gate.u_icg``           181    0.0
   ``u_s5_gate.u_icg``                            181    28.4
   ``u_mshr.g_mshr[0].g_target[0].u_gate.u_icg``  155    0.8
   ``u_mshr.g_mshr[0].g_target[1].u_gate.u_icg``  155    0.2
   ``u_mshr.g_mshr[0].g_target[2].u_gate.u_icg``  155    0.0
   ``u_mshr.g_mshr[0].g_target[3].u_gate.u_icg``  155    0.0
   ``u_mshr.g_mshr[1].g_target[0].u_gate.u_icg``  155    0.6
   ``u_mshr.g_mshr[1].g_target[1].u_gate.u_icg``  155    0.2
   ``u_mshr.g_mshr[1].g_target[2].u_gate.u_icg``  155    0.0
   ``u_mshr.g_mshr[1].g_target[3].u_gate.u_icg``  155    0.0
   ``u_mshr.g_mshr[2].g_target[0].u_gate.u_icg``  155    0.3
   ``u_mshr.g_mshr[2].g_target[1].u_gate.u_icg``  155    0.1
   ``u_mshr.g_mshr[2].g_target[2].u_gate.u_icg``  155    0.0
   ``u_mshr.g_mshr[2].g_target[3].u_gate.u_icg``  155    0.0
   ``u_mshr.g_mshr[3].g_target[0].u_gate.u_icg``  155    0.1
   ``u_mshr.g_mshr[3].g_target[1].u_gate.u_icg``  155    0.0
   ``u_mshr.g_mshr[3].g_target[2].u_gate.u_icg``  155    0.0
   ``u_mshr.g_mshr[3].g_target[3].u_gate.u_icg``  155    0.0
   ``u_mshr.g_mshr[4].g_target[0].u_gate.u_icg``  155    0.1
   ``u_mshr.g_mshr[4].g_target[1].u_gate.u_icg``  155    0.0
   ``u_mshr.g_mshr[4].g_target[2].u_gate.u_icg``  155    0.0
   ``u_mshr.g_mshr[4].g_target[3].u_gate.u_icg``  155    0.0
   ``u_mshr.g_mshr[5].g_target[0].u_gate.u_icg``  155    0.1
   ``u_mshr.g_mshr[5].g_target[1].u_gate.u_icg``  155    0.0
   ``u_mshr.g_mshr[5].g_target[2].u_gate.u_icg``  155    0.0
   ``u_mshr.g_mshr[5].g_target[3].u_gate.u_icg``  155    0.0
   ``u_pending.g_entry[0].u_gate.u_icg``          144    5.3
   ``u_pending.g_entry[1].u_gate.u_icg``          144    2.5
   ``u_pending.g_entry[2].u_gate.u_icg``          144    0.8
   ``u_pending.g_entry[3].u_gate.u_icg``          144    0.2
   ``u_response.g_entry[0].u_gate.u_icg``         136    1.9
   ``u_response.g_entry[1].u_gate.u_icg``         136    1.9
   ``u_response.g_entry[2].u_gate.u_icg``         136    1.9
   ``u_response.g_entry[3].u_gate.u_icg``         136    1.9
   ``u_response.g_entry[4].u_gate.u_icg``         136    1.9
   ``u_response.g_entry[5].u_gate.u_icg``         136    1.9
   ``u_response.u_register_gate.u_icg``           136    11.6
   ``u_fill.g_half[0].u_gate.u_icg``              128    2.5
   ``u_fill.g_half[1].u_gate.u_icg``              128    2.6
   =============================================  =====  ===========

No macro clock pin lies behind a clock gate.

.. table:: SRAM clock pins

   =================================  ===================  =============  ================  ============  ==========
   SRAM                               Cell                 ce_in high, %  clk toggles, M/s  clk from      Liberty mW
   =================================  ===================  =============  ================  ============  ==========
   ``g_data[0].u_data.u_macro``       ``fakeram_256x128``  14.3           1700.7            port ``clk``  2.461
   ``g_data[1].u_data.u_macro``       ``fakeram_256x128``  13.3           1700.7            port ``clk``  2.457
   ``u_tags.g_way[0].u_tag.u_macro``  ``fakeram7_64x21``   23.0           1700.7            port ``clk``  2.426
   ``u_tags.g_way[1].u_tag.u_macro``  ``fakeram7_64x21``   23.0           1700.7            port ``clk``  2.425
   ``u_tags.g_way[2].u_tag.u_macro``  ``fakeram7_64x21``   23.0           1700.7            port ``clk``  2.425
   ``u_tags.g_way[3].u_tag.u_macro``  ``fakeram7_64x21``   23.0           1700.7            port ``clk``  2.422
   =================================  ===================  =============  ================  ============  ==========

.. table:: Clock tree

   ==================  =====  =====
   Cells               Count  mW
   ==================  =====  =====
   SRAM clock buffers  6      0.100
   clock tree buffers  620    0.776
   clock buffers       626    0.876
   clock gates         43     0.015
   ==================  =====  =====

Clock buffers are the buffers and inverters that the trace passes from the clock ports to the clock
pins of flops, gates and macros.

.. table:: Hold cells

   ===============  =====  ======
   Recognized as    Cells  mW
   ===============  =====  ======
   named ``hold*``  881    0.0208
   ===============  =====  ======

Cells: ``BUFx2`` 776, ``BUFx4`` 105.

.. table:: Hold cells by the source of their path

   ===================  =====  =============  ======
   Source               Cells  Through logic  mW
   ===================  =====  =============  ======
   internal             800    220            0.0193
   port scan_in         28     0              0.0000
   port req_line        13     13             0.0001
   port r_data          11     9              0.0003
   port req_flush       6      5              0.0002
   port req_slot        4      4              0.0002
   several port groups  4      4              0.0002
   port req_source      3      2              0.0002
   port rst_n           3      0              0.0000
   port w_ready         3      3              0.0001
   port aw_ready        2      0              0.0000
   port req_kind        2      1              0.0001
   port ar_ready        1      1              0.0000
   port req_data        1      1              0.0001
   all                  881    263            0.0208
   ===================  =====  =============  ======

Each hold cell is traced back through buffers, inverters and other hold cells to an input port or to
a register or macro output (internal). Where a logic cell comes first, the ports in its input cone
decide the group, and a cone with registers alone counts as internal.

.. Made by scripts/power_record.py from the power check of vmu_access and its final netlist

``vmu_access``
--------------

Figures from the sign-off command's power check on the layouts of release 1.2 (5b721f3).

.. table:: Power by part

   =============  =====  ==========
   Part           mW     % of total
   =============  =====  ==========
   total          6.238  100.0
   internal       3.779  60.6
   switching      2.419  38.8
   leakage        0.040  0.6
   clock          1.511  24.2
   sequential     2.340  37.5
   combinational  2.387  38.3
   macro          0.000  0.0
   =============  =====  ==========

Internal, switching and leakage power are Liberty power only. Clock, sequential, combinational and
macro power include what is added for the macros.

.. table:: Largest units of the logic (Liberty power)

   =====================  ======  ======  =====  ==========
   Unit                   Kind    Cells   mW     % of logic
   =====================  ======  ======  =====  ==========
   clock tree buffers     flow    1,029   1.468  23.5
   level glue             glue    18,226  1.169  18.7
   ``u_return_buffer``    module  3,948   0.671  10.7
   port buffers           flow    2,500   0.485  7.8
   hold buffers           flow    5,137   0.389  6.2
   timing repair buffers  flow    2,125   0.358  5.7
   ``u_command_queue``    module  427     0.321  5.1
   ``g_lane[0]``          module  1,215   0.285  4.6
   ``g_lane[1]``          module  1,216   0.283  4.5
   ``g_lane[2]``          module  1,216   0.283  4.5
   10 others                      30,063  0.526  8.4
   logic                          67,102  6.238  100.0
   =====================  ======  ======  =====  ==========

.. table:: Sum check

   ===============================  ========
   Item                             mW
   ===============================  ========
   Liberty power of every instance  6.238
   added for the macros             0.000
   sum                              6.238
   report.json power_mw             6.238
   difference                       +0.000 %
   ===============================  ========

.. table:: Flops and clock gates

   ==============================  =====  ==========
   Flops                           Cells  % of flops
   ==============================  =====  ==========
   flops                           9,478  100.0
   behind a clock gate             8,216  86.7
   straight from the port ``clk``  1,262  13.3
   spare flops among the ungated   40     0.4
   clock gates                     102
   ==============================  =====  ==========

A flop counts as gated when its clock pin is reached from a gate's GCLK through buffers and
inverters alone.

.. table:: Clock gates with 16 flops or more

   =====================================================  =====  ===========
   Gate                                                   Flops  ENA high, %
   =====================================================  =====  ===========
   ``u_splitter.u_source_gate.u_icg``                     180    19.2
   ``u_return_buffer.u_land0_gate.u_icg``                 149    10.7
   ``u_return_buffer.u_land1_gate.u_icg``                 149    9.6
   ``u_return_buffer.g_slot[0].u_high_gate.u_icg``        128    0.9
   ``u_return_buffer.g_slot[0].u_low_gate.u_icg``         128    0.9
   ``u_return_buffer.g_slot[10].u_high_gate.u_icg``       128    0.8
   ``u_return_buffer.g_slot[10].u_low_gate.u_icg``        128    0.8
   ``u_return_buffer.g_slot[11].u_high_gate.u_icg``       128    0.8
   ``u_return_buffer.g_slot[11].u_low_gate.u_icg``        128    0.8
   ``u_return_buffer.g_slot[1].u_high_gate.u_icg``        128    0.9
   ``u_return_buffer.g_slot[1].u_low_gate.u_icg``         128    0.9
   ``u_return_buffer.g_slot[2].u_high_gate.u_icg``        128    0.9
   ``u_return_buffer.g_slot[2].u_low_gate.u_icg``         128    0.9
   ``u_return_buffer.g_slot[3].u_high_gate.u_icg``        128    0.9
   ``u_return_buffer.g_slot[3].u_low_gate.u_icg``         128    0.9
   ``u_return_buffer.g_slot[4].u_high_gate.u_icg``        128    0.9
   ``u_return_buffer.g_slot[4].u_low_gate.u_icg``         128    0.9
   ``u_return_buffer.g_slot[5].u_high_gate.u_icg``        128    0.9
   ``u_return_buffer.g_slot[5].u_low_gate.u_icg``         128    0.9
   ``u_return_buffer.g_slot[6].u_high_gate.u_icg``        128    0.8
   ``u_return_buffer.g_slot[6].u_low_gate.u_icg``         128    0.8
   ``u_return_buffer.g_slot[7].u_high_gate.u_icg``        128    0.8
   ``u_return_buffer.g_slot[7].u_low_gate.u_icg``         128    0.8
   ``u_return_buffer.g_slot[8].u_high_gate.u_icg``        128    0.8
   ``u_return_buffer.g_slot[8].u_low_gate.u_icg``         128    0.8
   ``u_return_buffer.g_slot[9].u_high_gate.u_icg``        128    0.8
   ``u_return_buffer.g_slot[9].u_low_gate.u_icg``         128    0.8
   ``g_lane[0].u_request.u_src_gate.u_icg``               119    8.2
   ``g_lane[1].u_request.u_src_gate.u_icg``               119    8.2
   ``g_lane[2].u_request.u_src_gate.u_icg``               119    8.2
   ``g_lane[3].u_request.u_src_gate.u_icg``               119    8.2
   ``g_lane[0].u_request.u_head_gate.u_icg``              109    8.2
   ``g_lane[0].u_request.u_second_gate.u_icg``            109    3.3
   ``g_lane[1].u_request.u_head_gate.u_icg``              109    8.2
   ``g_lane[1].u_request.u_second_gate.u_icg``            109    3.4
   ``g_lane[2].u_request.u_head_gate.u_icg``              109    8.2
   ``g_lane[2].u_request.u_second_gate.u_icg``            109    3.7
   ``g_lane[3].u_request.u_head_gate.u_icg``              109    8.2
   ``g_lane[3].u_request.u_second_gate.u_icg``            109    3.0
   ``u_splitter.u_progress_gate.u_icg``                   98     81.0
   ``g_lane[0].u_return.u_rsp_gate.u_icg``                72     15.0
   ``g_lane[1].u_return.u_rsp_gate.u_icg``                72     14.6
   ``g_lane[2].u_return.u_rsp_gate.u_icg``                72     14.4
   ``g_lane[3].u_return.u_rsp_gate.u_icg``                72     14.4
   ``g_lane[0].u_return.g_entry[0].u_gate.u_icg``         64     1.1
   ``g_lane[0].u_return.g_entry[1].u_gate.u_icg``         64     1.0
   ``g_lane[0].u_return.g_entry[2].u_gate.u_icg``         64     0.9
   ``g_lane[0].u_return.g_entry[3].u_gate.u_icg``         64     0.8
   ``g_lane[0].u_return.g_entry[4].u_gate.u_icg``         64     0.7
   ``g_lane[0].u_return.g_entry[5].u_gate.u_icg``         64     0.5
   ``g_lane[0].u_return.g_entry[6].u_gate.u_icg``         64     0.3
   ``g_lane[0].u_return.g_entry[7].u_gate.u_icg``         64     0.1
   ``g_lane[0].u_store.g_pair[0].u_gate.u_icg``           64     2.2
   ``g_lane[0].u_store.g_pair[1].u_gate.u_icg``           64     2.2
   ``g_lane[1].u_return.g_entry[0].u_gate.u_icg``         64     1.0
   ``g_lane[1].u_return.g_entry[1].u_gate.u_icg``         64     1.0
   ``g_lane[1].u_return.g_entry[2].u_gate.u_icg``         64     0.9
   ``g_lane[1].u_return.g_entry[3].u_gate.u_icg``         64     0.8
   ``g_lane[1].u_return.g_entry[4].u_gate.u_icg``         64     0.6
   ``g_lane[1].u_return.g_entry[5].u_gate.u_icg``         64     0.4
   ``g_lane[1].u_return.g_entry[6].u_gate.u_icg``         64     0.1
   ``g_lane[1].u_return.g_entry[7].u_gate.u_icg``         64     0.1
   ``g_lane[1].u_store.g_pair[0].u_gate.u_icg``           64     2.2
   ``g_lane[1].u_store.g_pair[1].u_gate.u_icg``           64     2.2
   ``g_lane[2].u_return.g_entry[0].u_gate.u_icg``         64     1.1
   ``g_lane[2].u_return.g_entry[1].u_gate.u_icg``         64     1.0
   ``g_lane[2].u_return.g_entry[2].u_gate.u_icg``         64     0.9
   ``g_lane[2].u_return.g_entry[3].u_gate.u_icg``         64     0.7
   ``g_lane[2].u_return.g_entry[4].u_gate.u_icg``         64     0.5
   ``g_lane[2].u_return.g_entry[5].u_gate.u_icg``         64     0.3
   ``g_lane[2].u_return.g_entry[6].u_gate.u_icg``         64     0.2
   ``g_lane[2].u_return.g_entry[7].u_gate.u_icg``         64     0.1
   ``g_lane[2].u_store.g_pair[0].u_gate.u_icg``           64     2.2
   ``g_lane[2].u_store.g_pair[1].u_gate.u_icg``           64     2.2
   ``g_lane[3].u_return.g_entry[0].u_gate.u_icg``         64     1.0
   ``g_lane[3].u_return.g_entry[1].u_gate.u_icg``         64     0.9
   ``g_lane[3].u_return.g_entry[2].u_gate.u_icg``         64     0.8
   ``g_lane[3].u_return.g_entry[3].u_gate.u_icg``         64     0.7
   ``g_lane[3].u_return.g_entry[4].u_gate.u_icg``         64     0.5
   ``g_lane[3].u_return.g_entry[5].u_gate.u_icg``         64     0.4
   ``g_lane[3].u_return.g_entry[6].u_gate.u_icg``         64     0.3
   ``g_lane[3].u_return.g_entry[7].u_gate.u_icg``         64     0.2
   ``g_lane[3].u_store.g_pair[0].u_gate.u_icg``           64     2.2
   ``g_lane[3].u_store.g_pair[1].u_gate.u_icg``           64     2.2
   ``u_command_queue.g_fields[0].u_field_gate.u_icg``     44     62.9
   ``u_command_queue.g_fields[1].u_field_gate.u_icg``     44     0.2
   ``u_command_queue.g_fields[2].u_field_gate.u_icg``     44     2.2
   ``u_command_queue.g_fields[3].u_field_gate.u_icg``     44     1.2
   ``u_command_queue.u_issue_gate.u_icg``                 41     62.7
   ``u_return_buffer.g_pointer[0].u_pointer_gate.u_icg``  29     10.9
   ``u_return_buffer.g_pointer[1].u_pointer_gate.u_icg``  29     10.9
   ``u_return_buffer.g_pointer[2].u_pointer_gate.u_icg``  29     10.9
   ``u_return_buffer.g_pointer[3].u_pointer_gate.u_icg``  29     10.9
   =====================================================  =====  ===========

No macro clock pin lies behind a clock gate.

The other 9 gates hold 39 flops, and are enabled 13.5 % of the time on average.

.. table:: Clock tree

   ==================  =====  =====
   Cells               Count  mW
   ==================  =====  =====
   clock tree buffers  1,029  1.468
   clock buffers       1,029  1.468
   clock gates         102    0.043
   ==================  =====  =====

Clock buffers are the buffers and inverters that the trace passes from the clock ports to the clock
pins of flops, gates and macros.

.. table:: Hold cells

   ===============================================  =====  ======
   Recognized as                                    Cells  mW
   ===============================================  =====  ======
   named ``hold*``                                  5,137  0.3893
   delay cells HB1xp67 to HB4xp67 with other names  17     0.0002
   ===============================================  =====  ======

Cells: ``BUFx2`` 64, ``BUFx4`` 19, ``HB1xp67`` 2,561, ``HB2xp67`` 515, ``HB3xp67`` 1,313,
``HB4xp67`` 682.

.. table:: Hold cells by the source of their path

   ===================  =====  =============  ======
   Source               Cells  Through logic  mW
   ===================  =====  =============  ======
   internal             1,511  0              0.0142
   lane write data      1,055  369            0.1256
   returns              1,027  27             0.0217
   other lane inputs    859    48             0.1301
   lane address         315    111            0.0370
   vector command       213    39             0.0460
   lane byte enables    117    36             0.0146
   scan                 24     0              0.0000
   several port groups  23     23             0.0003
   crossbar grants      8      3              0.0002
   reset                2      0              0.0000
   all                  5,154  656            0.3896
   ===================  =====  =============  ======

Each hold cell is traced back through buffers, inverters and other hold cells to an input port or to
a register or macro output (internal). Where a logic cell comes first, the ports in its input cone
decide the group, and a cone with registers alone counts as internal.

.. Made by scripts/power_record.py from the power check of ormer_vmu and its final netlist

``ormer_vmu``
-------------

Figures from the sign-off command's power check on the layouts of release 1.2 (5b721f3).

.. table:: Power by part

   =============  =======  ==========
   Part           mW       % of total
   =============  =======  ==========
   total          132.524  100.0
   internal       3.811    2.9
   switching      2.484    1.9
   leakage        0.102    0.1
   clock          1.648    1.2
   sequential     2.117    1.6
   combinational  2.632    2.0
   macro          126.128  95.2
   =============  =======  ==========

Internal, switching and leakage power are Liberty power only. Clock, sequential, combinational and
macro power include what is added for the macros.

.. table:: Largest units of the logic (Liberty power)

   ============================  ======  =======  =====  ==========
   Unit                          Kind    Cells    mW     % of logic
   ============================  ======  =======  =====  ==========
   clock tree buffers            flow    459      1.619  25.3
   slew and wire repair buffers  flow    12,859   1.147  17.9
   ``u_memory_read``             module  2,058    0.848  13.3
   timing repair buffers         flow    6,164    0.548  8.6
   ``u_registers``               module  505      0.514  8.0
   level glue                    glue    12,788   0.343  5.4
   port buffers                  flow    1,364    0.323  5.1
   hold buffers                  flow    1,316    0.267  4.2
   ``u_request_crossbar``        module  1,488    0.257  4.0
   ``u_memory_write``            module  523      0.209  3.3
   11 others                             121,079  0.320  5.0
   logic                                 160,603  6.396  100.0
   ============================  ======  =======  =====  ==========

.. table:: Macros

   ============  ==============  ==========  ========  ========
   Instance      Cell            Liberty mW  Added mW  Total mW
   ============  ==============  ==========  ========  ========
   ``u_access``  ``vmu_access``  0.000       6.238     6.238
   ``u_bank0``   ``vmu_bank``    0.000       29.970    29.970
   ``u_bank1``   ``vmu_bank``    0.000       29.970    29.970
   ``u_bank2``   ``vmu_bank``    0.000       29.970    29.970
   ``u_bank3``   ``vmu_bank``    0.000       29.970    29.970
   all macros                    0.000       126.118   126.118
   ============  ==============  ==========  ========  ========

Added is the fixed estimate of the limits file for an SRAM, and the power of its own run for a
partition.

.. table:: Sum check

   ===============================  ========
   Item                             mW
   ===============================  ========
   Liberty power of every instance  6.396
   added for the macros             126.118
   sum                              132.514
   report.json power_mw             132.524
   difference                       -0.008 %
   ===============================  ========

.. table:: Flops and clock gates

   ==================================  =====  ==========
   Flops                               Cells  % of flops
   ==================================  =====  ==========
   flops                               5,334  100.0
   behind a clock gate                 3,688  69.1
   straight from the port ``apb_clk``  55     1.0
   straight from the port ``clk``      1,591  29.8
   spare flops among the ungated       171    3.2
   clock gates                         40
   ==================================  =====  ==========

A flop counts as gated when its clock pin is reached from a gate's GCLK through buffers and
inverters alone.

.. table:: Clock gates with 16 flops or more

   ==============================================================  =====  ===========
   Gate                                                            Flops  ENA high, %
   ==============================================================  =====  ===========
   ``u_request_crossbar.g_bank[0].u_station.u_out_gate.u_icg``     181    11.8
   ``u_request_crossbar.g_bank[0].u_station.u_skid_gate.u_icg``    181    0.9
   ``u_request_crossbar.g_bank[1].u_station.u_out_gate.u_icg``     181    16.1
   ``u_request_crossbar.g_bank[1].u_station.u_skid_gate.u_icg``    181    2.6
   ``u_request_crossbar.g_bank[2].u_station.u_out_gate.u_icg``     181    16.8
   ``u_request_crossbar.g_bank[2].u_station.u_skid_gate.u_icg``    181    2.7
   ``u_request_crossbar.g_bank[3].u_station.u_out_gate.u_icg``     181    10.7
   ``u_request_crossbar.g_bank[3].u_station.u_skid_gate.u_icg``    181    1.1
   ``u_memory_read.u_r_station.u_out_gate.u_icg``                  133    14.4
   ``u_memory_read.u_r_station.u_skid_gate.u_icg``                 133    0.8
   ``u_response_crossbar.g_vector[0].u_gate.u_icg``                133    11.4
   ``u_response_crossbar.g_vector[1].u_gate.u_icg``                133    10.3
   ``u_memory_read.g_bank[0].u_refill_station.u_out_gate.u_icg``   131    3.6
   ``u_memory_read.g_bank[0].u_refill_station.u_skid_gate.u_icg``  131    0.7
   ``u_memory_read.g_bank[1].u_refill_station.u_out_gate.u_icg``   131    3.7
   ``u_memory_read.g_bank[1].u_refill_station.u_skid_gate.u_icg``  131    0.7
   ``u_memory_read.g_bank[2].u_refill_station.u_out_gate.u_icg``   131    3.6
   ``u_memory_read.g_bank[2].u_refill_station.u_skid_gate.u_icg``  131    0.7
   ``u_memory_read.g_bank[3].u_refill_station.u_out_gate.u_icg``   131    3.5
   ``u_memory_read.g_bank[3].u_refill_station.u_skid_gate.u_icg``  131    0.5
   ``u_memory_write.u_w_station.u_out_gate.u_icg``                 129    9.5
   ``u_memory_write.u_w_station.u_skid_gate.u_icg``                129    0.0
   ``u_response_crossbar.g_lane[0].u_gate.u_icg``                  67     5.7
   ``u_response_crossbar.g_lane[1].u_gate.u_icg``                  67     5.6
   ``u_response_crossbar.g_lane[2].u_gate.u_icg``                  67     5.1
   ``u_response_crossbar.g_lane[3].u_gate.u_icg``                  67     5.0
   ``u_memory_read.u_ar_station.u_out_gate.u_icg``                 28     8.0
   ``u_memory_read.u_ar_station.u_skid_gate.u_icg``                28     0.0
   ``u_memory_write.u_aw_station.u_out_gate.u_icg``                27     5.2
   ``u_memory_write.u_aw_station.u_skid_gate.u_icg``               27     0.0
   ==============================================================  =====  ===========

No macro clock pin lies behind a clock gate.

The other 10 gates hold 24 flops, and are enabled 0.9 % of the time on average.

.. table:: Other macro clock pins

   ================  ==============  ============  ============
   Pin               Cell            Clock from    Toggles, M/s
   ================  ==============  ============  ============
   ``u_access/clk``  ``vmu_access``  port ``clk``  1700.5
   ``u_bank0/clk``   ``vmu_bank``    port ``clk``  1700.5
   ``u_bank1/clk``   ``vmu_bank``    port ``clk``  1700.5
   ``u_bank2/clk``   ``vmu_bank``    port ``clk``  1700.5
   ``u_bank3/clk``   ``vmu_bank``    port ``clk``  1700.5
   ================  ==============  ============  ============

.. table:: Clock tree

   ===================  =====  =====
   Cells                Count  mW
   ===================  =====  =====
   clock delay buffers  2      0.012
   clock tree buffers   459    1.619
   clock buffers        461    1.631
   clock gates          40     0.016
   ===================  =====  =====

Clock buffers are the buffers and inverters that the trace passes from the clock ports to the clock
pins of flops, gates and macros.

.. table:: Hold cells

   ===============  =====  ======
   Recognized as    Cells  mW
   ===============  =====  ======
   named ``hold*``  1,316  0.2671
   ===============  =====  ======

Cells: ``BUFx2`` 746, ``BUFx3`` 53, ``BUFx4`` 515, ``BUFx6f`` 2.

.. table:: Hold cells by the source of their path

   ================  =====  =============  ======
   Source            Cells  Through logic  mW
   ================  =====  =============  ======
   port axi_rdata    707    242            0.2484
   internal          463    262            0.0174
   port scan_in      86     0              0.0000
   port axi_rresp    12     4              0.0000
   port axi_bid      9      4              0.0002
   port axi_rid      9      3              0.0003
   port axi_bresp    7      3              0.0000
   port axi_arready  6      4              0.0000
   port axi_rlast    6      3              0.0006
   port axi_wready   4      3              0.0000
   port axi_awready  3      2              0.0000
   port axi_rvalid   3      3              0.0001
   port axi_bvalid   1      1              0.0000
   all               1,316  534            0.2671
   ================  =====  =============  ======

Each hold cell is traced back through buffers, inverters and other hold cells to an input port or to
a register or macro output (internal). Where a logic cell comes first, the ports in its input cone
decide the group, and a cone with registers alone counts as internal.

Clock report
------------

The project's clock report on the release build at SS gave these lines
(``$P/clock/LEVEL/SS/clock.rpt``)::

    vmu_bank SS  registers    7559    265.6    253.3    278.6
    vmu_bank SS  hold_buffers 881 clock_buffers 626 utilization_pct 60.6 setup_ps 46.6 hold_ps 27.7
    vmu_access SS  registers    9478    263.3    248.6    282.6
    vmu_access SS  hold_buffers 5137 clock_buffers 1029 utilization_pct 78.8 setup_ps 1.5 hold_ps 37.8
    ormer_vmu SS  registers    5279    413.1    391.4    429.4
    ormer_vmu SS  hold_buffers 1316 clock_buffers 461 utilization_pct 73.4 setup_ps 60.8 hold_ps 42.6

Its clock buffer counts equal the traced ones. Its register count for the bank
is 7,559, six more than the 7,553 flops of the netlist, because the timer gives
the fakeram cells ``is_macro`` 0 and the report counts the six SRAMs as plain
registers as well as in their own group. This moves the bank's mean by far
less than 0.1 ps. The top's registers are those of ``clk`` alone, without the
55 flops of ``apb_clk``.

How it was made
---------------

The power check ran alone on each level in a clean clone of 5b721f3 (``$R``)
with its layouts built, as ``signoff run signoff/LEVEL.toml --only power --out
$P/LEVEL``, with ``$P`` a folder outside the clone. Its total equals the
release sign-off's at every level.

The level sections above were generated by ``scripts/power_record.py``::

    S="the sign-off command's power check on the layouts of release 1.2 (5b721f3)"
    for level in vmu_bank vmu_access ormer_vmu; do
      python3 scripts/power_record.py $P/$level $R/build/$level/final.v \
        --limits $R/signoff/$level.limits.toml \
        --source "$S" --out power-$level.rst
    done

The clock report ran with the release clone's ``scripts/clock_report.tcl``,
where ``TIMING_TOOL`` is the timing shell that ``scripts/signoff.mk`` names::

    for level in vmu_bank vmu_access ormer_vmu; do
      out=$P/clock/$level/SS; mkdir -p $out
      views=""
      test $level = ormer_vmu && views="$R/build/vmu_bank/vmu_bank $R/build/vmu_access/vmu_access"
      env PLATFORM_DIR=$FLOW_HOME/platforms/asap7 SIGNOFF_MODE=func CLOCK_CORNER=SS \
        CLOCK_LEVEL=$level CLOCK_OUT=$out CLOCK_DB=$R/build/$level/final.odb \
        CLOCK_SPEF=$R/build/$level/final.spef CLOCK_SDC=$R/constraints/$level.sdc \
        CLOCK_BLOCK_VIEWS="$views" \
        $TIMING_TOOL $R/scripts/clock_report.tcl < /dev/null > $out/clock.log 2>&1
    done
