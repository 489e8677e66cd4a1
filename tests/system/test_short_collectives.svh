// Short ring collectives in every format and operation, then each domain reset alone

  typedef struct {
    int     fmt;
    int     ring_mask;
    int     seg_code;
    longint length;
  } short_case_t;

  // One wave per operation: the four formats on disjoint rings, so they run
  // side by side. Lengths from the cut table of the specification come first.
  function automatic short_case_t short_case(input int op, input int fmt);
    short_case_t s;
    int size;
    s.fmt = fmt;
    size = fmt == 1 || fmt == 2 ? 2 : 4;
    s.ring_mask = 1 << fmt;
    s.seg_code = random_range(STREAM_TEST, 0, 2);
    s.length = longint'(size * random_range(STREAM_TEST, 1, 3000 / size));
    case (op * 4 + fmt)
      0: begin s.length = 2400; s.ring_mask = 'h5; s.seg_code = 0; end
      1: begin s.length = 202; s.ring_mask = 'h2; s.seg_code = 1; end
      2: s.ring_mask = 'h8;
      3: begin s.length = 0; s.ring_mask = 'hF; end
      4: begin s.length = 4; s.seg_code = 2; end
      8: begin s.length = 252; s.seg_code = 2; end
      default: ;
    endcase
    return s;
  endfunction

  int short_sequence = 1;

  // Plusargs: +ops=<mask of operations>, +reset=<kind> (host, core, transmit_right,
  // receive, always_on) for one reset case instead of the waves
  task automatic test_short_collectives();
    int ops;
    string kind;
    collective_t wave [4];

    ops = 7;
    void'($value$plusargs("ops=%d", ops));
    if ($value$plusargs("reset=%s", kind)) begin
      reset_case(kind);
      return;
    end

    // every format and operation, with stalls, bit errors and drifting clocks
    bit_errors(1'b1);
    for (int op = 0; op < 3; op++)
      if (ops[op]) begin
        for (int fmt = 0; fmt < 4; fmt++) begin
          short_case_t s;
          s = short_case(op, fmt);
          wave[fmt] = collective(short_sequence, fmt, op, s.ring_mask, ALG_RINGS, s.seg_code, s.length);
          short_sequence++;
          post_all(wave[fmt]);
        end
        for (int fmt = 0; fmt < 4; fmt++) collect(wave[fmt], 300_000_000);
      end
    bit_errors(1'b0);
    report_bit_errors();
  endtask

  task automatic report_bit_errors();
    int injected;
    injected = 0;
    for (int i = 0; i < CABLES; i++) injected += cable_errors[i];
    $display("system_tb: %0d bit errors injected so far", injected);
    if (bit_error_interval_ns > 0.0) check(injected > 0, $sformatf("bit errors injected (%0d)", injected));
  endtask

  // One reset at a random node while a ring collective runs, with an access in
  // the first cycle after it ends. The node's own record is gone after a host,
  // core or always-on reset. Every other node, and the node itself after a
  // transmit or receive reset, ends each part with one split between OK and
  // not OK, and parts that end OK carry the reference result. The rings then
  // come back and a clean collective runs.
  task automatic reset_case(input string kind);
    collective_t c;
    record_t records_of [MAX_NODES];
    bit found [MAX_NODES];
    int node, link, used;
    bit own_record, ok, collected;
    longint start_ps, released_ps, value;
    int code;
    int ok_count [5], fail_count [5];

    node = random_range(STREAM_TEST, 0, NODES - 1);
    link = random_range(STREAM_TEST, 0, 3);
    own_record = kind == "transmit_right" || kind == "receive";
    c = collective(short_sequence, 0, 0, 'hF, ALG_RINGS, 2, 16384);
    short_sequence++;
    used = used_parts(c);
    $display("[%0t] system_tb: %s reset at node %0d during %s", $time, kind, node, describe(c));
    post_all(c);
    collected = 1'b0;
    fork
      begin
        wait_all_completions(c.coll_seq, own_record ? -1 : node, 150_000_000, records_of, found);
        collected = 1'b1;
      end
    join_none

    #(1_000_000 * random_range(STREAM_TEST, 4, 12));
    start_ps = $time;
    case (kind)
      "host": begin
        host_reset[node] = 1'b1;
        #(1_000_000);
        host_reset[node] = 1'b0;
      end
      "core": reg_write(node, REG_CONTROL, 64'h1F01);
      "always_on": begin
        board_reset[node] = 1'b1;
        #(1_000_000);
        board_reset[node] = 1'b0;
      end
      "transmit_right": begin
        ref_right_cut[node] = 1'b1;
        #(2_000_000);
        ref_right_cut[node] = 1'b0;
      end
      "receive": begin
        cable_pulled[cable_index(node ^ (1 << link), link)] = 1'b1;
        #(2_000_000);
        cable_pulled[cable_index(node ^ (1 << link), link)] = 1'b0;
      end
      default: begin
        error($sformatf("no reset called %s", kind));
        return;
      end
    endcase
    released_ps = $time;

    // first access after the reset: a read of ID in the first cycle with pause low
    if (!own_record) begin
      longint fall_ps;
      string since;
      since = kind == "core" ? "write" : "release";
      while (!hp_rx_pause[node] && $time - released_ps < 5_000_000) #(10_000);
      fall_ps = -1;
      fork
        reg_read(node, REG_ID, value, code, 1'b1);
        begin
          while (hp_rx_pause[node] && $time - released_ps < 1_100_000_000) #(1_000);
          fall_ps = $time;
        end
      join
      check(code == 0 && value[31:0] == ID_MAGIC[31:0],
            $sformatf("%s reset: ID read in the first cycle after it (code %0d, %h)", kind, code, value));
      check(fall_ps >= 0 && real'(fall_ps - released_ps) / 1.0e6
                            < (kind == "always_on" ? 1000.0 : kind == "core" ? 6.0 : 3.0),
            $sformatf("%s reset: hp_rx_pause fell %0.2f us after the %s", kind,
                      real'(fall_ps - released_ps) / 1.0e6, since));
      if (kind != "always_on") begin
        reg_read(node, REG_DESC_STATUS, value, code);
        check(code == 0 && value[4:0] == 16, $sformatf("%s reset: %0d descriptor slots free", kind, value[4:0]));
      end
    end
    while (!collected) #(POLL_PS);

    // one split between OK and not OK per part
    for (int p = 0; p < 5; p++) begin
      ok_count[p] = 0;
      fail_count[p] = 0;
    end
    for (int n = 0; n < NODES; n++) begin
      if (n == node && !own_record) continue;
      if (!found[n]) begin
        error($sformatf("%s reset: node %0d gave no record for collective %0d", kind, n, c.coll_seq));
        continue;
      end
      for (int p = 0; p < 5; p++)
        if (used[p]) begin
          code = part_status(records_of[n].word0, p);
          if (code == ST_OK) ok_count[p]++;
          else if (code == ST_LINK_DOWN || code == ST_REFUSED || code == ST_ABORTED) fail_count[p]++;
          else error($sformatf("%s reset: node %0d part %0d ended with status %0d", kind, n, p, code));
        end
      code = tb_check_result(c.id, n, ok_parts(records_of[n].word0, used), 1);
      check(code == 0, $sformatf("%s reset: node %0d results of its OK parts (%0d bytes wrong)", kind, n, code));
    end
    for (int p = 0; p < 5; p++)
      if (used[p]) begin
        check(ok_count[p] == 0 || fail_count[p] == 0,
              $sformatf("%s reset: part %0d ends OK at %0d nodes and not OK at %0d", kind, p,
                        ok_count[p], fail_count[p]));
      end
    if (!own_record) begin
      check(!recorded[node][c.coll_seq], $sformatf("%s reset: node %0d gives no record for the collective it lost",
                                                   kind, node));
    end
    tb_collective_free(c.id);

    // recovery
    wait_rings_up(200_000_000, ok);
    check(ok, $sformatf("%s reset: rings up again at every node %0.1f us after the reset", kind,
                        real'($time - start_ps) / 1.0e6));
    c = collective(short_sequence, random_range(STREAM_TEST, 0, 3), random_range(STREAM_TEST, 0, 2), 'hF,
                   ALG_RINGS, 0, 256);
    short_sequence++;
    run_collective(c, 300_000_000);
  endtask

  function automatic int ok_parts(input longint word0, input int used);
    int parts;
    parts = 0;
    for (int p = 0; p < 5; p++)
      if (used[p] && part_status(word0, p) == ST_OK) parts |= 1 << p;
    return parts;
  endfunction
