// Bank channel of one tag half: pin muxes of its two bank pairs and its buses
//
// A pair is reached in one cycle by one of three users: the lane's cycle-4 access
// (load, full store or partial-store read), a partial store's merge write two
// cycles later, or an MSHR access granted three cycles earlier (victim read or
// fill write). The arbiter keeps them apart. Read data leaves on the port bus
// toward the response registers and the merge, or on the capture bus toward the
// writeback buffer. Uncached data passes through in a free cycle: load data from
// the fill bus to the port read bus, store data from the port write bus to the
// capture bus.
module spm_bank_channel
  import spm_pkg::*;
#(
  parameter int FILLS = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         bank_valid,
  input  logic                         bank_port,
  input  logic                         bank_pair,
  input  logic [7:0]                   bank_row,
  input  logic                         bank_write,
  input  logic                         response_pair,
  input  logic                         merge_valid,
  input  logic                         merge_pair,
  input  logic [7:0]                   merge_row,
  input  logic [255:0]                 merge_data,
  input  logic [1:0][255:0]            readout_data,
  input  logic                         commit_valid,
  input  logic                         store_pending,
  input  logic                         merge_next,
  output logic                         load_pass_free,
  output logic                         store_pass_free,
  input  logic                         pass_load,
  input  logic                         pass_store,
  input  logic                         pass_port,
  input  logic [255:0]                 uncached_data,

  input  logic                         grant_valid,
  input  logic [1:0]                   grant_mshr,
  input  logic                         grant_pair,
  input  logic                         grant_write,
  input  logic [FILLS-1:0][5:0]        mshr_index,
  input  logic [FILLS-1:0][1:0]        mshr_way,
  input  logic [FILLS-1:0]             mshr_zero,
  input  logic [FILLS-1:0][1:0][255:0] fill_data,

  output logic [1:0]                   pair_ce,
  output logic [1:0]                   pair_we,
  output logic [1:0][7:0]              pair_addr,
  output logic [1:0][255:0]            pair_wdata,
  input  logic [1:0][255:0]            pair_rdata,

  output logic [255:0]                 read_bus,
  output logic                         capture_valid,
  output logic                         capture_beat,
  output logic [255:0]                 capture_data,
  output logic                         busy
);

  // MSHR access delay to the lane's cycle 4
  logic       access2_valid;
  logic       access3_valid;
  logic       access4_valid;
  logic       access5_valid;
  logic [1:0] access2_mshr;
  logic [1:0] access3_mshr;
  logic [1:0] access4_mshr;
  logic       access2_pair;
  logic       access3_pair;
  logic       access4_pair;
  logic       access5_pair;
  logic       access2_write;
  logic       access3_write;
  logic       access4_write;
  logic       access5_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access2_valid <= 1'b0;
      access3_valid <= 1'b0;
      access4_valid <= 1'b0;
      access5_valid <= 1'b0;
    end else begin
      access2_valid <= grant_valid;
      access3_valid <= access2_valid;
      access4_valid <= access3_valid;
      access5_valid <= access4_valid;
    end
  end

  always_ff @(posedge clk) begin
    access2_mshr <= grant_mshr;
    access3_mshr <= access2_mshr;
    access4_mshr <= access3_mshr;
    access2_pair <= grant_pair;
    access3_pair <= access2_pair;
    access4_pair <= access3_pair;
    access5_pair <= access4_pair;
    access2_write <= grant_write;
    access3_write <= access2_write;
    access4_write <= access3_write;
    access5_write <= access4_write;
  end

  // Buses
  logic [255:0] port_write_bus;
  logic [255:0] fill_bus;
  logic [7:0]   fill_row;

  spm_port_bus_mux u_port_bus (
    .merge_valid  (merge_valid),
    .merge_data   (merge_data),
    .port         (pass_store ? pass_port : bank_port),
    .readout_data (readout_data),
    .write_bus    (port_write_bus)
  );

  spm_fill_bus_mux #(
    .FILLS (FILLS)
  ) u_fill_bus (
    .mshr          (access4_mshr),
    .beat          (access4_pair),
    .mshr_index    (mshr_index),
    .mshr_way      (mshr_way),
    .mshr_zero     (mshr_zero),
    .fill_data     (fill_data),
    .uncached      (pass_load),
    .uncached_data (uncached_data),
    .fill_bus      (fill_bus),
    .fill_row      (fill_row)
  );

  // Pair pins
  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic port_access;
    logic merge_access;
    logic fill_access;

    assign port_access = bank_valid && (bank_pair == p[0]);
    assign merge_access = merge_valid && (merge_pair == p[0]);
    assign fill_access = access4_valid && (access4_pair == p[0]);

    assign pair_ce[p] = port_access || merge_access || fill_access;
    assign pair_we[p] = (port_access && bank_write) || merge_access || (fill_access && access4_write);
    assign pair_addr[p] = port_access ? bank_row : (merge_access ? merge_row : fill_row);
    assign pair_wdata[p] = fill_access ? fill_bus : port_write_bus;

    always_comb begin
      if (rst_n) begin
        assert ($onehot0({port_access, merge_access, fill_access}));
      end
    end
  end

  // One user of each half bus a cycle
  always_comb begin
    if (rst_n) begin
      assert (!(bank_valid && bank_write && (merge_valid || pass_store)));
      assert (!(merge_valid && pass_store));
      assert (!(pass_load && (access4_valid && access4_write)));
      assert (!(pass_store && access5_valid && !access5_write));
    end
  end

  assign read_bus = pass_load ? fill_bus : pair_rdata[response_pair];
  assign capture_valid = access5_valid && !access5_write;
  assign capture_beat = access5_pair;
  assign capture_data = pass_store ? port_write_bus : pair_rdata[access5_pair];

  // Buses free for an uncached pass in the next cycle
  assign load_pass_free = !(access3_valid && access3_write) && !commit_valid;
  assign store_pass_free = !store_pending && !merge_next && !(access4_valid && !access4_write);
  assign busy = access2_valid || access3_valid || access4_valid || access5_valid;

endmodule
