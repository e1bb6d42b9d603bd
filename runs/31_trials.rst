==============================================
Run 31: ECO trials on run 30's routed database
==============================================

The trials below ran outside ``make``, each in a folder of its own with 4
to 7 threads, on the databases of flow run 30 (routing stage at commit
f75e401, as in run 30). They decided the ECO changes of commits 8eab0de and
c412252, which flow run 32 then ran in ``make`` from the ECO stage on.
Slacks quoted from the ECO's own sessions are two-corner readings and are
estimates of sign-off's; the sign-off command's checks named below ran on
the trials' final databases with ``--only``.

1 Causes read from run 30
=========================

Clock insertion (own check, 3.63 ns at slow). The latest sinks, the
self-test read registers of frame-store macro 3, sit below a read gate
(``sg13g2_slgcp_1``) whose output carries two ``sg13g2_buf_16``: the tree's
first buffer beside the gate, and a copy of that buffer that the ECO's
fanout split placed 250 um away. The gate's output then has 0.67 ns of
slew and 0.60 ns of delay at slow:

.. code-block:: text

   0.005  0.030  0.201   2.430 ^ ..._g_read__3___u_read_gate_u_gate_delay_buffer_0/X (sg13g2_buf_8)
   0.106  0.671  0.602   3.032 ^ u_core/u_mbist/u_frame_group/g_read[3].u_read_gate/u_gate/GCLK (sg13g2_slgcp_1)
   0.208  0.123  0.349   3.380 ^ clkbuf_0_u_core/u_mbist/u_frame_group/read_clk[3]/X (sg13g2_buf_16)
   0.033  0.041  0.245   3.626 ^ clkbuf_4_15__f_u_core/u_mbist/u_frame_group/read_clk[3]/X (sg13g2_buf_16)

All 12 read gates and the two filter-lane step gates had the same
arrangement after the split (output slew 0.28 to 0.67 ns at slow, against
0.14 to 0.16 ns at the gates without a copy).

Link port skew in operation (0.66 ns). The transmit tap
(``link_clock_north_buffer``) drives 32 leaves near the east and north
pads, each with one to three sinks. One of them,
``clknet_5_2__leaf_link_clock_north``, also clocks the scan lockup latch
``scan_lockup_3_1``, whose output drives an SPI flop's scan data pin; that
latch is why run 29's trial t2, which delayed the whole tap, lost 0.69 ns
of setup.

Electrical (2 slew, 3 load pins at slow). Each pin's driver had no larger
size: a frame-store word-select ``sg13g2_nand3_1``, a ``dlygate4sd3_1``
hold buffer on a receive input, and ``sg13g2_sdfrbpq_2`` write-data
registers driving several macros' data pins.

Antenna (1 net). One pass of the ECO's local diode repair left one net
(ratio 326 on Metal2, 200 allowed).

2 Trials
========

==========  ==========================================  ==============================================
Trial       Variant                                     Result
==========  ==========================================  ==============================================
g1          first functional round, with a buffer of    14 gates given an output buffer; after the
            the first buffer's size beside each clock   round's route and extraction setup -0.03 ns
            gate whose net gets copies                  and hold +0.03 ns (run 30's first round:
                                                        -0.09 and -0.27 ns); clock sinks at slow
                                                        2.63 to 3.38 ns (run 30: 2.62 to 3.63)
g2          second round on g1's first, with the        see section 3
            link delay ahead of the transmit tap, the
            lockup latch on a buffer of its own ahead
            of the delay, buffers after drivers with
            no larger size, and a second diode pass
g3          g2 with the second round's setup repair     see section 4
            to a margin of 0.15 ns
==========  ==========================================  ==============================================

3 Trial g2
==========

Its second round read:

.. code-block:: text

   link clock: scan_lockup_3_1 clocked ahead of the transmit tap
   link clock: receive registers 0.720 ns (slow) and 0.309 ns (fast) after the transmit registers
   ...
   link clock: receive registers 0.086 ns (slow) and 0.070 ns (fast) after the transmit registers
   link clock: delay buffers added ahead of the transmit tap: 8
   drivers sized up: 8; pins left over a limit: 6
   buffers after drivers with no larger size: 6
   after the repair:  setup +0.05, hold +0.05
   antenna nets after the detailed route: 9, after the first pass 2
   after its route:   setup -0.14, hold +0.04

