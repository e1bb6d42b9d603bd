===================================================
Run 07: placement with one BIST capture gate a macro
===================================================

1 Cause
=======

Run 10 found the latest core flops of the clock tree under the single clock
gate of the six frame-store macros' BIST capture registers, eight tree
levels below the gate.

2 Fix
=====

``cfp_mbist_group`` now has a clock gate for each macro, so each gated tree
covers the 64 (frame store) or 32 (line buffer, color map) capture flops of
one macro. The bench passes all eight runs on the change. The flow ran from
synthesis to detailed placement on the floorplan of run 06.

3 Figures
=========

The placed figures below are read with ideal clocks (``make place``).

=====================  ===============  ===============
Figure                 Run 06           Run 07
=====================  ===============  ===============
Setup WNS (slow)       -0.485 ns        -0.447 ns
Setup WNS core_clk     +0.330 ns        -0.135 ns
Setup WNS tx_clk       -0.485 ns        -0.447 ns
TNS (slow)             -2.00 ns         -2.15 ns
Hold WNS (fast)        -0.254 ns        -0.243 ns
Design area            2.47 mm2         2.47 mm2
=====================  ===============  ===============

The clock tree and global route of this placement are runs 13 and 14.
