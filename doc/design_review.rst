=============================================
Dibber-CFP design review
=============================================

1 Result
========

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. A second review of the same kind followed. Each
fault that could be shown with a failing case is listed below with its fix and
the test or run that covers it. The plan (Dibber-CFP color-flow
post-processor) carries every fix.

The testbench runs named below are the ``+test=`` runs of the top-level
testbench. The flow runs are recorded under ``runs/``.

2 Findings of the first review
==============================

The findings are listed below.

====  ==============================================  ========  ================================================  ==============================================
No.   Failing case                                    Severity  Fix                                               Covered by
====  ==============================================  ========  ================================================  ==============================================
R1    The pipeline steps only on input samples, so    high      the next frame pushes the tail out when it        runs ``flush`` (freeze after one frame, frame
      a frame's last 2W + 2 + D outputs (532 at                 follows within 1,080 core cycles; otherwise the   during a flush, W = 256 idle flush) and
      W = 256) wait for the next frame and never                core flushes with L zero-weight steps; a frame    ``geometry`` (geometry change between frames,
      leave when the input stops                                arriving during a flush is dropped and flagged    gaps inside and between lines)
R2    A reset synchronizer on ``spi_sclk`` releases   high      no synchronizer in the SPI domain; its shift      run ``spi`` (write and read 100 ns after
      only on the second edge of the first                      register and bit counter are cleared by           ``rst_n`` and after a soft reset)
      transfer, so two bits of the first command                ``rst_n`` and held clear while ``spi_cs_n`` is
      after reset are lost                                      high; 100 ns from ``rst_n`` to ``spi_cs_n``
R3    A BIST started in mid-traffic breaks the        high      a start is accepted only in soft reset; MEN and   assertion in every macro wrapper; run ``bist``
      datasheet rule of no access one cycle either              BIST_MEN low one cycle each side of BIST_EN       (start refused outside soft reset and in
      side of BIST_EN; after March C- every word is             edges; no history after BIST; the color map       mid-traffic, first frame after BIST without
      0 and would be blended as history                         must be reloaded                                  blend)
R4    A frame aborted after 5 samples leaves          high      ``rx_sol`` and ``rx_sof`` are checked against     run ``errors`` (short, long and aborted lines
      write-backs due where the next frame reads                the geometry; a mismatch sets LINK_ERROR,         and frames); assertion in the frame-store
      words 1 to 3, so a single-port macro sees a               flushes, drops input to the next ``rx_sof`` and   wrapper that no read meets a write
      read and a write in one cycle; a line over 256            marks the next frame without history; a word
      wraps the line-buffer address                             whose first pixel was read is written back
R5    Loading the color map only with the display     medium    an SPI write takes the port in a cycle without    run ``workload`` (full map reload during the
      off blanks 328 us, about 2.7 color boxes, on              a step, and one that has waited 32 cycles holds   box, no sample lost)
      every map change                                          back one step
R6    An even line length rule rejects W = 255,       medium    lines of 8 to 256 samples, W x H even and at      runs ``geometry`` (W = 255, H = 48) and
      H = 48, which is legal; the real hazard is an             least 8                                           ``errors`` (W = 255, H = 47 rejected)
      odd frame size
R7    Three frame-store rows of 336.46 um with        high      frame store the top 1,309 um of the core,         floorplan run, all macros legal, floorplan
      100 um channels need 1,309 um, more than the              persistence below it                              check in CI
      region held
R8    The control region was a 71 um strip for        high      control in the east strip, y 800 to 1,100         placed utilization per region from the first
      about 5,000 cells                                                                                           placement
