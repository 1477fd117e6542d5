// Tag macro: one 64x64 two-port register file with its BIST collar, comparator and test bypass
//
// The collar hands the macro to BIST while it runs, and the comparator checks each
// word that BIST reads against the expected background. In test_mode the read data
// comes from the macro's own inputs instead: the write data and write mask bit for bit,
// with both addresses and both enables folded into its low bits. Scan then observes the
// inputs and drives the read path and its ECC decoders around a macro that the pattern
// generator takes as a black box.
module spm_tag_ram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        bist_sel,
  input  logic        bist_ren,
  input  logic [5:0]  bist_raddr,
  input  logic        bist_wen,
  input  logic [5:0]  bist_waddr,
  input  logic        bist_background,
  input  logic        bist_invert,
  input  logic        bist_check,
  input  logic        bist_expect_invert,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [63:0] pattern;
  logic [63:0] expected;
  logic        ram_ren;
  logic [5:0]  ram_raddr;
  logic        ram_wen;
  logic [5:0]  ram_waddr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_wmask;
  logic [63:0] ram_rdata;
  logic [63:0] bypass_data;
  logic [63:0] read_data;
  logic        fail;

  assign pattern = bist_background ? {32{2'b01}} : 64'd0;

  // Collar
  assign ram_ren = bist_sel ? bist_ren : ren;
  assign ram_raddr = bist_sel ? bist_raddr : raddr;
  assign ram_wen = bist_sel ? bist_wen : wen;
  assign ram_waddr = bist_sel ? bist_waddr : waddr;
  assign ram_wdata = bist_sel ? pattern ^ {64{bist_invert}} : wdata;
  assign ram_wmask = bist_sel ? {64{1'b1}} : wmask;

  fakeregfile_64x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ram_ren),
    .raddr_in  (ram_raddr),
    .wen_in    (ram_wen),
    .waddr_in  (ram_waddr),
    .wdata_in  (ram_wdata),
    .wmask_in  (ram_wmask),
    .rdata_out (ram_rdata)
  );

  // Test bypass
  assign bypass_data = ram_wdata ^ ram_wmask ^ {50'd0, ram_wen, ram_waddr, ram_ren, ram_raddr};
  assign read_data = test_mode ? bypass_data : ram_rdata;

  assign rdata = read_data;

  // Comparator with sticky flag
  assign expected = pattern ^ {64{bist_expect_invert}};

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      fail <= 1'b0;
    end else if (bist_check && (read_data != expected)) begin
      fail <= 1'b1;
    end
  end

  assign bist_fail = fail;

endmodule
