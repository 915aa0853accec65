// ==============================================================
// oncilla_counters.sv  Stream event counters
// ==============================================================

module oncilla_counters (
  input               clk,
  input               rst,
  input               in_beat,
  input               in_record,
  input               out_beat,
  input               out_record,
  input               error_record,
  input               extra_pass,
  output logic [31:0] in_beats,
  output logic [31:0] in_records,
  output logic [31:0] out_beats,
  output logic [31:0] out_records,
  output logic [31:0] error_records,
  output logic [31:0] extra_passes
);

  logic [5:0] event_q;

  // event pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      event_q <= '0;
    end else begin
      event_q <= {extra_pass, error_record, out_record, out_beat, in_record, in_beat};
    end
  end

  // counts, wrapping at 2^32
  always_ff @(posedge clk) begin
    if (rst) begin
      in_beats      <= '0;
      in_records    <= '0;
      out_beats     <= '0;
      out_records   <= '0;
      error_records <= '0;
      extra_passes  <= '0;
    end else begin
      in_beats      <= in_beats + 32'(event_q[0]);
      in_records    <= in_records + 32'(event_q[1]);
      out_beats     <= out_beats + 32'(event_q[2]);
      out_records   <= out_records + 32'(event_q[3]);
      error_records <= error_records + 32'(event_q[4]);
      extra_passes  <= extra_passes + 32'(event_q[5]);
    end
  end

endmodule
