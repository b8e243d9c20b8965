// =============================================================================
// pmc_top.sv : Buchite-PMC packet-memory front cache
// =============================================================================

module pmc_top
  import pmc_pkg::*;
(
  // Fabric clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // Cluster 0
  input  logic         cl0_req_valid,
  output logic         cl0_req_ready,
  input  logic [15:0]  cl0_req_handle,
  input  logic [15:0]  cl0_req_offset,
  input  logic [7:0]   cl0_req_length,
  input  logic         cl0_req_write,
  input  logic [7:0]   cl0_req_tag,
  input  logic [255:0] cl0_req_wdata,
  input  logic [31:0]  cl0_req_wstrb,
  output logic         cl0_rsp_valid,
  input  logic         cl0_rsp_ready,
  output logic [255:0] cl0_rsp_data,
  output logic [7:0]   cl0_rsp_tag,
  output logic         cl0_rsp_last,
  output logic         cl0_rsp_error,

  // Cluster 1
  input  logic         cl1_req_valid,
  output logic         cl1_req_ready,
  input  logic [15:0]  cl1_req_handle,
  input  logic [15:0]  cl1_req_offset,
  input  logic [7:0]   cl1_req_length,
  input  logic         cl1_req_write,
  input  logic [7:0]   cl1_req_tag,
  input  logic [255:0] cl1_req_wdata,
  input  logic [31:0]  cl1_req_wstrb,
  output logic         cl1_rsp_valid,
  input  logic         cl1_rsp_ready,
  output logic [255:0] cl1_rsp_data,
  output logic [7:0]   cl1_rsp_tag,
  output logic         cl1_rsp_last,
  output logic         cl1_rsp_error,

  // Cluster 2
  input  logic         cl2_req_valid,
  output logic         cl2_req_ready,
  input  logic [15:0]  cl2_req_handle,
  input  logic [15:0]  cl2_req_offset,
  input  logic [7:0]   cl2_req_length,
  input  logic         cl2_req_write,
  input  logic [7:0]   cl2_req_tag,
  input  logic [255:0] cl2_req_wdata,
  input  logic [31:0]  cl2_req_wstrb,
  output logic         cl2_rsp_valid,
  input  logic         cl2_rsp_ready,
  output logic [255:0] cl2_rsp_data,
  output logic [7:0]   cl2_rsp_tag,
  output logic         cl2_rsp_last,
  output logic         cl2_rsp_error,

  // Cluster 3
  input  logic         cl3_req_valid,
  output logic         cl3_req_ready,
  input  logic [15:0]  cl3_req_handle,
  input  logic [15:0]  cl3_req_offset,
  input  logic [7:0]   cl3_req_length,
  input  logic         cl3_req_write,
  input  logic [7:0]   cl3_req_tag,
  input  logic [255:0] cl3_req_wdata,
  input  logic [31:0]  cl3_req_wstrb,
  output logic         cl3_rsp_valid,
  input  logic         cl3_rsp_ready,
  output logic [255:0] cl3_rsp_data,
  output logic [7:0]   cl3_rsp_tag,
  output logic         cl3_rsp_last,
  output logic         cl3_rsp_error,

  // Packet memory
  output logic         pm_awvalid,
  input  logic         pm_awready,
  output logic [5:0]   pm_awid,
  output logic [31:0]  pm_awaddr,
  output logic [7:0]   pm_awlen,
  output logic [2:0]   pm_awsize,
  output logic [1:0]   pm_awburst,
  output logic         pm_wvalid,
  input  logic         pm_wready,
  output logic [255:0] pm_wdata,
  output logic [31:0]  pm_wstrb,
  output logic         pm_wlast,
  input  logic         pm_bvalid,
  output logic         pm_bready,
  input  logic [5:0]   pm_bid,
  input  logic [1:0]   pm_bresp,
  output logic         pm_arvalid,
  input  logic         pm_arready,
  output logic [5:0]   pm_arid,
  output logic [31:0]  pm_araddr,
  output logic [7:0]   pm_arlen,
  output logic [2:0]   pm_arsize,
  output logic [1:0]   pm_arburst,
  input  logic         pm_rvalid,
  output logic         pm_rready,
  input  logic [5:0]   pm_rid,
  input  logic [255:0] pm_rdata,
  input  logic [1:0]   pm_rresp,
  input  logic         pm_rlast,

  // APB
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [24:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [24:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets and slot phase
  // ---------------------------------------------------------------------------

  logic       fabric_reset_n;
  logic       top_reset_n;
  logic       apb_reset_n;
  logic       registers_reset_n;
  logic       slot_phase_q;
  logic       port_enable;
  logic       memory_enable_q;
  logic       ready_window;

  logic ctl_enable;
  logic status_ready;

  pmc_reset_sync u_fabric_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (fabric_reset_n)
  );

  pmc_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .rst_n_out (apb_reset_n)
  );

  // Slots start on cycles with slot_phase_q low. The AXI port stays idle only
  // until the first enable after reset, so that accepted requests, their fills
  // and write-backs still complete once CTRL.ENABLE is cleared.
  assign port_enable  = status_ready && ctl_enable;
  assign ready_window = !slot_phase_q && port_enable;

  always_ff @(posedge clk) begin
    if (!top_reset_n) begin
      slot_phase_q    <= 1'b0;
      memory_enable_q <= 1'b0;
    end else begin
      slot_phase_q    <= !slot_phase_q;
      memory_enable_q <= memory_enable_q || port_enable;
    end
  end

  // ---------------------------------------------------------------------------
  // Partition resets
  // ---------------------------------------------------------------------------

  // One register for each partition, placed beside its rst_n pin. The keep
  // attribute stops synthesis from merging the five equal flops into one.
  (* keep *) logic       xlate_reset_n;
  (* keep *) logic [3:0] bank_reset_n;

  // A plain copy, so an unknown synchronizer output stays unknown here in
  // four-state simulation instead of releasing the partitions early.
  always_ff @(posedge clk) begin
    xlate_reset_n <= fabric_reset_n;
    bank_reset_n  <= {4{fabric_reset_n}};
  end

  // ---------------------------------------------------------------------------
  // Reset of the top's own logic
  // ---------------------------------------------------------------------------

  // After a pulse of rst_n with no clock edge inside, the synchronizer output
  // is low at two edges and the partitions' logic is reset at the two edges
  // after those. The top is also held in reset by a copy of the partitions'
  // path (the pin register and the one inside), so that it covers their
  // window and is released with them. keep stops these two flops from being
  // merged with the pin registers.
  (* keep *) logic [1:0] partition_reset_n;

  always_ff @(posedge clk) begin
    partition_reset_n <= {partition_reset_n[0], fabric_reset_n};
  end

  assign top_reset_n = fabric_reset_n && partition_reset_n[1];

  // ---------------------------------------------------------------------------
  // Cluster ports
  // ---------------------------------------------------------------------------

  logic [3:0]        request_valid;
  logic [3:0]        request_grant;
  logic [3:0][15:0]  request_handle;
  logic [3:0][15:0]  request_offset;
  logic [3:0][7:0]   request_length;
  logic [3:0]        request_write;
  logic [3:0]        request_release;
  logic [3:0][7:0]   request_tag;
  logic [3:0]        cluster_valid;
  logic [3:0]        ready_next;
  logic [3:0][143:0] request_half;
  logic [3:0]        request_crossing;
  logic [3:0][1:0]   request_first_line;
  logic [3:0][1:0]   request_extra_lines;
  logic [3:0][1:0]   request_first_beats;
  logic [3:0][1:0]   request_last_beats;
  logic [3:0]        beat_valid;
  logic [3:0]        beat_ready;
  logic [3:0][255:0] beat_data;
  logic [3:0][7:0]   beat_tag;
  logic [3:0]        beat_last;
  logic [3:0]        beat_error;
  logic [3:0]        port_req_ready;
  logic [3:0]        port_rsp_valid;

  pmc_top_port u_port0 (
    .clk                 (clk),
    .rst_n               (top_reset_n),
    .scan_en             (scan_en),
    .ready_next          (ready_next[0]),
    .cl_req_valid        (cl0_req_valid),
    .cl_req_ready        (port_req_ready[0]),
    .cl_req_handle       (cl0_req_handle),
    .cl_req_offset       (cl0_req_offset),
    .cl_req_length       (cl0_req_length),
    .cl_req_write        (cl0_req_write),
    .cl_req_tag          (cl0_req_tag),
    .cl_req_wdata        (cl0_req_wdata),
    .cl_req_wstrb        (cl0_req_wstrb),
    .cl_rsp_valid        (port_rsp_valid[0]),
    .cl_rsp_ready        (cl0_rsp_ready),
    .cl_rsp_data         (cl0_rsp_data),
    .cl_rsp_tag          (cl0_rsp_tag),
    .cl_rsp_last         (cl0_rsp_last),
    .cl_rsp_error        (cl0_rsp_error),
    .request_valid       (request_valid[0]),
    .request_grant       (request_grant[0]),
    .request_handle      (request_handle[0]),
    .request_offset      (request_offset[0]),
    .request_length      (request_length[0]),
    .request_write       (request_write[0]),
    .request_release     (request_release[0]),
    .request_tag         (request_tag[0]),
    .request_half        (request_half[0]),
    .request_crossing    (request_crossing[0]),
    .request_first_line  (request_first_line[0]),
    .request_extra_lines (request_extra_lines[0]),
    .request_first_beats (request_first_beats[0]),
    .request_last_beats  (request_last_beats[0]),
    .beat_valid          (beat_valid[0]),
    .beat_ready          (beat_ready[0]),
    .beat_data           (beat_data[0]),
    .beat_tag            (beat_tag[0]),
    .beat_last           (beat_last[0]),
    .beat_error          (beat_error[0])
  );

  pmc_top_port u_port1 (
    .clk                 (clk),
    .rst_n               (top_reset_n),
    .scan_en             (scan_en),
    .ready_next          (ready_next[1]),
    .cl_req_valid        (cl1_req_valid),
    .cl_req_ready        (port_req_ready[1]),
    .cl_req_handle       (cl1_req_handle),
    .cl_req_offset       (cl1_req_offset),
    .cl_req_length       (cl1_req_length),
    .cl_req_write        (cl1_req_write),
    .cl_req_tag          (cl1_req_tag),
    .cl_req_wdata        (cl1_req_wdata),
    .cl_req_wstrb        (cl1_req_wstrb),
    .cl_rsp_valid        (port_rsp_valid[1]),
    .cl_rsp_ready        (cl1_rsp_ready),
    .cl_rsp_data         (cl1_rsp_data),
    .cl_rsp_tag          (cl1_rsp_tag),
    .cl_rsp_last         (cl1_rsp_last),
    .cl_rsp_error        (cl1_rsp_error),
    .request_valid       (request_valid[1]),
    .request_grant       (request_grant[1]),
    .request_handle      (request_handle[1]),
    .request_offset      (request_offset[1]),
    .request_length      (request_length[1]),
    .request_write       (request_write[1]),
    .request_release     (request_release[1]),
    .request_tag         (request_tag[1]),
    .request_half        (request_half[1]),
    .request_crossing    (request_crossing[1]),
    .request_first_line  (request_first_line[1]),
    .request_extra_lines (request_extra_lines[1]),
    .request_first_beats (request_first_beats[1]),
    .request_last_beats  (request_last_beats[1]),
    .beat_valid          (beat_valid[1]),
    .beat_ready          (beat_ready[1]),
    .beat_data           (beat_data[1]),
    .beat_tag            (beat_tag[1]),
    .beat_last           (beat_last[1]),
    .beat_error          (beat_error[1])
  );

  pmc_top_port u_port2 (
    .clk                 (clk),
    .rst_n               (top_reset_n),
    .scan_en             (scan_en),
    .ready_next          (ready_next[2]),
    .cl_req_valid        (cl2_req_valid),
    .cl_req_ready        (port_req_ready[2]),
    .cl_req_handle       (cl2_req_handle),
    .cl_req_offset       (cl2_req_offset),
    .cl_req_length       (cl2_req_length),
    .cl_req_write        (cl2_req_write),
    .cl_req_tag          (cl2_req_tag),
    .cl_req_wdata        (cl2_req_wdata),
    .cl_req_wstrb        (cl2_req_wstrb),
    .cl_rsp_valid        (port_rsp_valid[2]),
    .cl_rsp_ready        (cl2_rsp_ready),
    .cl_rsp_data         (cl2_rsp_data),
    .cl_rsp_tag          (cl2_rsp_tag),
    .cl_rsp_last         (cl2_rsp_last),
    .cl_rsp_error        (cl2_rsp_error),
    .request_valid       (request_valid[2]),
    .request_grant       (request_grant[2]),
    .request_handle      (request_handle[2]),
    .request_offset      (request_offset[2]),
    .request_length      (request_length[2]),
    .request_write       (request_write[2]),
    .request_release     (request_release[2]),
    .request_tag         (request_tag[2]),
    .request_half        (request_half[2]),
    .request_crossing    (request_crossing[2]),
    .request_first_line  (request_first_line[2]),
    .request_extra_lines (request_extra_lines[2]),
    .request_first_beats (request_first_beats[2]),
    .request_last_beats  (request_last_beats[2]),
    .beat_valid          (beat_valid[2]),
    .beat_ready          (beat_ready[2]),
    .beat_data           (beat_data[2]),
    .beat_tag            (beat_tag[2]),
    .beat_last           (beat_last[2]),
    .beat_error          (beat_error[2])
  );

  pmc_top_port u_port3 (
    .clk                 (clk),
    .rst_n               (top_reset_n),
    .scan_en             (scan_en),
    .ready_next          (ready_next[3]),
    .cl_req_valid        (cl3_req_valid),
    .cl_req_ready        (port_req_ready[3]),
    .cl_req_handle       (cl3_req_handle),
    .cl_req_offset       (cl3_req_offset),
    .cl_req_length       (cl3_req_length),
    .cl_req_write        (cl3_req_write),
    .cl_req_tag          (cl3_req_tag),
    .cl_req_wdata        (cl3_req_wdata),
    .cl_req_wstrb        (cl3_req_wstrb),
    .cl_rsp_valid        (port_rsp_valid[3]),
    .cl_rsp_ready        (cl3_rsp_ready),
    .cl_rsp_data         (cl3_rsp_data),
    .cl_rsp_tag          (cl3_rsp_tag),
    .cl_rsp_last         (cl3_rsp_last),
    .cl_rsp_error        (cl3_rsp_error),
    .request_valid       (request_valid[3]),
    .request_grant       (request_grant[3]),
    .request_handle      (request_handle[3]),
    .request_offset      (request_offset[3]),
    .request_length      (request_length[3]),
    .request_write       (request_write[3]),
    .request_release     (request_release[3]),
    .request_tag         (request_tag[3]),
    .request_half        (request_half[3]),
    .request_crossing    (request_crossing[3]),
    .request_first_line  (request_first_line[3]),
    .request_extra_lines (request_extra_lines[3]),
    .request_first_beats (request_first_beats[3]),
    .request_last_beats  (request_last_beats[3]),
    .beat_valid          (beat_valid[3]),
    .beat_ready          (beat_ready[3]),
    .beat_data           (beat_data[3]),
    .beat_tag            (beat_tag[3]),
    .beat_last           (beat_last[3]),
    .beat_error          (beat_error[3])
  );

  assign cluster_valid = {cl3_req_valid, cl2_req_valid, cl1_req_valid, cl0_req_valid};

  // ---------------------------------------------------------------------------
  // Request arbiter
  // ---------------------------------------------------------------------------

  logic        xlate_req_valid;
  logic [1:0]  xlate_req_cluster;
  logic [7:0]  xlate_req_tag;
  logic [15:0] xlate_req_handle;
  logic [15:0] xlate_req_offset;
  logic [7:0]  xlate_req_length;
  logic        xlate_req_write;
  logic        xlate_req_release;
  logic        xlate_req_credit;

  logic        info_room;
  logic        info_push;
  logic [1:0]  info_cluster;
  logic [7:0]  info_tag;
  logic        info_crossing;
  logic        info_write;
  logic        info_release;
  logic [1:0]  info_first_line;
  logic [1:0]  info_extra_lines;
  logic [1:0]  info_first_beats;
  logic [1:0]  info_last_beats;
  logic        write_room;
  logic        write_push;

  pmc_top_arbiter u_arbiter (
    .clk                 (clk),
    .rst_n               (top_reset_n),
    .scan_en             (scan_en),
    .ready_window        (ready_window),
    .grant_window        (!slot_phase_q),
    .cluster_valid       (cluster_valid),
    .ready_next          (ready_next),
    .request_valid       (request_valid),
    .request_grant       (request_grant),
    .request_handle      (request_handle),
    .request_offset      (request_offset),
    .request_length      (request_length),
    .request_write       (request_write),
    .request_release     (request_release),
    .request_tag         (request_tag),
    .request_crossing    (request_crossing),
    .request_first_line  (request_first_line),
    .request_extra_lines (request_extra_lines),
    .request_first_beats (request_first_beats),
    .request_last_beats  (request_last_beats),
    .xlate_req_valid     (xlate_req_valid),
    .xlate_req_cluster   (xlate_req_cluster),
    .xlate_req_tag       (xlate_req_tag),
    .xlate_req_handle    (xlate_req_handle),
    .xlate_req_offset    (xlate_req_offset),
    .xlate_req_length    (xlate_req_length),
    .xlate_req_write     (xlate_req_write),
    .xlate_req_release   (xlate_req_release),
    .xlate_req_credit    (xlate_req_credit),
    .info_room           (info_room),
    .info_push           (info_push),
    .info_cluster        (info_cluster),
    .info_tag            (info_tag),
    .info_crossing       (info_crossing),
    .info_write          (info_write),
    .info_release        (info_release),
    .info_first_line     (info_first_line),
    .info_extra_lines    (info_extra_lines),
    .info_first_beats    (info_first_beats),
    .info_last_beats     (info_last_beats),
    .write_room          (write_room),
    .write_push          (write_push)
  );

  // ---------------------------------------------------------------------------
  // Issue stage and write crossbar
  // ---------------------------------------------------------------------------

  logic              xlate_res_valid;
  logic [23:0]       xlate_res_pointer;
  logic [1:0]        xlate_res_status;
  logic              xlate_res_credit;

  logic [3:0]        bank_req_valid;
  logic [3:0]        bank_req_write;
  logic [3:0][23:0]  bank_req_pointer;
  logic [3:0][1:0]   bank_req_beats;
  logic [3:0][127:0] bank_req_wdata;
  logic [3:0][15:0]  bank_req_wstrb;
  logic [3:0]        bank_req_credit;

  logic              write_send;
  logic [1:0]        write_bank;
  logic              write_drop;

  logic [3:0]        owner_push;
  logic [3:0][1:0]   owner_cluster;
  logic [3:0]        order_space;
  logic [3:0]        order_push;
  logic              order_local;
  logic              order_error;
  logic [7:0]        order_tag;
  logic [1:0]        order_first_bank;
  logic [1:0]        order_extra_lines;

  pmc_top_issue u_issue (
    .clk               (clk),
    .rst_n             (top_reset_n),
    .scan_en           (scan_en),
    .decision_window   (slot_phase_q),
    .info_push         (info_push),
    .info_room         (info_room),
    .info_cluster      (info_cluster),
    .info_tag          (info_tag),
    .info_crossing     (info_crossing),
    .info_write        (info_write),
    .info_release      (info_release),
    .info_first_line   (info_first_line),
    .info_extra_lines  (info_extra_lines),
    .info_first_beats  (info_first_beats),
    .info_last_beats   (info_last_beats),
    .xlate_res_valid   (xlate_res_valid),
    .xlate_res_pointer (xlate_res_pointer),
    .xlate_res_status  (xlate_res_status),
    .xlate_res_credit  (xlate_res_credit),
    .bank_req_valid    (bank_req_valid),
    .bank_req_write    (bank_req_write),
    .bank_req_pointer  (bank_req_pointer),
    .bank_req_beats    (bank_req_beats),
    .bank_req_credit   (bank_req_credit),
    .write_send        (write_send),
    .write_bank        (write_bank),
    .write_drop        (write_drop),
    .owner_push        (owner_push),
    .owner_cluster     (owner_cluster),
    .order_space       (order_space),
    .order_push        (order_push),
    .order_local       (order_local),
    .order_error       (order_error),
    .order_tag         (order_tag),
    .order_first_bank  (order_first_bank),
    .order_extra_lines (order_extra_lines)
  );

  pmc_top_write_crossbar u_write_crossbar (
    .clk            (clk),
    .rst_n          (top_reset_n),
    .scan_en        (scan_en),
    .request_half   (request_half),
    .write_push     (write_push),
    .write_cluster  (info_cluster),
    .write_room     (write_room),
    .write_send     (write_send),
    .write_bank     (write_bank),
    .write_drop     (write_drop),
    .bank_req_wdata (bank_req_wdata),
    .bank_req_wstrb (bank_req_wstrb)
  );

  // ---------------------------------------------------------------------------
  // Read crossbar
  // ---------------------------------------------------------------------------

  logic [3:0]        bank_rsp_valid;
  logic [3:0][255:0] bank_rsp_data;
  logic [3:0]        bank_rsp_error;
  logic [3:0]        bank_rsp_last;
  logic [3:0]        bank_rsp_credit;

  pmc_top_read_crossbar u_read_crossbar (
    .clk               (clk),
    .rst_n             (top_reset_n),
    .scan_en           (scan_en),
    .bank_rsp_valid    (bank_rsp_valid),
    .bank_rsp_data     (bank_rsp_data),
    .bank_rsp_error    (bank_rsp_error),
    .bank_rsp_last     (bank_rsp_last),
    .bank_rsp_credit   (bank_rsp_credit),
    .owner_push        (owner_push),
    .owner_cluster     (owner_cluster),
    .order_space       (order_space),
    .order_push        (order_push),
    .order_local       (order_local),
    .order_error       (order_error),
    .order_tag         (order_tag),
    .order_first_bank  (order_first_bank),
    .order_extra_lines (order_extra_lines),
    .beat_valid        (beat_valid),
    .beat_ready        (beat_ready),
    .beat_data         (beat_data),
    .beat_tag          (beat_tag),
    .beat_last         (beat_last),
    .beat_error        (beat_error)
  );

  // ---------------------------------------------------------------------------
  // Miss arbiter
  // ---------------------------------------------------------------------------

  logic [3:0]        bank_ar_valid;
  logic [3:0][2:0]   bank_ar_id;
  logic [3:0][23:0]  bank_ar_pointer;
  logic [3:0]        bank_ar_credit;
  logic [3:0]        bank_aw_valid;
  logic [3:0][2:0]   bank_aw_id;
  logic [3:0][23:0]  bank_aw_pointer;
  logic [3:0]        bank_aw_credit;
  logic [3:0]        bank_w_grant;
  logic [3:0]        bank_w_valid;
  logic [3:0][255:0] bank_w_data;
  logic [3:0]        bank_w_last;

  logic              xlate_ar_valid;
  logic [2:0]        xlate_ar_id;
  logic [31:0]       xlate_ar_addr;
  logic              xlate_ar_credit;

  logic [4:0]        source_r_valid;
  logic [2:0]        source_r_id;
  logic [255:0]      source_r_data;
  logic              source_r_last;
  logic              source_r_error;
  logic [3:0]        source_b_valid;
  logic [2:0]        source_b_id;
  logic              source_b_error;

  logic              memory_awvalid;
  logic              memory_wvalid;
  logic              memory_arvalid;

  pmc_top_miss_arbiter u_miss_arbiter (
    .clk             (clk),
    .rst_n           (top_reset_n),
    .scan_en         (scan_en),
    .enabled         (memory_enable_q),
    .bank_ar_valid   (bank_ar_valid),
    .bank_ar_id      (bank_ar_id),
    .bank_ar_pointer (bank_ar_pointer),
    .bank_ar_credit  (bank_ar_credit),
    .bank_aw_valid   (bank_aw_valid),
    .bank_aw_id      (bank_aw_id),
    .bank_aw_pointer (bank_aw_pointer),
    .bank_aw_credit  (bank_aw_credit),
    .bank_w_grant    (bank_w_grant),
    .bank_w_valid    (bank_w_valid),
    .bank_w_data     (bank_w_data),
    .bank_w_last     (bank_w_last),
    .xlate_ar_valid  (xlate_ar_valid),
    .xlate_ar_id     (xlate_ar_id),
    .xlate_ar_addr   (xlate_ar_addr),
    .xlate_ar_credit (xlate_ar_credit),
    .source_r_valid  (source_r_valid),
    .source_r_id     (source_r_id),
    .source_r_data   (source_r_data),
    .source_r_last   (source_r_last),
    .source_r_error  (source_r_error),
    .source_b_valid  (source_b_valid),
    .source_b_id     (source_b_id),
    .source_b_error  (source_b_error),
    .pm_awvalid      (memory_awvalid),
    .pm_awready      (pm_awready),
    .pm_awid         (pm_awid),
    .pm_awaddr       (pm_awaddr),
    .pm_awlen        (pm_awlen),
    .pm_awsize       (pm_awsize),
    .pm_awburst      (pm_awburst),
    .pm_wvalid       (memory_wvalid),
    .pm_wready       (pm_wready),
    .pm_wdata        (pm_wdata),
    .pm_wstrb        (pm_wstrb),
    .pm_wlast        (pm_wlast),
    .pm_bvalid       (pm_bvalid),
    .pm_bready       (pm_bready),
    .pm_bid          (pm_bid),
    .pm_bresp        (pm_bresp),
    .pm_arvalid      (memory_arvalid),
    .pm_arready      (pm_arready),
    .pm_arid         (pm_arid),
    .pm_araddr       (pm_araddr),
    .pm_arlen        (pm_arlen),
    .pm_arsize       (pm_arsize),
    .pm_arburst      (pm_arburst),
    .pm_rvalid       (pm_rvalid),
    .pm_rready       (pm_rready),
    .pm_rid          (pm_rid),
    .pm_rdata        (pm_rdata),
    .pm_rresp        (pm_rresp),
    .pm_rlast        (pm_rlast)
  );

  // ---------------------------------------------------------------------------
  // Port valids and readies
  // ---------------------------------------------------------------------------

  // The rst_n pin gates these outputs as well as the top's reset. Timing
  // leaves out the synchronizer's clear arc, so this gate is the path from
  // rst_n that it checks. The top's reset still holds them low after a short
  // pulse, until the registers behind them have been reset.
  assign cl0_req_ready = port_req_ready[0] && rst_n;
  assign cl1_req_ready = port_req_ready[1] && rst_n;
  assign cl2_req_ready = port_req_ready[2] && rst_n;
  assign cl3_req_ready = port_req_ready[3] && rst_n;
  assign cl0_rsp_valid = port_rsp_valid[0] && rst_n;
  assign cl1_rsp_valid = port_rsp_valid[1] && rst_n;
  assign cl2_rsp_valid = port_rsp_valid[2] && rst_n;
  assign cl3_rsp_valid = port_rsp_valid[3] && rst_n;
  assign pm_awvalid    = memory_awvalid && rst_n;
  assign pm_wvalid     = memory_wvalid && rst_n;
  assign pm_arvalid    = memory_arvalid && rst_n;

  // ---------------------------------------------------------------------------
  // APB bridge and registers
  // ---------------------------------------------------------------------------

  logic              reg_access;
  logic              reg_write;
  logic [11:0]       reg_address;
  logic [31:0]       reg_wdata;
  logic [31:0]       reg_rdata;
  logic              reg_error;

  logic [31:0]       ctl_handle_base;
  logic [31:0]       ctl_link_base;
  logic              ctl_command_valid;
  logic [1:0]        ctl_command;
  logic [23:0]       ctl_command_argument;
  logic              ctl_inject_tag;
  logic              ctl_inject_handle;
  logic              ctl_inject_chain;

  logic [3:0]        bank_sts_ready;
  logic [3:0]        bank_sts_parity;
  logic [3:0][5:0]   bank_sts_parity_set;
  logic [3:0][1:0]   bank_sts_parity_way;
  logic [3:0]        bank_sts_wb_error;
  logic [3:0][23:0]  bank_sts_wb_pointer;
  logic              xlate_sts_ready;
  logic              xlate_sts_command_done;
  logic              xlate_sts_handle_parity;
  logic              xlate_sts_chain_parity;
  logic              xlate_sts_table_error;

  logic              bridge_pready;
  logic              bridge_pslverr;

  pmc_top_apb_bridge u_apb_bridge (
    .apb_clk           (apb_clk),
    .apb_reset_n       (apb_reset_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (bridge_pready),
    .apb_pslverr       (bridge_pslverr),
    .clk               (clk),
    .rst_n             (rst_n),
    .fabric_reset_n    (top_reset_n),
    .scan_en           (scan_en),
    .registers_reset_n (registers_reset_n),
    .reg_access        (reg_access),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error)
  );

  // The synchronizer's clear is asynchronous, but a simulation that starts
  // with apb_rst_n already low never sees its edge, so the pin gates the
  // response as well.
  assign apb_pready  = bridge_pready && apb_rst_n;
  assign apb_pslverr = bridge_pslverr && apb_rst_n;

  pmc_top_registers u_registers (
    .clk                     (clk),
    .rst_n                   (registers_reset_n),
    .scan_en                 (scan_en),
    .reg_access              (reg_access),
    .reg_write               (reg_write),
    .reg_address             (reg_address),
    .reg_wdata               (reg_wdata),
    .reg_rdata               (reg_rdata),
    .reg_error               (reg_error),
    .ctl_enable              (ctl_enable),
    .ctl_handle_base         (ctl_handle_base),
    .ctl_link_base           (ctl_link_base),
    .ctl_command_valid       (ctl_command_valid),
    .ctl_command             (ctl_command),
    .ctl_command_argument    (ctl_command_argument),
    .ctl_inject_tag          (ctl_inject_tag),
    .ctl_inject_handle       (ctl_inject_handle),
    .ctl_inject_chain        (ctl_inject_chain),
    .status_ready            (status_ready),
    .bank_sts_ready          (bank_sts_ready),
    .bank_sts_parity         (bank_sts_parity),
    .bank_sts_parity_set     (bank_sts_parity_set),
    .bank_sts_parity_way     (bank_sts_parity_way),
    .bank_sts_wb_error       (bank_sts_wb_error),
    .bank_sts_wb_pointer     (bank_sts_wb_pointer),
    .xlate_sts_ready         (xlate_sts_ready),
    .xlate_sts_command_done  (xlate_sts_command_done),
    .xlate_sts_handle_parity (xlate_sts_handle_parity),
    .xlate_sts_chain_parity  (xlate_sts_chain_parity),
    .xlate_sts_table_error   (xlate_sts_table_error)
  );

  // ---------------------------------------------------------------------------
  // Translator
  // ---------------------------------------------------------------------------

  pmc_xlate u_xlate (
    .clk                  (clk),
    .rst_n                (xlate_reset_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in[11:8]),
    .scan_out             (scan_out[11:8]),
    .req_valid            (xlate_req_valid),
    .req_cluster          (xlate_req_cluster),
    .req_tag              (xlate_req_tag),
    .req_handle           (xlate_req_handle),
    .req_offset           (xlate_req_offset),
    .req_length           (xlate_req_length),
    .req_write            (xlate_req_write),
    .req_release          (xlate_req_release),
    .req_credit           (xlate_req_credit),
    .res_valid            (xlate_res_valid),
    .res_pointer          (xlate_res_pointer),
    .res_status           (xlate_res_status),
    .res_credit           (xlate_res_credit),
    .mem_ar_valid         (xlate_ar_valid),
    .mem_ar_id            (xlate_ar_id),
    .mem_ar_addr          (xlate_ar_addr),
    .mem_ar_credit        (xlate_ar_credit),
    .mem_r_valid          (source_r_valid[4]),
    .mem_r_id             (source_r_id),
    .mem_r_data           (source_r_data),
    .mem_r_error          (source_r_error),
    .ctl_enable           (memory_enable_q),
    .ctl_handle_base      (ctl_handle_base),
    .ctl_link_base        (ctl_link_base),
    .ctl_command_valid    (ctl_command_valid),
    .ctl_command          (ctl_command),
    .ctl_command_argument (ctl_command_argument),
    .ctl_inject_handle    (ctl_inject_handle),
    .ctl_inject_chain     (ctl_inject_chain),
    .sts_ready            (xlate_sts_ready),
    .sts_command_done     (xlate_sts_command_done),
    .sts_handle_parity    (xlate_sts_handle_parity),
    .sts_chain_parity     (xlate_sts_chain_parity),
    .sts_table_error      (xlate_sts_table_error)
  );

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  pmc_bank u_bank0 (
    .clk            (clk),
    .rst_n          (bank_reset_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .req_valid      (bank_req_valid[0]),
    .req_write      (bank_req_write[0]),
    .req_pointer    (bank_req_pointer[0]),
    .req_beats      (bank_req_beats[0]),
    .req_wdata      (bank_req_wdata[0]),
    .req_wstrb      (bank_req_wstrb[0]),
    .req_credit     (bank_req_credit[0]),
    .rsp_valid      (bank_rsp_valid[0]),
    .rsp_data       (bank_rsp_data[0]),
    .rsp_error      (bank_rsp_error[0]),
    .rsp_last       (bank_rsp_last[0]),
    .rsp_credit     (bank_rsp_credit[0]),
    .mem_ar_valid   (bank_ar_valid[0]),
    .mem_ar_id      (bank_ar_id[0]),
    .mem_ar_pointer (bank_ar_pointer[0]),
    .mem_ar_credit  (bank_ar_credit[0]),
    .mem_aw_valid   (bank_aw_valid[0]),
    .mem_aw_id      (bank_aw_id[0]),
    .mem_aw_pointer (bank_aw_pointer[0]),
    .mem_aw_credit  (bank_aw_credit[0]),
    .mem_w_grant    (bank_w_grant[0]),
    .mem_w_valid    (bank_w_valid[0]),
    .mem_w_data     (bank_w_data[0]),
    .mem_w_last     (bank_w_last[0]),
    .mem_r_valid    (source_r_valid[0]),
    .mem_r_id       (source_r_id),
    .mem_r_data     (source_r_data),
    .mem_r_last     (source_r_last),
    .mem_r_error    (source_r_error),
    .mem_b_valid    (source_b_valid[0]),
    .mem_b_id       (source_b_id),
    .mem_b_error    (source_b_error),
    .ctl_inject_tag (ctl_inject_tag),
    .sts_ready      (bank_sts_ready[0]),
    .sts_parity     (bank_sts_parity[0]),
    .sts_parity_set (bank_sts_parity_set[0]),
    .sts_parity_way (bank_sts_parity_way[0]),
    .sts_wb_error   (bank_sts_wb_error[0]),
    .sts_wb_pointer (bank_sts_wb_pointer[0])
  );

  pmc_bank u_bank1 (
    .clk            (clk),
    .rst_n          (bank_reset_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .req_valid      (bank_req_valid[1]),
    .req_write      (bank_req_write[1]),
    .req_pointer    (bank_req_pointer[1]),
    .req_beats      (bank_req_beats[1]),
    .req_wdata      (bank_req_wdata[1]),
    .req_wstrb      (bank_req_wstrb[1]),
    .req_credit     (bank_req_credit[1]),
    .rsp_valid      (bank_rsp_valid[1]),
    .rsp_data       (bank_rsp_data[1]),
    .rsp_error      (bank_rsp_error[1]),
    .rsp_last       (bank_rsp_last[1]),
    .rsp_credit     (bank_rsp_credit[1]),
    .mem_ar_valid   (bank_ar_valid[1]),
    .mem_ar_id      (bank_ar_id[1]),
    .mem_ar_pointer (bank_ar_pointer[1]),
    .mem_ar_credit  (bank_ar_credit[1]),
    .mem_aw_valid   (bank_aw_valid[1]),
    .mem_aw_id      (bank_aw_id[1]),
    .mem_aw_pointer (bank_aw_pointer[1]),
    .mem_aw_credit  (bank_aw_credit[1]),
    .mem_w_grant    (bank_w_grant[1]),
    .mem_w_valid    (bank_w_valid[1]),
    .mem_w_data     (bank_w_data[1]),
    .mem_w_last     (bank_w_last[1]),
    .mem_r_valid    (source_r_valid[1]),
    .mem_r_id       (source_r_id),
    .mem_r_data     (source_r_data),
    .mem_r_last     (source_r_last),
    .mem_r_error    (source_r_error),
    .mem_b_valid    (source_b_valid[1]),
    .mem_b_id       (source_b_id),
    .mem_b_error    (source_b_error),
    .ctl_inject_tag (ctl_inject_tag),
    .sts_ready      (bank_sts_ready[1]),
    .sts_parity     (bank_sts_parity[1]),
    .sts_parity_set (bank_sts_parity_set[1]),
    .sts_parity_way (bank_sts_parity_way[1]),
    .sts_wb_error   (bank_sts_wb_error[1]),
    .sts_wb_pointer (bank_sts_wb_pointer[1])
  );

  pmc_bank u_bank2 (
    .clk            (clk),
    .rst_n          (bank_reset_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .req_valid      (bank_req_valid[2]),
    .req_write      (bank_req_write[2]),
    .req_pointer    (bank_req_pointer[2]),
    .req_beats      (bank_req_beats[2]),
    .req_wdata      (bank_req_wdata[2]),
    .req_wstrb      (bank_req_wstrb[2]),
    .req_credit     (bank_req_credit[2]),
    .rsp_valid      (bank_rsp_valid[2]),
    .rsp_data       (bank_rsp_data[2]),
    .rsp_error      (bank_rsp_error[2]),
    .rsp_last       (bank_rsp_last[2]),
    .rsp_credit     (bank_rsp_credit[2]),
    .mem_ar_valid   (bank_ar_valid[2]),
    .mem_ar_id      (bank_ar_id[2]),
    .mem_ar_pointer (bank_ar_pointer[2]),
    .mem_ar_credit  (bank_ar_credit[2]),
    .mem_aw_valid   (bank_aw_valid[2]),
    .mem_aw_id      (bank_aw_id[2]),
    .mem_aw_pointer (bank_aw_pointer[2]),
    .mem_aw_credit  (bank_aw_credit[2]),
    .mem_w_grant    (bank_w_grant[2]),
    .mem_w_valid    (bank_w_valid[2]),
    .mem_w_data     (bank_w_data[2]),
    .mem_w_last     (bank_w_last[2]),
    .mem_r_valid    (source_r_valid[2]),
    .mem_r_id       (source_r_id),
    .mem_r_data     (source_r_data),
    .mem_r_last     (source_r_last),
    .mem_r_error    (source_r_error),
    .mem_b_valid    (source_b_valid[2]),
    .mem_b_id       (source_b_id),
    .mem_b_error    (source_b_error),
    .ctl_inject_tag (ctl_inject_tag),
    .sts_ready      (bank_sts_ready[2]),
    .sts_parity     (bank_sts_parity[2]),
    .sts_parity_set (bank_sts_parity_set[2]),
    .sts_parity_way (bank_sts_parity_way[2]),
    .sts_wb_error   (bank_sts_wb_error[2]),
    .sts_wb_pointer (bank_sts_wb_pointer[2])
  );

  pmc_bank u_bank3 (
    .clk            (clk),
    .rst_n          (bank_reset_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .req_valid      (bank_req_valid[3]),
    .req_write      (bank_req_write[3]),
    .req_pointer    (bank_req_pointer[3]),
    .req_beats      (bank_req_beats[3]),
    .req_wdata      (bank_req_wdata[3]),
    .req_wstrb      (bank_req_wstrb[3]),
    .req_credit     (bank_req_credit[3]),
    .rsp_valid      (bank_rsp_valid[3]),
    .rsp_data       (bank_rsp_data[3]),
    .rsp_error      (bank_rsp_error[3]),
    .rsp_last       (bank_rsp_last[3]),
    .rsp_credit     (bank_rsp_credit[3]),
    .mem_ar_valid   (bank_ar_valid[3]),
    .mem_ar_id      (bank_ar_id[3]),
    .mem_ar_pointer (bank_ar_pointer[3]),
    .mem_ar_credit  (bank_ar_credit[3]),
    .mem_aw_valid   (bank_aw_valid[3]),
    .mem_aw_id      (bank_aw_id[3]),
    .mem_aw_pointer (bank_aw_pointer[3]),
    .mem_aw_credit  (bank_aw_credit[3]),
    .mem_w_grant    (bank_w_grant[3]),
    .mem_w_valid    (bank_w_valid[3]),
    .mem_w_data     (bank_w_data[3]),
    .mem_w_last     (bank_w_last[3]),
    .mem_r_valid    (source_r_valid[3]),
    .mem_r_id       (source_r_id),
    .mem_r_data     (source_r_data),
    .mem_r_last     (source_r_last),
    .mem_r_error    (source_r_error),
    .mem_b_valid    (source_b_valid[3]),
    .mem_b_id       (source_b_id),
    .mem_b_error    (source_b_error),
    .ctl_inject_tag (ctl_inject_tag),
    .sts_ready      (bank_sts_ready[3]),
    .sts_parity     (bank_sts_parity[3]),
    .sts_parity_set (bank_sts_parity_set[3]),
    .sts_parity_way (bank_sts_parity_way[3]),
    .sts_wb_error   (bank_sts_wb_error[3]),
    .sts_wb_pointer (bank_sts_wb_pointer[3])
  );

  // ---------------------------------------------------------------------------
  // Scan chains of the top
  // ---------------------------------------------------------------------------

  // Chains 20 to 24 are stitched after synthesis.
  assign scan_out[24:20] = 5'b0;

endmodule
