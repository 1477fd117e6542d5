// TAP reference model, BIST hold check and TAP update run, included in the testbench module

  // Reference TAP of IEEE 1149.1, driven from the pins. The instruction and MBIST_CTRL.start take a new
  // value only on the falling edge of TCK in Update-IR, Update-DR or Test-Logic-Reset, and at once on trst_n.
  typedef enum logic [3:0] {
    TAP_TEST_LOGIC_RESET,
    TAP_RUN_TEST_IDLE,
    TAP_SELECT_DR,
    TAP_CAPTURE_DR,
    TAP_SHIFT_DR,
    TAP_EXIT1_DR,
    TAP_PAUSE_DR,
    TAP_EXIT2_DR,
    TAP_UPDATE_DR,
    TAP_SELECT_IR,
    TAP_CAPTURE_IR,
    TAP_SHIFT_IR,
    TAP_EXIT1_IR,
    TAP_PAUSE_IR,
    TAP_EXIT2_IR,
    TAP_UPDATE_IR
  } tap_model_state_t;

  tap_model_state_t model_state = TAP_TEST_LOGIC_RESET;
  tap_model_state_t model_state_before_rise = TAP_TEST_LOGIC_RESET;
  logic [3:0] model_ir_shift = 4'b0001;
  logic model_dr_bit = 1'b0;
  logic [3:0] model_instruction = IR_IDCODE;
  logic model_start = 1'b0;

  // The last TCK edges, and the last falling edge at which each register could take a new value
  realtime model_rise_time = -1.0;
  realtime model_fall_time = -1.0;
  realtime instruction_update_time = -1.0;
  realtime start_update_time = -1.0;
  realtime start_rise_time = -1.0;
  realtime start_fall_time = -1.0;

  function automatic tap_model_state_t tap_next(tap_model_state_t state, logic tms_value);
    bit high;
    high = tms_value === 1'b1;
    case (state)
      TAP_TEST_LOGIC_RESET: return high ? TAP_TEST_LOGIC_RESET : TAP_RUN_TEST_IDLE;
      TAP_RUN_TEST_IDLE: return high ? TAP_SELECT_DR : TAP_RUN_TEST_IDLE;
      TAP_SELECT_DR: return high ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return high ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return high ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return high ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return high ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return high ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return high ? TAP_SELECT_DR : TAP_RUN_TEST_IDLE;
      TAP_SELECT_IR: return high ? TAP_TEST_LOGIC_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return high ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return high ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return high ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return high ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return high ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return high ? TAP_SELECT_DR : TAP_RUN_TEST_IDLE;
    endcase
  endfunction

  always @(negedge trst_n) begin
    if (model_start)
      start_fall_time = $realtime;
    model_state = TAP_TEST_LOGIC_RESET;
    model_instruction = IR_IDCODE;
    model_start = 1'b0;
  end

  always @(posedge tck) begin
    model_rise_time = $realtime;
    model_state_before_rise = model_state;
    if (trst_n === 1'b1) begin
      case (model_state)
        TAP_CAPTURE_IR: model_ir_shift = 4'b0001;
        TAP_SHIFT_IR: model_ir_shift = {tdi, model_ir_shift[3:1]};
        TAP_CAPTURE_DR: model_dr_bit = model_start;
        TAP_SHIFT_DR: model_dr_bit = tdi;
        default: ;
      endcase
      model_state = tap_next(model_state, tms);
    end
  end

  always @(negedge tck) begin
    model_fall_time = $realtime;
    if (trst_n === 1'b1) begin
      case (model_state)
        TAP_TEST_LOGIC_RESET: begin
          if (model_start)
            start_fall_time = $realtime;
          model_instruction = IR_IDCODE;
          model_start = 1'b0;
          instruction_update_time = $realtime;
          start_update_time = $realtime;
        end
        TAP_UPDATE_IR: begin
          model_instruction = model_ir_shift;
          instruction_update_time = $realtime;
        end
        TAP_UPDATE_DR: begin
          if (model_instruction == IR_MBIST_CTRL) begin
            if (model_dr_bit && !model_start)
              start_rise_time = $realtime;
            if (!model_dr_bit && model_start)
              start_fall_time = $realtime;
            model_start = model_dr_bit;
            start_update_time = $realtime;
          end
        end
        default: ;
      endcase
    end
  end

  // Ports held by BIST, seen at the pins. Start crosses into the core within START_CROSSING_CYCLES core
  // cycles of the falling TCK edge in Update-DR: a rising clk edge takes it into the first synchronizer
  // flop within one cycle, the second flop, the BIST controller's state and the ports' ready registers
  // follow at the next three edges. At no clk edge after that may a port be ready or take a request until
  // the sweep after the march has ended. Every edge is recorded and judged once the ports are back.
  localparam int START_CROSSING_CYCLES = 4;

  // End of the window, counted in clk edges from the start's Update-DR. An idle block begins the march
  // at edge 4 and ends it at edge 5,125, so the march takes 5,121 edges, and every port is ready again
  // at the 70th edge after it. A start that falls during the march brings the ports back at the 70th
  // edge after its fall. A block that drains first begins the march one edge before its last port or
  // descriptor answer, which is then already in its response register, or at the edge after its last
  // B or last R beat. The sweep is given as about 70 cycles, so these counts were measured on the RTL,
  // and no run yet ends a drain with a B or R beat.
  localparam int MARCH_EDGES = 5121;
  localparam int SWEEP_EDGES = 70;

  typedef struct {
    int cycle;
    realtime at;
    logic [2:0] ready;
    logic [2:0] taken;
    logic [2:0] offered;
    bit answered;
    bit axi_answered;
  } hold_sample_t;

  string port_names [3] = '{"ls0", "ls1", "descriptor"};
  hold_sample_t hold_samples [$];
  bit hold_recording = 0;
  int hold_first_taken [3];

  always @(posedge clk) begin
    if (hold_recording) begin
      hold_sample_t sample;
      sample.cycle = int'(cycle);
      sample.at = $realtime;
      sample.ready = {dsc_ready === 1'b1, req_ready[1] === 1'b1, req_ready[0] === 1'b1};
      sample.offered = {dsc_valid === 1'b1, req_valid[1] === 1'b1, req_valid[0] === 1'b1};
      sample.taken = sample.ready & sample.offered;
      sample.answered = rsp_valid[0] === 1'b1 || rsp_valid[1] === 1'b1 || dsc_done_valid === 1'b1;
      sample.axi_answered = (axi_bvalid === 1'b1 && axi_bready === 1'b1)
                            || (axi_rvalid === 1'b1 && axi_rready === 1'b1 && axi_rlast === 1'b1);
      hold_samples.push_back(sample);
    end
  end

  task automatic hold_watch();
    hold_samples.delete();
    hold_recording = 1;
  endtask

  function automatic longint picoseconds(realtime at);
    return longint'(at * 1000.0);
  endfunction

  // Judge the recording against the start whose Update-DR falling edge was at start_time. With offered set,
  // every port must have offered a request in every cycle of the window, and each must take one after it.
  task automatic check_hold(string what, realtime start_time, bit offered = 0);
    longint bound_ps;
    int first_edge;
    int open;
    int close;
    int march;
    int fall_edge;
    int stretch;
    int longest;
    int first [3];
    int count [3];
    string end_text;

    // Two more edges, so that the ready edge that ended the caller's wait is recorded
    repeat (2) @(posedge clk);
    hold_recording = 0;

    // Opens at the first clk edge past the crossing bound
    bound_ps = picoseconds(start_time) + picoseconds(START_CROSSING_CYCLES * period_ns);
    first_edge = -1;
    open = -1;
    foreach (hold_samples[i]) begin
      if (first_edge < 0 && hold_samples[i].at > start_time)
        first_edge = i;
      if (picoseconds(hold_samples[i].at) > bound_ps) begin
        open = i;
        break;
      end
    end
    if (open < 0) begin
      fail($sformatf("%s: no clk edge recorded after the start at %0.3f ns", what, start_time));
      return;
    end

    // Closes at the edge where the ports must be back. Answers count up to the first edge with a port ready.
    march = START_CROSSING_CYCLES;
    for (int i = first_edge; i < hold_samples.size(); i++) begin
      if (i >= open && hold_samples[i].ready != 3'b000)
        break;
      if (hold_samples[i].answered && i - first_edge > march)
        march = i - first_edge;
      if (hold_samples[i].axi_answered && i - first_edge + 2 > march)
        march = i - first_edge + 2;
    end
    close = first_edge + march + MARCH_EDGES + SWEEP_EDGES - 1;
    end_text = $sformatf("a march from edge %0d", march);
    fall_edge = -1;
    if (start_fall_time > start_time)
      foreach (hold_samples[i])
        if (hold_samples[i].at > start_fall_time) begin
          fall_edge = i;
          break;
        end
    if (fall_edge >= 0 && fall_edge < first_edge + march + MARCH_EDGES - 1) begin
      close = fall_edge + SWEEP_EDGES - 1;
      end_text = $sformatf("the fall of start at %0.3f ns", start_fall_time);
    end
    if (close >= hold_samples.size()) begin
      fail($sformatf("%s: the ports were not back by edge %0d after the start's Update-DR at %0.3f ns (%s)", what,
                     close - first_edge + 1, start_time, end_text));
      return;
    end
    if (hold_samples[close].ready != 3'b111)
      fail($sformatf("%s: ready %b (dsc, ls1, ls0) at cycle %0d, edge %0d after the start's Update-DR at %0.3f ns, where the sweep after %s has ended, expected 111",
                     what, hold_samples[close].ready, hold_samples[close].cycle, close - first_edge + 1, start_time,
                     end_text));

    for (int port = 0; port < 3; port++) begin
      first[port] = -1;
      count[port] = 0;
      hold_first_taken[port] = -1;
    end
    for (int i = open; i < close; i++)
      for (int port = 0; port < 3; port++)
        if (hold_samples[i].ready[port]) begin
          count[port]++;
          if (first[port] < 0 || (hold_samples[i].taken[port] && !hold_samples[first[port]].taken[port]))
            first[port] = i;
        end
    if (first[0] >= 0 || first[1] >= 0 || first[2] >= 0) begin
      string text;
      text = "";
      for (int port = 0; port < 3; port++)
        if (first[port] >= 0)
          text = {text, text == "" ? "" : ", ", $sformatf("%s %s at cycle %0d, %0.1f core cycles after the update (ready in %0d cycles)",
                  port_names[port], pick_text(hold_samples[first[port]].taken[port], "accepted a request", "was ready"),
                  hold_samples[first[port]].cycle, (hold_samples[first[port]].at - start_time) / period_ns, count[port])};
      fail($sformatf("%s: from %0d core cycles after the start's Update-DR at %0.3f ns (cycle %0d) to the end of the sweep at cycle %0d, %s",
                     what, START_CROSSING_CYCLES, start_time, hold_samples[open].cycle, hold_samples[close].cycle, text));
    end

    if (offered) begin
      for (int i = open > 0 ? open - 1 : 0; i <= close; i++)
        if (hold_samples[i].offered != 3'b111) begin
          fail($sformatf("%s: offers %b at cycle %0d, expected all three ports offering", what,
                         hold_samples[i].offered, hold_samples[i].cycle));
          break;
        end
      for (int i = close; i < hold_samples.size(); i++)
        for (int port = 0; port < 3; port++)
          if (hold_samples[i].taken[port] && hold_first_taken[port] < 0)
            hold_first_taken[port] = hold_samples[i].cycle;
      for (int port = 0; port < 3; port++)
        if (hold_first_taken[port] < 0)
          fail($sformatf("%s: %s took no request after the sweep", what, port_names[port]));
    end

    stretch = 0;
    longest = 0;
    for (int i = close; i < hold_samples.size(); i++) begin
      stretch = hold_samples[i].ready == 3'b000 ? stretch + 1 : 0;
      if (stretch > longest)
        longest = stretch;
    end
    $display("run %s: %s: judged from cycle %0d to %0d (%0d core cycles), from %0d core cycles after the start to edge %0d after it (%s); longest stall after it %0d cycles",
             run_name, what, hold_samples[open].cycle, hold_samples[close].cycle,
             hold_samples[close].cycle - hold_samples[open].cycle, START_CROSSING_CYCLES, close - first_edge + 1,
             end_text, longest);
    hold_samples.delete();
  endtask

  // TAP walks: one TCK cycle for each character of tms_bits, with TDI from tdi_bits. TDO is kept only for
  // the cycles spent in Shift-DR or Shift-IR, so shifted holds the register as it came out.
  task automatic tap_walk(string tms_bits, string tdi_bits, output logic [63:0] shifted);
    bit tdo_value;
    realtime when;
    int count;
    shifted = '0;
    count = 0;
    for (int i = 0; i < tms_bits.len(); i++) begin
      bit shifting;
      shifting = model_state == TAP_SHIFT_DR || model_state == TAP_SHIFT_IR;
      tap_step(tms_bits[i] == "1", i < tdi_bits.len() && tdi_bits[i] == "1", tdo_value, when);
      if (shifting) begin
        shifted[count] = tdo_value;
        count++;
      end
    end
  endtask

  task automatic tap_expect_state(tap_model_state_t state, string what);
    if (model_state != state)
      fail($sformatf("%s: the walk ends in %s, expected %s", what, model_state.name(), state.name()));
  endtask

  task automatic tap_expect_start(bit start, string what);
    logic [63:0] captured;
    realtime unused;
    tap_select(IR_MBIST_CTRL);
    tap_dr(1, {63'h0, start}, captured, unused);
    if (captured[0] !== start)
      fail($sformatf("%s: MBIST_CTRL captured %b, expected %b", what, captured[0], start));
  endtask

  // Every path of the TAP that updates the instruction or start, with each instruction in turn. Each start
  // runs BIST, is held by the ports within the crossing bound, and is ended by done, Test-Logic-Reset or
  // trst_n; the probe of the design judges the edge at which each register changes.
  task automatic test_tap_update();
    `APART_BEGIN
    logic [63:0] shifted;
    logic [12:0] status;
    realtime done_time;
    realtime unused;
    string tms_bits;
    logic [3:0] others [6] = '{IR_IDCODE, IR_MBIST_STATUS, IR_BYPASS, 4'b0000, 4'b0010, 4'b0101};
    string what;

    // Update-DR with a 1 shifted in under every other instruction leaves start low
    foreach (others[i]) begin
      tap_select(others[i]);
      tap_walk("100110", "000100", shifted);
      tap_expect_state(TAP_RUN_TEST_IDLE, "Update-DR under another instruction");
    end
    tap_expect_start(0, "after Update-DR under every other instruction");
    repeat (20) @(posedge clk);
    if (req_ready !== 2'b11 || dsc_ready !== 1'b1)
      fail("ports not ready after Update-DR under other instructions");

    // Capture-DR straight to Update-DR, and a 0 through Pause-DR and Exit2-DR
    tap_select(IR_MBIST_CTRL);
    tap_walk("10110", "", shifted);
    tap_walk("100100110", "000", shifted);
    tap_expect_state(TAP_RUN_TEST_IDLE, "MBIST_CTRL through Pause-DR");
    tap_expect_start(0, "after updates that keep start low");

    // IR through Pause-IR and Exit2-IR back to Shift-IR, then through Exit2-IR to Update-IR and on to
    // Select-DR without Run-Test/Idle; the IDCODE scan that follows shows the new instruction.
    tap_pause = 2;
    tap_select(IR_MBIST_STATUS);
    tap_pause = 0;
    tms_bits = "11000001011100";
    for (int i = 0; i < 31; i++)
      tms_bits = {tms_bits, "0"};
    tap_walk({tms_bits, "110"}, "00001000", shifted);
    tap_expect_state(TAP_RUN_TEST_IDLE, "IR through Exit2-IR to Update-IR");
    if (shifted[3:0] !== 4'b0001)
      fail($sformatf("IR through Exit2-IR to Update-IR: IR capture %b, expected 0001", shifted[3:0]));
    if (shifted[35:4] !== IDCODE)
      fail($sformatf("IR through Exit2-IR to Update-IR: DR %h, expected IDCODE %h", shifted[35:4], IDCODE));

    // Capture-IR through Pause-IR to Update-IR loads the captured 4'b0001
    tap_select(IR_BYPASS);
    tap_walk("11010110", "", shifted);
    tap_expect_idcode("IR updated from its capture through Pause-IR");

    // Test-Logic-Reset by TMS from Shift-IR, passing Update-IR with half a scan
    tap_select(IR_MBIST_STATUS);
    tap_walk("110000111110", "", shifted);
    tap_expect_state(TAP_RUN_TEST_IDLE, "Test-Logic-Reset from Shift-IR");
    tap_expect_idcode("after Test-Logic-Reset from Shift-IR");

    // Start set through Pause-DR and Exit2-DR back to Shift-DR, ended by done
    what = "start through Exit2-DR";
    tap_select(IR_MBIST_CTRL);
    hold_watch();
    tap_walk("10010010110", "00010000100", shifted);
    tap_expect_state(TAP_RUN_TEST_IDLE, what);

    // While the march runs: start captured and updated unchanged, Update-DR under IDCODE, the status
    tap_expect_start(1, {what, ", during the march"});
    tap_walk("10110", "", shifted);
    tap_select(IR_IDCODE);
    tap_walk("100110", "000000", shifted);
    tap_expect_start(1, {what, ", after Update-DR under IDCODE"});
    bist_read(what, 0, status, done_time);
    wait_ready(500, what);
    check_hold(what, start_rise_time);

    // Start cleared through Pause-DR and Exit2-DR, then set by the first of two scans joined through
    // Select-DR; the second captures the new value.
    tap_select(IR_MBIST_CTRL);
    tap_walk("100100110", "000", shifted);
    tap_select(IR_MBIST_STATUS);
    tap_status(status, unused);
    if (status[0] !== 1'b0)
      fail("MBIST_STATUS done still set after start was cleared through Exit2-DR");
    what = "start abandoned by Test-Logic-Reset";
    tap_select(IR_MBIST_CTRL);
    hold_watch();
    tap_walk("10011100110", "00010000100", shifted);
    if (shifted[1:0] !== 2'b10)
      fail($sformatf("%s: MBIST_CTRL captured %b before and %b right after the update that set it", what,
                     shifted[0], shifted[1]));
    repeat (1000) @(posedge clk);
    tap_walk("111110", "", shifted);
    wait_ready(600, what);
    check_hold(what, start_rise_time);
    tap_expect_idcode({what, ", IDCODE after Test-Logic-Reset"});
    tap_expect_start(0, what);

    // Start abandoned by trst_n between TCK edges
    what = "start abandoned by trst_n";
    hold_watch();
    tap_set_start(1, unused);
    repeat (1000) @(posedge clk);
    @(posedge tck);
    #7;
    trst_n = 1'b0;
    #10;
    trst_n = 1'b1;
    wait_ready(600, what);
    check_hold(what, start_rise_time);
    tap_walk("0", "", shifted);
    tap_expect_idcode({what, ", IDCODE after trst_n"});
    tap_expect_start(0, what);
    tap_select(IR_MBIST_STATUS);
    tap_status(status, unused);
    if (status[0] !== 1'b0)
      fail("MBIST_STATUS done after trst_n abandoned the run");
    `APART_END
  endtask
