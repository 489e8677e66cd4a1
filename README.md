# euporie-ar

euporie-ar is the allreduce engine of a sixteen-node training appliance. Each
accelerator board carries one Lattice ECP5 LFE5U-85F (CABGA554), and the sixteen
boards are cabled as a four-dimensional hypercube. The accelerator posts a
descriptor over a 32-bit DDR host port, and the engine fetches the vector,
reduces it with the other fifteen nodes and writes the result back. Vectors above
a threshold run reduce-scatter and all-gather on four rings (the cube's two
edge-disjoint Hamiltonian cycles, each in both directions). Short vectors run
recursive doubling. Each link direction has four LVDS lanes at 500 Mb/s with
framing, CRC-32, go-back-N replay and credits.

The design is described in the [specification](doc/specification.rst), the
[interface specification](doc/interface.rst), the [pin and bank plan](doc/pinout.rst),
the [external timing budgets](doc/timing_budget.rst) and the
[design review](doc/design_review.rst).

## Building and testing

The tools are Yosys 0.69 (with `read_slang`), nextpnr-ecp5 0.11, ecppack,
Verilator 5.046, Icarus Verilog 13, g++ and Python 3. The Murphi models need the
Debian package `rumur`. `.ci/run` installs the Debian packages it needs and then
runs the test command,

    make -j12 slow-builds lint test

which lints every unit, the top level and the system testbench, then runs every
unit testbench, the reference-model tests, the pin check, the planted-fault
check, whole-design synthesis and packing, the four-state reset run of the top
level in Icarus, the eleven short parts of the sixteen-node system testbench on
the real top level, and a short collective with two nodes on the bit cable. Other
targets:

