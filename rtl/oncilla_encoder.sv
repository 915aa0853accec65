// ==============================================================
// oncilla_encoder.sv  UTF-8 or UTF-16LE bytes of the pass
// ==============================================================

module oncilla_encoder
  import oncilla_pkg::*;
(
  input  logic                         utf16,
  input  logic [PASS_BYTES-1:0]        unit_valid,
  input  logic [PASS_BYTES-1:0][20:0]  unit_code,
  output logic [PASS_BYTES-1:0][7:0]   pass_bytes
);

  // --------------------------------------------------------------
  // Code point to bytes
  // --------------------------------------------------------------

  function automatic logic [2:0] encoded_length(input logic [20:0] code, input logic wide);
    if (code[20:16] != '0) begin
      return 3'd4;
    end
    if (wide) begin
      return 3'd2;
    end
    if (code[15:11] != '0) begin
      return 3'd3;
    end
    if (code[10:7] != '0) begin
      return 3'd2;
    end
    return 3'd1;
  endfunction

  function automatic logic [3:0][7:0] encode(input logic [20:0] code, input logic wide, input logic [2:0] size);
    logic [3:0][7:0] bytes;
    logic [3:0]      plane;
    bytes = '0;
    plane = 4'(code[20:16] - 5'd1);
    if (wide) begin
      if (size == 3'd4) begin
        // surrogate pair, high surrogate first
        bytes[0] = {plane[1:0], code[15:10]};
        bytes[1] = {6'b110110, plane[3:2]};
        bytes[2] = code[7:0];
        bytes[3] = {6'b110111, code[9:8]};
      end else begin
        bytes[0] = code[7:0];
        bytes[1] = code[15:8];
      end
    end else begin
      case (size)
        3'd1: begin
          bytes[0] = {1'b0, code[6:0]};
        end
        3'd2: begin
          bytes[0] = {3'b110, code[10:6]};
          bytes[1] = {2'b10, code[5:0]};
        end
        3'd3: begin
          bytes[0] = {4'b1110, code[15:12]};
          bytes[1] = {2'b10, code[11:6]};
          bytes[2] = {2'b10, code[5:0]};
        end
        default: begin
          bytes[0] = {5'b11110, code[20:18]};
          bytes[1] = {2'b10, code[17:12]};
          bytes[2] = {2'b10, code[11:6]};
          bytes[3] = {2'b10, code[5:0]};
        end
      endcase
    end
    return bytes;
  endfunction

  // --------------------------------------------------------------
  // Bytes at their offsets
  // --------------------------------------------------------------

  logic [PASS_BYTES-1:0][2:0]       size;
  logic [PASS_BYTES-1:0][3:0][7:0]  encoded;

  always_comb begin
    for (int offset = 0; offset < PASS_BYTES; offset++) begin
      size[offset]    = unit_valid[offset] ? encoded_length(unit_code[offset], utf16) : 3'd0;
      encoded[offset] = encode(unit_code[offset], utf16, size[offset]);
    end
    for (int position = 0; position < PASS_BYTES; position++) begin
      pass_bytes[position] = '0;
      for (int part = 0; part < 4; part++) begin
        if (position >= part) begin
          if (size[position - part] > 3'(part)) begin
            pass_bytes[position] = pass_bytes[position] | encoded[position - part][part];
          end
        end
      end
    end
  end

endmodule
