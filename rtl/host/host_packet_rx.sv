// Receive side of the host packet layer: parses the words from the accelerator
//
// Register packets go into an arrival-order queue. Memory read data is matched
// against the outstanding read requests, and exactly as many words as were
// requested go into the inbound queue of the request, the recursive-doubling one or
// the ring one, a short answer ending with a fill mark that the DMA turns into
// poisoned words. An answer that comes after older requests marks those as lost,
// because the accelerator answers in order, and their tags stay held until a host
// reset. Every malformed or lost packet counts once as an error. Words are decoded
// in a register stage and the open read is tracked with down-counters, to keep wide
// compares off the clk_host paths.
module host_packet_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        open,

  // words from the PHY
  input  logic        rx_valid,
  input  logic        rx_start,
  input  logic [63:0] rx_word,

  // inbound queues, ring (0) and recursive doubling (1): {fill mark, last word
  // given, data}, or a skip mark with both flags set
  output logic [1:0]        in_push,
  output logic [1:0][65:0]  in_entry,

  // register queue, popped by the register engine
  input  logic        reg_pop,
  output logic        reg_valid,
  output logic [75:0] reg_entry,
  output logic [5:0]  reg_count,

  // outstanding read requests, pushed by the transmit side as it sends them
  input  logic        request_sent,
  input  logic [6:0]  request_words,
  input  logic        request_rd,
  output logic [7:0]  request_tag,
  output logic        requests_full,
  output logic [11:0] reserved,
  output logic [11:0] rd_reserved,

  output logic [1:0]  errors
);

  import ar_pkg::PKT_REG_WRITE;
  import ar_pkg::PKT_REG_READ;
  import ar_pkg::PKT_MEM_RDDAT;
  import host_pkg::CODE_OK;
  import host_pkg::CODE_NOT_READY;
  import host_pkg::CODE_NO_REG;
  import host_pkg::CODE_MALFORMED;

  localparam int MAX_OUTSTANDING = 32;

  typedef enum logic [1:0] {O_NONE, O_SKIP, O_REG_WRITE, O_READ} open_e;

  // Decode stage

  logic        header;
  logic        data;
  logic [63:0] word;
  logic        is_write;
  logic        is_read;
  logic        is_answer;
  logic        count_zero;
  logic        count_one;
  logic        addr_bad;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      header     <= 1'b0;
      data       <= 1'b0;
      word       <= '0;
      is_write   <= 1'b0;
      is_read    <= 1'b0;
      is_answer  <= 1'b0;
      count_zero <= 1'b0;
      count_one  <= 1'b0;
      addr_bad   <= 1'b0;
    end else begin
      header     <= rx_valid && rx_start;
      data       <= rx_valid && !rx_start;
      word       <= rx_word;
      is_write   <= rx_word[63:60] == PKT_REG_WRITE;
      is_read    <= rx_word[63:60] == PKT_REG_READ;
      is_answer  <= rx_word[63:60] == PKT_MEM_RDDAT;
      count_zero <= rx_word[51:42] == 10'd0;
      count_one  <= rx_word[51:42] == 10'd1;
      addr_bad   <= rx_word[2:0] != 3'd0 || rx_word[39:12] != '0;
    end

  // Outstanding reads
  // Tags are handed out in sequence and a request sits in the slot named by the
  // low bits of its tag, so an answer's place in the queue follows from its
  // distance to the next tag. A tag held as lost gets a placeholder entry when its
  // turn comes, which keeps the tags in the queue contiguous. Each entry also
  // counts the ring and recursive-doubling requests sent before it, so the pieces
  // that an answer passes over are counted per inbound queue in one cycle.
  typedef struct packed {
    logic       placeholder;
    logic       rd;
    logic [6:0] words;
    logic [4:0] ring_before;
    logic [4:0] rd_before;
  } expect_t;

  expect_t    expect_mem [MAX_OUTSTANDING];
  expect_t    push_entry;
  expect_t    stored_entry;
  expect_t    head;
  logic       push;
  logic       placeholder_push;
  logic       read_pop;
  logic       placeholder_pop;
  logic       expect_pop;
  logic [4:0] expect_after;
  logic [5:0] expect_count;
  logic [5:0] expect_count_next;
  logic [7:0] head_tag;
  logic       head_zero;
  logic       head_one;
  logic       head_load;
  logic       from_store;
  logic [5:0] void_left;
  logic [4:0] ring_sent;
  logic [4:0] rd_sent;
  logic [5:0] since_open;
  logic       tag_lost;
  logic       walk_busy;
  logic       lost_overflow;

  // The count one up and one down are kept in registers beside it, so the parser's
  // pop only picks one and stays off their carry chains
  logic [5:0] expect_up;
  logic [5:0] expect_down;
  logic       expect_some;
  logic       expect_two;

  // An answer's distance from the tail and its entry, taken as the word enters the
  // decode stage. An entry pushed in that cycle is not matched, because its slot
  // was read before the write.
  logic [7:0] request_tag_plus;
  logic [7:0] distance;
  logic       fresh;
  expect_t    target;
  logic [4:0] target_after;
  logic       skip;
  logic [5:0] skip_count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      distance     <= '0;
      fresh        <= 1'b0;
      target       <= '0;
      target_after <= '0;
    end else begin
      distance     <= push ? 8'(request_tag_plus - rx_word[59:52])
                           : 8'(request_tag - rx_word[59:52]);
      fresh        <= push;
      target       <= expect_mem[rx_word[56:52]];
      target_after <= 5'(rx_word[56:52] + 1'b1);
    end

  // after a skip the queue holds the answered request and every later one
  assign skip_count = 6'(distance[5:0] + push);

  always_comb
    if (skip) expect_count_next = skip_count;
    else
      case ({push, expect_pop})
        2'b10:   expect_count_next = expect_up;
        2'b01:   expect_count_next = expect_down;
        default: expect_count_next = expect_count;
      endcase

  // A lost tag is passed with a placeholder instead of a request. New requests
  // wait while passed-over entries are still being walked, so no slot they
  // occupy is written.
  // The count never passes 32, so its top bit alone says the queue is full
  assign requests_full    = expect_count[5] || tag_lost || walk_busy || lost_overflow;
  assign placeholder_push = tag_lost && !request_sent && !expect_count[5] && !walk_busy;
  assign push             = request_sent || placeholder_push;
  assign push_entry       = {!request_sent, request_sent && request_rd,
                             request_sent ? request_words : 7'd0, ring_sent, rd_sent};
  assign head_tag         = 8'(request_tag - expect_count);

  // the head follows the queue, or takes an entry pushed into an empty queue
  assign stored_entry = expect_mem[expect_after];
  assign from_store   = expect_pop && (expect_two || !expect_some);
  assign head_load    = expect_pop || (!expect_some && push);

  always_ff @(posedge clk)
    if (push) expect_mem[request_tag[4:0]] <= push_entry;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      expect_after <= 5'd1;
      expect_count <= '0;
      expect_some  <= 1'b0;
      expect_two   <= 1'b0;
      expect_up    <= 6'd1;
      expect_down  <= 6'h3F;
      head         <= '0;
      head_zero    <= 1'b1;
      head_one     <= 1'b0;
      request_tag  <= '0;
      request_tag_plus <= 8'd1;
      ring_sent    <= '0;
      rd_sent      <= '0;
      since_open   <= '0;
    end else begin
      if (push) begin
        request_tag      <= request_tag_plus;
        request_tag_plus <= 8'(request_tag_plus + 1'b1);
      end
      if (skip)            expect_after <= target_after;
      else if (expect_pop) expect_after <= 5'(expect_after + 1'b1);
      expect_count <= expect_count_next;

      // flags for a count of at least one and at least two
      if (skip) begin
        expect_up   <= 6'(skip_count + 1'b1);
        expect_down <= 6'(skip_count - 1'b1);
        expect_some <= 1'b1;
        expect_two  <= push || distance[5:0] >= 6'd2;
      end else
        case ({push, expect_pop})
          2'b10: begin
            expect_up   <= 6'(expect_up + 1'b1);
            expect_down <= expect_count;
            expect_some <= 1'b1;
            expect_two  <= expect_some;
          end
          2'b01: begin
            expect_up   <= expect_count;
            expect_down <= 6'(expect_down - 1'b1);
            expect_some <= expect_two;
            expect_two  <= expect_count >= 6'd3;
          end
          default: ;
        endcase

      if (skip) begin
        head      <= target;
        head_zero <= target.words == 7'd0;
        head_one  <= target.words == 7'd1;
      end else if (head_load) begin
        head      <= from_store ? stored_entry : push_entry;
        head_zero <= from_store ? stored_entry.words == 7'd0 : push_entry.words == 7'd0;
        head_one  <= from_store ? stored_entry.words == 7'd1 : push_entry.words == 7'd1;
      end

      // requests per queue, and entries pushed, since the core side last opened
      if (!open) begin
        ring_sent  <= '0;
        rd_sent    <= '0;
        since_open <= '0;
      end else begin
        if (request_sent && !request_rd) ring_sent <= 5'(ring_sent + 1'b1);
        if (request_sent && request_rd)  rd_sent   <= 5'(rd_sent + 1'b1);
        if (push && since_open != 6'h3F) since_open <= 6'(since_open + 1'b1);
      end
    end

  // Register queue

  logic        reg_push;
  logic [75:0] reg_push_entry;
  logic        write_data;
  logic        reg_push_q;
  logic [75:0] reg_entry_q;
  logic        reg_full;

  // The queue sits in block RAM, and its head is a register read ahead whenever it
  // is empty. The engine pops at most every other cycle, so one register is enough.
  (* ram_style = "block", no_rw_check *)
  logic [75:0] reg_memory [32];

  logic [4:0]  reg_write_ptr;
  logic [4:0]  reg_read_ptr;
  logic [5:0]  reg_stored;
  logic [75:0] reg_ram_data;
  logic        reg_read;
  logic        reg_landing;

  assign reg_full = reg_count == 6'd32;
  assign reg_read = reg_stored != 0 && !reg_valid && !reg_landing;

  always_ff @(posedge clk)
    if (reg_push_q) reg_memory[reg_write_ptr] <= reg_entry_q;

  always_ff @(posedge clk)
    if (reg_read) reg_ram_data <= reg_memory[reg_read_ptr];

  always_ff @(posedge clk)
    if (reg_landing) reg_entry <= reg_ram_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reg_write_ptr <= '0;
      reg_read_ptr  <= '0;
      reg_stored    <= '0;
      reg_count     <= '0;
      reg_landing   <= 1'b0;
      reg_valid     <= 1'b0;
    end else begin
      if (reg_push_q) reg_write_ptr <= 5'(reg_write_ptr + 1'b1);
      if (reg_read)   reg_read_ptr  <= 5'(reg_read_ptr + 1'b1);
      reg_stored  <= 6'(reg_stored + reg_push_q - reg_read);
      reg_count   <= 6'(reg_count + reg_push_q - (reg_pop && reg_valid));
      reg_landing <= reg_read;
      if (reg_landing)  reg_valid <= 1'b1;
      else if (reg_pop) reg_valid <= 1'b0;
    end

  // Parser state

  open_e       open_kind;
  logic        reading;
  logic        counted;
  logic [8:0]  write_word;
  logic        write_ok;
  logic        read_first;
  logic        read_void;
  logic [9:0]  field_left;
  logic [6:0]  need_left;

  // zero and one flags of the counts, kept beside them to keep compares off the paths
  logic        field_zero;
  logic        field_one;
  logic        need_left_zero;
  logic        need_left_one;
  logic        need_zero;
  logic        need_one;

  // the open read, whose first cycle takes its count from the queue head
  logic [6:0] need;
  logic       void_now;
  logic       take;
  logic       use_word;
  logic       short_end;
  logic       mismatch;
  logic       old_error;

  assign need      = read_first ? head.words : need_left;
  assign need_zero = read_first ? head_zero : need_left_zero;
  assign need_one  = read_first ? head_one : need_left_one;
  assign void_now = (read_first ? void_left != 0 : read_void) || !open;

  always_comb begin
    take      = 1'b0;
    use_word  = 1'b0;
    short_end = 1'b0;
    mismatch  = 1'b0;
    if (reading) begin
      take      = data && !field_zero;
      use_word  = take && !need_zero;
      short_end = !need_zero && ((take && field_one && !need_one)
                                 || (read_first && field_zero) || header);
      mismatch  = read_first && field_left != 10'(head.words);
    end
  end

  // The last word or a short end pops the head request, written flat to keep it
  // shallow. In a header cycle only a read cut short can end.
  logic header_pop;

  assign read_pop   = reading && !need_zero
                      && ((data && !field_zero && (need_one || field_one))
                          || (read_first && field_zero) || header);
  assign header_pop = reading && !need_zero;

  // A placeholder at the head leaves in the next cycle without a header. An answer
  // whose header comes first passes over it like a lost request.
  assign placeholder_pop = head.placeholder && expect_some && !header;
  assign expect_pop      = read_pop || placeholder_pop;

  // One count for the packet being closed or continued, one for a new bad header
  always_comb begin
    case (open_kind)
      O_REG_WRITE: old_error = header;
      O_READ:      old_error = mismatch || (header && !field_zero) || (data && !take);
      O_NONE:      old_error = data;
      default:     old_error = 1'b0;
    endcase
    old_error = old_error && !counted;
  end

  // New header
  logic  tag_match;
  logic  new_error;
  logic  new_counted;
  open_e new_kind;
  logic  lost;

  // An answer matches the head, or an entry behind it when the accelerator has
  // passed over older requests. Answers come in request order, so those requests
  // will never be answered and the answer skips them.
  logic count_hit;
  logic count_behind;
  logic down_hit;
  logic down_behind;
  logic answer_ok;
  logic passes;

  assign count_hit    = distance == 8'(expect_count);
  assign count_behind = distance < 8'(expect_count);
  assign down_hit     = distance == 8'(expect_down);
  assign down_behind  = distance < 8'(expect_down);
  assign answer_ok    = distance != 8'd0 && !(fresh && distance == 8'd1) && !target.placeholder;
  assign passes       = answer_ok && (header_pop ? down_behind : count_behind);
  assign tag_match    = answer_ok && (header_pop ? down_hit || down_behind
                                                 : count_hit || count_behind);
  assign skip         = header && is_answer && passes;

  always_comb begin
    new_kind       = O_SKIP;
    new_error      = 1'b1;
    reg_push       = 1'b0;
    if (is_write) begin
      new_kind  = count_one ? O_REG_WRITE : O_SKIP;
      new_error = !count_one || addr_bad;
    end else if (is_read) begin
      new_kind       = count_zero ? O_NONE : O_SKIP;
      new_error      = !count_zero;
      reg_push       = header;
    end else if (is_answer) begin
      new_kind  = tag_match ? O_READ : O_SKIP;
      new_error = !tag_match;
    end

    // the data word of a register write, dropped when its address has no register or
    // the core side is in reset
    if (write_data)
      reg_push = write_ok && open;
  end

  // A read keeps its tag and address in the low 48 bits of the payload, and its
  // upper 16 bits are never used
  assign write_data     = data && open_kind == O_REG_WRITE;
  assign reg_push_entry = {write_data,
                           write_data ? CODE_OK : !count_zero ? CODE_MALFORMED
                           : addr_bad ? CODE_NO_REG : open ? CODE_OK : CODE_NOT_READY,
                           write_data ? write_word : word[11:3], word[63:48],
                           write_data ? word[47:40] : word[59:52], word[39:0]};

  // A register packet that finds its queue full is lost and counted. The queue
  // count lags the push by a cycle, so one place is kept in hand.
  assign lost        = reg_push && (reg_full || reg_count == 6'd31 && reg_push_q);
  assign new_counted = header && (new_error || lost);

  // Inbound queues
  // The head request stays in place until the last push of its answer. A skip
  // puts a skip mark in each queue that had requests passed over, holding their
  // count, ahead of the answer's words. A read cut short by the same header
  // shares the mark, which then also asks for its fill.
  logic             word_push;
  logic             target_void;
  logic [1:0]       mark;
  logic [1:0]       fill;
  logic [1:0][4:0]  passed_over;

  assign word_push   = !void_now && (use_word || short_end);
  assign target_void = distance > 8'(since_open);

  // Requests sent before the core side last opened are void and were never
  // tracked by the DMA, so they are left out of the count.
  for (genvar q = 0; q < 2; q++) begin : g_mark
    logic [4:0] target_before;
    logic [4:0] head_before;
    logic       head_here;

    assign target_before  = q == 1 ? target.rd_before : target.ring_before;
    assign head_before    = q == 1 ? head.rd_before : head.ring_before;
    assign head_here      = head.rd == (q == 1);
    assign passed_over[q] = void_left != 0 ? target_before
                            : 5'(target_before - head_before - 5'(header_pop && head_here));
    assign mark[q]        = skip && !target_void && passed_over[q] != 0;
    assign fill[q]        = word_push && head_here;

    // the data of a fill mark is never used
    assign in_push[q]  = fill[q] || mark[q];
    assign in_entry[q] = {!use_word || mark[q], (use_word && short_end) || mark[q], word[63:6],
                          mark[q] ? {fill[q], passed_over[q]} : word[5:0]};
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reg_push_q  <= 1'b0;
      reg_entry_q <= '0;
      errors      <= '0;
    end else begin
      reg_push_q  <= reg_push && !lost;
      reg_entry_q <= reg_push_entry;
      errors      <= 2'(old_error) + 2'(new_counted || (lost && !header));
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      open_kind  <= O_NONE;
      counted    <= 1'b0;
      write_word <= '0;
      write_ok   <= 1'b0;
      read_first <= 1'b0;
      reading    <= 1'b0;
      read_void  <= 1'b0;
      field_left <= '0;
      need_left  <= '0;
      field_zero <= 1'b1;
      field_one  <= 1'b0;
      need_left_zero <= 1'b1;
      need_left_one  <= 1'b0;
    end else begin
      if (header) begin
        open_kind  <= new_kind;
        counted    <= new_counted;
        write_word <= word[11:3];
        write_ok   <= !addr_bad;
        read_first <= new_kind == O_READ;
        reading    <= new_kind == O_READ;
        field_left <= word[51:42];
        field_zero <= count_zero;
        field_one  <= count_one;
      end else begin
        if (old_error) counted <= 1'b1;
        case (open_kind)
          O_NONE: if (data) open_kind <= O_SKIP;
          O_REG_WRITE: if (data) begin
            open_kind <= O_NONE;
            if (lost) counted <= 1'b1;
          end
          O_READ: begin
            if (take) begin
              field_left <= 10'(field_left - 1'b1);
              field_zero <= field_one;
              field_one  <= field_left == 10'd2;
            end
            need_left      <= read_pop ? 7'd0 : 7'(need - use_word);
            need_left_zero <= read_pop || (use_word ? need_one : need_zero);
            need_left_one  <= !read_pop && (use_word ? need == 7'd2 : need_one);
          end
          default: ;
        endcase
        if (read_first) begin
          read_first <= 1'b0;
          read_void  <= void_left != 0;
        end
        if (!open) read_void <= 1'b1;
      end
    end

  // the requested count of the open read, kept for the reservation
  logic [6:0] entry_words;
  logic [6:0] released;
  logic       released_rd;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)          entry_words <= '0;
    else if (read_first) entry_words <= head.words;

  // Passed-over requests
  // They are walked one a cycle once the skip is done: their reservations are
  // returned and their tags held until a host reset. New requests wait meanwhile,
  // so no slot still to be walked is written. Skips that come faster than the
  // walk wait in a short queue.
  localparam int MAX_LOST = 8;

  logic        skip_q;
  logic [7:0]  skip_first_q;
  logic [4:0]  skip_count_q;
  logic        passed_empty;
  logic        passed_full;
  logic [12:0] passed_head;
  logic        walk_load;
  logic [7:0]  walk_tag;
  logic [4:0]  walk_left;
  logic        walk_valid;
  logic [7:0]  walk_tag_q;
  logic        walk_placeholder;
  logic        walk_rd;
  logic [6:0]  walk_words;
  logic        hold;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      skip_q       <= 1'b0;
      skip_first_q <= '0;
      skip_count_q <= '0;
    end else begin
      skip_q       <= skip;
      skip_first_q <= 8'(head_tag + header_pop);
      skip_count_q <= 5'((header_pop ? expect_down : expect_count) - distance[5:0]);
    end

  fifo_small #(.WIDTH(13), .DEPTH(4)) u_passed (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (1'b0),
    .push     (skip_q),
    .push_data({skip_first_q, skip_count_q}),
    .pop      (walk_load),
    .head     (passed_head),
    .empty    (passed_empty),
    .full     (passed_full),
    .count    ()
  );

  assign walk_load = walk_left == 0 && !passed_empty;
  assign hold      = walk_valid && !walk_placeholder;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      walk_tag   <= '0;
      walk_left  <= '0;
      walk_valid <= 1'b0;
      walk_tag_q <= '0;
      walk_busy  <= 1'b0;
      walk_placeholder <= 1'b0;
      walk_rd    <= 1'b0;
      walk_words <= '0;
    end else begin
      if (walk_load) {walk_tag, walk_left} <= passed_head;
      else if (walk_left != 0) begin
        walk_tag  <= 8'(walk_tag + 1'b1);
        walk_left <= 5'(walk_left - 1'b1);
      end
      walk_valid <= walk_left != 0;
      // a cycle late at either end, which only holds requests a little longer
      walk_busy  <= skip || skip_q || !passed_empty || walk_left != 0 || walk_valid;
      walk_tag_q <= walk_tag;
      walk_placeholder <= expect_mem[walk_tag[4:0]].placeholder;
      walk_rd    <= expect_mem[walk_tag[4:0]].rd;
      walk_words <= expect_mem[walk_tag[4:0]].words;
    end

  // Lost tags
  // Up to MAX_LOST are held. One more, or a skip that finds the walk queue full,
  // stops the read requests until a host reset, because a tag that is not held
  // could be handed out again while its answer may still come.
  logic [MAX_LOST-1:0][7:0]      lost_tags;
  logic [$clog2(MAX_LOST+1)-1:0] lost_used;

  function automatic logic held(input logic [7:0] tag,
                                input logic [MAX_LOST-1:0][7:0] tags,
                                input logic [$clog2(MAX_LOST+1)-1:0] used);
    held = 1'b0;
    for (int i = 0; i < MAX_LOST; i++)
      if (i < int'(used) && tags[i] == tag) held = 1'b1;
  endfunction

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lost_tags     <= '0;
      lost_used     <= '0;
      lost_overflow <= 1'b0;
      tag_lost      <= 1'b0;
    end else begin
      if (hold) begin
        if (int'(lost_used) == MAX_LOST) lost_overflow <= 1'b1;
        else begin
          lost_tags[lost_used] <= walk_tag_q;
          lost_used            <= lost_used + 1'b1;
        end
      end
      if (skip_q && passed_full) lost_overflow <= 1'b1;
      tag_lost <= push ? held(request_tag_plus, lost_tags, lost_used)
                       : held(request_tag, lost_tags, lost_used);
    end

  // Voided requests and reserved inbound space
  // Reads outstanding while the core side is closed can no longer be delivered, so
  // every request queued at that time is void and its data is dropped on arrival.
  // After a skip, the void entries left are those older than the opening.
  logic [6:0] walk_release;
  logic       walk_release_rd;

  assign walk_release    = hold ? walk_words : 7'd0;
  assign walk_release_rd = walk_rd;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      void_left   <= '0;
      released    <= '0;
      released_rd <= 1'b0;
      reserved    <= '0;
      rd_reserved <= '0;
    end else begin
      if (!open)
        void_left <= expect_count_next;
      else if (skip)
        void_left <= target_void ? 6'(distance[5:0] - since_open) : 6'd0;
      else if (expect_pop && void_left != 0)
        void_left <= 6'(void_left - 1'b1);
      // a completed request is taken off a cycle late, which errs on the safe side
      released    <= read_pop ? (read_first ? head.words : entry_words) : 7'd0;
      released_rd <= head.rd;
      reserved    <= 12'(reserved + (request_sent && !request_rd ? 12'(request_words) : 12'd0)
                         - (released_rd ? 12'd0 : 12'(released))
                         - (walk_release_rd ? 12'd0 : 12'(walk_release)));
      rd_reserved <= 12'(rd_reserved + (request_sent && request_rd ? 12'(request_words) : 12'd0)
                         - (released_rd ? 12'(released) : 12'd0)
                         - (walk_release_rd ? 12'(walk_release) : 12'd0));
    end

endmodule
