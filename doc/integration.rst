=============================================
Dibber-CFP integration notes
=============================================

1 Design
========

Dibber-CFP is delivered as one flat die with its pad ring, named ``cfp_chip``,
in IHP SG13G2. The die is 2,868 um square and carries 91 pads, 71 for signals
and 20 for supplies. The figures in these notes come from flow run 30
(release 1.1), a ``make signoff`` from a clean checkout, unless a section
names another source. Its layout stages ran at commits f75e401 (through
routing), f503bd0 (ECO) and 1c1afa1 (finish), and its sign-off at commit
ce54dbf, which differs only in the pending list. Flow run 30 is not signed
off. The sign-off command leaves its routing, antenna, DRC, slack, clock and
electrical checks open, and the core clock tree misses its insertion delay
and skew targets.

1.1 Hand-off views
------------------

``make handoff`` writes the views below into ``build/handoff/`` from the final
database of the run. It reads each view back with a tool that uses it and
fails on a missing or empty file, on a read error or on a GDS whose top cell
is not ``cfp_chip``. None of the views is committed.

============================  ============================================  ============================
File                          Content                                       Check
============================  ============================================  ============================
``cfp_chip.gds``              final layout with seal ring, metal fill and   read by KLayout (top cell,
                              Activ and GatPoly fill                        layers)
``cfp_chip.v``                netlist without supply pins                   read by Yosys on the kit's
                                                                            Liberty cells
``cfp_chip_pg.v``             netlist with supply pins                      read by Yosys on the kit's
                                                                            LEF cells
``cfp_chip.lef``              abstract of the die with its bond pads        read by OpenROAD
``cfp_chip_<corner>.lib``     timing model, one file a corner               read by OpenROAD
``cfp_chip_<corner>.spef``    extracted parasitics, one file a corner       present and not empty
``func.sdc``, ``shift.sdc``   constraints of the two modes                  present and not empty
``func_scan.sdc``             read after ``func.sdc`` in operation: the     present and not empty
                              scan data checks of the chains' first
                              registers are disabled
``pad_order.txt``             pad table with I/O cell and bond-pad centres  compared with the database
                                                                            and the pad stage's file
``scan_chains.txt``           flop order of the four scan chains            present and not empty
``spare_cells.txt``           spare cells with their positions              present and not empty
``port_timing_<corner>.txt``  worst port paths of the functional mode       present and not empty
``manifest.txt``              size and SHA-256 of every file, the source    written last
                              commit and a note when the tree was dirty
============================  ============================================  ============================

Both netlists leave out the fill, decap, I/O filler, corner and bond-pad
cells. The supply pins of ``cfp_chip_pg.v`` follow the kit's LEF pin names
(``VDD``, ``VSS`` for the standard cells, ``vdd``, ``vss``, ``iovdd``,
``iovss`` for the pad cells and ``VDD!``, ``VDDARRAY!``, ``VSS!`` for the
SRAM macros).

1.2 Timing views
----------------

Each Liberty view is written in an OpenROAD session that loads only its own
corner's cell libraries, with the functional constraints and propagated
clocks. The corners are listed below.

=======  ==============================  ===========================  ==================
Corner   Standard cells and SRAM macros  I/O cells                    Capacitance scale
=======  ==============================  ===========================  ==================
slow     1.08 V, 125 C                   1.08 V core, 3.0 V I/O       1.12
typ      1.20 V, 25 C                    1.2 V core, 3.3 V I/O        1.00
fast     1.32 V, -40 C (SRAM -55 C)      1.32 V core, 3.6 V I/O       0.88
=======  ==============================  ===========================  ==================

The kit's extraction rules are nominal, so the slow and fast SPEF files are
the typical extraction with the capacitance unit scaled as shown. OpenROAD
warns (STA-1212) on two timing groups of ``tx_clk`` when it reads the
models, because the forwarded clock is modelled as an arc from the
generated clock on its own output pin.

1.3 Rebuilding a release
------------------------

A receiving team rebuilds a release with ``make signoff`` in a clean
checkout, ``build/`` empty or a link to an empty folder, and compares its
stage results with the release's run record by ``make stage_hashes
REFERENCE=runs/<run>_stage_hashes.txt``, which names the first stage whose
result differs. The record's file also names the host (processor, cores)
and the tool versions of the run that wrote it.

