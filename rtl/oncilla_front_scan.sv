// ==============================================================
// oncilla_front_scan.sv  UTF-8 unit split of one beat
// ==============================================================

module oncilla_front_scan
  import oncilla_pkg::*;
(
  input  logic [511:0]     data,
  input  logic [63:0]      keep,
  input  logic [23:0]      tail,
  input  logic             first,
  input  logic             last,
  output logic [63:0][1:0] start_kind,
  output logic [63:0][1:0] start_length,
  output logic [1:0]       head_kind,
  output logic [1:0]       head_out,
  output logic [1:0]       head_in,
  output logic             head_open
);

  // Bytes -3 to -1 of the record come first, so index e holds byte e - 3.
  localparam int EXTENT = BEAT_BYTES + 3;

  logic [EXTENT-1:0][7:0] byte_x;
  logic [EXTENT-1:0]      ascii_x;
  logic [EXTENT-1:0]      cont_x;
  logic [EXTENT-1:0]      lead_x;
  logic [EXTENT-1:0]      need2_x;
  logic [EXTENT-1:0]      need3_x;
  logic [EXTENT-1:0]      second_x;
  logic [EXTENT-1:0]      third_x;
  logic [EXTENT-1:0]      fourth_x;
  logic [EXTENT+2:0]      accept_x;
  logic [EXTENT+2:0]      keep_x;

  logic [63:0]            accept;
  logic [63:0]            complete;
  logic [63:0]            open_end;
  logic [1:0]             head_need;
  logic [2:0]             head_total;
  logic                   head_complete;
  logic                   head_closed;

  // extended byte array
  always_comb begin
    byte_x[0] = first ? 8'h00 : tail[23:16];
    byte_x[1] = first ? 8'h00 : tail[15:8];
    byte_x[2] = first ? 8'h00 : tail[7:0];
    for (int p = 0; p < BEAT_BYTES; p++) begin
      byte_x[p+3] = data[8*p +: 8];
    end
  end

  // byte classes
  always_comb begin
    for (int e = 0; e < EXTENT; e++) begin
      ascii_x[e] = ~byte_x[e][7];
      cont_x[e]  = byte_x[e][7:6] == 2'b10;
      need2_x[e] = byte_x[e][7:4] == 4'hE || (byte_x[e] >= 8'hF0 && byte_x[e] <= 8'hF4);
      need3_x[e] = byte_x[e] >= 8'hF0 && byte_x[e] <= 8'hF4;
      lead_x[e]  = (byte_x[e] >= 8'hC2 && byte_x[e] <= 8'hDF) || need2_x[e];
    end
  end

  // second, third and fourth bytes of a sequence
  always_comb begin
    second_x[0] = 1'b0;
    for (int e = 1; e < EXTENT; e++) begin
      case (byte_x[e-1])
        8'hE0:   second_x[e] = byte_x[e][7:5] == 3'b101;
        8'hED:   second_x[e] = byte_x[e][7:5] == 3'b100;
        8'hF0:   second_x[e] = cont_x[e] && byte_x[e][5:4] != 2'b00;
        8'hF4:   second_x[e] = byte_x[e][7:4] == 4'h8;
        default: second_x[e] = cont_x[e] && lead_x[e-1];
      endcase
    end
    third_x[0] = 1'b0;
    third_x[1] = 1'b0;
    for (int e = 2; e < EXTENT; e++) begin
      third_x[e] = cont_x[e] && second_x[e-1] && need2_x[e-2];
    end
    fourth_x[0] = 1'b0;
    fourth_x[1] = 1'b0;
    fourth_x[2] = 1'b0;
    for (int e = 3; e < EXTENT; e++) begin
      fourth_x[e] = cont_x[e] && third_x[e-1] && need3_x[e-3];
    end
  end

  // accepted continuation bytes
  always_comb begin
    keep_x = '0;
    accept_x = '0;
    for (int p = 0; p < BEAT_BYTES; p++) begin
      keep_x[p+3] = keep[p];
      accept_x[p+3] = keep[p] && (second_x[p+3] || third_x[p+3] || fourth_x[p+3]);
      accept[p] = accept_x[p+3];
    end
  end

  // unit carried in from the previous beat
  always_comb begin
    head_open = !first && (lead_x[2] || (second_x[2] && need2_x[1]) || third_x[2] && need3_x[0]);
    if (lead_x[2]) begin
      head_out = 2'd1;
      head_need = need3_x[2] ? 2'd3 : need2_x[2] ? 2'd2 : 2'd1;
    end else if (second_x[2] && need2_x[1]) begin
      head_out = 2'd2;
      head_need = need3_x[1] ? 2'd3 : 2'd2;
    end else begin
      head_out = 2'd3;
      head_need = 2'd3;
    end
    if (!accept[0]) begin
      head_in = 2'd0;
    end else if (!accept[1]) begin
      head_in = 2'd1;
    end else if (!accept[2]) begin
      head_in = 2'd2;
    end else begin
      head_in = 2'd3;
    end
    head_total = {1'b0, head_out} + {1'b0, head_in};
    head_complete = head_total == {1'b0, head_need} + 3'd1;
    head_closed = keep_x[7'(head_in) + 7'd3] || last;
    if (!head_open) begin
      head_kind = KIND_NONE;
    end else if (head_complete) begin
      head_kind = KIND_CHAR;
    end else if (head_closed) begin
      head_kind = KIND_BAD;
    end else begin
      head_kind = KIND_NONE;
    end
  end

  // units that start in the beat
  always_comb begin
    for (int p = 0; p < BEAT_BYTES; p++) begin
      complete[p] = (lead_x[p+3] && !need2_x[p+3] && accept_x[p+4])
                 || (need2_x[p+3] && !need3_x[p+3] && keep_x[p+5] && third_x[p+5])
                 || (need3_x[p+3] && keep_x[p+6] && fourth_x[p+6]);
      open_end[p] = lead_x[p+3] && !complete[p]
                 && (!keep_x[p+4] || (accept_x[p+4] && (!keep_x[p+5] || (accept_x[p+5] && !keep_x[p+6]))));
      start_length[p] = 2'd0;
      if (!keep[p] || accept[p]) begin
        start_kind[p] = KIND_NONE;
      end else if (ascii_x[p+3]) begin
        start_kind[p] = KIND_ASCII;
      end else if (complete[p]) begin
        start_kind[p] = KIND_CHAR;
        start_length[p] = need3_x[p+3] ? 2'd3 : need2_x[p+3] ? 2'd2 : 2'd1;
      end else if (open_end[p] && !last) begin
        start_kind[p] = KIND_NONE;
      end else begin
        start_kind[p] = KIND_BAD;
        if (lead_x[p+3] && accept_x[p+4]) begin
          start_length[p] = accept_x[p+5] ? 2'd2 : 2'd1;
        end
      end
    end
  end

endmodule
