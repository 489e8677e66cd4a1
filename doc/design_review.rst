=============
Design review
=============

The plan was reviewed before design work, by reading it against the
requirements alone and working concrete cases through it step by step. The
cases dealt with rates and buffer depths, clock crossings, resets, resources
and pins, link failures in mid-collective and the order of packets on the host
port, and the budgets were recomputed from their parts. Rows 1 to 12 come from
a first reading of the whole plan. Rows 13 to 18 come from a second reading of
failure handling and host-port ordering, and their fixes are settled in the
specification and the interface specification. Each row gives a case that
fails on the plan as it stood. Nothing was run for the review itself. Where
no test covers a row yet, the row says so and why. Results quoted with a test
are for seed 1. A change to the architecture gets the same review before it
is adopted.

The changed plan (pins and banks, the beat-based cut, the failure rules, the
framing and the budgets) was then reviewed again in the same way, by reading
it against the requirements and working concrete cases through it, and its
budgets were recomputed. Rows 19 to 30 come from that reading, and their fixes are
in the specification, the interface specification and the *Timing budget*.
The beat-based cut and the numeric rules gave no failing case. The reference
model tests (``make test-model``) check both. The cut is compared with an
independent count at lengths around every beat, segment and block boundary,
for each format, segment size and ring mask, and with the worked examples of
the specification. The numeric rules are checked against the host FPU and the
hand-worked cases in ``tests/cases/numeric/``.

The area restructuring of the plan was reviewed in the same way. It fills the
device to at most 62,000 TRELLIS_COMB, moves storage into block RAM, and has
the control unit handle one event at a time. The changed plan and the documents
were read against the requirements, and concrete cases were worked through
them. Rows 31 to 35 come from that reading.

The control unit's second area round (descriptor queue in block RAM, counters
accumulated in turn, edge updates handed out by a scan), the skid buffer on
each ring's transmit path, the poison pattern of check bits 0 to 6 and the
first-frame rule for a part not run here were reviewed in the same way, with
the Hsiao code's syndromes enumerated by a script. Rows 36 to 40 come from
that reading. Rows 36 and 37 were reproduced in scratch copies of the unit
testbenches before they were fixed. The review found the descriptor queue's
read latency, the counter pipeline, the duplicate check, the watchdog sweep
and the scan's order of edge versions sound.

The next round was reviewed in the same way. It covered the abort-mark clear
sent to the ring slices and the recursive-doubling engine, the link hold on
short host resets and left-PLL lock drops, the voiding of reads that a
stopping part still owes (``rd_void``), the merging of part-abort and
late-abort records in the held store and in the transmit slot (X38, X39), the
per-link copies of the neighbours' tables, the receive discard rule and the
clock stop after leaving Up, and the register response bounds and link timing
budgets. Rows 41 to 45 come from that reading. Row 44 was reproduced with
``make test-ctrl-rules`` at seed 2 and row 42 with ``make test-host``, and
nothing else was run. The review found these sound: an abort and the clear of
its mark never reach an engine in one cycle, a host reset of a few nanoseconds
holds the links, and a lock loss ends a soft reset's hold cleanly. The host
DMA's count of void pieces holds when the void meets a word arriving, a piece
being split or a word in the output stage. The merges hold against a
``COMPLETION`` pop, a packet start and a mode change with a record out, and
the edge table's overlapped write is seen by the next read. One bit error in
any word of a frame or ACK group leaves at most 143 words without a control
word, and two ends that lose a link together do not stop each other's clocks
again. The forwarding decision (32 cycles, 0.427 us), the loss-and-abort total
(18.79 us), the register bounds (126, 57 and 136 cycles) and the host and link
eye budgets add up from their parts.

The abort marks were then moved from the last start to the last post as their
anchor, after a number posted behind a running collective and 128 or more
ahead of the last start was taken for an old one (row 46). The change was
reviewed in the same way, from the requirements, the plan and the changed
sections of both specifications alone, with posts queued 1, 127, 128, 129, 200
and 255 ahead of the last start, numbers at the wrap, host and core resets
between posts, rejected posts, aborts that arrive before the node's own post,
late aborts and posts during a clearing. Rows 47 to 52 come from that reading,
and nothing was run for it. The review found these sound: the examples of 41,
141, 0 and 41 and of *L*, *L* + 100 and *L* + 200, a node 127 ahead, the
boundary at exactly 128 queued, flooded and in-use rejections, a host reset
between posts and an abort waiting behind a clearing.

The marks were then tied to uses instead of sequence numbers: every node
counts its posts, frames carry 13-bit collective numbers and abort events
20-bit counts, and a node takes its neighbours' count after a core reset. The
change was reviewed in the same way, from the requirements and the changed
sections of both specifications alone, with a use aborted after the next use
of its number was posted or started, two copies of one flood, a queue 1,905
numbers deep, late aborts, first frames of an old use, core resets at counts
past 256, 512 and 8,192, two neighbours reset together, power-up with nodes
posting at different times, and the wrap and reach bounds. Rows 53 to 65 come
from that reading, and nothing was run for it. The review found these sound:
the reuse of *C* after *C* + 100 and *C* + 200, an abort of *L* + 256 while *L*
runs, a second copy of one flood, the aborts of a queued use 1,905 behind the
last post, a core reset with no post crossing the count exchange, a single
reason-10 rejection, the 20-bit misread bound and the sweep's rate.

The marks sequencer was then given a compare cycle before its decision and a
registered write after it, releases wait while it runs, and each link MAC
takes the ring VC through a skid buffer, all for timing. The change was
reviewed in the same way from the requirements, the plan and the RTL, with
scratch testbenches of the sequencer alone and of a ring's transmit path, its
MAC skid and the ingress, which drop the session for 1 to 12 cycles at random
(200,000 sessions on each of three seeds, no frame opened mid-way and no ready
while the link was down). Row 66 was found while the change was made, and rows
67 to 69 come from the review, row 67 and row 68 reproduced in the scratch
testbench. Row 70 was found by the testbench of the dispatch module that was
written from the documents for rows 67 and 68. Its fix was reviewed in the
same way, with a scratch testbench of the dispatch module, and rows 71 to 75
come from that reading, all four faults reproduced there. Rows 71, 73 and 74
are mended since, and row 72 is open. The review found these sound: the first count after a core reset,
an abort taken up to five cycles before the node gives up its count, a move by
256 waiting for the sweep and the ended parts, posts held until the count is
taken, a core reset or host reset while the sweep is wanted, and the bound on
how long events wait (about 390 cycles). The review found these sound: the order of the pending write
against the next read, the post sweep and the sweep after a core reset, a
start right after an event on the same number and the reverse, a post during
an operation, a part's status set by its engine between the compare and the
decision, the late-abort decision before and after the release is noted, and
the count of an abort raised here formed a cycle later.

Control then came to match live collectives by their full count, to refuse
the parts of a descriptor that waited for the count while their edges were
down, and to take its own aborts without a count, and
each link receiver came to count a frame with a good CRC for loss detection.
The change was reviewed in the same way from the requirements, the plan, the
documents and the RTL, with a scratch testbench of the dispatch module, and
rows 76 to 82 come from that reading. The review found these sound: the
sequencer waiting while a sweep is wanted, the reach check at the take, and
aborts raised without a count applied to their parts only.

