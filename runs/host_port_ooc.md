# Host port, out-of-context timing

The packet layer and segment DMA of the host port were placed and routed alone on
LFE5U-85F CABGA554 with nextpnr-ecp5 0.11.1 after `synth_ecp5` in Yosys 0.69, on
2026-12-20, at 133 MHz on `clk_host` and 100 MHz on `clk_core`, a third over the
100 MHz and 75 MHz they run at. Every run came from

    make ooc-host BUILD=<folder> HOST_SEEDS="1 2 3"

which synthesizes `flow/ooc/host_port_ooc.sv` with the sources of `mk/host.mk` and
gives nextpnr both clocks in an SDC file. The wrapper replaces the `IDDRX1F` and
`ODDRX1F` cells, which nextpnr cannot place without pads, by `clk_host` registers,
and puts a `clk_core` register on every core-side port, because nextpnr does not
time paths from or to a port out of context. Runs A to E used seed 1, F to H
seeds 1 to 3. The figures are post-route. The logs of run A were not kept, and
only its two error lines survive, so which pair belongs to which grade is not known.

## Runs

| Run | Change | Grade 7 `clk_host` | Grade 7 `clk_core` | Grade 8 `clk_host` | Grade 8 `clk_core` |
|---|---|---|---|---|---|
| A | first RTL | 53.19 or 61.18 | 87.54 or 94.65 | the other pair | |
| B | block RAM read into a three-word register queue, transmit choice registered | 73.12 | 89.12 | 85.38 | 103.54 |
| C | parser decode registered, down-counters for the open read, register address decoded a cycle later | 96.72 | 95.20 | 116.18 | 105.24 |
| D | transmit pops decided a cycle ahead | 95.55 | 91.22 | 115.49 | 102.55 |
| E | queue heads registered before the choice, read splitter sizes a piece a cycle ahead | 123.70 | 100.68 | 132.59 | 118.81 |
| F | queue reset hold from registers only, released reservation a cycle late | 118.41 / 115.65 / 118.47 | 102.07 / 102.97 / 101.80 | 133.40 / 136.30 / 138.79 | 121.29 / 120.66 / 120.98 |
| G | record head and request header registered, piece cut simplified, held records | 116.33 / 119.18 / 122.65 | 103.47 / 98.84 / 107.58 | 136.48 / 133.01 / 136.13 | 116.92 / 119.62 / 115.07 |
| H | record queue level registered, final RTL | 120.93 / 126.10 / 117.15 | 100.05 / 104.26 / 98.98 | 138.60 / 142.86 / 131.44 | 116.01 / 111.47 / 111.46 |

Run H is the result of record. Grade 8 meets both targets on seeds 1 and 2 and
misses 133 MHz by 1.2% on seed 3. Grade 7 runs `clk_host` at 117 to 126 MHz,
17% or more above its 100 MHz but short of the 133 MHz target on every seed, and
`clk_core` at 99 to 104 MHz, where seed 3 misses by 1%. The unit uses 6,333
TRELLIS_COMB (4,381 LUT4 and 461 CCU2C in synthesis), 114 LUT RAM blocks, 4,448
flip-flops of which about 1,420 are the wrapper's port registers, and 8 DP16KD,
against the specification's estimate of 4,000 LUTs and 8 EBR.

One attempt between F and G stopped in synthesis. Yosys rejected an identifier
used before its declaration that Verilator had accepted. `make lint-host` reads
the sources with the same Yosys front end and reports it too.

## Block RAM output (A to B)

Every path of run A began at a DP16KD data output, whose clock-to-out is 5.05 ns
on grade 7 without the output register, and ran through the transmit choice or
the DMA's delivery logic:

    clk-to-q  5.05  5.05 Source u_packet.u_ring_queue.g_ebr.u_ram.memory.0.1.DOB12
     routing  1.75  6.80 Net u_packet.ring_head[66] (53,22) -> (53,7)

The read side of each block RAM queue now reads into a queue of three registers
and starts a read whenever the registers and the read in flight leave room, so a
pop never reaches the RAM address and one word a cycle still flows.

## Decisions a cycle ahead (C to E)

