// =============================================================================
// pmc_top_write_crossbar.sv : write data queue and bank halves
// =============================================================================

module pmc_top_write_crossbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Write halves of the four ports, low half in the grant cycle
  input  logic [3:0][143:0] request_half,

  // Queue control
  input  logic              write_push,
  input  logic [1:0]        write_cluster,
  output logic              write_room,
  input  logic              write_send,
  input  logic [1:0]        write_bank,
  input  logic              write_drop,

  // Bank write halves
  output logic [3:0][127:0] bank_req_wdata,
  output logic [3:0][15:0]  bank_req_wstrb
);

  localparam int WRITE_DEPTH = 4;

  logic [1:0]         write_index;
  logic [1:0]         read_index;
  logic [2:0]         count;
  logic               pop;
  logic               high_push_q;
  logic [1:0]         high_cluster_q;
  logic [1:0]         high_index_q;
  logic [143:0]       incoming_half;
  logic [3:0][143:0]  low_half;
  logic [3:0][143:0]  high_half;
  logic               high_pending_q;
  logic [1:0]         high_bank_q;

  // ---------------------------------------------------------------------------
  // Write data queue
  // ---------------------------------------------------------------------------

  // Each entry fills in two cycles, one half from the port register per cycle.
  // Grants come only in the first cycle of a slot, so a low half and a high
  // half never arrive together.
  assign pop = high_pending_q || write_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index    <= 2'd0;
      read_index     <= 2'd0;
      count          <= 3'd0;
      high_push_q    <= 1'b0;
      high_cluster_q <= 2'd0;
      high_index_q   <= 2'd0;
    end else begin
      high_push_q    <= write_push;
      high_cluster_q <= write_cluster;
      high_index_q   <= write_index;
      if (write_push) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      count <= count + 3'(write_push) - 3'(pop);
    end
  end

  assign write_room    = ((count + 3'(write_push)) != 3'(WRITE_DEPTH));
  assign incoming_half = request_half[high_push_q ? high_cluster_q : write_cluster];

  for (genvar entry = 0; entry < WRITE_DEPTH; entry++) begin : g_entry
    logic         low_clk;
    logic         high_clk;
    logic [143:0] low_q;
    logic [143:0] high_q;

    pmc_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (write_push && (write_index == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    pmc_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (high_push_q && (high_index_q == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_q <= incoming_half;
    end

    always_ff @(posedge high_clk) begin
      high_q <= incoming_half;
    end

    assign low_half[entry]  = low_q;
    assign high_half[entry] = high_q;
  end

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
    logic [143:0] half_q;

    assign load_low  = write_send && (write_bank == 2'(bank));
    assign load_high = high_pending_q && (high_bank_q == 2'(bank));

    pmc_clock_gate u_half_gate (
      .clk         (clk),
      .enable      (load_low || load_high),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      half_q <= load_high ? high_half[read_index] : low_half[read_index];
    end

    assign {bank_req_wstrb[bank], bank_req_wdata[bank]} = half_q;
  end

endmodule
