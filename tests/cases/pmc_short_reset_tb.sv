// =============================================================================
// pmc_short_reset_tb.sv : fabric reset pulses cutting live traffic
// =============================================================================

module pmc_short_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pmc_ref_pkg::*;

  // ===========================================================================
  // Registers and limits
  // ===========================================================================

  localparam logic [11:0] CTRL        = 12'h000;
  localparam logic [11:0] STATUS      = 12'h004;
  localparam logic [11:0] HANDLE_BASE = 12'h008;
  localparam logic [11:0] LINK_BASE   = 12'h00C;

  localparam logic [31:0] HANDLE_TABLE = 32'hF000_0000;
  localparam logic [31:0] LINK_TABLE   = 32'hE000_0000;

  localparam real    PERIOD_NS    = 0.909;
  localparam int     STATUS_POLLS = 400;
  localparam longint LOAD_BOUND   = 4000;
  localparam longint READY_BOUND  = 2000;
  localparam longint ANSWER_BOUND = 20000;
  localparam int     VICTIM_BANK  = 0;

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
    forever #5.0 apb_clk = ~apb_clk;
  end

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
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Memory controller, APB manager and clusters
  // ===========================================================================

  // The memory model shares rst_n with the block, as the memory controller does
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

  for (genvar c = 0; c < 4; c++) begin : g_cluster
    pmc_tb_cluster u_cluster (
      .clk        (clk),
      .req_valid  (cl_req_valid[c]),
      .req_ready  (cl_req_ready[c]),
      .req_handle (cl_req_handle[c]),
      .req_offset (cl_req_offset[c]),
      .req_length (cl_req_length[c]),
      .req_write  (cl_req_write[c]),
      .req_tag    (cl_req_tag[c]),
      .req_wdata  (cl_req_wdata[c]),
      .req_wstrb  (cl_req_wstrb[c]),
      .rsp_ready  (cl_rsp_ready[c])
    );
  end

  function automatic void cluster_push(int c, request_t request);
    case (c)
      0: g_cluster[0].u_cluster.push(request);
      1: g_cluster[1].u_cluster.push(request);
      2: g_cluster[2].u_cluster.push(request);
      default: g_cluster[3].u_cluster.push(request);
    endcase
  endfunction

  function automatic int cluster_waiting(int c);
    case (c)
      0: return g_cluster[0].u_cluster.waiting();
      1: return g_cluster[1].u_cluster.waiting();
      2: return g_cluster[2].u_cluster.waiting();
      default: return g_cluster[3].u_cluster.waiting();
    endcase
  endfunction

  function automatic void cluster_flush_all();
    g_cluster[0].u_cluster.flush();
    g_cluster[1].u_cluster.flush();
    g_cluster[2].u_cluster.flush();
    g_cluster[3].u_cluster.flush();
  endfunction

  // ===========================================================================
  // Case results
  // ===========================================================================

  string  case_name;
  string  round_label;
  int     case_failures;
  string  case_reasons [$];
  bit     kind_seen [string];
  string  failed_cases [$];
  int     passed_cases;

  // The first message of each kind goes into the case line
  function automatic void note(string kind, string message);
    case_failures++;
    if (!kind_seen.exists(kind)) begin
      kind_seen[kind] = 1'b1;
      case_reasons.push_back({round_label, message});
    end
  endfunction

  function automatic void start_case(string name);
    case_name = name;
    case_failures = 0;
    case_reasons.delete();
    kind_seen.delete();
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
    $display("case %s FAIL: %s (%0d failed checks)", case_name, reason, case_failures);
    failed_cases.push_back(case_name);
  endfunction

  // ===========================================================================
  // Monitor
  // ===========================================================================

  pmc_ref    model;
  longint    cycle;
  longint    fall_cycle;
  bit        reset_window;
  bit        after_fall;
  bit        ready_seen [4];

  // AXI work that the requests accepted after the reset can need
  bit        fresh_lines [bit [25:0]];
  bit        fresh_written_lines [bit [25:0]];
  bit        fresh_table_beats [bit [26:0]];
  longint    aw_after_fall;
  longint    w_after_fall;

  always @(posedge clk) begin
    cycle++;

    // From the fall of rst_n until CTRL.ENABLE is written again
    if (reset_window) begin
      for (int c = 0; c < 4; c++) begin
        if (cl_req_ready[c] === 1'b1)
          note("ready", $sformatf("cl%0d_req_ready 1 at the edge %0d cycles after rst_n fell, before CTRL.ENABLE was set",
                                  c, cycle - fall_cycle));
        if (cl_rsp_valid[c] === 1'b1)
          note("early beat", $sformatf("cl%0d_rsp_valid 1 %0d cycles after rst_n fell, before any request was accepted",
                                       c, cycle - fall_cycle));
      end
      if (pm_arvalid === 1'b1 || pm_awvalid === 1'b1 || pm_wvalid === 1'b1)
        note("early axi", $sformatf("AXI valid %0d cycles after rst_n fell, before CTRL.ENABLE was set",
                                    cycle - fall_cycle));
    end

    if (rst_n) begin
      // Responses ahead of acceptances in the same cycle
      for (int c = 0; c < 4; c++) begin
        if (cl_rsp_valid[c] === 1'b1 && cl_rsp_ready[c] === 1'b1) begin
          string     message;
          pmc_expect finished;
          message = model.check_beat(c, cl_rsp_data[c], cl_rsp_tag[c], cl_rsp_last[c],
                                     cl_rsp_error[c], cycle, finished);
          if (message != "")
            note("beat", message);
        end
      end

      for (int c = 0; c < 4; c++) begin
        if (cl_req_ready[c] === 1'b1)
          ready_seen[c] = 1'b1;
        if (cl_req_valid[c] === 1'b1 && cl_req_ready[c] === 1'b1) begin
          request_t request;
          request.cluster = c;
          request.handle = cl_req_handle[c];
          request.offset = cl_req_offset[c];
          request.length = cl_req_length[c];
          request.write = cl_req_write[c];
          request.tag = cl_req_tag[c];
          request.wdata = cl_req_wdata[c];
          request.wstrb = cl_req_wstrb[c];
          model.accept(request, cycle);
        end
      end

      if (after_fall) begin
        if (pm_arvalid === 1'b1 && pm_arready === 1'b1) begin
          if (pm_arlen == 8'd1 && !fresh_lines.exists(pm_araddr[31:6]))
            note("stale fill", $sformatf("fill of line %08h, which no request accepted after the reset covers",
                                         pm_araddr));
          if (pm_arlen == 8'd0 && !fresh_table_beats.exists(pm_araddr[31:5]))
            note("stale table read", $sformatf("table read of %08h, which no request accepted after the reset needs",
                                               pm_araddr));
        end
        if (pm_awvalid === 1'b1 && pm_awready === 1'b1) begin
          aw_after_fall++;
          if (!fresh_written_lines.exists(pm_awaddr[31:6]))
            note("stale write-back", $sformatf("write-back of line %08h, which no write accepted after the reset touched",
                                               pm_awaddr));
        end
        if (pm_wvalid === 1'b1 && pm_wready === 1'b1)
          w_after_fall++;
      end
    end
  end

  // ===========================================================================
  // Memory image and packets
  // ===========================================================================

  bit pointer_used [bit [23:0]];
  bit link_group_used [bit [20:0]];
  bit handle_used [bit [15:0]];

  function automatic void poke(bit [31:0] address, logic [63:0] value, int count);
    model.memory.write_bytes(address, value, count);
    u_memory.store.write_bytes(address, value, count);
  endfunction

  // Pointers stay clear of both tables
  function automatic bit [23:0] new_pointer(int set, bit own_link_beat);
    bit [23:0] pointer;
    do begin
      pointer = 24'($urandom_range(24'h00_1000, 24'hDF_FFFF));
      if (set >= 0)
        pointer[5:0] = 6'(set);
    end while (pointer_used.exists(pointer) ||
               (own_link_beat && link_group_used.exists(pointer[23:3])));
    pointer_used[pointer] = 1'b1;
    link_group_used[pointer[23:3]] = 1'b1;
    return pointer;
  endfunction

  function automatic bit [15:0] new_handle(bit own_table_beat);
    bit [15:0] handle;
    bit        clash;
    do begin
      handle = 16'($urandom());
      clash = handle_used.exists(handle);
      if (own_table_beat)
        for (int i = 0; i < 4; i++)
          clash |= handle_used.exists({handle[15:2], 2'(i)});
    end while (clash);
    handle_used[handle] = 1'b1;
    return handle;
  endfunction

  // Segments in the given bank sets, or anywhere for a negative set
  function automatic pmc_packet make_packet(int segments, int first_set, int last_set,
                                            bit own_table_beats);
    pmc_packet packet;
    packet = new();
    packet.handle = new_handle(own_table_beats);
    for (int i = 0; i < segments; i++)
      packet.segments.push_back(new_pointer((first_set < 0) ? -1 : $urandom_range(last_set, first_set),
                                            own_table_beats));
    packet.length = 256 * segments;
    poke(model.handle_entry_address(packet.handle), {1'b1, 23'h0, 16'(packet.length), packet.segments[0]}, 8);
    for (int i = 0; i < segments; i++)
      if (i + 1 < segments)
        poke(model.link_entry_address(packet.segments[i]), {32'h0, 1'b1, 7'h0, packet.segments[i + 1]}, 4);
      else
        poke(model.link_entry_address(packet.segments[i]), 64'h0, 4);
    return packet;
  endfunction

  // ===========================================================================
  // Requests
  // ===========================================================================

  function automatic logic [255:0] random_data();
    logic [255:0] data;
    for (int i = 0; i < 8; i++)
      data[32*i +: 32] = $urandom();
    return data;
  endfunction

  function automatic request_t read_request(int c, pmc_packet packet, int offset, int length,
                                            bit [7:0] tag);
    request_t request;
    request.cluster = c;
    request.handle = packet.handle;
    request.offset = 16'(offset);
    request.length = 8'(length);
    request.write = 1'b0;
    request.tag = tag;
    request.wdata = '0;
    request.wstrb = '0;
    return request;
  endfunction

  function automatic request_t write_request(int c, pmc_packet packet, int offset, bit [7:0] tag,
                                             logic [31:0] strb);
    request_t request;
    request = read_request(c, packet, offset, 31 - offset % 32, tag);
    request.write = 1'b1;
    request.wdata = random_data();
    request.wstrb = strb;
    return request;
  endfunction

  // Lines and table beats that a request after the reset may fetch
  function automatic void allow(pmc_packet packet, request_t request);
    int        segment;
    int        first_line;
    int        last_line;
    bit [31:0] address;
    segment = int'(request.offset[15:8]);
    first_line = int'(request.offset[7:6]);
    last_line = request.write ? first_line : (int'(request.offset[7:0]) + int'(request.length)) / 64;
    for (int line = first_line; line <= last_line; line++) begin
      fresh_lines[{packet.segments[segment], 2'(line)}] = 1'b1;
      if (request.write)
        fresh_written_lines[{packet.segments[segment], 2'(line)}] = 1'b1;
    end
    address = model.handle_entry_address(packet.handle);
    fresh_table_beats[address[31:5]] = 1'b1;
    foreach (packet.segments[i]) begin
      address = model.link_entry_address(packet.segments[i]);
      fresh_table_beats[address[31:5]] = 1'b1;
    end
  endfunction

  function automatic void send(pmc_packet packet, request_t request);
    if (after_fall)
      allow(packet, request);
    cluster_push(request.cluster, request);
  endfunction

  function automatic bit idle();
    for (int c = 0; c < 4; c++)
      if (cluster_waiting(c) > 0)
        return 1'b0;
    return model.outstanding_count() == 0;
  endfunction

  task automatic wait_idle(longint limit, string what, output bit done);
    longint start;
    start = cycle;
    while (!idle() && cycle - start < limit)
      @(posedge clk);
    done = idle();
    if (!done)
      note("unanswered", $sformatf("%0d requests %s still open after %0d cycles",
                                   model.outstanding_count(), what, limit));
  endtask

  // ===========================================================================
  // Register access
  // ===========================================================================

  task automatic register_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    bit          slverr;
    bit          completed;
    u_apb.access(1'b1, address, value, rdata, slverr, completed);
    if (!completed || slverr)
      note("register", $sformatf("APB write of %08h to %03h ended with pslverr %0d", value, address, slverr));
  endtask

  task automatic register_expect(logic [11:0] address, logic [31:0] expected);
    logic [31:0] rdata;
    bit          slverr;
    bit          completed;
    u_apb.access(1'b0, address, '0, rdata, slverr, completed);
    if (!completed || slverr || rdata !== expected)
      note("register", $sformatf("register %03h reads %08h with pslverr %0d, expected %08h",
                                 address, rdata, slverr, expected));
  endtask

  // Reads may end with pslverr while the fabric side still leaves reset
  task automatic wait_status_ready(output bit ready);
    logic [31:0] status;
    bit          slverr;
    bit          completed;
    int          polls;
    polls = 0;
    ready = 1'b0;
    while (!ready && polls < STATUS_POLLS) begin
      u_apb.access(1'b0, STATUS, '0, status, slverr, completed);
      ready = completed && !slverr && status[0] === 1'b1;
      polls++;
    end
    if (!ready)
      note("status", $sformatf("STATUS.READY not read as 1 in %0d polls", STATUS_POLLS));
  endtask

  // Software set-up after a reset
  task automatic set_up(output bit enabled);
    bit ready;
    wait_status_ready(ready);
    register_write(HANDLE_BASE, HANDLE_TABLE);
    register_write(LINK_BASE, LINK_TABLE);
    register_expect(HANDLE_BASE, HANDLE_TABLE);
    register_expect(LINK_BASE, LINK_TABLE);
    reset_window = 1'b0;
    for (int c = 0; c < 4; c++)
      ready_seen[c] = 1'b0;
    register_write(CTRL, 32'h1);
    register_expect(CTRL, 32'h1);
    enabled = ready;
  endtask

  // Long reset of both domains, away from the APB manager's sampling edge
  task automatic bring_up(output bit enabled);
    reset_window = 1'b0;
    after_fall = 1'b0;
    @(negedge apb_clk);
    cluster_flush_all();
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    model = new();
    model.handle_base = HANDLE_TABLE;
    model.link_base = LINK_TABLE;
    model.memory.copy_from(u_memory.store);
    u_memory.handle_base = HANDLE_TABLE;
    u_memory.link_base = LINK_TABLE;
    u_memory.aw_ready_percent = 100;
    u_memory.delay_min = 4;
    u_memory.delay_max = 4;
    #(PERIOD_NS * 0.3);
    apb_rst_n = 1'b1;
    rst_n = 1'b1;
    set_up(enabled);
  endtask

  // ===========================================================================
  // Traffic before the reset
  // ===========================================================================

  pmc_packet readers [$];
  pmc_packet streams [4];
  pmc_packet writers [4];
  bit        traffic_stop;

  // Readers share eight bank sets, more segments than ways, so reads keep
  // missing and evicting clean lines. Each cluster writes only its own
  // packet, in sets of its own, so no read meets a write of the same line
  // and no dirty line is evicted behind the held write-back.
  task automatic traffic(int c);
    pmc_packet packet;
    int        segment;
    int        first;
    int        last;
    while (!traffic_stop) begin
      if (cluster_waiting(c) >= 3) begin
        @(posedge clk);
      end else if ($urandom_range(99) < 50) begin
        segment = $urandom_range(1);
        send(streams[c], read_request(c, streams[c], 256 * segment, 255, 8'h20 + 8'(c)));
      end else if ($urandom_range(99) < 40) begin
        segment = $urandom_range(1);
        send(writers[c], write_request(c, writers[c], 256 * segment + $urandom_range(255), 8'h30 + 8'(c),
                                       $urandom() | 32'h1));
      end else begin
        packet = readers[$urandom_range(readers.size() - 1)];
        segment = $urandom_range(1);
        first = $urandom_range(255);
        last = $urandom_range(255, first);
        send(packet, read_request(c, packet, 256 * segment + first, last - first, 8'h40 + 8'(c)));
      end
    end
  endtask

  // Every way of the victim set in bank 0 is made dirty first, and one more
  // miss there evicts a dirty line while AWREADY is held low
  task automatic load_before_reset(int victim_set, output bit loaded);
    pmc_packet victims [5];
    bit        done;
    longint    start;
    bit        reads_open;
    bit        writes_open;
    int        beats_now;

    loaded = 1'b0;
    for (int i = 0; i < 5; i++)
      victims[i] = make_packet(1, victim_set, victim_set, 1'b0);
    readers.delete();
    for (int i = 0; i < 20; i++)
      readers.push_back(make_packet(2, 16, 23, 1'b0));
    for (int c = 0; c < 4; c++) begin
      streams[c] = make_packet(2, 24 + 2 * c, 25 + 2 * c, 1'b0);
      writers[c] = make_packet(2, 32 + 2 * c, 33 + 2 * c, 1'b0);
    end

    // Dirty victim set, streams cached
    for (int c = 0; c < 4; c++) begin
      send(victims[c], write_request(c, victims[c], 64 * VICTIM_BANK, 8'h10 + 8'(c), '1));
      send(streams[c], read_request(c, streams[c], 0, 255, 8'h18 + 8'(c)));
      send(streams[c], read_request(c, streams[c], 256, 255, 8'h18 + 8'(c)));
    end
    wait_idle(ANSWER_BOUND, "before the reset", done);
    if (!done)
      return;

    // Held write-back
    u_memory.aw_ready_percent = 0;
    u_memory.delay_min = 4;
    u_memory.delay_max = 30;
    send(victims[4], read_request(0, victims[4], 64 * VICTIM_BANK, 63, 8'h1F));

    // Mixed traffic until everything is open at one edge with beats moving
    traffic_stop = 1'b0;
    for (int c = 0; c < 4; c++)
      fork
        automatic int cluster = c;
        traffic(cluster);
      join_none
    repeat (300) @(posedge clk);
    start = cycle;
    do begin
      @(posedge clk);
      reads_open = 1'b0;
      writes_open = 1'b0;
      for (int c = 0; c < 4; c++)
        for (int i = 0; i < model.outstanding[c].size(); i++)
          if (model.outstanding[c][i].request.write)
            writes_open = 1'b1;
          else
            reads_open = 1'b1;
      beats_now = 0;
      for (int c = 0; c < 4; c++)
        beats_now += (cl_rsp_valid[c] === 1'b1);
      loaded = pm_awvalid === 1'b1 && reads_open && writes_open && u_memory.reads.size() > 0 &&
               beats_now >= 3;
    end while (!loaded && cycle - start < LOAD_BOUND);
    if (!loaded) begin
      traffic_stop = 1'b1;
      note("load", "reads, writes, fills and a held write-back were never open together before the reset");
    end
  endtask

  // ===========================================================================
  // Reset pulse and requests after it
  // ===========================================================================

  // Called at a rising edge of clk. A pulse with no edge inside rises
  // rise_ns after that same edge, otherwise after the last edge inside.
  task automatic pulse(real fall_ns, int edges_inside, real rise_ns);
    #(fall_ns);
    rst_n = 1'b0;
    fall_cycle = cycle;
    reset_window = 1'b1;
    after_fall = 1'b1;
    traffic_stop = 1'b1;
    cluster_flush_all();
    model.abandon(u_memory.store);
    u_memory.aw_ready_percent = 100;
    u_memory.delay_min = 4;
    u_memory.delay_max = 20;
    fresh_lines.delete();
    fresh_written_lines.delete();
    fresh_table_beats.delete();
    aw_after_fall = 0;
    w_after_fall = 0;
    if (edges_inside == 0) begin
      #(rise_ns - fall_ns);
    end else begin
      repeat (edges_inside) @(posedge clk);
      #(rise_ns);
    end
    rst_n = 1'b1;
  endtask

  // Requests held at the ports before the enable, then a read-back of the
  // written beats by a neighbour
  task automatic requests_after_reset();
    pmc_packet fresh [4];
    bit        enabled;
    bit        done;
    longint    start;

    for (int c = 0; c < 4; c++)
      fresh[c] = make_packet(2, -1, -1, 1'b1);
    for (int c = 0; c < 4; c++) begin
      send(fresh[c], read_request(c, fresh[c], 0, 255, 8'hA0 + 8'(c)));
      send(fresh[c], write_request(c, fresh[c], 256 + 64 + 3, 8'hA4 + 8'(c), $urandom() | 32'h1));
      send(fresh[c], read_request(c, fresh[c], 256 + 40, 100, 8'hA8 + 8'(c)));
      send(fresh[c], read_request(c, fresh[c], 256 + 64, 31, 8'hAC + 8'(c)));
    end

    set_up(enabled);
    if (!enabled)
      return;

    start = cycle;
    while ((!ready_seen[0] || !ready_seen[1] || !ready_seen[2] || !ready_seen[3]) &&
           cycle - start < READY_BOUND)
      @(posedge clk);
    for (int c = 0; c < 4; c++)
      if (!ready_seen[c])
        note("ready bound", $sformatf("cl%0d_req_ready not 1 within %0d cycles of STATUS.READY and CTRL.ENABLE",
                                      c, READY_BOUND));
    if (!ready_seen[0] || !ready_seen[1] || !ready_seen[2] || !ready_seen[3])
      return;

    wait_idle(ANSWER_BOUND, "after the reset", done);
    if (!done)
      return;
    for (int c = 0; c < 4; c++)
      send(fresh[c], read_request((c + 1) % 4, fresh[c], 256, 255, 8'hB0 + 8'(c)));
    wait_idle(ANSWER_BOUND, "after the reset", done);
    repeat (200) @(posedge clk);

    if (w_after_fall != 2 * aw_after_fall)
      note("w beats", $sformatf("%0d W beats for %0d write-backs issued after the reset",
                                w_after_fall, aw_after_fall));
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================

  // A pulse can miss the traffic at the partition ports, so each placement
  // is tried in several rounds, each from a clean start.
  task automatic run_case(string name, real fall_ns, int edges_inside, real rise_ns, int rounds);
    bit     enabled;
    bit     loaded;
    longint memory_violations;
    longint apb_violations;

    start_case(name);
    for (int round = 0; round < rounds; round++) begin
      round_label = $sformatf("round %0d: ", round + 1);
      memory_violations = u_memory.violations;
      apb_violations = u_apb.violations;
      bring_up(enabled);
      if (enabled)
        load_before_reset(8 + round, loaded);
      if (enabled && loaded) begin
        pulse(fall_ns, edges_inside, rise_ns);
        requests_after_reset();
      end
      if (u_memory.violations != memory_violations || u_apb.violations != apb_violations)
        note("protocol", $sformatf("%0d AXI and %0d APB protocol errors", u_memory.violations - memory_violations,
                                   u_apb.violations - apb_violations));
    end
    end_case();
  endtask

  initial begin
    cycle = 0;
    fall_cycle = 0;
    reset_window = 1'b0;
    after_fall = 1'b0;
    passed_cases = 0;
    round_label = "";
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    model = new();

    // The rise at 880 ps lies beyond the 450 ps input delay of rst_n. It is
    // run as well, because the pulse still holds no clk edge.
    run_case("fall_100ps_rise_380ps", 0.100, 0, 0.380, 4);
    run_case("fall_250ps_rise_450ps", 0.250, 0, 0.450, 4);
    run_case("fall_600ps_rise_880ps", 0.600, 0, 0.880, 4);
    run_case("one_edge_inside",       0.600, 1, 0.380, 4);
    run_case("long_pulse",            0.100, 20, 0.380, 2);

    $display("summary: %0d passed, %0d failed", passed_cases, failed_cases.size());
    foreach (failed_cases[i])
      $error("case %s failed", failed_cases[i]);
    if (failed_cases.size() == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
