// =============================================================================
// pmc_top_read_crossbar.sv : bank receive queues and cluster ordering
// =============================================================================

module pmc_top_read_crossbar
  import pmc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Bank responses
  input  logic [3:0]        bank_rsp_valid,
  input  logic [3:0][255:0] bank_rsp_data,
  input  logic [3:0]        bank_rsp_error,
  input  logic [3:0]        bank_rsp_last,
  output logic [3:0]        bank_rsp_credit,

  // Line owners in issue order
  input  logic [3:0]        owner_push,
  input  logic [3:0][1:0]   owner_cluster,

  // Requests in issue order
  output logic [3:0]        order_space,
  input  logic [3:0]        order_push,
  input  logic              order_local,
  input  logic              order_error,
  input  logic [7:0]        order_tag,
  input  logic [1:0]        order_first_bank,
  input  logic [1:0]        order_extra_lines,

  // Beats offered to the ports
  output logic [3:0]        beat_valid,
  input  logic [3:0]        beat_ready,
  output logic [3:0][255:0] beat_data,
  output logic [3:0][7:0]   beat_tag,
  output logic [3:0]        beat_last,
  output logic [3:0]        beat_error
);

  localparam int ORDER_DEPTH = 8;
  localparam int OWNER_DEPTH = 4 * ORDER_DEPTH;
  localparam int ORDER_BITS  = 14;

  logic [3:0]              head_valid;
  logic [3:0][255:0]       head_data;
  logic [3:0]              head_error;
  logic [3:0]              head_last;
  logic [3:0]              owner_valid;
  logic [3:0][1:0]         owner_head;
  logic [3:0][3:0]         take_from;
  logic [3:0]              bank_pop;

  // ---------------------------------------------------------------------------
  // Bank receive queues
  // ---------------------------------------------------------------------------

  // A bank can hold one line for each request in the order queues, so the
  // owner queue never fills.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [257:0]                      receive_head;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [$clog2(RSP_CREDITS+1)-1:0]  receive_count;
    logic [$clog2(OWNER_DEPTH+1)-1:0]  owner_count;
    /* verilator lint_on UNUSEDSIGNAL */

    pmc_top_fifo #(
      .WIDTH (258),
      .DEPTH (RSP_CREDITS),
      .CLEAR (1'b0)
    ) u_receive_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (bank_rsp_valid[bank]),
      .push_data  ({bank_rsp_error[bank], bank_rsp_last[bank], bank_rsp_data[bank]}),
      .pop        (bank_pop[bank]),
      .head_valid (head_valid[bank]),
      .head_data  (receive_head),
      .count      (receive_count)
    );

    assign head_error[bank] = receive_head[257];
    assign head_last[bank]  = receive_head[256];
    assign head_data[bank]  = receive_head[255:0];

    pmc_top_fifo #(
      .WIDTH (2),
      .DEPTH (OWNER_DEPTH),
      .CLEAR (1'b0),
      .HEAD  (1'b1)
    ) u_owner_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (owner_push[bank]),
      .push_data  (owner_cluster[bank]),
      .pop        (bank_pop[bank] && head_last[bank]),
      .head_valid (owner_valid[bank]),
      .head_data  (owner_head[bank]),
      .count      (owner_count)
    );

    assign bank_pop[bank] = take_from[0][bank] || take_from[1][bank]
                            || take_from[2][bank] || take_from[3][bank];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_rsp_credit[bank] <= 1'b0;
      end else begin
        bank_rsp_credit[bank] <= bank_pop[bank];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Cluster order queues and crossbar
  // ---------------------------------------------------------------------------

  for (genvar cluster = 0; cluster < 4; cluster++) begin : g_cluster
    logic                             entry_valid;
    logic [ORDER_BITS-1:0]            entry;
    logic [$clog2(ORDER_DEPTH+1)-1:0] entry_count;
    logic                             entry_local;
    logic                             entry_error;
    logic [7:0]                       entry_tag;
    logic [1:0]                       entry_first_bank;
    logic [1:0]                       entry_extra_lines;
    logic [1:0]                       line_index_q;
    logic [1:0]                       bank;
    logic                             bank_ours;
    logic                             final_line;
    logic                             take;
    logic                             entry_done;

    pmc_top_fifo #(
      .WIDTH (ORDER_BITS),
      .DEPTH (ORDER_DEPTH),
      .HEAD  (1'b1)
    ) u_order_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (order_push[cluster]),
      .push_data  ({order_local, order_error, order_tag, order_first_bank, order_extra_lines}),
      .pop        (entry_done),
      .head_valid (entry_valid),
      .head_data  (entry),
      .count      (entry_count)
    );

    assign order_space[cluster] = (entry_count != ORDER_DEPTH[$clog2(ORDER_DEPTH+1)-1:0]);

    assign {entry_local, entry_error, entry_tag, entry_first_bank, entry_extra_lines} = entry;

    assign bank       = entry_first_bank + line_index_q;
    assign bank_ours  = head_valid[bank] && owner_valid[bank] && (owner_head[bank] == 2'(cluster));
    assign final_line = (line_index_q == entry_extra_lines);

    assign beat_valid[cluster] = entry_valid && (entry_local || bank_ours);
    assign take                = beat_valid[cluster] && beat_ready[cluster];
    assign entry_done          = take && (entry_local || (head_last[bank] && final_line));

    always_comb begin
      take_from[cluster]       = 4'b0;
      take_from[cluster][bank] = take && !entry_local;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_index_q <= 2'd0;
      end else if (entry_done) begin
        line_index_q <= 2'd0;
      end else if (take && !entry_local && head_last[bank]) begin
        line_index_q <= line_index_q + 2'd1;
      end
    end

    assign beat_data[cluster]  = entry_local ? 256'b0 : head_data[bank];
    assign beat_tag[cluster]   = entry_tag;
    assign beat_last[cluster]  = entry_local || (head_last[bank] && final_line);
    assign beat_error[cluster] = entry_local ? entry_error : head_error[bank];
  end

endmodule
