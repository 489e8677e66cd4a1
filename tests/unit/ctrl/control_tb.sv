// Control unit testbench: the unit as node 0 among models of the five engines,
// the host DMA and the VC 2 side of its four neighbours
`timescale 1ns / 1ps

module control_tb;

  import ar_pkg::*;
  import control_pkg::*;

  import "DPI-C" function void control_tb_exit(input int status);

  localparam int REPORT_LIMIT = 40;
  localparam int TIMEOUT      = 20000;

  // A read is answered a few cycles after it is taken, and a counter read
  // waits at most one round of the 23 counter visits more
  localparam int READ_WAIT_MAX = 30;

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
  logic                      evt_send;
  logic [127:0]              evt_data;
  logic                      evt_passed = 1'b0;
  logic [3:0]                evt_passed_kind = '0;
  logic [7:0]                evt_passed_seq = '0;
  logic [PARTS-1:0]          ecc_inject_request;
  logic                      ecc_inject_double;
  logic [PARTS-1:0]          ecc_inject_taken = '0;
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

  // Results

  int    passed = 0;
  int    failed = 0;
  int    reported = 0;
  string test_name = "";

  bit verbose = 1'b0;

  function automatic void check(input bit condition, input string message);
    if (verbose) $display("  cycle %0d [%s] %s: %s", cycle, test_name, condition ? "ok" : "FAILED",
                          message);
    if (condition) passed++;
    else begin
      failed++;
      if (reported < REPORT_LIMIT)
        $display("FAIL [%s] cycle %0d: %s", test_name, cycle, message);
      else if (reported == REPORT_LIMIT)
        $display("further failures are counted but not printed");
      reported++;
    end
  endfunction

  // Reference digest, bit-serial CRC-16 with polynomial 0x1021 and initial value
  // 0xFFFF over the top `bits` bits of `message`, most significant first

  function automatic logic [15:0] crc16(input logic [71:0] message, input int bits);
    logic [15:0] crc = 16'hFFFF;
    for (int i = bits - 1; i >= 0; i--) begin
      logic top = crc[15] ^ message[i];
      crc = {crc[14:0], 1'b0};
      if (top) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [15:0] expected_digest(input logic [31:0] len, input int fmt, input int op,
                                                  input int alg, input int mask, input int seg,
                                                  input int seq);
    return crc16(72'({len, 2'(fmt), 2'(op), 2'(alg), 4'(mask), 2'(seg), 8'(seq)}), 52);
  endfunction

  // Engines: a part takes a job when idle, ends it after run_cycles (0 never),
  // and ends it 3 cycles after an abort for its job

  int               run_cycles [PARTS];
  status_e          end_status [PARTS];
  bit               auto_progress [PARTS];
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
  coll_num_t  mark_clears [$];

  initial
    for (int p = 0; p < PARTS; p++) begin
      run_cycles[p]      = 40;
      end_status[p]      = ST_OK;
      auto_progress[p]   = 1'b0;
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
          if (auto_progress[p] && cycle % 64 == 0) progress[p] <= 1'b1;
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
        if (p == 0 && mark_clear_valid) mark_clears.push_back(mark_clear_seq);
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

  // Host DMA: takes records with random stalls unless told to hold them

  typedef struct packed {
    logic        ordered;
    logic [63:0] word1;
    logic [63:0] word0;
    longint      at;
  } record_t;

  record_t records [$];
  bit      hold_records = 1'b0;

  // A record taken with evt_send low is only announced back on evt_passed,
  // after a random delay standing for the writes ahead of it. A part-abort or
  // late-abort record that is sent is announced too, as its packet starts.
  logic [11:0] notices [$];
  int          notice_wait = 0;

  always @(posedge clk) begin
    if (evt_valid && evt_ready) begin
      if (evt_send)
        records.push_back('{ordered: evt_ordered, word1: evt_data[127:64], word0: evt_data[63:0],
                            at: cycle});
      if (!evt_send || evt_data[3:0] inside {4'd3, 4'd4})
        notices.push_back({evt_data[3:0], evt_data[31:24]});
    end
    evt_ready  <= !hold_records && ($urandom_range(3) != 0);
    evt_passed <= 1'b0;
    if (notice_wait > 0) notice_wait--;
    else if (notices.size() != 0) begin
      evt_passed      <= 1'b1;
      {evt_passed_kind, evt_passed_seq} <= notices.pop_front();
      notice_wait = $urandom_range(20);
    end
  end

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

  bit     tx_stall [LINKS];

  // A neighbour answers a table that asks for its count with its own four
  // parts, whose entries are all unknown
  bit          auto_answer = 1'b1;
  count_info_t neighbour_count [LINKS];

  initial
    for (int d = 0; d < LINKS; d++) begin
      building[d] = '0;
      rx_busy[d]  = 1'b0;
      tx_stall[d] = 1'b0;
      neighbour_count[d] = '0;
    end

  always @(posedge clk)
    for (int d = 0; d < LINKS; d++) begin
      if (ctrl_tx_valid[d] && ctrl_tx_ready[d]) begin
        building[d].data[building[d].beats] = ctrl_tx_data[d];
        building[d].beats++;
        if (ctrl_tx_last[d]) begin
          building[d].hdr = ctrl_tx_hdr[d];
          sent[d].push_back(building[d]);
          if (auto_answer && building[d].hdr.step == MSG_TABLE && building[d].hdr.frame == '0
              && building[d].hdr.aux[6])
            for (int q = 0; q < 4; q++) begin
              count_info_t answer;
              answer = neighbour_count[d];
              answer.answer = 1'b1;
              to_send[d].push_back(table_frame(q, 1'b0, 0, answer));
            end
          building[d] = '0;
        end
      end
      if (!link_up[d]) building[d] = '0;
      ctrl_tx_ready[d] <= link_up[d] && !tx_stall[d] && $urandom_range(4) != 0;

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

  // An abort event names its use by the 20-bit count
  function automatic frame_t abort_frame(input int part, input logic [19:0] count,
                                         input status_e status, input int origin);
    frame_t frame = control_frame(MSG_ABORT);
    frame.hdr.coll_seq = count[7:0];
    frame.hdr.seq_high = count[12:8];
    frame.hdr.frame    = {status, 3'(part)};
    frame.hdr.aux      = {count[19:13], 5'd0, 4'(origin)};
    return frame;
  endfunction

  function automatic logic [19:0] frame_count(input frame_hdr_t hdr);
    return {hdr.aux[15:9], hdr.seq_high, hdr.coll_seq};
  endfunction

  function automatic frame_t edge_frame(input int index, input bit up, input int version);
    frame_t frame = control_frame(MSG_EDGE);
    frame.hdr.frame = 6'(index);
    frame.hdr.phase = up;
    frame.hdr.aux   = 16'(version);
    return frame;
  endfunction

  // A table part with every edge at the same state and version, from a
  // neighbour with no count unless one is given. Version 0 leaves every entry
  // unknown.
  function automatic frame_t table_frame(input int part, input bit up, input int version,
                                         input count_info_t count = '0);
    frame_t frame = control_frame(MSG_TABLE);
    frame.hdr.len      = 9'd32;
    frame.hdr.frame    = 6'(part);
    frame.hdr.phase    = count.answer;
    frame.hdr.coll_seq = count.value[7:0];
    frame.hdr.seq_high = count.value[12:8];
    frame.hdr.aux      = {count.value[19:13], count.synced, count.posted, count.request, count.age};
    frame.beats        = 3'd4;
    for (int b = 0; b < 4; b++)
      frame.data[b] = {2{15'd0, up, 16'(version)}};
    return frame;
  endfunction

  function automatic count_info_t table_count(input frame_hdr_t hdr);
    return '{synced: hdr.aux[8], posted: hdr.aux[7], request: hdr.aux[6], answer: hdr.phase,
             age: hdr.aux[5:0], value: frame_count(hdr)};
  endfunction

  // Sent frames that match a message

  function automatic int count_aborts(input int d, input int part, input int seq,
                                      input status_e status);
    int n = 0;
    foreach (sent[d][i])
      if (sent[d][i].hdr.step == MSG_ABORT && sent[d][i].hdr.frame[2:0] == 3'(part)
          && frame_count(sent[d][i].hdr) == count_near(seq) && sent[d][i].hdr.aux[8:4] == '0
          && sent[d][i].hdr.frame[5:3] == status && sent[d][i].hdr.len == '0
          && sent[d][i].hdr.vc == VC_CTRL && sent[d][i].hdr.kind == KIND_EVENT)
        n++;
    return n;
  endfunction

  function automatic int count_any_aborts(input int d);
    int n = 0;
    foreach (sent[d][i])
      if (sent[d][i].hdr.step == MSG_ABORT) n++;
    return n;
  endfunction

  function automatic int count_edges(input int d, input int index, input bit up, input int version);
    int n = 0;
    foreach (sent[d][i])
      if (sent[d][i].hdr.step == MSG_EDGE && sent[d][i].hdr.frame == 6'(index)
          && sent[d][i].hdr.phase == up && sent[d][i].hdr.aux == 16'(version))
        n++;
    return n;
  endfunction

  function automatic int count_edge_any(input int d, input int index);
    int n = 0;
    foreach (sent[d][i])
      if (sent[d][i].hdr.step == MSG_EDGE && sent[d][i].hdr.frame == 6'(index)) n++;
    return n;
  endfunction

  function automatic int count_tables(input int d);
    int n = 0;
    foreach (sent[d][i])
      if (sent[d][i].hdr.step == MSG_TABLE && sent[d][i].beats == 3'd4
          && sent[d][i].hdr.len == 9'd32)
        n++;
    return n;
  endfunction

  // Table parts sent on a link whose header carries this count state
  function automatic int count_tables_with(input int d, input count_info_t count);
    int n = 0;
    foreach (sent[d][i])
      if (sent[d][i].hdr.step == MSG_TABLE && sent[d][i].beats == 3'd4
          && table_count(sent[d][i].hdr) == count)
        n++;
    return n;
  endfunction

  function automatic void clear_logs();
    for (int d = 0; d < LINKS; d++) sent[d].delete();
    dispatches.delete();
    aborts.delete();
    mark_clears.delete();
    records.delete();
  endfunction

  // Count of posts as the node must keep it. Every post that gets a record
  // moves it by its distance from the previous one, 256 for the same
  // coll_seq, and the first after a core reset starts it.
  bit          model_posted = 1'b0;
  logic [19:0] model_count  = '0;

  function automatic void count_post(input int seq);
    logic [7:0] step;
    step = 8'(seq) - model_count[7:0];
    if (!model_posted)   model_count = 20'(8'(seq));
    else if (step == '0) model_count = model_count + 20'd256;
    else                 model_count = model_count + 20'(step);
    model_posted = 1'b1;
  endfunction

  // The use of a coll_seq from 128 behind the last post to 127 ahead of it,
  // which is the one the other nodes name while every node keeps the posting
  // rules
  function automatic logic [19:0] count_near(input int seq);
    logic [7:0] ahead;
    ahead = 8'(seq) - model_count[7:0];
    return model_count + {{12{ahead[7]}}, ahead};
  endfunction

  function automatic coll_num_t number_near(input int seq);
    return count_near(seq)[NUM_W-1:0];
  endfunction

  // Register bus

  int read_wait_worst = 0;
  int read_wait_addr  = 0;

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
    if (!write && waited > read_wait_worst) begin
      read_wait_worst = waited;
      read_wait_addr  = int'(addr);
    end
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

  // Descriptors

  function automatic logic [63:0] post_value(input int fmt, input int op, input int mask,
                                             input int alg, input int seg, input int seq);
    return 64'({8'(seq), 4'd0, 2'(seg), 2'(alg), 4'(mask), 2'(op), 2'(fmt)});
  endfunction

  // A post dropped without a record, for want of a slot or of room, does not count
  task automatic post(input longint src, input longint dst, input longint len,
                      input logic [63:0] value, input bit counted = 1'b1);
    write_reg(ADDR_DESC_SRC, 64'(src));
    write_reg(ADDR_DESC_DST, 64'(dst));
    write_reg(ADDR_DESC_LEN, 64'(len));
    write_reg(ADDR_DESC_POST, value);
    if (counted) count_post(int'(value[23:16]));
  endtask

  // Waits for the pushed record of a collective and returns it
  task automatic wait_record(input int seq, input logic [3:0] kind, output record_t record,
                             output bit found);
    int waited = 0;
    found = 1'b0;
    while (!found && waited < 4 * TIMEOUT) begin
      foreach (records[i])
        if (!found && records[i].word0[3:0] == kind && records[i].word0[31:24] == 8'(seq)) begin
          record = records[i];
          found  = 1'b1;
        end
      if (!found) begin
        @(posedge clk);
        waited++;
      end
    end
    check(found, $sformatf("no record of kind %0d for collective %0d", kind, seq));
  endtask

  function automatic logic [63:0] completion(input int seq, input logic [3:0] r0, input logic [3:0] r1,
                                             input logic [3:0] r2, input logic [3:0] r3,
                                             input logic [3:0] rd, input logic [3:0] summary,
                                             input logic [3:0] reason, input logic [1:0] alg);
    return {22'd0, alg, reason, summary, 8'(seq), r0, r1, r2, r3, rd, 4'd1};
  endfunction

  task automatic expect_completion(input int seq, input logic [63:0] expected, input bit ordered,
                                   input string what);
    record_t record;
    bit      found;
    wait_record(seq, 4'd1, record, found);
    if (found) begin
      check(record.word0 == expected, $sformatf("%s: record 0x%016x, expected 0x%016x", what,
                                                record.word0, expected));
      check(record.ordered == ordered, $sformatf("%s: ordered %0d, expected %0d", what,
                                                 record.ordered, ordered));
    end
  endtask

  function automatic int dispatch_count(input int part, input int seq);
    int n = 0;
    foreach (dispatches[i])
      if (dispatches[i].part == 3'(part) && dispatches[i].job.coll_seq == number_near(seq)) n++;
    return n;
  endfunction

  // A post is answered before its start, which waits while the sequencer clears
  // marks, so a test that acts on a running part first waits for its job
  task automatic wait_started(input int part, input int seq);
    for (int i = 0; i < 400 && dispatch_count(part, seq) == 0; i++) @(posedge clk);
  endtask

  function automatic int abort_count(input int part, input int seq, input status_e status);
    int n = 0;
    foreach (aborts[i])
      if (aborts[i].part == 3'(part) && aborts[i].coll_seq == number_near(seq)
          && aborts[i].status == status)
        n++;
    return n;
  endfunction

  task automatic wait_idle_engines();
    int waited = 0;
    while (waited < 4 * TIMEOUT && (busy[0] || busy[1] || busy[2] || busy[3] || busy[4])) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // Resets and bring-up

  task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    model_posted = 1'b0;
    wait_cycles(cycles);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Own links up, then every edge learned up at `version` from neighbour 0
  task automatic bring_up(input int version);
    int waited = 0;
    link_up = '1;
    wait_cycles(20);
    for (int q = 0; q < 4; q++) to_send[0].push_back(table_frame(q, 1'b1, version));
    while (waited < TIMEOUT && !(dut.u_core.all_up && to_send[0].size() == 0)) begin
      @(posedge clk);
      waited++;
    end
    // the learned entries are flooded and the table parts sent
    wait_cycles(600);
    check(dut.u_core.all_up, "edge table did not come up");
  endtask

  // Tests

  task automatic test_registers();
    logic [63:0] value;
    bit          error;
    test_name = "registers";

    expect_reg(ADDR_ID, 64'h0000_0100_4555_4152, "ID");
    expect_reg(ADDR_NODE, 64'h0000_0000_0000_0000, "NODE before the links");
    expect_reg(ADDR_CONTROL, 64'h1F00, "CONTROL at reset");
    expect_reg(ADDR_RD_THRESHOLD, 64'd4096, "RD_THRESHOLD at reset");
    expect_reg(ADDR_WATCHDOG, 64'd10000, "WATCHDOG at reset");
    expect_reg(ADDR_DESC_STATUS, 64'd16, "DESC_STATUS at reset");
    expect_reg(ADDR_COMPLETION, 64'd0, "COMPLETION empty");

    write_reg(ADDR_RD_THRESHOLD, 64'd10000);
    expect_reg(ADDR_RD_THRESHOLD, 64'd8192, "RD_THRESHOLD above the limit");
    write_reg(ADDR_RD_THRESHOLD, 64'h1_0000_0100);
    expect_reg(ADDR_RD_THRESHOLD, 64'd8192, "RD_THRESHOLD far above the limit");
    write_reg(ADDR_RD_THRESHOLD, 64'd300);
    expect_reg(ADDR_RD_THRESHOLD, 64'd300, "RD_THRESHOLD in range");
    write_reg(ADDR_RD_THRESHOLD, 64'd4096);

    write_reg(ADDR_WATCHDOG, 64'd5);
    expect_reg(ADDR_WATCHDOG, 64'd100, "WATCHDOG below the limit");
    write_reg(ADDR_WATCHDOG, 64'd1 << 21);
    expect_reg(ADDR_WATCHDOG, 64'd1048575, "WATCHDOG above the limit");
    write_reg(ADDR_WATCHDOG, 64'd777);
    expect_reg(ADDR_WATCHDOG, 64'd777, "WATCHDOG in range");
    write_reg(ADDR_WATCHDOG, 64'd10000);

    write_reg(ADDR_DESC_SRC, 64'hDEAD_BEEF_0123_4568);
    write_reg(ADDR_DESC_DST, 64'h0000_0000_0000_1000);
    write_reg(ADDR_DESC_LEN, 64'h8000_0000_0000_0001);
    expect_reg(ADDR_DESC_SRC, 64'hDEAD_BEEF_0123_4568, "DESC_SRC");
    expect_reg(ADDR_DESC_DST, 64'h0000_0000_0000_1000, "DESC_DST");
    expect_reg(ADDR_DESC_LEN, 64'h8000_0000_0000_0001, "DESC_LEN");
    expect_reg(ADDR_DESC_POST, 64'd0, "DESC_POST reads zero");

    // read-only, write-only and missing registers
    write_reg(ADDR_ID, 64'd0);
    expect_reg(ADDR_ID, 64'h0000_0100_4555_4152, "ID after a write");
    access(1'b0, 12'h030, '0, value, error);
    check(error && value == '0, "read of a missing register");
    access(1'b0, 12'h00C, '0, value, error);
    check(error && value == '0, "read with address bits [2:0] set");
    access(1'b0, 12'h220, '0, value, error);
    check(error, "read beyond the last link counter");
    access(1'b0, 12'h2E0, '0, value, error);
    check(!error, "read of the recursive-doubling ECC counter");
    access(1'b0, 12'h348, '0, value, error);
    check(error, "read beyond HOST_ERRORS");
    access(1'b1, 12'h038, 64'd1, value, error);
    check(error, "write of a missing register");
    expect_reg(ADDR_HOST_ERRORS, 64'd1, "HOST_ERRORS counts the write to no register");

    // edge table constants: edge 11 joins 5 and 7, own edges are 0, 8, 16 and 24
    expect_reg(ADDR_EDGE_TABLE + 12'd88, 64'h0015_0000, "EDGE_TABLE[11]");
    expect_reg(ADDR_EDGE_TABLE + 12'd64, 64'h0010_0004, "EDGE_TABLE[8]");
    expect_reg(ADDR_EDGE_TABLE + 12'd248, 64'h0037_0000, "EDGE_TABLE[31]");

    // CONTROL: enables, retrain pulse, completion push
    write_reg(ADDR_CONTROL, 64'h0000_0000_0000_0520);
    check(link_retrain == 4'b0010, "link_retrain bit 1 raised");
    check(link_enable == 4'b0101, "link_enable follows the write");
    expect_reg(ADDR_CONTROL, 64'h0000_0000_0000_0500, "CONTROL reads back");
    wait_cycles(10);
    check(link_retrain == '0, "link_retrain falls again");
    write_reg(ADDR_CONTROL, 64'h1F00);
    check(!core_reset_request, "no core reset request yet");
  endtask

  task automatic test_counters();
    test_name = "counters";

    @(posedge clk);
    link_crc_errors[1] <= 16'd3;
    ecc_corrected      <= 5'b10001;
    ecc_uncorrected    <= 5'b00100;
    host_error         <= 1'b1;
    @(posedge clk);
    ecc_corrected      <= 5'b00001;
    ecc_uncorrected    <= '0;
    host_error         <= 1'b0;
    @(posedge clk);
    ecc_corrected      <= '0;
    // the free-running replay count passes its 16-bit wrap
    for (int i = 0; i < 22000; i++) begin
      @(posedge clk);
      link_replays[2] <= link_replays[2] + 16'd3;
    end
    wait_cycles(20);
    expect_reg(ADDR_LINK_CRC + 12'd8, 64'd3, "LINK_CRC_ERRORS[1]");
    expect_reg(ADDR_LINK_REPLAYS + 12'd16, 64'd66000, "LINK_REPLAYS[2] across a wrap");
    expect_reg(ADDR_ECC_CORRECTED, 64'd2, "ECC_CORRECTED[0]");
    expect_reg(ADDR_ECC_CORRECTED + 12'd32, 64'd1, "ECC_CORRECTED[4]");
    expect_reg(ADDR_ECC_UNCORRECTED + 12'd16, 64'd1, "ECC_UNCORRECTED[2]");
    expect_reg(ADDR_HOST_ERRORS, 64'd2, "HOST_ERRORS");

    // an event in the cycle of the clear is kept
    fork
      write_reg(ADDR_CONTROL, 64'h1F02);
      begin
        @(negedge clk);
        while (!dut.u_core.clear_counters) @(negedge clk);
        ecc_uncorrected = 5'b00100;
        @(negedge clk);
        ecc_uncorrected = '0;
      end
    join
    wait_cycles(4);
    expect_reg(ADDR_ECC_UNCORRECTED + 12'd16, 64'd1, "counter event during clear_counters");
    expect_reg(ADDR_ECC_CORRECTED, 64'd0, "counter cleared");
    expect_reg(ADDR_HOST_ERRORS, 64'd0, "HOST_ERRORS cleared");
  endtask

  task automatic test_bring_up();
    logic [63:0] value;
    test_name = "bring-up";
    clear_logs();
    bring_up(5);
    read_reg(ADDR_NODE, value);
    check(value == 64'h001F_0F00, $sformatf("NODE reads 0x%x with every edge up", value));
    expect_reg(ADDR_EDGE_TABLE + 12'd64, 64'h0010_0506 | (64'd5 << 32), "EDGE_TABLE[8] up");
    expect_reg(ADDR_EDGE_TABLE + 12'd88, 64'h0015_0502 | (64'd5 << 32), "EDGE_TABLE[11] up");
    for (int d = 0; d < LINKS; d++) begin
      check(count_tables(d) >= 4, $sformatf("whole table sent on link %0d after training", d));
      check(count_edge_any(d, 8 * d) >= 1, $sformatf("own edge flooded on link %0d", d));
    end
    // the entries learned from link 0 go on to the other links only
    check(count_edges(0, 13, 1'b1, 5) == 0, "learned edge sent back to its source");
    for (int d = 1; d < LINKS; d++)
      check(count_edges(d, 13, 1'b1, 5) == 1, $sformatf("learned edge flooded once on link %0d", d));
  endtask

  task automatic test_validation();
    record_t record;
    bit      found;
    int      seq;
    test_name = "validation";
    clear_logs();

    // rule, source, destination, length, post value
    seq = 100;
    post(0, 4096, 1024, post_value(0, 3, 15, 0, 0, seq));
    expect_completion(seq, completion(seq, 15, 15, 15, 15, 15, 6, 1, 0), 1'b0, "reason 1");
    seq++;
    post(0, 4096, 1024, post_value(0, 0, 15, 3, 0, seq));
    expect_completion(seq, completion(seq, 15, 15, 15, 15, 15, 6, 2, 0), 1'b0, "reason 2");
    seq++;
    post(0, 4096, 1024, post_value(0, 0, 15, 1, 3, seq));
    expect_completion(seq, completion(seq, 15, 15, 15, 15, 15, 6, 3, 0), 1'b0, "reason 3");
    seq++;
    post(0, 4096, 1024, post_value(0, 0, 15, 1, 0, seq) | 64'h1000);
    expect_completion(seq, completion(seq, 15, 15, 15, 15, 15, 6, 4, 0), 1'b0, "reason 4, bit 12");
    seq++;
    post(0, 4096, 1024, post_value(0, 0, 15, 1, 0, seq) | (64'd1 << 40));
    expect_completion(seq, completion(seq, 15, 15, 15, 15, 15, 6, 4, 0), 1'b0, "reason 4, bit 40");
    seq++;
    post(0, 8192, 1026, post_value(0, 0, 15, 1, 0, seq));
    expect_completion(seq, completion(seq, 15, 15, 15, 15, 15, 6, 5, 0), 1'b0, "reason 5, fp32");
    seq++;
    post(0, 8192, 1025, post_value(1, 0, 15, 1, 0, seq));
    expect_completion(seq, completion(seq, 15, 15, 15, 15, 15, 6, 5, 0), 1'b0, "reason 5, bf16");
    seq++;
    post(0, 64'h2_0000_0000, 64'h1_0000_0000, post_value(0, 0, 15, 1, 0, seq));
    expect_completion(seq, completion(seq, 15, 15, 15, 15, 15, 6, 5, 0), 1'b0, "reason 5, 4 GiB");
    seq++;
    post(0, 1 << 20, 1 << 20, post_value(0, 0, 0, 0, 0, seq));
    expect_completion(seq, completion(seq, 15, 15, 15, 15, 15, 6, 6, 0), 1'b0, "reason 6, auto");
    seq++;
    post(0, 1 << 20, 64, post_value(0, 0, 0, 1, 0, seq));
    expect_completion(seq, completion(seq, 15, 15, 15, 15, 15, 6, 6, 0), 1'b0, "reason 6, forced");
    seq++;
    post(0, 1 << 20, 8196, post_value(0, 0, 15, 2, 0, seq));
    expect_completion(seq, completion(seq, 15, 15, 15, 15, 15, 6, 7, 0), 1'b0, "reason 7");
    seq++;
    post(4, 1 << 20, 64, post_value(0, 0, 15, 1, 0, seq));
    expect_completion(seq, completion(seq, 15, 15, 15, 15, 15, 6, 8, 0), 1'b0, "reason 8, src");
    seq++;
    post(64'hFF_FFFF_FF00, 0, 512, post_value(0, 0, 15, 1, 0, seq));
    expect_completion(seq, completion(seq, 15, 15, 15, 15, 15, 6, 8, 0), 1'b0,
                      "reason 8, range end");
    seq++;
    post(4096, 4096 + 1024, 2048, post_value(0, 0, 15, 1, 0, seq));
    expect_completion(seq, completion(seq, 15, 15, 15, 15, 15, 6, 9, 0), 1'b0, "reason 9");
    seq++;
    // the earliest broken rule gives the reason
    post(4, 4, 3, post_value(0, 3, 0, 3, 3, seq));
    expect_completion(seq, completion(seq, 15, 15, 15, 15, 15, 6, 1, 0), 1'b0, "first rule wins");

    // in place is allowed, and the last byte of the address space too
    seq = 120;
    post(4096, 4096, 0, post_value(0, 0, 15, 1, 0, seq));
    expect_completion(seq, completion(seq, 0, 0, 0, 0, 15, 0, 0, 1), 1'b0, "in place, empty");
    seq++;
    post(64'hFF_FFFF_FF00, 0, 256, post_value(0, 0, 15, 1, 0, seq));
    expect_completion(seq, completion(seq, 0, 0, 0, 0, 15, 0, 0, 1), 1'b1, "range to 2^40");
    wait_idle_engines();
    wait_cycles(300);

    // each invalid post floods aborts of all five parts with digest mismatch
    for (int d = 0; d < LINKS; d++)
      for (int p = 0; p < PARTS; p++) begin
        check(count_aborts(d, p, 100, ST_DIGEST) == 1,
              $sformatf("invalid post: abort of part %0d on link %0d", p, d));
        check(count_aborts(d, p, 114, ST_DIGEST) == 1,
              $sformatf("invalid post 114: abort of part %0d on link %0d", p, d));
      end
    check(abort_count(2, 105, ST_DIGEST) == 1, "engines hear of an invalid post's aborts");
    expect_reg(ADDR_DESC_STATUS, 64'd16, "invalid posts hold no slot");

    // a reused coll_seq: record with reason 10, the running one goes on
    clear_logs();
    run_cycles[2] = 0;
    seq = 130;
    post(0, 1 << 20, 4096, post_value(0, 0, 4'b0100, 1, 0, seq));
    wait_cycles(30);
    check(dispatch_count(2, seq) == 1, "collective started");
    post(0, 1 << 20, 4096, post_value(0, 0, 4'b0100, 1, 0, seq));
    expect_completion(seq, completion(seq, 15, 15, 15, 15, 15, 6, 10, 0), 1'b0, "reason 10");
    wait_cycles(50);
    check(count_any_aborts(1) == 0, "reason 10 floods no abort");
    check(aborts.size() == 0, "reason 10 aborts nothing here");
    expect_reg(ADDR_DESC_STATUS, 64'd15, "running collective holds its slot");

    // reused numbers of collectives still queued, in slots of both parities
    post(0, 1 << 20, 4096, post_value(0, 0, 4'b0100, 1, 0, seq + 1));
    post(0, 1 << 20, 4096, post_value(0, 0, 4'b0100, 1, 0, seq + 2));
    post(0, 1 << 20, 4096, post_value(0, 0, 4'b0100, 1, 0, seq + 1));
    expect_completion(seq + 1, completion(seq + 1, 15, 15, 15, 15, 15, 6, 10, 0), 1'b0,
                      "reason 10, queued");
    post(0, 1 << 20, 4096, post_value(0, 0, 4'b0100, 1, 0, seq + 2));
    expect_completion(seq + 2, completion(seq + 2, 15, 15, 15, 15, 15, 6, 10, 0), 1'b0,
                      "reason 10, queued in the next slot");
    expect_reg(ADDR_DESC_STATUS, 64'd13, "queued collectives hold their slots");
    records.delete();
    finish_now[2] = 1'b1;
    run_cycles[2] = 40;
    expect_completion(seq, completion(seq, 15, 15, 0, 15, 15, 0, 0, 1), 1'b1, "first 130 ends");
    expect_completion(seq + 1, completion(seq + 1, 15, 15, 0, 15, 15, 0, 0, 1), 1'b1,
                      "queued 131 runs");
    expect_completion(seq + 2, completion(seq + 2, 15, 15, 0, 15, 15, 0, 0, 1), 1'b1,
                      "queued 132 runs");
    wait_cycles(20);
    expect_reg(ADDR_DESC_STATUS, 64'd16, "slot back after delivery");
  endtask

  task automatic test_dispatch();
    int      seq;
    job_t    expected;
    record_t record;
    bit      found;
    test_name = "dispatch";
    clear_logs();

    // rings 0 and 2, forced
    seq = 10;
    post(64'h10_0000, 64'h20_0000, 65536, post_value(1, 1, 4'b0101, 1, 2, seq));
    expect_completion(seq, completion(seq, 0, 15, 0, 15, 15, 0, 0, 1), 1'b1, "rings 0 and 2");
    check(dispatch_count(0, seq) == 1 && dispatch_count(2, seq) == 1, "jobs to rings 0 and 2");
    check(dispatch_count(1, seq) == 0 && dispatch_count(3, seq) == 0 && dispatch_count(4, seq) == 0,
          "no job to other parts");
    expected           = '0;
    expected.src       = 40'h10_0000;
    expected.dst       = 40'h20_0000;
    expected.len       = 32'd65536;
    expected.fmt       = 2'd1;
    expected.op        = 2'd1;
    expected.seg_log2  = 2'd2;
    expected.ring_mask = 4'b0101;
    expected.coll_seq  = number_near(seq);
    expected.digest    = expected_digest(32'd65536, 1, 1, 1, 4'b0101, 2, seq);
    foreach (dispatches[i])
      if (dispatches[i].job.coll_seq == number_near(seq))
        check(dispatches[i].job == expected, $sformatf("job fields of part %0d", dispatches[i].part));

    // automatic choice at the threshold
    seq = 11;
    post(0, 1 << 20, 4096, post_value(0, 2, 4'b1111, 0, 0, seq));
    expect_completion(seq, completion(seq, 15, 15, 15, 15, 0, 0, 0, 2), 1'b1,
                      "automatic at the threshold");
    check(dispatch_count(4, seq) == 1, "recursive doubling at the threshold");
    foreach (dispatches[i])
      if (dispatches[i].job.coll_seq == number_near(seq))
        check(dispatches[i].job.digest == expected_digest(4096, 0, 2, 2, 4'b1111, 0, seq),
              "digest with the resolved algorithm");
    seq = 12;
    post(0, 1 << 20, 4100, post_value(0, 0, 4'b1111, 0, 0, seq));
    expect_completion(seq, completion(seq, 0, 0, 0, 0, 15, 0, 0, 1), 1'b1,
                      "automatic above the threshold");
    check(dispatch_count(4, seq) == 0, "rings above the threshold");
    seq = 13;
    post(0, 1 << 20, 8192, post_value(0, 0, 4'b0000, 2, 0, seq));
    expect_completion(seq, completion(seq, 15, 15, 15, 15, 0, 0, 0, 2), 1'b1,
                      "forced recursive doubling ignores the mask");

    // an empty vector completes at once without a job
    seq = 14;
    post(0, 1 << 20, 0, post_value(0, 0, 4'b1000, 1, 0, seq));
    expect_completion(seq, completion(seq, 15, 15, 15, 0, 15, 0, 0, 1), 1'b0, "empty vector");
    check(dispatch_count(3, seq) == 0, "no job for an empty vector");

    // elapsed time is counted from the post
    run_cycles[1] = 500;
    seq = 15;
    post(0, 1 << 20, 1 << 16, post_value(0, 0, 4'b0010, 1, 0, seq));
    wait_record(seq, 4'd1, record, found);
    check(found && record.word1 >= 500 && record.word1 < 700,
          $sformatf("elapsed cycles %0d", record.word1));
    run_cycles[1] = 40;
    wait_idle_engines();
  endtask

  task automatic test_ordering();
    logic [63:0] value;
    int order_a, order_b;
    test_name = "ordering";
    clear_logs();

    // A (rings 0 and 1, slow), B (rings 2 and 3, fast), C (ring 0), D (recursive doubling)
    run_cycles[0] = 2000;
    run_cycles[1] = 2000;
    run_cycles[2] = 100;
    run_cycles[3] = 100;
    post(0, 1 << 20, 1 << 16, post_value(0, 0, 4'b0011, 1, 0, 20));
    post(0, 1 << 21, 1 << 16, post_value(0, 0, 4'b1100, 1, 0, 21));
    post(0, 1 << 22, 1 << 16, post_value(0, 0, 4'b0001, 1, 0, 22));
    post(0, 1 << 23, 256, post_value(0, 0, 4'b0000, 2, 0, 23));
    wait_cycles(400);
    check(dispatch_count(2, 21) == 1 && dispatch_count(3, 21) == 1,
          "B starts beside A on other parts");
    check(dispatch_count(0, 22) == 0, "C waits for ring 0");
    check(dispatch_count(4, 23) == 0, "D waits behind C although its part is free");
    expect_reg(ADDR_DESC_STATUS, 64'd13, "three slots held, B delivered");
    run_cycles[0] = 40;
    run_cycles[1] = 40;
    run_cycles[2] = 40;
    run_cycles[3] = 40;
    expect_completion(23, completion(23, 15, 15, 15, 15, 0, 0, 0, 2), 1'b1, "D");
    order_a = -1;
    order_b = -1;
    foreach (records[i]) begin
      if (records[i].word0[31:24] == 8'd20) order_a = i;
      if (records[i].word0[31:24] == 8'd21) order_b = i;
    end
    check(order_b >= 0 && order_a > order_b, "B's record leaves before A's");
    check(dispatch_count(0, 22) == 1, "C ran after A");
    foreach (dispatches[i]) begin
      if (dispatches[i].job.coll_seq == number_near(22))
        foreach (dispatches[j])
          if (dispatches[j].job.coll_seq == number_near(23))
            check(dispatches[j].at >= dispatches[i].at, "D starts no earlier than C");
    end
    wait_idle_engines();

    // records kept for COMPLETION, popped in release order
    write_reg(ADDR_CONTROL, 64'h0F00);
    clear_logs();
    run_cycles[2] = 300;
    run_cycles[3] = 30;
    post(0, 1 << 20, 1 << 16, post_value(0, 0, 4'b0100, 1, 0, 30));
    post(0, 1 << 21, 1 << 16, post_value(0, 0, 4'b1000, 1, 0, 31));
    wait_cycles(600);
    check(records.size() == 0, "no packet while completion_push is clear");
    expect_reg(ADDR_DESC_STATUS, 64'd14, "records waiting hold their slots");
    read_reg(ADDR_COMPLETION, value);
    check(value == completion(31, 15, 15, 15, 0, 15, 0, 0, 1), $sformatf("first pop 0x%x", value));
    read_reg(ADDR_COMPLETION_TIME, value);
    check(value > 20 && value < 200, $sformatf("COMPLETION_TIME of 31 is %0d", value));
    read_reg(ADDR_COMPLETION, value);
    check(value == completion(30, 15, 15, 0, 15, 15, 0, 0, 1), $sformatf("second pop 0x%x", value));
    read_reg(ADDR_COMPLETION_TIME, value);
    check(value > 300 && value < 500, $sformatf("COMPLETION_TIME of 30 is %0d", value));
    expect_reg(ADDR_COMPLETION, 64'd0, "queue empty");
    read_reg(ADDR_COMPLETION_TIME, value);
    check(value > 300 && value < 500, "COMPLETION_TIME kept by an empty pop");
    expect_reg(ADDR_DESC_STATUS, 64'd16, "slots back after the pops");

    // sixteen empty posts fill the slots and the seventeenth is dropped
    for (int i = 0; i < 17; i++)
      post(0, 1 << 20, 0, post_value(0, 0, 4'b0001, 1, 0, 40 + i), i < 16);
    expect_reg(ADDR_DESC_STATUS, 64'h100, "free 0 and post_dropped");
    expect_reg(ADDR_DESC_STATUS, 64'h000, "post_dropped cleared by the read");
    for (int i = 0; i < 16; i++) begin
      read_reg(ADDR_COMPLETION, value);
      check(value[31:24] == 8'(40 + i) && value[3:0] == 4'd1, $sformatf("pop %0d", i));
    end
    expect_reg(ADDR_COMPLETION, 64'd0, "dropped post left no record");
    expect_reg(ADDR_DESC_STATUS, 64'd16, "all slots back");
    write_reg(ADDR_CONTROL, 64'h1F00);
    run_cycles[2] = 40;
    run_cycles[3] = 40;
  endtask

  task automatic test_remembered_aborts();
    record_t record;
    bit      found;
    test_name = "remembered aborts";
    clear_logs();

    // The last post was 55, so the next use of 41 is 242 ahead and out of
    // reach. Its abort is dropped. An empty post of 180 brings it within 117.
    begin
      logic [19:0] next_41;
      next_41 = model_count + 20'd242;
      to_send[1].push_back(abort_frame(0, next_41, ST_LINK_DOWN, 9));
      wait_cycles(60);
      check(count_any_aborts(0) == 0 && count_any_aborts(2) == 0 && aborts.size() == 0,
            "abort more than 127 ahead of the last post dropped");
      post(0, 1 << 20, 0, post_value(0, 0, 4'b0001, 1, 0, 180));
      expect_completion(180, completion(180, 0, 15, 15, 15, 15, 0, 0, 1), 1'b0, "empty post of 180");
      check(count_near(41) == next_41, "next use of 41 within reach");
    end

    // an abort for collective 41 on ring 0 before it is posted here
    to_send[1].push_back(abort_frame(0, count_near(41), ST_LINK_DOWN, 9));
    wait_cycles(60);
    check(count_aborts(0, 0, 41, ST_LINK_DOWN) == 1 && count_aborts(2, 0, 41, ST_LINK_DOWN) == 1
          && count_aborts(3, 0, 41, ST_LINK_DOWN) == 1, "abort forwarded on the other links");
    check(count_aborts(1, 0, 41, ST_LINK_DOWN) == 0, "abort not sent back to its source");
    check(abort_count(0, 41, ST_LINK_DOWN) == 1, "ring 0 engine told of the abort");
    foreach (sent[0][i])
      if (sent[0][i].hdr.step == MSG_ABORT) check(sent[0][i].hdr.aux == 16'd9, "origin kept");

    // second copies go nowhere
    to_send[2].push_back(abort_frame(0, count_near(41), ST_LINK_DOWN, 8));
    to_send[3].push_back(abort_frame(0, count_near(41), ST_LINK_DOWN, 1));
    wait_cycles(60);
    check(count_aborts(0, 0, 41, ST_LINK_DOWN) == 1 && count_aborts(1, 0, 41, ST_LINK_DOWN) == 0,
          "second copies are not forwarded");
    check(abort_count(0, 41, ST_LINK_DOWN) == 1, "second copies are not applied");

    // the late post ends ring 0 at once and runs ring 1
    post(0, 1 << 20, 8192, post_value(0, 0, 4'b0011, 1, 0, 41));
    expect_completion(41, completion(41, 7, 0, 15, 15, 15, 7, 0, 1), 1'b1, "late post");
    check(dispatch_count(0, 41) == 0 && dispatch_count(1, 41) == 1, "only ring 1 runs");

    // an abort of a running part
    run_cycles[0] = 300;
    run_cycles[1] = 0;
    post(0, 1 << 20, 8192, post_value(0, 0, 4'b0011, 1, 0, 42));
    wait_started(1, 42);
    wait_cycles(50);
    to_send[0].push_back(abort_frame(1, count_near(42), ST_WATCHDOG, 3));
    expect_completion(42, completion(42, 0, 5, 15, 15, 15, 5, 0, 1), 1'b1, "abort while running");
    check(abort_count(1, 42, ST_WATCHDOG) == 1, "running engine aborted");
    wait_cycles(200);
    for (int d = 1; d < LINKS; d++)
      check(count_aborts(d, 1, 42, ST_WATCHDOG) == 1, $sformatf("forwarded on link %0d", d));

    // an abort after the part ended here with status 0 gives a late-abort record
    to_send[3].push_back(abort_frame(0, count_near(42), ST_LINK_DOWN, 6));
    wait_record(42, KIND_LATE, record, found);
    if (found) begin
      check(record.word0 == 64'h0000_0101_2A1E_FFF4, $sformatf("late-abort record 0x%x", record.word0));
      check(!record.ordered, "late-abort record bypasses the results");
      check(record.word1 == '0, "late-abort record has no time");
    end

    // a collective whose parts all aborted bypasses the result queue
    run_cycles[0] = 0;
    run_cycles[1] = 0;
    post(0, 1 << 20, 8192, post_value(0, 0, 4'b0011, 1, 0, 43));
    wait_started(1, 43);
    wait_cycles(50);
    to_send[2].push_back(abort_frame(0, count_near(43), ST_LINK_DOWN, 2));
    to_send[2].push_back(abort_frame(1, count_near(43), ST_LINK_DOWN, 2));
    expect_completion(43, completion(43, 1, 1, 15, 15, 15, 1, 0, 1), 1'b0, "all parts aborted");

    // An abort of the use of 200 that is 99 behind the last post, which this
    // node skipped, is kept for that use only
    to_send[1].push_back(abort_frame(2, count_near(200), ST_LINK_DOWN, 5));
    wait_cycles(60);
    run_cycles[0] = 40;
    run_cycles[1] = 40;
    post(0, 1 << 20, 0, post_value(0, 0, 4'b0001, 1, 0, 72));
    expect_completion(72, completion(72, 0, 15, 15, 15, 15, 0, 0, 1), 1'b0, "post of 72");
    to_send[3].push_back(abort_frame(2, count_near(200), ST_LINK_DOWN, 6));
    wait_cycles(60);
    check(count_aborts(0, 2, 200, ST_LINK_DOWN) == 1 && abort_count(2, 200, ST_LINK_DOWN) == 1,
          "mark of 200 kept after the post of 72");

    // the post of 73 brings the next use of 200 within reach, and the engines
    // hear of that use's number
    mark_clears.delete();
    post(0, 1 << 20, 0, post_value(0, 0, 4'b0001, 1, 0, 73));
    expect_completion(73, completion(73, 0, 15, 15, 15, 15, 0, 0, 1), 1'b0, "post of 73");
    check(mark_clears.size() == 1 && mark_clears[0] == number_near(73) + NUM_W'(127),
          $sformatf("%0d mark clears after the post of 73, first %0d, expected one of %0d",
                    mark_clears.size(), mark_clears.size() != 0 ? mark_clears[0] : 0,
                    number_near(73) + NUM_W'(127)));
    post(0, 1 << 20, 8192, post_value(0, 0, 4'b0100, 1, 0, 200));
    expect_completion(200, completion(200, 15, 15, 0, 15, 15, 0, 0, 1), 1'b1,
                      "next use of 200 runs");
    wait_idle_engines();
  endtask

  task automatic test_digest_mismatch();
    test_name = "digest mismatch";
    clear_logs();
    run_cycles[3] = 0;
    post(0, 1 << 20, 8192, post_value(0, 0, 4'b1000, 1, 0, 50));
    wait_started(3, 50);
    wait_cycles(60);
    check(dispatch_count(3, 50) == 1, "ring 3 started");
    // the slice stops itself and says why
    @(posedge clk);
    digest_mismatch[3] <= 1'b1;
    @(posedge clk);
    digest_mismatch[3] <= 1'b0;
    end_status[3] = ST_DIGEST;
    finish_now[3] = 1'b1;
    expect_completion(50, completion(50, 15, 15, 15, 2, 15, 2, 0, 1), 1'b0, "mismatch");
    wait_cycles(200);
    for (int d = 0; d < LINKS; d++)
      check(count_aborts(d, 3, 50, ST_DIGEST) == 1, $sformatf("mismatch flooded on link %0d", d));
    end_status[3] = ST_OK;
    run_cycles[3] = 40;
  endtask

  task automatic test_refused();
    test_name = "refused";
    clear_logs();
    // edge 1 (nodes 2 and 3) is in cycle A, so rings 0 and 1 are down
    to_send[2].push_back(edge_frame(1, 1'b0, 6));
    wait_cycles(60);
    check(dut.u_core.rings_up == 4'b1100 && !dut.u_core.all_up, "rings 0 and 1 down");
    check(count_edges(0, 1, 1'b0, 6) == 1 && count_edges(2, 1, 1'b0, 6) == 0,
          "edge update forwarded");
    post(0, 1 << 20, 8192, post_value(0, 0, 4'b0111, 1, 0, 60));
    expect_completion(60, completion(60, 3, 3, 0, 15, 15, 3, 0, 1), 1'b1, "refused rings");
    wait_cycles(200);
    for (int d = 0; d < LINKS; d++)
      check(count_aborts(d, 0, 60, ST_REFUSED) == 1 && count_aborts(d, 1, 60, ST_REFUSED) == 1,
            $sformatf("refusal flooded on link %0d", d));
    post(0, 1 << 20, 256, post_value(0, 0, 4'b0000, 0, 0, 61));
    expect_completion(61, completion(61, 15, 15, 15, 15, 3, 3, 0, 2), 1'b0,
                      "recursive doubling refused");
    to_send[2].push_back(edge_frame(1, 1'b1, 7));
    wait_cycles(60);
    check(dut.u_core.all_up, "edge 1 back up");
  endtask

  task automatic test_edge_merge();
    logic [63:0] value;
    test_name = "edge merge";

    // restart with empty tables and only links 0 and 1
    link_up = '0;
    core_reset(5);
    clear_logs();
    wait_cycles(300);
    link_up = 4'b0001;
    wait_cycles(40);
    expect_reg(ADDR_EDGE_TABLE, 64'h0000_0001_0000_0106, "own edge 0 up at version 1");
    check(count_edges(0, 0, 1'b1, 1) == 1, "own edge sent on link 0");
    link_up = 4'b0011;
    wait_cycles(100);
    check(count_tables(1) == 4, "link 1 gets the whole table after training");

    // Boards 0 and 1 were power-cycled while edge 0 was down at version 9 in
    // every other table. Neighbour 2 (link 1) still has it down.
    clear_logs();
    to_send[1].push_back(table_frame(0, 1'b0, 9));
    wait_cycles(120);
    expect_reg(ADDR_EDGE_TABLE, 64'h0000_000A_0000_0A06, "own edge kept up at version 10");
    check(count_edges(0, 0, 1'b1, 10) == 1 && count_edges(1, 0, 1'b1, 10) == 1,
          "corrected own edge flooded on every live link");
    check(count_edges(0, 3, 1'b0, 9) == 1 && count_edges(1, 3, 1'b0, 9) == 0,
          "learned edge flooded except to its source");
    read_reg(ADDR_EDGE_TABLE + 12'd24, value);
    check(value[1:0] == 2'd1 && value[47:32] == 16'd9, "edge 3 learned down at version 9");

    // newer, older, equal and unknown versions
    clear_logs();
    to_send[0].push_back(edge_frame(3, 1'b1, 12));
    wait_cycles(40);
    read_reg(ADDR_EDGE_TABLE + 12'd24, value);
    check(value[1:0] == 2'd2 && value[47:32] == 16'd12, "newer version replaces");
    check(count_edges(1, 3, 1'b1, 12) == 1, "newer version forwarded");
    to_send[1].push_back(edge_frame(3, 1'b0, 11));
    to_send[1].push_back(edge_frame(3, 1'b0, 12 + 40000));
    to_send[1].push_back(edge_frame(3, 1'b0, 0));
    wait_cycles(60);
    read_reg(ADDR_EDGE_TABLE + 12'd24, value);
    check(value[1:0] == 2'd2 && value[47:32] == 16'd12, "older and unknown versions dropped");
    check(count_edge_any(0, 3) == 0, "dropped versions not forwarded");
    to_send[1].push_back(edge_frame(3, 1'b1, 12));
    wait_cycles(40);
    check(count_edge_any(0, 3) == 0, "equal version and state dropped");
    to_send[1].push_back(edge_frame(3, 1'b0, 12));
    wait_cycles(40);
    read_reg(ADDR_EDGE_TABLE + 12'd24, value);
    check(value[1:0] == 2'd1 && value[47:32] == 16'd12, "equal version, down wins");
    check(count_edges(0, 3, 1'b0, 12) == 1, "down at equal version forwarded");
    to_send[0].push_back(edge_frame(3, 1'b1, 12 + 32767));
    wait_cycles(40);
    read_reg(ADDR_EDGE_TABLE + 12'd24, value);
    check(value[47:32] == 16'(12 + 32767), "newest serial version wins");
    to_send[0].push_back(edge_frame(3, 1'b1, 16'hFFFF));
    to_send[0].push_back(edge_frame(3, 1'b0, 1));
    wait_cycles(60);
    read_reg(ADDR_EDGE_TABLE + 12'd24, value);
    check(value[1:0] == 2'd1 && value[47:32] == 16'd1, "versions wrap past zero");

    // first copies only
    clear_logs();
    to_send[0].push_back(edge_frame(20, 1'b0, 30));
    to_send[1].push_back(edge_frame(20, 1'b0, 30));
    wait_cycles(80);
    check(count_edges(0, 20, 1'b0, 30) + count_edges(1, 20, 1'b0, 30) == 1,
          "an edge update is forwarded once");

    // an old version for the own link on the link itself
    to_send[0].push_back(edge_frame(0, 1'b0, 10));
    wait_cycles(60);
    read_reg(ADDR_EDGE_TABLE, value);
    check(value[1:0] == 2'd2 && value[47:32] == 16'd11, "own link kept up against an equal down");

    // own link goes down: version + 1, flooded on the links still up
    clear_logs();
    link_up = 4'b0001;
    wait_cycles(40);
    read_reg(ADDR_EDGE_TABLE + 12'd64, value);
    check(value[1:0] == 2'd1 && value[47:32] == 16'd2, "own edge 8 down at version 2");
    check(count_edges(0, 8, 1'b0, 2) == 1, "link down flooded");
    // and a merge may not raise it while the link is down
    to_send[0].push_back(edge_frame(8, 1'b1, 5));
    wait_cycles(40);
    read_reg(ADDR_EDGE_TABLE + 12'd64, value);
    check(value[1:0] == 2'd1 && value[47:32] == 16'd6, "down link kept down against a newer up");
    check(count_edges(0, 8, 1'b0, 6) == 1, "correction sent back on the live link");
  endtask

  task automatic test_link_down_abort();
    test_name = "link down abort";
    link_up = '0;
    core_reset(5);
    clear_logs();
    wait_cycles(300);
    bring_up(20);
    clear_logs();
    run_cycles[2] = 0;
    run_cycles[0] = 0;
    post(0, 1 << 20, 8192, post_value(0, 0, 4'b0101, 1, 0, 70));
    wait_started(2, 70);
    wait_cycles(60);
    check(dispatch_count(2, 70) == 1 && dispatch_count(0, 70) == 1, "rings 0 and 2 run");
    // link 1 joins nodes 0 and 2, an edge of cycle B
    link_up = 4'b1101;
    wait_cycles(100);
    check(abort_count(2, 70, ST_LINK_DOWN) == 1, "ring 2 aborted with link down");
    check(abort_count(0, 70, ST_LINK_DOWN) == 0, "ring 0 goes on");
    for (int d = 0; d < LINKS; d++)
      check(count_aborts(d, 2, 70, ST_LINK_DOWN) == (d == 1 ? 0 : 1),
            $sformatf("abort flooded on live link %0d", d));
    finish_now[0] = 1'b1;
    expect_completion(70, completion(70, 0, 15, 1, 15, 15, 1, 0, 1), 1'b1, "ring 2 lost");
    run_cycles[2] = 40;
    run_cycles[0] = 40;
    link_up = '1;
    wait_cycles(100);
  endtask

  task automatic test_watchdog();
    longint started;
    longint fired;
    real    microseconds;
    test_name = "watchdog";
    clear_logs();
    write_reg(ADDR_WATCHDOG, 64'd100);
    run_cycles[3] = 0;
    post(0, 1 << 20, 8192, post_value(0, 0, 4'b1000, 1, 0, 80));
    wait_started(3, 80);
    wait_cycles(20);
    check(dispatch_count(3, 80) == 1, "ring 3 started");
    started = dispatches.size() != 0 ? dispatches[0].at : cycle;
    while (abort_count(3, 80, ST_WATCHDOG) == 0 && cycle < started + 10000) @(posedge clk);
    fired = aborts.size() != 0 ? aborts[0].at : cycle;
    microseconds = real'(fired - started) * 13.334 / 1000.0;
    check(microseconds >= 100.0 && microseconds <= 102.0,
          $sformatf("watchdog fired after %0.2f us", microseconds));
    expect_completion(80, completion(80, 15, 15, 15, 5, 15, 5, 0, 1), 1'b0, "watchdog");
    wait_cycles(200);
    for (int d = 0; d < LINKS; d++)
      check(count_aborts(d, 3, 80, ST_WATCHDOG) == 1, $sformatf("watchdog flooded on link %0d", d));

    // progress holds it off
    clear_logs();
    auto_progress[3] = 1'b1;
    post(0, 1 << 20, 8192, post_value(0, 0, 4'b1000, 1, 0, 81));
    wait_cycles(20000);
    check(aborts.size() == 0, "no watchdog while the part progresses");
    auto_progress[3] = 1'b0;
    started = cycle;
    while (aborts.size() == 0 && cycle < started + 10000) @(posedge clk);
    microseconds = real'(cycle - started) * 13.334 / 1000.0;
    check(microseconds >= 99.0 && microseconds <= 102.0,
          $sformatf("watchdog fired %0.2f us after the last progress", microseconds));
    expect_completion(81, completion(81, 15, 15, 15, 5, 15, 5, 0, 1), 1'b0, "watchdog");
    run_cycles[3] = 40;
    write_reg(ADDR_WATCHDOG, 64'd10000);
  endtask

  task automatic test_exchange();
    longint started;
    test_name = "table exchange";
    clear_logs();
    started = cycle;
    wait_cycles(77000);
    for (int d = 0; d < LINKS; d++)
      check(count_tables(d) == 4, $sformatf("%0d table parts on link %0d in 1.03 ms", count_tables(d), d));

    // every part carries the count of the last post, synced and aged
    for (int d = 0; d < LINKS; d++)
      foreach (sent[d][i])
        if (sent[d][i].hdr.step == MSG_TABLE) begin
          count_info_t seen;
          seen = table_count(sent[d][i].hdr);
          check(seen.synced && seen.posted && !seen.request && seen.value == model_count
                && seen.age != '0 && seen.age == table_count(sent[0][0].hdr).age,
                $sformatf("link %0d table part header: synced %0d posted %0d request %0d age %0d count %0d, last post %0d",
                          d, seen.synced, seen.posted, seen.request, seen.age, seen.value, model_count));
        end
  endtask

  task automatic test_link_records();
    logic [63:0] value;
    test_name = "link records";
    clear_logs();
    write_reg(ADDR_CONTROL, 64'h0F00);
    link_up[2] = 1'b0;
    wait_cycles(10);
    link_up[2] = 1'b1;
    wait_cycles(20);
    read_reg(ADDR_COMPLETION, value);
    check(value == 64'h0002_4122, $sformatf("link record 0x%x with both changes", value));
    read_reg(ADDR_COMPLETION_TIME, value);
    check(value == '0, "link record word 1");
    expect_reg(ADDR_COMPLETION, 64'd0, "one record for both changes");

    // pushed, with the link's state when it leaves
    write_reg(ADDR_CONTROL, 64'h1F00);
    link_miscabled[3] = 1'b1;
    wait_cycles(40);
    check(records.size() == 1 && records[0].word0 == 64'h0001_8332 && records[0].word1 == '0
          && !records[0].ordered, "miscabled link record pushed");
    link_miscabled[3] = 1'b0;
    wait_cycles(40);
  endtask

  task automatic test_host_reset();
    logic [63:0] value;
    test_name = "host reset";
    clear_logs();
    run_cycles[0] = 0;
    run_cycles[4] = 0;
    write_reg(ADDR_CONTROL, 64'h0F00);
    post(0, 1 << 20, 8192, post_value(0, 0, 4'b0001, 1, 0, 90));
    post(0, 1 << 21, 256, post_value(0, 0, 4'b0000, 2, 0, 91));
    post(0, 1 << 22, 0, post_value(0, 0, 4'b0010, 1, 0, 92));
    post(0, 1 << 23, 8192, post_value(0, 0, 4'b0001, 1, 0, 93));
    to_send[1].push_back(abort_frame(0, count_near(97), ST_LINK_DOWN, 9));
    wait_cycles(50);
    expect_reg(ADDR_DESC_STATUS, 64'd12, "four slots held");

    // reset in mid-traffic, with a register read on the way in
    @(posedge clk);
    reg_valid <= 1'b1;
    reg_write <= 1'b0;
    reg_addr  <= ADDR_ID;
    host_reset <= 1'b1;
    @(posedge clk);
    reg_valid <= 1'b0;
    wait_cycles(30);
    check(abort_count(0, 90, ST_LINK_DOWN) == 1 && abort_count(4, 91, ST_LINK_DOWN) == 1,
          "running parts ended");
    @(posedge clk);
    host_reset <= 1'b0;
    reg_valid  <= 1'b1;
    reg_write  <= 1'b0;
    reg_addr   <= ADDR_DESC_STATUS;
    @(posedge clk);
    reg_valid <= 1'b0;
    while (!reg_rvalid) @(posedge clk);
    check(reg_rdata == 64'd16 && !reg_error, $sformatf("first access after host reset reads 0x%x",
                                                       reg_rdata));
    expect_reg(ADDR_COMPLETION, 64'd0, "no record survives a host reset");
    wait_cycles(20);
    check(records.size() == 0, "no record pushed for the ended parts");
    read_reg(ADDR_NODE, value);
    check(value[20], "edge table kept");
    write_reg(ADDR_CONTROL, 64'h1F00);
    wait_idle_engines();
    run_cycles[0] = 40;
    run_cycles[4] = 40;

    // marks taken before the reset stay, and the aborted collectives here are
    // not marked
    post(0, 1 << 20, 8192, post_value(0, 0, 4'b0001, 1, 0, 97));
    expect_completion(97, completion(97, 7, 15, 15, 15, 15, 7, 0, 1), 1'b0,
                      "marks survive a host reset");
    post(0, 1 << 20, 8192, post_value(0, 0, 4'b0001, 1, 0, 90));
    expect_completion(90, completion(90, 0, 15, 15, 15, 15, 0, 0, 1), 1'b1, "rerun after host reset");
  endtask

  task automatic test_core_reset();
    logic [63:0] value;
    test_name = "core reset";
    clear_logs();
    run_cycles[1] = 0;
    post(0, 1 << 20, 8192, post_value(0, 0, 4'b0010, 1, 0, 95));
    to_send[0].push_back(abort_frame(2, count_near(96), ST_LINK_DOWN, 4));
    to_send[1].push_back(table_frame(1, 1'b1, 40));
    wait_cycles(3);

    // reset in mid-traffic, then a read in the first cycle after it
    rst_n = 1'b0;
    model_posted = 1'b0;
    link_up = '0;
    wait_cycles(4);
    @(negedge clk);
    rst_n = 1'b1;
    reg_valid = 1'b1;
    reg_write = 1'b0;
    reg_addr  = ADDR_ID;
    @(posedge clk);
    #1 reg_valid = 1'b0;
    while (!reg_rvalid) @(posedge clk);
    check(reg_rdata == 64'h0000_0100_4555_4152, "first access after core reset");
    read_reg(ADDR_EDGE_TABLE + 12'd40, value);
    check(value[1:0] == 2'd0 && value[15:8] == '0, "edge table unknown after core reset");
    expect_reg(ADDR_DESC_STATUS, 64'd16, "slots free after core reset");
    run_cycles[1] = 40;

    // A post in the first cycles is answered while the marks are still being
    // cleared, and so is a read right behind it. The post starts after the
    // clearing and is refused on the unknown table.
    write_reg(ADDR_DESC_SRC, 64'd0);
    write_reg(ADDR_DESC_DST, 64'(1 << 20));
    write_reg(ADDR_DESC_LEN, 64'd8192);
    begin
      longint      begin_cycle;
      longint      post_wait;
      longint      read_wait;
      bit          clearing;
      bit          error;
      clearing    = dut.u_core.u_dispatch.sweeping;
      begin_cycle = cycle;
      access(1'b1, ADDR_DESC_POST, post_value(0, 0, 4'b0010, 1, 0, 97), value, error);
      count_post(97);
      post_wait   = cycle - begin_cycle;
      begin_cycle = cycle;
      access(1'b0, ADDR_DESC_STATUS, '0, value, error);
      read_wait   = cycle - begin_cycle;
      check(clearing, "post issued while the marks were being cleared");
      check(post_wait <= READ_WAIT_MAX && read_wait <= READ_WAIT_MAX,
            $sformatf("post during the clearing answered after %0d cycles and the read behind it after %0d, at most %0d allowed",
                      post_wait, read_wait, READ_WAIT_MAX));
    end
    // With no link to answer its request the node takes its own count after
    // two table-exchange periods, and only then starts the post
    begin
      record_t record;
      bit      found = 1'b0;
      longint  posted_at = cycle;
      while (!found && cycle < posted_at + 160000) begin
        foreach (records[i])
          if (records[i].word0[31:24] == 8'd97 && records[i].word0[3:0] == KIND_COMPLETION) begin
            record = records[i];
            found  = 1'b1;
          end
        @(posedge clk);
      end
      check(found && record.word0 == completion(97, 15, 3, 15, 15, 15, 3, 0, 1),
            $sformatf("refused after reset, record 0x%016x", found ? record.word0 : 64'd0));
      check(found && cycle - posted_at >= 75000,
            $sformatf("post after reset started %0d cycles after it, not before a table-exchange period",
                      cycle - posted_at));
    end

    // marks are gone after a core reset
    bring_up(50);
    post(0, 1 << 20, 8192, post_value(0, 0, 4'b0001, 1, 0, 41));
    expect_completion(41, completion(41, 0, 15, 15, 15, 15, 0, 0, 1), 1'b1, "marks cleared");
  endtask

  task automatic test_aon_reset();
    longint started;
    real    microseconds;
    test_name = "always-on reset";
    clear_logs();
    write_reg(ADDR_WATCHDOG, 64'd100);
    run_cycles[2] = 0;
    post(0, 1 << 20, 8192, post_value(0, 0, 4'b0100, 1, 0, 98));
    wait_started(2, 98);
    wait_cycles(20);
    started = dispatches.size() != 0 ? dispatches[0].at : cycle;
    wait_cycles(2000);
    rst_aon_n = 1'b0;
    wait_cycles(10);
    rst_aon_n = 1'b1;
    while (aborts.size() == 0 && cycle < started + 10000) @(posedge clk);
    microseconds = real'(cycle - started) * 13.334 / 1000.0;
    // a reset of the time base can add or lose one tick
    check(microseconds >= 99.0 && microseconds <= 102.0,
          $sformatf("watchdog across a time-base reset fired after %0.2f us", microseconds));
    expect_completion(98, completion(98, 15, 15, 5, 15, 15, 5, 0, 1), 1'b0, "watchdog");
    run_cycles[2] = 40;
    write_reg(ADDR_WATCHDOG, 64'd10000);
  endtask

  // Many posts through the record queue, popped from COMPLETION
  task automatic pop_records(input int limit, ref logic [63:0] popped [$]);
    logic [63:0] value;
    for (int i = 0; i < limit; i++) begin
      read_reg(ADDR_COMPLETION, value);
      if (value != '0) popped.push_back(value);
    end
  endtask

  function automatic int kind_count(input logic [63:0] popped [$], input int seq,
                                    input logic [3:0] kind);
    int n = 0;
    foreach (popped[i])
      if (popped[i][3:0] == kind && popped[i][31:24] == 8'(seq)) n++;
    return n;
  endfunction

  function automatic logic [3:0] ring_status(input logic [63:0] word, input int ring);
    return word[(5 - ring) * 4 +: 4];
  endfunction

  task automatic test_long_run();
    localparam int ROUNDS = 16;
    logic [63:0] popped [$];
    logic [63:0] expected [int];
    logic [63:0] value;
    int          seq;
    int          a, b, c, d;
    int          waited;
    bit          complete;
    test_name = "long run";
    clear_logs();
    write_reg(ADDR_CONTROL, 64'h0F00);
    seq = 42;

    for (int round = 0; round < ROUNDS; round++) begin
      popped.delete();
      expected.delete();
      a = round % 4;
      b = (a + 1) % 4;
      c = (a + 2) % 4;
      d = (a + 3) % 4;

      // A on rings a and b, with ring a held until a neighbour aborts it
      run_cycles[a] = 0;
      post(0, 1 << 20, 8192, post_value(0, 0, (1 << a) | (1 << b), 1, 0, seq));
      waited = 0;
      while (dispatch_count(a, seq) == 0 && waited < TIMEOUT) begin
        @(posedge clk);
        waited++;
      end
      run_cycles[a] = 40;
      to_send[round % LINKS].push_back(abort_frame(a, count_near(seq), ST_WATCHDOG, 3));
      expected[seq] = completion(seq, 15, 15, 15, 15, 15, 5, 0, 1);
      expected[seq][(5 - a) * 4 +: 4] = 4'd5;
      expected[seq][(5 - b) * 4 +: 4] = 4'd0;

      // B on ring c and C by recursive doubling run beside A
      post(0, 1 << 21, 4096, post_value(0, 1, 1 << c, 1, 1, seq + 1));
      expected[seq + 1] = completion(seq + 1, 15, 15, 15, 15, 15, 0, 0, 1);
      expected[seq + 1][(5 - c) * 4 +: 4] = 4'd0;
      post(0, 1 << 22, 256, post_value(2, 2, 0, 2, 0, seq + 2));
      expected[seq + 2] = completion(seq + 2, 15, 15, 15, 15, 0, 0, 0, 2);
      pop_records(2, popped);

      // an invalid post while records wait and parts run
      post(0, 4096, 1024, post_value(0, 3, 15, 0, 0, seq + 3));
      expected[seq + 3] = completion(seq + 3, 15, 15, 15, 15, 15, 6, 1, 0);

      // D on rings d and a, aborted on ring d before its post
      to_send[(round + 1) % LINKS].push_back(abort_frame(d, count_near(seq + 4), ST_LINK_DOWN, 5));
      wait_cycles(60);
      post(0, 1 << 23, 1 << 16, post_value(0, 0, (1 << d) | (1 << a), 1, 0, seq + 4));
      expected[seq + 4] = completion(seq + 4, 15, 15, 15, 15, 15, 7, 0, 1);
      expected[seq + 4][(5 - d) * 4 +: 4] = 4'd7;
      expected[seq + 4][(5 - a) * 4 +: 4] = 4'd0;

      // E on rings b and c, F by automatic choice of recursive doubling
      post(64'h100_0000, 64'h100_0000, 1024, post_value(3, 0, (1 << b) | (1 << c), 1, 2, seq + 5));
      expected[seq + 5] = completion(seq + 5, 15, 15, 15, 15, 15, 0, 0, 1);
      expected[seq + 5][(5 - b) * 4 +: 4] = 4'd0;
      expected[seq + 5][(5 - c) * 4 +: 4] = 4'd0;
      post(0, 1 << 20, 2048, post_value(1, 2, 15, 0, 0, seq + 6));
      expected[seq + 6] = completion(seq + 6, 15, 15, 15, 15, 0, 0, 0, 2);

      // A second invalid post comes once the round's records have all queued.
      // It needs room beside them and beside the records still owed to
      // accepted posts, so a wrong count of either drops it.
      wait_idle_engines();
      wait_cycles(100);
      post(0, 8192, 1026, post_value(0, 0, 15, 1, 0, seq + 7));
      expected[seq + 7] = completion(seq + 7, 15, 15, 15, 15, 15, 6, 5, 0);

      // drain the queue
      complete = 1'b0;
      for (int i = 0; i < 8 && !complete; i++) begin
        pop_records(4, popped);
        complete = 1'b1;
        foreach (expected[s])
          if (kind_count(popped, s, KIND_COMPLETION) == 0) complete = 1'b0;
      end
      expect_reg(ADDR_COMPLETION, 64'd0, $sformatf("round %0d: queue empty", round));
      expect_reg(ADDR_DESC_STATUS, 64'd16, $sformatf("round %0d: slots back, none dropped", round));

      // one completion each, part-abort records only for the aborted parts
      foreach (expected[s]) begin
        check(kind_count(popped, s, KIND_COMPLETION) == 1,
              $sformatf("round %0d: %0d completions of %0d", round,
                        kind_count(popped, s, KIND_COMPLETION), s));
        foreach (popped[i])
          if (popped[i][3:0] == KIND_COMPLETION && popped[i][31:24] == 8'(s))
            check(popped[i] == expected[s], $sformatf("round %0d: record 0x%016x, expected 0x%016x",
                                                      round, popped[i], expected[s]));
      end
      foreach (popped[i]) begin
        if (popped[i][3:0] == KIND_ABORT)
          check((popped[i][31:24] == 8'(seq) && ring_status(popped[i], a) == 4'd5)
                || (popped[i][31:24] == 8'(seq + 4) && ring_status(popped[i], d) == 4'd7),
                $sformatf("round %0d: part-abort record 0x%016x", round, popped[i]));
        else
          check(popped[i][3:0] == KIND_COMPLETION && expected.exists(int'(popped[i][31:24])),
                $sformatf("round %0d: unexpected record 0x%016x", round, popped[i]));
      end
      check(kind_count(popped, seq, KIND_ABORT) <= 1 && kind_count(popped, seq + 4, KIND_ABORT) <= 1,
            $sformatf("round %0d: one part-abort record at most", round));

      // jobs went to exactly the parts that ran
      check(dispatch_count(a, seq) == 1 && dispatch_count(b, seq) == 1,
            $sformatf("round %0d: A dispatched", round));
      check(dispatch_count(c, seq + 1) == 1, $sformatf("round %0d: B dispatched", round));
      check(dispatch_count(4, seq + 2) == 1, $sformatf("round %0d: C dispatched", round));
      check(dispatch_count(a, seq + 4) == 1 && dispatch_count(d, seq + 4) == 0,
            $sformatf("round %0d: D dispatched to ring a only", round));
      check(dispatch_count(b, seq + 5) == 1 && dispatch_count(c, seq + 5) == 1,
            $sformatf("round %0d: E dispatched", round));
      check(dispatch_count(4, seq + 6) == 1, $sformatf("round %0d: F dispatched", round));
      check(abort_count(a, seq, ST_WATCHDOG) == 1, $sformatf("round %0d: A aborted on ring a", round));

      seq += 8;
    end

    check(dispatches.size() == ROUNDS * 8, $sformatf("%0d jobs in all", dispatches.size()));
    expect_reg(ADDR_DESC_STATUS, 64'd16, "DESC_STATUS back at its reset value");
    write_reg(ADDR_CONTROL, 64'h1F00);
  endtask

  // A neighbour that takes no frames fills its abort queue. The events behind
  // must wait for room, so every abort reaches it once it takes frames again.
  task automatic test_abort_room();
    localparam int EVENTS = 40;
    int missing = 0;
    test_name = "abort room";
    clear_logs();
    tx_stall[3] = 1'b1;
    for (int i = 0; i < EVENTS; i++)
      to_send[i % 3].push_back(abort_frame(i % PARTS, count_near(180 + i), ST_WATCHDOG, 7));
    wait_cycles(2000);
    check(count_any_aborts(3) == 0, "stalled link sent nothing");
    tx_stall[3] = 1'b0;
    wait_cycles(4000);
    for (int i = 0; i < EVENTS; i++)
      if (count_aborts(3, i % PARTS, 180 + i, ST_WATCHDOG) != 1) missing++;
    check(missing == 0, $sformatf("%0d of %0d aborts lost on the stalled link", missing, EVENTS));
    for (int i = 0; i < EVENTS; i++)
      check(abort_count(i % PARTS, 180 + i, ST_WATCHDOG) == 1,
            $sformatf("abort %0d applied once", i));
  endtask

  // The count state in the last table part sent on a link
  function automatic count_info_t last_table_count(input int d);
    count_info_t seen = '0;
    foreach (sent[d][i])
      if (sent[d][i].hdr.step == MSG_TABLE) seen = table_count(sent[d][i].hdr);
    return seen;
  endfunction

  // A part with the request bit from the neighbour on a link is answered with
  // the whole table on that link only, marked as an answer
  task automatic ask_tables(input int d, output count_info_t seen);
    count_info_t asking;
    asking = '{synced: 1'b0, posted: 1'b1, request: 1'b1, answer: 1'b0, age: '0, value: 20'd5};
    wait_cycles(300);
    for (int e = 0; e < LINKS; e++) sent[e].delete();
    to_send[d].push_back(table_frame(0, 1'b1, 60, asking));
    wait_cycles(300);
    check(count_tables(d) == 4, $sformatf("%0d table parts sent on link %0d for a request",
                                          count_tables(d), d));
    check(count_tables((d + 1) % LINKS) == 0, "a request is answered on its own link only");
    seen = last_table_count(d);
    check(seen.answer, "parts sent for a request are marked as an answer");
  endtask

  // After a core reset the node takes the count of the oldest neighbour that
  // answers its request. Before that it holds every post after the first,
  // starts nothing with a link up, and keeps the aborts it receives under their
  // own numbers. With no neighbour that has a count it keeps its own, and
  // when no link answered at all it asks again once one appears.
  task automatic test_count_exchange();
    localparam logic [19:0] NEIGHBOUR = 20'h2A31C;
    localparam logic [19:0] LATER = 20'h1233E;
    count_info_t answers [LINKS];
    count_info_t neighbour;
    count_info_t seen;
    logic [19:0] early_35;
    logic [63:0] value;
    bit          error;
    bit          held_done;
    test_name = "count exchange";

    auto_answer = 1'b0;
    link_up = '0;
    core_reset(5);
    wait_cycles(300);
    clear_logs();
    link_up = '1;
    wait_cycles(300);
    for (int d = 0; d < LINKS; d++) begin
      seen = last_table_count(d);
      check(count_tables(d) == 4 && !seen.synced && !seen.posted && !seen.request && !seen.answer,
            $sformatf("link %0d: table sent after training, with no count", d));
    end

    // The neighbours last posted 28. Their abort of 35 arrives before this
    // node's first post.
    early_35 = NEIGHBOUR + 20'd7;
    to_send[1].push_back(abort_frame(1, early_35, ST_LINK_DOWN, 6));
    wait_cycles(100);

    // the first post is taken and asks every neighbour, the second is held
    clear_logs();
    post(0, 1 << 20, 0, post_value(0, 0, 4'b0001, 1, 0, 30));
    wait_cycles(300);
    for (int d = 0; d < LINKS; d++)
      check(count_tables_with(d, '{synced: 1'b0, posted: 1'b1, request: 1'b1, answer: 1'b0, age: '0,
                                   value: 20'd30}) == 4,
            $sformatf("link %0d: tables with the request sent after the first post", d));
    held_done = 1'b0;
    fork
      begin
        access(1'b1, ADDR_DESC_POST, post_value(0, 0, 4'b0001, 1, 0, 31), value, error);
        held_done = 1'b1;
      end
    join_none
    wait_cycles(2000);
    check(records.size() == 0, "nothing starts before the count is taken");
    check(!held_done, "a second post is held before the count is taken");

    // a part that is not an answer is not taken, however old its sender
    neighbour = '{synced: 1'b1, posted: 1'b1, request: 1'b0, answer: 1'b0, age: 6'd40,
                  value: NEIGHBOUR + 20'd512};
    to_send[1].push_back(table_frame(0, 1'b1, 60, neighbour));
    wait_cycles(300);
    check(records.size() == 0 && !held_done, "a part that is no answer is not taken");

    // Answers from a node without a count, a younger and an older node with a
    // count, and a node that has not posted. The oldest is taken, moved by the
    // nearest multiple of 256, with its age.
    answers[0] = '{synced: 1'b0, posted: 1'b1, request: 1'b1, answer: 1'b1, age: '0, value: 20'd77};
    answers[1] = '{synced: 1'b1, posted: 1'b1, request: 1'b0, answer: 1'b1, age: 6'd5,
                   value: NEIGHBOUR + 20'd511};
    answers[2] = '{synced: 1'b1, posted: 1'b1, request: 1'b0, answer: 1'b1, age: 6'd9, value: NEIGHBOUR};
    answers[3] = '{synced: 1'b0, posted: 1'b0, request: 1'b0, answer: 1'b1, age: '0, value: '0};
    for (int d = 0; d < LINKS; d++)
      if (d != 2)
        for (int q = 0; q < 4; q++) to_send[d].push_back(table_frame(q, 1'b1, 60, answers[d]));
    wait_cycles(400);
    check(records.size() == 0 && !held_done, "no count is taken before every link has answered");
    for (int q = 0; q < 4; q++) to_send[2].push_back(table_frame(q, 1'b1, 60, answers[2]));
    expect_completion(30, completion(30, 0, 15, 15, 15, 15, 0, 0, 1), 1'b0,
                      "queued post starts once the count is taken");
    for (int i = 0; i < 200 && !held_done; i++) wait_cycles(1);
    check(held_done, "the held post is taken once the node has the count");
    model_count = NEIGHBOUR + 20'd2;
    count_post(31);
    expect_completion(31, completion(31, 0, 15, 15, 15, 15, 0, 0, 1), 1'b0, "held post runs");
    ask_tables(3, seen);
    check(seen.synced && seen.posted && !seen.request && seen.value == model_count
          && seen.age >= 6'd9 && seen.age <= 6'd10,
          $sformatf("count taken: synced %0d posted %0d request %0d age %0d count 0x%05x, expected 0x%05x",
                    seen.synced, seen.posted, seen.request, seen.age, seen.value, model_count));

    // the abort received before the count was taken marks this node's 35
    wait_cycles(200);
    check(dut.u_core.all_up, "edge table learned from the neighbours");
    post(0, 1 << 20, 8192, post_value(0, 0, 4'b0011, 1, 0, 35));
    check(count_near(35) == early_35, "35 is the neighbours' use");
    expect_completion(35, completion(35, 0, 7, 15, 15, 15, 7, 0, 1), 1'b1,
                      "abort kept from before the count was taken");
    check(dispatch_count(0, 35) == 1 && dispatch_count(1, 35) == 0, "only ring 0 of 35 runs");

    // an abort raised here carries all 20 bits of the count
    clear_logs();
    post(0, 4096, 1024, post_value(0, 3, 15, 0, 0, 36));
    expect_completion(36, completion(36, 15, 15, 15, 15, 15, 6, 1, 0), 1'b0, "invalid post 36");
    wait_cycles(300);
    for (int p = 0; p < PARTS; p++)
      check(count_aborts(0, p, 36, ST_DIGEST) == 1, $sformatf("abort of part %0d with the whole count", p));
    foreach (sent[0][i])
      if (sent[0][i].hdr.step == MSG_ABORT)
        check(sent[0][i].hdr.aux[3:0] == 4'd0 && sent[0][i].hdr.aux[15:9] == count_near(36)[19:13],
              $sformatf("raised abort aux 0x%04x", sent[0][i].hdr.aux));

    // a received count is forwarded whole, and one 8192 behind is dropped
    // although its low 13 bits name the coming use
    clear_logs();
    to_send[1].push_back(abort_frame(3, count_near(37), ST_WATCHDOG, 12));
    to_send[1].push_back(abort_frame(2, count_near(38) - 20'd8192, ST_WATCHDOG, 12));
    wait_cycles(200);
    check(count_aborts(0, 3, 37, ST_WATCHDOG) == 1, "received abort forwarded with its count");
    check(count_any_aborts(0) == 1 && aborts.size() == 1, "abort 8192 behind the last post dropped");
    post(0, 1 << 20, 8192, post_value(0, 0, 4'b0100, 1, 0, 38));
    expect_completion(38, completion(38, 15, 15, 0, 15, 15, 0, 0, 1), 1'b1,
                      "abort 8192 behind does not mark the coming use");
    wait_idle_engines();

    // a node with a count keeps it against any other
    neighbour = '{synced: 1'b1, posted: 1'b1, request: 1'b0, answer: 1'b0, age: 6'd63,
                  value: model_count + 20'd512};
    to_send[1].push_back(table_frame(0, 1'b1, 60, neighbour));
    wait_cycles(300);
    ask_tables(3, seen);
    check(seen.value == model_count && seen.synced && !seen.request,
          $sformatf("count 0x%05x kept against an older neighbour, expected 0x%05x", seen.value, model_count));

    // After a core reset among neighbours without a count the node keeps its
    // own, and a part from a node with a count changes nothing
    link_up = '0;
    core_reset(5);
    wait_cycles(300);
    bring_up(70);
    clear_logs();
    auto_answer = 1'b1;
    post(0, 1 << 20, 0, post_value(0, 0, 4'b0001, 1, 0, 60));
    expect_completion(60, completion(60, 0, 15, 15, 15, 15, 0, 0, 1), 1'b0,
                      "post after answers from neighbours without a count");
    ask_tables(3, seen);
    check(seen.synced && seen.posted && seen.value == 20'd60,
          $sformatf("own count 0x%05x kept when no neighbour has one", seen.value));
    neighbour = '{synced: 1'b1, posted: 1'b1, request: 1'b0, answer: 1'b0, age: 6'd12, value: LATER};
    to_send[2].push_back(table_frame(0, 1'b1, 60, neighbour));
    wait_cycles(300);
    ask_tables(3, seen);
    check(seen.synced && !seen.request && seen.value == 20'd60,
          $sformatf("count 0x%05x kept after a neighbour with a count appears, once the links answered",
                    seen.value));

    // With no link answering, the node keeps its own count after two
    // exchange periods. A part from a node with a count then makes it ask
    // again and take that.
    link_up = '0;
    core_reset(5);
    wait_cycles(300);
    bring_up(80);
    clear_logs();
    auto_answer = 1'b0;
    post(0, 1 << 20, 0, post_value(0, 0, 4'b0001, 1, 0, 62));
    begin
      bit     found = 1'b0;
      longint posted_at = cycle;
      while (!found && cycle < posted_at + 160000) begin
        foreach (records[i])
          if (records[i].word0[31:24] == 8'd62 && records[i].word0[3:0] == KIND_COMPLETION) found = 1'b1;
        @(posedge clk);
      end
      check(found && cycle - posted_at >= 75000,
            $sformatf("with no answer the post starts %0d cycles after it, after the exchange periods",
                      cycle - posted_at));
    end
    for (int d = 0; d < LINKS; d++)
      neighbour_count[d] = '{synced: 1'b1, posted: 1'b1, request: 1'b0, answer: 1'b0, age: 6'd12,
                             value: LATER};
    auto_answer = 1'b1;
    clear_logs();
    to_send[2].push_back(table_frame(0, 1'b1, 80, neighbour_count[2]));
    wait_cycles(400);
    for (int d = 0; d < LINKS; d++) begin
      int asking = 0;
      foreach (sent[d][i])
        if (sent[d][i].hdr.step == MSG_TABLE && table_count(sent[d][i].hdr).request
            && table_count(sent[d][i].hdr).value == 20'd62)
          asking++;
      check(asking > 0, $sformatf("link %0d: asks again once a neighbour with a count appears", d));
    end
    model_count = LATER;
    ask_tables(3, seen);
    check(seen.synced && seen.value == model_count && seen.age >= 6'd12 && seen.age <= 6'd13,
          $sformatf("count 0x%05x age %0d taken from the neighbour that appeared, expected 0x%05x",
                    seen.value, seen.age, model_count));
    post(0, 1 << 20, 8192, post_value(0, 0, 4'b0100, 1, 0, 63));
    expect_completion(63, completion(63, 15, 15, 0, 15, 15, 0, 0, 1), 1'b1, "post after the new count");
    check(dispatch_count(2, 63) == 1, "job carries the number of the new count");
    for (int d = 0; d < LINKS; d++) neighbour_count[d] = '0;
    wait_idle_engines();
  endtask

  // Sequence

  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    verbose = $test$plusargs("verbose");

    test_name = "digest reference";
    check(crc16(72'h31_3233_3435_3637_3839, 72) == 16'h29B1, "CRC-16 check value of 123456789");

    wait_cycles(5);
    rst_aon_n = 1'b1;
    wait_cycles(5);
    @(negedge clk);
    rst_n = 1'b1;

    test_registers();
    test_counters();
    test_bring_up();
    test_validation();
    test_dispatch();
    test_ordering();
    test_remembered_aborts();
    test_digest_mismatch();
    test_refused();
    test_link_records();
    test_host_reset();
    test_watchdog();
    test_exchange();
    test_edge_merge();
    test_link_down_abort();
    test_aon_reset();
    test_core_reset();
    test_long_run();
    test_abort_room();
    test_count_exchange();

    test_name = "read response";
    check(read_wait_worst > 0 && read_wait_worst <= READ_WAIT_MAX,
          $sformatf("slowest read answered after %0d cycles (0x%03x), at most %0d allowed",
                    read_wait_worst, read_wait_addr, READ_WAIT_MAX));
    if (verbose) $display("slowest read %0d cycles at 0x%03x", read_wait_worst, read_wait_addr);

    $display("%0d passed, %0d failed", passed, failed);
    control_tb_exit(failed == 0 && passed > 0 ? 0 : 1);
  end

  // A hung testbench is a failure
  initial begin
    #100ms;
    $display("FAIL: time limit reached in %s", test_name);
    $display("%0d passed, %0d failed", passed, failed + 1);
    control_tb_exit(1);
  end

endmodule
