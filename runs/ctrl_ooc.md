# Control unit, out-of-context timing

The control unit was placed and routed alone on LFE5U-85F CABGA554 with nextpnr-ecp5
0.11.1 and Yosys 0.69 on 2026-12-20, at a 100 MHz target, a third above the 75 MHz
core clock. The clk_core side (`control_core`) and the clk_aon time base
(`control_timebase`) were timed as two runs, because the flow registers every port
of a unit on one clock. Every run below came from

    make ooc-ctrl BUILD=<folder> CTRL_GRADES=<grades> CTRL_SEEDS=<seeds>

which calls `flow/ooc/run.sh` once for each of the two modules. The sources were the
working tree of `rtl/ctrl/` before its first commit, so no commit can be named.

## Runs

| Run | Time (UTC) | Change | Grade 7 Fmax (MHz) | Grade 8 Fmax (MHz) | LUT4 | CCU2C |
|---|---|---|---|---|---|---|
| A | 14:38 | first RTL, seed 1 | 64.85 | | 12,987 | 851 |
| B | 14:54 | edge table, counters and queues moved to LUT RAM, one shared control-frame sender | 69.69 | | 5,641 | 483 |
| C | 15:03 | abort marks registered after the block RAM | 77.12 | | 5,576 | 475 |
| D | 16:08 | eight further pipeline cuts, see below | 94.14 | | 5,739 | 480 |
| E | 16:21 | start registers fed from the queue head | 85.49 / 103.90 / 90.49 | | 6,066 | 480 |
| F | 16:41 | start check registered, per-link send choice | 103.90 / 106.38 / 105.71 | | 5,990 | 480 |
| G | 16:55 | watchdog deadline formed in the same cycle again | 106.33 / 94.34 / 96.19 | 118.91 / 113.87 / 107.94 | 6,069 | 480 |
| H | 17:08 | receiver holds each beat in registers | 100.97 / 97.34 / 102.19 | 107.74 / 118.02 / 113.24 | 6,002 | 480 |
| I | 17:17 | write to a missing register counted a cycle later | 103.81 / 102.39 / 103.59 | 117.21 / 109.59 / 114.05 | 6,014 | 480 |

Seeds are 1 / 2 / 3 where three figures are given, and seed 1 otherwise. Run I is
the result of record. The clk_core side meets 100 MHz on grade 7 with every seed,
the worst by 2.4%, and on grade 8 by 9.6%. The time base runs above 330 MHz on both
grades with every seed (8 LUT4, 3 CCU2C, 8 flip-flops).

## Size

Run I uses 6,014 LUT4, 480 CCU2C, 700 PFUMX, 133 L6MUX21, 162 TRELLIS_DPR16X4 and one
DP16KD. Of the 4,513 flip-flops, 1,788 are the port registers that the flow adds, so
the unit holds about 2,725. That is three times the requirements' estimate of 2,000
LUTs for control and link management. Run A was more than six times over, because
it kept the edge table and the 23 counters in flip-flops and gave each link its own
sender with its own table muxes. Run B moved the table to LUT RAM (pairs of entries,
with a known bit per entry in place of a clear after reset), the counters to LUT RAM
with an 8-bit accumulator each, and the four senders into one shared pipeline.

| Module, synthesized alone | LUT4 | CCU2C | Flip-flops | LUT RAM, EBR |
|---|---|---|---|---|
| registers | 757 | 88 | 463 | |
| counters | 902 | 136 | 404 | 32 DPR16X4 |
| post and digest | 400 | 114 | 333 | |
| dispatch, marks, watchdogs | 1,802 | 48 | 949 | 45 DPR16X4, 1 DP16KD |
| records | 503 | 37 | 239 | 38 DPR16X4 |
| edge table | 767 | 24 | 205 | 27 DPR16X4 |
| control frames | 1,725 | 17 | 674 | 20 DPR16X4 |

The per-module figures come from `synth_ecp5` on each module of the run I sources
alone, so their ports are not trimmed by the neighbours and they add up to more than
run I.

## Timing (A to I)

Every failing path was more than two thirds routing. Run B's worst path came out of
the marks block RAM into the abort queues of the links:

    critical path u_unit.u_dispatch.u_marks.mem.0.0.DOB2 -> u_unit.u_links.g_aborts[1]...
    7.16 ns logic, 7.19 ns routing

