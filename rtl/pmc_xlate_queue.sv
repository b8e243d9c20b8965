// =============================================================================
// pmc_xlate_queue.sv : translator request queue
// =============================================================================

module pmc_xlate_queue
  import pmc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [1:0]  in_cluster,
  input  logic [7:0]  in_tag,
  input  logic [15:0] in_handle,
  input  logic [15:0] in_offset,
  input  logic [7:0]  in_length,
  input  logic        in_release,

  input  logic        pop_possible,
  input  logic        pop,
  output logic        head_valid,
  output logic [1:0]  head_cluster,
  output logic [7:0]  head_tag,
  output logic [15:0] head_handle,
  output logic [15:0] head_offset,
  output logic [7:0]  head_length,
  output logic        head_release,

  output logic        credit
);

  // The head register is one of the XLATE_QUEUE_DEPTH entries.
  localparam int BACKLOG = XLATE_QUEUE_DEPTH - 1;

  typedef struct packed {
    logic [1:0]  cluster;
    logic [7:0]  tag;
    logic [15:0] handle;
    logic [15:0] offset;
    logic [7:0]  length;
    logic        release_flag;
  } request_t;

  request_t   incoming;
  request_t   head;
  request_t   backlog [BACKLOG];
  request_t   backlog_front;
  logic [1:0] write_index;
  logic [1:0] read_index;
  logic [1:0] count;
  logic       backlog_empty;
  logic       head_free;
  logic       head_load;
  logic       into_backlog;
  logic       backlog_pop;

  assign incoming.cluster      = in_cluster;
  assign incoming.tag          = in_tag;
  assign incoming.handle       = in_handle;
  assign incoming.offset       = in_offset;
  assign incoming.length       = in_length;
  assign incoming.release_flag = in_release;

  assign backlog_empty = (count == 2'd0);
  assign head_free     = ~head_valid | pop;
  assign head_load     = head_free & (~backlog_empty | in_valid);
  assign into_backlog  = in_valid & ~(head_free & backlog_empty);
  assign backlog_pop   = head_free & ~backlog_empty;

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
      credit      <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= ~backlog_empty | in_valid;
      end

      if (into_backlog) begin
        write_index <= (write_index == 2'(BACKLOG - 1)) ? '0 : write_index + 2'd1;
      end

      if (backlog_pop) begin
        read_index <= (read_index == 2'(BACKLOG - 1)) ? '0 : read_index + 2'd1;
      end

      count  <= count + 2'(into_backlog) - 2'(backlog_pop);
      credit <= pop;
    end
  end

  // ---------------------------------------------------------------------------
  // Backlog
  // ---------------------------------------------------------------------------

  // The pins load the tail entry whenever a request arrives. The entry only
  // counts when the head register does not take the request.
  for (genvar i = 0; i < BACKLOG; i++) begin : g_backlog
    logic     gated_clk;
    request_t value;

    pmc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((in_valid & (write_index == 2'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= incoming;
      end
    end

    assign backlog[i] = value;
  end

  always_comb begin
    backlog_front = backlog[0];
    for (int i = 1; i < BACKLOG; i++) begin
      if (read_index == 2'(i)) begin
        backlog_front = backlog[i];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head register
  // ---------------------------------------------------------------------------

  // The gate opens on any cycle that may pop, because pop itself settles late
  // in the cycle.
  logic head_gated_clk;

  pmc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (~head_valid | pop_possible | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_gated_clk)
  );

  always_ff @(posedge head_gated_clk) begin
    if (!rst_n) begin
      head <= '0;
    end else if (head_load) begin
      head <= backlog_empty ? incoming : backlog_front;
    end
  end

  assign head_cluster = head.cluster;
  assign head_tag     = head.tag;
  assign head_handle  = head.handle;
  assign head_offset  = head.offset;
  assign head_length  = head.length;
  assign head_release = head.release_flag;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The sender holds one credit for each entry.
  overflow_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(into_backlog && !backlog_pop && count == 2'(BACKLOG)));

  pop_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(pop && !(head_valid && pop_possible)));

endmodule
