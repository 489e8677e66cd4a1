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

## Simulation rate of the sixteen-node model, 2026-12-21

The full-length target needs each run to finish in about four hours, that is
0.17 us/s for the 1 MiB run and 0.62 us/s for the 4 MiB run. We profiled the
model of the real top level (RTL of `88c8320`, word mode, seed 1) with
`perf record -e cpu-clock` over `+test=idle +idle_us=10`, 120,409 samples:

    9.36%  Vsystem_tb___024root___eval_triggers_vec__act
    8.39%  Vsystem_tb___024root___eval_act__1
    8.32%  Vsystem_tb___024root___eval_act__0
     ...   (eval_act__2 to __6, 7.9 to 8.3% each)
    5.33%  Vsystem_tb___024root___eval_nba__0
    4.33%  Vsystem_tb___024root___eval_nba__1
    1.60%  VlTriggerScheduler::moveToResumeQueue

Two thirds of the time goes to Verilator's own scheduling loop. The seven
`eval_act` functions (66 KB of code each) test one trigger bit per guarded
call, about 6,000 of them for sixteen nodes, on every pass of the active
region, and the annotated profile is flat over their guards. The sequential
logic does not appear above 0.1%, the cable processes take 4% together and
the random draws of the synchronizer model 0.5%. Counting calls with uprobes
(`perf probe` on `_eval` and `_eval_phase__act`) over the same run gave:

| Model | Time steps | Active passes | Per time step | User time |
|---|---|---|---|---|
| before | 747,397 | 3,757,640 | 5.0 | 221.3 s |
| after | 669,491 | 3,831,677 | 5.7 | 209.7 s |

That is 19,600 time steps per simulated microsecond before, about 1,200 per
node. They come from each node's oscillators and PLL outputs, which drift
apart at their own offsets. Every node therefore adds time steps and also adds
guards that each time step walks, so the cost grows with the square of the
node count. Starting every oscillator in phase without offset shares the time
steps of the nodes and runs at 0.36 us/s against 0.16 us/s on the same
command (38.1 us in 104.8 s against 38.2 us in 241.3 s, both before the change
and with a quieter machine).

## What changed

The cable delays of 10 ns and 40 ns are five and twenty half-periods of the
sender's edge clock. The cable model now hands every change of the forwarded
clock and of the word over on the sender's edge that falls within 20 ps of
its due time, so the receiving side runs in time steps the sender already
has. A pair whose sender stops checks every 10 ns and delivers the rest at its
due times. The reference oscillator no longer toggles its unused quarter-period
output. The checks are unchanged: on the RTL of `88c8320` the bring-up
finished at 30.9 us as before, and the host, core, transmit, always-on and
sum parts reported the same recovery times (17.6 and 24.2 us) and verdicts as
the model before the change until they were stopped to free the machine.

The rates below were taken side by side on the shared machine, same command
and seed, with other jobs at a load of 20 to 40, so each process had about
half a core. The processor time is the better measure there.

| `+test=idle +idle_us=10`, 38.2 us | Wall | us/s | User time | us per processor second |
|---|---|---|---|---|
| before | 436.8 s | 0.087 | 221.3 s | 0.173 |
| after | 429.9 s | 0.089 | 209.7 s | 0.182 |

The change removes 10% of the time steps, but the passes per time step grow,
so the gain is 5% of processor time. The 4 MiB run stays at about 15 hours and
the four-hour aim is not met.

## What else was considered

| Option | Outcome |
|---|---|
| `--threads` | not retried. Two thirds of the profile is the scheduler's walk over triggers and guards, not logic that threads could share out |
| `-O3`, `OPT_FAST` | not tried. The hot code is a long run of branches fetched from beyond the first-level cache, and larger code makes it worse |
| `--x-assign fast` for full-length runs | not worth a second model. All random draws together are 0.5% of the profile |
| oscillator phases on a coarse grid with each node's own offset | does not share time steps, because the PLL models place their outputs from the measured reference period, off any grid |
| every oscillator in phase, no offset | 2.3 times faster, but the clocks no longer drift. Used for the receive part of CI only (below) |

The remaining levers are in the RTL and the cell models and not in the
testbench. The guards of the active region include the copies Verilator takes
before a non-blocking update of part of a variable, such as the per-bit loop
of `sync_2ff` under `AR_SIM_SYNC_JITTER`, and the logic that makes clocks.
Fewer of those, or PLL models that place their edges on a shared grid, would
cut the passes or the time steps.

## CI time

