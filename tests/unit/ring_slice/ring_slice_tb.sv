// Ring slice testbench: one slice among models of the DMA, the reduce lane and the
// other fifteen nodes of its ring, checked word for word against the reference model
module ring_slice_tb;

  import ar_pkg::*;
  import ar_dpi_pkg::ar_dpi_reduce_beat;

  import "DPI-C" function void ring_slice_tb_exit(input int status);

  // Model of the ring around the slice, in ring_slice_model.cc
  import "DPI-C" function int tb_model_job(input int length, input int fmt, input int op,
                                           input int seg_log2, input int mask, input int ring,
                                           input int position, input int seed);
  import "DPI-C" function int tb_model_blocks();
  import "DPI-C" function int tb_model_segment_beats(input int block, input int j);
  import "DPI-C" function int tb_model_segment_first(input int block, input int j);
  import "DPI-C" function int tb_model_in_ring(input int beat);
  import "DPI-C" function int tb_model_node(input int ring, input int position);
  import "DPI-C" function longint tb_model_source(input int beat);
  import "DPI-C" function longint tb_model_result(input int beat);
  import "DPI-C" function longint tb_model_received(input int block, input int step, input int i);
  import "DPI-C" function longint tb_model_sent(input int block, input int step, input int i);
  import "DPI-C" function int tb_model_check_reference();

  localparam int RING = 2;
  // The real lane refuses to build with any latency but its own
  localparam int LATENCY = 6;
  localparam int REPORT_LIMIT = 30;

  // Clock and reset

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic rst_n = 1'b0;
  int   cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Slice under test

  logic [3:0]  node_id = '0;
  logic        rd_active = 1'b0;
  logic        job_valid = 1'b0;
  logic        job_ready;
  job_t        job = '0;
  logic        done_valid;
  status_e     done_status;
  coll_num_t   done_coll_seq;
  logic        abort_valid = 1'b0;
  coll_num_t   abort_coll_seq = '0;
  status_e     abort_status = ST_LINK_DOWN;
  logic        mark_clear_valid = 1'b0;
  coll_num_t   mark_clear_seq = '0;
  logic        digest_mismatch;
  logic        head_first_valid;
  coll_num_t   head_first_seq;
  logic        tx_valid;
  logic        tx_ready = 1'b0;
  frame_hdr_t  tx_hdr;
  logic [63:0] tx_data;
  logic        tx_last;
  logic        rx_link_up = 1'b1;
  logic        rx_offer = 1'b0;
  logic        rx_valid;
  logic        rx_ready;
  frame_hdr_t  rx_hdr = '0;
  logic [63:0] rx_data = '0;
  logic        rx_last = 1'b0;
  logic        lane_valid;
  logic        lane_ready = 1'b1;
  logic [1:0]  lane_fmt;
  logic [1:0]  lane_op;
  logic [63:0] lane_received;
  logic [63:0] lane_own;
  logic        lane_poison;
  logic [7:0]  lane_tag;
  logic        lane_out_valid;
  logic [63:0] lane_out_result;
  logic        lane_out_poison;
  logic [7:0]  lane_out_tag;
  logic        rd_req_valid;
  logic        rd_req_ready = 1'b0;
  logic [39:0] rd_req_addr;
  logic [7:0]  rd_req_beats;
  logic        rd_data_valid = 1'b0;
  logic        rd_data_ready;
  logic [63:0] rd_data = '0;
  logic        rd_data_poison = 1'b0;
  tri0         rd_void;
  logic        wr_req_valid;
  logic        wr_req_ready = 1'b0;
  logic [39:0] wr_req_addr;
  logic [7:0]  wr_req_beats;
  logic [2:0]  wr_req_last_bytes;
  logic        wr_data_valid;
  logic        wr_data_ready = 1'b0;
  logic [63:0] wr_data;
  logic        ecc_corrected;
  logic        ecc_uncorrected;
  logic        inject_single = 1'b0;
  logic        inject_double = 1'b0;
  logic        ecc_inject_request = 1'b0;
  logic        ecc_inject_double = 1'b0;
  logic        ecc_inject_taken;

  ring_slice #(.RING(RING)) dut (.*);

  // Results

  int passed = 0;
  int failed = 0;
  int reported = 0;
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

  // A slice that hangs makes the rest of the run meaningless, so it ends here
  function automatic void give_up(input string message);
    fail(message);
    $display("%0d passed, %0d failed", passed, failed);
    ring_slice_tb_exit(1);
  endfunction

  // Job under test

  int              cfg_len;
  int              cfg_fmt;
  int              cfg_op;
  int              cfg_seg_log2;
  int              cfg_mask;
  int              cfg_position;
  coll_num_t       cfg_seq = 13'd10;
  logic [15:0]     cfg_digest;
  longint unsigned cfg_src;
  longint unsigned cfg_dst;
  bit              cfg_errors;        // our node sees an error: expect ECC
  bit              cfg_double;        // a double-bit error is injected here
  bit              cfg_up_error;      // a node before us reports an error
  bit              cfg_down_error;    // a node after us reports an error

  int W;
  int blocks;
  int job_seed;
  longint unsigned dst_mem [];
  int              dst_writes [];
  int              fetch_expect [longint];
  int              write_expect [longint];

  localparam longint unsigned SENTINEL = 64'hA5A5_A5A5_A5A5_A5A5;

  function automatic int wrap16(input int value);
    return ((value % 16) + 16) % 16;
  endfunction

  function automatic logic [63:0] tail_mask();
    if (cfg_len % 8 == 0) return '1;
    return (64'd1 << (8 * (cfg_len % 8))) - 1;
  endfunction

  // Any value serves as the digest, since the slice only compares it
  function automatic logic [15:0] digest_of(input coll_num_t seq);
    return {seq[7:0], 8'(cfg_len ^ (cfg_fmt << 2) ^ (cfg_op << 4) ^ (cfg_mask << 4))} ^ 16'h5A00;
  endfunction

  // Set up the model, the expected requests and the result memory of a job
  function automatic void prepare_job();
    job_seed = $urandom;
    W = tb_model_job(cfg_len, cfg_fmt, cfg_op, cfg_seg_log2, cfg_mask, RING, cfg_position,
                     job_seed);
    blocks = tb_model_blocks();
    cfg_digest = digest_of(cfg_seq);
    cfg_src = 64'h10_0000_0000 + 64'($urandom_range(0, 255)) * 8;
    cfg_dst = 64'h20_0000_0000 + 64'($urandom_range(0, 255)) * 8;
    dst_mem    = new[W];
    dst_writes = new[W];
    fetch_expect.delete();
    write_expect.delete();
    for (int beat = 0; beat < W; beat++) begin
      dst_mem[beat]    = SENTINEL;
      dst_writes[beat] = 0;
    end
    for (int block = 0; block < blocks; block++)
      for (int j = 0; j < 16; j++) begin
        int n = tb_model_segment_beats(block, j);
        longint first = longint'(tb_model_segment_first(block, j));
        if (n != 0) begin
          fetch_expect[first] = n;
          write_expect[first] = n;
        end
      end
  endfunction

  // DMA model

  typedef struct {
    longint unsigned beat;
    int              count;
    bit              lost;
  } request_t;

  request_t read_queue [$];
  int       read_sent = 0;
  int       read_beats_returned = 0;
  int       read_poison_beat = -1;   // returned beat of the job that comes poisoned
  int       read_requests = 0;
  int       read_lost = -1;          // request of the job that is never answered
  int       read_stall = 3;
  int       write_stall = 3;
  int       request_stall = 3;
  request_t write_open [$];
  int       write_done = 0;
  bit       writes_after_done = 1'b0;
  bit       job_over = 1'b1;

  // Reads are answered in request order, so nothing comes after a lost one. After
  // rd_void no word of an earlier read reaches the slice.
  always @(posedge clk) begin
    if (!rst_n) begin
      read_queue.delete();
      read_sent     <= 0;
      rd_data_valid <= 1'b0;
      rd_req_ready  <= 1'b0;
    end else if (rd_void) begin
      read_queue.delete();
      read_sent     <= 0;
      rd_data_valid <= 1'b0;
      rd_req_ready  <= 1'b0;
    end else begin
      if (rd_req_valid && rd_req_ready) begin
        automatic longint unsigned beat = (64'(rd_req_addr) - cfg_src) / 8;
        check(rd_req_addr[2:0] == 0 && 64'(rd_req_addr) >= cfg_src && beat < 64'(W),
              $sformatf("read request at %h outside the input", rd_req_addr));
        check(!job_over, "read request after the job ended");
        if (fetch_expect.exists(beat) && fetch_expect[beat] == int'(rd_req_beats)) begin
          passed++;
          fetch_expect.delete(beat);
        end else
          fail($sformatf("read request of %0d beats at beat %0d is no segment still to fetch",
                         rd_req_beats, beat));
        read_queue.push_back('{beat, int'(rd_req_beats), read_requests == read_lost});
        read_requests++;
      end
      rd_req_ready <= $urandom_range(0, read_stall) == 0;

      begin
        automatic int sent = read_sent;
        if (rd_data_valid && rd_data_ready) begin
          sent++;
          if (sent == read_queue[0].count) begin
            void'(read_queue.pop_front());
            sent = 0;
          end
        end
        read_sent <= sent;
        if (!rd_data_valid || rd_data_ready) begin
          if (read_queue.size() > 0 && !read_queue[0].lost
              && $urandom_range(0, read_stall) == 0) begin
            automatic longint unsigned beat = read_queue[0].beat + 64'(sent);
            rd_data_valid  <= 1'b1;
            rd_data        <= beat < 64'(W) ? tb_model_source(int'(beat)) : 64'd0;
            rd_data_poison <= read_beats_returned == read_poison_beat;
            read_beats_returned++;
          end else rd_data_valid <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_open.delete();
      write_done    <= 0;
      wr_req_ready  <= 1'b0;
      wr_data_ready <= 1'b0;
    end else begin
      if (wr_req_valid && wr_req_ready) begin
        automatic longint unsigned beat = (64'(wr_req_addr) - cfg_dst) / 8;
        automatic int expected_tail = (beat + 64'(wr_req_beats) == 64'(W)) ? cfg_len % 8 : 0;
        check(wr_req_addr[2:0] == 0 && 64'(wr_req_addr) >= cfg_dst && beat < 64'(W),
              $sformatf("write request at %h outside the result", wr_req_addr));
        if (job_over) writes_after_done = 1'b1;
        if (write_expect.exists(beat) && write_expect[beat] == int'(wr_req_beats)) begin
          passed++;
          write_expect.delete(beat);
        end else
          fail($sformatf("write request of %0d beats at beat %0d is no segment still to write",
                         wr_req_beats, beat));
        check(int'(wr_req_last_bytes) == expected_tail,
              $sformatf("write at beat %0d has last_bytes %0d, expected %0d", beat,
                        wr_req_last_bytes, expected_tail));
        write_open.push_back('{beat, int'(wr_req_beats), 1'b0});
      end
      wr_req_ready <= $urandom_range(0, request_stall) == 0;

      if (wr_data_valid && wr_data_ready) begin
        if (write_open.size() == 0) fail("write data without a write request");
        else begin
          automatic longint unsigned beat = write_open[0].beat + 64'(write_done);
          if (beat < 64'(W)) begin
            if (beat == 64'(W - 1) && cfg_len % 8 != 0)
              dst_mem[beat] = (dst_mem[beat] & ~tail_mask()) | (wr_data & tail_mask());
            else dst_mem[beat] = wr_data;
            dst_writes[beat]++;
          end
          if (write_done + 1 == write_open[0].count) begin
            void'(write_open.pop_front());
            write_done <= 0;
          end else write_done <= write_done + 1;
        end
      end
      wr_data_ready <= $urandom_range(0, write_stall) == 0;
    end
  end

  // Lane: the reference model through DPI at the lane's latency, or the real lane

  bit          use_real_lane = 1'b0;
  int          lane_stall = 8;
  logic        model_valid [LATENCY];
  logic [63:0] model_result [LATENCY];
  logic        model_poison [LATENCY];
  logic [7:0]  model_tag [LATENCY];
  logic        real_valid;
  logic [63:0] real_result;
  logic        real_poison;
  logic [7:0]  real_tag;

  reduce_lane #(.LATENCY(LATENCY)) u_lane (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (lane_valid),
    .in_fmt     (lane_fmt),
    .in_op      (lane_op),
    .in_received(lane_received),
    .in_own     (lane_own),
    .in_poison  (lane_poison),
    .in_tag     (lane_tag),
    .out_valid  (real_valid),
    .out_result (real_result),
    .out_poison (real_poison),
    .out_tag    (real_tag)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < LATENCY; i++) model_valid[i] <= 1'b0;
    end else begin
      model_valid[0]  <= lane_valid;
      model_result[0] <= lane_op == 2'd3 ? lane_own
                         : ar_dpi_reduce_beat(int'(lane_fmt), int'(lane_op), lane_received,
                                              lane_own);
      model_poison[0] <= lane_poison;
      model_tag[0]    <= lane_tag;
      for (int i = 1; i < LATENCY; i++) begin
        model_valid[i]  <= model_valid[i-1];
        model_result[i] <= model_result[i-1];
        model_poison[i] <= model_poison[i-1];
        model_tag[i]    <= model_tag[i-1];
      end
    end
    if (rst_n) lane_ready <= $urandom_range(0, lane_stall) != 0;
    else lane_ready <= 1'b0;
  end

  assign lane_out_valid  = use_real_lane ? real_valid : model_valid[LATENCY-1];
  assign lane_out_result = use_real_lane ? real_result : model_result[LATENCY-1];
  assign lane_out_poison = use_real_lane ? real_poison : model_poison[LATENCY-1];
  assign lane_out_tag    = use_real_lane ? real_tag : model_tag[LATENCY-1];

  // Both lanes see the same beats, so they must agree in timing and value
  always @(posedge clk)
    if (rst_n && (real_valid || model_valid[LATENCY-1])) begin
      if (real_valid != model_valid[LATENCY-1]
          || real_result != model_result[LATENCY-1]) begin
        fail($sformatf("real lane gave %b %h, the reference %b %h", real_valid, real_result,
                       model_valid[LATENCY-1], model_result[LATENCY-1]));
      end
    end

  // Upstream node: frames of the receive stream

  typedef enum int {GATE_NONE, GATE_TX, GATE_COLLECT_SENT} gate_e;

  typedef struct {
    frame_hdr_t  hdr;
    logic [63:0] data;
    logic        last;
    bit          first;
    gate_e       gate;
    int          gate_block;
    int          gate_step;
    int          gate_beats;
    bit          final_token;
  } rx_beat_t;

  rx_beat_t rx_queue [$];
  int       rx_stall = 3;
  bit       rx_ungate = 1'b0;

  // Transmit progress seen downstream, used to hold back all-gather frames
  int tx_seen_block = 0;
  int tx_seen_step = 0;
  int tx_seen_beats = 0;
  bit tx_collect_seen = 1'b0;
  bit tx_collect_error = 1'b0;
  bit tx_final_seen = 1'b0;

  function automatic bit gate_open(input rx_beat_t entry);
    if (rx_ungate || !entry.first) return 1'b1;
    case (entry.gate)
      GATE_TX:
        return tx_seen_block > entry.gate_block
               || (tx_seen_block == entry.gate_block
                   && (tx_seen_step > entry.gate_step
                       || (tx_seen_step == entry.gate_step && entry.gate_beats > 0
                           && tx_seen_beats >= entry.gate_beats)));
      GATE_COLLECT_SENT: return tx_collect_seen;
      default: return 1'b1;
    endcase
  endfunction

  // The link port offers nothing while its session is down
  assign rx_valid = rx_offer && rx_link_up;

  always @(posedge clk) begin
    if (!rst_n || !rx_link_up) begin
      rx_offer <= 1'b0;
    end else begin
      if (rx_valid && rx_ready) begin
        void'(rx_queue.pop_front());
      end
      if (!rx_offer || rx_ready) begin
        if (rx_queue.size() > 0 && gate_open(rx_queue[0])
            && $urandom_range(0, rx_stall) == 0) begin
          rx_offer <= 1'b1;
          rx_hdr   <= rx_queue[0].hdr;
          rx_data  <= rx_queue[0].data;
          rx_last  <= rx_queue[0].last;
          if (rx_queue[0].final_token) begin
            rx_hdr.poison <= tx_collect_error || cfg_down_error;
            rx_hdr.aux    <= 16'(tx_collect_error || cfg_down_error);
          end
        end else rx_offer <= 1'b0;
      end
    end
  end

  function automatic frame_hdr_t header(input kind_e kind, input int len, input coll_num_t seq,
                                        input int phase, input int step, input int frame);
    frame_hdr_t hdr;
    hdr.vc       = VC_RING;
    hdr.kind     = kind;
    hdr.seq      = 8'($urandom);
    hdr.len      = 9'(len);
    hdr.ring     = 2'(RING);
    hdr.coll_seq = seq[7:0];
    hdr.phase    = 1'(phase);
    hdr.step     = 4'(step);
    hdr.frame    = 6'(frame);
    hdr.poison   = 1'b0;
    hdr.seq_high = seq[12:8];
    hdr.aux      = '0;
    return hdr;
  endfunction

  // Frames the upstream node sends for the configured job. A poisoned frame is
  // chosen by number when poison_frame is not negative.
  function automatic void queue_receive_stream(input int poison_frame, input bit bad_digest);
    int frame_number = 0;
    int p = cfg_position;
    for (int block = 0; block < blocks; block++)
      for (int step = 0; step < 30; step++) begin
        int j = wrap16(p - step - 1);
        int n = tb_model_segment_beats(block, j);
        int beat = 0;
        int frame = 0;
        do begin
          int size = $urandom_range(0, 1) != 0 ? 32 : 16;
          int m = n - beat < size ? n - beat : size;
          bit first_of_job = block == 0 && step == 0 && frame == 0;
          frame_hdr_t hdr = header(first_of_job ? KIND_FIRST : KIND_DATA, m * 8, cfg_seq,
                                   int'(step >= 15), step >= 15 ? step - 15 : step, frame);
          if (first_of_job) hdr.aux = bad_digest ? ~cfg_digest : cfg_digest;
          if (frame_number == poison_frame) hdr.poison = 1'b1;
          for (int i = 0; i < (m == 0 ? 1 : m); i++) begin
            rx_beat_t entry;
            entry.hdr   = hdr;
            entry.data  = m == 0 ? {$urandom, $urandom} : tb_model_received(block, step, beat + i);
            entry.last  = i == (m == 0 ? 0 : m - 1);
            entry.first = i == 0;
            entry.gate  = step >= 15 ? GATE_TX : GATE_NONE;
            entry.gate_block  = block;
            entry.gate_step   = step - 15;
            entry.gate_beats  = beat + m;
            entry.final_token = 1'b0;
            rx_queue.push_back(entry);
          end
          beat += m;
          frame++;
          frame_number++;
        end while (beat < n);
      end
  endfunction

  function automatic void queue_token(input int lap, input bit error, input gate_e gate,
                                      input bit final_token);
    rx_beat_t entry;
    entry.hdr = header(KIND_EVENT, 0, cfg_seq, 1, 15, lap);
    entry.hdr.poison = error;
    entry.hdr.aux    = 16'(error);
    entry.data  = '0;
    entry.last  = 1'b1;
    entry.first = 1'b1;
    entry.gate  = gate;
    entry.gate_block  = 0;
    entry.gate_step   = 0;
    entry.gate_beats  = 0;
    entry.final_token = final_token;
    rx_queue.push_back(entry);
  endfunction

  function automatic void queue_tokens();
    if (cfg_position == 0)
      queue_token(0, 1'b0, GATE_COLLECT_SENT, 1'b1);
    else begin
      queue_token(0, cfg_up_error, GATE_NONE, 1'b0);
      queue_token(1, 1'b0, GATE_COLLECT_SENT, 1'b1);
    end
  endfunction

  // Frames of another collective, for the dropping rules
  function automatic void queue_stray(input coll_num_t seq, input int frames);
    for (int f = 0; f < frames; f++) begin
      int m = $urandom_range(0, 3) * 2;
      frame_hdr_t hdr = header(KIND_DATA, m * 8, seq, 0, 3, 1);
      for (int i = 0; i < (m == 0 ? 1 : m); i++) begin
        rx_beat_t entry;
        entry.hdr   = hdr;
        entry.data  = {$urandom, $urandom};
        entry.last  = i == (m == 0 ? 0 : m - 1);
        entry.first = i == 0;
        entry.gate  = GATE_NONE;
        entry.gate_block  = 0;
        entry.gate_step   = 0;
        entry.gate_beats  = 0;
        entry.final_token = 1'b0;
        rx_queue.push_back(entry);
      end
    end
  endfunction

  // Downstream node: every transmitted frame is checked

  int          tx_stall = 2;
  bit          tx_checking = 1'b0;
  bit          tx_after_done = 1'b0;
  int          tx_beats_in_frame = 0;
  int          tx_frame_index = 0;
  longint unsigned tx_frame_data [$];
  logic        tx_frame_double [$];
  bit          rd_always_high = 1'b1;
  bit          rd_always_low = 1'b1;
  int          tx_frames_checked = 0;
  int          tx_poisoned_frames = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      tx_ready <= 1'b0;
      tx_frame_data.delete();
    end else begin
      if (!rd_active) rd_always_high = 1'b0;
      if (rd_active) rd_always_low = 1'b0;
      if (tx_valid && tx_ready) begin
        tx_frame_data.push_back(tx_data);
        if (tx_last) begin
          check_frame(tx_hdr);
          tx_frame_data.delete();
          rd_always_high = rd_active;
          rd_always_low = !rd_active;
        end
      end
      tx_ready <= $urandom_range(0, tx_stall) == 0;
    end
  end

  function automatic void check_frame(input frame_hdr_t hdr);
    int p = cfg_position;
    int beats_sent = tx_frame_data.size();
    tx_frames_checked++;
    if (job_over) tx_after_done = 1'b1;
    if (!tx_checking) begin
      fail("frame transmitted while no job is checked");
      return;
    end
    check(hdr.vc == VC_RING && hdr.seq == 0 && hdr.ring == 2'(RING) && hdr_number(hdr) == cfg_seq,
          $sformatf("frame header %h has wrong constant fields", hdr));
    check(int'(hdr.len) == beats_sent * 8 || (hdr.len == 0 && beats_sent == 1),
          $sformatf("frame len %0d with %0d beats", hdr.len, beats_sent));

    if (tx_seen_block < blocks) begin
      // data frame of transmit step t
      int t = tx_seen_step;
      int j = wrap16(p - t);
      int n = tb_model_segment_beats(tx_seen_block, j);
      int first = tb_model_segment_first(tx_seen_block, j);
      int remaining = n - tx_seen_beats;
      int m = int'(hdr.len) / 8;
      bit first_of_job = tx_seen_block == 0 && t == 0 && tx_seen_beats == 0;
      check(hdr.kind == (first_of_job ? KIND_FIRST : KIND_DATA)
            && hdr.aux == (first_of_job ? cfg_digest : 16'd0),
            $sformatf("frame kind %0d aux %h at block %0d step %0d", hdr.kind, hdr.aux,
                      tx_seen_block, t));
      check(hdr.phase == (t >= 15) && int'(hdr.step) == (t >= 15 ? t - 15 : t)
            && int'(hdr.frame) == tx_frame_index,
            $sformatf("frame phase %0d step %0d index %0d, expected step %0d index %0d",
                      hdr.phase, hdr.step, hdr.frame, t, tx_frame_index));
      check(m == (remaining < 32 ? remaining : 32) || m == (remaining < 16 ? remaining : 16),
            $sformatf("frame of %0d beats with %0d left in the segment", m, remaining));
      if (rd_always_high) check(m <= 16, "a 256-byte frame while recursive doubling runs");
      if (rd_always_low) check(m == (remaining < 32 ? remaining : 32),
                               "a short frame while no recursive doubling runs");
      if (!cfg_errors) check(!hdr.poison, "poisoned frame in a job without errors");
      if (hdr.poison) tx_poisoned_frames++;
      for (int i = 0; i < m && i < beats_sent; i++) begin
        int beat = first + tx_seen_beats + i;
        longint unsigned expected = tb_model_sent(tx_seen_block, t, tx_seen_beats + i);
        if (tx_frame_data[i] != expected && !(cfg_errors && hdr.poison))
          fail($sformatf("block %0d step %0d beat %0d sent %h, expected %h", tx_seen_block, t,
                         beat, tx_frame_data[i], expected));
        else passed++;
      end
      tx_seen_beats += m;
      tx_frame_index++;
      if (tx_seen_beats >= n) begin
        tx_seen_beats = 0;
        tx_frame_index = 0;
        tx_seen_step++;
        if (tx_seen_step == 30) begin
          tx_seen_step = 0;
          tx_seen_block++;
        end
      end
    end else begin
      // status tokens
      bit expected_collect = cfg_errors || (p != 0 && cfg_up_error);
      check(hdr.kind == KIND_EVENT && hdr.len == 0 && hdr.phase && hdr.step == 4'd15,
            $sformatf("token header %h", hdr));
      check(hdr.poison == hdr.aux[0] && hdr.aux[15:1] == 0, "token error bits disagree");
      if (!tx_collect_seen) begin
        check(hdr.frame == 0, "first token is not the collecting pass");
        check(hdr.poison == expected_collect,
              $sformatf("collecting token error %0d, expected %0d", hdr.poison, expected_collect));
        tx_collect_seen = 1'b1;
        tx_collect_error = hdr.poison;
      end else if (!tx_final_seen) begin
        check(p != 15, "position 15 forwarded the final token");
        check(hdr.frame == 1, "second token is not the final pass");
        check(hdr.poison == final_expected, "final token error");
        tx_final_seen = 1'b1;
      end else fail("a third token");
    end
  endfunction

  // error bit the final token must carry
  bit final_expected;

  // Nothing leaves the slice while it is in reset

  always @(posedge clk)
    if (!rst_n && cycle > 2) begin
      if (job_ready || rx_ready || rd_data_ready || tx_valid || rd_req_valid || wr_req_valid
          || wr_data_valid || lane_valid || done_valid)
        fail("a port is active during reset");
      else passed++;
    end

  // Done and error pulses

  int corrected_count = 0;
  int uncorrected_count = 0;
  int taken_count = 0;
  int mismatch_count = 0;
  int void_count = 0;
  int done_count = 0;
  status_e last_status;
  coll_num_t last_done_seq;

  always @(posedge clk) begin
    if (ecc_corrected) corrected_count++;
    if (ecc_uncorrected) uncorrected_count++;
    if (ecc_inject_taken) taken_count++;
    if (digest_mismatch) mismatch_count++;
    if (rd_void) void_count++;
    if (done_valid) begin
      done_count++;
      last_status   = done_status;
      last_done_seq = done_coll_seq;
    end
  end

  // Control's abort marks
  // A start of c after p sweeps the window uses p + 128 up to c + 127, and the
  // sweep after a core reset clears all 256 words, one number a cycle.

  coll_num_t clear_queue [$];
  bit        marks_started = 1'b0;
  coll_num_t marks_last = '0;

  function automatic void start_marks(input coll_num_t seq);
    coll_num_t number = (marks_started ? marks_last : seq - 13'd1) + 13'd128;
    while (number != seq + 13'd128) begin
      clear_queue.push_back(number);
      number++;
    end
    marks_started = 1'b1;
    marks_last    = seq;
  endfunction

  always @(posedge clk)
    if (!rst_n) begin
      clear_queue.delete();
      marks_started = 1'b0;
      mark_clear_valid <= 1'b0;
    end else if (clear_queue.size() > 0) begin
      mark_clear_valid <= 1'b1;
      mark_clear_seq   <= clear_queue.pop_front();
    end else mark_clear_valid <= 1'b0;

  always @(posedge rst_n)
    for (int i = 0; i < 256; i++) clear_queue.push_back(coll_num_t'(i));

  task automatic wait_marks();
    while (clear_queue.size() != 0) @(posedge clk);
    wait_cycles(3);
  endtask

  // Test sequencing

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic submit_job();
    job_t next;
    next.src       = 40'(cfg_src);
    next.dst       = 40'(cfg_dst);
    next.len       = 32'(cfg_len);
    next.fmt       = 2'(cfg_fmt);
    next.op        = 2'(cfg_op);
    next.seg_log2  = 2'(cfg_seg_log2);
    next.ring_mask = 4'(cfg_mask);
    next.coll_seq  = cfg_seq;
    next.digest    = cfg_digest;
    @(negedge clk);
    job       = next;
    job_valid = 1'b1;
    start_marks(cfg_seq);
    wait_taken();
  endtask

  // Inputs from tasks change at the falling edge, where the slice's outputs have
  // settled, so that the handshake is read where the slice takes it
  task automatic wait_taken();
    for (int i = 0; !job_ready; i++) begin
      if (i == 100000) give_up("job never taken");
      @(negedge clk);
    end
    @(negedge clk);
    job_valid = 1'b0;
    // the slice must have taken what it needs of the job
    job = job_t'($bits(job_t)'({$urandom, $urandom, $urandom, $urandom, $urandom}));
  endtask

  // Returns 1 if done came within the limit
  task automatic wait_done(input int limit, output bit arrived);
    int start_count = done_count;
    arrived = 1'b0;
    for (int i = 0; i < limit && !arrived; i++) begin
      @(posedge clk);
      #1;
      if (done_count != start_count) arrived = 1'b1;
    end
    if (!arrived) give_up($sformatf("no completion within %0d cycles", limit));
  endtask

  task automatic reset_tracking();
    tx_seen_block     = 0;
    tx_seen_step      = 0;
    tx_seen_beats     = 0;
    tx_frame_index    = 0;
    tx_collect_seen   = 1'b0;
    tx_collect_error  = 1'b0;
    tx_final_seen     = 1'b0;
    tx_after_done     = 1'b0;
    writes_after_done = 1'b0;
    rx_ungate         = 1'b0;
    corrected_count   = 0;
    uncorrected_count = 0;
    taken_count       = 0;
    mismatch_count    = 0;
    tx_poisoned_frames = 0;
  endtask

  function automatic int position_node(input int pos);
    return tb_model_node(RING, pos);
  endfunction

  // Compare the memory written by the slice with the reference result
  task automatic check_results(input int allowed_wrong);
    int wrong = 0;
    for (int beat = 0; beat < W; beat++) begin
      if (tb_model_in_ring(beat) != 0) begin
        logic [63:0] mask = beat == W - 1 ? tail_mask() : '1;
        if (dst_writes[beat] != 1) begin
          fail($sformatf("result beat %0d written %0d times", beat, dst_writes[beat]));
          continue;
        end
        if ((dst_mem[beat] & mask) != (tb_model_result(beat) & mask)) begin
          wrong++;
          if (wrong > allowed_wrong)
            fail($sformatf("result beat %0d is %h, expected %h", beat, dst_mem[beat],
                           tb_model_result(beat)));
        end else passed++;
        if (beat == W - 1 && cfg_len % 8 != 0)
          check((dst_mem[beat] & ~mask) == (SENTINEL & ~mask),
                "bytes past the end of the vector were written");
      end else
        check(dst_writes[beat] == 0, $sformatf("beat %0d of another ring written", beat));
    end
    check(fetch_expect.num() == 0, $sformatf("%0d segments never fetched", fetch_expect.num()));
    if (tb_model_check_reference() >= 0)
      check(tb_model_check_reference() == 0, "ring model disagrees with the reference allreduce");
    check(write_expect.num() == 0, $sformatf("%0d segments never written", write_expect.num()));
  endtask

  typedef struct {
    string name;
    int    len;
    int    fmt;
    int    op;
    int    seg_log2;
    int    mask;
    int    position;
    bit    rd_toggle;
    bit    real_lane;
    int    inject;        // 0 none, 1 single, 2 double, 3 and 4 the same by request
    int    poison_frame;  // -1 for none
    bit    up_error;
    bit    down_error;
    bit    strays;
    bit    input_poison;  // the DMA marks the first returned beat as poisoned
    int    stall;
    int    request_stall; // write request stall, 0 for that of the data         // transmit and write stalls, 0 for the default, -1 for none
    int    older_first;   // cycles until control aborts an older first frame, -1 for none
  } case_t;

  // Take a case as the job under test, with its expected error bits
  task automatic configure(input case_t c);
    test_name      = c.name;
    cfg_len        = c.len;
    cfg_fmt        = c.fmt;
    cfg_op         = c.op;
    cfg_seg_log2   = c.seg_log2;
    cfg_mask       = c.mask;
    cfg_position   = c.position;
    cfg_seq        = cfg_seq + 13'd1;
    cfg_double     = c.inject == 2 || c.inject == 4;
    cfg_errors     = cfg_double || c.poison_frame >= 0 || c.input_poison;
    read_beats_returned = 0;
    read_poison_beat    = c.input_poison ? 0 : -1;
    cfg_up_error   = c.up_error && c.position != 0;
    cfg_down_error = c.down_error;
    final_expected = cfg_errors || cfg_up_error || cfg_down_error;
    use_real_lane  = c.real_lane;
    node_id        = 4'(position_node(c.position));
    tx_stall       = c.stall > 0 ? c.stall : c.stall < 0 ? 0 : 2;
    write_stall    = c.stall > 0 ? c.stall : c.stall < 0 ? 0 : 3;
    request_stall  = c.request_stall != 0 ? c.request_stall : write_stall;
    prepare_job();
    reset_tracking();
  endtask

  // cycles from the first frames to the job, random when negative
  int post_wait = -1;

  // First frame of the collective before the job's, which this node ran without
  // this ring. It is let through once the job transmits, so that it meets a
  // running slice ahead of the job's own frames.
  function automatic void queue_older_first(input coll_num_t seq);
    for (int i = 0; i < 4; i++) begin
      rx_beat_t entry;
      entry.hdr   = header(KIND_FIRST, 32, seq, 0, 0, 0);
      entry.hdr.aux = 16'($urandom);
      entry.data  = {$urandom, $urandom};
      entry.last  = i == 3;
      entry.first = i == 0;
      entry.gate  = GATE_TX;
      entry.gate_block  = 0;
      entry.gate_step   = 0;
      entry.gate_beats  = 1;
      entry.final_token = 1'b0;
      rx_queue.push_back(entry);
    end
  endfunction

  // Control's side of an older first frame: it must be shown and kept at the
  // head, with the job not ended, until the abort of its collective is given
  task automatic answer_older_first(input coll_num_t seq, input int answer_after);
    int shown = 0;
    int done_before = done_count;
    bit kept = 1'b1;
    while (!job_over && !(head_first_valid && head_first_seq == seq)) @(posedge clk);
    check(!job_over, "older first frame at the running slice never shown to control");
    if (job_over) return;
    for (int i = 0; i < answer_after; i++) begin
      @(posedge clk);
      if (head_first_valid && head_first_seq == seq) shown++;
      if (rx_queue.size() == 0 || hdr_number(rx_queue[0].hdr) != seq) kept = 1'b0;
    end
    check(kept, "older first frame dropped before control's abort");
    check(shown == answer_after, $sformatf("older first frame shown for %0d of %0d cycles",
                                           shown, answer_after));
    check(done_count == done_before, "job ended while an older first frame waited");
    @(negedge clk);
    abort_coll_seq = seq;
    abort_status   = ST_DIGEST;
    abort_valid    = 1'b1;
    @(negedge clk);
    abort_valid = 1'b0;

    // The upstream model offers each remaining beat of the frame after a random
    // stall, so the drop is given 200 cycles rather than the few it takes
    for (int i = 0; i < 200 && rx_queue.size() != 0 && hdr_number(rx_queue[0].hdr) == seq; i++)
      @(posedge clk);
    check(rx_queue.size() == 0 || hdr_number(rx_queue[0].hdr) != seq,
          "older first frame not dropped after its abort");
  endtask

  // A complete job with all checks
  task automatic run_case(input case_t c);
    bit arrived;
    bit expect_ecc;
    int limit;
    int frames_before = tx_frames_checked;
    bit refused;
    configure(c);
    expect_ecc = final_expected;

    if (c.strays) begin
      queue_stray(cfg_seq - 13'd1, 3);
      queue_stray(cfg_seq - 13'd40, 2);
    end
    refused = ((cfg_mask >> RING) & 1) == 0;
    if (c.older_first >= 0) queue_older_first(cfg_seq - 13'd1);
    if (cfg_len != 0 && !refused) begin
      queue_receive_stream(c.poison_frame, 1'b0);
      queue_tokens();
    end
    tx_checking = 1'b1;
    job_over    = 1'b0;

    // Frames of the new job may arrive before it is posted, and must wait. The
    // idle slice takes at most the two beats its buffer holds.
    begin
      int queued = rx_queue.size();
      wait_cycles(post_wait >= 0 ? post_wait : $urandom_range(0, 40));
      if (post_wait >= 0 && !c.strays && c.older_first < 0)
        check(rx_queue.size() + 2 >= queued,
              $sformatf("%0d beats of the job taken before its post", queued - rx_queue.size()));
    end
    fork
      begin
        if (c.rd_toggle)
          for (int i = 0; i < 400 && !job_over; i++) begin
            @(negedge clk);
            rd_active = $urandom_range(0, 2) == 0;
            wait_cycles($urandom_range(1, 300));
          end
        @(negedge clk);
        rd_active = 1'b0;
      end
      begin
        if (c.inject != 0) begin
          // All-gather frame k waits for our transmit step k, so before step 11 the
          // receive side still has words of later steps to write
          automatic int target = $urandom_range(1, 10);
          while (!job_over && tx_seen_block * 30 + tx_seen_step < target) @(posedge clk);
          if (!job_over && c.inject <= 2) begin
            @(negedge clk);
            if (c.inject == 1) inject_single = 1'b1;
            else inject_double = 1'b1;
            @(negedge clk);
            inject_single = 1'b0;
            inject_double = 1'b0;
          end
          // As control does with ECC_INJECT: the request stays up until the bank
          // reports the flip, and a slow clear must not cause a second one
          if (!job_over && c.inject >= 3) begin
            @(negedge clk);
            ecc_inject_double  = c.inject == 4;
            ecc_inject_request = 1'b1;
            while (!job_over && taken_count == 0) @(negedge clk);
            wait_cycles($urandom_range(0, 3));
            @(negedge clk);
            ecc_inject_request = 1'b0;
          end
        end
      end
      begin
        if (c.older_first >= 0) answer_older_first(cfg_seq - 13'd1, c.older_first);
      end
    join_none
    submit_job();
    limit = 20000 + 60 * W * (blocks > 0 ? 1 : 0) + 2000 * blocks;
    wait_done(limit, arrived);
    job_over = 1'b1;
    wait_cycles(20);
    if (!arrived) return;

    check(last_done_seq == cfg_seq, "completion names another collective");
    if (cfg_len == 0 || refused) begin
      check(last_status == (refused ? ST_INVALID : ST_OK),
            $sformatf("job with nothing to run completed with %0d", last_status));
      check(tx_frames_checked == frames_before, "frames sent for a job with nothing to run");
    end else begin
      check(last_status == (expect_ecc ? ST_ECC : ST_OK),
            $sformatf("completed with status %0d, expected %0d", last_status,
                      expect_ecc ? ST_ECC : ST_OK));
      check(tx_seen_block == blocks, $sformatf("only %0d of %0d blocks transmitted",
                                               tx_seen_block, blocks));
      check(tx_collect_seen && (tx_final_seen == (cfg_position != 15)),
            "status tokens missing");
      check(rx_queue.size() == 0, $sformatf("%0d received beats never taken", rx_queue.size()));
      check_results(cfg_double ? 1 : 0);
    end
    check(!tx_after_done && !writes_after_done, "traffic after the completion");
    check(mismatch_count == 0, "digest mismatch in a good job");
    if (c.inject == 1 || c.inject == 3) begin
      check(corrected_count > 0, "single-bit error was not corrected");
      check(uncorrected_count == 0, "single-bit error reported as uncorrectable");
    end
    if (c.inject == 2 || c.inject == 4) check(uncorrected_count > 0, "double-bit error was not seen");
    check(taken_count == (c.inject >= 3 ? 1 : 0),
          $sformatf("%0d injection pulses from the bank", taken_count));
    if (c.poison_frame >= 0) check(tx_poisoned_frames > 0, "received poison was not forwarded");
    if (c.inject == 0) check(corrected_count == 0, "corrected errors without injection");
    if (!cfg_errors) check(uncorrected_count == 0, "uncorrectable errors without injection");
    // poisoned beats are stored with inverted check bits and read back as such
    if (c.poison_frame >= 0 || c.input_poison)
      check(uncorrected_count > 0, "poison was not kept in the bank");
    tx_checking = 1'b0;
  endtask

  // Let the slice drop what the upstream model still holds of an ended job
  task automatic drain_upstream(input int limit);
    rx_ungate = 1'b1;
    for (int i = 0; i < limit && rx_queue.size() != 0; i++) @(posedge clk);
    check(rx_queue.size() == 0, $sformatf("%0d beats of an ended job were never dropped",
                                          rx_queue.size()));
    rx_ungate = 1'b0;
  endtask

  // Abort at some point of a job. A job that has already completed only has its
  // collective remembered as aborted.
  task automatic run_abort(input case_t c, input int delay);
    bit arrived;
    bit completed;
    int quiet;
    int done_before;
    configure(c);
    if (c.older_first >= 0) queue_older_first(cfg_seq - 13'd1);
    if (cfg_len != 0) begin
      queue_receive_stream(-1, 1'b0);
      if (delay >= 0) queue_tokens();
    end
    tx_checking = 1'b1;
    job_over    = 1'b0;
    done_before = done_count;
    fork
      begin
        if (c.older_first >= 0) answer_older_first(cfg_seq - 13'd1, c.older_first);
      end
    join_none
    submit_job();

    // a negative delay holds the tokens back and aborts once the data has gone
    if (delay >= 0) wait_cycles(delay);
    else begin
      for (int i = 0; tx_seen_block < blocks; i++) begin
        if (i == 1000000) give_up("data never transmitted");
        @(posedge clk);
      end
      wait_cycles(-delay);
    end
    @(negedge clk);
    completed = done_count != done_before || done_valid;
    abort_coll_seq = cfg_seq;
    abort_status   = ST_LINK_DOWN;
    abort_valid    = 1'b1;
    @(negedge clk);
    abort_valid = 1'b0;
    if (!completed) begin
      wait_done(5000, arrived);
      if (arrived)
        check(last_status == ST_LINK_DOWN && last_done_seq == cfg_seq,
              $sformatf("abort completed with status %0d", last_status));
    end else
      check(last_status == ST_OK && last_done_seq == cfg_seq,
            $sformatf("job done before its abort completed with %0d", last_status));
    job_over = 1'b1;

    // nothing more leaves for the aborted job, and its frames are dropped
    quiet = 1;
    for (int i = 0; i < 300; i++) begin
      @(posedge clk);
      if (tx_valid || rd_req_valid || wr_req_valid) quiet = 0;
    end
    check(quiet == 1, "traffic after an aborted job completed");
    check(!tx_after_done && !writes_after_done, "frame or write after the abort completed");
    check(done_count == done_before + 1, "an aborted job completed twice or never");
    drain_upstream(100000);
    tx_checking = 1'b0;
  endtask

  // An abort remembered while idle: frames of that collective are dropped, and a
  // later post of it completes at once without traffic
  task automatic run_idle_abort();
    bit arrived;
    coll_num_t aborted = cfg_seq + 13'd1;
    test_name = "abort while idle";
    @(negedge clk);
    abort_coll_seq = aborted;
    abort_status   = ST_WATCHDOG;
    abort_valid    = 1'b1;
    @(negedge clk);
    abort_valid = 1'b0;
    queue_stray(aborted, 4);
    wait_cycles(200);
    check(rx_queue.size() == 0, "frames of an aborted collective were not dropped");
    cfg_seq = aborted;
    cfg_len = 64;
    cfg_mask = 15;
    cfg_fmt = 0;
    cfg_op = 0;
    cfg_seg_log2 = 0;
    prepare_job();
    job_over = 1'b0;
    submit_job();
    wait_done(100, arrived);
    job_over = 1'b1;
    if (arrived)
      check(last_status == ST_ABORTED && last_done_seq == aborted,
            $sformatf("post of an aborted collective completed with %0d", last_status));
    wait_cycles(50);
    check(!rd_req_valid && !tx_valid && !wr_req_valid, "traffic for an aborted collective");
  endtask

  // Another node's abort reaches the idle slice
  task automatic abort_idle(input coll_num_t seq, input status_e status);
    @(negedge clk);
    abort_coll_seq = seq;
    abort_status   = status;
    abort_valid    = 1'b1;
    @(negedge clk);
    abort_valid = 1'b0;
  endtask

  // The post of a collective whose abort the slice remembers ends at once
  task automatic post_aborted(input case_t c, input coll_num_t seq);
    bit arrived;
    cfg_seq      = seq;
    cfg_len      = c.len;
    cfg_mask     = c.mask;
    cfg_fmt      = c.fmt;
    cfg_op       = c.op;
    cfg_seg_log2 = c.seg_log2;
    prepare_job();
    job_over = 1'b0;
    submit_job();
    wait_done(100, arrived);
    job_over = 1'b1;
    if (arrived)
      check(last_status == ST_ABORTED && last_done_seq == seq,
            $sformatf("post of aborted collective %0d completed with %0d", seq, last_status));
    wait_cycles(50);
    check(!rd_req_valid && !tx_valid && !wr_req_valid, "traffic for an aborted collective");
  endtask

  // Another node's abort of b reaches the idle slice, and the post of b here ends
  // at once. Other parts then start numbers up to b + 384, so that control's
  // sweep passes b + 256 and b + 511 but not b + 512, and the frames of b must
  // still be dropped. The next start sweeps b + 512, which makes both numbers
  // stale. When the 13-bit number b comes round again 8192 later, it must run,
  // and its first frames, which arrive before the post, must wait for it.
  task automatic run_mark_reuse(input case_t c);
    coll_num_t reused = cfg_seq + 13'd1;
    test_name = c.name;
    abort_idle(reused, ST_DIGEST);
    wait_cycles(20);
    post_aborted(c, reused);

    start_marks(reused + 13'd200);
    start_marks(reused + 13'd384);
    wait_marks();
    queue_stray(reused, 3);
    wait_cycles(300);
    check(rx_queue.size() == 0, "frames of an aborted collective kept before its number was stale");
    check(dut.aborted_valid && dut.aborted_seq == reused && dut.last_valid && dut.last_seq == reused,
          "numbers forgotten before a use 512 ahead was swept");

    start_marks(reused + 13'd385);
    wait_marks();
    check(!dut.aborted_valid && !dut.last_valid, "numbers kept after a use 512 ahead was swept");
    for (int ahead = 585; ahead < 8192; ahead += 200) start_marks(reused + 13'(ahead));
    wait_marks();
    cfg_seq   = reused - 13'd1;
    post_wait = 300;
    run_case(c);
    post_wait = -1;
    drain_upstream(20000);
  endtask

  // An abort of b heard early, while this node's starts are still behind it. The
  // start of b - 1 sweeps b + 7 up to b + 126, no use of b's coll_seq, so the
  // frames of b are still dropped and its post still ends at once.
  task automatic run_mark_kept(input case_t c);
    coll_num_t kept = marks_last + 13'd121;
    test_name = c.name;
    abort_idle(kept, ST_LINK_DOWN);

    start_marks(kept - 13'd1);
    wait_marks();
    queue_stray(kept, 3);
    wait_cycles(300);
    check(rx_queue.size() == 0, "frames of an aborted collective kept after nearby marks cleared");
    post_aborted(c, kept);
  endtask

  // Two uses of one coll_seq, 256 apart. The abort of n reaches the idle slice and
  // its post of n ends at once. The node then posts the same coll_seq again,
  // which is n + 256. Its first frames arrive before the post and must wait, and
  // the job must run although the abort of n is still remembered.
  task automatic run_number_apart(input case_t c);
    coll_num_t aborted = cfg_seq + 13'd1;
    test_name = c.name;
    abort_idle(aborted, ST_LINK_DOWN);
    queue_stray(aborted, 2);
    wait_cycles(200);
    check(rx_queue.size() == 0, "frames of an aborted collective were not dropped");
    post_aborted(c, aborted);

    cfg_seq   = aborted + 13'd255;
    post_wait = 300;
    run_case(c);
    post_wait = -1;
    check(last_done_seq == aborted + 13'd256 && last_done_seq[7:0] == aborted[7:0],
          "the second use did not complete with its own number");
  endtask

  // One read request of the job is never answered, so the fetch stalls until the
  // watchdog's abort. The slice must then void its reads and end with status 5.
  // Every other part stops after at most the 32-beat frame or write burst under
  // way, at one beat in three or four cycles here, so 600 cycles is generous.
  localparam int VOID_BOUND = 600;

  task automatic run_unanswered(input case_t c, input int lost);
    bit arrived;
    int done_before;
    int voids_before;
    int waited;
    int quiet;
    configure(c);
    read_requests = 0;
    read_lost     = lost;
    queue_receive_stream(-1, 1'b0);
    queue_tokens();
    tx_checking  = 1'b1;
    job_over     = 1'b0;
    done_before  = done_count;
    voids_before = void_count;
    submit_job();

    for (int i = 0; !(read_queue.size() > 0 && read_queue[0].lost && !rd_data_valid); i++) begin
      if (i == 100000) give_up("the lost read never reached the head of the answers");
      @(posedge clk);
    end
    wait_cycles(2000);
    check(done_count == done_before, "job ended while a read was unanswered");

    @(negedge clk);
    abort_coll_seq = cfg_seq;
    abort_status   = ST_WATCHDOG;
    abort_valid    = 1'b1;
    @(negedge clk);
    abort_valid = 1'b0;
    arrived = 1'b0;
    for (waited = 0; waited < 20000 && !arrived; waited++) begin
      @(posedge clk);
      #1;
      arrived = done_count != done_before;
    end
    check(arrived && waited <= VOID_BOUND,
          arrived ? $sformatf("watchdog abort took %0d cycles to complete", waited)
                  : "no completion after a watchdog abort with a read unanswered");
    if (arrived)
      check(last_status == ST_WATCHDOG && last_done_seq == cfg_seq,
            $sformatf("watchdog abort completed with status %0d", last_status));
    check(void_count == voids_before + 1,
          $sformatf("%0d rd_void pulses for a part that ended with a read outstanding",
                    void_count - voids_before));
    job_over  = 1'b1;
    read_lost = -1;

    if (arrived) begin
      quiet = 1;
      for (int i = 0; i < 300; i++) begin
        @(posedge clk);
        if (tx_valid || rd_req_valid || wr_req_valid) quiet = 0;
      end
      check(quiet == 1, "traffic after an aborted job completed");
      drain_upstream(100000);
    end else begin
      // a slice that never ends is taken back by a reset, so the run can go on
      #3 rst_n = 1'b0;
      wait_cycles(6);
      rx_queue.delete();
      @(negedge clk);
      rst_n = 1'b1;
      wait_cycles(4);
    end
    tx_checking = 1'b0;
  endtask

  // A first frame for a part that this node's descriptor left out. The idle slice
  // keeps it at the head and shows it to control, and control's abort of that
  // collective drops it with every later frame of it, with no completion.
  coll_num_t first_foreign_seq;

  task automatic run_first_foreign();
    coll_num_t foreign = cfg_seq + 13'd2;
    int done_before = done_count;
    int shown = 0;
    test_name = "first frame of a part left out";
    for (int i = 0; i < 4; i++) begin
      rx_beat_t entry;
      entry.hdr   = header(KIND_FIRST, 32, foreign, 0, 0, 0);
      entry.data  = {$urandom, $urandom};
      entry.last  = i == 3;
      entry.first = i == 0;
      entry.gate  = GATE_NONE;
      entry.gate_block  = 0;
      entry.gate_step   = 0;
      entry.gate_beats  = 0;
      entry.final_token = 1'b0;
      rx_queue.push_back(entry);
    end
    for (int i = 0; i < 300; i++) begin
      @(posedge clk);
      if (head_first_valid) shown++;
    end
    check(shown > 200 && head_first_valid && head_first_seq == foreign,
          $sformatf("first frame shown for %0d of 300 cycles, sequence number %0d", shown,
                    head_first_seq));
    check(rx_queue.size() != 0, "first frame of a part left out was dropped before its abort");

    @(negedge clk);
    start_marks(foreign);
    abort_coll_seq = foreign;
    abort_status   = ST_DIGEST;
    abort_valid    = 1'b1;
    @(negedge clk);
    abort_valid = 1'b0;
    queue_stray(foreign, 3);
    wait_cycles(300);
    check(rx_queue.size() == 0, $sformatf("%0d beats of the aborted first frame and its followers never taken",
                                          rx_queue.size()));
    check(!head_first_valid, "first frame still shown after its abort");
    check(done_count == done_before && !tx_valid && !rd_req_valid && !wr_req_valid,
          "completion or traffic for a part left out");
    cfg_seq = foreign;
    first_foreign_seq = foreign;
  endtask

  // A first frame with the wrong digest ends the job with a mismatch
  task automatic run_digest_mismatch();
    bit arrived;
    configure(make_case("digest mismatch", 4000, 2, 1, 0, 15, 6));
    queue_receive_stream(-1, 1'b1);
    queue_tokens();
    tx_checking = 1'b1;
    job_over    = 1'b0;
    submit_job();
    wait_done(20000, arrived);
    job_over = 1'b1;
    if (arrived)
      check(last_status == ST_DIGEST && last_done_seq == cfg_seq,
            $sformatf("mismatch completed with status %0d", last_status));
    check(mismatch_count == 1, $sformatf("%0d mismatch pulses", mismatch_count));
    wait_cycles(100);
    check(!tx_after_done && !writes_after_done, "traffic after the mismatch completed");
    drain_upstream(100000);
    tx_checking = 1'b0;
  endtask

  // Reset in the middle of a job, with a new job and its first frame offered in
  // the first cycle after the reset
  task automatic run_reset(input case_t first, input case_t second, input int delay);
    configure(first);
    if (cfg_len != 0) begin
      queue_receive_stream(-1, 1'b0);
      queue_tokens();
    end
    tx_checking = 1'b1;
    job_over    = 1'b0;
    submit_job();
    wait_cycles(delay);

    // reset asserted between clock edges
    #3 rst_n = 1'b0;
    #1 check(!job_ready && !rx_ready && !tx_valid && !rd_req_valid && !wr_req_valid,
             "ports still active once the reset is asserted");
    wait_cycles(6);
    tx_checking = 1'b0;
    rx_queue.delete();
    job_valid = 1'b0;

    // the next job's first frame is waiting when the reset ends
    configure(second);
    if (cfg_len != 0) begin
      queue_receive_stream(-1, 1'b0);
      queue_tokens();
    end
    tx_checking = 1'b1;
    job_over    = 1'b0;

    // the job and the first beat are offered in the first cycle after the reset
    @(negedge clk);
    job.src       = 40'(cfg_src);
    job.dst       = 40'(cfg_dst);
    job.len       = 32'(cfg_len);
    job.fmt       = 2'(cfg_fmt);
    job.op        = 2'(cfg_op);
    job.seg_log2  = 2'(cfg_seg_log2);
    job.ring_mask = 4'(cfg_mask);
    job.coll_seq  = cfg_seq;
    job.digest    = cfg_digest;
    job_valid     = 1'b1;
    start_marks(cfg_seq);
    if (rx_queue.size() != 0) begin
      rx_valid = 1'b1;
      rx_hdr   = rx_queue[0].hdr;
      rx_data  = rx_queue[0].data;
      rx_last  = rx_queue[0].last;
    end
    rst_n         = 1'b1;
    wait_taken();
    begin
      bit arrived;
      int limit = 20000 + 60 * W + 2000 * blocks;
      wait_done(limit, arrived);
      job_over = 1'b1;
      wait_cycles(20);
      if (arrived) begin
        check(last_status == ST_OK && last_done_seq == cfg_seq,
              $sformatf("job after reset completed with %0d", last_status));
        check(tx_seen_block == blocks, "job after reset did not transmit everything");
        check_results(0);
      end
    end
    tx_checking = 1'b0;
  endtask

  // The receive link's session ends in the middle of a frame. The port forgets the
  // rest of it, control aborts the job, and the next job's frames must then be
  // taken from their first beat.
  task automatic run_cut(input case_t c, input int delay);
    bit arrived;
    configure(c);
    queue_receive_stream(-1, 1'b0);
    queue_tokens();
    tx_checking = 1'b1;
    job_over    = 1'b0;
    submit_job();
    wait_cycles(delay);
    for (int i = 0; rx_queue.size() == 0 || rx_queue[0].first; i++) begin
      if (i == 1000000) give_up("no frame under way to cut");
      @(negedge clk);
    end
    rx_link_up = 1'b0;
    rx_queue.delete();
    wait_cycles($urandom_range(2, 60));
    @(negedge clk);
    abort_coll_seq = cfg_seq;
    abort_status   = ST_LINK_DOWN;
    abort_valid    = 1'b1;
    @(negedge clk);
    abort_valid = 1'b0;
    wait_done(5000, arrived);
    check(last_status == ST_LINK_DOWN && last_done_seq == cfg_seq,
          $sformatf("job with a cut frame completed with status %0d", last_status));
    job_over = 1'b1;
    wait_cycles(100);
    check(!tx_after_done && !writes_after_done, "frame or write after the abort completed");
    tx_checking = 1'b0;
    wait_cycles($urandom_range(0, 100));
    @(negedge clk);
    rx_link_up = 1'b1;
  endtask

  // With no stalls anywhere the slice runs as fast as its bank allows. The link
  // needs 2.0 of the 4.8 Gb/s a 64-bit beat a cycle gives at 75 MHz, so the
  // receive side must take at least 0.42 beats a cycle, and we ask for more.
  task automatic run_peak(input case_t c);
    int saved [3];
    int start_cycle;
    int received_beats;
    saved = '{rx_stall, read_stall, lane_stall};
    rx_stall   = 0;
    read_stall = 0;
    lane_stall = 1 << 30;
    c.stall    = -1;
    start_cycle = cycle;
    received_beats = 0;
    run_case(c);
    for (int block = 0; block < blocks; block++)
      for (int j = 0; j < 16; j++) received_beats += 30 * tb_model_segment_beats(block, j) / 16;
    $display("peak: %0d beats received in %0d cycles, %0.2f a cycle", received_beats,
             cycle - start_cycle, real'(received_beats) / real'(cycle - start_cycle));
    check(real'(received_beats) / real'(cycle - start_cycle) >= 0.5,
          "receive rate below 0.5 beats a cycle with no stalls");
    {rx_stall, read_stall, lane_stall} = {saved[0], saved[1], saved[2]};
  endtask

  // SECDED code on its own: every single flip corrected, every double flip flagged,
  // and a poisoned word still uncorrectable after any single flip

  logic [63:0] code_data;
  logic        code_poison;
  logic [71:0] code_word;
  logic [71:0] code_damaged;
  logic [63:0] code_out;
  logic        code_single;
  logic        code_double;
  logic        code_stored;

  secded72 u_code (
    .enc_data  (code_data),
    .enc_poison(code_poison),
    .enc_code  (code_word),
    .dec_code  (code_damaged),
    .dec_data  (code_out),
    .dec_single(code_single),
    .dec_double(code_double),
    .dec_stored(code_stored)
  );

  task automatic run_secded();
    int bad = 0;
    int poison_bad = 0;
    test_name = "secded72";
    for (int trial = 0; trial < 6; trial++) begin
      code_data = trial == 0 ? 64'd0 : trial == 1 ? '1 : {$urandom, $urandom};
      code_poison = 1'b0;
      #1;
      code_damaged = code_word;
      #1;
      if (code_out != code_data || code_single || code_double || code_stored) bad++;
      for (int a = 0; a < 72; a++) begin
        code_damaged = code_word ^ (72'd1 << a);
        #1;
        if (code_out != code_data || !code_single || code_double || code_stored) bad++;
        for (int b = a + 1; b < 72; b++) begin
          code_damaged = code_word ^ (72'd1 << a) ^ (72'd1 << b);
          #1;
          if (!code_double || code_single || code_stored) bad++;
        end
      end

      code_poison = 1'b1;
      #1;
      code_damaged = code_word;
      #1;
      if (code_out != code_data || !code_double || code_single || !code_stored) poison_bad++;
      for (int a = 0; a < 72; a++) begin
        code_damaged = code_word ^ (72'd1 << a);
        #1;
        if (!code_double || code_single || code_stored) poison_bad++;
      end
    end
    check(bad == 0, $sformatf("%0d SECDED cases wrong", bad));
    check(poison_bad == 0, $sformatf("%0d poisoned words read wrong", poison_bad));
  endtask

  // Cases

  function automatic case_t make_case(input string name, input int len, input int fmt,
                                      input int op, input int seg_log2, input int mask,
                                      input int position);
    case_t c;
    c.name = name;
    c.len = len;
    c.fmt = fmt;
    c.op = op;
    c.seg_log2 = seg_log2;
    c.mask = mask;
    c.position = position;
    c.rd_toggle = 1'b0;
    c.real_lane = 1'b0;
    c.inject = 0;
    c.poison_frame = -1;
    c.up_error = 1'b0;
    c.down_error = 1'b0;
    c.strays = 1'b0;
    c.input_poison = 1'b0;
    c.stall = 0;
    c.request_stall = 0;
    c.older_first = -1;
    return c;
  endfunction

  typedef enum int {
    RUN_JOB, RUN_PEAK, RUN_ABORT, RUN_IDLE_ABORT, RUN_MISMATCH, RUN_RESET, RUN_CUT, RUN_FIRST,
    RUN_AFTER_FIRST, RUN_STEP, RUN_MARK_REUSE, RUN_MARK_KEPT, RUN_UNANSWERED, RUN_NUMBER_APART
  } action_e;

  typedef struct {
    action_e action;
    case_t   job;
    case_t   second;
    int      delay;
  } step_t;

  step_t plan [$];

  function automatic void add(input action_e action, input case_t job);
    step_t step;
    step.action = action;
    step.job    = job;
    step.second = job;
    step.delay  = 0;
    plan.push_back(step);
  endfunction

  // A job of random shape. Errors are only injected where every segment of the
  // ring holds beats, so that the bank is written while the job runs.
  function automatic case_t random_case(input string name);
    case_t c;
    int rings;
    int block;
    int beats;
    int tails[$];
    c = make_case(name, 0, $urandom_range(0, 3), $urandom_range(0, 2), $urandom_range(0, 2),
                  $urandom_range(0, 15) | (1 << RING), $urandom_range(0, 15));
    rings = (c.mask & 1) + ((c.mask >> 1) & 1) + ((c.mask >> 2) & 1) + ((c.mask >> 3) & 1);
    block = 16 * rings * (32 << c.seg_log2);
    case ($urandom_range(0, 4))
      0: beats = $urandom_range(1, 40);
      1: beats = $urandom_range(1, block - 1);
      2: beats = block + $urandom_range(1, block - 1);
      3: beats = block * $urandom_range(1, 2);
      default: beats = block <= 2048 ? $urandom_range(2 * block, 3 * block)
                                     : $urandom_range(1, 600);
    endcase
    tails = (c.fmt == 1 || c.fmt == 2) ? '{0, 2, 4, 6} : '{0, 4};
    c.len = beats * 8 - tails[$urandom_range(0, tails.size() - 1)];
    c.rd_toggle = $urandom_range(0, 2) == 0;
    c.real_lane = $urandom_range(0, 3) == 0;
    c.strays    = $urandom_range(0, 2) == 0;
    if (beats >= 16 * rings * 4)
      case ($urandom_range(0, 9))
        0: c.inject = $urandom_range(0, 1) != 0 ? 3 : 1;
        1: c.inject = $urandom_range(0, 1) != 0 ? 4 : 2;
        // frames before number 29 are all forwarded
        2: c.poison_frame = $urandom_range(0, 28);
        3: c.up_error = c.position != 0;
        4: c.down_error = 1'b1;
        5: c.input_poison = 1'b1;
        default: ;
      endcase
    return c;
  endfunction

  function automatic void make_plan(input int random_jobs);
    case_t c;
    add(RUN_JOB, make_case("empty vector", 0, 0, 0, 0, 15, 3));

    // ring 2 holds no beat of a one-element vector on all four rings
    add(RUN_JOB, make_case("one element, empty ring", 4, 0, 0, 2, 15, 5));
    add(RUN_JOB, make_case("one element, own ring", 4, 0, 0, 2, 4, 0));

    c = make_case("short block, fp16 sum, 256", 202 * 4 + 6, 2, 0, 0, 15, 15);
    c.strays = 1'b1;
    add(RUN_JOB, c);

    c = make_case("short block, bf16 max, mask 0111", 2 * 1001, 1, 1, 1, 7, 9);
    c.real_lane = 1'b1;
    add(RUN_JOB, c);

    c = make_case("full and short block, fp32 sum, 256", (2048 + 777) * 8 - 4, 0, 0, 0, 15, 4);
    c.rd_toggle = 1'b1;
    add(RUN_JOB, c);

    c = make_case("full and short block, int32 min, 512, mask 0111",
                  (3 * 16 * 64 + 301) * 8 - 4, 3, 2, 1, 7, 0);
    c.real_lane = 1'b1;
    add(RUN_JOB, c);

    c = make_case("full and short block, fp32 max, 1024", (64 * 128 + 1234) * 8, 0, 1, 2, 15, 12);
    c.rd_toggle = 1'b1;
    add(RUN_JOB, c);

    c = make_case("six blocks, fp16 min, mask 0100", (5 * 512 + 300) * 8 - 2, 2, 2, 0, 4, 7);
    c.strays = 1'b1;
    add(RUN_JOB, c);

    c = make_case("exact blocks, bf16 sum, 1024, mask 0111", 3 * 16 * 128 * 8 * 2, 1, 0, 2, 7, 11);
    c.real_lane = 1'b1;
    add(RUN_JOB, c);

    c = make_case("single-bit bank error", (2048 + 500) * 8, 0, 0, 0, 15, 8);
    c.inject = 1;
    add(RUN_JOB, c);

    c = make_case("double-bit bank error", (2048 + 500) * 8, 0, 0, 0, 15, 2);
    c.inject = 2;
    add(RUN_JOB, c);

    c = make_case("single-bit error by request", (2048 + 500) * 8, 1, 0, 1, 15, 6);
    c.inject = 3;
    add(RUN_JOB, c);

    c = make_case("double-bit error by request", (2048 + 500) * 8, 0, 2, 0, 15, 13);
    c.inject = 4;
    add(RUN_JOB, c);

    c = make_case("poisoned frame received", 3000 * 8, 3, 0, 1, 7, 13);
    c.poison_frame = 17;
    add(RUN_JOB, c);

    c = make_case("poisoned input word", 2200 * 8, 2, 1, 1, 15, 3);
    c.input_poison = 1'b1;
    add(RUN_JOB, c);

    c = make_case("error reported upstream", 1500 * 8, 0, 0, 0, 15, 10);
    c.up_error = 1'b1;
    add(RUN_JOB, c);

    c = make_case("error reported downstream, position 0", 1500 * 8, 0, 0, 0, 15, 0);
    c.down_error = 1'b1;
    add(RUN_JOB, c);

    add(RUN_PEAK, make_case("peak rate, no stalls", 2 * 8192 * 8, 0, 0, 2, 15, 9));

    add(RUN_ABORT, make_case("abort mid-job", (2048 + 900) * 8, 0, 0, 0, 15, 5));
    plan[plan.size() - 1].delay = 4000;

    add(RUN_ABORT, make_case("abort during the cut", 3000 * 8, 0, 0, 0, 15, 8));

    // the abort meets result writes still waiting for the host port
    c = make_case("abort with the host port stalled", (2048 + 900) * 8, 0, 0, 0, 15, 11);
    c.request_stall = 400;
    add(RUN_ABORT, c);
    plan[plan.size() - 1].delay = -50;

    add(RUN_ABORT, make_case("abort waiting for the first token", 900 * 8, 0, 0, 0, 15, 7));
    plan[plan.size() - 1].delay = -300;

    c = make_case("abort while the first token waits", 900 * 8, 0, 0, 0, 15, 0);
    c.stall = 200;
    add(RUN_ABORT, c);
    plan[plan.size() - 1].delay = -1;

    add(RUN_UNANSWERED, make_case("read never answered", 4096, 0, 0, 0, 4, 9));
    plan[plan.size() - 1].delay = 3;
    add(RUN_JOB, make_case("job after an unanswered read", 4096, 0, 0, 0, 4, 9));
    c = make_case("unanswered first read, 1024, fp16", 4 * 1024, 2, 1, 2, 15, 14);
    add(RUN_UNANSWERED, c);
    plan[plan.size() - 1].delay = 0;
    add(RUN_JOB, make_case("job after an unanswered first read", 3000 * 8, 2, 1, 2, 15, 14));

    add(RUN_JOB, make_case("ring left out of the mask", 4096, 0, 0, 0, 11, 4));

    c = make_case("job after abort", 2000 * 8, 1, 2, 1, 7, 14);
    c.strays = 1'b1;
    add(RUN_JOB, c);

    add(RUN_IDLE_ABORT, make_case("abort while idle", 64, 0, 0, 0, 15, 0));
    add(RUN_MISMATCH, make_case("digest mismatch", 4000, 2, 1, 0, 15, 6));
    add(RUN_JOB, make_case("job after mismatch", 700 * 8, 0, 0, 2, 15, 1));
    add(RUN_FIRST, make_case("first frame of a part left out", 64, 0, 0, 0, 15, 0));
    add(RUN_JOB, make_case("job after a part left out", 900 * 8, 1, 0, 1, 15, 2));
    // the aborted number comes round again after a newer job and must run
    add(RUN_AFTER_FIRST, make_case("job 128 after the part left out", 300 * 8, 0, 0, 0, 15, 3));
    plan[plan.size() - 1].delay = 128;
    add(RUN_AFTER_FIRST, make_case("job 255 after the part left out", 300 * 8, 0, 0, 0, 15, 3));
    plan[plan.size() - 1].delay = 255;
    add(RUN_AFTER_FIRST, make_case("job 256 after the part left out", 300 * 8, 0, 0, 0, 15, 3));
    plan[plan.size() - 1].delay = 256;

    // A number aborted here while idle comes round 8192 later, after control's
    // sweep has made it stale, and one whose abort was heard early must not run
    add(RUN_MARK_REUSE, make_case("aborted number reused 8192 later", 4096, 0, 0, 0, 15, 5));
    add(RUN_MARK_KEPT, make_case("aborted number still marked", 512, 0, 0, 0, 15, 5));
    add(RUN_JOB, make_case("job after a marked number", 700 * 8, 0, 0, 0, 15, 5));

    // the same coll_seq posted twice in a row gives numbers 256 apart
    add(RUN_NUMBER_APART, make_case("numbers 256 apart, the first aborted", 2500 * 8, 0, 0, 0,
                                    15, 9));

    // The node ran 128 or more other numbers on other parts since this ring's
    // last job. The new job's first frame arrives long before the job and must
    // wait for it.
    add(RUN_STEP, make_case("first frame 130 ahead of the last job", 500 * 8, 2, 0, 1, 15, 7));
    plan[plan.size() - 1].delay = 130;

    // The node ran the collective before this job without this ring, and the
    // upstream node's first frame of it meets the running job. Control answers
    // as its sequencer would, then only after a long wait, and in the last
    // case the job itself is aborted after the older frame has gone.
    c = make_case("older first frame at a running job", 1200 * 8, 0, 0, 0, 15, 5);
    c.older_first = 4;
    add(RUN_JOB, c);
    c = make_case("older first frame kept until its abort", 1200 * 8, 1, 1, 0, 15, 12);
    c.older_first = 3000;
    add(RUN_JOB, c);
    c = make_case("job aborted after an older first frame", (2048 + 900) * 8, 0, 0, 0, 15, 6);
    c.older_first = 4;
    add(RUN_ABORT, c);
    plan[plan.size() - 1].delay = 4000;

    add(RUN_CUT, make_case("frame cut by a session end", (2048 + 900) * 8, 0, 0, 0, 15, 9));
    plan[plan.size() - 1].delay = 3000;
    add(RUN_JOB, make_case("job after a cut frame", 1500 * 8, 3, 0, 1, 15, 9));
    add(RUN_CUT, make_case("frame cut early", 3000 * 8, 2, 1, 1, 7, 4));
    plan[plan.size() - 1].delay = 10;
    add(RUN_JOB, make_case("job after an early cut", 64 * 8, 0, 0, 0, 15, 4));

    add(RUN_RESET, make_case("reset mid-traffic", (2048 + 100) * 8, 0, 0, 0, 15, 3));
    plan[plan.size() - 1].second = make_case("job after reset", 1200 * 8, 2, 0, 1, 7, 15);
    plan[plan.size() - 1].delay = 3000;

    add(RUN_JOB, make_case("short block, fp32 sum, last", 96 * 8 + 4, 0, 0, 0, 7, 6));

    // random jobs, with an abort or a reset at a random time now and then
    for (int i = 0; i < random_jobs; i++) begin
      int kind = $urandom_range(0, 9);
      c = random_case($sformatf("random %0d", i));
      if (kind == 0) begin
        c.inject = 0;
        c.poison_frame = -1;
        c.up_error = 1'b0;
        c.down_error = 1'b0;
        c.input_poison = 1'b0;
        c.name = {c.name, ", abort"};
        add(RUN_ABORT, c);
        plan[plan.size() - 1].delay = $urandom_range(0, 12000);
      end else if (kind == 1) begin
        c.inject = 0;
        c.poison_frame = -1;
        c.up_error = 1'b0;
        c.down_error = 1'b0;
        c.input_poison = 1'b0;
        c.name = {c.name, ", reset"};
        add(RUN_RESET, c);
        plan[plan.size() - 1].second = random_case($sformatf("random %0d after reset", i));
        plan[plan.size() - 1].second.inject = 0;
        plan[plan.size() - 1].second.poison_frame = -1;
        plan[plan.size() - 1].second.up_error = 1'b0;
        plan[plan.size() - 1].second.down_error = 1'b0;
        plan[plan.size() - 1].second.input_poison = 1'b0;
        plan[plan.size() - 1].delay = $urandom_range(0, 12000);
      end else add(RUN_JOB, c);
    end
  endfunction

  // Long jobs

  // The parts of the slice tell each other their progress by a few low bits of
  // their block counts, so these jobs run well past sixteen blocks, while the
  // stalls move between the memory and link sides.
  localparam int STALL_READ     = 1;
  localparam int STALL_WRITE    = 2;
  localparam int STALL_RECEIVE  = 4;
  localparam int STALL_TRANSMIT = 8;
  localparam int STALL_NONE     = 16;
  localparam int STALL_PAUSE    = 32;

  // Blocks of a job by the segment cut, worked out apart from the ring model
  function automatic int cut_blocks(input case_t c);
    int block_beats = 16 * $countones(4'(c.mask)) * (32 << c.seg_log2);
    int beats = (c.len + 7) / 8;
    return (beats + block_beats - 1) / block_beats;
  endfunction

  // The transmitter is in the own segment of a round and has frames of it left
  // after the one under way
  function automatic bit inside_first_segment();
    return tx_seen_block < blocks && tx_seen_step == 0 && tx_frame_data.size() > 0
           && tx_seen_beats + 32 < tb_model_segment_beats(tx_seen_block, cfg_position);
  endfunction

  // Each phase holds one side back for one to four blocks' worth of cycles, long
  // enough for the part behind it to fall as far behind the fetch as the bank
  // lets it. A pause stops the link in the middle of the first segment of a round
  // while everything else runs free, so that the fetch fills both rounds of slots
  // before the transmitter asks for its next frame. A job with pauses starts with
  // one, and later ones come at random. This is a process of its own because a
  // fork in the job tasks gave C++ from Verilator 5.046 that did not compile.
  int long_sides = 0;
  int long_segment_beats = 32;
  int long_phases = 0;

  initial forever begin
    @(posedge clk);
    if (long_sides != 0 && !job_over) begin
      int side;
      int length;
      length = $urandom_range(1, 4) * 120 * long_segment_beats;
      if (long_phases == 0 && (long_sides & STALL_PAUSE) != 0) side = 5;
      else do side = $urandom_range(0, 5); while (((long_sides >> side) & 1) == 0);
      long_phases++;
      read_stall    = side == 0 ? 20 : side >= 4 ? 0 : 3;
      write_stall   = side == 1 ? 20 : side >= 4 ? 0 : 3;
      request_stall = side == 1 ? 1000 : side >= 4 ? 0 : 3;
      rx_stall      = side == 2 ? 20 : side >= 4 ? 0 : 3;
      tx_stall      = side == 3 ? 20 : side >= 4 ? 0 : 2;
      if (side == 5) begin
        while (!job_over && !inside_first_segment()) @(posedge clk);
        tx_stall = 1 << 30;
        length = 64 * long_segment_beats + 2000;
      end
      for (int i = 0; i < length && !job_over; i++) @(posedge clk);
    end
  end

  // A long job that stops moving for 50000 cycles fails then, rather than at its
  // completion limit
  int long_idle = 0;

  always @(posedge clk)
    if (long_sides == 0 || job_over || (tx_valid && tx_ready) || (rx_valid && rx_ready)
        || (rd_data_valid && rd_data_ready) || (wr_data_valid && wr_data_ready))
      long_idle <= 0;
    else if (long_idle == 50000)
      give_up($sformatf("no transfer at block %0d step %0d beat %0d, %0d to fetch, %0d to write",
                        tx_seen_block, tx_seen_step, tx_seen_beats, fetch_expect.num(),
                        write_expect.num()));
    else long_idle <= long_idle + 1;

  task automatic run_long(input case_t c, input int sides);
    int failed_before = failed;
    int start_cycle = cycle;
    long_sides = sides;
    long_phases = 0;
    long_segment_beats = 32 << c.seg_log2;
    run_case(c);
    long_sides = 0;
    {read_stall, write_stall, request_stall, rx_stall, tx_stall} = {32'd3, 32'd3, 32'd3, 32'd3,
                                                                     32'd2};
    check(blocks > 16 && blocks == cut_blocks(c),
          $sformatf("job of %0d blocks, %0d by the segment cut", blocks, cut_blocks(c)));
    $display("%-48s %s, %0d blocks in %0d cycles", c.name,
             failed == failed_before ? "ok" : "FAILED", blocks, cycle - start_cycle);
  endtask

  task automatic run_long_jobs();
    case_t c;

    c = make_case("long, fp32 sum, 256, mask 0100, short block", (40 * 512 + 77) * 8 - 4, 0, 0,
                  0, 4, 5);
    run_long(c, STALL_READ | STALL_WRITE | STALL_RECEIVE | STALL_TRANSMIT | STALL_NONE);

    // w = 20 leaves this ring's sixteen segments of the short block empty
    c = make_case("long, bf16 max, 256, short block empty here", (33 * 2048 + 20) * 8 - 2, 1, 1,
                  0, 15, 15);
    c.real_lane = 1'b1;
    run_long(c, STALL_READ | STALL_WRITE | STALL_RECEIVE | STALL_TRANSMIT | STALL_NONE);

    c = make_case("long, int32 min, 512, mask 0111, host port slow", (17 * 3072 + 1000) * 8 - 4,
                  3, 2, 1, 7, 0);
    run_long(c, STALL_WRITE | STALL_NONE | STALL_PAUSE);

    c = make_case("long, fp16 sum, 1024, exact blocks, link slow", 17 * 8192 * 8, 2, 0, 2, 15, 10);
    c.real_lane = 1'b1;
    run_long(c, STALL_RECEIVE | STALL_TRANSMIT | STALL_NONE | STALL_PAUSE);

    c = make_case("long, fp32 max, 512, mask 0101, fetch slow", (19 * 2048 + 333) * 8, 0, 1, 1, 5,
                  8);
    c.rd_toggle = 1'b1;
    run_long(c, STALL_READ | STALL_NONE);
  endtask

  initial begin
    int seed;
    int random_jobs;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("ring slice testbench, ring %0d, seed %0d", RING, seed);

    run_secded();

    wait_cycles(3);
    #3 rst_n = 1'b1;
    wait_cycles(3);

    if (!$value$plusargs("jobs=%d", random_jobs)) random_jobs = 200;
    make_plan(random_jobs);
    foreach (plan[i]) begin
      automatic int failed_before = failed;
      case (plan[i].action)
        RUN_JOB:        run_case(plan[i].job);
        RUN_PEAK:       run_peak(plan[i].job);
        RUN_ABORT:      run_abort(plan[i].job, plan[i].delay);
        RUN_IDLE_ABORT: run_idle_abort();
        RUN_MISMATCH:   run_digest_mismatch();
        RUN_FIRST:      run_first_foreign();
        RUN_STEP: begin
          // the other parts started a number half way
          start_marks(coll_num_t'(int'(cfg_seq) + plan[i].delay / 2));
          cfg_seq   = coll_num_t'(int'(cfg_seq) + plan[i].delay - 1);
          post_wait = 300;
          run_case(plan[i].job);
          post_wait = -1;
        end
        RUN_AFTER_FIRST: begin
          // configure moves on by one from here
          cfg_seq = coll_num_t'(int'(first_foreign_seq) + plan[i].delay - 1);
          run_case(plan[i].job);
        end
        RUN_CUT:        run_cut(plan[i].job, plan[i].delay);
        RUN_MARK_REUSE: run_mark_reuse(plan[i].job);
        RUN_MARK_KEPT:  run_mark_kept(plan[i].job);
        RUN_NUMBER_APART: run_number_apart(plan[i].job);
        RUN_UNANSWERED: run_unanswered(plan[i].job, plan[i].delay);
        default:        run_reset(plan[i].job, plan[i].second, plan[i].delay);
      endcase
      $display("%-48s %s", plan[i].job.name, failed == failed_before ? "ok" : "FAILED");
    end

    run_long_jobs();

    $display("%0d passed, %0d failed", passed, failed);
    ring_slice_tb_exit(failed == 0 && passed > 0 ? 0 : 1);
  end

  // A hung testbench is a failure. The run takes about 2.5 million cycles.
  initial begin
    #100ms;
    give_up("time limit reached");
  end

endmodule
