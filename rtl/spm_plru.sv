// Pseudo-LRU trees, one 3-bit tree per set and a table per tag half
module spm_plru (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0][5:0] read_index,
  output logic [1:0][2:0] read_bits,
  input  logic [1:0]      update,
  input  logic [1:0][5:0] update_index,
  input  logic [1:0][1:0] update_way
);

  // Bit 0 points to the victim half of the set (1: ways 2 and 3), bit 1 to the
  // victim in ways 0 and 1, bit 2 to the victim in ways 2 and 3. An access turns
  // the two bits on its path away from the way used, so no read is needed.
  logic [1:0][63:0][2:0] tree;

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign read_bits[h] = tree[h][read_index[h]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tree[h] <= '0;
      end else if (update[h]) begin
        tree[h][update_index[h]][0] <= !update_way[h][1];
        if (update_way[h][1]) begin
          tree[h][update_index[h]][2] <= !update_way[h][0];
        end else begin
          tree[h][update_index[h]][1] <= !update_way[h][0];
        end
      end
    end
  end

endmodule