.. list-table::
   :header-rows: 1
   :widths: 4 33 8 31 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Loss was declared after 1 us with no valid frame or no acknowledgement
       progress. A 256-byte frame takes 1.02 us of payload alone, so a busy,
       healthy link goes down, and one CRC error (3 to 6 us without
       acknowledgement progress) drops the link instead of replaying.
     - High
     - Loss is judged only from the received clock's free-running divider and
       from word framing (a valid word in each position) over 1.5 us.
       Acknowledgement stalls are left to the replay timer and retry limit.
       The end that declares loss sends the training pattern, so the far end
       sees it too.
     - ``make test-phy``, pull and stuck lanes, detection under 2 us at every
       end, and traffic windows with the links held up (unit level).
       ``make test-link-mac``, errors_delivery_in_order_exactly_once, replay
       without a link drop (unit level).
       ``make test-system``, the three wave parts (``+ops``) with a bit error
       on every cable every 20 us, replayed with no link lost. The reset parts
       run without bit errors. ``make test_rate_1mib``, full load on every
       link with no link lost. ``make test_link_pull``, the loss reported at
       both ends 0.80 and 0.85 us after a pull.
   * - 2
     - Acknowledged sequence, returned credits and a receive pointer committed
       a frame at a time jump by more than one. A Gray crossing can then be
       read mid-change (32 to 64 read as 95, an acknowledgement of 4 to 6 read
       as 7), which reduces stale words or frees a frame not yet received.
     - High
     - Values that jump cross with a request and acknowledge handshake, or are
       stepped one count a cycle before a Gray crossing. The testbench's
       synchronizer model delays each bit by a random cycle of its own.
     - Crossing list X1 to X33 in the specification.
       ``make test-link-mac``, built with the per-bit synchronizer model
       (``AR_SIM_SYNC_JITTER``), clean_delivery_in_order_exactly_once and
       idle_slots_and_credits_home (unit level).
       ``make test-system``, sixteen real top levels built with the per-bit
       synchronizer model, every result word checked.
   * - 3
     - Acknowledgement and credit fields sealed into stored, CRC-protected
       frames go stale, and nothing carries the last acknowledgement after a
       link's final frame. A link left idle after a collective replays up to
       the retry limit and drops.
     - High
     - Short acknowledgement and credit words with their own CRC, no sequence
       number and no credit, sent between frames when a count moves and at
       least once per idle period. Receivers apply only values that move
       forward.
     - Murphi message model ``model/murphi/link_message.m`` (``make model``),
       liveness with every frame acknowledged and every credit home, run
       outside CI.
       ``make test-link-mac``, idle_no_replay_no_drop and
       idle_ack_groups_periodic, idle for 41 us, twice the time the retry limit
       takes.
   * - 4
     - Ring health built from one-shot link floods differs between nodes. A
       node reset or trained late misses old events, and a link-up reaches
       node 11 about 5 us after nodes 4 and 5. A collective posted in that
       window starts on some nodes and is refused on others, and hangs with
       all links up.
     - High
     - A table of the 32 edges with versions, exchanged after each training
       and periodically, merged by version. The accelerator picks rings by
       mask. The first frame of each part carries a descriptor digest. A
       mismatch, a refused part or the progress watchdog floods an abort for
       that ring and collective sequence number.
     - ``make test-ctrl``, edge merge, refused and digest mismatch, and
       ``make test-ring`` and ``make test-rd``, digest mismatch (unit level).
       ``make test_digest_mismatch`` (``+test=digest_mismatch``), one field
       of the descriptor different at one node. The operation case passes.
       The ring-mask case fails because the first-frame rule of row 23 is not
       built. ``make test_link_pull_rd`` (``+test=link_pull_rd``), a
       recursive-doubling post with the edge down must end with a status at
       every node. ``make test-system``, the rings must come up at every node
       after each domain reset and the next collective must pass. No test
       posts while a link retrains, because that test has not been written.
   * - 5
     - A core reset at one node in mid-collective clears its queues while its
       links stay up. The other fifteen wait with no status, its receive FIFOs
       replay used frames, and its credit count jumps to zero across a Gray
       crossing.
     - High
     - A core or host reset holds the node's four links in training for longer
       than the detection window, so the link-down flood aborts all rings at
       all nodes. Both sides of a crossing are cleared together and held off
       until both leave reset. Training restarts sequence numbers and credits
       at both ends.
     - ``make test-phy``, hold, training held 4 us after a core or host reset.
       ``make test-link-mac``, each domain of each end reset alone, with a frame
       offered in the first cycle after release. ``make test-ctrl`` and
       ``make test-host``, host and core reset with an access in the first
       cycle after. ``make test-ring`` and ``make test-rd``, reset in
       mid-traffic (unit level).
       ``make test-system``, the host, core, left-transmit, right-transmit,
       receive (``+reset=receive`` on any link, ``+reset=receive_left`` on
       link 0 or 1) and always-on domains each reset alone at a random node in
       mid-traffic, and a board reset (``+reset=board``, every clock stopped
       for 5 us with both reset pins held). The host, core, left-transmit,
       always-on and board parts read ID in the first cycle after release,
       and every part checks that the links the reset took down are reported
       down at their far ends. The left reference also feeds
       ``clk_aon`` and the PLL of ``clk_core``, so ``+reset=transmit_left``
       takes the core down with the left transmit domain, and no test resets
       that domain alone.
   * - 6
     - A lost receive clock holds its receive domain in reset, and the
       heartbeat that should show the clock's return sits in that domain. A
       restored cable or a rebooted neighbour does not retrain.
     - High
     - A free-running divider on each received clock, outside all domain
       resets and watched from ``clk_aon``, releases the receive reset after a
       set number of toggles.
     - ``make test-phy``, receive clock, stopped for 2 us with the receive
       domain held in reset, released after the clock returns and retrained
       with no register access (unit level).
       ``make test_link_pull``, retraining with no register access, both ends
       up 5.0 us after the restore. ``make test-system``, ``+reset=board``
       (a neighbour power-cycled, every clock stopped for 5 us), and
       ``+reset=receive`` and ``+reset=receive_left`` (one receive clock
       stopped for 2 us). In each the links must retrain with no register
       write and the rings must come up again at every node.
   * - 7
     - A double-bit bank error makes one node abort its ring part alone. The
       nodes after it on the ring wait for frames that do not come, with all
       links up.
     - Medium
     - The word goes on with the frame's poison bit set, results derived from
       it stay poisoned, and all nodes end the part with the ECC status.
     - ``make test-ring``, double-bit bank error and poisoned frame received,
       and ``make test-rd``, double error, poisoned at every node (unit level).
       ``make test_ecc`` (``+test=ecc``), single and double errors through
       ``ECC_INJECT`` in reduce-scatter and all-gather on four rings at once,
       and in recursive doubling before step 0 and in step 1. Every node must
       end rings 1 and 3 (double errors) with the ECC status and rings 0 and 2
       (single errors) with OK and the reference result. For the result see
       ``runs/system_short.md``.
   * - 8
     - The 256-byte recursive-doubling budget counted one 36-cycle frame per
       step. With four 40-cycle frames per step it is about 4.4 us idle and
       about 8.8 us behind draining 256-byte ring frames, over 8 us.
     - Medium
     - Control frames go first, then recursive-doubling frames, then ring
       frames, chosen at frame boundaries. Ring frames are cut to 128 bytes
       while a recursive-doubling collective runs at the node. The budget is
       4.4 us idle and 6.7 us loaded.
     - ``make test-link-mac``, ring_hold_long_frames_wait, and
       ``make test-ring``, no 256-byte frame while recursive doubling runs
       (unit level). ``make test_latency_256``, 5.495 us idle and 5.921 us
       behind a 256 KB ring collective.
   * - 9
     - The 20 us abort budget stopped at the last node and left out the host
       port. A completion queued behind a full 8 KB outbound FIFO waits about
       10 us there, for about 21 us in all.
     - Medium
     - Completions and events have their own queue, merged at packet
       boundaries. The budget is 10.6 us from the pull to the last completion,
       with the accelerator's pause marked as assumed.
     - ``make test_link_pull``, last record 12.46 us after the pull for the
       ring parts and 9.62 us for recursive doubling.
   * - 10
     - The full-length target simulates about 14 ms of sixteen nodes (1 MiB,
       4 MiB and the pull run), six times the plan's estimate, and a cable
       modelled bit by bit adds 160,000 events per microsecond. The target
       could take many hours.
     - Medium
     - Cables run bit by bit in short tests and word by word in long runs,
       and a short test shows the two modes match. The simulation rate is
       measured early on two nodes, the whole target is budgeted, and the runs
       go in parallel.
     - ``make test-phy``, word mode, every word reaching the bit-mode and the
       word-mode end at the same time. The simulation rate measured in the
       sixteen-node runs, 0.16 to 0.17 us/s with drifting clocks and 0.42 us/s
       with every clock in phase, is in the system testbench's README and the
       1 MiB run record. At that rate the 1 MiB run takes about 3.7 hours and
       the 4 MiB run about 15 hours, so the 4 MiB run has not been made.
   * - 11
     - The bank budget left out the reduce lane's reads of the node's own copy
       (1.8 Gb/s). The read port peaks at 5.2 Gb/s, a margin of 1.85 and not
       3.5, and only if each grant moves 128 bits.
     - Low
     - Budgets per port at peak. The arbiter grants whole 128-bit words.
     - ``make test-ring``, peak rate, no stalls, at least 0.5 received beats
       a cycle (unit level). ``make test_rate_1mib``, where the result writes
       of the host port and not the bank set the rate.
   * - 12
     - The two CLKDIVF of a side hang off edge clock 0 and edge clock 1, so the
       two receive links of one side cannot share an edge clock.
     - Low
     - The receive links of a side take different edge clocks, and each bank's
       transmitter takes the other one.
     - The pin check (``make test-pins``), which shows from the Trellis
       database that the two receive clocks of a side can take different
       ``CLKDIVF``. The trial place-and-route described in the *Pin and bank
       plan*, whose packing put the six edge clocks where planned. The grade-8
       place and route of the whole design, which placed and routed all four
       ``CLKDIVF`` and six ``ECLKSYNCB`` with the frozen pinout.
   * - 13
     - A 1 MiB allreduce ends with 4 KB of results still queued. Its success
       completion leaves first on its own queue, so the tail of the vector is
       stale for up to 5.1 us (4 KB at 6.4 Gb/s) after the accelerator sees
       success. An abort has the opposite fault. The accelerator reuses the
       buffer and queued writes of the aborted part land in it.
     - High
     - A success completion leaves only after its last result write has left
       the port. Queued writes of an aborted part are discarded before its
       status. Only aborts and events pass the result queue.
     - ``make test-host``, completion order and discard (unit level).
       Every sixteen-node run, where the accelerator model fails any write of
       a collective after its completion record and every result byte must be
       written exactly once. ``make test_completion_order``
       (``+test=completion_order``), polled mode, where each record read from
       ``COMPLETION`` must find all of its results in memory (5 passed, 0
       failed on the RTL of 057e43b). The model checks writes against the
       completion record only, so no test shows that an aborted part's writes
       stop before its part-abort record.
   * - 14
     - A link is lost in step 2 of a short allreduce. Aborts and watchdogs
       name rings, so nothing ends recursive doubling. The nodes waiting for
       the lost frames keep their recursive-doubling engines busy with no
       status, which blocks later short collectives too.
     - High
     - Recursive doubling is a fifth part that uses all 32 edges. It gets the
       link-down abort, the table check, the digest abort and a progress
       watchdog, with a status at each node.
     - ``make test-rd``, abort in mid-traffic and reset in mid-traffic, and
       ``make test-ctrl``, refused, for recursive doubling (unit level).
       ``make test_link_pull_rd`` (``+test=link_pull_rd``), the cable
       between nodes 0 and 4 pulled while node 0 sends its step-2 frames. The
       loss was seen at the two ends 0.86 and 0.93 us after the pull, all 16
       nodes ended with status 1, the last record left 2.93 us after the pull,
       and after the retraining the later collectives passed (15 passed, 0
       failed on the RTL of 057e43b).
   * - 15
     - Fifteen nodes abort collective 41 after a link drops, and node 9 posts
       41 5 ms later. The link-down event names no collective, so node 9
       starts 41 and waits for its watchdog. A retry posted by the others as
       42 then meets node 9 still in 41, mismatches and is aborted although it
       is healthy.
     - High
     - An aborting node also floods the ring (or recursive doubling) and
       collective sequence number. Each node records these and ends a
       matching part posted later at once with status 7, without running it.
     - ``make test-ctrl``, remembered aborts, late post ending ring 0 with
       status 7. ``make test-ring``, abort while idle, and ``make test-rd``,
       post after its abort (unit level).
       ``make test_late_post`` (``+test=late_post``), fifteen nodes abort
       rings 0 and 1 of a four-ring collective after a pull, and the sixteenth
       posts it 25 us later. It must end rings 0 and 1 with status 7 at once
       while rings 2 and 3 run with the others (7 passed, 0 failed on a
       working tree ahead of 057e43b, and 2 failed on 057e43b itself).
   * - 16
     - Position 10 stores the all-gather result of segment 5 and then finds a
       double-bit error in it before forwarding. Positions 11 to 15 and 0 to 3
       receive poison, but positions 4 to 9 hold clean copies and report
       success. Ten accelerators retry and wait for six that do not. An error
       in reduce-scatter reaches all sixteen, so a plain ECC test passes.
     - High
     - After the last bank read at each node a status token passes twice round
       the ring, first collecting errors and then handing out the result.
       Success is posted only after the second pass.
     - ``make test-ring``, both token passes checked, and error reported
       downstream, position 0 (unit level). ``make test_ecc``, a double error
       injected in all-gather on ring 3 at one node, after which every node
       must end ring 3 with the ECC status. For the result see
       ``runs/system_short.md``.
   * - 17
     - The 256-byte result shares the outbound queue with ring results, which
       is often full. 4 KB queued takes 5.1 us to drain, so the result leaves
       at about 11.8 us. The 1.3 us of margin covers only about 1 KB, and
       timing the completion alone hides this.
     - Medium
     - Recursive-doubling results get their own outbound queue, served ahead
       of ring results at packet boundaries, and their completion follows
       them in that queue.
     - ``make test-host``, recursive doubling first, and completion order for
       the recursive-doubling completion (unit level).
       ``make test_latency_256``, the 256-byte collective behind a 256 KB ring
       collective, timed to its last completion record, which leaves after
       its results (row 8). It does not check that ring results were queued
       at the time. No test fills the outbound queue on purpose, because that
       test has not been written.
   * - 18
     - All nodes hold edge 0-1 down at version 9 after a pull. Boards 0 and 1
       are power-cycled and restart at version 0, link 0-1 trains at version
       1, and the later table exchange lets version 9 win. Nodes 0 and 1 then
       mark their working link down, nothing changes it again, and rings 0
       and 1 are refused everywhere. Resetting one end alone passes.
     - High
     - A node whose merged entry contradicts the state of its own link records
       the true state with the received version plus one and floods it.
     - ``make test-ctrl``, edge merge, power-cycled boards, own edge kept up
       at version 10 (unit level).
       No sixteen-node test. ``+reset=board`` power-cycles one node only,
       and the case needs both ends of an edge. A test that power-cycles both
       ends during a repair has not been written.
   * - 19
     - A 1 MiB collective on all four rings loses edge 0-1 100 us in. Rings 0
       and 1 abort at every node within about 10 us, but the one record per
       post waits for rings 2 and 3, about 2.1 ms later, and before then only
       nodes 0 and 1 see a link record.
     - High
     - Every node posts a part-abort record, a new record kind, through the
       event queue once the aborted part's queued writes are discarded. The
       completion record still follows.
     - ``make test-ctrl``, long run, part-abort records only for the aborted
       parts, and ``make test-host``, discard and held records (unit level).
       ``make test_late_post``, where a pull aborts rings 0 and 1 of a
       four-ring collective while rings 2 and 3 wait for a late node. The
       fifteen nodes that posted must each give a part-abort record for rings
       0 and 1 within 20 us of the pull (results in row 15).
   * - 20
     - A 256-byte fp32 sum in which node 1 posts 1 us before node 0. Node 0
       reduces node 1's step-0 frames 2 and 3 into its copy in place before
       it has staged its own frames 2 and 3, sends the sums instead, and node
       1 ends with x0 + 2 x1.
     - High
     - A sent bit per frame. The reduce of step d frame k, which overwrites
       the node's own frame k, waits until own frame k of step d has been
       staged whole for sending.
     - ``make test-rd``, every format, operation and length with posts skewed
       by up to 300 cycles and every result compared with the reference model
       (unit level). No sixteen-node test skews the posts of a
       recursive-doubling collective on purpose, because that test has not
       been written.
   * - 21
     - Control frames went before recursive-doubling frames. The periodic
       table exchange (four 32-byte control frames, 0.864 us) due as a step's
       last frame is ready gives 7.39 + 0.864 = 8.26 us loaded, over 8 us. The
       specification also sent read requests before recursive-doubling
       results, and the interface specification the reverse.
     - High
     - Frame priority is recursive doubling, then control, then ring, and a
       control frame waits for at most four recursive-doubling frames, which
       the abort budget absorbs (13.79 us). One outbound order in both
       documents: register responses, released records, recursive-doubling
       results with their completion, read requests, ring results. The
       latency budget adds 0.107 us of staging per hop and is 6.10 us idle
       and 7.84 us loaded.
     - ``make test-host``, recursive doubling first, for the outbound order
       only (unit level).
       ``make test_link_pull_rd``, where the link-down flood crosses links
       that carry recursive-doubling frames and the last record left 2.93 us
       after the pull (row 14). No test times a table exchange against the
       last frame of a step, because that test has not been written.
   * - 22
     - The two documents gave different remembered-abort rules, and both fail
       on legal sequences. With posts 41 (aborted on ring 0), 141, 0 and 41,
       each 1 to 127 ahead, the specification's rule clears 13, 128 and 169
       but never 41, so the new 41 completes with status 7 without running.
     - Medium
     - One rule in both documents. A bit per part and sequence number is set
       by every abort, raised, received or remembered. Each start of c clears
       the whole range that leaves the window, from the last start plus 128
       up to c + 128, modulo 256. Superseded by row 46, which clears the
       range at each post.
     - ``make test-ctrl``, remembered aborts, mark of 200 cleared by the post
       of 72, which checks one cleared value only.
       ``make test-ctrl-rules``, remembered-abort marks, the posts 41 (aborted
       on ring 0), 43, 141, 0 and 41 again, where the second 41 runs ring 0,
       and the cleared range probed at both ends and across the wrap (unit
       level, 2,686 passed, 0 failed for the whole testbench).
   * - 23
     - A different algorithm, ring mask or threshold escapes the digest. With
       ``RD_THRESHOLD`` 8192 at node 5 and 4096 elsewhere, a 6000-byte
       automatic sum runs recursive doubling at node 5 and rings elsewhere.
       The first frames wait at parts the receiver does not run, no digest is
       compared, and every node waits for its watchdog.
     - Medium
     - A first frame of a sequence number that the node has already started,
       for a part it does not run, aborts that part with status 2 and floods
       the abort. An idle ring slice, and the recursive-doubling engine for
       the lowest link it expects nothing on, shows such a frame to control,
       which keeps a bit per part and sequence number in the marks RAM, set at
       the start when the descriptor has the part. Control judges the frame in
       its sequencer, again after every start, and raises the abort as for a
       digest mismatch. The part then drops the frame as remembered aborted.
     - ``make test_digest_mismatch`` (``+test=digest_mismatch``), the ring
       mask, forced algorithm and ``RD_THRESHOLD`` differing at one node.
       Every case passes with seeds 1 and 2 (12 passed, 0 failed each, the odd
       node 2 and 4). In the three cases 62 of 62, 61 of 61 and 61 of 61 parts
       end with status 2 or 7, each within 10.1 us of the case before, against
       the 100 us watchdog. Before the rule was built the ring-mask case
       failed with 32 of 62 parts. ``make test-ring`` and ``make test-rd``,
       first frames of a part left out, kept at the head of an idle slice or
       engine and dropped with their credits after the abort (unit level).
       Both fail when the part does not show the frame or ignores an abort
       while idle. ``make test-ctrl-rules``, the first-frame cases (unit
       level).
   * - 24
     - Two recursive-doubling collectives back to back. A partner done with
       41 sends the first frame of 42 on link 0 while this node is in step 2
       of 41. Read per part, the head-frame rule sees another sequence number
       while 41 still expects frames, and aborts 41.
     - Medium
     - For recursive doubling, whether the running collective still expects
       frames is judged per link.
     - ``make test-rd``, back-to-back collectives (unit level).
       ``make test_completion_order`` posts two recursive-doubling collectives
       back to back at every node, but does not check that a partner's first
       frame of the second met a node still in the first.
   * - 25
     - The late-abort record existed only in the specification. A link is
       lost during the token's second pass, the nodes already passed report
       0, the others report 1 and retry as 42, and nothing at the interface
       tells the first group to join.
     - Medium
     - The interface specification defines the late-abort record and its
       fields, reserves room in the completion queue for one per descriptor
       slot, and has the accelerator treat the collective as failed and post
       the retry with the others.
     - ``make test-ctrl-rules``, late-abort record, a kind-4 record for an
       abort of a released part, forwarded once (unit level).
       ``make test_ecc``, a double error in step 1 of recursive doubling,
       after which each node must end with ECC, or with OK and a late-abort
       record with ECC. For the result see ``runs/system_short.md``. No test
       pulls a cable in the token's second pass, because that test has not
       been written.
   * - 26
     - In polled mode a completion record waits in the ``COMPLETION`` queue
       while its writes are still queued. Register read responses go first,
       so a read can return the record before the writes leave the port.
     - Medium
     - Polled records are held and reach ``COMPLETION`` only when their
       marker passes the head of the outbound result queue, as pushed records
       do. The release count back into the core is listed as crossing X29.
     - ``make test-host``, held records, released only after their writes
       have left the port (unit level). ``make test-ctrl-rules``,
       polled-record hold (unit level).
       ``make test_completion_order`` (``+test=completion_order``), polled
       mode with host stalls, where each record read from ``COMPLETION`` must
       find its results written (5 passed, 0 failed on the RTL of 057e43b,
       whose control unit did not yet hold polled records, so the run does
       not show that the test catches a missing hold).
   * - 27
     - The host port had no timing budget, and the host PLL's feedback and
       phases were not stated. The eye is ±2.5 ns at 100 MHz double data rate,
       and an uncompensated clock-tree insertion delay can sample the next
       transition.
     - Medium
     - The *Timing budget* holds both directions with the accelerator's
       figures marked assumed. The UL PLL takes CLKOP feedback through the
       primary tree (``FEEDBK_PATH`` ``"CLKOP"``), CLKOP at phase 0 and CLKOS
       at 90 degrees for ``hp_tx_clk``.
     - Not done. The clock arrivals of a routed design have not been read and
       checked against the budget.
   * - 28
     - Each ``ODDRX2F`` loads its SCLK-domain bits into the edge-clock domain.
       SCLK comes from CLKOS on the primary tree and ECLK from CLKOP through
       ``ECLKSYNCB``, but the hand-off was in no crossing list and had no
       bound, and nextpnr does not check it.
     - Medium
     - Listed as crossing X30 with a transfer window of ±1.0 ns, assumed
       until checked against the data sheet. Both clock arrivals are read
       from the routed design and ``CLKOS_FPHASE`` is trimmed from the
       result.
     - Not done. Neither clock arrival has been read from a routed design, so
       the bound of X30 is unchecked and ``CLKOS_FPHASE`` is not yet trimmed.
   * - 29
     - A receive reset that drove ``CLKDIVF.RST`` or the ``ECLKSYNCB`` STOP
       input would stop the clock of the divider that must count 16 toggles
       to release it, and the link would stay locked out.
     - Low to medium
     - No reset drives either input, and the PHY ties both low. The receive
       reset is a level while the clock is absent, and its end after the 16
       toggles is the pulse that aligns the ``IDDRX2F`` gearing.
     - ``make test-phy``, cable pulled with its clock and restored, both
       ends retrain. It fails, with no link training, when the receive reset
       is wired to ``CLKDIVF.RST``. ``make test_link_pull`` and
       ``make test_link_pull_rd``, cables pulled with their clocks and
       restored, with both ends reporting the link up again.
       ``make test-system``, ``+reset=receive`` and ``+reset=receive_left``,
       one receive clock stopped for 2 us.
   * - 30
     - The bandwidth budget left out the fetch ramp of round 0. Its 64 KB
       take 83.2 us at 6.30 Gb/s against 66.7 us of link time for its
       reduce-scatter, about 14 to 17 us lost.
     - Low
     - The budget counts the ramp as 16.5 us, which leaves 141.2 us (6.1%)
       instead of 157.7 us for arbitration and credit stalls. Round 0 is
       fetched two segments per ring first, then one per ring per step.
     - ``make test_rate_1mib``, 7.018 Gb/s, where the host port's result
       writes and not the ramp set the rate.
   * - 31
     - A descriptor post waits for the control unit's marks sequencer
       (``control_post`` waits for ``post_ready``). After a core reset the
       marks RAM is cleared over 256 cycles (3.41 us), and the start of
       ``coll_seq`` *c* clears up to 128 numbers, one a cycle (1.76 us with
       the four-cycle decision). A ``DESC_POST`` in the first cycle after a
       core reset or during a sweep, and a read behind it (X28 carries one
       access at a time), are answered later than the interface
       specification's 128 ``clk_host`` cycles (1.28 us).
     - Medium
     - A post is queued without the sequencer, since queuing reads no
       marks, and only the start waits for it. The interface specification
       gives the clearing after a core reset and says that a start can follow
       the previous one by up to 1.76 us. Fixed.
     - ``make test-ctrl``, core reset, a ``DESC_POST`` while the marks are
       still being cleared and a read behind it, each answered within 30
       cycles (unit level). With the post waiting for the sequencer it fails,
       answered after 229 cycles.
   * - 32
     - Polled mode with 16 late-abort records waiting, and a 17th late abort.
       The documents promise an owed bit beside the abort bit and a record
       queued as an entry frees, but the marks word has no owed bit. In the
       RTL a late abort that cannot be placed holds the sequencer busy. With
       about 57 late-abort records not polled, a ``DESC_POST`` then stops
       X28, and the accelerator can never pop ``COMPLETION``, a deadlock.
     - Medium in the documents, the RTL only in an extreme case
     - Proposed: park a record that cannot be placed in a register so that
       other operations pass, and give one rule in the documents. Not fixed.
       Since row 31 a ``DESC_POST`` no longer waits for the sequencer, so X28
       stays open and the accelerator can pop ``COMPLETION``, which frees the
       queue and lets the sequencer go on. Aborts and starts at the node still
       wait meanwhile, and the documents still describe the owed bit.
     - ``make test-ctrl-rules``, record queue of 52, fills 16 late-abort
       records and one owed (unit level, passes). The case of 57 records is
       not tested, so the reasoning above is not shown by a run.
   * - 33
     - X29 names a polled record by kind and ``coll_seq`` only. Two held
       records with one ``coll_seq``, such as a ring completion of 41 held
       behind ring writes and a later recursive-doubling completion of 41, or
       two kind-3 records of one ``coll_seq``, can release the wrong one. A
       ring record can then reach ``COMPLETION`` while its writes are still
       queued.
     - Low
     - Proposed: X29 names the held place or the queue. Not fixed.
     - No test, because none has been written.
   * - 34
     - A word stored poisoned has its check bits inverted (syndrome 0xFF). A
       single flip in it (the flip of bit 0 that ``ECC_INJECT`` makes, or a
       real upset at 16 of the 72 positions) is decoded as a single error.
       For bit 0 the syndrome is 0xF8, the column of data bit 59, so the
       decoder corrects bit 59 and the poison is lost. Wrong data then goes
       on as clean and the status token reports OK. The recursive-doubling
       buffer's second decode sees a single error there and not a clean
       syndrome, so it misses the case too.
     - Medium
     - Poison inverts check bits 0 to 6 only, in the banks and in the
       recursive-doubling buffer. The syndrome 0x7F has odd weight and is no
       column, so it reads as uncorrectable, and any one more flip gives an even
       syndrome, which does too. The buffer knows stored poison by that exact
       syndrome. A second decoder, as first proposed, would have flagged real
       single errors at 16 positions as poison. Fixed.
     - ``make test-ecc-poison`` flips each bit of a poisoned and of a clean
       word in a staging bank and in the buffer, and injects a single flip
       through ``ECC_INJECT`` into a poisoned word. ``make test-rd`` injects
       one into a poisoned input beat at one of sixteen nodes, which must end
       with ECC (4). Both fail with the old pattern.
   * - 35
     - ``ECC_INJECT`` written in the same cycle as a bank's taken pulse kept
       that bank's arm bit set for good.
     - Low
     - The taken bank's bit is cleared and the rest of the write applies, as
       the interface specification gives for ``ECC_INJECT``. Fixed.
     - No test of the same-cycle case, because none has been written.
   * - 36
     - A frame's first beat waits in the ring's skid buffer, because the MAC
       holds ``tx_ready`` low for two cycles after each last beat, when the
       ring's send link goes down. The link took no beat of the frame, so it
       was not dropped, and the slice, which had already handed the beat
       over, waited in its stop state for good. The part never ended at the
       two ends of the pulled cable.
     - High
     - The ring transmit path drops every frame that is under way or waits in
       its skid buffer when the link goes down, up to two frames, and shows
       nothing to the link while it is down. Fixed.
     - ``make test_link_pull`` seed 2 on c92dbc9 failed by it (nodes 0 and 1
       gave no record for rings 0 and 1, 16 passed, 3 failed).
       ``make test-ring-tx-path`` drops the link at every offset around a
       frame boundary and fails on both earlier forms of the path.
   * - 37
     - An idle part judged a head frame stale against its own last job, not
       against the node's last start. With ring collective 10, recursive
       doubling 75 and ring collective 140 posted in turn, a node that starts
       140 after its upstream neighbour drops the first frame of 140, because
       140 is 130 ahead of the ring's last job, and the collective ends with
       digest mismatch or by the watchdog. Any 128 recursive-doubling
       collectives in a row followed by a ring collective do the same.
     - High
     - An idle part no longer drops a first frame for being older than its
       own last job and shows it to control, which judges it against the
       node's last start and the window of the head-frame table. Fixed.
     - ``make test-ring``, first frame 130 ahead of the last job, arriving
       300 cycles before the job, and ``make test-rd``, first frames 130
       ahead of the last job with node 3 posting 600 cycles late (unit
       level). Both fail with the old rule.
   * - 38
     - Node 5 posts collective *c* on rings 0 and 1 and *c* + 1 on rings 2
       and 3, and the others post *c* on all four rings and *c* + 1 on rings 2
       and 3. Node 5's ring 2 starts *c* + 1 at once, so the upstream
       neighbour's first ring-2 frame of *c* meets a running ring and is
       dropped as older. Control never sees it, and rings 2 and 3 of *c* end
       by the watchdog instead of with digest mismatch.
     - Medium
     - A running ring slice or recursive-doubling link keeps a first frame
       older than its job at the head and shows it to control, as an idle
       part does. Control aborts *c* on ring 2 with status 2 and floods it,
       and the slice drops the frame by the remembered abort while it runs
       *c* + 1, whose own abort still applies. A frame that control does not
       abort stays at the head. Fixed.
     - ``make test-ring`` (seed 1) holds the older first frame in front of
       a running job, answered after 4 and after 3000 cycles, then completes
       the job, and aborts a job after such a frame. ``make test-rd`` (seed 1)
       does the same at node 5 of sixteen engines, answered after 4 and 2000
       cycles. Both fail with the old rule. The sixteen-node case with the
       upstream node posting *c* 5 us late has not been run.
   * - 39
     - A counter read returns the events of up to 22 cycles after the
       request, because one adder visits the 23 counters in turn, while the
       interface specification gives the value before an update in the same
       cycle.
     - Low
     - The interface specification gives this rule for counters and an event
       bound of 32 core cycles instead of 16. Fixed in the documents.
     - ``make test-ctrl`` reads counters while they count, but does not
       check either bound.
   * - 40
     - Beyond the code's reach: three flips on a clean word can give the
       syndrome 0x7F and read as stored poison (442 of the triple flips), and
       two flips on top of poison can lose it (1,326 of 2,556 pairs).
     - Low
     - None. SECDED promises neither case.
     - None needed.
   * - 41
     - A part can run while 128 later numbers start, and its mark is then
       cleared under it. Take collective 10, 4 MiB on rings 2 and 3 (about
       17.5 ms), and recursive-doubling collectives 11 to 138 behind it
       (about 1 ms). The start of 138 clears 9 to 10 and sends 10 to the
       slices. A cable of ring 2 is then pulled, ring 2 of 10 aborts with
       status 1, and the mark of 10 and the slice's remembered abort and
       last job are set again. The next clear of 10 comes only at the next
       start of 138, after 10 has been used again, so ring 2 of the new 10
       ends at once with status 7. A node that started 138 only after the abort
       event reached it has the mark cleared and runs the new 10, and its
       ring 2 then ends by its watchdog (5).
     - Medium
     - A descriptor waits at the head while a running collective is 128 or
       more behind it, as the interface specification now says under Start.
       Fixed.
     - ``make test-ctrl-rules``, start window case (unit level).
   * - 42
     - A memory read that the accelerator never answers still stops every
       later read. The ring slice voids it and ends with status 5, but its
       piece waits at the head of the tracking queue, and the packet layer
       matches answers only against the oldest tag. Ring 1's answer to tag
       8 behind a lost tag 7 is discarded as an error, and so is every later
       answer of either queue. All later parts that read then end by their
       watchdogs until a host reset, which the interface specification does
       not say. A change that takes reads skipped by a later answer as lost
       must compare the tag with the whole outstanding range (up to 32), not
       only with the oldest, and must end each skipped piece in the queue of
       its own request (ring or recursive doubling). That piece must be filled
       with poisoned words for a live client, which then ends with status 4,
       or dropped for a voided one, with the room returned. The answer's own
       words must follow those markers. The interface specification must say
       that a skipped request is never answered later, because a late answer
       could match a reused tag, and that the last read before a quiet period
       stays outstanding until a later answer arrives.
     - Medium
     - Reads skipped by a later answer are taken as lost, each in its own
       queue, and their tags are held until a host reset. Fixed.
     - ``make test-host``, void reads, which fails 2 checks (308,667 passed),
       with the traffic not drained and ``HOST_ERRORS`` up by 24 (unit
       level).
   * - 43
     - A failed frame that held an IDLE, START or ACK word anywhere counts as
       a control word at its end, and that can put the loss past 2 us. Take
       an fp16 vector filled with 199.5 (0x5A3C, the IDLE word) on 256-byte
       ring frames, with one data lane of a link stuck 48 ns after a frame's
       START, and the clock still running. The receiver reads the frame to
       its length, 1.03 us after the fault, fails its CRC and counts a
       control word because the first payload word matched IDLE. Nothing
       valid follows, so the window runs out 1.88 us later and the loss is
       declared about 2.9 us after the fault. In random data about one
       256-byte frame in 170 holds such a word.
     - Medium
     - An IDLE, START or ACK word inside a frame counts as a control word
       when it arrives, whether the frame passes or fails, so the window
       restarts before the fault and not at the frame's end. No stuck lane
       forms a control word. Fixed.
     - ``make test-link-port``, a lane stuck at 0 and at 1 from the second
       payload word of a 256-byte ring frame of IDLE-valued words: loss
       declared 1.757 to 1.858 us after the fault on seeds 1 to 6 (49
       passed, 0 failed each), and 2.818 to 2.917 us with 2 failed on the
       receiver of 32c3d98, seeds 1 to 5 (unit level). ``make
       test_stuck_lane`` and ``make test_stuck_lane_one`` on sixteen nodes:
       the receiving end stops its forwarded clock 1.798 and 1.875 us after
       the first stuck bit (seeds 1 and 2, 9 passed, 0 failed each), and
       2.878 and 2.859 us with 1 failed on 32c3d98.
   * - 44
     - An edge update is offered back on the link it came from. Edge 13
       down at version 12 arrived on link 3, 22 cycles after four
       neighbours' tables that changed every entry, and control also offered
       it on link 3. The far end drops it by its version, so the cost is one
       more control frame on that link. An older change of the edge still
       waiting on link 3 was loaded after the update arrived and carried the
       new entry.
     - Low
     - A change is flooded on every live link except its source, and a send
       of that edge still waiting on the source link is dropped. Fixed.
     - ``make test-ctrl-rules`` with ``CTRL_RULES_SEED=2``, the case behind
       four neighbours' tables, 5,415 passed and 1 failed before the fix,
       and seeds 1 to 8 pass after it (unit level).
   * - 45
     - A rejected post that is dropped at the record step has already been
       queued with its flood. In polled mode a post with reason 1 to 9 finds
       room at the digest step, and a completion takes the last room before
       the record step. The post is dropped and sets ``post_dropped``, but the
       other fifteen nodes end all five parts of its number with digest
       mismatch (2), and this node marks the number aborted, so posting it
       again here ends every part with status 7. Had the room been gone a
       cycle earlier, nothing would be flooded and the others would run the
       number into their watchdogs. The accelerator sees only
       ``post_dropped`` in both cases and cannot tell whether the number may
       be posted again.
     - Low
     - An invalid post's record now goes before its flood, so a post dropped
       for want of room floods nothing, and ``post_dropped`` always means the
       number may be posted again. Fixed.
     - None yet. The room has to go in the cycles between the two steps,
       which no testbench arranges.
   * - 46
     - A number posted behind a running collective is taken for an old one.
       Every node posts *L* (16 KB, ring rL), *L* + 100 (ring rL) and
       *L* + 200 (ring rB). A node still running *L* gets the first frame of
       *L* + 200 from an upstream node that has finished *L*. Counted from
       the last start, *L* + 200 is 56 behind it, so control aborts it with
       status 2 everywhere. An abort of *L* + 200 that arrives while *L* runs
       is cleared by the start of *L* + 100, and *L* + 200 then runs into its
       watchdog.
     - High
     - The marks are anchored on the last post. Each post of c after a post
       of p clears p + 128 to c + 127, starts clear nothing, and a number
       counts as started unless it lies after the last start and at most 127
       beyond the last post. Fixed.
     - ``make test-ctrl-rules``, first frame of a collective queued 200
       ahead (L = 10, 44, 100, 170 and 240) and abort of a collective queued
       200 ahead (L = 30, 90 and 160): 252 and 195 passed, 0 failed, and 15
       and 9 failed on the control unit of 32c3d98 (unit level). ``make
       test_queued_ahead`` and ``make test_queued_ahead_abort`` on sixteen
       nodes: 11 and 13 passed, 0 failed on seeds 1 to 4. On 32c3d98 seeds
       2 to 4 fail (18 and 1 checks), and seed 1 fails only the check that
       the timing came about.
   * - 47
     - A late or repeated abort can arrive after the number has been cleared
       for its next use. A node completes 41 and starts 141, and its post of
       0 (115 ahead of 141, legal) clears 41 while another node still runs
       41 and then aborts it. The abort is taken for the next 41, gives no
       late-abort record and ends that 41 with status 7. A second copy of one
       flood that arrives after a post 200 ahead does the same.
     - High
     - Every node counts its posts, frames carry the count's low 13 bits and
       abort events all 20, and the marks are kept per use (rows 53 to 65).
       Fixed.
     - ``make test-ctrl-rules`` (unit level, seeds 1 to 3, 9,260 passed, 0 failed in all), late abort of C after C + 100 and C + 200, then C
       again, second copy of an abort flood, abort of a running L with L +
       100 and L + 200 queued, and abort of L + 256 while L runs. The bench,
       adapted to 8-bit numbers, fails 79 checks on 89fcf03. On sixteen
       nodes (ebc33a0, seeds 1 to 4) ``make test_reuse_late_abort`` and
       ``test_reuse_queued_abort`` pass, and ``test_reuse_second_copy``
       passes on seeds 1 to 3 and misses its timing check on seed 4. On
       89fcf03 they fail 33, 17 and 18 checks.
   * - 48
     - The documents did not say which numbers count as started after a core
       reset. Counted from zero, a first frame of 200 from nodes that kept
       200 queued would end it with status 2 just before the reset node
       posts it again.
     - Medium
     - No number counts as started until the first start after a core
       reset, and both documents say so.
     - None for the reset itself. ``make test-ctrl-rules``, abort marks
       cleared at posts, checks that the first post after a core reset
       clears nothing (unit level).
   * - 49
     - Two posts 127 apart within a microsecond extended one clearing to 254
       numbers, which holds the sequencer for 3.4 us, so an abort flood
       could wait that long at every node it passes.
     - Medium
     - A post waits while the previous post's range is being cleared, so
       the sequencer waits at most 127 cycles (1.69 us). Such a post, and a
       register read behind it, can then take up to 127 ``clk_core`` cycles
       longer than row 31's bound, which the interface specification's
       response times now state.
     - ``make test-ctrl-rules``, abort marks cleared at posts: three posts
       back to back (101, 201 and 211) are answered after 18, 128 and 101
       cycles and clear 102 to 82 (unit level).
   * - 50
     - A post that is not 1 to 127 ahead of the last one was said not to
       move it, but the interface specification named the last such post as
       p, so a post of 200 after 0 and then 50 cleared 72 to 177, marks that
       other nodes may need.
     - Low
     - Every queued or flooded post becomes the last post, and only a post 1
       to 127 ahead of the one before clears anything.
     - ``make test-ctrl-rules``, start beside a running collective 128
       behind: the post of 72 after 200 leaves the mark of 200, and the post
       of 73 clears it once (unit level).
   * - 51
     - A post of a number in use here that also breaks one of rules 1 to 9
       is rejected with a flood, so it aborts the collective of that number
       at every node, which reason 10 is meant to avoid.
     - Low
     - The flood now names the new post's count, which is not the use that
       holds the number, so the running collective is left alone. Fixed with
       counted numbers.
     - None. No test posts a number in use that also breaks rules 1 to 9.
   * - 52
     - With more than 128 numbers between a running collective and the last
       post, an abort of the number 256 beyond it also ends the running one.
       The interface specification mentioned only the lost mark and waiting
       first frames.
     - Low
     - The interface specification says it.
     - None, documents only.
   * - 53
     - A node without a count took it from a table part that crossed its own
       posts. A node reset at count 1000 posts 252, 76 and 176 while a
       neighbour's part with 1000 is on its way, and reads the difference
       against 432 as 512 plus 56, so it takes 944 instead of 1200.
     - High
     - A node without a count holds every post after its first, and takes a
       count only from parts marked as answers, which its neighbours load
       after its request arrived. Both counts are then read at one instant,
       at most 127 apart. Fixed.
     - ``make test-ctrl-rules`` (unit level, seeds 1 to 3, 9,260 passed, 0 failed in all), count taken from a neighbour after a core reset and
       abort of an older use received before the count. Planted faults that
       take a part that is not an answer, or let later posts through, fail
       it.
   * - 54
     - Keeping its own count when a neighbour without one answers locked in
       a wrong count for two neighbours reset together.
     - High
     - A node decides only once every link has answered or two exchange
       periods have passed, takes the count of the oldest answer from a node
       that has a count and has posted, and keeps its own only when no such
       node answers. Fixed.
     - ``make test-ctrl-rules`` (unit level, seeds 1 to 3, 9,260 passed, 0 failed in all), count of the oldest answer from a neighbour that has
       posted, which fails with the first or last answer taken, or with a
       decision on the first answer.
   * - 55
     - A late abort was lost once the next use of its number had started
       here. A node releases 1000 with status 0, posts 1256 (legal once the
       others queue 1200), starts it, and then receives the abort of 1000.
     - High
     - The marks word keeps the marks and status-0 bits of the use 256
       before its own, so the late abort still finds them. Fixed.
     - ``make test-ctrl-rules`` (unit level, seeds 1 to 3, 9,260 passed, 0 failed in all), late abort of C after C + 100, C + 200 and C again,
       which runs. It fails with the earlier use dropped at the start.
   * - 56
     - The 384 rule dropped a late abort of a collective that had run while
       four posts 127 apart queued behind it, 508 behind the last post.
     - High
     - The rule only keeps an old use from taking a word over. An event that
       names the use in the word, or the one before it, is always applied.
       Fixed.
     - ``make test-ctrl-rules`` (unit level, seeds 1 to 3, 9,260 passed, 0 failed in all), late abort of a collective that completed 500 behind
       the last post.
   * - 57
     - The documents looked for an abort only in a running part, so an abort
       of a part that had ended with 0 while another part still wrote
       results seemed lost until the completion.
     - High
     - The control unit already finds the part through its entry until the
       completion is released, and the completion shows the abort's status.
       The specification now says so.
     - Documents only.
   * - 58
     - Posts rejected for reason 10 did not count, so a node where the
       number was still in use fell behind the others' count (0, 100, 130,
       then 256 and 356 rejected at one node, and 420 counted as 164 there).
       Queued collectives that start and end beside a long one can also
       stretch the numbers beyond the 13-bit reach.
     - High
     - Every post that gets a record counts. A queued or started collective
       is matched by its full count, however far behind the last post it
       is (row 76). Fixed.
     - ``make test-ctrl-rules`` (unit level, seeds 1 to 3, 9,260 passed, 0 failed in all), a post rejected for a number in use counts, which fails
       with reason 10 not counted. The span rule has no test.
   * - 59
     - The documents let the start of an older use overwrite a word that
       held a newer use's marks.
     - Medium
     - A start leaves a word that holds a newer use, as the control unit did.
       Documents only.
     - Documents only.
   * - 60
     - A waiting seventeenth late-abort record holds the sequencer, so
       aborts, starts and sweeps stop until the accelerator reads a record.
     - Medium
     - None in this change. Listed in the known issues.
     - None.
   * - 61
     - A node without a count started descriptors while no link was up, and
       its refusal went nowhere.
     - Medium
     - Nothing starts and nothing is raised until the node has a count. A
       node that hears from no link keeps its own count after two exchange
       periods. Fixed.
     - ``make test-ctrl-rules`` (unit level, seeds 1 to 3, 9,260 passed, 0 failed in all), own count kept when no link answers for two exchange
       periods, then asked again.
   * - 62
     - The posting bound before a node's first post was not defined.
     - Low
     - No node posts more than 127 beyond the first collective until every
       node has posted once. Documents only.
     - Documents only.
   * - 63
     - The specification says that a link lost in step 2 of recursive
       doubling ends the collective with status 1 at every node, but twelve
       nodes finish steps 2 and 3 without that edge and report 0, followed by
       a late-abort record.
     - Low
     - None in this change. Listed in the known issues.
     - None.
   * - 64
     - Two list tables of the frame layout did not parse.
     - Low
     - The rows are indented again, and docutils reads both documents without
       a warning.
     - Documents only.
   * - 65
     - Several rules were unclear: which uses the sweep spares, whether the
       post or the start waits for it, and what the accelerator posts after a
       reset.
     - Low
     - The sweep spares uses that are queued, or started and not released.
       Both the next post and every start wait. After a reset the accelerator
       goes on with the common order and retries a lost collective under a
       new number. Documents only.
     - Documents only.
   * - 66
     - Two collectives on different parts end with status 0 within three
       cycles of each other. The sequencer notes the first one's parts some
       cycles after its release, and the second release meanwhile replaces
       them, so the first one's word records the second one's parts. A late
       abort of the first on its own part, once another collective has
       started there, then gives no late-abort record, and an abort of it on
       the other part gives one.
     - Medium
     - The noting takes the parts into the operation when it starts. Fixed.
     - ``make test-ctrl-rules`` (unit level, seeds 1 to 3), two releases 0 to
       4 cycles apart in both orders, then late aborts, 617 passed, 0 failed
       in each. It fails 22 checks on c72b4d1.
   * - 67
     - A node that holds its own count has collective 10 queued and takes an
       abort event of 10. A table part from a neighbour with a count arrives
       three cycles later, so the node gives up its count between the compare
       and the decision. The word apply was registered as a slot match while
       the slot apply read the match live, so the event was neither applied
       nor forwarded.
     - High
     - An event is judged by whether the node had its count when the event
       was taken, and the slot match is registered with the other compares.
       Fixed.
     - ``make test-ctrl-dispatch`` (unit level, 1,071 passed, 0 failed on
       30fbeef), the count given up 1 to 8 cycles after the take. It fails
       6 checks on 3899c9e, at 3 cycles.
   * - 68
     - A count move with its sweep is decided in the cycle an abort event is
       taken. The event's write, which the RAM takes after the sweep began,
       replaces the sweep's write of another word, or writes back a word the
       sweep has passed, so a word of the old count survives.
     - Medium
     - The move sweeps nothing (row 70), and no operation is taken from the
       time the node gives up its count until its words are swept. Fixed.
     - ``make test-ctrl-dispatch`` (unit level, 30fbeef), an abort offered
       6 cycles before to 400 cycles after the fourth answer of a move by
       256. It fails on c72b4d1 one cycle after.
   * - 69
     - The module's opening comment gave the wrong cycle for the decision,
       and the ring transmit path's comment still called the MAC's ready
       combinational.
     - Low
     - Both comments say what is true now.
     - None, comments only.
   * - 70
     - A node that held its own count asks again, and an abort arrives while
       it waits for the answers. The abort is kept under its own number, as
       the documents say, but the move of the count by 256 sweeps the words,
       so the collective it names starts here and runs, and an abort of an
       older use gives a late-abort record from a stale word.
     - High
     - The words are swept when the node gives up its count, after the
       operation under way, and no abort is taken until the sweep ends. A
       release under the given-up count is not noted. Fixed. Aborts that the
       node noted under its own count for a collective not queued or running
       here are forgotten, and the documents say so.
     - ``make test-ctrl-dispatch`` (unit level, 30fbeef), which fails 15
       checks on 7140872.
   * - 71
     - A node holds its own count 10 and posts 137, and two cycles later it
       gives up its count. Four answers give a move of 0 while the post sweep
       runs, so the node has its count again when that sweep ends, and the
       start of 137 is taken in the cycle the word sweep starts. The start's
       write replaces a sweep write, so a word of the given-up count
       survives, and the sweep later empties the word of 137.
     - Medium
     - The sequencer takes no operation while the sweep is wanted. Fixed.
     - ``make test-ctrl-dispatch``, start after the count is given up and
       taken again during a post sweep, which fails on e6c73b8.
   * - 72
     - Collective 10 runs under the node's own count, the node gives up its
       count, the answers give a move of 0, and 10 ends after that. The
       noting finds the word swept and writes nothing, so a later abort of
       10 gives no late-abort record, and a first frame of 10 at a part
       that its descriptor lacks is dropped instead of ending that part with
       status 2.
     - Medium
     - None in 30fbeef, where the documents now say it. The sweep should
       spare the words of started collectives, as the post sweep does.
     - None. Reproduced in a scratch testbench of the dispatch module.
   * - 73
     - A part runs under the node's own count and its engine never ends, and
       the node gives up its count with a move of 256. The move waits for the
       part, its watchdog raises an abort that is not taken without a count,
       and the node holds its posts until a reset, with no status given.
     - High
     - An abort raised here is taken without a count. It ends its part, so
       the move can go on, but it is not sent and writes no marks word.
       Fixed.
     - ``make test-ctrl-dispatch``, watchdog of a part that holds a move of
       the count, which fails 4 checks on e6c73b8.
   * - 74
     - An abort out of reach (10 + 8192) is taken under the node's own
       count, and the count is given up in the same cycle or the next. The
       reach check reads the live count state, so the abort is forwarded and
       queued 10 ends with status 7.
     - Low
     - The reach check uses the count state recorded at the take. Fixed.
     - ``make test-ctrl-dispatch``, abort out of reach with the count given
       up at lag 0 and 1 from the take, which fail 3 checks each on
       e6c73b8.
   * - 75
     - The comment on the marks RAM still says the words are swept after the
       count moves.
     - Low
     - The comment says what is true now.
     - None, comment only.
   * - 76
     - Collective 137 runs on ring 0 while the count moves on by 8,192, and
       an abort of 8,329 on ring 0 arrives, or this node floods one for an
       invalid post of it. The 20-bit match does not take it for 137, but
       the marks word of 137 has the same 5-bit tag, so the event is applied
       there and the engine, which compares 13 bits, aborts 137.
     - Medium
     - An event whose 13-bit number is that of a collective queued or
       started here but whose count is another is dropped. Fixed for
       events. A first frame of such a use is still judged as the live
       one's, and a ring frame of it would be taken by a part that runs the
       live one, which needs the live one to run while its upstream node
       ends it and posts 64 more collectives (known issues).
     - ``make test-ctrl-dispatch``, abort of the use 8192 after a running
       collective, which fails 4 checks without the drop.
   * - 77
     - After a core reset the links stay down for 1,500 cycles and come up,
       and only then does the node post 30, which the neighbours, standing
       at 1,360, have already started. With the worst edges kept from the
       post, 30 runs here and waits for its watchdog. A host reset does not
       start the wait at all, since the node keeps its count.
     - Low to medium
     - Open. Keeping the worst edges while every link is down and refusing
       every start up to 127 beyond the count was tried on 1f47dcc. It
       mends this case but refuses the first collective after every reset
       at every node, though the others had not started it, and the
       sixteen-node reset parts of CI failed 17 checks each for it, so it
       was taken out. A mend needs the neighbours to tell the node, when a
       link comes up, of the aborts it missed (known issues).
     - None. The sixteen-node reset parts of CI cover the recovery that the
       tried mend broke.
   * - 78
     - A node that holds its own count starts 20 with every ring refused, so
       four aborts wait. Its count moves to 276, and the aborts go out with
       the count 20, which names the use 256 earlier at the neighbours.
     - Low
     - The parts' numbers move with the count. Fixed.
     - None in a testbench. The move waits for every entry to end, so only
       an abort that waits across the move is affected.
   * - 79
     - A post in the first cycle after a core reset is refused with status 3
       on every part whenever a neighbour has posted, since the links are
       still training.
     - Low
     - Intended, since the other nodes may have started it. The interface
       specification says so under Resets.
     - ``make test-ctrl-dispatch``, edges down while waiting for a
       neighbour's count.
   * - 80
     - ``control_dispatch`` alone grows from 3,866 to 4,783 LUT4, 1,722 to
       2,005 flip-flops and 291 to 342 CCU2C with the full counts.
     - Medium
     - The move adds only bits 19:8. The rest stays, since a queued
       descriptor can be far behind the last post after rejected posts.
       The fill is listed in the known issues.
     - Whole-design synthesis of the release run.
   * - 81
     - A lane sticks in mid-frame where the rest of the frame already holds
       the stuck value on that lane, so the frame's CRC passes and counts
       for loss detection up to 1.08 us after the fault.
     - Low
     - None needed. The frame arrived intact, so the fault corrupts nothing
       until the first word after it, and loss is declared within the window
       from that word as from any other.
     - ``make test-link-port``, the mid-frame stuck-lane cases.
   * - 82
     - The documents still gave the 3,968 span in the README and row 58, the
       bound of 2,032 for a started collective, the old list of control
       words under Loss detection, and a window between the post and the
       start for the status-3 rule.
     - Low
     - The documents say what is true now.
     - None, documents only.
