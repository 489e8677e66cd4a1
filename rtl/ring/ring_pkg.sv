// Types and helpers shared by the parts of a ring slice
package ring_pkg;

  localparam int BLOCK_W = 21;  // blocks of a 4 GiB vector at 512 beats each
  localparam int BEAT_W  = 30;  // beats of a 4 GiB vector

  // The parts tell each other their progress by the low bits of their block
  // count. The fetch waits before block b + 2 until block b is sent and written,
  // so no part is more than two blocks behind it, and only the empty segments of
  // a short block let a part get one block ahead. Any two counts are therefore
  // less than half of what these bits hold apart, and compare by their difference.
  localparam int LAP_W = 4;

  // This ring's share of the segment cut, fixed for a job
  typedef struct packed {
    logic [BEAT_W-1:0]    beats;          // W, beats in the vector
    logic [2:0]           tail_bytes;     // valid bytes of the last beat, 0 for all eight
    logic [1:0]           seg_log2;       // segment of 32 << seg_log2 beats
    logic [BLOCK_W-1:0]   full_blocks;
    logic [BLOCK_W-1:0]   blocks;         // full blocks and the short block, if any
    logic [13:0]          block_beats;    // beats in a full block, all rings
    logic [12:0]          ring_offset;    // first beat of this ring in a full block
    logic [5:0]           first_segment;  // this ring's first segment in a block
    logic [7:0]           short_beats;    // beats of a short-block segment...
    logic [6:0]           short_longer;   // ...plus one below this segment number
    logic [7:0]           short_more;     // short_beats + 1
    logic [15:0]          longer;         // this ring's short segments of short_more beats
    logic                 last_here;      // this ring holds the vector's last beat...
    logic [3:0]           last_segment;   // ...in this segment of the last block
  } geometry_t;

  function automatic logic [7:0] full_beats(input logic [1:0] seg_log2);
    return 8'(32 << seg_log2);
  endfunction

  // The helpers take the whole geometry and read only the fields they need
  /* verilator lint_off UNUSEDSIGNAL */

  // Beats of this ring's segment j in a full or short block
  function automatic logic [7:0] segment_beats(input geometry_t geometry, input logic is_short,
                                               input logic [3:0] j);
    if (!is_short) return full_beats(geometry.seg_log2);
    return geometry.longer[j] ? geometry.short_more : geometry.short_beats;
  endfunction

  // First beat of segment j within its block, given its entry of the short-block table.
  // The ring's offset is a multiple of 16 segments, so an OR adds j's part.
  function automatic logic [12:0] segment_offset(input geometry_t geometry,
                                                 input logic [12:0] short_offset,
                                                 input logic is_short, input logic [3:0] j);
    if (is_short) return short_offset;
    return geometry.ring_offset | (13'(j) << (5 + geometry.seg_log2));
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  // Slot 16 * parity + j holds S / 16 words from word 64 * (16 * parity + j) on.
  // Every slot has room for the largest segment, so no address shifts with S.
  function automatic logic [10:0] slot_word(input logic parity, input logic [3:0] j,
                                            input logic [5:0] word);
    return {parity, j, word};
  endfunction

  // Steps by one, as an XOR with a carry of AND gates. Yosys leaves these to
  // the LUT mapper, where a short counter is smaller than a carry chain with
  // the two feed cells that nextpnr adds to each chain.
  function automatic logic [15:0] plus_one(input logic [15:0] value);
    logic [15:0] carry;
    carry[0] = 1'b1;
    for (int i = 1; i < 16; i++) carry[i] = carry[i-1] & value[i-1];
    return value ^ carry;
  endfunction

  function automatic logic [15:0] minus_one(input logic [15:0] value);
    logic [15:0] borrow;
    borrow[0] = 1'b1;
    for (int i = 1; i < 16; i++) borrow[i] = borrow[i-1] & !value[i-1];
    return value ^ borrow;
  endfunction

endpackage
