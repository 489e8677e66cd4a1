=======================
External timing budgets
=======================

The place-and-route timer judges each clock alone and ignores the pins, so the
timing of every external interface, the host port and the four links, is
budgeted here by hand. A figure marked *assumed* is not backed by a measurement
or by a document we have checked. The accelerator's figures are assumed because
the accelerator is not ours. The engine's I/O cell figures are assumed as well,
because the generic DDR tables of the *ECP5 and ECP5-5G Family Data Sheet*
(External Switching Characteristics) could not be opened while this budget was
written, and they must be replaced by the data sheet's grade-7 values. Where the
*ECP5 and ECP5-5G High-Speed I/O Interface* technical note gives an example
figure for the same kind of interface at its 400 MHz maximum, the link budget
uses it and marks it as such.


Host port
=========

Both directions carry 64 bits per cycle of a 100 MHz forwarded clock, 32 bits on
each edge. A half cycle (one unit interval) is 5.0 ns. In both directions the
sender places the clock edges a quarter period (2.5 ns) after each data
transition, so that every edge sits in the middle of its data eye.

Receive direction
-----------------

The accelerator forwards ``hp_rx_clk`` with the data. It enters the UL PLL on its
dedicated input (ball A2), and the PLL output ``clk_host`` clocks an ``IDDRX1F``
on each of the 33 receive pins. The rising edge captures bits [31:0] and the
valid bit, the falling edge bits [63:32] and the start bit.

The PLL takes its feedback from the ``CLKOP`` net, so ``CLKOP`` is in phase with
the pin clock where the feedback enters the PLL. The route to the feedback pin
does not follow the primary clock network to the I/O cells, and that network
delays ``clk_host`` on its way to the capture registers by a different amount,
while the data reach them through the input buffers only. The phase at the
capture registers is therefore not compensated by the feedback. We want ``clk_host`` at the capture register to trail the
data transitions by the same 2.5 ns as ``hp_rx_clk`` at the pins, and the
difference between the two insertion delays is trimmed with ``CLKOP_FPHASE`` in
steps of one eighth of a VCO period (208 ps at 600 MHz). The trim is not made
yet. It needs the routed clock delay to the host I/O cells, which nextpnr does
not report, and until then the phase row below is a requirement on the trim.

.. list-table:: Receive budget, per unit interval
   :header-rows: 1
   :widths: 60 14 26

   * - Item
     - ns
     - Source
   * - Unit interval at 100 MHz DDR
     - 5.00
     - clock period
   * - Skew between data and ``hp_rx_clk`` leaving the accelerator, ±0.50
     - 1.00
     - assumed (accelerator)
   * - Board skew between data and clock traces, ±0.10 (lengths matched
       within 15 mm)
     - 0.20
     - assumed (board)
   * - ``IDDRX1F`` setup 0.30 and hold 0.30
     - 0.60
     - assumed (data sheet to be checked)
   * - ``clk_host`` phase at the capture register against its ideal place
       after the trim, ±0.40
     - 0.80
     - assumed (requirement on the trim)
   * - PLL output jitter, ±0.10
     - 0.20
     - assumed
   * - Left for setup and hold, 1.10 each
     - 2.20
     -

Transmit direction
------------------

The data and ctl pins leave through ``ODDRX1F`` cells on ``clk_host``. The
forwarded clock ``hp_tx_clk`` leaves through one more ``ODDRX1F``, clocked by
``clk_host_90`` and driven 1 on its first half and 0 on its second. It is
therefore a copy of ``clk_host_90`` that has passed through the same kind of
output cell as the data, in the same bank (bank 1). Both clocks come from one
VCO, and ``clk_host_90`` starts 1.5 VCO periods (2.5 ns) after ``clk_host``
(``CLKOS_CPHASE`` one step above ``CLKOP_CPHASE`` and ``CLKOS_FPHASE`` 4), so the
quarter period is set by the PLL and not by any fabric or pad delay. The other
way of centring, launching the data on a shifted phase and the clock on
``clk_host``, would need the transmit words to cross from ``clk_host`` to the
shifted clock in the fabric with only a quarter period to spare. The
forwarded clock keeps running through a host reset.

.. list-table:: Transmit budget, per unit interval
   :header-rows: 1
   :widths: 60 14 26

   * - Item
     - ns
     - Source
   * - Clock edge after each data transition at the engine's pins
     - 2.50
     - PLL phase
   * - Skew between ``clk_host`` and ``clk_host_90`` at the output cells
       (two primary clock nets)
     - 0.20
     - assumed
   * - Skew between ``ODDRX1F`` outputs in bank 1, clock against data
     - 0.25
     - assumed (data sheet to be checked)
   * - Error of the PLL phase step between CLKOS and CLKOP
     - 0.05
     - assumed
   * - PLL output jitter
     - 0.10
     - assumed
   * - Board skew between data and clock traces
     - 0.10
     - assumed (board)
   * - Accelerator setup time, and the same figure for hold
     - 0.80
     - assumed (accelerator)
   * - Left for setup, and the same for hold
     - 1.00
     -

