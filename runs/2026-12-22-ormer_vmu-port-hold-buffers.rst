Top inputs into the access partition
====================================

Run top-2 rebuilt every level from cbc29ca and took the top through the
per-corner timing ECO. The top missed setup at SS on ten paths, each from a
lane or vector command input port to a register inside ``vmu_access``:

::

  470.0 1007.5 v input external delay
   17.1 1029.0 v input9890/Y (BUFx6f_ASAP7_75t_SL)
   15.4 1044.4 v hold28308/Y (BUFx6f_ASAP7_75t_SL)
   15.0 1059.3 v hold28822/Y (BUFx6f_ASAP7_75t_SL)
        1059.5 v u_access/lane1_vsd_valid (vmu_access)
 -346.6 1045.5   library setup time
         -14.0   slack (VIOLATED)

Before the ECO these inputs missed hold at FF by 5.8 ps. The ECO's hold step
fixed that with a 10 ps margin, which took two buffers on each port net. The
setup step that followed keeps every buffer, so that the fast corner's hold
repair stays, and the 30 ps that the two buffers add at SS turned +16 ps into
-14 ps.

The hold window belongs inside the partition. There, a hold buffer goes in
front of the register on the short path only, and the long path from the
same port keeps its setup. The access constraints now give the lane and
vector command inputs a minimum input delay of -25 ps (b2e1859), which covers
the 5.8 ps seen at the top, the top's own 10 ps margin and the 4 to 6 ps by
which hold inside a block reads worse in flat timing.

Run access-2 rebuilt ``vmu_access`` with that constraint:

========== =========== =========== ============ ============
Run        Setup SS ps Hold FF ps  Hold SS ps   Utilization
========== =========== =========== ============ ============
access-1   +29.2       +12.3       +24.1        81.6%
access-2   +42.1       +11.4       +27.3        83.7%
========== =========== =========== ============ ============

The top has not been rebuilt on the access-2 views, so whether its port nets
now stay free of hold buffers was not checked, and its -14.0 ps stands in
the sign-off pending list.
