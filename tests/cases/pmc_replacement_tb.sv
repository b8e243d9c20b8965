// =============================================================================
// pmc_replacement_tb.sv : handle and chain cache replacement order
// =============================================================================

module pmc_replacement_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pmc_pkg::*;

  localparam logic [31:0] HANDLE_BASE = 32'h0800_0010;
  localparam logic [31:0] LINK_BASE   = 32'h0c00_0008;
  localparam int          ROUNDS      = 16;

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
    .req_write            (1'b0),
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
    .ctl_handle_base      (HANDLE_BASE),
    .ctl_link_base        (LINK_BASE),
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
  // Tables in packet memory
  // ===========================================================================

  typedef struct {
    logic [23:0] head;
    logic [15:0] length;
  } packet_t;

  packet_t     handle_table [int];
  logic [31:0] link_table [int];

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

  // Entries that no packet uses read as invalid.
  function automatic logic [31:0] memory_word(logic [31:0] address);
    logic [31:0] offset;
    logic [63:0] entry;
    int          index;
    if (address - HANDLE_BASE < 32'h8_0000) begin
      offset = address - HANDLE_BASE;
      index  = int'(offset >> 3);
      entry  = '0;
      if (handle_table.exists(index)) begin
        entry = {1'b1, 23'd0, handle_table[index].length, handle_table[index].head};
      end
      return offset[2] ? entry[63:32] : entry[31:0];
    end
    if (address - LINK_BASE < 32'h400_0000) begin
      index = int'((address - LINK_BASE) >> 2);
      return link_table.exists(index) ? link_table[index] : 32'd0;
    end
    return 32'hdead_beef;
  endfunction

  // One segment, or two where second is not zero
  function automatic void add_packet(int handle, int head, int second = 0);
    packet_t packet;
    packet.head   = 24'(head);
    packet.length = (second != 0) ? 16'd512 : 16'd240;
    handle_table[handle] = packet;
    if (second != 0) begin
      link_table[head]   = {1'b1, 7'd0, 24'(second)};
      link_table[second] = 32'd0;
    end else begin
      link_table[head] = 32'd0;
    end
  endfunction

  function automatic logic [23:0] segment_pointer(int handle, int segment);
    logic [23:0] pointer;
    pointer = handle_table[handle].head;
    for (int i = 0; i < segment; i++) begin
      pointer = link_table[int'(pointer)][23:0];
    end
    return pointer;
  endfunction

  // ===========================================================================
  // Packet memory
  // ===========================================================================

  typedef struct {
    int           ready_cycle;
    logic [2:0]   id;
    logic [255:0] data;
  } response_t;

  response_t response_list [$];
  int        credit_list [$];
  int        beat_reads [int];
  int        cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    response_t response;

    mem_ar_credit <= 1'b0;
    mem_r_valid   <= 1'b0;

    if (rst_n && mem_ar_valid) begin
      if (beat_reads.exists(int'(mem_ar_addr >> 5))) begin
        beat_reads[int'(mem_ar_addr >> 5)] += 1;
      end else begin
        beat_reads[int'(mem_ar_addr >> 5)] = 1;
      end
      response.id          = mem_ar_id;
      response.ready_cycle = cycle + 10 + (cycle % 7);
      for (int word = 0; word < 8; word++) begin
        response.data[32*word +: 32] = memory_word({mem_ar_addr[31:5], 5'd0} + 32'(4 * word));
      end
      response_list.push_back(response);
      credit_list.push_back(cycle + 2);
    end

    if (credit_list.size() != 0 && credit_list[0] <= cycle) begin
      void'(credit_list.pop_front());
      mem_ar_credit <= 1'b1;
    end

    if (response_list.size() != 0 && response_list[0].ready_cycle <= cycle) begin
      response = response_list.pop_front();
      mem_r_valid <= 1'b1;
      mem_r_id    <= response.id;
      mem_r_data  <= response.data;
    end
  end

  function automatic int reads_of(int beat);
    return beat_reads.exists(beat) ? beat_reads[beat] : 0;
  endfunction

  // ===========================================================================
  // Requests and results
  // ===========================================================================

  int          request_credits = XLATE_QUEUE_DEPTH;
  int          waiting = 0;
  int          commands_done = 0;
  int          result_credit_list [$];
  logic [23:0] expected_pointer;
  bit          result_wrong = 1'b0;
  string       result_note;

  always @(posedge clk) begin
    res_credit <= 1'b0;

    if (rst_n) begin
      request_credits += int'(req_credit);
      commands_done   += int'(sts_command_done);

      if (res_valid) begin
        if (waiting == 0) begin
          result_wrong = 1'b1;
          result_note  = "result with no request";
        end else if (res_status != STATUS_OK || res_pointer != expected_pointer) begin
          result_wrong = 1'b1;
          $sformat(result_note, "status %0d pointer %h, expected 0 %h", res_status, res_pointer,
                   expected_pointer);
        end
        waiting -= 1;
        result_credit_list.push_back(cycle + 1 + (cycle % 3));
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

  // Each access takes the next context, so that no cursor hits, and its
  // result is awaited, so that the caches see the accesses in this order.
  int next_context = 0;

  task automatic access(int handle, int segment);
    int context_id;
    context_id   = next_context;
    next_context = next_context + 1;
    while (request_credits == 0) begin
      @(negedge clk);
    end
    expected_pointer = segment_pointer(handle, segment);
    waiting          = 1;
    request_credits -= 1;
    req_valid        = 1'b1;
    req_cluster      = 2'(context_id >> 3);
    req_tag          = 8'(context_id & 7);
    req_handle       = 16'(handle);
    req_offset       = 16'(segment * 256 + 8 * (context_id & 7));
    req_length       = 8'd15;
    @(negedge clk);
    req_valid = 1'b0;
    while (waiting != 0) begin
      @(negedge clk);
    end
    idle(4);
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
    idle(4);
  endtask

  // ===========================================================================
  // Cases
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

  // Packets interposed before the last miss, in sets of their own
  function automatic int interposed(int round);
    return round % 4;
  endfunction

  // Handle cache: A, B and C share handle[7:0], and C must evict B, the way
  // used least recently.
  task automatic handle_case();
    int    refetch_rounds [$];
    string failure;
    string unexpected;
    string rounds_text;
    result_wrong = 1'b0;
    failure      = "";
    unexpected   = "";

    for (int round = 0; round < ROUNDS; round++) begin
      int set;
      int handle [3];
      int other [3];
      invalidate_all();
      beat_reads.delete();

      set = 'h11 + round;
      for (int i = 0; i < 3; i++) begin
        handle[i] = (3 * round + i + 1) * 'h100 + set;
        add_packet(handle[i], (round + 1) * 'h1_0000 + (i + 1) * 'h100 + 'h44);
      end
      for (int j = 0; j < 3; j++) begin
        other[j] = ('h80 + round) * 'h100 + 'h61 + j;
        add_packet(other[j], (round + 1) * 'h1_0000 + ('h10 + j) * 'h100 + 'h64);
      end

      next_context = 0;
      access(handle[0], 0);
      access(handle[1], 0);
      access(handle[0], 0);
      for (int j = 0; j < interposed(round); j++) begin
        access(other[j], 0);
      end
      access(handle[2], 0);
      access(handle[0], 0);

      if (reads_of(handle_beat(handle[1])) != 1 || reads_of(handle_beat(handle[2])) != 1) begin
        unexpected = $sformatf("round %0d read B and C %0d and %0d times", round,
                               reads_of(handle_beat(handle[1])), reads_of(handle_beat(handle[2])));
      end
      if (reads_of(handle_beat(handle[0])) != 1) begin
        refetch_rounds.push_back(round);
      end
    end

    if (refetch_rounds.size() != 0) begin
      rounds_text = "";
      foreach (refetch_rounds[i]) begin
        rounds_text = {rounds_text, $sformatf(" %0d", refetch_rounds[i])};
      end
      $sformat(failure, "last read of A read the handle table again in %0d of %0d rounds (rounds%s)",
               refetch_rounds.size(), ROUNDS, rounds_text);
    end
    if (unexpected != "") begin
      failure = {failure, (failure == "") ? "" : "; ", unexpected, ", expected once"};
    end
    if (result_wrong) begin
      failure = {failure, (failure == "") ? "" : "; ", "result ", result_note};
    end
    report("handle_lru", failure);
  endtask

  // Chain cache: the heads of A to E share pointer[7:0], and each is read at
  // segment 1, so the hop from the head looks up the shared set.
  task automatic chain_case();
    int    refetch_rounds [$];
    string failure;
    string unexpected;
    string rounds_text;
    result_wrong = 1'b0;
    failure      = "";
    unexpected   = "";

    for (int round = 0; round < ROUNDS; round++) begin
      int set;
      int handle [5];
      int other [3];
      invalidate_all();
      beat_reads.delete();

      set = 'h31 + round;
      for (int i = 0; i < 5; i++) begin
        handle[i] = (round + 1) * 'h100 + 'h41 + i;
        add_packet(handle[i], ('h20 + round) * 'h1_0000 + (i + 1) * 'h100 + set,
                   ('h20 + round) * 'h1_0000 + (i + 1) * 'h100 + 'ha1 + i);
      end
      for (int j = 0; j < 3; j++) begin
        other[j] = (round + 1) * 'h100 + 'h51 + j;
        add_packet(other[j], ('h20 + round) * 'h1_0000 + ('h10 + j) * 'h100 + 'h71 + j,
                   ('h20 + round) * 'h1_0000 + ('h10 + j) * 'h100 + 'hb1 + j);
      end

      next_context = 0;
      for (int i = 0; i < 4; i++) begin
        access(handle[i], 1);
      end
      access(handle[0], 1);
      for (int j = 0; j < interposed(round); j++) begin
        access(other[j], 1);
      end
      access(handle[4], 1);
      access(handle[0], 1);

      if (reads_of(link_beat(int'(handle_table[handle[4]].head))) != 1) begin
        unexpected = $sformatf("round %0d read E's head link %0d times", round,
                               reads_of(link_beat(int'(handle_table[handle[4]].head))));
      end
      if (reads_of(link_beat(int'(handle_table[handle[0]].head))) != 1) begin
        refetch_rounds.push_back(round);
      end
    end

    if (refetch_rounds.size() != 0) begin
      rounds_text = "";
      foreach (refetch_rounds[i]) begin
        rounds_text = {rounds_text, $sformatf(" %0d", refetch_rounds[i])};
      end
      $sformat(failure, "last read of A read A's head link again in %0d of %0d rounds (rounds%s)",
               refetch_rounds.size(), ROUNDS, rounds_text);
    end
    if (unexpected != "") begin
      failure = {failure, (failure == "") ? "" : "; ", unexpected, ", expected once"};
    end
    if (result_wrong) begin
      failure = {failure, (failure == "") ? "" : "; ", "result ", result_note};
    end
    report("chain_plru", failure);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    int failed;

    idle(5);
    rst_n = 1'b1;
    while (!sts_ready) begin
      @(negedge clk);
    end
    ctl_enable = 1'b1;
    idle(4);

    handle_case();
    chain_case();

    failed = 0;
    foreach (case_notes[i]) begin
      failed += int'(case_notes[i] != "");
    end
    $display("replacement: %0d of %0d cases passed", case_names.size() - failed, case_names.size());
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
    #1ms;
    $display("BENCH FAIL: watchdog, no end after 1 ms");
    $error("time-out");
    $finish;
  end

endmodule
