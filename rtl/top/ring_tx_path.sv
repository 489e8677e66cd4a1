// One ring's transmit path between its slice and the ring-to-link crossbar: a
// skid buffer, then the drop of a frame whose link went down. The MACs sit at
// the die's edges, so the skid keeps the crossbar's ready from running across
// the die into the slice in one cycle.
module ring_tx_path
  import ar_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_up,

  // from the ring slice
  input  logic        in_valid,
  output logic        in_ready,
  input  frame_hdr_t  in_hdr,
  input  logic [63:0] in_data,
  input  logic        in_last,

  // to the crossbar
  output logic        out_valid,
  input  logic        out_ready,
  output frame_hdr_t  out_hdr,
  output logic [63:0] out_data,
  output logic        out_last
);

  logic skid_valid;
  logic skid_ready;

  skid_buffer #(.WIDTH($bits(frame_hdr_t) + 65)) u_skid (
    .clk, .rst_n,
    .in_valid, .in_ready, .in_data({in_hdr, in_data, in_last}),
    .out_valid(skid_valid), .out_ready(skid_ready), .out_data({out_hdr, out_data, out_last})
  );

  // A frame that its link dropped halfway is finished here with its remaining
  // beats thrown away. The link's port forgot the beats it took, and the slice
  // always completes a frame it has begun, so passing the rest on would start
  // the next session with a frame whose header and CRC cover beats that were
  // never stored. Frames whose first beat already waits in the skid when the
  // link goes down are thrown away too, because the slice cannot withdraw them.
  // The skid can hold the last beat of one frame and the first of the next, so
  // up to two frames are counted out.
  logic       begun;
  logic       dropping;
  logic [1:0] held;
  logic [1:0] frames_left;
  logic       take_in;
  logic       take_out;
  logic       drop_start;

  assign take_in    = in_valid && in_ready;
  assign take_out   = skid_valid && skid_ready;
  assign drop_start = !dropping && (begun || skid_valid) && !link_up;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      begun       <= 1'b0;
      dropping    <= 1'b0;
      held        <= '0;
      frames_left <= '0;
    end else begin
      held <= held + 2'(take_in) - 2'(take_out);
      if (take_out) begun <= !out_last;
      if (drop_start) begin
        dropping    <= 1'b1;
        frames_left <= skid_valid && out_last && held == 2'd2 ? 2'd2 : 2'd1;
      end else if (take_out && out_last && dropping) begin
        frames_left <= frames_left - 2'd1;
        if (frames_left == 2'd1) dropping <= 1'b0;
      end
    end

  assign out_valid  = skid_valid && !dropping && link_up;
  assign skid_ready = dropping || (out_ready && link_up);

endmodule
