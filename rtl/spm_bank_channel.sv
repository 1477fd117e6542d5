// Bank channel of one tag half: pin muxes of its two bank pairs and its buses
//
// A pair is reached in one cycle by one of three users: the lane's cycle-4 access
// (load, full store or partial-store read), a partial store's merge write two
// cycles later, or an MSHR access granted three cycles earlier (victim read or
// fill write). The arbiter keeps them apart. Read data leaves on the port bus
// toward the response registers and the merge, or on the fill bus toward the
// writeback buffer.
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

  assign port_write_bus = merge_valid ? merge_data : readout_data[bank_port];

  always_comb begin
    fill_bus = '0;
    fill_row = '0;
    for (int k = 0; k < FILLS; k++) begin
      if (access4_mshr == 2'(k)) begin
        fill_row = {mshr_index[k], mshr_way[k]};
        if (!mshr_zero[k]) begin
          fill_bus = fill_data[k][access4_pair];
        end
      end
    end
  end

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

  assign read_bus = pair_rdata[response_pair];
  assign capture_valid = access5_valid && !access5_write;
  assign capture_beat = access5_pair;
  assign capture_data = pair_rdata[access5_pair];
  assign busy = access2_valid || access3_valid || access4_valid || access5_valid;

endmodule
