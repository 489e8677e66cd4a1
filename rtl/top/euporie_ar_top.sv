// Allreduce engine, one node of the sixteen
//
// Four link ports, four ring slices with their reduce lanes, the recursive-doubling
// engine, the host port with its segment DMA and the control unit sit between the
// clocks of ar_clocks. Which link a ring sends and receives on follows from the
// node's strap ID, so the rings reach the links through static multiplexers that
// are set while the core is in reset.
module euporie_ar_top
  import ar_pkg::*;
#(
  parameter bit WORD_MODE = 1'b0
) (
  input  logic        ref_clk_l,
  input  logic        ref_clk_r,
  input  logic        board_reset_n,
  input  logic [3:0]  node_id,

  input  logic        hp_rx_clk,
  input  logic [31:0] hp_rx_data,
  input  logic        hp_rx_ctl,
  output logic        hp_tx_clk,
  output logic [31:0] hp_tx_data,
  output logic        hp_tx_ctl,
  output logic        hp_rx_pause,
  input  logic        hp_tx_pause,
  input  logic        hp_reset_n,

  output logic [3:0]  lnk_tx_clk,
  output logic [15:0] lnk_tx_data,
  input  logic [3:0]  lnk_rx_clk,
  input  logic [15:0] lnk_rx_data
`ifdef AR_WORD_CABLE
  ,
  output logic [63:0] cable_tx_word,
  input  logic [63:0] cable_rx_word
`endif
);

  localparam int LINKS = 4;
  localparam int RINGS = 4;
  localparam int PARTS = 5;

  // clocks and resets
  logic clk_aon, clk_core, clk_host, clk_host_90, clk_tx_l, clk_tx_r, eclk_tx_l, eclk_tx_r;
  logic rst_aon_n, rst_core_pll_n, rst_host_n, rst_tx_l_n, rst_tx_r_n;
  logic rst_core_n, core_reset_request, soft_hold;

  ar_clocks u_clocks (
    .ref_clk_l, .ref_clk_r, .hp_rx_clk, .board_reset_n, .hp_reset_n,
    .clk_aon, .clk_core, .clk_host, .clk_host_90, .clk_tx_l, .clk_tx_r, .eclk_tx_l, .eclk_tx_r,
    .rst_aon_n, .rst_core_n(rst_core_pll_n), .rst_host_n, .rst_tx_l_n, .rst_tx_r_n
  );

  // soft core reset from the CONTROL register
  soft_reset u_soft_reset (
    .clk_core, .rst_core_pll_n, .request(core_reset_request), .clk_aon, .rst_aon_n,
    .hold(soft_hold)
  );

  reset_sync core_reset (
    .clk(clk_core), .rst_in_n(rst_core_pll_n && !soft_hold), .rst_out_n(rst_core_n)
  );

  // straps
  logic [3:0] node_core, node_aon;

  sync_2ff #(.WIDTH(4)) node_to_core (.clk(clk_core), .rst_n(rst_core_pll_n), .d(node_id), .q(node_core));
  sync_2ff #(.WIDTH(4)) node_to_aon  (.clk(clk_aon), .rst_n(rst_aon_n), .d(node_id), .q(node_aon));

  // Link hold while the core or host domain is in reset. Both resets set the
  // clk_aon side asynchronously, because a short host reset or lock drop leaves
  // its domain in reset for less than one clk_aon cycle.
  logic core_out_aon_n, host_out_aon_n, core_in_reset_aon, host_in_reset_aon;

  reset_sync core_reset_to_aon (
    .clk(clk_aon), .rst_in_n(rst_aon_n && rst_core_n), .rst_out_n(core_out_aon_n)
  );
  reset_sync host_reset_to_aon (
    .clk(clk_aon), .rst_in_n(rst_aon_n && rst_host_n), .rst_out_n(host_out_aon_n)
  );
  assign core_in_reset_aon = !core_out_aon_n;
  assign host_in_reset_aon = !host_out_aon_n;

  // link ports
  logic [LINKS-1:0]       link_miscabled_aon, link_enable_aon, link_retrain_aon;
  logic [LINKS-1:0]       link_up, link_enable, link_retrain, link_miscabled, long_frame_busy;
  logic [LINKS-1:0][15:0] link_crc_errors, link_replays;
  logic [63:0]            word_out, word_in;
  logic                   rd_active;

  // link side of each virtual channel, indexed by link
  logic [LINKS-1:0]        lring_tx_valid, lring_tx_ready, lring_tx_last;
  frame_hdr_t [LINKS-1:0]  lring_tx_hdr;
  logic [LINKS-1:0][63:0]  lring_tx_data;
  logic [LINKS-1:0]        lring_rx_valid, lring_rx_ready, lring_rx_last;
  frame_hdr_t [LINKS-1:0]  lring_rx_hdr;
  logic [LINKS-1:0][63:0]  lring_rx_data;
  logic [LINKS-1:0]        rdv_tx_valid, rdv_tx_ready, rdv_tx_last;
  frame_hdr_t [LINKS-1:0]  rdv_tx_hdr;
  logic [LINKS-1:0][63:0]  rdv_tx_data;
  logic [LINKS-1:0]        rdv_rx_valid, rdv_rx_ready, rdv_rx_last;
  frame_hdr_t [LINKS-1:0]  rdv_rx_hdr;
  logic [LINKS-1:0][63:0]  rdv_rx_data;
  logic [LINKS-1:0]        ctrl_tx_valid, ctrl_tx_ready, ctrl_tx_last;
  frame_hdr_t [LINKS-1:0]  ctrl_tx_hdr;
  logic [LINKS-1:0][63:0]  ctrl_tx_data;
  logic [LINKS-1:0]        ctrl_rx_valid, ctrl_rx_ready, ctrl_rx_last;
  frame_hdr_t [LINKS-1:0]  ctrl_rx_hdr;
  logic [LINKS-1:0][63:0]  ctrl_rx_data;

