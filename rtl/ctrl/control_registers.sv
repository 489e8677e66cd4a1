// Register file on the register bus. A request is latched, carried out in the
// next cycle and answered three cycles later, except a counter read, which is
// answered when the counters have visited that counter, and a post, which is
// answered once the descriptor or its record is queued. Every request gets
// exactly one response, a write with zero data.
module control_registers
  import ar_pkg::*;
  import control_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  host_reset,

  input  logic                  reg_valid,
  input  logic                  reg_write,
  input  logic [11:0]           reg_addr,
  input  logic [63:0]           reg_wdata,
  output logic                  reg_rvalid,
  output logic [63:0]           reg_rdata,
  output logic                  reg_error,

  input  logic [3:0]            node_id,
  input  logic [LINKS-1:0]      link_up,
  input  logic [LINKS-1:0]      link_miscabled,
  input  logic [3:0]            rings_up,
  input  logic                  all_up,
  output logic [3:0]            read_pair,
  input  edge_t [1:0]           read_entries,

  output logic                  counter_request,
  output logic [4:0]            counter_index,
  input  logic                  counter_done,
  input  logic [31:0]           counter_value,
  output logic                  clear_counters,
  output logic                  write_miss,

  output logic                  core_reset_request,
  output logic [LINKS-1:0]      link_retrain,
  output logic [LINKS-1:0]      link_enable,
  output logic                  completion_push,
  output logic [13:0]           threshold,
  output logic [19:0]           watchdog_us,
  output logic [PARTS-1:0]      ecc_inject_request,
  output logic                  ecc_inject_double,
  input  logic [PARTS-1:0]      ecc_inject_taken,

  output logic                  post_start,
  output logic [63:0]           post_word,
  output logic [63:0]           desc_src,
  output logic [63:0]           desc_dst,
  output logic [63:0]           desc_len,
  input  logic                  post_done,
  input  logic                  post_dropped_set,

  input  logic [4:0]            free,
  output logic                  completion_pop,
  input  logic [63:0]           completion_word,
  input  logic [63:0]           completion_time
);

  // A retrain request is held for 8 core cycles, more than two cycles of
  // clk_aon, so the link controller's synchronizer always sees it.
  localparam int RETRAIN_HOLD = 8;

  logic        request;
  logic        request_write;
  logic [11:0] request_addr;
  logic [63:0] request_data;
  logic        waiting;
  logic        answer;
  logic        answer_next;
  logic        request_pop;
  logic        post_dropped;

  // Decode
  logic       exists;
  logic       in_edges;
  logic       in_counters;
  logic [4:0] edge_number;

  assign edge_number = request_addr[7:3];
  assign in_edges    = {request_addr[11:8], 8'd0} == ADDR_EDGE_TABLE;
  assign read_pair   = request_addr[7:4];

  // Counter number of an address, NO_COUNTER where there is none
  localparam logic [4:0] NO_COUNTER = 5'd31;

  function automatic logic [4:0] counter_of(input logic [11:3] addr);
    logic [2:0] index;
    index = addr[5:3];
    case ({addr[11:6], 6'd0})
      ADDR_LINK_CRC:        return index < 3'(LINKS) ? 5'(index) : NO_COUNTER;
      ADDR_LINK_REPLAYS:    return index < 3'(LINKS) ? 5'd4 + 5'(index) : NO_COUNTER;
      ADDR_LINK_DOWNS:      return index < 3'(LINKS) ? 5'd8 + 5'(index) : NO_COUNTER;
      ADDR_ECC_CORRECTED:   return index < 3'(PARTS) ? 5'd12 + 5'(index) : NO_COUNTER;
      ADDR_ECC_UNCORRECTED: return index < 3'(PARTS) ? 5'd17 + 5'(index) : NO_COUNTER;
      ADDR_HOST_ERRORS:     return index == '0 ? 5'd22 : NO_COUNTER;
      default:              return NO_COUNTER;
    endcase
  endfunction

  // The counter number is decoded from the bus address, and a counter read
  // waits for the counters to answer
  logic waiting_counter;

  assign in_counters     = counter_index != NO_COUNTER;
  assign counter_request = request && !request_write && in_counters && request_addr[2:0] == '0;

  always_comb begin
    case (request_addr)
      ADDR_ID, ADDR_NODE, ADDR_CONTROL, ADDR_RD_THRESHOLD, ADDR_WATCHDOG, ADDR_ECC_INJECT,
      ADDR_DESC_SRC, ADDR_DESC_DST, ADDR_DESC_LEN, ADDR_DESC_POST, ADDR_DESC_STATUS,
      ADDR_COMPLETION, ADDR_COMPLETION_TIME: exists = 1'b1;
      default: exists = (in_edges || in_counters) && request_addr[2:0] == '0;
    endcase
  end

  // Read data
  edge_t       read_edge;
  logic [63:0] edge_word;
  logic [63:0] read_data;

  assign read_edge = read_entries[edge_number[0]];

  always_comb begin
    edge_word        = '0;
    edge_word[1:0]   = read_edge.version == '0 ? 2'd0 : read_edge.up ? 2'd2 : 2'd1;
    edge_word[2]     = edge_index(node_id, edge_number[4:3]) == edge_number;
    edge_word[15:8]  = read_edge.version[7:0];
    edge_word[19:16] = edge_low_node(edge_number);
    edge_word[21:20] = edge_number[4:3];
    // the whole 16-bit version, which the interface field is too narrow for
    edge_word[47:32] = read_edge.version;
  end

  // Every answer comes from one of the sources below, picked from the bus
  // address when the request is latched. A write picks source 0, which is
  // zero. The answer is taken two cycles after the request is carried out,
  // when a popped record has arrived, so every register is read in that
  // cycle.
  function automatic logic [3:0] source_of(input logic [11:0] addr);
    if (addr[2:0] != '0) return 4'd0;
    if ({addr[11:8], 8'd0} == ADDR_EDGE_TABLE) return 4'd1;
    if (counter_of(addr[11:3]) != NO_COUNTER) return 4'd14;
    case (addr)
      ADDR_ID:              return 4'd2;
      ADDR_NODE:            return 4'd3;
      ADDR_CONTROL:         return 4'd4;
      ADDR_RD_THRESHOLD:    return 4'd5;
      ADDR_WATCHDOG:        return 4'd6;
      ADDR_ECC_INJECT:      return 4'd13;
      ADDR_DESC_SRC:        return 4'd7;
      ADDR_DESC_DST:        return 4'd8;
      ADDR_DESC_LEN:        return 4'd9;
      ADDR_DESC_STATUS:     return 4'd10;
      ADDR_COMPLETION:      return 4'd11;
      ADDR_COMPLETION_TIME: return 4'd12;
      default:              return 4'd0;
    endcase
  endfunction

  // The source is held one-hot, so each bit of the answer is an OR over the
  // sources that can set it, which is far smaller than a 16-way tree
  logic [15:0] request_reads;
  logic [63:0] sources [16];

  always_comb begin
    for (int i = 0; i < 16; i++) sources[i] = '0;
    sources[1]  = edge_word;
    sources[2]  = ID_VALUE;
    sources[3]  = 64'({all_up, rings_up, link_miscabled, link_up, 4'd0, node_id});
    sources[4]  = 64'({completion_push, link_enable, 8'd0});
    sources[5]  = 64'(threshold);
    sources[6]  = 64'(watchdog_us);
    sources[7]  = desc_src;
    sources[8]  = desc_dst;
    sources[9]  = desc_len;
    sources[10] = 64'({post_dropped, 3'd0, free});
    sources[11] = completion_word;
    sources[12] = completion_time;
    sources[13] = 64'({ecc_inject_double, 3'd0, ecc_inject_request});
    sources[14] = 64'(counter_value);
    read_data   = '0;
    for (int i = 1; i < 16; i++) read_data = read_data | (sources[i] & {64{request_reads[i]}});
  end

  logic do_write;

  assign do_write       = request && request_write && exists;
  assign completion_pop = request && request_pop;
  assign post_start     = do_write && request_addr == ADDR_DESC_POST;
  assign post_word      = request_data;

  logic [LINKS-1:0][3:0] retrain_count;

  logic threshold_over, watchdog_under, watchdog_over;
  assign threshold_over = request_data[63:14] != '0 || (request_data[13] && request_data[12:0] != '0);
  assign watchdog_over  = request_data[63:20] != '0;
  assign watchdog_under = request_data[63:7] == '0 && request_data[6:0] < 7'd100;

  always_comb
    for (int d = 0; d < LINKS; d++)
      link_retrain[d] = retrain_count[d] != '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      request            <= 1'b0;
      request_write      <= 1'b0;
      request_addr       <= '0;
      request_reads      <= 16'd4;
      counter_index      <= NO_COUNTER;
      waiting_counter    <= 1'b0;
      request_pop        <= 1'b0;
      request_data       <= '0;
      waiting            <= 1'b0;
      answer             <= 1'b0;
      answer_next        <= 1'b0;
      reg_rvalid         <= 1'b0;
      reg_rdata          <= '0;
      reg_error          <= 1'b0;
      post_dropped       <= 1'b0;
      core_reset_request <= 1'b0;
      retrain_count      <= '0;
      link_enable        <= '1;
      completion_push    <= 1'b1;
      clear_counters     <= 1'b0;
      write_miss         <= 1'b0;
      threshold          <= THRESHOLD_RESET;
      watchdog_us        <= WATCHDOG_RESET;
      desc_src           <= '0;
      desc_dst           <= '0;
      desc_len           <= '0;
      ecc_inject_request <= '0;
      ecc_inject_double  <= 1'b0;
    end else begin
      ecc_inject_request <= ecc_inject_request & ~ecc_inject_taken;
      reg_rvalid     <= 1'b0;
      clear_counters <= 1'b0;
      write_miss     <= request && request_write && !exists;
      request        <= reg_valid && !host_reset;
      if (reg_valid) begin
        request_write <= reg_write;
        request_addr  <= reg_addr;
        request_reads  <= 16'(1) << (reg_write ? 4'd0 : source_of(reg_addr));
        counter_index  <= counter_of(reg_addr[11:3]);
        request_pop    <= !reg_write && reg_addr == ADDR_COMPLETION;
        request_data  <= reg_wdata;
      end

      for (int d = 0; d < LINKS; d++)
        if (retrain_count[d] != '0) retrain_count[d] <= retrain_count[d] - 1'b1;

      answer      <= answer_next;
      answer_next <= 1'b0;
      if (request) begin
        reg_error      <= !exists;
        if (post_start)           waiting         <= 1'b1;
        else if (counter_request) waiting_counter <= 1'b1;
        else                      answer_next     <= 1'b1;
      end

      if (answer || waiting_counter && counter_done || waiting && post_done) begin
        reg_rvalid <= 1'b1;
        reg_rdata  <= read_data;
      end
      if (counter_done) waiting_counter <= 1'b0;
      if (post_done)    waiting         <= 1'b0;

      if (answer && request_reads[10]) post_dropped <= 1'b0;
      if (post_dropped_set) post_dropped <= 1'b1;

      if (do_write)
        case (request_addr)
          ADDR_CONTROL: begin
            if (request_data[0]) core_reset_request <= 1'b1;
            clear_counters <= request_data[1];
            for (int d = 0; d < LINKS; d++)
              if (request_data[4 + d]) retrain_count[d] <= 4'(RETRAIN_HOLD);
            link_enable     <= request_data[11:8];
            completion_push <= request_data[12];
          end
          ADDR_RD_THRESHOLD:
            threshold <= threshold_over ? THRESHOLD_MAX : request_data[13:0];
          ADDR_WATCHDOG:
            watchdog_us <= watchdog_under ? WATCHDOG_MIN
                         : watchdog_over ? WATCHDOG_MAX : request_data[19:0];
          // A bank that takes its flip in the cycle of the write stays clear,
          // because it ignores the request until it falls.
          ADDR_ECC_INJECT: begin
            ecc_inject_request <= request_data[PARTS-1:0] & ~(ecc_inject_request & ecc_inject_taken);
            ecc_inject_double  <= request_data[8];
          end
          ADDR_DESC_SRC: desc_src <= request_data;
          ADDR_DESC_DST: desc_dst <= request_data;
          ADDR_DESC_LEN: desc_len <= request_data;
          default: ;
        endcase

      if (host_reset) begin
        request     <= 1'b0;
        answer      <= 1'b0;
        answer_next <= 1'b0;
        waiting <= 1'b0;
        waiting_counter <= 1'b0;
      end
    end

endmodule
