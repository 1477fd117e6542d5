// Uncached access of one port
module spm_uncached
  import spm_pkg::*;
#(
  parameter bit PORT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  result_t [1:0] result,

  output logic        valid,
  output logic        store,
  output logic [26:0] address,

  output logic        read_request,
  output logic        write_request,
  input  logic        request_ack,

  input  logic        r_valid,
  input  logic        r_error,
  input  logic        b_valid,
  input  logic        b_error,

  output logic        done,
  output logic        error
);

  localparam logic [2:0] KIND = PORT ? KIND_PORT1 : KIND_PORT0;

  logic    start;
  result_t chosen;
  logic    pending;

  assign chosen = (result[1].valid && (result[1].kind == KIND)) ? result[1] : result[0];
  assign start = chosen.valid && (chosen.kind == KIND) && (chosen.code == OUT_UNCACHED);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      pending <= 1'b0;
    end else if (start) begin
      valid <= 1'b1;
      pending <= 1'b1;
    end else begin
      if (request_ack) begin
        pending <= 1'b0;
      end
      if (done) begin
        valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      store <= chosen.store;
      address <= chosen.address;
    end
  end

  assign read_request = valid && pending && !store;
  assign write_request = valid && pending && store;
  assign done = valid && !pending && (store ? b_valid : r_valid);
  assign error = store ? b_error : r_error;

endmodule
