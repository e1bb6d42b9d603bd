=======================================
Run 13: clock tree on the run 07 placement
=======================================

1 Cause
=======

The clock-tree stage of run 10 had never run on the present floorplan. Its
first run on run 07 stopped inside the tree builder.

.. code-block:: text

   [INFO CTS-0011]  Clock net "tx_clk_c2p" for macros has 1 sinks.
   [INFO CTS-0033] Balancing latency for clock
   [WARNING ODB-0047] instance u_pad_tx_clk has no output pin
   Signal 11 received
    3# cts::LatencyBalancer::buildGraph(odb::dbNet*)

The transmit clock net drives the transmit registers and the ``tx_clk``
output pad, which the resize stage of run 06 now leaves on the clock mux
output. The tree builder takes the pad for a macro and crashes when it
balances macros against registers.

2 Fix
=====

Pad inputs leave the listed tree nets while the tree is built and return to
their root nets afterwards. The forwarded clock therefore leaves from the
clock mux output, ahead of the transmit tree.

3 Figures
=========

With that change the stage ran through (about 5 minutes). Figures are read
with placement-estimated parasitics in the stage's two-corner session and
are estimates.

.. code-block:: text

   tap 0: own flops 2.253 ns, gated flops 2.791 ns, 4 delay buffers
   tap 1: own flops 2.359 ns, gated flops 2.973 ns, 5 delay buffers
   tap 2: own flops 2.183 ns, gated flops 2.611 ns, 4 delay buffers
   tap 3: own flops 2.558 ns, gated flops 2.801 ns, 2 delay buffers
   core_clk   3.45 source latency u_core/u_persist/index_s15[0]$_DFF_P_/CLK
             -1.85 target latency u_core/u_persist/u_write_gate/u_gate/CLK

======================================  ==========  ==========
Figure                                  Run 10e     Run 13
======================================  ==========  ==========
Latest core flop (slow)                 3.93 ns     3.45 ns
Setup WNS core_clk (slow)               -0.92 ns    +0.04 ns
Setup WNS spi_sclk (scan data path)     n/a         -0.71 ns
Setup WNS tx_clk (slow)                 n/a         +0.16 ns
Hold WNS tx_clk outputs (fast)          n/a         -4.10 ns
Hold buffers                            1,329       894
Design area                             n/a         2.58 mm2
======================================  ==========  ==========

The spi_sclk miss is a scan path, which the flow times because it leaves
scan_en free. The transmit hold miss is not real. In a session with both
corners loaded, the generated ``tx_clk`` takes the slow corner's latency at
the fast corner as well (7.04 ns through the output pad in place of about
2.5 ns), and hold repair spent buffers on it without moving it. The stage
now sets a hold false path on the transmit outputs for its own repair only,
with that reason. Sign-off times them one corner at a time.

4 Open
======

The spread of core flop arrivals was not measured on this database, and
global routing of it (run 14) overflowed.
