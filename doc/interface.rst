=======================
Interface specification
=======================

The engine talks to three things. The accelerator reaches it through the host
port, a 32-bit source-synchronous bus each way at 100 MHz double data rate that
carries 64-bit packets. Four link ports connect it to the neighbours at node
n xor 1, 2, 4 and 8. A few board pins bring in the 25 MHz reference, the board
reset and the node ID straps.

The accelerator drives the engine through 64-bit registers. For each
collective it writes the source, destination and length registers and then
posts a descriptor. The engine reads the input vector from accelerator memory,
runs the collective with the other fifteen nodes, writes the result back and
ends with a completion record. Link framing, training and the collective
algorithms belong to the specification and appear here only where they show
at a pin or a register.

Each ring in use and the recursive-doubling engine carry a share of a
collective. We call such a share a part (the specification's sub-collective).
A collective has up to five parts: rings 0 to 3 and recursive doubling.


Ports
=====

The top level is ``euporie_ar_top``. LVDS pairs are declared as one port on
the true pin, and the tools place the complement. Balls and banks are listed in
the pin and bank plan.

.. list-table::
   :header-rows: 1
   :widths: 16 6 10 12 18 38

   * - Port
     - Dir
     - Width
     - I/O standard
     - Timing
     - Function
   * - ``ref_clk_l``
     - in
     - 1
     - LVCMOS25
     - 25 MHz
     - Reference for the left PLL (core and left transmit clocks) and for
       ``clk_aon``.
   * - ``ref_clk_r``
     - in
     - 1
     - LVCMOS25
     - 25 MHz
     - The same oscillator, fanned out on the board, for the right PLL.
   * - ``board_reset_n``
     - in
     - 1
     - LVCMOS33
     - asynchronous
     - Low resets all domains.
   * - ``node_id``
     - in
     - 4
     - LVCMOS33
     - static
     - Node number 0 to 15 from board straps.
   * - ``hp_rx_clk``
     - in
     - 1
     - LVCMOS18
     - 100 MHz
     - Clock forwarded by the accelerator with ``hp_rx_data``. It is the
       source of ``clk_host``.
   * - ``hp_rx_data``
     - in
     - 32
     - LVCMOS18
     - DDR on ``hp_rx_clk``
     - Packet words from the accelerator.
   * - ``hp_rx_ctl``
     - in
     - 1
     - LVCMOS18
     - DDR on ``hp_rx_clk``
     - Valid and start bits for ``hp_rx_data``.
   * - ``hp_tx_clk``
     - out
     - 1
     - LVCMOS18
     - 100 MHz
     - Forwarded clock for ``hp_tx_data``, edges centred on the data.
   * - ``hp_tx_data``
     - out
     - 32
     - LVCMOS18
     - DDR on ``hp_tx_clk``
     - Packet words to the accelerator.
   * - ``hp_tx_ctl``
     - out
     - 1
     - LVCMOS18
     - DDR on ``hp_tx_clk``
     - Valid and start bits for ``hp_tx_data``.
   * - ``hp_rx_pause``
     - out
     - 1
     - LVCMOS18
     - asynchronous level
     - High asks the accelerator to start no new packet.
   * - ``hp_tx_pause``
     - in
     - 1
     - LVCMOS18
     - asynchronous level
     - High asks the engine to start no new packet.
   * - ``hp_reset_n``
     - in
     - 1
     - LVCMOS18
     - asynchronous
     - Low resets the host domain.
   * - ``lnk_tx_clk``
     - out
     - [3:0]
     - LVDS
     - 250 MHz
     - Forwarded clock of link d, edge-aligned with its data.
   * - ``lnk_tx_data``
     - out
     - [3:0][3:0]
     - LVDS
     - DDR on ``lnk_tx_clk``
     - Lane l of link d at index [d][l], 500 Mb/s.
   * - ``lnk_rx_clk``
     - in
     - [3:0]
     - LVDS
     - 250 MHz from the peer
     - Forwarded clock of link d, on the bank's PCLKT pair.
   * - ``lnk_rx_data``
     - in
     - [3:0][3:0]
     - LVDS
     - DDR on ``lnk_rx_clk``
     - Lane l of link d at index [d][l].

The link banks have VCCIO at 2.5 V, the host port banks at 1.8 V and the strap
bank at 3.3 V. In the flattened port the lane at [d][l] is bit 4d+l.

The two reference inputs must come from one oscillator within 50 ppm of
25 MHz, so that two nodes differ by at most 100 ppm (assumed board figure).
``hp_rx_clk`` is free-running and unrelated to the reference. The host domain
leaves reset only while the host PLL is locked to it, so the accelerator must
not stop or gate it. ``node_id`` is read continuously and must not change
while ``board_reset_n`` is high.

Until configuration ends the device does not drive its outputs. The board
must pull ``hp_rx_pause`` up and ``hp_tx_ctl`` down, so that the accelerator
sees the engine as paused and silent until then.


Host port
=========

Word framing
------------

Each direction moves one 64-bit word per clock cycle. The half that the
receiver captures at the rising edge of the forwarded clock holds bits [31:0]
of the word on the data pins and the valid bit on the ctl pin. The half
captured at the following falling edge holds bits [63:32] and the start bit.
In both directions the clock edges sit a quarter period after each data
transition, in the middle of the eye. Setup and hold figures are in the
*Timing budget*.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - valid
     - start
     - Word
   * - 0
     - any
     - Idle. The data pins are ignored. The engine drives them to zero.
   * - 1
     - 1
     - Header of a new packet.
   * - 1
     - 0
     - Data word of the open packet.

Inside a packet the accelerator may leave idle cycles between words. The
engine sends each packet as one unbroken run of words and cuts a packet short
only when the host domain is reset.

Pause
-----

A high level on ``hp_rx_pause`` asks the accelerator to start no new packet,
and a high level on ``hp_tx_pause`` asks the same of the engine. A packet that
has begun is finished. Both pause signals are asynchronous levels that the
receiving side synchronizes.

Count cycle 0 as the first cycle of the sender's forwarded clock whose rising
edge, measured at the engine's pins, finds pause high. The sender may still
begin a header in cycles 0 to 8 and begins none from cycle 9 until pause
falls. The
longest packet is 65 words, so at most 73 words can still arrive after pause is
asserted. The engine meets this bound for ``hp_tx_pause``. For
``hp_rx_pause`` it is an assumed figure of the accelerator, and the engine's
receive buffers are sized for it. A packet that the accelerator begins later
than cycle 8 can be lost in part or whole, and the loss is counted in
``HOST_ERRORS``.

The engine raises ``hp_rx_pause`` during resets (see `Resets`_) and when its
receive buffers could not take another 73 words. It reserves room for read data
before it sends a read request, so read data alone does not make it pause. The
accelerator must not hold ``hp_tx_pause`` high for more than 1 us at a time,
whatever the state of ``hp_rx_pause``. The specification's latency and abort
budgets assume this figure.

Packets
-------

A packet is a header word followed by its data words. All words are
little-endian, with byte k of a word at bits [8k+7:8k].

.. list-table:: Header
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - [63:60]
     - type
     - Packet type, from the table below.
   * - [59:52]
     - tag
     - Matches responses to requests (see below).
   * - [51:42]
     - words
     - Data word count, or the count requested by a memory read request.
   * - [41:40]
     - code
     - Status of a register read response, end code of a memory write, zero
       otherwise.
   * - [39:0]
     - address
     - Byte address.

.. list-table:: Packet types
   :header-rows: 1
   :widths: 7 22 18 14 39

   * - Type
     - Name
     - Direction
     - Data words
     - Use of tag, words, code and address
   * - 1
     - register write
     - to engine
     - 1
     - Tag ignored. Words is 1. Address is the register's byte address.
   * - 2
     - register read
     - to engine
     - 0
     - Tag chosen by the accelerator. Words is 0.
   * - 3
     - register read response
     - to accelerator
     - 1
     - Tag and address copied from the read. Code is the response status.
   * - 4
     - memory read request
     - to accelerator
     - 0
     - Tag chosen by the engine. Words is the count requested, 1 to 64.
       Address is a multiple of 8.
   * - 5
     - memory read data
     - to engine
     - words
     - Tag and words copied from the request. Address ignored.
   * - 6
     - memory write
     - to accelerator
     - 1 to 64
     - Tag is the collective's ``coll_seq``. Code is the end code.
   * - 7
     - event
     - to accelerator
     - 2
     - A record (see `Completion records`_). Tag is the ``coll_seq`` of a
       completion, part-abort or late-abort record and zero for a link
       record. Address is zero.

Types 0 and 8 to 15 are not used. Reserved and unused header fields are sent
as zero and ignored on receipt.

Register packets address the 4 KB register space at bytes 0x000 to 0xFF8.
Registers are 64 bits wide, so bits [2:0] of the address are zero. A register
read response carries one of these codes:

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Code
     - Meaning
     - Case
   * - 0
     - OK
     - The data word holds the register's value.
   * - 1
     - not ready
     - The core domain is in reset. The data word is zero.
   * - 2
     - no register
     - No register at this address, address bits [2:0] not zero, or bits
       [39:12] not zero. The data word is zero.
   * - 3
     - malformed
     - The read had a nonzero words field. The data word is zero.

Register responses leave in the order of their reads. With no other register
packet waiting ahead of it, a response begins within 128 ``clk_host`` cycles of
the read's header (136 for a counter read), not counting cycles lost to
``hp_tx_pause``. Each register
packet ahead of it adds up to 126 ``clk_host`` cycles, and a write of
``CONTROL.core_reset`` up to 57, after which the read is answered with code 1.
A rejected ``DESC_POST`` ahead of it can take longer while the abort flood of an
earlier rejected post waits for the abort-mark sweep or for room in the
links' abort queues. A ``DESC_POST`` ahead of it that comes while the sweep of
the previous post runs (see `Start`_) waits up to 260 ``clk_core`` cycles
longer, and up to 131 when posts are 1 to 127 apart. After a core reset, every
``DESC_POST`` after the first waits until the node has its neighbours' count
(see `Resets`_), and so does every ``DESC_POST`` while a node that no link
answered asks again. A move of the count also waits for the parts started
under the old count to end.

The engine keeps each tag of its memory reads unique among its outstanding
requests. The accelerator answers each request with a single type-5 packet
of the requested length, and answers requests in the order it received them.
The words of a response are in ascending address order, starting at the
request's address.

A memory write starts at a multiple of 8 and covers a run of whole 16-bit
units. The end code gives the number of 16-bit units written in the last
word, counted from lane 0, with 0 meaning all four. For example, a write with
address 0x1000_0008, words 3 and end code 1 writes the 18 bytes from
0x1000_0008 to 0x1000_0019.

Read requests start on an 8-byte boundary, and neither a request nor a write
crosses a 4096-byte boundary of accelerator memory. A worked exchange, a read
of ``ID`` with tag 0x11, looks like this:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Direction
     - Word
     - Value
   * - to engine
     - header, valid 1, start 1
     - 0x2110_0000_0000_0000
   * - to accelerator
     - header, valid 1, start 1
     - 0x3110_0400_0000_0000 (type 3, tag 0x11, words 1, code 0)
   * - to accelerator
     - data, valid 1, start 0
     - 0x0000_0100_4555_4152

Transmit order
--------------

The engine picks its next packet at each packet boundary, by this priority:

#. register read responses,
#. records that are released for sending ahead of the result writes (link,
   part-abort and late-abort records, and completions whose parts all
   aborted),
