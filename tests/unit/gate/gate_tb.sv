// Gate-level smoke test: register traffic on the host port of the synthesized netlist
module gate_tb;

  localparam longint     REF_HALF_PS  = 20000;
  localparam longint     HOST_HALF_PS = 5000;
  localparam longint     CABLE_PS     = 1500;
  localparam longint     RELEASE_PS   = 40000000;
  localparam int         REPLY_CYCLES = 1000;
  localparam int         LATENCY_MAX  = 128;
  localparam logic [3:0] NODE_ID      = 4'hA;

  localparam logic [3:0]  PKT_REG_WRITE = 4'd1;
  localparam logic [3:0]  PKT_REG_READ  = 4'd2;
  localparam logic [3:0]  PKT_REG_RESP  = 4'd3;
  localparam logic [3:0]  PKT_MEM_WRITE = 4'd6;
  localparam logic [3:0]  PKT_EVENT     = 4'd7;
  localparam logic [63:0] ID_VALUE      = 64'h0000_0100_4555_4152;

  logic        ref_clk_l = 1'b0;
  logic        ref_clk_r = 1'b0;
  logic        host_clk = 1'b0;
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
    .ref_clk_l, .ref_clk_r, .board_reset_n, .node_id(NODE_ID),
    .hp_rx_clk, .hp_rx_data, .hp_rx_ctl, .hp_tx_clk, .hp_tx_data, .hp_tx_ctl,
    .hp_rx_pause, .hp_tx_pause, .hp_reset_n,
    .lnk_tx_clk, .lnk_tx_data, .lnk_rx_clk, .lnk_rx_data
  );

  // reference clocks, the right one 13 ns late
  initial forever #(REF_HALF_PS) ref_clk_l = !ref_clk_l;
  initial begin
    #13000;
    forever #(REF_HALF_PS) ref_clk_r = !ref_clk_r;
  end

  // The accelerator launches its words on host_clk and forwards that clock a
  // quarter period late, so hp_rx_clk edges sit in the middle of each half word.
  initial forever #(HOST_HALF_PS) host_clk = !host_clk;
  always @(host_clk) hp_rx_clk <= #(HOST_HALF_PS / 2) host_clk;

  // each link looped back to itself
  always @(lnk_tx_clk)  lnk_rx_clk  <= #(CABLE_PS) lnk_tx_clk;
  always @(lnk_tx_data) lnk_rx_data <= #(CABLE_PS) lnk_tx_data;

  // Host transmit
  task automatic send_word(input logic [63:0] word, input bit start);
    @(posedge host_clk);
    hp_rx_data = word[31:0];
    hp_rx_ctl = 1'b1;
    @(negedge host_clk);
    hp_rx_data = word[63:32];
    hp_rx_ctl = start;
  endtask

  task automatic send_idle();
    @(posedge host_clk);
    hp_rx_data = '0;
    hp_rx_ctl = 1'b0;
    @(negedge host_clk);
    hp_rx_ctl = 1'b0;
  endtask

  function automatic logic [63:0] header(input logic [3:0] kind, input logic [7:0] tag,
                                         input logic [9:0] words, input logic [39:0] address);
    return {kind, tag, words, 2'd0, address};
  endfunction

  // Host receive
  logic [31:0] low_half;
  logic        low_valid;
  logic [63:0] packet [0:65];
  int          packet_words = 0;
  int          packet_length = 0;
  bit          in_packet = 1'b0;
  bit          monitoring = 1'b0;
  longint      unknown_samples = 0;
  longint      idle_not_zero = 0;
  longint      framing_errors = 0;
  longint      event_packets = 0;
  longint      other_packets = 0;
  longint      header_ps = 0;

  logic [63:0] response_header [$];
  logic [63:0] response_data [$];
  longint      response_ps [$];

  always @(posedge hp_tx_clk) begin
    low_half = hp_tx_data;
    low_valid = hp_tx_ctl;
  end

  always @(negedge hp_tx_clk) if (monitoring) begin
    logic [63:0] word;
    word = {hp_tx_data, low_half};
    if ($isunknown({word, low_valid, hp_tx_ctl, hp_rx_pause})) unknown_samples++;
    else if (!low_valid) begin
      if (word != 0) idle_not_zero++;
      if (in_packet) framing_errors++;
    end else if (hp_tx_ctl) begin
      if (in_packet) framing_errors++;
      packet[0] = word;
      packet_words = 1;
      header_ps = $time;
      case (word[63:60])
        PKT_REG_RESP:  packet_length = 2;
        PKT_EVENT:     packet_length = 3;
        PKT_MEM_WRITE: packet_length = 1 + int'(word[51:42]);
        default:       packet_length = 1;
      endcase
      in_packet = 1'b1;
    end else if (!in_packet) framing_errors++;
    else begin
      packet[packet_words] = word;
      packet_words++;
    end

    if (in_packet && packet_words == packet_length) begin
      in_packet = 1'b0;
      if (packet[0][63:60] == PKT_REG_RESP) begin
        response_header.push_back(packet[0]);
        response_data.push_back(packet[1]);
        response_ps.push_back(header_ps);
      end else if (packet[0][63:60] == PKT_EVENT) event_packets++;
      else other_packets++;
    end
  end

  // Register access
  int     passed = 0;
  int     failed = 0;
  int     latency_worst = 0;
  int     latency_count = 0;
  logic [7:0] next_tag = 8'h11;

  function automatic void verdict(input bit ok, input string name, input string detail);
    if (ok) passed++;
    else failed++;
    $display("%s %s: %s", ok ? "PASS" : "FAIL", name, detail);
  endfunction

  task automatic write_register(input logic [11:0] address, input logic [63:0] value);
    send_word(header(PKT_REG_WRITE, 8'd0, 10'd1, 40'(address)), 1'b1);
    send_word(value, 1'b0);
    send_idle();
  endtask

  // Returns answered = 0 when no response came in REPLY_CYCLES, and a text
  // naming any header field that does not match the read.
  task automatic read_register(input logic [11:0] address, output bit answered,
                               output logic [1:0] code, output logic [63:0] value,
                               output string header_error);
    logic [63:0] request;
    logic [63:0] reply;
    longint sent_ps;
    int waited;
    int latency;

    request = header(PKT_REG_READ, next_tag, 10'd0, 40'(address));
    next_tag++;
    response_header.delete();
    response_data.delete();
    response_ps.delete();
    send_word(request, 1'b1);
    sent_ps = $time - HOST_HALF_PS;
    send_idle();

    waited = 0;
    while (response_header.size() == 0 && waited < REPLY_CYCLES) begin
      @(posedge host_clk);
      waited++;
    end
    answered = response_header.size() != 0;
    code = 'x;
    value = 'x;
    header_error = "";
    if (answered) begin
      reply = response_header[0];
      value = response_data[0];
      code = reply[41:40];
      latency = int'((response_ps[0] - sent_ps) / (2 * HOST_HALF_PS));
      latency_count++;
      if (latency > latency_worst) latency_worst = latency;
      if (reply[63:60] != PKT_REG_RESP)
        header_error = $sformatf("type %0d, not %0d", reply[63:60], PKT_REG_RESP);
      else if (reply[59:52] != request[59:52])
        header_error = $sformatf("tag %h, not %h", reply[59:52], request[59:52]);
      else if (reply[51:42] != 10'd1)
        header_error = $sformatf("words %0d, not 1", reply[51:42]);
      else if (reply[39:0] != request[39:0])
        header_error = $sformatf("address %h, not %h", reply[39:0], request[39:0]);
    end
  endtask

  task automatic check_read(input string name, input logic [11:0] address,
                            input logic [1:0] code_expected, input logic [63:0] mask,
                            input logic [63:0] value_expected);
    bit answered;
    logic [1:0] code;
    logic [63:0] value;
    string header_error;
    read_register(address, answered, code, value, header_error);
    if (!answered)
      verdict(1'b0, name, $sformatf("no response to the read of 0x%03h in %0d cycles", address, REPLY_CYCLES));
    else if (header_error != "")
      verdict(1'b0, name, $sformatf("response header has %s", header_error));
    else
      verdict(code === code_expected && (value & mask) === value_expected, name,
              $sformatf("0x%03h reads code %0d data %h (expected code %0d, %h under mask %h)",
                        address, code, value, code_expected, value_expected, mask));
  endtask

  // run
  longint released_ps;

  initial begin
    #2_000_000 board_reset_n = 1'b1;
    #1_000_000 hp_reset_n = 1'b1;

    // hp_rx_pause stays high until the host and core domains have left reset
    fork
      wait (hp_rx_pause === 1'b0);
      #(RELEASE_PS);
    join_any
    disable fork;
    released_ps = $time;
    if (hp_rx_pause !== 1'b0) begin
      verdict(1'b0, "reset release", $sformatf("hp_rx_pause is %b at %0d ns", hp_rx_pause, released_ps / 1000));
      $display("%0d passed, %0d failed", passed, failed);
      $finish(0);
    end
    verdict(1'b1, "reset release", $sformatf("hp_rx_pause fell at %0d ns", released_ps / 1000));
    monitoring = 1'b1;

    // The ID read goes out in the first cycle with hp_rx_pause low, which the
    // interface requires to be answered normally.
    check_read("ID", 12'h000, 2'd0, '1, ID_VALUE);
    check_read("NODE straps", 12'h008, 2'd0, 64'hF, 64'(NODE_ID));

    // scratch register
    check_read("RD_THRESHOLD reset value", 12'h018, 2'd0, '1, 64'd4096);
    write_register(12'h018, 64'd1234);
    check_read("RD_THRESHOLD write and read back", 12'h018, 2'd0, '1, 64'd1234);
    write_register(12'h018, 64'd9000);
    check_read("RD_THRESHOLD limit", 12'h018, 2'd0, '1, 64'd8192);

    // unused address
    check_read("no register", 12'h038, 2'd2, '1, 64'd0);

    repeat (20) @(posedge host_clk);
    monitoring = 1'b0;

    verdict(latency_count != 0 && latency_worst <= LATENCY_MAX, "response latency",
            $sformatf("worst %0d cycles from read header to response header over %0d reads, limit %0d",
                      latency_worst, latency_count, LATENCY_MAX));
    verdict(unknown_samples == 0 && idle_not_zero == 0 && framing_errors == 0, "host transmit pins",
            $sformatf("%0d unknown words, %0d idle words not zero, %0d framing errors, %0d event and %0d other packets",
                      unknown_samples, idle_not_zero, framing_errors, event_packets, other_packets));

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
