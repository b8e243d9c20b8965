// =============================================================================
// pmc_xlate_cursors.sv : per-context translation cursors
// =============================================================================

module pmc_xlate_cursors (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Read by context
  input  logic [4:0]  read_context,
  output logic        read_valid,
  output logic [15:0] read_handle,
  output logic [7:0]  read_tag,
  output logic [15:0] read_length,
  output logic [7:0]  read_index,
  output logic [23:0] read_pointer,
  output logic [23:0] read_next,
  output logic        read_known,

  // Translation write, at the end of this cycle. The enable is known early,
  // and apply says late in the cycle whether the cursor takes the new values.
  input  logic        write_enable,
  input  logic        write_apply,
  input  logic [4:0]  write_context,
  input  logic [15:0] write_handle,
  input  logic [7:0]  write_tag,
  input  logic [15:0] write_length,
  input  logic [7:0]  write_index,
  input  logic [23:0] write_pointer,

  // Next-pointer write, applied in the next cycle while the cursor still
  // holds next_key
  input  logic        next_enable,
  input  logic [4:0]  next_context,
  input  logic [23:0] next_key,
  input  logic [23:0] next_pointer,

  // Invalidation
  input  logic        clear_all,
  input  logic        clear_handle_enable,
  input  logic [15:0] clear_handle
);

  localparam int CURSORS = 32;

  typedef struct packed {
    logic [15:0] handle;
    logic [7:0]  tag;
    logic [15:0] length;
    logic [7:0]  index;
    logic [23:0] pointer;
    logic [23:0] next;
    logic        known;
  } cursor_t;

  logic [CURSORS-1:0] valid;
  cursor_t            cursor [CURSORS];
  cursor_t            selected;

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------

  assign selected     = cursor[read_context];
  assign read_valid   = valid[read_context];
  assign read_handle  = selected.handle;
  assign read_tag     = selected.tag;
  assign read_length  = selected.length;
  assign read_index   = selected.index;
  assign read_pointer = selected.pointer;
  assign read_next    = selected.next;
  assign read_known   = selected.known;

  // ---------------------------------------------------------------------------
  // Next-pointer stage
  // ---------------------------------------------------------------------------

  // The next-pointer write is registered first, so that the chain compare
  // reaches flop inputs only.
  logic        stage_next;
  logic [4:0]  stage_next_context;
  logic [23:0] stage_next_key;
  logic [23:0] stage_next_pointer;
  logic        next_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_next         <= 1'b0;
      stage_next_context <= '0;
      stage_next_key     <= '0;
      stage_next_pointer <= '0;
    end else begin
      stage_next         <= next_enable;
      stage_next_context <= next_context;
      stage_next_key     <= next_key;
      stage_next_pointer <= next_pointer;
    end
  end

  assign next_match = stage_next
                    & valid[stage_next_context]
                    & (cursor[stage_next_context].pointer == stage_next_key);

  // ---------------------------------------------------------------------------
  // Cursors
  // ---------------------------------------------------------------------------

  // A translation write that applies in the same cycle replaces the segment,
  // so it wins over a late next pointer for the old one.
  for (genvar i = 0; i < CURSORS; i++) begin : g_cursor
    logic    write_here;
    logic    apply_here;
    logic    next_here;
    logic    gated_clk;
    cursor_t value;

    assign write_here = write_enable & (write_context == 5'(i));
    assign apply_here = write_here & write_apply;
    assign next_here  = next_match & (stage_next_context == 5'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i] <= 1'b0;
      end else if (apply_here) begin
        valid[i] <= 1'b1;
      end else if (clear_all) begin
        valid[i] <= 1'b0;
      end else if (clear_handle_enable && value.handle == clear_handle) begin
        valid[i] <= 1'b0;
      end
    end

    pmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_here | next_here | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (apply_here) begin
        value.handle  <= write_handle;
        value.tag     <= write_tag;
        value.length  <= write_length;
        value.index   <= write_index;
        value.pointer <= write_pointer;
        value.known   <= 1'b0;
      end else if (next_here) begin
        value.next  <= stage_next_pointer;
        value.known <= 1'b1;
      end
    end

    assign cursor[i] = value;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Clears and translation writes never meet in one cycle.
  clear_write_check : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(write_enable && (clear_all || clear_handle_enable)));

endmodule
