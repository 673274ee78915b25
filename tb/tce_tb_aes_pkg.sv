`timescale 1ns/1ps

// AES-128 encryption as defined in the Advanced Encryption Standard (FIPS 197),
// section 5.1 (cipher) and section 5.2 (key expansion). Byte 0 of a block or
// key is bits [127:120].
package tce_tb_aes_pkg;

  logic [7:0] sbox_table [256];
  bit sbox_built = 1'b0;

  function automatic logic [7:0] xtime(input logic [7:0] b);
    return {b[6:0], 1'b0} ^ (b[7] ? 8'h1b : 8'h00);
  endfunction

  // S-box of section 5.1.1, the multiplicative inverse in GF(2^8) followed by the affine transformation
  function automatic void build_sbox();
    logic [7:0] exp_table [256];
    int log_table [256];
    logic [7:0] e;
    logic [7:0] inv;
    logic [7:0] s;
    logic [7:0] affine_constant;
    affine_constant = 8'h63;
    e = 8'h01;
    for (int i = 0; i < 255; i++) begin
      exp_table[i] = e;
      log_table[e] = i;
      e = xtime(e) ^ e;
    end
    for (int x = 0; x < 256; x++) begin
      inv = (x == 0) ? 8'h00 : exp_table[(255 - log_table[x]) % 255];
      for (int i = 0; i < 8; i++)
        s[i] = inv[i] ^ inv[(i + 4) % 8] ^ inv[(i + 5) % 8] ^ inv[(i + 6) % 8] ^ inv[(i + 7) % 8] ^ affine_constant[i];
      sbox_table[x] = s;
    end
    sbox_built = 1'b1;
  endfunction

  function automatic logic [7:0] sub_byte(input logic [7:0] b);
    if (!sbox_built)
      build_sbox();
    return sbox_table[b];
  endfunction

  function automatic logic [31:0] sub_word(input logic [31:0] w);
    return {sub_byte(w[31:24]), sub_byte(w[23:16]), sub_byte(w[15:8]), sub_byte(w[7:0])};
  endfunction

  // round key r at bits [128*r +: 128]
  function automatic logic [1407:0] expand_key(input logic [127:0] key);
    logic [31:0] w [44];
    logic [31:0] temp;
    logic [7:0] rcon;
    logic [1407:0] schedule;
    rcon = 8'h01;
    for (int i = 0; i < 4; i++)
      w[i] = key[127 - 32 * i -: 32];
    for (int i = 4; i < 44; i++) begin
      temp = w[i - 1];
      if (i % 4 == 0) begin
        temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'h000000};
        rcon = xtime(rcon);
      end
      w[i] = w[i - 4] ^ temp;
    end
    for (int r = 0; r < 11; r++)
      schedule[128 * r +: 128] = {w[4 * r], w[4 * r + 1], w[4 * r + 2], w[4 * r + 3]};
    return schedule;
  endfunction

  // The key whose round keys first to first + 3 end in the four words of last_words (round key
  // first in bits [127:96]). The last words of consecutive round keys differ by a plain XOR, which
  // fixes round key first + 3, and the expansion is then run backwards.
  function automatic logic [127:0] key_for_last_words(input int first, input logic [127:0] last_words);
    logic [31:0] x [4];
    logic [31:0] w [4];
    logic [7:0] rcon [11];
    rcon[1] = 8'h01;
    for (int r = 2; r <= 10; r++)
      rcon[r] = xtime(rcon[r - 1]);
    for (int j = 0; j < 4; j++)
      x[j] = last_words[127 - 32 * j -: 32];
    w[0] = x[0] ^ x[1] ^ x[2] ^ x[3];
    w[1] = x[1] ^ x[3];
    w[2] = x[2] ^ x[3];
    w[3] = x[3];
    for (int r = first + 3; r >= 1; r--) begin
      w[3] = w[3] ^ w[2];
      w[2] = w[2] ^ w[1];
      w[1] = w[1] ^ w[0];
      w[0] = w[0] ^ sub_word({w[3][23:0], w[3][31:24]}) ^ {rcon[r], 24'h000000};
    end
    return {w[0], w[1], w[2], w[3]};
  endfunction

  function automatic logic [127:0] encrypt_expanded(input logic [1407:0] schedule, input logic [127:0] plaintext);
    logic [7:0] st [16];
    logic [7:0] sh [16];
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;
    logic [127:0] block;
    block = plaintext ^ schedule[127:0];
    for (int round = 1; round <= 10; round++) begin
      for (int k = 0; k < 16; k++)
        st[k] = sub_byte(block[127 - 8 * k -: 8]);

      // byte r + 4c of the shifted rows is byte r + 4((c + r) mod 4)
      for (int r = 0; r < 4; r++)
        for (int c = 0; c < 4; c++)
          sh[r + 4 * c] = st[r + 4 * ((c + r) % 4)];

      if (round != 10) begin
        for (int c = 0; c < 4; c++) begin
          a0 = sh[4 * c];
          a1 = sh[4 * c + 1];
          a2 = sh[4 * c + 2];
          a3 = sh[4 * c + 3];
          sh[4 * c] = xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3;
          sh[4 * c + 1] = a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3;
          sh[4 * c + 2] = a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3;
          sh[4 * c + 3] = xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3);
        end
      end

      for (int k = 0; k < 16; k++)
        block[127 - 8 * k -: 8] = sh[k];
      block = block ^ schedule[128 * round +: 128];
    end
    return block;
  endfunction

  function automatic logic [127:0] encrypt(input logic [127:0] key, input logic [127:0] plaintext);
    return encrypt_expanded(expand_key(key), plaintext);
  endfunction

  // the example of appendix B and the AES-128 example of appendix C.1
  function automatic int self_check();
    int failures;
    failures = 0;
    if (encrypt(128'h2b7e151628aed2a6abf7158809cf4f3c, 128'h3243f6a8885a308d313198a2e0370734)
        !== 128'h3925841d02dc09fbdc118597196a0b32)
      failures++;
    if (encrypt(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff)
        !== 128'h69c4e0d86a7b0430d8cdb78070b4c55a)
      failures++;
    return failures;
  endfunction

endpackage
