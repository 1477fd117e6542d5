// Owner kind of the MSHRs, checked by formal/owner_kind.sby

// Grant and pipeline of one lookup lane
module owner_kind_lane
  import spm_pkg::*;
(
  input logic    clk,
  input logic    rst_n,
  input logic    grant_valid,
  input lookup_t grant,
  input logic    s2_valid,
  input lookup_t s2,
  input logic    s3_valid,
  input lookup_t s3,
  input alloc_t  alloc
);

  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    grant_kind: assert (!grant_valid || (grant.kind <= KIND_INSTALL));
    if (reset_seen) begin
      stage2_kind: assert (!s2_valid || (s2.kind <= KIND_INSTALL));
      stage3_kind: assert (!s3_valid || (s3.kind <= KIND_INSTALL));
      alloc_owner: assert (!alloc.valid || !alloc.owner[2]);
    end
  end

endmodule

// Owner register of one MSHR. The owner has no reset, so it is only checked once an
// allocation since the last reset has loaded it.
module owner_kind_mshr
  import spm_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       take,
  input logic       valid,
  input logic       failed_done,
  input logic [2:0] owner
);

  logic reset_seen = 1'b0;
  logic loaded = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      loaded <= 1'b0;
    end else if (take) begin
      loaded <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      loaded_owner: assert (!loaded || !owner[2]);
      valid_loaded: assert (!valid || loaded);
      failed_owner: assert (!failed_done || !owner[2]);
      descriptor_failed: cover (failed_done && (owner == KIND_DESCRIPTOR));
    end
  end

endmodule

bind spm_lookup_lane owner_kind_lane u_owner_kind (.*);
bind spm_mshr owner_kind_mshr u_owner_kind (.*);
