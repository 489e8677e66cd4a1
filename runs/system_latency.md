# 256-byte latency on sixteen nodes

`make test_latency_256` posts a 256-byte fp32 sum at every node, which runs as
recursive doubling by the default threshold, first on idle links and then 150 us
into a 256 KB fp32 sum on all four rings. Latency is measured as the
specification's budget counts it, from the last input word at any node's host
pins to the last word of the last completion record. Both must be 8 us or less,
against budgets of 6.10 us idle and 7.84 us loaded. The runs use seed 1 and the
default clocks (offsets within 40 ppm either way, 10 ppm of wander).

## Before the fix

On the real top level of `ac42a55` with the testbench of `ac8380a`:

    [36200000] PASS latency idle: 5.493 us from the last input word to the last record against 8 us
    [220850000] FAIL latency behind ring traffic: 16.670 us from the last input word to the last record against 8 us
    [706850000] PASS collective 2 (fp32 sum, 262144 bytes, mask 0000000f, rings, seg 1024): 16 of 16 nodes complete with OK and the reference result
    706.9 us simulated in 4117.3 s of wall clock, 0.17 us/s

A shorter run with `AR_TRACE_RD` (64 KB background, 40 us lead) failed the same
way, at 17.59 us. The accelerators had put the last input word on the pins at
95.1 us, but the recursive-doubling engines took their last read beat between
102.7 and 107.9 us. The exchange itself then took 5 to 7 us as on idle links.
The read answers had queued behind ring read data in the one inbound queue of
the host port, which takes one 64-bit word per `clk_core` cycle (4.8 Gb/s)
while the pins bring 6.4 Gb/s, and which the DMA could fill with up to 8 KB of
ring data.

## Fix

Commit `057e43b` gives recursive-doubling read answers a queue of their own
(4 KB), hands their words to the engine ahead of ring words, and takes a read
only into room reserved in its queue. The host unit test gained a
recursive-doubling read behind a ring client that takes nothing. It fails on
the old host port (the answer never reaches the engine while the ring client
stalls) and passes on the new one, 149 to 275 ns from the pins to the engine
over seeds 1 to 5.

## After the fix

| Run | Idle | Behind ring traffic |
|---|---|---|
| before, 256 KB background, 150 us lead | 5.493 us | 16.670 us (fail) |
| before, 64 KB background, 40 us lead, traced | 5.493 us | 17.592 us (fail) |
| `057e43b`, 64 KB background, 40 us lead | 5.495 us | 5.494 us |
| `057e43b`, 256 KB background, 150 us lead | 5.495 us | 5.921 us |

The full-length form on `057e43b`:

    [36200000] PASS latency idle: 5.495 us from the last input word to the last record against 8 us
    [196650000] PASS collective 3 (fp32 sum, 256 bytes, mask 0000000f, auto, seg 1024): 16 of 16 nodes complete with OK and the reference result
    system_tb: latency behind ring traffic: last input word at 190.659 us, last record word at 196.580 us
    [196650000] PASS latency behind ring traffic: 5.921 us from the last input word to the last record against 8 us

## Not covered

One seed. In the shorter run the loaded case measured the same as the idle one,
and in the full-length form ring traffic added 0.43 us, below the 1.74 us the
budget allows for it. The budget's 0.100 us
for the host PHY, packet layer and crossing is below the 149 to 275 ns the host
unit test saw for a 16-word answer.

## Rerun on 11131f6, 2026-12-21

The same run on the restructured RTL (seed 1, machine shared, 681.0 us
simulated in 4,600 s) gave 7 passed, 0 failed:

    [36700000] PASS latency idle: 5.523 us from the last input word to the last record against 8 us
    [198850000] PASS latency behind ring traffic: 6.004 us from the last input word to the last record against 8 us

Both are 0.03 to 0.08 us slower than at 057e43b, which fits the cycles that
the control unit's and host port's new registers add.

## Rerun on 921db7e, 2026-12-21

`make test_latency_256` (seed 1, 500 ps clock grid, machine shared, 683.4 us
simulated in 1,426 s at 0.48 us/s) gave 11 passed, 0 failed:

    [37300000] PASS latency idle: 5.553 us from the last input word to the last record against 8 us
    [199650000] PASS latency behind ring traffic: 5.971 us from the last input word to the last record against 8 us

The cable delay is assumed, as before. The same run on c92dbc9 gave the same
two figures.

On 0d777da (clean clone, 16-word model, seed 1, machine shared with six
place-and-route seeds, 675.9 us simulated in 986 s at 0.69 us/s)
`make test_latency_256` gave 11 passed, 0 failed:

    PASS latency idle: 5.564 us from the last input word to the last record against 8 us
    PASS latency behind ring traffic: 6.077 us from the last input word to the last record against 8 us

On de5fa58 (clean clone, 16-word model, seed 1, machine shared with five
place-and-route seeds, 675.9 us simulated in 957 s at 0.71 us/s)
`make test_latency_256` gave 11 passed, 0 failed, the same figures as
0d777da:

    PASS latency idle: 5.564 us from the last input word to the last record against 8 us
    PASS latency behind ring traffic: 6.077 us from the last input word to the last record against 8 us

On 3899c9e (clean clone, 16-word model, seed 1, machine shared with five
place-and-route seeds and ten sixteen-node runs, 678.3 us simulated in 987 s
at 0.69 us/s) `make test_latency_256` gave 11 passed, 0 failed:

    PASS latency idle: 5.754 us from the last input word to the last record against 8 us
    PASS latency behind ring traffic: 5.949 us from the last input word to the last record against 8 us

The idle figure is 0.190 us (about 14 `clk_core` cycles) longer than on
de5fa58. 3899c9e adds a cycle to each marks operation, including the start,
and holds a release while an operation runs; which of these accounts for the
rest was not traced. 30fbeef, which changes only the resync path of the count
exchange, gave the same two figures and 11 passed, 0 failed in the same kind of
clean clone (678.3 us simulated in 984 s).

f56e183 gave 5.754 us idle and 5.949 us behind ring traffic, the same as
30fbeef, and 11 passed, 0 failed in a clean clone (678.3 us simulated in
1,153 s).
