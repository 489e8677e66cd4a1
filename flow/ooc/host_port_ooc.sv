// Host port without its I/O cells, for out-of-context timing on two clocks
//
// nextpnr cannot place IDDRX1F and ODDRX1F without pads, and does not time paths
// from or to a port, so the packet layer and the DMA get a register on every port
// instead: clk_host registers where the I/O cells sit, clk_core registers on the
// core side.
module host_port_ooc (
  input  logic         clk_host,
  input  logic         clk_core,
  input  logic         rst_host_n,
  input  logic         rst_core_n,

  input  logic         rx_valid,
  input  logic         rx_start,
  input  logic [63:0]  rx_word,
  output logic         tx_valid,
  output logic         tx_start,
  output logic [63:0]  tx_word,
  output logic         rx_pause,
  input  logic         tx_pause,

  output logic         host_ready,
  input  logic         rd_active,
  input  logic [4:0]   rd_req_valid,
  output logic [4:0]   rd_req_ready,
  input  logic [199:0] rd_req_addr,
  input  logic [39:0]  rd_req_beats,
  output logic [4:0]   rd_data_valid,
  input  logic [4:0]   rd_data_ready,
  output logic [63:0]  rd_data,
  output logic         rd_data_poison,
  input  logic [4:0]   rd_void,
  input  logic [4:0]   wr_req_valid,
  output logic [4:0]   wr_req_ready,
  input  logic [199:0] wr_req_addr,
  input  logic [39:0]  wr_req_beats,
  input  logic [14:0]  wr_req_last_bytes,
  input  logic [39:0]  wr_coll_seq,
  input  logic [4:0]   wr_data_valid,
  output logic [4:0]   wr_data_ready,
  input  logic [319:0] wr_data,
  output logic         reg_valid,
  output logic         reg_write,
  output logic [11:0]  reg_addr,
  output logic [63:0]  reg_wdata,
  input  logic         reg_rvalid,
  input  logic [63:0]  reg_rdata,
  input  logic         evt_valid,
  output logic         evt_ready,
  input  logic         evt_ordered,
  input  logic         evt_send,
  input  logic [127:0] evt_data,
  output logic         evt_passed,
  output logic [3:0]   evt_passed_kind,
  output logic [7:0]   evt_passed_seq,
  input  logic         counters_clear,
  output logic [31:0]  host_errors,
  output logic         host_error
);

  // pin side, on clk_host
  logic        rx_valid_q, rx_start_q, tx_pause_q;
  logic [63:0] rx_word_q;
  logic        tx_valid_d, tx_start_d, rx_pause_d;
  logic [63:0] tx_word_d;

  always_ff @(posedge clk_host) begin
    rx_valid_q <= rx_valid;
    rx_start_q <= rx_start;
    rx_word_q  <= rx_word;
    tx_pause_q <= tx_pause;
    tx_valid   <= tx_valid_d;
    tx_start   <= tx_start_d;
    tx_word    <= tx_word_d;
    rx_pause   <= rx_pause_d;
  end

  // core side, on clk_core
  logic         rd_active_q, evt_valid_q, evt_ordered_q, evt_send_q, reg_rvalid_q;
  logic         counters_clear_q, evt_passed_d;
  logic [3:0]   evt_passed_kind_d;
  logic [7:0]   evt_passed_seq_d;
  logic [4:0]   rd_req_valid_q, rd_data_ready_q, rd_void_q, wr_req_valid_q, wr_data_valid_q;
  logic [199:0] rd_req_addr_q, wr_req_addr_q;
  logic [39:0]  rd_req_beats_q, wr_req_beats_q, wr_coll_seq_q;
  logic [14:0]  wr_req_last_bytes_q;
  logic [319:0] wr_data_q;
  logic [63:0]  reg_rdata_q;
  logic [127:0] evt_data_q;

  logic         host_ready_d, rd_data_poison_d, reg_valid_d, reg_write_d, evt_ready_d;
  logic [4:0]   rd_req_ready_d, rd_data_valid_d, wr_req_ready_d, wr_data_ready_d;
  logic [63:0]  rd_data_d, reg_wdata_d;
  logic [11:0]  reg_addr_d;
  logic [31:0]  host_errors_d;
  logic         host_error_d;

  always_ff @(posedge clk_core) begin
    rd_active_q         <= rd_active;
    rd_req_valid_q      <= rd_req_valid;
    rd_req_addr_q       <= rd_req_addr;
    rd_req_beats_q      <= rd_req_beats;
    rd_data_ready_q     <= rd_data_ready;
    rd_void_q           <= rd_void;
    wr_req_valid_q      <= wr_req_valid;
    wr_req_addr_q       <= wr_req_addr;
    wr_req_beats_q      <= wr_req_beats;
    wr_req_last_bytes_q <= wr_req_last_bytes;
    wr_coll_seq_q       <= wr_coll_seq;
    wr_data_valid_q     <= wr_data_valid;
    wr_data_q           <= wr_data;
    reg_rvalid_q        <= reg_rvalid;
    reg_rdata_q         <= reg_rdata;
    evt_valid_q         <= evt_valid;
    evt_ordered_q       <= evt_ordered;
    evt_send_q          <= evt_send;
    evt_data_q          <= evt_data;
    counters_clear_q    <= counters_clear;

    host_ready     <= host_ready_d;
    rd_req_ready   <= rd_req_ready_d;
    rd_data_valid  <= rd_data_valid_d;
    rd_data        <= rd_data_d;
    rd_data_poison <= rd_data_poison_d;
    wr_req_ready   <= wr_req_ready_d;
    wr_data_ready  <= wr_data_ready_d;
    reg_valid      <= reg_valid_d;
    reg_write      <= reg_write_d;
    reg_addr       <= reg_addr_d;
    reg_wdata      <= reg_wdata_d;
    evt_ready      <= evt_ready_d;
    host_errors    <= host_errors_d;
    host_error     <= host_error_d;
    evt_passed     <= evt_passed_d;
    evt_passed_kind <= evt_passed_kind_d;
    evt_passed_seq <= evt_passed_seq_d;
  end

  // the packet layer and DMA as host_port connects them
  logic         request_push, ring_push, rd_push, event_push;
  logic [1:0]   in_valid, in_pop;
  logic [1:0][65:0] in_entry;
  logic [44:0]  request_entry;
  logic         request_space, event_space;
  logic [67:0]  ring_entry;
  logic [65:0]  rd_entry;
  logic         ring_space, rd_space;
  logic [127:0] event_entry;
  logic         discard_valid, discard_ready, reg_request, reg_answer_valid, reg_answer_ready;
  logic         notice_valid;
  logic [11:0]  notice_entry;
  logic [12:0]  discard_entry;
  logic [76:0]  reg_request_entry;
  logic [65:0]  reg_answer_entry;
  logic [15:0]  host_error_count;

  host_packet u_packet (
    .clk_host(clk_host), .rst_host_n(rst_host_n), .clk_core(clk_core), .rst_core_n(rst_core_n),
    .rx_valid(rx_valid_q), .rx_start(rx_start_q), .rx_word(rx_word_q),
    .tx_valid(tx_valid_d), .tx_start(tx_start_d), .tx_word(tx_word_d),
    .rx_pause(rx_pause_d), .tx_pause_pin(tx_pause_q),
    .core_open(host_ready_d), .rd_active(rd_active_q),
    .in_valid(in_valid), .in_entry(in_entry), .in_pop(in_pop),
    .request_push(request_push), .request_entry(request_entry), .request_space(request_space),
    .ring_push(ring_push), .ring_entry(ring_entry), .ring_space(ring_space),
    .rd_push(rd_push), .rd_entry(rd_entry), .rd_space(rd_space),
    .event_push(event_push), .event_entry(event_entry), .event_space(event_space),
    .discard_valid(discard_valid), .discard_ready(discard_ready), .discard_entry(discard_entry),
    .notice_valid(notice_valid), .notice_entry(notice_entry),
    .reg_request(reg_request), .reg_request_entry(reg_request_entry),
    .reg_answer_valid(reg_answer_valid), .reg_answer_ready(reg_answer_ready),
    .reg_answer_entry(reg_answer_entry), .host_error_count(host_error_count)
  );

  host_dma u_dma (
    .clk(clk_core), .rst_n(rst_core_n), .open(host_ready_d),
    .rd_req_valid(rd_req_valid_q), .rd_req_ready(rd_req_ready_d), .rd_req_addr(rd_req_addr_q),
    .rd_req_beats(rd_req_beats_q), .rd_data_valid(rd_data_valid_d),
    .rd_data_ready(rd_data_ready_q), .rd_data(rd_data_d), .rd_data_poison(rd_data_poison_d),
    .rd_void(rd_void_q),
    .wr_req_valid(wr_req_valid_q), .wr_req_ready(wr_req_ready_d), .wr_req_addr(wr_req_addr_q),
    .wr_req_beats(wr_req_beats_q), .wr_req_last_bytes(wr_req_last_bytes_q),
    .wr_coll_seq(wr_coll_seq_q), .wr_data_valid(wr_data_valid_q),
    .wr_data_ready(wr_data_ready_d), .wr_data(wr_data_q),
    .reg_valid(reg_valid_d), .reg_write(reg_write_d), .reg_addr(reg_addr_d),
    .reg_wdata(reg_wdata_d), .reg_rvalid(reg_rvalid_q), .reg_rdata(reg_rdata_q),
    .evt_valid(evt_valid_q), .evt_ready(evt_ready_d), .evt_ordered(evt_ordered_q),
    .evt_send(evt_send_q), .evt_data(evt_data_q), .evt_passed(evt_passed_d),
    .evt_passed_kind(evt_passed_kind_d), .evt_passed_seq(evt_passed_seq_d), .counters_clear(counters_clear_q), .host_errors(host_errors_d), .host_error(host_error_d),
    .in_valid(in_valid), .in_entry(in_entry), .in_pop(in_pop),
    .request_push(request_push), .request_entry(request_entry), .request_space(request_space),
    .ring_push(ring_push), .ring_entry(ring_entry), .ring_space(ring_space),
    .rd_push(rd_push), .rd_entry(rd_entry), .rd_space(rd_space),
    .event_push(event_push), .event_entry(event_entry), .event_space(event_space),
    .discard_valid(discard_valid), .discard_ready(discard_ready), .discard_entry(discard_entry),
    .notice_valid(notice_valid), .notice_entry(notice_entry),
    .reg_request(reg_request), .reg_request_entry(reg_request_entry),
    .reg_answer_valid(reg_answer_valid), .reg_answer_ready(reg_answer_ready),
    .reg_answer_entry(reg_answer_entry), .host_error_count(host_error_count)
  );

endmodule