The next paths were the parser's tag match and word counts feeding the queue
pushes, and the transmit choice feeding the pops, which fan out to every bit of
the queue heads. The parser now decodes in a register stage and tracks the open
read with down-counters. The transmitter registers what each queue head allows,
chooses in the next cycle and acts in the one after, with the pops held in
registers. Packets are now two idle cycles apart, so a 64-word write takes 67
cycles (6.11 Gb/s of payload at 100 MHz, against the 3.84 Gb/s of demand).

## What is left

The worst grade-7 paths of run H carry two to three nanoseconds of logic and six
to seven of routing, for example on `clk_host`, seed 3:

    clk-to-q  0.46  0.46 Source u_packet.u_tx.choice_TRELLIS_FF_DI.Q
     routing  1.69  3.07 Net u_packet.u_tx.pending_quiet_LUT4_C_B[1] (33,18) -> (54,12)
    2.14 ns logic, 6.39 ns routing

and on `clk_core`, seed 3, a write into the ring queue's block RAM:

    clk-to-q  0.46  0.46 Source u_packet.u_ring_queue.g_ebr.u_ram.wr_data_LUT4_Z_D_TRELLIS_FF_Q.Q
     routing  1.88  2.34 Net u_packet.u_ring_queue.g_ebr.u_ram.wr_data_LUT4_Z_D[1] (65,4) -> (61,16)
    3.22 ns logic, 6.88 ns routing

Out of context the port registers spread over the device and pull the logic
apart, so these routing figures say little about the placed top level, where the
host port sits beside banks 0 and 1. The grade-7 shortfall at 133 MHz stays
listed as a known issue until the whole design is placed.

## Separate recursive-doubling read queue

The host port of `057e43b` gives recursive-doubling read answers a queue of
their own and takes each read only into reserved room (runs/system_latency.md).
The same out-of-context flow (`make ooc-host`, 133 MHz `clk_host` and 100 MHz
`clk_core`) was run on it:

| Grade, seed | `clk_host` (MHz) | `clk_core` (MHz) |
|---|---|---|
| 7, 1 | 118.95 | 104.53 |
| 7, 2 | 120.93 | 95.55 |
| 7, 3 | 111.78 | 107.68 |
| 8, 1 | 137.32 | 118.62 |
| 8, 2 | 129.10 | 112.54 |

The worst grade-7 figures fell from 117.2 to 111.8 MHz on `clk_host` and from
99.0 to 95.6 MHz on `clk_core`. Both stay above the 100 MHz and 75 MHz the port
runs at, but further below the aim. The worst `clk_core` path (seed 2) and the
worst `clk_host` path (seed 3) are the same paths as before, spread further
apart in a larger unit. The seed-1 `clk_host` path is new: the transmit side's
check of the request's queue room. The unit packs to 7,425 TRELLIS_COMB
(6,333 before) and 10 DP16KD (8 before).

## Not checked here

- Hold time. nextpnr reports setup only.
- The I/O cells and the pins, which the external budget in the *Timing budget*
  covers.
- The clock crossings. nextpnr judges each clock alone, so the routed delays of
  the host crossings are not bounded by these runs.
- Timing inside the full device.

## Grade-7 paths and block RAM queues, 2026-12-21

The host files here are those of `057e43b`, changed in the working tree on top of
`271724f`. Every run used

    make ooc-host HOST_GRADES=7 HOST_SEEDS="1 2 3" BUILD=<folder>

with the three seeds placed side by side. The wrapper in `flow/ooc/host_port_ooc.sv`
adds only flip-flops (about 1,420), so the TRELLIS_COMB count is the unit's own.
The "before" run reproduced the figures of the previous section exactly.

### Causes and fixes

On `clk_core` the worst paths ran from the writers' address and count registers
through the piece size (a 10-bit subtraction and two compares) and the end-code
compare into the data inputs of the result queues' block RAM. The writer now
registers the piece size and the last-piece flag, worked out for the address
after each beat as well, so a header that follows data has them ready. A header
after an idle cycle waits one cycle for them, which adds one `clk_core` cycle to
each write request (131 to 132 cycles for 128 words). The size no longer uses a
subtraction, because only a piece in the last 64 words of a page is cut. The
result queues register the block RAM write, and their free counts take the count
after a write ready-made, so a push only picks between two registers. The
missing-register pulse is registered before it enters the HOST_ERRORS adder.

