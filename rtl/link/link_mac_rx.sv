// Receiver of the link MAC in clk_rx: deframes link words, checks and stores
// frames, and takes in the far end's ACK groups.
//
// A frame is written into the next free slot of its VC as it arrives, header
// first, and is committed if its CRC passes and its seq is the one expected. A
// failed frame, one ahead of the expected seq, or a word between frames other
// than IDLE, START or ACK (word_error) asks for a NAK once per expected seq,
// and a duplicate asks for an ACK group. After a failed frame or a word error
// we discard words up to the next IDLE or START, because the frame's true end
// is not known.
module link_mac_rx
  import ar_pkg::LW_IDLE, ar_pkg::LW_START, ar_pkg::LW_ACK;
  import link_mac_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,

  input  logic [15:0]        rx_word,
  input  logic               rx_word_valid,
  output logic               word_error,
  output logic               control_word,

  input  logic [2:0][4:0]    consumed,
  output logic [2:0][4:0]    committed,
  output logic [7:0]         expected,
  output logic [3:0]         nak_count,
  output logic [3:0]         ack_request_count,
  output logic [3:0]         crc_error_count,

  output logic               peer_valid,
  input  logic               peer_ready,
  output logic [8:0]         peer_ack,
  output logic [2:0][4:0]    peer_credits,

  output logic [2:0]         ram_wr_en,
  output logic               ram_wr_header,
  output logic [3:0]         ram_wr_slot,
  output logic [4:0]         ram_wr_beat,
  output logic [63:0]        ram_wr_data
);

  typedef enum logic [2:0] {
    S_BETWEEN, S_HEADER, S_PAYLOAD, S_CRC_HIGH, S_CRC_LOW, S_ACK
  } state_e;

  state_e      state;
  logic [1:0]  index;
  logic [7:0]  words_left;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [15:0] crc_high;

  // Frame under check
  logic [1:0]  frame_vc;
  logic [7:0]  frame_seq;
  logic [8:0]  frame_len;
  logic        frame_header_ok;
  logic        frame_accept;
  logic        frame_behind;
  logic [7:0]  frame_ahead;
  logic        frame_room;
  logic [3:0]  frame_slot;
  logic [47:0] beat_words;
  logic [1:0]  word_in_beat;
  logic [4:0]  beat_index;

  // Frame outcome, applied one cycle after the last CRC word
  logic        outcome_valid;
  logic        outcome_crc_ok;
  logic        nak_armed;

  // Discard up to the next IDLE or START. A session starts discarding, so
  // the far end's last training words raise no word error and no NAK.
  logic        discarding;
  logic        discard_now;

  assign discard_now = discarding || (outcome_valid && !outcome_crc_ok);

  // ACK group
  logic [15:7] group_word1;
  logic [15:0] group_word2;
  logic [7:0]  group_crc;
  logic        group_checked;
  logic [7:0]  group_sent;
  logic        group_valid;
  logic [7:0]  group_credit2;
  logic [2:0][7:0] credit_target;
  logic        step_phase;

  // Words are registered on entry, with the control word matches and the
  // word's share of an ACK group check, which the group adds up by linearity
  logic        word_in;
  logic [15:0] word;
  logic        is_idle;
  logic        is_start;
  logic        is_ack;
  logic [7:0]  word_check;
  logic [7:0]  byte_check;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      word_in  <= 1'b0;
      word     <= '0;
      is_idle    <= 1'b0;
      is_start   <= 1'b0;
      is_ack     <= 1'b0;
      word_check <= '0;
      byte_check <= '0;
    end else begin
      word_in  <= enable && rx_word_valid;
      word     <= rx_word;
      is_idle  <= rx_word == LW_IDLE;
      is_start <= rx_word == LW_START;
      is_ack   <= rx_word == LW_ACK;
      word_check <= crc8_word(8'd0, rx_word);
      byte_check <= crc8_byte(8'd0, rx_word[15:8]);
    end

  crc32_d16 u_crc (.crc_in(crc), .data(word), .crc_out(crc_next));

  // CRC state, with no reset because every frame starts it afresh
  always_ff @(posedge clk)
    if (word_in)
      case (state)
        S_BETWEEN:           crc <= CRC32_INIT;
        S_HEADER, S_PAYLOAD: crc <= crc_next;
        default: ;
      endcase

  // Deframer
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state           <= S_BETWEEN;
      index           <= '0;
      words_left      <= '0;
      crc_high        <= '0;
      frame_vc        <= '0;
      frame_seq       <= '0;
      frame_len       <= '0;
      frame_header_ok <= 1'b0;
      frame_accept    <= 1'b0;
      frame_behind    <= 1'b0;
      frame_ahead     <= '0;
      frame_room      <= 1'b0;
      frame_slot      <= '0;
      beat_words      <= '0;
      word_in_beat    <= '0;
      beat_index      <= '0;
      outcome_valid   <= 1'b0;
      outcome_crc_ok  <= 1'b0;
      discarding      <= 1'b1;
      group_word1     <= '0;
      group_word2     <= '0;
      group_crc       <= '0;
      group_valid     <= 1'b0;
      group_checked   <= 1'b0;
      group_sent      <= '0;
      group_credit2   <= '0;
      word_error      <= 1'b0;
      control_word    <= 1'b0;
      ram_wr_en       <= '0;
      ram_wr_header   <= 1'b0;
      ram_wr_slot     <= '0;
      ram_wr_beat     <= '0;
      ram_wr_data     <= '0;
    end else begin
      word_error    <= 1'b0;
      control_word  <= 1'b0;
      outcome_valid <= 1'b0;
      group_checked <= 1'b0;
      group_valid   <= group_checked && group_crc == group_sent;
      ram_wr_en     <= '0;

      if (outcome_valid && !outcome_crc_ok)
        discarding <= 1'b1;

      // A frame whose CRC passes counts as a control word, so that one bit
      // error in the next START cannot open a gap of two frames with no ACK
      // group between them.
      if (outcome_valid && outcome_crc_ok)
        control_word <= 1'b1;

      // A frame read with a corrupted len may have run past its real end and
      // swallowed the next START. An IDLE, START or ACK word inside a frame
      // therefore counts as a control word where it arrives, so that the
      // framing window cannot run out behind it. No stuck lane forms one.
      if (word_in && state != S_BETWEEN && state != S_ACK && (is_idle || is_start || is_ack))
        control_word <= 1'b1;

      if (word_in)
        case (state)
          S_BETWEEN: begin
            index <= '0;
            if (is_idle) begin
              control_word <= 1'b1;
              discarding   <= 1'b0;
            end else if (is_start) begin
              control_word <= 1'b1;
              discarding   <= 1'b0;
              state        <= S_HEADER;
            end else if (discard_now) begin
              // An ACK word here may be payload, and the 8-bit check of its
              // group is too weak to trust, so it is skipped with the rest.
            end else if (is_ack) begin
              control_word <= 1'b1;
              state        <= S_ACK;
            end else begin
              word_error <= 1'b1;
              discarding <= 1'b1;
            end
          end

          // The header collects in the beat register like payload, so the
          // buffer keeps it in wire order, first word lowest.
          S_HEADER: begin
            beat_words <= {word, beat_words[47:16]};
            index      <= index + 2'd1;
            case (index)
              2'd0: begin
                frame_vc  <= word[15:14];
                frame_seq <= word[11:4];
              end
              2'd1: begin
                // committed frames lead the consumed ones by 0 to 16
                frame_len   <= {beat_words[35:32], word[15:11]};
                frame_ahead <= frame_seq - expected;
                frame_room  <= committed[frame_vc]
                            != {!consumed[frame_vc][4], consumed[frame_vc][3:0]};
                frame_slot  <= committed[frame_vc][3:0];
              end
              2'd2: begin
                logic header_ok;
                header_ok = frame_vc != 2'd3 && frame_len[2:0] == '0
                         && frame_len[8:3] <= max_beats(frame_vc);
                frame_header_ok <= header_ok;
                frame_accept    <= header_ok && frame_ahead == '0 && frame_room;
                frame_behind    <= frame_ahead[7];
                words_left      <= frame_len[8:1];
              end
              // The header goes into its slot at once. The slot is free and
              // is read only once the frame is committed, so a frame that
              // fails leaves nothing behind.
              default: begin
                word_in_beat        <= '0;
                beat_index          <= '0;
                ram_wr_en[frame_vc] <= frame_accept;
                ram_wr_header       <= 1'b1;
                ram_wr_slot         <= frame_slot;
                ram_wr_beat         <= '0;
                ram_wr_data         <= {word, beat_words};
                if (!frame_header_ok) begin
                  state          <= S_BETWEEN;
                  outcome_valid  <= 1'b1;
                  outcome_crc_ok <= 1'b0;
                end else if (words_left == '0) begin
                  state <= S_CRC_HIGH;
                end else begin
                  state <= S_PAYLOAD;
                end
              end
            endcase
          end

          S_PAYLOAD: begin
            beat_words   <= {word, beat_words[47:16]};
            word_in_beat <= word_in_beat + 2'd1;
            words_left   <= 8'(minus_one(16'(words_left)));
            if (word_in_beat == 2'd3) begin
              ram_wr_en[frame_vc] <= frame_accept;
              ram_wr_header       <= 1'b0;
              ram_wr_slot         <= frame_slot;
              ram_wr_beat         <= beat_index;
              ram_wr_data         <= {word, beat_words};
              beat_index          <= 5'(plus_one(16'(beat_index)));
            end
            if (words_left == 8'd1)
              state <= S_CRC_HIGH;
          end

          S_CRC_HIGH: begin
            crc_high <= word;
            state    <= S_CRC_LOW;
          end

          S_CRC_LOW: begin
            outcome_valid  <= 1'b1;
            outcome_crc_ok <= {crc_high, word} == ~crc;
            state          <= S_BETWEEN;
          end

          S_ACK: begin
            index <= index + 2'd1;
            case (index)
              2'd0: begin
                group_word1 <= word[15:7];
                group_crc   <= word_check;
              end
              2'd1: begin
                group_word2 <= word;
                group_crc   <= crc8_word(group_crc, 16'd0) ^ word_check;
              end
              default: begin
                group_checked <= 1'b1;
                group_crc     <= crc8_byte(group_crc, 8'd0) ^ byte_check;
                group_sent    <= word[7:0];
                group_credit2 <= word[15:8];
                state         <= S_BETWEEN;
              end
            endcase
          end

          default: state <= S_BETWEEN;
        endcase
    end

  // Frame outcome: commit, NAK or ACK request
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      committed         <= '0;
      expected          <= '0;
      nak_armed         <= 1'b1;
      nak_count         <= '0;
      ack_request_count <= '0;
      crc_error_count   <= '0;
    end else begin
      if (outcome_valid) begin
        if (outcome_crc_ok && frame_accept) begin
          committed[frame_vc]    <= 5'(plus_one(16'(committed[frame_vc])));
          expected               <= 8'(plus_one(16'(expected)));
          nak_armed              <= 1'b1;
        end else if (outcome_crc_ok && frame_header_ok && frame_behind) begin
          ack_request_count <= ack_request_count + 4'd1;
        end else begin
          if (nak_armed)
            nak_count <= nak_count + 4'd1;
          nak_armed <= 1'b0;
        end
        if (!outcome_crc_ok)
          crc_error_count <= crc_error_count + 4'd1;
      end else if (word_error) begin
        // the word may have been a frame's START
        if (nak_armed)
          nak_count <= nak_count + 4'd1;
        nak_armed <= 1'b0;
      end
    end

