// One node's engine with the testbench's hooks into its links
//
// With DUAL set the node has two engines, one whose link PHYs take words and one
// whose PHYs run bit by bit, and use_bits picks the one that runs. The other gets
// no clocks and stays in reset, so that one model serves both the word-mode runs
// and the bit-cable run. The hooks are the signals of each link that the frame
// watcher and the cables between the modes need.
module node_top #(
  parameter bit WORD_MODE = 1'b1,
  parameter bit DUAL = 1'b0
) (
  input  logic        use_bits,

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
  input  logic [15:0] lnk_rx_data,
  output logic [63:0] cable_tx_word,
  input  logic [63:0] cable_rx_word,

  output logic [3:0]  link_clk_tx,
  output logic [3:0]  link_eclk_tx,
  output logic [3:0]  link_rst_tx_n,
  output logic [3:0]  link_tx_open,
  output logic [15:0] link_tx_word [4],
  output logic [15:0] link_line_tx [4]
);

  if (!DUAL) begin : g_single
    euporie_ar_top #(.WORD_MODE(WORD_MODE)) u_top (
      .ref_clk_l, .ref_clk_r, .board_reset_n, .node_id,
      .hp_rx_clk, .hp_rx_data, .hp_rx_ctl, .hp_tx_clk, .hp_tx_data, .hp_tx_ctl,
      .hp_rx_pause, .hp_tx_pause, .hp_reset_n,
      .lnk_tx_clk, .lnk_tx_data, .lnk_rx_clk, .lnk_rx_data, .cable_tx_word, .cable_rx_word
    );

`ifndef AR_SYSTEM_STUB
    for (genvar d = 0; d < 4; d++) begin : g_hook
      assign link_clk_tx[d] = u_top.g_link[d].clk_tx;
      assign link_eclk_tx[d] = u_top.g_link[d].eclk_tx;
      assign link_rst_tx_n[d] = u_top.g_link[d].rst_tx_n;
      assign link_tx_open[d] = u_top.g_link[d].tx_open;
      assign link_tx_word[d] = u_top.g_link[d].tx_word;
      assign link_line_tx[d] = u_top.g_link[d].u_phy.line_tx;
    end
`endif

  end else begin : g_dual
    logic        word_hp_tx_clk, bits_hp_tx_clk;
    logic [31:0] word_hp_tx_data, bits_hp_tx_data;
    logic        word_hp_tx_ctl, bits_hp_tx_ctl;
    logic        word_hp_rx_pause, bits_hp_rx_pause;
    logic [3:0]  word_lnk_tx_clk, bits_lnk_tx_clk;
    logic [15:0] word_lnk_tx_data, bits_lnk_tx_data;
    logic [63:0] word_cable_tx_word, bits_cable_tx_word;

    euporie_ar_top #(.WORD_MODE(1'b1)) u_top (
      .ref_clk_l(ref_clk_l && !use_bits), .ref_clk_r(ref_clk_r && !use_bits),
      .board_reset_n(board_reset_n && !use_bits), .node_id,
      .hp_rx_clk(hp_rx_clk && !use_bits), .hp_rx_data, .hp_rx_ctl,
      .hp_tx_clk(word_hp_tx_clk), .hp_tx_data(word_hp_tx_data), .hp_tx_ctl(word_hp_tx_ctl),
      .hp_rx_pause(word_hp_rx_pause), .hp_tx_pause, .hp_reset_n(hp_reset_n && !use_bits),
      .lnk_tx_clk(word_lnk_tx_clk), .lnk_tx_data(word_lnk_tx_data),
      .lnk_rx_clk(use_bits ? 4'b0 : lnk_rx_clk), .lnk_rx_data,
      .cable_tx_word(word_cable_tx_word), .cable_rx_word
    );

    euporie_ar_top #(.WORD_MODE(1'b0)) u_top_bits (
      .ref_clk_l(ref_clk_l && use_bits), .ref_clk_r(ref_clk_r && use_bits),
      .board_reset_n(board_reset_n && use_bits), .node_id,
      .hp_rx_clk(hp_rx_clk && use_bits), .hp_rx_data, .hp_rx_ctl,
      .hp_tx_clk(bits_hp_tx_clk), .hp_tx_data(bits_hp_tx_data), .hp_tx_ctl(bits_hp_tx_ctl),
      .hp_rx_pause(bits_hp_rx_pause), .hp_tx_pause, .hp_reset_n(hp_reset_n && use_bits),
      .lnk_tx_clk(bits_lnk_tx_clk), .lnk_tx_data(bits_lnk_tx_data),
      .lnk_rx_clk(use_bits ? lnk_rx_clk : 4'b0), .lnk_rx_data,
      .cable_tx_word(bits_cable_tx_word), .cable_rx_word
    );

    assign hp_tx_clk = use_bits ? bits_hp_tx_clk : word_hp_tx_clk;
    assign hp_tx_data = use_bits ? bits_hp_tx_data : word_hp_tx_data;
    assign hp_tx_ctl = use_bits ? bits_hp_tx_ctl : word_hp_tx_ctl;
    assign hp_rx_pause = use_bits ? bits_hp_rx_pause : word_hp_rx_pause;
    assign lnk_tx_clk = use_bits ? bits_lnk_tx_clk : word_lnk_tx_clk;
    assign lnk_tx_data = use_bits ? bits_lnk_tx_data : word_lnk_tx_data;
    assign cable_tx_word = use_bits ? bits_cable_tx_word : word_cable_tx_word;

`ifndef AR_SYSTEM_STUB
    for (genvar d = 0; d < 4; d++) begin : g_hook
      assign link_clk_tx[d] = use_bits ? u_top_bits.g_link[d].clk_tx : u_top.g_link[d].clk_tx;
      assign link_eclk_tx[d] = use_bits ? u_top_bits.g_link[d].eclk_tx : u_top.g_link[d].eclk_tx;
      assign link_rst_tx_n[d] = use_bits ? u_top_bits.g_link[d].rst_tx_n : u_top.g_link[d].rst_tx_n;
      assign link_tx_open[d] = use_bits ? u_top_bits.g_link[d].tx_open : u_top.g_link[d].tx_open;
      assign link_tx_word[d] = use_bits ? u_top_bits.g_link[d].tx_word : u_top.g_link[d].tx_word;
      assign link_line_tx[d] = use_bits ? u_top_bits.g_link[d].u_phy.line_tx : u_top.g_link[d].u_phy.line_tx;
    end
`endif
  end

`ifdef AR_SYSTEM_STUB
  // Two stubs of one node would meet the others twice
  if (DUAL) begin : g_stub_dual
    $error("node_top: the stub top has no bit-mode twin");
  end

  assign link_clk_tx = '0;
  assign link_eclk_tx = '0;
  assign link_rst_tx_n = '0;
  assign link_tx_open = '0;
  for (genvar d = 0; d < 4; d++) begin : g_no_hook
    assign link_tx_word[d] = '0;
    assign link_line_tx[d] = '0;
  end
`endif

endmodule
