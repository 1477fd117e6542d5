// Simulation model of the 256x128 single-port bank macro (writes overwrite)
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];

  // Stuck bit for test: +stuck_macro=NAME +stuck_addr=A +stuck_bit=B +stuck_value=V holds bit B of
  // word A at V in every instance whose path contains NAME, from the start and after every write.
  reg         stuck_on;
  reg  [7:0]  stuck_addr;
  reg  [6:0]  stuck_bit;
  reg         stuck_value;
  reg  [8*64-1:0]  stuck_name;
  reg  [8*256-1:0] stuck_path;
  integer     stuck_number;
  integer     stuck_name_length;
  integer     stuck_path_length;
  integer     stuck_i;
  integer     stuck_k;
  reg         stuck_same;

  initial begin
    stuck_on = 1'b0;
    stuck_addr = 8'd0;
    stuck_bit = 7'd0;
    stuck_value = 1'b0;
    stuck_name = 0;
    stuck_path = 0;
    $sformat(stuck_path, "%m");
    if ($value$plusargs("stuck_macro=%s", stuck_name)) begin
      // Strings sit in the low bytes; the length is up to the highest non-zero byte.
      stuck_name_length = 0;
      for (stuck_i = 0; stuck_i < 64; stuck_i = stuck_i + 1)
        if (stuck_name[8*stuck_i +: 8] != 8'd0)
          stuck_name_length = stuck_i + 1;
      stuck_path_length = 0;
      for (stuck_i = 0; stuck_i < 256; stuck_i = stuck_i + 1)
        if (stuck_path[8*stuck_i +: 8] != 8'd0)
          stuck_path_length = stuck_i + 1;
      for (stuck_i = 0; stuck_name_length > 0 && stuck_i + stuck_name_length <= stuck_path_length; stuck_i = stuck_i + 1) begin
        stuck_same = 1'b1;
        for (stuck_k = 0; stuck_k < stuck_name_length; stuck_k = stuck_k + 1)
          if (stuck_path[8*(stuck_i + stuck_k) +: 8] != stuck_name[8*stuck_k +: 8])
            stuck_same = 1'b0;
        if (stuck_same)
          stuck_on = 1'b1;
      end
    end
    if (stuck_on) begin
      stuck_number = 0;
      if ($value$plusargs("stuck_addr=%d", stuck_number) && (stuck_number < 0 || stuck_number > 255))
        stuck_on = 1'b0;
      stuck_addr = stuck_number;
      stuck_number = 0;
      if ($value$plusargs("stuck_bit=%d", stuck_number) && (stuck_number < 0 || stuck_number > 127))
        stuck_on = 1'b0;
      stuck_bit = stuck_number;
      stuck_number = 0;
      if ($value$plusargs("stuck_value=%d", stuck_number) && (stuck_number < 0 || stuck_number > 1))
        stuck_on = 1'b0;
      stuck_value = stuck_number;
      if (stuck_on) begin
        mem[stuck_addr][stuck_bit] <= stuck_value;
        $display("%m: bit %0d of word %0d stuck at %0d", stuck_bit, stuck_addr, stuck_value);
      end else begin
        $display("%m: +stuck_addr, +stuck_bit or +stuck_value out of range, no bit stuck");
      end
    end
  end

  function [127:0] with_stuck(input [127:0] word, input [7:0] address);
    begin
      with_stuck = word;
      if (stuck_on && address == stuck_addr)
        with_stuck[stuck_bit] = stuck_value;
    end
  endfunction

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= with_stuck(wd_in, addr_in);
      end
      rd_out <= with_stuck(mem[addr_in], addr_in);
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
