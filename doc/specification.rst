===============================
euporie-ar design specification
===============================

euporie-ar is the allreduce engine of a sixteen-node training appliance. Each
accelerator board carries one LFE5U-85F in CABGA554, and the sixteen boards are
cabled as a four-dimensional hypercube, so link *d* of node *n* goes to node
*n* xor 2\ :sup:`d`. The accelerator posts a descriptor through registers on
the host port. The engine then fetches the input vector from accelerator
memory, reduces it with the other fifteen nodes, writes the result back and
reports a completion record.

Vectors above a threshold run reduce-scatter and then all-gather on four rings
at once, and each ring carries a quarter of the vector. Shorter vectors run
recursive doubling over the four dimensions. Every node ends with exactly the
same bits, in a reduction order that this document fixes and that the
reference model reproduces.

We size the design for speed grade 7 from the start, because the grade-7 part
drops onto the same board with the same pins and clocks. Ports, registers,
host packets, the descriptor and the status codes are defined in the
*Interface specification*. Balls, banks and the clock routing evidence are in
the *Pin and bank plan*.

The figures in this document are computed from the design's parameters, and the
arithmetic is shown where the figure is derived. No simulation or
place-and-route run has measured any of them yet. The run records in ``runs/``
replace them as runs are made.


Units
=====

The design has seven kinds of unit. The requirements give an estimate of each
unit's LUTs, and the plan gives each a budget so that the whole engine packs to
at most 62,000 TRELLIS_COMB (74% of 83,640) and at most 192 DP16KD. We neither
pad nor cut the design to meet either. The measured figures come from ``make
area``, which synthesizes the whole engine with each unit kept as its own module
and counts its LUTs as nextpnr does (one per LUT4, two per CCU2C, six per
TRELLIS_DPR16X4). The first column is the netlist of 057e43b with the flow of
that time, and the second is 37cf452 with the present flow.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 10 11 11 9 21

   * - Unit
     - Count
     - Estimate, each
     - Budget, each
     - 057e43b, each
     - 37cf452, each
     - EBR, all
     - Job
   * - Link port (PHY and MAC)
     - 4
     - 3,400
     - 3,600
     - 4,130
     - 3,466
     - 48
     - lane gearing, training, deskew, framing, CRC-32, replay, credits, loss
       detection
   * - Ring slice (step engine, bank, arbiter, SECDED)
     - 4
     - 3,300
     - 3,800
     - 5,480
     - 3,093
     - 88
     - segment and step order of one ring, bank addresses, DMA requests,
       status token, 32 KB bank with SECDED
   * - Reduce lane
     - 4
     - 4,500
     - 4,000
     - 4,118
     - 3,854
     - 0
     - 64 bits a cycle in every format and operation
   * - Host port and segment DMA
     - 1
     - 4,000
     - 5,500
     - 7,009
     - 4,773
     - 17
     - DDR PHY, packet layer, DMA master on accelerator memory, outbound
       queues
   * - Recursive-doubling engine
     - 1
     - 2,500
     - 3,000
     - 5,160
     - 3,995
     - 10
     - short collectives on reduce lane 0
   * - Control and link management
     - 1
     - 2,000
     - 3,500
     - 7,966
     - 6,283
     - 10
     - registers, descriptor and completion queues, edge table, remembered
       aborts, watchdogs, event flooding
   * - Top level, clocks, resets, multiplexers
     - 1
     -
     - 600
     - 3,297
     - 2,770
     - 0
     - ring-to-link crossbar set by the node ID straps, the rings' transmit
       paths, lane sharing
   * - Total
     -
     - 53,300
     - 58,200
     - 78,346
     - 59,477
     - 173
     -

The whole netlist packs somewhat fuller than the sum of its units, because
nextpnr adds feed cells to carry chains: 78,285 TRELLIS_COMB at 057e43b and
60,395 (72.2%) at 37cf452, within the bar of 62,000 (the place-and-route record
has the figure of each release run). The sum of the unit budgets, 58,200, is
still missed by 1,277 LUTs, and the requirements' estimates, 53,300 in all,
by 6,177. The differences came from three rounds of changes:

* Synthesis runs with ``-nowidelut`` and maps four-input multiplexers to two
  LUT4 and a PFUMX (``flow/full/mux4_map.v``), which Yosys's own mapping does
  not find. This took about 2,800 LUTs off the whole engine, 1,030 of them in
  the top level's crossbar. The reduce lanes keep ABC's mapping, which is
  smaller for their shifters.
* Storage moved from LUT RAM to block RAM: the bank readers' beats (6 EBR a
  slice), the recursive-doubling step queues and result queue (6), the host
  port's register and record queues (7), and the control unit's record queue,
  counter totals, marks and descriptor queue (10 in that unit). The count went
  from 127 to 173 DP16KD.
* Counters of up to nine bits count without carry chains in the link ports and
  ring slices, since nextpnr adds two feed cells to every chain. Poison is kept
  as check bits instead of a slot table, and the link PHY's four eye searches
  share one datapath.
* The control unit (8,074 after the first round) accumulates its 23 counters
  with one adder in turn, hands out each link's edge updates from a scan,
  answers register reads from a registered OR of one-hot sources, counts its
  watchdogs in LUT RAM and checks a posted sequence number against the queue
  over nine cycles. It still holds the late-abort and part-abort records with
  merging, the polled-record hold, room for 52 records and the first-frame
  rule, and stays over its budget.
* The ring slices' parts exchange their progress as 4-bit block laps, compared
  by the sign of the difference, since no part runs more than two blocks
  behind the fetch. Slot *k* starts at bank word 64 *k* for every segment
  size, and the fetch and result writer share one adder each between the
  request address and the next block address (4,189 to 3,093 each).
* The host port's block-RAM queues use the RAM's own output register and one
  head register instead of three or four read-ahead slots, and the transmit
  word is an AND-OR of one-hot sources (6,289 to 4,773).
* The top level's crossbar needs a 4:1 multiplexer for every bit of a frame
  beat and header in each direction of each link, about 1,000 bits, and each
  ring's transmit path adds a two-entry skid buffer (about 540 LUTs), which the
  plan's 600 does not cover.

The mends that followed 37cf452 took the engine to 61,295 LUTs at 0d777da
(``make area``), packed to 62,283 TRELLIS_COMB and 177 DP16KD, 283 over the
bar. The host port grew to 6,107 (voiding a stopped part's reads, the
push-mode record slot and the tags of lost reads), the control unit to 6,669
with four more EBR (a copy of each neighbour's table parts and record merging
where records wait), the ring slices to 3,120 each and the recursive-doubling
engine to 4,031.