`ifdef AR_WORD_CABLE
  assign cable_tx_word = word_out;
  assign word_in = cable_rx_word;
`else
  // the word-mode cable leaves the chip only in simulation
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] word_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign word_unused = word_out;
  assign word_in = '0;
`endif

  for (genvar d = 0; d < LINKS; d++) begin : g_link
    logic        clk_tx, eclk_tx, rst_tx_n;
    logic        clk_rx, rst_rx_n, rx_open, tx_open, rx_word_valid;
    logic [15:0] tx_word, rx_word;
    logic        word_error, control_word, retry_limit;

    // links 0 and 1 leave on the left side, 2 and 3 on the right
    assign clk_tx   = d < 2 ? clk_tx_l   : clk_tx_r;
    assign eclk_tx  = d < 2 ? eclk_tx_l  : eclk_tx_r;
    assign rst_tx_n = d < 2 ? rst_tx_l_n : rst_tx_r_n;

    link_phy #(.LINK(d), .WORD_MODE(WORD_MODE)) u_phy (
      .clk_aon, .rst_aon_n, .node_id(node_aon),
      .hold(core_in_reset_aon || host_in_reset_aon || !link_enable_aon[d] || link_retrain_aon[d]),
      .link_up(), .miscabled(link_miscabled_aon[d]),
      .clk_tx, .eclk_tx, .rst_tx_n, .tx_open, .tx_word, .retry_limit,
      .lnk_tx_clk(lnk_tx_clk[d]), .lnk_tx_data(lnk_tx_data[4*d +: 4]),
      .lnk_rx_clk(lnk_rx_clk[d]), .lnk_rx_data(lnk_rx_data[4*d +: 4]),
      .clk_rx, .rst_rx_n, .rx_open, .rx_word, .rx_word_valid, .word_error, .control_word,
      .cable_tx_word(word_out[16*d +: 16]), .cable_rx_word(word_in[16*d +: 16])
    );

    // virtual channels in index order: ring, recursive doubling, control
    link_mac u_mac (
      .clk_core, .rst_core_n,
      .tx_valid({ctrl_tx_valid[d], rdv_tx_valid[d], lring_tx_valid[d]}),
      .tx_ready({ctrl_tx_ready[d], rdv_tx_ready[d], lring_tx_ready[d]}),
      .tx_hdr({ctrl_tx_hdr[d], rdv_tx_hdr[d], lring_tx_hdr[d]}),
      .tx_data({ctrl_tx_data[d], rdv_tx_data[d], lring_tx_data[d]}),
      .tx_last({ctrl_tx_last[d], rdv_tx_last[d], lring_tx_last[d]}),
      .rx_valid({ctrl_rx_valid[d], rdv_rx_valid[d], lring_rx_valid[d]}),
      .rx_ready({ctrl_rx_ready[d], rdv_rx_ready[d], lring_rx_ready[d]}),
      .rx_hdr({ctrl_rx_hdr[d], rdv_rx_hdr[d], lring_rx_hdr[d]}),
      .rx_data({ctrl_rx_data[d], rdv_rx_data[d], lring_rx_data[d]}),
      .rx_last({ctrl_rx_last[d], rdv_rx_last[d], lring_rx_last[d]}),
      .ring_hold(rd_active), .link_up(link_up[d]), .link_event(), .long_frame_busy(long_frame_busy[d]),
      .crc_errors(link_crc_errors[d]), .replays(link_replays[d]),
      .clk_tx, .rst_tx_n, .tx_open, .tx_word, .retry_limit,
      .clk_rx, .rst_rx_n, .rx_open, .rx_word, .rx_word_valid, .word_error, .control_word
    );
  end

  // link management levels into and out of clk_aon
  sync_2ff #(.WIDTH(LINKS)) enable_to_aon  (.clk(clk_aon), .rst_n(rst_aon_n), .d(link_enable), .q(link_enable_aon));
  sync_2ff #(.WIDTH(LINKS)) retrain_to_aon (.clk(clk_aon), .rst_n(rst_aon_n), .d(link_retrain), .q(link_retrain_aon));
  sync_2ff #(.WIDTH(LINKS)) miscabled_to_core (
    .clk(clk_core), .rst_n(rst_core_n), .d(link_miscabled_aon), .q(link_miscabled)
  );

  // ring to link multiplexers
  // Position p of ring r sends to position p+1 and receives from p-1. The straps are
  // static, so these selects settle while the core is held in reset.
  // Each link sends for exactly one ring and receives for exactly one, so the
  // link side selects by the inverse tables and every data bit is one 4:1 mux.
  // The tables are built at elaboration, so only a lookup by node ID is left.
  typedef logic [15:0][3:0][1:0] node_table_t;

  function automatic node_table_t link_table(input logic forward, input logic inverse);
    node_table_t table_out;
    logic [1:0]  link;
    table_out = '0;
    for (int n = 0; n < 16; n++)
      for (int r = 0; r < RINGS; r++) begin
        link = link_to(4'(n), ring_node(2'(r), ring_pos(2'(r), 4'(n)) + (forward ? 4'd1 : 4'd15)));
        if (inverse) table_out[n][link] = 2'(r);
        else         table_out[n][r] = link;
      end
    return table_out;
  endfunction

  localparam node_table_t RING_TX_LINK = link_table(1'b1, 1'b0);
  localparam node_table_t RING_RX_LINK = link_table(1'b0, 1'b0);
  localparam node_table_t LINK_TX_RING = link_table(1'b1, 1'b1);
  localparam node_table_t LINK_RX_RING = link_table(1'b0, 1'b1);

  logic [RINGS-1:0][1:0] ring_tx_link, ring_rx_link;
  logic [LINKS-1:0][1:0] link_tx_ring, link_rx_ring;

  always_ff @(posedge clk_core) begin
    ring_tx_link <= RING_TX_LINK[node_core];
    ring_rx_link <= RING_RX_LINK[node_core];
    link_tx_ring <= LINK_TX_RING[node_core];
    link_rx_ring <= LINK_RX_RING[node_core];
  end

  logic [RINGS-1:0]        ring_tx_valid, ring_tx_ready, ring_tx_last;
  frame_hdr_t [RINGS-1:0]  ring_tx_hdr;
  logic [RINGS-1:0][63:0]  ring_tx_data;
  logic [RINGS-1:0]        ring_rx_valid, ring_rx_ready, ring_rx_last;
  frame_hdr_t [RINGS-1:0]  ring_rx_hdr;
  logic [RINGS-1:0][63:0]  ring_rx_data;

  // Each ring's frames pass its transmit path before the crossbar
  logic [RINGS-1:0]        ring_out_valid, ring_out_ready, ring_out_last;
  frame_hdr_t [RINGS-1:0]  ring_out_hdr;
  logic [RINGS-1:0][63:0]  ring_out_data;

  for (genvar r = 0; r < RINGS; r++) begin : g_ring_tx
    ring_tx_path u_path (
      .clk(clk_core), .rst_n(rst_core_n), .link_up(link_up[ring_tx_link[r]]),
      .in_valid(ring_tx_valid[r]), .in_ready(ring_tx_ready[r]), .in_hdr(ring_tx_hdr[r]),
      .in_data(ring_tx_data[r]), .in_last(ring_tx_last[r]),
      .out_valid(ring_out_valid[r]), .out_ready(ring_out_ready[r]), .out_hdr(ring_out_hdr[r]),
      .out_data(ring_out_data[r]), .out_last(ring_out_last[r])
    );
  end

  always_comb begin
    for (int d = 0; d < LINKS; d++) begin
      lring_tx_valid[d] = ring_out_valid[link_tx_ring[d]];
      lring_tx_hdr[d]   = ring_out_hdr[link_tx_ring[d]];
      lring_tx_data[d]  = ring_out_data[link_tx_ring[d]];
      lring_tx_last[d]  = ring_out_last[link_tx_ring[d]];
      lring_rx_ready[d] = ring_rx_ready[link_rx_ring[d]];
    end
    for (int r = 0; r < RINGS; r++) begin
      ring_out_ready[r] = lring_tx_ready[ring_tx_link[r]];
      ring_rx_valid[r] = lring_rx_valid[ring_rx_link[r]];
      ring_rx_hdr[r]   = lring_rx_hdr[ring_rx_link[r]];
      ring_rx_data[r]  = lring_rx_data[ring_rx_link[r]];
      ring_rx_last[r]  = lring_rx_last[ring_rx_link[r]];
    end
  end

  // job and DMA buses
  logic [PARTS-1:0]            job_valid, job_ready, done_valid, abort_valid;
  job_t                        job;
  status_e [PARTS-1:0]         done_status, abort_status;
  coll_num_t [PARTS-1:0]       done_coll_seq, abort_coll_seq;
  logic                        mark_clear_valid;
  coll_num_t                   mark_clear_seq;
  logic [PARTS-1:0]            digest_mismatch, progress, ecc_corrected, ecc_uncorrected;
  logic [PARTS-1:0]            head_first_valid;
  coll_num_t [PARTS-1:0]       head_first_seq;
  logic [PARTS-1:0]            ecc_inject_request, ecc_inject_taken;
  logic                        ecc_inject_double;

  logic [PARTS-1:0]            rd_req_valid, rd_req_ready, rd_data_valid, rd_data_ready;
  logic [PARTS-1:0][39:0]      rd_req_addr;
  logic [PARTS-1:0][7:0]       rd_req_beats;
  logic [63:0]                 rd_data;
  logic                        rd_data_poison;
  logic [PARTS-1:0]            rd_void;
  logic [PARTS-1:0]            wr_req_valid, wr_req_ready, wr_data_valid, wr_data_ready;
  logic [PARTS-1:0][39:0]      wr_req_addr;
  logic [PARTS-1:0][7:0]       wr_req_beats, wr_coll_seq;
  logic [PARTS-1:0][2:0]       wr_req_last_bytes;
  logic [PARTS-1:0][63:0]      wr_data;

  // lanes
  logic                        rd_lane_valid, rd_lane_ready, rd_lane_poison, rd_lane_out_valid;
  logic [1:0]                  rd_lane_fmt, rd_lane_op;
  logic [63:0]                 rd_lane_received, rd_lane_own;
  logic [7:0]                  rd_lane_tag;
  logic [63:0]                 lane0_result;
  logic                        lane0_poison;
  logic [7:0]                  lane0_tag;

  // ring slices
  for (genvar r = 0; r < RINGS; r++) begin : g_ring
    logic        lane_valid, lane_ready, lane_poison, lane_out_valid, lane_out_poison;
    logic [1:0]  lane_fmt, lane_op;
    logic [63:0] lane_received, lane_own, lane_out_result;
    logic [7:0]  lane_tag, lane_out_tag;

    ring_slice #(.RING(r)) u_slice (
      .clk(clk_core), .rst_n(rst_core_n), .node_id(node_core), .rd_active,
      .job_valid(job_valid[r]), .job_ready(job_ready[r]), .job,
      .done_valid(done_valid[r]), .done_status(done_status[r]), .done_coll_seq(done_coll_seq[r]),
      .abort_valid(abort_valid[r]), .abort_coll_seq(abort_coll_seq[r]),
      .mark_clear_valid, .mark_clear_seq,
      .abort_status(abort_status[r]), .digest_mismatch(digest_mismatch[r]),
      .head_first_valid(head_first_valid[r]), .head_first_seq(head_first_seq[r]),
      .tx_valid(ring_tx_valid[r]), .tx_ready(ring_tx_ready[r]), .tx_hdr(ring_tx_hdr[r]),
      .tx_data(ring_tx_data[r]), .tx_last(ring_tx_last[r]),
      .rx_valid(ring_rx_valid[r]), .rx_ready(ring_rx_ready[r]), .rx_hdr(ring_rx_hdr[r]),
      .rx_data(ring_rx_data[r]), .rx_last(ring_rx_last[r]),
      .lane_valid, .lane_ready, .lane_fmt, .lane_op, .lane_received, .lane_own, .lane_poison,
      .lane_tag, .lane_out_valid, .lane_out_result, .lane_out_poison, .lane_out_tag,
      .rd_req_valid(rd_req_valid[r]), .rd_req_ready(rd_req_ready[r]), .rd_req_addr(rd_req_addr[r]),
      .rd_req_beats(rd_req_beats[r]), .rd_data_valid(rd_data_valid[r]),
      .rd_data_ready(rd_data_ready[r]), .rd_data, .rd_data_poison, .rd_void(rd_void[r]),
      .wr_req_valid(wr_req_valid[r]), .wr_req_ready(wr_req_ready[r]), .wr_req_addr(wr_req_addr[r]),
      .wr_req_beats(wr_req_beats[r]), .wr_req_last_bytes(wr_req_last_bytes[r]),
      .wr_data_valid(wr_data_valid[r]), .wr_data_ready(wr_data_ready[r]), .wr_data(wr_data[r]),
      .ecc_corrected(ecc_corrected[r]), .ecc_uncorrected(ecc_uncorrected[r]),
      .inject_single(1'b0), .inject_double(1'b0), .rx_link_up(link_up[ring_rx_link[r]]),
      .ecc_inject_request(ecc_inject_request[r]), .ecc_inject_double, .ecc_inject_taken(ecc_inject_taken[r])
    );

    // The job bus is shared and changes after the handshake, so each ring keeps
    // the collective sequence number of the job it took for its result writes.
    always_ff @(posedge clk_core or negedge rst_core_n)
      if (!rst_core_n)                       wr_coll_seq[r] <= '0;
      else if (job_valid[r] && job_ready[r]) wr_coll_seq[r] <= job.coll_seq[7:0];
    assign progress[r]    = ring_tx_valid[r] && ring_tx_ready[r] || ring_rx_valid[r] && ring_rx_ready[r]
                         || rd_data_valid[r] && rd_data_ready[r] || wr_data_valid[r] && wr_data_ready[r];

    // lane 0 also serves recursive doubling
    if (r == 0) begin : g_shared
      lane_share u_lane (
        .clk(clk_core), .rst_n(rst_core_n),
        .ring_valid(lane_valid), .ring_ready(lane_ready), .ring_fmt(lane_fmt), .ring_op(lane_op),
        .ring_received(lane_received), .ring_own(lane_own), .ring_poison(lane_poison),
        .ring_tag(lane_tag), .ring_out_valid(lane_out_valid),
        .rd_valid(rd_lane_valid), .rd_ready(rd_lane_ready), .rd_fmt(rd_lane_fmt), .rd_op(rd_lane_op),
        .rd_received(rd_lane_received), .rd_own(rd_lane_own), .rd_poison(rd_lane_poison),
        .rd_tag(rd_lane_tag), .rd_out_valid(rd_lane_out_valid),
        .out_result(lane0_result), .out_poison(lane0_poison), .out_tag(lane0_tag)
      );
      assign lane_out_result = lane0_result;
      assign lane_out_poison = lane0_poison;
      assign lane_out_tag    = lane0_tag;
    end else begin : g_own
      lane_share u_lane (
        .clk(clk_core), .rst_n(rst_core_n),
        .ring_valid(lane_valid), .ring_ready(lane_ready), .ring_fmt(lane_fmt), .ring_op(lane_op),
        .ring_received(lane_received), .ring_own(lane_own), .ring_poison(lane_poison),
        .ring_tag(lane_tag), .ring_out_valid(lane_out_valid),
        .rd_valid(1'b0), .rd_ready(), .rd_fmt(2'd0), .rd_op(2'd0),
        .rd_received(64'd0), .rd_own(64'd0), .rd_poison(1'b0),
        .rd_tag(8'd0), .rd_out_valid(),
        .out_result(lane_out_result), .out_poison(lane_out_poison), .out_tag(lane_out_tag)
      );
    end
  end

  // recursive doubling
  rd_engine u_rd (
    .clk(clk_core), .rst_n(rst_core_n), .node_id(node_core), .rd_active,
    .link_up, .long_frame_busy(|long_frame_busy),
    .job_valid(job_valid[4]), .job_ready(job_ready[4]), .job,
    .done_valid(done_valid[4]), .done_status(done_status[4]), .done_coll_seq(done_coll_seq[4]),
    .abort_valid(abort_valid[4]), .abort_coll_seq(abort_coll_seq[4]),
    .mark_clear_valid, .mark_clear_seq,
    .abort_status(abort_status[4]), .digest_mismatch(digest_mismatch[4]), .progress(progress[4]),
    .head_first_valid(head_first_valid[4]), .head_first_seq(head_first_seq[4]),
    .tx_valid(rdv_tx_valid), .tx_ready(rdv_tx_ready), .tx_hdr(rdv_tx_hdr), .tx_data(rdv_tx_data),
    .tx_last(rdv_tx_last),
    .rx_valid(rdv_rx_valid), .rx_ready(rdv_rx_ready), .rx_hdr(rdv_rx_hdr), .rx_data(rdv_rx_data),
    .rx_last(rdv_rx_last),
    .lane_valid(rd_lane_valid), .lane_ready(rd_lane_ready), .lane_fmt(rd_lane_fmt),
    .lane_op(rd_lane_op), .lane_received(rd_lane_received), .lane_own(rd_lane_own),
    .lane_poison(rd_lane_poison), .lane_tag(rd_lane_tag),
    .lane_out_valid(rd_lane_out_valid), .lane_out_result(lane0_result),
    .lane_out_poison(lane0_poison), .lane_out_tag(lane0_tag),
    .rd_req_valid(rd_req_valid[4]), .rd_req_ready(rd_req_ready[4]), .rd_req_addr(rd_req_addr[4]),
    .rd_req_beats(rd_req_beats[4]), .rd_data_valid(rd_data_valid[4]),
    .rd_data_ready(rd_data_ready[4]), .rd_data, .rd_data_poison, .rd_void(rd_void[4]),
    .wr_req_valid(wr_req_valid[4]), .wr_req_ready(wr_req_ready[4]), .wr_req_addr(wr_req_addr[4]),
    .wr_req_beats(wr_req_beats[4]), .wr_req_last_bytes(wr_req_last_bytes[4]),
    .wr_coll_seq(wr_coll_seq[4]),
    .wr_data_valid(wr_data_valid[4]), .wr_data_ready(wr_data_ready[4]), .wr_data(wr_data[4]),
    .ecc_corrected(ecc_corrected[4]), .ecc_uncorrected(ecc_uncorrected[4]),
    .inject_single(1'b0), .inject_double(1'b0),
    .ecc_inject_request(ecc_inject_request[4]), .ecc_inject_double, .ecc_inject_taken(ecc_inject_taken[4])
  );

  // host port and segment DMA
  logic         reg_valid, reg_write, reg_rvalid;
  /* verilator lint_off UNUSEDSIGNAL */
  // the host port answers unknown addresses from its own decode
  logic         reg_error;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0]  reg_addr;
  logic [63:0]  reg_wdata, reg_rdata;
  logic         evt_valid, evt_ready, evt_ordered;
  logic [127:0] evt_data;
  logic         host_ready, host_error;
  logic         counters_clear;
  logic         evt_send;
  logic         evt_passed;
  logic [3:0]   evt_passed_kind;
  logic [7:0]   evt_passed_seq;
  /* verilator lint_off UNUSEDSIGNAL */
  // the running count is for the register map; control counts the pulses
  logic [31:0]  host_errors;
  /* verilator lint_on UNUSEDSIGNAL */

  // The host counters only ever count up, and the accelerator takes differences.
  assign counters_clear = 1'b0;

  host_port u_host (
    .clk_host, .clk_host_90, .rst_host_n, .clk_core, .rst_core_n,
    .hp_rx_data, .hp_rx_ctl, .hp_tx_clk, .hp_tx_data, .hp_tx_ctl, .hp_rx_pause, .hp_tx_pause,
    .host_ready, .rd_active,
    .rd_req_valid, .rd_req_ready, .rd_req_addr, .rd_req_beats,
    .rd_data_valid, .rd_data_ready, .rd_data, .rd_data_poison, .rd_void,
    .wr_req_valid, .wr_req_ready, .wr_req_addr, .wr_req_beats, .wr_req_last_bytes, .wr_coll_seq,
    .wr_data_valid, .wr_data_ready, .wr_data,
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_rvalid, .reg_rdata,
    .evt_valid, .evt_ready, .evt_ordered, .evt_send, .evt_data,
    .evt_passed, .evt_passed_kind, .evt_passed_seq,
    .counters_clear, .host_errors, .host_error
  );

  // control and link management
  logic [LINKS-1:0][3:0] link_peer;

  for (genvar d = 0; d < LINKS; d++) begin : g_peer
    assign link_peer[d] = node_core ^ 4'(1 << d);
  end

  control_unit u_control (
    .clk(clk_core), .rst_n(rst_core_n), .clk_aon, .rst_aon_n, .node_id(node_core),
    .host_reset(!host_ready),
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_rvalid, .reg_rdata, .reg_error,
    .evt_valid, .evt_ready, .evt_ordered, .evt_data, .evt_send,
    .evt_passed, .evt_passed_kind, .evt_passed_seq,
    .ecc_inject_request, .ecc_inject_double, .ecc_inject_taken,
    .core_reset_request, .link_retrain, .link_enable,
    .job_valid, .job_ready, .job, .done_valid, .done_status, .done_coll_seq,
    .abort_valid, .abort_coll_seq, .abort_status, .mark_clear_valid, .mark_clear_seq,
    .digest_mismatch, .progress,
    .head_first_valid, .head_first_seq,
    .ecc_corrected, .ecc_uncorrected, .host_error,
    .link_up, .link_miscabled, .link_peer, .link_crc_errors, .link_replays,
    .ctrl_tx_valid, .ctrl_tx_ready, .ctrl_tx_hdr, .ctrl_tx_data, .ctrl_tx_last,
    .ctrl_rx_valid, .ctrl_rx_ready, .ctrl_rx_hdr, .ctrl_rx_data, .ctrl_rx_last
  );

`ifdef AR_TRACE_RD
  // simulation only: recursive-doubling events at this node
  logic [LINKS-1:0] rd_trace_waiting;
  logic             rd_trace_write_waiting;
  always_ff @(posedge clk_core) begin
    rd_trace_waiting <= rdv_tx_valid & ~rdv_tx_ready;
    rd_trace_write_waiting <= wr_req_valid[4] && !wr_req_ready[4];
  end
  always_ff @(posedge clk_core)
    if (rst_core_n && $time > 0) begin
      if (job_valid[4] && job_ready[4]) $display("[%0t] rd node %0d: job", $time, node_core);
      if (rd_req_valid[4] && rd_req_ready[4])
        $display("[%0t] rd node %0d: read request %0d beats", $time, node_core, rd_req_beats[4]);
      if (rd_data_valid[4] && rd_data_ready[4]) $display("[%0t] rd node %0d: read beat", $time, node_core);
      for (int d = 0; d < LINKS; d++) begin
        if (rdv_tx_valid[d] && rdv_tx_ready[d] && rdv_tx_last[d])
          $display("[%0t] rd node %0d: frame sent on link %0d", $time, node_core, d);
        if (rdv_tx_valid[d] && !rdv_tx_ready[d] && !rd_trace_waiting[d])
          $display("[%0t] rd node %0d: frame waits on link %0d", $time, node_core, d);
        if (rdv_rx_valid[d] && rdv_rx_ready[d] && rdv_rx_last[d])
          $display("[%0t] rd node %0d: frame received on link %0d", $time, node_core, d);
      end
      if (wr_req_valid[4] && wr_req_ready[4])
        $display("[%0t] rd node %0d: write request %0d beats", $time, node_core, wr_req_beats[4]);
      if (wr_data_valid[4] && wr_data_ready[4]) $display("[%0t] rd node %0d: write beat", $time, node_core);
      if (wr_req_valid[4] && !wr_req_ready[4] && !rd_trace_write_waiting) $display("[%0t] rd node %0d: write request waits", $time, node_core);
      if (done_valid[4]) $display("[%0t] rd node %0d: done %0d", $time, node_core, done_status[4]);
    end
