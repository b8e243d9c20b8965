// =============================================================================
// pmc_top_issue.sv : slot reservations and issue of line operations
// =============================================================================

module pmc_top_issue
  import pmc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             decision_window,

  // Request record from the arbiter
  input  logic             info_push,
  output logic             info_room,
  input  logic [1:0]       info_cluster,
  input  logic [7:0]       info_tag,
  input  logic             info_crossing,
  input  logic             info_write,
  input  logic             info_release,
  input  logic [1:0]       info_first_line,
  input  logic [1:0]       info_extra_lines,
  input  logic [1:0]       info_first_beats,
  input  logic [1:0]       info_last_beats,

  // Translator result
  input  logic             xlate_res_valid,
  input  logic [23:0]      xlate_res_pointer,
  input  logic [1:0]       xlate_res_status,
  output logic             xlate_res_credit,

  // Bank requests
  output logic [3:0]       bank_req_valid,
  output logic [3:0]       bank_req_write,
  output logic [3:0][23:0] bank_req_pointer,
  output logic [3:0][1:0]  bank_req_beats,
  input  logic [3:0]       bank_req_credit,

  // Write data steering
  output logic             write_send,
  output logic [1:0]       write_bank,
  output logic             write_drop,

  // Response order
  output logic [3:0]       owner_push,
  output logic [3:0][1:0]  owner_cluster,
  input  logic [3:0]       order_space,
  output logic [3:0]       order_push,
  output logic             order_local,
  output logic             order_error,
  output logic [7:0]       order_tag,
  output logic [1:0]       order_first_bank,
  output logic [1:0]       order_extra_lines
);

  localparam int INFO_DEPTH  = 8;
  localparam int INFO_BITS   = 21;
  localparam int RESULT_BITS = 26;
  localparam int CREDIT_BITS = $clog2(BANK_QUEUE_DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Request record queue
  // ---------------------------------------------------------------------------

  logic                        info_valid;
  logic [INFO_BITS-1:0]        info_head;
  logic [$clog2(INFO_DEPTH+1)-1:0] info_count;
  logic                        decide;

  logic [1:0]                  head_cluster;
  logic [7:0]                  head_tag;
  logic                        head_crossing;
  logic                        head_write;
  logic                        head_release;
  logic [1:0]                  head_first_line;
  logic [1:0]                  head_extra_lines;
  logic [1:0]                  head_first_beats;
  logic [1:0]                  head_last_beats;

  pmc_top_fifo #(
    .WIDTH (INFO_BITS),
    .DEPTH (INFO_DEPTH),
    .HEAD  (1'b1)
  ) u_info_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (info_push),
    .push_data  ({info_cluster, info_tag, info_crossing, info_write, info_release,
                  info_first_line, info_extra_lines, info_first_beats, info_last_beats}),
    .pop        (decide),
    .head_valid (info_valid),
    .head_data  (info_head),
    .count      (info_count)
  );

  assign info_room  = ((info_count + $bits(info_count)'(info_push)) != INFO_DEPTH[$clog2(INFO_DEPTH+1)-1:0]);

  assign {head_cluster, head_tag, head_crossing, head_write, head_release,
          head_first_line, head_extra_lines, head_first_beats, head_last_beats} = info_head;

  // ---------------------------------------------------------------------------
  // Result queue with bypass
  // ---------------------------------------------------------------------------

  logic                        stored_valid;
  logic [RESULT_BITS-1:0]      stored_result;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [$clog2(RESULT_CREDITS+1)-1:0] stored_count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                        result_valid;
  logic [23:0]                 result_pointer;
  logic [1:0]                  result_status;
  logic                        result_pop;
  logic                        result_push;

  // A result that arrives in a decision cycle with the queue empty is used at once.
  assign result_push = xlate_res_valid && !(result_pop && !stored_valid);

  pmc_top_fifo #(
    .WIDTH (RESULT_BITS),
    .DEPTH (RESULT_CREDITS),
    .CLEAR (1'b0)
  ) u_result_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (result_push),
    .push_data  ({xlate_res_pointer, xlate_res_status}),
    .pop        (result_pop && stored_valid),
    .head_valid (stored_valid),
    .head_data  (stored_result),
    .count      (stored_count)
  );

  assign result_valid   = stored_valid || xlate_res_valid;
  assign result_pointer = stored_valid ? stored_result[25:2] : xlate_res_pointer;
  assign result_status  = stored_valid ? stored_result[1:0] : xlate_res_status;

  // ---------------------------------------------------------------------------
  // Reservation table
  // ---------------------------------------------------------------------------

  logic [1:0]                  upcoming_q;
  logic [3:0][3:0]             row_valid_q;
  logic [3:0][3:0]             port_reserved_q;
  logic [3:0][3:0][1:0]        row_cluster;
  logic [3:0][3:0][23:0]       row_pointer;
  logic [3:0][3:0][1:0]        row_beats;
  logic [3:0][CREDIT_BITS-1:0] credit_q;
  logic [3:0]                  credit_ok;

  logic                        head_ready;
  logic                        local_response;
  logic                        local_error;
  logic [3:0]                  line_used;
  logic [3:0][1:0]             line_bank;
  logic [3:0][1:0]             line_row;
  logic [3:0][1:0]             line_beats;
  logic [3:0][3:0]             reserved_from;
  logic [3:0]                  slot_free;
  logic                        row_ok;
  logic                        lines_fit;
  logic                        boundary;
  logic                        send_new;
  logic                        head_waits;

  assign head_ready     = info_valid && (head_crossing || result_valid);
  assign local_error    = head_crossing || (result_status != STATUS_OK);
  assign local_response = local_error || head_release;

  assign line_used = {head_extra_lines == 2'd3, head_extra_lines >= 2'd2, head_extra_lines != 2'd0, 1'b1};

  // Bank reservations from each offset on
  always_comb begin
    reserved_from = '0;
    for (int offset = 0; offset < 4; offset++) begin
      for (int later = offset; later < 4; later++) begin
        reserved_from[offset] = reserved_from[offset] | row_valid_q[upcoming_q + 2'(later)];
      end
    end
  end

  // Refuse a line while its bank is reserved in the line's slot or a later
  // one. A bank serves lines in arrival order, so the new line would overtake
  // the earlier request, and a read could return the bytes of a later write.
  for (genvar line = 0; line < 4; line++) begin : g_line
    assign line_bank[line]  = head_first_line + 2'(line);
    assign line_row[line]   = upcoming_q + 2'(line);
    assign line_beats[line] = ((line == 0) ? head_first_beats : 2'b11)
                              & ((2'(line) == head_extra_lines) ? head_last_beats : 2'b11);
    assign slot_free[line]  = !line_used[line]
                              || (!reserved_from[line][line_bank[line]]
                                  && !port_reserved_q[line_row[line]][head_cluster]);
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_credit_ok
    assign credit_ok[bank] = (credit_q[bank] != '0);
  end

  // A scheduled line whose bank has no credit holds the whole table for a slot.
  assign row_ok    = ((row_valid_q[upcoming_q] & ~credit_ok) == 4'b0);
  assign lines_fit = (&slot_free) && credit_ok[head_first_line];
  assign boundary  = decision_window && row_ok;
  assign decide    = boundary && head_ready && order_space[head_cluster]
                     && (local_response ? !port_reserved_q[upcoming_q][head_cluster] : lines_fit);
  assign send_new  = decide && !local_response;

  // Gate enables below use head_waits rather than decide, which keeps the
  // translator result pins off every clock-gate enable of the issue stage.
  assign head_waits = boundary && info_valid && !head_crossing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upcoming_q      <= 2'd0;
      row_valid_q     <= '0;
      port_reserved_q <= '0;
    end else begin
      if (boundary) begin
        upcoming_q                  <= upcoming_q + 2'd1;
        row_valid_q[upcoming_q]     <= 4'b0;
        port_reserved_q[upcoming_q] <= 4'b0;
      end
      if (send_new) begin
        for (int line = 1; line < 4; line++) begin
          if (line_used[line]) begin
            row_valid_q[line_row[line]][line_bank[line]]  <= 1'b1;
            port_reserved_q[line_row[line]][head_cluster] <= 1'b1;
          end
        end
      end
    end
  end

  for (genvar row = 0; row < 4; row++) begin : g_row
    logic [1:0] line_index;

    assign line_index = 2'(row) - upcoming_q;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      logic        row_load;
      logic        row_clk;
      logic [1:0]  cluster_q;
      logic [23:0] pointer_q;
      logic [1:0]  beats_q;

      // A free row entry may be loaded for a head that is not sent, and a
      // reserved one is never touched, so the entries need no reset.
      assign row_load = head_waits && (line_index != 2'd0) && line_used[line_index]
                        && (line_bank[line_index] == 2'(bank)) && !row_valid_q[row][bank];

      pmc_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (row_load),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        cluster_q <= head_cluster;
        pointer_q <= result_pointer;
        beats_q   <= line_beats[line_index];
      end

      assign row_cluster[row][bank] = cluster_q;
      assign row_pointer[row][bank] = pointer_q;
      assign row_beats[row][bank]   = beats_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue registers and bank credits
  // ---------------------------------------------------------------------------

  for (genvar bank = 0; bank < 4; bank++) begin : g_issue
    logic        new_here;
    logic        row_here;
    logic        sent;
    logic        issue_load;
    logic        issue_clk;
    logic        write_q;
    logic [23:0] pointer_q;
    logic [1:0]  beats_q;

    assign new_here = send_new && (head_first_line == 2'(bank));
    assign row_here = boundary && row_valid_q[upcoming_q][bank];
    assign sent     = new_here || row_here;

    assign owner_push[bank]    = sent;
    assign owner_cluster[bank] = row_here ? row_cluster[upcoming_q][bank] : head_cluster;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_req_valid[bank] <= 1'b0;
        credit_q[bank]       <= CREDIT_BITS'(BANK_QUEUE_DEPTH);
      end else begin
        bank_req_valid[bank] <= sent;
        credit_q[bank]       <= credit_q[bank] + CREDIT_BITS'(bank_req_credit[bank]) - CREDIT_BITS'(sent);
      end
    end

    // A scheduled line and a new first line never meet in one bank, because
    // the reservation check refuses the new one, so row_here alone selects.
    assign issue_load = row_here || (head_waits && (head_first_line == 2'(bank)));

    pmc_clock_gate u_issue_gate (
      .clk         (clk),
      .enable      (issue_load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (issue_clk)
    );

    always_ff @(posedge issue_clk) begin
      pointer_q <= row_here ? row_pointer[upcoming_q][bank] : result_pointer;
      if (!rst_n) begin
        write_q <= 1'b0;
        beats_q <= 2'd0;
      end else if (row_here) begin
        write_q <= 1'b0;
        beats_q <= row_beats[upcoming_q][bank];
      end else begin
        write_q <= head_write;
        beats_q <= line_beats[0];
      end
    end

    assign bank_req_write[bank]   = write_q;
    assign bank_req_pointer[bank] = pointer_q;
    assign bank_req_beats[bank]   = beats_q;
  end

  // ---------------------------------------------------------------------------
  // Result credit, write data and response order
  // ---------------------------------------------------------------------------

  assign result_pop = decide && !head_crossing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xlate_res_credit <= 1'b0;
    end else begin
      xlate_res_credit <= result_pop;
    end
  end

  assign write_send = send_new && head_write;
  assign write_bank = head_first_line;
  assign write_drop = decide && local_response && head_write && !head_release && !head_crossing;

  always_comb begin
    order_push               = 4'b0;
    order_push[head_cluster] = decide;
  end

  assign order_local       = local_response;
  assign order_error       = local_error;
  assign order_tag         = head_tag;
  assign order_first_bank  = head_first_line;
  assign order_extra_lines = local_response ? 2'd0 : head_extra_lines;

endmodule
