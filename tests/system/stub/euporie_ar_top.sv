// Stand-in for the engine's top level, for testing the system testbench on its own
//
// It has the real top's ports, clocks, host PHY and link PHYs, so the oscillators,
// host port timing and cables are exercised as with the engine. The links only
// carry IDLE words. Behind the host port a behavioural core answers registers,
// fetches each input, meets the other fifteen stubs in stub_pkg and writes the
// reference model's result after the time the vector would take at the rate
// ceiling. A reset or a lost edge ends the running parts everywhere with link down.
module euporie_ar_top #(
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

  import ar_pkg::*;
  import stub_pkg::*;

  // Clocks and resets
  logic clk_aon, clk_core, clk_host, clk_host_90;
  logic clk_tx_l, clk_tx_r, eclk_tx_l, eclk_tx_r;
  logic rst_aon_n, rst_core_n, rst_host_n, rst_tx_l_n, rst_tx_r_n;

  ar_clocks u_clocks (
    .ref_clk_l, .ref_clk_r, .hp_rx_clk, .board_reset_n, .hp_reset_n,
    .clk_aon, .clk_core, .clk_host, .clk_host_90, .clk_tx_l, .clk_tx_r, .eclk_tx_l, .eclk_tx_r,
    .rst_aon_n, .rst_core_n, .rst_host_n, .rst_tx_l_n, .rst_tx_r_n
  );

  logic [3:0] node = '0;

  always @(posedge clk_aon)
    if (!rst_aon_n) node <= node_id;

  // Links
  logic [3:0]  link_up;
  logic [3:0]  link_hold;
  logic [63:0] word_out;
  logic [63:0] word_in;
  int          word_errors [4];

`ifdef AR_WORD_CABLE
  assign cable_tx_word = word_out;
  assign word_in = cable_rx_word;
`else
  assign word_in = '0;