| Target | What it does |
|---|---|
| `make lint` | Verilator `-Wall` lint and a Yosys read of every unit and of the top level |
| `make test-system` | the sixteen-node short parts alone (CI runs them) |
| `make test_rate_1mib`, `test_rate_1mib_stress`, `test_rate_4mib`, `test_latency_256`, `test_link_pull` | the full-length sixteen-node runs, one core and about an hour each, four or more for 4 MiB (outside CI); the stressed rate run adds the CI parts' host stalls and bit errors |
| `make test_ecc`, `test_link_pull_rd`, `test_digest_mismatch`, `test_late_post`, `test_completion_order`, `test_queued_ahead`, `test_queued_ahead_abort`, `test_stuck_lane`, `test_stuck_lane_one`, `test_reuse_late_abort`, `test_reuse_second_copy`, `test_reuse_queued_abort`, `test_count_core_reset`, `test_span_abort`, `test_core_reset_post`, `test_core_reset_post_rd`, `test_core_reset_post_up`, `test_core_reset_post_up_rd` | further sixteen-node tests, 5 to 25 minutes each (outside CI); the two `_up` tests fail (known issue 33) |
| `make test-ctrl-rules`, `make test-ctrl-links` | the control unit's record, mark, count-exchange, edge, forwarding, start-window, polled-hold and ECC_INJECT rules, written from the interface specification, with the host port for the push-mode records, and the control frames of the links alone (CI runs both) |
| `make test-ctrl-dispatch` | the control unit's descriptor queue and abort marks alone, with aborts that meet a loss or a move of the count (CI runs it) |
| `make test-link-port`, `make test-resets` | one bit error on a link between two nodes' PHY and MAC, and the short-reset and lock-loss cases on one top (CI runs both) |
| `make area` | synthesis with each unit kept whole, and its LUTs counted as nextpnr counts them |
| `make coverage`, `make coverage-check` | line coverage of rtl/ over the unit testbenches and the CI parts, and the 90% check (outside CI) |
| `make test-fourstate`, `make test-gate` | four-state reset run in Icarus (CI runs it), and the smoke test on the synthesized netlist (outside CI, 15 minutes beyond synthesis) |
| `make model` | Murphi models of the link protocol (outside CI, about 6 minutes) |
| `make test-model-full` | exhaustive bf16 and fp16 check of the reference model (outside CI) |
| `make ooc-reduce`, `ooc-link`, `ooc-phy`, `ooc-ring`, `ooc-rd`, `ooc-ctrl`, `ooc-host` | out-of-context place and route of one unit on grades 7 and 8 |
| `make synth`, `make pack` | synthesis of the whole engine (rerun only when a source's content changes), and packing with the pinout (CI runs it) |
| `make pnr GRADE=8 SEED="1 2" -j2` | place and route of the whole engine, with a summary and a placement picture per seed |
| `make release-pnr` | the committed seed and three others on one grade from a clean tree, all reported |
| `make full` | the full-length sixteen-node runs and the release place and route (outside CI) |

`build/` holds every output. Point it at a cache folder by hand (`ln -s
/var/cache/euporie-ar/build build`) if results should survive a fresh checkout.

## Status

Every figure names its run record in `runs/` and the commit it was made from.

| Unit | Tests | Grade 7 alone, worst of three seeds | TRELLIS_COMB alone (budget) | Record |
|---|---|---|---|---|
| Reduce lane | 10^6 beats against the reference model | 130.07 MHz (aim 100) | 4,067 (4,000) | runs/reduce_lane_ooc.md, 5b0dcaa |
| Link MAC | 26 checks, two MACs back to back | clk_tx 156.08 (aim 166.7, known issue 30), clk_rx 166.81, clk_core 124.95 MHz, worst of seeds 1 and 2 | 2,927 | runs/link_mac_ooc.md, 30fbeef |
| Link PHY | 179 checks, bit and word mode, seeds 1 to 3 at 7086ab0 | receive 182.72 MHz (aim 166) | 892 (port 3,600 with the MAC) | runs/link_phy_ooc.md, 79f46d7 |
| Ring slice | 1,790,234 checks at 2627397, fifteen nodes modelled, jobs of up to 41 blocks, numbers 256 apart | 105.46 MHz (aim 100) | 3,176 (3,800) | runs/ring_slice_ooc.md, 1363cc9 |
| Link port | 54 checks, PHY and MAC of two nodes on a word cable, one bit flipped in a header, START, CRC or control frame, a START flipped right behind a frame shorter than the ACK-group interval, lanes stuck, one lane stuck in mid-frame, clock stopped | | | `make test-link-port`, c101b25 |
| Reset cases | 43 checks, a soft reset meeting a left-PLL lock loss and host resets of 2 to 20 ns on one top in Icarus | | | tests/unit/resets/README.rst, `make test-resets`, 7086ab0 |
| Ring transmit path | about 11.2 million checks, link lost at every offset around a frame boundary | | | `make test-ring-tx-path`, 68e2a00 |
| Recursive doubling | 7,138 checks at 2627397, sixteen engines, numbers 256 apart | 121.21 MHz (aim 100); 96.37 at 2627397 (known issue 30) | 4,478 (3,000) | runs/rd_engine_ooc.md, 5b0dcaa |
| Host port and DMA | 105,247 checks at 0d777da | clk_host 138.03 MHz (aim 133), clk_core 107.96 MHz (aim 100) | 5,230 (5,500) | runs/host_port_ooc.md, c1272fe |
| Control | 3,398 checks, 10,508 rule checks written from the interface specification with the push-mode cases beside the real host port (seeds 1 to 3 each), 2,397 checks of the descriptor and marks module alone, and 1,434 checks of the link frames, all on f56e183 | 75.71 MHz, worst of seeds 1 and 2 (aim 100, known issue 30) | 10,840 (3,500), mapped without ABC's `&mfs`, which aborts on it (known issue 34) | runs/ctrl_ooc.md, f56e183 |
| Sixteen nodes, short parts | 307 checks in eleven parts and 8 in the bit-cable part, all pass (`make slow-builds lint test` on f56e183; `.ci/run` on the landed commit) | | | runs/system_rate.md |
| Four-state reset run | every output pin free of X and Z for 20 us after reset, 7 groups pass | | | tests/unit/fourstate/README.rst, `make test-fourstate` |
| Gate-level smoke test | 9 checks on the synthesized netlist of 30fbeef, all pass | | | tests/unit/gate/README.rst, `make test-gate` |
| Reference model | 338 tests, exhaustive 16-bit run outside CI | | | `make test-model` |
| Pinout | pin check, 17 broken copies fail (14 different faults) | | | `make test-pins` |
| Murphi models | both pass, planted bugs caught | | | runs/murphi.md |

The unit figures are out of context with the synthesis flow of their run
(from the control unit's on, the present one, which maps with `-nowidelut`
and PFUMX multiplexers). The control unit's figures predate the first-frame
rule and the registered progress pulses, which add about 170 LUTs. The
per-unit figures in the whole netlist are in the specification's units table.

Requirements:

| Requirement | State |
|---|---|
| 6.75 Gb/s bus bandwidth at 1 MiB on sixteen nodes | met on f56e183 with drifting clocks, seed 1: 7.027 Gb/s each (`make test_rate_1mib`, 8 passed, 0 failed; runs/system_rate.md), as on 3899c9e and 30fbeef. Met on de5fa58 and on 0d777da the same way: 7.029 Gb/s each, every result word checked. 921db7e gave 7.032 and 7.031 Gb/s (seeds 1 and 2), and 7.031 with the CI parts' host stalls (10%) and bit errors (every 20 us a cable); 0d777da gave 7.030 with the same (`make test_rate_1mib_stress`). The margin is 4%, set by the host port's result writes (known issue 6). 4 MiB not run (known issue 5) |
| 256-byte fp32 within 8 us | met on sixteen nodes at f56e183 (seed 1): 5.754 us idle and 5.949 us behind a 256 KB ring collective, as on 3899c9e and 30fbeef. de5fa58 and 0d777da gave 5.564 and 6.077 us, cable delay assumed (`make test_latency_256`, 11 passed, 0 failed; runs/system_latency.md). 921db7e gave 5.553 and 5.971 us |
| Link loss within 2 us, abort within 20 us | met in every run. One bit error in a START right behind a frame shorter than the ACK-group interval took the link down on 30fbeef; since c101b25 a frame with a good CRC counts for loss detection, and the link-port testbench keeps the link up in that case (`make test-link-port`, 54 passed, 0 failed). A data lane stuck in mid-frame after IDLE-valued payload words is declared lost 1.757 to 1.858 us after the fault in the link-port testbench on de5fa58 (seeds 1 to 6). On sixteen nodes, `make test_stuck_lane` on f56e183 sees the stuck lane in 1.822 us. At f56e183 (seed 1) both ends report a pulled link 0.87 and 0.97 us after the pull, the last record of the aborted ring parts comes 5.05 us after it (3.80 on de5fa58, cause not traced), a recursive-doubling part is aborted within 3.12 us of a second pull and the link is up again 5.1 and 5.2 us after the restore (`make test_link_pull`, 17 passed, 0 failed; runs/system_link_pull.md). An abort of a collective 4,064 numbers behind the last post reaches every node within 2.37 to 2.77 us on f56e183 (`make test_span_abort`, seeds 1 to 4; on 30fbeef it was dropped). In the PHY testbench the far end of a link taken down on purpose detects it in 0.88 to 0.975 us through the clock stop |
| Closed on grade 8, then grade 7 | not met by the release rule. In the release run of f56e183 (runs/full_pnr.md) no grade-8 seed meets every check: the committed seed 1 misses `clk_core` (73.21 MHz) and link 0's receive clock (124.64), seed 2 meets `clk_core` at 82.39 but misses link 0's receive clock (122.80), seed 3 meets `clk_core` at 81.03 but misses links 2 and 3 (98.61, 121.49) and the `clk_core` to `clk_tx_l` crossing, and seed 4 had not finished routing. Grade 7 seed 1 routed at `clk_core` 61.86 MHz with the same crossing over its bound. The last run in which a seed met every check is that of 30fbeef (seed 2, `clk_core` 79.71 MHz; committed seed 74.23) (known issue 2) |
| About 53,000 LUTs, and the plan's fill of at most 62,000 TRELLIS_COMB | not met: f56e183 packs to 67,981 TRELLIS_COMB (81.3%) and 177 DP16KD, 5,981 over the plan's bar (30fbeef 66,310, de5fa58 62,369), mapped without ABC's `&mfs`, which aborts on it and would save about 1,000. `make area` gives 66,617 LUTs on f56e183 against 53,300, with the control unit at 10,332 (specification, units; known issues 1 and 34) |
| CI within twenty minutes | not met: `.ci/run` with an empty HOME passed on a clean clone of e5f5d89 (the code of the landed commit) in 28 min 19 s, beside place-and-route seeds and sixteen-node runs; the synthesis ran twice, since ABC's `&mfs` aborts on the netlist (known issues 4 and 34). f27842d took 14 min 25 s on a quiet, newly booted machine, and 24123fa 25 min 3 s on a quiet one |
| Line coverage of 90% | 97.6% of lines on 30fbeef (`make coverage`, runs/coverage.md; known issue 19). 9759601, the RTL of 37cf452, gave the same |

## Known issues

1. The engine is over the LUT estimates and the plan's fill bar. `make area`
   on f56e183 gives 66,617 LUTs against the requirements' 53,300 and the
   plan's budget of 58,200, and the netlist packs to 67,981 TRELLIS_COMB,
   5,981 over the plan's bar of 62,000 (0d777da 62,283, de5fa58 62,369,
   2627397 65,964, 30fbeef 66,310). Counted collective numbers added about
   3,600 (2627397), and the full counts of queued and started collectives,
   the alias drop and the records unit's registered picks about 700 more,
   with about 1,000 lost because ABC's `&mfs` aborts on the netlist with the
   alias drop and the flow maps it without `&mfs` (known issue 34). The
   control unit (10,332 against 3,500), the top level (2,773 against 600,
   the ring-to-link crossbar and the transmit skid buffers), the host port
   (6,233 against 5,500) and the recursive-doubling engine (4,220 against
   3,000) are over their budgets. Three rounds of area work were made: the
   synthesis flow and block RAM, the control unit's sequential structures,
   and the ring slices' block laps with the host port's queues
   (specification, units).
