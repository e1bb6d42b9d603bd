=============================================
Run 29: ECO trials on the routed database
=============================================

The trials below ran outside ``make``, on the routing stage's database of
run 26 (the same file that a clean run at commit f75e401 gives again), each
in a folder of its own with 6 to 8 threads. They decided the ECO and finish
changes that flow run 30 then ran in ``make signoff``. Trials t3, t4 and r1
ran while run 30 was under way or after it, and r1 started from run 30's
tree database. The sign-off
command's checks named below ran on each trial's final database. Slacks
quoted from the ECO's own sessions are two-corner readings and are
estimates of sign-off's.

1 Causes found in run 28
========================

Three causes were read from run 28's final database with the extracted
parasitics (slow corner unless stated).

Slew and load at the frame-store pins. Buffers of size 2 and 4 drive the
write-data and address pins of the lower frame-store macros from the
channel above the macros, while the pins are on the macros' lower edge.
The routed net crosses the macro:

.. code-block:: text

   Net u_core/u_persist/u_frame_store/g_macro[1].u_sram/net12290
    Wire capacitance: 0.176
    u_core/u_persist/u_frame_store/g_macro[1].u_sram/place12291/X output (sg13g2_buf_2) (1952, 1548)
    u_core/u_persist/u_frame_store/g_macro[1].u_sram/u_macro/A_DIN[52] input (1952, 1197)

The ECO's ``repair_design`` reported nothing left to repair on such nets
(RSZ-0034 to RSZ-0038, remaining 0), while the report that followed it
still listed them at up to 0.95 ns against the macros' 0.595 ns.

Clock-pin slew. The 24 pins over 150 ps at typical sit on 9 clock leaves.
Their buffers are all sg13g2_buf_16. Two leaf buffers of the persistence
stage clock stand 750 and 820 um from their four flops, and the other
leaves reach across a frame-store macro (0.27 to 0.34 pF of wire).

Link port skew. At slow the transmit registers arrive 2.61 ns and the
receive registers 3.31 ns after the link clock's pad. The tree stage
balanced the two ends at placement.

2 Trials
========

==========  ==========================================  ==============================================
Trial       Variant                                     Result
==========  ==========================================  ==============================================
t1          drivers sized on extracted slew; clock      sign-off on its final database: setup +0.005
            leaves regrouped by place; a second         ns and hold met in operation at every corner,
            functional round on the first round's       clock-pin slew met, 2 slew and 3 load pins
            wires; trunk nets routed again on the       over, 1 antenna net, parasitics whole; link
            routing stage's guides                      port skew 0.66 ns; own clock-tree check:
                                                        insertion 3.63 ns, skew 1.01 ns at slow
                                                        (committed as f503bd0)
t2          t1's first round, then a second round       the transmit registers' gap closed from 0.73
            that adds buffers ahead of the link         to 0.09 ns (slow) and from 0.32 to 0.08 ns
            clock's transmit tap and takes delay        (fast) with 8 buffers; setup -0.69 ns after
            buffers out ahead of late clock gates       the repair, on a scan lockup latch of the
                                                        transmit end into an SPI flop's scan data
                                                        pin; stopped before its route
t3          t2 without the transmit-tap buffers, on     2 delay buffers taken out; after its route
            t1's first round                            setup +0.03 ns and hold -0.03 ns; own
                                                        clock-tree check: insertion 3.54 ns, skew
                                                        0.92 ns at slow
t1p         t1's ECO result saved as final.odb          sign-off routing check: no Metal2 spacing
            without extraction                          and no minimum-area marker, no open, no
                                                        short; top_layer as before (section 4)
t4          t1 with far clock groups hung under new     see section 5
            buffers on their own leaf net, and t3's
            delay-buffer removal
r1          routing stage with Metal1 closed 0.1 um     see section 6
            round the macros
==========  ==========================================  ==============================================

Trial t1 read, in its ECO sessions:

.. code-block:: text

   first round   drivers sized up: 107; pins left over a limit: 4
                 clock nets regrouped for slew: 9
                 after the repair: setup +0.02, hold +0.05
                 after its route:  setup -0.09, hold -0.27
   second round  drivers sized up: 9
                 after the repair: setup +0.04, hold +0.05
                 after its route:  setup +0.01, hold +0.05
                 [INFO DRT-0199]   Number of violations = 0.
                 [INFO ANT-0002] Found 1 net violations.

The regrouping closed clock-pin slew but made the self-test read registers
of one read gate later by 0.18 ns at slow. Its copies of a leaf buffer
hang on the leaf's input net, which also feeds the gated read clock of
frame-store macro 3, and that net gained the wire to the far group. The
read gate has a delay buffer ahead of it from the tree stage, which t3
takes out.

3 Link balance
==============