Counted collective numbers and the timing registers that followed them took
the engine to 64,796 LUTs at 7140872 (``make area``), with 178 DP16KD. Full
counts for the queued and started collectives, the alias drop and the
records unit's registered picks take it to 66,617 at f56e183, mapped without
ABC's ``&mfs``, which aborts on this netlist. The control unit has 10,332
(per-use marks words, queued uses' marks and counts, the count exchange and
the sequencer's compare cycle), each link MAC 2,885 with its ring VC skid
buffer, each ring slice 3,216 and the recursive-doubling engine 4,220 with
13-bit numbers. The host port has 6,233, the top level 2,773, each link PHY
714 and each reduce lane 3,948.

Multipliers are not used. The units meet at the interfaces below. All of them
run on ``clk_core`` except where a crossing is named, and the crossings are
listed under `Clock crossings`_.

.. list-table::
   :header-rows: 1
   :widths: 22 22 40 16

   * - From
     - To
     - What passes
     - Width
   * - Host packet layer
     - Control
     - register writes and reads, one at a time, and the read response back
     - 64 bits
   * - Host packet layer
     - Segment DMA
     - memory read data, through the inbound queue
     - 128 bits a core cycle
   * - Segment DMA, control
     - Host packet layer
     - read requests, result writes and records, through the outbound
       queues
     - 128 bits a core cycle
   * - Segment DMA
     - Staging bank arbiter
     - input writes into slots, result reads for the host
     - 128-bit words
   * - Ring step engine
     - Staging bank arbiter
     - own-copy reads, all-gather forwarding reads, result writes
     - 128-bit words
   * - Ring step engine
     - Reduce lane
     - received and own beats with format, operation, poison and tag
     - 64 bits
   * - Ring step engine
     - Link port, VC 0
     - transmit and receive frames, through a static crossbar set from the
       node ID straps
     - 64 bits and a 64-bit header
   * - Link port
     - Ring step engine
     - link up level of the link the ring receives on, through the same
       crossbar
     - level
   * - Control
     - Staging bank
     - ECC injection request and its double flag, and back the pulse of the
       word the flip went into
     - levels and a pulse
   * - Recursive-doubling engine
     - Link ports, VC 1
     - frames of step *d* on link *d*
     - 64 bits and a 64-bit header
   * - Recursive-doubling engine
     - Reduce lane 0
     - beats, with priority over ring 0 beat by beat
     - 64 bits
   * - Control
     - Link ports, VC 2
     - control frames (edge updates, table parts, abort events)
     - 64 bits and a 64-bit header
   * - Link ports
     - Control
     - link up level, link event pulse, peer identity, counters
     - levels
   * - Control
     - Step engines, recursive-doubling engine
     - descriptor, start, abort, final status
     - one descriptor
   * - Step engines, recursive-doubling engine
     - Control
     - progress pulses, ECC flags, part status
     - pulses and levels

The reduce lane has a fixed latency of six cycles, one beat a cycle and no
back-pressure, so a client holds a result slot free before it issues. Reserved
operation 3 returns the own operand unchanged. The lane must time at 100 MHz
or better alone on grade 7 (``nextpnr-ecp5 --out-of-context``), a third above
``clk_core``.

A link port accepts a transmit frame beat by beat. It raises ``tx_ready`` on
the first beat only when the VC has a credit and the port's staging queue has
room for a whole frame. On the ring VC the beats pass the port's skid buffer
first, which takes a beat whenever the link is up and it has room, so the
credit and room rule applies as beats leave it. The header fields come with the
first beat, except the poison bit, which the port takes with the last beat
(``tx_last``). The port
returns a receive credit when the consumer takes a frame's last beat.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 20 34 28

   * - Clock
     - Frequency
     - Source
     - Logic
   * - ``clk_host``
     - 100 MHz
     - ``hp_rx_clk`` through the UL PLL
     - host PHY, packet layer, host sides of the host queues
   * - ``clk_core``
     - 75 MHz
     - LL PLL from ``ref_clk_l``, VCO 750 MHz divided by 10
     - everything between the two ports
   * - ``clk_tx_l``, ``clk_tx_r``
     - 125 MHz, with a 250 MHz ECLK
     - LL and LR PLLs, VCO 750 MHz divided by 6 (SCLK) and 3 (ECLK)
     - transmit framing, replay buffer, ``ODDRX2F``
   * - ``clk_rx[d]``
     - 125 MHz
     - peer's forwarded 250 MHz clock on a PCLKT pair of the side's receive
       bank, through ``ECLKSYNCB`` and ``CLKDIVF``
     - receive gearing, deskew, CRC check, receive buffer write side
   * - ``clk_aon``
     - 25 MHz
     - ``ref_clk_l`` directly, no PLL
     - reset sequencer, link controllers, clock and framing watchdogs

Both reference inputs come from one 25 MHz oscillator. The transmit clock is
one frequency but two domains, because a corner PLL drives only the edge
clocks of its own side. Links 0 and 1 use ``clk_tx_l`` and links 2 and 3 use
``clk_tx_r``. ``clk_tx_l`` comes from the same VCO as ``clk_core``, but we
cross it like ``clk_tx_r`` so that both sides are built the same way.

Each side has exactly two ``CLKDIVF``, and the two receive links of the side
take both of them. ``CLKDIVF`` 0 takes only edge clock 0 and ``CLKDIVF`` 1 only
edge clock 1, so the two receive links of a side sit together in one receive
bank and use that bank's two edge clocks. The two transmitters of the side sit
in the other bank and share one edge clock there. The transmit SCLK therefore
comes straight from the PLL (``CLKOS``, 125 MHz) instead of a ``CLKDIVF``.
``CLKOS`` and ``CLKOP`` (250 MHz, into the transmit ``ECLKSYNCB``) come from
one VCO, so the phase between the two clocks of ``ODDRX2F`` is fixed at the
PLL. What remains is the difference in insertion delay between the primary
clock tree and the edge clock. Each ``ODDRX2F`` loads its four bits from the
SCLK domain into the edge-clock domain, so this hand-off is listed as crossing
X30 below with its bound, and ``CLKOS_FPHASE`` is trimmed from the clock
arrivals read out of the routed design. The *Pin and bank plan* records the
phase setting and shows from the Trellis database that each transmit PLL
reaches its side's ``ECLKSYNC`` and that the ``CLKDIVF`` pairing exists.

The UL PLL takes its feedback from the ``CLKOP`` net (``FEEDBK_PATH`` set to
``"CLKOP"``). How that feedback compares with ``clk_host`` at the host I/O
cells, and the ``CLKOP_FPHASE`` trim that makes up the difference, are given
in the *Timing budget*. ``CLKOP`` has phase 0 and
``CLKOS`` follows it by 90 degrees. ``CLKOS`` clocks only the ``ODDRX1F`` that
forwards ``hp_tx_clk``, which therefore sits in the middle of the data eye.
The margins of both directions, with the accelerator's figures marked as
assumed, are in the *Timing budget*. The clock arrival of the routed design at
the host I/O cells is to be read and checked against it for a release.

The receive logic of link *d* gets ``clk_rx[d]`` directly from its ``CLKDIVF``
output, and the ``IDDRX2F`` cells get the matching ECLK and SCLK pair. Each
received clock may be up to 100 ppm off the local reference. We need no rate
matching on the wire, because all the crossings below are flow controlled and
the core side of a link runs at 4.8 Gb/s against 2.0 Gb/s on the wire.
Place and route times every clock 100 ppm above its nominal frequency (the
clock inputs' ``FREQUENCY`` lines in the LPF, from which nextpnr derives the
rest), so a received clock at its fastest and a fast board oscillator are both
covered.

No reset drives ``CLKDIVF.RST`` or the ``STOP`` input of a receive
``ECLKSYNCB``, and the PHY ties both low. The free-running divider that
releases the receive reset counts on the ``CLKDIVF`` output, so a reset that
stopped this clock would never see the 16 toggles it waits for and would lock
the link out for good. The receive reset is a level held while the clock is
absent. The ``IDDRX2F`` cells take it, and its end after the 16 toggles acts
as the pulse that aligns their gearing to the running ``CLKDIVF`` output.

Crossing structures
-------------------

Every crossing between unrelated clocks uses one of the first four
structures below. The fifth, P, is the hand-off between two clocks of one VCO
inside an ``ODDRX2F``.

.. list-table::
   :header-rows: 1
   :widths: 8 30 36 26

   * - Code
     - Structure
     - Use
     - Routed-delay bound
   * - F
     - dual-clock FIFO with Gray pointers that move one count at a time, EBR
       for the large queues and LUT RAM for the short ones
     - frames and packets
     - skew across the Gray pointer bits below one source-clock period
   * - G
     - Gray counter that only ever steps by one
     - frame counts, control-word counts
     - skew across the bits below one source-clock period
   * - H
     - request and acknowledge handshake with bundled data, or a value stepped
       one count a cycle toward its target in the source domain and then sent
       as G
     - values that jump (returned credits, acknowledged sequence, NAK,
       discard entries, peer identity)
     - bundled data settled within two destination-clock periods
   * - S
     - two-flop synchronizer
     - levels (link up, pause, locks, divider bit, reset release)
     - path into the first flop below one destination-clock period
   * - P
     - phase-locked hand-off, both clocks from one VCO
     - the four bits an ``ODDRX2F`` loads from SCLK into the edge-clock
       domain
     - SCLK and ECLK arrivals at the cell within ±1.0 ns of each other

nextpnr ignores false paths, so the routed delay of each crossing is read from
the report and checked against its bound. The bound of P is the transfer
window of the cell. An ``ODDRX2F`` loads at the ECLK edge that falls with the
SCLK edge, and an arrival difference of half an ECLK period (2 ns) would move
the load to the neighbouring edge. We keep half of that for the cell's own
setup and hold, which leaves ±1.0 ns. The window is assumed until the data
sheet's figure has been checked. Both clock arrivals come from the routed
design, and ``CLKOS_FPHASE`` (steps of 167 ps) is set from their difference.

The testbench synchronizer model delays each bit by its own random zero or one
cycle, so a crossing that relies on its bits arriving together fails in
simulation.

Clock crossings
---------------

Here *T* is ``clk_tx_l`` for links 0 and 1 and ``clk_tx_r`` for links 2 and 3,
*E* is the 250 MHz edge clock of *T*, and *R* is ``clk_rx[d]``. Rows X10 to
X22, X26, X27, X30 and X37 exist once per link.

.. list-table::
   :header-rows: 1
   :widths: 6 12 12 38 6 26

   * - No.
     - From
     - To
     - What crosses
     - Type
     - Depth and width
   * - X1
     - host
     - core
     - memory read data, ring and recursive-doubling queues
     - F
     - EBR, 8 KB and 4 KB, 64 bits each side
   * - X2
     - core
     - host
     - ring result writes and ring completions
     - F
     - EBR, 4 KB, 64 bits each side
   * - X3
     - core
     - host
     - recursive-doubling result writes and their completions
     - F
     - EBR, 4 KB, 64 bits each side
   * - X4
     - core
     - host
     - events and records released for sending (completions whose parts
       all aborted and link records)
     - F
     - EBR, 16 records of two 64-bit words
   * - X5
     - core
     - host
     - memory read requests
     - F
     - LUT RAM, 16 headers
   * - X6
     - core
     - host
     - discard entries (sub-collective, collective sequence number)
     - H
     - five entries of 9 bits
   * - X7
     - pin
     - host
     - ``hp_tx_pause``
     - S
     - 1 bit
   * - X8
     - each side
     - other side
     - reset state of the two sides of each F, G and H crossing
     - S
     - 1 bit a side
   * - X9
     - aon
     - each domain
     - reset release, from the sequencer
     - S
     - 1 bit a domain
   * - X10
     - core
     - T
     - transmit frames of VC 0, 1 and 2 through the replay buffer (the
       written and freed frame counts cross as G)
     - F
     - EBR, 16 slots each (4 KB, 1 KB, 512 B)
   * - X11
     - R
     - core
     - received frames of VC 0, 1 and 2, committed a frame at a time after
       the CRC check (the committed frame count crosses as G)
     - F
     - EBR, 16 slots each (4 KB, 1 KB, 512 B)
   * - X12
     - core
     - T
     - frames taken by the consumer, per VC (the credits to return)
     - G
     - three 8-bit counts
   * - X13
     - R
     - T
     - in-order frames received (our acknowledgement)
     - G
     - 8 bits
   * - X14
     - R
     - T
     - NAK request with its sequence number
     - H
     - 9 bits
   * - X15
     - R
     - T
     - peer's cumulative acknowledgement and NAK, from its ACK groups
     - H
     - 9 bits
   * - X16
     - R
     - core
     - peer's cumulative returned credits, per VC
     - H
     - three 8-bit counts, stepped
   * - X17
     - R
     - aon
     - count of valid control words
     - G
     - 3 bits
   * - X18
     - R
     - aon
     - top bit of the received-clock divider, which no reset touches
     - S
     - 1 bit
   * - X19
     - R
     - aon
     - receiver locked, peer identity and its ready bit
     - H
     - 8 bits
   * - X20
     - aon
     - T
     - send training, send identity, link up
     - S
     - 3 levels
   * - X21
     - T
     - aon
     - retry limit reached, held until the link controller answers
     - H
     - 1 bit
   * - X22
     - aon
     - core
     - link up, miscabled
     - S
     - 2 levels
   * - X23
     - core
     - aon
     - soft reset bits of the ``CONTROL`` register
     - S
     - 1 bit each
   * - X24
     - PLL lock, ``hp_reset_n``, ``board_reset_n``
     - aon
     - reset causes
     - S
     - 1 bit each
   * - X25
     - pins
     - core, aon, T
     - ``node_id`` straps, which must not change while ``board_reset_n`` is
       high
     - S
     - 4 bits
   * - X26
     - R, T
     - core
     - CRC error and replay counts
     - G
     - 16 bits each
   * - X27
     - core
     - T
     - hold of ring frames longer than 128 bytes (``ring_hold``), and
       ``long_frame_busy`` back from T
     - S
     - 1 bit each way
   * - X28
     - host
     - core
     - one register access at a time, and its read response back
     - H
     - 77 bits in, 66 bits back
   * - X29
     - host
     - core
     - polled records released at the head of their result queue, one at a
       time, each named by its kind and collective sequence number
     - H
     - 12 bits
   * - X30
     - T
     - E
     - the four bits of each ``ODDRX2F``, loaded into its edge-clock register
     - P
     - 5 cells a link, 4 bits each
   * - X31
     - core
     - aon
     - core domain in reset, which holds the links in training, set
       asynchronously so that a reset shorter than a ``clk_aon`` cycle is seen
     - S
     - 1 bit
   * - X32
     - host
     - aon
     - host domain in reset, which holds the links in training, set
       asynchronously as X31
     - S
     - 1 bit
   * - X33
     - core
     - aon
     - soft core reset request, and its acknowledge back once clk_aon has held
       the core reset for 32 cycles
     - H
     - 1 bit each way
   * - X34
     - core
     - host
     - ``rd_active``, which gives the recursive-doubling results the next
       packet boundary
     - S
     - 1 bit
   * - X35
     - aon
     - core
     - microsecond toggle of the timebase
     - S
     - 1 bit
   * - X36
     - host
     - core
     - ``HOST_ERRORS`` count
     - G
     - 16 bits
   * - X37
     - aon
     - R
     - ``send_open``, which lets the receiver take frames once the link is up
     - S
     - 1 bit
   * - X38
     - core
     - host
     - part-abort and late-abort records released for sending, into the
       slot of the transmit side, which answers once it has taken or merged
       the record
     - H
     - one record of two 64-bit words
   * - X39
     - host
     - core
     - count of part-abort and late-abort records whose packet has started
     - G
     - 4 bits

The received frame buffer (X11) is written a word at a time, but its write
pointer jumps by a frame when a frame passes its CRC check. We therefore cross
the count of committed frames, which steps by one, and the reader takes the
frame's length from the stored header. The control-word count (X17) steps at
most once every eight ``clk_rx`` cycles, and ``clk_aon`` runs five times
slower than ``clk_rx``. That is safe for a Gray count as long as the skew bound
above holds, and ``clk_aon`` only asks whether the count has changed.

Resets
------

Each domain has its own reset, asserted asynchronously and released
synchronously. The sequencer in ``clk_aon`` derives them from
``board_reset_n``, ``hp_reset_n``, the PLL lock outputs, the soft reset bits
of ``CONTROL`` and the link controllers. A PLL that loses lock resets the
domains it clocks, so the LL PLL takes ``clk_core`` and ``clk_tx_l`` down
together.

Both sides of each F, G and H crossing are cleared together. Each side is
held in reset while the other side's reset, seen through X8, is asserted, and
each side's port stays off until it has seen the other side leave reset. No
port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - Domain reset alone
     - Cleared
     - Ports held off
     - Effect on the other nodes and recovery
   * - host
     - host PHY and packet layer, both sides of X1 to X7, X28, X29, X38
       and X39. The core drops the descriptor, completion and event queues
       and ends the running sub-collectives at this node without a
       completion.
     - ``hp_rx_pause`` is asserted and packets that start while it is
       asserted are dropped. ``hp_tx_ctl`` stays low.
     - The node holds its four links in training for 4 us, so the other
       nodes abort the running collectives with link down (1). The links
       retrain on their own. The edge table and remembered aborts are kept.
   * - core
     - all core logic, including registers, queues, the edge table (versions
       to 0) and remembered aborts, and both sides of each crossing with a
       core end
     - host port as for a host reset, link ports (``tx_ready`` and
       ``rx_valid`` low)
     - The four links are held in training until 4 us after the release, so
       the other nodes abort with link down (1). Tables are exchanged when
       the links come up.
   * - transmit left or right
     - framers, replay buffers and ACK state of the side's two links, both
       sides of their X10, X12 to X15, X21, X26 and X27
     - ``tx_ready`` of those links is low
     - The two links stop sending valid words. The far ends declare loss
       within the 2 us budget, and the local link controller takes the links
       down too, because training must clear sequence numbers and credits at
       both ends. Both links retrain after release.
   * - receive *d*
     - gearing, lock, deskew, CRC check, received ACK state, both sides of
       X11 and X13 to X19
     - ``rx_valid`` of link *d* is low, and the link is down
     - The reset is held while the received clock is absent and released
       after 16 toggles of the divider's top bit (2.05 us of clock). The
       link controller also pulses it whenever the link is declared down.
       The link then retrains.
   * - always-on
     - the sequencer and link controllers, which hold all other domains in
       reset
     - all ports
     - Comes only from ``board_reset_n``. The node restarts as at power-up,
       and its neighbours see its links drop.

The 4 us training hold is 100 cycles of ``clk_aon``. It is 2.1 times the
worst loss detection at the far end (1.88 us, derived under `Loss and abort`_),
so the far end always sees the loss. Each reset alone is tested in
mid-traffic, with an access in the first cycle after the reset ends.


Pins and banks
==============

The pinout is set first and frozen. The *Pin and bank plan* holds the ball of
each port, its I/O standard and the clock routing evidence. At bank level it
is as follows.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 50 18

   * - Bank
     - Side
     - VCCIO
     - Contents
     - Pins
   * - 0, 1
     - top
     - 1.8 V
     - host port, LVCMOS18, ``hp_rx_clk`` on the UL PLL's dedicated input
     - 71 of 72 balls
   * - 2
     - right
     - 2.5 V
     - receive of links 2 and 3
     - 10 pairs
   * - 3
     - right
     - 2.5 V
     - transmit of links 2 and 3, ``ref_clk_r`` on the LR PLL input
     - 10 pairs, 1 ball
   * - 4
     - bottom
     - 3.3 V
     - ``node_id[3:0]``, ``board_reset_n``
     - 5 balls
   * - 6
     - left
     - 2.5 V
     - transmit of links 0 and 1, ``ref_clk_l`` on the LL PLL input
     - 10 pairs, 1 ball
   * - 7
     - left
     - 2.5 V
     - receive of links 0 and 1
     - 10 pairs

Only the left and right sides drive LVDS. Each side has a transmit bank and a
receive bank, for the edge-clock reason given under `Clocks and resets`_. A
link uses five LVDS25 pairs in each. The forwarded clock and four data lanes of
the transmitter sit on A/B pairs (true LVDS outputs), and each received clock
sits on a PCLKT pair of the receive bank. Each LVDS port is declared on its
true pin and the placer adds the complement. The host port takes 34
pins in, 34 out, the two pause pins and ``hp_reset_n``.


Link
====

Lanes and gearing
-----------------

A link direction has four LVDS data lanes at 500 Mb/s and a forwarded clock,
which gives 2.0 Gb/s or one 16-bit word per 125 MHz cycle. Lane *l* carries
bits [4\ *l*\ +3 : 4\ *l*] of each word, and bit 4\ *l* goes first on the wire
(``ODDRX2F`` input D0). The transmitter sends an edge-aligned 250 MHz clock
through an ``ODDRX2F`` like the data. The receiver clocks ``IDDRX2F`` from the
forwarded clock, sets a ``DELAYF`` on each data lane during training so that
it samples mid-bit, aligns each lane's nibble with ``ALIGNWD`` and removes
lane-to-lane skew in a four-word FIFO per lane, so the lanes of a link may
arrive up to three words apart, whole bits included.

Training and word lock
----------------------

An end in Hold or Lock sends the training word 0x1111 with the marker 0x7777
as every eighth word. Each lane then carries 0001 with 0111 as its marker, and
every rotation of either nibble is distinct, so the receiver can find the
nibble boundary. The marker lines the lanes up in the deskew FIFO. No rotation
or lane mix of these nibbles (1, 2, 4, 8, 7, B, D, E) forms IDLE, START or the
ACK word, so the far end's framing check rejects training as it should.

.. list-table::
   :header-rows: 1
   :widths: 14 28 58

   * - State
     - Sends
     - Leaves when
   * - Hold
     - training words
     - the receive reset is released and any hold after a core or host reset
       has run out
   * - Lock
     - training words
     - each lane has its ``DELAYF`` set in the middle of its widest stable
       window, its nibble aligned, the lanes deskewed on the marker, and 64
       correct words arrive in a row
   * - Identify
     - training words with the identity word {0xB, node ID, 0b00, link number,
       ready, 0b000} in place of the training word two words after each marker
       (slot 1 of the eight-word cycle), ready set once this end has seen the
       peer's identity words
     - it has received 8 equal identity words with ready set and the expected
       identity (node ID xor 2\ :sup:`d`, link *d*) and has sent ready for 32
       ``clk_aon`` cycles, or it receives IDLE after a ready identity word. Any
       other word sends it back to Lock
   * - Up
     - IDLE, frames, ACK groups
     - loss is detected, the retry limit is reached, or a core or host reset
       starts

A wrong peer identity keeps the link in Identify, so a miscabled link is
reported and never used. An end entering Up sends IDLE before its first frame
or ACK group. The far end takes frames only once its own link controller is Up
and its MAC has left reset, which can be some hundreds of nanoseconds after
that IDLE, so a frame sent earlier may be dropped and comes back by replay.
Training clears sequence numbers, cumulative counters, the
replay buffer and the receive buffers at both ends. It sets the returned-credit
counts to zero at both ends, so the sender may again have the slot count of
frames unreturned on each VC, and the first ACK group after training carries
credits 0. Frames left in the replay buffer are not resent, because the
link-down rules below abort all collectives that used the link. Control
frames lost this way carry nothing that is not repeated, because the table
exchange after training and the flood over the other links bring the same
information. When an end comes up it sends its whole edge table, and the edge
goes up in the table as described under `Edge table`_.

Frame layout
------------

Between frames the transmitter sends IDLE (0x5A3C), a frame, or an ACK group.
A frame is a START word (0xC3A5), the 64-bit header as four words (bits 63:48
first), *len*/2 payload words and the CRC-32 as two words (bits 31:16 first).
Payload word *i* is bits [16\ *i*\ +15 : 16\ *i*] of the payload's beats in
order, so byte 0 of a beat is the low byte of its first word.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - vc
     - 0 ring data, 1 recursive-doubling data, 2 control
   * - 61:60
     - kind
     - 0 data, 1 first frame of a sub-collective on this link (aux holds the
       descriptor digest), 2 control event, 3 reserved
   * - 59:52
     - seq
     - link sequence number, filled in by the port
   * - 51:43
     - len
     - payload bytes, 0 to 256, a multiple of the element size
   * - 42:41
     - ring
     - ring number
   * - 40:33
     - coll_seq
     - collective number, bits 7:0 (the descriptor's ``coll_seq``)
   * - 32
     - phase
     - 0 reduce-scatter, 1 all-gather (recursive doubling leaves it 0)
   * - 31:28
     - step
     - ring step 0 to 14, recursive-doubling dimension 0 to 3, 15 for the
       status token
   * - 27:22
     - frame
     - frame index within the segment, 0 to 63 (recursive doubling counts
       modulo 64)
   * - 21
     - poison
     - the frame carries data derived from an uncorrectable error
   * - 20:16
     - seq_high
     - collective number, bits 12:8
   * - 15:0
     - aux
     - digest on kind 1, as below on kind 2, otherwise zero and reserved for a
       segment CRC

The control frames and the status token are sent as follows. Fields not named
are zero.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Frame
     - Fields
   * - Edge update
     - vc 2, kind 2, step 0, len 0, frame the edge number, phase 1 for up and 0
       for down, aux the version
   * - Table part *q*
     - vc 2, kind 2, step 1, len 32, frame *q*. Payload beat *k* carries edge
       8\ *q* + 2\ *k* in bits [16:0] and edge 8\ *q* + 2\ *k* + 1 in bits
       [48:32], each as {up [16], version [15:0]}, and an unknown entry as
       version 0. The header carries the sender's count of posts: bits 7:0 in
       coll_seq, 12:8 in seq_high and 19:13 in aux [15:9], with aux [8] set
       once the sender has taken its neighbours' count, aux [7] once it has
       posted, aux [6] to ask for the receiver's table parts, and aux [5:0] its
       age. Phase is 1 on the parts of a table loaded after a part with aux
       [6] set arrived on the link, until that table has been loaded, and 0
       otherwise
   * - Abort event
     - vc 2, kind 2, step 2, len 0, frame status × 8 + sub-collective. The
       aborted use's count has bits 7:0 in coll_seq, 12:8 in seq_high and
       19:13 in aux [15:9], and aux [3:0] is the raising node
   * - Status token
     - vc 0, kind 2, len 0, its ring, phase 1, step 15, frame 0 on the
       collecting pass and 1 on the distributing pass, poison and aux bit 0
       set for an error

The CRC-32 is the IEEE 802.3 polynomial, reflected, with initial value
0xFFFFFFFF and a final inversion, over the header (with its sequence number)
and the payload in wire order, each 16-bit word taken from bit 0 upward. The
transmitter computes it as the frame enters
the replay buffer and stores it there, so a replay buffer error is caught by
the far end.

Payload arithmetic
------------------

A frame of *P* payload bytes takes 7 + *P*/2 words. In the worst case one ACK
group of 4 words precedes each frame, because the reverse direction receives
frames at the same rate and the transmitter sends at most one ACK group
between two frames. The payload share of a direction is therefore
(*P*/2) / (11 + *P*/2).

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 18 17 17

   * - Payload
     - Frame words
     - With ACK group
     - Time on the wire
     - Payload share
     - Payload rate
   * - 256 bytes
     - 135
     - 139
     - 1.112 us
     - 128/139 = 92.1%
     - 1.842 Gb/s
   * - 128 bytes
     - 71
     - 75
     - 0.600 us
     - 64/75 = 85.3%
     - 1.707 Gb/s
   * - 64 bytes
     - 39
     - 43
     - 0.344 us
     - 32/43 = 74.4%
     - 1.488 Gb/s
   * - 0 bytes
     - 7
     - 11
     - 0.088 us
     - 0
     - 0

Only 256-byte frames reach the required 1.8 Gb/s per direction, with 2.3% to
spare. The edge table exchange adds four 32-byte control frames per link every
millisecond, 4 × (23 + 4) = 108 words or 0.864 us, which is 0.086% and leaves
1.840 Gb/s. That is the figure the bandwidth budget uses.

ACK groups and credits
----------------------

Acknowledgements and credit returns are never frozen into a stored frame. An
ACK group is the ACK word 0x96E1 and three words.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Word
     - Content
   * - 1
     - {ack_seq[7:0], nak, 7'b0}, where ack_seq is the last frame received in
       order
   * - 2
     - {credit0[7:0], credit1[7:0]}
   * - 3
     - {credit2[7:0], crc8[7:0]}

The credits are free-running cumulative counts of slots returned on each VC,
never deltas. crc8 covers the 40 bits before it, MSB first, with polynomial
0x07 and initial value 0. A group that fails its CRC is dropped. The receiver
of a group applies a count only when it moves forward, that is when the
difference modulo 256 is between 1 and 64 for ack_seq, or between 1 and the
slot count for a credit. A lost group therefore loses nothing. Between two
trainings ack_seq and the credit counts never move back. The last groups
before a link goes down at a reset may carry restarted counts, and the far
end ignores them by the same forward-only rule.

The transmitter inserts an ACK group at the next frame boundary whenever its
acknowledgement, NAK flag or any credit count differs from the last group
sent, whenever a duplicate frame has arrived, and at the latest 128 words
(1.024 us) after the last group started, busy or idle. An idle link thus still
acknowledges its last frame, and a lost group that only returned credits is
repeated.

Each VC has its own credits in units of one receive slot. A slot holds one
frame of up to 256 bytes on VC 0, 64 bytes on VC 1 and 32 bytes on VC 2. A
frame takes one credit whatever its length, and a sender holds at most as many
unreturned frames on a VC as the receiver has slots for it.

Replay
------

Sequence numbers are 8 bits, one space per link direction for all three VCs.
After training the first frame carries seq 0 and ack_seq starts at 255. Replay
is go-back-N.

* The receiver accepts a frame only if its CRC is good, its seq is the next
  expected and a slot is free. A frame with a bad header or CRC, or 1 to 127
  ahead of the expected seq, is dropped and sets NAK in the next ACK group,
  once for each expected seq. A word between frames that is not IDLE, START or
  ACK is taken as a damaged START word and sets NAK in the same way. A
  duplicate with a good CRC (1 to 128 behind) is dropped and answered with an
  ACK group, never with a NAK.
* A NAK or the replay timer makes the transmitter resend all unacknowledged
  frames in seq order before any new frame.
* The replay timer runs while frames are unacknowledged and restarts whenever
  ack_seq moves forward and when a replay starts. It is 512 cycles of
  ``clk_tx`` (4.096 us).
* A replay after which ack_seq has not moved by the next replay counts as
  failed. The trigger that follows the fourth failed replay in a row takes the
  link down.

After a frame that fails its header check or its CRC, and after a damaged
START word, the receiver cannot trust the frame's length. It discards every
word up to the next IDLE or START without checking them. An ACK word met while
discarding is skipped too, because it may be payload and the 8-bit check of
its group is too weak to reject a group made of payload. A skipped group is
lost like one that fails its check. Each session starts in the same state, so
the far end's last training words are dropped quietly.

The timer must exceed the worst acknowledgement round trip. Counted from the
first word of a 256-byte frame, that is the frame (1.080 us), the cable
(0.010 us, assumed), the far receiver up to the CRC check (0.100 us), the
crossing into its transmit domain (0.040 us), a 256-byte frame with its ACK
group already on the reverse wire (1.112 us), the cable again (0.010 us), our
receiver (0.100 us) and our crossing (0.040 us). The sum is 2.49 us, so the
timer has 1.6 us of margin.

The replay buffer is a dual-clock EBR of 1024 words of 64 bits (4 EBR),
written in ``clk_core`` and read in ``clk_tx``. Each VC owns 16 slots, and
each slot keeps the frame's header (with seq zero) and its two CRC states
beside the payload. The CRC is computed in ``clk_core`` as the frame enters
the buffer, and the transmitter folds the seq into it when it sends the frame.
A slot of VC 0 stays busy for about 4.2 us (the core write, the frame, the
2.49 us round trip and the freeing), so 256-byte frames need 4 slots and
128-byte frames 7. VC 1 needs about 10 slots of 64-byte frames. At most 48
frames are unacknowledged, within the limit of 64. The limit stays below half
the 256 sequence numbers, so the forward-only rule can always tell an old
number from a new one.

.. list-table::
   :header-rows: 1
   :widths: 22 18 10 50

   * - Receive buffer
     - Size
     - EBR
     - Need
   * - VC 0
     - 16 slots, 4 KB
     - 2
     - credit loop 2.93 us over 1.112 us a frame, 2.6 slots
   * - VC 1
     - 16 slots, 1 KB
     - 2
     - credit loop 1.84 us over 0.344 us a frame, 5.4 slots
   * - VC 2
     - 16 slots, 512 B
     - 2
     - control frames, rare

The credit loop of VC 0 runs from a frame's first word to its credit applied
at the sender. It is the frame (1.080 us), the cable and receive path
(0.160 us), the crossing into the core (0.050 us), the consumer reading 32
beats (0.427 us), the crossing back (0.050 us), a 256-byte frame with its ACK
group on the reverse wire (1.112 us) and the return path (0.050 us), 2.93 us
in all. VC 1 has the same loop with a 64-byte frame (0.312 us) and 8 beats
(0.107 us), 1.84 us. With the 4 replay EBR, a link port uses 10 EBR.

Virtual channels and priority
-----------------------------

At each frame boundary the transmitter picks, in this order, an ACK group
that is due, the replay, then VC 1 (recursive doubling), VC 2 (control) and
VC 0 (ring). A waiting control frame is passed over by at most four
recursive-doubling frames in a row, and after the fourth it goes next.

Recursive doubling goes ahead of control because of the latency budget. With
control first, the periodic table exchange (four control frames, 0.864 us)
could land in front of the last frame of a step and push the loaded 256-byte
latency past 8 us. The limit of four bounds the wait of a flooded abort,
because a 4 KB vector sends 64 frames a step on one link (22 us), which
would otherwise all go first. A 256-byte step sends only four frames on its
link, so the limit never delays it. Both waits are counted in the budgets
below.

While the node has a recursive-doubling collective running, ring frames are
cut to 128 bytes by the step engines, and a link port starts no ring frame
longer than 128 bytes that is already staged. Such a frame waits until the
recursive-doubling collective ends, which stalls only the ring and never
VC 1. The transmitter starts any frame only when all its beats are in the
staging queue, so the header's poison bit is known and the wire never runs dry
inside a frame. The recursive-doubling engine requests its input only once no
link is still sending a longer ring frame, so any wait it meets is at most one
128-byte frame. That delay comes before its last input word and is outside the
latency budget.

Each link MAC tells the engine through ``long_frame_busy`` (``clk_core``),
and the top level ORs the four flags. The transmitter sets it while a ring
frame longer than 128 bytes may still start or has words left to send, that
is from the time such a frame heads the VC 0 staging queue with ``ring_hold``
low as the transmitter sees it, through its selection, until its last word is
in ``tx_word``. A staged frame that ``ring_hold`` holds back does not
set it, because that frame cannot start before the collective ends. The flag
is registered in ``clk_tx`` and crosses through a two-flop synchronizer (X27),
so ``long_frame_busy`` follows the transmitter one ``clk_tx`` cycle and two to
three ``clk_core`` cycles late, at most 48 ns.

The engine reads the flag no earlier than 8 ``clk_core`` cycles (107 ns) after
it raises ``rd_active``, which drives ``ring_hold``. By then the hold has
crossed into ``clk_tx`` (at most three cycles, 24 ns), the flag has been
registered behind it (8 ns) and has crossed back (at most 40 ns), 72 ns in
all. A low flag then means that no longer ring frame is on the wire and none
can start until the hold falls. A replay is the exception, because a frame
that the far end has not acknowledged is resent whatever its length. The flag
rises while such a frame is resent, after the engine has stopped looking, so
a recursive-doubling frame can wait behind it. The link MAC testbench checks
the 48 ns bound against every longer ring frame on its wire, and the engine's
rule against forty holds at random times in a stream of longer frames.

Loss detection
--------------

A lost link is declared from two signs that do not depend on traffic. Both are
judged in ``clk_aon``, because ``clk_rx`` itself may be gone.

* Each received clock drives a five-bit free-running divider that no reset
  touches. Its top bit toggles every 128 ns and crosses to ``clk_aon``
  (X18). No toggle for 16 cycles of ``clk_aon`` (0.64 us) means the clock is
  lost.
* The receiver counts each valid control word (IDLE, START or ACK) that
  appears where a control word is due, and each frame whose CRC passes, in a
  Gray count (X17). The count must change at least every 38 cycles of ``clk_aon``
  (1.52 us). A healthy link shows a control word at least every 135 words
  (1.08 us), the longest frame.

Bad words between frames and failed frames take no part in loss detection.
While the receiver discards after a failed frame, a control word is due at the
next IDLE or START. A frame whose len was corrupted upward can be read past
its real end and swallow the next START, so an IDLE, START or ACK word inside a
frame counts as a control word when it arrives, whether the frame passes or
not. A frame whose CRC passes counts when its CRC is checked. Without that,
two frames sent back to back after an ACK group, the second with a damaged
START, would leave up to 262 words (2.096 us) with no count, because the ACK
group behind the discarded frame is skipped with it. The longest gap that one
bit error can cause is 143 words (1.144 us), from the ACK word before a
256-byte frame with a damaged START to the START behind that frame and the ACK
group that follows it, which leaves 0.376 us of the 1.52 us window. Each of the three control
words has both bit values on every lane, so no stuck lane forms one, and a
lane stuck in mid-frame is declared lost within the 1.88 us of `Loss and
abort`_ from the last control word before the fault, however many
control-valued payload words the frame held before it.

An end that declares loss stops its forwarded clock for 28 cycles of
``clk_aon`` (1.12 us) and then sends training words. The far end's clock watch
sees the stop within 0.64 us plus one divider toggle and the synchronizer,
about 0.88 us after the first end declared the loss, so both ends see it well
inside 2 us without waiting for the framing window. Acknowledgement stalls are left to
the replay timer and the retry limit. After a loss, the link controller pulses
the receive reset and the link retrains on its own, with no register access.

Protocol model results
----------------------

Two Murphi models of the link protocol were checked before the link RTL was
written (``make model``, run record in ``runs/murphi.md``). The message model
has two ends, a lossy and corrupting wire each way, frames on two VCs with
their own credits, ACK groups, replay, the retry limit and retraining. It uses
2-bit sequence numbers with a window of 2, because 3 bits did not finish within
the five-minute limit. The pipeline model follows the transmit path cycle by
cycle from admission in ``clk_core`` through the replay slots to the wire, with
1-bit credit counters and a far end that takes each frame as it leaves. Both
check in-order delivery of every frame exactly once, credit ownership and
freedom from deadlock, and each caught every bug planted in a copy.

The models settled these rules, which the sections above follow.

* At most half the sequence space is unacknowledged. The receiver takes a
  frame 1 to W-1 ahead of the expected seq as a gap and one 1 to W behind as a
  duplicate. With a window of 3 on 2-bit numbers a replayed duplicate reads as
  a gap, and one CRC error then takes the link down.
* A duplicate triggers an ACK group and never a NAK. A NAK is sent once per
  expected seq and re-armed by each frame taken in order and by training.
  NAKing duplicates, or repeating the NAK until the gap fills, lets a single
  fault take the link down.
* The ACK-group request is a comparison of the current counts with the last
  group sent, not a flag set by a crossing, because a flag loses a count that
  moves while a group is on the wire. The periodic refresh is needed, since a
  lost group that only returned credits otherwise deadlocks its VC.
* A NAK or a timer expiry replays from the oldest unacknowledged frame after
  the acknowledgement carried in the same group is applied. A NAK with nothing
  outstanding is ignored. With a limit of R, R replays in a row without
  progress are allowed and the next trigger takes the link down.
* Training clears the sender's sequence numbers, replay pointers, retry count
  and replay buffer. It clears the receiver's expected seq, NAK and ACK state
  and buffers. The returned-credit counts restart at zero at both ends, so the
  sender may again have the slot count of frames unreturned on each VC, and
  the first ACK group after training carries credits 0. Without the receiver's
  reset, credit ownership breaks.
* No frame from before a training may be taken after it. In the model each
  end's training words carry a training id, the second training word echoes
  the peer's id, and an end pairs only on an echo of its current id. The
  link PHY's identity word carries no such id and relies on the flush time of
  its hold and lock states instead, which the untimed model cannot show. This
  is listed as a known issue.
* In the pipeline, the registered grant counts the first beat taken in the
  same cycle for both credit and replay space, or two header-only frames back
  to back overspend. A slot is reused only after its release has crossed back.

The pipeline model follows the plan's admission-time sequence numbers and
2 > 1 > 0 priority. The link MAC assigns sequence numbers as frames go on the
wire, picks VC 1 before VC 2 with the limit of four, and has hazards of its own
(the cycle-ahead boundary decision, the three-stage ACK path, two-phase
freeing). Bringing the pipeline model into line with the RTL is an open item
in the known issues of the README.


Rings
=====

Cycles and ring numbering
-------------------------

The two rings are edge-disjoint Hamiltonian cycles of the 4-cube.

* Cycle A is 0 1 3 2 6 7 5 4 12 13 9 11 15 14 10 8.
* Cycle B is 0 2 10 11 3 7 15 13 5 1 9 8 12 14 6 4.

Each consecutive pair, including the last and first, differs in exactly one
bit, each list holds all sixteen nodes once, the two cycles share no edge, and
together they use all 32 edges of the cube. Ring 0 runs A forward and ring 1
runs A backward (the reversed list, 8 10 14 15 11 9 13 12 4 5 7 6 2 3 1 0).
Ring 2 runs B forward and ring 3 runs B backward (4 6 14 12 8 9 1 5 13 15 7 3
11 10 2 0). The position of a node on a ring is its index in that ring's list,
and position *p* sends to position *p* + 1 mod 16.

Each link direction carries exactly one ring. At node 0, for example, ring 0
sends to node 1 on link 0 and receives from node 8 on link 3, ring 1 does the
reverse, ring 2 sends to node 2 on link 1 and receives from node 4 on link 2,
and ring 3 does the reverse. The step engines reach the link ports through a
crossbar set from the node ID straps at reset, following this table. Rings 1
and 3 swap the send and receive links of rings 0 and 2. Each ring's transmit
path passes a two-entry skid buffer before the crossbar, and each link MAC
takes the ring VC through a second one, because the MAC's own ready is
combinational and the MACs sit at the edges of the die. Both sides of the
crossbar therefore see a ready from a flip-flop, and a frame takes two more
``clk_core`` cycles to reach the link. When the ring's send link goes
down, the path throws away the rest of the frame under way, whether the link
took part of it or its first beat still waits in the skid buffer. The slice
always completes a frame it has begun, and the link's port has forgotten what
it took, so passing the rest on would open the next session with a frame whose
header and CRC cover beats that were never stored. The abort that the edge
update brings then stops the slice.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Node
     - Positions on rings 0, 1, 2, 3
     - Ring 0 sends on
     - Ring 0 receives on
     - Ring 2 sends on
     - Ring 2 receives on
   * - 0
     - 0, 15, 0, 15
     - 0
     - 3
     - 1
     - 2
   * - 1
     - 1, 14, 9, 6
     - 1
     - 0
     - 3
     - 2
   * - 2
     - 3, 12, 1, 14
     - 2
     - 0
     - 3
     - 1
   * - 3
     - 2, 13, 4, 11
     - 0
     - 1
     - 2
     - 3
   * - 4
     - 7, 8, 15, 0
     - 3
     - 0
     - 2
     - 1
   * - 5
     - 6, 9, 8, 7
     - 0
     - 1
     - 2
     - 3
   * - 6
     - 4, 11, 14, 1
     - 0
     - 2
     - 1
     - 3
   * - 7
     - 5, 10, 5, 10
     - 1
     - 0
     - 3
     - 2
   * - 8
     - 15, 0, 11, 4
     - 3
     - 1
     - 2
     - 0
   * - 9
     - 10, 5, 10, 5
     - 1
     - 2
     - 0
     - 3
   * - 10
     - 14, 1, 2, 13
     - 1
     - 2
     - 0
     - 3
   * - 11
     - 11, 4, 3, 12
     - 2
     - 1
     - 3
     - 0
   * - 12
     - 8, 7, 12, 3
     - 0
     - 3
     - 1
     - 2
   * - 13
     - 9, 6, 7, 8
     - 2
     - 0
     - 3
     - 1
   * - 14
     - 13, 2, 13, 2
     - 2
     - 0
     - 3
     - 1
   * - 15
     - 12, 3, 6, 9
     - 0
     - 2
     - 1
     - 3

Segment cut
-----------

The cut works in 8-byte beats, so that every segment starts on a beat and no
unit has to realign data. Let *e* be the element size (4 bytes for fp32 and
int32, 2 for bf16 and fp16) and *L* the vector length in bytes. A descriptor
length that is not a multiple of *e* is invalid (6). The vector spans *W* =
ceil(*L*/8) beats. The segment size *S* is 256, 512 or 1024 bytes, so a
segment holds *s* = *S*/8 beats. With *k* rings in the ring mask, a block has
*n* = 16\ *k* segments (64 with all four rings).

* There are *B* = floor(*W* / (*n* · *s*)) full blocks. Segment *i* of block
  *b* holds beats *b*\ ·\ *n*\ ·\ *s* + *i*\ ·\ *s* onward, *s* of them.
* The remaining *w* = *W* − *B*\ ·\ *n*\ ·\ *s* beats, when there are any,
  form a short block. With *q* = floor(*w* / *n*) and *r* = *w* mod *n*,
  segment *i* of the short block holds *q* + 1 beats if *i* < *r* and *q*
  otherwise, in order, starting at beat *B*\ ·\ *n*\ ·\ *s* + *i*\ ·\ *q* +
  min(*i*, *r*).
* Segment *i* of a block belongs to the floor(*i*/16)-th ring present in the
  mask, counted in ring-number order, as that ring's segment *j* = *i* mod 16.
* A block is one round of each ring in the mask.

A segment with no beats still runs all its steps with header-only frames
(len 0). A vector of length 0 completes at once with status OK and sends no
frame. Within a segment, frames carry 32 beats (16 while a recursive-doubling
collective runs) and the last frame carries the rest, so len is always a
multiple of 8. When *L* is not a multiple of 8, the vector's last beat holds
*L* mod 8 valid bytes. The segment DMA fills its other bytes with zero on
fetch, they are reduced like any others, and the last memory write of the
vector ends at the vector's last byte (the end code of the Interface
specification), so padding never reaches the accelerator.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Vector
     - Full blocks
     - Short block
   * - 0 bytes
     - 0
     - none, completes at once with OK
   * - fp32, 1 element, S = 1024, all rings
     - 0
     - one beat, 4 valid bytes. Segment 0 of ring 0 holds it, the other 63
       segments are empty and run with len-0 frames
   * - fp32, 63 elements (252 bytes), S = 1024, all rings
     - 0
     - 32 beats, the last with 4 valid bytes. Segments 0 to 31 (rings 0 and
       1) hold one beat each, rings 2 and 3 run empty
   * - bf16, 101 elements (202 bytes), S = 512, all rings
     - 0
     - 26 beats, the last with 2 valid bytes. Segments 0 to 25 hold one beat
       each. Segment 25 is ring 1's segment 9 and starts at byte 200
   * - fp32, 16,484 elements (65,936 bytes), S = 1024, all rings
     - 1
     - 8242 beats, 8192 in the full block. 50 remain, so segments 0 to 49
       hold one beat and 50 to 63 are empty
   * - fp32, 600 elements (2400 bytes), S = 256, mask 0b0101
     - 0
     - 300 beats on 32 segments of rings 0 and 2. 300 = 9 · 32 + 12, so
       segments 0 to 11 hold 10 beats and 12 to 31 hold 9
   * - fp32, 1 MiB, S = 1024, all rings
     - 16
     - none, 16 rounds of each ring

Step order
----------

At ring position *p*, reduce-scatter step *k* (0 to 14) sends segment
(*p* − *k*) mod 16 and receives segment (*p* − *k* − 1) mod 16, which the lane
reduces with the node's own copy. After step 14 the node holds the full result
of segment (*p* + 1) mod 16. All-gather step *k* (0 to 14) then sends segment
(*p* + 1 − *k*) mod 16 and receives and stores segment (*p* − *k*) mod 16.

As an example, take node 0 on ring 0 (position 0, sending to node 1 and
receiving from node 8).

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Step
     - Sends segment
     - Receives segment
   * - reduce-scatter 0
     - 0 (own input)
     - 15 (node 8's input), reduced with own copy
   * - reduce-scatter 1
     - 15 (nodes 8 and 0)
     - 14 (nodes 10 and 8), reduced with own copy
   * - reduce-scatter 14
     - 2
     - 1, reduced with own copy, which completes segment 1
   * - all-gather 0
     - 1 (own result)
     - 0 (node 8's result), stored
   * - all-gather 14
     - 3
     - 2, stored, which completes the vector

Steps stream frame by frame. A node forwards a frame as soon as it is reduced,
so the link stays busy across steps when a segment has at least two frames.
The condition is (*F* − 1)\ ·\ *T* ≥ *L*, where *F* is the number of frames in
a segment, *T* = 1.112 us is a 256-byte frame with its ACK group and *L* =
0.503 us is the hop from the last word of a frame to the next step's frame
(cable 0.010, receive 0.150, reduce 0.293, crossing into ``clk_tx`` 0.050).
Segments of 512 and 1024 bytes meet it. A 256-byte segment leaves a gap of *L*
per step and runs at 1.112 / 1.615 = 69% of the link, so large vectors should
use *S* = 1024. Rounds stream in the same way, because the first frame of
round *b* + 1 follows the last all-gather frame of round *b* on the same link.

Sub-collectives of one ring run one at a time in the order they were posted.

Bank slots
----------

A staging bank is 2048 words of 144 bits (128 data bits as two (72,64)
SECDED words), built from sixteen ``PDPW16KD`` blocks four wide and four deep,
with one write port and one read port. It holds 32 slots of *S* bytes, two
rounds of sixteen segments. Segment *j* of round *b* lives in slot 16\ ·\ (*b*
mod 2) + *j*, and 32 slots of 1 KB fill the 32 KB bank exactly.

Each ring slice has three read clients of its bank: the own copy for the
reduce lane, the transmitter and the result writer. A client asks for a word
only when it has room for it, and it keeps the returned words as 64-bit beats
(with the beat's double-error flag) in two EBR of its own, sixteen beats
deep. The low half is written as the word returns and the upper half in the
next cycle, so a client is granted at most every other cycle. That is exactly
its own rate of one beat a cycle, and the port can still return a word every
cycle to different clients. A client with an odd number of beats to take
drops the unused upper half of its last word. Against the sixteen bank EBR
this adds six per slice.

The own input of a segment is fetched into its slot. The result of
reduce-scatter step 14 and each all-gather result overwrite the own input of
their segment, which no later step reads. The fetch of round *b* + 2 into the
slots of round *b* waits until all results of round *b* have been read for the
host. At *S* = 1024 a round takes 133.4 us (30 steps of four 1.112 us frames).
The result backlog of round *b* drains about 18 us into round *b* + 1, and the
64 KB of input for round *b* + 2 then takes 83 us at 6.30 Gb/s, so it arrives
in time.

Round 0 has nothing fetched ahead of it. The segment DMA fetches it in the
order the steps use it, two segments per ring first (the one each ring sends
in step 0 and the one it reduces in step 0) and then one per ring for each
later step. The host port brings one segment for each of the four rings (4 KB)
in 5.20 us, while a step lasts 4.448 us, so round 0 runs at the pace of the
fetch. The bandwidth budget counts the difference as the fetch ramp. Later
rounds are fetched a round ahead and do not wait.

Frames cut by a session end
---------------------------

A link port forgets its receive buffers when its session ends, so a ring
frame that the step engine has begun to take never gets its last beat. The
engine watches the link up level of its receive link (``rx_link_up``). When
it falls while a frame is open, the last beat taken so far is treated as the
end of a cut frame. A frame that was being dropped stops there, and a frame
that was being reduced leaves the engine waiting, with nothing more taken
for it, until control aborts the ring part for the lost link. Beats of the cut
frame that already went through the lane are written to the bank but never
forwarded, because the transmitter only sends a frame once all its beats are
stored. The first frame of the next session is then judged from its own first
beat. Without this rule the rest of the cut frame would be taken from the
next session, whose first frame would then be dropped or read as a digest
mismatch.

Recursive doubling
==================

Step *d* (0 to 3) exchanges the whole partial vector with node *n* xor
2\ :sup:`d` over link *d* on VC 1, and both partners reduce. Frames carry 64
bytes. Step *d* + 1 sends its frame *k* as soon as frame *k* of step *d* is
reduced, so the four steps overlap. The first frame of each step is kind 1
with the digest. Frames of a vector of more than 64 frames count their index
modulo 64, which is enough because a link delivers in order.

The recursive-doubling buffer is 16 KB with SECDED in 8 EBR, two halves of
8 KB, so the next short collective's input can be fetched while one runs.
Results of the last step go from the lane straight to the recursive-doubling
outbound queue without a second buffer read. Inside the engine, the lane's copy
of the frames waiting in each step's link queue is kept in block RAM (4 EBR), and
results of the last step wait for their write in a 64-word queue (2 EBR). The engine shares reduce lane 0
with ring 0 and wins beat by beat, so a frame waits at most for one other
recursive-doubling frame (8 cycles).

The node's partial is updated in place, which needs one guard. The reduce of
step *d* frame *k* overwrites the node's own frame *k*, so it waits until own
frame *k* of step *d* has been copied whole into the link port's staging
queue. A sent bit per frame records this. Without the guard, partners that
post at different times get different results. Take a 256-byte fp32 sum in
which node 1 posts 1 us before node 0. Node 1's step-0 frames 2 and 3 reach
node 0 before node 0 has staged its own frames 2 and 3. Node 0 would reduce
them into *x*\ 0 and then send *x*\ 0 + *x*\ 1 in those frames, and node 1
would end with *x*\ 0 + 2\ *x*\ 1. A received frame that waits keeps its slot
in the VC 1 receive buffer. The wait cannot deadlock, because a node stages
its own frames of step *d* in order and from step *d* − 1 alone, never from
what it receives on link *d*.

Vectors up to ``RD_THRESHOLD`` bytes run recursive doubling unless the
descriptor forces an algorithm. The register is 4096 at reset and may not
exceed 8192, the size of one buffer half. With the budgets below, a 4 KB
vector takes about 26 us by recursive doubling (64 frames a step) and about 43
us on rings (30 steps of 0.954 us, which is the 0.847 us step of the latency
budget with its 0.107 us of staging, each step with one 64-byte frame, plus
13.9 us of status token). At 8 KB recursive doubling needs about 48 us (128
frames of 0.344 us a step, 44 us, and about 4 us for the other items of the
latency budget) and the rings about 53 us (30 steps of 1.316 us with one
128-byte frame each, made of cable 0.010, receive 0.150, reduce 0.293,
crossing 0.050, staging of 16 beats 0.213 and the frame 0.600, plus the
token). Recursive doubling is then also held back by the shared lane, where
four overlapping steps of 1.49 Gb/s each meet 4.8 Gb/s of capacity. That
stretches its 44 us of frames by 4 × 1.49 / 4.8 = 1.24, to about 59 us in all,
so the rings win at 8 KB and 4 KB is the reset value.


Numeric rules
=============

The reduce lane and the reference model follow these rules bit for bit.
Format codes are 0 fp32, 1 bf16, 2 fp16 and 3 int32. Operation codes are 0
sum, 1 max and 2 min, and code 3 makes the descriptor invalid. A 64-bit beat
holds little-endian elements, with element *i* at bits [*i*\ ·\ *w* + *w* − 1 :
*i*\ ·\ *w*] for *w* = 32 or 16, so fp32 and int32 have two lanes and bf16 and
fp16 four. Byte 0 of the vector is bits [7:0] of beat 0.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Case
     - Rule
   * - fp sum
     - The exact sum rounded once to the format, round to nearest even.
       Subnormal inputs and outputs are kept. Overflow gives infinity with
       the sign of the sum.
   * - signed zero in a sum
     - *x* + (−*x*) with *x* finite gives +0. (−0) + (−0) gives −0. (+0) +
       (−0) gives +0.
   * - infinities in a sum
     - inf + inf gives inf of that sign. inf + (−inf) gives the canonical NaN.
   * - NaN
     - Any NaN input (quiet or signalling, any sign or payload) gives the
       canonical NaN 0x7FC00000 (fp32), 0x7FC0 (bf16) or 0x7E00 (fp16). No
       flags are raised.
   * - fp max, min
     - IEEE 754-2019 maximum and minimum. −0 is below +0. Otherwise the larger
       or smaller operand is returned unchanged, subnormals included.
   * - int32
     - Sum wraps modulo 2\ :sup:`32`. Max and min compare signed.
   * - order of operands
     - Every operation is commutative bit for bit, so the order in which a
       ring slice or the recursive-doubling engine hands the two partials to
       the lane does not change the result.

.. list-table::
   :header-rows: 1
   :widths: 10 10 26 26 28

   * - Format
     - Op
     - Received
     - Own
     - Result
   * - fp32
     - sum
     - 0x3F800000 (1.0)
     - 0x33800000 (2\ :sup:`−24`)
     - 0x3F800000, a tie rounded to even
   * - fp32
     - sum
     - 0x3F800001
     - 0x33800000
     - 0x3F800002, a tie rounded to even
   * - fp32
     - sum
     - 0x00000001
     - 0x00000001
     - 0x00000002, subnormals kept
   * - fp32
     - sum
     - 0x80000001
     - 0x00000001
     - 0x00000000
   * - fp32
     - sum
     - 0x7F7FFFFF
     - 0x7F7FFFFF
     - 0x7F800000
   * - fp32
     - max
     - 0x80000000
     - 0x00000000
     - 0x00000000
   * - fp32
     - min
     - 0x7FA00001 (signalling NaN)
     - 0x3F800000
     - 0x7FC00000
   * - bf16
     - sum
     - 0x3F80
     - 0x3B80 (2\ :sup:`−8`)
     - 0x3F80
   * - fp16
     - sum
     - 0x3C01
     - 0x1000 (2\ :sup:`−11`)
     - 0x3C02
   * - fp16
     - sum
     - 0x7BFF (65504)
     - 0x4C00 (16)
     - 0x7C00, the tie rounds to even and overflows
   * - int32
     - sum
     - 0x7FFFFFFF
     - 0x00000001
     - 0x80000000
   * - int32
     - max
     - 0x80000000
     - 0x7FFFFFFF
     - 0x7FFFFFFF

Reduction order
---------------

Segment *j* of ring *r* is accumulated from the node at position *j* around
the ring, value = (((*x*\ [*j*] op *x*\ [*j*\ +1]) op *x*\ [*j*\ +2]) ... op
*x*\ [*j*\ +15]), with positions taken mod 16 and *x*\ [*p*] the input of the
node at position *p*. In recursive doubling, after step *d* each node holds
op(lower, upper), where lower is the partial of the partner whose bit *d* is
clear. The result is the tree grouped by node ID bits, lowest bit first,
((*x*\ 0 op *x*\ 1) op (*x*\ 2 op *x*\ 3)) op ((*x*\ 4 op *x*\ 5) op (*x*\ 6 op
*x*\ 7)), and so on up to bit 3. Both partners compute the same bits only
because every operation is commutative bit for bit, which is why NaN results
are canonical and −0 orders below +0.

The order shows in the result. Take an fp32 sum where nodes 0 and 1 hold
2\ :sup:`−24`, node 2 holds 1.0 and every other node holds 0 in the same
element.

* If the element falls in ring 0's segment 0, the sum starts at node 0 and
  runs 0, 1, 3, 2, and so on. The two small values add exactly to
  2\ :sup:`−23` before 1.0 arrives, and the result is 0x3F800001.
* If it falls in ring 0's segment 3, the sum starts at node 2. Each small
  value then meets 1.0 alone, 1 + 2\ :sup:`−24` is a tie that rounds to even,
  and the result is 0x3F800000.
* Recursive doubling adds *x*\ 0 and *x*\ 1 first, and the result is
  0x3F800001.


Host port and outbound order
============================

The host port moves 64 bits per ``clk_host`` cycle each way (32 pins, double
data rate), 6.4 Gb/s. The core sides of the inbound queues and the two result
queues move one 64-bit word per ``clk_core`` cycle, 4.8 Gb/s, which is below
the pins. In the 1 MiB rate run of the system testbench, result writes left
each node at 4.26 Gb/s of data while they flowed, and that bounds the bus
bandwidth at about 8 Gb/s. The plan had 128-bit core sides (9.6 Gb/s) so that
the queues would never back up, and they are not built. The segment DMA reads
inputs in the order the step engines need them and requests data only into
space it has reserved, so the inbound queues never overflow. The ring queue's
8 KB covers 17 us of
accelerator memory latency at the full input demand of 3.84 Gb/s.

Read answers for recursive doubling cross in a queue of their own (4 KB)
beside the 8 KB ring queue. The segment DMA marks each read request it makes
for the recursive-doubling engine (client 4), and the packet layer writes the
words of every answer into the queue of its request. The DMA tracks the pieces
of each queue separately and hands a recursive-doubling word to the engine
ahead of any ring word whenever the engine can take it. Ring words keep
request order among themselves. A recursive-doubling answer therefore never
waits behind ring data that reached the port before it, even when a ring
client has stopped taking data.

The DMA takes a client read only when the read's queue has room for all its
words, counting the words it has taken less the words it has handed to
clients, and when that queue's piece tracker has room for five pieces (the
most a read of 255 words can make). Neither queue can then fill, so a stalled
ring client holds back neither a recursive-doubling read nor the pins. The
packet layer checks the room of the request's queue again before it sends the
request. It takes that room a cycle early, as the queue's free count less its
reservations less any request sent in that cycle. This is safe because the
room of a queue only shrinks when a request is sent, and the unit testbench
fails if an answer word ever finds its queue full. The recursive-doubling
engine reads 128 words at a time, so its queue holds four of its reads.

The accelerator answers in request order, so an answer to a later request
means that every request before it will never be answered. The packet layer
finds an answer's place in its queue of outstanding requests from the distance
between the answer's tag and the next tag to be handed out. It drops the
requests that the answer passes over, and puts a skip mark holding their count
into each inbound queue that had some, ahead of the answer's words. Requests
still outstanding from before the core side last opened are void and left out
of the count, because the DMA no longer tracks them. The DMA takes the lost pieces out of its
tracking queue at the mark and frees their room. A client that has lost a piece
gets no read data from then until it voids its reads (``rd_void``), because it
would otherwise take a later piece's words in place of the lost ones. Its part
stalls and ends by its watchdog with status 5, and every other read goes on.
Suppose ring 2 has a read out with tag 0x41, recursive doubling one with 0x42,
and the next answer carries 0x43. One skip mark with a count of 1 goes into each
inbound queue, ring 2 and the recursive-doubling engine stall, and the words of
0x43 reach their client as usual.

Lost tags are held until a host reset, so a late answer is discarded and never
taken for a new request. When the tag count reaches a held tag, a placeholder
takes its place in the queue instead of a request and is dropped when it gets
to the head. The packet layer records the requests passed over one per
``clk_host`` cycle, returns their reserved inbound room and holds their tags,
and sends no new request while it does so. It holds 8 lost tags and four skips
waiting to be recorded. Past either limit it sends no memory read request until
a host reset, which is safe because no tag can then be handed out again.

At each packet boundary the packet layer sends from the first non-empty
queue in this order, which is the transmit order of the *Interface
specification*.

#. The register read response (X28).
#. Events and records released for sending, a part-abort or late-abort
   record in the slot (X38) ahead of the event queue (X4).
#. Recursive-doubling results and their completions (X3).
#. Memory read requests (X5).
#. Ring results and ring completions (X2).

Memory writes carry at most 64 words. While a recursive-doubling collective
runs at the node, ring result writes are cut to 16 words, so a short result
waits at most 17 cycles (0.17 us) behind ring results. Read requests come after
the short results, so a short collective never waits behind the fetch of a
ring collective.

Register packets cross X28 one at a time. The packet layer sends the next one
when the answer of the last is back and, for a read, once the transmitter has
taken its response. A read ahead holds the register queue for up to 4
``clk_core`` cycles in the request synchronizer and 8 on the register bus, then
5 ``clk_host`` cycles in the answer synchronizer, 69 while its response waits
behind a 64-word write and a discard entry, and 4 until the next packet leaves.
A counter read waits up to 24 more core cycles for the counters' visit, which
makes it the slowest packet ahead of a read, 36 × 13.33 ns + 78 × 10 ns =
1.26 us, or 126 ``clk_host`` cycles. A ``DESC_POST`` takes only 13 core cycles
more than a plain write, and 14 when it is rejected. A counter read with
nothing ahead takes up to 67 cycles to its answer and may then wait 69 behind
a write, which is why its own bound is 136 and not 128.

Behind a write of ``CONTROL.core_reset`` the host side answers the read with
code 1 once the crossings reopen. The core reset reaches the host side at most
353 ns after the read's header, which is 73 ns to the write's handshake, 4 + 5
core cycles to the soft-reset request and 4 ``clk_aon`` cycles into the hold.
The hold lasts 32 ``clk_aon`` cycles (1.28 us), the crossings reopen within
160 ns with three cycles counted for each reset and two-flop synchronizer on the
way, and the response leaves 58 ns later. The sum, 1.85 us, is 57 cycles over
the 128 of a read with nothing ahead.


Failure handling
================

A collective is split into sub-collectives, one for each ring in its mask and
a fifth for recursive doubling. Each finishes at every node with its own
status, and no failure leaves a node waiting without one. Status codes and
the completion record are defined in the *Interface specification*. Here we
refer to them by name and code.

Edge table
----------

Every node keeps a table of the 32 edges, each with a state (up or down) and
a 16-bit version, numbered as in the ``EDGE_TABLE`` registers. When one of its
own links changes state, a node writes the new state with version + 1 and
floods an edge update on VC 2 of each live link. Both ends of a link do this,
and both produce the same entry.

A received entry is merged as follows.

#. If its version is newer (the difference modulo 2\ :sup:`16` lies between
   1 and 32767), it replaces the local entry and is flooded on.
#. If the versions are equal and the states differ, down wins.
#. Otherwise it is dropped. A node forwards an update only when it changed
   the local table, which is how each event is forwarded once.
#. If the merged entry of one of the node's own links contradicts the link's
   actual state, the node writes the actual state with the merged version + 1
   and floods it.

A change is flooded on every live link except the one its entry came from,
because the neighbour there already holds it. A send of that edge still
waiting on that link is dropped for the same reason, since a send carries the
entry as it is when sent. Changes by rule 4 and by the node's own links go on
every live link.

Rule 4 keeps stale versions from holding a working link down. Suppose the
cable between nodes 0 and 1 is pulled, every node holds that edge down at
version 9, and boards 0 and 1 are then power-cycled, so their tables restart
at version 0. The link between them comes up first and both ends record it up
at version 1. When their other links train, version 9 wins the merge, rule 4
fires at both ends, and both write up at version 10, which then wins
everywhere. An edge is only ever wrong while
neither end has seen the wrong entry.

Neighbours exchange the whole table at the end of each training and every
millisecond, as four control frames of eight edges each. A node that resets or
trains late thereby learns the state of edges it never saw change.

Ring mask, table check and digest
---------------------------------

The accelerator picks the rings of each collective with a ring mask, read
from the edge table. A ring sub-collective needs the 16 edges of its cycle and
the recursive-doubling sub-collective needs all 32. A node that starts a
sub-collective whose edges are not all up in its table refuses it, completes
it with refused (3) and floods an abort.

The algorithm is resolved from the length, the forced-algorithm field and
``RD_THRESHOLD``, never from the table. The first frame a node sends on each
link for a sub-collective carries a digest in aux. The digest is the CRC-16
with polynomial 0x1021, initial value 0xFFFF and no reflection or final
inversion, over the 52-bit string length[31:0], fmt[1:0], op[1:0], alg[1:0]
(1 rings, 2 recursive doubling), ring_mask[3:0], seg_size[1:0] and
coll_seq[7:0], most significant bit first. A node whose descriptor gives a different
digest sees the mismatch when the first frames meet at a sub-collective that
both ends run. A different algorithm, ring mask or threshold is not caught
that way, because the first frames then go to sub-collectives that the
receiving node does not run, and no digest is compared. Suppose node 5 holds
``RD_THRESHOLD`` 8192 and the others 4096, and all post a 6000-byte automatic
sum. Node 5 runs recursive doubling and the others run rings. Their first ring
frames wait at node 5's idle rings, node 5's frames wait on VC 1 at the
others, and every node would wait for its watchdog. The second rule of the
head-frame table below ends such a collective at once.

Abort events and remembered aborts
----------------------------------

An abort event names a sub-collective (ring 0 to 3, or 4 for recursive
doubling), a collective sequence number, a status and the node that raised
it. A node that aborts a sub-collective floods such an event.

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - Cause
     - Sub-collectives aborted
     - Status
   * - an edge update to down
     - both rings of the edge's cycle, and recursive doubling
     - link down (1)
   * - a digest or sequence mismatch, or a first frame for a sub-collective
       not run here (table below)
     - that one
     - digest mismatch (2)
   * - edges down in the table at the start
     - that one
     - refused (3)
   * - uncorrectable error in a recursive-doubling result
     - that one
     - ECC (4)
   * - progress watchdog
     - that one
     - watchdog (5)
   * - invalid descriptor at this node, reasons 1 to 9
     - all five of that sequence number
     - descriptor invalid (6) here, digest mismatch (2) elsewhere

Every node counts its posts, and all nodes post the same order, so a use of a
sequence number has the same 20-bit count at every node. Every post of *c*
that gets a record, queued or rejected, advances the count by its distance from
the previous post *p*, that is (*c* − *p*) modulo 256, or 256 when *c* equals
*p*. A post rejected for reason 10 counts too, so that a node where the number
is still in use keeps the same count as the others, but it floods nothing, and
the collective of that number goes on at the other nodes. Frames carry the low 13
bits of the count, the collective number, and abort events all 20 bits.
Collectives that start and end on other parts while one runs stretch the
distance from that one to the last post without any limit in the posting
rules, so control keeps the full count of every queued descriptor, started
collective and part. A received event is matched against these by all 20 bits,
however far behind the last post they are, and an abort raised here carries
the count of its part. Only the marks words need a reach, since they hold uses
that are no longer queued or running here and a kept use is dropped 640
behind (below). An event that matches no part or queued descriptor is read
against the count of the last post and dropped when it is more than 127 ahead
or more than 3,968 behind, where its low 13 bits could name another use.
Before its first post a node takes every event as within reach. Frames and
the engines know a collective by its 13-bit number, so an event whose number
is that of a collective queued or started here but whose count is another is
dropped. It names a use 8,192 or more away, which this node has rejected for
reason 10 or not yet posted. Two uses of one sequence number 2^20 apart look
the same to the 20-bit match, which would need a collective to stay queued
or running while the count moves more than 1,048,449 numbers (8,255 posts 127
apart).

The marks name a use by its number. Every abort sets the mark of its part,
whether the node raised it, received it in an event or applied it from the
mark at the start of a part (status 7 below). An event whose mark is already
set is neither applied nor forwarded again. An event is looked for in the
part that runs or ran its use, until its completion is released, then among
the queued descriptors and then in the marks word of its sequence number in
control (below), so an abort of the collective started here ends it even when
a later use of its number has taken the word. An event for a use older than
the two in the word is dropped, and one more than 384 numbers behind the last
post never takes a word over.

A core reset restarts the count, so the node takes its neighbours' count
again. Every table part carries the sender's count, whether the sender has
posted and has a count, its age and a request bit, and phase marks a part
loaded after a request arrived on its link as an answer. The age counts the
milliseconds since the node took its count, its own or a neighbour's, plus the
age of a count it took, and saturates at 63. A node without a count accepts
its first post, which sets its own count, and holds later posts. The post
sends its table parts on every live link with the request bit set, and each
neighbour answers with its own parts. Every answer was made after the node's
count stopped moving, and the posting rules keep two nodes' counts at one
instant within 127, so the nearest multiple of 256 to the difference is exact.
Once every link has answered, or after two exchange periods, the node takes
the count of the oldest answer from a node that has a count and has posted,
moved by that multiple, together with its age. When no such node answers, as
after power-up, it keeps its own count, and if no link answered at all it asks
again once a part from a node with a count arrives. It then empties its marks
words (256 cycles, after the operation under way and any post sweep), since
they hold numbers under the count it gives up, and the sequencer takes no
operation from that decision until they are empty. The slots keep their marks and the running parts their status, but
a collective that started under the given-up count has lost its word, so its
release is not noted and a late abort of it gives no record. A move of the count waits
until every part started here has ended, since their jobs carry numbers under
the old count. Until it has a count the
node starts nothing and floods no abort of its own, though it passes on those
it receives, and it keeps them under their own numbers, which become its own.
An abort raised here meanwhile, such as the watchdog of a part that started
under the count being given up, still ends its part, so the move is never held
by it, but it is not sent and marks no word. The parts' numbers move with the
count, so an abort raised before the move and sent after it carries the new
count.
Once a neighbour that has a count and has posted has answered, the node
waits only for the links that are up, so after a core reset a link that stays
down holds its posts for a round trip and not for the two exchange periods.
Without such an answer every link counts, so two neighbours reset together
wait for a third and both take its count.

A descriptor that waits for the count can be one that the other nodes have
already started while this node's links were down, as after a core reset.
They refused its parts whose edges were down and flooded aborts that could
not get here. So when the node takes the count of a neighbour that has posted,
each descriptor that waited starts with the edges at their worst while
descriptors waited, and a part whose edges were not all up at some time in
that wait is refused with status 3 and its abort flooded. A node that keeps
its own count, as after power-up, starts by the edges as they are. For
example, a node posts *C* on four rings 20 us after its core reset, while its
links still train, and takes the count 24 us later with every edge up. The
other nodes started *C* with their edges to this node down and ended it with
status 3, and this node now ends it with 3 too instead of waiting for frames
that no node sends. A descriptor posted after the edges are back up starts by
the edges as they are, though the other nodes may have started and refused it
while the links were down.

The ring slices and the recursive-doubling engine remember the last abort
they were told of and the number of their last job, to drop late frames, all
as 13-bit numbers. Control sends every sequence number that a post sweeps
(below) to all five with the number of its next use, and each forgets a
remembered number with the same low 8 bits that is 512 or more behind it, so
no remembered number comes round to a later use in a 13-bit compare.

In control each queued descriptor keeps its number and five marks in
flip-flops. Other uses sit in block RAM, 256 words of 42 bits, one word per
sequence number, each holding one use of it and what is left of the use 256
before it: a valid bit, bits 12:8 of the number as a tag, and for each part
the abort mark and three more bits, then for the earlier use a valid bit and
for each part its mark and the first two of those bits. Two
are set when a completion is released, one for the parts it used and one for
those that ended with status 0. An abort that finds the second set gives a
late-abort record, and the first gives the parts that the record marks with
14. The third is set at the start for the parts that the descriptor has, and
the first-frame rule below reads it. A start writes the word for its use with
the marks of its slot and those that the word already held for it, unless the
word holds a newer use. A start or event for a newer use than the word's takes
the word over, keeps the word's use as the earlier one when it is exactly 256
before, and moves the marks of a word's use that is still queued here to its
slot. A single sequencer carries
out every operation on this RAM, one at a time: an abort received or raised
here, a start, the noting of a release and the check of a first frame at an
idle part. It reads the word, registers it, compares it with the operation's
number in the third cycle and decides in the fourth, and the RAM takes the
decision's write in the fifth, before the next operation reads. An abort and a
start of the same part are therefore always seen in one order. No completion is
released while an operation runs, so the operation sees the parts' entries as
they were when it compared. After a
core reset the whole RAM is swept once (256 cycles, 3.41 us) before the
sequencer takes any operation. A post does not go through the sequencer,
because queuing a descriptor reads no mark. A post during that sweep is
therefore queued and answered at once, and only its start waits.

Posts keep every tag within reach of a 13-bit compare. When a post of *c*
follows a post of *p*, the numbers from *p* + 128 to *c* + 127 have a new next
use, and a sweep reads each of their words, one a cycle once the sequencer is
idle, and empties a word whose use is 512 or more behind that next use, unless
its sequence number is queued, or started and not yet released, here. A kept
use is therefore at most 384 behind the last post after the sweep and 640
before the next sweep of its number, while the sweep never empties the word
of a queued or started one, however far behind it falls. Both the next post and every start wait for the sweep, which keeps the
sequencer's longest wait at 129 cycles (1.72 us) for posts 1 to 127 apart.

Take posts 41 (aborted on ring 0), 141, 0 and 41 again, with the counts 41,
141, 256 and 297. The second 41 is another use, so the mark of the first does
not end it. Or take a node that completes *C*, posts *C* + 100 and *C* + 200
with empty vectors and then receives an abort of *C* from a node that ran it
late. The word of *C* still holds the first use with its status-0 bits, so the
node gives a late-abort record, and the second *C*, with the count *C* + 256,
starts clean.

Aborting a sub-collective at a node stops its engine, drops its frames in
flight by sequence number and returns their credits, frees its bank slots,
discards its queued result writes and ends it with the status. The other rings
continue. Once the discard is acknowledged (X6), the node posts a part-abort
record, which bypasses the result queues, if another sub-collective of the
collective is still running or still has result writes queued, so that the
completion cannot be released at once. The accelerator thus learns of the failure within the
abort budget and not when the slowest ring ends, and the completion record
still follows when the last sub-collective ends. Take a 1 MiB collective on
all four rings with edge 0-1 pulled 100 us in. Rings 0 and 1 abort everywhere
within the abort budget and every node posts a part-abort record for them,
while rings 2 and 3 run on for about 2.1 ms before the completion record.
Without the part-abort record, only nodes 0 and 1 would hear of the loss
before then, through their link records.

A part whose bit is set when its descriptor starts ends at once with aborted
earlier (7), without running, and the other parts run. A retry must therefore
use a new sequence number. A node that posts collective 41 late, after the
others aborted it on ring 0, thus finishes ring 0 of 41 at once and never meets
the retry (42) with a stale collective.

A ring engine compares the frame at the head of its receive queue with what it
expects, taking the first row that applies. The recursive-doubling engine
applies the same rules to VC 1 of each link. Frames carry 13-bit collective numbers, and
every comparison below is made on them. A collective has been started at the
node when its number is not beyond that of the last start.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Head frame
     - Action
   * - its sub-collective and sequence number are remembered as aborted
     - drop it and return the credit
   * - first frame of a sequence number already started here, for a
       sub-collective that this node's descriptor does not have
     - abort that sub-collective with digest mismatch (2), flood the abort,
       drop the frame and return the credit
   * - no sub-collective of this ring is running, or the running one expects
       no more frames on this link
     - leave it at the head
   * - first frame of the running sub-collective, digest equal
     - run
   * - first frame of the running sub-collective, digest different
     - abort the running one with digest mismatch (2)
   * - a different sequence number while the running one still expects frames
       on this link
     - abort the older of the two with digest mismatch (2). Drop the head frame
       if it is the older one, else keep it.

The second row is decided by control, because only control knows which parts
each started descriptor had. A part that runs nothing on a link (a ring slice
with no job, or a recursive-doubling link whose step has all its frames) shows
a first frame waiting at its head to control with its sequence number. A part
that runs a job shows a first frame older than that job in the same way and
keeps it at the head, where the last row would otherwise drop it. The
recursive-doubling engine shows the frame of the lowest such link. The sequencer reads the marks word of that number. If the collective has
started here and its descriptor does not have the part, control raises the
abort exactly as for a digest mismatch, which sets the mark and floods the
event. A collective that has started here and is not yet released is found by
its number among the started entries, whatever the word holds and however far
behind the last post it is, and its descriptor decides. The number is unique
among them, since a post of a sequence number in use is rejected. A number
that the entries and queued descriptors lack, and whose use is not the one in
the word because this node never ran it or a later use has taken the word, or
that is more than 127 ahead of the last post or more than 3,968 behind it, is
dropped by telling the part, with no event. The part then
drops the frame by the first row, also while it runs a newer job, which goes
on and can still be aborted for itself. A number that has not started yet
leaves the frame at the head, and control looks at it again after every start,
because the frame can arrive before its descriptor starts here. Rows 3 to 6
apply as before to a part that runs. Take the ring-mask case with node 5
posting rings 0 and 1 and the others all four. The first ring 2 frame from
node 5's upstream neighbour waits at node 5's idle ring 2 until node 5 starts
the collective. Control then aborts ring 2 with status 2, and the flood ends
ring 2 at every other node. If node 5 has posted *c* + 1 on rings 2 and 3 as
well, its ring 2 may already run *c* + 1 when that frame arrives. The frame
then waits in front of the frames of *c* + 1 for the few cycles that the
sequencer takes, and *c* still ends with status 2 on rings 2 and 3. An older
first frame that control does not abort stays at the head, and the running
job then ends by its watchdog (5). Control gives no answer only when the
descriptor of the older number had the part, and the part then took that
first frame when it ran the number, unless the vector was empty here. We
prefer a visible stall in that case of mismatched descriptors to dropping a
frame that control has not judged.

A part remembers only the latest abort it was told of, and forgets it once it
takes a job with a newer sequence number. From then on a running job drops
the older frames. A first frame of a started collective whose mark is set, which
can still turn up at the idle part, makes control tell the part of the abort
again, with no second event.

An idle part never drops a first frame for being older than its own last job,
because the part's last job says little about the node, which may have
started many numbers on other parts since. With ring collective 10, recursive
doubling 75 and ring collective 140 posted in turn, 140 is 130 ahead of the
ring's last job and would look older than it.

A ring receives on one link, so "on this link" changes nothing for it. For
recursive doubling it matters. The running collective expects frames on link
*d* only until its step-*d* frames have all arrived. Judged for the whole
sub-collective instead, the last rule would abort the first of two collectives
posted back to back. A partner that has finished collective 41 sends the first
frame of 42 on link 0 while this node, done with link 0, is still in step 2 of
41, which is normal.

Recursive doubling as a sub-collective
--------------------------------------

Recursive doubling follows all the rules above as sub-collective 4. It is
refused unless all 32 edges are up, aborted by any edge going down while it
runs, checked by digest on each link, watched by its own progress watchdog and
remembered for late posts. A lost link in step 2 between nodes 0 and 4
therefore reaches all sixteen nodes as an edge update, and every node
completes the collective with link down (1), including nodes 8 and 12, which
were waiting in step 3.

When the session of link *d* ends while a collective runs, the port forgets
the frames it holds, and with them the rest of a frame that the engine may be
taking. The partner does not send them again, so the collective cannot finish.
The engine drops the frame of step *d* that the lane has claimed and takes
nothing more from link *d* until the collective ends. Frames of the new session
stay at the head of VC 1 and raise no mismatch, and the abort that the edge
update brings ends the collective with link down (1). Without this rule, the
first frame of the new session would supply the missing beats of the cut one.

ECC, poison and the status token
--------------------------------

A single-bit error in a bank or the recursive-doubling buffer is corrected and
counted. A double-bit error does not stop the ring, because a node that stops
alone stalls the other fifteen. The beat is marked as poisoned, and
results derived from it stay poisoned. A frame's poison bit is the OR of its
beats. A received poisoned frame poisons all its beats. A poisoned beat is
written to memory with check bits 0 to 6 of its half inverted. The (72,64)
Hsiao code reads the syndrome 0x7F as an uncorrectable error, because it has
odd weight and is no column of the code. One more flipped bit anywhere in the
word gives an even syndrome, which is uncorrectable as well, so the poison
survives storage and a single upset on top of it. All eight check bits
inverted would not do. The syndrome 0xFF with one more flip is odd, and at 16
of the 72 positions it is a data column (bit 0 gives 0xF8, the column of data
bit 59), so the decoder would correct the word and drop the poison. In a
staging bank each later read of a poisoned word also counts in
``ECC_UNCORRECTED``. The recursive-doubling buffer recognises stored poison by
its exact syndrome and counts only new errors.

Tests inject errors through ``ECC_INJECT``. While its bit for a staging bank
is set, the bank flips code bit 0 of the lower (72,64) word of the next word
it writes, or bits 0 and 1 when the double flag is set. The flip is applied
after the encoder, so the stored word carries a real single- or double-bit
error and every read of it follows the rules above. In the cycle that word is
written, the bank pulses its taken signal and control clears the bit. The
bank then ignores the request until it has fallen, so a late clear never
causes a second flip.

The recursive-doubling engine passes a frame of a partial into its step queue
as it is written when the step is waiting for it, and that word is then never
read from the buffer. The buffer applies the read rules to such a word at the
write instead. A single flip is counted in ``ECC_CORRECTED`` and the beat goes
on intact, and a double flip is counted in ``ECC_UNCORRECTED`` and the beat
goes on poisoned. Without this, a flip armed before a collective lands on its
first fetched beat, which step 0 normally takes this way, and is never seen.

Poison alone would not reach every node. After reduce-scatter, position 4 holds
the result of segment 5 and sends it round. If position 10 then reads a
double-bit error in its stored copy before forwarding it, positions 11 to 3
receive poison while positions 4 to 9 already hold clean copies. A ring
sub-collective therefore ends with a status token that goes twice round the
ring on VC 0, as a header-only frame of kind 2 with step 15. The frame index is
0 for the collecting pass and 1 for the distributing pass, and the poison bit
carries the error.

#. Position 0 sends the collecting token after its own last bank read of the
   sub-collective, with its error bit.
#. Each position ORs in its own bit after its own last bank read (the last
   forwarding read and the last result read for the host) and forwards it.
#. When the token returns, position 0 knows the final status, completes and
   sends the distributing token.
#. Positions 1 to 15 record the status, complete and forward it. Position 15
   does not forward.

A node completes a ring part with ECC (4) if the final bit is set and OK (0)
otherwise, so all sixteen agree. Because the token follows the last data
frame on the same link, a node has seen all poisoned frames before the
token.

Completions and result writes
-----------------------------

A completion means that no further write of its collective will reach
accelerator memory, and on success that all of its data has been delivered.

* Each queued result write carries its sub-collective and sequence number,
  and the DMA queues an end marker after the last write of each part. A
  completion enters the result queue of its algorithm behind the
  collective's last write, once all parts have their final status, so a
  success never overtakes its data.
* When a part aborts, the core sets that part's discard entry in the packet
  layer (X6). After the acknowledge, the packet layer starts no write of that
  part, and drops writes of the part, at or before the entry's sequence
  number, as they reach the head of a queue. The entry clears when the part's
  end marker passes.
* A completion whose parts have all aborted goes through the event queue,
  which bypasses the result queues. It is queued only after the discard
  acknowledge, so no write of the collective lands after it. Part-abort and
  late-abort records follow the same rule, but go to a slot of their own on
  the host side (X38) instead of the event queue.
* In push mode a part-abort or late-abort record waits in that slot until its
  packet starts, and a later one of the same kind and collective that arrives
  meanwhile is merged into it, by the rule control uses for its own waiting
  places. Each record the slot takes counts as started once the packet that
  carries it has started (X39), and the DMA names it to control on
  ``evt_passed``. Until control has seen every one of them named, it sends no
  record of these kinds for another kind or collective, so a later record of
  the one waiting never queues behind another. Take collective 41 on four
  rings. Ring 0 aborts while a 64-word ring write is leaving, so its record
  waits in the slot for up to 0.65 us. Ring 1 aborts a moment later, its
  record reaches the slot before the write has ended, and one packet reports
  both rings.
* In polled mode (``CONTROL.completion_push`` clear) a record that the event
  queue would carry enters the ``COMPLETION`` queue at once. A record that
  would go behind writes is held in control, and a marker for it travels the
  result queue in its place. When the marker reaches the head of the queue on
  the host side, every write ahead of it has left the port. The packet layer
  then drops the marker and names the record's kind and sequence number to
  control (X29, ``evt_passed``), and control moves that record, the oldest
  held one of the queue, into ``COMPLETION``. A record handed over for polling
  that goes behind no writes is named back at once, after its discard
  acknowledge, so every such record is named exactly once unless the host side
  closes first.
  Register read responses go first at every packet boundary, so without this
  rule a read of ``COMPLETION`` could return a record whose writes were still
  queued.

Only events and records that cover no queued write bypass the result queues.
These are link records, late-abort records, part-abort records and
completions whose parts have all aborted. Completions may leave in a different
order than their descriptors were posted, and each names its sequence number.

Progress watchdog
-----------------

Each of the five sub-collectives has a watchdog in control, loaded from the
``WATCHDOG`` register in microseconds. It restarts on each frame the part
sends or consumes and on each host transfer for it, and it runs while the part
waits for its first frame. When it expires, the node aborts the part with
watchdog (5) and floods the abort. The value must exceed the normal lateness
between accelerators posting the same collective.

Limits of agreement
-------------------

Two cases leave nodes with different statuses for one part, and every node
still learns of the failure. A node that has released its completion record
with OK (0) for a part and then receives an abort event for it sets the bit,
forwards the event and posts a late-abort record for that sub-collective and
sequence number, which bypasses the result queues. The completion queue keeps room for 16 late-abort records. When all 16 are
waiting, the record waits in control, which holds its sequencer until an entry
frees.

* A link lost during the distributing pass completes some nodes with the
  token's status and the rest with link down (1).
* Recursive doubling has no status round. A double-bit error after step 0
  reaches only the nodes whose results derive from the poisoned beat, as few
  as one. Those complete with ECC (4) and flood an abort with ECC (4). A
  status round of four hops would cost 1.79 us idle and 4.06 us behind ring
  traffic (four hops of a 0-byte frame with crossings, 0.448 us, plus a
  128-byte ring frame, 0.568 us). The loaded latency budget has 0.16 us left,
  so the external 8 us limit wins and the gap is listed as a known issue.


Budgets
=======

These figures are arithmetic on the parameters above. The assumed figures are
the cable (2 m at 5 ns/m, 0.010 us), the accelerator's memory latency (at most
2 us) and its pause of the engine's output (at most 1 us, and none during a
latency measurement). Allocations for crossings and pipelines are targets for
the RTL, to be replaced by measured figures.

