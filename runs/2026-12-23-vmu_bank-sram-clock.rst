Bank, SRAM clock buffers on one net
===================================

Flat timing of the signed-off layouts (run 2 of the flat timing record) put
the bank's register arrivals between 510.8 and 572.0 ps at SS, although the
tree had been asked for 20 ps of skew, and the bank's port registers lay
49.9 ps from the mean against the 58.8 ps bar. Alone, the bank of bank-5
showed the same spread from 233.1 to 294.2 ps, with a group of plain
registers near the pins about 50 ps after the rest.

Cause
-----

Tracing the clock of the latest registers back to the port found a
``BUFx4`` leaf driver at 270 ps whose input net had nine loads: four tree
buffers and five of the six ``BUFx12f`` buffers that stage 5 adds for the
SRAM clock pins::

  clkbuf_leaf_31_clk  BUFx4_L   out 270.2/315.8  loads 21 SDFHx1
  clkbuf_5_2__f_clk   BUFx4_L   out 207.4/240.2  loads 2 BUFx8, 2 BUFx4, 5 BUFx12f
  clkbuf_4_2_0_clk    BUFx4_L   out 151.8/174.8

Stage 5 takes the SRAM clock pins off the clock before the tree and then
hangs each on the net that feeds the leaf whose flops lie nearest on
average, with its buffer placed at the macro. Five macros chose leaves under
one net, so that net carried five buffer inputs and the wires out to five
macros, and every leaf below it was late.

Fix
---

Each SRAM clock buffer now stands beside the leaf buffer nearest to the
macro's clock pin and takes its input from the same net, and no net feeds
more than one SRAM buffer. The long wire is then on the buffer's output,
where a ``BUFx12f`` drives it, and the feeding net keeps one short extra
load.

The outline change came in the same commit, so a control run with the new
outline and the old hook separates the two (``make clock-report`` and
``make port-skew`` on the flow's results, func mode):

============================ ============= ================ =============
Figure at SS                 bank-5 layout New outline, old New outline,
                             (96a9c93)     hook (control)   fix (a7a6be3)
============================ ============= ================ =============
register arrivals, ps        233.1 - 294.2 242.1 - 275.0    243.8 - 261.6
SRAM clock arrivals, ps      240.6 - 282.5 248.4 - 262.7    247.8 - 256.7
port registers from mean, ps 49.9          22.9             9.4
hold buffers                 1,276         914              895
utilization after routing    63.7%         60.5%            60.6%
setup, ps (flow, SS)         20.5          60.3             58.7
hold, ps (flow, FF)          11.3          11.7             11.2
============================ ============= ================ =============

The wider outline alone took the spread from 61 to 33 ps, because the
macros found leaves under two nets instead of one. The fix takes it to
18 ps and the port registers to 9.4 ps from the mean at SS (6.6 ps at FF),
for 1.6 ps less setup slack in the flow's own timing, which is within the
run-to-run change of the tree. The change is kept.

The bank was also tried with the kit's delay cells free for hold repair, as
the access partition now is. It took 1,046 hold cells in place of 895 for
the same area, and its setup fell to 52.4 ps, so the bank keeps buffers.
