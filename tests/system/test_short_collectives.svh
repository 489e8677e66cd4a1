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

  // Plusargs: +ops=<mask of operations>, +reset=<kind> (host, core, transmit_left,
  // transmit_right, receive, receive_left, receive_right, always_on, board) for one
  // reset case instead of the waves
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
    if (kind == "receive_left") link = link % 2;
    if (kind == "receive_right") link = 2 + link % 2;
    own_record = kind == "transmit_right" || kind == "receive" || kind == "receive_left" || kind == "receive_right";
    c = collective(short_sequence, 0, 0, 'hF, ALG_RINGS, 2, 16384);
    short_sequence++;
    used = used_parts(c);
    $display("[%0t] system_tb: %s reset at node %0d (link %0d) during %s", $time, kind, node, link, describe(c));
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

      // The left reference also feeds clk_aon and the PLL of clk_core, so the
      // left transmit domain never resets alone: the core goes down with it.
      "transmit_left": begin
        ref_left_cut[node] = 1'b1;
        #(2_000_000);
        ref_left_cut[node] = 1'b0;
      end

      // power cycle: every clock stops and both reset pins are held
      "board": begin
        board_reset[node] = 1'b1;
        host_reset[node] = 1'b1;
        ref_left_cut[node] = 1'b1;
        ref_right_cut[node] = 1'b1;
        host_clock_cut[node] = 1'b1;
        #(5_000_000);
        ref_left_cut[node] = 1'b0;
        ref_right_cut[node] = 1'b0;
        host_clock_cut[node] = 1'b0;
        #(1_000_000);
        host_reset[node] = 1'b0;
        board_reset[node] = 1'b0;
      end

      "receive", "receive_left", "receive_right": begin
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
      since = kind == "core" ? "write" : kind == "transmit_left" ? "clock's return" : "release";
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
                            < (kind == "always_on" || kind == "board" ? 1000.0
                               : kind == "core" || kind == "transmit_left" ? 6.0 : 3.0),
            $sformatf("%s reset: hp_rx_pause fell %0.2f us after the %s", kind,
                      real'(fall_ps - released_ps) / 1.0e6, since));
      if (kind != "always_on") begin
        reg_read(node, REG_DESC_STATUS, value, code);
        check(code == 0 && value[4:0] == 16, $sformatf("%s reset: %0d descriptor slots free", kind, value[4:0]));
      end
      if (kind == "board" || kind == "transmit_left") registers_at_reset(node, kind);
    end
    while (!collected) #(POLL_PS);
    links_reported_down(kind, node, link, start_ps, released_ps);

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

  // Registers the reset returns to their reset values
  task automatic registers_at_reset(input int node, input string kind);
    longint value;
    int code;
    reg_read(node, REG_CONTROL, value, code);
    check(code == 0 && value == CONTROL_PUSH, $sformatf("%s reset: CONTROL reads %h", kind, value));
    reg_read(node, REG_RD_THRESHOLD, value, code);
    check(code == 0 && value == 4096, $sformatf("%s reset: RD_THRESHOLD reads %0d", kind, value));
    reg_read(node, REG_WATCHDOG, value, code);
    check(code == 0 && value == 10000, $sformatf("%s reset: WATCHDOG reads %0d", kind, value));
    reg_read(node, REG_NODE, value, code);
    check(code == 0 && value[3:0] == node, $sformatf("%s reset: NODE reads node %0d", kind, value[3:0]));
  endtask

  // The links a reset takes down are reported down at their far ends, and at
  // the node itself when its host and core domains stay up. Cutting the left
  // reference stops clk_aon as well, so the right links are held in training
  // only once that clock returns, and their time counts from then.
  task automatic links_reported_down(input string kind, input int node, input int link, input longint start_ps,
                                     input longint released_ps);
    int first, last;
    bit own;
    real bound_us;
    longint since_ps;
    longint seen_ps [2];
    first = 0;
    last = 3;
    own = 1'b0;
    bound_us = 3.73;
    case (kind)
      "transmit_right": begin first = 2; own = 1'b1; end
      "receive", "receive_left", "receive_right": begin first = link; last = link; own = 1'b1; end
      "core": bound_us = 4.73;
      default: ;
    endcase
    for (int d = first; d <= last; d++) begin
      since_ps = kind == "transmit_left" && d >= 2 ? released_ps : start_ps;
      link_records_after(node, d, 1'b0, start_ps, 20_000_000, seen_ps);
      if (own) check(seen_ps[0] >= 0 && real'(seen_ps[0] - since_ps) / 1.0e6 <= bound_us,
                     $sformatf("%s reset: node %0d reports its link %0d down %0.2f us after the reset", kind,
                               node, d, real'(seen_ps[0] - since_ps) / 1.0e6));
      check(seen_ps[1] >= 0 && real'(seen_ps[1] - since_ps) / 1.0e6 <= bound_us,
            $sformatf("%s reset: node %0d reports link %0d down %0.2f us after the %s", kind,
                      node ^ (1 << d), d, real'(seen_ps[1] - since_ps) / 1.0e6,
                      since_ps == start_ps ? "reset" : "clock's return"));
    end
  endtask

  // One short collective on a model whose first nodes run their links bit by
  // bit: training, DELAYF setting, word lock and deskew on the real top level
  task automatic test_bit_cable();
    collective_t c;
    longint value;
    int code, crc_errors, bit_nodes;
    bit_nodes = !WORD_MODE ? NODES : bit_nodes_on ? BIT_NODES : 0;
    c = collective(1, 0, 0, 'hF, ALG_RD, 0, 256);
    run_collective(c, 100_000_000);
    crc_errors = 0;
    for (int n = 0; n < bit_nodes; n++)
      for (int d = 0; d < 4; d++) begin
        reg_read(n, REG_LINK_CRC_ERRORS + 8 * d, value, code);
        if (code != 0) crc_errors++;
        else crc_errors += int'(value[31:0]);
      end
    check(bit_nodes > 0 && crc_errors == 0,
          $sformatf("bit cable: %0d frames failed their CRC on the links of the %0d bit-mode nodes", crc_errors, bit_nodes));
  endtask