Release 1.5 cannot be rebuilt so. Its global placement ran on eight threads
and sorted some clock gates by their database handles, and both made the
placement differ from run to run on one machine and between machines (runs
38 and 39, ``runs/38_rebuild.rst``); every later stage differs with it, and
a rebuild on another machine ended with a core clock spread of 0.77 ns and
hold misses in shift. From commit 1c63474 the global placement runs on one
thread and sorts by name, and the stages through the clock tree give the
same checksums in checkouts at different paths, on seven and eight cores
and under load (runs 38 and 39, and CI through scan stitching). A metal
revision must start from a release whose run record lists stage checksums
that a rebuild reproduces; release 1.5 is not such a release.

2 Package and board
===================

2.1 Die and bond pads
---------------------

Every pad has a 70 um square bond pad on TopMetal2, placed between the seal
ring and its I/O cell, so bond-pad centres lie 105 um inside the die edge.
Pads are numbered clockwise from the south-west corner, as in the pad-order
file.

2.2 Pad order
-------------

.. pad table begin

The tables below are generated by ``flow/handoff_pad_table.py`` from the
hand-off pad-order file of flow run 30. Bond-pad centres are given in um from
the south-west corner of the die.

The west side holds 22 pads (5 of them supply pads), numbered from the
south-west corner northwards, with a bond-pad pitch of at least 101 um.

===  ==================  =================  ===========  ===========
Pad  Signal              Pad cell           Bond x (um)  Bond y (um)
===  ==================  =================  ===========  ===========
1    ``rx_clk``          sg13g2_IOPadIn     105.0        371.0
2    ``rx_valid``        sg13g2_IOPadIn     105.0        472.0
3    ``rx_sol``          sg13g2_IOPadIn     105.0        573.0
4    ``rx_sof``          sg13g2_IOPadIn     105.0        674.0
5    ``VDD``             sg13g2_IOPadVdd    105.0        776.0
6    ``rx_velocity[9]``  sg13g2_IOPadIn     105.0        877.0
7    ``rx_velocity[8]``  sg13g2_IOPadIn     105.0        978.0
8    ``IOVSS``           sg13g2_IOPadIOVss  105.0        1080.0
9    ``rx_velocity[7]``  sg13g2_IOPadIn     105.0        1181.0
10   ``rx_velocity[6]``  sg13g2_IOPadIn     105.0        1282.0
11   ``rx_velocity[5]``  sg13g2_IOPadIn     105.0        1383.0
12   ``VSS``             sg13g2_IOPadVss    105.0        1485.0
13   ``rx_velocity[4]``  sg13g2_IOPadIn     105.0        1586.0
14   ``rx_velocity[3]``  sg13g2_IOPadIn     105.0        1687.0
15   ``rx_velocity[2]``  sg13g2_IOPadIn     105.0        1788.0
16   ``IOVDD``           sg13g2_IOPadIOVdd  105.0        1890.0
17   ``rx_velocity[1]``  sg13g2_IOPadIn     105.0        1991.0
18   ``rx_velocity[0]``  sg13g2_IOPadIn     105.0        2092.0
19   ``VDD``             sg13g2_IOPadVdd    105.0        2194.0
20   ``rx_bmode[2]``     sg13g2_IOPadIn     105.0        2295.0
21   ``rx_bmode[1]``     sg13g2_IOPadIn     105.0        2396.0
22   ``rx_bmode[0]``     sg13g2_IOPadIn     105.0        2497.0
===  ==================  =================  ===========  ===========

The north side holds 21 pads (5 of them supply pads), numbered from the
north-west corner eastwards, with a bond-pad pitch of at least 106 um.

===  =============  ===================  ===========  ===========
Pad  Signal         Pad cell             Bond x (um)  Bond y (um)
===  =============  ===================  ===========  ===========
23   ``irq``        sg13g2_IOPadOut16mA  373.0        2763.0
24   ``scan_en``    sg13g2_IOPadIn       479.0        2763.0
25   ``VSS``        sg13g2_IOPadVss      585.0        2763.0
26   ``test_mode``  sg13g2_IOPadIn       691.0        2763.0
27   ``rst_n``      sg13g2_IOPadIn       797.0        2763.0
28   ``spi_miso``   sg13g2_IOPadOut16mA  904.0        2763.0
29   ``IOVSS``      sg13g2_IOPadIOVss    1010.0       2763.0
30   ``spi_mosi``   sg13g2_IOPadIn       1116.0       2763.0
31   ``spi_cs_n``   sg13g2_IOPadIn       1222.0       2763.0
32   ``VDD``        sg13g2_IOPadVdd      1328.0       2763.0
33   ``spi_sclk``   sg13g2_IOPadIn       1434.0       2763.0
34   ``tx_rgb[0]``  sg13g2_IOPadOut16mA  1540.0       2763.0
35   ``tx_rgb[1]``  sg13g2_IOPadOut16mA  1646.0       2763.0
36   ``IOVDD``      sg13g2_IOPadIOVdd    1752.0       2763.0
37   ``tx_rgb[2]``  sg13g2_IOPadOut16mA  1858.0       2763.0
38   ``tx_rgb[3]``  sg13g2_IOPadOut16mA  1964.0       2763.0
39   ``VSS``        sg13g2_IOPadVss      2071.0       2763.0
40   ``tx_rgb[4]``  sg13g2_IOPadOut16mA  2177.0       2763.0
41   ``tx_rgb[5]``  sg13g2_IOPadOut16mA  2283.0       2763.0
42   ``tx_rgb[6]``  sg13g2_IOPadOut16mA  2389.0       2763.0
43   ``tx_rgb[7]``  sg13g2_IOPadOut16mA  2495.0       2763.0
===  =============  ===================  ===========  ===========

