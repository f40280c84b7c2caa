Access partition, hold cells on the inputs
==========================================

The access partition started at 58% and ended at 83.7% placed, and after
the outline change to 38.556 um it still held 6,895 hold buffers, 80% of
its core. The scan reorder had already taken the chains' share away, so the
rest was counted by the input port whose fan-out cone holds each buffer.

Cause
-----

================================= ===== ============ =============
Inputs                            Ports Hold buffers Hold cells
                                        before       after
================================= ===== ============ =============
lane request and store data       512   3,712        1,594
other lane inputs                 196   1,150        628
vector command                    41    258          140
returns (``ret*``, ``vret*``)     540   1,702        1,127
================================= ===== ============ =============

Most of them sit on the lane inputs, about seven on every data bit. The
constraints give those inputs a minimum delay of -25 ps from the mean
register arrival, so that the top needs no hold buffers on its port nets
(run top-2). With the 8 ps of hold uncertainty and the flow's 10 ps margin,
every lane bit must be about 45 ps plus the register's hold time slower
than the clock, at FF, where a ``BUFx2`` gives about 8 ps. The late clock of
flops behind clock gates adds little: at FF the gated registers arrive
between 146.5 and 169.9 ps against a mean of 159.6 ps, so the latest of them
asks for 10 ps more than the mean. The other inputs have a minimum of 0 and
took about three buffers a bit.

The delay is needed, so the cost lies in what gives it. The kit's delay
cells (``HB1xp67`` to ``HB4xp67``) give several times a buffer's delay in
about the same area, but the flow's list of barred cells (``*xp*``) also
barred them.

Fix
---

Hold repair at the global route stage may now use the delay cells at levels
whose settings free them, and no other step may. Only the access partition
frees them. Both runs below have the new outline (``make clock-report``):

=========================== ============= ============= =============
Figure                      access-4      new outline,  new outline,
                            (96a9c93)     buffers       delay cells
=========================== ============= ============= =============
hold cells                  6,337         6,895         3,491
utilization after routing   83.0%         79.9%         76.3%
setup, ps (flow, SS)        42.8          21.3          14.7
hold, ps (flow, FF)         7.5           9.8           9.6
register arrivals at SS, ps 259.0 - 288.5 264.7 - 293.2 262.3 - 293.2
=========================== ============= ============= =============

Half the hold cells went and the core has 3.6 points more room. The setup
figure moved with the wider outline, not with the delay cells: its worst
path leaves from ``src1_bank``, whose register is clocked about 22 ps after
the mean at SS, into the 80% output budget of the crossbar grant. That
register's lateness is the tree's, and the sign-off figure of the run is
in the table of runs.

The bank took more cells with the delay cells free and no less area, so it
keeps buffers (see the bank's SRAM clock record). The top was tried too;
see the top's clock record.
