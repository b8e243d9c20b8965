// =============================================================================
// pmc_xcheck_tb.sv : four-state check of control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module pmc_xcheck_tb;

  // Clocks
  logic clk = 1'b0;
  logic apb_clk = 1'b0;

  always #0.4545 clk = ~clk;
  always #5.0 apb_clk = ~apb_clk;

  // Inputs held idle
  logic         rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic [3:0]   req_valid = '0;

  // Every ready input is held low, so a valid flop that reset left unknown is
  // not cleared by a handshake and shows at its pin.
  logic [3:0]   rsp_ready = '0;
  logic         axi_ready = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;

  // Outputs
  logic [3:0]   req_ready;
  logic [3:0]   rsp_valid;
  logic [3:0]   rsp_last;
  logic [3:0]   rsp_error;
  logic         pm_awvalid;
  logic         pm_wvalid;
  logic         pm_wlast;
  logic         pm_bready;
  logic         pm_arvalid;
  logic         pm_rready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [24:0]  scan_out;

  pmc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cl0_req_valid  (req_valid[0]),
    .cl0_req_ready  (req_ready[0]),
    .cl0_req_handle ('0),
    .cl0_req_offset ('0),
    .cl0_req_length ('0),
    .cl0_req_write  (1'b0),
    .cl0_req_tag    ('0),
    .cl0_req_wdata  ('0),
    .cl0_req_wstrb  ('0),
    .cl0_rsp_valid  (rsp_valid[0]),
    .cl0_rsp_ready  (rsp_ready[0]),
    .cl0_rsp_data   (),
    .cl0_rsp_tag    (),
    .cl0_rsp_last   (rsp_last[0]),
    .cl0_rsp_error  (rsp_error[0]),
    .cl1_req_valid  (req_valid[1]),
    .cl1_req_ready  (req_ready[1]),
    .cl1_req_handle ('0),
    .cl1_req_offset ('0),
    .cl1_req_length ('0),
    .cl1_req_write  (1'b0),
    .cl1_req_tag    ('0),
    .cl1_req_wdata  ('0),
    .cl1_req_wstrb  ('0),
    .cl1_rsp_valid  (rsp_valid[1]),
    .cl1_rsp_ready  (rsp_ready[1]),
    .cl1_rsp_data   (),
    .cl1_rsp_tag    (),
    .cl1_rsp_last   (rsp_last[1]),
    .cl1_rsp_error  (rsp_error[1]),
    .cl2_req_valid  (req_valid[2]),
    .cl2_req_ready  (req_ready[2]),
    .cl2_req_handle ('0),
    .cl2_req_offset ('0),
    .cl2_req_length ('0),
    .cl2_req_write  (1'b0),
    .cl2_req_tag    ('0),
    .cl2_req_wdata  ('0),
    .cl2_req_wstrb  ('0),
    .cl2_rsp_valid  (rsp_valid[2]),
    .cl2_rsp_ready  (rsp_ready[2]),
    .cl2_rsp_data   (),
    .cl2_rsp_tag    (),
    .cl2_rsp_last   (rsp_last[2]),
    .cl2_rsp_error  (rsp_error[2]),
    .cl3_req_valid  (req_valid[3]),
    .cl3_req_ready  (req_ready[3]),
    .cl3_req_handle ('0),
    .cl3_req_offset ('0),
    .cl3_req_length ('0),
    .cl3_req_write  (1'b0),
    .cl3_req_tag    ('0),
    .cl3_req_wdata  ('0),
    .cl3_req_wstrb  ('0),
    .cl3_rsp_valid  (rsp_valid[3]),
    .cl3_rsp_ready  (rsp_ready[3]),
    .cl3_rsp_data   (),
    .cl3_rsp_tag    (),
    .cl3_rsp_last   (rsp_last[3]),
    .cl3_rsp_error  (rsp_error[3]),
    .pm_awvalid     (pm_awvalid),
    .pm_awready     (axi_ready),
    .pm_awid        (),
    .pm_awaddr      (),
    .pm_awlen       (),
    .pm_awsize      (),
    .pm_awburst     (),
    .pm_wvalid      (pm_wvalid),
    .pm_wready      (axi_ready),
    .pm_wdata       (),
    .pm_wstrb       (),
    .pm_wlast       (pm_wlast),
    .pm_bvalid      (1'b0),
    .pm_bready      (pm_bready),
    .pm_bid         ('0),
    .pm_bresp       ('0),
    .pm_arvalid     (pm_arvalid),
    .pm_arready     (axi_ready),
    .pm_arid        (),
    .pm_araddr      (),
    .pm_arlen       (),
    .pm_arsize      (),
    .pm_arburst     (),
    .pm_rvalid      (1'b0),
    .pm_rready      (pm_rready),
    .pm_rid         ('0),
    .pm_rdata       ('0),
    .pm_rresp       ('0),
    .pm_rlast       (1'b0),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // Control outputs
  wire [27:0] fabric_controls = {req_ready, rsp_valid, rsp_last, rsp_error,
                                 pm_awvalid, pm_wvalid, pm_wlast, pm_bready,
                                 pm_arvalid, pm_rready, scan_out[5:0]};
  wire [1:0]  apb_controls = {apb_pready, apb_pslverr};

  logic checking = 1'b0;
  int   unknown_cycles = 0;

  always @(negedge clk) begin
    if (checking && $isunknown(fabric_controls)) begin
      unknown_cycles++;
      $display("xcheck  unknown fabric control output at %0t: %b", $time, fabric_controls);
    end
  end

  // No request is sent, so the AXI port must stay idle
  int axi_requests = 0;

  always @(negedge clk) begin
    if (checking && (pm_arvalid === 1'b1 || pm_awvalid === 1'b1)) begin
      axi_requests++;
      $display("xcheck  AXI request while idle at %0t", $time);
    end
  end

  always @(negedge apb_clk) begin
    if (checking && $isunknown(apb_controls)) begin
      unknown_cycles++;
      $display("xcheck  unknown APB control output at %0t: %b", $time, apb_controls);
    end
  end

  // APB write
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_paddr = address;
    apb_pwrite = 1'b1;
    apb_pwdata = data;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    do @(posedge apb_clk); while (apb_pready !== 1'b1);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Sequence
  initial begin
    repeat (4) @(posedge apb_clk);
    checking = 1'b1;
    repeat (2) @(posedge apb_clk);
    #1;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (400) @(posedge clk);
    apb_write(12'h000, 32'h1);
    repeat (200) @(posedge clk);
    $display("xcheck  unknown control samples  %5d  limit 0  %s", unknown_cycles,
             unknown_cycles == 0 ? "PASS" : "FAIL");
    $display("xcheck  AXI requests while idle  %5d  limit 0  %s", axi_requests,
             axi_requests == 0 ? "PASS" : "FAIL");
    if (unknown_cycles != 0 || axi_requests != 0) begin
      $error("xcheck: control outputs failed after reset");
    end
    $finish;
  end

endmodule
