// Error and event counters, 32 bits, stopping at all ones. The totals sit in
// block RAM, and one adder visits the counters in turn, a counter a cycle, to
// add in what happened since its last visit. A read waits for the next visit
// of its counter and returns the total that the visit writes.
module control_counters
  import control_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,

  input  logic [LINKS-1:0][15:0]    crc_counts,
  input  logic [LINKS-1:0][15:0]    replay_counts,
  input  logic [LINKS-1:0]          link_up,
  input  logic [PARTS-1:0]          ecc_corrected,
  input  logic [PARTS-1:0]          ecc_uncorrected,
  input  logic [1:0]                host_errors,

  input  logic                      read_request,
  input  logic [4:0]                read_index,
  output logic                      read_done,
  output logic [31:0]               read_value
);

  // Index order: CRC errors, replays and downs of links 0 to 3, then corrected
  // and uncorrected errors of banks 0 to 4, then host errors
  localparam int COUNTERS = 23;
  localparam int COUNTED  = 8;    // the link counts, taken as differences
  localparam int EVENTS   = COUNTERS - COUNTED;

  // The link counts are free-running totals from the link ports. Each visit
  // takes the difference from the value seen at the last visit. A link moves
  // its count by far less than 256 in one round of 23 cycles, so the low byte
  // is enough.
  logic [COUNTED-1:0][7:0] count_now;
  logic [COUNTED-1:0][7:0] count_seen;
  logic [LINKS-1:0]        was_up;

  // Single events collect between visits, at most 23 a round, or 46 for the
  // host errors. A sixteenth entry, always zero, lets a 4-bit index cover them.
  logic [EVENTS-1:0][1:0]  delta;
  logic [15:0][5:0]        pending;

  always_comb begin
    for (int d = 0; d < LINKS; d++) delta[d] = 2'(was_up[d] && !link_up[d]);
    for (int b = 0; b < PARTS; b++) begin
      delta[LINKS + b]         = 2'(ecc_corrected[b]);
      delta[LINKS + PARTS + b] = 2'(ecc_uncorrected[b]);
    end
    delta[EVENTS - 1] = 2'(host_errors[0]) + 2'(host_errors[1]);
  end

  function automatic logic [31:0] saturate(input logic [32:0] sum);
    return sum[32] ? '1 : sum[31:0];
  endfunction

  // Visit pipeline: pick and read the total, form the amount, write the sum
  logic [4:0]  visit;
  logic        visit_counted;
  logic [COUNTERS-1:0] stale;

  logic        snap_valid;
  logic [4:0]  snap_index;
  logic        snap_counted;
  logic [7:0]  snap_now;
  logic [7:0]  snap_seen;
  logic [5:0]  snap_pending;
  logic        snap_stale;
  logic        snap_read;

  logic        flight;
  logic [4:0]  flight_index;
  logic [31:0] flight_base;
  logic [7:0]  flight_amount;
  logic        flight_read;
  logic [31:0] write_value;
  logic [31:0] visit_total;

  (* ram_style = "block", no_rw_check *) logic [31:0] totals [32];

  logic [3:0] event_index;

  assign visit_counted = visit < 5'(COUNTED);
  assign event_index   = 4'(visit - 5'(COUNTED));
  assign write_value   = saturate(33'(flight_base) + 33'(flight_amount));

  always_ff @(posedge clk) begin
    if (flight) totals[flight_index] <= write_value;
    visit_total <= totals[visit];
  end

  logic       read_busy;
  logic [4:0] read_at;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count_now     <= '0;
      count_seen    <= '0;
      was_up        <= '0;
      pending       <= '0;
      stale         <= '1;
      visit         <= '0;
      snap_valid    <= 1'b0;
      snap_index    <= '0;
      snap_counted  <= 1'b0;
      snap_now      <= '0;
      snap_seen     <= '0;
      snap_pending  <= '0;
      snap_stale    <= 1'b1;
      snap_read     <= 1'b0;
      flight        <= 1'b0;
      flight_index  <= '0;
      flight_base   <= '0;
      flight_amount <= '0;
      flight_read   <= 1'b0;
      read_busy     <= 1'b0;
      read_at       <= '0;
      read_done     <= 1'b0;
      read_value    <= '0;
    end else begin
      for (int d = 0; d < LINKS; d++) begin
        count_now[d]         <= crc_counts[d][7:0];
        count_now[LINKS + d] <= replay_counts[d][7:0];
      end
      was_up <= link_up;

      // A clear drops what was counted before its cycle, and what its cycle
      // brings is kept
      for (int i = 0; i < EVENTS; i++)
        pending[i] <= (clear || visit == 5'(COUNTED + i) ? 6'd0 : pending[i]) + 6'(delta[i]);
      for (int i = 0; i < COUNTED; i++)
        if (clear || visit == 5'(i)) count_seen[i] <= count_now[i];

      // pick
      visit        <= visit == 5'(COUNTERS - 1) ? '0 : visit + 1'b1;
      snap_valid   <= !clear;
      snap_index   <= visit;
      snap_counted <= visit_counted;
      snap_now     <= count_now[visit[2:0]];
      snap_seen    <= count_seen[visit[2:0]];
      snap_pending <= pending[event_index];
      snap_stale   <= stale[visit];
      snap_read    <= read_busy && visit == read_at;

      // amount
      flight        <= snap_valid && !clear;
      flight_index  <= snap_index;
      flight_base   <= snap_stale ? '0 : visit_total;
      flight_amount <= snap_counted ? snap_now - snap_seen : 8'(snap_pending);
      flight_read   <= snap_read && snap_valid && !clear;

      // sum
      if (flight) stale[flight_index] <= 1'b0;
      if (clear) stale <= '1;

      // reads, answered from the visit that follows the request
      read_done <= 1'b0;
      if (flight_read && flight && read_busy) begin
        read_busy  <= 1'b0;
        read_done  <= 1'b1;
        read_value <= write_value;
      end

      // a new request drops whatever an abandoned one still has on its way
      if (read_request) begin
        read_busy   <= 1'b1;
        read_at     <= read_index;
        read_done   <= 1'b0;
        snap_read   <= 1'b0;
        flight_read <= 1'b0;
      end
    end

endmodule