`endif

`ifdef AR_TRACE_RING
  // simulation only: ring frames, DMA requests and link credits at this node
  always_ff @(posedge clk_core)
    if (rst_core_n && $time > 0)
      for (int r = 0; r < RINGS; r++) begin
        if (g_ring_tx[r].u_path.skid_valid && g_ring_tx[r].u_path.skid_ready && ring_out_last[r])
          $display("[%0t] ring %0d node %0d: frame sent, step %0d%s", $time, r, node_core, ring_out_hdr[r].step,
                   g_ring_tx[r].u_path.dropping ? ", dropped" : "");
        if (ring_rx_valid[r] && ring_rx_ready[r] && ring_rx_last[r])
          $display("[%0t] ring %0d node %0d: frame received, step %0d", $time, r, node_core, ring_rx_hdr[r].step);
        if (wr_req_valid[r] && wr_req_ready[r])
          $display("[%0t] ring %0d node %0d: write request %0d beats", $time, r, node_core, wr_req_beats[r]);
        if (rd_req_valid[r] && rd_req_ready[r])
          $display("[%0t] ring %0d node %0d: read request %0d beats", $time, r, node_core, rd_req_beats[r]);
        if (done_valid[r]) $display("[%0t] ring %0d node %0d: done %0d", $time, r, node_core, done_status[r]);
        if (abort_valid[r]) $display("[%0t] ring %0d node %0d: abort %0d", $time, r, node_core, abort_status[r]);
      end
`endif

endmodule
