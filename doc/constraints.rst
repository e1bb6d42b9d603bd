=============================================
Dibber-CFP timing constraints
=============================================

1 Modes
=======

Dibber-CFP is timed in two modes. In the functional mode ``test_mode`` is
low, and the core, link and SPI domains run on their own clocks. In the scan
shift mode ``test_mode`` and ``scan_en`` are high, ``core_clk`` clocks every
flop, and the four chains run from ``rx_velocity[3:0]`` to ``tx_rgb[3:0]``.
Both modes are timed at the slow corner (1.08 V, 125 C, maximum RC) and the
fast corner (1.32 V, -40 C, minimum RC).

The modes are listed below.

=========  ================================  ==========================================
Mode       Files, in the order read          Case analysis
=========  ================================  ==========================================
func       ``constraints/func.sdc``,         ``test_mode`` = 0
           ``constraints/func_scan.sdc``
shift      ``constraints/shift.sdc``         ``test_mode`` = 1, ``scan_en`` = 1
=========  ================================  ==========================================

Every cell and net delay is derated by 5% either way (0.95 early, 1.05 late)
in both modes. Every input sees a board transition of 1.0 ns and every output
a load of 10 pF. That load lies above the output pad's Liberty limit of
2.1 pF, so the pads' outside pins are held to the range of their delay
tables, which reach 15 pF.

A flow that repairs against one file can use ``constraints/flow.sdc``. It
is the functional set with ``test_mode`` left free, so that ``core_clk``
also reaches the link and SPI trees and hold between the trees is repaired
for shift as well. Sign-off does not read it.

2 Clocks
========

The clocks are listed below. The setup uncertainty is 3% of the period and
the hold uncertainty 50 ps throughout.

============  =========  ==============  =====================  ========  =======
Clock         Period     Defined on      Mode                   Setup     Hold
============  =========  ==============  =====================  ========  =======
``core_clk``  9.708 ns   port            func                   0.292 ns  0.05 ns
``rx_clk``    10.000 ns  port            func                   0.300 ns  0.05 ns
``tx_clk``    10.000 ns  output port     func, from ``rx_clk``  0.300 ns  0.05 ns
``spi_sclk``  40.000 ns  port            func                   1.200 ns  0.05 ns
``scan_clk``  20.000 ns  ``core_clk``    shift                  0.600 ns  0.05 ns
============  =========  ==============  =====================  ========  =======

``tx_clk`` is a generated clock on its own output port, so the transmit
outputs are timed against the forwarded edge as it leaves the chip. In shift
the same port carries ``scan_clk``, and it is defined there from
``core_clk``. Clocks are propagated through the built tree in sign-off. The
three functional clocks are mutually asynchronous. They are not placed in
clock groups, and every path between them is bounded instead (section 4).

3 Port budgets
==============

3.1 Functional mode
-------------------

Port delays are given against the clock edge at the chip's pins. The budgets
are listed below.

==============================================  ============  ================  ============
Ports                                           Clock         Input delay       Output delay
==============================================  ============  ================  ============
``rx_valid``, ``rx_sol``, ``rx_sof``,           ``rx_clk``    0 to 4.5 ns
``rx_velocity``, ``rx_power``, ``rx_bmode``
``tx_valid``, ``tx_sol``, ``tx_sof``,           ``tx_clk``                      0 to 4.0 ns
``tx_rgb``
``spi_mosi``                                    ``spi_sclk``  0 to 16 ns from
                                                              the falling edge
``spi_miso``                                    ``spi_sclk``                    0 to 16 ns
``spi_cs_n``                                    ``spi_sclk``  0 to 16 ns from
                                                              the falling edge
==============================================  ============  ================  ============

The time left inside the chip follows from the period, the delay outside and
the setup uncertainty.

- The receive inputs have 10 - 4.5 - 0.3 = 5.2 ns from the ``rx_clk`` edge
  at its pin to the capture registers, for the input pad, the wire and the
  setup time. The
  insertion delay of ``rx_clk`` at the capture registers adds to this for
  setup. Because the input delay can be zero, the data path must be longer
  than that insertion delay, which the flow meets with hold buffers.
- The transmit outputs have 10 - 4.0 - 0.3 = 5.7 ns from the ``tx_clk``
  edge at its pin to the data at the pins. The forwarded clock and the data leave through the
  same output pad into the same load, so the pad delays cancel, and the
  budget covers the skew between the transmit registers and the forwarding
  point, the clock-to-output time and the wire. The hold check keeps the data
  from changing before the forwarded edge.
- The host launches ``spi_mosi`` on the falling edge, so
  20 - 16 - 1.2 = 2.8 ns remain to the next rising edge for the input pad and
  the setup time, plus the insertion delay of ``spi_sclk`` at the shift
  register.
- ``spi_miso`` is launched on the rising edge and sampled by the host on
  the next one, so 40 - 16 - 1.2 = 22.8 ns remain for the insertion
  delay of ``spi_sclk``, the clock-to-output time and the output pad into
  10 pF.

- ``spi_cs_n`` clears the SPI transfer flops, whose edge 23 takes a write.
  It is timed 0 to 16 ns from the falling edge of ``spi_sclk``, as
  ``spi_mosi`` is, with its hold check kept. The minimum of 0 ns puts its
  rise no earlier than the falling edge after the last rising edge, 20 ns
  after it at 25 MHz, which is the interface's rule for the host; the
  removal checks of the transfer flops and the hold check of the flop that
  takes the write give the margin against the insertion delay of
  ``spi_sclk``. The maximum of 16 ns puts its fall as late as 4 ns before
  the first rising edge, a harder case than the 20 ns that the interface
  asks of the host, which the recovery checks of the transfer flops hold to.

