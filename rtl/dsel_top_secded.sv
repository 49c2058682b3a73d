// SECDED check bits for map words and the decoder that corrects them. The
// decoder is split in two, so that a register can stand between the syndrome
// and the correction.
module dsel_top_secded (
  input  logic [31:0] encode_data,
  output logic [6:0]  encode_check,
  input  logic [38:0] syndrome_word,         // data in bits 31 to 0, check bits above
  output logic [6:0]  syndrome,
  input  logic [6:0]  correct_syndrome,      // the syndrome of correct_data's word
  input  logic [31:0] correct_data,
  output logic [31:0] decode_data,           // as stored when uncorrectable
  output logic        decode_corrected,
  output logic        decode_uncorrectable
);

  // Data bit i feeds the check bits set in COLUMN[i]. The columns are 32 of the
  // 35 patterns of weight three, and each check bit covers 13 or 14 data bits.
  // Every column has odd weight, so a double error leaves an even syndrome.
  localparam logic [6:0] COLUMN [32] = '{
    7'b0001011, 7'b0001101, 7'b0001110, 7'b0010011,
    7'b0010101, 7'b0010110, 7'b0011001, 7'b0011010,
    7'b0011100, 7'b0100011, 7'b0100101, 7'b0100110,
    7'b0101001, 7'b0101010, 7'b0101100, 7'b0110001,
    7'b0110010, 7'b0110100, 7'b1000101, 7'b1000110,
    7'b1001001, 7'b1001010, 7'b1001100, 7'b1010001,
    7'b1010010, 7'b1010100, 7'b1011000, 7'b1100001,
    7'b1100010, 7'b1100100, 7'b1101000, 7'b1110000
  };

  logic [6:0]  stored_parity;
  logic [31:0] data_hit;
  logic        check_hit;

  // ENCODE
  always_comb begin
    encode_check = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (encode_data[bit_index]) begin
        encode_check = encode_check ^ COLUMN[bit_index];
      end
    end
  end

  // SYNDROME
  always_comb begin
    stored_parity = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (syndrome_word[bit_index]) begin
        stored_parity = stored_parity ^ COLUMN[bit_index];
      end
    end
  end

  assign syndrome = stored_parity ^ syndrome_word[38:32];

  // CORRECTION
  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      data_hit[bit_index] = (correct_syndrome == COLUMN[bit_index]);
    end
  end

  assign check_hit = (correct_syndrome != '0) & ((correct_syndrome & (correct_syndrome - 7'd1)) == '0);
  assign decode_data = correct_data ^ data_hit;
  assign decode_corrected = (|data_hit) | check_hit;
  assign decode_uncorrectable = (correct_syndrome != '0) & ~decode_corrected;

endmodule
