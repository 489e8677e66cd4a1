// EHXPLLL simulation model: ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide; ECP5 and ECP5-5G Family Data Sheet, sysCLOCK PLL Timing
//
// The model measures the reference at every phase detector edge (every CLKI_DIV rising
// CLKI edges) and derives the VCO period from it, so a ppm offset of CLKI carries to
// every output. Each output rises at VCO positions CPHASE + FPHASE/8 + m * DIV, counted
// from one origin for all outputs, and the feedback output selected by FEEDBK_PATH is
// placed on the phase detector edges. The loop has no dynamics: the outputs start at
// their final frequency and phase two reference edges after reset, and LOCK follows after
// a fixed number of phase detector cycles. Dynamic phase shift and the CLKFB pin are not
// modelled.
//
// With GRID_PS above 1 every output edge is rounded to a multiple of GRID_PS, so that a
// large simulation whose oscillators use the same grid shares time steps between its
// PLLs. The edges stay anchored to the latest phase detector edge, so the rounding is a
// jitter of at most half a grid step and the mean frequency is unchanged.

// Power-up values stand for the state after configuration.
// verilator lint_off PROCASSINIT
module EHXPLLL #(
  // verilator lint_off UNUSEDPARAM
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED",
  // verilator lint_on UNUSEDPARAM
  parameter int LOCK_CYCLES = 64,
  parameter int GRID_PS = 0
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // Dynamic phase control, clock enables, trims and wake-up are not modelled.
  // verilator lint_off UNUSEDSIGNAL
  wire unused_inputs = &{CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
                         PLLWAKESYNC, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3};
  // verilator lint_on UNUSEDSIGNAL
  localparam int OUTPUTS = 4;
  localparam int WINDOW = 8;

  // String parameters compare as zero-padded constants of different widths.
  // verilator lint_off WIDTHEXPAND
  function automatic int feedback_output();
    if (FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "INT_OP") return 0;
    if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") return 1;
    if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") return 2;
    if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") return 3;
    return -1;
  endfunction
  // verilator lint_on WIDTHEXPAND

  function automatic int divide(input int index);
    case (index)
      0:       return CLKOP_DIV;
      1:       return CLKOS_DIV;
      2:       return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  function automatic real phase(input int index);
    case (index)
      0:       return CLKOP_CPHASE + CLKOP_FPHASE / 8.0;
      1:       return CLKOS_CPHASE + CLKOS_FPHASE / 8.0;
      2:       return CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0;
      default: return CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0;
    endcase
  endfunction

  localparam int FEEDBACK = feedback_output();
  localparam int FEEDBACK_INDEX = FEEDBACK < 0 ? 0 : FEEDBACK;
  localparam logic [OUTPUTS-1:0] ENABLED = {CLKOS3_ENABLE == "ENABLED", CLKOS2_ENABLE == "ENABLED",
                                            CLKOS_ENABLE == "ENABLED", CLKOP_ENABLE == "ENABLED"};
  localparam int VCO_PER_PFD = CLKFB_DIV * divide(FEEDBACK_INDEX);

  logic lock = 1'b0;
  logic running = 1'b0;
  int   lock_cycles = LOCK_CYCLES;
  int   grid_ps = GRID_PS;
  logic clock [OUTPUTS];

  assign CLKOP = clock[0];
  assign CLKOS = clock[1];
  assign CLKOS2 = clock[2];
  assign CLKOS3 = clock[3];
  assign LOCK = lock;
  assign INTLOCK = lock;
  assign REFCLK = CLKI;
  assign CLKINTFB = 1'b0;

  real ps_per_unit;

  // Delays are rounded to the time unit in Verilator, so a unit above 1 ps would quietly move
  // every edge. A 1 ps wait at time zero shows the resolution.
  initial begin
    real start;
    start = $realtime;
    #(1ps);
    if ($realtime == start) $fatal(1, "%m: delays need 1 ps resolution (a 1 ps time unit in Verilator)");
  end

  initial begin
    ps_per_unit = 1.0 / 1ps;
    if (FEEDBACK < 0) $fatal(1, "%m: FEEDBK_PATH \"%s\" is not modelled", FEEDBK_PATH);
    void'($value$plusargs("ehxplll_lock_cycles=%d", lock_cycles));
    void'($value$plusargs("ehxplll_grid_ps=%d", grid_ps));
  end

  // Bookkeeping in real time is done with blocking assignments on purpose.
  // verilator lint_off BLKSEQ

  // Phase detector edges. The period is the mean over the last WINDOW edges, which
  // removes the rounding of edge times to the simulation precision.
  int  ref_count = 0;
  int  pfd_count = 0;
  real pfd_ps [WINDOW + 1];
  real pfd_last_ps = 0.0;
  real vco_ps = 0.0;
  real pfd_position = 0.0;

  always @(posedge CLKI or posedge RST or posedge STDBY)
    if (RST || STDBY) begin
      ref_count = 0;
      pfd_count = 0;
      running = 1'b0;
      lock = 1'b0;
    end else begin
      ref_count = (ref_count + 1) % CLKI_DIV;
      if (ref_count == 0) begin
        int span;
        for (int i = WINDOW; i > 0; i--) pfd_ps[i] = pfd_ps[i - 1];
        pfd_ps[0] = $realtime * ps_per_unit;
        pfd_count = pfd_count + 1;
        span = (pfd_count - 1 < WINDOW) ? pfd_count - 1 : WINDOW;
        if (span > 0) begin
          vco_ps = (pfd_ps[0] - pfd_ps[span]) / (span * VCO_PER_PFD);
          pfd_last_ps = pfd_ps[0];
          pfd_position = phase(FEEDBACK_INDEX) + real'(pfd_count - 2) * VCO_PER_PFD;
          running = 1'b1;
        end
        if (pfd_count >= lock_cycles) lock = 1'b1;
      end
    end

  // A reference that stops for three phase detector periods drops the lock and the outputs.
  function automatic logic reference_lost(input real now_ps);
    return now_ps - pfd_last_ps > 3.0 * VCO_PER_PFD * vco_ps;
  endfunction

  function automatic real position_time_ps(input real position);
    return pfd_last_ps + (position - pfd_position) * vco_ps;
  endfunction

  // The next edge is worked out afresh after every edge from the latest estimate, so a
  // reset or a lost reference never leaves a divider out of step. The quarter VCO cycle
  // of slack absorbs the rounding of edge times. Output k has an edge at every half
  // divider from its phase, rising at even counts.
  function automatic real next_edge(input int index, input real position);
    real half;
    half = divide(index) / 2.0;
    return phase(index) + half * ($floor((position - phase(index)) / half) + 1.0);
  endfunction

  function automatic logic rising_at(input int index, input real position);
    longint count;
    count = longint'((position - phase(index)) / (divide(index) / 2.0));
    return count % 2 == 0;
  endfunction

  function automatic real on_grid(input real time_ps);
    return grid_ps > 1 ? grid_ps * $floor(time_ps / grid_ps + 0.5) : time_ps;
  endfunction

  // One process places the edges of every output, so outputs whose edges share a VCO
  // position change in the same time step, on the grid as well.
  // A wait can round to zero at the simulation precision.
  // verilator lint_off ZERODLY
  initial begin
    real now_position;
    real last_position;
    real next_position;
    real edges [OUTPUTS];
    real wait_ps;
    for (int k = 0; k < OUTPUTS; k++) clock[k] = 1'b0;
    forever begin
      for (int k = 0; k < OUTPUTS; k++) clock[k] = 1'b0;
      wait (running);
      last_position = -1.0e12;
      while (running) begin
        if (reference_lost($realtime * ps_per_unit)) begin
          running = 1'b0;
          lock = 1'b0;
          pfd_count = 0;
        end else begin
          now_position = pfd_position + ($realtime * ps_per_unit - pfd_last_ps) / vco_ps - 0.25;
          if (now_position < last_position) now_position = last_position;
          next_position = 1.0e12;
          for (int k = 0; k < OUTPUTS; k++)
            if (ENABLED[k]) begin
              edges[k] = next_edge(k, now_position);
              if (edges[k] < next_position) next_position = edges[k];
            end
          wait_ps = on_grid(position_time_ps(next_position)) - $realtime * ps_per_unit;
          if (wait_ps > 0.0) #(wait_ps * 1ps);
          if (running)
            for (int k = 0; k < OUTPUTS; k++)
              if (ENABLED[k] && edges[k] == next_position) clock[k] = rising_at(k, next_position);
          last_position = next_position;
        end
      end
    end
  end
  // verilator lint_on ZERODLY
  // verilator lint_on BLKSEQ

endmodule