The two sides of the eye lose the same items, so the setup and hold margins are
equal, each 2.50 − 0.20 − 0.25 − 0.05 − 0.10 − 0.10 − 0.80 = 1.00 ns.

Pause and reset pins
--------------------

``hp_rx_pause``, ``hp_tx_pause`` and ``hp_reset_n`` are asynchronous levels and
have no setup or hold requirement. Each receiver synchronizes them, and the
interface specification states their effect in clock cycles. ``hp_rx_pause``
comes straight from a flip-flop on ``clk_host``. ``hp_tx_pause`` passes a
two-flop synchronizer before the transmit sequencer sees it. The bound the
engine must keep is that no packet begins later than cycle 8 after the first
``hp_tx_clk`` rising edge that finds ``hp_tx_pause`` high. In the host port
testbench (``make test-host``, seeds 1 to 60, synchronizer delay randomised per
bit) the latest packet began in cycle 7.

Links
=====

Each link direction carries four LVDS25 data lanes at 500 Mb/s and a forwarded
250 MHz clock, so one unit interval is 2.0 ns. The transmitter drives data and
clock through ``ODDRX2F`` cells on the same edge clock and ``CLKDIVF`` output,
clock edges in line with the data transitions. At the receiver the forwarded
clock enters on a PCLKT pair and drives the edge clock of the receive bank
through ``ECLKSYNCB``, and each data lane passes a ``DELAYF`` before its
``IDDRX2F``. Training sweeps each lane's ``DELAYF``, finds its widest stable
window and sets the delay in its middle (specification, Training and word
lock). Every static offset between a lane and the clock, in the cells, the board
and the cable, is therefore taken out at training, and the budget below holds
only what training cannot see: what varies from bit to bit, what drifts after
training, and the receiver's own window.

The ``DELAYF`` range must reach the middle of a window wherever the static
offset puts it, which needs at least one unit interval. With 128 taps of an
assumed 25 ps the range is 3.2 ns. Whole bits of lane-to-lane skew are removed
after the ``IDDRX2F`` by ``ALIGNWD`` and the four-word deskew FIFO of each lane,
which takes lanes up to three words (24 ns, 48 bit times) apart. Matched cable
pairs are assumed to stay within 1 ns of each other, far inside that.

.. list-table:: Link receive budget, per unit interval
   :header-rows: 1
   :widths: 60 14 26

   * - Item
     - ns
     - Source
   * - Unit interval at 500 Mb/s
     - 2.000
     - clock period
   * - ``ODDRX2F`` data against forwarded clock at the transmit pins, lane
       to lane and lane to clock, ±0.16
     - 0.320
     - technical note example (aligned transmit at 400 MHz), data sheet to be
       checked
   * - Transmit PLL and edge-clock jitter, seen as a change of the unit
       interval between clock and data, ±0.05
     - 0.100
     - assumed
   * - Duty-cycle error of the forwarded clock through the LVDS output and
       input buffers, which moves the falling-edge sample against the rising
       one under a single ``DELAYF`` setting, ±0.05
     - 0.100
     - assumed
   * - Intersymbol interference and crosstalk in board and cable, ±0.125
     - 0.250
     - assumed (board and cable)
   * - Drift of lane against clock after training, temperature and supply,
       ±0.10
     - 0.200
     - assumed
   * - ``IDDRX2F`` setup 0.32 and hold 0.32 at the pins, edge-clock tree
       included
     - 0.640
     - technical note example (centred receive at 400 MHz), data sheet to be
       checked
   * - ``DELAYF`` step that quantizes the chosen sample point, and the
       window edges found to one tap, ±0.025
     - 0.050
     - assumed (25 ps step)
   * - Left for setup, and the same for hold
     - 0.170 each
     -

The two sides of the eye lose the same items, so the sample point sits
2.000 − 0.320 − 0.100 − 0.100 − 0.250 − 0.200 − 0.640 − 0.050 = 0.340 ns
inside the eye, 0.170 ns on each side. The budget closes on assumed figures
only. Its largest items, the ``IDDRX2F`` window and the transmit skew, are the
technical note's examples for a 400 MHz interface and must be replaced by the
data sheet's grade-7 values. The training sweep itself measures the open window
of each lane at bring-up, and a window narrower than 0.64 + 0.45 ns (the
receiver's own window plus the items that move after training) would leave
no margin, so the window width found is the figure to read first on a board.

Checked and not checked
=======================

Every figure in the three budgets is arithmetic on assumed values or on the
technical note's examples, and no run has measured any of them. The testbenches
model the DDR cells with the latencies of the cell models, and their clocks have
ideal phases, so they check the word and bit order, the training and the pause
count in cycles but not the margins above. Still open are the ``CLKOP_FPHASE``
trim for the host receive side and the data sheet figures for the I/O cells.
