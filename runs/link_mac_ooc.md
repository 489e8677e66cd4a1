# Link MAC, out-of-context timing

The link MAC (`rtl/link/link_mac.sv` and its submodules) was placed and routed alone
on LFE5U-85F CABGA554 with nextpnr-ecp5 and Yosys 0.69 on 2026-12-20. The MAC has
three clocks, and the targets are a third above each: 166.7 MHz for `clk_tx` and
`clk_rx` (125 MHz) and 100 MHz for `clk_core` (75 MHz). `flow/ooc/run.sh` registers
every port on one clock, so the MAC has its own harness
(`tests/unit/link_mac/link_mac_ooc.sv`) that registers each port in its own domain.
The run of record is

    make ooc-link BUILD=build/linkarea

on grades 7 and 8 with seeds 1, 2 and 3, each clock constrained by `ctx.addClock`.
The three seeds of a grade run side by side and the grades one after the other.
Runs A to I used the same flow from a generated wrapper of identical function in
`build/linkmac/ooc/`, and run J was `make ooc-link BUILD=build/linkmac`. nextpnr
does not time the crossings between the three clocks, and their routed delays were
not checked here.

## Runs

Fmax in MHz after routing on grade 7, seeds 1 / 2 / 3, with a dash where a seed was
not run or its figure was not kept. Each run carries the changes of the runs above it.

| Run | Change | `clk_tx` | `clk_core` | `clk_rx` | LUT4 |
|---|---|---|---|---|---|
| A | first RTL | 64.35 | 62.68 | 150.20 | 4538 |
| B | CRC cells as XOR matrices, egress reads into the EBR output register, slot counts cut to 5 bits, transmitter bookkeeping split into steps | - / 114.76 | 106.45 / 110.44 | 180.15 / 174.28 | 3629 |
| C | boundary decision made a cycle ahead, frame room registered in the ingress, CRC entry assembled at the write port | 139.04 / 136.35 / 140.67 | 128.93 / 128.04 / 125.85 | 167.14 / 174.19 / 184.81 | 3552 |
| D | acknowledgement check in three steps, receiver header checks spread over two words | - / 150.53 / 137.17 | - / 122.22 / 119.77 | - / 181.82 / 177.78 | 3585 |
| E | CRC cell fed only from registers, header stored in wire order, freeing step picked a cycle ahead | 136.11 / 135.23 / 130.72 | 138.22 / 132.43 / 138.56 | 171.70 / 171.47 / 166.31 | 3094 |
| F | boundary flag registered, VC log written a cycle late, receive word matches registered | 148.35 / 144.82 / 143.06 | 134.55 / 133.96 / 138.43 | 191.98 / 173.52 / 173.04 | 3042 |
| G | replay buffer output captured by a plain register | 155.13 / 149.19 / 153.73 | 136.72 / 138.26 / 139.74 | 172.50 / 167.00 / 182.75 | 3102 |
| H | run G netlist with the replay EBR set to REGMODE_B OUTREG after synthesis, timing only | 159.29 | 140.25 | 176.52 | 3102 |
| I | ACK-due compare without a subtract | 147.21 / 153.89 / 148.21 | 133.96 / 136.95 / 135.54 | 172.92 / 159.24 / 186.50 | 3094 |
| J | ACK group check summed from per-word shares, `make ooc-link` | 154.20 / 155.42 / 154.44 | 135.48 / 130.40 / 135.81 | 190.55 / 181.85 / 184.91 | 3040 |
| K | area work (below), replay buffer read from the EBR output register | 160.36 / 160.44 / 163.08 | 126.61 / 132.19 / 120.88 | 178.32 / 186.71 / 192.34 | - |
| L | replay restart judged from a registered count of frames in flight, ACK checks registered in full | 164.45 / 164.37 / 163.13 | 119.36 / 119.90 / 115.23 | 187.16 / 188.39 / 186.64 | - |
| M | count of frames in flight without an adder behind the frame start, replay_seq steps by one on every start | 179.44 / 182.65 / 174.43 | 114.92 / 126.31 / 124.72 | 176.58 / 180.02 / 171.50 | - |
| N | received header loaded straight from the EBR output into its register | 177.15 / 169.35 / 164.93 | 136.89 / 137.78 / 137.17 | 205.59 / 196.04 / 191.94 | 2501 |
| O | replay-ready check from one subtraction | 171.14 / 176.43 / 180.90 | 134.37 / 139.53 / 130.48 | 166.94 / 198.49 / 180.90 | 2487 |

