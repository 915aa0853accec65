// ==============================================================
// oncilla_back_window.sv  Crossbar window base from bound lengths
// ==============================================================

module oncilla_back_window
  import oncilla_pkg::*;
#(
  parameter int WIDTH = WINDOW
) (
  input  logic                       clk,
  input  logic                       pass_valid,
  input  pass_t                      pass,
  input  unit_t [SLOTS-1:0]          units,
  output logic [$clog2(WIDTH)-1:0]   first_candidate,
  output logic [6:0]                 window_top
);

  // The base is the largest d(u) + r(u) of the segment, the upper limit of
  // every real shift. The segment rule keeps every real shift within the
  // WIDTH values below it, and the base is known from the bound lengths
  // alone, so this tree runs from stage 4 to 7 beside the fold lookup.

  localparam int BASE_BITS = $clog2(WIDTH);
  localparam int LEAVES    = 128;

  typedef struct packed {
    logic       used;
    logic [8:0] peak;
    logic [6:0] sum;
  } node_t;

  // peak: largest (slot - sum of minimum lengths before it) over the
  // node's units, relative to the node's first slot
  function automatic node_t combine(input node_t low, input node_t high, input int size);
    node_t      result;
    logic [8:0] shifted;
    shifted     = high.peak + 9'(size) - {2'b00, low.sum};
    result.used = low.used | high.used;
    result.sum  = low.sum + high.sum;
    if (!high.used) begin
      result.peak = low.peak;
    end else if (!low.used) begin
      result.peak = shifted;
    end else if ($signed(shifted) > $signed(low.peak)) begin
      result.peak = shifted;
    end else begin
      result.peak = low.peak;
    end
    return result;
  endfunction

  // Two levels at once. Both peaks that each lower pair can choose are
  // carried into the upper compare, so the lower compares only select and
  // the adds and compares of both levels run side by side.
  function automatic node_t combine_two(input node_t first_low, input node_t first_high,
                                        input node_t second_low, input node_t second_high,
                                        input int size);
    node_t           result;
    logic [6:0]      low_sum;
    logic [8:0]      low_shifted;
    logic [8:0]      high_shifted;
    logic            low_pick;
    logic            high_pick;
    logic            low_used;
    logic            high_used;
    logic [1:0][8:0] upper;
    logic [1:0][1:0] above;

    low_shifted  = first_high.peak + 9'(size) - {2'b00, first_low.sum};
    high_shifted = second_high.peak + 9'(size) - {2'b00, second_low.sum};
    low_pick     = first_high.used & (!first_low.used | ($signed(low_shifted) > $signed(first_low.peak)));
    high_pick    = second_high.used & (!second_low.used | ($signed(high_shifted) > $signed(second_low.peak)));
    low_used     = first_low.used | first_high.used;
    high_used    = second_low.used | second_high.used;
    low_sum      = first_low.sum + first_high.sum;

    upper[0] = second_low.peak + 9'(2 * size) - {2'b00, low_sum};
    upper[1] = second_high.peak + 9'(3 * size) - {2'b00, second_low.sum} - {2'b00, low_sum};
    for (int high = 0; high < 2; high++) begin
      above[high][0] = $signed(upper[high]) > $signed(first_low.peak);
      above[high][1] = $signed(upper[high]) > $signed(low_shifted);
    end

    result.used = low_used | high_used;
    result.sum  = low_sum + second_low.sum + second_high.sum;
    if (high_used && (!low_used || above[high_pick][low_pick])) begin
      result.peak = upper[high_pick];
    end else begin
      result.peak = low_pick ? low_shifted : first_low.peak;
    end
    return result;
  endfunction

  // --------------------------------------------------------------
  // Stage 4: leaves and two levels
  // --------------------------------------------------------------

  node_t leaf [LEAVES];
  node_t level1 [64];
  node_t level2 [32];

  always_comb begin
    for (int slot = 0; slot < LEAVES; slot++) begin
      leaf[slot] = '0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [2:0] minimum;
      logic       in_segment;
      in_segment = pass.place
                 & (units[slot].kind != KIND_NONE)
                 & (7'(slot) >= pass.segment_first)
                 & (7'(slot) <= pass.segment_last);
      // a lookup unit may shrink to one byte in UTF-8, U+023A and U+023E too
      if (units[slot].lookup && !pass.record.utf16) begin
        minimum = 3'd1;
      end else begin
        minimum = units[slot].bound;
      end
      leaf[slot].used = in_segment;
      leaf[slot].sum  = in_segment ? {4'd0, minimum} : 7'd0;
    end
    // Every unit's minimum length is at least one byte, so the lower unit of
    // a pair always has the larger term, and the first level needs no compare.
    for (int node = 0; node < 64; node++) begin
      level1[node].used = leaf[2 * node].used | leaf[2 * node + 1].used;
      level1[node].sum  = leaf[2 * node].sum + leaf[2 * node + 1].sum;
      level1[node].peak = leaf[2 * node].used ? 9'd0 : 9'd1;
    end
    for (int node = 0; node < 32; node++) begin
      level2[node] = combine(level1[2 * node], level1[2 * node + 1], 2);
    end
  end

  node_t      level2_s5 [32];
  logic [6:0] first_s5;

  always_ff @(posedge clk) begin
    if (pass_valid) begin
      level2_s5 <= level2;
      first_s5  <= pass.segment_first;
    end
  end

  // --------------------------------------------------------------
  // Stage 5: two levels
  // --------------------------------------------------------------

  node_t level4 [8];

  always_comb begin
    for (int node = 0; node < 8; node++) begin
      level4[node] = combine_two(level2_s5[4 * node], level2_s5[4 * node + 1],
                                 level2_s5[4 * node + 2], level2_s5[4 * node + 3], 4);
    end
  end

  node_t      level4_s6 [8];
  logic [6:0] first_s6;

  always_ff @(posedge clk) begin
    level4_s6 <= level4;
    first_s6  <= first_s5;
  end

  // --------------------------------------------------------------
  // Stage 6: two levels
  // --------------------------------------------------------------

  node_t level6 [2];

  always_comb begin
    for (int node = 0; node < 2; node++) begin
      level6[node] = combine_two(level4_s6[4 * node], level4_s6[4 * node + 1],
                                 level4_s6[4 * node + 2], level4_s6[4 * node + 3], 16);
    end
  end

  node_t                level6_s7 [2];
  logic [6:0]           first_s7;
  logic [BASE_BITS-1:0] reach_s7;

  // reach: the candidate's constant part, WIDTH - 1 + first, made a stage
  // early from a register so that stage 7 only adds the peak terms
  always_ff @(posedge clk) begin
    level6_s7 <= level6;
    first_s7  <= first_s6;
    reach_s7  <= BASE_BITS'(7'(WIDTH - 1) + first_s6);
  end

  // --------------------------------------------------------------
  // Stage 7: root and base
  // --------------------------------------------------------------

  // The first unit's own term is its slot, so the root peak is never below
  // the segment's first slot, and it is the slot sum first + B itself.
  //
  // The candidate is WIDTH - 1 - top + first in BASE_BITS bits. Both
  // values that the root can take are turned into candidates beside the
  // compare, so the compare only selects. The root's size, 64, is a
  // multiple of 2 ** BASE_BITS, so it drops out of the shifted candidate.
  node_t                root;
  logic [6:0]           top;
  logic [8:0]           shifted;
  logic                 pick;
  logic [BASE_BITS-1:0] shift_candidate;
  logic [BASE_BITS-1:0] low_candidate;
  logic [BASE_BITS-1:0] candidate;

  if (BASE_BITS > 6) begin : g_window_too_wide
    $error("oncilla_back_window: the root size must be a multiple of 2 ** BASE_BITS");
  end

  always_comb begin
    root            = combine(level6_s7[0], level6_s7[1], 64);
    top             = root.used ? root.peak[6:0] : first_s7;
    shifted         = level6_s7[1].peak + 9'd64 - {2'b00, level6_s7[0].sum};
    pick            = level6_s7[1].used
                    & (!level6_s7[0].used | ($signed(shifted) > $signed(level6_s7[0].peak)));
    shift_candidate = reach_s7 + BASE_BITS'(level6_s7[0].sum) - BASE_BITS'(level6_s7[1].peak);
    low_candidate   = reach_s7 - BASE_BITS'(level6_s7[0].peak);
    if (!root.used) begin
      candidate = BASE_BITS'(WIDTH - 1);
    end else if (pick) begin
      candidate = shift_candidate;
    end else begin
      candidate = low_candidate;
    end
  end

  always_ff @(posedge clk) begin
    window_top      <= top;
    first_candidate <= candidate;
  end

endmodule
