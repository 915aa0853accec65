// ==============================================================
// oncilla_pkg.sv  Shared sizes and pipeline bundles
// ==============================================================

package oncilla_pkg;

  // sizes
  localparam int BEAT_BYTES   = 64;
  localparam int SLOTS        = 65;
  localparam int LANES        = 8;
  localparam int WINDOW       = 32;
  localparam int PASS_BYTES   = 67;
  localparam int STAGE_BYTES  = 131;
  localparam int BUFFER_BEATS = 128;
  localparam int RECORD_SLOTS = 32;

  // unit kinds
  localparam logic [1:0] KIND_NONE  = 2'd0;
  localparam logic [1:0] KIND_ASCII = 2'd1;
  localparam logic [1:0] KIND_CHAR  = 2'd2;
  localparam logic [1:0] KIND_BAD   = 2'd3;

  // one unit of a beat, by slot
  typedef struct packed {
    logic [1:0]  kind;
    logic        lookup;
    logic [2:0]  bound;
    logic [20:0] code;
  } unit_t;

  // record sideband that travels with a beat
  typedef struct packed {
    logic        first;
    logic        last;
    logic        fold;
    logic        utf16;
    logic        error;
    logic [31:0] error_offset;
  } record_t;

  // one pass issued by the decoder
  typedef struct packed {
    logic                    lookup;
    logic [LANES-1:0]        lookup_valid;
    logic [LANES-1:0][6:0]   lookup_slot;
    logic                    place;
    logic [6:0]              segment_first;
    logic [6:0]              segment_last;
    logic                    beat_first_pass;
    logic                    beat_last_pass;
    logic [7:0]              accept_stamp;
    record_t                 record;
  } pass_t;

  // table access from the register block
  typedef struct packed {
    logic             write;
    logic [LANES-1:0] lanes;
    logic [7:0]       set;
    logic [127:0]     data;
  } table_cmd_t;

endpackage
