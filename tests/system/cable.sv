// One direction of a link cable: forwarded clock, four lanes and the word-mode path
//
// Each pair is a transport delay of its own (the cable delay plus the lane's
// skew), so the far end sees every edge. In word mode the PHY hands over its
// transmit word on the clk_tx edge where the ODDRX2F cells would load it, and
// the cable delivers it WORD_EXTRA_PS after the clock pair's delay, which is
// where the IDDRX2F would present it. A bit error inverts one lane for one bit
// time, or one bit of the word for one word time, at the receiving end. A
// pulled cable holds every pair low. A cable that is not active draws no bit
// errors, so that the random draws of the cable in use stay the same.
//
// In word mode the clock pair and the word are delivered on the sender's own
// clock edges. Both delays are whole numbers of half edge-clock periods (10 ns
// is five, 40 ns twenty), so a change falls due within a picosecond or two of
// a later edge of the sender, or within a grid step when the clocks run on a
// grid. Handing it over on that edge keeps the word in the time step of the
// receive clock edge it belongs to. In bit mode the clock pair keeps its exact
// delay like the lanes, because the receiver's sampling point depends on it.
module cable #(
  parameter bit     WORD_MODE     = 1'b0,
  parameter real    WORD_EXTRA_PS = 30000.0,
  parameter longint SNAP_PS       = 20
) (
  input  int          index,
  input  logic        active,
  input  logic        tx_clk,
  input  logic [3:0]  tx_data,
  input  logic [15:0] tx_word,
  output logic        rx_clk,
  output logic [3:0]  rx_data,
  output logic [15:0] rx_word
);

  import system_pkg::*;

  logic        clock_far;
  logic [3:0]  data_far;
  logic [15:0] word_far;
  logic [3:0]  data_flip = '0;
  logic [15:0] word_flip = '0;
  real         delay_ps [6];
  bit          ready = 1'b0;

  initial begin
    #1;
    delay_ps[0] = cable_delay_ps[index];
    for (int l = 0; l < 4; l++) delay_ps[1 + l] = cable_delay_ps[index] + lane_skew_ps[index][l];
    delay_ps[5] = cable_delay_ps[index] + WORD_EXTRA_PS;
    ready = 1'b1;
  end

  cable_pair #(.WIDTH(1), .SNAP_PS(WORD_MODE ? SNAP_PS : 0)) u_clock (
    .ready, .delay_ps(delay_ps[0]), .strobe(tx_clk), .a(tx_clk), .z(clock_far)
  );

  // Only the path of the mode in use is built, to keep the process count down
  if (WORD_MODE) begin : g_word
    assign data_far = '0;
    cable_pair #(.WIDTH(16), .SNAP_PS(SNAP_PS)) u_word (
      .ready, .delay_ps(delay_ps[5]), .strobe(tx_clk), .a(tx_word), .z(word_far)
    );
  end else begin : g_bit
    assign word_far = '0;
    for (genvar l = 0; l < 4; l++) begin : g_lane
      cable_pair #(.WIDTH(1)) u_lane (
        .ready, .delay_ps(delay_ps[1 + l]), .strobe(1'b0), .a(tx_data[l]), .z(data_far[l])
      );
    end
  end

  assign rx_clk  = cable_pulled[index] ? 1'b0 : clock_far;
  assign rx_data = cable_pulled[index] ? 4'b0 : data_far ^ data_flip;
  assign rx_word = cable_pulled[index] ? 16'b0 : word_far ^ word_flip;

  // Bit errors at random times, a mean interval apart
  initial begin
    longint gap_ps;
    int bit_index;
    #1;
    forever begin
      if (cable_error_interval_ns[index] <= 0.0 || !active) #(1_000_000);
      else begin
        gap_ps = longint'(2.0 * cable_error_interval_ns[index] * 1000.0
                          * real'(random_range(STREAM_CABLE + index, 1, 1000)) / 1000.0);
        #(gap_ps);
        if (cable_error_interval_ns[index] > 0.0 && !cable_pulled[index]) begin
          cable_errors[index]++;
          bit_index = random_range(STREAM_CABLE + index, 0, 15);
          if (WORD_MODE) begin
            word_flip[bit_index] = 1'b1;
            #(8000);
            word_flip[bit_index] = 1'b0;
          end else begin
            data_flip[bit_index % 4] = 1'b1;
            #(2000);
            data_flip[bit_index % 4] = 1'b0;
          end
        end
      end
    end
  end

endmodule

// Transport delay: every change is queued with its due time, so none is lost
// however close the changes come. With SNAP_PS above zero a change is handed
// over on the first strobe edge later than SNAP_PS plus one clock grid step
// before its due time, which in steady running is the edge nearest to it. Once the strobe has been quiet
// for STOPPED_PS the pair checks every FLUSH_PS and falls back to exact due
// times, at most FLUSH_PS late, so the last edges of a clock that stops still
// arrive.
module cable_pair #(
  parameter int     WIDTH      = 1,
  parameter longint SNAP_PS    = 0,
  parameter longint STOPPED_PS = 5000,
  parameter longint FLUSH_PS   = 10000
) (
  input  bit               ready,
  input  real              delay_ps,
  input  logic             strobe,
  input  logic [WIDTH-1:0] a,
  output logic [WIDTH-1:0] z
);

  import system_pkg::*;

  longint           due_ps [$];
  logic [WIDTH-1:0] due_value [$];
  int               pending = 0;
  logic [WIDTH-1:0] level = '0;

  assign z = level;

  function automatic void release_head();
    level = due_value[0];
    void'(due_ps.pop_front());
    void'(due_value.pop_front());
    pending = pending - 1;
  endfunction

  if (SNAP_PS == 0) begin : g_exact
    always @(a) begin
      due_ps.push_back($time + longint'(delay_ps));
      due_value.push_back(a);
      pending = pending + 1;
    end

    initial begin
      wait (ready);
      forever begin
        wait (pending > 0);
        if (due_ps[0] > $time) #(due_ps[0] - $time);
        release_head();
      end
    end

  end else begin : g_snap
    logic [WIDTH-1:0] queued = '0;
    logic             strobe_level = 1'b0;
    longint           strobe_ps = 0;

    always @(strobe or a) begin
      if (strobe != strobe_level) begin
        strobe_level = strobe;
        strobe_ps = $time;
        while (pending > 0 && due_ps[0] <= $time + SNAP_PS + longint'(clock_grid_ps)) release_head();
      end
      if (a != queued) begin
        queued = a;
        due_ps.push_back($time + longint'(delay_ps));
        due_value.push_back(a);
        pending = pending + 1;
      end
    end

    // Stopped strobe: the ticks sit on one grid for every pair, so they share time steps
    initial begin
      wait (ready);
      forever begin
        #(FLUSH_PS - $time % FLUSH_PS);
        while (pending > 0 && $time - strobe_ps > STOPPED_PS)
          if (due_ps[0] > $time) #(due_ps[0] - $time);
          else release_head();
      end
    end
  end

endmodule