`ifdef AR_TRACE_EDGES
  always_ff @(posedge clk)
    if (rst_n && $time > 0 && outcome_valid && !(outcome_crc_ok && frame_accept))
      $display("[%0t] %m: frame vc %0d seq %0d expected %0d crc %0d header %0d room %0d behind %0d", $time,
               frame_vc, frame_seq, expected, outcome_crc_ok, frame_header_ok, frame_room, frame_behind);
`endif

  // Far end's acknowledgement and credits
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      peer_valid    <= 1'b0;
      peer_ack      <= '0;
      credit_target <= '0;
      peer_credits  <= '0;
      step_phase    <= 1'b0;
    end else begin
      logic [2:0][7:0] offered;
      offered = {group_credit2, group_word2[7:0], group_word2[15:8]};

      if (peer_valid && peer_ready)
        peer_valid <= 1'b0;
      if (group_valid) begin
        // a NAK still waiting for the handshake is kept with the newer ack
        peer_valid    <= 1'b1;
        peer_ack[8:1] <= group_word1[15:8];
        peer_ack[0]   <= group_word1[7] || (peer_valid && !peer_ready && peer_ack[0]);
        for (int v = 0; v < 3; v++) begin
          logic [7:0] step;
          step = offered[v] - credit_target[v];
          if (step != '0 && step <= 8'(SLOTS))
            credit_target[v] <= offered[v];
        end
      end

      // The count crossed to the core trails the target by at most the slot
      // count, so five bits tell them apart.
      step_phase <= !step_phase;
      if (step_phase)
        for (int v = 0; v < 3; v++)
          if (peer_credits[v] != credit_target[v][4:0])
            peer_credits[v] <= 5'(plus_one(16'(peer_credits[v])));
    end

endmodule
