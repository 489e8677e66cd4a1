// Transmit side of the host packet layer: picks a packet at each packet boundary and
// sends it as one unbroken run of words
//
// The order is register responses, released records, recursive-doubling results,
// read requests and ring results, and a result packet starts only with all its
// words queued. Writes of an aborted part are dropped at the head of their queue,
// ring writes go in pieces of 16 words while recursive doubling runs, and a record
// held for COMPLETION passes as a marker that is only announced to the core. A
// part-abort or late-abort record waits in a slot of its own, where a later one of
// the same kind and collective is merged into it until its packet starts. What
// each queue head allows is registered, chosen from in the next cycle and acted on
// in the one after, so packets are two idle cycles apart.
module host_packet_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         open,
  input  logic         pause,
  input  logic         rd_active,

  // register response
  input  logic         resp_valid,
  input  logic [63:0]  resp_header,
  input  logic [63:0]  resp_data,
  output logic         resp_taken,

  // records that bypass the result queues
  input  logic         event_valid,
  input  logic [127:0] event_data,
  output logic         event_pop,

  // part-abort and late-abort records, taken into the slot or merged there
  input  logic         note_valid,
  input  logic [127:0] note_data,
  output logic         note_take,
  output logic         note_waiting,

  // result queues, each entry {kind, word}, ring entries with their part ahead
  input  logic         rd_valid,
  input  logic [9:0]   rd_count,
  input  logic [65:0]  rd_entry,
  output logic         rd_pop,
  input  logic         ring_valid,
  input  logic [9:0]   ring_count,
  input  logic [67:0]  ring_entry,
  output logic         ring_pop,

  // read requests {recursive doubling, address [39:3], words}, and the room left
  // in the two inbound queues
  input  logic         request_valid,
  input  logic [44:0]  request_entry,
  output logic         request_pop,
  input  logic [7:0]   request_tag,
  input  logic         requests_full,
  input  logic [11:0]  reserved,
  input  logic [10:0]  inbound_free,
  input  logic [11:0]  rd_reserved,
  input  logic [9:0]   rd_inbound_free,
  output logic         request_sent,
  output logic [6:0]   request_words,
  output logic         request_rd,

  // discard entries from the core
  input  logic         discard_valid,
  input  logic [12:0]  discard_entry,

  // a held record has reached the head of its queue: {kind, coll_seq}
  output logic         notice_valid,
  input  logic         notice_ready,
  output logic [11:0]  notice_entry,

  output logic         busy,
  output logic         tx_valid,
  output logic         tx_start,
  output logic [63:0]  tx_word
);

  import ar_pkg::PKT_MEM_WRITE;
  import ar_pkg::PKT_MEM_RDREQ;
  import ar_pkg::PKT_EVENT;
  import host_pkg::*;

  typedef enum logic [2:0] {S_NONE, S_RESP, S_EVENT, S_RD, S_REQUEST, S_RING} source_e;

  typedef enum logic [1:0] {A_IDLE, A_GO, A_STREAM} action_e;

  action_e     action;
  action_e     action_next;
  source_e     source;
  source_e     source_next;
  logic        dropping;
  logic [9:0]  left;
  logic [9:0]  left_next;
  logic        left_one;
  logic        record_next;
  logic        rd_pop_next;
  logic        ring_pop_next;
  logic        event_pop_next;
  logic [63:0] next_word;
  logic        next_valid;
  logic        next_start;
  logic [9:0]  go_words;

  // Discard entries, one per part
  logic [4:0]      discard_active;
  logic [4:0][7:0] discard_seq;
  logic [4:0]      clear_mask;
  logic [7:0]      clear_seq;
  logic [4:0]      clear_mask_q;
  logic [7:0]      clear_seq_q;
  logic [4:0]      discard_newer;
  logic            discard_apply;
  logic [7:0]      discard_apply_seq;

  // Ring writes belong to parts 0 to 3 and recursive-doubling writes to part 4.
  // Every ring part is compared and the result picked after, to keep the part's
  // selection off the carry chain.
  function automatic logic dropped(input logic active, input logic [7:0] seq,
                                   input logic [7:0] tag);
    return active && 8'(seq - tag) < 8'd128;
  endfunction

  function automatic logic ring_dropped(input logic [4:0] active, input logic [4:0][7:0] seq,
                                        input logic [1:0] part, input logic [7:0] tag);
    logic [3:0] hit;
    for (int p = 0; p < 4; p++) hit[p] = dropped(active[p], seq[p], tag);
    return hit[part];
  endfunction

  // Aborted parts named by a record word 0. Completion, part-abort and late-abort
  // records share the layout, and 14 and 15 stand for parts they say nothing about.
  function automatic logic [4:0] aborted(input logic [63:0] word0);
    logic [4:0] mask;
    logic [3:0] status;
    for (int p = 0; p < 5; p++) begin
      status  = p < 4 ? word0[23-4*p -: 4] : word0[7:4];
      mask[p] = status != 4'd0 && status < 4'd14;
    end
    return word0[3:0] inside {4'd1, 4'd3, 4'd4} ? mask : 5'd0;
  endfunction

  // Status fields of a later part-abort or late-abort record replace those of the
  // waiting one, except where the later one says 14 or 15, and the summary is
  // formed again
  function automatic logic [63:0] merged(input logic [63:0] waiting, input logic [63:0] later);
    logic [63:0] word;
    logic [3:0]  status;
    word = later;
    word[35:32] = '0;
    for (int p = 0; p < 5; p++)
      if (later[4 + 4*p +: 4] >= 4'd14) word[4 + 4*p +: 4] = waiting[4 + 4*p +: 4];
    for (int p = 0; p < 5; p++) begin
      status = word[4 + 4*p +: 4];
      if (status != 4'd0 && status < 4'd14) word[35:32] = status;
    end
    return word;
  endfunction

  // What a result queue could do at its head: send, drop quietly, or pass a marker
  typedef struct packed {
    logic       send;
    logic       quiet;
    logic       marker;
    logic       record;
    logic [9:0] words;
  } head_t;

  function automatic head_t look(input logic valid, input logic [9:0] count,
                                 input logic [1:0] kind, input logic drop,
                                 input logic [9:0] words,
                                 input logic notice, input logic notice_free);
    head_t head;
    head = '0;
    if (valid)
      case (kind)
        SIDE_WRITE: begin
          head.quiet = count > words && drop;
          head.send  = count > words && !head.quiet;
          head.words = words;
        end
        SIDE_RECORD: begin
          head.send   = count >= 10'd3;
          head.record = 1'b1;
          head.words  = 10'd2;
        end
        SIDE_MARKER: begin
          head.quiet  = !notice || notice_free;
          head.marker = 1'b1;
        end
        // a data word at a boundary belongs to a packet that was cut off, drop it
        default: head.quiet = 1'b1;
      endcase
    return head;
  endfunction

  // Ring continuation while a cut write has words left
  logic        cont_valid;
  logic [9:0]  cont_words;
  logic [39:0] cont_addr;
  logic [1:0]  cont_code;
  logic [7:0]  cont_tag;
  logic [1:0]  cont_part;

  // Evaluation, from registers only
  head_t       rd_look;
  head_t       ring_look;
  logic [9:0]  piece_words;
  logic [1:0]  piece_code;
  logic        piece_cut;
  logic        request_ready;

  assign rd_look = look(rd_valid, rd_count, rd_entry[65:64],
                        dropped(discard_active[4], discard_seq[4], rd_entry[59:52]),
                        rd_entry[51:42], rd_entry[16], notice_ready);

  always_comb begin
    ring_look = look(ring_valid, ring_count, ring_entry[65:64],
                     ring_dropped(discard_active, discard_seq, ring_entry[67:66],
                                  ring_entry[59:52]),
                     ring_entry[51:42], ring_entry[16], notice_ready);
    if (cont_valid) begin
      ring_look       = '0;
      ring_look.quiet = ring_dropped(discard_active, discard_seq, cont_part, cont_tag);
      ring_look.send  = !ring_look.quiet;
      ring_look.words = cont_words;
    end
  end

  // a piece is cut exactly when more than 16 words are left while recursive doubling runs
  always_comb begin
    if (cont_valid) begin
      piece_cut    = rd_active && cont_words > 10'd16;
      piece_words  = piece_cut ? 10'd16 : cont_words;
      piece_code   = piece_cut ? 2'b00 : cont_code;
    end else begin
      piece_cut    = rd_active && ring_entry[51:42] > 10'd16;
      piece_words  = piece_cut ? 10'd16 : ring_entry[51:42];
      piece_code   = piece_cut ? 2'b00 : ring_entry[41:40];
    end
  end

  // Room for a read request
  // The room of each inbound queue is taken a cycle early, as its free count less
  // its reservations less a request sent in that cycle. That is safe because the
  // true room of a queue only shrinks when a request is sent. Arriving words lower
  // the free count but belong to a reservation, and space the core frees shows late.
  logic signed [12:0] ring_slack;
  logic signed [12:0] rd_slack;
  logic               ring_room;
  logic               rd_room;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ring_slack <= '0;
      rd_slack   <= '0;
    end else begin
      ring_slack <= 13'(13'(inbound_free) - 13'(reserved)
                        - (request_sent && !request_rd ? 13'(request_words) : 13'd0));
      rd_slack   <= 13'(13'(rd_inbound_free) - 13'(rd_reserved)
                        - (request_sent && request_rd ? 13'(request_words) : 13'd0));
    end

  assign ring_room     = ring_slack >= $signed(13'(request_entry[6:0]));
  assign rd_room       = rd_slack >= $signed(13'(request_entry[6:0]));
  assign request_ready = request_valid && !requests_full
                         && (request_entry[44] ? rd_room : ring_room);

  // Registered view of the heads, good for a choice once a whole idle cycle has
  // passed since the last pop
  head_t       rd_seen;
  head_t       ring_seen;
  logic        request_seen;
  logic        event_valid_seen;
  logic        note_seen;
  logic        event_note_go;
  logic [44:0] request_entry_seen;
  logic [7:0]  request_tag_seen;
  logic [127:0] event_seen;
  logic [127:0] note_slot;
  logic [9:0]  piece_words_seen;
  logic [1:0]  piece_code_seen;
  logic        piece_cut_seen;
  logic [9:0]  piece_words_go;
  logic [1:0]  piece_code_go;
  logic        piece_cut_go;
  logic        seen_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rd_seen           <= '0;
      ring_seen         <= '0;
      request_seen      <= 1'b0;
      event_valid_seen  <= 1'b0;
      note_seen         <= 1'b0;
      event_note_go     <= 1'b0;
      request_entry_seen <= '0;
      request_tag_seen  <= '0;
      event_seen        <= '0;
      piece_words_seen  <= '0;
      piece_code_seen   <= '0;
      piece_cut_seen    <= 1'b0;
      piece_words_go    <= '0;
      piece_code_go     <= '0;
      piece_cut_go      <= 1'b0;
    end else begin
      rd_seen           <= rd_look;
      ring_seen         <= ring_look;
      request_seen      <= request_ready;
      event_valid_seen  <= event_valid || note_waiting;
      note_seen         <= note_waiting;
      request_entry_seen <= request_entry;
      request_tag_seen  <= request_tag;
      // The record stays put until its second word is taken. The slot goes
      // ahead of the queue, and the source chosen is kept until the start.
      if (!(action == A_STREAM && source == S_EVENT))
        event_seen <= (action == A_IDLE ? note_seen : event_note_go) ? note_slot : event_data;
      piece_words_seen  <= piece_words;
      piece_code_seen   <= piece_code;
      piece_cut_seen    <= piece_cut;
      // the piece as the choice saw it, because rd_active may have moved since
      if (action == A_IDLE) begin
        event_note_go   <= note_seen;
        piece_words_go  <= piece_words_seen;
        piece_code_go   <= piece_code_seen;
        piece_cut_go    <= piece_cut_seen;
      end
    end

  // The evaluation is acted on only if nothing moved in the cycle it was made
  source_e     choice;
  logic        choice_quiet;
  source_e     pending;
  logic        pending_quiet;

  // One flag per source, so that each pop decodes its own source in parallel
  logic choosing;
  logic pick_resp;
  logic pick_event;
  logic pick_rd;
  logic pick_request;
  logic pick_ring;

  assign choosing     = open && seen_valid;
  assign pick_resp    = choosing && !pause && resp_valid;
  assign pick_event   = choosing && !pause && !resp_valid && event_valid_seen;
  assign pick_rd      = choosing && !(!pause && (resp_valid || event_valid_seen))
                        && (rd_seen.send && !pause || rd_seen.quiet);
  assign pick_request = choosing && !pause && !resp_valid && !event_valid_seen
                        && !(rd_seen.send || rd_seen.quiet) && request_seen;
  assign pick_ring    = choosing && !(!pause && (resp_valid || event_valid_seen || request_seen))
                        && !(rd_seen.send && !pause || rd_seen.quiet)
                        && (ring_seen.send && !pause || ring_seen.quiet);

  always_comb begin
    choice       = S_NONE;
    choice_quiet = 1'b0;
    if (pick_resp)    choice = S_RESP;
    if (pick_event)   choice = S_EVENT;
    if (pick_rd) begin
      choice       = S_RD;
      choice_quiet = rd_seen.quiet;
    end
    if (pick_request) choice = S_REQUEST;
    if (pick_ring) begin
      choice       = S_RING;
      choice_quiet = ring_seen.quiet;
    end
  end

  // What the start cycle does, registered with the choice. The heads and their
  // registered view do not move between the two cycles.
  logic go_rd_marker;
  logic go_ring_marker;
  logic go_record;
  logic go_cont_step;
  logic go_cont_load;
  logic go_request;
  logic go_any;

  assign go_any = action == A_IDLE && !discard_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      go_rd_marker   <= 1'b0;
      go_ring_marker <= 1'b0;
      go_record      <= 1'b0;
      go_cont_step   <= 1'b0;
      go_cont_load   <= 1'b0;
      go_request     <= 1'b0;
    end else begin
      go_rd_marker   <= go_any && pick_rd && rd_seen.marker;
      go_ring_marker <= go_any && pick_ring && ring_seen.marker;
      go_record      <= go_any && ((pick_rd && rd_seen.record)
                                   || (pick_ring && ring_seen.record));
      go_cont_step   <= go_any && pick_ring && cont_valid;
      go_cont_load   <= go_any && pick_ring && !cont_valid && ring_seen.send
                        && piece_cut_seen;
      go_request     <= go_any && pick_request;
    end

  // Sequencer
  // Each cycle is idle (and evaluates), starts the pending packet, or streams a word
  // of the packet under way. The kind of the next cycle and the queue pops it makes
  // are decided a cycle ahead and held in registers, because the pops fan out to
  // every bit of the queue heads.

  // Data words of each result queue's next packet, and whether the chosen packet
  // has any, registered for the start cycle
  logic [9:0] rd_words;
  logic [9:0] ring_words;
  logic [9:0] rd_words_go;
  logic [9:0] ring_words_go;
  logic       go_stream;

  assign rd_words   = rd_seen.words;
  assign ring_words = cont_valid ? (ring_seen.quiet ? cont_words : piece_words_seen)
                      : ring_seen.quiet || ring_seen.record ? ring_seen.words : piece_words_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rd_words_go   <= '0;
      ring_words_go <= '0;
      go_stream     <= 1'b0;
    end else begin
      rd_words_go   <= rd_words;
      ring_words_go <= ring_words;
      go_stream     <= pick_resp || pick_event || (pick_rd && rd_words != 0)
                       || (pick_ring && ring_words != 0);
    end

  always_comb
    case (pending)
      S_RESP:  go_words = 10'd1;
      S_EVENT: go_words = 10'd2;
      S_RD:    go_words = rd_words_go;
      S_RING:  go_words = ring_words_go;
      default: go_words = 10'd0;
    endcase

  always_comb begin
    action_next = A_IDLE;
    source_next = source;
    left_next   = left;
    case (action)
      A_IDLE:
        if (!discard_valid && (pick_resp || pick_event || pick_rd || pick_request || pick_ring))
          action_next = A_GO;
      A_GO: begin
        source_next = pending;
        left_next   = go_words;
        if (go_stream) action_next = A_STREAM;
      end
      default: begin
        left_next = 10'(left - 1'b1);
        if (!left_one) action_next = A_STREAM;
      end
    endcase
  end

  // The pops are decoded from the present action, not from action_next, to keep
  // the choice two levels from the pop registers
  always_comb
    case (action)
      A_IDLE: begin
        rd_pop_next    = !discard_valid && pick_rd;
        ring_pop_next  = !discard_valid && pick_ring && !cont_valid;
        event_pop_next = 1'b0;
      end
      A_GO: begin
        rd_pop_next    = go_stream && pending == S_RD;
        ring_pop_next  = go_stream && pending == S_RING;
        event_pop_next = 1'b0;
      end
      default: begin
        rd_pop_next    = !left_one && source == S_RD;
        ring_pop_next  = !left_one && source == S_RING;
        event_pop_next = left == 10'd2 && source == S_EVENT && !event_note_go;
      end
    endcase

  // Word of the next cycle
  // Its source is decoded a cycle ahead into one flag per source, so the word
  // multiplexer is a plain AND-OR with no decode in front of it, and gives zero
  // when no word is sent.
  typedef struct packed {
    logic resp_header;
    logic resp_data;
    logic event_header;
    logic event_low;
    logic event_high;
    logic request;
    logic rd;
    logic piece_first;
    logic piece_cont;
    logic ring;
  } word_pick_t;

  word_pick_t word_pick;
  word_pick_t word_pick_next;

  always_comb begin
    word_pick_next = '0;
    case (action)
      A_IDLE:
        if (!discard_valid) begin
          word_pick_next.resp_header  = pick_resp;
          word_pick_next.event_header = pick_event;
          word_pick_next.request      = pick_request;
          word_pick_next.rd           = pick_rd && !rd_seen.marker && !rd_seen.quiet;
          word_pick_next.piece_first  = pick_ring && !cont_valid && !ring_seen.marker
                                        && !ring_seen.quiet;
          word_pick_next.piece_cont   = pick_ring && cont_valid && !ring_seen.quiet;
        end
      A_GO:
        if (go_stream)
          case (pending)
            S_RESP:  word_pick_next.resp_data = 1'b1;
            S_EVENT: word_pick_next.event_low = 1'b1;
            S_RD:    word_pick_next.rd        = !pending_quiet;
            S_RING:  word_pick_next.ring      = !pending_quiet;
            default: ;
          endcase
      default:
        if (!left_one)
          case (source)
            S_RESP:  word_pick_next.resp_data = 1'b1;
            S_EVENT: begin
              word_pick_next.event_low  = left != 10'd2;
              word_pick_next.event_high = left == 10'd2;
            end
            S_RD:    word_pick_next.rd        = !dropping;
            S_RING:  word_pick_next.ring      = !dropping;
            default: ;
          endcase
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) word_pick <= '0;
    else        word_pick <= word_pick_next;

  logic [63:0] event_header;
  logic [63:0] request_header;
  logic        piece_any;

  assign event_header   = {PKT_EVENT, event_seen[3:0] == 4'd2 ? 8'd0 : event_seen[31:24],
                           10'd2, 2'b00, 40'd0};
  assign request_header = {PKT_MEM_RDREQ, request_tag_seen, 3'b000, request_entry_seen[6:0],
                           2'b00, request_entry_seen[43:7], 3'b000};
  assign piece_any      = word_pick.piece_first || word_pick.piece_cont;

  assign next_word =
      ({64{word_pick.resp_header}}  & resp_header)
    | ({64{word_pick.resp_data}}    & resp_data)
    | ({64{word_pick.event_header}} & event_header)
    | ({64{word_pick.event_low}}    & event_seen[63:0])
    | ({64{word_pick.event_high}}   & event_seen[127:64])
    | ({64{word_pick.request}}      & request_header)
    | ({64{word_pick.rd}}           & rd_entry[63:0])
    | ({64{word_pick.piece_cont}}   & {PKT_MEM_WRITE, cont_tag, 12'd0, cont_addr})
    | ({64{word_pick.piece_first}}  & {ring_entry[63:52], 12'd0, ring_entry[39:0]})
    | ({64{piece_any}}              & {12'd0, piece_words_go, piece_code_go, 40'd0})
    | ({64{word_pick.ring}}         & ring_entry[63:0]);

  always_comb begin
    resp_taken    = 1'b0;
    request_pop   = go_request;
    request_sent  = go_request;
    request_words = request_entry_seen[6:0];
    request_rd    = request_entry_seen[44];
    next_valid    = 1'b0;
    next_start    = 1'b0;
    clear_mask    = '0;
    clear_seq     = '0;
    notice_valid  = 1'b0;
    notice_entry  = '0;

    case (action)
      // words of the packet under way
      A_STREAM:
        case (source)
          S_RESP: begin
            next_valid = 1'b1;
            resp_taken = 1'b1;
          end
          S_EVENT: next_valid = 1'b1;
          S_RD: begin
            next_valid = !dropping;
            if (record_next) begin
              clear_mask = aborted(rd_entry[63:0]);
              clear_seq  = rd_entry[31:24];
            end
          end
          S_RING: begin
            next_valid = !dropping;
            if (record_next) begin
              clear_mask = aborted(ring_entry[63:0]);
              clear_seq  = ring_entry[31:24];
            end
          end
          default: ;
        endcase

      A_GO:
        case (pending)
          S_RESP, S_EVENT, S_REQUEST: begin
            next_valid = 1'b1;
            next_start = 1'b1;
          end
          S_RD:
            if (go_rd_marker) begin
              clear_mask   = rd_entry[12:8];
              clear_seq    = rd_entry[7:0];
              notice_valid = rd_entry[16];
              notice_entry = {rd_entry[23:20], rd_entry[7:0]};
            end else if (!pending_quiet) begin
              next_valid = 1'b1;
              next_start = 1'b1;
            end
          S_RING:
            if (go_ring_marker) begin
              clear_mask   = ring_entry[12:8];
              clear_seq    = ring_entry[7:0];
              notice_valid = ring_entry[16];
              notice_entry = {ring_entry[23:20], ring_entry[7:0]};
            end else if (!pending_quiet) begin
              next_valid = 1'b1;
              next_start = 1'b1;
            end
          default: ;
        endcase

      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      action            <= A_IDLE;
      pending           <= S_NONE;
      pending_quiet     <= 1'b0;
      seen_valid        <= 1'b0;
      source            <= S_NONE;
      dropping          <= 1'b0;
      left              <= '0;
      left_one          <= 1'b0;
      record_next       <= 1'b0;
      rd_pop            <= 1'b0;
      ring_pop          <= 1'b0;
      event_pop         <= 1'b0;
      cont_valid        <= 1'b0;
      cont_words        <= '0;
      cont_addr         <= '0;
      cont_code         <= '0;
      cont_tag          <= '0;
      cont_part         <= '0;
      tx_valid          <= 1'b0;
      tx_start          <= 1'b0;
      tx_word           <= '0;
    end else begin
      tx_valid <= next_valid;
      tx_start <= next_start;
      tx_word  <= next_word;

      action    <= action_next;
      source    <= source_next;
      left      <= left_next;
      left_one  <= left_next == 10'd1;
      rd_pop    <= rd_pop_next;
      ring_pop  <= ring_pop_next;
      event_pop <= event_pop_next;

      // a choice, made in an idle cycle on a view taken in an idle cycle
      // clears and new entries are applied a cycle late, and no view taken before
      // them is used
      seen_valid    <= action == A_IDLE && !discard_valid && !discard_apply && clear_mask_q == '0;
      if (action == A_IDLE) begin
        pending       <= choice;
        pending_quiet <= choice_quiet;
      end

      if (action == A_STREAM) record_next <= 1'b0;

      if (action == A_GO) begin
        dropping    <= pending_quiet;
        record_next <= go_record;
      end

      // a write never crosses a 4 KB page, so only the word bits of the address move
      if (go_cont_step) begin
        cont_valid <= !pending_quiet && piece_cut_go;
        cont_words <= 10'(cont_words - piece_words_go);
        cont_addr[11:3] <= 9'(cont_addr[11:3] + piece_words_go[6:0]);
      end else if (go_cont_load) begin
        cont_valid <= 1'b1;
        cont_words <= 10'(ring_seen.words - piece_words_go);
        cont_addr  <= {ring_entry[39:12], 9'(ring_entry[11:3] + piece_words_go[6:0]), 3'b000};
        cont_code  <= ring_entry[41:40];
        cont_tag   <= ring_entry[59:52];
        cont_part  <= ring_entry[67:66];
      end

      if (!open) cont_valid <= 1'b0;
    end

  // Slot of the part-abort or late-abort record. The packet starts in the go
  // cycle, which takes nothing, so a record that comes later is sent on its own.
  logic note_same;
  logic note_start;

  assign note_same    = note_data[3:0] == note_slot[3:0] && note_data[31:24] == note_slot[31:24];
  assign note_start   = action == A_GO && pending == S_EVENT && event_note_go;
  assign note_take    = open && note_valid && !note_start && (!note_waiting || note_same);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      note_waiting <= 1'b0;
      note_slot    <= '0;
    end else if (!open) begin
      note_waiting <= 1'b0;
    end else begin
      if (note_start) note_waiting <= 1'b0;
      if (note_take) begin
        note_waiting    <= 1'b1;
        note_slot[63:0] <= note_waiting ? merged(note_slot[63:0], note_data[63:0])
                                        : note_data[63:0];
        if (!note_waiting) note_slot[127:64] <= note_data[127:64];
      end
    end

  // Entries clear when their part's end passes, and a new entry wins over a clear.
  // The clear is registered first, to keep the sequencer off the entries' enables.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      clear_mask_q <= '0;
      clear_seq_q  <= '0;
    end else begin
      clear_mask_q <= clear_mask;
      clear_seq_q  <= clear_seq;
    end

  // A new entry is compared in the cycle it arrives and written in the next. The
  // marker that ends it is queued only after the entry is acknowledged, so no clear
  // of the same number can fall between the two cycles.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      discard_newer     <= '0;
      discard_apply     <= 1'b0;
      discard_apply_seq <= '0;
    end else begin
      for (int p = 0; p < 5; p++)
        discard_newer[p] <= discard_entry[8+p] && (!discard_active[p]
                            || 8'(discard_entry[7:0] - discard_seq[p]) inside {[8'd1:8'd127]});
      discard_apply     <= discard_valid && open;
      discard_apply_seq <= discard_entry[7:0];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      discard_active <= '0;
      discard_seq    <= '0;
    end else if (!open) begin
      discard_active <= '0;
    end else begin
      for (int p = 0; p < 5; p++) begin
        if (clear_mask_q[p] && discard_seq[p] == clear_seq_q) discard_active[p] <= 1'b0;
        if (discard_apply && discard_newer[p]) begin
          discard_active[p] <= 1'b1;
          discard_seq[p]    <= discard_apply_seq;
        end
      end
    end

  // A packet from an outbound queue holds off the queue reset. No packet is chosen
  // once the host side has closed, so one that starts after that was chosen before.
  assign busy = (action == A_STREAM && source inside {S_EVENT, S_RD, S_RING})
                || (action == A_GO && pending inside {S_EVENT, S_RD, S_RING});

endmodule
