// Transmit side of a ring slice. Each block sends own segment p and then what the
// receive side stored, step for step, so transmit step t forwards receive step
// t - 1 and segment (p - t) mod 16 in both phases. A frame starts once the fetch
// (step 0) or the receive side has stored all of its beats, which lets frames of
// any size stream across steps and blocks. After the data it sends the status
// tokens that the slice asks for.
module ring_tx #(
  parameter int RING = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         start,
  input  logic                         stop,
  input  ar_pkg::coll_num_t            coll_seq,
  input  logic [15:0]                  digest,
  /* verilator lint_off UNUSEDSIGNAL */
  // each part of the slice reads only the fields it needs
  input  ring_pkg::geometry_t          geometry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]                   position,
  input  logic                         rd_active,

  input  logic [ring_pkg::LAP_W+3:0]   fetched,
  input  logic [ring_pkg::LAP_W+4:0]   stored,
  input  logic [7:0]                   stored_beats,
  input  logic                         near_end,

  output logic                         tx_valid,
  input  logic                         tx_ready,
  output ar_pkg::frame_hdr_t           tx_hdr,
  output logic [63:0]                  tx_data,
  output logic                         tx_last,

  output logic                         read_request,
  output logic [10:0]                  read_addr,
  input  logic                         read_grant,
  input  logic                         read_return,
  input  logic [127:0]                 read_data,
  input  logic [1:0]                   read_double,

  input  logic                         token_request,
  input  logic                         token_frame,
  input  logic                         token_error,
  output logic                         token_sent,

  output logic [ring_pkg::LAP_W-1:0]   block,
  output logic                         finished,
  output logic                         idle
);

  import ar_pkg::*;
  import ring_pkg::*;

  typedef enum logic [3:0] {
    T_IDLE, T_SEGMENT, T_SIZE, T_FRAME, T_CHECK, T_WAIT, T_SEND, T_DONE, T_TOKEN
  } state_e;

  state_e     state;
  logic [4:0] step;
  logic       is_short;
  logic [3:0] segment;
  logic [7:0] beats;
  logic [7:0] beat;
  logic [5:0] frame;
  logic [7:0] size;
  logic [8:0] frame_end;
  logic [6:0] words;
  logic [6:0] word;
  logic [7:0] loaded;
  logic       sent_any;
  logic       frame_poison;
  logic       first;

  // Readiness of the next frame

  logic [7:0]       frame_limit;
  logic [LAP_W+3:0] fetch_lead;
  logic [LAP_W+4:0] store_lead;
  logic             available;

  assign frame_limit = rd_active ? 8'd16 : 8'd32;
  assign frame_end   = 9'(beat) + 9'(size);
  assign fetch_lead  = fetched - {block, 4'd0};
  assign store_lead  = stored - {block, 5'(minus_one(16'(step)))};

  // Registered, which is safe because the counts only grow. T_CHECK gives the
  // register one cycle with the frame's size before T_WAIT reads it.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) available <= 1'b0;
    else available <= step == 0 ? fetch_lead != 0 && !fetch_lead[LAP_W+3]
                                : (store_lead != 0 && !store_lead[LAP_W+4])
                                  || (store_lead == 0 && size != 0
                                      && 9'(stored_beats) >= frame_end);

  // Reads of the frame's words

  logic         head_valid;
  logic [63:0]  head_data;
  logic         head_double;
  logic         head_pop;
  logic         head_skip;
  logic         reader_busy;
  logic         reader_clear;
  logic         withdraw;

  assign read_addr = slot_word(block[0], segment, 6'((beat >> 1) + 8'(word)));

  bank_reader u_reader (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (reader_clear),
    .want         (state == T_SEND && word != words),
    .request      (read_request),
    .grant        (read_grant),
    .return_valid (read_return),
    .return_data  (read_data),
    .return_double(read_double),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_double  (head_double),
    .pop          (head_pop),
    .skip         (head_skip),
    .busy         (reader_busy)
  );

  // Output register

  logic accepted;
  logic load_free;
  logic load_beat;
  logic load_empty;
  logic load_token;
  logic last_beat;

  assign accepted   = tx_valid && tx_ready;
  assign load_free  = !tx_valid || tx_ready;
  assign load_empty = state == T_SEND && size == 0 && loaded == 0 && load_free;
  assign load_beat  = state == T_SEND && size != 0 && loaded != size && head_valid && load_free;
  assign load_token = state == T_DONE && token_request && !stop;
  assign head_pop   = load_beat;
  assign head_skip  = last_beat && !loaded[0];

  // A frame not yet begun on the link is withdrawn when the job stops
  assign withdraw = stop && state == T_SEND && !sent_any && !accepted;

  assign reader_clear = start || withdraw;

  assign token_sent = state == T_TOKEN && accepted;

  // The header and data registers have no reset, so that the fields one load
  // clears map onto the flip-flops' synchronous reset instead of a LUT a bit.
  // They are read only with tx_valid.
  logic load_header;
  assign load_header = state == T_WAIT && available && !stop && !start;

  always_ff @(posedge clk)
    if (load_empty || load_token) tx_data <= '0;
    else if (load_beat) tx_data <= head_data;

  always_ff @(posedge clk) begin
    if (load_header || load_token) begin
      tx_hdr.vc       <= VC_RING;
      tx_hdr.seq      <= '0;
      tx_hdr.ring     <= 2'(RING);
      tx_hdr.coll_seq <= coll_seq[7:0];
      tx_hdr.seq_high <= coll_seq[12:8];
    end

    if (load_token) begin
      tx_hdr.kind  <= KIND_EVENT;
      tx_hdr.len   <= '0;
      tx_hdr.phase <= 1'b1;
      tx_hdr.step  <= 4'd15;
      tx_hdr.frame <= 6'(token_frame);
      tx_hdr.aux   <= 16'(token_error);
    end else if (load_header) begin
      tx_hdr.kind  <= first ? KIND_FIRST : KIND_DATA;
      tx_hdr.len   <= {size[5:0], 3'b000};
      tx_hdr.phase <= step >= 5'd15;
      tx_hdr.step  <= 4'(step >= 5'd15 ? step - 5'd15 : step);
      tx_hdr.frame <= frame;
      tx_hdr.aux   <= first ? digest : 16'd0;
    end

    if (load_token) tx_hdr.poison <= token_error;
    else if (load_header || load_empty) tx_hdr.poison <= 1'b0;
    else if (load_beat) tx_hdr.poison <= frame_poison || head_double;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state        <= T_IDLE;
      tx_valid     <= 1'b0;
      tx_last      <= 1'b0;
      block        <= '0;
      step         <= '0;
      is_short     <= 1'b0;
      segment      <= '0;
      beats        <= '0;
      beat         <= '0;
      frame        <= '0;
      size         <= '0;
      words        <= '0;
      word         <= '0;
      loaded       <= '0;
      sent_any     <= 1'b0;
      frame_poison <= 1'b0;
      last_beat    <= 1'b0;
      first        <= 1'b0;
    end else begin
      if (accepted) tx_valid <= 1'b0;

      if (load_empty || load_beat || load_token) tx_valid <= 1'b1;
      if (load_empty) tx_last <= 1'b1;
      if (load_beat) begin
        tx_last      <= last_beat;
        frame_poison <= frame_poison || head_double;
      end
      if (load_beat || load_empty) begin
        loaded    <= 8'(plus_one(16'(loaded)));
        last_beat <= 8'(loaded + 8'd2) == size;
      end
      if (accepted) sent_any <= 1'b1;

      if (start) begin
        block <= '0;
        step  <= '0;
        beat  <= '0;
        frame <= '0;
        first <= 1'b1;
        state <= T_SEGMENT;
      end else
        case (state)
          T_SEGMENT:
            if (stop) state <= T_IDLE;
            else if (near_end && block == LAP_W'(geometry.blocks)) state <= T_DONE;
            else begin
              is_short <= near_end && block == LAP_W'(geometry.full_blocks)
                          && geometry.blocks[0] != geometry.full_blocks[0];
              segment  <= 4'(position - step);
              state    <= T_SIZE;
            end

          T_SIZE: begin
            beats <= segment_beats(geometry, is_short, segment);
            state <= T_FRAME;
          end

          // 16 beats a frame while recursive doubling runs, 32 otherwise
          T_FRAME: begin
            size  <= 8'(beats - beat) > frame_limit ? frame_limit : 8'(beats - beat);
            state <= T_CHECK;
          end

          T_CHECK: state <= T_WAIT;

          T_WAIT:
            if (stop) state <= T_IDLE;
            else if (available) begin
              words        <= 7'((9'(size) + 9'd1) >> 1);
              word         <= '0;
              loaded       <= '0;
              last_beat    <= size == 8'd1;
              sent_any     <= 1'b0;
              frame_poison <= 1'b0;
              first        <= 1'b0;
              state        <= T_SEND;
            end

          T_SEND: begin
            if (read_grant) word <= 7'(plus_one(16'(word)));
            if (withdraw) begin
              tx_valid <= 1'b0;
              state    <= T_IDLE;
            end else if (accepted && tx_last) begin
              frame <= 6'(plus_one(16'(frame)));
              beat  <= frame_end[7:0];
              state <= stop ? T_IDLE : T_FRAME;
              if (frame_end == 9'(beats)) begin
                beat  <= '0;
                frame <= '0;
                step  <= step == 5'd29 ? 5'd0 : 5'(plus_one(16'(step)));
                if (step == 5'd29) block <= LAP_W'(plus_one(16'(block)));
                state <= stop ? T_IDLE : T_SEGMENT;
              end
            end
          end

          T_DONE:
            if (stop) state <= T_IDLE;
            else if (load_token) begin
              tx_last         <= 1'b1;
              sent_any        <= 1'b0;
              state           <= T_TOKEN;
            end

          T_TOKEN:
            if (accepted) state <= T_DONE;
            else if (stop && !sent_any) begin
              tx_valid <= 1'b0;
              state    <= T_IDLE;
            end

          default: state <= T_IDLE;
        endcase
    end

  assign finished = state == T_DONE || state == T_TOKEN;
  assign idle     = state == T_IDLE && !tx_valid && !reader_busy;

endmodule
