# Whole design, place and route on grade 8

The whole engine was synthesized with `flow/full/synth.sh` (Yosys 0.69,
`synth_ecp5`, 14 min 26 s) and placed and routed with nextpnr-ecp5 0.11.1 on
LFE5U-85F CABGA554, speed grade 8, on 2026-12-20. This was an exploratory run of
unfinished RTL, so both seeds ran with `--timing-allow-fail`:

    flow/full/pnr.sh 8 1 --timing-allow-fail
    flow/full/pnr.sh 8 2 --timing-allow-fail

Both were started at 15:45, side by side. The netlist was read from the working
tree at about 15:27, when HEAD was `ae4d021`. The file list, the top level, the ring
slices and banks, the RD engine, the control unit, the host port and the link MAC
were uncommitted work in progress at that time, so no commit reproduces this
netlist. The MAC and the host port were committed later (`3db22f0`, `63f4556`), but
they may have changed before that. The runs used the first `pnr.sh`, which is the
present nextpnr command without `--write`.

## Outcome

Neither seed routed. Loading, packing and placement took 42 minutes for seed 1
and 35 for seed 2 (simulated annealing alone 1,360 s and 1,297 s). router1 then
started on about 345,000 arcs and did not converge. Both runs were ended by a
SIGTERM from outside the flow at 17:48, after 123 min 38 s, still routing. The last
lines of the router were

    seed 1:  122000 |  18410  103589 |  465  535 |  279521 |  575.33  4799.65
    seed 2:  403000 |  71492  327376 |  349  613 |  137810 |    5.24  5303.02

Seed 1 had made no progress for its last hour, with 1,000 iterations taking close
to ten minutes. Seed 2 was still gaining, but slowly. We therefore have no routed
Fmax, no routed crossing delay, no hold result and no bitstream.
`scripts/flow_report.py` on either run folder stops with "check cannot run",
because nextpnr writes its report only after routing.

To see whether a different router gets through, we placed seed 1 again on the same
netlist with `--no-route --write placed.json` (identical placement, checksum
`0xb541ab16` in both logs) and routed that with router2:

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed 1 --json placed.json \
      --lpf constraints/euporie_ar.lpf --no-pack --no-place --router router2 --threads 1 ...

nextpnr takes the router and the thread count from the settings stored in the
placed netlist rather than from the command line, so we edited them there first.
router2 brought the overused wires down from 103,415 to 8,784 in 14 iterations and
then lost ground. We stopped it after iteration 25, 40 minutes in, with 17,649
wires overused and the count still rising.

## Utilisation

The packer's figures, the same for both seeds:

| Resource | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB (LUT4, carry and RAM halves) | 79,583 | 83,640 | 95.1% |
| TRELLIS_FF | 38,045 | 83,640 | 45.5% |
| TRELLIS_RAMW | 1,199 | 10,455 | 11.5% |
| DP16KD | 117 | 208 | 56.2% |
| TRELLIS_IO | 118 | 365 | 32.3% |
| EHXPLLL | 3 | 4 | 75% |
| CLKDIVF | 4 | 4 | 100% |
| ECLKSYNCB | 6 | 10 | 60% |

By top-level unit, from the synthesized netlist, against the specification's
estimates. LUTs are counted as nextpnr counts them (one per LUT4, two per CCU2C and
six per TRELLIS_DPR16X4), which adds up to its 75,257 "Total LUT4s" before packing.

| Unit | Estimated LUTs | LUTs | Ratio | FFs | EBR, estimated / used |
|---|---|---|---|---|---|
| Link ports, PHY and MAC (4) | 13,600 | 19,708 | 1.45 | 12,271 | 40 / 40 |
| Ring slices, step engine and bank (4) | 13,200 | 20,062 | 1.52 | 7,436 | 64 / 64 |
| Reduce lanes (4) | 18,000 | 15,339 | 0.85 | 9,612 | 0 / 0 |
| Host port and DMA | 4,000 | 6,623 | 1.66 | 4,163 | 8 / 8 |
| Recursive-doubling engine | 2,500 | 4,554 | 1.82 | 1,127 | 8 / 4 |
| Control and link management | 2,000 | 8,783 | 4.39 | 3,279 | 4 / 1 |
| Top level, clocks and resets | | 188 | | 157 | |
| Total | 53,300 | 75,257 | 1.41 | 38,045 | 124 / 117 |

## Clocks after placement

These are nextpnr's estimates before routing, from the placer's timing report,
against the targets of `flow/full/clock_targets.tsv`. nextpnr calls `clk_rx[d]`
`g_link[d].clk_rx`. The edge clocks and `clk_host_90` have no register-to-register
paths.

| Clock | Target (MHz) | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|---|
| `clk_core` | 75 | 43.61 | 48.37 |
| `clk_host` | 100 | 80.85 | 89.60 |
| `clk_tx_l` | 125 | 127.10 | 114.29 |
| `clk_tx_r` | 125 | 130.17 | 136.80 |
| `clk_rx[0]` | 125 | 122.20 | 112.80 |
| `clk_rx[1]` | 125 | 139.28 | 122.03 |
| `clk_rx[2]` | 125 | 117.74 | 123.49 |
| `clk_rx[3]` | 125 | 107.54 | 102.92 |
| `clk_aon` | 25 | 72.29 | 84.93 |

The worst slack after placement was -9.6 ns on seed 1 and -7.3 ns on seed 2, and
the seed-1 histogram puts at least 2,300 endpoints below 0.2 ns. nextpnr prints its
critical paths only after routing, so we cannot yet say which units the slow
`clk_core` paths are in.

## Crossings after placement

nextpnr listed 41 clock pairs with paths between them, one worst path each. Against
`flow/full/crossing_bounds.tsv`, which takes the tightest rule of the crossings on
each pair, these were over their bound on at least one seed:

| From | To | Seed 1 (ns) | Seed 2 (ns) | Bound (ns) |
|---|---|---|---|---|
| `clk_core` | `clk_tx_l` | 9.62 | 10.24 | 8.00 |
| `clk_core` | `clk_rx[0]` | 8.19 | 8.19 | 8.00 |
| `clk_core` | `clk_rx[1]` | 9.56 | 7.76 | 8.00 |

