// Link PHY testbench: two nodes back to back in bit mode and in word mode
module link_phy_tb;

  import "DPI-C" function void link_phy_tb_exit(input int code);

  localparam int LINK = 1;
  localparam int LOG = 8192;
  localparam logic [15:0] IDLE = 16'h5A3C;
  localparam real DETECT_LIMIT_NS = 2000.0;
  localparam real TRAIN_LIMIT_NS = 200_000.0;

  // Cable of each direction, from node d: clock pair and lanes, in ps
  localparam real CLOCK_PS [2] = '{1500.0, 2100.0};
  function automatic real lane_ps(input int d, input int l);
    case (d * 4 + l)
      0:       return 1500.0;
      1:       return 1650.0;
      2:       return 1300.0;
      3:       return 1800.0;
      4:       return 1850.0;
      5:       return 2200.0;
      6:       return 2350.0;
      default: return 2100.0;
    endcase
  endfunction

  // End e: node e % 2, bit mode for e < 2 and word mode for e >= 2
  function automatic int node_of(input int e);
    return e % 2;
  endfunction

  function automatic logic [15:0] word_of(input int c);
    return c % 8 == 0 ? IDLE : {3'b111, 13'(c)};
  endfunction

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string name);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  // Nodes: oscillator, transmit PLL, resets
  logic       ref_clk [2];
  logic       clk_tx [2];
  logic       eclk_tx [2];
  logic       lock [2];
  logic       rst_aon_n [2];
  logic       rst_tx_n [2];
  logic       aon_enable [2] = '{1'b0, 1'b0};
  logic       tx_enable [2] = '{1'b1, 1'b1};
  logic       hold [2] = '{1'b0, 1'b0};
  logic       retry [2] = '{1'b0, 1'b0};
  logic [3:0] node_id [2] = '{4'd5, 4'd7};
  int         node_count [2] = '{0, 0};
  real        edge_ps [2][LOG];

  // Ends
  logic        link_up [4];
  logic        miscabled [4];
  logic        tx_open [4];
  logic        tx_was_open [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic        clk_rx [4];
  logic        rst_rx_n [4];
  logic        rx_open [4];
  logic        rx_valid [4];
  logic [15:0] rx_word [4];
  logic        control_word [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic        word_error [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic        tx_clk_pin [4];
  logic [3:0]  tx_data_pin [4];
  logic [15:0] cable_tx [4];
  logic        rx_clk_pin [4];
  logic [3:0]  rx_data_pin [4];
  logic [15:0] cable_rx [4];

  // Cable pulls, per direction from node d
  logic pull_clock [2] = '{1'b0, 1'b0};
  logic pull_data [2] = '{1'b0, 1'b0};
  logic pull_level [2] = '{1'b0, 1'b0};

  for (genvar n = 0; n < 2; n++) begin : g_node
    wire pll_op;
    wire pll_os;
    wire pll_lock;

    // 20 ns half period, 50 ppm slow on A and 50 ppm fast on B
    initial begin
      ref_clk[n] = 1'b0;
      #(n * 7ns);
      forever #((n == 0 ? 20001.0 : 19999.0) * 1ps) ref_clk[n] = !ref_clk[n];
    end

    EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(10), .FEEDBK_PATH("CLKOP"),
      .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(3), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
      .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0)
    ) u_pll (.CLKI(ref_clk[n]), .CLKFB(pll_op), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
      .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(!rst_aon_n[n]),
      .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
      .CLKOP(pll_op), .CLKOS(pll_os), .CLKOS2(), .CLKOS3(), .LOCK(pll_lock), .INTLOCK(), .REFCLK(),
      .CLKINTFB());
    ECLKSYNCB u_eclk (.ECLKI(pll_op), .STOP(1'b0), .ECLKO(eclk_tx[n]));

    assign clk_tx[n] = pll_os;
    assign lock[n] = pll_lock;

    reset_sync u_aon_reset (.clk(ref_clk[n]), .rst_in_n(aon_enable[n]), .rst_out_n(rst_aon_n[n]));
    reset_sync u_tx_reset (.clk(clk_tx[n]), .rst_in_n(lock[n] && tx_enable[n]), .rst_out_n(rst_tx_n[n]));
  end

  // Transmit words, with IDLE while an end is closed and for its first eight
  // words open, as the MAC sends while its session leaves reset. At edge k the
  // PHY takes the word set after edge k - 1.
  logic [15:0] end_word [4] = '{IDLE, IDLE, IDLE, IDLE};
  int          idle_left [4] = '{0, 0, 0, 0};
  bit          first_pending [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int          first_tx_c [4];
  real         first_tx_ns [4] = '{0.0, 0.0, 0.0, 0.0};

  for (genvar n = 0; n < 2; n++) begin : g_source
    always @(posedge clk_tx[n]) begin
      node_count[n] = node_count[n] + 1;
      edge_ps[n][node_count[n] % LOG] = $realtime / 1ps;
      for (int e = n; e < 4; e += 2) begin
        if (tx_open[e] && !tx_was_open[e]) begin
          idle_left[e] = 7;
          first_pending[e] = 1'b1;
          first_tx_ns[e] = now_ns();
        end
        tx_was_open[e] = tx_open[e];
        if (!tx_open[e] || idle_left[e] > 0) begin
          end_word[e] <= IDLE;
          if (idle_left[e] > 0) idle_left[e]--;
        end else begin
          end_word[e] <= word_of(node_count[n]);
          if (first_pending[e] && node_count[n] % 8 != 0) begin
            first_tx_c[e] = node_count[n];
            first_pending[e] = 1'b0;
          end
        end
      end
    end
  end

  // Receive checks. Mismatches are reported only inside a traffic window,
  // because every disturbance makes some.
  bit  judging = 1'b0;
  int  errors [4] = '{0, 0, 0, 0};
  int  words [4] = '{0, 0, 0, 0};
  int  latency_changes [4] = '{0, 0, 0, 0};
  real latency_ns [4] = '{0.0, 0.0, 0.0, 0.0};
  bit  synced [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int  expect_c [4];
  int  first_rx_c [4];
  real rx_open_ns [4] = '{0.0, 0.0, 0.0, 0.0};
  bit  rx_was_valid [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  // Arrival of each numbered word per receiving node and mode. Both pairs share
  // clocks, resets and pulls, so a word must reach the bit-mode and the
  // word-mode end at the same time.
  real arrive_ps [2][2][LOG];
  int  arrive_c [2][2][LOG];
  int  compared [2] = '{0, 0};
  int  unequal [2] = '{0, 0};

  task automatic arrived(input int e, input int c);
    int  n;
    int  m;
    int  peer;
    real latency;
    n = node_of(e);
    m = e / 2;
    peer = 1 - n;
    latency = ($realtime / 1ps - edge_ps[peer][(c + 1) % LOG]) / 1000.0;
    if (words[e] == 0) latency_ns[e] = latency;
    else if (latency > latency_ns[e] + 0.002 || latency < latency_ns[e] - 0.002) latency_changes[e]++;
    words[e]++;
    arrive_ps[n][m][c % LOG] = $realtime / 1ps;
    arrive_c[n][m][c % LOG] = c;
    if (arrive_c[n][1 - m][c % LOG] == c) begin
      compared[n]++;
      if (arrive_ps[n][1 - m][c % LOG] != arrive_ps[n][m][c % LOG]) begin
        if (unequal[n] < 5)
          $display("[%0.3f ns] word %0d reaches node %0d at %0.3f ns in bit mode and %0.3f ns in word mode",
                   now_ns(), c, n, arrive_ps[n][0][c % LOG] / 1000.0, arrive_ps[n][1][c % LOG] / 1000.0);
        unequal[n]++;
      end
    end
  endtask

  // Stand-in for the MAC's deframer: IDLE is a control word, a numbered word
  // is payload and anything else is a word error.
  for (genvar e = 0; e < 4; e++) begin : g_check
    always @(posedge clk_rx[e]) begin
      int peer_count;
      int c;
      control_word[e] <= rx_valid[e] && rx_word[e] == IDLE;
      word_error[e]   <= rx_valid[e] && rx_word[e] != IDLE && rx_word[e][15:13] != 3'b111;

      if (rx_valid[e] && !rx_was_valid[e]) rx_open_ns[e] = now_ns();
      rx_was_valid[e] = rx_valid[e];

      if (!rx_valid[e]) begin
        synced[e] = 1'b0;
      end else if (!synced[e]) begin
        if (rx_word[e][15:13] == 3'b111) begin
          peer_count = node_count[1 - node_of(e)];
          c = peer_count - ((peer_count - int'(rx_word[e][12:0])) & (LOG - 1));
          synced[e] = 1'b1;
          first_rx_c[e] = c;
          expect_c[e] = c + 1;
          arrived(e, c);
        end
      end else begin
        if (rx_word[e] != word_of(expect_c[e])) begin
          if (judging && errors[e] < 5)
            $display("[%0.3f ns] end %0d got %h, expected %h", now_ns(), e, rx_word[e], word_of(expect_c[e]));
          errors[e]++;
        end else if (expect_c[e] % 8 != 0) begin
          arrived(e, expect_c[e]);
        end
        expect_c[e]++;
      end
    end
  end

  // PHYs and cables
  for (genvar e = 0; e < 4; e++) begin : g_end
    localparam int N = e % 2;

    link_phy #(.LINK(LINK), .WORD_MODE(e >= 2)) u_phy (
      .clk_aon(ref_clk[N]), .rst_aon_n(rst_aon_n[N]), .node_id(node_id[N]), .hold(hold[N]),
      .link_up(link_up[e]), .miscabled(miscabled[e]),
      .clk_tx(clk_tx[N]), .eclk_tx(eclk_tx[N]), .rst_tx_n(rst_tx_n[N]), .tx_open(tx_open[e]),
      .tx_word(end_word[e]), .retry_limit(retry[N]),
      .lnk_tx_clk(tx_clk_pin[e]), .lnk_tx_data(tx_data_pin[e]),
      .lnk_rx_clk(rx_clk_pin[e]), .lnk_rx_data(rx_data_pin[e]),
      .clk_rx(clk_rx[e]), .rst_rx_n(rst_rx_n[e]), .rx_open(rx_open[e]), .rx_word(rx_word[e]),
      .rx_word_valid(rx_valid[e]), .word_error(word_error[e]), .control_word(control_word[e]),
      .cable_tx_word(cable_tx[e]), .cable_rx_word(cable_rx[e])
    );
  end

  for (genvar m = 0; m < 2; m++) begin : g_mode
    for (genvar d = 0; d < 2; d++) begin : g_cable
      link_phy_cable #(
        .CLOCK_PS(CLOCK_PS[d]), .LANE0_PS(lane_ps(d, 0)), .LANE1_PS(lane_ps(d, 1)),
        .LANE2_PS(lane_ps(d, 2)), .LANE3_PS(lane_ps(d, 3))
      ) u_cable (
        .pull_clock(pull_clock[d]), .pull_data(pull_data[d]), .pull_level(pull_level[d]),
        .tx_clk(tx_clk_pin[2*m + d]), .tx_data(tx_data_pin[2*m + d]), .tx_word(cable_tx[2*m + d]),
        .rx_clk(rx_clk_pin[2*m + 1 - d]), .rx_data(rx_data_pin[2*m + 1 - d]),
        .rx_word(cable_rx[2*m + 1 - d])
      );
    end
  end

  // Probes into the bit-mode ends
  function automatic int lane_taps(input int e, input int l);
    case ({e[0], l[1:0]})
      3'd0:    return g_end[0].u_phy.g_bit.g_lane[0].u_delay.taps;
      3'd1:    return g_end[0].u_phy.g_bit.g_lane[1].u_delay.taps;
      3'd2:    return g_end[0].u_phy.g_bit.g_lane[2].u_delay.taps;
      3'd3:    return g_end[0].u_phy.g_bit.g_lane[3].u_delay.taps;
      3'd4:    return g_end[1].u_phy.g_bit.g_lane[0].u_delay.taps;
      3'd5:    return g_end[1].u_phy.g_bit.g_lane[1].u_delay.taps;
      3'd6:    return g_end[1].u_phy.g_bit.g_lane[2].u_delay.taps;
      default: return g_end[1].u_phy.g_bit.g_lane[3].u_delay.taps;
    endcase
  endfunction

  function automatic int window_violations();
    return g_end[0].u_phy.g_bit.g_lane[0].u_in.window_violations
         + g_end[0].u_phy.g_bit.g_lane[1].u_in.window_violations
         + g_end[0].u_phy.g_bit.g_lane[2].u_in.window_violations
         + g_end[0].u_phy.g_bit.g_lane[3].u_in.window_violations
         + g_end[1].u_phy.g_bit.g_lane[0].u_in.window_violations
         + g_end[1].u_phy.g_bit.g_lane[1].u_in.window_violations
         + g_end[1].u_phy.g_bit.g_lane[2].u_in.window_violations
         + g_end[1].u_phy.g_bit.g_lane[3].u_in.window_violations;
  endfunction

  function automatic bit in_hold(input int n);
    return n == 0 ? g_end[0].u_phy.u_control.state == 2'd0 : g_end[1].u_phy.u_control.state == 2'd0;
  endfunction

  // Scenario helpers
  function automatic bit all_open();
    for (int e = 0; e < 4; e++)
      if (!link_up[e] || !tx_open[e] || !rx_open[e]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_open(input string name, output real took_ns);
    real start;
    start = now_ns();
    while (!all_open() && now_ns() - start < TRAIN_LIMIT_NS) #(100ns);
    took_ns = now_ns() - start;
    check(all_open(), $sformatf("%s: all four ends open again (%0.1f us)", name, took_ns / 1000.0));
  endtask

  real down_ns [4];

  // Polls until every end is down or the limit passes, and notes when each fell.
  task automatic watch_down(input real start, input real limit_ns);
    for (int e = 0; e < 4; e++) down_ns[e] = -1.0;
    while (now_ns() - start < limit_ns) begin
      bit all_down;
      all_down = 1'b1;
      for (int e = 0; e < 4; e++) begin
        if (!link_up[e] && down_ns[e] < 0.0) down_ns[e] = now_ns() - start;
        if (down_ns[e] < 0.0) all_down = 1'b0;
      end
      if (all_down) break;
      #(5ns);
    end
  endtask

  function automatic bit detected(input int e, input real limit);
    return down_ns[e] >= 0.0 && down_ns[e] < limit;
  endfunction

  task automatic traffic(input string name, input real duration_ns);
    int violations;
    for (int e = 0; e < 4; e++) begin
      errors[e] = 0;
      words[e] = 0;
      latency_changes[e] = 0;
    end
    violations = window_violations();
    judging = 1'b1;
    #(duration_ns * 1ns);
    judging = 1'b0;
    for (int e = 0; e < 4; e++)
      check(errors[e] == 0 && words[e] > int'(duration_ns / 8.0 * 0.8) && latency_changes[e] == 0
              && link_up[e],
            $sformatf("%s: end %0d received %0d words in order, %0d errors, latency %0.3f ns held",
                      name, e, words[e], errors[e], latency_ns[e]));
    check(window_violations() == violations, $sformatf("%s: no sample in a setup or hold window", name));
  endtask

  // A word taken by an end after its peer had opened must be the peer's first.
  task automatic first_words(input string name);
    for (int s = 0; s < 4; s++) begin
      int r;
      r = s ^ 1;
      if (first_tx_ns[s] > rx_open_ns[r])
        check(first_rx_c[r] <= first_tx_c[s],
              $sformatf("%s: first word of end %0d after it opened (%0d) reached end %0d", name, s,
                        first_tx_c[s], r));
    end
  endtask

  // Each lane samples half a bit (1000 ps, 40 taps) after the clock edge.
  task automatic eyes(input string name);
    for (int e = 0; e < 2; e++)
      for (int l = 0; l < 4; l++) begin
        int centre;
        centre = int'((1000.0 - (lane_ps(1 - e, l) - CLOCK_PS[1 - e])) / 25.0);
        check(lane_taps(e, l) >= centre - 3 && lane_taps(e, l) <= centre + 3,
              $sformatf("%s: end %0d lane %0d DELAYF at tap %0d, eye centre %0d", name, e, l,
                        lane_taps(e, l), centre));
      end
  endtask

  task automatic equivalence(input string name);
    for (int n = 0; n < 2; n++)
      check(compared[n] > 1000 && unequal[n] == 0,
            $sformatf("%s: %0d words to node %0d compared in both modes, %0d at different times",
                      name, compared[n], n, unequal[n]));
  endtask

  task automatic restart_node(input int n);
    aon_enable[n] = 1'b0;
    #(200ns);
    aon_enable[n] = 1'b1;
  endtask

  // Scenarios
  initial begin
    real took;
    real start;
    real release_ns;
    bit  opened;

    #(500ns);
    aon_enable[0] = 1'b1;
    aon_enable[1] = 1'b1;

    // training from power-up
    wait_open("training", took);
    for (int e = 0; e < 4; e++)
      check(!miscabled[e], $sformatf("training: end %0d sees the expected identity", e));
    eyes("training");
    traffic("delivery", 20_000.0);
    equivalence("word mode");

    // cable pulled in both directions and put back
    start = now_ns();
    pull_clock = '{1'b1, 1'b1};
    pull_data = '{1'b1, 1'b1};
    watch_down(start, 10_000.0);
    for (int e = 0; e < 4; e++)
      check(detected(e, DETECT_LIMIT_NS), $sformatf("pull: end %0d detects in %0.3f us", e, down_ns[e] / 1000.0));
    #(5us);
    pull_clock = '{1'b0, 1'b0};
    pull_data = '{1'b0, 1'b0};
    wait_open("pull", took);
    eyes("pull");
    traffic("after pull", 10_000.0);
    first_words("after pull");

    // data lanes from A stuck at one: B sees no control word and A then sees training
    start = now_ns();
    pull_level[0] = 1'b1;
    pull_data[0] = 1'b1;
    watch_down(start, 10_000.0);
    check(detected(1, DETECT_LIMIT_NS) && detected(3, DETECT_LIMIT_NS),
          $sformatf("stuck lanes: B detects in %0.3f us by the framing window", down_ns[1] / 1000.0));
    check(detected(0, down_ns[1] + DETECT_LIMIT_NS) && detected(2, down_ns[3] + DETECT_LIMIT_NS),
          $sformatf("stuck lanes: A detects %0.3f us after B", (down_ns[0] - down_ns[1]) / 1000.0));
    #(2us);
    pull_data[0] = 1'b0;
    pull_level[0] = 1'b0;
    wait_open("stuck lanes", took);
    eyes("stuck lanes");
    traffic("after stuck lanes", 5_000.0);

    // receive clock of B stopped for 2 us: its receive domain is held in reset
    start = now_ns();
    pull_clock[0] = 1'b1;
    watch_down(start, 2_000.0);
    check(detected(1, DETECT_LIMIT_NS) && detected(3, DETECT_LIMIT_NS),
          $sformatf("receive clock: B detects in %0.3f us", down_ns[1] / 1000.0));
    #((start + 2_000.0 - now_ns()) * 1ns);
    // B stops its forwarded clock once it declares the loss, so A's receive
    // domain is held in reset as well
    check(!rst_rx_n[1] && !rst_rx_n[3] && !rst_rx_n[0] && !rst_rx_n[2],
          "receive clock: B's receive domain is in reset, and A's after B's clock stop");
    pull_clock[0] = 1'b0;
    release_ns = now_ns();
    while (!rst_rx_n[1] && now_ns() - release_ns < 10_000.0) #(10ns);
    check(now_ns() - release_ns >= 2000.0 && now_ns() - release_ns < 3000.0,
          $sformatf("receive clock: receive reset released %0.3f us after the clock returns",
                    (now_ns() - release_ns) / 1000.0));
    wait_open("receive clock", took);
    eyes("receive clock");
    traffic("after receive clock", 5_000.0);
    first_words("after receive clock");

    // transmit domain of A alone
    start = now_ns();
    tx_enable[0] = 1'b0;
    watch_down(start, 10_000.0);
    for (int e = 0; e < 4; e++)
      check(detected(e, DETECT_LIMIT_NS), $sformatf("transmit reset: end %0d detects in %0.3f us", e,
                                                    down_ns[e] / 1000.0));
    #(1us);
    tx_enable[0] = 1'b1;
    wait_open("transmit reset", took);
    eyes("transmit reset");
    traffic("after transmit reset", 5_000.0);
    first_words("after transmit reset");

    // always-on domain of B alone
    start = now_ns();
    restart_node(1);
    watch_down(start, 10_000.0);
    for (int e = 0; e < 4; e++)
      check(detected(e, DETECT_LIMIT_NS), $sformatf("always-on reset: end %0d detects in %0.3f us", e,
                                                    down_ns[e] / 1000.0));
    wait_open("always-on reset", took);
    eyes("always-on reset");
    traffic("after always-on reset", 5_000.0);
    first_words("after always-on reset");

    // core or host reset at A: training held 4 us after it ends
    start = now_ns();
    hold[0] = 1'b1;
    watch_down(start, 10_000.0);
    for (int e = 0; e < 4; e++)
      check(detected(e, DETECT_LIMIT_NS), $sformatf("hold: end %0d detects in %0.3f us", e,
                                                    down_ns[e] / 1000.0));
    #(1us);
    hold[0] = 1'b0;
    release_ns = now_ns();
    while (in_hold(0) && now_ns() - release_ns < 10_000.0) #(10ns);
    check(now_ns() - release_ns >= 4000.0 && now_ns() - release_ns < 4300.0,
          $sformatf("hold: A leaves Hold %0.3f us after the reset ends", (now_ns() - release_ns) / 1000.0));
    wait_open("hold", took);
    eyes("hold");
    traffic("after hold", 5_000.0);
    first_words("after hold");

    // MAC retry limit at B
    start = now_ns();
    retry[1] = 1'b1;
    watch_down(start, 10_000.0);
    for (int e = 0; e < 4; e++)
      check(detected(e, DETECT_LIMIT_NS), $sformatf("retry limit: end %0d detects in %0.3f us", e,
                                                    down_ns[e] / 1000.0));
    retry[1] = 1'b0;
    wait_open("retry limit", took);
    eyes("retry limit");
    traffic("after retry limit", 5_000.0);
    equivalence("word mode after the disturbances");

    // miscabled: B claims to be node 4, which is no neighbour of A on link 1
    node_id[1] = 4'd4;
    start = now_ns();
    restart_node(1);
    watch_down(start, 10_000.0);
    start = now_ns();
    opened = 1'b0;
    while (!(miscabled[0] && miscabled[1] && miscabled[2] && miscabled[3])
           && now_ns() - start < TRAIN_LIMIT_NS) begin
      #(100ns);
      for (int e = 0; e < 4; e++) opened |= link_up[e];
    end
    for (int e = 0; e < 4; e++)
      check(miscabled[e] && !opened, $sformatf("miscabled: end %0d reports it and stays down", e));
    #(20us);
    check(!(link_up[0] || link_up[1] || link_up[2] || link_up[3]), "miscabled: no end opens in 20 us");
    node_id[1] = 4'd7;
    restart_node(1);
    wait_open("recabled", took);
    eyes("recabled");
    for (int e = 0; e < 4; e++)
      check(!miscabled[e], $sformatf("recabled: end %0d clears its report", e));
    traffic("after recabling", 5_000.0);

    $display("%0d passed, %0d failed", passed, failed);
    link_phy_tb_exit(failed != 0 ? 1 : 0);
  end

  initial begin
    #(2ms);
    $display("timeout at %0.1f us", now_ns() / 1000.0);
    $display("%0d passed, %0d failed", passed, failed + 1);
    link_phy_tb_exit(1);
  end

endmodule
