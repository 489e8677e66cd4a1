// Ring transmit path unit testbench
`timescale 1ns / 1ps

module ring_tx_path_tb;
  import ar_pkg::*;

  localparam longint PERIOD = 10;
  localparam longint EDGE_PHASE = 5;
  localparam int MAX_FRAME_BEATS = 40;
  localparam int MAX_SOURCE_GAP = 3;
  localparam longint FRAME_BOUND = 200;
  localparam longint CYCLE_LIMIT = 8_000_000;

  // Drop window: frame lengths, cycles the MAC blocks after a last beat, and
  // cycles the link stays down
  localparam int DROP_LENGTHS[6] = '{1, 2, 3, 4, 6, 40};
  localparam int DROP_BLOCKS[3] = '{0, 2, 3};
  localparam int DROP_DOWNS[4] = '{1, 3, 40, 250};
  localparam int DROP_READY[2] = '{100, 50};

  logic        clk = 1'b0;
  // The monitor of in_ready reads the reset as well
  /* verilator lint_off SYNCASYNCNET */
  logic        rst_n = 1'b1;
  /* verilator lint_on SYNCASYNCNET */
  logic        link_up;
  logic        in_valid = 1'b0;
  logic        in_ready;
  frame_hdr_t  in_hdr = '0;
  logic [63:0] in_data = '0;
  logic        in_last = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  frame_hdr_t  out_hdr;
  logic [63:0] out_data;
  logic        out_last;

  ring_tx_path dut (.*);

  // Rising edges fall on EDGE_PHASE + k * PERIOD
  initial begin
    #EDGE_PHASE;
    forever begin
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  // link_up moves on the edge, as the flop in the link port does. A request
  // is copied just after an edge, so it never races the flop.
  bit link_request = 1'b1;
  bit link_next = 1'b1;

  initial link_up = 1'b1;
  always @(posedge clk) link_up <= link_next;

  // Results
  longint cycles, checks, errors;
  longint report_limit = 20;
  longint error_stop = 10_000;
  longint beats_in, beats_out, beats_thrown, beats_stray, beats_lost;
  longint frames_sent, random_beats;
  string  section = "start";

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= report_limit)
        $display("ERROR [%s] t=%0t cycle %0d: %s", section, $time, cycles, message);
    end
  endfunction

  // Fixed-seed generator, so every run sees the same stimulus
  logic [63:0] random_state = 64'h7A11_0C5E_D00D_F1E5;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic bit chance(input int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // A beat carries its frame number and index in the top of the data word
  typedef struct {
    int          frame;
    int          index;
    frame_hdr_t  hdr;
    logic [63:0] data;
    bit          last;
  } beat_t;

  function automatic string describe(input frame_hdr_t hdr, input logic [63:0] data, input bit last);
    return $sformatf("frame %0d beat %0d%s (hdr %h data %h)",
                     data[63:32], data[31:24], last ? " last" : "", hdr, data);
  endfunction

  // Slice model. It finishes every frame it has begun and holds an offered
  // beat until the path takes it.
  bit          source_enable;
  int          source_start_percent = 50;
  int          source_valid_percent = 80;
  int          source_fixed_length;
  bit          source_pending;
  beat_t       source_beat;
  bit          source_in_frame;
  int          source_frame, source_length, source_index, source_gap;
  int          frame_next = 1;

  function automatic void source_offer();
    logic [23:0] tag;
    tag = 24'(random32());
    source_pending   = 1'b1;
    source_beat.frame = source_frame;
    source_beat.index = source_index;
    source_beat.hdr   = frame_hdr_t'({random32(), random32()});
    source_beat.data  = {32'(source_frame), 8'(source_index), tag};
    source_beat.last  = source_index == source_length - 1;
    source_gap = 0;
  endfunction

  function automatic void source_decide();
    if (source_pending) return;
    if (source_in_frame) begin
      if (source_gap >= MAX_SOURCE_GAP || chance(source_valid_percent)) source_offer();
      else source_gap++;
    end else if (source_enable && chance(source_start_percent)) begin
      source_frame    = frame_next++;
      source_length   = source_fixed_length > 0 ? source_fixed_length : pick(1, MAX_FRAME_BEATS);
      source_index    = 0;
      source_in_frame = 1'b1;
      source_offer();
    end
  endfunction

  function automatic void source_reset();
    source_pending  = 1'b0;
    source_in_frame = 1'b0;
    source_gap      = 0;
  endfunction

  // Link MAC model. Its ready is low while the link is down and for a few
  // cycles after each last beat, while the MAC writes the header and CRC.
  int sink_ready_percent = 100;
  int sink_block_cycles;
  bit sink_block_random;
  int sink_blocked;
  bit sink_ready;

  function automatic void sink_decide();
    sink_ready = link_up && sink_blocked == 0 && chance(sink_ready_percent);
  endfunction

  // Scoreboard
  typedef enum logic [1:0] {
    FRAME_SEND,      // every beat must come out
    FRAME_DROPPED,   // the rest never shows
    FRAME_OPTIONAL,  // taken while the link was down: all or nothing
    FRAME_SKIPPED    // an optional frame the path threw away
  } frame_state_e;

  beat_t        in_path[$];
  frame_state_e frame_state[int];
  int           frame_length[int];
  int           frame_in[int];
  int           frame_out[int];
  bit           frame_open[int];

  bit          link_before = 1'b1;
  bit          held_valid, held_link;
  frame_hdr_t  held_hdr;
  logic [63:0] held_data;
  bit          held_last;
  bit          sampled_in_ready, sampled_out_valid, took_in, took_out;

  // Frame under way at a drop, and how long the slice takes to finish it
  int     watch_frame;
  longint watch_start;
  longint slowest_finish;

  // Coverage of the drop window
  longint drops, drops_partly_sent, drops_waiting_inside, drops_whole_inside, drops_idle;
  longint drops_offered_not_taken, drops_two_frames;
  longint optional_sent, optional_thrown, first_beats_at_return;

  function automatic bit shown_is(input beat_t beat);
    return out_hdr == beat.hdr && out_data == beat.data && out_last == beat.last;
  endfunction

  function automatic void skip_resolved();
    while (in_path.size() > 0 &&
           (frame_state[in_path[0].frame] == FRAME_DROPPED || frame_state[in_path[0].frame] == FRAME_SKIPPED)) begin
      beats_thrown++;
      void'(in_path.pop_front());
    end
  endfunction

  // A beat of a dropped frame, told apart by whether the link could take it
  function automatic bit report_stray();
    int frame = int'(out_data[63:32]);
    string where;
    if (!frame_state.exists(frame) || frame_state[frame] != FRAME_DROPPED) begin
      if (in_path.size() == 0)
        check(1'b0, {"out_valid with no beat due: ", describe(out_hdr, out_data, out_last)});
      return in_path.size() == 0;
    end
    where = !link_up ? "shown while the link is down" : out_ready ? "passed to the link" : "shown to the link";
    check(1'b0, {"dropped frame ", where, ": ", describe(out_hdr, out_data, out_last)});
    return 1'b1;
  endfunction

  // Returns 1 when out_* shows the beat that is due
  function automatic bit check_shown();
    int frame;
    forever begin
      skip_resolved();
      if (in_path.size() == 0) begin
        void'(report_stray());
        return 1'b0;
      end
      frame = in_path[0].frame;
      if (frame_state[frame] == FRAME_OPTIONAL && frame_out[frame] == 0 && !shown_is(in_path[0])) begin
        frame_state[frame] = FRAME_SKIPPED;
        frame_open.delete(frame);
        optional_thrown++;
        continue;
      end
      if (!shown_is(in_path[0])) begin
        if (report_stray()) return 1'b0;
        check(1'b0, $sformatf("out_* shows %s, expected %s", describe(out_hdr, out_data, out_last),
                              describe(in_path[0].hdr, in_path[0].data, in_path[0].last)));

        // Resume after lost beats, so one loss is reported once
        for (int i = 1; i < in_path.size(); i++)
          if (shown_is(in_path[i])) begin
            beats_lost += longint'(i);
            repeat (i) void'(in_path.pop_front());
            return 1'b1;
          end
        return 1'b0;
      end
      checks++;
      return 1'b1;
    end
  endfunction

  function automatic void mark_drop();
    int dropped[$];
    drops++;
    foreach (frame_open[frame])
      if (frame_state[frame] == FRAME_SEND || frame_state[frame] == FRAME_OPTIONAL)
        dropped.push_back(frame);
    if (dropped.size() == 0) drops_idle++;
    if (dropped.size() > 1) drops_two_frames++;
    foreach (dropped[i]) begin
      frame_state[dropped[i]] = FRAME_DROPPED;
      frame_open.delete(dropped[i]);
      if (frame_out[dropped[i]] > 0) drops_partly_sent++;
      else if (frame_in[dropped[i]] == frame_length[dropped[i]]) drops_whole_inside++;
      else drops_waiting_inside++;
    end
    if (source_in_frame && frame_state.exists(source_frame) && frame_state[source_frame] == FRAME_DROPPED) begin
      watch_frame = source_frame;
      watch_start = cycles;
    end
    if (source_pending && source_beat.index == 0) drops_offered_not_taken++;
  endfunction

  // Cycle trace for debugging (+trace_from=, +trace_to=)
  longint trace_from = -1, trace_to = -1;

  // Called just before a rising edge, with every input final for the cycle
  function automatic void sample();
    bit link_now;
    bit shown_ok;
    int frame;
    link_now = link_up;
    if (cycles >= trace_from && cycles < trace_to)
      $display("cycle %0d link %b in %b/%b %s | out %b/%b %s", cycles, link_now,
               in_valid, in_ready, describe(in_hdr, in_data, in_last),
               out_valid, out_ready, describe(out_hdr, out_data, out_last));
    took_in  = in_valid && in_ready;
    took_out = out_valid && out_ready;
    sampled_in_ready  = in_ready;
    sampled_out_valid = out_valid;

    // A stalled beat stays while the link stays up
    if (held_valid && held_link && link_now) begin
      check(out_valid, "out_valid dropped before its beat was taken");
      check(out_hdr == held_hdr && out_data == held_data && out_last == held_last,
            $sformatf("out_* moved from %s to %s while stalled",
                      describe(held_hdr, held_data, held_last), describe(out_hdr, out_data, out_last)));
    end

    shown_ok = out_valid ? check_shown() : 1'b0;
    if (took_out) check(link_now, "beat taken by the link while it was down");

    if (!link_now && link_before) mark_drop();

    // Output transfer
    if (took_out) begin
      if (shown_ok) begin
        beats_out++;
        frame = in_path[0].frame;
        void'(in_path.pop_front());
        if (frame_state[frame] == FRAME_OPTIONAL) begin
          frame_state[frame] = FRAME_SEND;
          optional_sent++;
        end
        frame_out[frame]++;
        if (frame_out[frame] == frame_length[frame]) begin
          frames_sent++;
          frame_open.delete(frame);
        end
      end else
        beats_stray++;
      if (out_last) sink_blocked = sink_block_random ? pick(1, 4) : sink_block_cycles;
    end else if (sink_blocked > 0)
      sink_blocked--;

    // Input transfer
    if (took_in) begin
      frame = source_beat.frame;
      beats_in++;
      if (source_beat.index == 0) begin
        frame_state[frame]  = link_now ? FRAME_SEND : FRAME_OPTIONAL;
        frame_length[frame] = source_length;
        frame_in[frame]     = 0;
        frame_out[frame]    = 0;
        frame_open[frame]   = 1'b1;
        if (link_now && !link_before) first_beats_at_return++;
      end
      frame_in[frame]++;
      in_path.push_back(source_beat);
      source_pending = 1'b0;
      source_index++;
      if (source_beat.last) begin
        source_in_frame = 1'b0;
        if (watch_frame == frame) begin
          if (cycles - watch_start > slowest_finish) slowest_finish = cycles - watch_start;
          watch_frame = 0;
        end
      end
    end

    // The slice must get through a dropped frame
    if (watch_frame != 0 && cycles - watch_start >= FRAME_BOUND) begin
      check(1'b0, $sformatf("frame %0d not finished %0d cycles after the link dropped", watch_frame, FRAME_BOUND));
      watch_frame = 0;
    end

    held_valid  = out_valid && !out_ready;
    held_link   = link_now;
    held_hdr    = out_hdr;
    held_data   = out_data;
    held_last   = out_last;
    link_before = link_now;
  endfunction

  // Registered in_ready
  always @(in_ready)
    if (rst_n && $time >= EDGE_PHASE)
      check(($time - EDGE_PHASE) % PERIOD == 0, "in_ready changed away from a clock edge");

  function automatic void drive(input bit invert);
    in_valid  = source_pending ^ invert;
    in_hdr    = source_pending && !invert ? source_beat.hdr : frame_hdr_t'({random32(), random32()});
    in_data   = source_pending && !invert ? source_beat.data : {random32(), random32()};
    in_last   = source_pending ? source_beat.last ^ invert : 1'(random32());
    out_ready = sink_ready ^ invert;
  endfunction

  // One clk cycle from just after a rising edge to the next one. The inputs
  // first take the opposite values, then the final ones, and in_ready must
  // hold through both.
  task automatic step();
    logic ready_after_edge;

    #1;
    ready_after_edge = in_ready;
    link_next = link_request;
    source_decide();
    sink_decide();

    #1;
    drive(1'b1);
    #2;
    check(in_ready === ready_after_edge, "in_ready followed in_valid or out_ready");

    #1;
    drive(1'b0);
    #3;
    check(in_ready === ready_after_edge, "in_ready followed in_valid or out_ready");

    #1;
    sample();
    cycles++;
    @(posedge clk);
  endtask

  function automatic int beats_due();
    int count = 0;
    foreach (in_path[i])
      if (frame_state[in_path[i].frame] == FRAME_SEND ||
          frame_state[in_path[i].frame] == FRAME_OPTIONAL && frame_out[in_path[i].frame] > 0)
        count++;
    return count;
  endfunction

  function automatic void scoreboard_clear();
    foreach (in_path[i])
      if (frame_state[in_path[i].frame] == FRAME_OPTIONAL && frame_out[in_path[i].frame] == 0 && in_path[i].index == 0)
        optional_thrown++;
    beats_thrown += longint'(in_path.size());
    in_path.delete();
    frame_state.delete();
    frame_length.delete();
    frame_in.delete();
    frame_out.delete();
    frame_open.delete();
    held_valid  = 1'b0;
    watch_frame = 0;
  endfunction

  // Stop new frames, let the slice finish and the link take what is due
  task automatic drain();
    int quiet = 0;
    int guard = 0;
    source_enable = 1'b0;
    while (guard < 2_000 && (source_in_frame || beats_due() > 0 || quiet < 6)) begin
      step();
      quiet = sampled_out_valid ? 0 : quiet + 1;
      guard++;
    end
    check(!source_in_frame, $sformatf("slice stuck in frame %0d at beat %0d", source_frame, source_index));
    check(beats_due() == 0, $sformatf("%0d beats never came out", beats_due()));
    check(!sampled_out_valid, "out_valid after the path drained");
    check(sampled_in_ready, "in_ready low on an empty path");
    scoreboard_clear();
  endtask

  task automatic idle(input int count);
    bit enable = source_enable;
    source_enable = 1'b0;
    repeat (count) step();
    source_enable = enable;
  endtask

  task automatic set_link(input bit up);
    link_request = up;
  endtask

  // Asynchronous reset of the path and the slice, asserted and released
  // between clock edges
  task automatic reset_midcycle(input int edges);
    #3;
    rst_n = 1'b0;
    #1;
    check(!out_valid, "out_valid high right after rst_n fell");
    source_reset();
    scoreboard_clear();
    repeat (edges) begin
      @(posedge clk);
      #2;
      in_valid  = chance(50);
      in_data   = {random32(), random32()};
      in_last   = 1'(random32());
      out_ready = chance(50);
      #2;
      check(!out_valid, "out_valid high during reset");
    end
    #1;
    rst_n = 1'b1;
    in_valid  = 1'b0;
    out_ready = 1'b0;
    @(posedge clk);
  endtask

  // Random traffic at one load point
  task automatic random_phase(input int start_percent, input int valid_percent, input int ready_percent,
                              input int block, input longint beats);
    longint start = beats_out;
    source_start_percent = start_percent;
    source_valid_percent = valid_percent;
    sink_ready_percent   = ready_percent;
    sink_block_cycles    = block;
    sink_block_random    = block < 0;
    source_enable        = 1'b1;
    while (beats_out - start < beats && cycles < CYCLE_LIMIT) step();
    random_beats += beats_out - start;
    check(beats_out - start >= beats, "random phase ran out of cycles");
  endtask

  // One drop: the link falls a set number of cycles after a frame's last
  // beat enters the path, stays down, comes back, and traffic must resume
  task automatic drop_case(input int length, input int block, input int ready, input int offset,
                           input int down, input bit keep_sending);
    int guard;
    longint delivered;

    source_fixed_length  = length;
    source_start_percent = 100;
    source_valid_percent = 100;
    sink_ready_percent   = ready;
    sink_block_cycles    = block;
    sink_block_random    = 1'b0;
    source_enable        = 1'b1;

    guard = 0;
    do begin
      step();
      guard++;
    end while (!(took_in && in_last) && guard < 400);
    check(guard < 400, "no frame entered before the drop");

    repeat (offset) step();
    set_link(1'b0);
    step();
    if (!keep_sending) source_enable = 1'b0;
    repeat (down) step();
    set_link(1'b1);
    source_enable = 1'b1;

    delivered = frames_sent;
    guard = 0;
    while (frames_sent - delivered < 3 && guard < 1_000) begin
      step();
      guard++;
    end
    check(frames_sent - delivered >= 3, "traffic did not resume after the link came back");
    drain();
    source_fixed_length = 0;
  endtask

  // Random traffic with drops of random length
  task automatic random_drops(input int count);
    for (int i = 0; i < count; i++) begin
      source_start_percent = pick(20, 100);
      source_valid_percent = pick(40, 100);
      sink_ready_percent   = pick(30, 100);
      sink_block_cycles    = 2;
      sink_block_random    = i[0];
      source_enable        = 1'b1;
      repeat (pick(1, 300)) step();
      set_link(1'b0);
      step();
      source_enable = i[1];
      repeat (chance(30) ? pick(0, 4) : pick(5, 400)) step();
      set_link(1'b1);
      source_enable = 1'b1;
      repeat (pick(0, 200)) step();
      if (i % 16 == 15) drain();
    end
    drain();
  endtask

  initial begin
    int seed;
    longint limit;
    longint target_beats;
    int first_out;
    int taken;
    string slice_mode;

    $timeformat(-9, 0, " ns", 0);
    target_beats = 1_000_000;
    if ($value$plusargs("seed=%d", seed)) random_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    if ($value$plusargs("beats=%d", limit)) target_beats = limit;
    void'($value$plusargs("report_limit=%d", report_limit));
    void'($value$plusargs("error_stop=%d", error_stop));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));

    // Reset before the first edge
    section = "power-up reset";
    reset_midcycle(3);
    idle(2);

    // With both sides held high, one beat a cycle
    section = "full rate";
    source_start_percent = 100;
    source_valid_percent = 100;
    sink_ready_percent   = 100;
    sink_block_cycles    = 0;
    source_enable        = 1'b1;
    first_out = -1;
    taken = 0;
    for (int i = 0; i < 400; i++) begin
      step();
      taken += int'(took_in);
      if (took_out && first_out < 0) first_out = i;
      if (first_out >= 0 && i > first_out) check(took_out, "output beat missing at full rate");
    end
    check(first_out >= 0 && first_out <= 2, $sformatf("first beat out after %0d cycles", first_out));
    check(taken >= 398, $sformatf("only %0d beats taken in 400 cycles", taken));
    drain();

    // A stalled link fills both entries
    section = "fill and drain";
    source_fixed_length = MAX_FRAME_BEATS;
    source_enable       = 1'b1;
    sink_ready_percent  = 0;
    taken = 0;
    repeat (8) begin
      step();
      taken += int'(took_in);
    end
    check(taken == 2, $sformatf("stalled path took %0d beats", taken));
    check(!sampled_in_ready, "in_ready high on a full path");
    sink_ready_percent  = 100;
    drain();
    source_fixed_length = 0;

    // Random traffic with the link up
    section = "random, link up";
    limit = (target_beats + 11) / 12;
    for (int round = 0; round < 2; round++) begin
      random_phase(50, 50, 50, 0, limit);
      random_phase(100, 90, 30, 2, limit);
      random_phase(30, 60, 90, 0, limit);
      random_phase(100, 100, 70, -1, limit);
      random_phase(70, 90, 100, 2, limit);
      random_phase(100, 100, 100, 0, limit);
    end
    drain();

    // Link dropped at every cycle around a frame boundary
    for (int length = 0; length < 6; length++)
      for (int block = 0; block < 3; block++)
        for (int ready = 0; ready < 2; ready++)
          for (int down = 0; down < 4; down++)
            for (int offset = 0; offset < 12; offset++)
              for (int keep = 0; keep < 2; keep++) begin
                slice_mode = keep[0] ? "slice keeps sending" : "slice stops";
                section = $sformatf("drop window, length %0d, block %0d, ready %0d%%, offset %0d, down %0d, %s",
                                    DROP_LENGTHS[length], DROP_BLOCKS[block], DROP_READY[ready], offset,
                                    DROP_DOWNS[down], slice_mode);
                drop_case(DROP_LENGTHS[length], DROP_BLOCKS[block], DROP_READY[ready], offset,
                          DROP_DOWNS[down], keep[0]);
              end

    // Random traffic with random drops
    section = "random drops";
    random_drops(600);

    // Reset in mid-frame, with the link up and with it down
    section = "reset in traffic";
    for (int i = 0; i < 8; i++) begin
      source_start_percent = 100;
      source_valid_percent = 90;
      sink_ready_percent   = 60;
      source_enable        = 1'b1;
      repeat (pick(5, 60)) step();
      if (i[0]) begin
        set_link(1'b0);
        repeat (pick(1, 5)) step();
      end
      reset_midcycle(1 + i % 3);
      set_link(1'b1);
      source_enable = 1'b1;
      repeat (pick(20, 200)) step();
      drain();
    end

    // Coverage of the drop window and totals
    section = "summary";
    check(drops_partly_sent > 0, "no drop met a frame the link had taken part of");
    check(drops_waiting_inside > 0, "no drop met a frame whose first beat waited inside");
    check(drops_whole_inside > 0, "no drop met a frame held whole inside");
    check(drops_idle > 0, "no drop met an empty path");
    check(drops_two_frames > 0, "no drop met two frames inside");
    check(first_beats_at_return > 0, "no frame began on the edge the link came back");
    check(random_beats >= target_beats, $sformatf("only %0d random beats out", random_beats));
    check(beats_in == beats_out + beats_thrown,
          $sformatf("%0d beats in, %0d out, %0d thrown away", beats_in, beats_out, beats_thrown));
    finish_run();
  end

  task automatic finish_run();
    $display("ring_tx_path: %0d beats in, %0d out (%0d with the link up), %0d thrown away, %0d lost, %0d stray beats taken, %0d frames sent, %0d cycles",
             beats_in, beats_out, random_beats, beats_thrown, beats_lost, beats_stray, frames_sent, cycles);
    $display("drops: %0d, partly sent %0d, first beat inside %0d, whole frame inside %0d, path empty %0d, two frames inside %0d, first beat offered but not taken %0d",
             drops, drops_partly_sent, drops_waiting_inside, drops_whole_inside, drops_idle, drops_two_frames,
             drops_offered_not_taken);
    $display("frames taken while the link was down: %0d sent, %0d thrown away; %0d began as the link came back; slowest dropped frame finished in %0d cycles",
             optional_sent, optional_thrown, first_beats_at_return, slowest_finish);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) $fatal(1, "ring_tx_path: %0d checks failed", errors);
    $finish;
  endtask

  // A broken path stops the run early, and one that deadlocks would hang it
  initial begin
    wait (errors >= error_stop);
    $display("ring_tx_path: stopped after %0d errors in section %s", errors, section);
    finish_run();
  end

  initial begin
    #(CYCLE_LIMIT * PERIOD * 2);
    $display("ring_tx_path: time limit in section %s", section);
    errors++;
    finish_run();
  end

endmodule
