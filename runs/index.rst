=============================================
Flow runs
=============================================

The runs that decided something are listed below, with the stage each
reached. Timing is at the slow corner with the functional SDC, with ideal
clocks up to placement, and hold at the fast corner. Area is the placed design area with
macros. The DRC count is the detailed router's own.

====  ===========================  ==============  ==========  =========  =========  ========  =====  ============
Run   Record                       Stage reached   WNS         TNS        Hold       Overflow  DRC    Area
====  ===========================  ==============  ==========  =========  =========  ========  =====  ============
01    ``01_synthesis.rst``         synthesis       n/a         n/a        n/a        n/a       n/a    2.32 mm2
02    ``02_pad_ring.rst``          power grid      n/a         n/a        n/a        n/a       n/a    n/a
03    ``03_placement.rst``         placement       -1.361 ns   -44.64 ns  -0.254 ns  n/a       n/a    2.75 mm2
04    ``04_placement.rst``         placement       -0.265 ns   -1.66 ns   -0.248 ns  n/a       n/a    2.45 mm2
05    ``05_placement.rst``         placement       -0.346 ns   -0.67 ns   -0.233 ns  n/a       n/a    2.47 mm2
06    ``06_placement.rst``         placement       -0.485 ns   -2.00 ns   -0.254 ns  n/a       n/a    2.47 mm2
10    ``10_clock_tree.rst``        clock tree      -0.92 ns    n/a        n/a        n/a       n/a    n/a
11    ``11_backend_checks.rst``    clock tree      n/a         n/a        n/a        n/a       n/a    n/a
12    ``12_global_route.rst``      global route    n/a         n/a        n/a        not met   n/a    n/a
07    ``07_placement.rst``         placement       -0.447 ns   -2.15 ns   -0.243 ns  n/a       n/a    2.47 mm2
13    ``13_clock_tree.rst``        clock tree      +0.04 ns    n/a        n/a        n/a       n/a    2.58 mm2
14    ``14_global_route.rst``      global route    n/a         n/a        n/a        20,843    n/a    n/a
08    ``08_placement.rst``         placement       -0.502 ns   -1.80 ns   -0.256 ns  n/a       n/a    n/a
09    ``08_placement.rst``         placement       -9.918 ns   -445.4 ns  -0.265 ns  n/a       n/a    n/a
15    ``15_global_route.rst``      global route    n/a         n/a        n/a        1,498     n/a    2.58 mm2
16    ``16_route.rst``             detailed route  -0.26 ns    -1.98 ns   -1.23 ns   1,615     506    2.61 mm2
17    ``17_route.rst``             detailed route  -0.31 ns    n/a        -0.27 ns   338       146    2.58 mm2
18    ``18_signoff.rst``           sign-off        -1.35 ns    -7.01 ns   -0.28 ns   338       287    2.62 mm2
19    ``19_trials.rst``            global route    -0.25 ns    n/a        -0.30 ns   413       n/a    2.47 mm2
20    ``20_signoff.rst``           sign-off        -0.66 ns    -4.17 ns   -0.50 ns   485       471    2.62 mm2
21    ``22_release.rst``           detailed route  n/a         n/a        n/a        n/a       n/a    n/a
22    ``22_release.rst``           sign-off        -1.56 ns    -15.89 ns  -0.43 ns   423       298    2.61 mm2
23    ``23_trials.rst``            detailed route  n/a         n/a        n/a        n/a       139    n/a
24    ``24_trials.rst``            clock tree      n/a         n/a        n/a        n/a       n/a    n/a
25    ``25_eco.rst``               ECO             -1.42 ns    -21.01 ns  -0.09 ns   n/a       138    2.62 mm2
26    ``26_signoff.rst``           sign-off        -0.34 ns    -1.32 ns   -0.05 ns   368       0      2.61 mm2
27    ``27_trials.rst``            ECO             n/a         n/a        n/a        781       0      n/a
28    ``28_eco.rst``               sign-off        -0.05 ns    n/a        -0.06 ns   368       0      n/a
29    ``29_trials.rst``            sign-off        +0.005 ns   0          +0.05 ns   368       0      n/a
30    ``30_signoff.rst``           sign-off        +0.005 ns   0          +0.05 ns   368       0      2.61 mm2
31    ``31_trials.rst``            ECO             -0.14 ns    n/a        +0.04 ns   n/a       0      n/a
32    ``32_signoff.rst``           sign-off        -0.197 ns   -0.31 ns   +0.045 ns  n/a       0      2.62 mm2
33    ``33_signoff.rst``           sign-off        +0.165 ns   0          +0.010 ns  n/a       0      2.62 mm2
34    ``34_signoff.rst``           sign-off        +0.059 ns   0          +0.019 ns  n/a       0      2.62 mm2
35    ``35_signoff.rst``           sign-off        +0.069 ns   0          +0.053 ns  n/a       0      2.62 mm2
36    ``36_signoff.rst``           sign-off        +0.073 ns   0          +0.053 ns  n/a       0      2.62 mm2
37    ``37_signoff.rst``           sign-off        +0.073 ns   0          +0.053 ns  n/a       0      2.62 mm2
38    ``38_rebuild.rst``           ECO             -0.336 ns   n/a        -0.07 ns   507       472    2.61 mm2
39    ``38_rebuild.rst``           ECO             -0.336 ns   n/a        -0.07 ns   507       472    2.61 mm2
40    ``40_rebuild.rst``           ECO third       +0.141 ns   n/a        -1.384 ns  n/a       0      n/a
41    ``40_rebuild.rst``           ECO third       +0.141 ns   n/a        -1.384 ns  n/a       0      n/a
42    ``42_layout.rst``            routing         -0.409 ns   n/a        n/a        302       n/a    n/a
43    ``42_layout.rst``            routing         -0.296 ns   n/a        n/a        376       238    n/a
44    ``42_layout.rst``            ECO func        +0.02 ns    n/a        +0.05 ns   n/a       0      2.61 mm2
45    ``42_layout.rst``            ECO             -0.336 ns   n/a        -0.07 ns   507       472    2.61 mm2
46    ``46_layout.rst``            ECO third       +0.110 ns   n/a        +0.032 ns  n/a       0      2.62 mm2
47    ``46_layout.rst``            ECO third       +0.110 ns   n/a        +0.032 ns  n/a       0      2.62 mm2
48    ``48_layout.rst``            ECO third       +0.063 ns   n/a        +0.094 ns  n/a       0      2.62 mm2
55    ``48_layout.rst``            ECO third       +0.134 ns   n/a        +0.058 ns  n/a       0      2.64 mm2
56    ``48_layout.rst``            ECO third       +0.129 ns   n/a        +0.045 ns  n/a       0      2.64 mm2
57    ``48_layout.rst``            sign-off        -0.959 ns   n/a        +0.078 ns  n/a       0      2.65 mm2
58    ``58_layout.rst``            sign-off        +0.140 ns   n/a        +0.088 ns  n/a       0      2.65 mm2
59    ``59_flow.rst``              sign-off        +0.140 ns   n/a        +0.088 ns  n/a       0      2.65 mm2
60    ``60_closure.rst``           ECO third       +0.064 ns   n/a        +0.095 ns  n/a       0      2.65 mm2
61    ``61_tree_copies.rst``       clock tree      n/a         n/a        n/a        n/a       n/a    n/a
62    ``62_flow.rst``              ECO func        -1.76 ns    -16.06 ns  -0.11 ns   579       0      2.62 mm2
====  ===========================  ==============  ==========  =========  =========  ========  =====  ============

