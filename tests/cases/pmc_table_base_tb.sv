// =============================================================================
// pmc_table_base_tb.sv : table bases moved under translator traffic
// =============================================================================

module pmc_table_base_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pmc_pkg::*;

  // The two places differ in the bits that place an entry within its beat,
  // [4:3] of HANDLE_BASE and [4:2] of LINK_BASE.
  localparam logic [31:0] HANDLE_PLACE [2] = '{32'h1000_0008, 32'h3000_0010};
  localparam logic [31:0] LINK_PLACE   [2] = '{32'h2000_0004, 32'h4000_0018};
  localparam int          HANDLES      = 40;
  localparam int          MOVES        = 24;
  localparam int          LEAST_ACROSS = 8;

  // ===========================================================================
  // Translator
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
  logic         ctl_enable = 1'b0;
  logic [31:0]  handle_base = HANDLE_PLACE[0];
  logic [31:0]  link_base = LINK_PLACE[0];
  logic         ctl_command_valid = 1'b0;
  logic [1:0]   ctl_command = '0;
  logic         sts_ready;
  logic         sts_command_done;
  logic         sts_handle_parity;
  logic         sts_chain_parity;
  logic         sts_table_error;

  always #0.4545 clk = ~clk;

  pmc_xlate dut (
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
    .req_release          (1'b0),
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
    .mem_r_error          (1'b0),
    .ctl_enable           (ctl_enable),
    .ctl_handle_base      (handle_base),
    .ctl_link_base        (link_base),
    .ctl_command_valid    (ctl_command_valid),
    .ctl_command          (ctl_command),
    .ctl_command_argument (24'd0),
    .ctl_inject_handle    (1'b0),
    .ctl_inject_chain     (1'b0),
    .sts_ready            (sts_ready),
    .sts_command_done     (sts_command_done),
    .sts_handle_parity    (sts_handle_parity),
    .sts_chain_parity     (sts_chain_parity),
    .sts_table_error      (sts_table_error)
  );

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  // A generator of the bench's own gives the same run in every simulator.
  int unsigned traffic_state = 32'h2f6e_91c3;
  int unsigned memory_state  = 32'h71d0_5a3b;

  function automatic int draw(ref int unsigned state, input int low, input int high);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return low + int'(state % 32'(high - low + 1));
  endfunction

  // ===========================================================================
  // Tables in packet memory
  // ===========================================================================

  typedef struct {
    logic [23:0] head;
    logic [15:0] length;
  } packet_t;

  packet_t     handle_table [int];
  logic [31:0] link_table [int];
  int          handle_list [$];
  bit          used_pointer [int];
  bit          entry_beat [int];

  function automatic logic [31:0] scramble(logic [31:0] value);
    logic [31:0] hash;
    hash = value * 32'h9e37_79b1;
    return hash ^ (hash >> 15);
  endfunction

  // Entries outside the packets hold a hash of their address, half of them
  // valid, so a wrong entry leads to a wrong pointer or a wrong status.
  function automatic logic [31:0] memory_word(logic [31:0] address);
    logic [31:0] offset;
    logic [63:0] entry;
    logic [31:0] hash;
    logic [31:0] pointer;
    int          index;
    hash    = scramble(address);
    pointer = scramble(hash);
    for (int place = 0; place < 2; place++) begin
      offset = address - HANDLE_PLACE[place];
      if (offset < 32'h8_0000) begin
        index = int'(offset >> 3);
        if (handle_table.exists(index)) begin
          entry = {1'b1, 23'd0, handle_table[index].length, handle_table[index].head};
        end else begin
          entry = {hash[31], 23'd0, 16'h0800 | hash[23:8], pointer[23:0]};
        end
        return offset[2] ? entry[63:32] : entry[31:0];
      end
      offset = address - LINK_PLACE[place];
      if (offset < 32'h400_0000) begin
        index = int'(offset >> 2);
        if (link_table.exists(index)) begin
          return link_table[index];
        end
        return {hash[31], 7'd0, hash[23:0]};
      end
    end
    return hash;
  endfunction

  // The pointer after the given one where it is free, else a random one
  function automatic int new_pointer(int after);
    int pointer;
    pointer = after + 1;
    if (after < 0 || pointer > 'hff_ffff || used_pointer.exists(pointer)) begin
      do begin
        pointer = draw(traffic_state, 'h1000, 'hff_ffff);
      end while (used_pointer.exists(pointer));
    end
    used_pointer[pointer] = 1'b1;
    return pointer;
  endfunction

  // Half the packets take consecutive pointers, so a beat of the link table
  // holds links of neighbouring segments.
  function automatic void build_packet(int handle);
    int      segments;
    int      pointer;
    int      next;
    bit      consecutive;
    packet_t packet;
    segments      = draw(traffic_state, 1, 8);
    consecutive   = draw(traffic_state, 0, 1) != 0;
    pointer       = new_pointer(-1);
    packet.head   = 24'(pointer);
    packet.length = 16'((segments - 1) * 256 + draw(traffic_state, 1, 256));
    handle_table[handle] = packet;
    for (int i = 0; i < segments; i++) begin
      if (i == segments - 1) begin
        link_table[pointer] = {1'b0, 7'd0, 24'(scramble(pointer))};
      end else begin
        next = new_pointer(consecutive ? pointer : -1);
        link_table[pointer] = {1'b1, 7'd0, 24'(next)};
        pointer = next;
      end
    end
  endfunction

  // Beats that hold an entry in use, at either place
  function automatic void mark_entry_beats();
    foreach (handle_table[handle]) begin
      for (int place = 0; place < 2; place++) begin
        entry_beat[int'((HANDLE_PLACE[place] + 32'(handle) * 8) >> 5)] = 1'b1;
      end
    end
    foreach (link_table[pointer]) begin
      for (int place = 0; place < 2; place++) begin
        entry_beat[int'((LINK_PLACE[place] + 32'(pointer) * 4) >> 5)] = 1'b1;
      end
    end
  endfunction

  function automatic void reference(int handle, int offset, int length, output logic [1:0] status,
                                    output logic [23:0] pointer);
    int segment;
    status  = STATUS_OK;
    pointer = '0;
    if (!handle_table.exists(handle)) begin
      status = STATUS_UNKNOWN;
      return;
    end
    if (offset + length >= int'(handle_table[handle].length)) begin
      status = STATUS_RANGE;
      return;
    end
    segment = int'(handle_table[handle].head);
    for (int i = 0; i < (offset >> 8); i++) begin
      if (!link_table[segment][31]) begin
        status = STATUS_RANGE;
        return;
      end
      segment = int'(link_table[segment][23:0]);
    end
    pointer = 24'(segment);
  endfunction

  // ===========================================================================
  // Packet memory
  // ===========================================================================

  typedef struct {
    int           ready_cycle;
    logic [2:0]   id;
    logic [31:0]  address;
    int           handle_moves;
    int           link_moves;
    logic [255:0] data;
  } response_t;

  response_t   response_list [$];
  int          credit_list [$];
  int          cycle = 0;
  int          handle_moves = 0;
  int          link_moves = 0;
  int          table_reads = 0;
  int          stray_reads = 0;
  logic [31:0] first_stray = '0;
  int          handle_across = 0;
  int          link_across = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic bit in_handle_table(logic [31:0] address);
    return (address - HANDLE_PLACE[0] < 32'h8_0000) || (address - HANDLE_PLACE[1] < 32'h8_0000);
  endfunction

  always @(posedge clk) begin
    response_t response;
    int        candidates [$];
    int        pick;

    mem_ar_credit <= 1'b0;
    mem_r_valid   <= 1'b0;

    if (rst_n && mem_ar_valid) begin
      table_reads += 1;
      if (!entry_beat.exists(int'(mem_ar_addr >> 5))) begin
        if (stray_reads == 0) begin
          first_stray = mem_ar_addr;
        end
        stray_reads += 1;
      end
      response.id           = mem_ar_id;
      response.address      = mem_ar_addr;
      response.handle_moves = handle_moves;
      response.link_moves   = link_moves;
      response.ready_cycle  = cycle + draw(memory_state, 10, 60);
      for (int word = 0; word < 8; word++) begin
        response.data[32*word +: 32] = memory_word({mem_ar_addr[31:5], 5'd0} + 32'(4 * word));
      end
      response_list.push_back(response);
      credit_list.push_back(cycle + draw(memory_state, 1, 3));
    end

    if (credit_list.size() != 0 && credit_list[0] <= cycle) begin
      void'(credit_list.pop_front());
      mem_ar_credit <= 1'b1;
    end

    // Ready responses return in any order, as AXI allows across IDs.
    candidates.delete();
    foreach (response_list[i]) begin
      if (response_list[i].ready_cycle <= cycle) begin
        candidates.push_back(i);
      end
    end
    if (candidates.size() != 0 && draw(memory_state, 0, 3) != 0) begin
      pick     = candidates[draw(memory_state, 0, candidates.size() - 1)];
      response = response_list[pick];
      response_list.delete(pick);
      if (in_handle_table(response.address)) begin
        handle_across += int'(response.handle_moves != handle_moves);
      end else begin
        link_across += int'(response.link_moves != link_moves);
      end
      mem_r_valid <= 1'b1;
      mem_r_id    <= response.id;
      mem_r_data  <= response.data;
    end
  end

  // ===========================================================================
  // Requests and results
  // ===========================================================================

  typedef struct {
    int          handle;
    int          offset;
    int          length;
    logic [1:0]  status;
    logic [23:0] pointer;
  } request_t;

  request_t in_flight [$];
  int       request_credits = XLATE_QUEUE_DEPTH;
  int       result_credit_list [$];
  int       last_send = -10;
  int       commands_done = 0;
  int       results = 0;
  int       wrong_results = 0;
  string    first_wrong;
  int       status_count [4] = '{default: 0};
  int       wrong_count [4] = '{default: 0};

  always @(posedge clk) begin
    request_t request;
    res_credit <= 1'b0;

    if (rst_n) begin
      request_credits += int'(req_credit);
      commands_done   += int'(sts_command_done);

      if (res_valid) begin
        if (in_flight.size() == 0) begin
          if (wrong_results == 0) begin
            first_wrong = "a result with no request";
          end
          wrong_results += 1;
        end else begin
          request = in_flight.pop_front();
          results += 1;
          status_count[res_status] += 1;
          if (res_status != request.status || (res_status == STATUS_OK && res_pointer != request.pointer)) begin
            if (wrong_results == 0) begin
              $sformat(first_wrong, "handle %h offset %h length %0d gave status %0d pointer %h, expected %0d %h",
                       request.handle, request.offset, request.length, res_status, res_pointer,
                       request.status, request.pointer);
            end
            wrong_results += 1;
            wrong_count[res_status] += 1;
          end
        end
        result_credit_list.push_back(cycle + draw(memory_state, 1, 4));
      end

      if (result_credit_list.size() != 0 && result_credit_list[0] <= cycle) begin
        void'(result_credit_list.pop_front());
        res_credit <= 1'b1;
      end
    end
  end

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic send(int context_id, int handle, int offset, int length);
    request_t request;
    while (request_credits == 0 || cycle - last_send < 2) begin
      @(negedge clk);
    end
    request.handle = handle;
    request.offset = offset;
    request.length = length;
    reference(handle, offset, length, request.status, request.pointer);
    in_flight.push_back(request);
    request_credits -= 1;
    last_send        = cycle;
    req_valid        = 1'b1;
    req_cluster      = 2'(context_id >> 3);
    req_tag          = 8'((context_id & 7) | (draw(traffic_state, 0, 1) << 3));
    req_handle       = 16'(handle);
    req_offset       = 16'(offset);
    req_length       = 8'(length);
    req_write        = draw(traffic_state, 0, 3) == 0;
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  // Threads read a packet forward, now and then jumping or changing packet.
  int context_handle [32];
  int context_offset [32];

  task automatic random_request();
    int context_id;
    int choice;
    int length;
    int offset;
    context_id = draw(traffic_state, 0, 31);
    choice     = draw(traffic_state, 0, 99);
    if (choice < 12 || context_handle[context_id] < 0) begin
      context_handle[context_id] = handle_list[draw(traffic_state, 0, HANDLES - 1)];
      context_offset[context_id] = draw(traffic_state, 0, 255);
    end else if (choice < 30) begin
      context_offset[context_id] = draw(traffic_state, 0, int'(handle_table[context_handle[context_id]].length) + 300);
    end else begin
      context_offset[context_id] += draw(traffic_state, 16, 300);
      if (context_offset[context_id] >= int'(handle_table[context_handle[context_id]].length)) begin
        context_offset[context_id] = draw(traffic_state, 0, 255);
      end
    end
    offset = context_offset[context_id] & 'hffff;
    length = draw(traffic_state, 0, 255 - (offset & 255)) % 64;
    send(context_id, context_handle[context_id], offset, length);
  endtask

  task automatic invalidate_all();
    int done_count;
    done_count        = commands_done;
    ctl_command_valid = 1'b1;
    ctl_command       = COMMAND_ALL;
    @(negedge clk);
    ctl_command_valid = 1'b0;
    while (commands_done == done_count) begin
      @(negedge clk);
    end
  endtask

  function automatic bit reads_waiting(bit handle_reads);
    foreach (response_list[i]) begin
      if (in_handle_table(response_list[i].address) == handle_reads) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Software moves both tables to the other place. The gaps stand for the
  // APB transfers between the register writes. Each write waits a while for
  // a read of its table to be outstanding, so that one returns across it.
  task automatic move_tables(int move);
    idle(draw(traffic_state, 200, 700));
    for (int i = 0; i < 200 && !reads_waiting(1'b1); i++) begin
      @(negedge clk);
    end
    handle_base   = HANDLE_PLACE[(move + 1) % 2];
    handle_moves += 1;
    idle(draw(traffic_state, 20, 50));
    for (int i = 0; i < 200 && !reads_waiting(1'b0); i++) begin
      @(negedge clk);
    end
    link_base   = LINK_PLACE[(move + 1) % 2];
    link_moves += 1;
    idle(draw(traffic_state, 20, 50));
    invalidate_all();
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  string case_names [$];
  string case_notes [$];

  function automatic void report(string name, string failure);
    case_names.push_back(name);
    case_notes.push_back(failure);
    if (failure == "") begin
      $display("case %s PASS", name);
    end else begin
      $display("case %s FAIL: %s", name, failure);
    end
  endfunction

  initial begin
    int    handle;
    int    seed;
    int    failed;
    bit    traffic_done;
    string failure;

    if ($value$plusargs("seed=%d", seed)) begin
      traffic_state = scramble(seed) | 32'd1;
      memory_state  = scramble(~seed) | 32'd1;
    end

    // Packets, in runs of four consecutive handles
    while (handle_list.size() < HANDLES) begin
      handle = draw(traffic_state, 0, 'hfffc);
      if (!handle_table.exists(handle) && !handle_table.exists(handle + 3)) begin
        for (int i = 0; i < 4; i++) begin
          if (!handle_table.exists(handle + i)) begin
            handle_list.push_back(handle + i);
            build_packet(handle + i);
          end
        end
      end
    end
    mark_entry_beats();
    foreach (context_handle[i]) begin
      context_handle[i] = -1;
    end

    // Reset and sweep
    idle(5);
    rst_n = 1'b1;
    while (!sts_ready) begin
      @(negedge clk);
    end
    ctl_enable = 1'b1;
    idle(4);

    // Traffic while the tables move
    traffic_done = 1'b0;
    fork
      begin
        while (!traffic_done) begin
          random_request();
        end
      end
      begin
        for (int move = 0; move < MOVES; move++) begin
          move_tables(move);
        end
        idle(300);
        traffic_done = 1'b1;
      end
    join

    // Drain
    for (int i = 0; i < 20000 && in_flight.size() != 0; i++) begin
      @(negedge clk);
    end
    idle(20);

    $display("%0d results: ok %0d, unknown %0d, range %0d, table error %0d", results,
             status_count[0], status_count[1], status_count[2], status_count[3]);
    $display("%0d table reads, %0d across a HANDLE_BASE write, %0d across a LINK_BASE write",
             table_reads, handle_across, link_across);

    failure = "";
    if (wrong_results != 0) begin
      $sformat(failure, "%0d of %0d results wrong (%0d wrong pointer, %0d unknown handle, %0d range, %0d table error), first %s",
               wrong_results, results, wrong_count[0], wrong_count[1], wrong_count[2], wrong_count[3], first_wrong);
    end
    if (in_flight.size() != 0) begin
      failure = {failure, (failure == "") ? "" : "; ", $sformatf("%0d requests unanswered", in_flight.size())};
    end
    report("translation", failure);

    failure = "";
    if (stray_reads != 0) begin
      $sformat(failure, "%0d of %0d table reads hold no entry in use at either place, first at %h",
               stray_reads, table_reads, first_stray);
    end
    report("table_reads", failure);

    failure = "";
    if (handle_across < LEAST_ACROSS || link_across < LEAST_ACROSS) begin
      $sformat(failure, "only %0d handle and %0d link reads returned across a base write, %0d each needed",
               handle_across, link_across, LEAST_ACROSS);
    end
    report("reads_across_moves", failure);

    failed = 0;
    foreach (case_notes[i]) begin
      failed += int'(case_notes[i] != "");
    end
    $display("table base: %0d of %0d cases passed", case_names.size() - failed, case_names.size());
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d of %0d cases failed", failed, case_names.size());
    end
    foreach (case_notes[i]) begin
      if (case_notes[i] != "") begin
        $error("case %s failed", case_names[i]);
      end
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog, no end after 2 ms");
    $error("time-out");
    $finish;
  end

endmodule
