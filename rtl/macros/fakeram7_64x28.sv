// =============================================================================
// fakeram7_64x28.sv : behavioural model of the fakeram7_64x28 macro
// =============================================================================

// Writes replace the word. The read port gives X on a write or with ce_in low,
// so that the design is seen never to use the output in those cycles.
module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [27:0] mem [0:63];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