#. recursive-doubling result writes, and a recursive-doubling completion
   queued behind them,
#. memory read requests,
#. ring result writes, and ring completions queued behind them.

The ordering rules that this priority serves are given under
`Memory ordering`_.


Link ports
==========

Link d of node n is cabled to link d of node n xor 2^d, lane l to lane l and
true pin to true pin. Each direction has four data lanes at 500 Mb/s and a
forwarded 250 MHz clock whose edges coincide with the data transitions. The
receiver places its sampling point during training. One 16-bit link word
passes per 125 MHz cycle. Lane l carries bits [4l+3:4l] of each word, bit 4l
first on the wire.

Training, word lock, deskew, frames, acknowledgement words, credits, replay
and loss detection are given in the specification. Both ends run this design.


Registers
=========

Registers are 64 bits wide at byte addresses. A register write takes effect
before the engine handles the next register packet. Reads and writes go through
one queue in arrival order, so a read that follows a write returns the written
value as stored.

.. list-table:: Access types
   :header-rows: 1
   :widths: 12 88

   * - Type
     - Meaning
   * - RO
     - Read only. Writes are ignored.
   * - RW
     - Read and write.
   * - WO
     - Write only. Reads return zero.
   * - W1
     - Writing 1 starts an action. Reads return zero.
   * - RC
     - Read only, cleared by the read that returns it as 1.
   * - POP
     - Read only. A read removes the value returned.