We cut the long paths one by one rather than ease any rule. The sequencer of the
abort marks now picks an operation, reads the marks, registers them and decides in
the fourth cycle, and its event pushes leave a cycle after the decision. The edge
table takes, reads, compares, decides and writes a merge in five cycles, with both
version increments formed beside the comparison. The shared sender picks a link,
reads the table and loads the link in three stages, and each link's first marked
edge is found a cycle ahead. The counters take an accumulator in one cycle and write
the sum in the next, and a register read is answered three cycles after it is
carried out. The post checks its rules in one cycle and picks the reason in the
next. The start check of the queue head, which sits in LUT RAM, is registered and
skipped for a cycle after the head moves. The receiver holds each beat in registers
before it offers it to the table or the sequencer.

Run G shows the spread between seeds: the same sources lost 10 MHz on seeds 2 and 3.
Its worst path ran from the receive port decode into the sequencer's choice:

    critical path u_unit.u_links.g_aborts[0].u_aborts.do_push... -> u_unit.u_dispatch.op_seq_TRELLIS_FF_Q_6.CE
    2.35 ns logic, 8.25 ns routing

Run H registered the receiver and run I the count of writes to missing registers. The
worst path of run I, grade 7 seed 2, is a load of the edge table's operation stage:

    critical path u_unit.u_records.u_queue.push_data_LUT4_Z_4_D_TRELLIS_FF_Q_2.Q -> u_unit.u_edge_table.start_edge_...CE
    1.95 ns logic, 7.82 ns routing

## Not checked

The unit was not placed inside the full design, so its paths to the link ports, the
host DMA and the engines are only timed against the flow's port registers. The
margin on grade 7 is 2.4% at the worst seed, and seed-to-seed spread in these runs
reached 10 MHz, so a full-device run may find paths that these did not. The clock
crossing of the microsecond toggle into clk_core is a two-flop synchronizer and was
not bounded here.

## 2026-12-21: restructured unit

These runs are from the working tree on top of 271724f, with the same tools,
target and command as above (`CTRL_GRADES=7 CTRL_SEEDS="1 2 3"`). The unit
gained the behaviour that the documents asked for and the old unit lacked:
part-abort records, late-abort records (kind 4, for any collective in the
window of marks), the clearing of marks over the specification's range at each
start, room for 52 records, `NODE.link_up` taken from the edge table, the
polled-record hold (`evt_send`, `evt_passed`) and `ECC_INJECT`. At the same
time its stores moved to block RAM: the counter totals (two DP16KD), the marks
with two bits per part beside them for late aborts (one), and the record queue of 64
(three). The edge table is cleared by a sweep after reset instead of a known
bit per entry, each part's sequence number is held from its start, and the
register read-back is driven by a source index latched with the request.

The path of record from the abort queues' full flags to the links' receive
ready is cut twice. The dispatch registers the queues' room and waits a second
cycle after each push, and the receiver takes a beat only while it holds
nothing, so `ctrl_rx_ready` no longer depends on the dispatch at all. A new
test in the unit testbench stalls one neighbour until its abort queue is full
and checks that all 40 aborts behind still reach it.

The first runs failed on the new record logic. Run J read the record queue's
block RAM straight into the event register and the held store:

    critical path u_unit.u_records.u_queue.memory.0.1.DOA0 -> u_unit.u_records.evt_data_TRELLIS_FF_Q_42.DI
    6.31 ns logic, 7.29 ns routing

We staged the queue head in registers (run K), classified it a cycle later and
registered the match of `evt_passed` (run L), registered the queue room (run
M), took the part-abort and late-abort records from the dispatch into a
register and merged them a cycle later (run N), and formed a part-abort record
a cycle ahead of offering it, with the slot count taking a post a cycle late
(run O). Run P adds a third bit per part to the marks, for the parts that a
released collective used, so that a late-abort record of an older collective
shows 14 in the right parts.

