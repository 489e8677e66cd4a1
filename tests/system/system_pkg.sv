// Shared state, controls and accelerator API of the sixteen-node testbench
package system_pkg;

  localparam int MAX_NODES = 16;
  localparam int CABLES = MAX_NODES * 4;

  // Register map
  localparam longint REG_ID              = 'h000;
  localparam longint REG_NODE            = 'h008;
  localparam longint REG_CONTROL         = 'h010;
  localparam longint REG_RD_THRESHOLD    = 'h018;
  localparam longint REG_WATCHDOG        = 'h020;
  localparam longint REG_ECC_INJECT      = 'h028;
  localparam longint REG_DESC_SRC        = 'h040;
  localparam longint REG_DESC_DST        = 'h048;
  localparam longint REG_DESC_LEN        = 'h050;
  localparam longint REG_DESC_POST       = 'h058;
  localparam longint REG_DESC_STATUS     = 'h060;
  localparam longint REG_COMPLETION      = 'h080;
  localparam longint REG_COMPLETION_TIME = 'h088;
  localparam longint REG_LINK_CRC_ERRORS = 'h200;
  localparam longint REG_ECC_CORRECTED   = 'h2C0;
  localparam longint REG_ECC_UNCORRECTED = 'h300;

  // CONTROL with every link enabled, records pushed or polled
  localparam longint CONTROL_PUSH        = 'h1F00;
  localparam longint CONTROL_POLLED      = 'h0F00;
  localparam longint CONTROL_CLEAR       = 'h2;

  localparam longint ID_MAGIC = 'h4555_4152;

  // Packet types
  localparam int PKT_REG_WRITE = 1;
  localparam int PKT_REG_READ  = 2;
  localparam int PKT_REG_RESP  = 3;
  localparam int PKT_MEM_RDREQ = 4;
  localparam int PKT_MEM_RDDAT = 5;
  localparam int PKT_MEM_WRITE = 6;
  localparam int PKT_EVENT     = 7;

  // Status codes and record kinds
  localparam int ST_OK        = 0;
  localparam int ST_LINK_DOWN = 1;
  localparam int ST_DIGEST    = 2;
  localparam int ST_REFUSED   = 3;
  localparam int ST_ECC       = 4;
  localparam int ST_WATCHDOG  = 5;
  localparam int ST_ABORTED   = 7;
  localparam int ST_UNUSED    = 15;
  localparam int KIND_COMPLETION = 1;
  localparam int KIND_LINK       = 2;
  localparam int KIND_PART_ABORT = 3;
  localparam int KIND_LATE_ABORT = 4;

  localparam int ALG_AUTO  = 0;
  localparam int ALG_RINGS = 1;
  localparam int ALG_RD    = 2;

  // C++ side: memory, inputs, scoreboard
  import "DPI-C" function void tb_configure(input int nodes, input longint seed);
  import "DPI-C" function int tb_collective_new(input int coll_seq, input int fmt, input int op,
                                                input int seg_bytes, input int ring_mask,
                                                input int alg, input longint length,
                                                input int special_rate);
  import "DPI-C" function void tb_region_add(input int coll, input int node, input int is_source,
                                             input longint base, input longint bytes);
  import "DPI-C" function void tb_collective_free(input int coll);
  import "DPI-C" function int tb_source_coll_seq(input int node, input longint addr);
  import "DPI-C" function int tb_mem_read(input int node, input longint addr, input longint time_ps,
                                          output longint data);
  import "DPI-C" function int tb_mem_write(input int node, input longint addr, input longint data,
                                           input int bytes, input int tag);
  import "DPI-C" function int tb_check_result(input int coll, input int node, input int ok_parts,
                                              input int verbose);
  import "DPI-C" function void tb_input_times(input int coll, input int node, output longint first_ps,
                                              output longint last_ps);
  import "DPI-C" function longint tb_random(input int stream);
  import "DPI-C" function real tb_wall_seconds();
  import "DPI-C" function void tb_progress(output longint served, output longint written);
  import "DPI-C" function void tb_exit(input int status);

  // Run configuration, set once at time zero by the testbench
  int     nodes = MAX_NODES;
  longint seed = 1;

  // Oscillators: 0 reference, 1 accelerator host clock
  real osc_ppm [2][MAX_NODES];
  real osc_wander_ppm [2][MAX_NODES];
  real osc_wander_us = 200.0;
  bit  osc_same_phase = 1'b0;
  real clock_grid_ps = 0.0;
  bit  ref_right_cut [MAX_NODES];
  bit  ref_left_cut [MAX_NODES];
  bit  host_clock_cut [MAX_NODES];

  // Cables, indexed by 4 * sending node + link
  real cable_delay_ps [CABLES];
  real lane_skew_ps [CABLES][4];
  real cable_error_interval_ns [CABLES];
  int  cable_errors [CABLES];
  bit  cable_pulled [CABLES];

  // Pins driven by the testbench
  bit board_reset [MAX_NODES];
  bit host_reset [MAX_NODES];

  // Accelerator behaviour
  int  stall_percent = 0;           // idle cycles inside packets and host pause
  int  max_pause_ns = 1000;
  int  mem_latency_min_ns = 200;
  int  mem_latency_max_ns = 1000;
  int  rx_pause_reaction [MAX_NODES];

  // Grid of the oscillators' edge times, 0 for exact picoseconds
  function automatic real on_grid(input real time_ps);
    return clock_grid_ps > 1.0 ? clock_grid_ps * $floor(time_ps / clock_grid_ps + 0.5) : time_ps;
  endfunction

  // Results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string name);
    if (ok) begin
      passed++;
      $display("[%0t] PASS %s", $time, name);
    end else begin
      failed++;
      $display("[%0t] FAIL %s", $time, name);
    end
  endfunction

  function automatic void error(input string name);
    check(1'b0, name);
  endfunction

  function automatic int random_range(input int stream, input int low, input int high);
    longint unsigned span;
    span = longint'(high - low + 1);
    return low + int'(longint'(longint'(tb_random(stream)) & 64'h7FFF_FFFF_FFFF_FFFF) % span);
  endfunction

  // Random streams
  localparam int STREAM_TEST  = 0;
  localparam int STREAM_SETUP = 1;
  localparam int STREAM_OSC   = 16;
  localparam int STREAM_CABLE = 64;
  localparam int STREAM_ACC   = 128;

  // Host packets
  typedef struct {
    longint header;
    longint data;
    bit     has_data;
    bit     first_access;
  } request_t;

  typedef struct {
    longint word0;
    longint word1;
    longint time_ps;
  } record_t;

  function automatic longint header(input int ptype, input int tag, input int words, input int code,
                                    input longint address);
    return (longint'(ptype) << 60) | (longint'(tag & 'hFF) << 52) | (longint'(words & 'h3FF) << 42)
         | (longint'(code & 3) << 40) | (address & 'hFF_FFFF_FFFF);
  endfunction

  // Accelerator queues, shared with the accelerator models. They sit in one
  // object per node, because Verilator 5.046 loses entries of a queue that is
  // an element of an array when it is indexed by a variable.
  class node_queues;
    request_t requests [$];
    longint   responses [int];
    int       response_codes [int];
    record_t  records [$];
    record_t  link_records [$];
    record_t  abort_records [$];
  endclass

  node_queues queues_of [MAX_NODES];
  bit         polled [MAX_NODES];
  bit         recorded [MAX_NODES][256];
  int         next_tag [MAX_NODES];
  bit         in_reset [MAX_NODES];

  function automatic node_queues queues(input int node);
    if (queues_of[node] == null) queues_of[node] = new;
    return queues_of[node];
  endfunction

  localparam longint POLL_PS = 50_000;

  // Frames sent by each node, counted from the words its link ports put on the
  // wire while frame_watch is set
  bit frame_watch = 1'b0;
  int ring_frames [MAX_NODES][4][2];        // ring, phase
  int poisoned_frames [MAX_NODES][4];       // ring
  int token_frames [MAX_NODES][4][2];       // ring, pass
  int rd_frames [MAX_NODES][4];             // step
  int first_frames [MAX_NODES][5];          // part

  function automatic void frames_clear();
    for (int n = 0; n < MAX_NODES; n++) begin
      for (int r = 0; r < 4; r++) begin
        ring_frames[n][r] = '{0, 0};
        token_frames[n][r] = '{0, 0};
        poisoned_frames[n][r] = 0;
        rd_frames[n][r] = 0;
      end
      for (int p = 0; p < 5; p++) first_frames[n][p] = 0;
    end
  endfunction

  // One frame header as it left a node
  function automatic void frame_sent(input int node, input longint frame_header);
    int vc, kind, ring, step;
    vc = int'(frame_header[63:62]);
    kind = int'(frame_header[61:60]);
    ring = int'(frame_header[42:41]);
    step = int'(frame_header[31:28]);
    if (vc == 0 && kind == 2) token_frames[node][ring][int'(frame_header[22])]++;
    else if (vc == 0) begin
      ring_frames[node][ring][int'(frame_header[32])]++;
      if (frame_header[21]) poisoned_frames[node][ring]++;
      if (kind == 1) first_frames[node][ring]++;
    end else if (vc == 1) begin
      rd_frames[node][step]++;
      if (kind == 1) first_frames[node][4]++;
    end
  endfunction

  // Register access
  task automatic reg_write(input int node, input longint address, input longint value);
    request_t request;
    node_queues q;
    request.header = header(PKT_REG_WRITE, 0, 1, 0, address);
    request.data = value;
    request.has_data = 1'b1;
    request.first_access = 1'b0;
    q = queues(node);
    q.requests.push_back(request);
  endtask

  task automatic reg_read(input int node, input longint address, output longint value,
                          output int code, input bit first_access = 1'b0,
                          input longint timeout_ps = 20_000_000);
    request_t request;
    node_queues q;
    int tag;
    longint start;
    tag = next_tag[node];
    next_tag[node] = (tag + 1) % 256;
    request.header = header(PKT_REG_READ, tag, 0, 0, address);
    request.data = 0;
    request.has_data = 1'b0;
    request.first_access = first_access;
    q = queues(node);
    q.requests.push_back(request);
    start = $time;
    while (!q.responses.exists(tag) && $time - start < timeout_ps) #(POLL_PS);
    if (q.responses.exists(tag)) begin
      value = q.responses[tag];
      code = q.response_codes[tag];
      q.responses.delete(tag);
      q.response_codes.delete(tag);
    end else begin
      value = 0;
      code = -1;
    end
  endtask

  // Collectives
  typedef struct {
    int     id;
    int     coll_seq;
    int     fmt;
    int     op;
    int     ring_mask;
    int     alg;
    int     seg_code;
    longint length;
    longint src [MAX_NODES];
    longint dst [MAX_NODES];
  } collective_t;

  longint next_address [MAX_NODES];

  function automatic longint allocate(input int node, input longint bytes);
    longint base;
    if (next_address[node] == 0) next_address[node] = 64'h10_0000_0000 + 64'(node) * 64'h1_0000_0000;
    base = next_address[node] + 64'(8 * random_range(STREAM_SETUP, 0, 511));
    next_address[node] = (base + bytes + 64'hFFFF) & ~64'hFFFF;
    return base;
  endfunction

  // Inputs are drawn by the C++ side into every node's source region.
  // special_rate is the chance of NaN, infinity, zero or subnormal in 1/65536.
  function automatic collective_t collective(input int coll_seq, input int fmt, input int op,
                                             input int ring_mask, input int alg, input int seg_code,
                                             input longint length, input int special_rate = 100);
    collective_t c;
    c.coll_seq = coll_seq;
    c.fmt = fmt;
    c.op = op;
    c.ring_mask = ring_mask;
    c.alg = alg;
    c.seg_code = seg_code;
    c.length = length;
    c.id = tb_collective_new(coll_seq, fmt, op, 256 << seg_code, ring_mask,
                             used_parts(c) == 'h10 ? ALG_RD : ALG_RINGS, length, special_rate);
    for (int n = 0; n < nodes; n++) begin
      c.src[n] = allocate(n, length);
      c.dst[n] = allocate(n, length);
      tb_region_add(c.id, n, 1, c.src[n], length);
      tb_region_add(c.id, n, 0, c.dst[n], length);
    end
    return c;
  endfunction

  function automatic longint post_word(input collective_t c);
    return longint'(c.fmt) | (longint'(c.op) << 2) | (longint'(c.ring_mask) << 4)
         | (longint'(c.alg) << 8) | (longint'(c.seg_code) << 10) | (longint'(c.coll_seq) << 16);
  endfunction

  task automatic post(input int node, input collective_t c);
    recorded[node][c.coll_seq] = 1'b0;
    reg_write(node, REG_DESC_SRC, c.src[node]);
    reg_write(node, REG_DESC_DST, c.dst[node]);
    reg_write(node, REG_DESC_LEN, c.length);
    reg_write(node, REG_DESC_POST, post_word(c));
  endtask

  // Completion record of one collective, removed from the node's list
  task automatic wait_completion(input int node, input int coll_seq, input longint timeout_ps,
                                 output record_t record, output bit found);
    longint start;
    node_queues q;
    q = queues(node);
    start = $time;
    found = 1'b0;
    while (!found) begin
      foreach (q.records[i])
        if (!found && q.records[i].word0[31:24] == coll_seq[7:0]) begin
          record = q.records[i];
          q.records.delete(i);
          found = 1'b1;
        end
      if (!found) begin
        if ($time - start >= timeout_ps) break;
        #(POLL_PS);
      end
    end
  endtask

  // Status of part p (0 to 3 rings, 4 recursive doubling) in word 0
  function automatic int part_status(input longint word0, input int part);
    return part == 4 ? int'(word0[7:4]) : int'(word0 >> (20 - 4 * part)) & 15;
  endfunction

  // Parts the collective uses, as the engine resolves the algorithm
  function automatic int used_parts(input collective_t c, input longint rd_threshold = 4096);
    bit rd;
    rd = c.alg == ALG_RD || (c.alg == ALG_AUTO && c.length <= rd_threshold);
    return rd ? 'h10 : c.ring_mask;
  endfunction

endpackage