The east side holds 25 pads (5 of them supply pads), numbered from the
north-east corner southwards, with a bond-pad pitch of at least 89 um.

===  ==============  ===================  ===========  ===========
Pad  Signal          Pad cell             Bond x (um)  Bond y (um)
===  ==============  ===================  ===========  ===========
44   ``tx_clk``      sg13g2_IOPadOut16mA  2763.0       2503.0
45   ``tx_valid``    sg13g2_IOPadOut16mA  2763.0       2414.0
46   ``tx_sol``      sg13g2_IOPadOut16mA  2763.0       2325.0
47   ``tx_sof``      sg13g2_IOPadOut16mA  2763.0       2236.0
48   ``VDD``         sg13g2_IOPadVdd      2763.0       2147.0
49   ``tx_rgb[23]``  sg13g2_IOPadOut16mA  2763.0       2058.0
50   ``tx_rgb[22]``  sg13g2_IOPadOut16mA  2763.0       1969.0
51   ``tx_rgb[21]``  sg13g2_IOPadOut16mA  2763.0       1880.0
52   ``IOVSS``       sg13g2_IOPadIOVss    2763.0       1790.0
53   ``tx_rgb[20]``  sg13g2_IOPadOut16mA  2763.0       1701.0
54   ``tx_rgb[19]``  sg13g2_IOPadOut16mA  2763.0       1612.0
55   ``tx_rgb[18]``  sg13g2_IOPadOut16mA  2763.0       1523.0
56   ``tx_rgb[17]``  sg13g2_IOPadOut16mA  2763.0       1434.0
57   ``VSS``         sg13g2_IOPadVss      2763.0       1345.0
58   ``tx_rgb[16]``  sg13g2_IOPadOut16mA  2763.0       1256.0
59   ``tx_rgb[15]``  sg13g2_IOPadOut16mA  2763.0       1167.0
60   ``tx_rgb[14]``  sg13g2_IOPadOut16mA  2763.0       1078.0
61   ``IOVDD``       sg13g2_IOPadIOVdd    2763.0       988.0
62   ``tx_rgb[13]``  sg13g2_IOPadOut16mA  2763.0       899.0
63   ``tx_rgb[12]``  sg13g2_IOPadOut16mA  2763.0       810.0
64   ``tx_rgb[11]``  sg13g2_IOPadOut16mA  2763.0       721.0
65   ``VDD``         sg13g2_IOPadVdd      2763.0       632.0
66   ``tx_rgb[10]``  sg13g2_IOPadOut16mA  2763.0       543.0
67   ``tx_rgb[9]``   sg13g2_IOPadOut16mA  2763.0       454.0
68   ``tx_rgb[8]``   sg13g2_IOPadOut16mA  2763.0       365.0
===  ==============  ===================  ===========  ===========

The south side holds 23 pads (5 of them supply pads), numbered from the
south-east corner westwards, with a bond-pad pitch of at least 96 um.

