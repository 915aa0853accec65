// ==============================================================
// oncilla_front_bound.sv  Bound length of every slot
// ==============================================================

module oncilla_front_bound
  import oncilla_pkg::*;
(
  input  logic [SLOTS-1:0][2:0] form,
  input  logic                  fold,
  input  logic                  utf16,
  output logic [SLOTS-1:0][2:0] bound
);

  always_comb begin
    for (int u = 0; u < SLOTS; u++) begin
      case (form[u])
        3'b001:  bound[u] = utf16 ? 3'd2 : 3'd1;
        3'b011:  bound[u] = utf16 ? 3'd2 : 3'd3;
        3'b100:  bound[u] = utf16 ? 3'd2 : (fold ? 3'd3 : 3'd2);
        3'b101:  bound[u] = 3'd2;
        3'b110:  bound[u] = utf16 ? 3'd2 : 3'd3;
        3'b111:  bound[u] = 3'd4;
        default: bound[u] = 3'd0;
      endcase
    end
  end

endmodule