All three run from the core into the left-side links. The bound of 8.00 ns is
that of a synchronizer into the destination, while the Gray pointers on the same
pairs may take 13.33 ns, so these may be pointer paths and legal. nextpnr reports
only the worst path of a pair, and its placement estimate names no cells, so we
cannot tell yet.

Two pairs had no row, `clk_host` to the pins (2.94 ns at most) and `clk_host` to
`clk_aon` (2.50 ns). The first is `hp_rx_pause`, the only output that leaves a
fabric flop, and the *Timing budget* sets no setup or hold for it at the pin. The
second is the host reset state synchronized into `clk_aon` (`host_in_reset_aon` in
the top level), which the specification's crossing list lacks. Both now have a
row, bounded by one source period and one destination period.

## Placement

![Seed 1 placement by top-level unit](full_pnr_g8.png)

`runs/full_pnr_g8.png` shows the seed-1 placement from the `--no-route` netlist,
each slice coloured by the unit of most of its cells (`scripts/flow_png.py`). The
link PHYs sit against their banks on the left and right and the host port under
the top banks, while the MACs, lanes, ring slices and control fill the rest. No
region is left free. The dark horizontal rows are the EBR and DSP rows.

## Cause and next steps

The design is too large for the part. At 95% of the LUT sites the router cannot
find room, and timing is out of reach before routing too, with `clk_core` at 44 to
48 MHz against 75. The netlist is 41% over the specification's total of 53,300
LUTs. The overrun is in the ring slices (6,862 over), the control unit (6,783 over,
4.4 times its estimate), the link ports (6,108), the host port (2,623) and the RD
engine (2,054), while the lanes are 2,661 under. The link-port reduction of
`9789daf` brought the packed netlist to 91% (see `runs/full_synth.md`), which is
still far from the specification's total of 64% of the part. The units must come
down toward it before another full run is worth its two hours. The next run is then
`make pnr GRADE=8 SEED="1 2" -j2`, which now also writes the routed netlist, the
summary and the placement picture of each seed.

## Not checked

- Routed Fmax, routed crossing delays and hold, because no seed routed. After
  routing, nextpnr 0.11.1 checks hold within each clock and between clocks with a
  common driver (it prints `Info: N Hold/min time violations` and the worst paths),
  but not between unrelated clocks, at the pins or at a fast corner.
- Crossing X30, the SCLK to ECLK hand-off in each `ODDRX2F`, which nextpnr does
  not time. Its check needs the routed clock arrivals at the cells.
- The host port's I/O budget, which nextpnr does not see.
- The bitstream, which cannot be packed without a routed design.

## Second netlist, 9789daf: grade 8 routes and meets every clock

The link-port reduction brought the netlist to 76,833 TRELLIS_COMB (91.9%).
It was synthesized from a clean export of commit `9789daf` and placed and routed
with the same command on seeds 1 and 2, side by side, again with
`--timing-allow-fail` because the RTL was new:

    BUILD=<export>/build flow/full/pnr.sh 8 2 --timing-allow-fail

Seed 2 routed in 91 minutes (router1 3,517 s) and meets every clock, and
`scripts/flow_report.py` passes on it. Seed 1 was still routing when this record
was written, with about 168,000 arcs overused after an hour, and has no result.

| Clock | Target (MHz) | Seed 2 routed (MHz) |
|---|---|---|
| `clk_core` | 75 | 75.23 |
| `clk_host` | 100 | 120.67 |
| `clk_tx_l` | 125 | 156.15 |
| `clk_tx_r` | 125 | 172.29 |
| `clk_rx` links 0 to 3 | 125 | 143.74, 172.80, 158.33, 166.64 |
| `clk_aon` | 25 | 99.73 |

`clk_core` passes by 0.3%. Its worst path runs 13.29 ns from the host packet
layer's host-seen synchronizer output to link 0's egress fetch, with 11.43 ns of
routing over eight logic levels, so the fill rather than the logic sets it. Every
reported crossing is within its bound (the largest, `clk_core` to `clk_tx_l`, is
6.41 ns against 8.00 ns), and nextpnr reports no hold violation within a clock or
between related clocks. Hold between unrelated clocks, the pins and a fast corner
are not checked by nextpnr. The edge clocks and `clk_host_90` have no
register-to-register paths, so the `ODDRX2F` hand-off (X30) is not timed here.

The placement picture `full_pnr_g8.png` is of this run, coloured by unit. Grade 7
has not been run. A release needs the committed seed and one of three others
without `--timing-allow-fail` (`make release-pnr`), and one seed of four is not
that.

## Third netlist, 057e43b: release run on grade 8, not routed

`make -j5 release-pnr` ran from a clean tree at commit `057e43b` (the host port
with its separate recursive-doubling read queue). Synthesis finished at 00:48
and the four seeds were placed and routed side by side on grade 8 without
`--timing-allow-fail`. The netlist packs to 78,285 TRELLIS_COMB (93.6%), 38,855
flip-flops, 1,101 TRELLIS_RAMW and 127 DP16KD, 1,452 TRELLIS_COMB more than
`9789daf`.

Placement took about 28 minutes a seed (simulated annealing 937 s on seed 1).
nextpnr's estimates after placement:

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 75 | 56.44 | 48.92 | 51.07 | 43.75 |
| `clk_host` | 100 | 111.97 | 118.08 | 113.82 | 101.57 |
| `clk_tx_l` | 125 | 145.43 | 164.74 | 141.60 | 139.16 |
| `clk_tx_r` | 125 | 127.10 | 137.97 | 142.86 | 126.10 |
| `clk_rx` link 0 | 125 | 128.11 | 119.40 | 143.91 | 119.40 |
| `clk_rx` link 1 | 125 | 116.12 | 173.94 | 133.21 | 112.73 |
| `clk_rx` link 2 | 125 | 115.97 | 145.45 | 135.45 | 163.27 |
| `clk_rx` link 3 | 125 | 135.45 | 155.06 | 150.88 | 156.62 |
| `clk_aon` | 25 | 75.76 | 64.07 | 78.02 | 74.42 |