Latency of a 256-byte fp32 allreduce
------------------------------------

The budget runs from the last input word at the host pins to the last word of
the completion leaving them. The vector is four 64-byte frames a step. We
count all four step-0 frames as ready together, although the first three
arrive up to 0.24 us earlier.

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - Item
     - Idle links (us)
     - Behind ring traffic (us)
   * - Host PHY, packet layer and crossing into ``clk_core``
     - 0.100
     - 0.100
   * - Step 0, buffer write, crossing into ``clk_tx`` and framing
     - 0.150
     - 0.150
   * - Step 0, four frames of 43 words each
     - 1.376
     - 1.376
   * - Steps 1 to 3, each 0.847 (cable 0.010 assumed, receive and CRC check
       0.150, reduce 0.293, crossing into ``clk_tx`` 0.050, last frame
       0.344)
     - 2.542
     - 2.542
   * - Staging of each step's last frame in the link port, 8 beats of
       ``clk_core`` (0.107) at each of 4 steps
     - 0.427
     - 0.427
   * - After step 3, cable, receive and reduce
     - 0.453
     - 0.453
   * - Frame already on the wire at each of 4 steps. Idle, a 32-byte control
       frame of the table exchange (23 words, 0.184). Loaded, a 128-byte ring
       frame (71 words, 0.568)
     - 0.736
     - 2.272
   * - Wait on the host port behind a register read response (0.02), and
       when loaded also a 16-word ring result write (0.17) and one event
       packet (0.03)
     - 0.020
     - 0.220
   * - Crossing into ``clk_host``, last 9-word result write, completion
     - 0.300
     - 0.300
   * - Total against 8 us
     - 6.10
     - 7.84

