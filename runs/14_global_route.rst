=============================================
Run 14: global route on the run 13 clock tree
=============================================

1 Cause
=======

Run 12 left overflow that was never located. The routing stage now routes
with ``-allow_congestion`` and writes the congestion report, and a
two-iteration global route of the run 13 database was read from it.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          367664         84101           22.87%             1 /  3 / 1278
   Metal3          657534        134722           20.49%             6 /  1 / 742
   Metal4          891036         92855           10.42%             1 /  4 / 18503
   Metal5         1125510         71421            6.35%             7 /  1 / 320
   Total          3041744        383099           12.59%            15 /  9 / 20843

Usage was low everywhere, so the overflow was local. Of the 10,676 entries
of the report, those with a capacity of zero carried 12,708 of the 13,684
units of overflow, all of them vertical, and every one lay over a
frame-store macro, spread evenly over its height. They came from 508 nets,
387 of them in ``u_frame_store``: the read data of the two upper macro rows
on its way to the read mux below the stack. The macros block Metal2 and
Metal4, and the only vertical path through the stack was the 60 um gap
between its columns (about 150 tracks after the layer adjustments).

The main 10-iteration run then took the double-width rule off the trunk
nets one at a time, as in run 12, and was stopped.

2 Fix
=====

The gap between the frame-store columns is 150 um (about 350 tracks), so the
stack is 1,719 um wide and its top row's halo meets the color map's. At
140 um the power grid stopped on a 1 um sliver of rows between them
(PDN-0179). A trial that kept the full Metal2 and Metal4 capacity in the gaps
by region adjustment gave the router a bogus 9.5 million Metal2 resources and
no fewer overflows, so it was dropped. The run on the wider gap is run 15.
