// A coll_seq used again while an abort of its earlier use still travels, and a
// core reset once the count of posts has passed 256

  // Abort events as they leave each link, and the count state of the last
  // table part each node sent
  typedef struct {
    longint time_ps;
    int     node;
    int     link;
    int     part;
    int     coll_seq;
    int     count;
    int     status;
    int     origin;
  } event_sent_t;

  event_sent_t events_sent [$];
  longint      table_header [MAX_NODES];

  function automatic void link_frame_seen(input int node, input int link, input longint frame_header);
    event_sent_t e;
    if (frame_header[63:62] != 2 || frame_header[61:60] != 2) return;
    if (frame_header[31:28] == 1) table_header[node] = frame_header;
    if (frame_header[31:28] != 2) return;
    e.time_ps = $time;
    e.node = node;
    e.link = link;
    e.part = int'(frame_header[24:22]);
    e.coll_seq = int'(frame_header[40:33]);
    e.count = int'({frame_header[15:9], frame_header[20:16], frame_header[40:33]});
    e.status = int'(frame_header[27:25]);
    e.origin = int'(frame_header[3:0]);
    events_sent.push_back(e);
  endfunction

  // Count, age and flags of a table part header
  function automatic string count_state(input longint frame_header);
    return $sformatf("count %0d, age %0d, synced %0d, posted %0d, request %0d",
                     int'({frame_header[15:9], frame_header[20:16], frame_header[40:33]}),
                     int'(frame_header[5:0]), frame_header[8], frame_header[7], frame_header[6]);
  endfunction

  // First abort of a part and coll_seq that a node sent, at or after a time,
  // -1 for none
  function automatic longint first_sent_by(input int node, input int part, input int coll_seq,
                                           input longint since_ps);
    longint first;
    first = -1;
    foreach (events_sent[i])
      if (events_sent[i].node == node && events_sent[i].part == part && events_sent[i].coll_seq == coll_seq
          && events_sent[i].time_ps >= since_ps && (first < 0 || events_sent[i].time_ps < first))
        first = events_sent[i].time_ps;
    return first;
  endfunction

  // Copies of an abort that the neighbours of a node sent towards it in a
  // window of time, and the first of them
  function automatic int copies_to(input int node, input int part, input int coll_seq, input longint from_ps,
                                   input longint until_ps);
    int n;
    n = 0;
    foreach (events_sent[i])
      if ((events_sent[i].node ^ (1 << events_sent[i].link)) == node && events_sent[i].part == part
          && events_sent[i].coll_seq == coll_seq && events_sent[i].time_ps >= from_ps
          && events_sent[i].time_ps < until_ps)
        n++;
    return n;
  endfunction

  function automatic longint first_copy_to(input int node, input int part, input int coll_seq,
                                           input longint since_ps);
    longint first;
    first = -1;
    foreach (events_sent[i])
      if ((events_sent[i].node ^ (1 << events_sent[i].link)) == node && events_sent[i].part == part
          && events_sent[i].coll_seq == coll_seq && events_sent[i].time_ps >= since_ps
          && (first < 0 || events_sent[i].time_ps < first))
        first = events_sent[i].time_ps;
    return first;
  endfunction

  // Sends of one abort repeated on a link before a time: a node forwards each
  // event once, so more than one send of it on a link is a second flood
  function automatic int repeated_sends(input int part, input int coll_seq, input longint until_ps,
                                        output string where);
    int sends [MAX_NODES][4];
    int repeats;
    repeats = 0;
    where = "";
    for (int n = 0; n < MAX_NODES; n++) sends[n] = '{0, 0, 0, 0};
    foreach (events_sent[i])
      if (events_sent[i].part == part && events_sent[i].coll_seq == coll_seq && events_sent[i].time_ps < until_ps)
        sends[events_sent[i].node][events_sent[i].link]++;
    for (int n = 0; n < NODES; n++)
      for (int d = 0; d < 4; d++)
        if (sends[n][d] > 1) begin
          repeats++;
          where = {where, $sformatf(" %0d/%0d", n, d)};
        end
    return repeats;
  endfunction

  // The completion record of a collective at one node, polled every 10 ns so
  // that the accelerator can answer it at once
  task automatic wait_record_now(input int node, input int coll_seq, input longint timeout_ps,
                                 output record_t record, output bit found);
    node_queues q;
    longint start;
    q = queues(node);
    start = $time;
    found = 1'b0;
    while (!found && $time - start < timeout_ps) begin
      foreach (q.records[i])
        if (!found && int'(q.records[i].word0[31:24]) == coll_seq) begin
          record = q.records[i];
          q.records.delete(i);
          found = 1'b1;
        end
      if (!found) #(10_000);
    end
  endtask

  // Empty descriptors are posted with DESC_POST alone, so the source,
  // destination and length are written ahead
  task automatic prepare_empty(input int node, input collective_t c);
    reg_write(node, REG_DESC_SRC, c.src[node]);
    reg_write(node, REG_DESC_DST, c.dst[node]);
    reg_write(node, REG_DESC_LEN, 0);
  endtask

  // Posts a prepared empty collective. The read behind it is answered once
  // it is queued, which bounds the time of the post.
  task automatic post_prepared(input int node, input collective_t c, output longint posted_ps);
    longint value;
    int code;
    recorded[node][c.coll_seq] = 1'b0;
    reg_write(node, REG_DESC_POST, post_word(c));
    reg_read(node, REG_DESC_STATUS, value, code);
    posted_ps = code == 0 ? $time : -1;
  endtask

  // Late-abort records of a collective at a node since a time
  function automatic int late_aborts(input int node, input int coll_seq, input longint since_ps,
                                     output longint word0);
    node_queues q;
    int n;
    q = queues(node);
    n = 0;
    word0 = 0;
    foreach (q.abort_records[i])
      if (q.abort_records[i].word0[3:0] == KIND_LATE_ABORT && int'(q.abort_records[i].word0[31:24]) == coll_seq
          && q.abort_records[i].time_ps >= since_ps) begin
        n++;
        word0 = q.abort_records[i].word0;
      end
    return n;
  endfunction

  // Part-abort and late-abort records of a collective since a time
  function automatic int abort_records_since(input int node, input int coll_seq, input longint since_ps);
    node_queues q;
    int n;
    q = queues(node);
    n = 0;
    foreach (q.abort_records[i])
      if (int'(q.abort_records[i].word0[31:24]) == coll_seq && q.abort_records[i].time_ps >= since_ps) n++;
    return n;
  endfunction

  // Every node posts C (1 KB on ring r) and C + 100 (empty) behind it, and
  // the ring is cut between positions 14 and 15 once position 13 has
  // forwarded the distributing token. Position 15 never gets it and ends C
  // with link down, and its abort reaches the nodes that ended C with OK.
  // Each node posts C + 200 (empty) the moment its record of C arrives, mostly
  // ahead of the abort. C + 100 goes in with C because no node may post C +
  // 200 before every node has posted C + 100. A node that ended C with OK
  // then gives a late-abort record, and C posted again (512 bytes, the count
  // C + 256) must run with OK everywhere.
  task automatic test_reuse_late_abort();
    collective_t first, hundred, two_hundred, again;
    record_t first_of [MAX_NODES];
    bit found [MAX_NODES];
    longint posted_ps [MAX_NODES];
    int ring, trigger, cut_from, cut_to, link, done, ok_nodes, failed_nodes, late, situation, code;
    longint pull_ps, again_ps, arrival, word0;
    string nodes_late;
    bit ok;

    ring = random_range(STREAM_TEST, 0, 3);
    trigger = ring_node(ring, 13);
    cut_from = ring_node(ring, 14);
    cut_to = ring_node(ring, 15);
    link = $clog2(cut_from ^ cut_to);
    $display("system_tb: late abort of a reused coll_seq on ring %0d, cable %0d-%0d cut once node %0d forwards the token",
             ring, cut_from, cut_to, trigger);

    frame_watch = 1'b1;
    first = collective(60, 0, 0, 1 << ring, ALG_RINGS, 0, 1024);
    hundred = collective(160, 0, 0, 1 << ring, ALG_RINGS, 0, 0);
    two_hundred = collective(4, 0, 0, 1 << ring, ALG_RINGS, 0, 0);
    for (int n = 0; n < NODES; n++) begin
      post(n, first);
      post(n, hundred);
      prepare_empty(n, two_hundred);
    end

    done = 0;
    for (int n = 0; n < NODES; n++)
      fork
        automatic int k = n;
        begin
          wait_record_now(k, first.coll_seq, 300_000_000, first_of[k], found[k]);
          posted_ps[k] = -1;
          if (found[k]) post_prepared(k, two_hundred, posted_ps[k]);
          done++;
        end
      join_none

    while (token_out_ps[trigger][ring][first.coll_seq] == 0 && $time < 64'(timeout_us) * 1_000_000) #(10_000);
    pull_cable(cut_from, link, 1'b1);
    pull_ps = $time;
    $display("[%0t] system_tb: cable %0d-%0d pulled", $time, cut_from, cut_to);
    while (done < NODES) #(POLL_PS);
    #(20_000_000);
    pull_cable(cut_from, link, 1'b0);

    // OK where the token passed, link down where it did not
    ok_nodes = 0;
    failed_nodes = 0;
    late = 0;
    situation = 0;
    nodes_late = "";
    for (int n = 0; n < NODES; n++) begin
      if (!found[n]) begin
        error($sformatf("late abort: node %0d gave no record for %0d", n, first.coll_seq));
        continue;
      end
      code = part_status(first_of[n].word0, ring);
      if (code == ST_OK && record_ok(first, first_of[n].word0, 1 << ring)) begin
        ok_nodes++;
        check(tb_check_result(first.id, n, 1 << ring, 1) == 0,
              $sformatf("late abort: node %0d holds the reference result of the first %0d", n, first.coll_seq));
        arrival = first_copy_to(n, ring, first.coll_seq, pull_ps);
        if (posted_ps[n] >= 0 && arrival > posted_ps[n]) begin
          situation++;
          nodes_late = {nodes_late, $sformatf(" %0d", n)};
        end
        $display("system_tb: late abort, node %0d ended %0d with OK, posted %0d %0.2f us after the pull, first abort sent to it %0.2f us after",
                 n, first.coll_seq, two_hundred.coll_seq, real'(posted_ps[n] - pull_ps) / 1.0e6,
                 real'(arrival - pull_ps) / 1.0e6);
        if (late_aborts(n, first.coll_seq, pull_ps, word0) == 1 && word0[3:0] == KIND_LATE_ABORT
            && part_status(word0, ring) == ST_LINK_DOWN && word0[23:4] == (20'hFFFFF & ~(20'hE << (16 - 4 * ring))))
          late++;
        else error($sformatf("late abort: node %0d gave %0d late-abort records for %0d, last %h", n,
                             late_aborts(n, first.coll_seq, pull_ps, word0), first.coll_seq, word0));
      end else if (code == ST_LINK_DOWN && first_of[n].word0[3:0] == KIND_COMPLETION) begin
        failed_nodes++;
        check(late_aborts(n, first.coll_seq, 0, word0) == 0,
              $sformatf("late abort: node %0d ended %0d with link down and gives no late-abort record", n,
                        first.coll_seq));
      end else error($sformatf("late abort: node %0d record %h for the first %0d", n, first_of[n].word0,
                               first.coll_seq));
    end
    check(ok_nodes >= 14 && failed_nodes >= 1 && ok_nodes + failed_nodes == NODES,
          $sformatf("late abort: the first %0d ends with OK at %0d nodes and link down at %0d", first.coll_seq,
                    ok_nodes, failed_nodes));
    check(late == ok_nodes, $sformatf("late abort: %0d of the %0d nodes that ended %0d with OK give a late-abort record with link down",
                                      late, ok_nodes, first.coll_seq));
    check(situation > 0, $sformatf("late abort: the abort of %0d reached %0d nodes after their post of %0d (nodes%s)",
                                   first.coll_seq, situation, two_hundred.coll_seq, nodes_late));
    tb_collective_free(first.id);
    collect(hundred, 50_000_000);
    collect(two_hundred, 50_000_000);

    // C again, 56 ahead of C + 200
    wait_rings_up(300_000_000, ok);
    check(ok, "late abort: rings up at every node after the restore");
    again = collective(60, 0, 0, 1 << ring, ALG_RINGS, 0, 512);
    again_ps = $time;
    run_collective(again, 100_000_000);
    for (int n = 0; n < NODES; n++)
      check(abort_records_since(n, again.coll_seq, again_ps) == 0,
            $sformatf("late abort: node %0d gives no abort record for the second %0d", n, again.coll_seq));
  endtask

  // Every node posts W (empty). Every node but X then posts C (16 KB on ring
  // r) and C + 100 (empty) behind it, and once C runs X posts C with a
  // reserved bit set and C + 100. X floods the abort of C, and every node
  // posts C + 200 (empty) the moment it has passed on its first copy, which
  // ended its running C. Later copies of the same flood then reach nodes
  // after their post of C + 200, and must be dropped as copies: no node
  // passes the abort on twice, and C posted again runs with OK everywhere.
  task automatic test_reuse_second_copy();
    collective_t warm_up, first, hundred, two_hundred, again;
    record_t records_of [MAX_NODES];
    bit found [MAX_NODES];
    longint posted_ps [MAX_NODES];
    longint forwarded_ps [MAX_NODES];
    int ring, origin, done, started, matching, situation, repeats, code;
    longint again_ps, fault_ps;
    string nodes_late, where;
    bit good;

    ring = random_range(STREAM_TEST, 0, 3);
    origin = random_range(STREAM_TEST, 0, NODES - 1);
    $display("system_tb: second copy of an abort, ring %0d, node %0d posts the collective with a reserved bit set",
             ring, origin);

    frame_watch = 1'b1;
    warm_up = collective(70, 0, 0, 1 << ring, ALG_RINGS, 0, 0);
    run_collective(warm_up, 50_000_000);
    first = collective(90, 0, 0, 1 << ring, ALG_RINGS, 2, 16384);
    hundred = collective(190, 0, 0, 1 << ring, ALG_RINGS, 0, 0);
    two_hundred = collective(34, 0, 0, 1 << ring, ALG_RINGS, 0, 0);
    for (int n = 0; n < NODES; n++)
      if (n != origin) begin
        post(n, first);
        post(n, hundred);
        prepare_empty(n, two_hundred);
      end

    done = 0;
    for (int n = 0; n < NODES; n++)
      fork
        automatic int k = n;
        begin
          forwarded_ps[k] = -1;
          posted_ps[k] = -1;
          while (forwarded_ps[k] < 0 && $time < 64'(timeout_us) * 1_000_000) begin
            forwarded_ps[k] = first_sent_by(k, ring, first.coll_seq, 0);
            if (forwarded_ps[k] < 0) #(10_000);
          end
          if (forwarded_ps[k] >= 0) post_prepared(k, two_hundred, posted_ps[k]);
          done++;
        end
      join_none

    // the fault, once every other node has sent its first frame of C
    do begin
      #(100_000);
      started = 0;
      for (int n = 0; n < NODES; n++) if (n != origin && first_frame_ps[n][ring][first.coll_seq] != 0) started++;
    end while (started < NODES - 1 && $time < 64'(timeout_us) * 1_000_000);
    fault_ps = $time;
    recorded[origin][first.coll_seq] = 1'b0;
    reg_write(origin, REG_DESC_SRC, first.src[origin]);
    reg_write(origin, REG_DESC_DST, first.dst[origin]);
    reg_write(origin, REG_DESC_LEN, first.length);
    reg_write(origin, REG_DESC_POST, post_word(first) | 'h1000);
    post(origin, hundred);
    prepare_empty(origin, two_hundred);
    while (done < NODES) #(POLL_PS);
    #(20_000_000);

    // invalid at X, digest mismatch where it ran
    wait_all_completions(first.coll_seq, -1, 100_000_000, records_of, found);
    matching = 0;
    for (int n = 0; n < NODES; n++) begin
      if (!found[n]) begin
        error($sformatf("second copy: node %0d gave no record for %0d", n, first.coll_seq));
        continue;
      end
      code = part_status(records_of[n].word0, ring);
      good = records_of[n].word0[3:0] == KIND_COMPLETION;
      if (n == origin) good &= records_of[n].word0[39:32] == 'h46 && code == ST_UNUSED;
      else good &= code == ST_DIGEST;
      if (good) matching++;
      else error($sformatf("second copy: node %0d record %h for %0d", n, records_of[n].word0, first.coll_seq));
    end
    check(matching == NODES, $sformatf("second copy: %0d of %0d nodes end the first %0d with digest mismatch (2), or invalid at node %0d",
                                       matching, NODES, first.coll_seq, origin));
    tb_collective_free(first.id);

    situation = 0;
    nodes_late = "";
    for (int n = 0; n < NODES; n++) begin
      int later;
      later = posted_ps[n] < 0 ? 0 : copies_to(n, ring, first.coll_seq, posted_ps[n], $time);
      $display("system_tb: second copy, node %0d passed the abort on %0.2f us after the post at node %0d, posted %0d %0.2f us later, %0d copies came after",
               n, real'(forwarded_ps[n] - fault_ps) / 1.0e6, origin, two_hundred.coll_seq,
               real'(posted_ps[n] - forwarded_ps[n]) / 1.0e6, later);
      if (later > 0) begin
        situation++;
        nodes_late = {nodes_late, $sformatf(" %0d", n)};
      end
    end
    check(situation > 0, $sformatf("second copy: a copy of the abort reached %0d nodes after their post of %0d (nodes%s)",
                                   situation, two_hundred.coll_seq, nodes_late));
    collect(hundred, 50_000_000);
    collect(two_hundred, 50_000_000);

    // C again
    again = collective(90, 0, 0, 1 << ring, ALG_RINGS, 0, 1024);
    again_ps = $time;
    repeats = repeated_sends(ring, first.coll_seq, again_ps, where);
    check(repeats == 0, $sformatf("second copy: %0d links carried the abort of the first %0d more than once (node/link%s)",
                                  repeats, first.coll_seq, where));
    run_collective(again, 100_000_000);
    for (int n = 0; n < NODES; n++)
      check(abort_records_since(n, again.coll_seq, again_ps) == 0,
            $sformatf("second copy: node %0d gives no abort record for the second %0d", n, again.coll_seq));
  endtask

  // Every node posts L (32 KB on rings rL and rX), L + 100 (512 bytes on rL)
  // and L + 200 (512 bytes on rB) together, rX and rB on the other cycle. A
  // cable of rL's cycle is pulled for 5 us while L runs, so L ends with link
  // down on rL at every node, with the abort arriving after the post of
  // L + 200. L's part on rX runs on long enough for the rings to be back when
  // L + 100 starts, so L + 100 and L + 200 end with OK, and L posted again on
  // rL must run with OK everywhere.
  task automatic test_reuse_queued_abort();
    collective_t leader, ahead, behind, again;
    record_t records_of [MAX_NODES];
    bit found [MAX_NODES];
    int ring_lost, ring_kept, ring_behind, position, cut_from, link, matching, started, held, code;
    longint pull_ps, again_ps, value;
    bit ok;

    ring_lost = random_range(STREAM_TEST, 0, 3);
    ring_kept = (ring_lost < 2 ? 2 : 0) + random_range(STREAM_TEST, 0, 1);
    ring_behind = ring_kept ^ 1;
    position = random_range(STREAM_TEST, 0, 15);
    cut_from = ring_node(ring_lost, position);
    link = $clog2(cut_from ^ ring_node(ring_lost, position + 1));
    $display("system_tb: queued reuse, L on rings %0d and %0d, L + 100 on ring %0d, L + 200 on ring %0d, cable %0d-%0d pulled",
             ring_lost, ring_kept, ring_lost, ring_behind, cut_from, cut_from ^ (1 << link));

    frame_watch = 1'b1;
    leader = collective(150, 0, 0, (1 << ring_lost) | (1 << ring_kept), ALG_RINGS, 2, 32768);
    ahead = collective(250, 0, 0, 1 << ring_lost, ALG_RINGS, 2, 512);
    behind = collective(94, 0, 0, 1 << ring_behind, ALG_RINGS, 2, 512);
    for (int n = 0; n < NODES; n++) begin
      post(n, leader);
      post(n, ahead);
      post(n, behind);
    end

    // all three held at every node, and L running on the ring to be cut
    held = 0;
    for (int n = 0; n < NODES; n++) begin
      reg_read(n, REG_DESC_STATUS, value, code);
      if (code == 0 && value[4:0] == 13) held++;
    end
    check(held == NODES, $sformatf("queued reuse: %0d of %0d nodes hold the three posts", held, NODES));
    do begin
      #(100_000);
      started = 0;
      for (int n = 0; n < NODES; n++) if (first_frame_ps[n][ring_lost][leader.coll_seq] != 0) started++;
    end while (started < NODES && $time < 64'(timeout_us) * 1_000_000);
    pull_cable(cut_from, link, 1'b1);
    pull_ps = $time;
    $display("[%0t] system_tb: queued reuse, cable pulled", $time);
    #(5_000_000);
    pull_cable(cut_from, link, 1'b0);

    // link down on rL, OK and the reference result on rX
    wait_all_completions(leader.coll_seq, -1, 400_000_000, records_of, found);
    matching = 0;
    for (int n = 0; n < NODES; n++) begin
      if (!found[n]) begin
        error($sformatf("queued reuse: node %0d gave no record for %0d", n, leader.coll_seq));
        continue;
      end
      if (records_of[n].word0[3:0] == KIND_COMPLETION && part_status(records_of[n].word0, ring_lost) == ST_LINK_DOWN
          && part_status(records_of[n].word0, ring_kept) == ST_OK
          && tb_check_result(leader.id, n, 1 << ring_kept, 1) == 0)
        matching++;
      else error($sformatf("queued reuse: node %0d record %h for %0d", n, records_of[n].word0, leader.coll_seq));
    end
    check(matching == NODES, $sformatf("queued reuse: %0d of %0d nodes end %0d with link down on ring %0d and OK on ring %0d",
                                       matching, NODES, leader.coll_seq, ring_lost, ring_kept));
    tb_collective_free(leader.id);
    collect(ahead, 100_000_000);
    collect(behind, 100_000_000);

    // L again, 56 ahead of L + 200
    wait_rings_up(300_000_000, ok);
    check(ok, "queued reuse: rings up at every node");
    again = collective(150, 0, 0, 1 << ring_lost, ALG_RINGS, 0, 1024);
    again_ps = $time;
    run_collective(again, 100_000_000);
    for (int n = 0; n < NODES; n++)
      check(abort_records_since(n, again.coll_seq, again_ps) == 0,
            $sformatf("queued reuse: node %0d gives no abort record for the second %0d", n, again.coll_seq));
  endtask

  // Empty posts 127 apart take the count past 512, then one node gets a core
  // reset. Its first post asks its neighbours for their tables, and it must
  // take their count, moved by a multiple of 256, before it starts anything,
  // so that a ring and a recursive-doubling collective pass everywhere.
  task automatic test_count_core_reset();
    collective_t c, ring, rd;
    int node, next_seq, code;
    longint start_ps, value;
    bit ok;

    node = random_range(STREAM_TEST, 0, NODES - 1);
    frame_watch = 1'b1;

    // counts 1, 128, 255, 382, 509 and 636
    next_seq = 1;
    for (int i = 0; i < 6; i++) begin
      c = collective(next_seq, 0, 0, 1, ALG_RINGS, 0, 0);
      run_collective(c, 50_000_000);
      next_seq = (next_seq + 127) % 256;
    end
    next_seq = (next_seq + 256 - 127) % 256;

    for (int n = 0; n < NODES; n++)
      $display("system_tb: count reset, node %0d last table part: %s", n, count_state(table_header[n]));

    $display("[%0t] system_tb: core reset at node %0d", $time, node);
    start_ps = $time;
    reg_write(node, REG_CONTROL, 64'h1F01);
    while (!hp_rx_pause[node] && $time - start_ps < 5_000_000) #(10_000);
    while (hp_rx_pause[node] && $time - start_ps < 100_000_000) #(10_000);
    reg_read(node, REG_ID, value, code);
    check(code == 0 && value[31:0] == ID_MAGIC[31:0], $sformatf("count reset: node %0d answers ID after its core reset", node));
    wait_rings_up(300_000_000, ok);
    check(ok, $sformatf("count reset: rings up at every node %0.1f us after the reset", real'($time - start_ps) / 1.0e6));

    ring = collective((next_seq + 60) % 256, 0, 0, 'hF, ALG_RINGS, 0, 1024);
    rd = collective((next_seq + 120) % 256, 0, 0, 'hF, ALG_RD, 0, 256);
    post_all(ring);
    post_all(rd);
    collect(ring, 100_000_000);
    collect(rd, 100_000_000);
    $display("system_tb: count reset, node %0d last table part: %s", node, count_state(table_header[node]));
    $display("system_tb: count reset, node %0d last table part: %s", node ^ 1, count_state(table_header[node ^ 1]));
  endtask
