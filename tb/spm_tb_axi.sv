// AXI4 subordinate for the spm_cache testbench, with a byte-exact memory
`timescale 1ns/1ps
module spm_tb_axi (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [2:0]   axi_awid,
  input  logic [31:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic [3:0]   axi_awcache,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [2:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [2:0]   axi_arid,
  input  logic [31:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic [3:0]   axi_arcache,
  input  logic [2:0]   axi_arprot,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [2:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Settings, changed by the bench between phases
  int read_latency_min = 2;
  int read_latency_max = 30;
  int write_latency_max = 40;
  int ready_percent = 75;
  int gap_percent = 20;
  bit interleave = 1;
  logic [31:0] slow_low = 32'hFFFF_FFFF;
  logic [31:0] slow_high = 32'h0;
  int slow_cycles = 0;
  logic [31:0] slow_b_low = 32'hFFFF_FFFF;
  logic [31:0] slow_b_high = 32'h0;
  int slow_b_cycles = 0;
  // Every response other than OKAY is an error, EXOKAY included.
  logic [1:0] error_response = SLVERR;

  // Late B mode (+axi_late_b): a write reaches memory only when its B is sent, and B delays
  // reach late_b_max cycles, so any access that the block orders before a B sees stale memory.
  bit late_b = 0;
  int late_b_max = 480;
  int late_b_percent = 50;
  string label = "";

  initial
    late_b = $test$plusargs("axi_late_b");

  // Error ranges (byte addresses, inclusive)
  localparam int MAX_RANGES = 8;
  logic [31:0] error_low [MAX_RANGES];
  logic [31:0] error_high [MAX_RANGES];
  logic [1:0] error_kind [MAX_RANGES];
  int error_count = 0;

  // Memory, one entry per 32-byte half-line
  logic [255:0] memory [logic [26:0]];
  bit pinned [logic [25:0]];

  // Activity counts
  int fills = 0;
  int writebacks = 0;
  int uncached_reads = 0;
  int uncached_writes = 0;
  int read_errors = 0;
  int write_errors = 0;
  int reads_of_line [logic [25:0]];
  int writes_of_line [logic [25:0]];
  logic [25:0] writeback_order [$];
  // Cycles of the last read of each line: its AR handshake and its last R beat
  longint unsigned read_issued [logic [25:0]];
  longint unsigned read_done [logic [25:0]];
  int violations = 0;
  string run_name = "";
  longint unsigned cycle = 0;
  logic [31:0] seed = 32'h1234_5678;

  function automatic logic [31:0] random32();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic logic [255:0] default_half(logic [26:0] half_address);
    logic [255:0] value;
    for (int k = 0; k < 8; k++) begin
      logic [31:0] word;
      word = {2'b00, half_address, 3'(k)};
      value[32*k +: 32] = (word * 32'h9E37_79B1) ^ 32'h5A5A_5A5A;
    end
    return value;
  endfunction

  function automatic logic [255:0] read_half(logic [26:0] half_address);
    if (memory.exists(half_address))
      return memory[half_address];
    return default_half(half_address);
  endfunction

  function automatic void write_half(logic [26:0] half_address, logic [255:0] data, logic [31:0] strobe);
    logic [255:0] value;
    value = read_half(half_address);
    for (int i = 0; i < 32; i++)
      if (strobe[i])
        value[8*i +: 8] = data[8*i +: 8];
    memory[half_address] = value;
  endfunction

  function automatic bit in_error(logic [31:0] low, logic [31:0] high, bit write);
    for (int k = 0; k < error_count; k++)
      if (error_kind[k][write] && error_low[k] <= high && low <= error_high[k])
        return 1;
    return 0;
  endfunction

  function automatic void add_error(logic [31:0] low, logic [31:0] high, bit read, bit write);
    error_low[error_count] = low;
    error_high[error_count] = high;
    error_kind[error_count] = {write, read};
    error_count++;
  endfunction

  function automatic void clear_errors();
    error_count = 0;
  endfunction

  function automatic void violation(string text);
    violations++;
    if (label.len() > 0)
      $display("BENCH ERROR run %s cycle %0d: AXI %s (case %s)", run_name, cycle, text, label);
    else
      $display("BENCH ERROR run %s cycle %0d: AXI %s", run_name, cycle, text);
  endfunction

  // Outstanding transactions
  localparam int IDS = 8;
  bit read_busy [IDS];
  bit write_busy [IDS];
  int read_beats [IDS];
  int read_sent [IDS];
  longint unsigned read_ready_at [IDS];
  logic [25:0] read_line [IDS];
  logic [255:0] read_data [IDS][2];
  logic [1:0] read_resp [IDS][2];

  // Write address queue and write data queue, which may run ahead of it
  logic [255:0] w_data_q [$];
  logic [31:0] w_strb_q [$];
  logic w_last_q [$];

  logic [2:0] aw_id_q [$];
  logic [31:0] aw_address_q [$];
  logic [7:0] aw_len_q [$];
  longint unsigned aw_cycle_q [$];

  // Writes whose data is in, one queue per ID so that each ID answers in order
  typedef struct packed {
    logic [31:0] address;
    logic [7:0] len;
    logic [1:0] resp;
    logic [63:0] ready_at;
    logic [63:0] aw_cycle;
    logic [1:0][31:0] strobe;
    logic [1:0][255:0] data;
  } write_t;

  write_t b_queue [IDS][$];
  int lines_in_write [logic [25:0]];
  // Cycle of the last B sent for each line, with the AW cycle of its write
  longint unsigned b_sent [logic [25:0]];
  longint unsigned b_sent_aw [logic [25:0]];
  // Address of the write whose B is on the bus
  logic [31:0] b_offered_address [IDS];

  int current_read = -1;

  // The model stays in reset until rst_n has been asserted once, so that the random outputs of
  // a gate-level design before its reset are neither judged nor stored.
  bit reset_seen = 0;

  always @(negedge rst_n)
    reset_seen = 1;

  // Ordering rule broken by an access of a line whose write has not had its B yet
  function automatic string rule_name(bit read, logic [7:0] len, logic [2:0] write_id);
    if (!read)
      return "no write of a line before the B of its earlier write";
    if (write_id == 3'd3)
      return len == 8'd1 ? "refill after an eviction waits for the writeback's B"
                         : "uncached access after an eviction waits for the writeback's B";
    return len == 8'd1 ? "fill after an uncached store waits for the store's B"
                       : "uncached access after an uncached store waits for the store's B";
  endfunction

  // A write of the line whose AW came before a cycle and whose B had not been sent at the current
  // edge. A B taken at this very edge still counts, whichever process runs first, because the
  // block cannot have seen it yet.
  function automatic bit write_open(logic [25:0] line, longint unsigned limit, output logic [2:0] id,
                                    output longint unsigned aw_cycle);
    for (int k = 0; k < aw_id_q.size(); k++)
      if (aw_address_q[k][31:6] == line && aw_cycle_q[k] < limit) begin
        id = aw_id_q[k];
        aw_cycle = aw_cycle_q[k];
        return 1;
      end
    for (int w = 0; w < IDS; w++)
      for (int k = 0; k < b_queue[w].size(); k++)
        if (b_queue[w][k].address[31:6] == line && b_queue[w][k].aw_cycle < limit) begin
          id = 3'(w);
          aw_cycle = b_queue[w][k].aw_cycle;
          return 1;
        end
    if (b_sent.exists(line) && b_sent[line] == cycle && b_sent_aw[line] < limit) begin
      id = axi_bid;
      aw_cycle = b_sent_aw[line];
      return 1;
    end
    return 0;
  endfunction

  // Writebacks whose AW came at or after a cycle and whose B has not been sent
  function automatic int writebacks_open_from(longint unsigned from, output logic [25:0] line);
    int count;
    count = 0;
    for (int k = 0; k < aw_id_q.size(); k++)
      if (aw_id_q[k] == 3'd3 && aw_cycle_q[k] >= from) begin
        if (count == 0)
          line = aw_address_q[k][31:6];
        count++;
      end
    for (int k = 0; k < b_queue[3].size(); k++)
      if (b_queue[3][k].aw_cycle >= from) begin
        if (count == 0)
          line = b_queue[3][k].address[31:6];
        count++;
      end
    return count;
  endfunction

  function automatic void check_fields(string channel, logic [2:0] id, logic [31:0] address, logic [7:0] len,
                                       logic [2:0] size, logic [1:0] burst, logic [3:0] cache, logic [2:0] prot);
    logic [2:0] write_id;
    longint unsigned aw_cycle;
    if (size != 3'd5 || burst != 2'b01 || cache != 4'b0011 || prot != 3'b000)
      violation($sformatf("%s id %0d: size %0d burst %0d cache %b prot %b", channel, id, size, burst, cache, prot));
    if (len > 8'd1)
      violation($sformatf("%s id %0d: len %0d", channel, id, len));
    if (len == 8'd1 && address[5:0] != 6'd0)
      violation($sformatf("%s id %0d: line burst at unaligned address %h", channel, id, address));
    if (len == 8'd0 && address[4:0] != 5'd0)
      violation($sformatf("%s id %0d: unaligned address %h", channel, id, address));
    if (read_busy[id] || write_busy[id])
      violation($sformatf("%s id %0d issued while that id is outstanding", channel, id));
    if (pinned.exists(address[31:6]))
      violation($sformatf("%s id %0d to pinned line %h", channel, id, address));
    if (write_open(address[31:6], cycle + 1, write_id, aw_cycle))
      violation($sformatf("%s id %0d to line %h while its write of id %0d (AW at cycle %0d) awaits B: rule '%s'",
                          channel, id, address, write_id, aw_cycle, rule_name(channel == "AR", len, write_id)));
  endfunction

  function automatic int latency(logic [31:0] address, bit b);
    if (!b && address >= slow_low && address <= slow_high)
      return slow_cycles;
    if (b && address >= slow_b_low && address <= slow_b_high)
      return slow_b_cycles;
    if (b && late_b)
      return chance(late_b_percent) ? random_range(41, late_b_max) : random_range(1, 40);
    return b ? random_range(1, write_latency_max) : random_range(read_latency_min, read_latency_max);
  endfunction

  // Both channel groups run from one process, reads first: an AR taken at the edge of a B was sent
  // before the block saw that B, so it reads memory as it stood before the B.
  always @(posedge clk) begin
    read_channels();
    write_channels();
  end

  task automatic read_channels();
    if (!rst_n || !reset_seen) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
      axi_rid <= '0;
      axi_rdata <= {8{32'hBAD0_BAD0}};
      axi_rresp <= OKAY;
      current_read = -1;
      for (int id = 0; id < IDS; id++)
        read_busy[id] = 0;
    end else begin
      if (axi_arvalid && axi_arready) begin
        logic [2:0] id;
        id = axi_arid;
        check_fields("AR", id, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot);
        if (axi_arlen == 8'd1 && id > 3'd2)
          violation($sformatf("AR line fill on id %0d", id));
        if (axi_arlen == 8'd0 && id < 3'd4)
          violation($sformatf("AR single beat on id %0d", id));
        read_busy[id] = 1;
        read_line[id] = axi_araddr[31:6];
        read_issued[axi_araddr[31:6]] = cycle;
        read_beats[id] = int'(axi_arlen) + 1;
        read_sent[id] = 0;
        read_ready_at[id] = cycle + longint'(latency(axi_araddr, 0));
        for (int beat = 0; beat < 2; beat++) begin
          logic [31:0] beat_address;
          beat_address = axi_araddr + 32'(32 * beat);
          read_data[id][beat] = read_half(beat_address[31:5]);
          read_resp[id][beat] = in_error(beat_address, beat_address + 31, 0) ? error_response : OKAY;
          if (read_resp[id][beat] != OKAY)
            read_data[id][beat] = {8{32'hDEAD_BEEF}};
        end
        if (reads_of_line.exists(axi_araddr[31:6]))
          reads_of_line[axi_araddr[31:6]]++;
        else
          reads_of_line[axi_araddr[31:6]] = 1;
        if (axi_arlen == 8'd1)
          fills++;
        else
          uncached_reads++;
      end
      axi_arready <= chance(ready_percent);

      if (axi_rvalid && axi_rready) begin
        read_sent[current_read]++;
        if (read_resp[current_read][read_sent[current_read] - 1] != OKAY)
          read_errors++;
        if (read_sent[current_read] == read_beats[current_read]) begin
          read_done[read_line[current_read]] = cycle;
          read_busy[current_read] = 0;
          current_read = -1;
        end else if (interleave) begin
          current_read = -1;
        end
      end
      if (!axi_rvalid || axi_rready) begin
        if (current_read < 0) begin
          int candidates [$];
          candidates.delete();
          for (int id = 0; id < IDS; id++)
            if (read_busy[id] && read_ready_at[id] <= cycle)
              candidates.push_back(id);
          if (candidates.size() > 0)
            current_read = candidates[random_range(0, candidates.size() - 1)];
        end
        if (current_read >= 0 && !chance(gap_percent)) begin
          int beat;
          beat = read_sent[current_read];
          axi_rvalid <= 1'b1;
          axi_rid <= 3'(current_read);
          axi_rdata <= read_data[current_read][beat];
          axi_rresp <= read_resp[current_read][beat];
          axi_rlast <= beat == read_beats[current_read] - 1;
        end else begin
          axi_rvalid <= 1'b0;
          axi_rdata <= {8{32'hBAD0_BAD0}};
          axi_rlast <= 1'b0;
        end
      end
    end
  endtask

  function automatic void commit(write_t write);
    for (int beat = 0; beat <= int'(write.len); beat++) begin
      logic [31:0] beat_address;
      beat_address = write.address + 32'(32 * beat);
      write_half(beat_address[31:5], write.data[beat], write.strobe[beat]);
    end
  endfunction

  task automatic write_channels();
    if (!rst_n || !reset_seen) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bid <= '0;
      axi_bresp <= OKAY;
      aw_id_q.delete();
      aw_address_q.delete();
      aw_len_q.delete();
      aw_cycle_q.delete();
      w_data_q.delete();
      w_strb_q.delete();
      w_last_q.delete();
      lines_in_write.delete();
      for (int id = 0; id < IDS; id++) begin
        write_busy[id] = 0;
        b_queue[id].delete();
      end
    end else begin
      if (axi_awvalid && axi_awready) begin
        check_fields("AW", axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot);
        if (axi_awlen == 8'd1 && axi_awid != 3'd3)
          violation($sformatf("AW line writeback on id %0d", axi_awid));
        if (axi_awlen == 8'd0 && axi_awid < 3'd4)
          violation($sformatf("AW single beat on id %0d", axi_awid));
        write_busy[axi_awid] = 1;
        aw_id_q.push_back(axi_awid);
        aw_address_q.push_back(axi_awaddr);
        aw_len_q.push_back(axi_awlen);
        aw_cycle_q.push_back(cycle);
        if (lines_in_write.exists(axi_awaddr[31:6]))
          lines_in_write[axi_awaddr[31:6]]++;
        else
          lines_in_write[axi_awaddr[31:6]] = 1;
        if (writes_of_line.exists(axi_awaddr[31:6]))
          writes_of_line[axi_awaddr[31:6]]++;
        else
          writes_of_line[axi_awaddr[31:6]] = 1;
        if (axi_awlen == 8'd1) begin
          writebacks++;
          writeback_order.push_back(axi_awaddr[31:6]);
        end else begin
          uncached_writes++;
        end
      end
      if (axi_wvalid && axi_wready) begin
        w_data_q.push_back(axi_wdata);
        w_strb_q.push_back(axi_wstrb);
        w_last_q.push_back(axi_wlast);
      end
      axi_awready <= chance(ready_percent);
      axi_wready <= chance(ready_percent);

      // A write's data is complete once its address and all its beats are in. Memory takes it
      // then, or in late B mode when its B is sent.
      if (aw_id_q.size() > 0 && w_data_q.size() > int'(aw_len_q[0])) begin
        logic [2:0] id;
        write_t write;
        bit failed;
        write = '0;
        id = aw_id_q.pop_front();
        write.address = aw_address_q.pop_front();
        write.len = aw_len_q.pop_front();
        write.aw_cycle = 64'(aw_cycle_q.pop_front());
        failed = in_error(write.address, write.address + 32'(32 * (int'(write.len) + 1) - 1), 1);
        for (int beat = 0; beat <= int'(write.len); beat++) begin
          logic last;
          write.data[beat] = w_data_q.pop_front();
          write.strobe[beat] = w_strb_q.pop_front();
          last = w_last_q.pop_front();
          if (last != (beat == int'(write.len)))
            violation($sformatf("W id %0d beat %0d: wlast %0d", id, beat, last));
          if (write.len == 8'd1 && write.strobe[beat] != 32'hFFFF_FFFF)
            violation($sformatf("W writeback beat %0d: wstrb %h", beat, write.strobe[beat]));
        end
        if (failed)
          write_errors++;
        else if (!late_b)
          commit(write);
        write.resp = failed ? error_response : OKAY;
        write.ready_at = 64'(cycle + longint'(latency(write.address, 1)));
        b_queue[id].push_back(write);
      end

      if (axi_bvalid && axi_bready) begin
        write_t write;
        write = b_queue[axi_bid].pop_front();
        if (late_b && write.resp == OKAY)
          commit(write);
        write_busy[axi_bid] = b_queue[axi_bid].size() > 0;
        foreach (aw_id_q[k])
          if (aw_id_q[k] == axi_bid)
            write_busy[axi_bid] = 1;
        lines_in_write[write.address[31:6]]--;
        b_sent[write.address[31:6]] = cycle;
        b_sent_aw[write.address[31:6]] = write.aw_cycle;
        axi_bvalid <= 1'b0;
      end else if (!axi_bvalid) begin
        // Any ID whose oldest write is due may answer, so B responses pass each other across IDs.
        int candidates [$];
        candidates.delete();
        for (int id = 0; id < IDS; id++)
          if (b_queue[id].size() > 0 && longint'(b_queue[id][0].ready_at) <= cycle)
            candidates.push_back(id);
        if (candidates.size() > 0 && !chance(gap_percent)) begin
          int id;
          id = candidates[random_range(0, candidates.size() - 1)];
          axi_bvalid <= 1'b1;
          axi_bid <= 3'(id);
          axi_bresp <= b_queue[id][0].resp;
          b_offered_address[id] = b_queue[id][0].address;
        end
      end
    end
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // A fresh memory and the first settings, for the next test of a run. Violations are kept.
  function automatic void restart();
    read_latency_min = 2;
    read_latency_max = 30;
    write_latency_max = 40;
    ready_percent = 75;
    gap_percent = 20;
    interleave = 1;
    slow_low = 32'hFFFF_FFFF;
    slow_high = 32'h0;
    slow_cycles = 0;
    slow_b_low = 32'hFFFF_FFFF;
    slow_b_high = 32'h0;
    slow_b_cycles = 0;
    error_response = SLVERR;
    error_count = 0;
    seed = 32'h1234_5678;
    memory.delete();
    pinned.delete();
    fills = 0;
    writebacks = 0;
    uncached_reads = 0;
    uncached_writes = 0;
    read_errors = 0;
    write_errors = 0;
    reads_of_line.delete();
    writes_of_line.delete();
    writeback_order.delete();
    read_issued.delete();
    read_done.delete();
    b_sent.delete();
    b_sent_aw.delete();
    late_b_max = 480;
    late_b_percent = 50;
    label = "";
  endfunction

  function automatic int outstanding();
    int count;
    count = aw_id_q.size() + w_data_q.size();
    for (int id = 0; id < IDS; id++)
      count += int'(read_busy[id]) + b_queue[id].size() + int'(write_busy[id]);
    return count;
  endfunction

endmodule
