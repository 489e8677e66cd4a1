// Recursive-doubling buffer: 64-bit beats stored as (72,64) SECDED words in block
// RAM. A poisoned beat is stored with the code's poison pattern in its check bits,
// which reads back as an uncorrectable error, so poison survives storage. A read
// returns three cycles later: block RAM, output register, then decode. The inject
// inputs flip one or two bits of the next beat written, for tests, and so does a
// level on arm_request (ECC_INJECT), which arm_taken answers in the cycle of the
// write. A beat that the engine passes on as it is written is never read back, so
// the error a read would find in it is reported at the write instead.
module rd_buffer #(
  parameter int DEPTH = 1024,
  localparam int ADDR_W = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              write_enable,
  input  logic [ADDR_W-1:0] write_addr,
  input  logic [63:0]       write_data,
  input  logic              write_poison,
  input  logic              write_passed,
  output logic              write_poisoned,
  input  logic              inject_single,
  input  logic              inject_double,
  input  logic              arm_request,
  input  logic              arm_double,
  output logic              arm_taken,

  input  logic              read_enable,
  input  logic [ADDR_W-1:0] read_addr,
  output logic              read_valid,
  output logic [63:0]       read_data,
  output logic              read_poison,

  // one pulse per error found, at a read or at a write passed on
  output logic              ecc_corrected,
  output logic              ecc_uncorrected
);

  // Coders

  logic [71:0] write_code;
  logic [71:0] ram_data_q;
  logic [63:0] decoded;
  logic        single;
  logic        double;
  logic        stored;

  secded72 u_code (
    .enc_data  (write_data),
    .enc_poison(write_poison),
    .enc_code  (write_code),
    .dec_code  (ram_data_q),
    .dec_data  (decoded),
    .dec_single(single),
    .dec_double(double),
    .dec_stored(stored)
  );

  // Error injection

  logic        single_armed;
  logic        double_armed;
  logic [71:0] flip_mask;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      single_armed <= 1'b0;
      double_armed <= 1'b0;
    end else begin
      single_armed <= (single_armed || inject_single) && !write_enable;
      double_armed <= (double_armed || inject_double) && !write_enable;
    end

  // The request stays high until control has seen arm_taken, so one that is
  // still high after its flip is ignored until it drops.
  logic arm_spent;

  assign arm_taken = arm_request && !arm_spent && write_enable;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) arm_spent <= 1'b0;
    else arm_spent <= arm_request && (arm_spent || write_enable);

  // Flips by source: the request flips code bit 0, or bits 0 and 1, and the
  // inject inputs flip bit 36, or bits 3 and 9
  logic arm_one;
  logic arm_two;
  logic inject_one;
  logic inject_two;

  assign arm_one    = arm_taken && !arm_double;
  assign arm_two    = arm_taken && arm_double;
  assign inject_one = single_armed || inject_single;
  assign inject_two = double_armed || inject_double;

  always_comb begin
    flip_mask = '0;
    if (arm_taken) flip_mask[1:0] = {arm_double, 1'b1};
    if (inject_one) flip_mask[36] = 1'b1;
    if (inject_two) begin
      flip_mask[3] = 1'b1;
      flip_mask[9] = 1'b1;
    end
  end

  // What a read of the word just written would find. A flip on top of stored
  // poison is a new uncorrectable error.
  logic write_single;
  logic write_double;

  assign write_single   = !write_poison && !arm_two && !inject_two && arm_one != inject_one;
  assign write_double   = flip_mask != '0 && !write_single;
  assign write_poisoned = write_poison || write_double;

  // Storage

  logic [71:0] ram_data;

  ram_sdp #(.WIDTH(72), .DEPTH(DEPTH)) u_ram (
    .clk         (clk),
    .write_enable(write_enable),
    .write_addr  (write_addr),
    .write_data  (write_code ^ flip_mask),
    .read_enable (read_enable),
    .read_addr   (read_addr),
    .read_data   (ram_data)
  );

  // Output register, then decode
  // Stored poison is recognised by its exact syndrome and is not a new error.

  logic [1:0] valid_pipe;
  logic       read_single;
  logic       read_double;
  logic       passed_single;
  logic       passed_double;
  logic [1:0] corrected_owed;
  logic [1:0] uncorrected_owed;
  logic [2:0] corrected_due;
  logic [2:0] uncorrected_due;

  assign corrected_due   = 3'(corrected_owed) + 3'(read_single) + 3'(passed_single);
  assign uncorrected_due = 3'(uncorrected_owed) + 3'(read_double) + 3'(passed_double);

  assign read_single   = valid_pipe[1] && single;
  assign read_double   = valid_pipe[1] && double && !stored;
  assign passed_single = write_enable && write_passed && write_single;
  assign passed_double = write_enable && write_passed && write_double;

  // A count that meets another in the same cycle goes out in a later one. Three
  // owed is the most that sparse errors can reach, and the counters saturate there.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid_pipe       <= '0;
      read_valid       <= 1'b0;
      ecc_corrected    <= 1'b0;
      ecc_uncorrected  <= 1'b0;
      corrected_owed   <= '0;
      uncorrected_owed <= '0;
    end else begin
      valid_pipe       <= {valid_pipe[0], read_enable};
      read_valid       <= valid_pipe[1];
      ecc_corrected    <= corrected_due != '0;
      ecc_uncorrected  <= uncorrected_due != '0;
      if (corrected_due != '0) corrected_owed <= corrected_due > 3'd4 ? 2'd3 : 2'(corrected_due - 3'd1);
      if (uncorrected_due != '0)
        uncorrected_owed <= uncorrected_due > 3'd4 ? 2'd3 : 2'(uncorrected_due - 3'd1);
    end

  always_ff @(posedge clk) ram_data_q <= ram_data;

  always_ff @(posedge clk) begin
    read_data   <= decoded;
    read_poison <= double;
  end

endmodule