The reduce item is 22 cycles of ``clk_core``, made of 8 cycles behind one other
recursive-doubling frame, 8 beats and 6 cycles of lane latency. The staging
item is there because a link port starts a frame only when all its beats are
in its staging queue, so each step's last frame is read out of the
recursive-doubling buffer whole before it goes. Recursive-doubling frames go
ahead of control and ring frames, so a step waits only for the frame already
on the wire. Without the separate recursive-doubling queue, the result would
wait behind up to 4 KB of ring results (5.1 us at 6.4 Gb/s) and miss the
limit. Without the cut of ring writes to 16 words, it would wait 0.65 us
instead of 0.17 us, and the loaded total would be 8.32 us.

Loss and abort
--------------

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - Item
     - Time (us)
   * - Detection, 38-cycle framing window, the receive path and the
       heartbeat's step, three ``clk_aon`` cycles of synchronizer and the
       ``link_up`` register
     - 1.88
   * - Flood, 4 hops of 3.665 (frames the control frame waits for 1.976, this
       node's own table parts already queued on VC 2 0.864, the 8-byte control
       frame 0.088, crossing into ``clk_tx`` 0.150, cable 0.010, receive 0.150,
       forwarding decision 0.427)
     - 14.66
   * - Abort in the engines, discard handshake, part-abort record queued
     - 0.50
   * - Part-abort record on the host port (crossing 0.05, a 64-word write in
       progress 0.65, a register read response 0.02, accelerator pause 1.00
       assumed, record 0.03)
     - 1.75
   * - Total against 20 us
     - 18.79

