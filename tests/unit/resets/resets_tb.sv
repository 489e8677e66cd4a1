// Soft core reset against a left-PLL lock loss, and short host reset pulses, on one euporie_ar_top
module resets_tb;

  localparam longint REF_HALF_PS  = 20000;
  localparam longint HOST_HALF_PS = 5000;
  localparam longint US           = 1000000;

  localparam logic [11:0] ADDR_CONTROL  = 12'h010;
  localparam logic [63:0] CONTROL_RESET = 64'h1F00;

  // Bound on the pause fall after a core reset, from the pause rise or from the
  // relock of the left PLL. It takes the whole soft reset hold of 32 clk_aon
  // cycles, four clk_aon cycles of the request crossing and hold register, two
  // clk_core cycles of the reset synchronizer and the 256 clk_host cycles that
  // the interface allows after the release.
  localparam longint CORE_RELEASE_PS = 32 * 40000 + 4 * 40000 + 2 * 13334 + 256 * 10000;

  // Training must outlast the far end's loss detection (1.88 us in the specification)
  localparam longint LOSS_WINDOW_PS = 1880000;

  // Time for a host reset to show on the transmit pins. The level crosses into
  // clk_aon twice and into clk_tx once, so 1 us leaves ample margin.
  localparam longint TRAIN_START_PS = 1 * US;

  string  test_case = "host_pulse";
  longint deadline_us = 400;
  longint stop_delay_ns = 200;
  longint stop_ns = 400;
  longint width_ps = 2000;
  int     phases = 4;

  logic        ref_clk_l = 1'b0;
  logic        ref_clk_r = 1'b0;
  bit          ref_run = 1'b1;
  logic        host_clk = 1'b0;
  logic        hp_rx_clk;
  logic        board_reset_n = 1'b0;
  logic        hp_reset_n = 1'b0;
  logic [31:0] hp_rx_data = '0;
  logic        hp_rx_ctl = 1'b0;
  logic        hp_tx_pause = 1'b0;
  logic        hp_tx_clk, hp_tx_ctl, hp_rx_pause;
  logic [31:0] hp_tx_data;
  logic [3:0]  lnk_tx_clk, lnk_rx_clk;
  logic [15:0] lnk_tx_data, lnk_rx_data;
  logic [63:0] cable_tx_word;
  logic [63:0] cable_rx_word = '0;

  euporie_ar_top u_top (
    .ref_clk_l, .ref_clk_r, .board_reset_n, .node_id(4'd5),
    .hp_rx_clk, .hp_rx_data, .hp_rx_ctl, .hp_tx_clk, .hp_tx_data, .hp_tx_ctl,
    .hp_rx_pause, .hp_tx_pause, .hp_reset_n,
    .lnk_tx_clk, .lnk_tx_data, .lnk_rx_clk, .lnk_rx_data,
    .cable_tx_word, .cable_rx_word
  );

  // reference clocks
  // Both references come from one oscillator, the right one 13 ns late on the
  // board. A stop holds the level of each.
  initial forever #(REF_HALF_PS) if (ref_run) ref_clk_l = !ref_clk_l;
  initial begin
    #13000;
    forever #(REF_HALF_PS) if (ref_run) ref_clk_r = !ref_clk_r;
  end

  // accelerator clock, forwarded a quarter period late as hp_rx_clk
  initial forever #(HOST_HALF_PS) host_clk = !host_clk;
  assign #(HOST_HALF_PS / 2) hp_rx_clk = host_clk;

  // probes in the elaborated netlist
  logic       clk_aon, pll_left_lock, rst_core_n;
  logic [3:0] clk_tx, clk_rx, tx_open, link_up;

  assign clk_aon       = u_top.clk_aon;
  assign pll_left_lock = u_top.u_clocks.pll_l_lock;
  assign rst_core_n    = u_top.rst_core_n;
  assign clk_tx  = {u_top.\g_link[3].clk_tx , u_top.\g_link[2].clk_tx ,
                    u_top.\g_link[1].clk_tx , u_top.\g_link[0].clk_tx };
  assign clk_rx  = {u_top.\g_link[3].clk_rx , u_top.\g_link[2].clk_rx ,
                    u_top.\g_link[1].clk_rx , u_top.\g_link[0].clk_rx };
  assign tx_open = {u_top.\g_link[3].tx_open , u_top.\g_link[2].tx_open ,
                    u_top.\g_link[1].tx_open , u_top.\g_link[0].tx_open };
  assign link_up = {u_top.\g_link[3].u_phy .u_control.link_up, u_top.\g_link[2].u_phy .u_control.link_up,
                    u_top.\g_link[1].u_phy .u_control.link_up, u_top.\g_link[0].u_phy .u_control.link_up};

  function automatic bit is_identity(input logic [15:0] word);
    return word[15:12] == 4'hB && word[7:6] == 2'b00 && word[2:0] == 3'b000;
  endfunction

  // word-mode loopback
  // Each link carries its own words back. The identity word comes back with the
  // node field of the neighbour on that link (node 5 xor 2^d), or the controller
  // would report the loop as miscabled and never open it. A word is an identity
  // word only if it left while the transmitter was not open, which the word on
  // the port shows two clk_tx edges after tx_open. The far end hands the word
  // over at the falling edge of its own clk_rx, away from the edge that samples it.
  for (genvar d = 0; d < 4; d++) begin : g_loop
    logic [1:0]  open_history = '0;
    logic [15:0] queue [$];

    always @(posedge clk_tx[d]) begin
      logic [15:0] word;
      word = cable_tx_word[16*d +: 16];
      if (!open_history[1] && is_identity(word)) word[8 + d] = !word[8 + d];
      open_history = {open_history[0], tx_open[d]};
      queue.push_back(word);
      while (queue.size() > 4) void'(queue.pop_front());
    end

    always @(negedge clk_rx[d])
      if (queue.size() > 1) cable_rx_word[16*d +: 16] <= queue.pop_front();

    assign #1500 lnk_rx_clk[d] = lnk_tx_clk[d];
  end

  assign lnk_rx_data = '0;

  // training seen on the transmit word
  // A link counts as training after one whole training cycle of eight words,
  // sampled on clk_tx because the forwarded clock stops for a while when a link
  // leaves Up.
  int training_samples [4];
  bit training [4];

  for (genvar d = 0; d < 4; d++) begin : g_watch
    initial training_samples[d] = 0;

    always @(negedge clk_tx[d]) begin
      logic [15:0] word;
      word = cable_tx_word[16*d +: 16];
      if (word == 16'h1111 || word == 16'h7777 || is_identity(word)) begin
        if (training_samples[d] < 8) training_samples[d]++;
      end else begin
        training_samples[d] = 0;
      end
      training[d] = training_samples[d] >= 8;
    end
  end

  // accelerator side of the host port
  // Low half and valid go out on the rising edge of host_clk, high half and
  // start on the falling edge.
  task automatic drive_word(input logic [63:0] word, input bit valid, input bit start);
    hp_rx_data = valid ? word[31:0] : '0;
    hp_rx_ctl  = valid;
    @(negedge host_clk);
    hp_rx_data = valid ? word[63:32] : '0;
    hp_rx_ctl  = valid && start;
    @(posedge host_clk);
  endtask

  function automatic logic [63:0] header(input logic [3:0] kind, input logic [7:0] tag,
                                         input logic [9:0] words, input logic [39:0] address);
    return {kind, tag, words, 2'b00, address};
  endfunction

  // waits for a rising edge of host_clk at which hp_rx_pause is low
  task automatic wait_unpaused();
    do @(posedge host_clk); while (hp_rx_pause !== 1'b0);
  endtask

  task automatic register_write(input logic [11:0] address, input logic [63:0] value);
    wait_unpaused();
    drive_word(header(4'd1, 8'd0, 10'd1, 40'(address)), 1'b1, 1'b1);
    drive_word(value, 1'b1, 1'b0);
    drive_word('0, 1'b0, 1'b0);
  endtask

  task automatic register_read_request(input logic [11:0] address, input logic [7:0] tag);
    wait_unpaused();
    drive_word(header(4'd2, tag, 10'd0, 40'(address)), 1'b1, 1'b1);
    drive_word('0, 1'b0, 1'b0);
  endtask

  // register read responses at the engine's pins
  logic [31:0] tx_low;
  logic        tx_valid;
  bit          response_open = 1'b0;
  logic [63:0] response_header;
  int          responses = 0;
  logic [63:0] last_response_header, last_response_data;

  always @(posedge hp_tx_clk) begin
    tx_low   = hp_tx_data;
    tx_valid = hp_tx_ctl;
  end

  always @(negedge hp_tx_clk) begin
    logic [63:0] word;
    word = {hp_tx_data, tx_low};
    if (tx_valid === 1'b1 && hp_tx_ctl === 1'b1) begin
      response_open = word[63:60] == 4'd3;
      response_header = word;
    end else if (tx_valid === 1'b1 && response_open) begin
      response_open = 1'b0;
      last_response_header = response_header;
      last_response_data = word;
      responses++;
    end
  end

  // verdicts
  int passed = 0;
  int failed = 0;

  task automatic verdict(input bit ok, input string text);
    if (ok) passed++;
    else    failed++;
    $display("%s %s", ok ? "PASS" : "FAIL", text);
  endtask

  function automatic string us(input longint ps);
    return $sformatf("%0d.%03d us", ps / US, (ps % US) / 1000);
  endfunction

  // polls every nanosecond until the condition holds or the limit passes
  `define WAIT_UNTIL(condition, limit_ps) \
    while (!(condition) && $time < (limit_ps)) #1000;

  // bring-up
  task automatic bring_up(output bit ok);
    longint limit;
    #(2 * US) board_reset_n = 1'b1;
    #(1 * US) hp_reset_n = 1'b1;
    limit = $time + 100 * US;
    `WAIT_UNTIL(link_up === 4'hF && hp_rx_pause === 1'b0, limit)
    ok = link_up === 4'hF && hp_rx_pause === 1'b0;
    verdict(ok, $sformatf("bring-up: links %b up and hp_rx_pause %b at %s", link_up, hp_rx_pause,
                          us($time)));
  endtask

  // soft core reset, with or without both references stopped during its hold
  task automatic core_reset(input bit stop);
    string  name;
    longint written_ps, pause_ps, resumed_ps, locked_ps, start_ps, limit_ps;
    int     responses_before;

    string  fall;
    string  origin;

    name = "core reset";
    if (stop)
      name = $sformatf("core reset, references stopped %0d ns after pause for %0d ns", stop_delay_ns,
                       stop_ns);

    register_write(ADDR_CONTROL, 64'h1F01);
    written_ps = $time;
    `WAIT_UNTIL(hp_rx_pause === 1'b1, written_ps + 2 * US)
    pause_ps = $time;
    verdict(hp_rx_pause === 1'b1, $sformatf("%s: hp_rx_pause rises %s after the write", name,
                                            us(pause_ps - written_ps)));
    start_ps = pause_ps;

    if (stop) begin
      #(stop_delay_ns * 1000) ref_run = 1'b0;
      #(stop_ns * 1000) ref_run = 1'b1;
      resumed_ps = $time;
      `WAIT_UNTIL(pll_left_lock === 1'b0, resumed_ps + US)
      `WAIT_UNTIL(pll_left_lock === 1'b1, resumed_ps + 10 * US)
      locked_ps = $time;
      verdict(pll_left_lock === 1'b1, $sformatf("%s: left PLL locked again %s after the restart",
                                                name, us(locked_ps - resumed_ps)));
      start_ps = locked_ps;
    end

    limit_ps = start_ps + CORE_RELEASE_PS;
    `WAIT_UNTIL(hp_rx_pause === 1'b0, limit_ps + 20 * US)
    origin = "pause rise";
    if (stop) origin = "relock";
    fall = "never";
    if (hp_rx_pause === 1'b0) fall = us($time - start_ps);
    verdict(hp_rx_pause === 1'b0 && $time <= limit_ps,
            $sformatf("%s: hp_rx_pause falls %s after the %s (bound %s), core reset %b",
                      name, fall, origin, us(CORE_RELEASE_PS), rst_core_n));
    if (hp_rx_pause !== 1'b0) return;

    // access in the first cycle without pause
    responses_before = responses;
    register_read_request(ADDR_CONTROL, 8'h5A);
    limit_ps = $time + 2 * US;
    `WAIT_UNTIL(responses != responses_before, limit_ps)
    verdict(responses != responses_before && last_response_header[41:40] == 2'd0
            && last_response_header[59:52] == 8'h5A && last_response_data == CONTROL_RESET,
            $sformatf("%s: CONTROL read in the first cycle after the release gives code %0d, %h",
                      name, last_response_header[41:40], last_response_data));

    start_ps = $time;
    limit_ps = start_ps + 60 * US;
    `WAIT_UNTIL(link_up === 4'hF, limit_ps)
    verdict(link_up === 4'hF, $sformatf("%s: links %b up again %s after the pause fell", name, link_up,
                                        us($time - start_ps)));
  endtask

  // host reset pulse at a set phase after a rising edge of clk_aon
  task automatic host_pulse(input longint phase_ps);
    string  name;
    longint pulse_ps;
    longint first_ps [4];
    longint end_ps [4];
    longint up_ps [4];
    bit     ok;
    bit     waiting;
    string  detail;

    name = $sformatf("host reset of %0d.%0d ns at %0d.%0d ns after clk_aon", width_ps / 1000,
                     (width_ps % 1000) / 100, phase_ps / 1000, (phase_ps % 1000) / 100);

    pulse_ps = $time + 60 * US;
    `WAIT_UNTIL(link_up === 4'hF && hp_rx_pause === 1'b0, pulse_ps)
    #(1 * US);
    if (link_up !== 4'hF) begin
      verdict(1'b0, $sformatf("%s: links %b not up before the pulse", name, link_up));
      return;
    end

    @(posedge clk_aon);
    #(phase_ps);
    pulse_ps = $time;
    hp_reset_n = 1'b0;
    #(width_ps);
    hp_reset_n = 1'b1;

    for (int d = 0; d < 4; d++) begin
      first_ps[d] = -1;
      end_ps[d] = -1;
      up_ps[d] = -1;
    end

    // every link: training starts, outlasts the loss window, and the link comes up again
    waiting = 1'b1;
    while (waiting && $time < pulse_ps + 60 * US) begin
      #1000;
      waiting = 1'b0;
      for (int d = 0; d < 4; d++) begin
        if (first_ps[d] < 0) begin
          if (training[d]) first_ps[d] = $time;
          else if ($time < pulse_ps + TRAIN_START_PS) waiting = 1'b1;
        end else if (end_ps[d] < 0) begin
          if (!training[d]) end_ps[d] = $time;
          waiting = 1'b1;
        end else if (up_ps[d] < 0) begin
          if (link_up[d] === 1'b1) up_ps[d] = $time;
          else waiting = 1'b1;
        end
      end
    end

    ok = 1'b1;
    detail = "";
    for (int d = 0; d < 4; d++) begin
      if (first_ps[d] < 0) begin
        ok = 1'b0;
        detail = {detail, $sformatf(", link %0d no training within %s", d, us(TRAIN_START_PS))};
      end else if (end_ps[d] < 0) begin
        ok = 1'b0;
        detail = {detail, $sformatf(", link %0d still training", d)};
      end else begin
        if (end_ps[d] - first_ps[d] < LOSS_WINDOW_PS) ok = 1'b0;
        if (up_ps[d] < 0) ok = 1'b0;
        detail = {detail, $sformatf(", link %0d training %s, up ", d, us(end_ps[d] - first_ps[d]))};
        if (up_ps[d] < 0) detail = {detail, "never"};
        else              detail = {detail, "after ", us(up_ps[d] - pulse_ps)};
      end
    end
    verdict(ok, {name, ":", detail.substr(1, detail.len() - 1)});
  endtask

  // run
  initial begin
    bit up;

    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("deadline_us=%d", deadline_us));
    void'($value$plusargs("stop_delay_ns=%d", stop_delay_ns));
    void'($value$plusargs("stop_ns=%d", stop_ns));
    void'($value$plusargs("width_ps=%d", width_ps));
    void'($value$plusargs("phases=%d", phases));

    fork
      begin
        #(deadline_us * US);
        verdict(1'b0, $sformatf("%s: simulated time limit of %0d us reached", test_case, deadline_us));
        $display("%0d passed, %0d failed", passed, failed);
        $finish(0);
      end
    join_none

    bring_up(up);
    if (up) begin
      if (test_case == "core_reset")
        core_reset(1'b0);
      else if (test_case == "core_reset_clock_stop")
        core_reset(1'b1);
      else if (test_case == "host_pulse")
        for (int phase = 0; phase < phases; phase++)
          host_pulse(1000 + phase * (2 * REF_HALF_PS - 2000) / phases);
      else
        verdict(1'b0, $sformatf("unknown case %s", test_case));
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
