// ==============================================================
// oncilla_fold_lane.sv  One fold lane: hash, SRAM, fold apply
// ==============================================================

module oncilla_fold_lane (
  input  logic         clk,
  input  logic         rst,

  // stage 4
  input  logic         lookup_valid,
  input  logic [20:0]  lookup_code,
  input  logic [2:0]   lookup_bound,
  input  logic [3:0]   lookup_index,
  input  logic         utf16,
  input  logic         table_access,
  input  logic         table_write,
  input  logic [7:0]   table_set,
  input  logic [127:0] table_data,

  // stage 6
  output logic         result_valid,
  output logic [3:0]   result_index,
  output logic [20:0]  result_code,
  output logic [127:0] read_data
);

  // --------------------------------------------------------------
  // Lengths
  // --------------------------------------------------------------

  function automatic logic [2:0] utf8_length(input logic [20:0] code);
    if (code[20:16] != '0) begin
      return 3'd4;
    end
    if (code[15:11] != '0) begin
      return 3'd3;
    end
    if (code[10:7] != '0) begin
      return 3'd2;
    end
    return 3'd1;
  endfunction

  // --------------------------------------------------------------
  // Stage 4: set index
  // --------------------------------------------------------------

  localparam logic [10:0][7:0] HASH_COLUMNS = {
    8'h2B, 8'h49, 8'h08, 8'h45, 8'h9D, 8'h4D, 8'h79, 8'h48, 8'h04, 8'hAF, 8'h3B
  };

  logic [7:0] hash;
  logic [7:0] lookup_set;

  always_comb begin
    hash = '0;
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      if (lookup_code[10 + bit_index]) begin
        hash = hash ^ HASH_COLUMNS[bit_index];
      end
    end
    lookup_set = lookup_code[9:2] ^ hash;
  end

  oncilla_fold_ram u_ram (
    .clk        (clk),
    .rst        (rst),
    .access     (lookup_valid | table_access),
    .write      (table_access & table_write),
    .set        (table_access ? table_set : lookup_set),
    .write_data (table_data),
    .read_data  (read_data)
  );

  // --------------------------------------------------------------
  // Stages 5 and 6: request pipeline
  // --------------------------------------------------------------

  logic        valid_s5;
  logic        valid_s6;
  logic [20:0] code_s5;
  logic [20:0] code_s6;
  logic [2:0]  bound_s5;
  logic [2:0]  bound_s6;
  logic [3:0]  index_s5;
  logic [3:0]  index_s6;
  logic        utf16_s5;
  logic        utf16_s6;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s5 <= 1'b0;
      valid_s6 <= 1'b0;
    end else begin
      valid_s5 <= lookup_valid;
      valid_s6 <= valid_s5;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      code_s5  <= lookup_code;
      bound_s5 <= lookup_bound;
      index_s5 <= lookup_index;
      utf16_s5 <= utf16;
    end
    if (valid_s5) begin
      code_s6  <= code_s5;
      bound_s6 <= bound_s5;
      index_s6 <= index_s5;
      utf16_s6 <= utf16_s5;
    end
  end

  // --------------------------------------------------------------
  // Stage 6: way compare and fold
  // --------------------------------------------------------------

  logic [3:0]       hit;
  logic [3:0]       first_hit;
  logic [3:0][20:0] folded;
  logic [3:0]       allowed;
  logic [3:0]       apply;

  // Each way's fold is made while the tags are compared, so the SRAM's
  // read data meets one add and the lowest hit only selects.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      logic surrogate;
      logic too_long;

      hit[way] = read_data[32 * way + 31]
               & (read_data[32 * way + 20 +: 11] == code_s6[20:10])
               & read_data[32 * way + 16 + int'(code_s6[1:0])];

      folded[way] = {code_s6[20:16], code_s6[15:0] + read_data[32 * way +: 16]};
      surrogate   = (folded[way][20:16] == 5'd0) & (folded[way][15:11] == 5'b11011);
      too_long    = ~utf16_s6 & (utf8_length(folded[way]) > bound_s6);
      allowed[way] = ~surrogate & ~too_long;
    end

    // lowest hitting way
    first_hit[0] = hit[0];
    first_hit[1] = hit[1] & ~hit[0];
    first_hit[2] = hit[2] & ~|hit[1:0];
    first_hit[3] = hit[3] & ~|hit[2:0];
    apply = first_hit & allowed;

    result_valid = valid_s6;
    result_index = index_s6;
    result_code  = apply == '0 ? code_s6 : 21'd0;
    for (int way = 0; way < 4; way++) begin
      result_code = result_code | ({21{apply[way]}} & folded[way]);
    end
  end

endmodule
