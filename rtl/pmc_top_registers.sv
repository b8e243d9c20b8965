// =============================================================================
// pmc_top_registers.sv : control, status and error log registers
// =============================================================================

module pmc_top_registers
  import pmc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Access from the bridge
  input  logic             reg_access,
  input  logic             reg_write,
  input  logic [11:0]      reg_address,
  input  logic [31:0]      reg_wdata,
  output logic [31:0]      reg_rdata,
  output logic             reg_error,

  // Controls
  output logic             ctl_enable,
  output logic [31:0]      ctl_handle_base,
  output logic [31:0]      ctl_link_base,
  output logic             ctl_command_valid,
  output logic [1:0]       ctl_command,
  output logic [23:0]      ctl_command_argument,
  output logic             ctl_inject_tag,
  output logic             ctl_inject_handle,
  output logic             ctl_inject_chain,
  output logic             status_ready,

  // Bank status
  input  logic [3:0]       bank_sts_ready,
  input  logic [3:0]       bank_sts_parity,
  input  logic [3:0][5:0]  bank_sts_parity_set,
  input  logic [3:0][1:0]  bank_sts_parity_way,
  input  logic [3:0]       bank_sts_wb_error,
  input  logic [3:0][23:0] bank_sts_wb_pointer,

  // Translator status
  input  logic             xlate_sts_ready,
  input  logic             xlate_sts_command_done,
  input  logic             xlate_sts_handle_parity,
  input  logic             xlate_sts_chain_parity,
  input  logic             xlate_sts_table_error
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ADDRESS_CTRL        = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS      = 12'h004;
  localparam logic [11:0] ADDRESS_HANDLE_BASE = 12'h008;
  localparam logic [11:0] ADDRESS_LINK_BASE   = 12'h00C;
  localparam logic [11:0] ADDRESS_COMMAND     = 12'h010;
  localparam logic [11:0] ADDRESS_ERRORS      = 12'h014;
  localparam logic [11:0] ADDRESS_WB_ADDRESS  = 12'h018;
  localparam logic [11:0] ADDRESS_PARITY_LOG  = 12'h01C;
  localparam logic [11:0] ADDRESS_INJECT      = 12'h020;
  localparam logic [11:0] ADDRESS_ID          = 12'h024;
  localparam logic [31:0] ID_VALUE            = 32'h504D_4301;

  localparam int ERROR_TAG_PARITY    = 0;
  localparam int ERROR_HANDLE_PARITY = 1;
  localparam int ERROR_CHAIN_PARITY  = 2;
  localparam int ERROR_WB            = 3;
  localparam int ERROR_TABLE         = 4;

  logic        busy_q;
  logic [4:0]  errors_q;
  logic [25:0] wb_address_q;
  logic [9:0]  parity_log_q;
  logic [28:0] handle_base_q;
  logic [29:0] link_base_q;

  logic        write_ok;
  logic        write_ctrl;
  logic        write_handle_base;
  logic        write_link_base;
  logic        write_command;
  logic        write_errors;
  logic        write_inject;
  logic        command_start;

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  always_comb begin
    reg_rdata = 32'b0;
    reg_error = 1'b0;
    case (reg_address)
      ADDRESS_CTRL:        reg_rdata = {31'b0, ctl_enable};
      ADDRESS_STATUS:      begin
        reg_rdata = {30'b0, busy_q, status_ready};
        reg_error = reg_write;
      end
      ADDRESS_HANDLE_BASE: reg_rdata = {handle_base_q, 3'b0};
      ADDRESS_LINK_BASE:   reg_rdata = {link_base_q, 2'b0};
      ADDRESS_COMMAND:     reg_error = reg_write && busy_q;
      ADDRESS_ERRORS:      reg_rdata = {27'b0, errors_q};
      ADDRESS_WB_ADDRESS:  begin
        reg_rdata = {wb_address_q, 6'b0};
        reg_error = reg_write;
      end
      ADDRESS_PARITY_LOG:  begin
        reg_rdata = {22'b0, parity_log_q};
        reg_error = reg_write;
      end
      ADDRESS_INJECT:      reg_rdata = 32'b0;
      ADDRESS_ID:          begin
        reg_rdata = ID_VALUE;
        reg_error = reg_write;
      end
      default:             reg_error = 1'b1;
    endcase
  end

  assign write_ok          = reg_access && reg_write && !reg_error;
  assign write_ctrl        = write_ok && (reg_address == ADDRESS_CTRL);
  assign write_handle_base = write_ok && (reg_address == ADDRESS_HANDLE_BASE);
  assign write_link_base   = write_ok && (reg_address == ADDRESS_LINK_BASE);
  assign write_command     = write_ok && (reg_address == ADDRESS_COMMAND);
  assign write_errors      = write_ok && (reg_address == ADDRESS_ERRORS);
  assign write_inject      = write_ok && (reg_address == ADDRESS_INJECT);

  // Kind 0 has no effect, so it neither pulses the translator nor sets BUSY.
  assign command_start = write_command && (reg_wdata[1:0] != 2'd0);

  // ---------------------------------------------------------------------------
  // Control and command
  // ---------------------------------------------------------------------------

  logic base_clk;
  logic command_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_enable        <= 1'b0;
      status_ready      <= 1'b0;
      busy_q            <= 1'b0;
      ctl_command_valid <= 1'b0;
      ctl_inject_tag    <= 1'b0;
      ctl_inject_handle <= 1'b0;
      ctl_inject_chain  <= 1'b0;
    end else begin
      status_ready      <= (&bank_sts_ready) && xlate_sts_ready;
      ctl_command_valid <= command_start;
      ctl_inject_tag    <= write_inject && reg_wdata[0];
      ctl_inject_handle <= write_inject && reg_wdata[1];
      ctl_inject_chain  <= write_inject && reg_wdata[2];
      if (write_ctrl) begin
        ctl_enable <= reg_wdata[0];
      end
      if (command_start) begin
        busy_q <= 1'b1;
      end else if (xlate_sts_command_done) begin
        busy_q <= 1'b0;
      end
    end
  end

  pmc_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (write_handle_base || write_link_base || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (!rst_n) begin
      handle_base_q <= '0;
      link_base_q   <= '0;
    end else begin
      if (write_handle_base) begin
        handle_base_q <= reg_wdata[31:3];
      end
      if (write_link_base) begin
        link_base_q <= reg_wdata[31:2];
      end
    end
  end

  assign ctl_handle_base = {handle_base_q, 3'b0};
  assign ctl_link_base   = {link_base_q, 2'b0};

  pmc_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (!rst_n) begin
      ctl_command          <= 2'd0;
      ctl_command_argument <= '0;
    end else begin
      ctl_command          <= reg_wdata[1:0];
      ctl_command_argument <= reg_wdata[31:8];
    end
  end

  // ---------------------------------------------------------------------------
  // Error flags and logs
  // ---------------------------------------------------------------------------

  logic [4:0]  error_events;
  logic [4:0]  error_clear;
  logic        parity_any;
  logic [1:0]  parity_bank;
  logic        wb_any;
  logic [1:0]  wb_bank;
  logic        parity_capture;
  logic        wb_capture;
  logic        parity_clk;
  logic        wb_clk;

  always_comb begin
    parity_any  = 1'b0;
    parity_bank = 2'd0;
    wb_any      = 1'b0;
    wb_bank     = 2'd0;
    for (int bank = 3; bank >= 0; bank--) begin
      if (bank_sts_parity[bank]) begin
        parity_any  = 1'b1;
        parity_bank = 2'(bank);
      end
      if (bank_sts_wb_error[bank]) begin
        wb_any  = 1'b1;
        wb_bank = 2'(bank);
      end
    end
  end

  assign error_events[ERROR_TAG_PARITY]    = parity_any;
  assign error_events[ERROR_HANDLE_PARITY] = xlate_sts_handle_parity;
  assign error_events[ERROR_CHAIN_PARITY]  = xlate_sts_chain_parity;
  assign error_events[ERROR_WB]            = wb_any;
  assign error_events[ERROR_TABLE]         = xlate_sts_table_error;

  assign error_clear = write_errors ? reg_wdata[4:0] : 5'b0;

  // Capture also in the cycle that clears the flag, because an event there is
  // the first one after the clear.
  assign parity_capture = parity_any
                          && (!errors_q[ERROR_TAG_PARITY] || error_clear[ERROR_TAG_PARITY]);
  assign wb_capture     = wb_any && (!errors_q[ERROR_WB] || error_clear[ERROR_WB]);

  // An event in the cycle of a clearing write leaves its flag set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors_q <= 5'b0;
    end else begin
      errors_q <= (errors_q & ~error_clear) | error_events;
    end
  end

  pmc_clock_gate u_parity_gate (
    .clk         (clk),
    .enable      (parity_capture || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (parity_clk)
  );

  always_ff @(posedge parity_clk) begin
    if (!rst_n) begin
      parity_log_q <= '0;
    end else begin
      parity_log_q <= {bank_sts_parity_way[parity_bank], bank_sts_parity_set[parity_bank], parity_bank};
    end
  end

  pmc_clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (wb_capture || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    if (!rst_n) begin
      wb_address_q <= '0;
    end else begin
      wb_address_q <= {bank_sts_wb_pointer[wb_bank], wb_bank};
    end
  end

endmodule