2. The device is not closed by the release rule. In the release run of
   f56e183 (runs/full_pnr.md) the committed seed 1 misses `clk_core` (73.21
   MHz) on a path of five LUTs from the host port's packet unit into ring 1's
   read request with 12.4 ns of wire, and link 0's receive clock (124.64).
   Seeds 2 and 3 meet `clk_core` (82.39 and 81.03) but miss a link MAC's
   receive clock in the deframer's RAM write enables (link 0 at 122.80, links
   2 and 3 at 98.61 and 121.49), seed 3 also the `clk_core` to `clk_tx_l`
   crossing (8.75 ns against 8.00), and seed 4 had not finished routing. The
   records unit's note fit, the committed seed's worst path on 30fbeef, is
   gone. Grade 7 seed 1 routed at 61.86 MHz `clk_core` (69.69 on 30fbeef)
   with the same crossing at 9.73 ns. The fill rose to 81.3%, and router1
   took 57 to 108 minutes. Router2 diverged on all five runs of 30fbeef
   (776a5c0, reverted in e73378a). de5fa58, 2627397, 30fbeef and f56e183
   have each missed the committed seed; on 30fbeef seed 2 met every check.
3. The control unit's grade-7 margin is small out of context: 104.58 MHz on
   its worst seed against 100 (runs/ctrl_ooc.md, fb930a7), and 102.62 and
   107.86 MHz (seeds 1 and 2) with the per-link table copies of 511fd11,
   measured with `flow/ooc/run.sh` before the later control changes and not
   recorded in runs/. The host port's `clk_core` reaches 96.15 MHz on grade 7
   with the lost-read tags (0d777da, seed 1, aim 100; 104.60 on grade 8), and
   its grade-7 `clk_host` moves by 10 to 20 MHz between seeds
   (runs/host_port_ooc.md, c1272fe).
