// =============================================================================
// pmc_top_miss_arbiter.sv : AXI4 manager shared by banks and translator
// =============================================================================

module pmc_top_miss_arbiter
  import pmc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              enabled,

  // Bank read and write requests
  input  logic [3:0]        bank_ar_valid,
  input  logic [3:0][2:0]   bank_ar_id,
  input  logic [3:0][23:0]  bank_ar_pointer,
  output logic [3:0]        bank_ar_credit,
  input  logic [3:0]        bank_aw_valid,
  input  logic [3:0][2:0]   bank_aw_id,
  input  logic [3:0][23:0]  bank_aw_pointer,
  output logic [3:0]        bank_aw_credit,
  output logic [3:0]        bank_w_grant,
  input  logic [3:0]        bank_w_valid,
  input  logic [3:0][255:0] bank_w_data,
  input  logic [3:0]        bank_w_last,

  // Translator table reads
  input  logic              xlate_ar_valid,
  input  logic [2:0]        xlate_ar_id,
  input  logic [31:0]       xlate_ar_addr,
  output logic              xlate_ar_credit,

  // Read data and write responses to every source
  output logic [4:0]        source_r_valid,
  output logic [2:0]        source_r_id,
  output logic [255:0]      source_r_data,
  output logic              source_r_last,
  output logic              source_r_error,
  output logic [3:0]        source_b_valid,
  output logic [2:0]        source_b_id,
  output logic              source_b_error,

  // Packet-memory port
  output logic              pm_awvalid,
  input  logic              pm_awready,
  output logic [5:0]        pm_awid,
  output logic [31:0]       pm_awaddr,
  output logic [7:0]        pm_awlen,
  output logic [2:0]        pm_awsize,
  output logic [1:0]        pm_awburst,
  output logic              pm_wvalid,
  input  logic              pm_wready,
  output logic [255:0]      pm_wdata,
  output logic [31:0]       pm_wstrb,
  output logic              pm_wlast,
  input  logic              pm_bvalid,
  output logic              pm_bready,
  input  logic [5:0]        pm_bid,
  input  logic [1:0]        pm_bresp,
  output logic              pm_arvalid,
  input  logic              pm_arready,
  output logic [5:0]        pm_arid,
  output logic [31:0]       pm_araddr,
  output logic [7:0]        pm_arlen,
  output logic [2:0]        pm_arsize,
  output logic [1:0]        pm_arburst,
  input  logic              pm_rvalid,
  output logic              pm_rready,
  input  logic [5:0]        pm_rid,
  input  logic [255:0]      pm_rdata,
  input  logic [1:0]        pm_rresp,
  input  logic              pm_rlast
);

  localparam int AR_SOURCES   = 5;
  localparam int W_ORDER_DEPTH = 16;

  function automatic logic [2:0] wrap_source(input logic [2:0] first, input logic [2:0] step);
    logic [3:0] sum;
    sum = {1'b0, first} + {1'b0, step};
    if (sum >= 4'(AR_SOURCES)) begin
      sum = sum - 4'(AR_SOURCES);
    end
    return sum[2:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Read address queues
  // ---------------------------------------------------------------------------

  logic [7:0]                    ar_waiting;
  logic [7:0][34:0]              ar_head;
  logic [AR_SOURCES-1:0]         ar_pop;
  logic [2:0]                    ar_priority_q;
  logic [2:0]                    ar_winner;
  logic                          ar_any;
  logic                          ar_valid_q;
  logic                          ar_load;
  logic                          ar_clk;
  logic                          ar_length_q;

  // Bank entries hold the pointer, and the line number is added on the way out.
  for (genvar source = 0; source < 4; source++) begin : g_bank_ar
    logic [26:0] entry;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [$clog2(MEM_AR_CREDITS+1)-1:0] count;
    /* verilator lint_on UNUSEDSIGNAL */

    pmc_top_fifo #(
      .WIDTH (27),
      .DEPTH (MEM_AR_CREDITS),
      .CLEAR (1'b0)
    ) u_ar_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (bank_ar_valid[source]),
      .push_data  ({bank_ar_id[source], bank_ar_pointer[source]}),
      .pop        (ar_pop[source]),
      .head_valid (ar_waiting[source]),
      .head_data  (entry),
      .count      (count)
    );

    assign ar_head[source] = {entry, 2'(source), 6'b0};
  end

  for (genvar source = 0; source < AR_SOURCES; source++) begin : g_ar_pop
    assign ar_pop[source] = ar_load && (ar_winner == 3'(source));
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [$clog2(MEM_AR_CREDITS+1)-1:0] xlate_ar_count;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ar_waiting[7:AR_SOURCES] = '0;
  assign ar_head[7:AR_SOURCES]    = '0;

  pmc_top_fifo #(
    .WIDTH (35),
    .DEPTH (MEM_AR_CREDITS),
    .CLEAR (1'b0)
  ) u_xlate_ar_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (xlate_ar_valid),
    .push_data  ({xlate_ar_id, xlate_ar_addr}),
    .pop        (ar_pop[SOURCE_XLATE]),
    .head_valid (ar_waiting[SOURCE_XLATE]),
    .head_data  (ar_head[SOURCE_XLATE]),
    .count      (xlate_ar_count)
  );

  always_comb begin
    ar_any    = 1'b0;
    ar_winner = ar_priority_q;
    for (int step = 0; step < AR_SOURCES; step++) begin
      if (!ar_any && ar_waiting[wrap_source(ar_priority_q, 3'(step))]) begin
        ar_any    = 1'b1;
        ar_winner = wrap_source(ar_priority_q, 3'(step));
      end
    end
  end

  assign ar_load = enabled && ar_any && (!ar_valid_q || pm_arready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid_q      <= 1'b0;
      ar_priority_q   <= 3'd0;
      bank_ar_credit  <= 4'b0;
      xlate_ar_credit <= 1'b0;
    end else begin
      bank_ar_credit  <= ar_pop[3:0];
      xlate_ar_credit <= ar_pop[4];
      if (ar_load) begin
        ar_valid_q    <= 1'b1;
        ar_priority_q <= wrap_source(ar_winner, 3'd1);
      end else if (pm_arready) begin
        ar_valid_q <= 1'b0;
      end
    end
  end

  pmc_clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (ar_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    pm_araddr <= ar_head[ar_winner][31:0];
    if (!rst_n) begin
      pm_arid     <= '0;
      ar_length_q <= 1'b0;
    end else begin
      pm_arid     <= {ar_winner, ar_head[ar_winner][34:32]};
      ar_length_q <= (ar_winner != SOURCE_XLATE);
    end
  end

  assign pm_arvalid = ar_valid_q && rst_n;
  assign pm_arlen   = {7'b0, ar_length_q};
  assign pm_arsize  = 3'd5;
  assign pm_arburst = 2'd1;

  // ---------------------------------------------------------------------------
  // Write address queues
  // ---------------------------------------------------------------------------

  logic [3:0]                    aw_waiting;
  logic [3:0][34:0]              aw_head;
  logic [3:0]                    aw_pop;
  logic [1:0]                    aw_priority_q;
  logic [1:0]                    aw_winner;
  logic                          aw_any;
  logic                          aw_valid_q;
  logic                          aw_load;
  logic                          aw_clk;
  logic [4:0]                    aw_id_q;
  logic [25:0]                   aw_line_q;
  logic                          order_valid;
  logic [1:0]                    order_bank;
  logic [$clog2(W_ORDER_DEPTH+1)-1:0] order_count;
  logic                          order_space;
  logic                          grant_now;

  for (genvar source = 0; source < 4; source++) begin : g_aw_queue
    logic [26:0] entry;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [$clog2(MEM_AW_CREDITS+1)-1:0] count;
    /* verilator lint_on UNUSEDSIGNAL */

    pmc_top_fifo #(
      .WIDTH (27),
      .DEPTH (MEM_AW_CREDITS),
      .CLEAR (1'b0)
    ) u_aw_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (bank_aw_valid[source]),
      .push_data  ({bank_aw_id[source], bank_aw_pointer[source]}),
      .pop        (aw_pop[source]),
      .head_valid (aw_waiting[source]),
      .head_data  (entry),
      .count      (count)
    );

    assign aw_head[source] = {entry, 2'(source), 6'b0};
    assign aw_pop[source]  = aw_load && (aw_winner == 2'(source));
  end

  always_comb begin
    aw_any    = 1'b0;
    aw_winner = aw_priority_q;
    for (int step = 0; step < 4; step++) begin
      if (!aw_any && aw_waiting[aw_priority_q + 2'(step)]) begin
        aw_any    = 1'b1;
        aw_winner = aw_priority_q + 2'(step);
      end
    end
  end

  assign order_space = (order_count != 5'(W_ORDER_DEPTH));
  assign aw_load     = enabled && aw_any && order_space && (!aw_valid_q || pm_awready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid_q     <= 1'b0;
      aw_priority_q  <= 2'd0;
      bank_aw_credit <= 4'b0;
    end else begin
      bank_aw_credit <= aw_pop;
      if (aw_load) begin
        aw_valid_q    <= 1'b1;
        aw_priority_q <= aw_winner + 2'd1;
      end else if (pm_awready) begin
        aw_valid_q <= 1'b0;
      end
    end
  end

  pmc_clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (aw_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_line_q <= aw_head[aw_winner][31:6];
    if (!rst_n) begin
      aw_id_q <= '0;
    end else begin
      aw_id_q <= {aw_winner, aw_head[aw_winner][34:32]};
    end
  end

  assign pm_awid    = {1'b0, aw_id_q};
  assign pm_awaddr  = {aw_line_q, 6'b0};
  assign pm_awvalid = aw_valid_q && rst_n;
  assign pm_awlen   = 8'd1;
  assign pm_awsize  = 3'd5;
  assign pm_awburst = 2'd1;

  // ---------------------------------------------------------------------------
  // Write data in write address order
  // ---------------------------------------------------------------------------

  logic                          outstanding_q;
  logic [1:0]                    data_bank_q;
  logic                          beat_in;
  logic                          beat_valid;
  logic [256:0]                  beat_head;
  logic [1:0]                    beat_count;
  logic                          w_load;
  logic                          w_valid_q;
  logic                          w_clk;

  pmc_top_fifo #(
    .WIDTH (2),
    .DEPTH (W_ORDER_DEPTH)
  ) u_w_order_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (aw_load),
    .push_data  (aw_winner),
    .pop        (grant_now),
    .head_valid (order_valid),
    .head_data  (order_bank),
    .count      (order_count)
  );

  // One write-back is granted at a time, so beats never arrive from two banks at once.
  assign grant_now = !outstanding_q && order_valid && (beat_count == 2'd0);
  assign beat_in   = outstanding_q && bank_w_valid[data_bank_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= 1'b0;
      data_bank_q   <= 2'd0;
      bank_w_grant  <= 4'b0;
    end else begin
      bank_w_grant             <= 4'b0;
      bank_w_grant[order_bank] <= grant_now;
      if (grant_now) begin
        outstanding_q <= 1'b1;
        data_bank_q   <= order_bank;
      end else if (beat_in && bank_w_last[data_bank_q]) begin
        outstanding_q <= 1'b0;
      end
    end
  end

  pmc_top_fifo #(
    .WIDTH (257),
    .DEPTH (2),
    .CLEAR (1'b0)
  ) u_w_beat_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (beat_in),
    .push_data  ({bank_w_last[data_bank_q], bank_w_data[data_bank_q]}),
    .pop        (w_load),
    .head_valid (beat_valid),
    .head_data  (beat_head),
    .count      (beat_count)
  );

  assign w_load = beat_valid && (!w_valid_q || pm_wready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid_q <= 1'b0;
    end else if (w_load) begin
      w_valid_q <= 1'b1;
    end else if (pm_wready) begin
      w_valid_q <= 1'b0;
    end
  end

  pmc_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (w_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    pm_wdata <= beat_head[255:0];
    if (!rst_n) begin
      pm_wlast <= 1'b0;
    end else begin
      pm_wlast <= beat_head[256];
    end
  end

  assign pm_wvalid = w_valid_q && rst_n;
  assign pm_wstrb  = '1;

  // ---------------------------------------------------------------------------
  // Read data and write responses
  // ---------------------------------------------------------------------------

  logic r_clk;
  logic b_clk;

  assign pm_rready = 1'b1;
  assign pm_bready = 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_r_valid <= 5'b0;
      source_b_valid <= 4'b0;
    end else begin
      for (int source = 0; source < AR_SOURCES; source++) begin
        source_r_valid[source] <= pm_rvalid && (pm_rid[5:3] == 3'(source));
      end
      for (int source = 0; source < 4; source++) begin
        source_b_valid[source] <= pm_bvalid && (pm_bid[5:3] == 3'(source));
      end
    end
  end

  pmc_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (pm_rvalid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    source_r_data <= pm_rdata;
    if (!rst_n) begin
      source_r_id    <= 3'd0;
      source_r_last  <= 1'b0;
      source_r_error <= 1'b0;
    end else begin
      source_r_id    <= pm_rid[2:0];
      source_r_last  <= pm_rlast;
      source_r_error <= (pm_rresp != 2'b00);
    end
  end

  pmc_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (pm_bvalid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge b_clk) begin
    if (!rst_n) begin
      source_b_id    <= 3'd0;
      source_b_error <= 1'b0;
    end else begin
      source_b_id    <= pm_bid[2:0];
      source_b_error <= (pm_bresp != 2'b00);
    end
  end

endmodule