Bits that no table lists read as zero and ignore writes. A write to an address
with no register is ignored and counted in ``HOST_ERRORS``.

.. list-table:: Register map
   :header-rows: 1
   :widths: 16 22 10 52

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ``ID``
     - RO
     - Magic and interface version.
   * - 0x008
     - ``NODE``
     - RO
     - Node ID, link and ring state.
   * - 0x010
     - ``CONTROL``
     - RW, W1
     - Soft resets and enables.
   * - 0x018
     - ``RD_THRESHOLD``
     - RW
     - Longest vector that the automatic choice runs by recursive doubling.
   * - 0x020
     - ``WATCHDOG``
     - RW
     - Progress watchdog period.
   * - 0x028
     - ``ECC_INJECT``
     - RW
     - Error injection into the banks, for tests.
   * - 0x040
     - ``DESC_SRC``
     - RW
     - Input address for the next post.
   * - 0x048
     - ``DESC_DST``
     - RW
     - Result address for the next post.
   * - 0x050
     - ``DESC_LEN``
     - RW
     - Vector length for the next post.
   * - 0x058
     - ``DESC_POST``
     - WO
     - A write posts a descriptor.
   * - 0x060
     - ``DESC_STATUS``
     - RO, RC
     - Free descriptor slots.
   * - 0x080
     - ``COMPLETION``
     - POP
     - Word 0 of the oldest record.
   * - 0x088
     - ``COMPLETION_TIME``
     - RO
     - Word 1 of the record last popped.
   * - 0x100 + 8e
     - ``EDGE_TABLE[e]``
     - RO
     - Edge e of the cube, e = 0 to 31.
   * - 0x200 + 8d
     - ``LINK_CRC_ERRORS[d]``
     - RO
     - Frames received on link d that failed their CRC.
   * - 0x240 + 8d
     - ``LINK_REPLAYS[d]``
     - RO
     - Replays started by link d's transmitter.
   * - 0x280 + 8d
     - ``LINK_DOWNS[d]``
     - RO
     - Times link d was declared down.
   * - 0x2C0 + 8b
     - ``ECC_CORRECTED[b]``
     - RO
     - Single-bit errors corrected in bank b.
   * - 0x300 + 8b
     - ``ECC_UNCORRECTED[b]``
     - RO
     - Double-bit errors detected in bank b.
   * - 0x340
     - ``HOST_ERRORS``
     - RO
     - Malformed or lost host packets.

Index d runs over links 0 to 3. Index b is 0 to 3 for the staging banks of
rings 0 to 3 and 4 for the recursive-doubling buffer. Addresses in the counter
groups beyond the last index have no register.

Register fields
---------------

.. list-table:: ``ID``
   :header-rows: 1
   :widths: 14 20 14 52

   * - Bits
     - Field
     - Value
     - Meaning
   * - [31:0]
     - magic
     - 0x4555_4152
     - ASCII "EUAR".
   * - [39:32]
     - minor
     - 0
     - Interface version, minor number.
   * - [47:40]
     - major
     - 1
     - Interface version, major number. This document is version 1.0.

.. list-table:: ``NODE``
   :header-rows: 1
   :widths: 14 18 14 54

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [3:0]
     - node_id
     - straps
     - ``node_id`` as the straps show it.
   * - [11:8]
     - link_up
     - 0
     - Bit d is set while link d is trained and not declared down.
   * - [15:12]
     - miscabled
     - 0
     - Bit d is set when training on link d found a peer other than node
       n xor 2^d on its link d. Such a link is not used. The bit clears when
       link d next trains correctly.
   * - [19:16]
     - rings_up
     - 0
     - Bit r is set when every edge of ring r's cycle is up in the edge table.
   * - [20]
     - rd_up
     - 0
     - Set when all 32 edges are up in the edge table.

.. list-table:: ``CONTROL``
   :header-rows: 1
   :widths: 14 20 10 10 46

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [0]
     - core_reset
     - W1
     - 0
     - Resets the core domain (see `Resets`_).
   * - [1]
     - clear_counters
     - W1
     - 0
     - Clears all counters.
   * - [7:4]
     - link_retrain
     - W1
     - 0
     - Bit d takes link d down. It then retrains.
   * - [11:8]
     - link_enable
     - RW
     - 0xF
     - Clearing bit d takes link d down and holds it in training until the bit
       is set again.
   * - [12]
     - completion_push
     - RW
     - 1
     - 1 sends records as type-7 packets. 0 keeps them for ``COMPLETION``.

Taking a link down with ``link_retrain`` or ``link_enable`` has the same
effect on all nodes as pulling its cable.

.. list-table:: ``RD_THRESHOLD`` and ``WATCHDOG``
   :header-rows: 1
   :widths: 22 12 12 54

   * - Register, bits
     - Reset
     - Range
     - Meaning
   * - ``RD_THRESHOLD`` [13:0]
     - 4096
     - 0 to 8192
     - Bytes. A written value above 8192 is stored as 8192.
   * - ``WATCHDOG`` [19:0]
     - 10000
     - 100 to 1048575
     - Microseconds. A written value outside the range is stored as the
       nearer limit.

The whole 64-bit value written is compared with each range.

The progress watchdog watches each running part. A part makes progress when it
sends or receives a frame or receives read data. The watchdog fires between
T and T + 2 us after the part's last progress, where T is the ``WATCHDOG``
value, and the part ends with status 5. The lower limit of 100 us keeps a lost
link from being reported as a watchdog.

.. list-table:: ``ECC_INJECT``
   :header-rows: 1
   :widths: 14 16 10 60

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [4:0]
     - arm
     - 0
     - Bit b arms bank b. A write sets the field to the written mask, so
       writing 0 disarms every bank. A read returns the banks still armed.
   * - [8]
     - double
     - 0
     - 1 flips bits 0 and 1 of the lower 72-bit code word, 0 flips bit 0.
       Reads back as written.