Runs K to O are `make ooc-link BUILD=build/linkarea`, run K on both grades and runs
L to O on grade 7 alone before the final run on both. Run J on grade 8 gives 175.07 /
174.40 / 182.22 MHz on `clk_tx`, 151.45 / 149.39 / 153.99 on `clk_core` and 220.85 /
212.63 / 215.70 on `clk_rx`. Run O on grade 8 gives 205.72 / 221.58 / 222.67 MHz on
`clk_tx`, 146.76 / 148.15 / 151.63 on `clk_core` and 208.81 / 222.12 / 204.92 on
`clk_rx`, all above target.

Run O is the result of record. Every clock meets its target on grades 7 and 8 with
every seed. On grade 7 `clk_tx` reaches 171 MHz at worst (37% above 125 MHz),
`clk_core` 130 MHz (30% above its target) and `clk_rx` 166.94 MHz, which passes by
0.1%. The MAC takes 3,057 TRELLIS_COMB (2,487 LUT4, 170 CCU2C and the RAM mode of 8
TRELLIS_DPR16X4 for the VC log), 12 DP16KD and 3,018 flip-flops with the 862 harness
registers. Run J took 3,874 TRELLIS_COMB (3,040 LUT4, 178 CCU2C and 48
TRELLIS_DPR16X4 for the receive headers), 10 DP16KD and 3,091 flip-flops.

## First run (A)

Both CRC cells were written as a bit-serial loop. Yosys kept much of the chain, so
`crc32_d64` took 1,019 LUT4 and a 14-level path in `clk_core`. Writing each output
bit as the XOR of its matrix row brought the cell to 430 LUT4. In `clk_tx` the
transmitter updated its sequence state in one block in which freeing, acknowledgement
and replay restart fed each other, 12 levels deep. They now run as separate
registered steps.

## The replay buffer read (F to J)

The worst `clk_tx` path of runs F, G and J is the same one, from the replay EBR output
to the register that captures it, with no logic between:

    clk-to-q  5.05  5.05 u_unit.u_replay.memory.0.2.DOB14
     routing  1.44  6.49 -> u_unit.u_tx.ram_q_TRELLIS_FF_Q_56.M

The wrapper `rtl/lib/ram_sdp_dc.sv` infers DP16KD with a one-cycle registered read,
which Yosys maps with REGMODE NOREG, and 5.05 ns of clock-to-output leaves less than a
nanosecond for routing at 166.7 MHz. Run H set the EBR's own output register on the
same netlist, which a behavioural wrapper cannot express, and `clk_tx` rose to 159 MHz,
limited then by a subtract in the ACK-due compare that run I removed.

Run K reads the replay buffer through `rtl/lib/ram_sdp_dc_reg.sv`. For synthesis it
instantiates DP16KD in 1024 x 18 mode with REGMODE_B set to OUTREG, four of them for
64 bits, and for simulation it has a behavioural copy with the same two read clocks of
latency. The EBR's output register takes the place of the plain capture register of
run G, so the transmitter's data stages keep their timing and the replay read is no
longer among the worst paths. `make test-link-ram` checks the latency in Verilator and
Icarus, and checks that `synth_ecp5` turns the wrapper into four DP16KD with
REGMODE_B OUTREG and nothing else, wired bit for bit.

## Area (K)

Synthesized alone with `synth_ecp5`, the MAC's submodules showed where run J's LUTs
went. We attributed each LUT of the flat netlist to the registers it feeds. The
ingress held about 650 LUT4 in its CRC cell (430 for the 64-bit XOR matrix) and the
multiplexers around the per-VC CRC states, the transmitter's 64-entry VC log in
registers took about 300 for its write decode and two 64-to-1 read multiplexers, and
the 48 TRELLIS_DPR16X4 of the receive headers packed into 288 TRELLIS_COMB. The
transmitter's output word multiplexer and replay read address took another 250.

Run K makes these changes without taking out any function.

