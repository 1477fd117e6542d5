// Fill write bus of one tag half: a beat of an MSHR fill buffer, zeros for a pin, or uncached load data
module spm_fill_bus_mux #(
  parameter int FILLS = 2
) (
  input  logic [1:0]                   mshr,
  input  logic                         beat,
  input  logic [FILLS-1:0][5:0]        mshr_index,
  input  logic [FILLS-1:0][1:0]        mshr_way,
  input  logic [FILLS-1:0]             mshr_zero,
  input  logic [FILLS-1:0][1:0][255:0] fill_data,
  input  logic                         uncached,
  input  logic [255:0]                 uncached_data,
  output logic [255:0]                 fill_bus,
  output logic [7:0]                   fill_row
);

  always_comb begin
    fill_bus = '0;
    fill_row = '0;
    for (int k = 0; k < FILLS; k++) begin
      if (mshr == 2'(k)) begin
        fill_row = {mshr_index[k], mshr_way[k]};
        if (!mshr_zero[k]) begin
          fill_bus = fill_data[k][beat];
        end
      end
    end
    if (uncached) begin
      fill_bus = uncached_data;
    end
  end

endmodule