===  ================  =================  ===========  ===========
Pad  Signal            Pad cell           Bond x (um)  Bond y (um)
===  ================  =================  ===========  ===========
69   ``rx_bmode[3]``   sg13g2_IOPadIn     2500.0       105.0
70   ``rx_bmode[4]``   sg13g2_IOPadIn     2403.0       105.0
71   ``rx_bmode[5]``   sg13g2_IOPadIn     2306.0       105.0
72   ``VSS``           sg13g2_IOPadVss    2209.0       105.0
73   ``rx_bmode[6]``   sg13g2_IOPadIn     2112.0       105.0
74   ``rx_bmode[7]``   sg13g2_IOPadIn     2015.0       105.0
75   ``rx_power[0]``   sg13g2_IOPadIn     1918.0       105.0
76   ``IOVSS``         sg13g2_IOPadIOVss  1821.0       105.0
77   ``rx_power[1]``   sg13g2_IOPadIn     1725.0       105.0
78   ``rx_power[2]``   sg13g2_IOPadIn     1628.0       105.0
79   ``VDD``           sg13g2_IOPadVdd    1531.0       105.0
80   ``rx_power[3]``   sg13g2_IOPadIn     1434.0       105.0
81   ``rx_power[4]``   sg13g2_IOPadIn     1337.0       105.0
82   ``rx_power[5]``   sg13g2_IOPadIn     1240.0       105.0
83   ``IOVDD``         sg13g2_IOPadIOVdd  1143.0       105.0
84   ``rx_power[6]``   sg13g2_IOPadIn     1047.0       105.0
85   ``rx_power[7]``   sg13g2_IOPadIn     950.0        105.0
86   ``rx_power[8]``   sg13g2_IOPadIn     853.0        105.0
87   ``VSS``           sg13g2_IOPadVss    756.0        105.0
88   ``rx_power[9]``   sg13g2_IOPadIn     659.0        105.0
89   ``rx_power[10]``  sg13g2_IOPadIn     562.0        105.0
90   ``rx_power[11]``  sg13g2_IOPadIn     465.0        105.0
91   ``core_clk``      sg13g2_IOPadIn     368.0        105.0
===  ================  =================  ===========  ===========

The supply pads are listed below by rail.

=========  ===========  =================  ====  ======================
Rail       Use          Pad cell           Pads  Pad numbers
=========  ===========  =================  ====  ======================
``VDD``    core supply  sg13g2_IOPadVdd    6     5, 19, 32, 48, 65, 79
``VSS``    core ground  sg13g2_IOPadVss    6     12, 25, 39, 57, 72, 87
``IOVDD``  I/O supply   sg13g2_IOPadIOVdd  4     16, 36, 61, 83
``IOVSS``  I/O ground   sg13g2_IOPadIOVss  4     8, 29, 52, 76
=========  ===========  =================  ====  ======================

.. pad table end

2.3 Supplies
------------

The core runs from VDD at 1.2 V (1.08 to 1.32 V) and the pad ring from IOVDD
at 3.3 V (3.0 to 3.6 V). VSS and IOVSS are separate grounds on the die. Each
side holds three core supply pads, one IOVDD and one IOVSS pad. Every core
supply pad must be bonded, because the static-drop budget of the plan
(Dibber-CFP color-flow post-processor, section 9.3) assumes that the grid is
fed from all twelve.

2.4 Power and IR drop at the peak workload
------------------------------------------

The peak workload is the sustained-workload run of the testbench. It streams
four frames of 256 by 48 samples, each a full color box, at link rate with
persistence on and random velocity and power, and reloads the color map
during the third frame (Dibber-CFP verification, section 2). The sign-off
power and static IR checks take their activity from the peak window of that
run (the gapless frames at link rate with persistence on), which the run
marks with ``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns`` (436.2 to
556.2 us).

