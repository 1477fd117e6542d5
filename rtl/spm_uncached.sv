// Uncached accesses of the two ports
//
// Each port has at most one uncached access, and both share one half-line buffer
// in the AXI strip. Store data reaches the buffer through a bank channel (the
// port write bus in, the capture bus out) and load data leaves it the same way
// (the fill bus in, the port read bus out), so no AXI data runs over the banks.
// A pass takes a half whose buses are free in that cycle, which is known one
// cycle ahead from the lanes and the MSHR bank accesses.
module spm_uncached
  import spm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  result_t [1:0]        result,

  output logic [1:0]           valid,
  output logic [1:0]           store,
  output logic [1:0][26:0]     address,

  input  logic [1:0]           load_pass_free,
  input  logic [1:0]           store_pass_free,
  output logic [1:0]           pass_load,
  output logic [1:0]           pass_store,
  output logic                 pass_port,
  input  logic [1:0][255:0]    capture_data,
  input  logic [1:0][31:0]     readout_strobe,
  output logic [255:0]         buffer_data,
  output logic [31:0]          buffer_strobe,

  output logic [1:0]           read_request,
  output logic [1:0]           write_request,
  input  logic [1:0]           request_ack,
  input  logic                 r_valid,
  input  logic [2:0]           r_id,
  input  logic                 r_error,
  input  logic [255:0]         r_data,
  input  logic                 b_valid,
  input  logic [2:0]           b_id,
  input  logic                 b_error,

  output logic [1:0]           done,
  output logic [1:0]           error,
  output logic                 response_half
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_BUFFER = 3'd1;
  localparam logic [2:0] STATE_STORE_PASS = 3'd2;
  localparam logic [2:0] STATE_REQUEST = 3'd3;
  localparam logic [2:0] STATE_RESPONSE = 3'd4;
  localparam logic [2:0] STATE_LOAD_PASS = 3'd5;

  logic [1:0][2:0] state;
  logic            buffer_busy;
  logic            buffer_owner;

  // Buffer claim, port 0 first
  logic [1:0] claim;

  always_comb begin
    claim = '0;
    if (!buffer_busy) begin
      if (state[0] == STATE_BUFFER) begin
        claim[0] = 1'b1;
      end else if (state[1] == STATE_BUFFER) begin
        claim[1] = 1'b1;
      end
    end
  end

  // Pass slot for the next cycle
  logic want_load;
  logic want_store;
  logic pass_valid_d;
  logic pass_half_d;
  logic pass_is_load_d;
  logic pass_valid_q;
  logic pass_half_q;
  logic pass_is_load_q;

  assign want_load = buffer_busy && (state[buffer_owner] == STATE_LOAD_PASS) && !pass_valid_q;
  assign want_store = buffer_busy && (state[buffer_owner] == STATE_STORE_PASS) && !pass_valid_q;

  always_comb begin
    pass_valid_d = 1'b0;
    pass_half_d = 1'b0;
    pass_is_load_d = want_load;
    if (want_load && load_pass_free[0]) begin
      pass_valid_d = 1'b1;
    end else if (want_load && load_pass_free[1]) begin
      pass_valid_d = 1'b1;
      pass_half_d = 1'b1;
    end else if (want_store && store_pass_free[0]) begin
      pass_valid_d = 1'b1;
    end else if (want_store && store_pass_free[1]) begin
      pass_valid_d = 1'b1;
      pass_half_d = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid_q <= 1'b0;
    end else begin
      pass_valid_q <= pass_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    pass_half_q <= pass_half_d;
    pass_is_load_q <= pass_is_load_d;
  end

  assign pass_port = buffer_owner;
  assign pass_load[0] = pass_valid_q && pass_is_load_q && !pass_half_q;
  assign pass_load[1] = pass_valid_q && pass_is_load_q && pass_half_q;
  assign pass_store[0] = pass_valid_q && !pass_is_load_q && !pass_half_q;
  assign pass_store[1] = pass_valid_q && !pass_is_load_q && pass_half_q;
  assign response_half = pass_half_q;

  // Per-port sequence
  logic [1:0] start;
  logic [1:0] r_mine;
  logic [1:0] b_mine;

  for (genvar x = 0; x < 2; x++) begin : g_port
    localparam logic [2:0] KIND = x[0] ? KIND_PORT1 : KIND_PORT0;
    result_t chosen;

    assign chosen = (result[1].valid && (result[1].kind == KIND)) ? result[1] : result[0];
    assign start[x] = chosen.valid && (chosen.kind == KIND) && (chosen.code == OUT_UNCACHED);
    assign r_mine[x] = r_valid && (r_id == 3'(4 + x));
    assign b_mine[x] = b_valid && (b_id == 3'(4 + x));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[x] <= STATE_IDLE;
      end else begin
        case (state[x])
          STATE_IDLE: begin
            if (start[x]) begin
              state[x] <= STATE_BUFFER;
            end
          end
          STATE_BUFFER: begin
            if (claim[x]) begin
              state[x] <= store[x] ? STATE_STORE_PASS : STATE_REQUEST;
            end
          end
          STATE_STORE_PASS: begin
            if (pass_valid_q && (buffer_owner == x[0])) begin
              state[x] <= STATE_REQUEST;
            end
          end
          STATE_REQUEST: begin
            if (request_ack[x]) begin
              state[x] <= STATE_RESPONSE;
            end
          end
          STATE_RESPONSE: begin
            if (store[x] ? b_mine[x] : (r_mine[x] && r_error)) begin
              state[x] <= STATE_IDLE;
            end else if (r_mine[x]) begin
              state[x] <= STATE_LOAD_PASS;
            end
          end
          default: begin
            if (pass_valid_q && (buffer_owner == x[0])) begin
              state[x] <= STATE_IDLE;
            end
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (start[x]) begin
        store[x] <= chosen.store;
        address[x] <= chosen.address;
      end
    end

    assign valid[x] = (state[x] != STATE_IDLE);
    assign read_request[x] = (state[x] == STATE_REQUEST) && !store[x];
    assign write_request[x] = (state[x] == STATE_REQUEST) && store[x];
    assign done[x] = ((state[x] == STATE_RESPONSE) && (store[x] ? b_mine[x] : (r_mine[x] && r_error))) ||
                     ((state[x] == STATE_LOAD_PASS) && pass_valid_q && (buffer_owner == x[0]));
    assign error[x] = (state[x] == STATE_RESPONSE) && (store[x] ? b_error : r_error);
  end

  // Buffer
  logic buffer_done;
  logic buffer_load;
  logic gated_clk;

  assign buffer_done = |done;
  assign buffer_load = (pass_valid_q && !pass_is_load_q) || (r_mine[buffer_owner] && buffer_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_busy <= 1'b0;
      buffer_owner <= 1'b0;
    end else if (|claim) begin
      buffer_busy <= 1'b1;
      buffer_owner <= claim[1];
    end else if (buffer_done) begin
      buffer_busy <= 1'b0;
    end
  end

  spm_clock_gate u_gate (
    .clk         (clk),
    .enable      (buffer_load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (pass_valid_q && !pass_is_load_q) begin
      buffer_data <= capture_data[pass_half_q];
      buffer_strobe <= readout_strobe[buffer_owner];
    end else begin
      buffer_data <= r_data;
    end
  end

endmodule
