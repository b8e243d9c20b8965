// =============================================================================
// pmc_top_fifo.sv : flop queue with clock-gated entries
// =============================================================================

module pmc_top_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit CLEAR = 1'b1,
  parameter bit HEAD  = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int SLOTS      = 1 << INDEX_BITS;

  logic [INDEX_BITS-1:0]        write_index;
  logic [INDEX_BITS-1:0]        read_index;
  logic [SLOTS-1:0][WIDTH-1:0]  storage;

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    if (index == INDEX_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Pointers and occupancy
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push) begin
        write_index <= next_index(write_index);
      end
      if (pop) begin
        read_index <= next_index(read_index);
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign head_valid = (count != '0);

  // With HEAD set the head is held in its own register, loaded a cycle ahead,
  // so the read mux stays off the paths that start at the head. A load of a
  // queue that is not empty is always a pop, so pop drives only the enable.
  if (HEAD) begin : g_head
    logic [WIDTH-1:0] head_q;
    logic             head_load;
    logic             from_push;

    assign head_load = pop || (push && (count == '0));
    assign from_push = (count <= $bits(count)'(1));

    always_ff @(posedge clk) begin
      if (CLEAR && !rst_n) begin
        head_q <= '0;
      end else if (head_load) begin
        head_q <= from_push ? push_data : storage[next_index(read_index)];
      end
    end

    assign head_data = head_q;
  end else begin : g_head
    assign head_data = storage[read_index];
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_load;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_value;

    assign entry_load = push && (write_index == INDEX_BITS'(entry));

    pmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load || (CLEAR && !rst_n)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // Queues of payload are built with CLEAR off and leave their entries
    // unknown until written, which head_valid covers.
    always_ff @(posedge entry_clk) begin
      if (CLEAR && !rst_n) begin
        entry_value <= '0;
      end else begin
        entry_value <= push_data;
      end
    end

    assign storage[entry] = entry_value;
  end

  // Slots past the depth repeat real entries, which keeps the read mux small
  for (genvar slot = DEPTH; slot < SLOTS; slot++) begin : g_unused
    assign storage[slot] = storage[slot - (SLOTS - DEPTH)];
  end

endmodule
