// Sixteen-node testbench: engines, accelerators, oscillators and the 32 cables of the 4-cube
module system_tb;

  import system_pkg::*;

  parameter int NODES = 16;
  parameter bit WORD_MODE = 1'b0;
  // With word mode, nodes below BIT_NODES get a second engine whose links run
  // bit by bit, used in runs with +bit_nodes
  parameter int BIT_NODES = 0;
  bit bit_nodes_on = 1'b0;

  // Per node
  logic        ref_clk [NODES];
  logic        acc_clk [NODES];
  logic        acc_clk_90 [NODES];
  logic        hp_rx_clk [NODES];
  logic [31:0] hp_rx_data [NODES];
  logic        hp_rx_ctl [NODES];
  logic        hp_tx_clk [NODES];
  logic [31:0] hp_tx_data [NODES];
  logic        hp_tx_ctl [NODES];
  logic        hp_rx_pause [NODES];
  logic        hp_tx_pause [NODES];
  logic        hp_reset_n [NODES];
  logic [3:0]  lnk_tx_clk [NODES];
  logic [15:0] lnk_tx_data [NODES];
  logic [3:0]  lnk_rx_clk [NODES];
  logic [15:0] lnk_rx_data [NODES];
  logic [63:0] cable_tx_word [NODES];
  logic [63:0] cable_rx_word [NODES];

  // Per cable, indexed by 4 * sending node + link
  logic        far_clk [4 * NODES];
  logic [3:0]  far_data [4 * NODES];
  logic [15:0] far_word [4 * NODES];

  // Pattern collective of the accelerators
  int     pattern_seq = -1;
  longint pattern_length = 0;
  longint pattern_dst [NODES];
  int     pattern_once [NODES][4];
  int     pattern_faults [NODES];

  // Stuck data lane, per cable
  bit     lane_stuck_armed [4 * NODES];
  bit     lane_stuck_on [4 * NODES];
  int     lane_stuck_lane = 0;
  bit     lane_stuck_value = 1'b0;
  longint lane_stuck_ps = 0;

  for (genvar n = 0; n < NODES; n++) begin : g_node
    oscillator #(.PERIOD_PS(40000.0)) u_reference (
      .kind(0), .index(n), .clk(ref_clk[n]), .clk_90()
    );

    oscillator #(.PERIOD_PS(10000.0)) u_host_clock (
      .kind(1), .index(n), .clk(acc_clk[n]), .clk_90(acc_clk_90[n])
    );

    accelerator u_accelerator (
      .node(n), .clk(acc_clk[n]), .clk_90(acc_clk_90[n]),
      .hp_rx_clk(hp_rx_clk[n]), .hp_rx_data(hp_rx_data[n]), .hp_rx_ctl(hp_rx_ctl[n]),
      .hp_rx_pause(hp_rx_pause[n]),
      .hp_tx_clk(hp_tx_clk[n]), .hp_tx_data(hp_tx_data[n]), .hp_tx_ctl(hp_tx_ctl[n]),
      .hp_tx_pause(hp_tx_pause[n]), .hp_reset_n(hp_reset_n[n]),
      .pattern_seq, .pattern_dst(pattern_dst[n]), .pattern_length, .pattern_once(pattern_once[n]),
      .pattern_faults(pattern_faults[n])
    );

    // Link hooks of the engine
    logic [3:0]  link_clk_tx;
    logic [3:0]  link_eclk_tx;
    logic [3:0]  link_rst_tx_n;
    logic [3:0]  link_tx_open;
    logic [15:0] link_tx_word [4];
    logic [15:0] link_line_tx [4];

    node_top #(.WORD_MODE(WORD_MODE), .DUAL(WORD_MODE && n < BIT_NODES)) u_node (
      .use_bits(bit_nodes_on),
      .ref_clk_l(ref_clk[n] && !ref_left_cut[n]), .ref_clk_r(ref_clk[n] && !ref_right_cut[n]),
      .board_reset_n(!board_reset[n]), .node_id(4'(n)),
      .hp_rx_clk(hp_rx_clk[n]), .hp_rx_data(hp_rx_data[n]), .hp_rx_ctl(hp_rx_ctl[n]),
      .hp_tx_clk(hp_tx_clk[n]), .hp_tx_data(hp_tx_data[n]), .hp_tx_ctl(hp_tx_ctl[n]),
      .hp_rx_pause(hp_rx_pause[n]), .hp_tx_pause(hp_tx_pause[n]), .hp_reset_n(hp_reset_n[n]),
      .lnk_tx_clk(lnk_tx_clk[n]), .lnk_tx_data(lnk_tx_data[n]),
      .lnk_rx_clk(lnk_rx_clk[n]), .lnk_rx_data(lnk_rx_data[n]),
      .cable_tx_word(cable_tx_word[n]), .cable_rx_word(cable_rx_word[n]),
      .link_clk_tx, .link_eclk_tx, .link_rst_tx_n, .link_tx_open, .link_tx_word, .link_line_tx
    );

    for (genvar d = 0; d < 4; d++) begin : g_link
      localparam int PEER = n ^ (1 << d);

      // Which modes each end can take, and which it takes in this run
      localparam bit MAY_FROM_BITS = !WORD_MODE || n < BIT_NODES;
      localparam bit MAY_TO_BITS = !WORD_MODE || PEER < BIT_NODES;
      wire from_bits = MAY_FROM_BITS && (!WORD_MODE || bit_nodes_on);
      wire to_bits = MAY_TO_BITS && (!WORD_MODE || bit_nodes_on);

      if (PEER < NODES) begin : g_cable
        logic [3:0]  lanes_converted;
        logic [15:0] word_converted;
        logic [3:0]  lanes;
        logic [15:0] word;

        // A cable takes the mode of its receiver. Between modes the sender's
        // line word is loaded into transmit cells here, or registered as the
        // word-mode PHY registers it.