* The receiver writes each header into the upper half of its VC's receive buffer,
  through the same beat register as the payload, and the egress reads it into a
  register before the first beat. VC 1 and VC 2 have room in their EBR. VC 0 grows
  from 2 to 4 DP16KD, so a link port now has 12 EBR.
* The VC log is LUT RAM, one copy for the replay walk and one for freeing.
* The ingress starts both CRC states from zero and reads the per-VC state through
  one multiplexer, so a frame's first beat and its header need no separate start
  value and back-to-back beats need no bypass. The transmitter adds the initial
  value's share of the header CRC back as a constant.
* The transmitter keeps its replay read address in a register, sends every frame
  word, the CRC included, out of the beat register, and updates the per-VC counts
  each from its own increment.
* A count that leads another by 0 to 16 is tested for a lead of 16 by equality
  instead of a subtraction, and the credits stepped toward the far end's count
  keep five bits.

| Submodule, `synth_ecp5` alone | Run J LUT4 / CCU2C | Run O LUT4 / CCU2C |
|---|---|---|
| `link_mac_ingress` | 1,283 / 27 | 1,079 / 9 |
| `link_mac_tx` | 1,082 / 69 | 733 / 85, and 8 TRELLIS_DPR16X4 |
| `link_mac_rx` | 427 / 45 | 401 / 39 |
| `link_mac_egress`, each | 31 / 7, and 16 TRELLIS_DPR16X4 of headers | 43 to 45 / 7 |
| `link_mac`, flat | 3,066 / 178, 48 TRELLIS_DPR16X4, 10 DP16KD | 2,475 / 170, 8 TRELLIS_DPR16X4, 12 DP16KD |

The harness runs count 3,874 TRELLIS_COMB in run J and 3,057 in run O, 21% fewer.
Yosys's LUT mapping moves by a few tens of LUTs between netlists of equal function,
so single changes under about 30 LUTs were not kept unless they also helped timing.

## Transmit timing after the area work (K to O)

With the replay read gone from the worst paths, run K missed 166.7 MHz on `clk_tx` by
a chain of six levels from `oldest` and `next_seq` through the compare
`oldest != next_seq`, the replay restart and the enables of the replay slot counts.
Run L keeps a count of frames sent and not yet freed and a registered flag that it is
not zero, and it registers the ACK checks in full, so the restart sees only
registers. Run L then missed by two new paths: the frame start went through the
count's adder, and `replay_seq` took the sum after a multiplexer between itself and
`next_seq`. Run M selects between the count plus one and minus one, and steps
`replay_seq` by one on every frame start. A new frame starts only when no replay is
due and the sequence state has stood still for two cycles, so `replay_seq` equals
`next_seq` then. The unit testbench checks that equality at every new frame
(`new_frames_start_at_replay_seq`, about 4,900 frames a run), and a copy of the
transmitter that may start a new frame while a replay is due fails it with 3 of
4,904. Run N missed on one seed through the replay-ready check, two subtractions
from `oldest` and a compare in series:

    clk-to-q  0.46  0.46 Source u_unit.u_tx.oldest_TRELLIS_FF_Q.Q
    setup     0.00  6.06 Source u_unit.u_tx.start_group_..._TRELLIS_FF_Q.DI

Both sequence numbers lie within 64 frames after `oldest`, so run O takes the top bit
of `replay_seq - acked` instead. The worst `clk_tx` path of run O, seed 1, runs from
the command register into the literal word:

    clk-to-q  0.46  0.46 Source u_unit.u_tx.command_TRELLIS_FF_Q_2.Q
    setup     0.00  5.84 Source u_unit.u_tx.literal_TRELLIS_FF_Q_7.M
    1.65 ns logic, 4.20 ns routing

`clk_core` lost about 5 MHz in run K, because the ingress CRC cell now takes its start
value through a multiplexer. Run N brought it back by loading the received header
straight into its register. The worst `clk_rx` path of run O, seed 1, is the
receiver's CRC-32 cell from the word register into the CRC state, 4.49 ns of its
5.99 ns in routing. Seeds 2 and 3 reach 198 and 181 MHz on `clk_rx`.

## Not checked

