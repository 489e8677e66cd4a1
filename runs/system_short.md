# Sixteen-node short collectives on the real top level

`make test-system` builds sixteen copies of the real top level with the
accelerator, cable and oscillator models of tests/system in word mode, and runs
the eight short parts side by side with seed 1: one wave of the four formats for
each of sum, max and min, and one reset of each domain at a random node in the
middle of a 16 KB collective on all four rings. Every part runs with 10% host
stalls, a bit error on every cable every 20 us, and reference clocks whose
offsets are drawn within 40 ppm either way and wander by up to 10 ppm, so two
ends of a cable can be up to 100 ppm apart.

## Before the fix

On commit `ad9d2e6` the always-on and right-transmit reset parts failed (25
passed, 17 failed and 23 passed, 17 failed). After the reset the rings came up
again at every node, but the next collective (int32 max, 256 bytes, all rings)
ended at every node with record word 0x0000_0101_0211_00F1, which is status 1
(link down) on rings 0 and 1 and OK on rings 2 and 3.

The model was rebuilt with the simulation traces of `AR_TRACE_EDGES` (edge-table
writes, the cause of every link loss, refused frames and replays). In the
right-transmit case node 2's link 2 came up again at 44.4 us, and the first
frame node 6 sent on it was a ring frame (VC 0, seq 2) that node 2 refused with
a CRC error every time it was replayed:

    [45748012] g_node[2].u_top.g_link[2].u_mac.u_rx: frame vc 0 seq 2 expected 2 crc 0 header 1 room 1 behind 0
    [46046002] g_node[6].u_top.g_link[2].u_mac.u_tx: replay 1 from seq 2, next 5
    ...
    [63405464] g_node[6].u_top.g_link[2].u_mac.u_tx: replay 4 from seq 2, next 19
    [70489255] g_node[6].u_top.g_link[2].u_phy.u_control: down, clock 0 tx 1 hold 0 retry 1 framing 0 window 0

The frame was the rest of a ring frame of the aborted collective. A ring slice
always finishes a frame it has begun, but the link port forgets the beats of a
session that ends, so the remaining beats opened the new session as a frame of
their own, with the header of the whole frame and a CRC over only the beats that
were stored. The retry limit then took the link down again during the next
collective. The always-on case failed the same way on the same link.

The fix is in the ring-to-link multiplexer of the top level: once a ring's link
goes down in the middle of one of its frames, the multiplexer takes the rest of
that frame from the ring slice and throws it away. The control unit and the
recursive-doubling engine already drop their frame when `link_up` falls.

## After the fix

Commit `315c9cd`, `make BUILD=build/fix SYSTEM_JOBS=8 -j8 test-system`:

| Part | Checks | Simulated | Wall clock | Rings up again after the reset |
|---|---|---|---|---|
| sum | 7 passed, 0 failed | 85.8 us | 533 s | |
| max | 7 passed, 0 failed | 87.7 us | 530 s | |
| min | 7 passed, 0 failed | 87.7 us | 538 s | |
| host reset | 27 passed, 0 failed | 90.4 us | 558 s | 17.6 us |
| core reset | 27 passed, 0 failed | 96.9 us | 590 s | 24.2 us |
| right-transmit reset | 24 passed, 0 failed | 90.9 us | 582 s | 17.6 us |
| receive reset | 24 passed, 0 failed | 169.6 us | 1,042 s | 96.8 us |
| always-on reset | 26 passed, 0 failed | 96.9 us | 593 s | 24.2 us |

In total 149 passed and 0 failed, and `make test` now runs the set. The model
simulates 0.16 to 0.17 us per second of wall clock on one core and took about 6
minutes to build on eight. With the host port of `057e43b` the eight parts gave
the same counts, both in a build folder of their own and in the CI run of a
clean checkout, which took 1,973 s in all while other jobs ran on the machine.

## Not covered and open

The parts run with one seed. The receive reset is the slowest part because it
is the only one in which some parts survive. Its rings 2 and 3 abort 0.1 to
0.6 us after the link drops at 35.6 us, while rings 0 and 1 carry on and finish
the 16 KB collective at their normal pace: a trace with `AR_TRACE_RING` shows
one 256-byte frame per ring step about every 2.5 us at node 0, so the 30 steps
end near 120 us and the records follow at 121 to 125 us. The check that the
rings are up again runs after the records, which is why it reads 96.8 us. Bit
mode and the two-node models are not part of the CI set.

## Eleven parts on the restructured RTL, 2026-12-21