``rst_n``, ``scan_en`` and ``irq`` have no port delay. They are bounded as
described in section 4.

3.2 Shift mode
--------------

In shift every data input and output is timed against ``scan_clk`` with
0 to 5 ns of delay, which leaves 20 - 5 - 0.6 = 14.4 ns each way. This covers
the scan inputs on ``rx_velocity[3:0]``, the scan outputs on ``tx_rgb[3:0]``
and the other ports, which toggle during shift as their registers do.

4 Exceptions
============

4.1 Functional mode
-------------------

Each bound below is ``set_max_delay -ignore_clock_latency``, counted from the
launching register or the pin, and comes with ``set_false_path -hold`` on the
same paths. The bound of 9.7 ns is one core period, and it keeps the skew
between the bits of a Gray pointer below one period of either clock. No path
is declared false for setup, and no multicycle path is used.

The exceptions of the functional mode are listed below.

==================================  ======================================  ======  =====================================================
Paths                               Covers                                  Bound   Reason
==================================  ======================================  ======  =====================================================
``test_mode`` = 0                   clock muxes and reset bypasses          case    tied low on the board in operation
from ``rst_n``, ``scan_en``         chip reset, scan enable                 9.7 ns  an asynchronous clear and a static enable, against
                                                                                    which nothing outside is clocked
to ``irq``                          interrupt output                        9.7 ns  read by the host as a level
``rx_clk`` to ``core_clk``          input FIFO write pointer and words,     9.7 ns  pointers and the link domain's soft reset through
                                    output FIFO read pointer, FIFO side             ``cfp_sync``, words read only after their pointer
                                    resets, soft reset of the link domain           has passed it, resets through ``cfp_reset_sync``
``core_clk`` to ``rx_clk``          output FIFO write pointer and words,    9.7 ns  through ``cfp_sync`` or ``cfp_reset_sync`` on the
                                    input FIFO read pointer, core ready,            link clock
                                    soft reset, FIFO side resets
``spi_sclk`` to ``core_clk``        write and read request toggles, held    9.7 ns  toggles through ``cfp_sync``, address and data held
                                    address and data                                until the next request
``core_clk`` to ``spi_sclk``        read data                               9.7 ns  loaded within 8 core cycles of edge 7 and held,
                                                                                    sampled at edge 15
==================================  ======================================  ======  =====================================================

In operation the scan chains carry no data, but their paths are still timed.
Where a chain changes domain through a lockup latch, its path falls under
the bound of that pair of clocks.

``constraints/func_scan.sdc`` adds one exception, read after
``func.sdc``: ``set_disable_timing -from CLK -to SCD`` on the first register
of each of the four chains, the only core registers that ``rx_velocity[3:0]``
reach. In operation these paths would be ``rx_clk`` to ``core_clk``
crossings under the bound above, but they cannot occur: every scan flop's
enable (SCE) is ``scan_en`` and ``test_mode``, which the case analysis on
``test_mode`` holds at 0, so these registers load D. The cells' setup and
hold checks on SCD carry no condition on SCE, so the timer keeps them under
the case analysis. The proof is ``flow/checks/scan_enable.py``: with the two
functional files it finds every SCE pin of the database at 0, and with
``shift.sdc`` it fails (CI runs both on the stitched database, and
``make signoff`` the first on the final one). Shift times the same pins
against ``scan_clk``. Without the exception, the bound in operation and hold
in shift at the fast corner could not both be met on these pins (flow run
35: 0.15 ns of the bound left at slow, -0.054 ns of hold at fast). The four
register names are the chains' first flops as stitched
(``scan_chains.txt``); a name that matches nothing fails sign-off's
``sdc`` check, and the ECO's scan session stops when the names differ from
the stitch's first flops.

The flow's stages read ``func.sdc`` alone, so they keep the bound on these
pins; only the ECO's last session (section 4.4) and sign-off read
``func_scan.sdc``.

4.2 Shift mode
--------------

Shift has one clock, so it has no crossings. Its exceptions are the case
analysis and the bound of 9.7 ns on ``rst_n`` and ``spi_cs_n``, without a
hold check. The tester holds ``rst_n`` high and ``spi_cs_n`` low through
shift, because ``spi_cs_n`` clears the SPI shift register and bit counter.

4.3 Flow constraints
--------------------

With ``test_mode`` free, the flow constraints create port paths that neither
mode has. The exceptions that ``constraints/flow.sdc`` adds for them are
listed below.

=========================================  ======  =====================================================
Paths                                      Bound   Reason
=========================================  ======  =====================================================
from ``test_mode`` to registers            9.7 ns  static input
``core_clk`` to ``tx_clk``                 9.7 ns  transmit registers on ``core_clk`` occur only in shift
``spi_sclk`` through ``spi_mosi`` to       cut     SPI flops run on ``core_clk`` only in test mode, when
``core_clk``                                       no host drives the port
``core_clk`` through ``spi_miso`` to       cut     as above
``spi_sclk``
=========================================  ======  =====================================================

4.4 ECO constraint
------------------

The ECO's last session repairs hold in shift on the routed database, and
no session that reads the functional constraints follows it. A path from
the receive inputs to a core register in operation would fall under the
``rx_clk`` to ``core_clk`` bound of section 4.1, counted from the pin with
the inputs' 4.5 ns delay. That session therefore adds the same bound to its
shift constraints, counted from the tester's 5 ns delay:
``set_max_delay 10.2 -ignore_clock_latency`` from the receive inputs to the
core registers (9.7 - 4.5 + 5.0, read from the two constraint files by
``flow/eco.tcl``), leaving out the registers that ``func_scan.sdc`` names,
whose scan data checks operation disables. It makes the repair stricter and
is not an exception; sign-off does not read it.