An armed bank flips the chosen bits after its SECDED encoder in exactly one
word, the next word it writes, and its ``arm`` bit then clears. When a write of
``ECC_INJECT`` meets that flip in one cycle, the bank's bit is cleared and the
rest of the write applies. Every later
read of that word sees the error and is handled as any other, so a single
flip is corrected and counted in ``ECC_CORRECTED[b]`` and a double flip is
poisoned and counted in ``ECC_UNCORRECTED[b]``. A word of the
recursive-doubling buffer that goes on to its step as it is written, without
a read, is handled in the same way at the write.

``DESC_SRC``, ``DESC_DST`` and ``DESC_LEN`` store all 64 bits and reset to
zero. Their values are checked only when a descriptor is posted.

.. list-table:: ``DESC_POST``
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Values
   * - [1:0]
     - fmt
     - 0 fp32, 1 bf16, 2 fp16, 3 int32.
   * - [3:2]
     - op
     - 0 sum, 1 max, 2 min, 3 reserved.
   * - [7:4]
     - ring_mask
     - Bit r selects ring r.
   * - [9:8]
     - alg
     - 0 automatic, 1 rings, 2 recursive doubling, 3 reserved.
   * - [11:10]
     - seg_size
     - Segment size, 0 for 256 bytes, 1 for 512, 2 for 1024, 3 reserved.
   * - [15:12]
     - reserved
     - Zero.
   * - [23:16]
     - coll_seq
     - Collective sequence number.
   * - [63:24]
     - reserved
     - Zero.

For example, an fp32 sum on all four rings with 1024-byte segments and
``coll_seq`` 41, with the algorithm left automatic, is posted as 0x2908F0.

.. list-table:: ``DESC_STATUS``
   :header-rows: 1
   :widths: 14 18 10 10 48

   * - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - [4:0]
     - free
     - RO
     - 16
     - Number of further posts the engine will accept.
   * - [8]
     - post_dropped
     - RC
     - 0
     - Set when a post was discarded because ``free`` was zero, or because
       the record queue had no room for a rejected post's record.

.. list-table:: ``EDGE_TABLE[e]``
   :header-rows: 1
   :widths: 14 16 16 54

   * - Bits
     - Field
     - Reset
     - Meaning
   * - [1:0]
     - state
     - 0
     - 0 unknown, 1 down, 2 up.
   * - [2]
     - local
     - constant
     - Set when the edge is one of this node's links.
   * - [15:8]
     - version
     - 0
     - Low byte of the version.
   * - [19:16]
     - low_node
     - constant
     - The end of the edge whose bit d is clear.
   * - [21:20]
     - dim
     - constant
     - Dimension d of the edge.
   * - [47:32]
     - version
     - 0
     - Version of the state, as merged between nodes, all 16 bits.

Edge e joins node low_node and node low_node + 2^d, where d = floor(e/8) and
the low three bits of e are low_node with bit d removed (the remaining bits
kept in order). For example, the edge between nodes 5 and 7 has d = 1 and
low_node 5 (0101 in binary), which leaves 011, so it is edge 11. Each entry is
read as one word and cannot show half of an update. The entry of a local edge
changes in the same core cycle as the matching bit of ``NODE.link_up``. When a
merge would give a local edge a state that contradicts the link, the node keeps
the link's true state with the received version plus one and sends it to its
neighbours. The other merge rules are the specification's.

Counters are 32 bits wide in bits [31:0] and stop at 0xFFFF_FFFF. They are not
cleared by reading. They return to zero at a core reset and through
``CONTROL.clear_counters``. An event shows in its counter within 32 core
cycles. A read of a counter is answered at the counter's next update, so it
returns every event up to that point, which can be up to 22 core cycles after
the read arrived.
``HOST_ERRORS`` counts each malformed packet once and each packet lost in part
or whole for arriving too late after ``hp_rx_pause``.


Descriptors
===========

Posting
-------

A write to ``DESC_POST`` takes a copy of ``DESC_SRC``, ``DESC_DST`` and
``DESC_LEN`` as they stand, so later writes to them affect only later posts.
Each accepted post holds one slot of ``DESC_STATUS.free`` until its record has
been delivered, either when the record's last word has left the host port or
when ``COMPLETION`` has popped it. A post that finds ``free`` at zero is
discarded without a record and sets ``post_dropped``. A rejected post holds no
slot. Its record needs room in the record queue, and a rejected post that finds
none is discarded without a record and sets ``post_dropped``. Between two posts
``free`` can only grow, so the accelerator may post as many descriptors as its
last read of ``free`` showed.

The algorithm is chosen at post. An automatic descriptor runs recursive
doubling when ``DESC_LEN`` is at most ``RD_THRESHOLD``, and the rings
otherwise. The rings used are those of ``ring_mask``. Recursive doubling uses
all four links and ignores ``ring_mask``.

Validation
----------

The engine checks each post against these rules. A post that breaks one gets a
record at once with summary status 6, and the reason code of the first rule
broken, counting from 1. It takes no queue place and starts nothing. Its record
is queued before the engine handles the next register packet.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Reason
     - Descriptor rejected when
   * - 1
     - ``op`` is 3.
   * - 2
     - ``alg`` is 3.
   * - 3
     - ``seg_size`` is 3.
   * - 4
     - A reserved bit of ``DESC_POST`` is set.
   * - 5
     - ``DESC_LEN`` is not a multiple of the element size (4 bytes for fp32
       and int32, 2 for bf16 and fp16), or is 2^32 or more.
   * - 6
     - The rings run the collective and ``ring_mask`` is zero.
   * - 7
     - ``alg`` is 2 and ``DESC_LEN`` is above 8192.
   * - 8
     - ``DESC_SRC`` or ``DESC_DST`` is not a multiple of 8, or its range ends
       above 2^40.
   * - 9
     - The source and destination ranges overlap without being equal.
   * - 10
     - A descriptor with the same ``coll_seq`` is queued or running at this
       node.

A source equal to the destination is allowed and runs in place. After a
nonzero status such a vector holds a mix of input and result words, so a retry
needs the input restored first.

Agreement between nodes
-----------------------

