// =============================================================================
// pmc_error_log_tb.sv : error logs against the clearing write
// =============================================================================

`timescale 1ns/1ps

module pmc_error_log_tb;

  import pmc_ref_pkg::*;

  // ===========================================================================
  // Registers and constants
  // ===========================================================================

  localparam logic [11:0] CTRL        = 12'h000;
  localparam logic [11:0] STATUS      = 12'h004;
  localparam logic [11:0] HANDLE_BASE = 12'h008;
  localparam logic [11:0] LINK_BASE   = 12'h00C;
  localparam logic [11:0] ERRORS      = 12'h014;
  localparam logic [11:0] WB_ADDRESS  = 12'h018;
  localparam logic [11:0] PARITY_LOG  = 12'h01C;
  localparam logic [11:0] INJECT      = 12'h020;

  localparam int          TAG_PARITY = 0;
  localparam int          WB_ERROR   = 3;

  localparam logic [31:0] HANDLE_TABLE = 32'hF000_0000;
  localparam logic [31:0] LINK_TABLE   = 32'hE000_0000;
  localparam logic [1:0]  OKAY         = 2'b00;
  localparam logic [1:0]  SLVERR       = 2'b10;
  localparam int          READ_DELAY   = 4;

  localparam longint      RESPONSE_CYCLES = 2000;
  localparam longint      WATCHDOG_CYCLES = 3000000;

  // Sweep window past the end of the clearing write
  localparam int          SWEEP_MARGIN = 24;
  localparam int          SWEEP_LIMIT  = 400;

  // Bank sets and lines of the two events of each kind
  localparam int          FIRST_WB_SET       = 10;
  localparam int          FIRST_WB_LINE      = 1;
  localparam int          SECOND_WB_SET      = 20;
  localparam int          SECOND_WB_LINE     = 2;
  localparam int          FIRST_PARITY_SET   = 30;
  localparam int          SECOND_PARITY_SET  = 40;
  localparam int          SECOND_PARITY_BANK = 2;
  localparam int          EVICTORS           = 7;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic   clk = 1'b0;
  logic   apb_clk = 1'b0;
  logic   rst_n = 1'b0;
  logic   apb_rst_n = 1'b0;
  longint cycle = 0;

  function automatic int fabric_period_ps();
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    return int'(period_ns * 1000.0);
  endfunction

  // Whole picoseconds a half period, so that every simulator keeps 909 ps
  initial begin
    int period_ps;
    period_ps = fabric_period_ps();
    forever begin
      #(real'(period_ps / 2) / 1000.0) clk = 1'b1;
      #(real'(period_ps - period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  // The APB clock runs at exactly eleven fabric periods (9.999 ns), with its
  // rising edge an eighth of a period after a fabric one. Every run then meets
  // the clock crossing at the same phase, so the clear lands in the same cycle
  // of each run and the sweep below steps across it.
  initial begin
    int period_ps;
    int apb_period_ps;
    period_ps = fabric_period_ps();
    apb_period_ps = 11 * period_ps;
    #(real'(period_ps / 2 + 3 * period_ps + period_ps / 8) / 1000.0);
    forever begin
      apb_clk = 1'b1;
      #(real'(apb_period_ps / 2) / 1000.0);
      apb_clk = 1'b0;
      #(real'(apb_period_ps - apb_period_ps / 2) / 1000.0);
    end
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
  // Register port
  // ===========================================================================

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

  // Transfer phases in fabric cycles
  longint apb_setup_cycle;
  longint apb_done_cycle;

  always @(negedge clk)
    if (apb_psel === 1'b1 && apb_penable !== 1'b1 && apb_setup_cycle < 0)
      apb_setup_cycle = cycle;
    else if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 && apb_done_cycle < 0)
      apb_done_cycle = cycle;

  // ===========================================================================
  // Packet memory
  // ===========================================================================

  // Reads in order, write-backs answered by the runs
  typedef struct {
    logic [5:0]  id;
    logic [31:0] address;
    int          beats;
    int          sent;
    longint      due;
  } read_t;

  typedef struct {
    logic [5:0]  id;
    bit [25:0]   line;
  } write_back_t;

  pmc_image    memory = new();
  read_t       reads [$];
  write_back_t write_backs [$];
  int          write_data_done;
  string       memory_fault;

  assign pm_arready = 1'b1;
  assign pm_awready = 1'b1;
  assign pm_wready  = 1'b1;

  initial begin
    memory_fault = "";
    pm_rvalid = 1'b0;
    pm_rid = '0;
    pm_rdata = '0;
    pm_rresp = OKAY;
    pm_rlast = 1'b0;
    pm_bvalid = 1'b0;
    pm_bid = '0;
    pm_bresp = OKAY;
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      reads.delete();
      write_backs.delete();
      write_data_done = 0;
      pm_rvalid = 1'b0;
    end else begin

      // Addresses and write data
      if (pm_arvalid === 1'b1)
        reads.push_back('{pm_arid, pm_araddr, int'(pm_arlen) + 1, 0, cycle + longint'(READ_DELAY)});
      if (pm_awvalid === 1'b1)
        write_backs.push_back('{pm_awid, pm_awaddr[31:6]});
      if (pm_wvalid === 1'b1 && pm_wlast === 1'b1)
        write_data_done++;
      if (pm_rready !== 1'b1 || pm_bready !== 1'b1)
        memory_fault = "pm_rready or pm_bready was not 1";

      // Read data
      pm_rvalid = 1'b0;
      if (reads.size() > 0 && reads[0].due <= cycle) begin
        pm_rvalid = 1'b1;
        pm_rid = reads[0].id;
        pm_rdata = memory.read_beat(reads[0].address[31:5] + 27'(reads[0].sent));
        pm_rresp = OKAY;
        reads[0].sent++;
        pm_rlast = (reads[0].sent == reads[0].beats);
        if (pm_rlast)
          void'(reads.pop_front());
      end
    end
  end

  function automatic int write_back_index(bit [25:0] line);
    foreach (write_backs[i])
      if (write_backs[i].line == line)
        return i;
    return -1;
  endfunction

  // Called at a falling edge, once the write-back's data is in
  task automatic answer_write_back(bit [25:0] line, logic [1:0] response);
    int index;
    index = write_back_index(line);
    pm_bvalid = 1'b1;
    pm_bid = write_backs[index].id;
    pm_bresp = response;
    @(negedge clk);
    pm_bvalid = 1'b0;
  endtask

  // ===========================================================================
  // Cluster requests and responses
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

  // Called at a falling edge; returns at the falling edge after the handshake
  task automatic send(input int c, input bit [15:0] handle, input int offset, input int length,
                      input bit write, input bit [7:0] tag);
    cl_req_valid[c]  = 1'b1;
    cl_req_handle[c] = handle;
    cl_req_offset[c] = 16'(offset);
    cl_req_length[c] = 8'(length);
    cl_req_write[c]  = write;
    cl_req_tag[c]    = tag;
    cl_req_wdata[c]  = {8{32'hC0DE_0000 | 32'(offset)}};
    cl_req_wstrb[c]  = write ? '1 : '0;
    while (cl_req_ready[c] !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    cl_req_valid[c] = 1'b0;
  endtask

  // Request and its beats
  task automatic request(input int c, input bit [15:0] handle, input int offset, input int length,
                         input bit write, input bit [7:0] tag, inout string reason);
    int     count;
    longint start;
    count = write ? 1 : (offset % 256 + length) / 32 - (offset % 256) / 32 + 1;
    beats[c].delete();
    send(c, handle, offset, length, write, tag);
    start = cycle;
    while (beats[c].size() < count && cycle - start < RESPONSE_CYCLES)
      @(negedge clk);
    if (reason == "" && beats[c].size() < count)
      reason = $sformatf("cluster %0d: %0d of %0d beats of handle %04h offset %0d after %0d cycles",
                         c, beats[c].size(), count, handle, offset, RESPONSE_CYCLES);
    else if (reason == "" && beats[c][count - 1].error !== 1'b0)
      reason = $sformatf("cluster %0d: error response to handle %04h offset %0d", c, handle, offset);
  endtask

  // ===========================================================================
  // Packets and bring-up
  // ===========================================================================

  // One segment a packet, a handle-cache set a handle, and the bank set given
  function automatic bit [23:0] segment_of(int number, int set);
    return 24'h03_0000 + (24'(number) << 6) + 24'(set);
  endfunction

  function automatic bit [15:0] handle_of(int number);
    return 16'h0C00 + 16'(number);
  endfunction

  function automatic void add_packet(int number, int set);
    memory.write_bytes(HANDLE_TABLE + 32'(handle_of(number)) * 8,
                       {1'b1, 23'h0, 16'd256, segment_of(number, set)}, 8);
    memory.write_bytes(LINK_TABLE + 32'(segment_of(number, set)) * 4, 64'h0, 4);
  endfunction

  function automatic bit [25:0] line_of(int number, int set, int line);
    return {segment_of(number, set), 2'(line)};
  endfunction

  // Packet numbers
  localparam int FIRST_WB_PACKET      = 1;
  localparam int SECOND_WB_PACKET     = 1 + (EVICTORS + 1);
  localparam int FIRST_PARITY_PACKET  = 1 + 2 * (EVICTORS + 1);
  localparam int SECOND_PARITY_PACKET = 2 + 2 * (EVICTORS + 1);

  initial begin
    for (int i = 0; i <= EVICTORS; i++) begin
      add_packet(FIRST_WB_PACKET + i, FIRST_WB_SET);
      add_packet(SECOND_WB_PACKET + i, SECOND_WB_SET);
    end
    add_packet(FIRST_PARITY_PACKET, FIRST_PARITY_SET);
    add_packet(SECOND_PARITY_PACKET, SECOND_PARITY_SET);
  end

  // The reset is released at the same point of the APB clock in every run.
  // It is applied at a fabric falling edge, away from every APB edge, to
  // keep it out of the race with the APB manager's reset check.
  task automatic power_on();
    logic [31:0] status;
    bit          slverr;
    bit          completed;
    int          polls;

    @(negedge clk);
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    @(posedge apb_clk);
    repeat (2) @(posedge clk);
    #(real'(fabric_period_ps() * 3 / 10) / 1000.0);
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

    u_apb.write_register(HANDLE_BASE, HANDLE_TABLE);
    u_apb.write_register(LINK_BASE, LINK_TABLE);
    u_apb.write_register(CTRL, 32'h1);
    @(negedge clk);
  endtask

  // ===========================================================================
  // Write-backs
  // ===========================================================================

  // Dirty a line, then evict it
  task automatic write_back(int number, int set, int line, inout string reason);
    bit [25:0] dirty;
    longint    start;
    int        index;

    dirty = line_of(number, set, line);
    request(0, handle_of(number), 64 * line, 0, 1'b1, 8'h20, reason);
    for (int i = 1; i <= EVICTORS && write_back_index(dirty) < 0; i++)
      request(0, handle_of(number + i), 64 * line, 63, 1'b0, 8'h20, reason);

    start = cycle;
    index = write_back_index(dirty);
    while (index >= 0 && write_data_done <= index && cycle - start < RESPONSE_CYCLES)
      @(negedge clk);
    if (reason != "")
      return;
    if (index < 0)
      reason = $sformatf("line %08h was not written back after %0d fills of its set",
                         {dirty, 6'h0}, EVICTORS);
    else if (write_data_done <= index)
      reason = $sformatf("the write-back of line %08h sent no data", {dirty, 6'h0});
    else if (write_backs.size() != index + 1)
      reason = $sformatf("%0d write-backs where one was expected", write_backs.size() - index);
  endtask

  // ===========================================================================
  // Sweep records
  // ===========================================================================

  typedef struct {
    int          edge_count;
    int          offset;
    bit          flag;
    logic [31:0] log;
    longint      setup;
    longint      done;
  } outcome_t;

  // Clearing write from the next APB edge, with its phases in fabric cycles
  // after that edge. The caller makes the event in a parallel branch that
  // counts fabric cycles from the same edge.
  task automatic clear_against(logic [31:0] clear_value, int edge_count, output longint setup,
                               output longint done);
    logic [31:0] rdata;
    bit          slverr;
    bit          completed;
    longint      reference;
    @(posedge apb_clk);
    reference = cycle;
    apb_setup_cycle = -1;
    apb_done_cycle = -1;
    repeat (edge_count - 1) @(posedge apb_clk);
    u_apb.access(1'b1, ERRORS, clear_value, rdata, slverr, completed);
    setup = apb_setup_cycle - reference;
    done = apb_done_cycle - reference;
  endtask

  function automatic string pick(bit condition, string chosen, string other);
    return condition ? chosen : other;
  endfunction

  // ===========================================================================
  // Cases
  // ===========================================================================

  int    case_count = 0;
  int    failed_count = 0;
  string failed_names [$];
  string failed_reasons [$];
  bit    trace;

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

  // Write-back run: A0 logged, then A1 answered with SLVERR against the clear
  task automatic write_back_run(int edge_count, int offset, output outcome_t outcome,
                                inout string reason);
    bit [25:0]   first;
    bit [25:0]   second;
    logic [31:0] value;

    first = line_of(FIRST_WB_PACKET, FIRST_WB_SET, FIRST_WB_LINE);
    second = line_of(SECOND_WB_PACKET, SECOND_WB_SET, SECOND_WB_LINE);
    outcome.edge_count = edge_count;
    outcome.offset = offset;
    power_on();

    // First error
    write_back(FIRST_WB_PACKET, FIRST_WB_SET, FIRST_WB_LINE, reason);
    if (reason != "")
      return;
    answer_write_back(first, SLVERR);
    repeat (20) @(negedge clk);
    u_apb.read_register(ERRORS, value);
    outcome.flag = value[WB_ERROR];
    u_apb.read_register(WB_ADDRESS, outcome.log);
    if (!outcome.flag || outcome.log !== {first, 6'h0}) begin
      reason = $sformatf("the first write-back error left WB_ERROR %0d and WB_ADDRESS %08h, expected 1 and A0 %08h",
                         outcome.flag, outcome.log, {first, 6'h0});
      return;
    end

    // Second write-back, answered against the clear
    @(negedge clk);
    write_back(SECOND_WB_PACKET, SECOND_WB_SET, SECOND_WB_LINE, reason);
    if (reason != "")
      return;
    fork
      clear_against(32'h1 << WB_ERROR, edge_count, outcome.setup, outcome.done);
      begin
        @(posedge apb_clk);
        @(negedge clk);
        repeat (offset) @(negedge clk);
        answer_write_back(second, SLVERR);
      end
    join
    repeat (30) @(negedge clk);
    u_apb.read_register(ERRORS, value);
    outcome.flag = value[WB_ERROR];
    u_apb.read_register(WB_ADDRESS, outcome.log);
  endtask

  // Tag parity run: bank 0 logged, then a bank 2 lookup against the clear
  task automatic parity_run(int edge_count, int offset, output outcome_t outcome,
                            inout string reason);
    bit [15:0]   first;
    bit [15:0]   second;
    logic [31:0] value;

    first = handle_of(FIRST_PARITY_PACKET);
    second = handle_of(SECOND_PARITY_PACKET);
    outcome.edge_count = edge_count;
    outcome.offset = offset;
    power_on();

    // First error
    u_apb.write_register(INJECT, 32'h1);
    @(negedge clk);
    request(0, first, 0, 255, 1'b0, 8'h30, reason);
    request(0, first, 0, 63, 1'b0, 8'h30, reason);
    if (reason != "")
      return;
    repeat (20) @(negedge clk);
    u_apb.read_register(ERRORS, value);
    outcome.flag = value[TAG_PARITY];
    u_apb.read_register(PARITY_LOG, outcome.log);
    if (!outcome.flag || outcome.log[7:0] !== {6'(FIRST_PARITY_SET), 2'd0}) begin
      reason = $sformatf("the first bad tag left TAG_PARITY %0d and PARITY_LOG %03h, expected 1 with set %0d and bank 0",
                         outcome.flag, outcome.log, FIRST_PARITY_SET);
      return;
    end

    // Bad tags in every bank of the second set
    u_apb.write_register(INJECT, 32'h1);
    @(negedge clk);
    request(1, second, 0, 255, 1'b0, 8'h31, reason);
    if (reason != "")
      return;
    repeat (10) @(negedge clk);

    // Lookup against the clear
    fork
      clear_against(32'h1 << TAG_PARITY, edge_count, outcome.setup, outcome.done);
      begin
        @(posedge apb_clk);
        @(negedge clk);
        repeat (offset) @(negedge clk);
        request(1, second, 64 * SECOND_PARITY_BANK, 31, 1'b0, 8'h31, reason);
      end
    join
    repeat (30) @(negedge clk);
    u_apb.read_register(ERRORS, value);
    outcome.flag = value[TAG_PARITY];
    u_apb.read_register(PARITY_LOG, outcome.log);
  endtask

  // Runs the case at every offset of the window, for a clearing write that
  // starts on the first and on the second APB edge after the reference. The
  // two differ by eleven fabric cycles, so the event also meets the clear in
  // a cycle of either parity.
  task automatic sweep(string name);
    string       reason;
    string       run_reason;
    string       flag_name;
    string       log_name;
    string       wrong_runs;
    outcome_t    outcome;
    logic [31:0] expected;
    logic [31:0] earlier;
    logic [31:0] mask;
    logic [31:0] wrong_log;
    int          runs;
    int          cleared;
    int          logged;
    int          wrong;
    int          last_offset;

    reason = "";
    wrong_runs = "";
    runs = 0;
    cleared = 0;
    logged = 0;
    wrong = 0;
    last_offset = 0;
    if (name == "wb_error") begin
      flag_name = "WB_ERROR";
      log_name = "WB_ADDRESS";
      expected = {line_of(SECOND_WB_PACKET, SECOND_WB_SET, SECOND_WB_LINE), 6'h0};
      earlier = {line_of(FIRST_WB_PACKET, FIRST_WB_SET, FIRST_WB_LINE), 6'h0};
      mask = '1;
    end else begin
      flag_name = "TAG_PARITY";
      log_name = "PARITY_LOG";
      expected = {24'h0, 6'(SECOND_PARITY_SET), 2'(SECOND_PARITY_BANK)};
      earlier = {24'h0, 6'(FIRST_PARITY_SET), 2'd0};
      mask = 32'hFF;
    end

    for (int edge_count = 1; edge_count <= 2 && reason == ""; edge_count++) begin
      int limit;
      limit = SWEEP_LIMIT;
      for (int offset = 0; offset <= limit && reason == ""; offset++) begin
        run_reason = "";
        if (name == "wb_error")
          write_back_run(edge_count, offset, outcome, run_reason);
        else
          parity_run(edge_count, offset, outcome, run_reason);
        runs++;
        if (run_reason != "") begin
          reason = $sformatf("run with the write on APB edge %0d and the event at cycle %0d: %s",
                             edge_count, offset, run_reason);
          break;
        end
        if (outcome.done < 0) begin
          reason = "the clearing write did not complete";
          break;
        end
        limit = int'(outcome.done) + SWEEP_MARGIN;
        last_offset = offset;
        if (trace)
          $display("%s: write on APB edge %0d, setup at cycle %0d, done at cycle %0d; event at cycle %0d: %s %0d, %s %08h",
                   name, edge_count, outcome.setup, outcome.done, offset, flag_name, outcome.flag,
                   log_name, outcome.log);
        if (!outcome.flag) begin
          cleared++;
        end else if ((outcome.log & mask) === expected) begin
          logged++;
        end else begin
          wrong++;
          wrong_log = outcome.log & mask;
          $display("%s: write on APB edge %0d (setup at cycle %0d, done at cycle %0d), event at cycle %0d: %s 1 with %s %08h, expected %08h",
                   name, edge_count, outcome.setup, outcome.done, offset, flag_name, log_name,
                   outcome.log, expected);
          wrong_runs = {wrong_runs, pick(wrong_runs == "", "", "; "),
                        $sformatf("write on APB edge %0d, event at cycle %0d", edge_count, offset)};
        end
      end
    end

    $display("%s: %0d runs, events up to cycle %0d after the reference edge: %s clear in %0d, set with the second event logged in %0d, set with another log in %0d",
             name, runs, last_offset, flag_name, cleared, logged, wrong);
    if (reason == "" && wrong > 0)
      reason = $sformatf("%s 1 with %s %08h%s in %0d of %0d runs (%s), expected %08h",
                         flag_name, log_name, wrong_log,
                         pick(wrong_log === earlier, ", the first event's,", ""), wrong, runs,
                         wrong_runs, expected);
    if (reason == "" && (cleared == 0 || logged == 0))
      reason = "the sweep did not reach both sides of the clear";
    report(name, reason);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    trace = $test$plusargs("trace");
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

    sweep("wb_error");
    sweep("tag_parity");

    if (memory_fault != "")
      report("memory_port", memory_fault);
    if (u_apb.violations > 0)
      report("register_port", $sformatf("%0d APB transfers failed", u_apb.violations));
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
