// Link PHY: gearing cells, training and loss detection of one link
//
// Words leave through ODDRX2F cells on the side's transmit edge clock, with the
// 250 MHz clock forwarded on a fifth cell. The received clock feeds its own
// ECLKSYNCB and CLKDIVF, and each lane passes a DELAYF into an IDDRX2F. The link
// controller runs in clk_aon because clk_rx can vanish, and in word mode, for
// simulation only, whole words bypass the data cells with the same latency.
module link_phy
  import link_phy_pkg::plus_one;
#(
  parameter int LINK      = 0,
  parameter bit WORD_MODE = 1'b0
) (
  // always-on
  input  logic        clk_aon,
  input  logic        rst_aon_n,
  input  logic [3:0]  node_id,
  input  logic        hold,
  output logic        link_up,
  output logic        miscabled,

  // transmit
  input  logic        clk_tx,
  input  logic        eclk_tx,
  input  logic        rst_tx_n,
  output logic        tx_open,
  input  logic [15:0] tx_word,
  input  logic        retry_limit,
  output logic        lnk_tx_clk,
  output logic [3:0]  lnk_tx_data,

  // receive
  input  logic        lnk_rx_clk,
  input  logic [3:0]  lnk_rx_data,
  output logic        clk_rx,
  output logic        rst_rx_n,
  output logic        rx_open,
  output logic [15:0] rx_word,
  output logic        rx_word_valid,
  input  logic        word_error,
  input  logic        control_word,

  // word-mode cable
  output logic [15:0] cable_tx_word,
  input  logic [15:0] cable_rx_word
);

  logic send_train, send_ready, send_open, send_quiet;
  logic rx_run;

  // Transmit
  logic [15:0] line_tx;

  link_phy_tx #(.LINK(LINK)) u_tx (
    .clk(clk_tx), .rst_n(rst_tx_n), .node_id,
    .send_train, .send_ready, .send_open,
    .tx_open, .tx_word, .line_word(line_tx)
  );

  logic quiet_tx, clock_on;

  sync_2ff u_quiet (.clk(clk_tx), .rst_n(rst_tx_n), .d(send_quiet), .q(quiet_tx));

  always_ff @(posedge clk_tx or negedge rst_tx_n)
    if (!rst_tx_n) clock_on <= 1'b1;
    else           clock_on <= !quiet_tx;

  ODDRX2F u_clock_out (
    .SCLK(clk_tx), .ECLK(eclk_tx), .RST(!rst_tx_n),
    .D0(clock_on), .D1(1'b0), .D2(clock_on), .D3(1'b0), .Q(lnk_tx_clk)
  );

  // Receive clock
  logic eclk_rx;

  ECLKSYNCB u_rx_edge (.ECLKI(lnk_rx_clk), .STOP(1'b0), .ECLKO(eclk_rx));
  CLKDIVF #(.DIV("2.0")) u_rx_divide (.CLKI(eclk_rx), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_rx));

  reset_sync u_rx_reset (.clk(clk_rx), .rst_in_n(rx_run), .rst_out_n(rst_rx_n));

  // The divider starts at zero after configuration and no reset touches it
  // verilator lint_off PROCASSINIT
  logic [4:0] divider = '0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk_rx) divider <= 5'(plus_one(16'(divider)));

  // Data lanes
  logic [15:0] line_rx;
  logic [3:0]  delay_load_n, delay_move, align_word;

  if (WORD_MODE) begin : g_word
    assign lnk_tx_data = '0;

    // the registers that load and present the words in the cells
    always_ff @(posedge clk_tx or negedge rst_tx_n)
      if (!rst_tx_n) cable_tx_word <= '0;
      else           cable_tx_word <= line_tx;

    always_ff @(posedge clk_rx or negedge rst_rx_n)
      if (!rst_rx_n) line_rx <= '0;
      else           line_rx <= cable_rx_word;

  end else begin : g_bit
    logic [3:0] delayed;

    assign cable_tx_word = '0;

    for (genvar l = 0; l < 4; l++) begin : g_lane
      ODDRX2F u_out (
        .SCLK(clk_tx), .ECLK(eclk_tx), .RST(!rst_tx_n),
        .D0(line_tx[4*l]), .D1(line_tx[4*l+1]), .D2(line_tx[4*l+2]), .D3(line_tx[4*l+3]),
        .Q(lnk_tx_data[l])
      );

      DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
        .A(lnk_rx_data[l]), .LOADN(delay_load_n[l]), .MOVE(delay_move[l]), .DIRECTION(1'b0),
        .Z(delayed[l]), .CFLAG()
      );

      IDDRX2F u_in (
        .D(delayed[l]), .SCLK(clk_rx), .ECLK(eclk_rx), .RST(!rst_rx_n), .ALIGNWD(align_word[l]),
        .Q0(line_rx[4*l]), .Q1(line_rx[4*l+1]), .Q2(line_rx[4*l+2]), .Q3(line_rx[4*l+3])
      );
    end
  end

  // Receive training
  logic       locked, peer_seen, peer_ready, peer_open;
  logic [3:0] peer_node;
  logic [1:0] peer_link;
  logic [2:0] heartbeat;

  link_phy_rx #(.WORD_MODE(WORD_MODE)) u_rx (
    .clk(clk_rx), .rst_n(rst_rx_n),
    .line_word(line_rx), .delay_load_n, .delay_move, .align_word,
    .send_open, .rx_open, .rx_word, .rx_word_valid, .control_word,
    .locked, .peer_seen, .peer_ready, .peer_open, .peer_node, .peer_link,
    .heartbeat
  );

  // Crossings into clk_aon, cleared with the receive domain
  logic       status_rst_n;
  logic       status_valid;
  logic [9:0] status;
  logic [2:0] heartbeat_aon;

  assign status_rst_n = rst_aon_n && rx_run;

  handshake_sync #(.WIDTH(10)) u_status (
    .src_clk(clk_rx), .src_rst_n(rst_rx_n), .src_valid(1'b1), .src_ready(),
    .src_data({locked, peer_open, peer_ready, peer_seen, peer_node, peer_link}),
    .dst_clk(clk_aon), .dst_rst_n(status_rst_n), .dst_valid(status_valid), .dst_data(status)
  );

  gray_sync #(.WIDTH(3)) u_heartbeat (
    .src_clk(clk_rx), .src_rst_n(rst_rx_n), .src_count(heartbeat),
    .dst_clk(clk_aon), .dst_rst_n(status_rst_n), .dst_count(heartbeat_aon)
  );

  // Link controller
  link_phy_control #(.LINK(LINK)) u_control (
    .clk(clk_aon), .rst_n(rst_aon_n), .node_id, .hold,
    .divider_msb(divider[4]), .heartbeat(heartbeat_aon),
    .status_valid, .status, .rx_run,
    .tx_running(rst_tx_n), .retry_limit,
    .send_train, .send_ready, .send_open, .send_quiet,
    .link_up, .miscabled
  );

endmodule