Every node must post the same ``DESC_LEN``, ``fmt``, ``op``, ``ring_mask``,
``alg``, ``seg_size`` and ``coll_seq`` for a collective, and must hold the same
``RD_THRESHOLD``. The first frame of each part carries a digest of these
fields, with the algorithm as chosen. A node that finds a digest different from
its own ends the part with status 2 and floods an abort, so the other nodes end
it too. A different ``alg``, ``ring_mask`` or ``RD_THRESHOLD`` sends the first
frames to parts that the receiving node does not run, where no digest is
compared. A node that receives a first frame for a collective it has
already started, for a part that its own descriptor does not have, therefore
ends that part with status 2 and floods an abort as well. Such a frame waits
while the node has not yet started the collective, and the check is made again
at every start. The frame carries the collective number (see below), and a
collective counts as started when its count is not beyond that of the last
start here. A first frame of a started collective that this node did not run
is dropped. The
node's own record shows 15 for the part,
since its descriptor does not use it. For example, if node 5 holds
``RD_THRESHOLD`` 8192 and the others 4096, a 6000-byte automatic sum ends with
status 2 at every node instead of waiting for the watchdog. Only the addresses
may differ between nodes.

All nodes must post their collectives in the same order, with each
``coll_seq`` 1 to 127 ahead (modulo 256) of the one before. A node may lag the
others, but a ``coll_seq`` posted at one node is at most 127 ahead of the last
``coll_seq`` posted at every other node. A post counts from the time the
engine has queued it, within the register response bound of its write. Until every node has posted once, no node posts more than 127 beyond the
first collective. The engine does not check these rules, but it relies on them
to tell apart the uses of one ``coll_seq``, which can be live in the cube at the
same time. Short collectives may start and end beside a long one for as long
as it runs, up to 1,048,449 numbers (8,255 posts 127 apart) between the long
one's post and the last post, where its 20-bit count comes round.

Each node counts its posts. Every post that gets a record, queued or rejected,
advances the count by its distance from the previous one, which is 256 for a
post of the same ``coll_seq``. The first post after a core reset starts
the count at its ``coll_seq``. Because every node posts the same order, every
node gives a collective the same count, and its low 13 bits, the collective
number, name that use of the ``coll_seq`` in every frame. Abort events carry
all 20 bits. For example, every node posts *C*, *C* + 100 and *C* + 200, and
then *C* again, which has the count *C* + 256. An abort of the first *C* that
arrives after that still gives a late-abort record for it, and the second *C*
runs normally. A node that runs *L* with *L* + 100 and *L* + 200 queued holds
a first frame of *L* + 200 at the head until *L* + 200 starts there, and an
abort of *L* + 256, which other nodes may already run, neither ends *L* nor is
lost.

Start
-----

Descriptors start in posting order. A descriptor starts when it is at the head
of the queue and all its parts are free, so two collectives run together only
when they have no part in common. The response to ``DESC_POST`` means that the
descriptor is queued, not that it has started. A start waits while the marks
that a post left to sweep are swept, one ``coll_seq`` a ``clk_core`` cycle
(1.72 us after a post 127 ahead of the one before). At the start each part is
handled in this order:

#. When ``DESC_LEN`` is zero the part ends with status 0 and sends nothing.
#. A part with an abort mark for its use of the ``coll_seq`` (see below) ends
   at once with status 7 and sends nothing.
#. A ring part whose cycle has an edge that is not up in the edge table, or a
   recursive-doubling part while any edge is not up, ends with status 3. The
   node floods an abort for it, so the nodes running it end with status 3.
#. Otherwise the part runs.

The node keeps an abort mark for each part and use. Every abort of a part sets
its mark, whether the node raised it, received it from another node or applied
it from the mark itself at start (status 7). An abort whose mark is already set
is ignored and not passed on. An abort names its use by the count, so it never
marks another use of the same ``coll_seq``. A queued descriptor keeps the
marks of its own use. For each ``coll_seq`` the node also keeps the latest use
that it has started or received an abort for, which holds the aborts that
arrive before the post and the results needed for late-abort records, and the
marks and results of the use 256 before it. An abort of an older use is
ignored, and an abort of a use more than 384 numbers behind the last post
never displaces a kept one. A post sweeps the ``coll_seq`` values whose next
use it has just brought within 127 of itself and drops what it kept for a use
two or more uses old, unless that use is queued, or started and not yet
released, here. Marks survive a host reset
and are cleared by a core reset. Until the first start after a core reset no
``coll_seq`` counts as started.

For example, fifteen nodes abort collective 41 on rings 0 and 1 after link 0-1
drops, while node 9 has not yet posted it. Node 9 marks the aborts. When it
posts 41 later, rings 0 and 1 end at once with status 7, and rings 2 and 3 run
with the fifteen nodes, which have been waiting for node 9. In a second
example a node posts 41 (aborted on ring 0), 141, 0 and 41 again. The second
41 has the count 297, not 41, so it runs normally. In a third, a node runs *L*
with *L* + 100 and *L* + 200 queued when an abort of *L* + 200 on ring 2
arrives. It marks the queued *L* + 200, which ends ring 2 with status 7 at its
start and runs its other rings.

A node whose count was reset takes the count of its neighbours (see
`Resets`_). Until it has, it starts nothing and floods no abort. Aborts that it
receives meanwhile are kept under the neighbours' numbers, which become its
own.


Completion records
==================

Each accepted post gets one completion record when all its parts have ended.
Three other kinds of record report events in between. A part-abort record
tells of a part that ended with a nonzero status while another part of its
collective runs on or still has result writes to send. A late-abort record
tells of a part that this node has already reported with status 0 and that
other nodes have since aborted. A link record tells of a link that changed
state.

With ``CONTROL.completion_push`` set, records leave as type-7 packets of two
data words. With it clear, they wait in a queue for ``COMPLETION``, which
returns word 0 and removes the record, and word 1 is then read from
``COMPLETION_TIME``. The queue has room for 16 completion, 16 part-abort and
16 late-abort records (one of each per descriptor slot) and one link record
per link, 52 in all. Records can leave in any order, and the ``coll_seq``
identifies them. A record is released when the engine queues it for
delivery. A completion or link record is final from then on, but a
part-abort or late-abort record can still be updated by a later abort of the
same collective. It is final once ``COMPLETION`` has returned it or, with
``completion_push`` set, once its packet has started. With
``completion_push`` clear, a record that follows result writes reaches
``COMPLETION`` only once those writes have left the port (see `Memory
ordering`_).

