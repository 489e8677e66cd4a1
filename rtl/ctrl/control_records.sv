// Completion, part-abort, late-abort and link records on their way to the
// accelerator. Completions and records of invalid posts wait in a block RAM
// queue. Part-abort and late-abort records wait in a few places beside it,
// where a later record of the same kind and collective is merged into the
// waiting one, and link records wait one per link. Link records go first, then
// part-abort and late-abort records, then the queue. With completion_push set each
// record leaves as an event packet. With it clear, a record that follows
// result writes or names aborted parts is handed to the host DMA with evt_send
// low and kept in a small held store until evt_passed names it, and only then
// can COMPLETION return it. Other records pass the held store at once. A
// part-abort or late-abort record that passes while an earlier one of its kind
// and collective waits there for COMPLETION is merged into that one. In push
// mode the host side merges it into one that waits for its packet, so only one
// collective's part-abort or late-abort records are out at a time, counted
// until evt_passed names each.
module control_records
  import ar_pkg::*;
  import control_pkg::*;
#(
  parameter int DEPTH = 64,
  parameter int HELD  = 8,
  parameter int NOTES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      host_reset,
  input  logic                      completion_push,

  // completions of accepted posts, each holding a descriptor slot
  input  logic                      completion_valid,
  input  logic [RECORD_W-1:0]       completion_word,
  input  logic [TIME_W-1:0]         completion_elapsed,
  input  logic                      completion_ordered,

  // records of invalid posts, which hold no slot
  input  logic                      invalid_valid,
  output logic                      invalid_ready,
  output logic                      invalid_room,
  input  logic [RECORD_W-1:0]       invalid_word,

  // part-abort and late-abort records
  input  logic                      note_valid,
  output logic                      note_ready,
  input  logic [RECORD_W-1:0]       note_word,
  input  logic [TIME_W-1:0]         note_elapsed,

  input  logic [LINKS-1:0]          link_up,
  input  logic [LINKS-1:0]          link_miscabled,
  input  logic [LINKS-1:0][3:0]     link_peer,

  // descriptor slots
  input  logic                      reserve,
  output logic [4:0]                free,

  // delivery through the host DMA
  output logic                      evt_valid,
  input  logic                      evt_ready,
  output logic                      evt_ordered,
  output logic                      evt_send,
  output logic [127:0]              evt_data,
  input  logic                      evt_passed,
  input  logic [3:0]                evt_passed_kind,
  input  logic [7:0]                evt_passed_seq,

  // delivery through COMPLETION
  input  logic                      pop,
  output logic [63:0]               pop_word,
  output logic [63:0]               completion_time
);

  localparam int HELD_W = $clog2(HELD);
  localparam int NOTE_W = $clog2(NOTES);

  // A COMPLETION read is carried out here a cycle after the register block
  // takes it, which its answer leaves room for
  logic pop_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) pop_seen <= 1'b0;
    else        pop_seen <= pop && !host_reset;

  // The delivery mode is taken a cycle late, so that the registered choices
  // of the places below are formed with the mode they are used in
  logic push_mode;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) push_mode <= 1'b1;
    else        push_mode <= completion_push;

  // Status fields of a later part-abort or late-abort record replace those of
  // the waiting one, except where the later one says 14 or 15, and the summary
  // is formed again
  function automatic logic [RECORD_W-1:0] merged(input logic [RECORD_W-1:0] waiting,
                                                 input logic [RECORD_W-1:0] later);
    logic [RECORD_W-1:0] word;
    logic [3:0]          field;
    word = later;
    word[35:32] = '0;
    for (int p = 0; p < PARTS; p++) begin
      field = later[4 + 4*p +: 4];
      if (field >= STATUS_NONE) word[4 + 4*p +: 4] = waiting[4 + 4*p +: 4];
    end
    for (int p = 0; p < PARTS; p++) begin
      field = word[4 + 4*p +: 4];
      if (field != '0 && field < STATUS_NONE) word[35:32] = field;
    end
    return word;
  endfunction

  typedef struct packed {
    logic                holds_slot;
    logic                ordered;
    logic [RECORD_W-1:0] word;
    logic [TIME_W-1:0]   elapsed;
  } entry_t;

  // Release queue

  entry_t                      push_entry;
  logic                        push;
  entry_t                      queued_entry;
  logic                        queued;
  entry_t                      queue_head;
  logic                        queue_empty;
  logic [$clog2(DEPTH+1)-1:0]  queue_count;
  logic                        queue_pop;

  // Slots: used until the record is delivered. Records of accepted posts not
  // yet queued keep room in the queue, and the other records need what is left.
  logic [4:0] used;
  logic [4:0] outside;
  logic       reserved;
  logic       room;

  assign free          = 5'(SLOTS) - used;
  logic       staged_valid;
  logic       note_spill;
  logic                in_valid;
  logic [RECORD_W-1:0] in_word;
  logic [TIME_W-1:0]   in_elapsed;

  // The room is registered, and a reservation reaches outside two cycles
  // after its post, so three places are kept spare for the pushes that the
  // counts do not show yet
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) room <= 1'b0;
    else        room <= 7'(queue_count) + 7'(queued) + 7'(staged_valid) + 7'(outside) + 7'd3
                        < 7'(DEPTH);

  assign invalid_room  = room;
  assign invalid_ready = !completion_valid && !note_spill && room;
  assign push          = completion_valid || note_spill || invalid_valid && invalid_ready;

  always_comb
    if (completion_valid)
      push_entry = '{holds_slot: 1'b1, ordered: completion_ordered, word: completion_word,
                     elapsed: completion_elapsed};
    else if (note_spill)
      push_entry = '{holds_slot: 1'b0, ordered: 1'b0, word: in_word, elapsed: in_elapsed};
    else
      push_entry = '{holds_slot: 1'b0, ordered: 1'b0, word: invalid_word, elapsed: '0};

  // Part-abort and late-abort records waiting. A record from the dispatch is
  // taken into a register, compared with the places in the next cycle and
  // placed in the one after, and a pop of a place in between makes it compare
  // again.
  logic                             in_checked;
  logic                             in_match;
  logic [NOTE_W-1:0]                in_place;
  logic                             in_free;
  logic [NOTE_W-1:0]                in_free_place;
  logic                             in_act;
  logic [NOTES-1:0]                 note_used;
  logic [NOTES-1:0][RECORD_W-1:0]   note_words;
  logic [NOTES-1:0][TIME_W-1:0]     note_times;
  logic                             note_match;
  logic [NOTE_W-1:0]                note_place;
  logic                             note_free;
  logic [NOTE_W-1:0]                note_free_place;
  logic                             note_any;
  logic [NOTE_W-1:0]                note_first;
  logic                             note_take;
  logic [NOTES-1:0]                 note_fit_now;
  logic [NOTES-1:0]                 note_fit;

  always_comb begin
    note_match      = 1'b0;
    note_place      = '0;
    note_free       = 1'b0;
    note_free_place = '0;
    for (int i = NOTES - 1; i >= 0; i--) begin
      if (note_used[i] && note_words[i][3:0] == in_word[3:0]
          && note_words[i][31:24] == in_word[31:24]) begin
        note_match = 1'b1;
        note_place = NOTE_W'(i);
      end
      if (!note_used[i]) begin
        note_free       = 1'b1;
        note_free_place = NOTE_W'(i);
      end
    end
  end

  // The first place to offer is registered, formed from the places as they
  // will be in the next cycle. A place of the collective whose records are out
  // goes first, judged from the words as they are now, so a place opened in
  // the same cycle can be passed over once. The choice is formed both with and
  // without a take of the first place, and the take, which comes late, only
  // selects between them.
  function automatic logic [NOTE_W-1:0] first_note(input logic [NOTES-1:0] in_use,
                                                   input logic [NOTES-1:0] fit,
                                                   input logic [NOTE_W-1:0] current);
    logic [NOTE_W-1:0] place;
    place = current;
    for (int i = NOTES - 1; i >= 0; i--)
      if (in_use[i]) place = NOTE_W'(i);
    for (int i = NOTES - 1; i >= 0; i--)
      if (in_use[i] && fit[i]) place = NOTE_W'(i);
    return place;
  endfunction

  logic [NOTES-1:0] note_used_kept;
  logic [NOTES-1:0] note_used_taken;

  always_comb begin
    note_used_kept  = note_used;
    note_used_taken = note_used;
    note_used_taken[note_first] = 1'b0;
    if (in_act && !in_match && in_free) begin
      note_used_kept[in_free_place]  = 1'b1;
      note_used_taken[in_free_place] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      note_any   <= 1'b0;
      note_first <= '0;
    end else if (host_reset) begin
      note_any <= 1'b0;
    end else if (note_take) begin
      note_any   <= note_used_taken != '0;
      note_first <= first_note(note_used_taken, note_fit_now, note_first);
    end else begin
      note_any   <= note_used_kept != '0;
      note_first <= first_note(note_used_kept, note_fit_now, note_first);
    end

  // the word a record leaves in its place, merged or new
  logic [NOTE_W-1:0]   in_target;
  logic [RECORD_W-1:0] in_result;

  assign in_target = in_match ? in_place : in_free_place;
  assign in_result = in_match ? merged(note_words[in_place], in_word) : in_word;

  // With every place in use a record that matches none goes to the queue, and
  // merges only once it reaches the held store
  assign note_ready = !in_valid;
  assign in_act     = in_checked;
  assign note_spill = in_act && !in_match && !in_free && !completion_valid && room;

  // a push reaches the queue a cycle later, and the room counts it meanwhile
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queued       <= 1'b0;
      queued_entry <= '0;
    end else begin
      queued       <= push && !host_reset;
      queued_entry <= push_entry;
    end

  control_record_queue #(.WIDTH($bits(entry_t)), .DEPTH(DEPTH)) u_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (host_reset),
    .push     (queued),
    .push_data(queued_entry),
    .pop      (queue_pop),
    .head     (queue_head),
    .empty    (queue_empty),
    .full     (),
    .count    (queue_count)
  );

  // The queue head is staged in registers, off the block RAM's output, and is
  // classified a cycle later. A record needs the host DMA when it follows
  // writes, or when it names aborted parts, whose queued writes the DMA must
  // discard first. The others go straight to COMPLETION in polled mode.
  entry_t staged;
  logic   staged_checked;
  logic   staged_direct;
  logic   staged_take;
  logic   stage_load;
  logic   staged_aborted;

  assign stage_load = !queue_empty && !staged_valid;
  assign queue_pop  = stage_load;

  always_comb begin
    staged_aborted = 1'b0;
    for (int p = 0; p < PARTS; p++)
      if (staged.word[4 + 4*p +: 4] != '0 && staged.word[4 + 4*p +: 4] < STATUS_NONE)
        staged_aborted = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      staged_valid   <= 1'b0;
      staged_checked <= 1'b0;
      staged_direct  <= 1'b0;
      staged         <= '0;
    end else begin
      staged_checked <= staged_valid && !staged_take;
      staged_direct  <= !staged.ordered
                        && !(staged.word[3:0] inside {KIND_COMPLETION, KIND_ABORT, KIND_LATE}
                             && staged_aborted);
      if (host_reset) begin
        staged_valid   <= 1'b0;
        staged_checked <= 1'b0;
      end else if (stage_load) begin
        staged_valid <= 1'b1;
        staged       <= queue_head;
      end else if (staged_take) begin
        staged_valid   <= 1'b0;
        staged_checked <= 1'b0;
      end
    end

  // Held store for polled mode. Each place keeps the kind and sequence number
  // that evt_passed will name, and the record itself in LUT RAM, word 0 apart
  // from the rest because a merge rewrites only word 0. Places whose record
  // has passed wait in order in a small queue of place numbers.
  typedef struct packed {
    logic              holds_slot;
    logic [TIME_W-1:0] elapsed;
  } held_t;

  logic [HELD-1:0]        held_used;
  logic [HELD-1:0]        held_passed;
  logic [HELD-1:0][3:0]   held_kind;
  logic [HELD-1:0][7:0]   held_seq;
  held_t                  held_store [HELD];
  logic [RECORD_W-1:0]    held_word [HELD];
  logic [HELD_W-1:0]      held_free;
  logic                   held_room;
  logic                   hold_take;

  // The first free place and the room are registered, formed both with and
  // without a hold, which selects late. A place freed by a pop or a merge is
  // left out until the cycle after, so the choice does not wait for the ready
  // queue's read. It is then offered a cycle later than it could be, which
  // only matters while all places are in use.
  function automatic logic [HELD_W-1:0] first_free(input logic [HELD-1:0] in_use,
                                                   input logic [HELD_W-1:0] current);
    logic [HELD_W-1:0] place;
    place = current;
    for (int i = HELD - 1; i >= 0; i--)
      if (!in_use[i]) place = HELD_W'(i);
    return place;
  endfunction

  logic [HELD-1:0] held_used_taken;

  assign held_used_taken = held_used | HELD'(1) << held_free;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      held_free <= '0;
      held_room <= 1'b1;
    end else if (host_reset) begin
      held_free <= '0;
      held_room <= 1'b1;
    end else if (hold_take) begin
      held_room <= held_used_taken != '1;
      held_free <= first_free(held_used_taken, held_free);
    end else begin
      held_room <= held_used != '1;
      held_free <= first_free(held_used, held_free);
    end

  // A pass is matched in the cycle after it arrives, and the matched place
  // moves to the ready queue a cycle later. A part-abort or late-abort record
  // that finds one of its kind and collective already passed is merged into
  // that one instead, unless COMPLETION pops it in that cycle.
  logic              passed;
  logic [3:0]        passed_kind;
  logic [7:0]        passed_seq;
  logic              passed_hit;
  logic [HELD_W-1:0] passed_place;
  logic              passed_go;
  logic [HELD_W-1:0] passed_go_place;
  logic              shown_hit;
  logic [HELD_W-1:0] shown_place;
  logic              merge_found;
  logic [HELD_W-1:0] merge_place;
  logic              merging;
  logic              unpassed_found;
  logic              unpassed_seen;
  logic              note_held;
  logic              note_unpassed;

  always_comb begin
    passed_hit   = 1'b0;
    passed_place = '0;
    shown_hit    = 1'b0;
    shown_place  = '0;
    for (int i = HELD - 1; i >= 0; i--) begin
      if (held_used[i] && held_kind[i] == passed_kind && held_seq[i] == passed_seq) begin
        if (!held_passed[i]) begin
          passed_hit   = 1'b1;
          passed_place = HELD_W'(i);
        end else if (passed_kind inside {KIND_ABORT, KIND_LATE}) begin
          shown_hit   = 1'b1;
          shown_place = HELD_W'(i);
        end
      end
    end
  end

  // Part-abort and late-abort records always name an aborted part, so only a
  // record from the queue can be direct. A record is not taken from a place
  // while the dispatch offers one that could merge into it.
  logic   head_direct;
  logic   note_offer;
  logic   candidate_note;
  entry_t candidate;

  assign note_offer     = note_any && !in_valid;
  assign candidate_note = note_any || staged.word[3:0] inside {KIND_ABORT, KIND_LATE};
  assign head_direct    = !note_any && staged_direct;
  assign candidate      = note_any ? '{holds_slot: 1'b0, ordered: 1'b0, word: note_words[note_first],
                                       elapsed: note_times[note_first]}
                                   : staged;

  // Part-abort and late-abort records sent and not yet named by evt_passed.
  // While any is out, only records of its kind and collective are sent, so that
  // a later one reaches the host side while the earlier one can still take it,
  // and a record of these kinds is held only once none is out.
  logic [2:0] out_count;
  logic [3:0] out_kind;
  logic [7:0] out_seq;
  logic       note_fits;
  logic       staged_fits;
  logic       out_send;
  logic       out_passed;

  always_comb
    for (int i = 0; i < NOTES; i++)
      note_fit_now[i] = out_count == '0
                        || note_words[i][3:0] == out_kind && note_words[i][31:24] == out_seq;

  // The fit of each place is registered for the send decision, formed from the
  // place's word and the count as they will be. A send changes the kind and
  // collective out, but the event register is full in the next cycle, so no
  // send can use the stale fit.
  logic in_fits;
  logic out_clear;

  assign in_fits   = in_word[3:0] == out_kind && in_word[31:24] == out_seq;
  assign out_clear = out_count == '0 || out_count == 3'd1 && out_passed;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) note_fit <= '1;
    else
      for (int i = 0; i < NOTES; i++)
        note_fit[i] <= host_reset || out_clear
                       || (in_act && !in_match && in_free && in_free_place == NOTE_W'(i)
                           ? in_fits
                           : note_words[i][3:0] == out_kind && note_words[i][31:24] == out_seq);

  assign note_fits   = !note_unpassed && note_fit[note_first];
  assign staged_fits = !note_unpassed
                       && (out_count == '0 || staged.word[3:0] == out_kind
                                              && staged.word[31:24] == out_seq);

  logic              ready_pop;
  logic [HELD_W-1:0] ready_place;
  logic              ready_empty;
  held_t               ready_entry;
  logic [RECORD_W-1:0] ready_word;

  fifo_small #(.WIDTH(HELD_W), .DEPTH(HELD)) u_ready (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (host_reset),
    .push     (passed_go && !merging || hold_take && head_direct),
    .push_data(passed_go ? passed_go_place : held_free),
    .pop      (ready_pop),
    .head     (ready_place),
    .empty    (ready_empty),
    .full     (),
    .count    ()
  );

  assign ready_entry = held_store[ready_place];
  assign ready_word  = held_word[ready_place];

  // Link records waiting
  logic [LINKS-1:0]       link_pending;
  logic [LINKS-1:0][7:0]  link_changes;
  logic [LINKS-1:0]       last_up;
  logic [LINKS-1:0]       last_miscabled;
  logic [1:0]             link_index;
  logic [63:0]            link_word;

  always_comb begin
    link_index = '0;
    for (int d = LINKS - 1; d >= 0; d--)
      if (link_pending[d]) link_index = 2'(d);
    link_word        = '0;
    link_word[3:0]   = KIND_LINK;
    link_word[5:4]   = link_index;
    link_word[8]     = link_up[link_index];
    link_word[9]     = link_miscabled[link_index];
    link_word[15:12] = link_peer[link_index];
    link_word[23:16] = link_changes[link_index];
  end

  // Delivery. A link record goes first, then a record that has passed, then a
  // part-abort or late-abort record, then the head of the queue. In polled mode
  // the last two only move to the held store.
  logic pick_link;
  logic pick_ready;
  logic pick_note;
  logic pick_queue;
  logic send_free;
  logic send_slot;
  logic serve_slot;
  logic send_take;
  logic poll_take;
  logic evt_holds;
  logic delivered;
  logic delivered_seen;

  assign pick_link  = link_pending != '0;
  assign pick_ready = !pick_link && !ready_empty;
  assign pick_note  = !pick_link && ready_empty && note_offer && note_fits;
  assign pick_queue = !pick_link && ready_empty && !note_any && staged_valid
                      && (!candidate_note || staged_fits);
  assign send_free  = !evt_valid;

  // Each take is formed from its own pick and the slot, rather than from
  // send_take, to keep the fit of the places out of the pops and the held store
  assign send_slot  = push_mode && send_free;
  assign serve_slot = push_mode ? send_free : pop_seen;

  assign send_take = send_slot && (pick_link || pick_ready || pick_note || pick_queue);
  // Nothing is taken in a cycle in which a record passes, because a direct
  // record shares the ready queue with it and a merge shares the store's write.
  // A part-abort or late-abort record waits while another is in the host DMA,
  // so that a pass names exactly one place and update_word is that record.
  assign hold_take = !push_mode && (note_any ? note_offer : staged_checked) && held_room
                     && !passed_go && (head_direct || send_free)
                     && !(candidate_note && (note_unpassed || out_count != '0));

  // Whether a held part-abort or late-abort record has not yet passed is
  // registered, formed from the places as they will be. A pass that names one
  // ends it, and a hold adds one. Pops and merges only free places that have
  // passed, so they never end one. At most one such record is held unpassed,
  // so the pass is matched per place rather than through passed_place.
  always_comb begin
    unpassed_found = 1'b0;
    for (int i = 0; i < HELD; i++)
      if (held_used[i] && !held_passed[i] && held_kind[i] inside {KIND_ABORT, KIND_LATE}
          && !(passed && held_kind[i] == passed_kind && held_seq[i] == passed_seq))
        unpassed_found = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      unpassed_seen <= 1'b0;
      note_held     <= 1'b0;
    end else begin
      unpassed_seen <= unpassed_found && !host_reset;
      note_held     <= hold_take && candidate_note && !head_direct && !host_reset;
    end

  assign note_unpassed = unpassed_seen || note_held;

  assign out_send   = send_slot && (pick_note || pick_queue) && candidate_note;
  assign out_passed = passed && out_count != '0 && passed_kind == out_kind
                      && passed_seq == out_seq;

  assign note_take   = send_slot && pick_note || hold_take && note_any;
  assign staged_take = send_slot && pick_queue || hold_take && !note_any;
  assign poll_take   = !push_mode && pop_seen && (pick_link || pick_ready);

  assign ready_pop = serve_slot && pick_ready;

  assign delivered = (evt_valid && evt_ready && evt_send && evt_holds)
                     || (poll_take && pick_ready && ready_entry.holds_slot);

  // merge of a passed record into the one of its kind and collective shown
  logic [RECORD_W-1:0] update_word;

  assign merging = passed_go && merge_found && held_used[merge_place]
                   && !(ready_pop && ready_place == merge_place);

  always_ff @(posedge clk) begin
    if (hold_take) held_store[held_free] <= '{holds_slot: candidate.holds_slot,
                                              elapsed: candidate.elapsed};
    if (hold_take)
      held_word[held_free] <= candidate.word;
    else if (merging)
      held_word[merge_place] <= merged(held_word[merge_place], update_word);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      used            <= '0;
      outside         <= '0;
      reserved        <= 1'b0;
      delivered_seen  <= 1'b0;
      link_pending    <= '0;
      link_changes    <= '0;
      last_up         <= '0;
      last_miscabled  <= '0;
      held_used       <= '0;
      held_passed     <= '0;
      note_used       <= '0;
      note_words      <= '0;
      note_times      <= '0;
      in_valid        <= 1'b0;
      in_word         <= '0;
      in_elapsed      <= '0;
      in_checked      <= 1'b0;
      in_match        <= 1'b0;
      in_place        <= '0;
      in_free         <= 1'b0;
      in_free_place   <= '0;
      held_kind       <= '0;
      held_seq        <= '0;
      update_word     <= '0;
      passed          <= 1'b0;
      passed_go       <= 1'b0;
      passed_go_place <= '0;
      merge_found     <= 1'b0;
      merge_place     <= '0;
      out_count       <= '0;
      out_kind        <= '0;
      out_seq         <= '0;
      passed_kind     <= '0;
      passed_seq      <= '0;
      evt_valid       <= 1'b0;
      evt_ordered     <= 1'b0;
      evt_send        <= 1'b1;
      evt_data        <= '0;
      evt_holds       <= 1'b0;
      completion_time <= '0;
      pop_word        <= '0;
    end else begin
      // a slot is counted a cycle after its post is taken, well before the
      // next post can look at free
      reserved <= reserve;
      // and freed a cycle after its delivery
      delivered_seen <= delivered && !host_reset;
      used     <= used + 5'(reserved) - 5'(delivered_seen);
      outside  <= outside + 5'(reserved) - 5'(completion_valid);

      if (evt_valid && evt_ready) evt_valid <= 1'b0;

      // The event register loads in every cycle that it is empty, and only
      // evt_valid waits for a take. Pushed records come from the picks, and
      // held records are handed on without sending and kept until they pass.
      if (send_free) begin
        evt_send    <= push_mode;
        evt_ordered <= (!push_mode || !pick_link && !pick_ready) && candidate.ordered;
        evt_holds   <= push_mode && pick_link ? 1'b0
                     : push_mode && pick_ready ? ready_entry.holds_slot
                     : candidate.holds_slot;
        evt_data    <= push_mode && pick_link ? {64'd0, link_word}
                     : push_mode && pick_ready ? {64'(ready_entry.elapsed), 64'(ready_word)}
                     : {64'(candidate.elapsed), 64'(candidate.word)};
      end
      if (send_take || hold_take && !head_direct) evt_valid <= 1'b1;

      if (hold_take) begin
        held_used[held_free]   <= 1'b1;
        held_passed[held_free] <= head_direct;
        held_kind[held_free]   <= candidate.word[3:0];
        held_seq[held_free]    <= candidate.word[31:24];
        if (candidate_note) update_word <= candidate.word;
      end

      // part-abort and late-abort records join or open a place
      if (note_take) note_used[note_first] <= 1'b0;
      if (note_valid && note_ready) begin
        in_valid   <= 1'b1;
        in_word    <= note_word;
        in_elapsed <= note_elapsed;
      end
      in_checked    <= in_valid && !in_checked;
      in_match      <= note_match;
      in_place      <= note_place;
      in_free       <= note_free;
      in_free_place <= note_free_place;
      if (in_act) begin
        if (in_match || in_free) begin
          in_valid              <= 1'b0;
          note_words[in_target] <= in_result;
        end
        if (!in_match && in_free) begin
          note_used[in_free_place]  <= 1'b1;
          note_times[in_free_place] <= in_elapsed;
        end
        if (note_spill) in_valid <= 1'b0;
      end

      passed      <= evt_passed;
      passed_kind <= evt_passed_kind;
      passed_seq  <= evt_passed_seq;
      passed_go       <= passed && passed_hit;
      passed_go_place <= passed_place;
      merge_found     <= passed && passed_hit && shown_hit;
      merge_place     <= shown_place;
      if (passed && passed_hit) held_passed[passed_place] <= 1'b1;
      if (ready_pop) held_used[ready_place] <= 1'b0;
      if (merging) held_used[passed_go_place] <= 1'b0;

      // part-abort and late-abort records out in push mode
      out_count <= 3'(out_count + out_send - out_passed);
      if (out_send) begin
        out_kind <= candidate.word[3:0];
        out_seq  <= candidate.word[31:24];
      end

      // the word is registered at the pop and read a cycle later
      if (pop_seen)
        pop_word <= push_mode ? '0 : pick_link ? link_word
                  : pick_ready ? 64'(ready_word) : '0;
      if (poll_take)
        completion_time <= pick_ready ? 64'(ready_entry.elapsed) : '0;

      // a change while the link's record waits is added to that record
      if (serve_slot && pick_link) link_pending[link_index] <= 1'b0;
      last_up        <= link_up;
      last_miscabled <= link_miscabled;
      for (int d = 0; d < LINKS; d++)
        if (link_up[d] != last_up[d] || link_miscabled[d] != last_miscabled[d]) begin
          link_pending[d] <= 1'b1;
          if (link_pending[d] && !(serve_slot && pick_link && link_index == 2'(d)))
            link_changes[d] <= link_changes[d] == 8'hFF ? 8'hFF : link_changes[d] + 1'b1;
          else
            link_changes[d] <= 8'd1;
        end

      if (host_reset) begin
        used         <= '0;
        outside      <= '0;
        reserved     <= 1'b0;
        link_pending <= '0;
        held_used    <= '0;
        note_used    <= '0;
        out_count    <= '0;
        in_valid     <= 1'b0;
        in_checked   <= 1'b0;
        evt_valid    <= 1'b0;
      end
    end

endmodule
