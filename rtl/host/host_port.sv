// Host port: the accelerator's pins on one side, the DMA clients, the register bus
// and the record input on clk_core on the other
module host_port (
  input  logic                  clk_host,
  input  logic                  clk_host_90,
  input  logic                  rst_host_n,
  input  logic                  clk_core,
  input  logic                  rst_core_n,

  // pins
  input  logic [31:0]           hp_rx_data,
  input  logic                  hp_rx_ctl,
  output logic                  hp_tx_clk,
  output logic [31:0]           hp_tx_data,
  output logic                  hp_tx_ctl,
  output logic                  hp_rx_pause,
  input  logic                  hp_tx_pause,

  // state on clk_core
  output logic                  host_ready,
  input  logic                  rd_active,

  // read clients: rings 0 to 3, recursive doubling 4
  input  logic [4:0]            rd_req_valid,
  output logic [4:0]            rd_req_ready,
  input  logic [4:0][39:0]      rd_req_addr,
  input  logic [4:0][7:0]       rd_req_beats,
  output logic [4:0]            rd_data_valid,
  input  logic [4:0]            rd_data_ready,
  output logic [63:0]           rd_data,
  output logic                  rd_data_poison,
  input  logic [4:0]            rd_void,

  // write clients
  input  logic [4:0]            wr_req_valid,
  output logic [4:0]            wr_req_ready,
  input  logic [4:0][39:0]      wr_req_addr,
  input  logic [4:0][7:0]       wr_req_beats,
  input  logic [4:0][2:0]       wr_req_last_bytes,
  input  logic [4:0][7:0]       wr_coll_seq,
  input  logic [4:0]            wr_data_valid,
  output logic [4:0]            wr_data_ready,
  input  logic [4:0][63:0]      wr_data,

  // register bus
  output logic                  reg_valid,
  output logic                  reg_write,
  output logic [11:0]           reg_addr,
  output logic [63:0]           reg_wdata,
  input  logic                  reg_rvalid,
  input  logic [63:0]           reg_rdata,

  // records
  input  logic                  evt_valid,
  output logic                  evt_ready,
  input  logic                  evt_ordered,
  input  logic                  evt_send,
  input  logic [127:0]          evt_data,
  output logic                  evt_passed,
  output logic [3:0]            evt_passed_kind,
  output logic [7:0]            evt_passed_seq,

  input  logic                  counters_clear,
  output logic [31:0]           host_errors,
  output logic                  host_error
);

  logic        rx_valid;
  logic        rx_start;
  logic [63:0] rx_word;
  logic        tx_valid;
  logic        tx_start;
  logic [63:0] tx_word;

  host_phy u_phy (
    .clk_host   (clk_host),
    .clk_host_90(clk_host_90),
    .rst_host_n (rst_host_n),
    .hp_rx_data (hp_rx_data),
    .hp_rx_ctl  (hp_rx_ctl),
    .hp_tx_clk  (hp_tx_clk),
    .hp_tx_data (hp_tx_data),
    .hp_tx_ctl  (hp_tx_ctl),
    .rx_valid   (rx_valid),
    .rx_start   (rx_start),
    .rx_word    (rx_word),
    .tx_valid   (tx_valid),
    .tx_start   (tx_start),
    .tx_word    (tx_word)
  );

  // packet layer to DMA
  logic [1:0]       in_valid;
  logic [1:0][65:0] in_entry;
  logic [1:0]       in_pop;
  logic         request_push;
  logic [44:0]  request_entry;
  logic         request_space;
  logic         ring_push;
  logic [67:0]  ring_entry;
  logic         ring_space;
  logic         rd_push;
  logic [65:0]  rd_entry;
  logic         rd_space;
  logic         event_push;
  logic [127:0] event_entry;
  logic         event_space;
  logic         note_push;
  logic [127:0] note_entry;
  logic         note_space;
  logic [3:0]   note_final;
  logic         discard_valid;
  logic         discard_ready;
  logic [12:0]  discard_entry;
  logic         notice_valid;
  logic [11:0]  notice_entry;
  logic         reg_request;
  logic [76:0]  reg_request_entry;
  logic         reg_answer_valid;
  logic         reg_answer_ready;
  logic [65:0]  reg_answer_entry;
  logic [15:0]  host_error_count;

  host_packet u_packet (
    .clk_host         (clk_host),
    .rst_host_n       (rst_host_n),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .rx_valid         (rx_valid),
    .rx_start         (rx_start),
    .rx_word          (rx_word),
    .tx_valid         (tx_valid),
    .tx_start         (tx_start),
    .tx_word          (tx_word),
    .rx_pause         (hp_rx_pause),
    .tx_pause_pin     (hp_tx_pause),
    .core_open        (host_ready),
    .rd_active        (rd_active),
    .in_valid         (in_valid),
    .in_entry         (in_entry),
    .in_pop           (in_pop),
    .request_push     (request_push),
    .request_entry    (request_entry),
    .request_space     (request_space),
    .ring_push        (ring_push),
    .ring_entry       (ring_entry),
    .ring_space        (ring_space),
    .rd_push          (rd_push),
    .rd_entry         (rd_entry),
    .rd_space          (rd_space),
    .event_push       (event_push),
    .event_entry      (event_entry),
    .event_space       (event_space),
    .note_push        (note_push),
    .note_entry       (note_entry),
    .note_space       (note_space),
    .note_final       (note_final),
    .discard_valid    (discard_valid),
    .discard_ready    (discard_ready),
    .discard_entry    (discard_entry),
    .notice_valid     (notice_valid),
    .notice_entry     (notice_entry),
    .reg_request      (reg_request),
    .reg_request_entry(reg_request_entry),
    .reg_answer_valid (reg_answer_valid),
    .reg_answer_ready (reg_answer_ready),
    .reg_answer_entry (reg_answer_entry),
    .host_error_count (host_error_count)
  );

  host_dma u_dma (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .open             (host_ready),
    .rd_req_valid     (rd_req_valid),
    .rd_req_ready     (rd_req_ready),
    .rd_req_addr      (rd_req_addr),
    .rd_req_beats     (rd_req_beats),
    .rd_data_valid    (rd_data_valid),
    .rd_data_ready    (rd_data_ready),
    .rd_data          (rd_data),
    .rd_data_poison   (rd_data_poison),
    .rd_void          (rd_void),
    .wr_req_valid     (wr_req_valid),
    .wr_req_ready     (wr_req_ready),
    .wr_req_addr      (wr_req_addr),
    .wr_req_beats     (wr_req_beats),
    .wr_req_last_bytes(wr_req_last_bytes),
    .wr_coll_seq      (wr_coll_seq),
    .wr_data_valid    (wr_data_valid),
    .wr_data_ready    (wr_data_ready),
    .wr_data          (wr_data),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rvalid       (reg_rvalid),
    .reg_rdata        (reg_rdata),
    .evt_valid        (evt_valid),
    .evt_ready        (evt_ready),
    .evt_ordered      (evt_ordered),
    .evt_send         (evt_send),
    .evt_data         (evt_data),
    .evt_passed       (evt_passed),
    .evt_passed_kind  (evt_passed_kind),
    .evt_passed_seq   (evt_passed_seq),
    .counters_clear   (counters_clear),
    .host_errors      (host_errors),
    .host_error       (host_error),
    .in_valid         (in_valid),
    .in_entry         (in_entry),
    .in_pop           (in_pop),
    .request_push     (request_push),
    .request_entry    (request_entry),
    .request_space     (request_space),
    .ring_push        (ring_push),
    .ring_entry       (ring_entry),
    .ring_space        (ring_space),
    .rd_push          (rd_push),
    .rd_entry         (rd_entry),
    .rd_space          (rd_space),
    .event_push       (event_push),
    .event_entry      (event_entry),
    .event_space       (event_space),
    .note_push        (note_push),
    .note_entry       (note_entry),
    .note_space       (note_space),
    .note_final       (note_final),
    .discard_valid    (discard_valid),
    .discard_ready    (discard_ready),
    .discard_entry    (discard_entry),
    .notice_valid     (notice_valid),
    .notice_entry     (notice_entry),
    .reg_request      (reg_request),
    .reg_request_entry(reg_request_entry),
    .reg_answer_valid (reg_answer_valid),
    .reg_answer_ready (reg_answer_ready),
    .reg_answer_entry (reg_answer_entry),
    .host_error_count (host_error_count)
  );

endmodule
