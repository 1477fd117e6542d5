// Hsiao (32,26) check-bit generator for tag entries
module spm_secded_enc (
  input  logic [25:0] data,
  output logic [31:0] entry
);

  // H columns of d[25] down to d[0]: weight 5, then weight 3, each ascending from d[0]
  localparam logic [26*6-1:0] COLUMNS = {
    6'b111110, 6'b111101, 6'b111011, 6'b110111, 6'b101111, 6'b011111,
    6'b111000, 6'b110100, 6'b110010, 6'b110001, 6'b101100, 6'b101010, 6'b101001,
    6'b100110, 6'b100101, 6'b100011, 6'b011100, 6'b011010, 6'b011001, 6'b010110,
    6'b010101, 6'b010011, 6'b001110, 6'b001101, 6'b001011, 6'b000111};

  assign entry[25:0] = data;

  for (genvar j = 0; j < 6; j++) begin : g_check
    logic [25:0] covered;
    for (genvar i = 0; i < 26; i++) begin : g_data
      assign covered[i] = data[i] & COLUMNS[6*i + j];
    end
    assign entry[26 + j] = ^covered;
  end

endmodule