R9    A read with no dummy cycles leaves 1.2 ns to    high      one dummy byte between address and data; the      run ``spi`` (status and BIST results read back
      load MISO after the request's round trip                  crossing bounded by ``set_max_delay``             right after they change)
R10   ``scan_replace`` crashes on the kit once the    medium    flops are replaced right after the floorplan      first flow run through placement
      power grid is built                                       and chains stitched after global placement
R11   The tap range was understated: 7 taps were      low       packed line-buffer words: 2, 4 and 5 macros at    trial synthesis at the chosen tap count
      said to need six line buffers                             3, 5 and 7 taps
====  ==============================================  ========  ================================================  ==============================================

The receive input budget was also corrected to 5.2 ns once the 0.3 ns
uncertainty is counted.

3 Findings of the second review
===============================

The findings below were found by reading, and each was then worked into the
plan and a test.

====  ==============================================  ========  ================================================  ==============================================
No.   Failing case                                    Severity  Fix                                               Covered by
====  ==============================================  ========  ================================================  ==============================================
S1    A flush of about 530 steps, one a cycle,        high      flush steps are made in 15 of every 16 core       run ``flush`` (W = 256, idle flush, every
      fills the output FIFO at 103 MS/s against a               cycles (96.6 MS/s), below the link rate           pixel arrives)
      100 MS/s drain, about 19 words in a 16-word
      FIFO at W = 256, so pixels of the last line
      are lost
S2    Flush steps that neither read nor write the     high      flush steps read and write the line buffers       runs ``flush`` and ``workload`` (last two
      line buffers leave the last two lines of a                exactly as sample steps, with a zero-weight       lines of each frame after an idle flush)
      frame with stale columns                                  sample
S3    An idle limit of 1,024 core cycles is 994       high      the flush starts after 1,080 idle core cycles,    run ``flush`` (frames 1,010 link cycles apart
      link cycles, so a gap of 995 to 1,023 link                above the 1,054 core cycles of a 1,023-cycle      are pushed out and keep their history)
      cycles starts a flush and drops the next                  gap; the long-gap rule becomes 1,397 link
      frame                                                     cycles at W = 256
S4    A link error in frame B while frame A's tail    high      an error starts a flush from the current          run ``errors`` (frame B fails right after a
      is still in the pipeline misaligns or loses               position, which sends the tails of complete       complete frame A, and A is sent in full)
      A's remaining pixels                                      frames and suppresses the malformed one
====  ==============================================  ========  ================================================  ==============================================

4 Findings from the layout records
==================================

The findings below were found by reading the records and pictures of flow
run 18. Flow run 19 holds the placement and tree trials that decided the
fixes, flow runs 20, 22 and 26 ran ``make signoff`` (run 22 is release 1.0),
flow run 23 holds the diode-pass and ECO trials on run 22's database, and
flow run 27 the tree, routing and ECO trials behind run 26. Flow runs 29
and 31 hold the ECO trials behind runs 30 and 32, both ``make signoff``
runs, and flow run 33, a ``make signoff`` run too, records its own trials
(release 1.2). Flow run 34, a ``make signoff`` run, brings the test-mode
clocks of C3 (release 1.3), and flow run 35, a ``make signoff`` run too, the
ECO's last scan session and the transmit tap stopped short of balance
(release 1.4). Flow run 37, a ``make signoff`` run on run 35's stages,
brings the disabled scan data checks of C3, and flow run 36, ``make
signoff`` from an empty build folder at the same commits, gives the same
figures (release 1.5).

