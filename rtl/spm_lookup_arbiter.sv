// Lookup arbiter
//
// Each tag half grants one lookup a cycle, to a port, an MSHR install, the
// descriptor engine or the maintenance walker, and one bank access of an MSHR
// (victim read or fill write) on the pair that the lookup leaves free. A port
// lookup reaches its pair three cycles after the grant, and a partial store
// writes its pair again two cycles later, so the grant checks the partial stores
// of the last two cycles. Work that has waited eight cycles withholds the port
// grants of its half until no work of its kind is left waiting there.
module spm_lookup_arbiter
  import spm_pkg::*;
#(
  parameter int FILLS = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   enable,

  input  logic [1:0]             port_request,
  input  lookup_t [1:0]          port_lookup,
  input  logic [1:0]             port_half,
  output logic [1:0]             port_ack,

  input  logic [FILLS-1:0]       install_request,
  input  lookup_t [FILLS-1:0]    install_lookup,
  input  logic [FILLS-1:0]       install_half,
  output logic [FILLS-1:0]       install_ack,

  input  logic                   descriptor_request,
  input  lookup_t                descriptor_lookup,
  input  logic                   descriptor_half,
  output logic                   descriptor_ack,

  input  logic                   maintenance_request,
  input  lookup_t                maintenance_lookup,
  input  logic                   maintenance_half,
  output logic                   maintenance_ack,

  input  logic [FILLS-1:0]       bank_request,
  input  logic [FILLS-1:0]       bank_half,
  input  logic [FILLS-1:0]       bank_pair,
  input  logic [FILLS-1:0]       bank_write,
  output logic [FILLS-1:0]       bank_ack,

  output logic [1:0]             grant_valid,
  output lookup_t [1:0]          grant,
  output logic [1:0]             bank_grant_valid,
  output logic [1:0][1:0]        bank_grant_mshr,
  output logic [1:0]             bank_grant_pair,
  output logic [1:0]             bank_grant_write
);

  localparam int URGENT = 7;

  logic [1:0]      partial1_valid;
  logic [1:0]      partial1_pair;
  logic [1:0]      partial2_valid;
  logic [1:0]      partial2_pair;
  logic [1:0]      round_robin;
  logic [1:0][2:0] background_wait;
  logic [1:0][2:0] bank_wait;

  logic [1:0]      port_granted;
  logic [1:0]      port_winner;
  logic [1:0]      partial_granted;
  logic [1:0]      contested;
  logic [1:0]      background_any;
  logic [1:0]      background_granted;
  logic [1:0]      background_more;
  logic [1:0]      bank_any;
  logic [1:0]      bank_granted;
  logic [1:0]      bank_more;

  always_comb begin
    port_ack = '0;
    install_ack = '0;
    descriptor_ack = 1'b0;
    maintenance_ack = 1'b0;
    bank_ack = '0;
    grant_valid = '0;
    grant = '0;
    bank_grant_valid = '0;
    bank_grant_mshr = '0;
    bank_grant_pair = '0;
    bank_grant_write = '0;
    port_granted = '0;
    port_winner = '0;
    partial_granted = '0;
    contested = '0;
    background_any = '0;
    background_granted = '0;
    background_more = '0;
    bank_any = '0;
    bank_granted = '0;
    bank_more = '0;

    for (int h = 0; h < 2; h++) begin
      logic [1:0] eligible;
      logic       withhold;
      logic       picked;
      logic [1:0] bank_pick;
      logic       bank_found;
      logic       bank_pick_pair;
      logic       bank_pick_write;

      withhold = (background_wait[h] >= 3'(URGENT)) || (bank_wait[h] >= 3'(URGENT));

      // Ports
      for (int x = 0; x < 2; x++) begin
        logic pair;
        logic partial;
        logic full_store;
        pair = port_lookup[x].pair;
        partial = port_lookup[x].store && !port_lookup[x].full;
        full_store = port_lookup[x].store && port_lookup[x].full;
        eligible[x] = enable && !withhold && port_request[x] && (port_half[x] == h[0]) &&
                      !(partial1_valid[h] && (partial1_pair[h] == pair)) &&
                      !(partial2_valid[h] && (partial2_pair[h] == pair)) &&
                      !(partial && partial1_valid[h]) &&
                      !(full_store && partial2_valid[h]);
      end
      contested[h] = eligible[0] && eligible[1];
      if (eligible[0] && (!eligible[1] || !round_robin[h])) begin
        port_granted[h] = 1'b1;
        port_winner[h] = 1'b0;
      end else if (eligible[1]) begin
        port_granted[h] = 1'b1;
        port_winner[h] = 1'b1;
      end
      if (port_granted[h]) begin
        port_ack[port_winner[h]] = 1'b1;
        grant_valid[h] = 1'b1;
        grant[h] = port_lookup[port_winner[h]];
        partial_granted[h] = port_lookup[port_winner[h]].store && !port_lookup[port_winner[h]].full;
      end

      // Installs, then the descriptor engine, then maintenance
      picked = 1'b0;
      for (int k = 0; k < FILLS; k++) begin
        if (picked && install_request[k] && (install_half[k] == h[0])) begin
          background_more[h] = 1'b1;
        end
        if (!picked && install_request[k] && (install_half[k] == h[0])) begin
          picked = 1'b1;
          background_any[h] = 1'b1;
          if (enable && !port_granted[h]) begin
            install_ack[k] = 1'b1;
            grant_valid[h] = 1'b1;
            grant[h] = install_lookup[k];
            background_granted[h] = 1'b1;
          end
        end
      end
      if (picked && descriptor_request && (descriptor_half == h[0])) begin
        background_more[h] = 1'b1;
      end
      if (!picked && descriptor_request && (descriptor_half == h[0])) begin
        picked = 1'b1;
        background_any[h] = 1'b1;
        if (enable && !port_granted[h]) begin
          descriptor_ack = 1'b1;
          grant_valid[h] = 1'b1;
          grant[h] = descriptor_lookup;
          background_granted[h] = 1'b1;
        end
      end
      if (picked && maintenance_request && (maintenance_half == h[0])) begin
        background_more[h] = 1'b1;
      end
      if (!picked && maintenance_request && (maintenance_half == h[0])) begin
        background_any[h] = 1'b1;
        if (enable && !port_granted[h]) begin
          maintenance_ack = 1'b1;
          grant_valid[h] = 1'b1;
          grant[h] = maintenance_lookup;
          background_granted[h] = 1'b1;
        end
      end

      // Bank access of an MSHR on a pair the ports leave free
      bank_found = 1'b0;
      bank_pick = '0;
      bank_pick_pair = 1'b0;
      bank_pick_write = 1'b0;
      for (int k = 0; k < FILLS; k++) begin
        if (bank_found && bank_request[k] && (bank_half[k] == h[0])) begin
          bank_more[h] = 1'b1;
        end
        if (!bank_found && bank_request[k] && (bank_half[k] == h[0])) begin
          bank_found = 1'b1;
          bank_pick = 2'(k);
          bank_pick_pair = bank_pair[k];
          bank_pick_write = bank_write[k];
        end
      end
      bank_any[h] = bank_found;
      if (enable && bank_found &&
          !(port_granted[h] && (grant[h].pair == bank_pick_pair)) &&
          !(partial2_valid[h] && (partial2_pair[h] == bank_pick_pair))) begin
        bank_granted[h] = 1'b1;
        for (int k = 0; k < FILLS; k++) begin
          if (bank_pick == 2'(k)) begin
            bank_ack[k] = 1'b1;
          end
        end
        bank_grant_valid[h] = 1'b1;
        bank_grant_mshr[h] = bank_pick;
        bank_grant_pair[h] = bank_pick_pair;
        bank_grant_write[h] = bank_pick_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial1_valid <= '0;
      partial2_valid <= '0;
      round_robin <= '0;
      background_wait <= '0;
      bank_wait <= '0;
    end else begin
      partial1_valid <= partial_granted;
      partial2_valid <= partial1_valid;
      for (int h = 0; h < 2; h++) begin
        if (contested[h]) begin
          round_robin[h] <= !port_winner[h];
        end
        // A grant leaves the count as it is while more work of the same kind waits, so the
        // withheld port grants serve the whole backlog rather than one request every eight cycles.
        if (background_any[h] && !background_granted[h]) begin
          if (background_wait[h] != 3'd7) begin
            background_wait[h] <= background_wait[h] + 3'd1;
          end
        end else if (!background_more[h]) begin
          background_wait[h] <= '0;
        end
        if (bank_any[h] && !bank_granted[h]) begin
          if (bank_wait[h] != 3'd7) begin
            bank_wait[h] <= bank_wait[h] + 3'd1;
          end
        end else if (!bank_more[h]) begin
          bank_wait[h] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      partial1_pair[h] <= grant[h].pair;
    end
    partial2_pair <= partial1_pair;
  end

endmodule