router1 then ran for 103 to 112 minutes on each seed. None converged, and all
four were stopped at 03:07 so that the record could land:

    seed 1:  942000 |  271709  656536 |  410  590 |    9611 |  10.19  6619.49
    seed 2:  303000 |   65493  236658 |  568  432 |  198903 | 424.30  6281.08
    seed 3:  180000 |   41099  138900 |  545  455 |  278947 | 966.66  6300.96
    seed 4:  261000 |   48722  212052 |  371  629 |  217391 | 208.40  6718.93

Seed 1 came down from 339,771 arcs to about 9,600 and then stood still for its
last ten minutes. Seeds 2 to 4 stalled with 199,000 to 279,000 arcs left and
batches of 1,000 iterations taking up to 16 minutes, the pattern of the first
netlist at 95%. `make release-pnr` then reported every seed as failed, because
no `report.json` was written:

    == grade 8 seed 1: fail
    result     FAIL, check cannot run: build/full/g8_s1/report.json not found
    release-pnr: the committed seed 1 fails
    release-pnr: none of seeds 2 3 4 passes

So the grade-8 result of this document is still the one of `9789daf` (seed 2
routed at 91.9%), and the present RTL has no routed design, no bitstream and no
grade-7 run. At 91.9% one seed of two routed, at 93.6% none of four, and most
of the 1.7 points between them is the host port's read queue. Closing the
device needs less logic, and the
control unit's changes in runs/ctrl_area.md (about 960 TRELLIS_COMB) are the
nearest step. router2 on the placed netlist was not tried on this netlist.

## Release run of 11131f6, grade 8, and a first grade-7 run

After this round's area work (specification, units) the netlist of 11131f6
packs to 68,112 TRELLIS_COMB of 83,640 (81.4%), 41,972 flip-flops and 169
DP16KD, against 78,285 (93.6%) at 057e43b. Synthesis now runs with
`-nowidelut` and maps four-input multiplexers to PFUMX. Every clock is
constrained 100 ppm fast. The release target ran the committed seed and
three others on grade 8 from a clean tree, with no allow-fail option, and two
grade-7 seeds ran beside them on the same netlist with `--timing-allow-fail`,
so that they report whatever they reach:

    make -j5 release-pnr
    BUILD=build flow/full/pnr.sh 7 1 --timing-allow-fail   (and seed 2)

Placement took 13 to 16 minutes on grade 8 and 23 to 30 on grade 7, with the
machine shared with simulation runs. nextpnr's estimates after placement:

| Clock | Target (MHz) | g8 s1 | g8 s2 | g8 s3 | g8 s4 | g7 s1 | g7 s2 |
|---|---|---|---|---|---|---|---|
| `clk_core` | 75.0075 | 42.17 | 47.10 | 47.24 | 46.70 | 41.31 | 36.97 |
| `clk_host` | 100.01 | 100.63 | 110.34 | 86.81 | 111.94 | 95.58 | 103.44 |
| `clk_tx_l` | 125.0125 | 121.36 | 116.12 | 128.11 | 130.17 | 120.98 | 144.76 |
| `clk_tx_r` | 125.0125 | 149.48 | 142.86 | 115.29 | 142.86 | 122.03 | 138.87 |
| `clk_rx` link 0 | 125.0125 | 115.14 | 136.80 | 136.80 | 147.86 | 123.26 | 97.63 |
| `clk_rx` link 1 | 125.0125 | 122.12 | 123.21 | 153.82 | 106.76 | 123.09 | 118.09 |
| `clk_rx` link 2 | 125.0125 | 132.54 | 152.30 | 115.29 | 161.89 | 90.71 | 121.29 |
| `clk_rx` link 3 | 125.0125 | 143.91 | 145.43 | 128.95 | 155.16 | 102.61 | 138.95 |
| `clk_aon` | 25.0025 | 77.21 | 73.01 | 73.35 | 73.08 | 68.90 | 62.59 |

The placer's estimates for `clk_core` are about as far below target as those of
9789daf (44 to 48 MHz), which routed to 75.23 MHz.

Seed 2 routed after 57 minutes of router1 (68 minutes of routing in all, with
the machine shared), and every clock but `clk_core` meets its target. The
release check fails on it:

    result     FAIL
      clock clk_core at 62.07 MHz, target 75.0075 MHz
    clk_aon 99.58, clk_host 133.90, clk_tx_l 157.28, clk_tx_r 150.94,
    clk_rx 160.36, 159.11, 164.74, 182.35 MHz, all pass
    hold: checked by nextpnr within each clock and between related clocks, no violation

Every crossing is within its bound in routed delays (the largest, `clk_core`
to the link 0 receive clock, is 6.70 ns against 8.00 ns). The worst
`clk_core` path is 16.11 ns over 16 logic levels, 12.87 ns of it routing:

    clk-to-q  0.40  0.40 Source g_link[0].u_mac.core_enable_TRELLIS_FF_Q.Q
     routing  2.13  2.53 Net link_up[0] (4,65) -> (19,85)
     ...      three LUTs of the MAC ingress form tx_ready
     routing  2.72  6.76 Net lring_tx_ready[0] (19,85) -> (77,78)
     ...      ring 0's transmitter takes the beat, its reader asks the bank,
              the bank arbiter grants, and the result writer's carry chain
              ends at a flip-flop 14.95 ns in

So the path starts at link 0's MAC, whose `tx_ready` is combinational from its
link-up level and credits, crosses the ring-to-link crossbar at the other end
of the die, and runs through ring 0's transmitter, bank arbiter and result
writer. None of the units shows it out of context, because each has its ports
registered there. The restructuring it needs is a register on VC 0's ready at
the crossbar (a two-entry skid buffer per ring, so the ring still sends a beat
a cycle) or a `tx_ready` that the ingress decides a cycle ahead; it is not
made in this commit.