`ifndef AR_SYSTEM_STUB
        if (WORD_MODE && MAY_TO_BITS) begin : g_to_bits
          wire active = to_bits && !from_bits;
          for (genvar l = 0; l < 4; l++) begin : g_lane
            ODDRX2F u_out (
              .SCLK(link_clk_tx[d] && active), .ECLK(link_eclk_tx[d] && active), .RST(!link_rst_tx_n[d]),
              .D0(link_line_tx[d][4*l]), .D1(link_line_tx[d][4*l+1]),
              .D2(link_line_tx[d][4*l+2]), .D3(link_line_tx[d][4*l+3]),
              .Q(lanes_converted[l])
            );
          end
        end else begin : g_no_to_bits
          assign lanes_converted = '0;
        end

        if (WORD_MODE && MAY_FROM_BITS) begin : g_to_words
          always @(posedge link_clk_tx[d] or negedge link_rst_tx_n[d])
            if (!link_rst_tx_n[d]) word_converted <= '0;
            else                   word_converted <= link_line_tx[d];
        end else begin : g_no_to_words
          assign word_converted = '0;
        end
`else
        assign lanes_converted = '0;
        assign word_converted = '0;
`endif

        assign lanes = from_bits ? lnk_tx_data[n][4*d +: 4] : lanes_converted;
        assign word = from_bits ? word_converted : cable_tx_word[n][16*d +: 16];

        // An armed stuck lane takes hold on the word after the first payload
        // word of the next 256-byte frame, on word-mode cables only. The line
        // word sampled on a clk_tx edge is the one sent in the cycle before it.
        logic [15:0] word_sent;
        logic [15:0] stuck_mask;
`ifndef AR_SYSTEM_STUB
        int     stuck_header_words = 0;
        longint stuck_header = 0;
        bit     stuck_payload_next = 1'b0;

        always @(posedge link_clk_tx[d])
          if (!lane_stuck_armed[4 * n + d]) begin
            stuck_header_words = 0;
            stuck_payload_next = 1'b0;
          end else if (!lane_stuck_on[4 * n + d]) begin
            if (stuck_payload_next) begin
              lane_stuck_on[4 * n + d] = 1'b1;
              lane_stuck_ps = $time;
            end else if (stuck_header_words > 0) begin
              stuck_header = {stuck_header[47:0], word};
              stuck_header_words--;
              stuck_payload_next = stuck_header_words == 0 && stuck_header[51:43] == 9'd256;
            end else if (word == 16'hC3A5) stuck_header_words = 4;
          end
`endif
        assign stuck_mask = lane_stuck_on[4 * n + d] ? 16'hF << (4 * lane_stuck_lane) : 16'h0;
        assign word_sent = (word & ~stuck_mask) | (lane_stuck_value ? stuck_mask : 16'h0);

        // With both modes possible at the receiver, both cables are built and
        // the one not in use sees no clock and draws no bit errors.
        logic        word_clk, bits_clk;
        logic [3:0]  bits_data;
        logic [15:0] word_data;

        if (WORD_MODE) begin : g_word_cable
          cable #(.WORD_MODE(1'b1)) u_cable (
            .index(4 * n + d), .active(!to_bits), .tx_clk(lnk_tx_clk[n][d] && !to_bits), .tx_data(4'b0),
            .tx_word(word_sent), .rx_clk(word_clk), .rx_data(), .rx_word(word_data)
          );
        end else begin : g_no_word_cable
          assign word_clk = 1'b0;
          assign word_data = '0;
        end

        if (MAY_TO_BITS) begin : g_bit_cable
          cable #(.WORD_MODE(1'b0)) u_cable (
            .index(4 * n + d), .active(to_bits), .tx_clk(lnk_tx_clk[n][d] && to_bits), .tx_data(lanes),
            .tx_word(16'b0), .rx_clk(bits_clk), .rx_data(bits_data), .rx_word()
          );
        end else begin : g_no_bit_cable
          assign bits_clk = 1'b0;
          assign bits_data = '0;
        end

        assign far_clk[4 * n + d] = to_bits ? bits_clk : word_clk;
        assign far_data[4 * n + d] = to_bits ? bits_data : 4'b0;
        assign far_word[4 * n + d] = to_bits ? 16'b0 : word_data;

        assign lnk_rx_clk[n][d] = far_clk[4 * PEER + d];
        assign lnk_rx_data[n][4*d +: 4] = far_data[4 * PEER + d];
        assign cable_rx_word[n][16*d +: 16] = far_word[4 * PEER + d];
      end else begin : g_open
        assign lnk_rx_clk[n][d] = 1'b0;
        assign lnk_rx_data[n][4*d +: 4] = 4'b0;
        assign cable_rx_word[n][16*d +: 16] = 16'b0;
      end
    end

`ifndef AR_SYSTEM_STUB
    // Frames leaving each link, decoded from the words the MAC hands to the PHY.
    // The PHY puts a word on the line in the clk_tx cycle after tx_open shows it.
    for (genvar d = 0; d < 4; d++) begin : g_watch
      int     words_left = 0;
      int     header_words = 0;
      longint header_value = 0;

      always @(posedge link_clk_tx[d]) if (frame_watch) begin
        logic [15:0] word;
        word = link_tx_word[d];
        if (!link_tx_open[d]) begin
          words_left = 0;
          header_words = 0;
        end else if (header_words > 0) begin
          header_value = {header_value[47:0], word};
          header_words--;
          if (header_words == 0) begin
            frame_sent(n, header_value);
            frame_seen(n, header_value);
            link_frame_seen(n, d, header_value);
            words_left = int'(header_value[51:43]) / 2 + 2;
          end
        end else if (words_left > 0) words_left--;
        else if (word == 16'hC3A5) begin
          header_words = 4;
          header_value = 0;
        end else if (word == 16'h96E1) words_left = 3;
      end
    end
`endif

    // Clock edges for the frequency fit
    always @(posedge ref_clk[n]) clock_edge(n, CLOCK_REFERENCE);
    always @(posedge lnk_tx_clk[n][0]) clock_edge(n, CLOCK_LINK);
    always @(posedge acc_clk[n]) clock_edge(n, CLOCK_ACCELERATOR);
    always @(posedge hp_tx_clk[n]) clock_edge(n, CLOCK_HOST);

    // Every control output must be known once the board reset has ended
    always @(posedge ref_clk[n])
      if (!board_reset[n] && up_time_ps != 0 && $time > up_time_ps
          && ($isunknown(lnk_tx_clk[n]) || $isunknown(lnk_tx_data[n]) || $isunknown(hp_tx_clk[n])))
        error($sformatf("node %0d: unknown level on a link or host clock output", n));
  end

  // Run setup and the measurements of the last collective checked
  longint up_time_ps = 0;
  longint last_elapsed_ps;
  longint last_input_ps;
  longint last_record_ps;
  longint timeout_us = 2000;
  real    ppm_spread = 40.0;
  real    wander_ppm = 10.0;

  // Long-run frequency of four clocks of every node: the reference, link 0's
  // forwarded clock from the left PLL, the accelerator's clock and the host
  // port's forwarded clock from the host PLL. Each is a least-squares line
  // through its rising edges over the longest stretch without a missing edge,
  // which sees through the jitter of the clock grid.
  localparam int CLOCK_REFERENCE = 0;
  localparam int CLOCK_LINK = 1;
  localparam int CLOCK_ACCELERATOR = 2;
  localparam int CLOCK_HOST = 3;
  localparam int FIT_CLOCKS = 4;
  localparam real FIT_PERIOD_PS [FIT_CLOCKS] = '{40000.0, 4000.0, 10000.0, 10000.0};
  localparam real FIT_MIN_US = 20.0;

  typedef struct {
    real first_ps;
    real last_ps;
    real count;
    real sum_x;
    real sum_t;
    real sum_xx;
    real sum_xt;
  } clock_fit_t;

  clock_fit_t fit_now [NODES][FIT_CLOCKS];
  clock_fit_t fit_best [NODES][FIT_CLOCKS];

  function automatic void clock_edge(input int node, input int clock);
    clock_fit_t f;
    real t, x;
    t = real'($time);
    f = fit_now[node][clock];
    if (up_time_ps == 0 || t < real'(up_time_ps)) return;

    // A gap ends the stretch, and the longer of the two is kept
    if (f.count > 0.0 && t - f.last_ps > 1.5 * FIT_PERIOD_PS[clock]) begin
      if (f.last_ps - f.first_ps > fit_best[node][clock].last_ps - fit_best[node][clock].first_ps)
        fit_best[node][clock] = f;
      f.count = 0.0;
    end
    if (f.count == 0.0) begin
      f.first_ps = t;
      f.sum_x = 0.0;
      f.sum_t = 0.0;
      f.sum_xx = 0.0;
      f.sum_xt = 0.0;
    end
    x = f.count;
    f.sum_x += x;
    f.sum_t += t - f.first_ps;
    f.sum_xx += x * x;
    f.sum_xt += x * (t - f.first_ps);
    f.count += 1.0;
    f.last_ps = t;
    fit_now[node][clock] = f;
  endfunction

  // The set offset of each node's clocks must show in their fitted frequency,
  // within the wander and the fit's error. Edges rounded to the grid are off by
  // at most half a step, which moves the fitted slope by up to 1.5 grid steps
  // over the stretch, so a short stretch on a coarse grid is judged loosely.
  task automatic check_clock_offsets();
    string names [FIT_CLOCKS] = '{"reference", "link transmit", "accelerator", "host transmit"};
    for (int k = 0; k < FIT_CLOCKS; k++) begin
      int good, measured;
      real worst;
      good = 0;
      measured = 0;
      worst = 0.0;
      for (int n = 0; n < NODES; n++) begin
        clock_fit_t f;
        real period, ppm, expected, allowed, span_ps, grid;
        int osc;
        f = fit_now[n][k];
        if (f.last_ps - f.first_ps < fit_best[n][k].last_ps - fit_best[n][k].first_ps) f = fit_best[n][k];
        span_ps = f.last_ps - f.first_ps;
        if (span_ps < FIT_MIN_US * 1.0e6) begin
          $display("system_tb: node %0d %s clock ran only %0.1f us without a gap", n, names[k], span_ps / 1.0e6);
          continue;
        end
        measured++;
        period = (f.count * f.sum_xt - f.sum_x * f.sum_t) / (f.count * f.sum_xx - f.sum_x * f.sum_x);
        ppm = (FIT_PERIOD_PS[k] / period - 1.0) * 1.0e6;
        osc = (k == CLOCK_REFERENCE || k == CLOCK_LINK) ? 0 : 1;
        expected = osc_ppm[osc][n];
        grid = clock_grid_ps > 1.0 ? clock_grid_ps : 1.0;
        allowed = (osc_wander_ppm[osc][n] < 0.0 ? -osc_wander_ppm[osc][n] : osc_wander_ppm[osc][n])
                  + 0.5 + 1.5 * grid / span_ps * 1.0e6;
        if (ppm - expected <= allowed && expected - ppm <= allowed) good++;
        else $display("system_tb: node %0d %s clock at %0.2f ppm, set %0.2f ppm, allowed %0.2f", n, names[k],
                      ppm, expected, allowed);
        if ((ppm > expected ? ppm - expected : expected - ppm) > worst)
          worst = ppm > expected ? ppm - expected : expected - ppm;
      end
      check(measured > NODES / 2 && good == measured,
            $sformatf("clock offsets: %s clocks of %0d of %0d nodes measured run at their set ppm (largest difference %0.2f ppm)",
                      names[k], good, measured, worst));
    end
  endtask

  task automatic configure();
    int stall;
    real error_interval_ns;
    real skew_ps;
    int pll_grid_ps;
    longint plus_seed;
    nodes = NODES;
    plus_seed = 1;
    void'($value$plusargs("seed=%d", plus_seed));
    seed = plus_seed;
    tb_configure(NODES, seed);
`ifdef AR_SYSTEM_STUB
    stub_pkg::nodes = NODES;
`endif
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($value$plusargs("ppm_spread=%f", ppm_spread));
    void'($value$plusargs("wander_ppm=%f", wander_ppm));
    stall = 0;
    void'($value$plusargs("stall_percent=%d", stall));
    stall_percent = stall;
    error_interval_ns = 0.0;
    void'($value$plusargs("error_interval_ns=%f", error_interval_ns));
    skew_ps = 600.0;
    void'($value$plusargs("skew_ps=%f", skew_ps));
    void'($value$plusargs("mem_latency_min_ns=%d", mem_latency_min_ns));
    void'($value$plusargs("mem_latency_max_ns=%d", mem_latency_max_ns));
    osc_same_phase = $test$plusargs("same_phase");
    bit_nodes_on = $test$plusargs("bit_nodes");
    if (bit_nodes_on && !(WORD_MODE && BIT_NODES > 0)) error("+bit_nodes on a model without bit-mode nodes");
    void'($value$plusargs("clock_grid_ps=%f", clock_grid_ps));
    pll_grid_ps = 0;
    void'($value$plusargs("ehxplll_grid_ps=%d", pll_grid_ps));
    if (real'(pll_grid_ps) != clock_grid_ps)
      error($sformatf("the PLL grid of %0d ps differs from the oscillator grid of %0.0f ps", pll_grid_ps, clock_grid_ps));

    // Pairs of references stay within 2 (ppm_spread + wander_ppm) of each other
    for (int n = 0; n < MAX_NODES; n++) begin
      osc_ppm[0][n] = ppm_spread * real'(random_range(STREAM_SETUP, -1000, 1000)) / 1000.0;
      osc_wander_ppm[0][n] = wander_ppm * real'(random_range(STREAM_SETUP, -1000, 1000)) / 1000.0;
      osc_ppm[1][n] = 100.0 * real'(random_range(STREAM_SETUP, -1000, 1000)) / 1000.0;
      osc_wander_ppm[1][n] = 0.0;
      rx_pause_reaction[n] = random_range(STREAM_SETUP, 0, 7);
      board_reset[n] = 1'b1;
      host_reset[n] = 1'b1;
      ref_left_cut[n] = 1'b0;
      ref_right_cut[n] = 1'b0;
      host_clock_cut[n] = 1'b0;
      polled[n] = 1'b0;
    end

    // Cables of 2 m at 5 ns/m, each lane skewed against its clock
    for (int c = 0; c < CABLES; c++) begin
      cable_delay_ps[c] = 10000.0;
      for (int l = 0; l < 4; l++)
        lane_skew_ps[c][l] = skew_ps * real'(random_range(STREAM_SETUP, -1000, 1000)) / 1000.0;
      cable_error_interval_ns[c] = 0.0;
      cable_pulled[c] = 1'b0;
    end
    bit_error_interval_ns = error_interval_ns;

    // In a run with bit-mode nodes only the cables between two of them keep
    // their lane skew. Every skewed lane takes time steps of its own, and the
    // six cables from word-mode senders would make the run four times longer.
    if (bit_nodes_on)
      for (int c = 0; c < CABLES; c++)
        if (c / 4 >= BIT_NODES || (c / 4 ^ (1 << (c % 4))) >= BIT_NODES)
          for (int l = 0; l < 4; l++) lane_skew_ps[c][l] = 0.0;

    $display("system_tb: %0d nodes, word mode %0d, %0d nodes bit by bit, seed %0d, stalls %0d%%, bit errors every %0.0f ns a cable, clock grid %0.0f ps",
             NODES, WORD_MODE, !WORD_MODE ? NODES : bit_nodes_on ? BIT_NODES : 0, seed, stall_percent,
             error_interval_ns, clock_grid_ps);
    for (int n = 0; n < NODES; n++)
      $display("system_tb: node %0d reference %0.1f ppm (wander %0.1f), host clock %0.1f ppm, pause reaction %0d",
               n, osc_ppm[0][n], osc_wander_ppm[0][n], osc_ppm[1][n], rx_pause_reaction[n]);
  endtask

  real bit_error_interval_ns = 0.0;

  task automatic bit_errors(input bit enable);
    for (int c = 0; c < CABLES; c++)
      cable_error_interval_ns[c] = enable ? bit_error_interval_ns : 0.0;
  endtask

  function automatic int cable_index(input int node, input int link);
    return 4 * node + link;
  endfunction

  // Both directions of the cable on link d of node n
  task automatic pull_cable(input int node, input int link, input bit pulled);
    cable_pulled[cable_index(node, link)] = pulled;
    cable_pulled[cable_index(node ^ (1 << link), link)] = pulled;
  endtask

  // Every node waits for hp_rx_pause to fall, then reads ID
  task automatic wait_host_ready(input int node, input longint timeout_ps, output bit ok);
    longint start;
    longint value;
    int code;
    start = $time;
    while (in_reset[node] && $time - start < timeout_ps) #(POLL_PS);
    reg_read(node, REG_ID, value, code);
    ok = code == 0 && value[31:0] == ID_MAGIC[31:0];
  endtask

  // Wait until every node shows all four rings and recursive doubling up
  task automatic wait_rings_up(input longint timeout_ps, output bit ok);
    longint start;
    longint value;
    int code;
    int ready;
    start = $time;
    ok = 1'b0;
    while (!ok && $time - start < timeout_ps) begin
      ready = 0;
      for (int n = 0; n < NODES; n++) begin
        reg_read(n, REG_NODE, value, code);
        if (code == 0 && value[20:16] == 5'h1F) ready++;
      end
      ok = ready == NODES;
      if (!ok) #(1_000_000);
    end
  endtask

  task automatic bring_up();
    bit ok;
    int ready;
    #(1_000_000);
    for (int n = 0; n < NODES; n++) begin
      board_reset[n] = 1'b0;
      host_reset[n] = 1'b0;
    end
    up_time_ps = $time + 5_000_000;
    ready = 0;
    for (int n = 0; n < NODES; n++) begin
      wait_host_ready(n, 200_000_000, ok);
      if (ok) ready++;
    end
    check(ready == NODES, $sformatf("bring-up: %0d of %0d nodes answer ID with the magic", ready, NODES));
    if (NODES == MAX_NODES) begin
      wait_rings_up(300_000_000, ok);
      check(ok, $sformatf("bring-up: all links trained and rings up at every node after %0.1f us",
                          real'($time) / 1.0e6));
    end
  endtask

  // Posts c at every node
  task automatic post_all(input collective_t c);
    for (int n = 0; n < NODES; n++) post(n, c);
  endtask

  function automatic string describe(input collective_t c);
    return $sformatf("collective %0d (%s %s, %0d bytes, mask %h, %s, seg %0d)", c.coll_seq,
                     format_name(c.fmt), op_name(c.op), c.length, c.ring_mask, alg_name(c.alg),
                     256 << c.seg_code);
  endfunction

  // Waits for the records of c at every node and checks them. Every used part
  // must end with OK and every result must match the reference model. Sets
  // last_elapsed_ps to the time from the first input word at any node's pins to
  // the last word of the last record, and last_input_ps and last_record_ps.
  task automatic collect(input collective_t c, input longint timeout_ps);
    record_t records_of [MAX_NODES];
    bit found [MAX_NODES];
    int used;
    int ok_nodes;
    int bad_bytes;
    longint first_ps, last_ps, input_first, input_last, record_last;
    string label;

    label = describe(c);
    used = used_parts(c);
    wait_all_completions(c.coll_seq, -1, timeout_ps, records_of, found);

    ok_nodes = 0;
    input_first = -1;
    input_last = -1;
    record_last = -1;
    for (int n = 0; n < NODES; n++) begin
      if (!found[n]) begin
        error($sformatf("%s: node %0d gave no record", label, n));
        continue;
      end
      if (!record_ok(c, records_of[n].word0, used)) begin
        error($sformatf("%s: node %0d record %h", label, n, records_of[n].word0));
        continue;
      end
      bad_bytes = tb_check_result(c.id, n, used, 1);
      if (bad_bytes != 0) begin
        error($sformatf("%s: node %0d has %0d result bytes wrong or not written once", label, n, bad_bytes));
        continue;
      end
      ok_nodes++;
      tb_input_times(c.id, n, first_ps, last_ps);
      if (first_ps >= 0 && (input_first < 0 || first_ps < input_first)) input_first = first_ps;
      if (last_ps > input_last) input_last = last_ps;
      if (records_of[n].time_ps > record_last) record_last = records_of[n].time_ps;
    end
    check(ok_nodes == NODES, $sformatf("%s: %0d of %0d nodes complete with OK and the reference result",
                                       label, ok_nodes, NODES));
    last_elapsed_ps = input_first >= 0 ? record_last - input_first : -1;
    last_input_ps = input_last;
    last_record_ps = record_last;
    tb_collective_free(c.id);
  endtask

  // Records of one collective at every node but skip, waited for side by side.
  // Each call counts its own waits, so that tests can wait for two collectives at once.
  int waits_left [int];
  int next_waiter = 0;

  task automatic wait_all_completions(input int coll_seq, input int skip, input longint timeout_ps,
                                      output record_t records_of [MAX_NODES], output bit found [MAX_NODES]);
    record_t got [MAX_NODES];
    bit seen [MAX_NODES];
    int waiter;
    waiter = next_waiter++;
    waits_left[waiter] = 0;
    for (int n = 0; n < NODES; n++) begin
      seen[n] = 1'b0;
      if (n == skip) continue;
      waits_left[waiter]++;
      fork
        automatic int k = n;
        automatic int w = waiter;
        begin
          wait_completion(k, coll_seq, timeout_ps, got[k], seen[k]);
          waits_left[w]--;
        end
      join_none
    end
    while (waits_left[waiter] > 0) #(POLL_PS);
    waits_left.delete(waiter);
    records_of = got;
    found = seen;
  endtask

  task automatic run_collective(input collective_t c, input longint timeout_ps);
    post_all(c);
    collect(c, timeout_ps);
  endtask


  // Record word 0 of a good completion: kind, sequence, OK in every used part,
  // 15 in the others, summary 0 and the algorithm
  function automatic bit record_ok(input collective_t c, input longint word0, input int used);
    if (word0[3:0] != KIND_COMPLETION || int'(word0[31:24]) != c.coll_seq) return 1'b0;
    for (int part = 0; part < 5; part++)
      if (part_status(word0, part) != (used[part] ? ST_OK : ST_UNUSED)) return 1'b0;
    if (word0[35:32] != 0 || word0[39:36] != 0) return 1'b0;
    if (c.length != 0 && int'(word0[41:40]) != (used == 'h10 ? ALG_RD : ALG_RINGS)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string format_name(input int fmt);
    case (fmt)
      0: return "fp32";
      1: return "bf16";
      2: return "fp16";
      default: return "int32";
    endcase
  endfunction

  function automatic string op_name(input int op);
    case (op)
      0: return "sum";
      1: return "max";
      default: return "min";
    endcase
  endfunction

  function automatic string alg_name(input int alg);
    case (alg)
      ALG_RINGS: return "rings";
      ALG_RD:    return "RD";
      default:   return "auto";
    endcase
  endfunction

  // Tests
  `include "test_short_collectives.svh"
  `include "test_rate.svh"
  `include "test_latency_256.svh"
  `include "test_link_pull.svh"
  `include "test_ecc.svh"
  `include "test_agreement.svh"
  `include "test_completion_order.svh"
  `include "test_queued_ahead.svh"
  `include "test_reuse.svh"
  `include "test_span.svh"
  `include "test_reset_post.svh"

  task automatic finish();
`ifdef AR_SYSTEM_STUB
    int stub_errors;
    stub_errors = 0;
    for (int n = 0; n < NODES; n++) stub_errors += stub_error_counts[n];
    check(stub_errors == 0, $sformatf("stub tops found %0d faults of the accelerator models", stub_errors));
`endif
    check_clock_offsets();
    $display("system_tb: %0.1f us simulated in %0.1f s of wall clock, %0.2f us/s", real'($time) / 1.0e6,
             tb_wall_seconds(), real'($time) / 1.0e6 / tb_wall_seconds());
    $display("%0d passed, %0d failed", passed, failed);
    tb_exit(failed != 0 || passed == 0 ? 1 : 0);
  endtask

`ifdef AR_SYSTEM_STUB
  int stub_error_counts [NODES];
  for (genvar n = 0; n < NODES; n++) begin : g_stub_errors
    always @(g_node[n].u_node.g_single.u_top.errors) stub_error_counts[n] = g_node[n].u_node.g_single.u_top.errors;
  end
`endif

  // With +progress_us=N, a line every N us of simulated time with the source
  // bytes served and the destination bytes written over all nodes so far
  initial begin
    longint progress_us, served, written;
    progress_us = 0;
    void'($value$plusargs("progress_us=%d", progress_us));
    if (progress_us > 0)
      forever begin
        #(progress_us * 1_000_000);
        tb_progress(served, written);
        $display("system_tb: progress at %0d us: %0d bytes served, %0d bytes written, %0.1f s of wall clock",
                 $time / 1_000_000, served, written, tb_wall_seconds());
      end
  end

  // A run that hangs fails
  initial begin
    #1;
    forever begin
      #(1_000_000);
      if ($time / 1_000_000 >= timeout_us) begin
        error($sformatf("run stopped at the %0d us time limit", timeout_us));
        finish();
      end
    end
  end

  initial begin
    string test;
    configure();
    test = "short_collectives";
    void'($value$plusargs("test=%s", test));
    $display("system_tb: test %s", test);
    bring_up();
    case (test)
      "short_collectives": test_short_collectives();
      "rate":              test_rate();
      "latency_256":       test_latency_256();
      "link_pull":         test_link_pull();
      "link_pull_rd":      test_link_pull_rd();
      "ecc":               test_ecc();
      "digest_mismatch":   test_digest_mismatch();
      "late_post":         test_late_post();
      "completion_order":  test_completion_order();
      "queued_ahead":      test_queued_ahead(1'b0);
      "queued_ahead_abort": test_queued_ahead(1'b1);
      "stuck_lane":        test_stuck_lane();
      "reuse_late_abort":  test_reuse_late_abort();
      "reuse_second_copy": test_reuse_second_copy();
      "reuse_queued_abort": test_reuse_queued_abort();
      "count_core_reset":  test_count_core_reset();
      "span_abort":        test_span_abort();
      "core_reset_post":   test_core_reset_post(1'b0, 1'b0);
      "core_reset_post_rd": test_core_reset_post(1'b1, 1'b0);
      "core_reset_post_up": test_core_reset_post(1'b0, 1'b1);
      "core_reset_post_up_rd": test_core_reset_post(1'b1, 1'b1);
      "bit_cable":         test_bit_cable();
      "idle":              idle_run();
      default:             error($sformatf("no test called %s", test));
    endcase
    finish();
  end

  // Bring-up only, then a fixed time of idle links, for the simulation rate
  task automatic idle_run();
    longint idle_us;
    int crc_errors;
    idle_us = 20;
    void'($value$plusargs("idle_us=%d", idle_us));
    #(idle_us * 1_000_000);
    $display("system_tb: idle for %0d us after bring-up", idle_us);
    crc_errors = 0;
    for (int n = 0; n < NODES; n++) begin
      longint value;
      int code;
      reg_read(n, REG_NODE, value, code);
      $display("system_tb: node %0d links up %b, rings up %b", n, value[11:8], value[20:16]);
      for (int d = 0; d < 4; d++) begin
        reg_read(n, REG_LINK_CRC_ERRORS + 8 * d, value, code);
        crc_errors += code != 0 ? 1 : int'(value[31:0]);
      end
    end
    check(crc_errors == 0, $sformatf("idle: %0d frames failed their CRC on links without bit errors", crc_errors));
  endtask

endmodule