Completion, part-abort and late-abort records share one layout of word 0.

.. list-table:: Completion, part-abort and late-abort record, word 0
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - kind
     - 1 for a completion, 3 for a part-abort record, 4 for a late-abort
       record.
   * - [7:4]
     - status_rd
     - Status of the recursive-doubling part.
   * - [11:8]
     - status_ring3
     - Status of the ring 3 part.
   * - [15:12]
     - status_ring2
     - Status of the ring 2 part.
   * - [19:16]
     - status_ring1
     - Status of the ring 1 part.
   * - [23:20]
     - status_ring0
     - Status of the ring 0 part.
   * - [31:24]
     - coll_seq
     - The descriptor's ``coll_seq``.
   * - [35:32]
     - summary
     - 0 when all parts ended with 0, 6 for an invalid descriptor, and
       otherwise the first part status other than 0, 14 and 15 in the order
       ring 0 to 3 and recursive doubling.
   * - [39:36]
     - reason
     - Validation reason for summary 6, zero otherwise.
   * - [41:40]
     - alg
     - Algorithm chosen, 1 rings, 2 recursive doubling, 0 for an invalid
       descriptor.

A part that the collective does not use shows status 15, as do all parts of an
invalid descriptor. Word 1 is the number of core cycles from the cycle the post
was accepted to the cycle the record was released. For example, word 0
0x0000_0101_2911_00F1 reports ``coll_seq`` 41 on rings 0 to 3, with rings 0
and 1 ended by a lost link and rings 2 and 3 complete.

.. list-table:: Status codes
   :header-rows: 1
   :widths: 8 22 70

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - The part's results are all in accelerator memory.
   * - 1
     - link down
     - A link that the part uses was lost while it ran. A ring uses the
       sixteen edges of its cycle and recursive doubling uses all 32.
   * - 2
     - digest mismatch
     - A node found a first frame whose digest differed from its own, or a
       first frame for a part that its own descriptor does not have.
   * - 3
     - refused
     - A node found an edge of the part down or unknown in its table at start.
   * - 4
     - ECC
     - A double-bit bank error or poisoned input data reached the part's
       results.
   * - 5
     - watchdog
     - A node's progress watchdog fired for the part.
   * - 6
     - descriptor invalid
     - Summary only, for a post that broke a validation rule.
   * - 7
     - aborted earlier
     - The part had been aborted elsewhere before this node started it, and it
       was not run.
   * - 14
     - not reported
     - Part-abort and late-abort records only. The record says nothing about
       this part.
   * - 15
     - unused
     - The collective has no such part.

A part that ends with status 1, 2, 3 or 5 at one node, or with 4 in recursive
doubling, floods an abort for its ring (or recursive doubling) and
``coll_seq``. Nodes running the part end it with the same code, nodes that
have not started it end it later with 7, and nodes that have already reported
it with 0 send a late-abort record. When two faults strike one part close
together, nodes can report different nonzero codes, because each node keeps
the first one it sees. Only the split between zero and nonzero is the same at
every node, with the exceptions below.

A ring part reports 0 only after a status token has passed twice round the
ring behind the last bank read of every node, first to collect errors and then
to hand out the result. A double-bit error or poison anywhere in the part
therefore gives status 4 at all sixteen nodes. A link lost while the token's
second pass is under way leaves status 0 at the nodes it has passed and 1 at
the others, and the nodes with 0 then get a late-abort record. The
recursive-doubling part has no such token. Poison that enters before its first
step reaches every node, but a double-bit error in a later step reaches only
the nodes that go on to use the damaged partial. Those report 4, and the
others report 0 and then get a late-abort record with status 4.

Part-abort records
------------------

A part that ends with a nonzero status while another part of its collective
still runs, or still has result writes queued, gives a part-abort record (kind
3) at once. The record is queued only after the part's queued writes have been
discarded, so no write of that part follows it. It shows the status of each
part that has ended this way, 14 for the other parts in use and 15 for unused
parts. When another part of the collective ends the same way while the record
still waits, the waiting record is updated instead of a second one being
added, so each descriptor slot has at most one part-abort record waiting. Once
the record is final, such a part gives a new record.
Word 1 counts core cycles as for a completion, and an update keeps the word 1
of the waiting record. The completion record still follows
when the last part ends and gives the final status of every part. A part
refused (3) or aborted earlier (7) at start while the other parts run gives a
part-abort record too. A collective with a single part never gives one,
because its completion comes at once.

For example, link 0-1 is pulled 100 us into a 1 MiB collective 41 on all four
rings. Every node sends the part-abort record 0x0000_0101_2911_EEF3 (rings 0
and 1 ended with status 1) within the specification's 20 us abort budget. Its
completion follows about 2.1 ms later, once rings 2 and 3 have finished.

Late-abort records
------------------

A node that has released a completion with status 0 for a part, and then
receives an abort for that part from another node, sends a late-abort record
(kind 4) at once. The record shows the abort's status for that part and 14 for
the other parts in use, and its word 1 is zero. A late abort of another part
of the same collective updates the record while it waits. The queue keeps 16
entries for late-abort records. When all 16 are waiting, the engine keeps a
further late abort and queues its record as soon as an entry frees. A late
abort is recognized as long as the last post is at most 384 numbers beyond the
collective, and later while the node still keeps it (see `Start`_).

The accelerator must treat a late-abort record as a failure of the collective.
Its own results of the part are complete, but the nodes that reported the
nonzero status will retry, and it must post the same retry with them, under the
same new ``coll_seq``. For example, collective 41 loses link 0-1 while the
token's second pass round ring 0 is under way. The nodes already passed report
0 and then get a late-abort record with status 1 for ring 0. They post 42 with
the others, who reported 1.

Link records
------------

.. list-table:: Link record, word 0
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - kind
     - 2 for a link record.
   * - [5:4]
     - link
     - Link number d.
   * - [8]
     - up
     - Link state when the record was sent.
   * - [9]
     - miscabled
     - ``NODE.miscabled`` bit d when the record was sent.
   * - [15:12]
     - peer
     - Node ID that the peer gave in training, valid while up.
   * - [23:16]
     - changes
     - State changes of the link since its previous record, stopping at 255.