On `clk_host` the block RAM read into the head queue of every dual-clock queue
went through the queue's shift multiplexers (5.05 ns clock-to-out and then
logic). The words now land in read-ahead registers used in turn, straight from
the RAM. The two result queues copy the next slot into a head register of its
own, so the transmit side's view of a queue head (`look`) starts at a flip-flop.
Their counts are registered. The transmit side registers everything the start
cycle does with the choice (marker, record, continuation, words, read request),
keeps the piece as the choice saw it, compares each part's discard entry in
parallel and picks the result after, and applies a discard clear a cycle late,
with no choice taken on a view from before the clear. The packet layer takes
the room of an inbound queue a cycle early, as its free count less its
reservations less a request sent in that cycle. The room only shrinks when a
request is sent, and the testbench now fails if an answer word ever reaches a
full inbound queue (seen to fail with both room checks removed). The parser
keeps zero and one flags beside its word counts and moves its outstanding-read
count by increments chosen late.

The worst paths left are of this kind, seed 1 of run G:

    clk-to-q  0.46  0.46 Source u_packet.u_ring_queue.rd_data_TRELLIS_FF_Q_55.Q
    setup     0.00  7.67 Source u_packet.u_tx.piece_cut_seen_..._TRELLIS_FF_Q_1.DI
    2.46 ns logic, 5.21 ns routing

which is the ten-bit count compare of `look`, and the choice feeding the queue
pops (7.60 ns on seed 3). Both are three quarters routing.

### Area

The register queue of the parser (32 entries of 76 bits) and the record queue
(X4, 16 records of 128 bits) moved from LUT RAM to block RAM, with one read-ahead
register each, since they are popped at most every other cycle. That takes 7
DP16KD. Removing the head queues' shift multiplexers saved more than the LUT RAM.

| | Before | After |
|---|---|---|
| TRELLIS_COMB (nextpnr) | 7,425 | 7,027 |
| TRELLIS_RAMW (nextpnr) | 135 | 65 |
| LUT4 (Yosys) | 5,065 | 4,809 |
| CCU2C (Yosys) | 562 | 655 |
| PFUMX / L6MUX21 (Yosys) | 989 / 14 | 657 / 56 |
| TRELLIS_DPR16X4 (Yosys) | 135 | 65 |
| DP16KD | 10 | 17 |
| TRELLIS_FF | 4,852 | 5,840 |

### Runs

| Run | Change | `clk_host` seeds 1 / 2 / 3 (MHz) | `clk_core` seeds 1 / 2 / 3 (MHz) | TRELLIS_COMB |
|---|---|---|---|---|
| before | host files of `057e43b` | 118.95 / 120.93 / 111.78 | 104.53 / 95.55 / 107.68 | 7,425 |
| A | read-ahead registers, RAM write stage, piece size registered, start-cycle flags, early room | 100.58 / 108.52 / 100.42 | 89.59 / 83.16 / 86.69 | 6,902 |
| B | cheaper piece size, registered queue counts, parser flags, register and record queues in block RAM | 107.78 / 116.31 / 113.61 | 104.31 / 104.04 / 104.26 | 6,572 |
| C | head register of its own on every dual-clock queue | 126.29 / 125.16 / 130.51 | 98.79 / 97.70 / 102.64 | 6,929 |
| D | start-cycle word count and read request registered, missing-register pulse registered | 121.17 / 124.55 / 118.62 | 82.43 / 91.52 / 100.94 | 6,999 |
| E | free count ready-made, piece kept as chosen, inbound queues back to three slots | 124.60 / 123.84 / 117.98 | 113.65 / 118.15 / 112.28 | 7,051 |
| F | word counts per queue registered, discard compare per part | 117.62 / 125.02 / 122.93 | 100.90 / 101.75 / 109.27 | 7,067 |
| G | discard clear registered | 130.43 / 137.55 / 131.56 | 107.30 / 105.66 / 107.92 | 7,027 |
| H | G with the two pops of a queue registered apart | 124.42 / 126.37 / 128.21 | 102.03 / 109.53 / 106.30 | 7,158 |
| I | G with the DMA's output stages in registers | 134.08 / 121.70 / 135.85 | 111.61 / 107.70 / 108.25 | 7,083 |

