// ==============================================================
// oncilla_table_arbiter.sv  Table commands into lookup-free cycles
// ==============================================================

module oncilla_table_arbiter
  import oncilla_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    table_valid,
  input  table_cmd_t              table_cmd,
  input  logic [LANES-1:0]        lane_busy,
  input  logic [LANES-1:0][127:0] lane_read_data,
  output logic [LANES-1:0]        lane_access,
  output logic                    lane_write,
  output logic [7:0]              lane_set,
  output logic [127:0]            lane_data,
  output logic                    table_done,
  output logic [127:0]            table_rdata,
  output logic                    gap_request,
  output logic                    settled
);

  localparam int GAP_WAIT = 16;

  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_ACCESS,
    TABLE_CAPTURE,
    TABLE_DONE
  } table_state_t;

  table_state_t state;
  logic [4:0]   wait_count;
  logic         grant;

  // --------------------------------------------------------------
  // Grant
  // --------------------------------------------------------------

  // The command takes a stage 4 cycle in which none of its lanes looks up,
  // so lookups issued earlier read the old set and later ones the new set.
  // Nothing is granted during a core reset, so a command that waits into
  // one never reaches the SRAM.
  assign grant       = (state == TABLE_IDLE) & table_valid & ~rst & ~|(table_cmd.lanes & lane_busy);
  assign lane_access = {LANES{grant}} & table_cmd.lanes;
  assign lane_write  = table_cmd.write;
  assign lane_set    = table_cmd.set;

  always_ff @(posedge clk) begin
    if (grant) begin
      lane_data <= table_cmd.data;
    end
  end

  // --------------------------------------------------------------
  // Command state
  // --------------------------------------------------------------

  // A granted access reaches the SRAM whatever follows, so a core reset
  // lets it finish. table_done rises two cycles after the grant and holds
  // until table_valid falls, so the register block reads the command as
  // done. Reset therefore waits for table_valid to fall, which the register
  // block ensures within two cfg_clk edges of the reset, and by then no
  // access is left in flight.
  always_ff @(posedge clk) begin
    if (rst && !table_valid) begin
      state      <= TABLE_IDLE;
      table_done <= 1'b0;
    end else begin
      case (state)
        TABLE_IDLE: begin
          if (grant) begin
            state <= TABLE_ACCESS;
          end
        end
        TABLE_ACCESS: begin
          state <= TABLE_CAPTURE;
        end
        TABLE_CAPTURE: begin
          state      <= TABLE_DONE;
          table_done <= 1'b1;
        end
        default: begin
          if (!table_valid) begin
            state      <= TABLE_IDLE;
            table_done <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count  <= '0;
      gap_request <= 1'b0;
    end else begin
      if ((state == TABLE_IDLE) && table_valid && !grant) begin
        if (wait_count != 5'(GAP_WAIT)) begin
          wait_count <= wait_count + 5'd1;
        end
      end else begin
        wait_count <= '0;
      end

      gap_request <= (state == TABLE_IDLE) & table_valid & ~grant & (wait_count >= 5'(GAP_WAIT - 1));
    end
  end

  // --------------------------------------------------------------
  // Read-back
  // --------------------------------------------------------------

  logic [127:0] selected;

  always_comb begin
    selected = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      selected = selected | ({128{table_cmd.lanes[lane]}} & lane_read_data[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if ((state == TABLE_CAPTURE) && !table_cmd.write) begin
      table_rdata <= selected;
    end
  end

  // --------------------------------------------------------------
  // Settled state
  // --------------------------------------------------------------

  // For assertions only. The wait count runs only in TABLE_IDLE and stops
  // at GAP_WAIT, and table_done and gap_request each belong to one state,
  // which a power-up state of all ones breaks.
  assign settled = (wait_count <= 5'(GAP_WAIT))
                 & ((state == TABLE_IDLE) | (wait_count == '0))
                 & (~gap_request | (state == TABLE_IDLE))
                 & (~table_done | (state == TABLE_DONE));

endmodule