Seed 1 routed 9 minutes later with the same failure on the same kind of path,
`clk_core` at 57.51 MHz and every other clock met (clk_aon 94.11, clk_host
132.56, clk_tx_l 164.80, clk_tx_r 169.75, clk_rx 165.67, 168.44, 145.94 and
166.17 MHz), hold and crossings met:

    clk_core: 17.39 ns, 14 logic levels, 2.88 ns logic, 14.51 ns routing, g_link[0].u_mac -> g_ring[2].u_slice
      from g_link[0].u_mac.u_ingress.tx_ready_LUT4_Z_B_TRELLIS_FF_Q_DI_TRELLIS_FF_DI_Q_TRELLIS_FF_Q
      to   g_ring[2].u_slice.u_tx.head_double_..._TRELLIS_FF_Q

Seed 3 routed at 09:35 UTC with `clk_core` at 62.91 MHz on the same kind of
path (15.89 ns, 15 levels, 12.83 ns routing, from link 3's MAC ingress
`tx_ready` into ring 0's slice), every other clock met (clk_aon 114.13,
clk_host 126.04, clk_tx_l 135.81, clk_tx_r 147.41, clk_rx 167.22, 166.06,
158.86 and 164.12 MHz) and no hold violation. Seed 4 and grade 7 seed 2, still
above 140,000 arcs after 80 minutes of routing, were stopped at 09:16 UTC to
free the machine. Grade 7 seed 1 (about 17,000 arcs left) was still routing
when this record was written and stops with the session. Neither grade-7 seed
has a result. `make release-pnr` therefore does not pass
on 11131f6, there is no bitstream, and the grade-7 run gives only the
placement estimates above, which put `clk_core` at 37 to 41 MHz and every
other clock but `clk_aon` below target.

| Run | Netlist | Fill | Routed | clk_core (MHz) |
|---|---|---|---|---|
| 9789daf, seed 2 | widelut | 91.9% | yes, allow-fail | 75.23 |
| 057e43b, seeds 1 to 4 | widelut | 93.6% | no | |
| 11131f6, grade 8 seed 1 | -nowidelut, PFUMX | 81.4% | yes | 57.51 |
| 11131f6, grade 8 seed 2 | -nowidelut, PFUMX | 81.4% | yes | 62.07 |
| 11131f6, grade 8 seed 3 | -nowidelut, PFUMX | 81.4% | yes | 62.91 |

The picture that this section first showed is replaced by the one of the next
section.

## Release run of fb930a7, grade 8, and grade 7

fb930a7 adds a skid buffer on each ring's transmit path, which takes the MAC's
combinational `tx_ready` off the worst path of 11131f6, and the control
unit's second area round. The netlist packs to 66,516 TRELLIS_COMB of 83,640
(79.5%), 42,384 flip-flops and 173 DP16KD. The release target ran from a clean
clone, with two grade-7 seeds beside it on the same netlist with
`--timing-allow-fail`, on a machine shared with sixteen-node simulations and
out-of-context runs (load 13 to 24 on 15 processors):

    make -j4 release-pnr
    BUILD=build flow/full/pnr.sh 7 1 --timing-allow-fail   (and seed 2)

The placer's `clk_core` estimates were 48.39, 51.82, 46.72 and 46.99 MHz on
grade 8 seeds 1 to 4 and 44.46 and 45.35 MHz on grade 7 (11131f6: 42.17 to
47.24 and 36.97 to 41.31). Grade 8 seed 2 finished after 3 h 5 min, placement
included, and meets
every clock but `clk_core`:

    result     FAIL
      clock clk_core at 65.55 MHz, target 75.0075 MHz
    clk_aon 89.07, clk_host 130.12, clk_tx_l 165.86, clk_tx_r 149.75,
    clk_rx 157.08, 153.44, 169.43, 171.59 MHz, all pass
    hold: checked by nextpnr within each clock and between related clocks, no violation

Every crossing is within its bound in routed delays (the largest, `clk_core`
to the link 0 receive clock, 6.61 ns against 8.00 ns). `clk_core` went from
62.07 to 65.55 MHz on this seed, and the MAC's `tx_ready` is no longer on the
worst path. The new worst path is 15.26 ns over 15 logic levels, 12.22 ns of
it routing:

    clk-to-q  0.40  u_rd ... (a flop of the recursive-doubling engine)
     routing  ...   the host DMA's read-queue pop (u_host.u_dma.g_read[*].u_out.do_pop)
     routing  1.30  ring 2's fetch takes the beat (g_ring[2].u_slice.u_fetch.rd_data_ready)
     routing  1.92  Net progress[2] into the control unit
     ...      the watchdog's active bit and the abort decision of the dispatcher,
              ending at u_control.u_core.u_dispatch.raise_status

So a part's progress pulse, which is combinational from its DMA handshake, ran
across the die into the watchdog logic in the same cycle. 2681178 registers it
at the control unit.

Grade 8 seeds 1, 3 and 4 had not routed after 3 h 15 min (26,502, 74,915 and
72,831 arcs left). The two grade-7 seeds were stopped after about 3 h with the
router no longer gaining (about 52,700 and 108,100 arcs left), to free the
machine for the next netlist, so grade 7 again has only the placer's
estimates:

| Clock | Target (MHz) | g7 s1 estimate | g8 s2 routed |
|---|---|---|---|
| `clk_core` | 75.0075 | 44.46 | 65.55 |
| `clk_host` | 100.01 | 85.22 | 130.12 |
| `clk_tx_l` | 125.0125 | 119.95 | 165.86 |
| `clk_tx_r` | 125.0125 | 109.67 | 149.75 |
| `clk_rx` links 0 to 3 | 125.0125 | 79.90, 83.21, 106.36, 140.47 | 157.08, 153.44, 169.43, 171.59 |
| `clk_aon` | 25.0025 | 60.86 | 89.07 |

`make release-pnr` therefore does not pass on fb930a7 and there is no
bitstream. `make test-gate` on this netlist gave 9 passed, 0 failed.

| Run | Fill | Routed | clk_core (MHz) |
|---|---|---|---|
| 11131f6, grade 8 seeds 1 to 3 | 81.4% | yes | 57.51, 62.07, 62.91 |
| fb930a7, grade 8 seed 2 | 79.5% | yes | 65.55 |
| fb930a7, grade 8 seeds 1, 3, 4 | 79.5% | not within 3 h 15 min | |

