// A post right after a core reset, while the node's links still train

  // Statuses of the used parts of a record against a set of codes, as a mask
  // of allowed codes. Returns the number of parts outside the set.
  function automatic int parts_outside(input longint word0, input int used, input int allowed);
    int outside;
    outside = 0;
    for (int p = 0; p < 5; p++)
      if (used[p] && !allowed[part_status(word0, p)]) outside++;
    return outside;
  endfunction

  function automatic int parts_with(input longint word0, input int used, input int code);
    int n;
    n = 0;
    for (int p = 0; p < 5; p++)
      if (used[p] && part_status(word0, p) == code) n++;
    return n;
  endfunction

  // Three collectives run on the four rings when node X writes
  // CONTROL.core_reset. The other nodes lose their links to X, end the three
  // with a status and post C (20 bytes on all four rings, or 256 bytes by
  // recursive doubling), which they refuse while their edges to X are down.
  // X reads ID in the first cycle after hp_rx_pause falls, then NODE, and
  // posts C while its links still train, or with late set once NODE shows
  // every ring up. X then takes its neighbours' count, and C must end there
  // with a status within 20 us of that, as at every other node. No part may
  // end with watchdog (5). X sets WATCHDOG to 100 before its post, because a
  // C left waiting there would otherwise take 10 ms to end.
  task automatic test_core_reset_post(input bit rd, input bit late);
    collective_t running [3], c, ring_after, rd_after;
    record_t records_of [MAX_NODES];
    bit found [MAX_NODES];
    longint seen_ps [2];
    int node, started, used, refused, outside, watchdogs, code;
    longint reset_ps, fall_ps, post_ps, synced_ps, links_ps, value, latest;
    bit ok;

    node = random_range(STREAM_TEST, 0, NODES - 1);
    $display("system_tb: core reset at node %0d, then a post of %s %s", node,
             rd ? string'("256 bytes by recursive doubling") : string'("20 bytes on four rings"),
             late ? string'("once its rings are up") : string'("while its links train"));
    frame_watch = 1'b1;

    // three collectives side by side on the four rings
    running[0] = collective(1, 0, 0, 'h3, ALG_RINGS, 2, 16384);
    running[1] = collective(2, 0, 0, 'h4, ALG_RINGS, 2, 16384);
    running[2] = collective(3, 0, 0, 'h8, ALG_RINGS, 2, 16384);
    for (int i = 0; i < 3; i++) post_all(running[i]);
    post_ps = $time;
    do begin
      #(100_000);
      started = 0;
      for (int n = 0; n < NODES; n++)
        for (int i = 0; i < 3; i++)
          for (int r = 0; r < 4; r++)
            if (running[i].ring_mask[r] && first_frame_ps[n][r][running[i].coll_seq] != 0) started++;
    end while (started < 4 * NODES && $time - post_ps < 100_000_000);
    check(started == 4 * NODES, $sformatf("reset post: %0d of %0d ring parts running", started, 4 * NODES));
    #(2_000_000);

    // core reset, and C posted by the others at once
    c = rd ? collective(103, 0, 0, 'hF, ALG_RD, 0, 256) : collective(103, 0, 0, 'hF, ALG_RINGS, 0, 20);
    used = used_parts(c);
    reset_ps = $time;
    $display("[%0t] system_tb: reset post, core reset at node %0d", $time, node);
    reg_write(node, REG_CONTROL, 64'h1F01);
    synced_ps = -1;
    fork
      begin
        while (count_taken[node] && $time - reset_ps < 20_000_000) #(10_000);
        while (!count_taken[node] && $time - reset_ps < 400_000_000) #(10_000);
        if (count_taken[node]) synced_ps = $time;
      end
    join_none
    for (int n = 0; n < NODES; n++) if (n != node) post(n, c);

    // first access, then the post while the links train
    while (!hp_rx_pause[node] && $time - reset_ps < 5_000_000) #(10_000);
    fall_ps = -1;
    fork
      reg_read(node, REG_ID, value, code, 1'b1);
      begin
        while (hp_rx_pause[node] && $time - reset_ps < 100_000_000) #(1_000);
        fall_ps = $time;
      end
    join
    check(code == 0 && value[31:0] == ID_MAGIC[31:0],
          $sformatf("reset post: ID read in the first cycle after the reset, %0.2f us after the write (code %0d, %h)",
                    real'(fall_ps - reset_ps) / 1.0e6, code, value));
    reg_read(node, REG_NODE, value, code);
    if (late) begin
      while (!(code == 0 && value[20:16] == 5'h1F) && $time - reset_ps < 200_000_000) begin
        #(200_000);
        reg_read(node, REG_NODE, value, code);
      end
      check(code == 0 && value[20:16] == 5'h1F && !count_taken[node],
            $sformatf("reset post: node %0d shows rings up %b and has no count yet before its post", node,
                      value[20:16]));
    end else
      check(code == 0 && value[11:8] != 4'hF,
            $sformatf("reset post: node %0d links up %b before its post", node, value[11:8]));
    reg_write(node, REG_WATCHDOG, 100);
    post(node, c);
    post_ps = $time;
    $display("[%0t] system_tb: reset post, node %0d posts %0d", $time, node, c.coll_seq);

    // C ends everywhere, at X within 20 us of its count
    wait_all_completions(c.coll_seq, -1, 400_000_000, records_of, found);
    refused = 0;
    watchdogs = 0;
    latest = -1;
    for (int n = 0; n < NODES; n++) begin
      if (!found[n]) begin
        error($sformatf("reset post: node %0d gave no record of %0d", n, c.coll_seq));
        continue;
      end
      $display("system_tb: reset post, node %0d record %h %0.2f us after the reset", n, records_of[n].word0,
               real'(records_of[n].time_ps - reset_ps) / 1.0e6);
      if (records_of[n].time_ps > latest) latest = records_of[n].time_ps;
      refused += parts_with(records_of[n].word0, used, ST_REFUSED);
      watchdogs += parts_with(records_of[n].word0, used, ST_WATCHDOG);
      outside = parts_outside(records_of[n].word0, used,
                              (1 << ST_LINK_DOWN) | (1 << ST_REFUSED) | (1 << ST_ABORTED));
      if (n != node && (records_of[n].word0[3:0] != KIND_COMPLETION || outside != 0))
        error($sformatf("reset post: node %0d ends %0d with %h, not link down (1), refused (3) or aborted earlier (7)",
                        n, c.coll_seq, records_of[n].word0));
    end
    check(found[node] && records_of[node].word0[3:0] == KIND_COMPLETION
          && parts_outside(records_of[node].word0, used, (1 << ST_REFUSED) | (1 << ST_ABORTED)) == 0,
          $sformatf("reset post: node %0d ends %0d with refused (3) or aborted earlier (7), record %h", node,
                    c.coll_seq, found[node] ? records_of[node].word0 : 0));
    check(refused > 0, $sformatf("reset post: %0d parts of %0d refused (3)", refused, c.coll_seq));
    links_ps = reset_ps;
    for (int d = 0; d < 4; d++) begin
      link_records_after(node, d, 1'b1, reset_ps, 0, seen_ps);
      if (seen_ps[1] < 0) links_ps = -1;
      else if (links_ps >= 0 && seen_ps[1] > links_ps) links_ps = seen_ps[1];
    end
    $display("system_tb: reset post, ID read %0.2f us, post %0.2f us, neighbours report the links up %0.2f us, count taken %0.2f us after the reset",
             real'(fall_ps - reset_ps) / 1.0e6, real'(post_ps - reset_ps) / 1.0e6,
             real'(links_ps - reset_ps) / 1.0e6, real'(synced_ps - reset_ps) / 1.0e6);
    check(synced_ps >= 0 && found[node] && records_of[node].time_ps - synced_ps <= 20_000_000
          && latest - synced_ps <= 20_000_000,
          $sformatf("reset post: last record of %0d %0.2f us after node %0d took its count against 20 us", c.coll_seq,
                    synced_ps < 0 ? -1.0 : real'(latest - synced_ps) / 1.0e6, node));
    tb_collective_free(c.id);

    // the three running at the reset end with a status at the other nodes
    for (int i = 0; i < 3; i++) begin
      int ended;
      wait_all_completions(running[i].coll_seq, node, 100_000_000, records_of, found);
      ended = 0;
      for (int n = 0; n < NODES; n++) begin
        if (n == node || !found[n]) continue;
        watchdogs += parts_with(records_of[n].word0, running[i].ring_mask, ST_WATCHDOG);
        if (records_of[n].word0[3:0] == KIND_COMPLETION
            && parts_outside(records_of[n].word0, running[i].ring_mask,
                             (1 << ST_LINK_DOWN) | (1 << ST_REFUSED) | (1 << ST_ABORTED)) == 0)
          ended++;
        else error($sformatf("reset post: node %0d ends %0d with %h", n, running[i].coll_seq, records_of[n].word0));
      end
      check(ended == NODES - 1, $sformatf("reset post: %0d of %0d other nodes end %0d with a status", ended,
                                          NODES - 1, running[i].coll_seq));
      tb_collective_free(running[i].id);
    end
    check(watchdogs == 0, $sformatf("reset post: %0d parts end with watchdog (5)", watchdogs));

    // recovery
    wait_rings_up(300_000_000, ok);
    check(ok, $sformatf("reset post: rings up at every node %0.1f us after the reset", real'($time - reset_ps) / 1.0e6));
    ring_after = collective(163, 0, 0, 'hF, ALG_RINGS, 0, 1024);
    rd_after = collective(223, 0, 0, 'hF, ALG_RD, 0, 256);
    post_all(ring_after);
    post_all(rd_after);
    collect(ring_after, 100_000_000);
    collect(rd_after, 100_000_000);
  endtask
