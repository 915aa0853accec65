// ==============================================================
// oncilla_elastic_buffer.sv  128-beat output buffer in four SRAMs
// ==============================================================

module oncilla_elastic_buffer import oncilla_pkg::*; (
  input                     clk,
  input                     rst,

  // staging writes, beat 0 older
  input        [1:0]        wr_valid,
  input        [1:0][511:0] wr_data,
  input        [1:0][6:0]   wr_count,
  input        [1:0]        wr_last,
  input        [32:0]       wr_user,
  input        [1:0]        next_writes,

  // output side
  input        [1:0]        out_room,
  output logic              land_valid,
  output logic [511:0]      land_data,
  output logic [6:0]        land_count,
  output logic              land_last,
  output logic [32:0]       land_user,

  // status
  output logic [7:0]        buffer_free,
  output logic              buffer_busy
);

  localparam int ENTRIES = BUFFER_BEATS;

  // --------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------

  logic [6:0]        write_entry;
  logic [7:0]        used;
  logic              bypass;
  logic [1:0]        keep_valid;
  logic [1:0]        write_count;
  logic              older_index;
  logic [1:0]        pair_write;
  logic [1:0][6:0]   pair_entry;
  logic [1:0][511:0] pair_data;
  logic [1:0][6:0]   pair_count;
  logic [1:0]        pair_last;
  logic              record_push;

  // beats kept here, without a bypassed beat 0
  assign keep_valid  = {wr_valid[1], wr_valid[0] & ~bypass};
  assign older_index = ~keep_valid[0];
  assign write_count = rst ? 2'd0 : 2'(keep_valid[0]) + 2'(keep_valid[1]);
  assign record_push = ~rst & |(keep_valid & wr_last);

  // Beat n goes to pair n mod 2, so two beats in a cycle always take
  // both pairs.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (write_entry[0] == 1'(p)) begin
        pair_write[p] = (write_count != 2'd0);
        pair_entry[p] = write_entry;
        pair_data[p]  = wr_data[older_index];
        pair_count[p] = wr_count[older_index];
        pair_last[p]  = wr_last[older_index];
      end else begin
        pair_write[p] = (write_count == 2'd2);
        pair_entry[p] = write_entry + 7'd1;
        pair_data[p]  = wr_data[1];
        pair_count[p] = wr_count[1];
        pair_last[p]  = wr_last[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_entry <= '0;
    end else begin
      write_entry <= write_entry + 7'(write_count);
    end
  end

  // beat sideband, one bank for each pair
  logic [1:0][ENTRIES/2-1:0][6:0] entry_count;
  logic [1:0][ENTRIES/2-1:0]      entry_last;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (pair_write[p]) begin
        entry_count[p][pair_entry[p][6:1]] <= pair_count[p];
        entry_last[p][pair_entry[p][6:1]]  <= pair_last[p];
      end
    end
  end

  // --------------------------------------------------------------
  // Record FIFO
  // --------------------------------------------------------------

  logic [RECORD_SLOTS-1:0][32:0] record_user;
  logic [4:0]                    record_head;
  logic [4:0]                    record_tail;
  logic                          record_pop;

  always_ff @(posedge clk) begin
    if (record_push) begin
      record_user[record_tail] <= wr_user;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_head <= '0;
      record_tail <= '0;
    end else begin
      record_head <= record_head + 5'(record_pop);
      record_tail <= record_tail + 5'(record_push);
    end
  end

  // --------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------

  logic [6:0]       read_entry;
  logic             read_pair;
  logic             waiting;
  logic [1:0]       forward_full;
  logic [1:0][5:0]  forward_entry;
  logic             forward;
  logic             read_ready;
  logic             next_pair;
  logic             next_hit;
  logic             read_issue;
  logic             forward_next;
  logic [1:0][5:0]  pair_index;
  logic [1:0]       pair_match;
  logic [1:0][6:0]  pair_count_out;
  logic [1:0]       pair_last_out;
  logic             ahead_next_hit;
  logic             read_ahead;
  logic             read_any;
  logic             read_sel_pair;
  logic             buffer_land;
  logic [1:0]       in_flight;

  // read pipeline: address to the macro, then data from it
  logic             access_valid;
  logic             access_pair;
  logic [6:0]       access_count;
  logic             access_last;
  logic             data_valid;
  logic             data_pair;
  logic [6:0]       data_count;
  logic             data_last;

  assign read_pair = read_entry[0];

  // The oldest waiting beat and the one after it lie on different pairs,
  // at one index of each: the even pair's is one more when the oldest beat
  // is odd. Both pairs' sideband and write registers are looked up there.
  assign pair_index[0] = read_entry[6:1] + 6'(read_entry[0]);
  assign pair_index[1] = read_entry[6:1];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pair_match[p]     = forward_full[p] & (forward_entry[p] == pair_index[p]);
      pair_count_out[p] = entry_count[p][pair_index[p]];
      pair_last_out[p]  = entry_last[p][pair_index[p]];
    end
  end

  assign waiting   = (used != 8'd0);
  assign in_flight = 2'(access_valid) + 2'(data_valid);

  // With the buffer drained and the output queue empty, beat 0 lands in
  // the cycle it is written, so the output register can take it at
  // once. The choice rests on registers only, to keep out_tready off
  // the landing path.
  assign bypass = ~waiting
                & ~access_valid
                & ~data_valid
                & (out_room == 2'd3);

  // A beat still in its pair's write register goes straight to the
  // output side, but only with no read in flight, to keep the order.
  assign forward = waiting
                 & pair_match[read_pair]
                 & ~access_valid
                 & ~data_valid
                 & (out_room != 2'd0);

  // Reads go only where the output side can take every beat in flight.
  // A write that meets the read on its pair waits a cycle in its write
  // register. The read waits instead when staging writes that pair in
  // the next cycle, which would overwrite the register.
  assign read_ready = waiting
                    & ~forward
                    & ({1'b0, in_flight} < {1'b0, out_room});

  // A read also waits when its beat, still in its write register, can be
  // forwarded in the next cycle, once the last read in flight has landed:
  // it then lands a cycle before the read would.
  assign next_pair    = write_entry[0] ^ write_count[0];
  assign next_hit     = next_writes[1] | (next_writes[0] & (next_pair == read_pair));
  assign forward_next = pair_match[read_pair]
                      & ~pair_write[read_pair]
                      & ~access_valid
                      & data_valid;
  assign read_issue   = read_ready & ~(pair_write[read_pair] & next_hit) & ~forward_next;

  // In a cycle with a forward, the beat after it is read at once when it
  // will not be in its write register in the next cycle, so that the
  // change from forwards to reads costs one landing cycle, not two. The
  // read takes the other pair, under the same rules as a read alone.
  assign ahead_next_hit = next_writes[1] | (next_writes[0] & (next_pair != read_pair));
  assign read_ahead     = forward
                        & (used[7:1] != 7'd0)
                        & ~(pair_match[~read_pair] & ~pair_write[~read_pair])
                        & ~pending[~read_pair]
                        & ~(pair_write[~read_pair] & ahead_next_hit)
                        & (out_room[1] == 1'b1);

  assign read_any       = read_issue | read_ahead;
  assign read_sel_pair  = read_ahead ? ~read_pair : read_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_entry <= '0;
      used       <= '0;
    end else begin
      read_entry <= read_entry + 7'(forward) + 7'(read_any);
      used       <= used + 8'(write_count) - 8'(forward) - 8'(read_any);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_free <= 8'(ENTRIES);
    end else begin
      buffer_free <= 8'(ENTRIES) - (used + 8'(write_count) - 8'(forward) - 8'(read_any));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      data_valid   <= 1'b0;
    end else begin
      access_valid <= read_any;
      data_valid   <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_any) begin
      access_pair  <= read_sel_pair;
      access_count <= pair_count_out[read_sel_pair];
      access_last  <= pair_last_out[read_sel_pair];
    end
    if (access_valid) begin
      data_pair  <= access_pair;
      data_count <= access_count;
      data_last  <= access_last;
    end
  end

  assign buffer_busy = waiting | access_valid | data_valid;

  // --------------------------------------------------------------
  // Macro pairs
  // --------------------------------------------------------------

  logic [1:0]        macro_enable;
  logic [1:0]        macro_write;
  logic [1:0][5:0]   macro_address;
  logic [1:0][511:0] macro_wdata;
  logic [1:0][511:0] macro_rdata;
  logic [1:0]        pair_read;
  logic [1:0]        defer;
  logic [1:0]        pending;

  // A read and a write on one pair defer the write. Its data and entry
  // wait in macro_wdata and forward_entry, and it takes the pair in the
  // next cycle, in which the read goes to the other pair.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pair_read[p] = read_any & (read_sel_pair == 1'(p));
      defer[p]     = pair_read[p] & pair_write[p];
    end
  end

  // Macro inputs come straight from these registers.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst) begin
        macro_enable[p] <= 1'b0;
        macro_write[p]  <= 1'b0;
        pending[p]      <= 1'b0;
      end else begin
        macro_enable[p] <= pending[p] | pair_write[p] | pair_read[p];
        macro_write[p]  <= pending[p] | (pair_write[p] & ~pair_read[p]);
        pending[p]      <= defer[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (pair_write[p]) begin
        macro_wdata[p] <= pair_data[p];
      end
      if (pending[p]) begin
        macro_address[p] <= forward_entry[p];
      end else if (pair_read[p]) begin
        macro_address[p] <= pair_index[p];
      end else if (pair_write[p]) begin
        macro_address[p] <= pair_entry[p][6:1];
      end
    end
  end

  // write register contents
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst) begin
        forward_full[p] <= 1'b0;
      end else if (pair_write[p]) begin
        forward_full[p] <= 1'b1;
      end
      if (pair_write[p]) begin
        forward_entry[p] <= pair_entry[p][6:1];
      end
    end
  end

  oncilla_buffer_ram u_ram_even_low (
    .rd_out  (macro_rdata[0][255:0]),
    .addr_in (macro_address[0]),
    .we_in   (macro_write[0]),
    .wd_in   (macro_wdata[0][255:0]),
    .clk     (clk),
    .ce_in   (macro_enable[0])
  );

  oncilla_buffer_ram u_ram_even_high (
    .rd_out  (macro_rdata[0][511:256]),
    .addr_in (macro_address[0]),
    .we_in   (macro_write[0]),
    .wd_in   (macro_wdata[0][511:256]),
    .clk     (clk),
    .ce_in   (macro_enable[0])
  );

  oncilla_buffer_ram u_ram_odd_low (
    .rd_out  (macro_rdata[1][255:0]),
    .addr_in (macro_address[1]),
    .we_in   (macro_write[1]),
    .wd_in   (macro_wdata[1][255:0]),
    .clk     (clk),
    .ce_in   (macro_enable[1])
  );

  oncilla_buffer_ram u_ram_odd_high (
    .rd_out  (macro_rdata[1][511:256]),
    .addr_in (macro_address[1]),
    .we_in   (macro_write[1]),
    .wd_in   (macro_wdata[1][511:256]),
    .clk     (clk),
    .ce_in   (macro_enable[1])
  );

  // --------------------------------------------------------------
  // Landing beat
  // --------------------------------------------------------------

  // A bypassed beat finds the record FIFO empty, so it takes wr_user.
  always_comb begin
    if (bypass) begin
      land_data  = wr_data[0];
      land_count = wr_count[0];
      land_last  = wr_last[0];
      land_user  = wr_last[0] ? wr_user : 33'd0;
    end else if (data_valid) begin
      land_data  = macro_rdata[data_pair];
      land_count = data_count;
      land_last  = data_last;
      land_user  = data_last ? record_user[record_head] : 33'd0;
    end else begin
      land_data  = macro_wdata[read_pair];
      land_count = pair_count_out[read_pair];
      land_last  = pair_last_out[read_pair];
      land_user  = land_last ? record_user[record_head] : 33'd0;
    end
  end

  assign buffer_land = data_valid | forward;
  assign land_valid  = buffer_land | (bypass & wr_valid[0]);
  assign record_pop  = buffer_land & land_last;

  // --------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------

  logic [5:0] records;

  always_ff @(posedge clk) begin
    if (rst) begin
      records <= '0;
    end else begin
      records <= records + 6'(record_push) - 6'(record_pop);
    end
  end

  // Counts and pointers move together from a reset, and an all-ones
  // power-up leaves them apart, so the checks wait until they agree.
  logic settled;

  assign settled = (used[6:0] == 7'(write_entry - read_entry))
                 & (records[4:0] == 5'(record_tail - record_head));

  always_ff @(posedge clk) begin
    if (!rst && settled) begin
      assert (9'(used) + 9'(write_count) <= 9'(ENTRIES));
      assert (!(record_push && records == 6'(RECORD_SLOTS) && !record_pop));
      assert (!(record_pop && records == 6'd0));
      assert (!(wr_valid == 2'b11 && wr_last == 2'b11));
      assert (!(bypass && wr_valid[0] && records != 6'd0));
    end
  end

  // A pending write holds its pair for one more cycle, so no write or
  // read may take that pair. Its entry still counts as waiting, which
  // keeps the bypass off.
  always_ff @(posedge clk) begin
    if (!rst && settled) begin
      for (int p = 0; p < 2; p++) begin
        assert (!(pending[p] && pair_write[p]));
        assert (!(pending[p] && pair_read[p]));
      end
      assert (pending == 2'b00 || waiting);
      assert (!(read_issue && read_ahead));
    end
  end

endmodule
