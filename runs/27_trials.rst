=============================================
Run 27: tree, routing and ECO trials
=============================================

The trials below ran outside ``make``, on run 22's databases (release 1.0)
unless stated, each in a folder of its own, with 1 to 6 threads. They
decided the changes to the tree stage, the routing stage and the ECO stage
that flow run 26 then ran in ``make signoff``.

1 H-tree wires off the macros (commit 7a72342)
==============================================

Run 22's slow-corner clock path to the latest registers showed the west
branch net, from the branch buffer in the channel between the two lower
frame-store rows to the taps above and below, at 0.75 pF with 1.20 ns
from the branch buffer's output to the next buffer:

.. code-block:: text

   2  0.747  0.071  0.192  1.181 ^ core_clock_branch_buffer_west/X (sg13g2_buf_16)
   1  0.011  0.088  1.196  2.377 ^ core_clock_level_2_buffer_0/X (sg13g2_buf_8)

The branch buffer stood at (910, 1554) um and its loads at (892, 2030)
and (928, 892) um, straight across frame-store macros 2 and 0, where Metal4
is closed to signals, so the routed net went round them. Placement
parasitics draw it straight, and the tree stage's levelling then added
seven delay buffers to the same, already late, west taps.

The tree stage was rebuilt on run 22's placed database with the branch
buffers in a column clear of the macros and corner buffers on the taps'
rows (west branch at 1,155.5 um, in the 150 um gap between the macro
columns). Core clock register arrivals at slow, read after a CUGR global
route with global-route parasitics (estimates):

==================================  ==================
Tree stage                          Arrivals at slow
==================================  ==================
Run 22 as built (run 24)            2.57 to 3.60 ns
Branches in clear columns           2.67 to 3.32 ns
==================================  ==================

2 Metal5 closed over the macros at global route (not adopted)
=============================================================

Most of run 22's 46 shorts are signal wires that run on Metal5 over a
frame-store macro and drop to Metal4 within 13 um of its edge, inside the
Metal4 obstruction, to turn towards the channel. With Metal5 closed over
every macro as well, the routing stage's CUGR global route on run 26's
tree database read:

==========================  ==============  ==================
Global route                Overflow        Setup, before repair
==========================  ==============  ==================
Metal4 closed (as built)    368             -2.05 ns
Metal4 and Metal5 closed    781             -4.96 ns
==========================  ==============  ==================

The detours doubled the overflow, and the change was not adopted for the
whole route. The ECO stage closes Metal5 over the macros only while it
routes its own nets again, those included that the routing stage left
shorted inside a macro.

3 Repair with extracted parasitics
==================================

Sessions on run 22's final database and its extracted SPEF, with both
corners loaded and the transmit outputs left to sign-off:

.. code-block:: text

   placement parasitics        worst setup -1.66 ns
   run 22's SPEF read          worst setup -1.56 ns (sign-off's own figure)
   repair_timing after global_route -start_incremental
                               [ERROR GRT-0703] at its first new buffer
   full FastRoute route first  [ERROR RSZ-0074] (nets with wires are not routed)
   no global route:
     repair_design             40 buffers, 17 cells resized
     repair_timing -setup      worst setup -0.47 ns
     repair_timing -hold       worst hold +0.05 ns

The worst path of run 22 carried a hold buffer (0.87 ns) and a nor3_1 with
108 fF and 1.83 ns into the frame-store word select, which placement
parasitics do not show. The remaining -0.47 ns is the scan data path from
lockup latch scan_lockup_3_1 (a dllrq_1 with 628 um and 124 fF on its Q) to
the SPI flop ``write_address[2]``, which sign-off's functional mode times
too. Moving the latch beside its load in a session on the ECO's shift
result took that path to +0.37 ns, with the latch's D input at +0.41 ns
hold and +4.90 ns setup, and the ECO's repair then left +0.07 ns of setup
and +0.05 ns of hold on unchanged nets.

4 ECO trials
============

Each trial ran both ECO sessions on run 22's routed database.

==========  ==========================================  ==============================================
Trial       ECO variant                                 Result
==========  ==========================================  ==============================================
eco2        SPEF, repair inside an incremental route    stopped: GRT-0703 in repair_timing
eco3        SPEF extracted in the ECO's own session     stopped: DRT-1010, non-orthogonal wires that
                                                        extraction left at macro pins
eco4        SPEF from a saved copy in a session of      130 router violations after the first route,
            its own (flow/eco_extract.tcl), clock       24 antenna nets; the local diode pass then
            nets split by copies of their driver        left 4 nets and 259 violations; extracted
                                                        in the session: setup -0.25 ns, hold -0.09 ns
eco5        eco4, with nets shorted inside macros       stopped: DRT-1231, no access point on a clock
            routed again round them and a global        split buffer's output after the locked diode
            antenna repair before detailed routing      repair (cause not confirmed)
eco6        eco5 without the global antenna repair,     setup +0.07 and hold +0.05 ns after the repair
            lockup latches moved to their loads         on unchanged nets; 31 shorted nets routed
                                                        again; detailed route 3,653 to 0 violations;
                                                        33 antenna nets, then 3 after the diode pass,
                                                        whose route also ended at 0 (committed as
                                                        e295475)
eco7        a second functional session on run 26's     setup +0.04 and hold +0.05 ns after the repair;
            ECO database                                stopped in its detailed route to free the
                                                        cores, when run 26's opens were found
eco8        run 26's functional session again, with     the detailed routes ended at 0 violations; the
            every non-default rule cleared before the   sign-off parasitics check found 1 net with
            ECO's routes                                partial parasitics (``link_clock_delay_7``)
                                                        against run 26's 17, and the routing check 1
                                                        open, no short and 7 Metal2 spacing markers;
                                                        the trial's finish stopped at the GDS (its
                                                        script lacked ``KLAYOUT``), and both checks
                                                        read its final database
eco9        run 26's functional session again, with     the detailed routes ended at 0 violations; 2
            the 33 nets with a non-default rule routed  antenna nets; extracted in the session: setup
            again from scratch                          -0.05 ns, hold -0.14 ns; the sign-off
                                                        parasitics check passed (no net partial),
                                                        and the routing check found no open, no
                                                        short and 7 Metal2 spacing markers;
                                                        committed as f634f2d
==========  ==========================================  ==============================================

The extracted figures of section 4 come from the ECO's own sessions with
both corners loaded. They are estimates of sign-off's.

5 Opens after the ECO
=====================

Run 26's sign-off found 17 clock nets open after the ECO (run 26, section
3). None of them was on the ECO's list of changed nets. Their wires were
kept, and in the ECO's database a segment is gone with its vias left.
Clearing the non-default rules before the ECO's routes (eco8) left one
such net, so the rule is not the whole cause. One guess was that the ECO's
global route drops the guides of the nets it does not route. A session on
run 26's routed database ruled that out: after a global route done the
ECO's way, all 539,551 guides remained, and every net with wires still had
its guides. Trial eco9 routed every net with a non-default rule again from
scratch in the ECO (33 nets). Its routes ended with no violation, sign-
off's parasitics check found no net with partial parasitics, and its
routing check found no open. The ECO stage now does this (commit f634f2d).
No make signoff has used it yet.

6 Not checked
=============

Apart from the parasitics and routing checks of eco8 and eco9, no trial
database went through the sign-off command. The arrivals of section 1 and the slacks
of sections 3 and 4 are the flow's own readings in two-corner sessions.
Those with placement or global-route parasitics are estimates.
