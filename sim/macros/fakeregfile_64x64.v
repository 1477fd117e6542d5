// Simulation model of the 64x64 two-port tag macro, with the pins of its Liberty view
module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [5:0]  raddr_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:63];

  // Stuck bit for test: +stuck_macro=NAME +stuck_addr=A +stuck_bit=B +stuck_value=V holds bit B of
  // word A at V in every instance whose path contains NAME, from the start and after every write.
  reg         stuck_on;
  reg  [5:0]  stuck_addr;
  reg  [5:0]  stuck_bit;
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
    stuck_addr = 6'd0;
    stuck_bit = 6'd0;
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
      if ($value$plusargs("stuck_addr=%d", stuck_number) && (stuck_number < 0 || stuck_number > 63))
        stuck_on = 1'b0;
      stuck_addr = stuck_number;
      stuck_number = 0;
      if ($value$plusargs("stuck_bit=%d", stuck_number) && (stuck_number < 0 || stuck_number > 63))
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

  function [63:0] with_stuck(input [63:0] word, input [5:0] address);
    begin
      with_stuck = word;
      if (stuck_on && address == stuck_addr)
        with_stuck[stuck_bit] = stuck_value;
    end
  endfunction

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= with_stuck((mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in), waddr_in);
    end
  end

  // A read of the word being written at the same edge is undefined in the macro.
  // The check assumes rclk and wclk are one net, as they are in the design.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= {64{1'bx}};
      end else begin
        rdata_out <= with_stuck(mem[raddr_in], raddr_in);
      end
    end
  end

endmodule
