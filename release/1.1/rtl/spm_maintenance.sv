// Maintenance walker: clean and invalidate every valid unheld line, set by set
module spm_maintenance
  import spm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  output logic                 busy,

  output logic                 request,
  output lookup_t              lookup,
  output logic                 half,
  input  logic                 ack,
  input  result_t [1:0]        result,
  input  logic [WAIT_BITS-1:0] wake
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ISSUE = 2'd1;
  localparam logic [1:0] STATE_FLIGHT = 2'd2;
  localparam logic [1:0] STATE_WAIT = 2'd3;

  logic [1:0]           state;
  logic [6:0]           set;
  logic [WAIT_BITS-1:0] wait_mask;

  result_t outcome;
  logic    mine;

  assign outcome = (result[1].valid && (result[1].kind == KIND_MAINTENANCE)) ? result[1] : result[0];
  assign mine = outcome.valid && (outcome.kind == KIND_MAINTENANCE) && (state == STATE_FLIGHT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      set <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_ISSUE;
            set <= '0;
          end
        end
        STATE_ISSUE: begin
          if (ack) begin
            state <= STATE_FLIGHT;
          end
        end
        STATE_FLIGHT: begin
          if (mine) begin
            if (outcome.code == OUT_DONE) begin
              set <= set + 7'd1;
              state <= (set == 7'd127) ? STATE_IDLE : STATE_ISSUE;
            end else if ((outcome.code == OUT_WAIT) && !(|(outcome.wait_mask & wake))) begin
              state <= STATE_WAIT;
            end else begin
              state <= STATE_ISSUE;
            end
          end
        end
        default: begin
          if (|(wait_mask & wake)) begin
            state <= STATE_ISSUE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (mine && (outcome.code == OUT_WAIT)) begin
      wait_mask <= outcome.wait_mask;
    end
  end

  always_comb begin
    lookup = '0;
    lookup.kind = KIND_MAINTENANCE;
    lookup.index = set[6:1];
  end

  assign half = set[0];
  assign request = (state == STATE_ISSUE);
  assign busy = (state != STATE_IDLE);

endmodule
