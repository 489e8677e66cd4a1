// Dual-clock FIFO with Gray pointers, first-word fall-through on the read side
//
// With EBR = 1 the words sit in block RAM, whose output is slow (about 5 ns on
// grade 7). The RAM's read latch and one head register form a two-stage pipeline
// that stalls as a whole, so the RAM output goes straight to a register and one
// word a cycle still flows. WRITE_STAGE registers the write into the RAM as well.
// EBR = 0 uses LUT RAM with a combinational head. A word shows at the other side
// three to six of its cycles after the write or read, and both sides must be
// reset together.
module host_fifo_dc #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 512,
  parameter bit EBR = 1'b1,
  parameter bit WRITE_STAGE = 1'b1,
  localparam int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic                 wr_clk,
  input  logic                 wr_rst_n,
  input  logic                 wr_push,
  input  logic [WIDTH-1:0]     wr_data,
  output logic [ADDR_BITS:0]   wr_free,
  output logic                 wr_space,

  input  logic                 rd_clk,
  input  logic                 rd_rst_n,
  input  logic                 rd_pop,
  output logic                 rd_valid,
  output logic [WIDTH-1:0]     rd_data,
  output logic [ADDR_BITS:0]   rd_count
);

  if (DEPTH != 1 << ADDR_BITS) begin : g_depth_check
    $error("host_fifo_dc: DEPTH must be a power of two");
  end

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  // Each bit is its own XOR of the bits above it. Written as a running XOR, the
  // mapping chains it through up to nine LUTs.
  function automatic logic [ADDR_BITS:0] to_binary(input logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] value;
    for (int i = 0; i <= ADDR_BITS; i++)
      value[i] = ^(gray >> i);
    return value;
  endfunction

  logic [ADDR_BITS:0] write_ptr;
  logic [ADDR_BITS:0] write_ptr_next;
  logic [ADDR_BITS:0] write_gray;
  logic [ADDR_BITS:0] read_gray_seen;
  logic [ADDR_BITS:0] read_ptr_seen;
  logic               write;
  logic [ADDR_BITS:0] read_ptr;
  logic [ADDR_BITS:0] read_gray;
  logic [ADDR_BITS:0] write_gray_seen;
  logic [ADDR_BITS:0] write_ptr_seen;
  logic               read;

  // Write side
  // The free count and its nonzero flag are registers. They are exact for the
  // writes, and space freed by the reader shows a cycle later. DEPTH less the fill
  // is the read pointer less the write pointer with the top bit flipped. The write
  // enters the count as a borrow and the flag only at its last step, to keep the
  // writer's push short.
  logic [ADDR_BITS:0] free_now;

  assign write          = wr_push && wr_space;
  assign write_ptr_next = write ? (ADDR_BITS+1)'(write_ptr + 1'b1) : write_ptr;
  assign free_now       = (ADDR_BITS+1)'(read_ptr_seen - write_ptr) ^ (ADDR_BITS+1)'(DEPTH);

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      write_ptr  <= '0;
      write_gray <= '0;
      wr_free    <= (ADDR_BITS+1)'(DEPTH);
      wr_space   <= 1'b1;
    end else begin
      write_ptr  <= write_ptr_next;
      write_gray <= to_gray(EBR && WRITE_STAGE ? write_ptr : write_ptr_next);
      wr_free    <= (ADDR_BITS+1)'(free_now - write);
      wr_space   <= free_now[ADDR_BITS:1] != 0 || (free_now[0] && !write);
    end

  sync_2ff #(.WIDTH(ADDR_BITS + 1)) u_read_sync (
    .clk(wr_clk), .rst_n(wr_rst_n), .d(read_gray), .q(read_gray_seen)
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) read_ptr_seen <= '0;
    else           read_ptr_seen <= to_binary(read_gray_seen);

  // Read side

  sync_2ff #(.WIDTH(ADDR_BITS + 1)) u_write_sync (
    .clk(rd_clk), .rst_n(rd_rst_n), .d(write_gray), .q(write_gray_seen)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) write_ptr_seen <= '0;
    else           write_ptr_seen <= to_binary(write_gray_seen);

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      read_ptr  <= '0;
      read_gray <= '0;
    end else if (read) begin
      read_ptr  <= (ADDR_BITS+1)'(read_ptr + 1'b1);
      read_gray <= to_gray((ADDR_BITS+1)'(read_ptr + 1'b1));
    end

  if (EBR) begin : g_ebr
    logic                 ram_write;
    logic [ADDR_BITS-1:0] ram_addr;
    logic [WIDTH-1:0]     ram_in;
    logic [WIDTH-1:0]     ram_data;
    logic                 latched;
    logic                 load;
    logic [ADDR_BITS:0]   taken;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [ADDR_BITS+1:0] count_next;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                 pop;

    // The write pointer crosses a cycle after the write stage, so a word counted on
    // the read side was written at least two read edges before.
    if (WRITE_STAGE) begin : g_stage
      always_ff @(posedge wr_clk or negedge wr_rst_n)
        if (!wr_rst_n) ram_write <= 1'b0;
        else           ram_write <= write;

      always_ff @(posedge wr_clk) begin
        ram_addr <= write_ptr[ADDR_BITS-1:0];
        ram_in   <= wr_data;
      end
    end else begin : g_direct
      assign ram_write = write;
      assign ram_addr  = write_ptr[ADDR_BITS-1:0];
      assign ram_in    = wr_data;
    end

    // Block RAM with one read clock of latency, as DP16KD with REGMODE NOREG. The
    // read latch holds its word while the read enable is low. The attribute keeps
    // the short queues out of LUT RAM.
    (* ram_style = "block", no_rw_check *)
    logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge wr_clk)
      if (ram_write) memory[ram_addr] <= ram_in;

    always_ff @(posedge rd_clk)
      if (read) ram_data <= memory[read_ptr[ADDR_BITS-1:0]];

    // Latch and head
    assign pop  = rd_pop && rd_valid;
    assign load = latched && (!rd_valid || rd_pop);
    assign read = write_ptr_seen != read_ptr && (!latched || load);

    // the words written less those popped, with the pop as the borrow
    assign count_next = {write_ptr_seen, 1'b1} + {~taken, !pop};

    always_ff @(posedge rd_clk)
      if (load) rd_data <= ram_data;

    always_ff @(posedge rd_clk or negedge rd_rst_n)
      if (!rd_rst_n) begin
        latched  <= 1'b0;
        rd_valid <= 1'b0;
        taken    <= '0;
        rd_count <= '0;
      end else begin
        latched  <= read || (latched && !load);
        rd_valid <= load || (rd_valid && !rd_pop);
        // the count is registered, and late only for arrivals, which understates it
        taken    <= (ADDR_BITS+1)'(taken + pop);
        rd_count <= count_next[ADDR_BITS+1:1];
      end
  end else begin : g_lut
    assign read     = rd_pop && write_ptr_seen != read_ptr;
    assign rd_valid = write_ptr_seen != read_ptr;
    assign rd_count = (ADDR_BITS+1)'(write_ptr_seen - read_ptr);

    ram_lut_dc #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_ram (
      .wr_clk (wr_clk),
      .wr_en  (write),
      .wr_addr(write_ptr[ADDR_BITS-1:0]),
      .wr_data(wr_data),
      .rd_addr(read_ptr[ADDR_BITS-1:0]),
      .rd_data(rd_data)
    );
  end

endmodule
