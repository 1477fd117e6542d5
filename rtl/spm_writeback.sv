// Writeback buffer
//
// One MSHR at a time claims the buffer for its victim line, which is read from the
// two pairs into the two beats. The line then goes out as a 2-beat AXI write. The
// buffer keeps the line address until the B response, so no other access to that
// line is issued while the write is in flight.
module spm_writeback
  import spm_pkg::*;
#(
  parameter int FILLS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [FILLS-1:0]      request,
  input  logic [FILLS-1:0][25:0] request_line,
  output logic [FILLS-1:0]      ack,

  input  logic [1:0]            capture_valid,
  input  logic [1:0]            capture_beat,
  input  logic [1:0][255:0]     capture_data,

  output logic                  valid,
  output logic [25:0]           line,
  output logic [1:0]            owner,
  output logic                  captured,

  output logic                  send_request,
  input  logic                  send_done,
  output logic [1:0][255:0]     beat_data,

  input  logic                  b_valid,
  input  logic                  b_error,
  output logic                  freed,
  output logic                  error_event
);

  localparam logic [1:0] STATE_CAPTURE = 2'd0;
  localparam logic [1:0] STATE_SEND = 2'd1;
  localparam logic [1:0] STATE_RESPONSE = 2'd2;

  logic [1:0] state;
  logic [1:0] beats;
  logic       claim;
  logic [1:0] claim_index;

  // Claims are served in turn, from the MSHR after the last owner, so an MSHR that keeps
  // evicting dirty lines cannot hold another MSHR's victim off for longer than one writeback.
  always_comb begin
    ack = '0;
    claim = !valid && (|request);
    claim_index = '0;
    for (int step = FILLS; step >= 1; step--) begin
      if (request[(int'(owner) + step) % FILLS]) begin
        claim_index = 2'((int'(owner) + step) % FILLS);
      end
    end
    for (int k = 0; k < FILLS; k++) begin
      ack[k] = claim && (claim_index == 2'(k));
    end
  end

  logic capture;
  logic capture_slot;

  logic capture_half;

  assign capture_half = capture_valid[1];
  assign capture = |capture_valid;
  assign capture_slot = capture_beat[capture_half];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      state <= STATE_CAPTURE;
      beats <= '0;
      freed <= 1'b0;
      error_event <= 1'b0;
    end else begin
      freed <= 1'b0;
      error_event <= 1'b0;
      if (claim) begin
        valid <= 1'b1;
        state <= STATE_CAPTURE;
        beats <= '0;
      end else begin
        if (valid && (state == STATE_CAPTURE) && capture) begin
          beats[capture_slot] <= 1'b1;
        end
        if (valid && (state == STATE_CAPTURE) && (beats == 2'b11)) begin
          state <= STATE_SEND;
        end
        if (valid && (state == STATE_SEND) && send_done) begin
          state <= STATE_RESPONSE;
        end
        if (valid && (state == STATE_RESPONSE) && b_valid) begin
          valid <= 1'b0;
          freed <= 1'b1;
          error_event <= b_error;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= '0;
    end else if (claim) begin
      owner <= claim_index;
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      for (int k = 0; k < FILLS; k++) begin
        if (claim_index == 2'(k)) begin
          line <= request_line[k];
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_beat
    logic gated_clk;

    spm_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture && (capture_slot == b[0])),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [255:0] data_q;

    always_ff @(posedge gated_clk) begin
      data_q <= capture_data[capture_half];
    end

    assign beat_data[b] = data_q;
  end

  assign captured = valid && (state != STATE_CAPTURE);
  assign send_request = valid && (state == STATE_SEND);

endmodule
