// ==============================================================
// oncilla_regs.sv  AXI4-Lite register block on cfg_clk
// ==============================================================

module oncilla_regs import oncilla_pkg::*; (
  input                cfg_clk,
  input                rst_cfg,
  input                rst_core,

  // AXI4-Lite
  input                cfg_awvalid,
  output logic         cfg_awready,
  input        [11:0]  cfg_awaddr,
  input                cfg_wvalid,
  output logic         cfg_wready,
  input        [31:0]  cfg_wdata,
  input        [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input                cfg_bready,
  output logic [1:0]   cfg_bresp,
  input                cfg_arvalid,
  output logic         cfg_arready,
  input        [11:0]  cfg_araddr,
  output logic         cfg_rvalid,
  input                cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,
  output logic         sts_busy,
  output logic         sts_irq,

  // core domain
  output logic         mode_fold,
  output logic         mode_utf16,
  output logic         table_valid,
  output table_cmd_t   table_cmd,
  input                table_done,
  input        [127:0] table_rdata,
  input                core_busy,
  input        [31:0]  cnt_in_beats,
  input        [31:0]  cnt_in_records,
  input        [31:0]  cnt_out_beats,
  input        [31:0]  cnt_out_records,
  input        [31:0]  cnt_error_records,
  input        [31:0]  cnt_extra_passes
);

  // --------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------

  localparam logic [11:0] ADDR_ID                = 12'h000;
  localparam logic [11:0] ADDR_CTRL              = 12'h004;
  localparam logic [11:0] ADDR_STATUS            = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS        = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE        = 12'h010;
  localparam logic [11:0] ADDR_TABLE_DATA0       = 12'h020;
  localparam logic [11:0] ADDR_TABLE_DATA1       = 12'h024;
  localparam logic [11:0] ADDR_TABLE_DATA2       = 12'h028;
  localparam logic [11:0] ADDR_TABLE_DATA3       = 12'h02C;
  localparam logic [11:0] ADDR_TABLE_ADDR        = 12'h030;
  localparam logic [11:0] ADDR_TABLE_CMD         = 12'h034;
  localparam logic [11:0] ADDR_TABLE_RESULT      = 12'h038;
  localparam logic [11:0] ADDR_TABLE_RDATA0      = 12'h040;
  localparam logic [11:0] ADDR_TABLE_RDATA1      = 12'h044;
  localparam logic [11:0] ADDR_TABLE_RDATA2      = 12'h048;
  localparam logic [11:0] ADDR_TABLE_RDATA3      = 12'h04C;
  localparam logic [11:0] ADDR_CNT_IN_BEATS      = 12'h080;
  localparam logic [11:0] ADDR_CNT_IN_RECORDS    = 12'h084;
  localparam logic [11:0] ADDR_CNT_OUT_BEATS     = 12'h088;
  localparam logic [11:0] ADDR_CNT_OUT_RECORDS   = 12'h08C;
  localparam logic [11:0] ADDR_CNT_ERROR_RECORDS = 12'h090;
  localparam logic [11:0] ADDR_CNT_EXTRA_PASSES  = 12'h094;

  localparam logic [31:0] BLOCK_ID = 32'h5554_5802;

  localparam logic [1:0] CMD_WRITE = 2'd1;
  localparam logic [1:0] CMD_READ  = 2'd2;

  // --------------------------------------------------------------
  // Request handshakes
  // --------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    WRITE_RESPONSE,
    READ_ACCEPT,
    READ_RESPONSE
  } state_t;

  state_t      state;
  logic [11:0] request_addr;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;

  logic write_core;
  logic read_core;
  logic write_start;
  logic read_start;
  logic write_commit;
  logic read_commit;

  // Counters and TABLE_CMD belong to the core domain, so their
  // requests wait while it is in reset.
  function automatic logic core_resource(input logic [11:0] addr);
    return (addr == ADDR_TABLE_CMD)
         | ((addr >= ADDR_CNT_IN_BEATS) & (addr <= ADDR_CNT_EXTRA_PASSES) & (addr[1:0] == 2'b00));
  endfunction

  assign write_core = core_resource(cfg_awaddr);
  assign read_core  = core_resource(cfg_araddr);

  assign write_start  = (state == IDLE) & cfg_awvalid & cfg_wvalid & ~(write_core & rst_core);
  assign read_start   = (state == IDLE) & cfg_arvalid & ~write_start & ~(read_core & rst_core);
  assign write_commit = (state == WRITE_ACCEPT);
  assign read_commit  = (state == READ_ACCEPT);

  always_ff @(posedge cfg_clk) begin
    if (rst_cfg) begin
      state       <= IDLE;
      cfg_awready <= 1'b0;
      cfg_wready  <= 1'b0;
      cfg_bvalid  <= 1'b0;
      cfg_arready <= 1'b0;
      cfg_rvalid  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (write_start) begin
            state       <= WRITE_ACCEPT;
            cfg_awready <= 1'b1;
            cfg_wready  <= 1'b1;
          end else if (read_start) begin
            state       <= READ_ACCEPT;
            cfg_arready <= 1'b1;
          end
        end
        WRITE_ACCEPT: begin
          state       <= WRITE_RESPONSE;
          cfg_awready <= 1'b0;
          cfg_wready  <= 1'b0;
          cfg_bvalid  <= 1'b1;
        end
        WRITE_RESPONSE: begin
          if (cfg_bready) begin
            state      <= IDLE;
            cfg_bvalid <= 1'b0;
          end
        end
        READ_ACCEPT: begin
          state       <= READ_RESPONSE;
          cfg_arready <= 1'b0;
          cfg_rvalid  <= 1'b1;
        end
        READ_RESPONSE: begin
          if (cfg_rready) begin
            state      <= IDLE;
            cfg_rvalid <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The payload is taken when the request is chosen, a cycle before
  // its handshake, which AXI allows because it holds until then.
  always_ff @(posedge cfg_clk) begin
    if (write_start) begin
      request_addr   <= cfg_awaddr;
      request_data   <= cfg_wdata;
      request_strobe <= cfg_wstrb;
    end else if (read_start) begin
      request_addr <= cfg_araddr;
    end
  end

  assign cfg_bresp = 2'b00;
  assign cfg_rresp = 2'b00;

  // --------------------------------------------------------------
  // Read-write registers
  // --------------------------------------------------------------

  logic [1:0]       ctrl;
  logic [1:0]       irq_enable;
  logic [3:0][31:0] table_data;
  logic [7:0]       table_set;
  logic [2:0]       table_lane;
  logic             table_all_lanes;

  always_ff @(posedge cfg_clk) begin
    if (rst_cfg) begin
      ctrl            <= '0;
      irq_enable      <= '0;
      table_data      <= '0;
      table_set       <= '0;
      table_lane      <= '0;
      table_all_lanes <= 1'b0;
    end else if (write_commit) begin
      if (request_addr == ADDR_CTRL && request_strobe[0]) begin
        ctrl <= request_data[1:0];
      end
      if (request_addr == ADDR_IRQ_ENABLE && request_strobe[0]) begin
        irq_enable <= request_data[1:0];
      end
      for (int way = 0; way < 4; way++) begin
        if (request_addr == ADDR_TABLE_DATA0 + 12'(4 * way)) begin
          for (int b = 0; b < 4; b++) begin
            if (request_strobe[b]) begin
              table_data[way][8*b +: 8] <= request_data[8*b +: 8];
            end
          end
        end
      end
      if (request_addr == ADDR_TABLE_ADDR) begin
        if (request_strobe[0]) begin
          table_set <= request_data[7:0];
        end
        if (request_strobe[1]) begin
          table_lane <= request_data[10:8];
        end
        if (request_strobe[2]) begin
          table_all_lanes <= request_data[16];
        end
      end
    end
  end

  assign mode_fold  = ctrl[0];
  assign mode_utf16 = ctrl[1];

  // --------------------------------------------------------------
  // Table commands
  // --------------------------------------------------------------

  logic       table_wait;
  logic       table_owned;
  logic       table_busy;
  logic [1:0] table_result;
  logic       command_write;
  logic       table_issue;
  logic       table_drop;
  logic       table_cancel;
  logic       table_taken;
  logic       table_finish;
  logic       table_complete;
  logic       core_reset_seen;
  logic [7:0] lane_select;

  assign table_busy    = table_valid | table_wait;
  assign command_write = write_commit & (request_addr == ADDR_TABLE_CMD) & request_strobe[0]
                       & ((request_data[1:0] == CMD_WRITE) | (request_data[1:0] == CMD_READ))
                       & ~table_busy & ~rst_cfg;

  // A core reset that starts between the choice and the handshake of
  // the write cancels the command at once.
  assign table_issue   = command_write & ~rst_core;

  // The arbiter grants nothing in a core reset but finishes an access that
  // it granted before, with table_done two clk cycles after the grant. Once
  // rst_core has been seen on two cfg_clk edges in a row, a table_done still
  // low means the SRAM was never reached, so only then is the command
  // dropped as cancelled.
  always_ff @(posedge cfg_clk) begin
    core_reset_seen <= rst_core;
  end

  // four-phase handshake with the core domain
  assign table_taken    = table_valid & table_done;
  assign table_drop     = table_valid & ~table_done & rst_core & core_reset_seen;
  assign table_cancel   = (table_drop & table_owned) | (command_write & rst_core);
  assign table_finish   = table_wait & ~table_done;
  assign table_complete = table_finish & table_owned;

  // A configuration reset leaves the handshake running, so an issued
  // command completes in the core domain before another can start. A core
  // reset ends it by the second cfg_clk edge, taken or dropped.
  always_ff @(posedge cfg_clk) begin
    if (table_taken) begin
      table_valid <= 1'b0;
      table_wait  <= 1'b1;
    end else if (rst_core && core_reset_seen) begin
      table_valid <= 1'b0;
    end else if (table_issue) begin
      table_valid <= 1'b1;
    end
    if (table_finish || (rst_core && !table_done)) begin
      table_wait <= 1'b0;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_select[lane] = (table_lane == 3'(lane));
    end
  end

  // command copy
  always_ff @(posedge cfg_clk) begin
    if (table_issue) begin
      table_cmd.write <= (request_data[1:0] == CMD_WRITE);
      table_cmd.set   <= table_set;
      table_cmd.data  <= {table_data[3], table_data[2], table_data[1], table_data[0]};
      if (request_data[1:0] == CMD_WRITE && table_all_lanes) begin
        table_cmd.lanes <= '1;
      end else begin
        table_cmd.lanes <= lane_select;
      end
    end
  end

  // result and read-back
  logic [3:0][31:0] table_readback;

  always_ff @(posedge cfg_clk) begin
    if (rst_cfg) begin
      table_owned    <= 1'b0;
      table_result   <= '0;
      table_readback <= '0;
    end else begin
      if (table_issue) begin
        table_owned  <= 1'b1;
        table_result <= '0;
      end else if (table_cancel) begin
        table_owned  <= 1'b0;
        table_result <= 2'b11;
      end else if (table_complete) begin
        table_owned  <= 1'b0;
        table_result <= 2'b01;
      end
      if (table_taken & table_owned & ~table_cmd.write) begin
        table_readback <= table_rdata;
      end
    end
  end

  // --------------------------------------------------------------
  // Interrupts and status
  // --------------------------------------------------------------

  logic [1:0] irq_status;
  logic [1:0] irq_set;
  logic [1:0] irq_clear;
  logic [1:0] irq_status_next;
  logic [1:0] irq_enable_next;
  logic [1:0] error_seen;

  // At most two error records leave between two cfg_clk edges, so the
  // low two bits of their count show every new one.
  assign irq_set[0] = ~rst_core & (cnt_error_records[1:0] != error_seen);
  assign irq_set[1] = table_cancel | table_complete;

  assign irq_clear = (write_commit & (request_addr == ADDR_IRQ_STATUS) & request_strobe[0])
                   ? request_data[1:0] : 2'b00;

  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;

  always_comb begin
    irq_enable_next = irq_enable;
    if (write_commit && request_addr == ADDR_IRQ_ENABLE && request_strobe[0]) begin
      irq_enable_next = request_data[1:0];
    end
  end

  always_ff @(posedge cfg_clk) begin
    error_seen <= cnt_error_records[1:0];
  end

  always_ff @(posedge cfg_clk) begin
    if (rst_cfg) begin
      irq_status <= '0;
      sts_irq    <= 1'b0;
      sts_busy   <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      sts_irq    <= |(irq_status_next & irq_enable_next);
      sts_busy   <= core_busy | table_busy;
    end
  end

  // --------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    case (request_addr)
      ADDR_ID:                read_value = BLOCK_ID;
      ADDR_CTRL:              read_value = {30'd0, ctrl};
      ADDR_STATUS:            read_value = {29'd0, table_busy, rst_core, core_busy | table_busy};
      ADDR_IRQ_STATUS:        read_value = {30'd0, irq_status};
      ADDR_IRQ_ENABLE:        read_value = {30'd0, irq_enable};
      ADDR_TABLE_DATA0:       read_value = table_data[0];
      ADDR_TABLE_DATA1:       read_value = table_data[1];
      ADDR_TABLE_DATA2:       read_value = table_data[2];
      ADDR_TABLE_DATA3:       read_value = table_data[3];
      ADDR_TABLE_ADDR:        read_value = {15'd0, table_all_lanes, 5'd0, table_lane, table_set};
      ADDR_TABLE_RESULT:      read_value = {30'd0, table_result};
      ADDR_TABLE_RDATA0:      read_value = table_readback[0];
      ADDR_TABLE_RDATA1:      read_value = table_readback[1];
      ADDR_TABLE_RDATA2:      read_value = table_readback[2];
      ADDR_TABLE_RDATA3:      read_value = table_readback[3];
      ADDR_CNT_IN_BEATS:      read_value = cnt_in_beats;
      ADDR_CNT_IN_RECORDS:    read_value = cnt_in_records;
      ADDR_CNT_OUT_BEATS:     read_value = cnt_out_beats;
      ADDR_CNT_OUT_RECORDS:   read_value = cnt_out_records;
      ADDR_CNT_ERROR_RECORDS: read_value = cnt_error_records;
      ADDR_CNT_EXTRA_PASSES:  read_value = cnt_extra_passes;
      default:                read_value = 32'd0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (read_commit) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