No run measured the crossings' routed delays against the bounds in the specification,
and the MAC has not been placed together with the PHY or the rest of the design. The
receive buffers' EBR outputs drive `rx_data` directly, so a consumer sees 5.05 ns of
clock-to-output in `clk_core`. The harness registers them, and the consumers in the
design should do the same. The DP16KD primitive of the replay buffer is not simulated.
The unit testbench runs the behavioural copy, and its equivalence rests on the map
check of the cell parameters and pins. The unit testbench passed all 23 checks with
seeds 1 to 10 on run O's source.

## 2026-12-21: carry chains, counter widths and `long_frame_busy`

The figures below are from the working tree on top of 271724f, on grade 7 with
seeds 1, 2 and 3 side by side. The run before the changes is the same target on
an export of 271724f (`git archive`), and both ran as

    make ooc-link BUILD=build/link_new LINK_MAC_OOC_GRADES=7

Grade 8 was not run. The harness adds flip-flops and no logic, so nothing is
subtracted from nextpnr's TRELLIS_COMB. After the changes Yosys gives 2,638
LUT4, 56 CCU2C and 8 TRELLIS_DPR16X4, which is 2,798 cells counted the way
nextpnr counts them (two for a CCU2C, six for a LUT-RAM block). The other 50
are the carry feed cells that nextpnr adds.

| `link_mac` in its harness | 271724f | Working tree |
|---|---|---|
| TRELLIS_COMB (nextpnr) | 3,057 | 2,848 |
| LUT4 / CCU2C / TRELLIS_DPR16X4 (Yosys) | 2,487 / 170 / 8 | 2,638 / 56 / 8 |
| TRELLIS_FF / DP16KD | 3,018 / 12 | 3,021 / 12 |
| `clk_tx`, seeds 1 / 2 / 3 (MHz, aim 166.7) | 171.14 / 176.43 / 180.90 | 172.32 / 178.64 / 177.75 |
| `clk_core` (aim 100) | 134.37 / 139.53 / 130.48 | 138.35 / 136.05 / 140.43 |
| `clk_rx` (aim 166.7) | 166.94 / 198.49 / 180.90 | 177.24 / 188.61 / 186.32 |

`synth_ecp5` of `link_mac` alone and flat went from 2,475 LUT4, 170 CCU2C, 8
TRELLIS_DPR16X4 and 2,180 flip-flops to 2,649 LUT4, 56 CCU2C, 8
TRELLIS_DPR16X4 and 2,182 flip-flops, with 12 DP16KD in both.

### Carry chains

The packed netlist of 271724f holds 260 CCU2C against Yosys's 170. nextpnr
adds two feed cells to every carry chain, and the MAC had 45 chains, most of
them counters of five to eight bits, so the feeds alone took 180 TRELLIS_COMB.
A counter of five bits costs 19 TRELLIS_COMB as a chain and 12 as plain logic
in a test module, and one of six bits 20 against 16. Counts up or down by one
of five to nine bits are now written with `plus_one` and `minus_one` from
`link_mac_pkg`, an XOR with a carry made of AND gates, which Yosys leaves to
the LUT mapper. That left 12 chains (the subtractions of the ACK checks and
the credit steps, and the 16-bit error counts). With the narrower counters
below it took 209 TRELLIS_COMB off the MAC, `long_frame_busy` included.
Yosys's LUT4 count rose by 151 while its CCU2C count fell by 114, so a
figure that counts a CCU2C as two LUTs and leaves out the feeds hides most of
the gain. The counters of four bits and less were plain logic already.

The transmitter's ACK interval counter now stops at 128 and raises the due
flag from its top bit (elaboration fails if `ACK_INTERVAL` is not a power of
two), the replay timer has the nine bits that 512 cycles need, and each egress counts beats in the bits its largest frame needs, so
VC 1 and VC 2 take four and three bits instead of six. The receiver drops a
frame whose length does not fit its slot, so no committed frame is longer.

### `long_frame_busy`

The new output is a register in `clk_tx`, set while a ring frame of more
than 128 bytes heads the VC 0 staging queue and `ring_hold` was low a cycle
before, while one is picked for the next boundary, and while one is being
sent, up to the cycle its last word enters `tx_word`. A two-flop synchronizer
takes it to `clk_core`. It costs about five LUTs and eight flip-flops. In seed 2 the worst
cross-domain path that nextpnr reports into `clk_tx` ends on it, from the
`long_frames` bits that the ingress writes in `clk_core`:

    Info:      setup  0.00  5.60 Source u_unit.u_tx.long_busy_TRELLIS_FF_Q.M

