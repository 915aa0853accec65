// ==============================================================
// oncilla_front_estimate.sv  Pass estimate of one beat
// ==============================================================

module oncilla_front_estimate
  import oncilla_pkg::*;
(
  input  logic [511:0]     data,
  input  logic [63:0]      keep,
  input  logic [7:0]       tail_last,
  input  logic             first,
  input  logic             fold,
  input  logic             utf16,
  input  logic [63:0][1:0] start_kind,
  input  logic [1:0]       head_kind,
  input  logic             head_open,
  input  logic [LANES-1:0][5:0] lane_bound,
  input  logic [LANES-1:0][4:0] lane_swing,
  input  logic [1:0]       half_swing,
  output logic             one,
  output logic [3:0]       estimate
);

  localparam int LANE_BYTES = BEAT_BYTES / LANES;

  // The estimate is 1 for a beat proven to fit one pass, and otherwise
  // max(L, 1) plus the most segments that the byte and window limits can
  // close. Such a segment spans at least 16 slots in UTF-8 and 32 in
  // UTF-16LE, so n kept bytes and a carried unit allow (n + c - 1) / 16 or
  // (n + c - 1) / 32 of them. A beat whose halves together fit one segment
  // closes none, and a beat without rank stops whose halves each fit one
  // takes two passes at most. The halves are sums of four lane totals, so
  // the estimate stays within the cycle.

  logic [63:0]           lead;
  logic [63:0]           follow;
  logic [63:0]           whole;
  logic [63:0]           growth_start;
  logic                  growth_head;
  logic                  growth_any;
  logic                  bad_any;
  logic [LANES-1:0][3:0] lane_chars;
  logic [LANES-1:0]      lane_many;
  logic [5:2]            chars_above;
  logic [2:0]            lookups;
  logic [2:0]            cuts;
  logic                  lanes_single;
  logic                  single;
  logic [7:0]            bound_low;
  logic [7:0]            bound_high;
  logic [6:0]            swing_low;
  logic [6:0]            swing_high;
  logic                  halves_fit;
  logic                  whole_fit;

  // character units by their lead and first continuation byte
  always_comb begin
    for (int p = 0; p < BEAT_BYTES; p++) begin
      logic [7:0] value;
      logic [7:0] next;
      value = data[8*p +: 8];
      next = p < BEAT_BYTES - 1 ? data[(8*p+8) % 512 +: 8] : 8'h00;
      lead[p] = value >= 8'hC2 && value <= 8'hF4;
      follow[p] = p < BEAT_BYTES - 1 && next[7:6] == 2'b10;
      if (value >= 8'hF0) begin
        whole[p] = p < BEAT_BYTES - 3 && keep[(p + 3) % BEAT_BYTES];
      end else if (value >= 8'hE0) begin
        whole[p] = p < BEAT_BYTES - 2 && keep[(p + 2) % BEAT_BYTES];
      end else begin
        whole[p] = p < BEAT_BYTES - 1 && keep[(p + 1) % BEAT_BYTES];
      end
      growth_start[p] = p < BEAT_BYTES - 1 && keep[(p + 1) % BEAT_BYTES] && value == 8'hC8
                     && (next == 8'hBA || next == 8'hBE);
    end
  end

  // per lane, with the carried unit in lane 0
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_chars[lane] = {3'd0, lane == 0 && head_open};
      for (int k = 0; k < LANE_BYTES; k++) begin
        lane_chars[lane] = lane_chars[lane] + {3'd0, lead[8*lane+k] && follow[8*lane+k] && whole[8*lane+k]};
      end
      lane_many[lane] = lane_chars[lane] > 4'd1;
    end
    lanes_single = lane_many == '0;
  end

  // largest lane count, from a thermometer
  always_comb begin
    for (int level = 2; level <= 5; level++) begin
      chars_above[level] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        chars_above[level] = chars_above[level] || lane_chars[lane] >= 4'(level);
      end
    end
    lookups = 3'd1 + 3'(chars_above[2]) + 3'(chars_above[3]) + 3'(chars_above[4]) + 3'(chars_above[5]);
    if (!fold) begin
      lookups = 3'd1;
    end
  end

  // errors and lengthening folds
  always_comb begin
    bad_any = head_kind == KIND_BAD;
    for (int p = 0; p < BEAT_BYTES; p++) begin
      bad_any = bad_any || start_kind[p] == KIND_BAD;
    end
    growth_head = !first && tail_last == 8'hC8 && keep[0] && (data[7:0] == 8'hBA || data[7:0] == 8'hBE);
    growth_any = growth_head || growth_start != '0;
  end

  // segments that a limit can close
  always_comb begin
    if (!utf16) begin
      cuts = 3'(keep[15]) + 3'(keep[31]) + 3'(keep[47]) + 3'(keep[63]);
    end else if (head_open) begin
      cuts = 3'(keep[31]) + 3'(keep[63]);
    end else begin
      cuts = 3'(keep[32]);
    end
  end

  // halves of the beat, slots 0 to 32 and 33 to 64
  assign bound_low  = (8'(lane_bound[0]) + 8'(lane_bound[1])) + (8'(lane_bound[2]) + 8'(lane_bound[3]));
  assign bound_high = (8'(lane_bound[4]) + 8'(lane_bound[5])) + (8'(lane_bound[6]) + 8'(lane_bound[7]));
  assign swing_low  = (7'(lane_swing[0]) + 7'(lane_swing[1])) + (7'(lane_swing[2]) + 7'(lane_swing[3]));
  assign swing_high = (7'(lane_swing[4]) + 7'(lane_swing[5])) + (7'(lane_swing[6]) + 7'(lane_swing[7]));

  // The swing that slot 33 holds belongs to the lower half's last unit.
  assign halves_fit = bound_low <= 8'd67 && swing_low <= 7'd31
                   && bound_high <= 8'd67 && swing_high <= 7'd31 + 7'(half_swing);
  assign whole_fit  = bound_low <= 8'd33 && swing_low <= 7'd15
                   && bound_high <= 8'd34 && swing_high <= 7'd16;

  // Well-formed UTF-8 with at most one lookup unit a lane and no
  // lengthening fold fits one segment (67 bytes, spread of 26 at most).
  assign single = !utf16 && !bad_any && (!fold || (lanes_single && !growth_any));

  always_comb begin
    if (single) begin
      estimate = 4'd1;
    end else if (whole_fit) begin
      estimate = {1'b0, lookups};
    end else if (lookups == 3'd1 && halves_fit && cuts != 3'd0) begin
      estimate = 4'd2;
    end else begin
      estimate = {1'b0, lookups} + {1'b0, cuts};
    end
  end

  // The last count proves one pass for a short beat, with one term for
  // each encoding (section 4.6): in UTF-8 at most 15 kept bytes, whose
  // units count at most 52 bytes; in UTF-16LE at most 32 kept bytes with
  // no unit carried in, or 31 with one, which count at most 64. Either
  // beat's hold is 1 too.
  assign one = single || (!utf16 && (!fold || !chars_above[2]) && cuts == 3'd0)
                      || (utf16 && (!fold || !chars_above[2]) && cuts == 3'd0);

endmodule
