// Crystal oscillator with its own frequency offset and slow wander
//
// Edge times are kept in real picoseconds, so a 4 ps period error (100 ppm at
// 25 MHz) accumulates instead of vanishing in the rounding. Each edge then goes
// out at that time rounded to clock_grid_ps, which shares time steps between
// the nodes at the price of a bounded jitter and leaves the long-run frequency
// exact. clk_90 is the same clock a quarter period later. The reference
// (kind 0) leaves clk_90 low, because nothing uses it and its edges would only
// add time steps.
module oscillator #(
  parameter real PERIOD_PS = 40000.0
) (
  input  int   kind,
  input  int   index,
  output logic clk,
  output logic clk_90
);

  import system_pkg::*;

  real edge_ps;

  // Offset now: the set ppm plus a triangle of the given amplitude
  function automatic real offset_ppm(input real time_ps);
    real phase;
    real wander;
    phase = time_ps / (osc_wander_us * 1.0e6);
    phase = phase - $floor(phase);
    wander = phase < 0.5 ? 4.0 * phase - 1.0 : 3.0 - 4.0 * phase;
    return osc_ppm[kind][index] + osc_wander_ppm[kind][index] * wander;
  endfunction

  task automatic step(input real quarter_ps);
    longint due_ps;
    edge_ps = edge_ps + quarter_ps;
    due_ps = longint'(on_grid(edge_ps));
    if (due_ps > $time) #(due_ps - $time);
  endtask

  initial begin
    real quarter_ps;
    clk = 1'b0;
    clk_90 = 1'b0;

    // random start phase, after the testbench has set the offsets
    #1;
    edge_ps = 2.0;
    if (!osc_same_phase) edge_ps += real'(random_range(STREAM_OSC + 2 * index + kind, 0, int'(PERIOD_PS)));
    step(0.0);

    forever begin
      quarter_ps = PERIOD_PS / (1.0 + offset_ppm(edge_ps) * 1.0e-6) / 4.0;
      clk = 1'b1;
      if (kind == 0) step(2.0 * quarter_ps);
      else begin
        step(quarter_ps);
        clk_90 = 1'b1;
        step(quarter_ps);
      end
      clk = 1'b0;
      if (kind == 0) step(2.0 * quarter_ps);
      else begin
        step(quarter_ps);
        clk_90 = 1'b0;
        step(quarter_ps);
      end
    end
  end

endmodule