| Run | Change | Grade 7 Fmax (MHz), seeds 1 / 2 / 3 | TRELLIS_COMB | DP16KD |
|---|---|---|---|---|
| I | before, 2026-12-20 | 103.81 / 102.39 / 103.59 | 8,200 | 1 |
| J | new stores and behaviour, record queue read straight | 77.88 / 73.51 / 73.53 | 8,074 | 6 |
| K | four merge places for part-abort and late-abort records, queue head staged | 71.30 / 68.77 / 69.24 | 8,437 | 6 |
| L | head classified a cycle later, `evt_passed` match registered, status-0 bits | 90.16 / 88.16 / 93.61 | 8,446 | 6 |
| M | queue room registered | 94.47 / 86.45 / 89.62 | 8,825 | 6 |
| N | records from the dispatch registered before merging | 94.18 / 95.58 / 98.74 | 8,924 | 6 |
| O | part-abort record formed a cycle ahead, slot count a cycle late | 92.68 / 94.26 / 97.15 | 8,310 | 6 |
| P | parts in use kept beside the marks | 90.46 / 92.12 / 87.87 | 8,311 | 6 |

TRELLIS_COMB is taken from nextpnr's utilisation as it stands. The wrapper of
`flow/ooc/run.sh` only adds flip-flops on the ports, so nothing is subtracted.
The flat Yosys count of `control_unit` (one LUT per LUT4, two per CCU2C, six
per TRELLIS_DPR16X4) went the same way:

| Netlist | LUTs | LUT4 | CCU2C | DPR16X4 | Flip-flops | DP16KD |
|---|---|---|---|---|---|---|
| before (271724f) | 7,953 | 6,015 | 483 | 162 | 3,301 | 1 |
| after (run P) | 8,663 | 7,203 | 394 | 112 | 4,164 | 6 |

Run P is the state the unit is left in, and it misses 100 MHz on every seed,
by 12.1% at the worst (seed 3). Runs O and P differ by one small change and
by up to 7 MHz on a seed, so most of the spread is placement. The worst paths
are short in logic and long in routing:

    critical path u_unit.u_links.rx_link_TRELLIS_FF_Q_1.Q -> u_unit.u_edge_table.start_edge_...TRELLIS_FF_Q_1.DI
    2.54 ns logic, 8.84 ns routing
    critical path u_unit.u_records.candidate_LUT4_Z_58_D_LUT4_Z_1_A_TRELLIS_FF_Q_1.Q -> u_unit.u_records.evt_data_TRELLIS_FF_Q_99.DI
    2.33 ns logic, 8.52 ns routing

The unit ends slightly larger than before (8,311 against 8,200 TRELLIS_COMB,
8,663 against 7,953 LUTs flat) and far above its budget of 3,500. The changes
taken over from the area study saved about 800 LUTs flat on their own (7,118
against 7,953, see the control unit area record), and the new behaviour took
more than that back: the merge places and the held store of the records, the
part-abort scan, the status-0 bits and their sequencer operation, and the
staging registers that timing needed. The descriptor queue (45 DPR16X4), the
64-bit register read-back, the per-edge flood bitmap of the four links and the
per-counter accumulators were not reworked, and they are where the next
savings lie. The unit testbench passes on seeds 1 to 3 (3,173 checks).

## Not checked (2026-12-21)

Grade 8 and seeds beyond 3 were not run. The unit was not placed in the full
design. The clk_aon time base was not changed, and
its run on grade 7 gave 310.08, 326.37 and 310.08 MHz on seeds 1 to 3 (19
TRELLIS_COMB), from `flow/ooc/run.sh` called as in the target, because the
target stops after the failing clk_core run.

## 2026-12-21, second round: timing

Run P2 is from the run P sources. Runs Q to T are from the working tree,
which ends on top of a761185 (a582503 took in part of run Q). All used
Yosys 0.69 and nextpnr-ecp5 0.11.1, grade 7, seeds 1 to 3 side by side:

    make ooc-ctrl BUILD=<folder> CTRL_GRADES=7 CTRL_SEEDS="1 2 3"

`flow/ooc/run.sh` now synthesizes with `-nowidelut` and maps 4:1
multiplexers to LUT4 and PFUMX, so run P was repeated with the new flow
first (run P2). It gains 4 to 8 MHz from the flow alone but still misses
100 MHz on every seed. Its worst paths were the delivery mode from the
register block into `evt_data`, the record release of the dispatch, and
the COMPLETION read through the register read multiplexer:

    critical path u_unit.u_registers.completion_push_TRELLIS_FF_Q.Q -> u_unit.u_records.evt_data_TRELLIS_FF_Q_96.DI
    2.33 ns logic, 8.27 ns routing
    critical path u_unit.u_edge_table.all_up_..._TRELLIS_FF_CE.Q -> u_unit.u_records.u_queue.push_data_LUT4_Z_66_A_TRELLIS_FF_Q.DI
    2.69 ns logic, 7.70 ns routing
    critical path u_unit.u_registers.completion_push_TRELLIS_FF_Q.Q -> u_unit.u_counters.write_value_..._TRELLIS_FF_Q.DI
    3.19 ns logic, 7.22 ns routing

