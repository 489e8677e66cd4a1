// Accelerator model: host port driver and monitor with its own memory
//
// Words go out on our own 100 MHz clock, low half and valid on the rising edge
// and high half and start on the falling one, and hp_rx_clk is that clock a
// quarter period later, so its edges sit in the middle of each half. Register
// requests come from the package queues, memory read requests are answered in
// order after a random latency from the C++ memory, and writes, records and
// register responses are checked and handed back through the package.
module accelerator (
  input  int          node,
  input  logic        clk,
  input  logic        clk_90,

  output logic        hp_rx_clk,
  output logic [31:0] hp_rx_data,
  output logic        hp_rx_ctl,
  input  logic        hp_rx_pause,

  input  logic        hp_tx_clk,
  input  logic [31:0] hp_tx_data,
  input  logic        hp_tx_ctl,
  output logic        hp_tx_pause,

  output logic        hp_reset_n,

  // Pattern collective
  input  int          pattern_seq,
  input  longint      pattern_dst,
  input  longint      pattern_length,
  output int          pattern_once [4],
  output int          pattern_faults
);

  import system_pkg::*;

  node_queues q;
  int stream;
  int pause_stream;

  // With initial edges emulated, every block runs once at time zero, before the
  // node's queues exist
  bit started = 1'b0;

  initial begin
    hp_rx_data = '0;
    hp_rx_ctl = 1'b0;
    #1;
    q = queues(node);
    started = 1'b1;
    stream = STREAM_ACC + node;
    pause_stream = STREAM_ACC + MAX_NODES + node;
  end

  assign hp_rx_clk = clk_90 && !host_clock_cut[node];
  assign hp_reset_n = !host_reset[node];

  // Engine in reset: from a host or board reset until hp_rx_pause falls again.
  // Packets cut short and gaps are expected then.
  bit     resetting = 1'b0;
  bit     reset_seen = 1'b0;
  longint errors_reported = 0;

  bit trace = 1'b0;
  bit trace_links = 1'b0;

  // Pattern collective: writes per destination byte, and the bytes written
  // exactly once in each quarter of the vector
  localparam longint PATTERN_WORD = 64'h5A3C_5A3C_5A3C_5A3C;
  byte unsigned pattern_writes [longint];

  initial begin
    pattern_once = '{0, 0, 0, 0};
    pattern_faults = 0;
  end

  function automatic void pattern_write(input longint address, input longint data, input int bytes);
    longint offset;
    int quarter;
    for (int k = 0; k < bytes; k++) begin
      offset = address + 64'(k) - pattern_dst;
      if (offset < 0 || offset >= pattern_length || data[8*k +: 8] != PATTERN_WORD[8*k +: 8]) begin
        pattern_faults++;
        continue;
      end
      quarter = int'(offset * 4 / pattern_length);
      if (!pattern_writes.exists(offset)) begin
        pattern_writes[offset] = 1;
        pattern_once[quarter]++;
      end else begin
        if (pattern_writes[offset] == 1) pattern_once[quarter]--;
        pattern_writes[offset]++;
        pattern_faults++;
      end
    end
  endfunction

  initial begin
    trace = $test$plusargs("trace_host");
    trace_links = $test$plusargs("trace_links");
  end

  function automatic void fault(input string text);
    if (errors_reported < 20) error($sformatf("node %0d host port: %s", node, text));
    else failed++;
    errors_reported++;
  endfunction

  always @(posedge clk) begin
    if (!started) begin
    end else if (host_reset[node] || board_reset[node]) begin
      resetting = 1'b1;
      reset_seen = 1'b1;
    end else if (reset_seen && !hp_rx_pause) begin
      resetting = 1'b0;
      reset_seen = 1'b0;
    end
    in_reset[node] = resetting;
  end

  // Read requests waiting for their answer
  typedef struct {
    int     tag;
    int     words;
    longint address;
    longint due_ps;
  } read_t;

  read_t  reads [$];
  longint last_due_ps = 0;
  bit     tag_open [256];

  // Transmit
  longint quarter_ps = 2500;
  longint last_rise_ps = 0;
  logic [15:0] pause_history = '0;
  longint out_words [$];
  int     out_index = 0;
  bit     out_read_data = 1'b0;
  int     out_tag = 0;
  longint out_address = 0;
  logic [31:0] high_half = '0;
  logic        high_start = 1'b0;

  always @(posedge clk_90) begin
    quarter_ps = $time - last_rise_ps;
    pause_history = {pause_history[14:0], hp_rx_pause};
  end

  task automatic start_packet();
    read_t read;
    request_t request;
    bit take_read;
    bit take_request;
    bit blocked;
    blocked = pause_history[rx_pause_reaction[node]];
    take_read = reads.size() != 0 && reads[0].due_ps <= $time && !blocked;
    take_request = q.requests.size() != 0 && (q.requests[0].first_access ? !hp_rx_pause : !blocked);
    if (take_read && take_request) begin
      if (random_range(stream, 0, 1) == 0) take_read = 1'b0;
      else take_request = 1'b0;
    end
    out_words.delete();
    out_index = 0;
    if (take_read) begin
      read = reads.pop_front();
      out_tag = read.tag;
      out_words.push_back(header(PKT_MEM_RDDAT, read.tag, read.words, 0, read.address));
      for (int i = 0; i < read.words; i++) out_words.push_back(0);
      out_read_data = 1'b1;
      out_address = read.address;
    end else if (take_request) begin
      request = q.requests.pop_front();
      out_words.push_back(request.header);
      if (request.has_data) out_words.push_back(request.data);
      out_read_data = 1'b0;
    end
  endtask

  always @(posedge clk) if (started) begin
    longint word;
    bit valid;
    bit start;
    longint data;
    last_rise_ps = $time;
    valid = 1'b0;
    start = 1'b0;
    word = 0;
    if (host_reset[node] || board_reset[node]) begin
      // outstanding reads are void once the engine resets
      reads.delete();
      for (int t = 0; t < 256; t++) tag_open[t] = 1'b0;
    end
    if (out_index >= out_words.size()) start_packet();
    if (out_index < out_words.size()) begin
      if (trace && out_index == 0) $display("[%0t] node %0d sends %h", $time, node, out_words[0]);
      if (out_index == 0 || stall_percent == 0 || random_range(stream, 0, 99) >= stall_percent) begin
        valid = 1'b1;
        start = out_index == 0;
        word = out_words[out_index];
        if (out_read_data && out_index > 0) begin
          void'(tb_mem_read(node, out_address + 64'(8 * (out_index - 1)), $time + quarter_ps, data));
          word = data;
          if (pattern_seq >= 0 && tb_source_coll_seq(node, out_address) == pattern_seq) word = PATTERN_WORD;
        end
        out_index++;
        if (out_read_data && out_index == out_words.size()) tag_open[out_tag] = 1'b0;
      end
    end
    hp_rx_data = word[31:0];
    hp_rx_ctl = valid;
    high_half = word[63:32];
    high_start = start;
  end

  always @(negedge clk) if (started) begin
    hp_rx_data = high_half;
    hp_rx_ctl = high_start;
  end

  // Random pause of the engine's output, at most max_pause_ns at a time. The
  // changes fall on whole nanoseconds, which the clock grid shares.
  initial begin
    hp_tx_pause = 1'b0;
    #1000;
    forever begin
      if (stall_percent == 0) #(1_000_000);
      else begin
        #(1000 * random_range(pause_stream, 200, 100 * (101 - stall_percent)));
        hp_tx_pause = 1'b1;
        #(1000 * random_range(pause_stream, 20, max_pause_ns));
        hp_tx_pause = 1'b0;
      end
    end
  end

  // Receive
  logic [31:0] low_half;
  logic        low_valid;
  int          pause_cycle = 0;
  bit          pause_was_high = 1'b0;
  longint      in_words [$];
  int          in_expected = 0;
  bit          in_packet = 1'b0;
  bit          gap_reported = 1'b0;

  always @(posedge hp_tx_clk) if (started) begin
    low_half = hp_tx_data;
    low_valid = hp_tx_ctl;
    if (hp_tx_pause) pause_cycle = pause_was_high ? pause_cycle + 1 : 0;
    pause_was_high = hp_tx_pause;
    if (!board_reset[node] && ($isunknown(hp_tx_ctl) || $isunknown(hp_rx_pause)))
      fault("unknown level on hp_tx_ctl or hp_rx_pause");
  end

  always @(negedge hp_tx_clk) if (started) begin
    longint word;
    bit start;
    word = {hp_tx_data, low_half};
    start = hp_tx_ctl;
    if (trace && low_valid) $display("[%0t] node %0d word %h start %0d", $time, node, word, start);
    if (!low_valid) begin
      if (in_packet && !resetting && !gap_reported) begin
        fault("idle cycle inside a packet");
        gap_reported = 1'b1;
      end
      if (word != 0 && !resetting && !board_reset[node]) fault("data pins not zero while idle");
    end else if (start) begin
      if (in_packet && !resetting) fault($sformatf("packet %h cut short", in_words[0]));
      if (pause_was_high && pause_cycle >= 9)
        fault($sformatf("header in cycle %0d of hp_tx_pause", pause_cycle));
      in_words.delete();
      in_words.push_back(word);
      in_expected = expected_words(word);
      in_packet = 1'b1;
      gap_reported = 1'b0;
    end else if (!in_packet) begin
      if (!resetting) fault("data word outside a packet");
    end else in_words.push_back(word);
    if (in_packet && in_words.size() == in_expected + 1) begin
      in_packet = 1'b0;
      handle_packet();
    end
  end

  function automatic int expected_words(input longint word);
    case (int'(word[63:60]))
      PKT_REG_RESP:  return 1;
      PKT_MEM_RDREQ: return 0;
      PKT_MEM_WRITE: return int'(word[51:42]);
      PKT_EVENT:     return 2;
      default:       return int'(word[51:42]);
    endcase
  endfunction

  function automatic void handle_packet();
    longint head;
    int ptype;
    int tag;
    int words;
    int code;
    longint address;
    record_t record;
    head = in_words[0];
    if (trace) $display("[%0t] node %0d receives %h", $time, node, head);
    ptype = int'(head[63:60]);
    tag = int'(head[59:52]);
    words = int'(head[51:42]);
    code = int'(head[41:40]);
    address = head[39:0];
    case (ptype)
      PKT_REG_RESP: begin
        if (words != 1) fault($sformatf("register response with %0d words", words));
        q.responses[tag] = in_words[1];
        q.response_codes[tag] = code;
      end

      PKT_MEM_RDREQ: begin
        read_t read;
        int owner;
        if (words < 1 || words > 64) fault($sformatf("read request for %0d words", words));
        if (address[2:0] != 0) fault($sformatf("read request at %h", address));
        if ((address & 'hFFF) + 8 * words > 4096) fault($sformatf("read request at %h crosses 4 KB", address));
        if (tag_open[tag]) fault($sformatf("read tag %0d reused while outstanding", tag));
        owner = tb_source_coll_seq(node, address);
        if (owner < 0) fault($sformatf("read request at %h outside every source", address));
        else if (recorded[node][owner]) fault($sformatf("read request at %h for collective %0d after its record",
                                                        address, owner));
        tag_open[tag] = 1'b1;
        read.tag = tag;
        read.words = words;
        read.address = address;
        read.due_ps = $time + 1000 * random_range(stream, mem_latency_min_ns, mem_latency_max_ns);
        if (read.due_ps < last_due_ps) read.due_ps = last_due_ps;
        last_due_ps = read.due_ps;
        reads.push_back(read);
      end

      PKT_MEM_WRITE: begin
        int bytes;
        int status;
        if (words < 1 || words > 64) fault($sformatf("memory write of %0d words", words));
        if (address[2:0] != 0) fault($sformatf("memory write at %h", address));
        if ((address & 'hFFF) + 8 * words > 4096) fault($sformatf("memory write at %h crosses 4 KB", address));
        if (recorded[node][tag]) fault($sformatf("write of collective %0d after its record", tag));
        status = 0;
        for (int i = 0; i < words; i++) begin
          bytes = i == words - 1 && code != 0 ? 2 * code : 8;
          status |= tb_mem_write(node, address + 64'(8 * i), in_words[1 + i], bytes, tag);
          if (tag == pattern_seq) pattern_write(address + 64'(8 * i), in_words[1 + i], bytes);
        end
        if (status[0]) fault($sformatf("write of %0d words at %h leaves the destination", words, address));
        if (status[1]) fault($sformatf("write at %h with tag %0d, which is not the collective of that destination",
                                       address, tag));
      end

      PKT_EVENT: begin
        if (words != 2 || address != 0) fault($sformatf("event header %h", head));
        record.word0 = in_words[1];
        record.word1 = in_words[2];
        record.time_ps = $time;
        if (record.word0[3:0] == KIND_COMPLETION) begin
          if (tag != int'(record.word0[31:24])) fault($sformatf("completion tag %0d for record %h", tag, record.word0));
          recorded[node][record.word0[31:24]] = 1'b1;
          q.records.push_back(record);
        end else if (record.word0[3:0] == KIND_LINK) begin
          if (trace_links)
            $display("[%0t] node %0d link record: link %0d up %0d, peer %0d, %0d changes", $time, node,
                     record.word0[5:4], record.word0[8], record.word0[15:12], record.word0[23:16]);
          q.link_records.push_back(record);
        end else if (record.word0[3:0] == KIND_PART_ABORT || record.word0[3:0] == KIND_LATE_ABORT) begin
          if (tag != int'(record.word0[31:24])) fault($sformatf("abort record tag %0d for record %h", tag, record.word0));
          q.abort_records.push_back(record);
        end
        else fault($sformatf("record of kind %0d", record.word0[3:0]));
        if (polled[node]) fault($sformatf("record %h pushed in polled mode", record.word0));
      end

      default: fault($sformatf("packet of type %0d from the engine", ptype));
    endcase
  endfunction

endmodule