Word 1 of a link record is zero. A record is raised when a link goes up or
down. A change while the link's record is still waiting updates that record
instead of adding one. ``COMPLETION`` returns zero (kind 0) when its queue is
empty, and always while ``completion_push`` is set.


Memory ordering
===============

The accelerator must carry out the engine's packets in the order they arrive,
so that a write that arrived before a record is visible once the record has
been handled. On that basis the engine keeps these rules.

* A completion record leaves only after all result writes of its parts with
  status 0 have left the port, and after the queued writes of its other parts
  have been discarded. No write of a collective leaves after its record.
* A part-abort record leaves only after the queued writes of the parts it
  reports have been discarded. Writes of the collective's other parts may
  still follow it.
* Writes of an aborted part that left before the abort stay written.
* A memory read request of an aborted part may still leave after its record,
  and its answer is discarded.
* Recursive-doubling results use a separate outbound queue, which is served
  ahead of ring results at packet boundaries. A recursive-doubling completion
  follows its writes in that queue, and a ring completion follows its writes
  in the ring queue. Other records are sent ahead of all queued writes once
  their conditions are met, so an abort does not wait behind ring results.
* With ``completion_push`` clear, a record that follows writes in a queue is
  held until it gets to the head of that queue, and only then does it reach
  ``COMPLETION``. Register read responses pass queued writes, so without the
  hold a read of ``COMPLETION`` could return a record whose writes had not yet
  left the port. Records that do not follow writes reach ``COMPLETION`` as
  soon as they are released.
* A collective with status 0 in all parts writes each destination byte once.
  The writes of one collective come in no set address order.
* The engine writes only inside the destination range. It reads only the
  aligned words that cover the source range, and it may read a word more than
  once.
* The engine reads the input at any time between the post and the record, so
  the accelerator must leave it unchanged until then. The engine does not order
  one collective's reads after another's writes. A descriptor whose source or
  destination overlaps the destination of an earlier one must wait for that
  earlier record.


Resets
======

Each domain has its own reset, asserted asynchronously and released
synchronously to its clock. No port takes a transfer while the logic behind it
is in reset. The table gives what each reset does at the ports and in the
registers.

.. list-table::
   :header-rows: 1
   :widths: 12 20 34 34

   * - Domain
     - Reset by
     - At the ports during reset
     - State after release
   * - always-on
     - ``board_reset_n`` low (any width), power-up
     - All domains are in reset. ``hp_rx_pause`` high, ``hp_tx_ctl`` low, all
       inputs ignored, links silent.
     - Every register at its reset value, links training.
       ``hp_rx_pause`` falls within 1 ms of ``board_reset_n`` rising, with
       both clocks present.
   * - host
     - ``hp_reset_n`` low (any width), host PLL out of lock, always-on reset
     - ``hp_rx_pause`` high, ``hp_tx_ctl`` low on every ``hp_tx_clk`` edge,
       incoming packets ignored. A packet being sent is cut short. The node's
       four links are held in training for longer than the loss-detection
       window, so the other nodes end all running parts with status 1.
     - All queued and running descriptors and all records are gone, and none
       of them gives a record. ``free`` is 16. Core registers, counters, the
       edge table and abort marks keep their values. ``hp_rx_pause`` falls
       within 256 ``clk_host`` cycles of the release.
   * - core
     - ``CONTROL.core_reset``, which holds it for 32 ``clk_aon`` cycles
       (1.28 us), left PLL out of lock (any length), always-on reset
     - ``hp_rx_pause`` high. A packet that still arrives is answered or
       dropped by the host domain (see `Requests that meet`_). The four links
       are held in training as for a host reset.
     - Every register at its reset value, queues and abort marks empty, edge
       table unknown, count of posts restarted. ``hp_rx_pause`` falls within 256 ``clk_host`` cycles of
       the release. The abort marks are cleared during the first 256
       ``clk_core`` cycles (3.41 us) after the release. A ``DESC_POST`` in
       that time is answered as at any other time, and the descriptor starts
       once the clearing is over.
   * - transmit left, transmit right
     - its PLL out of lock (the left PLL also resets the core), always-on
       reset
     - The side's links stop toggling, their peers declare them down, and the
       parts using them end with status 1.
     - The links retrain with no register access.
   * - receive d
     - loss of ``lnk_rx_clk[d]``, always-on reset
     - Link d is down.
     - Released after a set number of ``lnk_rx_clk[d]`` toggles, and the link
       retrains.

.. list-table:: Outputs during a reset
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Output
     - Always-on reset
     - Host reset
     - Core reset
     - Transmit reset of its side
   * - ``hp_tx_clk``
     - may run, no packet
     - runs
     - runs
     - runs
   * - ``hp_tx_data``
     - zero
     - zero
     - as normal
     - as normal
   * - ``hp_tx_ctl``
     - low
     - low
     - as normal
     - as normal
   * - ``hp_rx_pause``
     - high
     - high
     - high
     - as normal
   * - ``lnk_tx_clk``
     - held low
     - runs (training)
     - runs (training)
     - held low
   * - ``lnk_tx_data``
     - held low
     - training pattern
     - training pattern
     - held low

After a core reset the node takes its neighbours' count of posts (see
`Agreement between nodes`_) from the headers of their table parts. Its first
post asks every neighbour to send its table parts at once, and later posts
wait until the node has the count. Once all four links have answered, once
every link that is up has answered and one answer came from a neighbour that
has a count, or after two table-exchange periods (1 to 2 ms), the node takes
the count of the answer
from the neighbour that has had a count longest, moved by the nearest multiple
of 256. When no neighbour that has posted answers, as after power-up, it keeps
its own. A node that no link answered asks again once a neighbour with a
count appears. It then forgets what it noted under its own count, except the
aborts of collectives still queued or running, and a late abort of a
collective that started under that count gives no late-abort record. Until it has a count
it starts no descriptor and floods no abort of its own. When it takes the
count of a neighbour that has posted, a descriptor that waited for the count
refuses with status 3 each part whose edges were not all up at some time
while it waited, because the other nodes may have started and refused it
while this node's links were down. A host reset keeps the count.

After any reset the accelerator goes on with the common order, and retries a
collective lost in the reset under a new ``coll_seq``, as for any other
failure.

