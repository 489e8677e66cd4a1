// Types and helpers of the control unit
package control_pkg;

  import ar_pkg::*;

  localparam int PARTS   = 5;    // rings 0 to 3, then recursive doubling
  localparam int PART_RD = 4;
  localparam int LINKS   = 4;
  localparam int EDGES   = 32;
  localparam int SLOTS   = 16;   // descriptor slots of DESC_STATUS.free
  localparam int TIME_W  = 32;   // core cycle stamps, wrap after 57 s

  // Control messages travel on VC 2 as frames of kind 2, and the step field
  // says which message a frame holds
  localparam logic [3:0] MSG_EDGE  = 4'd0;
  localparam logic [3:0] MSG_TABLE = 4'd1;
  localparam logic [3:0] MSG_ABORT = 4'd2;

  localparam int TABLE_FRAME_BYTES = 32;

  // Record kinds in word 0
  localparam logic [3:0] KIND_COMPLETION = 4'd1;
  localparam logic [3:0] KIND_LINK       = 4'd2;
  localparam logic [3:0] KIND_ABORT      = 4'd3;
  localparam logic [3:0] KIND_LATE       = 4'd4;

  localparam logic [3:0] STATUS_NONE   = 4'd14;
  localparam logic [3:0] STATUS_UNUSED = 4'd15;
  localparam int         RECORD_W      = 42;   // used bits of word 0

  // Register addresses
  localparam logic [11:0] ADDR_ID              = 12'h000;
  localparam logic [11:0] ADDR_NODE            = 12'h008;
  localparam logic [11:0] ADDR_CONTROL         = 12'h010;
  localparam logic [11:0] ADDR_RD_THRESHOLD    = 12'h018;
  localparam logic [11:0] ADDR_WATCHDOG        = 12'h020;
  localparam logic [11:0] ADDR_ECC_INJECT      = 12'h028;
  localparam logic [11:0] ADDR_DESC_SRC        = 12'h040;
  localparam logic [11:0] ADDR_DESC_DST        = 12'h048;
  localparam logic [11:0] ADDR_DESC_LEN        = 12'h050;
  localparam logic [11:0] ADDR_DESC_POST       = 12'h058;
  localparam logic [11:0] ADDR_DESC_STATUS     = 12'h060;
  localparam logic [11:0] ADDR_COMPLETION      = 12'h080;
  localparam logic [11:0] ADDR_COMPLETION_TIME = 12'h088;
  localparam logic [11:0] ADDR_EDGE_TABLE      = 12'h100;
  localparam logic [11:0] ADDR_LINK_CRC        = 12'h200;
  localparam logic [11:0] ADDR_LINK_REPLAYS    = 12'h240;
  localparam logic [11:0] ADDR_LINK_DOWNS      = 12'h280;
  localparam logic [11:0] ADDR_ECC_CORRECTED   = 12'h2C0;
  localparam logic [11:0] ADDR_ECC_UNCORRECTED = 12'h300;
  localparam logic [11:0] ADDR_HOST_ERRORS     = 12'h340;

  localparam logic [63:0] ID_VALUE = 64'h0000_0100_4555_4152;

  localparam logic [13:0] THRESHOLD_RESET = 14'd4096;
  localparam logic [13:0] THRESHOLD_MAX   = 14'd8192;
  localparam logic [19:0] WATCHDOG_RESET  = 20'd10000;
  localparam logic [19:0] WATCHDOG_MIN    = 20'd100;
  localparam logic [19:0] WATCHDOG_MAX    = 20'hFFFFF;

  // One edge of the table. Version 0 means unknown.
  typedef struct packed {
    logic        up;
    logic [15:0] version;
  } edge_t;

  // An abort event: sub-collective, the 20-bit count of the aborted use, status
  // and the node that raised it
  typedef struct packed {
    logic [2:0]  part;
    logic [19:0] coll_seq;
    status_e     status;
    logic [3:0]  origin;
  } abort_t;

  // A node's count of its posts, as its table parts carry it. An answer is a
  // part sent after a request arrived on its link.
  typedef struct packed {
    logic        synced;
    logic        posted;
    logic        request;
    logic        answer;
    logic [5:0]  age;
    logic [19:0] value;
  } count_info_t;

  typedef struct packed {
    logic [39:0]       src;
    logic [39:0]       dst;
    logic [31:0]       len;
    logic [1:0]        fmt;
    logic [1:0]        op;
    logic [1:0]        seg_log2;
    logic [3:0]        ring_mask;
    logic              rd;
    coll_num_t         coll_seq;
    logic [15:0]       digest;
    logic [TIME_W-1:0] post_time;
  } descriptor_t;

  // Edge e joins low_node and low_node + 2^d, with d = e[4:3] and e[2:0] the
  // other three bits of low_node in order
  function automatic logic [4:0] edge_index(input logic [3:0] node, input logic [1:0] dim);
    case (dim)
      2'd0:    return {dim, node[3:1]};
      2'd1:    return {dim, node[3:2], node[0]};
      2'd2:    return {dim, node[3], node[1:0]};
      default: return {dim, node[2:0]};
    endcase
  endfunction

  function automatic logic [3:0] edge_low_node(input logic [4:0] index);
    logic [2:0] rest;
    rest = index[2:0];
    case (index[4:3])
      2'd0:    return {rest, 1'b0};
      2'd1:    return {rest[2:1], 1'b0, rest[0]};
      2'd2:    return {rest[2], 1'b0, rest[1:0]};
      default: return {1'b0, rest};
    endcase
  endfunction

  function automatic logic [31:0] cycle_edges(input logic [63:0] cycle);
    logic [31:0] mask;
    logic [3:0]  from;
    logic [3:0]  to;
    mask = '0;
    for (int i = 0; i < 16; i++) begin
      from = cycle[i*4 +: 4];
      to   = cycle[((i + 1) % 16)*4 +: 4];
      mask[edge_index(from, link_to(from, to))] = 1'b1;
    end
    return mask;
  endfunction

  // Cycle A carries rings 0 and 1, cycle B (the other 16 edges) rings 2 and 3
  localparam logic [31:0] CYCLE_A_EDGES = cycle_edges(CYCLE_A);

  function automatic logic [15:0] next_version(input logic [15:0] version);
    return version == 16'hFFFF ? 16'd1 : version + 16'd1;
  endfunction

  // Serial-number order, version 0 never wins and loses to anything else
  function automatic logic version_newer(input logic [15:0] received, input logic [15:0] local_version);
    logic [15:0] diff;
    diff = received - local_version;
    if (received == '0) return 1'b0;
    if (local_version == '0) return 1'b1;
    return diff != '0 && !diff[15];
  endfunction

  // CRC-16, polynomial 0x1021, initial value 0xFFFF, most significant bit first,
  // no final inversion, over the 52 bits {len, fmt, op, alg, ring_mask,
  // seg_size, coll_seq}
  function automatic logic [15:0] descriptor_digest(input logic [31:0] len, input logic [1:0] fmt,
                                                    input logic [1:0] op, input logic [1:0] alg,
                                                    input logic [3:0] ring_mask,
                                                    input logic [1:0] seg_size,
                                                    input logic [7:0] coll_seq);
    logic [51:0] message;
    logic [15:0] crc;
    logic        feedback;
    message = {len, fmt, op, alg, ring_mask, seg_size, coll_seq};
    crc = 16'hFFFF;
    for (int i = 51; i >= 0; i--) begin
      feedback = crc[15] ^ message[i];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  // Word 0 of a completion or abort record
  function automatic logic [63:0] record_word(input logic [3:0] kind, input logic [7:0] coll_seq,
                                              input logic [PARTS-1:0][3:0] status,
                                              input logic [3:0] summary, input logic [3:0] reason,
                                              input logic [1:0] alg);
    logic [63:0] word;
    word = '0;
    word[3:0]   = kind;
    word[7:4]   = status[PART_RD];
    word[11:8]  = status[3];
    word[15:12] = status[2];
    word[19:16] = status[1];
    word[23:20] = status[0];
    word[31:24] = coll_seq;
    word[35:32] = summary;
    word[39:36] = reason;
    word[41:40] = alg;
    return word;
  endfunction

endpackage
