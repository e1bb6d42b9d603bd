==================================================
Run 08: placement with a 150 um frame-store gap
==================================================

1 Cause
=======

Global routing of run 14 left its overflow over the frame-store macros,
because the 60 um gap between the stack's columns was the only upright path
through it (see ``14_global_route.rst``).

2 Fix
=====

The gap is 150 um, so the stack is 1,719 um wide. At 140 um the power grid
stopped on a sliver of rows between the top row and the color map:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2079.3600, 2369.8400) - (2080.3200, 2506.3600) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

At 150 um the two macros' halos meet and no rows remain between them.

3 Figures
=========

The placed figures below are read with ideal clocks (``make place``).

=====================  ===============  ===============
Figure                 Run 07           Run 08
=====================  ===============  ===============
Frame-store gap        60 um            150 um
Setup WNS (slow)       -0.447 ns        -0.502 ns
Setup WNS core_clk     -0.135 ns        +0.102 ns
Setup WNS tx_clk       -0.447 ns        -0.502 ns
TNS (slow)             -2.15 ns         -1.80 ns
Hold WNS (fast)        -0.243 ns        -0.256 ns
=====================  ===============  ===============

4 Trial that was dropped (run 09)
=================================

A trial also closed the channels under the two upper macro rows to cells, so
that their read and BIST capture registers would sit below the stack and the
read data would cross the rows below once. The tie cells and timing buffers
that come after global placement still stood at the macro pins in the closed
channels, and detailed placement failed on 771 of them (``DPL-0036``), up to
1,200 um from a free row. With those cells moved below the stack first, the
placement was legal, but the buffer trees of the macro inputs were torn
apart: the BIST pattern net to the top row's ``A_BIST_DIN`` pins reached it
through twelve ``sg13g2_buf_1`` of 1.2 ns each, and setup missed by 9.92 ns
(TNS -445 ns). A closed channel leaves the inputs of the macros above it
without room for buffers, so the channels stay open.