====  ==============================================  ========  ================================================  ==============================================
No.   Failing case                                    Severity  Fix                                               Covered by
====  ==============================================  ========  ================================================  ==============================================
C1    Core clock insertion 5.26 ns and skew 3.01 ns   high      clock gates move to their registers'              ``flow/checks/clock_tree.py``: 4.30 / 1.84 ns
      at the slow corner: the latest sinks are                  centre; quadrants, gates that end early and       in run 20, 3.99 / 1.37 ns in run 22 and 3.17 /
      frame-store read registers on their gated                 leaves of spare flops alone get delay buffers     1.13 ns in run 26 (slow); in run 30 insertion
      read clock across their macro, the earliest               up to the latest quadrant's median; the H-tree's  3.63 ns and skew 1.01 ns at slow, the latest
      a spare flop on a shallow leaf                            branch buffers stand in columns clear of the      sinks behind a read gate whose parent net the
                                                                macros, with corner buffers on the taps' rows     ECO's copies lengthened; signoff ``clocks``:
                                                                (run 22's west branch net went round two macros:  clock-pin slew passes in run 30 (290 ps in
                                                                1.2 ns); the root stays at the core centre; the   run 26); tree trials of runs 19, 24 and 27;
                                                                ECO splits clock leaves by place where sink slew  ECO trials t3 and t4 of run 29 (3.54 and 3.51
                                                                is over (f503bd0); a clock gate whose tree gets   ns insertion); trial g2 of run 31: insertion
                                                                copies of its first buffer drives a buffer of     3.31 / 2.20 / 1.58 ns, skew 0.67 / 0.48 /
                                                                that size beside it (8eab0de)                     0.37 ns, spare flops at both ends; run 32:
                                                                                                                  see ``runs/32_signoff.rst``
                                                                ; the ECO's third round levels the core clock on  run 33: insertion 3.18 / 2.12 / 1.51 ns, skew
                                                                the second round's routed wires: it bypasses the  0.56 / 0.42 / 0.32 ns, pass at every corner
                                                                delay buffer ahead of a late gate, lifts a late   (``runs/33_signoff.rst``)
                                                                leaf one level and moves spare flops into the
                                                                spread (be92111)
                                                                ; a clock gate whose registers lie more than      run 61: tree-stage spread 0.540 to 0.523 ns
                                                                300 um from their centre gets a copy for each     on placement parasitics
                                                                group of them (8b74726)                           (``runs/61_tree_copies.rst``)
                                                                                                                  run 34: insertion 3.23 / 2.20 / 1.61 ns, skew
                                                                                                                  0.594 / 0.487 / 0.413 ns, pass at every corner
                                                                                                                  run 35: insertion 3.18 / 2.14 / 1.54 ns, skew
                                                                                                                  0.540 / 0.426 / 0.343 ns
C2    74 read registers of the lowest frame-store     high      every register that takes a macro output into     floorplan check (``make check``, CI), which
      row stood across the macro from its pins: 462             D (read and self-test capture registers), or      fails any listed register more than 50 um off
      fF read nets, Metal4 crossings with the                   drives one macro's input from Q, is placed by     its pin edge (275 off on run 18's placement);
      router's shorts, late read clocks                         script in a band along the pin edge under its     938 of 938 in their bands in run 22
                                                                pin before global placement, with its own clock
                                                                gates beside them