Run G is the result of record (H and I were undone). A last run on the final
tree gave the same netlist and the same figures. `clk_core` meets 100 MHz
on all three seeds, with 5.7% in hand on the worst. `clk_host` meets 133 MHz on
seed 2 and misses by 1.9% and 1.1% on seeds 1 and 3. Runs C to I show that
placement alone moves `clk_host` by about 10 MHz from one change to the next,
so the small changes after C are not separated from that noise.

### What failed or stays open

- `clk_host` misses 133 MHz on two of three seeds, by up to 1.9%.
- The unit uses 7,027 TRELLIS_COMB against the plan's 5,500. The LUT RAM that
  is left (read requests, piece trackers, the DMA's output stages, 65 blocks in
  all) is worth at most about 400, and the rest is logic, mostly the write
  path's word multiplexers and the transmit word multiplexer.
- The DMA's output stages in registers (run I) saved LUT RAM in a synthesis of
  the DMA alone but not in the whole unit, so they were undone.
- Hold time, the I/O cells and the crossings are not checked, as before.

## Third area attempt and grade-7 `clk_host`, 2026-12-21

The host files before this work are those of `11131f6`, unchanged up to `c92dbc9`,
and the flow is the present one (four-input multiplexers mapped to two LUT4 and a
PFUMX), which is why the "before" row differs from run G above. The changes are in
the working tree on top of `c92dbc9`. Every grade-7 run used

    make ooc-host BUILD=<folder> HOST_GRADES=7 HOST_SEEDS="1 2 3" HOST_OOC_DIR=<folder>/<run>

and the grade-8 runs were made one seed per call, three calls side by side, to stay
within four cores. All figures are post-route.

### Causes and fixes

Before, every worst `clk_host` path ran from the registered view of the queue
heads through the choice (four levels), the next action (two) and the next pop
(three) into the pop registers, for example seed 1:

    clk-to-q  0.46  0.46 Source u_packet.u_tx.choice_quiet_LUT4_Z_B_TRELLIS_FF_Q.Q
    setup     0.00  8.22 Source u_packet.u_tx.rd_pop_next_TRELLIS_FF_DI.DI
    2.33 ns logic, 5.89 ns routing

The choice is now one flag per source, and each pop is decoded from the present
action rather than from the next one, so the choice is two levels from the pop
registers. The word multiplexer of the transmit side gets its source a cycle ahead
as one flag per source and is a plain AND-OR. With those paths gone, the next ones
were a discard entry's eight-bit compare into the entry enables, and the receive
parser, where the pop of the open read (five levels) fed the tag match, the head's
zero and one flags and the error count, for example seed 2 of run 3:

    clk-to-q  0.46  0.46 Source u_packet.u_rx.head_entry_..._TRELLIS_FF_Q.Q
    logic     0.21  4.81 Source u_packet.u_rx.expect_pop_LUT4_Z.F
    setup     0.00  8.43 Source u_packet.rx_pause_..._TRELLIS_FF_Q.DI
    2.33 ns logic, 6.10 ns routing

A new discard entry is now compared in the cycle it arrives and written in the
next, and no choice is taken on a view from before it. The marker that ends an
entry is queued only after the entry is acknowledged, so no clear can fall between
the two cycles. The parser keeps a flag for the open read, writes the pop flat,
uses a pop of its own in header cycles (where only a read cut short can end),
keeps the outstanding count one up and one down and its "at least one" and "at
least two" flags in registers, works out the head's zero and one flags for both
candidates before the pop picks one, and keeps the register write's address check
as a flag from its header.

