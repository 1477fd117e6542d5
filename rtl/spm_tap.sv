// IEEE 1149.1 test access port with a 4-bit instruction register and the MBIST data registers.
// The state, the instruction and MBIST_CTRL reset asynchronously from trst_n, so the TAP resets with TCK
// stopped. All data registers share one 32-bit shift path whose length follows the instruction. The
// instruction and MBIST_CTRL take their new value on the falling edge in Update-IR and Update-DR, as the
// standard asks, and TDO is launched on the falling edge too. MBIST_STATUS reads done through a synchronizer and the fail flags only while
// that synchronized done is high, when they are stable.
module spm_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tck_rst_sync_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        mbist_start,
  input  logic        mbist_done,
  input  logic [11:0] mbist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  // Bits 31 to 28 carry the release's version from the IDCODE table of the interface specification.
  // A metal-only release changes them through the spare tie cells, so keep them plain constants.
  localparam logic [3:0] VERSION = 4'h3;
  localparam logic [31:0] IDCODE_VALUE = {VERSION, 28'h535_0001};

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;
  logic [31:0] dr_shifted;
  logic        start;
  logic        done_sync;
  logic        tdo_q;

  // State machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // Data registers
  spm_sync u_done_sync (
    .clk        (tck),
    .rst_sync_n (tck_rst_sync_n),
    .async_in   (mbist_done),
    .sync_out   (done_sync)
  );

  always_comb begin
    case (instruction)
      IDCODE: begin
        dr_capture = IDCODE_VALUE;
        dr_shifted = {tdi, dr_shift[31:1]};
      end
      MBIST_CTRL: begin
        dr_capture = {31'd0, start};
        dr_shifted = {31'd0, tdi};
      end
      MBIST_STATUS: begin
        dr_capture = {19'd0, mbist_fail & {12{done_sync}}, done_sync};
        dr_shifted = {19'd0, tdi, dr_shift[12:1]};
      end
      default: begin
        dr_capture = 32'd0;
        dr_shifted = {31'd0, tdi};
      end
    endcase
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // Update stage on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      start <= 1'b0;
    end else if ((state == UPDATE_DR) && (instruction == MBIST_CTRL)) begin
      start <= dr_shift[0];
    end
  end

  assign mbist_start = start;

  // TDO on the falling edge
  always_ff @(negedge tck) begin
    if (state == SHIFT_IR) begin
      tdo_q <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_q <= dr_shift[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

endmodule
