// Four-state reset run of one euporie_ar_top, output ports checked for X and Z
module fourstate_tb;

  localparam longint REF_HALF_PS  = 20000;
  localparam longint HOST_HALF_PS = 5000;
  localparam longint CABLE_PS     = 1500;
  localparam longint SAMPLE_PS    = 1000;
  localparam int     GROUPS       = 7;
  localparam longint DEADLINE_PS  = 40000000;

  longint board_reset_us = 2;
  longint host_reset_us  = 3;
  longint window_us      = 20;

  logic        ref_clk_l = 1'b0;
  logic        ref_clk_r = 1'b0;
  logic        hp_rx_clk = 1'b0;
  logic        board_reset_n = 1'b0;
  logic        hp_reset_n = 1'b0;
  logic [31:0] hp_rx_data = '0;
  logic        hp_rx_ctl = 1'b0;
  logic        hp_tx_pause = 1'b0;
  logic        hp_tx_clk, hp_tx_ctl, hp_rx_pause;
  logic [31:0] hp_tx_data;
  logic [3:0]  lnk_tx_clk, lnk_rx_clk;
  logic [15:0] lnk_tx_data, lnk_rx_data;

  euporie_ar_top u_top (
    .ref_clk_l, .ref_clk_r, .board_reset_n, .node_id(4'd5),
    .hp_rx_clk, .hp_rx_data, .hp_rx_ctl, .hp_tx_clk, .hp_tx_data, .hp_tx_ctl,
    .hp_rx_pause, .hp_tx_pause, .hp_reset_n,
    .lnk_tx_clk, .lnk_tx_data, .lnk_rx_clk, .lnk_rx_data
  );

  // reference and host clocks
  // The right reference starts 13 ns after the left one so that the two corner
  // PLLs do not run in lockstep.
  initial forever #(REF_HALF_PS) ref_clk_l = !ref_clk_l;
  initial begin
    #13000;
    forever #(REF_HALF_PS) ref_clk_r = !ref_clk_r;
  end

  // hp_rx_clk is the accelerator's 100 MHz clock a quarter period late
  initial begin
    #(HOST_HALF_PS / 2);
    forever #(HOST_HALF_PS) hp_rx_clk = !hp_rx_clk;
  end

  // each link looped back to itself through a short cable
  always @(lnk_tx_clk)  lnk_rx_clk  <= #(CABLE_PS) lnk_tx_clk;
  always @(lnk_tx_data) lnk_rx_data <= #(CABLE_PS) lnk_tx_data;

  // domain resets, as probed in the elaborated netlist
  logic [8:0] reset_n;

  assign reset_n = {u_top.rst_aon_n, u_top.rst_core_n, u_top.rst_host_n, u_top.rst_tx_l_n,
                    u_top.rst_tx_r_n, u_top.\g_link[0].rst_rx_n , u_top.\g_link[1].rst_rx_n ,
                    u_top.\g_link[2].rst_rx_n , u_top.\g_link[3].rst_rx_n };

  // port groups
  string       group_name [GROUPS];
  logic [33:0] group_value [GROUPS];
  longint      unknown_samples [GROUPS];
  longint      first_unknown_ps [GROUPS];
  logic [33:0] first_unknown_value [GROUPS];
  longint      clock_edges [GROUPS];
  bit          group_is_clocked [GROUPS];
  int          group_width [GROUPS] = '{9, 34, 1, 5, 5, 5, 5};

  function automatic string bits(input int width, input logic [33:0] value);
    string text = "";
    for (int i = width - 1; i >= 0; i--)
      text = {text, value[i] === 1'bx ? "x" : value[i] === 1'bz ? "z" : value[i] ? "1" : "0"};
    return text;
  endfunction

  initial begin
    group_name[0] = "domain resets";
    group_name[1] = "host transmit (hp_tx_clk, hp_tx_ctl, hp_tx_data)";
    group_name[2] = "host pause (hp_rx_pause)";
    for (int d = 0; d < 4; d++)
      group_name[3 + d] = $sformatf("link %0d transmit (lnk_tx_clk[%0d], lnk_tx_data[%0d:%0d])",
                                    d, d, 4 * d + 3, 4 * d);
  end

  always_comb begin
    group_value[0] = 34'(reset_n);
    group_value[1] = {hp_tx_clk, hp_tx_ctl, hp_tx_data};
    group_value[2] = 34'(hp_rx_pause);
    for (int d = 0; d < 4; d++)
      group_value[3 + d] = 34'({lnk_tx_clk[d], lnk_tx_data[4*d +: 4]});
  end

  bit checked = 1'b0;

  // The forwarded clocks must also run. A 1 ns sample sees every edge of them.
  longint samples = 0;
  logic [4:0] clocks_before;

  task automatic sample(input longint now_ps);
    logic [4:0] clocks;
    clocks = {lnk_tx_clk, hp_tx_clk};
    if (samples != 0) begin
      if (clocks[0] === 1'b1 && clocks_before[0] === 1'b0) clock_edges[1]++;
      for (int d = 0; d < 4; d++)
        if (clocks[1 + d] === 1'b1 && clocks_before[1 + d] === 1'b0) clock_edges[3 + d]++;
    end
    clocks_before = clocks;
    samples++;
    for (int g = 1; g < GROUPS; g++)
      if ($isunknown(group_value[g])) begin
        if (unknown_samples[g] == 0) begin
          first_unknown_ps[g] = now_ps;
          first_unknown_value[g] = group_value[g];
        end
        unknown_samples[g]++;
      end
  endtask

  // run
  longint released_ps;
  longint window_end_ps;
  bit     past_deadline = 1'b0;
  int     passed = 0;
  int     failed = 0;

  initial begin
    void'($value$plusargs("window_us=%d", window_us));
    for (int g = 0; g < GROUPS; g++) begin
      unknown_samples[g] = 0;
      clock_edges[g] = 0;
      group_is_clocked[g] = g == 1 || g >= 3;
    end

    fork
      #(DEADLINE_PS) past_deadline = 1'b1;
    join_none

    #(board_reset_us * 1000000) board_reset_n = 1'b1;
    #((host_reset_us - board_reset_us) * 1000000) hp_reset_n = 1'b1;

    // wait for every domain reset to release, or give up at the deadline
    wait (reset_n === '1 || past_deadline);
    released_ps = $time;
    $display("domain resets %b at %0d ns (aon, core, host, tx_l, tx_r, rx 0..3)",
             reset_n, released_ps / 1000);
    if (reset_n !== '1) begin
      unknown_samples[0] = 1;
      first_unknown_ps[0] = released_ps;
      first_unknown_value[0] = 34'(reset_n);
    end else begin
      window_end_ps = released_ps + window_us * 1000000;
      while ($time < window_end_ps) begin
        #(SAMPLE_PS);
        sample($time);
        if (reset_n !== '1 && unknown_samples[0] == 0) begin
          unknown_samples[0] = 1;
          first_unknown_ps[0] = $time;
          first_unknown_value[0] = 34'(reset_n);
        end
      end
      checked = 1'b1;
    end

    // verdict per group
    for (int g = 0; g < GROUPS; g++) begin
      if (unknown_samples[g] != 0) begin
        failed++;
        if (g == 0)
          $display("FAIL %s: %s at %0d ns", group_name[g], bits(group_width[g], first_unknown_value[g]),
                   first_unknown_ps[g] / 1000);
        else
          $display("FAIL %s: %0d unknown samples, first at %0d ns (%s)", group_name[g],
                   unknown_samples[g], first_unknown_ps[g] / 1000, bits(group_width[g], first_unknown_value[g]));
      end else if (!checked) begin
        failed++;
        $display("FAIL %s: not checked, the resets did not release", group_name[g]);
      end else if (group_is_clocked[g] && clock_edges[g] == 0) begin
        failed++;
        $display("FAIL %s: clock did not run", group_name[g]);
      end else begin
        passed++;
        if (group_is_clocked[g])
          $display("PASS %s: %0d samples, %0d clock edges", group_name[g], samples, clock_edges[g]);
        else
          $display("PASS %s: %0d samples", group_name[g], samples);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