C3    In shift the link and SPI trees reach their     high      the ECO's shift session joins the link clock      signoff ``slack`` and ``clocks`` in shift:
      flops about 2.2 ns away from the core tree                mux's test-mode input to the core_clk pad's net   hold -2.72 ns and port skew 2.32 ns in run 22;
      (shift hold -2.22 ns, port skew 2.26 ns)                  beside it, so that the link registers arrive in   shift arrivals in run 19; ECO trial in run 23;
                                                                shift as in operation; six delay cells go ahead   run 33: -2.59 / -1.75 / -1.26 ns and 2.22 ns;
                                                                of the SPI mux's functional input and six ahead   run 34: hold -0.51 / -0.46 / -0.42 ns (slow /
                                                                of the loads of spi_mosi, so that the input's     typical / fast) on the output FIFO's write-
                                                                data moves with its clock in operation; hold in   pointer synchronizers and two scan inputs,
                                                                shift is repaired on the D pins of the link and   port skew 0.615 ns at slow (0.6 allowed), 0.38
                                                                SPI registers (a022b48); open: that repair works  and 0.27 ns at typical and fast
                                                                on placement parasitics for its new buffers and   (``runs/34_signoff.rst``)
                                                                no later round reads shift, and the second round
                                                                then delays the transmit tap by 0.63 ns (slow)
                                                                for the link port registers in operation; a
                                                                shift hold round on the third round's routed
                                                                wires is still to come
                                                                ; the second round balances the transmit tap on   run 35: hold in shift +0.14 / +0.0002 / -0.054
                                                                the latest registers and stops 0.08 ns short of   ns (slow / typical / fast), 2 endpoints at
                                                                balance at slow (09ecab7); a last scan session    fast; port skew in shift 0.554 ns at slow
                                                                repairs hold in shift on the third round's        (pass) (runs/35_signoff.rst)
                                                                routed wires, under operation's bound on the
                                                                receive inputs, and puts delay cells ahead of
                                                                the scan data pins that the resizer leaves short
                                                                (1f3d382 to 78f6b25); open: two scan inputs into
                                                                the chains' first scan data pins at fast, where
                                                                shift hold at fast and operation's bound at slow
                                                                leave no room
                                                                ; operation disables the setup and hold checks    run 37: hold in shift +0.19 / +0.12 / +0.035
                                                                of the scan data pins of the chains' first        ns (slow / typical / fast), no endpoint short;
                                                                registers (func_scan.sdc), whose scan enables it  port skew in shift 0.554 ns; slack and clocks
                                                                holds at 0, as flow/checks/scan_enable.py shows;  pass (runs/37_signoff.rst)
                                                                the scan session leaves those registers out of
                                                                the bound it carries into shift (359285a)
                                                                                                                  run 36 (make signoff from an empty build
                                                                                                                  folder): the same figures
C4    Setup -1.35 ns on 14 persistence endpoints      high      the ECO repairs with the routed wires' extracted  signoff ``slack``: -0.66 ns in run 20, -1.56
      after extraction, +0.33 ns at placement                   parasitics (run 22's worst path had a nor3_1 on   ns in run 22; the persistence paths pass in
                                                                108 fF and a hold buffer in it), moves the scan   run 26, whose -0.34 ns lies on the receive
                                                                lockup latches beside their loads, and repairs a  inputs; run 30 meets setup and hold in
                                                                second time on its first round's routed wires     operation at every corner (+0.005 ns setup at
                                                                (the second round to a 0.15 ns margin,            slow); runs 27 and 29; run 32: -0.20 ns on two
                                                                c412252)                                          clock-gate enables behind buf_1 fanout buffers
                                                                                                                  that the second round added and then routed
                                                                ; no sg13g2_buf_1 in the ECO's repair, and a      run 33: setup +0.165 ns at slow, hold +0.14 /
                                                                third round on the second round's routed wires    +0.06 / +0.01 ns in operation
                                                                (1189633)
                                                                                                                  run 34: setup +0.059 ns at slow, hold +0.16 /
                                                                                                                  +0.08 / +0.02 ns in operation
                                                                                                                  run 35: setup +0.069 ns at slow, hold +0.19 /
                                                                                                                  +0.12 / +0.053 ns in operation
C5    The test_mode pad pin has 2.69 ns of slew,      medium    the scan stitch buffers test_mode in groups of    signoff ``electrical``: the pad pin is within
      since repair runs under the functional case               eight as it does scan_en, and the placement       its limit in runs 20 and 22; run 30: 2 slew
      analysis                                                  repair releases the pad pin's case as well as     and 3 load pins over at slow (55 and 22 in run
                                                                the port's; the ECO sizes up drivers of pins      28), on cells with no larger size
                                                                over their limits on the extracted wire, and      run 32: 1 slew pin and 3 load pins at slow,
                                                                puts a buf_16 after a driver that has no larger   the load pins on the second round's fanout
                                                                size (8eab0de)                                    buffers
                                                                                                                  run 33: no slew, load or fanout pin over at
                                                                                                                  any corner