``hp_tx_clk`` runs whenever the host PLL is locked, through a host reset too.
During a core reset the host domain still answers the packets that arrive, as
given under `Requests that meet`_. ``hp_rx_pause`` stays high until the host
and core domains and the crossings between them have all left reset.

Memory read requests that were outstanding at a host reset are void. The
accelerator must not answer them after it has seen ``hp_rx_pause`` rise for
the reset. A host reset that comes from the host
PLL losing lock is a fault of the accelerator's clock, and a late answer then
can be taken for a new request with the same tag.

.. list-table:: First access after a reset
   :header-rows: 1
   :widths: 16 34 50

   * - Reset
     - Access
     - Outcome
   * - always-on
     - A read of ``ID`` in the first cycle in which ``hp_rx_pause`` is low.
     - Normal response with the magic. The other registers hold their reset
       values.
   * - host
     - Any packet in the first cycle in which ``hp_rx_pause`` is low.
     - Handled normally. ``DESC_STATUS.free`` reads 16 and ``COMPLETION``
       reads empty.
   * - core
     - A post in the first cycle in which ``hp_rx_pause`` is low.
     - Accepted. It starts once the node has taken its neighbours' count.
       When a neighbour that answered had posted, its parts whose edges were
       not all up at some time between the post and the start are refused
       with status 3, because the other nodes could have started it while
       the links were down.
   * - transmit side or receive d
     - A read of ``NODE``, or a post that needs the link.
     - ``link_up`` shows the link down until training ends. The post is
       refused with status 3, or starts and ends with status 1 if the table
       still showed the edge up.
   * - transmit side or receive d
     - The peer's first frame after training.
     - Accepted, with sequence numbers and credits restarted at both ends.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - Two posts back to back, or reaching the core in one burst
     - Handled one per core cycle in arrival order. Each uses the source,
       destination and length written before it and takes one slot. They start
       in that order.
   * - A post while ``free`` is zero
     - Discarded without a record. ``post_dropped`` is set.
   * - A post with the ``coll_seq`` of a queued or running descriptor
     - Record with summary 6 and reason 10.
   * - A register write and a read of the same register
     - They cannot meet in one cycle. They are handled in arrival order, and a
       read after a write returns the stored value.
   * - A register read and a hardware update in one core cycle
     - The read returns the value before the update. The update is kept and
       shows in the next read. Counters are the exception given with them.
   * - A counter event and ``clear_counters`` in one cycle
     - The counter reads 1 afterwards.
   * - A read of ``DESC_STATUS`` and a dropped post in one cycle
     - The post_dropped bit stays set for the next read.
   * - A read of ``COMPLETION`` while the queue is empty
     - Returns zero. Nothing is removed and ``COMPLETION_TIME`` keeps its
       value.
   * - A read of ``COMPLETION`` in the cycle a record reaches an empty
       queue
     - Returns zero. The record waits for the next read.
   * - ``completion_push`` changed with records waiting
     - Each record is delivered once, by the mode in force when its delivery
       begins. A record that follows writes begins its delivery when it
       gets to the head of its queue.
   * - An abort of a part and the start of the packet of a part-abort or
       late-abort record of the same kind and collective
     - Order free. The packet carries both parts if the abort reaches the
       port first. Otherwise a second record follows for the later part.
   * - A read of ``COMPLETION`` while writes of a finished collective are
       still queued
     - Returns only records that have reached the queue. That collective's
       completion reaches it after its writes have left the port.
   * - An abort for a part and the start of that part at one node
     - Order free. The part ends with 7 if the abort came first, or with the
       abort's code if it came after the start.
   * - An abort for a part and its normal end at one node
     - Order free. The part ends with the abort's code if the abort comes
       before its record is released. Otherwise the part ends with 0 and a
       late-abort record follows.
   * - A post during the loss-detection window of a link it needs
     - Order free. The part is refused with 3, or starts and ends with 1.
   * - A register read while the host domain is in reset
     - Ignored, with no response. The accelerator sends it again once
       ``hp_rx_pause`` is low.
   * - A register packet that arrives while the core domain is in reset
     - A read gets code 1 (not ready). A write is discarded.
   * - Packets that follow a write of ``CONTROL.core_reset`` before
       ``hp_rx_pause`` rises
     - Order free. Each is carried out before the reset, which then clears its
       effect, or is treated as arriving during the reset.
   * - Memory read data while the core domain is in reset, or for an aborted
       part
     - Accepted and discarded. Its tag stays in use until all its words have
       arrived, so no new request reuses it early.
   * - A memory write or record due while ``hp_tx_pause`` is high
     - Waits. Nothing is lost, and the wait counts in word 1 of the record.
   * - Recursive-doubling results and queued ring results
     - The recursive-doubling results leave first at the next packet
       boundary.
   * - A memory read that the accelerator does not answer
     - The part stalls until its watchdog ends it with status 5. Once an answer
       to a later request arrives, the read is lost. Its part gets no more read
       data until it ends, other reads go on, and the answer does not count in
       ``HOST_ERRORS``. The tag stays in use until a host reset. Up to 8 lost
       tags are held. Beyond that, or if answers that pass over requests come
       faster than they are recorded (four waiting, one request recorded per
       ``clk_host`` cycle), the engine sends no memory read request until a
       host reset.
   * - A read of ``EDGE_TABLE[e]`` during a merge
     - Returns the whole entry before or after the merge.


Malformed packets
=================

A header ends the packet before it, so the engine finds the next packet
whatever came before. Each case below is counted once in ``HOST_ERRORS``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Packet
     - Outcome
   * - Type 0, 3, 4, 6, 7 or 8 to 15
     - Discarded with all words up to the next header.
   * - Data word with no open packet, or beyond the words count
     - Discarded. A run of data words with no open packet counts once, up to
       the next header.
   * - Register write with words other than 1, or cut short by a header
     - Discarded.
   * - Register write to an address with no register
     - Ignored.
   * - Register read with nonzero words
     - Answered with code 3. Its data words are discarded.
   * - Memory read data with a tag that is not outstanding, a lost tag
       included
     - Discarded with its words. An answer to a later outstanding request is
       not malformed (see `Requests that meet`_).
   * - Memory read data with words different from the request, or cut short by
       a header
     - The first words up to the requested count are used. Missing words are
       filled with poisoned words, so the part ends with status 4. The tag is
       released.
