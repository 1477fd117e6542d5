// Lookup lane of one tag half
//
// Every lookup granted in this half passes here: the tag words are registered in
// cycle 2, compared and checked in cycle 3, and the outcome goes back to its source.
// All tag writes of the half leave from stage 4, so a lookup only has to match the
// writes in stages 4 to 6 to know what its read missed. A single-bit error is
// scrubbed, and the corrected set is held here so that the replay reads it instead
// of the macro. A stuck bit therefore cannot make a request replay for ever.
module spm_lookup_lane
  import spm_pkg::*;
#(
  parameter bit HALF = 1'b0,
  parameter int FILLS = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   grant_valid,
  input  lookup_t                grant,
  input  logic [1:0]             squash,
  input  logic [127:0]           tag_rdata,
  input  logic [2:0]             plru_bits,
  input  logic                   cache_enable,
  input  logic                   sweep,

  input  logic [FILLS-1:0]       mshr_valid,
  input  logic [FILLS-1:0]       mshr_half,
  input  logic [FILLS-1:0][5:0]  mshr_index,
  input  logic [FILLS-1:0][1:0]  mshr_way,
  input  logic [FILLS-1:0][18:0] mshr_tag,
  input  logic [FILLS-1:0]       mshr_protect,
  input  logic [FILLS-1:0][2:0]  mshr_owner,
  input  logic                   mshr_available,
  input  logic [1:0]             mshr_pick,
  input  logic                   mshr_contended,
  input  logic                   writeback_valid,
  input  logic [25:0]            writeback_line,
  input  logic [1:0]             uncached_store,
  input  logic [1:0][25:0]       uncached_line,

  output logic [5:0]             plru_read_index,
  output result_t                result,
  output alloc_t                 alloc,
  output logic [FILLS-1:0]       owner_seen,
  output logic                   allocating,
  output logic                   mshr_refused,
  output logic                   store_pending,
  output logic                   plru_update,
  output logic [5:0]             plru_index,
  output logic [1:0]             plru_way,

  output logic                   tag_write,
  output logic [5:0]             tag_write_index,
  output logic [3:0]             tag_write_ways,
  output logic [3:0][25:0]       tag_write_data,
  output logic                   tag_write_injectable,

  output logic                   commit_valid,
  output logic                   commit_port,
  output logic                   bank_valid,
  output logic                   bank_port,
  output logic                   bank_pair,
  output logic [7:0]             bank_row,
  output logic                   bank_write,
  output logic                   bank_partial,
  output logic [2:0]             bank_slot,

  output logic                   response_valid,
  output logic                   response_port,
  output logic                   response_load,
  output logic                   response_error,
  output logic                   response_pair,
  output logic                   response_partial,

  output logic                   merge_valid,
  output logic                   merge_pair,
  output logic [7:0]             merge_row,

  output logic                   install_done,
  output logic [1:0]             install_mshr,

  output logic                   ecc_corrected,
  output logic                   ecc_uncorrected,
  output logic [12:0]            ecc_info,

  output logic                   busy
);

  // Stage 2
  logic    s2_valid;
  lookup_t s2;

  // Stage 3
  logic         s3_valid;
  lookup_t      s3;
  logic [127:0] s3_data;
  logic [2:0]   s3_plru;
  logic         s3_used_held;

  // Held corrected set
  logic         held_valid;
  logic [5:0]   held_index;
  logic [127:0] held_data;

  logic [7:0] bank_row_s5;

  // Tag write records of stages 4 to 6
  logic       w4_valid;
  logic [5:0] w4_index;
  logic [1:0] w4_kind;
  logic [1:0] w4_way;
  logic [3:0] w4_ways;
  logic [25:0] w4_entry;
  logic       w5_valid;
  logic [5:0] w5_index;
  logic [1:0] w5_kind;
  logic [1:0] w5_way;
  logic       w6_valid;
  logic [5:0] w6_index;
  logic [1:0] w6_kind;

  function automatic logic is_port_kind(input logic [2:0] kind);
    return (kind == KIND_PORT0) || (kind == KIND_PORT1);
  endfunction

  function automatic logic [1:0] first_of(input logic [3:0] ways);
    logic [1:0] way;
    way = 2'd3;
    if (ways[2]) begin
      way = 2'd2;
    end
    if (ways[1]) begin
      way = 2'd1;
    end
    if (ways[0]) begin
      way = 2'd0;
    end
    return way;
  endfunction

  // Pipeline stages 2 and 3
  logic kill2;
  logic kill3;
  logic live;
  logic use_held;

  assign kill2 = is_port_kind(s2.kind) && squash[s2.kind[0]];
  assign kill3 = is_port_kind(s3.kind) && squash[s3.kind[0]];
  assign live = s3_valid && !kill3;
  assign use_held = held_valid && (held_index == s2.index);
  assign plru_read_index = s2.index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_valid <= grant_valid;
      s3_valid <= s2_valid && !kill2;
    end
  end

  always_ff @(posedge clk) begin
    s2 <= grant;
    s3 <= s2;
    s3_plru <= plru_bits;
    s3_used_held <= use_held;
    s3_data <= use_held ? held_data : tag_rdata;
  end

  // Way fields and check
  logic [3:0]       way_valid;
  logic [3:0]       way_dirty;
  logic [3:0]       way_lock;
  logic [3:0]       way_pin;
  logic [3:0]       hit;
  logic [3:0]       single;
  logic [3:0]       double;
  logic [3:0][31:0] corrected;

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic [31:0] entry;
    assign entry = s3_data[32*w +: 32];
    assign way_valid[w] = entry[BIT_VALID];
    assign way_dirty[w] = entry[BIT_DIRTY];
    assign way_lock[w] = entry[BIT_LOCK];
    assign way_pin[w] = entry[BIT_PIN];
    assign hit[w] = entry[BIT_VALID] && (entry[TAG_BITS-1:0] == s3.tag);

    spm_secded_dec u_decoder (
      .entry        (entry),
      .corrected    (corrected[w]),
      .single_error (single[w]),
      .double_error (double[w])
    );
  end

  logic       any_error;
  logic       any_double;
  logic       hit_any;
  logic [1:0] hit_way;

  assign any_error = |(single | double);
  assign any_double = |double;
  assign hit_any = |hit;
  assign hit_way = first_of(hit);

  // Hazards against the tag writes this lookup's read could not see
  logic is_port;
  logic stale;
  logic hazard;
  logic hazard4;
  logic hazard5;
  logic hazard6;

  assign is_port = is_port_kind(s3.kind);

  always_comb begin
    hazard4 = w4_valid && (w4_index == s3.index);
    hazard5 = w5_valid && (w5_index == s3.index);
    hazard6 = w6_valid && (w6_index == s3.index);
    stale = hazard4 || hazard5 || hazard6;

    // The replay already reads the held set, which contains the scrub.
    if (s3_used_held && (w4_kind == WRITE_SCRUB)) begin
      hazard4 = 1'b0;
    end
    if (s3_used_held && (w5_kind == WRITE_SCRUB)) begin
      hazard5 = 1'b0;
    end
    if (s3_used_held && (w6_kind == WRITE_SCRUB)) begin
      hazard6 = 1'b0;
    end

    // A port load or store may ignore a later dirty-bit write to the way it hits.
    // Stage 6 wrote at the edge of our read, so that word is unknown and never excused.
    if (is_port && (w4_kind == WRITE_DIRTY) && hit[w4_way]) begin
      hazard4 = 1'b0;
    end
    if (is_port && (w5_kind == WRITE_DIRTY) && hit[w5_way]) begin
      hazard5 = 1'b0;
    end

    hazard = hazard4 || hazard5 || hazard6;
  end

  // MSHR, writeback and uncached matches
  logic [FILLS-1:0]       line_match;
  logic [3:0]             reserved;
  logic [3:0][FILLS-1:0]  reserved_by;
  logic                   writeback_match;
  logic                   uncached_match;
  logic [WAIT_BITS-1:0]   busy_mshrs;

  logic [FILLS-1:0]       same_set;

  always_comb begin
    reserved = '0;
    reserved_by = '0;
    line_match = '0;
    busy_mshrs = '0;
    for (int k = 0; k < FILLS; k++) begin
      same_set[k] = mshr_valid[k] && (mshr_half[k] == HALF) && (mshr_index[k] == s3.index) &&
                    !(mshr_protect[k] && (mshr_owner[k] == s3.kind));
      line_match[k] = same_set[k] && (mshr_tag[k] == s3.tag);
      reserved_by[mshr_way[k]][k] = same_set[k];
      busy_mshrs[k] = mshr_valid[k];
    end
    for (int w = 0; w < 4; w++) begin
      reserved[w] = |reserved_by[w];
    end
    writeback_match = writeback_valid && (writeback_line == {s3.tag, s3.index, HALF});
    uncached_match = 1'b0;
    for (int y = 0; y < 2; y++) begin
      if (uncached_store[y] && (uncached_line[y] == {s3.tag, s3.index, HALF})) begin
        uncached_match = 1'b1;
      end
    end
  end

  // Masks and victim
  logic [3:0] held;
  logic [3:0] free;
  logic       three_held;
  logic       any_free;
  logic [1:0] victim;
  logic [3:0] candidate;
  logic [1:0] candidate_way;

  assign held = way_valid & (way_lock | way_pin);
  assign free = ~held & ~reserved;
  assign any_free = |free;
  assign three_held = (held == 4'b0111) || (held == 4'b1011) || (held == 4'b1101) ||
                      (held == 4'b1110) || (held == 4'b1111);
  assign candidate = way_valid & ~held;
  assign candidate_way = first_of(candidate);

  logic [3:0] invalid_free;
  logic       left_free;
  logic       right_free;
  logic       right;

  always_comb begin
    right = 1'b0;
    invalid_free = free & ~way_valid;
    left_free = free[0] || free[1];
    right_free = free[2] || free[3];
    if (|invalid_free) begin
      victim = first_of(invalid_free);
    end else begin
      right = (s3_plru[0] && right_free) || !left_free;
      if (right) begin
        victim[1] = 1'b1;
        victim[0] = s3_plru[2] ? free[3] : !free[2];
      end else begin
        victim[1] = 1'b0;
        victim[0] = s3_plru[1] ? free[1] : !free[0];
      end
    end
  end

  // Outcome
  logic [2:0]           code;
  logic [WAIT_BITS-1:0] wait_mask;
  logic                 missed;
  logic                 refused;
  logic                 do_write;
  logic [1:0]           write_kind;
  logic [3:0]           write_ways;
  logic [25:0]          write_entry;
  logic                 do_bank;
  logic                 do_commit;
  logic                 do_alloc;
  logic [1:0]           alloc_mode;
  logic [1:0]           alloc_way;
  logic [25:0]          alloc_entry;
  logic                 touch;
  logic [1:0]           touch_way;
  logic                 scrub;
  logic [25:0]          base;
  logic [25:0]          fresh;

  assign base = s3_data[32*hit_way +: 26];
  assign fresh = {3'b000, 1'b0, 1'b0, 1'b0, 1'b1, s3.tag};

  always_comb begin
    code = OUT_REPLAY;
    wait_mask = '0;
    missed = 1'b0;
    refused = 1'b0;
    do_write = 1'b0;
    write_kind = WRITE_OTHER;
    write_ways = '0;
    write_entry = '0;
    do_bank = 1'b0;
    do_commit = 1'b0;
    do_alloc = 1'b0;
    alloc_mode = MODE_FILL;
    alloc_way = victim;
    alloc_entry = fresh;
    touch = 1'b0;
    touch_way = hit_way;
    scrub = 1'b0;

    if (s3.kind == KIND_INSTALL) begin
      code = OUT_DONE;
      do_write = s3.write;
      write_ways = 4'b0001 << s3.way;
      write_entry = s3.entry;
    end else if (hazard) begin
      code = OUT_REPLAY;
    end else if (any_error && stale) begin
      // The exceptions above hold for a clean read only. A scrub, held copy or kill built from
      // a read that missed a tag write would undo that write, so the lookup replays first.
      code = OUT_REPLAY;
    end else if (any_error) begin
      if (any_double) begin
        do_write = 1'b1;
        write_kind = WRITE_KILL;
        write_ways = double;
        if (is_port) begin
          code = OUT_COMMIT;
          do_commit = 1'b1;
        end else if (s3.kind == KIND_DESCRIPTOR) begin
          code = OUT_ECC;
        end else begin
          code = OUT_AGAIN;
        end
      end else begin
        scrub = 1'b1;
        do_write = 1'b1;
        write_kind = WRITE_SCRUB;
        write_ways = single;
        code = OUT_REPLAY;
      end
    end else if (is_port) begin
      if (hit_any) begin
        if (reserved[hit_way]) begin
          code = OUT_WAIT;
          wait_mask[FILLS-1:0] = reserved_by[hit_way];
        end else begin
          code = OUT_COMMIT;
          do_commit = 1'b1;
          do_bank = 1'b1;
          touch = 1'b1;
          if (s3.store && !way_pin[hit_way] && !way_dirty[hit_way]) begin
            do_write = 1'b1;
            write_kind = WRITE_DIRTY;
            write_ways = hit;
            write_entry = base | (26'd1 << BIT_DIRTY);
          end
        end
      end else begin
        missed = 1'b1;
        if (|line_match) begin
          code = OUT_WAIT;
          wait_mask[FILLS-1:0] = line_match;
        end else if (writeback_match) begin
          code = OUT_WAIT;
          wait_mask[WAIT_WRITEBACK] = 1'b1;
        end else if (uncached_match) begin
          code = OUT_WAIT;
          wait_mask[WAIT_UNCACHED0 +: 2] = 2'b11;
        end else if (!cache_enable || !any_free) begin
          code = OUT_UNCACHED;
        end else if (!mshr_available) begin
          code = mshr_contended ? OUT_REPLAY : OUT_WAIT;
          refused = mshr_contended;
          wait_mask = busy_mshrs;
        end else begin
          code = OUT_WAIT;
          wait_mask = WAIT_BITS'(1) << mshr_pick;
          do_alloc = 1'b1;
          touch = 1'b1;
          touch_way = victim;
        end
      end
    end else if (s3.kind == KIND_DESCRIPTOR) begin
      code = OUT_DONE;
      if (hit_any) begin
        if (reserved[hit_way] && (s3.op != OP_FETCH)) begin
          code = OUT_WAIT;
          wait_mask[FILLS-1:0] = reserved_by[hit_way];
        end else if (s3.op == OP_RELEASE) begin
          if (way_pin[hit_way]) begin
            do_write = 1'b1;
            write_ways = hit;
            write_entry = '0;
          end else if (way_lock[hit_way]) begin
            do_write = 1'b1;
            write_ways = hit;
            write_entry = base & ~(26'd1 << BIT_LOCK);
          end
        end else if (s3.op == OP_LOCK) begin
          if (!way_lock[hit_way]) begin
            if (!way_pin[hit_way] && three_held) begin
              code = OUT_HOLD;
            end else begin
              do_write = 1'b1;
              write_ways = hit;
              write_entry = base | (26'd1 << BIT_LOCK);
            end
          end
        end else if (s3.op == OP_PIN) begin
          if (!way_pin[hit_way]) begin
            if (!way_lock[hit_way] && three_held) begin
              code = OUT_HOLD;
            end else if (way_dirty[hit_way]) begin
              // Dirty line: written back in place by an MSHR, which then sets pin
              alloc_mode = MODE_CLEAN;
              alloc_way = hit_way;
              alloc_entry = (base | (26'd1 << BIT_PIN)) & ~(26'd1 << BIT_DIRTY);
              if (!mshr_available) begin
                code = mshr_contended ? OUT_REPLAY : OUT_WAIT;
                refused = mshr_contended;
                wait_mask = busy_mshrs;
              end else begin
                code = OUT_WAIT;
                wait_mask = WAIT_BITS'(1) << mshr_pick;
                do_alloc = 1'b1;
              end
            end else begin
              do_write = 1'b1;
              write_ways = hit;
              write_entry = base | (26'd1 << BIT_PIN);
            end
          end
        end
      end else if (s3.op != OP_RELEASE) begin
        alloc_mode = (s3.op == OP_PIN) ? MODE_ZERO : MODE_FILL;
        alloc_entry = (s3.op == OP_PIN) ? (fresh | (26'd1 << BIT_PIN)) : fresh;
        if ((s3.op != OP_FETCH) && three_held) begin
          code = OUT_HOLD;
        end else if (|line_match) begin
          code = OUT_WAIT;
          wait_mask[FILLS-1:0] = line_match;
        end else if (writeback_match) begin
          code = OUT_WAIT;
          wait_mask[WAIT_WRITEBACK] = 1'b1;
        end else if (uncached_match) begin
          code = OUT_WAIT;
          wait_mask[WAIT_UNCACHED0 +: 2] = 2'b11;
        end else if (!any_free) begin
          // With at most three held ways, a set without a free way has a reserved one.
          code = OUT_WAIT;
          wait_mask = busy_mshrs;
        end else if (!mshr_available) begin
          code = mshr_contended ? OUT_REPLAY : OUT_WAIT;
          refused = mshr_contended;
          wait_mask = busy_mshrs;
        end else begin
          code = OUT_WAIT;
          wait_mask = WAIT_BITS'(1) << mshr_pick;
          do_alloc = 1'b1;
          touch = 1'b1;
          touch_way = victim;
        end
      end
    end else begin
      // Maintenance: clean and invalidate the first valid unheld way
      if (!(|candidate)) begin
        code = OUT_DONE;
      end else if (reserved[candidate_way]) begin
        code = OUT_WAIT;
        wait_mask[FILLS-1:0] = reserved_by[candidate_way];
      end else if (way_dirty[candidate_way]) begin
        alloc_mode = MODE_CLEAN;
        alloc_way = candidate_way;
        alloc_entry = '0;
        if (!mshr_available) begin
          code = mshr_contended ? OUT_REPLAY : OUT_WAIT;
          refused = mshr_contended;
          wait_mask = busy_mshrs;
        end else begin
          code = OUT_WAIT;
          wait_mask = WAIT_BITS'(1) << mshr_pick;
          do_alloc = 1'b1;
        end
      end else begin
        code = OUT_AGAIN;
        do_write = 1'b1;
        write_ways = 4'b0001 << candidate_way;
        write_entry = '0;
      end
    end
  end

  // Outputs of the compare stage
  logic [31:0] victim_entry;

  assign victim_entry = s3_data[32*alloc_way +: 32];
  assign allocating = s3_valid && (s3.kind != KIND_INSTALL);
  assign mshr_refused = live && refused;
  assign store_pending = s3_valid && is_port && s3.store;

  always_comb begin
    result = '0;
    result.valid = live && (s3.kind != KIND_INSTALL);
    result.kind = s3.kind;
    result.code = code;
    result.wait_mask = wait_mask;
    result.missed = missed;
    result.store = s3.store;
    result.address = {s3.tag, s3.index, HALF, s3.pair};
  end

  always_comb begin
    alloc = '0;
    alloc.valid = live && do_alloc;
    alloc.mshr = mshr_pick;
    alloc.mode = alloc_mode;
    alloc.owner = s3.kind;
    alloc.half = HALF;
    alloc.index = s3.index;
    alloc.way = alloc_way;
    alloc.tag = (alloc_mode == MODE_CLEAN) ? victim_entry[TAG_BITS-1:0] : s3.tag;
    alloc.writeback = (alloc_mode == MODE_CLEAN) || (victim_entry[BIT_VALID] && victim_entry[BIT_DIRTY]);
    alloc.victim_tag = victim_entry[TAG_BITS-1:0];
    alloc.victim_valid = victim_entry[BIT_VALID];
    alloc.entry = alloc_entry;
  end

  for (genvar k = 0; k < FILLS; k++) begin : g_release
    assign owner_seen[k] = live && (s3.kind != KIND_INSTALL) && (code != OUT_REPLAY) &&
                        mshr_protect[k] && (mshr_owner[k] == s3.kind);
  end

  assign plru_update = live && touch;
  assign plru_index = s3.index;
  assign plru_way = touch_way;

  // Held corrected set
  logic [127:0] scrubbed;
  logic [31:0]  installed;
  logic         install_held;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      scrubbed[32*w +: 32] = corrected[w];
    end
  end

  // An install into the held set updates its way there instead of ending the
  // copy, so the replay of the request that missed does not meet a stuck bit
  // that it has already corrected and counted.
  spm_secded_enc u_install_encoder (
    .data  (s3.entry),
    .entry (installed)
  );

  assign install_held = (s3.kind == KIND_INSTALL) && s3.write && (s3.index == held_index);

  always_ff @(posedge clk) begin
    if (!rst_n || sweep) begin
      held_valid <= 1'b0;
    end else if (live && scrub) begin
      held_valid <= 1'b1;
    end else if (live && do_write && (s3.index == held_index) && (s3.kind != KIND_INSTALL)) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (live && scrub) begin
      held_index <= s3.index;
      held_data <= scrubbed;
    end else if (live && install_held) begin
      for (int w = 0; w < 4; w++) begin
        if (s3.way == 2'(w)) begin
          held_data[32*w +: 32] <= installed;
        end
      end
    end
  end

  // Stage 4 to 6 records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w4_valid <= 1'b0;
      w5_valid <= 1'b0;
      w6_valid <= 1'b0;
      commit_valid <= 1'b0;
      bank_valid <= 1'b0;
      response_valid <= 1'b0;
      merge_valid <= 1'b0;
      install_done <= 1'b0;
      ecc_corrected <= 1'b0;
      ecc_uncorrected <= 1'b0;
    end else begin
      w4_valid <= live && do_write;
      w5_valid <= w4_valid;
      w6_valid <= w5_valid;
      commit_valid <= live && do_commit;
      bank_valid <= live && do_bank;
      response_valid <= commit_valid;
      merge_valid <= response_valid && response_partial && !response_error;
      install_done <= live && (s3.kind == KIND_INSTALL);
      ecc_corrected <= live && !stale && any_error && !any_double && (s3.kind != KIND_INSTALL);
      ecc_uncorrected <= live && !stale && any_double && (s3.kind != KIND_INSTALL);
    end
  end

  logic [1:0] double_way;
  logic [1:0] single_way;
  logic [31:0] double_entry;
  logic [31:0] single_entry;

  assign double_way = first_of(double);
  assign single_way = first_of(single);
  assign double_entry = s3_data[32*double_way +: 32];
  assign single_entry = corrected[single_way];

  always_ff @(posedge clk) begin
    w4_index <= s3.index;
    w4_kind <= write_kind;
    w4_way <= hit_way;
    w4_ways <= write_ways;
    w4_entry <= write_entry;
    w5_index <= w4_index;
    w5_kind <= w4_kind;
    w5_way <= w4_way;
    w6_index <= w5_index;
    w6_kind <= w5_kind;

    commit_port <= s3.kind[0];
    bank_port <= s3.kind[0];
    bank_pair <= s3.pair;
    bank_row <= {s3.index, hit_way};
    bank_write <= s3.store && s3.full;
    bank_partial <= s3.store && !s3.full;
    bank_slot <= s3.slot;

    response_port <= commit_port;
    response_load <= !bank_write && !bank_partial;
    response_error <= !bank_valid;
    response_pair <= bank_pair;
    response_partial <= bank_partial;

    bank_row_s5 <= bank_row;
    merge_pair <= response_pair;
    merge_row <= bank_row_s5;

    install_mshr <= s3.mshr;

    if (any_double) begin
      ecc_info <= {double_entry[BIT_PIN], double_entry[BIT_LOCK], double_entry[BIT_DIRTY], 1'b1,
                   double_way, s3.index, HALF};
    end else begin
      ecc_info <= {single_entry[BIT_PIN], single_entry[BIT_LOCK], single_entry[BIT_DIRTY], 1'b0,
                   single_way, s3.index, HALF};
    end
  end

  // Tag write of stage 4
  assign tag_write = w4_valid;
  assign tag_write_index = w4_index;
  assign tag_write_ways = w4_ways;
  assign tag_write_injectable = (w4_kind == WRITE_OTHER) || (w4_kind == WRITE_DIRTY);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      case (w4_kind)
        WRITE_SCRUB: tag_write_data[w] = held_data[32*w +: 26];
        WRITE_KILL:  tag_write_data[w] = '0;
        default:     tag_write_data[w] = w4_entry;
      endcase
    end
  end

  assign busy = s2_valid || s3_valid || w4_valid || w5_valid || w6_valid || commit_valid ||
                response_valid || merge_valid || install_done;

endmodule
