# Ring slice, out-of-context timing

The ring slice (step engine, staging bank with its arbiter and SECDED, poison table)
was placed and routed alone on LFE5U-85F CABGA554 with nextpnr-ecp5 0.11.1 and
Yosys 0.69, at a 100 MHz target on grades 7 and 8. The slice runs on the 75 MHz
core clock. We aim at 100 MHz on grade 7, a third above it as for the reduce lane,
because the bank arbiter's grant and credit loop is one of the design's hard paths.
Every run below came from

    make ooc-ring BUILD=<folder> RING_SEEDS="<seeds>"

which calls `flow/ooc/run.sh -u ring_slice -t ring_slice -f 100 -g "7 8"` on the
sources listed in `mk/ring.mk`. The flow puts a register on every port but the
clock, so paths from and to the ports are timed. Runs A to D used seed 1 only.

## Runs

| Run | Time (UTC) | Change | Grade 7 Fmax, seeds 1 / 2 / 3 (MHz) | Grade 8 Fmax (MHz) | TRELLIS_COMB |
|---|---|---|---|---|---|
| A | 15:31 | first complete slice | 90.03 | 92.01 | 6079 |
| B | 15:40 | fetch ready from registers, smaller SECDED decoder, receive buffer in flops | 83.61 | 104.76 | 5612 |
| C | 15:50 | block-free, stored and frame-ready checks registered | 97.68 | 109.27 | 5719 |
| D | 16:01 | offset arithmetic over two cycles, receive buffer as a two-entry FIFO | 116.47 | 124.60 | 5680 |
| E | 16:10 | cut reads the ring mask once, at the start | 104.50 / 102.64 / 107.81 | 122.17 / 120.57 / 126.76 | 5708 |
| F | 16:19 | fetch write enables on the taken beat alone, receive counts in registers | 98.45 / 103.40 / 103.24 | 116.46 / 116.35 / 116.90 | 5665 |
| G | 16:33 | job latched at the handshake, cut started from a register, mismatch registered | 101.72 / 105.25 / 114.84 | 137.17 / 138.87 / 129.84 | 5723 |
| H | 16:41 | `rd_data_poison` input, empty fetch segments counted a cycle later | 113.46 / 111.76 / 114.40 | 134.43 / 126.23 / 117.63 | 5735 |
| I | 16:48 | run H RTL with two declarations moved, final sources | 110.14 / 120.83 / 113.03 | 130.16 / 124.22 / 136.00 | 5741 |

Run I is the result of record. The slice meets 100 MHz on grade 7 with every seed,
the worst by 10.1%, and grade 8 by 24% or more. Yosys counts 3,667 LUT4, 480 CCU2C,
432 PFUMX, 81 L6MUX21, 138 TRELLIS_DPR16X4 (small queues) and 16 DP16KD (the bank),
with no multiplier. nextpnr places 5,741 TRELLIS_COMB and 3,296 flip-flops, of which
about 900 are the port registers that the flow adds. An unused function was removed
from `ring_pkg.sv` after run I, which changes no logic. The specification's estimate for
a ring is 1,800 LUTs of step engine and 1,500 of bank, 3,300 in all, so the slice is
about 1.7 times over it.

## Fetch packer (A to B)

Run A failed on both grades through the fetch packer. The DMA's `rd_data_ready`
came from the head of the fetch queue, a LUT RAM, through a compare of the beat
count, and it gated the load enable of the 128-bit write register:

    clk-to-q  0.46  0.46 Source u_unit.u_fetch.u_queue.read_ptr_TRELLIS_FF_Q.Q
       logic  0.21  1.68 Source u_unit.u_fetch.u_queue.mem.0.1$DPRAM_COMB0.F
       logic  0.40  3.06 Source u_unit.u_fetch.beat_..._CCU2C_S1$CCU2_COMB0.FCO
     routing  1.97 11.11 Net ..._LUT4_C_Z[3] (49,17) -> (36,2)
       setup  0.00 11.11 Source u_unit.u_rx.write_last_LUT4_D_B_TRELLIS_FF_Q.CE
    2.72 ns logic, 8.39 ns routing

The segment being filled now sits in registers (slot, beats left, last-beat flag),
loaded from the queue one cycle ahead, so the ready and the wide enables come from
flops. The Hsiao decoder was rewritten at the same time: every three-of-eight
syndrome names a data bit, so each correction is an AND of three syndrome bits with a
weight flag instead of an 8-bit compare. The bank and arbiter fell from 1,154 to 894
LUT4. Grade 7 got worse on this single seed, and its new worst path led into the
fetch's block-free check.

