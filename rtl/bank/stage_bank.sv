// Staging bank: 2048 words of 128 data bits, stored as two (72,64) SECDED words.
// A write is encoded and stored in the cycle it is presented. A read returns its
// corrected data and error flags three cycles later: block RAM, output register,
// then decode. The inject inputs arm a one- or two-bit flip of the next word
// written, and synthesize away when tied low.
module stage_bank #(
  parameter int DEPTH = 2048,
  localparam int ADDR_W = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              write_enable,
  input  logic [ADDR_W-1:0] write_addr,
  input  logic [127:0]      write_data,
  input  logic [1:0]        write_poison,
  input  logic              inject_single,
  input  logic              inject_double,
  input  logic              ecc_inject_request,
  input  logic              ecc_inject_double,
  output logic              ecc_inject_taken,

  input  logic              read_enable,
  input  logic [ADDR_W-1:0] read_addr,
  output logic              read_valid,
  output logic [127:0]      read_data,
  output logic [1:0]        read_single,
  output logic [1:0]        read_double
);

  // Coders, one per half

  logic [143:0] write_code;
  logic [143:0] ram_data_q;
  logic [127:0] decoded;
  logic [1:0]   single;
  logic [1:0]   double;

  // A poisoned beat is stored with the poison pattern in the check bits of its
  // half, which reads back as a double-bit error
  for (genvar half = 0; half < 2; half++) begin : g_code
    secded72 u_code (
      .enc_data  (write_data[64*half +: 64]),
      .enc_poison(write_poison[half]),
      .enc_code  (write_code[72*half +: 72]),
      .dec_code  (ram_data_q[72*half +: 72]),
      .dec_data  (decoded[64*half +: 64]),
      .dec_single(single[half]),
      .dec_double(double[half]),
      .dec_stored()
    );
  end

  // Error injection
  // A single flip lands on data bit 36 of the upper word and a double flip on data
  // bits 3 and 9 of the lower word, so a double error always hits a beat in use.

  logic         single_armed;
  logic         double_armed;
  logic [143:0] flip_mask;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      single_armed <= 1'b0;
      double_armed <= 1'b0;
    end else begin
      single_armed <= (single_armed || inject_single) && !write_enable;
      double_armed <= (double_armed || inject_double) && !write_enable;
    end

  // The ECC_INJECT request flips code bit 0 of the lower word, or bits 0 and 1,
  // in the next word written. The request stays high until control sees the
  // pulse, so after a flip it is ignored until it has fallen.
  logic request_spent;

  assign ecc_inject_taken = write_enable && ecc_inject_request && !request_spent;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) request_spent <= 1'b0;
    else if (ecc_inject_taken) request_spent <= 1'b1;
    else if (!ecc_inject_request) request_spent <= 1'b0;

  always_comb begin
    flip_mask = '0;
    if (single_armed || inject_single) flip_mask[72 + 36] = 1'b1;
    if (double_armed || inject_double) begin
      flip_mask[3] = 1'b1;
      flip_mask[9] = 1'b1;
    end
    if (ecc_inject_taken) begin
      flip_mask[0] = 1'b1;
      if (ecc_inject_double) flip_mask[1] = 1'b1;
    end
  end

  // Storage

  logic [143:0] ram_data;

  ram_sdp #(.WIDTH(144), .DEPTH(DEPTH)) u_ram (
    .clk         (clk),
    .write_enable(write_enable),
    .write_addr  (write_addr),
    .write_data  (write_code ^ flip_mask),
    .read_enable (read_enable),
    .read_addr   (read_addr),
    .read_data   (ram_data)
  );

  // Output register, then decode

  logic [1:0] valid_pipe;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) valid_pipe <= '0;
    else        valid_pipe <= {valid_pipe[0], read_enable};

  always_ff @(posedge clk) ram_data_q <= ram_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) read_valid <= 1'b0;
    else        read_valid <= valid_pipe[1];

  always_ff @(posedge clk) begin
    read_data   <= decoded;
    read_single <= valid_pipe[1] ? single : 2'b00;
    read_double <= valid_pipe[1] ? double : 2'b00;
  end

endmodule
