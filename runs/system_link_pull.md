# Link pull on sixteen nodes

`make test_link_pull` runs two 128 KB fp32 sums, one on rings 0 and 1 and one
on rings 2 and 3, pulls the cable of link 0 between nodes 0 and 1 100 us into
them, and restores it 50 us later. Rings 0 and 1 use that edge, so their parts
must end with a status at every node within 20 us of the pull, and the
collective on rings 2 and 3 must finish with correct results. After the
restore the rings must come up again and a 16 KB collective on all four rings
must pass. Then an 8 KB recursive-doubling collective runs, which uses all 32
edges, and the cable of link 2 at node 5 is pulled during it. The run used the
real top level of `057e43b`, seed 1, the default clocks, no stalls and no bit
errors.

    [129060000] PASS link pull: node 0 reports link 0 down 0.85 us after the pull
    [129060000] PASS link pull: node 1 reports link 0 down 0.80 us after the pull
    [140760000] PASS link pull, rings 0 and 1: 32 of 32 parts end with a status
    [140760000] PASS link pull, rings 0 and 1: last record 12.46 us after the pull against 20 us
    [633110000] PASS collective 2 (fp32 sum, 131072 bytes, mask 0000000c, rings, seg 1024): 16 of 16 nodes complete with OK and the reference result
    [633110000] PASS link pull: both ends report link 0 up again, 5.0 and 5.0 us after the restore
    [638710000] PASS link pull: rings up at every node after the cable is restored
    [737210000] PASS collective 3 (fp32 sum, 16384 bytes, mask 0000000f, rings, seg 1024): 16 of 16 nodes complete with OK and the reference result
    [751910000] PASS link pull, recursive doubling: 16 of 16 parts end with a status
    [751910000] PASS link pull, recursive doubling: last record 9.62 us after the pull against 20 us
    [784110000] PASS link pull: rings up at every node after the second cable is restored
    system_tb: 784.1 us simulated in 4959.6 s of wall clock, 0.16 us/s
    13 passed, 0 failed

| Measure | Result | Limit |
|---|---|---|
| Link record of the loss at both ends, from the pull | 0.80 and 0.85 us | 2 us for detection |
| Last record of the ring parts at any node, from the pull | 12.46 us | 20 us |
| Last record of the recursive-doubling part, from its pull | 9.62 us | 20 us |
| Link up again at both ends, from the restore | 5.0 us | none |

The link records include the host port's path to the pins, so detection itself
is a little faster than the first row shows. The loss budget of the
specification is 13.79 us, and the ring abort took 12.46 us.

## Not covered

One seed, no host stalls or bit errors during the pull, one edge of each kind.

## Rerun on 11131f6, 2026-12-21

`make test_link_pull` on the restructured RTL (seed 1, machine shared):

    [129610000] PASS link pull: node 0 reports link 0 down 1.00 us after the pull
    [129610000] PASS link pull: node 1 reports link 0 down 0.84 us after the pull
    [141210000] PASS link pull, rings 0 and 1: last record 12.56 us after the pull against 20 us
    [633810000] PASS link pull: both ends report link 0 up again, 5.7 and 5.1 us after the restore
    [639460000] PASS link pull: rings up at every node after the cable is restored

    [753260000] PASS link pull, recursive doubling: last record 9.80 us after the pull against 20 us
    system_tb: 785.8 us simulated in 5273.1 s of wall clock, 0.15 us/s
    13 passed, 0 failed

## Two seeds on c92dbc9 and 921db7e, 2026-12-21

`make test_link_pull` with seeds 1 and 2 on the 500 ps clock grid, side by
side with other runs. On c92dbc9 seed 1 passed (17 passed, 0 failed), but seed
2 failed:

    [230030000] FAIL link pull, rings 0 and 1: node 0 gave no record
    [230030000] FAIL link pull, rings 0 and 1: node 1 gave no record
    [230030000] FAIL link pull, rings 0 and 1: 28 of 32 parts end with a status
    16 passed, 3 failed

