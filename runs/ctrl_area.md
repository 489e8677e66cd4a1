# Control unit area

The control unit is the furthest over its estimate of 2,000 LUTs. To find where
its logic goes, `control_unit` of `057e43b` was synthesized alone with Yosys
0.69 (`read_slang`, `synth_ecp5`), once flat and once with the hierarchy kept
(`read_slang --keep-hierarchy`). LUTs are counted as nextpnr counts them, one
per LUT4, two per CCU2C and six per TRELLIS_DPR16X4.

| Netlist | LUTs | FFs | EBR |
|---|---|---|---|
| Flat | 7,953 (6,015 LUT4, 483 CCU2C, 162 DPR16X4) | 3,301 | 1 |
| Hierarchy kept | 9,085 | | 1 |
| Out-of-context place and route, grade 7, seed 1 | 8,200 TRELLIS_COMB, 103.81 MHz | | |

| Submodule, hierarchy kept | LUTs | FFs |
|---|---|---|
| control_dispatch | 2,269 | 949 |
| control_links, with its four abort queues | 1,952 | 674 |
| control_counters | 1,365 | 404 |
| control_edge_table | 986 | 205 |
| control_registers | 958 | 463 |
| control_records, with its record queue | 885 | 239 |
| control_post | 620 | 333 |
| control_core and control_timebase | 50 | 42 |

Gates were traced back to source lines, and some costs were measured by
taking the structure out of a copy. The largest items are the per-edge flood
bitmap of the link manager with its four priority encoders (about 600), the
five 5:1 multiplexers that look up each part's sequence number (about 300),
the duplicate `coll_seq` check of the post rules (about 257), the `known` mask
on the three read ports of the edge table (about 300), the read-back of
`DESC_SRC`, `DESC_DST` and `DESC_LEN` (about 300), and the counters' two read
ports in LUT RAM with their 23-way multiplexers.

## Changes tried on copies

Each change was synthesized as a copy in a build folder. All of them have
since gone into the RTL, the record queue in a new form (see the control unit's
out-of-context record, section of 2026-12-21).

| Change | LUTs saved, flat | Check on the copy |
|---|---|---|
| Limit clamps and post rule 7 as OR reductions and small compares | 159 | Yosys equivalence proof |
| Flood bitmap set and cleared by one decoded expression, abort heads loaded per link | 210 | Yosys equivalence proof |
| Each part's sequence number held from its start, so `raise_seq` and the lookup go | 203 | unit testbench, and a broken copy fails 322 checks |
| Edge table cleared by a sweep after reset instead of the `known` mask | 223 | unit testbench, and a copy without the sweep fails |
| Register read multiplexer driven by a latched source index | 0 to 135 | unit testbench only |
| Counter totals in two EBR | 398 (322 after place and route) | unit testbench and a comparison test against the old counters |
| Record queue in EBR | about 130 after a timing fix | unit testbench |

The first six together give 7,118 LUTs flat and 7,240 TRELLIS_COMB after place
and route, 12% less, but only 90.62, 102.74 and 94.38 MHz on grade 7 seeds 1 to
3 against 100 MHz. The failing path is already in the RTL (the abort queue's
full flag, through the dispatch's event take, to the link manager's receive
ready, eight LUT levels), and it becomes critical under another placement, so
it must be registered before the set can go in. Behaviour-preserving changes
therefore bring the unit to about 7,000 LUTs. The estimate of 2,000 cannot be
reached without taking out features that the interface specification
requires.

## Mismatches with the documents

Reading the control unit for this turned up four differences from the
documents: the remembered-abort marks were cleared at a post and only for
*c* + 128, the record queue was 32 deep where the interface specification gives
room for 52 records, a late abort went out as kind 3, and entries for the
node's own links reached the edge table about five cycles after `NODE.link_up`
changed. The restructured unit (see the control unit's out-of-context record,
section of 2026-12-21) handles them as follows.

- A start of *c* clears the marks from the previous start plus 128 up to
  *c* + 128, one number a cycle through the marks block RAM, and a post no
  longer clears anything.
