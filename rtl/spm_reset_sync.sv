// Reset synchronizer: asynchronous assertion, two-flop release, bypassed in test mode
module spm_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // In test mode the port clears second_stage itself, so the output follows the port. We avoid a mux because
  // its glitch-free mapping adds a consensus term that puts the raw reset in the cone of every flop.
  assign rst_sync_n = second_stage | (test_mode & rst_async_n);

endmodule