The placement picture of this run was replaced by that of 0d777da below.

## Release run of 37cf452, placement

37cf452 adds the ring slices' block laps, the host port's leaner queues, the
first-frame rule and the registered progress pulses. The netlist packs to
60,395 TRELLIS_COMB of 83,640 (72.2%) and 173 DP16KD, within the plan's bar of
62,000. `make -j4 release-pnr` ran from a clean clone with grade 7 seed 1
beside it (`--timing-allow-fail`), on a machine shared with sixteen-node
simulations, a coverage run and CI. The placer's estimates, in MHz:

| Clock | Target | g8 s1 | g8 s2 | g8 s3 | g8 s4 | g7 s1 |
|---|---|---|---|---|---|---|
| `clk_core` | 75.0075 | 53.80 | 51.88 | 53.61 | 51.07 | 44.97 |
| `clk_host` | 100.01 | 117.58 | 126.92 | 136.80 | 102.24 | 101.02 |
| `clk_tx_l` | 125.0125 | 125.13 | 140.37 | 148.10 | 140.37 | 104.00 |
| `clk_tx_r` | 125.0125 | 146.76 | 145.43 | 150.88 | 144.13 | 104.78 |
| `clk_rx` link 0 | 125.0125 | 153.75 | 121.20 | 94.28 | 114.32 | 141.88 |
| `clk_rx` link 1 | 125.0125 | 131.04 | 145.43 | 103.34 | 131.04 | 113.20 |
| `clk_rx` link 2 | 125.0125 | 158.28 | 166.36 | 183.72 | 154.97 | 143.33 |
| `clk_rx` link 3 | 125.0125 | 132.31 | 163.32 | 135.65 | 146.95 | 106.62 |
| `clk_aon` | 25.0025 | 72.17 | 76.62 | 77.36 | 75.55 | 62.36 |

The `clk_core` estimates are 2 to 7 MHz above those of fb930a7, whose seed 2
routed at 1.26 times its estimate. At that ratio these seeds would route at
about 64 to 68 MHz, still short of 75.0075, so the release is not expected to
pass on this netlist. The runs were stopped after about 1 h 40 min of
routing, to leave the machine quiet for a CI measurement, with 98,334,
187,671, 218,550 and 207,571 arcs left on grade 8 seeds 1 to 4 and 38,848 on
grade 7 seed 1. No routed figure of 37cf452 exists.

## Grade 8 of f98ddd3, routed

f98ddd3 is the RTL of 37cf452 with the later control fixes (46ffb16,
2681178). Its netlist was synthesized in a clean clone (`make synth`, about
8 min) and placed and routed on grade 8, seeds 1 and 2 side by side, with
`make pnr GRADE=8 SEED="1 2" -j2 PNR_OPTIONS=--timing-allow-fail`, on a
machine running eight unit-level simulations at the same time. It packs to
60,354 TRELLIS_COMB and 173 DP16KD.

Seed 1 placed in about 35 min and routed 270,151 arcs in 2,774 s (router1).
Every clock but one meets its target:

| Clock | Target | Placer's estimate | Routed |
|---|---|---|---|
| `clk_core` | 75.0075 | 53.61 | 77.75 pass |
| `clk_host` | 100.01 | 123.05 | 135.59 pass |
| `clk_tx_l` | 125.0125 | 136.80 | 164.96 pass |
| `clk_tx_r` | 125.0125 | 117.81 | 155.64 pass |
| `clk_rx` link 0 | 125.0125 | 81.43 | 123.06 FAIL |
| `clk_rx` link 1 | 125.0125 | 93.14 | 128.78 pass |
| `clk_rx` link 2 | 125.0125 | 129.08 | 143.41 pass |
| `clk_rx` link 3 | 125.0125 | 156.74 | 162.21 pass |
| `clk_aon` | 25.0025 | 75.48 | 99.30 pass |

Hold within each clock and between related clocks passes, and so does every
crossing bound (`scripts/flow_report.py`, largest 5.84 ns against 8.00). The
placer's `clk_core` estimate was 1.45 times too low here, far more than the
1.26 of fb930a7, so the estimates of 37cf452 above said little. The failing
path of link 0's receive clock (8.13 ns, 0.94 ns of logic) runs from the MAC's
receive state through the write enable of the VC 0 receive buffer, whose logic
was placed beside its block RAM 42 columns away, and back to the buffer's slot
register. The worst `clk_core` path (12.86 ns, 10.85 ns routing) runs from the
control unit's record output through the host port's event queue to ring 3's
result writer. Seed 2 had 218,000 arcs left after 63 min of routing and was
stopped, because the RTL had moved on. No bitstream was made, and this RTL
is not the one of the release below.

## Release run of 0d777da, grade 8, and grade 7

0d777da holds every RTL mend of this round. In a clean clone, `make synth`
and then `make -j4 release-pnr` with `make pnr GRADE=7 SEED="1 2" -j2` beside
it, on a machine that was also running sixteen-node simulations and CI. The
first release make stopped at once on a race of the two makes over the
synthesis stamp (fixed in 121358f) and was started again on the same netlist.
It packs to 62,283 TRELLIS_COMB (74.5%) and 177 DP16KD. Placement took about
15 minutes a seed, routing 277,200 to 277,600 arcs far longer than for
f98ddd3. Routed, in MHz:

| Clock | Target | g8 s1 | g8 s3 | g7 s1 |
|---|---|---|---|---|
| `clk_core` | 75.0075 | 74.73 FAIL | 79.97 | 63.82 FAIL |
| `clk_host` | 100.01 | 115.94 | 113.90 | 109.57 |
| `clk_tx_l` | 125.0125 | 154.58 | 153.44 | 123.82 FAIL |
| `clk_tx_r` | 125.0125 | 160.75 | 154.61 | 149.54 |
| `clk_rx` link 0 | 125.0125 | 114.56 FAIL | 129.47 | 125.55 |
| `clk_rx` link 1 | 125.0125 | 172.56 | 142.82 | 105.91 FAIL |
| `clk_rx` link 2 | 125.0125 | 165.13 | 180.93 | 134.73 |
| `clk_rx` link 3 | 125.0125 | 163.00 | 155.84 | 140.98 |
| `clk_aon` | 25.0025 | 105.04 | 110.85 | 89.51 |
| Router1 time | | 7,800 s | 5,413 s | 7,206 s |