`endif

  for (genvar d = 0; d < 4; d++) begin : g_link
    logic        clk_rx, rst_rx_n, rx_open, tx_open, miscabled;
    logic [15:0] rx_word;
    logic        rx_word_valid, word_error, control_word;

    link_phy #(.LINK(d), .WORD_MODE(WORD_MODE)) u_phy (
      .clk_aon, .rst_aon_n, .node_id(node), .hold(link_hold[d]), .link_up(link_up[d]), .miscabled,
      .clk_tx(d < 2 ? clk_tx_l : clk_tx_r), .eclk_tx(d < 2 ? eclk_tx_l : eclk_tx_r),
      .rst_tx_n(d < 2 ? rst_tx_l_n : rst_tx_r_n),
      .tx_open, .tx_word(LW_IDLE), .retry_limit(1'b0),
      .lnk_tx_clk(lnk_tx_clk[d]), .lnk_tx_data(lnk_tx_data[4*d +: 4]),
      .lnk_rx_clk(lnk_rx_clk[d]), .lnk_rx_data(lnk_rx_data[4*d +: 4]),
      .clk_rx, .rst_rx_n, .rx_open, .rx_word, .rx_word_valid, .word_error, .control_word,
      .cable_tx_word(word_out[16*d +: 16]), .cable_rx_word(word_in[16*d +: 16])
    );

    // Every word must be IDLE, so a bit error shows as a word error
    always @(posedge clk_rx or negedge rst_rx_n)
      if (!rst_rx_n) begin
        word_error <= 1'b0;
        control_word <= 1'b0;
      end else begin
        control_word <= rx_word_valid && rx_word == LW_IDLE;
        word_error <= rx_word_valid && rx_word != LW_IDLE;
        if (rx_word_valid && rx_word != LW_IDLE) word_errors[d]++;
      end
  end

  // Host PHY
  logic        rx_valid, rx_start, tx_valid, tx_start;
  logic [63:0] rx_word, tx_word;

  host_phy u_host_phy (
    .clk_host, .clk_host_90, .rst_host_n,
    .hp_rx_data, .hp_rx_ctl, .hp_tx_clk, .hp_tx_data, .hp_tx_ctl,
    .rx_valid, .rx_start, .rx_word, .tx_valid, .tx_start, .tx_word
  );

  // Behavioural core on clk_host
  localparam int CLASSES = 5;  // register responses, records, RD writes, read requests, ring writes

  longint control = 64'h1F00;
  longint rd_threshold = 4096;
  longint watchdog = 10000;
  longint desc_src = 0, desc_dst = 0, desc_len = 0;
  longint post_src [$], post_dst [$], post_len [$], posts [$];
  // one object per class, because Verilator 5.046 loses entries of a queue
  // that is an element of an array when it is indexed by a variable
  class packet_queue;
    longint words [$];
    int     lengths [$];
  endclass

  packet_queue outbound [CLASSES];

  initial for (int k = 0; k < CLASSES; k++) outbound[k] = new;
  int     epoch = 0;
  bit     core_reset = 1'b0;
  bit     random_pause = 1'b0;
  int     stub_pause_percent = 0;
  int     errors = 0;

  function automatic void stub_error(input string text);
    errors++;
    if (errors <= 20) $display("[%0t] stub node %0d: %s", $time, node, text);
  endfunction

  function automatic void send(input int class_index, input longint words [$]);
    packet_queue target;
    target = outbound[class_index];
    target.lengths.push_back(words.size());
    foreach (words[i]) target.words.push_back(words[i]);
  endfunction

  function automatic longint head(input int ptype, input int tag, input int words, input int code,
                                  input longint address);
    return (longint'(ptype) << 60) | (longint'(tag & 'hFF) << 52) | (longint'(words & 'h3FF) << 42)
         | (longint'(code & 3) << 40) | (address & 'hFF_FFFF_FFFF);
  endfunction

  function automatic void flush(input bit void_reads);
    epoch++;
    if (void_reads)
      for (int t = 0; t < 256; t++) tag_busy[t] = 1'b0;
    posts.delete();
    post_src.delete();
    post_dst.delete();
    post_len.delete();
    for (int k = 0; k < CLASSES; k++) begin
      packet_queue target;
      target = outbound[k];
      target.words.delete();
      target.lengths.delete();
    end
    stub_pkg::abort_running('h1F);
  endfunction

  // Resets: host domain, and the soft core reset of 64 clk_aon cycles
  logic host_was_up = 1'b0;

  always @(posedge clk_host or negedge rst_host_n)
    if (!rst_host_n) begin
      if (host_was_up) flush(1'b1);
      host_was_up <= 1'b0;
    end else host_was_up <= 1'b1;

  bit core_reset_request = 1'b0;

  initial forever begin
    @(posedge clk_aon);
    if (core_reset_request) begin
      core_reset_request = 1'b0;
      core_reset_pulse();
    end
  end

  task automatic core_reset_pulse();
    core_reset = 1'b1;
    flush(1'b0);
    control = 64'h1F00;
    rd_threshold = 4096;
    watchdog = 10000;
    repeat (64) @(posedge clk_aon);
    core_reset = 1'b0;
  endtask

  always @(posedge clk_aon) begin
    for (int d = 0; d < 4; d++) begin
      link_hold[d] <= !rst_host_n || core_reset || !control[8 + d];
      if (stub_pkg::links_up[node][d] && !link_up[d]) stub_pkg::abort_running(stub_pkg::parts_of_edge(int'(node), d));
      if (stub_pkg::links_up[node][d] != link_up[d] && rst_host_n && !core_reset)
        send(1, '{head(7, 0, 2, 0, 0),
                   {48'h0, 4'(node ^ (4'd1 << d)), 3'b0, link_up[d], 2'b0, 2'(d), 4'd2}, 64'h0});
      stub_pkg::links_up[node][d] = link_up[d];
    end
  end

  // Pause of the accelerator: during resets, and at random to check that it obeys
  initial begin
    void'($value$plusargs("stub_pause_percent=%d", stub_pause_percent));
    forever begin
      repeat (200) @(posedge clk_host);
      if ($urandom_range(99) < stub_pause_percent) begin
        random_pause = 1'b1;
        repeat ($urandom_range(100, 10)) @(posedge clk_host);
        random_pause = 1'b0;
      end
    end
  end

  logic [3:0] resume_count = '0;

  initial hp_rx_pause = 1'b1;

  always @(posedge clk_host or negedge rst_host_n)
    if (!rst_host_n) begin
      hp_rx_pause <= 1'b1;
      resume_count <= '0;
    end else begin
      if (core_reset) resume_count <= '0;
      else if (resume_count != 4'hF) resume_count <= resume_count + 4'd1;
      hp_rx_pause <= core_reset || resume_count != 4'hF || random_pause;
    end

  // Receive: registers, read data, and the accelerator's pause obedience
  int     pause_run [3];
  int     in_type = 0, in_tag = 0, in_words = 0, in_count = 0;
  longint in_address = 0;
  class fetch_buffer;
    longint words [];
  endclass

  fetch_buffer tag_buffer [256];
  int     tag_base [256];
  int     tag_left [256];
  bit     tag_busy [256];
  int     tag_epoch [256];

  function automatic void reg_write_access(input longint address, input longint value);
    case (address)
      'h010: begin
        control = value & 64'h1F00;
        if (value[0]) core_reset_request = 1'b1;
      end
      'h018: rd_threshold = value > 8192 ? 8192 : value & 'h3FFF;
      'h020: watchdog = value;
      'h040: desc_src = value;
      'h048: desc_dst = value;
      'h050: desc_len = value;
      'h058: begin
        post_src.push_back(desc_src);
        post_dst.push_back(desc_dst);
        post_len.push_back(desc_len);
        posts.push_back(value);
      end
      default: ;
    endcase
  endfunction

  function automatic longint reg_read_access(input longint address, output int code);
    longint value;
    code = 0;
    value = 0;
    case (address)
      'h000: value = 64'h0000_0100_4555_4152;
      'h008: begin
        value = longint'(node) | (longint'(link_up) << 8);
        for (int r = 0; r < 4; r++) if (stub_pkg::ring_up(r)) value |= 64'h1 << (16 + r);
        if (stub_pkg::all_up()) value |= 64'h1 << 20;
      end
      'h010: value = control;
      'h018: value = rd_threshold;
      'h020: value = watchdog;
      'h040: value = desc_src;
      'h048: value = desc_dst;
      'h050: value = desc_len;
      'h060: value = 64'(16 - posts.size());
      'h200, 'h208, 'h210, 'h218: value = longint'(word_errors[address[4:3]]);
      default: code = 2;
    endcase
    return value;
  endfunction

  always @(posedge clk_host) begin
    pause_run[2] = pause_run[1];
    pause_run[1] = pause_run[0];
    pause_run[0] = hp_rx_pause ? pause_run[0] + 1 : 0;
    if (!rst_host_n || $time < 1000) begin
      in_words = 0;
      in_count = 0;
    end else if (rx_valid) begin
      if (rx_start) begin
        if (in_count < in_words) stub_error($sformatf("packet type %0d cut short", in_type));
        if (pause_run[2] >= 10) stub_error($sformatf("header in cycle %0d of hp_rx_pause", pause_run[2] - 1));
        in_type = int'(rx_word[63:60]);
        in_tag = int'(rx_word[59:52]);
        in_words = in_type == 2 ? 0 : int'(rx_word[51:42]);
        in_address = rx_word[39:0];
        in_count = 0;
        if (in_type == 2) begin
          int code;
          longint value;
          value = reg_read_access(in_address, code);
          if (core_reset) begin
            value = 0;
            code = 1;
          end
          send(0, '{head(3, in_tag, 1, code, in_address), value});
        end
      end else if (in_count < in_words) begin
        if (in_type == 1 && !core_reset) reg_write_access(in_address, rx_word);
        else if (in_type == 5 && tag_busy[in_tag]) begin
          if (tag_epoch[in_tag] == epoch) begin
            fetch_buffer target;
            target = tag_buffer[in_tag];
            target.words[tag_base[in_tag] + in_count] = rx_word;
          end
          tag_left[in_tag]--;
          if (tag_left[in_tag] == 0) tag_busy[in_tag] = 1'b0;
        end
        in_count++;
      end else stub_error("data word outside a packet");
    end
  end

  // Transmit: whole packets by class, none started from 3 cycles after pause
  logic [1:0] tx_pause_sync = '0;
  packet_queue sending;
  int         send_left = 0;

  always @(posedge clk_host or negedge rst_host_n)
    if (!rst_host_n) begin
      tx_valid <= 1'b0;
      tx_start <= 1'b0;
      tx_word <= '0;
      send_left = 0;
      tx_pause_sync <= '0;
    end else begin
      tx_pause_sync <= {tx_pause_sync[0], hp_tx_pause};
      tx_valid <= 1'b0;
      tx_start <= 1'b0;
      tx_word <= '0;
      if (send_left == 0 && !tx_pause_sync[1])
        for (int k = 0; k < CLASSES; k++) begin
          packet_queue source;
          source = outbound[k];
          if (send_left == 0 && source.lengths.size() != 0) begin
            sending = source;
            send_left = source.lengths.pop_front();
            tx_start <= 1'b1;
          end
        end
      if (send_left != 0) begin
        longint next_word;
        next_word = sending.words.pop_front();
        tx_valid <= 1'b1;
        tx_word <= next_word;
        send_left--;
      end
    end

  // Collectives, each in its own process
  function automatic longint record_word(input int coll_seq, input int used, input int aborted,
                                         input int alg);
    longint word;
    int summary;
    word = 64'h1 | (longint'(coll_seq) << 24) | (longint'(alg) << 40);
    summary = 0;
    for (int part = 0; part < 5; part++) begin
      int status;
      status = !used[part] ? 15 : aborted[part] ? 1 : 0;
      if (part == 4) word |= longint'(status) << 4;
      else word |= longint'(status) << (20 - 4 * part);
      if (summary == 0 && status != 0 && status != 15) summary = status;
    end
    return word | (longint'(summary) << 32);
  endfunction

  task automatic run(input longint src, input longint dst, input longint length, input longint post);
    int     my_epoch, fmt, op, mask, alg, seg, coll, used, rd, words, aborted, last_units;
    longint start, duration, beat, first;
    fetch_buffer fetched;
    my_epoch = epoch;
    fmt = int'(post[1:0]);
    op = int'(post[3:2]);
    mask = int'(post[7:4]);
    alg = int'(post[9:8]);
    seg = int'(post[11:10]);
    coll = int'(post[23:16]);
    rd = alg == 2 || (alg == 0 && length <= rd_threshold);
    used = rd ? 'h10 : mask;
    if (op == 3 || alg == 3 || seg == 3 || (!rd && mask == 0)) begin
      send(1, '{head(7, coll, 2, 0, 0), 64'h6_0000_0001 | (longint'(coll) << 24) | 64'hFFFFF0, 64'h0});
      return;
    end
    stub_pkg::posted[coll]++;
    words = int'((length + 7) / 8);

    // fetch, sixteen requests outstanding at most
    fetched = new;
    fetched.words = new[words];
    beat = 0;
    while (beat < words && (stub_pkg::aborted_parts[coll] & used) != used) begin
      int tag;
      int count;
      if (epoch != my_epoch) return;
      tag = -1;
      for (int t = 0; t < 16; t++) if (tag < 0 && !tag_busy[t]) tag = t;
      if (tag < 0) begin
        @(posedge clk_host);
        if (epoch != my_epoch) return;
        continue;
      end
      first = src + 8 * beat;
      count = int'((4096 - (first & 'hFFF)) / 8);
      if (count > 64) count = 64;
      if (count > words - beat) count = int'(words - beat);
      tag_busy[tag] = 1'b1;
      tag_epoch[tag] = my_epoch;
      tag_base[tag] = int'(beat);
      tag_buffer[tag] = fetched;
      tag_left[tag] = count;
      send(3, '{head(4, tag, count, 0, first)});
      beat += count;
    end
    for (int t = 0; t < 16; t++)
      while (tag_busy[t] && tag_buffer[t] == fetched && (stub_pkg::aborted_parts[coll] & used) != used) begin
        @(posedge clk_host);
        if (epoch != my_epoch) return;
      end
    if (length % 8 != 0) fetched.words[words - 1] &= (64'h1 << (8 * (length % 8))) - 1;

    // meet the others
    for (int i = 0; i < words; i++) stub_deposit(coll, int'(node), i, fetched.words[i]);
    stub_pkg::deposited[coll]++;
    start = $time;
    duration = 1_000_000 + length * 8 * 30 * 1_000_000 / (16 * 7200);
    while ((stub_pkg::deposited[coll] < stub_pkg::nodes || $time < start + duration)
           && (stub_pkg::aborted_parts[coll] & used) != used) begin
      @(posedge clk_host);
      if (epoch != my_epoch) return;
    end
    aborted = stub_pkg::aborted_parts[coll] & used;
    if (aborted != used && !stub_pkg::computed[coll]) begin
      stub_compute(coll, fmt, op, 256 << seg, mask, rd, length);
      stub_pkg::computed[coll] = 1'b1;
    end

    // results of the parts that ended well, then the record behind them
    last_units = int'(length % 8) / 2;
    beat = 0;
    while (beat < words && aborted != used) begin
      longint packet [$];
      int count;
      if (aborted[stub_word_part(coll, beat)]) begin
        beat++;
        continue;
      end
      first = dst + 8 * beat;
      count = 0;
      packet.push_back(0);
      while (beat + count < words && count < 64 && ((first + 8 * count) & 'hFFF) + 8 <= 4096
             && (count == 0 || ((first + 8 * count) & 'hFFF) != 0)
             && !aborted[stub_word_part(coll, beat + count)]) begin
        packet.push_back(stub_result(coll, beat + count));
        count++;
      end
      packet[0] = head(6, coll, count, beat + count == words ? last_units : 0, first);
      send(rd ? 2 : 4, packet);
      beat += count;
    end
    // an aborted record must not overtake read requests still queued
    if (aborted == used) begin
      packet_queue requests;
      requests = outbound[3];
      while (requests.lengths.size() != 0) begin
        @(posedge clk_host);
        if (epoch != my_epoch) return;
      end
    end
    send(aborted == used ? 1 : rd ? 2 : 4,
         '{head(7, coll, 2, 0, 0), record_word(coll, used, aborted, rd ? 2 : 1), (($time - start) / 13333)});
    stub_pkg::finished[coll]++;
  endtask

  initial forever begin
    @(posedge clk_host);
    if (rst_host_n && !core_reset && posts.size() != 0) begin
      longint src, dst, length, post;
      src = post_src.pop_front();
      dst = post_dst.pop_front();
      length = post_len.pop_front();
      post = posts.pop_front();
      fork
        automatic longint run_src = src, run_dst = dst, run_length = length, run_post = post;
        run(run_src, run_dst, run_length, run_post);
      join_none
    end
  end

endmodule
