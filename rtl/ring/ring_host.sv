// Result writer of a ring slice. Every full-result segment (the own result after
// reduce-scatter step 14 and each all-gather segment) is written to the
// destination at its beat offset once the receive side has stored it, as one DMA
// write of up to 128 beats. Empty segments are skipped. The write holding the
// vector's last beat carries the valid byte count of that beat.
module ring_host (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         start,
  input  logic                         stop,
  input  logic [39:0]                  dst,
  input  ring_pkg::geometry_t          geometry,
  output logic [3:0]                   short_segment,
  input  logic [12:0]                  short_offset,
  input  logic [3:0]                   position,

  input  logic [ring_pkg::LAP_W+4:0]   stored,
  input  logic                         near_end,

  output logic                         wr_req_valid,
  input  logic                         wr_req_ready,
  output logic [39:0]                  wr_req_addr,
  output logic [7:0]                   wr_req_beats,
  output logic [2:0]                   wr_req_last_bytes,
  output logic                         wr_data_valid,
  input  logic                         wr_data_ready,
  output logic [63:0]                  wr_data,

  output logic                         read_request,
  output logic [10:0]                  read_addr,
  input  logic                         read_grant,
  input  logic                         read_return,
  input  logic [127:0]                 read_data,

  output logic [ring_pkg::LAP_W-1:0]   block,
  output logic                         finished,
  output logic                         idle
);

  import ring_pkg::*;

  typedef enum logic [3:0] {
    H_IDLE, H_SEGMENT, H_SIZE, H_OFFSET, H_ADDRESS, H_WAIT, H_REQUEST, H_DATA, H_DONE
  } state_e;

  state_e            state;
  logic [3:0]        part;
  logic [39:0]       block_address;
  logic              is_short;
  logic [3:0]        segment;
  logic [7:0]        beats;
  logic [12:0]       in_block;
  logic [6:0]        words;
  logic [6:0]        word;
  logic [7:0]        loaded;
  logic [7:0]        sent;
  logic              sent_last;
  logic              last_beat;

  // Part h is receive step 14 + h, segment (p + 1 - h) mod 16

  logic head_valid;
  logic [63:0] head_data;
  logic head_pop;
  logic head_skip;
  logic reader_busy;
  logic load_beat;
  logic withdraw;
  logic segment_stored;
  logic [LAP_W+4:0] store_lead;

  assign store_lead = stored - {block, 5'(5'd14 + 5'(part))};

  // Registered, which is safe because the stored count only grows and the walker
  // stays put for four cycles before the check is used
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) segment_stored <= 1'b0;
    else segment_stored <= store_lead != 0 && !store_lead[LAP_W+4];

  assign read_addr = slot_word(block[0], segment, 6'(word));

  bank_reader u_reader (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (start || withdraw),
    .want         (state == H_DATA && word != words),
    .request      (read_request),
    .grant        (read_grant),
    .return_valid (read_return),
    .return_data  (read_data),
    .return_double(2'b00),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_double  (),
    .pop          (head_pop),
    .skip         (head_skip),
    .busy         (reader_busy)
  );

  assign load_beat = state == H_DATA && loaded != beats && head_valid
                     && (!wr_data_valid || wr_data_ready);
  assign head_pop  = load_beat;
  assign head_skip = last_beat && !loaded[0];

  // The write holding the vector's last beat carries its byte count. By the time
  // a segment of the last block is stored the fetch has reached block
  // full_blocks, so the low bits name the block in H_WAIT.
  logic last_write;
  assign last_write = geometry.last_here && segment == geometry.last_segment
                      && near_end && block == LAP_W'(geometry.blocks - 1'b1);

  // One adder gives the write address in H_OFFSET and the next block's address
  // when the walk leaves a block
  logic [39:0] address_sum;
  assign address_sum = 40'(block_address + 40'({state == H_OFFSET ? 14'(in_block)
                                                                  : geometry.block_beats, 3'b000}));

  // A write request not yet taken is withdrawn when the job stops
  assign withdraw = stop && state == H_REQUEST && !wr_req_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state             <= H_IDLE;
      wr_req_valid      <= 1'b0;
      wr_req_addr       <= '0;
      wr_req_beats      <= '0;
      wr_req_last_bytes <= '0;
      wr_data_valid     <= 1'b0;
      wr_data           <= '0;
      part              <= '0;
      block             <= '0;
      block_address     <= '0;
      is_short          <= 1'b0;
      segment           <= '0;
      beats             <= '0;
      in_block          <= '0;
      words             <= '0;
      word              <= '0;
      loaded            <= '0;
      sent              <= '0;
      sent_last         <= 1'b0;
      last_beat         <= 1'b0;
    end else begin
      // the flag for the write's last beat is registered, to keep the DMA's ready
      // off the compare
      if (wr_data_valid && wr_data_ready) begin
        wr_data_valid <= 1'b0;
        sent      <= 8'(plus_one(16'(sent)));
        sent_last <= 8'(sent + 8'd2) == beats;
      end
      if (load_beat) begin
        wr_data_valid <= 1'b1;
        wr_data <= head_data;
        loaded  <= 8'(plus_one(16'(loaded)));
        last_beat <= 8'(loaded + 8'd2) == beats;
      end

      if (start) begin
        block         <= '0;
        part          <= '0;
        block_address <= dst;
        state         <= H_SEGMENT;
      end else
        case (state)
          H_SEGMENT:
            if (stop) state <= H_IDLE;
            else if (near_end && block == LAP_W'(geometry.blocks)) state <= H_DONE;
            else begin
              is_short <= near_end && block == LAP_W'(geometry.full_blocks)
                          && geometry.blocks[0] != geometry.full_blocks[0];
              segment  <= 4'(position + 1'b1 - part);
              state    <= H_SIZE;
            end

          H_SIZE: begin
            beats    <= segment_beats(geometry, is_short, segment);
            in_block <= segment_offset(geometry, short_offset, is_short, segment);
            state    <= H_OFFSET;
          end

          H_OFFSET: begin
            wr_req_addr <= address_sum;
            state       <= H_ADDRESS;
          end

          H_ADDRESS: begin
            wr_req_beats <= beats;
            words        <= 7'((9'(beats) + 9'd1) >> 1);
            word         <= '0;
            loaded       <= '0;
            last_beat    <= beats == 8'd1;
            sent         <= '0;
            sent_last    <= beats == 8'd1;
            state        <= H_WAIT;
          end

          H_WAIT:
            if (stop) state <= H_IDLE;
            else if (segment_stored) begin
              if (beats != 0) begin
                wr_req_valid      <= 1'b1;
                wr_req_last_bytes <= last_write ? geometry.tail_bytes : 3'd0;
                state             <= H_REQUEST;
              end else begin
                part  <= 4'(plus_one(16'(part)));
                state <= H_SEGMENT;
                if (part == 4'd15) begin
                  block         <= LAP_W'(plus_one(16'(block)));
                  block_address <= address_sum;
                end
              end
            end

          H_REQUEST:
            if (wr_req_ready) begin
              wr_req_valid <= 1'b0;
              state        <= H_DATA;
            end else if (withdraw) begin
              wr_req_valid <= 1'b0;
              state        <= H_IDLE;
            end

          // a write under way is finished even when the job stops, so the DMA
          // gets every beat it was promised
          H_DATA: begin
            if (read_grant) word <= 7'(plus_one(16'(word)));
            if (wr_data_valid && wr_data_ready && sent_last) begin
              part  <= 4'(plus_one(16'(part)));
              state <= stop ? H_IDLE : H_SEGMENT;
              if (part == 4'd15) begin
                block         <= LAP_W'(plus_one(16'(block)));
                block_address <= address_sum;
              end
            end
          end

          H_DONE:
            if (stop) state <= H_IDLE;

          default: state <= H_IDLE;
        endcase
    end

  assign finished = state == H_DONE;
  assign idle     = state == H_IDLE && !wr_req_valid && !wr_data_valid && !reader_busy;

  assign short_segment = segment;

endmodule
