// Data bank: one 256x128 macro with its BIST collar, comparator and test bypass
//
// The collar hands the macro to BIST while it runs, and the comparator checks each
// word that BIST reads against the expected background. In test_mode the read data
// comes from the macro's own inputs instead: the write data, with the address and both
// enables folded into its low bits. Scan then observes the inputs and drives the read
// path around a macro that the pattern generator takes as a black box.
module spm_bank (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_background,
  input  logic         bist_invert,
  input  logic         bist_check,
  input  logic         bist_expect_invert,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic [127:0] pattern;
  logic [127:0] expected;
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;
  logic [127:0] bypass_data;
  logic [127:0] read_data;
  logic         fail;

  assign pattern = bist_background ? {64{2'b01}} : 128'd0;

  // Collar
  assign ram_ce = bist_sel ? bist_ce : ce;
  assign ram_we = bist_sel ? bist_we : we;
  assign ram_addr = bist_sel ? bist_addr : addr;
  assign ram_wdata = bist_sel ? pattern ^ {128{bist_invert}} : wdata;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (ram_rdata)
  );

  // Test bypass
  assign bypass_data = ram_wdata ^ {118'd0, ram_we, ram_ce, ram_addr};
  assign read_data = test_mode ? bypass_data : ram_rdata;

  assign rdata = read_data;

  // Comparator with sticky flag
  assign expected = pattern ^ {128{bist_expect_invert}};

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      fail <= 1'b0;
    end else if (bist_check && (read_data != expected)) begin
      fail <= 1'b1;
    end
  end

  assign bist_fail = fail;

endmodule
