// =============================================================================
// pmc_tb.sv : self-checking top-level testbench of Buchite-PMC
// =============================================================================

module pmc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pmc_ref_pkg::*;

  // ===========================================================================
  // Registers and constants
  // ===========================================================================

  localparam logic [11:0] CTRL        = 12'h000;
  localparam logic [11:0] STATUS      = 12'h004;
  localparam logic [11:0] HANDLE_BASE = 12'h008;
  localparam logic [11:0] LINK_BASE   = 12'h00C;
  localparam logic [11:0] COMMAND     = 12'h010;
  localparam logic [11:0] ERRORS      = 12'h014;
  localparam logic [11:0] WB_ADDRESS  = 12'h018;
  localparam logic [11:0] PARITY_LOG  = 12'h01C;
  localparam logic [11:0] INJECT      = 12'h020;
  localparam logic [11:0] ID          = 12'h024;

  localparam logic [31:0] ID_VALUE    = 32'h504D_4301;
  localparam longint      SWEEP_CYCLES = 256;
  localparam longint      WATCHDOG_CYCLES = 40000;

  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [1:0]  DECERR = 2'b11;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real  period_ns;
  logic clk;
  logic apb_clk;
  logic rst_n;
  logic apb_rst_n;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock starts off the fabric edges so that the two stay unrelated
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

  logic         scan_en;
  logic [24:0]  scan_in;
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

    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Testbench components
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

  // ===========================================================================
  // Run state
  // ===========================================================================

  pmc_ref       model;
  string        test_name;
  int           seed;
  longint       cycle;
  longint       failures;
  longint       rst_rise_cycle;
  longint       enable_start_cycle;
  longint       enable_done_cycle;
  longint       first_accept_cycle;
  bit           enable_written;
  bit           reset_seen;
  pmc_expect    last_done [4];
  longint       read_beat_count;
  bit           logging_done;
  pmc_expect    done_log [$];

  pmc_packet    packets [$];
  bit           pointer_used [bit [23:0]];
  bit           link_group_used [bit [20:0]];
  bit           handle_used [bit [15:0]];
  bit [15:0]    unknown_handles [$];
  bit           traffic_stop;
  bit           commands_stop;
  bit           ports_closed;
  bit           trace;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    $error("cycle %0d: %s", cycle, message);
  endfunction

  // ===========================================================================
  // Cluster access
  // ===========================================================================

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

  function automatic void cluster_flow(int c, int valid_percent, int ready_percent);
    case (c)
      0: begin
        g_cluster[0].u_cluster.valid_percent = valid_percent;
        g_cluster[0].u_cluster.ready_percent = ready_percent;
      end
      1: begin
        g_cluster[1].u_cluster.valid_percent = valid_percent;
        g_cluster[1].u_cluster.ready_percent = ready_percent;
      end
      2: begin
        g_cluster[2].u_cluster.valid_percent = valid_percent;
        g_cluster[2].u_cluster.ready_percent = ready_percent;
      end
      default: begin
        g_cluster[3].u_cluster.valid_percent = valid_percent;
        g_cluster[3].u_cluster.ready_percent = ready_percent;
      end
    endcase
  endfunction

  function automatic void cluster_open(int c, int cycles);
    case (c)
      0: g_cluster[0].u_cluster.open_cycles = cycles;
      1: g_cluster[1].u_cluster.open_cycles = cycles;
      2: g_cluster[2].u_cluster.open_cycles = cycles;
      default: g_cluster[3].u_cluster.open_cycles = cycles;
    endcase
  endfunction

  function automatic void cluster_flush_all();
    g_cluster[0].u_cluster.flush();
    g_cluster[1].u_cluster.flush();
    g_cluster[2].u_cluster.flush();
    g_cluster[3].u_cluster.flush();
  endfunction

  // ===========================================================================
  // Monitor
  // ===========================================================================

  logic         held_rsp_valid [4];
  logic [265:0] held_rsp_fields [4];
  logic         previous_ready [4];
  logic         previous_valid [4];
  int           grants_while_waiting [4];
  longint       idle_readies;

  always @(posedge clk) begin
    cycle++;

    if (rst_n) begin
      // Responses first: a write acknowledged in this cycle is ordered
      // before any request accepted in the same cycle.
      for (int c = 0; c < 4; c++) begin
        if (cl_rsp_valid[c] === 1'b1 && cl_rsp_ready[c] === 1'b1) begin
          string     message;
          pmc_expect finished;
          if (trace)
            $display("%0d: cluster %0d beat tag %02h last %0d error %0d data %h", cycle, c,
                     cl_rsp_tag[c], cl_rsp_last[c], cl_rsp_error[c], cl_rsp_data[c][31:0]);
          if (model.outstanding[c].size() > 0 && !model.outstanding[c][0].request.write &&
              model.outstanding[c][0].result == RESULT_OK)
            read_beat_count++;
          message = model.check_beat(c, cl_rsp_data[c], cl_rsp_tag[c], cl_rsp_last[c],
                                     cl_rsp_error[c], cycle, finished);
          if (message != "")
            fail(message);
          if (finished != null) begin
            last_done[c] = finished;
            if (logging_done)
              done_log.push_back(finished);
          end
        end
      end

      for (int c = 0; c < 4; c++) begin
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
          if (first_accept_cycle < 0)
            first_accept_cycle = cycle;
          if (trace)
            $display("%0d: cluster %0d accept tag %02h handle %04h offset %04h length %0d write %0d strb %08h -> %s",
                     cycle, c, request.tag, request.handle, request.offset, request.length,
                     request.write, request.wstrb, model.outstanding[c][$].result.name());
        end
      end
    end

    // Scan outputs low in functional mode
    if (reset_seen && scan_en === 1'b0 && scan_out !== '0)
      fail($sformatf("scan_out %07h while scan_en is low", scan_out));

    // Quiet outputs
    for (int c = 0; c < 4; c++) begin
      if (reset_seen && $isunknown({cl_req_ready[c], cl_rsp_valid[c]}))
        fail($sformatf("cluster %0d: unknown value on req_ready or rsp_valid", c));
      if (!rst_n && (cl_req_ready[c] !== 1'b0 || cl_rsp_valid[c] !== 1'b0) && reset_seen)
        fail($sformatf("cluster %0d: req_ready or rsp_valid high while rst_n is low", c));
      if (rst_n && cl_req_ready[c] === 1'b1 && !enable_written)
        fail($sformatf("cluster %0d: req_ready before CTRL.ENABLE was written", c));
      if (rst_n && cl_req_ready[c] === 1'b1 && cycle < rst_rise_cycle + SWEEP_CYCLES)
        fail($sformatf("cluster %0d: req_ready %0d cycles after reset, before the sweeps can end",
                       c, cycle - rst_rise_cycle));
      if (rst_n && cl_req_ready[c] === 1'b1 && previous_ready[c] === 1'b1)
        fail($sformatf("cluster %0d: req_ready high in two consecutive cycles", c));
      previous_ready[c] = rst_n ? cl_req_ready[c] : 1'b0;

      // Response handshake
      if (rst_n && held_rsp_valid[c] &&
          (cl_rsp_valid[c] !== 1'b1 ||
           {cl_rsp_data[c], cl_rsp_tag[c], cl_rsp_last[c], cl_rsp_error[c]} !== held_rsp_fields[c]))
        fail($sformatf("cluster %0d: rsp_valid dropped or fields changed before rsp_ready", c));
      held_rsp_valid[c] = rst_n && cl_rsp_valid[c] === 1'b1 && cl_rsp_ready[c] !== 1'b1;
      held_rsp_fields[c] = {cl_rsp_data[c], cl_rsp_tag[c], cl_rsp_last[c], cl_rsp_error[c]};
    end

    if (rst_n && ((cl_req_ready[0] === 1'b1) + (cl_req_ready[1] === 1'b1) +
                  (cl_req_ready[2] === 1'b1) + (cl_req_ready[3] === 1'b1)) > 1)
      fail("more than one cluster port ready in one cycle");

    // Round robin: a waiting cluster sees at most three grants to others
    for (int c = 0; c < 4; c++) begin
      if (rst_n && cl_req_ready[c] === 1'b1 && previous_valid[c] !== 1'b1)
        idle_readies++;
      if (!rst_n || cl_req_valid[c] !== 1'b1 || cl_req_ready[c] === 1'b1 || previous_valid[c] !== 1'b1)
        grants_while_waiting[c] = 0;
      else
        for (int other = 0; other < 4; other++)
          if (other != c && cl_req_ready[other] === 1'b1)
            grants_while_waiting[c]++;
      if (grants_while_waiting[c] > 3)
        fail($sformatf("cluster %0d: waited through more than three grants to other clusters", c));
    end
    for (int c = 0; c < 4; c++)
      previous_valid[c] = cl_req_valid[c];
    for (int c = 0; c < 4; c++)
      if (rst_n && ports_closed && cl_req_ready[c] === 1'b1)
        fail($sformatf("cluster %0d: req_ready after CTRL.ENABLE was cleared", c));

    if (reset_seen && $isunknown({pm_awvalid, pm_wvalid, pm_arvalid}))
      fail("unknown value on an AXI valid");
    if (!rst_n && reset_seen && (pm_awvalid !== 1'b0 || pm_wvalid !== 1'b0 || pm_arvalid !== 1'b0))
      fail("AXI valid high while rst_n is low");
    if (rst_n && !enable_written && (pm_awvalid === 1'b1 || pm_wvalid === 1'b1 || pm_arvalid === 1'b1))
      fail("AXI valid before CTRL.ENABLE was written");

    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL: watchdog after %0d cycles in %s", cycle, test_name);
      $fatal(1, "watchdog");
    end
  end

  always @(negedge rst_n) begin
    enable_written = 1'b0;
    for (int c = 0; c < 4; c++) begin
      held_rsp_valid[c] = 1'b0;
      previous_ready[c] = 1'b0;
    end
  end

  always @(posedge rst_n)
    rst_rise_cycle = cycle;

  // ===========================================================================
  // Memory image and tables
  // ===========================================================================

  function automatic void poke(bit [31:0] address, logic [63:0] value, int count);
    model.memory.write_bytes(address, value, count);
    u_memory.store.write_bytes(address, value, count);
  endfunction

  function automatic void write_handle_entry(bit [15:0] handle, bit [23:0] head, int length, bit valid);
    poke(model.handle_entry_address(handle), {valid, 23'h0, 16'(length), head}, 8);
  endfunction

  function automatic void write_link_entry(bit [23:0] pointer, bit [23:0] next, bit valid);
    poke(model.link_entry_address(pointer), {32'h0, valid, 7'h0, next}, 4);
  endfunction

  // Segment pointers stay clear of both tables, the wrapped handle table included
  function automatic bit [23:0] new_pointer(int set = -1, bit own_link_beat = 1'b0);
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

  function automatic bit [15:0] new_handle(bit own_table_beat = 1'b0);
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

  function automatic void write_packet_tables(pmc_packet packet);
    write_handle_entry(packet.handle, packet.segments[0], packet.length, 1'b1);
    for (int i = 0; i < packet.segments.size(); i++)
      if (i + 1 < packet.segments.size())
        write_link_entry(packet.segments[i], packet.segments[i + 1], 1'b1);
      else
        write_link_entry(packet.segments[i], 24'h0, 1'b0);
  endfunction

  function automatic bit [63:0] sets_of(int first, int second = -1, int third = -1);
    bit [63:0] mask;
    mask = '0;
    mask[first] = 1'b1;
    if (second >= 0)
      mask[second] = 1'b1;
    if (third >= 0)
      mask[third] = 1'b1;
    return mask;
  endfunction

  // Bank set with no segment yet
  function automatic int unused_set(int other = -1);
    bit [63:0] used;
    used = '0;
    foreach (pointer_used[pointer])
      used[pointer[5:0]] = 1'b1;
    for (int set = 0; set < 64; set++)
      if (!used[set] && set != other)
        return set;
    return 63;
  endfunction

  function automatic int pick_set(bit [63:0] sets);
    int choice;
    if (sets == '0)
      return -1;
    do
      choice = $urandom_range(63);
    while (!sets[choice]);
    return choice;
  endfunction

  // A packet of the given segments; a non-zero set mask packs its segments
  // into those bank sets.
  function automatic pmc_packet make_packet(int segments, bit [63:0] sets = '0, int length = -1,
                                            bit own_table_beats = 1'b0);
    pmc_packet packet;
    packet = new();
    packet.handle = new_handle(own_table_beats);
    for (int i = 0; i < segments; i++)
      packet.segments.push_back(new_pointer(pick_set(sets), own_table_beats));
    packet.length = (length > 0) ? length : (segments - 1) * 256 + 1 + $urandom_range(255);
    write_packet_tables(packet);
    packets.push_back(packet);
    return packet;
  endfunction

  function automatic bit [15:0] make_unknown_handle();
    bit [15:0] handle;
    handle = new_handle();
    write_handle_entry(handle, 24'h0, 0, 1'b0);
    unknown_handles.push_back(handle);
    return handle;
  endfunction

  // ===========================================================================
  // Requests
  // ===========================================================================

  function automatic request_t read_request(int c, bit [15:0] handle, int offset, int length,
                                            bit [7:0] tag);
    request_t request;
    request.cluster = c;
    request.handle = handle;
    request.offset = 16'(offset);
    request.length = 8'(length);
    request.write = 1'b0;
    request.tag = tag;
    request.wdata = '0;
    request.wstrb = '0;
    return request;
  endfunction

  function automatic request_t write_request(int c, bit [15:0] handle, int offset, int length,
                                             bit [7:0] tag, logic [255:0] data, logic [31:0] strb);
    request_t request;
    request = read_request(c, handle, offset, length, tag);
    request.write = 1'b1;
    request.wdata = data;
    request.wstrb = strb;
    return request;
  endfunction

  function automatic logic [255:0] random_data();
    logic [255:0] data;
    for (int i = 0; i < 8; i++)
      data[32*i +: 32] = $urandom();
    return data;
  endfunction

  // Bytes that another cluster is still writing are taken out of the byte
  // enables, because the order of two such writes is not visible at the pins.
  function automatic bit issue(request_t request);
    bit [23:0] pointer;
    bit [26:0] beat_address;
    if (request.write && request.wstrb != '0 && model.classify(request, pointer) == RESULT_OK) begin
      beat_address = {pointer, request.offset[7:5]};
      request.wstrb &= ~model.blocked_bytes(beat_address, request.cluster);
      if (request.wstrb == '0)
        return 1'b0;
      model.reserve(beat_address, request.cluster, request.wstrb);
    end
    cluster_push(request.cluster, request);
    return 1'b1;
  endfunction

  task automatic issue_wait(request_t request, longint limit = 10000);
    void'(issue(request));
    wait_cluster(request.cluster, limit);
  endtask

  function automatic void report_open_requests();
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < model.outstanding[c].size(); i++)
        $display("open: cluster %0d tag %02h handle %04h offset %04h %s accepted in cycle %0d",
                 c, model.outstanding[c][i].request.tag, model.outstanding[c][i].request.handle,
                 model.outstanding[c][i].request.offset,
                 model.outstanding[c][i].request.write ? "write" : "read",
                 model.outstanding[c][i].accept_cycle);
  endfunction

  task automatic wait_cluster(int c, longint limit = 10000);
    longint start;
    start = cycle;
    while (cluster_waiting(c) > 0 || model.outstanding[c].size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        report_open_requests();
        fail($sformatf("cluster %0d: %0d requests still open after %0d cycles", c,
                       model.outstanding[c].size() + cluster_waiting(c), limit));
        break;
      end
    end
  endtask

  task automatic wait_idle(longint limit = 10000);
    for (int c = 0; c < 4; c++)
      wait_cluster(c, limit);
    repeat (4) @(posedge clk);
  endtask

  // Random request
  function automatic request_t random_request(int c, int write_percent, int error_percent,
                                              int release_percent);
    pmc_packet packet;
    int        segment;
    int        offset;
    int        length;
    int        last_byte;
    bit [7:0]  tag;

    packet = packets[$urandom_range(packets.size() - 1)];
    tag = 8'($urandom());
    segment = $urandom_range(packet.segments.size() - 1);

    if ($urandom_range(99) < error_percent) begin
      case ($urandom_range(3))
        0: if (unknown_handles.size() > 0)
             return read_request(c, unknown_handles[$urandom_range(unknown_handles.size() - 1)],
                                 0, 31, tag);
        1: return read_request(c, packet.handle, packet.length - 1 - $urandom_range(3), 4 + $urandom_range(60), tag);
        2: return read_request(c, packet.handle, segment * 256 + 200 + $urandom_range(55), 100, tag);
        default: return write_request(c, packet.handle, segment * 256 + 20, 20, tag, random_data(), '1);
      endcase
    end

    if ($urandom_range(99) < release_percent)
      return write_request(c, packet.handle, 0, 0, tag, '0, '0);

    last_byte = (segment == packet.segments.size() - 1) ? (packet.length - 1) % 256 : 255;
    if ($urandom_range(99) < write_percent) begin
      logic [31:0] strb;
      int          beat;
      beat = $urandom_range(last_byte / 32);
      offset = segment * 256 + beat * 32 + $urandom_range(7);
      length = $urandom_range(31 - (offset % 32));
      if (offset + length > packet.length - 1)
        length = packet.length - 1 - offset;
      if (length < 0) begin
        offset = segment * 256 + beat * 32;
        length = 0;
      end
      case ($urandom_range(3))
        0: strb = '1;
        1: strb = 32'hFF << (8 * $urandom_range(3));
        default: strb = $urandom();
      endcase
      if (strb == '0)
        strb = 32'h1;
      return write_request(c, packet.handle, offset, length, tag, random_data(), strb);
    end

    if ($urandom_range(1) == 1) begin
      offset = segment * 256;
      length = last_byte;
    end else begin
      offset = segment * 256 + $urandom_range(last_byte);
      length = $urandom_range(last_byte - offset % 256);
    end
    return read_request(c, packet.handle, offset, length, tag);
  endfunction

  task automatic traffic_process(int c, int per_cluster, int write_percent, int error_percent,
                                 int release_percent, int depth);
    int issued;
    issued = 0;
    while (issued < per_cluster && !traffic_stop) begin
      if (cluster_waiting(c) < depth) begin
        if (issue(random_request(c, write_percent, error_percent, release_percent)))
          issued++;
      end else begin
        @(posedge clk);
      end
    end
  endtask

  task automatic run_traffic(int per_cluster, int write_percent, int error_percent,
                             int release_percent, int depth = 4);
    traffic_stop = 1'b0;
    fork
      traffic_process(0, per_cluster, write_percent, error_percent, release_percent, depth);
      traffic_process(1, per_cluster, write_percent, error_percent, release_percent, depth);
      traffic_process(2, per_cluster, write_percent, error_percent, release_percent, depth);
      traffic_process(3, per_cluster, write_percent, error_percent, release_percent, depth);
    join
    wait_idle();
  endtask

  // Read-back of written beats
  task automatic read_back();
    int        c;
    bit [23:0] pointer;
    request_t  request;
    c = 0;
    foreach (model.written_at[beat_address]) begin
      request = read_request(c, model.written_at[beat_address][31:16],
                             int'(model.written_at[beat_address][15:0]), 31, 8'hB0 + 8'(c));
      if (model.classify(request, pointer) != RESULT_OK || {pointer, request.offset[7:5]} != beat_address) begin
        request.length = 0;
        if (model.classify(request, pointer) != RESULT_OK || {pointer, request.offset[7:5]} != beat_address)
          continue;
      end
      while (cluster_waiting(c) >= 4)
        @(posedge clk);
      void'(issue(request));
      c = (c + 1) % 4;
    end
    wait_idle();
  endtask

  // ===========================================================================
  // Register access and bring-up
  // ===========================================================================

  task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] expected,
                                 string what);
    logic [31:0] value;
    u_apb.read_register(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h",
                     what, address, value, expected, mask));
  endtask

  // A read that starts while the fabric side still leaves reset may end with
  // pslverr, because the bridge's reset release is synchronized.
  task automatic wait_ready();
    logic [31:0] status;
    bit          slverr;
    bit          completed;
    int          polls;
    polls = 0;
    do begin
      u_apb.access(1'b0, STATUS, '0, status, slverr, completed);
      if (slverr && cycle > rst_rise_cycle + 200)
        fail($sformatf("STATUS read ended with pslverr %0d cycles after rst_n rose",
                       cycle - rst_rise_cycle));
      if (slverr || !completed)
        status = '0;
      if (status[0] && cycle < rst_rise_cycle + SWEEP_CYCLES)
        fail($sformatf("STATUS.READY read as 1 only %0d cycles after rst_n rose",
                       cycle - rst_rise_cycle));
      polls++;
    end while (!status[0] && polls < 200);
    if (!status[0])
      fail("STATUS.READY did not rise");
  endtask

  task automatic wait_command();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      u_apb.read_register(STATUS, status);
      polls++;
    end while (status[1] && polls < 200);
    if (status[1])
      fail("STATUS.BUSY did not fall");
  endtask

  task automatic command(logic [1:0] kind, logic [23:0] argument);
    u_apb.write_register(COMMAND, {argument, 6'h0, kind});
    wait_command();
  endtask

  task automatic enable(logic [31:0] handle_base, logic [31:0] link_base);
    wait_ready();
    expect_register(ID, '1, ID_VALUE, "ID");
    u_apb.write_register(HANDLE_BASE, handle_base);
    u_apb.write_register(LINK_BASE, link_base);
    expect_register(HANDLE_BASE, '1, {handle_base[31:3], 3'b0}, "HANDLE_BASE");
    expect_register(LINK_BASE, '1, {link_base[31:2], 2'b0}, "LINK_BASE");
    model.handle_base = handle_base;
    model.link_base = link_base;
    u_memory.handle_base = handle_base;
    u_memory.link_base = link_base;
    enable_written = 1'b1;
    first_accept_cycle = -1;
    enable_start_cycle = cycle;
    u_apb.write_register(CTRL, 32'h1);
    enable_done_cycle = cycle;
    expect_register(CTRL, '1, 32'h1, "CTRL");
  endtask

  task automatic power_on(logic [31:0] handle_base = 32'hF000_0000,
                          logic [31:0] link_base = 32'hE000_0000);
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    reset_seen = 1'b1;
    repeat (8) @(posedge clk);
    #(period_ns * 0.3);
    apb_rst_n = 1'b1;
    rst_n = 1'b1;
    enable(handle_base, link_base);
  endtask

  // ===========================================================================
  // Summary
  // ===========================================================================

  task automatic finish_run();
    wait_idle();
    if (u_memory.violations > 0 || u_apb.violations > 0)
      fail("protocol violations at the AXI or APB port");
    if (model.outstanding_count() != 0)
      fail("requests left without a response");
    $display("SUMMARY test %s: requests %0d (reads %0d, writes %0d), beats %0d, error responses %0d",
             test_name, model.requests, model.read_requests, model.write_requests,
             model.beats_checked, model.error_responses);
    $display("SUMMARY AXI: fills %0d, write-backs %0d, table reads %0d, error responses %0d; APB transfers %0d",
             u_memory.fills, u_memory.write_backs, u_memory.table_reads,
             u_memory.error_responses, u_apb.transfers);
    $display("SUMMARY cycles %0d, bytes compared %0d, ready without valid in the cycle before %0d",
             cycle, model.bytes_checked, idle_readies);
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  endtask

  // ===========================================================================
  // workload: four clusters stream whole segments on hits
  // ===========================================================================

  task automatic stream(pmc_packet packet, int c, int passes);
    for (int pass = 0; pass < passes; pass++)
      for (int segment = 0; segment < packet.segments.size(); segment++) begin
        while (cluster_waiting(c) >= 6)
          @(posedge clk);
        void'(issue(read_request(c, packet.handle, segment * 256, 255, 8'(c))));
      end
  endtask

  task automatic test_workload();
    pmc_packet stream_packets [4];
    int        set;
    longint    start_beats;
    longint    first_cycle;
    longint    first_beats;
    longint    first_fills;
    longint    first_table_reads;
    longint    last_cycle;
    longint    last_beats;
    longint    last_fills;
    longint    last_table_reads;
    longint    total;
    longint    figure;
    int        window_requests [4];
    int        lowest_segment [4];
    int        highest_segment [4];

    power_on();

    // Forty segments per cluster
    set = 0;
    for (int c = 0; c < 4; c++) begin
      stream_packets[c] = new();
      stream_packets[c].handle = new_handle();
      for (int i = 0; i < 40; i++) begin
        stream_packets[c].segments.push_back(new_pointer(set));
        set = (set + 1) % 64;
      end
      stream_packets[c].length = 40 * 256;
      write_packet_tables(stream_packets[c]);
      packets.push_back(stream_packets[c]);
    end

    // Warm the caches
    fork
      stream(stream_packets[0], 0, 1);
      stream(stream_packets[1], 1, 1);
      stream(stream_packets[2], 2, 1);
      stream(stream_packets[3], 3, 1);
    join
    wait_idle();

    // One more pass, measured between 10% and 90% of its beats. Its first
    // segment walks from the handle, so the window must start after it.
    start_beats = read_beat_count;
    total = 4 * 40 * 8;
    done_log.delete();
    logging_done = 1'b1;
    fork
      stream(stream_packets[0], 0, 1);
      stream(stream_packets[1], 1, 1);
      stream(stream_packets[2], 2, 1);
      stream(stream_packets[3], 3, 1);
      begin
        wait (read_beat_count - start_beats >= total / 10);
        first_cycle = cycle;
        first_beats = read_beat_count;
        first_fills = u_memory.fills;
        first_table_reads = u_memory.table_reads;
        wait (read_beat_count - start_beats >= total * 9 / 10);
        last_cycle = cycle;
        last_beats = read_beat_count;
        last_fills = u_memory.fills;
        last_table_reads = u_memory.table_reads;
      end
    join
    wait_idle();
    logging_done = 1'b0;

    // Requests with a beat inside the window
    for (int c = 0; c < 4; c++) begin
      window_requests[c] = 0;
      lowest_segment[c] = 255;
      highest_segment[c] = -1;
    end
    foreach (done_log[i])
      if (done_log[i].last_beat_cycle > first_cycle && done_log[i].first_beat_cycle <= last_cycle) begin
        int c;
        int segment;
        c = int'(done_log[i].request.cluster);
        segment = int'(done_log[i].request.offset[15:8]);
        window_requests[c]++;
        if (segment < lowest_segment[c])
          lowest_segment[c] = segment;
        if (segment > highest_segment[c])
          highest_segment[c] = segment;
      end
    for (int c = 0; c < 4; c++) begin
      $display("workload: window holds %0d reads of cluster %0d, segments %0d to %0d",
               window_requests[c], c, lowest_segment[c], highest_segment[c]);
      if (lowest_segment[c] == 0)
        fail($sformatf("workload: the window holds the walk to segment 0 of cluster %0d", c));
    end
    $display("workload: window from cycle %0d to %0d, %0d beats, %0d fills and %0d table reads issued in it",
             first_cycle, last_cycle, last_beats - first_beats, last_fills - first_fills,
             last_table_reads - first_table_reads);

    figure = ((last_beats - first_beats) * 256 + (last_cycle - first_cycle) / 2) /
             (last_cycle - first_cycle);
    $display("FIGURE read_bits_per_cycle %0d", figure);
    if (figure < 1024)
      fail($sformatf("workload: %0d read bits per cycle, below one beat per port and cycle", figure));
    finish_run();
  endtask

  // ===========================================================================
  // latency: first beat of cursor and cache hits, and chain hops
  // ===========================================================================

  // First-beat latency of a lone read
  task automatic timed_read(int c, bit [15:0] handle, int offset, int length, bit [7:0] tag,
                            int delay, output longint latency, output int phase);
    repeat (delay) @(posedge clk);
    void'(issue(read_request(c, handle, offset, length, tag)));
    wait_cluster(c);
    latency = last_done[c].first_beat_cycle - last_done[c].accept_cycle;
    phase = int'(last_done[c].accept_cycle % 2);
  endtask

  // Handle-cache set already in use
  function automatic bit set_shared(bit [15:0] handle);
    foreach (handle_used[other])
      if (other != handle && other[7:0] == handle[7:0])
        return 1'b1;
    return 1'b0;
  endfunction

  // Cursor and cache hit latency
  function automatic void check_hit_latency(int c, bit [7:0] tag, int segment, longint latency);
    if (latency > 12)
      fail($sformatf("latency: cluster %0d tag %02h segment %0d: cursor and cache hit took %0d cycles",
                     c, tag, segment, latency));
  endfunction

  task automatic test_latency();
    pmc_packet chain_packets [4];
    pmc_packet packet_after_held;
    longint    latency;
    longint    worst_hit;
    longint    walk [2][8];
    int        phase;
    int        seen_phase [2];
    int        hop;
    int        worst_hop;

    power_on();

    // Every segment in a bank set of its own, so that the warmed lines stay
    // cached
    for (int c = 0; c < 4; c++) begin
      pmc_packet packet;
      packet = new();
      packet.handle = new_handle();
      for (int segment = 0; segment < 8; segment++)
        packet.segments.push_back(new_pointer(8 * c + segment));
      packet.length = 8 * 256;
      write_packet_tables(packet);
      packets.push_back(packet);
      chain_packets[c] = packet;
    end

    // Warm data, chain and handle caches
    for (int c = 0; c < 4; c++)
      for (int segment = 0; segment < 8; segment++)
        issue_wait(read_request(c, chain_packets[c].handle, segment * 256, 255, 8'h10));
    wait_idle();

    // Hits offered in both phases
    worst_hit = 0;
    seen_phase = '{0, 0};
    for (int c = 0; c < 4; c++) begin
      timed_read(c, chain_packets[c].handle, 0, 255, 8'(c), 20, latency, phase);
      for (int segment = 0; segment < 8; segment++)
        for (int repeat_read = 0; repeat_read < 2; repeat_read++) begin
          timed_read(c, chain_packets[c].handle, segment * 256 + 32 * repeat_read, 31, 8'(c),
                     24 + repeat_read + segment % 2, latency, phase);
          seen_phase[phase]++;
          check_hit_latency(c, 8'(c), segment, latency);
          if (latency > worst_hit)
            worst_hit = latency;
        end
    end
    $display("latency: hits accepted in even cycles %0d, odd cycles %0d", seen_phase[0], seen_phase[1]);
    $display("FIGURE hit_first_beat_cycles %0d", worst_hit);

    // A new tag in the same context misses the cursor, so each read walks from the head
    for (int p = 0; p < 2; p++)
      for (int segment = 0; segment < 8; segment++) begin
        timed_read(0, chain_packets[0].handle, segment * 256, 31, {5'(1 + segment + 8 * p), 3'b000},
                   24 + p, latency, phase);
        walk[p][segment] = latency;
      end
    worst_hop = 0;
    for (int p = 0; p < 2; p++)
      for (int segment = 1; segment < 8; segment++) begin
        hop = int'((walk[p][segment] - walk[p][0] + longint'(segment) - 1) / longint'(segment));
        if (hop > worst_hop)
          worst_hop = hop;
        if (walk[p][segment] - walk[p][0] != 2 * segment)
          fail($sformatf("latency: a walk of %0d hops took %0d cycles, against %0d with none",
                         segment, walk[p][segment], walk[p][0]));
      end
    $display("latency: walk from head %0d %0d %0d %0d %0d %0d %0d %0d cycles",
             walk[0][0], walk[0][1], walk[0][2], walk[0][3], walk[0][4], walk[0][5],
             walk[0][6], walk[0][7]);
    $display("FIGURE chain_hop_cycles %0d", worst_hop);

    // Walks through all four ways of one chain-cache set. Each segment is
    // read in another line, because the segments also share a bank set.
    begin
      pmc_packet shared;
      bit [7:0]  index;
      shared = new();
      shared.handle = new_handle(1'b1);
      index = 8'($urandom());
      for (int i = 0; i < 5; i++) begin
        bit [23:0] pointer;
        do
          pointer = {16'($urandom_range(16'h0010, 16'hDFFF)), index};
        while (pointer_used.exists(pointer) || link_group_used.exists(pointer[23:3]));
        pointer_used[pointer] = 1'b1;
        link_group_used[pointer[23:3]] = 1'b1;
        shared.segments.push_back(pointer);
      end
      shared.length = 5 * 256;
      write_packet_tables(shared);
      packets.push_back(shared);
      for (int segment = 0; segment < 5; segment++)
        issue_wait(read_request(1, shared.handle, segment * 256 + 64 * (segment % 4), 31, 8'h50));
      for (int segment = 0; segment < 5; segment++) begin
        timed_read(1, shared.handle, segment * 256 + 64 * (segment % 4), 31, 8'(8'h58 + 8 * segment), 4,
                   walk[0][segment], phase);
        if (walk[0][segment] - walk[0][0] != 2 * segment)
          fail($sformatf("latency: a walk of %0d hops in one chain-cache set took %0d cycles, against %0d with none",
                         segment, walk[0][segment], walk[0][0]));
      end
    end

    // Cursor hits in every context
    for (int c = 0; c < 4; c++)
      for (int t = 0; t < 8; t++) begin
        bit [7:0] tag;
        tag = {5'(20 + c), 3'(t)};
        timed_read(c, chain_packets[c].handle, (t % 4) * 256, 31, tag, 4, latency, phase);
        for (int segment = t % 4 + 1; segment < t % 4 + 4; segment++) begin
          timed_read(c, chain_packets[c].handle, segment * 256 + 32, 31, tag, 4 + segment % 2,
                     latency, phase);
          check_hit_latency(c, tag, segment, latency);
        end
      end

    // Seven held next-pointer reads, then a handle miss in the last entry
    begin
      pmc_packet held [7];

      // Warm data, empty translator caches
      for (int i = 0; i < 7; i++) begin
        held[i] = make_packet(3, '0, 3 * 256, 1'b1);
        issue_wait(read_request(i % 4, held[i].handle, 2 * 256, 31, {5'd29, 3'd7}));
      end
      command(2'd3, 24'h0);

      for (int i = 0; i < 7; i++)
        issue_wait(read_request(i % 4, held[i].handle, 0, 31, {5'd28, 3'(i)}));
      for (int i = 0; i < 7; i++) begin
        bit [31:0] address;
        address = model.link_entry_address(held[i].segments[1]);
        u_memory.read_delay[address[31:5]] = 300;
      end
      for (int i = 0; i < 7; i++)
        void'(issue(read_request(i % 4, held[i].handle, 256, 31, {5'd28, 3'(i)})));
      repeat (60) @(posedge clk);
      packet_after_held = make_packet(1, '0, 256, 1'b1);
      issue_wait(read_request(3, packet_after_held.handle, 0, 31, 8'h3F), 250);

      // Unrelated handle invalidate
      command(2'd1, {8'h0, packet_after_held.handle});
      wait_idle();
      u_memory.read_delay.delete();

      // No request in between, so that nothing else grants the installs
      repeat (300) @(posedge clk);
      for (int i = 0; i < 7; i++) begin
        timed_read(i % 4, held[i].handle, 2 * 256, 31, {5'd28, 3'(i)}, 4, latency, phase);
        check_hit_latency(i % 4, {5'd28, 3'(i)}, 2, latency);
      end
    end

    // Two handles in one handle-cache set
    for (int i = 0; i < 8; i++) begin
      pmc_packet pair [2];
      bit [31:0] address [2];
      int        reads_before [2];
      pair[0] = new();
      pair[0].handle = new_handle(1'b1);
      while (set_shared(pair[0].handle)) begin
        handle_used.delete(pair[0].handle);
        pair[0].handle = new_handle(1'b1);
      end
      pair[0].segments.push_back(new_pointer(-1, 1'b1));
      pair[0].length = 256;
      write_packet_tables(pair[0]);
      packets.push_back(pair[0]);
      pair[1] = new();
      do
        pair[1].handle = {8'($urandom()), pair[0].handle[7:0]};
      while (handle_used.exists(pair[1].handle) || handle_used.exists(pair[1].handle ^ 16'h1) ||
             handle_used.exists(pair[1].handle ^ 16'h2) || handle_used.exists(pair[1].handle ^ 16'h3));
      handle_used[pair[1].handle] = 1'b1;
      pair[1].segments.push_back(new_pointer(-1, 1'b1));
      pair[1].length = 256;
      write_packet_tables(pair[1]);
      packets.push_back(pair[1]);
      for (int k = 0; k < 2; k++) begin
        address[k] = model.handle_entry_address(pair[k].handle);
        reads_before[k] = u_memory.table_reads_of(address[k]);
      end
      for (int r = 0; r < 4; r++)
        issue_wait(read_request(r % 4, pair[r % 2].handle, 0, 31, 8'h40 + 8'(i)));
      for (int k = 0; k < 2; k++)
        if (u_memory.table_reads_of(address[k]) - reads_before[k] != 1)
          fail($sformatf("latency: handle %04h was read %0d times from its table, sharing its set with %04h",
                         pair[k].handle, u_memory.table_reads_of(address[k]) - reads_before[k],
                         pair[1 - k].handle));
    end

    // Links in one chain-cache set (Design Specification, section 5.1: 4-way,
    // indexed by pointer[7:0], pseudo-LRU replacement in every set). Reading
    // segment 1 in a context whose cursor holds another packet walks one hop,
    // which looks up the head's link and installs it on a miss. After an
    // invalidate-all, four such reads install four head links in one set, and
    // all four must then hit. Pseudo-LRU never evicts the entry used last: the
    // first link, used again, stays through the install of a fifth, and a
    // sixth link stays through the install of a seventh that follows it. It
    // approximates LRU: after eight more links are installed in the set, none
    // of the first four, unused meanwhile, is still cached. The sets cover
    // every index bit at 1 and at 0.
    begin
      bit [7:0] fresh_tag;
      fresh_tag = 8'h90;
      for (int round = 0; round < 4; round++) begin
        pmc_packet links [15];
        bit [31:0] address [15];
        int        reads_before [15];
        bit [7:0]  index;
        case (round)
          0:       index = 8'hFF;
          1:       index = 8'h00;
          default: index = 8'($urandom());
        endcase
        command(2'd3, 24'h0);
        for (int i = 0; i < 15; i++) begin
          pmc_packet packet;
          bit [23:0] head;
          bit [23:0] second;
          do
            head = {16'($urandom_range(16'h0010, 16'hDFFF)), index};
          while (pointer_used.exists(head) || link_group_used.exists(head[23:3]));
          pointer_used[head] = 1'b1;
          link_group_used[head[23:3]] = 1'b1;
          do
            second = {16'($urandom_range(16'h0010, 16'hDFFF)), 8'($urandom())};
          while (second[7:0] == index || pointer_used.exists(second) || link_group_used.exists(second[23:3]));
          pointer_used[second] = 1'b1;
          link_group_used[second[23:3]] = 1'b1;
          packet = new();
          packet.handle = new_handle(1'b1);
          packet.segments.push_back(head);
          packet.segments.push_back(second);
          packet.length = 2 * 256;
          write_packet_tables(packet);
          packets.push_back(packet);
          links[i] = packet;
          address[i] = model.link_entry_address(head);
          reads_before[i] = u_memory.table_reads_of(address[i]);
        end
        for (int pass = 0; pass < 2; pass++)
          for (int i = 0; i < 4; i++) begin
            issue_wait(read_request((i + pass) % 4, links[i].handle, 256, 31, fresh_tag));
            fresh_tag++;
          end
        for (int i = 0; i < 4; i++)
          if (u_memory.table_reads_of(address[i]) - reads_before[i] != 1)
            fail($sformatf("latency: the link of segment %06h, one of four in chain-cache set %02h, was read %0d times from its table",
                           links[i].segments[0], index, u_memory.table_reads_of(address[i]) - reads_before[i]));
        // links[0] used last when links[4] is installed
        issue_wait(read_request(0, links[0].handle, 256, 31, fresh_tag));
        issue_wait(read_request(1, links[4].handle, 256, 31, fresh_tag + 8'd1));
        reads_before[0] = u_memory.table_reads_of(address[0]);
        issue_wait(read_request(2, links[0].handle, 256, 31, fresh_tag + 8'd2));
        if (u_memory.table_reads_of(address[0]) != reads_before[0])
          fail($sformatf("latency: the link of segment %06h, used last in chain-cache set %02h, was evicted by the next install",
                         links[0].segments[0], index));
        // links[5] installed last when links[6] is installed
        issue_wait(read_request(3, links[5].handle, 256, 31, fresh_tag + 8'd3));
        issue_wait(read_request(0, links[6].handle, 256, 31, fresh_tag + 8'd4));
        reads_before[5] = u_memory.table_reads_of(address[5]);
        issue_wait(read_request(1, links[5].handle, 256, 31, fresh_tag + 8'd5));
        if (u_memory.table_reads_of(address[5]) != reads_before[5])
          fail($sformatf("latency: the link of segment %06h, installed last in chain-cache set %02h, was evicted by the next install",
                         links[5].segments[0], index));
        fresh_tag += 8'd6;
        // Eight installs, then the first four are read again
        for (int i = 7; i < 15; i++) begin
          issue_wait(read_request(i % 4, links[i].handle, 256, 31, fresh_tag));
          fresh_tag++;
        end
        for (int i = 0; i < 4; i++)
          reads_before[i] = u_memory.table_reads_of(address[i]);
        for (int i = 0; i < 4; i++) begin
          issue_wait(read_request((i + 2) % 4, links[i].handle, 256, 31, fresh_tag));
          fresh_tag++;
        end
        for (int i = 0; i < 4; i++)
          if (u_memory.table_reads_of(address[i]) == reads_before[i])
            fail($sformatf("latency: the link of segment %06h in chain-cache set %02h was still cached after eight other links had been installed in its set",
                           links[i].segments[0], index));
      end
    end
    finish_run();
  endtask

  // ===========================================================================
  // Replacement order of the bank sets
  // ===========================================================================

  // Segments of one set are read whole, so every bank sees the same order,
  // and every predicted miss must show as one fill per bank. A step marked
  // at once is issued before the step ahead of it is answered.
  localparam int REPLACEMENT_STEPS = 19;
  localparam int REPLACEMENT_ORDER [REPLACEMENT_STEPS] =
    '{0, 1, 2, 3, 4, 1, 2, 5, 0, 2, 5, 0, 3, 1, 5, 0, 3, 1, 2};
  localparam bit REPLACEMENT_AT_ONCE [REPLACEMENT_STEPS] =
    '{0, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 1};

  task automatic replacement_set(int c, int set);
    pmc_packet packet;
    int        way_segment [4];
    bit [2:0]  state;
    int        way;
    bit        hit [REPLACEMENT_STEPS];
    int        fills_before [REPLACEMENT_STEPS][4];
    int        first_open;

    packet = make_packet(6, sets_of(set), 6 * 256);
    way_segment = '{-1, -1, -1, -1};
    state = '0;
    first_open = 0;
    for (int step = 0; step < REPLACEMENT_STEPS; step++) begin
      int segment;
      segment = REPLACEMENT_ORDER[step];

      // Expected way
      hit[step] = 1'b0;
      way = -1;
      for (int w = 0; w < 4; w++)
        if (way_segment[w] == segment) begin
          hit[step] = 1'b1;
          way = w;
        end
      if (!hit[step]) begin
        for (int w = 3; w >= 0; w--)
          if (way_segment[w] < 0)
            way = w;
        if (way < 0)
          way = state[0] ? (state[2] ? 3 : 2) : (state[1] ? 1 : 0);
        way_segment[way] = segment;
      end
      state[0] = (way < 2);
      if (way < 2)
        state[1] = (way == 0);
      else
        state[2] = (way == 2);

      for (int bank = 0; bank < 4; bank++)
        fills_before[step][bank] = u_memory.fills_of({packet.segments[segment], 2'(bank)});
      void'(issue(read_request(c, packet.handle, segment * 256, 255, 8'h80 + 8'(c))));
      if (step + 1 < REPLACEMENT_STEPS && REPLACEMENT_AT_ONCE[step + 1])
        continue;

      // Fills of the steps answered
      wait_cluster(c);
      for (int done = first_open; done <= step; done++)
        for (int bank = 0; bank < 4; bank++)
          if (u_memory.fills_of({packet.segments[REPLACEMENT_ORDER[done]], 2'(bank)}) -
              fills_before[done][bank] != int'(!hit[done]))
            fail($sformatf("replacement: bank %0d set %0d step %0d: segment %0d %s, expected a %s",
                           bank, set, done, REPLACEMENT_ORDER[done],
                           hit[done] ? "was fetched" : "was not fetched",
                           hit[done] ? "hit" : "miss"));
      first_open = step + 1;
    end
  endtask

  // The last four sets run on one cluster alone, so that the steps that
  // follow at once reach the bank in consecutive slots.
  task automatic check_replacement();
    fork
      for (int set = 0; set < 60; set += 4) replacement_set(0, set);
      for (int set = 1; set < 60; set += 4) replacement_set(1, set);
      for (int set = 2; set < 60; set += 4) replacement_set(2, set);
      for (int set = 3; set < 60; set += 4) replacement_set(3, set);
    join
    for (int set = 60; set < 64; set++)
      replacement_set(set % 4, set);
    wait_idle();
  endtask

  // ===========================================================================
  // misses: dirty victims on every bank under four-cluster load
  // ===========================================================================

  // Five lines of one bank set written one after the other by the bank's own
  // cluster, in every bank at once. A line is dirty once its write is
  // answered and leaves only as a write-back, and the set holds four of the
  // five, so every bank writes at least one dirty victim back.
  task automatic dirty_victim_writes(pmc_packet set_packets [5], int bank);
    for (int i = 0; i < 5; i++)
      issue_wait(write_request(bank, set_packets[i].handle, bank * 64 + 32 * $urandom_range(1), 31,
                               8'h70 + 8'(i), random_data(), '1));
  endtask

  task automatic dirty_victims();
    pmc_packet set_packets [5];
    int        set;
    set = $urandom_range(63);
    for (int i = 0; i < 5; i++)
      set_packets[i] = make_packet(1, sets_of(set), 256);
    fork
      dirty_victim_writes(set_packets, 0);
      dirty_victim_writes(set_packets, 1);
      dirty_victim_writes(set_packets, 2);
      dirty_victim_writes(set_packets, 3);
    join
    wait_idle();
    for (int i = 0; i < 5000; i++) begin
      if (u_memory.write_backs_by_bank[0] > 0 && u_memory.write_backs_by_bank[1] > 0 &&
          u_memory.write_backs_by_bank[2] > 0 && u_memory.write_backs_by_bank[3] > 0)
        break;
      @(posedge clk);
    end
  endtask

  task automatic test_misses();
    longint start_cycle;
    longint start_bits;

    power_on();
    check_replacement();
    u_memory.delay_min = 2;
    u_memory.delay_max = 40;
    u_memory.r_valid_percent = 70;
    u_memory.b_valid_percent = 70;

    // Twelve segments per bank set
    repeat (12)
      void'(make_packet(3, sets_of(5, 6, 7)));
    repeat (2)
      void'(make_unknown_handle());

    start_cycle = cycle;
    start_bits = model.read_bits;
    run_traffic(70, 40, 3, 0, 6);
    $display("FIGURE miss_read_bits_per_cycle %0d", (model.read_bits - start_bits) / (cycle - start_cycle));
    dirty_victims();
    for (int bank = 0; bank < 4; bank++)
      if (u_memory.write_backs_by_bank[bank] == 0)
        fail($sformatf("misses: bank %0d wrote no dirty victim back", bank));
    read_back();
    finish_run();
  endtask

  // ===========================================================================
  // writes: partial writes and requests that meet
  // ===========================================================================

  // Reads the same line of other segments in one set until the given dirty
  // line is seen leaving as a write-back
  task automatic evict(pmc_packet set_packets [$], int offset, bit [25:0] line, output bit evicted);
    evicted = 1'b0;
    for (int i = 1; i < set_packets.size() && !evicted; i++) begin
      issue_wait(read_request(i % 4, set_packets[i].handle, offset, 63, 8'h61));
      repeat (20) begin
        @(posedge clk);
        if (u_memory.write_outstanding.exists(line))
          evicted = 1'b1;
      end
    end
  endtask

  // Cluster 0 is held with nine beats of one bank in its port and in the
  // bank's receive queue, which leaves that bank with no response credit.
  task automatic held_bank(int bank);
    pmc_packet lines [7];
    pmc_packet pending;
    pmc_packet failing;

    // Lines of the bank, each alone in its set
    for (int i = 0; i < 7; i++) begin
      lines[i] = make_packet(1, sets_of(40 + i), 256);
      void'(issue(read_request(i % 4, lines[i].handle, 64 * bank, 63, 8'h17)));
    end
    pending = make_packet(1, sets_of(47), 256);
    failing = make_packet(1, sets_of(48), 256);
    void'(issue(read_request(1, pending.handle, 64 * ((bank + 1) % 4), 63, 8'h17)));
    void'(issue(read_request(2, failing.handle, 64 * ((bank + 1) % 4), 63, 8'h17)));
    wait_idle();

    // Queue overrun. More hits than the bank has slots wait behind the held
    // head, and only the limit of three looked-up operations keeps them out
    // of its slot.
    cluster_flow(0, 100, 0);
    for (int i = 0; i < 6; i++)
      void'(issue(read_request(0, lines[i].handle, 64 * bank, 63, 8'h18)));
    for (int c = 1; c < 4; c++)
      for (int i = 0; i < 4; i++)
        void'(issue(read_request(c, lines[(c + i) % 7].handle, 64 * bank, 63, 8'h19)));
    repeat (80) @(posedge clk);
    cluster_flow(0, 100, 100);
    wait_idle();

    // Hit looked up in the cycle its line is installed. The two single-beat
    // hits and the miss ahead of it fill the lookahead, so it is looked up as
    // the first of them leaves. Opening the port for exactly two beats
    // releases both hits in consecutive cycles, which puts the install of
    // the miss in the cycle of that lookup.
    cluster_flow(0, 100, 0);
    for (int i = 0; i < 5; i++)
      void'(issue(read_request(0, lines[i].handle, 64 * bank, (i < 4) ? 63 : 31, 8'h1A)));
    repeat (40) @(posedge clk);
    void'(issue(read_request(1, lines[5].handle, 64 * bank, 31, 8'h1B)));
    void'(issue(read_request(1, lines[6].handle, 64 * bank, 31, 8'h1B)));
    void'(issue(read_request(1, pending.handle, 64 * bank, 31, 8'h1C)));
    void'(issue(read_request(1, pending.handle, 64 * bank, 31, 8'h1D)));
    repeat (80) @(posedge clk);
    cluster_open(0, 2);

    // The freed entry fails under the held hit, which must still succeed
    repeat (20) @(posedge clk);
    u_memory.fill_response[{failing.segments[0], 2'(bank)}] = SLVERR;
    model.fill_error_line[{failing.segments[0], 2'(bank)}] = 1'b1;
    void'(issue(read_request(2, failing.handle, 64 * bank, 31, 8'h1E)));
    repeat (80) @(posedge clk);
    cluster_flow(0, 100, 100);
    wait_idle();
    u_memory.fill_response.delete();
    model.fill_error_line.delete();
  endtask

  task automatic test_writes();
    pmc_packet    packet;
    pmc_packet    set_packets [$];
    bit [23:0]    victim;
    bit           evicted;

    power_on();
    u_memory.delay_min = 2;
    u_memory.delay_max = 20;

    // Three misses in every bank, the second slow, so the third reuses the
    // first's entry. This must be the first use of both entries since reset.
    begin
      pmc_packet trio [3];
      for (int i = 0; i < 3; i++)
        trio[i] = make_packet(1, '0, 256);
      for (int bank = 0; bank < 4; bank++) begin
        u_memory.read_delay[{trio[0].segments[0], 2'(bank), 1'b0}] = 40;
        u_memory.read_delay[{trio[1].segments[0], 2'(bank), 1'b0}] = 150;
      end
      for (int i = 0; i < 3; i++)
        void'(issue(read_request(0, trio[i].handle, 0, 255, 8'h10)));

      // The third line again, once its fill has arrived and before it is
      // installed behind the slow one
      repeat (150) @(posedge clk);
      void'(issue(read_request(1, trio[2].handle, 0, 255, 8'h11)));
      wait_idle();
      u_memory.read_delay.delete();
    end

    // A hit on a pending fill held for response credits while a later miss
    // fails in the freed entry. The lines ahead of it are swept so that the
    // credits run out between the fill and the hit.
    for (int bank = 0; bank < 4; bank++)
      for (int ahead = 2; ahead <= 4; ahead++) begin
        pmc_packet held [$];
        pmc_packet pending;
        pmc_packet failing;
        for (int i = 0; i < ahead; i++) begin
          held.push_back(make_packet(1, '0, 256));
          issue_wait(read_request(1, held[i].handle, 64 * bank, 63, 8'h12));
        end
        pending = make_packet(1, '0, 256);
        failing = make_packet(1, '0, 256);
        issue_wait(read_request(2, pending.handle, 64 * ((bank + 1) % 4), 63, 8'h12));
        issue_wait(read_request(2, failing.handle, 64 * ((bank + 1) % 4), 63, 8'h12));
        u_memory.read_delay[{pending.segments[0], 2'(bank), 1'b0}] = 30;
        u_memory.fill_response[{failing.segments[0], 2'(bank)}] = SLVERR;
        model.fill_error_line[{failing.segments[0], 2'(bank)}] = 1'b1;
        cluster_flow(1, 100, 0);
        for (int i = 0; i < ahead; i++)
          void'(issue(read_request(1, held[i].handle, 64 * bank, 63, 8'h13)));
        void'(issue(read_request(1, pending.handle, 64 * bank, 63, 8'h14)));
        void'(issue(read_request(1, pending.handle, 64 * bank, 63, 8'h15)));
        while (cluster_waiting(1) > 0)
          @(posedge clk);
        repeat (60) @(posedge clk);
        void'(issue(read_request(2, failing.handle, 64 * bank, 63, 8'h16)));
        repeat (150) @(posedge clk);
        cluster_flow(1, 100, 100);
        wait_idle();
        u_memory.read_delay.delete();
        u_memory.fill_response.delete();
        model.fill_error_line.delete();
      end

    // Bank queues behind a head without response credits
    for (int bank = 0; bank < 4; bank++)
      held_bank(bank);

    // Partial write, then read
    packet = make_packet(4);
    for (int i = 0; i < 24; i++) begin
      int c;
      int offset;
      c = i % 4;
      offset = $urandom_range(packet.length - 1) & ~31;
      void'(issue(write_request(c, packet.handle, offset, 31, 8'(i), random_data(),
                                $urandom() & $urandom())));
      void'(issue(read_request(c, packet.handle, offset, 31, 8'(i + 1))));
    end
    wait_idle();

    // Two clusters on one beat
    for (int i = 0; i < 8; i++) begin
      void'(issue(write_request(0, packet.handle, 64 + 32 * (i % 2), 31, 8'h20, random_data(), 32'h0000_FFFF)));
      void'(issue(write_request(1, packet.handle, 64 + 32 * (i % 2), 31, 8'h21, random_data(), 32'hFFFF_0000)));
      void'(issue(read_request(2, packet.handle, 64, 63, 8'h22)));
      void'(issue(write_request(0, packet.handle, 64, 31, 8'h23, random_data(), 32'h0000_00FF)));
      void'(issue(read_request(0, packet.handle, 64, 63, 8'h24)));
    end
    wait_idle();
    issue_wait(write_request(2, packet.handle, 96, 31, 8'h25, random_data(), '1));
    issue_wait(read_request(3, packet.handle, 96, 31, 8'h26));

    // Two misses to one line from different clusters
    packet = make_packet(2);
    for (int c = 0; c < 4; c++)
      void'(issue(read_request(c, packet.handle, 128 + 32 * (c % 2), 31, 8'h30)));
    wait_idle();

    // Eight dirty lines in one set
    for (int i = 0; i < 8; i++) begin
      set_packets.push_back(make_packet(1, sets_of(9), 256));
      void'(issue(write_request(i % 4, set_packets[i].handle, 64 * (i % 4) + 8, 7, 8'h40,
                                random_data(), 32'h0000_FF00)));
    end
    wait_idle();
    for (int i = 0; i < 8; i++)
      void'(issue(read_request(i % 4, set_packets[i].handle, 0, 255, 8'h41)));
    wait_idle();

    // More misses than buffer entries
    for (int i = 0; i < 8; i++)
      void'(issue(read_request(i % 4, make_packet(1, sets_of(12), 256).handle, 64, 63, 8'h50)));
    wait_idle();

    // Fill of a line still in the write-back buffer: its write response is held
    // back while other lines of the set evict it, then the line is read again.
    set_packets.delete();
    for (int i = 0; i < 8; i++)
      set_packets.push_back(make_packet(1, sets_of(17), 256));
    victim = set_packets[0].segments[0];
    issue_wait(write_request(0, set_packets[0].handle, 128, 31, 8'h60, random_data(), '1));
    u_memory.write_delay[{victim, 2'd2}] = 300;
    evict(set_packets, 128, {victim, 2'd2}, evicted);
    if (!evicted)
      fail("writes: the dirty line was not written back after seven fills of its set");
    issue_wait(read_request(1, set_packets[0].handle, 128, 63, 8'h62));
    u_memory.write_delay.delete();
    wait_idle();

    // A hit under a miss to the same set, and a miss whose victim is read
    // right behind it while the victim's write-back is slowed down
    set_packets.delete();
    for (int i = 0; i < 6; i++)
      set_packets.push_back(make_packet(1, sets_of(25), 256));
    for (int i = 0; i < 4; i++)
      issue_wait(write_request(i, set_packets[i].handle, 0, 31, 8'h70, random_data(), 32'h00FF_00FF));
    for (int i = 0; i < 4; i++)
      u_memory.write_delay[{set_packets[i].segments[0], 2'd0}] = 80;
    void'(issue(read_request(0, set_packets[4].handle, 0, 63, 8'h71)));
    for (int i = 0; i < 4; i++)
      void'(issue(read_request((i + 1) % 4, set_packets[i].handle, 0, 63, 8'h72)));
    void'(issue(read_request(1, set_packets[5].handle, 0, 63, 8'h73)));
    wait_idle();
    u_memory.write_delay.delete();

    // Random partial writes
    repeat (6)
      void'(make_packet(2, sets_of(20, 21)));
    run_traffic(40, 60, 0, 0, 4);
    read_back();
    finish_run();
  endtask

  // ===========================================================================
  // backpressure: random rsp_ready and AXI handshakes
  // ===========================================================================

  task automatic test_backpressure();
    power_on();
    u_memory.ar_ready_percent = 40;
    u_memory.aw_ready_percent = 40;
    u_memory.w_ready_percent = 50;
    u_memory.r_valid_percent = 50;
    u_memory.b_valid_percent = 50;
    u_memory.delay_min = 1;
    u_memory.delay_max = 30;
    for (int c = 0; c < 4; c++)
      cluster_flow(c, 30 + 20 * c, 25 + 20 * c);
    repeat (10)
      void'(make_packet(3, sets_of(3, 4, 40)));
    run_traffic(60, 35, 2, 0, 4);
    for (int c = 0; c < 4; c++)
      cluster_flow(c, 100, 100);
    read_back();
    finish_run();
  endtask

  // ===========================================================================
  // errors: request errors, parity, AXI errors
  // ===========================================================================

  task automatic test_errors();
    int           failing_set;
    int           occupant_set;
    pmc_packet    packet;
    pmc_packet    evictors [2];
    pmc_packet    set_packets [$];
    bit [15:0]    unknown;
    bit [23:0]    pointer;
    bit [25:0]    line;
    logic [31:0]  value;
    bit           evicted;

    // The handle table wraps past 2**32 for handles from 1000h up
    power_on(32'hFFFF_8000, 32'hE000_0000);

    // Tag parity in way 3 of an empty set, found by a hit in bank 0
    begin
      pmc_packet residents [3];
      for (int i = 0; i < 3; i++) begin
        residents[i] = make_packet(1, sets_of(45), 256);
        issue_wait(read_request(0, residents[i].handle, 0, 255, 8'h18));
      end
      packet = make_packet(1, sets_of(45), 256);
      u_apb.write_register(INJECT, 32'h1);
      issue_wait(read_request(0, packet.handle, 0, 255, 8'h19));
      issue_wait(read_request(1, residents[0].handle, 0, 63, 8'h1A));
      repeat (20) @(posedge clk);
      expect_register(ERRORS, 32'h1F, 32'h01, "ERRORS after tag parity in way 3");
      expect_register(PARITY_LOG, 32'h3FF, {22'h0, 2'd3, 6'd45, 2'd0}, "PARITY_LOG way, set and bank");
      issue_wait(read_request(1, residents[0].handle, 0, 255, 8'h1B));
      u_apb.write_register(ERRORS, 32'h1F);
    end

    // Request checks
    packet = make_packet(3, '0, 2 * 256 + 100);
    unknown = make_unknown_handle();
    issue_wait(read_request(0, unknown, 0, 31, 8'h01));
    issue_wait(write_request(0, unknown, 0, 3, 8'h02, random_data(), '1));
    issue_wait(write_request(0, unknown, 0, 0, 8'h03, '0, '0));
    issue_wait(read_request(1, packet.handle, 2 * 256 + 90, 20, 8'h04));
    issue_wait(read_request(1, packet.handle, 2 * 256 + 99, 0, 8'h05));
    issue_wait(write_request(1, packet.handle, 2 * 256 + 96, 4, 8'h06, random_data(), '1));
    issue_wait(read_request(2, packet.handle, 200, 56, 8'h07));
    issue_wait(read_request(2, packet.handle, 200, 55, 8'h08));
    issue_wait(write_request(2, packet.handle, 40, 24, 8'h09, random_data(), '1));
    issue_wait(write_request(2, packet.handle, 40, 23, 8'h0A, random_data(), '1));

    // End of chain before the packet length
    packet = make_packet(2, '0, 3 * 256);
    write_link_entry(packet.segments[1], 24'h0, 1'b0);
    issue_wait(read_request(3, packet.handle, 2 * 256, 31, 8'h0B));

    // Past the length on a cursor hit after the handle entry was evicted
    packet = make_packet(4, '0, 3 * 256 + 100);
    for (int segment = 0; segment < 4; segment++)
      issue_wait(read_request(0, packet.handle, segment * 256, segment == 3 ? 99 : 255, 8'h0C));
    for (int i = 0; i < 2; i++) begin
      evictors[i] = new();
      evictors[i].handle = {8'(i + 1) ^ packet.handle[15:8], packet.handle[7:0]};
      handle_used[evictors[i].handle] = 1'b1;
      evictors[i].segments.push_back(new_pointer());
      evictors[i].length = 256;
      write_packet_tables(evictors[i]);
      issue_wait(read_request(1, evictors[i].handle, 0, 31, 8'h0D + 8'(i)));
    end
    issue_wait(read_request(0, packet.handle, 3 * 256 + 64, 36, 8'h0C));
    issue_wait(read_request(0, packet.handle, 3 * 256 + 64, 35, 8'h0C));

    // Tag parity. Only bank 2 looks its line up again, so it logs the first error.
    u_apb.write_register(ERRORS, 32'h1F);
    expect_register(ERRORS, '1, 32'h0, "ERRORS after clear");
    packet = make_packet(1, '0, 256);
    pointer = packet.segments[0];
    u_apb.write_register(INJECT, 32'h1);
    expect_register(INJECT, '1, 32'h0, "INJECT reads 0");
    issue_wait(read_request(0, packet.handle, 0, 255, 8'h10));
    repeat (20) @(posedge clk);
    issue_wait(read_request(1, packet.handle, 128, 31, 8'h11));
    repeat (40) @(posedge clk);
    expect_register(ERRORS, 32'h1F, 32'h01, "ERRORS after tag parity");
    expect_register(PARITY_LOG, 32'h0FF, {22'h0, 2'b00, pointer[5:0], 2'd2}, "PARITY_LOG bank and set");
    issue_wait(read_request(2, packet.handle, 0, 255, 8'h12));

    // Handle parity
    u_apb.write_register(ERRORS, 32'h1F);
    packet = make_packet(2, '0, 512);
    u_apb.write_register(INJECT, 32'h2);
    issue_wait(read_request(0, packet.handle, 0, 31, 8'h13));
    repeat (20) @(posedge clk);
    issue_wait(read_request(1, packet.handle, 256, 31, 8'h14));
    repeat (20) @(posedge clk);
    expect_register(ERRORS, 32'h1F, 32'h02, "ERRORS after handle parity");

    // Chain parity
    u_apb.write_register(ERRORS, 32'h1F);
    packet = make_packet(4, '0, 4 * 256);
    u_apb.write_register(INJECT, 32'h4);
    issue_wait(read_request(0, packet.handle, 3 * 256, 31, 8'h15));
    repeat (40) @(posedge clk);
    for (int segment = 1; segment < 4; segment++)
      issue_wait(read_request(segment, packet.handle, segment * 256, 31, 8'h16));
    repeat (20) @(posedge clk);
    expect_register(ERRORS, 32'h1F, 32'h04, "ERRORS after chain parity");
    u_apb.write_register(ERRORS, 32'h1F);

    // Fill errors with merged requests, on every bank. A slow fill of another
    // line goes first, so the failing fill takes the second buffer entry.
    for (int bank = 0; bank < 4; bank++) begin
      pmc_packet occupant;
      occupant = make_packet(1, '0, 256);
      packet = make_packet(1, '0, 256);
      line = {packet.segments[0], 2'(bank)};
      u_memory.read_delay[{occupant.segments[0], 2'(bank), 1'b0}] = 80;
      u_memory.fill_response[line] = bank[0] ? DECERR : SLVERR;
      u_memory.read_delay[{line, 1'b0}] = 60;
      model.fill_error_line[line] = 1'b1;
      void'(issue(read_request(3, occupant.handle, 64 * bank, 63, 8'h1F)));
      while (cluster_waiting(3) > 0)
        @(posedge clk);
      void'(issue(write_request(0, packet.handle, 64 * bank + 4, 3, 8'h20, random_data(), '1)));
      void'(issue(read_request(1, packet.handle, 64 * bank, 63, 8'h21)));
      void'(issue(read_request(2, packet.handle, 0, 255, 8'h22)));
      wait_idle();
      u_memory.fill_response.delete();
      u_memory.read_delay.delete();
      model.fill_error_line.delete();
      issue_wait(read_request(3, packet.handle, 64 * bank, 63, 8'h23));
    end

    // Failed fills in every way of one bank 0 set and in both buffer entries,
    // each with a hit on its pending way. A failed fill leaves its way
    // invalid, so it is refilled cleanly before the next way is tried.
    failing_set = unused_set();
    occupant_set = unused_set(failing_set);
    for (int way = 0; way < 4; way++) begin
      for (int entry = 0; entry < 2; entry++) begin
        packet = make_packet(1, sets_of(failing_set), 256);
        line = {packet.segments[0], 2'd0};
        if (entry == 1) begin
          pmc_packet occupant;
          occupant = make_packet(1, sets_of(occupant_set), 256);
          u_memory.read_delay[{occupant.segments[0], 2'd0, 1'b0}] = 80;
          void'(issue(read_request(3, occupant.handle, 0, 63, 8'h1E)));
          while (cluster_waiting(3) > 0)
            @(posedge clk);
        end
        u_memory.fill_response[line] = SLVERR;
        u_memory.read_delay[{line, 1'b0}] = 50;
        model.fill_error_line[line] = 1'b1;
        void'(issue(read_request(0, packet.handle, 0, 63, 8'h24)));
        void'(issue(read_request(1, packet.handle, 32, 31, 8'h25)));
        wait_idle();
        u_memory.fill_response.delete();
        u_memory.read_delay.delete();
        model.fill_error_line.delete();
      end
      issue_wait(read_request(2, make_packet(1, sets_of(failing_set), 256).handle, 0, 63, 8'h26));
    end

    // Write-back error
    for (int i = 0; i < 8; i++)
      set_packets.push_back(make_packet(1, sets_of(33), 256));
    line = {set_packets[0].segments[0], 2'd3};
    issue_wait(write_request(0, set_packets[0].handle, 192, 31, 8'h30, random_data(), '1));
    u_memory.write_response[line] = SLVERR;
    u_memory.write_delay[line] = 300;
    evict(set_packets, 192, line, evicted);
    if (evicted) begin
      model.fill_error_line[line] = 1'b1;
      issue_wait(read_request(2, set_packets[0].handle, 192, 63, 8'h32));
      model.fill_error_line.delete();
    end else begin
      fail("errors: the dirty line was not written back after seven fills of its set");
    end
    wait_idle();
    u_memory.write_response.delete();
    u_memory.write_delay.delete();
    expect_register(ERRORS, 32'h1F, 32'h08, "ERRORS after write-back error");
    expect_register(WB_ADDRESS, '1, {line, 6'h0}, "WB_ADDRESS");
    // The refused write-back leaves the old line in memory
    for (int b = 0; b < 2; b++)
      model.memory.beats[{line, 1'(b)}] = u_memory.store.read_beat({line, 1'(b)});
    issue_wait(read_request(3, set_packets[0].handle, 192, 63, 8'h33));
    u_apb.write_register(ERRORS, 32'h1F);

    // Table read errors
    packet = make_packet(3, '0, 3 * 256, 1'b1);
    value = model.handle_entry_address(packet.handle);
    u_memory.table_response[value[31:5]] = SLVERR;
    model.table_error_beat[value[31:5]] = 1'b1;
    issue_wait(read_request(0, packet.handle, 0, 31, 8'h40));
    u_memory.table_response.delete();
    model.table_error_beat.delete();
    issue_wait(read_request(0, packet.handle, 0, 31, 8'h41));

    packet = make_packet(3, '0, 3 * 256, 1'b1);
    value = model.link_entry_address(packet.segments[1]);
    u_memory.table_response[value[31:5]] = DECERR;
    model.table_error_beat[value[31:5]] = 1'b1;
    issue_wait(read_request(1, packet.handle, 2 * 256, 31, 8'h42));
    repeat (40) @(posedge clk);
    expect_register(ERRORS, 32'h10, 32'h00, "TABLE_ERROR after errors with requests waiting");

    // Failed next-pointer read
    issue_wait(read_request(2, packet.handle, 256, 31, 8'h43));
    repeat (60) @(posedge clk);
    expect_register(ERRORS, 32'h10, 32'h10, "TABLE_ERROR after a failed next-pointer read");
    issue_wait(read_request(2, packet.handle, 2 * 256, 31, 8'h43));
    u_memory.table_response.delete();
    model.table_error_beat.delete();
    issue_wait(read_request(2, packet.handle, 2 * 256, 31, 8'h44));
    u_apb.write_register(ERRORS, 32'h1F);
    expect_register(ERRORS, '1, 32'h0, "ERRORS after clear");

    // Register map errors
    u_apb.write_register(12'h028, 32'h0, 1'b1);
    u_apb.write_register(ID, 32'h0, 1'b1);
    u_apb.write_register(STATUS, 32'h0, 1'b1);
    u_apb.write_register(WB_ADDRESS, 32'h0, 1'b1);
    u_apb.write_register(PARITY_LOG, 32'h0, 1'b1);
    u_apb.write_register(12'h00A, 32'h0, 1'b1);
    expect_register(ID, '1, ID_VALUE, "ID after a refused write");
    expect_register(HANDLE_BASE, '1, model.handle_base, "HANDLE_BASE after a misaligned write");
    expect_register(COMMAND, '1, 32'h0, "COMMAND reads 0");
    begin
      logic [31:0] rdata;
      bit          slverr;
      bit          completed;
      u_apb.access(1'b0, 12'h025, '0, rdata, slverr, completed);
      if (!slverr)
        fail("read of a misaligned address ended without pslverr");
      u_apb.access(1'b0, 12'h400, '0, rdata, slverr, completed);
      if (!slverr)
        fail("read of an address outside the map ended without pslverr");
    end
    u_apb.write_register(COMMAND, 32'h0);
    expect_register(STATUS, 32'h3, 32'h1, "STATUS after a command of kind 0");

    read_back();
    finish_run();
  endtask

  // ===========================================================================
  // invalidate: releases, APB commands and table rewrites
  // ===========================================================================

  task automatic wait_table_read(logic [31:0] address, bit required = 1'b1);
    int waited;
    waited = 0;
    while (!u_memory.read_outstanding(address) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (waited < 200)
      return;
    if (required)
      fail($sformatf("no table read of %08h was issued", address));
    else
      $display("note: no table read of %08h was seen", address);
  endtask

  // Release table reads
  int table_reads_snapshot [bit [26:0]];

  function automatic void check_release_reads(pmc_packet packet);
    bit        allowed [bit [26:0]];
    bit [31:0] address;
    address = model.handle_entry_address(packet.handle);
    allowed[address[31:5]] = 1'b1;
    foreach (packet.segments[i]) begin
      address = model.link_entry_address(packet.segments[i]);
      allowed[address[31:5]] = 1'b1;
    end
    foreach (u_memory.beat_table_reads[beat])
      if (!allowed.exists(beat) &&
          u_memory.beat_table_reads[beat] != (table_reads_snapshot.exists(beat) ? table_reads_snapshot[beat] : 0))
        fail($sformatf("release of handle %04h read the table beat at %08h", packet.handle,
                       {beat, 5'h0}));
  endfunction

  task automatic test_invalidate();
    pmc_packet   packet;
    pmc_packet   background [$];
    bit [23:0]   reused;
    bit [23:0]   fresh;
    logic [31:0] value;

    power_on();
    for (int i = 0; i < 4; i++)
      background.push_back(make_packet(3));

    // Release and reuse. The chain runs one segment past the length, and the
    // release must stop at the last segment that the length covers.
    packet = make_packet(3, '0, 3 * 256, 1'b1);
    fresh = new_pointer(-1, 1'b1);
    write_link_entry(packet.segments[2], fresh, 1'b1);
    write_link_entry(fresh, 24'h0, 1'b0);
    for (int segment = 0; segment < 3; segment++)
      issue_wait(read_request(0, packet.handle, segment * 256, 255, 8'h01));
    table_reads_snapshot = u_memory.beat_table_reads;
    issue_wait(write_request(0, packet.handle, 0, 0, 8'h01, '0, '0));
    check_release_reads(packet);
    reused = packet.segments[1];
    fresh = new_pointer();
    packet.segments.delete();
    packet.segments = {new_pointer(), reused, fresh};
    write_packet_tables(packet);
    for (int segment = 0; segment < 3; segment++)
      issue_wait(read_request(0, packet.handle, segment * 256, 255, 8'h01));
    issue_wait(read_request(1, packet.handle, 2 * 256, 255, 8'h02));

    // Invalidates with a table read held back
    for (int kind = 1; kind <= 3; kind++) begin
      packet = make_packet(3, '0, 3 * 256, 1'b1);
      value = (kind == 2) ? model.link_entry_address(packet.segments[0])
                          : model.handle_entry_address(packet.handle);
      u_memory.read_delay[value[31:5]] = 150;
      void'(issue(read_request(kind, packet.handle, (kind == 2) ? 256 : 0, 31, 8'h10)));
      wait_table_read(value);
      u_apb.write_register(COMMAND, (kind == 2) ? {packet.segments[0], 6'h0, 2'(kind)}
                                                : {8'h0, packet.handle, 6'h0, 2'(kind)});
      wait_command();
      wait_idle();
      u_memory.read_delay.delete();
      issue_wait(read_request(kind, packet.handle, 2 * 256, 31, 8'h11));
    end

    // Late next-pointer read
    packet = make_packet(6, '0, 6 * 256, 1'b1);
    for (int segment = 0; segment < 3; segment++)
      issue_wait(read_request(1, packet.handle, segment * 256, 255, 8'h21));
    value = model.link_entry_address(packet.segments[3]);
    u_memory.read_delay[value[31:5]] = 200;
    issue_wait(read_request(1, packet.handle, 3 * 256, 255, 8'h21));
    wait_table_read(value, 1'b0);
    issue_wait(read_request(1, packet.handle, 0, 255, 8'h21));
    if (!u_memory.read_outstanding(value))
      $display("invalidate: the late next-pointer read returned before segment 0 was read again");
    repeat (220) @(posedge clk);
    issue_wait(read_request(1, packet.handle, 256, 255, 8'h21));
    issue_wait(read_request(1, packet.handle, 2 * 256, 255, 8'h21));
    u_memory.read_delay.delete();

    // Background traffic
    traffic_stop = 1'b0;
    fork
      while (!traffic_stop) begin
        for (int c = 2; c < 4; c++)
          if (cluster_waiting(c) < 2) begin
            pmc_packet other;
            int        segment;
            other = background[$urandom_range(background.size() - 1)];
            segment = $urandom_range(other.segments.size() - 1);
            void'(issue(read_request(c, other.handle, 256 * segment,
                                     (segment == other.segments.size() - 1) ? (other.length - 1) % 256 : 255,
                                     8'(c))));
          end
        @(posedge clk);
      end
    join_none

    // Link invalidate against cursors
    packet = make_packet(4, '0, 4 * 256);
    for (int segment = 0; segment < 4; segment++)
      issue_wait(read_request(0, packet.handle, segment * 256, 255, 8'h30));
    issue_wait(read_request(0, packet.handle, 256, 255, 8'h30));
    issue_wait(read_request(1, packet.handle, 2 * 256, 255, 8'h31));
    fresh = new_pointer();
    write_link_entry(fresh, packet.segments[3], 1'b1);
    write_link_entry(packet.segments[1], fresh, 1'b1);
    packet.segments[2] = fresh;
    command(2'd2, packet.segments[1]);
    issue_wait(read_request(0, packet.handle, 2 * 256, 255, 8'h30));
    issue_wait(read_request(1, packet.handle, 2 * 256, 255, 8'h31));
    issue_wait(read_request(1, packet.handle, 3 * 256, 255, 8'h31));

    // Live handle rewrite
    packet.length = 2 * 256 + 10;
    write_handle_entry(packet.handle, packet.segments[0], packet.length, 1'b1);
    command(2'd1, {8'h0, packet.handle});
    issue_wait(read_request(0, packet.handle, 2 * 256, 10, 8'h30));
    issue_wait(read_request(0, packet.handle, 2 * 256, 9, 8'h30));

    // Invalidate all, then a second command
    u_apb.write_register(COMMAND, {24'h0, 6'h0, 2'd3});
    begin
      logic [31:0] rdata;
      bit          slverr;
      bit          completed;
      u_apb.access(1'b1, COMMAND, {8'h0, packet.handle, 6'h0, 2'd1}, rdata, slverr, completed);
      $display("invalidate: COMMAND written while invalidate-all ran: pslverr %0d", slverr);
    end
    wait_command();
    issue_wait(read_request(0, packet.handle, 0, 255, 8'h30));

    traffic_stop = 1'b1;
    wait_idle();
    read_back();
    finish_run();
  endtask

  // ===========================================================================
  // fabric_reset: rst_n alone in mid-traffic
  // ===========================================================================

  task automatic hold_requests();
    for (int c = 0; c < 4; c++) begin
      pmc_packet packet;
      packet = packets[c];
      void'(issue(read_request(c, packet.handle, 0, 255, 8'hE0 + 8'(c))));
    end
  endtask

  task automatic test_fabric_reset();
    logic [31:0] rdata;
    bit          slverr;
    bit          completed;

    power_on();
    repeat (8)
      void'(make_packet(3, sets_of(2, 3)));

    // Reset in mid-traffic
    fork
      run_traffic(200, 40, 2, 0, 4);
      begin
        repeat (1500) @(posedge clk);
        #(period_ns * 0.37);
        traffic_stop = 1'b1;
        rst_n = 1'b0;
        cluster_flush_all();
        model.abandon(u_memory.store);
        repeat (3) @(posedge apb_clk);
        u_apb.access(1'b1, HANDLE_BASE, 32'h1234_5678, rdata, slverr, completed);
        if (!slverr)
          fail("APB write during fabric reset completed without pslverr");
        repeat (2) @(posedge clk);
        #(period_ns * 0.41);
        rst_n = 1'b1;
      end
    join
    cluster_flush_all();
    model.abandon(u_memory.store);

    // Reset values, requests held
    hold_requests();
    wait_ready();
    expect_register(CTRL, '1, 32'h0, "CTRL after reset");
    expect_register(HANDLE_BASE, '1, 32'h0, "HANDLE_BASE after reset");
    expect_register(LINK_BASE, '1, 32'h0, "LINK_BASE after reset");
    expect_register(ERRORS, '1, 32'h0, "ERRORS after reset");

    // Short reset pulse during a CTRL write
    u_apb.write_register(HANDLE_BASE, model.handle_base);
    u_apb.write_register(LINK_BASE, model.link_base);
    fork
      u_apb.access(1'b1, CTRL, 32'h1, rdata, slverr, completed);
      begin
        @(posedge apb_clk);
        @(posedge apb_clk);
        #2.0;
        rst_n = 1'b0;
        #1.5;
        rst_n = 1'b1;
      end
    join
    if (!completed || !slverr)
      fail($sformatf("APB write to CTRL cut by a reset pulse: completed %0d, pslverr %0d",
                     completed, slverr));
    model.abandon(u_memory.store);
    wait_ready();
    expect_register(CTRL, '1, 32'h0, "CTRL after a write cut by reset");
    repeat (100) @(posedge clk);

    // Held requests after ENABLE
    enable(model.handle_base, model.link_base);
    wait_idle();
    if (first_accept_cycle < 0)
      fail("no held request was accepted after CTRL.ENABLE was set");
    else
      $display("fabric_reset: first held request accepted %0d cycles after the enable write started (it took %0d)",
               first_accept_cycle - enable_start_cycle, enable_done_cycle - enable_start_cycle);
    run_traffic(40, 40, 2, 0, 4);
    read_back();
    finish_run();
  endtask

  // ===========================================================================
  // apb_reset: apb_rst_n alone in mid-traffic
  // ===========================================================================

  task automatic test_apb_reset();
    logic [31:0] rdata;
    bit          slverr;
    bit          completed;

    power_on();
    repeat (8)
      void'(make_packet(3, sets_of(2, 3, 50)));
    fork
      run_traffic(160, 40, 2, 0, 4);
      begin
        repeat (600) @(posedge clk);
        fork
          u_apb.access(1'b1, HANDLE_BASE, model.handle_base, rdata, slverr, completed);
          begin
            @(posedge apb_clk);
            #4.0;
            apb_rst_n = 1'b0;
          end
        join
        repeat (4) @(posedge apb_clk);
        #3.0;
        apb_rst_n = 1'b1;
        u_apb.access(1'b0, ID, '0, rdata, slverr, completed, 1'b1);
        if (!completed || slverr || rdata !== ID_VALUE)
          fail($sformatf("first APB read after apb_rst_n: completed %0d pslverr %0d data %08h",
                         completed, slverr, rdata));
        expect_register(CTRL, '1, 32'h1, "CTRL after APB reset");
        expect_register(HANDLE_BASE, '1, model.handle_base, "HANDLE_BASE after APB reset");
        expect_register(LINK_BASE, '1, model.link_base, "LINK_BASE after APB reset");

        // Second APB reset, no transfer open
        repeat (100) @(posedge clk);
        apb_rst_n = 1'b0;
        repeat (3) @(posedge apb_clk);
        #6.0;
        apb_rst_n = 1'b1;
        u_apb.access(1'b0, STATUS, '0, rdata, slverr, completed, 1'b1);
        if (!completed || slverr || rdata[0] !== 1'b1)
          fail($sformatf("first APB read after the second apb_rst_n: pslverr %0d STATUS %08h",
                         slverr, rdata));
      end
    join
    read_back();
    finish_run();
  endtask

  // ===========================================================================
  // random: mixed traffic with releases and APB invalidates
  // ===========================================================================

  task automatic test_random();
    power_on(32'hFFFF_8000, 32'hE000_0000);
    u_memory.delay_min = 1;
    u_memory.delay_max = 25;
    u_memory.ar_ready_percent = 70;
    u_memory.r_valid_percent = 80;
    for (int c = 0; c < 4; c++)
      cluster_flow(c, 60 + 10 * c, 70 + 10 * c);
    begin
      bit [63:0] sets;
      sets = sets_of($urandom_range(63), $urandom_range(63));
      repeat (10)
        void'(make_packet(1 + $urandom_range(3), sets));
    end
    repeat (3)
      void'(make_unknown_handle());

    commands_stop = 1'b0;
    fork
      begin
        run_traffic(90, 35, 4, 3, 4);
        commands_stop = 1'b1;
      end

      // ENABLE cleared in mid-traffic
      repeat (3) begin
        repeat (700) @(posedge clk);
        u_apb.write_register(CTRL, 32'h0);
        ports_closed = 1'b1;
        begin
          int waited;
          waited = 0;
          while (model.outstanding_count() > 0 && waited < 3000) begin
            @(posedge clk);
            waited++;
          end
          if (waited >= 3000) begin
            report_open_requests();
            fail("accepted requests did not finish after CTRL.ENABLE was cleared");
          end
        end
        repeat (50) @(posedge clk);
        ports_closed = 1'b0;
        u_apb.write_register(CTRL, 32'h1);
      end

      while (!commands_stop) begin
        pmc_packet packet;
        repeat ($urandom_range(100, 400)) @(posedge clk);
        packet = packets[$urandom_range(packets.size() - 1)];
        case ($urandom_range(2))
          0: command(2'd1, {8'h0, packet.handle});
          1: command(2'd2, packet.segments[$urandom_range(packet.segments.size() - 1)]);
          default: command(2'd3, 24'h0);
        endcase
      end
    join
    for (int c = 0; c < 4; c++)
      cluster_flow(c, 100, 100);
    read_back();
    finish_run();
  endtask

  // ===========================================================================
  // Run selection
  // ===========================================================================

  initial begin
    model = new();
    cycle = 0;
    failures = 0;
    rst_rise_cycle = 0;
    enable_start_cycle = 0;
    enable_done_cycle = 0;
    first_accept_cycle = 0;
    enable_written = 1'b0;
    reset_seen = 1'b0;
    ports_closed = 1'b0;
    traffic_stop = 1'b0;
    commands_stop = 1'b0;
    read_beat_count = 0;
    logging_done = 1'b0;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int c = 0; c < 4; c++) begin
      held_rsp_valid[c] = 1'b0;
      previous_ready[c] = 1'b0;
      previous_valid[c] = 1'b0;
      grants_while_waiting[c] = 0;
    end
    idle_readies = 0;

    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    case (test_name)
      "workload":      test_workload();
      "latency":       test_latency();
      "misses":        test_misses();
      "writes":        test_writes();
      "backpressure":  test_backpressure();
      "errors":        test_errors();
      "invalidate":    test_invalidate();
      "fabric_reset":  test_fabric_reset();
      "apb_reset":     test_apb_reset();
      "random":        test_random();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase
  end

endmodule