## Registered progress checks (B to C, C to D)

The parts are coupled only by progress counts (segments fetched, segments and beats
stored, blocks sent and written), and several decisions compared 21- to 26-bit
counts in the cycle they were used. In run B the worst paths went from the result
writer's and the transmitter's block counts through the fetch's block-free compare
into its request logic. Those checks are now registered. That is safe because every
count only grows during a job, and each walker spends at least two cycles on a
segment before it reads the check, so a stale value can only delay a step. The
transmitter got a `T_CHECK` state for this. In run C the worst path was the result
writer's offset, a 16-entry table, a 13-bit add and a 30-bit add in one cycle. Run D
splits it over two cycles in both the fetch and the result writer, and turns the
receive buffer into a two-entry FIFO whose writes depend only on the push (Yosys maps
it to distributed RAM).

## Thin grade-7 margin (E to I)

Runs E to G met the target on most seeds, many by less than 5%. Their worst paths went
from the job input through the runnable check into the cut unit's wide load enable
(98.45 MHz on grade 7, seed 1, in run F), from the fetch queue's RAM through the
empty-segment test into the 25-bit fetched count, and from the receive buffer through
the header checks into the slice's state. The job is now latched at the handshake and
the cut started from a register a cycle later, each queue entry carries an "empty"
bit, an empty segment is counted one cycle after it leaves the queue (no stored word
can be counted in that cycle), and the mismatch flag is registered. Runs H and I
differ in no logic, and their spread (110 to 121 MHz on grade 7) is placement. The
worst path of run I goes from the receive buffer's read pointer through the length
check of its head into the buffer's enables:

    clk-to-q  0.46  0.46 Source u_unit.u_rx.read_slot_TRELLIS_FF_Q.Q
       setup  0.00  9.08 Source u_unit.u_rx.entry.0.0_DO_..._TRELLIS_FF_Q_1.CE
    2.42 ns logic, 6.66 ns routing

## Not checked

These are out-of-context figures for one slice. The full device with four slices at
its real fill has not been placed, and the hold check of the flow was not read. The
slice is also 1.7 times the specification's LUT estimate, which the full placement
will have to absorb.

## 2026-12-21: area, cut receive frames and ECC injection

The figures below are from the working tree on top of 271724f, on grade 7 with
seeds 1, 2 and 3 side by side at a 100 MHz target. The run before the changes is
the same target on a copy of 271724f's sources, and the run after is

    make ooc-ring BUILD=build/ring_new RING_GRADES=7 RING_SEEDS="1 2 3"

Grade 8 was not run. The harness puts a plain register on each of the 898 (then
902) port bits, with no enable and no logic, so nothing is subtracted from
nextpnr's TRELLIS_COMB. Its flip-flops are in the TRELLIS_FF line.

| `ring_slice` in its harness | 271724f | Working tree |
|---|---|---|
| TRELLIS_COMB (nextpnr) | 5,741 | 4,588 |
| LUT4 / CCU2C / TRELLIS_DPR16X4 (Yosys) | 3,667 / 480 / 138 | 3,436 / 415 / 16 |
| PFUMX / L6MUX21 | 432 / 81 | 418 / 77 |
| TRELLIS_FF / DP16KD | 3,296 / 16 | 3,383 / 22 |
| Fmax, seeds 1 / 2 / 3 (MHz, aim 100) | 110.14 / 120.83 / 113.03 | 109.67 / 119.18 / 103.42 |

`synth_ecp5` of `ring_slice` alone and flat went from 3,913 LUT4, 480 CCU2C, 138
TRELLIS_DPR16X4, 16 DP16KD and 2,437 flip-flops to 3,428 LUT4, 415 CCU2C, 16
TRELLIS_DPR16X4, 22 DP16KD and 2,529 flip-flops. The run before reproduced run I
exactly. The slice is still 788 TRELLIS_COMB over its budget of 3,800. The worst path after the changes runs from the result
writer's segment register through the lane handshake into the enable of the
receive side's block count:

    clk-to-q  0.46  0.46 Source u_unit.u_host.segment_..._TRELLIS_FF_Q.Q
       setup  0.00  9.67 Source u_unit.u_rx.block_..._TRELLIS_FF_Q.CE
    2.56 ns logic, 7.11 ns routing

