// Request queue and response register of one load/store port
//
// A request stays in the queue from acceptance until its data has been used in
// cycle 4. Requests issue in order, and the oldest one that has not passed compare is
// the head. When the head replays, waits or goes uncached, the younger ones
// already issued are squashed in cycles 2 and 3 and issue again behind it, so the
// responses keep the request order.
module spm_port_queue
  import spm_pkg::*;
#(
  parameter bit PORT = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_port_n,
  input  logic                 scan_en,
  input  logic                 accept_enable,

  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic                 req_write,
  input  logic [26:0]          req_addr,
  input  logic [255:0]         req_wdata,
  input  logic [31:0]          req_wstrb,
  output logic                 rsp_valid,
  output logic [255:0]         rsp_rdata,
  output logic                 rsp_error,

  output logic                 issue_request,
  output lookup_t              issue_lookup,
  output logic                 issue_half,
  input  logic                 issue_ack,
  output logic                 squash,

  input  result_t [1:0]        result,
  input  logic [1:0]           commit_valid,
  input  logic [1:0]           commit_port,
  input  logic [1:0]           bank_valid,
  input  logic [1:0]           bank_port,
  input  logic [1:0][2:0]      bank_slot,
  input  logic [1:0]           response_valid,
  input  logic [1:0]           response_port,
  input  logic [1:0]           response_load,
  input  logic [1:0]           response_error,
  input  logic [1:0][255:0]    read_bus,

  output logic [255:0]         readout_data,
  output logic [31:0]          readout_strobe,

  input  logic                 uncached_done,
  input  logic                 uncached_error,
  input  logic                 uncached_half,
  input  logic                 fill_error,
  input  logic [WAIT_BITS-1:0] wake,

  output logic                 hit_event,
  output logic                 miss_event,
  output logic                 idle
);

  localparam logic [2:0] KIND = PORT ? KIND_PORT1 : KIND_PORT0;
  localparam logic [1:0] STATE_RUN = 2'd0;
  localparam logic [1:0] STATE_WAIT = 2'd1;
  localparam logic [1:0] STATE_UNCACHED = 2'd2;

  // Entries
  logic [QUEUE_DEPTH-1:0]        entry_write;
  logic [QUEUE_DEPTH-1:0]        entry_full;
  logic [QUEUE_DEPTH-1:0][26:0]  entry_addr;
  logic [QUEUE_DEPTH-1:0][255:0] entry_data;
  logic [QUEUE_DEPTH-1:0][31:0]  entry_strobe;

  // Pointers and counts
  logic [2:0] tail;
  logic [2:0] head;
  logic [2:0] issue;
  logic [2:0] free_slot;
  logic [2:0] occupied;
  logic [2:0] uncommitted;
  logic [2:0] ahead;
  logic [1:0] state;
  logic [WAIT_BITS-1:0] wait_mask;
  logic       head_missed;
  logic       missed4;
  logic       missed5;
  logic       ready_q;

  logic accept;
  assign accept = req_valid && ready_q;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic gated_clk;

    spm_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && (tail == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic         write_q;
    logic         full_q;
    logic [26:0]  addr_q;
    logic [255:0] data_q;
    logic [31:0]  strobe_q;

    always_ff @(posedge gated_clk) begin
      write_q <= req_write;
      full_q <= &req_wstrb;
      addr_q <= req_addr;
      data_q <= req_wdata;
      strobe_q <= req_wstrb;
    end

    assign entry_write[i] = write_q;
    assign entry_full[i] = full_q;
    assign entry_addr[i] = addr_q;
    assign entry_data[i] = data_q;
    assign entry_strobe[i] = strobe_q;
  end

  // Issue
  logic [26:0] issue_addr;
  logic        issue_write;
  logic        issue_full;

  always_comb begin
    issue_addr = '0;
    issue_write = 1'b0;
    issue_full = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (issue == 3'(i)) begin
        issue_addr = entry_addr[i];
        issue_write = entry_write[i];
        issue_full = entry_full[i];
      end
    end
  end

  assign issue_request = (state == STATE_RUN) && (uncommitted != ahead);
  assign issue_half = issue_addr[1];

  always_comb begin
    issue_lookup = '0;
    issue_lookup.kind = KIND;
    issue_lookup.store = issue_write;
    issue_lookup.full = issue_full;
    issue_lookup.slot = issue;
    issue_lookup.tag = issue_addr[26:8];
    issue_lookup.index = issue_addr[7:2];
    issue_lookup.pair = issue_addr[0];
  end

  // Outcome of the head at compare
  logic    mine0;
  logic    mine1;
  result_t outcome;
  logic    head_result;
  logic    commit;
  logic    noncommit;

  assign mine0 = result[0].valid && (result[0].kind == KIND);
  assign mine1 = result[1].valid && (result[1].kind == KIND);
  assign outcome = mine1 ? result[1] : result[0];
  assign head_result = mine0 || mine1;
  assign commit = head_result && (outcome.code == OUT_COMMIT);
  assign noncommit = head_result && (outcome.code != OUT_COMMIT);

  // Frees and responses
  logic free_commit;
  logic pipe_response;
  logic pipe_half;
  logic side_response;
  logic side_error;
  logic free;

  assign free_commit = (commit_valid[0] && (commit_port[0] == PORT)) ||
                       (commit_valid[1] && (commit_port[1] == PORT));
  assign pipe_half = response_valid[1] && (response_port[1] == PORT);
  assign pipe_response = (response_valid[0] && (response_port[0] == PORT)) || pipe_half;
  assign side_response = ((state == STATE_UNCACHED) && uncached_done) ||
                         ((state == STATE_WAIT) && fill_error);
  assign side_error = (state == STATE_UNCACHED) ? uncached_error : 1'b1;
  assign free = free_commit || side_response;

  // Counts
  logic [2:0] occupied_next;

  assign occupied_next = occupied + 3'(accept) - 3'(free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      issue <= '0;
      free_slot <= '0;
      occupied <= '0;
      uncommitted <= '0;
      ahead <= '0;
      state <= STATE_RUN;
      wait_mask <= '0;
      head_missed <= 1'b0;
      ready_q <= 1'b0;
      squash <= 1'b0;
    end else begin
      ready_q <= accept_enable && (occupied_next < 3'(QUEUE_DEPTH));
      squash <= noncommit;
      occupied <= occupied_next;
      if (accept) begin
        tail <= wrap_increment(tail);
      end
      if (free) begin
        free_slot <= wrap_increment(free_slot);
      end

      uncommitted <= uncommitted + 3'(accept) - 3'(commit || side_response);
      if (commit || side_response) begin
        head <= wrap_increment(head);
        head_missed <= 1'b0;
      end
      if (noncommit && outcome.missed) begin
        head_missed <= 1'b1;
      end

      if (noncommit) begin
        issue <= head;
        ahead <= '0;
      end else if (side_response) begin
        issue <= wrap_increment(head);
        ahead <= '0;
      end else begin
        if (issue_ack) begin
          issue <= wrap_increment(issue);
        end
        ahead <= ahead + 3'(issue_ack) - 3'(commit);
      end

      case (state)
        STATE_RUN: begin
          if (noncommit && (outcome.code == OUT_WAIT) && !(|(outcome.wait_mask & wake))) begin
            state <= STATE_WAIT;
            wait_mask <= outcome.wait_mask;
          end else if (noncommit && (outcome.code == OUT_UNCACHED)) begin
            state <= STATE_UNCACHED;
          end
        end
        STATE_WAIT: begin
          if (fill_error || (|(wait_mask & wake))) begin
            state <= STATE_RUN;
          end
        end
        default: begin
          if (uncached_done) begin
            state <= STATE_RUN;
          end
        end
      endcase
    end
  end

  assign req_ready = ready_q && rst_port_n;

  // Read-out for store data in cycle 4, and for an uncached store
  logic [2:0] readout_slot;

  always_comb begin
    readout_slot = head;
    if (bank_valid[0] && (bank_port[0] == PORT)) begin
      readout_slot = bank_slot[0];
    end
    if (bank_valid[1] && (bank_port[1] == PORT)) begin
      readout_slot = bank_slot[1];
    end
  end

  always_comb begin
    readout_data = '0;
    readout_strobe = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (readout_slot == 3'(i)) begin
        readout_data = entry_data[i];
        readout_strobe = entry_strobe[i];
      end
    end
  end

  // Response register
  logic head_write;

  always_comb begin
    head_write = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (head == 3'(i)) begin
        head_write = entry_write[i];
      end
    end
  end

  logic         pipe_load;
  logic         pipe_error;
  logic         response_load_any;
  logic         rsp_valid_q;
  logic         rsp_error_q;
  logic         rsp_gated_clk;
  logic [255:0] rsp_data_next;

  assign pipe_load = pipe_half ? response_load[1] : response_load[0];
  assign pipe_error = pipe_half ? response_error[1] : response_error[0];
  assign response_load_any = pipe_response || side_response;

  always_comb begin
    rsp_data_next = '0;
    if (pipe_response) begin
      if (pipe_load && !pipe_error) begin
        rsp_data_next = read_bus[pipe_half];
      end
    end else if ((state == STATE_UNCACHED) && !uncached_error && !head_write) begin
      rsp_data_next = read_bus[uncached_half];
    end
  end

  spm_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (response_load_any),
    .test_enable (scan_en),
    .gated_clk   (rsp_gated_clk)
  );

  always_ff @(posedge rsp_gated_clk) begin
    rsp_rdata <= rsp_data_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      missed4 <= 1'b0;
      missed5 <= 1'b0;
      rsp_valid_q <= 1'b0;
      rsp_error_q <= 1'b0;
      hit_event <= 1'b0;
      miss_event <= 1'b0;
    end else begin
      missed4 <= head_missed;
      missed5 <= missed4;
      rsp_valid_q <= response_load_any;
      if (pipe_response) begin
        rsp_error_q <= pipe_error;
        hit_event <= !pipe_error && !missed5;
        miss_event <= !pipe_error && missed5;
      end else if (side_response) begin
        rsp_error_q <= side_error;
        hit_event <= 1'b0;
        miss_event <= !side_error;
      end else begin
        rsp_error_q <= 1'b0;
        hit_event <= 1'b0;
        miss_event <= 1'b0;
      end
    end
  end

  assign rsp_valid = rsp_valid_q && rst_port_n;
  assign rsp_error = rsp_error_q;

  assign idle = (occupied == 3'd0) && (state == STATE_RUN) && !ready_q;

  // The side path answers only once the committed requests ahead of it have answered.
  always_comb begin
    if (rst_n) begin
      assert (!(pipe_response && side_response));
    end
  end

endmodule
