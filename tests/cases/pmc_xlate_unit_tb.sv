// =============================================================================
// pmc_xlate_unit_tb.sv : translator unit testbench
// =============================================================================

module pmc_xlate_unit_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pmc_pkg::*;

  localparam logic [31:0] HANDLE_BASE = 32'h1000_0008;
  localparam logic [31:0] LINK_BASE   = 32'h2000_0004;
  localparam int          STREAM_SEGMENTS = 16;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [3:0]   scan_out;
  logic         req_valid = 1'b0;
  logic [1:0]   req_cluster = '0;
  logic [7:0]   req_tag = '0;
  logic [15:0]  req_handle = '0;
  logic [15:0]  req_offset = '0;
  logic [7:0]   req_length = '0;
  logic         req_write = 1'b0;
  logic         req_release = 1'b0;
  logic         req_credit;
  logic         res_valid;
  logic [23:0]  res_pointer;
  logic [1:0]   res_status;
  logic         res_credit = 1'b0;
  logic         mem_ar_valid;
  logic [2:0]   mem_ar_id;
  logic [31:0]  mem_ar_addr;
  logic         mem_ar_credit = 1'b0;
  logic         mem_r_valid = 1'b0;
  logic [2:0]   mem_r_id = '0;
  logic [255:0] mem_r_data = '0;
  logic         mem_r_error = 1'b0;
  logic         ctl_enable = 1'b0;
  logic         ctl_command_valid = 1'b0;
  logic [1:0]   ctl_command = '0;
  logic [23:0]  ctl_command_argument = '0;
  logic         ctl_inject_handle = 1'b0;
  logic         ctl_inject_chain = 1'b0;
  logic         sts_ready;
  logic         sts_command_done;
  logic         sts_handle_parity;
  logic         sts_chain_parity;
  logic         sts_table_error;

  always #0.4545 clk = ~clk;

  pmc_xlate u_dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .scan_in              (4'd0),
    .scan_out             (scan_out),
    .req_valid            (req_valid),
    .req_cluster          (req_cluster),
    .req_tag              (req_tag),
    .req_handle           (req_handle),
    .req_offset           (req_offset),
    .req_length           (req_length),
    .req_write            (req_write),
    .req_release          (req_release),
    .req_credit           (req_credit),
    .res_valid            (res_valid),
    .res_pointer          (res_pointer),
    .res_status           (res_status),
    .res_credit           (res_credit),
    .mem_ar_valid         (mem_ar_valid),
    .mem_ar_id            (mem_ar_id),
    .mem_ar_addr          (mem_ar_addr),
    .mem_ar_credit        (mem_ar_credit),
    .mem_r_valid          (mem_r_valid),
    .mem_r_id             (mem_r_id),
    .mem_r_data           (mem_r_data),
    .mem_r_error          (mem_r_error),
    .ctl_enable           (ctl_enable),
    .ctl_handle_base      (HANDLE_BASE),
    .ctl_link_base        (LINK_BASE),
    .ctl_command_valid    (ctl_command_valid),
    .ctl_command          (ctl_command),
    .ctl_command_argument (ctl_command_argument),
    .ctl_inject_handle    (ctl_inject_handle),
    .ctl_inject_chain     (ctl_inject_chain),
    .sts_ready            (sts_ready),
    .sts_command_done     (sts_command_done),
    .sts_handle_parity    (sts_handle_parity),
    .sts_chain_parity     (sts_chain_parity),
    .sts_table_error      (sts_table_error)
  );

  // ===========================================================================
  // Tables in packet memory
  // ===========================================================================

  typedef struct {
    bit          valid;
    logic [23:0] head;
    logic [15:0] length;
  } handle_entry_t;

  handle_entry_t handle_table [int];
  logic [31:0]   link_table [int];
  bit            bad_beat [int];
  bit            used_pointer [int];
  bit            reserved_beat [int];
  int            handle_list [$];
  bit            protected_handle [int];
  int            long_delays;
  int            slow_delay;

  function automatic int handle_beat(int handle);
    logic [31:0] address;
    address = HANDLE_BASE + 32'(handle) * 8;
    return int'(address >> 5);
  endfunction

  function automatic int link_beat(int pointer);
    logic [31:0] address;
    address = LINK_BASE + 32'(pointer) * 4;
    return int'(address >> 5);
  endfunction

  function automatic logic [31:0] memory_word(logic [31:0] address);
    logic [31:0] offset;
    logic [63:0] entry;
    int          index;
    if (address >= HANDLE_BASE && address < HANDLE_BASE + 32'h8_0000) begin
      offset = address - HANDLE_BASE;
      index  = int'(offset >> 3);
      entry  = {1'b0, 23'(index * 7919), 40'd0};
      if (handle_table.exists(index)) begin
        entry[63]    = handle_table[index].valid;
        entry[39:24] = handle_table[index].length;
        entry[23:0]  = handle_table[index].head;
      end
      return offset[2] ? entry[63:32] : entry[31:0];
    end else if (address >= LINK_BASE && address < LINK_BASE + 32'h400_0000) begin
      index = int'((address - LINK_BASE) >> 2);
      if (link_table.exists(index)) begin
        return link_table[index] | {1'b0, 7'(index), 24'd0};
      end
      return {1'b0, 7'(index), 24'h5a5a5a};
    end
    return 32'hdead_beef;
  endfunction

  // Segment pointers share a few low bytes so that chain-cache sets fill up.
  function automatic int new_pointer(int set = -1);
    int pointer;
    do begin
      if (set >= 0) begin
        pointer = int'({$urandom_range(0, 16'hffff), 8'(set)});
      end else begin
        pointer = int'({$urandom_range(0, 16'hffff), 8'(8'h10 * $urandom_range(0, 11) + 8'h3)});
      end
    end while (used_pointer.exists(pointer) || reserved_beat.exists(link_beat(pointer)));
    used_pointer[pointer] = 1'b1;
    return pointer;
  endfunction

  function automatic void build_packet(int handle, bit known, int length, int broken_at, bit bad_link,
                                        bit spread = 1'b0);
    int pointer;
    int next;
    int segments;
    handle_entry_t entry;
    segments     = (length + 255) / 256;
    pointer      = new_pointer(spread ? 8'h80 : -1);
    entry.valid  = known;
    entry.head   = 24'(pointer);
    entry.length = 16'(length);
    handle_table[handle] = entry;
    for (int i = 0; i < segments; i++) begin
      if (i == segments - 1 || i == broken_at) begin
        link_table[pointer] = {1'b0, 7'd0, 24'(next)};
        if (bad_link && i == broken_at) begin
          link_table[pointer] = {1'b1, 7'd0, 24'(new_pointer())};
          bad_beat[link_beat(pointer)] = 1'b1;
        end
        break;
      end else begin
        next = new_pointer(spread ? 8'h82 + 2 * i : -1);
        link_table[pointer] = {1'b1, 7'd0, 24'(next)};
        pointer = next;
      end
    end
  endfunction

  // Segment i of the packet sits in chain-cache set first_set + i.
  function automatic void build_packet_at(int handle, int segments, int first_set);
    int pointer;
    int next;
    handle_entry_t entry;
    pointer      = new_pointer(first_set);
    entry.valid  = 1'b1;
    entry.head   = 24'(pointer);
    entry.length = 16'(segments * 256);
    handle_table[handle] = entry;
    for (int i = 0; i < segments; i++) begin
      if (i == segments - 1) begin
        link_table[pointer] = {1'b0, 7'd0, 24'd0};
      end else begin
        next = new_pointer(first_set + i + 1);
        link_table[pointer] = {1'b1, 7'd0, 24'(next)};
        pointer = next;
      end
    end
  endfunction

  function automatic void reference(int handle, int offset, int length, output logic [1:0] status,
                                    output logic [23:0] pointer);
    int segment;
    status  = STATUS_OK;
    pointer = '0;
    if (bad_beat.exists(handle_beat(handle))) begin
      status = STATUS_TABLE_ERR;
      return;
    end
    if (!handle_table.exists(handle) || !handle_table[handle].valid) begin
      status = STATUS_UNKNOWN;
      return;
    end
    if (offset + length >= int'(handle_table[handle].length)) begin
      status = STATUS_RANGE;
      return;
    end
    segment = int'(handle_table[handle].head);
    for (int i = 0; i < (offset >> 8); i++) begin
      if (bad_beat.exists(link_beat(segment))) begin
        status = STATUS_TABLE_ERR;
        return;
      end
      if (!link_table[segment][31]) begin
        status = STATUS_RANGE;
        return;
      end
      segment = int'(link_table[segment][23:0]);
    end
    pointer = 24'(segment);
  endfunction

  // ===========================================================================
  // Packet memory model
  // ===========================================================================

  typedef struct {
    int           ready_cycle;
    logic [2:0]   id;
    logic [255:0] data;
    bit           error;
  } response_t;

  response_t response_list [$];
  int        ar_credit_list [$];
  int        cycle;
  int        table_reads;
  bit        id_busy [8];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    response_t response;
    int pick;
    int candidates [$];

    mem_ar_credit <= 1'b0;
    mem_r_valid   <= 1'b0;

    // A fabric reset also resets the memory side.
    if (!rst_n) begin
      response_list.delete();
      ar_credit_list.delete();
      foreach (id_busy[i]) begin
        id_busy[i] = 1'b0;
      end
    end

    if (rst_n && mem_ar_valid) begin
      if (mem_ar_addr[4:0] != 5'd0) begin
        $error("table read address %h not aligned", mem_ar_addr);
      end
      if (id_busy[mem_ar_id]) begin
        $error("table read ID %0d reused", mem_ar_id);
      end
      id_busy[mem_ar_id]   = 1'b1;
      table_reads          = table_reads + 1;
      response.id          = mem_ar_id;
      response.error       = bad_beat.exists(int'(mem_ar_addr >> 5));
      if (slow_delay != 0) begin
        response.ready_cycle = cycle + slow_delay;
      end else if (long_delays != 0) begin
        response.ready_cycle = cycle + $urandom_range(20, 120);
      end else begin
        response.ready_cycle = cycle + $urandom_range(3, 30);
      end
      for (int word = 0; word < 8; word++) begin
        response.data[32*word +: 32] = memory_word(mem_ar_addr + 32'(4 * word));
      end
      response_list.push_back(response);
      ar_credit_list.push_back(cycle + $urandom_range(1, 3));
    end

    if (ar_credit_list.size() != 0 && ar_credit_list[0] <= cycle) begin
      void'(ar_credit_list.pop_front());
      mem_ar_credit <= 1'b1;
    end

    candidates.delete();
    foreach (response_list[i]) begin
      if (response_list[i].ready_cycle <= cycle) begin
        candidates.push_back(i);
      end
    end
    if (candidates.size() != 0 && $urandom_range(0, 3) != 0) begin
      pick = candidates[$urandom_range(0, candidates.size() - 1)];
      response = response_list[pick];
      response_list.delete(pick);
      id_busy[response.id] = 1'b0;
      mem_r_valid <= 1'b1;
      mem_r_id    <= response.id;
      mem_r_data  <= response.data;
      mem_r_error <= response.error;
    end
  end

  // ===========================================================================
  // Requests, results and credits
  // ===========================================================================

  typedef struct {
    int          handle;
    int          offset;
    int          length;
    bit          release_flag;
    logic [1:0]  status;
    logic [23:0] pointer;
    bit          either;
    logic [1:0]  new_status;
    logic [23:0] new_pointer;
  } request_t;

  request_t    in_flight [$];
  int          send_cycles [$];
  int          request_credits;
  int          result_credit_list [$];
  int          last_send;
  int          results;
  int          errors;
  int          commands_done;
  int          status_count [4];
  int          last_latency;
  int          last_result_cycle;
  int          handle_parity_events;
  int          chain_parity_events;
  int          table_error_events;
  int          fast_credit;
  int          send_gap = 2;
  int          latency_log [$];
  int          result_cycle_log [$];

  always @(posedge clk) begin
    request_t request;
    res_credit <= 1'b0;

    if (!rst_n) begin
      request_credits = XLATE_QUEUE_DEPTH;
      in_flight.delete();
      send_cycles.delete();
      result_credit_list.delete();
    end else begin
      if (req_credit) begin
        request_credits = request_credits + 1;
      end

      if (req_valid) begin
        send_cycles.push_back(cycle);
      end

      if (sts_command_done) begin
        commands_done = commands_done + 1;
      end

      handle_parity_events = handle_parity_events + int'(sts_handle_parity);
      chain_parity_events  = chain_parity_events + int'(sts_chain_parity);
      table_error_events   = table_error_events + int'(sts_table_error);

      if (res_valid) begin
        if (in_flight.size() == 0) begin
          $error("result with no request");
        end else begin
          request = in_flight.pop_front();
          results = results + 1;
          last_latency      = cycle - send_cycles.pop_front();
          last_result_cycle = cycle;
          latency_log.push_back(last_latency);
          result_cycle_log.push_back(cycle);
          status_count[res_status] = status_count[res_status] + 1;
          if (!((res_status == request.status && (res_status != STATUS_OK || res_pointer == request.pointer))
             || (request.either && res_status == request.new_status
                 && (res_status != STATUS_OK || res_pointer == request.new_pointer)))) begin
            errors = errors + 1;
            $error("handle %h offset %h release %0d: got status %0d pointer %h, expected %0d %h",
                   request.handle, request.offset, request.release_flag, res_status, res_pointer,
                   request.status, request.pointer);
          end
        end
        result_credit_list.push_back(cycle + ((fast_credit != 0) ? 0 : $urandom_range(0, 4)));
      end

      if (result_credit_list.size() != 0 && result_credit_list[0] <= cycle) begin
        void'(result_credit_list.pop_front());
        res_credit <= 1'b1;
      end
    end
  end

  // Coverage of the rarer paths
  int preempted_waits;
  int dropped_reads;
  int next_writes;

  always @(posedge clk) begin
    if (rst_n) begin
      preempted_waits      = preempted_waits + int'(u_dut.state == u_dut.READ_WAIT && u_dut.command_pending);
      dropped_reads        = dropped_reads + int'(u_dut.complete_fire
                                                  && u_dut.u_reads.dropped[u_dut.u_reads.complete_id]);
      next_writes          = next_writes + int'(u_dut.u_cursors.next_match);
    end
  end

  // Control outputs are never unknown once reset is released.
  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({req_credit, res_valid, mem_ar_valid, sts_ready, sts_command_done,
                      sts_handle_parity, sts_chain_parity, sts_table_error, scan_out})) begin
        $error("control output unknown");
      end
      if (res_valid && $isunknown({res_status, res_pointer})) begin
        $error("result unknown");
      end
      if (mem_ar_valid && $isunknown({mem_ar_id, mem_ar_addr})) begin
        $error("table read unknown");
      end
    end
  end

  task automatic send(int cluster, int tag, int handle, int offset, int length, bit release_flag);
    request_t request;
    while (request_credits == 0 || cycle - last_send < send_gap) begin
      @(negedge clk);
    end
    request.handle       = handle;
    request.offset       = offset;
    request.length       = length;
    request.release_flag = release_flag;
    request.either       = 1'b0;
    if (release_flag) begin
      request.pointer = '0;
      if (bad_beat.exists(handle_beat(handle))) begin
        request.status = STATUS_TABLE_ERR;
      end else if (!handle_table.exists(handle) || !handle_table[handle].valid) begin
        request.status = STATUS_UNKNOWN;
      end else begin
        request.status = STATUS_OK;
      end
    end else begin
      reference(handle, offset, length, request.status, request.pointer);
    end
    in_flight.push_back(request);
    request_credits = request_credits - 1;
    last_send       = cycle;
    req_valid       = 1'b1;
    req_cluster     = 2'(cluster);
    req_tag         = 8'(tag);
    req_handle      = 16'(handle);
    req_offset      = 16'(offset);
    req_length      = 8'(length);
    req_write       = release_flag | ($urandom_range(0, 3) == 0);
    req_release     = release_flag;
    @(negedge clk);
    req_valid       = 1'b0;
  endtask

  task automatic drain();
    while (in_flight.size() != 0) begin
      @(negedge clk);
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic command(logic [1:0] kind, int argument);
    int done_count;
    done_count = commands_done;
    @(negedge clk);
    ctl_command_valid     = 1'b1;
    ctl_command           = kind;
    ctl_command_argument  = 24'(argument);
    @(negedge clk);
    ctl_command_valid     = 1'b0;
    while (commands_done == done_count) begin
      @(negedge clk);
    end
  endtask

  // Requests sent done_count a table change may see either mapping.
  function automatic void mark_in_flight();
    foreach (in_flight[i]) begin
      if (!in_flight[i].release_flag) begin
        in_flight[i].either = 1'b1;
        reference(in_flight[i].handle, in_flight[i].offset, in_flight[i].length,
                  in_flight[i].new_status, in_flight[i].new_pointer);
      end
    end
  endfunction

  function automatic void free_packet(int handle);
    int pointer;
    if (!handle_table.exists(handle)) begin
      return;
    end
    pointer = int'(handle_table[handle].head);
    for (int i = 0; i < (int'(handle_table[handle].length) + 255) / 256; i++) begin
      used_pointer.delete(pointer);
      if (!link_table[pointer][31]) begin
        break;
      end
      pointer = int'(link_table[pointer][23:0]);
    end
  endfunction

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  int context_handle [32];
  int second_handle;
  int context_offset [32];
  int context_tag [32];
  int directed_handle;
  int hit_latency;
  int hop_latency_short;
  int hop_latency_long;
  int handle_walk_latency;
  int stream_cycles;
  int stream_requests;
  int stream_handle [4];
  int four_stream_cycles;
  int four_stream_requests;
  int four_stream_worst;
  int pair_worst;
  int pair_failures;

  task automatic random_request();
    int context_id;
    int cluster;
    int tag;
    int handle;
    int offset;
    int length;
    int choice;
    context_id = $urandom_range(0, 31);
    cluster    = context_id >> 3;
    choice     = $urandom_range(0, 99);
    if (choice < 8 || context_handle[context_id] < 0) begin
      context_handle[context_id] = handle_list[$urandom_range(0, handle_list.size() - 1)];
      context_offset[context_id] = $urandom_range(0, 3) * 256 + $urandom_range(0, 255);
      context_tag[context_id]    = (context_id & 7) | ($urandom_range(0, 1) << 3);
    end else if (choice < 25) begin
      context_offset[context_id] = $urandom_range(0, 16'hffff) % 4608;
    end else if (choice < 30) begin
      context_tag[context_id] = context_tag[context_id] ^ 8;
    end else begin
      context_offset[context_id] = (context_offset[context_id] + $urandom_range(16, 200)) & 16'hffff;
    end
    handle = context_handle[context_id];
    tag    = context_tag[context_id];
    offset = context_offset[context_id];
    length = $urandom_range(0, 255 - (offset & 255));
    if (length > 63) begin
      length = length % 64;
    end
    send(cluster, tag, handle, offset, length, 1'b0);
  endtask

  task automatic random_inject();
    if ($urandom_range(0, 199) == 0) begin
      ctl_inject_handle  = 1'b1;
    end
    if ($urandom_range(0, 199) == 0) begin
      ctl_inject_chain  = 1'b1;
    end
    @(negedge clk);
    ctl_inject_handle  = 1'b0;
    ctl_inject_chain   = 1'b0;
  endtask

  task automatic maintenance();
    int kind;
    int handle;
    int pointer;
    int segments;
    int fresh;
    kind   = $urandom_range(0, 3);
    handle = handle_list[$urandom_range(0, handle_list.size() - 1)];
    if (protected_handle.exists(handle)) begin
      return;
    end
    case (kind)
      0: begin
        // Release, then reuse the handle and its segments
        send(0, 0, handle, 0, 0, 1'b1);
        drain();
        free_packet(handle);
        build_packet(handle, $urandom_range(0, 7) != 0, $urandom_range(1, 4096), -1, 1'b0);
      end
      1: begin
        // New packet on fresh segments behind an existing handle
        build_packet(handle, 1'b1, $urandom_range(1, 4096), -1, 1'b0);
        mark_in_flight();
        command(COMMAND_HANDLE, handle);
      end
      2: begin
        // Splice a fresh segment into a chain
        pointer  = int'(handle_table[handle].head);
        segments = (int'(handle_table[handle].length) + 255) / 256;
        if (segments < 3 || !handle_table[handle].valid) begin
          return;
        end
        if (link_table[pointer][31]) begin
          fresh = new_pointer();
          link_table[fresh]   = link_table[int'(link_table[pointer][23:0])];
          link_table[pointer] = {1'b1, 7'd0, 24'(fresh)};
          mark_in_flight();
          command(COMMAND_LINK, pointer);
        end
      end
      default: begin
        free_packet(handle);
        build_packet(handle, 1'b1, $urandom_range(1, 4096), -1, 1'b0);
        mark_in_flight();
        command(COMMAND_ALL, 0);
      end
    endcase
  endtask

  initial begin
    int handle;
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // Packets: set conflicts in both caches, unknown handles, broken and bad chains
    for (int i = 0; i < 28; i++) begin
      do begin
        handle = int'({8'($urandom_range(0, 255)), 8'(8'h40 * $urandom_range(0, 3) + 8'h5)});
      end while (handle_table.exists(handle));
      handle_list.push_back(handle);
      if (i == 0) begin
        build_packet(handle, 1'b1, 12 * 256, -1, 1'b0, 1'b1);
      end else if (i < 3) begin
        build_packet(handle, 1'b0, 512, -1, 1'b0);
      end else if (i < 5) begin
        build_packet(handle, 1'b1, 8 * 256, 3, 1'b0);
      end else if (i < 7) begin
        build_packet(handle, 1'b1, 8 * 256, 2, 1'b1);
        protected_handle[handle] = 1'b1;
      end else if (i == 7) begin
        build_packet(handle, 1'b1, 1024, -1, 1'b0);
        bad_beat[handle_beat(handle)] = 1'b1;
        protected_handle[handle] = 1'b1;
      end else begin
        build_packet(handle, 1'b1, $urandom_range(1, 4608), -1, 1'b0);
      end
    end
    directed_handle = handle_list[0];
    second_handle   = handle_list[8];
    protected_handle[directed_handle] = 1'b1;
    protected_handle[second_handle]   = 1'b1;
    build_packet(second_handle, 1'b1, 6 * 256, -1, 1'b0, 1'b1);
    foreach (context_handle[i]) begin
      context_handle[i] = -1;
    end

    // Reset and sweep
    idle(5);
    rst_n  = 1'b1;
    while (!sts_ready) begin
      @(negedge clk);
    end
    if (cycle < 256) begin
      $error("ready after %0d cycles", cycle);
    end
    ctl_enable  = 1'b1;
    idle(4);

    // ---------------------------------------------------------------------------
    // Latency
    // ---------------------------------------------------------------------------

    fast_credit = 1;
    send(0, 0, directed_handle, 0, 7, 1'b0);
    drain();
    for (int segment = 0; segment < 12; segment++) begin
      send(1, 1, directed_handle, segment * 256 + 8, 7, 1'b0);
      drain();
      idle(60);
    end

    send(0, 0, directed_handle, 16, 7, 1'b0);
    drain();
    hit_latency = last_latency;

    // Cursor at segment 0 with its next pointer known: 2 and 5 hops
    send(0, 0, directed_handle, 3 * 256, 7, 1'b0);
    drain();
    hop_latency_short = last_latency;
    idle(60);
    send(0, 0, directed_handle, 9 * 256, 7, 1'b0);
    drain();
    hop_latency_long = last_latency;

    // New context, handle cached, 3 hops from the head
    send(2, 2, directed_handle, 3 * 256 + 4, 3, 1'b0);
    drain();
    handle_walk_latency = last_latency;

    // ---------------------------------------------------------------------------
    // Throughput of cursor hits, one request each slot
    // ---------------------------------------------------------------------------

    for (int i = 0; i < 8; i++) begin
      send(3, 8 + i, directed_handle, i * 256, 0, 1'b0);
    end
    drain();
    idle(80);
    stream_requests = 240;
    begin
      int first_cycle;
      int start_results;
      start_results = results;
      first_cycle   = cycle;
      for (int i = 0; i < stream_requests; i++) begin
        send(3, 8 + (i % 8), directed_handle, (i % 8) * 256 + 32 * ((i / 8) % 8), 31, 1'b0);
      end
      drain();
      stream_cycles = last_result_cycle - first_cycle;
      if (results - start_results != stream_requests) begin
        $error("stream lost results");
      end
    end

    // ---------------------------------------------------------------------------
    // Four contexts, each streaming the segments of its own packet
    // ---------------------------------------------------------------------------

    for (int c = 0; c < 4; c++) begin
      do begin
        stream_handle[c] = int'({8'($urandom_range(0, 255)), 8'(8'h20 + c)});
      end while (handle_table.exists(stream_handle[c]));
      build_packet_at(stream_handle[c], STREAM_SEGMENTS, 8'hc0 + STREAM_SEGMENTS * c);
    end

    // Warm both caches, then put every cursor back on the head segment
    for (int segment = 0; segment < STREAM_SEGMENTS; segment++) begin
      for (int c = 0; c < 4; c++) begin
        send(c, c, stream_handle[c], segment * 256, 255, 1'b0);
      end
    end
    drain();
    for (int c = 0; c < 4; c++) begin
      send(c, c, stream_handle[c], 0, 255, 1'b0);
    end
    drain();
    idle(20);

    // Every request is the next segment of its context
    begin
      int first_cycle;
      latency_log.delete();
      four_stream_requests = 4 * (STREAM_SEGMENTS - 1);
      first_cycle          = cycle;
      for (int segment = 1; segment < STREAM_SEGMENTS; segment++) begin
        for (int c = 0; c < 4; c++) begin
          send(c, c, stream_handle[c], segment * 256, 255, 1'b0);
        end
      end
      drain();
      four_stream_cycles = last_result_cycle - first_cycle;
      four_stream_worst  = 0;
      foreach (latency_log[i]) begin
        if (latency_log[i] > four_stream_worst) begin
          four_stream_worst = latency_log[i];
        end
      end
    end

    // ---------------------------------------------------------------------------
    // Back-to-back requests of one context
    // ---------------------------------------------------------------------------

    // The first request of a pair is a hit on the next pointer or a walk from
    // the head, and the second reads the same segment. The second must take 2
    // cycles, unless it waited behind the first and follows its result at once.
    pair_worst    = 0;
    pair_failures = 0;
    for (int gap = 1; gap <= 4; gap++) begin
      for (int kind = 0; kind < 2; kind++) begin
        int segment;
        if (kind == 0) begin
          send(0, 0, stream_handle[0], 0, 31, 1'b0);
          drain();
          idle(20);
        end
        segment = (kind == 0) ? 1 : 0;
        latency_log.delete();
        result_cycle_log.delete();
        send(0, 0, stream_handle[0], segment * 256, 31, 1'b0);
        send_gap = gap;
        send(0, 0, stream_handle[0], segment * 256 + 64, 31, 1'b0);
        send_gap = 2;
        drain();
        if (!(latency_log[1] == 2 || result_cycle_log[1] == result_cycle_log[0] + 1)
            || (kind == 0 && latency_log[0] != 2)) begin
          pair_failures = pair_failures + 1;
          $error("gap %0d kind %0d: latencies %0d and %0d", gap, kind, latency_log[0], latency_log[1]);
        end
        if (result_cycle_log[1] != result_cycle_log[0] + 1 && latency_log[1] > pair_worst) begin
          pair_worst = latency_log[1];
        end
      end
    end
    fast_credit = 0;

    // ---------------------------------------------------------------------------
    // A late next pointer for a segment the cursor has left
    // ---------------------------------------------------------------------------

    begin
      int segment3;
      segment3 = int'(handle_table[directed_handle].head);
      for (int i = 0; i < 3; i++) begin
        segment3 = int'(link_table[segment3][23:0]);
      end
      command(COMMAND_LINK, segment3);
      slow_delay = 300;
      send(0, 5, directed_handle, 3 * 256, 7, 1'b0);
      drain();
      idle(20);
      send(0, 5, directed_handle, 16, 7, 1'b0);
      drain();
      idle(60);
      slow_delay = 0;
      idle(400);
      send(0, 5, directed_handle, 256 + 16, 7, 1'b0);
      drain();
    end

    // ---------------------------------------------------------------------------
    // A link changed while its read is outstanding
    // ---------------------------------------------------------------------------

    begin
      int head;
      int fresh;
      slow_delay = 300;
      send(2, 5, second_handle, 0, 7, 1'b0);
      drain();
      idle(20);
      head  = int'(handle_table[second_handle].head);
      fresh = new_pointer(8'h90);
      link_table[fresh] = link_table[int'(link_table[head][23:0])];
      link_table[head]  = {1'b1, 7'd0, 24'(fresh)};
      mark_in_flight();
      command(COMMAND_LINK, head);
      slow_delay = 0;
      idle(400);
      send(2, 6, second_handle, 256, 7, 1'b0);
      send(1, 6, second_handle, 2 * 256, 7, 1'b0);
      drain();
    end

    // ---------------------------------------------------------------------------
    // Random traffic with table maintenance
    // ---------------------------------------------------------------------------

    for (int i = 0; i < 6000; i++) begin
      fork
        random_request();
        random_inject();
      join
      if (i % 150 == 149) begin
        long_delays = $urandom_range(0, 1);
        maintenance();
      end
    end
    drain();

    // Fabric reset with requests and table reads in flight
    for (int i = 0; i < 12; i++) begin
      random_request();
    end
    rst_n      = 1'b0;
    ctl_enable = 1'b0;
    idle(3);
    rst_n = 1'b1;
    begin
      int reset_cycle;
      reset_cycle = cycle;
      while (!sts_ready) begin
        @(negedge clk);
      end
      if (cycle - reset_cycle < 256) begin
        $error("ready %0d cycles after reset", cycle - reset_cycle);
      end
    end
    ctl_enable = 1'b1;
    for (int i = 0; i < 600; i++) begin
      random_request();
    end
    drain();

    // A release of an unknown handle
    send(0, 0, handle_list[1], 0, 0, 1'b1);
    drain();
    idle(200);

    $display("cursor hit latency        %0d cycles", hit_latency);
    $display("walk from cursor, 2 hops  %0d cycles", hop_latency_short);
    $display("walk from cursor, 5 hops  %0d cycles", hop_latency_long);
    $display("walk from handle, 3 hops  %0d cycles", handle_walk_latency);
    $display("cycles per hop            %0d", (hop_latency_long - hop_latency_short) / 3);
    $display("cursor-hit stream         %0d results in %0d cycles", stream_requests, stream_cycles);
    $display("four-context stream       %0d results in %0d cycles, worst latency %0d",
             four_stream_requests, four_stream_cycles, four_stream_worst);
    $display("back-to-back, one context worst latency %0d, %0d failed", pair_worst, pair_failures);
    $display("results %0d: ok %0d, unknown %0d, range %0d, table error %0d",
             results, status_count[0], status_count[1], status_count[2], status_count[3]);
    $display("table reads %0d, commands %0d, parity events %0d handle %0d chain, table error events %0d",
             table_reads, commands_done, handle_parity_events, chain_parity_events, table_error_events);

    if (hit_latency != 2) begin
      $error("cursor hit latency %0d", hit_latency);
    end
    if (hop_latency_long - hop_latency_short != 6) begin
      $error("hop latency %0d for 3 hops", hop_latency_long - hop_latency_short);
    end
    if (stream_cycles > 2 * stream_requests + 4) begin
      $error("cursor-hit stream took %0d cycles", stream_cycles);
    end
    if (four_stream_cycles > 2 * four_stream_requests + 4 || four_stream_worst != 2) begin
      $error("four-context stream took %0d cycles, worst latency %0d", four_stream_cycles, four_stream_worst);
    end
    if (errors != 0 || in_flight.size() != 0) begin
      $error("%0d mismatches", errors);
    end
    if (handle_parity_events == 0 || chain_parity_events == 0) begin
      $error("parity injection never seen");
    end
    if (status_count[1] == 0 || status_count[2] == 0 || status_count[3] == 0) begin
      $error("an error status was never produced");
    end

    $display("preempted waits %0d, dropped reads %0d, next pointers written %0d",
             preempted_waits, dropped_reads, next_writes);
    $display("%0d passed, %0d failed", results - errors, errors);
    $finish;
  end

  initial begin
    #2ms;
    $error("time-out");
    $finish;
  end

endmodule
