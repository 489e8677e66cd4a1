// Poison and injected errors in a staging bank and in the recursive-doubling buffer
module ecc_poison_tb;

  localparam int DEPTH = 16;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic rst_n = 1'b0;

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL: %s", message);
    end
  endfunction

  // Staging bank

  logic         bank_write_enable = 1'b0;
  logic [3:0]   bank_write_addr = '0;
  logic [127:0] bank_write_data = '0;
  logic [1:0]   bank_write_poison = '0;
  logic         bank_request = 1'b0;
  logic         bank_request_double = 1'b0;
  logic         bank_taken;
  logic         bank_read_enable = 1'b0;
  logic [3:0]   bank_read_addr = '0;
  logic         bank_read_valid;
  logic [127:0] bank_read_data;
  logic [1:0]   bank_read_single;
  logic [1:0]   bank_read_double;

  stage_bank #(.DEPTH(DEPTH)) u_bank (
    .clk               (clk),
    .rst_n             (rst_n),
    .write_enable      (bank_write_enable),
    .write_addr        (bank_write_addr),
    .write_data        (bank_write_data),
    .write_poison      (bank_write_poison),
    .inject_single     (1'b0),
    .inject_double     (1'b0),
    .ecc_inject_request(bank_request),
    .ecc_inject_double (bank_request_double),
    .ecc_inject_taken  (bank_taken),
    .read_enable       (bank_read_enable),
    .read_addr         (bank_read_addr),
    .read_valid        (bank_read_valid),
    .read_data         (bank_read_data),
    .read_single       (bank_read_single),
    .read_double       (bank_read_double)
  );

  // Recursive-doubling buffer

  logic        buffer_write_enable = 1'b0;
  logic [3:0]  buffer_write_addr = '0;
  logic [63:0] buffer_write_data = '0;
  logic        buffer_write_poison = 1'b0;
  logic        buffer_write_passed = 1'b0;
  logic        buffer_write_poisoned;
  logic        buffer_request = 1'b0;
  logic        buffer_request_double = 1'b0;
  logic        buffer_taken;
  logic        buffer_read_enable = 1'b0;
  logic [3:0]  buffer_read_addr = '0;
  logic        buffer_read_valid;
  logic [63:0] buffer_read_data;
  logic        buffer_read_poison;
  logic        buffer_corrected;
  logic        buffer_uncorrected;

  rd_buffer #(.DEPTH(DEPTH)) u_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .write_enable   (buffer_write_enable),
    .write_addr     (buffer_write_addr),
    .write_data     (buffer_write_data),
    .write_poison   (buffer_write_poison),
    .write_passed   (buffer_write_passed),
    .write_poisoned (buffer_write_poisoned),
    .inject_single  (1'b0),
    .inject_double  (1'b0),
    .arm_request    (buffer_request),
    .arm_double     (buffer_request_double),
    .arm_taken      (buffer_taken),
    .read_enable    (buffer_read_enable),
    .read_addr      (buffer_read_addr),
    .read_valid     (buffer_read_valid),
    .read_data      (buffer_read_data),
    .read_poison    (buffer_read_poison),
    .ecc_corrected  (buffer_corrected),
    .ecc_uncorrected(buffer_uncorrected)
  );

  int corrected_count = 0;
  int uncorrected_count = 0;

  always @(posedge clk) begin
    if (buffer_corrected) corrected_count++;
    if (buffer_uncorrected) uncorrected_count++;
  end

  // Bank access
  // Inputs change at the falling edge. The request works as ECC_INJECT does: it
  // stays up until the taken pulse.

  task automatic bank_write(input logic [3:0] addr, input logic [127:0] data,
                            input logic [1:0] poison, input int request);
    @(negedge clk);
    bank_write_enable   = 1'b1;
    bank_write_addr     = addr;
    bank_write_data     = data;
    bank_write_poison   = poison;
    bank_request        = request != 0;
    bank_request_double = request == 2;
    #1;
    check(bank_taken == (request != 0), $sformatf("bank: taken pulse %0d with request %0d", bank_taken, request));
    @(negedge clk);
    bank_write_enable = 1'b0;
    bank_request      = 1'b0;
  endtask

  task automatic bank_read(input logic [3:0] addr, output logic [127:0] data, output logic [1:0] single,
                           output logic [1:0] double);
    @(negedge clk);
    bank_read_enable = 1'b1;
    bank_read_addr   = addr;
    @(negedge clk);
    bank_read_enable = 1'b0;
    while (!bank_read_valid) @(negedge clk);
    data   = bank_read_data;
    single = bank_read_single;
    double = bank_read_double;
  endtask

  task automatic bank_flip(input logic [3:0] addr, input int position);
    @(negedge clk);
    u_bank.u_ram.mem[addr][position] = !u_bank.u_ram.mem[addr][position];
  endtask

  // Buffer access

  task automatic buffer_write(input logic [3:0] addr, input logic [63:0] data, input logic poison,
                              input logic passed, input int request, output logic poisoned);
    @(negedge clk);
    buffer_write_enable   = 1'b1;
    buffer_write_addr     = addr;
    buffer_write_data     = data;
    buffer_write_poison   = poison;
    buffer_write_passed   = passed;
    buffer_request        = request != 0;
    buffer_request_double = request == 2;
    #1;
    poisoned = buffer_write_poisoned;
    check(buffer_taken == (request != 0),
          $sformatf("buffer: taken pulse %0d with request %0d", buffer_taken, request));
    @(negedge clk);
    buffer_write_enable = 1'b0;
    buffer_write_passed = 1'b0;
    buffer_request      = 1'b0;
  endtask

  task automatic buffer_read(input logic [3:0] addr, output logic [63:0] data, output logic poison);
    @(negedge clk);
    buffer_read_enable = 1'b1;
    buffer_read_addr   = addr;
    @(negedge clk);
    buffer_read_enable = 1'b0;
    while (!buffer_read_valid) @(negedge clk);
    data   = buffer_read_data;
    poison = buffer_read_poison;
    // let the count pulses land
    repeat (3) @(negedge clk);
  endtask

  task automatic buffer_flip(input logic [3:0] addr, input int position);
    @(negedge clk);
    u_buffer.u_ram.mem[addr][position] = !u_buffer.u_ram.mem[addr][position];
  endtask

  // Cases

  task automatic test_bank();
    logic [127:0] data;
    logic [127:0] value;
    logic [1:0]   single;
    logic [1:0]   double;
    int           bad;

    // clean, and poisoned in one half
    data = {$urandom, $urandom, $urandom, $urandom};
    bank_write(4'd1, data, 2'b00, 0);
    bank_read(4'd1, value, single, double);
    check(value == data && single == 0 && double == 0, "bank: clean word");
    bank_write(4'd2, data, 2'b01, 0);
    bank_read(4'd2, value, single, double);
    check(value[127:64] == data[127:64] && single == 0 && double == 2'b01, "bank: word poisoned in its lower half");

    // a double injection, then a single injection into the word that carries the poison
    bank_write(4'd3, data, 2'b00, 2);
    bank_read(4'd3, value, single, double);
    check(double == 2'b01 && single == 0, $sformatf("bank: double injection reads %b %b", single, double));
    bank_write(4'd3, data, 2'b11, 1);
    bank_read(4'd3, value, single, double);
    check(double == 2'b11 && single == 0,
          $sformatf("bank: single injection into a poisoned word reads single %b double %b", single, double));

    // every position of a poisoned word, and of a clean one
    bad = 0;
    for (int position = 0; position < 144; position++) begin
      data = {$urandom, $urandom, $urandom, $urandom};
      bank_write(4'd4, data, 2'b11, 0);
      bank_flip(4'd4, position);
      bank_read(4'd4, value, single, double);
      if (double != 2'b11 || single != 0) begin
        bad++;
        $display("bank: poisoned word with bit %0d flipped reads single %b double %b", position, single, double);
      end
      bank_write(4'd5, data, 2'b00, 0);
      bank_flip(4'd5, position);
      bank_read(4'd5, value, single, double);
      if (value != data || double != 0 || single != (position < 72 ? 2'b01 : 2'b10)) bad++;
    end
    check(bad == 0, $sformatf("bank: %0d single flips read wrong", bad));
  endtask

  task automatic test_buffer();
    logic [63:0] data;
    logic [63:0] value;
    logic        poison;
    logic        poisoned;
    int          corrected;
    int          uncorrected;
    int          bad;

    // stored poison is not a new error
    data = {$urandom, $urandom};
    uncorrected = uncorrected_count;
    buffer_write(4'd1, data, 1'b1, 1'b0, 0, poisoned);
    buffer_read(4'd1, value, poison);
    check(poison && uncorrected_count == uncorrected, "buffer: stored poison read back uncounted");

    // a single injection into a poisoned word keeps the poison and counts a new error
    corrected = corrected_count;
    buffer_write(4'd2, data, 1'b1, 1'b0, 1, poisoned);
    buffer_read(4'd2, value, poison);
    check(poison && uncorrected_count == uncorrected + 1 && corrected_count == corrected,
          $sformatf("buffer: single injection into a poisoned word reads poison %b, %0d corrected, %0d uncorrected",
                    poison, corrected_count - corrected, uncorrected_count - uncorrected));

    // every position of a poisoned word, and of a clean one
    bad = 0;
    for (int position = 0; position < 72; position++) begin
      data = {$urandom, $urandom};
      corrected = corrected_count;
      uncorrected = uncorrected_count;
      buffer_write(4'd3, data, 1'b1, 1'b0, 0, poisoned);
      buffer_flip(4'd3, position);
      buffer_read(4'd3, value, poison);
      if (!poison || uncorrected_count != uncorrected + 1 || corrected_count != corrected) begin
        bad++;
        $display("buffer: poisoned word with bit %0d flipped reads poison %b", position, poison);
      end
      buffer_write(4'd4, data, 1'b0, 1'b0, 0, poisoned);
      buffer_flip(4'd4, position);
      buffer_read(4'd4, value, poison);
      if (value != data || poison || corrected_count != corrected + 1 || uncorrected_count != uncorrected + 1) bad++;
    end
    check(bad == 0, $sformatf("buffer: %0d single flips read wrong", bad));

    // A word passed on as written reports what a read would find
    corrected = corrected_count;
    uncorrected = uncorrected_count;
    buffer_write(4'd5, data, 1'b0, 1'b1, 0, poisoned);
    repeat (3) @(negedge clk);
    check(!poisoned && corrected_count == corrected && uncorrected_count == uncorrected,
          "buffer: clean word passed on");
    buffer_write(4'd5, data, 1'b0, 1'b1, 1, poisoned);
    repeat (3) @(negedge clk);
    check(!poisoned && corrected_count == corrected + 1 && uncorrected_count == uncorrected,
          "buffer: single injection into a word passed on is counted as corrected");
    buffer_write(4'd5, data, 1'b0, 1'b1, 2, poisoned);
    repeat (3) @(negedge clk);
    check(poisoned && corrected_count == corrected + 1 && uncorrected_count == uncorrected + 1,
          "buffer: double injection into a word passed on poisons it and is counted");
    buffer_write(4'd5, data, 1'b1, 1'b1, 1, poisoned);
    repeat (3) @(negedge clk);
    check(poisoned && corrected_count == corrected + 1 && uncorrected_count == uncorrected + 2,
          "buffer: single injection into a poisoned word passed on keeps the poison and is counted");
    buffer_write(4'd5, data, 1'b1, 1'b1, 0, poisoned);
    repeat (3) @(negedge clk);
    check(poisoned && corrected_count == corrected + 1 && uncorrected_count == uncorrected + 2,
          "buffer: poisoned word passed on is not counted");

    // a count at a write that meets one from a read, at every offset
    bad = 0;
    for (int offset = 0; offset < 5; offset++) begin
      buffer_write(4'd6, data, 1'b0, 1'b0, 0, poisoned);
      buffer_flip(4'd6, 40);
      corrected = corrected_count;
      fork
        buffer_read(4'd6, value, poison);
        begin
          repeat (offset) @(negedge clk);
          buffer_write(4'd7, data, 1'b0, 1'b1, 1, poisoned);
        end
      join
      repeat (4) @(negedge clk);
      if (corrected_count != corrected + 2) begin
        bad++;
        $display("buffer: write %0d cycles after the read gives %0d corrected", offset, corrected_count - corrected);
      end
    end
    check(bad == 0, $sformatf("buffer: %0d counts lost where a write met a read", bad));
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    test_bank();
    test_buffer();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "ecc poison: %0d checks failed", failed);
    $finish;
  end

endmodule
