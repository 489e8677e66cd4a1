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

  logic clk = 1'b0;
  always #6.667 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Unit under test

  logic                  rst_n = 1'b0;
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
    .clk, .rst_n, .host_reset(1'b0), .us_tick(1'b0), .node_id(4'd6),
    .watchdog_us(WATCHDOG_RESET), .rings_up(4'hF), .all_up(1'b1), .link_up,
    .now(TIME_W'(cycle)),
    .post_valid, .post_ready, .post_run(1'b1), .post_flood(1'b0), .post_descriptor,
    .check_start(1'b0), .check_seq(8'd0), .check_done, .check_in_use,
    .job_valid, .job_ready, .job, .done_valid, .done_status, .done_coll_seq,
    .abort_valid, .abort_coll_seq, .abort_status, .mark_clear_valid, .mark_clear_seq,
    .digest_mismatch('0), .progress('0), .head_first_valid('0), .head_first_seq('0),
    .down_parts('0),
    .count_in_valid, .count_in_link, .count_in, .exchange_tick, .count_out, .count_request,
    .event_valid, .event_ready, .event_in, .event_link,
    .send_valid, .send_event, .send_links, .abort_room(4'hF),
    .completion_valid, .completion_word, .completion_elapsed, .completion_ordered,
    .note_valid, .note_ready(1'b1), .note_word, .note_elapsed
  );

  // Engines. A job ends with status 0 RUN_CYCLES after it is taken.

  int        run_left [PARTS];
  coll_num_t run_number [PARTS];

  always @(posedge clk)
    for (int p = 0; p < PARTS; p++) begin
      done_valid[p] <= 1'b0;
      if (!rst_n) begin
        run_left[p] = 0;
      end else if (job_valid[p] && job_ready[p]) begin
        run_left[p]   = RUN_CYCLES;
        run_number[p] = job.coll_seq;
      end else if (run_left[p] > 0) begin
        run_left[p]--;
        if (run_left[p] == 0) begin
          done_valid[p]    <= 1'b1;
          done_coll_seq[p] <= run_number[p];
        end
      end
    end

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

  longint              takes [$];
  send_seen_t          sends [$];
  logic [RECORD_W-1:0] completions [$];
  logic [RECORD_W-1:0] notes [$];
  longint              jobs [$];
  longint              requests [$];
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
    counts.delete();
    offered.delete();
  endfunction

  task automatic fresh_unit();
    @(negedge clk);
    rst_n          = 1'b0;
    link_up        = '0;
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
    int taken = posts_taken;
    post_descriptor           = '0;
    post_descriptor.len       = length;
    post_descriptor.ring_mask = 4'b0001;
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
    int taken = takes.size();
    event_in    = abort_of(number);
    event_link  = link;
    event_valid = 1'b1;
    for (int i = 0; i < WAIT_LIMIT && takes.size() == taken; i++) cycles(1);
    event_valid = 1'b0;
    taken_at = takes.size() > taken ? takes[taken] : -1;
    check(taken_at >= 0, $sformatf("abort of %0d not taken", number));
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
    int found = 0;
    foreach (sends[i])
      if (sends[i].at >= from && sends[i].event_value == abort_of(number)) begin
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