Loss is detected within 1.88 us against the 2 us limit. The link port and PHY
testbenches measure 1.71 to 1.86 us from the last control word. A stopped
clock is seen sooner, after 16 cycles plus synchronizer (0.76 us), and the far
end of a loss sees the first end's clock stop about 0.88 us after it. A node is
at most three hops from the nearer end of a lost edge. We count four hops from
the end that detects first, because the other end may detect later, and three
hops from it end at about the same time. The watchdog path has the same flood
and record items without the detection.

At each hop the control frame waits for the frame on the wire and then for
the recursive-doubling frames that go ahead of it, at most four. With no
recursive-doubling collective at the node, nothing goes ahead and the frame on
the wire is at most a 256-byte ring frame with its ACK group (1.112 us). With
one running, ring frames are at most 128 bytes (0.600 us with the ACK group)
and four 64-byte frames may follow (4 × 0.344 = 1.376 us), 1.976 us in all,
which is the figure in the table. This node's own table parts already handed
to VC 2 go out first as well, at most four of 27 words (0.864 us). The 20 us
limit is for the status of the
aborted rings, and the part-abort record gives it while the other rings run
on.

The forwarding decision is counted in ``clk_core`` cycles from the edge update
reaching the head of VC 2 to its first beat offered on the last of three links.
Each link writes received table parts at a beat a cycle into a copy of the
neighbour's table, which is merged behind the updates, so the update waits only
for the beats of one table part delivered just before it (4 cycles). It is then
registered and chosen (2), waits for the one stored entry the edge table may
have started (3), is decided (5) and is loaded on the three links (6). Up to
three beats of a table part that this node is already sending on a link go
first (12). That is 32 cycles, or 0.427 us. Each change of an own link or other
update taken first adds 4 cycles. Stored entries take 4 cycles each, so all
four neighbours' tables (128 entries) are merged within about 1,200 cycles
(16 us), far inside the millisecond between exchanges.