Trial t2 showed that the gap between the two ends can be closed after
routing, but the transmit tap also clocks the scan lockup latch that joins
the link chain to the SPI chain. Delayed with the tap, the latch's path
into the SPI flop's scan data pin missed setup in operation by 0.69 ns,
which the repair cannot mend (the latch's output drives the pin directly).
The transmit-tap buffers were left out of the ECO.

4 Database saved after extraction
=================================

The finish stage saved final.odb after ``extract_parasitics``, which
removes the detailed router's patches from the database (127,580 in run
28). The DEF and the GDS were written before it and keep them. The
router's checker in sign-off therefore read the Metal2 notches and the
minimum-area via pads that the patches fill. Trial t1p saved t1's ECO
result as final.odb without extraction, and the sign-off routing check ran
on it:

.. code-block:: text

   fail pending/rules/Metal_Spacing/*: nothing fails under the pending row
        cfp_chip:routing:rules/Metal_Spacing/*: remove the row
   note: nothing fails under the pending row cfp_chip:routing:rules/Min_Area/*
        in signoff 1.6d: remove the row if its fault is mended
   FAIL  routing      5 of 7 items passed, 1716 s

The minimum-area row had stood as a fault of the sign-off command since
flow run 18. The markers were the project's own. The finish stage now
saves the database before extraction (commit 1c1afa1), and the row is gone.
The only routing item left is ``top_layer`` (the bond pads on TopMetal2).

5 Far clock groups under new buffers
====================================

Trial t4 replaced t1's copies on the parent net with new buffers on the
clock leaf itself, one for each group further than 150 um from the leaf
buffer, and kept t3's delay-buffer removal. The sign-off checks ran on its
final database with ``--only slack,clocks,electrical,antenna``, and the
project's clock-tree check with it:

==================================  ====================  ====================
Figure                              t1 (run 30's ECO)     t4
==================================  ====================  ====================
Setup, func, slow                   +0.005 ns             +0.040 ns
Hold, func                          met                   met
Hold, shift, slow                   -2.59 ns              -2.68 ns
Clock-pin slew, typical             met                   met
Insertion / skew, slow              3.63 / 1.01 ns        3.51 / 0.89 ns
Port skew, func, slow               0.66 ns               0.66 ns
Slew / cap pins over, slow          2 / 3                 4 / 4
Slew pins over, typical / fast      0 / 0                 2 / 2
Antenna nets                        1                     2
==================================  ====================  ====================

The far groups' new buffers add a stage to their sinks, so the gated read
clock of frame-store macro 2 became the latest (3.51 ns). t4 does not meet
the insertion limit and loses on the electrical and antenna checks, so the
ECO stage stays as in t1. The insertion limit needs the late read gates'
branches to be faster, which neither variant gives.

6 M1.e at the macros' lower edges
=================================

The M1.e rule alone ran on windows of run 28's GDS. Each marker is the
same pair of shapes: the signal net ``u_core/u_persist/u_frame_store/
net14793`` runs on Metal1 (0.16 um wide) 0.20 um below a 0.60 um Metal1
rail inside frame-store macro 2, for 259.6 um. M1.e asks 0.22 um next to a
line wider than 0.30 um. A second such pair, 0.20 um below macro 3 for
781.8 um, came from the ECO's route of run 28 and was not yet in a drc run.
The macro's LEF covers it with one Metal1 obstruction, and the technology
LEF has no ``USEMINSPACING OBS`` statement, so the router holds every
obstruction to the minimum spacing (0.18 um). With that setting turned off
on a copy, the router's own checker flagged the wire.

On a copy of run 28's ECO database, Metal1 was closed 0.1 um beyond every
macro, the three nets that broke the new obstruction lost their wires, and
the detailed router ran as in the ECO (44 minutes on two threads). It ended
with no violation, and the M1.e rule found no marker at either macro edge
on the rerouted Metal1. The fix belongs in the routing stage, where the
obstruction stands before the first detailed route.

Trial r1 ran the routing stage with the keep-out on run 30's tree
database, with 8 threads. It ended as run 30's routing stage did:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 251.      (first route, iteration 8)
   [INFO DRT-0199]   Number of violations = 484.      (after the diode pass)
   [INFO ANT-0002] Found 4 net violations.            (run 30: 3)

The M1.e rule on the routing stage's Metal1 (from its DEF) and the macros'
own Metal1 found no marker along the lower edges of macros 2 and 3, against
one pair of 259.6 um at 0.20 um below macro 2 in run 30's routing database.
The routing stage now closes Metal1 0.1 um round every macro (commit
beae6da). The ECO and the drc check have not run on it.

7 Not checked
=============

The drc, lvs, power and ir checks did not run on any trial database. t2
and t3 did not reach sign-off.