### Where the logic went

With the hierarchy kept (`read_slang --keep-hierarchy`, `synth_ecp5 -noflatten`),
the three bank readers took about 245 cells each, almost all of it 33 LUT-RAM
blocks of 130 bits for four words, and the two SECDED coders about 360 LUT4 each.
The receive side's two-entry buffer was another 32 LUT-RAM blocks, and the
32-bit slot poison table with its three write ports about 170 LUT4.

### Changes

* Each bank reader now keeps its words as 64-bit beats with their double flag in
  two DP16KD, sixteen beats deep, and its client takes one beat at a time. The low
  half is written as the word returns and the upper half a cycle later, so a
  reader is granted at most every other cycle, which is its rate of a beat a
  cycle. The head is the block RAM's output register, read one entry ahead. The
  peak-rate case received 0.73 beats a cycle (0.74 before, the test asks for 0.5).
* Poisoned beats are stored with the check bits of their half inverted, as the
  specification's ECC section asks, instead of in the slot poison table, which is
  gone. The transmitter takes a beat's poison from its double flag.
* The receive buffer holds two beats in flip-flops and one frame header in a
  register of its own, so the head checks no longer pass through its read
  multiplexer.
* The short-block offset table is a 16-entry LUT RAM with a read port for the
  fetch and one for the result writer, in place of 208 flip-flops and two 16-way
  multiplexers.
* Counters of up to eight bits step with `plus_one` and `minus_one` from
  `ring_pkg` (an XOR with an AND carry), which Yosys leaves to the LUT mapper.
  nextpnr adds two feed cells to every carry chain. This alone took the CCU2C
  count from 526 to 415 and TRELLIS_COMB by about 370.
* The cut's remainder comes from the division's remainder and the low bits of W,
  and the division runs over the top bits of W, so two shifters, a 30-bit
  subtraction and a product went. The fetch adds its block address into the
  request directly, and its block-free check compares against the previous
  block number instead of adding one to two counts.
* The odd last beat of a segment is written from the result register a cycle
  later, which removed a 64-bit multiplexer. Several flags on the reader's
  enable paths (segment end, last beat, the lane queue's full flag) are now
  registers.

The intermediate runs show how noisy the packed figure is. With the same logic
the harness run moved by up to 150 TRELLIS_COMB between small edits (4,809 and
then 4,955 after a change that made a flat synthesis of the slice alone smaller),
so single steps below that size were not judged from one run. One intermediate
tree met 100 MHz on seeds 1 and 2 but gave 97.00 MHz on seed 3, with the lane
queue's count compare on the path into the own reader's block RAM enable. The
registered full flag fixed it.

### Not checked

Grade 8 and the hold report were not run. The slice still misses its area budget
by 21%, and the full device has not been placed with the new slice. The six new
DP16KD per slice are simulated by the behavioural model in `bank_reader.sv`,
whose one-cycle read matches the cell, and `stat` shows them as DP16KD.

## 2026-12-21: block laps, fixed slot stride and shared adders

Before is the slice of 3b94730, whose sources are unchanged up to 68e2a00, and
after is the change below on top of it. Each was run as

    make ooc-ring BUILD=<folder> RING_GRADES=7 RING_SEEDS="1 2 3"
    make ooc-ring BUILD=<folder> RING_GRADES=8 RING_SEEDS="1 2 3"

The whole-netlist figure is `flow/full/area.sh` on the same two trees, with the
rest of the engine at 3b94730 in both.

| `ring_slice` | 3b94730 | Working tree |
|---|---|---|
| TRELLIS_COMB, in its harness (nextpnr) | 4,386 | 3,176 |
| LUTs in the whole netlist (`flow/full/area.sh`, each of four) | 4,187 | 3,093 |
| LUT4 / CCU2C / TRELLIS_DPR16X4 / PFUMX (Yosys) | 3,234 / 415 / 16 / 0 | 2,644 / 161 / 16 / 25 |
| TRELLIS_FF / DP16KD | 3,383 / 22 | 3,191 / 22 |
| Grade 7 Fmax, seeds 1 / 2 / 3 (MHz, aim 100) | 101.95 / 103.19 / 105.80 | 109.66 / 105.46 / 112.04 |
| Grade 8 Fmax, seeds 1 / 2 / 3 (MHz) | 120.63 / 113.71 / 125.69 | 121.48 / 119.95 / 122.82 |

The slice is now 707 LUTs under its budget of 3,800 in the whole netlist, and the
engine's total there fell from 65,170 to 60,777 (the recursive-doubling buffer
uses the same SECDED coder and lost 20). The worst grade-7 path runs from the
receive buffer's header register through the head checks into its pop:

    clk-to-q  0.46  0.46 Source u_unit.u_rx.head_hdr_TRELLIS_FF_Q_46.Q
       setup  0.00  9.48 Source rx_link_up_q_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_DI.CE
    2.67 ns logic, 6.82 ns routing

