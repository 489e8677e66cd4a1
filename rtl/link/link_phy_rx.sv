// Receive training of the link PHY in clk_rx: eye search, word lock, deskew and identity
//
// The four DELAYF cells sweep their taps together, and each lane keeps the middle
// of its longest run of taps where every word matches the one eight words
// earlier. The lanes' run records share one datapath and take turns in it. ALIGNWD then slips each IDDRX2F until its lane reads the training
// nibbles, and the marker's arrival on each lane sets that lane's tap in a
// four-word delay line. After 64 correct words we report lock, read the far
// end's identity, and pass the deskewed words to the MAC once the link opens.
module link_phy_rx
  import link_phy_pkg::*;
#(
  parameter bit WORD_MODE      = 1'b0,
  parameter int TAPS           = 128,
  parameter int SETTLE_CYCLES  = 12,
  parameter int OBSERVE_CYCLES = 16,
  parameter int MIN_EYE        = 16,
  parameter int MAX_EYE        = 100,
  parameter int MAX_EDGE       = 40,
  parameter int ALIGN_ROUNDS   = 5,
  parameter int VERIFY_WORDS   = 64,
  parameter int OPEN_WAIT      = 1024
) (
  input  logic        clk,
  input  logic        rst_n,

  // gearing cells
  input  logic [15:0] line_word,
  output logic [3:0]  delay_load_n,
  output logic [3:0]  delay_move,
  output logic [3:0]  align_word,

  // MAC side
  input  logic        send_open,
  output logic        rx_open,
  output logic [15:0] rx_word,
  output logic        rx_word_valid,
  input  logic        control_word,

  // status for the link controller
  output logic        locked,
  output logic        peer_seen,
  output logic        peer_ready,
  output logic        peer_open,
  output logic [3:0]  peer_node,
  output logic [1:0]  peer_link,
  output logic [2:0]  heartbeat
);

  typedef enum logic [4:0] {
    S_LOAD, S_SETTLE, S_OBSERVE, S_RECORD, S_BEST, S_STEP, S_CHOOSE,
    S_SET_LOAD, S_SET_STEP, S_SET_GAP,
    S_ALIGN_SETTLE, S_ALIGN_WATCH, S_ALIGN_JUDGE, S_SLIP,
    S_DESKEW, S_DESKEW_SUM, S_DESKEW_SET, S_VERIFY,
    S_LOCKED, S_PEER_OPEN, S_OPEN, S_PAUSE
  } state_e;

  localparam state_e START = WORD_MODE ? S_VERIFY : S_LOAD;
  localparam int TAP_BITS = $clog2(TAPS);
  localparam int LEN_BITS = TAP_BITS + 1;

  logic open;
  sync_2ff u_open (.clk, .rst_n, .d(send_open), .q(open));

  // Lane history, newest first
  logic [8:0][3:0] history [4];
  logic [1:0]      select [4];
  logic [15:0]          word;
  logic [3:0]           hit;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      for (int l = 0; l < 4; l++) history[l] <= '0;
    else
      for (int l = 0; l < 4; l++) history[l] <= {history[l][7:0], line_word[4*l +: 4]};

  // A lane hits when its newest nibble is the marker and the seven before it
  // are training nibbles, except the identity slot.
  localparam int IDENTITY_AGE = int'(MARKER_SLOT) - int'(IDENTITY_SLOT);

  always_comb
    for (int l = 0; l < 4; l++) begin
      word[4*l +: 4] = history[l][select[l]];
      hit[l] = history[l][0] == MARKER_NIBBLE;
      for (int age = 1; age < 8; age++)
        if (age != IDENTITY_AGE && history[l][age] != TRAIN_NIBBLE) hit[l] = 1'b0;
    end

  // What the lanes and the deskewed word show, two stages behind the history
  logic [3:0]  lane_hit;
  logic [3:0]  lane_differs;
  logic [3:0]  lane_toggles;
  logic [15:0] word_q;
  logic        got_marker, got_train, got_identity, got_idle;
  logic [6:0]  got_id;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lane_hit     <= '0;
      lane_differs <= '0;
      lane_toggles <= '0;
      word_q       <= '0;
      got_marker   <= 1'b0;
      got_train    <= 1'b0;
      got_identity <= 1'b0;
      got_idle     <= 1'b0;
      got_id       <= '0;
    end else begin
      lane_hit <= hit;
      for (int l = 0; l < 4; l++) begin
        lane_differs[l] <= history[l][0] != history[l][8];
        lane_toggles[l] <= history[l][0] != 4'h0 && history[l][0] != 4'hF;
      end
      word_q       <= word;
      got_marker   <= word_q == TRAIN_MARKER;
      got_train    <= word_q == TRAIN_WORD;
      got_identity <= is_identity(word_q);
      got_idle     <= word_q == ar_pkg::LW_IDLE;
      got_id       <= {word_q[11:8], word_q[5:3]};
    end

  // Lock sequence. The timer stays at zero in the states that do not wait, and
  // in S_VERIFY once the marker is found, and restarts when a wait ends, so it
  // counts each timed state from its first cycle. The compare is registered,
  // and a wait of n cycles matches n - 2.
  (* fsm_encoding = "one-hot" *)
  state_e              state;
  logic [10:0]         timer;
  logic                timer_done;
  logic [TAP_BITS-1:0] tap;
  logic [2:0]          round;
  logic [2:0]          phase;
  logic [2:0]          slot;
  logic [6:0]          good;
  logic                searching;
  logic                strike;

  logic [1:0]               mismatches [4];
  logic [1:0]               turn;
  logic                     quiet;
  logic                     eyes_bad;
  logic                     turn_toggled;
  logic                     last_tap;
  logic                     eyes_found;
  logic [3:0]               toggled;
  logic                     moved;
  logic [3:0]               aligned;
  logic [3:0]               marked;
  logic [2:0]               mark [4];

  // Far end's identity from its slot
  logic [3:0] id_node;
  logic [1:0] id_link;
  logic       id_ready;
  logic [3:0] id_run;
  logic       any_ready;

  // Deskew taps: the lane whose marker comes last takes none. The lanes lie
  // within three words, so the last is the one that no other lane trails,
  // and each lane's tap is the last marker's phase less its own, modulo four.
  // Lanes that tie for last share one phase. The sums take two registered
  // steps.
  logic [3:0] trails [4];
  logic [1:0] delay_q [4];
  logic       spread_ok;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int l = 0; l < 4; l++) begin
        trails[l]  <= '0;
        delay_q[l] <= '0;
      end
      spread_ok <= 1'b0;
    end else begin
      logic [3:0] last;
      logic [1:0] last_phase;
      for (int l = 0; l < 4; l++)
        for (int k = 0; k < 4; k++)
          trails[l][k] <= 3'(mark[l] - mark[k]) >= 3'd4;
      last_phase = '0;
      for (int l = 0; l < 4; l++) begin
        last[l] = trails[l] == '0;
        if (last[l]) last_phase = last_phase | mark[l][1:0];
      end
      spread_ok <= last != '0;
      for (int k = 0; k < 4; k++) delay_q[k] <= last_phase - mark[k][1:0];
    end

  logic [3:0] stable;

  always_comb
    for (int l = 0; l < 4; l++)
      stable[l] = mismatches[l] < 2'd2;

  logic word_ok;
  assign word_ok = slot == MARKER_SLOT   ? got_marker
                 : slot == IDENTITY_SLOT ? got_train || got_identity
                 :                         got_train;

  function automatic logic [10:0] cycles(input int n);
    return 11'(n - 2);
  endfunction

  logic wait_over;

  always_comb
    case (state)
      S_SETTLE, S_ALIGN_SETTLE:   wait_over = timer == cycles(SETTLE_CYCLES);
      S_OBSERVE:                  wait_over = timer == cycles(OBSERVE_CYCLES);
      S_ALIGN_WATCH, S_PAUSE:     wait_over = timer == cycles(16);
      S_DESKEW:                   wait_over = timer == cycles(8);
      S_DESKEW_SUM:               wait_over = timer == cycles(2);
      S_VERIFY:                   wait_over = timer == cycles(20);
      S_PEER_OPEN:                wait_over = timer == cycles(OPEN_WAIT);
      default:                    wait_over = 1'b0;
    endcase

  logic timed;

  always_comb
    case (state)
      S_SETTLE, S_OBSERVE, S_ALIGN_SETTLE, S_ALIGN_WATCH, S_DESKEW, S_DESKEW_SUM,
      S_VERIFY, S_PEER_OPEN, S_PAUSE: timed = 1'b1;
      default:                        timed = 1'b0;
    endcase

  task automatic fail();
    state     <= S_PAUSE;
    any_ready <= 1'b0;
    id_run    <= '0;
    peer_open <= 1'b0;
  endtask

  // Run records, one per lane. Position 0 holds the lane whose turn it is.
  // A pass moves every record down one position a cycle for four cycles, and
  // the lane in turn goes back in at position 3, updated, so the records are
  // in lane order again after each pass. They have no reset, because S_LOAD
  // clears the counts before a sweep and a start is written before it is read.
  logic [TAP_BITS-1:0] unstable_run [4];
  logic [TAP_BITS-1:0] run_start [4];
  logic [LEN_BITS-1:0] run_length [4];
  logic [TAP_BITS-1:0] best_start [4];
  logic [LEN_BITS-1:0] best_length [4];

  // Sweep step for the lane in turn. The best run is never shorter than the
  // current one, so a run that grows past it was equal to it before this tap.
  logic                turn_stable;
  logic                turn_longer;
  logic [LEN_BITS-1:0] next_length;
  logic [TAP_BITS-1:0] next_start;

  assign turn_stable = stable[turn];
  assign turn_longer = turn_stable && run_length[0] == best_length[0];
  assign next_length = turn_stable ? LEN_BITS'(plus_one(16'(run_length[0]))) : '0;
  assign next_start  = turn_stable && run_length[0] == '0 ? tap : run_start[0];

  // A lane's middle tap is best_start + (best_length - 1) / 2. We step there by
  // counting best_start down to zero, then best_length down by two while it
  // is above two.
  logic turn_target;

  assign turn_target = best_start[0] != '0 || best_length[0][LEN_BITS-1:2] != '0
                    || best_length[0][1:0] == 2'b11;

  always_ff @(posedge clk) begin
    if (state == S_RECORD) begin
      for (int p = 0; p < 3; p++) begin
        unstable_run[p] <= unstable_run[p+1];
        run_start[p]    <= run_start[p+1];
        run_length[p]   <= run_length[p+1];
      end
      unstable_run[3] <= turn_stable ? '0 : TAP_BITS'(plus_one(16'(unstable_run[0])));
      run_start[3]    <= next_start;
      run_length[3]   <= next_length;
    end

    if (state == S_RECORD || state == S_SET_STEP) begin
      for (int p = 0; p < 3; p++) begin
        best_start[p]  <= best_start[p+1];
        best_length[p] <= best_length[p+1];
      end
      if (state == S_RECORD) begin
        best_start[3]  <= turn_longer ? next_start : best_start[0];
        best_length[3] <= turn_longer ? next_length : best_length[0];
      end else begin
        best_start[3]  <= best_start[0] != '0 ? TAP_BITS'(minus_one(16'(best_start[0]))) : best_start[0];
        // less two: the count above bit 0 less one
        if (best_start[0] == '0 && turn_target)
          best_length[3] <= {(LEN_BITS-1)'(minus_one(16'(best_length[0][LEN_BITS-1:1]))),
                             best_length[0][0]};
        else
          best_length[3] <= best_length[0];
      end
    end

    if (state == S_LOAD)
      for (int p = 0; p < 4; p++) begin
        run_length[p]   <= '0;
        unstable_run[p] <= '0;
        best_length[p]  <= '0;
      end
  end

  // Sweep results, judged from position 3 a cycle after each lane's turn:
  // a lane that never toggled or has been unstable too long means no
  // training arrives, and an eye out of range fails the choice.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int l = 0; l < 4; l++) mismatches[l] <= '0;
      quiet        <= 1'b0;
      eyes_bad     <= 1'b0;
      turn_toggled <= 1'b0;
      last_tap     <= 1'b0;
      eyes_found   <= 1'b0;
      toggled      <= '0;
    end else begin
      turn_toggled <= toggled[turn];
      if ((state == S_RECORD && turn != 2'd0) || state == S_BEST) begin
        if (!turn_toggled || unstable_run[3] > TAP_BITS'(MAX_EDGE))
          quiet <= 1'b1;
        if (best_length[3] < LEN_BITS'(MIN_EYE) || best_length[3] > LEN_BITS'(MAX_EYE))
          eyes_bad <= 1'b1;
      end

      case (state)
        S_SETTLE: begin
          toggled  <= '0;
          quiet    <= 1'b0;
          eyes_bad <= 1'b0;
          for (int l = 0; l < 4; l++) mismatches[l] <= '0;
        end

        S_OBSERVE:
          for (int l = 0; l < 4; l++) begin
            if (lane_differs[l] && mismatches[l] != 2'd3) mismatches[l] <= mismatches[l] + 2'd1;
            if (lane_toggles[l]) toggled[l] <= 1'b1;
          end

        S_BEST: last_tap <= tap == TAP_BITS'(TAPS - 1);

        S_CHOOSE: eyes_found <= !eyes_bad;

        default: ;
      endcase
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state        <= START;
      timer        <= '0;
      timer_done   <= 1'b0;
      tap          <= '0;
      turn         <= '0;
      round        <= '0;
      phase        <= '0;
      slot         <= '0;
      good         <= '0;
      searching    <= 1'b1;
      strike       <= 1'b0;
      for (int l = 0; l < 4; l++) begin
        mark[l]   <= '0;
        select[l] <= '0;
      end
      aligned      <= '0;
      marked       <= '0;
      moved        <= 1'b0;
      delay_load_n <= '1;
      delay_move   <= '0;
      align_word   <= '0;
      id_node      <= '0;
      id_link      <= '0;
      id_ready     <= 1'b0;
      id_run       <= '0;
      any_ready    <= 1'b0;
      peer_open    <= 1'b0;
    end else begin
      phase        <= phase + 3'd1;
      slot         <= slot + 3'd1;
      timer_done   <= wait_over;
      timer        <= 11'(plus_one(16'(timer)));
      turn         <= state == S_RECORD || state == S_SET_STEP ? turn + 2'd1 : 2'd0;
      if (!timed || timer_done || (state == S_VERIFY && !searching))
        timer <= '0;
      delay_load_n <= '1;

      case (state)
        // eye search, every lane at the same tap
        S_LOAD: begin
          delay_load_n <= '0;
          tap          <= '0;
          state        <= S_SETTLE;
        end

        S_SETTLE: begin
          delay_move <= '0;
          if (timer_done) begin
            state <= S_OBSERVE;
          end
        end

        S_OBSERVE: begin
          if (timer_done) state <= S_RECORD;
        end

        // each lane takes its turn in the run records
        S_RECORD: begin
          if (turn == 2'd3) state <= S_BEST;
        end

        S_BEST: begin
          state <= S_STEP;
        end

        S_STEP: begin
          if (quiet) begin
            fail();
          end else if (last_tap) begin
            state <= S_CHOOSE;
          end else begin
            delay_move <= '1;
            tap        <= TAP_BITS'(plus_one(16'(tap)));
            state      <= S_SETTLE;
          end
        end

        S_CHOOSE: begin
          state <= S_SET_LOAD;
        end

        // back to tap 0, then up to each lane's middle
        S_SET_LOAD: begin
          if (eyes_found) begin
            delay_load_n <= '0;
            state        <= S_SET_STEP;
          end else begin
            fail();
          end
        end

        // one lane a cycle, and the setting ends after a pass in which no lane moved
        S_SET_STEP: begin
          delay_move <= turn_target ? 4'b0001 << turn : 4'b0000;
          moved      <= turn_target || (moved && turn != 2'd0);
          if (turn == 2'd3) state <= S_SET_GAP;
        end

        S_SET_GAP: begin
          delay_move <= '0;
          state      <= S_SET_STEP;
          if (!moved) begin
            round   <= '0;
            aligned <= '0;
            state   <= S_ALIGN_SETTLE;
          end
        end

        // word lock, one ALIGNWD slip a round on every lane still wrong
        S_ALIGN_SETTLE: begin
          if (timer_done) begin
            state <= S_ALIGN_WATCH;
          end
        end

        S_ALIGN_WATCH: begin
          aligned <= aligned | lane_hit;
          if (timer_done) state <= S_ALIGN_JUDGE;
        end

        S_ALIGN_JUDGE: begin
          if (aligned == '1) begin
            marked <= '0;
            state  <= S_DESKEW;
          end else if (round == 3'(ALIGN_ROUNDS - 1)) begin
            fail();
          end else begin
            align_word <= ~aligned;
            state      <= S_SLIP;
          end
        end

        S_SLIP: begin
          align_word <= '0;
          round      <= round + 3'd1;
          state      <= S_ALIGN_SETTLE;
        end

        // marker arrival on each lane over one training cycle
        S_DESKEW: begin
          for (int l = 0; l < 4; l++)
            if (lane_hit[l]) begin
              mark[l]   <= phase;
              marked[l] <= 1'b1;
            end
          if (timer_done) begin
            state <= S_DESKEW_SUM;
          end
        end

        S_DESKEW_SUM: begin
          if (timer_done) state <= S_DESKEW_SET;
        end

        S_DESKEW_SET: begin
          if (marked == '1 && spread_ok) begin
            for (int l = 0; l < 4; l++) select[l] <= delay_q[l];
            searching <= 1'b1;
            good      <= '0;
            state     <= S_VERIFY;
          end else begin
            fail();
          end
        end

        // 64 correct words in a row, counted from a marker
        S_VERIFY: begin
          if (searching) begin
            if (got_marker) begin
              searching <= 1'b0;
              slot      <= '0;
              good      <= 7'd1;
            end else if (timer_done) begin
              fail();
            end
          end else if (word_ok) begin
            good <= 7'(plus_one(16'(good)));
            if (good == 7'(VERIFY_WORDS - 1)) begin
              strike <= 1'b0;
              state  <= S_LOCKED;
            end
          end else begin
            fail();
          end
        end

        // locked: keep checking, read the identity, watch for the far end's IDLE
        S_LOCKED: begin
          if (open) begin
            state <= S_OPEN;
          end else if (word_ok) begin
            if (good != 7'd64) good <= 7'(plus_one(16'(good)));
            else               strike <= 1'b0;
            if (slot == IDENTITY_SLOT) begin
              if (got_identity) begin
                if (got_id == {id_node, id_link, id_ready}) begin
                  if (id_run != 4'd8) id_run <= id_run + 4'd1;
                end else begin
                  {id_node, id_link, id_ready} <= got_id;
                  id_run <= 4'd1;
                end
                if (got_id[0]) any_ready <= 1'b1;
              end else begin
                id_run <= '0;
              end
            end
          end else if (got_idle && any_ready) begin
            peer_open <= 1'b1;
            state     <= S_PEER_OPEN;
          end else if (strike) begin
            fail();
          end else begin
            strike <= 1'b1;
            good   <= '0;
          end
        end

        S_PEER_OPEN: begin
          if (open)            state <= S_OPEN;
          else if (timer_done) fail();
        end

        S_OPEN: begin
          if (!open) fail();
        end

        // pause after a failure, then start again
        default: begin
          if (timer_done) begin
            searching <= 1'b1;
            state     <= START;
          end
        end
      endcase
    end

  assign locked     = state == S_LOCKED || state == S_PEER_OPEN || state == S_OPEN;
  assign peer_seen  = id_run >= 4'd2 || any_ready;
  assign peer_ready = id_run == 4'd8 && id_ready;
  assign peer_node  = id_node;
  assign peer_link  = id_link;

  // Words to the MAC
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rx_open       <= 1'b0;
      rx_word_valid <= 1'b0;
      rx_word       <= '0;
    end else begin
      rx_open       <= state == S_OPEN;
      rx_word_valid <= state == S_OPEN;
      rx_word       <= word;
    end

  // Heartbeat for the framing window in clk_aon
  // The count steps at most once every eight cycles, because clk_aon is five
  // times slower and a Gray count may change only once between its edges.
  logic seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      seen      <= 1'b0;
      heartbeat <= '0;
    end else if (phase == 3'd7) begin
      seen <= 1'b0;
      if (seen || control_word) heartbeat <= heartbeat + 3'd1;
    end else if (control_word) begin
      seen <= 1'b1;
    end

endmodule
