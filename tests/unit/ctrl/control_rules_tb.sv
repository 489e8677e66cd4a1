// Control unit testbench for the record, abort-mark, first-frame, count, edge-table, forwarding, polled-hold, pushed-record and ECC injection rules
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
  logic                      evt_ready;
  logic                      evt_ordered;
  logic [127:0]              evt_data;
  logic                      evt_send;
  logic                      evt_passed;
  logic [3:0]                evt_passed_kind;
  logic [7:0]                evt_passed_seq;
  logic                      core_reset_request;
  logic [LINKS-1:0]          link_retrain;
  logic [LINKS-1:0]          link_enable;
  logic [PARTS-1:0]          job_valid;
  logic [PARTS-1:0]          job_ready = '0;
  job_t                      job;
  logic [PARTS-1:0]          done_valid = '0;
  status_e [PARTS-1:0]       done_status;
  coll_num_t [PARTS-1:0]     done_coll_seq = '0;
  logic [PARTS-1:0]          abort_valid;
  coll_num_t [PARTS-1:0]     abort_coll_seq;
  status_e [PARTS-1:0]       abort_status;
  logic                      mark_clear_valid;
  coll_num_t                 mark_clear_seq;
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
  coll_num_t [PARTS-1:0]     head_first_seq = '0;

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
    check(abort_headers_wrong == 0,
          $sformatf("%0d abort events sent with aux [8:4] not zero", abort_headers_wrong));
    check(answers_unasked == 0,
          $sformatf("%0d table parts sent as answers (phase 1) with no request on their link",
                    answers_unasked));
    abort_headers_wrong = 0;
    answers_unasked = 0;
    $display("%s %s: %0d passed, %0d failed", test_failed == 0 && test_passed > 0 ? "PASS" : "FAIL",
             test_name, test_passed, test_failed);
  endfunction

  // Engines: a part takes a job when idle, ends it after run_cycles (0 never),
  // and ends it 3 cycles after an abort for its job

  int               run_cycles [PARTS];
  status_e          end_status [PARTS];
  bit               busy [PARTS];
  coll_num_t        busy_seq [PARTS];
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
    coll_num_t  coll_seq;
    status_e    status;
    longint     at;
  } abort_log_t;

  dispatch_t  dispatches [$];
  abort_log_t aborts [$];
  coll_num_t  clears [$];

  always @(posedge clk) if (mark_clear_valid) clears.push_back(mark_clear_seq);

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

  // Host DMA model. With evt_send high a record leaves as a packet. With it
  // low only the record's notice comes back on evt_passed, at once for a
  // record that follows no writes, and for one that does when its marker
  // reaches the head of its result queue (ring or recursive doubling), which a
  // test can hold. A test can also hold the packets of part-abort and
  // late-abort records from starting.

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
  notice_t unstarted [$];
  notice_t notices [$];
  notice_t passed_log [$];
  bit      hold_records = 1'b0;
  bit      hold_markers = 1'b0;
  bit      hold_starts = 1'b0;
  int      notice_gap = 0;

  logic       model_ready = 1'b0;
  logic       model_passed = 1'b0;
  logic [3:0] model_passed_kind = '0;
  logic [7:0] model_passed_seq = '0;

  always @(posedge clk) begin
    model_passed <= 1'b0;
    if (evt_valid && evt_ready) begin
      record_t record;
      notice_t notice;
      record = '{ordered: evt_ordered, send: evt_send, word1: evt_data[127:64],
                 word0: evt_data[63:0], at: cycle};
      notice = '{kind: evt_data[3:0], seq: evt_data[31:24]};
      handed.push_back(record);
      if (evt_send) begin
        records.push_back(record);
        // a sent part-abort or late-abort record is announced as its packet starts
        if (evt_data[3:0] inside {4'd3, 4'd4}) unstarted.push_back(notice);
      end else if (evt_ordered) markers[evt_data[41:40] == 2'd2 ? 1 : 0].push_back(notice);
      else notices.push_back(notice);
    end
    model_ready <= !hold_records && ($urandom_range(3) != 0);

    if (!hold_markers)
      for (int q = 0; q < 2; q++)
        while (markers[q].size() != 0) notices.push_back(markers[q].pop_front());
    if (!hold_starts)
      while (unstarted.size() != 0) notices.push_back(unstarted.pop_front());
    if (notice_gap > 0) notice_gap--;
    else if (notices.size() != 0 && rst_n) begin
      notice_t notice;
      notice = notices.pop_front();
      model_passed      <= 1'b1;
      model_passed_kind <= notice.kind;
      model_passed_seq  <= notice.seq;
      passed_log.push_back(notice);
      notice_gap      = 2;
    end
    if (!rst_n || host_reset) begin
      markers[0].delete();
      markers[1].delete();
      unstarted.delete();
      notices.delete();
    end
  end

  // Part-abort and late-abort records sent and not yet named on evt_passed,
  // counted per kind and collective. A record of these kinds sent while one of
  // another kind or collective is out is logged.
  int    notes_out [notice_t];
  string notes_crossed [$];

  always @(posedge clk) begin
    notice_t passing;
    passing = '{kind: evt_passed_kind, seq: evt_passed_seq};
    if (evt_passed && notes_out.exists(passing)) begin
      notes_out[passing]--;
      if (notes_out[passing] == 0) notes_out.delete(passing);
    end
    if (evt_valid && evt_ready && evt_send && evt_data[3:0] inside {4'd3, 4'd4}) begin
      notice_t sending;
      sending = '{kind: evt_data[3:0], seq: evt_data[31:24]};
      foreach (notes_out[other])
        if (other != sending)
          notes_crossed.push_back($sformatf(
              "record of kind %0d for %0d sent at cycle %0d while %0d of kind %0d for %0d were out",
              sending.kind, sending.seq, cycle, notes_out[other], other.kind, other.seq));
      if (notes_out.exists(sending)) notes_out[sending]++;
      else notes_out[sending] = 1;
    end
    if (!rst_n || host_reset) notes_out.delete();
  end

  // Lets the oldest held marker of queue q reach the head
  task automatic pass_marker(input int q);
    if (markers[q].size() != 0) notices.push_back(markers[q].pop_front());
  endtask

  // Host port in place of the model, for cases that judge the packets at the
  // pins. Every signal between control and the host side is chosen here.

  logic clk_host = 1'b0;
  logic clk_host_90 = 1'b0;

  initial begin #2.9; forever begin clk_host = 1'b1; #5; clk_host = 1'b0; #5; end end
  initial begin #5.4; forever begin clk_host_90 = 1'b1; #5; clk_host_90 = 1'b0; #5; end end

  logic rst_host_n;

  reset_sync u_host_reset (.clk(clk_host), .rst_in_n(rst_n), .rst_out_n(rst_host_n));

  bit          host_attached = 1'b0;
  logic        hp_tx_clk;
  logic [31:0] hp_tx_data;
  logic        hp_tx_ctl;
  logic        hp_tx_pause = 1'b0;
  logic        host_ready;
  logic        port_evt_ready;
  logic        port_evt_passed;
  logic [3:0]  port_evt_passed_kind;
  logic [7:0]  port_evt_passed_seq;

  assign evt_ready       = host_attached ? port_evt_ready : model_ready;
  assign evt_passed      = host_attached ? port_evt_passed : model_passed;
  assign evt_passed_kind = host_attached ? port_evt_passed_kind : model_passed_kind;
  assign evt_passed_seq  = host_attached ? port_evt_passed_seq : model_passed_seq;

  host_port u_host (
    .clk_host         (clk_host),
    .clk_host_90      (clk_host_90),
    .rst_host_n       (rst_host_n),
    .clk_core         (clk),
    .rst_core_n       (rst_n),
    .hp_rx_data       ('0),
    .hp_rx_ctl        (1'b0),
    .hp_tx_clk        (hp_tx_clk),
    .hp_tx_data       (hp_tx_data),
    .hp_tx_ctl        (hp_tx_ctl),
    .hp_rx_pause      (),
    .hp_tx_pause      (hp_tx_pause),
    .host_ready       (host_ready),
    .rd_active        (1'b0),
    .rd_req_valid     ('0),
    .rd_req_ready     (),
    .rd_req_addr      ('0),
    .rd_req_beats     ('0),
    .rd_data_valid    (),
    .rd_data_ready    ('0),
    .rd_data          (),
    .rd_data_poison   (),
    .rd_void          ('0),
    .wr_req_valid     ('0),
    .wr_req_ready     (),
    .wr_req_addr      ('0),
    .wr_req_beats     ('0),
    .wr_req_last_bytes('0),
    .wr_coll_seq      ('0),
    .wr_data_valid    ('0),
    .wr_data_ready    (),
    .wr_data          ('0),
    .reg_valid        (),
    .reg_write        (),
    .reg_addr         (),
    .reg_wdata        (),
    .reg_rvalid       (1'b0),
    .reg_rdata        ('0),
    .evt_valid        (host_attached && evt_valid),
    .evt_ready        (port_evt_ready),
    .evt_ordered      (evt_ordered),
    .evt_send         (evt_send),
    .evt_data         (evt_data),
    .evt_passed       (port_evt_passed),
    .evt_passed_kind  (port_evt_passed_kind),
    .evt_passed_seq   (port_evt_passed_seq),
    .counters_clear   (1'b0),
    .host_errors      (),
    .host_error       ()
  );

  // Accelerator: type-7 packets as they leave the pins

  typedef struct packed {
    logic [63:0] header;
    logic [63:0] word0;
    logic [63:0] word1;
  } event_t;

  event_t      events [$];
  event_t      arriving;
  logic [31:0] low_half;
  logic        low_valid;
  int          words_left = 0;
  int          word_index = 0;

  always @(posedge hp_tx_clk) begin
    low_half  = hp_tx_data;
    low_valid = hp_tx_ctl;
  end

  always @(negedge hp_tx_clk)
    if (!rst_host_n) words_left = 0;
    else if (low_valid) begin
      logic [63:0] word;
      word = {hp_tx_data, low_half};
      if (hp_tx_ctl) begin
        arriving   = '{header: word, word0: '0, word1: '0};
        word_index = 0;
        case (word[63:60])
          4'd3:    words_left = 1;
          4'd6:    words_left = int'(word[51:42]);
          4'd7:    words_left = 2;
          default: words_left = 0;
        endcase
        check(word[63:60] inside {4'd3, 4'd4, 4'd6, 4'd7},
              $sformatf("packet of type %0d from the host port", word[63:60]));
      end else if (words_left > 0) begin
        if (word_index == 0) arriving.word0 = word;
        else                 arriving.word1 = word;
        word_index++;
        words_left--;
        if (words_left == 0 && arriving.header[63:60] == 4'd7) events.push_back(arriving);
      end
    end

  // Neighbours: every link takes frames with random stalls, or none with
  // tx_steady, and delivers the frames queued for it. A frame is offered no
  // earlier than ready_at, the cycle its last word has come off the wire.

  typedef struct packed {
    frame_hdr_t       hdr;
    logic [3:0][63:0] data;
    logic [2:0]       beats;
    longint           ready_at;
  } frame_t;

  bit     tx_steady = 1'b0;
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
      ctrl_tx_ready[d] <= link_up[d] && (tx_steady || $urandom_range(4) != 0);

      if (rx_busy[d] && ctrl_rx_valid[d] && ctrl_rx_ready[d]) begin
        rx_beat[d]++;
        if (rx_beat[d] == int'(sending[d].beats)) rx_busy[d] = 1'b0;
      end
      if (!link_up[d]) rx_busy[d] = 1'b0;
      if (!rx_busy[d] && to_send[d].size() != 0 && link_up[d]
          && to_send[d][0].ready_at <= cycle) begin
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

  // Count of posts, as the unit should keep it: the count of the last post and
  // of the latest post of each coll_seq, or -1. Every post that gets a record
  // counts, a rejected one too.

  localparam int COUNT_MASK = 32'hFFFFF;

  int model_count = 0;
  bit model_posted = 1'b0;
  int latest_use [256];

  initial foreach (latest_use[i]) latest_use[i] = -1;

  function automatic void model_reset();
    model_count  = 0;
    model_posted = 1'b0;
    foreach (latest_use[i]) latest_use[i] = -1;
  endfunction

  function automatic void note_post(input int seq);
    int step;
    if (!model_posted) model_count = seq & 255;
    else begin
      step = (seq - model_count) & 255;
      if (step == 0) step = 256;
      model_count = (model_count + step) & COUNT_MASK;
    end
    model_posted = 1'b1;
    latest_use[seq & 255] = model_count;
  endfunction

  // The use of seq from 128 behind to 127 ahead of the last post
  function automatic int window_use(input int seq);
    int base = (model_count - 128) & COUNT_MASK;
    if (!model_posted) return seq & 255;
    return (base + ((seq - base) & 255)) & COUNT_MASK;
  endfunction

  // The latest posted use of seq, else its use in the window
  function automatic int use_of(input int seq);
    return latest_use[seq & 255] >= 0 ? latest_use[seq & 255] : window_use(seq);
  endfunction

  function automatic bit same_count(input int a, input int b);
    return ((a ^ b) & COUNT_MASK) == 0;
  endfunction

  function automatic bit same_number(input coll_num_t a, input int b);
    return a == coll_num_t'(b);
  endfunction

  function automatic int event_count(input frame_hdr_t hdr);
    return int'({hdr.aux[15:9], hdr.seq_high, hdr.coll_seq});
  endfunction

  // Abort event for the use with 20-bit count `count`
  function automatic frame_t abort_event(input int part, input int count, input status_e status,
                                         input int origin);
    logic [19:0] value = 20'(count);
    frame_t      frame = control_frame(MSG_ABORT);
    frame.hdr.coll_seq = value[7:0];
    frame.hdr.seq_high = value[12:8];
    frame.hdr.frame    = {status, 3'(part)};
    frame.hdr.aux      = {value[19:13], 5'd0, 4'(origin)};
    return frame;
  endfunction

  function automatic frame_t abort_frame(input int part, input int seq, input status_e status,
                                         input int origin);
    return abort_event(part, use_of(seq), status, origin);
  endfunction

  function automatic frame_t edge_frame(input int index, input bit up, input int version);
    frame_t frame = control_frame(MSG_EDGE);
    frame.hdr.frame = 6'(index);
    frame.hdr.phase = up;
    frame.hdr.aux   = 16'(version);
    return frame;
  endfunction

  // Count state in a table part header
  typedef struct packed {
    logic        synced;
    logic        posted;
    logic        request;
    logic [5:0]  age;
    logic [19:0] value;
  } count_state_t;

  function automatic void put_count(inout frame_t frame, input count_state_t state);
    frame.hdr.coll_seq = state.value[7:0];
    frame.hdr.seq_high = state.value[12:8];
    frame.hdr.aux      = {state.value[19:13], state.synced, state.posted, state.request, state.age};
  endfunction

  function automatic count_state_t header_count(input frame_hdr_t hdr);
    return '{synced: hdr.aux[8], posted: hdr.aux[7], request: hdr.aux[6], age: hdr.aux[5:0],
             value: {hdr.aux[15:9], hdr.seq_high, hdr.coll_seq}};
  endfunction

  // A table part with every edge at the same state and version, from a
  // neighbour that has not posted
  function automatic frame_t table_frame(input int part, input bit up, input int version);
    frame_t frame = control_frame(MSG_TABLE);
    frame.hdr.len   = 9'd32;
    frame.hdr.frame = 6'(part);
    frame.beats     = 3'd4;
    for (int b = 0; b < 4; b++)
      frame.data[b] = {2{15'd0, up, 16'(version)}};
    return frame;
  endfunction

  function automatic frame_t counted_table_frame(input int part, input bit up, input int version,
                                                 input count_state_t state);
    frame_t frame = table_frame(part, up, version);
    put_count(frame, state);
    return frame;
  endfunction

  // Abort events sent on link d for a use, with a status or any (-1)
  function automatic int count_events(input int d, input int part, input int count,
                                      input int status);
    int n = 0;
    foreach (sent[d][i])
      if (sent[d][i].hdr.step == MSG_ABORT && sent[d][i].hdr.frame[2:0] == 3'(part)
          && same_count(event_count(sent[d][i].hdr), count)
          && (status < 0 || sent[d][i].hdr.frame[5:3] == 3'(status))
          && sent[d][i].hdr.vc == VC_CTRL && sent[d][i].hdr.kind == KIND_EVENT)
        n++;
    return n;
  endfunction

  function automatic int count_aborts(input int d, input int part, input int seq,
                                      input status_e status);
    return count_events(d, part, use_of(seq), int'(status));
  endfunction

  function automatic int count_seq_aborts(input int d, input int part, input int seq);
    return count_events(d, part, use_of(seq), -1);
  endfunction

  // Every abort event and table part as it leaves the unit. A part marked as
  // an answer must follow a request on its link. A request allows a few more
  // than four, because one that arrives while the table goes out reloads it.
  int     abort_headers_wrong = 0;
  int     answers_unasked = 0;
  int     answer_allowance [LINKS];
  longint answer_taken [LINKS];

  initial
    for (int d = 0; d < LINKS; d++) begin
      answer_allowance[d] = 0;
      answer_taken[d]     = -1;
    end

  always @(posedge clk)
    for (int d = 0; d < LINKS; d++) begin
      if (ctrl_tx_valid[d] && ctrl_tx_ready[d] && ctrl_tx_last[d] && ctrl_tx_hdr[d].vc == VC_CTRL
          && ctrl_tx_hdr[d].kind == KIND_EVENT) begin
        if (ctrl_tx_hdr[d].step == MSG_ABORT && ctrl_tx_hdr[d].aux[8:4] != '0) abort_headers_wrong++;
        if (ctrl_tx_hdr[d].step == MSG_TABLE && ctrl_tx_hdr[d].phase) begin
          if (answer_allowance[d] == 0) answers_unasked++;
          else answer_allowance[d]--;
        end
      end
      if (ctrl_rx_valid[d] && ctrl_rx_ready[d] && ctrl_rx_last[d] && ctrl_rx_hdr[d].vc == VC_CTRL
          && ctrl_rx_hdr[d].step == MSG_TABLE) begin
        if (ctrl_rx_hdr[d].aux[6]) answer_allowance[d] = 8;
        if (ctrl_rx_hdr[d].phase && answer_taken[d] < 0) answer_taken[d] = cycle;
      end
      if (!rst_n) answer_allowance[d] = 0;
    end

  // Neighbours. Each holds the count state that its table parts carry and,
  // unless the test answers by hand, answers a request with its whole table
  // marked as an answer. A burst of request parts gets one answer.
  count_state_t neighbour_count [LINKS];
  bit           auto_answer [LINKS];
  int           answer_version = 5;
  int           requests_seen [LINKS];
  longint       answered_until [LINKS];

  function automatic void neighbours_reset();
    for (int d = 0; d < LINKS; d++) begin
      neighbour_count[d] = '0;
      auto_answer[d]     = 1'b1;
      requests_seen[d]   = 0;
      answered_until[d]  = 0;
    end
  endfunction

  initial neighbours_reset();

  function automatic frame_t answer_part(input int d, input int part);
    frame_t frame = counted_table_frame(part, 1'b1, answer_version, neighbour_count[d]);
    frame.hdr.phase = 1'b1;
    return frame;
  endfunction

  // The first part of the answer is taken at answer_taken
  function automatic void answer(input int d);
    answer_taken[d] = -1;
    for (int q = 0; q < 4; q++) to_send[d].push_back(answer_part(d, q));
  endfunction

  always @(posedge clk)
    for (int d = 0; d < LINKS; d++)
      if (ctrl_tx_valid[d] && ctrl_tx_ready[d] && ctrl_tx_last[d] && ctrl_tx_hdr[d].vc == VC_CTRL
          && ctrl_tx_hdr[d].kind == KIND_EVENT && ctrl_tx_hdr[d].step == MSG_TABLE
          && ctrl_tx_hdr[d].aux[6]) begin
        requests_seen[d]++;
        if (auto_answer[d] && cycle >= answered_until[d]) begin
          answer(d);
          answered_until[d] = cycle + 200;
        end
      end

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
    note_post(int'(value[23:16]));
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

  // Jobs and aborts given to a part for a use, named by its count
  function automatic int dispatch_number(input int part, input int count);
    int n = 0;
    foreach (dispatches[i])
      if (dispatches[i].part == 3'(part) && same_number(dispatches[i].job.coll_seq, count)) n++;
    return n;
  endfunction

  function automatic int abort_number(input int part, input int count, input int status);
    int n = 0;
    foreach (aborts[i])
      if (aborts[i].part == 3'(part) && same_number(aborts[i].coll_seq, count)
          && (status < 0 || aborts[i].status == status_e'(status)))
        n++;
    return n;
  endfunction

  function automatic int dispatch_count(input int part, input int seq);
    return dispatch_number(part, use_of(seq));
  endfunction

  function automatic int abort_count(input int part, input int seq, input status_e status);
    return abort_number(part, use_of(seq), int'(status));
  endfunction

  task automatic wait_dispatch_number(input int part, input int count);
    int waited = 0;
    while (dispatch_number(part, count) == 0 && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    check(dispatch_number(part, count) == 1,
          $sformatf("part %0d of the use with count %0d started once", part, count));
  endtask

  task automatic wait_dispatch(input int part, input int seq);
    wait_dispatch_number(part, use_of(seq));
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
  // until NODE shows rd_up. The parts are not answers, so they give the unit
  // no count. Its first post asks for one.
  task automatic bring_up(input int version);
    logic [63:0] value = '0;
    longint      started;
    answer_version = version;
    link_up = '1;
    wait_cycles(20);
    for (int q = 0; q < 4; q++)
      to_send[0].push_back(counted_table_frame(q, 1'b1, version, neighbour_count[0]));
    started = cycle;
    while (!value[20] && cycle < started + TIMEOUT) read_reg(REG_NODE, value);
    wait_cycles(600);
    check(value[20], "edge table came up");
  endtask

  // Core reset with every link down
  task automatic reset_unit();
    link_up = '0;
    head_first_valid = '0;
    head_first_seq = '0;
    for (int p = 0; p < PARTS; p++) begin
      head_kept[p] = 1'b0;
      head_drop[p] = 0;
    end
    hold_records = 1'b0;
    hold_markers = 1'b0;
    hold_starts = 1'b0;
    for (int d = 0; d < LINKS; d++) to_send[d].delete();
    neighbours_reset();
    rst_n = 1'b0;
    model_reset();
    wait_cycles(5);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(300);
    for (int p = 0; p < PARTS; p++) begin
      run_cycles[p] = 40;
      end_status[p] = ST_OK;
      finish_now[p] = 1'b0;
    end
  endtask

  task automatic fresh_unit(input int version);
    reset_unit();
    bring_up(version);
    clear_logs();
  endtask

  // Sets the abort marks of `part` for the uses with the given counts, each
  // confirmed by its flood
  task automatic set_marks_counts(input int part, input int counts [$]);
    clear_logs();
    foreach (counts[i]) to_send[1].push_back(abort_event(part, counts[i], ST_LINK_DOWN, 9));
    wait_cycles(60 * counts.size() + 100);
    foreach (counts[i])
      check(count_events(0, part, counts[i], -1) == 1,
            $sformatf("mark of part %0d at count %0d (coll_seq %0d) set and flooded once", part,
                      counts[i], counts[i] & 255));
  endtask

  // The marks of the uses in the window of the last post
  task automatic set_marks(input int part, input int values [$]);
    int counts [$];
    foreach (values[i]) counts.push_back(window_use(values[i]));
    set_marks_counts(part, counts);
  endtask

  // Probes the marks of `part`: a repeated abort is flooded only if its mark was clear
  task automatic probe_marks_counts(input int part, input int counts [$], input bit cleared [$],
                                    input string what);
    clear_logs();
    foreach (counts[i]) to_send[1].push_back(abort_event(part, counts[i], ST_LINK_DOWN, 9));
    wait_cycles(60 * counts.size() + 100);
    foreach (counts[i]) begin
      int n = count_events(0, part, counts[i], -1);
      check(n == (cleared[i] ? 1 : 0),
            $sformatf("%s: mark of part %0d at count %0d (coll_seq %0d) %s, probe flooded %0d times",
                      what, part, counts[i], counts[i] & 255,
                      cleared[i] ? "should be clear" : "should be kept", n));
    end
  endtask

  // Probes the uses in the window of the last post
  task automatic probe_marks(input int part, input int values [$], input bit cleared [$],
                             input string what);
    int counts [$];
    foreach (values[i]) counts.push_back(window_use(values[i]));
    probe_marks_counts(part, counts, cleared, what);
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

  // Abort marks cleared at posts

  // Back-to-back DESC_POST writes of the descriptor in place, each with its
  // response time in cycles
  task automatic timed_posts(input int seqs [$], output int latencies [$]);
    latencies.delete();
    foreach (seqs[i]) begin
      longint issued;
      logic [63:0] rdata;
      bit          error;
      issued = cycle;
      access(1'b1, REG_DESC_POST, post_value(0, 0, 4'b0001, 1, 0, seqs[i]), rdata, error);
      check(!error, $sformatf("post of %0d flagged as no register", seqs[i]));
      note_post(seqs[i]);
      latencies.push_back(int'(cycle - issued));
    end
  endtask

  // Numbers swept since watch_sweep: those whose window use entered
  // [p + 128, c + 127], with p and c the counts of the posts before and after
  int sweep_from;

  function automatic void watch_sweep();
    clears.delete();
    sweep_from = model_count;
  endfunction

  task automatic expect_swept(input string what);
    int expected [$];
    int seen [$];
    int wrong = 0;
    wait_cycles(300);
    for (int n = sweep_from + 128; n <= model_count + 127; n++) expected.push_back(n & 8191);
    foreach (clears[i]) seen.push_back(int'(clears[i]));
    expected.sort();
    seen.sort();
    if (seen.size() == expected.size())
      foreach (seen[i]) if (seen[i] != expected[i]) wrong++;
    check(seen.size() == expected.size() && wrong == 0,
          $sformatf("%s: %0d numbers swept to the engines (%0d differ), expected %0d to %0d modulo 8192 once each",
                    what, seen.size(), wrong, (sweep_from + 128) & 8191, (model_count + 127) & 8191));
  endtask

  task automatic test_marks();
    record_t record;
    bit      found;
    int      latencies [$];
    begin_test("abort marks kept per use, numbers swept at posts");
    fresh_unit(5);

    // marks of 136 and 137 ahead of the first post and of 138 and 139 behind it
    post_rings(10, 4'b0001, 0);
    expect_record(10, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 10, 0, 15, 15, 15, 15, 0, 1),
                  1'b0, "empty post of 10");
    set_marks(4, '{136, 137, 138, 139});

    // 11 after 10 sweeps 138 alone. 138 then names the use ahead, which the
    // mark of the use behind does not cover.
    watch_sweep();
    post_rings(11, 4'b0001, 0);
    expect_record(11, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 11, 0, 15, 15, 15, 15, 0, 1),
                  1'b0, "empty post of 11");
    expect_swept("post of 11 after 10");
    probe_marks(4, '{136, 137, 138, 139}, '{0, 0, 1, 0}, "post of 11 after 10");

    // posts 41 (aborted on ring 0), 43, 141, 0 and 41 again
    set_marks(0, '{41});
    set_marks(2, '{43});
    clear_logs();
    run_cycles[1] = 300;
    watch_sweep();
    post_rings(41, 4'b0011, 8192);
    expect_record(41, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 41, 7, 0, 15, 15, 15, 7, 1),
                  1'b1, "late post of 41, ring 0 aborted earlier");
    check(dispatch_count(0, 41) == 0 && dispatch_count(1, 41) == 1, "41 runs ring 1 only");
    expect_swept("post of 41 after 11");
    for (int d = 0; d < LINKS; d++)
      check(count_seq_aborts(d, 0, 41) == 0, $sformatf("status 7 floods nothing on link %0d", d));
    run_cycles[1] = 40;

    // a single part aborted earlier completes at once, without a job
    clear_logs();
    run_cycles[2] = 0;
    watch_sweep();
    post_rings(43, 4'b0100, 8192);
    wait_record(43, RECORD_COMPLETION, 1, 400, record, found);
    if (found) begin
      check(record.word0 == record_word(RECORD_COMPLETION, 43, 15, 15, 7, 15, 15, 7, 1),
            $sformatf("late post of 43 0x%016x", record.word0));
      check(!record.ordered, "all parts aborted: the completion bypasses the results");
    end
    check(dispatch_count(2, 43) == 0, "no job for a part aborted earlier");
    check(count_records(43, RECORD_PART_ABORT) == 0, "a single part gives no part-abort record");
    expect_swept("post of 43 after 41");
    run_cycles[2] = 40;

    watch_sweep();
    post_rings(141, 4'b0001, 0);
    expect_record(141, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 141, 0, 15, 15, 15, 15, 0, 1),
                  1'b0, "empty post of 141");
    expect_swept("post of 141 after 43");
    watch_sweep();
    post_rings(0, 4'b0001, 0);
    expect_record(0, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 0, 0, 15, 15, 15, 15, 0, 1),
                  1'b0, "empty post of 0");
    expect_swept("post of 0 after 141");

    // The second 41 has the count 297, so the mark of the first does not end
    // it, and a late abort of the first is older than the use it finds
    clear_logs();
    run_cycles[0] = 0;
    watch_sweep();
    post_rings(41, 4'b0001, 8192);
    check(model_count == 297, $sformatf("testbench count %0d after 41, 141, 0 and 41", model_count));
    wait_dispatch_number(0, 297);
    to_send[1].push_back(abort_event(0, 41, ST_LINK_DOWN, 9));
    wait_cycles(300);
    check(busy[0] && abort_number(0, 41, -1) == 0 && abort_number(0, 297, -1) == 0,
          "an abort of the first 41 leaves the second running");
    check(floods_of(41) == 0, $sformatf("an abort of the first 41 flooded %0d times, expected none",
                                        floods_of(41)));
    run_cycles[0] = 40;
    finish_now[0] = 1'b1;
    expect_record(41, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 41, 0, 15, 15, 15, 15, 0, 1),
                  1'b1, "41 again after 43, 141 and 0 runs normally");
    check(dispatch_count(0, 41) == 1, "41 again is dispatched to ring 0");
    expect_swept("post of 41 after 0");

    // 97 after 41 sweeps 169 to 224, whose marks belong to the uses behind
    set_marks(3, '{168, 169, 170, 200, 224, 225});
    watch_sweep();
    post_rings(97, 4'b0001, 0);
    expect_record(97, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 97, 0, 15, 15, 15, 15, 0, 1),
                  1'b0, "empty post of 97");
    expect_swept("post of 97 after 41");
    probe_marks(3, '{168, 169, 170, 200, 224, 225}, '{0, 1, 1, 1, 1, 0}, "post of 97 after 41");

    // 200 after 97 sweeps 225 to 71 across the wrap
    set_marks(1, '{224, 225, 255, 0, 71, 72});
    watch_sweep();
    post_rings(200, 4'b0001, 0);
    expect_record(200, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 200, 0, 15, 15, 15, 15, 0, 1),
                  1'b0, "empty post of 200");
    expect_swept("post of 200 after 97");
    probe_marks(1, '{224, 225, 255, 0, 71, 72}, '{0, 1, 1, 1, 1, 0}, "post of 200 after 97");

    // 150 after 200 advances the count by 206 and sweeps 72 to 21. The probes
    // set the marks of the new uses, and 201 then sweeps 22 to 72.
    set_marks(2, '{21, 22, 50, 71, 72, 73});
    watch_sweep();
    post_rings(150, 4'b0001, 0);
    expect_record(150, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 150, 0, 15, 15, 15, 15, 0, 1),
                  1'b0, "empty post of 150");
    expect_swept("post of 150 after 200");
    probe_marks(2, '{21, 22, 50, 71, 72, 73}, '{1, 0, 0, 0, 1, 1}, "post of 150 after 200");
    watch_sweep();
    post_rings(201, 4'b0001, 0);
    expect_record(201, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 201, 0, 15, 15, 15, 15, 0, 1),
                  1'b0, "empty post of 201");
    expect_swept("post of 201 after 150");
    probe_marks(2, '{21, 22, 50, 71, 72, 73}, '{0, 1, 1, 1, 1, 0}, "post of 201 after 150");

    // A start changes no mark. 230 is queued behind 202.
    clear_logs();
    run_cycles[0] = 0;
    post_rings(202, 4'b0001, 8192);
    wait_dispatch(0, 202);
    run_cycles[0] = 40;
    post_rings(230, 4'b0001, 8192);
    wait_cycles(300);
    set_marks(3, '{74, 90, 101, 102});
    check(dispatch_count(0, 230) == 0, "230 still queued behind 202");
    finish_now[0] = 1'b1;
    expect_record(202, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 202, 0, 15, 15, 15, 15, 0, 1),
                  1'b1, "completion of 202");
    expect_record(230, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 230, 0, 15, 15, 15, 15, 0, 1),
                  1'b1, "completion of 230");
    probe_marks(3, '{74, 90, 101, 102}, '{0, 0, 0, 0}, "start of 230 after 202");

    // Posts of 101, 201 and 211 back to back sweep 102 to 82. The second and
    // third wait while the numbers of the one before are swept.
    set_marks(4, '{82, 83, 101, 102, 200, 2});
    write_reg(REG_DESC_SRC, 64'd0);
    write_reg(REG_DESC_DST, 64'(1 << 24));
    write_reg(REG_DESC_LEN, 64'd0);
    watch_sweep();
    timed_posts('{101, 201, 211}, latencies);
    $display("  post responses after %0d, %0d and %0d cycles", latencies[0], latencies[1],
             latencies[2]);
    check(latencies[1] >= latencies[0] + 64 && latencies[1] <= latencies[0] + 131,
          $sformatf("post of 201 behind the sweep of 127 answered after %0d cycles, the first after %0d",
                    latencies[1], latencies[0]));
    check(latencies[2] >= latencies[0] + 40 && latencies[2] <= latencies[0] + 131,
          $sformatf("post of 211 behind the sweep of 100 answered after %0d cycles, the first after %0d",
                    latencies[2], latencies[0]));
    foreach (latencies[i]) begin
      int seq = i == 0 ? 101 : i == 1 ? 201 : 211;
      expect_record(seq, RECORD_COMPLETION,
                    record_word(RECORD_COMPLETION, seq, 0, 15, 15, 15, 15, 0, 1), 1'b0,
                    $sformatf("empty post of %0d", seq));
    end
    expect_swept("posts of 101, 201 and 211 after 230");
    probe_marks(4, '{82, 83, 101, 102, 200, 2}, '{1, 0, 0, 1, 1, 1}, "posts of 101, 201 and 211");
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
      check(aborts[i].coll_seq[7:0] != 8'd68 && aborts[i].coll_seq[7:0] != 8'd69,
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

  // A first frame of the use with count `count` at the head of an idle part
  task automatic raise_first_number(input int part, input int count, input bit kept);
    @(posedge clk);
    head_kept[part] = kept;
    head_drop[part] = 0;
    head_first_seq[part]   <= coll_num_t'(count);
    head_first_valid[part] <= 1'b1;
  endtask

  task automatic raise_first(input int part, input int seq, input bit kept);
    raise_first_number(part, use_of(seq), kept);
  endtask

  task automatic drop_first(input int part);
    @(posedge clk);
    head_first_valid[part] <= 1'b0;
    head_drop[part] = 0;
  endtask

  function automatic int part_aborts(input int part, input int seq);
    return abort_number(part, use_of(seq), -1);
  endfunction

  // Abort events with status 2 that name this node as their origin
  function automatic int count_raised_number(input int d, input int part, input int count);
    int n = 0;
    foreach (sent[d][i])
      if (sent[d][i].hdr.vc == VC_CTRL && sent[d][i].hdr.kind == KIND_EVENT
          && sent[d][i].hdr.step == MSG_ABORT && sent[d][i].hdr.frame[2:0] == 3'(part)
          && sent[d][i].hdr.frame[5:3] == ST_DIGEST && same_count(event_count(sent[d][i].hdr), count)
          && sent[d][i].hdr.aux[3:0] == node_id)
        n++;
    return n;
  endfunction

  function automatic int count_raised(input int d, input int part, input int seq);
    return count_raised_number(d, part, use_of(seq));
  endfunction

  function automatic int records_of(input int seq);
    return count_records(seq, RECORD_COMPLETION) + count_records(seq, RECORD_PART_ABORT)
           + count_records(seq, RECORD_LATE_ABORT);
  endfunction

  // One pulse with status 2 to the part and one event on every live link
  task automatic check_first_abort_number(input int part, input int count, input string what);
    check(abort_number(part, count, ST_DIGEST) == 1 && abort_number(part, count, -1) == 1,
          $sformatf("%s: part %0d of count %0d aborted %0d times with status 2, %0d times in all",
                    what, part, count, abort_number(part, count, ST_DIGEST),
                    abort_number(part, count, -1)));
    for (int d = 0; d < LINKS; d++)
      check(count_raised_number(d, part, count) == 1 && count_events(d, part, count, -1) == 1,
            $sformatf("%s: abort of part %0d of count %0d flooded on link %0d %0d times, %0d from here with status 2",
                      what, part, count, d, count_events(d, part, count, -1),
                      count_raised_number(d, part, count)));
  endtask

  task automatic check_first_abort(input int part, input int seq, input string what);
    check_first_abort_number(part, use_of(seq), what);
  endtask

  task automatic expect_first_abort_number(input int part, input int count, input string what);
    int waited = 0;
    while (abort_number(part, count, -1) == 0 && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(300);
    check_first_abort_number(part, count, what);
  endtask

  task automatic expect_first_abort(input int part, input int seq, input string what);
    expect_first_abort_number(part, use_of(seq), what);
  endtask

  // Abort events of any part sent for a use
  function automatic int floods_of(input int count);
    int n = 0;
    for (int d = 0; d < LINKS; d++)
      for (int part = 0; part < PARTS; part++) n += count_events(d, part, count, -1);
    return n;
  endfunction

  task automatic expect_no_first_abort_number(input int part, input int count, input int cycles,
                                              input string what);
    int flooded = 0;
    wait_cycles(cycles);
    for (int d = 0; d < LINKS; d++) flooded += count_events(d, part, count, -1);
    check(abort_number(part, count, -1) == 0 && flooded == 0,
          $sformatf("%s: part %0d of count %0d aborted %0d times and flooded %0d times, expected neither",
                    what, part, count, abort_number(part, count, -1), flooded));
  endtask

  task automatic expect_no_first_abort(input int part, input int seq, input int cycles,
                                       input string what);
    expect_no_first_abort_number(part, use_of(seq), cycles, what);
  endtask

  // The part is told to drop the frame (an abort of its number, any status),
  // and nothing is flooded or recorded
  task automatic expect_first_dropped(input int part, input int count, input string what);
    int waited = 0;
    int records_before = records.size();
    int told_before = abort_number(part, count, -1);
    int floods_before = floods_of(count);
    while (abort_number(part, count, -1) == told_before && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(300);
    check(abort_number(part, count, -1) - told_before == 1,
          $sformatf("%s: part %0d told %0d times to drop the first frame of count %0d, expected once",
                    what, part, abort_number(part, count, -1) - told_before, count));
    check(floods_of(count) == floods_before,
          $sformatf("%s: %0d abort events flooded for count %0d", what,
                    floods_of(count) - floods_before, count));
    check(!head_first_valid[part], $sformatf("%s: the frame left the head of part %0d", what, part));
    check(records.size() == records_before, $sformatf("%s: no record", what));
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

    // With 71 (count 327) last started and posted, 328 to 454 wait, and 199
    // (never run here) and 455 (128 ahead) are dropped without an event
    clear_logs();
    raise_first_number(1, 454, 1'b0);
    expect_no_first_abort_number(1, 454, 400, "127 ahead of the last start and post");
    drop_first(1);
    raise_first_number(4, 328, 1'b0);
    expect_no_first_abort_number(4, 328, 400, "1 ahead of the last start and post");
    drop_first(4);
    raise_first_number(2, 455, 1'b0);
    expect_first_dropped(2, 455, "128 ahead of the last start and post");
    drop_first(2);
    raise_first_number(2, 199, 1'b0);
    expect_first_dropped(2, 199, "128 behind the last start, a number not run here");
    drop_first(2);
    raise_first_number(3, 200, 1'b0);
    expect_first_abort_number(3, 200, "127 behind the last start");
    drop_first(3);
    raise_first_number(1, 327, 1'b0);
    expect_first_abort_number(1, 327, "the last start, on a part it does not have");
    drop_first(1);

    // with 72 (328) running and 172 (428) queued, 329 to 555 wait
    run_cycles[0] = 0;
    post_rings(72, 4'b0001, 8192);
    wait_dispatch(0, 72);
    post_rings(172, 4'b0001, 512);
    clear_logs();
    raise_first_number(2, 555, 1'b0);
    expect_no_first_abort_number(2, 555, 400, "127 beyond the last post, 29 behind the last start");
    drop_first(2);
    raise_first_number(4, 456, 1'b0);
    expect_no_first_abort_number(4, 456, 400, "128 ahead of the last start, 28 beyond the last post");
    drop_first(4);
    raise_first_number(3, 556, 1'b0);
    expect_first_dropped(3, 556, "128 beyond the last post");
    drop_first(3);
    raise_first_number(1, 328, 1'b0);
    expect_first_abort_number(1, 328, "the running collective, on a part it does not have");
    drop_first(1);

    // With 16 (528) queued as well, 200 numbers lie between the last start and
    // the last post. The running 72 still counts as started.
    post_rings(16, 4'b0001, 512);
    clear_logs();
    raise_first_number(2, 328, 1'b0);
    expect_first_abort_number(2, 328, "the running collective, 200 behind the last post");
    drop_first(2);
    raise_first_number(2, 584, 1'b0);
    expect_no_first_abort_number(2, 584, 400, "256 ahead of the last start, 56 ahead of the last post");
    raise_first_number(4, 562, 1'b0);
    expect_no_first_abort_number(4, 562, 400, "234 ahead of the last start, 34 ahead of the last post");

    // the frames are judged again at the starts of 172 and 16, and still wait
    run_cycles[0] = 40;
    finish_now[0] = 1'b1;
    expect_record(72, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 72, 0, 15, 15, 15, 15, 0, 1),
                  1'b1, "completion of 72");
    expect_record(172, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 172, 0, 15, 15, 15, 15, 0, 1),
                  1'b1, "completion of 172");
    expect_record(16, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 16, 0, 15, 15, 15, 15, 0, 1),
                  1'b1, "completion of 16");
    expect_no_first_abort_number(2, 584, 400, "584 after the start of 16, 56 ahead of it");
    expect_no_first_abort_number(4, 562, 0, "562 after the start of 16, 34 ahead of it");
    check(head_first_valid[2] && head_first_valid[4], "both frames still wait at the head");
    drop_first(2);
    drop_first(4);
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

  // Forwarding of edge updates and abort events

  // The specification's loss-and-abort budget gives a node the receive path
  // (0.150 us), the forwarding decision and the crossing into clk_tx (0.150)
  // from an update's last word in to the forwarded first word out. The receive
  // path ends where the link port offers the frame on ctrl_rx, and the crossing
  // starts once ctrl_tx offers its first beat, so control keeps only the
  // forwarding decision, 0.427 us or 32 cycles at 75 MHz, counted from the
  // frame reaching the head of VC 2. A beat seen at edge m was launched at edge
  // m - 1, so a forward seen within 33 edges has spent at most 32 cycles inside
  // control.
  localparam int FORWARD_LIMIT = 33;

  // A 32-byte table part is 23 words at 125 MHz and an update or abort 7 words
  localparam int TABLE_WIRE  = 14;
  localparam int UPDATE_WIRE = 5;

  frame_hdr_t watch_hdr;
  int         watch_link = -1;
  longint     watch_arrived;
  longint     watch_accepted;
  longint     watch_offered [LINKS];
  int         worst_accepted;
  int         worst_arrived;

  function automatic bit same_message(input frame_hdr_t a, input frame_hdr_t b);
    return a.vc == b.vc && a.kind == b.kind && a.step == b.step && a.coll_seq == b.coll_seq
           && a.seq_high == b.seq_high
           && a.phase == b.phase && a.frame == b.frame && a.aux == b.aux;
  endfunction

  always @(posedge clk)
    if (watch_link >= 0) begin
      if (ctrl_rx_valid[watch_link] && ctrl_rx_ready[watch_link] && ctrl_rx_last[watch_link]
          && same_message(ctrl_rx_hdr[watch_link], watch_hdr) && watch_accepted < 0)
        watch_accepted = cycle;
      for (int d = 0; d < LINKS; d++)
        if (ctrl_tx_valid[d] && same_message(ctrl_tx_hdr[d], watch_hdr) && watch_offered[d] < 0)
          watch_offered[d] = cycle;
    end

  // The table as the node should hold it
  bit known_up [EDGES];
  int known_version [EDGES];

  function automatic frame_t known_part(input int part);
    frame_t frame = control_frame(MSG_TABLE);
    frame.hdr.len   = 9'd32;
    frame.hdr.frame = 6'(part);
    frame.beats     = 3'd4;
    for (int b = 0; b < 4; b++) begin
      int e = 8 * part + 2 * b;
      frame.data[b] = {15'd0, known_up[e + 1], 16'(known_version[e + 1]),
                       15'd0, known_up[e], 16'(known_version[e])};
    end
    return frame;
  endfunction

  task automatic expect_known_table(input string what);
    logic [63:0] value;
    int          wrong = 0;
    for (int e = 0; e < EDGES; e++) begin
      read_reg(REG_EDGE_TABLE + 12'(8 * e), value);
      if (value[1:0] != (known_up[e] ? 2'd2 : 2'd1) || value[15:8] != 8'(known_version[e])) begin
        wrong++;
        check(1'b0, $sformatf("%s: EDGE_TABLE[%0d] reads state %0d version %0d, expected %0d and %0d",
                              what, e, value[1:0], value[15:8], known_up[e] ? 2 : 1,
                              known_version[e] & 255));
      end
    end
    check(wrong == 0, $sformatf("%s: every table entry applied", what));
  endtask

  // Four table parts on every link, starting within a frame of each other,
  // then `delay` cycles after the last part on one link an edge update or an
  // abort event on the same link
  task automatic forward_trial(input bit abort, input bit tables, input bit changed,
                               input int trial);
    frame_t message;
    int     link = $urandom_range(LINKS - 1);
    int     delay = $urandom_range(30);
    int     target = -1;
    longint start;
    longint last_part;
    bit     all_offered;
    int     limit;
    string  what;

    wait_cycles(1125);

    if (changed) begin
      int version = 0;
      foreach (known_version[e]) if (known_version[e] > version) version = known_version[e];
      for (int e = 0; e < EDGES; e++) begin
        known_up[e]      = 1'b1;
        known_version[e] = version + 1;
      end
    end

    start     = cycle + 2;
    last_part = start;
    if (tables)
      for (int d = 0; d < LINKS; d++) begin
        longint first = start + longint'($urandom_range(TABLE_WIRE - 1));
        for (int q = 0; q < 4; q++) begin
          frame_t frame = known_part(q);
          frame.ready_at = first + TABLE_WIRE * (q + 1);
          to_send[d].push_back(frame);
          if (d == link) last_part = frame.ready_at;
        end
      end

    if (abort) begin
      message = abort_frame(trial % PARTS, 100 + trial, ST_LINK_DOWN, 9);
      what = $sformatf("abort of part %0d of %0d", trial % PARTS, 100 + trial);
    end else begin
      // a remote edge that is up goes down
      while (target < 0 || edge_index(node_id, 2'(target / 8)) == 5'(target) || !known_up[target])
        target = $urandom_range(EDGES - 1);
      known_up[target] = 1'b0;
      known_version[target]++;
      message = edge_frame(target, 1'b0, known_version[target]);
      what = $sformatf("edge %0d down at %0d", target, known_version[target]);
    end
    what = $sformatf("%s on link %0d", what, link);
    if (!tables)      what = {what, ", no tables ahead"};
    else if (changed) what = $sformatf("%s, %0d cycles after changed tables", what, delay);
    else              what = $sformatf("%s, %0d cycles after unchanged tables", what, delay);
    message.ready_at = tables ? last_part + UPDATE_WIRE + delay : start;

    watch_hdr       = message.hdr;
    watch_arrived   = message.ready_at + 1;
    watch_accepted  = -1;
    for (int d = 0; d < LINKS; d++) watch_offered[d] = -1;
    watch_link      = link;
    to_send[link].push_back(message);

    all_offered = 1'b0;
    while (!all_offered && cycle < message.ready_at + 2000) begin
      @(posedge clk);
      all_offered = 1'b1;
      for (int d = 0; d < LINKS; d++) if (d != link && watch_offered[d] < 0) all_offered = 1'b0;
    end
    while (to_send[0].size() + to_send[1].size() + to_send[2].size() + to_send[3].size() != 0
           && cycle < start + 4000)
      @(posedge clk);
    wait_cycles(800);
    watch_link = -1;

    // An update that meets changed tables may also wait behind the updates the
    // merge floods on, 4 cycles for each of the other 31 edges at most. An
    // abort event goes ahead of every update.
    limit = FORWARD_LIMIT + (changed && !abort ? 4 * 31 : 0);

    check(watch_accepted >= 0, $sformatf("%s: taken from the link", what));
    for (int d = 0; d < LINKS; d++) begin
      if (d == link) begin
        check(watch_offered[d] < 0, $sformatf("%s: not sent back", what));
        continue;
      end
      check(watch_offered[d] >= 0, $sformatf("%s: forwarded on link %0d", what, d));
      if (watch_offered[d] < 0 || watch_accepted < 0) continue;
      check(watch_offered[d] - watch_accepted <= limit,
            $sformatf("%s: offered on link %0d %0d cycles after its last beat was taken, limit %0d",
                      what, d, watch_offered[d] - watch_accepted, limit));
      // Counted again from the first edge at which the port could offer the
      // frame, because a frame left in the port behind table parts that
      // control has not taken waits behind table entries just the same.
      check(watch_offered[d] - watch_arrived <= limit,
            $sformatf("%s: offered on link %0d %0d cycles after it reached the port, limit %0d",
                      what, d, watch_offered[d] - watch_arrived, limit));
      if (watch_offered[d] - watch_accepted > worst_accepted)
        worst_accepted = int'(watch_offered[d] - watch_accepted);
      if (watch_offered[d] - watch_arrived > worst_arrived)
        worst_arrived = int'(watch_offered[d] - watch_arrived);
    end
    expect_known_table(what);
  endtask

  task automatic start_forwarding();
    fresh_unit(5);
    tx_steady       = 1'b1;
    worst_accepted  = 0;
    worst_arrived   = 0;
    for (int e = 0; e < EDGES; e++) begin
      known_up[e]      = 1'b1;
      known_version[e] = 5;
    end
    expect_known_table("after bring-up");
  endtask

  task automatic end_forwarding();
    tx_steady = 1'b0;
    $display("  worst forward %0d cycles after the last beat was taken, %0d after arrival at the port",
             worst_accepted, worst_arrived);
  endtask

  task automatic test_forward_idle();
    begin_test("edge update and abort event forwarded with no tables ahead");
    start_forwarding();
    for (int trial = 0; trial < 4; trial++) forward_trial(trial % 2 == 1, 1'b0, 1'b0, trial);
    end_forwarding();
    end_test();
  endtask

  task automatic test_forward_behind_tables();
    begin_test("edge update and abort event behind four neighbours' tables");
    start_forwarding();
    for (int trial = 0; trial < 16; trial++)
      forward_trial(trial % 2 == 1, 1'b1, trial % 4 >= 2, 4 + trial);
    end_forwarding();
    end_test();
  endtask

  // Part-abort record after its handover in polled mode

  function automatic int handed_count(input int seq, input logic [3:0] kind);
    int n = 0;
    foreach (handed[i])
      if (!handed[i].send && handed[i].word0[3:0] == kind && handed[i].word0[31:24] == 8'(seq)) n++;
    return n;
  endfunction

  function automatic int passed_count(input int seq, input logic [3:0] kind);
    int n = 0;
    foreach (passed_log[i]) if (passed_log[i].kind == kind && passed_log[i].seq == 8'(seq)) n++;
    return n;
  endfunction

  // Summary of a record word: the first status other than 0, 14 and 15
  function automatic logic [63:0] summarized(input logic [63:0] word);
    logic [63:0] result = word;
    result[35:32] = '0;
    for (int ring = 3; ring >= 0; ring--) begin
      logic [3:0] status = word[(5 - ring) * 4 +: 4];
      if (status != 4'd0 && status < 4'd14) result[35:32] = status;
    end
    return result;
  endfunction

  // Ring a ends by a lost link and 150 to 600 cycles later ring b by a watchdog,
  // both from abort events of other nodes, while rings c and d run on. The host
  // does not read COMPLETION until the collective has completed, except when
  // read_first asks for the first record before the second abort. With held,
  // the host DMA leaves the first record offered and untaken until then.
  task automatic part_abort_pair(input int seq, input bit held, input bit read_first);
    logic [63:0] value, time_word;
    logic [63:0] popped [$];
    logic [63:0] popped_time [$];
    logic [63:0] expected, completion, second;
    int          a = $urandom_range(3);
    int          b = (a + 1 + $urandom_range(2)) % 4;
    int          gap = $urandom_range(150, 600);
    int          n = 0;
    int          waited;
    longint      first_abort;
    string       what;

    what = $sformatf("%0d, ring %0d then ring %0d %0d cycles later", seq, a, b, gap);
    if (held)       what = {what, ", first record held at the host DMA"};
    if (read_first) what = {what, ", first record read in between"};
    for (int r = 0; r < 4; r++) run_cycles[r] = 0;
    post_rings(seq, 4'b1111, 32768);
    for (int r = 0; r < 4; r++) wait_dispatch(r, seq);
    handed.delete();
    passed_log.delete();
    hold_records = held;

    to_send[$urandom_range(LINKS - 1)].push_back(abort_frame(a, seq, ST_LINK_DOWN, 6));
    first_abort = cycle;
    expected = with_status(record_word(RECORD_PART_ABORT, seq, 14, 14, 14, 14, 15, 1, 1), a, 1);

    // the first record must have left control's merge places before the second abort
    waited = 0;
    if (held) begin
      while (!(evt_valid && !evt_send && evt_data[63:0] == expected) && waited < 600) begin
        @(posedge clk);
        waited++;
      end
      check(evt_valid && !evt_send && evt_data[63:0] == expected,
            $sformatf("%s: first record offered to the host DMA", what));
    end else begin
      while ((handed_count(seq, RECORD_PART_ABORT) == 0 || passed_count(seq, RECORD_PART_ABORT) == 0)
             && waited < 600) begin
        @(posedge clk);
        waited++;
      end
      check(handed_count(seq, RECORD_PART_ABORT) == 1 && passed_count(seq, RECORD_PART_ABORT) == 1,
            $sformatf("%s: first record handed over and passed, %0d handed, %0d passed", what,
                      handed_count(seq, RECORD_PART_ABORT), passed_count(seq, RECORD_PART_ABORT)));
      foreach (handed[i])
        if (handed[i].word0[3:0] == RECORD_PART_ABORT && handed[i].word0[31:24] == 8'(seq))
          check(handed[i].word0 == expected,
                $sformatf("%s: first record handed over as 0x%016x, expected 0x%016x", what,
                          handed[i].word0, expected));
    end
    if (read_first) begin
      pop_record(200, value, time_word);
      check(value == expected, $sformatf("%s: first record read as 0x%016x, expected 0x%016x",
                                         what, value, expected));
      check(time_word != '0, $sformatf("%s: word 1 of the first record", what));
    end

    while (cycle < first_abort + gap) @(posedge clk);
    to_send[$urandom_range(LINKS - 1)].push_back(abort_frame(b, seq, ST_WATCHDOG, 7));
    wait_cycles(200);
    hold_records = 1'b0;

    // rings c and d end, then the host reads everything
    for (int r = 0; r < 4; r++) if (r != a && r != b) finish_now[r] = 1'b1;
    waited = 0;
    while (passed_count(seq, RECORD_COMPLETION) == 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(100);
    for (int i = 0; i < 10; i++) begin
      read_reg(REG_COMPLETION, value);
      if (value == '0) break;
      read_reg(REG_COMPLETION_TIME, time_word);
      popped.push_back(value);
      popped_time.push_back(time_word);
    end

    completion = summarized(with_status(with_status(
        record_word(RECORD_COMPLETION, seq, 0, 0, 0, 0, 15, 0, 1), a, 1), b, 5));
    foreach (popped[i])
      if (popped[i][3:0] == RECORD_PART_ABORT && popped[i][31:24] == 8'(seq)) n++;
    if (read_first) begin
      // the second record reports ring b, and may repeat ring a
      second = summarized(with_status(
          record_word(RECORD_PART_ABORT, seq, 14, 14, 14, 14, 15, 0, 1), b, 5));
      check(n == 1, $sformatf("%s: %0d part-abort records after the first was read, expected one",
                              what, n));
      foreach (popped[i])
        if (popped[i][3:0] == RECORD_PART_ABORT && popped[i][31:24] == 8'(seq))
          check(popped[i] == second || popped[i] == summarized(with_status(second, a, 1)),
                $sformatf("%s: second part-abort record 0x%016x, expected 0x%016x or ring %0d as 1",
                          what, popped[i], second, a));
    end else begin
      expected = summarized(with_status(expected, b, 5));
      check(n == 1, $sformatf("%s: %0d part-abort records, expected one naming both rings", what, n));
      foreach (popped[i])
        if (popped[i][3:0] == RECORD_PART_ABORT && popped[i][31:24] == 8'(seq))
          check(popped[i] == expected,
                $sformatf("%s: part-abort record 0x%016x, expected 0x%016x", what, popped[i],
                          expected));
    end
    foreach (popped[i])
      if (popped[i][3:0] == RECORD_PART_ABORT)
        check(popped_time[i] != '0, $sformatf("%s: word 1 of the part-abort record", what));
    check(popped.size() == n + 1, $sformatf("%s: %0d records read, expected %0d", what,
                                            popped.size(), n + 1));
    foreach (popped[i])
      if (popped[i][3:0] == RECORD_COMPLETION)
        check(popped[i] == completion, $sformatf("%s: completion 0x%016x, expected 0x%016x", what,
                                                 popped[i], completion));
    for (int r = 0; r < 4; r++) run_cycles[r] = 40;
    wait_idle_engines();
  endtask

  task automatic test_part_abort_handover();
    begin_test("part-abort record updated after its handover");
    fresh_unit(5);
    write_reg(REG_CONTROL, CONTROL_POLLED);
    for (int i = 0; i < 3; i++) part_abort_pair(160 + i, 1'b0, 1'b0);
    for (int i = 0; i < 2; i++) part_abort_pair(163 + i, 1'b1, 1'b0);
    for (int i = 0; i < 2; i++) part_abort_pair(165 + i, 1'b0, 1'b1);
    expect_reg(REG_DESC_STATUS, 64'd16, "all slots back");
    write_reg(REG_CONTROL, CONTROL_PUSH);
    end_test();
  endtask

  // Part-abort record in push mode, judged at the host port's pins. The model
  // above cannot tell when a record's packet begins, so these cases run with
  // the host port attached.

  // The accelerator holds hp_tx_pause for 1 us at most (74 whole core
  // cycles), and the engine may still begin a header up to 9 host cycles
  // after it rises
  localparam int PAUSE_LIMIT  = 74;
  localparam int PAUSE_SETTLE = 12;

  // Part b must end at least this long before the pause falls, so that the
  // update has time to reach a record waiting in the host port
  localparam int UPDATE_MARGIN = 16;

  function automatic int events_of(input int seq, input logic [3:0] kind);
    int n = 0;
    foreach (events[i]) if (events[i].word0[3:0] == kind && events[i].word0[31:24] == 8'(seq)) n++;
    return n;
  endfunction

  // Ring a ends by a lost link and ring b by a watchdog, both from abort
  // events of other nodes, while rings c and d run on. With started_first ring
  // b's abort comes once ring a's record packet has begun at the pins.
  // Otherwise it comes as soon as ring a's record has been handed to the host
  // port, which hp_tx_pause keeps from starting the packet until well after
  // part b has ended.
  task automatic part_abort_push(input int seq, input bit started_first);
    logic [63:0] first, second, completion, value;
    int          a = $urandom_range(3);
    int          b = (a + 1 + $urandom_range(2)) % 4;
    int          n;
    int          waited;
    longint      paused_at;
    longint      handed_at;
    longint      ended_at = -1;
    longint      resumed_at;
    string       what;

    what = $sformatf("%0d, ring %0d then ring %0d", seq, a, b);
    what = {what, started_first ? " after the first packet began"
                                : " while the first record waits"};
    for (int r = 0; r < 4; r++) run_cycles[r] = 0;
    post_rings(seq, 4'b1111, 32768);
    for (int r = 0; r < 4; r++) wait_dispatch(r, seq);
    records.delete();
    events.delete();

    if (!started_first) begin
      hp_tx_pause = 1'b1;
      paused_at = cycle;
      wait_cycles(PAUSE_SETTLE);
    end

    to_send[$urandom_range(LINKS - 1)].push_back(abort_frame(a, seq, ST_LINK_DOWN, 6));
    first = with_status(record_word(RECORD_PART_ABORT, seq, 14, 14, 14, 14, 15, 1, 1), a, 1);

    waited = 0;
    while (count_records(seq, RECORD_PART_ABORT) == 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    handed_at = cycle;
    check(count_records(seq, RECORD_PART_ABORT) == 1,
          $sformatf("%s: first record handed to the host port", what));
    if (started_first) begin
      waited = 0;
      while (events_of(seq, RECORD_PART_ABORT) == 0 && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      check(events_of(seq, RECORD_PART_ABORT) == 1,
            $sformatf("%s: first record packet began", what));
    end

    to_send[$urandom_range(LINKS - 1)].push_back(abort_frame(b, seq, ST_WATCHDOG, 7));
    waited = 0;
    while (abort_count(b, seq, ST_WATCHDOG) == 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    while (busy[b] && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (!busy[b]) ended_at = cycle;
    check(ended_at >= 0, $sformatf("%s: part %0d ended by the abort", what, b));

    if (!started_first) begin
      while (cycle < paused_at + PAUSE_LIMIT) @(posedge clk);
      hp_tx_pause = 1'b0;
      resumed_at = cycle;
      check(events_of(seq, RECORD_PART_ABORT) == 0,
            $sformatf("%s: no record packet began under hp_tx_pause", what));
      check(ended_at >= 0 && ended_at + UPDATE_MARGIN <= resumed_at,
            $sformatf("%s: part %0d ended %0d cycles after the handover, %0d before resuming",
                      what, b, ended_at - handed_at, resumed_at - ended_at));
    end

    // rings c and d end, and the completion follows
    wait_cycles(100);
    for (int r = 0; r < 4; r++) if (r != a && r != b) finish_now[r] = 1'b1;
    waited = 0;
    while (events_of(seq, RECORD_COMPLETION) == 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(100);

    completion = summarized(with_status(with_status(
        record_word(RECORD_COMPLETION, seq, 0, 0, 0, 0, 15, 0, 1), a, 1), b, 5));
    n = events_of(seq, RECORD_PART_ABORT);
    if (started_first) begin
      second = summarized(with_status(
          record_word(RECORD_PART_ABORT, seq, 14, 14, 14, 14, 15, 0, 1), b, 5));
      check(n == 2, $sformatf("%s: %0d part-abort record packets, expected two", what, n));
      if (n == 2) begin
        check(events[0].word0 == first,
              $sformatf("%s: first part-abort record 0x%016x, expected 0x%016x", what,
                        events[0].word0, first));
        check(events[1].word0 == second || events[1].word0 == summarized(with_status(second, a, 1)),
              $sformatf("%s: second part-abort record 0x%016x, expected 0x%016x or ring %0d as 1",
                        what, events[1].word0, second, a));
      end
    end else begin
      first = summarized(with_status(first, b, 5));
      check(n == 1, $sformatf("%s: %0d part-abort record packets, expected one naming both rings",
                              what, n));
      if (n >= 1)
        check(events[0].word0 == first, $sformatf("%s: part-abort record 0x%016x, expected 0x%016x",
                                                  what, events[0].word0, first));
    end
    check(events.size() == n + 1, $sformatf("%s: %0d record packets, expected %0d", what,
                                            events.size(), n + 1));
    foreach (events[i]) begin
      check(events[i].header == {4'd7, 8'(seq), 10'd2, 42'd0},
            $sformatf("%s: record packet header 0x%016x", what, events[i].header));
      check(events[i].word1 != '0, $sformatf("%s: word 1 of record packet %0d", what, i));
    end
    if (events.size() == n + 1)
      check(events[n].word0 == completion, $sformatf("%s: completion 0x%016x, expected 0x%016x",
                                                     what, events[n].word0, completion));
    read_reg(REG_COMPLETION, value);
    check(value == '0, $sformatf("%s: COMPLETION empty in push mode", what));
    for (int r = 0; r < 4; r++) run_cycles[r] = 40;
    wait_idle_engines();
  endtask

  task automatic test_part_abort_push();
    int waited = 0;
    begin_test("part-abort record in push mode at the host port");
    fresh_unit(5);
    write_reg(REG_CONTROL, CONTROL_PUSH);
    while (!host_ready && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    check(host_ready, "host port ready");
    host_attached = 1'b1;
    for (int i = 0; i < 4; i++) part_abort_push(170 + i, 1'b0);
    for (int i = 0; i < 2; i++) part_abort_push(174 + i, 1'b1);
    expect_reg(REG_DESC_STATUS, 64'd16, "all slots back");
    wait_cycles(20);
    host_attached = 1'b0;
    end_test();
  endtask

  // Part-abort records of two collectives in push mode. X runs rings 0 and 1
  // and Y rings 2 and 3. Ring 0 ends by a lost link and `gap` cycles later ring
  // 2 by a digest mismatch, while rings 1 and 3 run on. The host side keeps
  // the packet of the first record sent from starting for a while, and the
  // other collective's record must wait in control until the first has been
  // named on evt_passed. Either may go first when the parts end close together.
  localparam int START_HOLD = 60;

  task automatic part_abort_behind_other(input int x, input int y, input int gap);
    record_t     record;
    bit          found;
    int          first;
    int          second;
    int          waited = 0;
    logic [63:0] x_word = record_word(RECORD_PART_ABORT, x, 1, 14, 15, 15, 15, 1, 1);
    logic [63:0] y_word = record_word(RECORD_PART_ABORT, y, 15, 15, 2, 14, 15, 2, 1);
    string       what = $sformatf("%0d then %0d, %0d cycles apart", x, y, gap);

    clear_logs();
    for (int r = 0; r < 4; r++) run_cycles[r] = 0;
    post_rings(x, 4'b0011, 16384);
    post_rings(y, 4'b1100, 16384);
    for (int r = 0; r < 4; r++) wait_dispatch(r, r < 2 ? x : y);
    wait_cycles(20);
    notes_crossed.delete();
    hold_starts = 1'b1;

    // both first parts end
    end_status[0] = ST_LINK_DOWN;
    end_status[2] = ST_DIGEST;
    @(negedge clk);
    finish_now[0] = 1'b1;
    repeat (gap) @(negedge clk);
    finish_now[2] = 1'b1;
    while (count_records(x, RECORD_PART_ABORT) + count_records(y, RECORD_PART_ABORT) == 0
           && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    first  = count_records(x, RECORD_PART_ABORT) != 0 ? x : y;
    second = first == x ? y : x;
    check(count_records(first, RECORD_PART_ABORT) == 1,
          $sformatf("%s: a part-abort record sent", what));
    wait_cycles(START_HOLD);
    check(count_records(second, RECORD_PART_ABORT) == 0,
          $sformatf("%s: record of %0d sent before the one of %0d was named", what, second, first));

    // the first packet starts, then the other record follows
    hold_starts = 1'b0;
    wait_record(second, RECORD_PART_ABORT, 1, 400, record, found);
    wait_record(x, RECORD_PART_ABORT, 1, 1, record, found);
    if (found)
      check(record.word0 == x_word, $sformatf("%s: record of %0d 0x%016x, expected 0x%016x", what,
                                              x, record.word0, x_word));
    wait_record(y, RECORD_PART_ABORT, 1, 1, record, found);
    if (found)
      check(record.word0 == y_word, $sformatf("%s: record of %0d 0x%016x, expected 0x%016x", what,
                                              y, record.word0, y_word));
    check(notes_crossed.size() == 0,
          $sformatf("%s: %0d records sent across another collective's", what, notes_crossed.size()));
    foreach (notes_crossed[i]) check(1'b0, {what, ": ", notes_crossed[i]});

    // rings 1 and 3 end, and the completions follow
    end_status[0] = ST_OK;
    end_status[2] = ST_OK;
    finish_now[1] = 1'b1;
    finish_now[3] = 1'b1;
    expect_record(x, RECORD_COMPLETION, record_word(RECORD_COMPLETION, x, 1, 0, 15, 15, 15, 1, 1),
                  1'b1, {"completion of X, ", what});
    expect_record(y, RECORD_COMPLETION, record_word(RECORD_COMPLETION, y, 15, 15, 2, 0, 15, 2, 1),
                  1'b1, {"completion of Y, ", what});
    wait_cycles(100);
    check(count_records(x, RECORD_PART_ABORT) == 1 && count_records(y, RECORD_PART_ABORT) == 1,
          $sformatf("%s: %0d and %0d part-abort records", what, count_records(x, RECORD_PART_ABORT),
                    count_records(y, RECORD_PART_ABORT)));
    for (int r = 0; r < 4; r++) run_cycles[r] = 40;
    wait_idle_engines();
  endtask

  task automatic test_part_abort_behind_other();
    int seq = 180;
    begin_test("part-abort record of a second collective while one is out");
    fresh_unit(5);
    write_reg(REG_CONTROL, CONTROL_PUSH);
    for (int gap = 0; gap < 16; gap++) begin
      part_abort_behind_other(seq, seq + 1, gap);
      seq += 2;
    end
    expect_reg(REG_DESC_STATUS, 64'd16, "all slots back");
    end_test();
  endtask

  // Start beside a running collective 128 behind

  bit         clear_watch = 1'b0;
  coll_num_t  clear_watch_seq = '0;
  int         clear_hits = 0;

  always @(posedge clk)
    if (clear_watch && mark_clear_valid && mark_clear_seq == clear_watch_seq) clear_hits++;

  // A collective that leaves rings 2 and 3 alone, its kind chosen by its number
  task automatic post_beside(input int seq);
    case (seq % 4)
      0: begin
        post_rings(seq, 4'b0011, 8192);
        expect_record(seq, RECORD_COMPLETION,
                      record_word(RECORD_COMPLETION, seq, 0, 0, 15, 15, 15, 0, 1), 1'b1,
                      $sformatf("%0d on rings 0 and 1", seq));
        check(dispatch_count(0, seq) == 1 && dispatch_count(1, seq) == 1,
              $sformatf("%0d dispatched to rings 0 and 1", seq));
      end
      1: begin
        post(0, 1 << 25, 256, post_value(0, 0, 4'b0000, 2, 0, seq));
        expect_record(seq, RECORD_COMPLETION,
                      record_word(RECORD_COMPLETION, seq, 15, 15, 15, 15, 0, 0, 2), 1'b1,
                      $sformatf("%0d by recursive doubling", seq));
        check(dispatch_count(PART_RD, seq) == 1,
              $sformatf("%0d dispatched to recursive doubling", seq));
      end
      2: begin
        post_rings(seq, 4'b0010, 0);
        expect_record(seq, RECORD_COMPLETION,
                      record_word(RECORD_COMPLETION, seq, 15, 0, 15, 15, 15, 0, 1), 1'b0,
                      $sformatf("empty post of %0d", seq));
      end
      default: begin
        post_rings(seq, 4'b0001, 4096);
        expect_record(seq, RECORD_COMPLETION,
                      record_word(RECORD_COMPLETION, seq, 0, 15, 15, 15, 15, 0, 1), 1'b1,
                      $sformatf("%0d on ring 0", seq));
        check(dispatch_count(0, seq) == 1, $sformatf("%0d dispatched to ring 0", seq));
      end
    endcase
  endtask

  // Cycle of the first dispatch of a collective to a part, or -1
  function automatic longint dispatch_at(input int part, input int seq);
    foreach (dispatches[i])
      if (dispatches[i].part == 3'(part) && same_number(dispatches[i].job.coll_seq, use_of(seq)))
        return dispatches[i].at;
    return -1;
  endfunction

  task automatic test_start_window();
    record_t record;
    bit      found;
    int      flooded;
    longint  posted;
    longint  delay;
    int      beside [4] = '{201, 250, 40, 71};
    begin_test("start beside a running collective 128 behind");
    fresh_unit(5);

    // 200 holds rings 2 and 3
    run_cycles[2] = 0;
    run_cycles[3] = 0;
    post_rings(200, 4'b1100, 8192);
    wait_dispatch(2, 200);
    wait_dispatch(3, 200);

    // 201, 250, 40 and 71 (count 327) run beside it
    foreach (beside[k]) post_beside(beside[k]);
    check(busy[2] && busy[3] && busy_seq[2] == 13'd200 && busy_seq[3] == 13'd200,
          "200 still runs on rings 2 and 3 after 71 is posted");

    // 72 and 73 start at once, 128 and 129 ahead of the running 200. The post
    // of 73 sweeps the next use of 200, 456, and the post of 72 does not.
    clear_logs();
    clear_hits      = 0;
    clear_watch_seq = 13'd456;
    clear_watch     = 1'b1;
    posted = cycle;
    post_rings(72, 4'b0011, 8192);
    wait_dispatch(0, 72);
    wait_dispatch(1, 72);
    delay = dispatch_at(0, 72) < 0 ? -1 : dispatch_at(0, 72) - posted;
    check(delay >= 0 && delay < 200, $sformatf("72 started %0d cycles after its post began", delay));
    check(clear_hits == 0, "the post of 72 does not sweep 200");
    posted = cycle;
    post(0, 1 << 25, 256, post_value(0, 0, 4'b0000, 2, 0, 73));
    wait_dispatch(PART_RD, 73);
    delay = dispatch_at(PART_RD, 73) < 0 ? -1 : dispatch_at(PART_RD, 73) - posted;
    check(delay >= 0 && delay < 200, $sformatf("73 started %0d cycles after its post began", delay));
    expect_record(72, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 72, 0, 0, 15, 15, 15, 0, 1),
                  1'b1, "completion of 72 while 200 runs");
    expect_record(73, RECORD_COMPLETION,
                  record_word(RECORD_COMPLETION, 73, 15, 15, 15, 15, 0, 0, 2), 1'b1,
                  "completion of 73 while 200 runs");
    check(clear_hits == 1, $sformatf("the post of 73 sweeps 200 with its next use 456 once, %0d times seen",
                                     clear_hits));
    clear_watch = 1'b0;
    check(busy[2] && busy[3] && busy_seq[2] == 13'd200 && busy_seq[3] == 13'd200,
          "200 still runs on rings 2 and 3 after 72 and 73 ended");

    // An abort of ring 2 of the coming 200 (456, 127 ahead of the last post)
    // takes the word of 200 and leaves the running use alone
    to_send[1].push_back(abort_event(2, 456, ST_LINK_DOWN, 9));
    wait_cycles(300);
    check(busy[2] && busy[3] && same_number(busy_seq[2], 200) && abort_number(2, 200, -1) == 0,
          "an abort of the coming 200 leaves the running 200 on ring 2");
    for (int d = 0; d < LINKS; d++)
      check(count_events(d, 2, 456, ST_LINK_DOWN) == (d == 1 ? 0 : 1),
            $sformatf("abort of ring 2 of 456 flooded on link %0d %0d times", d,
                      count_events(d, 2, 456, ST_LINK_DOWN)));
    check(count_records(200, RECORD_PART_ABORT) == 0, "no record for an abort of the coming 200");

    // an abort of ring 2 of the running 200 ends it
    to_send[1].push_back(abort_event(2, 200, ST_LINK_DOWN, 9));
    wait_record(200, RECORD_PART_ABORT, 1, 400, record, found);
    if (found)
      check(record.word0 == record_word(RECORD_PART_ABORT, 200, 15, 15, 1, 14, 15, 1, 1),
            $sformatf("part-abort record of 200 0x%016x, expected 0x%016x", record.word0,
                      record_word(RECORD_PART_ABORT, 200, 15, 15, 1, 14, 15, 1, 1)));
    wait_cycles(200);
    check(abort_number(2, 200, ST_LINK_DOWN) == 1 && !busy[2] && busy[3],
          "ring 2 of 200 ended by the abort while ring 3 runs on");
    for (int d = 0; d < LINKS; d++)
      check(count_events(d, 2, 200, ST_LINK_DOWN) == (d == 1 ? 0 : 1),
            $sformatf("abort of ring 2 of 200 flooded on link %0d %0d times", d,
                      count_events(d, 2, 200, ST_LINK_DOWN)));

    // a second copy finds ring 2 of 200 already ended
    to_send[2].push_back(abort_event(2, 200, ST_LINK_DOWN, 5));
    wait_cycles(400);
    flooded = 0;
    for (int d = 0; d < LINKS; d++) flooded += count_events(d, 2, 200, -1);
    check(flooded == 3 && abort_number(2, 200, -1) == 1,
          $sformatf("second abort of ring 2 of 200 ignored, %0d floods and %0d aborts in all",
                    flooded, abort_number(2, 200, -1)));

    // A first frame of the coming 200 at idle ring 1 waits for it. One of the
    // running 200 ends ring 1 of it with status 2, though 456 holds the word,
    // because the descriptor of the running 200 lacks ring 1.
    raise_first_number(1, 456, 1'b0);
    expect_no_first_abort_number(1, 456, 400, "456 beside the running 200, 127 ahead of the last post");
    drop_first(1);
    raise_first_number(1, 200, 1'b0);
    expect_first_abort_number(1, 200, "the running 200, its word taken by 456");
    drop_first(1);

    finish_now[3] = 1'b1;
    expect_record(200, RECORD_COMPLETION,
                  record_word(RECORD_COMPLETION, 200, 15, 15, 1, 0, 15, 1, 1), 1'b1,
                  "completion of 200");

    // the next 200 (456) takes the mark of its ring 2 and ends it with status 7
    run_cycles[2] = 40;
    run_cycles[3] = 40;
    post_beside(199);
    clear_logs();
    post_rings(200, 4'b1100, 8192);
    check(model_count == 456, $sformatf("testbench count %0d at the next 200", model_count));
    expect_record(200, RECORD_COMPLETION,
                  record_word(RECORD_COMPLETION, 200, 15, 15, 7, 0, 15, 7, 1), 1'b1,
                  "the next 200 ends ring 2 with status 7");
    check(dispatch_count(2, 200) == 0 && dispatch_count(3, 200) == 1,
          "the next 200 dispatched to ring 3 only");
    end_test();
  endtask

  // Collectives queued 100 and 200 ahead of the running one

  // L holds ring 0 while A = L + 100 on ring 0 and B = L + 200 on `b_rings`
  // are posted behind it
  task automatic post_queued(input int l, input int b_rings);
    run_cycles[0] = 0;
    post_rings(l, 4'b0001, 16384);
    wait_dispatch(0, l);
    run_cycles[0] = 40;
    post_rings((l + 100) % 256, 4'b0001, 512);
    post_rings((l + 200) % 256, b_rings, 512);
  endtask

  function automatic int flood_total(input int part, input int seq);
    int n = 0;
    for (int d = 0; d < LINKS; d++) n += count_seq_aborts(d, part, seq);
    return n;
  endfunction

  task automatic test_queued_first_frame();
    int running [5] = '{10, 44, 100, 170, 240};
    begin_test("first frame of a collective queued 200 ahead");
    fresh_unit(5);

    foreach (running[k]) begin
      int l = running[k];
      int a = (l + 100) % 256;
      int b = (l + 200) % 256;
      clear_logs();
      post_queued(l, 4'b0100);

      // the first frame of B waits at idle ring 2 while L runs
      raise_first(2, b, 1'b0);
      wait_cycles(500);
      check(busy[0] && same_number(busy_seq[0], use_of(l)), $sformatf("L = %0d still runs", l));
      check(head_first_valid[2] && dispatch_count(2, b) == 0,
            $sformatf("L = %0d: first frame of %0d waits at the head of ring 2", l, b));
      check(part_aborts(2, b) == 0 && flood_total(2, b) == 0,
            $sformatf("L = %0d: %0d aborts and %0d floods of ring 2 of %0d while L runs", l,
                      part_aborts(2, b), flood_total(2, b), b));

      // B takes the frame when it starts
      finish_now[0] = 1'b1;
      expect_record(l, RECORD_COMPLETION, record_word(RECORD_COMPLETION, l, 0, 15, 15, 15, 15, 0, 1),
                    1'b1, $sformatf("completion of L = %0d", l));
      expect_record(a, RECORD_COMPLETION, record_word(RECORD_COMPLETION, a, 0, 15, 15, 15, 15, 0, 1),
                    1'b1, $sformatf("completion of A = %0d", a));
      expect_record(b, RECORD_COMPLETION, record_word(RECORD_COMPLETION, b, 15, 15, 0, 15, 15, 0, 1),
                    1'b1, $sformatf("completion of B = %0d", b));
      check(dispatch_count(2, b) == 1 && !head_first_valid[2],
            $sformatf("L = %0d: ring 2 took the frame with the job of %0d", l, b));
      wait_cycles(100);
      check(aborts.size() == 0 && flood_total(2, b) == 0 && records.size() == 3,
            $sformatf("L = %0d: %0d aborts, %0d floods of ring 2 of %0d and %0d records", l,
                      aborts.size(), flood_total(2, b), b, records.size()));
      drop_first(2);
    end
    end_test();
  endtask

  task automatic test_queued_abort();
    record_t record;
    bit      found;
    int      running [3] = '{30, 90, 160};
    begin_test("abort of a collective queued 200 ahead");
    fresh_unit(5);

    foreach (running[k]) begin
      int l = running[k];
      int a = (l + 100) % 256;
      int b = (l + 200) % 256;
      clear_logs();
      post_queued(l, 4'b1100);
      wait_cycles(200);

      // another node aborts ring 2 of B while L runs
      to_send[1].push_back(abort_frame(2, b, ST_LINK_DOWN, 9));
      wait_cycles(200);
      check(abort_count(2, b, ST_LINK_DOWN) == 1,
            $sformatf("L = %0d: abort of ring 2 of %0d applied %0d times", l, b,
                      abort_count(2, b, ST_LINK_DOWN)));
      for (int d = 0; d < LINKS; d++)
        check(count_aborts(d, 2, b, ST_LINK_DOWN) == (d == 1 ? 0 : 1),
              $sformatf("L = %0d: abort of ring 2 of %0d flooded on link %0d %0d times", l, b, d,
                        count_aborts(d, 2, b, ST_LINK_DOWN)));
      to_send[3].push_back(abort_frame(2, b, ST_LINK_DOWN, 7));
      wait_cycles(200);
      check(flood_total(2, b) == 3 && part_aborts(2, b) == 1,
            $sformatf("L = %0d: second copy ignored, %0d floods and %0d aborts in all", l,
                      flood_total(2, b), part_aborts(2, b)));
      check(busy[0] && same_number(busy_seq[0], use_of(l)), $sformatf("L = %0d still runs", l));

      // at its start B ends ring 2 with status 7 and runs ring 3
      run_cycles[3] = 0;
      finish_now[0] = 1'b1;
      expect_record(l, RECORD_COMPLETION, record_word(RECORD_COMPLETION, l, 0, 15, 15, 15, 15, 0, 1),
                    1'b1, $sformatf("completion of L = %0d", l));
      expect_record(a, RECORD_COMPLETION, record_word(RECORD_COMPLETION, a, 0, 15, 15, 15, 15, 0, 1),
                    1'b1, $sformatf("completion of A = %0d", a));
      wait_dispatch(3, b);
      wait_record(b, RECORD_PART_ABORT, 1, 1000, record, found);
      if (found)
        check(record.word0 == record_word(RECORD_PART_ABORT, b, 15, 15, 7, 14, 15, 7, 1),
              $sformatf("L = %0d: part-abort record of %0d 0x%016x", l, b, record.word0));
      run_cycles[3] = 40;
      finish_now[3] = 1'b1;
      expect_record(b, RECORD_COMPLETION, record_word(RECORD_COMPLETION, b, 15, 15, 7, 0, 15, 7, 1),
                    1'b1, $sformatf("completion of B = %0d", b));
      check(dispatch_count(2, b) == 0 && dispatch_count(3, b) == 1,
            $sformatf("L = %0d: %0d runs ring 3 only", l, b));
      check(flood_total(2, b) == 3, $sformatf("L = %0d: status 7 at the start floods nothing", l));
    end
    end_test();
  endtask

  // Uses of one coll_seq live together

  // Count state in the last table part the unit sent on link d, with the
  // number of parts sent since the log was cleared
  function automatic int own_tables(input int d, output count_state_t state);
    int n = 0;
    state = '0;
    foreach (sent[d][i])
      if (sent[d][i].hdr.vc == VC_CTRL && sent[d][i].hdr.kind == KIND_EVENT
          && sent[d][i].hdr.step == MSG_TABLE) begin
        n++;
        state = header_count(sent[d][i].hdr);
      end
    return n;
  endfunction

  // Parts 0 to 3 seen among the answers (phase 1) sent on link d
  function automatic logic [3:0] answer_parts(input int d);
    logic [3:0] parts = '0;
    foreach (sent[d][i])
      if (sent[d][i].hdr.vc == VC_CTRL && sent[d][i].hdr.kind == KIND_EVENT
          && sent[d][i].hdr.step == MSG_TABLE && sent[d][i].hdr.phase && sent[d][i].hdr.frame < 4)
        parts[sent[d][i].hdr.frame[1:0]] = 1'b1;
    return parts;
  endfunction

  // Asks for the unit's table on link d with a table part whose request bit
  // is set, from a neighbour that has posted but has no count yet. The unit
  // answers with its four parts marked as answers.
  task automatic ask_tables(input int d, input int version, output count_state_t state);
    count_state_t asking = '{synced: 1'b0, posted: 1'b1, request: 1'b1, age: 6'd0, value: 20'd0};
    int           waited = 0;
    sent[d].delete();
    to_send[d].push_back(counted_table_frame(0, 1'b1, version, asking));
    while (answer_parts(d) != '1 && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(20);
    check(own_tables(d, state) >= 4 && answer_parts(d) == '1,
          $sformatf("a request on link %0d answered with four table parts, %0d seen, parts %b marked as answers",
                    d, own_tables(d, state), answer_parts(d)));
  endtask

  // DESC_POST of an automatic fp32 sum on the rings of `mask`, whose response
  // may be held. It is awaited in the background for up to `limit` cycles and
  // its cycle left in post_answered_at. The caller notes the post.
  longint post_answered_at = -1;

  task automatic post_held(input int seq, input int mask, input longint len, input int limit);
    write_reg(REG_DESC_SRC, 64'd0);
    write_reg(REG_DESC_DST, 64'(1 << 24));
    write_reg(REG_DESC_LEN, 64'(len));
    post_answered_at = -1;
    @(posedge clk);
    reg_valid <= 1'b1;
    reg_write <= 1'b1;
    reg_addr  <= REG_DESC_POST;
    reg_wdata <= post_value(0, 0, mask, 1, 0, seq);
    @(posedge clk);
    reg_valid <= 1'b0;
    fork
      begin
        int waited = 0;
        while (!reg_rvalid && waited < limit) begin
          @(posedge clk);
          waited++;
        end
        if (reg_rvalid) post_answered_at = cycle;
      end
    join_none
  endtask

  task automatic wait_post_answer(input int limit, input string what);
    int waited = 0;
    while (post_answered_at < 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(post_answered_at >= 0, $sformatf("%s: DESC_POST answered within %0d cycles", what, limit));
  endtask

  // The first job given to a part since the logs were cleared, -1 when none
  // comes within `limit` cycles
  task automatic first_job(input int part, input int limit, output int number, output longint at);
    int waited = 0;
    number = -1;
    at     = -1;
    while (number < 0 && waited < limit) begin
      foreach (dispatches[i])
        if (number < 0 && dispatches[i].part == 3'(part)) begin
          number = int'(dispatches[i].job.coll_seq);
          at     = dispatches[i].at;
        end
      if (number < 0) begin
        @(posedge clk);
        waited++;
      end
    end
  endtask

  function automatic bit requests_on_every_link(input int requests_before [LINKS]);
    for (int d = 0; d < LINKS; d++) if (requests_seen[d] <= requests_before[d]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string state_text(input count_state_t state);
    return $sformatf("synced %0d posted %0d request %0d age %0d count %0d", state.synced,
                     state.posted, state.request, state.age, state.value);
  endfunction

  task automatic test_late_abort_after_moving_on();
    record_t record;
    bit      found;
    begin_test("late abort of C after C + 100 and C + 200, then C again");
    fresh_unit(5);

    // C = 30 completes with 0 on ring 1, and 130 and 230 follow empty
    post_rings(30, 4'b0010, 8192);
    expect_record(30, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 30, 15, 0, 15, 15, 15, 0, 1),
                  1'b1, "completion of C");
    post_rings(130, 4'b0010, 0);
    expect_record(130, RECORD_COMPLETION,
                  record_word(RECORD_COMPLETION, 130, 15, 0, 15, 15, 15, 0, 1), 1'b0, "empty C + 100");
    post_rings(230, 4'b0010, 0);
    expect_record(230, RECORD_COMPLETION,
                  record_word(RECORD_COMPLETION, 230, 15, 0, 15, 15, 15, 0, 1), 1'b0, "empty C + 200");

    // a node that ran C late aborts it on ring 1
    clear_logs();
    to_send[3].push_back(abort_event(1, 30, ST_LINK_DOWN, 6));
    wait_record(30, RECORD_LATE_ABORT, 1, 400, record, found);
    if (found)
      check(record.word0 == record_word(RECORD_LATE_ABORT, 30, 15, 1, 15, 15, 15, 1, 1),
            $sformatf("late-abort record of C 0x%016x, expected 0x%016x", record.word0,
                      record_word(RECORD_LATE_ABORT, 30, 15, 1, 15, 15, 15, 1, 1)));
    wait_cycles(200);
    for (int d = 0; d < LINKS; d++)
      check(count_events(d, 1, 30, ST_LINK_DOWN) == (d == 3 ? 0 : 1),
            $sformatf("late abort of C forwarded on link %0d %0d times", d,
                      count_events(d, 1, 30, ST_LINK_DOWN)));

    // C again has the count 286 and runs
    clear_logs();
    post_rings(30, 4'b0010, 8192);
    check(model_count == 286, $sformatf("testbench count %0d at C again", model_count));
    wait_dispatch_number(1, 286);
    expect_record(30, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 30, 15, 0, 15, 15, 15, 0, 1),
                  1'b1, "C again runs ring 1");
    check(abort_number(1, 286, -1) == 0, "C again is not aborted");
    end_test();
  endtask

  task automatic test_late_abort_beside_next_use();
    record_t record;
    bit      found;
    begin_test("late abort of C after C + 100, C + 200 and C again, which runs");
    fresh_unit(5);

    post_rings(30, 4'b0010, 8192);
    expect_record(30, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 30, 15, 0, 15, 15, 15, 0, 1),
                  1'b1, "completion of C");
    post_rings(130, 4'b0010, 0);
    expect_record(130, RECORD_COMPLETION,
                  record_word(RECORD_COMPLETION, 130, 15, 0, 15, 15, 15, 0, 1), 1'b0, "empty C + 100");
    post_rings(230, 4'b0010, 0);
    expect_record(230, RECORD_COMPLETION,
                  record_word(RECORD_COMPLETION, 230, 15, 0, 15, 15, 15, 0, 1), 1'b0, "empty C + 200");

    // C again (286) runs ring 1 when the abort of the first C arrives
    run_cycles[1] = 0;
    post_rings(30, 4'b0010, 8192);
    check(model_count == 286, $sformatf("testbench count %0d at C again", model_count));
    wait_dispatch_number(1, 286);
    wait_cycles(200);
    clear_logs();
    to_send[3].push_back(abort_event(1, 30, ST_LINK_DOWN, 6));
    wait_record(30, RECORD_LATE_ABORT, 1, 400, record, found);
    if (found) begin
      check(record.word0 == record_word(RECORD_LATE_ABORT, 30, 15, 1, 15, 15, 15, 1, 1),
            $sformatf("late-abort record of the first C 0x%016x, expected 0x%016x", record.word0,
                      record_word(RECORD_LATE_ABORT, 30, 15, 1, 15, 15, 15, 1, 1)));
      check(record.word1 == '0, "late-abort word 1 is zero");
    end
    wait_cycles(200);
    check(count_records(30, RECORD_PART_ABORT) == 0 && count_records(30, RECORD_COMPLETION) == 0,
          "no other record of C");
    for (int d = 0; d < LINKS; d++)
      check(count_events(d, 1, 30, ST_LINK_DOWN) == (d == 3 ? 0 : 1),
            $sformatf("late abort of the first C forwarded on link %0d %0d times", d,
                      count_events(d, 1, 30, ST_LINK_DOWN)));
    run_cycles[1] = 40;
    finish_now[1] = 1'b1;
    expect_record(30, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 30, 15, 0, 15, 15, 15, 0, 1),
                  1'b1, "C again completes with 0");
    end_test();
  endtask

  task automatic test_late_abort_far_behind();
    record_t record;
    bit      found;
    int      seq;
    int      steps [4] = '{127, 127, 127, 119};
    begin_test("late abort of a collective that completed 500 behind the last post");
    fresh_unit(5);

    // C = 20 runs ring 0 while empty posts on ring 1 take the count to 520
    run_cycles[0] = 0;
    post_rings(20, 4'b0001, 8192);
    wait_dispatch(0, 20);
    foreach (steps[k]) begin
      seq = (model_count + steps[k]) & 255;
      post_rings(seq, 4'b0010, 0);
      expect_record(seq, RECORD_COMPLETION,
                    record_word(RECORD_COMPLETION, seq, 15, 0, 15, 15, 15, 0, 1), 1'b0,
                    $sformatf("empty post %0d (%0d)", seq, model_count));
    end
    check(model_count == 520, $sformatf("testbench count %0d, expected 520", model_count));
    run_cycles[0] = 40;
    finish_now[0] = 1'b1;
    expect_record(20, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 20, 0, 15, 15, 15, 15, 0, 1),
                  1'b1, "C completes with 0");
    wait_cycles(100);

    clear_logs();
    to_send[2].push_back(abort_event(0, 20, ST_LINK_DOWN, 6));
    wait_record(20, RECORD_LATE_ABORT, 1, 400, record, found);
    if (found)
      check(record.word0 == record_word(RECORD_LATE_ABORT, 20, 1, 15, 15, 15, 15, 1, 1),
            $sformatf("late-abort record of C 0x%016x", record.word0));
    wait_cycles(200);
    for (int d = 0; d < LINKS; d++)
      check(count_events(d, 0, 20, ST_LINK_DOWN) == (d == 2 ? 0 : 1),
            $sformatf("late abort of C forwarded on link %0d %0d times", d,
                      count_events(d, 0, 20, ST_LINK_DOWN)));
    end_test();
  endtask

  task automatic test_late_copy_of_flood();
    begin_test("second copy of an abort flood after C + 100 and C + 200");
    fresh_unit(5);

    // C = 50 on ring 2 ends by an abort from link 1
    run_cycles[2] = 0;
    post_rings(50, 4'b0100, 8192);
    wait_dispatch(2, 50);
    to_send[1].push_back(abort_event(2, 50, ST_LINK_DOWN, 6));
    expect_record(50, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 50, 15, 15, 1, 15, 15, 1, 1),
                  1'b0, "C ended by the abort");
    run_cycles[2] = 40;
    post_rings(150, 4'b0100, 0);
    expect_record(150, RECORD_COMPLETION,
                  record_word(RECORD_COMPLETION, 150, 15, 15, 0, 15, 15, 0, 1), 1'b0, "empty C + 100");
    post_rings(250, 4'b0100, 0);
    expect_record(250, RECORD_COMPLETION,
                  record_word(RECORD_COMPLETION, 250, 15, 15, 0, 15, 15, 0, 1), 1'b0, "empty C + 200");

    // the same event again, on another link
    clear_logs();
    to_send[3].push_back(abort_event(2, 50, ST_LINK_DOWN, 6));
    wait_cycles(400);
    check(floods_of(50) == 0, $sformatf("second copy of the abort of C forwarded %0d times",
                                        floods_of(50)));
    check(records.size() == 0, $sformatf("%0d records for the second copy", records.size()));

    // C again (306) runs
    post_rings(50, 4'b0100, 8192);
    wait_dispatch_number(2, 306);
    expect_record(50, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 50, 15, 15, 0, 15, 15, 0, 1),
                  1'b1, "C again runs ring 2");
    end_test();
  endtask

  // A on ring 0 and B on ring 1 run together, and their engines end `gap`
  // cycles apart, A first unless b_first, so their completions are released
  // back to back. C on ring 0 and then D on ring 1 follow, so a late abort of
  // A or B can only be judged from what its release left in the marks.
  task automatic close_releases(input int a, input int b, input int c, input int d, input int gap,
                                input bit b_first);
    record_t record;
    bit      found;
    int      first = b_first ? 1 : 0;
    string   what = gap == 0 ? "same cycle"
                             : $sformatf("gap %0d, %s first", gap, b_first ? "B" : "A");

    clear_logs();
    run_cycles[0] = 0;
    run_cycles[1] = 0;
    post_rings(a, 4'b0001, 8192);
    wait_dispatch(0, a);
    post_rings(b, 4'b0010, 8192);
    wait_dispatch(1, b);
    run_cycles[0] = 40;
    run_cycles[1] = 40;
    wait_cycles(50);

    // engines end with status 0, gap cycles apart
    @(negedge clk);
    finish_now[first] = 1'b1;
    repeat (gap) @(negedge clk);
    finish_now[1 - first] = 1'b1;
    expect_record(a, RECORD_COMPLETION, record_word(RECORD_COMPLETION, a, 0, 15, 15, 15, 15, 0, 1),
                  1'b1, {"completion of A, ", what});
    expect_record(b, RECORD_COMPLETION, record_word(RECORD_COMPLETION, b, 15, 0, 15, 15, 15, 0, 1),
                  1'b1, {"completion of B, ", what});

    post_rings(c, 4'b0001, 8192);
    expect_record(c, RECORD_COMPLETION, record_word(RECORD_COMPLETION, c, 0, 15, 15, 15, 15, 0, 1),
                  1'b1, {"completion of C on ring 0, ", what});
    post_rings(d, 4'b0010, 8192);
    expect_record(d, RECORD_COMPLETION, record_word(RECORD_COMPLETION, d, 15, 0, 15, 15, 15, 0, 1),
                  1'b1, {"completion of D on ring 1, ", what});
    wait_cycles(100);

    // another node aborts A on ring 0
    clear_logs();
    to_send[3].push_back(abort_frame(0, a, ST_LINK_DOWN, 6));
    wait_record(a, RECORD_LATE_ABORT, 1, 400, record, found);
    if (found) begin
      check(record.word0 == record_word(RECORD_LATE_ABORT, a, 1, 15, 15, 15, 15, 1, 1),
            $sformatf("%s: late-abort record of A 0x%016x, expected 0x%016x", what, record.word0,
                      record_word(RECORD_LATE_ABORT, a, 1, 15, 15, 15, 15, 1, 1)));
      check(record.word1 == '0 && !record.ordered,
            $sformatf("%s: late-abort record of A has word 1 0x%x and ordered %0d", what,
                      record.word1, record.ordered));
    end
    wait_cycles(200);
    check(count_records(a, RECORD_LATE_ABORT) == 1 && count_records(a, RECORD_PART_ABORT) == 0,
          $sformatf("%s: abort of A on ring 0 gives %0d late-abort and %0d part-abort records",
                    what, count_records(a, RECORD_LATE_ABORT), count_records(a, RECORD_PART_ABORT)));
    check(records.size() == 1, $sformatf("%s: %0d records after the abort of A on ring 0", what,
                                         records.size()));
    check(abort_count(0, c, ST_LINK_DOWN) == 0, {what, ": abort of A not applied to C"});
    for (int l = 0; l < LINKS; l++)
      check(count_aborts(l, 0, a, ST_LINK_DOWN) == (l == 3 ? 0 : 1),
            $sformatf("%s: late abort of A forwarded on link %0d %0d times", what, l,
                      count_aborts(l, 0, a, ST_LINK_DOWN)));

    // another node aborts B on ring 1
    clear_logs();
    to_send[2].push_back(abort_frame(1, b, ST_LINK_DOWN, 6));
    wait_record(b, RECORD_LATE_ABORT, 1, 400, record, found);
    if (found)
      check(record.word0 == record_word(RECORD_LATE_ABORT, b, 15, 1, 15, 15, 15, 1, 1),
            $sformatf("%s: late-abort record of B 0x%016x, expected 0x%016x", what, record.word0,
                      record_word(RECORD_LATE_ABORT, b, 15, 1, 15, 15, 15, 1, 1)));
    wait_cycles(200);
    check(records.size() == 1, $sformatf("%s: %0d records after the abort of B on ring 1", what,
                                         records.size()));
    check(abort_count(1, d, ST_LINK_DOWN) == 0, {what, ": abort of B not applied to D"});

    // an abort of A on ring 1, which A did not use
    clear_logs();
    to_send[1].push_back(abort_frame(1, a, ST_LINK_DOWN, 6));
    wait_cycles(400);
    check(records.size() == 0,
          $sformatf("%s: abort of A on ring 1 gives %0d records, %0d of them late-abort records of A",
                    what, records.size(), count_records(a, RECORD_LATE_ABORT)));
    check(abort_count(1, d, ST_LINK_DOWN) == 0, {what, ": abort of A on ring 1 not applied to D"});
  endtask

  task automatic test_late_abort_after_close_releases();
    int seq = 10;
    begin_test("late aborts of two collectives released back to back");
    fresh_unit(5);
    for (int gap = 0; gap <= 4; gap++)
      for (int order = 0; order < (gap == 0 ? 1 : 2); order++) begin
        close_releases(seq, (seq + 3) & 255, (seq + 7) & 255, (seq + 12) & 255, gap, order == 1);
        seq = (seq + 20) & 255;
      end
    end_test();
  endtask

  // L runs ring 0 with L + 100 on ring 0 and L + 200 on ring 2 queued
  task automatic post_queued_beside(input int l);
    run_cycles[0] = 0;
    post_rings(l, 4'b0001, 16384);
    wait_dispatch(0, l);
    run_cycles[0] = 40;
    post_rings((l + 100) % 256, 4'b0001, 512);
    post_rings((l + 200) % 256, 4'b0100, 512);
    wait_cycles(300);
  endtask

  task automatic test_abort_of_running_behind_queue();
    int l = 60;
    begin_test("abort of a running L with L + 100 and L + 200 queued, then L again");
    fresh_unit(5);

    post_queued_beside(l);
    clear_logs();
    to_send[1].push_back(abort_event(0, l, ST_LINK_DOWN, 6));
    expect_record(l, RECORD_COMPLETION, record_word(RECORD_COMPLETION, l, 1, 15, 15, 15, 15, 1, 1),
                  1'b0, "L ended by the abort");
    expect_record(l + 100, RECORD_COMPLETION,
                  record_word(RECORD_COMPLETION, l + 100, 0, 15, 15, 15, 15, 0, 1), 1'b1,
                  "L + 100 runs after L");
    expect_record((l + 200) % 256, RECORD_COMPLETION,
                  record_word(RECORD_COMPLETION, (l + 200) % 256, 15, 15, 0, 15, 15, 0, 1), 1'b1,
                  "L + 200 runs");

    // L again, 56 ahead of L + 200
    clear_logs();
    post_rings(l, 4'b0001, 8192);
    check(model_count == l + 256, $sformatf("testbench count %0d at L again", model_count));
    wait_dispatch_number(0, l + 256);
    expect_record(l, RECORD_COMPLETION, record_word(RECORD_COMPLETION, l, 0, 15, 15, 15, 15, 0, 1),
                  1'b1, "L again runs ring 0");
    end_test();
  endtask

  task automatic test_abort_of_next_use();
    int      l = 70;
    record_t record;
    bit      found;
    begin_test("abort of L + 256 while L runs with L + 100 and L + 200 queued");
    fresh_unit(5);

    post_queued_beside(l);
    clear_logs();
    to_send[1].push_back(abort_event(0, l + 256, ST_LINK_DOWN, 6));
    wait_cycles(400);
    check(busy[0] && same_number(busy_seq[0], l) && abort_number(0, l, -1) == 0,
          "an abort of L + 256 leaves L running");
    for (int d = 0; d < LINKS; d++)
      check(count_events(d, 0, l + 256, ST_LINK_DOWN) == (d == 1 ? 0 : 1),
            $sformatf("abort of L + 256 forwarded on link %0d %0d times", d,
                      count_events(d, 0, l + 256, ST_LINK_DOWN)));
    check(records.size() == 0, $sformatf("%0d records for an abort of L + 256", records.size()));
    finish_now[0] = 1'b1;
    expect_record(l, RECORD_COMPLETION, record_word(RECORD_COMPLETION, l, 0, 15, 15, 15, 15, 0, 1),
                  1'b1, "L completes");
    expect_record(l + 100, RECORD_COMPLETION,
                  record_word(RECORD_COMPLETION, l + 100, 0, 15, 15, 15, 15, 0, 1), 1'b1,
                  "L + 100 completes");
    expect_record((l + 200) % 256, RECORD_COMPLETION,
                  record_word(RECORD_COMPLETION, (l + 200) % 256, 15, 15, 0, 15, 15, 0, 1), 1'b1,
                  "L + 200 completes");

    // L + 256 ends ring 0 with status 7 at its start and runs ring 1
    clear_logs();
    post_rings(l, 4'b0011, 8192);
    check(model_count == l + 256, $sformatf("testbench count %0d at L + 256", model_count));
    wait_record(l, RECORD_COMPLETION, 1, 4000, record, found);
    if (found)
      check(record.word0 == record_word(RECORD_COMPLETION, l, 7, 0, 15, 15, 15, 7, 1),
            $sformatf("completion of L + 256 0x%016x, expected 0x%016x", record.word0,
                      record_word(RECORD_COMPLETION, l, 7, 0, 15, 15, 15, 7, 1)));
    check(dispatch_number(0, l + 256) == 0 && dispatch_number(1, l + 256) == 1,
          "L + 256 dispatched to ring 1 only");
    end_test();
  endtask

  task automatic test_first_frame_old_use();
    int x = 391;
    begin_test("first frames of an older use of a queued coll_seq");
    fresh_unit(5);

    // X = 135 has the count 391
    post_rings(10, 4'b0010, 0);
    post_rings(137, 4'b0010, 0);
    post_rings(8, 4'b0010, 0);
    run_cycles[0] = 0;
    post_rings(135, 4'b0001, 8192);
    check(model_count == x, $sformatf("testbench count %0d at X", model_count));
    wait_dispatch_number(0, x);

    // a first frame of X at idle ring 2, which X's descriptor lacks
    clear_logs();
    raise_first_number(2, x, 1'b0);
    expect_first_abort_number(2, x, "first frame of X at ring 2");
    drop_first(2);
    check(busy[0] && abort_number(0, x, -1) == 0, "ring 0 of X runs on");
    run_cycles[0] = 40;
    finish_now[0] = 1'b1;
    expect_record(135, RECORD_COMPLETION,
                  record_word(RECORD_COMPLETION, 135, 0, 15, 15, 15, 15, 0, 1), 1'b1, "completion of X");

    // X + 100 runs ring 1, X + 200 and X + 256 on ring 3 wait behind it
    run_cycles[1] = 0;
    post_rings(235, 4'b0010, 8192);
    wait_dispatch_number(1, x + 100);
    post_rings(79, 4'b0010, 512);
    post_rings(135, 4'b1000, 8192);
    check(model_count == x + 256, $sformatf("testbench count %0d at X + 256", model_count));
    wait_cycles(300);

    // a first frame of X at idle ring 3 names the older use
    clear_logs();
    raise_first_number(3, x, 1'b0);
    expect_first_abort_number(3, x, "first frame of X at ring 3 with X + 256 queued");
    drop_first(3);
    check(abort_number(3, x + 256, -1) == 0 && floods_of(x + 256) == 0,
          "X + 256 neither aborted nor flooded");

    // X + 256 runs ring 3 once X + 100 and X + 200 have ended
    run_cycles[1] = 40;
    finish_now[1] = 1'b1;
    wait_dispatch_number(3, x + 256);
    expect_record(135, RECORD_COMPLETION,
                  record_word(RECORD_COMPLETION, 135, 15, 15, 15, 0, 15, 0, 1), 1'b1,
                  "X + 256 runs ring 3");
    end_test();
  endtask

  task automatic test_count_after_core_reset();
    count_state_t state;
    int           seqs [5] = '{10, 137, 8, 135, 6};
    int           requests_before [LINKS];
    begin_test("count taken from a neighbour after a core reset");
    fresh_unit(5);

    // No count before the first post, then its own: 10, 137, 264, 391 and 518
    ask_tables(2, 5, state);
    check(!state.synced && !state.posted && !state.request,
          $sformatf("before its first post the unit sends %s", state_text(state)));
    foreach (seqs[i]) begin
      post_rings(seqs[i], 4'b0001, 0);
      expect_record(seqs[i], RECORD_COMPLETION,
                    record_word(RECORD_COMPLETION, seqs[i], 0, 15, 15, 15, 15, 0, 1), 1'b0,
                    $sformatf("empty post of %0d", seqs[i]));
    end
    ask_tables(2, 5, state);
    check(state.synced && state.posted && !state.request && state.value == 20'd518,
          $sformatf("after five posts the unit sends %s, expected count 518", state_text(state)));

    // A core reset restarts the count. Neighbour 0 has had a count for 20 ms
    // and stands at 650, 5 past the use that the next post names. Neighbour 1
    // has posted without a count, and 2 and 3 have not posted.
    reset_unit();
    neighbour_count[0] = '{synced: 1'b1, posted: 1'b1, request: 1'b0, age: 6'd20, value: 20'd650};
    neighbour_count[1] = '{synced: 1'b0, posted: 1'b1, request: 1'b0, age: 6'd0, value: 20'd140};
    for (int d = 0; d < LINKS; d++) auto_answer[d] = 1'b0;
    bring_up(5);
    clear_logs();

    // The first post sets the count at 133 and asks on every link
    foreach (requests_before[d]) requests_before[d] = requests_seen[d];
    run_cycles[0] = 0;
    post_rings(133, 4'b1001, 8192);
    wait_cycles(400);
    check(requests_on_every_link(requests_before), "the first post asks on every link");
    for (int d = 0; d < LINKS; d++) begin
      int n = own_tables(d, state);
      check(n >= 1 && !state.synced && state.posted && state.request && state.value == 20'd133,
            $sformatf("after its first post the unit sent %0d table parts on link %0d, the last with %s",
                      n, d, state_text(state)));
    end

    // An abort received meanwhile is kept under its own number, 645, which
    // names this post on ring 3
    to_send[1].push_back(abort_event(3, 645, ST_LINK_DOWN, 6));
    wait_cycles(300);
    $display("  an abort received before the count forwarded %0d times", floods_of(645));

    // The second post waits for the count, which waits for every link
    post_held(140, 4'b0100, 0, 4 * TIMEOUT);
    wait_cycles(600);
    check(post_answered_at < 0 && dispatches.size() == 0,
          $sformatf("no answer yet: second post answered at %0d, %0d jobs started", post_answered_at,
                    dispatches.size()));
    answer(0);
    answer(1);
    answer(2);
    wait_cycles(600);
    check(post_answered_at < 0 && dispatches.size() == 0,
          $sformatf("links 0 to 2 answered: second post answered at %0d, %0d jobs started",
                    post_answered_at, dispatches.size()));

    // Link 3 answers, and the count moves by 512, the multiple of 256 nearest
    // to the difference from neighbour 0
    answer(3);
    wait_post_answer(TIMEOUT, "second post");
    wait_dispatch_number(0, 645);
    check(answer_taken[3] >= 0 && post_answered_at > answer_taken[3],
          $sformatf("second post answered at cycle %0d, after the answer of link 3 at %0d",
                    post_answered_at, answer_taken[3]));
    check(dispatch_number(0, 133) == 0, "the first post did not start under its own count");
    check(dispatch_number(3, 645) == 0, "ring 3 of 645, aborted before the count, did not start");
    model_count = 645;
    latest_use[133] = 645;
    note_post(140);
    expect_record(133, RECORD_PART_ABORT,
                  record_word(RECORD_PART_ABORT, 133, 14, 15, 15, 7, 15, 7, 1), 1'b0,
                  "ring 3 ends with status 7 at the start");
    expect_record(140, RECORD_COMPLETION,
                  record_word(RECORD_COMPLETION, 140, 15, 15, 0, 15, 15, 0, 1), 1'b0,
                  "empty post of 140 (652)");
    ask_tables(2, 5, state);
    check(state.synced && state.posted && !state.request && state.value == 20'd652
          && state.age inside {6'd20, 6'd21},
          $sformatf("after the move the unit sends %s, expected count 652 and age 20", state_text(state)));
    finish_now[0] = 1'b1;
    run_cycles[0] = 40;
    expect_record(133, RECORD_COMPLETION,
                  record_word(RECORD_COMPLETION, 133, 0, 15, 15, 7, 15, 7, 1), 1'b1,
                  "completion of 133 under the moved count");

    // an abort raised now carries the moved count
    clear_logs();
    raise_first_number(2, 645, 1'b0);
    expect_first_abort_number(2, 645, "first frame of 645 at ring 2 after the move");
    drop_first(2);

    // a first frame of the unmoved 133, 512 behind, is dropped without an event
    raise_first_number(1, 133, 1'b0);
    expect_first_dropped(1, 133, "first frame of the unmoved 133");
    drop_first(1);

    // After another reset the unit is 100 ahead of a neighbour with a count,
    // whose 216 moves its own 60 by 256
    reset_unit();
    neighbour_count[2] = '{synced: 1'b1, posted: 1'b1, request: 1'b0, age: 6'd33, value: 20'd216};
    bring_up(5);
    clear_logs();
    post_rings(60, 4'b0001, 8192);
    wait_dispatch_number(0, 316);
    check(dispatch_number(0, 60) == 0, "60 did not start under its own count");
    model_count = 316;
    latest_use[60] = 316;
    ask_tables(1, 5, state);
    check(state.synced && state.value == 20'd316 && state.age inside {6'd33, 6'd34},
          $sformatf("after a move of 256 the unit sends %s, expected count 316 and age 33",
                    state_text(state)));
    expect_record(60, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 60, 0, 15, 15, 15, 15, 0, 1),
                  1'b1, "completion of 60 under the moved count");
    end_test();
  endtask

  // Before the count a post's number is the unit's own, 133, which in the
  // neighbours' numbers is a use 512 before the one it becomes (645)
  task automatic test_count_older_abort_before_count();
    begin_test("abort of an older use received before the count");
    reset_unit();
    neighbour_count[0] = '{synced: 1'b1, posted: 1'b1, request: 1'b0, age: 6'd20, value: 20'd650};
    for (int d = 0; d < LINKS; d++) auto_answer[d] = 1'b0;
    bring_up(5);
    clear_logs();

    run_cycles[0] = 0;
    post_rings(133, 4'b0001, 8192);
    wait_cycles(300);
    to_send[2].push_back(abort_event(0, 133, ST_LINK_DOWN, 6));
    wait_cycles(300);
    $display("  an abort of 133 received before the count forwarded %0d times", floods_of(133));
    for (int d = 0; d < LINKS; d++) answer(d);
    model_count = 645;
    latest_use[133] = 645;
    wait_dispatch_number(0, 645);
    wait_cycles(100);
    check(busy[0] && abort_number(0, 645, -1) == 0, "645 runs ring 0 after an abort of 133");
    finish_now[0] = 1'b1;
    run_cycles[0] = 40;
    expect_record(133, RECORD_COMPLETION,
                  record_word(RECORD_COMPLETION, 133, 0, 15, 15, 15, 15, 0, 1), 1'b1,
                  "completion of 133 as 645");
    end_test();
  endtask

  task automatic test_count_oldest_answer();
    count_state_t state;
    int           number;
    longint       at;
    begin_test("count of the oldest answer from a neighbour that has posted");
    fresh_unit(5);
    for (int d = 0; d < LINKS; d++) auto_answer[d] = 1'b0;

    // own count 20
    post_rings(20, 4'b0001, 8192);
    wait_cycles(300);

    // A part that is not an answer, from the oldest neighbour, counts for
    // nothing. The answers come younger (10), older (30), from a neighbour
    // that has not posted (50) and in between (20).
    to_send[2].push_back(counted_table_frame(0, 1'b1, 5,
        '{synced: 1'b1, posted: 1'b1, request: 1'b0, age: 6'd60, value: 20'd789}));
    wait_cycles(200);
    neighbour_count[0] = '{synced: 1'b1, posted: 1'b1, request: 1'b0, age: 6'd10, value: 20'd279};
    answer(0);
    wait_cycles(200);
    neighbour_count[1] = '{synced: 1'b1, posted: 1'b1, request: 1'b0, age: 6'd30, value: 20'd530};
    answer(1);
    wait_cycles(200);
    neighbour_count[3] = '{synced: 1'b1, posted: 1'b0, request: 1'b0, age: 6'd50, value: 20'd1044};
    answer(3);
    wait_cycles(300);
    check(dispatches.size() == 0, "nothing started while link 2 has not answered");
    neighbour_count[2] = '{synced: 1'b1, posted: 1'b1, request: 1'b0, age: 6'd20, value: 20'd788};
    answer(2);

    // 530 with age 30 moves 20 by 512
    first_job(0, TIMEOUT, number, at);
    check(number == 532, $sformatf("20 started as %0d, expected 532 from the answer of age 30", number));
    model_count = 532;
    latest_use[20] = 532;
    ask_tables(3, 5, state);
    check(state.synced && state.posted && state.value == 20'd532 && state.age inside {6'd30, 6'd31},
          $sformatf("the unit sends %s, expected count 532 and age 30", state_text(state)));
    expect_record(20, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 20, 0, 15, 15, 15, 15, 0, 1),
                  1'b1, "completion of 20 under the taken count");
    end_test();
  endtask

  // One exchange period of the unit, 1000 us of core cycles
  localparam int EXCHANGE_CYCLES = 75000;

  task automatic test_count_no_answer();
    count_state_t state;
    int           number;
    longint       at;
    longint       posted_at;
    int           requests_before [LINKS];
    begin_test("own count kept when no link answers for two exchange periods, then asked again");
    fresh_unit(5);
    for (int d = 0; d < LINKS; d++) auto_answer[d] = 1'b0;

    post_rings(200, 4'b0001, 8192);
    posted_at = cycle;
    post_held(201, 4'b0010, 0, 2 * EXCHANGE_CYCLES + 2000);
    first_job(0, 2 * EXCHANGE_CYCLES + 2000, number, at);
    $display("  first job %0d cycles (%0d us) after the first post, second post answered after %0d",
             at - posted_at, (at - posted_at) / 75, post_answered_at - posted_at);
    check(at >= posted_at + EXCHANGE_CYCLES - 100 && at <= posted_at + 2 * EXCHANGE_CYCLES + 400,
          $sformatf("first job %0d cycles after the post, expected 1 to 2 exchange periods",
                    at - posted_at));
    check(number == 200, $sformatf("200 started as %0d, expected its own count 200", number));
    check(post_answered_at >= posted_at + EXCHANGE_CYCLES - 100,
          $sformatf("second post answered %0d cycles after the first, expected one exchange period or more",
                    post_answered_at - posted_at));
    wait_post_answer(1000, "second post");
    note_post(201);
    ask_tables(2, 5, state);
    check(state.synced && state.posted && !state.request && state.value == 20'd201,
          $sformatf("after two periods with no answer the unit sends %s, expected count 201",
                    state_text(state)));
    expect_record(200, RECORD_COMPLETION,
                  record_word(RECORD_COMPLETION, 200, 0, 15, 15, 15, 15, 0, 1), 1'b1, "completion of 200");
    expect_record(201, RECORD_COMPLETION,
                  record_word(RECORD_COMPLETION, 201, 15, 0, 15, 15, 15, 0, 1), 1'b0, "empty post of 201");

    // A part from a neighbour with a count, 256 + 4 ahead, makes it ask again,
    // and the answers move it to 457
    foreach (requests_before[d]) requests_before[d] = requests_seen[d];
    for (int d = 0; d < LINKS; d++) auto_answer[d] = 1'b1;
    neighbour_count[2] = '{synced: 1'b1, posted: 1'b1, request: 1'b0, age: 6'd12, value: 20'd461};
    to_send[2].push_back(counted_table_frame(0, 1'b1, 5, neighbour_count[2]));
    wait_cycles(800);
    check(requests_on_every_link(requests_before),
          "after no answer, a part from a neighbour with a count makes it ask again");
    ask_tables(1, 5, state);
    check(state.synced && state.posted && !state.request && state.value == 20'd457
          && state.age inside {6'd12, 6'd13},
          $sformatf("after the answers the unit sends %s, expected count 457 and age 12", state_text(state)));
    model_count = 457;
    latest_use[201] = 457;
    post_rings(202, 4'b0001, 8192);
    wait_dispatch_number(0, 458);
    expect_record(202, RECORD_COMPLETION,
                  record_word(RECORD_COMPLETION, 202, 0, 15, 15, 15, 15, 0, 1), 1'b1, "completion of 202 (458)");
    end_test();
  endtask

  task automatic test_count_asks_again();
    count_state_t state;
    int           requests_before [LINKS];
    begin_test("own count kept, then taken from a neighbour that has one");
    fresh_unit(5);

    // A rejected post with a flood counts. Neighbours without a count answer,
    // so the unit keeps its own and does not ask again later.
    post(0, 1 << 24, 8192, post_value(0, 3, 4'b0001, 1, 0, 10));
    expect_record(10, RECORD_COMPLETION, 64'h0000_0016_0AFF_FFF1, 1'b0, "post of 10 with op 3");
    ask_tables(2, 5, state);
    check(state.synced && state.posted && !state.request && state.value == 20'd10,
          $sformatf("after the rejected post the unit sends %s", state_text(state)));

    // neither a part from a neighbour that has posted without a count nor one
    // from a neighbour with a count makes a unit that was answered ask again
    foreach (requests_before[d]) requests_before[d] = requests_seen[d];
    to_send[3].push_back(counted_table_frame(0, 1'b1, 5,
        '{synced: 1'b0, posted: 1'b1, request: 1'b0, age: 6'd0, value: 20'd140}));
    to_send[1].push_back(counted_table_frame(0, 1'b1, 5,
        '{synced: 1'b1, posted: 1'b1, request: 1'b0, age: 6'd7, value: 20'd9482}));
    wait_cycles(800);
    for (int d = 0; d < LINKS; d++)
      check(requests_seen[d] == requests_before[d],
            $sformatf("%0d requests on link %0d from a unit that its neighbours answered",
                      requests_seen[d] - requests_before[d], d));

    // A unit that no link answers keeps its own count after two exchange
    // periods, and then asks again on a part from a neighbour with a count
    fresh_unit(5);
    for (int d = 0; d < LINKS; d++) auto_answer[d] = 1'b0;
    post(0, 1 << 24, 8192, post_value(0, 3, 4'b0001, 1, 0, 10));
    expect_record(10, RECORD_COMPLETION, 64'h0000_0016_0AFF_FFF1, 1'b0, "post of 10 with op 3 again");
    wait_cycles(2 * EXCHANGE_CYCLES + 2000);
    for (int d = 0; d < LINKS; d++) auto_answer[d] = 1'b1;
    foreach (requests_before[d]) requests_before[d] = requests_seen[d];

    // A part from a neighbour with a count, 37 x 256 ahead, makes it ask
    // again, and the answers move it to 9482
    neighbour_count[1] = '{synced: 1'b1, posted: 1'b1, request: 1'b0, age: 6'd7, value: 20'd9482};
    to_send[1].push_back(counted_table_frame(0, 1'b1, 5, neighbour_count[1]));
    wait_cycles(800);
    check(requests_on_every_link(requests_before), "a part from a neighbour with a count makes it ask again");
    ask_tables(2, 5, state);
    check(state.synced && state.posted && !state.request && state.value == 20'd9482
          && state.age inside {6'd7, 6'd8},
          $sformatf("after the answers the unit sends %s, expected count 9482 and age 7", state_text(state)));
    model_count = 9482;
    latest_use[10] = 9482;

    // 11 follows as 9483, and its aborts carry all 20 bits
    run_cycles[0] = 0;
    post_rings(11, 4'b0001, 8192);
    wait_dispatch_number(0, 9483);
    clear_logs();
    raise_first_number(2, 9483, 1'b0);
    expect_first_abort_number(2, 9483, "first frame of 9483 at ring 2");
    drop_first(2);
    finish_now[0] = 1'b1;
    run_cycles[0] = 40;
    expect_record(11, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 11, 0, 15, 15, 15, 15, 0, 1),
                  1'b1, "completion of 11");
    end_test();
  endtask

  task automatic test_count_rejected_post();
    begin_test("a post rejected for a number in use counts");
    fresh_unit(5);

    // 0 runs ring 0 and 100 follows empty
    run_cycles[0] = 0;
    post_rings(0, 4'b0001, 16384);
    wait_dispatch(0, 0);
    post_rings(100, 4'b0010, 0);
    expect_record(100, RECORD_COMPLETION,
                  record_word(RECORD_COMPLETION, 100, 15, 0, 15, 15, 15, 0, 1), 1'b0, "empty post of 100");

    // 0 again is rejected for reason 10, floods nothing and counts 256
    clear_logs();
    post_rings(0, 4'b0001, 16384);
    expect_record(0, RECORD_COMPLETION, 64'h0000_00A6_00FF_FFF1, 1'b0, "0 again rejected with reason 10");
    check(model_count == 256, $sformatf("testbench count %0d after 0, 100 and 0", model_count));
    wait_cycles(300);
    check(floods_of(0) == 0 && floods_of(256) == 0,
          $sformatf("the rejection flooded %0d events", floods_of(0) + floods_of(256)));

    // 150 follows as 406, where it would be 150 had the rejection not counted
    run_cycles[2] = 0;
    post_rings(150, 4'b0100, 8192);
    check(model_count == 406, $sformatf("testbench count %0d at 150", model_count));
    wait_dispatch_number(2, 406);
    check(dispatch_number(2, 150) == 0, "150 not started as 150");

    clear_logs();
    to_send[1].push_back(abort_event(2, 150, ST_LINK_DOWN, 6));
    wait_cycles(400);
    check(busy[2] && abort_number(2, 406, -1) == 0 && records.size() == 0,
          "an abort of 150 that leaves out the rejection misses 406");
    to_send[1].push_back(abort_event(2, 406, ST_LINK_DOWN, 6));
    expect_record(150, RECORD_COMPLETION,
                  record_word(RECORD_COMPLETION, 150, 15, 15, 1, 15, 15, 1, 1), 1'b0,
                  "an abort of 406 ends 150");
    check(abort_number(2, 406, ST_LINK_DOWN) == 1, "406 aborted once with status 1");
    run_cycles[2] = 40;

    // the rejected use is not the running one, which completes with 0
    to_send[3].push_back(abort_event(0, 256, ST_LINK_DOWN, 6));
    wait_cycles(400);
    clear_logs();
    run_cycles[0] = 40;
    finish_now[0] = 1'b1;
    expect_record(0, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 0, 0, 15, 15, 15, 15, 0, 1),
                  1'b1, "the first 0 completes");
    end_test();
  endtask

  task automatic test_events_beyond_reach();
    int seq;
    begin_test("abort events beyond reach of the last post");
    fresh_unit(5);

    // X = 137 runs ring 0 and Y = 138 ring 2
    post_rings(10, 4'b0010, 0);
    run_cycles[0] = 0;
    run_cycles[2] = 0;
    post_rings(137, 4'b0001, 8192);
    post_rings(138, 4'b0100, 8192);
    wait_dispatch(0, 137);
    wait_dispatch(2, 138);

    // counts 8192 from X name it in 13 bits only
    clear_logs();
    to_send[1].push_back(abort_event(0, 137 + 8192, ST_LINK_DOWN, 6));
    to_send[2].push_back(abort_event(0, (137 - 8192) & COUNT_MASK, ST_LINK_DOWN, 6));
    wait_cycles(400);
    check(busy[0] && abort_number(0, 137, -1) == 0, "X runs on after events 8192 ahead and behind");
    check(floods_of(137 + 8192) == 0 && floods_of((137 - 8192) & COUNT_MASK) == 0,
          "events 8192 ahead and behind are not forwarded");

    // 127 ahead of the last post is taken, 128 ahead is not
    to_send[1].push_back(abort_event(3, 138 + 127, ST_LINK_DOWN, 6));
    to_send[1].push_back(abort_event(3, 138 + 128, ST_LINK_DOWN, 6));
    wait_cycles(400);
    check(count_events(0, 3, 265, ST_LINK_DOWN) == 1, "an event 127 ahead is forwarded");
    check(count_events(0, 3, 266, -1) == 0, "an event 128 ahead is not forwarded");

    // once the count is 265, 266 is in reach and its mark proves to be clear
    post_rings(9, 4'b0010, 0);
    expect_record(9, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 9, 15, 0, 15, 15, 15, 0, 1),
                  1'b0, "empty post of 9 (265)");
    clear_logs();
    to_send[1].push_back(abort_event(3, 266, ST_LINK_DOWN, 6));
    wait_cycles(400);
    check(count_events(0, 3, 266, ST_LINK_DOWN) == 1, "the event once 128 ahead was not marked");

    // 31 more posts take the count to 4106, 3969 past X and 3968 past Y
    for (int k = 0; k < 31; k++) begin
      seq = (model_count + (k == 30 ? 31 : 127)) & 255;
      post_rings(seq, 4'b0010, 0);
      expect_record(seq, RECORD_COMPLETION,
                    record_word(RECORD_COMPLETION, seq, 15, 0, 15, 15, 15, 0, 1), 1'b0,
                    $sformatf("empty post %0d (%0d)", seq, model_count));
    end
    check(model_count == 4106, $sformatf("testbench count %0d, expected 4106", model_count));
    clear_logs();
    to_send[1].push_back(abort_event(0, 137, ST_LINK_DOWN, 6));
    wait_cycles(400);
    check(abort_number(0, 137, ST_LINK_DOWN) == 1 && !busy[0],
          "an event of the running X, 3969 behind the last post, ends X");
    for (int d = 0; d < LINKS; d++)
      check(count_events(d, 0, 137, ST_LINK_DOWN) == (d == 1 ? 0 : 1),
            $sformatf("the event of X forwarded on link %0d %0d times", d,
                      count_events(d, 0, 137, ST_LINK_DOWN)));
    to_send[1].push_back(abort_event(2, 138, ST_LINK_DOWN, 6));
    wait_cycles(400);
    check(abort_number(2, 138, ST_LINK_DOWN) == 1 && !busy[2],
          "an event of Y, 3968 behind the last post, ends Y");
    for (int d = 0; d < LINKS; d++)
      check(count_events(d, 2, 138, ST_LINK_DOWN) == (d == 1 ? 0 : 1),
            $sformatf("the event of Y forwarded on link %0d %0d times", d,
                      count_events(d, 2, 138, ST_LINK_DOWN)));
    expect_record(138, RECORD_COMPLETION,
                  record_word(RECORD_COMPLETION, 138, 15, 15, 1, 15, 15, 1, 1), 1'b0, "Y ended with 1");
    expect_record(137, RECORD_COMPLETION,
                  record_word(RECORD_COMPLETION, 137, 1, 15, 15, 15, 15, 1, 1), 1'b0, "X ended with 1");
    for (int p = 0; p < PARTS; p++) run_cycles[p] = 40;
    end_test();
  endtask

  task automatic test_number_wrap();
    int seq;
    begin_test("a use 8192 after a marked one starts clean");
    fresh_unit(5);

    // the use 100 of coll_seq 100 is aborted on ring 0 before it is posted
    post_rings(10, 4'b0010, 0);
    expect_record(10, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 10, 15, 0, 15, 15, 15, 0, 1),
                  1'b0, "empty post of 10");
    set_marks_counts(0, '{100});

    // 65 posts 127 apart, none of coll_seq 100, take the count to 8265
    for (int k = 0; k < 65; k++) begin
      seq = (model_count + 127) & 255;
      post_rings(seq, 4'b0010, 0);
      expect_record(seq, RECORD_COMPLETION,
                    record_word(RECORD_COMPLETION, seq, 15, 0, 15, 15, 15, 0, 1), 1'b0,
                    $sformatf("empty post %0d (%0d)", seq, model_count));
    end
    check(model_count == 8265, $sformatf("testbench count %0d, expected 8265", model_count));

    // 100 as 8292 has the 13-bit number of the aborted use and runs
    clear_logs();
    run_cycles[0] = 0;
    post_rings(100, 4'b0001, 8192);
    wait_dispatch_number(0, 8292);
    raise_first_number(2, 8292, 1'b0);
    expect_first_abort_number(2, 8292, "first frame of 8292 at ring 2");
    drop_first(2);
    run_cycles[0] = 40;
    finish_now[0] = 1'b1;
    expect_record(100, RECORD_COMPLETION,
                  record_word(RECORD_COMPLETION, 100, 0, 15, 15, 15, 15, 0, 1), 1'b1,
                  "100 as 8292 runs ring 0");
    end_test();
  endtask

  task automatic test_marks_before_first_post();
    begin_test("aborts received before the first post");
    fresh_unit(5);

    // The other nodes post 10, 100 and 200 and abort 100 on ring 0 and 200 on
    // ring 1 before this node has posted
    set_marks_counts(0, '{100});
    set_marks_counts(1, '{200});
    post_rings(10, 4'b0001, 0);
    expect_record(10, RECORD_COMPLETION, record_word(RECORD_COMPLETION, 10, 0, 15, 15, 15, 15, 0, 1),
                  1'b0, "empty post of 10");
    post_rings(100, 4'b1001, 8192);
    expect_record(100, RECORD_COMPLETION,
                  record_word(RECORD_COMPLETION, 100, 7, 15, 15, 0, 15, 7, 1), 1'b1,
                  "100 ends ring 0 with status 7");
    post_rings(200, 4'b1010, 8192);
    expect_record(200, RECORD_COMPLETION,
                  record_word(RECORD_COMPLETION, 200, 15, 7, 15, 0, 15, 7, 1), 1'b1,
                  "200 ends ring 1 with status 7");
    end_test();
  endtask

  // Sequence, or with +test=NAME the tests whose task name contains NAME

  string only = "";

  function automatic bit selected(input string name);
    if (only == "") return 1'b1;
    for (int i = 0; i + only.len() <= name.len(); i++)
      if (name.substr(i, i + only.len() - 1) == only) return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("test=%s", only));

    wait_cycles(5);
    rst_aon_n = 1'b1;
    wait_cycles(5);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(50);

    if (selected("test_ecc_inject")) test_ecc_inject();
    if (selected("test_late_abort")) test_late_abort();
    if (selected("test_marks")) test_marks();
    if (selected("test_queue_depth")) test_queue_depth();
    if (selected("test_local_edges")) test_local_edges();
    if (selected("test_part_records")) test_part_records();
    if (selected("test_polled_hold")) test_polled_hold();
    if (selected("test_first_frame_not_run")) test_first_frame_not_run();
    if (selected("test_first_frame_before_start")) test_first_frame_before_start();
    if (selected("test_first_frame_own_part")) test_first_frame_own_part();
    if (selected("test_first_frame_window")) test_first_frame_window();
    if (selected("test_first_frame_recursive_doubling")) test_first_frame_recursive_doubling();
    if (selected("test_first_frame_held")) test_first_frame_held();
    if (selected("test_forward_idle")) test_forward_idle();
    if (selected("test_forward_behind_tables")) test_forward_behind_tables();
    if (selected("test_part_abort_handover")) test_part_abort_handover();
    if (selected("test_part_abort_push")) test_part_abort_push();
    if (selected("test_part_abort_behind_other")) test_part_abort_behind_other();
    if (selected("test_start_window")) test_start_window();
    if (selected("test_queued_first_frame")) test_queued_first_frame();
    if (selected("test_queued_abort")) test_queued_abort();
    if (selected("test_late_abort_after_moving_on")) test_late_abort_after_moving_on();
    if (selected("test_late_abort_beside_next_use")) test_late_abort_beside_next_use();
    if (selected("test_late_abort_far_behind")) test_late_abort_far_behind();
    if (selected("test_late_copy_of_flood")) test_late_copy_of_flood();
    if (selected("test_late_abort_after_close_releases")) test_late_abort_after_close_releases();
    if (selected("test_abort_of_running_behind_queue")) test_abort_of_running_behind_queue();
    if (selected("test_abort_of_next_use")) test_abort_of_next_use();
    if (selected("test_first_frame_old_use")) test_first_frame_old_use();
    if (selected("test_count_after_core_reset")) test_count_after_core_reset();
    if (selected("test_count_older_abort_before_count")) test_count_older_abort_before_count();
    if (selected("test_count_oldest_answer")) test_count_oldest_answer();
    if (selected("test_count_no_answer")) test_count_no_answer();
    if (selected("test_count_asks_again")) test_count_asks_again();
    if (selected("test_count_rejected_post")) test_count_rejected_post();
    if (selected("test_events_beyond_reach")) test_events_beyond_reach();
    if (selected("test_number_wrap")) test_number_wrap();
    if (selected("test_marks_before_first_post")) test_marks_before_first_post();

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
