// =============================================================================
// pmc_apb_reset_cut_tb.sv : register write cut by a fabric reset
// =============================================================================

module pmc_apb_reset_cut_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] STATUS      = 12'h004;
  localparam logic [11:0] HANDLE_BASE = 12'h008;
  localparam logic [11:0] LINK_BASE   = 12'h00C;

  localparam logic [31:0] CUT_VALUE   = 32'h1234_5678;
  localparam logic [31:0] NEXT_VALUE  = 32'h0E5A_B0C4;

  localparam real    PERIOD_NS     = 0.909;
  localparam real    APB_PERIOD_NS = 10.0;
  localparam int     STATUS_POLLS  = 200;
  localparam int     OKAY_PERIODS  = 4;
  localparam int     SETTLE_CYCLES = 4000;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic clk;
  logic apb_clk;
  logic rst_n;
  logic apb_rst_n;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // Same APB clock as the top-level testbench, off the fabric edges
  initial begin
    apb_clk = 1'b0;
    #3.3;
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  // ===========================================================================
  // Design, with idle clusters and a quiet memory port
  // ===========================================================================

  logic [3:0]   req_ready;
  logic [3:0]   rsp_valid;
  logic         pm_awvalid;
  logic         pm_wvalid;
  logic         pm_arvalid;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic [24:0]  scan_out;

  pmc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),

    .cl0_req_valid  (1'b0),
    .cl0_req_ready  (req_ready[0]),
    .cl0_req_handle ('0),
    .cl0_req_offset ('0),
    .cl0_req_length ('0),
    .cl0_req_write  (1'b0),
    .cl0_req_tag    ('0),
    .cl0_req_wdata  ('0),
    .cl0_req_wstrb  ('0),
    .cl0_rsp_valid  (rsp_valid[0]),
    .cl0_rsp_ready  (1'b1),
    .cl0_rsp_data   (),
    .cl0_rsp_tag    (),
    .cl0_rsp_last   (),
    .cl0_rsp_error  (),

    .cl1_req_valid  (1'b0),
    .cl1_req_ready  (req_ready[1]),
    .cl1_req_handle ('0),
    .cl1_req_offset ('0),
    .cl1_req_length ('0),
    .cl1_req_write  (1'b0),
    .cl1_req_tag    ('0),
    .cl1_req_wdata  ('0),
    .cl1_req_wstrb  ('0),
    .cl1_rsp_valid  (rsp_valid[1]),
    .cl1_rsp_ready  (1'b1),
    .cl1_rsp_data   (),
    .cl1_rsp_tag    (),
    .cl1_rsp_last   (),
    .cl1_rsp_error  (),

    .cl2_req_valid  (1'b0),
    .cl2_req_ready  (req_ready[2]),
    .cl2_req_handle ('0),
    .cl2_req_offset ('0),
    .cl2_req_length ('0),
    .cl2_req_write  (1'b0),
    .cl2_req_tag    ('0),
    .cl2_req_wdata  ('0),
    .cl2_req_wstrb  ('0),
    .cl2_rsp_valid  (rsp_valid[2]),
    .cl2_rsp_ready  (1'b1),
    .cl2_rsp_data   (),
    .cl2_rsp_tag    (),
    .cl2_rsp_last   (),
    .cl2_rsp_error  (),

    .cl3_req_valid  (1'b0),
    .cl3_req_ready  (req_ready[3]),
    .cl3_req_handle ('0),
    .cl3_req_offset ('0),
    .cl3_req_length ('0),
    .cl3_req_write  (1'b0),
    .cl3_req_tag    ('0),
    .cl3_req_wdata  ('0),
    .cl3_req_wstrb  ('0),
    .cl3_rsp_valid  (rsp_valid[3]),
    .cl3_rsp_ready  (1'b1),
    .cl3_rsp_data   (),
    .cl3_rsp_tag    (),
    .cl3_rsp_last   (),
    .cl3_rsp_error  (),

    .pm_awvalid     (pm_awvalid),
    .pm_awready     (1'b1),
    .pm_awid        (),
    .pm_awaddr      (),
    .pm_awlen       (),
    .pm_awsize      (),
    .pm_awburst     (),
    .pm_wvalid      (pm_wvalid),
    .pm_wready      (1'b1),
    .pm_wdata       (),
    .pm_wstrb       (),
    .pm_wlast       (),
    .pm_bvalid      (1'b0),
    .pm_bready      (),
    .pm_bid         ('0),
    .pm_bresp       ('0),
    .pm_arvalid     (pm_arvalid),
    .pm_arready     (1'b1),
    .pm_arid        (),
    .pm_araddr      (),
    .pm_arlen       (),
    .pm_arsize      (),
    .pm_arburst     (),
    .pm_rvalid      (1'b0),
    .pm_rready      (),
    .pm_rid         ('0),
    .pm_rdata       ('0),
    .pm_rresp       ('0),
    .pm_rlast       (1'b0),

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

  pmc_tb_apb u_apb (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // ===========================================================================
  // Case results
  // ===========================================================================

  string  case_name;
  int     case_failures;
  string  case_reasons [$];
  string  failed_cases [$];
  int     passed_cases;

  function automatic void note(string message);
    case_failures++;
    case_reasons.push_back(message);
  endfunction

  function automatic void start_case(string name);
    case_name = name;
    case_failures = 0;
    case_reasons.delete();
  endfunction

  function automatic void end_case();
    string reason;
    if (case_failures == 0) begin
      passed_cases++;
      $display("case %s PASS", case_name);
      return;
    end
    reason = case_reasons[0];
    for (int i = 1; i < case_reasons.size(); i++)
      reason = {reason, "; ", case_reasons[i]};
    $display("case %s FAIL: %s", case_name, reason);
    failed_cases.push_back(case_name);
  endfunction

  // ===========================================================================
  // Transfer ends seen at the pins
  // ===========================================================================

  realtime end_time;
  realtime fall_time;
  logic    pready_at_fall;

  always @(posedge apb_clk)
    if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1)
      end_time = $realtime;

  // ===========================================================================
  // Register access
  // ===========================================================================

  task automatic register_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    bit          slverr;
    bit          completed;
    u_apb.access(1'b1, address, value, rdata, slverr, completed);
    if (!completed || slverr)
      note($sformatf("write of %08h to %03h ended with pslverr %0d", value, address, slverr));
  endtask

  task automatic register_expect(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] rdata;
    bit          slverr;
    bit          completed;
    u_apb.access(1'b0, address, '0, rdata, slverr, completed);
    if (!completed || slverr)
      note($sformatf("read of %s ended with pslverr %0d", name, slverr));
    else if (rdata !== expected)
      note($sformatf("%s reads %08h, expected %08h", name, rdata, expected));
  endtask

  // Reads may end with pslverr while the fabric side still leaves reset
  task automatic wait_status_ready();
    logic [31:0] status;
    bit          slverr;
    bit          completed;
    bit          ready;
    int          polls;
    polls = 0;
    ready = 1'b0;
    while (!ready && polls < STATUS_POLLS) begin
      u_apb.access(1'b0, STATUS, '0, status, slverr, completed);
      ready = completed && !slverr && status[0] === 1'b1;
      polls++;
    end
    if (!ready)
      note($sformatf("STATUS.READY not read as 1 in %0d polls", STATUS_POLLS));
  endtask

  // Resets fall away from the APB manager's sampling edge
  task automatic bring_up();
    @(negedge apb_clk);
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #0.1;
    apb_rst_n = 1'b1;
    rst_n = 1'b1;
    wait_status_ready();
  endtask

  // ===========================================================================
  // Cut write
  // ===========================================================================

  // rst_n falls before_ns ahead of the apb_clk edge that comes the given
  // number of periods after the access edge, the first edge at which psel
  // and penable are both 1. It rises 100 ps after a clk edge, at least
  // low_ns after the fall.
  task automatic reset_pulse(int periods, real before_ns, real low_ns, bit hold_request);
    logic old_request;

    // penable rises just after the edge ahead of the access edge
    @(posedge apb_penable);
    #((periods + 1) * APB_PERIOD_NS - before_ns);
    rst_n = 1'b0;
    fall_time = $realtime;
    pready_at_fall = apb_pready;

    fork
      // A request flop that resolves late keeps its value across the first
      // edge, while every other flop takes the reset branch.
      if (hold_request) begin
        #(before_ns - 0.010);
        old_request = dut.u_apb_bridge.request_q;
        force dut.u_apb_bridge.request_q = old_request;
        @(posedge apb_clk);
        #0.010;
        release dut.u_apb_bridge.request_q;
      end

      begin
        #(low_ns);
        @(posedge clk);
        #0.1;
        rst_n = 1'b1;
      end
    join
  endtask

  task automatic run_case(string name, int periods, real before_ns, real low_ns, bit hold_request);
    logic [31:0] rdata;
    bit          slverr;
    bit          completed;
    longint      violations;

    start_case(name);
    violations = u_apb.violations;
    bring_up();
    end_time = 0.0;
    fork
      u_apb.access(1'b1, HANDLE_BASE, CUT_VALUE, rdata, slverr, completed);
      reset_pulse(periods, before_ns, low_ns, hold_request);
    join

    // The APB side sees the fall through its synchronizers, so a transfer
    // that ends within a few apb_clk cycles of it may still end with OKAY.
    // Its write is then undone by the reset.
    if (!completed)
      note("the cut write of HANDLE_BASE did not complete");
    else if (!slverr && pready_at_fall !== 1'b1 && end_time > fall_time + OKAY_PERIODS * APB_PERIOD_NS)
      note($sformatf("the cut write of HANDLE_BASE ended with OKAY %.3f ns after rst_n fell",
                     end_time - fall_time));

    // Sweeps finish before the next transfer
    repeat (SETTLE_CYCLES) @(posedge clk);
    register_write(LINK_BASE, NEXT_VALUE);
    register_expect(LINK_BASE, NEXT_VALUE & 32'hFFFF_FFFC, "LINK_BASE after the next write");
    register_expect(HANDLE_BASE, 32'h0, "HANDLE_BASE after the reset");
    wait_status_ready();
    if (u_apb.violations != violations)
      note($sformatf("%0d APB protocol errors", u_apb.violations - violations));
    end_case();
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================

  initial begin
    passed_cases = 0;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    end_time = 0.0;
    fall_time = 0.0;
    pready_at_fall = 1'b0;

    // Edges counted from the access edge; request flop held
    run_case("held_request_before_edge_1",  1, 0.030, 1.5, 1'b1);
    run_case("held_request_before_edge_2",  2, 0.030, 1.5, 1'b1);
    run_case("held_request_mid_cycle",      1, 5.000, 1.5, 1'b1);
    run_case("held_request_long_pulse",     1, 0.040, 40.0, 1'b1);

    // Every flop free
    run_case("free_before_access_edge",     0, 0.030, 1.5, 1'b0);
    run_case("free_before_edge_1",          1, 0.030, 1.5, 1'b0);
    run_case("free_before_edge_2",          2, 0.030, 1.5, 1'b0);
    run_case("free_before_edge_3",          3, 0.030, 1.5, 1'b0);
    run_case("free_before_edge_4",          4, 0.030, 1.5, 1'b0);
    run_case("free_after_edge_1",           1, 9.970, 1.5, 1'b0);
    run_case("free_long_pulse",             2, 0.040, 40.0, 1'b0);

    $display("summary: %0d passed, %0d failed", passed_cases, failed_cases.size());
    foreach (failed_cases[i])
      $error("case %s failed", failed_cases[i]);
    if (failed_cases.size() == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