The RTL of 11131f6 (the area restructuring, the control unit's record rules,
ECC_INJECT, `long_frame_busy` and receive-side cut frames) was run with the
eleven parts that `make test-system` now has: the three waves, and resets of
the host, core, always-on and board domains, of each side's transmit clock and
of a receive link on each side. Only the three waves turn on bit errors. The
two receive parts run with every reference in phase, the others with drifting
clocks. The machine was shared with six place-and-route runs, so every part ran
at about 0.1 us/s instead of 0.16.

    make -j12 BUILD=build/integ SYSTEM_JOBS=8 test-system

| Part | Result | Simulated | Wall |
|---|---|---|---|
| sum | 7 passed, 0 failed | 88.2 us | 879 s |
| max | 7 passed, 0 failed | 89.7 us | 904 s |
| min | 7 passed, 0 failed | 89.7 us | 885 s |
| host reset | 31 passed, 0 failed | 101.0 us | 940 s |
| core reset | 31 passed, 0 failed | 101.0 us | 954 s |
| always-on reset | 30 passed, 0 failed | 101.0 us | 939 s |
| board reset | 35 passed, 0 failed | 107.8 us | 985 s |
| left transmit (reference cut) | 35 passed, 0 failed | 100.9 us | 961 s |
| right transmit | 28 passed, 0 failed | 93.9 us | 924 s |
| receive, node 2 link 3 | 26 passed, 0 failed | 172.9 us | 780 s |
| receive, node 2 link 1 | 26 passed, 0 failed | 172.8 us | 779 s |

263 checks passed and none failed. An earlier build of the same parts, from a
working tree whose control unit was halfway through its timing changes, failed
the right-transmit and always-on parts: after the reset the next collective
ended with status 1 on rings 0 and 1 at every node (record
`0x0000_0101_0211_00F1`). Traced models built later from the finished control
unit passed both parts (28 and 30 checks), and so did the run above, so the
failure is put down to that intermediate state. It was not traced further.

The bit-cable part (`make test_bit_cable`, nodes 0 and 1 on the bit cable) hit
its time limit of 900 s at 9.55 us on the loaded machine, before its bring-up
had finished. The limit is now an hour.

## ECC injection on sixteen nodes, 2026-12-21

`make test_ecc` was run on the model of 11131f6 (seed 1, the machine shared):
a 16 KB ring collective with a single and a double error armed through
`ECC_INJECT` on each of rings 0 to 3, two in reduce-scatter and two in
all-gather, beside 1 KB recursive-doubling collectives with a single error, a
double error before step 0 and one in step 1. It simulated 270.7 us in 1,946 s
and gave 29 passed, 36 failed.

    [161950000] PASS ECC rings: 16 of 16 nodes end rings 1 and 3 with ECC and rings 0 and 2 with OK and the reference result
    [161950000] PASS ECC rings: poisoned frames sent on rings 0 to 3: 0, 28, 0, 14
    [222050000] PASS ECC: node 10 ECC_CORRECTED[2] is 2 after a single error
    [68700000] FAIL ECC recursive doubling, before step 0: 0 of 16 nodes end with ECC
    [105950000] FAIL ECC recursive doubling, later step: 0 nodes end with ECC and 0 with OK and a late-abort record
    [222050000] FAIL ECC: node 11 ECC_CORRECTED[4] is 0 after a single error
    [222050000] FAIL ECC: ECC_UNCORRECTED at the double-error nodes: 34, 2, 0, 0

The ring cases meet the poison rule at every node. In the recursive-doubling
cases the flip is taken (the arm bit reads back clear) but nothing sees it:
every node ends OK and the buffer counts no error. The engine's unit test,
which arms the flip while a collective runs, sees both errors, so the word that
the flip lands in when it is armed between collectives is apparently not read
again. The cause has not been traced, and the failing checks stay in the test.
The double-error node of ring 1 counts 34 uncorrected reads, because a staging
bank counts every read of a word stored poisoned (specification, ECC, poison
and the status token).

## Further sixteen-node tests on c92dbc9, 2026-12-21

The `16-word` model of c92dbc9 (500 ps clock grid, poison as check bits 0 to
6 and buffer errors counted at a passed-on write) ran the tests outside CI
with seed 1, side by side with the full-length runs and six place-and-route
runs on the same machine:

