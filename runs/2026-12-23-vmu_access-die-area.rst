Access partition within its die-area goal
=========================================

Runs access-6 (a2cfcf2, layouts of fc1a4a1), access-7 (2cbd502) and
access-8 (70df11b).

The specification limits the access partition's die to 8,170 um2 and asks
for 58% starting utilization. With 4,661 um2 of synthesized cells, 58% needs
8,036 um2 of core. Run access-6 had margins of two rows (0.54 um) on every
side, which made the die 38.556 x 215.46 um (8,307 um2), and the goal stood
open. A die of 8,170 um2 with those margins holds at most 7,895 um2 of core,
59.04%. The margins are the only part of the die that the utilization does
not count, and on a die 5.6 times as tall as wide the long sides hold most of
them. The west and east margins are now four sites (0.216 um), so the same
694-site core fits in a die of 37.908 x 215.46 um (8,168 um2). The top's
0.54 um halo around the partition keeps every top cell at its old distance,
and the pins on those edges are on M4, which the rows do not use. The
crossbar column took the 0.65 um.

The placement that followed was not the old one shifted, and the route left
hold at FF at 0.2 ps in the flow's extraction (6.6 ps before), on the vector
command inputs into registers clocked 30 ps after the mean. The access
partition now takes the timing ECO on its routed database, as the top does.
Its hold step added 721 hold cells and its setup step took setup back from
-59.0 to +10.2 ps.

Run access-7 failed its electrical check::

    FAIL  electrical   11 of 13 items passed, 184 s
        fail slew/func/SS: 15 pins over; worst _32738_/B2 0.45 ns (at most 0.32), hold5230/A 0.45 ns (at most 0.32)

The hold step had left a delay cell (``rebuffer1963``, HB1xp67) near the west
edge driving a net that ends 77 um north. The ECO had no design-rule repair
after its timing repair, and now has one after each step. The flow's limit
report then lists no pin, and run access-8 passes.

==================== =============== ===============
Figure               access-6        access-8
==================== =============== ===============
Die                  38.556 x 215.46 37.908 x 215.46
Die area, um2        8,307 (open)    8,168
Core area, um2       8,034           8,034
Starting utilization 58.0%           58.0%
Cell area, um2       6,147 (76.5%)   6,213 (77.3%)
Hold cells           3,495           4,142
Setup WNS, SS        +31.9 ps        +18.2 ps
Hold WNS, FF         +8.0 ps         +6.3 ps
Power, TT            6.0 mW          6.0 mW
Verdict              SIGNOFF OPEN    SIGNOFF PASS
==================== =============== ===============

The setup slack fell by 13.7 ps. The worst setup path at sign-off is a lane
input (``lane2_vsd_valid`` into ``g_lane[2].u_store.owed[5]``) and the worst
hold path a vector command input (``vcmd_len[4]`` into
``u_command_queue.entry_length[12]``), both inputs that take hold cells. The hold cells are a fifth more than
before, and the flow's own figures rest on one placement each, so part of
the change may be the placement and not the outline.
