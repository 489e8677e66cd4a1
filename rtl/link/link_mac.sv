// Link MAC: framing, CRC, replay, ACK groups, credits and the three VCs of one
// link, between the core-side frame interfaces and the PHY's word interface.
//
// Frames go from clk_core through the replay buffer to the transmitter in
// clk_tx, and from the receiver in clk_rx through the per-VC receive buffers
// back to clk_core. The three domains run one session: any domain reset, or the
// PHY closing either direction, clears all three at once, and no port moves
// data again until every domain has seen the other two leave reset.
module link_mac
  import ar_pkg::frame_hdr_t;
  import link_mac_pkg::*;
#(
  parameter int REPLAY_TIMER = 512,
  parameter int RETRY_LIMIT  = 4,
  parameter int ACK_INTERVAL = 128
) (
  // Core side
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic [2:0]        tx_valid,
  output logic [2:0]        tx_ready,
  input  frame_hdr_t [2:0]  tx_hdr,
  input  logic [2:0][63:0]  tx_data,
  input  logic [2:0]        tx_last,
  output logic [2:0]        rx_valid,
  input  logic [2:0]        rx_ready,
  output frame_hdr_t [2:0]  rx_hdr,
  output logic [2:0][63:0]  rx_data,
  output logic [2:0]        rx_last,
  input  logic              ring_hold,
  output logic              long_frame_busy,
  output logic              link_up,
  output logic              link_event,
  output logic [15:0]       crc_errors,
  output logic [15:0]       replays,

  // Transmit side of the PHY
  input  logic              clk_tx,
  input  logic              rst_tx_n,
  input  logic              tx_open,
  output logic [15:0]       tx_word,
  output logic              retry_limit,

  // Receive side of the PHY
  input  logic              clk_rx,
  input  logic              rst_rx_n,
  input  logic              rx_open,
  input  logic [15:0]       rx_word,
  input  logic              rx_word_valid,
  output logic              word_error,
  output logic              control_word
);

  // Session reset, asserted in all three domains at once. The open levels come
  // from PHY registers, and a glitch while one input falls only asserts the
  // reset a little early.
  logic session_n;
  logic core_n;
  logic tx_n;
  logic rx_n;

  assign session_n = rst_core_n && rst_tx_n && rst_rx_n && tx_open && rx_open;

  reset_sync u_core_reset (.clk(clk_core), .rst_in_n(session_n), .rst_out_n(core_n));
  reset_sync u_tx_reset   (.clk(clk_tx),   .rst_in_n(session_n), .rst_out_n(tx_n));
  reset_sync u_rx_reset   (.clk(clk_rx),   .rst_in_n(session_n), .rst_out_n(rx_n));

  // Each domain runs once it has seen the other two out of reset
  logic core_alive, tx_alive, rx_alive;
  logic [1:0] core_sees, tx_sees, rx_sees;
  logic core_enable, tx_enable, rx_enable;

  always_ff @(posedge clk_core or negedge core_n)
    if (!core_n) core_alive <= 1'b0; else core_alive <= 1'b1;
  always_ff @(posedge clk_tx or negedge tx_n)
    if (!tx_n) tx_alive <= 1'b0; else tx_alive <= 1'b1;
  always_ff @(posedge clk_rx or negedge rx_n)
    if (!rx_n) rx_alive <= 1'b0; else rx_alive <= 1'b1;

  sync_2ff #(.WIDTH(2)) u_core_sees (.clk(clk_core), .rst_n(core_n), .d({tx_alive, rx_alive}),   .q(core_sees));
  sync_2ff #(.WIDTH(2)) u_tx_sees   (.clk(clk_tx),   .rst_n(tx_n),   .d({core_alive, rx_alive}), .q(tx_sees));
  sync_2ff #(.WIDTH(2)) u_rx_sees   (.clk(clk_rx),   .rst_n(rx_n),   .d({core_alive, tx_alive}), .q(rx_sees));

  always_ff @(posedge clk_core or negedge core_n)
    if (!core_n) core_enable <= 1'b0; else core_enable <= core_alive && core_sees == 2'b11;
  always_ff @(posedge clk_tx or negedge tx_n)
    if (!tx_n) tx_enable <= 1'b0; else tx_enable <= tx_alive && tx_sees == 2'b11;
  always_ff @(posedge clk_rx or negedge rx_n)
    if (!rx_n) rx_enable <= 1'b0; else rx_enable <= rx_alive && rx_sees == 2'b11;

  // Counts that cross, named by the domain that reads them. Slot counts need
  // five bits, and the credits sent in ACK groups keep all eight.
  logic [2:0][4:0] written_core, written_tx;
  logic [2:0][7:0] consumed_core, consumed_tx;
  logic [2:0][4:0] consumed_rx;
  logic [2:0][4:0] freed_tx, freed_core;
  logic [2:0][4:0] committed_rx, committed_core;
  logic [2:0][4:0] credits_rx;
  logic [2:0][4:0] credits_core;
  logic [7:0]      expected_rx, expected_tx;
  logic [3:0]      nak_rx, nak_tx;
  logic [3:0]      request_rx, request_tx;
  logic [3:0]      crc_errors_rx, crc_errors_core;
  logic [3:0]      replays_tx, replays_core;
  logic [SLOTS-1:0] long_frames;
  logic            ring_hold_tx;
  logic            long_busy_tx;

  for (genvar v = 0; v < 3; v++) begin : g_vc_crossings
    gray_sync #(.WIDTH(5)) u_written (
      .src_clk(clk_core), .src_rst_n(core_n), .src_count(written_core[v]),
      .dst_clk(clk_tx), .dst_rst_n(tx_n), .dst_count(written_tx[v])
    );
    gray_sync #(.WIDTH(8)) u_consumed_tx (
      .src_clk(clk_core), .src_rst_n(core_n), .src_count(consumed_core[v]),
      .dst_clk(clk_tx), .dst_rst_n(tx_n), .dst_count(consumed_tx[v])
    );
    gray_sync #(.WIDTH(5)) u_consumed_rx (
      .src_clk(clk_core), .src_rst_n(core_n), .src_count(consumed_core[v][4:0]),
      .dst_clk(clk_rx), .dst_rst_n(rx_n), .dst_count(consumed_rx[v])
    );
    gray_sync #(.WIDTH(5)) u_freed (
      .src_clk(clk_tx), .src_rst_n(tx_n), .src_count(freed_tx[v]),
      .dst_clk(clk_core), .dst_rst_n(core_n), .dst_count(freed_core[v])
    );
    gray_sync #(.WIDTH(5)) u_committed (
      .src_clk(clk_rx), .src_rst_n(rx_n), .src_count(committed_rx[v]),
      .dst_clk(clk_core), .dst_rst_n(core_n), .dst_count(committed_core[v])
    );
    gray_sync #(.WIDTH(5)) u_credits (
      .src_clk(clk_rx), .src_rst_n(rx_n), .src_count(credits_rx[v]),
      .dst_clk(clk_core), .dst_rst_n(core_n), .dst_count(credits_core[v])
    );
  end

  gray_sync #(.WIDTH(8)) u_expected (
    .src_clk(clk_rx), .src_rst_n(rx_n), .src_count(expected_rx),
    .dst_clk(clk_tx), .dst_rst_n(tx_n), .dst_count(expected_tx)
  );
  gray_sync #(.WIDTH(4)) u_nak (
    .src_clk(clk_rx), .src_rst_n(rx_n), .src_count(nak_rx),
    .dst_clk(clk_tx), .dst_rst_n(tx_n), .dst_count(nak_tx)
  );
  gray_sync #(.WIDTH(4)) u_request (
    .src_clk(clk_rx), .src_rst_n(rx_n), .src_count(request_rx),
    .dst_clk(clk_tx), .dst_rst_n(tx_n), .dst_count(request_tx)
  );
  gray_sync #(.WIDTH(4)) u_crc_errors (
    .src_clk(clk_rx), .src_rst_n(rx_n), .src_count(crc_errors_rx),
    .dst_clk(clk_core), .dst_rst_n(core_n), .dst_count(crc_errors_core)
  );
  gray_sync #(.WIDTH(4)) u_replays (
    .src_clk(clk_tx), .src_rst_n(tx_n), .src_count(replays_tx),
    .dst_clk(clk_core), .dst_rst_n(core_n), .dst_count(replays_core)
  );
  sync_2ff u_ring_hold (.clk(clk_tx), .rst_n(tx_n), .d(ring_hold), .q(ring_hold_tx));
  sync_2ff u_long_busy (.clk(clk_core), .rst_n(core_n), .d(long_busy_tx), .q(long_frame_busy));

  // The far end's acknowledgement jumps, so it crosses as a handshake
  logic       peer_valid_rx, peer_ready_rx, peer_valid_tx;
  logic [8:0] peer_ack_rx, peer_ack_tx;

  handshake_sync #(.WIDTH(9)) u_peer_ack (
    .src_clk(clk_rx), .src_rst_n(rx_n), .src_valid(peer_valid_rx), .src_ready(peer_ready_rx),
    .src_data(peer_ack_rx),
    .dst_clk(clk_tx), .dst_rst_n(tx_n), .dst_valid(peer_valid_tx), .dst_data(peer_ack_tx)
  );

  // Replay buffer
  logic        replay_wr_en;
  logic [9:0]  replay_wr_addr;
  logic [63:0] replay_wr_data;
  logic        replay_rd_en;
  logic [9:0]  replay_rd_addr;
  logic [63:0] replay_rd_data;

  ram_sdp_dc_reg #(.WIDTH(64), .DEPTH(REPLAY_DEPTH)) u_replay (
    .wr_clk(clk_core), .wr_en(replay_wr_en), .wr_addr(replay_wr_addr), .wr_data(replay_wr_data),
    .rd_clk(clk_tx), .rd_en(replay_rd_en), .rd_addr(replay_rd_addr), .rd_data(replay_rd_data)
  );

  // The ring VC's beats come from the ring transmit paths across the die, so
  // they pass a skid buffer here, whose registered ready ends the path from
  // the ingress's combinational ready. It takes beats only while the link is
  // up and is cleared with the session, so the beats it holds when the link
  // goes down are forgotten with the rest of the port's.
  logic [2:0]       in_valid;
  logic [2:0]       in_ready;
  frame_hdr_t [2:0] in_hdr;
  logic [2:0][63:0] in_data;
  logic [2:0]       in_last;
  logic             ring_skid_ready;

  skid_buffer #(.WIDTH($bits(frame_hdr_t) + 65)) u_ring_skid (
    .clk(clk_core), .rst_n(core_n),
    .in_valid(tx_valid[0] && core_enable), .in_ready(ring_skid_ready),
    .in_data({tx_hdr[0], tx_data[0], tx_last[0]}),
    .out_valid(in_valid[0]), .out_ready(in_ready[0]), .out_data({in_hdr[0], in_data[0], in_last[0]})
  );

  assign in_valid[2:1] = tx_valid[2:1];
  assign in_hdr[2:1]   = tx_hdr[2:1];
  assign in_data[2:1]  = tx_data[2:1];
  assign in_last[2:1]  = tx_last[2:1];
  assign tx_ready      = {in_ready[2:1], ring_skid_ready && core_enable};

  link_mac_ingress u_ingress (
    .clk(clk_core), .rst_n(core_n), .enable(core_enable),
    .tx_valid(in_valid), .tx_ready(in_ready), .tx_hdr(in_hdr), .tx_data(in_data), .tx_last(in_last),
    .peer_credits(credits_core), .freed(freed_core), .written(written_core),
    .long_frames,
    .ram_wr_en(replay_wr_en), .ram_wr_addr(replay_wr_addr), .ram_wr_data(replay_wr_data)
  );

  link_mac_tx #(
    .REPLAY_TIMER(REPLAY_TIMER), .RETRY_LIMIT(RETRY_LIMIT), .ACK_INTERVAL(ACK_INTERVAL)
  ) u_tx (
    .clk(clk_tx), .rst_n(tx_n), .enable(tx_enable), .tx_word,
    .written(written_tx), .long_frames, .ring_hold(ring_hold_tx), .consumed(consumed_tx),
    .expected(expected_tx), .nak_count(nak_tx), .ack_request_count(request_tx),
    .peer_valid(peer_valid_tx), .peer_ack(peer_ack_tx),
    .freed(freed_tx), .retry_limit, .replay_count(replays_tx), .long_busy(long_busy_tx),
    .ram_rd_en(replay_rd_en), .ram_rd_addr(replay_rd_addr), .ram_rd_data(replay_rd_data)
  );

  // Receiver
  logic [2:0]  receive_wr_en;
  logic        receive_wr_header;
  logic [3:0]  receive_wr_slot;
  logic [4:0]  receive_wr_beat;
  logic [63:0] receive_wr_data;

  link_mac_rx u_rx (
    .clk(clk_rx), .rst_n(rx_n), .enable(rx_enable),
    .rx_word, .rx_word_valid, .word_error, .control_word,
    .consumed(consumed_rx), .committed(committed_rx), .expected(expected_rx),
    .nak_count(nak_rx), .ack_request_count(request_rx), .crc_error_count(crc_errors_rx),
    .peer_valid(peer_valid_rx), .peer_ready(peer_ready_rx), .peer_ack(peer_ack_rx),
    .peer_credits(credits_rx),
    .ram_wr_en(receive_wr_en), .ram_wr_header(receive_wr_header), .ram_wr_slot(receive_wr_slot),
    .ram_wr_beat(receive_wr_beat), .ram_wr_data(receive_wr_data)
  );

  // One more register in front of the buffers' write port, whose block RAMs
  // sit far from the receiver. A frame is committed at least three cycles after
  // its last beat is written, so the delay is never seen by the egress.
  logic [2:0]  buffer_wr_en;
  logic        buffer_wr_header;
  logic [3:0]  buffer_wr_slot;
  logic [4:0]  buffer_wr_beat;
  logic [63:0] buffer_wr_data;

  always_ff @(posedge clk_rx or negedge rx_n)
    if (!rx_n) buffer_wr_en <= '0;
    else       buffer_wr_en <= receive_wr_en;

  always_ff @(posedge clk_rx) begin
    buffer_wr_header <= receive_wr_header;
    buffer_wr_slot   <= receive_wr_slot;
    buffer_wr_beat   <= receive_wr_beat;
    buffer_wr_data   <= receive_wr_data;
  end

  // Receive buffers and egress, one per VC. Payload slots fill the lower
  // half of each buffer and the headers sit at the start of the upper half.
  for (genvar v = 0; v < 3; v++) begin : g_receive
    localparam int MAX_BEATS = v == 0 ? MAX_BEATS_RING : v == 1 ? MAX_BEATS_RD : MAX_BEATS_CTRL;
    localparam int DEPTH = 2 * SLOTS * MAX_BEATS;
    localparam int ADDR_BITS = $clog2(DEPTH);
    localparam int BEAT_BITS = $clog2(MAX_BEATS);

    logic                 rd_en;
    logic [ADDR_BITS-1:0] rd_addr;
    logic [63:0]          rd_data;

    ram_sdp_dc #(.WIDTH(64), .DEPTH(DEPTH)) u_buffer (
      .wr_clk(clk_rx), .wr_en(buffer_wr_en[v]),
      .wr_addr({buffer_wr_header, buffer_wr_slot, buffer_wr_beat[BEAT_BITS-1:0]}),
      .wr_data(buffer_wr_data),
      .rd_clk(clk_core), .rd_en, .rd_addr, .rd_data
    );

    link_mac_egress #(.MAX_BEATS(MAX_BEATS)) u_egress (
      .clk(clk_core), .rst_n(core_n), .enable(core_enable),
      .committed(committed_core[v]), .consumed(consumed_core[v]),
      .ram_rd_en(rd_en), .ram_rd_addr(rd_addr), .ram_rd_data(rd_data),
      .rx_valid(rx_valid[v]), .rx_ready(rx_ready[v]), .rx_hdr(rx_hdr[v]),
      .rx_data(rx_data[v]), .rx_last(rx_last[v])
    );
  end

  // Link state and error counts, kept across sessions until a core reset
  logic [3:0] crc_errors_seen;
  logic [3:0] replays_seen;

  always_ff @(posedge clk_core or negedge core_n)
    if (!core_n) begin
      crc_errors_seen <= '0;
      replays_seen    <= '0;
    end else begin
      crc_errors_seen <= crc_errors_core;
      replays_seen    <= replays_core;
    end

  // link_up rises with tx_ready's enable, so a producer that sees it low knows
  // that any frame it had not finished was dropped
  logic link_was_up;

  assign link_up = core_enable;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      link_was_up <= 1'b0;
      link_event  <= 1'b0;
      crc_errors  <= '0;
      replays     <= '0;
    end else begin
      link_was_up <= core_enable;
      link_event  <= link_was_up != core_enable;
      crc_errors <= crc_errors + 16'(4'(crc_errors_core - crc_errors_seen));
      replays    <= replays + 16'(4'(replays_core - replays_seen));
    end

endmodule
