// =============================================================================
// pmc_tb_axi.sv : AXI4 subordinate model of packet memory
// =============================================================================

module pmc_tb_axi (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pm_awvalid,
  output logic         pm_awready,
  input  logic [5:0]   pm_awid,
  input  logic [31:0]  pm_awaddr,
  input  logic [7:0]   pm_awlen,
  input  logic [2:0]   pm_awsize,
  input  logic [1:0]   pm_awburst,
  input  logic         pm_wvalid,
  output logic         pm_wready,
  input  logic [255:0] pm_wdata,
  input  logic [31:0]  pm_wstrb,
  input  logic         pm_wlast,
  output logic         pm_bvalid,
  input  logic         pm_bready,
  output logic [5:0]   pm_bid,
  output logic [1:0]   pm_bresp,
  input  logic         pm_arvalid,
  output logic         pm_arready,
  input  logic [5:0]   pm_arid,
  input  logic [31:0]  pm_araddr,
  input  logic [7:0]   pm_arlen,
  input  logic [2:0]   pm_arsize,
  input  logic [1:0]   pm_arburst,
  output logic         pm_rvalid,
  input  logic         pm_rready,
  output logic [5:0]   pm_rid,
  output logic [255:0] pm_rdata,
  output logic [1:0]   pm_rresp,
  output logic         pm_rlast
);

  timeunit 1ns;
  timeprecision 1ps;

  import pmc_ref_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;

  typedef struct {
    logic [5:0]  id;
    logic [31:0] address;
    int          beats;
    int          sent;
    longint      due;
  } read_t;

  typedef struct {
    logic [5:0]  id;
    logic [31:0] address;
  } write_t;

  typedef struct {
    logic [5:0]  id;
    logic [1:0]  response;
    longint      due;
    bit [25:0]   line;
  } response_t;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  int          ar_ready_percent = 100;
  int          aw_ready_percent = 100;
  int          w_ready_percent  = 100;
  int          r_valid_percent  = 100;
  int          b_valid_percent  = 100;
  int          delay_min        = 4;
  int          delay_max        = 4;

  logic [31:0] handle_base;
  logic [31:0] link_base;

  logic [1:0]  fill_response [bit [25:0]];
  logic [1:0]  table_response [bit [26:0]];
  logic [1:0]  write_response [bit [25:0]];
  int          read_delay [bit [26:0]];
  int          write_delay [bit [25:0]];

  // ---------------------------------------------------------------------------
  // State and counts
  // ---------------------------------------------------------------------------

  pmc_image    store;
  read_t       reads [$];
  write_t      writes_waiting_data [$];
  logic [255:0] write_beats [$];
  logic [511:0] write_bursts [$];
  response_t   responses [$];
  bit          write_outstanding [bit [25:0]];
  bit          fill_outstanding [bit [25:0]];
  bit          read_id_busy [64];
  bit          write_id_busy [64];

  longint      cycle;
  longint      fills;
  longint      write_backs;
  longint      table_reads;
  longint      error_responses;
  longint      violations;

  logic        ar_held;
  logic [44:0] ar_held_fields;
  logic        aw_held;
  logic [44:0] aw_held_fields;
  logic        w_held;
  logic [288:0] w_held_fields;

  longint      write_backs_by_bank [4];
  int          line_fills [bit [25:0]];
  int          beat_table_reads [bit [26:0]];

  bit          trace;

  initial begin
    trace = $test$plusargs("trace");
    store = new();
    handle_base = '0;
    link_base = '0;
    cycle = 0;
    fills = 0;
    write_backs = 0;
    table_reads = 0;
    error_responses = 0;
    violations = 0;
    write_backs_by_bank = '{default: 0};
  end

  function automatic bit read_outstanding(logic [31:0] address);
    foreach (reads[i])
      if (reads[i].address[31:5] == address[31:5])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int fills_of(bit [25:0] line);
    return line_fills.exists(line) ? line_fills[line] : 0;
  endfunction

  function automatic int table_reads_of(logic [31:0] address);
    return beat_table_reads.exists(address[31:5]) ? beat_table_reads[address[31:5]] : 0;
  endfunction

  function automatic void violation(string message);
    violations++;
    $error("cycle %0d: AXI: %s", cycle, message);
  endfunction

  function automatic longint random_delay(int extra);
    return longint'(delay_min) + longint'($urandom_range(delay_max - delay_min)) + longint'(extra);
  endfunction

  function automatic bit in_table(logic [31:0] address, logic [31:0] base, logic [32:0] size);
    logic [31:0] distance;
    distance = address - base;
    return {1'b0, distance} < size;
  endfunction

  function automatic bit [25:0] line_of(logic [31:0] address);
    return address[31:6];
  endfunction

  // ---------------------------------------------------------------------------
  // Channel rules and bookkeeping
  // ---------------------------------------------------------------------------

  always @(posedge clk)
    cycle++;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads.delete();
      writes_waiting_data.delete();
      write_beats.delete();
      write_bursts.delete();
      responses.delete();
      write_outstanding.delete();
      fill_outstanding.delete();
      read_id_busy = '{default: 1'b0};
      write_id_busy = '{default: 1'b0};
      ar_held = 1'b0;
      aw_held = 1'b0;
      w_held = 1'b0;
      pm_arready <= 1'b0;
      pm_awready <= 1'b0;
      pm_wready <= 1'b0;
      pm_rvalid <= 1'b0;
      pm_bvalid <= 1'b0;
      pm_rid <= '0;
      pm_rdata <= '0;
      pm_rresp <= '0;
      pm_rlast <= 1'b0;
      pm_bid <= '0;
      pm_bresp <= '0;
    end else begin
      if (pm_rready !== 1'b1 || pm_bready !== 1'b1)
        violation("pm_rready and pm_bready must be 1 at all times");

      // Valid held with stable fields until ready
      if (ar_held && (pm_arvalid !== 1'b1 ||
                      {pm_arid, pm_araddr, pm_arlen[1:0], pm_arsize, pm_arburst} !== ar_held_fields))
        violation("AR valid dropped or fields changed before arready");
      if (aw_held && (pm_awvalid !== 1'b1 ||
                      {pm_awid, pm_awaddr, pm_awlen[1:0], pm_awsize, pm_awburst} !== aw_held_fields))
        violation("AW valid dropped or fields changed before awready");
      if (w_held && (pm_wvalid !== 1'b1 || {pm_wdata, pm_wstrb, pm_wlast} !== w_held_fields))
        violation("W valid dropped or fields changed before wready");
      if ($isunknown({pm_arvalid, pm_awvalid, pm_wvalid}))
        violation("unknown value on an AXI valid");

      ar_held = pm_arvalid && !pm_arready;
      ar_held_fields = {pm_arid, pm_araddr, pm_arlen[1:0], pm_arsize, pm_arburst};
      aw_held = pm_awvalid && !pm_awready;
      aw_held_fields = {pm_awid, pm_awaddr, pm_awlen[1:0], pm_awsize, pm_awburst};
      w_held = pm_wvalid && !pm_wready;
      w_held_fields = {pm_wdata, pm_wstrb, pm_wlast};

      // Read address
      if (pm_arvalid && pm_arready) begin
        read_t item;
        item.id = pm_arid;
        item.address = pm_araddr;
        item.beats = int'(pm_arlen) + 1;
        item.sent = 0;
        if (read_id_busy[pm_arid])
          violation($sformatf("ARID %02h reused while outstanding", pm_arid));
        if (pm_arsize != 3'd5 || pm_arburst != 2'd1)
          violation($sformatf("AR size %0d burst %0d", pm_arsize, pm_arburst));
        if (pm_arlen == 8'd1) begin
          fills++;
          if (pm_arid[5:3] > 3'd3 || pm_araddr[5:0] != '0 || pm_araddr[7:6] != pm_arid[4:3])
            violation($sformatf("line fill ID %02h address %08h", pm_arid, pm_araddr));
          if (write_outstanding.exists(line_of(pm_araddr)))
            violation($sformatf("fill of line %08h while its write-back is outstanding", pm_araddr));
          if (fill_outstanding.exists(line_of(pm_araddr)))
            violation($sformatf("second fill of line %08h while the first is outstanding", pm_araddr));
          fill_outstanding[line_of(pm_araddr)] = 1'b1;
          line_fills[line_of(pm_araddr)] = fills_of(line_of(pm_araddr)) + 1;
        end else if (pm_arlen == 8'd0) begin
          table_reads++;
          beat_table_reads[pm_araddr[31:5]] = table_reads_of(pm_araddr) + 1;
          if (pm_arid[5:3] != 3'd4 || pm_araddr[4:0] != '0)
            violation($sformatf("table read ID %02h address %08h", pm_arid, pm_araddr));
          if (!in_table(pm_araddr, handle_base, 33'h8_0000) &&
              !in_table(pm_araddr, link_base, 33'h400_0000))
            violation($sformatf("table read at %08h is outside both tables", pm_araddr));
        end else begin
          violation($sformatf("AR length %0d", pm_arlen));
        end
        if (trace)
          $display("%0d: AR id %02h address %08h length %0d", cycle, pm_arid, pm_araddr, pm_arlen);
        item.due = cycle + random_delay(read_delay.exists(pm_araddr[31:5]) ?
                                        read_delay[pm_araddr[31:5]] : 0);
        read_id_busy[pm_arid] = 1'b1;
        reads.push_back(item);
      end

      // Write address
      if (pm_awvalid && pm_awready) begin
        write_t item;
        item.id = pm_awid;
        item.address = pm_awaddr;
        write_backs++;
        write_backs_by_bank[pm_awid[4:3]]++;
        if (trace)
          $display("%0d: AW id %02h address %08h", cycle, pm_awid, pm_awaddr);
        if (write_id_busy[pm_awid])
          violation($sformatf("AWID %02h reused while outstanding", pm_awid));
        if (pm_awlen != 8'd1 || pm_awsize != 3'd5 || pm_awburst != 2'd1)
          violation($sformatf("AW length %0d size %0d burst %0d", pm_awlen, pm_awsize, pm_awburst));
        if (pm_awid[5:3] > 3'd3 || pm_awaddr[5:0] != '0 || pm_awaddr[7:6] != pm_awid[4:3])
          violation($sformatf("write-back ID %02h address %08h", pm_awid, pm_awaddr));
        if (fill_outstanding.exists(line_of(pm_awaddr)))
          violation($sformatf("write-back of line %08h while its fill is outstanding", pm_awaddr));
        write_id_busy[pm_awid] = 1'b1;
        write_outstanding[line_of(pm_awaddr)] = 1'b1;
        writes_waiting_data.push_back(item);
      end

      // Write data, matched to AW in order
      if (pm_wvalid && pm_wready) begin
        if (pm_wstrb != '1)
          violation("wstrb not all ones");
        if (pm_wlast !== (write_beats.size() == 1))
          violation($sformatf("wlast %0d on W beat %0d of a burst", pm_wlast, write_beats.size() + 1));
        write_beats.push_back(pm_wdata);
        if (write_beats.size() == 2) begin
          write_bursts.push_back({write_beats[1], write_beats[0]});
          write_beats.delete();
        end
      end
      if (write_bursts.size() > 0 && writes_waiting_data.size() > 0) begin
        logic [511:0] burst;
        write_t    item;
        response_t response;
        item = writes_waiting_data.pop_front();
        burst = write_bursts.pop_front();
        response.id = item.id;
        response.line = line_of(item.address);
        response.response = write_response.exists(response.line) ? write_response[response.line] : OKAY;
        response.due = cycle + random_delay(write_delay.exists(response.line) ?
                                            write_delay[response.line] : 0);
        if (response.response == OKAY) begin
          store.write_beat({response.line, 1'b0}, burst[255:0], '1);
          store.write_beat({response.line, 1'b1}, burst[511:256], '1);
        end
        responses.push_back(response);
      end

      // Read data, interleaved
      if (pm_rvalid && !pm_rready) begin
      end else begin
        int candidates [$];
        candidates.delete();
        pm_rvalid <= 1'b0;
        foreach (reads[i])
          if (reads[i].due <= cycle)
            candidates.push_back(i);
        if (candidates.size() > 0 && $urandom_range(99) < r_valid_percent) begin
          int          pick;
          logic [31:0] address;
          logic [1:0]  response;
          pick = candidates[$urandom_range(candidates.size() - 1)];
          address = reads[pick].address + 32 * reads[pick].sent;
          if (reads[pick].beats == 2)
            response = fill_response.exists(line_of(address)) ? fill_response[line_of(address)] : OKAY;
          else
            response = table_response.exists(address[31:5]) ? table_response[address[31:5]] : OKAY;
          if (response != OKAY && reads[pick].sent == 0)
            error_responses++;
          pm_rvalid <= 1'b1;
          pm_rid <= reads[pick].id;
          pm_rdata <= (response == OKAY) ? store.read_beat(address[31:5]) : {8{32'hDEAD_BEEF}};
          pm_rresp <= response;
          reads[pick].sent++;
          pm_rlast <= (reads[pick].sent == reads[pick].beats);
          if (reads[pick].sent == reads[pick].beats) begin
            read_id_busy[reads[pick].id] = 1'b0;
            if (reads[pick].beats == 2)
              fill_outstanding.delete(line_of(reads[pick].address));
            reads.delete(pick);
          end
        end
      end

      // Write responses
      if (pm_bvalid && !pm_bready) begin
      end else begin
        int candidates [$];
        candidates.delete();
        pm_bvalid <= 1'b0;
        foreach (responses[i])
          if (responses[i].due <= cycle)
            candidates.push_back(i);
        if (candidates.size() > 0 && $urandom_range(99) < b_valid_percent) begin
          int pick;
          pick = candidates[$urandom_range(candidates.size() - 1)];
          if (responses[pick].response != OKAY)
            error_responses++;
          pm_bvalid <= 1'b1;
          pm_bid <= responses[pick].id;
          pm_bresp <= responses[pick].response;
          write_id_busy[responses[pick].id] = 1'b0;
          write_outstanding.delete(responses[pick].line);
          responses.delete(pick);
        end
      end

      // Random ready
      pm_arready <= ($urandom_range(99) < ar_ready_percent);
      pm_awready <= ($urandom_range(99) < aw_ready_percent);
      pm_wready <= ($urandom_range(99) < w_ready_percent);
    end
  end

endmodule
