// Descriptor post: checks the rules in order, resolves the algorithm and
// computes the digest over a few pipeline cycles, then queues the descriptor or
// the record of an invalid one. The register write that posted is answered
// only when this is done, so the descriptor registers and the posted word
// cannot change on the way and need no copy.
module control_post
  import ar_pkg::*;
  import control_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               host_reset,

  input  logic               start,
  input  logic [63:0]        word,
  input  logic [63:0]        source,
  input  logic [63:0]        target,
  input  logic [63:0]        length,
  input  logic [13:0]        threshold,
  input  logic [TIME_W-1:0]  now,
  input  logic [4:0]         free,

  // duplicate check against queued and running descriptors
  output logic               check_start,
  output logic [7:0]         check_seq,
  input  logic               check_done,
  input  logic               check_in_use,

  output logic               post_valid,
  input  logic               post_ready,
  output logic               post_run,
  output logic               post_flood,
  output descriptor_t        post_descriptor,
  output logic               reserve,

  output logic               invalid_valid,
  input  logic               invalid_ready,
  input  logic               invalid_room,
  output logic [RECORD_W-1:0] invalid_word,

  output logic               dropped,
  output logic               done
);

  typedef enum logic [2:0] {P_IDLE, P_SUMS, P_CHECK, P_REASON, P_DIGEST, P_QUEUE, P_RECORD} state_e;

  state_e            state;
  logic [TIME_W-1:0] stamp;

  logic [1:0] fmt;
  logic [1:0] op;
  logic [3:0] ring_mask;
  logic [1:0] alg;
  logic [1:0] seg_size;
  logic [7:0] coll_seq;

  assign fmt       = word[1:0];
  assign op        = word[3:2];
  assign ring_mask = word[7:4];
  assign alg       = word[9:8];
  assign seg_size  = word[11:10];
  assign coll_seq  = word[23:16];
  assign check_seq = coll_seq;

  // the duplicate check runs beside the first steps and is waited for
  logic check_ready;

  assign check_start = state == P_IDLE && start;

  // Range sums, a cycle ahead of the checks that use them
  logic [40:0] source_end;
  logic [40:0] target_end;
  logic        rd;

  // Rules in order, the first broken one gives the reason
  logic [9:0]  broken;
  logic [9:0]  broken_rules;
  logic        odd_length;
  logic        long_length;

  assign odd_length  = (fmt == FMT_FP32 || fmt == FMT_INT32) ? length[1:0] != '0 : length[0];
  assign long_length = length[63:32] != '0;

  always_comb begin
    broken[0] = op == OP_RSVD;
    broken[1] = alg == 2'd3;
    broken[2] = seg_size == 2'd3;
    broken[3] = word[15:12] != '0 || word[63:24] != '0;
    broken[4] = odd_length || long_length;
    broken[5] = !rd && ring_mask == '0;
    broken[6] = alg == 2'd2 && (length[63:14] != '0 || (length[13] && length[12:0] != '0));
    broken[7] = source[2:0] != '0 || target[2:0] != '0 || source[63:40] != '0
                || target[63:40] != '0
                || (source_end[40] && source_end[39:0] != '0)
                || (target_end[40] && target_end[39:0] != '0);
    broken[8] = source != target && length[31:0] != '0
                && 41'(source[39:0]) < target_end && 41'(target[39:0]) < source_end;
    broken[9] = check_in_use;
  end

  logic [3:0]  failed;
  logic [15:0] digest;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state           <= P_IDLE;
      check_ready     <= 1'b0;
      stamp           <= '0;
      source_end      <= '0;
      target_end      <= '0;
      rd              <= 1'b0;
      broken_rules    <= '0;
      failed          <= '0;
      digest          <= '0;
      post_descriptor <= '0;
      dropped         <= 1'b0;
      done            <= 1'b0;
    end else begin
      dropped <= 1'b0;
      done    <= 1'b0;
      if (check_start) check_ready <= 1'b0;
      if (check_done)  check_ready <= 1'b1;

      case (state)
        P_IDLE:
          if (start) begin
            stamp <= now;
            state <= P_SUMS;
          end

        P_SUMS: begin
          source_end <= 41'(source[39:0]) + 41'(length[31:0]);
          target_end <= 41'(target[39:0]) + 41'(length[31:0]);
          rd         <= alg == 2'd2
                        || (alg == 2'd0 && length[63:14] == '0 && length[13:0] <= threshold);
          state      <= P_CHECK;
        end

        P_CHECK:
          if (check_ready) begin
            broken_rules <= broken;
            digest       <= descriptor_digest(length[31:0], fmt, op, rd ? 2'd2 : 2'd1, ring_mask,
                                              seg_size, coll_seq);
            state        <= P_REASON;
          end

        P_REASON: begin
          failed <= '0;
          for (int r = 9; r >= 0; r--)
            if (broken_rules[r]) failed <= 4'(r + 1);
          state <= P_DIGEST;
        end

        P_DIGEST: begin
          post_descriptor <= '{src: source[39:0], dst: target[39:0], len: length[31:0],
                               fmt: fmt, op: op, seg_log2: seg_size, ring_mask: ring_mask,
                               rd: rd, coll_seq: coll_num_t'(coll_seq), digest: digest, post_time: stamp};
          // a post that finds no free slot, or an invalid one that finds no room
          // for its record, is discarded without a record
          if (free == '0 || (failed != '0 && !invalid_room)) begin
            dropped <= 1'b1;
            done    <= 1'b1;
            state   <= P_IDLE;
          end else begin
            state <= failed != '0 ? P_RECORD : P_QUEUE;
          end
        end

        // An invalid post's record goes before its flood. The room seen at
        // P_DIGEST can be taken by other records meanwhile, and the post is then
        // dropped with nothing flooded, since in polled mode only a COMPLETION
        // read makes room and that read waits behind this post's answer.
        P_RECORD:
          if (invalid_ready) begin
            state <= P_QUEUE;
          end else if (!invalid_room) begin
            dropped <= 1'b1;
            done    <= 1'b1;
            state   <= P_IDLE;
          end

        P_QUEUE:
          if (post_ready) begin
            done  <= 1'b1;
            state <= P_IDLE;
          end

        default: state <= P_IDLE;
      endcase

      if (host_reset) state <= P_IDLE;
    end

  assign post_valid    = state == P_QUEUE;
  assign post_run      = failed == '0;
  // A reused sequence number must not abort the collective that holds it
  assign post_flood    = failed != 4'd10;
  assign reserve       = state == P_QUEUE && post_ready && failed == '0;
  assign invalid_valid = state == P_RECORD;
  assign invalid_word  = RECORD_W'(record_word(KIND_COMPLETION, coll_seq, {PARTS{STATUS_UNUSED}},
                                               4'(ST_INVALID), failed, 2'd0));

endmodule
