=============================================
Run 24: clock-tree trials after the release
=============================================

1 Purpose
=========

Run 22's clock-tree check read a skew of 1.37 ns at slow with extracted
parasitics, where the tree stage, levelling with placement parasitics, had
read its register arrivals within 0.55 ns. The trials below rebuilt the
tree stage on run 22's placed database, outside ``make``, with 8 threads,
and read the core clock's register arrivals at slow after a CUGR global
route with global-route parasitics (both corners loaded), which follow the
routed wires closer than placement parasitics. They are estimates.

2 Results
=========

The table gives the arrivals of the core clock's registers by tree.

==============================================================  ==============  ==============
Tree stage                                                      Placement       Global route
==============================================================  ==============  ==============
Run 22 as built                                                 3.03-3.59 ns    2.57-3.60 ns
Spare clusters on buffers of their own                          3.06-3.59 ns    2.53-4.21 ns
and levelling read with FastRoute global-route parasitics       n/a             2.53-4.00 ns
==============================================================  ==============  ==============

With global-route parasitics, run 22's quadrants are up to 0.7 ns apart
(north-east 2.57 to 3.03 ns, south-west 3.33 to 3.60 ns), which placement
parasitics do not show, so the levelling of commit 2ee6f49 balances
estimates that the routed trunk and branch wires do not follow. Levelling
with parasitics from a global route inside the tree stage needs the same
router as the route stage: CUGR stopped there with GRT-0076 (a leaf net
without guides after the spare clusters moved), and FastRoute's parasitics
levelled the quadrants to within 0.1 ns by its own reading but left a
spread of 1.46 ns by CUGR's. Neither change was committed.

3 Not checked
=============

No trial was routed in detail or extracted.
