// Partial-store merge of one tag half
module spm_store_merge (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 load,
  input  logic                 load_port,
  input  logic [1:0][255:0]    readout_data,
  input  logic [1:0][31:0]     readout_strobe,
  input  logic                 merge,
  input  logic [255:0]         read_bus,
  output logic [255:0]         merge_data
);

  // The store data is taken in cycle 4, while the pair is read, and the old bytes
  // are filled in from the read data in cycle 5. The arbiter keeps a second partial
  // store of the half out of the cycle after, which would load this register early.
  logic [31:0]  strobe;
  logic         gated_clk;
  logic [255:0] next_data;

  always_comb begin
    next_data = readout_data[load_port];
    if (!load) begin
      for (int i = 0; i < 32; i++) begin
        next_data[8*i +: 8] = strobe[i] ? merge_data[8*i +: 8] : read_bus[8*i +: 8];
      end
    end
  end

  spm_clock_gate u_gate (
    .clk         (clk),
    .enable      (load || merge),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    merge_data <= next_data;
    if (load) begin
      strobe <= readout_strobe[load_port];
    end
  end

endmodule
