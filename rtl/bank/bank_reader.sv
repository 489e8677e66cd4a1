// Read client of a staging bank. It asks for words only while it has room for
// them and holds the returned words in block RAM as 64-bit beats, low half first,
// so the client takes one beat at a time. After a clear it drops the words still
// in flight. A word is asked for at most every other cycle, which leaves the cycle
// after each return free to write its upper half.
module bank_reader #(
  parameter int HALVES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // the client has a word to read
  input  logic        want,
  output logic        request,
  input  logic        grant,

  // returned words
  input  logic        return_valid,
  input  logic [127:0] return_data,
  input  logic [1:0]  return_double,

  // pop takes the head beat, and skip with it drops the upper half of a word
  // that carries one beat
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_double,
  input  logic        pop,
  input  logic        skip,

  output logic        busy
);

  import ring_pkg::plus_one;
  import ring_pkg::minus_one;

  localparam int PTR_W   = $clog2(HALVES);
  localparam int COUNT_W = PTR_W + 1;

  if (HALVES != 1 << PTR_W) begin : g_size_check
    $error("bank_reader: HALVES must be a power of two");
  end

  // Words on their way
  // A grant at most every other cycle and four cycles from grant to return keep
  // at most two words on their way, so three bits leave room.

  logic [2:0]         in_flight;
  logic [2:0]         discard;
  logic [COUNT_W-1:0] reserved;
  logic               granted;
  logic               keep;
  logic               pop_two;

  assign keep    = return_valid && discard == 0;
  assign pop_two = pop && skip;

  // Room counts the halves held and two for each word that will be kept
  assign request = want && !clear && !granted && reserved <= COUNT_W'(HALVES - 2);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_flight <= '0;
      discard   <= '0;
      reserved  <= '0;
      granted   <= 1'b0;
    end else begin
      granted   <= grant;
      if (grant && !return_valid) in_flight <= 3'(plus_one(16'(in_flight)));
      if (!grant && return_valid) in_flight <= 3'(minus_one(16'(in_flight)));
      // A grant is counted a cycle late, from its register, which keeps the
      // arbiter's grant off this adder. The cycle after a grant asks for nothing.
      if (clear) reserved <= '0;
      else reserved <= COUNT_W'(reserved + (granted ? COUNT_W'(2) : COUNT_W'(0))
                                - COUNT_W'(pop) - COUNT_W'(pop_two));
      if (clear)
        discard <= 3'(in_flight + 3'(grant) - 3'(return_valid));
      else if (return_valid && !keep)
        discard <= 3'(minus_one(16'(discard)));
    end

  // Halves into block RAM
  // The low half is written as the word returns and the upper half a cycle later
  // from a register.

  logic               upper_valid;
  logic [64:0]        upper;
  logic               write_enable;
  logic [64:0]        write_data;

  assign write_enable = !clear && (keep || upper_valid);
  assign write_data   = upper_valid ? upper : {return_double[0], return_data[63:0]};

  always_ff @(posedge clk) upper <= {return_double[1], return_data[127:64]};

  // Reads run one entry ahead. The head is the block RAM's output register,
  // loaded whenever it is empty or taken, from entries written in earlier cycles.
  // The pointers carry a wrap bit, and the next read address is kept beside the
  // current one, so that a pop reaches the block RAM through a compare and a mux
  // and no adder.

  logic [PTR_W:0]   read_ptr;
  logic [PTR_W:0]   read_next;
  logic [PTR_W:0]   write_count;
  logic             one_stored;
  logic             two_stored;
  logic             load;
  logic [PTR_W-1:0] load_addr;
  logic [64:0]      head_word;

  assign one_stored = read_ptr != write_count;
  assign two_stored = one_stored && read_next != write_count;
  assign load       = !clear && (!head_valid || pop) && (pop_two ? two_stored : one_stored);
  assign load_addr  = pop_two ? read_next[PTR_W-1:0] : read_ptr[PTR_W-1:0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      upper_valid <= 1'b0;
      write_count <= '0;
      read_ptr    <= '0;
      read_next   <= (PTR_W + 1)'(1);
      head_valid  <= 1'b0;
    end else if (clear) begin
      upper_valid <= 1'b0;
      write_count <= '0;
      read_ptr    <= '0;
      read_next   <= (PTR_W + 1)'(1);
      head_valid  <= 1'b0;
    end else begin
      upper_valid <= keep;
      if (write_enable) write_count <= (PTR_W + 1)'(plus_one(16'(write_count)));
      if (load && pop_two) begin
        read_ptr  <= (PTR_W + 1)'(plus_one(16'(read_next)));
        read_next <= (PTR_W + 1)'(plus_one(plus_one(16'(read_next))));
      end else if (load || pop_two) begin
        read_ptr  <= read_next;
        read_next <= (PTR_W + 1)'(plus_one(16'(read_next)));
      end
      if (load) head_valid <= 1'b1;
      else if (pop) head_valid <= 1'b0;
    end

  // Block RAM even at this depth, because LUT RAM would cost more LUTs than the
  // whole reader
  (* ram_style = "block", no_rw_check *)
  logic [64:0] ram [HALVES];

  always_ff @(posedge clk)
    if (write_enable) ram[write_count[PTR_W-1:0]] <= write_data;

  always_ff @(posedge clk)
    if (load) head_word <= ram[load_addr];

  assign {head_double, head_data} = head_word;
  assign busy = reserved != 0 || in_flight != 0;

endmodule
