// Miss status holding register with its fill buffer
//
// The MSHR reserves one way of a set from the lookup that allocates it until its
// install. It reads the line on AXI (fill), or takes zeros (pin of an absent line),
// or brings nothing (clean in place). A dirty victim is first read into the
// writeback buffer. Only then are the fill beats written to the two pairs, and
// the tag entry is installed last through the lookup lane. A fill with a bus
// error writes no bank and leaves the way invalid.
module spm_mshr
  import spm_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  alloc_t            alloc,

  output logic              valid,
  output logic              half,
  output logic [5:0]        index,
  output logic [1:0]        way,
  output logic [18:0]       tag,
  output logic              zero,

  output logic              ar_request,
  output logic [25:0]       ar_line,
  input  logic              ar_ack,
  input  logic              r_valid,
  input  logic              r_error,
  input  logic              r_last,
  input  logic [255:0]      r_data,

  output logic              writeback_request,
  output logic [25:0]       writeback_line,
  input  logic              writeback_ack,
  input  logic              writeback_captured,

  output logic              bank_request,
  output logic              bank_pair,
  output logic              bank_write,
  input  logic              bank_ack,

  output logic              install_request,
  output lookup_t           install_lookup,
  input  logic              install_ack,
  input  logic              install_done,
  input  logic              owner_seen,
  output logic              protect,

  output logic [1:0][255:0] fill_data,
  output logic              done,
  output logic              failed_done,
  output logic [2:0]        owner
);

  logic [1:0]  mode;
  logic        writeback;
  logic        victim_valid;
  logic [18:0] victim_tag;
  logic [25:0] entry;
  logic        ar_pending;
  logic        beat;
  logic        fill_finished;
  logic        failed;
  logic        claimed;
  logic        captured;
  logic [1:0]  victim_reads;
  logic [1:0]  fill_writes;
  logic        install_sent;
  logic [5:0]  protect_time;

  logic take;
  assign take = alloc.valid && (alloc.mshr == 2'(INDEX));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      ar_pending <= 1'b0;
      beat <= 1'b0;
      fill_finished <= 1'b0;
      failed <= 1'b0;
      claimed <= 1'b0;
      captured <= 1'b0;
      victim_reads <= '0;
      fill_writes <= '0;
      install_sent <= 1'b0;
      protect <= 1'b0;
    end else if (take) begin
      valid <= 1'b1;
      ar_pending <= (alloc.mode == MODE_FILL);
      beat <= 1'b0;
      fill_finished <= 1'b0;
      failed <= 1'b0;
      claimed <= 1'b0;
      captured <= !alloc.writeback;
      victim_reads <= '0;
      fill_writes <= '0;
      install_sent <= 1'b0;
      protect <= 1'b0;
    end else begin
      if (ar_ack) begin
        ar_pending <= 1'b0;
      end
      if (r_valid) begin
        beat <= 1'b1;
        if (r_last) begin
          fill_finished <= 1'b1;
        end
        if (r_error) begin
          failed <= 1'b1;
        end
      end
      if (writeback_ack) begin
        claimed <= 1'b1;
      end
      if (claimed && writeback_captured) begin
        captured <= 1'b1;
      end
      if (bank_ack && !bank_write) begin
        victim_reads[bank_pair] <= 1'b1;
      end
      if (bank_ack && bank_write) begin
        fill_writes[bank_pair] <= 1'b1;
      end
      if (install_ack) begin
        install_sent <= 1'b1;
      end
      // An installed line stays reserved for everyone but its owner until the
      // owner has looked it up once. Otherwise two misses that share the last
      // free way of a set can evict each other's line for ever.
      if (install_done) begin
        valid <= !failed && (mode != MODE_CLEAN);
        protect <= !failed && (mode != MODE_CLEAN);
        protect_time <= '0;
      end
      if (protect) begin
        protect_time <= protect_time + 6'd1;
        if (owner_seen || (protect_time == 6'd63)) begin
          valid <= 1'b0;
          protect <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      mode <= alloc.mode;
      owner <= alloc.owner;
      half <= alloc.half;
      index <= alloc.index;
      way <= alloc.way;
      tag <= alloc.tag;
      writeback <= alloc.writeback;
      victim_valid <= alloc.victim_valid;
      victim_tag <= alloc.victim_tag;
      entry <= alloc.entry;
    end
  end

  // Fill buffer, one gated register a beat
  for (genvar b = 0; b < 2; b++) begin : g_beat
    logic gated_clk;

    spm_clock_gate u_gate (
      .clk         (clk),
      .enable      (r_valid && (beat == b[0])),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [255:0] data_q;

    always_ff @(posedge gated_clk) begin
      data_q <= r_data;
    end

    assign fill_data[b] = data_q;
  end

  // Sequencing
  logic fill_ready;
  logic install_ready;

  assign zero = (mode == MODE_ZERO);
  assign fill_ready = (mode == MODE_ZERO) || ((mode == MODE_FILL) && fill_finished && !failed);
  assign install_ready = captured && !install_sent &&
                         ((mode == MODE_CLEAN) || ((mode == MODE_FILL) && fill_finished && failed) ||
                          (fill_writes == 2'b11));

  assign ar_request = valid && ar_pending;
  assign ar_line = {tag, index, half};

  assign writeback_request = valid && writeback && !claimed;
  assign writeback_line = {victim_tag, index, half};

  always_comb begin
    bank_request = 1'b0;
    bank_pair = 1'b0;
    bank_write = 1'b0;
    if (valid && writeback && claimed && (victim_reads != 2'b11)) begin
      bank_request = 1'b1;
      bank_pair = victim_reads[0];
    end else if (valid && captured && fill_ready && (fill_writes != 2'b11)) begin
      bank_request = 1'b1;
      bank_pair = fill_writes[0];
      bank_write = 1'b1;
    end
  end

  assign install_request = valid && install_ready && !protect;

  always_comb begin
    install_lookup = '0;
    install_lookup.kind = KIND_INSTALL;
    install_lookup.mshr = 2'(INDEX);
    install_lookup.way = way;
    install_lookup.index = index;
    install_lookup.tag = tag;
    install_lookup.entry = failed ? 26'd0 : entry;
    install_lookup.write = !(failed && !victim_valid);
  end

  assign done = valid && (install_done || (protect && (owner_seen || (protect_time == 6'd63))));
  assign failed_done = valid && install_done && failed;

endmodule
