// Shared types and constants of the allreduce engine
package ar_pkg;

  // element formats and operations
  typedef enum logic [1:0] {FMT_FP32 = 2'd0, FMT_BF16 = 2'd1, FMT_FP16 = 2'd2, FMT_INT32 = 2'd3} fmt_e;
  typedef enum logic [1:0] {OP_SUM = 2'd0, OP_MAX = 2'd1, OP_MIN = 2'd2, OP_RSVD = 2'd3} op_e;

  localparam logic [31:0] NAN_FP32 = 32'h7FC0_0000;
  localparam logic [15:0] NAN_BF16 = 16'h7FC0;
  localparam logic [15:0] NAN_FP16 = 16'h7E00;

  // virtual channels, in rising priority
  localparam int NUM_VC = 3;
  localparam logic [1:0] VC_RING = 2'd0;
  localparam logic [1:0] VC_RD   = 2'd1;
  localparam logic [1:0] VC_CTRL = 2'd2;

  // link words between frames
  localparam logic [15:0] LW_IDLE  = 16'h5A3C;
  localparam logic [15:0] LW_START = 16'hC3A5;
  localparam logic [15:0] LW_ACK   = 16'h96E1;

  // Collective numbers: the low 13 bits of a node's count of its posts. The
  // low 8 bits are the descriptor's coll_seq.
  localparam int NUM_W = 13;
  typedef logic [NUM_W-1:0] coll_num_t;

  localparam int RING_FRAME_BYTES = 256;
  localparam int RING_FRAME_CUT_BYTES = 128;
  localparam int RD_FRAME_BYTES = 64;
  localparam int CTRL_FRAME_BYTES = 32;

  typedef enum logic [1:0] {
    KIND_DATA  = 2'd0,
    KIND_FIRST = 2'd1,
    KIND_EVENT = 2'd2,
    KIND_RSVD  = 2'd3
  } kind_e;

  typedef struct packed {
    logic [1:0]  vc;
    kind_e       kind;
    logic [7:0]  seq;
    logic [8:0]  len;
    logic [1:0]  ring;
    logic [7:0]  coll_seq;
    logic        phase;
    logic [3:0]  step;
    logic [5:0]  frame;
    logic        poison;
    logic [4:0]  seq_high;
    logic [15:0] aux;
  } frame_hdr_t;

  // one ring's share of a collective
  typedef struct packed {
    logic [39:0] src;
    logic [39:0] dst;
    logic [31:0] len;
    logic [1:0]  fmt;
    logic [1:0]  op;
    logic [1:0]  seg_log2;
    logic [3:0]  ring_mask;
    coll_num_t   coll_seq;
    logic [15:0] digest;
  } job_t;

  // completion status of one sub-collective
  typedef enum logic [2:0] {
    ST_OK        = 3'd0,
    ST_LINK_DOWN = 3'd1,
    ST_DIGEST    = 3'd2,
    ST_REFUSED   = 3'd3,
    ST_ECC       = 3'd4,
    ST_WATCHDOG  = 3'd5,
    ST_INVALID   = 3'd6,
    ST_ABORTED   = 3'd7
  } status_e;

  // host packet types
  typedef enum logic [3:0] {
    PKT_REG_WRITE = 4'd1,
    PKT_REG_READ  = 4'd2,
    PKT_REG_RESP  = 4'd3,
    PKT_MEM_RDREQ = 4'd4,
    PKT_MEM_RDDAT = 4'd5,
    PKT_MEM_WRITE = 4'd6,
    PKT_EVENT     = 4'd7
  } pkt_type_e;

  typedef struct packed {
    pkt_type_e   ptype;
    logic [7:0]  tag;
    logic [9:0]  words;
    logic [1:0]  reserved;
    logic [39:0] addr;
  } host_hdr_t;

  // ring tables: cycle A and cycle B, node IDs in ring order
  localparam logic [63:0] CYCLE_A = {4'd8, 4'd10, 4'd14, 4'd15, 4'd11, 4'd9, 4'd13, 4'd12,
                                     4'd4, 4'd5,  4'd7,  4'd6,  4'd2,  4'd3, 4'd1,  4'd0};
  localparam logic [63:0] CYCLE_B = {4'd4, 4'd6, 4'd14, 4'd12, 4'd8, 4'd9, 4'd1, 4'd5,
                                     4'd13, 4'd15, 4'd7, 4'd3, 4'd11, 4'd10, 4'd2, 4'd0};

  function automatic logic [3:0] ring_node(input logic [1:0] ring, input logic [3:0] pos);
    logic [63:0] cycle;
    logic [3:0]  index;
    cycle = ring[1] ? CYCLE_B : CYCLE_A;
    // odd rings take their cycle's list in reverse, so position 0 is its last entry
    index = ring[0] ? 4'(4'd15 - pos) : pos;
    return cycle[index*4 +: 4];
  endfunction

  function automatic logic [3:0] ring_pos(input logic [1:0] ring, input logic [3:0] node);
    logic [3:0] found;
    found = '0;
    for (int pos = 0; pos < 16; pos++)
      if (ring_node(ring, 4'(pos)) == node) found = 4'(pos);
    return found;
  endfunction

  // link (dimension) from a node to its neighbour
  function automatic logic [1:0] link_to(input logic [3:0] node, input logic [3:0] peer);
    logic [3:0] diff;
    diff = node ^ peer;
    case (diff)
      4'b0001: return 2'd0;
      4'b0010: return 2'd1;
      4'b0100: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic coll_num_t hdr_number(input frame_hdr_t hdr);
    return {hdr.seq_high, hdr.coll_seq};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // a is 1 to 4095 numbers ahead of b
  function automatic logic num_newer(input coll_num_t a, input coll_num_t b);
    coll_num_t diff;
    diff = a - b;
    return diff != '0 && !diff[NUM_W-1];
  endfunction

  // A remembered number is stale once the swept window use of its coll_seq is
  // 512 or more beyond it
  function automatic logic num_stale(input coll_num_t remembered, input coll_num_t window);
    logic [4:0] uses;
    uses = window[12:8] - remembered[12:8];
    return remembered[7:0] == window[7:0] && uses >= 5'd2;
  endfunction

endpackage
