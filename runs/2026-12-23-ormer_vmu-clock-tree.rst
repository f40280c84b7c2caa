Top, latency of the clock tree
==============================

At the signed-off top-4 layout the top's registers sat at a mean of 485.7 ps
at SS (464.0 to 504.5 ps), and the partitions, whose own trees take about
206 ps (bank) and 243 ps (access) in their views, were matched to them with
delay buffers at their clock pins. Half a nanosecond of clock that the two
ends of a crossing path do not share costs each such path its OCV.

What the tree should cost
-------------------------

The clock pin stands at x = 87.2 um on the south edge, below the crossbar
column, and the farthest top register (``u_memory_read.u_r_station``, in the
east column at 389.9, 130.1) is 433 um away. A trunk of ``BUFx16f`` stages,
built by hand for the attempt below, took 38 to 45 ps a stage at SS for 75 to
100 um::

  trunk_0  (87.2, 1.6)    out  30.4/37.1 ps
  trunk_1  (87.2, 99.9)   out  71.9/84.4
  trunk_2  (165.0, 108.0) out 112.4/130.5
  trunk_3  (240.0, 107.7) out 147.5/170.5
  trunk_4  (312.0, 108.0) out 182.3/210.3
  trunk_5  (390.3, 108.0) out 215.1/247.9

A register behind a clock gate needs four stages after the trunk: a buffer
to the gate, the ``ICGx1`` gate (54 ps into a ``BUFx16f``), a buffer behind it
and a leaf buffer, about 165 ps. The top's registers should therefore sit
near 375 ps. The plan's section on the clock tree gives the same figures.

Attempts
--------

Each attempt changed only the top and was judged by the latest register
latency that the tree builder reports (CTS-0901) and by the mean register
arrival after routing, at SS.

=================================== ============ ============== ==========
Tree                                Latest at    Mean after     Kept
                                    CTS, ps      routing, ps
=================================== ============ ============== ==========
stock, top-4 layout (96a9c93)       (not kept)   485.7          (before)
stock, new outline                  449.8        421.5          yes
stock, new outline, access with     470.2        463.0          yes
delay cells (a7a6be3)
clock pin in the channel            (not kept)   534.3          no
``BUFx8`` to ``BUFx24`` tree cells  490.6        (not routed)   no
buffers up to 100 um apart          519.1        (not routed)   no
trunk by hand, trees from 5 taps    457.4        (not routed)   no
``ICGx4`` gates in place of ICGx1   480.2        (not routed)   no
=================================== ============ ============== ==========

The first two rows of the new outline differ only in the access partition's
hold cells, which leave its view's latency within a few ps, so the stock
builder's result moves by about 40 ps from run to run. The attempts were
run against the partitions of one or the other, and none came below the
stock tree's range.

- Clock pin in the channel between the bank columns, so that the trunk
  climbs to the middle of the spine. The access partition's clock pin, at
  the west end, then lies 290 um from the clock pin, and with its own 243 ps
  on top the builder balanced every register to about 545 ps.
- Larger tree cells and a longer spacing between tree buffers, since the
  stock tree's stages cover only about 50 um each. The builder kept about as
  many levels and each got slower.
- The trunk above, with the top's registers taken by five taps on it by
  their x, the partitions' clock pins on the trunk itself, and the builder
  growing trees from the taps and behind every gate (``-clk_nets``). The
  taps were balanced with delay buffers to the latest, the east tap at
  457 ps. The trunk reached the east tap by 252 ps, but the builder grew six
  stages (205 ps) from the tap to the registers where the estimate has four.
- ``ICGx4`` gates in place of ``ICGx1``, to shorten the gated branches. The
  builder still put a buffer behind each gate.

Result
------

The top keeps the stock tree. In top-6 its registers sit at 470.2 ps (452.9
to 487.9 ps) at SS, 15 ps earlier than in top-4, mostly because the banks'
clocks no longer have late leaves (see the bank's SRAM clock record). Every
partition clock pin gets one delay buffer. The tree stays about 20% above
the estimate, and closing that gap needs leaf trees under the taps that the
builder does not make. This stays open.

The top was also built with the kit's delay cells free for hold repair: it
took 1,496 hold cells in place of 1,819, for the same utilization (73.2%
against 73.3%) and 2.9 ps less setup slack in the flow's timing, so the top
keeps buffers.
