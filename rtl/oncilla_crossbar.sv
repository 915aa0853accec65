// ==============================================================
// oncilla_crossbar.sv  Unit per output offset within the window
// ==============================================================

module oncilla_crossbar
  import oncilla_pkg::*;
#(
  parameter int WIDTH = WINDOW
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                settled,

  // stage 8
  input  logic                                shift_valid,
  input  logic [SLOTS-1:0][20:0]              code,
  input  logic [SLOTS-1:0]                    slot_valid,
  input  logic [SLOTS-1:0][$clog2(WIDTH)-1:0] slot_candidate,
  input  logic [6:0]                          window_top,

  // stage 9
  input  logic                                pass_valid,

  // stage 10
  output logic [PASS_BYTES-1:0]               unit_valid,
  output logic [PASS_BYTES-1:0][20:0]         unit_code
);

  // Output offset q takes its unit from positions q to q + WIDTH - 1 of the
  // slot array shifted down by window_top - (WIDTH - 1), and candidate c of
  // q is position q + c. A unit sits in exactly one position, and its own
  // candidate index says which offset takes it.

  localparam int BASE_BITS = $clog2(WIDTH);
  localparam int SPAN      = SLOTS + WIDTH - 1;

  typedef struct packed {
    logic                 valid;
    logic [BASE_BITS-1:0] candidate;
    logic [20:0]          code;
  } entry_t;

  // --------------------------------------------------------------
  // Stage 8: pre-shift
  // --------------------------------------------------------------

  // The base and the candidates are known a stage before the selection,
  // so the shift is done there and stage 9 only decodes and selects.
  entry_t shifted [SPAN];
  entry_t shifted_s9 [SPAN];

  always_comb begin
    entry_t stage [SPAN];
    for (int position = 0; position < SPAN; position++) begin
      stage[position] = '0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      stage[slot + WIDTH - 1].valid     = slot_valid[slot];
      stage[slot + WIDTH - 1].candidate = slot_candidate[slot];
      stage[slot + WIDTH - 1].code      = code[slot];
    end
    for (int level = 0; level < 7; level++) begin
      for (int position = 0; position < SPAN; position++) begin
        if (window_top[level]) begin
          stage[position] = (position + (1 << level) < SPAN) ? stage[position + (1 << level)] : '0;
        end
      end
    end
    shifted = stage;
  end

  always_ff @(posedge clk) begin
    if (shift_valid) begin
      shifted_s9 <= shifted;
    end
  end

  // --------------------------------------------------------------
  // Stage 9: selection
  // --------------------------------------------------------------

  logic [SPAN-1:0][WIDTH-1:0] match;
  logic [PASS_BYTES-1:0]       select_valid;
  logic [PASS_BYTES-1:0][20:0] select_code;

  always_comb begin
    for (int position = 0; position < SPAN; position++) begin
      for (int index = 0; index < WIDTH; index++) begin
        match[position][index] = shifted_s9[position].valid & (shifted_s9[position].candidate == BASE_BITS'(index));
      end
    end
    for (int offset = 0; offset < PASS_BYTES; offset++) begin
      select_valid[offset] = 1'b0;
      select_code[offset]  = '0;
      for (int index = 0; index < WIDTH; index++) begin
        if (offset + index < SPAN) begin
          select_valid[offset] = select_valid[offset] | match[offset + index][index];
          select_code[offset]  = select_code[offset] | ({21{match[offset + index][index]}} & shifted_s9[offset + index].code);
        end
      end
    end
  end

  // every unit lands on an offset of the pass, and no offset takes two
  always_ff @(posedge clk) begin
    if (!rst && settled && pass_valid) begin
      for (int position = 0; position < SPAN; position++) begin
        if (shifted_s9[position].valid) begin
          assert (position >= int'(shifted_s9[position].candidate)
                  && position - int'(shifted_s9[position].candidate) < PASS_BYTES);
        end
      end
      for (int offset = 0; offset < PASS_BYTES; offset++) begin
        logic [WIDTH-1:0] column;
        column = '0;
        for (int index = 0; index < WIDTH; index++) begin
          if (offset + index < SPAN) begin
            column[index] = match[offset + index][index];
          end
        end
        assert ((column & (column - 1'b1)) == '0);
      end
    end
  end

  // unit_valid clears without a pass, so the encoder then gives zero bytes
  always_ff @(posedge clk) begin
    unit_valid <= pass_valid ? select_valid : '0;
    if (pass_valid) begin
      unit_code <= select_code;
    end
  end

endmodule