The receive-reset part was the long pole of CI: after the pull the two rings
that survive finish their 16 KB collective at about one ring step in 2.5 us,
so it simulates 169.6 us against 86 to 97 us for the others. It now runs with
every reference in phase and without offset (`SYSTEM_IN_PHASE_PARTS`), and the
other seven parts keep their drifting and wandering clocks, so CI still covers
drift through resets and retraining. The receive part gave the same verdict
(24 passed, 0 failed), the same simulated length (169.6 us) and the same
recovery (rings up again at 131.7 us) as before.

`.ci/run` on a clean checkout of `88c8320` with these changes, under
`taskset -c 0-7` to keep to eight processors, while other jobs held the
machine at a load of 20 to 40:

| Step | From start | Length |
|---|---|---|
| sixteen-node model build begins | 8.5 min | |
| model ready | 27.6 min | 19.2 min |
| synthesis and packing done | 38 min | about 34 min |
| drifting parts (sum, max, min, host, core, transmit, always-on) | | 23.3 to 25.3 min each, 0.06 us/s |
| receive part, in phase | | 21.2 min, 0.13 us/s |
| whole run, `make -j12 lint test` | 52.4 min (3,146 s) | exit 0, 149 passed and 0 failed in the system parts |

The twenty-minute aim was not met in this run and cannot be judged from it,
because every step ran at about half speed. Later, at a load of 16 to 20, the
same eight parts on the model with line coverage (`make coverage`) took 11.5
to 12.8 minutes each with drifting clocks (0.13 us/s) and 9.0 minutes for the
receive part in phase (0.31 us/s). On a quiet machine the same steps
measured 6.5 minutes for the model build (`SYSTEM_JOBS=6`), 0.16 to 0.17 us/s
for the drifting parts (about 10 minutes for 97 us) and 0.36 us/s in phase
(about 8 minutes for the receive part), and synthesis takes about 14 minutes.
That estimate gives 17 to 18 minutes, but only if the model build starts at
once. In this run it waited 8.5 minutes behind the unit testbench builds,
because `test` collects its prerequisites in the order of the files in `mk/`
and the system testbench comes last. Naming the model and the netlist first
in the CI command (or in `test`) would start both long poles at once. Not
measured: a run on a quiet machine with all fifteen processors.

## Clock grid, 2026-12-21

The profile above left two thirds of the time in Verilator's scheduler, and
the cost of a time step grows with the node count, so the fix is to make the
sixteen nodes share their time steps. Every oscillator now keeps its exact
edge times in real picoseconds and puts each edge out at that time rounded to
a grid of 500 ps (`+clock_grid_ps`). The PLL model rounds its output edges to
the same grid (`+ehxplll_grid_ps`, a new parameter `GRID_PS` of `EHXPLLL`,
0 and exact by default). Its edges stay anchored to the latest reference edge
at the exact divider ratios, so the rounding is a jitter of at most 250 ps
that does not accumulate, and one process now places the edges of all four
outputs so that `CLKOP` and `CLKOS` still change in one time step. The make
targets pass both plusargs from `SYSTEM_GRID_PS` (500).

Two things had to follow. The word-mode cable hands a change over on the
sender's edge nearest to its due time, and with edges on a grid that edge can
be a grid step away, so the window is now 20 ps plus one grid step. Without
that a word and the receive clock edge it belongs to can fall in different
time steps. A bit-mode cable no longer snaps its forwarded clock at all,
because the receiver's sampling point is set against the exact lane delays,
and the exact delay of a clock edge on the grid lands on the grid anyway. The
accelerator's random pauses of the host port now start on whole nanoseconds.

A 1 ns grid runs another 1.4 to 1.7 times faster but is not used. It moves the
2.5 ns quarter period of the host clocks to 2 or 3 ns, and, more to the point,
the due times of a word and of its receive clock edge can then differ by a
whole grid step from the sender's edges, so the window above no longer picks
the same edge for both. In bit mode a 1 ns step would shorten one bit time to
1 ns whenever an edge crosses a grid point.

### Checks

