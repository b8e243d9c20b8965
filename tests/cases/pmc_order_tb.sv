// =============================================================================
// pmc_order_tb.sv : whole-segment read against a later write
// =============================================================================

`timescale 1ns/1ps

module pmc_order_tb;

  import pmc_ref_pkg::*;

  // ===========================================================================
  // Registers and constants
  // ===========================================================================

  localparam logic [11:0] CTRL        = 12'h000;
  localparam logic [11:0] STATUS      = 12'h004;
  localparam logic [11:0] HANDLE_BASE = 12'h008;
  localparam logic [11:0] LINK_BASE   = 12'h00C;

  localparam logic [31:0] HANDLE_TABLE    = 32'hF000_0000;
  localparam logic [31:0] LINK_TABLE      = 32'hE000_0000;
  localparam longint      RESPONSE_CYCLES = 2000;
  localparam longint      WATCHDOG_CYCLES = 60000;

  // Tags 01h and 09h share cursor context 1, so a read tagged 09h after the
  // warming read of 01h misses the cursor and starts from the handle cache.
  localparam logic [7:0]  WARM_TAG     = 8'h01;
  localparam logic [7:0]  HANDLE_TAG   = 8'h09;
  localparam logic [7:0]  OTHER_TAG    = 8'h02;
  localparam int          WRITE_OFFSET = 'hC1;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic   clk = 1'b0;
  logic   apb_clk = 1'b0;
  logic   rst_n = 1'b0;
  logic   apb_rst_n = 1'b0;
  longint cycle = 0;

  // Whole picoseconds a half period, so that every simulator keeps 909 ps
  initial begin
    real period_ns;
    int  period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #(real'(period_ps / 2) / 1000.0) clk = 1'b1;
      #(real'(period_ps - period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever #5.0 apb_clk = ~apb_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic         cl_req_valid  [4];
  logic         cl_req_ready  [4];
  logic [15:0]  cl_req_handle [4];
  logic [15:0]  cl_req_offset [4];
  logic [7:0]   cl_req_length [4];
  logic         cl_req_write  [4];
  logic [7:0]   cl_req_tag    [4];
  logic [255:0] cl_req_wdata  [4];
  logic [31:0]  cl_req_wstrb  [4];
  logic         cl_rsp_valid  [4];
  logic         cl_rsp_ready  [4];
  logic [255:0] cl_rsp_data   [4];
  logic [7:0]   cl_rsp_tag    [4];
  logic         cl_rsp_last   [4];
  logic         cl_rsp_error  [4];

  logic         pm_awvalid;
  logic         pm_awready;
  logic [5:0]   pm_awid;
  logic [31:0]  pm_awaddr;
  logic [7:0]   pm_awlen;
  logic [2:0]   pm_awsize;
  logic [1:0]   pm_awburst;
  logic         pm_wvalid;
  logic         pm_wready;
  logic [255:0] pm_wdata;
  logic [31:0]  pm_wstrb;
  logic         pm_wlast;
  logic         pm_bvalid;
  logic         pm_bready;
  logic [5:0]   pm_bid;
  logic [1:0]   pm_bresp;
  logic         pm_arvalid;
  logic         pm_arready;
  logic [5:0]   pm_arid;
  logic [31:0]  pm_araddr;
  logic [7:0]   pm_arlen;
  logic [2:0]   pm_arsize;
  logic [1:0]   pm_arburst;
  logic         pm_rvalid;
  logic         pm_rready;
  logic [5:0]   pm_rid;
  logic [255:0] pm_rdata;
  logic [1:0]   pm_rresp;
  logic         pm_rlast;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic [24:0]  scan_out;

  initial begin
    for (int c = 0; c < 4; c++) begin
      cl_req_valid[c]  = 1'b0;
      cl_req_handle[c] = '0;
      cl_req_offset[c] = '0;
      cl_req_length[c] = '0;
      cl_req_write[c]  = 1'b0;
      cl_req_tag[c]    = '0;
      cl_req_wdata[c]  = '0;
      cl_req_wstrb[c]  = '0;
      cl_rsp_ready[c]  = 1'b1;
    end
  end

  // ===========================================================================
  // Design
  // ===========================================================================

  pmc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),

    .cl0_req_valid  (cl_req_valid[0]),
    .cl0_req_ready  (cl_req_ready[0]),
    .cl0_req_handle (cl_req_handle[0]),
    .cl0_req_offset (cl_req_offset[0]),
    .cl0_req_length (cl_req_length[0]),
    .cl0_req_write  (cl_req_write[0]),
    .cl0_req_tag    (cl_req_tag[0]),
    .cl0_req_wdata  (cl_req_wdata[0]),
    .cl0_req_wstrb  (cl_req_wstrb[0]),
    .cl0_rsp_valid  (cl_rsp_valid[0]),
    .cl0_rsp_ready  (cl_rsp_ready[0]),
    .cl0_rsp_data   (cl_rsp_data[0]),
    .cl0_rsp_tag    (cl_rsp_tag[0]),
    .cl0_rsp_last   (cl_rsp_last[0]),
    .cl0_rsp_error  (cl_rsp_error[0]),

    .cl1_req_valid  (cl_req_valid[1]),
    .cl1_req_ready  (cl_req_ready[1]),
    .cl1_req_handle (cl_req_handle[1]),
    .cl1_req_offset (cl_req_offset[1]),
    .cl1_req_length (cl_req_length[1]),
    .cl1_req_write  (cl_req_write[1]),
    .cl1_req_tag    (cl_req_tag[1]),
    .cl1_req_wdata  (cl_req_wdata[1]),
    .cl1_req_wstrb  (cl_req_wstrb[1]),
    .cl1_rsp_valid  (cl_rsp_valid[1]),
    .cl1_rsp_ready  (cl_rsp_ready[1]),
    .cl1_rsp_data   (cl_rsp_data[1]),
    .cl1_rsp_tag    (cl_rsp_tag[1]),
    .cl1_rsp_last   (cl_rsp_last[1]),
    .cl1_rsp_error  (cl_rsp_error[1]),

    .cl2_req_valid  (cl_req_valid[2]),
    .cl2_req_ready  (cl_req_ready[2]),
    .cl2_req_handle (cl_req_handle[2]),
    .cl2_req_offset (cl_req_offset[2]),
    .cl2_req_length (cl_req_length[2]),
    .cl2_req_write  (cl_req_write[2]),
    .cl2_req_tag    (cl_req_tag[2]),
    .cl2_req_wdata  (cl_req_wdata[2]),
    .cl2_req_wstrb  (cl_req_wstrb[2]),
    .cl2_rsp_valid  (cl_rsp_valid[2]),
    .cl2_rsp_ready  (cl_rsp_ready[2]),
    .cl2_rsp_data   (cl_rsp_data[2]),
    .cl2_rsp_tag    (cl_rsp_tag[2]),
    .cl2_rsp_last   (cl_rsp_last[2]),
    .cl2_rsp_error  (cl_rsp_error[2]),

    .cl3_req_valid  (cl_req_valid[3]),
    .cl3_req_ready  (cl_req_ready[3]),
    .cl3_req_handle (cl_req_handle[3]),
    .cl3_req_offset (cl_req_offset[3]),
    .cl3_req_length (cl_req_length[3]),
    .cl3_req_write  (cl_req_write[3]),
    .cl3_req_tag    (cl_req_tag[3]),
    .cl3_req_wdata  (cl_req_wdata[3]),
    .cl3_req_wstrb  (cl_req_wstrb[3]),
    .cl3_rsp_valid  (cl_rsp_valid[3]),
    .cl3_rsp_ready  (cl_rsp_ready[3]),
    .cl3_rsp_data   (cl_rsp_data[3]),
    .cl3_rsp_tag    (cl_rsp_tag[3]),
    .cl3_rsp_last   (cl_rsp_last[3]),
    .cl3_rsp_error  (cl_rsp_error[3]),

    .pm_awvalid     (pm_awvalid),
    .pm_awready     (pm_awready),
    .pm_awid        (pm_awid),
    .pm_awaddr      (pm_awaddr),
    .pm_awlen       (pm_awlen),
    .pm_awsize      (pm_awsize),
    .pm_awburst     (pm_awburst),
    .pm_wvalid      (pm_wvalid),
    .pm_wready      (pm_wready),
    .pm_wdata       (pm_wdata),
    .pm_wstrb       (pm_wstrb),
    .pm_wlast       (pm_wlast),
    .pm_bvalid      (pm_bvalid),
    .pm_bready      (pm_bready),
    .pm_bid         (pm_bid),
    .pm_bresp       (pm_bresp),
    .pm_arvalid     (pm_arvalid),
    .pm_arready     (pm_arready),
    .pm_arid        (pm_arid),
    .pm_araddr      (pm_araddr),
    .pm_arlen       (pm_arlen),
    .pm_arsize      (pm_arsize),
    .pm_arburst     (pm_arburst),
    .pm_rvalid      (pm_rvalid),
    .pm_rready      (pm_rready),
    .pm_rid         (pm_rid),
    .pm_rdata       (pm_rdata),
    .pm_rresp       (pm_rresp),
    .pm_rlast       (pm_rlast),

    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),

    .scan_en        (1'b0),
    .scan_in        (25'b0),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Packet memory and register port
  // ===========================================================================

  pmc_tb_axi u_memory (
    .clk        (clk),
    .rst_n      (rst_n),
    .pm_awvalid (pm_awvalid),
    .pm_awready (pm_awready),
    .pm_awid    (pm_awid),
    .pm_awaddr  (pm_awaddr),
    .pm_awlen   (pm_awlen),
    .pm_awsize  (pm_awsize),
    .pm_awburst (pm_awburst),
    .pm_wvalid  (pm_wvalid),
    .pm_wready  (pm_wready),
    .pm_wdata   (pm_wdata),
    .pm_wstrb   (pm_wstrb),
    .pm_wlast   (pm_wlast),
    .pm_bvalid  (pm_bvalid),
    .pm_bready  (pm_bready),
    .pm_bid     (pm_bid),
    .pm_bresp   (pm_bresp),
    .pm_arvalid (pm_arvalid),
    .pm_arready (pm_arready),
    .pm_arid    (pm_arid),
    .pm_araddr  (pm_araddr),
    .pm_arlen   (pm_arlen),
    .pm_arsize  (pm_arsize),
    .pm_arburst (pm_arburst),
    .pm_rvalid  (pm_rvalid),
    .pm_rready  (pm_rready),
    .pm_rid     (pm_rid),
    .pm_rdata   (pm_rdata),
    .pm_rresp   (pm_rresp),
    .pm_rlast   (pm_rlast)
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
  // Response beats
  // ===========================================================================

  typedef struct {
    logic [255:0] data;
    logic [7:0]   tag;
    logic         last;
    logic         error;
    longint       cycle;
  } beat_t;

  beat_t beats [4][$];

  // Pins are sampled and driven at the falling edge. A task that resumes on
  // the rising edge can see the outputs of that same edge in some
  // simulators.
  always @(negedge clk) begin
    for (int c = 0; c < 4; c++)
      if (rst_n && cl_rsp_valid[c] === 1'b1 && cl_rsp_ready[c] === 1'b1)
        beats[c].push_back('{cl_rsp_data[c], cl_rsp_tag[c], cl_rsp_last[c], cl_rsp_error[c], cycle});
  end

  always @(posedge clk)
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL: watchdog after %0d cycles", cycle);
      $fatal(1, "watchdog");
    end

  // ===========================================================================
  // Requests
  // ===========================================================================

  // Called at a falling edge. Returns at the falling edge after the request
  // was taken, with the cycle of the handshake.
  task automatic send(input int c, input bit [15:0] handle, input int offset, input int length,
                      input bit write, input bit [7:0] tag, input logic [255:0] wdata,
                      input logic [31:0] wstrb, output longint accepted);
    cl_req_valid[c]  = 1'b1;
    cl_req_handle[c] = handle;
    cl_req_offset[c] = 16'(offset);
    cl_req_length[c] = 8'(length);
    cl_req_write[c]  = write;
    cl_req_tag[c]    = tag;
    cl_req_wdata[c]  = wdata;
    cl_req_wstrb[c]  = wstrb;
    while (cl_req_ready[c] !== 1'b1)
      @(negedge clk);
    accepted = cycle;
    @(negedge clk);
    cl_req_valid[c] = 1'b0;
  endtask

  task automatic read(input int c, input bit [15:0] handle, input int offset, input int length,
                      input bit [7:0] tag, output longint accepted);
    send(c, handle, offset, length, 1'b0, tag, '0, '0, accepted);
  endtask

  task automatic wait_beats(input int c, input int count, output bit complete);
    longint start;
    start = cycle;
    while (beats[c].size() < count && cycle - start < RESPONSE_CYCLES)
      @(negedge clk);
    complete = (beats[c].size() >= count);
  endtask

  // ===========================================================================
  // Bring-up
  // ===========================================================================

  task automatic power_on();
    logic [31:0] status;
    bit          slverr;
    bit          completed;
    int          polls;

    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #0.27;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;

    // A read that meets the end of the fabric reset may end with pslverr
    polls = 0;
    do begin
      u_apb.access(1'b0, STATUS, '0, status, slverr, completed);
      if (slverr || !completed)
        status = '0;
      polls++;
    end while (!status[0] && polls < 200);
    if (!status[0])
      $fatal(1, "STATUS.READY did not rise");

    u_memory.handle_base = HANDLE_TABLE;
    u_memory.link_base = LINK_TABLE;
    u_apb.write_register(HANDLE_BASE, HANDLE_TABLE);
    u_apb.write_register(LINK_BASE, LINK_TABLE);
    u_apb.write_register(CTRL, 32'h1);
    @(negedge clk);
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================

  int    case_count = 0;
  int    failed_count = 0;
  string failed_names [$];
  string failed_reasons [$];

  function automatic void report(string name, string reason);
    case_count++;
    if (reason == "") begin
      $display("case %s PASS", name);
    end else begin
      $display("case %s FAIL: %s", name, reason);
      failed_count++;
      failed_names.push_back(name);
      failed_reasons.push_back(reason);
    end
  endfunction

  function automatic string pick(bit condition, string chosen, string other);
    return condition ? chosen : other;
  endfunction

  // "beat 7 differs" or "beats 7 and 8 differ"
  function automatic string beats_text(int numbers [$], string one, string several);
    string text;
    text = pick(numbers.size() > 1, "beats", "beat");
    foreach (numbers[i])
      text = {text, pick(i == 0, " ", pick(i == numbers.size() - 1, " and ", ", ")),
              $sformatf("%0d", numbers[i])};
    return {text, " ", pick(numbers.size() > 1, several, one)};
  endfunction

  // Beats are numbered from 1 as they arrive
  function automatic string check_read(beat_t read_beats [$], logic [7:0] tag,
                                       logic [255:0] expected [8], logic [255:0] written);
    int differing [$];
    int carrying [$];
    if (read_beats.size() != 8)
      return $sformatf("the read returned %0d beats, expected 8", read_beats.size());
    foreach (read_beats[i]) begin
      if (read_beats[i].tag !== tag || read_beats[i].error !== 1'b0 ||
          read_beats[i].last !== (i == 7))
        return $sformatf("read beat %0d has tag %02h, error %b, last %b", i + 1,
                         read_beats[i].tag, read_beats[i].error, read_beats[i].last);
      if (read_beats[i].data !== expected[i]) begin
        differing.push_back(i + 1);
        for (int b = 0; b < 32; b++)
          if (read_beats[i].data[8*b +: 8] !== expected[i][8*b +: 8] &&
              read_beats[i].data[8*b +: 8] === written[8*b +: 8]) begin
            carrying.push_back(i + 1);
            break;
          end
      end
    end
    if (differing.size() == 0)
      return "";
    if (carrying.size() > 0)
      return $sformatf("read %s from the line before the write, and %s bytes of the write",
                       beats_text(differing, "differs", "differ"), beats_text(carrying, "carries", "carry"));
    return $sformatf("read %s from the line before the write", beats_text(differing, "differs", "differ"));
  endfunction

  function automatic string check_acknowledge(beat_t acknowledge, logic [7:0] tag);
    if (acknowledge.tag !== tag || acknowledge.error !== 1'b0 || acknowledge.last !== 1'b1 ||
        acknowledge.data !== '0)
      return $sformatf("the write was answered with tag %02h, error %b, last %b, data %s",
                       acknowledge.tag, acknowledge.error, acknowledge.last,
                       pick(acknowledge.data === '0, "0", "not 0"));
    return "";
  endfunction

  // Cluster 0 reads all eight beats of a cached segment, and the writer
  // writes beat 6 of it, aimed at the given number of slots later. The read
  // takes its segment from the cursor, or from the handle cache one step
  // slower.
  task automatic run_case(int writer, int slots, bit by_cursor);
    string        name;
    string        reason;
    bit [15:0]    handle;
    bit [23:0]    pointer;
    logic [255:0] original [8];
    logic [255:0] written;
    logic [7:0]   read_tag;
    logic [7:0]   write_tag;
    longint       read_accepted;
    longint       write_accepted;
    longint       accepted;
    bit           complete;
    beat_t        read_beats [$];
    beat_t        acknowledge;

    name = $sformatf("read_by_%s_write_cluster%0d_%0d_slot%s", pick(by_cursor, "cursor", "handle"),
                     writer, slots, pick(slots > 1, "s", ""));
    reason = "";
    read_tag = by_cursor ? WARM_TAG : HANDLE_TAG;
    write_tag = (writer == 0) ? read_tag : OTHER_TAG;

    // Packet of one segment, in a bank set of its own
    handle = 16'h0A10 + 16'(case_count);
    pointer = 24'h02_0000 + 24'(case_count) * 24'h41;
    u_memory.store.write_bytes(HANDLE_TABLE + 32'(handle) * 8, {1'b1, 23'h0, 16'd256, pointer}, 8);
    u_memory.store.write_bytes(LINK_TABLE + 32'(pointer) * 4, 64'h0, 4);
    for (int i = 0; i < 8; i++)
      original[i] = u_memory.store.read_beat({pointer, 3'(i)});
    for (int i = 0; i < 8; i++)
      written[32*i +: 32] = 32'h5A00_0000 | (32'(case_count) << 8) | 32'(i);

    // Warm the lines and both cursors
    foreach (beats[c])
      beats[c].delete();
    read(0, handle, 0, 255, WARM_TAG, accepted);
    wait_beats(0, 8, complete);
    if (!complete)
      reason = "the warming read was not answered";
    else if (check_read(beats[0], WARM_TAG, original, written) != "")
      reason = {"warming read: ", check_read(beats[0], WARM_TAG, original, written)};
    if (writer != 0) begin
      read(writer, handle, 0, 31, write_tag, accepted);
      wait_beats(writer, 1, complete);
    end
    repeat (20) @(negedge clk);
    if (reason != "") begin
      report(name, reason);
      return;
    end

    // Read, then the write
    foreach (beats[c])
      beats[c].delete();
    read(0, handle, 0, 255, read_tag, read_accepted);
    repeat (2 * (slots - 1)) @(negedge clk);
    send(writer, handle, WRITE_OFFSET, 0, 1'b1, write_tag, written, '1, write_accepted);
    wait_beats(0, (writer == 0) ? 9 : 8, complete);
    if (complete && writer != 0)
      wait_beats(writer, 1, complete);
    repeat (10) @(negedge clk);

    // Read beats and acknowledge
    if (!complete) begin
      reason = $sformatf("responses missing %0d cycles after the write: cluster 0 has %0d of %0d beats%s",
                         RESPONSE_CYCLES, beats[0].size(), (writer == 0) ? 9 : 8,
                         pick(writer == 0, "", $sformatf(", cluster %0d has %0d of 1", writer,
                                                         beats[writer].size())));
    end else begin
      for (int i = 0; i < 8; i++)
        read_beats.push_back(beats[0][i]);
      acknowledge = (writer == 0) ? beats[0][8] : beats[writer][0];
      $display("%s: read accepted in cycle %0d, write %0d cycles later; read beats in cycles %0d to %0d, write answered in cycle %0d",
               name, read_accepted, write_accepted - read_accepted, read_beats[0].cycle,
               read_beats[7].cycle, acknowledge.cycle);
      if (beats[0].size() != ((writer == 0) ? 9 : 8) || (writer != 0 && beats[writer].size() != 1))
        reason = $sformatf("cluster 0 has %0d beats, expected %0d%s", beats[0].size(),
                           (writer == 0) ? 9 : 8,
                           pick(writer == 0, "", $sformatf(", cluster %0d has %0d, expected 1", writer,
                                                           beats[writer].size())));
      if (reason == "")
        reason = check_read(read_beats, read_tag, original, written);
      if (reason == "")
        reason = check_acknowledge(acknowledge, write_tag);
    end

    // Read-back of line 3
    if (reason == "") begin
      foreach (beats[c])
        beats[c].delete();
      read(0, handle, WRITE_OFFSET - 1, 63, WARM_TAG, accepted);
      wait_beats(0, 2, complete);
      if (!complete)
        reason = "the read-back of line 3 was not answered";
      else if (beats[0][0].data !== written || beats[0][1].data !== original[7])
        reason = $sformatf("read-back of line 3: the written beat %s the write, the beat after it %s",
                           pick(beats[0][0].data === written, "holds", "does not hold"),
                           pick(beats[0][1].data === original[7], "is unchanged", "changed"));
    end
    report(name, reason);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    power_on();
    for (int by_cursor = 1; by_cursor >= 0; by_cursor--)
      for (int writer = 1; writer >= 0; writer--)
        for (int slots = 1; slots <= 3; slots++)
          run_case(writer, slots, by_cursor[0]);

    if (u_memory.violations > 0 || u_apb.violations > 0)
      report("port_rules", $sformatf("%0d AXI and %0d APB rule violations", u_memory.violations,
                                     u_apb.violations));
    $display("summary: %0d cases, %0d passed, %0d failed", case_count, case_count - failed_count,
             failed_count);
    if (failed_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");

    // The errors come last, because some simulators stop at the first
    foreach (failed_names[i])
      $error("case %s: %s", failed_names[i], failed_reasons[i]);
    $finish;
  end

endmodule
