// March C- controller for all twelve macros, in the core clock domain.
// A start counts only once start has been seen low since reset. We then hold the ports, wait for the core to
// drain and run {up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0} on a solid and then an alternating
// background, with the tag macros following the bank addresses below 64. Start falling abandons the run.
module spm_mbist (
  input  logic       clk,
  input  logic       rst_sync_n,
  input  logic       start,
  input  logic       drained,
  output logic       hold_traffic,
  output logic       running,
  output logic       done,
  output logic       bank_ce,
  output logic       bank_we,
  output logic [7:0] bank_addr,
  output logic       tag_ren,
  output logic [5:0] tag_raddr,
  output logic       tag_wen,
  output logic [5:0] tag_waddr,
  output logic       background,
  output logic       invert,
  output logic       bank_check,
  output logic       tag_check,
  output logic       expect_invert,
  output logic       clear
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    RUN,
    GAP,
    FINISHED
  } state_t;

  state_t     state;
  logic       armed;
  logic [2:0] element;
  logic [7:0] address;
  logic       write_step;
  logic       pattern_select;

  // Element decode
  logic descending;
  logic read_polarity;
  logic write_polarity;
  logic op_write;
  logic last_op_at_address;
  logic last_address;
  logic next_descending;

  assign descending = (element == 3'd3) || (element == 3'd4);
  assign read_polarity = (element == 3'd2) || (element == 3'd4);
  assign write_polarity = (element == 3'd1) || (element == 3'd3);
  assign op_write = (element == 3'd0) || write_step;
  assign last_op_at_address = (element == 3'd0) || (element == 3'd5) || write_step;
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign next_descending = (element == 3'd2) || (element == 3'd3);

  // Control
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state <= IDLE;
      armed <= 1'b0;
    end else begin
      if (!start) begin
        armed <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (start && armed) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!start) begin
            state <= IDLE;
          end else if (drained) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (!start) begin
            state <= IDLE;
          end else if (last_op_at_address && last_address && (element == 3'd5)) begin
            state <= GAP;
          end
        end
        GAP: begin
          if (!start) begin
            state <= IDLE;
          end else if (pattern_select) begin
            state <= FINISHED;
          end else begin
            state <= RUN;
          end
        end
        FINISHED: begin
          if (!start) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Address sequence
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      element <= 3'd0;
      address <= 8'd0;
      write_step <= 1'b0;
      pattern_select <= 1'b0;
    end else if (state == RUN) begin
      if (!last_op_at_address) begin
        write_step <= 1'b1;
      end else begin
        write_step <= 1'b0;
        if (!last_address) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end else if (element != 3'd5) begin
          element <= element + 3'd1;
          address <= next_descending ? 8'd255 : 8'd0;
        end
      end
    end else if (state == GAP) begin
      element <= 3'd0;
      address <= 8'd0;
      write_step <= 1'b0;
      pattern_select <= 1'b1;
    end else begin
      element <= 3'd0;
      address <= 8'd0;
      write_step <= 1'b0;
      pattern_select <= 1'b0;
    end
  end

  // Collar drive, one cycle behind the sequence
  logic       operate;
  logic       tag_range;
  logic       running_q;
  logic       done_q;
  logic       clear_q;
  logic       bank_ce_q;
  logic       bank_we_q;
  logic [7:0] bank_addr_q;
  logic       tag_ren_q;
  logic       tag_wen_q;
  logic [5:0] tag_addr_q;
  logic       background_q;
  logic       invert_q;
  logic       bank_check_q;
  logic       tag_check_q;
  logic       expect_invert_q;

  assign operate = (state == RUN) && start;
  assign tag_range = (address[7:6] == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      running_q <= 1'b0;
      done_q <= 1'b0;
      clear_q <= 1'b0;
      bank_ce_q <= 1'b0;
      bank_we_q <= 1'b0;
      tag_ren_q <= 1'b0;
      tag_wen_q <= 1'b0;
      bank_check_q <= 1'b0;
      tag_check_q <= 1'b0;
    end else begin
      running_q <= ((state == RUN) || (state == GAP)) && start;
      done_q <= (state == FINISHED) && start;
      clear_q <= (state == DRAIN) && drained && start;
      bank_ce_q <= operate;
      bank_we_q <= operate && op_write;
      tag_ren_q <= operate && !op_write && tag_range;
      tag_wen_q <= operate && op_write && tag_range;
      bank_check_q <= bank_ce_q && !bank_we_q;
      tag_check_q <= tag_ren_q;
    end
  end

  // Expected polarity comes straight from the sequence, one cycle behind the read. This holds because a
  // read of the other polarity never directly follows the last read of an element.
  always_ff @(posedge clk) begin
    bank_addr_q <= address;
    tag_addr_q <= address[5:0];
    background_q <= pattern_select;
    invert_q <= write_polarity;
    expect_invert_q <= read_polarity;
  end

  assign hold_traffic = (state == DRAIN) || (state == RUN) || (state == GAP) || running_q;
  assign running = running_q;
  assign done = done_q;
  assign clear = clear_q;
  assign bank_ce = bank_ce_q;
  assign bank_we = bank_we_q;
  assign bank_addr = bank_addr_q;
  assign tag_ren = tag_ren_q;
  assign tag_raddr = tag_addr_q;
  assign tag_wen = tag_wen_q;
  assign tag_waddr = tag_addr_q;
  assign background = background_q;
  assign invert = invert_q;
  assign bank_check = bank_check_q;
  assign tag_check = tag_check_q;
  assign expect_invert = expect_invert_q;

endmodule
