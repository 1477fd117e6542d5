// Hsiao (32,26) syndrome check and single-bit correction for tag entries
module spm_secded_dec (
  input  logic [31:0] entry,
  output logic [31:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  // Same columns as spm_secded_enc
  localparam logic [26*6-1:0] COLUMNS = {
    6'b111110, 6'b111101, 6'b111011, 6'b110111, 6'b101111, 6'b011111,
    6'b111000, 6'b110100, 6'b110010, 6'b110001, 6'b101100, 6'b101010, 6'b101001,
    6'b100110, 6'b100101, 6'b100011, 6'b011100, 6'b011010, 6'b011001, 6'b010110,
    6'b010101, 6'b010011, 6'b001110, 6'b001101, 6'b001011, 6'b000111};

  logic [31:0] recomputed;
  logic [5:0]  syndrome;

  spm_secded_enc u_enc (
    .data  (entry[25:0]),
    .entry (recomputed)
  );

  assign syndrome = recomputed[31:26] ^ entry[31:26];

  // Every odd-weight syndrome is a column, so odd weight means one flipped bit
  assign single_error = ^syndrome;
  assign double_error = (syndrome != 6'd0) & ~(^syndrome);

  // Flip the bit whose column matches
  for (genvar i = 0; i < 26; i++) begin : g_data
    assign corrected[i] = entry[i] ^ (syndrome == COLUMNS[6*i +: 6]);
  end

  for (genvar j = 0; j < 6; j++) begin : g_check
    assign corrected[26 + j] = entry[26 + j] ^ (syndrome == 6'(1 << j));
  end

endmodule
