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
fails on the plan as it stood. Nothing was run for the review itself. A test
marked planned does not exist yet. A change to the architecture gets the same
review before it is adopted.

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
       ``make test-system``, eight sixteen-node parts with a bit error on
       every cable every 20 us, replayed with no link lost outside the reset
       cases. ``make test_rate_1mib``, full load on every link with no link
       lost. ``make test_link_pull``, the loss reported at both ends 0.80 and
       0.85 us after a pull.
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
       ``tests/system/test_link_pull.sv`` with a post during retraining
       (planned). ``tests/system/test_digest_mismatch.sv`` (planned).
       ``make test-system``, the rings come up at every node after each
       domain reset and the next collective passes.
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
       ``make test-system``, the host, core, right-transmit, receive and
       always-on domains each reset alone at a random node in mid-traffic,
       with an ID read in the first cycle after release (the left-transmit
       reset is not run).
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
       up 5.0 us after the restore. ``tests/system/test_neighbour_reset.sv``
       (planned).
   * - 7
     - A double-bit bank error makes one node abort its ring part alone. The
       nodes after it on the ring wait for frames that do not come, with all
       links up.
     - Medium
     - The word goes on with the frame's poison bit set, results derived from
       it stay poisoned, and all nodes end the part with the ECC status.
     - ``make test-ring``, double-bit bank error and poisoned frame received,
       and ``make test-rd``, double error, poisoned at every node (unit level).
       ``tests/system/test_ecc.sv``, single and double errors (planned).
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
       ``tests/system/test_completion_order.sv``, memory compared when the
       record arrives and no write after it (planned).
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
       ``tests/system/test_link_pull.sv`` with a recursive-doubling
       collective in step 2 (planned).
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
       ``tests/system/test_late_post.sv`` (planned).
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
       downstream, position 0 (unit level). ``tests/system/test_ecc.sv`` with
       an error injected in all-gather (planned).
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
       ``tests/system/test_rd_latency.sv`` behind ring traffic, timed to the
       last result word (planned).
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
       ``tests/system/test_edge_versions.sv``, both ends reset during a repair
       (planned).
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
       ``tests/system/test_link_pull.sv``, part-abort record at every node
       within 20 us (planned).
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
       (unit level). ``tests/system/test_short_collectives.sv`` with skewed
       posts (planned).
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
       ``tests/system/test_rd_latency.sv`` behind ring traffic with a table
       exchange due (planned). ``tests/system/test_link_pull.sv`` with a
       recursive-doubling collective on the flood path (planned).
   * - 22
     - The two documents gave different remembered-abort rules, and both fail
       on legal sequences. With posts 41 (aborted on ring 0), 141, 0 and 41,
       each 1 to 127 ahead, the specification's rule clears 13, 128 and 169
       but never 41, so the new 41 completes with status 7 without running.
     - Medium
     - One rule in both documents. A bit per part and sequence number is set
       by every abort, raised, received or remembered. Each start of c clears
       the whole range that leaves the window, from the last start plus 128
       up to c + 128, modulo 256.
     - ``make test-ctrl``, remembered aborts, mark of 200 cleared by the post
       of 72, which checks one cleared value only.
       ``tests/unit/ctrl/`` with the post sequence 41, 141, 0, 41 (planned).
   * - 23
     - A different algorithm, ring mask or threshold escapes the digest. With
       ``RD_THRESHOLD`` 8192 at node 5 and 4096 elsewhere, a 6000-byte
       automatic sum runs recursive doubling at node 5 and rings elsewhere.
       The first frames wait at parts the receiver does not run, no digest is
       compared, and every node waits for its watchdog.
     - Medium
     - A first frame of a sequence number that the node has already started,
       for a part it does not run, aborts that part with status 2 and floods
       the abort.
     - ``tests/system/test_digest_mismatch.sv`` with a threshold, a forced
       algorithm and a ring mask differing at one node (planned).
   * - 24
     - Two recursive-doubling collectives back to back. A partner done with
       41 sends the first frame of 42 on link 0 while this node is in step 2
       of 41. Read per part, the head-frame rule sees another sequence number
       while 41 still expects frames, and aborts 41.
     - Medium
     - For recursive doubling, whether the running collective still expects
       frames is judged per link.
     - ``tests/unit/rd_engine/`` and ``tests/system/test_short_collectives.sv``
       with back-to-back short collectives (planned).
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
     - ``tests/system/test_link_pull.sv`` with the pull in the token's second
       pass (planned).
   * - 26
     - In polled mode a completion record waits in the ``COMPLETION`` queue
       while its writes are still queued. Register read responses go first,
       so a read can return the record before the writes leave the port.
     - Medium
     - Polled records are held and reach ``COMPLETION`` only when their
       marker passes the head of the outbound result queue, as pushed records
       do. The release count back into the core is listed as crossing X29.
     - ``make test-host``, held records, released only after their writes
       have left the port (unit level).
       ``tests/system/test_completion_order.sv`` in polled mode (planned).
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
     - Clock arrival of the routed design read and checked against the budget
       at release (planned).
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
     - Both clock arrivals of the routed design against the bound of X30
       (planned).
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
       is wired to ``CLKDIVF.RST``. ``tests/system/test_link_pull.sv``
       (planned).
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