4. CI does not meet twenty minutes. `.ci/run` on a clean
   clone of f27842d passed in 14 min 25 s on a newly booted machine with
   nothing else running, package installs included. Beside place-and-route
   seeds and sixteen-node runs it took 19 min 17 s (0d777da) and 29 min 47 s
   (b91b786), and 25 min 10 s (138677d), so a loaded machine takes it past
   the aim (runs/system_rate.md). A clean clone of 50784f7 took 1,200 s (20
   min 0 s) with nothing else running, 335 s more than f27842d. Whether the
   sixteen-node testbench's new stuck-lane process on every cable's transmit
   clock accounts for it has not been measured. A clean clone of 24123fa
   took 25 min 3 s with the machine otherwise quiet, so CI no longer meets the
   aim even then; the dispatch testbench adds under a minute, and what else
   grew was not measured. A clean clone of e5f5d89 took 28 min 19 s beside
   place-and-route seeds and sixteen-node runs, with the whole-design synthesis made twice
   because ABC's `&mfs` aborts on it (known issue 34).
5. The 4 MiB run has never been made: at 0.60 us/s it takes about four
   hours, which did not fit in a session beside the place-and-route runs. The
   full-length runs of 0d777da are one seed each for rate and latency and two
   for the link pull (runs/system_rate.md, runs/system_latency.md,
   runs/system_link_pull.md).