Hold within each clock and between related clocks and every crossing bound
pass on all three (largest 6.27 ns against 10.00, `clk_core` to `clk_host`
on seed 3). The placer's `clk_core` estimates were 55.06, 59.21, 57.52 and
56.41 on grade 8 seeds 1 to 4 and 44.88 and 51.62 on grade 7.

Grade 8 seed 3 meets every clock, hold and crossing (`release.status` pass),
and its configuration packs to a bitstream with `ecppack` (kept in the build
folder). The committed seed 1 misses `clk_core` by 0.28 MHz and link 0's
receive clock at 114.56 MHz, so `make release-pnr` does not pass. Seed 2 had
53,569 arcs left after 7,600 s of routing and seed 4 230,861 after 3,786 s with
no progress, and both were stopped; grade 7 seed 2 had 41,370 left after 8,196
s and was stopped. `make test-gate` on this netlist gave 9 passed, 0 failed.

The worst `clk_core` paths (12.50 ns on seed 3, 13.38 on seed 1, 15.67 on
grade 7) run from the control unit or a ring slice's result writer request
through the host port's queue handshake into the slice's write count, about
80% routing. Link 0's receive clock fails on seed 1 of both f98ddd3 and
0d777da: the frame-accept decision (sequence distance, CRC, slot room) drives
the write enable of a receive buffer whose block RAM sits 30 to 40 columns
away. A register between the accept decision and the buffer's write port, and
one between the ring slices' result requests and the host port, are the next
changes for closure; grade 7 needs more, about 18% on `clk_core`.

![Grade 8 seed 3 of 0d777da, routed, by unit](full_pnr_g8.png)

The picture shows seed 3 coloured by unit. No path fails, so none is drawn in
white.


## Release run of de5fa58, grade 8, and grade 7

de5fa58 adds the mends of the abort-mark anchor and the in-frame control
words, and the two registers named above: the host port's read and write
request ready no longer depends on the client's valid, and the link receive
buffers' write port has a register of its own. In a clean clone, `make synth`
(about 9 minutes) and then `make -k -j4 release-pnr` with `make pnr GRADE=7
SEED=1` beside it, on a machine that also ran four sixteen-node runs, the
sixteen-node test builds and `.ci/run`. It packs to 62,369 TRELLIS_COMB
(74.6%) and 177 DP16KD. Routed, in MHz:

| Clock | Target | g8 s1 | g8 s2 | g8 s3 | g8 s4 | g7 s1 |
|---|---|---|---|---|---|---|
| `clk_core` | 75.0075 | 74.50 FAIL | 74.05 FAIL | 76.16 | 81.07 | 66.07 FAIL |
| `clk_host` | 100.01 | 117.91 | 124.21 | 123.18 | 125.16 | 106.44 |
| `clk_tx_l` | 125.0125 | 146.54 | 144.89 | 165.29 | 156.42 | 134.05 |
| `clk_tx_r` | 125.0125 | 146.39 | 169.38 | 164.58 | 150.72 | 137.76 |
| `clk_rx` link 0 | 125.0125 | 141.12 | 133.83 | 127.06 | 148.79 | 124.04 FAIL |
| `clk_rx` link 1 | 125.0125 | 138.20 | 134.48 | 143.27 | 167.45 | 118.75 FAIL |
| `clk_rx` link 2 | 125.0125 | 176.90 | 166.89 | 159.82 | 159.03 | 153.80 |
| `clk_rx` link 3 | 125.0125 | 161.60 | 158.70 | 162.50 | 174.28 | 144.51 |
| `clk_aon` | 25.0025 | 89.84 | 89.15 | 80.45 | 83.74 | 71.51 |
| Router1 time | | 7,529 s | 2,952 s | 2,960 s | 4,509 s | 7,796 s |

Every seed routed. Hold within each clock and between related clocks and all
41 crossing bounds pass on every run (largest 6.24 ns against 10.00,
`clk_core` to `clk_host` on seed 4). Seeds 3 and 4 meet every clock
(`release.status` pass), but the committed seed 1 misses `clk_core` by 0.51
MHz, so `make release-pnr` ends with "the committed seed 1 fails" and no
bitstream was packed in this run. The placer's `clk_core` estimates were
51.91, 48.90, 50.58 and 56.42 on grade 8 and 45.87 on grade 7.

    clk_core: 13.42 ns, 7 logic levels, 1.78 ns logic, 11.64 ns routing, g_link[0].u_mac -> g_ring_tx[2].u_path

The two registers did what they were for. The host port's request handshake
no longer shows among the worst paths, and link 0's receive clock, which
failed on seed 1 of f98ddd3 and 0d777da, now has 141.12 MHz there. The worst
`clk_core` path of seeds 1, 2 and 3 is now the next one along the ring's
transmit side: a register of a link MAC's ingress stage, its combinational
`tx_ready` (placed beside the MAC at the die's edge, 59 columns from that
register) and back across the die to the enable of a ring transmit path's
skid buffer output, 88% routing. On grade 7 the same ingress path (15.13 ns)
is the worst, and links 0 and 1 miss their receive clocks in the MAC's
receive state. A registered ready between each link MAC and the ring
transmit paths is the next change for closure. It was not made in this
round.

The picture of this run, its committed seed 1 with the failing `clk_core`
path from link 0's MAC to ring 2's transmit path and back, was replaced by
that of 2627397, below.

## Release run of 2627397 (counted collective numbers)

The release target ran from a clean clone of 2627397 (`make synth`, then
`make -k -j4 release-pnr` and `make pnr GRADE=7 SEED=1` side by side), with
the sixteen-node and unit tests of this round running on the same machine.
The netlist packs to 65,964 TRELLIS_COMB (78.9%), 43,224 flip-flops and 178
DP16KD, against 62,369 and 177 on de5fa58. The control unit's per-use marks
(slots, 42-bit marks words, the count exchange) and the engines' 13-bit
numbers account for the growth. nextpnr's estimates after placement, in MHz:

