// Unit testbench of the control links
`timescale 1ns / 1ps

module control_links_tb;

  import ar_pkg::*;
  import control_pkg::*;

  import "DPI-C" function void control_tb_exit(input int status);

  localparam int EXCHANGE_US  = 8;
  localparam int REPORT_LIMIT = 20;
  localparam int QUIET        = 100;

  logic clk = 1'b0;
  always #6.667 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Unit under test

  logic                   rst_n = 1'b0;
  logic [LINKS-1:0]       link_up = '0;
  logic                   us_tick = 1'b0;
  logic [3:0]             send_pair;
  edge_t [1:0]            send_entries;
  logic                   flood_valid = 1'b0;
  logic [4:0]             flood_edge = '0;
  logic [LINKS-1:0]       flood_links = '0;
  logic                   send_valid = 1'b0;
  abort_t                 send_event = '0;
  logic [LINKS-1:0]       send_links = '0;
  logic [LINKS-1:0]       abort_room;
  count_info_t            count_out = '0;
  logic                   count_request = 1'b0;
  logic                   count_in_valid;
  logic [1:0]             count_in_link;
  count_info_t            count_in;
  logic                   exchange_tick;
  logic                   merge_valid;
  logic                   merge_ready = 1'b1;
  logic [4:0]             merge_edge;
  edge_t                  merge_entry;
  logic [1:0]             merge_link;
  logic                   event_valid;
  logic                   event_ready = 1'b1;
  abort_t                 event_out;
  logic [1:0]             event_link;
  logic [LINKS-1:0]       tx_valid;
  logic [LINKS-1:0]       tx_ready = '0;
  frame_hdr_t [LINKS-1:0] tx_hdr;
  logic [LINKS-1:0][63:0] tx_data;
  logic [LINKS-1:0]       tx_last;
  logic [LINKS-1:0]       rx_valid = '0;
  logic [LINKS-1:0]       rx_ready;
  frame_hdr_t [LINKS-1:0] rx_hdr = '0;
  logic [LINKS-1:0][63:0] rx_data = '0;
  logic [LINKS-1:0]       rx_last = '0;

  control_links #(.EXCHANGE_US(EXCHANGE_US)) dut (.*);

  // Results

  int    passed = 0;
  int    failed = 0;
  int    reported = 0;
  int    test_passed = 0;
  int    test_failed = 0;
  string test_name = "";

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
      test_passed++;
    end else begin
      failed++;
      test_failed++;
      if (reported < REPORT_LIMIT)
        $display("FAIL [%s] cycle %0d: %s", test_name, cycle, message);
      reported++;
    end
  endfunction

  function automatic void begin_test(input string name);
    test_name   = name;
    test_passed = 0;
    test_failed = 0;
    reported    = 0;
  endfunction

  function automatic void end_test();
    $display("%s %s: %0d passed, %0d failed", test_failed == 0 && test_passed > 0 ? "PASS" : "FAIL",
             test_name, test_passed, test_failed);
  endfunction

  // Edge table with a fixed pattern, read without delay like the real one

  function automatic edge_t table_entry(input logic [4:0] e);
    return '{up: e[0] ^ e[2], version: 16'h1000 + 16'(e) * 16'h0101};
  endfunction

  always_comb begin
    send_entries[0] = table_entry({send_pair, 1'b0});
    send_entries[1] = table_entry({send_pair, 1'b1});
  end

  // Wire encoding of a count, written out from the frame layout

  function automatic logic [15:0] table_aux(input count_info_t count);
    return {count.value[19:13], count.synced, count.posted, count.request, count.age};
  endfunction

  function automatic count_info_t random_count();
    count_info_t count;
    count.synced  = 1'($urandom);
    count.posted  = 1'($urandom);
    count.request = 1'($urandom);
    count.answer  = 1'($urandom);
    count.age     = 6'($urandom);
    count.value   = 20'($urandom);
    return count;
  endfunction

  function automatic abort_t random_abort();
    abort_t event_value;
    event_value.part     = 3'($urandom_range(PART_RD));
    event_value.coll_seq = 20'($urandom);
    event_value.status   = status_e'($urandom_range(1, 7));
    event_value.origin   = 4'($urandom);
    return event_value;
  endfunction

  // Transmit side: frames as the links take them, with the count state in
  // the cycle that loaded each frame

  typedef struct packed {
    frame_hdr_t       hdr;
    logic [3:0][63:0] data;
    logic [2:0]       beats;
    logic             steady;
    count_info_t      loaded;
    logic [63:0]      first;
  } sent_t;

  sent_t       sent [LINKS][$];
  sent_t       building [LINKS];
  int          beat_index [LINKS];
  logic [LINKS-1:0] valid_before = '0;
  count_info_t count_before = '0;
  bit          tx_stall = 1'b1;
  bit          churning = 1'b0;
  longint      last_tx = 0;

  always @(negedge clk)
    for (int d = 0; d < LINKS; d++)
      tx_ready[d] <= !tx_stall || $urandom_range(3) != 0;

  always @(posedge clk) begin
    for (int d = 0; d < LINKS; d++) begin
      if (tx_valid[d]) begin
        last_tx = cycle;
        if (!valid_before[d] && beat_index[d] == 0) begin
          building[d]        = '0;
          building[d].hdr    = tx_hdr[d];
          building[d].steady = 1'b1;
          building[d].loaded = count_before;
          building[d].first  = 64'(cycle);
        end else if (tx_hdr[d] != building[d].hdr) begin
          building[d].steady = 1'b0;
        end
      end
      if (tx_valid[d] && tx_ready[d]) begin
        if (beat_index[d] < 4) building[d].data[beat_index[d]] = tx_data[d];
        beat_index[d]++;
        building[d].beats = 3'(beat_index[d] > 7 ? 7 : beat_index[d]);
        if (tx_last[d]) begin
          sent[d].push_back(building[d]);
          beat_index[d] = 0;
        end
      end
    end
    valid_before = tx_valid;
    count_before = count_out;
  end

  // Receive side outputs

  typedef struct packed {
    logic [1:0]  link;
    count_info_t count;
  } count_seen_t;

  typedef struct packed {
    logic [1:0] link;
    abort_t     event_value;
  } event_seen_t;

  typedef struct packed {
    logic [1:0] link;
    logic [4:0] edge_number;
    edge_t      entry;
  } merge_seen_t;

  count_seen_t counts_seen [$];
  event_seen_t events_seen [$];
  merge_seen_t merges_seen [$];
  longint      requests [LINKS][$];
  int          exchange_ticks = 0;
  int          rx_stalls = 0;

  always @(posedge clk) begin
    for (int d = 0; d < LINKS; d++)
      if (rx_valid[d] && rx_ready[d] && rx_last[d] && rx_hdr[d].vc == VC_CTRL
          && rx_hdr[d].kind == KIND_EVENT && rx_hdr[d].step == MSG_TABLE && rx_hdr[d].aux[6])
        requests[d].push_back(cycle);
    if (count_in_valid) counts_seen.push_back('{link: count_in_link, count: count_in});
    if (event_valid && event_ready) events_seen.push_back('{link: event_link, event_value: event_out});
    if (merge_valid && merge_ready)
      merges_seen.push_back('{link: merge_link, edge_number: merge_edge, entry: merge_entry});
    if (exchange_tick) exchange_ticks++;
    for (int d = 0; d < LINKS; d++)
      if (rx_valid[d] && !rx_ready[d] && rx_hdr[d].step == MSG_TABLE) rx_stalls++;
  end

  // Stimulus

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Waits at least QUIET cycles, and until no link has sent a beat for as long
  task automatic drain();
    longint start = cycle;
    do @(posedge clk);
    while (tx_valid != '0 || cycle - last_tx < longint'(QUIET) || cycle - start < longint'(QUIET));
  endtask

  function automatic void clear_logs();
    for (int d = 0; d < LINKS; d++) begin
      sent[d].delete();
      requests[d].delete();
    end
    counts_seen.delete();
    events_seen.delete();
    merges_seen.delete();
    rx_stalls = 0;
  endfunction

  function automatic frame_hdr_t control_header(input logic [3:0] step);
    frame_hdr_t hdr;
    hdr      = '0;
    hdr.vc   = VC_CTRL;
    hdr.kind = KIND_EVENT;
    hdr.step = step;
    return hdr;
  endfunction

  function automatic frame_hdr_t table_header(input int part, input count_info_t count);
    frame_hdr_t hdr;
    hdr          = control_header(MSG_TABLE);
    hdr.len      = 9'(TABLE_FRAME_BYTES);
    hdr.frame    = 6'(part);
    hdr.phase    = count.answer;
    hdr.coll_seq = count.value[7:0];
    hdr.seq_high = count.value[12:8];
    hdr.aux      = table_aux(count);
    return hdr;
  endfunction

  // Frames into a link, a beat a cycle while the link is ready. Frames given
  // one after another leave no idle cycle between them until rx_stop.
  task automatic receive_beats(input int d, input frame_hdr_t hdr, input int beats);
    for (int b = 0; b < beats; b++) begin
      @(negedge clk);
      rx_valid[d] = 1'b1;
      rx_hdr[d]   = hdr;
      rx_data[d]  = {32'(b), 32'(d)};
      rx_last[d]  = b == beats - 1;
      do @(posedge clk); while (!rx_ready[d]);
    end
  endtask

  task automatic rx_stop(input int d);
    @(negedge clk);
    rx_valid[d] = 1'b0;
    rx_last[d]  = 1'b0;
  endtask

  task automatic receive_frame(input int d, input frame_hdr_t hdr, input int beats);
    receive_beats(d, hdr, beats);
    rx_stop(d);
  endtask

  task automatic receive_table(input int d, input int part, input count_info_t count);
    receive_frame(d, table_header(part, count), 4);
  endtask

  task automatic pulse_count_request();
    @(negedge clk);
    count_request = 1'b1;
    @(negedge clk);
    count_request = 1'b0;
  endtask

  task automatic send_abort(input abort_t event_value, input logic [LINKS-1:0] links);
    @(negedge clk);
    while ((abort_room & links) != links) @(negedge clk);
    send_valid = 1'b1;
    send_event = event_value;
    send_links = links;
    @(negedge clk);
    send_valid = 1'b0;
  endtask

  // Table checks

  // One table part as sent on link d, with the count state of its own load and
  // phase set only on an answer
  function automatic void check_part(input int d, input sent_t frame, input bit answer,
                                     input string what);
    count_info_t expected = frame.loaded;
    frame_hdr_t  want;
    expected.answer = answer;
    want = table_header(int'(frame.hdr.frame), expected);
    check(frame.hdr.step == MSG_TABLE && frame.beats == 3'd4 && frame.steady,
          $sformatf("%s: link %0d part %0d step %0d, %0d beats, header steady %0b", what, d,
                    frame.hdr.frame, frame.hdr.step, frame.beats, frame.steady));
    check(frame.hdr.phase == answer,
          $sformatf("%s: link %0d part %0d loaded in cycle %0d has phase %0b, expected %0b", what,
                    d, frame.hdr.frame, frame.first - 1, frame.hdr.phase, answer));
    check(frame.hdr == want,
          $sformatf("%s: link %0d part %0d header %h, expected %h for count %h", what, d,
                    frame.hdr.frame, frame.hdr, want, frame.loaded));
    for (int b = 0; b < 4; b++)
      check(frame.data[b] == {15'd0, table_entry({frame.hdr.frame[1:0], 2'(b), 1'b1}),
                              15'd0, table_entry({frame.hdr.frame[1:0], 2'(b), 1'b0})},
            $sformatf("%s: link %0d part %0d beat %0d data %h", what, d, frame.hdr.frame, b,
                      frame.data[b]));
  endfunction

  // Every part once on link d, all of them answers or none
  function automatic void check_table(input int d, input string what, input bit answer);
    logic [3:0] parts = '0;
    check(sent[d].size() == 4, $sformatf("%s: link %0d sent %0d frames, 4 expected", what, d,
                                         sent[d].size()));
    foreach (sent[d][i]) begin
      check(sent[d][i].hdr.frame <= 6'd3 && !parts[sent[d][i].hdr.frame[1:0]],
            $sformatf("%s: link %0d part %0d repeated or out of range", what, d,
                      sent[d][i].hdr.frame));
      parts[sent[d][i].hdr.frame[1:0]] = 1'b1;
      check_part(d, sent[d][i], answer, what);
    end
  endfunction

  // A whole table on each link of links and nothing elsewhere. The parts on
  // the links of answers are answers, and all others carry phase 0.
  function automatic void check_tables(input logic [LINKS-1:0] links, input string what,
                                       input logic [LINKS-1:0] answers = '0);
    for (int d = 0; d < LINKS; d++)
      if (links[d])
        check_table(d, what, answers[d]);
      else
        check(sent[d].size() == 0, $sformatf("%s: link %0d sent %0d frames, none expected", what, d,
                                             sent[d].size()));
  endfunction

  // Parts sent on link d around requests that arrived in cycles first_request
  // to last_request. The clock edge that takes a request's last beat also loads
  // with the flag as it was, so a part is an answer only when loaded at a later
  // edge. Every part loaded from then on is an answer, and after the last
  // request exactly one whole table goes out.
  function automatic void check_answers(input int d, input longint first_request,
                                       input longint last_request, input string what);
    logic [3:0] parts = '0;
    int         after = 0;
    foreach (sent[d][i]) begin
      longint loaded_at = longint'(sent[d][i].first) - 1;
      check_part(d, sent[d][i], loaded_at > first_request, what);
      if (loaded_at > last_request) begin
        check(sent[d][i].hdr.frame <= 6'd3 && !parts[sent[d][i].hdr.frame[1:0]],
              $sformatf("%s: link %0d answer part %0d repeated or out of range", what, d,
                        sent[d][i].hdr.frame));
        parts[sent[d][i].hdr.frame[1:0]] = 1'b1;
        after++;
      end
    end
    check(after == 4, $sformatf("%s: link %0d loaded %0d parts after the last request, 4 expected",
                                what, d, after));
  endfunction

  // Tests

  // Tables at link-up while the count changes every cycle
  task automatic test_link_up_tables();
    begin_test("table parts at link-up carry the count of their load");
    clear_logs();
    churning = 1'b1;
    fork
      while (churning) begin
        @(negedge clk);
        count_out = random_count();
      end
    join_none
    @(negedge clk);
    link_up = '1;
    drain();
    churning = 1'b0;
    @(negedge clk);
    check_tables('1, "link-up");
    end_test();
  endtask

  // A fixed count, checked against the frame layout bit by bit
  task automatic test_count_request();
    begin_test("count_request sends the table on up links only, fixed count fields");
    @(negedge clk);
    count_out = '{synced: 1'b1, posted: 1'b0, request: 1'b0, answer: 1'b1,
                  age: 6'h2A, value: 20'hB6D59};
    link_up   = 4'b1011;
    drain();
    clear_logs();
    pulse_count_request();
    drain();
    check_tables(4'b1011, "count_request");
    for (int d = 0; d < LINKS; d++)
      foreach (sent[d][i])
        check(sent[d][i].hdr.coll_seq == 8'h59 && sent[d][i].hdr.seq_high == 5'h0D
              && sent[d][i].hdr.aux == 16'hB72A,
              $sformatf("link %0d part %0d coll_seq %h, seq_high %h, aux %h (59, 0D, B72A expected)",
                        d, sent[d][i].hdr.frame, sent[d][i].hdr.coll_seq, sent[d][i].hdr.seq_high,
                        sent[d][i].hdr.aux));

    @(negedge clk);
    count_out = '{synced: 1'b0, posted: 1'b1, request: 1'b1, answer: 1'b0,
                  age: 6'h15, value: 20'h49A6F};
    clear_logs();
    pulse_count_request();
    drain();
    check_tables(4'b1011, "count_request, second count");
    for (int d = 0; d < LINKS; d++)
      foreach (sent[d][i])
        check(sent[d][i].hdr.coll_seq == 8'h6F && sent[d][i].hdr.seq_high == 5'h1A
              && sent[d][i].hdr.aux == 16'h48D5,
              $sformatf("link %0d part %0d coll_seq %h, seq_high %h, aux %h (6F, 1A, 48D5 expected)",
                        d, sent[d][i].hdr.frame, sent[d][i].hdr.coll_seq, sent[d][i].hdr.seq_high,
                        sent[d][i].hdr.aux));

    @(negedge clk);
    link_up = '1;
    drain();
    end_test();
  endtask

  task automatic test_abort_send();
    abort_t     fixed;
    abort_t     expected [LINKS][$];
    frame_hdr_t want;
    begin_test("abort events sent with the 20-bit count");
    clear_logs();
    fixed = '{part: 3'd4, coll_seq: 20'hB6D59, status: ST_ABORTED, origin: 4'hC};
    send_abort(fixed, 4'b0101);
    drain();
    for (int d = 0; d < LINKS; d++) begin
      check(sent[d].size() == (d % 2 == 0 ? 1 : 0),
            $sformatf("link %0d sent %0d frames for the fixed event", d, sent[d].size()));
      if (sent[d].size() == 0) continue;
      want          = control_header(MSG_ABORT);
      want.coll_seq = 8'h59;
      want.seq_high = 5'h0D;
      want.frame    = 6'h3C;
      want.aux      = 16'hB60C;
      check(sent[d][0].hdr == want && sent[d][0].beats == 3'd1 && sent[d][0].data[0] == '0,
            $sformatf("link %0d event header %h, expected %h, %0d beats, data %h", d, sent[d][0].hdr,
                      want, sent[d][0].beats, sent[d][0].data[0]));
    end

    clear_logs();
    for (int i = 0; i < 40; i++) begin
      abort_t           event_value = random_abort();
      logic [LINKS-1:0] links = 4'($urandom_range(1, 15));
      send_abort(event_value, links);
      for (int d = 0; d < LINKS; d++)
        if (links[d]) expected[d].push_back(event_value);
    end
    drain();
    for (int d = 0; d < LINKS; d++) begin
      check(sent[d].size() == expected[d].size(),
            $sformatf("link %0d sent %0d events, %0d expected", d, sent[d].size(), expected[d].size()));
      foreach (sent[d][i]) begin
        if (i >= expected[d].size()) break;
        want          = control_header(MSG_ABORT);
        want.coll_seq = expected[d][i].coll_seq[7:0];
        want.seq_high = expected[d][i].coll_seq[12:8];
        want.frame    = {expected[d][i].status, expected[d][i].part};
        want.aux      = {expected[d][i].coll_seq[19:13], 5'd0, expected[d][i].origin};
        check(sent[d][i].hdr == want && sent[d][i].beats == 3'd1,
              $sformatf("link %0d event %0d header %h, expected %h", d, i, sent[d][i].hdr, want));
      end
    end
    end_test();
  endtask

  task automatic test_abort_receive();
    frame_hdr_t  hdr;
    event_seen_t expected [$];
    begin_test("abort events received with the 20-bit count");
    clear_logs();

    // reserved aux[8:4] set, which the receiver ignores
    hdr          = control_header(MSG_ABORT);
    hdr.coll_seq = 8'h59;
    hdr.seq_high = 5'h0D;
    hdr.frame    = {ST_WATCHDOG, 3'd2};
    hdr.aux      = 16'hB763;
    receive_frame(1, hdr, 1);
    cycles(10);
    check(events_seen.size() == 1, $sformatf("%0d events for the fixed frame", events_seen.size()));
    if (events_seen.size() > 0)
      check(events_seen[0] == event_seen_t'{link: 2'd1,
                                            event_value: '{part: 3'd2, coll_seq: 20'hB6D59,
                                                           status: ST_WATCHDOG, origin: 4'h3}},
            $sformatf("fixed event %h on link %0d", events_seen[0].event_value, events_seen[0].link));

    clear_logs();
    for (int i = 0; i < 24; i++) begin
      abort_t event_value = random_abort();
      int     d = $urandom_range(LINKS - 1);
      hdr          = control_header(MSG_ABORT);
      hdr.coll_seq = event_value.coll_seq[7:0];
      hdr.seq_high = event_value.coll_seq[12:8];
      hdr.frame    = {event_value.status, event_value.part};
      hdr.aux      = {event_value.coll_seq[19:13], 5'($urandom), event_value.origin};
      receive_frame(d, hdr, 1);
      expected.push_back('{link: 2'(d), event_value: event_value});
    end
    cycles(20);

    // links hand their events on in turn, so only the order within a link holds
    check(events_seen.size() == expected.size(),
          $sformatf("%0d events, %0d expected", events_seen.size(), expected.size()));
    for (int d = 0; d < LINKS; d++) begin
      event_seen_t seen_here [$] = events_seen.find(e) with (e.link == 2'(d));
      event_seen_t wanted [$] = expected.find(e) with (e.link == 2'(d));
      check(seen_here.size() == wanted.size(),
            $sformatf("link %0d gave %0d events, %0d expected", d, seen_here.size(), wanted.size()));
      foreach (wanted[i])
        if (i < seen_here.size())
          check(seen_here[i] == wanted[i],
                $sformatf("link %0d event %0d %h, expected %h", d, i, seen_here[i].event_value,
                          wanted[i].event_value));
    end
    end_test();
  endtask

  task automatic test_table_receive();
    count_info_t fixed;
    count_info_t parts [LINKS][4];
    begin_test("received table parts give one count pulse each");
    clear_logs();

    // phase 0 on parts 0 and 2, 1 on parts 1 and 3
    fixed = '{synced: 1'b1, posted: 1'b0, request: 1'b0, answer: 1'b0,
              age: 6'h3F, value: 20'h8C3A1};
    for (int q = 0; q < 4; q++) begin
      fixed.answer = q[0];
      receive_beats(3, table_header(q, fixed), 4);
    end
    rx_stop(3);
    cycles(10);
    check(counts_seen.size() == 4, $sformatf("%0d pulses for four parts on link 3", counts_seen.size()));
    foreach (counts_seen[i]) begin
      fixed.answer = i[0];
      check(counts_seen[i] == count_seen_t'{link: 2'd3, count: fixed},
            $sformatf("pulse %0d link %0d count %h, expected link 3 count %h", i, counts_seen[i].link,
                      counts_seen[i].count, fixed));
      check(counts_seen[i].count.answer == i[0],
            $sformatf("pulse %0d answer %0b from a part with phase %0b", i, counts_seen[i].count.answer,
                      i[0]));
    end

    // All four links end a part in the same cycle, every fourth cycle, which
    // is the most the count holds must take
    clear_logs();
    for (int d = 0; d < LINKS; d++)
      for (int q = 0; q < 4; q++) begin
        parts[d][q]         = random_count();
        parts[d][q].request = 1'b0;
      end
    for (int d = 0; d < LINKS; d++) begin
      automatic int link = d;
      fork
        begin
          for (int q = 0; q < 4; q++) receive_beats(link, table_header(q, parts[link][q]), 4);
          rx_stop(link);
        end
      join_none
    end
    wait fork;
    cycles(10);
    check(counts_seen.size() == 16, $sformatf("%0d pulses for sixteen parts", counts_seen.size()));
    check(rx_stalls == 0, $sformatf("table beats were held back %0d times", rx_stalls));
    for (int d = 0; d < LINKS; d++) begin
      int q = 0;
      foreach (counts_seen[i])
        if (counts_seen[i].link == 2'(d)) begin
          check(q < 4 && counts_seen[i].count == parts[d][q],
                $sformatf("link %0d pulse %0d count %h, expected %h", d, q, counts_seen[i].count,
                          parts[d][q < 4 ? q : 3]));
          q++;
        end
      check(q == 4, $sformatf("link %0d gave %0d pulses", d, q));
    end

    // no table goes out without a request
    drain();
    check_tables('0, "parts without request");
    end_test();
  endtask

  task automatic test_table_request();
    count_info_t asking;
    begin_test("a part with the request bit gets the whole table back on its link");
    clear_logs();
    @(negedge clk);
    count_out = '{synced: 1'b1, posted: 1'b1, request: 1'b0, answer: 1'b1,
                  age: 6'h07, value: 20'h00342};
    asking = '{synced: 1'b0, posted: 1'b1, request: 1'b1, answer: 1'b0,
               age: 6'h00, value: 20'h00142};
    receive_table(2, 0, asking);
    drain();
    check(counts_seen.size() == 1 && counts_seen[0] == count_seen_t'{link: 2'd2, count: asking},
          $sformatf("%0d pulses, first link %0d count %h", counts_seen.size(),
                    counts_seen.size() > 0 ? counts_seen[0].link : 2'd0,
                    counts_seen.size() > 0 ? counts_seen[0].count : '0));
    check_tables(4'b0100, "request on link 2", 4'b0100);
    foreach (sent[2][i])
      check(sent[2][i].hdr.aux == 16'h0187 && sent[2][i].hdr.coll_seq == 8'h42
            && sent[2][i].hdr.seq_high == 5'h03,
            $sformatf("answer part %0d aux %h coll_seq %h seq_high %h", sent[2][i].hdr.frame,
                      sent[2][i].hdr.aux, sent[2][i].hdr.coll_seq, sent[2][i].hdr.seq_high));
    end_test();
  endtask

  // EXCHANGE_US us_tick pulses make one exchange_tick and a table on every up link
  task automatic test_exchange_tick();
    int ticks_at_start;
    begin_test("exchange_tick every EXCHANGE_US microseconds");
    clear_logs();
    ticks_at_start = exchange_ticks;
    for (int i = 0; i < 2 * EXCHANGE_US; i++) begin
      @(negedge clk);
      us_tick = 1'b1;
      @(negedge clk);
      us_tick = 1'b0;
      cycles(3);
      check(exchange_ticks - ticks_at_start == (i + 1) / EXCHANGE_US,
            $sformatf("%0d exchange ticks after %0d us ticks", exchange_ticks - ticks_at_start, i + 1));
      if (i == EXCHANGE_US - 1) begin
        drain();
        check_tables('1, "exchange");
        clear_logs();
      end
    end
    drain();
    end_test();
  endtask

  // Pulses us_tick until an exchange tick, which leaves the period at zero
  task automatic pulse_exchange();
    int ticks_at_start = exchange_ticks;
    for (int i = 0; i < EXCHANGE_US && exchange_ticks == ticks_at_start; i++) begin
      @(negedge clk);
      us_tick = 1'b1;
      @(negedge clk);
      us_tick = 1'b0;
      cycles(2);
    end
    check(exchange_ticks == ticks_at_start + 1,
          $sformatf("%0d exchange ticks, 1 expected", exchange_ticks - ticks_at_start));
  endtask

  // A request part on link d, with count_request in the cycle that takes its
  // last beat
  task automatic receive_request_and_count_request(input int d, input count_info_t count);
    for (int b = 0; b < 4; b++) begin
      @(negedge clk);
      rx_valid[d] = 1'b1;
      rx_hdr[d]   = table_header(0, count);
      rx_data[d]  = {32'(b), 32'(d)};
      rx_last[d]  = b == 3;
      if (b == 3) begin
        check(rx_ready[d] == 1'b1,
              $sformatf("link %0d not ready for the last beat of the request", d));
        count_request = 1'b1;
      end
      do @(posedge clk); while (!rx_ready[d]);
    end
    rx_stop(d);
    count_request = 1'b0;
  endtask

  task automatic test_answers();
    count_info_t asking;
    int          early;
    begin_test("parts loaded after a request are answers until the whole table has gone out");

    // The count's own answer field is not sent
    @(negedge clk);
    link_up          = '1;
    count_out        = random_count();
    count_out.answer = 1'b1;
    asking           = random_count();
    asking.request   = 1'b1;
    drain();

    // An answer on link 1 beside tables that are not answers
    clear_logs();
    receive_request_and_count_request(1, asking);
    drain();
    check(requests[1].size() == 1, $sformatf("%0d requests seen on link 1", requests[1].size()));
    check_tables('1, "request on link 1 with count_request", 4'b0010);

    // Later tables are not answers
    clear_logs();
    pulse_exchange();
    drain();
    check_tables('1, "exchange after the answer on link 1");
    clear_logs();
    pulse_count_request();
    drain();
    check_tables('1, "count_request after the answer on link 1");

    // A request on link 3 after the first part of an exchange table has gone
    // out. The whole table follows as answers.
    clear_logs();
    pulse_exchange();
    while (sent[3].size() == 0) @(posedge clk);
    receive_table(3, 0, asking);
    drain();
    check(requests[3].size() == 1, $sformatf("%0d requests seen on link 3", requests[3].size()));
    if (requests[3].size() > 0) begin
      early = 0;
      foreach (sent[3][i])
        if (longint'(sent[3][i].first) - 1 <= requests[3][0]) early++;
      check(early >= 1 && early <= 3,
            $sformatf("%0d parts of the exchange table loaded before the request, 1 to 3 expected",
                      early));
      check_answers(3, requests[3][0], requests[3][0], "request on link 3 during an exchange");
    end
    for (int d = 0; d < 3; d++) check_table(d, "exchange beside the answer on link 3", 1'b0);

    // A whole table of request parts on link 0, back to back
    clear_logs();
    for (int q = 0; q < 4; q++) receive_beats(0, table_header(q, asking), 4);
    rx_stop(0);
    drain();
    check(requests[0].size() == 4, $sformatf("%0d requests seen on link 0", requests[0].size()));
    if (requests[0].size() > 0)
      check_answers(0, requests[0][0], requests[0][requests[0].size() - 1],
                    "four request parts on link 0");
    check(sent[1].size() == 0 && sent[2].size() == 0 && sent[3].size() == 0,
          $sformatf("links 1 to 3 sent %0d, %0d and %0d frames, none expected", sent[1].size(),
                    sent[2].size(), sent[3].size()));
    $display("  four request parts on link 0 were answered with %0d parts", sent[0].size());

    clear_logs();
    pulse_exchange();
    drain();
    check_tables('1, "exchange after the answers on links 0 and 3");
    end_test();
  endtask

  // Edge updates keep their layout, with coll_seq and seq_high zero
  task automatic test_edges();
    frame_hdr_t hdr;
    frame_hdr_t want;
    bit         found;
    begin_test("edge updates unchanged");
    clear_logs();
    @(negedge clk);
    flood_valid = 1'b1;
    flood_edge  = 5'd21;
    flood_links = 4'b0010;
    @(negedge clk);
    flood_valid = 1'b0;
    drain();
    want          = control_header(MSG_EDGE);
    want.phase    = table_entry(21).up;
    want.frame    = 6'd21;
    want.aux      = table_entry(21).version;
    check(sent[1].size() == 1 && sent[1][0].hdr == want && sent[1][0].beats == 3'd1,
          $sformatf("link 1 sent %0d frames, first header %h, expected %h", sent[1].size(),
                    sent[1].size() > 0 ? sent[1][0].hdr : '0, want));
    check(sent[0].size() == 0 && sent[2].size() == 0 && sent[3].size() == 0,
          "edge sent only on the flooded link");

    hdr       = control_header(MSG_EDGE);
    hdr.frame = 6'd9;
    hdr.phase = 1'b1;
    hdr.aux   = 16'h4321;
    hdr.seq_high = 5'h1F;
    receive_frame(0, hdr, 1);
    cycles(10);
    found = 1'b0;
    foreach (merges_seen[i])
      if (merges_seen[i] == merge_seen_t'{link: 2'd0, edge_number: 5'd9,
                                         entry: '{up: 1'b1, version: 16'h4321}})
        found = 1'b1;
    check(found, "received edge update reaches the merge port");
    check(counts_seen.size() == 0 && events_seen.size() == 0, "edge update gives no count or event");
    end_test();
  endtask

  int seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    cycles(5);
    @(negedge clk);
    rst_n = 1'b1;
    cycles(40);

    test_link_up_tables();
    test_count_request();
    test_abort_send();
    test_abort_receive();
    test_table_receive();
    test_table_request();
    test_exchange_tick();
    test_answers();
    test_edges();

    $display("%0d passed, %0d failed", passed, failed);
    control_tb_exit(failed == 0 && passed > 0 ? 0 : 1);
  end

  // A hung testbench is a failure
  initial begin
    #2ms;
    $display("FAIL: time limit reached in %s", test_name);
    $display("%0d passed, %0d failed", passed, failed + 1);
    control_tb_exit(1);
  end

endmodule
