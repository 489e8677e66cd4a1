// Fetch of this node's input segments into the bank. Segments of a block are read
// in the order the ring uses them, p first and then downwards, so the transmitter
// and the reduction can start on the first. Block b + 2 goes into the slots of
// block b once the transmitter and the result writer have finished with them. The
// returned beats are packed two to a bank word and counted as fetched when the
// segment's last word is stored.
module ring_fetch (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           start,
  input  logic                           stop,
  /* verilator lint_off UNUSEDSIGNAL */
  // each part of the slice reads only the fields it needs
  input  ring_pkg::geometry_t            geometry,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                     short_segment,
  input  logic [12:0]                    short_offset,
  input  logic [3:0]                     position,
  input  logic [39:0]                    src,

  // blocks finished by the transmitter and by the result writer, low bits
  input  logic [ring_pkg::LAP_W-1:0]     tx_block,
  input  logic [ring_pkg::LAP_W-1:0]     host_block,

  output logic                           rd_req_valid,
  input  logic                           rd_req_ready,
  output logic [39:0]                    rd_req_addr,
  output logic [7:0]                     rd_req_beats,
  input  logic                           rd_data_valid,
  output logic                           rd_data_ready,
  input  logic [63:0]                    rd_data,
  input  logic                           rd_data_poison,

  // bank write client
  output logic                           write_request,
  output logic [10:0]                    write_addr,
  output logic [127:0]                   write_data,
  output logic [1:0]                     write_poison,
  output logic                           write_last,
  input  logic                           write_grant,
  input  logic                           write_commit,
  input  logic                           commit_last,

  // a poisoned beat was taken
  output logic                           poison_taken,
  // every read still owed is given up
  output logic                           rd_void,

  // segments stored, 16 to a block, in fetch order, with the block's low bits
  output logic [ring_pkg::LAP_W+3:0]     fetched,
  // the walk has reached the block after the full ones
  output logic                           near_end,
  output logic                           idle
);

  import ring_pkg::*;

  // Request walker

  typedef enum logic [2:0] {F_IDLE, F_SEGMENT, F_SIZE, F_OFFSET, F_WAIT, F_REQUEST} state_e;

  state_e             state;
  logic [BLOCK_W-1:0] block;
  logic [3:0]         count;
  logic [39:0]        block_address;
  logic               is_short;
  logic [3:0]         segment;
  logic [7:0]         beats;
  logic [12:0]        in_block;
  // at most the four queued segments and the one being filled, 128 beats each
  logic [9:0]         outstanding;

  // A fetch into the slots of block - 2 waits for both users of those slots. The
  // check is registered, which is safe because the counts it reads only grow and
  // the walker spends three cycles on each segment before it looks. The previous
  // block starts at -1, so the first two blocks pass.
  logic             block_free;
  logic [LAP_W-1:0] previous_block;
  logic [LAP_W-1:0] tx_lead;
  logic [LAP_W-1:0] host_lead;

  assign tx_lead   = tx_block - previous_block;
  assign host_lead = host_block - previous_block;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) block_free <= 1'b0;
    else block_free <= !tx_lead[LAP_W-1] && !host_lead[LAP_W-1];

  // Every other part is at most two blocks behind this walk, and only the empty
  // segments of a short block let a part run one block ahead of it, to the end.
  // Once the walk has reached block full_blocks, a part whose block has the low
  // bits of the last or the short block is therefore at that block, and before
  // then no part is. There is at most one block after the full ones.
  logic has_short;
  logic at_full;
  logic at_end;
  logic past_short;

  assign has_short = geometry.blocks[0] != geometry.full_blocks[0];
  assign at_full   = block == geometry.full_blocks;
  assign at_end    = has_short ? past_short && !at_full : at_full;
  assign near_end  = past_short || at_full;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) past_short <= 1'b0;
    else if (start) past_short <= 1'b0;
    else if (at_full) past_short <= 1'b1;

  // One adder gives the request address in F_OFFSET and the next block's address
  // when the walk leaves a block in F_WAIT
  logic [39:0] address_sum;
  assign address_sum = 40'(block_address + 40'({state == F_OFFSET ? 14'(in_block)
                                                                  : geometry.block_beats, 3'b000}));

  // Queue of segments whose data is on its way, in request order
  logic       queue_push;
  logic       queue_pop;
  logic [4:0] queue_slot;
  logic [7:0] queue_beats;
  logic       queue_nothing;
  logic       queue_empty;
  logic       queue_full;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state        <= F_IDLE;
      rd_req_valid <= 1'b0;
      rd_req_addr  <= '0;
      rd_req_beats <= '0;
      outstanding  <= '0;
      block        <= '0;
      previous_block <= '0;
      count        <= '0;
      block_address <= '0;
      is_short     <= 1'b0;
      segment      <= '0;
      beats        <= '0;
      in_block     <= '0;
    end else begin
      // beats requested and not yet returned
      if (rd_void) outstanding <= '0;
      else
        outstanding <= 10'(outstanding + (rd_req_valid && rd_req_ready ? 10'(rd_req_beats) : 10'd0)
                           - 10'(rd_data_valid && rd_data_ready));

      case (state)
        F_IDLE:
          if (start) begin
            block          <= '0;
            previous_block <= '1;
            count          <= '0;
            block_address  <= src;
            state          <= F_SEGMENT;
          end

        F_SEGMENT:
          if (stop || at_end) state <= F_IDLE;
          else begin
            is_short <= at_full;
            segment  <= 4'(position - count);
            state    <= F_SIZE;
          end

        F_SIZE: begin
          beats    <= segment_beats(geometry, is_short, segment);
          in_block <= segment_offset(geometry, short_offset, is_short, segment);
          state    <= F_OFFSET;
        end

        F_OFFSET: begin
          rd_req_addr <= address_sum;
          state       <= F_WAIT;
        end

        F_WAIT:
          if (stop) state <= F_IDLE;
          else if (block_free && !queue_full) begin
            if (beats != 0) begin
              rd_req_valid <= 1'b1;
              rd_req_beats <= beats;
              state        <= F_REQUEST;
            end else state <= F_SEGMENT;
            count <= 4'(plus_one(16'(count)));
            if (count == 4'd15) begin
              block          <= BLOCK_W'(block + 1'b1);
              previous_block <= LAP_W'(block);
              block_address  <= address_sum;
            end
          end

        // the request is dropped if the job stops before it is taken
        F_REQUEST:
          if (rd_req_ready || stop) begin
            rd_req_valid <= 1'b0;
            state        <= stop && !rd_req_ready ? F_IDLE : F_SEGMENT;
          end

        default: state <= F_IDLE;
      endcase
    end

  assign queue_push = state == F_WAIT && !stop && block_free && !queue_full;

  fifo_small #(.WIDTH(14), .DEPTH(4)) u_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (start || stop),
    .push     (queue_push),
    .push_data({block[0], segment, beats, beats == 0}),
    .pop      (queue_pop),
    .head     ({queue_slot, queue_beats, queue_nothing}),
    .empty    (queue_empty),
    .full     (queue_full),
    .count    ()
  );

  // Packing into bank words
  // The segment being filled sits in registers, so that the DMA's ready and the
  // wide load enables come from flops and not from the queue's RAM.

  logic        fill_valid;
  logic [4:0]  fill_slot;
  logic [7:0]  fill_beat;
  logic [7:0]  fill_left;
  logic        fill_last;
  logic [63:0] low;
  logic        low_poison;
  logic        load;
  logic        take;
  logic        word_done;
  logic        pair;
  logic        single;
  logic        late;
  logic        commit_due;
  logic        skip_empty;
  logic        skipped;

  assign load = !stop && !fill_valid && !queue_empty && !queue_nothing;

  // An empty segment counts as fetched once every word before it is stored. It is
  // counted a cycle later, when no stored word can be counted.
  assign skip_empty = !stop && !fill_valid && !queue_empty && queue_nothing
                      && !late && !write_request && !commit_due;
  assign queue_pop  = load || skip_empty;

  assign poison_taken = take && rd_data_poison;

  // A beat that completes a word needs the pending word gone
  assign word_done = fill_beat[0] || fill_last;
  assign rd_data_ready = !stop && fill_valid && (!write_request || !word_done);
  assign take = rd_data_valid && rd_data_ready;

  // A stop does not wait for the reads it still owes, since a read the accelerator
  // never answers would hold it for good. It voids them once no request is on
  // offer, and the DMA drops their data from then on.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) rd_void <= 1'b0;
    else        rd_void <= stop && !rd_req_valid && outstanding != 0 && !rd_void;

  // The odd last beat of a segment waits a cycle in low and is written from there,
  // so the lower half of a word always comes from low
  assign pair   = take && fill_beat[0];
  assign single = take && !fill_beat[0] && fill_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fill_valid    <= 1'b0;
      fill_slot     <= '0;
      fill_beat     <= '0;
      fill_left     <= '0;
      fill_last     <= 1'b0;
      write_request <= 1'b0;
      late          <= 1'b0;
      commit_due    <= 1'b0;
    end else begin
      commit_due <= write_grant;
      late       <= 1'b0;
      if (start || stop) begin
        fill_valid    <= 1'b0;
        write_request <= 1'b0;
      end else begin
        late <= single;
        if (write_grant) write_request <= 1'b0;
        if (pair || late) write_request <= 1'b1;
        if (load) begin
          fill_valid <= 1'b1;
          fill_slot  <= queue_slot;
          fill_beat  <= '0;
          fill_left  <= queue_beats;
          fill_last  <= queue_beats == 8'd1;
        end
        if (take) begin
          fill_beat <= 8'(plus_one(16'(fill_beat)));
          fill_left <= 8'(minus_one(16'(fill_left)));
          fill_last <= fill_left == 8'd2;
          if (fill_last) fill_valid <= 1'b0;
        end
      end
    end

  // The wide registers load on a taken beat or a late write, neither of which
  // meets a load of the next segment, so the queue's RAM stays off their enables.
  // In the late cycle the slot and beat count still name the odd beat's word.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      low          <= '0;
      low_poison   <= 1'b0;
      write_addr   <= '0;
      write_data   <= '0;
      write_poison <= '0;
      write_last   <= 1'b0;
    end else begin
      if (take) begin
        low        <= rd_data;
        low_poison <= rd_data_poison;
      end
      if (pair || late) begin
        write_addr        <= slot_word(fill_slot[4], fill_slot[3:0], 6'(fill_beat >> 1));
        write_data[63:0]  <= low;
        // the upper half of a word holding one beat is never read, and it takes
        // the beat's poison so that its read counts no error of its own
        write_poison      <= {late ? low_poison : rd_data_poison, low_poison};
        write_last        <= fill_last || late;
      end
      if (pair) write_data[127:64] <= rd_data;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      skipped <= 1'b0;
      fetched <= '0;
    end else begin
      skipped <= skip_empty;
      if (start) fetched <= '0;
      else if ((write_commit && commit_last) || skipped)
        fetched <= (LAP_W+4)'(plus_one(16'(fetched)));
    end

  assign idle = (state == F_IDLE) && outstanding == 0 && !late && !write_request && !commit_due
                && !skipped;

  assign short_segment = segment;

endmodule
