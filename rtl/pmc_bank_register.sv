// =============================================================================
// pmc_bank_register.sv : clock-gated register group of the bank
// =============================================================================

module pmc_bank_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  // The gate is held open in reset so that the synchronous clear reaches q
  pmc_clock_gate u_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      q <= '0;
    end else begin
      q <= d;
    end
  end

endmodule
