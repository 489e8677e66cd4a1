// Descriptor queue, abort marks and the five parts. Every post advances a
// 20-bit count, and a collective is known by the low 13 bits of its count, so
// two uses of one coll_seq are told apart. Every operation on the abort marks
// (applying an abort event, noting a part reported with status 0, starting the
// head descriptor, judging a first frame at an idle part) goes through one
// sequencer, which reads the marks word, registers it, compares it with the
// operation's number in the third cycle and decides in the fourth, so an abort
// and a start of the same part are always seen in one order. A started
// collective keeps a table entry, indexed by its lowest part, until all its
// parts have ended, and then its completion record is released.
module control_dispatch
  import ar_pkg::*;
  import control_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      host_reset,
  input  logic                      us_tick,
  input  logic [3:0]                node_id,
  input  logic [19:0]               watchdog_us,
  input  logic [3:0]                rings_up,
  input  logic                      all_up,
  input  logic [LINKS-1:0]          link_up,
  input  logic [TIME_W-1:0]         now,

  // posts after validation
  input  logic                      post_valid,
  output logic                      post_ready,
  input  logic                      post_run,
  input  logic                      post_flood,
  input  descriptor_t               post_descriptor,
  input  logic                      check_start,
  input  logic [7:0]                check_seq,
  output logic                      check_done,
  output logic                      check_in_use,

  // engines: rings 0 to 3, then recursive doubling
  output logic [PARTS-1:0]          job_valid,
  input  logic [PARTS-1:0]          job_ready,
  output job_t                      job,
  input  logic [PARTS-1:0]          done_valid,
  input  status_e [PARTS-1:0]       done_status,
  input  coll_num_t [PARTS-1:0]     done_coll_seq,
  output logic [PARTS-1:0]          abort_valid,
  output coll_num_t [PARTS-1:0]     abort_coll_seq,
  output status_e [PARTS-1:0]       abort_status,
  output logic                      mark_clear_valid,
  output coll_num_t                 mark_clear_seq,
  input  logic [PARTS-1:0]          digest_mismatch,
  input  logic [PARTS-1:0]          progress,
  input  logic [PARTS-1:0]          head_first_valid,
  input  coll_num_t [PARTS-1:0]     head_first_seq,
  input  logic [PARTS-1:0]          down_parts,

  // count of posts, exchanged with the neighbours in table parts. The
  // request bit is the links' business.
  input  logic                      count_in_valid,
  input  logic [1:0]                count_in_link,
  /* verilator lint_off UNUSEDSIGNAL */
  input  count_info_t               count_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      exchange_tick,
  output count_info_t               count_out,
  output logic                      count_request,

  // abort events received and to send
  input  logic                      event_valid,
  output logic                      event_ready,
  input  abort_t                    event_in,
  input  logic [1:0]                event_link,
  output logic                      send_valid,
  output abort_t                    send_event,
  output logic [LINKS-1:0]          send_links,
  input  logic [LINKS-1:0]          abort_room,

  // records
  output logic                      completion_valid,
  output logic [RECORD_W-1:0]       completion_word,
  output logic [TIME_W-1:0]         completion_elapsed,
  output logic                      completion_ordered,
  output logic                      note_valid,
  input  logic                      note_ready,
  output logic [RECORD_W-1:0]       note_word,
  output logic [TIME_W-1:0]         note_elapsed
);

  function automatic logic [2:0] lowest_part(input logic [PARTS-1:0] parts);
    for (int p = 0; p < PARTS; p++)
      if (parts[p]) return 3'(p);
    return '0;
  endfunction

  // 20-bit count of a 13-bit number near the last post
  function automatic logic [19:0] count_of(input coll_num_t number, input logic [19:0] last);
    coll_num_t ahead;
    ahead = number - last[NUM_W-1:0];
    return last + {{(20-NUM_W){ahead[NUM_W-1]}}, ahead};
  endfunction

  // Abort marks, one word per coll_seq for the use of it in the word's tag:
  // one mark bit per part and, for late aborts, a bit set when the part was
  // reported here with status 0 and a bit set when the released collective used
  // the part, and a bit set at the start when the descriptor has the part. The
  // marks and late-abort bits of the use 256 before it stay beside them.
  localparam int WORD_W = 1 + (NUM_W - 8) + 4 * PARTS + 1 + 3 * PARTS;

  logic                 mark_write;
  logic [7:0]           mark_write_addr;
  logic [WORD_W-1:0]    mark_write_data;
  logic                 mark_read;
  logic [7:0]           mark_read_addr;
  logic [WORD_W-1:0]    mark_bits;

  // the sequencer's write, a cycle after its decision
  logic                 seq_write;
  logic [WORD_W-1:0]    seq_write_data;
  logic                 seq_write_pending;
  logic [7:0]           seq_write_addr;
  logic [WORD_W-1:0]    seq_write_word;

  ram_sdp #(.WIDTH(WORD_W), .DEPTH(256)) u_marks (
    .clk         (clk),
    .write_enable(mark_write),
    .write_addr  (mark_write_addr),
    .write_data  (mark_write_data),
    .read_enable (mark_read),
    .read_addr   (mark_read_addr),
    .read_data   (mark_bits)
  );

  // The marks sit in block RAM, which a reset does not clear, so they are
  // swept after every core reset, and when the node gives up its own count,
  // before the sequencer takes any operation.
  logic       sweeping;
  logic [7:0] sweep_addr;

  // Count of posts. Each post of a queued or flooded number advances it by
  // the distance from the previous post.
  logic        posted;
  logic [19:0] count;
  logic        synced;
  logic [5:0]  age;

  // A post sweeps the numbers whose next use has just come within 127 of it,
  // reading each word three cycles ahead of its write. A word 512 or more
  // behind that use is dropped, unless its number is queued or started here,
  // which keeps every tag within reach of a 13-bit compare.
  logic             clearing;
  coll_num_t        clear_number;
  coll_num_t        clear_last;
  logic             clear_read;
  logic [1:0]       clear_pipe;
  coll_num_t [1:0]  clear_pipe_number;
  logic             clear_live;
  logic             started;
  coll_num_t        started_seq;

  // Descriptor queue. The head stays in place, and drives the job port, until
  // every engine of a start has taken its job. The queue sits in block RAM,
  // and its head is registered once more after the read, so a new head is
  // there two cycles after the read pointer moves or the head's slot is
  // written.

  (* ram_style = "block", no_rw_check *) descriptor_t queue [SLOTS];
  logic [3:0]            queue_write;
  logic [3:0]            queue_read;
  logic [4:0]            queue_count;
  logic [SLOTS-1:0]      queue_held;
  logic [7:0]            queue_seq_even [SLOTS/2];
  logic [7:0]            queue_seq_odd [SLOTS/2];

  // Each queued use keeps its number and the aborts received for it
  logic [SLOTS-1:0][19:0]       slot_number;
  logic [SLOTS-1:0][PARTS-1:0]  slot_marks;
  descriptor_t           queue_out;
  // the head's number comes from its slot, which a move of the count updates
  /* verilator lint_off UNUSEDSIGNAL */
  descriptor_t           head;
  /* verilator lint_on UNUSEDSIGNAL */
  coll_num_t             head_number;
  logic                  dispatching;

  assign job  = '{src: head.src, dst: head.dst, len: head.len, fmt: head.fmt, op: head.op,
                  seg_log2: head.seg_log2, ring_mask: head.ring_mask, coll_seq: head_number,
                  digest: head.digest};

  // Started collectives and their parts

  logic [PARTS-1:0]             entry_valid;
  logic [PARTS-1:0][19:0]       entry_seq;
  logic [PARTS-1:0]             entry_rd;
  logic [PARTS-1:0][PARTS-1:0]  entry_parts;

  logic [PARTS-1:0]             part_busy;
  coll_num_t [PARTS-1:0]        part_seq;
  logic [PARTS-1:0][19:0]       part_count;
  logic [PARTS-1:0]             part_running;
  logic [PARTS-1:0][3:0]        part_status;
  logic [PARTS-1:0]             part_wrote;
  coll_num_t [PARTS-1:0]        last_seq;
  logic [PARTS-1:0]             last_valid;
  logic [PARTS-1:0]             last_ok;
  logic [PARTS-1:0]             last_rd;
  logic [PARTS-1:0][PARTS-1:0]  last_parts;
  logic [PARTS-1:0][PARTS-1:0]  entry_reported;

  always_comb
    for (int p = 0; p < PARTS; p++) begin
      part_busy[p] = 1'b0;
      for (int i = 0; i < PARTS; i++)
        if (entry_valid[i] && entry_parts[i][p]) part_busy[p] = 1'b1;
    end

  // Duplicate check of a post, two queue slots a cycle and then the five
  // entries at once. A collective that starts meanwhile leaves its slot for an
  // entry that is looked at later, so one that is in use all along is always
  // found.
  logic       checking;
  logic [3:0] check_index;
  logic       check_hit;

  always_comb begin
    check_hit = 1'b0;
    if (!check_index[3]) begin
      if (queue_held[{check_index[2:0], 1'b0}] && queue_seq_even[check_index[2:0]] == check_seq)
        check_hit = 1'b1;
      if (queue_held[{check_index[2:0], 1'b1}] && queue_seq_odd[check_index[2:0]] == check_seq)
        check_hit = 1'b1;
    end else
      for (int i = 0; i < PARTS; i++)
        if (entry_valid[i] && entry_seq[i][7:0] == check_seq) check_hit = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      checking     <= 1'b0;
      check_index  <= '0;
      check_done   <= 1'b0;
      check_in_use <= 1'b0;
    end else begin
      check_done <= 1'b0;
      if (check_start) begin
        checking     <= 1'b1;
        check_index  <= '0;
        check_in_use <= 1'b0;
      end else if (checking) begin
        if (check_hit) check_in_use <= 1'b1;
        check_index <= check_index + 1'b1;
        if (check_index == 4'(SLOTS / 2)) begin
          checking   <= 1'b0;
          check_done <= 1'b1;
        end
      end
      if (host_reset) checking <= 1'b0;
    end

  // Aborts raised at this node, one waiting per part, and the five aborts of an
  // invalid post

  logic [PARTS-1:0]      raise_valid;
  status_e [PARTS-1:0]   raise_status;
  logic                  invalid_pending;
  logic [19:0]           invalid_seq;
  logic [2:0]            invalid_part;
  logic [2:0]            raise_part;

  assign raise_part = lowest_part(raise_valid);

  // Sequencer

  typedef enum logic [3:0] {
    OP_NONE, OP_EVENT_READ, OP_EVENT_WAIT, OP_EVENT_PRE, OP_EVENT,
    OP_START_READ, OP_START_WAIT, OP_START_PRE, OP_START
  } op_e;

  op_e              stage;
  coll_num_t        op_seq;
  logic             word_valid;
  logic [NUM_W-9:0] word_tag;
  logic [4:0]       marks;
  logic [4:0]       reported_ok;
  logic [4:0]       reported_used;
  logic [4:0]       descriptor_parts;
  logic             prev_valid;
  logic [4:0]       prev_used;
  logic [4:0]       prev_ok;
  logic [4:0]       prev_marks;
  logic             op_ok;
  logic             op_synced;
  logic [PARTS-1:0] op_ok_parts;
  logic [PARTS-1:0] op_ok_used;

  // parts of a released collective that ended with status 0, waiting for the
  // sequencer to note them
  logic             ok_valid;
  coll_num_t        ok_seq;
  logic [PARTS-1:0] ok_parts;
  logic [PARTS-1:0] ok_used;
  logic             take_ok;
  abort_t           op_event;
  logic             op_local;
  logic [LINKS-1:0] op_links;

  logic [PARTS-1:0] head_parts;
  logic             room_local;
  logic             room_received;
  logic [LINKS-1:0] received_links;
  logic             idle;
  logic             take_post;
  logic             take_raise;
  logic             take_invalid;
  logic             take_event;
  logic             take_start;
  logic             take_first;
  logic             can_start;
  logic             may_act;
  logic             sweep_wanted;

  // the head as taken for a start, registered because the queue is LUT RAM
  logic [PARTS-1:0]  start_parts;
  logic [2:0]        start_entry;
  logic              start_rd;
  logic              start_empty;
  logic [TIME_W-1:0] start_time;
  logic [PARTS-1:0]  start_slot_marks;
  logic              start_waited;

  // Descriptors that waited for the count. A neighbour that had a count may
  // have started them meanwhile and refused the parts whose edges were down,
  // and its abort could not get here, so such a start judges its parts by the
  // worst edges seen while it waited.
  logic [SLOTS-1:0]  slot_waited;
  logic [PARTS-1:0]  wait_healthy;
  logic [PARTS-1:0]  taken_healthy;

  assign head_parts     = head.rd ? PARTS'(5'b10000) : {1'b0, head.ring_mask};
  // The room of the abort queues is registered, which cuts the path from the
  // queues' full flags to the receive ready of the links. The next operation
  // therefore waits a second cycle after a push, until the flag has passed the
  // register.
  logic [LINKS-1:0] room;
  logic             send_settling;
  logic             late_valid;

  assign received_links = link_up & ~(LINKS'(1) << event_link);
  assign room_local     = (link_up & ~room) == '0;
  assign room_received  = (received_links & ~room) == '0;

  // The check of the head is registered. It is not used until the new head
  // has passed both registers and the check, three cycles after the head
  // moves, and a start itself holds dispatching.
  logic       can_start_now;
  logic       can_start_seen;
  logic [1:0] head_settle;

  assign can_start_now = queue_count != '0 && !dispatching && !host_reset
                         && (head_parts & part_busy) == '0
                         && (head_parts & ~job_ready) == '0
                         && (head_parts & raise_valid) == '0;
  assign can_start     = can_start_seen && head_settle == '0 && !dispatching && !host_reset
                         && queue_count != '0;

  // A node without a count starts nothing and sends no abort of its own,
  // since its numbers could name other uses elsewhere
  assign may_act = synced;

  // the push of an event goes out a cycle after its decision, and the next
  // operation waits for it, so its room check sees the queues as they are
  assign idle         = stage == OP_NONE && !sweeping && !sweep_wanted && !clearing
                        && clear_pipe == '0 && !send_valid && !send_settling && !late_valid;
  // Queuing a post reads no marks, so it does not wait for the sequencer, and a
  // post during the sweep after a core reset is answered at once. Only its
  // start waits. A post waits while the previous one's sweep runs, which keeps
  // the sequencer's longest wait at 256 cycles.
  assign take_post    = !host_reset && post_valid && !clearing && (synced || !posted)
                        && (post_run || !post_flood || !invalid_pending);
  // A part started under a count that the node gives up can still end by its
  // own abort, which the move of the count waits for. Without a count the
  // abort is applied here and not sent.
  assign take_raise   = idle && !take_post && raise_valid != '0 && room_local;
  assign take_invalid = idle && !take_post && raise_valid == '0 && invalid_pending && room_local
                        && may_act;
  assign take_event   = idle && !take_post && !take_raise && !take_invalid && !sweep_wanted
                        && event_valid && room_received;
  assign take_ok      = idle && !take_post && !take_raise && !take_invalid && !take_event
                        && !sweep_wanted && ok_valid;
  assign take_start   = idle && !take_post && !take_raise && !take_invalid && !take_event
                        && !ok_valid && raise_valid == '0 && !invalid_pending && can_start && may_act;

  // First frames waiting at idle parts. Each is judged once, and again after
  // every start, because a frame can arrive before its collective starts here.
  logic [PARTS-1:0]        first_seen;
  coll_num_t [PARTS-1:0]   first_seen_seq;
  logic [PARTS-1:0]        first_pending;
  logic [2:0]              first_part;
  logic                    op_first;

  always_comb
    for (int p = 0; p < PARTS; p++)
      first_pending[p] = head_first_valid[p]
                         && !(first_seen[p] && first_seen_seq[p] == head_first_seq[p]);

  assign first_part = lowest_part(first_pending);

  // the sequencer's own writes go first
  assign clear_read = clearing && stage == OP_NONE && !seq_write_pending;
  assign take_first = idle && !take_post && !take_raise && !take_invalid && !take_event
                      && !take_ok && !take_start && first_pending != '0 && room_local && synced;

  assign post_ready  = take_post;
  assign event_ready = take_event;

  // number of a post, from the distance to the previous one
  logic [8:0]  post_step;
  logic [19:0] post_count;

  assign post_step  = post_descriptor.coll_seq[7:0] == count[7:0] ? 9'd256
                    : 9'(8'(post_descriptor.coll_seq[7:0] - count[7:0]));
  assign post_count = posted ? count + 20'(post_step) : {12'd0, post_descriptor.coll_seq[7:0]};

  always_ff @(posedge clk) begin
    if (take_post && post_run) begin
      queue[queue_write]     <= post_descriptor;
      if (queue_write[0]) queue_seq_odd[queue_write[3:1]] <= post_descriptor.coll_seq[7:0];
      else                queue_seq_even[queue_write[3:1]] <= post_descriptor.coll_seq[7:0];
    end
    queue_out   <= queue[queue_read];
    head        <= queue_out;
    head_number <= slot_number[queue_read][NUM_W-1:0];
  end

  // How an operation's number stands to the use in its marks word, and to
  // the queued uses. The slot compare and the reach checks are registered in
  // the wait cycle.
  logic       word_same;
  logic       word_behind;
  logic       op_slot_hit;
  logic [SLOTS-1:0] op_slot_same;
  logic [SLOTS-1:0] op_slot_other;
  logic             op_entry_other;
  logic       op_valid;
  logic       op_reach;
  logic       op_entry_hit;
  logic       op_entry_has;
  logic       op_alias;

  logic       word_prev;
  logic       word_next;
  logic [3*PARTS:0] taken_prev;

  // The compares of the marks word with the operation are registered in the
  // cycle before the decision. What they read does not change while an
  // operation runs, since only a start sets the parts' numbers and last
  // starts and no entry is released until the sequencer is idle. A part's
  // status can still be set by its engine meanwhile, which is the same as an
  // event that came a cycle earlier.
  logic             pre;
  logic [NUM_W-9:0] word_uses;
  logic             here_seq;
  logic             last_here;
  logic             status_zero;
  logic             mark_part;
  logic             ok_part;
  logic             prev_ok_part;
  logic             word_apply;
  logic             prev_apply;
  logic             first_foreign;
  logic             first_again_pre;
  logic             first_drop_pre;

  assign pre       = stage == OP_EVENT_PRE || stage == OP_START_PRE;
  // the word's use has the same low bits, so only the tags are compared
  assign word_uses = op_seq[NUM_W-1:8] - word_tag;
  // a use that takes the word keeps the one just before it
  assign taken_prev = word_next ? {1'b1, reported_used, reported_ok, marks} : '0;

  // An event is new when the use it names has no mark yet: a part running that
  // use, a queued use, or the use in the marks word, which a newer use takes
  // over. Events for older uses, or too far behind the last post to hold a
  // word, are dropped. A first frame raises one only for a started use whose
  // descriptor here does not have the part. A first frame of a started use
  // that is already marked, or that this node never ran, is dropped by telling
  // the part.
  logic event_new;
  logic event_here;
  logic apply_here;
  logic apply_slot;
  logic apply_word;
  logic apply_prev;
  logic slot_match;
  logic op_slot_marked;
  logic first_again;
  logic first_drop;
  logic late_abort;
  logic [2:0] op_part;

  assign op_part    = op_event.part;
  assign event_here = here_seq;
  assign apply_here = event_here && (word_same ? !mark_part : status_zero);
  assign apply_slot = !event_here && slot_match && !op_slot_marked;
  assign apply_word = !event_here && word_apply;
  assign apply_prev = !event_here && prev_apply;

  assign first_again = stage == OP_EVENT && first_again_pre;
  assign first_drop  = stage == OP_EVENT && first_drop_pre;

  assign event_new  = stage == OP_EVENT && !op_ok && !op_alias
                      && (op_first ? first_foreign
                                   : apply_here || apply_slot
                                     || op_valid && (apply_word || apply_prev));
  assign late_abort = event_new && !op_local && !event_here && !slot_match
                      && (word_same && (ok_part || last_here)
                          || apply_prev && prev_ok_part);

  // A newer use that takes a word moves the marks of a queued older use into
  // its slot, since that use can still start here
  logic [SLOTS-1:0] op_slot_low;
  logic             evict_hit;
  logic [3:0]       evict_slot;

  // marks of the head at its start, registered with the compares
  logic [PARTS-1:0] start_marks;

  // the post sweep's decision on the word read two cycles before
  logic clear_drop;
  assign clear_drop = clear_pipe[1] && word_valid && !clear_live
                      && num_stale({word_tag, clear_pipe_number[1][7:0]}, clear_pipe_number[1]);

  always_comb begin
    clear_live = 1'b0;
    for (int i = 0; i < SLOTS; i++)
      if (queue_held[i] && slot_number[i][7:0] == clear_pipe_number[1][7:0]) clear_live = 1'b1;
    for (int i = 0; i < PARTS; i++)
      if (entry_valid[i] && entry_seq[i][7:0] == clear_pipe_number[1][7:0]) clear_live = 1'b1;
  end

  // The sequencer's write of its last cycle is registered and reaches the
  // RAM a cycle later, while the sequencer is idle and before any read of
  // the next operation or of the post sweep.

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      seq_write_pending <= 1'b0;
      seq_write_addr    <= '0;
      seq_write_word    <= '0;
    end else begin
      seq_write_pending <= seq_write;
      seq_write_addr    <= op_seq[7:0];
      seq_write_word    <= seq_write_data;
    end

  always_comb begin
    mark_write      = 1'b0;
    mark_write_addr = '0;
    mark_write_data = '0;
    mark_read       = 1'b0;
    mark_read_addr  = '0;

    if (seq_write_pending) begin
      mark_write      = 1'b1;
      mark_write_addr = seq_write_addr;
      mark_write_data = seq_write_word;
    end else if (sweeping) begin
      mark_write      = 1'b1;
      mark_write_addr = sweep_addr;
    end else if (clear_drop) begin
      mark_write      = 1'b1;
      mark_write_addr = clear_pipe_number[1][7:0];
    end

    if (stage == OP_EVENT_READ || stage == OP_START_READ) begin
      mark_read      = 1'b1;
      mark_read_addr = op_seq[7:0];
    end else if (clear_read) begin
      mark_read      = 1'b1;
      mark_read_addr = clear_number[7:0];
    end
  end

  always_comb begin
    seq_write      = 1'b0;
    seq_write_data = '0;

    if (stage == OP_EVENT && op_ok) begin
      seq_write      = word_same || word_prev;
      seq_write_data = word_same
                     ? {1'b1, word_tag, descriptor_parts, reported_used | op_ok_used,
                        reported_ok | op_ok_parts, marks, prev_valid, prev_used, prev_ok, prev_marks}
                     : {1'b1, word_tag, descriptor_parts, reported_used, reported_ok, marks,
                        1'b1, prev_used | op_ok_used, prev_ok | op_ok_parts, prev_marks};
    end else if (event_new && apply_prev && (op_synced || !op_local)) begin
      seq_write      = 1'b1;
      seq_write_data = {1'b1, word_tag, descriptor_parts, reported_used, reported_ok, marks,
                        1'b1, prev_used, prev_ok, prev_marks | (PARTS'(1) << op_part)};
    end else if (event_new && (word_same || apply_word) && (op_synced || !op_local)) begin
      seq_write      = 1'b1;
      seq_write_data = word_same
                     ? {1'b1, word_tag, descriptor_parts, reported_used, reported_ok,
                        marks | (PARTS'(1) << op_part), prev_valid, prev_used, prev_ok, prev_marks}
                     : {1'b1, op_seq[NUM_W-1:8], PARTS'(0), PARTS'(0), PARTS'(0),
                        PARTS'(1) << op_part, taken_prev};
    end else if (stage == OP_START && !host_reset && (word_same || word_behind)) begin
      seq_write      = 1'b1;
      seq_write_data = word_same
                     ? {1'b1, op_seq[NUM_W-1:8], start_parts, reported_used, reported_ok,
                        start_marks, prev_valid, prev_used, prev_ok, prev_marks}
                     : {1'b1, op_seq[NUM_W-1:8], start_parts, PARTS'(0), PARTS'(0), start_marks,
                        taken_prev};
    end
  end

  // Start decisions for the head descriptor
  logic [PARTS-1:0]      edges_up;
  logic [PARTS-1:0]      healthy;
  logic [PARTS-1:0]      start_run;
  logic [PARTS-1:0]      start_refuse;
  logic [PARTS-1:0][3:0] start_status;

  assign edges_up = {all_up, rings_up};
  assign healthy  = edges_up & (start_waited ? taken_healthy : '1);

  always_comb
    for (int p = 0; p < PARTS; p++) begin
      start_run[p]    = 1'b0;
      start_refuse[p] = 1'b0;
      start_status[p] = 4'd0;
      if (start_empty)
        start_status[p] = 4'(ST_OK);
      else if (start_marks[p])
        start_status[p] = 4'(ST_ABORTED);
      else if (!healthy[p]) begin
        start_status[p] = 4'(ST_REFUSED);
        start_refuse[p] = start_parts[p];
      end else
        start_run[p] = start_parts[p];
    end

  // Record release, one collective a cycle. The entry to release is picked a
  // cycle ahead. A picked entry stays valid with its parts ended until it is
  // released, and the release sets ok_valid, which holds off the next release
  // until the pick has seen the entry go.
  logic                  release_any;
  logic [2:0]            release_entry;
  logic [PARTS-1:0]      release_parts;
  logic [PARTS-1:0][3:0] release_status;
  logic [3:0]            release_summary;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      release_any   <= 1'b0;
      release_entry <= '0;
      release_parts <= '0;
    end else begin
      release_any <= 1'b0;
      for (int i = PARTS - 1; i >= 0; i--)
        if (entry_valid[i] && (entry_parts[i] & part_running) == '0 && !host_reset) begin
          release_any   <= 1'b1;
          release_entry <= 3'(i);
          release_parts <= entry_parts[i];
        end
    end

  always_comb begin
    release_summary = '0;
    for (int p = PARTS - 1; p >= 0; p--) begin
      release_status[p] = release_parts[p] ? part_status[p] : STATUS_UNUSED;
      if (release_parts[p] && part_status[p] != '0) release_summary = part_status[p];
    end
  end

  // Part-abort records. One entry is looked at each cycle, and a record is
  // made when a part of it has a status other than 0 that no record has shown
  // yet while another part still runs or has written results.
  logic [2:0]            scan;
  logic [PARTS-1:0]      scan_bad;
  logic [PARTS-1:0]      scan_alive;
  logic                  scan_hit;
  logic [PARTS-1:0][3:0] scan_status;
  logic [3:0]            scan_summary;
  logic                  scan_found;
  logic [RECORD_W-1:0]   scan_word;
  logic [TIME_W-1:0]     scan_elapsed;

  always_comb begin
    scan_summary = '0;
    for (int p = PARTS - 1; p >= 0; p--) begin
      scan_bad[p]    = entry_parts[scan][p] && part_status[p] != '0;
      scan_alive[p]  = entry_parts[scan][p] && part_status[p] == '0 && (part_running[p] || part_wrote[p]);
      scan_status[p] = scan_bad[p] ? part_status[p] : entry_parts[scan][p] ? STATUS_NONE : STATUS_UNUSED;
      if (scan_bad[p]) scan_summary = part_status[p];
    end
    scan_hit = entry_valid[scan] && (scan_bad & ~entry_reported[scan]) != '0 && scan_alive != '0;
  end

  // Post time of each entry, in LUT RAM with one read port, which a release
  // takes ahead of the part-abort scan. The scan then stays on its entry for
  // a cycle.
  logic              releasing;
  logic [2:0]        time_entry;
  logic [TIME_W-1:0] entry_time [PARTS];
  logic [TIME_W-1:0] elapsed;

  assign releasing  = release_any && !ok_valid && stage == OP_NONE;
  assign time_entry = releasing ? release_entry : scan;
  assign elapsed    = now - entry_time[time_entry];

  always_ff @(posedge clk)
    if (stage == OP_START && !host_reset) entry_time[start_entry] <= start_time;

  // A late abort waits here for the note port and holds the sequencer
  logic [RECORD_W-1:0] late_word;
  logic [PARTS-1:0][3:0] late_status;

  // the parts in use come from the marks where the release was noted, else
  // from the part's last start, registered with the compares
  logic             late_rd;

  logic             same_now;
  logic             slot_match_now;
  logic             behind_now;
  logic             prev_now;
  logic             started_now;
  logic [PARTS-1:0] late_parts_now;
  logic             evict_hit_now;
  logic [3:0]       evict_slot_now;

  assign same_now    = word_valid && word_tag == op_seq[NUM_W-1:8];
  // Before the count is taken the slots hold provisional numbers, and events
  // under the neighbours' numbers go to the words only. An event is judged
  // by whether the node had its count when the event was taken.
  assign slot_match_now = op_slot_hit && op_synced;
  assign behind_now  = !word_valid || word_uses != '0 && !word_uses[NUM_W-9];
  assign prev_now    = word_valid && prev_valid && word_uses == '1;
  assign started_now = started && !num_newer(op_seq, started_seq);
  assign late_parts_now = !same_now ? prev_used
                        : reported_ok[op_part] ? reported_used : last_parts[op_part];

  // A newer use that takes a word moves the marks of a queued older use into
  // its slot, since that use can still start here
  always_comb begin
    evict_hit_now  = 1'b0;
    evict_slot_now = '0;
    for (int i = 0; i < SLOTS; i++)
      if (op_slot_low[i] && slot_number[i][NUM_W-1:8] == word_tag) begin
        evict_hit_now  = 1'b1;
        evict_slot_now = 4'(i);
      end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      word_same       <= 1'b0;
      word_behind     <= 1'b0;
      word_prev       <= 1'b0;
      word_next       <= 1'b0;
      here_seq        <= 1'b0;
      last_here       <= 1'b0;
      slot_match      <= 1'b0;
      status_zero     <= 1'b0;
      mark_part       <= 1'b0;
      ok_part         <= 1'b0;
      prev_ok_part    <= 1'b0;
      word_apply      <= 1'b0;
      prev_apply      <= 1'b0;
      first_foreign   <= 1'b0;
      first_again_pre <= 1'b0;
      first_drop_pre  <= 1'b0;
      start_marks     <= '0;
      evict_hit       <= 1'b0;
      evict_slot      <= '0;
      late_rd         <= 1'b0;
      for (int p = 0; p < PARTS; p++) late_status[p] <= STATUS_UNUSED;
    end else if (pre) begin
      word_same       <= same_now;
      word_behind     <= behind_now;
      word_prev       <= prev_now;
      word_next       <= word_valid && word_uses == (NUM_W-8)'(1);
      here_seq        <= part_busy[op_part] && part_count[op_part] == op_event.coll_seq;
      status_zero     <= part_status[op_part] == '0;
      last_here       <= last_valid[op_part] && last_ok[op_part] && last_seq[op_part] == op_seq;
      mark_part       <= marks[op_part];
      ok_part         <= reported_ok[op_part];
      prev_ok_part    <= prev_ok[op_part];
      slot_match      <= slot_match_now;
      word_apply      <= !slot_match_now && (same_now ? !marks[op_part] : behind_now && op_reach);
      prev_apply      <= !slot_match_now && prev_now && !prev_marks[op_part];
      first_foreign   <= op_first && !(same_now && marks[op_part])
                         && (op_entry_hit ? !op_entry_has
                                          : op_valid && started_now && same_now
                                            && !descriptor_parts[op_part]);
      first_again_pre <= op_first && (op_entry_hit || op_valid && started_now)
                         && same_now && marks[op_part];
      first_drop_pre  <= op_first && !op_entry_hit && !op_slot_hit
                         && (!op_valid || started_now && !same_now);
      start_marks     <= (same_now ? marks : prev_now ? prev_marks : '0) | start_slot_marks;
      evict_hit       <= evict_hit_now && op_synced;
      evict_slot      <= evict_slot_now;
      late_rd         <= !same_now ? prev_used[PART_RD]
                       : reported_ok[op_part] ? reported_used[PART_RD] : last_rd[op_part];
      for (int p = 0; p < PARTS; p++)
        late_status[p] <= p == int'(op_part) ? 4'(op_event.status)
                        : late_parts_now[p] ? STATUS_NONE : STATUS_UNUSED;
    end

  // Watchdogs. Each part counts in LUT RAM the microseconds since its last
  // progress or start. After every microsecond tick a sweep visits the parts,
  // one a cycle. A part with progress since its last visit starts again at 1,
  // and any other counts on and fires once its count has reached WATCHDOG, so
  // it fires between T and T + 1 us after the last progress plus the tick's
  // crossing.
  logic [19:0]      quiet [PARTS];
  logic [PARTS-1:0] active;
  logic             watch_sweep;
  logic [2:0]       watch_part;
  logic             watch_active;
  logic [19:0]      quiet_now;
  logic [PARTS-1:0] armed;
  logic [PARTS-1:0] watch_fire;

  // The parts' progress pulses come from handshakes far across the die, so
  // they are registered before the watchdogs use them
  logic [PARTS-1:0] progress_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) progress_seen <= '0;
    else        progress_seen <= progress;

  assign quiet_now    = quiet[watch_part];
  assign watch_active = active[watch_part] || progress_seen[watch_part];

  always_ff @(posedge clk)
    if (watch_sweep) quiet[watch_part] <= watch_active ? 20'd1 : quiet_now + 1'b1;

  always_comb
    for (int p = 0; p < PARTS; p++)
      watch_fire[p] = watch_sweep && watch_part == 3'(p) && !watch_active && quiet_now >= watchdog_us
                      && part_running[p] && armed[p];

  // Taking the neighbours' count. A node without one holds every post after
  // its first, asks its neighbours for their table parts and collects the
  // answers, which were all made after its count stopped moving, so the two
  // counts are at most 127 apart and the nearest multiple of 256 between them
  // is exact. It decides once every link has answered or two exchange periods
  // have passed, taking the count of the oldest answer from a node that has a
  // count and has posted, or keeping its own when none has.
  logic [LINKS-1:0] answered;
  logic             best_valid;
  logic [5:0]       best_age;
  logic [19:0]      best_count;
  logic [1:0]       wait_ticks;
  logic             alone;
  logic             resync;
  logic             better;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0]      count_distance;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0]      move;
  logic             may_move;
  logic             decide;

  assign better         = count_in_valid && count_in.answer && count_in.synced && count_in.posted
                          && (!best_valid || count_in.age > best_age);
  assign count_distance = best_count - count;
  // the move is a multiple of 256, so only bits 19:8 of the counts change
  assign move           = count_distance[19:8] + 12'(count_distance[7]);
  assign may_move       = stage == OP_NONE && !clearing && clear_pipe == '0 && !sweeping
                          && entry_valid == '0 && !dispatching;
  // Moving the count needs every started part ended, since their jobs carry
  // numbers under the old count
  // Once a neighbour with a count has answered, links that are down are not
  // waited for
  assign decide         = !synced && posted
                          && (answered == '1 || wait_ticks == 2'd2
                              || best_valid && (link_up & ~answered) == '0)
                          && (!best_valid || move == '0 || may_move);

  assign count_out = '{synced: synced, posted: posted, request: !synced && posted, answer: 1'b0,
                       age: age, value: count};

  // the operation's number against the last post and the queued uses
  coll_num_t   op_ahead;
  logic [19:0] op_distance;
  logic [SLOTS-1:0] slot_same;
  logic [SLOTS-1:0] slot_other;
  logic [SLOTS-1:0] slot_part_marks;

  assign op_ahead    = op_seq - count[NUM_W-1:0];
  assign op_distance = op_event.coll_seq - count;

  // queued uses with the operation's number, compared in the wait cycle and
  // reduced in the next
  always_comb
    for (int i = 0; i < SLOTS; i++) begin
      logic low_same;
      logic high_same;
      low_same  = queue_held[i] && slot_number[i][NUM_W-1:0] == op_seq;
      high_same = slot_number[i][19:NUM_W] == op_event.coll_seq[19:NUM_W];
      slot_same[i]       = low_same && (op_first || high_same);
      slot_other[i]      = low_same && !high_same;
      slot_part_marks[i] = slot_marks[i][op_event.part];
    end

  assign op_slot_hit = op_slot_same != '0;

  // A first frame is judged against the started collectives by its number,
  // however far behind the last post they are
  logic        entry_hit;
  logic        entry_has;
  logic [19:0] entry_count;

  always_comb begin
    entry_hit   = 1'b0;
    entry_has   = 1'b0;
    entry_count = '0;
    for (int i = 0; i < PARTS; i++)
      if (entry_valid[i] && entry_seq[i][NUM_W-1:0] == op_seq) begin
        entry_hit   = 1'b1;
        entry_has   = entry_parts[i][op_event.part];
        entry_count = entry_seq[i];
      end
  end

  logic host_reset_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sweeping            <= 1'b1;
      sweep_addr          <= '0;
      queue_write         <= '0;
      queue_read          <= '0;
      queue_count         <= '0;
      queue_held          <= '0;
      dispatching         <= 1'b0;
      entry_valid         <= '0;
      entry_seq           <= '0;
      entry_rd            <= '0;
      entry_parts         <= '0;
      part_seq            <= '0;
      part_running        <= '0;
      part_status         <= '0;
      part_wrote          <= '0;
      last_seq            <= '0;
      last_valid          <= '0;
      last_ok             <= '0;
      last_rd             <= '0;
      last_parts          <= '0;
      entry_reported      <= '0;
      scan                <= '0;
      scan_found          <= 1'b0;
      scan_word           <= '0;
      scan_elapsed        <= '0;
      late_valid          <= 1'b0;
      late_word           <= '0;
      note_valid          <= 1'b0;
      note_word           <= '0;
      note_elapsed        <= '0;
      posted              <= 1'b0;
      count               <= '0;
      synced              <= 1'b0;
      age                 <= '0;
      answered            <= '0;
      best_valid          <= 1'b0;
      best_age            <= '0;
      best_count          <= '0;
      wait_ticks          <= '0;
      alone               <= 1'b0;
      resync              <= 1'b0;
      sweep_wanted        <= 1'b0;
      count_request       <= 1'b0;
      clearing            <= 1'b0;
      clear_number        <= '0;
      clear_last          <= '0;
      clear_pipe          <= '0;
      clear_pipe_number   <= '0;
      slot_number         <= '0;
      slot_marks          <= '0;
      started             <= 1'b0;
      started_seq         <= '0;
      room                <= '0;
      send_settling       <= 1'b0;
      raise_valid         <= '0;
      for (int p = 0; p < PARTS; p++) raise_status[p] <= ST_OK;
      invalid_pending     <= 1'b0;
      invalid_seq         <= '0;
      invalid_part        <= '0;
      stage               <= OP_NONE;
      op_seq              <= '0;
      op_slot_same        <= '0;
      op_slot_other       <= '0;
      op_entry_other      <= 1'b0;
      op_slot_marked      <= 1'b0;
      op_slot_low         <= '0;
      op_valid            <= 1'b0;
      op_reach            <= 1'b0;
      op_entry_hit        <= 1'b0;
      op_entry_has        <= 1'b0;
      slot_waited         <= '0;
      wait_healthy        <= '1;
      taken_healthy       <= '1;
      start_waited        <= 1'b0;
      op_alias            <= 1'b0;
      part_count          <= '0;
      can_start_seen      <= 1'b0;
      head_settle         <= '0;
      start_parts         <= '0;
      start_entry         <= '0;
      start_rd            <= 1'b0;
      start_empty         <= 1'b0;
      start_time          <= '0;
      start_slot_marks    <= '0;
      word_valid          <= 1'b0;
      word_tag            <= '0;
      marks               <= '0;
      prev_valid          <= 1'b0;
      prev_used           <= '0;
      prev_ok             <= '0;
      prev_marks          <= '0;
      reported_ok         <= '0;
      reported_used       <= '0;
      descriptor_parts    <= '0;
      op_ok               <= 1'b0;
      op_synced           <= 1'b0;
      op_ok_parts         <= '0;
      op_ok_used          <= '0;
      op_first            <= 1'b0;
      first_seen          <= '0;
      first_seen_seq      <= '0;
      ok_valid            <= 1'b0;
      ok_seq              <= '0;
      ok_parts            <= '0;
      ok_used             <= '0;
      op_event            <= '0;
      op_local            <= 1'b0;
      op_links            <= '0;
      job_valid           <= '0;
      abort_valid         <= '0;
      send_valid          <= 1'b0;
      send_event          <= '0;
      send_links          <= '0;
      abort_coll_seq      <= '0;
      mark_clear_valid    <= 1'b0;
      mark_clear_seq      <= '0;
      for (int p = 0; p < PARTS; p++) abort_status[p] <= ST_OK;
      active              <= '1;
      watch_sweep         <= 1'b0;
      watch_part          <= '0;
      armed               <= '0;
      completion_valid    <= 1'b0;
      completion_word     <= '0;
      completion_elapsed  <= '0;
      completion_ordered  <= 1'b0;
      host_reset_seen     <= 1'b0;
    end else begin
      abort_valid        <= '0;
      completion_valid   <= 1'b0;
      count_request      <= 1'b0;
      mark_clear_valid   <= clear_pipe[1];
      mark_clear_seq     <= clear_pipe_number[1];
      {word_valid, word_tag, descriptor_parts, reported_used, reported_ok, marks,
       prev_valid, prev_used, prev_ok, prev_marks} <= mark_bits;
      room               <= abort_room;
      send_settling      <= send_valid;
      can_start_seen     <= can_start_now;
      if (head_settle != '0) head_settle <= head_settle - 1'b1;
      if (host_reset) head_settle <= 2'd3;
      case (stage)
        OP_EVENT_READ: stage <= OP_EVENT_WAIT;
        OP_EVENT_WAIT: stage <= OP_EVENT_PRE;
        OP_EVENT_PRE:  stage <= OP_EVENT;
        OP_START_READ: stage <= OP_START_WAIT;
        OP_START_WAIT: stage <= OP_START_PRE;
        OP_START_PRE:  stage <= OP_START;
        default:       stage <= OP_NONE;
      endcase

      if (sweeping) begin
        sweep_addr <= sweep_addr + 1'b1;
        if (sweep_addr == 8'hFF) sweeping <= 1'b0;
      end
      if (sweep_wanted && stage == OP_NONE && !seq_write_pending && !clearing && clear_pipe == '0
          && !sweeping) begin
        sweep_wanted <= 1'b0;
        sweeping     <= 1'b1;
        sweep_addr   <= '0;
      end

      clear_pipe           <= {clear_pipe[0], clear_read};
      clear_pipe_number[0] <= clear_number;
      clear_pipe_number[1] <= clear_pipe_number[0];
      if (clear_read) begin
        clear_number <= clear_number + 1'b1;
        if (clear_number == clear_last) clearing <= 1'b0;
      end

      // Every post that gets a record advances the count, and the first after
      // a core reset starts it. Nothing is swept for that post or during the
      // sweep after a reset, because every word is being emptied anyway.
      if (take_post) begin
        posted <= 1'b1;
        count  <= post_count;
        if (!synced) begin
          count_request <= 1'b1;
          answered      <= '0;
          best_valid    <= 1'b0;
          wait_ticks    <= '0;
        end
        if (posted && !sweeping) begin
          clearing     <= 1'b1;
          clear_number <= count[NUM_W-1:0] + NUM_W'(128);
          clear_last   <= post_count[NUM_W-1:0] + NUM_W'(127);
        end
      end

      // posts
      if (take_post) begin
        if (post_run) begin
          if (queue_write == queue_read) head_settle <= 2'd3;
          queue_held[queue_write]  <= 1'b1;
          slot_number[queue_write] <= post_count;
          slot_waited[queue_write] <= 1'b0;
          slot_marks[queue_write]  <= '0;
          queue_write              <= queue_write + 1'b1;
          queue_count              <= queue_count + 1'b1;
        end else if (post_flood) begin
          invalid_pending <= 1'b1;
          invalid_seq     <= post_count;
          invalid_part    <= '0;
        end
      end

      // count exchange
      if (exchange_tick && synced && age != '1) age <= age + 1'b1;
      if (exchange_tick && !synced && posted && wait_ticks != 2'd2) wait_ticks <= wait_ticks + 1'b1;
      if (count_in_valid && !synced && posted && count_in.answer) begin
        answered[count_in_link] <= 1'b1;
        if (better) begin
          best_valid <= 1'b1;
          best_age   <= count_in.age;
          best_count <= count_in.value;
        end
      end

      // A node that heard from no neighbour keeps its own count, and asks again
      // once a neighbour with a count appears. Its words go before it takes
      // another event, since the events it takes from then on are kept under
      // the neighbours' numbers. The sweep waits for the operation under way
      // and its write, and no operation is taken meanwhile.
      if (count_in_valid && synced && alone && count_in.synced && count_in.posted) begin
        synced        <= 1'b0;
        resync        <= 1'b1;
        sweep_wanted  <= 1'b1;
        count_request <= 1'b1;
        answered      <= '0;
        best_valid    <= 1'b0;
        wait_ticks    <= '0;
      end

      // worst edges from the first post that waits for the count
      if (!synced && (queue_held != '0 || take_post && post_run))
        wait_healthy <= wait_healthy & edges_up;
      else if (!synced)
        wait_healthy <= '1;

      if (decide) begin
        synced        <= 1'b1;
        resync        <= 1'b0;
        alone         <= answered == '0;
        slot_waited   <= queue_held;
        wait_healthy  <= '1;
        taken_healthy <= best_valid ? wait_healthy & edges_up : '1;
        if (best_valid) begin
          age         <= best_age;
          count[19:8]       <= count[19:8] + move;
          started_seq[12:8] <= started_seq[12:8] + move[4:0];
          invalid_seq[19:8] <= invalid_seq[19:8] + move;
          for (int i = 0; i < SLOTS; i++) slot_number[i][19:8] <= slot_number[i][19:8] + move;
          // every part has ended, but an abort raised for one may still wait
          for (int p = 0; p < PARTS; p++) begin
            part_count[p][19:8] <= part_count[p][19:8] + move;
            part_seq[p][12:8]   <= part_seq[p][12:8] + move[4:0];
          end
          // parts' last jobs under the old count go
          if (resync && move != '0) last_valid <= '0;
        end
      end

      if (stage == OP_NONE) begin
        start_parts <= head_parts;
        start_entry <= lowest_part(head_parts);
        start_rd    <= head.rd;
        start_empty <= head.len == '0;
        start_time  <= head.post_time;
      end

      // first cycle of an event or a start: pick it
      if (take_raise || take_invalid || take_event || take_start || take_first) op_ok <= 1'b0;
      if (take_raise || take_invalid || take_event || take_ok || take_start || take_first)
        op_synced <= synced;
      if (take_raise || take_invalid || take_event || take_start || take_ok) op_first <= 1'b0;
      if (take_raise) begin
        stage    <= OP_EVENT_READ;
        op_event <= '{part: raise_part, coll_seq: part_count[raise_part],
                      status: raise_status[raise_part], origin: node_id};
        op_seq   <= part_seq[raise_part];
        op_local <= 1'b1;
        op_links <= synced ? link_up : '0;
        raise_valid[raise_part] <= 1'b0;
      end else if (take_invalid) begin
        stage        <= OP_EVENT_READ;
        op_event     <= '{part: invalid_part, coll_seq: invalid_seq, status: ST_DIGEST,
                          origin: node_id};
        op_seq       <= invalid_seq[NUM_W-1:0];
        op_local     <= 1'b1;
        op_links     <= link_up;
        invalid_part <= invalid_part + 1'b1;
        if (invalid_part == 3'(PART_RD)) invalid_pending <= 1'b0;
      end else if (take_event) begin
        stage    <= OP_EVENT_READ;
        op_event <= event_in;
        op_seq   <= event_in.coll_seq[NUM_W-1:0];
        op_local <= 1'b0;
        op_links <= received_links;
      end else if (take_ok) begin
        // a release under a count the node has given up is not noted
        if (synced) begin
          stage       <= OP_EVENT_READ;
          op_seq      <= ok_seq;
          op_ok       <= 1'b1;
          op_ok_parts <= ok_parts;
          op_ok_used  <= ok_used;
        end
        ok_valid <= 1'b0;
      end else if (take_start) begin
        stage            <= OP_START_READ;
        op_seq           <= slot_number[queue_read][NUM_W-1:0];
        op_event.coll_seq <= slot_number[queue_read];
        start_slot_marks <= slot_marks[queue_read];
        start_waited     <= slot_waited[queue_read];
      end else if (take_first) begin
        stage        <= OP_EVENT_READ;
        op_event     <= '{part: first_part, coll_seq: '0, status: ST_DIGEST, origin: node_id};
        op_seq       <= head_first_seq[first_part];
        op_local     <= 1'b1;
        op_links     <= link_up;
        op_first     <= 1'b1;
        first_seen[first_part]     <= 1'b1;
        first_seen_seq[first_part] <= head_first_seq[first_part];
      end

      // The full count of a first frame's collective is formed in the read
      // cycle, and taken from its entry in the next when it has started here
      if (stage == OP_EVENT_READ && op_first) op_event.coll_seq <= count_of(op_seq, count);

      // a frame that left the head is forgotten
      for (int p = 0; p < PARTS; p++)
        if (!head_first_valid[p]) first_seen[p] <= 1'b0;

      // Reach of the operation's number. A received count is read against the
      // last post and dropped beyond 127 ahead or 3968 behind, where its low 13
      // bits could name another use. A node that has not yet taken its
      // neighbours' count keeps received events under their own numbers, which
      // become its own when it takes the count.
      if (stage == OP_EVENT_WAIT) begin
        op_valid <= op_first ? !posted || ($signed(op_ahead) <= 127 && $signed(op_ahead) >= -3968)
                  : op_local || !op_synced || !posted
                    || ($signed(op_distance) <= 127 && $signed(op_distance) >= -3968);
        op_reach    <= !op_synced || !posted || $signed(op_ahead) >= -384;
        op_entry_hit <= op_first && entry_hit;
        // Frames and engines know a collective by its 13-bit number, so an
        // event of another use with the number of one queued or started here
        // is dropped rather than let near it
        op_entry_other <= !op_first && op_synced && entry_hit && entry_count != op_event.coll_seq;
        op_entry_has   <= entry_has;
        if (op_first && entry_hit) op_event.coll_seq <= entry_count;
        op_slot_same   <= slot_same;
        op_slot_other  <= op_first || !op_synced ? '0 : slot_other;
        for (int i = 0; i < SLOTS; i++)
          op_slot_low[i] <= queue_held[i] && slot_number[i][7:0] == op_seq[7:0];
      end
      if (pre) begin
        op_alias       <= op_entry_other || op_slot_other != '0;
        op_slot_marked <= (op_slot_same & slot_part_marks) != '0;
      end

      // last cycle of an event: apply it where it is new
      send_valid <= event_new && (op_links & link_up) != '0;
      send_event <= op_event;
      send_links <= op_links;
      if (event_new) begin
        abort_valid[op_part]    <= 1'b1;
        abort_coll_seq[op_part] <= op_seq;
        abort_status[op_part]   <= op_event.status;
        if (apply_here && part_status[op_part] == '0) part_status[op_part] <= 4'(op_event.status);
        for (int i = 0; i < SLOTS; i++)
          if (apply_slot && op_slot_same[i]) slot_marks[i][op_part] <= 1'b1;
        if (apply_word && word_valid && !word_same && evict_hit)
          slot_marks[evict_slot] <= slot_marks[evict_slot] | marks;
      end

      // the part was reported here with status 0, so a late-abort record follows
      if (late_abort) begin
        late_valid <= 1'b1;
        late_word  <= RECORD_W'(record_word(KIND_LATE, op_seq[7:0], late_status,
                                            4'(op_event.status), 4'd0,
                                            late_rd ? 2'd2 : 2'd1));
      end

      // The part remembers only its latest abort, so it is told again and
      // drops the frame. Nothing is flooded.
      if (first_again || first_drop) begin
        abort_valid[op_part]    <= 1'b1;
        abort_coll_seq[op_part] <= op_seq;
        abort_status[op_part]   <= ST_DIGEST;
      end

      // watchdog sweep, ahead of a start that marks its part active
      if (watch_sweep) begin
        active[watch_part] <= 1'b0;
        watch_part         <= watch_part + 1'b1;
        if (watch_part == 3'(PARTS - 1)) watch_sweep <= 1'b0;
      end
      if (us_tick) begin
        watch_sweep <= 1'b1;
        watch_part  <= '0;
      end

      // last cycle of a start
      if (stage == OP_START && !host_reset) begin
        first_seen               <= '0;
        started                  <= 1'b1;
        started_seq              <= op_seq;
        entry_reported[start_entry] <= '0;
        dispatching              <= 1'b1;
        entry_valid[start_entry] <= 1'b1;
        entry_seq[start_entry]   <= op_event.coll_seq;
        entry_rd[start_entry]    <= start_rd;
        entry_parts[start_entry] <= start_parts;
        for (int p = 0; p < PARTS; p++)
          if (start_parts[p]) begin
            part_seq[p]     <= op_seq;
            part_count[p]   <= op_event.coll_seq;
            part_status[p]  <= start_status[p];
            part_running[p] <= start_run[p];
            part_wrote[p]   <= 1'b0;
            job_valid[p]    <= start_run[p];
            active[p]       <= 1'b1;
            armed[p]        <= 1'b1;
            last_seq[p]     <= op_seq;
            last_valid[p]   <= 1'b1;
            last_ok[p]      <= 1'b0;
            last_rd[p]      <= start_rd;
            last_parts[p]   <= start_parts;
            if (start_refuse[p]) begin
              raise_valid[p]  <= 1'b1;
              raise_status[p] <= ST_REFUSED;
            end
          end
      end

      // the head leaves the queue once its engines have their jobs
      for (int p = 0; p < PARTS; p++)
        if (job_valid[p] && job_ready[p]) job_valid[p] <= 1'b0;
      if (dispatching && (job_valid & ~job_ready) == '0) begin
        dispatching            <= 1'b0;
        head_settle            <= 2'd3;
        queue_held[queue_read] <= 1'b0;
        queue_read             <= queue_read + 1'b1;
        queue_count            <= queue_count - 1'b1 + 5'(take_post && post_run);
      end

      // engines ending their parts
      for (int p = 0; p < PARTS; p++)
        if (done_valid[p] && part_running[p] && done_coll_seq[p] == part_seq[p]) begin
          part_running[p] <= 1'b0;
          if (part_status[p] == '0) part_status[p] <= 4'(done_status[p]);
          if (done_status[p] == ST_OK) part_wrote[p] <= 1'b1;
          if (p == PART_RD && done_status[p] == ST_ECC && !raise_valid[p]) begin
            raise_valid[p]  <= 1'b1;
            raise_status[p] <= ST_ECC;
          end
        end

      // watchdogs and other causes of an abort raised here
      for (int p = 0; p < PARTS; p++) begin
        if (progress_seen[p]) active[p] <= 1'b1;
        if (watch_fire[p]) armed[p] <= 1'b0;
        if (!raise_valid[p] && part_busy[p]) begin
          if (watch_fire[p]) begin
            raise_valid[p]  <= 1'b1;
            raise_status[p] <= ST_WATCHDOG;
          end else if (digest_mismatch[p]) begin
            raise_valid[p]  <= 1'b1;
            raise_status[p] <= ST_DIGEST;
          end else if (down_parts[p] && part_running[p]) begin
            raise_valid[p]  <= 1'b1;
            raise_status[p] <= ST_LINK_DOWN;
          end
        end
      end

      // records
      // a release waits while the previous one's status-0 parts wait to be noted
      if (releasing) begin
        entry_valid[release_entry] <= 1'b0;
        ok_valid <= 1'b1;
        ok_seq   <= entry_seq[release_entry][NUM_W-1:0];
        for (int p = 0; p < PARTS; p++) begin
          ok_parts[p] <= release_parts[p] && part_status[p] == '0;
          ok_used[p]  <= release_parts[p];
          if (release_parts[p]) last_ok[p] <= part_status[p] == '0;
        end
        completion_valid   <= 1'b1;
        completion_word    <= RECORD_W'(record_word(KIND_COMPLETION, entry_seq[release_entry][7:0],
                                                    release_status, release_summary, 4'd0,
                                                    entry_rd[release_entry] ? 2'd2 : 2'd1));
        completion_elapsed <= elapsed;
        completion_ordered <= (release_parts & part_wrote) != '0;
      end

      // A part-abort record found by the scan is formed in one cycle and
      // offered in the next, after a late abort waiting
      if (!releasing) scan <= scan == 3'(PARTS - 1) ? '0 : scan + 1'b1;
      if (!scan_found && scan_hit && !releasing) begin
        entry_reported[scan] <= entry_reported[scan] | scan_bad;
        scan_found   <= 1'b1;
        scan_word    <= RECORD_W'(record_word(KIND_ABORT, entry_seq[scan][7:0], scan_status,
                                              scan_summary, 4'd0, entry_rd[scan] ? 2'd2 : 2'd1));
        scan_elapsed <= elapsed;
      end

      if (note_valid && note_ready) note_valid <= 1'b0;
      if (!note_valid) begin
        if (late_valid) begin
          late_valid   <= 1'b0;
          note_valid   <= 1'b1;
          note_word    <= late_word;
          note_elapsed <= '0;
        end else if (scan_found) begin
          scan_found   <= 1'b0;
          note_valid   <= 1'b1;
          note_word    <= scan_word;
          note_elapsed <= scan_elapsed;
        end
      end

      // A host reset ends every part here without a record. The engines are
      // told once, and their late ends are ignored.
      host_reset_seen <= host_reset;
      if (host_reset) begin
        queue_read       <= '0;
        queue_write      <= '0;
        queue_count      <= '0;
        queue_held       <= '0;
        dispatching      <= 1'b0;
        entry_valid      <= '0;
        part_running     <= '0;
        raise_valid      <= '0;
        invalid_pending  <= 1'b0;
        late_valid       <= 1'b0;
        scan_found       <= 1'b0;
        note_valid       <= 1'b0;
        job_valid        <= '0;
        completion_valid <= 1'b0;
        if (!host_reset_seen)
          for (int p = 0; p < PARTS; p++)
            if (part_running[p]) begin
              abort_valid[p]    <= 1'b1;
              abort_coll_seq[p] <= part_seq[p];
              abort_status[p]   <= ST_LINK_DOWN;
            end
      end
    end

endmodule
