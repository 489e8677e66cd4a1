// Link controller of the link PHY in clk_aon: training states, clock watch and loss windows
//
// A link goes Hold, Lock, Identify and Up, sending training, then training with
// our identity, then the MAC's words. The received clock is judged from its
// free-running divider, and the receive domain stays in reset until the divider
// has toggled 16 times in a row. When an open link is declared down we pulse the
// receive reset, stop the forwarded clock for QUIET_CYCLES and send training, so
// the far end sees the loss by its clock watch and both retrain.
module link_phy_control
  import link_phy_pkg::plus_one;
#(
  parameter int LINK            = 0,
  parameter int CLOCK_SILENT    = 16,
  parameter int CLOCK_TOGGLES   = 16,
  parameter int FRAMING_WINDOW  = 38,
  parameter int HOLD_CYCLES     = 100,
  parameter int RESTART_CYCLES  = 4,
  parameter int READY_CYCLES    = 32,
  parameter int QUIET_CYCLES    = 28
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] node_id,
  input  logic       hold,

  // receive side
  input  logic       divider_msb,
  input  logic [2:0] heartbeat,
  input  logic       status_valid,
  input  logic [9:0] status,
  output logic       rx_run,

  // transmit side
  input  logic       tx_running,
  input  logic       retry_limit,
  output logic       send_train,
  output logic       send_ready,
  output logic       send_open,
  output logic       send_quiet,

  output logic       link_up,
  output logic       miscabled
);

  typedef enum logic [1:0] {L_HOLD, L_LOCK, L_IDENTIFY, L_UP} link_e;

  // Levels from other domains
  logic divider_now, hold_now, tx_now, retry_now;

  sync_2ff #(.WIDTH(4)) u_levels (
    .clk, .rst_n,
    .d({divider_msb, hold, tx_running, retry_limit}),
    .q({divider_now, hold_now, tx_now, retry_now})
  );

  // Received clock watch
  logic       divider_last;
  logic       toggle;
  logic [4:0] silent;
  logic [4:0] toggles;
  logic       clock_lost;

  assign toggle = divider_now != divider_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      divider_last <= 1'b0;
      silent       <= '0;
      toggles      <= '0;
      clock_lost   <= 1'b1;
    end else begin
      divider_last <= divider_now;
      if (toggle) begin
        silent <= '0;
        if (clock_lost) begin
          toggles <= 5'(plus_one(16'(toggles)));
          if (toggles == 5'(CLOCK_TOGGLES - 1)) begin
            clock_lost <= 1'b0;
            toggles    <= '0;
          end
        end
      end else if (silent == 5'(CLOCK_SILENT - 1)) begin
        clock_lost <= 1'b1;
        toggles    <= '0;
      end else begin
        silent <= 5'(plus_one(16'(silent)));
      end
    end

  // Receiver status, cleared while the receive domain is in reset
  logic       locked, peer_seen, peer_ready, peer_open;
  logic [3:0] peer_node;
  logic [1:0] peer_link;
  logic       identity_ok;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      {locked, peer_open, peer_ready, peer_seen, peer_node, peer_link} <= '0;
    else if (!rx_run)
      {locked, peer_open, peer_ready, peer_seen, peer_node, peer_link} <= '0;
    else if (status_valid)
      {locked, peer_open, peer_ready, peer_seen, peer_node, peer_link} <= status;

  assign identity_ok = peer_node == (node_id ^ 4'(1 << LINK)) && peer_link == 2'(LINK);

  // Hold after a core or host reset
  logic [6:0] hold_timer;
  logic       holding;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                  hold_timer <= 7'(HOLD_CYCLES);
    else if (hold_now)           hold_timer <= 7'(HOLD_CYCLES);
    else if (hold_timer != '0)   hold_timer <= hold_timer - 7'd1;

  assign holding = hold_now || hold_timer != '0;

  // Framing window
  logic [2:0] heartbeat_last;
  logic [5:0] window;
  logic       window_out;

  assign window_out = window == 6'(FRAMING_WINDOW);

  // Link states
  link_e      state;
  logic [2:0] restart;
  logic [5:0] ready_timer;
  logic       down;

  assign down = clock_lost || !tx_now || holding || retry_now || window_out;

  // Clock stop after leaving Up. Without it the far end would only see the
  // training words through its framing window, close to the 2 us limit.
  logic [4:0] quiet_timer;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                   quiet_timer <= '0;
    else if (state == L_UP && down) quiet_timer <= 5'(QUIET_CYCLES);
    else if (quiet_timer != '0)   quiet_timer <= quiet_timer - 5'd1;

  assign send_quiet = quiet_timer != '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state          <= L_HOLD;
      restart        <= '0;
      rx_run         <= 1'b0;
      ready_timer    <= '0;
      send_train     <= 1'b1;
      send_ready     <= 1'b0;
      send_open      <= 1'b0;
      link_up        <= 1'b0;
      miscabled      <= 1'b0;
      heartbeat_last <= '0;
      window         <= '0;
    end else begin
      rx_run         <= !clock_lost && restart == '0;
      heartbeat_last <= heartbeat;
      if (restart != '0) restart <= restart - 3'd1;

      if (heartbeat != heartbeat_last) window <= '0;
      else if (!window_out)            window <= 6'(plus_one(16'(window)));

      case (state)
        L_HOLD: begin
          send_train <= 1'b1;
          send_ready <= 1'b0;
          send_open  <= 1'b0;
          if (rx_run && tx_now && !holding) state <= L_LOCK;
        end

        L_LOCK: begin
          if (!rx_run || !tx_now || holding) state <= L_HOLD;
          else if (locked) begin
            ready_timer <= '0;
            send_train  <= 1'b0;
            state       <= L_IDENTIFY;
          end
        end

        L_IDENTIFY: begin
          if (!rx_run || !tx_now || holding) begin
            send_train <= 1'b1;
            send_ready <= 1'b0;
            state      <= L_HOLD;
          end else if (!locked) begin
            send_train <= 1'b1;
            send_ready <= 1'b0;
            state      <= L_LOCK;
          end else if (peer_seen && !identity_ok) begin
            miscabled   <= 1'b1;
            send_ready  <= 1'b0;
            ready_timer <= '0;
          end else if (peer_seen) begin
            miscabled  <= 1'b0;
            send_ready <= 1'b1;
            if (ready_timer != 6'(READY_CYCLES)) ready_timer <= 6'(plus_one(16'(ready_timer)));
            if (peer_open || (peer_ready && ready_timer == 6'(READY_CYCLES))) begin
              send_open <= 1'b1;
              link_up   <= 1'b1;
              window    <= '0;
              state     <= L_UP;
            end
          end
        end

        default: begin
          if (down) begin
            send_train <= 1'b1;
            send_ready <= 1'b0;
            send_open  <= 1'b0;
            link_up    <= 1'b0;
            restart    <= 3'(RESTART_CYCLES);
            rx_run     <= 1'b0;
            state      <= L_HOLD;
          end
        end
      endcase
    end

`ifdef AR_TRACE_EDGES
  always_ff @(posedge clk)
    if (rst_n && $time > 0 && state == L_UP && down)
      $display("[%0t] %m: down, clock %0d tx %0d hold %0d retry %0d window %0d", $time,
               clock_lost, tx_now, holding, retry_now, window_out);
`endif

endmodule