Those bits are read only for a slot that the Gray count of written frames has
already announced, as the boundary decision has always done, so the path
needs no bound.

### Tried and dropped

Each of these was measured by synthesis and packing alone and taken back.

| Change | Effect |
|---|---|
| Seq and initial value taken into the transmitter's advance cell, instead of `u_seq_share` | +105 LUT4 in `link_mac_tx` |
| The ingress CRC entry written from the data register, without the 2-to-1 write multiplexer | +429 TRELLIS_COMB, the CRC tree was duplicated |
| Beat and length limits of the ingress and receiver as bit tests | +52 TRELLIS_COMB |
| Each VC's header held in its own register, taken from the port with no multiplexer | +90 TRELLIS_COMB, +112 flip-flops |
| CRC and replay totals stepped by one instead of adding the 4-bit difference | +12 TRELLIS_COMB |
| `keep_hierarchy` on the CRC cells | no effect, `read_slang` does not pass the attribute on |
| Ingress CRC cell of 32 bits, two cycles a beat | 323 against 430 LUT4, not done because it halves the staging rate and adds a beat time to every recursive-doubling step |

Changes of a few tens of LUTs move Yosys's mapping by as much, so only changes
with a clear gain in the packed count were kept.

### LUT RAM and EBR

The 48 LUT-RAM blocks of the receive headers moved into the receive EBR in
run K. The eight left hold the VC log, 64 entries of two bits with two read
ports, one for the replay walk and one for freeing, and both reads feed the
boundary decision in the next cycle. An EBR there would add a read cycle that
the one-cycle `changed` guard does not cover, so the log stays in LUT RAM and
the MAC still uses 12 DP16KD.

### Tests

`make BUILD=build/link_new test-link-mac test-link-ram` passed, 26 checks of
the MAC with seeds 1 to 5 and 40 of the replay RAM. Three checks are new.
`long_frame_busy_covers_long_frames` wants the flag high at every core edge
once a longer ring frame has been on the wire for 48 ns. It failed with
2,541 and 3,681 missed cycles on a copy whose flag left out the frame on the
wire. `ring_hold_long_frame_busy_falls` wants the flag to fall under a hold
of ring traffic that is all longer frames, and failed on a copy that counted
held frames as well. `ring_hold_pulses_no_long_frame_after_busy_falls` raises
`ring_hold` forty times at random, waits eight core cycles and then for the
flag to be low, as the recursive-doubling engine does, and wants no longer
ring frame to start after that. It failed with 3 late frames on a copy that
honoured the hold 32 cycles late and set the flag only for frames already
started.

### Over budget, not checked

With the PHY at 892 TRELLIS_COMB (runs/link_phy_ooc.md) a link port takes
3,740 against the plan's 3,600, 140 over. The remaining bulk is the ingress
(about 1,050 LUTs, of which 430 are its CRC cell and about 230 the
multiplexers that take beats and headers from three VCs), the transmitter
(about 900) and the receiver (about 500). The routed delays of the crossings,
the new return path of X27 among them, were not measured.

## Ring VC skid buffer (30fbeef)

Each MAC now takes the ring VC through a two-entry skid buffer in `clk_core`,
cleared with the session. `make ooc-link LINK_MAC_OOC_GRADES=7
LINK_MAC_OOC_SEEDS="1 2"` on a clean clone of 30fbeef:

| Clock | Aim | Seed 1 | Seed 2 |
|---|---|---|---|
| `clk_core` | 100 | 124.95 MHz | 128.39 MHz |
| `clk_tx` | 166.7 | 156.08 MHz (FAIL) | 165.70 MHz (FAIL) |
| `clk_rx` | 166.7 | 166.81 MHz | 177.65 MHz |

The MAC takes 2,927 TRELLIS_COMB (2,848 before). `clk_tx` misses its aim on
both seeds, where 79f46d7 reached 172.32 MHz. Its worst paths are the
transmitter's ACK progress (6.41 ns, 7 levels, seed 1) and the Gray decode of a
consumed count (6.04 ns, seed 2), logic in `clk_tx` that the skid does not
touch, so the loss comes from placement. Grade 8 and seed 3 were not run.
