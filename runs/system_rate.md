# 1 MiB bus bandwidth on sixteen nodes

`make test_rate_1mib` posts a 1 MiB fp32 sum at all sixteen nodes of the
system testbench, which runs on all four rings with 1 KB segments, and checks
every node's result word for word against the reference model. Bus bandwidth
is 2(N-1)/N = 1.875 times the algorithm bandwidth, which is the vector's bits
over the time from the first input word at any node's host pins to the last
word of the last completion record. The target is 6.75 Gb/s. Both runs below
use seed 1, no host stalls and no bit errors, with the real top level of
`ac42a55` and the testbench of `ac8380a`, each on one core of the build
machine while other jobs ran.

| Run | Clocks | Elapsed | Algorithm bandwidth | Bus bandwidth | Simulated in |
|---|---|---|---|---|---|
| `+same_phase +ppm_spread=0 +wander_ppm=0 +skew_ps=0` | every oscillator in phase, no offset | 2,241.068 us | 3.743 Gb/s | 7.018 Gb/s (pass) | 5,370 s, 0.42 us/s |
| default | offsets within 40 ppm, 10 ppm wander, 600 ps lane skew | 2,241.067 us | 3.743 Gb/s | 7.018 Gb/s (pass) | 13,382 s, 0.17 us/s |

The in-phase run was started as a hedge because it simulates 2.6 times faster.
The run with the default clocks is the one that stands for the target, and the
two agree to the nanosecond on the elapsed time:

    [2271450000] PASS collective 1 (fp32 sum, 1048576 bytes, mask 0000000f, auto, seg 1024): 16 of 16 nodes complete with OK and the reference result
    system_tb: rate: 1048576 bytes from the first input word to the last record in 2241.067 us
    system_tb: rate: algorithm bandwidth 3.743 Gb/s, bus bandwidth 7.018 Gb/s
    [2271450000] PASS rate: bus bandwidth 7.018 Gb/s against 6.75 Gb/s
    system_tb: 2271.4 us simulated in 13382.3 s of wall clock, 0.17 us/s
    4 passed, 0 failed

Both runs predate the host port change of `057e43b`, which gives
recursive-doubling reads their own queue and reserves queue room for every
read. The in-phase run was repeated on `057e43b` (the same testbench) and gave
2,237.017 us, an algorithm bandwidth of 3.750 Gb/s and a bus bandwidth of
7.031 Gb/s (pass, 4 passed and 0 failed, 0.37 us/s), so the change costs no
rate. The default-clock run has not been repeated on `057e43b`.

## What sets the rate

The run prints the bytes the accelerators have served to read requests and the
bytes written into their destinations every 25 us (`+progress_us=25`). Over
the run, the sixteen nodes together took in 213 to 219 KB of results every
25 us whenever writes were not held up, that is 4.26 Gb/s at each node. That is
the host port's outbound path: its queues move one 64-bit word per `clk_core`
cycle (4.8 Gb/s) and the rest goes to packet headers. About every 125 us the
writes fell to 93 to 141 KB in one 25 us interval. The reads stalled for up to
50 us at multiples of 64 KB per node (256, 320, 448, 512 KB and so on), which
is one block of sixteen 1 KB segments on each ring, when a ring's next block
of input waits for the slots of the block before it. The last input was read
at 2,100 us, and the last block's all-gather took the final 170 us. Without the
dips the bus bandwidth would be about 1.875 x 4.26 = 8.0 Gb/s.

The margin over the target is 4%. The plan's 128-bit core
sides of the host queues (9.6 Gb/s) would lift the write limit above the
pins' 6.4 Gb/s, and a third block of ring slots would take out the read
pauses.

## Budget for the full-length target

| Run | Simulated | At 0.17 us/s | Made |
|---|---|---|---|
| 1 MiB rate | 2.3 ms | 3.7 h | yes, above |
| 4 MiB rate | about 8.9 ms | about 15 h | no |
| 256-byte latency behind a 256 KB collective | 0.71 ms | 1.2 h | yes, runs/system_latency.md |
| Link pull | about 0.6 ms | about 1 h | no |

The runs go side by side on one core each, so the whole target takes as long
as the 4 MiB run.

## Not covered

One seed, no stalls or bit errors at full length, and the 4 MiB run and the
link pull have not been made.
