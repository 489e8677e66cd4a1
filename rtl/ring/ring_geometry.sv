// Segment cut of one ring for a job. The vector of W beats is dealt in blocks of
// 16k segments to the k rings of the mask, and a remainder w forms a short block
// whose segments hold floor(w/16k) beats, one more below segment w mod 16k. One
// bit-serial division of W / 16 by k gives both, and with a walk over the short
// block's segments the cut takes at most about a hundred cycles at job start.
module ring_geometry #(
  parameter int RING = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  // the job fields are read only in the cycle of the start
  input  logic                    start,
  input  logic [31:0]             len,
  input  logic [1:0]              seg_log2,
  input  logic [3:0]              ring_mask,
  output logic                    done,
  output ring_pkg::geometry_t     geometry,

  // first beats of this ring's short-block segments, one read port each for the
  // fetch and the result writer
  input  logic [3:0]              fetch_segment,
  output logic [12:0]             fetch_offset,
  input  logic [3:0]              host_segment,
  output logic [12:0]             host_offset
);

  import ring_pkg::*;

  typedef enum logic [2:0] {G_IDLE, G_BLOCKS, G_REMAINDER, G_SHORT, G_TABLE} state_e;

  state_e state;

  logic [2:0]         mask_rings;
  logic [1:0]         mask_index;
  logic [2:0]         rings;
  logic [BEAT_W-1:0]  dividend;
  logic [BLOCK_W-1:0] quotient;
  logic [2:0]         remainder;
  logic [4:0]         bits_left;
  logic [13:0]        short_total;
  logic [5:0]         segment;
  logic [12:0]        offset;

  // Rings in the mask, and this ring's rank among them
  always_comb begin
    mask_rings = '0;
    mask_index = '0;
    for (int r = 0; r < 4; r++) begin
      mask_rings = 3'(mask_rings + 3'(ring_mask[r]));
      if (r < RING) mask_index = 2'(mask_index + 2'(ring_mask[r]));
    end
  end

  // Beats left over after the full blocks: the division's remainder in units of
  // 16 segments of this size, above the beats below one such unit
  logic [13:0] left_over;
  assign left_over = (14'(remainder) << (4'd9 + 4'(geometry.seg_log2)))
                     | (14'(geometry.beats) & ~(14'h3FFF << (4'd9 + 4'(geometry.seg_log2))));

  // One step of restoring division by the ring count
  logic [3:0]         trial;
  logic               trial_fits;
  logic [BLOCK_W-1:0] quotient_next;
  logic [2:0]         remainder_next;
  assign trial          = {remainder, dividend[BEAT_W-1]};
  assign trial_fits     = trial >= 4'(rings);
  assign quotient_next  = {quotient[BLOCK_W-2:0], trial_fits};
  assign remainder_next = trial_fits ? 3'(trial - 4'(rings)) : trial[2:0];

  // The division of W / 16 goes on past the full blocks for 5 + seg_log2 more
  // bits, whose quotient is floor(w / 16k) and whose remainder, above the low four
  // bits of w, is w mod 16k
  logic [7:0] short_quotient;
  assign short_quotient = quotient_next[7:0] & ~(8'hFF << (4'd5 + 4'(geometry.seg_log2)));

  // The last beat is in the last segment of the last block, unless a short block
  // has fewer beats than segments
  logic [5:0] last_index;
  assign last_index = short_total != 0 && geometry.short_beats == 0
                      ? 6'(geometry.short_longer - 7'd1) : 6'({rings, 4'd0} - 7'd1);

  logic       segment_longer;
  logic [7:0] short_beats_next;
  assign segment_longer   = 7'(segment) < geometry.short_longer;
  assign short_beats_next = segment_longer ? geometry.short_more : geometry.short_beats;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state        <= G_IDLE;
      done         <= 1'b0;
      geometry     <= '0;
      dividend     <= '0;
      quotient     <= '0;
      remainder    <= '0;
      bits_left    <= '0;
      short_total  <= '0;
      segment      <= '0;
      offset       <= '0;
      rings        <= '0;
    end else begin
      done <= 1'b0;
      // a start restarts the cut, even one under way
      if (start) begin
        geometry.beats         <= BEAT_W'((33'(len) + 33'd7) >> 3);
        geometry.tail_bytes    <= len[2:0];
        geometry.seg_log2      <= seg_log2;
        geometry.block_beats   <= 14'(mask_rings) << (4'd9 + 4'(seg_log2));
        geometry.ring_offset   <= 13'(mask_index) << (4'd9 + 4'(seg_log2));
        geometry.first_segment <= {mask_index, 4'd0};
        rings                  <= mask_rings;
        // the division runs over the top bits of W only, which divides
        // W / 2^(9+seg_log2) without a shifter
        dividend  <= BEAT_W'((33'(len) + 33'd7) >> 3);
        quotient  <= '0;
        remainder <= '0;
        bits_left <= 5'(BLOCK_W) - 5'(seg_log2);
        state     <= G_BLOCKS;
      end else
      case (state)
        G_IDLE: ;

        // full blocks = floor(W / 2^(9+seg_log2) / k)
        G_BLOCKS: begin
          dividend  <= dividend << 1;
          remainder <= remainder_next;
          quotient  <= quotient_next;
          bits_left <= 5'(minus_one(16'(bits_left)));
          if (bits_left == 1) state <= G_REMAINDER;
        end

        G_REMAINDER: begin
          geometry.full_blocks <= quotient;
          geometry.blocks      <= BLOCK_W'(quotient + BLOCK_W'(left_over != 0));
          short_total <= left_over;
          bits_left   <= 5'(5'd5 + 5'(geometry.seg_log2));
          state       <= G_SHORT;
        end

        // short-block segments hold floor(w / 16k) beats
        G_SHORT: begin
          dividend  <= dividend << 1;
          remainder <= remainder_next;
          quotient  <= quotient_next;
          bits_left <= 5'(minus_one(16'(bits_left)));
          if (bits_left == 1) begin
            geometry.short_beats  <= short_quotient;
            geometry.short_more   <= 8'(plus_one(16'(short_quotient)));
            geometry.short_longer <= {remainder_next, short_total[3:0]};
            segment <= '0;
            offset  <= '0;
            state   <= G_TABLE;
          end
        end

        // offsets of this ring's short-block segments, and which of them are longer
        G_TABLE: begin
          offset  <= 13'(offset + 13'(short_beats_next));
          segment <= 6'(plus_one(16'(segment)));
          // later segments of the walk overwrite earlier ones, and the last
          // sixteen are this ring's
          geometry.longer[segment[3:0]] <= segment_longer;
          geometry.last_here            <= last_index[5:4] == geometry.first_segment[5:4];
          geometry.last_segment         <= last_index[3:0];
          if (segment == 6'(geometry.first_segment + 6'd15)) begin
            state <= G_IDLE;
            done  <= 1'b1;
          end
        end

        default: state <= G_IDLE;
      endcase
    end

  // Short-block table in LUT RAM. Every entry is written before the cut is done.

  logic        table_write;
  logic [3:0]  table_index;
  logic [12:0] short_offset [16];

  assign table_write = !start && state == G_TABLE && segment >= geometry.first_segment;
  assign table_index = 4'(segment - geometry.first_segment);

  always_ff @(posedge clk)
    if (table_write) short_offset[table_index] <= offset;

  assign fetch_offset = short_offset[fetch_segment];
  assign host_offset  = short_offset[host_segment];

endmodule