C6    The antenna repair's second detailed route      medium    open: the global-route repair takes a ratio       signoff ``routing``, ``antenna`` and ``lvs``:
      doubled the router's violations (146 to 287)              margin of 50; Metal4 over the macros is closed    46 shorts and 1 antenna net in run 22; no
                                                                to the detailed router; the diode pass takes      short, 4 antenna nets and no LVS short in run
                                                                decap and fill out only round its gates; guides   26, whose routing stage still ended at 484
                                                                that the antenna repairs mark congested are       violations after its diode pass (251 before);
                                                                routed again; the ECO routes the nets left        run 30: no short, no open, 1 antenna net,
                                                                shorted inside a macro again round the macros;    no router checker marker once final.odb keeps
                                                                final.odb is saved before extraction (1c1afa1);   the patches, 8 M1.e markers (cause in run 29);
                                                                Metal1 is closed 0.1 um round the macros in the   routing trial r1 of run 29: no M1.e pair at
                                                                routing stage (beae6da); a net left over the      macros 2 and 3; run 32: 0 antenna nets,
                                                                ratio gets a second diode pass (8eab0de)          drc as in ``runs/32_signoff.rst``
                                                                ; when a diode of the ECO's pass finds no free    run 34: the second round's pass stopped once
                                                                site, the pass's diodes go, the holes widen to    (DPL-0036) and repaired on the retry; 0
                                                                40 um round the listed gates and the pass runs    antenna nets
                                                                once more (a5024c4)
C7    A placement density of 0.60 packs the logic     medium    a density of 0.40 was tried: the logic spread     placed pictures of flow run 19,
      into dense blobs while the east strip and                 over the east strip and the clock's spread        ``runs/placed_units.png``
      the south-west stay empty                                 narrowed, but global-route overflow rose from
                                                                485 to 599 and setup at global route fell from
                                                                -1.42 to -4.62 ns before repair, so 0.60 stays;
                                                                the placement is pictured by unit
C8    The ECO stage is not in ``make signoff``        medium    the ECO is a stage of ``make signoff`` (commit    run 26: router violations 0 after the ECO,
                                                                e295475), splits clock nets under copies of       fanout misses 0, 17 trunk nets open; run 28
                                                                their driver and runs the diode pass; the clock   with f634f2d: no open, LVS clean; run 30 with
                                                                nets with a non-default rule are routed again     f503bd0: no open, no short, LVS and
                                                                (f634f2d), on the routing stage's guides, and a   parasitics pass, router violations 0; open:
                                                                second functional round repairs on the first      link port skew 0.66 ns in operation, the
                                                                round's routed wires (f503bd0); the second        receive end 0.79 ns after the transmit end
                                                                round delays the link clock's transmit tap        (trial t2 of run 29); run 32: link port skew
                                                                after moving the scan lockup latch on it to a     in operation passes, setup -0.20 ns (see C4)
                                                                buffer of its own (8eab0de)
                                                                ; a third round repairs on the second round's     run 33: setup met, no electrical pin over,
                                                                routed wires and levels the core clock (1189633,  router violations 0, no antenna net
                                                                be92111)
                                                                ; the shift session sets the test-mode clocks     run 34: setup met, no electrical pin over,
                                                                and repairs hold on the link and SPI registers'   router violations 0, no antenna net
                                                                D pins (a022b48, see C3)
                                                                ; a fifth session (scan) repairs hold in shift    run 35: five sessions, router violations 0 and
                                                                last, on the third round's routed wires           no antenna net after each
                                                                (1f3d382)
                                                                ; make signoff runs every stage from an empty     run 36: from an empty build folder, every
                                                                build folder, the ECO's five sessions among       stage's result byte-identical to the runs
                                                                them, with no stamp brought forward (run 36 at    before; SIGNOFF OPEN on the tool row only,
                                                                359285a and cd84ac4)                              make signoff status 0 (runs/36_signoff.rst)
====  ==============================================  ========  ================================================  ==============================================