The sign-off command's slack, clocks, electrical and antenna checks on its
final database:

==================================  ====================  ====================
Figure                              run 30                g2
==================================  ====================  ====================
Setup, func, slow                   +0.005 ns             -0.144 ns (2 endpoints)
Hold, func                          met                   met
Hold, shift, slow                   -2.59 ns              -2.63 ns
Port skew, func, slow               0.66 ns               pass
Port skew, shift, slow              2.12 ns               2.22 ns
Slew / cap pins over, slow          2 / 3                 2 / 0
Antenna nets                        1                     0
==================================  ====================  ====================

The own clock-tree check on it: insertion 3.31, 2.20 and 1.58 ns and skew
0.67, 0.48 and 0.37 ns (slow, typical, fast). Insertion now meets its
limit at every corner; skew misses it at slow only. Both ends are spare
flops: the latest two hang on a copy of a tree buffer that the fanout
split placed at their group (3.31 ns), the earliest on a shallow leaf of
tap 0 (2.65 ns). Without the spare flops the spread would still be about
0.63 ns (frame-store read registers at 3.27 ns, input FIFO synchronizers
at 2.64 ns).

The setup miss is the path of run 30's worst endpoint, from ``index_s11``
through the frame-store read mux to ``power_diff_s12``. In g2 it passes a
word-select ``sg13g2_nand3_1`` at 59 fF (0.84 ns) and a chain of
``buf_1`` and ``buf_2`` fanout buffers from placement. The second round's
repair left +0.05 ns on placement parasitics of the nets it changed, and
their routes took 0.19 ns of it. The two new slew pins are frame-store
data pins of macro 1 at 0.612 ns (0.595 allowed).

4 Trial g3
==========

Trial g3 repeated g2's second round with the setup repair to a margin of
0.15 ns (4 threads). Its second round read:

.. code-block:: text

   link clock: delay buffers added ahead of the transmit tap: 8
   buffers after drivers with no larger size: 6
   after the repair:  setup +0.16, hold +0.05
   antenna nets after the detailed route: 12, after the first pass 4, after the second 0
   after its route:   setup +0.12, hold +0.04

The margin kept 0.12 ns of setup through the route, where g2 lost its
0.05 ns and 0.14 ns more; it became commit c412252. No sign-off check ran
on g3's final database.

The same second round in flow run 32, on that run's own routing database,
read +0.16 ns after the repair and -0.20 ns after its route. The two paths
over end at clock-gate enables (``u_s12_gate`` and ``u_frame_gate`` of the
persistence unit), from the pipeline's ``step`` register through fanout
buffers that the round's ``repair_design`` had just added as
``sg13g2_buf_1`` on placement parasitics:

.. code-block:: text

   10  0.278  1.743  1.448   6.320 ^ u_core/fanout15253/X (sg13g2_buf_1)
    9  0.184  1.155  1.110   8.619 ^ fanout15252/X (sg13g2_buf_1)
    1  0.175  1.097  0.951  10.948 ^ u_core/u_persist/_4659_/Y (sg13g2_inv_1)
                        -0.197   slack (VIOLATED)   u_core/u_persist/u_s12_gate/u_gate/GATE

The margin does not cover a buffer of the smallest size that the round
adds and then routes, since the repair judged it on a wire it did not yet
have. Trial g4 (section 5) runs a further round on run 32's ECO database
with ``sg13g2_buf_1`` barred from the repair.

5 Trial g4
==========

Trial g4 ran the second round once more on run 32's ECO database, with
``sg13g2_buf_1`` barred and the round's instance names changed so that
they did not meet the first pass's. It stopped before its repair with
``[ERROR EST-0104] inconsistent parasitics state``: the round added no link
delay buffer, but had made one and taken it out again after the extracted
parasitics were read, and without a kept buffer the session did not
extract again. Commit 1189633 counts such a try as a change. The further
round with ``sg13g2_buf_1`` barred became the ECO's third round, whose
trials (g5, g6) are recorded with flow run 33.

6 Not checked
=============

The trials ran no drc, LVS or parasitics check unless named above, and
none of them ran the routing stage's Metal1 keep-out (commit beae6da),
which flow run 32 has.