Runs 07 to 25 are listed in the order they ran. Run 19's figures are those
of its last tree trial at global route, with placement area. Run 20's and
run 22's WNS, TNS and hold are sign-off's after extraction, like run 18's.
Run 21 was stopped in detailed routing and is described in run 22's
record. Run 22 is release 1.0. Run 23's count is its local diode pass on
run 22's database, run 24 rebuilt run 22's tree stage, and run 25 ran the
ECO on run 22's routed database (sign-off's slack checks only). Run 26's
WNS, TNS and hold are sign-off's (TNS from its ECO's extracted session),
its DRC count the ECO's last detailed route's, and its overflow the
routing stage's CUGR route. Run 27's overflow is its trial with Metal5
closed over the macros, and its DRC count the ECO trials' last routes.
Run 28 reran the ECO and finish stages on run 26's routed database with
the open-net fix, and some of sign-off's checks (its record says which). Run 17 stopped in its
antenna repair after detailed routing and run 18 repeated its route stage;
run 18's WNS, TNS and hold are sign-off's, after extraction (setup at the
slow corner, hold at the fast corner, functional mode). From run 13 on, WNS and hold
are read in the stages' two-corner sessions with the transmit outputs left
to sign-off, and for run 16 at global route after its repair, with scan_en
held low. Run 14's overflow is FastRoute's, runs 15 and 16 give CUGR's. Run
09 is the dropped trial of closed frame-store channels, recorded with run
08. Sign-off figures of run 16 are in the README and ``signoff.csv``.

Runs 10 to 12 worked on the placement of runs 03 and 04. Run 10 built the
core clock tree (setup after the tree and hold repair is given), run 11 ran the
project's own layout checks on that database, and run 12 stopped in global
routing with overflow left.

