Bank, first sign-off runs
=========================

The bank went from placement to GDS in under a minute with the new stages,
and the flow's own extracted timing closed with 112 ps of setup and 8 ps of
hold. The first whole sign-off run failed on two layout faults.

Cause
-----

The ``scan_en`` tree named each buffer and the net that it drives alike
(``scan_enable_buffer_0_17``). Verilog allows no wire and instance of one
name, so the final netlist could not be read back::

  ERROR rtl  run: yosys exited with 1: final.v:117792: ERROR: Cannot add cell
  `\scan_enable_buffer_0_17' because a signal with the same name was already created

Every check that reads the netlist stopped there (rtl, structure, crossings,
equiv, power, ir, the netlist runs of gatesim), and the SPEF reader could not
place the 25 nets of that tree.

The clock check found 27 register clock pins over the 60 ps limit at the
typical corner::

  fail slew/func/TT: 83.371 ps (at most 60), u_mshr.order[6]$_DFFE_PP_/CLK; 27 of 7508 pins over

These were the flops on the six leaves that the SRAM clock pins had been
hung on. A ``fakeram_256x128`` clock pin loads 25 fF, more than the 22 flops
of a leaf together, and the leaf's ``BUFx4`` could not drive both.

Fix
---

The nets of the ``scan_en`` tree are now named ``..._out``. Each SRAM clock pin gets a
``BUFx12f`` of its own at the pin, fed from the net above the nearest leaf,
so the macro is still clocked with the leaf's flops. We also found that two
of the nearest leaves hung behind clock gates, which would have stopped the
data macro with the gate, so only leaves that reach the clock port through
buffers alone are used now.

=============================== ========== ==========
Figure                          Run 1      Run 2
=============================== ========== ==========
netlist read back               no         yes
nets without parasitics         25         0
clock pins over 60 ps (TT)      27         0
setup slack, ns                 0.117      0.057
hold slack, ns                  0.008      0.009
=============================== ========== ==========

Run 2 failed drc and lvs on a GDS that was older than the database, because
only the final stage had been rerun before it. The GDS is now always made
together with the final database before a sign-off run. The testbench runs
on the netlists (gatesim), the mutants and the unread AXI response inputs
failed in both runs and are not caused by the layout (see the last bank
record).
