// Receive side of the host packet layer: parses the words from the accelerator
//
// Register packets go into an arrival-order queue. Memory read data is matched
// against the oldest outstanding read request, and exactly as many words as were
// requested go into the inbound queue of the request, the recursive-doubling one or
// the ring one, a short answer ending with a fill mark that the DMA turns into
// poisoned words. Every malformed or lost packet counts once as
// an error. Words are decoded in a register stage and the open read is tracked with
// down-counters, to keep wide compares off the clk_host paths.
module host_packet_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        open,

  // words from the PHY
  input  logic        rx_valid,
  input  logic        rx_start,
  input  logic [63:0] rx_word,

  // inbound queues: {fill mark, last word given, data}, in_rd picking the
  // recursive-doubling queue
  output logic        in_push,
  output logic        in_rd,
  output logic [65:0] in_entry,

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
  // Tags are handed out in sequence and answers come in request order, so the
  // oldest request's tag is a counter and the queue holds only word counts and
  // queue choices. The head sits in registers that are refilled as it moves on.
  logic       expect_pop;
  logic [7:0] expect_mem [MAX_OUTSTANDING];
  logic [4:0] expect_write;
  logic [4:0] expect_after;
  logic [5:0] expect_count;
  logic [6:0] head_words;
  logic       head_rd;
  logic [7:0] head_tag;
  logic [7:0] head_tag_next;
  logic [7:0] head_tag_after;
  logic [5:0] void_left;
  logic       head_zero;
  logic       head_one;
  logic       head_load;
  logic [7:0] head_entry;
  logic [5:0] expect_count_next;

  // The count one up and one down are kept in registers beside it, so the parser's
  // pop only picks one and stays off their carry chains
  logic [5:0] expect_up;
  logic [5:0] expect_down;
  logic       expect_some;
  logic       expect_two;

  always_comb
    case ({request_sent, expect_pop})
      2'b10:   expect_count_next = expect_up;
      2'b01:   expect_count_next = expect_down;
      default: expect_count_next = expect_count;
    endcase

  // the head count follows the head, or takes a request sent into an empty queue
  // The zero and one flags of both candidates are worked out before the pop picks one
  logic [7:0] stored_entry;
  logic       from_store;

  assign stored_entry = expect_mem[expect_after];
  assign from_store   = expect_pop && (expect_two || !expect_some);
  assign head_load    = expect_pop || (!expect_some && request_sent);
  assign head_entry   = from_store ? stored_entry : {request_rd, request_words};

  always_ff @(posedge clk)
    if (request_sent) expect_mem[expect_write] <= {request_rd, request_words};

  assign requests_full = expect_count == 6'(MAX_OUTSTANDING);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      expect_write  <= '0;
      expect_after  <= 5'd1;
      expect_count  <= '0;
      expect_some   <= 1'b0;
      expect_two    <= 1'b0;
      expect_up     <= 6'd1;
      expect_down   <= 6'h3F;
      head_words    <= '0;
      head_zero     <= 1'b1;
      head_one      <= 1'b0;
      head_rd       <= 1'b0;
      head_tag      <= '0;
      head_tag_next <= 8'd1;
      head_tag_after <= 8'd2;
      request_tag   <= '0;
    end else begin
      if (request_sent) begin
        expect_write <= 5'(expect_write + 1'b1);
        request_tag  <= 8'(request_tag + 1'b1);
      end
      if (expect_pop) begin
        expect_after  <= 5'(expect_after + 1'b1);
        head_tag      <= head_tag_next;
        head_tag_next <= head_tag_after;
        head_tag_after <= 8'(head_tag_after + 1'b1);
      end
      expect_count <= expect_count_next;
      // flags for a count of at least one and at least two
      case ({request_sent, expect_pop})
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

      if (head_load) begin
        {head_rd, head_words} <= head_entry;
        head_zero             <= from_store ? stored_entry[6:0] == 7'd0 : request_words == 7'd0;
        head_one              <= from_store ? stored_entry[6:0] == 7'd1 : request_words == 7'd1;
      end
    end

  // An answer's tag is compared in the decode stage with the head tag and the two
  // after it, and the pop of that cycle picks the result, to keep the compares off
  // the tag match
  logic tag_is_head;
  logic tag_is_next;
  logic tag_is_after;
  logic popped;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tag_is_head  <= 1'b0;
      tag_is_next  <= 1'b0;
      tag_is_after <= 1'b0;
      popped       <= 1'b0;
    end else begin
      tag_is_head  <= rx_word[59:52] == head_tag;
      tag_is_next  <= rx_word[59:52] == head_tag_next;
      tag_is_after <= rx_word[59:52] == head_tag_after;
      popped       <= expect_pop;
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

  assign need      = read_first ? head_words : need_left;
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
      mismatch  = read_first && field_left != 10'(head_words);
    end
  end

  // The last word or a short end pops the head request, written flat to keep it
  // shallow. In a header cycle only a read cut short can end.
  logic header_pop;

  assign expect_pop = reading && !need_zero
                      && ((data && !field_zero && (need_one || field_one))
                          || (read_first && field_zero) || header);
  assign header_pop = reading && !need_zero;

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

  assign tag_match = header_pop ? expect_two && (popped ? tag_is_after : tag_is_next)
                                : expect_some && (popped ? tag_is_next : tag_is_head);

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
  // The head request stays in place until the last push of its answer.
  assign in_rd = head_rd;

  // The data of a fill mark is never used
  assign in_push  = !void_now && (use_word || short_end);
  assign in_entry = {!use_word, use_word && short_end, word};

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
            need_left      <= expect_pop ? 7'd0 : 7'(need - use_word);
            need_left_zero <= expect_pop || (use_word ? need_one : need_zero);
            need_left_one  <= !expect_pop && (use_word ? need == 7'd2 : need_one);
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
    else if (read_first) entry_words <= head_words;

  // Voided requests and reserved inbound space
  // Reads outstanding while the core side is closed can no longer be delivered, so
  // every request queued at that time is void and its data is dropped on arrival.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      void_left <= '0;
      released    <= '0;
      released_rd <= 1'b0;
      reserved    <= '0;
      rd_reserved <= '0;
    end else begin
      if (!open)
        void_left <= expect_count_next;
      else if (expect_pop && void_left != 0)
        void_left <= 6'(void_left - 1'b1);
      // a completed request is taken off a cycle late, which errs on the safe side
      released    <= expect_pop ? (read_first ? head_words : entry_words) : 7'd0;
      released_rd <= head_rd;
      reserved    <= 12'(reserved + (request_sent && !request_rd ? 12'(request_words) : 12'd0)
                         - (released_rd ? 12'd0 : 12'(released)));
      rd_reserved <= 12'(rd_reserved + (request_sent && request_rd ? 12'(request_words) : 12'd0)
                         - (released_rd ? 12'(released) : 12'd0));
    end

endmodule
