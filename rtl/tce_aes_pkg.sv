package tce_aes_pkg;

  // byte i of a 128-bit state or key sits at bits [127-8i -: 8], so column c is bits [127-32c -: 32]

  typedef logic [7:0] sbox_table_t [256];

  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [7:0] gf_multiply(input logic [7:0] left, input logic [7:0] right);
    logic [7:0] product;
    logic [7:0] power;
    product = 8'h00;
    power = left;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (right[bit_index]) begin
        product = product ^ power;
      end
      power = xtime(power);
    end
    return product;
  endfunction

  // the inverse is value^254, which maps 0 to 0 as the S-box needs
  function automatic logic [7:0] gf_inverse(input logic [7:0] value);
    logic [7:0] result;
    logic [7:0] square;
    result = 8'h01;
    square = value;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (bit_index != 0) begin
        result = gf_multiply(result, square);
      end
      square = gf_multiply(square, square);
    end
    return result;
  endfunction

  function automatic logic [7:0] sbox_entry(input logic [7:0] value);
    logic [7:0] inverse;
    logic [7:0] result;
    inverse = gf_inverse(value);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      result[bit_index] = inverse[bit_index] ^ inverse[(bit_index + 4) % 8] ^ inverse[(bit_index + 5) % 8]
                        ^ inverse[(bit_index + 6) % 8] ^ inverse[(bit_index + 7) % 8];
    end
    return result ^ 8'h63;
  endfunction

  function automatic sbox_table_t build_sbox();
    sbox_table_t table_value;
    for (int index = 0; index < 256; index++) begin
      table_value[index] = sbox_entry(8'(index));
    end
    return table_value;
  endfunction

  // evaluated at elaboration, so the logic sees a plain 256-entry table
  localparam sbox_table_t SBOX = build_sbox();

  function automatic logic [7:0] sub_byte(input logic [7:0] value);
    return SBOX[value];
  endfunction

  function automatic logic [31:0] sub_word(input logic [31:0] word);
    return {sub_byte(word[31:24]), sub_byte(word[23:16]), sub_byte(word[15:8]), sub_byte(word[7:0])};
  endfunction

  function automatic logic [127:0] sub_bytes(input logic [127:0] state);
    logic [127:0] result;
    for (int index = 0; index < 16; index++) begin
      result[8*index +: 8] = sub_byte(state[8*index +: 8]);
    end
    return result;
  endfunction

  // row r of column c takes the byte of column c + r
  function automatic logic [127:0] shift_rows(input logic [127:0] state);
    logic [127:0] result;
    for (int column = 0; column < 4; column++) begin
      for (int row = 0; row < 4; row++) begin
        result[127 - 8*(4*column + row) -: 8] = state[127 - 8*(4*((column + row) % 4) + row) -: 8];
      end
    end
    return result;
  endfunction

  function automatic logic [31:0] mix_column(input logic [31:0] column);
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;
    a0 = column[31:24];
    a1 = column[23:16];
    a2 = column[15:8];
    a3 = column[7:0];
    return {xtime(a0 ^ a1) ^ a1 ^ a2 ^ a3,
            xtime(a1 ^ a2) ^ a2 ^ a3 ^ a0,
            xtime(a2 ^ a3) ^ a3 ^ a0 ^ a1,
            xtime(a3 ^ a0) ^ a0 ^ a1 ^ a2};
  endfunction

  function automatic logic [127:0] mix_columns(input logic [127:0] state);
    logic [127:0] result;
    for (int column = 0; column < 4; column++) begin
      result[127 - 32*column -: 32] = mix_column(state[127 - 32*column -: 32]);
    end
    return result;
  endfunction

  // round constant of the key of round 1 to 10
  function automatic logic [7:0] round_constant(input int round);
    logic [7:0] value;
    value = 8'h01;
    for (int step = 1; step < round; step++) begin
      value = xtime(value);
    end
    return value;
  endfunction

  // SubWord(RotWord()) of the last word, the part of the key step that runs through the S-box
  function automatic logic [31:0] key_core(input logic [31:0] last_word);
    return sub_word({last_word[23:0], last_word[31:24]});
  endfunction

  function automatic logic [127:0] key_chain(input logic [127:0] key, input logic [31:0] core);
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] word2;
    logic [31:0] word3;
    word0 = key[127:96] ^ core;
    word1 = key[95:64] ^ word0;
    word2 = key[63:32] ^ word1;
    word3 = key[31:0] ^ word2;
    return {word0, word1, word2, word3};
  endfunction

  // key of the next round from the key of this one
  function automatic logic [127:0] key_step(input logic [127:0] key, input logic [7:0] rcon);
    return key_chain(key, key_core(key[31:0]) ^ {rcon, 24'h000000});
  endfunction

endpackage