Every failing path was again mostly routing, so each was cut by a register
rather than by fewer LUT levels. The changes, none of which alters a rule
of the interface specification:

- The receiver of the control frames takes each beat into a register and
  decodes it a cycle later, so the 4:1 header multiplexer no longer feeds
  the edge table's merge port in the same cycle.
- The record delivery takes `completion_push` a cycle late, and the first
  place of the part-abort and late-abort records and the first free place of
  the held store are registered, formed from the next state of the places.
- A COMPLETION read is decoded when the request is latched, carried out in
  the records a cycle after the register block takes it, and the popped word
  and its time are taken into the answer a cycle after that. The answer
  leaves at the same cycle as before.
- The dispatch picks the entry to release a cycle ahead. A picked entry stays
  valid with its parts ended until it is released, and the release sets
  `ok_valid`, which holds the next release until the pick has been formed
  again, so an entry is never released twice.
- A record reaches the release queue a cycle after it is pushed, and the
  queue room counts it meanwhile. A descriptor slot is freed a cycle after
  its record is delivered.
- The shared sender of the links sees whether an abort waits a cycle late,
  as it already did for marked edges. A link that has just been loaded is
  busy with its frame for at least two cycles, so the late flag is never
  used for it.

| Run | Change | Grade 7 Fmax (MHz), seeds 1 / 2 / 3 | TRELLIS_COMB |
|---|---|---|---|
| P2 | run P sources, new flow | 94.31 / 96.33 / 96.06 | 8,413 |
| Q | beat register, delivery mode and place choices registered, COMPLETION word registered | 86.01 / 89.52 / 89.72 | 8,325 |
| R | release picked ahead, queue push registered, slot freed late, COMPLETION decoded at the latch | 94.80 / 97.66 / 98.77 | 8,326 |
| S | COMPLETION carried out a cycle later, waiting aborts registered | 102.77 / 102.13 / 102.39 | 8,334 |

Run Q shows why each cut needs a rerun: moving the COMPLETION word out of
the read multiplexer exposed the path from the register block's pop through
the late-abort places into the queue's count adder:

    critical path reg_write_q_..._TRELLIS_FF_Q.Q -> u_unit.u_records.note_free_..._CCU2C_..._TRELLIS_FF_Q.DI
    3.18 ns logic, 8.44 ns routing

Run S is the state the unit is left in. It meets 100 MHz on all three seeds,
the worst (seed 2) by 2.1%. Its worst paths are inside the records, from the
ready queue's read pointer to the registered place choices, and inside the
dispatch, from an entry to the part-abort scan:

    critical path u_unit.u_records.u_ready.read_ptr_..._TRELLIS_FF_Q_1.Q -> u_unit.u_records.late_first_TRELLIS_FF_Q_DI_TRELLIS_FF_DI.CE
    2.54 ns logic, 7.25 ns routing
    critical path u_unit.u_dispatch.entry_rd_TRELLIS_FF_Q_3.Q -> u_unit.u_dispatch.entry_reported_TRELLIS_FF_Q_6.DI
    2.48 ns logic, 7.29 ns routing

The clk_aon time base gave 323.52, 331.67 and 336.81 MHz in the same run
(19 TRELLIS_COMB).

TRELLIS_COMB is nextpnr's figure as it stands, because the wrapper only adds
flip-flops on the 1,813 port bits. Flat `synth_ecp5 -nowidelut` of
`control_unit`, counting one LUT per LUT4, two per CCU2C and six per
TRELLIS_DPR16X4:

| Netlist | LUTs | LUT4 | CCU2C | DPR16X4 | Flip-flops | DP16KD |
|---|---|---|---|---|---|---|
| before (run P) | 8,123 | 6,663 | 394 | 112 | 4,164 | 6 |
| after (run S) | 8,159 | 6,699 | 394 | 112 | 4,394 | 6 |

The unit testbench passes on seeds 1 to 3 (3,173 checks each) and the
record and mark rules testbench passes (2,686 checks), both on the run S
sources.

## Area, tried and left out

