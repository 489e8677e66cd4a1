// Host packet layer and every crossing between clk_host and clk_core
//
// The receive parser and the transmit sequencer run on clk_host. Register accesses
// cross one at a time through handshakes, so the host side always knows which
// access the core holds and answers it with "not ready" if the core resets. Read
// data, results, records and read requests cross through dual-clock FIFOs, read
// data for recursive doubling in its own queue beside the ring one, and
// part-abort and late-abort records one at a time through a handshake. Both
// sides of every crossing are reset together and keep their ports shut until each
// has seen the other out of reset.
module host_packet (
  input  logic         clk_host,
  input  logic         rst_host_n,
  input  logic         clk_core,
  input  logic         rst_core_n,

  // PHY side
  input  logic         rx_valid,
  input  logic         rx_start,
  input  logic [63:0]  rx_word,
  output logic         tx_valid,
  output logic         tx_start,
  output logic [63:0]  tx_word,
  output logic         rx_pause,
  input  logic         tx_pause_pin,

  // core side, all on clk_core
  output logic         core_open,
  input  logic         rd_active,

  // inbound read data, ring queue 0 and recursive-doubling queue 1
  output logic [1:0]        in_valid,
  output logic [1:0][65:0]  in_entry,
  input  logic [1:0]        in_pop,

  input  logic         request_push,
  input  logic [44:0]  request_entry,
  output logic         request_space,

  input  logic         ring_push,
  input  logic [67:0]  ring_entry,
  output logic         ring_space,
  input  logic         rd_push,
  input  logic [65:0]  rd_entry,
  output logic         rd_space,

  input  logic         event_push,
  input  logic [127:0] event_entry,
  output logic         event_space,

  // part-abort and late-abort records, and the count of them that are final
  input  logic         note_push,
  input  logic [127:0] note_entry,
  output logic         note_space,
  output logic [3:0]   note_final,

  input  logic         discard_valid,
  output logic         discard_ready,
  input  logic [12:0]  discard_entry,

  output logic         notice_valid,
  output logic [11:0]  notice_entry,

  output logic         reg_request,
  output logic [76:0]  reg_request_entry,
  input  logic         reg_answer_valid,
  output logic         reg_answer_ready,
  input  logic [65:0]  reg_answer_entry,

  output logic [15:0]  host_error_count
);

  import ar_pkg::PKT_REG_RESP;
  import host_pkg::CODE_OK;
  import host_pkg::CODE_NOT_READY;

  // Crossing resets
  // The inbound half clears at once on either reset. The outbound half clears on a
  // core reset only at the next packet boundary, because the packet being sent
  // must be finished and every packet starts with all its words queued.
  logic in_rst_n;
  logic out_rst_n;
  logic core_in_rst_n;
  logic core_out_rst_n;
  logic core_seen;
  logic host_seen;
  logic open;
  logic tx_busy;

  reset_sync u_in_reset (.clk(clk_host), .rst_in_n(rst_host_n && rst_core_n), .rst_out_n(in_rst_n));

  always_ff @(posedge clk_host or negedge rst_host_n)
    if (!rst_host_n)   out_rst_n <= 1'b0;
    else if (in_rst_n) out_rst_n <= 1'b1;
    else if (!tx_busy) out_rst_n <= 1'b0;

  reset_sync u_core_in_reset (
    .clk(clk_core), .rst_in_n(rst_core_n && in_rst_n), .rst_out_n(core_in_rst_n)
  );
  reset_sync u_core_out_reset (
    .clk(clk_core), .rst_in_n(rst_core_n && out_rst_n), .rst_out_n(core_out_rst_n)
  );

  sync_2ff u_core_seen (
    .clk(clk_host), .rst_n(in_rst_n), .d(core_in_rst_n && core_out_rst_n), .q(core_seen)
  );
  sync_2ff u_host_seen (
    .clk(clk_core), .rst_n(core_in_rst_n), .d(in_rst_n && out_rst_n), .q(host_seen)
  );

  // Both open levels are registered, since the reset nets behind them are slow
  always_ff @(posedge clk_host or negedge in_rst_n)
    if (!in_rst_n) open <= 1'b0;
    else           open <= out_rst_n && core_seen;

  always_ff @(posedge clk_core or negedge core_in_rst_n)
    if (!core_in_rst_n) core_open <= 1'b0;
    else                core_open <= core_out_rst_n && host_seen;

  // Levels from the other side
  logic tx_pause;
  logic rd_active_host;

  sync_2ff u_tx_pause (.clk(clk_host), .rst_n(rst_host_n), .d(tx_pause_pin), .q(tx_pause));
  sync_2ff u_rd_active (.clk(clk_host), .rst_n(out_rst_n), .d(rd_active), .q(rd_active_host));

  // Receive parser

  logic [1:0]       host_in_push;
  logic [1:0][65:0] host_in_entry;
  logic        reg_pop;
  logic        reg_valid;
  logic [75:0] reg_entry;
  logic [5:0]  reg_count;
  logic        request_sent;
  logic [6:0]  request_words;
  logic        request_rd;
  logic [7:0]  request_tag;
  logic        requests_full;
  logic [11:0] reserved;
  logic [11:0] rd_reserved;
  logic [1:0]  errors;

  host_packet_rx u_rx (
    .clk          (clk_host),
    .rst_n        (rst_host_n),
    .open         (open),
    .rx_valid     (rx_valid),
    .rx_start     (rx_start),
    .rx_word      (rx_word),
    .in_push      (host_in_push),
    .in_entry     (host_in_entry),
    .reg_pop      (reg_pop),
    .reg_valid    (reg_valid),
    .reg_entry    (reg_entry),
    .reg_count    (reg_count),
    .request_sent (request_sent),
    .request_words(request_words),
    .request_rd   (request_rd),
    .request_tag  (request_tag),
    .requests_full(requests_full),
    .reserved     (reserved),
    .rd_reserved  (rd_reserved),
    .errors       (errors)
  );

  // At most nine packets begin after the pause edge, and a few more are already in
  // the parser, so 16 free entries keep the register queue from overflowing.
  always_ff @(posedge clk_host or negedge rst_host_n)
    if (!rst_host_n) rx_pause <= 1'b1;
    else             rx_pause <= !open || reg_count >= 6'd16;

  // Inbound read data (X1)
  // Recursive-doubling answers get their own queue, so they never wait behind
  // ring data that the core drains more slowly than the pins deliver it.
  logic [10:0] inbound_free;
  logic [9:0]  rd_inbound_free;

  // One register stage between the parser and the block RAM write ports. Both
  // queues see the same data word, so only the marks are kept twice.
  logic        inbound_push;
  logic        rd_inbound_push;
  logic [65:0] inbound_entry;
  logic [7:0]  rd_inbound_marks;

  always_ff @(posedge clk_host or negedge in_rst_n)
    if (!in_rst_n) begin
      inbound_push     <= 1'b0;
      rd_inbound_push  <= 1'b0;
      inbound_entry    <= '0;
      rd_inbound_marks <= '0;
    end else begin
      inbound_push     <= host_in_push[0] && open;
      rd_inbound_push  <= host_in_push[1] && open;
      inbound_entry    <= host_in_entry[0];
      rd_inbound_marks <= {host_in_entry[1][65:64], host_in_entry[1][5:0]};
    end

  host_fifo_dc #(.WIDTH(66), .DEPTH(1024), .EBR(1'b1), .WRITE_STAGE(1'b0)) u_inbound (
    .wr_clk  (clk_host),
    .wr_rst_n(in_rst_n),
    .wr_push (inbound_push),
    .wr_data (inbound_entry),
    .wr_free (inbound_free),
    .wr_space(),
    .rd_clk  (clk_core),
    .rd_rst_n(core_in_rst_n),
    .rd_pop  (in_pop[0]),
    .rd_valid(in_valid[0]),
    .rd_data (in_entry[0]),
    .rd_count()
  );

  host_fifo_dc #(.WIDTH(66), .DEPTH(512), .EBR(1'b1), .WRITE_STAGE(1'b0)) u_rd_inbound (
    .wr_clk  (clk_host),
    .wr_rst_n(in_rst_n),
    .wr_push (rd_inbound_push),
    .wr_data ({rd_inbound_marks[7:6], inbound_entry[63:6], rd_inbound_marks[5:0]}),
    .wr_free (rd_inbound_free),
    .wr_space(),
    .rd_clk  (clk_core),
    .rd_rst_n(core_in_rst_n),
    .rd_pop  (in_pop[1]),
    .rd_valid(in_valid[1]),
    .rd_data (in_entry[1]),
    .rd_count()
  );

  // Register engine
  // One access at a time goes to the core. A write waits for its answer, so it
  // has taken effect before the next register packet is handled.
  typedef enum logic [1:0] {R_IDLE, R_WAIT} reg_state_e;

  reg_state_e  reg_state;
  logic        resp_valid;
  logic [63:0] resp_header;
  logic [63:0] resp_data;
  logic        resp_taken;
  logic        send_valid;
  logic        send_ready;
  logic        answer_valid;
  logic [65:0] answer;

  logic        head_write;
  logic [1:0]  head_code;
  logic [8:0]  head_word;
  logic [63:0] head_payload;

  assign {head_write, head_code, head_word, head_payload} = reg_entry;

  handshake_sync #(.WIDTH(77)) u_reg_request (
    .src_clk  (clk_host),
    .src_rst_n(in_rst_n),
    .src_valid(send_valid),
    .src_ready(send_ready),
    .src_data ({head_write, head_word, 3'b000, head_payload}),
    .dst_clk  (clk_core),
    .dst_rst_n(core_in_rst_n),
    .dst_valid(reg_request),
    .dst_data (reg_request_entry)
  );

  handshake_sync #(.WIDTH(66)) u_reg_answer (
    .src_clk  (clk_core),
    .src_rst_n(core_in_rst_n),
    .src_valid(reg_answer_valid),
    .src_ready(reg_answer_ready),
    .src_data (reg_answer_entry),
    .dst_clk  (clk_host),
    .dst_rst_n(in_rst_n),
    .dst_valid(answer_valid),
    .dst_data (answer)
  );

  assign send_valid = reg_state == R_IDLE && reg_valid && !resp_valid && open
                      && head_code == CODE_OK && send_ready;

  always_comb begin
    reg_pop = 1'b0;
    if (reg_state == R_IDLE && reg_valid && !resp_valid)
      reg_pop = head_code != CODE_OK || !open;
    else if (reg_state == R_WAIT)
      reg_pop = answer_valid || !open;
  end

  always_ff @(posedge clk_host or negedge rst_host_n)
    if (!rst_host_n) begin
      reg_state   <= R_IDLE;
      resp_valid  <= 1'b0;
      resp_header <= '0;
      resp_data   <= '0;
    end else begin
      if (resp_taken) resp_valid <= 1'b0;

      // the response header copies the read's tag and address
      if (reg_pop && !head_write) begin
        resp_valid  <= 1'b1;
        resp_header <= {PKT_REG_RESP, head_payload[47:40], 10'd1,
                        reg_state == R_WAIT ? (open ? answer[65:64] : CODE_NOT_READY)
                                            : (head_code != CODE_OK ? head_code : CODE_NOT_READY),
                        head_payload[39:0]};
        resp_data   <= reg_state == R_WAIT && open ? answer[63:0] : 64'd0;
      end

      case (reg_state)
        R_IDLE: if (send_valid) reg_state <= R_WAIT;
        R_WAIT: if (reg_pop) reg_state <= R_IDLE;
        default: reg_state <= R_IDLE;
      endcase
    end

  // Outbound queues (X2 ring results, X3 recursive-doubling results, X4 records,
  // X5 read requests)
  logic         ring_valid;
  logic [9:0]   ring_count;
  logic [67:0]  ring_head;
  logic         ring_pop;
  logic         rd_valid;
  logic [9:0]   rd_count;
  logic [65:0]  rd_head;
  logic         rd_pop;
  logic         event_valid;
  logic [127:0] event_head;
  logic         event_pop;
  logic         request_valid;
  logic [44:0]  request_head;
  logic         request_pop;

  host_fifo_dc #(.WIDTH(68), .DEPTH(512), .EBR(1'b1)) u_ring_queue (
    .wr_clk(clk_core), .wr_rst_n(core_out_rst_n), .wr_push(ring_push), .wr_data(ring_entry),
    .wr_free(), .wr_space(ring_space),
    .rd_clk(clk_host), .rd_rst_n(out_rst_n), .rd_pop(ring_pop), .rd_valid(ring_valid), .rd_data(ring_head),
    .rd_count(ring_count)
  );

  host_fifo_dc #(.WIDTH(66), .DEPTH(512), .EBR(1'b1)) u_rd_queue (
    .wr_clk(clk_core), .wr_rst_n(core_out_rst_n), .wr_push(rd_push), .wr_data(rd_entry),
    .wr_free(), .wr_space(rd_space),
    .rd_clk(clk_host), .rd_rst_n(out_rst_n), .rd_pop(rd_pop), .rd_valid(rd_valid), .rd_data(rd_head),
    .rd_count(rd_count)
  );

  host_fifo_dc #(.WIDTH(128), .DEPTH(16), .EBR(1'b1)) u_event_queue (
    .wr_clk(clk_core), .wr_rst_n(core_out_rst_n), .wr_push(event_push), .wr_data(event_entry),
    .wr_free(), .wr_space(event_space),
    .rd_clk(clk_host), .rd_rst_n(out_rst_n), .rd_pop(event_pop), .rd_valid(event_valid), .rd_data(event_head),
    .rd_count()
  );

  host_fifo_dc #(.WIDTH(45), .DEPTH(16), .EBR(1'b0)) u_request_queue (
    .wr_clk(clk_core), .wr_rst_n(core_out_rst_n), .wr_push(request_push),
    .wr_data(request_entry), .wr_free(), .wr_space(request_space),
    .rd_clk(clk_host), .rd_rst_n(out_rst_n), .rd_pop(request_pop), .rd_valid(request_valid),
    .rd_data(request_head), .rd_count()
  );

  // Discard entries (X6)
  logic        discard_host_valid;
  logic [12:0] discard_host_entry;

  handshake_sync #(.WIDTH(13)) u_discard (
    .src_clk  (clk_core),
    .src_rst_n(core_out_rst_n),
    .src_valid(discard_valid),
    .src_ready(discard_ready),
    .src_data (discard_entry),
    .dst_clk  (clk_host),
    .dst_rst_n(out_rst_n),
    .dst_valid(discard_host_valid),
    .dst_data (discard_host_entry)
  );

  // Held records that reached the head of their queue (X29)
  logic        notice_host_valid;
  logic        notice_host_ready;
  logic [11:0] notice_host_entry;

  handshake_sync #(.WIDTH(12)) u_notice (
    .src_clk  (clk_host),
    .src_rst_n(out_rst_n),
    .src_valid(notice_host_valid),
    .src_ready(notice_host_ready),
    .src_data (notice_host_entry),
    .dst_clk  (clk_core),
    .dst_rst_n(core_out_rst_n),
    .dst_valid(notice_valid),
    .dst_data (notice_entry)
  );

  // Part-abort and late-abort records (X38). The record is held from the flip of
  // the request until the host side answers, which it does only once the slot
  // can take the record, so the slot never has to refuse one.
  logic         note_request;
  logic         note_request_seen;
  logic         note_answer;
  logic         note_answer_seen;
  logic [127:0] note_held;
  logic         note_take;
  logic         note_waiting;

  always_ff @(posedge clk_core or negedge core_out_rst_n)
    if (!core_out_rst_n) begin
      note_request <= 1'b0;
      note_held    <= '0;
    end else if (note_push && note_space) begin
      note_request <= !note_request;
      note_held    <= note_entry;
    end

  assign note_space = note_request == note_answer_seen;

  sync_2ff u_note_answer (
    .clk(clk_core), .rst_n(core_out_rst_n), .d(note_answer), .q(note_answer_seen)
  );
  sync_2ff u_note_request (
    .clk(clk_host), .rst_n(out_rst_n), .d(note_request), .q(note_request_seen)
  );

  always_ff @(posedge clk_host or negedge out_rst_n)
    if (!out_rst_n)     note_answer <= 1'b0;
    else if (note_take) note_answer <= !note_answer;

  // Records taken and records final (X39). A record is final once the packet
  // that carries it has started, so the count moves only while the slot is
  // empty, and at most every other cycle for the Gray crossing.
  logic [3:0] notes_taken;
  logic [3:0] notes_final;
  logic       note_step;

  always_ff @(posedge clk_host or negedge out_rst_n)
    if (!out_rst_n) begin
      notes_taken <= '0;
      notes_final <= '0;
      note_step   <= 1'b0;
    end else begin
      notes_taken <= 4'(notes_taken + note_take);
      note_step   <= !note_step;
      if (note_step && notes_final != notes_taken && !note_waiting)
        notes_final <= 4'(notes_final + 1'b1);
    end

  gray_sync #(.WIDTH(4)) u_note_final (
    .src_clk  (clk_host),
    .src_rst_n(out_rst_n),
    .src_count(notes_final),
    .dst_clk  (clk_core),
    .dst_rst_n(core_out_rst_n),
    .dst_count(note_final)
  );

  // Transmit sequencer

  host_packet_tx u_tx (
    .clk          (clk_host),
    .rst_n        (rst_host_n),
    .open         (open),
    .pause        (tx_pause),
    .rd_active    (rd_active_host),
    .resp_valid   (resp_valid),
    .resp_header  (resp_header),
    .resp_data    (resp_data),
    .resp_taken   (resp_taken),
    .event_valid  (event_valid),
    .event_data   (event_head),
    .event_pop    (event_pop),
    .note_valid   (note_request_seen != note_answer),
    .note_data    (note_held),
    .note_take    (note_take),
    .note_waiting (note_waiting),
    .rd_valid     (rd_valid),
    .rd_count     (rd_count),
    .rd_entry     (rd_head),
    .rd_pop       (rd_pop),
    .ring_valid   (ring_valid),
    .ring_count   (ring_count),
    .ring_entry   (ring_head),
    .ring_pop     (ring_pop),
    .request_valid(request_valid),
    .request_entry(request_head),
    .request_pop  (request_pop),
    .request_tag  (request_tag),
    .requests_full(requests_full),
    .reserved     (reserved),
    .inbound_free (inbound_free),
    .rd_reserved  (rd_reserved),
    .rd_inbound_free(rd_inbound_free),
    .request_sent (request_sent),
    .request_words(request_words),
    .request_rd   (request_rd),
    .discard_valid(discard_host_valid),
    .discard_entry(discard_host_entry),
    .notice_valid (notice_host_valid),
    .notice_ready (notice_host_ready),
    .notice_entry (notice_host_entry),
    .busy         (tx_busy),
    .tx_valid     (tx_valid),
    .tx_start     (tx_start),
    .tx_word      (tx_word)
  );

  // Error count
  // Errors can come every cycle, so the count sent across steps by at most one
  // every other clk_host cycle, slower than clk_core samples it.
  logic [15:0] error_total;
  logic [15:0] error_sent;
  logic        error_step;

  always_ff @(posedge clk_host or negedge in_rst_n)
    if (!in_rst_n) begin
      error_total <= '0;
      error_sent  <= '0;
      error_step  <= 1'b0;
    end else begin
      error_total <= 16'(error_total + errors);
      error_step  <= !error_step;
      if (error_step && error_sent != error_total) error_sent <= 16'(error_sent + 1'b1);
    end

  gray_sync #(.WIDTH(16)) u_error_sync (
    .src_clk  (clk_host),
    .src_rst_n(in_rst_n),
    .src_count(error_sent),
    .dst_clk  (clk_core),
    .dst_rst_n(core_in_rst_n),
    .dst_count(host_error_count)
  );

endmodule
