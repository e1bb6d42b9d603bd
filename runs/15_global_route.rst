===============================================
Run 15: clock tree and global route of run 08
===============================================

1 Clock tree
============

The clock-tree stage of run 13 ran on the run 08 placement. Figures are
read in the stage's two-corner session with placement-estimated wires, and
are estimates.

.. code-block:: text

   tap 0: own flops 2.253 ns, gated flops 2.811 ns, 5 delay buffers
   tap 1: own flops 2.379 ns, gated flops 3.063 ns, 6 delay buffers
   tap 2: own flops 2.179 ns, gated flops 2.610 ns, 4 delay buffers
   tap 3: own flops 2.563 ns, gated flops 2.822 ns, 2 delay buffers

The slow-corner setup slack was +0.05 ns on core_clk and +0.07 ns on the
transmit outputs; the only miss was the SPI scan path (-0.68 ns). Hold repair
added 779 buffers, and the design area was 2.58 mm2.

2 Global route
==============

A two-iteration global route of this database still overflowed over the
stack, although the wider gap itself had room left:

.. code-block:: text

   Metal4          892839         89334           10.01%             1 /  3 / 10950
   Total          3042337        384578           12.64%            16 /  6 / 13327

Of the 344 nets that crossed the macros, 276 were in ``u_frame_store``. In
the gap (x 1,144 to 1,294 um above the stack's lowest row) the report listed
a single unit of vertical overflow. The nets crossing the macros have pins
that line up across the macro rows, such as the write data and address that
each column's three macros share, and FastRoute kept them across the macros
rather than detour 400 um to the gap. The stage's 30-iteration route did not
converge either, and began taking the double-width rule off the trunk nets
again, as in runs 12 and 14.

Three trials followed on this database.

============================================  ================  ==============================
Trial                                         Overflow          Result
============================================  ================  ==============================
FastRoute, 2 iterations                       13,327            344 nets across macros
FastRoute, Metal2 0.40 and Metal4 0.05        not finished      stopped after 8 iterations
CUGR (``global_route -use_cugr``)             1,498             97 nets across macros, 8 s
============================================  ================  ==============================

Over each frame-store macro Metal4 is open, between the macro's own supply
columns and obstructions, over 251 of its 784 um, but the global router
counts a gcell closed when any such shape crosses it. Of the 106 CUGR guide
boxes across the macros, 29 hold no open Metal4 track and 77 hold one to six.

3 Decision
==========

The routing stage uses CUGR, reads its overflow from the log, and starts
detailed routing with up to 2,000 units of overflow. The 29 guide boxes
without an open track are expected to give detailed-routing violations or
detours on those nets. The run follows in run 16.
