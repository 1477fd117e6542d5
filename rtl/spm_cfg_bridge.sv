// Four-phase bridge from the cfg_clk register port to the core-clock register file.
// The cfg half registers address, direction and data as it takes a request and raises a request level. The core
// half pulses reg_req once, keeps the read data and holds an acknowledge level until the request level falls,
// and the cfg half registers that read data for cfg_rdata. Each half drives its level low in its own reset.
module spm_cfg_bridge (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_rst_sync_n,
  input  logic        core_rst_cfg_sync_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        clk,
  input  logic        rst_sync_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [5:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  logic        request_level;
  logic        acknowledge_level;
  logic [31:0] rdata_hold;

  // cfg half
  logic        ack_sync;
  logic        ack_q;
  logic        take;
  logic        answered;
  logic        write_q;
  logic [5:0]  addr_q;
  logic [31:0] wdata_q;
  logic [31:0] rdata_q;

  // An acknowledge already in the synchronizer when rst_n falls belongs to an access that the core
  // reset has undone. It is dropped, and the request stays up until the core repeats the access.
  spm_sync u_ack_sync (
    .clk        (cfg_clk),
    .rst_sync_n (cfg_rst_sync_n && core_rst_cfg_sync_n),
    .async_in   (acknowledge_level),
    .sync_out   (ack_sync)
  );

  assign take = cfg_req && !request_level && !ack_q && !ack_sync;
  assign answered = request_level && ack_sync && core_rst_cfg_sync_n;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_sync_n) begin
      request_level <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      if (take) begin
        request_level <= 1'b1;
      end else if (answered) begin
        request_level <= 1'b0;
      end
      if (answered) begin
        ack_q <= 1'b1;
      end else if (!cfg_req && !ack_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (take) begin
      write_q <= cfg_write;
      addr_q <= cfg_addr;
      wdata_q <= cfg_wdata;
    end
    if (answered) begin
      rdata_q <= rdata_hold;
    end
  end

  // ack drops with the raw reset, ahead of the synchronized one
  assign cfg_ack = ack_q & cfg_rst_n;
  assign cfg_rdata = rdata_q;

  // core half
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    CAPTURE,
    ACKNOWLEDGE
  } core_state_t;

  core_state_t core_state;
  logic        request_sync;

  spm_sync u_request_sync (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .async_in   (request_level),
    .sync_out   (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      core_state <= IDLE;
    end else begin
      case (core_state)
        IDLE: begin
          if (request_sync) begin
            core_state <= ACCESS;
          end
        end
        ACCESS: begin
          core_state <= CAPTURE;
        end
        CAPTURE: begin
          core_state <= ACKNOWLEDGE;
        end
        ACKNOWLEDGE: begin
          if (!request_sync) begin
            core_state <= IDLE;
          end
        end
      endcase
    end
  end

  // The level crosses to cfg_clk, so it comes from a flop of its own and not from a state decode
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      acknowledge_level <= 1'b0;
    end else begin
      acknowledge_level <= (core_state == CAPTURE) || ((core_state == ACKNOWLEDGE) && request_sync);
    end
  end

  // Read data is kept without reset, so a core reset after the access cannot change what the cfg half takes
  always_ff @(posedge clk) begin
    if (core_state == CAPTURE) begin
      rdata_hold <= reg_rdata;
    end
  end

  assign reg_req = (core_state == ACCESS) && rst_sync_n;
  assign reg_write = write_q;
  assign reg_addr = addr_q;
  assign reg_wdata = wdata_q;

endmodule
