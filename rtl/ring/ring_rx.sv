// Receive side of a ring slice. Each frame at the head of the receive queue is
// checked against the step we expect: frames of an aborted or older collective are
// dropped, newer ones and older first frames wait, and a frame of ours that does
// not fit is a mismatch.
// Accepted beats go through the lane with the own copy in reduce-scatter and
// unchanged in all-gather, and the results are packed into bank words written in
// place. The count of stored segments and beats tells the transmitter and the
// result writer how far they may go. A frame whose last beat is lost when the
// receive link's session ends is cut where it stopped.
module ring_rx #(
  parameter int RING = 0,
  parameter int LANE_SLOTS = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         live,
  input  logic                         start,
  input  logic                         stop,
  input  logic                         running,
  input  ar_pkg::coll_num_t            coll_seq,
  input  logic [15:0]                  digest,
  input  logic [1:0]                   fmt,
  input  logic [1:0]                   op,
  /* verilator lint_off UNUSEDSIGNAL */
  // each part of the slice reads only the fields it needs
  input  ring_pkg::geometry_t          geometry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]                   position,

  // collectives whose frames are dropped
  input  logic                         aborted_valid,
  input  ar_pkg::coll_num_t            aborted_seq,
  input  logic                         last_valid,
  input  ar_pkg::coll_num_t            last_seq,

  input  logic                         rx_link_up,
  input  logic                         rx_valid,
  output logic                         rx_ready,
  input  ar_pkg::frame_hdr_t           rx_hdr,
  input  logic [63:0]                  rx_data,
  input  logic                         rx_last,

  output logic                         lane_valid,
  input  logic                         lane_ready,
  output logic [1:0]                   lane_fmt,
  output logic [1:0]                   lane_op,
  output logic [63:0]                  lane_received,
  output logic [63:0]                  lane_own,
  output logic                         lane_poison,
  output logic [7:0]                   lane_tag,
  input  logic                         lane_out_valid,
  input  logic [63:0]                  lane_out_result,
  input  logic                         lane_out_poison,

  // own-copy reads
  output logic                         own_request,
  output logic [10:0]                  own_addr,
  input  logic                         own_grant,
  input  logic                         own_return,
  input  logic [127:0]                 read_data,
  input  logic [1:0]                   read_double,

  // result writes
  output logic                         write_request,
  output logic [10:0]                  write_addr,
  output logic [127:0]                 write_data,
  output logic [1:0]                   write_poison,
  output logic                         write_last,
  input  logic                         write_grant,
  input  logic                         write_commit,
  input  logic                         commit_last,

  input  logic [ring_pkg::LAP_W+3:0]   fetched,
  input  logic                         near_end,

  // segments stored, 30 steps to a block, and beats stored of the next one
  output logic [ring_pkg::LAP_W+4:0]   stored,
  output logic [7:0]                   stored_beats,

  output logic                         token_collect_valid,
  output logic                         token_collect_error,
  output logic                         token_final_valid,
  output logic                         token_final_error,

  output logic                         mismatch,
  output logic                         poison_seen,
  output logic                         idle,

  // first frame waiting at the head, while idle or older than the job
  output logic                         head_first_valid,
  output ar_pkg::coll_num_t            head_first_seq
);

  import ar_pkg::*;
  import ring_pkg::*;

  // Receive buffer
  // Two beats in flip-flops, with the header of a frame's first beat in a
  // register of its own. A second first beat waits until the one in the buffer
  // has gone, so one header register serves, and the checks on the head read it
  // without going through the buffer's read multiplexer. The ready comes from
  // registers alone.

  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic        first;
  } rx_entry_t;

  (* ram_style = "logic" *)
  rx_entry_t   entry [2];
  logic        write_slot;
  logic        read_slot;
  logic [1:0]  count;
  logic        head_valid;
  logic        head_pop;
  logic        push;
  logic        push_open;
  logic        header_held;
  /* verilator lint_off UNUSEDSIGNAL */
  // the link sequence number is not ours to check
  frame_hdr_t  head_hdr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] head_data;
  logic        head_last;
  logic        head_first;

  assign rx_ready   = live && count != 2'd2 && !(header_held && !push_open);
  assign push       = rx_valid && rx_ready;
  assign head_valid = count != 0;
  assign {head_data, head_last, head_first} = entry[read_slot];

  always_ff @(posedge clk) begin
    if (push) entry[write_slot] <= {rx_data, rx_last, !push_open};
    if (push && !push_open) head_hdr <= rx_hdr;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_slot  <= 1'b0;
      read_slot   <= 1'b0;
      count       <= '0;
      header_held <= 1'b0;
    end else begin
      if (push) write_slot <= !write_slot;
      if (head_pop) read_slot <= !read_slot;
      count <= 2'(count + 2'(push) - 2'(head_pop));
      if (push && !push_open) header_held <= 1'b1;
      else if (head_pop && head_first) header_held <= 1'b0;
    end

  // Session end
  // The link port forgets its frames when the session ends, so a frame that has
  // begun here never gets its last beat. The latest beat taken is marked as the
  // frame's end, or, once it has left the buffer, the walker is told directly.
  // Frames of the next session then start cleanly, and control aborts the job.

  logic       cut;
  logic [1:0] cut_mark;
  logic       cut_late;
  logic       head_cut;
  logic       head_end;

  assign cut      = !rx_link_up && (push ? !rx_last : push_open);
  assign head_cut = cut_mark[read_slot];
  assign head_end = head_last || head_cut;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      push_open <= 1'b0;
      cut_mark  <= '0;
      cut_late  <= 1'b0;
    end else begin
      cut_late <= 1'b0;
      if (push) begin
        push_open            <= !rx_last && !cut;
        cut_mark[write_slot] <= cut;
      end else if (cut) begin
        push_open <= 1'b0;
        if (count == 2'd2 || (count == 2'd1 && !head_pop)) cut_mark[!write_slot] <= 1'b1;
        else cut_late <= 1'b1;
      end
    end

  // Frame walker

  typedef enum logic [2:0] {
    R_IDLE, R_SEGMENT, R_SIZE, R_HEAD, R_BEATS, R_EMPTY, R_TOKENS, R_CUT
  } state_e;

  state_e             state;
  logic [LAP_W-1:0]   block;
  logic [4:0]         step;
  logic               is_short;
  logic [3:0]         segment;
  logic [7:0]         beat;
  logic [7:0]         remaining;
  logic               first_frame;
  logic [5:0]         frame;
  logic [5:0]         frame_left;
  logic               frame_poison;
  logic               dropping;
  logic               reducing;

  // step < 15 as plain logic, because a carry chain here sits on the issue path
  assign reducing = !step[4] && step[3:0] != 4'd15;

  // Head classification

  logic       is_current;
  logic       drop_head;
  logic [5:0] head_beats;
  logic       len_ok;
  logic       data_ok;
  logic       expect_token;
  logic       token_ok;
  logic       at_head;

  logic       older_first;
  coll_num_t  head_number;

  assign head_number = hdr_number(head_hdr);
  assign is_current  = running && head_number == coll_seq;
  assign older_first = head_hdr.kind == KIND_FIRST && num_newer(coll_seq, head_number);
  // An idle slice leaves a first frame to control even when it looks older than
  // the slice's last job, because control judges it against every number the
  // node has started. A running slice keeps an older first frame too, because
  // only control knows whether that collective left this ring out, and drops it
  // once control's abort for it arrives.
  assign drop_head  = (aborted_valid && head_number == aborted_seq)
                      || (running ? (num_newer(coll_seq, head_number) && !older_first)
                                    || (is_current && stop)
                                  : last_valid && !num_newer(head_number, last_seq)
                                    && head_hdr.kind != KIND_FIRST);

  assign head_beats = head_hdr.len[8:3];
  assign len_ok = head_hdr.len[2:0] == 0 && head_hdr.len <= 9'd256
                  && (remaining == 0 ? head_beats == 0
                                     : head_beats != 0 && 8'(head_beats) <= remaining
                                       && (!head_beats[0] || 8'(head_beats) == remaining));
  assign data_ok = len_ok && head_hdr.vc == VC_RING && head_hdr.ring == 2'(RING)
                   && head_hdr.phase == !reducing
                   && head_hdr.step == 4'(reducing ? step : step - 5'd15)
                   && head_hdr.frame == frame
                   && (first_frame ? head_hdr.kind == KIND_FIRST && head_hdr.aux == digest
                                   : head_hdr.kind == KIND_DATA);

  assign expect_token = !token_collect_valid || (position != 0 && !token_final_valid);
  assign token_ok = head_hdr.vc == VC_RING && head_hdr.kind == KIND_EVENT && head_hdr.len == 0
                    && head_hdr.ring == 2'(RING) && head_hdr.phase && head_hdr.step == 4'd15
                    && head_hdr.frame == 6'(token_collect_valid);

  // a frame start is looked at only when nothing of an earlier frame is pending
  assign at_head = head_valid && !dropping && state != R_BEATS && state != R_EMPTY;

  // Own copy

  logic         own_head_valid;
  logic [63:0]  own_head_data;
  logic         own_head_double;
  logic         own_pop;
  logic         own_skip;
  logic         own_clear;

  // Beat issue

  logic side_full;
  logic side_empty;
  logic issue;
  logic segment_end;

  assign issue = state == R_BEATS && head_valid && (!reducing || own_head_valid) && lane_ready
                 && !stop && !side_full;
  assign own_pop  = issue && reducing;
  assign own_skip = segment_end && !beat[0];

  assign lane_valid    = issue;
  assign lane_fmt      = fmt;
  assign lane_op       = reducing ? op : 2'd3;
  // Every operation is commutative bit for bit, so the own beat goes in as the
  // received operand and the frame's beat as the own one, which all-gather's
  // pass-through returns. This saves a 64-bit multiplexer.
  assign lane_received = own_head_data;
  assign lane_own      = head_data;
  assign lane_poison   = frame_poison || (reducing && own_head_double);
  assign lane_tag      = {2'(RING), 6'd0};

  // Frame and segment handling

  logic result_quiet;
  logic empty_done;

  assign head_pop = (head_valid && dropping)
                    || (at_head && drop_head)
                    || (at_head && state == R_HEAD && !drop_head && is_current && data_ok
                        && head_beats == 0)
                    || (at_head && state == R_TOKENS && !drop_head && is_current && expect_token
                        && token_ok)
                    || issue;

  assign empty_done = state == R_EMPTY && result_quiet && !stop;

  // Control decides whether a first frame waiting here belongs to a part that
  // this node's descriptor left out. If so, its abort makes the frame stale.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head_first_valid <= 1'b0;
      head_first_seq   <= '0;
    end else begin
      head_first_valid <= at_head && !drop_head && head_first && head_hdr.kind == KIND_FIRST
                          && (!running || older_first);
      head_first_seq   <= head_number;
    end

  // Registered for timing. The frame stays at the head until the slice stops the
  // job, which then drops it, and the slice ignores the repeated flag.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) mismatch <= 1'b0;
    else mismatch <= at_head && !drop_head && is_current && !stop
                     && ((state == R_HEAD && !data_ok)
                         || (state == R_TOKENS && expect_token && !token_ok));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state               <= R_IDLE;
      dropping            <= 1'b0;
      poison_seen         <= 1'b0;
      token_collect_valid <= 1'b0;
      token_collect_error <= 1'b0;
      token_final_valid   <= 1'b0;
      token_final_error   <= 1'b0;
      block               <= '0;
      step                <= '0;
      is_short            <= 1'b0;
      segment             <= '0;
      beat                <= '0;
      remaining           <= '0;
      first_frame         <= 1'b0;
      frame               <= '0;
      frame_left          <= '0;
      frame_poison        <= 1'b0;
      segment_end         <= 1'b0;
    end else begin
      poison_seen <= 1'b0;

      if (head_valid && dropping && head_end) dropping <= 1'b0;
      if (at_head && drop_head && !head_end) dropping <= 1'b1;

      if (start) begin
        block               <= '0;
        step                <= '0;
        beat                <= '0;
        first_frame         <= 1'b1;
        frame               <= '0;
        token_collect_valid <= 1'b0;
        token_final_valid   <= 1'b0;
        state               <= R_SEGMENT;
      end else if ((stop || !running) && state != R_IDLE) begin
        // the rest of a frame under way is dropped
        if (state == R_BEATS) dropping <= 1'b1;
        state <= R_IDLE;
      end else
        case (state)
          R_SEGMENT:
            if (near_end && block == LAP_W'(geometry.blocks)) state <= R_TOKENS;
            else begin
              is_short <= near_end && block == LAP_W'(geometry.full_blocks)
                          && geometry.blocks[0] != geometry.full_blocks[0];
              segment  <= 4'(position - step - 1'b1);
              state    <= R_SIZE;
            end

          R_SIZE: begin
            remaining   <= segment_beats(geometry, is_short, segment);
            // registered, because the reader's skip hangs off it
            segment_end <= segment_beats(geometry, is_short, segment) == 8'd1;
            state       <= R_HEAD;
          end

          R_HEAD:
            if (at_head && !drop_head && is_current) begin
              if (data_ok) begin
                first_frame  <= 1'b0;
                poison_seen  <= head_hdr.poison;
                frame_poison <= head_hdr.poison;
                frame_left   <= head_beats;
                state        <= head_beats == 0 ? R_EMPTY : R_BEATS;
              end
            end

          R_BEATS:
            if (issue) begin
              beat        <= 8'(plus_one(16'(beat)));
              segment_end <= remaining == 8'd2;
              remaining   <= 8'(minus_one(16'(remaining)));
              frame_left  <= 6'(minus_one(16'(frame_left)));
              if (head_cut) state <= R_CUT;
              else if (frame_left == 1) begin
                frame <= 6'(plus_one(16'(frame)));
                state <= R_HEAD;
                if (segment_end) begin
                  beat  <= '0;
                  frame <= '0;
                  step  <= step == 5'd29 ? 5'd0 : 5'(plus_one(16'(step)));
                  if (step == 5'd29) block <= LAP_W'(plus_one(16'(block)));
                  state <= R_SEGMENT;
                end
              end
            end

          // a header-only frame stands for an empty segment
          R_EMPTY:
            if (result_quiet) begin
              frame <= '0;
              step  <= step == 5'd29 ? 5'd0 : 5'(plus_one(16'(step)));
              if (step == 5'd29) block <= LAP_W'(plus_one(16'(block)));
              state <= R_SEGMENT;
            end

          R_TOKENS:
            if (at_head && !drop_head && is_current && expect_token) begin
              if (token_ok && !token_collect_valid) begin
                token_collect_valid <= 1'b1;
                token_collect_error <= head_hdr.poison || head_hdr.aux[0];
              end else if (token_ok) begin
                token_final_valid <= 1'b1;
                token_final_error <= head_hdr.poison || head_hdr.aux[0];
              end
            end

          // the job waits here for its abort
          R_CUT: ;

          default: ;
        endcase

      if (cut_late) begin
        dropping <= 1'b0;
        if (state == R_BEATS) state <= R_CUT;
      end
    end

  // Own-copy reader
  // Walks the reduce-scatter segments in the order the frames use them and reads
  // each once its fetch is stored.

  typedef enum logic [1:0] {O_IDLE, O_SEGMENT, O_SIZE, O_READ} own_state_e;

  own_state_e         own_state;
  logic [LAP_W-1:0]   own_block;
  logic [3:0]         own_step;
  logic               own_short;
  logic [3:0]         own_segment;
  logic [6:0]         own_words;
  logic [6:0]         own_word;
  logic               own_fetched;
  logic               own_want;
  logic [LAP_W+3:0]   own_lead;

  assign own_clear = start || stop;
  assign own_want  = own_state == O_READ && own_word != own_words && own_fetched && !stop;
  assign own_addr  = slot_word(own_block[0], own_segment, 6'(own_word));
  assign own_lead  = fetched - {own_block, 4'(plus_one(16'(own_step)))};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      own_state   <= O_IDLE;
      own_block   <= '0;
      own_step    <= '0;
      own_short   <= 1'b0;
      own_segment <= '0;
      own_words   <= '0;
      own_word    <= '0;
      own_fetched <= 1'b0;
    end else if (start) begin
      own_block <= '0;
      own_step  <= '0;
      own_state <= O_SEGMENT;
    end else if (stop) own_state <= O_IDLE;
    else begin
      // segment p - step - 1 is the fetch's segment step + 1 of the block
      own_fetched <= own_lead != 0 && !own_lead[LAP_W+3];
      case (own_state)
        O_SEGMENT:
          if (near_end && own_block == LAP_W'(geometry.blocks)) own_state <= O_IDLE;
          else begin
            own_short   <= near_end && own_block == LAP_W'(geometry.full_blocks)
                           && geometry.blocks[0] != geometry.full_blocks[0];
            own_segment <= 4'(position - own_step - 1'b1);
            own_word    <= '0;
            own_state   <= O_SIZE;
          end

        O_SIZE: begin
          own_words <= 7'((9'(segment_beats(geometry, own_short, own_segment)) + 9'd1) >> 1);
          own_state <= O_READ;
        end

        O_READ:
          if (own_word == own_words) begin
            own_step <= own_step == 4'd14 ? 4'd0 : 4'(plus_one(16'(own_step)));
            if (own_step == 4'd14) own_block <= LAP_W'(plus_one(16'(own_block)));
            own_state <= O_SEGMENT;
          end else if (own_grant) own_word <= 7'(plus_one(16'(own_word)));

        default: own_state <= O_IDLE;
      endcase
    end

  logic own_busy;

  bank_reader u_own (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (own_clear),
    .want         (own_want),
    .request      (own_request),
    .grant        (own_grant),
    .return_valid (own_return),
    .return_data  (read_data),
    .return_double(read_double),
    .head_valid   (own_head_valid),
    .head_data    (own_head_data),
    .head_double  (own_head_double),
    .pop          (own_pop),
    .skip         (own_skip),
    .busy         (own_busy)
  );

  // Lane results
  // The lane keeps order and a fixed latency, so a queue beside it carries where
  // each result goes.

  logic [4:0] side_slot;
  logic [5:0] side_word;
  logic       side_half;
  logic       side_last;

  localparam int SIDE_W = $clog2(LANE_SLOTS + 1);
  logic [SIDE_W-1:0] side_count;

  fifo_small #(.WIDTH(13), .DEPTH(LANE_SLOTS)) u_side (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (1'b0),
    .push     (issue),
    .push_data({block[0], segment, beat[6:1], beat[0], segment_end}),
    .pop      (lane_out_valid),
    .head     ({side_slot, side_word, side_half, side_last}),
    .empty    (side_empty),
    .full     (),
    .count    (side_count)
  );

  // Full flag in a register, which keeps the queue's count compare off the
  // issue path and with it off the own reader's block RAM enables
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) side_full <= 1'b0;
    else side_full <= SIDE_W'(side_count + SIDE_W'(issue) - SIDE_W'(lane_out_valid))
                      == SIDE_W'(LANE_SLOTS);

  // Every result passes through low, and a word is written with the beat that
  // completes it. The odd last beat of a segment stays in low for a cycle and is
  // written then, with a copy of itself as the unused upper half.
  logic [63:0] low;
  logic        low_poison;
  logic        commit_due;
  logic        emit;
  logic        single;
  logic        late;
  logic [10:0] late_addr;

  assign emit   = lane_out_valid && side_half;
  assign single = lane_out_valid && !side_half && side_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_request <= 1'b0;
      commit_due    <= 1'b0;
      late          <= 1'b0;
    end else begin
      write_request <= emit || late;
      commit_due    <= write_grant;
      late          <= single;
    end

  always_ff @(posedge clk) begin
    if (lane_out_valid) begin
      low        <= lane_out_result;
      low_poison <= lane_out_poison;
    end
    if (single) late_addr <= slot_word(side_slot[4], side_slot[3:0], side_word);
    if (emit || late) begin
      write_addr   <= emit ? slot_word(side_slot[4], side_slot[3:0], side_word) : late_addr;
      write_data   <= {lane_out_result, low};
      write_poison <= {emit ? lane_out_poison : low_poison, low_poison};
      write_last   <= emit ? side_last : 1'b1;
    end
  end

  assign result_quiet = side_empty && !write_request && !late && !commit_due;

  // Progress

  logic [LAP_W-1:0]   stored_block;
  logic [4:0]         stored_step;

  assign stored = {stored_block, stored_step};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stored_block <= '0;
      stored_step  <= '0;
      stored_beats <= '0;
    end else if (start) begin
      stored_block <= '0;
      stored_step  <= '0;
      stored_beats <= '0;
    end else if ((write_commit && commit_last) || empty_done) begin
      stored_step  <= stored_step == 5'd29 ? 5'd0 : 5'(plus_one(16'(stored_step)));
      if (stored_step == 5'd29) stored_block <= LAP_W'(plus_one(16'(stored_block)));
      stored_beats <= '0;
    end else if (write_commit)
      stored_beats <= {7'(plus_one(16'(stored_beats[7:1]))), 1'b0};

  assign idle = state != R_BEATS && result_quiet && !own_busy;

endmodule
