// One ring's share of the engine: step engine and staging bank with its arbiter.
// A job is cut at start, then the fetch, transmit, receive and result-write parts
// run side by side on the bank, coupled only by their progress counts. After this
// node's last bank read a status token goes twice round the ring, and the job
// completes once the second pass has been handled and the last result beat has
// been taken. An abort, or a frame that does not fit, stops every part at a safe
// point and completes with a status.
module ring_slice #(
  parameter int RING = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [3:0]         node_id,
  input  logic               rd_active,

  // job
  input  logic               job_valid,
  output logic               job_ready,
  input  ar_pkg::job_t       job,
  output logic               done_valid,
  output ar_pkg::status_e    done_status,
  output ar_pkg::coll_num_t  done_coll_seq,
  input  logic               abort_valid,
  input  ar_pkg::coll_num_t  abort_coll_seq,
  input  logic [2:0]         abort_status,
  input  logic               mark_clear_valid,
  input  ar_pkg::coll_num_t  mark_clear_seq,
  output logic               digest_mismatch,
  output logic               head_first_valid,
  output ar_pkg::coll_num_t  head_first_seq,

  // link transmit, VC 0
  output logic               tx_valid,
  input  logic               tx_ready,
  output ar_pkg::frame_hdr_t tx_hdr,
  output logic [63:0]        tx_data,
  output logic               tx_last,

  // link receive, VC 0
  input  logic               rx_link_up,
  input  logic               rx_valid,
  output logic               rx_ready,
  input  ar_pkg::frame_hdr_t rx_hdr,
  input  logic [63:0]        rx_data,
  input  logic               rx_last,

  // reduce lane
  output logic               lane_valid,
  input  logic               lane_ready,
  output logic [1:0]         lane_fmt,
  output logic [1:0]         lane_op,
  output logic [63:0]        lane_received,
  output logic [63:0]        lane_own,
  output logic               lane_poison,
  output logic [7:0]         lane_tag,
  input  logic               lane_out_valid,
  input  logic [63:0]        lane_out_result,
  input  logic               lane_out_poison,
  /* verilator lint_off UNUSEDSIGNAL */
  // results come back in order, so the tag is not needed
  input  logic [7:0]         lane_out_tag,
  /* verilator lint_on UNUSEDSIGNAL */

  // DMA read of the own input
  output logic               rd_req_valid,
  input  logic               rd_req_ready,
  output logic [39:0]        rd_req_addr,
  output logic [7:0]         rd_req_beats,
  input  logic               rd_data_valid,
  output logic               rd_data_ready,
  input  logic [63:0]        rd_data,
  input  logic               rd_data_poison,
  output logic               rd_void,

  // DMA write of the results
  output logic               wr_req_valid,
  input  logic               wr_req_ready,
  output logic [39:0]        wr_req_addr,
  output logic [7:0]         wr_req_beats,
  output logic [2:0]         wr_req_last_bytes,
  output logic               wr_data_valid,
  input  logic               wr_data_ready,
  output logic [63:0]        wr_data,

  // bank error counts and test injection
  output logic               ecc_corrected,
  output logic               ecc_uncorrected,
  input  logic               inject_single,
  input  logic               inject_double,
  input  logic               ecc_inject_request,
  input  logic               ecc_inject_double,
  output logic               ecc_inject_taken
);

  import ar_pkg::*;
  import ring_pkg::*;

  // Job control

  typedef enum logic [1:0] {S_IDLE, S_CUT, S_RUN, S_STOP} state_e;
  typedef enum logic [2:0] {K_COLLECT, K_SEND_COLLECT, K_FINAL, K_SEND_FINAL, K_END} token_e;

  state_e        state;
  token_e        token_state;
  logic [39:0]   job_src;
  logic [39:0]   job_dst;
  logic [1:0]    job_fmt;
  logic [1:0]    job_op;
  coll_num_t     job_seq;
  logic [15:0]   job_digest;
  logic [31:0]   job_len;
  logic [1:0]    job_seg_log2;
  logic [3:0]    job_mask;
  logic [3:0]    position;
  logic          live;
  logic          running;
  logic          stop;
  logic          start;
  logic          job_error;
  logic          final_error;
  status_e       stop_status;
  logic          aborted_valid;
  coll_num_t     aborted_seq;
  logic          last_valid;
  coll_num_t     last_seq;

  geometry_t     geometry;
  logic [3:0]    fetch_short_segment;
  logic [12:0]   fetch_short_offset;
  logic [3:0]    host_short_segment;
  logic [12:0]   host_short_offset;
  logic          runnable;
  logic          cut_start;
  logic          cut_done;

  logic          tx_finished;
  logic          host_finished;
  logic          fetch_idle;
  logic          tx_idle;
  logic          rx_idle;
  logic          host_idle;
  logic          mismatch;
  logic          poison_seen;
  logic          fetch_poison;
  logic          token_collect_valid;
  logic          token_collect_error;
  logic          token_final_valid;
  logic          token_final_error;
  logic          token_request;
  logic          token_frame;
  logic          token_error;
  logic          token_sent;

  // The own abort is the one for the job running here
  logic abort_here;
  assign abort_here = abort_valid && abort_coll_seq == job_seq
                      && (state == S_CUT || state == S_RUN);

  assign running   = state != S_IDLE;
  assign stop      = state == S_STOP;
  assign job_ready = live && state == S_IDLE;
  assign runnable  = job.len != 0 && job.ring_mask[RING]
                     && !(aborted_valid && job.coll_seq == aborted_seq);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      live            <= 1'b0;
      state           <= S_IDLE;
      token_state     <= K_COLLECT;
      start           <= 1'b0;
      done_valid      <= 1'b0;
      digest_mismatch <= 1'b0;
      aborted_valid   <= 1'b0;
      aborted_seq     <= '0;
      last_valid      <= 1'b0;
      last_seq        <= '0;
      job_error       <= 1'b0;
      final_error     <= 1'b0;
      token_error     <= 1'b0;
      token_frame     <= 1'b0;
      stop_status     <= ST_OK;
      done_status     <= ST_OK;
      done_coll_seq   <= '0;
      job_src         <= '0;
      job_dst         <= '0;
      job_fmt         <= '0;
      job_op          <= '0;
      job_seq         <= '0;
      job_digest      <= '0;
      job_len         <= '0;
      job_seg_log2    <= '0;
      job_mask        <= '0;
      position        <= '0;
      cut_start       <= 1'b0;
    end else begin
      live            <= 1'b1;
      start           <= 1'b0;
      cut_start       <= 1'b0;
      done_valid      <= 1'b0;
      digest_mismatch <= 1'b0;

      // An abort remembered for an older collective is forgotten once a newer
      // job is taken, since the rules for older frames drop its frames from
      // then on
      if (job_valid && job_ready && aborted_valid && num_newer(job.coll_seq, aborted_seq))
        aborted_valid <= 1'b0;

      // Both numbers are forgotten once control's sweep passes a use of their
      // coll_seq 512 or more ahead, well before a 13-bit comparison with them
      // could wrap
      if (mark_clear_valid && num_stale(aborted_seq, mark_clear_seq)) aborted_valid <= 1'b0;
      if (mark_clear_valid && num_stale(last_seq, mark_clear_seq)) last_valid <= 1'b0;

      if (abort_valid && !abort_here) begin
        aborted_valid <= 1'b1;
        aborted_seq   <= abort_coll_seq;
      end

      if (running && (ecc_uncorrected || poison_seen || fetch_poison)) job_error <= 1'b1;

      case (state)
        S_IDLE:
          if (job_valid && job_ready) begin
            job_src      <= job.src;
            job_dst      <= job.dst;
            job_fmt      <= job.fmt;
            job_op       <= job.op;
            job_seq      <= job.coll_seq;
            job_digest   <= job.digest;
            job_len      <= job.len;
            job_seg_log2 <= job.seg_log2;
            job_mask     <= job.ring_mask;
            position     <= ring_pos(2'(RING), node_id);
            job_error    <= 1'b0;
            // nothing to run: an empty vector, a ring left out of the mask, or a
            // collective already aborted elsewhere
            if (!runnable) begin
              done_valid    <= 1'b1;
              done_coll_seq <= job.coll_seq;
              done_status   <= job.len == 0 ? ST_OK
                               : !job.ring_mask[RING] ? ST_INVALID : ST_ABORTED;
              last_valid    <= 1'b1;
              last_seq      <= job.coll_seq;
            end else begin
              cut_start <= 1'b1;
              state     <= S_CUT;
            end
          end

        S_CUT:
          if (abort_here) begin
            stop_status   <= status_e'(abort_status);
            aborted_valid <= 1'b1;
            aborted_seq   <= job_seq;
            state         <= S_STOP;
          end else if (cut_done) begin
            start       <= 1'b1;
            token_state <= K_COLLECT;
            state       <= S_RUN;
          end

        S_RUN:
          if (abort_here || mismatch) begin
            stop_status     <= abort_here ? status_e'(abort_status) : ST_DIGEST;
            digest_mismatch <= !abort_here;
            aborted_valid   <= 1'b1;
            aborted_seq     <= job_seq;
            state           <= S_STOP;
          end else
            case (token_state)
              // Position 0 starts the collecting pass and the others forward it.
              // In the cycle of the start the parts still show the previous job's
              // end, so that cycle is skipped.
              K_COLLECT:
                if (!start && tx_finished && host_finished
                    && (position == 0 || token_collect_valid)) begin
                  token_error <= job_error || (position != 0 && token_collect_error);
                  token_frame <= 1'b0;
                  token_state <= K_SEND_COLLECT;
                end
              K_SEND_COLLECT:
                if (token_sent) token_state <= K_FINAL;
              // position 0 turns the collected status into the final one
              K_FINAL:
                if (position == 0 ? token_collect_valid : token_final_valid) begin
                  final_error <= position == 0 ? token_collect_error || job_error
                                               : token_final_error;
                  token_error <= position == 0 ? token_collect_error || job_error
                                               : token_final_error;
                  token_frame <= 1'b1;
                  token_state <= position == 4'd15 ? K_END : K_SEND_FINAL;
                end
              K_SEND_FINAL:
                if (token_sent) token_state <= K_END;
              K_END: begin
                done_valid    <= 1'b1;
                done_coll_seq <= job_seq;
                done_status   <= final_error ? ST_ECC : ST_OK;
                last_valid    <= 1'b1;
                last_seq      <= job_seq;
                state         <= S_IDLE;
              end
              default: token_state <= K_COLLECT;
            endcase

        // every part stops at a safe point, then the job completes
        S_STOP:
          if (fetch_idle && tx_idle && rx_idle && host_idle) begin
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

  assign token_request = state == S_RUN
                         && (token_state == K_SEND_COLLECT || token_state == K_SEND_FINAL);

  ring_geometry #(.RING(RING)) u_cut (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (cut_start),
    .len          (job_len),
    .seg_log2     (job_seg_log2),
    .ring_mask    (job_mask),
    .done         (cut_done),
    .geometry     (geometry),
    .fetch_segment(fetch_short_segment),
    .fetch_offset (fetch_short_offset),
    .host_segment (host_short_segment),
    .host_offset  (host_short_offset)
  );

  // Bank and arbiter
  // Writers: 0 lane results, 1 fetched input. Readers: 0 own copy, 1 transmit,
  // 2 results for the host.

  logic [1:0]        write_request;
  logic [1:0][10:0]  write_addr;
  logic [1:0][127:0] write_data;
  logic [1:0][1:0]   write_poison;
  logic [1:0]        write_last;
  logic [1:0]        write_grant;
  logic [1:0]        write_commit;
  logic              commit_last;
  logic [2:0]        read_request;
  logic [2:0][10:0]  read_addr;
  logic [2:0]        read_grant;
  logic [2:0]        read_return;
  logic [127:0]      read_data;
  logic [1:0]        read_double;

  bank_arbiter #(.WRITERS(2), .READERS(3), .TAG_W(1)) u_bank (
    .clk            (clk),
    .rst_n          (rst_n),
    .write_request  (write_request),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .write_poison   (write_poison),
    .write_tag      (write_last),
    .write_grant    (write_grant),
    .write_commit   (write_commit),
    .commit_tag     (commit_last),
    .inject_single  (inject_single),
    .inject_double  (inject_double),
    .ecc_inject_request(ecc_inject_request),
    .ecc_inject_double (ecc_inject_double),
    .ecc_inject_taken  (ecc_inject_taken),
    .read_request   (read_request),
    .read_addr      (read_addr),
    .read_grant     (read_grant),
    .read_return    (read_return),
    .read_data      (read_data),
    .read_double    (read_double),
    .read_busy      (),
    .ecc_corrected  (ecc_corrected),
    .ecc_uncorrected(ecc_uncorrected)
  );

  // Parts

  logic [LAP_W-1:0]   tx_block;
  logic [LAP_W-1:0]   host_block;
  logic [LAP_W+3:0]   fetched;
  logic [LAP_W+4:0]   stored;
  logic [7:0]         stored_beats;
  logic               near_end;

  ring_fetch u_fetch (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .stop            (stop),
    .geometry        (geometry),
    .short_segment   (fetch_short_segment),
    .short_offset    (fetch_short_offset),
    .position        (position),
    .src             (job_src),
    .tx_block        (tx_block),
    .host_block      (host_block),
    .rd_req_valid    (rd_req_valid),
    .rd_req_ready    (rd_req_ready),
    .rd_req_addr     (rd_req_addr),
    .rd_req_beats    (rd_req_beats),
    .rd_data_valid   (rd_data_valid),
    .rd_data_ready   (rd_data_ready),
    .rd_data         (rd_data),
    .rd_data_poison  (rd_data_poison),
    .write_request   (write_request[1]),
    .write_addr      (write_addr[1]),
    .write_data      (write_data[1]),
    .write_poison    (write_poison[1]),
    .write_last      (write_last[1]),
    .write_grant     (write_grant[1]),
    .write_commit    (write_commit[1]),
    .commit_last     (commit_last),
    .poison_taken    (fetch_poison),
    .rd_void         (rd_void),
    .fetched         (fetched),
    .near_end        (near_end),
    .idle            (fetch_idle)
  );

  ring_rx #(.RING(RING)) u_rx (
    .clk                (clk),
    .rst_n              (rst_n),
    .live               (live),
    .start              (start),
    .stop               (stop),
    .running            (running),
    .coll_seq           (job_seq),
    .digest             (job_digest),
    .fmt                (job_fmt),
    .op                 (job_op),
    .geometry           (geometry),
    .position           (position),
    .aborted_valid      (aborted_valid),
    .aborted_seq        (aborted_seq),
    .last_valid         (last_valid),
    .last_seq           (last_seq),
    .rx_link_up         (rx_link_up),
    .rx_valid           (rx_valid),
    .rx_ready           (rx_ready),
    .rx_hdr             (rx_hdr),
    .rx_data            (rx_data),
    .rx_last            (rx_last),
    .lane_valid         (lane_valid),
    .lane_ready         (lane_ready),
    .lane_fmt           (lane_fmt),
    .lane_op            (lane_op),
    .lane_received      (lane_received),
    .lane_own           (lane_own),
    .lane_poison        (lane_poison),
    .lane_tag           (lane_tag),
    .lane_out_valid     (lane_out_valid),
    .lane_out_result    (lane_out_result),
    .lane_out_poison    (lane_out_poison),
    .own_request        (read_request[0]),
    .own_addr           (read_addr[0]),
    .own_grant          (read_grant[0]),
    .own_return         (read_return[0]),
    .read_data          (read_data),
    .read_double        (read_double),
    .write_request      (write_request[0]),
    .write_addr         (write_addr[0]),
    .write_data         (write_data[0]),
    .write_poison       (write_poison[0]),
    .write_last         (write_last[0]),
    .write_grant        (write_grant[0]),
    .write_commit       (write_commit[0]),
    .commit_last        (commit_last),
    .fetched            (fetched),
    .near_end           (near_end),
    .stored             (stored),
    .stored_beats       (stored_beats),
    .token_collect_valid(token_collect_valid),
    .token_collect_error(token_collect_error),
    .token_final_valid  (token_final_valid),
    .token_final_error  (token_final_error),
    .mismatch           (mismatch),
    .poison_seen        (poison_seen),
    .idle               (rx_idle),
    .head_first_valid   (head_first_valid),
    .head_first_seq     (head_first_seq)
  );

  ring_tx #(.RING(RING)) u_tx (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .stop         (stop),
    .coll_seq     (job_seq),
    .digest       (job_digest),
    .geometry     (geometry),
    .position     (position),
    .rd_active    (rd_active),
    .fetched      (fetched),
    .stored       (stored),
    .stored_beats (stored_beats),
    .near_end     (near_end),
    .tx_valid     (tx_valid),
    .tx_ready     (tx_ready),
    .tx_hdr       (tx_hdr),
    .tx_data      (tx_data),
    .tx_last      (tx_last),
    .read_request (read_request[1]),
    .read_addr    (read_addr[1]),
    .read_grant   (read_grant[1]),
    .read_return  (read_return[1]),
    .read_data    (read_data),
    .read_double  (read_double),
    .token_request(token_request),
    .token_frame  (token_frame),
    .token_error  (token_error),
    .token_sent   (token_sent),
    .block        (tx_block),
    .finished     (tx_finished),
    .idle         (tx_idle)
  );

  ring_host u_host (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (start),
    .stop             (stop),
    .dst              (job_dst),
    .geometry         (geometry),
    .short_segment    (host_short_segment),
    .short_offset     (host_short_offset),
    .position         (position),
    .stored           (stored),
    .near_end         (near_end),
    .wr_req_valid     (wr_req_valid),
    .wr_req_ready     (wr_req_ready),
    .wr_req_addr      (wr_req_addr),
    .wr_req_beats     (wr_req_beats),
    .wr_req_last_bytes(wr_req_last_bytes),
    .wr_data_valid    (wr_data_valid),
    .wr_data_ready    (wr_data_ready),
    .wr_data          (wr_data),
    .read_request     (read_request[2]),
    .read_addr        (read_addr[2]),
    .read_grant       (read_grant[2]),
    .read_return      (read_return[2]),
    .read_data        (read_data),
    .block            (host_block),
    .finished         (host_finished),
    .idle             (host_idle)
  );

endmodule
