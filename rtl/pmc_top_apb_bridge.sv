// =============================================================================
// pmc_top_apb_bridge.sv : APB to fabric register handshake
// =============================================================================

module pmc_top_apb_bridge (
  // APB side
  input  logic        apb_clk,
  input  logic        apb_reset_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Fabric side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fabric_reset_n,
  input  logic        scan_en,
  output logic        registers_reset_n,
  output logic        reg_access,
  output logic        reg_write,
  output logic [11:0] reg_address,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  typedef enum logic [1:0] {
    APB_IDLE  = 2'd0,
    APB_WAIT  = 2'd1,
    APB_DRAIN = 2'd2
  } apb_state_t;

  apb_state_t  state_q;
  logic        request_q;
  logic        pready_q;
  logic        pslverr_q;
  logic        abort_q;
  logic        fabric_up_first;
  logic        fabric_up_apb;
  logic        fabric_up_sync;
  logic        blocked;
  logic        apb_clean;
  logic        acknowledge_apb;
  logic        transfer;
  logic        capture;
  logic        finish;
  logic        capture_clk;
  logic        finish_clk;
  logic [31:0] finish_rdata;

  logic        request_fabric;
  logic        acknowledge_q;
  logic        hold_release;
  logic        response_clk;
  logic [31:0] response_rdata_q;
  logic        response_error_q;

  // ---------------------------------------------------------------------------
  // Fabric reset seen from the APB side
  // ---------------------------------------------------------------------------

  // rst_n clears both flops at once, however short the pulse, and like the
  // reset synchronizers they stay off the scan chains. The first is set again
  // only once the state machine's synchronizer shows the reset, so that the
  // clean level stays low until the abort flag has taken over. It is not set
  // while the APB side is in reset, because that synchronizer's output is not
  // yet known at the first edge after power-up, and an unknown taken then
  // would pass between the two flops for as long as the flag reads up.
  logic fabric_up_set;

  assign fabric_up_set = fabric_up_apb || (!fabric_up_sync && apb_reset_n);

  always_ff @(posedge apb_clk or negedge rst_n) begin
    if (!rst_n) begin
      fabric_up_first <= 1'b0;
      fabric_up_apb   <= 1'b0;
    end else begin
      fabric_up_first <= fabric_up_set;
      fabric_up_apb   <= fabric_up_first;
    end
  end

  // The flag falls at any moment against apb_clk, so the state machine sees
  // it only through this synchronizer. It reads as up during an APB reset,
  // so that an APB reset alone refuses no transfer after it.
  pmc_sync #(
    .RESET_VALUE (1'b1)
  ) u_fabric_up_sync (
    .clk      (apb_clk),
    .rst_n    (apb_reset_n),
    .data_in  (fabric_up_apb),
    .data_out (fabric_up_sync)
  );

  assign blocked   = !fabric_up_sync || abort_q;
  assign apb_clean = fabric_up_apb && !abort_q;

  pmc_sync u_acknowledge_sync (
    .clk      (apb_clk),
    .rst_n    (apb_reset_n),
    .data_in  (acknowledge_q),
    .data_out (acknowledge_apb)
  );

  // ---------------------------------------------------------------------------
  // APB transfer control
  // ---------------------------------------------------------------------------

  assign transfer = apb_psel && apb_penable && !pready_q;
  assign capture  = (state_q == APB_IDLE) && transfer && !blocked;
  assign finish   = (state_q == APB_WAIT) && (blocked || acknowledge_apb);

  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      state_q   <= APB_IDLE;
      request_q <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      abort_q   <= 1'b0;
    end else begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;

      // The abort flag stays up until every open transfer has ended with an error
      if (!fabric_up_sync) begin
        abort_q <= 1'b1;
      end else if ((state_q == APB_IDLE) && !acknowledge_apb) begin
        abort_q <= 1'b0;
      end

      case (state_q)
        APB_IDLE: begin
          request_q <= capture;
          if (transfer && blocked) begin
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
          end else if (capture) begin
            state_q <= APB_WAIT;
          end
        end
        APB_WAIT: begin
          if (finish) begin
            pready_q  <= 1'b1;
            pslverr_q <= blocked || response_error_q;
            request_q <= 1'b0;
            state_q   <= APB_DRAIN;
          end
        end
        default: begin
          request_q <= 1'b0;
          if (!acknowledge_apb) begin
            state_q <= APB_IDLE;
          end
        end
      endcase
    end
  end

  pmc_clock_gate u_capture_gate (
    .clk         (apb_clk),
    .enable      (capture || !apb_reset_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!apb_reset_n) begin
      reg_write   <= 1'b0;
      reg_address <= '0;
      reg_wdata   <= '0;
    end else begin
      reg_write   <= apb_pwrite;
      reg_address <= apb_paddr;
      reg_wdata   <= apb_pwdata;
    end
  end

  // Response data is stable while the acknowledge is high.
  assign finish_rdata = blocked ? 32'b0 : response_rdata_q;

  pmc_clock_gate u_finish_gate (
    .clk         (apb_clk),
    .enable      (finish || !apb_reset_n),
    .test_enable (scan_en),
    .gated_clk   (finish_clk)
  );

  always_ff @(posedge finish_clk) begin
    if (!apb_reset_n) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= finish_rdata;
    end
  end

  assign apb_pready  = pready_q && apb_reset_n;
  assign apb_pslverr = pslverr_q && apb_reset_n;

  // ---------------------------------------------------------------------------
  // Fabric side
  // ---------------------------------------------------------------------------

  // The fabric side and the registers stay in reset until the APB side is clean.
  pmc_sync u_clean_sync (
    .clk      (clk),
    .rst_n    (fabric_reset_n),
    .data_in  (apb_clean),
    .data_out (hold_release)
  );

  assign registers_reset_n = fabric_reset_n && hold_release;

  pmc_sync u_request_sync (
    .clk      (clk),
    .rst_n    (registers_reset_n),
    .data_in  (request_q),
    .data_out (request_fabric)
  );

  assign reg_access = request_fabric && !acknowledge_q;

  always_ff @(posedge clk) begin
    if (!registers_reset_n) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_fabric;
    end
  end

  // Payload only, so no reset: a response whose acknowledge is already on its
  // way must reach the APB side intact even when rst_n falls behind it.
  pmc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (reg_access),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_rdata_q <= reg_rdata;
    response_error_q <= reg_error;
  end

endmodule
