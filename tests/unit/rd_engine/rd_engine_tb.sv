// Recursive-doubling engine testbench: sixteen engines, each on its own reduce lane
// and DMA model, joined by VC-1 channel models with random delays and credits, and
// checked word for word against the reference model
module rd_engine_tb;

  import ar_pkg::*;

  import "DPI-C" function int tb_rd_case(input int length, input int fmt, input int op,
                                         input int seed);
  import "DPI-C" function longint tb_rd_input(input int node, input int beat);
  import "DPI-C" function longint tb_rd_result(input int beat);
  import "DPI-C" function void rd_engine_tb_exit(input int status);

  localparam int NODES        = 16;
  localparam int BEATS        = 1024;
  localparam int REPORT_LIMIT = 40;
  localparam int CYCLE_LIMIT  = 800000;   // about four times a passing run

  // Clock

  logic clk = 1'b0;
  always #5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Engines and lanes

  logic [NODES-1:0]            rst_n = '0;
  logic [NODES-1:0]            rd_active;
  logic [NODES-1:0][3:0]       link_up = '1;
  logic [NODES-1:0]            long_frame_busy;
  logic [NODES-1:0]            job_valid = '0;
  logic [NODES-1:0]            job_ready;
  job_t [NODES-1:0]            job = '0;
  logic [NODES-1:0]            done_valid;
  status_e [NODES-1:0]         done_status;
  coll_num_t [NODES-1:0]       done_coll_seq;
  logic [NODES-1:0]            abort_valid = '0;
  coll_num_t [NODES-1:0]       abort_coll_seq = '0;
  logic [NODES-1:0][2:0]       abort_status = '0;
  logic [NODES-1:0]            mark_clear_valid = '0;
  coll_num_t [NODES-1:0]       mark_clear_seq = '0;
  logic [NODES-1:0]            digest_mismatch;
  logic [NODES-1:0]            progress;
  logic [NODES-1:0]            head_first_valid;
  coll_num_t [NODES-1:0]       head_first_seq;
  logic [NODES-1:0][3:0]       tx_valid;
  logic [NODES-1:0][3:0]       tx_ready = '0;
  frame_hdr_t [NODES-1:0][3:0] tx_hdr;
  logic [NODES-1:0][3:0][63:0] tx_data;
  logic [NODES-1:0][3:0]       tx_last;
  logic [NODES-1:0][3:0]       rx_valid = '0;
  logic [NODES-1:0][3:0]       rx_ready;
  frame_hdr_t [NODES-1:0][3:0] rx_hdr = '0;
  logic [NODES-1:0][3:0][63:0] rx_data = '0;
  logic [NODES-1:0][3:0]       rx_last = '0;
  logic [NODES-1:0]            lane_valid;
  logic [NODES-1:0]            lane_ready = '0;
  logic [NODES-1:0][1:0]       lane_fmt;
  logic [NODES-1:0][1:0]       lane_op;
  logic [NODES-1:0][63:0]      lane_received;
  logic [NODES-1:0][63:0]      lane_own;
  logic [NODES-1:0]            lane_poison;
  logic [NODES-1:0][7:0]       lane_tag;
  logic [NODES-1:0]            lane_out_valid;
  logic [NODES-1:0][63:0]      lane_out_result;
  logic [NODES-1:0]            lane_out_poison;
  logic [NODES-1:0][7:0]       lane_out_tag;
  logic [NODES-1:0]            rd_req_valid;
  logic [NODES-1:0]            rd_req_ready = '0;
  logic [NODES-1:0][39:0]      rd_req_addr;
  logic [NODES-1:0][7:0]       rd_req_beats;
  logic [NODES-1:0]            rd_data_valid = '0;
  logic [NODES-1:0]            rd_data_ready;
  logic [NODES-1:0][63:0]      rd_data = '0;
  logic [NODES-1:0]            rd_data_poison = '0;
  logic [NODES-1:0]            rd_void;
  logic [NODES-1:0]            wr_req_valid;
  logic [NODES-1:0]            wr_req_ready = '0;
  logic [NODES-1:0][39:0]      wr_req_addr;
  logic [NODES-1:0][7:0]       wr_req_beats;
  logic [NODES-1:0][2:0]       wr_req_last_bytes;
  logic [NODES-1:0][7:0]       wr_coll_seq;
  logic [NODES-1:0]            wr_data_valid;
  logic [NODES-1:0]            wr_data_ready = '0;
  logic [NODES-1:0][63:0]      wr_data;
  logic [NODES-1:0]            ecc_corrected;
  logic [NODES-1:0]            ecc_uncorrected;
  logic [NODES-1:0]            inject_single = '0;
  logic [NODES-1:0]            inject_double = '0;
  logic [NODES-1:0]            inject_window;
  logic [NODES-1:0]            poison_window;
  logic [NODES-1:0]            write_forwarded;
  logic [NODES-1:0]            ecc_request = '0;
  logic [NODES-1:0]            ecc_double = '0;
  logic [NODES-1:0]            ecc_taken;
  logic [NODES-1:0]            buffer_write;
  logic [NODES-1:0]            own_collision;
  logic [NODES-1:0]            own_issue;
  logic [NODES-1:0]            own_missing;

  for (genvar n = 0; n < NODES; n++) begin : g_node
    rd_engine u_engine (
      .clk              (clk),
      .rst_n            (rst_n[n]),
      .node_id          (4'(n)),
      .rd_active        (rd_active[n]),
      .link_up          (link_up[n]),
      .long_frame_busy  (long_frame_busy[n]),
      .job_valid        (job_valid[n]),
      .job_ready        (job_ready[n]),
      .job              (job[n]),
      .done_valid       (done_valid[n]),
      .done_status      (done_status[n]),
      .done_coll_seq    (done_coll_seq[n]),
      .abort_valid      (abort_valid[n]),
      .abort_coll_seq   (abort_coll_seq[n]),
      .abort_status     (abort_status[n]),
      .mark_clear_valid (mark_clear_valid[n]),
      .mark_clear_seq   (mark_clear_seq[n]),
      .digest_mismatch  (digest_mismatch[n]),
      .progress         (progress[n]),
      .head_first_valid (head_first_valid[n]),
      .head_first_seq   (head_first_seq[n]),
      .tx_valid         (tx_valid[n]),
      .tx_ready         (tx_ready[n]),
      .tx_hdr           (tx_hdr[n]),
      .tx_data          (tx_data[n]),
      .tx_last          (tx_last[n]),
      .rx_valid         (rx_valid[n]),
      .rx_ready         (rx_ready[n]),
      .rx_hdr           (rx_hdr[n]),
      .rx_data          (rx_data[n]),
      .rx_last          (rx_last[n]),
      .lane_valid       (lane_valid[n]),
      .lane_ready       (lane_ready[n]),
      .lane_fmt         (lane_fmt[n]),
      .lane_op          (lane_op[n]),
      .lane_received    (lane_received[n]),
      .lane_own         (lane_own[n]),
      .lane_poison      (lane_poison[n]),
      .lane_tag         (lane_tag[n]),
      .lane_out_valid   (lane_out_valid[n]),
      .lane_out_result  (lane_out_result[n]),
      .lane_out_poison  (lane_out_poison[n]),
      .lane_out_tag     (lane_out_tag[n]),
      .rd_req_valid     (rd_req_valid[n]),
      .rd_req_ready     (rd_req_ready[n]),
      .rd_req_addr      (rd_req_addr[n]),
      .rd_req_beats     (rd_req_beats[n]),
      .rd_data_valid    (rd_data_valid[n]),
      .rd_data_ready    (rd_data_ready[n]),
      .rd_data          (rd_data[n]),
      .rd_data_poison   (rd_data_poison[n]),
      .rd_void          (rd_void[n]),
      .wr_req_valid     (wr_req_valid[n]),
      .wr_req_ready     (wr_req_ready[n]),
      .wr_req_addr      (wr_req_addr[n]),
      .wr_req_beats     (wr_req_beats[n]),
      .wr_req_last_bytes(wr_req_last_bytes[n]),
      .wr_coll_seq      (wr_coll_seq[n]),
      .wr_data_valid    (wr_data_valid[n]),
      .wr_data_ready    (wr_data_ready[n]),
      .wr_data          (wr_data[n]),
      .ecc_corrected    (ecc_corrected[n]),
      .ecc_uncorrected  (ecc_uncorrected[n]),
      .inject_single    (inject_single[n]),
      .inject_double    (inject_double[n]),
      .ecc_inject_request(ecc_request[n]),
      .ecc_inject_double(ecc_double[n]),
      .ecc_inject_taken (ecc_taken[n])
    );

    assign buffer_write[n] = u_engine.write_valid;

    // A read of an own RAM that meets a write of the same slot
    assign own_collision[n] = u_engine.own_take
                              && ((u_engine.u_own_forwarded.write_enable
                                   && u_engine.u_own_forwarded.write_addr == u_engine.own_addr)
                                  || (u_engine.u_own_read.write_enable
                                      && u_engine.u_own_read.write_addr == u_engine.own_addr));
    assign own_issue[n] = u_engine.issue;

    // The lane issues only beats whose own copy is queued
    logic [3:0] own_queued;
    for (genvar d = 0; d < 4; d++) begin : g_queued
      assign own_queued[d] = u_engine.g_link[d].u_link.own_ptr
                             != u_engine.g_link[d].u_link.write_ptr;
    end
    assign own_missing[n] = u_engine.issue && !own_queued[u_engine.current_step];

    // A cycle that writes a fetched beat past the sixth frame
    assign inject_window[n] = u_engine.write_valid && u_engine.write_step == 2'd0
                              && u_engine.write_addr >= 10'd48;

    // The write of fetched beat 50 when it came poisoned, and a write that its
    // step's queue takes as it is made
    assign poison_window[n]   = u_engine.write_valid && u_engine.write_step == 2'd0
                                && u_engine.write_addr == 10'd50 && u_engine.write_poison;
    assign write_forwarded[n] = u_engine.forward_push != '0;

    // The lane's arbiter passes a beat only with its grant
    reduce_lane #(.LATENCY(6)) u_lane (
      .clk        (clk),
      .rst_n      (rst_n[n]),
      .in_valid   (lane_valid[n] && lane_ready[n]),
      .in_fmt     (lane_fmt[n]),
      .in_op      (lane_op[n]),
      .in_received(lane_received[n]),
      .in_own     (lane_own[n]),
      .in_poison  (lane_poison[n]),
      .in_tag     (lane_tag[n]),
      .out_valid  (lane_out_valid[n]),
      .out_result (lane_out_result[n]),
      .out_poison (lane_out_poison[n]),
      .out_tag    (lane_out_tag[n])
    );
  end

  // Results

  int    passed = 0;
  int    failed = 0;
  int    reported = 0;
  string test_name = "";

  function automatic void fail(input string message);
    failed++;
    if (reported < REPORT_LIMIT)
      $display("FAIL [%s] cycle %0d: %s", test_name, cycle, message);
    else if (reported == REPORT_LIMIT)
      $display("further failures are counted but not printed");
    reported++;
  endfunction

  function automatic void check(input bit condition, input string message);
    if (condition) passed++;
    else fail(message);
  endfunction

  // Collective under test

  int          length_now = 0;
  coll_num_t   seq_now = '0;
  logic [39:0] src [NODES];
  logic [39:0] dst [NODES];
  int          busy_until [NODES];

  function automatic int total_beats();
    return (length_now + 7) / 8;
  endfunction

  for (genvar n = 0; n < NODES; n++) begin : g_busy
    assign long_frame_busy[n] = cycle < busy_until[n];
  end

  // Arbiter of the shared lane: ring 0 takes some cycles

  int lane_share = 85;

  always @(posedge clk)
    for (int n = 0; n < NODES; n++) lane_ready[n] <= $urandom_range(99) < lane_share;

  // Job port and aborts, driven from the test through request counts

  int   post_request [NODES];
  int   post_served [NODES];
  int   post_at [NODES];
  job_t post_job [NODES];
  int   abort_request [NODES];
  int   abort_served [NODES];
  int   abort_at [NODES];
  coll_num_t  abort_seq_for [NODES];
  status_e abort_status_for [NODES];

  initial
    for (int n = 0; n < NODES; n++) begin
      post_request[n]  = 0;
      post_served[n]   = 0;
      abort_request[n] = 0;
      abort_served[n]  = 0;
      busy_until[n]    = 0;
      src[n]           = '0;
      dst[n]           = '0;
    end

  always @(posedge clk)
    for (int n = 0; n < NODES; n++) begin
      if (job_valid[n] && job_ready[n]) job_valid[n] <= 1'b0;
      else if (!job_valid[n] && post_served[n] != post_request[n] && cycle >= post_at[n]) begin
        job_valid[n]   <= 1'b1;
        job[n]         <= post_job[n];
        post_served[n] <= post_request[n];
      end

      abort_valid[n] <= 1'b0;
      if (abort_served[n] != abort_request[n] && cycle >= abort_at[n]) begin
        abort_valid[n]    <= 1'b1;
        abort_coll_seq[n] <= abort_seq_for[n];
        abort_status[n]   <= abort_status_for[n];
        abort_served[n]   <= abort_request[n];
      end
    end

  // Control's abort marks
  // A start of c after p sweeps the window uses p + 128 up to c + 127 from the
  // cycle of the post, and the sweep after a core reset clears all 256 words, one
  // number a cycle. The ranges of successive starts meet, so a later start only
  // moves the end of a range still being swept.

  int         sweep_left [NODES];
  bit         clearing [NODES];
  int         clear_at [NODES];
  coll_num_t  clear_next [NODES];
  coll_num_t  clear_end [NODES];
  bit         marks_started [NODES];
  coll_num_t  marks_last [NODES];

  initial
    for (int n = 0; n < NODES; n++) begin
      sweep_left[n]    = 0;
      clearing[n]      = 1'b0;
      marks_started[n] = 1'b0;
    end

  function automatic void start_marks(input int n, input coll_num_t seq, input int at);
    if (!clearing[n]) begin
      clear_next[n] = (marks_started[n] ? marks_last[n] : seq - 13'd1) + 13'd128;
      clear_at[n]   = at;
      clearing[n]   = 1'b1;
    end
    clear_end[n]     = seq + 13'd127;
    marks_started[n] = 1'b1;
    marks_last[n]    = seq;
  endfunction

  function automatic bit marks_idle();
    for (int n = 0; n < NODES; n++) if (sweep_left[n] != 0 || clearing[n]) return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk)
    for (int n = 0; n < NODES; n++)
      if (!rst_n[n]) begin
        mark_clear_valid[n] <= 1'b0;
        sweep_left[n]    = 256;
        clearing[n]      = 1'b0;
        marks_started[n] = 1'b0;
      end else if (sweep_left[n] != 0) begin
        mark_clear_valid[n] <= 1'b1;
        mark_clear_seq[n]   <= coll_num_t'(256 - sweep_left[n]);
        sweep_left[n]--;
      end else if (clearing[n] && cycle >= clear_at[n]) begin
        mark_clear_valid[n] <= 1'b1;
        mark_clear_seq[n]   <= clear_next[n];
        if (clear_next[n] == clear_end[n]) clearing[n] = 1'b0;
        clear_next[n]++;
      end else mark_clear_valid[n] <= 1'b0;

  // Monitors

  int      done_count [NODES];
  status_e done_seen [NODES];
  coll_num_t done_seq_seen [NODES];
  int      mismatch_count [NODES];
  int      corrected_count [NODES];
  int      uncorrected_count [NODES];
  int      progress_count [NODES];

  initial
    for (int n = 0; n < NODES; n++) begin
      done_count[n]        = 0;
      mismatch_count[n]    = 0;
      corrected_count[n]   = 0;
      uncorrected_count[n] = 0;
      progress_count[n]    = 0;
    end

  logic [NODES-1:0] reset_held = '1;
  always @(posedge clk) reset_held <= ~rst_n;

  logic [NODES-1:0] collided = '0;
  always @(posedge clk) collided <= own_collision;

  // Flops start random and take their reset at the first clock edge
  bit monitor_on = 1'b0;

  always @(posedge clk)
    for (int n = 0; n < NODES; n++) if (monitor_on) begin
      if (done_valid[n]) begin
        done_count[n]++;
        done_seen[n]     = done_status[n];
        done_seq_seen[n] = done_coll_seq[n];
      end
      if (digest_mismatch[n]) mismatch_count[n]++;
      if (verbose && digest_mismatch[n])
        for (int d = 0; d < 4; d++)
          $display("cycle %0d: node %0d mismatch, link %0d head %h (seq %0d frame %0d step %0d) running %0d",
                   cycle, n, d, rx_hdr[n][d], hdr_number(rx_hdr[n][d]), rx_hdr[n][d].frame,
                   rx_hdr[n][d].step, seq_now);
      if (ecc_corrected[n]) corrected_count[n]++;
      if (ecc_uncorrected[n]) uncorrected_count[n]++;
      if (progress[n]) progress_count[n]++;

      // nothing moves outside a collective, and nothing is taken in reset
      if (!rd_active[n] && (tx_valid[n] != '0 || rd_req_valid[n] || wr_req_valid[n]
                             || wr_data_valid[n] || lane_valid[n]))
        fail($sformatf("node %0d active with rd_active low", n));
      if (reset_held[n] && !rst_n[n] && (job_ready[n] || rx_ready[n] != '0 || rd_data_ready[n]))
        fail($sformatf("node %0d takes a transfer in reset", n));
      if (rd_req_valid[n] && cycle <= busy_until[n])
        fail($sformatf("node %0d fetches while a long ring frame is on a link", n));
      if (lane_valid[n] && !lane_tag[n][5])
        fail($sformatf("node %0d lane beat without its marker", n));
      if (collided[n] && own_issue[n])
        fail($sformatf("node %0d issued an own beat read while it was written", n));
      if (own_missing[n])
        fail($sformatf("node %0d issued a beat whose own copy is not queued", n));
    end

  // After the cut, nodes 5 and 7 issue no beat of step 1
  bit cut_watch = 1'b0;

  always @(posedge clk)
    if (cut_watch)
      for (int n = 5; n <= 7; n += 2)
        if (lane_valid[n] && lane_ready[n] && lane_tag[n][1:0] == 2'd1)
          fail($sformatf("node %0d took a step-1 beat after its link 1 session ended", n));

  // ECC_INJECT as the control unit keeps it: an arm bit cleared by the bank's pulse,
  // which must come with a buffer write
  int taken_count [NODES];
  int forwarded_taken [NODES];

  initial
    for (int n = 0; n < NODES; n++) begin
      taken_count[n]     = 0;
      forwarded_taken[n] = 0;
    end

  always @(posedge clk)
    for (int n = 0; n < NODES; n++)
      if (ecc_taken[n]) begin
        taken_count[n]++;
        if (write_forwarded[n]) forwarded_taken[n]++;
        ecc_request[n] <= 1'b0;
        if (!ecc_request[n] || !buffer_write[n])
          fail($sformatf("node %0d injection taken without a request and a write", n));
      end

  // VC-1 channels
  // A frame travels once its last beat is taken, carrying the header of that beat,
  // and arrives after a random delay in order. A sender starts a frame only while
  // fewer than `slots` of its frames are unread at the far end.

  typedef struct packed {
    logic [31:0] at;
    frame_hdr_t  hdr;
    logic [63:0] data;
    logic        last;
  } wire_beat_t;

  logic [63:0] frame_data [NODES][4][$];
  wire_beat_t  wire_queue [NODES][4][$];
  int          in_flight [NODES][4];
  bit          sending [NODES][4];
  int          arrival [NODES][4];
  int          channel_stall = 10;
  int          slots = 4;            // VC-1 receive buffers of a link
  logic [NODES-1:0][3:0] tx_hold = '0;

  initial
    for (int n = 0; n < NODES; n++)
      for (int d = 0; d < 4; d++) begin
        in_flight[n][d] = 0;
        sending[n][d]   = 1'b0;
        arrival[n][d]   = 0;
      end

  function automatic void check_header(input int n, input int d, input frame_hdr_t hdr,
                                       input int beats);
    bit good;
    good = hdr.vc == VC_RD && hdr.seq == 0 && hdr.ring == 0 && !hdr.phase
           && hdr_number(hdr) == node_seq[n]
           && hdr.step == 4'(d) && int'(hdr.len) == beats * 8 && beats >= 1 && beats <= 8
           && (hdr.kind == KIND_FIRST || (hdr.kind == KIND_DATA && hdr.aux == 0));
    if (!good)
      fail($sformatf("node %0d link %0d sent a bad frame: header %h with %0d beats",
                     n, d, hdr, beats));
  endfunction

  always @(posedge clk)
    for (int n = 0; n < NODES; n++)
      for (int d = 0; d < 4; d++) begin
        int  peer;
        bit  taken;
        peer = n ^ (1 << d);

        if (!link_up[n][d]) begin
          frame_data[n][d].delete();
          wire_queue[n][d].delete();
          sending[n][d]   = 1'b0;
          in_flight[n][d] = 0;
          tx_ready[n][d] <= 1'b0;
          rx_valid[n][d] <= 1'b0;
        end else begin
          // sender n on link d
          if (tx_valid[n][d] && tx_ready[n][d]) begin
            if (!sending[n][d]) in_flight[n][d]++;
            sending[n][d] = !tx_last[n][d];
            frame_data[n][d].push_back(tx_data[n][d]);
            if (tx_last[n][d]) begin
              int at;
              int beats;
              beats = frame_data[n][d].size();
              check_header(n, d, tx_hdr[n][d], beats);
              at = cycle + $urandom_range(8, 60);
              if (at < arrival[peer][d]) at = arrival[peer][d];
              arrival[peer][d] = at;
              for (int b = 0; b < beats; b++)
                wire_queue[peer][d].push_back('{at: 32'(at), hdr: tx_hdr[n][d],
                                                data: frame_data[n][d][b], last: b == beats - 1});
              frame_data[n][d].delete();
            end
          end
          tx_ready[n][d] <= $urandom_range(99) >= channel_stall && !tx_hold[n][d]
                            && (sending[n][d] || in_flight[n][d] < slots);

          // receiver n on link d, frames from the peer
          taken = rx_valid[n][d] && rx_ready[n][d];
          if (taken) begin
            if (rx_last[n][d]) in_flight[peer][d]--;
            void'(wire_queue[n][d].pop_front());
          end
          if (!rx_valid[n][d] || taken) begin
            if (wire_queue[n][d].size() > 0 && int'(wire_queue[n][d][0].at) <= cycle
                && $urandom_range(99) >= channel_stall) begin
              rx_valid[n][d] <= 1'b1;
              rx_hdr[n][d]   <= wire_queue[n][d][0].hdr;
              rx_data[n][d]  <= wire_queue[n][d][0].data;
              rx_last[n][d]  <= wire_queue[n][d][0].last;
            end else rx_valid[n][d] <= 1'b0;
          end
        end
      end

  // DMA model: reads answered in request order after a delay, writes recorded a
  // byte at a time. Nothing comes after a read that is never answered, and after
  // rd_void no word of an earlier read reaches the engine.

  typedef struct packed {
    logic [31:0] at;
    logic [39:0] addr;
    logic [7:0]  beats;
    logic        lost;
  } read_t;

  typedef struct packed {
    logic [39:0] addr;
    logic [7:0]  beats;
    logic [2:0]  last_bytes;
  } write_t;

  read_t       read_queue [NODES][$];
  int          read_done [NODES];
  write_t      write_queue [NODES][$];
  int          write_done [NODES];
  logic [63:0] out_data [NODES][BEATS];
  logic [7:0]  out_mask [NODES][BEATS];
  int          poison_beat [NODES];
  int          read_requests [NODES];
  int          read_lost [NODES];
  int          void_count [NODES];
  int          dma_stall = 20;
  bit          wr_hold = 1'b0;

  initial
    for (int n = 0; n < NODES; n++) begin
      read_done[n]     = 0;
      write_done[n]    = 0;
      poison_beat[n]   = -1;
      read_requests[n] = 0;
      read_lost[n]     = -1;
      void_count[n]    = 0;
    end

  always @(posedge clk)
    for (int n = 0; n < NODES; n++)
      if (!rst_n[n]) begin
        read_queue[n].delete();
        write_queue[n].delete();
        read_done[n]  = 0;
        write_done[n] = 0;
        rd_req_ready[n]  <= 1'b0;
        rd_data_valid[n] <= 1'b0;
        wr_req_ready[n]  <= 1'b0;
        wr_data_ready[n] <= 1'b0;
      end else begin
        bit taken;

        // reads
        if (rd_req_valid[n] && rd_req_ready[n]) begin
          if (rd_req_beats[n] == 0 || rd_req_beats[n] > 128 || rd_req_addr[n][2:0] != 0)
            fail($sformatf("node %0d bad read request %h, %0d beats", n, rd_req_addr[n],
                           rd_req_beats[n]));
          read_queue[n].push_back('{at: 32'(cycle + $urandom_range(4, 40)), addr: rd_req_addr[n],
                                    beats: rd_req_beats[n],
                                    lost: read_requests[n] == read_lost[n]});
          read_requests[n]++;
        end
        rd_req_ready[n] <= $urandom_range(99) >= 30;

        taken = rd_data_valid[n] && rd_data_ready[n];
        if (rd_void[n]) begin
          read_queue[n].delete();
          read_done[n] = 0;
          void_count[n]++;
          rd_data_valid[n] <= 1'b0;
        end else if (!rd_data_valid[n] || taken) begin
          if (read_queue[n].size() > 0 && !read_queue[n][0].lost
              && int'(read_queue[n][0].at) <= cycle
              && $urandom_range(99) >= dma_stall) begin
            longint offset;
            int     beat;
            offset = longint'(read_queue[n][0].addr - src[n]);
            beat   = int'(offset / 8) + read_done[n];
            if (offset < 0 || beat >= total_beats())
              fail($sformatf("node %0d reads outside its input at beat %0d", n, beat));
            rd_data_valid[n]  <= 1'b1;
            rd_data[n]        <= tb_rd_input(n, beat);
            rd_data_poison[n] <= beat == poison_beat[n];
            read_done[n]++;
            if (read_done[n] == int'(read_queue[n][0].beats)) begin
              void'(read_queue[n].pop_front());
              read_done[n] = 0;
            end
          end else rd_data_valid[n] <= 1'b0;
        end

        // writes
        if (wr_req_valid[n] && wr_req_ready[n]) begin
          if (wr_coll_seq[n] != node_seq[n][7:0])
            fail($sformatf("node %0d write tagged %0d during %0d", n, wr_coll_seq[n],
                           node_seq[n]));
          write_queue[n].push_back('{addr: wr_req_addr[n], beats: wr_req_beats[n],
                                     last_bytes: wr_req_last_bytes[n]});
        end
        wr_req_ready[n] <= $urandom_range(99) >= 30 && !wr_hold;

        if (wr_data_valid[n] && wr_data_ready[n]) begin
          if (write_queue[n].size() == 0) fail($sformatf("node %0d write data without a request", n));
          else begin
            write_t w;
            longint offset;
            int     beat;
            bit     packet_end;
            int     bytes;
            int     tail;
            w          = write_queue[n][0];
            offset     = longint'(w.addr - dst[n]);
            beat       = int'(offset / 8) + write_done[n];
            packet_end = write_done[n] == int'(w.beats) - 1;
            bytes      = packet_end && w.last_bytes != 0 ? int'(w.last_bytes) : 8;
            tail       = length_now % 8 == 0 ? 8 : length_now % 8;
            if (offset < 0 || offset % 8 != 0 || beat >= total_beats())
              fail($sformatf("node %0d writes outside its result at beat %0d", n, beat));
            else if (beat == total_beats() - 1 && !(packet_end && bytes == tail))
              fail($sformatf("node %0d last beat written with %0d bytes, not %0d", n, bytes, tail));
            else if (beat != total_beats() - 1 && bytes != 8)
              fail($sformatf("node %0d beat %0d written with %0d bytes", n, beat, bytes));
            else if ((out_mask[n][beat] & 8'((1 << bytes) - 1)) != 0)
              fail($sformatf("node %0d beat %0d written twice", n, beat));
            else begin
              for (int b = 0; b < bytes; b++) out_data[n][beat][8*b +: 8] = wr_data[n][8*b +: 8];
              out_mask[n][beat] = out_mask[n][beat] | 8'((1 << bytes) - 1);
            end
            write_done[n]++;
            if (write_done[n] == int'(w.beats)) begin
              void'(write_queue[n].pop_front());
              write_done[n] = 0;
            end
          end
        end
        wr_data_ready[n] <= write_queue[n].size() > 0 && $urandom_range(99) >= dma_stall;
      end

  // Test steps

  int seed = 1;
  int done_before [NODES];

  // A new case for every node, then posts to some or all of them
  logic [15:0] digest_now = '0;
  coll_num_t   node_seq [NODES];

  initial
    for (int n = 0; n < NODES; n++) node_seq[n] = '0;

  task automatic new_case(input int length, input int fmt, input int op);
    if (tb_rd_case(length, fmt, op, seed * 7919 + int'(seq_now)) != 0)
      fail("reference model refused the case");
    length_now = length;
    seq_now    = seq_now + 1'b1;
    digest_now = 16'($urandom);
  endtask

  task automatic post_to(input logic [NODES-1:0] nodes, input int length, input int fmt,
                         input int op, input int skew, input int odd_node = -1);
    for (int n = 0; n < NODES; n++) if (nodes[n]) begin
      for (int b = 0; b < BEATS; b++) begin
        out_data[n][b] = '0;
        out_mask[n][b] = '0;
      end
      src[n] = {8'($urandom_range(0, 250)), 32'($urandom)} & ~40'd7;
      dst[n] = {8'($urandom_range(0, 250)), 32'($urandom)} & ~40'd7;
      post_job[n] = '{src: src[n], dst: dst[n], len: 32'(length), fmt: 2'(fmt), op: 2'(op),
                      seg_log2: 2'd0, ring_mask: 4'hF, coll_seq: seq_now,
                      digest: n == odd_node ? ~digest_now : digest_now};
      node_seq[n]    = seq_now;
      post_at[n]     = cycle + $urandom_range(0, skew);
      start_marks(n, seq_now, post_at[n]);
      read_requests[n] = 0;
      busy_until[n]  = post_at[n] + ($urandom_range(0, 3) == 0 ? $urandom_range(1, 60) : 0);
      done_before[n] = done_count[n];
      post_request[n]++;
    end
  endtask

  task automatic post_all(input int length, input int fmt, input int op, input int skew,
                          input int odd_node = -1);
    new_case(length, fmt, op);
    post_to('1, length, fmt, op, skew, odd_node);
  endtask

  function automatic bit all_served();
    for (int n = 0; n < NODES; n++)
      if (post_served[n] != post_request[n]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic abort_node(input int n, input int delay, input status_e status);
    abort_at[n]         = cycle + delay;
    abort_seq_for[n]    = seq_now;
    abort_status_for[n] = status;
    abort_request[n]++;
  endtask

  function automatic bit all_done(input logic [NODES-1:0] nodes);
    for (int n = 0; n < NODES; n++)
      if (nodes[n] && done_count[n] == done_before[n]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_done(input logic [NODES-1:0] nodes, input int limit);
    int begin_cycle;
    begin_cycle = cycle;
    while (!all_done(nodes) && cycle - begin_cycle < limit) @(posedge clk);
    // a second completion would show up here
    repeat (20) @(posedge clk);
  endtask

  // Every listed node completed once with the status, and on OK wrote the result
  logic [63:0] saved_result [BEATS];
  int          saved_length;
  coll_num_t   saved_seq;

  task automatic save_reference();
    for (int b = 0; b < (length_now + 7) / 8; b++) saved_result[b] = tb_rd_result(b);
    saved_length = length_now;
    saved_seq    = seq_now;
  endtask

  task automatic check_nodes(input logic [NODES-1:0] nodes, input status_e status,
                             input bit data, input bit saved = 1'b0);
    int         length;
    coll_num_t  seq;
    length = saved ? saved_length : length_now;
    seq    = saved ? saved_seq : seq_now;
    for (int n = 0; n < NODES; n++)
      if (nodes[n]) begin
        bit good;
        check(done_count[n] == done_before[n] + 1,
              $sformatf("node %0d completed %0d times", n, done_count[n] - done_before[n]));
        if (done_count[n] != done_before[n] + 1) continue;
        check(done_seq_seen[n] == seq && done_seen[n] == status,
              $sformatf("node %0d completed %0d with %s, expected %0d with %s", n,
                        done_seq_seen[n], done_seen[n].name(), seq, status.name()));
        if (!data) continue;
        good = 1'b1;
        for (int b = 0; b < (length + 7) / 8; b++) begin
          int          bytes;
          logic [7:0]  mask;
          logic [63:0] expected;
          bytes    = b == (length + 7) / 8 - 1 && length % 8 != 0 ? length % 8 : 8;
          mask     = 8'((1 << bytes) - 1);
          expected = saved ? saved_result[b] : tb_rd_result(b);
          if (out_mask[n][b] != mask) begin
            if (good) fail($sformatf("node %0d beat %0d bytes written %b", n, b, out_mask[n][b]));
            good = 1'b0;
          end else
            for (int y = 0; y < bytes; y++)
              if (out_data[n][b][8*y +: 8] != expected[8*y +: 8]) begin
                if (good) fail($sformatf("node %0d beat %0d is %h, reference %h", n, b,
                                         out_data[n][b], expected));
                good = 1'b0;
              end
        end
        if (good) passed++;
      end
  endtask

  // State of node 0 after a hang, printed with +verbose
  task automatic dump();
    $display("node 0: state %b fetched %0d avail %h want %b read %b current %b next %b",
             g_node[0].u_engine.state, g_node[0].u_engine.fetched, g_node[0].u_engine.avail,
             g_node[0].u_engine.want, g_node[0].u_engine.read_busy,
             g_node[0].u_engine.current_valid, g_node[0].u_engine.next_valid);
    $display("  step %0d left %0d, next step %0d, partner beats %b, own slot read %h, lane %b/%b",
             g_node[0].u_engine.current_step, g_node[0].u_engine.current_left,
             g_node[0].u_engine.next_step, g_node[0].u_engine.beat_valid,
             g_node[0].u_engine.own_addr, lane_valid[0], lane_ready[0]);
    $display("  link 0: requested %0d sent %0d expected %0d receive state %0d, on the wire %0d",
             g_node[0].u_engine.g_link[0].u_link.requested,
             g_node[0].u_engine.g_link[0].u_link.sent,
             g_node[0].u_engine.g_link[0].u_link.expected,
             g_node[0].u_engine.g_link[0].u_link.rx_state, wire_queue[0][0].size());
    $display("  rx_valid %b tx_valid %b fetch outstanding %0d, results stored %0d written %0d",
             rx_valid[0], tx_valid[0], g_node[0].u_engine.outstanding,
             g_node[0].u_engine.stored, g_node[0].u_engine.write_frame);
  endtask

  // Links, engines and models back to a clean state after a hang
  task automatic recover();
    rst_n   = '0;
    link_up = '0;
    repeat (4) @(posedge clk);
    link_up = '1;
    rst_n   = '1;
    repeat (4) @(posedge clk);
  endtask

  bit verbose = 1'b0;

  task automatic run(input int length, input int fmt, input int op, input int skew);
    int limit;
    test_name = $sformatf("%0d bytes, format %0d, op %0d", length, fmt, op);
    if (verbose) $display("cycle %0d: %s", cycle, test_name);
    post_all(length, fmt, op, skew);
    limit = 4000 + 16 * length;
    wait_done('1, limit);
    if (!all_done('1)) begin
      fail("collective did not complete");
      if (verbose) dump();
      check_nodes('1, ST_OK, 1'b1);
      recover();
    end else check_nodes('1, ST_OK, 1'b1);
  endtask

  // Every format and operation at each length
  task automatic test_sweep();
    for (int fmt = 0; fmt < 4; fmt++)
      for (int op = 0; op < 3; op++) begin
        int element;
        int lengths [9];
        element = fmt == 1 || fmt == 2 ? 2 : 4;
        lengths = '{0, element, 3 * element, 37 * element, 64, 256, 1001 * element, 4096, 8192};
        foreach (lengths[i]) run(lengths[i], fmt, op, 300);
      end
  endtask

  // Errors are injected into a fetched beat that is read back from the buffer: the
  // node's link 0 is held, so step 0 cannot take its frames as they are written.
  // An inject input flips the word written in the same cycle.
  task automatic inject_read_back(input int node, input bit double);
    int begin_cycle;
    tx_hold[node][0] = 1'b1;
    begin_cycle = cycle;
    while (!inject_window[node] && cycle - begin_cycle < 20000) @(negedge clk);
    check(inject_window[node], "a fetched beat was written for the error");
    if (double) inject_double[node] = 1'b1;
    else inject_single[node] = 1'b1;
    @(negedge clk);
    inject_single[node] = 1'b0;
    inject_double[node] = 1'b0;
    tx_hold[node][0] = 1'b0;
  endtask

  // A corrected error at one node leaves the result exact
  task automatic test_single_error();
    int node;
    node = 3;
    test_name = "single-bit buffer error";
    post_all(1024, 0, 0, 0);
    inject_read_back(node, 1'b0);
    wait_done('1, 20000);
    check_nodes('1, ST_OK, 1'b1);
    check(corrected_count[node] > 0, "the single-bit error was counted");
  endtask

  // A double error at one node poisons the result everywhere, and only the fresh
  // error is counted: stored poison is not
  task automatic test_double_error();
    int node;
    int previous [NODES];
    node = 12;
    test_name = "double-bit buffer error";
    for (int n = 0; n < NODES; n++) previous[n] = uncorrected_count[n];
    post_all(1024, 2, 0, 0);
    inject_read_back(node, 1'b1);
    wait_done('1, 20000);
    check_nodes('1, ST_ECC, 1'b0);
    for (int n = 0; n < NODES; n++)
      check(uncorrected_count[n] - previous[n] == (n == node ? 1 : 0),
            $sformatf("node %0d counted %0d uncorrectable errors", n,
                      uncorrected_count[n] - previous[n]));
  endtask

  // Poison from the DMA reaches every node
  task automatic test_dma_poison();
    int previous [NODES];
    test_name = "poisoned input beat";
    for (int n = 0; n < NODES; n++) previous[n] = uncorrected_count[n];
    poison_beat[11] = 5;
    post_all(1024, 3, 1, 100);
    wait_done('1, 40000);
    poison_beat[11] = -1;
    check_nodes('1, ST_ECC, 1'b0);
    for (int n = 0; n < NODES; n++)
      check(uncorrected_count[n] == previous[n],
            $sformatf("node %0d counted stored poison as an error", n));
  endtask

  // A node with another digest. It or its step-0 partner stops with a mismatch,
  // whichever sees the other's first frame first (the other may then never get
  // one), and no frame of the odd node reaches a later step. The flood of aborts
  // that follows ends the collective everywhere.
  task automatic test_digest();
    int odd;
    int previous [NODES];
    int seen;
    odd = 6;
    test_name = "digest mismatch";
    for (int n = 0; n < NODES; n++) previous[n] = mismatch_count[n];
    post_all(2048, 1, 2, 200, odd);
    // the flood starts once every node holds its job, which then ends with the digest
    // status everywhere
    begin
      int begin_cycle;
      begin_cycle = cycle;
      while ((mismatch_count[odd] == previous[odd] && mismatch_count[odd ^ 1] == previous[odd ^ 1])
             || job_valid != '0 || !all_served())
        if (cycle - begin_cycle < 20000) @(posedge clk);
        else break;
    end
    seen = 0;
    for (int n = 0; n < NODES; n++)
      if (mismatch_count[n] != previous[n]) seen |= 1 << n;
    check(seen != 0 && (seen & ~((1 << odd) | (1 << (odd ^ 1)))) == 0,
          $sformatf("mismatches seen at nodes %b", 16'(seen)));
    for (int n = 0; n < NODES; n++) abort_node(n, $urandom_range(20, 300), ST_DIGEST);
    wait_done('1, 20000);
    check_nodes('1, ST_DIGEST, 1'b0);
  endtask

  // An abort in mid-traffic, then a clean collective over the frames left behind
  task automatic test_abort();
    test_name = "abort in mid-traffic";
    post_all(8192, 0, 0, 100);
    repeat (1500) @(posedge clk);
    for (int n = 0; n < NODES; n++) abort_node(n, $urandom_range(0, 300), ST_LINK_DOWN);
    wait_done('1, 20000);
    check_nodes('1, ST_LINK_DOWN, 1'b0);
    run(4096, 0, 0, 300);

    // again while results are being written, with a write request waiting
    test_name = "abort during result writes";
    wr_hold = 1'b1;
    post_all(2048, 2, 1, 50);
    begin
      int begin_cycle;
      begin_cycle = cycle;
      while (!(wr_req_valid[0] && write_queue[0].size() == 0) && cycle - begin_cycle < 20000)
        @(posedge clk);
    end
    for (int n = 0; n < NODES; n++) abort_node(n, n == 0 ? 0 : $urandom_range(0, 100), ST_LINK_DOWN);
    repeat (10) @(posedge clk);
    wr_hold = 1'b0;
    wait_done('1, 20000);
    check_nodes('1, ST_LINK_DOWN, 1'b0);
    run(2048, 2, 1, 50);
  endtask

  // One node reset in mid-traffic. Its links go down, the others abort, and it
  // takes the next job from the first cycle after its reset.
  task automatic test_reset();
    int node;
    logic [NODES-1:0] others;
    node   = 9;
    others = ~(NODES'(1) << node);
    test_name = "reset in mid-traffic";
    post_all(4096, 1, 1, 100);
    repeat (900) @(posedge clk);
    rst_n[node] = 1'b0;
    for (int d = 0; d < 4; d++) begin
      link_up[node][d]             = 1'b0;
      link_up[node ^ (1 << d)][d]  = 1'b0;
    end
    for (int n = 0; n < NODES; n++)
      if (n != node) abort_node(n, $urandom_range(0, 200), ST_LINK_DOWN);
    wait_done(others, 20000);
    check_nodes(others, ST_LINK_DOWN, 1'b0);
    check(done_count[node] == done_before[node], "the reset node completed nothing");
    link_up = '1;

    // next collective, offered at the reset node before its reset ends, so the
    // job port sees it in the first cycle out of reset
    test_name = "job in the first cycle after reset";
    post_all(1000, 1, 0, 200);
    post_at[node] = cycle;
    repeat (3) @(posedge clk);
    check(job_valid[node] && !job_ready[node], "the job waits at the node in reset");
    rst_n[node] = 1'b1;
    wait_done('1, 30000);
    check_nodes('1, ST_OK, 1'b1);
  endtask

  // Aborts around the cycle a job is taken: before it the post completes at once
  // as aborted earlier, after it the job stops with the abort's status
  task automatic test_abort_at_start();
    test_name = "abort as the job starts";
    post_all(512, 3, 0, 0);
    for (int n = 0; n < NODES; n++) abort_node(n, post_at[n] - cycle + $urandom_range(0, 4),
                                               ST_WATCHDOG);
    wait_done('1, 5000);
    for (int n = 0; n < NODES; n++) begin
      if (verbose) $display("node %0d ended with %s", n, done_seen[n].name());
      check(done_count[n] == done_before[n] + 1 && done_seq_seen[n] == seq_now
            && (done_seen[n] == ST_WATCHDOG || done_seen[n] == ST_ABORTED),
            $sformatf("node %0d completed %0d times, last %0d with %s", n,
                      done_count[n] - done_before[n], done_seq_seen[n], done_seen[n].name()));
    end
    run(512, 3, 0, 100);
  endtask

  // A post of a collective already aborted completes at once without traffic
  task automatic test_aborted_post();
    test_name = "post after its abort";
    for (int n = 0; n < NODES; n++) begin
      abort_at[n]         = cycle;
      abort_seq_for[n]    = seq_now + 1'b1;
      abort_status_for[n] = ST_LINK_DOWN;
      abort_request[n]++;
    end
    repeat (4) @(posedge clk);
    post_all(256, 0, 0, 10);
    wait_done('1, 2000);
    check_nodes('1, ST_ABORTED, 1'b0);
    run(256, 0, 0, 10);
  endtask

  // Two collectives back to back. Node 8 holds its step-3 frames, so nodes 0 and 8
  // are still in step 3 of the first while the others finish it and post the
  // second. Node 0 then finds the second's first frames at the head of links 0 to
  // 2, which it no longer needs for the first, and must leave them there.
  task automatic test_back_to_back();
    logic [NODES-1:0] late;
    logic [NODES-1:0] early;
    int               previous [NODES];
    bit               waiting;
    late  = NODES'(16'h0101);
    early = ~late;
    test_name = "back-to-back collectives";
    for (int n = 0; n < NODES; n++) previous[n] = mismatch_count[n];
    tx_hold[8][3] = 1'b1;
    post_all(512, 0, 0, 0);
    wait_done(early, 20000);
    check_nodes(early, ST_OK, 1'b1);
    check(!all_done(late), "nodes 0 and 8 wait for the held frames");
    save_reference();

    new_case(512, 2, 1);
    post_to(early, 512, 2, 1, 0);
    waiting = 1'b0;
    repeat (2000) begin
      @(posedge clk);
      if (rx_valid[0][0] && hdr_number(rx_hdr[0][0]) == seq_now && rx_hdr[0][0].kind == KIND_FIRST)
        waiting = 1'b1;
    end
    check(waiting, "node 0 saw the next collective's first frame on link 0");
    for (int n = 0; n < NODES; n++)
      check(mismatch_count[n] == previous[n], $sformatf("node %0d found a mismatch", n));
    tx_hold[8][3] = 1'b0;
    wait_done(late, 20000);
    for (int n = 0; n < NODES; n++) if (late[n]) done_before[n] = done_count[n] - 1;
    check_nodes(late, ST_OK, 1'b1, 1'b1);

    post_to(late, 512, 2, 1, 0);
    wait_done('1, 20000);
    check_nodes('1, ST_OK, 1'b1);
  endtask

  // A node whose descriptor has no recursive-doubling part. Its idle engine keeps
  // the partners' first frames at the head of VC 1 and shows one of them. The
  // abort that control then raises drops them and every later frame of the
  // collective, and returns their credits. The partners' aborts end it there.
  task automatic test_first_foreign();
    int               odd;
    int               shown;
    int               done_odd;
    int               waiting;
    logic [NODES-1:0] others;
    odd      = 5;
    others   = ~(NODES'(1) << odd);
    done_odd = done_count[odd];
    test_name = "first frames of a part left out";
    new_case(1024, 0, 0);
    post_to(others, 1024, 0, 0, 0);
    shown = 0;
    repeat (2000) begin
      @(posedge clk);
      if (head_first_valid[odd] && head_first_seq[odd] == seq_now) shown++;
    end
    waiting = 0;
    for (int d = 0; d < 4; d++) if (rx_valid[odd][d]) waiting++;
    check(shown > 1000 && waiting > 0,
          $sformatf("first frame shown for %0d of 2000 cycles, %0d links holding one", shown,
                    waiting));

    abort_node(odd, 0, ST_DIGEST);
    repeat (3000) @(posedge clk);
    for (int d = 0; d < 4; d++)
      check(wire_queue[odd][d].size() == 0 && !rx_valid[odd][d] && in_flight[odd ^ (1 << d)][d] == 0,
            $sformatf("link %0d kept %0d beats, %0d frames without credit", d,
                      wire_queue[odd][d].size(), in_flight[odd ^ (1 << d)][d]));
    check(!head_first_valid[odd], "first frame still shown after its abort");

    for (int n = 0; n < NODES; n++) if (others[n]) abort_node(n, $urandom_range(0, 100), ST_DIGEST);
    wait_done(others, 20000);
    check_nodes(others, ST_DIGEST, 1'b0);
    check(done_count[odd] == done_odd, "the node without the part completed it");
    run(1024, 0, 0, 100);

    // the aborted coll_seq comes round again after newer collectives and must run
    begin
      coll_num_t foreign;
      foreign = seq_now - 13'd1;
      seq_now = foreign + 13'd127;
      run(512, 0, 0, 100);
      seq_now = foreign + 13'd254;
      run(512, 0, 0, 100);
      run(512, 0, 0, 100);
      check(done_seq_seen[odd] == foreign + 13'd256, "the reused coll_seq was not the aborted one's");
    end

    // The nodes ran 128 or more numbers on the rings since the engine's last
    // job. Node 3 posts late and must keep its partners' first frames for it.
    test_name = "first frames 130 ahead of the last job";
    for (int n = 0; n < NODES; n++) start_marks(n, seq_now + 13'd65, cycle);
    seq_now = seq_now + 13'd129;
    new_case(1024, 0, 0);
    post_to(~NODES'(16'h0008), 1024, 0, 0, 0);
    repeat (600) @(posedge clk);
    post_to(NODES'(16'h0008), 1024, 0, 0, 0);
    wait_done('1, 30000);
    check_nodes('1, ST_OK, 1'b1);
  endtask

  // Node 5 ran collective c without recursive doubling and runs c + 1 with it,
  // while the others run c. The partners' first frames of c meet node 5's running
  // engine, which must keep them at the head and show one to control until the
  // abort of c arrives, then drop them and go on with c + 1.
  task automatic test_older_first(input int hold);
    int               odd;
    int               shown;
    int               waiting;
    int               begin_cycle;
    coll_num_t        older;
    logic [NODES-1:0] others;
    odd       = 5;
    others    = ~(NODES'(1) << odd);
    test_name = $sformatf("older first frames at a running job, answered after %0d cycles", hold);
    new_case(1024, 0, 0);
    save_reference();
    older = seq_now;
    post_to(others, 1024, 0, 0, 0);
    new_case(1024, 0, 0);
    post_to(NODES'(1) << odd, 1024, 0, 0, 0);

    begin_cycle = cycle;
    while (!(head_first_valid[odd] && head_first_seq[odd] == older) && cycle - begin_cycle < 5000)
      @(posedge clk);
    check(head_first_valid[odd] && head_first_seq[odd] == older,
          "older first frame at the running engine never shown to control");
    shown = 0;
    repeat (hold) begin
      @(posedge clk);
      if (head_first_valid[odd] && head_first_seq[odd] == older) shown++;
    end
    waiting = 0;
    for (int d = 0; d < 4; d++)
      if (rx_valid[odd][d] && hdr_number(rx_hdr[odd][d]) == older) waiting++;
    check(shown == hold && (hold == 0 || waiting > 0) && done_count[odd] == done_before[odd],
          $sformatf("older first frame shown for %0d of %0d cycles, %0d links holding one",
                    shown, hold, waiting));

    // control's abort of c here, then the flood ends c at the others
    abort_node(odd, 0, ST_DIGEST);
    abort_seq_for[odd] = older;
    repeat (300) @(posedge clk);
    for (int d = 0; d < 4; d++)
      check(!(rx_valid[odd][d] && hdr_number(rx_hdr[odd][d]) == older),
            $sformatf("link %0d still holds a frame of the aborted collective", d));
    check(done_count[odd] == done_before[odd], "the running job ended on the older abort");
    for (int n = 0; n < NODES; n++)
      if (others[n]) begin
        abort_node(n, $urandom_range(0, 100), ST_DIGEST);
        abort_seq_for[n] = older;
      end
    wait_done(others, 20000);
    check_nodes(others, ST_DIGEST, 1'b0, 1'b1);

    post_to(others, 1024, 0, 0, 0);
    wait_done('1, 30000);
    check_nodes('1, ST_OK, 1'b1);
    for (int d = 0; d < 4; d++)
      check(wire_queue[odd][d].size() == 0 && !rx_valid[odd][d] && in_flight[odd ^ (1 << d)][d] == 0,
            $sformatf("link %0d kept %0d beats, %0d frames without credit", d,
                      wire_queue[odd][d].size(), in_flight[odd ^ (1 << d)][d]));
  endtask

  // A link session ends while node 5 takes a frame from node 7 on link 1. The port
  // forgets the rest of it, and the link comes back before the abort arrives. Neither
  // end may take more beats from link 1 for this collective, and nothing may look
  // like a digest mismatch. The abort then ends the collective everywhere.
  task automatic test_cut_frame();
    int a;
    int b;
    int previous [NODES];
    int begin_cycle;
    bit cut;
    a = 5;
    b = 7;
    test_name = "frame cut by a session end";
    for (int n = 0; n < NODES; n++) previous[n] = mismatch_count[n];
    post_all(4096, 0, 0, 0);
    begin_cycle = cycle;
    cut = 1'b0;
    while (!cut && cycle - begin_cycle < 20000) begin
      @(negedge clk);
      cut = rx_valid[a][1] && rx_ready[a][1] && !rx_last[a][1] && !sending[a][1] && !sending[b][1]
            && !(tx_valid[a][1] && tx_ready[a][1]) && !(tx_valid[b][1] && tx_ready[b][1])
            && g_node[5].u_engine.current_valid && g_node[5].u_engine.current_step == 2'd1;
    end
    check(cut, "node 5 was taking a frame on link 1");
    link_up[a][1] = 1'b0;
    link_up[b][1] = 1'b0;
    repeat (6) @(negedge clk);
    link_up[a][1] = 1'b1;
    link_up[b][1] = 1'b1;
    cut_watch = 1'b1;
    repeat (1500) @(posedge clk);
    cut_watch = 1'b0;
    for (int n = 0; n < NODES; n++)
      check(mismatch_count[n] == previous[n], $sformatf("node %0d found a mismatch", n));
    for (int n = 0; n < NODES; n++) abort_node(n, $urandom_range(0, 100), ST_LINK_DOWN);
    wait_done('1, 20000);
    check_nodes('1, ST_LINK_DOWN, 1'b0);
    run(1024, 1, 0, 100);
  endtask

  // ECC_INJECT on the buffer: the arm bit is set in the cycle a fetched beat that
  // will be read back is written, and the buffer must flip that word and no other
  task automatic inject_by_register(input int node, input bit double);
    int begin_cycle;
    int previous;
    previous = taken_count[node];
    tx_hold[node][0] = 1'b1;
    begin_cycle = cycle;
    while (!inject_window[node] && cycle - begin_cycle < 20000) @(negedge clk);
    check(inject_window[node], "a fetched beat was written for the error");
    ecc_double[node]  = double;
    ecc_request[node] = 1'b1;
    repeat (2) @(negedge clk);
    check(taken_count[node] == previous + 1 && !ecc_request[node],
          $sformatf("node %0d took %0d injections", node, taken_count[node] - previous));
    repeat (40) @(negedge clk);
    tx_hold[node][0] = 1'b0;
  endtask

  task automatic test_inject_register();
    int node;
    int previous [NODES];
    int corrected;
    node = 10;
    test_name = "single-bit error through ECC_INJECT";
    corrected = corrected_count[node];
    post_all(2048, 1, 0, 0);
    inject_by_register(node, 1'b0);
    wait_done('1, 20000);
    check_nodes('1, ST_OK, 1'b1);
    check(corrected_count[node] == corrected + 1,
          $sformatf("node %0d counted %0d corrected errors", node, corrected_count[node] - corrected));

    test_name = "double-bit error through ECC_INJECT";
    node = 13;
    for (int n = 0; n < NODES; n++) previous[n] = uncorrected_count[n];
    post_all(2048, 0, 2, 0);
    inject_by_register(node, 1'b1);
    wait_done('1, 20000);
    check_nodes('1, ST_ECC, 1'b0);
    for (int n = 0; n < NODES; n++)
      check(uncorrected_count[n] - previous[n] == (n == node ? 1 : 0),
            $sformatf("node %0d counted %0d uncorrectable errors", n,
                      uncorrected_count[n] - previous[n]));
    run(2048, 0, 2, 100);
  endtask

  // ECC_INJECT armed before the post flips the first fetched beat, which step 0
  // takes into its queue as it is written and never reads back. The flip must
  // still be counted, and a double flip must poison the beat.
  task automatic inject_forwarded(input int node, input bit double, input int fmt);
    int previous;
    int forwarded;
    previous  = taken_count[node];
    forwarded = forwarded_taken[node];
    post_all(1024, fmt, 0, 0);
    ecc_double[node]  = double;
    ecc_request[node] = 1'b1;
    wait_done('1, 20000);
    check(taken_count[node] == previous + 1 && forwarded_taken[node] == forwarded + 1,
          $sformatf("node %0d took %0d injections, %0d of them in a beat passed on", node,
                    taken_count[node] - previous, forwarded_taken[node] - forwarded));
  endtask

  task automatic test_inject_forwarded();
    int node;
    int corrected;
    int previous [NODES];
    node = 6;
    test_name = "single-bit error through ECC_INJECT in a beat passed on";
    corrected = corrected_count[node];
    inject_forwarded(node, 1'b0, 3);
    check_nodes('1, ST_OK, 1'b1);
    check(corrected_count[node] == corrected + 1,
          $sformatf("node %0d counted %0d corrected errors", node, corrected_count[node] - corrected));

    test_name = "double-bit error through ECC_INJECT in a beat passed on";
    node = 14;
    for (int n = 0; n < NODES; n++) previous[n] = uncorrected_count[n];
    inject_forwarded(node, 1'b1, 0);
    check_nodes('1, ST_ECC, 1'b0);
    for (int n = 0; n < NODES; n++)
      check(uncorrected_count[n] - previous[n] == (n == node ? 1 : 0),
            $sformatf("node %0d counted %0d uncorrectable errors", n, uncorrected_count[n] - previous[n]));
    run(1024, 0, 0, 100);
  endtask

  // A single flip in a beat stored poisoned: the input beat arrives poisoned from
  // the DMA and ECC_INJECT flips its word as it is written. The poison must
  // survive the read, and the flip counts as a new error at that node only.
  task automatic test_inject_poisoned();
    int node;
    int begin_cycle;
    int previous [NODES];
    node = 9;
    test_name = "single-bit error through ECC_INJECT in a poisoned beat";
    for (int n = 0; n < NODES; n++) previous[n] = uncorrected_count[n];
    poison_beat[node] = 50;
    post_all(1024, 1, 0, 0);
    tx_hold[node][0] = 1'b1;
    begin_cycle = cycle;
    while (!poison_window[node] && cycle - begin_cycle < 20000) @(negedge clk);
    check(poison_window[node], "the poisoned beat was written for the error");
    ecc_double[node]  = 1'b0;
    ecc_request[node] = 1'b1;
    repeat (2) @(negedge clk);
    check(!ecc_request[node], "the injection was taken");
    repeat (40) @(negedge clk);
    tx_hold[node][0] = 1'b0;
    wait_done('1, 20000);
    poison_beat[node] = -1;
    check_nodes('1, ST_ECC, 1'b0);
    for (int n = 0; n < NODES; n++)
      check(uncorrected_count[n] - previous[n] == (n == node ? 1 : 0),
            $sformatf("node %0d counted %0d uncorrectable errors", n, uncorrected_count[n] - previous[n]));
    run(1024, 1, 0, 100);
  endtask

  // Every node hears of an abort of b while idle
  task automatic abort_idle(input coll_num_t seq, input status_e status);
    for (int n = 0; n < NODES; n++) begin
      abort_at[n]         = cycle;
      abort_seq_for[n]    = seq;
      abort_status_for[n] = status;
      abort_request[n]++;
    end
    repeat (4) @(posedge clk);
  endtask

  // Partners' first frames of the collective under way held at node 3, idle
  function automatic int first_frames_held();
    int held = 0;
    for (int d = 0; d < 4; d++)
      if (rx_valid[3][d] && hdr_number(rx_hdr[3][d]) == seq_now && rx_hdr[3][d].kind == KIND_FIRST)
        held++;
    return held;
  endfunction

  // Every node hears of an abort of b while idle, and its post of b ends at once.
  // Collectives up to b + 384 then start on the rings, so that the sweep passes
  // b + 256 and b + 511 and the engine still remembers b. The next start sweeps
  // b + 512, which makes both of its numbers stale. When the 13-bit number b
  // comes round again 8192 later it must run, and node 3 posts late, so its
  // partners' first frames reach it before its job.
  task automatic test_mark_reuse();
    coll_num_t reused;
    test_name = "aborted number reused 8192 later";
    reused = seq_now + 13'd1;
    abort_idle(reused, ST_DIGEST);
    post_all(512, 0, 0, 10);
    wait_done('1, 2000);
    check_nodes('1, ST_ABORTED, 1'b0);

    for (int n = 0; n < NODES; n++) begin
      start_marks(n, reused + 13'd200, cycle);
      start_marks(n, reused + 13'd384, cycle);
    end
    while (!marks_idle()) @(posedge clk);
    repeat (2) @(posedge clk);
    check(g_node[0].u_engine.aborted_valid && g_node[0].u_engine.aborted_seq == reused
          && g_node[0].u_engine.last_valid && g_node[0].u_engine.last_seq == reused,
          "node 0 forgot its numbers before a use 512 ahead was swept");
    for (int n = 0; n < NODES; n++) start_marks(n, reused + 13'd385, cycle);
    while (!marks_idle()) @(posedge clk);
    repeat (2) @(posedge clk);
    check(!g_node[0].u_engine.aborted_valid && !g_node[0].u_engine.last_valid,
          "node 0 kept its numbers after a use 512 ahead was swept");
    for (int ahead = 585; ahead < 8192; ahead += 200)
      for (int n = 0; n < NODES; n++) start_marks(n, reused + 13'(ahead), cycle);
    while (!marks_idle()) @(posedge clk);

    seq_now = reused - 13'd1;
    new_case(1024, 0, 0);
    post_to(~NODES'(16'h0008), 1024, 0, 0, 0);
    repeat (600) @(posedge clk);
    check(first_frames_held() > 0, "node 3 dropped its partners' first frames");
    post_to(NODES'(16'h0008), 1024, 0, 0, 0);
    wait_done('1, 30000);
    check_nodes('1, ST_OK, 1'b1);
    if (!all_done('1)) recover();
  endtask

  // An abort of b heard early, while the nodes' starts are still behind it. The
  // start of b - 1 sweeps b + 7 up to b + 126, no use of b's coll_seq, so the
  // post of b must still end at once.
  task automatic test_mark_kept();
    coll_num_t kept;
    test_name = "aborted number still marked";
    kept = seq_now + 13'd121;
    abort_idle(kept, ST_LINK_DOWN);
    for (int n = 0; n < NODES; n++) start_marks(n, kept - 13'd1, cycle);
    while (!marks_idle()) @(posedge clk);

    seq_now = kept - 13'd1;
    post_all(512, 0, 0, 10);
    wait_done('1, 2000);
    check_nodes('1, ST_ABORTED, 1'b0);
    if (!all_done('1)) recover();
    run(512, 0, 0, 10);
  endtask

  // Two uses of one coll_seq, 256 apart. Every node hears of the abort of n while
  // idle, and its post of n ends at once. The nodes then post the same coll_seq
  // again, which is n + 256, and node 3 posts late. Its partners' first frames
  // must wait for its job, and the collective must run everywhere although the
  // abort of n is still remembered.
  task automatic test_number_apart();
    coll_num_t aborted;
    test_name = "numbers 256 apart, the first aborted";
    aborted = seq_now + 13'd1;
    abort_idle(aborted, ST_LINK_DOWN);
    post_all(512, 0, 0, 10);
    wait_done('1, 2000);
    check_nodes('1, ST_ABORTED, 1'b0);

    seq_now = aborted + 13'd255;
    new_case(2048, 1, 0);
    post_to(~NODES'(16'h0008), 2048, 1, 0, 0);
    repeat (600) @(posedge clk);
    check(first_frames_held() > 0, "node 3 dropped its partners' first frames");
    post_to(NODES'(16'h0008), 2048, 1, 0, 0);
    wait_done('1, 30000);
    check_nodes('1, ST_OK, 1'b1);
    check(seq_now[7:0] == aborted[7:0] && seq_now != aborted, "the two uses share their coll_seq");
    if (!all_done('1)) recover();
  endtask

  // One read request of node 7 is never answered, so the collective stalls until
  // the watchdog's abort floods. Node 7 must then void its reads and end with
  // status 5. The parts stop after at most a 64-byte frame or result write under
  // way, so 600 cycles is generous.
  localparam int VOID_BOUND = 600;

  task automatic test_unanswered();
    int node;
    int voids_before;
    int waited;
    int begin_cycle;
    node = 7;
    test_name = "read never answered";
    read_lost[node] = 2;
    post_all(4096, 0, 0, 100);
    voids_before = void_count[node];
    begin_cycle = cycle;
    while (!(read_queue[node].size() > 0 && read_queue[node][0].lost) && cycle - begin_cycle < 20000)
      @(posedge clk);
    check(read_queue[node].size() > 0 && read_queue[node][0].lost,
          "the lost read reached the head of the answers");
    repeat (2000) @(posedge clk);
    check(done_count[node] == done_before[node], "node 7 ended while a read was unanswered");

    for (int n = 0; n < NODES; n++)
      abort_node(n, n == node ? 0 : $urandom_range(20, 200), ST_WATCHDOG);
    begin_cycle = cycle;
    while (done_count[node] == done_before[node] && cycle - begin_cycle < 20000) @(posedge clk);
    waited = cycle - begin_cycle;
    check(done_count[node] != done_before[node] && waited <= VOID_BOUND,
          $sformatf("node 7 ended %0d cycles after its watchdog abort", waited));
    wait_done('1, 20000);
    check_nodes('1, ST_WATCHDOG, 1'b0);
    check(void_count[node] == voids_before + 1,
          $sformatf("node 7 gave %0d rd_void pulses", void_count[node] - voids_before));
    read_lost[node] = -1;
    if (!all_done('1)) recover();
    run(4096, 0, 0, 100);
  endtask

  task automatic finish();
    $display("%0d passed, %0d failed", passed, failed);
    rd_engine_tb_exit(failed == 0 && passed > 0 ? 0 : 1);
  endtask

  // A run that hangs ends here with its count, ahead of the make target's time-out
  always @(posedge clk)
    if (cycle == CYCLE_LIMIT) begin
      fail("the run passed its cycle limit");
      finish();
    end

  initial begin
    int begin_cycle;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    // harsher settings for longer runs by hand
    void'($value$plusargs("lane_share=%d", lane_share));
    void'($value$plusargs("channel_stall=%d", channel_stall));
    void'($value$plusargs("dma_stall=%d", dma_stall));
    void'($value$plusargs("slots=%d", slots));
    void'($urandom(seed));
    repeat (2) @(posedge clk);
    monitor_on = 1'b1;
    repeat (2) @(posedge clk);
    rst_n = '1;
    repeat (3) @(posedge clk);

    begin_cycle = cycle;
    test_sweep();
    test_single_error();
    test_double_error();
    test_dma_poison();
    test_digest();
    test_abort();
    test_reset();
    test_abort_at_start();
    test_aborted_post();
    test_unanswered();
    test_back_to_back();
    test_first_foreign();
    test_mark_reuse();
    test_mark_kept();
    test_number_apart();
    test_older_first(4);
    test_older_first(2000);
    test_cut_frame();
    test_inject_register();
    test_inject_forwarded();
    test_inject_poisoned();

    $display("%0d cycles", cycle - begin_cycle);
    finish();
  end

endmodule
