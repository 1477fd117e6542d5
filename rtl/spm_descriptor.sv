// Descriptor engine
//
// One descriptor at a time walks its lines in order, one lookup in flight. The
// lane decides what each line needs. A line that had to be fetched, cleaned or
// zeroed by an MSHR is looked up again once that MSHR is done, so a lock or pin
// is applied to the installed line with the holding limit counted afresh.
module spm_descriptor
  import spm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_port_n,
  input  logic                 accept_enable,

  input  logic                 dsc_valid,
  output logic                 dsc_ready,
  input  logic [63:0]          dsc_data,
  output logic                 dsc_done_valid,
  output logic [9:0]           dsc_done_id,
  output logic [2:0]           dsc_done_status,

  output logic                 request,
  output lookup_t              lookup,
  output logic                 half,
  input  logic                 ack,
  input  result_t [1:0]        result,
  input  logic [WAIT_BITS-1:0] wake,
  input  logic                 fill_error,

  output logic                 error_event,
  output logic                 idle
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ISSUE = 2'd1;
  localparam logic [1:0] STATE_FLIGHT = 2'd2;
  localparam logic [1:0] STATE_WAIT = 2'd3;

  logic [1:0]           state;
  logic [1:0]           op;
  logic [25:0]          line;
  logic [25:0]          last;
  logic [9:0]           id;
  logic [WAIT_BITS-1:0] wait_mask;
  logic                 ready_q;
  logic                 dsc_done_valid_q;

  logic    accept;
  logic    mine;
  result_t outcome;
  logic    finish;
  logic [2:0] status;
  logic [1:0] state_next;

  assign accept = dsc_valid && ready_q;
  assign outcome = (result[1].valid && (result[1].kind == KIND_DESCRIPTOR)) ? result[1] : result[0];
  assign mine = outcome.valid && (outcome.kind == KIND_DESCRIPTOR) && (state == STATE_FLIGHT);

  always_comb begin
    state_next = state;
    finish = 1'b0;
    status = STATUS_OK;
    case (state)
      STATE_IDLE: begin
        if (accept) begin
          if (dsc_data[61:36] > dsc_data[35:10]) begin
            finish = 1'b1;
            status = STATUS_RANGE;
          end else begin
            state_next = STATE_ISSUE;
          end
        end
      end
      STATE_ISSUE: begin
        if (ack) begin
          state_next = STATE_FLIGHT;
        end
      end
      STATE_FLIGHT: begin
        if (mine) begin
          case (outcome.code)
            OUT_DONE: begin
              if (line == last) begin
                finish = 1'b1;
              end else begin
                state_next = STATE_ISSUE;
              end
            end
            OUT_WAIT: begin
              state_next = (|(outcome.wait_mask & wake)) ? STATE_ISSUE : STATE_WAIT;
            end
            OUT_HOLD: begin
              finish = 1'b1;
              status = STATUS_HOLD;
            end
            OUT_ECC: begin
              finish = 1'b1;
              status = STATUS_ECC;
            end
            default: begin
              state_next = STATE_ISSUE;
            end
          endcase
        end
      end
      default: begin
        if (fill_error) begin
          finish = 1'b1;
          status = STATUS_BUS;
        end else if (|(wait_mask & wake)) begin
          state_next = STATE_ISSUE;
        end
      end
    endcase
    if (finish) begin
      state_next = STATE_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      ready_q <= 1'b0;
      dsc_done_valid_q <= 1'b0;
      error_event <= 1'b0;
    end else begin
      state <= state_next;
      ready_q <= accept_enable && (state_next == STATE_IDLE);
      dsc_done_valid_q <= finish;
      error_event <= finish && (status != STATUS_OK);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      op <= dsc_data[63:62];
      line <= dsc_data[61:36];
      last <= dsc_data[35:10];
      id <= dsc_data[9:0];
    end else if (mine && (outcome.code == OUT_DONE) && (line != last)) begin
      line <= line + 26'd1;
    end
    if (mine && (outcome.code == OUT_WAIT)) begin
      wait_mask <= outcome.wait_mask;
    end
    if (finish) begin
      dsc_done_id <= accept ? dsc_data[9:0] : id;
      dsc_done_status <= status;
    end
  end

  assign dsc_ready = ready_q && rst_port_n;
  assign dsc_done_valid = dsc_done_valid_q && rst_port_n;

  always_comb begin
    lookup = '0;
    lookup.kind = KIND_DESCRIPTOR;
    lookup.op = op;
    lookup.tag = line[25:7];
    lookup.index = line[6:1];
  end

  assign half = line[0];
  assign request = (state == STATE_ISSUE);
  assign idle = (state == STATE_IDLE) && !ready_q;

endmodule