One area change was tried on top of run S (run T). The addresses, length
and post time of the queued descriptors (144 bits) went into four DP16KD,
read at the head every cycle, and the 35 bits that the start check needs
stayed in LUT RAM. The block RAM word of a new head arrives a cycle late,
which the existing skip after a head move and the registered start check
already cover. Yosys mapped it as intended (10 DP16KD, 76 TRELLIS_DPR16X4
against 112), and both testbenches passed, but timing fell just short:

| Run | Change | Grade 7 Fmax (MHz), seeds 1 / 2 / 3 | TRELLIS_COMB | DP16KD |
|---|---|---|---|---|
| S | as above | 102.77 / 102.13 / 102.39 | 8,334 | 6 |
| T | descriptor addresses, length and time in block RAM | 102.75 / 99.74 / 99.20 | 8,136 | 10 |

The failing paths of run T are not in the queue but in the registered place
choices of the records, which are also the worst paths of run S:

    critical path u_unit.u_records.candidate_..._TRELLIS_FF_Q_1.Q -> u_unit.u_records.late_first_TRELLIS_FF_Q_CE_TRELLIS_FF_CE.CE
    2.54 ns logic, 7.54 ns routing

Run T was therefore taken out, and the RTL is that of run S. It can go back
in once those choices no longer depend on the same cycle's take, for
example by keeping the first two places of each kind registered and using
the second after the first is taken.

## Not checked (second round)

The unit stays at 8,334 TRELLIS_COMB against its budget of 3,500. The
descriptor queue (run T would save about 200), the 64-bit read multiplexer,
the links' flood bitmap and the counter accumulators were not reduced.
Grade 8, seeds beyond 3 and a placement inside the full design were not
run, and the margin of 2.1% is smaller than the spread seen between seeds.

## 2026-12-21, third round: area

These runs are from the working tree on top of d328fd4, with Yosys 0.69 and
nextpnr-ecp5 0.11.1 on grade 7, seeds 1 to 3 side by side:

    make ooc-ctrl BUILD=<folder> CTRL_GRADES=7 CTRL_SEEDS="1 2 3"

TRELLIS_COMB is nextpnr's figure as it stands, because the wrapper of
`flow/ooc/run.sh` only adds flip-flops on the ports and no LUT. The committed
sources of run S, run again here as S2, gave 8,317 TRELLIS_COMB and 103.99,
101.63 and 100.25 MHz, where run S had 8,334 and 102.77, 102.13 and 102.39 MHz
with the same sources and flow files. We take S2 as the starting point.

The area record of the unit (section of 2026-12-21, third round) has the
per-module count that these changes started from. We took the largest
structures in turn and checked each step with both testbenches and a run.

- The descriptor queue moved from 45 DPR16X4 to five DP16KD holding all
  179 bits of the 16 descriptors (run U). The head is read every cycle and
  registered once more, so the job port and the start check come from
  flip-flops. A new head arrives two cycles after the read pointer moves or
  a post writes the head's slot, and the registered start check now waits
  three cycles after either, where it waited one.
- The counters visit one counter a cycle in a round of 23 (run U). The link
  counts are taken as differences at the visit, so only the 15 single-event
  counters keep an accumulator, now 6 bits wide. A read waits for the next
  visit of its counter and returns the sum that the visit writes. The second
  copy of the totals (one DP16KD), the adder that added the accumulator into
  every read and its multiplexers are gone. Run AC indexes the accumulators
  directly instead of through a chain of comparisons.
- Each link holds the next edge it must send, and the other marked edges sit
  in LUT RAM, one bit per edge and link (run V). A flooded edge goes straight
  to a link that holds none, and a scan visits one edge a cycle to hand out
  the rest. This replaced the 4 x 32 flip-flop bitmap, its per-bit set and
  clear and the four priority encoders.
- A register read is answered from its source in the answer cycle, two cycles
  after it is carried out, with the counter value and the popped record among
  the sources (run W). The answer register and the multiplexer behind it are
  gone, and `post_dropped` is cleared in the answer cycle. Run AB holds the
  source one-hot and forms the answer as an OR of the selected sources, since
  the 16-way tree per bit cost 529 LUT4 of the block's 709. `NODE` and
  `EDGE_TABLE` are still read in one and the same cycle.
- The post times of the five started collectives sit in LUT RAM with one read
  port and one subtractor, shared by the release of a completion and the
  part-abort scan (run X). The release goes first, and the scan then stays on
  its entry for a cycle.
