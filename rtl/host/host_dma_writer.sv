// Write path of one result queue: cuts client writes into packets and inserts
// records and end markers between them
module host_dma_writer #(
  parameter int CLIENTS = 4,
  localparam int INDEX_BITS = CLIENTS > 1 ? $clog2(CLIENTS) : 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        open,

  input  logic [CLIENTS-1:0]          req_valid,
  output logic [CLIENTS-1:0]          req_ready,
  input  logic [CLIENTS-1:0][39:0]    req_addr,
  input  logic [CLIENTS-1:0][7:0]     req_beats,
  input  logic [CLIENTS-1:0][2:0]     req_last_bytes,
  input  logic [CLIENTS-1:0][7:0]     req_coll_seq,
  input  logic [CLIENTS-1:0]          data_valid,
  output logic [CLIENTS-1:0]          data_ready,
  input  logic [CLIENTS-1:0][63:0]    data,

  input  logic                        insert,
  input  logic                        insert_marker,
  input  logic                        insert_notice,
  input  logic [127:0]                insert_record,
  input  logic [4:0]                  insert_aborted,
  output logic                        insert_done,

  output logic                        push,
  output logic [65:0]                 entry,
  output logic [INDEX_BITS-1:0]       entry_part,
  input  logic                        space
);

  import ar_pkg::PKT_MEM_WRITE;
  import ar_pkg::PKT_EVENT;
  import host_pkg::*;

  typedef enum logic [2:0] {W_IDLE, W_HEADER, W_DATA, W_RECORD} write_e;

  write_e                  state;
  logic [INDEX_BITS-1:0]   client;
  logic [CLIENTS-1:0]      client_hot;
  logic                    client_valid;
  logic                    taking;
  logic [INDEX_BITS-1:0]   turn;
  logic [INDEX_BITS-1:0]   grant;
  logic                    grant_valid;
  logic [39:0]             addr;
  logic [7:0]              left;
  logic [6:0]              words;
  logic [1:0]              end_code;
  logic [7:0]              seq;
  logic [1:0]              record_word;
  logic [6:0]              piece_words;

  logic [INDEX_BITS-1:0]   next_grant;
  logic                    next_grant_valid;
  logic                    take;

  always_comb begin
    next_grant_valid = 1'b0;
    next_grant       = '0;
    for (int k = CLIENTS - 1; k >= 0; k--)
      if (req_valid[INDEX_BITS'((int'(turn) + k) % CLIENTS)]) begin
        next_grant_valid = 1'b1;
        next_grant       = INDEX_BITS'((int'(turn) + k) % CLIENTS);
      end
  end

  // The grant is registered, so that the request multiplexers start at a
  // flip-flop. A grant is not used in the cycle after a take, when it may still
  // name the request just taken.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      grant       <= '0;
      grant_valid <= 1'b0;
    end else begin
      grant       <= next_grant;
      grant_valid <= next_grant_valid && !take;
    end

  // Words of the piece that starts at word, at most 64 and none past a 4 KB boundary.
  // Only a piece in the last 64 words of a page is cut by the boundary.
  function automatic logic [6:0] piece(input logic [8:0] word, input logic [7:0] remaining);
    logic [6:0] limit;
    limit = word[8:6] == 3'b111 ? 7'(7'd64 - 7'(word[5:0])) : 7'd64;
    return remaining < 8'(limit) ? 7'(remaining) : limit;
  endfunction

  // The piece size is registered. It is worked out for the address after each beat
  // as well, so it is ready when a header follows data, and a header after an idle
  // cycle waits one cycle for it.
  logic       beat;
  logic       sized;
  logic       last_piece;
  logic [7:0] left_after;
  logic [6:0] words_now;
  logic [6:0] words_after;

  // The client is also kept one-hot, to keep its decode off the beat
  assign client_valid = |(data_valid & client_hot);
  assign taking       = state == W_DATA && (!open || space);
  assign beat         = taking && client_valid;
  assign left_after  = 8'(left - 1'b1);
  assign words_now   = piece(addr[11:3], left);
  assign words_after = piece(9'(addr[11:3] + 1'b1), left_after);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sized       <= 1'b0;
      piece_words <= '0;
      last_piece  <= 1'b0;
    end else begin
      sized       <= state != W_IDLE;
      piece_words <= beat ? words_after : words_now;
      last_piece  <= beat ? left_after == 8'(words_after) : left == 8'(words_now);
    end

  assign entry_part = client;

  // Records and markers wait for a packet boundary and go ahead of new writes.
  // Ready does not look at valid, which keeps the clients' request registers off
  // this path, and a client holds its request until it is taken or withdrawn.
  always_comb begin
    req_ready = '0;
    if (state == W_IDLE && open && !insert && grant_valid) req_ready[grant] = 1'b1;
  end
  assign take = |(req_ready & req_valid);

  // While the host side is closed the beats still owed are taken and dropped
  assign data_ready = taking ? client_hot : '0;

  // Queue entry
  // The record's first word and the marker take the header's place in the
  // multiplexer, so that it stays four inputs wide.
  logic [63:0] header_word;
  logic [63:0] first_word;
  logic [63:0] marker_word;
  logic [63:0] data_word;
  logic [63:0] small_word;
  logic [1:0]  word_pick;
  logic [63:0] entry_word;

  assign header_word = {PKT_MEM_WRITE, seq, 3'b000, piece_words, last_piece ? end_code : 2'b00,
                        addr};
  assign first_word  = {PKT_EVENT, insert_record[3:0] == 4'd2 ? 8'd0 : insert_record[31:24],
                        10'd2, 2'b00, 40'd0};
  // a marker ends the discard of its parts, and with the notice bit it also stands
  // for a held record
  assign marker_word = {40'd0, insert_record[3:0], 3'd0, insert_notice, 3'd0, insert_aborted,
                        insert_record[31:24]};
  assign data_word   = data[client];

  assign small_word = state == W_RECORD ? (insert_marker ? marker_word : first_word) : header_word;

  always_comb
    case (state)
      W_DATA:   word_pick = 2'd0;
      W_RECORD: word_pick = insert_marker || record_word == 2'd0 ? 2'd1 : {1'b1, record_word[1]};
      default:  word_pick = 2'd1;
    endcase

  assign entry_word = word_pick[1] ? (word_pick[0] ? insert_record[127:64] : insert_record[63:0])
                                   : (word_pick[0] ? small_word : data_word);

  always_comb begin
    push = 1'b0;
    case (state)
      W_HEADER: push = open && space && sized;
      W_DATA:   push = open && client_valid && space;
      W_RECORD: push = open && space;
      default: ;
    endcase
  end

  assign entry = {state == W_HEADER ? SIDE_WRITE : state == W_DATA ? SIDE_DATA
                  : insert_marker ? SIDE_MARKER : record_word == 2'd0 ? SIDE_RECORD : SIDE_DATA,
                  entry_word};

  assign insert_done = state == W_RECORD && (push || !open)
                       && (insert_marker || record_word == 2'd2);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state       <= W_IDLE;
      turn        <= '0;
      client      <= '0;
      client_hot  <= '0;
      addr        <= '0;
      left        <= '0;
      words       <= '0;
      end_code    <= '0;
      seq         <= '0;
      record_word <= '0;
    end else
      case (state)
        W_IDLE:
          if (insert && open) begin
            record_word <= '0;
            state       <= W_RECORD;
          end else if (take) begin
            client     <= grant;
            client_hot <= CLIENTS'(1) << grant;
            turn       <= INDEX_BITS'((int'(grant) + 1) % CLIENTS);
            addr       <= {req_addr[grant][39:3], 3'b000};
            left       <= req_beats[grant];
            end_code   <= 2'((4'(req_last_bytes[grant]) + 4'd1) >> 1);
            seq        <= req_coll_seq[grant];
            state      <= req_beats[grant] != 0 ? W_HEADER : W_IDLE;
          end

        W_HEADER:
          if (push || (!open && sized)) begin
            words <= piece_words;
            state <= W_DATA;
          end

        W_DATA:
          if (beat) begin
            addr  <= 40'(addr + 4'd8);
            left  <= 8'(left - 1'b1);
            words <= 7'(words - 1'b1);
            if (left == 8'd1)       state <= W_IDLE;
            else if (words == 7'd1) state <= W_HEADER;
          end

        W_RECORD:
          if (insert_done) state <= W_IDLE;
          else if (push) record_word <= 2'(record_word + 1'b1);

        default: state <= W_IDLE;
      endcase

endmodule