### Where the logic went

With the hierarchy kept, counting a CCU2C as two LUTs and a TRELLIS_DPR16X4 as
six, the parts went from and to:

| Part | 3b94730 | Working tree |
|---|---|---|
| receive side (`ring_rx`, own logic) | 841 | 509 |
| transmitter | 608 | 290 |
| fetch | 591 | 354 |
| two SECDED coders | 564 | 518 |
| result writer | 534 | 325 |
| three bank readers | 510 | 459 |
| segment cut | 295 | 324 |
| arbiter, bank, queues, job control | 401 | 407 |
| Total | 4,344 | 3,186 |

Most of the old logic was 21- to 30-bit arithmetic that each walker repeated: a
block counter, compares of it against the block counts of the cut, and 25- and
26-bit magnitude compares of the progress counts. The cut grew by its new
fields, and because with the hierarchy kept it still computes the ones that only
the flat netlist trims.

### Changes

* The parts exchange progress as the low four bits of their block count (the
  fetched count is 8 bits, the stored count 9), and compare counts by the sign
  of their difference. The fetch waits before block b + 2 until block b is sent
  and written, so no part is more than two blocks behind it, and only the empty
  segments of a short block let a part run one block ahead, to the end. The
  fetch keeps its full block count and tells the others when it has reached
  block full_blocks, after which a block whose low bits match the last or the
  short block is that block.
* Slot k starts at bank word 64k for every segment size, so no slot address
  shifts with S. Sixty-four words hold the largest segment, and 32 slots still
  fill the 2048 words.
* The cut continues its division of W / 16 into the short block instead of
  loading a second one, so the remainder gives w mod 16k directly. It also
  keeps a mask of the longer short segments, their size, and which segment
  holds the vector's last beat, so the walkers no longer add, compare and test
  the end beat themselves.
* The fetch and the result writer each use one adder for both the request
  address and the next block's address. The fetch writes an odd last beat a
  cycle late from its low register, as the receive side already did.
* The transmitter's header and data registers have no reset, so their clears
  use the flip-flops' synchronous reset. The lane takes the own beat as its
  received operand and the frame's beat as its own one, which all-gather's
  pass-through returns, so a 64-bit multiplexer went. Every operation is
  commutative bit for bit.
* The SECDED decoder shares 28 pair terms between its 56 weight-three columns.
  The readers count words in flight in three bits and take the grant into their
  room count from its register.
* For timing, the result writer registers the flag of a write's last beat, and
  the receive side's reduce-scatter test is plain logic instead of a compare.

### Checks

`make test-ring` passes (77 cut checks, 1,185,161 slice checks, seed 1), and seeds
2 and 3 of the slice testbench pass too. `make test-ecc-poison` (467), `make
test-skid`, `make test-rd` (6,438) and `make lint` pass. On 68e2a00 with this
change, the eleven sixteen-node parts of `make test-system` pass with 307 checks
(seed 1, every part 0 failed), and `make test-fourstate` passes its seven groups.

The unit testbench runs at most three blocks, so it never wraps the four-bit
counts. A copy of it that is not in the repository added six jobs of 16 to 41
blocks and compared, every cycle, each lap-based decision with the full-width
one computed from shadow counters. Seeds 1 to 4 passed with no difference. The
copy's first version found that the fetch's "at end" flag was the wrong guard,
because a part can pass the empty segments of a short block before the fetch
has counted them, and the guard is now "reached block full_blocks". With the
count planted at two bits, the shadow check reported differences while the
unit testbench still passed, so the unit testbench alone would not catch a
fault here.

### Not checked

The hold report was not read, the full device was not placed with the new
slice, and the gate-level run was not made on it.