Run 01 gives the floorplan's macros and cells at 3 taps. Run 03 used the
5-tap netlist in the earlier 2,360 um core. ``placed.png`` and
``placed_units.png`` show the placement of runs 26 and 30 (the same
database), ``routed.png`` showed run 30 until run 32, and ``ir_vdd.png`` and
``ir_vss.png`` showed its static drop until run 34 (red at the worst drop of
each rail).
Run 29's figures are those of trial t1, whose ECO result equals run 30's.
Run 31's figures are trial g2's (sign-off's slack checks on its final
database; g3 read +0.12 ns of setup in its own extracted session). Run
32's WNS and hold are sign-off's, its TNS the ECO's extracted session's,
and ``routed.png`` showed run 32 until run 33. Run 33's WNS and hold are
sign-off's, its TNS sign-off's too (no setup miss), and ``routed.png``
showed run 33 until run 34. Run 34's WNS and hold are sign-off's, its TNS
sign-off's too (no setup miss); ``routed.png``, ``ir_vdd.png`` and
``ir_vss.png`` showed run 34 until run 35. Run 35's WNS and hold are
sign-off's, its TNS sign-off's too (no setup miss); ``routed.png``,
``ir_vdd.png`` and ``ir_vss.png`` showed run 35 until run 36. Run 37's WNS and hold
are sign-off's, its TNS sign-off's too (no setup miss). Run 36, a
``make signoff`` from an empty build folder at the same commits, started
before run 37 and ended after it, with the same figures;
``routed.png``, ``ir_vdd.png`` and ``ir_vss.png`` now show run 36.
Runs 38 and 39 are rebuilds with the repeatable flow in two checkouts,
stopped in the ECO stage; their WNS and hold are the routing stage's at
global route after its repair (scan_en held low), their DRC count the
routing stage's own after its diode pass, and their area the routing
stage's design area. Both wrote the same results through routing.
Runs 40 and 41 continue them at ebc1d49 and stopped at the ECO's third
round, whose closure check missed; their WNS and hold are that session's
extracted figures (both corners loaded), their DRC count its router's own.
Both wrote the same results through the third round.
Runs 42 and 43 are the layout of the mended RTL from empty build folders,
both stopped in the routing stage; their WNS is the routing stage's at
global route with scan_en held low, and run 43's DRC count its detailed
router's own before the antenna repair that stopped it. Run 44 continued
run 43 and crashed in the ECO's first functional round, in the antenna
repair after its detailed route; its WNS and hold are that round's after
its repair, on unchanged nets, and its DRC count that route's. Run 45 rebuilt
ebc1d49 on an AMD EPYC host, with every result through routing equal to
run 38's and through the second functional round equal to run 40's, so its
figures are run 38's.
Run 46 continued run 44's routing stage through the ECO; its third round
missed its closure check (core clock spread and hold), and its WNS and
hold are that session's extracted figures (both corners loaded), its DRC
count that session's router's own. Its scan session, finish stage and
sign-off then ran by hand on the missed database, for figures only. Run 47
is the same layout from an empty build folder, with the same results and the
same stop.
Runs 48 to 57 ran the third round, and runs 56 and 57 the scan session
and sign-off as well, by hand from runs 46 and 47's second-round result; their
WNS and hold are the third session's extracted figures, and the stop of
each is its closure check (``48_layout.rst``); run 57's figures are
its sign-off's, whose verdict was SIGNOFF FAIL (slack and clocks). Runs 50 to 54 were trials
that stopped or were stopped before their closure check, and are listed
there only.
Run 58 ran the third round and, on its result that missed the spread
target, the scan session and sign-off by hand from the same second-round
result (``58_layout.rst``); its figures are its sign-off's, whose verdict
was SIGNOFF FAIL on slack alone: hold in shift at fast, -0.111 ns, one
endpoint (the table's hold is operation's).
Run 59 is ``make signoff`` from an empty build folder, in four
invocations whose commits (e665b67 to 36ee669) change no stage input
after the ECO's, with results equal to run 47's through the second
functional round and to run 58's through the scan session; its figures
are its sign-off's, whose verdict was SIGNOFF FAIL on rtl (listed as a
'tool:' row since), with slack open on the same shift hold endpoint as
run 58 (``59_flow.rst``).
Run 60 ran the third round's closure round by hand on run 59's
third-round result; its figures are the round's closure report (both
corners loaded), with a spread of 0.547 ns (``60_closure.rst``).
Run 61 tried the clock gate copies of 8b74726 at the tree stage on run 59's
placement; its figures are the tree stage's core clock arrivals on
placement parasitics, a spread of 0.523 ns against 0.540 ns without the
copies (``61_tree_copies.rst``).
Run 62 is ``make signoff`` from an empty build folder at 360693a, with the
closure rounds, the gate copies and the ECO sessions as stages; its
figures are its first functional round's extracted result, and it had
reached the second round when its record was written (``62_flow.rst``).
