=============================================
Run 25: the ECO stage on release 1.0
=============================================

1 Run
=====

Run 25 ran the committed ECO stage (``flow/eco.tcl``, shift session then
functional session) on run 22's routed database, then the finish stage
from its result, outside ``make``, with 8 threads, and the sign-off
command's slack, clocks, electrical and antenna checks on that final
database in a checkout of commit 05d61bc (whose pending list still held run
18's rows, so its verdict words are not comparable).

.. code-block:: text

   shift: 7050 functional and macro data pins left out of the hold repair
   [INFO RSZ-0032] Inserted 15 hold buffers.
   clock nets split: 16
   [INFO RSZ-0038] Inserted 86 buffers in 89 nets.
   nets that lose their wires: 298
   [INFO DRT-0199]   Number of violations = 138.     (iteration 8)
   [INFO ANT-0002] Found 12 net violations.

2 Results
=========

The table compares the sign-off figures with run 22's.

==============================  ==========================  ==========================
Figure                          Run 22                      Run 25, after the ECO
==============================  ==========================  ==========================
Setup, func, slow               -1.56 ns (25 endpoints)     -1.42 ns (40 endpoints)
Hold, func, slow / typ / fast   -0.53 / -0.49 / -0.43 ns    pass / -0.03 / -0.09 ns
Hold, shift, slow               -2.72 ns (72 endpoints)     -2.28 ns (24 endpoints)
Port skew, func, link           pass                        0.53 ns at slow (0.5 ns)
Port skew, shift, slow          2.32 ns                     1.51 ns
Clock-pin slew, typical         379 ps (40 pins)            383 ps (38 pins)
Slew / cap / fanout, slow       93 / 52 / 14 pins           64 / 52 / 0 pins
Antenna nets                    1                           11
Router violations               298                         138
==============================  ==========================  ==========================

The ECO splits every clock net over the fanout limit, the link tree's
included, and one transmit register then came 0.53 ns ahead of the link
port registers' mean; it repairs no antenna, and 11 of the nets it routed
again break the ratio. Both are to be fixed before the stage joins ``make
signoff``: the link tree's nets left out of the split, and the route
stage's local diode pass run after the ECO's detailed route.

3 Not checked
=============

Routing, DRC, LVS, IR and the project's own checks did not run on this
database.
