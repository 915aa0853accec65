// ==============================================================
// oncilla_staging.sv  Output pointer, staging and output beats
// ==============================================================

module oncilla_staging
  import oncilla_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        settled,

  // stage 10
  input  logic                        pass_valid,
  input  logic [6:0]                  pass_total,
  input  logic [PASS_BYTES-1:0][7:0]  pass_bytes,
  input  logic                        record_end,
  input  logic                        first_pass,
  input  logic [7:0]                  accept_stamp,
  input  logic                        output_idle,
  input  logic [32:0]                 record_user,
  input  logic [7:0]                  cycle_stamp,

  // output beats
  output logic [1:0]                  wr_valid,
  output logic [1:0][511:0]           wr_data,
  output logic [1:0][6:0]             wr_count,
  output logic [1:0]                  wr_last,
  output logic [32:0]                 wr_user,
  output logic [1:0]                  next_writes
);

  // Flush age. wr_valid comes one cycle after this decision, and a beat 0
  // written with the buffer empty is transferred in the cycle after
  // wr_valid, through the bypass and the output register. The first byte of
  // a beat accepted in cycle A must be transferred by cycle A + 18, so
  // staging is flushed in the first cycle in which it holds a beat's first
  // byte and that beat is 18 - 1 - 1 = 16 cycles old. A flush of a first
  // byte never follows a write in the cycles since the byte came in. The
  // other bytes have no limit: they are flushed once they are as old, in a
  // cycle without a pass in which nothing was written in the cycle before
  // and nothing waits on the output side, so that the flush beat meets no
  // backlog (specification, section 4.6).
  // This assumes accept_stamp holds the value cycle_stamp had in the
  // acceptance cycle.
  localparam logic [7:0] FLUSH_AGE = 8'd16;

  // --------------------------------------------------------------
  // State
  // --------------------------------------------------------------

  // fill is the output pointer, the bytes of the current output beat in
  // staging. While held is set, staging instead holds a record's last beat,
  // written first in the next cycle. A record end can leave 129 or 130
  // bytes (63 in staging and a pass of 66 or 67), three beats, and wr_user
  // serves one record end a cycle, so a record end that meets a held beat
  // is held in turn.
  logic [5:0]                  fill;
  logic                        held;
  logic [6:0]                  held_count;
  logic [32:0]                 held_user;
  logic                        first_held;
  logic [7:0]                  first_stamp;
  logic [7:0]                  oldest;
  logic [BEAT_BYTES-1:0][7:0]  stage_data;

  // --------------------------------------------------------------
  // Rotation into staging
  // --------------------------------------------------------------

  logic [STAGE_BYTES-1:0][7:0] placed;
  logic [STAGE_BYTES-1:0][7:0] merged;

  always_comb begin
    placed = {{(STAGE_BYTES - PASS_BYTES){8'h00}}, pass_bytes};
    placed = placed << {fill, 3'b000};
    merged = placed;
    for (int position = 0; position < BEAT_BYTES; position++) begin
      if (!held && 6'(position) < fill) begin
        merged[position] = merged[position] | stage_data[position];
      end
    end
  end

  // --------------------------------------------------------------
  // Pointer and writes
  // --------------------------------------------------------------

  logic [6:0]  total;
  logic        ending;
  logic [7:0]  remain;
  logic        write0;
  logic        write1;
  logic [6:0]  count0;
  logic [6:0]  count1;
  logic        last0;
  logic        last1;
  logic [32:0] user;
  logic [1:0]  drop;
  logic [7:0]  next_fill;
  logic        next_held;
  logic [6:0]  next_held_count;
  logic        next_first;
  logic [7:0]  next_first_stamp;
  logic [7:0]  next_oldest;
  logic        idle_flush;

  function automatic logic aged(input logic [7:0] now, input logic [7:0] stamp);
    return 8'(now - stamp) >= FLUSH_AGE;
  endfunction

  always_comb begin
    total           = pass_valid ? pass_total : 7'd0;
    ending          = pass_valid & record_end;
    remain          = {2'b00, fill} + {1'b0, total};
    write0          = 1'b0;
    write1          = 1'b0;
    count0          = 7'd64;
    count1          = 7'd64;
    last0           = 1'b0;
    last1           = 1'b0;
    user            = '0;
    drop            = 2'd0;
    next_fill       = 8'd0;
    next_held       = 1'b0;
    next_held_count = 7'd0;
    next_first      = 1'b0;
    next_first_stamp = accept_stamp;
    next_oldest     = accept_stamp;
    idle_flush      = 1'b0;

    if (held) begin
      // fill is zero here, so the pass starts a new record at byte 0
      write0 = 1'b1;
      count0 = held_count;
      last0  = 1'b1;
      user   = held_user;
      if (ending) begin
        // one record end per cycle, so this pass's last beat waits too
        next_held = 1'b1;
        if (total > 7'd64) begin
          write1          = 1'b1;
          drop            = 2'd1;
          next_held_count = total - 7'd64;
        end else begin
          next_held_count = total;
        end
      end else if (total >= 7'd64) begin
        write1    = 1'b1;
        drop      = 2'd1;
        next_fill = {1'b0, total} - 8'd64;
      end else begin
        next_fill  = {1'b0, total};
        next_first = first_pass && total != 7'd0;
        if (next_first && aged(cycle_stamp, accept_stamp)) begin
          write1     = 1'b1;
          count1     = total;
          next_fill  = 8'd0;
          next_first = 1'b0;
        end
      end
    end else if (ending) begin
      write0 = 1'b1;
      if (remain <= 8'd64) begin
        count0 = remain[6:0];
        last0  = 1'b1;
        user   = record_user;
      end else if (remain <= 8'd128) begin
        write1 = 1'b1;
        count1 = 7'(remain - 8'd64);
        last1  = 1'b1;
        user   = record_user;
      end else begin
        // more than two beats: the last one waits a cycle
        write1          = 1'b1;
        drop            = 2'd2;
        next_held       = 1'b1;
        next_held_count = 7'(remain - 8'd128);
      end
    end else if (remain >= 8'd128) begin
      write0    = 1'b1;
      write1    = 1'b1;
      drop      = 2'd2;
      next_fill = remain - 8'd128;
    end else if (remain >= 8'd64) begin
      // the written beat takes every first byte that staging held or
      // this pass brought
      write0    = 1'b1;
      drop      = 2'd1;
      next_fill = remain - 8'd64;
    end else begin
      next_fill        = remain;
      next_first       = first_held || (first_pass && total != 7'd0);
      next_first_stamp = first_held ? first_stamp : accept_stamp;
      next_oldest      = (fill == 6'd0) ? accept_stamp : oldest;
      idle_flush       = remain != 8'd0 && !pass_valid && wr_valid == 2'b00 && output_idle
                      && aged(cycle_stamp, next_oldest);
      if ((next_first && aged(cycle_stamp, next_first_stamp)) || idle_flush) begin
        write0     = 1'b1;
        count0     = remain[6:0];
        next_fill  = 8'd0;
        next_first = 1'b0;
      end
    end
  end

  // the next wr_valid, for the elastic buffer's read choice
  assign next_writes = {write1, write0};

  // --------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      fill     <= '0;
      held     <= 1'b0;
      first_held  <= 1'b0;
      first_stamp <= '0;
      oldest      <= '0;
      wr_valid <= '0;
    end else begin
      fill     <= next_fill[5:0];
      held     <= next_held;
      first_held  <= next_first;
      first_stamp <= next_first_stamp;
      oldest      <= next_oldest;
      wr_valid <= {write1, write0};
    end
  end

  always_ff @(posedge clk) begin
    if (next_held) begin
      held_count <= next_held_count;
      held_user  <= record_user;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_valid || held) begin
      case (drop)
        2'd0: stage_data <= merged[BEAT_BYTES-1:0];
        2'd1: stage_data <= merged[2*BEAT_BYTES-1:BEAT_BYTES];
        default: stage_data <= {{(3 * BEAT_BYTES - STAGE_BYTES){8'h00}}, merged[STAGE_BYTES-1:2*BEAT_BYTES]};
      endcase
    end
  end

  // The enable leaves the flush decision out of the data registers' path.
  always_ff @(posedge clk) begin
    if (pass_valid || held || fill != 6'd0) begin
      wr_data[0] <= held ? stage_data : merged[BEAT_BYTES-1:0];
      wr_data[1] <= held ? merged[BEAT_BYTES-1:0] : merged[2*BEAT_BYTES-1:BEAT_BYTES];
    end
    wr_count[0] <= count0;
    wr_count[1] <= count1;
    wr_last     <= {last1, last0};
    wr_user     <= user;
  end

  always_ff @(posedge clk) begin
    if (!rst && settled && held) begin
      held_starts_record: assert (fill == 6'd0);
    end
    if (!rst && settled) begin
      first_only_staged: assert (!first_held || fill != 6'd0);
    end
  end

endmodule