At that window, on the layout of flow run 59 (``make signoff`` of the
current RTL at 36ee669; not signed off, its open items are in the
project's status), the power check gives 166.2 mW at the typical corner: clock network 28.9 mW,
sequential cells 19.5 mW, combinational cells 16.7 mW, SRAM macros
24.0 mW and pad cells 77.1 mW. The core cells and macros thus take
89.1 mW, about 74 mA from VDD. The static
drop at that power is 6.96 mV (0.58%) on VDD and 12.3 mV (1.03%) on VSS,
within 1.6% on both rails, and so within 2% at 1.25 times the power. The
activity comes from a simulation without cell delays, so glitch power is
not included.

The figures below are the earlier ones, from flow run 30 (release 1.5's
RTL).

Flow run 30's power check took the activity
of every pin over the whole workload run (161,586 pins, all annotated), with
``core_clk`` at 9.708 ns, ``rx_clk`` at 10 ns and ``spi_sclk`` at 40 ns, and
its figures are therefore the whole run's average, not the peak. The results
at the typical corner are listed below.

=====================  ========
Group                  Power
=====================  ========
Clock network          16.2 mW
Sequential cells       10.7 mW
Combinational cells    7.4 mW
SRAM macros            6.2 mW
Pad cells              39.8 mW
Total                  80.3 mW
=====================  ========

The core cells and macros take 40.4 mW of the total, about 34 mA from VDD,
averaged over the whole run. The activity comes from a simulation without
cell delays, so glitch power is not included.

The specification limits the static drop to 2% of 1.2 V on each rail at 1.25
times the peak workload's power. A static drop scales with the current, so
the sign-off IR check holds each rail to 2% / 1.25 = 1.6% at the workload's
own power. The check solves the grid of flow run 30 with the core supply pads'
pin shapes on TopMetal2 as ideal sources and leaves out the pads' own
current. IOVDD and IOVSS feed no core cell and were not analysed. The worst
drop of each rail at the whole run's average power is listed below.

=====  ================  =================  ===========================================  =================
Rail   Drop at average   At 1.25 times      Worst node (x, y in um)                      Picture
=====  ================  =================  ===========================================  =================
VDD    2.56 mV (0.21%)   3.20 mV (0.27%)    ``DECAP_363_3602`` (2090.6, 1731.8)          ``runs/ir_vdd.png``
VSS    10.85 mV (0.90%)  13.56 mV (1.13%)   ``u_core/u_filter/u_atan2/hold15116``        ``runs/ir_vss.png``
                                            (368.4, 2030.1)
=====  ================  =================  ===========================================  =================

Both rails stay under 1.6% at the whole run's average power and under 2% at
1.25 times that power. On VSS
the worst node lies on the Metal1 row at y = 2030 um, at the west end of the
channel under the top frame-store row, where flow run 22 had its worst drop
as well. The pictures are drawn by ``flow/ir_map.py`` from the voltage tables
of the IR check. Each pixel shows the worst drop in its area, from blue at no
drop to red at the rail's worst drop.

2.5 Board load and drive
------------------------

Every input uses ``sg13g2_IOPadIn`` and every output ``sg13g2_IOPadOut16mA``,
a 16 mA driver. Timing is closed with the board conditions below.

===========================  ===================================================
Condition                    Value
===========================  ===================================================
Load on every output         10 pF
Transition on every input    1.0 ns
Output pad capacitance       2.1 pF Liberty limit, delay tables to 15 pF
===========================  ===================================================

Note that the 10 pF load lies above the output pads' Liberty limit. The
timing of the outputs is taken from the pads' delay tables, which cover it.
Traces that load an output beyond 15 pF are outside the timed range.

Edge rates at the pins. The output transitions at 10 pF below are read from
the kit's Liberty tables of ``sg13g2_IOPadOut16mA`` (linear between the 9 and
12 pF entries, at an input transition of 0.33 ns). They are table estimates
of the pad model, with the thresholds that the Liberty files define, not
measured or simulated at the board.

======  ============  ============
Corner  Rise at pin   Fall at pin
======  ============  ============
slow    3.75 ns       3.55 ns
typ     2.45 ns       2.27 ns
fast    1.73 ns       1.61 ns
======  ============  ============

Simultaneous switching. The die has 30 outputs of 16 mA each and one
``IOVDD`` and one ``IOVSS`` pad on each side (section 2.2). The east side
carries 20 of them (``tx_clk``, ``tx_valid``, ``tx_sol``, ``tx_sof`` and
``tx_rgb[23:8]``), with the side's ``IOVSS`` (pad 52) and ``IOVDD`` (pad 61)
between them; ``tx_rgb[7:0]`` lie on the north side. All 27 transmit
outputs other than ``tx_clk`` can change at the same ``tx_clk`` edge.
Simultaneous switching noise on the I/O supplies has not been analysed: the
installed kit gives no package or pad-ring supply model for it. The
receiving team should check ground bounce on the transmit bus with the
package model, and may need extra I/O supply pads on the east side or
slower board edges.

2.6 Link timing at the pins
---------------------------

Both links run on the beamformer's forwarded clock. ``tx_clk`` is ``rx_clk``
brought back out through an output pad, so the display side sees a
source-synchronous interface. The board must route ``tx_clk`` with the same
length as ``tx_rgb`` and the syncs. The budgets at the pins are given in the
interface document (Dibber-CFP interface, sections 3.1 and 4.1) and are
summarized below, with the worst port paths of flow run 30 from the
hand-off's port timing files.

=================  ==========================================  ==========  =========  =========
Ports              Requirement at the pins                     Setup slow  Hold slow  Hold fast
=================  ==========================================  ==========  =========  =========
Receive inputs     stable from 4.5 ns after a rising edge of   0.125 ns    1.372 ns   0.321 ns
                   ``rx_clk`` to the next rising edge
