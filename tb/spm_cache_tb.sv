// Self-checking top-level testbench of spm_cache
`timescale 1ns/1ps

// Test bodies
// In Verilator's C++ every task is inlined into the process that calls it, which put all the tests into
// one function of about 159,000 lines that took the compiler over 15 minutes. Under Verilator each test
// body is therefore wrapped in a fork, which it emits as a function of its own, and the caller waits at
// the join as it would for a plain call. Other simulators get a plain block, because the standard leaves
// open when a forked body starts within its time step. test_ecc_stuck keeps a plain body, since a fork
// may not hold a return. A comment line must not start with the word Verilator, which reads it as a pragma.
`ifdef VERILATOR
`define APART_BEGIN fork begin
`define APART_END end join
`else
`define APART_BEGIN begin
`define APART_END end
`endif

module spm_cache_tb;

  // Clocks
  real period_ns = 1.176;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tck = 1'b0;
  bit tck_enable = 1;
  bit cfg_clk_enable = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  always #(period_ns / 2.0) clk = ~clk;

  initial begin
    #0.37;
    forever begin
      #2.5;
      if (cfg_clk_enable)
        cfg_clk = ~cfg_clk;
    end
  end

  initial begin
    #3.1;
    forever begin
      #20;
      tck = tck_enable ? ~tck : 1'b0;
    end
  end

  // Design under test
  logic rst_n;
  logic [1:0] req_valid;
  logic [1:0] req_ready;
  logic [1:0] req_write;
  logic [26:0] req_addr [2];
  logic [255:0] req_wdata [2];
  logic [31:0] req_wstrb [2];
  logic [1:0] rsp_valid;
  logic [255:0] rsp_rdata [2];
  logic [1:0] rsp_error;

  logic axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_wlast, axi_bvalid, axi_bready;
  logic axi_arvalid, axi_arready, axi_rvalid, axi_rready, axi_rlast;
  logic [2:0] axi_awid, axi_bid, axi_arid, axi_rid;
  logic [31:0] axi_awaddr, axi_araddr, axi_wstrb;
  logic [7:0] axi_awlen, axi_arlen;
  logic [2:0] axi_awsize, axi_arsize, axi_awprot, axi_arprot;
  logic [1:0] axi_awburst, axi_arburst, axi_bresp, axi_rresp;
  logic [3:0] axi_awcache, axi_arcache;
  logic [255:0] axi_wdata, axi_rdata;

  logic dsc_valid, dsc_ready, dsc_done_valid;
  logic [63:0] dsc_data;
  logic [9:0] dsc_done_id;
  logic [2:0] dsc_done_status;

  logic cfg_rst_n, cfg_req, cfg_ack, cfg_write;
  logic [5:0] cfg_addr;
  logic [31:0] cfg_wdata, cfg_rdata;

  logic trst_n, tms, tdi, tdo;
  logic [15:0] scan_in, scan_out;
  logic scan_en, test_mode;

  spm_cache dut (
    .clk(clk), .rst_n(rst_n),
    .ls0_req_valid(req_valid[0]), .ls0_req_ready(req_ready[0]), .ls0_req_write(req_write[0]),
    .ls0_req_addr(req_addr[0]), .ls0_req_wdata(req_wdata[0]), .ls0_req_wstrb(req_wstrb[0]),
    .ls0_rsp_valid(rsp_valid[0]), .ls0_rsp_rdata(rsp_rdata[0]), .ls0_rsp_error(rsp_error[0]),
    .ls1_req_valid(req_valid[1]), .ls1_req_ready(req_ready[1]), .ls1_req_write(req_write[1]),
    .ls1_req_addr(req_addr[1]), .ls1_req_wdata(req_wdata[1]), .ls1_req_wstrb(req_wstrb[1]),
    .ls1_rsp_valid(rsp_valid[1]), .ls1_rsp_rdata(rsp_rdata[1]), .ls1_rsp_error(rsp_error[1]),
    .axi_awvalid(axi_awvalid), .axi_awready(axi_awready), .axi_awid(axi_awid), .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen), .axi_awsize(axi_awsize), .axi_awburst(axi_awburst), .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot), .axi_wvalid(axi_wvalid), .axi_wready(axi_wready), .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb), .axi_wlast(axi_wlast), .axi_bvalid(axi_bvalid), .axi_bready(axi_bready),
    .axi_bid(axi_bid), .axi_bresp(axi_bresp), .axi_arvalid(axi_arvalid), .axi_arready(axi_arready),
    .axi_arid(axi_arid), .axi_araddr(axi_araddr), .axi_arlen(axi_arlen), .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst), .axi_arcache(axi_arcache), .axi_arprot(axi_arprot), .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready), .axi_rid(axi_rid), .axi_rdata(axi_rdata), .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .dsc_valid(dsc_valid), .dsc_ready(dsc_ready), .dsc_data(dsc_data), .dsc_done_valid(dsc_done_valid),
    .dsc_done_id(dsc_done_id), .dsc_done_status(dsc_done_status),
    .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n), .cfg_req(cfg_req), .cfg_ack(cfg_ack), .cfg_write(cfg_write),
    .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata), .cfg_rdata(cfg_rdata),
    .tck(tck), .trst_n(trst_n), .tms(tms), .tdi(tdi), .tdo(tdo),
    .scan_in(scan_in), .scan_out(scan_out), .scan_en(scan_en), .test_mode(test_mode)
  );

  spm_tb_axi u_axi (
    .clk(clk), .rst_n(rst_n),
    .axi_awvalid(axi_awvalid), .axi_awready(axi_awready), .axi_awid(axi_awid), .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen), .axi_awsize(axi_awsize), .axi_awburst(axi_awburst), .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot), .axi_wvalid(axi_wvalid), .axi_wready(axi_wready), .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb), .axi_wlast(axi_wlast), .axi_bvalid(axi_bvalid), .axi_bready(axi_bready),
    .axi_bid(axi_bid), .axi_bresp(axi_bresp), .axi_arvalid(axi_arvalid), .axi_arready(axi_arready),
    .axi_arid(axi_arid), .axi_araddr(axi_araddr), .axi_arlen(axi_arlen), .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst), .axi_arcache(axi_arcache), .axi_arprot(axi_arprot), .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready), .axi_rid(axi_rid), .axi_rdata(axi_rdata), .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast)
  );

  // Register map
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_CTRL = 6'h01;
  localparam logic [5:0] REG_ECC_INJECT = 6'h02;
  localparam logic [5:0] REG_ECC_CORR_CNT = 6'h03;
  localparam logic [5:0] REG_ECC_UNCORR_CNT = 6'h04;
  localparam logic [5:0] REG_ECC_LAST = 6'h05;
  localparam logic [5:0] REG_DSC_ERR_CNT = 6'h06;
  localparam logic [5:0] REG_LS0_HIT_CNT = 6'h07;
  localparam logic [5:0] REG_LS0_MISS_CNT = 6'h08;
  localparam logic [5:0] REG_LS1_HIT_CNT = 6'h09;
  localparam logic [5:0] REG_LS1_MISS_CNT = 6'h0A;
  localparam logic [5:0] REG_MAINT = 6'h0B;
  localparam logic [5:0] REG_STATUS = 6'h0C;
  localparam logic [5:0] REG_WB_ERR_CNT = 6'h0D;

  localparam logic [1:0] OP_FETCH = 2'd0;
  localparam logic [1:0] OP_LOCK = 2'd1;
  localparam logic [1:0] OP_PIN = 2'd2;
  localparam logic [1:0] OP_RELEASE = 2'd3;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h3535_0001;

  localparam logic [31:0] PENDING = 32'hFFFF_FFFF;
  localparam int REQUEST_TIMEOUT = 20000;
  localparam int MAX_ERRORS = 5;

  // Run bookkeeping
  string test_name = "random";
  string run_name;
  int errors = 0;
  logic [31:0] cycle = 0;
  logic [31:0] random_state = 32'h2545_F491;

  // Gate simulation starts every flop at a random value, so a domain's outputs are judged only
  // once its reset has been asserted. The TAP also needs a TCK fall after trst_n to load tdo.
  bit core_reset_seen = 0;
  bit cfg_reset_seen = 0;
  bit tap_reset_seen = 0;
  bit tap_up = 0;

  always @(negedge rst_n)
    core_reset_seen = 1;

  always @(negedge cfg_rst_n)
    cfg_reset_seen = 1;

  always @(negedge trst_n)
    tap_reset_seen = 1;

  always @(negedge tck)
    if (tap_reset_seen)
      tap_up = 1;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // Loop bounds held in variables keep the simulator from unrolling these at every call.
  int words_per_half = 8;
  int bytes_per_half = 32;

  function automatic logic [255:0] random_data();
    logic [255:0] value;
    for (int k = 0; k < words_per_half; k++)
      value[32*k +: 32] = random32();
    return value;
  endfunction

  function automatic void fail(string what);
    errors++;
    $display("BENCH ERROR run %s cycle %0d: %s", run_name, cycle, what);
    if (errors >= MAX_ERRORS)
      finish_run();
  endfunction

  function automatic void finish_run();
    int total;
    total = errors + u_axi.violations;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      // $error as well, so that a simulator's exit status shows the failure
      $display("BENCH FAIL run %s: %0d errors", run_name, total);
      $error("BENCH FAIL run %s", run_name);
    end
    $finish;
  endfunction

  function automatic string pick_text(bit condition, string yes, string no);
    if (condition)
      return yes;
    return no;
  endfunction

  string reset_names [3] = '{"cfg_rst_n", "rst_n", "trst_n"};
  string hold_names [3] = '{"lock", "pin", "maintenance"};

  function automatic void figure(string name, real value);
    $display("FIGURE %s %0.3f", name, value);
  endfunction

  // Address helpers: a line is addr[31:6], a half-line addr[31:5]
  function automatic logic [25:0] line_in_set(int set_index, int tag);
    return 26'(tag * 128 + set_index);
  endfunction

  function automatic logic [26:0] half_of(logic [25:0] line, int half);
    return {line, 1'(half)};
  endfunction

  function automatic logic [255:0] merge(logic [255:0] old_value, logic [255:0] data, logic [31:0] strobe);
    logic [255:0] value;
    value = old_value;
    for (int i = 0; i < bytes_per_half; i++)
      if (strobe[i])
        value[8*i +: 8] = data[8*i +: 8];
    return value;
  endfunction

  function automatic logic [31:0] random_strobe();
    int pick;
    pick = random_range(0, 99);
    if (pick < 50)
      return 32'hFFFF_FFFF;
    if (pick < 60)
      return 32'h0;
    return random32();
  endfunction

  // Port requests
  // Fields are kept on 32-bit boundaries so that copies stay cheap in simulation.
  typedef struct packed {
    logic [31:0] serial;
    logic [31:0] accept_cycle;
    logic [31:0] wstrb;
    logic [27:0] unused_flags;
    logic write;
    logic check_image;
    logic has_expect;
    logic expect_error;
    logic [4:0] unused_address;
    logic [26:0] address;
    logic [255:0] expect_data;
    logic [255:0] wdata;
  } request_t;

  typedef struct packed {
    logic [31:0] serial;
    logic [31:0] accept_cycle;
    logic [31:0] response_cycle;
    logic [31:0] wstrb;
    logic [30:0] unused_port;
    logic port;
    logic [4:0] unused_address;
    logic [26:0] address;
    logic [255:0] wdata;
  } store_event_t;

  request_t send_q [2][$];
  request_t inflight_q [2][$];
  request_t presented [2];
  bit presenting [2];
  logic [31:0] serial_count = 0;

  store_event_t events [$];
  logic [255:0] image [logic [26:0]];
  bit held_line [logic [25:0]];

  int responses [2];
  int error_responses [2];
  int max_latency [2];
  int last_latency [2];
  logic [255:0] last_rdata [2];

  // Random traffic
  bit traffic_on [2];
  int traffic_left [2];
  int idle_percent = 20;
  int store_percent = 50;
  int collide_percent = 0;
  logic [26:0] pool [$];
  logic [26:0] port_pool [2][$];
  bit use_port_pool = 0;

  // BIST bookkeeping for the image
  bit bist_armed = 0;
  int ready_low_run = 0;

  function automatic logic [255:0] image_of(logic [26:0] address);
    if (image.exists(address))
      return image[address];
    return u_axi.read_half(address);
  endfunction

  function automatic void sync_image();
    image.delete();
    events.delete();
    held_line.delete();
    u_axi.pinned.delete();
  endfunction

  function automatic bit store_pending_elsewhere(int port, logic [26:0] address);
    int other;
    other = 1 - port;
    for (int k = 0; k < send_q[other].size(); k++)
      if (send_q[other][k].write && send_q[other][k].address == address)
        return 1;
    for (int k = 0; k < inflight_q[other].size(); k++)
      if (inflight_q[other][k].write && inflight_q[other][k].address == address)
        return 1;
    if (presenting[other] && presented[other].write && presented[other].address == address)
      return 1;
    return 0;
  endfunction

  function automatic request_t make_request(bit write, logic [26:0] address, logic [255:0] wdata,
                                            logic [31:0] wstrb);
    request_t request;
    request = '0;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.wstrb = wstrb;
    request.check_image = 1;
    request.serial = serial_count;
    serial_count++;
    return request;
  endfunction

  // Stream state, one per port
  int stream_left [2] = '{0, 0};
  int stream_step [2];
  int stream_half [2];
  int stream_tag [2];
  bit stream_stores [2];
  bit stream_loads [2];

  function automatic request_t stream_request(int port);
    logic [25:0] line;
    int pair;
    bit write;
    pair = stream_step[port] % 2;
    line = line_in_set(2 * ((stream_step[port] / 2) % 32) + stream_half[port], stream_tag[port]);
    write = stream_stores[port] && (!stream_loads[port] || pair == 1);
    stream_step[port]++;
    return make_request(write, half_of(line, pair), random_data(), 32'hFFFF_FFFF);
  endfunction

  function automatic request_t random_request(int port);
    request_t request;
    logic [26:0] address;
    bit write;
    if (use_port_pool)
      address = port_pool[port][random_range(0, port_pool[port].size() - 1)];
    else if (chance(collide_percent) && presenting[1 - port])
      address = presented[1 - port].address ^ 27'(random_range(0, 1));
    else
      address = pool[random_range(0, pool.size() - 1)];
    write = chance(store_percent);
    if (write && store_pending_elsewhere(port, address))
      write = 0;
    request = make_request(write, address, random_data(), write ? random_strobe() : 32'h0);
    return request;
  endfunction

  function automatic void check_load(int port, request_t request, logic [255:0] data);
    logic [255:0] value;
    logic [255:0] candidates [$];
    int low;
    int high;
    int k;
    bit matched;
    value = image_of(request.address);
    candidates.push_back(value);
    low = 0;
    high = 0;
    k = 0;
    foreach (events[i]) begin
      store_event_t e;
      bit earlier;
      bit possible;
      e = events[i];
      if (e.address != request.address)
        continue;
      k++;
      value = merge(value, e.wdata, e.wstrb);
      candidates.push_back(value);
      earlier = (e.response_cycle != PENDING && e.response_cycle < request.accept_cycle)
            || (int'(e.port) == port && e.accept_cycle < request.accept_cycle);
      possible = e.accept_cycle <= cycle && (int'(e.port) != port || e.accept_cycle < request.accept_cycle);
      if (earlier)
        low = k;
      if (possible)
        high = k;
    end
    if (high < low)
      high = low;
    matched = 0;
    for (int j = low; j <= high; j++)
      if (candidates[j] == data)
        matched = 1;
    if (!matched)
      fail($sformatf("port %0d load of %h (accepted at %0d) returned %h, expected %h%s", port,
                     {request.address, 5'b0}, request.accept_cycle, data, candidates[high],
                     pick_text(high > low, " or an older store's value", "")));
  endfunction

  function automatic void fold_events();
    logic [26:0] blocked [$];
    for (int i = 0; i < events.size(); i++) begin
      store_event_t e;
      bit keep;
      e = events[i];
      keep = e.response_cycle == PENDING;
      foreach (blocked[j])
        if (blocked[j] == e.address)
          keep = 1;
      for (int port = 0; port < 2 && !keep; port++)
        for (int j = 0; j < inflight_q[port].size(); j++)
          if (!inflight_q[port][j].write && inflight_q[port][j].address == e.address
              && inflight_q[port][j].accept_cycle <= e.response_cycle)
            keep = 1;
      if (keep) begin
        blocked.push_back(e.address);
      end else begin
        image[e.address] = merge(image_of(e.address), e.wdata, e.wstrb);
        events.delete(i);
        i--;
      end
    end
  endfunction

  function automatic void on_response(int port);
    request_t request;
    int latency;
    if (inflight_q[port].size() == 0) begin
      fail($sformatf("port %0d response with no request outstanding", port));
      return;
    end
    request = inflight_q[port].pop_front();
    latency = int'(cycle - request.accept_cycle);
    last_latency[port] = latency;
    last_rdata[port] = rsp_rdata[port];
    if (!request.write && latency > max_latency[port])
      max_latency[port] = latency;
    responses[port]++;
    if (rsp_error[port] === 1'b1)
      error_responses[port]++;
    if ($isunknown(rsp_error[port]) || $isunknown(rsp_rdata[port]))
      fail($sformatf("port %0d response to %h has unknown bits", port, {request.address, 5'b0}));
    if ((request.write || rsp_error[port]) && rsp_rdata[port] != 256'h0)
      fail($sformatf("port %0d %s response to %h carries data %h", port, pick_text(request.write, "store", "error"),
                     {request.address, 5'b0}, rsp_rdata[port]));
    if (request.has_expect) begin
      if (rsp_error[port] !== request.expect_error)
        fail($sformatf("port %0d %s of %h: rsp_error %b, expected %b", port, pick_text(request.write, "store", "load"),
                       {request.address, 5'b0}, rsp_error[port], request.expect_error));
      else if (!request.write && rsp_rdata[port] != request.expect_data)
        fail($sformatf("port %0d load of %h returned %h, expected %h", port, {request.address, 5'b0},
                       rsp_rdata[port], request.expect_data));
    end else if (request.check_image) begin
      if (rsp_error[port] !== 1'b0)
        fail($sformatf("port %0d %s of %h ended with rsp_error", port, pick_text(request.write, "store", "load"),
                       {request.address, 5'b0}));
      else if (!request.write)
        check_load(port, request, rsp_rdata[port]);
    end
    if (rsp_error[port] === 1'b0) begin
      logic [2:0] id;
      longint unsigned aw_cycle;
      if (u_axi.write_open(request.address[26:1], longint'(request.accept_cycle), id, aw_cycle))
        fail($sformatf("port %0d %s of %h (accepted at %0d) answered before the B of the line's write of id %0d (AW at %0d): %s",
                       port, pick_text(request.write, "store", "load"), {request.address, 5'b0},
                       request.accept_cycle, id, aw_cycle, "no access of a line until the B of its write"));
    end
    if (request.write) begin
      foreach (events[i])
        if (events[i].serial == request.serial)
          events[i].response_cycle = cycle;
    end
  endfunction

  // An uncached store is answered only after its B, which may carry an error for it. Checked after
  // the responses of the same edge, which cannot depend on that B.
  function automatic void check_uncached_b();
    int port;
    logic [26:0] address;
    bit found;
    if (!(axi_bvalid === 1'b1 && axi_bready === 1'b1 && (axi_bid == 3'd4 || axi_bid == 3'd5)))
      return;
    port = int'(axi_bid) - 4;
    address = u_axi.b_offered_address[axi_bid][31:5];
    found = 0;
    foreach (inflight_q[port][k])
      if (inflight_q[port][k].write && inflight_q[port][k].address == address)
        found = 1;
    if (!found)
      fail($sformatf("port %0d uncached store to %h answered before its B response", port, {address, 5'b0}));
  endfunction

  function automatic void on_accept(int port);
    request_t request;
    request = presented[port];
    request.accept_cycle = cycle;
    inflight_q[port].push_back(request);
    if (request.write && request.check_image) begin
      store_event_t e;
      e = '0;
      e.address = request.address;
      e.wdata = request.wdata;
      e.wstrb = request.wstrb;
      e.port = 1'(port);
      e.accept_cycle = cycle;
      e.response_cycle = PENDING;
      e.serial = request.serial;
      events.push_back(e);
    end
  endfunction

  // Port driver and monitor
  always @(posedge clk) begin
    bit accepted [2];
    for (int port = 0; port < 2; port++)
      if (core_reset_seen && rsp_valid[port] === 1'b1)
        on_response(port);
    if (core_reset_seen && rst_n === 1'b1)
      check_uncached_b();

    if (bist_armed) begin
      if (req_ready == 2'b00)
        ready_low_run++;
      else begin
        if (ready_low_run > 2000) begin
          sync_image();
          bist_armed = 0;
        end
        ready_low_run = 0;
      end
    end

    for (int port = 0; port < 2; port++) begin
      accepted[port] = presenting[port] && req_valid[port] && req_ready[port] === 1'b1;
      if (accepted[port])
        on_accept(port);
    end
    fold_events();

    for (int port = 0; port < 2; port++) begin
      if (accepted[port] || !presenting[port]) begin
        presenting[port] = 0;
        if (send_q[port].size() == 0 && traffic_on[port] && traffic_left[port] > 0 && !chance(idle_percent)) begin
          send_q[port].push_back(random_request(port));
          traffic_left[port]--;
        end
        if (send_q[port].size() == 0 && stream_left[port] > 0) begin
          send_q[port].push_back(stream_request(port));
          stream_left[port]--;
        end
        if (send_q[port].size() > 0) begin
          presented[port] = send_q[port].pop_front();
          presenting[port] = 1;
        end
      end
      req_valid[port] <= presenting[port];
      req_write[port] <= presenting[port] ? presented[port].write : 1'b0;
      req_addr[port] <= presented[port].address;
      req_wdata[port] <= presented[port].wdata;
      req_wstrb[port] <= presented[port].wstrb;
    end

    for (int port = 0; port < 2; port++)
      if (inflight_q[port].size() > 0 && cycle - inflight_q[port][0].accept_cycle > REQUEST_TIMEOUT) begin
        fail($sformatf("port %0d request to %h accepted at %0d got no response", port,
                       {inflight_q[port][0].address, 5'b0}, inflight_q[port][0].accept_cycle));
        void'(inflight_q[port].pop_front());
      end
    cycle <= cycle + 1;
  end

  function automatic bit port_idle(int port);
    return send_q[port].size() == 0 && !presenting[port] && inflight_q[port].size() == 0
        && !(traffic_on[port] && traffic_left[port] > 0) && stream_left[port] == 0;
  endfunction

  task automatic wait_ports_idle(int limit = 100000);
    int waited;
    waited = 0;
    while (!(port_idle(0) && port_idle(1))) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("ports did not drain");
        return;
      end
    end
    @(posedge clk);
  endtask

  // Writebacks finish after the request that caused them has been answered.
  task automatic wait_axi_quiet();
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < 16 && waited < REQUEST_TIMEOUT) begin
      @(posedge clk);
      waited++;
      quiet = u_axi.outstanding() == 0 && !axi_awvalid && !axi_arvalid && !axi_wvalid ? quiet + 1 : 0;
    end
    if (waited >= REQUEST_TIMEOUT)
      fail("AXI transactions still open");
  endtask

  task automatic send(int port, bit write, logic [26:0] address, logic [255:0] wdata = '0,
                      logic [31:0] wstrb = 32'hFFFF_FFFF);
    send_q[port].push_back(make_request(write, address, wdata, wstrb));
  endtask

  task automatic send_expect(int port, bit write, logic [26:0] address, logic [255:0] wdata, logic [31:0] wstrb,
                             logic [255:0] expect_data, bit expect_error);
    request_t request;
    request = make_request(write, address, wdata, wstrb);
    request.check_image = 0;
    request.has_expect = 1;
    request.expect_data = expect_data;
    request.expect_error = expect_error;
    send_q[port].push_back(request);
  endtask

  task automatic send_unchecked(int port, bit write, logic [26:0] address, logic [255:0] wdata = '0,
                                logic [31:0] wstrb = 32'hFFFF_FFFF);
    request_t request;
    request = make_request(write, address, wdata, wstrb);
    request.check_image = 0;
    send_q[port].push_back(request);
  endtask

  task automatic access(int port, bit write, logic [26:0] address, logic [255:0] wdata = '0,
                        logic [31:0] wstrb = 32'hFFFF_FFFF);
    send(port, write, address, wdata, wstrb);
    wait_ports_idle();
  endtask

  task automatic start_traffic(int count);
    for (int port = 0; port < 2; port++) begin
      traffic_left[port] = count;
      traffic_on[port] = 1;
    end
  endtask

  task automatic stop_traffic();
    for (int port = 0; port < 2; port++) begin
      traffic_on[port] = 0;
      traffic_left[port] = 0;
    end
  endtask

  function automatic void drop_inflight();
    for (int port = 0; port < 2; port++)
      inflight_q[port].delete();
    sync_image();
  endfunction

  // Descriptors
  bit dsc_busy = 0;
  bit dsc_ready_reported = 0;
  logic [9:0] dsc_expect_id;
  logic [2:0] done_status_q [$];
  logic [9:0] done_id_q [$];

  logic [63:0] dsc_taken;
  longint unsigned dsc_taken_cycle;

  // A fetch, lock or pin that completes every line has dealt with each absent line, and an absent
  // line whose write started before the descriptor must have had its B first. A line with an
  // uncached store is absent. A line whose writeback has started may still be present as the victim
  // of a fill that has not installed yet: a lock or pin waits for that fill and then for the B, but a
  // fetch finds the line present and is done, so a fetch is held to uncached stores alone.
  function automatic void check_dsc_order(logic [2:0] status);
    logic [25:0] first_line;
    logic [25:0] last_line;
    logic [2:0] id;
    longint unsigned aw_cycle;
    first_line = dsc_taken[61:36];
    last_line = dsc_taken[35:10];
    if (status !== 3'd0 || dsc_taken[63:62] == OP_RELEASE || last_line < first_line
        || last_line - first_line > 4095)
      return;
    for (logic [25:0] line = first_line; line <= last_line && line >= first_line; line++)
      if (u_axi.write_open(line, dsc_taken_cycle, id, aw_cycle)
          && (dsc_taken[63:62] != OP_FETCH || id != 3'd3)) begin
        fail($sformatf("descriptor op %0d of lines %h..%h completed before the B of line %h's write of id %0d (AW at %0d): %s",
                       dsc_taken[63:62], first_line, last_line, line, id, aw_cycle,
                       "a fetch, lock or pin of an absent line waits for that B"));
        return;
      end
  endfunction

  always @(posedge clk) begin
    if (core_reset_seen) begin
      if (dsc_done_valid === 1'b1) begin
        if (!dsc_busy)
          fail($sformatf("dsc_done_valid (id %h) with no descriptor outstanding", dsc_done_id));
        else if (dsc_done_id !== dsc_expect_id)
          fail($sformatf("dsc_done_id %h, expected %h", dsc_done_id, dsc_expect_id));
        else
          check_dsc_order(dsc_done_status);
        done_status_q.push_back(dsc_done_status);
        done_id_q.push_back(dsc_done_id);
        dsc_busy = 0;
      end else if (dsc_busy && dsc_ready === 1'b1 && !dsc_ready_reported) begin
        // Reported once, so that the rest of the run is still seen
        fail("dsc_ready high while a descriptor is running");
        dsc_ready_reported = 1;
      end
      if (dsc_valid && dsc_ready === 1'b1) begin
        dsc_busy = 1;
        dsc_expect_id = dsc_data[9:0];
        dsc_taken = dsc_data;
        dsc_taken_cycle = longint'(cycle);
      end
    end
  end

  bit dsc_pending = 0;
  logic [63:0] dsc_request;

  // Descriptor inputs change on the falling edge, and dsc_ready is read there too: it then
  // holds the value that the next rising edge samples.
  initial begin
    forever begin
      int waited;
      @(negedge clk);
      if (!dsc_pending)
        continue;
      dsc_valid = 1'b1;
      dsc_data = dsc_request;
      waited = 0;
      while (dsc_ready !== 1'b1 && waited < REQUEST_TIMEOUT) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= REQUEST_TIMEOUT)
        fail("descriptor not taken");
      @(negedge clk);
      dsc_valid = 1'b0;
      dsc_pending = 0;
    end
  end

  task automatic dsc_issue(logic [1:0] op, logic [25:0] first_line, logic [25:0] last_line, logic [9:0] id);
    dsc_request = {op, first_line, last_line, id};
    dsc_pending = 1;
    while (dsc_pending)
      @(posedge clk);
  endtask

  task automatic dsc_wait(output logic [2:0] status, input int limit = 200000);
    int waited;
    waited = 0;
    while (done_status_q.size() == 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (done_status_q.size() == 0) begin
      fail("descriptor did not complete");
      status = 3'b111;
      dsc_busy = 0;
      return;
    end
    status = done_status_q.pop_front();
    void'(done_id_q.pop_front());
  endtask

  logic [9:0] next_dsc_id = 10'h001;

  task automatic descriptor(logic [1:0] op, logic [25:0] first_line, logic [25:0] last_line, logic [2:0] expected,
                            string what);
    logic [2:0] status;
    dsc_issue(op, first_line, last_line, next_dsc_id);
    next_dsc_id = next_dsc_id + 10'h0B1;
    dsc_wait(status);
    if (status !== expected)
      fail($sformatf("%s: dsc_done_status %0d, expected %0d", what, status, expected));
  endtask

  // Register port, four-phase
  bit reg_pending = 0;
  bit reg_request_write;
  logic [5:0] reg_request_address;
  logic [31:0] reg_request_data;
  logic [31:0] reg_result;

  initial begin
    forever begin
      int waited;
      @(posedge cfg_clk);
      if (!reg_pending)
        continue;
      cfg_req <= 1'b1;
      cfg_write <= reg_request_write;
      cfg_addr <= reg_request_address;
      cfg_wdata <= reg_request_data;
      waited = 0;
      do begin
        @(posedge cfg_clk);
        waited++;
      end while (cfg_ack !== 1'b1 && waited < 4000);
      if (waited >= 4000)
        fail($sformatf("register %h got no cfg_ack", reg_request_address));
      reg_result = cfg_rdata;
      cfg_req <= 1'b0;
      waited = 0;
      do begin
        @(posedge cfg_clk);
        waited++;
      end while (cfg_ack !== 1'b0 && waited < 4000);
      if (waited >= 4000)
        fail($sformatf("register %h: cfg_ack stayed high", reg_request_address));
      reg_pending = 0;
    end
  end

  // Runs that never arm ECC_INJECT must end with both ECC counters at 0.
  bit injected = 0;
  bit walk_open = 0;

  task automatic reg_access(bit write, logic [5:0] address, logic [31:0] data, output logic [31:0] value);
    if (write && address == REG_ECC_INJECT && data[31])
      injected = 1;
    if (write && address == REG_MAINT && data[0])
      walk_open = 1;
    reg_request_write = write;
    reg_request_address = address;
    reg_request_data = data;
    reg_pending = 1;
    while (reg_pending)
      @(posedge cfg_clk);
    value = reg_result;
    if (!write && address == REG_MAINT && value[0] === 1'b0)
      walk_open = 0;
  endtask

  task automatic reg_write(logic [5:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, address, data, unused);
  endtask

  task automatic reg_read(logic [5:0] address, output logic [31:0] value);
    reg_access(0, address, 32'h0, value);
  endtask

  task automatic reg_expect(logic [5:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF,
                            string what = "");
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%sregister %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
  endtask

  // Strict when no port or descriptor can evict a line during the walk: every writeback that
  // starts after the write of MAINT is then the walk's own, and must have had its B by the
  // first read of 0.
  int maint_polls = 0;

  task automatic maintenance(bit strict = 1);
    logic [31:0] value;
    logic [25:0] line;
    longint unsigned start;
    int open;
    start = u_axi.cycle;
    reg_write(REG_MAINT, 32'h1);
    maint_polls = 0;
    do begin
      reg_read(REG_MAINT, value);
      maint_polls++;
    end while (value[0] !== 1'b0 && maint_polls < 2000);
    if (maint_polls >= 2000) begin
      fail("MAINT stayed busy");
    end else if (strict) begin
      open = u_axi.writebacks_open_from(start, line);
      if (open > 0)
        fail($sformatf("MAINT[0] read 0 while %0d writeback(s) of the walk had no B response (line %h): %s",
                       open, {line, 6'h0}, "busy must last until the last writeback of the walk has had its B"));
    end
  endtask

  // TAP, driven on the falling edge and sampled on the rising edge of TCK
  int tap_command = 0;
  int tap_bits;
  int tap_pause = 0;
  logic [63:0] tap_value;
  logic [63:0] tap_captured;
  realtime tap_time;

  task automatic tap_cycle(bit tms_value, bit tdi_value, output bit tdo_value, output realtime fall_time);
    @(negedge tck);
    fall_time = $realtime;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  initial begin
    forever begin
      bit bit_out;
      realtime when;
      @(posedge clk);
      if (tap_command == 0 || !tap_up)
        continue;
      tap_captured = '0;
      case (tap_command)
        1: begin
          // Five cycles with TMS high reach Test-Logic-Reset from any state, one low goes to Run-Test/Idle
          for (int k = 0; k < 6; k++) begin
            tap_cycle(k < 5, 0, bit_out, when);
            if (k == 0)
              tap_time = when;
          end
        end
        5: begin
          // Stay in Run-Test/Idle for tap_bits cycles
          for (int k = 0; k < tap_bits; k++)
            tap_cycle(0, 0, bit_out, when);
        end
        4: begin
          tap_cycle(tap_value[0], tap_value[1], bit_out, tap_time);
          tap_captured[0] = bit_out;
        end
        default: begin
          // From Run-Test/Idle to Shift-IR (command 2) or Shift-DR (command 3)
          tap_cycle(1, 0, bit_out, when);
          if (tap_command == 2)
            tap_cycle(1, 0, bit_out, when);
          tap_cycle(0, 0, bit_out, when);
          tap_cycle(0, 0, bit_out, when);
          for (int i = 0; i < tap_bits; i++) begin
            tap_cycle(i == tap_bits - 1 || i == tap_pause - 1, tap_value[i], bit_out, when);
            tap_captured[i] = bit_out;
            if (i == tap_pause - 1 && i != tap_bits - 1) begin
              // Exit1, Pause (two cycles), Exit2, then back to Shift
              tap_cycle(0, 0, bit_out, when);
              tap_cycle(0, 0, bit_out, when);
              tap_cycle(1, 0, bit_out, when);
              tap_cycle(0, 0, bit_out, when);
            end
          end
          tap_cycle(1, 0, bit_out, when);
          tap_cycle(0, 0, bit_out, tap_time);
        end
      endcase
      tap_command = 0;
    end
  end

  task automatic tap_run(int command, int bits, logic [63:0] value);
    tap_bits = bits;
    tap_value = value;
    tap_command = command;
    while (tap_command != 0)
      @(posedge clk);
  endtask

  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value, output realtime fall_time);
    tap_run(4, 1, {62'h0, tdi_value, tms_value});
    tdo_value = tap_captured[0];
    fall_time = tap_time;
  endtask

  task automatic tap_reset();
    tap_run(1, 0, '0);
  endtask

  task automatic tap_idle(int cycles);
    tap_run(5, cycles, '0);
  endtask

  task automatic tap_ir(logic [3:0] instruction, output logic [3:0] captured);
    tap_run(2, 4, {60'h0, instruction});
    captured = tap_captured[3:0];
  endtask

  task automatic tap_dr(int bits, logic [63:0] value, output logic [63:0] captured, output realtime update_time);
    tap_run(3, bits, value);
    captured = tap_captured;
    update_time = tap_time;
  endtask

  task automatic tap_select(logic [3:0] instruction);
    logic [3:0] captured;
    tap_ir(instruction, captured);
    if (captured !== 4'b0001)
      fail($sformatf("IR capture %b, expected 0001", captured));
  endtask

  task automatic tap_expect_idcode(string what);
    logic [63:0] captured;
    realtime unused;
    tap_dr(32, 64'h0, captured, unused);
    if (captured[31:0] !== IDCODE)
      fail($sformatf("%s: IDCODE %h, expected %h", what, captured[31:0], IDCODE));
  endtask

  // Capture straight to Exit1 in both columns; Update-IR then loads the captured IDCODE.
  task automatic tap_capture_update();
    bit unused;
    realtime when;
    tap_select(IR_BYPASS);
    tap_step(1, 0, unused, when);
    tap_step(0, 0, unused, when);
    tap_step(1, 0, unused, when);
    tap_step(1, 0, unused, when);
    tap_step(0, 0, unused, when);
    tap_step(1, 0, unused, when);
    tap_step(1, 0, unused, when);
    tap_step(0, 0, unused, when);
    tap_step(1, 0, unused, when);
    tap_step(1, 0, unused, when);
    tap_step(0, 0, unused, when);
    tap_expect_idcode("IR updated from its capture");
  endtask

  // BYPASS is one flop: a pattern comes out one bit late, behind the captured 0.
  task automatic tap_check_bypass(logic [3:0] instruction);
    logic [63:0] captured;
    realtime unused;
    tap_select(instruction);
    tap_dr(16, 64'h0000_0000_0000_B5A3, captured, unused);
    if (captured[15:0] !== 16'h6B46)
      fail($sformatf("IR %b: bypass returned %h, expected 6b46", instruction, captured[15:0]));
  endtask

  task automatic tap_set_start(bit start, output realtime update_time);
    logic [63:0] captured;
    tap_select(IR_MBIST_CTRL);
    tap_dr(1, {63'h0, start}, captured, update_time);
  endtask

  task automatic tap_status(output logic [12:0] status, output realtime read_time);
    logic [63:0] captured;
    realtime unused;
    tap_dr(13, 64'h0, captured, unused);
    read_time = $realtime;
    status = captured[12:0];
  endtask

  // Reset checks: no port takes or offers a transfer while its logic is in reset
  function automatic void check_core_outputs_quiet(string when);
    if (req_ready !== 2'b00 || rsp_valid !== 2'b00 || dsc_ready !== 1'b0 || dsc_done_valid !== 1'b0
        || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_arvalid !== 1'b0
        || axi_rready !== 1'b0 || axi_bready !== 1'b0)
      fail($sformatf("%s: handshake outputs not low in rst_n (ready %b rsp %b dsc %b/%b aw %b w %b ar %b r %b b %b)",
                     when, req_ready, rsp_valid, dsc_ready, dsc_done_valid, axi_awvalid, axi_wvalid,
                     axi_arvalid, axi_rready, axi_bready));
  endfunction

  always @(posedge clk)
    if (rst_n === 1'b0)
      check_core_outputs_quiet("clock edge");

  always @(posedge cfg_clk)
    if (cfg_rst_n === 1'b0 && cfg_ack !== 1'b0)
      fail("cfg_ack not low in cfg_rst_n");

  // The core counts as in reset from the fall of rst_n to the second clk edge after its rise, where
  // its synchronizer lets go. A register request that the cfg half holds is answered only after that.
  int core_release_edges = 0;

  always @(posedge clk)
    core_release_edges <= rst_n === 1'b0 ? 0 : (core_release_edges < 2 ? core_release_edges + 1 : 2);

  always @(posedge cfg_ack)
    if (core_reset_seen && cfg_reset_seen && (rst_n === 1'b0 || core_release_edges < 2))
      fail("cfg_ack rose while the core was in reset");

  bit cfg_ack_at_reset = 0;

  always @(negedge rst_n)
    cfg_ack_at_reset = cfg_ack === 1'b1;

  // The read data crosses from the core clock held under the synchronized acknowledge, so
  // cfg_rdata may change only at the edge where cfg_ack rises, never between accesses.
  // cfg_rdata has no reset, and the first sample after cfg_rst_n is only a reference.
  logic [31:0] rdata_seen;
  logic ack_seen = 1'b0;
  bit rdata_watched = 0;

  always @(negedge cfg_clk) begin
    if (rdata_watched && cfg_rdata !== rdata_seen && !$isunknown(rdata_seen)
        && !(cfg_ack === 1'b1 && ack_seen !== 1'b1))
      fail($sformatf("cfg_rdata changed from %h to %h without a rising cfg_ack", rdata_seen, cfg_rdata));
    rdata_seen = cfg_rdata;
    ack_seen = cfg_ack;
    rdata_watched = cfg_reset_seen;
  end

  // Control outputs must be known once reset has acted
  int core_up = 0;
  always @(posedge clk) begin
    core_up = core_reset_seen && rst_n === 1'b1 ? core_up + 1 : 0;
    if (core_up > 4 && $isunknown({req_ready, rsp_valid, dsc_ready, dsc_done_valid, axi_awvalid, axi_wvalid,
                                   axi_arvalid, axi_rready, axi_bready}))
      fail("control output unknown after reset");
  end

  task automatic assert_rst_n();
    #(period_ns / 4.0);
    rst_n = 1'b0;
    #0.01;
    check_core_outputs_quiet("assertion of rst_n");
  endtask

  task automatic release_rst_n(int cycles);
    repeat (cycles) @(posedge clk);
    drop_inflight();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready(int limit, string what);
    int waited;
    waited = 0;
    while (!(req_ready === 2'b11 && dsc_ready === 1'b1) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: ports not ready after %0d cycles", what, limit));
  endtask

  task automatic bring_up();
    // Resets start high and fall, so that their asynchronous edges happen.
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    trst_n = 1'b1;
    tms = 1'b1;
    tdi = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    dsc_valid = 1'b0;
    dsc_data = '0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    req_valid = '0;
    req_write = '0;
    for (int port = 0; port < 2; port++) begin
      req_addr[port] = '0;
      req_wdata[port] = '0;
      req_wstrb[port] = '0;
    end
    #1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (10) @(posedge clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    trst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready(2000, "bring-up");
    reg_expect(REG_ID, 32'h5350_0100, 32'hFFFF_FFFF, "bring-up: ");
    reg_expect(REG_STATUS, 32'h1, 32'h7, "bring-up: ");
    reg_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "bring-up: ");
    tap_reset();
  endtask

  // Cache-state helpers
  task automatic lock_lines(logic [25:0] lines [$]);
    foreach (lines[i]) begin
      descriptor(OP_LOCK, lines[i], lines[i], 3'd0, "lock");
      held_line[lines[i]] = 1;
    end
  endtask

  task automatic pin_line(logic [25:0] line);
    descriptor(OP_PIN, line, line, 3'd0, "pin");
    held_line[line] = 1;
    u_axi.pinned[line] = 1;
    image[half_of(line, 0)] = '0;
    image[half_of(line, 1)] = '0;
  endtask

  task automatic release_line(logic [25:0] line);
    descriptor(OP_RELEASE, line, line, 3'd0, "release");
    held_line.delete(line);
    if (u_axi.pinned.exists(line)) begin
      u_axi.pinned.delete(line);
      image.delete(half_of(line, 0));
      image.delete(half_of(line, 1));
    end
  endtask

  // Clean the cache, compare memory with the image, then read every address back
  task automatic final_check(logic [26:0] addresses [$]);
    wait_ports_idle();
    maintenance();
    foreach (addresses[i]) begin
      logic [26:0] address;
      address = addresses[i];
      if (held_line.exists(address[26:1]))
        continue;
      if (u_axi.read_half(address) != image_of(address))
        fail($sformatf("memory at %h is %h after maintenance, expected %h", {address, 5'b0},
                       u_axi.read_half(address), image_of(address)));
    end
    foreach (addresses[i])
      send(i % 2, 0, addresses[i]);
    wait_ports_idle();
  endtask

  // Directed cases written by the reference model
  localparam int MAX_STEPS = 1024;
  logic [511:0] steps [MAX_STEPS];

  task automatic run_cases(string file);
    int case_number;
    int step_count;
    for (int i = 0; i < MAX_STEPS; i++)
      steps[i] = '0;
    $readmemh(file, steps);
    case_number = 0;
    step_count = 0;
    for (int i = 0; i < MAX_STEPS; i++) begin
      logic [7:0] kind;
      logic [7:0] arg;
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] c;
      logic [31:0] d;
      logic [255:0] data;
      logic [2:0] status;
      {data, d, c, b, a, arg, kind} = steps[i][399:0];
      if ($isunknown(steps[i]))
        kind = 8'hFF;
      step_count++;
      case (kind)
        8'd0: break;
        8'd1: begin
          send_expect(int'(arg[0]), 0, a[31:5], '0, '0, data, b[0]);
          wait_ports_idle();
        end
        8'd2: begin
          send_expect(int'(arg[0]), 1, a[31:5], data, d, '0, b[0]);
          wait_ports_idle();
        end
        8'd3: begin
          dsc_issue(arg[1:0], a[25:0], b[25:0], c[9:0]);
          dsc_wait(status);
          if (status !== d[2:0])
            fail($sformatf("%s case %0d: descriptor op %0d lines %h..%h status %0d, expected %0d", file,
                           case_number, arg[1:0], a[25:0], b[25:0], status, d[2:0]));
        end
        8'd4: reg_write(a[5:0], b);
        8'd5: begin
          wait_axi_quiet();
          reg_expect(a[5:0], b, c, $sformatf("%s case %0d: ", file, case_number));
        end
        8'd6: begin
          wait_ports_idle();
          wait_axi_quiet();
          if (u_axi.read_half(a[31:5]) !== data)
            fail($sformatf("%s case %0d: memory at %h is %h, expected %h", file, case_number, a,
                           u_axi.read_half(a[31:5]), data));
        end
        8'd7: u_axi.add_error(a, b, arg[0], arg[1]);
        8'd8: u_axi.clear_errors();
        8'd9: maintenance();
        8'd10: case_number = int'(a);
        8'd11: begin
          if (arg[0])
            u_axi.pinned[a[25:0]] = 1;
          else
            u_axi.pinned.delete(a[25:0]);
        end
        default: begin
          fail($sformatf("%s: step %0d unreadable", file, i));
          break;
        end
      endcase
    end
    if (case_number == 0)
      fail($sformatf("%s: no cases read", file));
    $display("run %s: %0d cases, %0d steps from %s", run_name, case_number, step_count, file);
  endtask

  // Address pools
  function automatic void pool_add_line(logic [25:0] line);
    pool.push_back(half_of(line, 0));
    pool.push_back(half_of(line, 1));
  endfunction

  // Random two-port traffic
  task automatic test_random();
    `APART_BEGIN
    logic [25:0] locked [$];
    logic [31:0] hits;
    logic [31:0] misses;
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    u_axi.seed = 32'h1357_9BDF ^ (32'(seed) * 32'h85EB_CA6B);
    u_axi.read_latency_min = 4;
    u_axi.read_latency_max = 60;
    u_axi.write_latency_max = 80;

    // Held ways: set 6 has three locks, set 7 two pins and a lock
    for (int tag = 1; tag <= 3; tag++)
      locked.push_back(line_in_set(6, tag));
    locked.push_back(line_in_set(7, 3));
    lock_lines(locked);
    pin_line(line_in_set(7, 1));
    pin_line(line_in_set(7, 2));
    for (int tag = 1; tag <= 6; tag++) begin
      pool_add_line(line_in_set(6, tag));
      pool_add_line(line_in_set(7, tag));
    end
    for (int set_index = 40; set_index < 46; set_index++)
      for (int tag = 1; tag <= 6; tag++)
        pool_add_line(line_in_set(set_index, tag + 8));

    for (int port = 0; port < 2; port++)
      for (int k = 0; k < 4; k++)
        reg_write(port ? REG_LS1_HIT_CNT : REG_LS0_HIT_CNT, 0);
    reg_write(REG_LS0_MISS_CNT, 0);
    reg_write(REG_LS1_MISS_CNT, 0);
    for (int port = 0; port < 2; port++)
      responses[port] = 0;
    collide_percent = 25;
    start_traffic(4000);
    fork
      // Fetches of lines that no port uses compete for the MSHRs
      for (int k = 0; k < 12; k++) begin
        repeat (random_range(50, 400)) @(posedge clk);
        descriptor(OP_FETCH, line_in_set(80 + 4 * k, 'h60 + k), line_in_set(80 + 4 * k, 'h60 + k) + 5, 3'd0,
                   "fetch beside random traffic");
      end
    join_none
    if (seed % 3 == 0) begin
      // Every third seed turns the cache off for a while: misses go uncached, hits still hit.
      while (traffic_left[0] > 2500)
        @(posedge clk);
      reg_write(REG_CTRL, 32'h0);
      while (traffic_left[0] > 1500)
        @(posedge clk);
      reg_write(REG_CTRL, 32'h1);
    end
    wait_ports_idle(400000);
    while (dsc_busy || dsc_pending)
      @(posedge clk);
    for (int port = 0; port < 2; port++) begin
      reg_read(port ? REG_LS1_HIT_CNT : REG_LS0_HIT_CNT, hits);
      reg_read(port ? REG_LS1_MISS_CNT : REG_LS0_MISS_CNT, misses);
      $display("run %s: port %0d %0d responses, %0d hits, %0d misses", run_name, port, responses[port], hits,
               misses);
      if (hits + misses != 32'(responses[port] - error_responses[port]))
        fail($sformatf("port %0d hit and miss counters add to %0d, %0d responses", port, hits + misses,
                       responses[port]));
    end
    $display("run %s: AXI fills %0d, writebacks %0d, uncached reads %0d, uncached writes %0d", run_name,
             u_axi.fills, u_axi.writebacks, u_axi.uncached_reads, u_axi.uncached_writes);
    if (u_axi.writebacks == 0 || u_axi.uncached_reads + u_axi.uncached_writes == 0)
      fail("traffic reached no dirty eviction or no uncached access");
    final_check(pool);
    `APART_END
  endtask

  // Descriptors with port traffic on the same lines
  task automatic test_descriptors();
    `APART_BEGIN
    logic [25:0] start_line;
    run_cases("tests/cases/descriptors.hex");

    // Fetch and lock run while both ports hit, miss and store in the range.
    start_line = line_in_set(90, 'h200);
    for (int k = 0; k < 16; k++)
      pool_add_line(start_line + 26'(k));
    for (int k = 0; k < 8; k++)
      pool_add_line(line_in_set(90 + k, 'h300));
    u_axi.read_latency_max = 20;
    start_traffic(300);
    descriptor(OP_FETCH, start_line, start_line + 15, 3'd0, "fetch under traffic");
    descriptor(OP_LOCK, start_line + 4, start_line + 11, 3'd0, "lock under traffic");
    for (int k = 4; k <= 11; k++)
      held_line[start_line + 26'(k)] = 1;
    descriptor(OP_RELEASE, start_line, start_line + 15, 3'd0, "release under traffic");
    held_line.delete();
    wait_ports_idle();

    // Pin a range while the ports work elsewhere, then use it.
    start_traffic(200);
    for (int k = 0; k < 4; k++)
      pin_line(line_in_set(100 + k, 'h400));
    wait_ports_idle();
    for (int k = 0; k < 4; k++) begin
      pool_add_line(line_in_set(100 + k, 'h400));
      held_line[line_in_set(100 + k, 'h400)] = 1;
    end
    start_traffic(200);
    wait_ports_idle();
    for (int k = 0; k < 4; k++)
      release_line(line_in_set(100 + k, 'h400));
    final_check(pool);
    `APART_END
  endtask

  // Resets alone, in mid-traffic and at each stage
  task automatic test_resets();
    `APART_BEGIN
    logic [25:0] line;
    line = line_in_set(12, 'h10);
    for (int k = 0; k < 4; k++)
      pool_add_line(line_in_set(12 + k, 'h10));

    // rst_n with a hit, then a miss, at each stage; port 0 keeps valid high through reset
    for (int miss = 0; miss < 2; miss++)
      for (int stage = 0; stage < 9; stage++) begin
        access(0, 0, half_of(line, 0));
        reg_write(REG_CTRL, 32'h0);
        send(0, 0, half_of(miss ? line + 26'(stage + 1) * 128 : line, 1));
        send(0, 0, half_of(line, 0));
        send(1, 1, half_of(line_in_set(13, 'h10), 0), random_data(), 32'hFFFF_FFFF);
        while (inflight_q[0].size() == 0)
          @(posedge clk);
        repeat (stage) @(posedge clk);
        assert_rst_n();
        release_rst_n(6);
        wait_ports_idle();
        if (last_latency[0] > 200)
          fail($sformatf("request held through rst_n (stage %0d) answered after %0d cycles", stage,
                         last_latency[0]));
        reg_expect(REG_CTRL, 32'h1, 32'hFFFF_FFFF, $sformatf("after rst_n at stage %0d: ", stage));
      end

    // A descriptor held valid through rst_n is taken in the first ready cycle
    fork
      descriptor(OP_FETCH, line_in_set(20, 'h30), line_in_set(20, 'h30) + 7, 3'd0, "fetch after rst_n");
      begin
        repeat (20) @(posedge clk);
        if (dsc_busy) begin
          assert_rst_n();
          dsc_busy = 0;
          dsc_request = {OP_FETCH, line_in_set(20, 'h30), line_in_set(20, 'h30) + 26'd7, next_dsc_id};
          dsc_pending = 1;
          release_rst_n(6);
        end
      end
    join

    // Each reset alone in mid-traffic
    start_traffic(400);
    repeat (300) @(posedge clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (3) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (100) @(posedge clk);
    trst_n = 1'b0;
    repeat (30) @(posedge clk);
    trst_n = 1'b1;
    repeat (100) @(posedge clk);
    stop_traffic();
    assert_rst_n();
    release_rst_n(5);
    wait_ports_idle();
    tap_reset();
    tap_expect_idcode("after trst_n in mid-traffic");

    // Unmapped words read 0, and a write to a read-only word changes nothing
    reg_expect(6'h0E, 32'h0, 32'hFFFF_FFFF, "unmapped word: ");
    reg_expect(6'h3F, 32'h0, 32'hFFFF_FFFF, "unmapped word: ");
    reg_write(6'h20, 32'hFFFF_FFFF);
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, 32'h5350_0100, 32'hFFFF_FFFF, "ID after a write: ");
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'h1, 32'h7, "STATUS after a write: ");

    // Bridge: each reset in each handshake phase, then an access at once
    for (int phase = 0; phase < 4; phase++) begin
      reset_in_phase(phase, 0);
      reset_in_phase(phase, 1);
      reset_in_phase(phase, 2);
    end

    // rst_n at each clk cycle of a WB_ERR_CNT access, from before the core takes it to past cfg_ack
    for (int offset = 6; offset <= 28; offset++) begin
      reset_in_access(0, offset);
      reset_in_access(1, offset);
    end

    // trst_n in each TAP phase, then IDCODE in the first scan
    for (int phase = 0; phase < 4; phase++)
      trst_in_tap_phase(phase);

    cfg_release_edges();
    final_check(pool);
    `APART_END
  endtask

  // The cfg half leaves reset through a two-flop synchronizer and resets synchronously from it,
  // so a request held high across the release of cfg_rst_n cannot be taken at the first two
  // cfg_clk edges. We stop cfg_clk after those two edges with a write of CTRL = 0 held: a port
  // miss must still allocate. Once the clock runs again the write lands and misses go uncached.
  task automatic cfg_release_edges();
    logic [25:0] early;
    logic [25:0] late;
    int fills;
    int uncached;
    early = line_in_set(17, 'h61);
    late = line_in_set(17, 'h62);
    pool_add_line(early);
    pool_add_line(late);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (3) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_clk_enable = 0;
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = REG_CTRL;
    cfg_wdata = 32'h0;
    #5;
    cfg_rst_n = 1'b1;
    repeat (2) begin
      #2.5;
      cfg_clk = 1'b1;
      #2.5;
      cfg_clk = 1'b0;
    end
    repeat (60) @(posedge clk);
    fills = u_axi.fills;
    uncached = u_axi.uncached_reads;
    access(0, 0, half_of(early, 0));
    if (u_axi.fills != fills + 1 || u_axi.uncached_reads != uncached)
      fail("a request held across cfg_rst_n was taken within two cfg_clk edges of the release");

    // Finish the held handshake with the clock running.
    #1.2;
    cfg_clk_enable = 1;
    while (cfg_ack !== 1'b1)
      @(posedge cfg_clk);
    cfg_req <= 1'b0;
    while (cfg_ack !== 1'b0)
      @(posedge cfg_clk);
    reg_expect(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "held write after the cfg_rst_n release: ");
    uncached = u_axi.uncached_reads;
    access(1, 0, half_of(late, 1));
    if (u_axi.uncached_reads != uncached + 1)
      fail("miss with the cache disabled by the held write did not go uncached");
    reg_write(REG_CTRL, 32'h1);
  endtask

  // phase 0: req high, ack low; 1: req high, ack high; 2: req low, ack high; 3: idle
  // which 0: cfg_rst_n, 1: rst_n, 2: trst_n
  task automatic reset_in_phase(int phase, int which);
    logic [31:0] value;
    logic [31:0] earlier;
    string what;
    int waited;
    what = $sformatf("%s in bridge phase %0d: ", reset_names[which], phase);
    reg_write(REG_ECC_INJECT, 32'h0000_0A05);
    reg_read(REG_ECC_INJECT, earlier);
    @(posedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_write <= 1'b1;
    cfg_addr <= REG_ECC_INJECT;
    cfg_wdata <= 32'h0001_1203;
    if (phase >= 1) begin
      waited = 0;
      do begin
        @(posedge cfg_clk);
        waited++;
      end while (cfg_ack !== 1'b1 && waited < 4000);
    end
    if (phase >= 2) begin
      cfg_req <= 1'b0;
      @(posedge cfg_clk);
    end
    if (phase == 3) begin
      while (cfg_ack !== 1'b0)
        @(posedge cfg_clk);
    end
    #1.3;
    case (which)
      0: begin
        cfg_rst_n = 1'b0;
        #0.01;
        if (cfg_ack !== 1'b0)
          fail({what, "cfg_ack not low at once"});
        cfg_req <= 1'b0;
        repeat (3) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
      1: begin
        assert_rst_n();
        release_rst_n(12);
        // The host finishes its handshake in its own domain.
        if (phase <= 1) begin
          waited = 0;
          while (cfg_ack !== 1'b1 && waited < 4000) begin
            @(posedge cfg_clk);
            waited++;
          end
          if (waited >= 4000)
            fail({what, "request held through rst_n never answered"});
          cfg_req <= 1'b0;
        end
        while (cfg_ack !== 1'b0)
          @(posedge cfg_clk);
      end
      default: begin
        trst_n = 1'b0;
        repeat (2) @(posedge tck);
        trst_n = 1'b1;
        if (phase <= 1) begin
          while (cfg_ack !== 1'b1)
            @(posedge cfg_clk);
          cfg_req <= 1'b0;
        end
        while (cfg_ack !== 1'b0)
          @(posedge cfg_clk);
      end
    endcase
    reg_read(REG_ID, value);
    if (value !== 32'h5350_0100)
      fail($sformatf("%sfirst access after reset read ID %h", what, value));
    reg_read(REG_ECC_INJECT, value);
    if (which == 1) begin
      // rst_n clears the register; a request still held is done after the reset.
      if (phase == 0 && value !== 32'h0001_1203)
        fail($sformatf("%sECC_INJECT %h, expected the held write", what, value));
      if (phase >= 2 && value !== 32'h0)
        fail($sformatf("%sECC_INJECT %h, expected its reset value", what, value));
    end else if (which == 0 && phase == 0) begin
      if (value !== earlier && value !== 32'h0001_1203)
        fail($sformatf("%sECC_INJECT %h, neither old nor new", what, value));
    end else if (value !== 32'h0001_1203) begin
      fail($sformatf("%sECC_INJECT %h, expected 00011203", what, value));
    end
    reg_write(REG_ECC_INJECT, 32'h0);
    reg_expect(REG_ECC_INJECT, 32'h0, 32'hFFFF_FFFF, what);
    if (which == 1)
      wait_ports_idle();
  endtask

  // WB_ERR_CNT holds 5555 when a read or write of it is raised, and rst_n falls offset clk cycles later
  // for 10 cycles. The access must be answered after the reset and done there, so a read returns the
  // reset value 0 and a write stays. An access answered before rst_n fell is judged as done before it.
  task automatic reset_in_access(bit write, int offset);
    logic [31:0] written;
    logic [31:0] value;
    bit answered_before;
    string what;
    int waited;
    what = $sformatf("rst_n %0d clk cycles into a %s of WB_ERR_CNT: ", offset, pick_text(write, "write", "read"));
    written = 32'h0000_2A00 + 32'(offset);
    reg_write(REG_WB_ERR_CNT, 32'h5555);
    @(posedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_write <= write;
    cfg_addr <= REG_WB_ERR_CNT;
    cfg_wdata <= written;
    repeat (offset) @(posedge clk);
    assert_rst_n();
    answered_before = cfg_ack_at_reset;
    release_rst_n(10);

    waited = 0;
    while (cfg_ack !== 1'b1 && waited < 4000) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (waited >= 4000)
      fail({what, "request held through rst_n never answered"});
    value = cfg_rdata;
    cfg_req <= 1'b0;
    while (cfg_ack !== 1'b0)
      @(posedge cfg_clk);
    if (answered_before)
      $display("run %s: %sanswered before rst_n", run_name, what);

    if (!write) begin
      if (value !== (answered_before ? 32'h5555 : 32'h0))
        fail($sformatf("%sread returned %h, expected %h", what, value, answered_before ? 32'h5555 : 32'h0));
    end else begin
      reg_read(REG_WB_ERR_CNT, value);
      if (value !== (answered_before ? 32'h0 : written))
        fail($sformatf("%sregister reads %h after the write, expected %h", what, value,
                       answered_before ? 32'h0 : written));
    end
    wait_ready(2000, what);
  endtask

  task automatic trst_in_tap_phase(int phase);
    bit unused;
    realtime when;
    tap_reset();
    case (phase)
      0: begin
        tap_step(1, 0, unused, when);
        tap_step(1, 0, unused, when);
        tap_step(0, 0, unused, when);
        tap_step(0, 1, unused, when);
        tap_step(0, 1, unused, when);
      end
      1: begin
        tap_select(IR_BYPASS);
        tap_step(1, 0, unused, when);
        tap_step(0, 0, unused, when);
        tap_step(0, 1, unused, when);
      end
      2: begin
        tap_select(IR_MBIST_CTRL);
        tap_step(1, 0, unused, when);
        tap_step(0, 0, unused, when);
        tap_step(0, 0, unused, when);
        tap_step(1, 0, unused, when);
        tap_step(1, 0, unused, when);
      end
      default: tap_select(IR_MBIST_STATUS);
    endcase
    @(posedge tck);
    #7;
    trst_n = 1'b0;
    #13;
    trst_n = 1'b1;
    tms = 1'b0;
    tap_expect_idcode($sformatf("trst_n in TAP phase %0d", phase));
    tap_select(IR_BYPASS);
  endtask

  // Injected ECC errors
  task automatic test_ecc();
    `APART_BEGIN
    run_cases("tests/cases/ecc.hex");

    // Both ports meet a corrected set at once; both requests complete.
    begin
      logic [25:0] line;
      line = line_in_set(33, 'h12);
      access(0, 0, half_of(line, 0));
      reg_write(REG_ECC_CORR_CNT, 0);
      reg_write(REG_ECC_INJECT, 32'h8000_0005);
      descriptor(OP_LOCK, line, line, 3'd0, "lock with injection");
      held_line[line] = 1;
      send(0, 0, half_of(line, 0));
      send(1, 0, half_of(line_in_set(33, 'h13), 1));
      send(0, 1, half_of(line, 1), random_data(), random32());
      wait_ports_idle();
      reg_expect(REG_ECC_CORR_CNT, 32'h1, 32'hFFFF_FFFF, "corrected set met by both ports: ");
      pool_add_line(line);
    end

    // A pin of a dirty line writes it back, and its MSHR then rewrites the entry. That rewrite is an install, so
    // the kept copy of the set takes the entry. An error injected into it stays hidden until the next tag write
    // other than an install ends the kept copy, and then shows exactly once.
    begin
      logic [25:0] dirty;
      logic [25:0] clean;
      logic [31:0] corrections;
      dirty = line_in_set(35, 'h14);
      clean = line_in_set(35, 'h15);
      access(0, 1, half_of(dirty, 0), random_data(), 32'hFFFF_FFFF);
      access(1, 0, half_of(clean, 0));
      reg_write(REG_ECC_INJECT, 32'h8000_0003);
      access(1, 1, half_of(clean, 1), random_data(), 32'hFFFF_FFFF);
      reg_read(REG_ECC_CORR_CNT, corrections);
      access(0, 0, half_of(dirty, 1));
      reg_expect(REG_ECC_CORR_CNT, corrections + 1, 32'hFFFF_FFFF, "load that keeps the corrected set: ");
      reg_write(REG_ECC_INJECT, 32'h8000_0004);
      descriptor(OP_PIN, dirty, dirty, 3'd0, "pin of a dirty line in the kept set");
      held_line[dirty] = 1;
      reg_expect(REG_ECC_INJECT, 32'h0, 32'h8000_0000, "pin of a dirty line in the kept set: ");
      access(0, 0, half_of(dirty, 0));
      reg_expect(REG_ECC_CORR_CNT, corrections + 1, 32'hFFFF_FFFF,
                 "pin of a dirty line in the kept set, with an injected error, and the load after it: ");
      descriptor(OP_LOCK, clean, clean, 3'd0, "lock that ends the kept copy");
      held_line[clean] = 1;
      access(0, 0, half_of(dirty, 1));
      reg_expect(REG_ECC_CORR_CNT, corrections + 2, 32'hFFFF_FFFF, "load after the kept copy has gone: ");
      access(0, 0, half_of(dirty, 0));
      reg_expect(REG_ECC_CORR_CNT, corrections + 2, 32'hFFFF_FFFF, "load of the set kept again: ");
      descriptor(OP_RELEASE, dirty, dirty, 3'd0, "release of the pinned line");
      descriptor(OP_RELEASE, clean, clean, 3'd0, "release of the locked line");
      held_line.delete(dirty);
      held_line.delete(clean);
      pool_add_line(dirty);
      pool_add_line(clean);
    end

    // Stores into a line installed while the lane keeps the corrected copy of its set, at each spacing
    for (int store_gap = 0; store_gap <= 2; store_gap++)
      for (int load_gap = 0; load_gap <= 8; load_gap++)
        kept_set_stores(96 + 9 * store_gap + load_gap, store_gap, load_gap);

    // A load that reads a double error under an excused dirty update, at each spacing
    for (int store_gap = 0; store_gap <= 1; store_gap++)
      for (int load_gap = 0; load_gap <= 3; load_gap++)
        stale_double_load(65 + 8 * store_gap + 2 * load_gap, store_gap, load_gap);
    final_check(pool);
    `APART_END
  endtask

  // Port 0 alone, in half 1. A clean line is stored twice, store_gap idle cycles apart, and its first half is
  // loaded load_gap idle cycles later. The first store's dirty update takes a double error on two check bits,
  // so the way still hits. The second store reads the set before that write lands, so it makes its own dirty
  // update, which rewrites the entry without the error. Store gaps stay below 2, because a later second store
  // would meet the error itself. At gaps 1 and 1 the load reads the error while the second update,
  // excused for a port hit, is in stage 5. That read is stale, so the load must replay and find the rewritten
  // entry, and no double error is ever counted.
  task automatic stale_double_load(int set_index, int store_gap, int load_gap);
    logic [25:0] line;
    logic [255:0] data [2];
    int answered;
    int waited;
    string what;
    line = line_in_set(set_index, 'h6E1);
    what = $sformatf("stale double error in set %0d, gaps %0d and %0d: ", set_index, store_gap, load_gap);
    pool_add_line(line);

    // Clean line, counters cleared, double error on bits 26 and 27 armed
    access(0, 0, half_of(line, 0));
    wait_axi_quiet();
    reg_write(REG_ECC_CORR_CNT, 0);
    reg_write(REG_ECC_UNCORR_CNT, 0);
    reg_write(REG_ECC_LAST, 0);
    reg_write(REG_ECC_INJECT, 32'h8001_1B1A);

    data[0] = random_data();
    data[1] = random_data();
    answered = responses[0];
    @(negedge clk);
    send(0, 1, half_of(line, 0), data[0], 32'hFFFF_FFFF);
    repeat (1 + store_gap) @(negedge clk);
    send(0, 1, half_of(line, 1), data[1], 32'hFFFF_FFFF);
    repeat (1 + load_gap) @(negedge clk);
    send(0, 0, half_of(line, 0));

    // A lost response shows here rather than at the request timeout.
    waited = 0;
    while (responses[0] - answered < 3 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (responses[0] - answered != 3)
      fail($sformatf("%s%0d of 3 requests answered after %0d cycles", what, responses[0] - answered, waited));
    wait_ports_idle();
    reg_expect(REG_ECC_INJECT, 32'h0, 32'h8000_0000, what);
    reg_expect(REG_ECC_UNCORR_CNT, 32'h0, 32'hFFFF_FFFF, what);
    reg_expect(REG_ECC_CORR_CNT, 32'h0, 32'hFFFF_FFFF, what);
    reg_expect(REG_ECC_LAST, 32'h0, 32'hFFFF_FFFF, what);

    // Both halves read back the stores, and the rewritten entry shows no error.
    send(0, 0, half_of(line, 0));
    send(0, 0, half_of(line, 1));
    wait_ports_idle();
    reg_expect(REG_ECC_UNCORR_CNT, 32'h0, 32'hFFFF_FFFF, {what, "after the loads, "});
    reg_expect(REG_ECC_LAST, 32'h0, 32'hFFFF_FFFF, {what, "after the loads, "});
  endtask

  // Port 0 alone. A scrub of set_index leaves the lane's kept copy, and an injection is armed again. Both
  // halves of an absent line of the set are then stored, store_gap idle cycles apart, and half 0 is loaded
  // load_gap idle cycles later. The error goes into the install, which the kept copy hides. Six misses
  // in the set then evict the line, which must be written back once with both stores.
  task automatic kept_set_stores(int set_index, int store_gap, int load_gap);
    logic [25:0] first;
    logic [25:0] target;
    logic [255:0] data [2];
    int written;
    string what;
    first = line_in_set(set_index, 'h5C1);
    target = line_in_set(set_index, 'h5C2);
    what = $sformatf("stores into kept set %0d, gaps %0d and %0d: ", set_index, store_gap, load_gap);
    pool_add_line(first);
    pool_add_line(target);

    // Dirty update of the first line with bit 25 flipped, then the load that corrects and scrubs it
    access(0, 0, half_of(first, 0));
    reg_write(REG_ECC_CORR_CNT, 0);
    reg_write(REG_ECC_UNCORR_CNT, 0);
    reg_write(REG_ECC_LAST, 0);
    reg_write(REG_ECC_INJECT, 32'h8000_0019);
    access(0, 1, half_of(first, 0), random_data(), 32'hFFFF_FFFF);
    access(0, 0, half_of(first, 0));
    reg_expect(REG_ECC_INJECT, 32'h0, 32'h8000_0000, what);
    reg_expect(REG_ECC_CORR_CNT, 32'h1, 32'hFFFF_FFFF, what);
    reg_expect(REG_ECC_LAST, {1'b1, 18'h0, 1'b0, 1'b0, 1'b1, 1'b0, 2'd0, 7'(set_index)}, 32'hFFFF_FFFF, what);

    // Half 1, then half 0, then a load of half 0, with the requests placed on falling edges so that the
    // driver presents each at the next rising edge. The injected bit lies outside the tag and valid bit,
    // because the hit compare reads the raw entry and a flipped tag would only turn the error into a miss.
    reg_write(REG_ECC_INJECT, 32'h8000_0000 | 32'(23 + load_gap));
    data[0] = random_data();
    data[1] = random_data();
    @(negedge clk);
    send(0, 1, half_of(target, 1), data[1], 32'hFFFF_FFFF);
    repeat (1 + store_gap) @(negedge clk);
    send(0, 1, half_of(target, 0), data[0], 32'hFFFF_FFFF);
    repeat (1 + load_gap) @(negedge clk);
    send(0, 0, half_of(target, 0));
    wait_ports_idle();

    // Six misses in the set evict the line.
    for (int k = 0; k < 6; k++) begin
      pool_add_line(line_in_set(set_index, 'h5C3 + k));
      send(0, 0, half_of(line_in_set(set_index, 'h5C3 + k), k % 2));
    end
    wait_ports_idle();
    wait_axi_quiet();
    written = u_axi.writes_of_line.exists(target) ? u_axi.writes_of_line[target] : 0;
    if (written != 1)
      fail($sformatf("%sline %h written %0d times, expected once", what, {target, 6'h0}, written));
    for (int half = 0; half < 2; half++)
      if (u_axi.read_half(half_of(target, half)) !== data[half])
        fail($sformatf("%smemory at %h is %h after the eviction, expected the store %h", what,
                       {half_of(target, half), 5'h0}, u_axi.read_half(half_of(target, half)), data[half]));
    send(0, 0, half_of(target, 0));
    send(0, 0, half_of(target, 1));
    wait_ports_idle();

    // The first store's dirty update rewrites the line's entry from the kept copy, so the injected bit is
    // gone before a read of the macro can count it. A lookup that read the macro before that write landed
    // must replay and count nothing, so the counters still show the scrub of the first step alone.
    reg_expect(REG_ECC_INJECT, 32'h0, 32'h8000_0000, what);
    reg_expect(REG_ECC_CORR_CNT, 32'h1, 32'hFFFF_FFFF, {what, "after the eviction, "});
    reg_expect(REG_ECC_UNCORR_CNT, 32'h0, 32'hFFFF_FFFF, {what, "after the eviction, "});
    reg_expect(REG_ECC_LAST, {1'b1, 18'h0, 1'b0, 1'b0, 1'b1, 1'b0, 2'd0, 7'(set_index)}, 32'hFFFF_FFFF,
               {what, "after the eviction, "});
  endtask

  // MBIST through the TAP, following the steps of the spm_cache BIST procedure
  localparam int BIST_WAIT_TCK = 160;
  localparam int BIST_LIMIT = 50000;
  localparam int BIST_MAX_READS = 200;

  // Fail flags that a BIST must report: none, or the macro holding a stuck bit
  logic [11:0] bist_expected_fail = '0;

  // Update-DR of the last start
  realtime hold_start_time;

  string macro_names [12] = '{"u_bank_h0_p0_w0", "u_bank_h0_p0_w1", "u_bank_h0_p1_w0", "u_bank_h0_p1_w1",
                              "u_bank_h1_p0_w0", "u_bank_h1_p0_w1", "u_bank_h1_p1_w0", "u_bank_h1_p1_w1",
                              "u_tag_h0_m0", "u_tag_h0_m1", "u_tag_h1_m0", "u_tag_h1_m1"};

  function automatic string flag_names(logic [11:0] flags);
    string text;
    text = "";
    for (int k = 0; k < 12; k++)
      if (flags[k])
        text = {text, text == "" ? "" : " ", $sformatf("%0d (%s)", k, macro_names[k])};
    return text == "" ? "none" : text;
  endfunction

  // Steps 3 and 4: MBIST_CTRL into the IR, then a 1 into it. Start was low, so TDO brings out 0.
  task automatic bist_start(string what, output realtime start_time);
    logic [63:0] captured;
    tap_select(IR_MBIST_CTRL);
    tap_dr(1, 64'h1, captured, start_time);
    if (captured[0] !== 1'b0)
      fail($sformatf("%s: MBIST_CTRL captured %b before the start, expected 0", what, captured[0]));
    hold_start_time = start_time;
  endtask

  // Steps 6 and 7: MBIST_STATUS into the IR, then its 13 bits out, again while done is 0.
  task automatic bist_read(string what, bit first_read_done, output logic [12:0] status, output realtime done_time);
    int reads;
    tap_select(IR_MBIST_STATUS);
    reads = 0;
    do begin
      tap_status(status, done_time);
      reads++;
    end while (status[0] !== 1'b1 && reads < BIST_MAX_READS);
    if (status[0] === 1'b1 && first_read_done && reads > 1)
      fail($sformatf("%s: done only at status read %0d, so the wait of %0d TCK cycles is too short", what, reads,
                     BIST_WAIT_TCK));
    if (status[0] !== 1'b1)
      fail($sformatf("%s: BIST not done after %0d status reads", what, reads));
    else if (status[12:1] !== bist_expected_fail)
      fail($sformatf("%s: BIST fail flags %b, expected %b: failing %s, expected failing %s", what, status[12:1],
                     bist_expected_fail, flag_names(status[12:1]), flag_names(bist_expected_fail)));
  endtask

  // Steps 8 and 9: MBIST_CTRL into the IR, then a 0 into it. Start was high, so TDO brings out 1.
  task automatic bist_stop(string what);
    logic [63:0] captured;
    realtime unused;
    tap_select(IR_MBIST_CTRL);
    tap_dr(1, 64'h0, captured, unused);
    if (captured[0] !== 1'b1)
      fail($sformatf("%s: MBIST_CTRL captured %b before the stop, expected 1", what, captured[0]));
  endtask

  // Steps 3 to 7, from the TAP in Run-Test/Idle. Cycles run from the start's Update-DR to the read that shows done.
  task automatic run_bist(string what, output int cycles, input bit first_read_done = 1);
    realtime start_time;
    realtime done_time;
    logic [12:0] status;
    bist_start(what, start_time);
    tap_idle(BIST_WAIT_TCK);
    bist_read(what, first_read_done, status, done_time);
    cycles = int'((done_time - start_time) / period_ns);
    $display("run %s: %s took %0d core cycles from start to done read", run_name, what, cycles);
  endtask

  task automatic clear_start();
    realtime unused;
    logic [12:0] status;
    bist_stop("clearing start");
    tap_select(IR_MBIST_STATUS);
    tap_status(status, unused);
    tap_status(status, unused);
    if (status[0] !== 1'b0)
      fail("MBIST_STATUS done still set after start was cleared");
  endtask

  `include "spm_tb_tap.sv"

  // The whole procedure, steps 1 to 9 one after another
  task automatic bist_procedure(string what);
    realtime begin_time;
    realtime start_time;
    realtime done_time;
    logic [12:0] status;
    int total;
    int cycles;
    hold_watch();
    tap_reset();
    begin_time = tap_time;
    tap_expect_idcode(what);
    bist_start(what, start_time);
    tap_idle(BIST_WAIT_TCK);
    bist_read(what, 1, status, done_time);
    bist_stop(what);
    total = int'(($realtime - begin_time) / period_ns);
    cycles = int'((done_time - start_time) / period_ns);
    wait_ready(500, what);
    check_hold(what, start_time);
    $display("run %s: %s: failing %s; procedure %0d core cycles (%0d TCK, limit %0d), start to done read %0d",
             run_name, what, flag_names(status[12:1]), total, int'(($realtime - begin_time) / 40.0), BIST_LIMIT,
             cycles);
    if (total >= BIST_LIMIT)
      fail($sformatf("%s: the procedure took %0d core cycles, limit %0d", what, total, BIST_LIMIT));
  endtask

  // Macro k of a name by the rule of the interface specification, section TAP: banks u_bank_h{H}_p{P}_w{W} are k = {H,P,W},
  // tag macros u_tag_h{H}_m{M} are 8 + {H,M}. -1 when the name holds neither.
  function automatic int macro_of(string name);
    for (int i = 0; i + 15 <= name.len(); i++)
      if (name.substr(i, i + 6) == "u_bank_" && name[i + 7] == "h" && name[i + 9] == "_" && name[i + 10] == "p"
          && name[i + 12] == "_" && name[i + 13] == "w")
        return 4 * (name[i + 8] - 8'h30) + 2 * (name[i + 11] - 8'h30) + (name[i + 14] - 8'h30);
    for (int i = 0; i + 11 <= name.len(); i++)
      if (name.substr(i, i + 5) == "u_tag_" && name[i + 6] == "h" && name[i + 8] == "_" && name[i + 9] == "m")
        return 8 + 2 * (name[i + 7] - 8'h30) + (name[i + 10] - 8'h30);
    return -1;
  endfunction

  // The stuck bit that the macro models take from +stuck_macro, +stuck_addr, +stuck_bit and +stuck_value
  string stuck_macro = "";
  int stuck_addr = 0;
  int stuck_bit = 0;
  int stuck_value = 0;

  function automatic int stuck_macro_index();
    int k;
    if (!$value$plusargs("stuck_macro=%s", stuck_macro)) begin
      fail("this run needs +stuck_macro");
      return -1;
    end
    void'($value$plusargs("stuck_addr=%d", stuck_addr));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    k = macro_of(stuck_macro);
    if (k < 0)
      fail($sformatf("+stuck_macro=%s names no bank or tag macro", stuck_macro));
    return k;
  endfunction

  // BIST with a stuck bit in one macro: exactly that macro's flag fails. +bist_expect=K makes it expect
  // macro K instead, to see the check fail.
  task automatic test_bist_stuck(bit tag);
    `APART_BEGIN
    int k;
    int expected;
    k = stuck_macro_index();
    if (k >= 0 && (k >= 8) != tag)
      fail($sformatf("+stuck_macro=%s is not a %s macro", stuck_macro, pick_text(tag, "tag", "bank")));
    expected = k;
    void'($value$plusargs("bist_expect=%d", expected));
    if (expected >= 0)
      bist_expected_fail = 12'(1) << expected;
    bist_procedure($sformatf("BIST with bit %0d of word %0d of %s stuck at %0d", stuck_bit, stuck_addr, stuck_macro,
                             stuck_value));
    reg_expect(REG_STATUS, 32'h1, 32'h7, "after BIST: ");
    `APART_END
  endtask

  // R2-2: a tag bit stuck in the field, in functional mode. The stuck bit lies in the tag field of way 0 of a set,
  // and the line that comes to live there has the other value in that bit, so every read of the macro shows a
  // single error. Each request must complete with the corrected entry (a hit where the line is present, the
  // right data, the right writeback address), count at most one correction, log it in ECC_LAST, and no request
  // may hang. A kept corrected copy serves the set until the next tag write to it other than an install, and an
  // install into the set goes into the kept copy too.
  // Run as +test=ecc_stuck +stuck_macro=u_tag_h1_m0 +stuck_addr=21 +stuck_bit=5 +stuck_value=1 (set 43, tag bit 5
  // of way 0 stuck at 1, as in R2-2). On the 1.0 RTL an install ended the kept copy, so the first load counted
  // two corrections, one before its fill and one after its install, and the miss into way 1 counted one.
  // Each step is judged by how far the counters moved in it, so that one wrong count does not hide the next.
  logic [31:0] stuck_corrections;
  logic [31:0] stuck_hits;
  logic [31:0] stuck_misses;

  task automatic expect_ecc(int corrections, int set_index, int way, bit dirty, string what);
    logic [31:0] value;
    reg_read(REG_ECC_CORR_CNT, value);
    if (value !== stuck_corrections + 32'(corrections))
      fail($sformatf("%s: ECC_CORR_CNT rose by %0d (from %0d to %0d), expected %0d", what,
                     value - stuck_corrections, stuck_corrections, value, corrections));
    stuck_corrections = value;
    reg_expect(REG_ECC_UNCORR_CNT, 32'h0, 32'hFFFF_FFFF, {what, ": "});
    reg_expect(REG_ECC_LAST, {1'b1, 18'h0, 1'b0, 1'b0, dirty, 1'b0, 2'(way), 7'(set_index)}, 32'hFFFF_FFFF,
               {what, ": "});
  endtask

  task automatic expect_port0(int hits, int misses, string what);
    logic [31:0] hit_count;
    logic [31:0] miss_count;
    reg_read(REG_LS0_HIT_CNT, hit_count);
    reg_read(REG_LS0_MISS_CNT, miss_count);
    if (hit_count !== stuck_hits + 32'(hits) || miss_count !== stuck_misses + 32'(misses))
      fail($sformatf("%s: port 0 counted %0d hits and %0d misses, expected %0d and %0d", what,
                     hit_count - stuck_hits, miss_count - stuck_misses, hits, misses));
    stuck_hits = hit_count;
    stuck_misses = miss_count;
  endtask

  localparam int STUCK_ROUNDS = 1500;

  task automatic crowd_access(int port, logic [26:0] address, bit store);
    if (store && store_pending_elsewhere(port, address))
      store = 0;
    send(port, store, address, random_data(), store ? random_strobe() : 32'h0);
  endtask

  task automatic test_ecc_stuck();
    int k;
    int set_index;
    int way;
    int entry_bit;
    int tag;
    logic [25:0] line;
    logic [25:0] other;
    k = stuck_macro_index();
    if (k < 8) begin
      fail("+test=ecc_stuck needs a bit stuck in a tag macro");
      return;
    end
    // Tag macro 8 + {H,M} holds word addr[12:7] of half H: way {M,0} in bits 31:0, way {M,1} in bits 63:32.
    set_index = 2 * stuck_addr + ((k - 8) >> 1);
    way = 2 * ((k - 8) & 1) + (stuck_bit >= 32 ? 1 : 0);
    entry_bit = stuck_bit % 32;
    if (way != 0 || entry_bit > 18) begin
      fail("+test=ecc_stuck needs the stuck bit in the tag field of way 0 (bits 18:0 of a word of u_tag_h*_m0)");
      return;
    end
    tag = 'h2A5A5;
    tag[entry_bit] = !stuck_value[0];
    line = line_in_set(set_index, tag);
    other = line_in_set(set_index, tag ^ (entry_bit == 18 ? 'h1 : 'h40000));
    injected = 1;
    reg_write(REG_ECC_CORR_CNT, 0);
    reg_write(REG_ECC_UNCORR_CNT, 0);
    reg_write(REG_ECC_LAST, 0);
    reg_write(REG_LS0_HIT_CNT, 0);
    reg_write(REG_LS0_MISS_CNT, 0);
    stuck_corrections = 0;
    stuck_hits = 0;
    stuck_misses = 0;

    // A load misses and fills way 0, and completes with memory's data after one correction.
    access(0, 0, half_of(line, 0));
    $display("run %s: first load of set %0d answered in %0d cycles", run_name, set_index, last_latency[0]);
    expect_ecc(1, set_index, 0, 0, "load that fills the set");
    expect_port0(0, 1, "load that fills the set");

    // The next load reads the kept copy: it hits, and counts no correction.
    access(0, 0, half_of(line, 1));
    $display("run %s: load of the kept set answered in %0d cycles", run_name, last_latency[0]);
    expect_ecc(0, set_index, 0, 0, "load of the kept set");
    expect_port0(1, 0, "load of the kept set");

    // A store to the clean line writes its dirty bit, a tag write that ends the kept copy.
    access(0, 1, half_of(line, 0), random_data(), 32'hFFFF_FFFF);
    expect_ecc(0, set_index, 0, 0, "store that sets dirty");
    expect_port0(1, 0, "store that sets dirty");

    // So the next load meets the stuck bit again: it corrects once more, hits and returns the stored data.
    access(0, 0, half_of(line, 0));
    $display("run %s: load after the tag write answered in %0d cycles", run_name, last_latency[0]);
    expect_ecc(1, set_index, 0, 1, "load after the tag write");
    expect_port0(1, 0, "load after the tag write");

    // A miss on another line of the set reads the kept copy, installs into way 1 and into the kept copy,
    // and its replay hits there without a correction.
    access(0, 0, half_of(other, 0));
    expect_ecc(0, set_index, 0, 1, "miss into way 1");
    expect_port0(0, 1, "miss into way 1");

    // Both ports in the set at once read the kept copy and hit.
    send(0, 0, half_of(line, 1));
    send(1, 0, half_of(other, 1));
    wait_ports_idle();
    expect_ecc(0, set_index, 0, 1, "both ports in the kept set");
    expect_port0(1, 0, "both ports in the kept set");

    // Both ports load and store, full and partial, on ten more lines of the set, so that it keeps evicting
    // while every read of it corrects way 0. Each port sends a store and two more requests to the same line
    // back to back, because a lookup of that line two cycles behind the store's dirty update is where a
    // correction built from a stale read can drop the dirty bit. Each load is checked against the stores
    // before it, and the clean after it must find every store in memory. +seed=N draws other traffic.
    pool_add_line(line);
    pool_add_line(other);
    begin
      int seed;
      int rounds;
      int answered;
      logic [31:0] corrections;
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      random_state ^= 32'(seed) * 32'h9E37_79B9;
      u_axi.seed ^= 32'(seed) * 32'h85EB_CA6B;
      for (int k = 1; k <= 10; k++) begin
        int crowd_tag;
        crowd_tag = tag ^ (k << (entry_bit < 12 ? 12 : 0));
        crowd_tag[entry_bit] = !stuck_value[0];
        pool_add_line(line_in_set(set_index, crowd_tag));
      end
      reg_read(REG_ECC_CORR_CNT, stuck_corrections);
      answered = responses[0] + responses[1];

      rounds = 0;
      while (rounds < STUCK_ROUNDS) begin
        for (int port = 0; port < 2; port++)
          if (send_q[port].size() == 0 && rounds < STUCK_ROUNDS) begin
            logic [26:0] address;
            address = pool[random_range(0, pool.size() - 1)];
            crowd_access(port, address, 1);
            crowd_access(port, address ^ 27'h1, chance(50));
            crowd_access(port, address, chance(50));
            rounds++;
          end
        @(posedge clk);
      end
      wait_ports_idle(400000);

      answered = responses[0] + responses[1] - answered;
      reg_read(REG_ECC_CORR_CNT, corrections);
      $display("run %s: %0d requests on set %0d, %0d corrections, %0d writebacks", run_name, answered, set_index,
               corrections - stuck_corrections, u_axi.writebacks);
      if (corrections == stuck_corrections || corrections - stuck_corrections > 32'(answered))
        fail($sformatf("traffic on the stuck set: ECC_CORR_CNT rose by %0d for %0d requests",
                       corrections - stuck_corrections, answered));
      reg_expect(REG_ECC_LAST, {1'b1, 18'h0, 1'b0, 1'b0, 1'b0, 1'b0, 2'(way), 7'(set_index)}, 32'h8000_03FF,
                 "traffic on the stuck set: ");
    end

    // Maintenance writes the dirty lines back to their corrected addresses, and every half-line reads back.
    final_check(pool);
    reg_expect(REG_ECC_UNCORR_CNT, 32'h0, 32'hFFFF_FFFF, "end of the stuck-bit run: ");
  endtask

  task automatic test_bist();
    `APART_BEGIN
    int cycles;
    logic [31:0] value;
    logic [25:0] line;
    realtime unused;
    realtime start_time;
    logic [12:0] status;
    int waited;
    bit fetch_done;
    line = line_in_set(50, 'h20);
    for (int k = 0; k < 8; k++)
      pool_add_line(line_in_set(50 + k, 'h20));

    // Quiet run, measured
    tap_reset();
    tap_select(IR_IDCODE);
    tap_expect_idcode("IDCODE");
    tap_check_bypass(IR_BYPASS);
    tap_check_bypass(4'b0000);
    tap_check_bypass(4'b0010);
    tap_pause = 2;
    tap_select(IR_IDCODE);
    tap_pause = 13;
    tap_expect_idcode("IDCODE scanned through Pause-DR");
    tap_pause = 0;
    tap_capture_update();
    access(0, 1, half_of(line, 0), random_data(), 32'hFFFF_FFFF);
    hold_watch();
    fork
      run_bist("quiet BIST", cycles);
      begin
        repeat (1500) @(posedge clk);
        reg_read(REG_STATUS, value);
        if (value[2:1] !== 2'b01)
          fail($sformatf("STATUS %h during BIST, expected running", value));
        if (req_ready !== 2'b00 || dsc_ready !== 1'b0)
          fail("ports ready during BIST");
      end
    join
    $display("FIGURE bist_cycles %0d", cycles);
    reg_expect(REG_STATUS, 32'h5, 32'h7, "after BIST: ");
    wait_ready(500, "after BIST");
    check_hold("quiet BIST", hold_start_time);
    sync_image();
    access(1, 0, half_of(line, 0));
    clear_start();
    reg_expect(REG_STATUS, 32'h1, 32'h7, "after start cleared: ");

    // With traffic in flight and a descriptor running
    u_axi.read_latency_max = 80;
    start_traffic(2000);
    repeat (200) @(posedge clk);
    fetch_done = 0;
    fork
      begin
        descriptor(OP_FETCH, line_in_set(60, 'h21), line_in_set(60, 'h21) + 15, 3'd0, "fetch during BIST start");
        fetch_done = 1;
      end
    join_none
    bist_armed = 1;
    ready_low_run = 0;
    hold_watch();
    run_bist("BIST with traffic", cycles, 0);
    while (!fetch_done)
      @(posedge clk);
    wait_ready(500, "after BIST with traffic");
    check_hold("BIST with traffic", hold_start_time);
    repeat (400) @(posedge clk);
    if (bist_armed)
      fail("ports never paused for BIST with traffic");
    stop_traffic();
    wait_ports_idle();
    clear_start();

    // Start withdrawn while a slow fill holds off the drain: the ports come back and BIST never reports done.
    // The cache is cleaned first, so the data is the same whether or not the sweep runs.
    maintenance();
    u_axi.slow_low = {line_in_set(70, 'h22), 6'h0};
    u_axi.slow_high = {line_in_set(70, 'h22), 6'h3F};
    u_axi.slow_cycles = 3000;
    send(0, 0, half_of(line_in_set(70, 'h22), 0));
    repeat (20) @(posedge clk);
    tap_set_start(1, unused);
    tap_set_start(0, unused);
    wait_ports_idle();
    u_axi.slow_cycles = 0;
    wait_ready(500, "after start withdrawn before the drain");
    tap_select(IR_MBIST_STATUS);
    tap_status(status, unused);
    if (status[0] !== 1'b0)
      fail("MBIST_STATUS done after start was withdrawn before the run");
    access(1, 0, half_of(line, 0));

    // rst_n during BIST: the held start must not run it again
    tap_set_start(1, unused);
    repeat (1500) @(posedge clk);
    assert_rst_n();
    release_rst_n(8);
    sync_image();
    wait_ready(500, "after rst_n during BIST");
    waited = 0;
    while (waited < 7000) begin
      @(posedge clk);
      waited++;
      if (req_ready !== 2'b11) begin
        fail("BIST ran again after rst_n with start still set");
        break;
      end
    end
    tap_select(IR_MBIST_STATUS);
    tap_status(status, unused);
    if (status[0] !== 1'b0)
      fail("MBIST_STATUS done after rst_n abandoned the run");
    clear_start();
    hold_watch();
    run_bist("BIST after rst_n", cycles);
    clear_start();
    wait_ready(500, "after BIST following rst_n");
    check_hold("BIST after rst_n", hold_start_time);

    // trst_n during BIST with TCK stopped abandons the run, and the sweep still holds the ports
    hold_watch();
    tap_set_start(1, start_time);
    repeat (1500) @(posedge clk);
    tck_enable = 0;
    #100;
    trst_n = 1'b0;
    #50;
    trst_n = 1'b1;
    #100;
    tck_enable = 1;
    sync_image();
    wait_ready(600, "after trst_n during BIST");
    check_hold("BIST abandoned by trst_n", start_time);
    tms = 1'b0;
    tap_expect_idcode("first scan after trst_n during BIST");
    tap_select(IR_MBIST_STATUS);
    tap_status(status, unused);
    if (status[0] !== 1'b0)
      fail("MBIST_STATUS done after trst_n abandoned the run");
    access(0, 0, half_of(line, 1));
    final_check(pool);
    `APART_END
  endtask

  // Descriptors offered in every cycle: valid stays high, and the next one is loaded on the falling edge
  // after each transfer. Fetches of lines that are already present complete quickly.
  bit dsc_offering = 0;
  int dsc_offers_taken = 0;

  task automatic offer_descriptors(logic [25:0] lines [$]);
    int next;
    bit transfer;
    next = 0;
    @(negedge clk);
    dsc_data = {OP_FETCH, lines[next], lines[next], next_dsc_id};
    dsc_valid = 1'b1;
    while (dsc_offering) begin
      transfer = dsc_ready === 1'b1;
      @(negedge clk);
      if (transfer) begin
        dsc_offers_taken++;
        next = (next + 1) % lines.size();
        next_dsc_id = next_dsc_id + 10'h0B1;
        dsc_data = {OP_FETCH, lines[next], lines[next], next_dsc_id};
      end
    end
    dsc_valid = 1'b0;
  endtask

  // Both load/store ports and the descriptor port offer in every cycle from before the BIST start until
  // after the sweep. Nothing may be taken in between, and afterwards each port takes requests and every
  // one is answered correctly.
  task automatic test_bist_window();
    `APART_BEGIN
    string what;
    logic [25:0] fetched [$];
    logic [12:0] status;
    realtime start_time;
    realtime done_time;
    int completed;
    what = "BIST with every port offering";
    u_axi.read_latency_min = 2;
    u_axi.read_latency_max = 4;
    u_axi.write_latency_max = 4;
    u_axi.ready_percent = 100;
    u_axi.gap_percent = 0;

    // Loads only, since the march drops dirty lines. Port 0 stays in tag half 0 and port 1 in half 1,
    // so that both hit at full rate before the start.
    for (int k = 0; k < 2; k++)
      for (int port = 0; port < 2; port++) begin
        logic [25:0] line;
        line = line_in_set(20 + 2 * k + port, 'h30);
        pool_add_line(line);
        for (int half = 0; half < 2; half++) begin
          port_pool[port].push_back(half_of(line, half));
          access(port, 0, half_of(line, half));
        end
      end
    for (int k = 0; k < 4; k++) begin
      fetched.push_back(line_in_set(40 + k, 'h31));
      pool_add_line(fetched[k]);
    end

    use_port_pool = 1;
    store_percent = 0;
    idle_percent = 0;
    start_traffic(1000000);
    dsc_offers_taken = 0;
    dsc_offering = 1;
    fork
      offer_descriptors(fetched);
    join_none
    repeat (100) @(posedge clk);

    hold_watch();
    bist_start(what, start_time);
    tap_idle(BIST_WAIT_TCK);
    bist_read(what, 0, status, done_time);
    repeat (300) @(posedge clk);
    stop_traffic();
    dsc_offering = 0;
    wait_ports_idle();
    while (dsc_busy || dsc_valid)
      @(posedge clk);
    check_hold(what, start_time, 1);
    $display("run %s: %s: first transfers after the sweep at cycles %0d (ls0), %0d (ls1), %0d (descriptor)",
             run_name, what, hold_first_taken[0], hold_first_taken[1], hold_first_taken[2]);

    completed = 0;
    while (done_status_q.size() > 0) begin
      logic [2:0] done_status;
      done_status = done_status_q.pop_front();
      void'(done_id_q.pop_front());
      completed++;
      if (done_status !== 3'd0)
        fail($sformatf("%s: fetch completed with status %0d", what, done_status));
    end
    if (completed != dsc_offers_taken)
      fail($sformatf("%s: %0d descriptors taken, %0d completed", what, dsc_offers_taken, completed));
    $display("run %s: %s: %0d and %0d loads answered, %0d fetches completed", run_name, what, responses[0],
             responses[1], completed);

    clear_start();
    reg_expect(REG_STATUS, 32'h1, 32'h7, "after BIST with every port offering: ");
    use_port_pool = 0;
    final_check(pool);
    `APART_END
  endtask

  // AXI error responses that need concurrency: uncached accesses in a set with no free way
  task automatic test_errors();
    `APART_BEGIN
    logic [25:0] held [$];
    logic [25:0] missing;
    logic [25:0] other;
    run_cases("tests/cases/errors.hex");

    for (int tag = 1; tag <= 3; tag++)
      held.push_back(line_in_set(30, 'h40 + tag));
    lock_lines(held);
    missing = line_in_set(30, 'h50);
    other = line_in_set(30, 'h51);
    u_axi.slow_low = {missing, 6'h0};
    u_axi.slow_high = {missing, 6'h3F};
    u_axi.slow_cycles = 300;
    u_axi.add_error({other, 6'h0}, {other, 6'h3F}, 1, 1);
    send(0, 0, half_of(missing, 0));
    while (inflight_q[0].size() == 0)
      @(posedge clk);
    repeat (40) @(posedge clk);
    send_expect(1, 0, half_of(other, 1), '0, '0, '0, 1);
    send_expect(1, 1, half_of(other, 0), random_data(), 32'h0F0F_0F0F, '0, 1);
    wait_ports_idle();
    if (u_axi.uncached_reads == 0 || u_axi.uncached_writes == 0)
      fail("no uncached access while the only free way was reserved");
    u_axi.clear_errors();
    u_axi.slow_cycles = 0;
    pool_add_line(other);
    pool_add_line(missing);
    foreach (held[i])
      release_line(held[i]);

    // Descriptor fills on MSHR 1 answered with an error
    begin
      logic [25:0] holder;
      logic [25:0] target;
      logic [31:0] count;
      int reads;
      holder = line_in_set(38, 'h52);
      target = line_in_set(40, 'h53);
      reg_read(REG_DSC_ERR_CNT, count);
      u_axi.add_error({target, 6'h0}, {target, 6'h3F}, 1, 0);
      hold_mshr(1, holder, 400);
      reads = count_of(u_axi.reads_of_line, target);
      descriptor(OP_FETCH, target, target, 3'd3, "fetch whose fill on MSHR 1 failed");
      descriptor(OP_LOCK, target, target, 3'd3, "lock whose fill on MSHR 1 failed");
      if (count_of(u_axi.reads_of_line, target) != reads + 2)
        fail($sformatf("fetch and lock of line %h made %0d fills, expected 2, each ending in an error",
                       target, count_of(u_axi.reads_of_line, target) - reads));
      if (u_axi.read_line[1] !== target || !u_axi.read_busy[0] || u_axi.read_line[0] !== holder)
        fail($sformatf("fills of line %h not on AXI id 1 beside the held fill on id 0: id 1 line %h, id 0 busy %0d line %h",
                       target, u_axi.read_line[1], u_axi.read_busy[0], u_axi.read_line[0]));
      reg_expect(REG_DSC_ERR_CNT, count + 2, 32'hFFFF_FFFF, "descriptors failed on MSHR 1: ");
      wait_ports_idle();
      u_axi.clear_errors();
      u_axi.slow_cycles = 0;
      pool_add_line(target);
      access(1, 0, half_of(target, 1));
      access(0, 1, half_of(target, 0), random_data(), 32'hFFFF_0000);
      descriptor(OP_LOCK, target, target, 3'd0, "lock after the failed fills");
      release_line(target);
    end

    // EXOKAY and DECERR are errors like SLVERR: on a fill, on an uncached store and on a writeback.
    for (int kind = 0; kind < 2; kind++) begin
      logic [25:0] line;
      logic [25:0] lines [4];
      logic [31:0] count;
      u_axi.error_response = kind ? 2'b11 : 2'b01;
      line = line_in_set(31, 'h60 + kind);
      u_axi.add_error({line, 6'h0}, {line, 6'h3F}, 1, 0);
      send_expect(0, 0, half_of(line, 1), '0, '0, '0, 1);
      wait_ports_idle();
      u_axi.clear_errors();
      reg_write(REG_CTRL, 32'h0);
      u_axi.add_error({line, 6'h0}, {line, 6'h3F}, 0, 1);
      send_expect(1, 1, half_of(line, 0), random_data(), 32'hFFFF_FFFF, '0, 1);
      wait_ports_idle();
      u_axi.clear_errors();
      reg_write(REG_CTRL, 32'h1);
      reg_read(REG_WB_ERR_CNT, count);
      fill_set(33 + 2 * kind, 'h60, 1, lines);
      u_axi.add_error({lines[0], 6'h0}, {lines[0], 6'h3F}, 0, 1);
      access(0, 0, half_of(line_in_set(33 + 2 * kind, 'h70), 0));
      wait_axi_quiet();
      u_axi.clear_errors();
      image[half_of(lines[0], 0)] = u_axi.read_half(half_of(lines[0], 0));
      image[half_of(lines[0], 1)] = u_axi.read_half(half_of(lines[0], 1));
      reg_expect(REG_WB_ERR_CNT, count + 1, 32'hFFFF_FFFF, "writeback answered with a non-OKAY B: ");
      pool_add_line(line_in_set(33 + 2 * kind, 'h70));
    end
    u_axi.error_response = 2'b10;

    // A write to a counter loads the written value, and events count on from it.
    reg_write(REG_LS0_HIT_CNT, 32'h1234_5678);
    reg_expect(REG_LS0_HIT_CNT, 32'h1234_5678, 32'hFFFF_FFFF, "loaded counter: ");
    access(0, 0, half_of(line_in_set(33, 'h70), 0));
    reg_expect(REG_LS0_HIT_CNT, 32'h1234_5679, 32'hFFFF_FFFF, "loaded counter after a hit: ");
    reg_write(REG_WB_ERR_CNT, 32'hFFFF_FFFF);
    reg_expect(REG_WB_ERR_CNT, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "loaded counter: ");
    reg_write(REG_WB_ERR_CNT, 32'h0);
    reg_write(REG_DSC_ERR_CNT, 32'hA5A5_0003);
    reg_expect(REG_DSC_ERR_CNT, 32'hA5A5_0003, 32'hFFFF_FFFF, "loaded counter: ");
    reg_write(REG_ECC_LAST, 32'hFFFF_FFFF);
    reg_expect(REG_ECC_LAST, 32'h0, 32'hFFFF_FFFF, "ECC_LAST after a write: ");
    final_check(pool);
    `APART_END
  endtask

  // DR-5 starvation bound
  //
  // Port 1 streams loads into pair 0 of half 0 while port 0 misses there over a dirty victim, so
  // the victim read and fill write of pair 0 and the install can only take withheld slots. The
  // second case adds a fetch in the same half on the other MSHR. The miss path itself has no
  // stated length, so each case also runs without the stream, and the stream may add only the
  // arbiter's waits to it.

  function automatic void fail_bound(string what, int measured, int allowed);
    errors++;
    $display("BENCH FAIL run %s cycle %0d: %s took %0d cycles beyond its line fill, allowed %0d", run_name, cycle,
             what, measured, allowed);
  endfunction

  logic [25:0] stream_lines [2];
  int dr5_tag = 'h100;

  // Fetch leads at which both MSHRs' bank accesses, or an install and the other MSHR's bank
  // access, wait together
  int fetch_leads [4] = '{6, 15, 18, 27};

  task automatic starved_miss(bit two_fills, int latency, int lead, bit streamed, output int overhead);
    logic [25:0] missing;
    logic [25:0] fetched;

    // Four dirty lines fill set 22, so the miss has a dirty victim
    for (int k = 0; k < 4; k++) begin
      logic [25:0] line;
      line = line_in_set(22, dr5_tag + k);
      access(0, 1, half_of(line, k % 2), random_data(), 32'hFFFF_FFFF);
      pool_add_line(line);
    end
    missing = line_in_set(22, dr5_tag + 4);
    fetched = line_in_set(34, dr5_tag + 5);
    dr5_tag += 8;
    pool_add_line(missing);
    pool_add_line(fetched);
    wait_axi_quiet();

    u_axi.read_latency_min = latency;
    u_axi.read_latency_max = latency;
    if (streamed) begin
      for (int k = 0; k < 400; k++)
        send(1, 0, half_of(stream_lines[k % 2], 0));
      repeat (20) @(posedge clk);
    end
    fork
      begin
        repeat (lead) @(posedge clk);
        send(0, 0, half_of(missing, 0));
        wait_port(0);
      end
      if (two_fills)
        descriptor(OP_FETCH, fetched, fetched, 3'd0, "fetch beside a starved miss");
    join
    overhead = last_latency[0] - int'(u_axi.read_done[missing] - u_axi.read_issued[missing]);
    send_q[1].delete();
    wait_ports_idle();
  endtask

  task automatic starved_misses();
    int ready_percent;
    int gap_percent;
    bit interleave;
    ready_percent = u_axi.ready_percent;
    gap_percent = u_axi.gap_percent;
    interleave = u_axi.interleave;
    u_axi.ready_percent = 100;
    u_axi.gap_percent = 0;
    u_axi.interleave = 0;

    // Both stream lines sit in pair 0 of half 0
    stream_lines[0] = line_in_set(20, 'h10);
    stream_lines[1] = line_in_set(24, 'h10);
    for (int k = 0; k < 2; k++) begin
      access(1, 0, half_of(stream_lines[k], 0));
      pool_add_line(stream_lines[k]);
    end

    for (int variant = 0; variant < 6; variant++) begin
      bit two_fills;
      int latency;
      int lead;
      int quiet;
      int starved;
      int allowance;
      string what;
      two_fills = variant >= 2;
      latency = two_fills ? 16 : 2 + 22 * variant;
      lead = two_fills ? fetch_leads[variant - 2] : 0;

      // A starved access is served in the 9th cycle of its wait, and each further one of its
      // kind in the cycles after it. Port 0 loses at most one turn at its lookup and its replay.
      if (two_fills) begin
        // Any of the four bank accesses may follow the other MSHR's, the install may follow the
        // other install and the fetch, and the replay may follow all four of the fetch's items.
        allowance = 4 * (8 + 1) + (8 + 2) + 1 + (1 + 4);
        what = $sformatf("DR-5 miss beside a fetch, fill latency %0d, fetch %0d cycles ahead", latency, lead);
      end else begin
        allowance = 2 * 8 + 8 + 1 + 1;
        what = $sformatf("DR-5 miss, fill latency %0d", latency);
      end

      starved_miss(two_fills, latency, lead, 0, quiet);
      starved_miss(two_fills, latency, lead, 1, starved);
      $display("run %s: %s: %0d cycles beyond the line fill, %0d without the stream, allowed %0d", run_name, what,
               starved, quiet, quiet + allowance);
      if (starved > quiet + allowance)
        fail_bound(what, starved, quiet + allowance);
    end

    u_axi.ready_percent = ready_percent;
    u_axi.gap_percent = gap_percent;
    u_axi.interleave = interleave;
    u_axi.read_latency_min = 10;
    u_axi.read_latency_max = 10;
  endtask

  // One background lookup beside a port stream in its half (specification, section Lookup arbiter).
  // The lookup waits its eight cycles and then takes exactly one grant from the port. Nothing else
  // waits in that half, so the port is granted again in the next cycle.
  task automatic background_share();
    logic [25:0] target;
    int counted;
    int first;
    int last;
    int seen;
    int holes;
    int requests;

    // Resident stream lines of half 0 and a resident line for the fetch
    port_stream(0, 0, 1, 'h10, 0, 1);
    wait_ports_idle();
    target = line_in_set(66, 'h10);
    access(0, 0, half_of(target, 0));
    pool_add_line(target);
    wait_axi_quiet();

    requests = 2 * 64;
    counted = responses[0];
    seen = counted;
    first = -1;
    last = -1;
    port_stream(0, 0, 2, 'h10, 0, 1);
    fork
      begin
        repeat (30) @(posedge clk);
        descriptor(OP_FETCH, target, target, 3'd0, "fetch of a present line beside a port stream");
      end
      for (int step = 0; step < requests + 400 && seen < counted + requests; step++) begin
        @(negedge clk);
        if (responses[0] != seen) begin
          if (first < 0)
            first = step;
          last = step;
          seen = responses[0];
        end
      end
    join
    wait_ports_idle();

    if (first < 0 || seen != counted + requests) begin
      fail($sformatf("port stream beside a fetch: %0d of %0d responses seen", seen - counted, requests));
    end else begin
      holes = last - first + 1 - requests;
      $display("run %s: %0d loads beside one fetch lookup answered over %0d cycles, %0d without a response",
               run_name, requests, last - first + 1, holes);
      if (holes != 1)
        fail($sformatf("one fetch lookup beside a port stream cost the port %0d grants, expected 1", holes));
    end
  endtask

  // Hazards from the design review
  task automatic test_hazards();
    `APART_BEGIN
    logic [25:0] x;
    logic [25:0] y;
    logic [25:0] held [$];
    u_axi.read_latency_min = 10;
    u_axi.read_latency_max = 10;

    // Isolated load hit takes exactly six cycles
    x = line_in_set(2, 'h10);
    y = line_in_set(3, 'h10);
    pool_add_line(x);
    pool_add_line(y);
    access(0, 0, half_of(x, 0));
    access(1, 0, half_of(y, 1));
    access(0, 0, half_of(x, 1));
    if (last_latency[0] != 6)
      fail($sformatf("isolated load hit took %0d cycles", last_latency[0]));
    access(1, 1, half_of(y, 1), random_data(), 32'hFFFF_FFFF);
    if (last_latency[1] != 6)
      fail($sformatf("isolated store hit took %0d cycles", last_latency[1]));

    // DR-1: stores then a load in the other half; a miss then three hits
    for (int variant = 0; variant < 4; variant++) begin
      send(0, 1, half_of(x, 0), random_data(), variant[0] ? random32() : 32'hFFFF_FFFF);
      send(0, 1, half_of(x, 1), random_data(), variant[1] ? random32() : 32'hFFFF_FFFF);
      send(0, 0, half_of(y, 0));
      send(0, 0, half_of(x, 1));
      wait_ports_idle();
    end
    for (int k = 0; k < 4; k++) begin
      logic [25:0] fresh;
      fresh = line_in_set(4 + k, 'h11);
      pool_add_line(fresh);
      send(0, 0, half_of(fresh, k % 2));
      send(0, 0, half_of(x, 0));
      send(0, 1, half_of(y, 1), random_data(), 32'h00FF_FF00);
      send(0, 0, half_of(y, 1));
      wait_ports_idle();
    end

    // DR-2: port accesses to the victim at every offset from reservation to install plus 3
    for (int tag = 1; tag <= 3; tag++)
      held.push_back(line_in_set(9, 'h20 + tag));
    lock_lines(held);
    for (int op = 0; op < 3; op++)
      for (int dirty = 0; dirty < 2; dirty++)
        for (int offset = 0; offset < 24; offset++) begin
          logic [25:0] victim;
          logic [25:0] incoming;
          victim = line_in_set(9, 'h30 + (offset % 2));
          incoming = line_in_set(9, 'h30 + 1 - (offset % 2));
          access(1, dirty, half_of(victim, 0), random_data(), 32'hFFFF_FFFF);
          send(0, 0, half_of(incoming, 1));
          while (inflight_q[0].size() == 0)
            @(posedge clk);
          repeat (offset) @(posedge clk);
          case (op)
            0: send(1, 0, half_of(victim, 0));
            1: send(1, 1, half_of(victim, 1), random_data(), 32'hFFFF_FFFF);
            default: send(1, 1, half_of(victim, 0), random_data(), random32());
          endcase
          wait_ports_idle();
          access(1, 0, half_of(victim, offset % 2));
        end
    pool_add_line(line_in_set(9, 'h30));
    pool_add_line(line_in_set(9, 'h31));
    foreach (held[i])
      release_line(held[i]);

    // DR-2: lock or pin of the victim; two free ways, so the PLRU picks the victim
    held.delete();
    held.push_back(line_in_set(10, 'h21));
    held.push_back(line_in_set(10, 'h22));
    lock_lines(held);
    for (int op = 0; op < 2; op++)
      for (int offset = 0; offset < 20; offset += 2) begin
        logic [25:0] victim;
        logic [25:0] spare;
        logic [25:0] incoming;
        logic [2:0] status;
        logic [255:0] old_data [2];
        victim = line_in_set(10, 'h40);
        spare = line_in_set(10, 'h41);
        incoming = line_in_set(10, 'h42 + offset);
        access(1, 1, half_of(victim, 0), random_data(), 32'hFFFF_FFFF);
        access(1, 1, half_of(victim, 1), random_data(), 32'hFFFF_FFFF);
        access(1, 0, half_of(spare, 0));
        wait_ports_idle();
        old_data[0] = image_of(half_of(victim, 0));
        old_data[1] = image_of(half_of(victim, 1));
        send(0, 0, half_of(incoming, 0));
        while (inflight_q[0].size() == 0)
          @(posedge clk);
        repeat (offset) @(posedge clk);
        dsc_issue(op ? OP_PIN : OP_LOCK, victim, victim, next_dsc_id);
        next_dsc_id++;
        dsc_wait(status);
        if (status !== 3'd0)
          fail($sformatf("%s of the victim at offset %0d: status %0d", pick_text(op, "pin", "lock"), offset, status));
        wait_ports_idle();
        if (op) begin
          // A pinned line holds its old data, or zeros if it was evicted first.
          u_axi.pinned[victim] = 1;
          for (int half = 0; half < 2; half++) begin
            send_unchecked(0, 0, half_of(victim, half));
            wait_ports_idle();
            if (last_rdata[0] != old_data[half] && last_rdata[0] != '0)
              fail($sformatf("pinned victim at offset %0d returned %h", offset, last_rdata[0]));
            image[half_of(victim, half)] = last_rdata[0];
          end
        end
        descriptor(OP_RELEASE, victim, victim, 3'd0, "release of the victim");
        if (op) begin
          u_axi.pinned.delete(victim);
          image.delete(half_of(victim, 0));
          image.delete(half_of(victim, 1));
        end
        pool_add_line(incoming);
      end
    foreach (held[i])
      release_line(held[i]);
    pool_add_line(line_in_set(10, 'h40));
    pool_add_line(line_in_set(10, 'h41));

    // DR-3: uncached store to a line whose writeback waits for a slow B. The eviction's fill is quick,
    // so the store finds the line absent and waits for the B, not for the fill. By then a slower
    // fill holds the only unheld way, so the store must go uncached.
    held.delete();
    for (int tag = 1; tag <= 3; tag++)
      held.push_back(line_in_set(11, 'h20 + tag));
    lock_lines(held);
    begin
      logic [25:0] dirty;
      logic [25:0] incoming;
      logic [25:0] blocker;
      int uncached;
      dirty = line_in_set(11, 'h30);
      incoming = line_in_set(11, 'h31);
      blocker = line_in_set(11, 'h32);
      access(0, 1, half_of(dirty, 0), random_data(), 32'hFFFF_FFFF);
      wait_axi_quiet();
      u_axi.slow_b_low = {dirty, 6'h0};
      u_axi.slow_b_high = {dirty, 6'h3F};
      u_axi.slow_b_cycles = 300;
      u_axi.slow_low = {blocker, 6'h0};
      u_axi.slow_high = {blocker, 6'h3F};
      u_axi.slow_cycles = 700;
      access(1, 0, half_of(incoming, 0));
      send(1, 0, half_of(blocker, 0));
      wait_accepted(1);
      repeat (10) @(posedge clk);
      if (count_of(u_axi.writes_of_line, dirty) != 1 || !u_axi.lines_in_write.exists(dirty)
          || u_axi.lines_in_write[dirty] != 1)
        fail("DR-3: the dirty line's writeback is not in flight when the store comes");
      uncached = u_axi.uncached_writes;
      send(0, 1, half_of(dirty, 0), random_data(), 32'h3C3C_3C3C);
      send(0, 0, half_of(dirty, 0));
      wait_ports_idle();
      if (u_axi.uncached_writes == uncached)
        fail("store to the line being written back did not go uncached");
      u_axi.slow_b_cycles = 0;
      u_axi.slow_cycles = 0;
      pool_add_line(dirty);
      pool_add_line(incoming);
      pool_add_line(blocker);
    end
    foreach (held[i])
      release_line(held[i]);

    // DR-4: back-to-back partial stores to one half-line
    for (int k = 0; k < 12; k++)
      send(0, 1, half_of(x, 0), random_data(), random32());
    send(0, 0, half_of(x, 0));
    for (int k = 0; k < 6; k++) begin
      send(1, 1, half_of(y, 1), random_data(), k % 2 ? 32'hFFFF_FFFF : random32());
      send(1, 0, half_of(y, 1));
    end
    wait_ports_idle();

    // DR-5: one miss, then two fills, beside a port streaming its bank pair
    starved_misses();
    background_share();

    // R2-1: lock, pin or maintenance just behind a store to a clean line
    for (int op = 0; op < 3; op++)
      for (int offset = 0; offset < 10; offset++) begin
        logic [25:0] line;
        line = line_in_set(24 + op, 'h10 + offset);
        access(0, 0, half_of(line, 0));
        send(0, 1, half_of(line, 0), random_data(), 32'hFFFF_FFFF);
        if (op < 2) begin
          repeat (offset) @(posedge clk);
          descriptor(op ? OP_PIN : OP_LOCK, line, line, 3'd0, "hold behind a store");
          wait_ports_idle();
          if (op) begin
            // The pin writes the stored data back without waiting for its B, so release loses nothing
            // once that B has come.
            wait_axi_quiet();
            if (u_axi.read_half(half_of(line, 0)) != image_of(half_of(line, 0)))
              fail($sformatf("pin at offset %0d behind a store left memory %h, expected %h", offset,
                             u_axi.read_half(half_of(line, 0)), image_of(half_of(line, 0))));
          end
          descriptor(OP_RELEASE, line, line, 3'd0, "release behind a store");
        end else begin
          fork
            maintenance();
            begin
              repeat (offset * 3) @(posedge clk);
              send(0, 1, half_of(line, 1), random_data(), 32'hFFFF_FFFF);
            end
          join
          wait_ports_idle();
        end
        maintenance();
        if (u_axi.read_half(half_of(line, 0)) != image_of(half_of(line, 0)))
          fail($sformatf("store lost behind %s at offset %0d", hold_names[op],
                         offset));
        pool_add_line(line);
      end

    // R2-3: a load from the other port meets the dirty-bit write of a store
    reg_write(REG_ECC_CORR_CNT, 0);
    reg_write(REG_ECC_UNCORR_CNT, 0);
    for (int offset = 0; offset < 8; offset++) begin
      logic [25:0] line;
      int reads;
      line = line_in_set(30, 'h10 + offset);
      access(0, 0, half_of(line, 0));
      reads = u_axi.reads_of_line[line];
      send(0, 1, half_of(line, 0), random_data(), 32'hFFFF_FFFF);
      repeat (offset) @(posedge clk);
      send(1, 0, half_of(line, 0));
      send(1, 0, half_of(line, 1));
      wait_ports_idle();
      if (u_axi.reads_of_line[line] != reads)
        fail($sformatf("line fetched again after a load met a store's tag write (offset %0d)", offset));
      pool_add_line(line);
    end
    reg_expect(REG_ECC_CORR_CNT, 32'h0, 32'hFFFF_FFFF, "tag read during write: ");
    reg_expect(REG_ECC_UNCORR_CNT, 32'h0, 32'hFFFF_FFFF, "tag read during write: ");

    // R2-6: partial store, then a full store to the other pair of the same half
    for (int offset = 0; offset < 5; offset++)
      for (int port = 0; port < 2; port++) begin
        logic [25:0] line;
        line = line_in_set(40 + 2 * offset, 'h10 + port);
        access(0, 0, half_of(line, 0));
        access(0, 0, half_of(line, 1));
        send(0, 1, half_of(line, 0), random_data(), 32'h00FF_F00F);
        repeat (offset) @(posedge clk);
        send(port, 1, half_of(line, 1), random_data(), 32'hFFFF_FFFF);
        wait_ports_idle();
        send(0, 0, half_of(line, 0));
        send(1, 0, half_of(line, 1));
        wait_ports_idle();
        pool_add_line(line);
      end
    final_check(pool);
    `APART_END
  endtask

  // Victim choice, MSHR pressure and writeback claims

  // Tree model of the specification: bit 0 points to the victim half (1: ways 2 and 3),
  // bit 1 to the victim among ways 0 and 1, bit 2 among ways 2 and 3.
  logic [2:0] plru_tree [128];
  logic [25:0] resident [128][4];
  logic [25:0] expected_victims [128][$];
  int next_tag [128];
  logic [25:0] made_lines [128][$];

  function automatic void plru_touch(int set_index, int way);
    plru_tree[set_index][0] = !way[1];
    if (way[1])
      plru_tree[set_index][2] = !way[0];
    else
      plru_tree[set_index][1] = !way[0];
  endfunction

  function automatic int plru_victim(int set_index);
    if (plru_tree[set_index][0])
      return plru_tree[set_index][2] ? 3 : 2;
    return plru_tree[set_index][1] ? 1 : 0;
  endfunction

  // Fresh tags carry random upper bits, so that every tag bit of every way is written both
  // ways. A stray bit in a masked tag write then shows as a corrected error.
  function automatic logic [25:0] fresh_line(int set_index);
    logic [18:0] tag;
    next_tag[set_index]++;
    tag = {11'(random32()), 8'(next_tag[set_index])};
    made_lines[set_index].push_back({tag, 7'(set_index)});
    return {tag, 7'(set_index)};
  endfunction

  task automatic wait_port(int port);
    while (!port_idle(port))
      @(posedge clk);
  endtask

  // A store miss into a full set of dirty lines: the tree names the victim, whose writeback follows.
  task automatic store_miss(int port, int set_index);
    int way;
    way = plru_victim(set_index);
    expected_victims[set_index].push_back(resident[set_index][way]);
    resident[set_index][way] = fresh_line(set_index);
    send(port, 1, half_of(resident[set_index][way], random_range(0, 1)), random_data(), 32'hFFFF_FFFF);
    plru_touch(set_index, way);
  endtask

  task automatic load_miss(int port, int set_index);
    int way;
    way = plru_victim(set_index);
    expected_victims[set_index].push_back(resident[set_index][way]);
    resident[set_index][way] = fresh_line(set_index);
    send(port, 0, half_of(resident[set_index][way], random_range(0, 1)));
    plru_touch(set_index, way);
  endtask

  task automatic store_hit(int port, int set_index, int way);
    send(port, 1, half_of(resident[set_index][way], random_range(0, 1)), random_data(), 32'hFFFF_FFFF);
    plru_touch(set_index, way);
  endtask

  // Exact victim order in every set. Each set takes four store misses into its invalid ways
  // (ways 0 to 3 in order), then four misses that evict ways 0, 2, 1 and 3 and set every tree
  // bit both ways at a decision, then random hits and misses. Every line is dirty, so each
  // eviction is a writeback that names its victim. Port 0 walks half 0 and port 1 half 1.
  task automatic plru_walk(int port);
    for (int index = 0; index < 64; index++) begin
      int set_index;
      set_index = 2 * index + port;
      for (int way = 0; way < 4; way++) begin
        resident[set_index][way] = fresh_line(set_index);
        send(port, 1, half_of(resident[set_index][way], way % 2), random_data(), 32'hFFFF_FFFF);
        plru_touch(set_index, way);
        wait_port(port);
      end
      for (int k = 0; k < 10; k++) begin
        if (k >= 4 && chance(40))
          store_hit(port, set_index, random_range(0, 3));
        else
          store_miss(port, set_index);
        wait_port(port);
      end
    end
  endtask

  task automatic check_victims(string what);
    wait_ports_idle();
    wait_axi_quiet();
    while (u_axi.writeback_order.size() > 0) begin
      logic [25:0] line;
      int set_index;
      line = u_axi.writeback_order.pop_front();
      set_index = int'(line[6:0]);
      if (expected_victims[set_index].size() == 0)
        fail($sformatf("%s: writeback of %h, no eviction expected in set %0d", what, {line, 6'h0}, set_index));
      else if (expected_victims[set_index][0] != line)
        fail($sformatf("%s: set %0d wrote back %h, PLRU victim is %h", what, set_index, {line, 6'h0},
                       {expected_victims[set_index][0], 6'h0}));
      else
        void'(expected_victims[set_index].pop_front());
    end
    for (int set_index = 0; set_index < 128; set_index++)
      if (expected_victims[set_index].size() > 0) begin
        fail($sformatf("%s: set %0d never wrote back %h", what, set_index, {expected_victims[set_index][0], 6'h0}));
        expected_victims[set_index].delete();
      end
  endtask

  // A port whose miss waits for an MSHR issues nothing further, and the other port's hits in the
  // same half keep their six cycles (specification, section Request queues and order). The walk and
  // a fetch hold both MSHRs meanwhile. The walk cleans a dirty line of set 2, and its MSHR cannot
  // claim the writeback buffer while a slow B holds it.
  task automatic waiting_port_quiet();
    logic [25:0] victims [4];
    logic [25:0] hits [4];
    logic [25:0] dirty;
    logic [25:0] incoming;
    logic [25:0] fetched;
    logic [25:0] missing;
    logic [2:0] status;
    int requests;

    maintenance();
    for (int k = 0; k < 4; k++) begin
      hits[k] = line_in_set(81 + 2 * k, 'h6A);
      access(0, 0, half_of(hits[k], 0));
      pool_add_line(hits[k]);
    end
    dirty = line_in_set(2, 'h6A);
    access(1, 1, half_of(dirty, 0), random_data(), 32'hFFFF_FFFF);
    pool_add_line(dirty);

    // The miss evicts way 0 of set 4, whose B is held
    fill_set(4, 'h6B, 1, victims);
    incoming = line_in_set(4, 'h6F);
    u_axi.slow_b_low = {victims[0], 6'h0};
    u_axi.slow_b_high = {victims[0], 6'h3F};
    u_axi.slow_b_cycles = 700;
    access(0, 0, half_of(incoming, 0));
    pool_add_line(incoming);

    // Walk to set 2, fetch on a slow fill, then a miss of port 1 in half 1
    reg_write(REG_MAINT, 32'h1);
    fetched = line_in_set(6, 'h6A);
    missing = line_in_set(89, 'h6A);
    u_axi.slow_low = {fetched, 6'h0};
    u_axi.slow_high = {fetched, 6'h3F};
    u_axi.slow_cycles = 700;
    dsc_issue(OP_FETCH, fetched, fetched, next_dsc_id);
    next_dsc_id++;
    repeat (20) @(posedge clk);
    send(1, 0, half_of(missing, 1));
    wait_accepted(1);
    repeat (20) @(posedge clk);

    max_latency[0] = 0;
    requests = 96;
    for (int k = 0; k < requests; k++)
      send(0, 0, half_of(hits[k % 4], (k / 4) % 2));
    wait_port(0);
    if (inflight_q[1].size() == 0 || done_status_q.size() != 0)
      fail("port 1 or the fetch finished before the stream beside the waiting miss ended");
    else if (max_latency[0] != 6)
      fail($sformatf("port 0 hits beside a port 1 miss waiting for an MSHR took up to %0d cycles",
                     max_latency[0]));

    dsc_wait(status);
    if (status !== 3'd0)
      fail($sformatf("fetch beside a waiting miss: status %0d", status));
    wait_ports_idle();
    maintenance();
    wait_axi_quiet();
    u_axi.slow_cycles = 0;
    u_axi.slow_b_cycles = 0;
    pool_add_line(fetched);
    pool_add_line(missing);
  endtask

  // Watchdog per request of the victims test
  //
  // A port request counts from its acceptance, or from its port's previous response if that comes
  // later, and a descriptor from its acceptance. The bound is built from the slowest AXI answers
  // that the memory model may give at the time, so a slow fill or a held B set by the test raises
  // it, and nothing the block does can. The pieces:
  //   * 26 cycles to the allocating compare and arvalid with an MSHR free (71 for a pin), 13 for
  //     a lookup that meets its own port's install reservation, 64 for one held by another
  //     request, and 15 for the replay and response.
  //   * Two fills in turn, the other MSHR's and its own. A fill is done 64 cycles after its last R
  //     beat, and its R beats come within the read latency plus 16 cycles of handshakes and
  //     interleaving.
  //   * Five writes in turn, each the B delay plus 16 cycles for AW, W and B handshakes. The MSHR
  //     that reserved the request's line as its victim may find its own earlier victim in the
  //     writeback buffer, and the other MSHR then claims the buffer first. Then the line itself is
  //     written. The MSHR that the request gets may again find its earlier victim in the buffer,
  //     with the other MSHR first again. On the uncached path the last two are the other port's
  //     store in the shared buffer and the request's own store.
  // This holds only while nobody else can take a freed MSHR ahead of the request. A freed MSHR goes
  // to whichever lookup compares first, and waiters are not queued, so the descriptor engine or the
  // walk can take it from a port, and ports that keep missing take theirs back ahead of a descriptor
  // line, with no limit on how often. Such waits are measured and reported, not bounded.
  localparam int WATCH_HANDSHAKE = 16;
  localparam int WATCH_FIXED = 26 + 13 + 64 + 15;
  localparam int WATCH_PIN = 71 - 26;

  bit request_watch = 0;
  int longest_wait [2][2];
  int longest_bound [2];
  logic [31:0] longest_from [2][2];
  int longest_lines [2];
  logic [31:0] port_answered [2] = '{0, 0};
  logic [31:0] watch_from [3] = '{default: '0};
  int watch_limit_now [3];
  bit watch_late [3];
  bit watch_shared [3];

  function automatic int slowest_fill();
    return u_axi.slow_cycles > u_axi.read_latency_max ? u_axi.slow_cycles : u_axi.read_latency_max;
  endfunction

  function automatic int slowest_write();
    int b_delay;
    b_delay = u_axi.late_b ? u_axi.late_b_max : u_axi.write_latency_max;
    return u_axi.slow_b_cycles > b_delay ? u_axi.slow_b_cycles : b_delay;
  endfunction

  function automatic int watch_bound();
    return WATCH_FIXED + 2 * (slowest_fill() + WATCH_HANDSHAKE + 64) + 5 * (slowest_write() + WATCH_HANDSHAKE);
  endfunction

  function automatic void watch_clear_longest();
    longest_wait = '{'{0, 0}, '{0, 0}};
    longest_from = '{'{0, 0}, '{0, 0}};
    longest_bound = '{0, 0};
    longest_lines = '{0, 0};
  endfunction

  // Slot 0 and 1 are the ports, slot 2 the descriptor. The limit of a slot is the largest bound
  // seen since its wait began. A wait that has met a rival for the MSHRs is only measured.
  function automatic void watch_slot(int slot, bit open, logic [31:0] from, int bound, bit rival, string what);
    int waited;
    int kind;
    if (!open) begin
      watch_late[slot] = 0;
      return;
    end
    if (from !== watch_from[slot]) begin
      watch_from[slot] = from;
      watch_limit_now[slot] = 0;
      watch_late[slot] = 0;
      watch_shared[slot] = 0;
    end
    if (bound > watch_limit_now[slot])
      watch_limit_now[slot] = bound;
    if (rival)
      watch_shared[slot] = 1;
    waited = int'(cycle - from);
    kind = slot / 2;
    if (waited > longest_wait[kind][watch_shared[slot]]) begin
      longest_wait[kind][watch_shared[slot]] = waited;
      longest_from[kind][watch_shared[slot]] = from;
      if (!watch_shared[slot])
        longest_bound[kind] = watch_limit_now[slot];
      longest_lines[watch_shared[slot]] = slot == 2 ? descriptor_lines() : 0;
    end
    if (waited > watch_limit_now[slot] && !watch_shared[slot] && !watch_late[slot]) begin
      watch_late[slot] = 1;
      fail($sformatf("%s waited %0d cycles from cycle %0d, bound %0d", what, waited, from, watch_limit_now[slot]));
    end
  endfunction

  function automatic int descriptor_lines();
    if (dsc_taken[35:10] < dsc_taken[61:36] || dsc_taken[35:10] - dsc_taken[61:36] > 4095)
      return 1;
    return int'(dsc_taken[35:10] - dsc_taken[61:36]) + 1;
  endfunction

  always @(posedge clk) begin
    for (int port = 0; port < 2; port++)
      if (rsp_valid[port] === 1'b1)
        port_answered[port] = cycle;
    if (request_watch) begin
      for (int port = 0; port < 2; port++)
        if (inflight_q[port].size() > 0) begin
          logic [31:0] from;
          from = inflight_q[port][0].accept_cycle;
          if (port_answered[port] > from)
            from = port_answered[port];
          watch_slot(port, 1, from, watch_bound(), dsc_busy || walk_open,
                     $sformatf("port %0d request to %h", port, {inflight_q[port][0].address, 5'b0}));
        end else begin
          watch_slot(port, 0, 0, 0, 0, "");
        end
      if (dsc_busy)
        watch_slot(2, 1, 32'(dsc_taken_cycle),
                   (watch_bound() + (dsc_taken[63:62] == OP_PIN ? WATCH_PIN : 0)) * descriptor_lines(),
                   inflight_q[0].size() > 0 || inflight_q[1].size() > 0 || walk_open,
                   $sformatf("descriptor op %0d of lines %h to %h", dsc_taken[63:62], dsc_taken[61:36],
                             dsc_taken[35:10]));
      else
        watch_slot(2, 0, 0, 0, 0, "");
    end
  end

  // Late writes under a mix of misses and descriptors. Both ports load and store at random over 20
  // dirty lines of two sets, so most misses evict a dirty line, while the descriptor engine runs
  // fetches of one to four lines, and locks and pins of absent lines in the same sets with their
  // releases. Every B comes 480 cycles after the write's data and every ready is high.
  int mix_cycles = 30000;
  int mix_gap_low = 100;
  int mix_gap_high = 250;
  int mix_burst = 4000;
  int mix_quiet = 4000;
  bit mix_running = 0;
  bit mix_descriptors_busy = 0;

  task automatic mix_descriptors(logic [25:0] lines [$], int sets [2]);
    logic [25:0] held;
    logic [31:0] burst_end;
    bit holding;
    bit pinned;
    int tag;
    mix_descriptors_busy = 1;
    holding = 0;
    pinned = 0;
    tag = 'h3C0;
    burst_end = cycle + mix_burst;
    while (mix_running) begin
      int kind;
      logic [25:0] line;
      repeat (random_range(mix_gap_low, mix_gap_high)) @(posedge clk);

      // Stretches without descriptors, where the port requests are bounded
      if (cycle > burst_end && !holding) begin
        for (int k = 0; k < mix_quiet && mix_running; k++)
          @(posedge clk);
        burst_end = cycle + mix_burst;
      end
      if (!mix_running)
        break;
      kind = random_range(0, 9);
      line = line_in_set(sets[random_range(0, 1)], tag);
      tag++;
      if (holding && kind >= 6) begin
        if (pinned)
          release_line(held);
        else begin
          descriptor(OP_RELEASE, held, held, 3'd0, "release in the mix");
          held_line.delete(held);
        end
        holding = 0;
      end else if (!holding && kind == 6) begin
        descriptor(OP_LOCK, line, line, 3'd0, "lock in the mix");
        held_line[line] = 1;
        held = line;
        holding = 1;
        pinned = 0;
      end else if (!holding && kind == 7) begin
        pin_line(line);
        held = line;
        holding = 1;
        pinned = 1;
      end else if (kind == 5) begin
        logic [25:0] first;
        first = line_in_set(sets[0], 'h3A0 + random_range(0, 15));
        descriptor(OP_FETCH, first, first + 26'(random_range(1, 3)), 3'd0, "fetch of several lines in the mix");
      end else if (kind >= 3) begin
        descriptor(OP_FETCH, line, line, 3'd0, "fetch of an absent line in the mix");
      end else begin
        line = lines[random_range(0, lines.size() - 1)];
        descriptor(OP_FETCH, line, line, 3'd0, "fetch of a port line in the mix");
      end
    end
    if (holding) begin
      if (pinned)
        release_line(held);
      else begin
        descriptor(OP_RELEASE, held, held, 3'd0, "release in the mix");
        held_line.delete(held);
      end
    end
    mix_descriptors_busy = 0;
  endtask

  task automatic late_write_mix();
    logic [25:0] lines [$];
    int sets [2];
    int seed;
    seed = 1;
    void'($value$plusargs("mix_cycles=%d", mix_cycles));
    void'($value$plusargs("mix_gap_low=%d", mix_gap_low));
    void'($value$plusargs("mix_gap_high=%d", mix_gap_high));
    void'($value$plusargs("mix_burst=%d", mix_burst));
    void'($value$plusargs("mix_quiet=%d", mix_quiet));
    if ($value$plusargs("mix_seed=%d", seed)) begin
      random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
      u_axi.seed = 32'h1357_9BDF ^ (32'(seed) * 32'h85EB_CA6B);
    end
    sets = '{24, 25};
    maintenance();
    for (int tag = 0; tag < 10; tag++)
      for (int k = 0; k < 2; k++) begin
        lines.push_back(line_in_set(sets[k], 'h380 + tag));
        pool_add_line(lines[$]);
        for (int port = 0; port < 2; port++)
          for (int half = 0; half < 2; half++)
            port_pool[port].push_back(half_of(lines[$], half));
      end
    foreach (lines[i])
      access(i % 2, 1, half_of(lines[i], 0), random_data(), 32'hFFFF_FFFF);

    u_axi.read_latency_min = 2;
    u_axi.read_latency_max = 8;
    u_axi.ready_percent = 100;
    u_axi.gap_percent = 0;
    u_axi.slow_b_low = 32'h0;
    u_axi.slow_b_high = 32'hFFFF_FFFF;
    u_axi.slow_b_cycles = 480;
    use_port_pool = 1;
    store_percent = 70;
    idle_percent = 0;
    mix_running = 1;
    start_traffic(1000000);
    fork
      mix_descriptors(lines, sets);
    join_none
    repeat (mix_cycles) @(posedge clk);
    stop_traffic();
    mix_running = 0;
    wait_ports_idle();
    while (dsc_busy || dsc_pending || mix_descriptors_busy)
      @(posedge clk);
    wait_axi_quiet();
    use_port_pool = 0;
    store_percent = 50;
    idle_percent = 20;
    u_axi.ready_percent = 75;
    u_axi.gap_percent = 20;
    u_axi.slow_b_cycles = 0;
    u_axi.writeback_order.delete();
  endtask

  task automatic victim_cases();
    for (int set_index = 0; set_index < 128; set_index++)
      next_tag[set_index] = 0;
    fork
      plru_walk(0);
      plru_walk(1);
    join
    check_victims("PLRU order");

    // Writeback claims from both MSHRs. Both ports miss over dirty victims in different halves,
    // port 1 from 0 to 4 cycles behind. At offset 0 both MSHRs claim the one writeback buffer in
    // the same cycle, and each victim must still leave with its own data.
    for (int offset = 0; offset < 5; offset++) begin
      store_miss(0, 8 + 4 * offset);
      repeat (offset) @(posedge clk);
      store_miss(1, 9 + 4 * offset);
      wait_ports_idle();
    end
    for (int offset = 0; offset < 5; offset++) begin
      load_miss(0, 28 + 4 * offset);
      repeat (offset) @(posedge clk);
      store_miss(1, 29 + 4 * offset);
      wait_ports_idle();
    end
    check_victims("two MSHRs claiming the writeback buffer");

    // No free MSHR. A fetch of an absent line holds one MSHR on a slow fill, and both ports then
    // miss in the same cycle in different halves: one takes the last MSHR and the other must wait
    // for a free one (it has a free way, so it may not go uncached). Repeated with the second port
    // 1 to 3 cycles behind and with either port first.
    for (int variant = 0; variant < 8; variant++) begin
      logic [25:0] fetched;
      logic [25:0] lines [2];
      int uncached;
      int first;
      first = variant % 2;
      fetched = line_in_set(60 + 2 * variant, 'h7C);
      lines[0] = fresh_line(40 + 2 * variant);
      lines[1] = fresh_line(41 + 2 * variant);
      u_axi.slow_low = {fetched, 6'h0};
      u_axi.slow_high = {fetched, 6'h3F};
      u_axi.slow_cycles = 120;
      uncached = u_axi.uncached_reads + u_axi.uncached_writes;
      fork
        descriptor(OP_FETCH, fetched, fetched, 3'd0, "fetch holding an MSHR");
        begin
          repeat (12) @(posedge clk);
          send(first, 1, half_of(lines[first], 0), random_data(), 32'hFFFF_FFFF);
          repeat (variant / 2) @(posedge clk);
          send(1 - first, 0, half_of(lines[1 - first], 1));
          wait_ports_idle();
        end
      join
      if (u_axi.uncached_reads + u_axi.uncached_writes != uncached)
        fail($sformatf("no free MSHR (variant %0d): a miss with a free way went uncached", variant));
      u_axi.slow_cycles = 0;
      pool_add_line(fetched);
      pool_add_line(lines[0]);
      pool_add_line(lines[1]);
    end
    u_axi.writeback_order.delete();

    waiting_port_quiet();

    // Maintenance meets reserved ways. In an emptied cache a set takes four dirty lines, which
    // leaves the tree on way 0, and a load miss reserves way 0 (dirty, and the first way the
    // walk would clean) on a slow fill. The walk reaches the set while the fill is out, must wait
    // for that MSHR and then clean the rest. The fill latency moves the wake-up against the walk.
    maintenance();
    u_axi.writeback_order.delete();
    for (int step = 0; step < 12; step++) begin
      int set_index;
      logic [25:0] incoming;
      set_index = 2 + 2 * step;
      for (int way = 0; way < 4; way++)
        access(0, 1, half_of(fresh_line(set_index), way % 2), random_data(), 32'hFFFF_FFFF);
      incoming = fresh_line(set_index);
      u_axi.slow_low = {incoming, 6'h0};
      u_axi.slow_high = {incoming, 6'h3F};
      u_axi.slow_cycles = 150 + 7 * step;
      send(0, 0, half_of(incoming, 0));
      maintenance(0);
      wait_ports_idle();
      wait_axi_quiet();
      u_axi.slow_cycles = 0;
      foreach (made_lines[set_index][i]) begin
        logic [25:0] line;
        line = made_lines[set_index][i];
        pool_add_line(line);
        for (int half = 0; half < 2; half++)
          if (u_axi.read_half(half_of(line, half)) != image_of(half_of(line, half)))
            fail($sformatf("maintenance beside a reserved way (step %0d) left memory at %h stale", step,
                           {half_of(line, half), 5'h0}));
      end
    end

    // Background work while both MSHRs are busy. Two slow port misses hold the MSHRs while a
    // pin of a dirty line and a maintenance walk over another dirty line both need one; each
    // waits for a free MSHR and then writes its line back.
    maintenance();
    for (int step = 0; step < 2; step++) begin
      logic [25:0] dirty;
      logic [25:0] slow [2];
      dirty = line_in_set(step ? 1 : 3, 'h5A);
      access(1, 1, half_of(dirty, 0), random_data(), 32'hFFFF_FFFF);
      slow[0] = line_in_set(50, 'h5B);
      slow[1] = line_in_set(51, 'h5B);
      u_axi.slow_low = {slow[0], 6'h0};
      u_axi.slow_high = {slow[1], 6'h3F};
      u_axi.slow_cycles = 250;
      send(0, 0, half_of(slow[0], 0));
      send(1, 0, half_of(slow[1], 1));
      wait_accepted(0);
      wait_accepted(1);
      repeat (8) @(posedge clk);
      if (step == 0) begin
        descriptor(OP_PIN, dirty, dirty, 3'd0, "pin of a dirty line with no free MSHR");
        held_line[dirty] = 1;
        u_axi.pinned[dirty] = 1;
      end else begin
        maintenance(0);
      end
      wait_ports_idle();
      wait_axi_quiet();
      u_axi.slow_cycles = 0;
      if (u_axi.read_half(half_of(dirty, 0)) != image_of(half_of(dirty, 0)))
        fail($sformatf("%s with no free MSHR did not write the dirty line back", step ? "maintenance" : "pin"));
      if (step == 0) begin
        descriptor(OP_RELEASE, dirty, dirty, 3'd0, "release of the pinned line");
        held_line.delete(dirty);
        u_axi.pinned.delete(dirty);
        image.delete(half_of(dirty, 0));
        image.delete(half_of(dirty, 1));
      end
      pool_add_line(dirty);
      pool_add_line(slow[0]);
      pool_add_line(slow[1]);
    end

    // A fetch meets an uncached store to its own line. Three locked ways and a slow miss leave no
    // free way, so a store to Z goes uncached with its B held; the fetch of Z must wait for that B
    // (the AXI model flags an earlier read) and then for a way, and the line holds the store.
    begin
      logic [25:0] held [$];
      logic [25:0] filling;
      logic [25:0] target;
      for (int tag = 1; tag <= 3; tag++)
        held.push_back(line_in_set(57, 'h50 + tag));
      lock_lines(held);
      filling = line_in_set(57, 'h58);
      target = line_in_set(57, 'h59);
      u_axi.slow_low = {filling, 6'h0};
      u_axi.slow_high = {filling, 6'h3F};
      u_axi.slow_cycles = 120;
      u_axi.slow_b_low = {target, 6'h0};
      u_axi.slow_b_high = {target, 6'h3F};
      u_axi.slow_b_cycles = 200;
      send(0, 0, half_of(filling, 1));
      wait_accepted(0);
      repeat (6) @(posedge clk);
      send(1, 1, half_of(target, 0), random_data(), 32'hFFFF_FFFF);
      wait_port(1);
      descriptor(OP_FETCH, target, target, 3'd0, "fetch of a line under an uncached store");
      wait_ports_idle();
      u_axi.slow_cycles = 0;
      u_axi.slow_b_cycles = 0;
      foreach (held[i])
        release_line(held[i]);
      pool_add_line(filling);
      pool_add_line(target);
    end
  endtask

  task automatic test_victims();
    `APART_BEGIN
    request_watch = 1;
    watch_clear_longest();
    u_axi.read_latency_min = 2;
    u_axi.read_latency_max = 8;
    u_axi.write_latency_max = 12;
    if (!$test$plusargs("mix_only"))
      victim_cases();
    late_write_mix();
    u_axi.writeback_order.delete();
    for (int set_index = 1; set_index < 128; set_index += 9)
      foreach (made_lines[set_index][i])
        pool_add_line(made_lines[set_index][i]);
    final_check(pool);
    request_watch = 0;
    $display("run %s: longest wait of a port request %0d cycles from cycle %0d, bound %0d", run_name,
             longest_wait[0][0], longest_from[0][0], longest_bound[0]);
    $display("run %s: longest wait of a port request beside a descriptor or the walk %0d cycles from cycle %0d, no bound",
             run_name, longest_wait[0][1], longest_from[0][1]);
    $display("run %s: longest wait of a descriptor alone %0d cycles from cycle %0d, bound %0d", run_name,
             longest_wait[1][0], longest_from[1][0], longest_bound[1]);
    $display("run %s: longest wait of a descriptor beside port requests or the walk %0d cycles from cycle %0d over %0d lines, no bound",
             run_name, longest_wait[1][1], longest_from[1][1], longest_lines[1]);
    `APART_END
  endtask

  // Counterexamples of the protocol models, one directed case each. Cycle offsets count from
  // the acceptance of the first request; ranges of offsets stand in for exact pipeline slots.

  task automatic wait_accepted(int port);
    while (inflight_q[port].size() == 0)
      @(posedge clk);
  endtask

  function automatic int count_of(ref int counts [logic [25:0]], input logic [25:0] line);
    if (counts.exists(line))
      return counts[line];
    return 0;
  endfunction

  // Four dirty lines in ways 0 to 3 of an empty set, which leaves the tree on way 0
  task automatic fill_set(int set_index, int tag, bit dirty, output logic [25:0] lines [4]);
    for (int way = 0; way < 4; way++) begin
      lines[way] = line_in_set(set_index, tag + way);
      access(0, dirty, half_of(lines[way], way % 2), random_data(), 32'hFFFF_FFFF);
      pool_add_line(lines[way]);
    end
  endtask

  task automatic lane_cases();
    logic [25:0] a;
    logic [25:0] c;
    logic [255:0] data;
    logic [25:0] lines [4];

    // LANE-1: a load miss between two stores of one port; the second store is squashed and
    // reissued behind the miss, so the responses keep their order.
    a = line_in_set(70, 'h10);
    c = line_in_set(70, 'h11);
    access(0, 0, half_of(a, 0));
    send(0, 1, half_of(a, 0), random_data(), 32'hFFFF_FFFF);
    send(0, 0, half_of(c, 0));
    data = random_data();
    send(0, 1, half_of(a, 0), data, 32'hFFFF_FFFF);
    send_expect(0, 0, half_of(a, 0), '0, '0, data, 0);
    wait_ports_idle();
    pool_add_line(a);
    pool_add_line(c);

    // LANE-2: a lock granted just behind a store to a clean line must keep the dirty bit, so
    // the line is written back exactly once, with the store's data, after release and clean.
    for (int offset = 0; offset < 6; offset++) begin
      int writes;
      a = line_in_set(71, 'h10 + offset);
      access(1, 0, half_of(a, 0));
      data = random_data();
      send(1, 1, half_of(a, 0), data, 32'hFFFF_FFFF);
      wait_accepted(1);
      repeat (offset) @(posedge clk);
      descriptor(OP_LOCK, a, a, 3'd0, "LANE-2 lock behind a store");
      wait_ports_idle();
      writes = count_of(u_axi.writes_of_line, a);
      descriptor(OP_RELEASE, a, a, 3'd0, "LANE-2 release");
      maintenance();
      wait_axi_quiet();
      if (count_of(u_axi.writes_of_line, a) != writes + 1 || u_axi.read_half(half_of(a, 0)) != data)
        fail($sformatf("LANE-2 offset %0d: %0d writebacks of the locked line, memory %h", offset,
                       count_of(u_axi.writes_of_line, a) - writes, u_axi.read_half(half_of(a, 0))));
      pool_add_line(a);
    end

    // LANE-3: loads two and three cycles behind a store to a clean line, the later one reading
    // its tag in the cycle of the dirty-bit write. Both see the store, nothing is refetched.
    for (int port = 0; port < 2; port++) begin
      int reads;
      a = line_in_set(72, 'h10 + port);
      access(1, 0, half_of(a, 0));
      reads = count_of(u_axi.reads_of_line, a);
      data = random_data();
      send(1, 1, half_of(a, 0), data, 32'hFFFF_FFFF);
      wait_accepted(1);
      @(posedge clk);
      if (port == 1) begin
        send_expect(1, 0, half_of(a, 0), '0, '0, data, 0);
        send_expect(1, 0, half_of(a, 0), '0, '0, data, 0);
      end else begin
        send(0, 0, half_of(a, 0));
        @(posedge clk);
        send(0, 0, half_of(a, 0));
      end
      wait_ports_idle();
      if (count_of(u_axi.reads_of_line, a) != reads)
        fail("LANE-3: line fetched again after a load met the store's tag write");
      maintenance();
      wait_axi_quiet();
      if (u_axi.read_half(half_of(a, 0)) != data)
        fail("LANE-3: store lost, line not dirty after the loads");
      pool_add_line(a);
    end
    reg_expect(REG_ECC_CORR_CNT, 32'h0, 32'hFFFF_FFFF, "LANE-3: ");
    reg_expect(REG_ECC_UNCORR_CNT, 32'h0, 32'hFFFF_FFFF, "LANE-3: ");

    // LANE-4 and LANE-5: a partial store to A0, then a full store from the other port to A1
    // (the write bus case) or to A0 itself (the merge case), 1 to 4 cycles behind.
    for (int same = 0; same < 2; same++)
      for (int offset = 1; offset < 5; offset++) begin
        a = line_in_set(73, 'h10 + 4 * same + offset);
        access(0, 0, half_of(a, 0));
        access(0, 0, half_of(a, 1));
        send(0, 1, half_of(a, 0), random_data(), 32'h0FF0_33CC);
        repeat (offset) @(posedge clk);
        send(1, 1, half_of(a, same ? 0 : 1), random_data(), 32'hFFFF_FFFF);
        wait_ports_idle();
        send(0, 0, half_of(a, 0));
        send(1, 0, half_of(a, 1));
        wait_ports_idle();
        pool_add_line(a);
      end

    // LANE-6: a miss reserves way 0, which holds A, and the other port stores to A 0 to 6 cycles
    // later. The store waits for the fill, misses and refetches A, and is kept. Clean and dirty A.
    for (int dirty = 0; dirty < 2; dirty++)
      for (int offset = 0; offset < 7; offset++) begin
        int set_index;
        set_index = 74 + 2 * (7 * dirty + offset);
        fill_set(set_index, 'h10, dirty, lines);
        c = line_in_set(set_index, 'h20);
        data = random_data();
        send(0, 0, half_of(c, 0));
        wait_accepted(0);
        repeat (offset) @(posedge clk);
        send(1, 1, half_of(lines[0], 0), data, 32'hFFFF_FFFF);
        wait_ports_idle();
        send_expect(0, 0, half_of(lines[0], 0), '0, '0, data, 0);
        wait_ports_idle();
        pool_add_line(c);
      end

    // LANE-7: with every way valid, a miss installs C into way 0 after a 3-cycle fill, and a miss
    // of the other port in the same set compares around that install. It must pick another way,
    // and C is fetched once and then hits.
    u_axi.read_latency_min = 3;
    u_axi.read_latency_max = 3;
    for (int offset = 0; offset < 13; offset++) begin
      int set_index;
      logic [25:0] d;
      set_index = 102 + 2 * offset;
      fill_set(set_index, 'h10, 0, lines);
      c = line_in_set(set_index, 'h20);
      d = line_in_set(set_index, 'h21);
      send(0, 0, half_of(c, 0));
      wait_accepted(0);
      repeat (offset) @(posedge clk);
      send(1, 0, half_of(d, 1));
      wait_ports_idle();
      send(0, 0, half_of(c, 1));
      wait_ports_idle();
      if (count_of(u_axi.reads_of_line, c) != 1)
        fail($sformatf("LANE-7 offset %0d: line C read %0d times", offset, count_of(u_axi.reads_of_line, c)));
      pool_add_line(c);
      pool_add_line(d);
    end
    u_axi.read_latency_min = 2;
    u_axi.read_latency_max = 30;
  endtask

  task automatic message_cases();
    logic [25:0] held [$];
    logic [25:0] x;
    logic [25:0] y;
    logic [25:0] z;
    logic [25:0] lines [4];
    logic [255:0] data;
    logic [31:0] count;

    // MSG-1: two held ways, a port miss and a descriptor lock reserve the other two, so a store
    // to absent Z goes uncached and its B is held. A later load of Z must not read Z before that
    // B (the AXI model flags it) and returns the stored bytes. Once with the port's fill failing.
    for (int failing = 0; failing < 2; failing++) begin
      int uncached;
      held.delete();
      held.push_back(line_in_set(81 + 2 * failing, 'h21));
      held.push_back(line_in_set(81 + 2 * failing, 'h22));
      lock_lines(held);
      x = line_in_set(81 + 2 * failing, 'h30);
      y = line_in_set(81 + 2 * failing, 'h31);
      z = line_in_set(81 + 2 * failing, 'h38);
      u_axi.slow_low = {x, 6'h0};
      u_axi.slow_high = {y, 6'h3F};
      u_axi.slow_cycles = 150;
      u_axi.slow_b_low = {z, 6'h0};
      u_axi.slow_b_high = {z, 6'h3F};
      u_axi.slow_b_cycles = 200;
      if (failing) begin
        u_axi.add_error({x, 6'h0}, {x, 6'h3F}, 1, 0);
        send_expect(0, 0, half_of(x, 0), '0, '0, '0, 1);
      end else begin
        send(0, 0, half_of(x, 0));
      end
      wait_accepted(0);
      repeat (10) @(posedge clk);
      fork
        descriptor(OP_LOCK, y, y, 3'd0, "MSG-1 lock of Y");
      join_none
      repeat (20) @(posedge clk);
      uncached = u_axi.uncached_writes;
      send(1, 1, half_of(z, 0), random_data(), 32'hFFFF_FFFF);
      wait_port(1);
      if (u_axi.uncached_writes != uncached + 1)
        fail("MSG-1: store with every unheld way reserved did not go uncached");
      wait_port(0);
      send(0, 0, half_of(z, 0));
      wait_ports_idle();
      while (dsc_busy || dsc_pending)
        @(posedge clk);
      u_axi.clear_errors();
      u_axi.slow_cycles = 0;
      u_axi.slow_b_cycles = 0;
      held.push_back(y);
      foreach (held[i])
        release_line(held[i]);
      pool_add_line(x);
      pool_add_line(z);
    end

    // MSG-2: dirty X is evicted with its B held while every unheld way is reserved; a store to X
    // goes uncached and its AW may only follow the writeback's B. A load of X then sees it.
    held.delete();
    for (int tag = 1; tag <= 3; tag++)
      held.push_back(line_in_set(85, 'h20 + tag));
    lock_lines(held);
    x = line_in_set(85, 'h30);
    y = line_in_set(85, 'h31);
    access(0, 1, half_of(x, 0), random_data(), 32'hFFFF_FFFF);
    u_axi.slow_b_low = {x, 6'h0};
    u_axi.slow_b_high = {x, 6'h3F};
    u_axi.slow_b_cycles = 150;
    u_axi.slow_low = {y, 6'h0};
    u_axi.slow_high = {y, 6'h3F};
    u_axi.slow_cycles = 400;
    count = u_axi.writebacks;
    send(1, 0, half_of(y, 0));
    while (u_axi.writebacks == count)
      @(posedge clk);
    count = u_axi.uncached_writes;
    send(0, 1, half_of(x, 0), random_data(), 32'hC3C3_3C3C);
    send(0, 0, half_of(x, 0));
    wait_ports_idle();
    if (u_axi.uncached_writes == count)
      fail("MSG-2: store to the line under writeback did not go uncached");
    u_axi.slow_b_cycles = 0;
    u_axi.slow_cycles = 0;
    foreach (held[i])
      release_line(held[i]);
    pool_add_line(x);
    pool_add_line(y);

    // MSG-3: port 1 stores to absent X, which takes way 2 behind two locks while a slow miss of
    // port 0 holds way 3. A lock of absent Y waits for a free way, and when X's fill frees its
    // MSHR it races port 1's replay for X's way. The store must not be lost.
    for (int step = 0; step < 3; step++) begin
      held.delete();
      held.push_back(line_in_set(87 + 2 * step, 'h21));
      held.push_back(line_in_set(87 + 2 * step, 'h22));
      lock_lines(held);
      x = line_in_set(87 + 2 * step, 'h30);
      y = line_in_set(87 + 2 * step, 'h31);
      z = line_in_set(87 + 2 * step, 'h38);
      u_axi.read_latency_min = 20 + 10 * step;
      u_axi.read_latency_max = 20 + 10 * step;
      u_axi.slow_low = {z, 6'h0};
      u_axi.slow_high = {z, 6'h3F};
      u_axi.slow_cycles = 150;
      send(1, 1, half_of(x, 1), random_data(), 32'hFFFF_FFFF);
      wait_accepted(1);
      repeat (2) @(posedge clk);
      send(0, 0, half_of(z, 0));
      wait_accepted(0);
      repeat (2) @(posedge clk);
      descriptor(OP_LOCK, y, y, 3'd0, "MSG-3 lock of Y");
      wait_ports_idle();
      send(1, 0, half_of(x, 1));
      wait_ports_idle();
      u_axi.slow_cycles = 0;
      held.push_back(y);
      foreach (held[i])
        release_line(held[i]);
      pool_add_line(x);
      pool_add_line(z);
    end
    u_axi.read_latency_min = 2;
    u_axi.read_latency_max = 30;

    // MSG-4: a pinned line that was stored to is pinned again by a range; it is never written
    // (the AXI model flags any access to a pinned line), and after release it reads memory again.
    x = line_in_set(93, 'h30);
    count = count_of(u_axi.writes_of_line, x);
    begin
      logic [255:0] earlier;
      earlier = u_axi.read_half(half_of(x, 0));
      pin_line(x);
      access(0, 1, half_of(x, 0), random_data(), 32'hFFFF_FFFF);
      descriptor(OP_PIN, x, x + 1, 3'd0, "MSG-4 pin over a pinned line");
      held_line[x + 1] = 1;
      u_axi.pinned[x + 1] = 1;
      image[half_of(x + 1, 0)] = '0;
      image[half_of(x + 1, 1)] = '0;
      release_line(x);
      release_line(x + 1);
      send_expect(0, 0, half_of(x, 0), '0, '0, earlier, 0);
      wait_ports_idle();
      if (count_of(u_axi.writes_of_line, x) != count)
        fail("MSG-4: pinned line written to memory");
    end

    // MSG-5: a fill fails behind a dirty victim. The victim still leaves once with its data,
    // and the port gets exactly one response, with rsp_error.
    fill_set(95, 'h10, 1, lines);
    y = line_in_set(95, 'h20);
    count = count_of(u_axi.writes_of_line, lines[0]);
    u_axi.read_latency_min = 2;
    u_axi.read_latency_max = 2;
    u_axi.add_error({y, 6'h0}, {y, 6'h3F}, 1, 0);
    send_expect(1, 0, half_of(y, 1), '0, '0, '0, 1);
    wait_ports_idle();
    wait_axi_quiet();
    u_axi.clear_errors();
    u_axi.read_latency_max = 30;
    if (count_of(u_axi.writes_of_line, lines[0]) != count + 1)
      fail("MSG-5: dirty victim of a failed fill not written back once");
    for (int half = 0; half < 2; half++)
      if (u_axi.read_half(half_of(lines[0], half)) != image_of(half_of(lines[0], half)))
        fail("MSG-5: victim of a failed fill written back with wrong data");
    pool_add_line(y);

    // MSG-6: a writeback answered with SLVERR loses its data and counts in WB_ERR_CNT; the block
    // then leaves the line alone until it is asked for again.
    reg_write(REG_WB_ERR_CNT, 0);
    fill_set(97, 'h10, 1, lines);
    x = lines[0];
    u_axi.add_error({x, 6'h0}, {x, 6'h3F}, 0, 1);
    access(0, 0, half_of(line_in_set(97, 'h20), 0));
    wait_axi_quiet();
    u_axi.clear_errors();
    image[half_of(x, 0)] = u_axi.read_half(half_of(x, 0));
    image[half_of(x, 1)] = u_axi.read_half(half_of(x, 1));
    count = count_of(u_axi.writes_of_line, x) + count_of(u_axi.reads_of_line, x);
    repeat (200) @(posedge clk);
    if (count_of(u_axi.writes_of_line, x) + count_of(u_axi.reads_of_line, x) != count)
      fail("MSG-6: line accessed again after its writeback failed");
    reg_expect(REG_WB_ERR_CNT, 32'h1, 32'hFFFF_FFFF, "MSG-6: ");
    pool_add_line(line_in_set(97, 'h20));
  endtask

  task automatic test_protocol();
    `APART_BEGIN
    lane_cases();
    message_cases();
    final_check(pool);
    `APART_END
  endtask

  // Throughput and power workload
  task automatic phase_mark(string name, bit start);
    $display("FIGURE %s_%s_ns %0.3f", name, pick_text(start, "start", "end"), $realtime);
  endtask

  // Streams walk 32 lines of one tag half, both pairs of each line, from the port driver.
  task automatic port_stream(int port, int half, int passes, int tag, bit stores, bit loads);
    stream_half[port] = half;
    stream_tag[port] = tag;
    stream_stores[port] = stores;
    stream_loads[port] = loads;
    stream_step[port] = 0;
    stream_left[port] = passes * 64;
  endtask

  task automatic throughput_window(string name, bit stores, bit loads, output real rate, output int longest);
    int first_cycle;
    int count;
    int window;
    for (int port = 0; port < 2; port++) begin
      max_latency[port] = 0;
      port_stream(port, port, 6, 'h10, stores, loads);
    end
    repeat (40) @(posedge clk);
    first_cycle = int'(cycle);
    count = responses[0] + responses[1];
    window = 250;
    repeat (window) @(posedge clk);
    rate = real'(responses[0] + responses[1] - count) / real'(window);
    wait_ports_idle();
    longest = max_latency[0] > max_latency[1] ? max_latency[0] : max_latency[1];
    $display("run %s: %s window of %0d cycles from cycle %0d: %0.3f hits per cycle, longest load %0d cycles",
             run_name, name, window, first_cycle, rate, longest);
  endtask

  task automatic test_workload();
    `APART_BEGIN
    real rate;
    real lowest;
    int longest;
    int load_longest;
    u_axi.read_latency_min = 8;
    u_axi.read_latency_max = 24;

    phase_mark("warmup", 1);
    for (int port = 0; port < 2; port++)
      port_stream(port, port, 1, 'h10, 1, 1);
    wait_ports_idle();
    for (int port = 0; port < 2; port++)
      port_stream(port, port, 1, 'h10, 0, 1);
    wait_ports_idle();
    phase_mark("warmup", 0);

    phase_mark("throughput", 1);
    throughput_window("loads", 0, 1, rate, load_longest);
    lowest = rate;
    throughput_window("stores", 1, 0, rate, longest);
    if (rate < lowest)
      lowest = rate;
    throughput_window("mixed", 1, 1, rate, longest);
    if (rate < lowest)
      lowest = rate;
    phase_mark("throughput", 0);
    access(0, 0, half_of(line_in_set(0, 'h10), 1));
    if (last_latency[0] > load_longest)
      load_longest = last_latency[0];
    figure("hits_per_cycle", lowest);
    $display("FIGURE load_hit_cycles %0d", load_longest);
    if (load_longest != 6)
      fail($sformatf("longest conflict-free load hit took %0d cycles", load_longest));

    // Peak power: alternating-bank stores on both ports while a fetch fills
    phase_mark("peak", 1);
    fork
      descriptor(OP_FETCH, line_in_set(64, 'h30), line_in_set(64, 'h30) + 63, 3'd0, "fetch under stores");
      begin
        for (int port = 0; port < 2; port++)
          port_stream(port, port, 6, 'h10, 1, 0);
        wait_ports_idle();
      end
    join
    wait_ports_idle();
    phase_mark("peak", 0);
    for (int k = 0; k < 32; k++) begin
      pool_add_line(line_in_set(2 * k, 'h10));
      pool_add_line(line_in_set(2 * k + 1, 'h10));
    end
    final_check(pool);
    `APART_END
  endtask

  // Ordering after B responses

  task automatic wait_written(logic [25:0] line, int count);
    for (int k = 0; k < REQUEST_TIMEOUT && count_of(u_axi.writes_of_line, line) < count; k++)
      @(posedge clk);
    if (count_of(u_axi.writes_of_line, line) < count)
      fail($sformatf("no write of line %h seen", {line, 6'h0}));
  endtask

  task automatic hold_b(logic [25:0] line, int cycles);
    u_axi.slow_b_low = {line, 6'h0};
    u_axi.slow_b_high = {line, 6'h3F};
    u_axi.slow_b_cycles = cycles;
  endtask

  // Four lines fill an empty set, the first dirty, which leaves the tree on it. A load miss of port 0
  // then evicts it with its B held. The other lines are clean, so a later allocation in the set
  // never waits for the writeback buffer and only the ordering rule holds it back.
  task automatic evict_held(int set_index, output logic [25:0] victim, output logic [255:0] data [2]);
    logic [25:0] incoming;
    wait_axi_quiet();
    for (int way = 0; way < 4; way++) begin
      logic [25:0] line;
      line = line_in_set(set_index, 'h50 + way);
      access(0, way == 0, half_of(line, way % 2), random_data(), 32'hFFFF_FFFF);
      pool_add_line(line);
    end
    wait_axi_quiet();
    victim = line_in_set(set_index, 'h50);
    data[0] = image_of(half_of(victim, 0));
    data[1] = image_of(half_of(victim, 1));
    incoming = line_in_set(set_index, 'h54);
    pool_add_line(incoming);
    hold_b(victim, 300);
    send(0, 0, half_of(incoming, 0));
    wait_accepted(0);
  endtask

  // A line pinned by a descriptor holds the bytes a load then reads, either zeros or memory's bytes
  // if a fill came first; after release the load of memory must see the bytes written before.
  task automatic pinned_then_released(logic [25:0] line, logic [255:0] data [2]);
    held_line[line] = 1;
    u_axi.pinned[line] = 1;
    for (int half = 0; half < 2; half++) begin
      send_unchecked(1, 0, half_of(line, half));
      wait_ports_idle();
      if (last_rdata[1] != data[half] && last_rdata[1] != '0)
        fail($sformatf("%s: pinned line %h returned %h", u_axi.label, {half_of(line, half), 5'h0}, last_rdata[1]));
    end
    descriptor(OP_RELEASE, line, line, 3'd0, "release");
    held_line.delete(line);
    u_axi.pinned.delete(line);
    for (int half = 0; half < 2; half++) begin
      send_expect(0, 0, half_of(line, half), '0, '0, data[half], 0);
      wait_ports_idle();
    end
  endtask

  task automatic test_ordering();
    `APART_BEGIN
    int offsets [6] = '{0, 2, 4, 8, 16, 40};
    logic [25:0] victim;
    logic [25:0] line;
    logic [255:0] data [2];

    // Refill after an eviction: the other port reaches the victim before and after the capture.
    foreach (offsets[k]) begin
      evict_held(20 + 2 * k, victim, data);
      u_axi.label = $sformatf("refill after an eviction, other port %0d cycles behind", offsets[k]);
      repeat (offsets[k]) @(posedge clk);
      send(1, 0, half_of(victim, 0));
      send(1, 1, half_of(victim, 1), random_data(), random32());
      send(1, 0, half_of(victim, 1));
      wait_ports_idle();
    end

    // The same port asks for the victim right behind its miss.
    evict_held(33, victim, data);
    u_axi.label = "refill after an eviction, same port";
    send(0, 0, half_of(victim, 0));
    send(0, 0, half_of(victim, 1));
    wait_ports_idle();

    // Fetch, lock and pin of the victim once it is absent (the miss has installed its line) and
    // while its writeback awaits B
    for (int op = 0; op < 3; op++) begin
      evict_held(35 + 2 * op, victim, data);
      wait_written(victim, 1);
      wait_port(0);
      if (!u_axi.lines_in_write.exists(victim) || u_axi.lines_in_write[victim] != 1)
        fail("the victim's B came before the descriptor");
      case (op)
        0: begin
          u_axi.label = "fetch of an absent line whose writeback awaits its B";
          descriptor(OP_FETCH, victim, victim, 3'd0, u_axi.label);
          send(1, 0, half_of(victim, 0));
          wait_ports_idle();
        end
        1: begin
          u_axi.label = "lock of an absent line whose writeback awaits its B";
          descriptor(OP_LOCK, victim, victim, 3'd0, u_axi.label);
          send(1, 0, half_of(victim, 0));
          wait_ports_idle();
          descriptor(OP_RELEASE, victim, victim, 3'd0, "release");
        end
        default: begin
          u_axi.label = "pin of an absent line whose writeback awaits its B";
          descriptor(OP_PIN, victim, victim, 3'd0, u_axi.label);
          pinned_then_released(victim, data);
        end
      endcase
      wait_ports_idle();
    end

    // Uncached store of port 1 (cache disabled) with its B held, then each kind of access to the line
    for (int variant = 0; variant < 6; variant++) begin
      wait_axi_quiet();
      line = line_in_set(50 + 2 * variant, 'h60);
      pool_add_line(line);
      data[0] = random_data();
      data[1] = u_axi.read_half(half_of(line, 1));
      hold_b(line, 300);
      reg_write(REG_CTRL, 32'h0);
      send(1, 1, half_of(line, 0), data[0], 32'hFFFF_FFFF);
      if (variant == 2) begin
        u_axi.label = "uncached load of the same port behind an uncached store";
        send(1, 0, half_of(line, 0));
      end
      wait_written(line, 1);
      if (variant != 1 && variant != 2)
        reg_write(REG_CTRL, 32'h1);
      case (variant)
        0: begin
          u_axi.label = "fill after an uncached store";
          send(0, 0, half_of(line, 0));
        end
        1: begin
          u_axi.label = "uncached load of the other port after an uncached store";
          send(0, 0, half_of(line, 0));
        end
        3: begin
          u_axi.label = "fetch of an absent line whose uncached store awaits its B";
          descriptor(OP_FETCH, line, line, 3'd0, u_axi.label);
        end
        4: begin
          u_axi.label = "lock of an absent line whose uncached store awaits its B";
          descriptor(OP_LOCK, line, line, 3'd0, u_axi.label);
          send(0, 0, half_of(line, 0));
          wait_ports_idle();
          descriptor(OP_RELEASE, line, line, 3'd0, "release");
        end
        5: begin
          u_axi.label = "pin of an absent line whose uncached store awaits its B";
          descriptor(OP_PIN, line, line, 3'd0, u_axi.label);
          wait_ports_idle();
          pinned_then_released(line, data);
        end
        default: ;
      endcase
      wait_ports_idle();
      reg_write(REG_CTRL, 32'h1);
      send(0, 0, half_of(line, 0));
      wait_ports_idle();
    end
    u_axi.slow_b_cycles = 0;
    u_axi.label = "";

    // Every line read back through the ports
    wait_axi_quiet();
    foreach (pool[i])
      send(i % 2, 0, pool[i]);
    wait_ports_idle();
    `APART_END
  endtask

  // Maintenance against late B responses: dirty lines in 43 sets of both halves, the last in set 127,
  // clean lines beside some, a locked dirty line and a pinned line. When MAINT first reads 0, memory
  // must hold every line that the walk wrote back.
  task automatic test_maintenance();
    `APART_BEGIN
    logic [25:0] dirty [$];
    logic [25:0] clean [$];
    logic [25:0] held [$];
    logic [25:0] line;
    int stale;
    logic [26:0] first_stale;
    int reads [logic [25:0]];

    for (int set_index = 1; set_index < 128; set_index += 3) begin
      line = line_in_set(set_index, 'h40);
      access(set_index % 2, 1, half_of(line, 0), random_data(), 32'hFFFF_FFFF);
      access(1 - set_index % 2, 1, half_of(line, 1), random_data(), random32());
      dirty.push_back(line);
      if (set_index % 4 == 1) begin
        line = line_in_set(set_index, 'h41);
        access(0, 0, half_of(line, 1));
        clean.push_back(line);
      end
    end
    held.push_back(line_in_set(10, 'h42));
    lock_lines(held);
    access(0, 1, half_of(held[0], 0), random_data(), 32'hFFFF_FFFF);
    held.push_back(line_in_set(13, 'h42));
    pin_line(held[1]);
    access(1, 1, half_of(held[1], 1), random_data(), 32'hFFFF_FFFF);
    wait_axi_quiet();

    hold_b(dirty[dirty.size() - 1], 450);
    maintenance();
    stale = 0;
    foreach (dirty[i])
      for (int half = 0; half < 2; half++)
        if (u_axi.read_half(half_of(dirty[i], half)) != image_of(half_of(dirty[i], half))) begin
          if (stale == 0)
            first_stale = half_of(dirty[i], half);
          stale++;
        end
    if (stale > 0)
      fail($sformatf("MAINT[0] read 0 with %0d of %0d half-lines that the walk writes back stale in memory (first %h)",
                     stale, 2 * dirty.size(), {first_stale, 5'h0}));
    if (maint_polls < 2)
      fail("MAINT[0] read 0 at the first read after the write");

    wait_axi_quiet();
    u_axi.slow_b_cycles = 0;
    foreach (dirty[i]) begin
      bit right;
      right = u_axi.read_half(half_of(dirty[i], 0)) == image_of(half_of(dirty[i], 0))
           && u_axi.read_half(half_of(dirty[i], 1)) == image_of(half_of(dirty[i], 1));
      if (count_of(u_axi.writes_of_line, dirty[i]) != 1 || !right)
        fail($sformatf("dirty line %h written back %0d times, memory %s", {dirty[i], 6'h0},
                       count_of(u_axi.writes_of_line, dirty[i]), pick_text(right, "right", "wrong")));
    end
    foreach (clean[i])
      if (count_of(u_axi.writes_of_line, clean[i]) != 0)
        fail($sformatf("clean line %h written back", {clean[i], 6'h0}));
    if (count_of(u_axi.writes_of_line, held[0]) != 0)
      fail("locked dirty line written back by maintenance");

    // Unheld lines are gone and are fetched again, held lines still hit
    foreach (dirty[i])
      reads[dirty[i]] = count_of(u_axi.reads_of_line, dirty[i]);
    foreach (clean[i])
      reads[clean[i]] = count_of(u_axi.reads_of_line, clean[i]);
    foreach (held[i])
      reads[held[i]] = count_of(u_axi.reads_of_line, held[i]);
    foreach (reads[line_key]) begin
      send(0, 0, half_of(line_key, 0));
      send(1, 0, half_of(line_key, 1));
    end
    wait_ports_idle();
    foreach (reads[line_key])
      if (count_of(u_axi.reads_of_line, line_key) != reads[line_key] + (held_line.exists(line_key) ? 0 : 1))
        fail($sformatf("line %h read %0d times from memory after maintenance, expected %0d", {line_key, 6'h0},
                       count_of(u_axi.reads_of_line, line_key) - reads[line_key], held_line.exists(line_key) ? 0 : 1));
    foreach (held[i])
      release_line(held[i]);
    `APART_END
  endtask

  task automatic wait_maint_idle();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_read(REG_MAINT, value);
      polls++;
    end while (value[0] !== 1'b0 && polls < 2000);
    if (polls >= 2000)
      fail("MAINT stayed busy");
  endtask

  // A walk that waits for a fill takes no lookup until that fill's MSHR finishes, even while other
  // writebacks get their B responses. The walk waits in set 1, and a port 1 stream in half 1 shows
  // each of its lookups there as one lost grant (section Lookup arbiter). The fetches that make the
  // writebacks run in half 0, and no lookup in half 1 wants an MSHR, so half 0 keeps the first claim
  // on the last free MSHR and leaves half 1 alone.
  task automatic test_walk();
    `APART_BEGIN
    logic [25:0] held [$];
    logic [25:0] stream [16];
    logic [25:0] lines [4];
    logic [25:0] waiting;
    logic [31:0] value;
    int fetches;
    int holes;
    int answered;
    int answers;
    int b_responses;
    int window;
    bit reached;

    // Set 1: three locks and one clean unheld line, which a slow miss of port 0 takes as its victim
    for (int tag = 1; tag <= 3; tag++)
      held.push_back(line_in_set(1, 'h70 + tag));
    lock_lines(held);
    access(0, 0, half_of(line_in_set(1, 'h74), 0));
    pool_add_line(line_in_set(1, 'h74));
    for (int k = 0; k < 16; k++) begin
      stream[k] = line_in_set(3 + 2 * k, 'h70);
      access(1, 0, half_of(stream[k], 0));
      access(1, 0, half_of(stream[k], 1));
      pool_add_line(stream[k]);
    end
    fetches = 6;
    for (int k = 0; k < fetches; k++)
      fill_set(64 + 2 * k, 'h70, 1, lines);
    wait_axi_quiet();

    waiting = line_in_set(1, 'h75);
    pool_add_line(waiting);
    u_axi.slow_low = {waiting, 6'h0};
    u_axi.slow_high = {waiting, 6'h3F};
    u_axi.slow_cycles = 900;
    send(0, 0, half_of(waiting, 0));
    while (!u_axi.read_issued.exists(waiting))
      @(posedge clk);

    for (int k = 0; k < 1200; k++)
      send(1, 0, half_of(stream[k % 16], (k / 16) % 2));
    repeat (20) @(posedge clk);
    reg_write(REG_MAINT, 32'h1);
    repeat (40) @(posedge clk);

    holes = 0;
    answers = 0;
    b_responses = 0;
    window = 0;
    reached = 0;
    fork
      for (int k = 0; k < fetches; k++) begin
        descriptor(OP_FETCH, line_in_set(64 + 2 * k, 'h74), line_in_set(64 + 2 * k, 'h74), 3'd0,
                   "fetch beside a waiting walk");
        pool_add_line(line_in_set(64 + 2 * k, 'h74));
      end
      begin
        @(negedge clk);
        answered = responses[1];
        while (!reached && window < 1000) begin
          @(negedge clk);
          if (axi_rvalid === 1'b1 && u_axi.read_line[axi_rid] == waiting) begin
            reached = 1;
          end else begin
            window++;
            if (responses[1] != answered)
              answers++;
            else
              holes++;
            answered = responses[1];
            if (axi_bvalid === 1'b1 && axi_bready === 1'b1 && axi_bid == 3'd3)
              b_responses++;
          end
        end
      end
    join
    reg_read(REG_MAINT, value);
    $display("run %s: walk waiting %0d cycles for a fill beside %0d writeback B responses: port 1 lost %0d grants",
             run_name, window, b_responses, holes);
    if (!reached || answers < window - 10 || value[0] !== 1'b1 || b_responses < 2)
      fail($sformatf("waiting walk case not met: fill %s, %0d answers in %0d cycles, MAINT %b, %0d B responses",
                     pick_text(reached, "seen", "not seen"), answers, window, value[0], b_responses));
    else if (holes != 0)
      fail($sformatf("a walk waiting for a fill took %0d lookups while %0d other writebacks had their B responses: %s",
                     holes, b_responses,
                     "it may look up again only when an MSHR it waits for installs or ends its install reservation"));
    send_q[1].delete();
    wait_ports_idle();
    wait_maint_idle();
    u_axi.slow_cycles = 0;
    foreach (held[i])
      release_line(held[i]);
    final_check(pool);
    `APART_END
  endtask

  // MSHR wait watch
  // The bench sees neither the compare stage nor the MSHRs. Each watcher therefore counts the cycles
  // in which its request may still need an MSHR while the ports show one free and nothing else
  // holding the request, and the limits add the cycles between those events and the compare stage.
  localparam int MSHRS = 2;
  localparam int FILL_TAIL = 64;
  localparam int INSTALL_HOLD = 64;
  localparam int WAKE_GRACE = 16;
  localparam int ENABLE_GRACE = 64;
  localparam int PORT_MISS_LIMIT = 26;
  localparam int PORT_MISS_QUIET_LIMIT = 17;
  localparam int PORT_MISS_MINIMUM = 5;
  localparam int DESCRIPTOR_LIMIT = 28;

  // A later line of a longer fetch or lock counts from the last R beat of the line fetched before
  // it, because the engine starts it only after that line's install and second lookup. In a quiet
  // block this takes 15 cycles. Traffic adds the arbiter waits of the two bank writes (8 each), the
  // install (9), the second lookup and the next line's first (10 each) and one refusal (13), which
  // gives 73. A line in between that needs no AXI access costs one lookup, 3 cycles when quiet
  // and 13 otherwise. The first line gets the limit of a one-line descriptor, or 5 when quiet.
  localparam int RANGE_FIRST_LIMIT = DESCRIPTOR_LIMIT;
  localparam int RANGE_FIRST_QUIET = 5;
  localparam int RANGE_FILL_LIMIT = 73;
  localparam int RANGE_FILL_QUIET = 15;
  localparam int RANGE_LINE_LIMIT = 13;
  localparam int RANGE_QUIET_LINE = 3;
  localparam int PIN_LIMIT = 71;
  localparam int WALK_START_LIMIT = 59;
  localparam int WALK_LOOKUP_LIMIT = 14;

  // Watcher 2 follows a descriptor and 3 the walk towards a dirty line that the test names. The
  // ports' open requests keep their own counts below, so watchers 0 and 1 stay unused.
  localparam int WATCHERS = 4;
  localparam int WATCH_WALK = 3;
  localparam int KIND_PORT_MISS = 0;
  localparam int KIND_FETCH = 1;
  localparam int KIND_LOCK = 2;
  localparam int KIND_PIN = 3;
  localparam int KIND_WALK = 4;
  localparam int KIND_RANGE_LINE = 5;
  localparam int KINDS = 6;
  string wait_kinds [KINDS] = '{"port miss", "fetch", "lock", "pin", "walk", "line of a longer descriptor"};

  bit watch_on [WATCHERS] = '{default: 0};
  bit watch_issued [WATCHERS] = '{default: 0};
  bit watch_over [WATCHERS] = '{default: 0};
  int watch_kind [WATCHERS] = '{default: 0};
  logic [25:0] watch_line [WATCHERS] = '{default: 0};
  int watch_waited [WATCHERS] = '{default: 0};
  int watch_limit [WATCHERS] = '{default: 0};
  int worst_wait [KINDS] = '{default: 0};
  int worst_limit [KINDS] = '{default: 0};
  int waits_seen [KINDS] = '{default: 0};
  int waits_total [KINDS] = '{default: 0};

  // A port miss alone in its lane, as the directed tests arrange it, has its first compare at
  // cycle 3, so its limit is 3 + 12 + 2. A younger request counts from its acceptance while every
  // request ahead of it in its port may still be a hit. Once one ahead has issued, it waits for
  // that one's response and counts afresh.
  typedef struct packed {
    logic [25:0] line;
    int accepted;
    int waited;
    int limit;
    bit issued;
    bit over;
    bit restarted;
  } port_entry_t;
  port_entry_t port_entries [2][$];
  int issue_latency [2] = '{default: -1};
  bit quiet_ports = 0;
  logic [25:0] descriptor_last = 0;
  bit descriptor_range = 0;

  // Lines of a longer descriptor
  int range_fill = -1;
  int range_last_fill = -1;
  int range_base = 0;
  int range_quiet = 0;
  bit range_busy = 0;
  bit walk_seen = 0;

  // What the ports show of the MSHRs and of whatever else may hold a request
  bit fill_open [MSHRS] = '{default: 0};
  logic [6:0] fill_index [MSHRS] = '{default: 0};
  int fill_until [MSHRS] = '{default: 0};
  int set_until [128] = '{default: 0};
  int write_count [logic [25:0]];
  int write_until [logic [25:0]];
  logic [25:0] write_lines [8][$];
  int writebacks_in_flight = 0;
  int writeback_until = 0;
  int uncached_open = 0;
  int uncached_until = 0;
  bit ar_stalled = 0;
  bit aw_stalled = 0;
  bit pin_running = 0;
  bit cache_off = 0;
  int cache_until = 0;
  bit ctrl_written = 0;
  bit ctrl_enable = 0;
  bit maint_written = 0;
  bit walk_armed = 0;
  logic [25:0] walk_target = 0;
  int walk_lookups = 0;
  bit cfg_request_seen = 0;

  function automatic void watch_clear();
    for (int w = 0; w < WATCHERS; w++)
      watch_on[w] = 0;
    for (int port = 0; port < 2; port++)
      port_entries[port].delete();
    range_fill = -1;
    range_last_fill = -1;
    walk_seen = 0;
    for (int id = 0; id < MSHRS; id++) begin
      fill_open[id] = 0;
      fill_until[id] = 0;
    end
    for (int set_index = 0; set_index < 128; set_index++)
      set_until[set_index] = 0;
    for (int id = 0; id < 8; id++)
      write_lines[id].delete();
    write_count.delete();
    write_until.delete();
    writebacks_in_flight = 0;
    writeback_until = 0;
    uncached_open = 0;
    uncached_until = 0;
    ar_stalled = 0;
    aw_stalled = 0;
    pin_running = 0;
    cache_off = 0;
    cache_until = 0;
    ctrl_written = 0;
    maint_written = 0;
  endfunction

  function automatic string wait_name(int w);
    return wait_kinds[watch_kind[w]];
  endfunction

  function automatic void watch_start(int w, int kind, logic [25:0] line, int limit);
    watch_on[w] = 1;
    watch_issued[w] = 0;
    watch_over[w] = 0;
    watch_kind[w] = kind;
    watch_line[w] = line;
    watch_waited[w] = 0;
    watch_limit[w] = limit;
  endfunction

  function automatic void watch_end(int w);
    if (watch_on[w] && watch_over[w] && !watch_issued[w])
      $display("run %s: %s of %h ended after waiting %0d cycles with an MSHR free", run_name,
               wait_name(w), {watch_line[w], 6'h0}, watch_waited[w]);
    watch_on[w] = 0;
  endfunction

  function automatic void wait_record(int kind, int waited, int limit, bit over, string name, logic [25:0] line);
    waits_seen[kind]++;
    waits_total[kind]++;
    if (waited >= worst_wait[kind]) begin
      worst_wait[kind] = waited;
      worst_limit[kind] = limit;
    end
    if (over)
      $display("run %s: %s of %h issued after waiting %0d cycles with an MSHR free", run_name,
               name, {line, 6'h0}, waited);
  endfunction

  // An AR or AW of the line ends the wait of every watcher on it, except for a longer descriptor.
  function automatic void watch_issue(logic [25:0] line, int now);
    for (int port = 0; port < 2; port++)
      foreach (port_entries[port][i]) begin
        port_entry_t entry;
        entry = port_entries[port][i];
        if (!entry.issued && entry.line == line) begin
          entry.issued = 1;
          port_entries[port][i] = entry;
          issue_latency[port] = entry.restarted ? -1 : now - entry.accepted;
          wait_record(KIND_PORT_MISS, entry.waited, entry.limit, entry.over, $sformatf("port %0d miss", port), line);
        end
      end
    for (int w = 2; w < WATCHERS; w++)
      if (watch_on[w] && !watch_issued[w] && watch_line[w] == line && !(w == 2 && descriptor_range)) begin
        watch_issued[w] = 1;
        wait_record(watch_kind[w], watch_waited[w], watch_limit[w], watch_over[w], wait_name(w), line);
        if (w == WATCH_WALK)
          watch_on[w] = 0;
      end
  endfunction

  // Limits of a line of a longer descriptor
  function automatic int range_limit(int lines);
    return range_busy ? range_base + lines * RANGE_LINE_LIMIT : range_quiet + lines * RANGE_QUIET_LINE;
  endfunction

  function automatic void range_start(logic [25:0] line, int base, int quiet);
    watch_start(2, watch_kind[2], line, base);
    range_base = base;
    range_quiet = quiet;
    range_busy = 0;
  endfunction

  // The engine keeps one line in flight, and a line that misses looks itself up again after its
  // install, so the next line starts only then. Its count therefore stops from the AR of the line
  // before until that fill's last beat, and every line in between that needed no AXI access adds
  // one lookup.
  function automatic void range_issue(logic [25:0] line, int id, int now);
    int passed;
    int limit;
    if (!watch_on[2] || !descriptor_range || watch_issued[2] || line < watch_line[2] || line > descriptor_last)
      return;
    passed = int'(line - watch_line[2]);
    limit = range_limit(passed);
    wait_record(KIND_RANGE_LINE, watch_waited[2], limit, watch_waited[2] > limit, wait_name(2), line);
    if (watch_waited[2] > limit && !watch_over[2])
      fail($sformatf("line %h of a longer %s waited %0d cycles with an MSHR free, more than the %0d allowed after %0d lines without a miss%s",
                     {line, 6'h0}, wait_kinds[watch_kind[2]], watch_waited[2], limit, passed,
                     range_busy ? "" : " in a quiet block"));
    if (line == descriptor_last) begin
      watch_issued[2] = 1;
      return;
    end
    range_start(line + 26'd1, RANGE_FILL_LIMIT, RANGE_FILL_QUIET);
    range_fill = id < MSHRS ? id : -1;
    range_last_fill = range_fill;
  endfunction

  function automatic void watch_axi(int now);
    logic [25:0] line;
    int id;

    // Reads
    if (axi_arvalid === 1'b1 && !ar_stalled) begin
      line = axi_araddr[31:6];
      id = int'(axi_arid);
      if (id < MSHRS) begin
        fill_open[id] = 1;
        fill_index[id] = line[6:0];
      end else begin
        uncached_open++;
      end
      watch_issue(line, now);
      range_issue(line, id, now);
    end
    ar_stalled = axi_arvalid === 1'b1 && axi_arready !== 1'b1;
    if (axi_rvalid === 1'b1 && axi_rready === 1'b1 && axi_rlast === 1'b1) begin
      id = int'(axi_rid);
      if (id == range_fill)
        range_fill = -1;
      if (id < MSHRS)
        fill_open[id] = 0;
      else if (uncached_open > 0)
        uncached_open--;
    end

    // Writes
    if (axi_awvalid === 1'b1 && !aw_stalled) begin
      line = axi_awaddr[31:6];
      id = int'(axi_awid);
      write_lines[id].push_back(line);
      write_count[line] = write_count.exists(line) ? write_count[line] + 1 : 1;
      if (id == 3) begin
        writebacks_in_flight++;
        writeback_until = now + FILL_TAIL;
      end else begin
        uncached_open++;
      end
      watch_issue(line, now);
    end
    aw_stalled = axi_awvalid === 1'b1 && axi_awready !== 1'b1;
    if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
      id = int'(axi_bid);
      if (write_lines[id].size() > 0) begin
        line = write_lines[id].pop_front();
        write_count[line]--;
        write_until[line] = now + WAKE_GRACE;
      end
      if (id == 3 && writebacks_in_flight > 0)
        writebacks_in_flight--;
      else if (id != 3 && uncached_open > 0)
        uncached_open--;
    end

    // A fill's MSHR stays busy after its last beat for its bank writes and install, and for as
    // long as its victim may wait for the writeback buffer.
    for (id = 0; id < MSHRS; id++) begin
      if (fill_open[id] || (now <= fill_until[id] && writebacks_in_flight > 0))
        fill_until[id] = now + FILL_TAIL;
      if (now <= fill_until[id] && set_until[fill_index[id]] < fill_until[id] + INSTALL_HOLD)
        set_until[fill_index[id]] = fill_until[id] + INSTALL_HOLD;
    end
    if (writebacks_in_flight > 0)
      writeback_until = now + FILL_TAIL;
    if (uncached_open > 0)
      uncached_until = now + WAKE_GRACE;
  endfunction

  // Any line writeback may belong to a clean MSHR of the walk or a pin, so it counts as one busy
  // MSHR beside the fills. A running pin of an absent line shows nothing at all.
  function automatic int mshrs_busy(bit pin_counts, int now);
    int count;
    count = 0;
    for (int id = 0; id < MSHRS; id++)
      if (fill_open[id] || now <= fill_until[id])
        count++;
    if (now <= writeback_until)
      count++;
    if (pin_running && pin_counts)
      count++;
    return count;
  endfunction

  function automatic bit line_held(logic [25:0] line, bit port_request, bit pin_counts, int now);
    if (write_count.exists(line) && (write_count[line] > 0 || now <= write_until[line]))
      return 1;
    if (now <= set_until[line[6:0]] || uncached_open > 0 || now <= uncached_until)
      return 1;
    if (ar_stalled || aw_stalled)
      return 1;
    if (port_request && (cache_off || now <= cache_until))
      return 1;
    return mshrs_busy(pin_counts, now) >= MSHRS;
  endfunction

  // Anything but the descriptor that may take a slot of the lookup arbiter
  function automatic bit range_other(int now);
    if (port_entries[0].size() > 0 || port_entries[1].size() > 0 || walk_seen)
      return 1;
    if (now <= writeback_until || uncached_open > 0 || now <= uncached_until)
      return 1;
    for (int id = 0; id < MSHRS; id++)
      if (id != range_fill && id != range_last_fill && now <= fill_until[id])
        return 1;
    return 0;
  endfunction

  function automatic bit watch_held(int w, int now);
    return line_held(watch_line[w], 0, w != 2, now);
  endfunction

  function automatic void port_count(int now);
    for (int port = 0; port < 2; port++) begin
      bit blocked;
      blocked = 0;
      foreach (port_entries[port][i]) begin
        port_entry_t entry;
        bit held;
        entry = port_entries[port][i];
        held = line_held(entry.line, 1, 1, now);
        if (!entry.issued && !blocked && !held) begin
          entry.waited++;
          if (entry.waited > entry.limit && !entry.over) begin
            entry.over = 1;
            fail($sformatf("port %0d miss of %h waited %0d cycles with an MSHR free, more than the %0d allowed",
                           port, {entry.line, 6'h0}, entry.waited, entry.limit));
          end
          port_entries[port][i] = entry;
        end
        if (entry.issued || held)
          blocked = 1;
      end
    end
  endfunction

  function automatic void watch_requests(int now);
    // Ports
    for (int port = 0; port < 2; port++) begin
      if (rsp_valid[port] === 1'b1 && port_entries[port].size() > 0) begin
        port_entry_t entry;
        entry = port_entries[port].pop_front();
        if (entry.over && !entry.issued)
          $display("run %s: port %0d miss of %h ended after waiting %0d cycles with an MSHR free", run_name,
                   port, {entry.line, 6'h0}, entry.waited);
        if (entry.issued)
          foreach (port_entries[port][i]) begin
            port_entry_t younger;
            younger = port_entries[port][i];
            if (!younger.issued) begin
              younger.waited = 0;
              younger.restarted = 1;
              port_entries[port][i] = younger;
            end
          end
      end
      if (req_valid[port] === 1'b1 && req_ready[port] === 1'b1) begin
        port_entry_t entry;
        entry.line = req_addr[port][26:1];
        entry.accepted = now;
        entry.waited = 0;
        entry.limit = quiet_ports ? PORT_MISS_QUIET_LIMIT : PORT_MISS_LIMIT;
        entry.issued = 0;
        entry.over = 0;
        entry.restarted = 0;
        port_entries[port].push_back(entry);
      end
    end

    // Descriptors of one line
    if (dsc_done_valid === 1'b1) begin
      watch_end(2);
      pin_running = 0;
    end
    if (dsc_valid === 1'b1 && dsc_ready === 1'b1) begin
      logic [1:0] op;
      op = dsc_data[63:62];
      pin_running = op == OP_PIN;
      descriptor_last = dsc_data[61:36];
      descriptor_range = 0;
      if (op != OP_RELEASE && dsc_data[61:36] == dsc_data[35:10])
        watch_start(2, KIND_FETCH + int'(op), dsc_data[61:36], op == OP_PIN ? PIN_LIMIT : DESCRIPTOR_LIMIT);
      else if ((op == OP_FETCH || op == OP_LOCK) && dsc_data[61:36] < dsc_data[35:10]) begin
        descriptor_last = dsc_data[35:10];
        descriptor_range = 1;
        range_fill = -1;
        range_last_fill = -1;
        watch_kind[2] = KIND_FETCH + int'(op);
        range_start(dsc_data[61:36], RANGE_FIRST_LIMIT, RANGE_FIRST_QUIET);
      end
    end

    // Register writes
    if (ctrl_written) begin
      ctrl_written = 0;
      cache_off = !ctrl_enable;
      if (ctrl_enable)
        cache_until = now + ENABLE_GRACE;
    end
    if (maint_written) begin
      maint_written = 0;
      walk_seen = 1;
      if (walk_armed) begin
        walk_armed = 0;
        watch_start(WATCH_WALK, KIND_WALK, walk_target, WALK_START_LIMIT + walk_lookups * WALK_LOOKUP_LIMIT);
      end
    end
  endfunction

  always @(posedge cfg_clk) begin
    if (cfg_request_seen == 0 && cfg_req === 1'b1 && cfg_write === 1'b1) begin
      if (cfg_addr == REG_MAINT && cfg_wdata[0] === 1'b1)
        maint_written = 1;
      if (cfg_addr == REG_CTRL) begin
        ctrl_written = 1;
        ctrl_enable = cfg_wdata[0] === 1'b1;
      end
    end
    cfg_request_seen = cfg_req === 1'b1;
  end

  always @(posedge clk) begin
    int now;
    now = int'(cycle);
    if (!core_reset_seen || rst_n !== 1'b1) begin
      watch_clear();
    end else begin
      watch_axi(now);
      watch_requests(now);
      port_count(now);
      if (descriptor_range && watch_on[2] && range_other(now))
        range_busy = 1;
      for (int w = 2; w < WATCHERS; w++)
        if (watch_on[w] && !watch_issued[w] && !watch_held(w, now) && !(w == 2 && range_fill >= 0)) begin
          int limit;
          limit = w == 2 && descriptor_range ? range_limit(int'(descriptor_last - watch_line[2])) : watch_limit[w];
          watch_waited[w]++;
          if (watch_waited[w] > limit && !watch_over[w]) begin
            string name;
            name = wait_name(w);
            if (w == 2 && descriptor_range)
              name = $sformatf("line of a longer %s", wait_kinds[watch_kind[w]]);
            watch_over[w] = 1;
            fail($sformatf("%s of %h waited %0d cycles with an MSHR free, more than the %0d allowed",
                           name, {watch_line[w], 6'h0}, watch_waited[w], limit));
          end
        end
    end
  end

  // The walk started by the next write of MAINT, up to the writeback of a dirty line that follows
  // the given number of lookups in earlier sets
  task automatic watch_walk(logic [25:0] line, int lookups);
    walk_target = line;
    walk_lookups = lookups;
    walk_armed = 1;
  endtask

  function automatic void wait_summary();
    for (int kind = 0; kind < KINDS; kind++) begin
      if (waits_seen[kind] > 0)
        $display("run %s: longest wait for an MSHR with one free, %s: %0d cycles (%0d waits, limit %0d)",
                 run_name, wait_kinds[kind], worst_wait[kind], waits_seen[kind], worst_limit[kind]);
      worst_wait[kind] = 0;
      waits_seen[kind] = 0;
    end
    for (int port = 0; port < 2; port++)
      foreach (port_entries[port][i])
        if (!port_entries[port][i].issued && port_entries[port][i].over)
          $display("run %s: port %0d miss of %h still waiting after %0d cycles with an MSHR free (limit %0d)",
                   run_name, port, {port_entries[port][i].line, 6'h0}, port_entries[port][i].waited,
                   port_entries[port][i].limit);
    for (int w = 2; w < WATCHERS; w++)
      if (watch_on[w] && !watch_issued[w] && watch_over[w])
        $display("run %s: %s of %h still waiting after %0d cycles with an MSHR free (limit %0d)", run_name,
                 wait_name(w), {watch_line[w], 6'h0}, watch_waited[w], watch_limit[w]);
  endfunction

  // A run cut short by its errors still reports the waits of its last test.
  final
    if (errors != 0)
      wait_summary();

  // A named walk target that was never written back, or a walk that never started, measured nothing.
  function automatic void walk_watch_closed();
    if (walk_armed || watch_on[WATCH_WALK])
      fail($sformatf("the walk towards %h was never measured", {walk_target, 6'h0}));
    walk_armed = 0;
    watch_on[WATCH_WALK] = 0;
  endfunction

  function automatic void expect_measured(int kind, int counted, string what);
    if (waits_total[kind] == counted)
      fail($sformatf("%s: no %s wait for an MSHR was measured", what, wait_kinds[kind]));
  endfunction

  // Progress beside hit streams
  // A slow fill holds one MSHR, so exactly one is free, while port 1 streams hits into half 0 at
  // full rate for over 5,000 cycles. In half 1 a port miss, a fetch, a lock, a pin of a dirty line
  // and the walk each need that MSHR. Before each case after the first, a port 1 miss in half 0
  // waits for the last MSHR beside port 0 hits in half 1, so the lanes meet in both orders.
  // Every port miss is alone in its lane there, so it is held to the quiet limit.
  localparam int PROGRESS_STREAM = 5200;
  localparam int PROGRESS_HOLD = 6400;

  logic [25:0] progress_lines [2][4];
  logic [25:0] progress_held [$];

  task automatic progress_start();
    quiet_ports = 1;
    progress_held.delete();
    for (int k = 0; k < 4; k++) begin
      progress_lines[1][k] = line_in_set(2 + 2 * k, 'h60);
      progress_lines[0][k] = line_in_set(5 + 2 * k, 'h60);
      progress_held.push_back(progress_lines[0][k]);
      progress_held.push_back(progress_lines[1][k]);
    end

    // Locked, so that the walk leaves them
    lock_lines(progress_held);
    u_axi.read_latency_min = 10;
    u_axi.read_latency_max = 10;
  endtask

  task automatic progress_finish();
    foreach (progress_held[i])
      release_line(progress_held[i]);
    final_check(pool);
    quiet_ports = 0;
  endtask

  task automatic progress_stream(int port, int count = PROGRESS_STREAM);
    for (int k = 0; k < count; k++)
      send(port, 0, half_of(progress_lines[port][k % 4], (k / 4) % 2));
    repeat (20) @(posedge clk);
  endtask

  // A slow fill, by port 0 or by a fetch
  task automatic hold_mshr(bit by_port, logic [25:0] line, int cycles = PROGRESS_HOLD);
    u_axi.slow_low = {line, 6'h0};
    u_axi.slow_high = {line, 6'h3F};
    u_axi.slow_cycles = cycles;
    pool_add_line(line);
    if (by_port) begin
      send(0, 0, half_of(line, 0));
    end else begin
      dsc_issue(OP_FETCH, line, line, next_dsc_id);
      next_dsc_id++;
    end
    while (!u_axi.read_issued.exists(line))
      @(posedge clk);
  endtask

  // A dirty line whose fill lies far enough back that the watch no longer holds its set
  task automatic progress_dirty(logic [25:0] line);
    pool_add_line(line);
    access(0, 1, half_of(line, 0), random_data(), 32'hFFFF_FFFF);
    wait_axi_quiet();
    repeat (FILL_TAIL + INSTALL_HOLD) @(posedge clk);
  endtask

  task automatic progress_drain(bit holder_descriptor);
    logic [2:0] status;
    wait_ports_idle();
    if (holder_descriptor) begin
      dsc_wait(status);
      if (status !== 3'd0)
        fail($sformatf("fetch holding an MSHR: status %0d", status));
    end
    wait_maint_idle();
    wait_axi_quiet();
    u_axi.slow_cycles = 0;
    u_axi.slow_b_cycles = 0;
  endtask

  // A port 1 miss in half 0 beside port 0 hits in half 1
  task automatic progress_reverse(int step);
    logic [25:0] missing;
    int counted;
    missing = line_in_set(70 + 2 * step, 'h66);
    pool_add_line(missing);
    progress_stream(0, 600);
    hold_mshr(0, line_in_set(90 + 2 * step, 'h66), 800);
    counted = waits_total[KIND_PORT_MISS];
    send(1, 0, half_of(missing, 0));
    progress_drain(1);
    expect_measured(KIND_PORT_MISS, counted, "port 1 miss beside port 0 hits");
  endtask

  task automatic test_progress();
    `APART_BEGIN
    logic [25:0] holders [5];
    logic [25:0] targets [4];
    logic [25:0] dirty;
    int counted;

    progress_start();
    for (int k = 0; k < 5; k++)
      holders[k] = line_in_set(40 + 2 * k, 'h61);
    for (int k = 0; k < 4; k++) begin
      targets[k] = line_in_set(21 + 2 * k, 'h62);
      pool_add_line(targets[k]);
    end

    // Port 0 miss beside a fetch on a slow fill
    progress_stream(1);
    hold_mshr(0, holders[0]);
    counted = waits_total[KIND_PORT_MISS];
    send(0, 0, half_of(targets[0], 1));
    progress_drain(1);
    expect_measured(KIND_PORT_MISS, counted, "port 0 miss beside a hit stream");

    // Fetch, lock and pin of a dirty line, each beside a port 0 miss on a slow fill
    progress_reverse(0);
    progress_stream(1);
    hold_mshr(1, holders[1]);
    counted = waits_total[KIND_FETCH];
    descriptor(OP_FETCH, targets[1], targets[1], 3'd0, "fetch beside a hit stream");
    progress_drain(0);
    expect_measured(KIND_FETCH, counted, "fetch beside a hit stream");

    progress_reverse(1);
    progress_stream(1);
    hold_mshr(1, holders[2]);
    counted = waits_total[KIND_LOCK];
    descriptor(OP_LOCK, targets[2], targets[2], 3'd0, "lock beside a hit stream");
    progress_drain(0);
    expect_measured(KIND_LOCK, counted, "lock beside a hit stream");
    descriptor(OP_RELEASE, targets[2], targets[2], 3'd0, "release after a lock beside a hit stream");

    progress_dirty(targets[3]);
    progress_reverse(2);
    progress_stream(1);
    hold_mshr(1, holders[3]);
    counted = waits_total[KIND_PIN];
    descriptor(OP_PIN, targets[3], targets[3], 3'd0, "pin of a dirty line beside a hit stream");
    u_axi.pinned[targets[3]] = 1;
    progress_drain(0);
    expect_measured(KIND_PIN, counted, "pin of a dirty line beside a hit stream");
    descriptor(OP_RELEASE, targets[3], targets[3], 3'd0, "release of a pinned line");
    u_axi.pinned.delete(targets[3]);

    // Walk to the only dirty line, in set 1, after the one lookup of set 0
    dirty = line_in_set(1, 'h63);
    progress_dirty(dirty);
    progress_reverse(3);
    progress_stream(1);
    hold_mshr(1, holders[4]);
    counted = waits_total[KIND_WALK];
    watch_walk(dirty, 1);
    reg_write(REG_MAINT, 32'h1);
    progress_drain(0);
    expect_measured(KIND_WALK, counted, "walk beside a hit stream");
    walk_watch_closed();

    progress_finish();
    `APART_END
  endtask

  // Both lanes busy with hits: port 1 streams into half 0 and port 0 into half 1, while a port 0
  // miss behind its own stream, the walk and a fetch each need the last MSHR in half 1.
  task automatic test_progress_both();
    `APART_BEGIN
    logic [25:0] holders [3];
    logic [25:0] targets [2];
    logic [25:0] dirty;
    logic [25:0] blocked;
    int counted;

    progress_start();
    for (int k = 0; k < 3; k++)
      holders[k] = line_in_set(40 + 2 * k, 'h61);
    for (int k = 0; k < 2; k++) begin
      targets[k] = line_in_set(21 + 2 * k, 'h62);
      pool_add_line(targets[k]);
    end

    // Port 0 miss at the end of a stream of its own, beside a fetch on a slow fill
    progress_stream(1, PROGRESS_STREAM + 400);
    hold_mshr(0, holders[0]);
    counted = waits_total[KIND_PORT_MISS];
    for (int k = 0; k < 400; k++)
      send(0, 0, half_of(progress_lines[0][k % 4], (k / 4) % 2));
    send(0, 0, half_of(targets[0], 1));
    progress_drain(1);
    expect_measured(KIND_PORT_MISS, counted, "port 0 miss beside two hit streams");

    // Walk to the only dirty line in set 1, beside a fetch on a slow fill
    dirty = line_in_set(1, 'h64);
    progress_dirty(dirty);
    progress_reverse(0);
    progress_stream(0);
    progress_stream(1);
    hold_mshr(0, holders[1]);
    counted = waits_total[KIND_WALK];
    watch_walk(dirty, 1);
    reg_write(REG_MAINT, 32'h1);
    progress_drain(1);
    expect_measured(KIND_WALK, counted, "walk beside two hit streams");
    walk_watch_closed();

    // Fetch while the walk holds the other MSHR. The walk's second dirty line waits for the
    // writeback buffer, which the first holds until a slow B.
    dirty = line_in_set(1, 'h65);
    blocked = line_in_set(3, 'h65);
    progress_dirty(dirty);
    progress_dirty(blocked);
    progress_reverse(1);
    hold_b(dirty, PROGRESS_HOLD);
    reg_write(REG_MAINT, 32'h1);
    while (!u_axi.writes_of_line.exists(dirty))
      @(posedge clk);
    repeat (200) @(posedge clk);
    progress_stream(0);
    progress_stream(1);
    counted = waits_total[KIND_FETCH];
    descriptor(OP_FETCH, targets[1], targets[1], 3'd0, "fetch beside two hit streams");
    progress_drain(0);
    expect_measured(KIND_FETCH, counted, "fetch beside two hit streams");

    progress_finish();
    `APART_END
  endtask

  // Turn of the last MSHR
  // One MSHR is held by a slow fill while one port streams hits into one lane and the other port
  // misses in the other lane, alone there, so its first compare comes at cycle 3. A miss in the
  // lane holding the turn then issues at exactly the minimum, and one in the other lane is refused
  // once and hands the turn to its own lane. After reset lane 0 holds the turn.
  localparam int TURN_HOLD = 2000;

  logic [25:0] turn_hits [2][4];
  int turn_tag = 'h70;

  task automatic turn_stream(int port, int lane, int count);
    for (int k = 0; k < count; k++)
      send(port, 0, half_of(turn_hits[lane][k % 4], (k / 4) % 2));
  endtask

  function automatic logic [25:0] turn_line(int lane);
    turn_tag++;
    return line_in_set(60 + lane, turn_tag);
  endfunction

  task automatic turn_quiet();
    wait_ports_idle();
    wait_axi_quiet();
    repeat (FILL_TAIL + INSTALL_HOLD) @(posedge clk);
  endtask

  task automatic turn_start();
    for (int lane = 0; lane < 2; lane++)
      for (int k = 0; k < 4; k++) begin
        turn_hits[lane][k] = line_in_set(30 + lane + 2 * k, 'h6E);
        pool_add_line(turn_hits[lane][k]);
        access(0, 0, half_of(turn_hits[lane][k], 0));
      end
    u_axi.read_latency_min = 10;
    u_axi.read_latency_max = 10;
    turn_quiet();
  endtask

  // Port 0 misses in the lane of the line, beside port 1 hits in the other lane or alone. A
  // refused miss must still issue within the quiet limit.
  task automatic turn_miss(logic [25:0] line, bit refused, string what, bit beside = 1);
    int latency;
    pool_add_line(line);
    if (beside)
      turn_stream(1, 1 - int'(line[0]), 120);
    repeat (30) @(posedge clk);
    issue_latency[0] = -1;
    send(0, 0, half_of(line, 0));
    while (!u_axi.read_issued.exists(line))
      @(posedge clk);
    repeat (2) @(posedge clk);
    latency = issue_latency[0];
    $display("run %s: %s: port 0 miss of %h in lane %0d issued %0d cycles after its acceptance", run_name,
             what, {line, 6'h0}, line[0], latency);
    if (!refused && latency != PORT_MISS_MINIMUM)
      fail($sformatf("%s: port 0 miss of %h issued %0d cycles after its acceptance, where the lane holding the turn issues after exactly %0d",
                     what, {line, 6'h0}, latency, PORT_MISS_MINIMUM));
    if (refused && (latency <= PORT_MISS_MINIMUM || latency > PORT_MISS_QUIET_LIMIT))
      fail($sformatf("%s: port 0 miss of %h issued %0d cycles after its acceptance, where one refusal gives more than %0d and at most %0d",
                     what, {line, 6'h0}, latency, PORT_MISS_MINIMUM, PORT_MISS_QUIET_LIMIT));
    wait_ports_idle();
    repeat (FILL_TAIL) @(posedge clk);
  endtask

  task automatic turn_hold(logic [25:0] line);
    u_axi.slow_low = {line, 6'h0};
    u_axi.slow_high = {line, 6'h3F};
    u_axi.slow_cycles = TURN_HOLD;
    pool_add_line(line);
    dsc_issue(OP_FETCH, line, line, next_dsc_id);
    next_dsc_id++;
    while (!u_axi.read_issued.exists(line))
      @(posedge clk);
    repeat (FILL_TAIL) @(posedge clk);
  endtask

  task automatic turn_release();
    logic [2:0] status;
    dsc_wait(status);
    if (status !== 3'd0)
      fail($sformatf("fetch holding an MSHR: status %0d", status));
    u_axi.slow_cycles = 0;
    turn_quiet();
  endtask

  // A lookup squashed behind an older miss of its port moves no turn, even when it was refused.
  // Port 1 misses in lane 0 while port 0 streams hits there, and its next request misses in lane 1
  // one cycle behind, where it is refused and squashed at once. The offset moves port 1 against
  // the stream.
  task automatic turn_squashed(int offset);
    logic [25:0] older;
    logic [25:0] younger;
    older = turn_line(0);
    younger = turn_line(1);
    pool_add_line(older);
    pool_add_line(younger);
    turn_stream(0, 0, 120);
    repeat (30 + offset) @(posedge clk);
    send(1, 0, half_of(older, 0));
    send(1, 0, half_of(younger, 0));
    turn_quiet();
    turn_hold(line_in_set(80 + 2 * offset, 'h6F));
    turn_miss(turn_line(0), 0, $sformatf("lane 0 after a squashed refusal in lane 1, offset %0d", offset));
    turn_release();
  endtask

  task automatic test_progress_turn();
    `APART_BEGIN
    quiet_ports = 1;
    turn_start();
    turn_hold(line_in_set(78, 'h6F));
    turn_miss(turn_line(0), 0, "lane 0 after reset");
    turn_miss(turn_line(1), 0, "lane 1 alone without the turn", 0);
    turn_miss(turn_line(1), 1, "lane 1 without the turn");
    turn_miss(turn_line(1), 0, "lane 1 after its refusal");
    turn_miss(turn_line(0), 0, "lane 0 alone without the turn", 0);
    turn_miss(turn_line(0), 1, "lane 0 without the turn");
    turn_miss(turn_line(0), 0, "lane 0 after its refusal");
    turn_release();
    for (int offset = 0; offset < 4; offset++)
      turn_squashed(offset);
    quiet_ports = 0;
    `APART_END
  endtask

  // Both lanes want the last MSHR
  // A slow fill holds one MSHR while port 0 misses in lane 0 and port 1 in lane 1, each between
  // hits in its own lane and the second port that many cycles after the first, round after
  // round for 5,000 cycles at each offset. The hits keep each lane's compare stage busy around
  // the other lane's miss. Each lane carries only its own port, so every miss is held to the
  // quiet limit.
  localparam int LANES_CYCLES = 5000;

  task automatic test_progress_lanes();
    `APART_BEGIN
    int tag;
    int counted;
    tag = 'h100;
    quiet_ports = 1;
    turn_start();
    for (int offset = 0; offset < 4; offset++) begin
      int from;
      int rounds;
      u_axi.slow_low = {line_in_set(100 + 2 * offset, 'h6F), 6'h0};
      u_axi.slow_high = {line_in_set(100 + 2 * offset, 'h6F), 6'h3F};
      u_axi.slow_cycles = LANES_CYCLES + 1000;
      dsc_issue(OP_FETCH, line_in_set(100 + 2 * offset, 'h6F), line_in_set(100 + 2 * offset, 'h6F), next_dsc_id);
      next_dsc_id++;
      while (!u_axi.read_issued.exists(line_in_set(100 + 2 * offset, 'h6F)))
        @(posedge clk);
      repeat (FILL_TAIL) @(posedge clk);
      counted = waits_total[KIND_PORT_MISS];
      from = int'(cycle);
      rounds = 0;
      while (int'(cycle) - from < LANES_CYCLES) begin
        logic [25:0] lines [2];
        for (int lane = 0; lane < 2; lane++)
          lines[lane] = line_in_set(2 * (rounds % 40) + lane, tag);
        tag++;
        for (int port = 0; port < 2; port++) begin
          for (int k = 0; k < 3; k++)
            send(port, 0, half_of(turn_hits[port][(rounds + k) % 4], k % 2));
          send(port, 0, half_of(lines[port], port));
          for (int k = 0; k < 3; k++)
            send(port, 0, half_of(turn_hits[port][(rounds + k + 1) % 4], k % 2));
          if (port == 0)
            repeat (offset) @(posedge clk);
        end
        wait_ports_idle();
        rounds++;
      end
      $display("run %s: offset %0d: %0d rounds of two misses in %0d cycles", run_name, offset, rounds,
               int'(cycle) - from);
      if (waits_total[KIND_PORT_MISS] - counted < rounds)
        fail($sformatf("offset %0d: %0d port miss waits measured in %0d rounds of two misses", offset,
                       waits_total[KIND_PORT_MISS] - counted, rounds));
      if (u_axi.read_issued.size() < 2 * rounds)
        fail($sformatf("offset %0d: %0d reads issued for %0d rounds", offset, u_axi.read_issued.size(), rounds));
      turn_release();
    end
    quiet_ports = 0;
    `APART_END
  endtask

  // Several tests can share one run, as +test=hazards,victims. Between them the whole block is reset and the
  // bench and memory model start afresh, so that each test meets the state it would meet in a run of its own.
  string tests [$];

  function automatic void split_tests(string text);
    int from;
    from = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        if (i > from)
          tests.push_back(text.substr(from, i - 1));
        from = i + 1;
      end
  endfunction

  function automatic void clear_bench();
    for (int port = 0; port < 2; port++) begin
      send_q[port].delete();
      inflight_q[port].delete();
      port_pool[port].delete();
      presenting[port] = 0;
      presented[port] = '0;
      traffic_on[port] = 0;
      traffic_left[port] = 0;
      stream_left[port] = 0;
      responses[port] = 0;
      error_responses[port] = 0;
      max_latency[port] = 0;
      last_latency[port] = 0;
      last_rdata[port] = '0;
    end
    pool.delete();
    sync_image();
    idle_percent = 20;
    store_percent = 50;
    collide_percent = 0;
    use_port_pool = 0;
    random_state = 32'h2545_F491;
    bist_armed = 0;
    ready_low_run = 0;
    bist_expected_fail = '0;
    injected = 0;
    next_dsc_id = 10'h001;
    walk_open = 0;
    dsc_busy = 0;
    dsc_ready_reported = 0;
    done_status_q.delete();
    done_id_q.delete();
    tap_pause = 0;
    tck_enable = 1;
    cfg_clk_enable = 1;
    dr5_tag = 'h100;
    for (int set_index = 0; set_index < 128; set_index++) begin
      plru_tree[set_index] = '0;
      next_tag[set_index] = 0;
      expected_victims[set_index].delete();
      made_lines[set_index].delete();
    end
  endfunction

  task automatic end_test();
    wait_ports_idle();
    wait_summary();
    walk_watch_closed();
    if (!injected) begin
      reg_expect(REG_ECC_CORR_CNT, 32'h0, 32'hFFFF_FFFF, "end of a run without injection: ");
      reg_expect(REG_ECC_UNCORR_CNT, 32'h0, 32'hFFFF_FFFF, "end of a run without injection: ");
    end
    repeat (20) @(posedge clk);
    // In late B mode the model itself holds a B for up to late_b_max cycles.
    for (int k = 0; k < u_axi.late_b_max + 100 && u_axi.late_b && u_axi.outstanding() != 0; k++)
      @(posedge clk);
    if (u_axi.outstanding() != 0)
      fail($sformatf("%0d AXI transactions still open at the end", u_axi.outstanding()));
  endtask

  // Watchdog, 300 us for each test of the run, or 600 us with late B responses, under which the
  // victims test alone takes about 351 us. It only ends a run that has stopped, and the victims
  // test watches each request on its own.
  realtime watchdog_end;

  initial begin
    string names;
    int count;
    names = "";
    void'($value$plusargs("test=%s", names));
    count = 1;
    for (int i = 0; i < names.len(); i++)
      if (names[i] == ",")
        count++;
    watchdog_end = count * ($test$plusargs("axi_late_b") ? 600us : 300us);
    #(watchdog_end);
    fail("watchdog: run did not finish");
    finish_run();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    split_tests(test_name);
    clear_bench();
    foreach (tests[i]) begin
      run_name = tests[i];
      u_axi.run_name = tests[i];
      if (i > 0) begin
        wait_axi_quiet();
        clear_bench();
        u_axi.restart();
      end
      bring_up();
      $display("run %s: test %0d of %0d, from cycle %0d", run_name, i + 1, tests.size(), cycle);
      case (tests[i])
        "random": test_random();
        "descriptors": test_descriptors();
        "resets": test_resets();
        "ecc": test_ecc();
        "bist": test_bist();
        "bist_window": test_bist_window();
        "tap_update": test_tap_update();
        "bist_bank": test_bist_stuck(0);
        "bist_tag": test_bist_stuck(1);
        "ecc_stuck": test_ecc_stuck();
        "errors": test_errors();
        "hazards": test_hazards();
        "workload": test_workload();
        "victims": test_victims();
        "protocol": test_protocol();
        "ordering": test_ordering();
        "maintenance": test_maintenance();
        "walk": test_walk();
        "progress": test_progress();
        "progress_both": test_progress_both();
        "progress_turn": test_progress_turn();
        "progress_lanes": test_progress_lanes();
        default: fail($sformatf("unknown test %s", tests[i]));
      endcase
      end_test();
    end
    if (tests.size() == 0)
      fail("no test named");
    run_name = test_name;
    finish_run();
  end

endmodule