Nodes 0 and 1 are the two ends of the pulled cable. A ring frame whose first
beat waited in the transmit skid buffer when the link went down was not
dropped, so the slice never left its stop state (design review row 36). With
the transmit path fixed, 921db7e passes both seeds:

| Figure | Seed 1 | Seed 2 | Bound |
|---|---|---|---|
| Link down reported at both ends, from the pull | 1.00, 0.96 us | 0.97, 0.97 us | 2 us of detection |
| Last record of the ring parts, from the pull | 12.74 us | 12.74 us | 20 us |
| Last record of the recursive-doubling part, from its pull | 8.66 us | 8.59 us | 20 us |
| Link up again at both ends, from the restore | 5.7, 5.8 us | 5.0, 5.5 us | none |
| Result | 17 passed, 0 failed | 17 passed, 0 failed | |
| Simulated, wall, rate | 786.7 us, 1,603 s, 0.49 us/s | 786.3 us, 1,594 s, 0.49 us/s | |

The run at 11131f6 took 5,273 s at 0.15 us/s, so the clock grid makes this run
3.3 times faster. No stalls or bit errors run during the pull.

## 0d777da

0d777da carries this round's link and control mends: a failed frame no longer
raises word errors that take the link down, an end leaving Up stops its
forwarded clock, edge updates and abort events no longer wait behind the
neighbours' table frames, and an update is never sent back on its own link.
`make test_link_pull` ran in a clean clone on the 16-word model, seeds 1 and 2
side by side, on a machine that was also placing and routing six seeds:

| Figure | Seed 1 | Seed 2 | Bound |
|---|---|---|---|
| Link down reported at both ends, from the pull | 0.97, 0.94 us | 0.91, 0.96 us | 2 us of detection |
| Last record of the ring parts, from the pull | 3.80 us | 3.79 us | 20 us |
| Last record of the recursive-doubling part, from its pull | 3.20 us | 3.15 us | 20 us |
| Link up again at both ends, from the restore | 5.7, 5.0 us | 4.9, 5.6 us | none |
| Result | 17 passed, 0 failed | 17 passed, 0 failed | |
| Simulated, wall, rate | 773.4 us, 1,125 s, 0.69 us/s | 773.2 us, 1,113 s, 0.69 us/s | |

The last record moved from 12.74 us to 3.80 us. On 921db7e the abort events
flooded behind the neighbours' table frames at every hop, and now they pass
them. `make test_link_pull_rd` on the same build gave 19 passed, 0 failed,
with the loss reported 0.94 and 0.97 us after the pull and the last record
3.21 us after it.

On de5fa58 (clean clone, 16-word model, seed 1, 773.0 us simulated in
1,095 s) `make test_link_pull` gave 17 passed, 0 failed: link 0 reported down
0.97 and 0.91 us after the pull, the last record of rings 0 and 1 3.80 us
after it, the link up again 5.7 and 5.8 us after the restore, and the last
recursive-doubling record 3.04 us after the second pull. Seed 2 was not run.

On 3899c9e (clean clone, 16-word model, seed 1, 772.8 us simulated in
1,091 s at 0.71 us/s, beside five place-and-route seeds) `make test_link_pull`
gave 17 passed, 0 failed: link 0 reported down 0.87 and 0.97 us after the
pull, the last record of rings 0 and 1 5.05 us after it (3.80 on de5fa58),
the link up again 5.1 and 5.2 us after the restore, and the last
recursive-doubling record 3.12 us after the second pull. The last ring record
is 1.25 us later than on de5fa58, still within the 20 us bound. 3899c9e adds
a skid buffer to each MAC's ring VC and a cycle to each marks operation; the
cause of the later record was not traced. 30fbeef gave the same figures and
17 passed, 0 failed (772.8 us simulated in 1,129 s).

f56e183, whose link receivers count a frame with a good CRC as a control
word, gave the same figures (link 0 reported down 0.87 and 0.97 us after the
pull, last ring record 5.05 us, link up again 5.1 and 5.2 us after the
restore, last recursive-doubling record 3.12 us) and 17 passed, 0 failed in a
clean clone (772.8 us simulated in 1,302 s).
