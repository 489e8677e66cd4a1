// Pipeline stage with a registered ready, two entries deep
//
// in_ready comes straight from a flop, so a consumer's combinational ready
// stops here and never reaches the producer's logic in the same cycle. The
// spare entry takes the one beat that was already on its way when the output
// stalled, so the stage still passes a beat every cycle.
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             out_free;

  assign in_ready = !spare_valid;
  assign out_free = out_ready || !out_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_data    <= '0;
      spare_valid <= 1'b0;
      spare_data  <= '0;
    end else if (out_free) begin
      out_valid   <= spare_valid || in_valid;
      out_data    <= spare_valid ? spare_data : in_data;
      spare_valid <= 1'b0;
    end else if (in_valid && !spare_valid) begin
      spare_valid <= 1'b1;
      spare_data  <= in_data;
    end

endmodule
