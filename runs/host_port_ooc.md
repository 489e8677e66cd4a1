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