Transmit outputs   stable from 6.0 ns after a rising edge of   1.230 ns    0.720 ns   0.071 ns
                   ``tx_clk`` to the next rising edge, 10 pF
=================  ==========================================  ==========  =========  =========

In flow run 30 the receive inputs meet setup with 0.13 ns to spare at the
slow corner, and the transmit outputs keep 71 ps of hold at the fast corner
(``tx_rgb[18]``). Skew that the board adds between ``tx_clk`` and the data
comes out of that margin.

The beamformer must also keep the frame-gap rule of the interface document
(Dibber-CFP interface, section 3.2): at most 1,023 or at least 1,397 link
cycles between frames at W = 256. After a link error, a frame whose first
sample arrives at least 16/15 L + 64 core cycles after the offending sample
(348 link cycles at W = 256, with L as defined there) is accepted.

2.7 SPI timing
--------------

The SPI port is a mode-0 slave clocked at up to 25 MHz. The host launches
``spi_mosi`` on the falling edge of ``spi_sclk`` and the chip samples it on
the rising edge. The chip launches ``spi_miso`` on a rising edge and the host
samples it on the next rising edge. The timing at the pins is listed below.
From flow run 34 on, ``spi_sclk`` passes six delay cells ahead of its clock
mux and ``spi_mosi`` six ahead of its loads (section 4.1), so that the SPI
registers take ``spi_sclk`` 4.6 ns after its pin at the slow corner (1.0 ns in
flow run 33); ``spi_miso`` leaves that much later.

====================================================  ==========  ===================
Parameter                                             Value       Flow run 35 (slow)
====================================================  ==========  ===================
``spi_sclk`` period                                   40 ns min
``spi_mosi`` valid after the falling edge             16 ns max   setup slack 0.96 ns
``spi_miso`` valid after the rising edge              16 ns max   setup slack 11.5 ns
``spi_cs_n`` high between transfers                   100 ns min
``spi_cs_n`` falling to the first rising edge         20 ns min
``spi_cs_n`` low after the last rising edge           20 ns min
====================================================  ==========  ===================

A write is 24 rising edges (command byte, then 16 data bits, most
significant first) and a read is 32 (command, dummy byte, then 16 data bits
sampled by the host on edges 16 to 31). Bit 7 of the command byte is 1 for a
write, and bits 6:0 give the address (Dibber-CFP interface, section 5.2).

3 Bring-up
==========

3.1 Power-up and reset
----------------------

The chip has three resets, listed below with their minimum lengths.

==========================  ==========================================  ========================
Reset                       Clears                                      Minimum length
==========================  ==========================================  ========================
``rst_n`` low               every flop in every domain                  100 ns
Soft reset (CONTROL bit 0)  link domain, then core datapath, each on    one SPI write to the
                            its own clock edge; not the registers,      next (960 ns)
                            SPI or BIST
``spi_cs_n`` high           SPI shift register and bit counter          100 ns
==========================  ==========================================  ========================

The chip is brought up as follows.

1. Ramp VDD and IOVDD with ``rst_n`` low, ``test_mode`` and ``scan_en`` low
   and ``spi_cs_n`` high. ``test_mode`` must stay low in operation.
2. Start ``core_clk`` (103 MHz) and ``rx_clk`` (100 MHz), each within
   100 ppm of its rated frequency, and keep ``rst_n`` low for at least 100 ns
   with both clocks running.
3. Release ``rst_n`` with ``spi_cs_n`` high. The core and link domains leave
   reset 2 to 3 cycles of their own clock later.
4. Wait at least 100 ns before the first SPI transfer.
5. Read ID (0x00) and check for 0xCF01.

After ``rst_n`` the registers hold their reset values, the datapath waits for
``rx_sof`` and the color map holds whatever the macro held. The receive link
ignores samples until 8 ``rx_clk`` cycles after both the link domain and the
core datapath are out of reset. The register map is given in the interface
document (Dibber-CFP interface, section 7).

3.2 Register programming
------------------------

The registers are programmed in the order below. Every step is one SPI write
unless stated.

1. If BIST is to run, run it now (section 3.4). It ends in soft reset.
2. Write CONTROL = 0x0000 to leave soft reset. The color map refuses writes
   during soft reset and raises CONFIG_ERROR.
3. Load the color map (section 3.3).
4. Write WIDTH and HEIGHT. The geometry is valid when 8 <= W <= 256,
   W x H is even and 8 <= W x H <= 12,288. It takes effect at the first
   ``rx_sof`` after the pipeline is empty.