- The four links' output registers load from one word formed for the granted
  link, each with its own enable, where each had its own multiplexer of the
  four load kinds (run Y).
- The watchdogs count in LUT RAM the microseconds since each part's last
  progress, in a sweep of five cycles after each microsecond tick (run Z). The
  firing window is unchanged, T to T + 1 us after the last progress plus the
  tick's crossing. A part-abort or late-abort record is written into its place
  from one merged-or-new word.
- The duplicate `coll_seq` check of a post visits the queue slots and then the
  started collectives, beside the post's first steps (run AA, one slot a
  cycle, and run AD, two slots a cycle and then the five entries at once, nine
  cycles in all). A collective that starts during the check leaves its slot
  for an entry that is visited later, so one in use all along is always found.
  The queue's sequence numbers moved to LUT RAM, the even and odd slots apart.

| Run | Change | Grade 7 Fmax (MHz), seeds 1 / 2 / 3 | TRELLIS_COMB | DP16KD |
|---|---|---|---|---|
| S2 | run S sources, before | 103.99 / 101.63 / 100.25 | 8,317 | 6 |
| U | descriptor queue in block RAM, counters visited in turn | 102.03 / 109.43 / 104.54 | 7,503 | 10 |
| V | marked edges in LUT RAM with a scan | 110.02 / 111.58 / 115.34 | 7,168 | 10 |
| W | answer taken from the sources in the answer cycle | 108.58 / 115.43 / 109.89 | 7,112 | 10 |
| X | entry post times in LUT RAM, one subtractor | 111.50 / 109.71 / 110.82 | 6,882 | 10 |
| Y | link loads from one shared word | 108.42 / 108.25 / 108.62 | 6,624 | 10 |
| Z | watchdog sweep, one write word for the record places | 107.46 / 113.38 / 109.60 | 6,571 | 10 |
| AA | duplicate check one slot a cycle | 107.92 / 104.10 / 107.18 | 6,512 | 10 |
| AB | one-hot read sources | 106.58 / 106.67 / 108.01 | 6,384 | 10 |
| AC | accumulators indexed directly | 111.07 / 110.55 / 104.90 | 6,341 | 10 |
| AD | duplicate check two slots a cycle | 113.24 / 104.58 / 111.54 | 6,324 | 10 |

Run AD is the state the unit is left in. It meets 100 MHz on every seed, the
worst (seed 2) by 4.6%, and uses 4,944 LUT4, 309 CCU2C, 92 TRELLIS_DPR16X4
(112 before) and 10 DP16KD. The clk_aon time base gave 323.52, 331.67 and
336.81 MHz (19 TRELLIS_COMB). The worst paths are still mostly routing. On
seeds 2 and 3 they run from the watchdog sweep's part number through the
fire decision into the raise of an abort:

    critical path u_unit.u_dispatch.watch_part_TRELLIS_FF_Q_1.Q -> u_unit.u_dispatch.part_busy_..._TRELLIS_FF_DI.DI
    3.21 ns logic, 6.36 ns routing
    critical path u_unit.u_dispatch.entry_parts_TRELLIS_FF_Q.Q -> u_unit.u_dispatch.entry_reported_TRELLIS_FF_Q_19.DI
    2.27 ns logic, 6.56 ns routing

Registering the fire decision would cut the first at the cost of a cycle of
watchdog latency, which the firing window has room for. Run AC's worst path
(seed 3) ran from the register decode through the post's start into the
duplicate check.

Per submodule, with the hierarchy kept and counted as above (one LUT per
LUT4, two per CCU2C, six per DPR16X4):

| Submodule | Before (S2 sources) | After (run AD) |
|---|---|---|
| control_dispatch | 2,163 | 1,527 |
| control_records | 1,618 | 1,590 |
| control_links | 1,611 | 978 |
| control_counters | 1,036 | 535 |
| control_registers | 789 | 571 |
| control_edge_table | 537 | 536 |
| control_post | 475 | 485 |
| control_record_queue | 146 | 146 |
| control_core itself | 35 | 35 |
| Sum | 8,410 | 6,403 |

`make area` (whole engine, units kept whole) gave the control unit 6,149
LUTs and 10 EBR on the run AD sources (6,131 on those of run AC), against
8,074 and 6 at 11131f6.

### Register response time

