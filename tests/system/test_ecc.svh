// Bank errors injected through ECC_INJECT in reduce-scatter, all-gather and recursive doubling

  // Arms banks at one node: bit b for bank b, two bits flipped instead of one when double is set
  task automatic ecc_arm(input int node, input int banks, input bit double_bit);
    reg_write(node, REG_ECC_INJECT, longint'(banks) | (longint'(double_bit) << 8));
  endtask

  // Statuses of one record, one hex digit a part
  function automatic string statuses(input longint word0);
    return $sformatf("%h", word0[23:4]);
  endfunction

  // The register must exist: a written mask reads back until it is cleared
  task automatic ecc_register_present(input int node, output bit present);
    longint value;
    int code;
    ecc_arm(node, 'h10, 1'b1);
    reg_read(node, REG_ECC_INJECT, value, code);
    present = code == 0 && value[8:0] == 9'h110;
    ecc_arm(node, 0, 1'b0);
    check(present, $sformatf("ECC: node %0d ECC_INJECT reads %h after a write of 110", node, value));
    reg_read(node, REG_ECC_INJECT, value, code);
    check(code == 0 && value[8:0] == 0, $sformatf("ECC: node %0d ECC_INJECT reads %h after a write of 0", node, value));
  endtask

  // The four rings of one collective, one injection each at its own node:
  // single in reduce-scatter on ring 0, double in reduce-scatter on ring 1,
  // single in all-gather on ring 2, double in all-gather on ring 3
  task automatic ecc_rings(input int at_node [4], input collective_t c);
    record_t records_of [MAX_NODES];
    bit found [MAX_NODES];
    int ok_nodes, bad;
    int poisoned [4];

    post_all(c);
    for (int r = 0; r < 4; r++) begin
      fork
        automatic int ring = r;
        automatic int node = at_node[r];
        begin
          longint start_ps;
          bit in_phase;
          int phase;
          phase = ring >= 2;
          start_ps = $time;
          while (ring_frames[node][ring][phase] < (phase ? 1 : 2) && $time - start_ps < 200_000_000) #(10_000);
          in_phase = phase ? !recorded[node][c.coll_seq] : ring_frames[node][ring][1] == 0;
          ecc_arm(node, 1 << ring, ring[0]);
          check(in_phase && ring_frames[node][ring][phase] > 0,
                $sformatf("ECC: %s error armed at node %0d ring %0d during %s (%0d, %0d frames sent)",
                          ring[0] ? "double" : "single", node, ring, phase ? "all-gather" : "reduce-scatter",
                          ring_frames[node][ring][0], ring_frames[node][ring][1]));
        end
      join_none
    end

    wait_all_completions(c.coll_seq, -1, 400_000_000, records_of, found);
    ok_nodes = 0;
    for (int n = 0; n < NODES; n++) begin
      if (!found[n]) begin
        error($sformatf("ECC rings: node %0d gave no record", n));
        continue;
      end
      bad = records_of[n].word0[3:0] != KIND_COMPLETION || records_of[n].word0[23:4] != 20'h0404F
            || records_of[n].word0[35:32] != ST_ECC;
      if (bad) begin
        error($sformatf("ECC rings: node %0d record %h, statuses %s against 0404F", n, records_of[n].word0,
                        statuses(records_of[n].word0)));
        continue;
      end
      bad = tb_check_result(c.id, n, 'h5, 1);
      if (bad != 0) error($sformatf("ECC rings: node %0d has %0d result bytes of rings 0 and 2 wrong", n, bad));
      else ok_nodes++;
    end
    check(ok_nodes == NODES,
          $sformatf("ECC rings: %0d of %0d nodes end rings 1 and 3 with ECC and rings 0 and 2 with OK and the reference result",
                    ok_nodes, NODES));

    // a single-bit error is corrected before it leaves the node
    for (int r = 0; r < 4; r++) begin
      poisoned[r] = 0;
      for (int n = 0; n < NODES; n++) poisoned[r] += poisoned_frames[n][r];
    end
    check(poisoned[0] == 0 && poisoned[2] == 0 && poisoned[1] > 0 && poisoned[3] > 0,
          $sformatf("ECC rings: poisoned frames sent on rings 0 to 3: %0d, %0d, %0d, %0d", poisoned[0], poisoned[1],
                    poisoned[2], poisoned[3]));
    tb_collective_free(c.id);
  endtask

  // Recursive doubling: a double-bit error in a later step reaches only the
  // nodes that use the damaged partial. Each node then ends with ECC, or with
  // OK followed by a late-abort record with ECC.
  task automatic ecc_rd_late(input int node, input collective_t c);
    record_t records_of [MAX_NODES];
    bit found [MAX_NODES];
    longint start_ps;
    int with_ecc, late;
    int sent_before;
    bit late_seen;
    node_queues q;

    // the frame counts run on from the earlier collectives
    sent_before = rd_frames[node][1];
    post_all(c);
    start_ps = $time;
    while (rd_frames[node][1] == sent_before && $time - start_ps < 200_000_000) #(10_000);
    ecc_arm(node, 'h10, 1'b1);
    check(rd_frames[node][1] > sent_before && !recorded[node][c.coll_seq],
          $sformatf("ECC: double error armed at node %0d in step 1 of recursive doubling", node));
    wait_all_completions(c.coll_seq, -1, 200_000_000, records_of, found);
    #(20_000_000);
    with_ecc = 0;
    late = 0;
    for (int n = 0; n < NODES; n++) begin
      if (!found[n]) begin
        error($sformatf("ECC recursive doubling, later step: node %0d gave no record", n));
        continue;
      end
      q = queues(n);
      late_seen = 1'b0;
      foreach (q.abort_records[i])
        if (q.abort_records[i].word0[3:0] == KIND_LATE_ABORT && int'(q.abort_records[i].word0[31:24]) == c.coll_seq
            && part_status(q.abort_records[i].word0, 4) == ST_ECC)
          late_seen = 1'b1;
      if (part_status(records_of[n].word0, 4) == ST_ECC) with_ecc++;
      else if (part_status(records_of[n].word0, 4) == ST_OK && late_seen) late++;
      else error($sformatf("ECC recursive doubling, later step: node %0d record %h, late-abort record %0d", n,
                           records_of[n].word0, late_seen));
    end
    check(with_ecc + late == NODES && part_status(records_of[node].word0, 4) == ST_ECC,
          $sformatf("ECC recursive doubling, later step: %0d nodes end with ECC and %0d with OK and a late-abort record",
                    with_ecc, late));
    tb_collective_free(c.id);
  endtask

  task automatic test_ecc();
    int nodes_of [7];
    int ring_nodes [4];
    int taken;
    bit present;
    longint value;
    int code;
    collective_t rings, rd;
    record_t records_of [MAX_NODES];
    bit found [MAX_NODES];
    int ecc_nodes;
    longint corrected [MAX_NODES][5];
    longint uncorrected [MAX_NODES][5];
    int expected_corrected [5];

    ecc_register_present(0, present);
    if (!present) return;
    if (NODES < MAX_NODES) begin
      error("ECC: the test needs sixteen nodes");
      return;
    end

    // seven different nodes, so that no write of ECC_INJECT disarms another case
    taken = 0;
    while (taken < 7) begin
      int candidate;
      bit used;
      candidate = random_range(STREAM_TEST, 0, NODES - 1);
      used = 1'b0;
      for (int i = 0; i < taken; i++) if (nodes_of[i] == candidate) used = 1'b1;
      if (!used) nodes_of[taken++] = candidate;
    end
    for (int r = 0; r < 4; r++) ring_nodes[r] = nodes_of[r];
    $display("system_tb: ECC: rings at nodes %0d, %0d, %0d, %0d, recursive doubling at nodes %0d, %0d, %0d",
             nodes_of[0], nodes_of[1], nodes_of[2], nodes_of[3], nodes_of[4], nodes_of[5], nodes_of[6]);

    for (int n = 0; n < NODES; n++) reg_write(n, REG_CONTROL, CONTROL_PUSH | CONTROL_CLEAR);
    frames_clear();
    frame_watch = 1'b1;

    // rings and recursive doubling side by side, since they share no part
    rings = collective(1, 0, 0, 'hF, ALG_RINGS, 0, 16384);
    fork
      ecc_rings(ring_nodes, rings);
      begin
        // single error in the buffer: corrected, every node OK
        rd = collective(2, 0, 0, 'hF, ALG_RD, 0, 1024);
        ecc_arm(nodes_of[4], 'h10, 1'b0);
        run_collective(rd, 200_000_000);

        // double error in the input, before step 0: every node ends with ECC
        rd = collective(3, 0, 0, 'hF, ALG_RD, 0, 1024);
        ecc_arm(nodes_of[5], 'h10, 1'b1);
        post_all(rd);
        wait_all_completions(rd.coll_seq, -1, 200_000_000, records_of, found);
        ecc_nodes = 0;
        for (int n = 0; n < NODES; n++)
          if (found[n] && part_status(records_of[n].word0, 4) == ST_ECC && records_of[n].word0[35:32] == ST_ECC)
            ecc_nodes++;
          else error($sformatf("ECC recursive doubling, before step 0: node %0d record %h", n, records_of[n].word0));
        check(ecc_nodes == NODES, $sformatf("ECC recursive doubling, before step 0: %0d of %0d nodes end with ECC",
                                            ecc_nodes, NODES));
        tb_collective_free(rd.id);

        // double error in step 1
        rd = collective(4, 0, 0, 'hF, ALG_RD, 0, 1024);
        ecc_rd_late(nodes_of[6], rd);
      end
    join
    frame_watch = 1'b0;

    // every arm was taken
    for (int i = 0; i < 7; i++) begin
      reg_read(nodes_of[i], REG_ECC_INJECT, value, code);
      check(code == 0 && value[4:0] == 0, $sformatf("ECC: node %0d ECC_INJECT reads %h at the end", nodes_of[i], value));
    end

    // counters: corrections only where a single error was injected
    for (int n = 0; n < NODES; n++)
      for (int b = 0; b < 5; b++) begin
        reg_read(n, REG_ECC_CORRECTED + 8 * b, corrected[n][b], code);
        reg_read(n, REG_ECC_UNCORRECTED + 8 * b, uncorrected[n][b], code);
      end
    for (int n = 0; n < NODES; n++)
      $display("system_tb: ECC: node %0d corrected %0d %0d %0d %0d %0d, uncorrected %0d %0d %0d %0d %0d", n,
               corrected[n][0], corrected[n][1], corrected[n][2], corrected[n][3], corrected[n][4],
               uncorrected[n][0], uncorrected[n][1], uncorrected[n][2], uncorrected[n][3], uncorrected[n][4]);
    expected_corrected = '{nodes_of[0], -1, nodes_of[2], -1, nodes_of[4]};
    for (int b = 0; b < 5; b++) begin
      int elsewhere;
      elsewhere = 0;
      for (int n = 0; n < NODES; n++) if (n != expected_corrected[b]) elsewhere += int'(corrected[n][b]);
      if (expected_corrected[b] >= 0)
        check(corrected[expected_corrected[b]][b] >= 1,
              $sformatf("ECC: node %0d ECC_CORRECTED[%0d] is %0d after a single error", expected_corrected[b], b,
                        corrected[expected_corrected[b]][b]));
      check(elsewhere == 0, $sformatf("ECC: ECC_CORRECTED[%0d] adds up to %0d at the other nodes", b, elsewhere));
    end
    check(uncorrected[nodes_of[1]][1] >= 1 && uncorrected[nodes_of[3]][3] >= 1
          && uncorrected[nodes_of[5]][4] >= 1 && uncorrected[nodes_of[6]][4] >= 1,
          $sformatf("ECC: ECC_UNCORRECTED at the double-error nodes: %0d, %0d, %0d, %0d",
                    uncorrected[nodes_of[1]][1], uncorrected[nodes_of[3]][3], uncorrected[nodes_of[5]][4],
                    uncorrected[nodes_of[6]][4]));
    begin
      int single_banks;
      single_banks = 0;
      for (int n = 0; n < NODES; n++) single_banks += int'(uncorrected[n][0] + uncorrected[n][2]);
      check(single_banks == 0, $sformatf("ECC: ECC_UNCORRECTED of banks 0 and 2 adds up to %0d", single_banks));
    end

    // nothing stays armed or poisoned
    rings = collective(5, 1, 0, 'hF, ALG_RINGS, 0, 1024);
    run_collective(rings, 300_000_000);
    rd = collective(6, 0, 0, 'hF, ALG_RD, 0, 256);
    run_collective(rd, 200_000_000);
  endtask
