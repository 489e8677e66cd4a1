// Segment DMA on clk_core: read and write clients, register bus master and records
//
// Client reads are cut into requests of at most 64 words inside one 4 KB page.
// Recursive-doubling answers come back through their own inbound queue, ring
// answers through the other in request order, and a queue of (client, words) for
// each routes the inbound words. A client that voids its reads gets none of their
// words again, wherever they are, and a client with a lost piece gets none from
// then until it voids its reads. Writes are cut the same way into packets of the ring queue
// (clients 0 to 3) or the recursive-doubling queue (client 4). An ordered record
// is queued behind the writes already taken and any other record goes to the
// event queue, except that part-abort and late-abort records go to a slot of their
// own on the host side. A record that names aborted parts first sets discard
// entries in the packet layer, so no write of those parts leaves after it.
module host_dma (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  open,

  // read clients: rings 0 to 3, recursive doubling 4
  input  logic [4:0]            rd_req_valid,
  output logic [4:0]            rd_req_ready,
  input  logic [4:0][39:0]      rd_req_addr,
  input  logic [4:0][7:0]       rd_req_beats,
  output logic [4:0]            rd_data_valid,
  input  logic [4:0]            rd_data_ready,
  output logic [63:0]           rd_data,
  output logic                  rd_data_poison,
  input  logic [4:0]            rd_void,

  // write clients
  input  logic [4:0]            wr_req_valid,
  output logic [4:0]            wr_req_ready,
  input  logic [4:0][39:0]      wr_req_addr,
  input  logic [4:0][7:0]       wr_req_beats,
  input  logic [4:0][2:0]       wr_req_last_bytes,
  input  logic [4:0][7:0]       wr_coll_seq,
  input  logic [4:0]            wr_data_valid,
  output logic [4:0]            wr_data_ready,
  input  logic [4:0][63:0]      wr_data,

  // register bus towards control
  output logic                  reg_valid,
  output logic                  reg_write,
  output logic [11:0]           reg_addr,
  output logic [63:0]           reg_wdata,
  input  logic                  reg_rvalid,
  input  logic [63:0]           reg_rdata,

  // records, sent as packets or, with evt_send low, only announced on evt_passed
  // once every write queued before them has left. A part-abort or late-abort
  // record that is sent is announced once its packet has started.
  input  logic                  evt_valid,
  output logic                  evt_ready,
  input  logic                  evt_ordered,
  input  logic                  evt_send,
  input  logic [127:0]          evt_data,
  output logic                  evt_passed,
  output logic [3:0]            evt_passed_kind,
  output logic [7:0]            evt_passed_seq,

  // HOST_ERRORS, as a count and as one pulse per event
  input  logic                  counters_clear,
  output logic [31:0]           host_errors,
  output logic                  host_error,

  // packet layer
  input  logic [1:0]            in_valid,
  input  logic [1:0][65:0]      in_entry,
  output logic [1:0]            in_pop,
  output logic                  request_push,
  output logic [44:0]           request_entry,
  input  logic                  request_space,
  output logic                  ring_push,
  output logic [67:0]           ring_entry,
  input  logic                  ring_space,
  output logic                  rd_push,
  output logic [65:0]           rd_entry,
  input  logic                  rd_space,
  output logic                  event_push,
  output logic [127:0]          event_entry,
  input  logic                  event_space,
  output logic                  note_push,
  output logic [127:0]          note_entry,
  input  logic                  note_space,
  input  logic [3:0]            note_final,
  output logic                  discard_valid,
  input  logic                  discard_ready,
  output logic [12:0]           discard_entry,
  input  logic                  notice_valid,
  input  logic [11:0]           notice_entry,
  input  logic                  reg_request,
  input  logic [76:0]           reg_request_entry,
  output logic                  reg_answer_valid,
  input  logic                  reg_answer_ready,
  output logic [65:0]           reg_answer_entry,
  input  logic [15:0]           host_error_count
);

  import host_pkg::CODE_OK;
  import host_pkg::CODE_NO_REG;

  // Inbound queues, ring (0) and recursive doubling (1), in words and pieces
  localparam int RING_INBOUND = 1024;
  localparam int RD_INBOUND   = 512;
  localparam int RING_TRACKS  = 64;
  localparam int RD_TRACKS    = 16;

  // A read of 255 words that crosses a 4 KB boundary makes five pieces
  localparam int MAX_PIECES = 5;

  // Words of a piece that start at addr: at most 64, and none past a 4 KB boundary
  function automatic logic [6:0] piece(input logic [8:0] word, input logic [7:0] remaining);
    logic [6:0] limit;
    limit = word[8:6] == 3'b111 ? 7'(7'd64 - 7'(word[5:0])) : 7'd64;
    return remaining < 8'(limit) ? 7'(remaining) : limit;
  endfunction

  // ---------------------------------------------------------------------------
  // Read requests
  // A read is taken only when its inbound queue has room for all its words and
  // its tracking queue for all its pieces. Neither can then fill while a client
  // is slow, so the splitter never waits on one queue while a read for the other
  // is pending.

  typedef enum logic [1:0] {Q_IDLE, Q_SPLIT} split_e;

  split_e      split_state;
  logic [2:0]  split_client;
  logic        split_rd;
  logic [39:0] split_addr;
  logic [7:0]  split_left;
  logic [1:0]  ring_turn;
  logic [2:0]  grant_ring;
  logic        grant_ring_valid;
  logic        grant_rd;
  logic [2:0]  grant_read;
  logic        take_valid;
  logic [2:0]  take_client;
  logic [6:0]  split_words;
  logic        split_known;
  logic        split_step;
  logic [1:0]  track_push;
  logic [1:0]  track_room;
  logic [1:0][10:0] room;
  logic [1:0]  out_push;
  logic [1:0]  advance;
  logic [1:0][6:0] lost_words;
  logic        split_dead;
  logic [4:0]  fits;
  logic [1:0]  took;
  logic [4:0]  rd_take;

  always_comb begin
    grant_ring_valid = 1'b0;
    grant_ring       = 3'd0;
    for (int k = 3; k >= 0; k--)
      if (rd_req_valid[{1'b0, 2'(ring_turn + 2'(k))}]) begin
        grant_ring_valid = 1'b1;
        grant_ring       = {1'b0, 2'(ring_turn + 2'(k))};
      end
  end

  always_comb
    for (int c = 0; c < 5; c++)
      fits[c] = 11'(rd_req_beats[c]) <= room[c == 4];

  // recursive doubling first, then the rings in turn
  assign grant_rd   = rd_req_valid[4] && track_room[1] && fits[4];
  assign grant_read = grant_rd ? 3'd4 : grant_ring;

  // The grant is registered, so that the clients' ready and the request
  // multiplexers start at flip-flops. It is made only while the splitter is idle
  // and not in the cycle after a take, when the room and the trackers can only
  // grow, so it still holds a cycle later.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      take_valid  <= 1'b0;
      take_client <= '0;
    end else begin
      take_valid  <= split_state == Q_IDLE && rd_take == '0
                     && (grant_rd || (grant_ring_valid && track_room[0] && fits[grant_ring]));
      take_client <= grant_read;
    end

  // Ready does not look at valid, which keeps the clients' request registers
  // off this path. A client holds its request until it is taken or withdrawn,
  // so a grant made from it a cycle earlier still fits.
  always_comb begin
    rd_req_ready = '0;
    if (split_state == Q_IDLE && open && take_valid) rd_req_ready[take_client] = 1'b1;
  end
  assign rd_take = rd_req_ready & rd_req_valid;

  // Words are reserved from the cycle after the take of a read, when the splitter
  // holds its size, until each word is handed to its client, poisoned words
  // included. The splitter takes no other read before the new room shows. Every
  // piece is reserved, so the count needs no correction when the host side closes.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      took <= '0;
      room <= {11'(RD_INBOUND), 11'(RING_INBOUND)};
    end else begin
      took <= {rd_take[4], |rd_take[3:0]};
      for (int q = 0; q < 2; q++)
        room[q] <= 11'(room[q] - (took[q] ? 11'(split_left) : 11'd0) + 11'(advance[q])
                       + 11'(lost_words[q]));
    end

  // while the host side is closed the pieces are only tracked, and filled with poison
  assign split_step    = split_state == Q_SPLIT && split_known && (!open || request_space);
  assign track_push    = {split_step && split_rd, split_step && !split_rd};
  assign request_push  = split_step && open;
  assign request_entry = {split_rd, split_addr[39:3], split_words};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      split_state  <= Q_IDLE;
      ring_turn    <= '0;
      split_client <= '0;
      split_rd     <= 1'b0;
      split_addr   <= '0;
      split_left   <= '0;
      split_words  <= '0;
      split_known  <= 1'b0;
      split_dead   <= 1'b0;
    end else begin
      // the size of the next piece is worked out a cycle after each step
      split_words <= piece(split_addr[11:3], split_left);
      split_known <= split_state == Q_SPLIT && !split_step;

      case (split_state)
        Q_IDLE:
          if (|rd_take) begin
            split_client <= take_client;
            split_rd     <= take_client[2];
            split_addr   <= {rd_req_addr[take_client][39:3], 3'b000};
            split_left   <= rd_req_beats[take_client];
            split_dead   <= rd_void[take_client];
            split_state  <= rd_req_beats[take_client] != 0 ? Q_SPLIT : Q_IDLE;
            if (!take_client[2]) ring_turn <= 2'(take_client[1:0] + 1'b1);
          end
        Q_SPLIT: begin
          if (rd_void[split_client]) split_dead <= 1'b1;
          if (split_step) begin
            split_addr <= 40'(split_addr + {split_words, 3'b000});
            split_left <= 8'(split_left - split_words);
            if (split_left == 8'(split_words)) split_state <= Q_IDLE;
          end
        end
        default: split_state <= Q_IDLE;
      endcase
    end

  // ---------------------------------------------------------------------------
  // Voided reads
  // A client's pieces leave its tracking queue in request order, so the pieces
  // void at a pulse are the oldest ones of that client, and a count of them is
  // enough. Their words are still taken from the inbound queue and dropped, which
  // keeps the other clients' words in step with their pieces.

  logic [1:0][2:0]  head_client;
  logic [1:0]       track_pop_any;
  logic [1:0]       lost_pop;
  logic [4:0][6:0]  tracked;
  logic [4:0][6:0]  dead;
  logic [4:0]       dead_any;
  logic [4:0]       blocked;
  logic [4:0]       dropping;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tracked <= '0;
      dead    <= '0;
    end else
      for (int c = 0; c < 5; c++) begin
        logic       pushed;
        logic       popped;
        logic [6:0] next;
        pushed = track_push[c == 4] && split_client == 3'(c);
        popped = track_pop_any[c == 4] && head_client[c == 4] == 3'(c);
        next   = 7'(tracked[c] + pushed - popped);
        tracked[c] <= next;
        if (rd_void[c]) dead[c] <= next;
        else dead[c] <= 7'(dead[c] + (pushed && split_dead) - (popped && dead_any[c]));
      end

  for (genvar c = 0; c < 5; c++) begin : g_dead
    assign dead_any[c] = dead[c] != 0;
    assign dropping[c] = dead_any[c] || blocked[c];
  end

  // Lost pieces
  // A piece that the accelerator will never answer leaves its tracking queue at a
  // skip mark. Its client is then blocked, and its words are dropped like void
  // ones until its next rd_void, because the client would take the words of its
  // later pieces in place of the lost one. A piece already void needs no block.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) blocked <= '0;
    else
      for (int c = 0; c < 5; c++)
        if (rd_void[c]) blocked[c] <= 1'b0;
        else if (lost_pop[c == 4] && head_client[c == 4] == 3'(c) && !dead_any[c])
          blocked[c] <= 1'b1;

  // ---------------------------------------------------------------------------
  // Read data delivery
  // Each inbound queue has its own tracking queue and a two-entry output stage,
  // so that a client's ready reaches no further than the stage. Ring words keep
  // request order among themselves, and a recursive-doubling word goes first
  // whenever client 4 can take it.

  logic [1:0]       out_empty;
  logic [1:0][67:0] out_head;
  logic [1:0]       out_head_dead;
  logic [1:0]       out_pop;
  logic [1:0]       out_live;
  logic [1:0]       out_drop;
  logic             pick_rd;

  for (genvar q = 0; q < 2; q++) begin : g_read
    localparam int TRACKS = q == 1 ? RD_TRACKS : RING_TRACKS;

    logic                       track_pop;
    logic                       track_empty;
    logic [$clog2(TRACKS+1)-1:0] count;
    logic [6:0]                 track_count;
    logic [2:0]                 track_client;
    logic [6:0]                 track_words;
    logic [6:0]                 delivered;
    logic [6:0]                 void_left;
    logic                       filling;
    logic                       head_void;
    logic                       out_full;
    logic [67:0]                out_push_entry;
    logic                       in_marker;
    logic                       in_last;
    logic                       dead_head;
    logic                       in_skip;
    logic [4:0]                 lost_left;
    logic                       lost_waiting;

    fifo_small #(.WIDTH(10), .DEPTH(TRACKS)) u_track (
      .clk      (clk),
      .rst_n    (rst_n),
      .clear    (1'b0),
      .push     (track_push[q]),
      .push_data({split_client, split_words}),
      .pop      (track_pop),
      .head     ({track_client, track_words}),
      .empty    (track_empty),
      .full     (),
      .count    (count)
    );

    assign track_count    = 7'(count);
    assign track_room[q]  = int'(count) <= TRACKS - MAX_PIECES;
    assign head_client[q] = track_client;
    assign dead_head      = dropping[track_client];
    assign head_void      = void_left != 0;
    assign in_marker      = in_entry[q][65];
    assign in_last        = in_entry[q][64];
    assign in_skip        = in_marker && in_last;

    // The entry is {client, poison, word}, and a marker is consumed without a beat.
    // A poisoned word keeps whatever data it has here and is zeroed on the way out.
    assign out_push_entry = {track_client, head_void || filling, in_entry[q][63:0]};

    // A word of a voided piece is dropped here and needs no room in the stage. A
    // skip mark is taken like a fill mark, and the pieces it counts then leave one
    // a cycle, after the fill if it asks for one.
    always_comb begin
      advance[q] = 1'b0;
      in_pop[q]  = 1'b0;
      if (!track_empty && (dead_head || !out_full)) begin
        if (head_void || filling)
          advance[q] = 1'b1;
        else if (!lost_waiting && in_valid[q] && !in_marker) begin
          advance[q] = 1'b1;
          in_pop[q]  = 1'b1;
        end
      end
      if (!track_empty && !lost_waiting && !head_void && !filling && in_valid[q] && in_marker)
        in_pop[q] = 1'b1;
    end

    assign lost_pop[q]      = lost_waiting && !track_empty && !head_void && !filling;
    assign lost_words[q]    = lost_pop[q] ? track_words : 7'd0;
    assign out_push[q]      = advance[q] && !dead_head;
    assign track_pop        = (advance[q] && 7'(delivered + 1'b1) == track_words) || lost_pop[q];
    assign track_pop_any[q] = track_pop;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        delivered <= '0;
        filling   <= 1'b0;
        void_left <= '0;
        lost_left <= '0;
        lost_waiting <= 1'b0;
      end else begin
        if (track_pop) begin
          delivered <= '0;
          filling   <= 1'b0;
        end else begin
          if (advance[q]) delivered <= 7'(delivered + 1'b1);
          if (in_pop[q] && in_skip) filling <= in_entry[q][5];
          else if (in_pop[q] && (in_marker || in_last)) filling <= 1'b1;
        end

        // The count of a skip mark, cleared with the inbound queue when the host side
        // closes. A mark never counts zero pieces.
        if (!open) begin
          lost_left    <= '0;
          lost_waiting <= 1'b0;
        end else if (in_pop[q] && in_skip) begin
          lost_left    <= in_entry[q][4:0];
          lost_waiting <= 1'b1;
        end else if (lost_pop[q]) begin
          lost_left    <= 5'(lost_left - 1'b1);
          lost_waiting <= lost_left != 5'd1;
        end

        // pieces tracked while the host side is closed will get no answer
        if (!open)
          void_left <= 7'(track_count + track_push[q] - track_pop);
        else if (track_pop && void_left != 0)
          void_left <= 7'(void_left - 1'b1);
      end

    // Output stage, a head register and a spare behind it. A word whose client
    // voids its reads while it waits here is marked and popped unseen.
    logic [67:0] out_spare;
    logic        out_spare_dead;
    logic [1:0]  out_count;
    logic        push_dead;
    logic        kill_head;
    logic        kill_spare;

    assign out_empty[q] = out_count == 2'd0;
    assign out_full     = out_count == 2'd2;
    assign push_dead    = rd_void[track_client];
    assign kill_head    = !out_empty[q] && rd_void[out_head[q][67:65]];
    assign kill_spare   = out_full && rd_void[out_spare[67:65]];
    assign out_live[q]  = !out_empty[q] && !out_head_dead[q] && !kill_head;
    assign out_drop[q]  = !out_empty[q] && out_head_dead[q];

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        out_head_dead[q] <= 1'b0;
        out_spare_dead   <= 1'b0;
      end else begin
        if (out_push[q]) out_spare_dead <= push_dead;
        else if (kill_spare) out_spare_dead <= 1'b1;
        if (out_pop[q] && out_full)
          out_head_dead[q] <= out_spare_dead || kill_spare;
        else if (out_push[q] && (out_empty[q] || out_pop[q]))
          out_head_dead[q] <= push_dead;
        else if (kill_head)
          out_head_dead[q] <= 1'b1;
      end

    always_ff @(posedge clk) begin
      if (out_push[q]) out_spare <= out_push_entry;
      if (out_pop[q] && out_full)
        out_head[q] <= out_spare;
      else if (out_push[q] && (out_empty[q] || out_pop[q]))
        out_head[q] <= out_push_entry;
    end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) out_count <= '0;
      else        out_count <= 2'(out_count + out_push[q] - out_pop[q]);
  end

  assign pick_rd        = out_live[1] && rd_data_ready[4];
  assign out_pop[1]     = pick_rd || out_drop[1];
  assign out_pop[0]     = out_drop[0]
                          || (!pick_rd && out_live[0] && rd_data_ready[out_head[0][67:65]]);
  assign rd_data_poison = pick_rd ? out_head[1][64] : out_head[0][64];
  assign rd_data        = rd_data_poison ? 64'd0 : pick_rd ? out_head[1][63:0] : out_head[0][63:0];

  always_comb begin
    rd_data_valid = '0;
    if (pick_rd)          rd_data_valid[4] = 1'b1;
    else if (out_live[0]) rd_data_valid[out_head[0][67:65]] = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Records

  typedef enum logic [2:0] {E_IDLE, E_DISCARD, E_ACK, E_PLACE, E_NOTICE, E_MARK} event_e;

  event_e       event_state;
  logic [127:0] record;
  logic         record_ordered;
  logic         record_send;
  logic [4:0]   record_aborted;
  logic         record_rd;
  logic         record_note;
  logic [1:0]   marks_left;
  logic         ring_insert_done;
  logic         rd_insert_done;
  logic         ring_insert;
  logic         rd_insert;
  logic         ring_insert_marker;
  logic         rd_insert_marker;
  logic         ring_insert_notice;
  logic         rd_insert_notice;

  // Aborted parts of a completion, part-abort or late-abort record. Statuses 14 and
  // 15 name parts the record says nothing about.
  function automatic logic [4:0] aborted(input logic [63:0] word0);
    logic [4:0] mask;
    logic [3:0] status;
    for (int p = 0; p < 5; p++) begin
      status  = p < 4 ? word0[23-4*p -: 4] : word0[7:4];
      mask[p] = status != 4'd0 && status < 4'd14;
    end
    return word0[3:0] inside {4'd1, 4'd3, 4'd4} ? mask : 5'd0;
  endfunction

  assign evt_ready     = event_state == E_IDLE && open;
  assign discard_valid = event_state == E_DISCARD;
  assign discard_entry = {record_aborted, record[31:24]};

  // an ordered record goes to the queue of its algorithm, recursive doubling for alg 2
  assign ring_insert        = (event_state == E_PLACE && record_ordered && !record_rd)
                              || (event_state == E_MARK && marks_left[0]);
  assign rd_insert          = (event_state == E_PLACE && record_ordered && record_rd)
                              || (event_state == E_MARK && marks_left[1]);
  assign ring_insert_marker = event_state == E_MARK || !record_send;
  assign rd_insert_marker   = event_state == E_MARK || !record_send;
  assign ring_insert_notice = event_state == E_PLACE;
  assign rd_insert_notice   = event_state == E_PLACE;

  assign event_push  = event_state == E_PLACE && !record_ordered && record_send
                       && !record_note && event_space && open;
  assign event_entry = record;
  assign note_entry  = record;

  // A held record with no writes ahead of it is announced here, one whose writes
  // are queued comes back from the packet layer as its marker passes. Each sent
  // part-abort or late-abort record is announced as the final count steps, by
  // the kind and collective of those out, so one of another kind or collective
  // waits until all are announced. Control sends none such meanwhile.
  logic       direct_notice;
  logic [3:0] notes_sent;
  logic [3:0] notes_passed;
  logic       note_passed;
  logic [3:0] note_kind;
  logic [7:0] note_seq;

  assign note_push = event_state == E_PLACE && !record_ordered && record_send && record_note
                     && note_space && open
                     && (notes_sent == notes_passed
                         || record[3:0] == note_kind && record[31:24] == note_seq);

  assign direct_notice   = event_state == E_NOTICE && !notice_valid;
  assign note_passed     = open && notes_passed != note_final && !notice_valid
                           && event_state != E_NOTICE;
  assign evt_passed      = notice_valid || direct_notice || note_passed;
  assign evt_passed_kind = notice_valid ? notice_entry[11:8] : direct_notice ? record[3:0] : note_kind;
  assign evt_passed_seq  = notice_valid ? notice_entry[7:0] : direct_notice ? record[31:24] : note_seq;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      notes_sent   <= '0;
      notes_passed <= '0;
      note_kind    <= '0;
      note_seq     <= '0;
    end else begin
      if (!open)            notes_passed <= note_final;
      else if (note_passed) notes_passed <= 4'(notes_passed + 1'b1);
      if (!open)          notes_sent <= note_final;
      else if (note_push) notes_sent <= 4'(notes_sent + 1'b1);
      if (note_push) begin
        note_kind <= record[3:0];
        note_seq  <= record[31:24];
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      event_state    <= E_IDLE;
      record         <= '0;
      record_ordered <= 1'b0;
      record_aborted <= '0;
      record_rd      <= 1'b0;
      record_note    <= 1'b0;
      record_send    <= 1'b1;
      marks_left     <= '0;
    end else if (!open) event_state <= E_IDLE;
    else
      case (event_state)
        E_IDLE:
          if (evt_valid) begin
            record         <= evt_data;
            record_ordered <= evt_ordered;
            record_send    <= evt_send;
            record_aborted <= aborted(evt_data[63:0]);
            record_rd      <= evt_data[41:40] == 2'd2;
            record_note    <= evt_data[3:0] inside {4'd3, 4'd4};
            event_state    <= aborted(evt_data[63:0]) != 0 ? E_DISCARD : E_PLACE;
          end
        E_DISCARD: if (discard_ready) event_state <= E_ACK;
        // the entries are in place once the answer is back
        E_ACK: if (discard_ready) event_state <= E_PLACE;
        E_PLACE:
          if (record_ordered) begin
            if ((record_rd && rd_insert_done) || (!record_rd && ring_insert_done))
              event_state <= E_IDLE;
          end else if (event_push || note_push || !record_send) begin
            marks_left  <= {record_aborted[4], |record_aborted[3:0]};
            event_state <= !record_send ? E_NOTICE : record_aborted != 0 ? E_MARK : E_IDLE;
          end
        E_NOTICE:
          if (direct_notice) event_state <= record_aborted != 0 ? E_MARK : E_IDLE;
        E_MARK: begin
          if (ring_insert_done) marks_left[0] <= 1'b0;
          if (rd_insert_done)   marks_left[1] <= 1'b0;
          if ((marks_left & ~{rd_insert_done, ring_insert_done}) == 2'b00) event_state <= E_IDLE;
        end
        default: event_state <= E_IDLE;
      endcase

  // ---------------------------------------------------------------------------
  // Writers

  host_dma_writer #(.CLIENTS(4)) u_ring_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .open           (open),
    .req_valid      (wr_req_valid[3:0]),
    .req_ready      (wr_req_ready[3:0]),
    .req_addr       (wr_req_addr[3:0]),
    .req_beats      (wr_req_beats[3:0]),
    .req_last_bytes (wr_req_last_bytes[3:0]),
    .req_coll_seq   (wr_coll_seq[3:0]),
    .data_valid     (wr_data_valid[3:0]),
    .data_ready     (wr_data_ready[3:0]),
    .data           (wr_data[3:0]),
    .insert         (ring_insert),
    .insert_marker  (ring_insert_marker),
    .insert_notice  (ring_insert_notice),
    .insert_record  (record),
    .insert_aborted (record_aborted),
    .insert_done    (ring_insert_done),
    .push           (ring_push),
    .entry          (ring_entry[65:0]),
    .entry_part     (ring_entry[67:66]),
    .space          (ring_space)
  );

  host_dma_writer #(.CLIENTS(1)) u_rd_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .open           (open),
    .req_valid      (wr_req_valid[4]),
    .req_ready      (wr_req_ready[4]),
    .req_addr       (wr_req_addr[4]),
    .req_beats      (wr_req_beats[4]),
    .req_last_bytes (wr_req_last_bytes[4]),
    .req_coll_seq   (wr_coll_seq[4]),
    .data_valid     (wr_data_valid[4]),
    .data_ready     (wr_data_ready[4]),
    .data           (wr_data[4]),
    .insert         (rd_insert),
    .insert_marker  (rd_insert_marker),
    .insert_notice  (rd_insert_notice),
    .insert_record  (record),
    .insert_aborted (record_aborted),
    .insert_done    (rd_insert_done),
    .push           (rd_push),
    .entry          (rd_entry),
    .entry_part     (),
    .space          (rd_space)
  );

  // ---------------------------------------------------------------------------
  // Register bus master

  typedef enum logic [1:0] {B_IDLE, B_DECODE, B_BUS, B_ANSWER} bus_e;

  bus_e        bus_state;
  logic        bus_wait;
  logic        bus_write;
  logic [11:0] bus_addr;
  logic [63:0] bus_data;
  logic [1:0]  bus_code;
  logic        unmapped_write;
  logic        bus_take_write;
  logic        bus_take_read;
  logic        bus_clear;

  // Register map of the interface specification
  function automatic logic mapped(input logic [11:0] addr);
    logic [8:0] word;
    word = addr[11:3];
    return addr[2:0] == 3'd0 && (
             word <= 9'h005                       // ID to ECC_INJECT
             || (word >= 9'h008 && word <= 9'h00C) // descriptor registers
             || word == 9'h010 || word == 9'h011   // COMPLETION, COMPLETION_TIME
             || (word >= 9'h020 && word <= 9'h03F) // EDGE_TABLE
             || (word >= 9'h040 && word <= 9'h043) // LINK_CRC_ERRORS
             || (word >= 9'h048 && word <= 9'h04B) // LINK_REPLAYS
             || (word >= 9'h050 && word <= 9'h053) // LINK_DOWNS
             || (word >= 9'h058 && word <= 9'h05C) // ECC_CORRECTED
             || (word >= 9'h060 && word <= 9'h064) // ECC_UNCORRECTED
             || word == 9'h068);                   // HOST_ERRORS
  endfunction

  assign reg_valid        = bus_state == B_BUS && !bus_wait;
  assign reg_write        = bus_write;
  assign reg_addr         = bus_addr;
  assign reg_wdata        = bus_data;
  assign reg_answer_valid = bus_state == B_ANSWER;
  assign reg_answer_entry = {bus_code, bus_data};
  assign unmapped_write   = bus_state == B_DECODE && bus_write && !mapped(bus_addr);

  // The data register takes write data or read data, and is cleared otherwise
  assign bus_take_write = bus_state == B_IDLE && reg_request && reg_request_entry[76];
  assign bus_take_read  = bus_state == B_BUS && reg_rvalid && !bus_write;
  assign bus_clear      = (bus_state == B_IDLE && reg_request)
                          || (bus_state == B_DECODE && !mapped(bus_addr))
                          || (bus_state == B_BUS && reg_rvalid);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) bus_data <= '0;
    else if (bus_clear)
      bus_data <= ({64{bus_take_write}} & reg_request_entry[63:0])
                  | ({64{bus_take_read}} & reg_rdata);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bus_state <= B_IDLE;
      bus_wait  <= 1'b0;
      bus_write <= 1'b0;
      bus_addr  <= '0;
      bus_code  <= '0;
    end else
      case (bus_state)
        B_IDLE:
          if (reg_request) begin
            bus_write <= reg_request_entry[76];
            bus_addr  <= reg_request_entry[75:64];
            bus_wait  <= 1'b0;
            bus_state <= B_DECODE;
          end
        B_DECODE:
          if (mapped(bus_addr)) bus_state <= B_BUS;
          else begin
            bus_code  <= CODE_NO_REG;
            bus_state <= B_ANSWER;
          end
        // every request on the bus, read or write, is answered by one reg_rvalid
        B_BUS: begin
          bus_wait <= 1'b1;
          if (reg_rvalid) begin
            bus_code  <= CODE_OK;
            bus_state <= B_ANSWER;
          end
        end
        B_ANSWER: if (reg_answer_ready) bus_state <= B_IDLE;
        default: bus_state <= B_IDLE;
      endcase

  // ---------------------------------------------------------------------------
  // HOST_ERRORS: errors seen by the packet layer and writes to missing registers

  // The step is registered first, and the count stops at all ones. A write to a
  // missing register is counted a cycle after its decode.
  logic [15:0] error_seen;
  logic [16:0] error_step;
  logic [32:0] error_sum;
  logic        unmapped_seen;

  assign error_sum = 33'(host_errors) + 33'(error_step);

  // Two events can come in one cycle, so the pulses are spread out
  logic [7:0] error_owed;

  assign host_error = error_owed != 0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) error_owed <= '0;
    else        error_owed <= 8'(error_owed + 8'(error_step) - 8'(host_error));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      error_seen    <= '0;
      unmapped_seen <= 1'b0;
      error_step    <= '0;
      host_errors   <= '0;
    end else begin
      error_seen    <= host_error_count;
      unmapped_seen <= unmapped_write;
      error_step    <= open ? 17'(16'(host_error_count - error_seen)) + 17'(unmapped_seen) : 17'd0;
      if (counters_clear)      host_errors <= 32'(error_step);
      else if (error_sum[32])  host_errors <= 32'hFFFF_FFFF;
      else                     host_errors <= error_sum[31:0];
    end

endmodule