| Clock | Target | g8 s1 | g8 s2 | g8 s3 | g8 s4 | g7 s1 |
|---|---|---|---|---|---|---|
| `clk_core` | 75.0075 | 55.45 | 54.70 | 55.45 | 56.62 | 45.72 |
| `clk_host` | 100.01 | 122.28 | 137.04 | 112.87 | 118.68 | 104.01 |
| `clk_tx_l` | 125.0125 | 126.10 | 133.40 | 146.76 | 159.85 | 107.17 |
| `clk_tx_r` | 125.0125 | 130.17 | 102.15 | 104.12 | 150.88 | 107.99 |
| `clk_rx` link 0 | 125.0125 | 99.57 | 143.04 | 134.68 | 111.94 | 87.92 |
| `clk_rx` link 1 | 125.0125 | 107.60 | 118.61 | 144.13 | 111.94 | 86.18 |
| `clk_rx` link 2 | 125.0125 | 152.30 | 118.67 | 133.35 | 128.06 | 102.49 |
| `clk_rx` link 3 | 125.0125 | 150.81 | 116.12 | 132.12 | 163.00 | 124.18 |
| `clk_aon` | 25.0025 | 72.04 | 75.76 | 75.80 | 74.81 | 59.83 |

The grade-8 `clk_core` estimates match those of de5fa58 (55 to 59 MHz), which
routed to 74.05 to 81.07 MHz.

Grade 7 seed 1 routed (`--timing-allow-fail` is not given, so it reports what
it reaches and fails):

    result     FAIL
      clock clk_core at 67.11 MHz, target 75.0075 MHz
      clock g_link[0].clk_rx at 113.25 MHz, target 125.0125 MHz
      crossing clk_aon -> clk_tx_l at 8.11 ns, bound 8.00 ns

`clk_core` is 1.04 MHz above de5fa58's grade-7 figure (66.07), but its worst
path has moved into the control unit: 14.90 ns over 21 logic levels, 10.81 ns
of it routing, from the sequencer's `op_seq` through the new-event and
late-abort decisions into the marks RAM's write data. This is the path that
e363731 shortens out of context (runs/ctrl_ooc.md), and that layout was not
run. The crossing from `clk_aon` to `clk_tx_l` is a reset synchronizer chain
(`u_clocks.aon_reset` to `u_clocks.tx_l_reset`, X9 and X20) that misses its
one-period bound by 0.11 ns, a crossing of placement, since the RTL around it
did not change.

Grade 8 seed 4 routed after about 150 minutes of routing with the machine
shared, and fails on `clk_core` alone:

    result     FAIL
      clock clk_core at 71.51 MHz, target 75.0075 MHz
    clk_aon 98.66, clk_host 110.62, clk_tx_l 172.35, clk_tx_r 157.43,
    clk_rx 149.50, 150.06, 156.86, 171.38 MHz, all pass
    41 crossings within their bounds

The same seed reached 81.07 MHz on de5fa58. Its worst `clk_core` path is the
control unit's again, 13.98 ns over 15 logic levels (10.62 ns routing), from
`op_seq` into the marks RAM's write data. Seeds 1 to 3 were still in router1
(42,000 to 54,000 overused wires after about 155 minutes) when the session's
runs ended, so `make release-pnr` has no result for 2627397 and no bitstream
was packed.

The picture of this run, grade 8 seed 4 with the failing control path, was
replaced by that of 30fbeef, below.

## Release run of 30fbeef, grade 8, and grade 7

30fbeef adds a compare cycle and a registered write to the control unit's
marks sequencer, a skid buffer on each link MAC's ring VC, and the mends that
the design reviews of those changes found. In a clean clone, `make synth` and
then `make -k -j4 release-pnr` with `make pnr GRADE=7 SEED=1` beside it, on a
machine that also ran sixteen-node runs, the coverage run and the first
attempts below. It packs to 66,310 TRELLIS_COMB (79.3%), 44,273 flip-flops
and 178 DP16KD. The placer's `clk_core` estimates were 59.53, 55.43, 60.43
and 62.06 MHz on grade 8 and 54.01 on grade 7. Routed, in MHz:

| Clock | Target | g8 s1 | g8 s2 | g8 s3 | g8 s4 | g7 s1 |
|---|---|---|---|---|---|---|
| `clk_core` | 75.0075 | 74.23 FAIL | 79.71 | not routed | 85.28 | 69.69 FAIL |
| `clk_host` | 100.01 | 131.73 | 112.01 | | 109.64 | 110.25 |
| `clk_tx_l` | 125.0125 | 152.09 | 157.93 | | 157.21 | 132.28 |
| `clk_tx_r` | 125.0125 | 152.14 | 154.11 | | 139.68 | 139.39 |
| `clk_rx` link 0 | 125.0125 | 152.39 | 125.41 | | 139.10 | 141.48 |
| `clk_rx` link 1 | 125.0125 | 157.23 | 129.99 | | 119.42 FAIL | 119.25 FAIL |
| `clk_rx` link 2 | 125.0125 | 147.93 | 157.11 | | 156.30 | 125.13 |
| `clk_rx` link 3 | 125.0125 | 159.87 | 163.72 | | 157.58 | 146.05 |
| `clk_aon` | 25.0025 | 108.21 | 101.50 | | 109.47 | 88.98 |

Hold within each clock and between related clocks and every crossing bound
pass on the four routed runs. Seed 2 meets every check (`release.status`
pass). The committed seed 1 misses `clk_core` by 0.78 MHz, so `make
release-pnr` does not pass, and seed 3 was still in router1 with about 56,000
overused wires after 200 minutes of routing when the session's runs ended. Seed 4
misses link 1's receive clock. The worst paths:

    g8 s1 clk_core: 13.47 ns, 14 levels, 3.04 ns logic, 10.43 ns routing, u_control.u_core.u_records note_fit -> held_free
    g8 s2 clk_core: 12.55 ns, 11 levels, 2.39 ns logic, 10.16 ns routing, g_link[0].u_mac core_enable -> u_control.u_core.u_links
    g8 s4 clk_core: 11.73 ns, 10 levels, 2.20 ns logic, 9.53 ns routing, u_control.u_core.u_records -> g_ring[0].u_slice.u_tx
    g8 s4 link 1 rx: 8.37 ns, 4 levels, 1.12 ns logic, 7.26 ns routing, u_mac.u_rx frame_ahead -> ram_wr_header
    g7 s1 clk_core: 14.35 ns, 15 levels, 3.52 ns logic, 10.83 ns routing, u_control.u_core.u_records note_fit -> held_free