Bandwidth
---------

We measure bus bandwidth as FpgaNIC, Section 3.4 "Comparison Metric", defines
it, as the algorithm bandwidth (vector size over elapsed time) times 2(*N* −
1)/*N*. For *N* = 16 a 1 MiB vector counts as 2 · 15/16 · 8,388,608 =
15,728,640 bits. Each ring moves 2(*N* − 1)/*N* of its quarter over each link
it uses, so a ring's bus bandwidth equals one link direction's payload rate,
and four rings at 1.8 Gb/s give the 7.2 Gb/s ceiling.

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - Item
     - Time (us)
   * - Ideal at the 7.2 Gb/s ceiling
     - 2184.5
   * - Target at 6.75 Gb/s (93.75% of the ceiling)
     - 2330.2
   * - Link time with our framing, 4 × 1.840 Gb/s
     - 2136.9
   * - Start, descriptor and read request 0.20, memory latency 2.00
       (assumed), first 1 KB segment 1.30, framing 0.15
     - 3.7
   * - Fetch ramp of round 0, whose 64 KB take 83.2 us at 6.30 Gb/s against
       66.7 us of link time for its reduce-scatter (15 steps of four 1.112 us
       frames)
     - 16.5
   * - Drain, 13,778 bytes of results left when the last all-gather ends (64 KB
       arrive in 66.7 us against 6.21 Gb/s of host port)
     - 17.8
   * - Status token, 31 hops of 0.448
     - 13.9
   * - Completion
     - 0.3
   * - Total before arbitration and credit stalls
     - 2189.0
   * - Left for arbitration, credit stalls and clock offsets
     - 141.2 (6.1% of the target)

The fetch ramp overlaps the start item by the first segment's 1.30 us, so it
is counted on the safe side. Later rounds are fetched while the round before
runs (see `Bank slots`_) and add nothing.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 44 22 22 12

   * - Path
     - Demand at the ceiling
     - Capacity
     - Margin
   * - Host port in, per node (64 data words in 65)
     - 3.84 Gb/s
     - 6.30 Gb/s
     - 1.64
   * - Host port out, per node (64 data words in 66, with a read request)
     - 3.84 Gb/s
     - 6.21 Gb/s
     - 1.62
   * - Bank write port, per ring (link in 1.84, host in 1.60)
     - 3.44 Gb/s
     - 9.6 Gb/s
     - 2.79
   * - Bank read port, per ring (link out 1.84, own copy 1.84, results 1.55)
     - 5.23 Gb/s
     - 9.6 Gb/s
     - 1.84
   * - Reduce lane
     - 1.84 Gb/s
     - 4.8 Gb/s
     - 2.61
   * - Link port, core side
     - 2.0 Gb/s
     - 4.8 Gb/s
     - 2.40

The demand at the ceiling is 7.2 · 16/30 = 3.84 Gb/s of algorithm bandwidth.
The read margin holds only if each grant moves a whole 128-bit word, so the
arbiter grants 128 bits and its 64-bit clients take two halves. It serves the
link clients first, because the ring's pace depends on them, and the host
clients take what remains. A fetch burst into one bank peaks at 1.84 + 6.30 =
8.14 Gb/s, still below 9.6. The four rings reach all-gather together, when
results arrive at 7.4 Gb/s against 6.21 Gb/s of host port. They wait in the
banks, which the drain item above accounts for.


Verification plan
=================

``make test`` is the CI entry and aims at twenty minutes.

* Lint of all RTL files with ``verilator --lint-only -Wall`` and a Yosys read.
* Reference model tests against the host FPU and the hand-picked cases in
  ``tests/cases/``.
* Unit testbenches of each unit against the reference model.
* The pin check against the *Pin and bank plan* and the Trellis database,
  including its run on a broken copy.
* The sixteen-node testbench on short collectives in every format and
  operation, with host stalls, injected bit errors, drifting clocks, the
  per-bit random synchronizer model, each domain reset and the failure cases
  below.
* Synthesis of the whole design and packing for the device.
* A four-state reset run of the whole top level in Icarus Verilog
  (``make test-fourstate``), which checks every output pin for X and Z over
  20 us after all nine domain resets release. Icarus 13 cannot read the RTL
  itself, so it simulates the design as Yosys elaborates it (``read_slang``
  and ``proc``, no optimisation), with the cell models behind the black boxes.
  The elaborated design is more pessimistic about X than the source, because
  a branch on an unknown select becomes a multiplexer that gives X.
* At least three faults planted from the committed fault table, one of them in
  the constraints or flow settings, each of which a check must catch.

``make full`` runs outside CI and is needed from a clean checkout for a
release. It runs 1 MiB and 4 MiB ring collectives at full rate, the 256-byte
latency idle and behind ring traffic, a link pulled and restored in the middle
of a ring collective and of a recursive-doubling collective, place and route
on the committed seed and three others, the smoke test on the synthesized
netlist and coverage. ``make model`` runs the
Murphi models with rumur, and each model's counterexamples become testbench
cases.

Each case of the *Design review* maps to the tests below. Of these, the pin
check (``make test-pins``), the link PHY testbench (``make test-phy``) and the
trial place-and-route of the *Pin and bank plan* exist, and every other entry
is planned.

.. list-table::
   :header-rows: 1
   :widths: 46 40 14

   * - Case
     - Test
     - Status
   * - a healthy link under full ring traffic, or one CRC error, taken down
     - ``tests/system/ring_1mib`` (no spurious loss),
       ``tests/system/bit_errors_replay``, ``tests/system/link_pull``
       (detection under 2 us at both ends)
     - planned
   * - a value that jumps caught mid-change in a Gray crossing
     - crossing table above, ``tests/system/smoke`` with the random
       synchronizer model
     - planned
   * - no acknowledgement after a link's last frame
     - Murphi message model, ``tests/system/idle_after_collective``
     - planned
   * - nodes disagreeing on ring health
     - ``tests/system/post_during_retrain``,
       ``tests/system/descriptor_mismatch``, ``tests/system/reset_core``
     - planned
   * - a core or host reset leaving the other nodes waiting
     - ``tests/system/reset_host``, ``reset_core``, ``reset_tx_left``,
       ``reset_tx_right``, ``reset_rx``, ``reset_aon``
     - planned
   * - a lost receive clock that never retrains
     - ``tests/system/link_pull``, ``tests/system/neighbour_reset``
     - planned
   * - a double-bit bank error stopping one node
     - ``tests/unit/bank/secded``, ``tests/system/ecc_reduce_scatter``
     - planned
   * - short collective latency behind ring traffic
     - ``tests/system/rd_latency_idle``, ``tests/system/rd_latency_loaded``
     - planned
   * - abort completion stuck behind the outbound queue
     - ``tests/system/link_pull`` (last completion at every node)
     - planned
   * - full-length simulation time
     - ``tests/system/cable_modes``, simulation rate in the run records
     - planned
   * - bank read port at the peak mix
     - ``tests/unit/bank/arbiter_peak``, ``tests/system/ring_1mib``
     - planned
   * - receive links of one side sharing an edge clock
     - ``make test-pins``, trial place-and-route in the *Pin and bank plan*,
       placed design
     - pin check and trial run exist, placed design planned
   * - a success completion ahead of its result writes, aborted writes after
       the status
     - ``tests/system/completion_order``
     - planned
   * - a lost link during recursive doubling
     - ``tests/system/rd_link_pull``
     - planned
   * - a late post of a collective the others aborted
     - ``tests/system/late_post``
     - planned
   * - poison in all-gather reaching only some nodes
     - ``tests/system/ecc_all_gather``
     - planned
   * - a short result behind queued ring results
     - ``tests/system/rd_latency_loaded``
     - planned
   * - an old edge version holding a working link down
     - ``tests/system/edge_version_restart``
     - planned
   * - status of aborted rings held back until the other rings end
     - ``tests/system/link_pull``, part-abort record at every node within
       20 us
     - planned
   * - a partner's frame reduced in place before the own frame is sent
     - ``tests/unit/rd_engine`` and ``tests/system/rd_skewed_post``
     - planned
   * - a short result behind the table exchange, and the outbound order
     - ``tests/system/rd_latency_loaded`` with a table exchange due
     - planned
   * - a remembered abort never cleared
     - ``tests/unit/ctrl`` on the post sequence 41, 141, 0, 41
     - planned
   * - different threshold, algorithm or ring mask at one node
     - ``tests/system/descriptor_mismatch`` with a threshold, a forced
       algorithm and a ring mask differing at one node
     - planned
   * - two recursive-doubling collectives back to back
     - ``tests/unit/rd_engine``, ``tests/system/smoke``
     - planned
   * - a link lost during the distributing pass of the status token
     - ``tests/system/late_abort``
     - planned
   * - a ``COMPLETION`` read ahead of the writes it reports
     - ``tests/system/completion_order`` in polled mode
     - planned
   * - host port timing
     - *Timing budget*, clock arrival of the routed design
     - planned
   * - the ``ODDRX2F`` SCLK to ECLK hand-off
     - clock arrivals of the routed design against the bound of X30
     - planned
   * - a receive reset that stops its own clock
     - ``make test-phy`` (cable pulled with its clock),
       ``tests/system/link_pull`` (retraining with no register access)
     - PHY testbench exists, system test planned
   * - rate lost to the fetch of round 0
     - ``tests/system/ring_1mib``
     - planned


References
==========

* Z. Wang, H. Huang, J. Zhang, F. Wu and G. Alonso, "FpgaNIC: An FPGA-based
  Versatile 100Gb SmartNIC for GPUs", USENIX Annual Technical Conference
  2022, Section 3.4, "Comparison Metric" (bus bandwidth).
* IEEE 754-2019, Standard for Floating-Point Arithmetic, maximum and minimum
  operations.
* IEEE 802.3, Ethernet, frame check sequence (CRC-32).
