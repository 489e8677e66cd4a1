// Recursive-doubling engine. The whole input is fetched into an 8 KB buffer, and
// step d then exchanges the partial with node id xor 2^d over VC 1 of link d in
// 64-byte frames. Each frame of step d is reduced with the partner's frame as soon
// as both are here and is written back in place, which makes it ready for step
// d + 1 at once, so the four steps overlap. Step 3 results go from the lane
// straight to the DMA, a frame per write.
//
// A frame of a partial that its step is waiting for goes into that step's queue
// as it is written, which saves the buffer read on the latency path. Frames that
// find the step busy are read back from the buffer later.
//
// The lane computes op(received, own) with the partner's frame as received, so the
// two partners of a step pass their operands in opposite order. They still get
// the same bits, op(lower, upper), because every operation is commutative bit for
// bit, and the reference model reduces op(partner, own) at every node as well.
module rd_engine (
  input  logic                     clk,
  input  logic                     rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  // the lane takes the partner's beat as received at every node, so the ID is unused
  input  logic [3:0]               node_id,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     rd_active,
  input  logic [3:0]               link_up,
  input  logic                     long_frame_busy,

  // job
  input  logic                     job_valid,
  output logic                     job_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  // the segment size and ring mask are the rings'
  input  ar_pkg::job_t             job,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     done_valid,
  output ar_pkg::status_e          done_status,
  output ar_pkg::coll_num_t        done_coll_seq,
  input  logic                     abort_valid,
  input  ar_pkg::coll_num_t        abort_coll_seq,
  // plain bits, so that a register can drive it without a cast
  input  logic [2:0]               abort_status,
  input  logic                     mark_clear_valid,
  input  ar_pkg::coll_num_t        mark_clear_seq,
  output logic                     digest_mismatch,
  output logic                     progress,
  output logic                     head_first_valid,
  output ar_pkg::coll_num_t        head_first_seq,

  // link transmit, VC 1 of links 0 to 3
  output logic [3:0]               tx_valid,
  input  logic [3:0]               tx_ready,
  output ar_pkg::frame_hdr_t [3:0] tx_hdr,
  output logic [3:0][63:0]         tx_data,
  output logic [3:0]               tx_last,

  // link receive, VC 1 of links 0 to 3
  input  logic [3:0]               rx_valid,
  output logic [3:0]               rx_ready,
  input  ar_pkg::frame_hdr_t [3:0] rx_hdr,
  input  logic [3:0][63:0]         rx_data,
  input  logic [3:0]               rx_last,

  // reduce lane
  output logic                     lane_valid,
  input  logic                     lane_ready,
  output logic [1:0]               lane_fmt,
  output logic [1:0]               lane_op,
  output logic [63:0]              lane_received,
  output logic [63:0]              lane_own,
  output logic                     lane_poison,
  output logic [7:0]               lane_tag,
  input  logic                     lane_out_valid,
  input  logic [63:0]              lane_out_result,
  input  logic                     lane_out_poison,
  /* verilator lint_off UNUSEDSIGNAL */
  // the marker bits are for the lane's arbiter
  input  logic [7:0]               lane_out_tag,
  /* verilator lint_on UNUSEDSIGNAL */

  // DMA read of the own input
  output logic                     rd_req_valid,
  input  logic                     rd_req_ready,
  output logic [39:0]              rd_req_addr,
  output logic [7:0]               rd_req_beats,
  input  logic                     rd_data_valid,
  output logic                     rd_data_ready,
  input  logic [63:0]              rd_data,
  input  logic                     rd_data_poison,
  output logic                     rd_void,

  // DMA write of the results
  output logic                     wr_req_valid,
  input  logic                     wr_req_ready,
  output logic [39:0]              wr_req_addr,
  output logic [7:0]               wr_req_beats,
  output logic [2:0]               wr_req_last_bytes,
  output logic [7:0]               wr_coll_seq,
  output logic                     wr_data_valid,
  input  logic                     wr_data_ready,
  output logic [63:0]              wr_data,

  // buffer error counts and test injection
  output logic                     ecc_corrected,
  output logic                     ecc_uncorrected,
  input  logic                     inject_single,
  input  logic                     inject_double,
  input  logic                     ecc_inject_request,
  input  logic                     ecc_inject_double,
  output logic                     ecc_inject_taken
);

  import ar_pkg::*;

  localparam int BEATS         = 1024;  // 8 KB
  localparam int ADDR_W        = $clog2(BEATS);
  localparam int MAX_REQUEST   = 128;
  localparam int RESULT_DEPTH  = 64;   // the smallest that Yosys puts in block RAM
  localparam int SETTLE_CYCLES = 8;

  // Lane tags: bit 5 marks a recursive-doubling beat, bit 2 a frame's last beat,
  // bits 1:0 the step
  localparam logic [7:0] TAG_RD = 8'h20;

  // Job control

  // One-hot, so that the flags below are flops that fan out to every part
  typedef enum logic [3:0] {
    S_IDLE  = 4'b0001,
    S_START = 4'b0010,
    S_RUN   = 4'b0100,
    S_STOP  = 4'b1000
  } state_e;

  state_e      state;
  logic        live;
  logic        running;
  logic        stopping;
  logic [39:0] job_src;
  logic [39:0] job_dst;
  logic [1:0]  job_fmt;
  logic [1:0]  job_op;
  coll_num_t   job_seq;
  logic [15:0] job_digest;
  logic [10:0] total_beats;
  logic [10:0] last_beat;
  logic [7:0]  frames;
  logic [7:0]  last_frame;
  logic [3:0]  last_beats;
  logic [2:0]  tail_bytes;
  status_e     stop_status;
  logic        result_poison;
  logic        aborted_valid;
  coll_num_t   aborted_seq;
  logic        last_valid;
  coll_num_t   last_seq;

  logic        accept;
  logic        job_invalid;
  logic        job_aborted;
  logic        start;
  logic        abort_here;
  logic        finished;
  logic        stop_quiet;
  logic [3:0]  mismatch;
  logic [3:0]  lost;

  logic [10:0] job_beats;
  logic [7:0]  job_frames;

  assign job_beats  = 11'((15'(job.len[13:0]) + 15'd7) >> 3);
  assign job_frames = 8'((12'(job_beats) + 12'd7) >> 3);

  assign running   = state[2];
  assign stopping  = state[3];
  assign rd_active = !state[0];
  assign job_ready = live && state[0];
  assign accept    = job_valid && job_ready;

  assign job_invalid = job.len > 32'd8192 || job.op == OP_RSVD
                       || (job.fmt == FMT_BF16 || job.fmt == FMT_FP16 ? job.len[0]
                                                                       : job.len[1:0] != 2'd0);
  assign job_aborted = (aborted_valid && job.coll_seq == aborted_seq)
                       || (abort_valid && abort_coll_seq == job.coll_seq);
  assign start       = state[1];

  assign abort_here  = abort_valid && abort_coll_seq == job_seq && (running || start);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      live            <= 1'b0;
      state           <= S_IDLE;
      done_valid      <= 1'b0;
      done_status     <= ST_OK;
      done_coll_seq   <= '0;
      digest_mismatch <= 1'b0;
      stop_status     <= ST_OK;
      aborted_valid   <= 1'b0;
      aborted_seq     <= '0;
      last_valid      <= 1'b0;
      last_seq        <= '0;
      job_src         <= '0;
      job_dst         <= '0;
      job_fmt         <= '0;
      job_op          <= '0;
      job_seq         <= '0;
      job_digest      <= '0;
      total_beats     <= '0;
      last_beat       <= '0;
      frames          <= '0;
      last_frame      <= '0;
      last_beats      <= '0;
      tail_bytes      <= '0;
    end else begin
      live            <= 1'b1;
      done_valid      <= 1'b0;
      digest_mismatch <= 1'b0;

      // remembered numbers are forgotten as in the ring slices
      if (accept && aborted_valid && num_newer(job.coll_seq, aborted_seq)) aborted_valid <= 1'b0;
      if (mark_clear_valid && num_stale(aborted_seq, mark_clear_seq)) aborted_valid <= 1'b0;
      if (mark_clear_valid && num_stale(last_seq, mark_clear_seq)) last_valid <= 1'b0;

      if (abort_valid && !abort_here) begin
        aborted_valid <= 1'b1;
        aborted_seq   <= abort_coll_seq;
      end

      case (state)
        S_IDLE:
          if (accept) begin
            job_src     <= job.src;
            job_dst     <= job.dst;
            job_fmt     <= job.fmt;
            job_op      <= job.op;
            job_seq     <= job.coll_seq;
            job_digest  <= job.digest;
            total_beats <= job_beats;
            last_beat   <= job_beats - 1'b1;
            frames      <= job_frames;
            last_frame  <= job_frames - 1'b1;
            last_beats  <= job_beats[2:0] == 3'd0 ? 4'd8 : {1'b0, job_beats[2:0]};
            tail_bytes  <= job.len[2:0];
            // every part clears its counts in the start cycle
            if (job.len != 0 && !job_invalid && !job_aborted) state <= S_START;
            else begin
              // an empty vector, a descriptor this engine cannot run, or a
              // collective already aborted elsewhere
              done_valid    <= 1'b1;
              done_coll_seq <= job.coll_seq;
              done_status   <= job.len == 0 ? ST_OK : job_invalid ? ST_INVALID : ST_ABORTED;
              last_valid    <= 1'b1;
              last_seq      <= job.coll_seq;
            end
          end

        S_START, S_RUN:
          if (abort_here || (running && mismatch != '0)) begin
            stop_status     <= abort_here ? status_e'(abort_status) : ST_DIGEST;
            digest_mismatch <= !abort_here;
            aborted_valid   <= 1'b1;
            aborted_seq     <= job_seq;
            state           <= S_STOP;
          end else if (start) state <= S_RUN;
          else if (finished) begin
            done_valid    <= 1'b1;
            done_coll_seq <= job_seq;
            done_status   <= result_poison ? ST_ECC : ST_OK;
            last_valid    <= 1'b1;
            last_seq      <= job_seq;
            state         <= S_IDLE;
          end

        // every part stops at a safe point, then the job completes
        S_STOP:
          if (stop_quiet) begin
            done_valid    <= 1'b1;
            done_coll_seq <= job_seq;
            done_status   <= stop_status;
            last_valid    <= 1'b1;
            last_seq      <= job_seq;
            state         <= S_IDLE;
          end

        default: state <= S_IDLE;
      endcase
    end

  // Fetch
  // The input is requested only once no link is still sending a long ring frame.
  // We wait a few cycles first, so that the ports have seen rd_active and their
  // busy flag has come back.

  logic [3:0]  settle;
  logic        fetch_open;
  logic [10:0] requested_beats;
  logic [10:0] remaining;
  logic [10:0] fetched;
  logic [10:0] outstanding;
  logic        fetch_take;
  logic        result_write;
  logic [63:0] fetch_mask;
  logic        arrival_push;
  logic        arrival_pop;
  logic        arrival_empty;
  logic        arrival_full;
  logic [64:0] arrival_head;

  assign remaining = total_beats - requested_beats;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      settle          <= '0;
      fetch_open      <= 1'b0;
      requested_beats <= '0;
      outstanding     <= '0;
      rd_req_valid    <= 1'b0;
      rd_req_addr     <= '0;
      rd_req_beats    <= '0;
    end else begin
      if (start) begin
        settle          <= '0;
        fetch_open      <= 1'b0;
        requested_beats <= '0;
      end else if (running && !fetch_open) begin
        if (settle != 4'(SETTLE_CYCLES)) settle <= settle + 1'b1;
        else if (!long_frame_busy) fetch_open <= 1'b1;
      end

      if (running && fetch_open && !rd_req_valid && requested_beats != total_beats) begin
        rd_req_valid <= 1'b1;
        rd_req_addr  <= job_src + 40'({requested_beats, 3'b000});
        rd_req_beats <= remaining > 11'(MAX_REQUEST) ? 8'(MAX_REQUEST) : 8'(remaining);
      end

      // a request not yet taken is withdrawn when the job stops
      if (rd_req_valid && rd_req_ready) begin
        rd_req_valid    <= 1'b0;
        requested_beats <= requested_beats + 11'(rd_req_beats);
      end else if (rd_req_valid && stopping) rd_req_valid <= 1'b0;

      if (rd_void) outstanding <= '0;
      else outstanding <= outstanding + (rd_req_valid && rd_req_ready ? 11'(rd_req_beats) : 11'd0)
                                      - 11'(arrival_push);
    end

  // A stop gives up the reads it still owes once its request is withdrawn, so a
  // read the accelerator never answers cannot hold it. The DMA drops their data.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) rd_void <= 1'b0;
    else        rd_void <= stopping && !rd_req_valid && outstanding != 0 && !rd_void;

  // Fetched beats pass a short queue, so that the DMA sees a registered ready. Lane
  // results of steps 0 to 2 own the write port, and the queue waits. Beats already
  // here at a stop are dropped.
  assign rd_data_ready = live && !arrival_full && !rd_void;
  assign arrival_push  = rd_data_valid && rd_data_ready;
  assign fetch_take    = running && !arrival_empty && !result_write;
  assign arrival_pop   = fetch_take || (stopping && !arrival_empty);

  // Padding bytes of the last beat read as zero. The mask is applied as the beat
  // is written, where it folds into the write-data mux.
  assign fetch_mask = fetched == last_beat && tail_bytes != 0
                      ? ~(64'hFFFF_FFFF_FFFF_FFFF << {tail_bytes, 3'b000}) : '1;

  // two registers, the first of them the head
  logic [1:0]  arrival_count;
  logic [64:0] arrival_spare;
  logic [64:0] arrival_beat;

  assign arrival_beat  = {rd_data_poison, rd_data};
  assign arrival_empty = arrival_count == 2'd0;
  assign arrival_full  = arrival_count == 2'd2;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) arrival_count <= '0;
    else if (start) arrival_count <= '0;
    else arrival_count <= arrival_count + 2'(arrival_push) - 2'(arrival_pop);

  always_ff @(posedge clk) begin
    if (arrival_push && (arrival_empty || (arrival_count == 2'd1 && arrival_pop)))
      arrival_head <= arrival_beat;
    else if (arrival_pop) arrival_head <= arrival_spare;
    if (arrival_push) arrival_spare <= arrival_beat;
  end

  // Buffer writes
  // The frame count of a partial moves in the cycle its last beat is written, so
  // a read that follows it finds the data in place.

  logic [1:0]        out_step;
  logic              out_last;
  logic              write_valid;
  logic [ADDR_W-1:0] write_addr;
  logic [63:0]       write_data;
  logic              write_poison;
  logic              write_bump;
  logic [1:0]        write_step;
  logic [2:0][10:0]  result_beat;
  logic [3:0][7:0]   avail;

  assign out_step     = lane_out_tag[1:0];
  assign out_last     = lane_out_tag[2];
  assign result_write = lane_out_valid && out_step != 2'd3;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_valid  <= 1'b0;
      write_addr   <= '0;
      write_data   <= '0;
      write_poison <= 1'b0;
      write_bump   <= 1'b0;
      write_step   <= '0;
      result_beat  <= '0;
      fetched      <= '0;
      avail        <= '0;
    end else begin
      // the stage loads every cycle, so no enable hangs on the choice
      write_valid  <= (running && result_write) || fetch_take;
      write_addr   <= result_write ? result_beat[out_step][ADDR_W-1:0] : fetched[ADDR_W-1:0];
      write_data   <= result_write ? lane_out_result : arrival_head[63:0] & fetch_mask;
      write_poison <= result_write ? lane_out_poison : arrival_head[64];
      write_bump   <= result_write ? out_last : fetched[2:0] == 3'd7 || fetched == last_beat;
      write_step   <= result_write ? out_step + 1'b1 : 2'd0;
      if (running && result_write) result_beat[out_step] <= result_beat[out_step] + 1'b1;
      if (fetch_take) fetched <= fetched + 1'b1;

      if (write_valid && write_bump) avail[write_step] <= avail[write_step] + 1'b1;

      if (start) begin
        result_beat <= '0;
        fetched     <= '0;
        avail       <= '0;
      end
    end

  // Buffer reads
  // One frame of one step at a time, each beat into that step's queue

  logic [3:0]        want;
  logic [3:0][6:0]   want_frame;
  logic [3:0][3:0]   want_beats;
  logic [3:0]        grant;
  logic              grant_any;
  logic [1:0]        grant_step;
  logic [1:0]        turn;
  logic              read_busy;
  logic [1:0]        read_step;
  logic [ADDR_W-1:0] read_addr;
  logic [3:0]        read_left;
  logic [2:0]        pipe_valid;
  logic [2:0][1:0]   pipe_step;
  logic [2:0]        pipe_last;
  logic              read_valid;
  logic [63:0]       read_data;
  logic              read_poison;

  always_comb begin
    grant_any  = 1'b0;
    grant_step = '0;
    for (int k = 3; k >= 0; k--)
      if (want[2'(turn + 2'(k))]) begin
        grant_any  = 1'b1;
        grant_step = 2'(turn + 2'(k));
      end
    grant_any = grant_any && running && (!read_busy || read_left == 4'd1);
    grant     = grant_any ? 4'(1) << grant_step : 4'd0;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      turn       <= '0;
      read_busy  <= 1'b0;
      read_step  <= '0;
      read_addr  <= '0;
      read_left  <= '0;
      pipe_valid <= '0;
      pipe_step  <= '0;
      pipe_last  <= '0;
    end else begin
      if (grant_any) begin
        read_busy <= 1'b1;
        read_step <= grant_step;
        read_addr <= {want_frame[grant_step], 3'b000};
        read_left <= want_beats[grant_step];
        turn      <= grant_step + 1'b1;
      end else if (read_busy) begin
        read_addr <= read_addr + 1'b1;
        read_left <= read_left - 1'b1;
        if (read_left == 4'd1) read_busy <= 1'b0;
      end

      pipe_valid <= {pipe_valid[1:0], read_busy};
      pipe_step  <= {pipe_step[1:0], read_step};
      pipe_last  <= {pipe_last[1:0], read_left == 4'd1};
    end

  logic write_passed;
  logic write_poisoned;

  rd_buffer #(.DEPTH(BEATS)) u_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .write_enable    (write_valid),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .write_poison    (write_poison),
    .write_passed    (write_passed),
    .write_poisoned  (write_poisoned),
    .inject_single   (inject_single),
    .inject_double   (inject_double),
    .arm_request     (ecc_inject_request),
    .arm_double      (ecc_inject_double),
    .arm_taken       (ecc_inject_taken),
    .read_enable     (read_busy),
    .read_addr       (read_addr),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .read_poison     (read_poison),
    .ecc_corrected   (ecc_corrected),
    .ecc_uncorrected (ecc_uncorrected)
  );

  // Forwarding
  // A partial's frame goes straight into its queue when the step has asked for
  // every earlier frame, has room and has no read of its own under way. The check
  // is registered, and it still holds a cycle later because nothing but this
  // frame's own write can advance that step's requests meanwhile.

  logic [3:0][7:0]   requested;
  logic [3:0]        room;
  logic [3:0][7:0]   writing;
  logic [3:0]        forward_ok;
  logic [3:0]        forwarding;
  logic [3:0]        forward_start;
  logic [3:0]        forward_push;
  logic [3:0]        queue_push;
  logic [3:0]        queue_last;
  logic [3:0]        link_grant;

  assign writing[0] = fetched[10:3];
  for (genvar d = 1; d < 4; d++) begin : g_writing
    assign writing[d] = result_beat[d-1][10:3];
  end

  // A beat passed on here is never read back, so the buffer reports its errors at
  // the write and marks its poison
  assign write_passed = forward_push != '0;

  always_comb
    for (int d = 0; d < 4; d++) begin
      forward_start[d] = write_valid && write_step == 2'(d) && write_addr[2:0] == 3'd0
                         && forward_ok[d];
      forward_push[d]  = write_valid && write_step == 2'(d) && (forward_start[d] || forwarding[d]);
      queue_push[d]    = forward_push[d] || (read_valid && pipe_step[2] == 2'(d));
      queue_last[d]    = forward_push[d] ? write_bump : pipe_last[2];
      link_grant[d]    = grant[d] || forward_start[d];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      forward_ok <= '0;
      forwarding <= '0;
    end else
      for (int d = 0; d < 4; d++) begin
        forward_ok[d] <= running && requested[d] == writing[d] && room[d] && !grant[d]
                         && !(read_busy && read_step == 2'(d))
                         && !(pipe_valid[0] && pipe_step[0] == 2'(d))
                         && !(pipe_valid[1] && pipe_step[1] == 2'(d))
                         && !(pipe_valid[2] && pipe_step[2] == 2'(d));
        if (forward_push[d]) forwarding[d] <= !write_bump;
        if (start) forwarding[d] <= 1'b0;
      end

  // Links

  logic [3:0]        offer;
  logic [3:0]        offer_poison;
  logic [3:0][3:0]   offer_beats;
  logic [3:0]        claim;
  logic [3:0][3:0]   push_slot;
  logic [3:0][3:0]   own_slot;
  logic [3:0]        own_pop;
  logic [3:0]        beat_valid;
  logic [3:0][1:0][63:0] beat_pair;
  logic [3:0]        beat_side;
  logic [3:0][7:0]   sent;
  logic [3:0]        quiet;
  logic [3:0]        frame_sent;
  logic [3:0]        frame_taken;
  logic [3:0]        link_first;
  coll_num_t [3:0]   link_first_seq;

  for (genvar d = 0; d < 4; d++) begin : g_link
    rd_link #(.STEP(d)) u_link (
      .clk          (clk),
      .rst_n        (rst_n),
      .live         (live),
      .start        (start),
      .running      (running),
      .stopping     (stopping),
      .link_up      (link_up[d]),
      .coll_seq     (job_seq),
      .digest       (job_digest),
      .frames       (frames),
      .last_frame   (last_frame),
      .last_beats   (last_beats),
      .aborted_valid(aborted_valid),
      .aborted_seq  (aborted_seq),
      .last_valid   (last_valid),
      .last_seq     (last_seq),
      .avail        (avail[d]),
      .want         (want[d]),
      .want_frame   (want_frame[d]),
      .want_beats   (want_beats[d]),
      .requested    (requested[d]),
      .room         (room[d]),
      .grant        (link_grant[d]),
      .push         (queue_push[d]),
      .push_last    (queue_last[d]),
      .push_data    (forward_push[d] ? {write_poisoned, write_data} : {read_poison, read_data}),
      .drained      (!read_busy && pipe_valid == '0),
      .offer        (offer[d]),
      .offer_poison (offer_poison[d]),
      .offer_beats  (offer_beats[d]),
      .claim        (claim[d]),
      .push_slot    (push_slot[d]),
      .own_slot     (own_slot[d]),
      .own_pop      (own_pop[d]),
      .beat_valid   (beat_valid[d]),
      .beat_pair    (beat_pair[d]),
      .beat_side    (beat_side[d]),
      .beat_pop     (own_pop[d]),
      .mismatch     (mismatch[d]),
      .lost         (lost[d]),
      .head_first   (link_first[d]),
      .head_first_seq(link_first_seq[d]),
      .sent         (sent[d]),
      .quiet        (quiet[d]),
      .frame_sent   (frame_sent[d]),
      .frame_taken  (frame_taken[d]),
      .tx_valid     (tx_valid[d]),
      .tx_ready     (tx_ready[d]),
      .tx_hdr       (tx_hdr[d]),
      .tx_data      (tx_data[d]),
      .tx_last      (tx_last[d]),
      .rx_valid     (rx_valid[d]),
      .rx_ready     (rx_ready[d]),
      .rx_hdr       (rx_hdr[d]),
      .rx_data      (rx_data[d]),
      .rx_last      (rx_last[d])
    );
  end

  // First frames waiting for control, the lowest link first
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head_first_valid <= 1'b0;
      head_first_seq   <= '0;
    end else begin
      head_first_valid <= link_first != '0;
      head_first_seq   <= link_first[0] ? link_first_seq[0] : link_first[1] ? link_first_seq[1]
                        : link_first[2] ? link_first_seq[2] : link_first_seq[3];
    end

  // Own beats for the lane
  // The lane's copy of each step queue sits in block RAM, 16 slots a step. Beats
  // passed on as they are written and beats read back from the buffer can arrive
  // in the same cycle, for different steps, so each source has its own RAM and a
  // flag per frame slot says which one holds it.

  logic [3:0][1:0] slot_forwarded;
  logic [5:0]      forward_slot;
  logic [5:0]      read_slot;
  logic [64:0]     own_forwarded;
  logic [64:0]     own_read;
  logic [1:0]      own_step;
  logic [3:0]      own_next;
  logic [5:0]      own_addr;
  logic            own_from_forward;
  logic            own_take;

  assign forward_slot = {write_step, push_slot[write_step]};
  assign read_slot    = {pipe_step[2], push_slot[pipe_step[2]]};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) slot_forwarded <= '0;
    else
      for (int d = 0; d < 4; d++)
        if (queue_push[d]) slot_forwarded[d][push_slot[d][3]] <= forward_push[d];

  ram_sdp #(.WIDTH(65), .DEPTH(64)) u_own_forwarded (
    .clk         (clk),
    .write_enable(forward_push != '0),
    .write_addr  (forward_slot),
    .write_data  ({write_poisoned, write_data}),
    .read_enable (own_take),
    .read_addr   (own_addr),
    .read_data   (own_forwarded)
  );

  ram_sdp #(.WIDTH(65), .DEPTH(64)) u_own_read (
    .clk         (clk),
    .write_enable(read_valid),
    .write_addr  (read_slot),
    .write_data  ({read_poison, read_data}),
    .read_enable (own_take),
    .read_addr   (own_addr),
    .read_data   (own_read)
  );

  // Lane issue
  // A frame is claimed only when the partner's frame heads its queue and our own
  // beats of it are read, so a claimed frame never waits on another step. One
  // frame issues while the next one is claimed.

  logic       current_valid;
  logic [1:0] current_step;
  logic [3:0] current_left;
  logic       current_poison;
  logic       next_valid;
  logic [1:0] next_step;
  logic [3:0] next_beats;
  logic       next_poison;
  logic       claim_any;
  logic [1:0] claim_step;
  logic       issue;
  logic       current_end;
  logic       current_lost;
  logic       current_load;
  logic [64:0] own_entry;
  logic [6:0] result_reserved;
  logic [3:0] in_flight;
  logic [63:0] own_beat;
  logic [63:0] partner_beat;
  logic       result_free;

  assign result_free = result_reserved <= 7'(RESULT_DEPTH - 8);

  // later steps first, to drain the vector
  always_comb begin
    claim_any  = 1'b0;
    claim_step = '0;
    for (int d = 0; d < 4; d++)
      if (offer[d] && (d != 3 || result_free)) begin
        claim_any  = 1'b1;
        claim_step = 2'(d);
      end
    claim_any = claim_any && running && !next_valid;
    claim     = claim_any ? 4'(1) << claim_step : 4'd0;
  end

  assign issue = running && current_valid && beat_valid[current_step]
                 && (!lane_valid || lane_ready);
  assign current_end  = issue && current_left == 4'd1;
  assign current_lost = current_valid && lost[current_step];
  assign own_pop      = issue ? 4'(1) << current_step : 4'd0;
  assign current_load = (!current_valid || current_end) && next_valid && !lost[next_step];

  // The own RAMs hold the beat that issues next at their output. Each issue reads
  // the slot after it, and the first beat of a frame is read when it follows the
  // last of the one before or when nothing issues. The address comes from
  // registers alone and only the read enable waits for the issue, which keeps the
  // issue decision off the RAM address. A claimed frame's beats were all written
  // at least two cycles before its claim, so a read never meets a write of the
  // same slot, and they are all there when it issues.
  assign own_step = current_valid && current_left != 4'd1 ? current_step : next_step;
  assign own_next = current_valid && current_step == own_step ? own_slot[own_step] + 1'b1
                                                              : own_slot[own_step];
  assign own_addr = {own_step, own_next};
  assign own_take = issue || (!current_valid && next_valid);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) own_from_forward <= 1'b0;
    else if (own_take) own_from_forward <= slot_forwarded[own_step][own_next[3]];

  assign own_entry    = own_from_forward ? own_forwarded : own_read;
  assign own_beat     = own_entry[63:0];
  assign partner_beat = beat_pair[current_step][beat_side[current_step]];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      current_valid  <= 1'b0;
      current_step   <= '0;
      current_left   <= '0;
      current_poison <= 1'b0;
      next_valid     <= 1'b0;
      next_step      <= '0;
      next_beats     <= '0;
      next_poison    <= 1'b0;
      lane_valid     <= 1'b0;
      lane_fmt       <= '0;
      lane_op        <= '0;
      lane_received  <= '0;
      lane_own       <= '0;
      lane_poison    <= 1'b0;
      lane_tag       <= '0;
      in_flight      <= '0;
    end else begin
      if (claim_any) begin
        next_valid  <= 1'b1;
        next_step   <= claim_step;
        next_beats  <= offer_beats[claim_step];
        next_poison <= offer_poison[claim_step];
      end

      // a frame of a link whose session ended never gets its other beats
      if (issue) current_left <= current_left - 1'b1;
      if (current_end || current_lost) current_valid <= 1'b0;
      if (next_valid && lost[next_step]) next_valid <= 1'b0;
      else if (current_load) begin
        current_valid  <= 1'b1;
        current_step   <= next_step;
        current_left   <= next_beats;
        current_poison <= next_poison;
        next_valid     <= 1'b0;
      end

      if (!running) begin
        current_valid <= 1'b0;
        next_valid    <= 1'b0;
      end

      // The beat registers load whenever the lane is free, issued or not, which
      // keeps the wide enable off the issue decision.
      if (!lane_valid || lane_ready) begin
        lane_valid    <= issue;
        lane_fmt      <= job_fmt;
        lane_op       <= job_op;
        lane_received <= partner_beat;
        lane_own      <= own_beat;
        lane_poison   <= current_poison || own_entry[64];
        lane_tag      <= TAG_RD | {5'd0, current_left == 4'd1, current_step};
      end

      in_flight <= in_flight + 4'(lane_valid && lane_ready) - 4'(lane_out_valid);
    end

  // Results of step 3

  typedef enum logic [1:0] {W_IDLE, W_REQUEST, W_DATA} write_e;

  write_e      write_state;
  logic        result_push;
  logic        result_pop;
  logic        result_empty;
  logic [7:0]  stored;
  logic [7:0]  write_frame;
  logic [3:0]  load_left;
  logic        wr_accept;
  logic [3:0]  request_beats;

  // Results that come back after a stop still fill the queue, which the next
  // start clears, but they count for nothing.
  assign result_push   = lane_out_valid && out_step == 2'd3;
  assign wr_accept     = wr_data_valid && wr_data_ready;
  assign result_pop    = write_state == W_DATA && load_left != 0 && !result_empty
                         && (!wr_data_valid || wr_data_ready);
  assign request_beats = write_frame == last_frame ? last_beats : 4'd8;
  assign wr_coll_seq   = job_seq[7:0];

  // The queue's RAM output register is the write data port. An entry is read
  // only once the count shows it, so never in the cycle it is written.
  logic [5:0] result_write_ptr;
  logic [5:0] result_read_ptr;
  logic [6:0] result_count;

  assign result_empty = result_count == 0;

  ram_sdp #(.WIDTH(64), .DEPTH(RESULT_DEPTH)) u_results (
    .clk         (clk),
    .write_enable(result_push),
    .write_addr  (result_write_ptr),
    .write_data  (lane_out_result),
    .read_enable (result_pop),
    .read_addr   (result_read_ptr),
    .read_data   (wr_data)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      result_write_ptr <= '0;
      result_read_ptr  <= '0;
      result_count     <= '0;
    end else if (start) begin
      result_write_ptr <= '0;
      result_read_ptr  <= '0;
      result_count     <= '0;
    end else begin
      if (result_push) result_write_ptr <= result_write_ptr + 1'b1;
      if (result_pop) result_read_ptr <= result_read_ptr + 1'b1;
      result_count <= result_count + 7'(result_push) - 7'(result_pop);
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_state       <= W_IDLE;
      stored            <= '0;
      write_frame       <= '0;
      load_left         <= '0;
      result_reserved   <= '0;
      result_poison     <= 1'b0;
      wr_req_valid      <= 1'b0;
      wr_req_addr       <= '0;
      wr_req_beats      <= '0;
      wr_req_last_bytes <= '0;
      wr_data_valid     <= 1'b0;
    end else begin
      if (running && result_push && out_last) stored <= stored + 1'b1;
      if (running && result_push && lane_out_poison) result_poison <= 1'b1;
      result_reserved <= result_reserved
                         + (claim[3] ? 7'(offer_beats[3]) : 7'd0) - 7'(wr_accept);

      if (result_pop) begin
        wr_data_valid <= 1'b1;
        load_left     <= load_left - 1'b1;
      end else if (wr_data_ready) wr_data_valid <= 1'b0;

      case (write_state)
        // a frame is asked for only once all its beats are queued, so a write
        // that has started always finishes
        W_IDLE:
          if (running && stored != write_frame) begin
            wr_req_valid      <= 1'b1;
            wr_req_addr       <= job_dst + {26'd0, write_frame, 6'd0};
            wr_req_beats      <= 8'(request_beats);
            wr_req_last_bytes <= write_frame == last_frame ? tail_bytes : 3'd0;
            write_state       <= W_REQUEST;
          end
        W_REQUEST:
          if (wr_req_ready) begin
            wr_req_valid <= 1'b0;
            load_left    <= 4'(wr_req_beats);
            write_frame  <= write_frame + 1'b1;
            write_state  <= W_DATA;
          end else if (stopping) begin
            wr_req_valid <= 1'b0;
            write_state  <= W_IDLE;
          end
        W_DATA:
          if (load_left == 0 && (!wr_data_valid || wr_data_ready)) write_state <= W_IDLE;
        default: write_state <= W_IDLE;
      endcase

      if (start) begin
        stored          <= '0;
        write_frame     <= '0;
        result_reserved <= '0;
        result_poison   <= 1'b0;
      end
    end

  // Completion

  assign finished = write_frame == frames && write_state == W_IDLE && !wr_data_valid
                    && sent == {4{frames}} && quiet == 4'hF;

  assign stop_quiet = !rd_req_valid && outstanding == 0 && arrival_empty
                      && !read_busy && pipe_valid == '0
                      && quiet == 4'hF && !lane_valid && in_flight == 0
                      && write_state == W_IDLE && !wr_data_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) progress <= 1'b0;
    else progress <= fetch_take || wr_accept || frame_sent != '0 || frame_taken != '0;

endmodule