The marks sequencer and the MAC-to-ring-transmit ready, the worst paths of
2627397 and de5fa58, no longer appear. The committed seed's and grade 7's
worst path is now the records unit's hold decision, the path that also leads
the control unit out of context (runs/ctrl_ooc.md). On grade 7 link 1's
receive clock fails in the MAC's receive state, as on earlier runs, and no
reset crossing misses its bound this time.

Router1 took about 75 minutes to come within 30,000 to 50,000 overused wires
on every run. Seeds 1, 2 and 4 and the grade-7 run then finished (router1
time 7,194, 6,506, 6,300 and 6,449 s), and seed 3 stayed near 56,000. To see whether router2 converges faster, 776a5c0 switched
`flow/full/pnr.sh` to `--router router2`, and the same five runs were placed
again on the same netlist (the synthesis stamp of 30fbeef, which 776a5c0 does
not change). router2 brought the overused wires down to 12,000 to 15,000 by
its tenth iteration and then lost ground on all five, to about 40,000 by the
thirtieth, so the runs were stopped and e73378a went back to router1.

The picture of seed 1 that this run committed has since been replaced by that
of the release run of f56e183 below.

## Release run of f56e183, grade 8, and grade 7

f56e183 counts a frame with a good CRC for loss detection in each link
receiver, matches queued and started collectives by their full 20-bit count
in the control unit, judges a descriptor that waited for the count by its
worst edges, forms each take of the records unit from its own pick, and
reduces the slot compare a cycle after it is made. In a clean clone, `make
synth` and then `make -k -j4 release-pnr` with `make pnr GRADE=7 SEED=1`
beside it, on a machine that also ran sixteen-node runs and out-of-context
runs. ABC's `&mfs` aborted on this netlist, and the flow synthesized it again
without `&mfs` (`synth_aborted.log`; known issue 34). It packs to 67,981
TRELLIS_COMB (81.3%), 44,282 flip-flops and 177 DP16KD. The placer's
`clk_core` estimates were 48.89, 59.76, 63.83 and 60.43 MHz on grade 8 and
40.69 on grade 7. Routed, in MHz:

| Clock | Target | g8 s1 | g8 s2 | g8 s3 | g8 s4 | g7 s1 |
|---|---|---|---|---|---|---|
| `clk_core` | 75.0075 | 73.21 FAIL | 82.39 | 81.03 | not routed | 61.86 FAIL |
| `clk_host` | 100.01 | 124.10 | 127.76 | 112.61 | | 110.75 |
| `clk_tx_l` | 125.0125 | 151.91 | 156.74 | 170.53 | | 131.60 |
| `clk_tx_r` | 125.0125 | 155.26 | 149.10 | 170.33 | | 136.43 |
| `clk_rx` link 0 | 125.0125 | 124.64 FAIL | 122.80 FAIL | 164.47 | | 131.11 |
| `clk_rx` link 1 | 125.0125 | 145.58 | 156.20 | 162.39 | | 126.69 |
| `clk_rx` link 2 | 125.0125 | 159.67 | 143.45 | 98.61 FAIL | | 134.16 |
| `clk_rx` link 3 | 125.0125 | 150.56 | 150.20 | 121.49 FAIL | | 131.34 |
| `clk_aon` | 25.0025 | 92.78 | 95.33 | 99.28 | | 78.52 |

Router1 took 3,436, 6,458, 5,083 and 5,188 s on seeds 1 to 3 and grade 7.
Hold within each clock and between related clocks passes on all four routed
runs. Every crossing bound passes on seeds 1 and 2; on seed 3 and on grade 7
the `clk_core` to `clk_tx_l` crossing (X8 and the X27 request) takes 8.75 and
9.73 ns against 8.00. No seed meets every check, so `make release-pnr` does
not pass, and seed 4 was still in router1, near 69,000 overused wires, when
this record was written. The worst paths:

    g8 s1 clk_core: 13.66 ns, 5 levels, 1.30 ns logic, 12.36 ns routing, u_host -> g_ring[1].u_slice (read_request)
    g8 s1 link 0 rx: 8.02 ns, 6 levels, 1.48 ns logic, 6.55 ns routing, u_mac.u_rx group_valid -> ram_wr_en
    g8 s2 link 0 rx: 8.14 ns, 6 levels, 1.48 ns logic, 6.67 ns routing, u_mac.u_rx group_valid -> ram_wr_en
    g8 s3 link 2 rx: 10.14 ns, 4 levels, 1.12 ns logic, 9.03 ns routing, u_mac.u_rx frame_ahead -> ram_wr_header
    g7 s1 clk_core: 16.17 ns, 5 levels, 1.50 ns logic, 14.66 ns routing, u_host -> g_ring[1].u_slice (read_request)

The records unit's note fit, the worst path of the committed seed of 30fbeef,
no longer appears. On seeds 2 and 3 `clk_core` passes with 7 to 10% to spare,
and its worst path runs from a MAC's `core_enable` into the dispatch's
operation registers. Seed 1 and grade 7 fail on a path of five LUTs from the
host port's packet unit into ring 1's read request that wanders across the
die, 12.4 and 14.7 ns of it wire. Three of the four routed grade-8 seeds now
fail on a link MAC's receive clock, in the deframer's RAM write enables, a
path of 4 to 6 levels with 6.5 to 9 ns of wire, which failed on one seed of
30fbeef. The fill is 1,671 TRELLIS_COMB above that of 30fbeef, about 1,000 of
it from mapping without `&mfs`.

![Grade 8 seed 1 of f56e183, routed, by unit](full_pnr_g8.png)

The picture shows the committed seed 1, each slice coloured by its unit, with
the failing paths drawn in white.
