// Tag write port of the four tag macros: encoders, error injection and sweep
//
// Each lane hands over its stage-4 write as data bits and a way mask. The check
// bits are added here and an armed injection flips its bits after encoding. The
// initialization sweep writes every word of the four macros as zero after reset
// and after every BIST run, while the arbiter grants nothing.
module spm_tag_write
  import spm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [1:0]           write,
  input  logic [1:0][5:0]      write_index,
  input  logic [1:0][3:0]      write_ways,
  input  logic [1:0][3:0][25:0] write_data,
  input  logic [1:0]           write_injectable,

  input  logic                 inject_arm,
  input  logic [4:0]           inject_bit_a,
  input  logic [4:0]           inject_bit_b,
  input  logic                 inject_double,
  output logic                 inject_used,

  input  logic                 bist_running,
  output logic                 sweep,
  output logic                 init_done,

  input  logic [1:0]           corrected,
  input  logic [1:0]           uncorrected,
  input  logic [1:0][12:0]     error_info,
  output logic                 corrected_event,
  output logic                 uncorrected_event,
  output logic [12:0]          last_info,

  output logic [1:0][1:0]      macro_wen,
  output logic [1:0][1:0][5:0] macro_waddr,
  output logic [1:0][1:0][63:0] macro_wdata,
  output logic [1:0][1:0][63:0] macro_wmask
);

  // Sweep after reset and whenever BIST stops running
  logic       running_q;
  logic [5:0] sweep_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= 1'b1;
      sweep_word <= '0;
      running_q <= 1'b0;
    end else begin
      running_q <= bist_running;
      if (running_q && !bist_running) begin
        sweep <= 1'b1;
        sweep_word <= '0;
      end else if (sweep && !bist_running) begin
        sweep_word <= sweep_word + 6'd1;
        if (sweep_word == 6'd63) begin
          sweep <= 1'b0;
        end
      end
    end
  end

  assign init_done = !sweep;

  // Encode, inject, and place each way in its macro word
  logic [1:0] inject;

  assign inject[0] = inject_arm && write[0] && write_injectable[0];
  assign inject[1] = inject_arm && write[1] && write_injectable[1] && !inject[0];
  assign inject_used = |inject;

  logic [31:0] flip;

  assign flip = (32'd1 << inject_bit_a) ^ (inject_double ? (32'd1 << inject_bit_b) : 32'd0);

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [3:0][31:0] encoded;
    logic [3:0][31:0] entry;

    for (genvar w = 0; w < 4; w++) begin : g_way
      spm_secded_enc u_encoder (
        .data  (write_data[h][w]),
        .entry (encoded[w])
      );

      assign entry[w] = (inject[h] && write_ways[h][w]) ? (encoded[w] ^ flip) : encoded[w];
    end

    for (genvar m = 0; m < 2; m++) begin : g_macro
      always_comb begin
        if (sweep && !bist_running) begin
          macro_wen[h][m] = 1'b1;
          macro_waddr[h][m] = sweep_word;
          macro_wdata[h][m] = '0;
          macro_wmask[h][m] = '1;
        end else begin
          macro_wen[h][m] = write[h] && (write_ways[h][2*m] || write_ways[h][2*m+1]);
          macro_waddr[h][m] = write_index[h];
          macro_wdata[h][m] = {entry[2*m+1], entry[2*m]};
          macro_wmask[h][m] = {{32{write_ways[h][2*m+1]}}, {32{write_ways[h][2*m]}}};
        end
      end
    end
  end

  // Error events of the two lanes, one pulse each, none lost when both report at once
  logic [1:0] corrected_pending;
  logic [1:0] uncorrected_pending;
  logic [1:0] corrected_total;
  logic [1:0] uncorrected_total;

  assign corrected_total = corrected_pending + 2'(corrected[0]) + 2'(corrected[1]);
  assign uncorrected_total = uncorrected_pending + 2'(uncorrected[0]) + 2'(uncorrected[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_pending <= '0;
      uncorrected_pending <= '0;
      corrected_event <= 1'b0;
      uncorrected_event <= 1'b0;
    end else begin
      corrected_event <= (corrected_total != 2'd0);
      uncorrected_event <= (uncorrected_total != 2'd0);
      corrected_pending <= (corrected_total != 2'd0) ? corrected_total - 2'd1 : 2'd0;
      uncorrected_pending <= (uncorrected_total != 2'd0) ? uncorrected_total - 2'd1 : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (uncorrected[0]) begin
      last_info <= error_info[0];
    end else if (uncorrected[1]) begin
      last_info <= error_info[1];
    end else if (corrected[0]) begin
      last_info <= error_info[0];
    end else if (corrected[1]) begin
      last_info <= error_info[1];
    end
  end

endmodule