| Target | Result | Simulated | Wall | Rate |
|---|---|---|---|---|
| `make test_ecc` | 37 passed, 0 failed | 311.4 us | 910 s | 0.34 us/s |
| `make test_link_pull_rd` | 19 passed, 0 failed | 125.5 us | 410 s | 0.31 us/s |
| `make test_late_post` | 11 passed, 0 failed | 155.5 us | 486 s | 0.32 us/s |
| `make test_completion_order` | 9 passed, 0 failed | 166.4 us | 517 s | 0.32 us/s |

`test_ecc` now passes its recursive-doubling cases. The flip armed between
collectives lands on the first fetched beat, which step 0 passes on to its
link as the buffer writes it, so no read of the word ever decoded it. The
buffer now reports that error at the write (specification, ECC, poison and
the status token):

    [69800000] PASS ECC recursive doubling, before step 0: 16 of 16 nodes end with ECC
    [106920000] PASS ECC recursive doubling, later step: 6 nodes end with ECC and 10 with OK and a late-abort record
    [261450000] PASS ECC: node 11 ECC_CORRECTED[4] is 1 after a single error
    [261450000] PASS ECC: ECC_UNCORRECTED at the double-error nodes: 34, 2, 1, 1

In `test_link_pull_rd` both ends report the loss 0.93 and 1.00 us after the
pull, all sixteen parts end with link down 3.19 us after it, a post with the
edge down ends everywhere with refused or aborted earlier 1.51 us after it,
and both ends are up again 5.0 and 5.1 us after the restore. In
`test_late_post` the fifteen posted nodes give their part-abort records within
3.10 us of the pull and the late node its record 1.50 us after its post.
`test_completion_order` was not run with the polled-record hold taken out, so
it is still not shown to catch that fault.

## Digest mismatch with the first-frame rule, 2026-12-21

`make test_digest_mismatch` (seed 1) on c92dbc9, before the first-frame rule,
gave 9 passed, 155 failed: the ring-mask case ended the parts that node 5's
descriptor left out by the watchdog (status 5) at every node. On 563b91f,
with the rule, it passes (12 passed, 0 failed, 110.2 us simulated in 157 s):

    [36950000] PASS digest mismatch, operation: 64 of 64 parts end with status 2 or 7
    [44200000] PASS digest mismatch, ring mask: 62 of 62 parts end with status 2 or 7
    [52050000] PASS digest mismatch, forced algorithm: 61 of 61 parts end with status 2 or 7
    [62150000] PASS digest mismatch, RD_THRESHOLD: 61 of 61 parts end with status 2 or 7

Each case ends within about 10 us of the one before, well inside the
100 us watchdog that the test sets. The case of design review row 38, an
older first frame meeting a running part, is not in this test.

## Tests outside CI on 46ffb16, 2026-12-21

After the area changes, the first-frame rule and the fix of review row 38, the
`16-word` model of 46ffb16 ran four tests outside CI with seed 1, side by side
with place and route and a coverage run:

| Target | Result | Simulated | Wall |
|---|---|---|---|
| `make test_link_pull` | 17 passed, 0 failed | 785.9 us | 1,363 s |
| `make test_late_post` | 11 passed, 0 failed | 154.9 us | 328 s |
| `make test_digest_mismatch` | 12 passed, 0 failed | 111.0 us | 234 s |
| `make test_ecc` | 37 passed, 0 failed | 311.9 us | 553 s |

    [129890000] PASS link pull: node 0 reports link 0 down 0.98 us after the pull
    [141640000] PASS link pull, rings 0 and 1: last record 12.68 us after the pull against 20 us
    [753140000] PASS link pull, recursive doubling: last record 8.65 us after the pull against 20 us

The rate and latency runs were not repeated on this commit.

On 0d777da, in the clean clone of the full-length runs (16-word model, seed 1),
`make test_ecc` gave 37 passed, `make test_digest_mismatch` 12 passed,
`make test_late_post` 11 passed, `make test_completion_order` 9 passed and
`make test_link_pull_rd` 19 passed, each with 0 failed.

## Tests outside CI on 3899c9e and 30fbeef, 2026-12-23

The `16-word` model of each commit, built in a clean clone, ran the reuse and
count tests on seeds 1 to 4 and the other fault tests on seed 1, side by side
with place and route:

