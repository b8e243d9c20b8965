// =============================================================================
// pmc_top_write_crossbar.sv : write data queue and bank halves
// =============================================================================

module pmc_top_write_crossbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Held write beats of the four ports
  input  logic [3:0][255:0] request_wdata,
  input  logic [3:0][31:0]  request_wstrb,

  // Queue control
  input  logic              write_push,
  input  logic [1:0]        write_cluster,
  output logic              write_space,
  input  logic              write_send,
  input  logic [1:0]        write_bank,
  input  logic              write_drop,

  // Bank write halves
  output logic [3:0][127:0] bank_req_wdata,
  output logic [3:0][15:0]  bank_req_wstrb
);

  localparam int WRITE_DEPTH = 4;

  /* verilator lint_off UNUSEDSIGNAL */
  logic         head_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [287:0] head_data;
  logic [2:0]   count;
  logic         high_pending_q;
  logic [1:0]   high_bank_q;

  // ---------------------------------------------------------------------------
  // Write data queue
  // ---------------------------------------------------------------------------

  pmc_top_fifo #(
    .WIDTH (288),
    .DEPTH (WRITE_DEPTH)
  ) u_write_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (write_push),
    .push_data  ({request_wstrb[write_cluster], request_wdata[write_cluster]}),
    .pop        (high_pending_q || write_drop),
    .head_valid (head_valid),
    .head_data  (head_data),
    .count      (count)
  );

  assign write_space = (count != 3'(WRITE_DEPTH));

  // ---------------------------------------------------------------------------
  // Bank halves
  // ---------------------------------------------------------------------------

  // The high half follows one cycle after the low half, then the entry is freed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_pending_q <= 1'b0;
      high_bank_q    <= 2'd0;
    end else begin
      high_pending_q <= write_send;
      high_bank_q    <= write_bank;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic         load_low;
    logic         load_high;
    logic         half_clk;
    logic [127:0] wdata_q;
    logic [15:0]  wstrb_q;

    assign load_low  = write_send && (write_bank == 2'(bank));
    assign load_high = high_pending_q && (high_bank_q == 2'(bank));

    pmc_clock_gate u_half_gate (
      .clk         (clk),
      .enable      (load_low || load_high || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      if (!rst_n) begin
        wdata_q <= '0;
        wstrb_q <= '0;
      end else if (load_high) begin
        wdata_q <= head_data[255:128];
        wstrb_q <= head_data[287:272];
      end else begin
        wdata_q <= head_data[127:0];
        wstrb_q <= head_data[271:256];
      end
    end

    assign bank_req_wdata[bank] = wdata_q;
    assign bank_req_wstrb[bank] = wstrb_q;
  end

endmodule
