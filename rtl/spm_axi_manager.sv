// AXI4 manager: channel registers and request arbitration
//
// Every AXI output comes from a register here, and R and B are registered before
// they are dispatched by ID. Reads go out one address at a time, fills first. A
// write sends its address and data together and finishes its W beats before the
// next write starts, so W always follows AW order.
module spm_axi_manager
  import spm_pkg::*;
#(
  parameter int FILLS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_port_n,
  input  logic                  scan_en,

  input  logic [FILLS-1:0]       fill_request,
  input  logic [FILLS-1:0][25:0] fill_line,
  output logic [FILLS-1:0]       fill_ack,
  input  logic [1:0]             uncached_read,
  input  logic [1:0]             uncached_write,
  input  logic [1:0][26:0]       uncached_address,
  output logic [1:0]             uncached_ack,
  input  logic [255:0]           uncached_data,
  input  logic [31:0]            uncached_strobe,
  input  logic                   writeback_request,
  input  logic [25:0]            writeback_line,
  input  logic [1:0][255:0]      writeback_data,
  output logic                   writeback_done,

  output logic                   r_valid,
  output logic [2:0]             r_id,
  output logic                   r_error,
  output logic                   r_last,
  output logic [255:0]           r_data,
  output logic                   b_valid,
  output logic [2:0]             b_id,
  output logic                   b_error,
  output logic                   idle,

  output logic                   axi_awvalid,
  input  logic                   axi_awready,
  output logic [2:0]             axi_awid,
  output logic [31:0]            axi_awaddr,
  output logic [7:0]             axi_awlen,
  output logic [2:0]             axi_awsize,
  output logic [1:0]             axi_awburst,
  output logic [3:0]             axi_awcache,
  output logic [2:0]             axi_awprot,
  output logic                   axi_wvalid,
  input  logic                   axi_wready,
  output logic [255:0]           axi_wdata,
  output logic [31:0]            axi_wstrb,
  output logic                   axi_wlast,
  input  logic                   axi_bvalid,
  output logic                   axi_bready,
  input  logic [2:0]             axi_bid,
  input  logic [1:0]             axi_bresp,
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  output logic [2:0]             axi_arid,
  output logic [31:0]            axi_araddr,
  output logic [7:0]             axi_arlen,
  output logic [2:0]             axi_arsize,
  output logic [1:0]             axi_arburst,
  output logic [3:0]             axi_arcache,
  output logic [2:0]             axi_arprot,
  input  logic                   axi_rvalid,
  output logic                   axi_rready,
  input  logic [2:0]             axi_rid,
  input  logic [255:0]           axi_rdata,
  input  logic [1:0]             axi_rresp,
  input  logic                   axi_rlast
);

  localparam logic [2:0] ID_WRITEBACK = 3'd3;
  localparam logic [2:0] ID_UNCACHED0 = 3'd4;

  // Fixed fields of this block's use of AXI
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'b01;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'b000;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'b000;

  logic        start_writeback;
  logic [1:0]  start_uncached;

  // Read address
  logic        ar_valid_q;
  logic [2:0]  ar_id_q;
  logic [26:0] ar_address_q;
  logic        ar_long_q;
  logic        ar_free;
  logic        ar_load;
  logic [2:0]  ar_id_next;
  logic [26:0] ar_address_next;
  logic        ar_long_next;

  assign ar_free = !ar_valid_q || axi_arready;

  logic [1:0] uncached_read_ack;

  assign uncached_ack = uncached_read_ack | start_uncached;

  always_comb begin
    fill_ack = '0;
    uncached_read_ack = '0;
    ar_load = 1'b0;
    ar_id_next = '0;
    ar_address_next = '0;
    ar_long_next = 1'b0;
    for (int k = FILLS - 1; k >= 0; k--) begin
      if (fill_request[k]) begin
        ar_load = 1'b1;
        ar_id_next = 3'(k);
        ar_address_next = {fill_line[k], 1'b0};
        ar_long_next = 1'b1;
      end
    end
    if (!ar_load) begin
      for (int x = 1; x >= 0; x--) begin
        if (uncached_read[x]) begin
          ar_load = 1'b1;
          ar_id_next = ID_UNCACHED0 + 3'(x);
          ar_address_next = uncached_address[x];
          ar_long_next = 1'b0;
        end
      end
    end
    ar_load = ar_load && ar_free;
    if (ar_load) begin
      if (ar_id_next < 3'(FILLS)) begin
        for (int k = 0; k < FILLS; k++) begin
          fill_ack[k] = (ar_id_next == 3'(k));
        end
      end else begin
        uncached_read_ack[ar_id_next[0]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid_q <= 1'b0;
    end else if (ar_free) begin
      ar_valid_q <= ar_load;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      ar_id_q <= ar_id_next;
      ar_address_q <= ar_address_next;
      ar_long_q <= ar_long_next;
    end
  end

  assign axi_arvalid = ar_valid_q && rst_port_n;
  assign axi_arid = ar_id_q;
  assign axi_araddr = {ar_address_q, 5'b00000};
  assign axi_arlen = {7'd0, ar_long_q};

  // Write address and data
  logic        write_busy;
  logic        aw_valid_q;
  logic [2:0]  aw_id_q;
  logic [26:0] aw_address_q;
  logic        aw_long_q;
  logic        w_valid_q;
  logic        w_last_q;
  logic        w_second;
  logic        w_gated_clk;
  logic        w_load;
  logic        write_finished;
  logic [255:0] w_data_next;
  logic [31:0]  w_strobe_next;

  always_comb begin
    start_writeback = !write_busy && writeback_request;
    start_uncached = '0;
    if (!write_busy && !writeback_request) begin
      if (uncached_write[0]) begin
        start_uncached[0] = 1'b1;
      end else if (uncached_write[1]) begin
        start_uncached[1] = 1'b1;
      end
    end
  end

  assign w_second = w_valid_q && axi_wready && !w_last_q;
  assign w_load = start_writeback || (|start_uncached) || w_second;

  always_comb begin
    w_data_next = writeback_data[0];
    w_strobe_next = '1;
    if (w_second) begin
      w_data_next = writeback_data[1];
    end else if (|start_uncached) begin
      w_data_next = uncached_data;
      w_strobe_next = uncached_strobe;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_busy <= 1'b0;
      aw_valid_q <= 1'b0;
      w_valid_q <= 1'b0;
      w_last_q <= 1'b0;
    end else begin
      if (start_writeback || (|start_uncached)) begin
        write_busy <= 1'b1;
        aw_valid_q <= 1'b1;
        w_valid_q <= 1'b1;
        w_last_q <= !start_writeback;
      end else begin
        if (aw_valid_q && axi_awready) begin
          aw_valid_q <= 1'b0;
        end
        if (w_second) begin
          w_last_q <= 1'b1;
        end
        if (w_valid_q && axi_wready && w_last_q) begin
          w_valid_q <= 1'b0;
        end
        if (write_finished) begin
          write_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_writeback || (|start_uncached)) begin
      aw_id_q <= start_writeback ? ID_WRITEBACK : (start_uncached[1] ? ID_UNCACHED0 + 3'd1 : ID_UNCACHED0);
      aw_address_q <= start_writeback ? {writeback_line, 1'b0} :
                      (start_uncached[1] ? uncached_address[1] : uncached_address[0]);
      aw_long_q <= start_writeback;
    end
  end

  spm_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_load),
    .test_enable (scan_en),
    .gated_clk   (w_gated_clk)
  );

  logic [31:0] w_strobe_q;
  logic [255:0] w_data_q;

  always_ff @(posedge w_gated_clk) begin
    w_data_q <= w_data_next;
    w_strobe_q <= w_strobe_next;
  end

  assign write_finished = write_busy && !aw_valid_q && !w_valid_q;
  assign writeback_done = write_finished && (aw_id_q == ID_WRITEBACK);

  assign axi_awvalid = aw_valid_q && rst_port_n;
  assign axi_awid = aw_id_q;
  assign axi_awaddr = {aw_address_q, 5'b00000};
  assign axi_awlen = {7'd0, aw_long_q};
  assign axi_wvalid = w_valid_q && rst_port_n;
  assign axi_wdata = w_data_q;
  assign axi_wstrb = w_strobe_q;
  assign axi_wlast = w_last_q;

  // Responses
  logic ready_q;
  logic r_gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      r_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      r_valid <= axi_rvalid && ready_q;
      b_valid <= axi_bvalid && ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_rvalid) begin
      r_id <= axi_rid;
      r_error <= |axi_rresp;
      r_last <= axi_rlast;
    end
    if (axi_bvalid) begin
      b_id <= axi_bid;
      b_error <= |axi_bresp;
    end
  end

  spm_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (axi_rvalid),
    .test_enable (scan_en),
    .gated_clk   (r_gated_clk)
  );

  always_ff @(posedge r_gated_clk) begin
    r_data <= axi_rdata;
  end

  assign axi_rready = ready_q && rst_port_n;
  assign axi_bready = ready_q && rst_port_n;

  assign idle = !ar_valid_q && !write_busy;

endmodule