| Target | 3899c9e | 30fbeef |
|---|---|---|
| `make test_reuse_late_abort` | 45 passed, 0 failed, seeds 1 to 4 | 45 passed, 0 failed, seeds 1 to 4 |
| `make test_reuse_second_copy` | 29 passed, 0 failed, seeds 1 to 4 | 29 passed, 0 failed, seeds 1 to 4 |
| `make test_reuse_queued_abort` | 28 passed, 0 failed, seeds 1 to 4 | 28 passed, 0 failed, seeds 1 to 4 |
| `make test_count_core_reset` | 16 passed, 0 failed, seeds 1 to 4 | 16 passed, 0 failed, seeds 1 to 4 |
| `make test_queued_ahead` | | 11 passed, 0 failed |
| `make test_queued_ahead_abort` | | 13 passed, 0 failed |
| `make test_stuck_lane` | | 9 passed, 0 failed |
| `make test_stuck_lane_one` | | 9 passed, 0 failed |
| `make test_link_pull_rd` | | 19 passed, 0 failed |
| `make test_ecc` | | 37 passed, 0 failed |
| `make test_digest_mismatch` | | 12 passed, 0 failed |
| `make test_late_post` | | 11 passed, 0 failed |
| `make test_completion_order` | | 9 passed, 0 failed |

On seed 4 of ebc33a0, `test_reuse_second_copy` had missed its check that a
second copy of the flood reached a node after its post of *C* + 200. On both
commits here that copy came late enough, but the testbench still does not
force it. The stuck-lane case on 30fbeef:

    PASS stuck lane: node 12 stops its forwarded clock on link 3 1.822 us after the first stuck bit, against 2.0 us
    PASS stuck lane: last part-abort record 4.99 us after the first stuck bit against 20 us

## f56e183

The sixteen-node fault tests on a clean clone of f56e183 (16-word model),
beside the release place-and-route seeds, all passed:

| Target | f56e183 |
|---|---|
| `make test_reuse_late_abort` | 45 passed, 0 failed, seeds 1 and 2 |
| `make test_reuse_second_copy` | 29 passed, 0 failed, seeds 1 and 2 |
| `make test_reuse_queued_abort` | 28 passed, 0 failed, seeds 1 and 2 |
| `make test_count_core_reset` | 16 passed, 0 failed, seeds 1 and 2 |
| `make test_queued_ahead_abort` | 13 passed, 0 failed |
| `make test_stuck_lane` | 9 passed, 0 failed |
| `make test_link_pull_rd` | 19 passed, 0 failed |
| `make test_digest_mismatch` | 12 passed, 0 failed |
| `make test_completion_order` | 9 passed, 0 failed |

Seed 1 of `test_reuse_late_abort` and `test_count_core_reset` ran in the
testbench of e9d18b4, the others in that of f56e183. The stuck lane stopped
the forwarded clock 1.822 us after the first stuck bit and the last part-abort
record came 4.99 us after it, as on 30fbeef.

The tests of e9d18b4 for the counted numbers, each run on e6c73b8 (the RTL of
30fbeef) and on f56e183:

| Target | e6c73b8 | f56e183 |
|---|---|---|
| `make test_span_abort` | 9 passed, 5 failed, seeds 1 and 2 | 15 passed, 0 failed, seeds 1 to 4 |
| `make test_core_reset_post` | 19 passed, 0 failed, seeds 1 and 2 | 19 passed, 0 failed, seeds 1, 2 and 4; 3 failed on seed 3 |
| `make test_core_reset_post_rd` | 19 passed, 0 failed, seeds 1 and 2 | 19 passed, 0 failed, seeds 1 to 4 |
| `make test_core_reset_post_up` | 16 passed, 3 failed, seeds 1 and 2 | 16 passed, 3 failed (6 on seed 3), seeds 1 to 4 |
| `make test_core_reset_post_up_rd` | 16 passed, 3 failed, seeds 1 and 2 | 16 passed, 3 failed, seeds 1 to 4 |

In `test_span_abort` one node holds ring *r* of L and then aborts it by its
own watchdog. On e6c73b8 the far nodes dropped the event, 600 us passed with
no record of L at the node upstream of the held one, and 14 nodes ended L by
their own watchdogs. On f56e183 every node ended L 2.37 to 2.77 us after the
fault. `test_core_reset_post` does not show the fault on the word cable,
where the node takes its count about 1.2 us after its links are up and
refuses *C* as the other nodes do; it was not run on the bit-cable model,
where the links train for about 40 us. Its seed-3 failure on f56e183 is the
accelerator model's check of a read request for an aborted part after that
part's record, which the interface allows, and it was left as it is. The
`_up` forms post *C* once every ring is up again but before the count is
taken, and the node still ends *C* by its watchdog (5) there (known issue 33).
These runs shared the machine with about thirty other simulations.

