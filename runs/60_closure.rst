==========================================================================
Run 60: closure rounds of the third round and the scan session, on run 59
==========================================================================

1 What ran
==========

Run 60 is a trial of the closure round that 46aef15, 89bae5d and 9b385a0
add to the ECO's third round and scan session (``flow/eco.tcl``), on flow
run 59's databases, on a host that reports an Intel Xeon processor with 15
cores, pinned to cores 8 to 14 with 8 threads (``NUM_CORES``). It is not
a ``make signoff``: the round ran by hand, and no finish stage or
sign-off of its result is recorded here.

- The third round's closure round ran alone, with
  ``flow/trials/third_closure_trial.tcl``, on run 59's routed and
  extracted third-round result (``5_2_eco_third.odb``, sha256
  dc31b4f1..., copied as ``5_2_eco_third_routed.odb``), which the third
  session saves before its round. The script runs ``flow/eco.tcl`` from
  the round's first line to its end, with the session's settings.
- The scan session then ran as ``make`` runs it (``ECO_MODE=scan
  flow/eco.tcl``) on the round's result.

In a make run the round follows the third session's first route inside
the same session; the first part of that session is unchanged, so that
its routed result should be run 59's, but no make run has shown it.

2 Causes and changes
====================

On run 59's third-round result (its extracted wires, read in sessions of
their own at slow), the core clock's late end was seven persistence power
registers at 3.203 to 3.251 ns, with the next latest sink at 3.054 ns and
the earliest (a frame-store macro's clock pin) at 2.656 ns:

.. code-block:: text

   clkbuf_2_1_0 (s15_clk), 8 loads, 0.467 pF    X at 2.765 ns
     eco_func_reach_8_1/A   400 um away   wire 0.215 ns  slew 0.434 ns
     eco_func_reach_8_0/A                 wire 0.195 ns  slew 0.403 ns
     eco_func_reach_7_2/A                 wire 0.222 ns  slew 0.445 ns
     eco_func_reach_7_1/A                 wire 0.218 ns  slew 0.439 ns
     clkbuf_4_4_0/A -> one load, eco_func_reach_9_1 -> one register (3.251 ns)

The four clock-reach buffers of the first functional round stood about
400 um from the tree buffer that drives them, and the register at the
very end sat below two buffers that each drive a single load. The three
drivers over the fanout limit counted antenna diodes as loads: seven
repair diodes on the frame-store read register's net, left by the rounds'
antenna passes beside its scan data pin, and the macros' own diodes
beside the macro clock buffers, which also drive six spare flops and a
levelling buffer. The scan session's hold miss is run 58's (its delay
cell judged by its placement wire).

The closure round (``flow/eco.tcl``, "Closure round of the third round
and the scan session") acts where the routed and extracted result misses
its hold target, has a driver over its fanout limit or, in the third
round, misses the spread: a net over the limit loses its repair diodes
and is routed again, a buffer still over it gets a copy beside it for its
loads that are neither diodes nor macro pins, a single-load buffer on a
late clock path is bypassed, and the longest wire of each late path has
its late loads moved to a copy of its driver at their centre; then the
result is extracted again, hold is repaired, and the changed nets are
routed and extracted. The round runs once.

Two tries stopped before the third: the hold repair stopped with
EST-0104 (inconsistent parasitics state) after the fanout step had
disconnected diodes from an extracted net (89bae5d extracts again after
the round's changes), and the antenna repair stopped with signal 11 in
diode placement after the removed diodes had left gaps in their numbers
(9b385a0 renumbers them).

3 Results of the third round's closure round
============================================

On the estimates, before its route, the round took the spread from 0.595
to 0.398 ns: ``clkbuf_4_4_0`` bypassed (0.274 ns) and five late loads of
``clkbuf_2_1_0`` moved to a copy at their centre. Routed and extracted
(closure report, 03:57 to 05:48 UTC):

.. code-block:: text

   target                 run 59 (bound)          run 60
   core_clock_spread_ns   0.5947 (max 0.5000)     0.5468   2.654 to 3.201 ns, missed
   fanout_pins            3      (max 0)          0        met
   setup_ns               0.1369 (min 0.0300)     0.0640   met
   hold_ns                0.0877 (min 0.0500)     0.0954   met
   clock_pin_slew_ns      0.2049 (max 0.2200)     0.1943   met
   router_violations      0                       0
   antenna_nets           0                       0

So the round removed the fanout miss and took 0.048 ns off the spread,
which still misses its target by 0.047 ns; the routed late end came
0.147 ns after the round's estimate (3.201 against 3.054 ns). Setup fell
by 0.073 ns and stays above its target.

Read on the round's result (its extracted wires, at slow, in a session of
its own), the late end is the same seven persistence power registers at
3.188 to 3.201 ns. The path to ``persist_power[7]``:

.. code-block:: text

                                       run 59            run 60
   clkbuf_0 (s15_clk) X                11.998 ns          12.022 ns  its net now 0.465 pF (0.210)
   clkbuf_2_1_0 X / the copy X         12.210 ns          12.461 ns  the copy: 400 um of input wire
   eco_func_reach_8_0 X                12.606 ns          12.603 ns

The copy took the 400 um wire onto its own input, so that the wire moved
up one level instead of going: the copy's input wire and the heavier
``clkbuf_0`` net cost what the shorter output wires saved. The bypassed
buffer gave ``persist_power[8]`` 0.055 ns. These registers stand about
400 um from the s15 tree's buffers, and no change of the tree's buffers
alone removes that wire.

4 Scan session
==============

The scan session on that result started at 05:48 UTC. Its first hold
repair met its margin (+0.150 ns, no RSZ-0064, no delay cell ahead of a
scan data pin); its closure round and closure report had not been reached
at this record's commit.

5 Open
======

- The spread: 0.547 ns routed against 0.5 ns, set by the same seven
  registers about 400 um from their tree. A copy at the loads moves the
  wire, it does not remove it; the round's estimate read the copy's
  input wire short. Left to try: a later early end (the two frame-store
  and line-buffer macro clock pins at 2.654 and 2.685 ns, against the
  macros' read paths), or registers placed nearer their tree.
- The scan session's closure round, the finish stage and the sign-off of
  this result: not run.
- A ``make signoff`` at 9b385a0 or later from an empty folder, which
  would run these rounds inside their sessions: not run (about 9 to 10
  hours on 8 threads).
