// Short collectives posted 4,064 numbers beyond a long one that is then aborted

  // Ring fetches held by the testbench, and whether each node has a count
  bit   fetch_held [NODES][4];
  logic count_taken [NODES];

`ifndef AR_SYSTEM_STUB
  // A held fetch asks for no more input, so its ring stops where it is. That
  // stands in for a collective far too long to simulate to its end.
  for (genvar n = 0; n < NODES; n++) begin : g_span_hooks
    if (WORD_MODE && n < BIT_NODES) begin : g_dual
      for (genvar r = 0; r < 4; r++) begin : g_ring
        always @(fetch_held[n][r])
          if (fetch_held[n][r]) force g_node[n].u_node.g_dual.u_top.g_ring[r].u_slice.u_fetch.block_free = 1'b0;
          else release g_node[n].u_node.g_dual.u_top.g_ring[r].u_slice.u_fetch.block_free;
      end
      assign count_taken[n] = g_node[n].u_node.g_dual.u_top.u_control.u_core.u_dispatch.synced;
    end else begin : g_single
      for (genvar r = 0; r < 4; r++) begin : g_ring
        always @(fetch_held[n][r])
          if (fetch_held[n][r]) force g_node[n].u_node.g_single.u_top.g_ring[r].u_slice.u_fetch.block_free = 1'b0;
          else release g_node[n].u_node.g_single.u_top.g_ring[r].u_slice.u_fetch.block_free;
      end
      assign count_taken[n] = g_node[n].u_node.g_single.u_top.u_control.u_core.u_dispatch.synced;
    end
  end
`else
  for (genvar n = 0; n < NODES; n++) begin : g_span_hooks
    assign count_taken[n] = 1'b0;
  end
