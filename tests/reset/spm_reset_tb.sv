// Four-state reset bench: no control output of spm_cache may stay unknown once its reset has acted
`timescale 1ns/1ps
module spm_reset_tb;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tck = 1'b0;
  bit tck_enable = 0;

  always #0.588 clk = ~clk;
  always #2.5 cfg_clk = ~cfg_clk;

  initial begin
    #3.1;
    forever begin
      #20;
      tck = tck_enable ? ~tck : 1'b0;
    end
  end

  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic trst_n = 1'b1;

  logic [1:0] req_ready;
  logic [1:0] rsp_valid;
  logic [1:0] rsp_error;
  logic [255:0] rsp_rdata [2];
  logic axi_awvalid, axi_wvalid, axi_wlast, axi_bready, axi_arvalid, axi_rready;
  logic [2:0] axi_awid, axi_arid, axi_awsize, axi_arsize, axi_awprot, axi_arprot;
  logic [31:0] axi_awaddr, axi_araddr, axi_wstrb;
  logic [7:0] axi_awlen, axi_arlen;
  logic [1:0] axi_awburst, axi_arburst;
  logic [3:0] axi_awcache, axi_arcache;
  logic [255:0] axi_wdata;
  logic dsc_ready, dsc_done_valid;
  logic [9:0] dsc_done_id;
  logic [2:0] dsc_done_status;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic tdo;
  logic [15:0] scan_out;

  // Every input is held at a known idle value; only the clocks and resets move.
  spm_cache dut (
    .clk(clk), .rst_n(rst_n),
    .ls0_req_valid(1'b0), .ls0_req_ready(req_ready[0]), .ls0_req_write(1'b0), .ls0_req_addr(27'h0),
    .ls0_req_wdata(256'h0), .ls0_req_wstrb(32'h0),
    .ls0_rsp_valid(rsp_valid[0]), .ls0_rsp_rdata(rsp_rdata[0]), .ls0_rsp_error(rsp_error[0]),
    .ls1_req_valid(1'b0), .ls1_req_ready(req_ready[1]), .ls1_req_write(1'b0), .ls1_req_addr(27'h0),
    .ls1_req_wdata(256'h0), .ls1_req_wstrb(32'h0),
    .ls1_rsp_valid(rsp_valid[1]), .ls1_rsp_rdata(rsp_rdata[1]), .ls1_rsp_error(rsp_error[1]),
    .axi_awvalid(axi_awvalid), .axi_awready(1'b1), .axi_awid(axi_awid), .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen), .axi_awsize(axi_awsize), .axi_awburst(axi_awburst), .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot), .axi_wvalid(axi_wvalid), .axi_wready(1'b1), .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb), .axi_wlast(axi_wlast), .axi_bvalid(1'b0), .axi_bready(axi_bready),
    .axi_bid(3'h0), .axi_bresp(2'h0), .axi_arvalid(axi_arvalid), .axi_arready(1'b1),
    .axi_arid(axi_arid), .axi_araddr(axi_araddr), .axi_arlen(axi_arlen), .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst), .axi_arcache(axi_arcache), .axi_arprot(axi_arprot), .axi_rvalid(1'b0),
    .axi_rready(axi_rready), .axi_rid(3'h0), .axi_rdata(256'h0), .axi_rresp(2'h0), .axi_rlast(1'b0),
    .dsc_valid(1'b0), .dsc_ready(dsc_ready), .dsc_data(64'h0), .dsc_done_valid(dsc_done_valid),
    .dsc_done_id(dsc_done_id), .dsc_done_status(dsc_done_status),
    .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n), .cfg_req(1'b0), .cfg_ack(cfg_ack), .cfg_write(1'b0),
    .cfg_addr(6'h0), .cfg_wdata(32'h0), .cfg_rdata(cfg_rdata),
    .tck(tck), .trst_n(trst_n), .tms(1'b1), .tdi(1'b0), .tdo(tdo),
    .scan_in(16'h0), .scan_out(scan_out), .scan_en(1'b0), .test_mode(1'b0)
  );

  int errors = 0;
  bit core_checked = 0;
  bit cfg_checked = 0;
  bit tdo_checked = 0;

  function automatic void report(string what);
    errors++;
    if (errors <= 10)
      $display("RESET X ERROR at %0.3f ns: %s", $realtime, what);
  endfunction

  // Checks start two edges after each release, once the synchronizers have passed it on.
  int core_up = 0;
  int cfg_up = 0;

  always @(negedge clk) begin
    core_up = rst_n === 1'b1 ? core_up + 1 : 0;
    if (rst_n === 1'b0 && {req_ready, rsp_valid, dsc_ready, dsc_done_valid, axi_awvalid, axi_wvalid,
                           axi_arvalid, axi_rready, axi_bready} !== '0)
      report("a ready or valid output is not low while rst_n is asserted");
    if (core_up > 3 && core_checked) begin
      if ($isunknown({req_ready, rsp_valid, rsp_error, dsc_ready, dsc_done_valid, axi_awvalid, axi_wvalid,
                      axi_arvalid, axi_rready, axi_bready}))
        report($sformatf("core control outputs unknown: ready %b rsp %b error %b dsc %b/%b aw %b w %b ar %b r %b b %b",
                         req_ready, rsp_valid, rsp_error, dsc_ready, dsc_done_valid, axi_awvalid, axi_wvalid,
                         axi_arvalid, axi_rready, axi_bready));
    end
  end

  always @(negedge cfg_clk) begin
    cfg_up = cfg_rst_n === 1'b1 ? cfg_up + 1 : 0;
    if (cfg_rst_n === 1'b0 && cfg_ack !== 1'b0)
      report("cfg_ack is not low while cfg_rst_n is asserted");
    if (cfg_up > 3 && cfg_checked && $isunknown(cfg_ack))
      report("cfg_ack unknown");
  end

  // tdo is launched on the falling edge, so it is judged from the rising edge after the first fall.
  bit tck_fell = 0;

  always @(negedge tck)
    if (trst_n === 1'b1)
      tck_fell = 1;

  always @(posedge tck)
    if (tck_fell && tdo_checked && $isunknown(tdo))
      report("tdo unknown after the first TCK fall");

  initial begin
    // Every register starts unknown. trst_n goes first, with TCK stopped.
    #5;
    trst_n = 1'b0;
    #30;
    trst_n = 1'b1;
    #30;
    tck_enable = 1;
    tdo_checked = 1;

    // The core and cfg resets with every clock running, then a long look at the outputs
    #10;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #60;
    cfg_rst_n = 1'b1;
    cfg_checked = 1;
    #7;
    rst_n = 1'b1;
    core_checked = 1;
    #400;

    // Each reset alone again, from a known state
    rst_n = 1'b0;
    #20;
    rst_n = 1'b1;
    #200;
    cfg_rst_n = 1'b0;
    #20;
    cfg_rst_n = 1'b1;
    #100;
    tck_enable = 0;
    #60;
    trst_n = 1'b0;
    #30;
    trst_n = 1'b1;
    tck_fell = 0;
    #30;
    tck_enable = 1;
    #400;

    if (req_ready !== 2'b11 || dsc_ready !== 1'b1)
      report($sformatf("ports not ready after reset and sweep (ready %b, dsc_ready %b)", req_ready, dsc_ready));
    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d errors", errors);
      $error("RESET X FAIL");
    end
    $finish;
  end

endmodule
