// Host port testbench: an accelerator model on the pins, and models of the five DMA
// clients and of the control unit on clk_core
module host_port_tb;

  // Stimulus from tasks is driven with nonblocking assignments, as from the clocked
  // models, so that nothing races a clock edge
  /* verilator lint_off INITIALDLY */
  /* verilator lint_off BLKSEQ */

  import "DPI-C" function void host_port_tb_exit(input int status);

  localparam int REPORT_LIMIT = 40;

  // Results

  int    passed = 0;
  int    failed = 0;
  int    reported = 0;
  string test_name = "reset";

  function automatic void fail(input string message);
    failed++;
    if (reported < REPORT_LIMIT)
      $display("FAIL [%s] %0t: %s", test_name, $time, message);
    else if (reported == REPORT_LIMIT)
      $display("further failures are counted but not printed");
    reported++;
  endfunction

  function automatic void check(input bit condition, input string message);
    if (condition) passed++;
    else fail(message);
  endfunction

  // Clocks
  // hp_rx_clk rises 2.5 ns into each 10 ns cycle, a quarter period after the
  // accelerator launches the rising-edge half. The host PLL output is taken 0.4 ns
  // behind the pin and its 90-degree copy a quarter period later. clk_core runs
  // at 75 MHz with no phase relation.
  logic acc_clk = 1'b0;
  logic clk_host = 1'b0;
  logic clk_host_90 = 1'b0;
  logic clk_core = 1'b0;

  initial begin #2.5; forever begin acc_clk = 1'b1; #5; acc_clk = 1'b0; #5; end end
  initial begin #2.9; forever begin clk_host = 1'b1; #5; clk_host = 1'b0; #5; end end
  initial begin #5.4; forever begin clk_host_90 = 1'b1; #5; clk_host_90 = 1'b0; #5; end end
  initial begin #1.1; forever begin clk_core = 1'b1; #6.667; clk_core = 1'b0; #6.667; end end

  longint host_cycle = 0;
  always @(posedge clk_host) host_cycle <= host_cycle + 1;

  // The packet layer sends a read request only into reserved inbound room, taken
  // a cycle early, so no answer word ever finds its queue full
  always @(posedge clk_host) begin
    if (dut.u_packet.inbound_push && dut.u_packet.inbound_free == 0)
      fail("ring read answer word pushed into a full inbound queue");
    if (dut.u_packet.rd_inbound_push && dut.u_packet.rd_inbound_free == 0)
      fail("recursive-doubling answer word pushed into a full inbound queue");
  end

  // Resets, released synchronously as the clock module does
  logic host_reset = 1'b1;
  logic core_reset = 1'b1;
  logic rst_host_n;
  logic rst_core_n;

  reset_sync u_host_reset (.clk(clk_host), .rst_in_n(!host_reset), .rst_out_n(rst_host_n));
  reset_sync u_core_reset (.clk(clk_core), .rst_in_n(!core_reset), .rst_out_n(rst_core_n));

  // Unit under test

  logic [31:0]      hp_rx_data = '0;
  logic             hp_rx_ctl = 1'b0;
  logic             hp_tx_clk;
  logic [31:0]      hp_tx_data;
  logic             hp_tx_ctl;
  logic             hp_rx_pause;
  logic             hp_tx_pause = 1'b0;
  logic             host_ready;
  logic             rd_active = 1'b0;
  logic [4:0]       rd_req_valid = '0;
  logic [4:0]       rd_req_ready;
  logic [4:0][39:0] rd_req_addr = '0;
  logic [4:0][7:0]  rd_req_beats = '0;
  logic [4:0]       rd_data_valid;
  logic [4:0]       rd_data_ready = '0;
  logic [63:0]      rd_data;
  logic             rd_data_poison;
  logic [4:0]       rd_void = '0;
  logic [4:0]       wr_req_valid = '0;
  logic [4:0]       wr_req_ready;
  logic [4:0][39:0] wr_req_addr = '0;
  logic [4:0][7:0]  wr_req_beats = '0;
  logic [4:0][2:0]  wr_req_last_bytes = '0;
  logic [4:0][7:0]  wr_coll_seq = '0;
  logic [4:0]       wr_data_valid = '0;
  logic [4:0]       wr_data_ready;
  logic [4:0][63:0] wr_data = '0;
  logic             reg_valid;
  logic             reg_write;
  logic [11:0]      reg_addr;
  logic [63:0]      reg_wdata;
  logic             reg_rvalid = 1'b0;
  logic [63:0]      reg_rdata = '0;
  logic             evt_valid = 1'b0;
  logic             evt_ready;
  logic             evt_ordered = 1'b0;
  logic             evt_send = 1'b1;
  logic [127:0]     evt_data = '0;
  logic             evt_passed;
  logic [3:0]       evt_passed_kind;
  logic [7:0]       evt_passed_seq;
  logic             counters_clear = 1'b0;
  logic [31:0]      host_errors;
  logic             host_error;
  int               error_pulses = 0;

  host_port dut (.*);

  // the pulses must add up to the count while no reset intervenes
  always @(posedge clk_core) if (host_error) error_pulses <= error_pulses + 1;

  // Data patterns
  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = x ^ (x >> 31);
    x = x * 64'h7FB5_D329_728E_A185;
    x = x ^ (x >> 27);
    x = x * 64'h81DA_DEF4_BC2D_D44D;
    x = x ^ (x >> 33);
    return x;
  endfunction

  function automatic logic [63:0] memory_word(input logic [39:0] addr);
    return mix({24'h00_0001, addr});
  endfunction

  function automatic logic [63:0] result_word(input logic [39:0] addr, input logic [7:0] seq);
    return mix({16'h0002, seq, addr});
  endfunction

  function automatic logic [63:0] register_default(input logic [11:0] addr);
    return mix({52'h0_0003, addr});
  endfunction

  // ---------------------------------------------------------------------------
  // Accelerator: packets to the engine

  logic [64:0] acc_words[$];
  int          acc_lengths[$];
  int          acc_left = 0;
  int          pause_index = -1;
  int          reaction = 8;
  bit          ignore_pause = 1'b0;
  int          gap_percent = 10;
  bit          eager = 1'b0;
  bit          rx_pause_seen = 1'b0;
  longint      header_sent_cycle [logic [7:0]];
  logic [63:0] acc_header = '0;
  bit          rd_answer_tag [logic [7:0]];
  realtime     rd_answer_end = 0;

  // index of the last cycle whose rising edge found hp_rx_pause high, -1 if low
  always @(posedge acc_clk) begin
    pause_index <= hp_rx_pause ? (pause_index < 0 ? 0 : pause_index + 1) : -1;
    if (hp_rx_pause && rst_host_n && host_ready) rx_pause_seen <= 1'b1;
  end

  // Launches each cycle's rising-edge half at 10k ns and falling-edge half at
  // 10k + 5 ns. A header may begin in a cycle whose index would be at most the
  // reaction, counted as the interface specification counts it. An eager sender
  // also begins in the first cycle whose rising edge will find pause low.
  initial begin
    forever begin
      logic        valid;
      logic        start;
      logic [63:0] word;
      valid = 1'b0;
      start = 1'b0;
      word  = '0;
      if (acc_left > 0) begin
        if ($urandom_range(99) >= gap_percent) begin
          {start, word} = acc_words.pop_front();
          valid = 1'b1;
          acc_left--;
          if (acc_left == 0 && acc_header[63:60] == 4'd5 && rd_answer_tag.exists(acc_header[59:52]))
            rd_answer_end = $realtime + 10.0;
        end
      end else if (acc_lengths.size() > 0
                   && (ignore_pause || pause_index < 0 || pause_index + 1 <= reaction
                       || (eager && !hp_rx_pause))) begin
        acc_left = acc_lengths.pop_front();
        {start, word} = acc_words.pop_front();
        valid = 1'b1;
        acc_left--;
        if (start) acc_header = word;
        if (start && word[63:60] == 4'd2) header_sent_cycle[word[59:52]] = host_cycle;
      end
      hp_rx_data = word[31:0];
      hp_rx_ctl  = valid;
      #5;
      hp_rx_data = word[63:32];
      hp_rx_ctl  = start;
      #5;
    end
  end

  task automatic acc_packet(input logic [63:0] words[$]);
    acc_lengths.push_back(words.size());
    foreach (words[i]) acc_words.push_back({i == 0, words[i]});
  endtask

  // a run of words with no header, as a stray data word
  task automatic acc_stray(input logic [63:0] word);
    acc_lengths.push_back(1);
    acc_words.push_back({1'b0, word});
  endtask

  task automatic acc_flush();
    acc_words.delete();
    acc_lengths.delete();
    acc_left = 0;
  endtask

  // Register accesses and their expected responses

  typedef struct {
    logic [7:0]  tag;
    logic [39:0] addr;
    logic [1:0]  code;
    logic [63:0] data;
    bit          code_free;
    bit          timed;
  } response_t;

  response_t   responses[$];
  logic [7:0]  next_reg_tag = 8'h01;
  logic [63:0] shadow [logic [11:0]];
  bit          loose_responses = 1'b0;
  int          responses_seen = 0;

  function automatic logic [63:0] shadow_value(input logic [11:0] addr);
    return shadow.exists(addr) ? shadow[addr] : register_default(addr);
  endfunction

  task automatic send_reg_write(input logic [39:0] addr, input logic [63:0] data,
                                input bit effective);
    acc_packet('{{4'd1, 8'd0, 10'd1, 2'd0, addr}, data});
    if (effective) shadow[addr[11:0]] = data;
  endtask

  task automatic send_reg_read(input logic [39:0] addr, input logic [1:0] code,
                               input bit code_free = 1'b0, input bit timed = 1'b0);
    response_t response;
    response.tag       = next_reg_tag;
    response.addr      = addr;
    response.code      = code;
    response.data      = code == 2'd0 ? shadow_value(addr[11:0]) : 64'd0;
    response.code_free = code_free;
    response.timed     = timed;
    responses.push_back(response);
    header_sent_cycle.delete(next_reg_tag);
    acc_packet('{{4'd2, next_reg_tag, 10'd0, 2'd0, addr}});
    next_reg_tag = next_reg_tag + 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Accelerator: packets from the engine

  typedef struct {
    logic [7:0]  tag;
    logic [39:0] addr;
    int          words;
    longint      due;
  } request_t;

  typedef struct {
    logic [3:0]  kind;
    logic [7:0]  tag;
    logic [9:0]  words;
    logic [63:0] w0;
    longint      index;
  } sent_t;

  request_t    pending[$];
  sent_t       sent_log[$];
  longint      packet_index = 0;
  bit          in_packet = 1'b0;
  logic [63:0] packet_header;
  logic [63:0] packet_words[$];
  int          packet_need = 0;
  logic [31:0] low_half;
  logic        low_valid;
  int          tx_pause_index = -1;
  int          answer_latency = 40;
  bit          hold_answers = 1'b0;
  int          max_ring_words = 64;
  int          latest_header = -1;
  int          pieces_of_16 = 0;

  // Reads the accelerator never answers, by address, and the tags they keep in
  // use until a host reset
  bit          lost_read [logic [39:0]];
  bit          lost_tag [logic [7:0]];

  always @(posedge clk_host) if (!rst_host_n) lost_tag.delete();

  // written words: how often each address arrived, and the end code of a word
  // that ended its packet (-1 for any other word)
  int          seen_count [logic [39:0]];
  int          seen_code [logic [39:0]];

  always @(posedge hp_tx_clk) begin
    low_half  = hp_tx_data;
    low_valid = hp_tx_ctl;
    tx_pause_index = hp_tx_pause ? (tx_pause_index < 0 ? 0 : tx_pause_index + 1) : -1;
  end

  always @(negedge hp_tx_clk) monitor_word(low_valid, hp_tx_ctl, {hp_tx_data, low_half});

  function automatic int data_words(input logic [63:0] header);
    case (header[63:60])
      4'd3:    return 1;
      4'd4:    return 0;
      4'd6:    return int'(header[51:42]);
      4'd7:    return 2;
      default: return -1;
    endcase
  endfunction

  function automatic void monitor_word(input bit valid, input bit start, input logic [63:0] word);
    // a host reset cuts the packet under way
    if (!rst_host_n) begin
      in_packet = 1'b0;
      return;
    end
    if (in_packet) begin
      check(valid && !start, "engine packet sent as one unbroken run");
      if (valid && !start) begin
        packet_words.push_back(word);
        if (packet_words.size() == packet_need) begin
          in_packet = 1'b0;
          finish_packet();
        end
        return;
      end
      in_packet = 1'b0;
    end
    if (valid) begin
      check(start, "engine data word outside a packet");
      if (!start) return;
      check(tx_pause_index < 9, "engine began a packet later than cycle 8 after hp_tx_pause");
      if (tx_pause_index > latest_header) latest_header = tx_pause_index;
      if (word[63:60] == 4'd6 && word[59:52] < 8'h80 && word[51:42] == 10'd16) pieces_of_16++;
      packet_header = word;
      packet_words.delete();
      packet_need = data_words(word);
      check(packet_need >= 0, $sformatf("engine packet of type %0d", word[63:60]));
      if (packet_need == 0) finish_packet();
      else if (packet_need > 0) in_packet = 1'b1;
    end else
      check(word == 64'd0, "engine drives idle data pins to zero");
  endfunction

  function automatic void finish_packet();
    logic [3:0]  kind;
    logic [7:0]  tag;
    logic [9:0]  words;
    logic [1:0]  code;
    logic [39:0] addr;
    sent_t       entry;
    kind  = packet_header[63:60];
    tag   = packet_header[59:52];
    words = packet_header[51:42];
    code  = packet_header[41:40];
    addr  = packet_header[39:0];

    case (kind)
      4'd3: begin
        response_t expected;
        int        found;
        responses_seen++;
        found = -1;
        if (loose_responses) begin
          foreach (responses[i]) if (found < 0 && responses[i].tag == tag) found = i;
        end else if (responses.size() > 0) found = 0;
        if (found < 0) fail($sformatf("register response with tag %02x not expected", tag));
        else begin
          expected = responses[found];
          responses.delete(found);
          check(tag == expected.tag && addr == expected.addr,
                $sformatf("response tag %02x address %0h, expected %02x %0h",
                          tag, addr, expected.tag, expected.addr));
          if (expected.code_free)
            check(code == 2'd0 || code == 2'd1, "response code 0 or 1 near a core reset");
          else begin
            check(code == expected.code,
                  $sformatf("response code %0d for %0h, expected %0d", code, addr, expected.code));
            if (code == 2'd0)
              check(packet_words[0] == expected.data,
                    $sformatf("register %0h read %016x, expected %016x",
                              addr, packet_words[0], expected.data));
          end
          if (code != 2'd0) check(packet_words[0] == 64'd0, "data of a failed read is zero");
          if (expected.timed)
            check(host_cycle - header_sent_cycle[tag] <= 128,
                  $sformatf("register response after %0d cycles",
                            host_cycle - header_sent_cycle[tag]));
        end
      end

      4'd4: begin
        request_t request;
        check(addr[2:0] == 3'd0, "read request address is a multiple of 8");
        check(words >= 10'd1 && words <= 10'd64, $sformatf("read request of %0d words", words));
        check(int'(addr[11:0]) + 8 * int'(words) <= 4096, "read request crosses 4 KB");
        foreach (pending[i]) check(pending[i].tag != tag, "read tag unique among outstanding");
        check(!lost_tag.exists(tag), $sformatf("tag %02x of an unanswered read used again", tag));
        request.tag   = tag;
        request.addr  = addr;
        request.words = int'(words);
        request.due   = host_cycle + longint'($urandom_range(4, answer_latency));
        if (pending.size() > 0 && pending[$].due > request.due) request.due = pending[$].due;
        if (lost_read.exists(addr)) begin
          lost_read.delete(addr);
          lost_tag[tag] = 1'b1;
        end else pending.push_back(request);
      end

      4'd6: begin
        check(addr[2:0] == 3'd0, "write address is a multiple of 8");
        check(words >= 10'd1 && words <= 10'(max_ring_words) || tag >= 8'h80,
              $sformatf("write of %0d words", words));
        check(words <= 10'd64, "write of at most 64 words");
        check(int'(addr[11:0]) + 8 * int'(words) <= 4096, "write crosses 4 KB");
        for (int k = 0; k < int'(words); k++) begin
          logic [39:0] word_addr;
          logic [63:0] mask;
          int          units;
          word_addr = addr + 40'(8 * k);
          units = k == int'(words) - 1 && code != 2'd0 ? int'(code) : 4;
          mask  = units == 4 ? '1 : (64'd1 << (16 * units)) - 1;
          check((packet_words[k] & mask) == (result_word(word_addr, tag) & mask),
                $sformatf("written word at %0h", word_addr));
          seen_count[word_addr] = seen_count.exists(word_addr) ? seen_count[word_addr] + 1 : 1;
          seen_code[word_addr]  = k == int'(words) - 1 ? int'(code) : -1;
        end
      end

      4'd7: check(words == 10'd2 && addr == 40'd0, "record header");

      default: ;
    endcase

    entry.kind  = kind;
    entry.tag   = tag;
    entry.words = words;
    entry.w0    = kind == 4'd7 || kind == 4'd3 ? packet_words[0] : 64'd0;
    entry.index = packet_index++;
    sent_log.push_back(entry);
  endfunction

  // Read answers, in request order. One-shot faults for the malformed cases.
  typedef enum int {A_NORMAL, A_SHORT, A_LONG, A_CUT, A_EMPTY} answer_e;
  answer_e answer_mode = A_NORMAL;
  int      answer_delta = 0;

  always @(posedge acc_clk)
    if (pending.size() > 0 && host_cycle >= pending[0].due && !hold_answers && rst_host_n) begin
      request_t    request;
      logic [63:0] words[$];
      int          field;
      int          sent;
      words.delete();
      request = pending.pop_front();
      if (request.addr[39:24] == 16'h0104) rd_answer_tag[request.tag] = 1'b1;
      else rd_answer_tag.delete(request.tag);
      field = request.words;
      sent  = request.words;
      case (answer_mode)
        A_SHORT: begin field = request.words - answer_delta; sent = field; end
        A_LONG:  begin field = request.words + answer_delta; sent = field; end
        A_CUT:   sent = request.words - answer_delta;
        A_EMPTY: begin field = 0; sent = 0; end
        default: ;
      endcase
      words.push_back({4'd5, request.tag, 10'(field), 2'd0, 40'd0});
      for (int k = 0; k < sent; k++) words.push_back(memory_word(request.addr + 40'(8 * k)));
      acc_packet(words);
      if (answer_mode == A_CUT) send_reg_read(40'h018, 2'd0);
      answer_mode = A_NORMAL;
    end

  // ---------------------------------------------------------------------------
  // Control unit model: register file behind the register bus

  logic [63:0] control_regs [logic [11:0]];
  bit          control_busy = 1'b0;
  int          control_wait;
  bit          control_write;
  logic [11:0] control_addr;
  logic [63:0] control_data;

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      control_regs.delete();
      control_busy = 1'b0;
      reg_rvalid <= 1'b0;
    end else begin
      reg_rvalid <= 1'b0;
      if (reg_valid) begin
        check(!control_busy, "one register request outstanding");
        control_busy  = 1'b1;
        control_wait  = $urandom_range(6);
        control_write = reg_write;
        control_addr  = reg_addr;
        control_data  = reg_wdata;
      end else if (control_busy) begin
        if (control_wait == 0) begin
          control_busy = 1'b0;
          reg_rvalid <= 1'b1;
          if (control_write) begin
            control_regs[control_addr] = control_data;
            reg_rdata <= '0;
          end else
            reg_rdata <= control_regs.exists(control_addr) ? control_regs[control_addr]
                                                           : register_default(control_addr);
        end else control_wait--;
      end
    end

  // ---------------------------------------------------------------------------
  // Read clients

  typedef struct {
    logic [39:0] addr;
    int          beats;
  } read_t;

  read_t       read_queue [5][$];
  logic [39:0] read_expect [5][$];
  int          poison_budget [5];
  int          poisoned [5];
  int          ready_percent = 80;
  bit          read_hold [5] = '{default: 1'b0};
  realtime     read_done [5];
  longint      core_cycle = 0;
  bit          rate_watch = 1'b0;
  longint      rate_beats [$];

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  for (genvar c = 0; c < 5; c++) begin : g_reader
    always @(posedge clk_core or negedge rst_core_n)
      if (!rst_core_n) begin
        rd_req_valid[c]  <= 1'b0;
        rd_data_ready[c] <= 1'b0;
        read_expect[c].delete();
        read_queue[c].delete();
      end else begin
        if (rd_req_valid[c] && rd_req_ready[c]) begin
          for (int k = 0; k < int'(rd_req_beats[c]); k++)
            read_expect[c].push_back(rd_req_addr[c] + 40'(8 * k));
          rd_req_valid[c] <= 1'b0;
        end else if (!rd_req_valid[c] && read_queue[c].size() > 0 && $urandom_range(3) == 0) begin
          read_t request;
          request = read_queue[c].pop_front();
          rd_req_valid[c] <= 1'b1;
          rd_req_addr[c]  <= request.addr;
          rd_req_beats[c] <= 8'(request.beats);
        end
        if (rd_data_valid[c] && rd_data_ready[c]) begin
          if (read_expect[c].size() == 0) fail($sformatf("client %0d got a beat it did not ask for", c));
          else begin
            logic [39:0] addr;
            addr = read_expect[c].pop_front();
            if (read_expect[c].size() == 0) read_done[c] = $realtime;
            if (c == 0 && rate_watch) rate_beats.push_back(core_cycle);
            if (rd_data_poison) begin
              poisoned[c]++;
              check(poison_budget[c] > 0, $sformatf("client %0d poisoned beat at %0h", c, addr));
              poison_budget[c]--;
              check(rd_data == 64'd0, "poisoned beat is zero");
            end else
              check(rd_data == memory_word(addr),
                    $sformatf("client %0d read %016x at %0h, expected %016x",
                              c, rd_data, addr, memory_word(addr)));
          end
        end
        rd_data_ready[c] <= !read_hold[c] && $urandom_range(99) < ready_percent;
      end
  end

  // ---------------------------------------------------------------------------
  // Write clients

  typedef struct {
    logic [39:0] addr;
    int          beats;
    logic [2:0]  last_bytes;
    logic [7:0]  seq;
    bit          dropped;
  } write_t;

  write_t write_queue [5][$];
  write_t write_active [5];
  bit     write_busy [5];
  int     write_sent [5];
  int     writes_done [5];
  write_t issued[$];
  write_t uncertain[$];
  int     data_percent = 85;

  for (genvar c = 0; c < 5; c++) begin : g_writer
    always @(posedge clk_core or negedge rst_core_n)
      if (!rst_core_n) begin
        wr_req_valid[c]  <= 1'b0;
        wr_data_valid[c] <= 1'b0;
        if (write_busy[c]) uncertain.push_back(write_active[c]);
        write_busy[c] = 1'b0;
        write_queue[c].delete();
      end else begin
        if (wr_req_valid[c] && wr_req_ready[c]) begin
          wr_req_valid[c] <= 1'b0;
          write_busy[c] = 1'b1;
          write_sent[c] = 0;
          issued.push_back(write_active[c]);
        end else if (!wr_req_valid[c] && !write_busy[c] && write_queue[c].size() > 0
                     && $urandom_range(3) == 0) begin
          write_t request;
          request = write_queue[c].pop_front();
          write_active[c] = request;
          wr_req_valid[c]      <= 1'b1;
          wr_req_addr[c]       <= request.addr;
          wr_req_beats[c]      <= 8'(request.beats);
          wr_req_last_bytes[c] <= request.last_bytes;
          wr_coll_seq[c]       <= request.seq;
        end

        if (wr_data_valid[c] && wr_data_ready[c]) begin
          write_sent[c]++;
          if (write_sent[c] == write_active[c].beats) begin
            write_busy[c] = 1'b0;
            writes_done[c]++;
          end
        end
        if (!(wr_data_valid[c] && !wr_data_ready[c])) begin
          if (write_busy[c] && $urandom_range(99) < data_percent) begin
            wr_data_valid[c] <= 1'b1;
            wr_data[c] <= result_word(write_active[c].addr + 40'(8 * write_sent[c]),
                                      write_active[c].seq);
          end else wr_data_valid[c] <= 1'b0;
        end
      end
  end

  // Destination addresses never repeat, so each written word is checked once
  logic [39:0] next_destination [5];
  initial for (int c = 0; c < 5; c++) next_destination[c] = 40'h02_0000_0000 + 40'(c) * 40'h100_0000;

  task automatic queue_write(input int client, input int beats, input logic [7:0] seq,
                             input bit dropped = 1'b0);
    write_t request;
    request.addr       = next_destination[client] + 40'(8 * $urandom_range(0, 300));
    request.beats      = beats;
    request.last_bytes = 3'(2 * $urandom_range(0, 3));
    request.seq        = seq;
    request.dropped    = dropped;
    next_destination[client] = request.addr + 40'(8 * beats) + 40'h1000;
    // constant indices, because a push through a variable index into an array of
    // queues loses the earlier entries in this Verilator
    case (client)
      0:       write_queue[0].push_back(request);
      1:       write_queue[1].push_back(request);
      2:       write_queue[2].push_back(request);
      3:       write_queue[3].push_back(request);
      default: write_queue[4].push_back(request);
    endcase
  endtask

  task automatic queue_read(input int client, input int beats, input bit one_request = 1'b0);
    read_t request;
    request.addr  = 40'h01_0000_0000 + 40'(client) * 40'h100_0000 + 40'(8 * $urandom_range(0, 8191));
    // inside one 4 KB page, so that it is asked for in one request
    if (one_request) request.addr[11:0] = 12'(8 * $urandom_range(0, 512 - beats));
    request.beats = beats;
    case (client)
      0:       read_queue[0].push_back(request);
      1:       read_queue[1].push_back(request);
      2:       read_queue[2].push_back(request);
      3:       read_queue[3].push_back(request);
      default: read_queue[4].push_back(request);
    endcase
  endtask

  // Every write taken since the last check arrived exactly once, and only its last
  // word carries the end code. Dropped writes never arrive.
  task automatic check_writes();
    foreach (issued[i]) begin
      for (int k = 0; k < issued[i].beats; k++) begin
        logic [39:0] addr;
        int          expected_code;
        addr = issued[i].addr + 40'(8 * k);
        if (issued[i].dropped) begin
          check(!seen_count.exists(addr), $sformatf("dropped write word at %0h arrived", addr));
          continue;
        end
        check(seen_count.exists(addr) && seen_count[addr] == 1,
              $sformatf("write word at %0h arrived %0d times", addr,
                        seen_count.exists(addr) ? seen_count[addr] : 0));
        expected_code = (int'(issued[i].last_bytes) + 1) / 2 % 4;
        if (seen_count.exists(addr)) begin
          if (k == issued[i].beats - 1)
            check(seen_code[addr] == expected_code,
                  $sformatf("end code %0d at %0h, expected %0d", seen_code[addr], addr,
                            expected_code));
          else
            check(seen_code[addr] <= 0, $sformatf("end code inside a write at %0h", addr));
        end
      end
    end
    issued.delete();
    uncertain.delete();
    seen_count.delete();
    seen_code.delete();
  endtask

  // ---------------------------------------------------------------------------
  // Records

  // Every record taken with evt_send low, and every part-abort or late-abort
  // record sent, is announced on evt_passed exactly once, with its own kind and
  // sequence number, and no other record is announced. The first cycles before
  // the core reset takes hold are not judged, since the state starts random.
  logic [11:0] held_expected[$];
  bit          core_started = 1'b0;

  always @(posedge clk_core) begin
    if (evt_valid && evt_ready && (!evt_send || evt_data[3:0] inside {4'd3, 4'd4}))
      held_expected.push_back({evt_data[3:0], evt_data[31:24]});
    if (evt_passed && core_started) begin
      int found;
      found = -1;
      foreach (held_expected[i])
        if (found < 0 && held_expected[i] == {evt_passed_kind, evt_passed_seq}) found = i;
      check(found >= 0, $sformatf("evt_passed for kind %0d seq %02x, which is not held",
                                  evt_passed_kind, evt_passed_seq));
      if (found >= 0) held_expected.delete(found);
    end
  end

  task automatic push_record(input logic [127:0] data, input bit ordered,
                             input bit send = 1'b1);
    @(posedge clk_core);
    evt_valid   <= 1'b1;
    evt_data    <= data;
    evt_ordered <= ordered;
    evt_send    <= send;
    forever begin
      @(negedge clk_core);
      if (evt_ready) break;
    end
    @(posedge clk_core);
    evt_valid <= 1'b0;
  endtask

  // completion word 0 with part statuses (15 for unused parts)
  function automatic logic [63:0] completion(input logic [7:0] seq, input logic [1:0] alg,
                                             input logic [3:0] ring0, input logic [3:0] ring1,
                                             input logic [3:0] ring2, input logic [3:0] ring3,
                                             input logic [3:0] rd);
    return {22'd0, alg, 4'd0, 4'd0, seq, ring0, ring1, ring2, ring3, rd, 4'd1};
  endfunction

  function automatic longint find_packet(input logic [3:0] kind, input logic [7:0] tag,
                                         input longint from);
    foreach (sent_log[i])
      if (sent_log[i].index >= from && sent_log[i].kind == kind && sent_log[i].tag == tag)
        return sent_log[i].index;
    return -1;
  endfunction

  function automatic longint last_packet(input logic [3:0] kind, input logic [7:0] tag);
    longint found;
    found = -1;
    foreach (sent_log[i])
      if (sent_log[i].kind == kind && sent_log[i].tag == tag) found = sent_log[i].index;
    return found;
  endfunction

  // Held records come back on evt_passed. At that moment every write of their
  // collective that the engine took must have left the port.
  typedef struct {
    logic [3:0] kind;
    logic [7:0] seq;
    bit         complete;
  } passed_t;

  passed_t passed_log[$];

  function automatic bit writes_out(input logic [7:0] seq);
    foreach (issued[i])
      if (issued[i].seq == seq && !issued[i].dropped)
        for (int k = 0; k < issued[i].beats; k++)
          if (!seen_count.exists(issued[i].addr + 40'(8 * k))) return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk_core)
    if (evt_passed) passed_log.push_back('{evt_passed_kind, evt_passed_seq,
                                           writes_out(evt_passed_seq)});

  function automatic int passed_index(input logic [7:0] seq);
    foreach (passed_log[i]) if (passed_log[i].seq == seq) return i;
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Helpers

  task automatic host_cycles(input int count);
    repeat (count) @(posedge clk_host);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic bit clients_idle();
    for (int c = 0; c < 5; c++)
      if (read_queue[c].size() != 0 || read_expect[c].size() != 0 || rd_req_valid[c]
          || write_queue[c].size() != 0 || write_busy[c] || wr_req_valid[c])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void show_state();
    for (int c = 0; c < 5; c++)
      $display("  client %0d: reads queued %0d expected %0d, writes queued %0d busy %b sent %0d",
               c, read_queue[c].size(), read_expect[c].size(), write_queue[c].size(),
               write_busy[c], write_sent[c]);
    $display("  ring writer %0d client %0d left %0d words %0d space %b open %b; rd writer %0d space %b; wr_data_valid %b ready %b req %b/%b",
             dut.u_dma.u_ring_writer.state, dut.u_dma.u_ring_writer.client, dut.u_dma.u_ring_writer.left,
             dut.u_dma.u_ring_writer.words, dut.u_dma.ring_space, dut.u_dma.open, dut.u_dma.u_rd_writer.state,
             dut.u_dma.rd_space, wr_data_valid, wr_data_ready, wr_req_valid, wr_req_ready);
    $display("  dma in_valid %b; rx expect %0d head tag %02x next tag %02x open %0d reserved %0d",
             dut.u_dma.in_valid, dut.u_packet.u_rx.expect_count, dut.u_packet.u_rx.head_tag,
             dut.u_packet.u_rx.request_tag, dut.u_packet.u_rx.open_kind, dut.u_packet.u_rx.reserved);
    $display("  tx source %0d left %0d ring count %0d rd count %0d cont %b",
             dut.u_packet.u_tx.source, dut.u_packet.u_tx.left, dut.u_packet.u_tx.ring_count,
             dut.u_packet.u_tx.rd_count, dut.u_packet.u_tx.cont_valid);
    $display("  accelerator: packets %0d left %0d pending %0d responses %0d in_packet %b",
             acc_lengths.size(), acc_left, pending.size(), responses.size(), in_packet);
  endfunction

  task automatic wait_clients();
    while (!clients_idle()) @(posedge clk_core);
  endtask

  // Waits until nothing is left to do anywhere and the port has been quiet a while
  task automatic wait_idle(input int limit = 200000);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 300 && waited < limit) begin
      @(posedge clk_host);
      waited++;
      if (clients_idle() && acc_lengths.size() == 0 && acc_left == 0 && pending.size() == 0
          && (responses.size() == 0 || loose_responses) && !in_packet && !hp_tx_ctl
          && !evt_valid)
        quiet++;
      else quiet = 0;
    end
    check(waited < limit, "traffic drained");
    if (waited >= limit) show_state();
  endtask

  // Random pause of the engine's output, never longer than 1 us
  bit tx_pause_random = 1'b0;
  bit random_pause_on = 1'b0;
  initial forever begin
    #($urandom_range(200, 3000) * 0.1);
    if (tx_pause_random) begin
      random_pause_on = 1'b1;
      hp_tx_pause = 1'b1;
      #($urandom_range(10, 990) * 1.0 + 0.37);
      hp_tx_pause = 1'b0;
      random_pause_on = 1'b0;
    end
  end

  task automatic stop_random_pause();
    tx_pause_random = 1'b0;
    wait (!random_pause_on);
  endtask

  task automatic random_traffic(input int reads, input int writes, input int registers,
                                input logic [7:0] seq_base);
    for (int c = 0; c < 5; c++) begin
      for (int i = 0; i < reads; i++) queue_read(c, $urandom_range(1, 128));
      for (int i = 0; i < writes; i++)
        queue_write(c, $urandom_range(1, 128), 8'(seq_base + 8'(c)));
    end
    for (int i = 0; i < registers; i++) begin
      logic [11:0] addr;
      addr = $urandom_range(1) != 0 ? 12'h018 : 12'h040 + 12'(8 * $urandom_range(0, 2));
      if ($urandom_range(2) == 0) send_reg_write({28'd0, addr}, mix({32'd7, 20'(i), addr}), 1'b1);
      else send_reg_read({28'd0, addr}, 2'd0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  task automatic test_registers();
    int errors_before;
    test_name = "registers";
    errors_before = int'(host_errors);
    send_reg_read(40'h000, 2'd0, 1'b0, 1'b1);
    wait_idle();
    send_reg_write(40'h018, 64'h0123_4567_89AB_CDEF, 1'b1);
    send_reg_read(40'h018, 2'd0);
    send_reg_read(40'h030, 2'd2);
    send_reg_read(40'h004, 2'd2);
    send_reg_read(40'h1000, 2'd2);
    send_reg_read(40'h8_0000_0008, 2'd2);
    send_reg_write(40'h030, 64'h5555, 1'b0);
    send_reg_read(40'h340, 2'd0);
    send_reg_read(40'h0F8, 2'd2);
    send_reg_read(40'h1F8, 2'd0);
    send_reg_read(40'h328, 2'd2);
    wait_idle();
    check(int'(host_errors) == errors_before + 1,
          $sformatf("HOST_ERRORS %0d after a write to a missing register, expected %0d",
                    host_errors, errors_before + 1));
  endtask

  task automatic test_random_dma();
    int errors_before;
    test_name = "random DMA";
    errors_before = int'(host_errors);
    tx_pause_random = 1'b1;
    gap_percent = 20;
    random_traffic(24, 24, 60, 8'h10);
    wait_idle();
    stop_random_pause();
    check_writes();
    check(int'(host_errors) == errors_before, "no host errors in clean traffic");
  endtask

  task automatic test_completion_order();
    longint mark;
    test_name = "completion order";
    tx_pause_random = 1'b1;
    mark = packet_index;
    for (int i = 0; i < 4; i++) queue_write(1, $urandom_range(20, 128), 8'h21);
    for (int i = 0; i < 3; i++) queue_write(4, $urandom_range(20, 128), 8'h22);
    wait_clients();
    push_record({64'd1234, completion(8'h21, 2'd1, 4'd15, 4'd0, 4'd15, 4'd15, 4'd15)}, 1'b1);
    push_record({64'd5678, completion(8'h22, 2'd2, 4'd15, 4'd15, 4'd15, 4'd15, 4'd0)}, 1'b1);
    wait_idle();
    stop_random_pause();
    check(find_packet(4'd7, 8'h21, mark) > last_packet(4'd6, 8'h21),
          "ring completion after its last result write");
    check(find_packet(4'd7, 8'h22, mark) > last_packet(4'd6, 8'h22),
          "recursive-doubling completion after its last result write");
    check_writes();
  endtask

  // The first packet once the engine may send again
  function automatic sent_t first_after(input longint mark);
    foreach (sent_log[i]) if (sent_log[i].index >= mark) return sent_log[i];
    return '{default: '0};
  endfunction

  task automatic test_rd_first();
    longint mark;
    sent_t  first;
    test_name = "recursive doubling first";
    hp_tx_pause = 1'b1;
    for (int c = 0; c < 4; c++) queue_write(c, 64, 8'h30 + 8'(c));
    wait_clients();
    queue_write(4, 8, 8'h90);
    wait_clients();
    host_cycles(40);
    mark = packet_index;
    hp_tx_pause = 1'b0;
    wait_idle();
    first = first_after(mark);
    check(first.kind == 4'd6 && first.tag == 8'h90,
          $sformatf("first packet after the pause is type %0d tag %02x", first.kind, first.tag));
    check_writes();
  endtask

  // A recursive-doubling read must not wait behind ring data in the port. Ring
  // client 0 asks for 1280 words and takes none of them. The port may take only
  // the 1024 that fit its ring inbound queue, and a read of client 4 answered
  // after them must still reach the client within 40 clk_core cycles (533 ns) of
  // its last word on the pins.
  task automatic test_rd_read_past_ring();
    realtime gap;
    int      errors_before;
    test_name = "recursive-doubling read past ring data";
    wait_idle();
    errors_before = int'(host_errors);
    read_hold[0] = 1'b1;
    for (int i = 0; i < 10; i++) queue_read(0, 128);
    host_cycles(3000);
    wait (pending.size() == 0 && acc_lengths.size() == 0 && acc_left == 0);
    host_cycles(200);
    check(read_expect[0].size() <= 1024,
          $sformatf("%0d ring words taken with client 0 stalled", read_expect[0].size()));

    rd_answer_end = 0;
    read_done[4]  = 0;
    queue_read(4, 16, 1'b1);
    fork
      wait (read_queue[4].size() == 0 && !rd_req_valid[4] && read_expect[4].size() == 0
            && rd_answer_end > 0);
      host_cycles(20000);
    join_any
    disable fork;
    check(rd_answer_end > 0, "client 4 answer sent while client 0 holds ready low");
    check(read_expect[4].size() == 0,
          $sformatf("client 4 read done while client 0 holds ready low, %0d beats missing",
                    read_expect[4].size()));
    if (read_expect[4].size() == 0 && rd_answer_end > 0) begin
      gap = read_done[4] - rd_answer_end;
      check(gap <= 40 * 13.334,
            $sformatf("client 4 got its last beat %0.1f ns after its last word on the pins", gap));
      $display("[%s] pins to client 4: %0.1f ns", test_name, gap);
    end

    read_hold[0] = 1'b0;
    wait_idle();
    check(int'(host_errors) == errors_before, "no host errors with a ring client stalled");
  endtask

  // Ring read data must reach its client at one word per clk_core cycle, because
  // the pins deliver it faster than that. Client 0 reads 1020 words with ready held
  // high and the accelerator answering without gaps. After the first 64 words a
  // word must arrive on all but a few cycles, which the answers' latency may take.
  task automatic test_inbound_rate();
    longint span;
    int     gap_before;
    int     ready_before;
    test_name = "inbound rate";
    wait_idle();
    gap_before    = gap_percent;
    ready_before  = ready_percent;
    gap_percent   = 0;
    ready_percent = 100;
    rate_beats.delete();
    rate_watch = 1'b1;
    for (int i = 0; i < 4; i++) queue_read(0, 255);
    wait (read_queue[0].size() == 0 && !rd_req_valid[0] && read_expect[0].size() == 0);
    rate_watch = 1'b0;
    check(rate_beats.size() == 1020,
          $sformatf("client 0 got %0d of 1020 words", rate_beats.size()));
    if (rate_beats.size() == 1020) begin
      span = rate_beats[1019] - rate_beats[64];
      check(span <= 955 + 32,
            $sformatf("955 words after the 64th took %0d clk_core cycles", span));
      $display("[%s] 955 words after the 64th in %0d clk_core cycles", test_name, span);
    end
    gap_percent   = gap_before;
    ready_percent = ready_before;
    wait_idle();
  endtask

  task automatic test_event_bypass();
    longint mark;
    sent_t  first;
    test_name = "event bypass";
    hp_tx_pause = 1'b1;
    queue_write(0, 64, 8'h34);
    queue_write(2, 64, 8'h35);
    queue_write(4, 16, 8'h91);
    wait_clients();
    push_record({64'd0, 64'h0000_0000_0000_1102}, 1'b0);
    host_cycles(40);
    mark = packet_index;
    hp_tx_pause = 1'b0;
    wait_idle();
    first = first_after(mark);
    check(first.kind == 4'd7 && first.w0 == 64'h1102,
          $sformatf("first packet after the pause is type %0d", first.kind));
    check_writes();
  endtask

  task automatic test_cut();
    test_name = "ring writes cut";
    rd_active = 1'b1;
    max_ring_words = 16;
    host_cycles(20);
    queue_write(2, 64, 8'h36);
    queue_write(3, 100, 8'h37);
    queue_write(4, 40, 8'h92);
    pieces_of_16 = 0;
    wait_idle();
    check(pieces_of_16 >= 4, $sformatf("%0d ring pieces of 16 words", pieces_of_16));
    check_writes();
    rd_active = 1'b0;
    max_ring_words = 64;
  endtask

  task automatic test_discard();
    longint mark;
    test_name = "discard";

    // unordered record for a ring part aborted with writes still queued
    hp_tx_pause = 1'b1;
    queue_write(0, 40, 8'h40, 1'b1);
    queue_write(0, 40, 8'h40, 1'b1);
    queue_write(2, 20, 8'h41);
    wait_clients();
    mark = packet_index;
    push_record({64'd99, completion(8'h40, 2'd1, 4'd1, 4'd15, 4'd15, 4'd15, 4'd15)}, 1'b0);
    host_cycles(40);
    hp_tx_pause = 1'b0;
    wait_idle();
    check(find_packet(4'd7, 8'h40, mark) >= 0, "abort record sent");
    check(find_packet(4'd6, 8'h40, mark) < 0, "no write of the aborted part");
    // the entry is gone once the marker has passed, even for an older sequence number
    queue_write(0, 30, 8'h3F);
    wait_idle();
    check_writes();

    // ordered record for a ring part that ended with ECC
    hp_tx_pause = 1'b1;
    queue_write(3, 30, 8'h50, 1'b1);
    queue_write(3, 30, 8'h50, 1'b1);
    wait_clients();
    mark = packet_index;
    push_record({64'd98, completion(8'h50, 2'd1, 4'd15, 4'd15, 4'd15, 4'd4, 4'd15)}, 1'b1);
    host_cycles(40);
    hp_tx_pause = 1'b0;
    wait_idle();
    check(find_packet(4'd7, 8'h50, mark) >= 0, "ordered abort record sent");
    check(find_packet(4'd6, 8'h50, mark) < 0, "no write of the part after its record");
    queue_write(3, 30, 8'h4F);
    wait_idle();
    check_writes();

    // recursive doubling aborted
    hp_tx_pause = 1'b1;
    queue_write(4, 50, 8'h60, 1'b1);
    wait_clients();
    mark = packet_index;
    push_record({64'd97, completion(8'h60, 2'd2, 4'd15, 4'd15, 4'd15, 4'd15, 4'd1)}, 1'b0);
    host_cycles(40);
    hp_tx_pause = 1'b0;
    wait_idle();
    check(find_packet(4'd7, 8'h60, mark) >= 0, "recursive-doubling abort record sent");
    check(find_packet(4'd6, 8'h60, mark) < 0, "no recursive-doubling write after the abort");
    queue_write(4, 20, 8'h5F);
    wait_idle();
    check_writes();
  endtask

  task automatic test_held_records();
    longint mark;
    int     found;
    test_name = "held records";
    passed_log.delete();

    // ring and recursive-doubling completions held behind their writes
    hp_tx_pause = 1'b1;
    held_expected.delete();
    queue_write(1, 50, 8'h44);
    queue_write(1, 50, 8'h44);
    queue_write(4, 30, 8'h46);
    wait_clients();
    mark = packet_index;
    push_record({64'd11, completion(8'h44, 2'd1, 4'd15, 4'd0, 4'd15, 4'd15, 4'd15)}, 1'b1, 1'b0);
    push_record({64'd12, completion(8'h46, 2'd2, 4'd15, 4'd15, 4'd15, 4'd15, 4'd0)}, 1'b1, 1'b0);
    queue_write(2, 30, 8'h47);
    wait_clients();
    push_record({64'd13, completion(8'h47, 2'd1, 4'd15, 4'd15, 4'd0, 4'd15, 4'd15)}, 1'b1, 1'b0);
    host_cycles(60);
    check(passed_log.size() == 0, "held records wait while their writes cannot leave");
    hp_tx_pause = 1'b0;
    wait_idle();
    found = passed_index(8'h44);
    check(found >= 0 && passed_log[found].complete && passed_log[found].kind == 4'd1,
          "ring completion announced after its writes left");
    check(found >= 0 && found < passed_index(8'h47) && passed_log[passed_index(8'h47)].complete,
          "held ring completions announced in queue order");
    found = passed_index(8'h46);
    check(found >= 0 && passed_log[found].complete, "recursive-doubling completion announced after its writes left");
    check(find_packet(4'd7, 8'h44, mark) < 0 && find_packet(4'd7, 8'h46, mark) < 0
          && find_packet(4'd7, 8'h47, mark) < 0, "held records are not sent");
    check(held_expected.size() == 0, "every held record announced");
    check_writes();

    // a part-abort record held for COMPLETION still discards the part's writes
    hp_tx_pause = 1'b1;
    queue_write(2, 40, 8'h45, 1'b1);
    queue_write(3, 20, 8'h45);
    wait_clients();
    mark = packet_index;
    push_record({64'd0, completion(8'h45, 2'd1, 4'd15, 4'd15, 4'd1, 4'd14, 4'd15) & ~64'hF
                 | 64'd3}, 1'b0, 1'b0);
    host_cycles(60);
    found = passed_index(8'h45);
    check(found >= 0 && passed_log[found].kind == 4'd3, "part-abort record announced at once");
    check(held_expected.size() == 0, "the part-abort record announced once");
    hp_tx_pause = 1'b0;
    wait_idle();
    check(find_packet(4'd6, 8'h45, mark) >= 0, "the other part of the collective still writes");
    check_writes();
  endtask

  task automatic test_rx_pause();
    int errors_before;
    test_name = "receive pause";
    errors_before = int'(host_errors);
    rx_pause_seen = 1'b0;
    gap_percent = 0;
    reaction = 8;
    // The engine cannot answer while paused, so its register queue fills
    hp_tx_pause = 1'b1;
    for (int i = 0; i < 60; i++) send_reg_read(40'h018, 2'd0);
    repeat (6) begin
      host_cycles(95);
      hp_tx_pause = 1'b0;
      host_cycles(3);
      hp_tx_pause = 1'b1;
    end
    hp_tx_pause = 1'b0;
    wait_idle();
    check(rx_pause_seen, "hp_rx_pause rose for a full register queue");
    check(int'(host_errors) == errors_before, "nothing lost with the accelerator inside the bound");

    test_name = "receive pause ignored";
    errors_before = int'(host_errors);
    ignore_pause = 1'b1;
    loose_responses = 1'b1;
    responses_seen = 0;
    hp_tx_pause = 1'b1;
    for (int i = 0; i < 60; i++) send_reg_read(40'h018, 2'd0);
    wait (acc_lengths.size() == 0);
    host_cycles(20);
    hp_tx_pause = 1'b0;
    wait_idle();
    check(int'(host_errors) - errors_before == responses.size(),
          $sformatf("lost reads %0d counted as %0d", responses.size(),
                    int'(host_errors) - errors_before));
    check(responses.size() > 0, "reads past the bound were lost");
    check(responses_seen + responses.size() == 60, "every read answered or counted");
    responses.delete();
    loose_responses = 1'b0;
    ignore_pause = 1'b0;
    gap_percent = 10;
  endtask

  task automatic test_malformed();
    int errors_before;
    int pulses_before;
    int expected;
    test_name = "malformed packets";
    errors_before = int'(host_errors);
    pulses_before = error_pulses;
    expected = 0;

    // unused types, with their words
    acc_packet('{{4'd0, 8'd0, 10'd3, 2'd0, 40'h18}, 64'd1, 64'd2, 64'd3});
    acc_packet('{{4'd3, 8'd5, 10'd1, 2'd0, 40'h18}, 64'd4});
    acc_packet('{{4'd8, 8'd0, 10'd0, 2'd0, 40'h0}});
    acc_packet('{{4'd15, 8'd0, 10'd1, 2'd0, 40'h0}, 64'd5});
    expected += 4;

    // a data word after a complete register write
    send_reg_write(40'h040, 64'hAAAA, 1'b1);
    acc_stray(64'hBAD);
    expected += 1;

    // register writes with a wrong count, cut short, to a missing register and to a
    // misaligned address
    acc_packet('{{4'd1, 8'd0, 10'd2, 2'd0, 40'h040}, 64'h1, 64'h2});
    acc_packet('{{4'd1, 8'd0, 10'd1, 2'd0, 40'h040}});
    send_reg_write(40'h038, 64'h3, 1'b0);
    send_reg_write(40'h042, 64'h4, 1'b0);
    expected += 4;
    send_reg_read(40'h040, 2'd0);

    // register read with a data word
    responses.push_back('{next_reg_tag, 40'h018, 2'd3, 64'd0, 1'b0, 1'b0});
    acc_packet('{{4'd2, next_reg_tag, 10'd1, 2'd0, 40'h018}, 64'd6});
    next_reg_tag = next_reg_tag + 1'b1;
    expected += 1;

    // read data with no request outstanding
    acc_packet('{{4'd5, 8'hEE, 10'd2, 2'd0, 40'h0}, 64'd7, 64'd8});
    expected += 1;
    wait_idle();

    // answers shorter, longer, cut short and empty
    answer_delta = 4;
    answer_mode = A_SHORT;
    poison_budget[1] = 4;
    queue_read(1, 10, 1'b1);
    wait_idle();
    check(poison_budget[1] == 0, $sformatf("short answer filled with four poisoned words, %0d left", poison_budget[1]));
    answer_delta = 3;
    answer_mode = A_LONG;
    queue_read(2, 5, 1'b1);
    wait_idle();
    answer_delta = 5;
    answer_mode = A_CUT;
    poison_budget[3] = 5;
    queue_read(3, 12, 1'b1);
    wait (pending.size() > 0);
    send_reg_read(40'h018, 2'd0);
    wait_idle();
    check(poison_budget[3] == 0, "cut answer filled with five poisoned words");
    answer_mode = A_EMPTY;
    poison_budget[0] = 4;
    queue_read(0, 4, 1'b1);
    wait_idle();
    check(poison_budget[0] == 0, "empty answer filled with four poisoned words");
    expected += 4;

    check(int'(host_errors) - errors_before == expected,
          $sformatf("HOST_ERRORS rose by %0d, expected %0d", int'(host_errors) - errors_before,
                    expected));
    check(error_pulses - pulses_before == expected,
          $sformatf("%0d error pulses, expected %0d", error_pulses - pulses_before, expected));
  endtask

  // A part that ends with reads outstanding pulses rd_void, and none of their
  // words may reach it afterwards. The client's ready is held low around the
  // pulse, so no word is taken in the cycle of the pulse itself.
  task automatic void_reads(input int client);
    read_hold[client] = 1'b1;
    core_cycles(2);
    rd_void[client] <= 1'b1;
    core_cycles(1);
    rd_void[client] <= 1'b0;
    case (client)
      0:       read_expect[0].delete();
      1:       read_expect[1].delete();
      2:       read_expect[2].delete();
      3:       read_expect[3].delete();
      default: read_expect[4].delete();
    endcase
    core_cycles(2);
    read_hold[client] = 1'b0;
  endtask

  // Void reads in three states: answered only after the pulse, already in the
  // inbound queue behind a client that holds its ready low, and never answered.
  // The void words must be dropped without a host error, and every other read,
  // the void clients' next ones included, must arrive whole.
  task automatic test_read_void();
    int errors_before;
    test_name = "void reads";
    wait_idle();
    errors_before = int'(host_errors);

    hold_answers = 1'b1;
    queue_read(1, 32, 1'b1);
    wait (read_queue[1].size() == 0 && !rd_req_valid[1] && pending.size() == 1);
    void_reads(1);
    queue_read(0, 40);
    queue_read(1, 24, 1'b1);
    queue_read(4, 16, 1'b1);
    host_cycles(200);
    hold_answers = 1'b0;
    wait_idle();

    read_hold[3] = 1'b1;
    queue_read(3, 48, 1'b1);
    wait (read_queue[3].size() == 0 && !rd_req_valid[3] && pending.size() == 0
          && acc_lengths.size() == 0 && acc_left == 0);
    host_cycles(100);
    void_reads(3);
    for (int c = 0; c < 5; c++) queue_read(c, $urandom_range(8, 64), 1'b1);
    wait_idle();

    queue_read(2, 20, 1'b1);
    lost_read[read_queue[2][0].addr] = 1'b1;
    wait (lost_read.size() == 0 && read_queue[2].size() == 0 && !rd_req_valid[2]);
    host_cycles(100);
    void_reads(2);
    for (int i = 0; i < 3; i++)
      for (int c = 0; c < 5; c++) queue_read(c, $urandom_range(1, 128));
    wait_idle();
    check(int'(host_errors) == errors_before,
          $sformatf("HOST_ERRORS rose by %0d with void reads", int'(host_errors) - errors_before));
  endtask

  task automatic test_host_reset();
    longint released;
    logic [7:0] tag;
    test_name = "host reset";
    for (int c = 0; c < 5; c++) poison_budget[c] = 1000;
    tx_pause_random = 1'b1;
    random_traffic(4, 4, 10, 8'h70);
    host_cycles(400);

    // accelerator resets the host domain in mid-traffic, and forgets its reads
    host_reset = 1'b1;
    acc_flush();
    pending.delete();
    responses.delete();
    host_cycles(3);
    for (int i = 0; i < 30; i++) begin
      host_cycles(1);
      check(hp_rx_pause && !hp_tx_ctl, "hp_rx_pause high and hp_tx_ctl low in a host reset");
    end
    // writes that were still queued in the engine are lost with it
    shadow = control_regs;
    foreach (issued[i]) uncertain.push_back(issued[i]);
    issued.delete();
    for (int c = 0; c < 5; c++) if (write_busy[c]) uncertain.push_back(write_active[c]);
    host_reset = 1'b0;
    wait (rst_host_n);
    released = host_cycle;

    // a register read in the first cycle in which hp_rx_pause is low
    tag = next_reg_tag;
    eager = 1'b1;
    send_reg_read(40'h018, 2'd0);
    wait (!hp_rx_pause);
    check(host_cycle - released <= 256,
          $sformatf("hp_rx_pause fell %0d cycles after the release", host_cycle - released));
    host_cycles(2);
    check(header_sent_cycle.exists(tag) && header_sent_cycle[tag] <= host_cycle,
          "first access sent as hp_rx_pause fell");
    eager = 1'b0;
    wait_idle();
    stop_random_pause();

    // the writes in flight at the reset may be lost; everything after must be whole
    seen_count.delete();
    seen_code.delete();
    issued.delete();
    for (int c = 0; c < 5; c++) poison_budget[c] = 0;
    random_traffic(3, 3, 6, 8'h78);
    wait_idle();
    check_writes();
  endtask

  task automatic test_core_reset();
    longint     released;
    logic [7:0] tag;
    test_name = "core reset";
    tx_pause_random = 1'b1;
    random_traffic(4, 4, 0, 8'h7A);
    host_cycles(500);

    // Reads around the reset edge get either answer. Reads that arrive inside the
    // reset get "not ready" from the host side, and reads still outstanding on
    // memory are answered by the accelerator and dropped.
    for (int i = 0; i < 3; i++) send_reg_read(40'h018, 2'd1, 1'b1);
    host_cycles(2);
    core_reset = 1'b1;
    host_cycles(40);
    ignore_pause = 1'b1;
    for (int i = 0; i < 4; i++) send_reg_read(40'h018, 2'd1);
    // late read answers are held back from here, so that nothing is queued ahead
    // of the first access after the reset
    hold_answers = 1'b1;
    wait (acc_lengths.size() == 0 && acc_left == 0);
    ignore_pause = 1'b0;
    host_cycles(150);
    check(hp_rx_pause, "hp_rx_pause high in a core reset");
    shadow.delete();

    // a register read in the first cycle in which hp_rx_pause is low
    tag = next_reg_tag;
    eager = 1'b1;
    send_reg_read(40'h018, 2'd0);
    core_reset = 1'b0;
    wait (rst_core_n);
    released = host_cycle;
    check(host_errors == 32'd0, "HOST_ERRORS zero after a core reset");
    wait (!hp_rx_pause);
    check(host_cycle - released <= 256,
          $sformatf("hp_rx_pause fell %0d cycles after the release", host_cycle - released));
    host_cycles(2);
    check(header_sent_cycle.exists(tag) && header_sent_cycle[tag] <= host_cycle,
          "first access sent as hp_rx_pause fell");
    eager = 1'b0;
    hold_answers = 1'b0;
    wait_idle();
    stop_random_pause();
    seen_count.delete();
    seen_code.delete();
    issued.delete();
    random_traffic(3, 3, 6, 8'h7F);
    wait_idle();
    check_writes();
  endtask

  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("latency=%d", answer_latency)) answer_latency = 40;
    for (int c = 0; c < 5; c++) begin
      poison_budget[c] = 0;
      poisoned[c] = 0;
      write_busy[c] = 1'b0;
      writes_done[c] = 0;
    end
    #200;
    core_reset   = 1'b0;
    core_started = 1'b1;
    #50;
    host_reset = 1'b0;
    wait (!hp_rx_pause);
    host_cycles(10);

    test_registers();
    test_random_dma();
    test_completion_order();
    test_rd_first();
    test_rd_read_past_ring();
    test_inbound_rate();
    test_event_bypass();
    test_cut();
    test_discard();
    test_held_records();
    test_rx_pause();
    test_malformed();
    test_read_void();
    test_host_reset();
    test_core_reset();

    $display("last header after hp_tx_pause began in cycle %0d", latest_header);
    $display("%0d passed, %0d failed", passed, failed);
    host_port_tb_exit(failed == 0 && passed > 0 ? 0 : 1);
  end

  initial begin
    #5ms;
    fail("time-out");
    show_state();
    $display("  hp_rx_pause %b rst_core_n %b host_ready %b hold %b", hp_rx_pause, rst_core_n,
             host_ready, hold_answers);
    $display("%0d passed, %0d failed", passed, failed);
    host_port_tb_exit(1);
  end

endmodule
