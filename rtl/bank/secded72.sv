// (72,64) Hsiao SECDED encoder and decoder, check bits in [71:64]
module secded72 (
  input  logic [63:0] enc_data,
  input  logic        enc_poison,
  output logic [71:0] enc_code,
  input  logic [71:0] dec_code,
  output logic [63:0] dec_data,
  output logic        dec_single,
  output logic        dec_double,
  output logic        dec_stored
);

  // Columns of the check matrix
  // The 56 three-of-eight patterns and 8 rotations of 8'b0001_1111 give every
  // row 26 data bits, so all check trees have the same depth.
  typedef logic [63:0][7:0] columns_t;

  function automatic columns_t data_columns();
    columns_t columns;
    int       index;
    index = 0;
    for (int a = 0; a < 8; a++)
      for (int b = a + 1; b < 8; b++)
        for (int c = b + 1; c < 8; c++) begin
          columns[index] = 8'((1 << a) | (1 << b) | (1 << c));
          index++;
        end
    for (int shift = 0; shift < 8; shift++)
      columns[56 + shift] = 8'((16'h1F1F >> (8 - shift)) & 16'hFF);
    return columns;
  endfunction

  localparam columns_t COLUMNS = data_columns();

  function automatic logic [7:0] check_bits(input logic [63:0] data);
    logic [7:0] check;
    check = '0;
    for (int i = 0; i < 64; i++)
      if (data[i]) check ^= COLUMNS[i];
    return check;
  endfunction

  // Poison pattern
  // A poisoned word is stored with check bits 0 to 6 inverted. The syndrome 0x7F
  // has odd weight and matches no column, so it reads as uncorrectable, and any
  // one more flip gives an even syndrome, which does too. With all eight inverted
  // (0xFF), a flip at 16 of the 72 positions would read as a single error and the
  // poison would be corrected away.
  localparam logic [7:0] POISON = 8'h7F;

  // Encoder

  assign enc_code = {check_bits(enc_data) ^ (enc_poison ? POISON : 8'h00), enc_data};

  // Decoder
  // Every three-of-eight pattern is a data column, so a syndrome of weight three
  // always names a data bit and only weight five needs a table look-up. Each flip
  // is then an AND of the column's syndrome bits with the weight flag. The weight
  // flag and the column's first two bits form one of 28 pair terms, which six
  // columns share.

  logic [7:0] syndrome;
  logic [3:0] weight;
  logic       weight_one;
  logic       weight_three;
  logic       weight_five;
  logic [7:0] five_match;
  logic [7:0][7:0] pair;
  logic [63:0] flip;

  assign syndrome = check_bits(dec_code[63:0]) ^ dec_code[71:64];

  always_comb begin
    weight = '0;
    for (int r = 0; r < 8; r++) weight = 4'(weight + 4'(syndrome[r]));
  end

  assign weight_one   = weight == 4'd1;
  assign weight_three = weight == 4'd3;
  assign weight_five  = weight == 4'd5;

  // the loops walk the columns in the order data_columns() made them
  always_comb begin
    int index;
    pair  = '0;
    index = 0;
    for (int a = 0; a < 8; a++)
      for (int b = a + 1; b < 8; b++) begin
        pair[a][b] = weight_three && syndrome[a] && syndrome[b];
        for (int c = b + 1; c < 8; c++) begin
          flip[index] = pair[a][b] && syndrome[c];
          index++;
        end
      end
    for (int i = 56; i < 64; i++) begin
      five_match[i - 56] = (syndrome & COLUMNS[i]) == COLUMNS[i];
      flip[i] = weight_five && five_match[i - 56];
    end
  end

  assign dec_data   = dec_code[63:0] ^ flip;
  assign dec_single = weight_one || weight_three || (weight_five && |five_match);
  assign dec_double = syndrome != 0 && !dec_single;

  // stored poison with no error on top
  assign dec_stored = syndrome == POISON;

endmodule
