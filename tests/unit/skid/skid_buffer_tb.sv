// Skid buffer unit testbench
`timescale 1ns / 1ps

module skid_buffer_tb;

  localparam int WIDTH = 24;
  localparam int SEQUENCE_BITS = 16;
  localparam longint PERIOD = 10;
  localparam longint EDGE_PHASE = 5;
  localparam int DEPTH = 2;
  localparam longint REPORT_LIMIT = 20;
  localparam longint RANDOM_BEATS = 150_000;
  localparam longint CYCLE_LIMIT = 2_000_000;

  logic             clk = 1'b0;
  logic             rst_n = 1'b1;
  logic             in_valid = 1'b0;
  logic             in_ready;
  logic [WIDTH-1:0] in_data = '0;
  logic             out_valid;
  logic             out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;

  skid_buffer #(.WIDTH(WIDTH)) dut (.*);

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

  // Results
  longint cycles, beats_in, beats_out, beats_flushed, checks, errors;
  longint random_out;
  string  section = "start";

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= REPORT_LIMIT)
        $display("ERROR [%s] t=%0t cycle %0d: %s", section, $time, cycles, message);
    end
  endfunction

  // Fixed-seed generator, so every run sees the same stimulus
  logic [63:0] random_state = 64'h5EED_0F5C_1DB0_FFE1;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic bit chance(input int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // Beat payload
  logic [SEQUENCE_BITS-1:0] sequence_next;

  function automatic logic [WIDTH-1:0] next_payload();
    logic [WIDTH-1:0] payload;
    logic [31:0] tag;
    tag = random32();
    payload = {tag[WIDTH-SEQUENCE_BITS-1:0], sequence_next};
    sequence_next++;
    return payload;
  endfunction

  // Scoreboard
  logic [WIDTH-1:0] expected[$];
  bit               held_valid;
  logic [WIDTH-1:0] held_data;
  int               max_occupancy;
  bit               sampled_in_ready, sampled_out_valid;

  function automatic void scoreboard_clear();
    beats_flushed += longint'(expected.size());
    expected.delete();
    held_valid = 1'b0;
  endfunction

  // Called just before a rising edge, with every input final for the cycle.
  // Returns the transfers that edge will make.
  function automatic void sample(output bit took_in, output bit took_out);
    took_in  = in_valid && in_ready;
    took_out = out_valid && out_ready;
    sampled_in_ready  = in_ready;
    sampled_out_valid = out_valid;

    if (held_valid) begin
      check(out_valid, "out_valid dropped before its beat was taken");
      check(out_data == held_data,
            $sformatf("out_data moved from %h to %h while stalled", held_data, out_data));
    end

    if (out_valid) begin
      check(expected.size() > 0, $sformatf("out_valid with no beat inside (out_data %h)", out_data));
      if (expected.size() > 0)
        check(out_data == expected[0],
              $sformatf("out_data %h, expected %h", out_data, expected[0]));
    end

    if (took_out) begin
      beats_out++;
      if (expected.size() > 0) void'(expected.pop_front());
    end
    if (took_in) begin
      beats_in++;
      expected.push_back(in_data);
    end
    check(expected.size() <= DEPTH, $sformatf("stage holds %0d beats", expected.size()));
    if (expected.size() > max_occupancy) max_occupancy = expected.size();

    held_valid = out_valid && !out_ready;
    held_data  = out_data;
  endfunction

  // Registered in_ready
  always @(in_ready)
    if (rst_n && $time >= EDGE_PHASE && ($time - EDGE_PHASE) % PERIOD != 0) begin
      errors++;
      if (errors <= REPORT_LIMIT)
        $display("ERROR [%s] t=%0t: in_ready changed away from a clock edge", section, $time);
    end

  // One clk cycle from just after a rising edge to the next one. The inputs
  // first take the opposite values, then the final ones, and in_ready must
  // hold through both.
  task automatic cycle(input bit valid, input logic [WIDTH-1:0] data, input bit ready,
                       output bit took_in, output bit took_out);
    logic ready_after_edge;

    #1;
    ready_after_edge = in_ready;

    #1;
    in_valid  = !valid;
    in_data   = ~data;
    out_ready = !ready;
    #2;
    check(in_ready === ready_after_edge, "in_ready followed in_valid or out_ready");

    #1;
    in_valid  = valid;
    in_data   = data;
    out_ready = ready;
    #3;
    check(in_ready === ready_after_edge, "in_ready followed in_valid or out_ready");

    #1;
    sample(took_in, took_out);
    cycles++;
    @(posedge clk);
  endtask

  // Producer that holds a refused beat and a consumer with its own ready
  bit               producer_sticky;
  bit               pending_valid;
  logic [WIDTH-1:0] pending_data;

  task automatic producer_cycle(input int valid_percent, input bit ready,
                                output bit took_in, output bit took_out);
    if (!pending_valid || !producer_sticky) begin
      pending_valid = chance(valid_percent);
      pending_data  = pending_valid ? next_payload() : WIDTH'(random32());
    end
    cycle(pending_valid, pending_data, ready, took_in, took_out);
    if (took_in) pending_valid = 1'b0;
  endtask

  task automatic idle(input int count);
    bit took_in, took_out;
    repeat (count) cycle(1'b0, '0, 1'b0, took_in, took_out);
  endtask

  task automatic drain();
    bit took_in, took_out;
    int guard = 0;
    while (expected.size() > 0 && guard < 8) begin
      cycle(1'b0, WIDTH'(random32()), 1'b1, took_in, took_out);
      guard++;
    end
    check(expected.size() == 0, $sformatf("%0d beats never came out", expected.size()));
    cycle(1'b0, '0, 1'b1, took_in, took_out);
    check(!sampled_out_valid, "out_valid after the stage drained");
    check(sampled_in_ready, "in_ready low on an empty stage");
    scoreboard_clear();
    pending_valid = 1'b0;
  endtask

  // Asynchronous reset, asserted and released between clock edges. The
  // first edge after the release takes a beat.
  task automatic reset_midcycle(input int edges, input bit ready);
    bit took_in, took_out;
    logic [WIDTH-1:0] data;

    #3;
    rst_n = 1'b0;
    #1;
    check(!out_valid, "out_valid high right after rst_n fell");
    check(in_ready, "in_ready low right after rst_n fell");
    scoreboard_clear();
    pending_valid = 1'b0;

    repeat (edges) begin
      @(posedge clk);
      #2;
      in_valid  = chance(50);
      in_data   = WIDTH'(random32());
      out_ready = chance(50);
      #2;
      check(!out_valid, "out_valid high during reset");
      check(in_ready, "in_ready low during reset");
    end

    #1;
    rst_n = 1'b1;
    data = next_payload();
    #1;
    in_valid  = 1'b1;
    in_data   = data;
    out_ready = ready;
    #3;
    sample(took_in, took_out);
    cycles++;
    check(took_in, "beat refused in the first cycle after reset");
    @(posedge clk);
    drain();
  endtask

  // Both sides held high: once the first beat is out, one leaves every cycle
  task automatic full_rate(input int count);
    bit took_in, took_out;
    int first_out = -1;
    int inputs = 0;
    int outputs = 0;
    for (int i = 0; i < count; i++) begin
      cycle(1'b1, next_payload(), 1'b1, took_in, took_out);
      inputs += int'(took_in);
      outputs += int'(took_out);
      if (took_out && first_out < 0) first_out = i;
      if (first_out >= 0 && i > first_out)
        check(took_out, "output beat missing at full rate");
    end
    check(first_out >= 0 && first_out <= 2, $sformatf("first beat out after %0d cycles", first_out));
    check(inputs >= count - DEPTH, $sformatf("only %0d beats taken in %0d cycles", inputs, count));
    check(outputs >= count - DEPTH - 1, $sformatf("only %0d beats out in %0d cycles", outputs, count));
  endtask

  // Random traffic at one load point
  task automatic random_phase(input int valid_percent, input int ready_percent, input longint beats);
    bit took_in, took_out;
    longint start = beats_out;
    while (beats_out - start < beats && cycles < CYCLE_LIMIT) begin
      producer_cycle(valid_percent, chance(ready_percent), took_in, took_out);
      random_out += longint'(took_out);
    end
    check(beats_out - start >= beats, "random phase ran out of cycles");
  endtask

  initial begin
    bit took_in, took_out;
    int seed;
    int stalled_inputs;

    $timeformat(-9, 0, " ns", 0);
    if ($value$plusargs("seed=%d", seed)) random_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    sequence_next = SEQUENCE_BITS'(random32());

    // Reset before the first edge
    section = "power-up reset";
    reset_midcycle(3, 1'b1);
    idle(2);

    // Stall fills both entries, then the beats leave in order
    section = "fill and drain";
    stalled_inputs = 0;
    repeat (6) begin
      cycle(1'b1, next_payload(), 1'b0, took_in, took_out);
      stalled_inputs += int'(took_in);
    end
    check(stalled_inputs == DEPTH, $sformatf("stalled stage took %0d beats", stalled_inputs));
    check(!sampled_in_ready, "in_ready high on a full stage");
    drain();

    // Single beats held for up to three stall cycles
    section = "single beats";
    for (int gap = 0; gap < 4; gap++) begin
      cycle(1'b1, next_payload(), 1'b0, took_in, took_out);
      check(took_in, "single beat refused on an empty stage");
      idle(gap);
      drain();
    end

    // Full rate from empty and after a full stall
    section = "full rate";
    full_rate(64);
    drain();
    repeat (4) cycle(1'b1, next_payload(), 1'b0, took_in, took_out);
    full_rate(64);
    drain();

    // Stall pulses under a steady producer
    section = "stall pulses";
    for (int period = 2; period < 6; period++)
      for (int i = 0; i < 40; i++)
        producer_cycle(100, i % period != 0, took_in, took_out);
    drain();

    // Reset with beats inside, then an access in the first cycle after it
    section = "reset while full";
    repeat (3) cycle(1'b1, next_payload(), 1'b0, took_in, took_out);
    reset_midcycle(2, 1'b1);
    cycle(1'b1, next_payload(), 1'b0, took_in, took_out);
    reset_midcycle(1, 1'b0);

    // Random traffic, fixed seed
    section = "random";
    for (int round = 0; round < 2; round++) begin
      producer_sticky = round[0];
      random_phase(50, 50, 15_000);
      random_phase(90, 30, 10_000);
      random_phase(30, 90, 10_000);
      random_phase(100, 70, 10_000);
      random_phase(70, 100, 10_000);
      random_phase(100, 100, 10_000);
      random_phase(95, 95, 10_000);
    end
    drain();

    // Random traffic cut by resets
    section = "random with resets";
    for (int i = 0; i < 50; i++) begin
      producer_sticky = i[0];
      random_phase(60 + i % 40, 40 + (i * 7) % 60, 200 + longint'(random32() % 32'd400));
      reset_midcycle(1 + i % 3, i[1]);
    end
    drain();

    check(random_out >= RANDOM_BEATS, $sformatf("only %0d random beats out", random_out));
    check(max_occupancy == DEPTH, $sformatf("stage never held %0d beats", DEPTH));
    check(beats_in > 0 && beats_out > 0, "no beats passed");
    check(beats_in == beats_out + beats_flushed,
          $sformatf("%0d beats in, %0d out, %0d cleared by reset", beats_in, beats_out, beats_flushed));

    if (errors == 0)
      $display("PASS skid_buffer: %0d beats in, %0d out (%0d random), %0d cleared by reset, %0d checks, 0 errors, %0d cycles",
               beats_in, beats_out, random_out, beats_flushed, checks, cycles);
    else begin
      $display("FAIL skid_buffer: %0d beats in, %0d out (%0d random), %0d cleared by reset, %0d checks, %0d errors, %0d cycles",
               beats_in, beats_out, random_out, beats_flushed, checks, errors, cycles);
      $fatal(1);
    end
    $finish;
  end

  // A stage that deadlocks would otherwise hang the run
  initial begin
    #(CYCLE_LIMIT * PERIOD * 2);
    $display("FAIL skid_buffer: time limit, %0d beats in, %0d out, %0d checks, %0d errors",
             beats_in, beats_out, checks, errors);
    $fatal(1);
  end

endmodule