6. The bus bandwidth has a small margin. The host port's queues move one
   64-bit word per clk_core cycle, so result writes leave each node at 4.26 Gb/s
   and bound the bus bandwidth at about 8 Gb/s, and the reads of each ring stall
   at every 64 KB block of input. The 128-bit core sides of the plan are not
   built (specification, host port and outbound order).
7. Short ring collectives are slow. A 16 KB collective on four rings moves one
   256-byte frame per ring step about every 2.5 us and takes about 90 us
   (runs/system_short.md). No target covers this length, but the step time
   is longer than the frame time on the link.
8. The case of design review row 38, an older first frame that meets a
   running part, is handled since 46ffb16 (the part keeps the frame at the head
   and control judges it) and is covered by unit cases of `make test-ring` and
   `make test-rd`, but no sixteen-node test posts it. If control gives no
   answer, which needs descriptors that differ in an empty vector, the part
   stalls behind the frame and ends by its watchdog. `make test_digest_mismatch`
   passes its four cases on 563b91f (12 passed, 0 failed, seed 1;
   runs/system_short.md), where c92dbc9, before the first-frame rule, gave 9
   passed, 155 failed.
9. Design review rows 32 and 33 are open: the documents promise an owed
   late-abort bit that the RTL does not have (since posts no longer wait for
   the marks sequencer, about 57 unpolled late-abort records no longer block
   register access, which is reasoned and not run), and X29 names a polled
   record by kind and sequence number, which two held records can share. Row
   35 is fixed without a test of its same-cycle case.
10. Part-abort and late-abort records merge in the control unit's four
    waiting places, in the held store for `COMPLETION` and, in push mode, in
    the host side's slot until their packet starts. When all four places are in
    use, a record of a fifth collective goes to the record queue and can merge
    only after it leaves the queue, and while one collective's records are in
    the slot those of the others wait in control. Late-abort records share the
    64-entry record queue, and the specification's limit of 16 is not enforced.
    A post's clearing of abort marks holds the sequencer for up to 127
    cycles.
11. `test_completion_order` passes (9 passed, 0 failed on c92dbc9) but has not
    been run with the polled-record hold taken out, so it is not shown to catch
    that fault.
12. `long_frame_busy` ignores a long ring frame held back by `ring_hold`, and a
    replay of a long frame under the hold is not bounded (specification,
    virtual channels and priority). The recursive-doubling engine drops a
    half-sent frame only once the collective is stopping.
13. The ECP5 cell models' latencies are assumptions except the IDDRX2F receive
    window, which the technical note "ECP5 and ECP5-5G High-Speed I/O
    Interface" gives for its 400 MHz example. The word lock relies on a
    one-bit ALIGNWD step that no document read here confirms
    (tests/unit/cells/README.rst).
14. The Murphi pipeline model follows the plan's admission-time sequence numbers and
    not the link MAC's transmitter, and the message model uses 2-bit sequence
    numbers. The link PHY's identity word carries no training id and relies on the
    flush time of its hold and lock states.
15. The external timing budgets, of the host port and of the links, close only on
    assumed figures and on the ECP5 high-speed I/O technical note's 400 MHz
    examples (the link receive eye keeps 0.170 ns a side), and the host PLL's
    phase trim has not been set from a routed design (review rows 27 and 28). The
    latency budget's 0.100 us for the host PHY, packet layer and crossing is
    below the 149 to 275 ns the host unit test measured for a 16-word answer.
16. With recursive doubling, a double-bit error in the last step can leave nodes
    with different statuses (specification, failure handling).
17. Stored poison is counted in ECC_UNCORRECTED at every read in a staging bank
    but only once in the recursive-doubling buffer (specification, ECC, poison
    and the status token). Beyond the code's reach, three flips on a clean word
    can read as stored poison and two on a poisoned word can lose the poison
    (review row 40).
18. nextpnr-ecp5 checks hold only within a clock and between clocks that share a
    driver, at one corner.
