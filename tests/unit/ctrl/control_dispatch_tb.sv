// Unit testbench of the control unit's descriptor queue and abort marks
`timescale 1ns / 1ps

module control_dispatch_tb;

  import ar_pkg::*;
  import control_pkg::*;

  import "DPI-C" function void control_tb_exit(input int status);

  localparam int          REPORT_LIMIT     = 20;
  localparam int          WAIT_LIMIT       = 2000;
  localparam int          RUN_CYCLES       = 12;
  localparam logic [3:0]  ORIGIN           = 4'd9;
  localparam logic [3:0]  RECORD_LATE      = 4'd4;
  localparam int          MOVE_LAGS [6]    = '{-6, 0, 1, 2, 3, 400};
  localparam logic [19:0] OLD_NUMBERS [10] = '{250, 256, 257, 258, 259, 260, 261, 262, 263, 264};
  localparam logic [3:0]  NODE             = 4'd6;
  localparam logic [3:0]  RECORD_DONE      = 4'd1;
  localparam logic [3:0]  UNUSED           = 4'd15;
  localparam int          STOP_CYCLES      = 3;
  localparam int          TICK_CYCLES      = 16;
  localparam logic [19:0] SHORT_WATCHDOG   = 20'd3;

  logic clk = 1'b0;
  always #6.667 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Unit under test

  logic                  rst_n = 1'b0;
  logic                  us_tick = 1'b0;
  logic [19:0]           watchdog_us = WATCHDOG_RESET;
  logic [3:0]            rings_up = 4'hF;
  logic                  all_up = 1'b1;
  logic [LINKS-1:0]      link_up = '0;
  logic                  post_valid = 1'b0;
  logic                  post_ready;
  descriptor_t           post_descriptor = '0;
  logic                  check_done;
  logic                  check_in_use;
  logic [PARTS-1:0]      job_valid;
  logic [PARTS-1:0]      job_ready = '0;
  job_t                  job;
  logic [PARTS-1:0]      done_valid = '0;
  status_e [PARTS-1:0]   done_status = '{default: ST_OK};
  coll_num_t [PARTS-1:0] done_coll_seq = '0;
  logic [PARTS-1:0]      abort_valid;
  coll_num_t [PARTS-1:0] abort_coll_seq;
  status_e [PARTS-1:0]   abort_status;
  logic [PARTS-1:0]      head_first_valid = '0;
  coll_num_t [PARTS-1:0] head_first_seq = '0;
  logic                  mark_clear_valid;
  coll_num_t             mark_clear_seq;
  logic                  count_in_valid = 1'b0;
  logic [1:0]            count_in_link = '0;
  count_info_t           count_in = '0;
  logic                  exchange_tick = 1'b0;
  count_info_t           count_out;
  logic                  count_request;
  logic                  event_valid = 1'b0;
  logic                  event_ready;
  abort_t                event_in = '0;
  logic [1:0]            event_link = '0;
  logic                  send_valid;
  abort_t                send_event;
  logic [LINKS-1:0]      send_links;
  logic                  completion_valid;
  logic [RECORD_W-1:0]   completion_word;
  logic [TIME_W-1:0]     completion_elapsed;
  logic                  completion_ordered;
  logic                  note_valid;
  logic [RECORD_W-1:0]   note_word;
  logic [TIME_W-1:0]     note_elapsed;

  control_dispatch dut (
    .clk, .rst_n, .host_reset(1'b0), .us_tick, .node_id(NODE),
    .watchdog_us, .rings_up, .all_up, .link_up,
    .now(TIME_W'(cycle)),
    .post_valid, .post_ready, .post_run(1'b1), .post_flood(1'b0), .post_descriptor,
    .check_start(1'b0), .check_seq(8'd0), .check_done, .check_in_use,
    .job_valid, .job_ready, .job, .done_valid, .done_status, .done_coll_seq,
    .abort_valid, .abort_coll_seq, .abort_status, .mark_clear_valid, .mark_clear_seq,
    .digest_mismatch('0), .progress('0), .head_first_valid, .head_first_seq,
    .down_parts('0),
    .count_in_valid, .count_in_link, .count_in, .exchange_tick, .count_out, .count_request,
    .event_valid, .event_ready, .event_in, .event_link,
    .send_valid, .send_event, .send_links, .abort_room(4'hF),
    .completion_valid, .completion_word, .completion_elapsed, .completion_ordered,
    .note_valid, .note_ready(1'b1), .note_word, .note_elapsed
  );

  // Engines. A job ends with status 0 RUN_CYCLES after it is taken, and a
  // held engine never ends it. An abort of the job ends it with the abort's
  // status STOP_CYCLES later, held or not.

  int               run_left [PARTS];
  coll_num_t        run_number [PARTS];
  logic [PARTS-1:0] run_stopping;
  status_e          run_status [PARTS];
  logic [PARTS-1:0] engine_hold = '0;

  always @(posedge clk)
    for (int p = 0; p < PARTS; p++) begin
      done_valid[p] <= 1'b0;
      if (!rst_n) begin
        run_left[p]     = 0;
        run_stopping[p] = 1'b0;
      end else if (job_valid[p] && job_ready[p]) begin
        run_left[p]     = RUN_CYCLES;
        run_number[p]   = job.coll_seq;
        run_stopping[p] = 1'b0;
        run_status[p]   = ST_OK;
      end else if (run_left[p] > 0) begin
        if (abort_valid[p] && abort_coll_seq[p] == run_number[p] && !run_stopping[p]) begin
          run_stopping[p] = 1'b1;
          run_status[p]   = abort_status[p];
          run_left[p]     = STOP_CYCLES;
        end else if (!engine_hold[p] || run_stopping[p]) begin
          run_left[p]--;
        end
        if (run_left[p] == 0) begin
          done_valid[p]    <= 1'b1;
          done_status[p]   <= run_status[p];
          done_coll_seq[p] <= run_number[p];
        end
      end
    end

  // First frames at the parts' heads. A frame stays until the part is told of
  // an abort of its number, and then the part drops it.

  int        frames_sent [PARTS] = '{default: 0};
  int        frames_shown [PARTS] = '{default: 0};
  coll_num_t frame_number [PARTS];

  always @(posedge clk)
    for (int p = 0; p < PARTS; p++)
      if (!rst_n) begin
        head_first_valid[p] <= 1'b0;
        frames_shown[p] = frames_sent[p];
      end else if (frames_shown[p] != frames_sent[p]) begin
        frames_shown[p] = frames_sent[p];
        head_first_valid[p] <= 1'b1;
        head_first_seq[p]   <= frame_number[p];
      end else if (abort_valid[p] && abort_coll_seq[p] == head_first_seq[p]) begin
        head_first_valid[p] <= 1'b0;
      end

  // Microsecond ticks while the watchdog tests want them
  bit ticking = 1'b0;

  always @(negedge clk) us_tick <= ticking && cycle % TICK_CYCLES == 0;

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

  // Outputs as seen at each clock edge. The count is logged per edge, so a
  // test can tell which cycle the unit gave up or took a count.

  typedef struct packed {
    longint           at;
    abort_t           event_value;
    logic [LINKS-1:0] links;
  } send_seen_t;

  typedef struct packed {
    longint     at;
    logic [2:0] part;
    coll_num_t  number;
    status_e    status;
  } abort_seen_t;

  typedef struct packed {
    logic [2:0] part;
    coll_num_t  number;
  } job_seen_t;

  longint              takes [$];
  send_seen_t          sends [$];
  logic [RECORD_W-1:0] completions [$];
  logic [RECORD_W-1:0] notes [$];
  longint              jobs [$];
  longint              requests [$];
  abort_seen_t         aborts [$];
  job_seen_t           part_jobs [$];
  int                  posts_taken = 0;
  count_info_t         counts [longint];
  logic                offered [longint];

  always @(posedge clk) begin
    counts[cycle]  = count_out;
    offered[cycle] = event_valid;
    if (post_valid && post_ready) posts_taken++;
    if (event_valid && event_ready) takes.push_back(cycle);
    if (send_valid) sends.push_back('{at: cycle, event_value: send_event, links: send_links});
    if (completion_valid) completions.push_back(completion_word);
    if (note_valid) notes.push_back(note_word);
    if (count_request) requests.push_back(cycle);
    if ((job_valid & job_ready) != '0) jobs.push_back(cycle);
    for (int p = 0; p < PARTS; p++) begin
      if (job_valid[p] && job_ready[p]) part_jobs.push_back('{part: 3'(p), number: job.coll_seq});
      if (abort_valid[p])
        aborts.push_back('{at: cycle, part: 3'(p), number: abort_coll_seq[p], status: abort_status[p]});
    end
  end

  // Stimulus, driven on the falling edge

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic void clear_logs();
    takes.delete();
    sends.delete();
    completions.delete();
    notes.delete();
    jobs.delete();
    requests.delete();
    aborts.delete();
    part_jobs.delete();
    counts.delete();
    offered.delete();
  endfunction

  task automatic fresh_unit(input logic [3:0] rings = 4'hF, input logic all = 1'b1);
    @(negedge clk);
    rst_n          = 1'b0;
    rings_up       = rings;
    all_up         = all;
    link_up        = '0;
    engine_hold    = '0;
    ticking        = 1'b0;
    watchdog_us    = WATCHDOG_RESET;
    job_ready      = '0;
    post_valid     = 1'b0;
    event_valid    = 1'b0;
    count_in_valid = 1'b0;
    exchange_tick  = 1'b0;
    cycles(3);
    rst_n = 1'b1;
    clear_logs();
    cycles(2);
  endtask

  // A post of number on ring 0, held until the unit takes it
  task automatic post(input logic [7:0] number, input logic [31:0] length);
    post_collective(number, length, 4'b0001, 1'b0);
  endtask

  // A post on the rings of mask, or by recursive doubling
  task automatic post_collective(input logic [7:0] number, input logic [31:0] length,
                                 input logic [3:0] mask, input bit rd);
    int taken = posts_taken;
    post_descriptor           = '0;
    post_descriptor.len       = length;
    post_descriptor.ring_mask = mask;
    post_descriptor.rd        = rd;
    post_descriptor.coll_seq  = coll_num_t'(number);
    post_descriptor.post_time = TIME_W'(cycle);
    post_valid = 1'b1;
    for (int i = 0; i < WAIT_LIMIT && posts_taken == taken; i++) cycles(1);
    post_valid = 1'b0;
    check(posts_taken > taken, $sformatf("post of %0d not taken", number));
  endtask

  task automatic exchange_period();
    exchange_tick = 1'b1;
    cycles(1);
    exchange_tick = 1'b0;
    cycles(3);
  endtask

  // A table part from a neighbour that has posted and has a count
  task automatic table_part(input logic [1:0] link, input logic [19:0] value, input bit answer);
    count_in_valid = 1'b1;
    count_in_link  = link;
    count_in       = '{synced: 1'b1, posted: 1'b1, request: 1'b0, answer: answer, age: 6'd20,
                       value: value};
    cycles(1);
    count_in_valid = 1'b0;
  endtask

  function automatic abort_t abort_of(input logic [19:0] number);
    return '{part: 3'd0, coll_seq: number, status: ST_LINK_DOWN, origin: ORIGIN};
  endfunction

  // Offers an abort of ring 0 until the unit takes it, and gives the edge
  // that took it
  task automatic offer(input logic [19:0] number, input logic [1:0] link, output longint taken_at);
    offer_event(abort_of(number), link, taken_at);
  endtask

  task automatic offer_event(input abort_t value, input logic [1:0] link, output longint taken_at);
    int taken = takes.size();
    event_in    = value;
    event_link  = link;
    event_valid = 1'b1;
    for (int i = 0; i < WAIT_LIMIT && takes.size() == taken; i++) cycles(1);
    event_valid = 1'b0;
    taken_at = takes.size() > taken ? takes[taken] : -1;
    check(taken_at >= 0, $sformatf("abort of %0d not taken", value.coll_seq));
  endtask

  // Checks

  // Word 0 of the record of a collective on ring 0 alone, laid out as in the
  // interface specification
  function automatic logic [RECORD_W-1:0] ring0_record(input logic [7:0] number,
                                                       input logic [3:0] status);
    return {2'd1, 4'd0, status, number, status, 4'd15, 4'd15, 4'd15, 4'd15, 4'd1};
  endfunction

  task automatic expect_completion(input int from, input logic [7:0] number, input logic [3:0] status,
                                   input string what);
    for (int i = 0; i < WAIT_LIMIT && completions.size() <= from; i++) cycles(1);
    check(completions.size() > from, $sformatf("%s: no completion record", what));
    if (completions.size() > from)
      check(completions[from] == ring0_record(number, status),
            $sformatf("%s: record %h, expected %h", what, completions[from],
                      ring0_record(number, status)));
  endtask

  // Copies of an abort sent on since edge from, each on links
  function automatic void expect_sends(input logic [19:0] number, input longint from,
                                       input logic [LINKS-1:0] links, input int copies,
                                       input string what);
    expect_event_sends(abort_of(number), from, links, copies, what);
  endfunction

  function automatic void expect_event_sends(input abort_t value, input longint from,
                                             input logic [LINKS-1:0] links, input int copies,
                                             input string what);
    int found = 0;
    foreach (sends[i])
      if (sends[i].at >= from && sends[i].event_value == value) begin
        found++;
        check(sends[i].links == links,
              $sformatf("%s: sent on links %b, expected %b", what, sends[i].links, links));
      end
    check(found == copies, $sformatf("%s: sent on %0d times, expected %0d", what, found, copies));
  endfunction

  function automatic int late_records(input int from);
    int found = 0;
    for (int i = from; i < notes.size(); i++)
      if (notes[i][3:0] == RECORD_LATE) found++;
    return found;
  endfunction

  // Word 0 of a record with the status of each part, laid out as in the
  // interface specification
  function automatic logic [RECORD_W-1:0] record_of(input logic [3:0] kind, input logic [7:0] number,
                                                    input logic [PARTS-1:0][3:0] status,
                                                    input logic [1:0] alg);
    logic [3:0] summary = '0;
    for (int p = PARTS - 1; p >= 0; p--)
      if (status[p] != 4'd0 && status[p] != STATUS_NONE && status[p] != UNUSED) summary = status[p];
    return {alg, 4'd0, summary, number, status[0], status[1], status[2], status[3], status[4], kind};
  endfunction

  function automatic logic [PARTS-1:0][3:0] only_part(input int part, input logic [3:0] status);
    logic [PARTS-1:0][3:0] all = {PARTS{UNUSED}};
    all[part] = status;
    return all;
  endfunction

  task automatic expect_record(input int from, input logic [RECORD_W-1:0] expected,
                               input string what);
    for (int i = 0; i < WAIT_LIMIT && completions.size() <= from; i++) cycles(1);
    check(completions.size() > from, $sformatf("%s: no completion record", what));
    if (completions.size() > from)
      check(completions[from] == expected,
            $sformatf("%s: record %h, expected %h", what, completions[from], expected));
  endtask

  // Aborts told to part since entry from of the log
  function automatic int told(input int from, input int part, input coll_num_t number,
                              input status_e status);
    int found = 0;
    for (int i = from; i < aborts.size(); i++)
      if (aborts[i].part == 3'(part) && aborts[i].number == number && aborts[i].status == status)
        found++;
    return found;
  endfunction

  function automatic int told_part(input int from, input int part);
    int found = 0;
    for (int i = from; i < aborts.size(); i++)
      if (aborts[i].part == 3'(part)) found++;
    return found;
  endfunction

  // Jobs given to part, and the number of the nth
  function automatic int jobs_of(input int part);
    int found = 0;
    foreach (part_jobs[i])
      if (part_jobs[i].part == 3'(part)) found++;
    return found;
  endfunction

  function automatic coll_num_t job_number(input int part, input int nth);
    int found = 0;
    foreach (part_jobs[i])
      if (part_jobs[i].part == 3'(part)) begin
        if (found == nth) return part_jobs[i].number;
        found++;
      end
    return '1;
  endfunction

  function automatic int sends_since(input longint from);
    int found = 0;
    foreach (sends[i])
      if (sends[i].at >= from) found++;
    return found;
  endfunction

  // Table parts answering the unit's request on the links of from_links
  task automatic answers(input logic [19:0] value, input bit has_count,
                         input logic [LINKS-1:0] from_links = '1);
    for (int d = 0; d < LINKS; d++)
      if (from_links[d]) begin
        count_in_valid = 1'b1;
        count_in_link  = 2'(d);
        count_in       = '{synced: has_count, posted: has_count, request: 1'b0, answer: 1'b1,
                           age: 6'd20, value: value};
        cycles(1);
      end
    count_in_valid = 1'b0;
  endtask

  // A first frame of number at the head of an idle part
  task automatic first_frame(input int part, input coll_num_t number);
    frame_number[part] = number;
    frames_sent[part]++;
    cycles(2);
  endtask

  // Tests

  // The unit keeps its own count 10, as no link answered, and holds collective
  // 10 with ring 0 not ready. An abort of 10 on ring 0 comes in on link 0. A
  // table part from a neighbour with a count reaches the clock edge lag cycles
  // after the edge that took the abort, so the unit gives up its count and
  // asks again (lag 0 for no part, negative for a part ahead of the abort).
  task automatic test_queued_abort(input int lag);
    longint taken_at;
    longint part_at = -1;
    int     first;

    if (lag == 0)
      begin_test("abort of a queued collective, own count kept");
    else if (lag < 0)
      begin_test("abort of a queued collective while the unit asks again");
    else
      begin_test($sformatf("abort of a queued collective, count given up at lag %0d from the take", lag));
    fresh_unit();

    post(8'd10, 64);
    exchange_period();
    exchange_period();
    check(count_out.synced && count_out.value == 20'd10,
          $sformatf("count %0d, synced %0b, expected its own 10 after two periods with no answer",
                    count_out.value, count_out.synced));

    // links up, and the sweep after the reset over
    link_up = 4'b1011;
    cycles(300);

    if (lag < 0) begin
      part_at = cycle;
      table_part(2'd1, 20'd10, 1'b0);
      cycles(-lag);
    end
    offer(20'd10, 2'd0, taken_at);
    if (lag > 0) begin
      cycles(lag - 1);
      part_at = cycle;
      table_part(2'd1, 20'd10, 1'b0);
    end
    cycles(30);

    if (taken_at >= 0) begin
      check(counts[taken_at].synced == (lag >= 0),
            $sformatf("synced %0b when the abort was taken", counts[taken_at].synced));
      if (lag > 0)
        check(part_at == taken_at + lag && counts[part_at].synced && !counts[part_at + 1].synced,
              $sformatf("count not given up at the edge %0d after the take", lag));
    end
    if (lag != 0)
      check(requests.size() > 0 && requests[$] > part_at,
            "no new request after the part from a neighbour with a count");
    expect_sends(20'd10, taken_at, 4'b1010, 1, "abort of 10");

    // answers from the three links that are up, then two periods
    if (lag != 0) begin
      table_part(2'd0, 20'd10, 1'b1);
      table_part(2'd1, 20'd10, 1'b1);
      table_part(2'd3, 20'd10, 1'b1);
      exchange_period();
      exchange_period();
      check(count_out.synced && count_out.value == 20'd10,
            $sformatf("count %0d, synced %0b after the answers, expected 10", count_out.value,
                      count_out.synced));
    end

    first = completions.size();
    job_ready = 5'b00001;
    expect_completion(first, 8'd10, 4'd7, "start of 10");
    check(jobs.size() == 0, "ring 0 of 10 was given a job");

    // its mark is set, so a second copy is neither applied nor sent on
    cycles(10);
    first = notes.size();
    offer(20'd10, 2'd3, taken_at);
    cycles(30);
    expect_sends(20'd10, taken_at, 4'b0000, 0, "second copy of the abort of 10");
    check(notes.size() == first, $sformatf("%0d records for the second copy", notes.size() - first));
    end_test();
  endtask

  int race_offers = 0;

  // Collectives 250 and 0 to 8 run under the unit's own count, which ends at
  // 264. The abort of 264 comes before 8 starts, so 8 ends with status 7. A
  // neighbour's count of 520 then moves the count by 256 when the fourth link
  // answers, and an abort of number is offered lag cycles after that answer.
  // Each word of the old count names another use under the new one.
  task automatic test_move(input logic [19:0] number, input int lag);
    localparam int LEAD = 8;
    longint answer_at = -1;
    longint taken_at = -1;
    longint probe_at;
    longint moved_at = -1;
    longint offered_at;
    longint part_at;
    int     first;
    int     first_note;
    int     jobs_before;

    begin_test($sformatf("count moved by 256, abort of %0d offered at lag %0d from the fourth answer",
                         number, lag));
    fresh_unit();
    job_ready = 5'b00001;

    first = completions.size();
    post(8'd250, 64);
    exchange_period();
    exchange_period();
    expect_completion(first, 8'd250, 4'd0, "250 under the own count");
    for (int n = 0; n < 8; n++) begin
      first = completions.size();
      post(8'(n), 64);
      expect_completion(first, 8'(n), 4'd0, $sformatf("%0d under the own count", n));
    end
    link_up = 4'b0001;
    offer(20'd264, 2'd0, taken_at);
    cycles(10);
    first = completions.size();
    post(8'd8, 64);
    expect_completion(first, 8'd8, 4'd7, "8 aborted before its start");
    check(count_out.synced && count_out.value == 20'd264,
          $sformatf("count %0d, synced %0b, expected its own 264", count_out.value, count_out.synced));

    // a neighbour with a count appears
    link_up = '1;
    cycles(20);
    part_at = cycle;
    table_part(2'd1, 20'd520, 1'b0);
    cycles(10);
    check(!count_out.synced && requests.size() > 0 && requests[$] > part_at,
          "no new request after the part from a neighbour with a count");
    first_note = notes.size();
    for (int d = 0; d < 3; d++) begin
      table_part(2'(d), 20'd520, 1'b1);
      cycles(1);
    end

    offered_at = cycle + LEAD + lag;
    fork
      begin
        cycles(LEAD);
        answer_at = cycle;
        table_part(2'd3, 20'd520, 1'b1);
      end
      begin
        cycles(LEAD + lag);
        offer(number, 2'd2, taken_at);
      end
    join
    cycles(400);

    check(count_out.synced && count_out.value == 20'd520,
          $sformatf("count %0d, synced %0b after the answers, expected 520", count_out.value,
                    count_out.synced));
    for (longint e = answer_at; e < cycle && moved_at < 0; e++)
      if (counts[e + 1].synced) moved_at = e;
    if (moved_at >= 0 && offered[moved_at]) race_offers++;
    $display("  fourth answer at edge %0d, abort taken at lag %0d, count moved at lag %0d",
             answer_at, taken_at - answer_at, moved_at - answer_at);
    expect_sends(number, offered_at, 4'b1011, 1, $sformatf("abort of %0d", number));
    check(late_records(first_note) == 0,
          $sformatf("%0d late-abort records around the move", late_records(first_note)));

    // aborts of the numbers that the old words held, each for another use now
    foreach (OLD_NUMBERS[i]) begin
      logic [19:0] old = OLD_NUMBERS[i];
      if (old == number) continue;
      first_note = notes.size();
      offer(old, 2'd1, probe_at);
      cycles(30);
      expect_sends(old, probe_at, 4'b1101, 1, $sformatf("abort of %0d after the move", old));
      check(late_records(first_note) == 0,
            $sformatf("%0d late-abort records for %0d after the move", late_records(first_note), old));
    end

    // the abort offered with the move is kept under its number
    if (number > 20'd520) begin
      first = completions.size();
      jobs_before = jobs.size();
      post(8'(number), 64);
      expect_completion(first, 8'(number), 4'd7, $sformatf("start of %0d", number));
      check(jobs.size() == jobs_before, $sformatf("ring 0 of %0d was given a job", number));
    end else begin
      first_note = notes.size();
      offer(number, 2'd3, probe_at);
      cycles(30);
      expect_sends(number, probe_at, 4'b0000, 0, $sformatf("second copy of the abort of %0d", number));
      check(late_records(first_note) == 0,
            $sformatf("%0d late-abort records for the second copy", late_records(first_note)));
    end
    end_test();
  endtask

  // Span of the live numbers. L runs on the parts of long_parts, and the
  // engines of held never end. Then posts short recursive-doubling
  // collectives, each 127 ahead of the one before and ended before the next,
  // so the last post is 127 * posts beyond L.
  localparam logic [7:0] LONG      = 8'd10;
  localparam int         SPAN_STEP = 127;

  task automatic span_setup(input int posts, input logic [3:0] long_parts, input logic [PARTS-1:0] held);
    logic [19:0] number;
    int          first;

    fresh_unit();
    link_up     = '1;
    job_ready   = '1;
    engine_hold = held;
    post_collective(LONG, 64, long_parts, 1'b0);
    cycles(2);
    answers(20'(LONG), 1'b1);
    for (int i = 0; i < WAIT_LIMIT && jobs_of(2) == 0; i++) cycles(1);
    for (int p = 0; p < 4; p++)
      if (long_parts[p])
        check(jobs_of(p) == 1 && job_number(p, 0) == coll_num_t'(LONG),
              $sformatf("ring %0d of %0d was not given its job", p, LONG));

    for (int k = 1; k <= posts; k++) begin
      number = 20'(LONG) + 20'(k * SPAN_STEP);
      first  = completions.size();
      post_collective(number[7:0], 64, 4'b0000, 1'b1);
      expect_record(first, record_of(RECORD_DONE, number[7:0], only_part(PART_RD, 4'd0), 2'd2),
                    $sformatf("recursive doubling %0d", number));
    end
    check(count_out.synced && count_out.value == number,
          $sformatf("count %0d, synced %0b, expected %0d", count_out.value, count_out.synced, number));
  endtask

  // An abort event of L for part, received on link 0 and then again on
  // link 3. Part 2 runs L, and part 3, when asked for, has ended with status 0
  // while the collective waits for part 2.
  task automatic test_span_abort(input int posts, input int part);
    abort_t                value;
    logic [PARTS-1:0][3:0] status;
    longint                taken_at;
    longint                again_at;
    int                    first;
    int                    first_abort;
    string                 state = part == 2 ? "part running" : "part ended";

    begin_test($sformatf("abort of a collective %0d behind the last post, %s", posts * SPAN_STEP,
                         state));
    span_setup(posts, part == 2 ? 4'b0100 : 4'b1100, 5'b00100);

    value       = '{part: 3'(part), coll_seq: 20'(LONG), status: ST_LINK_DOWN, origin: ORIGIN};
    first       = completions.size();
    first_abort = aborts.size();
    offer_event(value, 2'd0, taken_at);
    offer_event(value, 2'd3, again_at);
    cycles(40);
    check(told(first_abort, part, coll_num_t'(LONG), ST_LINK_DOWN) == 1,
          $sformatf("part %0d told of the abort %0d times, expected once",
                    part, told(first_abort, part, coll_num_t'(LONG), ST_LINK_DOWN)));
    expect_event_sends(value, taken_at, 4'b1110, 1, $sformatf("abort of %0d", LONG));

    engine_hold = '0;
    status = {PARTS{UNUSED}};
    status[2] = part == 2 ? 4'(ST_LINK_DOWN) : 4'd0;
    if (part == 3) status[3] = 4'(ST_LINK_DOWN);
    expect_record(first, record_of(RECORD_DONE, LONG, status, 2'd1), $sformatf("end of %0d", LONG));
    end_test();
  endtask

  // An abort of L + 8192, another use with L's 13-bit number, arrives while
  // L runs. Frames and engines cannot tell the two apart, so it is dropped,
  // and a later abort of L itself still ends L.
  task automatic test_span_alias();
    abort_t                other;
    abort_t                value;
    logic [PARTS-1:0][3:0] status;
    longint                taken_at;
    int                    first;
    int                    first_abort;

    begin_test("abort of the use 8192 after a running collective");
    span_setup(65, 4'b0100, 5'b00100);

    other       = '{part: 3'd2, coll_seq: 20'(LONG) + 20'd8192, status: ST_LINK_DOWN, origin: ORIGIN};
    first       = completions.size();
    first_abort = aborts.size();
    offer_event(other, 2'd0, taken_at);
    cycles(40);
    check(told_part(first_abort, 2) == 0,
          $sformatf("ring 2 told of %0d aborts, expected none", told_part(first_abort, 2)));
    expect_event_sends(other, taken_at, 4'b1110, 0, $sformatf("abort of %0d", 20'(LONG) + 20'd8192));
    check(completions.size() == first, "L ended by the abort of another use");

    value = '{part: 3'd2, coll_seq: 20'(LONG), status: ST_LINK_DOWN, origin: ORIGIN};
    offer_event(value, 2'd0, taken_at);
    cycles(40);
    check(told(first_abort, 2, coll_num_t'(LONG), ST_LINK_DOWN) == 1,
          $sformatf("ring 2 told of the abort of L %0d times, expected once",
                    told(first_abort, 2, coll_num_t'(LONG), ST_LINK_DOWN)));
    expect_event_sends(value, taken_at, 4'b1110, 1, $sformatf("abort of %0d", LONG));
    engine_hold = '0;
    status = {PARTS{UNUSED}};
    status[2] = 4'(ST_LINK_DOWN);
    expect_record(first, record_of(RECORD_DONE, LONG, status, 2'd1), $sformatf("end of %0d", LONG));
    end_test();
  endtask

  // The watchdog of L's part fires, and the abort sent out carries the
  // whole count of L
  task automatic test_span_watchdog(input int posts);
    abort_t value;
    longint from;
    int     first;
    int     first_abort;

    begin_test($sformatf("watchdog of a collective %0d behind the last post", posts * SPAN_STEP));
    span_setup(posts, 4'b0100, 5'b00100);

    value       = '{part: 3'd2, coll_seq: 20'(LONG), status: ST_WATCHDOG, origin: NODE};
    first       = completions.size();
    first_abort = aborts.size();
    from        = cycle;
    watchdog_us = SHORT_WATCHDOG;
    ticking     = 1'b1;
    expect_record(first, record_of(RECORD_DONE, LONG, only_part(2, 4'(ST_WATCHDOG)), 2'd1),
                  $sformatf("end of %0d", LONG));
    ticking = 1'b0;
    cycles(20);
    check(told(first_abort, 2, coll_num_t'(LONG), ST_WATCHDOG) == 1,
          $sformatf("ring 2 told of its watchdog %0d times, expected once",
                    told(first_abort, 2, coll_num_t'(LONG), ST_WATCHDOG)));
    expect_event_sends(value, from, 4'b1111, 1, $sformatf("watchdog abort of %0d", LONG));
    foreach (sends[i])
      if (sends[i].at >= from)
        check(sends[i].event_value.coll_seq == 20'(LONG),
              $sformatf("abort sent with the count %0d, expected %0d", sends[i].event_value.coll_seq,
                        LONG));
    end_test();
  endtask

  // A first frame of L at idle ring 0, which L's descriptor does not have
  task automatic test_span_first_frame(input int posts);
    abort_t value;
    longint from;
    int     first;
    int     first_abort;

    begin_test($sformatf("first frame of a collective %0d behind the last post at a part it lacks",
                         posts * SPAN_STEP));
    span_setup(posts, 4'b0100, 5'b00100);

    value       = '{part: 3'd0, coll_seq: 20'(LONG), status: ST_DIGEST, origin: NODE};
    from        = cycle;
    first_abort = aborts.size();
    first_frame(0, coll_num_t'(LONG));
    cycles(60);
    check(told(first_abort, 0, coll_num_t'(LONG), ST_DIGEST) == 1,
          $sformatf("ring 0 told of the abort %0d times, expected once",
                    told(first_abort, 0, coll_num_t'(LONG), ST_DIGEST)));
    check(!head_first_valid[0], "the frame is still at the head of ring 0");
    expect_event_sends(value, from, 4'b1111, 1, $sformatf("abort of ring 0 of %0d", LONG));
    check(told_part(first_abort, 2) == 0, "ring 2, which runs L, was told of an abort");

    // a second copy is dropped by telling the part again
    first_frame(0, coll_num_t'(LONG));
    cycles(60);
    check(told(first_abort, 0, coll_num_t'(LONG), ST_DIGEST) == 2,
          $sformatf("ring 0 told %0d times after the second frame, expected twice",
                    told(first_abort, 0, coll_num_t'(LONG), ST_DIGEST)));
    expect_event_sends(value, from, 4'b1111, 1, $sformatf("abort of ring 0 of %0d, second frame", LONG));

    first = completions.size();
    engine_hold = '0;
    expect_record(first, record_of(RECORD_DONE, LONG, only_part(2, 4'd0), 2'd1),
                  $sformatf("end of %0d", LONG));
    end_test();
  endtask

  // A first frame of a queued collective Q at idle ring 0 waits while L holds
  // ring 2, and is judged when Q starts
  task automatic test_span_queued_frame(input int posts);
    logic [19:0] queued;
    abort_t      value;
    longint      from;
    int          first;
    int          first_abort;

    begin_test($sformatf("first frame of a queued collective, %0d beyond a long one that runs",
                         (posts + 1) * SPAN_STEP));
    span_setup(posts, 4'b0100, 5'b00100);

    queued = 20'(LONG) + 20'((posts + 1) * SPAN_STEP);
    post_collective(queued[7:0], 64, 4'b0100, 1'b0);
    cycles(20);
    from        = cycle;
    first_abort = aborts.size();
    first_frame(0, queued[NUM_W-1:0]);
    cycles(300);
    check(told_part(first_abort, 0) == 0, "ring 0 told of an abort before the queued collective started");
    check(sends_since(from) == 0, $sformatf("%0d aborts sent before it started", sends_since(from)));
    check(head_first_valid[0], "the frame left the head of ring 0 before its collective started");
    check(jobs_of(2) == 1, "ring 2 was given a second job while L runs");

    first = completions.size();
    engine_hold = '0;
    expect_record(first, record_of(RECORD_DONE, LONG, only_part(2, 4'd0), 2'd1),
                  $sformatf("end of %0d", LONG));
    expect_record(first + 1, record_of(RECORD_DONE, queued[7:0], only_part(2, 4'd0), 2'd1),
                  $sformatf("end of %0d", queued));
    cycles(20);
    check(jobs_of(2) == 2 && job_number(2, 1) == queued[NUM_W-1:0],
          "the queued collective was not given ring 2");
    value = '{part: 3'd0, coll_seq: queued, status: ST_DIGEST, origin: NODE};
    check(told(first_abort, 0, queued[NUM_W-1:0], ST_DIGEST) == 1,
          $sformatf("ring 0 told of the abort %0d times after the start, expected once",
                    told(first_abort, 0, queued[NUM_W-1:0], ST_DIGEST)));
    expect_event_sends(value, from, 4'b1111, 1, $sformatf("abort of ring 0 of %0d", queued));
    end_test();
  endtask

  // After a core reset with the edges of rings_wait and, for all_wait, every
  // edge down, or up with a drop after the post for glitch, collective 33
  // waits for the count. The links come up, then every neighbour answers, as
  // one with a count that has posted for posted, else as after power-up.
  localparam logic [7:0] WAITING = 8'd33;

  task automatic test_count_wait(input string name, input logic [3:0] rings_wait, input logic all_wait,
                                 input bit glitch, input bit posted, input logic [3:0] mask,
                                 input bit rd);
    logic [PARTS-1:0]      parts;
    logic [PARTS-1:0]      refused;
    logic [PARTS-1:0][3:0] status;
    abort_t                value;
    longint                from;
    int                    first;

    begin_test(name);
    parts = rd ? 5'b10000 : {1'b0, mask};
    for (int p = 0; p < PARTS; p++)
      refused[p] = parts[p] && posted && !(p == PART_RD ? all_wait : rings_wait[p]);

    if (glitch) fresh_unit();
    else        fresh_unit(rings_wait, all_wait);
    job_ready = '1;
    from      = cycle;
    first     = completions.size();
    post_collective(WAITING, 64, mask, rd);
    cycles(20);
    if (glitch) begin
      rings_up = rings_wait;
      all_up   = all_wait;
      cycles(10);
    end
    link_up  = '1;
    rings_up = 4'hF;
    all_up   = 1'b1;
    cycles(300);
    check(sends_since(from) == 0 && jobs.size() == 0, "the unit acted before it had a count");

    answers(20'(WAITING), posted);
    for (int p = 0; p < PARTS; p++)
      status[p] = !parts[p] ? UNUSED : refused[p] ? 4'(ST_REFUSED) : 4'd0;
    expect_record(first, record_of(RECORD_DONE, WAITING, status, rd ? 2'd2 : 2'd1),
                  $sformatf("end of %0d", WAITING));
    cycles(30);
    check(count_out.synced && count_out.value == 20'(WAITING),
          $sformatf("count %0d, synced %0b, expected %0d", count_out.value, count_out.synced, WAITING));
    for (int p = 0; p < PARTS; p++) begin
      if (!parts[p]) continue;
      value = '{part: 3'(p), coll_seq: 20'(WAITING), status: ST_REFUSED, origin: NODE};
      expect_event_sends(value, from, 4'b1111, refused[p] ? 1 : 0, $sformatf("refusal of part %0d", p));
      check(jobs_of(p) == (refused[p] ? 0 : 1),
            $sformatf("part %0d given %0d jobs, expected %0d", p, jobs_of(p),
                      refused[p] ? 0 : 1));
    end
    check(sends_since(from) == $countones(refused),
          $sformatf("%0d aborts sent, expected %0d", sends_since(from), $countones(refused)));
    end_test();
  endtask

  // A node with its count starts by the edges as they are at the start
  task automatic test_count_held();
    longint from;
    int     first;

    begin_test("posts after the count is taken, edges down and up again between them");
    fresh_unit();
    job_ready = '1;
    link_up   = '1;
    from      = cycle;
    first     = completions.size();
    post_collective(8'd5, 64, 4'hF, 1'b0);
    cycles(20);
    answers(20'd5, 1'b1);
    expect_record(first, record_of(RECORD_DONE, 8'd5, {UNUSED, 4'd0, 4'd0, 4'd0, 4'd0}, 2'd1),
                  "end of 5, edges up since the reset");

    rings_up = '0;
    all_up   = 1'b0;
    cycles(50);
    rings_up = 4'hF;
    all_up   = 1'b1;
    cycles(10);
    first = completions.size();
    post_collective(WAITING, 64, 4'hF, 1'b0);
    expect_record(first, record_of(RECORD_DONE, WAITING, {UNUSED, 4'd0, 4'd0, 4'd0, 4'd0}, 2'd1),
                  $sformatf("end of %0d", WAITING));
    for (int p = 0; p < 4; p++)
      check(jobs_of(p) == 2, $sformatf("ring %0d given %0d jobs, expected 2", p,
                                                 jobs_of(p)));
    check(sends_since(from) == 0, $sformatf("%0d aborts sent", sends_since(from)));
    end_test();
  endtask

  // The unit holds its own count 10 and posts 137. Two cycles later a table
  // part from a neighbour with a count arrives, and the four answers give a
  // move of 0 while the post's sweep still runs. 137 then runs and ends with
  // status 0, so an abort of it received later gives a late-abort record.
  task automatic test_start_after_give_up();
    longint posted_at;
    longint taken_at;
    int     first;
    int     first_note;

    begin_test("start after the count is given up and taken again during a post sweep");
    fresh_unit();
    link_up   = '1;
    job_ready = '1;
    first     = completions.size();
    post(8'd10, 64);
    exchange_period();
    exchange_period();
    expect_completion(first, 8'd10, 4'd0, "10 under the own count");
    cycles(10);

    first = completions.size();
    post(8'd137, 64);
    posted_at = cycle;
    cycles(1);
    table_part(2'd1, 20'd137, 1'b0);
    cycles(1);
    check(!count_out.synced, "count not given up after the part from a neighbour with a count");
    answers(20'd137, 1'b1);
    cycles(1);
    check(count_out.synced && count_out.value == 20'd137 && cycle - posted_at < 100,
          $sformatf("count %0d, synced %0b, %0d cycles after the post, expected 137 within 100",
                    count_out.value, count_out.synced, cycle - posted_at));
    expect_completion(first, 8'd137, 4'd0, "137");
    cycles(600);

    first_note = notes.size();
    offer(20'd137, 2'd0, taken_at);
    cycles(30);
    expect_sends(20'd137, taken_at, 4'b1110, 1, "abort of 137");
    check(late_records(first_note) == 1,
          $sformatf("%0d late-abort records for 137, expected 1", late_records(first_note)));
    if (late_records(first_note) == 1)
      check(notes[first_note] == record_of(RECORD_LATE, 8'd137, only_part(0, 4'(ST_LINK_DOWN)), 2'd1),
            $sformatf("late-abort record %h", notes[first_note]));
    end_test();
  endtask

  // 10 runs under the unit's own count and its engine never ends. The unit
  // gives up its count and the answers move it by 256, which waits for 10.
  // The watchdog of ring 0 must end 10, and the move and the next post follow.
  task automatic test_stuck_part_move();
    int first;
    int first_abort;

    begin_test("watchdog of a part that holds a move of the count");
    fresh_unit();
    link_up     = '1;
    job_ready   = '1;
    engine_hold = 5'b00001;
    post(8'd10, 64);
    exchange_period();
    exchange_period();
    for (int i = 0; i < WAIT_LIMIT && jobs_of(0) == 0; i++) cycles(1);
    check(jobs_of(0) == 1, "10 was not given ring 0");

    table_part(2'd1, 20'd266, 1'b0);
    cycles(5);
    check(!count_out.synced, "count not given up after the part from a neighbour with a count");
    answers(20'd266, 1'b1);
    cycles(20);

    first       = completions.size();
    first_abort = aborts.size();
    watchdog_us = SHORT_WATCHDOG;
    ticking     = 1'b1;
    expect_completion(first, 8'd10, 4'(ST_WATCHDOG), "10 after its watchdog");
    ticking = 1'b0;
    check(told(first_abort, 0, coll_num_t'(10), ST_WATCHDOG) == 1,
          $sformatf("ring 0 told of its watchdog %0d times, expected once",
                    told(first_abort, 0, coll_num_t'(10), ST_WATCHDOG)));

    for (int i = 0; i < WAIT_LIMIT && !count_out.synced; i++) cycles(1);
    check(count_out.synced && count_out.value == 20'd266,
          $sformatf("count %0d, synced %0b, expected 266", count_out.value, count_out.synced));
    engine_hold = '0;
    first = completions.size();
    post(8'd11, 64);
    expect_completion(first, 8'd11, 4'd0, "11 after the move");
    end_test();
  endtask

  // The unit keeps its own count 10 with 10 queued. An abort of 10 + 8192,
  // out of reach, is taken, and a table part from a neighbour with a count
  // reaches the edge lag cycles after the take.
  task automatic test_far_abort_at_give_up(input int lag);
    localparam logic [19:0] FAR = 20'd10 + 20'd8192;
    longint taken_at = -1;
    logic   synced_before;
    logic   synced_taken;
    logic   synced_next;
    int     taken;
    int     first;

    begin_test($sformatf("abort out of reach, count given up at lag %0d from the take", lag));
    fresh_unit();
    post(8'd10, 64);
    exchange_period();
    exchange_period();
    check(count_out.synced && count_out.value == 20'd10,
          $sformatf("count %0d, synced %0b, expected its own 10", count_out.value, count_out.synced));
    link_up = 4'b1011;
    cycles(300);

    // the take is seen half a cycle ahead, so the part can share its edge
    taken       = takes.size();
    event_in    = abort_of(FAR);
    event_link  = 2'd0;
    event_valid = 1'b1;
    for (int i = 0; i < WAIT_LIMIT && !event_ready; i++) begin
      #1;
      if (!event_ready) cycles(1);
    end
    synced_before  = count_out.synced;
    count_in_link  = 2'd1;
    count_in       = '{synced: 1'b1, posted: 1'b1, request: 1'b0, answer: 1'b0, age: 6'd20,
                       value: 20'd10};
    count_in_valid = lag == 0;
    cycles(1);
    synced_taken   = count_out.synced;
    event_valid    = 1'b0;
    count_in_valid = lag == 1;
    cycles(1);
    synced_next    = count_out.synced;
    count_in_valid = 1'b0;
    if (takes.size() > taken) taken_at = takes[taken];
    check(taken_at >= 0, "abort not taken");
    check(synced_before && (lag == 0 ? !synced_taken : synced_taken && !synced_next),
          $sformatf("count not given up at the edge %0d after the take", lag));
    cycles(30);
    expect_sends(FAR, taken_at, 4'b1010, 0, $sformatf("abort of %0d", FAR));

    answers(20'd10, 1'b1, 4'b1011);
    exchange_period();
    exchange_period();
    check(count_out.synced && count_out.value == 20'd10,
          $sformatf("count %0d, synced %0b after the answers, expected 10", count_out.value,
                    count_out.synced));
    first     = completions.size();
    job_ready = 5'b00001;
    expect_completion(first, 8'd10, 4'd0, "start of 10");
    check(jobs_of(0) == 1, "ring 0 of 10 was not given a job");
    end_test();
  endtask

  int seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    cycles(5);
    test_queued_abort(0);
    test_queued_abort(-4);
    for (int lag = 1; lag <= 5; lag++) test_queued_abort(lag);
    test_queued_abort(8);

    // Lag 1 offers the abort in the cycle of the move where the move follows
    // the last answer at once, and lag 2 where the move waits a cycle
    foreach (MOVE_LAGS[i]) begin
      test_move(20'd523, MOVE_LAGS[i]);
      test_move(20'd257, MOVE_LAGS[i]);
    end

    begin_test("an abort offered in the cycle of the move");
    check(race_offers > 0, "no abort was offered in the cycle that moved the count");
    end_test();

    // numbers between the oldest live collective and the last post, first
    // within the reach of a 13-bit compare
    test_span_abort(1, 2);
    test_span_abort(1, 3);
    test_span_watchdog(1);
    test_span_first_frame(1);
    test_span_abort(32, 2);
    test_span_abort(63, 2);
    test_span_abort(32, 3);
    test_span_watchdog(32);
    test_span_watchdog(63);
    test_span_first_frame(32);
    test_span_queued_frame(32);
    test_span_alias();

    // starts that waited for the count after a core reset
    test_count_wait("edges down while waiting for a neighbour's count", 4'h0, 1'b0, 1'b0, 1'b1,
                    4'hF, 1'b0);
    test_count_wait("cycle A down while waiting for a neighbour's count", 4'b1100, 1'b0, 1'b0, 1'b1,
                    4'hF, 1'b0);
    test_count_wait("edges dropping after the post while waiting for a neighbour's count", 4'h0,
                    1'b0, 1'b1, 1'b1, 4'hF, 1'b0);
    test_count_wait("recursive doubling with an edge down while waiting for a neighbour's count",
                    4'hF, 1'b0, 1'b0, 1'b1, 4'h0, 1'b1);
    test_count_wait("edges down while waiting, own count kept after power-up", 4'h0, 1'b0, 1'b0,
                    1'b0, 4'hF, 1'b0);
    test_count_held();

    // faults after a node gives up its own count
    test_start_after_give_up();
    test_stuck_part_move();
    test_far_abort_at_give_up(0);
    test_far_abort_at_give_up(1);

    $display("%0d passed, %0d failed", passed, failed);
    control_tb_exit(failed == 0 && passed > 0 ? 0 : 1);
  end

  // A hung testbench is a failure
  initial begin
    #5ms;
    $display("FAIL: time limit reached in %s", test_name);
    $display("%0d passed, %0d failed", passed, failed + 1);
    control_tb_exit(1);
  end

endmodule
