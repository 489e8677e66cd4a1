// Collectives queued behind a long one, and a data lane stuck in mid-frame

  // Frames watched by collective: the first frame each node sends on a ring,
  // the distributing status token it forwards, and the abort events it sends
  longint first_frame_ps [MAX_NODES][4][256];
  longint token_out_ps [MAX_NODES][4][256];
  longint abort_out_ps [MAX_NODES][256];
  int     abort_events = 0;

  function automatic void frame_seen(input int node, input longint frame_header);
    int vc, kind, ring, coll_seq, step;
    vc = int'(frame_header[63:62]);
    kind = int'(frame_header[61:60]);
    ring = int'(frame_header[42:41]);
    coll_seq = int'(frame_header[40:33]);
    step = int'(frame_header[31:28]);
    if (vc == 0 && kind == 1) begin
      if (first_frame_ps[node][ring][coll_seq] == 0) first_frame_ps[node][ring][coll_seq] = $time;
    end else if (vc == 0 && kind == 2 && step == 15 && frame_header[22]) begin
      if (token_out_ps[node][ring][coll_seq] == 0) token_out_ps[node][ring][coll_seq] = $time;
    end else if (vc == 2 && kind == 2 && step == 2) begin
      abort_events++;
      if (abort_out_ps[node][coll_seq] == 0) begin
        abort_out_ps[node][coll_seq] = $time;
        $display("[%0t] system_tb: node %0d sends an abort of collective %0d, part %0d, status %0d", $time, node,
                 coll_seq, frame_header[24:22], frame_header[27:25]);
      end
    end
  endfunction

  // Ring orders: rings 0 and 1 run cycle A both ways, rings 2 and 3 cycle B
  localparam int CYCLE_A [16] = '{0, 1, 3, 2, 6, 7, 5, 4, 12, 13, 9, 11, 15, 14, 10, 8};
  localparam int CYCLE_B [16] = '{0, 2, 10, 11, 3, 7, 15, 13, 5, 1, 9, 8, 12, 14, 6, 4};

  function automatic int ring_node(input int ring, input int position);
    int p;
    p = ring[0] ? 15 - (position & 15) : position & 15;
    return ring < 2 ? CYCLE_A[p] : CYCLE_B[p];
  endfunction

  function automatic int ring_position(input int ring, input int node);
    for (int p = 0; p < 16; p++)
      if (ring_node(ring, p) == node) return p;
    return -1;
  endfunction

  // Posts of L, L + 100 and L + 200 at every node. L runs 16 KB on ring 0 and
  // takes about nine token hops longer to end at node 11 than at node 3, which
  // sends ring 3 to node 11. Node 3 then starts L + 200 and sends its first
  // frame to node 11 while node 11 still runs L, so the frame waits there
  // behind two queued posts. With abort set, the direction from node 7 to
  // node 3 is pulled once node 3 has sent that frame. Node 3 aborts L + 200 on
  // ring 3 with link down, and the event reaches nodes that still run L.
  localparam int QUEUED_RING = 0;
  localparam int BEHIND_RING = 3;
  localparam int QUEUED_WATCHED = 11;

  task automatic test_queued_ahead(input bit abort);
    collective_t leader, ahead, behind;
    record_t records_of [MAX_NODES];
    bit found [MAX_NODES];
    int sender, upstream, link, early, heard, matching, code;
    longint pull_ps, latest;
    string nodes_early, nodes_heard;
    bit ok;

    sender = ring_node(BEHIND_RING, ring_position(BEHIND_RING, QUEUED_WATCHED) - 1);
    upstream = ring_node(BEHIND_RING, ring_position(BEHIND_RING, QUEUED_WATCHED) - 2);
    link = $clog2(sender ^ upstream);
    $display("system_tb: queued ahead, node %0d sends ring %0d to node %0d from ring %0d position %0d against %0d%s",
             sender, BEHIND_RING, QUEUED_WATCHED, QUEUED_RING, ring_position(QUEUED_RING, sender),
             ring_position(QUEUED_RING, QUEUED_WATCHED),
             abort ? $sformatf(", link %0d from node %0d to be pulled", link, upstream) : "");

    // The watchdog ends a part that waits for frames that never come
    for (int n = 0; n < NODES; n++) reg_write(n, REG_WATCHDOG, 100);
    frame_watch = 1'b1;
    leader = collective(20, 0, 0, 1 << QUEUED_RING, ALG_RINGS, 2, 16384);
    ahead = collective(120, 0, 0, 1 << QUEUED_RING, ALG_RINGS, 2, 512);
    behind = collective(220, 0, 0, 1 << BEHIND_RING, ALG_RINGS, 2, 512);
    for (int n = 0; n < NODES; n++) begin
      post(n, leader);
      post(n, ahead);
      post(n, behind);
    end

    // Pull once the sender runs L + 200
    pull_ps = -1;
    if (abort) begin
      while (first_frame_ps[sender][BEHIND_RING][behind.coll_seq] == 0 && $time < 64'(timeout_us) * 1_000_000)
        #(10_000);
      pull_ps = $time;
      cable_pulled[cable_index(upstream, link)] = 1'b1;
      $display("[%0t] system_tb: queued ahead, link %0d from node %0d to node %0d pulled", $time, link, upstream,
               sender);
    end

    collect(leader, 400_000_000);
    collect(ahead, 100_000_000);

    // The first frame of L + 200 from the upstream node on its ring, sent at
    // least 0.5 us before this node forwarded the token that ends L here
    early = 0;
    heard = 0;
    nodes_early = "";
    nodes_heard = "";
    for (int n = 0; n < NODES; n++) begin
      int from;
      longint sent_ps, ended_ps;
      from = ring_node(BEHIND_RING, ring_position(BEHIND_RING, n) - 1);
      sent_ps = first_frame_ps[from][BEHIND_RING][behind.coll_seq];
      ended_ps = token_out_ps[n][QUEUED_RING][leader.coll_seq];
      if (ended_ps == 0) continue;
      if (sent_ps != 0 && sent_ps + 500_000 < ended_ps) begin
        early++;
        nodes_early = {nodes_early, $sformatf(" %0d", n)};
        $display("system_tb: queued ahead, the first frame of %0d from node %0d left %0.2f us before node %0d ended %0d",
                 behind.coll_seq, from, real'(ended_ps - sent_ps) / 1.0e6, n, leader.coll_seq);
      end
      if (abort_out_ps[n][behind.coll_seq] != 0 && abort_out_ps[n][behind.coll_seq] < ended_ps) begin
        heard++;
        nodes_heard = {nodes_heard, $sformatf(" %0d", n)};
      end
    end
    check(early > 0, $sformatf("queued ahead: the first frame of %0d reached %0d nodes while they still ran %0d (nodes%s)",
                               behind.coll_seq, early, leader.coll_seq, nodes_early));

    if (!abort) begin
      collect(behind, 100_000_000);
      check(abort_events == 0, $sformatf("queued ahead: %0d abort events sent", abort_events));
      return;
    end

    // Link down on ring 3 where it ran, aborted earlier where it had not started
    check(heard > 0, $sformatf("queued ahead: the abort of %0d reached %0d nodes while they still ran %0d (nodes%s)",
                               behind.coll_seq, heard, leader.coll_seq, nodes_heard));
    wait_all_completions(behind.coll_seq, -1, 200_000_000, records_of, found);
    matching = 0;
    latest = -1;
    for (int n = 0; n < NODES; n++) begin
      if (!found[n]) begin
        error($sformatf("queued ahead: node %0d gave no record for %0d", n, behind.coll_seq));
        continue;
      end
      code = part_status(records_of[n].word0, BEHIND_RING);
      $display("system_tb: queued ahead, node %0d record %h %0.2f us after the pull", n, records_of[n].word0,
               real'(records_of[n].time_ps - pull_ps) / 1.0e6);
      if (records_of[n].word0[3:0] == KIND_COMPLETION && records_of[n].word0[23:4] == 20'hFFF0F + (code << 4)
          && (code == ST_LINK_DOWN || code == ST_REFUSED || code == ST_ABORTED))
        matching++;
      if (records_of[n].time_ps > latest) latest = records_of[n].time_ps;
    end
    check(matching == NODES, $sformatf("queued ahead: %0d of %0d nodes end %0d on ring %0d with link down (1), refused (3) or aborted earlier (7)",
                                       matching, NODES, behind.coll_seq, BEHIND_RING));
    check(latest >= 0 && latest - pull_ps <= 20_000_000,
          $sformatf("queued ahead: last record of %0d %0.2f us after the pull against 20 us", behind.coll_seq,
                    real'(latest - pull_ps) / 1.0e6));
    tb_collective_free(behind.id);

    cable_pulled[cable_index(upstream, link)] = 1'b0;
    wait_rings_up(300_000_000, ok);
    check(ok, "queued ahead: rings up at every node after the restore");
  endtask

  // A 32 KB int32 max on four rings, every input word 0x5A3C5A3C, so that
  // every payload word has the value of IDLE. One lane of a link sticks after
  // the first payload word of a 256-byte frame, and the receiving end must
  // stop its forwarded clock within 2.0 us of the first stuck bit. The vector
  // is one short block of 64 equal segments, so ring r holds quarter r.
  task automatic test_stuck_lane();
    collective_t c;
    record_t records_of [MAX_NODES];
    bit found [MAX_NODES];
    int sender, link, receiver, lane, stuck_value, cable, ring, aborted, ok_nodes, faults;
    longint lead_us, arrival_ps, changed_ps, declared_ps, latest;
    logic level;
    real measured_us;

    stuck_value = 0;
    void'($value$plusargs("stuck_value=%d", stuck_value));
    lead_us = 20;
    void'($value$plusargs("lead_us=%d", lead_us));

    // A link between word-mode nodes, also on the mixed model
    sender = random_range(STREAM_TEST, 2, NODES - 1);
    do link = random_range(STREAM_TEST, 0, 3);
    while ((sender ^ (1 << link)) < 2);
    receiver = sender ^ (1 << link);
    lane = random_range(STREAM_TEST, 0, 3);
    cable = cable_index(sender, link);
    ring = -1;
    for (int r = 0; r < 4; r++)
      if (ring_node(r, ring_position(r, sender) + 1) == receiver) ring = r;
    aborted = ring < 2 ? 'h3 : 'hC;
    $display("system_tb: stuck lane %0d at %0d from node %0d to node %0d on link %0d, ring %0d", lane, stuck_value,
             sender, receiver, link, ring);

    c = collective(1, 3, 1, 'hF, ALG_RINGS, 2, 32768);
    pattern_length = c.length;
    for (int n = 0; n < NODES; n++) pattern_dst[n] = c.dst[n];
    pattern_seq = c.coll_seq;
    post_all(c);
    #(lead_us * 1_000_000);

    lane_stuck_lane = lane;
    lane_stuck_value = stuck_value[0];
    lane_stuck_armed[cable] = 1'b1;
    while (!lane_stuck_on[cable] && $time < 64'(timeout_us) * 1_000_000) #(10_000);
    arrival_ps = lane_stuck_ps + longint'(cable_delay_ps[cable]) + 30_000;

    // Clock stop at the receiving end, seen as no edge for 100 ns
    level = lnk_tx_clk[receiver][link];
    changed_ps = $time;
    while ($time - changed_ps < 100_000 && longint'($time) - arrival_ps < 10_000_000) begin
      #(1000);
      if (lnk_tx_clk[receiver][link] !== level) begin
        level = lnk_tx_clk[receiver][link];
        changed_ps = $time;
      end
    end
    declared_ps = $time - changed_ps >= 100_000 ? changed_ps : -1;
    measured_us = real'(declared_ps - arrival_ps) / 1.0e6;
    check(lane_stuck_on[cable] && declared_ps >= 0 && declared_ps - arrival_ps < 2_000_000,
          $sformatf("stuck lane: node %0d stops its forwarded clock on link %0d %0.3f us after the first stuck bit, against 2.0 us",
                    receiver, link, declared_ps < 0 ? -1.0 : measured_us));

    // Rings of the lost edge abort with link down, the other two end OK
    wait_all_completions(c.coll_seq, -1, 400_000_000, records_of, found);
    ok_nodes = 0;
    latest = -1;
    for (int n = 0; n < NODES; n++) begin
      bit good;
      if (!found[n]) begin
        error($sformatf("stuck lane: node %0d gave no record", n));
        continue;
      end
      good = records_of[n].word0[3:0] == KIND_COMPLETION && records_of[n].word0[7:4] == ST_UNUSED;
      for (int p = 0; p < 4; p++) begin
        good &= part_status(records_of[n].word0, p) == (aborted[p] ? ST_LINK_DOWN : ST_OK);
        if (!aborted[p]) good &= pattern_once[n][p] == 8192;
      end
      good &= pattern_faults[n] == 0;
      if (good) ok_nodes++;
      else error($sformatf("stuck lane: node %0d record %h, bytes written once by quarter %0d %0d %0d %0d, %0d faults",
                           n, records_of[n].word0, pattern_once[n][0], pattern_once[n][1], pattern_once[n][2],
                           pattern_once[n][3], pattern_faults[n]));
    end
    check(ok_nodes == NODES,
          $sformatf("stuck lane: %0d of %0d nodes end rings %0s with link down and the others with OK and every byte 5A3C written once",
                    ok_nodes, NODES, ring < 2 ? "0 and 1" : "2 and 3"));

    // Part-abort records within the abort budget
    for (int n = 0; n < NODES; n++) begin
      node_queues q;
      longint at_ps;
      q = queues(n);
      at_ps = -1;
      foreach (q.abort_records[i])
        if (int'(q.abort_records[i].word0[31:24]) == c.coll_seq && q.abort_records[i].word0[3:0] == KIND_PART_ABORT
            && at_ps < 0)
          at_ps = q.abort_records[i].time_ps;
      if (at_ps < 0) error($sformatf("stuck lane: node %0d gave no part-abort record", n));
      else if (at_ps > latest) latest = at_ps;
    end
    check(latest >= 0 && latest - arrival_ps <= 20_000_000,
          $sformatf("stuck lane: last part-abort record %0.2f us after the first stuck bit against 20 us",
                    real'(latest - arrival_ps) / 1.0e6));
    tb_collective_free(c.id);
    pattern_seq = -1;
    lane_stuck_armed[cable] = 1'b0;
    lane_stuck_on[cable] = 1'b0;
  endtask
