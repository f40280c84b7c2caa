First metal-only change (release 1.2.1)
=======================================

Release 1.2.1 sets the metal revision of the ID register to 1, so that the
register reads 32'h564D_0101, in metal alone on the base of release 1.2. The
RTL and bench change is the patch ``eco/metal1/rtl.patch``, which gives the
registers' read data a ``METAL_REVISION`` of 8'h01 and the bench the new
expected value. The change in the layout is the list
``eco/metal1/changes.eco``, made by stage ``9_metal_eco`` on the routed base
of the top (*Ormer-VMU implementation plan*, section Spare cells and
metal-only ECO). Run eco-1 signs it off with ``signoff/ormer_vmu_metal1.toml``.

The change
----------

Bit 0 of the ID was a constant 0, so the read data register's bit 0 needs
one more term, ``serving & select_id & ~write``, ORed in front of its D pin.
The register holds its value through the old D term while ``serving`` is
low, so the OR is enough. ``select_id`` exists in the routed base as the
output of ``_28466_`` (an ``AND5x1``), and a SAT query of an open synthesis
tool on the base netlist, with the registers as free inputs, showed that net
equal to ``address == 0``: it is never 1 with an address bit set, and always
1 with every bit clear. A first attempt on an earlier base used another net
that a random simulation had matched. Equivalence failed on
``u_registers.access_read_data[0]``, and the SAT query then showed that net
to ignore address bits 3 to 6.

The stage took four spares, each the free one of its function nearest to
the pins that it joins:

=============== ======== ================== ======================
Net             Function Spare              Distance to its pins
=============== ======== ================== ======================
id_select_n     NAND2    ``spare_62_nand1`` 15.1 um
id_term         NOR2     ``spare_62_nor1``  9.2 um
data0_low       NOR2     ``spare_63_nor1``  6.3 um
data0           INV      ``spare_64_inv0``  6.8 um
=============== ======== ================== ======================

Because each gate takes the spare nearest to its own pins, the chain runs
through three groups about 20 um apart. A choice of one group for the whole
change would have kept the wires shorter; the slack left is ample, so it
was not tried.

Sign-off of the change
----------------------

Run eco-1 gives SIGNOFF PASS with the frozen check keeping the base layers,
pins, outline and ports of the base's routed DEF and the layers V7, M8, V8
and M9:

::

  PASS  frozen       8 of 8 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  goals        9 of 9 items passed
  SIGNOFF PASS ormer_vmu_metal1: 30 passed; not applicable: antenna, rebuilt, faults, record

========================= ======
Frozen figure             Value
========================= ======
cells added               0
cells removed             0
cells resized             0
cells moved               0
nets rerouted             12
========================= ======

The change touched twelve nets: eight of the base (four cut from their tie
cells, four that gained or lost a pin) and four new ones. The check gives a
count and no list, so whether the router also moved neighbouring nets, as it
did on a trial of an earlier base (three of eleven), was not read.

Touched paths
-------------

Slack in ps through the pins that the change joins, on the base and the
changed top, each corner in a session of its own (``touched_paths.txt`` of
the change's build):

================================================ ====== ====== ====== ====== ====== ====== ====== ======
Pin                                              SS setup      SS hold       FF setup      FF hold
------------------------------------------------ ------------- ------------- ------------- -------------
\                                                base   change base   change base   change base   change
================================================ ====== ====== ====== ====== ====== ====== ====== ======
``u_registers.access_read_data[0]$_DFFE_PP_/D``  274.5  121.1  128.2  241.7  711.3  643.6  54.3   106.3
``_28466_/Y`` (``select_id``)                    265.7  227.7  238.4  274.8  716.8  701.5  107.8  122.2
``_28400_/Y`` (old D term)                       274.5  121.1  128.2  246.8  711.3  643.6  54.3   110.3
``u_registers.serving$_SDFF_PP0_/QN``            263.1  239.0  85.6   105.1  698.2  687.5  32.1   41.4
``u_registers.write$_DFFE_PP_/QN``               236.6  187.9  79.5   109.0  681.7  666.7  38.1   51.1
================================================ ====== ====== ====== ====== ====== ====== ====== ======

The change costs the read data register 153 ps of its 274 ps of setup at
SS; the worst path of the top is elsewhere and stays at +55.8 ps.

Project scripts on the change
-----------------------------

Flat timing with the changed top gives +67.0 ps of setup at SS and +11.1 ps
of hold at FF in ``func`` (base +68.1 and +11.1 ps). The port budget step
passes with 54 groups and no problem, the scan shift passes through every
chain, and the spare check finds three groups in use and every group still
serving, with a reach of 19.4 um. The partitions' GDS are those of the base,
and the base's GDS equal the digests recorded at release 1.2
(``eco/metal1/base.sha256``). The hand-off views of the changed top time
from the hand-off folder alone at +60.9 ps of setup (SS) and +16.0 ps of
hold (FF) in ``func``, reading 32 files from the kit.

What was not run: no spare flop has been used, and no change on a partition
has been made.