Every run now fits a straight line through the rising edges of four clocks
of each node (reference, link 0's forwarded clock from the left PLL,
accelerator clock, host port's forwarded clock from the host PLL) and checks
that each runs at its set offset within the wander amplitude, 0.5 ppm and 1.5
grid steps over the stretch fitted. On a two-node stub model with every
oscillator offset forced to zero (a modified copy of `oscillator.sv`, seed 1,
60 us idle) the check failed as it should:

    [62300000] FAIL clock offsets: accelerator clocks of 1 of 2 nodes measured run at their set ppm (largest difference 78.90 ppm)
    [62300000] FAIL clock offsets: host transmit clocks of 1 of 2 nodes measured run at their set ppm (largest difference 78.90 ppm)

The same model with the offsets in place passes all four (largest difference
8.17 ppm on the reference, wander included). The idle run also reads every
link's CRC error count, which must stay at zero with no bit errors injected.

### Result on 3b94730 with the grid

`make -k -j12 test-ecc-poison test-rd test-ring test-system test_bit_cable`
on the working tree of 3b94730 plus the grid change, while one synthesis and
one `make area` ran beside it (seed 1, 500 ps grid, CI's `16-mixed` model
only):

| Step | Before (quiet machine, runs above) | With the grid |
|---|---|---|
| `16-mixed` model build, `SYSTEM_JOBS=6` | 6.5 min (one of two models) | 17.9 min (cvt 220 s, C++ 840 s, unit builds alongside) |
| drifting short parts, about 100 us each | 0.16 to 0.17 us/s | 0.29 to 0.32 us/s, 5.0 to 5.6 min |
| receive parts in phase, 174 us | 0.36 us/s | 0.44 to 0.45 us/s, 6.5 min |
| `test_bit_cable` with `+bit_nodes`, 75.7 us | not measured alone | 0.17 us/s, 7.5 min |

All eleven short parts passed (307 passed, 0 failed) and the bit-cable run
passed (8 passed, 0 failed), clock-offset checks included. The whole command
took 25 min 25 s of wall clock, of which the model build was the long pole, so
CI's time is now set by compiling the model and not by simulating it. The
full-length runs have not been made with the grid.

## Full-length runs on 921db7e with the grid, 2026-12-21

`make test_rate_1mib` with seeds 1 and 2, side by side with the latency and
link-pull runs, place and route and unit work on the same machine (load 13 to
24 on 15 processors). Offsets within 40 ppm, 10 ppm wander, no host stalls or
bit errors:

| Seed | Result | Bus bandwidth | Algorithm bandwidth | Simulated | Wall | Rate |
|---|---|---|---|---|---|---|
| 1 | 8 passed, 0 failed | 7.032 Gb/s | 3.750 Gb/s | 2,268.2 us | 4,157 s | 0.55 us/s |
| 2 | 8 passed, 0 failed | 7.031 Gb/s | 3.750 Gb/s | 2,268.2 us | 4,145 s | 0.55 us/s |

    [2268150000] PASS rate: bus bandwidth 7.032 Gb/s against 6.75 Gb/s

Every result word was checked against the reference model at all sixteen
nodes. The same run at ac42a55 took 13,382 s at 0.17 us/s, so the clock grid
made it 3.2 times faster, and the margin over the target is 4.2%, as before.
At this rate the 4 MiB run would take about four and a half hours, which did
not fit in the session, so it was not run.

## CI on 37cf452, 2026-12-21

A clean clone of 37cf452 ran `.ci/run` with an empty HOME
(`env -i PATH=$PATH HOME=/tmp/ci-empty-home CI=true bash .ci/run`) and passed
in 1,336 s (22 min 16 s). The machine was not quiet: five place-and-route
runs, a per-unit synthesis and two sixteen-node simulations ran beside it, a
load of 20 to 26 on 15 processors.

| Step | Finished after | Note |
|---|---|---|
| synthesis of the whole engine | 11.8 min | packs to 60,395 TRELLIS_COMB |
| `16-mixed` model build | 15.8 min | Verilator 801 s: conversion 231 s, C++ 557 s at `-j 12` |
| eleven short parts, side by side | 21.6 min | 0.36 to 0.37 us/s drifting, 0.51 us/s in phase, 307 passed, 0 failed |
| bit-cable part | 22.3 min | 75.7 us at 0.20 us/s, 8 passed, 0 failed |
| planted faults | before the parts | 5 caught, 0 missed, 16 gone, not building or equivalent |

The model build and the bit-cable part make up the critical path. The
twenty-minute aim has not been measured on a quiet machine.

The same check on 46ffb16 passed in 1,782 s (29 min 42 s), with the five
place-and-route runs, a coverage run of the eleven short parts and four
sixteen-node tests on the machine at the same time. It packed to 60,354
TRELLIS_COMB and its short parts gave 307 passed, 0 failed, and the bit-cable
part 8 passed, 0 failed.

### With host stalls and bit errors

The model of 921db7e then ran the 1 MiB sum with the CI parts' host stalls and
bit errors, the arguments that `make test_rate_1mib_stress` now passes (seed 1;
the target itself was added after 921db7e, so the binary was run directly with
`+test=rate +bytes=1048576 +timeout_us=4000 +stall_percent=10
+error_interval_ns=20000` and the grid arguments):

    [2271250000] PASS collective 1 (fp32 sum, 1048576 bytes, mask 0000000f, auto, seg 1024): 16 of 16 nodes complete with OK and the reference result
    [2271250000] PASS rate: bus bandwidth 7.031 Gb/s against 6.75 Gb/s
    system_tb: 2271.2 us simulated in 4203.8 s of wall clock, 0.54 us/s
    8 passed, 0 failed

The bus bandwidth is that of the clean runs to within 0.001 Gb/s. How much
time the stalls and the replays took from the margin was not measured.

### On a quiet machine

With every other run stopped (load about 2 before the start), `.ci/run` on a
clean clone of 2b50996 passed in 1,245 s (20 min 45 s). Synthesis ended after
12.0 minutes, the `16-mixed` model after 15.0 (Verilator 747 s: conversion
227 s, C++ 507 s), the eleven short parts ran at 0.47 to 0.48 us/s drifting
and ended 5.7 minutes later, and the bit-cable part (75.7 us at 0.22 us/s,
344 s) ended the run. The model build and the bit-cable part are the critical
path, and the run is 45 s over the twenty-minute aim.

## 0d777da

`make test_rate_1mib` (seed 1) on 0d777da, in a clean clone on the 16-word
model, with six place-and-route seeds and further sixteen-node tests on the
same machine: 2,262.2 us simulated in 3,743 s (0.60 us/s), 8 passed, 0 failed.

    PASS rate: bus bandwidth 7.029 Gb/s against 6.75 Gb/s

That is 921db7e's figure less 0.003 Gb/s, so this round's mends (voided
reads, lost-read tags, the record slot) cost the rate nothing measurable.
`make test_rate_1mib_stress` (seed 1, 10% host stalls and a bit error every
20 us on a cable) on the same build gave 7.030 Gb/s, 8 passed, 0 failed
(2,263.9 us simulated in 3,929 s).

`.ci/run` on a clean clone of 0d777da passed in 1,157 s (19 min 17 s) on a
machine also running synthesis, six place-and-route seeds and the planted-fault
runs.
The same check on a clean clone of b91b786, which adds only tests, documents
and thirteen planted faults, passed in 1,787 s (29 min 47 s) while six
place-and-route seeds and four sixteen-node runs shared the machine.

`.ci/run` with an empty HOME on a clean clone of f27842d, which has the RTL
and tests of b91b786, passed in 865 s (14 min 25 s, 09:49:45 to 10:04:10 UTC
on 2026-12-22) on a newly booted machine of 15 cores with nothing else
running, its package installs included.

## de5fa58

`make test_rate_1mib` (seed 1) on de5fa58, in a clean clone on the 16-word
model, beside five place-and-route seeds and two further sixteen-node runs:
2,262.2 us simulated in 3,306 s (0.68 us/s), 8 passed, 0 failed.

    PASS rate: bus bandwidth 7.029 Gb/s against 6.75 Gb/s

The host port's request ready no longer waits for the client's valid, which
cost the rate nothing measurable. The stress run was not repeated.

`.ci/run` with an empty HOME on a clean clone of 138677d passed in 1,510 s
(25 min 10 s) while four place-and-route seeds and two sixteen-node runs
shared the machine. Its planted faults gave 11 caught, 0 missed and 23 gone,
not building or equivalent.

`.ci/run` with an empty HOME on a clean clone of 50784f7 (the tests and
documents of this round on de5fa58) passed in 1,200 s (20 min 0 s) with no
other job on the machine, 335 s more than f27842d. The sixteen-node
testbench now runs a stuck-lane process on every cable's transmit clock,
which may account for part of it, but its cost was not measured.

## 3899c9e

`make test_rate_1mib` on a clean clone of 3899c9e (16-word model, seed 1,
default drifting clocks, beside five place-and-route seeds and sixteen-node
runs): 8 passed, 0 failed, 1,048,576 bytes in 2,238.196 us, algorithm
bandwidth 3.748 Gb/s and bus bandwidth 7.027 Gb/s against 6.75, every result
word checked (2,264.4 us simulated in 3,342 s, 0.68 us/s). The ring VC skid
buffer in each MAC and the sequencer's extra cycle cost no rate (7.029 on
de5fa58). 30fbeef, which changes only the resync path of the count exchange,
gave the same elapsed time and 7.027 Gb/s, 8 passed, 0 failed, in the same
kind of clean clone (2,264.4 us simulated in 3,442 s).

## f56e183

f56e183 counts a frame with a good CRC for loss detection and changes the
control unit's count handling, abort matching and record delivery.
`make test_rate_1mib` on a clean clone (16-word model, seed 1, beside the
release place-and-route seeds) gave the same elapsed time and 7.027 Gb/s,
8 passed, 0 failed (2,264.4 us simulated in 3,813 s).
