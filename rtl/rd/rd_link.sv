// One link of the recursive-doubling engine, used by step STEP. The step queue
// takes this step's partial a frame at a time, read from the buffer or passed on
// as it is written, and has two readers: the frame builder towards the link and
// the lane, which reduces the same beats with the partner's frame. The lane's copy
// of the beats is kept by the engine in block RAM at the slots this queue hands
// out, and a slot is free again once both readers are past it. The receive side
// checks each frame at the head of VC 1 and offers a fitting one to the lane.
module rd_link #(
  parameter int STEP = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               live,

  // job
  input  logic               start,
  input  logic               running,
  input  logic               stopping,
  input  logic               link_up,
  input  ar_pkg::coll_num_t  coll_seq,
  input  logic [15:0]        digest,
  input  logic [7:0]         frames,
  input  logic [7:0]         last_frame,
  input  logic [3:0]         last_beats,
  input  logic               aborted_valid,
  input  ar_pkg::coll_num_t  aborted_seq,
  input  logic               last_valid,
  input  ar_pkg::coll_num_t  last_seq,

  // this step's partial into the queue
  input  logic [7:0]         avail,
  output logic               want,
  output logic [6:0]         want_frame,
  output logic [3:0]         want_beats,
  output logic [7:0]         requested,
  output logic               room,
  input  logic               grant,
  input  logic               push,
  input  logic               push_last,
  input  logic [64:0]        push_data,
  input  logic               drained,

  // lane side
  output logic               offer,
  output logic               offer_poison,
  output logic [3:0]         offer_beats,
  input  logic               claim,
  output logic [3:0]         push_slot,
  output logic [3:0]         own_slot,
  input  logic               own_pop,
  output logic               beat_valid,
  output logic [1:0][63:0]   beat_pair,
  output logic               beat_side,
  input  logic               beat_pop,
  output logic               mismatch,
  output logic               lost,
  output logic               head_first,
  output ar_pkg::coll_num_t  head_first_seq,

  // status
  output logic [7:0]         sent,
  output logic               quiet,
  output logic               frame_sent,
  output logic               frame_taken,

  // link transmit, VC 1
  output logic               tx_valid,
  input  logic               tx_ready,
  output ar_pkg::frame_hdr_t tx_hdr,
  output logic [63:0]        tx_data,
  output logic               tx_last,

  // link receive, VC 1
  input  logic               rx_valid,
  output logic               rx_ready,
  input  ar_pkg::frame_hdr_t rx_hdr,
  input  logic [63:0]        rx_data,
  input  logic               rx_last
);

  import ar_pkg::*;

  localparam int DEPTH = 16;

  function automatic logic [3:0] frame_beats(input logic [7:0] frame);
    return frame == last_frame ? last_beats : 4'd8;
  endfunction

  // Step queue

  logic [64:0] queue [DEPTH];
  logic [4:0]  write_ptr;
  logic [4:0]  reserve_ptr;
  logic [4:0]  tx_ptr;
  logic [4:0]  own_ptr;
  logic [4:0]  tx_used;
  logic [4:0]  own_used;
  logic [7:0]  filled;

  assign tx_used  = reserve_ptr - tx_ptr;
  assign own_used = reserve_ptr - own_ptr;
  assign room     = tx_used <= 5'(DEPTH - 8) && own_used <= 5'(DEPTH - 8);

  // The request for a buffer read is registered. It is dropped for the cycle after
  // a grant, when it still shows the counts from before.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      want       <= 1'b0;
      want_frame <= '0;
      want_beats <= '0;
    end else begin
      want       <= running && !grant && requested != frames && avail > requested && room;
      want_frame <= requested[6:0];
      want_beats <= frame_beats(requested);
    end

  assign push_slot = write_ptr[3:0];
  assign own_slot  = own_ptr[3:0];

  always_ff @(posedge clk)
    if (push) queue[write_ptr[3:0]] <= push_data;

  // Frame builder

  logic [64:0] tx_head;
  logic        tx_head_valid;
  logic [7:0]  tx_frame;
  logic [3:0]  tx_loaded;
  logic [3:0]  tx_size;
  logic        tx_poison;
  logic        begun;
  logic        accepted;
  logic        continuing;
  logic        filler;
  logic        load;

  assign tx_head       = queue[tx_ptr[3:0]];
  assign tx_head_valid = tx_ptr != write_ptr;
  assign tx_size       = frame_beats(tx_frame);
  assign accepted      = tx_valid && tx_ready;

  // A frame the link has started must be finished, even when the job stops, or
  // its remaining beats would run into the next frame. A frame passed on as it was
  // written may never get its last beats then, and is filled up with poisoned
  // beats of whatever the queue holds once nothing more can arrive. One not yet started is withdrawn, and so
  // is any frame on a link that went down, whose port forgets it.
  assign continuing = accepted ? !tx_last : begun;
  assign filler = stopping && drained && !tx_head_valid;
  assign load = (tx_head_valid || filler) && (!tx_valid || tx_ready) && tx_frame != frames
                && (running || (stopping && continuing && link_up));

  assign quiet      = !tx_valid && !begun;
  assign frame_sent = accepted && tx_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_ptr   <= '0;
      reserve_ptr <= '0;
      tx_ptr      <= '0;
      own_ptr     <= '0;
      requested   <= '0;
      filled      <= '0;
      tx_frame    <= '0;
      tx_loaded   <= '0;
      tx_poison   <= 1'b0;
      begun       <= 1'b0;
      sent        <= '0;
      tx_valid    <= 1'b0;
      tx_hdr      <= '0;
      tx_data     <= '0;
      tx_last     <= 1'b0;
    end else if (start) begin
      write_ptr   <= '0;
      reserve_ptr <= '0;
      tx_ptr      <= '0;
      own_ptr     <= '0;
      requested   <= '0;
      filled      <= '0;
      tx_frame    <= '0;
      tx_loaded   <= '0;
      begun       <= 1'b0;
      sent        <= '0;
    end else begin
      if (push)    write_ptr <= write_ptr + 1'b1;
      if (push && push_last) filled <= filled + 1'b1;
      if (own_pop) own_ptr   <= own_ptr + 1'b1;
      if (grant) begin
        requested   <= requested + 1'b1;
        reserve_ptr <= reserve_ptr + 5'(want_beats);
      end

      if (accepted) begin
        begun <= !tx_last;
        if (tx_last) sent <= sent + 1'b1;
      end

      if (load) begin
        tx_valid          <= 1'b1;
        tx_data           <= tx_head[63:0];
        tx_last           <= tx_loaded + 1'b1 == tx_size;
        tx_hdr.vc         <= VC_RD;
        tx_hdr.kind       <= tx_frame == 0 ? KIND_FIRST : KIND_DATA;
        tx_hdr.seq        <= '0;
        tx_hdr.len        <= {2'b00, tx_size, 3'b000};
        tx_hdr.ring       <= '0;
        tx_hdr.coll_seq   <= coll_seq[7:0];
        tx_hdr.phase      <= 1'b0;
        tx_hdr.step       <= 4'(STEP);
        tx_hdr.frame      <= tx_frame[5:0];
        tx_hdr.poison     <= (tx_loaded != 0 && tx_poison) || tx_head[64] || filler;
        tx_hdr.seq_high   <= coll_seq[12:8];
        tx_hdr.aux        <= tx_frame == 0 ? digest : 16'd0;
        tx_poison         <= (tx_loaded != 0 && tx_poison) || tx_head[64] || filler;
        if (!filler) tx_ptr <= tx_ptr + 1'b1;
        tx_loaded         <= tx_loaded + 1'b1 == tx_size ? 4'd0 : tx_loaded + 1'b1;
        if (tx_loaded + 1'b1 == tx_size) tx_frame <= tx_frame + 1'b1;
      end else if (accepted || (stopping && (!continuing || !link_up))) begin
        tx_valid <= 1'b0;
        if (stopping && !link_up) begun <= 1'b0;
      end
    end

  // Receive checks
  // The class of the head frame is registered and acted on a cycle later. The head
  // cannot move in between, and a job that starts or stops in that cycle only
  // turns an offer or a mismatch into one the engine ignores.

  typedef enum logic [1:0] {R_LOOK, R_TAKE, R_DROP} rx_state_e;
  typedef enum logic [1:0] {C_WAIT, C_DROP, C_OFFER, C_MISMATCH} class_e;

  rx_state_e  rx_state;
  class_e     head_class;
  class_e     class_now;
  logic       first_now;
  logic       class_valid;
  logic [7:0] expected;
  logic [3:0] expected_beats;
  logic       skid_full;
  logic       skid_empty;
  logic       taking;

  /* verilator lint_off UNUSEDSIGNAL */
  // the link sequence number is the port's
  frame_hdr_t head;
  /* verilator lint_on UNUSEDSIGNAL */

  coll_num_t  head_number;

  assign head           = rx_hdr;
  assign head_number    = hdr_number(head);
  assign expected_beats = frame_beats(expected);

  always_comb begin
    logic is_current;
    logic older_first;
    logic stale;
    logic fits;
    is_current  = head_number == coll_seq;
    older_first = head.kind == KIND_FIRST && num_newer(coll_seq, head_number);
    // An idle link leaves a first frame to control, as the ring slices do, and
    // so does a running one when the frame is older than the job.
    stale = (aborted_valid && head_number == aborted_seq)
            || (running || stopping ? (num_newer(coll_seq, head_number) && !older_first)
                                      || (is_current && stopping)
                                    : last_valid && !num_newer(head_number, last_seq)
                                      && head.kind != KIND_FIRST);
    fits = head.vc == VC_RD && !head.phase && head.step == 4'(STEP)
           && head.frame == expected[5:0] && head.len == {2'b00, expected_beats, 3'b000}
           && (expected == 0 ? head.kind == KIND_FIRST && head.aux == digest
                             : head.kind == KIND_DATA);
    if (stale)                                                 class_now = C_DROP;
    else if (!running || expected == frames || older_first)    class_now = C_WAIT;
    else if (is_current && fits)                               class_now = C_OFFER;
    else                                                       class_now = C_MISMATCH;
    first_now = class_now == C_WAIT && !stopping && !(running && is_current)
                && head.kind == KIND_FIRST;
  end

  // The own beats of a frame offered are all queued, so the lane never waits for
  // them. The flag lags a claim by a cycle, when the head is not looked at.
  logic own_ready;

  // A session that ends during the job loses frames that the partner will not
  // send again, and the rest of a frame being taken. We take nothing more from the
  // link until the job ends, so that no beat of the new session completes a cut
  // frame, and leave its frames at the head. The abort that the lost link brings
  // ends the job.
  logic cut;

  assign lost = cut || (running && !link_up);

  assign offer    = running && link_up && !cut && rx_state == R_LOOK && class_valid
                    && head_class == C_OFFER && own_ready;
  assign mismatch = running && link_up && !cut && rx_state == R_LOOK && class_valid
                    && head_class == C_MISMATCH;

  assign taking   = rx_state == R_TAKE && !stopping && link_up;
  assign rx_ready = live && (rx_state == R_DROP || (rx_state == R_TAKE && (stopping || !skid_full)));

  assign frame_taken = rx_state == R_TAKE && rx_valid && rx_ready && rx_last;

  // A first frame waiting while this link is idle, or older than the job, for
  // control to judge
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head_first     <= 1'b0;
      head_first_seq <= '0;
    end else begin
      head_first     <= live && link_up && !start && rx_state == R_LOOK && rx_valid && first_now;
      head_first_seq <= head_number;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rx_state     <= R_LOOK;
      cut          <= 1'b0;
      head_class   <= C_WAIT;
      class_valid  <= 1'b0;
      own_ready    <= 1'b0;
      expected     <= '0;
      offer_poison <= 1'b0;
      offer_beats  <= '0;
    end else begin
      own_ready    <= filled > expected;
      class_valid  <= rx_state == R_LOOK && rx_valid && !(offer && claim)
                      && !(class_valid && head_class == C_DROP);
      head_class   <= class_now;
      offer_poison <= head.poison;
      offer_beats  <= expected_beats;
      if (start) expected <= '0;
      cut <= !start && lost;

      // a link that went down forgets the frame under way
      if (!link_up) rx_state <= R_LOOK;
      else case (rx_state)
        R_LOOK:
          if (class_valid && head_class == C_DROP) rx_state <= R_DROP;
          else if (offer && claim) begin
            expected <= expected + 1'b1;
            rx_state <= R_TAKE;
          end
        R_TAKE:
          if (rx_valid && rx_ready && rx_last) rx_state <= R_LOOK;
          else if (stopping) rx_state <= R_DROP;
        R_DROP:
          if (rx_valid && rx_last) rx_state <= R_LOOK;
        default: rx_state <= R_LOOK;
      endcase
    end

  // Beats taken for the lane
  // Two registers rather than a LUT-RAM FIFO, which would spend sixteen RAM cells
  // on two entries. They are filled and read in turn, and the engine's partner mux
  // picks the side, so no mux sits in front of them.
  logic       skid_push;
  logic       skid_pop;
  logic [1:0] skid_count;
  logic       skid_write_side;

  assign skid_push  = taking && rx_valid && rx_ready;
  assign skid_pop   = beat_pop && !skid_empty;
  assign skid_empty = skid_count == 2'd0;
  assign skid_full  = skid_count == 2'd2;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      skid_count      <= '0;
      skid_write_side <= 1'b0;
      beat_side       <= 1'b0;
    end else if (start || stopping || !link_up) begin
      skid_count      <= '0;
      skid_write_side <= 1'b0;
      beat_side       <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      if (skid_push) skid_write_side <= !skid_write_side;
      if (skid_pop) beat_side <= !beat_side;
    end

  always_ff @(posedge clk)
    if (skid_push) beat_pair[skid_write_side] <= rx_data;

  assign beat_valid = !skid_empty;

endmodule
