// Link port testbench: PHY and MAC of two nodes on a word-mode cable, with single bit errors and lost links
module link_port_tb;

  import ar_pkg::*;
  import "DPI-C" function void link_phy_tb_exit(input int code);

  localparam int LINK = 1;
  localparam int REPORT_LIMIT = 30;
  localparam real TRAIN_LIMIT_NS = 500_000.0;
  localparam real DETECT_LIMIT_NS = 2000.0;
  localparam real STUCK_WATCH_NS = 20_000.0;
  localparam real FRAMING_WINDOW_NS = 1520.0;
  localparam real HIT_LIMIT_NS = 50_000.0;
  localparam real DRAIN_LIMIT_NS = 1_000_000.0;
  localparam int MAX_BEATS [3] = '{32, 8, 4};

  // 184-byte ring frames take 99 words on the wire, so two of them fit
  // between ACK groups and put 202 words between the first one's START and
  // the next START behind the second.
  localparam int SHORT_RING_BEATS = 23;
  localparam int WORD_NS = 8;

  // Single bit errors placed on the wire. The first header word carries
  // len[8:5] in its bits 3:0, so len bit 7 is its bit 2.
  localparam logic [15:0] LEN_BIT_7 = 16'h0004;
  localparam logic [15:0] START_BIT = 16'h0020;
  localparam logic [15:0] CRC_BIT = 16'h0001;

  // ring payload whose every word reads as IDLE
  localparam logic [63:0] IDLE_BEAT = {4{LW_IDLE}};

  // Results
  int passed = 0;
  int failed = 0;
  int errors = 0;
  int reported = 0;

  task automatic error(input string message);
    errors++;
    if (reported < REPORT_LIMIT)
      $display("[%0.3f ns] ERROR: %s", now_ns(), message);
    reported++;
  endtask

  task automatic check(input string name, input bit condition, input string detail = "");
    if (condition) begin
      passed++;
      $display("PASS %s %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s %s", name, detail);
    end
  endtask

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  // Nodes: oscillator, transmit PLL, core clock and resets
  logic       ref_clk [2];
  logic       clk_tx [2];
  logic       eclk_tx [2];
  logic       lock [2];
  logic       clk_core [2];
  logic       rst_aon_n [2];
  logic       rst_tx_n [2];
  logic       rst_core_n [2];
  logic       aon_enable [2] = '{1'b0, 1'b0};
  logic       core_enable_in [2] = '{1'b0, 1'b0};
  logic [3:0] node_id [2] = '{4'd5, 4'd7};

  for (genvar n = 0; n < 2; n++) begin : g_clocks
    wire pll_op;
    wire pll_os;
    wire pll_lock;

    // 25 MHz, 50 ppm slow on A and 50 ppm fast on B
    initial begin
      ref_clk[n] = 1'b0;
      #(n * 7ns);
      forever #((n == 0 ? 20001.0 : 19999.0) * 1ps) ref_clk[n] = !ref_clk[n];
    end

    // 75 MHz, with its own offset
    initial begin
      clk_core[n] = 1'b0;
      #(n * 3ns + 1ns);
      forever #((n == 0 ? 6666.9 : 6666.4) * 1ps) clk_core[n] = !clk_core[n];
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
    reset_sync u_tx_reset (.clk(clk_tx[n]), .rst_in_n(lock[n]), .rst_out_n(rst_tx_n[n]));
    reset_sync u_core_reset (.clk(clk_core[n]), .rst_in_n(core_enable_in[n]), .rst_out_n(rst_core_n[n]));
  end

  // PHY and MAC signals, indexed by node
  logic             phy_link_up [2];
  logic             miscabled [2];
  logic             tx_open [2];
  logic [15:0]      tx_word [2];
  logic             retry_limit [2];
  logic             clk_rx [2];
  logic             rst_rx_n [2];
  logic             rx_open [2];
  logic [15:0]      rx_word [2];
  logic             rx_word_valid [2];
  logic             word_error [2];
  logic             control_word [2];
  logic             tx_clk_pin [2];
  logic [3:0]       tx_data_pin [2];
  logic             rx_clk_pin [2];
  logic [3:0]       rx_data_pin [2];
  logic [15:0]      cable_tx [2];
  logic [15:0]      cable_rx [2];

  logic             tx_valid [2][3];
  logic [2:0]       tx_ready [2];
  frame_hdr_t       tx_hdr [2][3];
  logic [63:0]      tx_data [2][3];
  logic             tx_last [2][3];
  logic [2:0]       rx_valid [2];
  logic             rx_ready [2][3];
  frame_hdr_t [2:0] rx_hdr [2];
  logic [2:0][63:0] rx_data [2];
  logic [2:0]       rx_last [2];
  logic             link_up [2];
  logic [15:0]      crc_errors [2];
  logic [15:0]      replays [2];

  for (genvar n = 0; n < 2; n++) begin : g_node
    link_phy #(.LINK(LINK), .WORD_MODE(1'b1)) u_phy (
      .clk_aon(ref_clk[n]), .rst_aon_n(rst_aon_n[n]), .node_id(node_id[n]), .hold(1'b0),
      .link_up(phy_link_up[n]), .miscabled(miscabled[n]),
      .clk_tx(clk_tx[n]), .eclk_tx(eclk_tx[n]), .rst_tx_n(rst_tx_n[n]), .tx_open(tx_open[n]),
      .tx_word(tx_word[n]), .retry_limit(retry_limit[n]),
      .lnk_tx_clk(tx_clk_pin[n]), .lnk_tx_data(tx_data_pin[n]),
      .lnk_rx_clk(rx_clk_pin[n]), .lnk_rx_data(rx_data_pin[n]),
      .clk_rx(clk_rx[n]), .rst_rx_n(rst_rx_n[n]), .rx_open(rx_open[n]), .rx_word(rx_word[n]),
      .rx_word_valid(rx_word_valid[n]), .word_error(word_error[n]), .control_word(control_word[n]),
      .cable_tx_word(cable_tx[n]), .cable_rx_word(cable_rx[n])
    );

    link_mac u_mac (
      .clk_core(clk_core[n]), .rst_core_n(rst_core_n[n]),
      .tx_valid({tx_valid[n][2], tx_valid[n][1], tx_valid[n][0]}), .tx_ready(tx_ready[n]),
      .tx_hdr({tx_hdr[n][2], tx_hdr[n][1], tx_hdr[n][0]}),
      .tx_data({tx_data[n][2], tx_data[n][1], tx_data[n][0]}),
      .tx_last({tx_last[n][2], tx_last[n][1], tx_last[n][0]}),
      .rx_valid(rx_valid[n]), .rx_ready({rx_ready[n][2], rx_ready[n][1], rx_ready[n][0]}),
      .rx_hdr(rx_hdr[n]), .rx_data(rx_data[n]), .rx_last(rx_last[n]),
      .ring_hold(1'b0), .long_frame_busy(), .link_up(link_up[n]), .link_event(),
      .crc_errors(crc_errors[n]), .replays(replays[n]),
      .clk_tx(clk_tx[n]), .rst_tx_n(rst_tx_n[n]), .tx_open(tx_open[n]), .tx_word(tx_word[n]),
      .retry_limit(retry_limit[n]),
      .clk_rx(clk_rx[n]), .rst_rx_n(rst_rx_n[n]), .rx_open(rx_open[n]), .rx_word(rx_word[n]),
      .rx_word_valid(rx_word_valid[n]), .word_error(word_error[n]), .control_word(control_word[n])
    );
  end

  // Cables, with one flipped word at a time, stuck lanes and pulls
  logic [15:0] flip [2] = '{16'h0, 16'h0};
  logic [15:0] stuck_mask [2] = '{16'h0, 16'h0};
  logic        stuck_level [2] = '{1'b0, 1'b0};
  logic        pull_clock [2] = '{1'b0, 1'b0};
  logic        pull_data [2] = '{1'b0, 1'b0};
  logic        pull_level [2] = '{1'b0, 1'b0};

  for (genvar d = 0; d < 2; d++) begin : g_cable
    link_phy_cable #(
      .CLOCK_PS(d == 0 ? 1500.0 : 2100.0), .LANE0_PS(1500.0), .LANE1_PS(1500.0),
      .LANE2_PS(1500.0), .LANE3_PS(1500.0)
    ) u_cable (
      .pull_clock(pull_clock[d]), .pull_data(pull_data[d]), .pull_level(pull_level[d]),
      .tx_clk(tx_clk_pin[d]), .tx_data(tx_data_pin[d]),
      .tx_word((cable_tx[d] ^ flip[d]) & ~stuck_mask[d] | {16{stuck_level[d]}} & stuck_mask[d]),
      .rx_clk(rx_clk_pin[1-d]), .rx_data(rx_data_pin[1-d]), .rx_word(cable_rx[1-d])
    );
  end

  // Fault injection. Each direction parses the PHY's line word as it enters
  // the cable register, and the flip lands on the same word, so the decision
  // may depend on the word it corrupts.
  typedef enum {FAULT_NONE, FAULT_LEN, FAULT_START, FAULT_CRC, FAULT_CONTROL_LEN,
                FAULT_START_BEHIND} fault_e;

  fault_e      fault [2] = '{FAULT_NONE, FAULT_NONE};
  int          faults_made [2] = '{0, 0};
  logic [63:0] hit_header [2];
  logic [15:0] hit_word [2];

  // Words on the wire from the START of the ring frame ahead of a damaged
  // START to the next START sent, when that frame follows an ACK group
  int          start_gap [2] = '{-1, -1};

  // A lane stuck from the second payload word of a long ring frame
  bit          stick_armed [2] = '{1'b0, 1'b0};
  int          stick_lane [2] = '{0, 0};
  real         stuck_ns [2] = '{-1.0, -1.0};
  logic [63:0] stuck_header [2];
  logic [15:0] stuck_after_word [2];

  for (genvar d = 0; d < 2; d++) begin : g_wire
    typedef enum {W_BETWEEN, W_HEADER, W_PAYLOAD, W_CRC, W_GROUP} wire_e;
    typedef enum {E_NONE, E_FRAME, E_GROUP} end_e;
    wire_e       state = W_BETWEEN;
    int          count = 0;
    int          words = 0;
    logic [15:0] first = '0;
    logic [63:0] header = '0;
    logic [15:0] previous = '0;
    bit          capture = 1'b0;

    // what the previous word closed, and where the frame on the wire started
    end_e        ended = E_NONE;
    int          position = 0;
    int          frame_start = 0;
    bit          frame_after_group = 1'b0;
    int          gap_from = -1;

    always @(posedge clk_tx[d]) begin
      logic [15:0] word;
      logic [15:0] mask;
      bit          long_ring;
      bit          full_control;
      end_e        closed;
      word = g_node[d].u_phy.line_tx;
      mask = '0;
      long_ring = first[15:14] == 2'd0 && first[3:0] == 4'h8;
      full_control = first[15:14] == 2'd2 && first[3:0] == 4'h1;
      closed = ended;
      ended = E_NONE;

      if (!tx_open[d]) begin
        state = W_BETWEEN;
        capture = 1'b0;
        gap_from = -1;
      end else begin
        case (state)
          W_BETWEEN: begin
            count = 0;
            if (word == LW_START) begin
              state = W_HEADER;
              if (gap_from >= 0) begin
                start_gap[d] = position - gap_from;
                gap_from = -1;
              end

              // a ring frame right behind another that follows an ACK group
              if (fault[d] == FAULT_START_BEHIND && closed == E_FRAME && frame_after_group
                  && first[15:14] == 2'd0) begin
                mask = START_BIT;
                capture = 1'b1;
                gap_from = frame_start;
              end

              if (fault[d] == FAULT_START) begin
                mask = START_BIT;
                capture = 1'b1;
              end
              frame_start = position;
              frame_after_group = closed == E_GROUP;
            end else if (word == LW_ACK) begin
              state = W_GROUP;
            end
          end

          W_HEADER: begin
            if (count == 0) begin
              first = word;
              long_ring = word[15:14] == 2'd0 && word[3:0] == 4'h8;
              full_control = word[15:14] == 2'd2 && word[3:0] == 4'h1;
              if ((fault[d] == FAULT_LEN && long_ring) || (fault[d] == FAULT_CONTROL_LEN && full_control)) begin
                mask = LEN_BIT_7;
                capture = 1'b1;
              end
            end
            if (count == 1) words = int'({first[3:0], word[15:11]}) / 2;
            header = {header[47:0], word};
            count++;
            if (count == 4) begin
              count = 0;
              state = words == 0 ? W_CRC : W_PAYLOAD;
              if (capture) hit_header[d] = header;
              capture = 1'b0;
            end
          end

          W_PAYLOAD: begin
            if (count == 1 && stick_armed[d] && long_ring) begin
              stick_armed[d] = 1'b0;
              stuck_mask[d] <= 16'hF << (4 * stick_lane[d]);
              stuck_ns[d] = now_ns();
              stuck_header[d] = header;
              stuck_after_word[d] = previous;
            end
            count++;
            if (count == words) begin
              count = 0;
              state = W_CRC;
            end
          end

          W_CRC: begin
            if (count == 0 && fault[d] == FAULT_CRC && long_ring) begin
              mask = CRC_BIT;
              hit_header[d] = header;
            end
            count++;
            if (count == 2) begin
              state = W_BETWEEN;
              ended = E_FRAME;
            end
          end

          default: begin
            count++;
            if (count == 3) begin
              state = W_BETWEEN;
              ended = E_GROUP;
            end
          end
        endcase
        position++;
      end

      if (mask != '0) begin
        faults_made[d]++;
        hit_word[d] = word;
        fault[d] = FAULT_NONE;
      end
      flip[d] <= mask;
      previous = word;
    end
  end

  // Link watch: training sent, PHY link down and MAC session down
  int trainings [2] = '{0, 0};
  int phy_drops [2] = '{0, 0};
  int session_drops = 0;
  real down_ns [2] = '{-1.0, -1.0};
  real last_control_ns [2] = '{0.0, 0.0};

  for (genvar n = 0; n < 2; n++) begin : g_watch
    always @(negedge tx_open[n]) trainings[n]++;
    always @(negedge phy_link_up[n]) begin
      phy_drops[n]++;
      down_ns[n] = now_ns();
    end
    always @(negedge link_up[n]) session_drops++;
    always @(posedge clk_rx[n])
      if (control_word[n] && phy_link_up[n]) last_control_ns[n] = now_ns();
  end

  function automatic int link_drops();
    return trainings[0] + trainings[1] + phy_drops[0] + phy_drops[1] + session_drops;
  endfunction

  function automatic string drops_since(input int trainings_before, input int phy_before,
                                        input int sessions_before);
    return $sformatf("%0d trainings sent, %0d PHY drops, %0d sessions dropped",
                     trainings[0] + trainings[1] - trainings_before,
                     phy_drops[0] + phy_drops[1] - phy_before, session_drops - sessions_before);
  endfunction

  function automatic bit all_up();
    return phy_link_up[0] && phy_link_up[1] && link_up[0] && link_up[1];
  endfunction

  // Frame contents
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = (x ^ (x >> 16)) * 32'h45D9F3B;
    x = (x ^ (x >> 16)) * 32'h45D9F3B;
    return x ^ (x >> 16);
  endfunction

  function automatic logic [63:0] payload(input int source, input int vc, input int id, input int beat);
    logic [31:0] key;
    key = 32'(id) * 32'd97 + 32'(beat) * 32'd7919 + 32'(source * 3 + vc) * 32'h0100_0000;
    return {mix(key ^ 32'hA5A5_0000), mix(key)};
  endfunction

  typedef struct {
    int         id;
    int         beats;
    frame_hdr_t header;
    int         epoch;
    bit         idle_payload;
  } frame_t;

  frame_t pending [2][3][$];
  int accepted [2][3];
  int delivered [2][3];
  int lost [2][3];
  int quota [2][3];
  bit idle_fill [2] = '{1'b0, 1'b0};
  int ring_beats [2] = '{MAX_BEATS[0], MAX_BEATS[0]};

  function automatic logic [63:0] beat_data(input int source, input int vc, input int id, input int beat,
                                            input bit idle_payload);
    return idle_payload ? IDLE_BEAT : payload(source, vc, id, beat);
  endfunction

  // once both sessions are down, every frame not yet being delivered is gone
  initial forever begin
    wait (link_up[0] && link_up[1]);
    wait (!link_up[0] && !link_up[1]);
    for (int n = 0; n < 2; n++)
      for (int v = 0; v < 3; v++) begin
        lost[n][v] += pending[n][v].size();
        pending[n][v].delete();
      end
  end

  // Producers: full-size frames back to back, a junk header on every beat but
  // the last. Every frame carries an ID in coll_seq and aux, so the consumer
  // can tell a lost frame from a duplicate or a reordered one.
  for (genvar n = 0; n < 2; n++) begin : g_producer
    for (genvar v = 0; v < 3; v++) begin : g_vc
      int next_id = 0;
      int beat = 0;
      int beats = MAX_BEATS[v];
      bit active = 1'b0;
      bit idle_payload = 1'b0;
      frame_hdr_t header;

      initial accepted[n][v] = 0;

      always @(posedge clk_core[n] or negedge rst_core_n[n])
        if (!rst_core_n[n]) begin
          tx_valid[n][v] <= 1'b0;
          active = 1'b0;
        end else begin
          if (tx_valid[n][v] && tx_ready[n][v]) begin
            if (beat == beats - 1) begin
              frame_t record;
              record.id = next_id;
              record.beats = beats;
              record.header = header;
              record.epoch = session_drops;
              record.idle_payload = idle_payload;
              pending[n][v].push_back(record);
              accepted[n][v]++;
              next_id++;
              active = 1'b0;
            end else begin
              beat++;
            end
          end

          // a frame cut short by a link drop was never whole, so it is never delivered
          if (active && beat > 0 && !link_up[n]) begin
            active = 1'b0;
            next_id++;
          end

          if (!active && accepted[n][v] < quota[n][v]) begin
            active = 1'b1;
            beat = 0;
            beats = v == 0 ? ring_beats[n] : MAX_BEATS[v];
            idle_payload = idle_fill[n] && v == 0;
            header = frame_hdr_t'({$urandom, $urandom});
            header.vc = 2'(v);
            header.kind = kind_e'($urandom_range(2));
            header.len = 9'(beats * 8);
            header.coll_seq = 8'(next_id >> 16);
            header.aux = 16'(next_id);
          end

          tx_valid[n][v] <= active;
          tx_last[n][v]  <= beat == beats - 1;
          tx_hdr[n][v]   <= beat == beats - 1 ? header : frame_hdr_t'({$urandom, $urandom});
          tx_data[n][v]  <= beat_data(n, v, next_id, beat, idle_payload);
        end
    end
  end

  // Consumers: short random stalls, every beat and header compared
  for (genvar n = 0; n < 2; n++) begin : g_consumer
    for (genvar v = 0; v < 3; v++) begin : g_vc
      localparam int SOURCE = 1 - n;
      bit in_frame = 1'b0;
      int beat = 0;
      frame_t current;

      initial delivered[SOURCE][v] = 0;
      initial lost[SOURCE][v] = 0;

      always @(posedge clk_core[n] or negedge rst_core_n[n])
        if (!rst_core_n[n]) begin
          rx_ready[n][v] <= 1'b1;
          in_frame = 1'b0;
        end else begin
          if (rx_valid[n][v] && rx_ready[n][v]) begin
            if (!in_frame) begin
              int id;
              id = int'({rx_hdr[n][v].coll_seq, rx_hdr[n][v].aux});
              while (pending[SOURCE][v].size() != 0 && pending[SOURCE][v][0].id != id) begin
                frame_t missing;
                missing = pending[SOURCE][v].pop_front();
                lost[SOURCE][v]++;
                if (missing.epoch >= session_drops)
                  error($sformatf("VC %0d from node %0d: frame %0d lost with the link up",
                                  v, SOURCE, missing.id));
              end
              if (pending[SOURCE][v].size() == 0) begin
                error($sformatf("VC %0d from node %0d: frame %0d is a duplicate or unknown",
                                v, SOURCE, id));
                current.id = -1;
              end else begin
                current = pending[SOURCE][v].pop_front();
                if (((rx_hdr[n][v] ^ current.header) & ~64'h0FF0_0000_0000_0000) != '0)
                  error($sformatf("VC %0d from node %0d: frame %0d header %h, sent %h",
                                  v, SOURCE, id, rx_hdr[n][v], current.header));
              end
              in_frame = 1'b1;
              beat = 0;
            end
            if (current.id >= 0) begin
              if (rx_data[n][v] !== beat_data(SOURCE, v, current.id, beat, current.idle_payload))
                error($sformatf("VC %0d from node %0d: frame %0d beat %0d data %h",
                                v, SOURCE, current.id, beat, rx_data[n][v]));
              if (rx_last[n][v] != (beat == current.beats - 1))
                error($sformatf("VC %0d from node %0d: frame %0d last flag at beat %0d",
                                v, SOURCE, current.id, beat));
            end
            if (rx_last[n][v]) begin
              in_frame = 1'b0;
              delivered[SOURCE][v]++;
            end
            beat++;
          end
          if (in_frame && !link_up[n]) begin
            in_frame = 1'b0;
            lost[SOURCE][v]++;
          end
          rx_ready[n][v] <= $urandom_range(7) != 0;
        end
    end
  end

  // Test steps
  function automatic int frames_pending();
    int total = 0;
    for (int n = 0; n < 2; n++)
      for (int v = 0; v < 3; v++)
        total += pending[n][v].size();
    return total;
  endfunction

  function automatic int frames_delivered();
    int total = 0;
    for (int n = 0; n < 2; n++)
      for (int v = 0; v < 3; v++)
        total += delivered[n][v];
    return total;
  endfunction

  function automatic int frames_lost();
    int total = 0;
    for (int n = 0; n < 2; n++)
      for (int v = 0; v < 3; v++)
        total += lost[n][v];
    return total;
  endfunction

  // ring frames both ways, and control frames from A when asked
  task automatic add_frames(input int ring, input int control);
    for (int n = 0; n < 2; n++) quota[n][0] = accepted[n][0] + ring;
    quota[0][2] = accepted[0][2] + control;
  endtask

  // wait for every producer to reach its quota and every frame to arrive
  task automatic drain(output bit done);
    real start;
    start = now_ns();
    done = 1'b0;
    while (now_ns() - start < DRAIN_LIMIT_NS) begin
      bit quiet;
      quiet = frames_pending() == 0;
      for (int n = 0; n < 2; n++)
        for (int v = 0; v < 3; v++)
          if (accepted[n][v] < quota[n][v]) quiet = 1'b0;
      if (quiet) begin
        done = 1'b1;
        break;
      end
      #(1us);
    end
  endtask

  task automatic wait_up(input string name);
    real start;
    start = now_ns();
    while (!all_up() && now_ns() - start < TRAIN_LIMIT_NS) #(100ns);
    check({name, "_link_up"}, all_up(), $sformatf("after %0.1f us", (now_ns() - start) / 1000.0));
  endtask

  // One bit error from A to B in a stream of ring frames. The link must stay
  // up, A must replay, and every frame must arrive once, in order, intact.
  task automatic single_error(input string name, input fault_e kind, input int control);
    int  errors_before;
    int  drops_before;
    int  trainings_before;
    int  phy_before;
    int  sessions_before;
    int  lost_before;
    int  replays_before;
    int  faults_before;
    real start;
    bit  done;
    bit  hit_right;

    if (!all_up()) wait_up({name, "_start"});
    errors_before = errors;
    drops_before = link_drops();
    trainings_before = trainings[0] + trainings[1];
    phy_before = phy_drops[0] + phy_drops[1];
    sessions_before = session_drops;
    lost_before = frames_lost();
    replays_before = int'(replays[0]);
    faults_before = faults_made[0];
    add_frames(40, 0);
    #(5us);
    // control frames go ahead of ring frames, so they start only once the fault waits for them
    fault[0] = kind;
    quota[0][2] = accepted[0][2] + control;
    start = now_ns();
    while (faults_made[0] == faults_before && now_ns() - start < HIT_LIMIT_NS) #(100ns);
    // the header of the frame hit is complete a few words after the flip
    #(100ns);
    fault[0] = FAULT_NONE;
    if (kind == FAULT_CONTROL_LEN)
      hit_right = hit_header[0][63:62] == 2'd2 && hit_header[0][51:43] == 9'd32;
    else
      hit_right = hit_header[0][63:62] == 2'd0 && hit_header[0][51:43] == 9'd256;
    check({name, "_one_bit_on_the_wire"}, faults_made[0] == faults_before + 1 && hit_right,
          $sformatf("word %h of frame %h, flipped %h", hit_word[0], hit_header[0],
                    kind == FAULT_START ? START_BIT : kind == FAULT_CRC ? CRC_BIT : LEN_BIT_7));
    drain(done);
    check({name, "_link_stays_up"}, link_drops() == drops_before && all_up(),
          drops_since(trainings_before, phy_before, sessions_before));
    check({name, "_replayed"}, int'(replays[0]) > replays_before,
          $sformatf("%0d replays", int'(replays[0]) - replays_before));
    check({name, "_delivered_once_in_order"},
          done && errors == errors_before && frames_lost() == lost_before,
          $sformatf("drained %0d errors %0d lost %0d", done, errors - errors_before,
                    frames_lost() - lost_before));
  endtask

  // Short ring frames from A alone, so nothing but the 128-word interval makes
  // an ACK group due and two frames go back to back after each group. The
  // START of the second one is damaged, and the frame is discarded with the
  // group behind it. The link must stay up through the gap that leaves, and A
  // must replay the frame.
  task automatic start_behind_frame(input string name);
    int  errors_before;
    int  drops_before;
    int  trainings_before;
    int  phy_before;
    int  sessions_before;
    int  lost_before;
    int  replays_before;
    int  faults_before;
    real start;
    bit  done;

    if (!all_up()) wait_up({name, "_start"});
    errors_before = errors;
    drops_before = link_drops();
    trainings_before = trainings[0] + trainings[1];
    phy_before = phy_drops[0] + phy_drops[1];
    sessions_before = session_drops;
    lost_before = frames_lost();
    replays_before = int'(replays[0]);
    faults_before = faults_made[0];
    ring_beats[0] = SHORT_RING_BEATS;
    quota[0][0] = accepted[0][0] + 40;
    #(5us);

    start_gap[0] = -1;
    fault[0] = FAULT_START_BEHIND;
    start = now_ns();
    while (faults_made[0] == faults_before && now_ns() - start < HIT_LIMIT_NS) #(100ns);
    #(100ns);
    fault[0] = FAULT_NONE;
    check({name, "_one_bit_on_the_wire"},
          faults_made[0] == faults_before + 1 && hit_header[0][63:62] == 2'd0
          && hit_header[0][51:43] == 9'(SHORT_RING_BEATS * 8),
          $sformatf("word %h of frame %h, flipped %h", hit_word[0], hit_header[0], START_BIT));

    // the gap is measured at the next START that A sends
    start = now_ns();
    while (start_gap[0] < 0 && now_ns() - start < HIT_LIMIT_NS) #(10ns);
    check({name, "_gap_exceeds_framing_window"},
          start_gap[0] * WORD_NS > int'(FRAMING_WINDOW_NS),
          $sformatf("%0d words (%0.3f us) from the START ahead to the next START", start_gap[0],
                    real'(start_gap[0] * WORD_NS) / 1000.0));

    drain(done);
    ring_beats[0] = MAX_BEATS[0];
    check({name, "_link_stays_up"}, link_drops() == drops_before && all_up(),
          drops_since(trainings_before, phy_before, sessions_before));
    check({name, "_replayed"}, int'(replays[0]) > replays_before,
          $sformatf("%0d replays", int'(replays[0]) - replays_before));
    check({name, "_delivered_once_in_order"},
          done && errors == errors_before && frames_lost() == lost_before,
          $sformatf("drained %0d errors %0d lost %0d", done, errors - errors_before,
                    frames_lost() - lost_before));
  endtask

  // cable restored, link retrained, traffic flowing again
  task automatic recover(input string name, input int errors_before, input int delivered_before);
    bit done;
    for (int d = 0; d < 2; d++) begin
      pull_clock[d] = 1'b0;
      pull_data[d] = 1'b0;
      pull_level[d] = 1'b0;
    end
    wait_up(name);
    add_frames(20, 0);
    drain(done);
    check({name, "_traffic_resumes"},
          done && errors == errors_before && frames_delivered() > delivered_before,
          $sformatf("drained %0d errors %0d", done, errors - errors_before));
  endtask

  task automatic watch_down(input real start);
    down_ns[0] = -1.0;
    down_ns[1] = -1.0;
    while ((down_ns[0] < 0.0 || down_ns[1] < 0.0) && now_ns() - start < 10_000.0) #(5ns);
  endtask

  // Cable from A pulled, by its data lanes stuck at one or by its clock. B
  // must detect within 2 us, and with a live clock only after the framing
  // window since its last control word. B then stops its forwarded clock, and
  // A must detect within 2 us of its own last control word, by its clock watch
  // and so no sooner than 0.64 us after B.
  task automatic lose_link(input string name, input bit busy, input bit clock);
    int  errors_before;
    int  delivered_before;
    real start;

    if (!all_up()) wait_up({name, "_start"});
    errors_before = errors;
    delivered_before = frames_delivered();
    if (busy) add_frames(1000, 0);
    #(10us);
    start = now_ns();
    if (clock) begin
      pull_clock[0] = 1'b1;
    end else begin
      pull_level[0] = 1'b1;
      pull_data[0] = 1'b1;
    end
    watch_down(start);
    check({name, "_b_detects"}, down_ns[1] >= 0.0 && down_ns[1] - start < DETECT_LIMIT_NS,
          $sformatf("in %0.3f us", (down_ns[1] - start) / 1000.0));
    if (!clock)
      check({name, "_b_waits_for_the_framing_window"},
            down_ns[1] >= 0.0 && down_ns[1] - last_control_ns[1] >= FRAMING_WINDOW_NS,
            $sformatf("%0.3f us after its last control word", (down_ns[1] - last_control_ns[1]) / 1000.0));
    check({name, "_a_detects"},
          down_ns[0] >= 0.0 && down_ns[0] - last_control_ns[0] < DETECT_LIMIT_NS,
          $sformatf("%0.3f us after its last control word, %0.3f us after B",
                    (down_ns[0] - last_control_ns[0]) / 1000.0, (down_ns[0] - down_ns[1]) / 1000.0));
    check({name, "_a_waits_for_the_clock_stop"},
          down_ns[0] >= 0.0 && down_ns[1] >= 0.0 && down_ns[0] - down_ns[1] >= 640.0,
          $sformatf("%0.3f us after B", (down_ns[0] - down_ns[1]) / 1000.0));
    #(2us);
    recover(name, errors_before, delivered_before);
  endtask

  // One data lane from A stuck at a level in mid-frame, in a stream of ring
  // frames whose payload words all read as IDLE, with the clock running. B
  // must declare the loss within 2 us of the first stuck word, whatever IDLE
  // words the frame carried before it.
  task automatic stuck_lane(input string name, input logic level);
    int  errors_before;
    int  delivered_before;
    real start;
    real fault_ns;

    if (!all_up()) wait_up({name, "_start"});
    errors_before = errors;
    delivered_before = frames_delivered();
    idle_fill = '{1'b1, 1'b1};
    add_frames(1000, 0);
    #(10us);

    stick_lane[0] = $urandom_range(3);
    stuck_level[0] = level;
    stuck_ns[0] = -1.0;
    down_ns[0] = -1.0;
    down_ns[1] = -1.0;
    stick_armed[0] = 1'b1;
    start = now_ns();
    while (stuck_ns[0] < 0.0 && now_ns() - start < HIT_LIMIT_NS) #(5ns);
    stick_armed[0] = 1'b0;
    fault_ns = stuck_ns[0];
    check({name, "_after_an_idle_payload_word"},
          fault_ns >= 0.0 && stuck_header[0][63:62] == 2'd0 && stuck_header[0][51:43] == 9'd256
          && stuck_after_word[0] == LW_IDLE,
          $sformatf("lane %0d stuck at %0d after word %h of frame %h", stick_lane[0], level,
                    stuck_after_word[0], stuck_header[0]));

    // Timed from the load of the first stuck word into the cable register,
    // 16 ns before its first bit would leave, so the figure errs long.
    if (fault_ns >= 0.0)
      while ((down_ns[0] < 0.0 || down_ns[1] < 0.0) && now_ns() - fault_ns < STUCK_WATCH_NS) #(5ns);
    check({name, "_b_detects"},
          fault_ns >= 0.0 && down_ns[1] >= fault_ns && down_ns[1] - fault_ns < DETECT_LIMIT_NS,
          down_ns[1] < 0.0 ? $sformatf("not within %0.1f us", STUCK_WATCH_NS / 1000.0)
                           : $sformatf("in %0.3f us, %0.3f us after its last control word",
                                       (down_ns[1] - fault_ns) / 1000.0,
                                       (down_ns[1] - last_control_ns[1]) / 1000.0));
    check({name, "_b_waits_for_the_framing_window"},
          down_ns[1] >= 0.0 && down_ns[1] - last_control_ns[1] >= FRAMING_WINDOW_NS,
          $sformatf("%0.3f us after its last control word", (down_ns[1] - last_control_ns[1]) / 1000.0));
    check({name, "_a_detects"},
          down_ns[0] >= 0.0 && down_ns[0] - last_control_ns[0] < DETECT_LIMIT_NS,
          $sformatf("%0.3f us after its last control word, %0.3f us after B",
                    (down_ns[0] - last_control_ns[0]) / 1000.0, (down_ns[0] - down_ns[1]) / 1000.0));

    #(2us);
    stuck_mask[0] = '0;
    idle_fill = '{1'b0, 1'b0};
    recover(name, errors_before, delivered_before);
  endtask

  initial begin
    bit done;
    int errors_before;

    for (int n = 0; n < 2; n++)
      for (int v = 0; v < 3; v++) quota[n][v] = 0;
    #(500ns);
    aon_enable = '{1'b1, 1'b1};
    core_enable_in = '{1'b1, 1'b1};
    wait_up("bring_up");

    // Clean stream
    errors_before = errors;
    add_frames(30, 8);
    drain(done);
    check("clean_delivered_once_in_order",
          done && errors == errors_before && frames_lost() == 0 && link_drops() == 0,
          $sformatf("drained %0d errors %0d lost %0d", done, errors - errors_before, frames_lost()));
    check("clean_no_replay_no_crc_error",
          replays[0] == 0 && replays[1] == 0 && crc_errors[0] == 0 && crc_errors[1] == 0,
          $sformatf("replays %0d/%0d crc %0d/%0d", replays[0], replays[1], crc_errors[0], crc_errors[1]));

    // Single bit errors
    single_error("header_len_bit_7", FAULT_LEN, 0);
    single_error("start_word", FAULT_START, 0);
    single_error("crc_word", FAULT_CRC, 0);
    single_error("control_header_len_bit_7", FAULT_CONTROL_LEN, 12);
    start_behind_frame("start_word_behind_short_frame");

    // Lost links
    lose_link("stuck_lanes_busy", 1'b1, 1'b0);
    lose_link("stuck_lanes_idle", 1'b0, 1'b0);
    stuck_lane("mid_frame_lane_stuck_at_0", 1'b0);
    stuck_lane("mid_frame_lane_stuck_at_1", 1'b1);
    lose_link("receive_clock", 1'b1, 1'b1);

    check("no_errors_overall", errors == 0, $sformatf("%0d errors", errors));
    $display("frames delivered %0d, lost at link drops %0d, replays %0d/%0d, crc errors %0d/%0d",
             frames_delivered(), frames_lost(), replays[0], replays[1], crc_errors[0], crc_errors[1]);
    $display("%0d passed, %0d failed", passed, failed);
    link_phy_tb_exit(failed != 0 ? 1 : 0);
  end

  // A hung run is a failure
  initial begin
    #(20ms);
    $display("FAIL time_limit at %0.1f us", now_ns() / 1000.0);
    $display("%0d passed, %0d failed", passed, failed + 1);
    link_phy_tb_exit(1);
  end

endmodule