Two changes make some register accesses slower inside the core. A counter
read waits for its counter's visit, at worst 24 core cycles more than before
(0.32 us, 32 `clk_host` cycles). A post waits nine cycles more for the
duplicate check, so it takes about 16 core cycles (21 `clk_host` cycles), and
a read right behind it waits for that too. The gate-level smoke test measured
at most 46 `clk_host` cycles from a read's header to its response, for reads
that take three core cycles. A counter read right behind a post then needs
about 46 + 32 + 21 = 99 cycles against the interface specification's 128.
The known case of a post that waits for the marks sequencer after a core
reset or behind a clearing run stays as it was. Neither case was measured at
the host port, because the smoke test reads no counter.

The unit testbench now checks that no read takes more than 30 core cycles
from the bus to its answer. The slowest read of its run takes 27
(`ECC_CORRECTED[0]`), and a copy whose counter reads wait one more round
fails the check with 50.

### Checks

The unit testbench and the rules testbench (2,686 checks) pass on the run AD
sources on seeds 1 to 3, and both passed at every run above. The unit
testbench gained the read-time check and a test of posts that reuse the
`coll_seq` of collectives still queued, in slots of both parities (3,221
checks in all). The committed unit passes the new testbench as well. Broken
copies of the new logic were built with the unit testbench at the step that
brought the logic in, and each failed it: a scan that never hands out a
marked edge (2 failures, edges not flooded), a counter read answered by the
first visit of any counter (8), a start check that waits one cycle for the
new head (318), a watchdog that ignores the progress seen between visits
(1), a duplicate check that skips the started collectives (3), and one that
skips the odd queue slots (3, caught only by the new test).

### Not checked (third round)

The unit stays at 6,324 TRELLIS_COMB against its budget of 3,500. What is left
is mostly the records (the held store for polled mode takes about 450 LUT4
and 19 DPR16X4, and the four places with their three read multiplexers much
of the rest), the part-abort scan and record formation in the dispatch, the
edge table's three read ports, the parallel CRC of the post's digest and the
receive side of the links. Grade 8, seeds beyond 3 and a placement inside the
full design were not run. Marks of a link that went down are dropped as the
scan passes, within 32 cycles, so a link that comes back sooner can send an
edge update again, which the receiver drops under the merge rules. This was
not tested on its own.

## Counted collective numbers (2627397 and e363731)

The control unit now counts posts, keeps the marks of queued uses in their
slots, tags each marks word with its use (42-bit words) and takes its
neighbours' count after a core reset. Out of context on grade 7 it no longer
meets its aim:

    make ooc-ctrl CTRL_GRADES=7 CTRL_SEEDS="1 2"

| Sources | Seed 1 | Seed 2 | TRELLIS_COMB | DP16KD |
|---|---|---|---|---|
| b2863a6 | 63.00 MHz | 62.20 MHz | | |
| e363731 | 70.52 MHz | 67.54 MHz | 9,892 | 15 |

The first worst path ran from a slot's marks through the 16-by-5 multiplexer
of the event's slot and part, the new-event decision and the late-abort
record into the marks RAM's write data (3.95 ns logic, 11.93 ns routing).
e363731 registers the slot's mark in the wait cycle, since only the sequencer
sets slot marks, and compares a word's use on its five tag bits, because the
low bits are equal by construction. The worst paths are now from `op_seq` into
the RAM's write data and from a word's tag into a slot's marks (the move of a
queued use's marks when a newer use takes its word). Both are in the
sequencer's decision cycle, which decides among the running part, the slots,
the word and the earlier use at once. A further cycle between the wait and the
decision is the next step, not made. Grade 8 and seeds beyond 2 were not run,
and the unit's figures inside the whole design come from the release run in
runs/full_pnr.md. The unit grew from about 6,669 TRELLIS_COMB to 9,892.

## Sequencer compare cycle and registered write (3899c9e)

    make ooc-ctrl CTRL_GRADES=7 CTRL_SEEDS="1 2"

| Sources | Seed 1 | Seed 2 | TRELLIS_COMB |
|---|---|---|---|
| c72b4d1 (RTL of e363731), one seed run again | 70.52 MHz | | 9,892 |
| compares registered before the decision | 73.71 MHz | 69.09 MHz | 9,828 |
| and the decision's write registered | 71.15 MHz | 69.45 MHz | 9,755 |
| 3899c9e, and the count of a raised abort formed later | 76.31 MHz | 66.65 MHz | 9,675 |

