// =============================================================================
// pmc_tb_apb.sv : APB manager driving the register port
// =============================================================================

module pmc_tb_apb (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TIMEOUT_CYCLES = 2000;

  longint transfers;
  longint violations;
  bit     in_use = 1'b0;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    transfers = 0;
    violations = 0;
  end

  // Outputs held low in reset
  always @(posedge apb_clk) begin
    if (!apb_rst_n && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)) begin
      violations++;
      $error("APB: pready or pslverr not 0 while apb_rst_n is low");
    end
  end

  // One transfer. With start_now the setup phase is driven at once instead of
  // after the next edge. A transfer cut by apb_rst_n returns completed = 0.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit slverr, output bit completed,
                        input bit start_now = 1'b0);
    int waited;
    while (in_use)
      @(posedge apb_clk);
    in_use = 1'b1;
    if (!start_now)
      @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    completed = 1'b0;
    slverr = 1'b0;
    rdata = '0;
    waited = 0;
    forever begin
      @(posedge apb_clk);
      if (!apb_rst_n)
        break;
      if (apb_penable && apb_pready) begin
        completed = 1'b1;
        slverr = apb_pslverr;
        rdata = apb_prdata;
        break;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        violations++;
        $error("APB: no pready after %0d cycles at address %03h", TIMEOUT_CYCLES, address);
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    in_use = 1'b0;
    transfers++;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] wdata,
                                input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit          slverr;
    bit          completed;
    access(1'b1, address, wdata, rdata, slverr, completed);
    if (!completed || slverr !== expect_error) begin
      violations++;
      $error("APB: write %08h to %03h ended with pslverr %0d, expected %0d",
             wdata, address, slverr, expect_error);
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] rdata);
    bit slverr;
    bit completed;
    access(1'b0, address, '0, rdata, slverr, completed);
    if (!completed || slverr) begin
      violations++;
      $error("APB: read of %03h ended with pslverr", address);
    end
    if ($isunknown(rdata)) begin
      violations++;
      $error("APB: unknown bits in prdata %08h read from %03h", rdata, address);
    end
  endtask

endmodule