5. Write PERSIST, HOLD, POWER_THRESHOLD, WALL_THRESHOLD and TISSUE_THRESHOLD.
6. Write IRQ_ENABLE, and clear STATUS by writing 0x002F.
7. Write CONTROL = 0x0002 to enable persistence.
8. Start the receive link. The first frame after reset has no history.

A processing register (CONTROL bit 1, PERSIST, HOLD and the three thresholds)
is copied for each frame when its first pixel reaches the persistence stage,
so the registers can be changed while the display runs (Dibber-CFP
interface, section 7.2).

3.3 Color-map load
------------------

The color map holds 256 entries of 24-bit RGB, indexed by the persisted
velocity with index 128 at zero velocity. It is loaded as follows.

1. Write CMAP_ADDR = 0x0000.
2. For each entry in turn, write CMAP_RED with the red byte and then
   CMAP_GREEN_BLUE with green in bits 15:8 and blue in bits 7:0. The write to
   CMAP_GREEN_BLUE stores the entry and advances CMAP_ADDR.

A full load is 513 writes, about 0.55 ms at 25 MHz. The map can be reloaded
while the display runs, since a map write waits for a free core cycle and no
sample is lost. A pixel that reads an entry within 40 core cycles of its write
may see the old or the new value. BIST overwrites the map, so the map must be
loaded again after every BIST run.

3.4 Memory BIST
---------------

BIST runs March C- on every SRAM macro at once through the macros' BIST
ports. It is started and read over SPI as follows.

1. Write CONTROL = 0x0001 to enter soft reset.
2. Write CONTROL = 0x0005. A start is accepted only when CONTROL bit 0 was
   already set before this write, and otherwise raises CONFIG_ERROR.
3. Wait 10,246 core cycles (99.5 us at 103 MHz). Poll STATUS until
   BIST_DONE (bit 3) is set, or set IRQ_ENABLE bit 3 and wait for ``irq``.
4. Read BIST_PASS (0x0B) and BIST_FAIL (0x0C), then clear BIST_DONE by writing
   0x0008 to STATUS.

At 3 taps a good die reads BIST_PASS = 0x0FE3 and BIST_FAIL = 0x0000. The
result bits are listed below.

=======  =============================  ======================
Bits     Macros                         At 3 taps
=======  =============================  ======================
1:0      line buffers 0 and 1           used
4:2      line buffers 2 to 4            read 0
10:5     frame store 0 to 5             used
11       color map                      used
=======  =============================  ======================

BIST_BUSY (STATUS bit 4) is high while BIST runs, and the datapath stays in
soft reset until it ends. Registers can be read and written during BIST, but
a second start and any color-map write are refused with CONFIG_ERROR. The
BIST simulation of the final netlist of flow run 30 passed on every macro,
with BIST_PASS = 0x0FE3 and BIST_FAIL = 0x0000.

3.5 Malformed frames
--------------------

The chip checks every sample against the geometry in force. A sample at
index 0 of a frame must carry ``rx_sof`` and ``rx_sol``, a sample at column 0
must carry ``rx_sol``, and no other sample may carry either. The outcome of
each fault is listed below.

=============================================  ===================================================
Case                                           Outcome
=============================================  ===================================================
Sample without ``rx_sof`` while input waits    discarded silently
``rx_sof`` or ``rx_sol`` missing or misplaced  LINK_ERROR set, sample discarded, flush started
                                               if the pipeline holds pixels, input dropped up to
                                               the next ``rx_sof``
``rx_sof`` during a flush                      frame dropped, FRAME_DROPPED set
Frame with an invalid geometry                 frame dropped, CONFIG_ERROR set
=============================================  ===================================================

Input waits for ``rx_sof`` after reset and after a link error.

After a link error, the tails of earlier, complete frames are sent in full.
Of the malformed frame, pixel i is sent only when i + W + 2 (at 3 taps) is
less than the index of the offending sample, that is only when its whole
kernel arrived before the fault. The first frame accepted after a link error
or a dropped frame has no history.

4 Test
======

4.1 Test mode and scan enable
-----------------------------

With ``test_mode`` high, ``core_clk`` clocks every flop, the reset
synchronizers are bypassed, and the scan inputs and outputs take over their
pads. ``scan_en`` selects shift and opens every clock gate. Only scan shift
is constrained, so capture cycles should run at the shift period. During
shift the tester must hold ``rst_n`` high and ``spi_cs_n`` low, because both
clear flops asynchronously. ``tx_clk`` carries the shift clock in test mode.