The first step registered the compares of the marks word with the operation
(the word's use, the part's number and last start, the slot to move marks
into) in a new cycle before the decision. The worst paths then still ran from
`part_status` and `entry_valid` through the decision into the RAM's write
data, 10 to 11 ns of it routing to the block RAM. The second step sends the
decision's write to a register, which reaches the RAM a cycle later, and
compares the part's entry and last start in the new cycle, since no release
happens while an operation runs. The worst path then moved to the pick of a
first frame, whose count (`count_of`, a 20-bit carry chain) was formed in the
pick cycle. 3899c9e forms the count of a locally raised abort in the read
cycle instead.

In 3899c9e the worst path of seed 1 runs from the count exchange's decision
through the post and start picks into `op_seq` (13.11 ns, 13 levels, 9.5 ns
routing), and that of seed 2 through the record delivery of the records unit
(`out_count` and `out_kind` through the note fit and the pick into
`evt_data`, 15.00 ns, 13 levels, 11.9 ns routing, with two routes of about 3 ns
to the held records' LUT RAM). Both are pick logic that ends in wide
registers, outside the marks sequencer. The unit stays below its aim of 100
MHz, and grade 8 was not run.

The design review of 3899c9e led to 7140872, which registers the slot match
with the other compares and holds events and notings while a count move is
wanted. Out of context on grade 7 (`make ooc-ctrl CTRL_GRADES=7 CTRL_SEEDS="1 2"`
on a clean clone of 7140872):

| Sources | Seed 1 | Seed 2 | TRELLIS_COMB |
|---|---|---|---|
| 7140872 | 76.78 MHz | 74.62 MHz | 9,674 |

Seed 1's worst path runs from the post sweep's pipeline (`clear_pipe_number`)
to the marks RAM's address (13.02 ns, 10.05 ns of it routing), and seed 2's
from `op_seq` into the slot compare of the wait cycle (13.40 ns, 9.72 ns
routing). The unit stays about 24% short of its aim of 100 MHz, and grade 8
was not run.

30fbeef sweeps the words when a node gives up its own count instead of at the
move, and judges an event by the count state at its take. The same command on
a clean clone of 30fbeef:

| Sources | Seed 1 | Seed 2 | TRELLIS_COMB |
|---|---|---|---|
| 30fbeef | 66.96 MHz | 81.42 MHz | 9,673 |

Seed 1's worst path is in the records unit, from the waiting part-abort and
late-abort records (`note_words`) through the note fit and the hold decision
to the enable of the held store's free pointer (14.93 ns, 11.83 ns routing),
and seed 2's from the first-frame pick into `op_seq` (12.28 ns). The spread
between seeds, 67 to 81 MHz on nearly the same netlist, is routing: the unit's
worst paths have 9 to 12 ns of wire against 3 to 4 ns of logic.

The records unit then formed each of its takes from its own pick, registered
the note-place fit, and loaded the event register whenever it was empty
(1f47dcc), and the dispatch came to keep 20-bit counts for its queued and
started collectives and to drop events that alias a live one (99a1227 and
caaf801). On the dispatch of 30fbeef, the records change alone gave 79.67 and
83.75 MHz (seeds 1 and 2, with 85.17 and 83.71 on seeds 3 and 4), 9,579
TRELLIS_COMB, and its worst paths moved into the dispatch's compare of the
queued slots. 1f47dcc registers one match vector of that compare in the wait
cycle. The same command on the working tree of c54513d, whose RTL is that of
f56e183:

| Sources | Seed 1 | Seed 2 | TRELLIS_COMB |
|---|---|---|---|
| f56e183 | 75.71 MHz | 81.05 MHz | 10,840 |

ABC's `&mfs` aborted on this netlist, and the flow synthesized it again
without `&mfs` (`synth_aborted.log`), which costs LUTs that `&mfs` would have
saved. The abort goes away when the alias drop is taken out of the dispatch.
Seed 1's worst path runs from the link unit's table load (`load_aux`) through
a carry chain into the enable of a compare register beside `slot_match`
(13.21 ns, 9.38 ns routing), and seed 2's from `op_event` through the compare
cycle's mux of the part's marks and count into the same registers (12.34 ns,
7.98 ns routing). The unit stays 19% short of its aim on its worse seed, and
grade 8 was not run.
