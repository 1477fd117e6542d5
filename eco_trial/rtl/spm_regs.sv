// Register file of the core domain, reached through the cfg bridge.
// An access is one reg_req cycle. Writes take effect at that edge and the read value is registered there,
// then held until the next access. Counters wrap, and a write to a counter loads the written value (0 clears it)
// while an event in the same cycle still counts.
module spm_regs (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        cache_enable,
  output logic        ecc_inject_arm,
  output logic [4:0]  ecc_inject_bit_a,
  output logic [4:0]  ecc_inject_bit_b,
  output logic        ecc_inject_double,
  input  logic        ecc_inject_used,
  output logic        maint_start,
  input  logic        maint_busy,
  input  logic        ecc_corr_event,
  input  logic        ecc_uncorr_event,
  input  logic [12:0] ecc_last_info,
  input  logic        dsc_err_event,
  input  logic        ls0_hit_event,
  input  logic        ls0_miss_event,
  input  logic        ls1_hit_event,
  input  logic        ls1_miss_event,
  input  logic        wb_err_event,
  input  logic        init_done,
  input  logic        bist_running,
  input  logic        bist_done
);

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_ECC_INJECT = 6'h02;
  localparam logic [5:0] ADDR_ECC_CORR_CNT = 6'h03;
  localparam logic [5:0] ADDR_ECC_UNCORR_CNT = 6'h04;
  localparam logic [5:0] ADDR_ECC_LAST = 6'h05;
  localparam logic [5:0] ADDR_DSC_ERR_CNT = 6'h06;
  localparam logic [5:0] ADDR_LS0_HIT_CNT = 6'h07;
  localparam logic [5:0] ADDR_LS0_MISS_CNT = 6'h08;
  localparam logic [5:0] ADDR_LS1_HIT_CNT = 6'h09;
  localparam logic [5:0] ADDR_LS1_MISS_CNT = 6'h0A;
  localparam logic [5:0] ADDR_MAINT = 6'h0B;
  localparam logic [5:0] ADDR_STATUS = 6'h0C;
  localparam logic [5:0] ADDR_WB_ERR_CNT = 6'h0D;
  localparam logic [31:0] ID_VALUE = 32'h5350_0100;

  // Counters, in the order of their addresses
  localparam int COUNTERS = 8;

  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_load;
  logic [31:0]         counter_value [COUNTERS];
  logic [5:0]          counter_addr [COUNTERS];

  assign counter_addr[0] = ADDR_ECC_CORR_CNT;
  assign counter_addr[1] = ADDR_ECC_UNCORR_CNT;
  assign counter_addr[2] = ADDR_DSC_ERR_CNT;
  assign counter_addr[3] = ADDR_LS0_HIT_CNT;
  assign counter_addr[4] = ADDR_LS0_MISS_CNT;
  assign counter_addr[5] = ADDR_LS1_HIT_CNT;
  assign counter_addr[6] = ADDR_LS1_MISS_CNT;
  assign counter_addr[7] = ADDR_WB_ERR_CNT;

  assign counter_event[0] = ecc_corr_event;
  assign counter_event[1] = ecc_uncorr_event;
  assign counter_event[2] = dsc_err_event;
  assign counter_event[3] = ls0_hit_event;
  assign counter_event[4] = ls0_miss_event;
  assign counter_event[5] = ls1_hit_event;
  assign counter_event[6] = ls1_miss_event;
  assign counter_event[7] = wb_err_event;

  logic write_access;

  assign write_access = reg_req && reg_write;

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic [31:0] count;

    assign counter_load[k] = write_access && (reg_addr == counter_addr[k]);

    always_ff @(posedge clk) begin
      if (!rst_sync_n) begin
        count <= 32'd0;
      end else if (counter_load[k]) begin
        count <= reg_wdata + {31'd0, counter_event[k]};
      end else if (counter_event[k]) begin
        count <= count + 32'd1;
      end
    end

    assign counter_value[k] = count;
  end

  // CTRL
  logic enable_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      enable_q <= 1'b1;
    end else if (write_access && (reg_addr == ADDR_CTRL)) begin
      enable_q <= reg_wdata[0];
    end
  end

  assign cache_enable = enable_q;

  // ECC_INJECT: a write re-arms even when the previous injection is used in the same cycle
  logic       arm_q;
  logic [4:0] bit_a_q;
  logic [4:0] bit_b_q;
  logic       double_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      arm_q <= 1'b0;
      bit_a_q <= 5'd0;
      bit_b_q <= 5'd0;
      double_q <= 1'b0;
    end else if (write_access && (reg_addr == ADDR_ECC_INJECT)) begin
      arm_q <= reg_wdata[31];
      bit_a_q <= reg_wdata[4:0];
      bit_b_q <= reg_wdata[12:8];
      double_q <= reg_wdata[16];
    end else if (ecc_inject_used) begin
      arm_q <= 1'b0;
    end
  end

  assign ecc_inject_arm = arm_q;
  assign ecc_inject_bit_a = bit_a_q;
  assign ecc_inject_bit_b = bit_b_q;
  assign ecc_inject_double = double_q;

  // ECC_LAST: a new error wins over a clearing write in the same cycle
  logic        last_valid;
  logic [12:0] last_info;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      last_valid <= 1'b0;
      last_info <= 13'd0;
    end else if (ecc_uncorr_event) begin
      last_valid <= 1'b1;
      last_info <= ecc_last_info;
    end else if (ecc_corr_event) begin
      last_valid <= 1'b1;
      last_info <= {ecc_last_info[12:10], 1'b0, ecc_last_info[8:0]};
    end else if (write_access && (reg_addr == ADDR_ECC_LAST)) begin
      last_valid <= 1'b0;
      last_info <= 13'd0;
    end
  end

  // MAINT
  logic maint_q;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      maint_q <= 1'b0;
    end else begin
      maint_q <= write_access && (reg_addr == ADDR_MAINT) && reg_wdata[0];
    end
  end

  assign maint_start = maint_q;

  // Read
  logic [31:0] read_value;
  logic [31:0] rdata_q;

  always_comb begin
    case (reg_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {31'd0, enable_q};
      ADDR_ECC_INJECT: read_value = {arm_q, 14'd0, double_q, 3'd0, bit_b_q, 3'd0, bit_a_q};
      ADDR_ECC_CORR_CNT: read_value = counter_value[0];
      ADDR_ECC_UNCORR_CNT: read_value = counter_value[1];
      ADDR_ECC_LAST: read_value = {last_valid, 18'd0, last_info};
      ADDR_DSC_ERR_CNT: read_value = counter_value[2];
      ADDR_LS0_HIT_CNT: read_value = counter_value[3];
      ADDR_LS0_MISS_CNT: read_value = counter_value[4];
      ADDR_LS1_HIT_CNT: read_value = counter_value[5];
      ADDR_LS1_MISS_CNT: read_value = counter_value[6];
      ADDR_MAINT: read_value = {31'd0, maint_busy};
      ADDR_STATUS: read_value = {28'd0, maint_busy, bist_done, bist_running, init_done};
      ADDR_WB_ERR_CNT: read_value = counter_value[7];
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      rdata_q <= read_value;
    end
  end

  assign reg_rdata = rdata_q;

endmodule