Run 6 had the RTL of run 5 with the transmit word's sources as named wires and no
change of logic. ABC mapped it a little differently, and seed 2 fell from 139.96 to
127.10 MHz on the Gray decode of the recursive-doubling queue's write pointer, which
the running XOR of `to_binary` had chained through nine LUTs. Each binary bit is now
its own XOR of the Gray bits above it (run 7). Run 7 then missed on a receive path
through the tag compares (127.39 MHz) and on the DMA's read grant in `clk_core`
(99.78 MHz). In run 8 the parser compares an answer's tag in the decode stage with
the head tag and the two after it, and the pop picks the result, and the read grant
is registered like the write grant, made only while the splitter is idle and not in
the cycle after a take, when the room and the trackers can only grow. The worst
grade-7 `clk_host` path left is the register queue's block RAM output straight into
its head register (seed 1, 141.84 MHz):

    clk-to-q  5.05  5.05 Source u_packet.u_rx.reg_memory.0.1.DOB13
    setup     0.00  7.05 Source u_packet.u_rx.reg_entry_TRELLIS_FF_Q_67.M

On `clk_core` the worst paths ran from the ring writer's round-robin turn through
the grant and the request multiplexers (seed 2 of run 2, 97.83 MHz, 74% routing).
The writer now registers its grant, and does not use it in the cycle after a take,
so a write request is taken one `clk_core` cycle later. The writers keep their
client one-hot beside its index and take a registered "space" flag from the queue
instead of comparing its free count. The read grant of run 8 likewise takes a read
request one cycle later. The clients' ready now depends only on registers and the
client's own valid.

### Area

The largest items were the read-ahead slots of the dual-clock queues, the transmit
word multiplexer, the DMA's output stages in LUT RAM and the writers' entry
multiplexers. The changes below take out no function, register, status or failure
rule.

* Each block RAM queue reads into the RAM's own latch and one head register, which
  stall together, in place of three or four read-ahead registers and a head copy.
  The RAM output still goes straight to a register, and one word a cycle flows.
  The pop now reaches the RAM's read enable (three levels), not its address.
* The free count and the read count are one subtraction each, with the write or
  the pop as the borrow, and the free count's nonzero flag is a register.
* The transmit word is an AND-OR of one-hot sources (533 LUTs to 333 in a
  synthesis of the module alone). The piece header is no longer stored whole. Only
  its word count and end code are kept from the choice, and the rest comes from the
  queue head or the continuation registers. A write never crosses a 4 KB page, so
  the continuation address adds nine bits. Discard entries are compared only for
  the parts a queue can hold.
* The DMA's output stages are a head register and a spare in place of LUT RAM,
  poisoned words are zeroed on the way out instead of on the way in, the register
  bus data is an AND-OR, and the room of each inbound queue is counted directly.
* The writers' entry multiplexer is four inputs wide (the record's first word and
  the marker take the header's place), and only ring entries carry a part, in two
  bits, so the ring and recursive-doubling queues are 68 and 66 bits wide.
* The parser no longer zeroes the data of a fill mark or of a register read's
  unused payload bits.

LUTs by module, counted as nextpnr counts them, from a Yosys run of `host_port`
with every host module kept whole and mapped as `make ooc-host` maps it (not part
of the flow):

| Module | Before | After |
|---|---|---|
| Transmit side | 1,422 | 1,120 |
| Receive parser | 553 | 455 |
| Six dual-clock queues | 1,647 | 800 |
| DMA (splitter, delivery, records, register bus, HOST_ERRORS) | 1,637 | 1,343 |
| Two writers | 1,186 | 1,129 |
| Packet layer, handshakes, error count | 201 | 196 |
| Total | 6,652 | 5,044 |

Out of context, on the grade-7 seed-1 runs:

| | Before | After (run 8) |
|---|---|---|
| TRELLIS_COMB (nextpnr) | 6,744 | 5,230 |
| TRELLIS_FF (nextpnr) | 5,840 | 5,119 |
| TRELLIS_RAMW (nextpnr) | 65 | 30 |
| LUT4 / CCU2C / PFUMX (Yosys) | 4,502 / 663 / 204 | 3,414 / 581 / 331 |
| TRELLIS_DPR16X4 (Yosys) | 65 | 30 |
| DP16KD | 17 | 17 |

In the whole netlist `make area` gave 4,773 LUTs, 3,800 flip-flops and 17 EBR for
the host port on the final working tree (`c92dbc9` with the other units'
uncommitted changes), against 6,289 LUTs at `11131f6` and the budget of 5,500.

### Runs

