// Scratchpad and line-locking cache of one vector core
module spm_cache
  import spm_pkg::*;
#(
  parameter int FILLS = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ls0_req_valid,
  output logic         ls0_req_ready,
  input  logic         ls0_req_write,
  input  logic [31:5]  ls0_req_addr,
  input  logic [255:0] ls0_req_wdata,
  input  logic [31:0]  ls0_req_wstrb,
  output logic         ls0_rsp_valid,
  output logic [255:0] ls0_rsp_rdata,
  output logic         ls0_rsp_error,

  input  logic         ls1_req_valid,
  output logic         ls1_req_ready,
  input  logic         ls1_req_write,
  input  logic [31:5]  ls1_req_addr,
  input  logic [255:0] ls1_req_wdata,
  input  logic [31:0]  ls1_req_wstrb,
  output logic         ls1_rsp_valid,
  output logic [255:0] ls1_rsp_rdata,
  output logic         ls1_rsp_error,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [2:0]   axi_awid,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [2:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [2:0]   axi_arid,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [2:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  input  logic         dsc_valid,
  output logic         dsc_ready,
  input  logic [63:0]  dsc_data,
  output logic         dsc_done_valid,
  output logic [9:0]   dsc_done_id,
  output logic [2:0]   dsc_done_status,

  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // Resets
  logic rst_sync_n;
  logic cfg_rst_sync_n;
  logic tck_rst_sync_n;
  logic core_rst_cfg_sync_n;

  spm_reset_sync u_reset_core (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_sync_n)
  );

  spm_reset_sync u_reset_cfg (
    .clk         (cfg_clk),
    .rst_async_n (cfg_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (cfg_rst_sync_n)
  );

  // rst_n seen from cfg_clk, so that the register bridge drops an acknowledge of a reset core
  spm_reset_sync u_reset_core_cfg (
    .clk         (cfg_clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_cfg_sync_n)
  );

  spm_reset_sync u_reset_tck (
    .clk         (tck),
    .rst_async_n (trst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (tck_rst_sync_n)
  );

  // Test access and BIST
  logic        mbist_start_tck;
  logic        mbist_start;
  logic        mbist_done;
  logic [11:0] mbist_fail;
  logic        drained;
  logic        hold_traffic;
  logic        bist_running;
  logic        bist_bank_ce;
  logic        bist_bank_we;
  logic [7:0]  bist_bank_addr;
  logic        bist_tag_ren;
  logic [5:0]  bist_tag_raddr;
  logic        bist_tag_wen;
  logic [5:0]  bist_tag_waddr;
  logic        bist_background;
  logic        bist_invert;
  logic        bist_bank_check;
  logic        bist_tag_check;
  logic        bist_expect_invert;
  logic        bist_clear;

  spm_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tck_rst_sync_n (tck_rst_sync_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .mbist_start    (mbist_start_tck),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // The start synchronizer keeps following MBIST_CTRL through rst_n. Were it cleared
  // with the core, the controller would see start low after every rst_n and take a
  // start that is still set as a new one.
  spm_sync #(
    .WIDTH (1)
  ) u_sync_start (
    .clk        (clk),
    .rst_sync_n (1'b1),
    .async_in   (mbist_start_tck),
    .sync_out   (mbist_start)
  );

  spm_mbist u_mbist (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .start         (mbist_start),
    .drained       (drained),
    .hold_traffic  (hold_traffic),
    .running       (bist_running),
    .done          (mbist_done),
    .bank_ce       (bist_bank_ce),
    .bank_we       (bist_bank_we),
    .bank_addr     (bist_bank_addr),
    .tag_ren       (bist_tag_ren),
    .tag_raddr     (bist_tag_raddr),
    .tag_wen       (bist_tag_wen),
    .tag_waddr     (bist_tag_waddr),
    .background    (bist_background),
    .invert        (bist_invert),
    .bank_check    (bist_bank_check),
    .tag_check     (bist_tag_check),
    .expect_invert (bist_expect_invert),
    .clear         (bist_clear)
  );

  // Registers
  logic        reg_req;
  logic        reg_write;
  logic [5:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        cache_enable;
  logic        inject_arm;
  logic [4:0]  inject_bit_a;
  logic [4:0]  inject_bit_b;
  logic        inject_double;
  logic        inject_used;
  logic        maint_start;
  logic        maint_busy;
  logic        ecc_corr_event;
  logic        ecc_uncorr_event;
  logic [12:0] ecc_last_info;
  logic        dsc_err_event;
  logic [1:0]  hit_event;
  logic [1:0]  miss_event;
  logic        wb_err_event;
  logic        init_done;

  spm_cfg_bridge u_cfg_bridge (
    .cfg_clk             (cfg_clk),
    .cfg_rst_n           (cfg_rst_n),
    .cfg_rst_sync_n      (cfg_rst_sync_n),
    .core_rst_cfg_sync_n (core_rst_cfg_sync_n),
    .cfg_req             (cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .clk                 (clk),
    .rst_sync_n          (rst_sync_n),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata)
  );

  spm_regs u_regs (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .cache_enable      (cache_enable),
    .ecc_inject_arm    (inject_arm),
    .ecc_inject_bit_a  (inject_bit_a),
    .ecc_inject_bit_b  (inject_bit_b),
    .ecc_inject_double (inject_double),
    .ecc_inject_used   (inject_used),
    .maint_start       (maint_start),
    .maint_busy        (maint_busy),
    .ecc_corr_event    (ecc_corr_event),
    .ecc_uncorr_event  (ecc_uncorr_event),
    .ecc_last_info     (ecc_last_info),
    .dsc_err_event     (dsc_err_event),
    .ls0_hit_event     (hit_event[0]),
    .ls0_miss_event    (miss_event[0]),
    .ls1_hit_event     (hit_event[1]),
    .ls1_miss_event    (miss_event[1]),
    .wb_err_event      (wb_err_event),
    .init_done         (init_done),
    .bist_running      (bist_running),
    .bist_done         (mbist_done)
  );

  // Shared cache signals
  logic                   sweep;
  logic                   lookup_enable;
  logic                   accept_enable;

  assign lookup_enable = init_done && !bist_running;
  assign accept_enable = init_done && !hold_traffic && !bist_running;

  lookup_t [1:0]          grant;
  logic [1:0]             grant_valid;
  logic [1:0]             squash;
  result_t [1:0]          result;
  alloc_t [1:0]           alloc;
  logic [1:0]             allocating;
  logic [1:0][5:0]        plru_read_index;
  logic [1:0][2:0]        plru_bits;
  logic [1:0]             plru_update;
  logic [1:0][5:0]        plru_index;
  logic [1:0][1:0]        plru_way;
  logic [1:0][127:0]      tag_rdata;
  logic [1:0]             tag_write;
  logic [1:0][5:0]        tag_write_index;
  logic [1:0][3:0]        tag_write_ways;
  logic [1:0][3:0][25:0]  tag_write_data;
  logic [1:0]             tag_write_injectable;
  logic [1:0]             commit_valid;
  logic [1:0]             commit_port;
  logic [1:0]             bank_valid;
  logic [1:0]             bank_port;
  logic [1:0]             bank_pair;
  logic [1:0][7:0]        bank_row;
  logic [1:0]             bank_write;
  logic [1:0]             bank_partial;
  logic [1:0][2:0]        bank_slot;
  logic [1:0]             response_valid;
  logic [1:0]             response_port;
  logic [1:0]             response_load;
  logic [1:0]             response_error;
  logic [1:0]             response_pair;
  logic [1:0]             response_partial;
  logic [1:0]             merge_valid;
  logic [1:0]             merge_pair;
  logic [1:0][7:0]        merge_row;
  logic [1:0][255:0]      merge_data;
  logic [1:0]             install_done;
  logic [1:0][1:0]        install_mshr;
  logic [1:0]             ecc_corrected;
  logic [1:0]             ecc_uncorrected;
  logic [1:0][12:0]       ecc_info;
  logic [1:0]             lane_busy;

  logic [FILLS-1:0]       mshr_valid;
  logic [FILLS-1:0]       mshr_half;
  logic [FILLS-1:0][5:0]  mshr_index;
  logic [FILLS-1:0][1:0]  mshr_way;
  logic [FILLS-1:0][18:0] mshr_tag;
  logic [FILLS-1:0]       mshr_zero;
  logic [FILLS-1:0]       mshr_protect;
  logic [1:0][FILLS-1:0]  mshr_owner_seen;
  logic [FILLS-1:0]       mshr_done;
  logic [FILLS-1:0]       mshr_failed;
  logic [FILLS-1:0][2:0]  mshr_owner;
  logic [FILLS-1:0][1:0][255:0] fill_data;

  logic                   writeback_valid;
  logic [25:0]            writeback_line;
  logic [1:0]             writeback_owner;
  logic                   writeback_captured;
  logic                   writeback_freed;
  logic [1:0]             uncached_valid;
  logic [1:0]             uncached_store;
  logic [1:0][26:0]       uncached_address;
  logic [1:0][25:0]       uncached_line;
  logic [1:0]             uncached_done;
  logic [1:0]             uncached_error;
  logic                   uncached_half;
  logic [255:0]           uncached_buffer_data;
  logic [31:0]            uncached_buffer_strobe;
  logic [1:0]             load_pass_free;
  logic [1:0]             store_pass_free;
  logic [1:0]             pass_load;
  logic [1:0]             pass_store;
  logic                   pass_port;
  logic [1:0]             store_pending;
  logic [WAIT_BITS-1:0]   wake;

  // Wake-up events of waiting lookups
  always_comb begin
    wake = '0;
    wake[FILLS-1:0] = mshr_done;
    wake[WAIT_WRITEBACK] = writeback_freed;
    wake[WAIT_UNCACHED0 +: 2] = uncached_done;
  end

  // MSHR choice of each lane
  // The lane without the turn yields the last free MSHR whenever the turn's lane
  // holds any lookup in its compare stage, since that lane's outcome is too late
  // to look at. A lookup refused for this reason hands the turn to its own lane,
  // so one that alone wants the last MSHR is refused at most once.
  logic [1:0]       mshr_available;
  logic [1:0][1:0]  mshr_pick;
  logic [1:0]       mshr_contended;
  logic [1:0]       mshr_refused;
  logic [1:0]       mshr_yield;
  logic             mshr_turn;

  assign mshr_yield[0] = mshr_turn && allocating[1];
  assign mshr_yield[1] = !mshr_turn && allocating[0];

  always_comb begin
    logic [1:0] first_free;
    logic [1:0] last_free;
    logic [1:0] free_count;
    first_free = '0;
    last_free = '0;
    free_count = '0;
    for (int k = FILLS - 1; k >= 0; k--) begin
      if (!mshr_valid[k]) begin
        first_free = 2'(k);
        free_count = free_count + 2'd1;
      end
    end
    for (int k = 0; k < FILLS; k++) begin
      if (!mshr_valid[k]) begin
        last_free = 2'(k);
      end
    end
    for (int h = 0; h < 2; h++) begin
      if (mshr_yield[h]) begin
        mshr_available[h] = (free_count >= 2'd2);
        mshr_pick[h] = last_free;
        mshr_contended[h] = (free_count == 2'd1);
      end else begin
        mshr_available[h] = (free_count != 2'd0);
        mshr_pick[h] = first_free;
        mshr_contended[h] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      mshr_turn <= 1'b0;
    end else if (mshr_refused[0]) begin
      mshr_turn <= 1'b0;
    end else if (mshr_refused[1]) begin
      mshr_turn <= 1'b1;
    end
  end

  for (genvar y = 0; y < 2; y++) begin : g_uncached_line
    assign uncached_line[y] = uncached_address[y][26:1];
  end

  // Lookup lanes
  for (genvar h = 0; h < 2; h++) begin : g_lane
    spm_lookup_lane #(
      .HALF  (h[0]),
      .FILLS (FILLS)
    ) u_lane (
      .clk                  (clk),
      .rst_n                (rst_sync_n),
      .grant_valid          (grant_valid[h]),
      .grant                (grant[h]),
      .squash               (squash),
      .tag_rdata            (tag_rdata[h]),
      .plru_bits            (plru_bits[h]),
      .cache_enable         (cache_enable),
      .sweep                (sweep),
      .mshr_valid           (mshr_valid),
      .mshr_half            (mshr_half),
      .mshr_index           (mshr_index),
      .mshr_way             (mshr_way),
      .mshr_tag             (mshr_tag),
      .mshr_protect         (mshr_protect),
      .mshr_owner           (mshr_owner),
      .mshr_available       (mshr_available[h]),
      .mshr_pick            (mshr_pick[h]),
      .mshr_contended       (mshr_contended[h]),
      .mshr_refused         (mshr_refused[h]),
      .writeback_valid      (writeback_valid),
      .writeback_line       (writeback_line),
      .uncached_store       (uncached_valid & uncached_store),
      .uncached_line        (uncached_line),
      .plru_read_index      (plru_read_index[h]),
      .result               (result[h]),
      .alloc                (alloc[h]),
      .owner_seen           (mshr_owner_seen[h]),
      .allocating           (allocating[h]),
      .store_pending        (store_pending[h]),
      .plru_update          (plru_update[h]),
      .plru_index           (plru_index[h]),
      .plru_way             (plru_way[h]),
      .tag_write            (tag_write[h]),
      .tag_write_index      (tag_write_index[h]),
      .tag_write_ways       (tag_write_ways[h]),
      .tag_write_data       (tag_write_data[h]),
      .tag_write_injectable (tag_write_injectable[h]),
      .commit_valid         (commit_valid[h]),
      .commit_port          (commit_port[h]),
      .bank_valid           (bank_valid[h]),
      .bank_port            (bank_port[h]),
      .bank_pair            (bank_pair[h]),
      .bank_row             (bank_row[h]),
      .bank_write           (bank_write[h]),
      .bank_partial         (bank_partial[h]),
      .bank_slot            (bank_slot[h]),
      .response_valid       (response_valid[h]),
      .response_port        (response_port[h]),
      .response_load        (response_load[h]),
      .response_error       (response_error[h]),
      .response_pair        (response_pair[h]),
      .response_partial     (response_partial[h]),
      .merge_valid          (merge_valid[h]),
      .merge_pair           (merge_pair[h]),
      .merge_row            (merge_row[h]),
      .install_done         (install_done[h]),
      .install_mshr         (install_mshr[h]),
      .ecc_corrected        (ecc_corrected[h]),
      .ecc_uncorrected      (ecc_uncorrected[h]),
      .ecc_info             (ecc_info[h]),
      .busy                 (lane_busy[h])
    );
  end

  spm_plru u_plru (
    .clk          (clk),
    .rst_n        (rst_sync_n && !sweep),
    .read_index   (plru_read_index),
    .read_bits    (plru_bits),
    .update       (plru_update),
    .update_index (plru_index),
    .update_way   (plru_way)
  );

  // Tag macros and their write port
  logic [1:0][1:0]       tag_wen;
  logic [1:0][1:0][5:0]  tag_waddr;
  logic [1:0][1:0][63:0] tag_wdata;
  logic [1:0][1:0][63:0] tag_wmask;

  spm_tag_write u_tag_write (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .write             (tag_write),
    .write_index       (tag_write_index),
    .write_ways        (tag_write_ways),
    .write_data        (tag_write_data),
    .write_injectable  (tag_write_injectable),
    .inject_arm        (inject_arm),
    .inject_bit_a      (inject_bit_a),
    .inject_bit_b      (inject_bit_b),
    .inject_double     (inject_double),
    .inject_used       (inject_used),
    .bist_running      (bist_running),
    .sweep             (sweep),
    .init_done         (init_done),
    .corrected         (ecc_corrected),
    .uncorrected       (ecc_uncorrected),
    .error_info        (ecc_info),
    .corrected_event   (ecc_corr_event),
    .uncorrected_event (ecc_uncorr_event),
    .last_info         (ecc_last_info),
    .macro_wen         (tag_wen),
    .macro_waddr       (tag_waddr),
    .macro_wdata       (tag_wdata),
    .macro_wmask       (tag_wmask)
  );

  spm_tag_ram u_tag_h0_m0 (
    .clk                (clk),
    .ren                (grant_valid[0]),
    .raddr              (grant[0].index),
    .rdata              (tag_rdata[0][63:0]),
    .wen                (tag_wen[0][0]),
    .waddr              (tag_waddr[0][0]),
    .wdata              (tag_wdata[0][0]),
    .wmask              (tag_wmask[0][0]),
    .bist_sel           (bist_running),
    .bist_ren           (bist_tag_ren),
    .bist_raddr         (bist_tag_raddr),
    .bist_wen           (bist_tag_wen),
    .bist_waddr         (bist_tag_waddr),
    .bist_background    (bist_background),
    .bist_invert        (bist_invert),
    .bist_check         (bist_tag_check),
    .bist_expect_invert (bist_expect_invert),
    .bist_clear         (bist_clear),
    .bist_fail          (mbist_fail[8])
  );

  spm_tag_ram u_tag_h0_m1 (
    .clk                (clk),
    .ren                (grant_valid[0]),
    .raddr              (grant[0].index),
    .rdata              (tag_rdata[0][127:64]),
    .wen                (tag_wen[0][1]),
    .waddr              (tag_waddr[0][1]),
    .wdata              (tag_wdata[0][1]),
    .wmask              (tag_wmask[0][1]),
    .bist_sel           (bist_running),
    .bist_ren           (bist_tag_ren),
    .bist_raddr         (bist_tag_raddr),
    .bist_wen           (bist_tag_wen),
    .bist_waddr         (bist_tag_waddr),
    .bist_background    (bist_background),
    .bist_invert        (bist_invert),
    .bist_check         (bist_tag_check),
    .bist_expect_invert (bist_expect_invert),
    .bist_clear         (bist_clear),
    .bist_fail          (mbist_fail[9])
  );

  spm_tag_ram u_tag_h1_m0 (
    .clk                (clk),
    .ren                (grant_valid[1]),
    .raddr              (grant[1].index),
    .rdata              (tag_rdata[1][63:0]),
    .wen                (tag_wen[1][0]),
    .waddr              (tag_waddr[1][0]),
    .wdata              (tag_wdata[1][0]),
    .wmask              (tag_wmask[1][0]),
    .bist_sel           (bist_running),
    .bist_ren           (bist_tag_ren),
    .bist_raddr         (bist_tag_raddr),
    .bist_wen           (bist_tag_wen),
    .bist_waddr         (bist_tag_waddr),
    .bist_background    (bist_background),
    .bist_invert        (bist_invert),
    .bist_check         (bist_tag_check),
    .bist_expect_invert (bist_expect_invert),
    .bist_clear         (bist_clear),
    .bist_fail          (mbist_fail[10])
  );

  spm_tag_ram u_tag_h1_m1 (
    .clk                (clk),
    .ren                (grant_valid[1]),
    .raddr              (grant[1].index),
    .rdata              (tag_rdata[1][127:64]),
    .wen                (tag_wen[1][1]),
    .waddr              (tag_waddr[1][1]),
    .wdata              (tag_wdata[1][1]),
    .wmask              (tag_wmask[1][1]),
    .bist_sel           (bist_running),
    .bist_ren           (bist_tag_ren),
    .bist_raddr         (bist_tag_raddr),
    .bist_wen           (bist_tag_wen),
    .bist_waddr         (bist_tag_waddr),
    .bist_background    (bist_background),
    .bist_invert        (bist_invert),
    .bist_check         (bist_tag_check),
    .bist_expect_invert (bist_expect_invert),
    .bist_clear         (bist_clear),
    .bist_fail          (mbist_fail[11])
  );

  // Ports
  logic [1:0]            port_request;
  lookup_t [1:0]         port_lookup;
  logic [1:0]            port_half;
  logic [1:0]            port_ack;
  logic [1:0][255:0]     readout_data;
  logic [1:0][31:0]      readout_strobe;
  logic [1:0][255:0]     read_bus;
  logic [1:0]            port_fill_error;
  logic [1:0]            port_idle;
  logic [255:0]          r_data;
  logic                  r_valid;
  logic [2:0]            r_id;
  logic                  r_error;
  logic                  r_last;
  logic                  b_valid;
  logic [2:0]            b_id;
  logic                  b_error;

  spm_port_queue #(
    .PORT (1'b0)
  ) u_port0 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .rst_port_n     (rst_n),
    .scan_en        (scan_en),
    .accept_enable  (accept_enable),
    .req_valid      (ls0_req_valid),
    .req_ready      (ls0_req_ready),
    .req_write      (ls0_req_write),
    .req_addr       (ls0_req_addr),
    .req_wdata      (ls0_req_wdata),
    .req_wstrb      (ls0_req_wstrb),
    .rsp_valid      (ls0_rsp_valid),
    .rsp_rdata      (ls0_rsp_rdata),
    .rsp_error      (ls0_rsp_error),
    .issue_request  (port_request[0]),
    .issue_lookup   (port_lookup[0]),
    .issue_half     (port_half[0]),
    .issue_ack      (port_ack[0]),
    .squash         (squash[0]),
    .result         (result),
    .commit_valid   (commit_valid),
    .commit_port    (commit_port),
    .bank_valid     (bank_valid),
    .bank_port      (bank_port),
    .bank_slot      (bank_slot),
    .response_valid (response_valid),
    .response_port  (response_port),
    .response_load  (response_load),
    .response_error (response_error),
    .read_bus       (read_bus),
    .readout_data   (readout_data[0]),
    .readout_strobe (readout_strobe[0]),
    .uncached_done  (uncached_done[0]),
    .uncached_error (uncached_error[0]),
    .uncached_half  (uncached_half),
    .fill_error     (port_fill_error[0]),
    .wake           (wake),
    .hit_event      (hit_event[0]),
    .miss_event     (miss_event[0]),
    .idle           (port_idle[0])
  );

  spm_port_queue #(
    .PORT (1'b1)
  ) u_port1 (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .rst_port_n     (rst_n),
    .scan_en        (scan_en),
    .accept_enable  (accept_enable),
    .req_valid      (ls1_req_valid),
    .req_ready      (ls1_req_ready),
    .req_write      (ls1_req_write),
    .req_addr       (ls1_req_addr),
    .req_wdata      (ls1_req_wdata),
    .req_wstrb      (ls1_req_wstrb),
    .rsp_valid      (ls1_rsp_valid),
    .rsp_rdata      (ls1_rsp_rdata),
    .rsp_error      (ls1_rsp_error),
    .issue_request  (port_request[1]),
    .issue_lookup   (port_lookup[1]),
    .issue_half     (port_half[1]),
    .issue_ack      (port_ack[1]),
    .squash         (squash[1]),
    .result         (result),
    .commit_valid   (commit_valid),
    .commit_port    (commit_port),
    .bank_valid     (bank_valid),
    .bank_port      (bank_port),
    .bank_slot      (bank_slot),
    .response_valid (response_valid),
    .response_port  (response_port),
    .response_load  (response_load),
    .response_error (response_error),
    .read_bus       (read_bus),
    .readout_data   (readout_data[1]),
    .readout_strobe (readout_strobe[1]),
    .uncached_done  (uncached_done[1]),
    .uncached_error (uncached_error[1]),
    .uncached_half  (uncached_half),
    .fill_error     (port_fill_error[1]),
    .wake           (wake),
    .hit_event      (hit_event[1]),
    .miss_event     (miss_event[1]),
    .idle           (port_idle[1])
  );

  // Descriptor engine and maintenance walker
  logic    descriptor_request;
  lookup_t descriptor_lookup;
  logic    descriptor_half;
  logic    descriptor_ack;
  logic    descriptor_fill_error;
  logic    descriptor_idle;
  logic    maintenance_request;
  lookup_t maintenance_lookup;
  logic    maintenance_half;
  logic    maintenance_ack;

  spm_descriptor u_descriptor (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .rst_port_n      (rst_n),
    .accept_enable   (accept_enable),
    .dsc_valid       (dsc_valid),
    .dsc_ready       (dsc_ready),
    .dsc_data        (dsc_data),
    .dsc_done_valid  (dsc_done_valid),
    .dsc_done_id     (dsc_done_id),
    .dsc_done_status (dsc_done_status),
    .request         (descriptor_request),
    .lookup          (descriptor_lookup),
    .half            (descriptor_half),
    .ack             (descriptor_ack),
    .result          (result),
    .wake            (wake),
    .fill_error      (descriptor_fill_error),
    .error_event     (dsc_err_event),
    .idle            (descriptor_idle)
  );

  spm_maintenance u_maintenance (
    .clk     (clk),
    .rst_n   (rst_sync_n),
    .start   (maint_start && !hold_traffic && !bist_running),
    .busy    (maint_busy),
    .request (maintenance_request),
    .lookup  (maintenance_lookup),
    .half    (maintenance_half),
    .ack     (maintenance_ack),
    .result  (result),
    .wake    (wake),
    .writeback_busy (writeback_valid)
  );

  // Arbiter
  logic [FILLS-1:0]          install_request;
  lookup_t [FILLS-1:0]       install_lookup;
  logic [FILLS-1:0]          install_ack;
  logic [FILLS-1:0]          mshr_bank_request;
  logic [FILLS-1:0]          mshr_bank_pair;
  logic [FILLS-1:0]          mshr_bank_write;
  logic [FILLS-1:0]          mshr_bank_ack;
  logic [1:0]                bank_grant_valid;
  logic [1:0][1:0]           bank_grant_mshr;
  logic [1:0]                bank_grant_pair;
  logic [1:0]                bank_grant_write;

  spm_lookup_arbiter #(
    .FILLS (FILLS)
  ) u_arbiter (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .enable              (lookup_enable),
    .port_request        (port_request),
    .port_lookup         (port_lookup),
    .port_half           (port_half),
    .port_ack            (port_ack),
    .install_request     (install_request),
    .install_lookup      (install_lookup),
    .install_half        (mshr_half),
    .install_ack         (install_ack),
    .descriptor_request  (descriptor_request),
    .descriptor_lookup   (descriptor_lookup),
    .descriptor_half     (descriptor_half),
    .descriptor_ack      (descriptor_ack),
    .maintenance_request (maintenance_request),
    .maintenance_lookup  (maintenance_lookup),
    .maintenance_half    (maintenance_half),
    .maintenance_ack     (maintenance_ack),
    .bank_request        (mshr_bank_request),
    .bank_half           (mshr_half),
    .bank_pair           (mshr_bank_pair),
    .bank_write          (mshr_bank_write),
    .bank_ack            (mshr_bank_ack),
    .grant_valid         (grant_valid),
    .grant               (grant),
    .bank_grant_valid    (bank_grant_valid),
    .bank_grant_mshr     (bank_grant_mshr),
    .bank_grant_pair     (bank_grant_pair),
    .bank_grant_write    (bank_grant_write)
  );

  // Bank channels, merges and banks
  logic [1:0][1:0]        pair_ce;
  logic [1:0][1:0]        pair_we;
  logic [1:0][1:0][7:0]   pair_addr;
  logic [1:0][1:0][255:0] pair_wdata;
  logic [1:0][1:0][255:0] pair_rdata;
  logic [1:0]             capture_valid;
  logic [1:0]             capture_beat;
  logic [1:0][255:0]      capture_data;
  logic [1:0]             channel_busy;

  for (genvar h = 0; h < 2; h++) begin : g_channel
    spm_store_merge u_merge (
      .clk            (clk),
      .scan_en        (scan_en),
      .load           (bank_valid[h] && bank_partial[h]),
      .load_port      (bank_port[h]),
      .readout_data   (readout_data),
      .readout_strobe (readout_strobe),
      .merge          (response_valid[h] && response_partial[h] && !response_error[h]),
      .read_bus       (read_bus[h]),
      .merge_data     (merge_data[h])
    );

    spm_bank_channel #(
      .FILLS (FILLS)
    ) u_channel (
      .clk           (clk),
      .rst_n         (rst_sync_n),
      .bank_valid    (bank_valid[h]),
      .bank_port     (bank_port[h]),
      .bank_pair     (bank_pair[h]),
      .bank_row      (bank_row[h]),
      .bank_write    (bank_write[h]),
      .response_pair (response_pair[h]),
      .merge_valid   (merge_valid[h]),
      .merge_pair    (merge_pair[h]),
      .merge_row     (merge_row[h]),
      .merge_data    (merge_data[h]),
      .readout_data  (readout_data),
      .commit_valid  (commit_valid[h]),
      .store_pending (store_pending[h]),
      .merge_next    (response_valid[h] && response_partial[h] && !response_error[h]),
      .load_pass_free  (load_pass_free[h]),
      .store_pass_free (store_pass_free[h]),
      .pass_load     (pass_load[h]),
      .pass_store    (pass_store[h]),
      .pass_port     (pass_port),
      .uncached_data (uncached_buffer_data),
      .grant_valid   (bank_grant_valid[h]),
      .grant_mshr    (bank_grant_mshr[h]),
      .grant_pair    (bank_grant_pair[h]),
      .grant_write   (bank_grant_write[h]),
      .mshr_index    (mshr_index),
      .mshr_way      (mshr_way),
      .mshr_zero     (mshr_zero),
      .fill_data     (fill_data),
      .pair_ce       (pair_ce[h]),
      .pair_we       (pair_we[h]),
      .pair_addr     (pair_addr[h]),
      .pair_wdata    (pair_wdata[h]),
      .pair_rdata    (pair_rdata[h]),
      .read_bus      (read_bus[h]),
      .capture_valid (capture_valid[h]),
      .capture_beat  (capture_beat[h]),
      .capture_data  (capture_data[h]),
      .busy          (channel_busy[h])
    );
  end

  spm_bank u_bank_h0_p0_w0 (
    .clk                (clk),
    .ce                 (pair_ce[0][0]),
    .we                 (pair_we[0][0]),
    .addr               (pair_addr[0][0]),
    .wdata              (pair_wdata[0][0][127:0]),
    .rdata              (pair_rdata[0][0][127:0]),
    .bist_sel           (bist_running),
    .bist_ce            (bist_bank_ce),
    .bist_we            (bist_bank_we),
    .bist_addr          (bist_bank_addr),
    .bist_background    (bist_background),
    .bist_invert        (bist_invert),
    .bist_check         (bist_bank_check),
    .bist_expect_invert (bist_expect_invert),
    .bist_clear         (bist_clear),
    .bist_fail          (mbist_fail[0])
  );

  spm_bank u_bank_h0_p0_w1 (
    .clk                (clk),
    .ce                 (pair_ce[0][0]),
    .we                 (pair_we[0][0]),
    .addr               (pair_addr[0][0]),
    .wdata              (pair_wdata[0][0][255:128]),
    .rdata              (pair_rdata[0][0][255:128]),
    .bist_sel           (bist_running),
    .bist_ce            (bist_bank_ce),
    .bist_we            (bist_bank_we),
    .bist_addr          (bist_bank_addr),
    .bist_background    (bist_background),
    .bist_invert        (bist_invert),
    .bist_check         (bist_bank_check),
    .bist_expect_invert (bist_expect_invert),
    .bist_clear         (bist_clear),
    .bist_fail          (mbist_fail[1])
  );

  spm_bank u_bank_h0_p1_w0 (
    .clk                (clk),
    .ce                 (pair_ce[0][1]),
    .we                 (pair_we[0][1]),
    .addr               (pair_addr[0][1]),
    .wdata              (pair_wdata[0][1][127:0]),
    .rdata              (pair_rdata[0][1][127:0]),
    .bist_sel           (bist_running),
    .bist_ce            (bist_bank_ce),
    .bist_we            (bist_bank_we),
    .bist_addr          (bist_bank_addr),
    .bist_background    (bist_background),
    .bist_invert        (bist_invert),
    .bist_check         (bist_bank_check),
    .bist_expect_invert (bist_expect_invert),
    .bist_clear         (bist_clear),
    .bist_fail          (mbist_fail[2])
  );

  spm_bank u_bank_h0_p1_w1 (
    .clk                (clk),
    .ce                 (pair_ce[0][1]),
    .we                 (pair_we[0][1]),
    .addr               (pair_addr[0][1]),
    .wdata              (pair_wdata[0][1][255:128]),
    .rdata              (pair_rdata[0][1][255:128]),
    .bist_sel           (bist_running),
    .bist_ce            (bist_bank_ce),
    .bist_we            (bist_bank_we),
    .bist_addr          (bist_bank_addr),
    .bist_background    (bist_background),
    .bist_invert        (bist_invert),
    .bist_check         (bist_bank_check),
    .bist_expect_invert (bist_expect_invert),
    .bist_clear         (bist_clear),
    .bist_fail          (mbist_fail[3])
  );

  spm_bank u_bank_h1_p0_w0 (
    .clk                (clk),
    .ce                 (pair_ce[1][0]),
    .we                 (pair_we[1][0]),
    .addr               (pair_addr[1][0]),
    .wdata              (pair_wdata[1][0][127:0]),
    .rdata              (pair_rdata[1][0][127:0]),
    .bist_sel           (bist_running),
    .bist_ce            (bist_bank_ce),
    .bist_we            (bist_bank_we),
    .bist_addr          (bist_bank_addr),
    .bist_background    (bist_background),
    .bist_invert        (bist_invert),
    .bist_check         (bist_bank_check),
    .bist_expect_invert (bist_expect_invert),
    .bist_clear         (bist_clear),
    .bist_fail          (mbist_fail[4])
  );

  spm_bank u_bank_h1_p0_w1 (
    .clk                (clk),
    .ce                 (pair_ce[1][0]),
    .we                 (pair_we[1][0]),
    .addr               (pair_addr[1][0]),
    .wdata              (pair_wdata[1][0][255:128]),
    .rdata              (pair_rdata[1][0][255:128]),
    .bist_sel           (bist_running),
    .bist_ce            (bist_bank_ce),
    .bist_we            (bist_bank_we),
    .bist_addr          (bist_bank_addr),
    .bist_background    (bist_background),
    .bist_invert        (bist_invert),
    .bist_check         (bist_bank_check),
    .bist_expect_invert (bist_expect_invert),
    .bist_clear         (bist_clear),
    .bist_fail          (mbist_fail[5])
  );

  spm_bank u_bank_h1_p1_w0 (
    .clk                (clk),
    .ce                 (pair_ce[1][1]),
    .we                 (pair_we[1][1]),
    .addr               (pair_addr[1][1]),
    .wdata              (pair_wdata[1][1][127:0]),
    .rdata              (pair_rdata[1][1][127:0]),
    .bist_sel           (bist_running),
    .bist_ce            (bist_bank_ce),
    .bist_we            (bist_bank_we),
    .bist_addr          (bist_bank_addr),
    .bist_background    (bist_background),
    .bist_invert        (bist_invert),
    .bist_check         (bist_bank_check),
    .bist_expect_invert (bist_expect_invert),
    .bist_clear         (bist_clear),
    .bist_fail          (mbist_fail[6])
  );

  spm_bank u_bank_h1_p1_w1 (
    .clk                (clk),
    .ce                 (pair_ce[1][1]),
    .we                 (pair_we[1][1]),
    .addr               (pair_addr[1][1]),
    .wdata              (pair_wdata[1][1][255:128]),
    .rdata              (pair_rdata[1][1][255:128]),
    .bist_sel           (bist_running),
    .bist_ce            (bist_bank_ce),
    .bist_we            (bist_bank_we),
    .bist_addr          (bist_bank_addr),
    .bist_background    (bist_background),
    .bist_invert        (bist_invert),
    .bist_check         (bist_bank_check),
    .bist_expect_invert (bist_expect_invert),
    .bist_clear         (bist_clear),
    .bist_fail          (mbist_fail[7])
  );

  // MSHRs
  logic [FILLS-1:0]          fill_request;
  logic [FILLS-1:0][25:0]    fill_line;
  logic [FILLS-1:0]          fill_ack;
  logic [FILLS-1:0]          writeback_request;
  logic [FILLS-1:0][25:0]    writeback_request_line;
  logic [FILLS-1:0]          writeback_ack;

  for (genvar k = 0; k < FILLS; k++) begin : g_mshr
    alloc_t chosen;

    assign chosen = (alloc[0].valid && (alloc[0].mshr == 2'(k))) ? alloc[0] : alloc[1];

    spm_mshr #(
      .INDEX (k)
    ) u_mshr (
      .clk                (clk),
      .rst_n              (rst_sync_n),
      .scan_en            (scan_en),
      .alloc              (chosen),
      .valid              (mshr_valid[k]),
      .half               (mshr_half[k]),
      .index              (mshr_index[k]),
      .way                (mshr_way[k]),
      .tag                (mshr_tag[k]),
      .zero               (mshr_zero[k]),
      .ar_request         (fill_request[k]),
      .ar_line            (fill_line[k]),
      .ar_ack             (fill_ack[k]),
      .r_valid            (r_valid && (r_id == 3'(k))),
      .r_error            (r_error),
      .r_last             (r_last),
      .r_data             (r_data),
      .writeback_request  (writeback_request[k]),
      .writeback_line     (writeback_request_line[k]),
      .writeback_ack      (writeback_ack[k]),
      .writeback_captured (writeback_captured && (writeback_owner == 2'(k))),
      .bank_request       (mshr_bank_request[k]),
      .bank_pair          (mshr_bank_pair[k]),
      .bank_write         (mshr_bank_write[k]),
      .bank_ack           (mshr_bank_ack[k]),
      .install_request    (install_request[k]),
      .install_lookup     (install_lookup[k]),
      .install_ack        (install_ack[k]),
      .install_done       ((install_done[0] && (install_mshr[0] == 2'(k))) ||
                           (install_done[1] && (install_mshr[1] == 2'(k)))),
      .owner_seen           (mshr_owner_seen[0][k] || mshr_owner_seen[1][k]),
      .protect            (mshr_protect[k]),
      .fill_data          (fill_data[k]),
      .done               (mshr_done[k]),
      .failed_done        (mshr_failed[k]),
      .owner              (mshr_owner[k])
    );
  end

  always_comb begin
    port_fill_error = '0;
    descriptor_fill_error = 1'b0;
    for (int k = 0; k < FILLS; k++) begin
      if (mshr_failed[k] && (mshr_owner[k] == KIND_PORT0)) begin
        port_fill_error[0] = 1'b1;
      end
      if (mshr_failed[k] && (mshr_owner[k] == KIND_PORT1)) begin
        port_fill_error[1] = 1'b1;
      end
      if (mshr_failed[k] && (mshr_owner[k] == KIND_DESCRIPTOR)) begin
        descriptor_fill_error = 1'b1;
      end
    end
  end

  // Writeback buffer, uncached paths and AXI
  logic [1:0][255:0] writeback_data;
  logic              writeback_send;
  logic              writeback_sent;
  logic [1:0]        uncached_read;
  logic [1:0]        uncached_write;
  logic [1:0]        uncached_ack;
  logic              axi_idle;

  spm_writeback #(
    .FILLS (FILLS)
  ) u_writeback (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .request       (writeback_request),
    .request_line  (writeback_request_line),
    .ack           (writeback_ack),
    .capture_valid (capture_valid),
    .capture_beat  (capture_beat),
    .capture_data  (capture_data),
    .valid         (writeback_valid),
    .line          (writeback_line),
    .owner         (writeback_owner),
    .captured      (writeback_captured),
    .send_request  (writeback_send),
    .send_done     (writeback_sent),
    .beat_data     (writeback_data),
    .b_valid       (b_valid && (b_id == 3'd3)),
    .b_error       (b_error),
    .freed         (writeback_freed),
    .error_event   (wb_err_event)
  );

  spm_uncached u_uncached (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .result          (result),
    .valid           (uncached_valid),
    .store           (uncached_store),
    .address         (uncached_address),
    .load_pass_free  (load_pass_free),
    .store_pass_free (store_pass_free),
    .pass_load       (pass_load),
    .pass_store      (pass_store),
    .pass_port       (pass_port),
    .capture_data    (capture_data),
    .readout_strobe  (readout_strobe),
    .buffer_data     (uncached_buffer_data),
    .buffer_strobe   (uncached_buffer_strobe),
    .read_request    (uncached_read),
    .write_request   (uncached_write),
    .request_ack     (uncached_ack),
    .r_valid         (r_valid),
    .r_id            (r_id),
    .r_error         (r_error),
    .r_data          (r_data),
    .b_valid         (b_valid),
    .b_id            (b_id),
    .b_error         (b_error),
    .done            (uncached_done),
    .error           (uncached_error),
    .response_half   (uncached_half)
  );

  spm_axi_manager #(
    .FILLS (FILLS)
  ) u_axi (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .rst_port_n        (rst_n),
    .scan_en           (scan_en),
    .fill_request      (fill_request),
    .fill_line         (fill_line),
    .fill_ack          (fill_ack),
    .uncached_read     (uncached_read),
    .uncached_write    (uncached_write),
    .uncached_address  (uncached_address),
    .uncached_ack      (uncached_ack),
    .uncached_data     (uncached_buffer_data),
    .uncached_strobe   (uncached_buffer_strobe),
    .writeback_request (writeback_send),
    .writeback_line    (writeback_line),
    .writeback_data    (writeback_data),
    .writeback_done    (writeback_sent),
    .r_valid           (r_valid),
    .r_id              (r_id),
    .r_error           (r_error),
    .r_last            (r_last),
    .r_data            (r_data),
    .b_valid           (b_valid),
    .b_id              (b_id),
    .b_error           (b_error),
    .idle              (axi_idle),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awid          (axi_awid),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_awsize        (axi_awsize),
    .axi_awburst       (axi_awburst),
    .axi_awcache       (axi_awcache),
    .axi_awprot        (axi_awprot),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bid           (axi_bid),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_arcache       (axi_arcache),
    .axi_arprot        (axi_arprot),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast)
  );

  // Nothing in flight, so BIST may take the macros
  assign drained = (&port_idle) && !(|lane_busy) && !(|channel_busy) && !(|mshr_valid) &&
                   !writeback_valid && !(|uncached_valid) && axi_idle && descriptor_idle &&
                   !maint_busy && init_done;

endmodule