`endif

  // Abort events of one part and count that left any node since a time, with
  // the nodes that raised them and their statuses
  function automatic string events_of(input int part, input int count, input longint since_ps,
                                      output int raised [MAX_NODES]);
    string seen;
    seen = "";
    for (int n = 0; n < MAX_NODES; n++) raised[n] = -1;
    foreach (events_sent[i])
      if (events_sent[i].part == part && events_sent[i].count == count && events_sent[i].time_ps >= since_ps
          && raised[events_sent[i].origin] < 0) begin
        raised[events_sent[i].origin] = events_sent[i].status;
        seen = {seen, $sformatf(" %0d/%0d", events_sent[i].origin, events_sent[i].status)};
      end
    return seen;
  endfunction

  // Part statuses of a record whose only part is ring r
  function automatic logic [19:0] one_part(input int ring, input int code);
    return (20'hFFFFF & ~(20'hF << (16 - 4 * ring))) | (20'(code) << (16 - 4 * ring));
  endfunction

  // Every node posts L (16 KB on ring r) while one node's fetch of ring r is
  // held, so L starts everywhere and then stands still. Beside it every node
  // posts 32 recursive-doubling collectives of 256 bytes, each 127 ahead of
  // the one before and each as soon as its record of the one before has
  // arrived, so the last post is 4,064 numbers beyond L. One node then aborts
  // L alone and floods the event: its watchdog fires once WATCHDOG is written
  // down to 100 there, or with +span_fault=pull a cable of ring r is pulled.
  // Every node must end L with a status within 20 us and no other node may
  // raise an abort of L by its own watchdog. WATCHDOG is 500 us everywhere,
  // above the time L stands still, because the 10 ms reset value would take
  // hours of simulation for a node that misses the event.
  localparam int SPAN_LEADER = 10;
  localparam int SPAN_SHORT = 32;

  task automatic test_span_abort();
    collective_t leader, short_ones [SPAN_SHORT], ring_after, rd_after;
    record_t records_of [MAX_NODES];
    record_t short_of [MAX_NODES][SPAN_SHORT];
    bit found [MAX_NODES];
    bit short_found [MAX_NODES][SPAN_SHORT];
    int raised [MAX_NODES];
    int ring, held, faulty, next, link, started, running, done, ok_records, matching, code, others, watchdog_us, span;
    longint phase_ps, fault_ps, latest, wait_ps;
    string fault, seen, nodes_bad;
    bit pull, ok;

    fault = "watchdog";
    void'($value$plusargs("span_fault=%s", fault));
    pull = fault == "pull";
    if (!pull && fault != "watchdog") begin
      error($sformatf("span: no fault called %s", fault));
      return;
    end
    watchdog_us = 500;
    void'($value$plusargs("span_watchdog_us=%d", watchdog_us));
    ring = random_range(STREAM_TEST, 0, 3);
    held = random_range(STREAM_TEST, 0, NODES - 1);
    faulty = random_range(STREAM_TEST, 0, NODES - 1);
    next = ring_node(ring, ring_position(ring, faulty) + 1);
    link = $clog2(faulty ^ next);
    $display("system_tb: span, L %0d on ring %0d held at node %0d, fault %s at node %0d%s", SPAN_LEADER, ring,
             held, fault, faulty, pull ? $sformatf(" (cable to node %0d)", next) : "");

    frame_watch = 1'b1;
    for (int n = 0; n < NODES; n++) reg_write(n, REG_WATCHDOG, watchdog_us);
    leader = collective(SPAN_LEADER, 0, 0, 1 << ring, ALG_RINGS, 0, 16384);
    for (int i = 0; i < SPAN_SHORT; i++)
      short_ones[i] = collective((SPAN_LEADER + 127 * (i + 1)) % 256, 0, 0, 'hF, ALG_RD, 0, 256);

    // L started at every node and held
    fetch_held[held][ring] = 1'b1;
    post_all(leader);
    phase_ps = $time;
    do begin
      #(100_000);
      started = 0;
      for (int n = 0; n < NODES; n++) if (n != held && first_frame_ps[n][ring][leader.coll_seq] != 0) started++;
    end while (started < NODES - 1 && $time - phase_ps < 100_000_000);
    check(started == NODES - 1, $sformatf("span: %0d of %0d nodes send their first frame of L on ring %0d",
                                          started, NODES - 1, ring));

    // the short collectives, each node at its own pace
    phase_ps = $time;
    done = 0;
    for (int n = 0; n < NODES; n++)
      fork
        automatic int k = n;
        begin
          for (int i = 0; i < SPAN_SHORT; i++) short_found[k][i] = 1'b0;
          for (int i = 0; i < SPAN_SHORT; i++) begin
            post(k, short_ones[i]);
            wait_record_now(k, short_ones[i].coll_seq, 100_000_000, short_of[k][i], short_found[k][i]);
            if (!short_found[k][i]) break;
          end
          done++;
        end
      join_none
    while (done < NODES) #(POLL_PS);
    ok_records = 0;
    nodes_bad = "";
    for (int i = 0; i < SPAN_SHORT; i++) begin
      for (int n = 0; n < NODES; n++)
        if (short_found[n][i] && record_ok(short_ones[i], short_of[n][i].word0, 'h10)
            && tb_check_result(short_ones[i].id, n, 'h10, 1) == 0)
          ok_records++;
        else nodes_bad = {nodes_bad, $sformatf(" %0d@%0d", n, short_ones[i].coll_seq)};
      tb_collective_free(short_ones[i].id);
    end
    span = 127 * SPAN_SHORT;
    check(ok_records == NODES * SPAN_SHORT,
          $sformatf("span: %0d of %0d records of the 32 recursive-doubling collectives are OK with the reference result, the last post %0d beyond L, in %0.1f us%s",
                    ok_records, NODES * SPAN_SHORT, span, real'($time - phase_ps) / 1.0e6,
                    nodes_bad == "" ? "" : {" (missing or wrong:", nodes_bad, ")"}));
    running = 0;
    for (int n = 0; n < NODES; n++) begin
      node_queues q;
      bit ended;
      q = queues(n);
      ended = recorded[n][leader.coll_seq];
      foreach (q.records[i]) if (int'(q.records[i].word0[31:24]) == leader.coll_seq) ended = 1'b1;
      if (!ended) running++;
    end
    check(running == NODES, $sformatf("span: L still runs at %0d of %0d nodes after the short collectives",
                                      running, NODES));

    // one node aborts L
    fault_ps = $time;
    if (pull) begin
      pull_cable(faulty, link, 1'b1);
      $display("[%0t] system_tb: span, cable %0d-%0d of ring %0d pulled", $time, faulty, next, ring);
    end else begin
      reg_write(faulty, REG_WATCHDOG, 100);
      while (abort_out_ps[faulty][leader.coll_seq] == 0 && $time - fault_ps < 20_000_000) #(10_000);
      if (abort_out_ps[faulty][leader.coll_seq] != 0) fault_ps = abort_out_ps[faulty][leader.coll_seq];
      $display("[%0t] system_tb: span, node %0d sends its abort of L", fault_ps, faulty);
    end

    // L ends everywhere within 20 us, at each node's own watchdog if the event is lost
    wait_ps = 64'(watchdog_us + 100) * 1_000_000;
    wait_all_completions(leader.coll_seq, -1, wait_ps, records_of, found);
    matching = 0;
    latest = -1;
    for (int n = 0; n < NODES; n++) begin
      if (!found[n]) begin
        error($sformatf("span: node %0d gave no record of L within %0d us of the fault", n, wait_ps / 1_000_000));
        latest = $time;
        continue;
      end
      code = part_status(records_of[n].word0, ring);
      $display("system_tb: span, node %0d record %h %0.2f us after the fault", n, records_of[n].word0,
               real'(records_of[n].time_ps - fault_ps) / 1.0e6);
      if (records_of[n].time_ps > latest) latest = records_of[n].time_ps;
      if (records_of[n].word0[3:0] == KIND_COMPLETION && records_of[n].word0[23:4] == one_part(ring, code)
          && (pull ? code == ST_LINK_DOWN || code == ST_REFUSED || code == ST_ABORTED : code == ST_WATCHDOG))
        matching++;
    end
    check(matching == NODES, $sformatf("span: %0d of %0d nodes end L on ring %0d with %s", matching, NODES, ring,
                                       pull ? string'("link down (1), refused (3) or aborted earlier (7)")
                                            : $sformatf("the watchdog status (5) of node %0d", faulty)));
    check(latest >= 0 && latest - fault_ps <= 20_000_000,
          $sformatf("span: last record of L %0.2f us after the fault against 20 us", real'(latest - fault_ps) / 1.0e6));
    seen = events_of(ring, SPAN_LEADER, phase_ps, raised);
    others = 0;
    for (int n = 0; n < NODES; n++) if (raised[n] == ST_WATCHDOG && !(n == faulty && !pull)) others++;
    check(others == 0, $sformatf("span: no node raises an abort of L by its own watchdog (%0d do; raised/status:%s)",
                                 others, seen));
    tb_collective_free(leader.id);
    if (pull) pull_cable(faulty, link, 1'b0);
    fetch_held[held][ring] = 1'b0;

    // Later collectives on ring r would queue behind an L that still runs
    running = 0;
    for (int n = 0; n < NODES; n++) if (!found[n]) running++;
    if (running > 0) begin
      error($sformatf("span: later collectives not run, L still runs at %0d nodes", running));
      return;
    end

    // later collectives on ring r and by recursive doubling
    wait_rings_up(300_000_000, ok);
    check(ok, "span: rings up at every node after the fault");
    ring_after = collective((SPAN_LEADER + span + 60) % 256, 0, 0, 1 << ring, ALG_RINGS, 0, 1024);
    rd_after = collective((SPAN_LEADER + span + 120) % 256, 0, 0, 'hF, ALG_RD, 0, 256);
    post_all(ring_after);
    post_all(rd_after);
    collect(ring_after, 100_000_000);
    collect(rd_after, 100_000_000);
  endtask