In test mode the link clock mux takes ``core_clk`` from the core_clk pad's own
net, beside which it stands, so that the link registers arrive in shift about
as they do in operation, and the SPI clock mux takes it from the core tree's
north-east tap. In operation ``spi_sclk`` passes six delay cells ahead of its
mux and ``spi_mosi`` six ahead of its loads, so that the input's data moves
with its clock (the ECO's shift session, ``flow/eco.tcl``; from flow run 34).
From flow run 35 the ECO's last session (scan) repairs hold in shift again on
the routed wires, and can put delay cells beside the first registers of the
chains, ahead of their scan data pins (named
``eco_scan_scan_data_delay_*_cell``; five in flow run 35, none from flow run
37, where the resizer's 11 hold buffers sufficed). In operation the setup
and hold checks of those four scan data pins are disabled
(``func_scan.sdc``), since the scan enables are held at 0 there.

4.2 Scan chains
---------------

The chains of flow run 30 are listed below. Their flop order is in
``scan_chains.txt`` of the hand-off.

=====  ===================  =====  ==================  =====  =======  =======
Chain  Scan in              Pad    Scan out            Pad    Flops    Lockups
=====  ===================  =====  ==================  =====  =======  =======
0      ``rx_velocity[0]``   18     ``tx_rgb[0]``       34     1,080    0
1      ``rx_velocity[1]``   17     ``tx_rgb[1]``       35     1,080    0
2      ``rx_velocity[2]``   15     ``tx_rgb[2]``       37     1,080    0
3      ``rx_velocity[3]``   14     ``tx_rgb[3]``       38     1,080    2
=====  ===================  =====  ==================  =====  =======  =======

Chains 0 to 2 hold core-domain flops only. Chain 3 runs through the core,
link and SPI domains in that order, with a lockup latch (``sg13g2_dllrq_1``,
``scan_lockup_3_0`` and ``scan_lockup_3_1``) at each change of domain. Each
latch is transparent while the clock of the flop before it is low, so it
adds no shift cycle. A full load or unload takes 1,080 shift cycles. The scan
shift simulation of the final netlists of flow runs 30 and 34 passed on all
four chains, with 2,052 scan output bits compared.

4.3 Shift timing at the tester
------------------------------

The tester drives and strobes against the rising edge of ``core_clk`` at its
pin. The shift timing is listed below.

======================================  ===================================================
Parameter                               Value
======================================  ===================================================
Shift clock period on ``core_clk``      20 ns
Input drive                             change from 0 to 5 ns after the rising edge
Output strobe                           from 15 ns after the launching edge to the next edge
======================================  ===================================================

In flow run 37 the inputs meet hold in shift at every corner (sign-off
slack check; worst +0.035 ns at fast, on a receive capture register), so
the tester needs no hold beyond the drive window above. In flow run 35
``rx_velocity[3:2]`` had missed it at fast by up to 0.054 ns and needed
0.1 ns of hold at the tester; that note no longer applies from run 37 on.
The outputs met setup in shift with 3.58 ns to spare at the slow corner in
flow run 35 (``tx_rgb[6]``). Run 37's worst setup in shift, +2.27 ns at
slow, lies on ``rst_n``'s 9.7 ns bound; its output figure was not read.

4.4 Spare cells
---------------

Spare cells are placed for a metal-only change. Flow run 30 holds 144
clusters on a 12 by 12 grid over the core, about 179 um apart, each placed at
the nearest free site to its grid point. Every cluster holds the cells
below.

====================  =====  ==========  ===============================================
Cell                  Each   Die total   Connection
====================  =====  ==========  ===============================================
``sg13g2_sdfrbpq_1``  2      288         clock on a nearby core-clock leaf, reset high,
                                         data and scan inputs low
``sg13g2_nand2_1``    1      144         inputs low
``sg13g2_nor2_1``     1      144         inputs low
``sg13g2_inv_1``      2      288         input low
``sg13g2_mux2_1``     1      144         inputs low
``sg13g2_a21o_1``     1      144         inputs low
``sg13g2_buf_1``      1      144         input low
``sg13g2_tielo``      1      144         drives the cluster's low inputs
``sg13g2_tiehi``      1      144         drives the spare flops' reset
====================  =====  ==========  ===============================================

The 1,296 spare gates and flops make 2.59% of the 50,110 logic cells, and
every flop lies within 123.9 um of a cluster. Instance names follow
``spare_<cluster>_<cell>``, and ``spare_cells.txt`` of the hand-off gives the
centre of each. In flow run 30 the supply pins of every spare cell are on VDD
and VSS, and the sign-off grid check finds no supply pin off its net.
