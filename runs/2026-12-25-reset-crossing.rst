Reset entry, APB crossing and hand-off constraints
==================================================

Three faults in the RTL of the top and the access partition, and one in the
script that resolves the hand-off constraints, were mended together and the
changed levels were laid out once. This record gives the cause of each, the
test that shows it, and the layout and sign-off runs that followed (bank-12,
access-14 and top-12).

Faults and fixes
----------------

Reset entry. The access partition registered the top's copy of the reset
once more for each block, so its port registers took the reset at the fifth
``clk`` edge after the pin fell (edge 1 being the first that samples it low),
one edge after the top. A lane request or vector command offered at edge 5
was accepted and lost, and ``laneN_rsp_valid``, ``laneN_vsd_ready`` and
``vcmd_idle`` still showed their values from before the reset. The block
copies are gone, so the access partition takes the reset at edge 4 with the
top. The banks keep their own register and take it at edge 5. They have no
ports at the pins, and their count stays in the 71-cycle initialization.

Power-up with the APB side undefined. The APB side's request and payload are
defined only once its own reset has acted, which can come after the ``clk``
side has left reset. From a power-up state with the request high and a write
of FLUSH as payload, the ``clk`` side performed the write, FLUSH_BUSY rose
before INIT_DONE, and the lane ports opened at edge 462 in place of 71. The
``clk`` side now takes in ``apb_rst_n`` through a two-stage synchronizer and
one more register, and serves no request while it reads low.

Read data across ``rst_n``. ``rst_n`` cleared the acknowledge, so a request
still high after the reset was served again and its read data reloaded while
the APB side, which had already caught the old acknowledge, could be
capturing it. The acknowledge now has no ``rst_n`` reset and falls only with
the request. An access acknowledged before the reset completes with that
result, one that was not yet acknowledged is served after it, and each is
performed once.

Hand-off constraints. The resolved constraints were written from the flow's
database with no parasitics and the SS libraries, one file for every corner,
so their reference register was chosen on arrivals without wires. They are
now resolved per mode and corner from the sign-off run's database and
parasitics (``LEVEL_MODE_CORNER.sdc``).

On the layouts of edaca25 the old script took ``spare_65_flop`` as the
top's ``clk`` reference, 13.4 ps later at FF than sign-off's
``spare_164_flop``, and the hand-off try read +5.7 ps of hold at FF against
sign-off's +16.0 ps. The new files name sign-off's register for every port
in all 18 files of the three levels, and the try reads +93.3 / +15.7 ps
(func, SS setup / FF hold) against +93.4 / +16.0 ps. The place-and-route tool's
timer counts six more registers on the bank's ``clk`` and picks another near tie, so
openroad writes these files.

Tests
-----

Each test fails on the RTL before the change (91f39ca) and passes after it.

========================== ============= ===========================================================
Test                       Where         Failure before the change
========================== ============= ===========================================================
``reset_entry_phases``     ``reset`` run all 12 phases: ``edge 5 after rst_n fell: lane0_req_ready=1
                                         (request taken and lost) ... vcmd_ready=1 (command taken
                                         and lost) vcmd_idle=0``
``clk_first``              four-state    ``the clk side performed an access that no APB master made
                                         (serving=x ...) at edge 5``
``power_up_flush``         four-state    ``the clk side performed an access that no APB master made
                                         (serving=1, write=1, address 0x004)``, ``FLUSH_BUSY=1 at edge
                                         6``, ports not ready at edge 71
``read_across_reset``      four-state    30 of 51 pulses: ``read result changed from 00000001 to
                                         00000000 ... after the acknowledge synchronizer took the
                                         acknowledge ... and before the capture``
========================== ============= ===========================================================

The quiet-port check of every bench run now starts at edge 5 in place of 6,
and every run on the old RTL fails it. After the change all twelve bench
runs and the four four-state runs pass, and ``init_cycles`` stays at 71.

Layout
------

The bank's RTL did not change, and its rebuilt GDS has the digest of
release 1.3 (``1e17f59e...``). The access partition lost its 16 reset
copies and 796 synthesized cells with them (27,813 to 27,017), and its
starting utilization fell from 58.7% to 58.0%. The top gained the three
flip-flops of the ``apb_rst_n`` synchronizer.

The first top layout (timing ECO hold margin 10 ps) passed the top's own
sign-off timing, but flat timing missed hold at FF on two ``axi_rdata`` ends
of the top's R station by 3.1 ps::

    func   FF     325.1       0.0      0     -3.1      -5.1      2  ...  FAIL
    func   FF  worst hold      -3.1 ps  axi_rdata[8] -> u_memory_read.u_r_station.out_data[8]$_DFF_P_/D

Flat timing counts the top's input delays from the register at the mean of
every register of the block, which stood at 286.6 ps, 9.4 ps before the
top's own reference at 296.0 ps under the sign-off extraction; the R
station's registers sit behind their clock gate at 335.6 ps. The top's
timing ECO now keeps 20 ps of hold margin, which cost 89 hold buffers
(2 before).

Before and after
----------------

Sign-off figures of runs access-13 and top-11 (b8cb5ff) against access-14
and top-12 (edaca25), from runs/signoff.csv. The bank's figures are those of
bank-11 in both, since its layout did not change. Flat timing, port budgets
and port skew are ``make flat-timing``, ``make port-budget`` and ``make
port-skew`` on the same runs (runs/2026-12-25-signoff-main-excerpt.txt).

============================== ========== ========== ========= =========
Figure                         access-13  access-14  top-11    top-12
============================== ========== ========== ========= =========
sign-off                       PASS       PASS       PASS      PASS
setup WNS, SS, ps              +38.1      +32.4      +102.9    +93.4
hold WNS, FF, ps               +8.8       +8.2       +7.5      +16.0
power (TT, workload), mW       5.92       5.84       86.53     86.49
synthesized cells              27,813     27,019     18,155    18,166
cell area, um2                 6,124.1    6,075.2    4,152.8   4,043.8
wire length, um                308,013    308,121    657,739   645,209
flat timing func SS setup, ps                        +69.8     +69.8
flat timing func FF hold, ps                         +6.5      +5.4
port budget groups, problems                         54, 0     54, 0
============================== ========== ========== ========= =========

The top's worst setup path is now a lane input through the access
partition's timing view (``lane3_vsd_valid``, +93.4 ps), whose arcs moved
with the new access layout. Its flat setup is unchanged, because the bank's
tag path sets it. Scan shift, port skew, the floorplan, scan, Vt and spare
checks pass on these runs.

What went wrong on the way
--------------------------

The first whole sign-off of top-12 (at edaca25, with the same layout)
failed its ``levels`` check, ``vmu_access: no run of its own has judged this
GDS``, and counted the access partition at the top with its Liberty power
alone (80.65 mW). The access partition's run had been started over while
the top's run was already under way. ``signoff run --only levels`` passed
once the access run had ended, and the top was signed off again from the
start; top-12 is that second run.

Not checked
-----------

The change was not run at 1 GHz; the 1 GHz record stays that of the
layouts of b8cb5ff. The gate-level simulations of sign-off run the bench
without delays, so the read-data capture window is tested only in the
four-state RTL check, with its probes on the register file and the APB
port.
