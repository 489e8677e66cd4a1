// One ring's transmit path between its slice and the ring-to-link crossbar: a
// skid buffer, then the drop of a frame whose link went down. A link MAC's
// tx_ready is combinational and the MACs sit at the die's edges, so the skid
// keeps that ready from running across the die into the slice in one cycle.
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
  // never stored. A frame still waiting in the skid when the link goes down is
  // dropped as well, because the slice has already handed over its first beat
  // and cannot withdraw it.
  logic begun;
  logic dropping;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      begun    <= 1'b0;
      dropping <= 1'b0;
    end else begin
      if (skid_valid && skid_ready) begun <= !out_last;
      if (skid_valid && skid_ready && out_last) dropping <= 1'b0;
      else if ((begun || skid_valid) && !link_up) dropping <= 1'b1;
    end

  assign out_valid  = skid_valid && !dropping;
  assign skid_ready = dropping || out_ready;

endmodule