19. Line coverage is 97.6% of the lines that carry a Verilator point over the
    unit testbenches and the sixteen-node CI parts on 30fbeef (`make
    coverage`, runs/coverage.md). The set leaves out the control rules and
    transmit-path testbenches, the bit-cable part and the full-length runs,
    and the reasons for most of the 135 lines never reached have not been
    examined. The four-state run simulates the design as Yosys elaborates it,
    because Icarus 13 cannot read the RTL itself.
20. PHY training takes about 45 us in the PHY testbench, 4.4 us longer than
    before the eye-search datapath was shared (runs/link_phy_ooc.md).
21. A build from a working tree whose control unit was halfway through its
    timing changes failed the right-transmit and always-on parts: after the
    reset, the next collective ended with status 1 on rings 0 and 1 at every
    node. The finished unit passes both, traced and untraced, but the failure
    was not traced to its cause, so a race in the same place may remain
    (runs/system_short.md).
22. The ring slice's block laps are 4 bits and rely on no part running more
    than two blocks behind the fetch. `make test-ring` fails with 2-bit laps
    but not with 3-bit ones, which the worked lead bounds say are equivalent,
    so a fault that breaks the bound itself is not shown to be caught.
23. `rtl/lib/gray_sync.sv` decodes Gray counts through a chain of up to nine
    XORs. It carries the host error count into clk_core and has not shown in a
    report, but the host port's own decoder needed the same change.
24. Counted collective numbers (2627397; design review rows 53 to 65 and 76
    to 82) leave these limits. A collective queued or running at a node is
    matched by its full 20-bit count, so two uses 2^20 apart would look the
    same, which needs 8,255 posts 127 apart while one collective stays queued
    or running. Frames and the engines know a collective by 13 bits: an abort
    of a use 8,192 or more after a live one is dropped (row 76), a first
    frame of such a use is judged as the live one's, and a ring frame of it
    would be taken by a part that runs the live one, which needs the live
    one's upstream node to end it and post 64 more collectives meanwhile. A
    late abort is recognized until the last post is 384 numbers beyond the
    collective, and later only while the node still keeps it. A first frame
    of a released collective that is not the one in its marks word is
    dropped, so its sender ends by its watchdog (5) instead of 2. Two
    neighbours reset together take the right count only if an older third
    answers within two exchange periods, and no test covers it.
    On sixteen nodes `make test_reuse_late_abort`, `test_reuse_second_copy`,
    `test_reuse_queued_abort` and `test_count_core_reset` pass on 30fbeef
    (seeds 1 to 4) and f56e183 (seeds 1 and 2; runs/system_short.md), though
    the second copy's race is not forced. A node without a count answers a neighbour's request with parts
    that carry its own request bit, so two such neighbours exchange tables
    until one decides, up to two exchange periods with a link down; this was
    found by reading the RTL and not seen in a run.
25. The host port holds at most 8 tags of reads the accelerator skipped, with
    4 skips waiting to be recorded; past that no memory read is sent until a
    host reset, and every part that reads ends by its watchdog. The case of a
    lost read whose client has not yet voided it was checked only in a scratch
    copy of the host port testbench, and the over-limit stop, a skip past
    reads voided by a core reset and a read cut short by a skipping answer are
    not exercised. Out of context the host port's `clk_core` reaches 96.15 MHz
    on grade 7 (seed 1), 3.9% short of the aim of 100.
26. An edge update that meets neighbours' tables with changes waits behind the
    updates their merge floods on, 4 cycles for each of up to 31 edges; abort
    events go ahead of every update, so the abort budget (18.79 us against 20,
    specification, loss and abort) holds. That budget now counts the node's
    own table parts already on VC 2 and leaves 1.2 us.
27. In push mode, while one collective's part-abort record waits in the host
    side's slot during a long `hp_tx_pause`, the records of other collectives
    wait in the control unit, and the record queue behind them.
28. Seventeen of the first twenty-one planted faults no longer match their
    lines after this round's changes. Thirteen rows were drawn against the
    changed RTL (tests/cases/mutants.tsv), the host port now among the units
    checked, and five of them are examined as equivalent. On 138677d `.ci/run` reports
    11 caught, 0 missed and 23 gone, not building or equivalent. The script
    finds a row's line by its number, so a row whose line has only moved
    counts as gone (row 34, moved by the host port's request handshake change
    in de5fa58).
