// ==============================================================
// oncilla_stream_out.sv  Output register and its three-beat queue
// ==============================================================

module oncilla_stream_out (
  input                clk,
  input                rst,
  input                scan_en,

  // landing beat
  input                land_valid,
  input        [511:0] land_data,
  input        [6:0]   land_count,
  input                land_last,
  input        [32:0]  land_user,
  output logic [1:0]   out_room,

  // output port
  output logic         out_tvalid,
  input                out_tready,
  output logic [511:0] out_tdata,
  output logic [63:0]  out_tkeep,
  output logic         out_tlast,
  output logic [32:0]  out_tuser,

  // transfer events
  output logic         record_done,
  output logic         sent_beat,
  output logic         sent_record,
  output logic         sent_error,
  output logic         out_busy
);

  // --------------------------------------------------------------
  // Last cycle at the port
  // --------------------------------------------------------------

  // out_tready only opens the output register's gate and feeds this
  // copy. Everything else learns of a transfer one cycle later.
  logic ready_q;
  logic shown_valid;
  logic shown_last;
  logic shown_error;
  logic offered;
  logic consumed;

  always_ff @(posedge clk) begin
    ready_q <= out_tready;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shown_valid <= 1'b0;
    end else begin
      shown_valid <= out_tvalid;
    end
    shown_last  <= out_tlast;
    shown_error <= out_tuser[32];
  end

  assign sent_beat   = ready_q & shown_valid;
  assign sent_record = sent_beat & shown_last;
  assign sent_error  = sent_record & shown_error;
  assign record_done = sent_record;

  // the output register took last cycle's offer
  assign consumed = offered & (ready_q | ~shown_valid);

  // --------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------

  logic [2:0][511:0] slot_data;
  logic [2:0][6:0]   slot_count;
  logic [2:0]        slot_last;
  logic [2:0][32:0]  slot_user;
  logic [2:0]        head;
  logic [2:0]        tail;
  logic [1:0]        fill;
  logic [2:0]        head_now;
  logic [1:0]        fill_now;

  // Every landing beat is written to the queue, also when it goes
  // straight to the output register, and leaves it a cycle later.
  assign head_now = consumed ? {head[1:0], head[2]} : head;
  assign fill_now = fill - 2'(consumed);
  assign out_room = 2'd3 - fill_now;

  // one-hot pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 3'b001;
      tail <= 3'b001;
      fill <= '0;
    end else begin
      head <= head_now;
      if (land_valid) begin
        tail <= {tail[1:0], tail[2]};
      end
      fill <= fill_now + 2'(land_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (land_valid && tail[i]) begin
        slot_data[i]  <= land_data;
        slot_count[i] <= land_count;
        slot_last[i]  <= land_last;
        slot_user[i]  <= land_user;
      end
    end
  end

  // --------------------------------------------------------------
  // Offer to the output register
  // --------------------------------------------------------------

  logic         offer_valid;
  logic [511:0] offer_data;
  logic [6:0]   offer_count;
  logic         offer_last;
  logic [32:0]  offer_user;
  logic [63:0]  offer_keep;
  logic [511:0] head_data;
  logic [6:0]   head_count;
  logic         head_last;
  logic [32:0]  head_user;

  always_comb begin
    head_data  = '0;
    head_count = '0;
    head_last  = 1'b0;
    head_user  = '0;
    for (int i = 0; i < 3; i++) begin
      head_data  = head_data | ({512{head_now[i]}} & slot_data[i]);
      head_count = head_count | ({7{head_now[i]}} & slot_count[i]);
      head_last  = head_last | (head_now[i] & slot_last[i]);
      head_user  = head_user | ({33{head_now[i]}} & slot_user[i]);
    end
  end

  always_comb begin
    if (fill_now != 2'd0) begin
      offer_valid = 1'b1;
      offer_data  = head_data;
      offer_count = head_count;
      offer_last  = head_last;
      offer_user  = head_user;
    end else begin
      offer_valid = land_valid;
      offer_data  = land_data;
      offer_count = land_count;
      offer_last  = land_last;
      offer_user  = land_user;
    end
  end

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      offer_keep[b] = (7'(b) < offer_count);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offered <= 1'b0;
    end else begin
      offered <= offer_valid;
    end
  end

  // --------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------

  logic out_load;
  logic out_clk;

  // The register loads in the cycle of a transfer, when empty, and
  // in reset so that out_tvalid can clear.
  assign out_load = out_tready | ~out_tvalid | rst;

  oncilla_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_tvalid <= 1'b0;
    end else begin
      out_tvalid <= offer_valid;
    end
    out_tdata <= offer_data;
    out_tkeep <= offer_keep;
    out_tlast <= offer_last;
    out_tuser <= offer_user;
  end

  assign out_busy = out_tvalid | (fill != 2'd0);

  // --------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------

  // From a reset on the pointers stay one-hot and offered tracks a
  // non-empty queue, which no all-ones power-up state meets, so the
  // checks wait for it.
  logic settled;

  assign settled = (head inside {3'b001, 3'b010, 3'b100})
                 & (tail inside {3'b001, 3'b010, 3'b100})
                 & (offered == (fill != 2'd0));

  always_ff @(posedge clk) begin
    if (!rst && settled) begin
      assert (!(land_valid && fill_now == 2'd3));
      assert (fill != 2'd3 || head == tail);
    end
  end

endmodule
