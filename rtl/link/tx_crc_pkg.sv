package tx_crc_pkg;

  // CRC-32 of the zlib polynomial, reflected, over the eight bytes of a word with byte 0 first
  function automatic logic [31:0] crc32_word(logic [31:0] crc, logic [63:0] word);
    logic [31:0] next = crc;
    for (int index = 0; index < 64; index++)
      next = (next >> 1) ^ ((next[0] ^ word[index]) ? 32'hedb8_8320 : 32'h0);
    return next;
  endfunction

endpackage
