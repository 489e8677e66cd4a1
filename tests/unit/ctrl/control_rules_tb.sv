// Control unit testbench for the record, abort-mark, first-frame, edge-table, polled-hold and ECC injection rules
`timescale 1ns / 1ps

module control_rules_tb;

  import ar_pkg::*;
  import control_pkg::*;

  import "DPI-C" function void control_tb_exit(input int status);

  localparam int REPORT_LIMIT = 20;
  localparam int TIMEOUT      = 20000;

  // Register map and record kinds of the interface specification
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_NODE            = 12'h008;
  localparam logic [11:0] REG_CONTROL         = 12'h010;
  localparam logic [11:0] REG_ECC_INJECT      = 12'h028;
  localparam logic [11:0] REG_DESC_SRC        = 12'h040;
  localparam logic [11:0] REG_DESC_DST        = 12'h048;
  localparam logic [11:0] REG_DESC_LEN        = 12'h050;
  localparam logic [11:0] REG_DESC_POST       = 12'h058;
  localparam logic [11:0] REG_DESC_STATUS     = 12'h060;
  localparam logic [11:0] REG_COMPLETION      = 12'h080;
  localparam logic [11:0] REG_COMPLETION_TIME = 12'h088;
  localparam logic [11:0] REG_EDGE_TABLE      = 12'h100;

  localparam logic [63:0] CONTROL_PUSH   = 64'h1F00;
  localparam logic [63:0] CONTROL_POLLED = 64'h0F00;

  localparam logic [3:0] RECORD_COMPLETION = 4'd1;
  localparam logic [3:0] RECORD_LINK       = 4'd2;
  localparam logic [3:0] RECORD_PART_ABORT = 4'd3;
  localparam logic [3:0] RECORD_LATE_ABORT = 4'd4;

  // Clocks: 75 MHz core, 25 MHz always-on

  logic clk = 1'b0;
  logic clk_aon = 1'b0;
  always #6.667 clk = ~clk;
  always #20 clk_aon = ~clk_aon;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  logic rst_n = 1'b0;
  logic rst_aon_n = 1'b0;
  logic host_reset = 1'b0;

  // Unit under test

  logic [3:0]                node_id = 4'd0;
  logic                      reg_valid = 1'b0;
  logic                      reg_write = 1'b0;
  logic [11:0]               reg_addr = '0;
  logic [63:0]               reg_wdata = '0;
  logic                      reg_rvalid;
  logic [63:0]               reg_rdata;
  logic                      reg_error;
  logic                      evt_valid;
  logic                      evt_ready = 1'b0;
  logic                      evt_ordered;
  logic [127:0]              evt_data;
  logic                      evt_send;
  logic                      evt_passed = 1'b0;
  logic [3:0]                evt_passed_kind = '0;
  logic [7:0]                evt_passed_seq = '0;
  logic                      core_reset_request;
  logic [LINKS-1:0]          link_retrain;
  logic [LINKS-1:0]          link_enable;
  logic [PARTS-1:0]          job_valid;
  logic [PARTS-1:0]          job_ready = '0;
  job_t                      job;
  logic [PARTS-1:0]          done_valid = '0;
  status_e [PARTS-1:0]       done_status;
  logic [PARTS-1:0][7:0]     done_coll_seq = '0;
  logic [PARTS-1:0]          abort_valid;
  logic [PARTS-1:0][7:0]     abort_coll_seq;
  status_e [PARTS-1:0]       abort_status;
  logic                      mark_clear_valid;
  logic [7:0]                mark_clear_seq;
  logic [PARTS-1:0]          digest_mismatch = '0;
  logic [PARTS-1:0]          progress = '0;
  logic [PARTS-1:0]          ecc_corrected = '0;
  logic [PARTS-1:0]          ecc_uncorrected = '0;
  logic                      host_error = 1'b0;
  logic [4:0]                ecc_inject_request;
  logic                      ecc_inject_double;
  logic [4:0]                ecc_inject_taken = '0;
  logic [LINKS-1:0]          link_up = '0;
  logic [LINKS-1:0]          link_miscabled = '0;
  logic [LINKS-1:0][3:0]     link_peer = {4'd8, 4'd4, 4'd2, 4'd1};
  logic [LINKS-1:0][15:0]    link_crc_errors = '0;
  logic [LINKS-1:0][15:0]    link_replays = '0;
  logic [LINKS-1:0]          ctrl_tx_valid;
  logic [LINKS-1:0]          ctrl_tx_ready = '0;
  frame_hdr_t [LINKS-1:0]    ctrl_tx_hdr;
  logic [LINKS-1:0][63:0]    ctrl_tx_data;
  logic [LINKS-1:0]          ctrl_tx_last;
  logic [LINKS-1:0]          ctrl_rx_valid = '0;
  logic [LINKS-1:0]          ctrl_rx_ready;
  frame_hdr_t [LINKS-1:0]    ctrl_rx_hdr = '0;
  logic [LINKS-1:0][63:0]    ctrl_rx_data = '0;
  logic [LINKS-1:0]          ctrl_rx_last = '0;
  logic [PARTS-1:0]          head_first_valid = '0;
  logic [PARTS-1:0][7:0]     head_first_seq = '0;

  initial for (int p = 0; p < PARTS; p++) done_status[p] = ST_OK;

  control_unit dut (.*);

  // Results, counted in all and per test

  int    passed = 0;
  int    failed = 0;
  int    reported = 0;
  int    test_passed = 0;
  int    test_failed = 0;
  string test_name = "";

  bit verbose = 1'b0;

  function automatic void check(input bit condition, input string message);
    if (verbose) $display("  cycle %0d [%s] %s: %s", cycle, test_name, condition ? "ok" : "FAILED",
                          message);
    if (condition) begin
      passed++;
      test_passed++;
    end else begin
      failed++;
      test_failed++;
      if (reported < REPORT_LIMIT)
        $display("FAIL [%s] cycle %0d: %s", test_name, cycle, message);
      else if (reported == REPORT_LIMIT)
        $display("further failures of this test are counted but not printed");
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

  // Engines: a part takes a job when idle, ends it after run_cycles (0 never),
  // and ends it 3 cycles after an abort for its job

  int               run_cycles [PARTS];
  status_e          end_status [PARTS];
  bit               busy [PARTS];
  logic [7:0]       busy_seq [PARTS];
  int               countdown [PARTS];
  int               abort_countdown [PARTS];
  status_e          abort_with [PARTS];
  bit               finish_now [PARTS];

  typedef struct packed {
    logic [2:0] part;
    job_t       job;
    longint     at;
  } dispatch_t;

  typedef struct packed {
    logic [2:0] part;
    logic [7:0] coll_seq;
    status_e    status;
    longint     at;
  } abort_log_t;

  dispatch_t  dispatches [$];
  abort_log_t aborts [$];

  initial
    for (int p = 0; p < PARTS; p++) begin
      run_cycles[p]      = 40;
      end_status[p]      = ST_OK;
      busy[p]            = 1'b0;
      abort_countdown[p] = 0;
      finish_now[p]      = 1'b0;
    end

  always @(posedge clk)
    for (int p = 0; p < PARTS; p++) begin
      done_valid[p] <= 1'b0;
      progress[p]   <= 1'b0;
      job_ready[p]  <= !busy[p] && rst_n;
      if (!rst_n) begin
        busy[p] = 1'b0;
      end else begin
        if (job_valid[p] && job_ready[p]) begin
          busy[p]      = 1'b1;
          busy_seq[p]  = job.coll_seq;
          countdown[p] = run_cycles[p];
          job_ready[p] <= 1'b0;
          dispatches.push_back('{part: 3'(p), job: job, at: cycle});
        end else if (busy[p]) begin
          if (abort_countdown[p] > 0) begin
            abort_countdown[p]--;
            if (abort_countdown[p] == 0) begin
              busy[p] = 1'b0;
              done_valid[p]    <= 1'b1;
              done_status[p]   <= abort_with[p];
              done_coll_seq[p] <= busy_seq[p];
            end
          end else if (finish_now[p] || countdown[p] == 1) begin
            finish_now[p] = 1'b0;
            busy[p] = 1'b0;
            done_valid[p]    <= 1'b1;
            done_status[p]   <= end_status[p];
            done_coll_seq[p] <= busy_seq[p];
          end else if (countdown[p] > 1) begin
            countdown[p]--;
          end
        end
        if (abort_valid[p]) begin
          aborts.push_back('{part: 3'(p), coll_seq: abort_coll_seq[p], status: abort_status[p],
                             at: cycle});
          if (busy[p] && abort_coll_seq[p] == busy_seq[p] && abort_countdown[p] == 0) begin
            abort_countdown[p] = 3;
            abort_with[p]      = abort_status[p];
          end
        end
      end
    end

  // First frame at the head of an idle part. The part consumes it when it takes
  // a job, and its engine drops it 3 cycles after an abort of that sequence
  // number unless the test keeps it there.

  bit head_kept [PARTS];
  int head_drop [PARTS];

  initial
    for (int p = 0; p < PARTS; p++) begin
      head_kept[p] = 1'b0;
      head_drop[p] = 0;
    end

  always @(posedge clk)
    for (int p = 0; p < PARTS; p++) begin
      if (head_drop[p] > 0) begin
        head_drop[p]--;
        if (head_drop[p] == 0) head_first_valid[p] <= 1'b0;
      end
      if (head_first_valid[p] && job_valid[p] && job_ready[p]) head_first_valid[p] <= 1'b0;
      if (head_first_valid[p] && abort_valid[p] && abort_coll_seq[p] == head_first_seq[p]
          && !head_kept[p] && head_drop[p] == 0)
        head_drop[p] = 3;
    end

  // Host DMA. With evt_send high a record leaves as a packet. With it low only
  // the record's notice comes back on evt_passed, at once for a record that
  // follows no writes, and for one that does when its marker reaches the head
  // of its result queue (ring or recursive doubling), which a test can hold.

  typedef struct packed {
    logic        ordered;
    logic        send;
    logic [63:0] word1;
    logic [63:0] word0;
    longint      at;
  } record_t;

  typedef struct packed {
    logic [3:0] kind;
    logic [7:0] seq;
  } notice_t;

  record_t records [$];
  record_t handed [$];
  notice_t markers [2][$];
  notice_t notices [$];
  bit      hold_records = 1'b0;
  bit      hold_markers = 1'b0;
  int      notice_gap = 0;

  always @(posedge clk) begin
    evt_passed <= 1'b0;
    if (evt_valid && evt_ready) begin
      record_t record;
      notice_t notice;
      record = '{ordered: evt_ordered, send: evt_send, word1: evt_data[127:64],
                 word0: evt_data[63:0], at: cycle};
      notice = '{kind: evt_data[3:0], seq: evt_data[31:24]};
      handed.push_back(record);
      if (evt_send) records.push_back(record);
      else if (evt_ordered) markers[evt_data[41:40] == 2'd2 ? 1 : 0].push_back(notice);
      else notices.push_back(notice);
    end
    evt_ready <= !hold_records && ($urandom_range(3) != 0);

    if (!hold_markers)
      for (int q = 0; q < 2; q++)
        while (markers[q].size() != 0) notices.push_back(markers[q].pop_front());
    if (notice_gap > 0) notice_gap--;
    else if (notices.size() != 0 && rst_n) begin
      notice_t notice;
      notice = notices.pop_front();
      evt_passed      <= 1'b1;
      evt_passed_kind <= notice.kind;
      evt_passed_seq  <= notice.seq;
      notice_gap      = 2;
    end
    if (!rst_n || host_reset) begin
      markers[0].delete();
      markers[1].delete();
      notices.delete();
    end
  end

  // Lets the oldest held marker of queue q reach the head
  task automatic pass_marker(input int q);
    if (markers[q].size() != 0) notices.push_back(markers[q].pop_front());
  endtask

  // Neighbours: every link takes frames with random stalls and delivers the
  // frames queued for it

  typedef struct packed {
    frame_hdr_t       hdr;
    logic [3:0][63:0] data;
    logic [2:0]       beats;
  } frame_t;

  frame_t sent [LINKS][$];
  frame_t to_send [LINKS][$];
  frame_t building [LINKS];
  frame_t sending [LINKS];
  bit     rx_busy [LINKS];
  int     rx_beat [LINKS];

  initial
    for (int d = 0; d < LINKS; d++) begin
      building[d] = '0;
      rx_busy[d]  = 1'b0;
    end

  always @(posedge clk)
    for (int d = 0; d < LINKS; d++) begin
      if (ctrl_tx_valid[d] && ctrl_tx_ready[d]) begin
        building[d].data[building[d].beats] = ctrl_tx_data[d];
        building[d].beats++;
        if (ctrl_tx_last[d]) begin
          building[d].hdr = ctrl_tx_hdr[d];
          sent[d].push_back(building[d]);
          building[d] = '0;
        end
      end
      if (!link_up[d]) building[d] = '0;
      ctrl_tx_ready[d] <= link_up[d] && $urandom_range(4) != 0;

      if (rx_busy[d] && ctrl_rx_valid[d] && ctrl_rx_ready[d]) begin
        rx_beat[d]++;
        if (rx_beat[d] == int'(sending[d].beats)) rx_busy[d] = 1'b0;
      end
      if (!link_up[d]) rx_busy[d] = 1'b0;
      if (!rx_busy[d] && to_send[d].size() != 0 && link_up[d]) begin
        sending[d] = to_send[d].pop_front();
        rx_busy[d] = 1'b1;
        rx_beat[d] = 0;
      end
      ctrl_rx_valid[d] <= rx_busy[d];
      ctrl_rx_hdr[d]   <= sending[d].hdr;
      ctrl_rx_data[d]  <= sending[d].data[rx_beat[d] % 4];
      ctrl_rx_last[d]  <= rx_beat[d] == int'(sending[d].beats) - 1;
    end

  function automatic frame_t control_frame(input logic [3:0] message);
    frame_t frame = '0;
    frame.hdr.vc   = VC_CTRL;
    frame.hdr.kind = KIND_EVENT;
    frame.hdr.step = message;
    frame.beats    = 3'd1;
    return frame;
  endfunction

  function automatic frame_t abort_frame(input int part, input int seq, input status_e status,
                                         input int origin);
    frame_t frame = control_frame(MSG_ABORT);
    frame.hdr.coll_seq = 8'(seq);
    frame.hdr.frame    = {status, 3'(part)};
    frame.hdr.aux      = 16'(origin);
    return frame;
  endfunction

  function automatic frame_t edge_frame(input int index, input bit up, input int version);
    frame_t frame = control_frame(MSG_EDGE);
    frame.hdr.frame = 6'(index);
    frame.hdr.phase = up;
    frame.hdr.aux   = 16'(version);
    return frame;
  endfunction

  // A table part with every edge at the same state and version
  function automatic frame_t table_frame(input int part, input bit up, input int version);
    frame_t frame = control_frame(MSG_TABLE);
    frame.hdr.len   = 9'd32;
    frame.hdr.frame = 6'(part);
    frame.beats     = 3'd4;
    for (int b = 0; b < 4; b++)
      frame.data[b] = {2{15'd0, up, 16'(version)}};
    return frame;
  endfunction

  function automatic int count_aborts(input int d, input int part, input int seq,
                                      input status_e status);
    int n = 0;
    foreach (sent[d][i])
      if (sent[d][i].hdr.step == MSG_ABORT && sent[d][i].hdr.frame[2:0] == 3'(part)
          && sent[d][i].hdr.coll_seq == 8'(seq) && sent[d][i].hdr.frame[5:3] == status
          && sent[d][i].hdr.vc == VC_CTRL && sent[d][i].hdr.kind == KIND_EVENT)
        n++;
    return n;
  endfunction

  function automatic int count_seq_aborts(input int d, input int part, input int seq);
    int n = 0;
    foreach (sent[d][i])
      if (sent[d][i].hdr.step == MSG_ABORT && sent[d][i].hdr.frame[2:0] == 3'(part)
          && sent[d][i].hdr.coll_seq == 8'(seq))
        n++;
    return n;
  endfunction

  function automatic void clear_logs();
    for (int d = 0; d < LINKS; d++) sent[d].delete();
    dispatches.delete();
    aborts.delete();
    records.delete();
    handed.delete();
  endfunction

  // Register bus

  task automatic access(input bit write, input logic [11:0] addr, input logic [63:0] data,
                        output logic [63:0] rdata, output bit error);
    int waited = 0;
    @(posedge clk);
    reg_valid <= 1'b1;
    reg_write <= write;
    reg_addr  <= addr;
    reg_wdata <= data;
    @(posedge clk);
    reg_valid <= 1'b0;
    while (!reg_rvalid && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    check(waited < TIMEOUT, $sformatf("no response to access of 0x%03x", addr));
    rdata = reg_rdata;
    error = reg_error;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [63:0] data);
    logic [63:0] rdata;
    bit          error;
    access(1'b1, addr, data, rdata, error);
    check(!error, $sformatf("write of 0x%03x flagged as no register", addr));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [63:0] value);
    bit error;
    access(1'b0, addr, '0, value, error);
    check(!error, $sformatf("read of 0x%03x flagged as no register", addr));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [63:0] expected, input string what);
    logic [63:0] value;
    read_reg(addr, value);
    check(value == expected, $sformatf("%s: 0x%03x reads 0x%016x, expected 0x%016x", what, addr,
                                       value, expected));
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // Descriptors and records

  function automatic logic [63:0] post_value(input int fmt, input int op, input int mask,
                                             input int alg, input int seg, input int seq);
    return 64'({8'(seq), 4'd0, 2'(seg), 2'(alg), 4'(mask), 2'(op), 2'(fmt)});
  endfunction

  task automatic post(input longint src, input longint dst, input longint len,
                      input logic [63:0] value);
    write_reg(REG_DESC_SRC, 64'(src));
    write_reg(REG_DESC_DST, 64'(dst));
    write_reg(REG_DESC_LEN, 64'(len));
    write_reg(REG_DESC_POST, value);
  endtask

  // Ring collective of `len` bytes fp32 sum on the rings of `mask`
  task automatic post_rings(input int seq, input int mask, input longint len);
    post(0, 1 << 24, len, post_value(0, 0, mask, 1, 0, seq));
  endtask

  // Word 0 of a completion, part-abort or late-abort record
  function automatic logic [63:0] record_word(input logic [3:0] kind, input int seq,
                                              input logic [3:0] r0, input logic [3:0] r1,
                                              input logic [3:0] r2, input logic [3:0] r3,
                                              input logic [3:0] rd, input logic [3:0] summary,
                                              input logic [1:0] alg);
    return {22'd0, alg, 4'd0, summary, 8'(seq), r0, r1, r2, r3, rd, kind};
  endfunction

  // The same word with ring r's status replaced
  function automatic logic [63:0] with_status(input logic [63:0] word, input int ring,
                                              input logic [3:0] status);
    logic [63:0] result = word;
    result[(5 - ring) * 4 +: 4] = status;
    return result;
  endfunction

  function automatic logic [63:0] link_word(input int link, input bit up, input int peer,
                                            input int changes);
    return 64'((changes << 16) | (peer << 12) | (int'(up) << 8) | (link << 4) | 2);
  endfunction

  function automatic int count_records(input int seq, input logic [3:0] kind);
    int n = 0;
    foreach (records[i])
      if (records[i].word0[3:0] == kind && records[i].word0[31:24] == 8'(seq)) n++;
    return n;
  endfunction

  // Waits for the n-th pushed record of a kind for a collective
  task automatic wait_record(input int seq, input logic [3:0] kind, input int nth,
                             input int limit, output record_t record, output bit found);
    int waited = 0;
    found = 1'b0;
    while (!found && waited < limit) begin
      int n = 0;
      foreach (records[i])
        if (!found && records[i].word0[3:0] == kind && records[i].word0[31:24] == 8'(seq)) begin
          n++;
          if (n == nth) begin
            record = records[i];
            found  = 1'b1;
          end
        end
      if (!found) begin
        @(posedge clk);
        waited++;
      end
    end
    check(found, $sformatf("no record of kind %0d for collective %0d within %0d cycles", kind, seq,
                           limit));
  endtask

  task automatic expect_record(input int seq, input logic [3:0] kind, input logic [63:0] expected,
                               input bit ordered, input string what);
    record_t record;
    bit      found;
    wait_record(seq, kind, 1, 4 * TIMEOUT, record, found);
    if (found) begin
      check(record.word0 == expected, $sformatf("%s: record 0x%016x, expected 0x%016x", what,
                                                record.word0, expected));
      check(record.ordered == ordered, $sformatf("%s: ordered %0d, expected %0d", what,
                                                 record.ordered, ordered));
    end
  endtask

  // Polls COMPLETION until a record comes or the limit passes
  task automatic pop_record(input int limit, output logic [63:0] value, output logic [63:0] time_word);
    longint started = cycle;
    value = '0;
    time_word = '0;
    while (value == '0 && cycle < started + limit) read_reg(REG_COMPLETION, value);
    if (value != '0) read_reg(REG_COMPLETION_TIME, time_word);
  endtask

  function automatic int dispatch_count(input int part, input int seq);
    int n = 0;
    foreach (dispatches[i])
      if (dispatches[i].part == 3'(part) && dispatches[i].job.coll_seq == 8'(seq)) n++;
    return n;
  endfunction

  function automatic int abort_count(input int part, input int seq, input status_e status);
    int n = 0;
    foreach (aborts[i])
      if (aborts[i].part == 3'(part) && aborts[i].coll_seq == 8'(seq) && aborts[i].status == status)
        n++;
    return n;
  endfunction

  task automatic wait_dispatch(input int part, input int seq);
    int waited = 0;
    while (dispatch_count(part, seq) == 0 && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    check(dispatch_count(part, seq) == 1, $sformatf("part %0d of collective %0d started", part, seq));
  endtask

  task automatic wait_idle_engines();
    int waited = 0;
    while (waited < 4 * TIMEOUT && (busy[0] || busy[1] || busy[2] || busy[3] || busy[4])) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // Resets and bring-up

  // Own links up, then every edge learned up at `version` from neighbour 0,
  // until NODE shows rd_up
  task automatic bring_up(input int version);
    logic [63:0] value = '0;
    longint      started;
    link_up = '1;
    wait_cycles(20);
    for (int q = 0; q < 4; q++) to_send[0].push_back(table_frame(q, 1'b1, version));
    started = cycle;
    while (!value[20] && cycle < started + TIMEOUT) read_reg(REG_NODE, value);
    wait_cycles(600);
    check(value[20], "edge table came up");
  endtask

  task automatic fresh_unit(input int version);
    link_up = '0;
    head_first_valid = '0;
    head_first_seq = '0;
    for (int p = 0; p < PARTS; p++) begin
      head_kept[p] = 1'b0;
      head_drop[p] = 0;
    end
    hold_records = 1'b0;
    hold_markers = 1'b0;
    rst_n = 1'b0;
    wait_cycles(5);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(300);
    for (int p = 0; p < PARTS; p++) begin
      run_cycles[p] = 40;
      end_status[p] = ST_OK;
      finish_now[p] = 1'b0;
    end
    bring_up(version);
    clear_logs();
  endtask

  // Sets the abort marks of `part` at every value, each confirmed by its flood
  task automatic set_marks(input int part, input int values [$]);
    clear_logs();
    foreach (values[i]) to_send[1].push_back(abort_frame(part, values[i], ST_LINK_DOWN, 9));
    wait_cycles(60 * values.size() + 100);
    foreach (values[i])
      check(count_seq_aborts(0, part, values[i]) == 1,
            $sformatf("mark of part %0d at %0d set and flooded once", part, values[i]));
  endtask

  // Probes the marks of `part`: a repeated abort is flooded only if its mark was clear
  task automatic probe_marks(input int part, input int values [$], input bit cleared [$],
                             input string what);
    clear_logs();
    foreach (values[i]) to_send[1].push_back(abort_frame(part, values[i], ST_LINK_DOWN, 9));
    wait_cycles(60 * values.size() + 100);
    foreach (values[i]) begin
      int n = count_seq_aborts(0, part, values[i]);
      check(n == (cleared[i] ? 1 : 0),
            $sformatf("%s: mark of part %0d at %0d %s, probe flooded %0d times", what, part,
                      values[i], cleared[i] ? "should be cleared" : "should be kept", n));
    end
  endtask

  // Late-abort record

  task automatic test_late_abort();
    record_t     record;
    bit          found;
    logic [63:0] value, time_word;
    begin_test("late-abort record");
    fresh_unit(5);

    // rings 0 and 1 complete with status 0
    post_rings(150, 4'b0011, 8192);
    expect_record(150, RECORD_COMPLETION,
                  record_word(RECORD_COMPLETION, 150, 0, 0, 15, 15, 15, 0, 1), 1'b1, "completion");
    wait_cycles(100);

    // another node aborts ring 0 afterwards
    clear_logs();
    to_send[3].push_back(abort_frame(0, 150, ST_LINK_DOWN, 6));
    wait_record(150, RECORD_LATE_ABORT, 1, 400, record, found);
    if (found) begin
      check(record.word0 == record_word(RECORD_LATE_ABORT, 150, 1, 14, 15, 15, 15, 1, 1),
            $sformatf("late-abort record 0x%016x, expected 0x%016x", record.word0,
                      record_word(RECORD_LATE_ABORT, 150, 1, 14, 15, 15, 15, 1, 1)));
      check(record.word1 == '0, $sformatf("late-abort word 1 is 0x%x, expected zero", record.word1));
      check(!record.ordered, "late-abort record bypasses the result queues");
    end
    check(count_records(150, RECORD_PART_ABORT) == 0, "no part-abort record for a late abort");
    wait_cycles(200);
    for (int d = 0; d < 3; d++)
      check(count_aborts(d, 0, 150, ST_LINK_DOWN) == 1,
            $sformatf("late abort forwarded on link %0d", d));
    check(count_aborts(3, 0, 150, ST_LINK_DOWN) == 0, "late abort not sent back to its source");

    // a second copy changes nothing
    to_send[2].push_back(abort_frame(0, 150, ST_LINK_DOWN, 5));
    wait_cycles(200);
    check(count_records(150, RECORD_LATE_ABORT) == 1, "second copy gives no second record");
    check(count_aborts(0, 0, 150, ST_LINK_DOWN) == 1, "second copy not forwarded");

    // a late abort of the other part once the first record has left
    to_send[2].push_back(abort_frame(1, 150, ST_WATCHDOG, 5));
    wait_record(150, RECORD_LATE_ABORT, 2, 400, record, found);
    if (found)
      check(record.word0 == record_word(RECORD_LATE_ABORT, 150, 14, 5, 15, 15, 15, 5, 1),
            $sformatf("late-abort record of ring 1 0x%016x", record.word0));

    // a late abort of a collective that a later one on the same ring has followed
    post_rings(151, 4'b0100, 8192);
    expect_record(151, RECORD_COMPLETION,
                  record_word(RECORD_COMPLETION, 151, 15, 15, 0, 15, 15, 0, 1), 1'b1, "completion of 151");
    post_rings(152, 4'b0100, 8192);
    expect_record(152, RECORD_COMPLETION,
                  record_word(RECORD_COMPLETION, 152, 15, 15, 0, 15, 15, 0, 1), 1'b1, "completion of 152");
    to_send[0].push_back(abort_frame(2, 151, ST_LINK_DOWN, 1));
    wait_record(151, RECORD_LATE_ABORT, 1, 400, record, found);
    if (found)
      check(record.word0 == record_word(RECORD_LATE_ABORT, 151, 15, 15, 1, 15, 15, 1, 1),
            $sformatf("late-abort record of 151 0x%016x", record.word0));

    // polled: a second late abort of the collective updates the waiting record
    write_reg(REG_CONTROL, CONTROL_POLLED);
    post_rings(153, 4'b1100, 8192);
    pop_record(4000, value, time_word);
    check(value == record_word(RECORD_COMPLETION, 153, 15, 15, 0, 0, 15, 0, 1),
          $sformatf("polled completion 0x%016x", value));
    to_send[1].push_back(abort_frame(2, 153, ST_LINK_DOWN, 2));
    wait_cycles(200);
    to_send[1].push_back(abort_frame(3, 153, ST_WATCHDOG, 2));
    wait_cycles(200);
    pop_record(500, value, time_word);
    check(value == record_word(RECORD_LATE_ABORT, 153, 15, 15, 1, 5, 15, 1, 1),
          $sformatf("updated late-abort record 0x%016x, expected 0x%016x", value,
                    record_word(RECORD_LATE_ABORT, 153, 15, 15, 1, 5, 15, 1, 1)));
    check(time_word == '0, "polled late-abort word 1 is zero");
    expect_reg(REG_COMPLETION, 64'd0, "one late-abort record for both parts");
    write_reg(REG_CONTROL, CONTROL_PUSH);
    end_test();
  endtask

  // Remembered-abort marks

  task automatic test_marks();
    record_t record;
    bit      found;
    begin_test("remembered-abort marks");
    fresh_unit(5);

    // first start after the reset, c = 10, counts p as 9 and clears 137 to 138
    set_marks(4, '{136, 137, 138, 139});
    post_rings(10, 4'b0001, 0);
    expect_record(10, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 10, 0, 15, 15, 15, 15, 0, 1),
                  1'b0, "empty post of 10");
    probe_marks(4, '{136, 137, 138, 139}, '{0, 1, 1, 0}, "first start 10");

    // posts 41 (aborted on ring 0), 43, 141, 0 and 41 again
    set_marks(0, '{41});
    set_marks(2, '{43});
    clear_logs();
    run_cycles[1] = 300;
    post_rings(41, 4'b0011, 8192);
    expect_record(41, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 41, 7, 0, 15, 15, 15, 7, 1),
                  1'b1, "late post of 41, ring 0 aborted earlier");
    check(dispatch_count(0, 41) == 0 && dispatch_count(1, 41) == 1, "41 runs ring 1 only");
    wait_cycles(100);
    for (int d = 0; d < LINKS; d++)
      check(count_seq_aborts(d, 0, 41) == 0, $sformatf("status 7 floods nothing on link %0d", d));
    run_cycles[1] = 40;

    // a single part aborted earlier completes at once, without a job
    clear_logs();
    run_cycles[2] = 0;
    post_rings(43, 4'b0100, 8192);
    wait_record(43, RECORD_COMPLETION, 1, 400, record, found);
    if (found) begin
      check(record.word0 == record_word(RECORD_COMPLETION, 43, 15, 15, 7, 15, 15, 7, 1),
            $sformatf("late post of 43 0x%016x", record.word0));
      check(!record.ordered, "all parts aborted: the completion bypasses the results");
    end
    check(dispatch_count(2, 43) == 0, "no job for a part aborted earlier");
    check(count_records(43, RECORD_PART_ABORT) == 0, "a single part gives no part-abort record");
    run_cycles[2] = 40;

    post_rings(141, 4'b0001, 0);
    expect_record(141, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 141, 0, 15, 15, 15, 15, 0, 1),
                  1'b0, "empty post of 141");
    post_rings(0, 4'b0001, 0);
    expect_record(0, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 0, 0, 15, 15, 15, 15, 0, 1),
                  1'b0, "empty post of 0");
    clear_logs();
    post_rings(41, 4'b0001, 8192);
    expect_record(41, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 41, 0, 15, 15, 15, 15, 0, 1),
                  1'b1, "41 again after 43, 141 and 0 runs normally");
    check(dispatch_count(0, 41) == 1, "41 again is dispatched to ring 0");

    // the whole range from p + 128 to c + 128: p = 41, c = 97 clears 169 to 225
    set_marks(3, '{168, 169, 170, 200, 225, 226});
    post_rings(97, 4'b0001, 0);
    expect_record(97, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 97, 0, 15, 15, 15, 15, 0, 1),
                  1'b0, "empty post of 97");
    probe_marks(3, '{168, 169, 170, 200, 225, 226}, '{0, 1, 1, 1, 1, 0}, "start of 97 after 41");

    // across the wrap: p = 97, c = 200 clears 225 to 72
    set_marks(1, '{224, 225, 255, 0, 72, 73});
    post_rings(200, 4'b0001, 0);
    expect_record(200, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 200, 0, 15, 15, 15, 15, 0, 1),
                  1'b0, "empty post of 200");
    probe_marks(1, '{224, 225, 255, 0, 72, 73}, '{0, 1, 1, 1, 1, 0}, "start of 200 after 97");
    end_test();
  endtask

  // Record queue of 52

  task automatic test_queue_depth();
    logic [63:0] expected [$];
    logic [63:0] expected_time [$];
    logic [63:0] popped [$];
    logic [63:0] popped_time [$];
    logic [63:0] value, time_word;
    int          position [52];
    int          lost;
    int          a, b, seq;
    begin_test("record queue of 52");
    fresh_unit(5);
    write_reg(REG_CONTROL, CONTROL_POLLED);

    // 16 collectives, each with a part-abort record, a completion and a late-abort record
    for (int i = 0; i < 16; i++) begin
      seq = 20 + i;
      a = i % 4;
      b = (i + 1) % 4;
      run_cycles[a] = 0;
      run_cycles[b] = 0;
      post_rings(seq, (1 << a) | (1 << b), 8192);
      wait_dispatch(a, seq);
      wait_dispatch(b, seq);
      to_send[i % LINKS].push_back(abort_frame(a, seq, ST_WATCHDOG, 3));
      wait_cycles(150);
      expected.push_back(with_status(with_status(
          record_word(RECORD_PART_ABORT, seq, 15, 15, 15, 15, 15, 5, 1), a, 5), b, 14));
      expected_time.push_back('1);
      finish_now[b] = 1'b1;
      wait_cycles(150);
      expected.push_back(with_status(with_status(
          record_word(RECORD_COMPLETION, seq, 15, 15, 15, 15, 15, 5, 1), a, 5), b, 0));
      expected_time.push_back('1);
      to_send[(i + 1) % LINKS].push_back(abort_frame(b, seq, ST_LINK_DOWN, 7));
      wait_cycles(150);
      expected.push_back(with_status(with_status(
          record_word(RECORD_LATE_ABORT, seq, 15, 15, 15, 15, 15, 1, 1), a, 14), b, 1));
      expected_time.push_back('0);
    end
    for (int p = 0; p < PARTS; p++) run_cycles[p] = 40;
    expect_reg(REG_DESC_STATUS, 64'd0, "sixteen completions hold all slots");

    // one link record per link, each for a drop and a return
    for (int d = 0; d < LINKS; d++) begin
      link_up[d] = 1'b0;
      wait_cycles(40);
      link_up[d] = 1'b1;
      wait_cycles(300);
      expected.push_back(link_word(d, 1'b1, int'(link_peer[d]), 2));
      expected_time.push_back('0);
    end

    for (int i = 0; i < 60; i++) begin
      read_reg(REG_COMPLETION, value);
      if (value == '0) break;
      read_reg(REG_COMPLETION_TIME, time_word);
      popped.push_back(value);
      popped_time.push_back(time_word);
    end
    check(popped.size() == 52, $sformatf("%0d records popped, expected 52", popped.size()));

    // each record once, with its word 1
    lost = 0;
    foreach (expected[i]) begin
      int n = 0;
      position[i] = -1;
      foreach (popped[j])
        if (popped[j] == expected[i]) begin
          n++;
          position[i] = j;
        end
      if (n != 1) begin
        lost++;
        check(1'b0, $sformatf("record %0d (0x%016x) popped %0d times", i, expected[i], n));
      end else if (expected_time[i] == '0)
        check(popped_time[position[i]] == '0,
              $sformatf("record %0d word 1 is %0d, expected zero", i, popped_time[position[i]]));
      else
        check(popped_time[position[i]] != '0,
              $sformatf("record %0d word 1 counts the cycles since the post", i));
    end
    check(lost == 0, $sformatf("%0d of 52 records lost or repeated", lost));

    // Records may leave in any order (interface specification, completion
    // records), so only loss and repetition are checked.
    expect_reg(REG_COMPLETION, 64'd0, "queue empty after 52 pops");
    expect_reg(REG_DESC_STATUS, 64'd16, "all slots back");

    // Sixteen late-abort records wait for COMPLETION when a seventeenth late
    // abort comes. Its record is owed and must follow once an entry frees.
    write_reg(REG_CONTROL, CONTROL_PUSH);
    expected.delete();
    popped.delete();
    for (int i = 0; i < 16; i++) begin
      post_rings(40 + i, 1 << (i % 4), 256);
      expect_record(40 + i, RECORD_COMPLETION,
                    with_status(record_word(RECORD_COMPLETION, 40 + i, 15, 15, 15, 15, 15, 0, 1),
                                i % 4, 0), 1'b1, "pushed completion");
      expected.push_back(with_status(record_word(RECORD_LATE_ABORT, 40 + i, 15, 15, 15, 15, 15, 1, 1),
                                     i % 4, 1));
    end
    write_reg(REG_CONTROL, CONTROL_POLLED);
    for (int i = 0; i < 16; i++) begin
      to_send[i % LINKS].push_back(abort_frame(i % 4, 40 + i, ST_LINK_DOWN, 7));
      wait_cycles(60);
    end
    wait_cycles(300);
    post_rings(56, 4'b0001, 256);
    expected.push_back(record_word(RECORD_COMPLETION, 56, 0, 15, 15, 15, 15, 0, 1));
    wait_cycles(300);
    to_send[1].push_back(abort_frame(0, 56, ST_LINK_DOWN, 7));
    expected.push_back(record_word(RECORD_LATE_ABORT, 56, 1, 15, 15, 15, 15, 1, 1));
    wait_cycles(300);
    for (int i = 0; i < 30; i++) begin
      pop_record(200, value, time_word);
      if (value != '0) popped.push_back(value);
    end
    check(popped.size() == 18, $sformatf("%0d records popped, expected 18", popped.size()));
    foreach (expected[i]) begin
      int    n = 0;
      string what = i == 17 ? "owed late-abort record" : i == 16 ? "completion" : "late-abort record";
      foreach (popped[j]) if (popped[j] == expected[i]) n++;
      check(n == 1, $sformatf("%s 0x%016x popped %0d times", what, expected[i], n));
    end
    write_reg(REG_CONTROL, CONTROL_PUSH);
    end_test();
  endtask

  // Local edges follow NODE.link_up

  // Changes link d at a clock edge and reads NODE or the link's edge entry
  // `offset` cycles later. Returns whether the read saw the change.
  task automatic read_after_change(input int d, input bit state, input bit node_register,
                                   input int offset, output bit changed, output int latency);
    logic [11:0] addr;
    addr = node_register ? REG_NODE : REG_EDGE_TABLE + 12'(64 * d);
    @(posedge clk);
    link_up[d] <= state;
    if (offset > 0) repeat (offset) @(posedge clk);
    reg_valid <= 1'b1;
    reg_write <= 1'b0;
    reg_addr  <= addr;
    @(posedge clk);
    reg_valid <= 1'b0;
    latency = 1;
    while (!reg_rvalid && latency < TIMEOUT) begin
      @(posedge clk);
      latency++;
    end
    changed = node_register ? reg_rdata[8 + d] == state
                            : reg_rdata[1:0] == (state ? 2'd2 : 2'd1);
    // put the link back and let its floods and records drain
    wait_cycles(40);
    link_up[d] = !state;
    wait_cycles(150);
  endtask

  task automatic test_local_edges();
    localparam int SWEEP = 16;
    bit changed;
    int latency;
    int first [2];
    int latencies [2];
    bit monotonic [2];
    begin_test("local edges follow NODE.link_up");
    fresh_unit(5);

    for (int d = 0; d < LINKS; d++)
      for (int direction = 0; direction < 2; direction++) begin
        bit state = direction == 1;
        if (state) begin
          link_up[d] = 1'b0;
          wait_cycles(150);
        end
        for (int r = 0; r < 2; r++) begin
          first[r]     = -1;
          latencies[r] = -1;
          monotonic[r] = 1'b1;
          for (int offset = 0; offset < SWEEP; offset++) begin
            read_after_change(d, state, r == 0, offset, changed, latency);
            if (latencies[r] < 0) latencies[r] = latency;
            else if (latencies[r] != latency) latencies[r] = -2;
            if (changed && first[r] < 0) first[r] = offset;
            if (!changed && first[r] >= 0) monotonic[r] = 1'b0;
          end
        end
        check(first[0] >= 0 && first[1] >= 0,
              $sformatf("link %0d %s: NODE first shows it %0d, EDGE_TABLE[%0d] %0d cycles after",
                        d, state ? "up" : "down", first[0], 8 * d, first[1]));
        check(monotonic[0] && monotonic[1], $sformatf("link %0d %s: reads after the change agree",
                                                      d, state ? "up" : "down"));
        check(latencies[0] >= 0 && latencies[0] == latencies[1],
              $sformatf("link %0d: NODE and EDGE_TABLE read latencies %0d and %0d must match for the comparison",
                        d, latencies[0], latencies[1]));
        check(first[0] == first[1],
              $sformatf("link %0d %s: EDGE_TABLE[%0d] changes %0d cycles after NODE.link_up", d,
                        state ? "up" : "down", 8 * d, first[1] - first[0]));
        link_up[d] = 1'b1;
        wait_cycles(150);
      end
    end_test();
  endtask

  // Part-abort records, first frames of parts not run here, back to back

  task automatic test_part_records();
    record_t record;
    bit      found;
    begin_test("part-abort record, first frames, back to back");
    fresh_unit(5);

    // a ring aborted while three others run
    for (int r = 0; r < 4; r++) run_cycles[r] = 0;
    post_rings(60, 4'b1111, 8192);
    for (int r = 0; r < 4; r++) wait_dispatch(r, 60);
    to_send[1].push_back(abort_frame(0, 60, ST_LINK_DOWN, 2));
    wait_record(60, RECORD_PART_ABORT, 1, 400, record, found);
    if (found) begin
      check(record.word0 == record_word(RECORD_PART_ABORT, 60, 1, 14, 14, 14, 15, 1, 1),
            $sformatf("part-abort record 0x%016x", record.word0));
      check(!record.ordered, "part-abort record bypasses the result queues");
      check(record.word1 != '0, "part-abort word 1 counts cycles");
    end
    check(busy[1] && busy[2] && busy[3], "rings 1 to 3 still run");
    check(abort_count(0, 60, ST_LINK_DOWN) == 1 && abort_count(1, 60, ST_LINK_DOWN) == 0
          && abort_count(2, 60, ST_LINK_DOWN) == 0 && abort_count(3, 60, ST_LINK_DOWN) == 0,
          "only ring 0 aborted");

    // Two more parts end while their record waits behind the completion of an
    // empty collective at the host port, and ring 3 still runs.
    wait_cycles(300);
    records.delete();
    hold_records = 1'b1;
    post(0, 1 << 25, 0, post_value(0, 0, 4'b0000, 2, 0, 61));
    begin
      longint started = cycle;
      while (!(evt_valid && evt_data[31:24] == 8'd61) && cycle < started + 2000) @(posedge clk);
      check(evt_valid && evt_data[31:24] == 8'd61, "completion of 61 waits at the host port");
    end
    to_send[2].push_back(abort_frame(1, 60, ST_WATCHDOG, 4));
    wait_cycles(150);
    to_send[3].push_back(abort_frame(2, 60, ST_LINK_DOWN, 8));
    wait_cycles(150);
    hold_records = 1'b0;
    wait_cycles(300);
    check(count_records(61, RECORD_COMPLETION) == 1, "completion of 61 delivered");
    check(count_records(60, RECORD_PART_ABORT) == 1,
          $sformatf("%0d part-abort records for two parts ended while one waits",
                    count_records(60, RECORD_PART_ABORT)));
    foreach (records[i])
      if (records[i].word0[3:0] == RECORD_PART_ABORT && records[i].word0[31:24] == 8'd60)
        check(records[i].word0 == record_word(RECORD_PART_ABORT, 60, 1, 5, 1, 14, 15, 1, 1),
              $sformatf("updated part-abort record 0x%016x, expected 0x%016x", records[i].word0,
                        record_word(RECORD_PART_ABORT, 60, 1, 5, 1, 14, 15, 1, 1)));
    finish_now[3] = 1'b1;
    expect_record(60, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 60, 1, 5, 1, 0, 15, 1, 1),
                  1'b1, "completion of 60");
    for (int p = 0; p < PARTS; p++) run_cycles[p] = 40;
    wait_idle_engines();

    // aborted earlier (7) at start beside a running part
    set_marks(3, '{62});
    clear_logs();
    run_cycles[2] = 0;
    post_rings(62, 4'b1100, 8192);
    wait_record(62, RECORD_PART_ABORT, 1, 1000, record, found);
    if (found)
      check(record.word0 == record_word(RECORD_PART_ABORT, 62, 15, 15, 14, 7, 15, 7, 1),
            $sformatf("part-abort record for status 7 0x%016x", record.word0));
    finish_now[2] = 1'b1;
    expect_record(62, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 62, 15, 15, 0, 7, 15, 7, 1),
                  1'b1, "completion of 62");
    run_cycles[2] = 40;

    // refused (3) at start beside a running part, and alone. Edge 1 (nodes 2 and
    // 3) is in cycle A, which rings 0 and 1 use.
    to_send[2].push_back(edge_frame(1, 1'b0, 6));
    wait_cycles(100);
    clear_logs();
    run_cycles[2] = 0;
    post_rings(63, 4'b0101, 8192);
    wait_record(63, RECORD_PART_ABORT, 1, 1000, record, found);
    if (found)
      check(record.word0 == record_word(RECORD_PART_ABORT, 63, 3, 15, 14, 15, 15, 3, 1),
            $sformatf("part-abort record for status 3 0x%016x", record.word0));
    finish_now[2] = 1'b1;
    expect_record(63, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 63, 3, 15, 0, 15, 15, 3, 1),
                  1'b1, "completion of 63");
    run_cycles[2] = 40;
    post_rings(64, 4'b0001, 8192);
    expect_record(64, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 64, 3, 15, 15, 15, 15, 3, 1),
                  1'b0, "single refused part");
    wait_cycles(200);
    check(count_records(64, RECORD_PART_ABORT) == 0, "a single part gives no part-abort record");
    to_send[2].push_back(edge_frame(1, 1'b1, 7));
    wait_cycles(100);

    // row 25: edge lost in the token's second pass after 65 completed here with 0
    clear_logs();
    post_rings(65, 4'b0011, 8192);
    expect_record(65, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 65, 0, 0, 15, 15, 15, 0, 1),
                  1'b1, "completion of 65");
    to_send[2].push_back(edge_frame(1, 1'b0, 8));
    wait_cycles(100);
    to_send[3].push_back(abort_frame(0, 65, ST_LINK_DOWN, 2));
    to_send[1].push_back(abort_frame(1, 65, ST_LINK_DOWN, 3));
    wait_cycles(400);
    begin
      logic [3:0] ring0 = 4'd14;
      logic [3:0] ring1 = 4'd14;
      bit         shape = 1'b1;
      foreach (records[i])
        if (records[i].word0[3:0] == RECORD_LATE_ABORT && records[i].word0[31:24] == 8'd65) begin
          if (records[i].word0[23:20] != 4'd14) ring0 = records[i].word0[23:20];
          if (records[i].word0[19:16] != 4'd14) ring1 = records[i].word0[19:16];
          shape &= records[i].word0[15:4] == 12'hFFF && records[i].word1 == '0
                   && records[i].word0[35:32] == 4'd1 && !records[i].ordered;
        end
      check(count_records(65, RECORD_LATE_ABORT) >= 1 && ring0 == 4'd1 && ring1 == 4'd1,
            $sformatf("late-abort records of 65 show rings 0 and 1 as %0d and %0d", ring0, ring1));
      check(shape, "late-abort records of 65: unused parts 15, summary 1, word 1 zero, bypassing");
    end
    to_send[2].push_back(edge_frame(1, 1'b1, 9));
    wait_cycles(100);

    // row 23: this node runs 66 by recursive doubling and the others by rings
    clear_logs();
    run_cycles[4] = 0;
    post(0, 1 << 24, 4096, post_value(0, 0, 4'b1111, 0, 0, 66));
    wait_dispatch(4, 66);
    for (int r = 0; r < 4; r++) to_send[r].push_back(abort_frame(r, 66, ST_DIGEST, 1 << r));
    wait_cycles(400);
    check(busy[4] && abort_count(4, 66, ST_DIGEST) == 0,
          "aborts of rings not run here leave recursive doubling running");
    check(records.size() == 0, "aborts of parts not run here give no record");
    for (int r = 0; r < 4; r++)
      check(count_aborts((r + 1) % 4, r, 66, ST_DIGEST) == 1,
            $sformatf("abort of ring %0d, not run here, forwarded", r));
    to_send[1].push_back(abort_frame(4, 66, ST_DIGEST, 2));
    expect_record(66, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 66, 15, 15, 15, 15, 2, 2, 2),
                  1'b0, "66 ends with status 2, not by the watchdog");
    run_cycles[4] = 40;

    // and the mirror: 67 on rings here, recursive doubling elsewhere
    clear_logs();
    for (int r = 0; r < 4; r++) run_cycles[r] = 0;
    post(0, 1 << 24, 6000, post_value(0, 0, 4'b1111, 0, 0, 67));
    for (int r = 0; r < 4; r++) wait_dispatch(r, 67);
    to_send[2].push_back(abort_frame(4, 67, ST_DIGEST, 4));
    wait_cycles(300);
    check(busy[0] && busy[1] && busy[2] && busy[3]
          && abort_count(0, 67, ST_DIGEST) + abort_count(1, 67, ST_DIGEST)
             + abort_count(2, 67, ST_DIGEST) + abort_count(3, 67, ST_DIGEST) == 0,
          "abort of recursive doubling, not run here, leaves the rings running");
    for (int r = 0; r < 4; r++) to_send[r].push_back(abort_frame(r, 67, ST_DIGEST, 5));
    expect_record(67, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 67, 2, 2, 2, 2, 15, 2, 1),
                  1'b0, "67 ends with status 2 on every ring");
    for (int r = 0; r < 4; r++) run_cycles[r] = 40;
    wait_idle_engines();

    // row 24: recursive-doubling collectives back to back
    clear_logs();
    post(0, 1 << 24, 256, post_value(0, 0, 4'b0000, 2, 0, 68));
    post(0, 1 << 25, 256, post_value(0, 0, 4'b0000, 2, 0, 69));
    expect_record(68, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 68, 15, 15, 15, 15, 0, 0, 2),
                  1'b1, "first of two back to back");
    expect_record(69, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 69, 15, 15, 15, 15, 0, 0, 2),
                  1'b1, "second of two back to back");
    check(dispatch_count(4, 68) == 1 && dispatch_count(4, 69) == 1, "both dispatched once");
    foreach (aborts[i])
      check(aborts[i].coll_seq != 8'd68 && aborts[i].coll_seq != 8'd69,
            $sformatf("abort of %0d for part %0d", aborts[i].coll_seq, aborts[i].part));
    for (int d = 0; d < LINKS; d++)
      check(count_seq_aborts(d, 4, 68) == 0 && count_seq_aborts(d, 4, 69) == 0,
            $sformatf("no abort flooded on link %0d", d));
    end_test();
  endtask

  // Polled-record hold

  task automatic test_polled_hold();
    logic [63:0] value, time_word, second;
    int          waited;
    begin_test("polled-record hold");
    fresh_unit(5);

    // in push mode every record leaves as a packet
    post_rings(69, 4'b0001, 256);
    expect_record(69, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 69, 0, 15, 15, 15, 15, 0, 1),
                  1'b1, "pushed completion");
    check(handed.size() == 1 && handed[0].send, "evt_send high for a record in push mode");

    write_reg(REG_CONTROL, CONTROL_POLLED);
    clear_logs();
    hold_markers = 1'b1;

    // a completion behind writes waits for its marker
    post_rings(70, 4'b0010, 8192);
    waited = 0;
    while (markers[0].size() == 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    check(markers[0].size() == 1, "completion of 70 handed over behind the writes, with evt_send low");
    for (int i = 0; i < 8; i++) begin
      read_reg(REG_COMPLETION, value);
      check(value == '0, $sformatf("read %0d before the marker passed returns 0x%016x", i, value));
      wait_cycles(30);
    end
    pass_marker(0);
    wait_cycles(10);
    read_reg(REG_COMPLETION, value);
    check(value == record_word(RECORD_COMPLETION, 70, 15, 0, 15, 15, 15, 0, 1),
          $sformatf("after evt_passed COMPLETION returns 0x%016x", value));
    read_reg(REG_COMPLETION_TIME, time_word);
    check(time_word != '0, "word 1 of 70");

    // a record that follows no writes is readable while another marker waits
    run_cycles[2] = 0;
    post_rings(71, 4'b0100, 8192);
    post_rings(72, 4'b1000, 8192);
    wait_dispatch(2, 71);
    waited = 0;
    while (markers[0].size() == 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    check(markers[0].size() == 1, "completion of 72 held behind its writes");
    to_send[0].push_back(abort_frame(2, 71, ST_WATCHDOG, 1));
    pop_record(1000, value, time_word);
    check(value == record_word(RECORD_COMPLETION, 71, 15, 15, 5, 15, 15, 5, 1),
          $sformatf("aborted 71 readable while 72 is held: 0x%016x", value));
    expect_reg(REG_COMPLETION, 64'd0, "72 not readable before its marker");
    pass_marker(0);
    wait_cycles(10);
    expect_reg(REG_COMPLETION, record_word(RECORD_COMPLETION, 72, 15, 15, 15, 0, 15, 0, 1),
               "72 after its marker");
    run_cycles[2] = 40;

    // each notice moves the oldest held record of its own queue
    post_rings(73, 4'b0001, 8192);
    post_rings(74, 4'b0010, 8192);
    post(0, 1 << 25, 256, post_value(0, 0, 4'b0000, 2, 0, 75));
    waited = 0;
    while ((markers[0].size() < 2 || markers[1].size() < 1) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    check(markers[0].size() == 2 && markers[1].size() == 1, "73, 74 and 75 held");
    expect_reg(REG_COMPLETION, 64'd0, "nothing readable while three markers wait");
    pass_marker(1);
    wait_cycles(10);
    expect_reg(REG_COMPLETION, record_word(RECORD_COMPLETION, 75, 15, 15, 15, 15, 0, 0, 2),
               "recursive-doubling notice moves 75");
    expect_reg(REG_COMPLETION, 64'd0, "ring records still held");
    pass_marker(0);
    wait_cycles(10);
    read_reg(REG_COMPLETION, value);
    check(value[31:24] == 8'd73 || value[31:24] == 8'd74,
          $sformatf("first ring notice moves one ring record, 0x%016x", value));
    expect_reg(REG_COMPLETION, 64'd0, "the other ring record still held");
    pass_marker(0);
    wait_cycles(10);
    read_reg(REG_COMPLETION, second);
    check((value[31:24] == 8'd73 && second[31:24] == 8'd74)
          || (value[31:24] == 8'd74 && second[31:24] == 8'd73),
          $sformatf("second ring notice moves the other, 0x%016x", second));
    hold_markers = 1'b0;
    begin
      int pushed = 0;
      foreach (handed[i]) if (handed[i].send) pushed++;
      check(handed.size() >= 5 && pushed == 0,
            $sformatf("%0d of %0d records handed over in polled mode had evt_send high", pushed,
                      handed.size()));
    end
    expect_reg(REG_DESC_STATUS, 64'd16, "slots back after the pops");
    write_reg(REG_CONTROL, CONTROL_PUSH);
    end_test();
  endtask

  // ECC injection register

  task automatic expect_inject(input logic [63:0] expected, input string what);
    logic [63:0] value;
    read_reg(REG_ECC_INJECT, value);
    check(value == expected, $sformatf("%s: ECC_INJECT reads 0x%x, expected 0x%x", what, value,
                                       expected));
    check(ecc_inject_request == expected[4:0] && ecc_inject_double == expected[8],
          $sformatf("%s: request 0x%x and double %0d follow the register", what, ecc_inject_request,
                    ecc_inject_double));
  endtask

  task automatic take(input logic [4:0] banks);
    @(posedge clk);
    ecc_inject_taken <= banks;
    @(posedge clk);
    ecc_inject_taken <= '0;
    wait_cycles(3);
  endtask

  task automatic test_ecc_inject();
    logic [63:0] value;
    bit          error;
    bit          steady;
    begin_test("ECC_INJECT");

    access(1'b0, REG_ECC_INJECT, '0, value, error);
    check(!error, "ECC_INJECT is a register");
    check(value == '0, $sformatf("ECC_INJECT reads 0x%x after reset, expected zero", value));
    check(ecc_inject_request == value[4:0] && ecc_inject_double == value[8],
          "request and double follow the register after reset");

    write_reg(REG_ECC_INJECT, 64'h113);
    expect_inject(64'h113, "arm 0, 1 and 4, double");
    write_reg(REG_ECC_INJECT, '1);
    expect_inject(64'h11F, "unlisted bits read zero");
    write_reg(REG_ECC_INJECT, 64'h113);

    // bank 1 applies its flip, the other bits stay
    @(posedge clk);
    ecc_inject_taken <= 5'b00010;
    @(posedge clk);
    ecc_inject_taken <= '0;
    steady = 1'b1;
    for (int i = 0; i < 4; i++) begin
      @(posedge clk);
      if (i > 0) steady &= ecc_inject_request == 5'b10001 && ecc_inject_double;
    end
    check(steady, $sformatf("request 0x%x after bank 1 took its flip", ecc_inject_request));
    expect_inject(64'h111, "bank 1 taken");
    take(5'b00100);
    expect_inject(64'h111, "a pulse from an unarmed bank changes nothing");
    take(5'b10001);
    expect_inject(64'h100, "banks 0 and 4 taken together");

    write_reg(REG_ECC_INJECT, 64'h00C);
    expect_inject(64'h00C, "arm 2 and 3, single");
    write_reg(REG_ECC_INJECT, 64'h004);
    expect_inject(64'h004, "a write sets the mask");
    write_reg(REG_ECC_INJECT, 64'h000);
    expect_inject(64'h000, "a write of zero disarms");
    end_test();
  endtask

  // First frames of parts not run here

  task automatic raise_first(input int part, input int seq, input bit kept);
    @(posedge clk);
    head_kept[part] = kept;
    head_drop[part] = 0;
    head_first_seq[part]   <= 8'(seq);
    head_first_valid[part] <= 1'b1;
  endtask

  task automatic drop_first(input int part);
    @(posedge clk);
    head_first_valid[part] <= 1'b0;
    head_drop[part] = 0;
  endtask

  function automatic int part_aborts(input int part, input int seq);
    int n = 0;
    foreach (aborts[i]) if (aborts[i].part == 3'(part) && aborts[i].coll_seq == 8'(seq)) n++;
    return n;
  endfunction

  // Abort events with status 2 that name this node as their origin
  function automatic int count_raised(input int d, input int part, input int seq);
    int n = 0;
    foreach (sent[d][i])
      if (sent[d][i].hdr.vc == VC_CTRL && sent[d][i].hdr.kind == KIND_EVENT
          && sent[d][i].hdr.step == MSG_ABORT && sent[d][i].hdr.frame[2:0] == 3'(part)
          && sent[d][i].hdr.frame[5:3] == ST_DIGEST && sent[d][i].hdr.coll_seq == 8'(seq)
          && sent[d][i].hdr.aux == 16'(node_id))
        n++;
    return n;
  endfunction

  function automatic int records_of(input int seq);
    return count_records(seq, RECORD_COMPLETION) + count_records(seq, RECORD_PART_ABORT)
           + count_records(seq, RECORD_LATE_ABORT);
  endfunction

  // One pulse with status 2 to the part and one event on every live link
  task automatic check_first_abort(input int part, input int seq, input string what);
    check(abort_count(part, seq, ST_DIGEST) == 1 && part_aborts(part, seq) == 1,
          $sformatf("%s: part %0d of %0d aborted %0d times with status 2, %0d times in all", what,
                    part, seq, abort_count(part, seq, ST_DIGEST), part_aborts(part, seq)));
    for (int d = 0; d < LINKS; d++)
      check(count_raised(d, part, seq) == 1 && count_seq_aborts(d, part, seq) == 1,
            $sformatf("%s: abort of part %0d of %0d flooded on link %0d %0d times, %0d from here with status 2",
                      what, part, seq, d, count_seq_aborts(d, part, seq), count_raised(d, part, seq)));
  endtask

  task automatic expect_first_abort(input int part, input int seq, input string what);
    int waited = 0;
    while (part_aborts(part, seq) == 0 && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(300);
    check_first_abort(part, seq, what);
  endtask

  task automatic expect_no_first_abort(input int part, input int seq, input int cycles,
                                       input string what);
    int flooded = 0;
    wait_cycles(cycles);
    for (int d = 0; d < LINKS; d++) flooded += count_seq_aborts(d, part, seq);
    check(part_aborts(part, seq) == 0 && flooded == 0,
          $sformatf("%s: part %0d of %0d aborted %0d times and flooded %0d times, expected neither",
                    what, part, seq, part_aborts(part, seq), flooded));
  endtask

  task automatic test_first_frame_not_run();
    begin_test("first frame for a ring not run here");
    fresh_unit(5);

    // 120 runs on rings 0 and 1, and idle ring 2 finds a first frame of it
    run_cycles[0] = 0;
    run_cycles[1] = 0;
    post_rings(120, 4'b0011, 8192);
    wait_dispatch(0, 120);
    wait_dispatch(1, 120);
    clear_logs();
    raise_first(2, 120, 1'b0);
    expect_first_abort(2, 120, "ring 2");
    check(part_aborts(0, 120) == 0 && part_aborts(1, 120) == 0 && busy[0] && busy[1],
          "rings 0 and 1 run on");
    check(records_of(120) == 0, "no part-abort record for a part this node does not run");
    drop_first(2);
    probe_marks(2, '{120}, '{0}, "ring 2 of 120 after its first frame");

    // ring 2 stays unused in the completion
    finish_now[0] = 1'b1;
    finish_now[1] = 1'b1;
    expect_record(120, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 120, 0, 0, 15, 15, 15, 0, 1),
                  1'b1, "completion of 120");
    wait_cycles(300);
    check(records_of(120) == 1, $sformatf("%0d records of 120, expected the completion only",
                                          records_of(120)));
    for (int p = 0; p < PARTS; p++) run_cycles[p] = 40;
    end_test();
  endtask

  task automatic test_first_frame_before_start();
    longint posted;
    begin_test("first frame before its start");
    fresh_unit(5);

    // nothing started since the reset
    raise_first(2, 31, 1'b0);
    raise_first(3, 200, 1'b0);
    expect_no_first_abort(2, 31, 400, "no start since the reset");
    expect_no_first_abort(3, 200, 0, "no start since the reset");
    drop_first(3);

    // 30 started, 31 one ahead of it
    post_rings(30, 4'b0001, 0);
    expect_record(30, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 30, 0, 15, 15, 15, 15, 0, 1),
                  1'b0, "empty post of 30");
    expect_no_first_abort(2, 31, 400, "31 not yet started");

    // 31 starts while the frame still waits
    run_cycles[0] = 0;
    run_cycles[1] = 0;
    posted = cycle;
    post_rings(31, 4'b0011, 8192);
    expect_first_abort(2, 31, "start of 31");
    foreach (aborts[i])
      check(aborts[i].at > posted, $sformatf("abort of part %0d of %0d at cycle %0d, before the post at %0d",
                                             aborts[i].part, aborts[i].coll_seq, aborts[i].at, posted));
    check(part_aborts(0, 31) == 0 && part_aborts(1, 31) == 0, "rings 0 and 1 of 31 not aborted");
    drop_first(2);
    finish_now[0] = 1'b1;
    finish_now[1] = 1'b1;
    expect_record(31, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 31, 0, 0, 15, 15, 15, 0, 1),
                  1'b1, "completion of 31");
    for (int p = 0; p < PARTS; p++) run_cycles[p] = 40;
    end_test();
  endtask

  task automatic test_first_frame_own_part();
    begin_test("first frame for a part run here");
    fresh_unit(5);

    // frames wait at rings 0 and 1 when 90 starts there
    raise_first(0, 90, 1'b0);
    raise_first(1, 90, 1'b0);
    wait_cycles(100);
    post_rings(90, 4'b0011, 8192);
    expect_record(90, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 90, 0, 0, 15, 15, 15, 0, 1),
                  1'b1, "completion of 90");
    expect_no_first_abort(0, 90, 0, "ring 0 of 90 waiting at the start");
    expect_no_first_abort(1, 90, 0, "ring 1 of 90 waiting at the start");

    // ring 0 has finished 90
    raise_first(0, 90, 1'b0);
    expect_no_first_abort(0, 90, 400, "ring 0 after 90 finished");
    drop_first(0);

    // recursive doubling has finished 91
    post(0, 1 << 25, 256, post_value(0, 0, 4'b0000, 2, 0, 91));
    expect_record(91, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 91, 15, 15, 15, 15, 0, 0, 2),
                  1'b1, "completion of 91");
    raise_first(4, 91, 1'b0);
    expect_no_first_abort(4, 91, 400, "recursive doubling after 91 finished");
    drop_first(4);
    check(records_of(90) == 1 && records_of(91) == 1, "one record each for 90 and 91");
    end_test();
  endtask

  task automatic test_first_frame_window();
    begin_test("first frame and the window of started numbers");
    fresh_unit(5);

    post_rings(200, 4'b0001, 0);
    expect_record(200, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 200, 0, 15, 15, 15, 15, 0, 1),
                  1'b0, "empty post of 200");
    post_rings(71, 4'b0001, 0);
    expect_record(71, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 71, 0, 15, 15, 15, 15, 0, 1),
                  1'b0, "empty post of 71");

    // 200 is 127 behind 71, still started here
    clear_logs();
    raise_first(3, 200, 1'b0);
    expect_first_abort(3, 200, "127 behind the last start");
    drop_first(3);

    // 128 behind 72, out of the window
    post_rings(72, 4'b0001, 0);
    expect_record(72, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 72, 0, 15, 15, 15, 15, 0, 1),
                  1'b0, "empty post of 72");
    clear_logs();
    raise_first(2, 200, 1'b0);
    expect_no_first_abort(2, 200, 400, "128 behind the last start");
    drop_first(2);
    end_test();
  endtask

  task automatic test_first_frame_recursive_doubling();
    begin_test("first frames between rings and recursive doubling");
    fresh_unit(5);

    // rings here, recursive doubling elsewhere
    run_cycles[0] = 0;
    post_rings(110, 4'b0001, 8192);
    wait_dispatch(0, 110);
    clear_logs();
    raise_first(4, 110, 1'b0);
    expect_first_abort(4, 110, "recursive doubling beside ring 0");
    check(part_aborts(0, 110) == 0 && busy[0], "ring 0 of 110 runs on");
    check(records_of(110) == 0, "no part-abort record for recursive doubling not run here");
    drop_first(4);
    probe_marks(4, '{110}, '{0}, "recursive doubling of 110 after its first frame");
    finish_now[0] = 1'b1;
    expect_record(110, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 110, 0, 15, 15, 15, 15, 0, 1),
                  1'b1, "completion of 110");
    run_cycles[0] = 40;

    // and the mirror
    run_cycles[4] = 0;
    post(0, 1 << 25, 256, post_value(0, 0, 4'b0000, 2, 0, 111));
    wait_dispatch(4, 111);
    clear_logs();
    raise_first(1, 111, 1'b0);
    expect_first_abort(1, 111, "ring 1 beside recursive doubling");
    check(part_aborts(4, 111) == 0 && busy[4], "recursive doubling of 111 runs on");
    drop_first(1);
    finish_now[4] = 1'b1;
    expect_record(111, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 111, 15, 15, 15, 15, 0, 0, 2),
                  1'b1, "completion of 111");
    run_cycles[4] = 40;
    end_test();
  endtask

  task automatic test_first_frame_held();
    begin_test("first frame held for 1000 cycles");
    fresh_unit(5);

    run_cycles[0] = 0;
    post_rings(130, 4'b0001, 8192);
    wait_dispatch(0, 130);
    clear_logs();
    raise_first(3, 130, 1'b1);
    wait_cycles(1000);
    drop_first(3);
    wait_cycles(300);
    check_first_abort(3, 130, "level held");
    check(aborts.size() == 1, $sformatf("%0d aborts in all, expected one", aborts.size()));
    finish_now[0] = 1'b1;
    expect_record(130, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 130, 0, 15, 15, 15, 15, 0, 1),
                  1'b1, "completion of 130");
    run_cycles[0] = 40;
    end_test();
  endtask

  // Sequence

  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    verbose = $test$plusargs("verbose");

    wait_cycles(5);
    rst_aon_n = 1'b1;
    wait_cycles(5);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(50);

    test_ecc_inject();
    test_late_abort();
    test_marks();
    test_queue_depth();
    test_local_edges();
    test_part_records();
    test_polled_hold();
    test_first_frame_not_run();
    test_first_frame_before_start();
    test_first_frame_own_part();
    test_first_frame_window();
    test_first_frame_recursive_doubling();
    test_first_frame_held();

    $display("%0d passed, %0d failed", passed, failed);
    control_tb_exit(failed == 0 && passed > 0 ? 0 : 1);
  end

  // A hung testbench is a failure
  initial begin
    #200ms;
    $display("FAIL: time limit reached in %s", test_name);
    $display("%0d passed, %0d failed", passed, failed + 1);
    control_tb_exit(1);
  end

endmodule