| Run | Change | Grade 7 `clk_host` seeds 1 / 2 / 3 (MHz) | Grade 7 `clk_core` (MHz) | TRELLIS_COMB |
|---|---|---|---|---|
| before | host files of `11131f6` | 121.70 / 130.86 / 124.89 | 101.56 / 105.65 / 102.74 | 6,744 |
| 1 | latch and head queues, pops from the present action, one-hot word, writer multiplexer | 135.80 / 127.44 / 126.28 | 105.24 / 103.43 / 99.55 | 5,807 |
| 2 | one-subtraction counts, space flag, register output stages, discard applied a cycle late, count one up and down | 137.61 / 142.90 / 141.46 | 104.92 / 97.83 / 103.33 | 5,526 |
| 3 | piece header not stored, poison zeroed on the way out, registered write grant | 127.67 / 118.58 / 129.45 | 105.04 / 102.61 / 105.66 | 5,392 |
| 4 | room counted directly, parser pop flat, header pop, head flags worked out ahead | 127.94 / 144.91 / 125.98 | 107.17 / 103.67 / 103.81 | 5,248 |
| 5 | count flags, address check as a flag | 141.74 / 139.96 / 141.78 | 106.21 / 112.40 / 109.29 | 5,232 |
| 6 | run 5 with the word sources as named wires | 133.19 / 127.10 / 141.54 | 114.51 / 100.39 / 104.95 | 5,224 |
| 7 | Gray decode as parallel XORs | 139.55 / 127.39 / 144.78 | 104.04 / 108.52 / 99.78 | 5,254 |
| 8 | tag compares in the decode stage, registered read grant, final RTL | 141.84 / 141.60 / 138.03 | 109.27 / 107.96 / 113.40 | 5,230 |

Grade 8, seeds 1 / 2 / 3:

| Run | `clk_host` (MHz) | `clk_core` (MHz) |
|---|---|---|
| before | 150.24 / 151.77 / 146.91 | 120.02 / 115.14 / 122.31 |
| 5 | 151.19 / 158.18 / 156.99 | 119.35 / 127.93 / 130.50 |
| 8 | 158.70 / 161.84 / 159.87 | 126.20 / 126.10 / 128.90 |

Run 8 is the result of record. Both clocks meet their targets on all six runs, the
worst grade-7 seed with 3.8% in hand on `clk_host` and 8.0% on `clk_core`. Runs 2
to 7 show that placement still moves `clk_host` by 10 to 20 MHz between seeds and
between small changes, even one that leaves the logic alone, so the margin of run 8
should not be read too finely.

The unit testbench passes on the final RTL with seed 1 (`make test-host`, 96,280
checks) and with seeds 2, 3 and 4 (99,893, 99,885 and 95,839 checks). The count
moves with the seed and with the timing of the RTL, because the traffic is random.
A new part checks that ring read data reaches its client at one word per
`clk_core` cycle: 955 words after the 64th took 955 cycles. With the inbound
queue's read slowed to every other cycle in a scratch copy it failed (2,865 cycles)
while every other check passed, because only the outbound data checks see a slow
queue otherwise. `make lint-host`, `make lint` and `make test-fourstate` (7 passed,
0 failed) pass on the final working tree.

The sixteen-node short parts ran on an export of `c92dbc9` with the final host
files (`make -j3 test_short_collectives SYSTEM_JOBS=3`, seed 1): 307 passed, 0
failed, the same count as on the host files of run 5. The gate-level smoke test
(`make test-gate`, 9 passed, 0 failed) ran on the same export with the host files
of run 6.

### What failed or stays open

* Hold time, the I/O cells and the routed delays of the crossings are not checked
  here, as before.
* The full-length sixteen-node runs were not made on this RTL, so the 1 MiB rate
  and the 256-byte latency are not shown for it. A write or read request is now
  taken a `clk_core` cycle later and a discard entry applies a `clk_host` cycle
  later, both far inside the latency budgets.
* The request queue (16 entries of 45 bits) is still LUT RAM, 72 of the LUTs. Two
  DP16KD would take it, and the engine has room for them.
* The shared `gray_sync` decodes with the same running XOR that run 6 caught here.
  It carries the host error count into `clk_core` and did not show in these runs.
