// Probe of the TAP registers and the BIST window, a second top beside the testbench. It reaches inside the
// design, which the bench itself must not, so it is kept out of the bench's files. A netlist run defines
// PROBE_START and PROBE_INSTRUCTION in a header written from the netlist; the RTL names are the default.
`ifndef PROBE_START
`define PROBE_START spm_cache_tb.dut.u_tap.start
`endif
`ifndef PROBE_INSTRUCTION
`define PROBE_INSTRUCTION spm_cache_tb.dut.u_tap.instruction
`endif

// Writes at the macro pins, which keep their names in a netlist
module spm_tb_bank_watch (
  input wire clk,
  input wire ce_in,
  input wire we_in
);
  always @(posedge clk)
    if (ce_in === 1'b1 && we_in === 1'b1)
      spm_tb_probe.bank_written();
endmodule

module spm_tb_tag_watch (
  input wire        wclk,
  input wire        wen_in,
  input wire [5:0]  waddr_in,
  input wire [63:0] wdata_in,
  input wire [63:0] wmask_in
);
  always @(posedge wclk)
    if (wen_in === 1'b1)
      spm_tb_probe.tag_written(waddr_in, wdata_in === 64'h0 && wmask_in === {64{1'b1}});
endmodule

module spm_tb_probe;

  bind fakeram_256x128 spm_tb_bank_watch u_probe_watch (.clk(clk), .ce_in(ce_in), .we_in(we_in));
  bind fakeregfile_64x64 spm_tb_tag_watch u_probe_watch (.wclk(wclk), .wen_in(wen_in), .waddr_in(waddr_in),
                                                         .wdata_in(wdata_in), .wmask_in(wmask_in));

  wire start = `PROBE_START;
  wire [3:0] instruction = `PROBE_INSTRUCTION;

  // TAP registers against the bench's reference TAP. A change is judged at the time it happens, and
  // the value 1 ns after every TCK edge and trst_n assertion.
  localparam int START = 0;
  localparam int INSTRUCTION = 1;
  string register_names [2] = '{"MBIST_CTRL.start", "the instruction"};
  string allowed_text [2] = '{"in Update-DR with MBIST_CTRL selected", "in Update-IR"};
  int changes [2] = '{0, 0};
  int wrong_edges [2] = '{0, 0};
  int wrong_values [2] = '{0, 0};

  function automatic string state_text(int state);
    string names [16] = '{"Test-Logic-Reset", "Run-Test/Idle", "Select-DR-Scan", "Capture-DR", "Shift-DR",
                          "Exit1-DR", "Pause-DR", "Exit2-DR", "Update-DR", "Select-IR-Scan", "Capture-IR",
                          "Shift-IR", "Exit1-IR", "Pause-IR", "Exit2-IR", "Update-IR"};
    return names[state];
  endfunction

  function automatic string edge_text(realtime at);
    if (at == spm_cache_tb.model_fall_time)
      return $sformatf("the falling TCK edge at %0.3f ns in %s", at, state_text(spm_cache_tb.model_state));
    if (at == spm_cache_tb.model_rise_time)
      return $sformatf("the rising TCK edge at %0.3f ns leaving %s", at,
                       state_text(spm_cache_tb.model_state_before_rise));
    return $sformatf("%0.3f ns, at no TCK edge", at);
  endfunction

  function automatic string value_text(int register, logic [3:0] value);
    return register == START ? $sformatf("%b", value[0]) : $sformatf("%b", value);
  endfunction

  function automatic void judge_change(int register, logic [3:0] value, realtime allowed_time);
    if (!spm_cache_tb.tap_reset_seen)
      return;
    changes[register]++;
    if (spm_cache_tb.trst_n !== 1'b1 || $realtime == allowed_time)
      return;
    wrong_edges[register]++;
    if (wrong_edges[register] == 1)
      spm_cache_tb.fail($sformatf("%s changed to %s at %s; it may change only on the falling TCK edge %s or in Test-Logic-Reset, or with trst_n",
                                  register_names[register], value_text(register, value), edge_text($realtime),
                                  allowed_text[register]));
  endfunction

  always @(start)
    judge_change(START, {3'b0, start}, spm_cache_tb.start_update_time);

  always @(instruction)
    judge_change(INSTRUCTION, instruction, spm_cache_tb.instruction_update_time);

  function automatic void judge_value(int register, logic [3:0] value, logic [3:0] expected, realtime at);
    if (value === expected)
      return;
    wrong_values[register]++;
    if (wrong_values[register] == 1)
      spm_cache_tb.fail($sformatf("%s is %s 1 ns after %s, expected %s", register_names[register],
                                  value_text(register, value), edge_text(at), value_text(register, expected)));
  endfunction

  always @(spm_cache_tb.tck or negedge spm_cache_tb.trst_n) begin
    realtime at;
    at = $realtime;
    #1;
    if (spm_cache_tb.tap_reset_seen) begin
      judge_value(START, {3'b0, start}, {3'b0, spm_cache_tb.model_start}, at);
      judge_value(INSTRUCTION, instruction, spm_cache_tb.model_instruction, at);
    end
  end

  // BIST window. From START_CROSSING_CYCLES core cycles after the falling TCK edge in Update-DR that raises
  // start, no port may be ready or take a request at any clk edge up to and including the last write of the
  // tag sweep after the march. The march may begin only once every request, descriptor and AXI transaction
  // accepted before has been answered. A start that falls before the march ends the window there, and
  // rst_n ends it at its assertion.
  bit armed = 0;
  bit window_open = 0;
  bit march_seen = 0;
  realtime window_start;
  longint window_from_ps;
  longint window_until_ps;
  int window_misses;
  int window_first_cycle;
  logic [63:0] sweep_words;
  int windows = 0;
  int windows_closed = 0;
  int edges_judged = 0;
  int marches = 0;

  // Writes at the last rising clk edge, collected from the macro watchers
  int edge_banks = 0;
  int edge_zero_tags = 0;
  logic [63:0] edge_zero_words = '0;

  function automatic void bank_written();
    edge_banks++;
  endfunction

  function automatic void tag_written(logic [5:0] word, bit zero);
    if (zero) begin
      edge_zero_tags++;
      edge_zero_words[word] = 1'b1;
    end
  endfunction

  // Pins at the last rising clk edge, and the transfers still unanswered before it
  realtime edge_time;
  int edge_cycle;
  logic [2:0] edge_ready;
  logic [2:0] edge_taken;
  int open_requests [2] = '{0, 0};
  int open_descriptors = 0;
  int open_reads = 0;
  int open_writes = 0;
  string open_before;
  int open_count_before;

  always @(posedge spm_cache_tb.clk) begin
    edge_time = $realtime;
    edge_cycle = int'(spm_cache_tb.cycle);
    edge_ready = {spm_cache_tb.dsc_ready === 1'b1, spm_cache_tb.req_ready[1] === 1'b1,
                  spm_cache_tb.req_ready[0] === 1'b1};
    edge_taken = edge_ready & {spm_cache_tb.dsc_valid === 1'b1, spm_cache_tb.req_valid[1] === 1'b1,
                               spm_cache_tb.req_valid[0] === 1'b1};
    open_count_before = open_requests[0] + open_requests[1] + open_descriptors + open_reads + open_writes;
    open_before = $sformatf("ls0 %0d, ls1 %0d, descriptors %0d, AXI reads %0d, AXI writes %0d", open_requests[0],
                            open_requests[1], open_descriptors, open_reads, open_writes);
    if (spm_cache_tb.rst_n !== 1'b1) begin
      open_requests = '{0, 0};
      open_descriptors = 0;
      open_reads = 0;
      open_writes = 0;
      armed = 0;
    end else begin
      for (int port = 0; port < 2; port++)
        open_requests[port] += int'(edge_taken[port]) - int'(spm_cache_tb.rsp_valid[port] === 1'b1);
      open_descriptors += int'(edge_taken[2]) - int'(spm_cache_tb.dsc_done_valid === 1'b1);
      open_reads += int'(spm_cache_tb.axi_arvalid === 1'b1 && spm_cache_tb.axi_arready === 1'b1)
                  - int'(spm_cache_tb.axi_rvalid === 1'b1 && spm_cache_tb.axi_rready === 1'b1
                         && spm_cache_tb.axi_rlast === 1'b1);
      open_writes += int'(spm_cache_tb.axi_awvalid === 1'b1 && spm_cache_tb.axi_awready === 1'b1)
                   - int'(spm_cache_tb.axi_bvalid === 1'b1 && spm_cache_tb.axi_bready === 1'b1);
      if (spm_cache_tb.model_start === 1'b0)
        armed = 1;
    end
  end

  function automatic longint picoseconds(realtime at);
    return longint'(at * 1000.0);
  endfunction

  always @(spm_cache_tb.model_start) begin
    if (spm_cache_tb.model_start === 1'b1) begin
      if (armed && spm_cache_tb.rst_n === 1'b1 && !window_open) begin
        window_open = 1;
        march_seen = 0;
        window_start = $realtime;
        window_from_ps = picoseconds($realtime) + picoseconds(spm_cache_tb.START_CROSSING_CYCLES * spm_cache_tb.period_ns);
        window_until_ps = -1;
        window_misses = 0;
        windows++;
      end
    end else if (window_open && !march_seen && window_until_ps < 0) begin
      window_until_ps = picoseconds($realtime);
    end
  end

  always @(negedge spm_cache_tb.rst_n)
    if (window_open && window_until_ps < 0)
      window_until_ps = picoseconds($realtime);

  function automatic void close_window(string how);
    $display("probe: BIST window from the start at %0.3f ns, judged from %0d core cycles after it to %s at cycle %0d: %0d edges with a port ready",
             window_start, spm_cache_tb.START_CROSSING_CYCLES, how, edge_cycle, window_misses);
    window_open = 0;
    windows_closed++;
  endfunction

  always @(negedge spm_cache_tb.clk) begin
    if (window_open && window_until_ps >= 0 && picoseconds(edge_time) > window_until_ps) begin
      close_window("the fall of start or rst_n");
    end else if (window_open) begin
      if (picoseconds(edge_time) > window_from_ps) begin
        edges_judged++;
        if (edge_ready != 3'b000) begin
          window_misses++;
          if (window_misses == 1)
            spm_cache_tb.fail($sformatf("BIST window from the start's Update-DR at %0.3f ns: ready %b (dsc, ls1, ls0), taken %b at cycle %0d, %0.1f core cycles after the update",
                                        window_start, edge_ready, edge_taken, edge_cycle,
                                        (edge_time - window_start) / spm_cache_tb.period_ns));
        end
      end
      if (edge_banks == 8) begin
        if (!march_seen) begin
          marches++;
          if (open_count_before != 0)
            spm_cache_tb.fail($sformatf("BIST from the start at %0.3f ns: the march began at cycle %0d with transfers unanswered (%s)",
                                        window_start, edge_cycle, open_before));
        end
        march_seen = 1;
        sweep_words = '0;
      end else if (march_seen && edge_banks == 0 && edge_zero_tags == 4 && $onehot(edge_zero_words)) begin
        sweep_words |= edge_zero_words;
        if (edge_zero_words[63]) begin
          if (sweep_words != {64{1'b1}})
            spm_cache_tb.fail($sformatf("BIST from the start at %0.3f ns: the sweep ended at cycle %0d without writing every tag word (%h)",
                                        window_start, edge_cycle, sweep_words));
          close_window("the last write of the sweep");
        end
      end
    end
    edge_banks = 0;
    edge_zero_tags = 0;
    edge_zero_words = '0;
  end

  final begin
    if (window_open) begin
      $display("BENCH ERROR probe: the BIST window from the start at %0.3f ns never closed (no sweep after the march)",
               window_start);
      $error("probe: BIST window open at the end of the run");
    end
    $display("PROBE start %0d changes judged, %0d at a wrong edge, %0d wrong values; instruction %0d changes judged, %0d at a wrong edge, %0d wrong values; BIST windows %0d opened, %0d closed, %0d marches, %0d clk edges judged",
             changes[START], wrong_edges[START], wrong_values[START], changes[INSTRUCTION], wrong_edges[INSTRUCTION],
             wrong_values[INSTRUCTION], windows, windows_closed, marches, edges_judged);
  end

endmodule