- Completions and records of invalid posts wait in a 64-deep queue in block
  RAM. Part-abort and late-abort records wait in four places beside it, where
  a later record of the same kind and collective is merged, and go to the
  queue unmerged when all four are in use.
- A late abort gives kind 4, with the abort's status in its part, 14 in the
  collective's other parts and 15 elsewhere. It is recognised by a bit beside
  each abort mark that is set when the part's completion is released with
  status 0, so it works for every collective in the window and not only the
  last one of each part.
- `NODE.link_up` is read from the edge table's own copy of each local link,
  which changes in the cycle the table entry is written.

## Not done

Grade 8 and seeds beyond 1 to 3. The unit is still far above its budget of
3,500 LUTs, because the restructuring went into the behaviour that the
documents require (part-abort and late-abort records, the polled-record hold,
the 52-record queue, `ECC_INJECT`) and into timing, and the wide stores of the
descriptor queue, the register read-back and the link senders were not
reworked. The first-frame rule for a part not run here needs the ring slices
and the recursive-doubling engine to report such a frame with its sequence
number, and no such port exists.

## 2026-12-21, third round: where the logic goes

We measured the unit again before the third round of changes, on the working
tree on top of d328fd4 with `rtl/ctrl/` as committed. `control_core` was
synthesized with its submodules kept (`read_slang --keep-hierarchy`, then
`setattr -mod -set keep_hierarchy 1 control_*`) and mapped as
`flow/ooc/run.sh` maps it (`synth_ecp5 -nowidelut`, then `muxcover -mux4` and
`flow/full/mux4_map.v`), and `stat` was read per module. LUTs are counted as
nextpnr counts them (one per LUT4, two per CCU2C, six per TRELLIS_DPR16X4).
The modules add up to 8,410, a little above the 8,317 TRELLIS_COMB that
nextpnr reports for the same sources, because no port is trimmed across a
module boundary.

| Submodule | LUTs | LUT4 | CCU2C | DPR16X4 | Flip-flops | DP16KD |
|---|---|---|---|---|---|---|
| control_dispatch | 2,163 | 1,757 | 68 | 45 | 1,152 | 1 |
| control_records | 1,618 | 1,440 | 29 | 20 | 956 | |
| control_links | 1,611 | 1,457 | 17 | 20 | 756 | |
| control_counters | 1,036 | 764 | 136 | | 437 | 2 |
| control_registers | 789 | 785 | 2 | | 476 | |
| control_edge_table | 537 | 327 | 24 | 27 | 182 | |
| control_post | 475 | 297 | 89 | | 333 | |
| control_record_queue | 146 | 126 | 10 | | 96 | 3 |
| control_core itself | 35 | 3 | 16 | | 36 | |

To see what a structure costs, a copy of its module was synthesized alone
with the structure tied off. This was done along the way, each time on the
module as it stood just before that structure was reworked, and for the
links' output registers the figure is what the rework saved. The figures
include the logic that became constant behind a tied-off structure, so they
are upper bounds.

| Structure | LUT4 it takes |
|---|---|
| register read-back, a 16-way tree on a 4-bit select for each of 64 bits | 529 of 709 |
| held store of the records for polled mode | about 450, and 19 DPR16X4 |
| marked edges of the four links (4 x 32 bits, each set and cleared alone) | 570 |
| the four links' output registers, each with its own multiplexer of the four load kinds | 278 |
| post times of the five entries and the two elapsed-time subtractions | 219, and 16 CCU2C |
| part-abort scan | 204 |
| duplicate `coll_seq` check against 16 slots and 5 entries | 197 |
| watchdogs, five 21-bit deadlines and comparators | 174, and 22 CCU2C |

The descriptor queue needs no such test: it is the 45 DPR16X4 (270 LUTs) of
the dispatch. The counters spent most of their 1,036 on 23 accumulators, the
differences of the link counts and a second adder that added the accumulator
into every read.

Every structure in the second table except the part-abort scan and the held
store was reworked in the third round, and the results are in the control
unit's out-of-context record, section of 2026-12-21, third round.