29. A seventeenth late-abort record waiting for room holds the control
    unit's sequencer, so aborts, starts and sweeps wait until the accelerator
    reads a record or a pushed record leaves (design review row 60). The
    specification's example of a link lost in step 2 of recursive doubling
    says every node ends with status 1, but twelve nodes finish without that
    edge and report 0, followed by a late-abort record (row 63).
30. The control unit does not meet its out-of-context aim: 75.71 and 81.05
    MHz on grade 7 (seeds 1 and 2, f56e183) against 100, and 10,840
    TRELLIS_COMB against 3,500 (runs/ctrl_ooc.md). The records unit's note
    fit and hold decision, the worst path of 30fbeef (66.96 MHz), are off the
    list. The worst paths now end at the dispatch's compare cycle, from the
    links unit's table load and from the operation's number through the mux
    of the part's marks and count, with 8 to 9.4 ns of wire against 3.8 to
    4.4 ns of logic. The link MAC's `clk_tx` reached 156.08 and 165.70 MHz
    out of context on 30fbeef against 166.7 (172.32 on 79f46d7), on
    transmitter paths that did not change (runs/link_mac_ooc.md), and was not
    run again for the receiver's change of c101b25. The recursive-doubling
    engine, with 13-bit numbers, reached 96.37, 101.26 and 101.42 MHz out of
    context on grade 7 (`make ooc-rd`, seeds 1 to 3, on the engines of
    2627397, not recorded in runs/) against 103.27, 99.76 and 101.98 on
    89fcf03, with the same worst path in its buffer's SECDED decode.
31. A collective that started under a count the node gives up and ends after
    a move of 0 gives no late-abort record, since its marks word was swept
    (design review row 72, open). Its first frame at a part it lacks is
    judged while it is not yet released, and dropped after.
32. Register responses still wait behind the count exchange. After a core
    reset every `DESC_POST` after the first waits until the node has its
    neighbours' count, and the register packets behind it wait too. Once a
    neighbour with a count has answered, links that are down are no longer
    waited for, so that wait is a round trip, but after power-up, when no
    neighbour has a count yet, a link that is down or miscabled still holds
    the second post and the reads behind it for two exchange periods (1 to
    2 ms; 1,909.8 us was seen on 30fbeef). Taking posts during the exchange
    would need the answers to name the request they answer, which the table
    parts do not carry. A post that meets the sweep of the one before waits
    up to 131 `clk_core` cycles, and up to 260 when it is not 1 to 127
    ahead, against 127 before counted numbers, because the sweep covers
    every number the post brings within reach.
33. A node cut off from the others (a core or host reset, or every cable
    pulled) does not learn of the aborts flooded while its links were down.
    A collective that the other nodes started and refused meanwhile, and that
    this node posts only after its edges are back up, runs here and ends by
    its watchdog (design review row 77). A post made while the links still
    train is refused with status 3, as at the other nodes. A mend that
    refused every collective up to 127 beyond the count after an outage was
    tried and taken out, since it also refused the first collective after
    every reset where no other node had started it. The neighbours would
    have to replay their recent abort marks on a link that comes up.
34. ABC's `&mfs` aborts on an assertion (`Abc_LitIsCompl`) when it maps the
    whole design or the control unit of f56e183, and Yosys then keeps the
    mapping written before `&mfs` with only a warning. The synthesis, area
    and out-of-context flows now look for the abort and synthesize again without `&mfs` (for 1f47dcc the
    rerun's netlist was byte-identical to the aborted run's), so the release
    run of f56e183 is mapped without it. Against a copy without the
    dispatch's alias drop, which `&mfs` maps, that costs about 580 LUT4 and
    200 CCU2C. The abort goes away when the alias drop is
    taken out. Two other forms of it, gating only the marks word's
    application or registering the drop in the wait cycle, abort as well in
    the control unit's out-of-context synthesis.
35. `make test-ctrl-rules` runs one seed, chosen by `CTRL_RULES_SEED`. Runs
    reported for seeds 1 to 3 with the check count of one seed (9,879 on
    30fbeef) were most likely made with `CTRL_RULES_SEEDS`, which the
    makefile does not read, and so ran seed 1 only. The figures of f56e183
    are for seeds 1, 2 and 3 run one at a time.
