// Port write bus of one tag half: store data of a port, or the merged half-line
module spm_port_bus_mux (
  input  logic              merge_valid,
  input  logic [255:0]      merge_data,
  input  logic              port,
  input  logic [1:0][255:0] readout_data,
  output logic [255:0]      write_bus
);

  assign write_bus = merge_valid ? merge_data : readout_data[port];

endmodule
