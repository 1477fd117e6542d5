// Test top with two copies of spm_cache, linked from its LEF abstract and Liberty model by make views-check

module spm_pair (
  clk,
  cfg_clk,
  tck,
  west_ls0_req_valid,
  west_ls1_req_write,
  west_axi_rvalid,
  west_axi_arready,
  west_dsc_valid,
  west_cfg_req,
  west_cfg_wdata,
  west_tdi,
  west_tms,
  west_ls0_req_ready,
  west_ls1_rsp_valid,
  west_axi_arvalid,
  west_axi_wvalid,
  west_dsc_ready,
  west_cfg_ack,
  west_tdo,
  east_ls0_req_valid,
  east_ls1_req_write,
  east_axi_rvalid,
  east_axi_arready,
  east_dsc_valid,
  east_cfg_req,
  east_cfg_wdata,
  east_tdi,
  east_tms,
  east_ls0_req_ready,
  east_ls1_rsp_valid,
  east_axi_arvalid,
  east_axi_wvalid,
  east_dsc_ready,
  east_cfg_ack,
  east_tdo
);
  input clk;
  input cfg_clk;
  input tck;

  input west_ls0_req_valid;
  input west_ls1_req_write;
  input west_axi_rvalid;
  input west_axi_arready;
  input west_dsc_valid;
  input west_cfg_req;
  input [31:0] west_cfg_wdata;
  input west_tdi;
  input west_tms;
  output west_ls0_req_ready;
  output west_ls1_rsp_valid;
  output west_axi_arvalid;
  output west_axi_wvalid;
  output west_dsc_ready;
  output west_cfg_ack;
  output west_tdo;

  input east_ls0_req_valid;
  input east_ls1_req_write;
  input east_axi_rvalid;
  input east_axi_arready;
  input east_dsc_valid;
  input east_cfg_req;
  input [31:0] east_cfg_wdata;
  input east_tdi;
  input east_tms;
  output east_ls0_req_ready;
  output east_ls1_rsp_valid;
  output east_axi_arvalid;
  output east_axi_wvalid;
  output east_dsc_ready;
  output east_cfg_ack;
  output east_tdo;

  spm_cache u_west (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .tck(tck),
    .ls0_req_valid(west_ls0_req_valid),
    .ls1_req_write(west_ls1_req_write),
    .axi_rvalid(west_axi_rvalid),
    .axi_arready(west_axi_arready),
    .dsc_valid(west_dsc_valid),
    .cfg_req(west_cfg_req),
    .cfg_wdata(west_cfg_wdata),
    .tdi(west_tdi),
    .tms(west_tms),
    .ls0_req_ready(west_ls0_req_ready),
    .ls1_rsp_valid(west_ls1_rsp_valid),
    .axi_arvalid(west_axi_arvalid),
    .axi_wvalid(west_axi_wvalid),
    .dsc_ready(west_dsc_ready),
    .cfg_ack(west_cfg_ack),
    .tdo(west_tdo)
  );

  spm_cache u_east (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .tck(tck),
    .ls0_req_valid(east_ls0_req_valid),
    .ls1_req_write(east_ls1_req_write),
    .axi_rvalid(east_axi_rvalid),
    .axi_arready(east_axi_arready),
    .dsc_valid(east_dsc_valid),
    .cfg_req(east_cfg_req),
    .cfg_wdata(east_cfg_wdata),
    .tdi(east_tdi),
    .tms(east_tms),
    .ls0_req_ready(east_ls0_req_ready),
    .ls1_rsp_valid(east_ls1_rsp_valid),
    .axi_arvalid(east_axi_arvalid),
    .axi_wvalid(east_axi_wvalid),
    .dsc_ready(east_dsc_ready),
    .cfg_ack(east_cfg_ack),
    .tdo(east_tdo)
  );
endmodule
