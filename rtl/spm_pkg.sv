// Shared constants and types of the cache logic
package spm_pkg;

  localparam int QUEUE_DEPTH = 5;

  // Wait mask, one bit per MSHR, then the writeback buffer and the two uncached paths
  localparam int WAIT_BITS = 6;
  localparam int WAIT_WRITEBACK = 3;
  localparam int WAIT_UNCACHED0 = 4;

  // Tag entry fields
  localparam int TAG_BITS = 19;
  localparam int BIT_VALID = 19;
  localparam int BIT_DIRTY = 20;
  localparam int BIT_LOCK = 21;
  localparam int BIT_PIN = 22;

  // Lookup sources
  localparam logic [2:0] KIND_PORT0 = 3'd0;
  localparam logic [2:0] KIND_PORT1 = 3'd1;
  localparam logic [2:0] KIND_DESCRIPTOR = 3'd2;
  localparam logic [2:0] KIND_MAINTENANCE = 3'd3;
  localparam logic [2:0] KIND_INSTALL = 3'd4;

  // Descriptor operations
  localparam logic [1:0] OP_FETCH = 2'd0;
  localparam logic [1:0] OP_LOCK = 2'd1;
  localparam logic [1:0] OP_PIN = 2'd2;
  localparam logic [1:0] OP_RELEASE = 2'd3;

  // Lookup outcomes
  localparam logic [2:0] OUT_COMMIT = 3'd0;   // the port's response follows down the pipeline
  localparam logic [2:0] OUT_REPLAY = 3'd1;   // same lookup again at once
  localparam logic [2:0] OUT_WAIT = 3'd2;     // again after an event of the wait mask
  localparam logic [2:0] OUT_UNCACHED = 3'd3; // the port access goes to AXI uncached
  localparam logic [2:0] OUT_DONE = 3'd4;     // descriptor line or maintenance set finished
  localparam logic [2:0] OUT_AGAIN = 3'd5;    // maintenance looks at the same set again
  localparam logic [2:0] OUT_HOLD = 3'd6;     // descriptor holding limit
  localparam logic [2:0] OUT_ECC = 3'd7;      // descriptor double-bit tag error

  // MSHR modes
  localparam logic [1:0] MODE_FILL = 2'd0;    // AXI read of the line
  localparam logic [1:0] MODE_ZERO = 2'd1;    // pin of an absent line, banks written with zeros
  localparam logic [1:0] MODE_CLEAN = 2'd2;   // write the line back in place, then rewrite its entry

  // Tag write kinds, for the hazard match and the error injection
  localparam logic [1:0] WRITE_OTHER = 2'd0;
  localparam logic [1:0] WRITE_DIRTY = 2'd1;  // sets only the dirty bit of one way
  localparam logic [1:0] WRITE_SCRUB = 2'd2;  // corrected entries of single-bit errors
  localparam logic [1:0] WRITE_KILL = 2'd3;   // ways with double-bit errors written as zero

  // Descriptor completion status
  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_HOLD = 3'd1;
  localparam logic [2:0] STATUS_RANGE = 3'd2;
  localparam logic [2:0] STATUS_BUS = 3'd3;
  localparam logic [2:0] STATUS_ECC = 3'd4;

  // One lookup as granted by the arbiter
  typedef struct packed {
    logic [2:0]  kind;
    logic        store;
    logic        full;
    logic [2:0]  slot;
    logic [1:0]  op;
    logic [1:0]  mshr;
    logic [1:0]  way;
    logic        write;
    logic [25:0] entry;
    logic [18:0] tag;
    logic [5:0]  index;
    logic        pair;
  } lookup_t;

  // Outcome of a lookup, valid in its compare cycle
  typedef struct packed {
    logic                 valid;
    logic [2:0]           kind;
    logic [2:0]           code;
    logic [WAIT_BITS-1:0] wait_mask;
    logic                 missed;
    logic                 store;
    logic [26:0]          address;
  } result_t;

  // MSHR allocation, valid in the compare cycle
  typedef struct packed {
    logic        valid;
    logic [1:0]  mshr;
    logic [1:0]  mode;
    logic [2:0]  owner;
    logic        half;
    logic [5:0]  index;
    logic [1:0]  way;
    logic [18:0] tag;
    logic        writeback;
    logic [18:0] victim_tag;
    logic        victim_valid;
    logic [25:0] entry;
  } alloc_t;

  function automatic logic [2:0] wrap_increment(input logic [2:0] value);
    return (value == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : value + 3'd1;
  endfunction

endpackage
